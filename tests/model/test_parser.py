import pytest

from packets import (OUTER4_DST, OUTER4_SRC, OUTER6_DST, OUTER6_SRC, PAYLOAD8, ethernet,
                     extension, fragment_header, frame, gre, h, icmp, ip4_tcp, ip6_tcp, ipv4,
                     ipv6, mpls, tcp, udp, vxlan)
from support import (FRAGMENT, HDR_TRUNC, IPLEN_BAD, IPV6, NO_IP, NO_L4, TOO_DEEP, TRUNCATED,
                     TUNNEL1, TUNNEL2, check, make_bank, run)

# DIGESTED BYTES OF THE BASE PACKETS

IP4_MASKED = h("45 00 00 30 00 01 40 00 00 06 00 00 c0 00 02 01 c6 33 64 02")
TCP_MASKED = h("04 d2 00 50 01 02 03 04 00 00 00 00 50 10 20 00 00 00 00 00")
PAYLOAD = h("a0 a1 a2 a3 a4 a5 a6 a7")
IP6_ADDRESSES = h("20 01 0d b8 00 00 00 00 00 00 00 00 00 00 00 01"
                  "20 01 0d b8 00 00 00 00 00 00 00 00 00 00 00 02")
IP6_MASKED = h("60 01 23 45 00 1c 06 00") + IP6_ADDRESSES

IP4_TCP_STRING = IP4_MASKED + TCP_MASKED + PAYLOAD
IP6_TCP_STRING = IP6_MASKED + TCP_MASKED + PAYLOAD

IP4_TCP_RAW = h("45 00 00 30 00 01 40 00 40 06 4e 90 c0 00 02 01 c6 33 64 02"
                "04 d2 00 50 01 02 03 04 00 00 00 00 50 10 20 00 c5 c5 00 00"
                "a0 a1 a2 a3 a4 a5 a6 a7")


def ip6_masked(second_word):
    return h("60 01 23 45" + second_word) + IP6_ADDRESSES


def segments(result):
    return [tuple(segment) for segment in result.segments]


# ETHERNET, VLAN AND MPLS (Interface, Parsing, steps 1 and 2)

def test_ethernet_ipv4_tcp():
    result = check(frame(ethernet(0x0800, ip4_tcp())), IP4_TCP_STRING, 0)
    assert result.start == 14
    assert result.payload_start == 54
    assert result.ip_end == 62
    assert segments(result) == [(0, 20), (6, 20)]
    assert [result.prefix_bytes(p) for p in (0, 3, 8, 64, 256)] == [0, 3, 8, 8, 8]


def test_ethernet_ipv6_tcp():
    result = check(frame(ethernet(0x86DD, ip6_tcp())), IP6_TCP_STRING, IPV6)
    assert result.start == 14
    assert result.payload_start == 74
    assert result.ip_end == 82
    assert segments(result) == [(1, 40), (6, 20)]


@pytest.mark.parametrize("tags", [(0x8100,), (0x88A8,), (0x8100, 0x8100), (0x88A8, 0x8100),
                                  (0x8100, 0x88A8), (0x88A8, 0x88A8)])
def test_vlan_tags(tags):
    result = check(frame(ethernet(0x0800, ip4_tcp(), tags=tags)), IP4_TCP_STRING, 0)
    assert result.start == 14 + 4 * len(tags)


@pytest.mark.parametrize("labels", [1, 2, 3, 4])
@pytest.mark.parametrize("ethertype", [0x8847, 0x8848])
def test_mpls_labels_ipv4(labels, ethertype):
    stack = mpls(list(range(100, 100 + labels)), ip4_tcp())
    result = check(frame(ethernet(ethertype, stack)), IP4_TCP_STRING, 0)
    assert result.start == 14 + 4 * labels


@pytest.mark.parametrize("labels", [1, 2, 3, 4])
def test_mpls_labels_ipv6(labels):
    stack = mpls(list(range(100, 100 + labels)), ip6_tcp())
    result = check(frame(ethernet(0x8847, stack)), IP6_TCP_STRING, IPV6)
    assert result.start == 14 + 4 * labels


def test_mpls_after_vlan_tags():
    stack = mpls([100, 101], ip4_tcp())
    result = check(frame(ethernet(0x8847, stack, tags=(0x88A8, 0x8100))), IP4_TCP_STRING, 0)
    assert result.start == 30


# IPV4 AND IPV6 HEADERS (Parsing, steps 3 and 4)

def test_ipv4_options():
    packet = ipv4(6, tcp(PAYLOAD8), options=h("94 04 00 00 01 01 01 00"), tos=0x2E, ttl=0x11)
    expected = h("47 00 00 38 00 01 40 00 00 06 00 00 c0 00 02 01 c6 33 64 02"
                 "00 00 00 00 00 00 00 00") + TCP_MASKED + PAYLOAD
    result = check(frame(ethernet(0x0800, packet)), expected, 0)
    assert segments(result) == [(0, 28), (6, 20)]
    assert result.payload_start == 62


EXTENSIONS = {
    "hop_by_hop": (0, 2, h("06 00 01 04 00 00 00 00"), "00 24 00 00"),
    "routing": (43, 3, h("06 02 00 00 00 00 00 00 20 01 0d b8 00 00 00 00"
                         "00 00 00 00 00 00 00 03"), "00 34 2b 00"),
    "first_fragment": (44, 4, h("06 00 00 01 11 22 33 44"), "00 24 2c 00"),
    "destination_options": (60, 5, h("06 01 01 0c 00 00 00 00 00 00 00 00 00 00 00 00"),
                            "00 2c 3c 00"),
}


@pytest.mark.parametrize("name", list(EXTENSIONS))
def test_ipv6_extension_header(name):
    next_header, template, header, second_word = EXTENSIONS[name]
    packet = ipv6(next_header, header + tcp(PAYLOAD8))
    expected = ip6_masked(second_word) + header + TCP_MASKED + PAYLOAD
    result = check(frame(ethernet(0x86DD, packet)), expected, IPV6)
    assert segments(result) == [(1, 40), (template, len(header)), (6, 20)]


def test_ipv6_two_extension_headers():
    packet = ipv6(0, extension(43, h("01 04 00 00 00 00"), extension(6, bytes(6), tcp(PAYLOAD8))))
    expected = (ip6_masked("00 2c 00 00") + h("2b 00 01 04 00 00 00 00 06 00 00 00 00 00 00 00")
                + TCP_MASKED + PAYLOAD)
    result = check(frame(ethernet(0x86DD, packet)), expected, IPV6)
    assert segments(result) == [(1, 40), (2, 8), (3, 8), (6, 20)]


def test_ipv6_destination_options_then_first_fragment():
    packet = ipv6(60, extension(44, h("01 04 00 00 00 00"), fragment_header(6, 0, 1, tcp(PAYLOAD8))))
    expected = (ip6_masked("00 2c 3c 00") + h("2c 00 01 04 00 00 00 00 06 00 00 01 11 22 33 44")
                + TCP_MASKED + PAYLOAD)
    result = check(frame(ethernet(0x86DD, packet)), expected, IPV6)
    assert segments(result) == [(1, 40), (5, 8), (4, 8), (6, 20)]


def test_ipv6_fragment_header_is_always_8_bytes():
    packet = ipv6(44, fragment_header(6, 0, 1, tcp(PAYLOAD8), reserved=0x05))
    expected = ip6_masked("00 24 2c 00") + h("06 05 00 01 11 22 33 44") + TCP_MASKED + PAYLOAD
    check(frame(ethernet(0x86DD, packet)), expected, IPV6)


def test_ipv6_payload_length_zero_runs_to_frame_end():
    payload = bytes(range(30))
    packet = ipv6(6, tcp(payload), payload_length=0)
    expected = ip6_masked("00 00 06 00") + TCP_MASKED + payload
    result = check(frame(ethernet(0x86DD, packet)), expected, IPV6)
    assert result.ip_end == 14 + 40 + 20 + 30


# TRANSPORT HEADERS (Parsing, step 5)

def test_tcp_options():
    options = h("02 04 05 b4 01 03 03 07 01 01 04 02")
    packet = ipv4(6, tcp(PAYLOAD8, flags=0x02, window=0xFFFF, options=options))
    expected = (h("45 00 00 3c 00 01 40 00 00 06 00 00 c0 00 02 01 c6 33 64 02")
                + h("04 d2 00 50 01 02 03 04 00 00 00 00 80 02 ff ff 00 00 00 00"
                    "02 04 00 00 01 03 03 07 01 01 04 02") + PAYLOAD)
    result = check(frame(ethernet(0x0800, packet)), expected, 0)
    assert segments(result) == [(0, 20), (6, 32)]


def test_udp():
    packet = ipv4(17, udp(PAYLOAD8))
    expected = (h("45 00 00 24 00 01 40 00 00 11 00 00 c0 00 02 01 c6 33 64 02")
                + h("30 39 00 35 00 10 00 00") + PAYLOAD)
    result = check(frame(ethernet(0x0800, packet)), expected, 0)
    assert segments(result) == [(0, 20), (7, 8)]


def test_icmp():
    packet = ipv4(1, icmp(8, 0, h("12 34 00 01"), PAYLOAD8))
    expected = (h("45 00 00 24 00 01 40 00 00 01 00 00 c0 00 02 01 c6 33 64 02")
                + h("08 00 00 00 12 34 00 01") + PAYLOAD)
    result = check(frame(ethernet(0x0800, packet)), expected, 0)
    assert segments(result) == [(0, 20), (8, 8)]


def test_icmpv6():
    packet = ipv6(58, icmp(1, 4, h("00 00 00 00"), PAYLOAD8))
    expected = ip6_masked("00 10 3a 00") + h("01 04 00 00 00 00 00 00") + PAYLOAD
    result = check(frame(ethernet(0x86DD, packet)), expected, IPV6)
    assert segments(result) == [(1, 40), (9, 8)]


# TUNNELS (Parsing, step 6)

@pytest.mark.parametrize("outer, inner, expected, flags, start", [
    ("ipv4", "ipv4", IP4_TCP_STRING, TUNNEL1, 34),
    ("ipv4", "ipv6", IP6_TCP_STRING, IPV6 | TUNNEL1, 34),
    ("ipv6", "ipv4", IP4_TCP_STRING, TUNNEL1, 54),
    ("ipv6", "ipv6", IP6_TCP_STRING, IPV6 | TUNNEL1, 54),
])
def test_ip_in_ip(outer, inner, expected, flags, start):
    packet = ip4_tcp() if inner == "ipv4" else ip6_tcp()
    protocol = 4 if inner == "ipv4" else 41
    if outer == "ipv4":
        tunnel = ethernet(0x0800, ipv4(protocol, packet, src=OUTER4_SRC, dst=OUTER4_DST, ttl=9))
    else:
        tunnel = ethernet(0x86DD, ipv6(protocol, packet, src=OUTER6_SRC, dst=OUTER6_DST))
    result = check(frame(tunnel), expected, flags)
    assert result.start == start


@pytest.mark.parametrize("options", [(), ("checksum",), ("key",), ("sequence",),
                                     ("checksum", "key", "sequence")])
def test_gre_optional_fields(options):
    fields = {name: True for name in options}
    packet = ipv4(47, gre(0x0800, ip4_tcp(), **fields), src=OUTER4_SRC, dst=OUTER4_DST)
    result = check(frame(ethernet(0x0800, packet)), IP4_TCP_STRING, TUNNEL1)
    assert result.start == 14 + 20 + 4 + 4 * len(options)


def test_gre_ipv6_in_ipv6():
    packet = ipv6(47, gre(0x86DD, ip6_tcp(), key=True), src=OUTER6_SRC, dst=OUTER6_DST)
    result = check(frame(ethernet(0x86DD, packet)), IP6_TCP_STRING, IPV6 | TUNNEL1)
    assert result.start == 14 + 40 + 8


def test_gre_ethernet_payload_with_inner_vlan_tags():
    inner = ethernet(0x0800, ip4_tcp(), tags=(0x8100, 0x88A8))
    packet = ipv4(47, gre(0x6558, inner, key=True), src=OUTER4_SRC, dst=OUTER4_DST)
    result = check(frame(ethernet(0x0800, packet, tags=(0x8100,))), IP4_TCP_STRING, TUNNEL1)
    assert result.start == 18 + 20 + 8 + 22


def vxlan_frame(port):
    tunnel = udp(vxlan(ethernet(0x0800, ip4_tcp())), sport=0xC000, dport=port)
    return frame(ethernet(0x0800, ipv4(17, tunnel, src=OUTER4_SRC, dst=OUTER4_DST)))


@pytest.mark.parametrize("port", [4789, 8472])
def test_vxlan_on_bank_port(port):
    result = check(vxlan_frame(port), IP4_TCP_STRING, TUNNEL1, make_bank(vxlan_port=port))
    assert result.start == 64


@pytest.mark.parametrize("frame_port, bank_port, port_bytes", [(4789, 8472, "12 b5"),
                                                               (8472, 4789, "21 18")])
def test_vxlan_on_other_port_is_plain_udp(frame_port, bank_port, port_bytes):
    expected = (h("45 00 00 62 00 01 40 00 00 11 00 00 0a 00 00 01 0a 00 00 02")
                + h("c0 00" + port_bytes + "00 4e 00 00")
                + h("08 00 00 00 00 12 34 00 02 00 00 00 00 02 02 00 00 00 00 01 08 00")
                + IP4_TCP_RAW[:42])
    result = check(vxlan_frame(frame_port), expected, 0, make_bank(vxlan_port=bank_port))
    assert result.start == 14


def test_two_tunnel_levels_gre_then_ip_in_ip():
    middle = ipv6(4, ip4_tcp(), src=OUTER6_SRC, dst=OUTER6_DST)
    packet = ipv4(47, gre(0x86DD, middle), src=OUTER4_SRC, dst=OUTER4_DST)
    result = check(frame(ethernet(0x0800, packet)), IP4_TCP_STRING, TUNNEL1 | TUNNEL2)
    assert result.start == 14 + 20 + 4 + 40


def test_two_tunnel_levels_vxlan_then_ipv6_in_ipv4():
    middle = ipv4(41, ip6_tcp(), src=OUTER4_DST, dst=OUTER4_SRC)
    tunnel = udp(vxlan(ethernet(0x0800, middle)), sport=0xC000, dport=4789)
    packet = ipv4(17, tunnel, src=OUTER4_SRC, dst=OUTER4_DST)
    result = check(frame(ethernet(0x0800, packet)), IP6_TCP_STRING, IPV6 | TUNNEL1 | TUNNEL2)
    assert result.start == 84


# NOT IP (Exceptions)

ARP = h("00 01 08 00 06 04 00 01 02 00 00 00 00 01 c0 00 02 01 00 00 00 00 00 00 c6 33 64 02")


def test_not_ip_short_frame_runs_to_frame_end():
    check(frame(ethernet(0x0806, ARP)), ARP + bytes(18), NO_IP | NO_L4)


def test_not_ip_after_vlan_tag():
    check(frame(ethernet(0x0806, ARP, tags=(0x8100,))), ARP + bytes(14), NO_IP | NO_L4)


def test_not_ip_takes_at_most_64_bytes():
    check(frame(ethernet(0x88B5, bytes(range(100)))), bytes(range(64)), NO_IP | NO_L4)


def test_not_ip_after_mpls_control_word():
    body = h("00 00 00 00") + bytes(range(0x30, 0x30 + 60))
    stack = mpls([100, 101], body)
    check(frame(ethernet(0x8847, stack)), body[:64], NO_IP | NO_L4)


def test_not_ip_ipv4_ethertype_with_version_6():
    raw = h("60 01 23 45 00 1c 06 40") + IP6_ADDRESSES + IP4_TCP_RAW[20:44]
    check(frame(ethernet(0x0800, ip6_tcp())), raw, NO_IP | NO_L4)


def test_not_ip_ipv4_with_ihl_below_5():
    raw = h("44 00 00 30 00 01 40 00 40 06 4f 90 c0 00 02 01 c6 33 64 02") + IP4_TCP_RAW[20:]
    check(frame(ethernet(0x0800, ipv4(6, tcp(PAYLOAD8), ihl=4))), raw, NO_IP | NO_L4)


def test_not_ip_ipv6_ethertype_with_version_4():
    check(frame(ethernet(0x86DD, ip4_tcp())), IP4_TCP_RAW, NO_IP | NO_L4)


# TOO DEEP (Exceptions)

def test_too_deep_third_vlan_tag():
    expected = h("81 00 00 66 08 00") + IP4_TCP_RAW
    tags = (0x8100, 0x88A8, 0x8100)
    check(frame(ethernet(0x0800, ip4_tcp(), tags=tags)), expected, TOO_DEEP | NO_IP | NO_L4)


def test_too_deep_fifth_mpls_label():
    expected = h("00 01 41 3f") + IP4_TCP_RAW
    stack = mpls([16, 17, 18, 19, 20], ip4_tcp())
    check(frame(ethernet(0x8847, stack)), expected, TOO_DEEP | NO_IP | NO_L4)


def test_too_deep_third_tunnel_level():
    level2 = ipv4(4, ip4_tcp(), src=h("0a 00 02 01"), dst=h("0a 00 02 02"))
    level1 = ipv4(4, level2, src=h("0a 00 01 01"), dst=h("0a 00 01 02"))
    level0 = ipv4(4, level1, src=OUTER4_SRC, dst=OUTER4_DST)
    expected = h("45 00 00 44 00 01 40 00 00 04 00 00 0a 00 02 01 0a 00 02 02") + IP4_TCP_RAW
    check(frame(ethernet(0x0800, level0)), expected,
          TUNNEL1 | TUNNEL2 | TOO_DEEP | NO_L4)


def test_too_deep_third_extension_header():
    routing = h("06 00 00 00 00 00 00 00")
    packet = ipv6(0, extension(60, h("01 04 00 00 00 00"),
                               extension(43, h("01 04 00 00 00 00"), routing + tcp(PAYLOAD8))))
    expected = (ip6_masked("00 34 00 00") + h("3c 00 01 04 00 00 00 00 2b 00 01 04 00 00 00 00")
                + routing + IP4_TCP_RAW[20:])
    result = check(frame(ethernet(0x86DD, packet)), expected, IPV6 | TOO_DEEP | NO_L4)
    assert result.payload_start == 14 + 40 + 16


HOP_BY_HOP_200 = h("06 18 01 c4") + bytes(196)
TCP_RAW = IP4_TCP_RAW[20:40]


def test_too_deep_transport_past_byte_256():
    payload = bytes(range(100))
    packet = ipv6(0, HOP_BY_HOP_200 + tcp(payload))
    expected = ip6_masked("01 40 00 00") + HOP_BY_HOP_200 + TCP_RAW + payload[:44]
    result = check(frame(ethernet(0x86DD, packet)), expected, IPV6 | TOO_DEEP | NO_L4)
    assert result.payload_start == 254


def test_too_deep_extension_header_past_byte_256():
    payload = bytes(range(100))
    hop_by_hop = h("3c") + HOP_BY_HOP_200[1:]
    destination = h("06 00 01 04 00 00 00 00")
    packet = ipv6(0, hop_by_hop + destination + tcp(payload))
    expected = ip6_masked("01 48 00 00") + hop_by_hop + destination + TCP_RAW + payload[:36]
    check(frame(ethernet(0x86DD, packet)), expected, IPV6 | TOO_DEEP | NO_L4)


def test_too_deep_inner_ip_header_past_byte_256():
    hop_by_hop = h("29 15 01 ac") + bytes(172)
    packet = ipv6(0, hop_by_hop + ip6_tcp(), src=OUTER6_SRC, dst=OUTER6_DST)
    outer = h("60 01 23 45 00 f4 00 00") + OUTER6_SRC + OUTER6_DST
    expected = (outer + hop_by_hop + h("60 01 23 45 00 1c 06 40") + IP6_ADDRESSES
                + IP4_TCP_RAW[20:44])
    check(frame(ethernet(0x86DD, packet)), expected, IPV6 | TOO_DEEP | NO_L4)


def header_256_frame(options):
    inner = ipv4(6, tcp(PAYLOAD8, options=options))
    hop_by_hop = h("11 0f 01 7c") + bytes(124)
    tunnel = udp(vxlan(ethernet(0x0800, inner)), sport=0xC000, dport=4789)
    return frame(ethernet(0x86DD, ipv6(0, hop_by_hop + tunnel, src=OUTER6_SRC, dst=OUTER6_DST)))


def test_header_ending_at_byte_256_is_accepted():
    expected = (h("45 00 00 34 00 01 40 00 00 06 00 00 c0 00 02 01 c6 33 64 02")
                + h("04 d2 00 50 01 02 03 04 00 00 00 00 60 10 20 00 00 00 00 00 01 01 00 00")
                + PAYLOAD)
    result = check(header_256_frame(h("01 01 01 01")), expected, TUNNEL1)
    assert result.payload_start == 256


def test_header_ending_past_byte_256_is_too_deep():
    expected = (h("45 00 00 38 00 01 40 00 00 06 00 00 c0 00 02 01 c6 33 64 02")
                + h("04 d2 00 50 01 02 03 04 00 00 00 00 70 10 20 00 c5 c5 00 00"
                    "01 01 01 01 01 01 01 01") + PAYLOAD)
    result = check(header_256_frame(bytes([1] * 8)), expected, TUNNEL1 | TOO_DEEP | NO_L4)
    assert result.payload_start == 232


# HEADER CUT (Exceptions)

def test_header_cut_in_transport():
    data = ethernet(0x86DD, ip6_tcp())[:60]
    expected = IP6_MASKED + h("04 d2 00 50 01 02")
    check(frame(data), expected, IPV6 | HDR_TRUNC | TRUNCATED | NO_L4)


def test_header_cut_in_ipv4_header():
    data = ethernet(0x0800, ipv4(6, tcp(PAYLOAD8), options=bytes([1] * 40)))[:60]
    expected = h("4f 00 00 58 00 01 40 00 40 06 30 54 c0 00 02 01 c6 33 64 02") + bytes([1] * 26)
    check(frame(data), expected, NO_IP | HDR_TRUNC | NO_L4)


def test_header_cut_in_extension_header():
    hop_by_hop = h("06 0a 1e 54") + bytes(range(1, 85))
    data = ethernet(0x86DD, ipv6(0, hop_by_hop + tcp(PAYLOAD8)))[:100]
    expected = ip6_masked("00 74 00 00") + hop_by_hop[:46]
    check(frame(data), expected, IPV6 | HDR_TRUNC | TRUNCATED | NO_L4)


# FRAGMENTS (Exceptions)

FRAGMENT_DATA = bytes(range(0x40, 0x68))


def test_ipv4_non_first_fragment():
    packet = ipv4(17, FRAGMENT_DATA, fragment=0x00B9)
    expected = h("45 00 00 3c 00 01 00 b9 00 11 00 00 c0 00 02 01 c6 33 64 02") + FRAGMENT_DATA
    result = check(frame(ethernet(0x0800, packet)), expected, FRAGMENT | NO_L4)
    assert result.payload_start == 34


def test_ipv4_non_first_fragment_is_not_decapsulated():
    packet = ipv4(4, ip4_tcp(), fragment=0x2001, src=OUTER4_SRC, dst=OUTER4_DST)
    expected = h("45 00 00 44 00 01 20 01 00 04 00 00 0a 00 00 01 0a 00 00 02") + IP4_TCP_RAW
    check(frame(ethernet(0x0800, packet)), expected, FRAGMENT | NO_L4)


def test_ipv4_first_fragment_is_parsed():
    packet = ipv4(6, tcp(PAYLOAD8), fragment=0x2000)
    expected = h("45 00 00 30 00 01 20 00 00 06 00 00 c0 00 02 01 c6 33 64 02") + TCP_MASKED + PAYLOAD
    check(frame(ethernet(0x0800, packet)), expected, 0)


def test_ipv6_non_first_fragment():
    packet = ipv6(44, fragment_header(6, 100, 0, FRAGMENT_DATA))
    expected = ip6_masked("00 30 2c 00") + h("06 00 03 20 11 22 33 44") + FRAGMENT_DATA
    result = check(frame(ethernet(0x86DD, packet)), expected, IPV6 | FRAGMENT | NO_L4)
    assert result.payload_start == 62


# UNKNOWN TRANSPORT (Exceptions)

def test_unknown_protocol():
    data = bytes(range(0x10, 0x38))
    expected = h("45 00 00 3c 00 01 40 00 00 84 00 00 c0 00 02 01 c6 33 64 02") + data
    result = check(frame(ethernet(0x0800, ipv4(132, data))), expected, NO_L4)
    assert result.payload_start == 34


def test_tcp_data_offset_below_5():
    raw_tcp = h("04 d2 00 50 01 02 03 04 00 00 00 00 40 10 20 00 c5 c5 00 00")
    expected = IP4_MASKED + raw_tcp + PAYLOAD
    check(frame(ethernet(0x0800, ipv4(6, tcp(PAYLOAD8, data_offset=4)))), expected, NO_L4)


def test_gre_unknown_protocol_type():
    data = bytes(range(32))
    packet = ipv4(47, gre(0x88BE, data))
    expected = (h("45 00 00 38 00 01 40 00 00 2f 00 00 c0 00 02 01 c6 33 64 02")
                + h("00 00 88 be") + data)
    check(frame(ethernet(0x0800, packet)), expected, NO_L4)


@pytest.mark.parametrize("fields, gre_bytes", [({"version": 1}, "00 01 08 00"),
                                               ({"routing": True}, "40 00 08 00")])
def test_gre_not_decapsulated(fields, gre_bytes):
    packet = ipv4(47, gre(0x0800, ip4_tcp(), **fields), src=OUTER4_SRC, dst=OUTER4_DST)
    expected = (h("45 00 00 48 00 01 40 00 00 2f 00 00 0a 00 00 01 0a 00 00 02")
                + h(gre_bytes) + IP4_TCP_RAW)
    check(frame(ethernet(0x0800, packet)), expected, NO_L4)


# IP LENGTH AND PREFIX BOUNDS (Exceptions, payload prefix length)

@pytest.mark.parametrize("total_length", [30, 12])
def test_ip_length_short(total_length):
    packet = ipv4(6, tcp(PAYLOAD8), total_length=total_length)
    expected = h(f"45 00 00 {total_length:02x} 00 01 40 00 00 06 00 00"
                 "c0 00 02 01 c6 33 64 02") + TCP_MASKED
    result = check(frame(ethernet(0x0800, packet)), expected, IPLEN_BAD)
    assert result.prefix_bytes(64) == 0


def test_ipv6_payload_length_short():
    packet = ipv6(6, tcp(PAYLOAD8), payload_length=10)
    check(frame(ethernet(0x86DD, packet)), ip6_masked("00 0a 06 00") + TCP_MASKED,
          IPV6 | IPLEN_BAD)


def test_ip_end_at_header_end_gives_empty_prefix():
    packet = ipv4(6, tcp(PAYLOAD8), total_length=40)
    expected = h("45 00 00 28 00 01 40 00 00 06 00 00 c0 00 02 01 c6 33 64 02") + TCP_MASKED
    check(frame(ethernet(0x0800, packet)), expected, 0)


def test_prefix_bound_by_ip_end_before_padding():
    packet = ipv4(17, udp(h("de ad be ef")))
    expected = (h("45 00 00 20 00 01 40 00 00 11 00 00 c0 00 02 01 c6 33 64 02")
                + h("30 39 00 35 00 0c 00 00 de ad be ef"))
    result = check(frame(ethernet(0x0800, packet)), expected, 0)
    assert result.ip_end == 46
    assert result.prefix_bytes(64) == 4


@pytest.mark.parametrize("prefix", [64, 256])
def test_truncated_prefix_bound_by_frame_end(prefix):
    payload = bytes(range(60))
    packet = ipv4(6, tcp(payload), total_length=1000)
    expected = h("45 00 03 e8 00 01 40 00 00 06 00 00 c0 00 02 01 c6 33 64 02") + TCP_MASKED + payload
    result = check(frame(ethernet(0x0800, packet)), expected, TRUNCATED, make_bank(prefix=prefix))
    assert result.prefix_bytes(prefix) == 60


@pytest.mark.parametrize("prefix, count", [(0, 0), (1, 1), (3, 3), (8, 8), (64, 8)])
def test_prefix_length(prefix, count):
    expected = IP4_MASKED + TCP_MASKED + PAYLOAD[:count]
    check(frame(ethernet(0x0800, ip4_tcp())), expected, 0, make_bank(prefix=prefix))


def test_prefix_256():
    payload = bytes(i & 0xFF for i in range(300))
    packet = ipv4(17, udp(payload))
    expected = (h("45 00 01 48 00 01 40 00 00 11 00 00 c0 00 02 01 c6 33 64 02")
                + h("30 39 00 35 01 34 00 00") + bytes(range(256)))
    check(frame(ethernet(0x0800, packet)), expected, 0, make_bank(prefix=256))


def test_frame_over_512_bytes():
    payload = bytes(i & 0xFF for i in range(1400))
    packet = ipv4(6, tcp(payload))
    expected = (h("45 00 05 a0 00 01 40 00 00 06 00 00 c0 00 02 01 c6 33 64 02")
                + TCP_MASKED + bytes(range(256)))
    check(frame(ethernet(0x0800, packet)), expected, 0, make_bank(prefix=256))



# CHOICES FIXED BY THE MODEL (Interface, Parse details)

def test_too_deep_and_header_cut_together():
    packet = ipv6(0, HOP_BY_HOP_200 + tcp(bytes(range(100))))
    data = ethernet(0x86DD, packet)[:264]
    expected = ip6_masked("01 40 00 00") + HOP_BY_HOP_200 + TCP_RAW[:10]
    check(frame(data), expected, IPV6 | TOO_DEEP | HDR_TRUNC | TRUNCATED | NO_L4)


def test_mpls_over_gre_is_an_unknown_transport():
    packet = ipv4(47, gre(0x8847, mpls([100], ip4_tcp())), src=OUTER4_SRC, dst=OUTER4_DST)
    expected = (h("45 00 00 4c 00 01 40 00 00 2f 00 00 0a 00 00 01 0a 00 00 02")
                + h("00 00 88 47 00 06 41 3f") + IP4_TCP_RAW)
    check(frame(ethernet(0x0800, packet)), expected, NO_L4)


@pytest.mark.parametrize("protocol", [0, 43, 44, 60])
def test_extension_header_numbers_in_ipv4_are_unknown(protocol):
    data = bytes(range(0x10, 0x38))
    expected = h(f"45 00 00 3c 00 01 40 00 00 {protocol:02x} 00 00"
                 "c0 00 02 01 c6 33 64 02") + data
    check(frame(ethernet(0x0800, ipv4(protocol, data))), expected, NO_L4)


def test_icmp_in_ipv6():
    packet = ipv6(1, icmp(8, 0, h("12 34 00 01"), PAYLOAD8))
    expected = ip6_masked("00 10 01 00") + h("08 00 00 00 12 34 00 01") + PAYLOAD
    result = check(frame(ethernet(0x86DD, packet)), expected, IPV6)
    assert segments(result) == [(1, 40), (8, 8)]


def test_icmpv6_in_ipv4():
    packet = ipv4(58, icmp(1, 4, h("00 00 00 00"), PAYLOAD8))
    expected = (h("45 00 00 24 00 01 40 00 00 3a 00 00 c0 00 02 01 c6 33 64 02")
                + h("01 04 00 00 00 00 00 00") + PAYLOAD)
    result = check(frame(ethernet(0x0800, packet)), expected, 0)
    assert segments(result) == [(0, 20), (9, 8)]


def test_repeated_extension_header():
    packet = ipv6(60, extension(60, h("01 04 00 00 00 00"),
                                extension(6, h("01 04 00 00 00 00"), tcp(PAYLOAD8))))
    expected = (ip6_masked("00 2c 3c 00") + h("3c 00 01 04 00 00 00 00 06 00 01 04 00 00 00 00")
                + TCP_MASKED + PAYLOAD)
    result = check(frame(ethernet(0x86DD, packet)), expected, IPV6)
    assert segments(result) == [(1, 40), (5, 8), (5, 8), (6, 20)]


def test_vxlan_flags_are_not_checked():
    tunnel = udp(vxlan(ethernet(0x0800, ip4_tcp()), flags=0x00), sport=0xC000, dport=4789)
    packet = ipv4(17, tunnel, src=OUTER4_SRC, dst=OUTER4_DST)
    check(frame(ethernet(0x0800, packet)), IP4_TCP_STRING, TUNNEL1)


def test_inner_ethernet_gets_its_own_two_tags():
    inner = ethernet(0x0800, ip4_tcp(), tags=(0x8100, 0x8100))
    tunnel = udp(vxlan(inner), sport=0xC000, dport=4789)
    packet = ipv4(17, tunnel, src=OUTER4_SRC, dst=OUTER4_DST)
    result = check(frame(ethernet(0x0800, packet, tags=(0x88A8, 0x8100))), IP4_TCP_STRING,
                   TUNNEL1)
    assert result.start == 22 + 20 + 8 + 8 + 22


def test_frame_end_follows_the_saturated_length():
    payload = bytes(i & 0xFF for i in range(16400 - 4 - 14 - 40 - 20))
    data = frame(ethernet(0x86DD, ipv6(6, tcp(payload), payload_length=0)))
    assert len(data) == 16400
    string, result = run(data)
    assert result.ip_end == 16383 - 4
    assert result.flags == IPV6
    assert string == ip6_masked("00 00 06 00") + TCP_MASKED + payload[:64]
