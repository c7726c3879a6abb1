"""Peak unit arithmetic against worked examples"""

import random

from model import peak


def empty(angles=7):
    return [[0] * 512 for _ in range(angles)]


def test_lower_angle_wins_a_tie_at_one_address():
    counts = empty()
    counts[1][10] = 5
    counts[0][10] = 5
    assert (peak.reduce(counts, 0).k, peak.reduce(counts, 0).b) == (0, 10)


def test_earlier_address_wins_a_tie():
    counts = empty()
    counts[0][10] = 5
    counts[2][5] = 5
    best = peak.reduce(counts, 0)
    assert (best.k, best.b, best.c0) == (2, 5, 5)
    counts[3][20] = 6
    best = peak.reduce(counts, 0)
    assert (best.k, best.b, best.c0) == (3, 20, 6)


def test_empty_banks():
    line = peak.measure(empty(), 1, 32)
    assert (line.peak.k, line.peak.b, line.peak.c0) == (0, 0, 0)
    assert not line.found
    assert line.flat
    assert line.rho16 == -256


def test_neighbours_outside_are_zero():
    counts = empty()
    counts[6][256 + 255] = 9
    counts[6][256 + 254] = 4
    counts[5][256 + 255] = 3
    best = peak.reduce(counts, 1)
    assert (best.k, best.b) == (6, 255)
    assert (best.rho_minus, best.rho_plus, best.angle_minus, best.angle_plus) == (4, 0, 3, 0)
    counts = empty()
    counts[0][0] = 2
    counts[0][1] = 1
    best = peak.reduce(counts, 0)
    assert (best.rho_minus, best.rho_plus, best.angle_minus) == (0, 1, 0)


def test_interpolation():
    # d = 20 - 4 - 8 = 8, q = floor(32 / 8) = 4
    assert peak.interpolate(10, 4, 8) == (4, False)
    assert peak.interpolate(10, 8, 4) == (-4, False)
    # d = 14 - 0 - 6 = 8, q = floor(48 / 8) = 6
    assert peak.interpolate(7, 0, 6) == (6, False)
    assert peak.interpolate(5, 5, 5) == (0, True)


def test_measure_rho16_found_and_flat():
    counts = empty()
    counts[2][20] = 10
    counts[2][19] = 4
    counts[2][21] = 8
    counts[1][20] = 10
    counts[3][20] = 10
    line = peak.measure(counts, 0, 10)
    # peak (1, 20): rho pair (0, 10, 0) gives 0; angle pair (0, 10, 10): d = 10, q = 8
    assert (line.peak.k, line.peak.b) == (1, 20)
    assert (line.rho16, line.angle16, line.flat, line.found) == (64, 24, False, True)
    assert not peak.measure(counts, 0, 11).found
    counts[1][20] = 0
    line = peak.measure(counts, 0, 10)
    # peak (2, 20): rho pair (4, 10, 8) gives 4; angle pair (0, 10, 10) gives 8
    assert (line.rho16, line.angle16, line.flat) == (68, 40, False)


def test_sparse_scan_matches_full_scan():
    rng = random.Random(5)
    for _ in range(200):
        counts = empty()
        nonzero = {}
        for _ in range(rng.randrange(0, 12)):
            k, word = rng.randrange(7), rng.choice([rng.randrange(512), 40, 41, 300])
            counts[k][word] = nonzero[(k, word)] = rng.randrange(1, 6)
        for family in (0, 1):
            assert peak.measure(counts, family, 3) == peak.measure_sparse(nonzero, 7, family, 3)
