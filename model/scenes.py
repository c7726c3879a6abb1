"""Label images for the case files"""

from .edge import LINE_PIXELS

# Pixel x covers [16 x - 8, 16 x + 8) in 1/16 pixel, so an edge placed at 16 c - 8
# between lines c - 1 and c is measured there by the sub-pixel fit.

# A 4 x 4 tile on which thinning keeps 12 of every 16 pixels, also when its
# contrast is scaled (found by a hill climb over tiles)
TEXTURE = ((224, 93, 21, 143), (123, 3, 50, 48), (180, 188, 21, 161), (253, 179, 175, 115))


def blank(count, value):
    return [[value] * LINE_PIXELS for _ in range(count)]


def coverage(rectangles, y, first, last):
    """Area in 1/256 pixel that the union of rectangles covers in pixels first to last of line y.

    A rectangle is (x0, x1, y0, y1) in 1/16 pixel, half open.
    """
    area = [0] * (last - first + 1)
    for sub in range(16 * y - 8, 16 * y + 8):
        spans = sorted((x0, x1) for x0, x1, y0, y1 in rectangles if y0 <= sub < y1)
        merged = []
        for x0, x1 in spans:
            if merged and x0 <= merged[-1][1]:
                merged[-1][1] = max(merged[-1][1], x1)
            else:
                merged.append([x0, x1])
        for x0, x1 in merged:
            for x in range(max(first, (x0 + 8) // 16), min(last, (x1 + 7) // 16) + 1):
                left = max(x0, 16 * x - 8)
                right = min(x1, 16 * x + 8)
                if right > left:
                    area[x - first] += right - left
    return area


def paint(lines, rectangles, inside, first, last, line_offset=0):
    """Blend inside(x, y) into lines by rectangle coverage; y counts from line_offset."""
    for index, line in enumerate(lines):
        y = index + line_offset
        area = coverage(rectangles, y, first, last)
        for x in range(first, last + 1):
            a = area[x - first]
            if a:
                line[x] = (line[x] * (256 - a) + inside(x, y) * a + 128) // 256


def cross(x_centre, y_centre, bar, x_half, y_half):
    """Rectangles of a cross in 1/16 pixel: centre, half bar width, half arm lengths."""
    return [(x_centre - x_half, x_centre + x_half, y_centre - bar, y_centre + bar),
            (x_centre - bar, x_centre + bar, y_centre - y_half, y_centre + y_half)]


def textured(lines, first, last, low, high, line_offset=0):
    """Fill pixels first to last with the tile, scaled to low..high."""
    for index, line in enumerate(lines):
        y = index + line_offset
        row = TEXTURE[y % 4]
        for x in range(first, last + 1):
            line[x] = low + row[x % 4] * (high - low) // 255
