from dataclasses import dataclass

from .config import Bank
from .crc import crc32
from .gather import digested_string
from .parser import LENGTH_MAX, ParseResult, parse
from .rules import exempt, hits, sampled_in
from .siphash import siphash24

RECORD_DIGEST = 0
RECORD_TIMEBASE = 1
RECORD_DROP = 2
RECORD_PPS = 3
RECORD_WORDS = 5
MINIMUM_FRAME = 64
TIME_BITS = 48


@dataclass
class DigestRecord:
    crc: int
    hash: int
    timestamp: int
    tap: int
    bank: int
    flags: int
    length: int


@dataclass
class TimebaseRecord:
    time: int


@dataclass
class DropRecord:
    per_tap: list[int]
    total: int
    timestamp: int


@dataclass
class PpsRecord:
    edges: int    # accepted edges since power-up, this one included
    capture: int  # timebase at the filtered edge
    ticks: int    # since the previous accepted edge, 0 after power-up or a timeout

    @property
    def timestamp(self) -> int:
        return self.capture & 0xFFFFFFFF


def _check(value: int, bits: int, name: str) -> int:
    if not 0 <= value < 1 << bits:
        raise ValueError(f"{name} must fit {bits} bits, got {value}")
    return value


# PACKING
def pack(record) -> list[int]:
    if isinstance(record, DigestRecord):
        info = (RECORD_DIGEST << 28 | _check(record.tap, 3, "tap") << 25
                | _check(record.bank, 1, "bank") << 24 | _check(record.flags, 10, "flags") << 14
                | min(_check(record.length, 32, "length"), LENGTH_MAX))
        return [_check(record.crc, 32, "crc"), record.hash & 0xFFFFFFFF,
                _check(record.hash, 64, "hash") >> 32, _check(record.timestamp, 32, "timestamp"), info]

    if isinstance(record, TimebaseRecord):
        time = _check(record.time, TIME_BITS, "time")
        return [time & 0xFFFFFFFF, time >> 32, 0, time & 0xFFFFFFFF, RECORD_TIMEBASE << 28]

    if isinstance(record, DropRecord):
        if len(record.per_tap) != 8:
            raise ValueError("a drop record holds eight tap counts")
        counts = [min(_check(count, 32, "tap count"), 0xFF) for count in record.per_tap]
        low = sum(count << 8 * index for index, count in enumerate(counts[:4]))
        high = sum(count << 8 * index for index, count in enumerate(counts[4:]))
        return [low, high, min(_check(record.total, 64, "total"), 0xFFFFFFFF),
                _check(record.timestamp, 32, "timestamp"), RECORD_DROP << 28]

    if isinstance(record, PpsRecord):
        capture = _check(record.capture, TIME_BITS, "capture")
        return [_check(record.edges, 32, "edge count"), capture >> 32, _check(record.ticks, 32, "ticks"),
                capture & 0xFFFFFFFF, RECORD_PPS << 28]

    raise TypeError(f"not a record: {record!r}")


def unpack(words: list[int]):
    words = list(words)
    if len(words) != RECORD_WORDS:
        raise ValueError(f"a record is {RECORD_WORDS} words, got {len(words)}")
    for word in words:
        _check(word, 32, "record word")
    kind = words[4] >> 28

    if kind == RECORD_DIGEST:
        info = words[4]
        return DigestRecord(crc=words[0], hash=words[2] << 32 | words[1], timestamp=words[3],
                            tap=info >> 25 & 7, bank=info >> 24 & 1, flags=info >> 14 & 0x3FF,
                            length=info & 0x3FFF)

    if kind == RECORD_TIMEBASE:
        if words[1] >> 16 or words[2] or words[4] & 0x0FFFFFFF or words[3] != words[0]:
            raise ValueError(f"malformed timebase record: {[f'{word:08x}' for word in words]}")
        return TimebaseRecord(time=words[1] << 32 | words[0])

    if kind == RECORD_DROP:
        if words[4] & 0x0FFFFFFF:
            raise ValueError(f"malformed drop record: {[f'{word:08x}' for word in words]}")
        per_tap = [words[index // 4] >> 8 * (index % 4) & 0xFF for index in range(8)]
        return DropRecord(per_tap=per_tap, total=words[2], timestamp=words[3])

    if kind == RECORD_PPS:
        if words[1] >> 16 or words[4] & 0x0FFFFFFF:
            raise ValueError(f"malformed PPS record: {[f'{word:08x}' for word in words]}")
        return PpsRecord(edges=words[0], capture=words[1] << 32 | words[3], ticks=words[2])

    raise ValueError(f"unknown record type {kind}")


def to_bits(record) -> int:
    return sum(word << 32 * index for index, word in enumerate(pack(record)))


def from_bits(value: int):
    return unpack([value >> 32 * index & 0xFFFFFFFF for index in range(RECORD_WORDS)])


# DIGEST OF ONE FRAME
@dataclass
class Digest:
    result: ParseResult
    string: bytes
    crc: int
    hash: int


def frame_status(frame: bytes) -> str:
    if len(frame) < MINIMUM_FRAME:
        return "runt"
    if crc32(frame[:-4]) != int.from_bytes(frame[-4:], "little"):
        return "fcs_error"
    return "good"


def digest(frame: bytes, bank: Bank) -> Digest:
    result = parse(frame, bank.vxlan_port, bank.geneve, bank.services)
    string = digested_string(frame, result, bank)
    return Digest(result=result, string=string, crc=crc32(string), hash=siphash24(bank.key, string))


# Each frame that reaches an engine lands in one tap counter class. The aborted frames and
# those of a disabled tap never reach this model, which sees whole frames only.
DIGESTED = "DIGESTED"
NOT_SELECTED = "NOT_SELECTED"
SAMPLED_OUT = "SAMPLED_OUT"
FCS_ERRORS = "FCS_ERRORS"
RUNTS = "RUNTS"


def frame_outcome(frame: bytes, bank: Bank, bank_index: int, tap: int,
                  timestamp: int) -> tuple[str, DigestRecord | None]:
    status = frame_status(frame)
    if status != "good":
        return (RUNTS if status == "runt" else FCS_ERRORS), None
    result = parse(frame, bank.vxlan_port, bank.geneve, bank.services)
    if not hits(result.key, bank, tap):
        return NOT_SELECTED, None
    string = digested_string(frame, result, bank)
    hash_value = siphash24(bank.key, string)
    if not sampled_in(hash_value, bank.threshold, exempt(result.key, bank, tap)):
        return SAMPLED_OUT, None
    return DIGESTED, DigestRecord(crc=crc32(string), hash=hash_value, timestamp=timestamp & 0xFFFFFFFF,
                                  tap=tap, bank=bank_index, flags=result.flags,
                                  length=min(len(frame), LENGTH_MAX))


def digest_frame(frame: bytes, bank: Bank, bank_index: int, tap: int,
                 timestamp: int) -> DigestRecord | None:
    return frame_outcome(frame, bank, bank_index, tap, timestamp)[1]


def extend_timestamp(t32: int, reference48: int) -> int:
    difference = (t32 - reference48) & 0xFFFFFFFF
    if difference >= 1 << 31:
        difference -= 1 << 32
    return (reference48 + difference) & ((1 << TIME_BITS) - 1)
