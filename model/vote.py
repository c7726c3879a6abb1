"""Vote unit and accumulator banks"""

import math

BINS = 256
WORDS = 512
COUNT_MAX = 65535


def angle_degrees(family, k, angles):
    # (ANGLES - 1) / 2 is an integer division, as in the RTL parameter
    return (0 if family else 90) + (k - (angles - 1) // 2)


def coefficients(angles):
    """(C, S) for each family and angle: table[family][k]."""
    table = []
    for family in (0, 1):
        row = []
        for k in range(angles):
            theta = math.radians(angle_degrees(family, k, angles))
            row.append((math.floor(16384 * math.cos(theta) + 0.5),
                        math.floor(16384 * math.sin(theta) + 0.5)))
        table.append(row)
    return table


def rho(u, v, c, s):
    return (u * c + v * s) >> 14


def bin_of(rho_value):
    return (rho_value >> 4) + 16


def addresses(x16, y16, family, pix_start, line_start, table):
    """Bank word voted in each bank, None where the bin is outside 0 to 255."""
    u = x16 - 16 * pix_start
    v = y16 - 16 * line_start
    words = []
    for c, s in table[family]:
        b = bin_of(rho(u, v, c, s))
        words.append(family * BINS + b if 0 <= b < BINS else None)
    return words


class Banks:
    """Counts of every bank, one list of 512 words per angle."""

    def __init__(self, angles):
        self.angles = angles
        self.counts = [[0] * WORDS for _ in range(angles)]

    def clear(self):
        for bank in self.counts:
            for i in range(WORDS):
                bank[i] = 0

    def vote(self, words):
        for k, word in enumerate(words):
            if word is not None and self.counts[k][word] < COUNT_MAX:
                self.counts[k][word] += 1
