"""Peak unit: scan reduction and interpolation"""

from dataclasses import dataclass

from .vote import BINS


@dataclass(frozen=True)
class Peak:
    k: int
    b: int
    c0: int
    rho_minus: int
    rho_plus: int
    angle_minus: int
    angle_plus: int


@dataclass(frozen=True)
class Line:
    peak: Peak
    rho16: int
    angle16: int
    found: bool
    flat: bool


def reduce(counts, family):
    """Best (k, b) of one family in scan order, with its four neighbours."""
    angles = len(counts)
    base = family * BINS
    best_k, best_b, best = 0, 0, counts[0][base]
    for b in range(BINS):
        for k in range(angles):
            # a later count wins only if larger, so a tie keeps the lower angle
            if counts[k][base + b] > best:
                best_k, best_b, best = k, b, counts[k][base + b]

    def count(k, b):
        if 0 <= k < angles and 0 <= b < BINS:
            return counts[k][base + b]
        return 0

    return Peak(best_k, best_b, best, count(best_k, best_b - 1), count(best_k, best_b + 1),
                count(best_k - 1, best_b), count(best_k + 1, best_b))


def interpolate(c0, cm, cp):
    """Offset in 1/16 step and the flat flag."""
    d = 2 * c0 - cm - cp
    if d == 0:
        return 0, True
    q = (8 * abs(cp - cm)) // d
    return (q if cp >= cm else -q), False


def measure(counts, family, min_votes):
    peak = reduce(counts, family)
    rho_offset, rho_flat = interpolate(peak.c0, peak.rho_minus, peak.rho_plus)
    angle_offset, angle_flat = interpolate(peak.c0, peak.angle_minus, peak.angle_plus)
    return Line(peak=peak,
                rho16=16 * (peak.b - 16) + rho_offset,
                angle16=16 * peak.k + angle_offset,
                found=peak.c0 >= min_votes and peak.c0 > 0,
                flat=rho_flat or angle_flat)


def measure_sparse(nonzero, angles, family, min_votes):
    """measure() for counts given as {(k, word): count}, absent words being 0."""
    base = family * BINS
    best_k, best_b, best = 0, 0, 0
    for (k, word), value in nonzero.items():
        b = word - base
        if not 0 <= b < BINS or value <= 0:
            continue
        if value > best or (value == best and (b, k) < (best_b, best_k)):
            best_k, best_b, best = k, b, value

    def count(k, b):
        if 0 <= k < angles and 0 <= b < BINS:
            return nonzero.get((k, base + b), 0)
        return 0

    peak = Peak(best_k, best_b, best, count(best_k, best_b - 1), count(best_k, best_b + 1),
                count(best_k - 1, best_b), count(best_k + 1, best_b))
    rho_offset, rho_flat = interpolate(peak.c0, peak.rho_minus, peak.rho_plus)
    angle_offset, angle_flat = interpolate(peak.c0, peak.angle_minus, peak.angle_plus)
    return Line(peak=peak,
                rho16=16 * (peak.b - 16) + rho_offset,
                angle16=16 * peak.k + angle_offset,
                found=peak.c0 >= min_votes and peak.c0 > 0,
                flat=rho_flat or angle_flat)
