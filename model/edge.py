"""Edge unit arithmetic"""

from dataclasses import dataclass

LINE_PIXELS = 2048
UNDEFINED = -1


class UndefinedPixel(Exception):
    """An edge point would depend on a pixel that the chip does not hold."""


@dataclass(frozen=True)
class Gradient:
    gx: int
    gy: int
    magnitude: int
    sector: int

    @property
    def axis(self):
        if self.sector == 0:
            return (1, 0)
        if self.sector == 3:
            return (0, 1)
        same_sign = (self.gx >= 0) == (self.gy >= 0)
        return (1, 1) if same_sign else (1, -1)

    @property
    def family(self):
        return 1 if self.sector < 2 else 0

    @property
    def direction(self):
        return (int(self.gx < 0) << 3) | (int(self.gy < 0) << 2) | self.sector


@dataclass(frozen=True)
class EdgePoint:
    x: int
    offset: int
    sx: int
    sy: int
    family: int

    def position16(self, line_number):
        return 16 * self.x + self.offset * self.sx, 16 * line_number + self.offset * self.sy


def sector(ax, ay):
    if 128 * ay < 53 * ax:
        return 0
    if ay <= ax:
        return 1
    if 53 * ay <= 128 * ax:
        return 2
    return 3


def gradient(above, centre, below, x):
    """Sobel gradient at pixel x of the centre line (above is the older line)."""
    if x <= 0 or x >= LINE_PIXELS - 1:
        return Gradient(0, 0, 0, 0)
    window = (above[x - 1], above[x], above[x + 1], centre[x - 1], centre[x + 1],
              below[x - 1], below[x], below[x + 1])
    if min(window) < 0:
        raise UndefinedPixel(x)
    a0, a1, a2, c0, c2, b0, b1, b2 = window
    gx = a2 + 2 * c2 + b2 - a0 - 2 * c0 - b0
    gy = b0 + 2 * b1 + b2 - a0 - 2 * a1 - a2
    ax = abs(gx)
    ay = abs(gy)
    return Gradient(gx, gy, (ax + ay) >> 3, sector(ax, ay))


def subpixel(m0, ma, mb):
    """Parabolic offset in 1/16 pixel, -8 to 8."""
    d = 2 * m0 - ma - mb
    q = (8 * abs(mb - ma)) // d
    return q if mb >= ma else -q


def gradient_row(above, centre, below, first, last):
    """Gradients of one line for pixels first to last (clipped to the line)."""
    first = max(first, 0)
    last = min(last, LINE_PIXELS - 1)
    return {x: gradient(above, centre, below, x) for x in range(first, last + 1)}


def thin(rows, x, threshold):
    """Edge point at pixel x of the centre row, or None.

    rows holds the gradient rows of lines c - 1, c and c + 1 (dictionaries by pixel).
    """
    here = rows[1][x]
    m0 = here.magnitude
    if m0 <= threshold:
        return None
    sx, sy = here.axis
    ma = rows[1 - sy][x - sx].magnitude
    mb = rows[1 + sy][x + sx].magnitude
    if not (m0 > ma and m0 >= mb):
        return None
    return EdgePoint(x, subpixel(m0, ma, mb), sx, sy, here.family)


def edge_points(lines, first, last, threshold):
    """Edge points of centre line c for pixels first to last.

    lines holds the pixel lines c - 2 to c + 2, oldest first, with UNDEFINED for
    pixels the chip does not hold.
    """
    rows = [gradient_row(lines[i], lines[i + 1], lines[i + 2], first - 1, last + 1)
            for i in range(3)]
    points = []
    for x in range(max(first, 0), min(last, LINE_PIXELS - 1) + 1):
        point = thin(rows, x, threshold)
        if point is not None:
            points.append(point)
    return points
