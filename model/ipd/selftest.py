import random
import sys
import zlib

from .config import (BANK_WORDS, Bank, Rule, bank_from_words, bank_to_words, default_bank,
                     default_templates)
from .crc import crc32
from .gen import SUITES, build_suite
from .cases import format_frames
from .host import LinkError, decode_upstream, encode_message, encode_read, encode_write
from .record import (DigestRecord, DropRecord, PpsRecord, TimebaseRecord, extend_timestamp, from_bits, pack,
                     to_bits, unpack)
from .siphash import siphash24

failures: list[str] = []
passed = 0


def check(name: str, condition: bool) -> None:
    global passed
    if condition:
        passed += 1
    else:
        failures.append(name)


def raises(function, error=ValueError) -> bool:
    try:
        function()
    except error:
        return True
    return False


# KNOWN ANSWERS
def known_answers() -> None:
    check("CRC-32 check value", crc32(b"123456789") == 0xCBF43926)
    key = bytes(range(16))
    # "SipHash: a fast short-input PRF", appendix A
    check("SipHash empty message", siphash24(key, b"") == 0x726FDB47DD0E0E31)
    check("SipHash 15-byte message", siphash24(key, bytes(range(15))) == 0xA129CA6149BE45E5)
    check("SipHash short key refused", raises(lambda: siphash24(bytes(15), b"")))

    # zlib is an independent CRC-32, so every length up to the window is compared with it
    rng = random.Random(1)
    for length in range(0, 600):
        data = rng.randbytes(length)
        check(f"CRC-32 length {length}", crc32(data) == zlib.crc32(data))


# BANK LAYOUT
def bank_layout() -> None:
    bank = default_bank()
    words = bank_to_words(bank)
    check("bank size", len(words) == BANK_WORDS)
    check("key word 0 holds k[0] in bits 7:0", words[0] == int.from_bytes(bank.key[0:4], "little"))
    check("prefix word", words[0x004] == 64)
    check("VXLAN port word", words[0x005] == 4789)
    check("rule 0 control", words[0x100 + 20] == 0x800000FF)
    check("rule 1 disabled", not any(words[0x120:0x140]))
    check("IPv4 template word 0", words[0x300] == 0xFF00FFFF)
    check("IPv4 template word 2", words[0x302] == 0x00FF0000)
    check("IPv6 template word 0", words[0x310] == 0xF00FFFFF)
    check("IPv6 template word 1", words[0x311] == 0xFFFFFF00)
    check("TCP template words 4 and 5", words[0x364:0x366] == [0x0000FFFF, 0xFFFF0000])
    check("reserved template all ones", words[0x3A0:0x3B0] == [0xFFFFFFFF] * 16)

    rng = random.Random(2)
    rules = [Rule(rng.getrandbits(320), rng.getrandbits(320), rng.getrandbits(8), rng.random() < 0.5)
             for _ in range(16)]
    templates = [rng.randbytes(64) for _ in range(16)]
    other = Bank(rng.randbytes(16), 200, 8472, rules, templates)
    check("bank round trip", bank_from_words(bank_to_words(other)) == other)
    other.prefix = 300
    check("prefix stored as 256", bank_from_words(bank_to_words(other)).prefix == 256)
    check("default templates", default_templates() == bank.templates)
    check("GENEVE word off", words[0x006] == 0)
    geneve = bank_to_words(bank)
    geneve[0x006] = 1 << 16 | 6081
    back = bank_from_words(geneve)
    check("GENEVE word read", (back.geneve_port, back.geneve_enable, back.geneve) == (6081, True, 6081))
    check("GENEVE word round trip", bank_to_words(back) == geneve)
    bad = bank_to_words(bank)
    bad[0x006] = 1 << 17
    check("GENEVE word bit 17 refused", raises(lambda: bank_from_words(bad)))
    check("services word off", words[0x007] == 0)
    services = bank_to_words(bank)
    services[0x007] = 5
    back = bank_from_words(services)
    check("services word read", back.services == 5 and bank_to_words(back) == services)
    bad = bank_to_words(bank)
    bad[0x007] = 8
    check("services word bit 3 refused", raises(lambda: bank_from_words(bad)))
    check("threshold word off", words[0x008] == 0 and bank.threshold == 0)
    sampled = bank_to_words(bank)
    sampled[0x008] = 0x80000000
    sampled[0x100 + 20] |= 1 << 30
    back = bank_from_words(sampled)
    check("threshold and exempt bit read", back.threshold == 0x80000000 and back.rules[0].exempt)
    check("threshold and exempt bit round trip", bank_to_words(back) == sampled)
    bad = bank_to_words(bank)
    bad[0x009] = 1
    check("reserved bank word refused", raises(lambda: bank_from_words(bad)))
    bad = bank_to_words(bank)
    bad[0x100 + 20] |= 1 << 29
    check("reserved rule control bit refused", raises(lambda: bank_from_words(bad)))


# RECORDS AND HOST LINK
def records() -> None:
    digest = DigestRecord(crc=0x89ABCDEF, hash=0x0123456789ABCDEF, timestamp=0xFEDCBA98, tap=5,
                          bank=1, flags=0x2A1, length=1518)
    words = pack(digest)
    check("digest record words", words == [0x89ABCDEF, 0x89ABCDEF, 0x01234567, 0xFEDCBA98,
                                           5 << 25 | 1 << 24 | 0x2A1 << 14 | 1518])
    check("digest record round trip", unpack(words) == digest)
    check("record bits round trip", from_bits(to_bits(digest)) == digest)
    check("length saturates", unpack(pack(DigestRecord(0, 0, 0, 0, 0, 0, 20000))).length == 16383)

    timebase = TimebaseRecord(time=0xBEEF_1234_5678)
    check("timebase record words", pack(timebase) == [0x12345678, 0xBEEF, 0, 0x12345678, 1 << 28])
    check("timebase round trip", unpack(pack(timebase)) == timebase)

    drop = DropRecord(per_tap=[1, 2, 3, 300, 0, 0, 7, 255], total=568, timestamp=99)
    check("drop record words", pack(drop)[:2] == [0xFF030201, 0xFF070000])
    check("drop record saturates", unpack(pack(drop)).per_tap == [1, 2, 3, 255, 0, 0, 7, 255])
    pps = PpsRecord(edges=0x80000001, capture=0xBEEF_1234_5678, ticks=125_000_000)
    check("PPS record words", pack(pps) == [0x80000001, 0xBEEF, 125_000_000, 0x12345678, 3 << 28])
    check("PPS round trip", unpack(pack(pps)) == pps)
    check("unknown record type refused", raises(lambda: unpack([0, 0, 0, 0, 4 << 28])))

    check("timestamp before wrap", extend_timestamp(0xFFFFFFF0, 0x5_0000_0010) == 0x4_FFFF_FFF0)
    check("timestamp after wrap", extend_timestamp(0x00000010, 0x4_FFFF_FFF0) == 0x5_0000_0010)
    check("timestamp same epoch", extend_timestamp(0x1234, 0x7_0000_1000) == 0x7_0000_1234)

    check("write command", encode_write(0x1000, [1, 2, 3]) == [0x10021000, 1, 2, 3])
    check("read command", encode_read(0x0100, 16) == [0x200F0100])
    check("4097-word read refused", raises(lambda: encode_read(0, 4097)))
    stream = (encode_message(0, 0, pack(digest) + pack(timebase)) + encode_message(1, 0, [0x0003, 0x02])
              + encode_message(1, 1, [0x1000]))
    messages = decode_upstream(stream)
    check("upstream messages", [(message.kind, message.status, len(message.payload))
                                for message in messages] == [(0, 0, 10), (1, 0, 2), (1, 1, 1)])
    check("bad sync refused", raises(lambda: decode_upstream([0x5A000000]), LinkError))
    check("short message refused", raises(lambda: decode_upstream(stream[:-1]), LinkError))
    check("partial record refused", raises(lambda: decode_upstream(encode_message(0, 0, [0] * 7)), LinkError))


# CASE GENERATOR
def generator() -> None:
    for suite in SUITES:
        first = format_frames(build_suite(suite)[0])
        second = format_frames(build_suite(suite)[0])
        check(f"{suite} suite is deterministic", first == second)


def main() -> int:
    known_answers()
    bank_layout()
    records()
    generator()
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    print(f"ipd.selftest: {passed} passed, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
