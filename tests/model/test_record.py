import pytest

from ipd import record
from packets import PAYLOAD8, ethernet, frame, ip4_tcp, ipv4, tcp
from reference import crc32, siphash24
from support import KEY, make_bank
from test_parser import IP4_TCP_STRING


def hex_words(words):
    return [f"{word:08x}" for word in words]


def digest_record(**fields):
    values = dict(crc=0, hash=0, timestamp=0, tap=0, bank=0, flags=0, length=0)
    values.update(fields)
    return record.DigestRecord(**values)


def saturates_or_refuses(make, field_of_words, limit):
    try:
        words = record.pack(make())
    except ValueError:
        return True
    return field_of_words(words) == limit


# DIGEST RECORD (Interface, Record, type 0)

def test_digest_record_words():
    words = record.pack(digest_record(crc=0x11223344, hash=0x8877665544332211,
                                      timestamp=0xDEADBEEF, tap=5, bank=1, flags=0x2A5,
                                      length=1500))
    assert hex_words(words) == hex_words([0x11223344, 0x44332211, 0x88776655, 0xDEADBEEF,
                                          (5 << 25) | (1 << 24) | (0x2A5 << 14) | 1500])


@pytest.mark.parametrize("field, value, word, expected", [
    ("crc", 0xFFFFFFFF, 0, 0xFFFFFFFF),
    ("hash", 0x00000000FFFFFFFF, 1, 0xFFFFFFFF),
    ("hash", 0xFFFFFFFF00000000, 2, 0xFFFFFFFF),
    ("timestamp", 0xFFFFFFFF, 3, 0xFFFFFFFF),
    ("tap", 7, 4, 0x0E000000),
    ("bank", 1, 4, 0x01000000),
    ("flags", 0x3FF, 4, 0x00FFC000),
    ("flags", 1 << 9, 4, 0x00800000),
    ("length", 16383, 4, 0x00003FFF),
])
def test_digest_record_field_position(field, value, word, expected):
    words = record.pack(digest_record(**{field: value}))
    wanted = [0] * 5
    wanted[word] = expected
    assert hex_words(words) == hex_words(wanted)


def test_digest_record_length_saturates():
    assert saturates_or_refuses(lambda: digest_record(length=20000),
                                lambda words: words[4], 16383)


def test_digest_record_round_trip():
    original = digest_record(crc=0xCAFEF00D, hash=0x0123456789ABCDEF, timestamp=0x80000001,
                             tap=6, bank=1, flags=0x155, length=9000)
    back = record.unpack(record.pack(original))
    assert isinstance(back, record.DigestRecord)
    assert (back.crc, back.hash, back.timestamp, back.tap, back.bank, back.flags, back.length) \
        == (0xCAFEF00D, 0x0123456789ABCDEF, 0x80000001, 6, 1, 0x155, 9000)


# TIMEBASE RECORD (type 1)

def test_timebase_record_words():
    words = record.pack(record.TimebaseRecord(time=0x123456789ABC))
    assert hex_words(words) == hex_words([0x56789ABC, 0x1234, 0, 0x56789ABC, 0x10000000])


def test_timebase_record_round_trip():
    back = record.unpack(record.pack(record.TimebaseRecord(time=0xFFFFFFFFFFFF)))
    assert isinstance(back, record.TimebaseRecord)
    assert back.time == 0xFFFFFFFFFFFF


# DROP RECORD (type 2)

def test_drop_record_words():
    words = record.pack(record.DropRecord(per_tap=[1, 2, 3, 4, 5, 6, 7, 8], total=36,
                                          timestamp=0x0BADCAFE))
    assert hex_words(words) == hex_words([0x04030201, 0x08070605, 36, 0x0BADCAFE, 0x20000000])


@pytest.mark.parametrize("tap", range(8))
def test_drop_record_per_tap_position(tap):
    counts = [0] * 8
    counts[tap] = 0xFF
    words = record.pack(record.DropRecord(per_tap=counts, total=0xFF, timestamp=0))
    wanted = [0, 0, 0xFF, 0, 0x20000000]
    wanted[tap // 4] = 0xFF << 8 * (tap % 4)
    assert hex_words(words) == hex_words(wanted)


def test_drop_record_count_saturates():
    assert saturates_or_refuses(
        lambda: record.DropRecord(per_tap=[300, 0, 0, 0, 0, 0, 0, 0], total=300, timestamp=0),
        lambda words: words[0], 0xFF)


def test_drop_record_round_trip():
    original = record.DropRecord(per_tap=[255, 0, 17, 3, 0, 99, 1, 2], total=0x12345678,
                                 timestamp=0xFFFFFFFF)
    back = record.unpack(record.pack(original))
    assert isinstance(back, record.DropRecord)
    assert (list(back.per_tap), back.total, back.timestamp) == (
        [255, 0, 17, 3, 0, 99, 1, 2], 0x12345678, 0xFFFFFFFF)


# PPS RECORD (type 3)

def test_pps_record_words():
    words = record.pack(record.PpsRecord(edges=0x00000102, capture=0xBEEF_1234_5678, ticks=124_999_998))
    assert hex_words(words) == hex_words([0x00000102, 0xBEEF, 124_999_998, 0x12345678, 0x30000000])


@pytest.mark.parametrize("field, value, word, expected", [
    ("edges", 0xFFFFFFFF, 0, 0xFFFFFFFF),
    ("capture", 0xFFFF_0000_0000, 1, 0xFFFF),
    ("capture", 0x0000_FFFF_FFFF, 3, 0xFFFFFFFF),
    ("ticks", 0xFFFFFFFF, 2, 0xFFFFFFFF),
])
def test_pps_record_field_position(field, value, word, expected):
    values = dict(edges=0, capture=0, ticks=0)
    values[field] = value
    wanted = [0, 0, 0, 0, 0x30000000]
    wanted[word] = expected
    assert hex_words(record.pack(record.PpsRecord(**values))) == hex_words(wanted)


@pytest.mark.parametrize("edges, capture, ticks", [(1, 0x123456789ABC, 0), (0xFFFFFFFF, 0xFFFFFFFFFFFF, 0xFFFFFFFF),
                                                  (0x80000000, 0x0000FFFFFFFF, 125_000_000), (0, 0, 0)])
def test_pps_record_round_trip(edges, capture, ticks):
    original = record.PpsRecord(edges=edges, capture=capture, ticks=ticks)
    back = record.unpack(record.pack(original))
    assert isinstance(back, record.PpsRecord)
    assert (back.edges, back.capture, back.ticks) == (edges, capture, ticks)
    assert record.from_bits(record.to_bits(original)) == original
    assert back.timestamp == capture & 0xFFFFFFFF == record.pack(original)[3]


@pytest.mark.parametrize("field, value", [("edges", 1 << 32), ("capture", 1 << 48), ("ticks", 1 << 32), ("ticks", -1)])
def test_pps_record_fields_out_of_range_are_refused(field, value):
    values = dict(edges=0, capture=0, ticks=0)
    values[field] = value
    with pytest.raises(ValueError):
        record.pack(record.PpsRecord(**values))


@pytest.mark.parametrize("words", [[0, 0x10000, 0, 0, 0x30000000], [0, 0x80000000, 0, 0, 0x30000000],
                                   [0, 0, 0, 0, 0x30000001], [0, 0, 0, 0, 0x38000000]])
def test_malformed_pps_record_is_refused(words):
    with pytest.raises(ValueError):
        record.unpack(words)


@pytest.mark.parametrize("kind", range(4, 16))
def test_unknown_record_types_are_refused(kind):
    with pytest.raises(ValueError):
        record.unpack([0, 0, 0, 0, kind << 28])


def test_drop_record_unchanged_beside_the_pps_record():
    drop = record.DropRecord(per_tap=[1, 2, 3, 4, 5, 6, 7, 8], total=36, timestamp=0x0BADCAFE)
    assert record.unpack(record.pack(drop)) == drop
    assert record.pack(drop)[4] == 0x20000000


# TIMESTAMP EXTENSION (Timebase record, last paragraph)

@pytest.mark.parametrize("t32, reference, expected", [
    (0x00000005, 0x0001_00000010, 0x0001_00000005),
    (0x00000020, 0x0001_00000010, 0x0001_00000020),
    (0x00000010, 0x0001_FFFFFFF0, 0x0002_00000010),
    (0xFFFFFFF0, 0x0002_00000010, 0x0001_FFFFFFF0),
    (0x3FFFFFFF, 0x0005_00000000, 0x0005_3FFFFFFF),
    (0xC0000001, 0x0005_00000000, 0x0004_C0000001),
    (0x7FFFFFFF, 0x0005_C0000000, 0x0005_7FFFFFFF),
    (0x3FFFFFFF, 0x0005_C0000000, 0x0006_3FFFFFFF),
])
def test_extend_timestamp(t32, reference, expected):
    assert f"{record.extend_timestamp(t32, reference):012x}" == f"{expected:012x}"


# DIGEST OF A WHOLE FRAME

def test_digest_frame_fields():
    data = frame(ethernet(0x0800, ip4_tcp()))
    result = record.digest_frame(data, make_bank(), 1, 6, 0xFEDCBA98)
    assert (result.crc, result.hash) == (crc32(IP4_TCP_STRING), siphash24(KEY, IP4_TCP_STRING))
    assert (result.timestamp, result.tap, result.bank, result.flags, result.length) == (
        0xFEDCBA98, 6, 1, 0, 66)


def test_digest_depends_on_the_key():
    data = frame(ethernet(0x0800, ip4_tcp()))
    other_key = bytes(range(1, 17))
    result = record.digest_frame(data, make_bank(key=other_key), 0, 0, 0)
    assert result.hash == siphash24(other_key, IP4_TCP_STRING)
    assert result.crc == crc32(IP4_TCP_STRING)


@pytest.mark.parametrize("size, length", [(16382, 16382), (16383, 16383), (16384, 16383),
                                          (16400, 16383)])
def test_digest_frame_length_saturates(size, length):
    payload = bytes(i & 0xFF for i in range(size - 4 - 14 - 40))
    data = frame(ethernet(0x0800, ipv4(6, tcp(payload))))
    assert len(data) == size
    result = record.digest_frame(data, make_bank(), 0, 0, 0)
    assert result.length == length
    assert record.pack(result)[4] & 0x3FFF == length


def test_digest_frame_of_tcp_payload_prefix():
    data = frame(ethernet(0x0800, ipv4(6, tcp(PAYLOAD8))))
    string = IP4_TCP_STRING[:40] + PAYLOAD8[:5]
    result = record.digest_frame(data, make_bank(prefix=5), 0, 0, 0)
    assert (result.crc, result.hash) == (crc32(string), siphash24(KEY, string))
