"""Bit-exact reference model of the Ingoda-TAE arithmetic and stream rules."""

from collections import deque
from fractions import Fraction

# the released six-stream block and the eight-stream derivative
STREAM_COUNTS = (6, 8)
AGGREGATE_RATE_HZ = 90_000_000
GUARD = 8
SRAM_WORDS = 512
WINDOW = SRAM_WORDS - 2 * GUARD
READ_INDEX_MODULUS = 4096
PICOSECONDS_PER_SECOND = 10**12
TICKS_PER_SECOND = 10**7
PICOSECONDS_PER_TICK = 100_000
ACC_MODULUS = TICKS_PER_SECOND << 20
RATE_MAX = (4 * 10**7) << 20
JUMP_THRESHOLD = 4096
MARKER = 0x80008000
MARKER_SUBSTITUTE = 0x80018001
DIVIDER_CYCLES = 51

STOP_REASONS = ("CORE_RESET", "PKT_RESET", "REF_RESET", "RATE_CHANGE",
                "TIME_STEP", "LATE_START", "NO_RATE", "JUMP_OVERRUN",
                "DUE_OVERRUN")


def rate_field(rate_hz):
    """Sample-rate field R in 2^-20 Hz, truncated."""
    return int(Fraction(rate_hz) * (1 << 20))


def stream_rate(streams):
    """Each stream's equal share of the aggregate rate, as a rate field."""
    return rate_field(Fraction(AGGREGATE_RATE_HZ, streams))


def rate_k(rate):
    return (rate << 44) // PICOSECONDS_PER_SECOND


def rate_valid(rate):
    return 1 <= rate <= RATE_MAX


def divider_schedule(requests):
    """Cycle at which each stream's K is ready.

    requests maps stream number to the clk_pkt cycle at which its rate was set.
    The one divider takes the lowest-numbered waiting stream whenever it is free.
    """
    ready = {}
    waiting = dict(requests)
    free = min(waiting.values(), default=0)
    while waiting:
        arrived = [s for s, cycle in waiting.items() if cycle <= free]
        if not arrived:
            free = min(waiting.values())
            continue
        stream = min(arrived)
        free += DIVIDER_CYCLES
        ready[stream] = free
        del waiting[stream]
    return ready


# sample position

def sample_position(seconds, picoseconds, epoch_seconds, epoch_picoseconds, rate):
    """p16 in 2^-16 sample, or None when outside the signed 64-bit range."""
    ds = seconds - epoch_seconds
    dps = picoseconds - epoch_picoseconds
    if dps < 0:
        dps += PICOSECONDS_PER_SECOND
        ds -= 1
    p16 = ((ds * rate) >> 4) + ((dps * rate_k(rate)) >> 48)
    if not -(1 << 63) <= p16 < (1 << 63):
        return None
    return p16


class Mapper:
    """Start index and mu of each packet of one stream.

    propose() gives a packet's index and what it would set; only accept() changes
    the stream, because a packet that the sequence checker drops sets no mu,
    counts in no JUMPS and sends no MU.
    """

    def __init__(self):
        self.mu = None
        self.jumps = 0
        self.messages = []

    def propose(self, p16):
        """(index, mu to set or None, jump) of a packet, with the stream unchanged."""
        if self.mu is None:
            return p16 >> 16, p16 & 0xFFFF, False
        q = p16 - self.mu
        index = (q + (1 << 15)) >> 16
        residue = q - (index << 16)
        if abs(residue) > JUMP_THRESHOLD:
            return p16 >> 16, p16 & 0xFFFF, True
        return index, None, False

    def accept(self, proposal):
        index, mu, jump = proposal
        if mu is not None:
            self.mu = mu
            self.jumps += jump
            self.messages.append((index, mu))

    def map(self, p16):
        """A packet that is accepted."""
        proposal = self.propose(p16)
        self.accept(proposal)
        return proposal[0]


# sequence checker

class SequenceChecker:
    def __init__(self):
        self.started = False
        self.newest_index = 0
        self.newest_count = 0
        self.newest_length = 0
        self.window = 0
        self.packets = 0
        self.gap_samples = 0
        self.duplicates = 0
        self.late = 0
        self.reordered = 0

    def judge(self, index, count, length, read_index):
        """Returns 'new', 'first', 'reordered', 'duplicate' or 'late'."""
        behind_read = index + length <= read_index

        if not self.started:
            if behind_read:
                self.late += 1
                return "late"
            self.started = True
            self._take(index, count, length)
            self.window = 1
            self.packets += 1
            return "first"

        distance = index - self.newest_index
        if distance > 0 and behind_read:
            self.late += 1
            return "late"
        if distance > 0:
            gap = (count - self.newest_count) % 16
            if 1 <= gap <= 7 and distance == gap * self.newest_length:
                self.window = ((self.window << gap) | 1) & 0xFF
            else:
                self.window = 1
            if distance > self.newest_length:
                self.gap_samples += distance - self.newest_length
            self._take(index, count, length)
            self.packets += 1
            return "new"

        behind = (self.newest_count - count) % 16
        if behind <= 7 and distance == -behind * self.newest_length:
            if self.window >> behind & 1:
                self.duplicates += 1
                return "duplicate"
            if behind_read:
                self.late += 1
                return "late"
            self.window |= 1 << behind
            self.reordered += 1
            self.packets += 1
            return "reordered"

        self.late += 1
        return "late"

    def _take(self, index, count, length):
        self.newest_index = index
        self.newest_count = count
        self.newest_length = length


class PacketSide:
    """Mapper and sequence checker of one stream, in the order the packet side runs them."""

    ACCEPTED = ("first", "new", "reordered")

    def __init__(self):
        self.mapper = Mapper()
        self.checker = SequenceChecker()

    def receive(self, p16, count, length, read_index):
        """Returns (verdict, index) of a signal data packet of an armed stream."""
        proposal = self.mapper.propose(p16)
        verdict = self.checker.judge(proposal[0], count, length, read_index)
        if verdict in self.ACCEPTED:
            self.mapper.accept(proposal)
        return verdict, proposal[0]


def in_write_window(index, read_index):
    """Window of an armed stream; nothing is written before the stream is armed."""
    return index >= 0 and read_index + GUARD <= index < read_index + SRAM_WORDS - GUARD


def store_word(word):
    return MARKER_SUBSTITUTE if word == MARKER else word


# status counters

class StreamCounters:
    """Counters of one stream, saturating at their width."""

    WIDTHS = {"packets": 16, "gap_samples": 16, "duplicates": 8, "late": 8,
              "reordered": 8, "jumps": 8, "window_drops": 16, "zero_filled": 16}
    PACKET_SIDE = ("packets", "gap_samples", "duplicates", "late", "reordered", "jumps",
                   "window_drops")

    def __init__(self):
        self.values = dict.fromkeys(self.WIDTHS, 0)

    def add(self, name, amount=1):
        ceiling = (1 << self.WIDTHS[name]) - 1
        self.values[name] = min(ceiling, self.values[name] + amount)

    def enable_level(self, enabled):
        """The packet side holds its counters at 0 while the enable is low."""
        if not enabled:
            for name in self.PACKET_SIDE:
                self.values[name] = 0

    def scrub(self):
        self.values["zero_filled"] = 0


# core-side stream states

class CoreStream:
    """State, stop reasons and rate of one stream on the core side."""

    STATES = ("IDLE", "SCRUB", "WAIT", "RUN", "STOPPED")
    RESET_REASONS = ("CORE_RESET", "PKT_RESET", "REF_RESET")

    def __init__(self):
        self.state = "STOPPED"
        self.reasons = {"CORE_RESET"}
        self.rate_set = False
        self.rate = 0

    def enable(self):
        if self.state == "IDLE":
            self.state = "SCRUB"
            self.reasons = set()
            self.rate_set = False

    def disable(self):
        self.state = "IDLE"

    def scrub_done(self):
        if self.state == "SCRUB":
            self.state = "WAIT"

    def rate_message(self, rate):
        """A stopped or idle stream ignores the rate until the next enable."""
        if self.state in ("SCRUB", "WAIT", "RUN"):
            self.rate_set = True
            self.rate = rate

    def stop(self, reason):
        if self.state in ("SCRUB", "WAIT", "RUN"):
            self.state = "STOPPED"
            self.reasons.add(reason)
        elif self.state == "STOPPED" and reason in self.RESET_REASONS:
            self.reasons.add(reason)

    def start_tick(self):
        """The tick that equals the start time, seen in WAIT."""
        if self.state != "WAIT":
            return
        if self.rate_set:
            self.state = "RUN"
        else:
            self.stop("NO_RATE")

    def status(self):
        """STREAM_STATUS: state, rate set and stop reasons."""
        value = self.STATES.index(self.state) | (self.rate_set << 3)
        for bit, name in enumerate(STOP_REASONS):
            if name in self.reasons:
                value |= 1 << (8 + bit)
        return value


# release accumulator

class ReleaseAccumulator:
    def __init__(self, rate):
        self.rate = rate
        self.accumulator = 0
        self.due = 0
        self.released = 0

    def tick(self):
        total = self.accumulator + self.rate
        new_due = total // ACC_MODULUS
        self.accumulator = total % ACC_MODULUS
        self.due += new_due
        return new_due

    def release(self):
        assert self.due > 0
        self.due -= 1
        self.released += 1


class Scheduler:
    """Visits and round-robin issue of every stream, one clk_core cycle a call.

    The cycle with the tick visits stream 0 and each later cycle the next stream.
    A stream's samples fall due at its visit and can be issued from the next
    cycle on. A stream issued in one cycle is passed over in the next.
    """

    DUE_LIMIT = 15

    def __init__(self, rates, start_ticks):
        self.streams = len(rates)
        self.accumulators = [ReleaseAccumulator(rate) for rate in rates]
        self.start_ticks = list(start_ticks)
        self.ticks = -1
        self.visiting = None
        self.last_issued = self.streams - 1
        self.issued = False
        self.cycle = 0
        self.ready_from = [deque() for _ in rates]
        self.longest_wait = 0
        self.overrun = False

    def clock(self, tick=False):
        """One cycle. Returns the stream issued, or None."""
        if tick:
            self.ticks += 1
            self.visiting = 0
        elif self.visiting is not None:
            self.visiting = self.visiting + 1 if self.visiting + 1 < self.streams else None

        candidates = [s for s in range(self.streams)
                      if self.accumulators[s].due > 0 and not (self.issued and s == self.last_issued)]
        after_last = [s for s in candidates if s > self.last_issued]
        grant = (after_last or candidates or [None])[0]

        stream = self.visiting
        if stream is not None and self.ticks > self.start_ticks[stream]:
            for _ in range(self.accumulators[stream].tick()):
                self.ready_from[stream].append(self.cycle + 1)
            if self.accumulators[stream].due - (grant == stream) > self.DUE_LIMIT:
                self.overrun = True

        if grant is not None:
            self.accumulators[grant].release()
            self.longest_wait = max(self.longest_wait, self.cycle - self.ready_from[grant].popleft())
            self.last_issued = grant
        self.issued = grant is not None
        self.cycle += 1
        return grant


def tick_cycles(ticks, core_period_ps=8_695, tick_ps=PICOSECONDS_PER_TICK, core_phase_ps=304,
                reference_phase_ps=57_001):
    """clk_core cycles that carry the tick: the third edge after each clk_ref edge."""
    cycles = []
    for k in range(ticks):
        reference_edge = reference_phase_ps + k * tick_ps
        cycles.append((reference_edge - core_phase_ps) // core_period_ps + 3)
    return cycles


# interpolator

def _floor_scale(value):
    return (value * 43691) >> 14


def saturate16(value):
    return max(-32768, min(32767, value))


def farrow_component(a, b, c, e, mu):
    s3 = a - 3 * b + 3 * c - e
    s1 = -a + 6 * b - 3 * c - 2 * e
    c3 = _floor_scale(s3)
    c2 = 8 * (b + e) - 16 * c
    c1 = _floor_scale(s1)
    c0 = 16 * c
    h2 = ((c3 * mu) >> 16) + c2
    h1 = ((h2 * mu) >> 16) + c1
    h0 = ((h1 * mu) >> 16) + c0
    return {"s3": s3, "s1": s1, "c3": c3, "c2": c2, "c1": c1, "c0": c0,
            "h2": h2, "h1": h1, "h0": h0, "y": saturate16((h0 + 8) >> 4)}


def split_word(word):
    i = (word >> 16) & 0xFFFF
    q = word & 0xFFFF
    return (i - 0x10000 if i & 0x8000 else i, q - 0x10000 if q & 0x8000 else q)


def farrow_output(taps, mu):
    """taps: words a, b, c, e (oldest first). Returns (word, flag)."""
    flag = any(word == MARKER for word in taps)
    values = [(0, 0) if word == MARKER else split_word(word) for word in taps]
    i = farrow_component(*(v[0] for v in values), mu)["y"]
    q = farrow_component(*(v[1] for v in values), mu)["y"]
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF), flag


class Interpolator:
    """History and outputs of one stream from its scrub on."""

    def __init__(self):
        self.history = [MARKER, MARKER, MARKER]
        self.zero_filled = 0

    def release(self, word, mu):
        taps = self.history + [word]
        self.history = taps[1:]
        if word == MARKER:
            self.zero_filled += 1
        return farrow_output(taps, mu)


# local time

class TimeSet:
    """TIME_SET_SECONDS and TIME_CONTROL.arm as the ring sees them."""

    def __init__(self):
        self.seconds = 0
        self.arm = False

    def write_seconds(self, value):
        """False when the write is refused, which it is while arm is 1."""
        if self.arm:
            return False
        self.seconds = value
        return True

    def write_arm(self, value):
        self.arm = bool(value)

    def applied(self):
        self.arm = False

    def ring_reset(self):
        """arm falls at once, so an armed time set is withdrawn."""
        self.arm = False
        self.seconds = 0

    def armed_seconds(self):
        return self.seconds if self.arm else None


class PpsEdge:
    """PPS edge detector in clk_ref, with the pin sampled through the reset.

    A level that is already high on the first clk_ref edge after the reset is no
    edge, and a rise after that edge is one.
    """

    def __init__(self):
        self.previous = True
        self.in_reset = True

    def reset(self):
        self.in_reset = True

    def clock(self, level):
        """One clk_ref edge; returns True on an edge.

        level is the pin as the edge samples it. The two synchronizer flops only
        delay the result.
        """
        edge = bool(level) and not self.previous and not self.in_reset
        self.previous = bool(level)
        self.in_reset = False
        return edge


class LocalTime:
    def __init__(self):
        self.seconds = 0
        self.ticks = 0
        self.valid = False
        self.aligned = False
        self.corrections = 0
        self.armed_seconds = None

    def clock(self, pps_edge=False):
        """One clk_ref edge. Returns True when a step is recorded."""
        ticks = self.ticks + 1
        seconds = self.seconds
        if ticks == TICKS_PER_SECOND:
            ticks = 0
            seconds += 1
        if not pps_edge:
            self.seconds, self.ticks = seconds, ticks
            return False
        if self.armed_seconds is not None:
            self.seconds, self.ticks = self.armed_seconds, 3
            self.valid = self.aligned = True
            self.armed_seconds = None
            return True
        if self.aligned and 2 <= ticks <= 4:
            self.seconds, self.ticks = seconds, ticks
            return False
        if self.aligned:
            self.corrections += 1
        self.seconds = seconds + (1 if ticks >= TICKS_PER_SECOND // 2 else 0)
        self.ticks = 3
        self.aligned = True
        return True
