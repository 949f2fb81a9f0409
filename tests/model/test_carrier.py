import hashlib
import os
import subprocess
import sys
from pathlib import Path

import pytest

import ipd
from ipd import cases, config, expect, gen, record
from packets import (OUTER4_DST, OUTER4_SRC, OUTER6_DST, OUTER6_SRC, PAYLOAD8, control_word, ethernet,
                     extension, frame, geneve, gre, h, ip4_tcp, ip6_tcp, ipv4, ipv6, mpls, mpls_gre, pseudowire,
                     routing_header, segment, udp, vxlan)
from support import (FRAGMENT, HDR_TRUNC, IPLEN_BAD, IPV6, NO_IP, NO_L4, TOO_DEEP, TRUNCATED, TUNNEL1, TUNNEL2,
                     flag_text, make_bank, run)
from test_parser import ARP, IP4_MASKED, IP4_TCP_RAW, IP4_TCP_STRING, IP6_MASKED, IP6_TCP_STRING

# The tree whose model is under test, with its own case files
TREE = Path(ipd.__file__).resolve().parents[2]
CASES = TREE / "tests" / "cases"

# Bank word 0x007
PSEUDOWIRE = 1
ETHERNET_IP = 2
MPLS_GRE = 4
SERVICES_ALL = 7

GENEVE_PORT = 6081
LEVEL_FLAGS = {0: 0, 1: TUNNEL1, 2: TUNNEL1 | TUNNEL2}


def carrier_bank(services=SERVICES_ALL):
    return make_bank(geneve_port=GENEVE_PORT, geneve_enable=True, services=services)


CARRIER_BANK = carrier_bank()


# EXPECTED STRINGS BY HAND
# Default templates: IPv4 bytes 1, 8, 10, 11 and the options, IPv6 traffic class and hop limit

def masked_ipv4(header):
    out = bytearray(header)
    for index in [1, 8, 10, 11] + list(range(20, len(out))):
        out[index] = 0
    return bytes(out)


def masked_ipv6(header):
    out = bytearray(header)
    out[0] &= 0xF0
    out[1] &= 0x0F
    out[7] = 0
    return bytes(out)


def u16(data, offset):
    return int.from_bytes(data[offset:offset + 2], "big")


# The string of an IP header at start whose digested headers end at headers_end, with the
# transport left out and P = 64.
def ip_string(data, start, headers_end, prefix=64):
    frame_end = len(data) - 4
    if data[start] >> 4 == 4:
        size = (data[start] & 15) * 4
        header = masked_ipv4(data[start:start + size])
        ip_end = start + u16(data, start + 2)
    else:
        size = 40
        header = masked_ipv6(data[start:start + 40])
        ip_end = start + 40 + u16(data, start + 4) if u16(data, start + 4) else frame_end
    count = max(0, min(prefix, ip_end - headers_end, frame_end - headers_end))
    return header + data[start + size:headers_end] + data[headers_end:headers_end + count]


def not_ip_string(data, start):
    return data[start:start + max(0, min(64, len(data) - 4 - start))]


def outcome(data, bank=CARRIER_BANK):
    string, result = run(data, bank)
    return flag_text(result.flags), result.start, result.payload_start, string.hex(" ")


def outer(flags, data, start, headers_end):
    return flag_text(flags), start, headers_end, ip_string(data, start, headers_end).hex(" ")


def not_ip(flags, data, start):
    return flag_text(NO_IP | NO_L4 | flags), start, start, not_ip_string(data, start).hex(" ")


def cut(data, end):
    assert end >= 60
    return frame(data[:end])


# BUILDING BLOCKS

def customer(ethertype, packet, tags=()):
    return ethernet(ethertype, packet, tags=tags)


def outer4(protocol, payload, **fields):
    return ipv4(protocol, payload, src=OUTER4_SRC, dst=OUTER4_DST, **fields)


def outer6(protocol, payload, **fields):
    return ipv6(protocol, payload, src=OUTER6_SRC, dst=OUTER6_DST, **fields)


def vxlan_udp(inner):
    return udp(vxlan(inner), sport=0xC000, dport=4789)


def geneve_udp(payload, protocol=0x6558):
    return udp(geneve(payload, protocol), sport=0xC000, dport=GENEVE_PORT)


def srv6(payload, count=2, next_header=143, **fields):
    segments = [segment(number) for number in range(1, count + 1)]
    return outer6(43, routing_header(next_header, segments, payload), **fields)


def ip_in_ip(ethertype):
    return 4 if ethertype == 0x0800 else 41


def arp_frame(tags=()):
    # as the customer sends it, padded to 60 bytes
    data = customer(0x0806, ARP, tags)
    return data + bytes(60 - len(data))


# CUSTOMER PACKETS AND THEIR ENCAPSULATIONS

CUSTOMERS = {
    "v4_tcp": (0x0800, ip4_tcp),
    "v4_udp": (0x0800, lambda: ipv4(17, udp(PAYLOAD8))),
    "v6_tcp": (0x86DD, ip6_tcp),
    "v6_udp": (0x86DD, lambda: ipv6(17, udp(PAYLOAD8))),
}

FIRST_LEVEL = {
    "pw": lambda t, p: ethernet(0x8847, pseudowire(customer(t, p))),
    "pw_8848_tags_labels": lambda t, p: ethernet(0x8848, pseudowire(customer(t, p, (0x8100,)), (100, 101, 102)),
                                                 tags=(0x88A8, 0x8100)),
    "pw_inner_tags_labels": lambda t, p: ethernet(
        0x8847, pseudowire(customer(0x8847, mpls([200, 201, 202, 203], p), (0x88A8, 0x8100)), (100, 101, 102, 103)),
        tags=(0x8100, 0x8100)),
    "pw_word_bits": lambda t, p: ethernet(0x8847, pseudowire(customer(t, p), word=0x0FFF0123)),
    "eth_ip4": lambda t, p: ethernet(0x0800, outer4(143, customer(t, p))),
    "eth_ip4_options_tag": lambda t, p: ethernet(0x0800, outer4(143, customer(t, p), options=bytes([1] * 8)),
                                                 tags=(0x8100,)),
    "eth_ip6": lambda t, p: ethernet(0x86DD, outer6(143, customer(t, p))),
    "srv6": lambda t, p: ethernet(0x86DD, srv6(customer(t, p), 3)),
    "srv6_hop_labels": lambda t, p: ethernet(
        0x8847, mpls([100, 101], outer6(0, extension(43, bytes(6), routing_header(143, [segment(1)], customer(t, p))))),
        tags=(0x8100,)),
    "mpls_gre4": lambda t, p: ethernet(0x0800, outer4(47, mpls_gre(p))),
    "mpls_gre4_8848_fields": lambda t, p: ethernet(0x0800, outer4(47, mpls_gre(p, (300, 301), 0x8848, checksum=True,
                                                                               key=True, sequence=True))),
    "mpls_gre6": lambda t, p: ethernet(0x86DD, outer6(47, mpls_gre(p, (300, 301, 302, 303)))),
    "mpls_gre6_tags_labels": lambda t, p: ethernet(
        0x8847, mpls([100, 101, 102, 103], outer6(47, mpls_gre(p, (300, 301, 302, 303)))), tags=(0x88A8, 0x8100)),
}

SECOND_LEVEL = {
    # new in old
    "vxlan_pw": lambda t, p: ethernet(0x0800, outer4(17, vxlan_udp(ethernet(0x8847, pseudowire(customer(t, p)))))),
    "geneve_pw": lambda t, p: ethernet(0x86DD, outer6(17, geneve_udp(ethernet(0x8848, pseudowire(customer(t, p)))))),
    "gre_eth_pw": lambda t, p: ethernet(0x0800, outer4(47, gre(0x6558, ethernet(0x8847, pseudowire(customer(t, p)),
                                                                          tags=(0x8100,)), key=True))),
    "vxlan_eth_ip": lambda t, p: ethernet(0x0800, outer4(17, vxlan_udp(ethernet(0x86DD, ipv6(143, customer(t, p)))))),
    "geneve_mpls_gre": lambda t, p: ethernet(0x0800, outer4(17, geneve_udp(ipv4(47, mpls_gre(p)), 0x0800))),
    "ipip_eth_ip": lambda t, p: ethernet(0x0800, outer4(41, ipv6(143, customer(t, p)))),
    "ipip_mpls_gre": lambda t, p: ethernet(0x86DD, outer6(4, ipv4(47, mpls_gre(p, protocol=0x8848)))),
    "gre_srv6": lambda t, p: ethernet(0x0800, outer4(47, gre(0x86DD, srv6(customer(t, p), 1)))),
    "gre_mpls_gre": lambda t, p: ethernet(0x86DD, outer6(47, gre(0x0800, ipv4(47, mpls_gre(p)), sequence=True))),
    "vxlan_mpls_gre_labels": lambda t, p: ethernet(
        0x8847, mpls([100], outer4(17, vxlan_udp(ethernet(0x86DD, ipv6(47, mpls_gre(p, (300, 301))))))),
        tags=(0x8100,)),
    # old in new
    "pw_vxlan": lambda t, p: ethernet(0x8847, pseudowire(customer(0x0800, ipv4(17, vxlan_udp(customer(t, p)))))),
    "pw_geneve": lambda t, p: ethernet(0x8847, pseudowire(customer(0x86DD, ipv6(17, geneve_udp(p, t))))),
    "pw_gre": lambda t, p: ethernet(0x8847, pseudowire(customer(0x0800, ipv4(47, gre(t, p, key=True))))),
    "pw_ipip": lambda t, p: ethernet(0x8847, pseudowire(customer(0x86DD, ipv6(ip_in_ip(t), p), (0x8100,)), (7, 8))),
    "eth_ip_vxlan": lambda t, p: ethernet(0x0800, outer4(143, customer(0x0800, ipv4(17, vxlan_udp(customer(t, p)))))),
    "eth_ip_gre": lambda t, p: ethernet(0x86DD, outer6(143, customer(0x86DD, ipv6(47, gre(t, p))))),
    "srv6_ipip": lambda t, p: ethernet(0x86DD, srv6(customer(0x0800, ipv4(ip_in_ip(t), p)), 2)),
    "srv6_geneve": lambda t, p: ethernet(0x86DD, srv6(customer(0x0800, ipv4(17, geneve_udp(customer(t, p)))), 1)),
    "mpls_gre_vxlan": lambda t, p: ethernet(0x0800, outer4(47, mpls_gre(ipv4(17, vxlan_udp(customer(t, p)))))),
    "mpls_gre_geneve": lambda t, p: ethernet(0x86DD, outer6(47, mpls_gre(ipv4(17, geneve_udp(p, t)), (1, 2), 0x8848))),
    "mpls_gre_ipip": lambda t, p: ethernet(0x0800, outer4(47, mpls_gre(ipv6(ip_in_ip(t), p)))),
    "mpls_gre_gre": lambda t, p: ethernet(0x86DD, outer6(47, mpls_gre(ipv4(47, gre(t, p, checksum=True))))),
    # new in new
    "pw_pw": lambda t, p: ethernet(0x8847, pseudowire(customer(0x8847, pseudowire(customer(t, p), (200,))))),
    "pw_pw_tags_labels": lambda t, p: ethernet(
        0x8847, pseudowire(customer(0x8848, pseudowire(customer(t, p, (0x8100,)), (200, 201)), (0x88A8,)),
                           (100, 101, 102)), tags=(0x8100,)),
    "pw_eth_ip": lambda t, p: ethernet(0x8847, pseudowire(customer(0x86DD, ipv6(43, routing_header(
        143, [segment(1), segment(2)], customer(t, p)))))),
    "pw_mpls_gre": lambda t, p: ethernet(0x8847, pseudowire(customer(0x0800, ipv4(47, mpls_gre(p))))),
    "eth_ip_pw": lambda t, p: ethernet(0x0800, outer4(143, customer(0x8847, pseudowire(customer(t, p))))),
    "eth_ip_eth_ip": lambda t, p: ethernet(0x86DD, outer6(143, customer(0x0800, ipv4(143, customer(t, p))))),
    "srv6_mpls_gre": lambda t, p: ethernet(0x86DD, srv6(customer(0x86DD, ipv6(47, mpls_gre(p))), 4)),
    "mpls_gre_pw": lambda t, p: ethernet(0x0800, outer4(47, mpls_gre(control_word(customer(t, p))))),
    "mpls_gre6_pw_labels": lambda t, p: ethernet(0x86DD, outer6(47, mpls_gre(control_word(customer(t, p)),
                                                                            (300, 301, 302), 0x8848, key=True))),
    "mpls_gre_eth_ip": lambda t, p: ethernet(0x0800, outer4(47, mpls_gre(ipv4(143, customer(t, p))))),
    "mpls_gre_mpls_gre": lambda t, p: ethernet(0x0800, outer4(47, mpls_gre(ipv6(47, mpls_gre(p, (5, 6)))))),
}

ENCAPSULATIONS = {**{name: (1, make) for name, make in FIRST_LEVEL.items()},
                  **{name: (2, make) for name, make in SECOND_LEVEL.items()}}


# INVARIANCE (Carrier services)

@pytest.mark.parametrize("name", list(ENCAPSULATIONS))
@pytest.mark.parametrize("base", list(CUSTOMERS))
def test_copy_digests_as_the_plain_copy(base, name):
    ethertype, make = CUSTOMERS[base]
    packet = make()
    level, build = ENCAPSULATIONS[name]
    data = build(ethertype, packet)
    assert data.endswith(packet)

    plain = record.digest(frame(ethernet(ethertype, packet)), CARRIER_BANK)
    copy = record.digest(frame(data), CARRIER_BANK)
    assert plain.result.level == 0 and not plain.result.flags & ~IPV6
    assert copy.string.hex(" ") == plain.string.hex(" ")
    assert (copy.crc, copy.hash) == (plain.crc, plain.hash)
    assert flag_text(copy.result.flags) == flag_text(plain.result.flags | LEVEL_FLAGS[level])
    assert (copy.result.start, copy.result.level) == (len(data) - len(packet), level)

    # addresses, ports and protocol of the key, with the tunnelled class bit
    assert copy.result.key >> 24 == plain.result.key >> 24
    assert copy.result.key >> 17 & 1


# The record path takes the bank's services, as the digest does.
def test_records_of_copies_equal_the_plain_record():
    plain = record.digest_frame(frame(ethernet(0x0800, ip4_tcp())), CARRIER_BANK, 1, 3, 77)
    for name in ("pw", "eth_ip6", "mpls_gre4"):
        copy = record.digest_frame(frame(FIRST_LEVEL[name](0x0800, ip4_tcp())), CARRIER_BANK, 1, 3, 77)
        assert (copy.crc, copy.hash, copy.flags) == (plain.crc, plain.hash, plain.flags | TUNNEL1), name


@pytest.mark.parametrize("base, expected", [("v4_tcp", IP4_TCP_STRING), ("v6_tcp", IP6_TCP_STRING)])
def test_pseudowire_string_by_hand(base, expected):
    ethertype, make = CUSTOMERS[base]
    data = frame(FIRST_LEVEL["pw_inner_tags_labels"](ethertype, make()))
    assert outcome(data)[:2] == (flag_text(LEVEL_FLAGS[1] | (IPV6 if base == "v6_tcp" else 0)), 14 + 8 + 16 + 4 + 22 + 16)
    assert outcome(data)[3] == expected.hex(" ")


# The class bits say MPLS for labels after GRE and VLAN for tags of an inner Ethernet header.
def test_key_class_bits():
    classes = {name: run(frame(data), CARRIER_BANK)[1].key >> 16 & 0xFF for name, data in [
        ("mpls_gre", ethernet(0x0800, outer4(47, mpls_gre(ip4_tcp())))),
        ("eth_ip_tag", ethernet(0x0800, outer4(143, customer(0x0800, ip4_tcp(), (0x8100,))))),
        ("pw", ethernet(0x8847, pseudowire(customer(0x86DD, ip6_tcp()))))]}
    assert classes == {"mpls_gre": 0b1010, "eth_ip_tag": 0b0110, "pw": 0b1011}


# Each router of an SRv6 path rewrites the destination address, Segments Left and the hop limit.
@pytest.mark.parametrize("base", list(CUSTOMERS))
def test_srv6_copies_along_the_path(base):
    ethertype, make = CUSTOMERS[base]
    packet = make()
    segments = [segment(number) for number in (1, 2, 3)]
    digests = set()
    for left, hop_limit in ((2, 64), (1, 63), (0, 60)):
        header = routing_header(143, segments, customer(ethertype, packet), left=left)
        data = ethernet(0x86DD, ipv6(43, header, src=OUTER6_SRC, dst=segments[2 - left], hop_limit=hop_limit))
        details = record.digest(frame(data), CARRIER_BANK)
        assert details.result.start == len(data) - len(packet)
        digests.add((details.crc, details.hash))
    assert digests == {(lambda d: (d.crc, d.hash))(record.digest(frame(ethernet(ethertype, packet)), CARRIER_BANK))}


# EACH ENABLE BIT OFF (release 1.2 parse)

def pseudowire_frame():
    return frame(ethernet(0x8847, pseudowire(customer(0x0800, ip4_tcp()))))


def ethernet_ip4_frame():
    return frame(ethernet(0x0800, outer4(143, customer(0x0800, ip4_tcp()))))


def srv6_frame():
    return frame(ethernet(0x86DD, srv6(customer(0x86DD, ip6_tcp()), 1)))


def mpls_gre_frame(protocol=0x8847):
    return frame(ethernet(0x0800, outer4(47, mpls_gre(ip4_tcp(), protocol=protocol))))


@pytest.mark.parametrize("services", [0, ETHERNET_IP | MPLS_GRE])
def test_pseudowire_off_is_not_ip_after_the_bottom_label(services):
    data = pseudowire_frame()
    assert outcome(data, carrier_bank(services)) == not_ip(0, data, 18)
    assert run(data, carrier_bank(services))[1].header_bytes == 0


@pytest.mark.parametrize("services", [0, PSEUDOWIRE | MPLS_GRE])
def test_ethernet_over_ip_off_is_an_unknown_transport(services):
    data = ethernet_ip4_frame()
    assert outcome(data, carrier_bank(services)) == outer(NO_L4, data, 14, 34)
    data = srv6_frame()
    assert outcome(data, carrier_bank(services)) == outer(IPV6 | NO_L4, data, 14, 14 + 40 + 24)
    assert run(data, carrier_bank(services))[1].header_bytes == 64


@pytest.mark.parametrize("protocol", [0x8847, 0x8848])
@pytest.mark.parametrize("services", [0, PSEUDOWIRE | ETHERNET_IP])
def test_mpls_over_gre_off_is_an_unknown_transport(services, protocol):
    data = mpls_gre_frame(protocol)
    assert outcome(data, carrier_bank(services)) == outer(NO_L4, data, 14, 34)
    assert run(data, carrier_bank(services))[1].header_bytes == 20


@pytest.mark.parametrize("make, start", [(pseudowire_frame, 36), (ethernet_ip4_frame, 48), (srv6_frame, 92),
                                         (mpls_gre_frame, 42)])
def test_each_kind_on(make, start):
    result = run(make(), CARRIER_BANK)[1]
    assert (flag_text(result.flags & ~IPV6), result.start) == (flag_text(TUNNEL1), start)


# A pseudowire behind MPLS over GRE needs bit 0 too. Without it the bottom label leads
# nowhere, and the outer IP header is the innermost one.
def test_mpls_over_gre_alone_leaves_a_pseudowire_not_ip():
    data = frame(ethernet(0x0800, outer4(47, mpls_gre(control_word(customer(0x0800, ip4_tcp()))))))
    assert outcome(data, carrier_bank(MPLS_GRE)) == outer(NO_L4, data, 14, 34)
    assert outcome(data, carrier_bank(MPLS_GRE | PSEUDOWIRE))[:2] == (flag_text(TUNNEL1 | TUNNEL2), 14 + 20 + 8 + 4 + 14)


# NIBBLE AFTER THE BOTTOM LABEL (Parsing, step 2)

@pytest.mark.parametrize("nibble", [1, 2, 3, 5, 7, 15])
def test_other_nibbles_are_not_ip(nibble):
    body = bytes([nibble << 4, 0, 0, 0]) + customer(0x0800, ip4_tcp())
    data = frame(ethernet(0x8847, mpls([100, 101], body)))
    assert outcome(data) == not_ip(0, data, 22)


def test_associated_channel_in_a_pseudowire_is_not_ip():
    channel = h("10 00 00 21") + bytes(range(60))
    data = frame(ethernet(0x8847, pseudowire(customer(0x8847, mpls([200], channel)))))
    assert outcome(data) == not_ip(0, data, 14 + 4 + 4 + 14 + 4)


# PSEUDOWIRE WITHOUT A CONTROL WORD (Carrier services)

def test_pseudowire_without_control_word():
    customer_frame = ethernet(0x0800, ip4_tcp(), dst=h("00 1b 21 3a 4b 5c"))
    data = frame(ethernet(0x8847, mpls([100], customer_frame)))
    assert outcome(data) == not_ip(0, data, 36)
    assert outcome(data, carrier_bank(PSEUDOWIRE)) == not_ip(0, data, 36)
    assert outcome(data, carrier_bank(0)) == not_ip(0, data, 18)


# LEVELS

def test_pseudowire_in_a_pseudowire():
    data = frame(SECOND_LEVEL["pw_pw"](0x0800, ip4_tcp()))
    assert outcome(data) == (flag_text(TUNNEL1 | TUNNEL2), 58, 98, IP4_TCP_STRING.hex(" "))


def pseudowires(count, packet, ethertype=0x0800):
    data = customer(ethertype, packet)
    for number in range(count):
        data = customer(0x8847, pseudowire(data, (100 + number,)))
    return data


def test_third_pseudowire_is_too_deep():
    data = frame(pseudowires(3, ip4_tcp()))
    assert outcome(data) == not_ip(TOO_DEEP, data, 62)


def ip_frame(packet):
    return ethernet(0x86DD if packet[0] >> 4 == 6 else 0x0800, packet)


THIRD_LEVEL = {
    # a new kind at the third level: frame, flags, start and end of the innermost IP headers
    "ipip_mpls_gre_pw": (lambda: ip_frame(outer4(4, ipv4(47, mpls_gre(control_word(customer(0x0800, ip4_tcp())))))),
                         TUNNEL1, 34, 54),
    "ipip_ipip_eth_ip": (lambda: ip_frame(outer4(4, ipv4(4, ipv4(143, customer(0x0800, ip4_tcp()))))),
                         TUNNEL1 | TUNNEL2, 54, 74),
    "ipip_ipip_mpls_gre": (lambda: ip_frame(outer4(4, ipv4(4, ipv4(47, mpls_gre(ip4_tcp()))))), TUNNEL1 | TUNNEL2, 54,
                           74),
    "ipip_vxlan_pw": (lambda: ip_frame(outer4(4, ipv4(17, vxlan_udp(customer(0x8847, pseudowire(
        customer(0x0800, ip4_tcp()))))))), TUNNEL1, 34, 54),
    "eth_ip_gre_eth_ip": (lambda: ip_frame(outer4(143, customer(0x0800, ipv4(47, gre(0x0800, ipv4(143, customer(
        0x0800, ip4_tcp()))))))), TUNNEL1 | TUNNEL2, 72, 92),
    "mpls_gre_mpls_gre_mpls_gre": (lambda: ip_frame(outer4(47, mpls_gre(ipv4(47, mpls_gre(ipv4(47, mpls_gre(
        ip4_tcp()))))))), TUNNEL1 | TUNNEL2, 70, 90),
    # an old kind at the third level behind two new ones
    "pw_pw_ipip": (lambda: pseudowires(2, ipv4(4, ip4_tcp(), src=OUTER4_SRC, dst=OUTER4_DST)), TUNNEL1 | TUNNEL2, 58,
                   78),
    "eth_ip_mpls_gre_vxlan": (lambda: ip_frame(outer6(143, customer(0x0800, ipv4(47, mpls_gre(ipv4(17, vxlan_udp(
        customer(0x0800, ip4_tcp())))))))), TUNNEL1 | TUNNEL2, 96, 116),
}


@pytest.mark.parametrize("name", list(THIRD_LEVEL))
def test_third_level_of_a_new_kind_is_too_deep(name):
    make, flags, start, headers_end = THIRD_LEVEL[name]
    data = frame(make())
    assert outcome(data) == outer(flags | TOO_DEEP | NO_L4, data, start, headers_end)


# ORDER OF CHECKS (Parse details)

def test_order_control_word_nibble_byte_before_the_level():
    data = cut(pseudowires(3, ip4_tcp()), 62)
    assert outcome(data)[:2] == (flag_text(NO_IP | NO_L4 | HDR_TRUNC), 62)


def test_order_control_word_level_before_the_18_bytes():
    data = cut(pseudowires(3, ip4_tcp()), 64)
    assert outcome(data) == not_ip(TOO_DEEP, data, 62)


# A nibble that is not 0 is refused before the level is looked at.
def test_order_control_word_nibble_before_the_level():
    body = h("10 00 00 00") + customer(0x0800, ip4_tcp())
    inner = customer(0x8847, mpls([300], body))
    data = frame(customer(0x8847, pseudowire(customer(0x8847, pseudowire(inner, (200,))))))
    assert outcome(data) == not_ip(0, data, 62)


# With bit 0 off a nibble of 0 is not IP at any level, so the level is never reached.
def test_order_control_word_enable_before_the_level():
    data = frame(THIRD_LEVEL["ipip_mpls_gre_pw"][0]())
    assert outcome(data, carrier_bank(MPLS_GRE)) == outer(TUNNEL1 | NO_L4, data, 34, 54)
    assert outcome(data, carrier_bank(MPLS_GRE | PSEUDOWIRE)) == outer(TUNNEL1 | TOO_DEEP | NO_L4, data, 34, 54)


def third_level_ip(protocol, payload):
    return ethernet(0x0800, outer4(4, ipv4(4, ipv4(protocol, payload))))


def test_order_ethernet_over_ip_enable_and_level_before_the_14_bytes():
    data = third_level_ip(143, customer(0x0800, ip4_tcp()))
    assert outcome(frame(data), carrier_bank(PSEUDOWIRE | MPLS_GRE)) == outer(TUNNEL1 | TUNNEL2 | NO_L4, frame(data),
                                                                               54, 74)
    short = cut(data, 80)
    assert outcome(short) == outer(TUNNEL1 | TUNNEL2 | TOO_DEEP | TRUNCATED | NO_L4, short, 54, 74)


def test_order_mpls_over_gre_fixed_part_and_identity_before_the_level():
    data = third_level_ip(47, mpls_gre(ip4_tcp(), key=True))
    short = cut(data, 76)
    assert outcome(short) == outer(TUNNEL1 | TUNNEL2 | HDR_TRUNC | TRUNCATED | NO_L4, short, 54, 74)
    assert outcome(frame(data), carrier_bank(PSEUDOWIRE | ETHERNET_IP)) == outer(TUNNEL1 | TUNNEL2 | NO_L4,
                                                                                  frame(data), 54, 74)
    routed = third_level_ip(47, gre(0x8847, mpls([300], ip4_tcp()), routing=True))
    assert outcome(frame(routed)) == outer(TUNNEL1 | TUNNEL2 | NO_L4, frame(routed), 54, 74)


def test_order_mpls_over_gre_level_before_the_whole_header():
    short = cut(third_level_ip(47, mpls_gre(ip4_tcp(), key=True)), 80)
    assert outcome(short) == outer(TUNNEL1 | TUNNEL2 | TOO_DEEP | TRUNCATED | NO_L4, short, 54, 74)


# CUTS (Parse details)
# The stop offset of a cut inner Ethernet header is the start of the header that carried it.

def cs4_frame():
    # second control word at 44 to 47, its Ethernet header cut by a frame end at 60
    inner = customer(0x8847, pseudowire(customer(0x0800, ip4_tcp()), (200,)), (0x8100,))
    return cut(ethernet(0x8847, pseudowire(inner)), 60)


def test_cut_second_pseudowire_stops_at_its_control_word():
    data = cs4_frame()
    assert outcome(data) == not_ip(HDR_TRUNC, data, 44)


def deep_pseudowires():
    # second control word at 68: outer tags and labels, inner tags, one inner label
    inner = customer(0x8847, pseudowire(customer(0x0800, ip4_tcp()), (200,)), (0x8100, 0x8100))
    return ethernet(0x8847, pseudowire(inner, (100, 101, 102, 103)), tags=(0x88A8, 0x8100))


@pytest.mark.parametrize("end", [66, 67] + list(range(69, 87, 2)) + [87])
def test_cut_in_the_second_control_word_and_its_ethernet_header(end):
    data = cut(deep_pseudowires(), end)
    if end < 68:
        start = 64
    elif end < 86:
        start = 68
    else:
        start = 86
    assert outcome(data) == not_ip(HDR_TRUNC, data, start)


# The byte after the bottom label is the frame end, so the string is empty even though the
# frame is 72 bytes long. The interface note says a digested frame never has an empty string.
def test_cut_at_the_nibble_byte_leaves_an_empty_string():
    data = cut(deep_pseudowires(), 68)
    assert outcome(data) == (flag_text(NO_IP | NO_L4 | HDR_TRUNC), 68, 68, "")


CUT_INNER_ETHERNET = {
    # name: frame, cut, flags, start and end of the headers kept
    "pw_behind_mpls_gre": (lambda: ethernet(0x86DD, outer6(47, mpls_gre(control_word(customer(0x0800, ip4_tcp()))))),
                           70, IPV6, 14, 54),
    "eth_ip_srv6": (lambda: ethernet(0x86DD, srv6(customer(0x0800, ip4_tcp()), 1)), 80, IPV6, 14, 78),
    "eth_ip_level_2": (lambda: ethernet(0x0800, outer4(4, ipv4(143, customer(0x0800, ip4_tcp())))), 60, TUNNEL1, 34,
                       54),
    "gre_eth_level_1": (lambda: ethernet(0x86DD, outer6(47, gre(0x6558, customer(0x0800, ip4_tcp())))), 64, IPV6, 14,
                        54),
    "gre_eth_level_2": (lambda: ethernet(0x0800, outer4(4, ipv4(47, gre(0x6558, customer(0x0800, ip4_tcp()))))), 62,
                        TUNNEL1, 34, 54),
    "vxlan_level_1": (lambda: ethernet(0x0800, outer4(17, vxlan_udp(customer(0x0800, ip4_tcp())))), 60, 0, 14, 34),
    "vxlan_pw_level_2": (lambda: ethernet(0x0800, outer4(17, vxlan_udp(customer(0x8847, pseudowire(
        customer(0x0800, ip4_tcp())))))), 70, 0, 14, 34),
    "geneve_level_1": (lambda: ethernet(0x0800, outer4(17, geneve_udp(customer(0x0800, ip4_tcp())))), 60, 0, 14, 34),
    "geneve_level_2": (lambda: ethernet(0x0800, outer4(41, ipv6(17, geneve_udp(customer(0x0800, ip4_tcp()))))), 100,
                       IPV6 | TUNNEL1, 34, 74),
    "mpls_gre_pw_level_2": (lambda: ethernet(0x0800, outer4(47, mpls_gre(control_word(customer(0x0800, ip4_tcp())),
                                                                          (300, 301, 302)))), 62, 0, 14, 34),
}


@pytest.mark.parametrize("name", list(CUT_INNER_ETHERNET))
def test_cut_inner_ethernet_header(name):
    make, end, flags, start, headers_end = CUT_INNER_ETHERNET[name]
    data = cut(make(), end)
    assert outcome(data) == outer(flags | HDR_TRUNC | TRUNCATED | NO_L4, data, start, headers_end)


# Labels at 58 and 62, and the nibble byte at 66
@pytest.mark.parametrize("end", [60, 61, 64, 65, 66])
def test_cut_in_the_labels_after_gre(end):
    data = cut(ethernet(0x86DD, outer6(47, mpls_gre(ip4_tcp(), (300, 301)))), end)
    assert outcome(data) == outer(IPV6 | HDR_TRUNC | TRUNCATED | NO_L4, data, 14, 54)


def test_cut_in_the_labels_after_gre_at_the_second_level():
    data = cut(ethernet(0x0800, outer4(17, vxlan_udp(customer(0x0800, ipv4(47, mpls_gre(ip4_tcp())))))), 90)
    assert outcome(data) == outer(TUNNEL1 | HDR_TRUNC | TRUNCATED | NO_L4, data, 64, 84)


# LABELS AND TAGS OF EACH STACK (Parse details)

def test_labels_after_gre_have_their_own_count():
    data = frame(ethernet(0x8847, mpls([1, 2, 3, 4], outer4(47, mpls_gre(ip4_tcp(), (5, 6, 7, 8))))))
    assert outcome(data) == (flag_text(TUNNEL1), 14 + 16 + 20 + 4 + 16, 14 + 16 + 20 + 4 + 16 + 40,
                             IP4_TCP_STRING.hex(" "))


def test_fifth_label_after_gre_is_too_deep():
    data = frame(ethernet(0x0800, outer4(47, mpls_gre(ip4_tcp(), (5, 6, 7, 8, 9)))))
    assert outcome(data) == outer(TOO_DEEP | NO_L4, data, 14, 34)


def test_inner_ethernet_of_a_pseudowire_gets_its_own_tags_and_labels():
    inner = customer(0x8847, mpls([200, 201, 202, 203], ip4_tcp()), (0x8100, 0x88A8))
    data = frame(ethernet(0x8847, pseudowire(inner, (100, 101, 102, 103)), tags=(0x8100, 0x8100)))
    assert outcome(data)[:2] == (flag_text(TUNNEL1), 14 + 8 + 16 + 4 + 22 + 16)

    third_tag = frame(ethernet(0x8847, pseudowire(customer(0x0800, ip4_tcp(), (0x8100, 0x8100, 0x8100)))))
    assert outcome(third_tag) == not_ip(TOO_DEEP, third_tag, 22 + 20)
    fifth_label = frame(ethernet(0x8847, pseudowire(customer(0x8847, mpls([1, 2, 3, 4, 5], ip4_tcp())))))
    assert outcome(fifth_label) == not_ip(TOO_DEEP, fifth_label, 22 + 14 + 16)


def test_ethernet_over_ip_after_two_extension_headers():
    # hop-by-hop (8), destination options (16), routing (24): the routing header is the third
    data = frame(ethernet(0x86DD, outer6(0, extension(60, bytes(6), extension(43, bytes(14), routing_header(
        143, [segment(1)], customer(0x0800, ip4_tcp())))))))
    assert outcome(data) == outer(IPV6 | TOO_DEEP | NO_L4, data, 14, 14 + 40 + 24)

    data = frame(ethernet(0x86DD, outer6(0, extension(43, bytes(14), routing_header(
        143, [segment(1)], customer(0x0800, ip4_tcp()))))))
    assert outcome(data) == (flag_text(TUNNEL1), 14 + 40 + 16 + 24 + 14, 14 + 40 + 16 + 24 + 14 + 40,
                             IP4_TCP_STRING.hex(" "))


def test_non_first_fragment_is_not_decapsulated():
    for protocol, payload in ((143, customer(0x0800, ip4_tcp())), (47, mpls_gre(ip4_tcp()))):
        data = frame(ethernet(0x0800, outer4(protocol, payload, fragment=0x0010)))
        assert outcome(data)[:3] == (flag_text(FRAGMENT | NO_L4), 14, 34)


# GENEVE DEFINES NO MPLS TYPE (Parsing, step 6)

@pytest.mark.parametrize("protocol", [0x8847, 0x8848])
def test_geneve_with_an_mpls_type_is_plain_udp(protocol):
    data = frame(ethernet(0x0800, outer4(17, geneve_udp(mpls([300], ip4_tcp()), protocol))))
    result = run(data, CARRIER_BANK)[1]
    assert (flag_text(result.flags), result.start, [tuple(s) for s in result.segments]) == ("0", 14, [(0, 20), (7, 8)])


def test_gre_with_routing_bit_and_an_mpls_type_is_not_decapsulated():
    data = frame(ethernet(0x0800, outer4(47, gre(0x8847, mpls([300], ip4_tcp()), routing=True))))
    assert outcome(data) == outer(NO_L4, data, 14, 34)


# NOT-IP CUSTOMER FRAMES (Carrier services)

@pytest.mark.parametrize("tags", [(), (0x8100,)], ids=["untagged", "tagged"])
@pytest.mark.parametrize("outer_tags, labels", [((), (100,)), ((0x88A8, 0x8100), (100, 101, 102, 103))])
def test_arp_in_a_pseudowire_gives_the_plain_string(tags, outer_tags, labels):
    plain = frame(arp_frame(tags))
    data = frame(ethernet(0x8847, pseudowire(arp_frame(tags), labels), tags=outer_tags))
    start = 14 + 4 * len(outer_tags) + 4 * len(labels) + 4 + 14 + 4 * len(tags)
    plain_digest = record.digest(plain, CARRIER_BANK)
    copy = record.digest(data, CARRIER_BANK)
    assert outcome(data) == not_ip(0, data, start)
    assert copy.string.hex(" ") == plain_digest.string.hex(" ")
    assert (copy.crc, copy.hash) == (plain_digest.crc, plain_digest.hash)


def test_long_non_ip_frame_in_a_pseudowire_gives_the_plain_string():
    customer_frame = customer(0x88B5, bytes(range(100)))
    plain = record.digest(frame(customer_frame), CARRIER_BANK)
    copy = record.digest(frame(ethernet(0x8847, pseudowire(customer_frame))), CARRIER_BANK)
    assert copy.string == plain.string == bytes(range(64))


ARP_BEHIND_IP = {
    "eth_ip4": (lambda: ethernet(0x0800, outer4(143, arp_frame())), 0, 14, 34),
    "eth_ip6": (lambda: ethernet(0x86DD, outer6(143, arp_frame())), IPV6, 14, 54),
    "srv6": (lambda: ethernet(0x86DD, srv6(arp_frame(), 2)), IPV6, 14, 14 + 40 + 40),
    "mpls_gre4_pw": (lambda: ethernet(0x0800, outer4(47, mpls_gre(control_word(arp_frame())))), 0, 14, 34),
    "mpls_gre6_pw": (lambda: ethernet(0x86DD, outer6(47, mpls_gre(control_word(arp_frame())))), IPV6, 14, 54),
    "vxlan_pw": (lambda: ethernet(0x0800, outer4(17, vxlan_udp(customer(0x8847, pseudowire(arp_frame()))))), 0, 14,
                 34),
}


@pytest.mark.parametrize("name", list(ARP_BEHIND_IP))
def test_arp_behind_an_outer_ip_header_gives_the_outer_string(name):
    make, flags, start, headers_end = ARP_BEHIND_IP[name]
    data = frame(make())
    assert outcome(data) == outer(flags | NO_L4, data, start, headers_end)


def test_arp_in_srv6_changes_at_each_segment_endpoint():
    segments = [segment(number) for number in (1, 2)]
    digests = set()
    for left in (1, 0):
        header = routing_header(143, segments, arp_frame(), left=left)
        details = record.digest(frame(ethernet(0x86DD, ipv6(43, header, src=OUTER6_SRC, dst=segments[1 - left]))),
                                CARRIER_BANK)
        digests.add((details.crc, details.hash))
    assert len(digests) == 2


# BYTE 256 (Carrier services)
# The note's table: the largest offset of the tunnel's own header at which the inner headers
# with a 20-byte TCP header are digested whole, and at which the inner IP header is kept
NOTE_LIMITS = {("pseudowire", 4): (198, 218), ("pseudowire", 6): (178, 198),
               ("mpls_gre", 4): (208, 228), ("mpls_gre", 6): (188, 208),
               ("ethernet_ip", 4): (202, 222), ("ethernet_ip", 6): (182, 202)}


def behind_options(offset, next_header, payload):
    # an outer IPv6 header whose destination options header puts the payload at offset
    tags = (offset - 54) % 8 // 4
    depth = offset - 54 - 4 * tags
    assert depth >= 8 and depth % 8 == 0 and (offset - 54) % 4 == 0
    data = ethernet(0x86DD, outer6(60, extension(next_header, bytes(depth - 2), payload)), tags=(0x8100,) * tags)
    assert len(data) - len(payload) == offset
    return data, 14 + 4 * tags


def behind_vxlan(offset, next_header, payload):
    # offsets that are a multiple of 4 are reached behind an inner IPv6 header of VXLAN
    tags = (offset - 104) % 8 // 4
    depth = offset - 104 - 4 * tags
    assert depth >= 8 and depth % 8 == 0 and offset % 4 == 0
    inner = customer(0x86DD, ipv6(60, extension(next_header, bytes(depth - 2), payload)), (0x8100,) * tags)
    data = ethernet(0x0800, outer4(17, vxlan_udp(inner)))
    assert len(data) - len(payload) == offset
    return data, 64 + 4 * tags


def placed_payload(kind, version):
    packet = ip4_tcp() if version == 4 else ip6_tcp()
    ethertype = 0x0800 if version == 4 else 0x86DD
    if kind == "pseudowire":
        return mpls_gre(control_word(customer(ethertype, packet)))
    if kind == "ethernet_ip":
        return customer(ethertype, packet)
    return mpls_gre(packet)


# The pseudowire follows GRE and one label, and so is the second level, as is MPLS over GRE
# behind VXLAN.
def limit_case(kind, version, offset):
    whole, kept = NOTE_LIMITS[(kind, version)]
    payload = placed_payload(kind, version)
    if kind == "pseudowire":
        data, outer_start = behind_options(offset - 8, 47, payload)
    elif kind == "ethernet_ip":
        data, outer_start = behind_options(offset, 143, payload)
    else:
        data, outer_start = behind_vxlan(offset, 47, payload)
    level = 1 if kind == "ethernet_ip" else 2
    data = frame(data)

    inner_start = len(data) - 4 - (48 if version == 4 else 68)
    ip_flags = IPV6 if version == 6 else 0
    ip_bytes = 20 if version == 4 else 40
    if offset <= whole:
        string = IP4_TCP_STRING if version == 4 else IP6_TCP_STRING
        return data, (flag_text(ip_flags | LEVEL_FLAGS[level]), inner_start, inner_start + ip_bytes + 20,
                      string.hex(" "))
    if offset <= kept:
        string = (IP4_MASKED if version == 4 else IP6_MASKED) + IP4_TCP_RAW[20:]
        return data, (flag_text(ip_flags | LEVEL_FLAGS[level] | TOO_DEEP | NO_L4), inner_start,
                      inner_start + ip_bytes, string.hex(" "))

    # the IPv6 header ahead of the tunnel is the innermost one
    outer_level = 1 if kind == "mpls_gre" else 0
    return data, outer(IPV6 | LEVEL_FLAGS[outer_level] | TOO_DEEP | NO_L4, data, outer_start,
                       len(data) - 4 - len(payload))


def limit_offsets():
    for (kind, version), (whole, kept) in NOTE_LIMITS.items():
        for offset in (whole, whole + 4, kept, kept + 4):
            yield kind, version, offset


@pytest.mark.parametrize("kind, version, offset", list(limit_offsets()))
def test_byte_256_limit(kind, version, offset):
    data, expected = limit_case(kind, version, offset)
    assert outcome(data) == expected


# The note's segment counts for protocol 143 behind a routing header alone
SRV6_LIMITS = {4: (8, 10), 6: (7, 8)}


@pytest.mark.parametrize("version", [4, 6])
@pytest.mark.parametrize("count", range(1, 12))
def test_srv6_segment_counts(version, count):
    whole, kept = SRV6_LIMITS[version]
    packet = ip4_tcp() if version == 4 else ip6_tcp()
    data = ethernet(0x86DD, srv6(customer(0x0800 if version == 4 else 0x86DD, packet), count))
    assert len(data) - len(packet) - 14 == 62 + 16 * count
    flags = run(frame(data), CARRIER_BANK)[1].flags
    expected = TUNNEL1 if count <= whole else TUNNEL1 | TOO_DEEP | NO_L4 if count <= kept else TOO_DEEP | NO_L4
    assert flag_text(flags & ~IPV6) == flag_text(expected)


# CARRIER SUITES

CARRIER_SUITES = {"carrier": SERVICES_ALL, "carrier_edge": SERVICES_ALL, "carrier_off": 0,
                  "carrier_off_pw": SERVICES_ALL & ~PSEUDOWIRE, "carrier_off_eoip": SERVICES_ALL & ~ETHERNET_IP,
                  "carrier_off_mog": SERVICES_ALL & ~MPLS_GRE}


def suite_cases(name):
    path = CASES / f"{name}.frames"
    assert path.is_file(), f"missing case file {path}"
    return cases.read_frames(path)


def mutation_groups(name):
    groups = {}
    for case in suite_cases(name):
        if not case.group.startswith("edge_"):
            groups.setdefault(case.group, []).append(case)
    return groups


@pytest.mark.parametrize("name", list(CARRIER_SUITES))
def test_carrier_suite_banks(name):
    words = config.bank_to_words(gen.suite_bank(name))
    assert words[5:8] == [4789, 1 << 16 | GENEVE_PORT, CARRIER_SUITES[name]]


# Each group gives one digest under the carrier bank, and each of its new kinds is found by
# clearing its bit alone and seeing the string move.
def test_every_carrier_group_gives_one_digest_and_moves_through_each_kind():
    groups = mutation_groups("carrier")
    assert len(groups) >= 10
    for group, members in groups.items():
        assert len(members) == 8, group
        digests = set()
        kinds = set()
        levels = set()
        for case in members:
            details = record.digest(case.frame, CARRIER_BANK)
            assert not details.result.flags & (NO_IP | TOO_DEEP | HDR_TRUNC | TRUNCATED | IPLEN_BAD), \
                f"{group}/{case.variant}"
            digests.add((details.crc, details.hash))
            levels.add(details.result.level)
            for bit in (PSEUDOWIRE, ETHERNET_IP, MPLS_GRE):
                if record.digest(case.frame, carrier_bank(SERVICES_ALL & ~bit)).result.start != details.result.start:
                    kinds.add(bit)
        assert len(digests) == 1, f"{group}: {len(digests)} digests"
        assert kinds == {PSEUDOWIRE, ETHERNET_IP, MPLS_GRE}, group
        assert levels == {0, 1, 2}, group


@pytest.mark.parametrize("name", list(CARRIER_SUITES))
def test_carrier_suite_matches_the_generator(name):
    built, expected = gen.build_suite(name)
    assert [(case.group, case.variant, case.frame) for case in built] == \
        [(case.group, case.variant, case.frame) for case in suite_cases(name)]
    assert gen.check_edges(built, expected, gen.suite_bank(name)) == []
    assert gen.check_groups(str(CASES / f"{name}.frames"), gen.suite_bank(name)) == []


# RELEASE 1.2 RECORDS (a bank with word 0x007 at zero)
# Each value is sha256sum of the output of `PYTHONPATH=model python3 -m ipd.expect --bank <suite>.bank
# --bank-index 0 --frames <suite>.frames` run on the model of release 1.2. The bank is the suite's bank
# of release 1.2 (ipd.gen.suite_bank, default for functional/stacks), written by its ipd.config, and
# for a carrier suite (functional/carrier_stacks included) the bank of the carrier suite with word
# 0x007 cleared. The words 0x005 and 0x006 of each bank are given beside it.
RELEASE_1_2 = {
    "mutations": (4789, 0, "7d2c6d8dab3ff9460c1d8c99d5cb75a505c9604708bd434bb150aefea91c082c"),
    "vxlan8472": (8472, 0, "8f146440ff76d60f4549ed7f3ad33cedfd79a45185eb7a199a8c697fd9ddeb2a"),
    "edge": (4789, 0, "6d8fb22efff9094200794053fb25a8b1376bb62268fb9f8165da74218cfbc66b"),
    "short": (4789, 0, "0d9d9bb677d0458a19a0bcbee99ba8111743ac6017b35a8d403ad88c18f32b5a"),
    "functional/stacks": (4789, 0, "74edfeb46bd37a3cfbc32df1909a02d2ad50dbb7342b519536532bd1af811e11"),
    "geneve": (4789, 0x117C1, "8a1eb57f7b838ea50c58bf1964c889d2c55633ca80674fb0b7c999a17a7474ee"),
    "geneve_shared": (4789, 0x112B5, "47e7b521c839048bb2416c3ffdf7d3a47c0cc7e281d0f7ddb02ecbd9dce15c45"),
    "geneve_outer": (4789, 0x117C1, "70fea81c3a4425d30ca32808887af3b6f5a6ae47dde19e2707e464a29bb9077a"),
    "carrier": (4789, 0x117C1, "eb8ff2032288fd3de5acc772e0a39d322f5bf2d2f0ad8aaa668c258daf1be1ec"),
    "carrier_edge": (4789, 0x117C1, "bb7d9c960d76e7ab37ac18eb0f826e6271916ede86c1e74f71a55a814e78afcb"),
    "carrier_off": (4789, 0x117C1, "996bd8db94e5e4c368e03b2df9cb9f99537c88e32aa24ff34c3355f3ebdda4a4"),
    "carrier_off_pw": (4789, 0x117C1, "771a60173f7680ce9ca643a5d0f3a2c7a863ee4907a098436045f8cf84db1f5f"),
    "carrier_off_eoip": (4789, 0x117C1, "fc985acc4f54e5ee1b43d4bd00fc7a5447a10f87ba85cb1abe3be26afd63a69b"),
    "carrier_off_mog": (4789, 0x117C1, "a0884283e0771a22112f4d0f833b899ab428a1d6d3c33146e22816a994760526"),
    "functional/carrier_stacks": (4789, 0x117C1, "dee9f338f109d0066066fae8f92f385c7b2f11c81435c060aee1e75fbc5e6d71"),
}


def release_1_2_bank(suite):
    vxlan_port, geneve_word, _ = RELEASE_1_2[suite]
    words = config.bank_to_words(config.default_bank())
    assert words[5:8] == [4789, 0, 0]
    words[5], words[6] = vxlan_port, geneve_word
    return config.bank_from_words(words)


def expect_fingerprint(suite, bank):
    lines = [expect.expect_line(case, bank, 0, 0) for case in suite_cases(suite)]
    return hashlib.sha256(("\n".join(lines) + "\n").encode("ascii")).hexdigest()


@pytest.mark.parametrize("suite", list(RELEASE_1_2))
def test_release_1_2_records(suite):
    assert expect_fingerprint(suite, release_1_2_bank(suite)) == RELEASE_1_2[suite][2]


def test_release_1_2_records_through_the_command(tmp_path):
    bank_file = tmp_path / "carrier.bank"
    out = tmp_path / "carrier.expect"
    environment = dict(os.environ, PYTHONPATH=str(TREE / "model"))
    subprocess.run([sys.executable, "-m", "ipd.config", "--out", str(bank_file), "--geneve-port", str(GENEVE_PORT)],
                   cwd=TREE, env=environment, check=True, timeout=120)
    subprocess.run([sys.executable, "-m", "ipd.expect", "--bank", str(bank_file), "--bank-index", "0",
                    "--frames", str(CASES / "carrier.frames"), "--out", str(out)], cwd=TREE, env=environment,
                   check=True, timeout=300)
    assert hashlib.sha256(out.read_bytes()).hexdigest() == RELEASE_1_2["carrier"][2]


@pytest.mark.parametrize("name", [name for name, services in CARRIER_SUITES.items() if services])
def test_carrier_banks_change_the_carrier_records(name):
    assert expect_fingerprint(name, gen.suite_bank(name)) != RELEASE_1_2[name][2]
    assert expect_fingerprint("mutations", gen.suite_bank(name)) == RELEASE_1_2["mutations"][2]
