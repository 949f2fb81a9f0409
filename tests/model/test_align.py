import math
import random
from fractions import Fraction

import pytest

from ipd import align, record
from ipd.record import DigestRecord, PpsRecord, TimebaseRecord

N = align.NOMINAL_TICKS
WINDOW = align.PPS_WINDOW
TIMEOUT = 137_500_000
SPAN = 1 << 48
BOUND_NS = 50
# Against the true time: 2 ticks of capture and timestamp steps, 0.8 ticks of drift
TRUTH_NS = 24
# No bound is promised for a held-over time, so this one only catches a gross error.
HELD_NS = 1000


# An edge and a frame at pin tick p give the capture p + 17 and the timestamp p - 1, the
# latest of each, so that both are referred to p + 0.5.
def capture_at(pin):
    return (pin + 17) % SPAN


def timestamp_at(pin):
    return (pin - 1) % SPAN


def edges(pins, first_count=1):
    return [(capture_at(pin), first_count + index) for index, pin in enumerate(pins)]


def seconds_of(alignment, pin):
    aligned = alignment.align(timestamp_at(pin))
    return None if aligned is None else (aligned.seconds, aligned.held_over)


# Time side acceptance (Interface, PPS input, Acceptance), for the simulated adapters
def accepted_records(captures, period=N, window=WINDOW, timeout=TIMEOUT):
    records, last, count = [], None, 0
    for capture in captures:
        lost = last is None or capture - last >= timeout
        if lost or max(period - window, 0) <= capture - last <= period + window:
            count += 1
            records.append(PpsRecord(count, capture % SPAN, 0 if lost else capture - last))
            last = capture
    return records


# CONSTANTS (Interface, PPS input, Capture)

def test_latencies_follow_the_interface_note():
    assert (align.PPS_LATENCY, align.TAP_LATENCY) == (Fraction(33, 2), Fraction(-3, 2))
    assert (align.NOMINAL_TICKS, align.PPS_WINDOW) == (125_000_000, 12_500)


def test_latencies_are_referred_to_the_pins():
    alignment = align.Alignment([(1000 + 17, 1), (1000 + N + 17, 2)])
    assert alignment.edges == [Fraction(2001, 2), Fraction(2001, 2) + N]
    assert alignment.align(1000 - 1) == align.AlignedTime(Fraction(0), False)
    assert alignment.align(1000 + N // 2 - 1).seconds == Fraction(1, 2)
    assert alignment.align(1000).seconds == Fraction(1, N)


# SECONDS BETWEEN EDGES (NT-1)

def test_steady_source():
    alignment = align.Alignment(edges([k * N for k in range(4)]))
    assert alignment.seconds == [0, 1, 2, 3]
    assert seconds_of(alignment, 2 * N + N // 4) == (Fraction(9, 4), False)
    assert seconds_of(alignment, 3 * N) == (3, False)


def test_missed_pulse_keeps_the_count():
    # no edge at 2 s, so the time side accepts the one at 3 s after its timeout
    records = accepted_records([capture_at(k * N) for k in (0, 1, 3, 4)])
    assert [(pps.edges, pps.ticks) for pps in records] == [(1, 0), (2, N), (3, 0), (4, N)]
    alignment = align.Alignment(records)
    assert alignment.seconds == [0, 1, 3, 4]
    assert seconds_of(alignment, N // 2) == (Fraction(1, 2), False)
    assert seconds_of(alignment, 2 * N) == (2, True)
    assert seconds_of(alignment, 2 * N + N // 2) == (Fraction(5, 2), True)
    assert seconds_of(alignment, 3 * N + N // 2) == (Fraction(7, 2), False)


def test_refused_pulse_is_skipped():
    # a glitch at 0.95 s is refused, then the edge at 2 s comes 250 us late and is refused
    pins = [0, 95 * N // 100, N, 2 * N + 31_250, 3 * N, 4 * N]
    records = accepted_records([capture_at(pin) for pin in pins])
    assert [pps.capture for pps in records] == [capture_at(pin) for pin in (0, N, 3 * N, 4 * N)]
    assert [pps.edges for pps in records] == [1, 2, 3, 4]
    alignment = align.Alignment(records)
    assert alignment.seconds == [0, 1, 3, 4]
    assert seconds_of(alignment, N + N // 2) == (Fraction(3, 2), True)
    assert seconds_of(alignment, 3 * N + N // 2) == (Fraction(7, 2), False)


def test_lost_record_leaves_a_gap_in_the_count():
    alignment = align.Alignment(edges([0, N, 2 * N])[:2] + [(capture_at(3 * N), 4)])
    assert alignment.seconds == [0, 1, 3]
    assert seconds_of(alignment, 2 * N) == (2, True)


def test_gap_of_several_seconds_is_held_over():
    # the oscillator runs 50 ppm fast in the gap
    fast = 6250
    pins = [0, N, N + 5 * (N + fast), N + 6 * (N + fast)]
    alignment = align.Alignment(edges(pins))
    assert alignment.seconds == [0, 1, 6, 7]
    assert [interval.used for interval in alignment.intervals] == [True, True, True]
    assert seconds_of(alignment, N + 2 * (N + fast)) == (3, True)
    assert seconds_of(alignment, N + 5 * (N + fast) + (N + fast) // 2) == (Fraction(13, 2), False)
    assert seconds_of(alignment, N) == (1, False)


def test_times_outside_the_edges_are_held_over():
    alignment = align.Alignment(edges([N, 2 * N + 1000, 3 * N + 2000]))
    before = alignment.align(timestamp_at(N // 2))
    after = alignment.align(timestamp_at(3 * N + 2000 + (N + 1000) // 2))
    assert before == align.AlignedTime(Fraction(-N // 2, N + 1000), True)
    assert after == align.AlignedTime(Fraction(5, 2), True)
    assert alignment.align(timestamp_at(0)).seconds < 0


@pytest.mark.parametrize("extra, used", [(WINDOW, True), (WINDOW + 1, False), (-WINDOW, True), (-WINDOW - 1, False)])
def test_interval_off_by_the_window(extra, used):
    alignment = align.Alignment(edges([0, N, 2 * N + extra, 3 * N + extra]))
    assert [interval.used for interval in alignment.intervals] == [True, used, True]
    assert alignment.seconds == [0, 1, 2, 3]
    inside = seconds_of(alignment, N + N // 2)
    assert (inside is not None) == used
    if used:
        assert inside[1] is False
    assert seconds_of(alignment, N // 2) == (Fraction(1, 2), False)
    assert seconds_of(alignment, 2 * N + extra + N // 2) == (Fraction(5, 2), False)


def test_window_grows_with_the_seconds_of_an_interval():
    alignment = align.Alignment(edges([0, 3 * N + 3 * WINDOW, 6 * N + 6 * WINDOW + 1]))
    assert [interval.used for interval in alignment.intervals] == [True, False]
    assert alignment.seconds == [0, 3, 6]


def test_interval_off_by_more_than_the_window_is_not_aligned():
    # the source steps by 50 ms at 2 s
    alignment = align.Alignment(edges([0, N, 2 * N + N // 20, 3 * N + N // 20, 4 * N + N // 20]))
    assert alignment.seconds == [0, 1, 2, 3, 4]
    assert seconds_of(alignment, N + N // 2) is None
    assert seconds_of(alignment, 2 * N + N // 20 + N // 2) == (Fraction(5, 2), False)
    tail = align.Alignment(edges([0, N, 2 * N + N // 20]))
    assert seconds_of(tail, 3 * N) is None


def test_one_edge_aligns_nothing():
    assert align.Alignment(edges([5 * N])).align(timestamp_at(5 * N)) is None
    assert align.Alignment([]).align(0) is None


# REPEATED RECORDS (Interface, PPS input, Resets)

def test_repeated_record_after_a_core_reset_is_dropped():
    records = [PpsRecord(7, capture_at(0), 0), PpsRecord(8, capture_at(N), N), PpsRecord(8, capture_at(N), N),
               PpsRecord(9, capture_at(2 * N), N)]
    alignment = align.Alignment(records)
    assert alignment.seconds == [0, 1, 2]
    assert alignment.captures == [capture_at(pin) for pin in (0, N, 2 * N)]
    assert seconds_of(alignment, N + N // 2) == (Fraction(3, 2), False)


def test_records_with_different_counts_and_one_capture_are_refused():
    with pytest.raises(ValueError):
        align.Alignment([(capture_at(N), 1), (capture_at(N), 2)])


# TIMEBASE WRAP

def test_edges_and_timestamps_across_the_wrap():
    start = SPAN - N - N // 2
    alignment = align.Alignment(edges([start + k * N for k in range(4)]))
    assert alignment.seconds == [0, 1, 2, 3]
    assert alignment.align(timestamp_at(start + N + N // 2)).seconds == Fraction(3, 2)
    assert alignment.align(timestamp_at(start + 2 * N + N // 4)).seconds == Fraction(9, 4)
    assert alignment.align(timestamp_at(start - N // 2)) == align.AlignedTime(Fraction(-1, 2), True)


def test_captures_over_a_whole_turn_are_refused():
    pins = [0, SPAN // 2, SPAN - 1]
    with pytest.raises(ValueError):
        align.Alignment(edges(pins + [SPAN + 5]))


# RECORD STREAMS

def test_extend_records_from_timebase_and_pps_records():
    base = 0x1234_FFFF_0000
    stream = [DigestRecord(1, 2, (base - 0x100) & 0xFFFFFFFF, 0, 0, 0, 64),
              TimebaseRecord(base),
              DigestRecord(1, 2, (base + 0x20000) & 0xFFFFFFFF, 0, 0, 0, 64),
              PpsRecord(1, base + 0x7000_0000, 0),
              record.DropRecord([0] * 8, 0, (base + 0x8000_0000) & 0xFFFFFFFF),
              DigestRecord(1, 2, (base + 0xEFFF_0000) & 0xFFFFFFFF, 0, 0, 0, 64)]
    assert align.extend_records(stream) == [base - 0x100, base, base + 0x20000, base + 0x7000_0000,
                                            base + 0x8000_0000, base + 0xEFFF_0000]
    with pytest.raises(ValueError):
        align.extend_records(stream[:1])


def test_align_records_of_a_stream():
    stream = [TimebaseRecord(0x5_0000_0000)]
    for k in range(3):
        pin = 0x5_0000_0000 + k * N
        stream += [PpsRecord(k + 1, capture_at(pin), k and N),
                   DigestRecord(k, 0, timestamp_at(pin + N // 4) & 0xFFFFFFFF, 0, 0, 0, 64)]
    aligned = align.align_records(stream)
    assert [(digest.crc, time.seconds, time.held_over) for digest, time in aligned] == \
        [(0, Fraction(1, 4), False), (1, Fraction(5, 4), False), (2, Fraction(9, 4), True)]
    assert aligned[0][1].nanoseconds == 250_000_000


# TWO ADAPTERS ON ONE SOURCE
# Each oscillator is off by a fixed offset and drifts the other way, frames reach both taps at
# the same instant, and one pulse is missed at one adapter only. The timebase counts whole
# ticks, and each capture and SFD timestamp takes one of its two latencies at random.
class Adapter:
    def __init__(self, offset, drift, start, seed):
        self.offset, self.drift, self.start = offset, drift, start
        self.rng = random.Random(seed)

    def phase(self, time):
        return self.start + N * (time + self.offset * time + self.drift * time * time / 2)

    def capture(self, time):
        return math.floor(self.phase(time)) + 16 + self.rng.randrange(2)

    def timestamp(self, time):
        return (math.floor(self.phase(time)) - 1 - self.rng.randrange(2)) % SPAN


@pytest.mark.parametrize("offset, drift", [(80e-6, 5e-8), (-80e-6, 5e-8), (80e-6, -5e-8)])
def test_two_adapters_agree(offset, drift):
    first = 0.3137
    adapters = [Adapter(offset, drift, SPAN - 4 * N, 1), Adapter(-offset, -drift, 0x0123_4567_89AB, 2)]
    pulses = [first + k for k in range(12)]
    missed = {1: pulses[5]}
    rng = random.Random(3)
    frames = sorted(rng.uniform(first - 0.5, pulses[-1] + 0.5) for _ in range(3000))

    aligned = []
    for number, adapter in enumerate(adapters):
        captures = [adapter.capture(time) for time in pulses if time != missed.get(number)]
        records = accepted_records(captures)
        assert len(records) == len(captures)
        alignment = align.Alignment(records)
        assert alignment.seconds == [k for k in range(12) if pulses[k] != missed.get(number)]
        aligned.append([alignment.align(adapter.timestamp(time)) for time in frames])

    compared = 0
    worst = 0
    for time, one, other in zip(frames, *aligned):
        assert one is not None and other is not None
        held = time < first or time > pulses[-1] or 4 < time - first < 6
        assert (one.held_over or other.held_over) == held, time
        truth = Fraction(time - first) * 1_000_000_000
        if held:
            assert abs(one.nanoseconds - truth) <= HELD_NS and abs(other.nanoseconds - truth) <= HELD_NS, time
            continue
        difference = abs(one.nanoseconds - other.nanoseconds)
        assert abs(one.nanoseconds - truth) <= TRUTH_NS and abs(other.nanoseconds - truth) <= TRUTH_NS, time
        worst = max(worst, difference)
        compared += 1
    assert compared > 2000
    assert worst <= BOUND_NS, f"aligned times differ by up to {float(worst):.1f} ns"
