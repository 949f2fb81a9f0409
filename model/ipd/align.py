from bisect import bisect_left
from dataclasses import dataclass
from fractions import Fraction

from .record import TIME_BITS, DigestRecord, DropRecord, PpsRecord, TimebaseRecord, extend_timestamp

# Latencies from the pins, in ticks of the timebase (interface note, PPS input)
PPS_LATENCY = Fraction(33, 2)
TAP_LATENCY = Fraction(-3, 2)

NOMINAL_TICKS = 125_000_000  # one second at 125 MHz
PPS_WINDOW = 12_500          # register default, 100 us
TIME_SPAN = 1 << TIME_BITS


@dataclass(frozen=True)
class AlignedTime:
    seconds: Fraction  # after the first accepted edge
    held_over: bool

    @property
    def nanoseconds(self) -> Fraction:
        return self.seconds * 1_000_000_000


@dataclass(frozen=True)
class Interval:
    start: Fraction  # edge at the pin, unwrapped ticks
    end: Fraction
    second: int      # of the edge at the start
    seconds: int     # between the two edges
    used: bool


def _edge_pairs(edges) -> list[tuple[int, int]]:
    return [(edge.capture, edge.edges) if isinstance(edge, PpsRecord) else tuple(edge) for edge in edges]


class Alignment:
    def __init__(self, edges, nominal: int = NOMINAL_TICKS, window: int = PPS_WINDOW):
        if nominal <= 0 or window < 0:
            raise ValueError("the nominal period must be positive and the window not negative")
        self.nominal = nominal
        self.window = window

        # REPEATED RECORDS
        # A record whose handshake was open at a core reset comes again with its count.
        kept = []
        for capture, count in _edge_pairs(edges):
            if not 0 <= capture < TIME_SPAN:
                raise ValueError(f"a capture is {TIME_BITS} bits, got {capture:#x}")
            if kept and count == kept[-1][1]:
                continue
            kept.append((capture, count))

        # UNWRAPPED CAPTURES AT THE PINS
        self.captures = []
        for capture, _ in kept:
            if self.captures:
                step = (capture - self.captures[-1]) % TIME_SPAN
                if step == 0:
                    raise ValueError(f"two PPS records with different counts capture {capture:#x}")
                capture = self.captures[-1] + step
            self.captures.append(capture)
        if self.captures and self.captures[-1] - self.captures[0] >= TIME_SPAN:
            raise ValueError("the PPS records span more than one turn of the timebase, align them in parts")
        self.edges = [capture - PPS_LATENCY for capture in self.captures]

        # SECONDS BETWEEN EDGES
        self.intervals = []
        second = 0
        for start, end in zip(self.edges, self.edges[1:]):
            length = end - start
            seconds = round(length / nominal)
            used = seconds >= 1 and abs(length - seconds * nominal) <= seconds * window
            self.intervals.append(Interval(start, end, second, seconds, used))
            second += seconds
        self.seconds = [interval.second for interval in self.intervals] + [second] if self.edges else []

    def _unwrapped(self, timestamp: int) -> int:
        if not 0 <= timestamp < TIME_SPAN:
            raise ValueError(f"a timestamp is {TIME_BITS} bits, got {timestamp:#x}")
        first, last = self.captures[0], self.captures[-1]
        after = first + (timestamp - first) % TIME_SPAN
        before = after - TIME_SPAN
        return after if after <= last or after - last <= first - before else before

    def align(self, timestamp: int) -> AlignedTime | None:
        if not self.intervals:
            return None
        x = self._unwrapped(timestamp) - TAP_LATENCY

        # An edge belongs to the interval that it ends, so that no edge is held over.
        outside = not self.edges[0] <= x <= self.edges[-1]
        if x < self.edges[0]:
            interval = self.intervals[0]
        elif x > self.edges[-1]:
            interval = self.intervals[-1]
        else:
            interval = self.intervals[max(bisect_left(self.edges, x) - 1, 0)]
        if not interval.used:
            return None

        seconds = interval.second + interval.seconds * (x - interval.start) / (interval.end - interval.start)
        return AlignedTime(seconds, outside or interval.seconds > 1)


# TIMESTAMPS OF A RECORD STREAM
def reference_time(record) -> int | None:
    if isinstance(record, TimebaseRecord):
        return record.time
    if isinstance(record, PpsRecord):
        return record.capture
    return None


def extend_records(records) -> list[int]:
    records = list(records)
    references = [reference_time(record) for record in records]
    following = next((time for time in references if time is not None), None)
    if following is None:
        raise ValueError("no timebase or PPS record to extend the timestamps from")

    # Each record takes the last reference before it, or the first one after it at the start.
    times = []
    latest = following
    for record, reference in zip(records, references):
        if reference is not None:
            latest = reference
            times.append(reference)
        elif isinstance(record, (DigestRecord, DropRecord)):
            times.append(extend_timestamp(record.timestamp, latest))
        else:
            raise TypeError(f"not a record: {record!r}")
    return times


def align_records(records, nominal: int = NOMINAL_TICKS, window: int = PPS_WINDOW) -> list:
    records = list(records)
    alignment = Alignment([record for record in records if isinstance(record, PpsRecord)], nominal, window)
    return [(record, alignment.align(time)) for record, time in zip(records, extend_records(records))
            if isinstance(record, DigestRecord)]
