from fractions import Fraction

import pytest

import ingoda_tae_model as model


RATE_11M25 = 11_796_480_000_000
EPOCH = (1000, 250_000)


def stamp(packet, rate_hz, samples=128, epoch=EPOCH):
    """Timestamp of a packet's first sample, rounded to the picosecond."""
    picoseconds = epoch[1] + round(Fraction(packet * samples * 10**12) / Fraction(rate_hz))
    return epoch[0] + picoseconds // 10**12, picoseconds % 10**12


# rate field and K

def test_rate_example():
    assert model.rate_field(11_250_000) == RATE_11M25
    assert RATE_11M25 == 0x00000ABA95000000
    assert model.rate_k(RATE_11M25) == 207_525_870_829_232


def test_divider_serves_lowest_first():
    assert model.divider_schedule({2: 100}) == {2: 151}
    ready = model.divider_schedule({4: 0, 1: 5, 0: 5})
    assert ready == {4: 51, 0: 102, 1: 153}


@pytest.mark.parametrize("streams", model.STREAM_COUNTS)
def test_divider_longest_wait(streams):
    waits = model.divider_schedule({s: 0 for s in range(streams)})
    assert max(waits.values()) == streams * model.DIVIDER_CYCLES
    assert waits[0] == model.DIVIDER_CYCLES
    assert waits[streams - 1] == {6: 306, 8: 408}[streams]


def test_rate_limits():
    assert model.rate_valid(1)
    assert model.rate_valid(model.RATE_MAX)
    assert not model.rate_valid(0)
    assert not model.rate_valid(model.RATE_MAX + 1)
    assert model.rate_k(model.RATE_MAX) < 1 << 50


# sample index

def test_sample_index_table():
    expected = [(11_627_778 - 11_377_778, 0, 0, 0),
                (11_627_778, 8_388_608, 0, 128),
                (23_005_556, 16_777_216, 0, 256),
                (34_383_333, 25_165_823, 0, 384)]
    mapper = model.Mapper()
    for packet, (picoseconds, p16, mu, index) in enumerate(expected):
        assert stamp(packet, 11_250_000) == (1000, picoseconds)
        position = model.sample_position(1000, picoseconds, *EPOCH, RATE_11M25)
        assert position == p16
        assert mapper.map(position) == index
        assert mapper.mu == mu
    assert mapper.jumps == 0


def test_negative_picoseconds_borrow():
    position = model.sample_position(1001, 0, 1000, 500_000_000_000, RATE_11M25)
    assert position == (500_000_000_000 * 207_525_870_829_232) >> 48
    assert abs(position - ((11_250_000 // 2) << 16)) < 2


def test_position_range():
    assert model.sample_position(10**6, 0, 0, 0, model.RATE_MAX) is not None
    assert model.sample_position(0, 0, 10**6, 0, model.RATE_MAX) is not None
    assert model.sample_position(10**7, 0, 0, 0, model.RATE_MAX) is None
    assert model.sample_position(0, 0, 10**7, 0, model.RATE_MAX) is None


@pytest.mark.parametrize("rate_hz", [Fraction(11_250_000), Fraction(22_222_223, 2),
                                     Fraction(7_777_777)])
def test_rounded_stamps_fill_every_slot(rate_hz):
    rate = model.rate_field(rate_hz)
    mapper = model.Mapper()
    checker = model.SequenceChecker()
    written = set()
    for packet in range(4000):
        position = model.sample_position(*stamp(packet, rate_hz), *EPOCH, rate)
        index = mapper.map(position)
        assert index == 128 * packet
        assert checker.judge(index, packet % 16, 128, 0) in ("first", "new")
        written.update(range(index, index + 128))
    assert mapper.jumps == 0
    assert checker.gap_samples == 0
    assert written == set(range(4000 * 128))


def test_timing_jump():
    mapper = model.Mapper()
    assert mapper.map(0x0000_0000_1234) == 0
    assert mapper.mu == 0x1234
    assert mapper.map((128 << 16) + 0x1234 + 4096) == 128
    assert mapper.jumps == 0
    position = (256 << 16) + 0x1234 + 4097
    assert mapper.map(position) == 256
    assert mapper.jumps == 1
    assert mapper.mu == 0x1234 + 4097
    assert mapper.messages == [(0, 0x1234), (256, 0x1234 + 4097)]


def test_round_half_up():
    mapper = model.Mapper()
    mapper.map(0x7000)
    assert mapper.map((10 << 16) + 0x7000 - 4096) == 10
    assert mapper.map((20 << 16) + 0x7000 + 4096) == 20
    assert mapper.jumps == 0
    assert mapper.map((30 << 16) + 0x7000 + 0x8000) == 30
    assert mapper.jumps == 1
    assert mapper.mu == 0xF000


# dropped packets and mu

HALF = 1 << 15


def test_late_first_packet_sets_no_mu():
    for offset in (HALF, 2048):
        stream = model.PacketSide()
        assert stream.receive((-100 << 16) + offset, 0, 32, 0) == ("late", -100)
        assert stream.mapper.mu is None
        for j, n in enumerate((40, 104, 168)):
            verdict, index = stream.receive(n << 16, j + 1, 64, 0)
            assert (verdict, index) == ("first" if j == 0 else "new", n)
        assert stream.mapper.mu == 0
        assert stream.mapper.jumps == 0
        assert stream.mapper.messages == [(40, 0)]
        assert stream.checker.late == 1


def test_stale_packets_change_nothing_but_their_counter():
    mu = 12_000
    stream = model.PacketSide()
    for j in range(8):
        assert stream.receive((64 * j << 16) + mu, j, 64, 0)[0] in ("first", "new")
    read_index = 300
    stale = [(read_index - 100, 5, 16, "late"),
             (7 * 64, 7, 64, "duplicate"),
             (read_index - 2100, 9, 16, "late")]
    for n, count, length, verdict in stale:
        assert stream.receive((n << 16) + mu + HALF, count, length, read_index)[0] == verdict
    assert stream.mapper.mu == mu
    assert stream.mapper.jumps == 0
    assert stream.mapper.messages == [(0, mu)]
    assert (stream.checker.late, stream.checker.duplicates) == (2, 1)
    assert stream.receive((8 * 64 << 16) + mu, 8, 64, read_index) == ("new", 8 * 64)
    assert stream.mapper.jumps == 0


def test_accepted_jump_still_counts():
    stream = model.PacketSide()
    stream.receive(12_000, 0, 64, 0)
    assert stream.receive((64 << 16) + 12_000 + HALF, 1, 64, 0) == ("new", 64)
    assert stream.mapper.jumps == 1
    assert stream.mapper.messages == [(0, 12_000), (64, 12_000 + HALF)]


# sequence checker

def run_packets(sequence, length=128, read_index=0):
    checker = model.SequenceChecker()
    verdicts = [checker.judge(n, c, length, read_index) for n, c in sequence]
    return checker, verdicts


def test_twenty_packet_loss():
    checker, verdicts = run_packets([(0, 0), (2688, 5)])
    assert verdicts == ["first", "new"]
    assert checker.window == 1
    assert checker.gap_samples == 2560


@pytest.mark.parametrize("burst", [7, 8, 9, 15, 30])
def test_loss_burst(burst):
    sequence = [(128 * j, j % 16) for j in range(4)]
    resume = 4 + burst
    sequence += [(128 * j, j % 16) for j in range(resume, resume + 10)]
    checker, verdicts = run_packets(sequence)
    assert verdicts[4:] == ["new"] * 10
    assert checker.gap_samples == 128 * burst
    assert checker.packets == 14
    assert checker.duplicates == checker.late == 0


def test_reorder_and_duplicates():
    checker, verdicts = run_packets([(0, 0), (256, 2), (128, 1), (128, 1), (384, 3)])
    assert verdicts == ["first", "new", "reordered", "duplicate", "new"]
    assert checker.window == 0b1111
    assert checker.reordered == 1
    assert checker.duplicates == 1
    assert checker.gap_samples == 128


def test_duplicate_at_window_edge():
    sequence = [(128 * j, j % 16) for j in range(9)]
    sequence += [(128 * 1, 1), (128 * 0, 0)]
    checker, verdicts = run_packets(sequence)
    assert verdicts[9] == "duplicate"
    assert verdicts[10] == "late"
    assert checker.duplicates == 1
    assert checker.late == 1


def test_late_first_packet():
    checker, verdicts = run_packets([(0, 0), (128, 1), (256, 2)], read_index=260)
    assert verdicts == ["late", "late", "first"]
    assert checker.late == 2
    assert checker.packets == 1
    assert checker.newest_index == 256
    checker, verdicts = run_packets([(0, 0)], length=2, read_index=2)
    assert verdicts == ["late"]
    assert not checker.started
    assert checker.packets == 0


def test_first_packet_reaching_read_index():
    checker, verdicts = run_packets([(0, 0)], read_index=127)
    assert verdicts == ["first"]
    assert checker.packets == 1


def test_new_packet_after_long_outage():
    checker = model.SequenceChecker()
    assert checker.judge(0, 0, 128, 0) == "first"
    assert checker.judge(128 * 20, 4, 128, 128 * 21) == "late"
    assert (checker.newest_index, checker.newest_count, checker.window) == (0, 0, 1)
    assert checker.gap_samples == 0
    assert checker.packets == 1
    assert checker.judge(128 * 22, 6, 128, 128 * 21) == "new"
    assert checker.gap_samples == 128 * 21
    assert checker.packets == 2


def test_late_packets():
    sequence = [(0, 0), (256, 2), (128, 1)]
    checker, verdicts = run_packets(sequence, read_index=256)
    assert verdicts[2] == "late"
    checker, verdicts = run_packets([(128 * j, j % 16) for j in range(40)] + [(128 * 5, 5)])
    assert verdicts[-1] == "late"


def test_far_ahead_packet():
    sequence = [(0, 0), (128, 1), (128 * 1000, 7), (256, 2)]
    checker, verdicts = run_packets(sequence)
    assert verdicts == ["first", "new", "new", "late"]
    assert checker.gap_samples == 128 * 998


def test_first_packet_nonzero_count():
    checker, verdicts = run_packets([(512, 8), (640, 9)])
    assert verdicts == ["first", "new"]
    assert checker.window == 0b11


def test_count_wrap_with_index_disagreeing():
    checker, verdicts = run_packets([(0, 3), (128 * 17, 4)])
    assert verdicts == ["first", "new"]
    assert checker.window == 1
    assert checker.gap_samples == 128 * 16


# write window

def test_write_window():
    assert not model.in_write_window(0, 0)
    assert not model.in_write_window(7, 0)
    assert model.in_write_window(8, 0)
    assert model.in_write_window(503, 0)
    assert not model.in_write_window(504, 0)
    assert not model.in_write_window(-1, 0)
    assert model.in_write_window(1000 + 8, 1000)
    assert not model.in_write_window(1000 + 7, 1000)
    assert model.store_word(model.MARKER) == model.MARKER_SUBSTITUTE
    assert model.store_word(0x80008001) == 0x80008001


# status counters

def test_counters_hold_while_stopped_and_clear_when_disabled():
    counters = model.StreamCounters()
    counters.add("packets", 3)
    counters.add("late")
    counters.add("zero_filled", 40)
    counters.enable_level(True)
    assert counters.values["packets"] == 3
    counters.enable_level(False)
    assert counters.values["packets"] == counters.values["late"] == 0
    assert counters.values["zero_filled"] == 40
    counters.scrub()
    assert counters.values["zero_filled"] == 0


def test_counters_saturate():
    counters = model.StreamCounters()
    counters.add("duplicates", 300)
    counters.add("gap_samples", 70_000)
    assert counters.values["duplicates"] == 255
    assert counters.values["gap_samples"] == 65_535


# core-side stream states

def test_rate_set_through_the_states():
    stream = model.CoreStream()
    assert stream.status() == 4 | 1 << 8
    stream.disable()
    stream.enable()
    assert stream.status() == 1
    stream.rate_message(RATE_11M25)
    stream.scrub_done()
    assert stream.status() == 2 | 1 << 3
    stream.start_tick()
    assert stream.status() == 3 | 1 << 3
    stream.stop("TIME_STEP")
    stream.disable()
    assert stream.status() == 0 | 1 << 3 | 1 << 12
    stream.enable()
    assert stream.status() == 1


def test_rate_after_stop_is_ignored():
    stream = model.CoreStream()
    stream.disable()
    stream.enable()
    stream.scrub_done()
    stream.start_tick()
    assert stream.status() == 4 | 1 << 14
    stream.rate_message(RATE_11M25)
    stream.stop("RATE_CHANGE")
    assert not stream.rate_set
    assert stream.status() == 4 | 1 << 14
    stream.stop("REF_RESET")
    assert stream.status() == 4 | 1 << 10 | 1 << 14
    stream.disable()
    stream.rate_message(RATE_11M25)
    assert stream.status() == 0 | 1 << 10 | 1 << 14
    stream.enable()
    stream.rate_message(RATE_11M25)
    assert (stream.rate_set, stream.rate) == (True, RATE_11M25)


# release accumulator

@pytest.mark.parametrize("rate_hz", [Fraction(11_250_000), Fraction(22_222_223, 2)])
def test_accumulator_long_run(rate_hz):
    rate = model.rate_field(rate_hz)
    accumulator = model.ReleaseAccumulator(rate)
    released = 0
    for k in range(1, 2_000_001):
        released += accumulator.tick()
        if k % 997 == 0 or k < 100:
            assert released == k * rate // model.ACC_MODULUS
            assert released == int(Fraction(k, model.TICKS_PER_SECOND) * Fraction(rate, 1 << 20))
    assert released == 2_000_000 * rate // model.ACC_MODULUS


def test_two_due_every_eighth_tick():
    accumulator = model.ReleaseAccumulator(RATE_11M25)
    pattern = [accumulator.tick() for _ in range(16)]
    assert pattern == [1, 1, 1, 1, 1, 1, 1, 2] * 2


@pytest.mark.parametrize("streams, rate_hz, pattern", [(6, 15_000_000, [1, 2]),
                                                       (8, 11_250_000, [1] * 7 + [2])])
def test_stream_share(streams, rate_hz, pattern):
    rate = model.stream_rate(streams)
    assert rate == model.rate_field(rate_hz)
    assert streams * rate == model.rate_field(model.AGGREGATE_RATE_HZ)
    accumulator = model.ReleaseAccumulator(rate)
    assert [accumulator.tick() for _ in range(len(pattern) * 2)] == pattern * 2


# Every stream at its share of 90 MS/s, started on one tick so that their heaviest ticks coincide
# (12 samples in a tick at six streams, 16 at eight, against 11.5 cycles), or one after another.
@pytest.mark.parametrize("streams", model.STREAM_COUNTS)
@pytest.mark.parametrize("spacing", [0, 1, 35])
def test_scheduler_keeps_up_at_the_aggregate_rate(streams, spacing):
    rate = model.stream_rate(streams)
    starts = [spacing * s for s in range(streams)]
    scheduler = model.Scheduler([rate] * streams, starts)
    ticks = 1000
    tick_at = set(model.tick_cycles(ticks))
    issued = [0] * streams
    while scheduler.cycle <= max(tick_at) + 40:
        stream = scheduler.clock(scheduler.cycle in tick_at)
        if stream is not None:
            issued[stream] += 1

    for s in range(streams):
        assert issued[s] == (ticks - 1 - starts[s]) * rate // model.ACC_MODULUS
    assert not scheduler.overrun
    assert max(a.due for a in scheduler.accumulators) == 0
    assert scheduler.longest_wait <= streams


def test_scheduler_round_robin():
    scheduler = model.Scheduler([model.rate_field(40_000_000)] * 3, [0, 0, 0])
    order = [scheduler.clock(cycle in (0, 12, 24)) for cycle in range(40)]
    assert order[:14] == [None] * 13 + [0]
    assert order[13:25] == [0, 1, 2] * 4

    alone = model.Scheduler([model.rate_field(40_000_000)], [0])
    order = [alone.clock(cycle in (0, 12)) for cycle in range(24)]
    assert order[12:21] == [None, 0, None, 0, None, 0, None, 0, None]


# interpolator

def test_farrow_example():
    result = model.farrow_component(0, 1000, 2000, 3000, 32768)
    assert (result["s3"], result["s1"]) == (0, -6000)
    assert (result["c3"], result["c2"], result["c1"], result["c0"]) == (0, 0, -16001, 32000)
    assert (result["h2"], result["h1"], result["h0"]) == (0, -16001, 23999)
    assert result["y"] == 1500


def test_farrow_zero_mu_gives_c():
    for taps in ([1, -2, 300, 4], [-32768, 32767, -32768, 32767], [5, 5, -7, 9]):
        assert model.farrow_component(*taps, 0)["y"] == taps[2]


def test_farrow_saturation():
    assert model.farrow_component(-32767, 32767, 32767, -32767, 32768)["y"] == 32767
    assert model.farrow_component(32767, -32767, -32767, 32767, 32768)["y"] == -32768


def test_farrow_bounds():
    extremes = [-32768, 32767]
    for a in extremes:
        for b in extremes:
            for c in extremes:
                for e in extremes:
                    for mu in (0, 1, 32768, 65535):
                        result = model.farrow_component(a, b, c, e, mu)
                        for name in ("c3", "c2", "c1", "c0"):
                            assert abs(result[name]) <= (1 << 20) + 8
                        for name in ("h2", "h1", "h0"):
                            assert -(1 << 22) <= result[name] < (1 << 22)


def test_marker_flag():
    history = model.Interpolator()
    outputs = [history.release(word, 0) for word in (0x00010002, 0x00030004, 0x00050006, 0x00070008)]
    assert [flag for _, flag in outputs] == [True, True, True, False]
    assert outputs[3][0] == 0x00050006
    assert history.release(model.MARKER, 0) == (0x00070008, True)
    assert history.zero_filled == 1


# local time

def test_pps_rules():
    time = model.LocalTime()
    time.armed_seconds = 1000
    assert time.clock(pps_edge=True)
    assert (time.seconds, time.ticks, time.valid, time.aligned) == (1000, 3, True, True)
    for _ in range(model.TICKS_PER_SECOND - 2):
        time.clock()
    assert (time.seconds, time.ticks) == (1001, 1)
    assert not time.clock(pps_edge=True)
    assert (time.seconds, time.ticks) == (1001, 2)
    time.ticks = 12
    assert time.clock(pps_edge=True)
    assert (time.seconds, time.ticks, time.corrections) == (1001, 3, 1)
    time.ticks = model.TICKS_PER_SECOND - 20
    assert time.clock(pps_edge=True)
    assert (time.seconds, time.ticks, time.corrections) == (1002, 3, 2)


def test_time_set_refused_while_armed():
    time_set = model.TimeSet()
    assert time_set.write_seconds(0x0000_FFFF)
    time_set.write_arm(1)
    assert not time_set.write_seconds(0x0001_0000)
    assert time_set.armed_seconds() == 0x0000_FFFF
    time = model.LocalTime()
    time.armed_seconds = time_set.armed_seconds()
    assert time.clock(pps_edge=True)
    time_set.applied()
    assert time.seconds == 0x0000_FFFF
    assert time_set.write_seconds(0x0001_0000)
    time_set.write_arm(1)
    time_set.write_arm(0)
    assert time_set.write_seconds(0x0002_0000)


def test_ring_reset_withdraws_the_time_set():
    time_set = model.TimeSet()
    time_set.write_seconds(38_000_000)
    time_set.write_arm(1)
    time_set.ring_reset()
    assert time_set.armed_seconds() is None


def test_pps_edge_after_reset():
    for rise, expected in ((0, []), (1, [1]), (2, [2])):
        detector = model.PpsEdge()
        detector.reset()
        edges = [k for k in range(6) if detector.clock(k >= rise)]
        assert edges == expected
