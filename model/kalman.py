"""Kalman filter arithmetic"""

from .config import signed16

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
ONE = 1 << 16
P_START = 16 * ONE


def saturate32(value):
    return max(INT32_MIN, min(INT32_MAX, value))


def saturate16(value):
    return max(-32768, min(32767, value))


def mul(a, b):
    return saturate32((a * b) >> 16)


def add(a, b):
    return saturate32(a + b)


def sub(a, b):
    return saturate32(a - b)


def recip(s):
    return saturate32((1 << 32) // s) if s > 0 else 0


class Filter:
    """State x = (p, v, d, w) and covariance P, Q16.16."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.x = [0, 0, 0, 0]
        self.p = [[P_START if m == n else 0 for n in range(4)] for m in range(4)]

    def predict(self, q):
        x, p = self.x, self.p
        x[0] = add(x[0], x[1])
        old = [row[:] for row in p]
        p[0][0] = add(add(add(add(old[0][0], old[0][1]), old[1][0]), old[1][1]), q[0])
        for j in range(1, 4):
            p[0][j] = add(old[0][j], old[1][j])
            p[j][0] = add(old[j][0], old[j][1])
        p[1][1] = add(p[1][1], q[1])
        p[2][2] = add(p[2][2], q[2])
        p[3][3] = add(p[3][3], q[3])

    def update(self, j, z, r_noise, valid):
        """One scalar measurement of state j; an invalid one changes nothing."""
        x, p = self.x, self.p
        s = add(p[j][j], r_noise)
        r = recip(s) if valid else 0
        gain = [mul(p[m][j], r) for m in range(4)]
        e = sub(z, x[j])
        for m in range(4):
            x[m] = add(x[m], mul(gain[m], e))
        row_j = p[j][:]
        for m in range(4):
            for n in range(4):
                p[m][n] = sub(p[m][n], mul(gain[m], row_j[n]))

    def output(self):
        phase = sub(add(self.x[0], self.x[1]), self.x[2])
        web = saturate16(self.x[3] >> 8)
        return phase, web


def print_measurement(rho16, expect_cross):
    return (rho16 - expect_cross) << 12


def die_measurement(time_stamp, die_ref):
    return signed16((time_stamp & 0xFFFF) - die_ref) << 16


def web_measurement(rho16, expect_along):
    return (rho16 - expect_along) << 12


def window_step(flt, config, cross, along, time_stamp, die_valid):
    """Filter work for one closed window with its closed configuration copy.

    Returns (phase, web, restarted).
    """
    restarted = config.filter_reset
    if restarted:
        flt.restart()
    q = [config[name] << 8 for name in ("KF_Q_PRINT", "KF_Q_RATE", "KF_Q_DIE", "KF_Q_WEB")]
    flt.predict(q)
    flt.update(0, print_measurement(cross.rho16, config.expect_cross),
               config["KF_R_PRINT"] << 8, cross.found)
    flt.update(2, die_measurement(time_stamp, config["DIE_REF"]),
               config["KF_R_DIE"] << 8, die_valid)
    flt.update(3, web_measurement(along.rho16, config.expect_along),
               config["KF_R_WEB"] << 8, along.found)
    phase, web = flt.output()
    return phase, web, restarted
