import pytest

from ipd import config, record
from packets import (PAYLOAD8, ethernet, extension, fragment_header, frame, h, icmp, ip4_tcp,
                     ip6_tcp, ipv4, ipv6, tcp, udp)
from reference import crc32, siphash24
from support import KEY, make_bank, run

# DEFAULT MASKS (Interface, Templates)

DEFAULT_CLEARED = {
    0: {1: 0x00, 8: 0x00, 10: 0x00, 11: 0x00, **{option: 0x00 for option in range(20, 60)}},
    1: {0: 0xF0, 1: 0x0F, 7: 0x00},
    6: {16: 0x00, 17: 0x00, 22: 0x00, 23: 0x00},
    7: {6: 0x00, 7: 0x00},
    8: {2: 0x00, 3: 0x00},
    9: {2: 0x00, 3: 0x00},
}


def default_template(kind):
    template = bytearray([0xFF] * 64)
    for position, value in DEFAULT_CLEARED.get(kind, {}).items():
        template[position] = value
    return bytes(template)


def apply_default_mask(kind, header):
    template = default_template(kind)
    return bytes(b & template[i] if i < 64 else b for i, b in enumerate(header))


def zero_template(kind):
    templates = list(config.default_templates())
    templates[kind] = bytes(64)
    return make_bank(templates=templates)


def test_default_templates():
    templates = config.default_templates()
    assert len(templates) == 16
    for kind in range(16):
        assert bytes(templates[kind]).hex() == default_template(kind).hex(), f"type {kind}"


# EXACT CLEARED BYTES ON ALL-NONZERO HEADERS

SOURCE4 = h("c0 a8 01 02")
DESTINATION4 = h("0a 0b 0c 0d")
SOURCE6 = bytes(range(1, 17))
DESTINATION6 = bytes(range(17, 33))
TCP_OPTIONS = h("02 04 05 b4") + bytes([1] * 36)
FULL_TCP = dict(sport=0x1234, dport=0x5678, seq=0x11223344, ack=0x55667788, flags=0xFF,
                window=0xFFFF, urgent=0x9ABC, options=TCP_OPTIONS)


def nonzero_cases():
    ipv4_header = ipv4(17, udp(bytes([0x33] * 250)), src=SOURCE4, dst=DESTINATION4, tos=0xFF,
                       ttl=0xFF, ident=0xFFFF, fragment=0x20FF, options=bytes([1] * 40))
    ipv6_header = ipv6(17, udp(bytes([0x33] * 250)), src=SOURCE6, dst=DESTINATION6,
                       traffic_class=0xFF, flow=0xFFFFF, hop_limit=0xFF)
    hop_by_hop = h("06 01 1e 0c") + bytes([0x5A] * 12)
    return {
        "ipv4": (0, ethernet(0x0800, ipv4_header), 0, 60),
        "ipv6": (1, ethernet(0x86DD, ipv6_header), 0, 40),
        "hop_by_hop": (2, ethernet(0x86DD, ipv6(0, hop_by_hop + tcp(PAYLOAD8))), 40, 16),
        "tcp": (6, ethernet(0x0800, ipv4(6, tcp(PAYLOAD8, **FULL_TCP), src=SOURCE4,
                                          dst=DESTINATION4)), 20, 60),
        "udp": (7, ethernet(0x0800, ipv4(17, udp(bytes([0x33] * 250), sport=0x1234, dport=0x5678),
                                          src=SOURCE4, dst=DESTINATION4)), 20, 8),
        "icmp": (8, ethernet(0x0800, ipv4(1, icmp(3, 1, h("11 22 33 44"), PAYLOAD8),
                                           src=SOURCE4, dst=DESTINATION4)), 20, 8),
        "icmpv6": (9, ethernet(0x86DD, ipv6(58, icmp(1, 4, h("11 22 33 44"), PAYLOAD8),
                                             src=SOURCE6, dst=DESTINATION6)), 40, 8),
    }


NONZERO = nonzero_cases()


@pytest.mark.parametrize("name", list(NONZERO))
def test_default_mask_clears_exactly_the_listed_bytes(name):
    kind, data, offset, length = NONZERO[name]
    string, result = run(frame(data))
    raw = data[result.start + offset:result.start + offset + length]
    assert all(raw[i] for i in range(length)), "the header under test has a zero byte"
    assert string[offset:offset + length].hex(" ") == apply_default_mask(kind, raw).hex(" ")


# BYTES FROM 64 ON AND THE PAYLOAD

def test_bytes_from_64_on_are_never_masked():
    hop_by_hop = h("06 09 1e 4c") + bytes(range(1, 77))
    data = ethernet(0x86DD, ipv6(0, hop_by_hop + tcp(PAYLOAD8)))
    string, _ = run(frame(data), zero_template(2))
    assert string[40:120].hex(" ") == (bytes(64) + hop_by_hop[64:]).hex(" ")


def test_payload_is_never_masked():
    payload = bytes(range(1, 41))
    string, _ = run(frame(ethernet(0x0800, ipv4(17, udp(payload)))), zero_template(7))
    assert string[20:].hex(" ") == (bytes(8) + payload).hex(" ")


def test_tcp_template_does_not_reach_the_payload_of_a_short_header():
    string, _ = run(frame(ethernet(0x0800, ip4_tcp())), zero_template(6))
    assert string[20:].hex(" ") == (bytes(20) + PAYLOAD8).hex(" ")


def test_not_ip_string_is_unmasked():
    data = ethernet(0x88B5, bytes(range(1, 65)))
    templates = [bytes(64)] * 16
    string, _ = run(frame(data), make_bank(templates=templates))
    assert string == bytes(range(1, 65))


# EACH TYPE MASKS ITS OWN HEADER

def own_header_cases():
    return {
        0: (ethernet(0x0800, ip4_tcp()), 0, 20),
        1: (ethernet(0x86DD, ip6_tcp()), 0, 40),
        2: (ethernet(0x86DD, ipv6(0, extension(6, h("01 04 00 00 00 01"), tcp(PAYLOAD8)))), 40, 8),
        3: (ethernet(0x86DD, ipv6(43, extension(6, h("00 00 00 00 00 01"), tcp(PAYLOAD8)))), 40, 8),
        4: (ethernet(0x86DD, ipv6(44, fragment_header(6, 0, 1, tcp(PAYLOAD8)))), 40, 8),
        5: (ethernet(0x86DD, ipv6(60, extension(6, h("01 04 00 00 00 01"), tcp(PAYLOAD8)))), 40, 8),
        6: (ethernet(0x0800, ip4_tcp()), 20, 20),
        7: (ethernet(0x0800, ipv4(17, udp(PAYLOAD8))), 20, 8),
        8: (ethernet(0x0800, ipv4(1, icmp(8, 0, h("12 34 00 01"), PAYLOAD8))), 20, 8),
        9: (ethernet(0x86DD, ipv6(58, icmp(128, 0, h("12 34 00 01"), PAYLOAD8))), 40, 8),
    }


@pytest.mark.parametrize("kind", range(10))
def test_each_type_masks_its_own_header(kind):
    data, offset, length = own_header_cases()[kind]
    plain, _ = run(frame(data))
    masked, _ = run(frame(data), zero_template(kind))
    expected = plain[:offset] + bytes(length) + plain[offset + length:]
    assert masked.hex(" ") == expected.hex(" ")


# HOST-CHANGED TEMPLATES

def digest(data, bank):
    return record.digest_frame(frame(data), bank, 0, 0, 0)


def test_ttl_kept_by_a_changed_template():
    templates = list(config.default_templates())
    templates[0] = h("ff 00 ff ff ff ff ff ff ff ff 00 00") + bytes([0xFF] * 52)
    bank = make_bank(templates=templates)
    first = digest(ethernet(0x0800, ip4_tcp(ttl=64)), bank)
    second = digest(ethernet(0x0800, ip4_tcp(ttl=63)), bank)
    expected = (h("45 00 00 30 00 01 40 00 40 06 00 00 c0 00 02 01 c6 33 64 02"
                  "04 d2 00 50 01 02 03 04 00 00 00 00 50 10 20 00 00 00 00 00")
                + PAYLOAD8)
    assert (first.crc, first.hash) == (crc32(expected), siphash24(KEY, expected))
    assert first.crc != second.crc
    assert first.hash != second.hash

    default_first = digest(ethernet(0x0800, ip4_tcp(ttl=64)), make_bank())
    default_second = digest(ethernet(0x0800, ip4_tcp(ttl=63)), make_bank())
    assert (default_first.crc, default_first.hash) == (default_second.crc, default_second.hash)


def test_identification_cleared_through_bank_words():
    words = list(config.bank_to_words(make_bank()))
    words[0x300 + 1] = 0x0000FFFF
    bank = config.bank_from_words(words)
    first = digest(ethernet(0x0800, ip4_tcp(ident=0x0001)), bank)
    second = digest(ethernet(0x0800, ip4_tcp(ident=0xBEEF)), bank)
    expected = (h("45 00 00 30 00 00 40 00 00 06 00 00 c0 00 02 01 c6 33 64 02"
                  "04 d2 00 50 01 02 03 04 00 00 00 00 50 10 20 00 00 00 00 00")
                + PAYLOAD8)
    assert (first.crc, first.hash) == (crc32(expected), siphash24(KEY, expected))
    assert (second.crc, second.hash) == (first.crc, first.hash)
