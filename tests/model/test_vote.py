"""Vote unit arithmetic against worked examples"""

from model import vote


def test_coefficients_seven_angles():
    table = vote.coefficients(7)
    assert table[1][3] == (16384, 0)
    assert table[0][3] == (0, 16384)
    # 16384 cos 3 deg = 16361.55, 16384 sin 3 deg = 857.47
    assert table[1][0] == (16362, -857)
    assert table[1][6] == (16362, 857)
    assert table[0][0] == (857, 16362)
    assert table[0][6] == (-857, 16362)


def test_even_angle_count_uses_integer_half():
    assert vote.angle_degrees(1, 0, 6) == -2
    assert vote.angle_degrees(0, 5, 6) == 93


def test_rho_and_bin_round_down():
    assert vote.rho(-8, 0, 16384, 0) == -8
    assert vote.bin_of(-1) == 15
    assert vote.bin_of(-16) == 15
    assert vote.bin_of(-17) == 14
    assert vote.bin_of(0) == 16
    # (100 * 857 + 40 * 16362) >> 14 = 740980 >> 14 = 45
    assert vote.rho(100, 40, 857, 16362) == 45


def test_addresses_per_family_and_range():
    table = vote.coefficients(7)
    # along-web point at u = 32, v = 0: rho 31 or 32 in every bank
    words = vote.addresses(16 * 1002, 16 * 10, 1, 1000, 10, table)
    assert words[3] == 256 + 18
    assert all(256 <= w < 512 for w in words)
    # u = -32000 puts every along-web bin far below 0
    assert vote.addresses(0, 0, 1, 2000, 0, table) == [None] * 7


def test_counts_saturate():
    banks = vote.Banks(7)
    banks.counts[2][300] = 65534
    for _ in range(3):
        banks.vote([None, None, 300, None, None, None, None])
    assert banks.counts[2][300] == 65535
