"""Chip model: parser, window control, edge, vote, peak, filter and packet"""

from dataclasses import dataclass, field

from . import edge, kalman, peak, vote
from .config import Config

TYPE_LINE = 0x4C
TYPE_TIME_STAMP = 0x54
TYPE_CONFIG = 0x43

LINE_LENGTH = 1 + edge.LINE_PIXELS
TIME_STAMP_LENGTH = 5
CONFIG_LENGTH = 4
LINE_NUMBER_MAX = 4095

# Receive cycles (10 ns) after a close, abort or reset: a window that starts
# earlier finds the banks busy, one that starts later finds them clear. The
# bank scan takes 530 core cycles (442 receive cycles), so the band between
# the two is left to the RTL and a case that lands in it is refused.
BANKS_BUSY_BELOW = 400
BANKS_CLEAR_FROM = 500


class AmbiguousTiming(Exception):
    """The outcome depends on pipeline timing that the specification leaves open."""


@dataclass
class Vote:
    time: int
    x: int
    line_number: int
    family: int
    words: list


@dataclass
class Window:
    config: Config
    open_time: int
    votes: list = field(default_factory=list)
    lines: list = field(default_factory=list)


@dataclass
class Correction:
    data: list
    packet_index: int
    close_time: int
    window: Window
    counts: dict
    cross: peak.Line
    along: peak.Line
    filter_before: kalman.Filter
    closed_config: Config
    time_stamp: int
    die_valid: bool
    sequence: int
    fault: bool = False


def status_byte(cross, along, die_valid, restarted):
    return (int(cross.found) | int(along.found) << 1 | int(cross.flat) << 2
            | int(along.flat) << 3 | int(die_valid) << 4 | int(restarted) << 5)


def transmit_fault(cross, along, flat_fault):
    """tx_fault of a packet: a line not found, or with FLAT_FAULT a flat peak."""
    missing = not (cross.found and along.found)
    return missing or (flat_fault and (cross.flat or along.flat))


def skew(line, angles):
    """Interpolated angle from the family's nominal angle, 1/16 degree."""
    return line.angle16 - 16 * ((angles - 1) // 2)


def packet_bytes(status, phase, web, cross_skew, along_skew, sequence):
    phase &= 0xFFFFFFFF
    web &= 0xFFFF
    return [status, phase >> 24 & 0xFF, phase >> 16 & 0xFF, phase >> 8 & 0xFF, phase & 0xFF,
            web >> 8, web & 0xFF, cross_skew & 0xFF, along_skew & 0xFF, sequence & 0xFF]


def correction_from_counts(nonzero, angles, config, flt, time_stamp, die_valid, sequence):
    """Packet bytes for one closed window; flt is updated in place."""
    cross = peak.measure_sparse(nonzero, angles, 0, config["MIN_VOTES"])
    along = peak.measure_sparse(nonzero, angles, 1, config["MIN_VOTES"])
    phase, web, restarted = kalman.window_step(flt, config, cross, along, time_stamp, die_valid)
    return packet_bytes(status_byte(cross, along, die_valid, restarted), phase, web,
                        skew(cross, angles), skew(along, angles), sequence)


def copy_filter(flt):
    other = kalman.Filter()
    other.x = flt.x[:]
    other.p = [row[:] for row in flt.p]
    return other


class Chip:
    def __init__(self, angles=7):
        self.angles = angles
        self.table = vote.coefficients(angles)
        self.reset()

    def reset(self, time=0):
        self.staging = Config()
        self.window = None
        self.banks = vote.Banks(self.angles)
        self.filter = kalman.Filter()
        self.lines = []
        self.numbers = []
        self.line_number = 0
        self.complete_run = 0
        self.time_stamp = 0
        self.time_stamp_valid = False
        self.sequence = 0
        self.receive_errors = 0
        self.windows_skipped = 0
        self.windows_closed = 0
        self.banks_busy_from = time
        self.corrections = []
        self.packet_index = -1

    # Counts

    def _error(self):
        self.receive_errors = min(255, self.receive_errors + 1)

    def _skip(self):
        self.windows_skipped = min(15, self.windows_skipped + 1)

    # Receive

    def run(self, packets):
        for packet in packets:
            self.receive(packet)
        return self.corrections

    def receive(self, packet):
        self.packet_index += 1
        data = packet.data
        kind = data[0]
        if kind == TYPE_LINE:
            self._line(data[1:], packet.start, packet.end)
        elif kind == TYPE_TIME_STAMP:
            if len(data) < TIME_STAMP_LENGTH:
                self._error()
                return
            if len(data) > TIME_STAMP_LENGTH:
                self._error()
            value = data[1] << 24 | data[2] << 16 | data[3] << 8 | data[4]
            self._time_stamp(value, packet.start)
        elif kind == TYPE_CONFIG:
            if len(data) < CONFIG_LENGTH:
                self._error()
                return
            written = self.staging.write(data[1], data[2] << 8 | data[3])
            # one error per packet, even for a long write to a bad address
            if len(data) > CONFIG_LENGTH or not written:
                self._error()
        else:
            self._error()

    def _time_stamp(self, value, time):
        if self.window is not None:
            self.window = None
            self.banks.clear()
            self.banks_busy_from = time
            self._skip()
        self.line_number = 0
        self.time_stamp = value
        self.time_stamp_valid = True

    def _banks_busy(self, time):
        since = time - self.banks_busy_from
        if since < BANKS_BUSY_BELOW:
            return True
        if since < BANKS_CLEAR_FROM:
            raise AmbiguousTiming(f"window starts {since} cycles after a bank scan starts")
        return False

    def _line(self, payload, start, end):
        index = len(self.lines)
        number = self.line_number
        self.line_number = min(LINE_NUMBER_MAX, number + 1)
        received = min(len(payload), edge.LINE_PIXELS)
        if len(payload) != edge.LINE_PIXELS:
            self._error()
        pixels = list(payload[:received]) + [edge.UNDEFINED] * (edge.LINE_PIXELS - received)
        self.lines.append(pixels)
        self.numbers.append(number)
        enabled = self.complete_run >= 4

        if index >= 2:
            centre = index - 2
            centre_number = self.numbers[centre]
            if self.window is None:
                self._try_open(centre_number, start)
            if self.window is not None:
                if enabled:
                    self._edge(index, received, start)
                config = self.window.config
                self.window.lines.append(centre_number)
                if centre_number == config["WIN_LINE_START"] + config["WIN_LINE_COUNT"] - 1:
                    self._close(end)

        if received == edge.LINE_PIXELS:
            self.complete_run = min(4, self.complete_run + 1)
        else:
            self.complete_run = 0
        # only the last five lines are ever read
        if index >= 5:
            self.lines[index - 5] = None

    def _try_open(self, centre_number, time):
        staging = self.staging
        if staging["WIN_LINE_COUNT"] == 0 or centre_number != staging["WIN_LINE_START"]:
            return
        if not staging.window_enable or self._banks_busy(time):
            self._skip()
            return
        self.window = Window(staging.copy(), time)
        staging["CONTROL"] = staging["CONTROL"] & ~2

    def _edge(self, index, received, start):
        config = self.window.config
        first = config["WIN_PIX_START"]
        last = first + config["WIN_PIX_WIDTH"] - 1
        if received < edge.LINE_PIXELS and last >= received - 2:
            raise edge.UndefinedPixel(f"short line of {received} pixels ends inside the window")
        centre = index - 2
        centre_number = self.numbers[centre]
        if not config["WIN_LINE_START"] <= centre_number < (
                config["WIN_LINE_START"] + config["WIN_LINE_COUNT"]):
            return
        lines = self.lines[index - 4:index + 1]
        for point in edge.edge_points(lines, first, last, config["EDGE_THRESHOLD"]):
            x16, y16 = point.position16(centre_number)
            words = vote.addresses(x16, y16, point.family, config["WIN_PIX_START"],
                                   config["WIN_LINE_START"], self.table)
            self.banks.vote(words)
            self.window.votes.append(Vote(start + 1 + point.x, point.x, centre_number,
                                          point.family, words))

    def _close(self, time):
        window = self.window
        closed = window.config.copy()
        counts = {(k, w): c for k, bank in enumerate(self.banks.counts)
                  for w, c in enumerate(bank) if c}
        cross = peak.measure(self.banks.counts, 0, closed["MIN_VOTES"])
        along = peak.measure(self.banks.counts, 1, closed["MIN_VOTES"])
        before = copy_filter(self.filter)
        die_valid = self.time_stamp_valid
        phase, web, restarted = kalman.window_step(self.filter, closed, cross, along,
                                                   self.time_stamp, die_valid)
        data = packet_bytes(status_byte(cross, along, die_valid, restarted), phase, web,
                            skew(cross, self.angles), skew(along, self.angles), self.sequence)
        fault = transmit_fault(cross, along, closed.flat_fault)
        self.corrections.append(Correction(data, self.packet_index, time, window, counts,
                                           cross, along, before, closed, self.time_stamp,
                                           die_valid, self.sequence, fault))
        self.time_stamp_valid = False
        self.sequence = (self.sequence + 1) & 0xFF
        self.windows_closed = (self.windows_closed + 1) & 0xFF
        self.banks.clear()
        self.banks_busy_from = time
        self.window = None
