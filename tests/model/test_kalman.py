"""Kalman filter arithmetic against worked examples"""

from model import kalman
from model.config import Config
from model.peak import Line, Peak

MAX = 2**31 - 1
MIN = -2**31


def test_products_floor_and_saturate():
    assert kalman.mul(-1, 1) == -1
    assert kalman.mul(-65536 * 3, 1) == -3
    assert kalman.mul(65536, 65536) == 65536
    assert kalman.mul(MAX, MAX) == MAX
    assert kalman.mul(MIN, MAX) == MIN
    assert kalman.add(MAX, 1) == MAX
    assert kalman.sub(MIN, 1) == MIN


def test_reciprocal():
    assert kalman.recip(65536) == 65536
    assert kalman.recip(3) == 1431655765
    assert kalman.recip(1) == MAX
    assert kalman.recip(0) == 0
    assert kalman.recip(-5) == 0


def test_predict_from_start():
    flt = kalman.Filter()
    flt.x[1] = 100
    flt.predict([0x10 << 8, 0x04 << 8, 0x10 << 8, 0x10 << 8])
    assert flt.x == [100, 100, 0, 0]
    # P00 = 16 + 16 + Q0, P01 = P10 = P11 before Q1
    assert flt.p[0][0] == 2101248
    assert flt.p[0][1] == flt.p[1][0] == 1048576
    assert flt.p[1][1] == 1049600
    assert flt.p[2][2] == flt.p[3][3] == 1052672
    assert flt.p[0][2] == flt.p[2][0] == 0


def test_print_update_from_start():
    flt = kalman.Filter()
    flt.predict([4096, 1024, 4096, 4096])
    flt.update(0, 1 << 16, 0x100 << 8, True)
    # s = 2101248 + 65536, r = floor(2^32 / 2166784) = 1982
    # K0 = 2101248 * 1982 >> 16 = 63547, K1 = 1048576 * 1982 >> 16 = 31712
    assert flt.x == [63547, 31712, 0, 0]
    assert flt.p[0][0] == 63773
    assert flt.p[0][1] == 31824
    assert flt.p[1][0] == 31810
    assert flt.p[1][1] == 542208
    assert flt.p[2][2] == 1052672


def test_invalid_measurement_changes_nothing():
    flt = kalman.Filter()
    flt.x = [5, -7, 9, 11]
    flt.predict([4096, 1024, 4096, 4096])
    x = flt.x[:]
    p = [row[:] for row in flt.p]
    flt.update(2, 123456, 65536, False)
    assert flt.x == x
    assert flt.p == p


def test_measurements_and_output():
    assert kalman.print_measurement(16, 0) == 1 << 16
    assert kalman.print_measurement(-8, 8) == -16 << 12
    # (0x0005 - 0xFFFE) mod 2^16 = 7
    assert kalman.die_measurement(0x12340005, 0xFFFE) == 7 << 16
    assert kalman.die_measurement(0x8000, 0) == MIN
    flt = kalman.Filter()
    flt.x = [300, 50, 100, -1]
    assert flt.output() == (250, -1)
    flt.x = [0, 0, 0, 0x12345]
    assert flt.output() == (0, 0x123)
    flt.x = [MAX, MAX, MIN, MAX]
    assert flt.output() == (MAX, 32767)


def test_window_step_restart_and_validity():
    config = Config()
    config["CONTROL"] = 3
    config["EXPECT_CROSS"] = 0
    found = Line(Peak(0, 17, 40, 0, 0, 0, 0), 16, 0, True, False)
    lost = Line(Peak(0, 0, 0, 0, 0, 0, 0), -256, 0, False, True)
    flt = kalman.Filter()
    flt.x = [1 << 20, 0, 0, 0]
    phase, web, restarted = kalman.window_step(flt, config, found, lost, 0, False)
    # restarted, then the print update of test_print_update_from_start
    assert restarted
    assert (phase, web) == (63547 + 31712, 0)
