"""Edge unit arithmetic against worked examples"""

from model import edge


def line(values, at=1):
    """A full line holding values from pixel at - 1 on."""
    pixels = [0] * edge.LINE_PIXELS
    pixels[at - 1:at - 1 + len(values)] = values
    return pixels


def test_sobel_gradient_magnitude_sector():
    # gx = 30 + 120 + 90 - 10 - 80 - 70 = 80, gy = 70 + 160 + 90 - 10 - 40 - 30 = 240
    g = edge.gradient(line([10, 20, 30]), line([40, 50, 60]), line([70, 80, 90]), 1)
    assert (g.gx, g.gy, g.magnitude, g.sector) == (80, 240, 40, 3)
    assert g.family == 0
    assert g.direction == 0b0011


def test_border_pixels_are_zero():
    rows = [[200] * edge.LINE_PIXELS for _ in range(3)]
    rows[2][1] = 0
    for x in (0, edge.LINE_PIXELS - 1):
        g = edge.gradient(*rows, x)
        assert (g.magnitude, g.direction) == (0, 0)


def test_sector_boundaries():
    # 128 ay < 53 ax is sector 0; 128 * 53 == 53 * 128 falls to sector 1
    assert edge.sector(128, 52) == 0
    assert edge.sector(128, 53) == 1
    assert edge.sector(100, 100) == 1
    assert edge.sector(53, 128) == 2
    assert edge.sector(53, 129) == 3
    assert edge.sector(0, 1) == 3


def test_family_and_direction_bits():
    assert [edge.Gradient(0, 0, 0, s).family for s in range(4)] == [1, 1, 0, 0]
    assert edge.Gradient(-1, 5, 1, 3).direction == 0b1011
    assert edge.Gradient(1, -5, 1, 3).direction == 0b0111


def test_axis_signs():
    assert edge.Gradient(-5, 3, 1, 1).axis == (1, -1)
    assert edge.Gradient(0, -3, 1, 2).axis == (1, -1)
    assert edge.Gradient(0, 0, 0, 2).axis == (1, 1)
    assert edge.Gradient(-4, -9, 1, 2).axis == (1, 1)
    assert edge.Gradient(9, 1, 1, 0).axis == (1, 0)
    assert edge.Gradient(1, 9, 1, 3).axis == (0, 1)


def test_subpixel_offsets():
    # d = 2 * 10 - 4 - 8 = 8, q = floor(8 * 4 / 8) = 4
    assert edge.subpixel(10, 4, 8) == 4
    assert edge.subpixel(10, 8, 4) == -4
    # d = 1 gives the largest offset, 8
    assert edge.subpixel(10, 9, 10) == 8
    # d = 2 * 9 - 2 - 3 = 13, q = floor(8 / 13) = 0
    assert edge.subpixel(9, 2, 3) == 0


def test_thinning_rule():
    def rows(above, here, below, sector=3):
        return [{5: edge.Gradient(0, 8, above, sector)},
                {5: edge.Gradient(0, 8, here, sector)},
                {5: edge.Gradient(0, 8, below, sector)}]

    assert edge.thin(rows(10, 20, 20), 5, 19) is not None
    assert edge.thin(rows(20, 20, 10), 5, 19) is None
    assert edge.thin(rows(10, 20, 21), 5, 19) is None
    assert edge.thin(rows(10, 20, 10), 5, 20) is None


def test_edge_point_position():
    point = edge.EdgePoint(100, -3, 1, -1, 0)
    assert point.position16(7) == (1597, 115)


def test_step_edge_between_lines():
    # dark lines 0 and 1, a middle line 2, bright lines 3 and 4: the edge is on line 2
    values = [0, 0, 120, 240, 240]
    rows = [[v] * edge.LINE_PIXELS for v in values]
    points = edge.edge_points(rows, 100, 102, 24)
    assert [(p.x, p.offset, p.sx, p.sy, p.family) for p in points] == [
        (100, 0, 0, 1, 0), (101, 0, 0, 1, 0), (102, 0, 0, 1, 0)]


def test_undefined_pixel_is_refused():
    rows = [[100] * edge.LINE_PIXELS for _ in range(5)]
    rows[4][50] = edge.UNDEFINED
    try:
        edge.edge_points(rows, 49, 51, 24)
    except edge.UndefinedPixel:
        return
    raise AssertionError("an undefined pixel was used")
