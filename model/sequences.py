"""Search for directed vote sequences"""

import math
import random
from dataclasses import dataclass

from . import edge, kalman, peak, trace, vote
from .chip import Vote, correction_from_counts
from .config import Config

# Target stream for one bank, one symbol per pixel: L and H are two neighbouring
# cross-web words of that bank, '-' is a pixel without a vote and F an
# along-web vote between cross-web ones.
TEMPLATE = "LLHL-LHFLHLHLL"


class Segment:
    """One centre line with its four neighbours, edge points kept up to date pixel by pixel."""

    def __init__(self, rows, pix_start, width, angles, threshold=24, line_offset=0, origin=None):
        self.line_offset = line_offset
        self.origin = pix_start if origin is None else origin
        self.rows = rows
        self.pix_start = pix_start
        self.width = width
        self.angles = angles
        self.threshold = threshold
        self.table = vote.coefficients(angles)
        self.gradients = [{} for _ in range(3)]
        for i in range(3):
            for x in range(pix_start - 1, pix_start + width + 1):
                self.gradients[i][x] = edge.gradient(rows[i], rows[i + 1], rows[i + 2], x)
        self.words = {}
        self.families = {}
        self.counts = {}
        for x in range(pix_start, pix_start + width):
            self._thin(x)

    def _thin(self, x):
        old = self.words.pop(x, None)
        if old is not None:
            for k, word in enumerate(old):
                if word is not None:
                    key = (k, word)
                    self.counts[key] -= 1
                    if not self.counts[key]:
                        del self.counts[key]
        self.families.pop(x, None)
        point = edge.thin(self.gradients, x, self.threshold)
        if point is None:
            return
        x16, y16 = point.position16(self.line_offset)
        words = vote.addresses(x16, y16, point.family, self.origin, 0, self.table)
        self.words[x] = words
        self.families[x] = point.family
        for k, word in enumerate(words):
            if word is not None:
                self.counts[(k, word)] = self.counts.get((k, word), 0) + 1

    def set(self, row, x, value):
        self.rows[row][x] = value
        for i in (row - 2, row - 1, row):
            if 0 <= i < 3:
                for xx in (x - 1, x, x + 1):
                    if xx in self.gradients[i]:
                        self.gradients[i][xx] = edge.gradient(
                            self.rows[i], self.rows[i + 1], self.rows[i + 2], xx)
        for xx in range(x - 2, x + 3):
            if self.pix_start <= xx < self.pix_start + self.width:
                self._thin(xx)

    def votes(self):
        return [Vote(x, x, 0, self.families[x], self.words[x]) for x in sorted(self.words)]

    def symbol(self, x, bank, low_word):
        words = self.words.get(x)
        if words is None or words[bank] is None:
            return "-"
        if self.families[x] == 1:
            return "F"
        if words[bank] == low_word:
            return "L"
        if words[bank] == low_word + 1:
            return "H"
        return "?"


def tally(votes):
    counts = {}
    for entry in votes:
        for k, word in enumerate(entry.words):
            if word is not None:
                counts[(k, word)] = counts.get((k, word), 0) + 1
    return counts


def packet(counts, angles, min_votes):
    config = Config()
    config["MIN_VOTES"] = min_votes
    config["CONTROL"] = 3
    config["EXPECT_CROSS"] = 0
    return correction_from_counts(counts, angles, config, kalman.Filter(), 0, True, 0)


def exposure(counts, angles, bank, min_votes, family=None):
    """(changed, tried) over +1 and -1 on every count of one bank."""
    base = packet(counts, angles, min_votes)
    changed = tried = 0
    for (k, word), value in counts.items():
        if k != bank or (family is not None and word // vote.BINS != family):
            continue
        for delta in (-1, 1):
            other = dict(counts)
            other[(k, word)] = value + delta
            tried += 1
            changed += packet(other, angles, min_votes) != base
    return changed, tried


def reach(x, bank, table, line_offset, origin):
    """Sub-pixel offsets that give each cross-web word of one bank at pixel x."""
    words = {}
    for offset in range(-8, 9):
        word = vote.addresses(16 * x, 16 * line_offset + offset, 0, origin, 0, table)[bank]
        words.setdefault(word, []).append(offset)
    return words


def low_words(pix_start, width, bank, table, line_offset=0, origin=None):
    """Lower of the two cross-web words that one bank can reach at each pixel."""
    origin = pix_start if origin is None else origin
    return [min(w for w in reach(x, bank, table, line_offset, origin) if w is not None)
            for x in range(pix_start, pix_start + width)]


def core_position(bank, table, line_offset, origin, width):
    """Pixel from the window start at which one pair of words stays reachable over the whole
    core, each by as many offsets as possible."""
    best_start, best_margin = 0, -1
    for start in range(0, 100):
        pairs = set()
        margin = 17
        for x in range(origin + start, origin + start + width):
            words = reach(x, bank, table, line_offset, origin)
            low = min(words)
            pairs.add(low)
            margin = min(margin, len(words.get(low, [])), len(words.get(low + 1, [])))
        if len(pairs) == 1 and margin > best_margin:
            best_start, best_margin = start, margin
    return best_start


def offset_table(dark, bright, threshold=24):
    """Centre line value giving each sub-pixel offset, for an edge from dark to bright."""
    rows = [[dark] * 40, [dark] * 40, [0] * 40, [bright] * 40, [bright] * 40]
    rows = [row + [0] * (edge.LINE_PIXELS - 40) for row in rows]
    table = {}
    for value in range(256):
        rows[2][:40] = [value] * 40
        for point in edge.edge_points(rows, 20, 20, threshold):
            if point.sy == 1 and point.family == 0:
                table.setdefault(point.offset, value)
    return table


def initial_rows(rng, pix_start, pattern, bank, lows, table, line_offset=0, origin=None):
    """Rows with a horizontal edge whose offsets follow the pattern; a brightness step
    at the F pixel gives an along-web point there."""
    split = pix_start + pattern.index("F") if "F" in pattern else edge.LINE_PIXELS
    left = (rng.randrange(0, 30), rng.randrange(60, 110))
    right = (rng.randrange(110, 150), rng.randrange(220, 256))
    rows = [[0] * edge.LINE_PIXELS for _ in range(5)]
    for x in range(edge.LINE_PIXELS):
        dark, bright = left if x < split else right
        for row in range(5):
            rows[row][x] = dark if row < 2 else bright if row > 2 else (dark + bright) // 2
    origin = pix_start if origin is None else origin
    offsets = {side: offset_table(*side) for side in (left, right)}
    for i, wanted in enumerate(pattern):
        x = pix_start + i
        side = left if x < split else right
        if wanted not in "LH":
            if wanted == "-":
                rows[2][x] = side[1]
            continue
        word = lows[i] + (wanted == "H")
        choices = [offset for offset in offsets[side]
                   if vote.addresses(16 * x, 16 * line_offset + offset, 0, origin, 0,
                                     table)[bank] == word]
        if choices:
            rows[2][x] = offsets[side][rng.choice(choices)]
    return rows


def search_core(bank, angles, seed, template=TEMPLATE, pix_start=1000, sweeps=6, attempts=10,
                threshold=24, line_offset=0, origin=None):
    """Rows whose centre line alone gives one bank the template; None if not found."""
    table = vote.coefficients(angles)
    width = len(template)
    lows = low_words(pix_start, width, bank, table, line_offset, origin)
    columns = list(range(pix_start - 2, pix_start + width + 2))
    values = list(range(0, 256, 8)) + [255]
    rng = random.Random(seed)
    for _ in range(attempts):
        rows = initial_rows(rng, pix_start, template, bank, lows, table, line_offset, origin)
        segment = Segment(rows, pix_start, width, angles, threshold, line_offset, origin)

        def score():
            return sum(segment.symbol(pix_start + i, bank, lows[i]) != wanted
                       for i, wanted in enumerate(template))

        current = score()
        for _ in range(sweeps):
            if current == 0:
                break
            cells = [(row, x) for row in (1, 2, 3) for x in columns]
            rng.shuffle(cells)
            for row, x in cells:
                keep = rows[row][x]
                for value in rng.sample(values, 10):
                    segment.set(row, x, value)
                    trial = score()
                    if trial < current:
                        current, keep = trial, value
                segment.set(row, x, keep)
                if current == 0:
                    break
        if current == 0:
            return rows
    return None


@dataclass
class Window:
    lines: dict           # line number: pixel line
    pix_start: int
    width: int
    line_start: int
    line_count: int
    votes: list
    counts: dict
    bank: int
    min_votes: int
    exposed: int
    perturbations: int
    patterns: dict


def tail_lines(core_rows, bank, angles, core_row, pix_start, core_start, core_width, width,
               rho, dither, first, last):
    """Pixel lines of the window: the core, and on both sides of it a cross-web edge at
    the bank's angle.

    The edge lies on the bank's line rho (1/16 pixel, near the core's bin boundary), moved
    by a fixed dither, so that its points split between the core's two bins.
    """
    c, s = vote.coefficients(angles)[0][bank]

    def line_y16(x):
        return ((16384 * rho - (16 * x - 16 * pix_start) * c) / s + 16 * first
                + dither.get(x, 0))

    core_columns = range(pix_start + core_start - 2, pix_start + core_start + core_width + 2)
    lines = {}
    for y in range(first - 2, last + 3):
        if core_row - 2 <= y <= core_row + 2:
            line = core_rows[y - core_row + 2][:]
        else:
            line = (core_rows[0] if y < core_row else core_rows[4])[:]
        for x in range(pix_start - 3, pix_start + width + 3):
            if x in core_columns and core_row - 2 <= y <= core_row + 2:
                continue
            dark = core_rows[0][x]
            bright = core_rows[4][x]
            cover = min(1.0, max(0.0, (16 * y + 8 - line_y16(x)) / 16))
            line[x] = dark + round((bright - dark) * cover)
        lines[y] = line
    return lines


def window_votes_lines(lines, line_start, line_count, pix_start, width, angles, threshold=24,
                       origin=None):
    origin = pix_start if origin is None else origin
    table = vote.coefficients(angles)
    votes = []
    for centre in range(line_start, line_start + line_count):
        rows = [lines[centre + i] for i in range(-2, 3)]
        for point in edge.edge_points(rows, pix_start, pix_start + width - 1, threshold):
            x16, y16 = point.position16(centre)
            words = vote.addresses(x16, y16, point.family, origin, line_start, table)
            votes.append(Vote(centre * 4096 + point.x, point.x, centre, point.family, words))
    return votes


def tail_rows(bank, angles, core_row, width):
    """First and last centre line that a bank's edge over the window touches."""
    c, s = vote.coefficients(angles)[0][bank]
    ends = [core_row + (16 * n * -c) / s / 16 for n in (0, width)]
    return math.floor(min(ends)) - 1, math.ceil(max(ends)) + 1


def search_window(bank, angles, seed, pix_start=1000, core_row=12,
                  widths=(110, 111, 150, 151, 190, 191),
                  templates=(TEMPLATE, TEMPLATE.translate(str.maketrans("LH", "HL")))):
    """A DR-1 window for one bank: the directed sequences in its stream on the core line,
    the cross-web peak in that bank, and every count of its cross-web words exposed."""
    table = vote.coefficients(angles)
    rng = random.Random(seed)
    width_core = len(TEMPLATE)
    best = None
    for width in [w for _ in range(3) for w in widths]:
        dither = {x: rng.uniform(-4, 4) for x in range(pix_start - 3, pix_start + width + 3)}
        first, last = tail_rows(bank, angles, core_row, width)
        line_offset = core_row - first
        core_start = core_position(bank, table, line_offset, pix_start, width_core)
        core = None
        for template in templates:
            for attempt in range(4):
                core = search_core(bank, angles, seed * 100 + attempt, template,
                                   pix_start + core_start, line_offset=line_offset,
                                   origin=pix_start)
                if core is not None:
                    break
            if core is not None:
                break
        if core is None:
            continue
        low = low_words(pix_start + core_start, 1, bank, table, line_offset, pix_start)[0]

        boundary = 16 * (low + 1 - 16)

        def evaluate(shift):
            lines = tail_lines(core, bank, angles, core_row, pix_start, core_start, width_core,
                               width, boundary + shift, dither, first, last)
            votes = window_votes_lines(lines, first, last - first + 1, pix_start, width, angles)
            return lines, votes, tally(votes)

        # bisect the shift on the balance of the core's two words
        def imbalance(result):
            counts = result[2]
            return counts.get((bank, low), 0) - counts.get((bank, low + 1), 0)

        low_shift, high_shift = -6.0, 6.0
        candidates = []
        for _ in range(12):
            middle = (low_shift + high_shift) / 2
            result = evaluate(middle)
            candidates.append((abs(imbalance(result)), middle, result))
            if imbalance(result) > 0:
                low_shift = middle
            else:
                high_shift = middle
        candidates.sort(key=lambda item: item[0])
        for _, shift, (lines, votes, counts) in candidates[:3]:
            cross = peak.measure_sparse(counts, angles, 0, 1)
            if cross.peak.k != bank:
                continue
            stream = {v.x: v.words[bank] for v in votes
                      if v.line_number == core_row and v.words[bank] is not None}
            found = trace.patterns(stream)
            if len(found) < len(trace.PATTERNS):
                continue
            if imbalance((lines, votes, counts)):
                continue
            exposed, tried = exposure(counts, angles, bank, cross.peak.c0, family=0)
            design = Window(lines, pix_start, width, first, last - first + 1, votes, counts,
                            bank, cross.peak.c0, exposed, tried, found)
            if best is None or tried - exposed < best.perturbations - best.exposed:
                best = design
            if exposed == tried:
                return best
    return best


def search_random(bank, angles, seed, pix_start=1000, width=16, line_start=12, attempts=12):
    """A single centre line whose votes alternate between two words of one bank in a
    random order, every bank holding at most three words."""
    rng = random.Random(seed)
    for _ in range(attempts):
        pattern = "".join(rng.choice("LH") for _ in range(width))
        if sum(a != b for a, b in zip(pattern, pattern[1:])) < width // 3:
            continue
        rows = search_core(bank, angles, rng.randrange(1 << 20), pattern, pix_start,
                           sweeps=4, attempts=2)
        if rows is None:
            continue
        segment = Segment(rows, pix_start, width, angles)
        votes = segment.votes()
        streams = trace.bank_streams(votes, angles)
        if not all(len(set(stream.values())) <= 3 for stream in streams):
            continue
        counts = tally(votes)
        cross = peak.measure_sparse(counts, angles, 0, 1)
        exposed, tried = exposure(counts, angles, cross.peak.k, cross.peak.c0)
        return Window({line_start + i - 2: row for i, row in enumerate(rows)}, pix_start,
                      width, line_start, 1, votes, counts, cross.peak.k, cross.peak.c0,
                      exposed, tried, {})
    return None
