import hashlib
import os
import subprocess
import sys
from pathlib import Path

import pytest

from ipd import cases, config, expect, gen, parser, record
from packets import (OUTER4_DST, OUTER4_SRC, OUTER6_DST, OUTER6_SRC, PAYLOAD8, ethernet, extension, frame, geneve,
                     gre, h, ip4_tcp, ip6_tcp, ipv4, ipv6, mpls, udp, vxlan)
from support import (HDR_TRUNC, IPV6, NO_L4, TOO_DEEP, TRUNCATED, TUNNEL1, TUNNEL2, check, flag_text, make_bank,
                     run)
from test_parser import IP4_MASKED, IP4_TCP_RAW, IP4_TCP_STRING, IP6_TCP_STRING

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases"

GENEVE_PORT = 6081
GENEVE_BANK = make_bank(geneve_port=GENEVE_PORT, geneve_enable=True)
SHARED_BANK = make_bank(geneve_port=4789, geneve_enable=True)
UDP_SEGMENTS = [(0, 20), (7, 8)]


def geneve_frame(inner, protocol=0x6558, options=b"", port=GENEVE_PORT, outer6=False, cut=None, **fields):
    tunnel = udp(geneve(inner, protocol, options, **fields), sport=0xC000, dport=port)
    if outer6:
        data = ethernet(0x86DD, ipv6(17, tunnel, src=OUTER6_SRC, dst=OUTER6_DST))
    else:
        data = ethernet(0x0800, ipv4(17, tunnel, src=OUTER4_SRC, dst=OUTER4_DST))
    if cut is not None:
        assert cut >= 60
        data = data[:cut]
    return frame(data)


def inner_ethernet():
    return ethernet(0x0800, ip4_tcp())


def option_bytes(count, fill=0x5A):
    return bytes([fill]) * count


def segments(result):
    return [tuple(segment) for segment in result.segments]


# RECOGNITION (Parsing, step 6)

def test_inner_ethernet():
    result = check(geneve_frame(inner_ethernet()), IP4_TCP_STRING, TUNNEL1, GENEVE_BANK)
    assert result.start == 14 + 20 + 8 + 8 + 14
    assert result.level == 1


@pytest.mark.parametrize("protocol, inner, expected, flags", [(0x0800, ip4_tcp(), IP4_TCP_STRING, TUNNEL1),
                                                              (0x86DD, ip6_tcp(), IP6_TCP_STRING, IPV6 | TUNNEL1)])
def test_inner_ip(protocol, inner, expected, flags):
    result = check(geneve_frame(inner, protocol), expected, flags, GENEVE_BANK)
    assert result.start == 14 + 20 + 8 + 8


def test_outer_ipv6():
    result = check(geneve_frame(inner_ethernet(), outer6=True), IP4_TCP_STRING, TUNNEL1, GENEVE_BANK)
    assert result.start == 14 + 40 + 8 + 8 + 14


def test_inner_ethernet_gets_its_own_tags_and_labels():
    inner = ethernet(0x8847, mpls([16, 17, 18, 19], ip4_tcp()), tags=(0x88A8, 0x8100))
    result = check(geneve_frame(inner, options=option_bytes(8)), IP4_TCP_STRING, TUNNEL1, GENEVE_BANK)
    assert result.start == 50 + 8 + 22 + 16


@pytest.mark.parametrize("fields", [dict(oam=True), dict(critical=True), dict(oam=True, critical=True),
                                    dict(vni=0xFFFFFF), dict(vni=0)])
def test_header_bits_and_vni_are_not_digested(fields):
    check(geneve_frame(inner_ethernet(), options=option_bytes(12), **fields), IP4_TCP_STRING, TUNNEL1, GENEVE_BANK)


@pytest.mark.parametrize("options", [option_bytes(4, 0), option_bytes(4, 0xFF), h("01 02 83 01 de ad be ef"),
                                     h("ff ff ff 1f") + option_bytes(124, 0x11)])
def test_option_contents_are_not_examined(options):
    result = check(geneve_frame(inner_ethernet(), options=options), IP4_TCP_STRING, TUNNEL1, GENEVE_BANK)
    assert result.start == 64 + len(options)


# The inner header is read where Opt Len puts it, whatever the option TLVs say. A header
# that claims fewer or more words than it carries leaves the walk on option or IP bytes.
@pytest.mark.parametrize("words, carried", [(1, 4), (3, 12), (1, 8), (3, 8)])
def test_option_length_comes_from_the_header(words, carried):
    data = geneve_frame(ip4_tcp(), 0x0800, option_bytes(carried), option_words=words)
    _, result = run(data, GENEVE_BANK)
    if 4 * words == carried:
        expected = (flag_text(TUNNEL1), 14 + 20 + 8 + 8 + carried)
    else:
        expected = (flag_text(NO_L4), 14)
    assert (flag_text(result.flags), result.start) == expected


# OPTION LENGTHS AND THE BYTE 256 LIMIT (GENEVE options and byte 256)

INNER = {"ethernet": (0x6558, inner_ethernet, 14, 20), "ipv4": (0x0800, ip4_tcp, 0, 20),
         "ipv6": (0x86DD, ip6_tcp, 0, 40)}


@pytest.mark.parametrize("kind", list(INNER))
@pytest.mark.parametrize("length", range(0, 256, 4))
def test_option_lengths(kind, length):
    protocol, make_inner, ethernet_bytes, ip_bytes = INNER[kind]
    ip_start = 14 + 20 + 8 + 8 + length + ethernet_bytes
    _, result = run(geneve_frame(make_inner(), protocol, option_bytes(length)), GENEVE_BANK)
    ipv6_flag = IPV6 if ip_bytes == 40 else 0
    if ip_start + ip_bytes + 20 <= 256:
        expected = (ipv6_flag | TUNNEL1, ip_start)
    elif ip_start + ip_bytes <= 256:
        expected = (ipv6_flag | TUNNEL1 | TOO_DEEP | NO_L4, ip_start)
    else:
        expected = (TOO_DEEP | NO_L4, 14)
    assert (flag_text(result.flags), result.start) == (flag_text(expected[0]), expected[1])


# The largest option lengths that keep TCP within byte 256 behind an outer IPv4 header
@pytest.mark.parametrize("kind, largest", [("ethernet", 152), ("ipv4", 164), ("ipv6", 144)])
def test_largest_option_length(kind, largest):
    protocol, make_inner, _, _ = INNER[kind]
    inside = run(geneve_frame(make_inner(), protocol, option_bytes(largest)), GENEVE_BANK)[1]
    past = run(geneve_frame(make_inner(), protocol, option_bytes(largest + 4)), GENEVE_BANK)[1]
    assert 252 < inside.payload_start <= 256
    assert not inside.flags & TOO_DEEP
    assert past.flags & TOO_DEEP and past.flags & NO_L4 and past.flags & TUNNEL1


def test_transport_past_256_keeps_the_inner_ip_header():
    data = geneve_frame(inner_ethernet(), options=option_bytes(156))
    check(data, IP4_MASKED + IP4_TCP_RAW[20:], TUNNEL1 | TOO_DEEP | NO_L4, GENEVE_BANK)


# NOT DECAPSULATED

@pytest.mark.parametrize("version", [1, 2, 3])
def test_version_other_than_zero_is_plain_udp(version):
    _, result = run(geneve_frame(inner_ethernet(), options=option_bytes(4), version=version), GENEVE_BANK)
    assert (flag_text(result.flags), result.start, segments(result)) == ("0", 14, UDP_SEGMENTS)


@pytest.mark.parametrize("protocol", [0x0000, 0x0806, 0x6559, 0x8847, 0x88B5, 0x0801])
def test_unknown_protocol_type_is_plain_udp(protocol):
    _, result = run(geneve_frame(inner_ethernet(), protocol, option_bytes(8)), GENEVE_BANK)
    assert (flag_text(result.flags), result.start, segments(result)) == ("0", 14, UDP_SEGMENTS)


@pytest.mark.parametrize("bank", [make_bank(), make_bank(geneve_port=GENEVE_PORT),
                                  make_bank(geneve_port=GENEVE_PORT + 1, geneve_enable=True)],
                         ids=["default", "port_without_enable", "other_port"])
def test_off_or_other_port_is_plain_udp(bank):
    _, result = run(geneve_frame(inner_ethernet()), bank)
    assert (flag_text(result.flags), result.start, segments(result)) == ("0", 14, UDP_SEGMENTS)


def test_inner_ethernet_without_ip():
    _, result = run(geneve_frame(ethernet(0x0806, bytes(28))), GENEVE_BANK)
    assert (flag_text(result.flags), result.start, segments(result)) == (flag_text(NO_L4), 14, [(0, 20)])


# VXLAN FIRST (Parse details)

def test_vxlan_decides_on_a_shared_port():
    data = frame(ethernet(0x0800, ipv4(17, udp(vxlan(inner_ethernet()), sport=0xC000, dport=4789),
                                       src=OUTER4_SRC, dst=OUTER4_DST)))
    assert check(data, IP4_TCP_STRING, TUNNEL1, SHARED_BANK).start == 64


# Read as VXLAN, these headers put the inner Ethernet header on option or IP bytes, where no IP type is found.
@pytest.mark.parametrize("protocol, inner, options", [(0x6558, inner_ethernet(), option_bytes(8, 0)),
                                                      (0x0800, ip4_tcp(), b""),
                                                      (0x86DD, ip6_tcp(), option_bytes(4, 0))])
def test_geneve_header_on_a_shared_port_is_read_as_vxlan(protocol, inner, options):
    data = geneve_frame(inner, protocol, options, port=4789)
    _, result = run(data, SHARED_BANK)
    assert (flag_text(result.flags), result.start) == (flag_text(NO_L4), 14)
    assert run(geneve_frame(inner, protocol, options), GENEVE_BANK)[1].flags & TUNNEL1


def test_geneve_without_options_reads_the_same_as_vxlan():
    data = geneve_frame(inner_ethernet(), port=4789)
    assert check(data, IP4_TCP_STRING, TUNNEL1, SHARED_BANK).start == 64


# ORDER OF CHECKS (Parse details)

def third_level_frame(inner_header, cut=None):
    middle = ipv4(17, udp(inner_header, sport=0xC000, dport=GENEVE_PORT), src=OUTER4_DST, dst=OUTER4_SRC)
    packet = ipv4(4, ipv4(4, middle, src=OUTER4_SRC, dst=OUTER4_DST), src=OUTER4_SRC, dst=OUTER4_DST)
    data = ethernet(0x0800, packet)
    return frame(data if cut is None else data[:cut])


def test_order_1_count_limit_before_the_fixed_part():
    # GENEVE starts at 82 and the frame ends at 86, yet only the depth is flagged
    data = third_level_frame(geneve(inner_ethernet(), version=1), cut=86)
    _, result = run(data, GENEVE_BANK)
    assert flag_text(result.flags) == flag_text(TUNNEL1 | TUNNEL2 | TOO_DEEP | TRUNCATED | NO_L4)
    assert result.level == 2


def test_order_2_fixed_part_before_identity():
    data = geneve_frame(inner_ethernet(), options=option_bytes(16), outer6=True, cut=66, version=1)
    _, result = run(data, GENEVE_BANK)
    assert flag_text(result.flags) == flag_text(IPV6 | HDR_TRUNC | TRUNCATED | NO_L4)
    assert segments(result) == [(1, 40)]


# The frame ends in each field of the fixed part, from Opt Len to the reserved byte.
@pytest.mark.parametrize("end", range(63, 70))
@pytest.mark.parametrize("version", [0, 1])
def test_cut_in_each_fixed_field(end, version):
    data = geneve_frame(inner_ethernet(), options=option_bytes(16), outer6=True, cut=end, version=version)
    _, result = run(data, GENEVE_BANK)
    assert flag_text(result.flags) == flag_text(IPV6 | HDR_TRUNC | TRUNCATED | NO_L4)


def test_order_2_fixed_part_past_256_before_identity():
    tunnel = udp(geneve(inner_ethernet(), version=1), sport=0xC000, dport=GENEVE_PORT)
    packet = ipv6(0, extension(60, bytes(94), extension(17, bytes(94), tunnel)), src=OUTER6_SRC, dst=OUTER6_DST)
    _, result = run(frame(ethernet(0x86DD, packet)), GENEVE_BANK)
    assert flag_text(result.flags) == flag_text(IPV6 | TOO_DEEP | NO_L4)
    assert result.payload_start == 14 + 40 + 192


def test_order_3_identity_before_the_whole_header():
    cut = geneve_frame(inner_ethernet(), options=option_bytes(16), outer6=True, cut=78, version=1)
    _, result = run(cut, GENEVE_BANK)
    assert (flag_text(result.flags), segments(result)) == (flag_text(IPV6 | TRUNCATED), [(1, 40), (7, 8)])

    deep = geneve_frame(inner_ethernet(), 0x8847, option_bytes(252))
    _, result = run(deep, GENEVE_BANK)
    assert (flag_text(result.flags), segments(result)) == ("0", UDP_SEGMENTS)


def test_order_4_whole_header_before_the_inner_header():
    cut = geneve_frame(inner_ethernet(), options=option_bytes(16), outer6=True, cut=78)
    assert flag_text(run(cut, GENEVE_BANK)[1].flags) == flag_text(IPV6 | HDR_TRUNC | TRUNCATED | NO_L4)

    deep = geneve_frame(inner_ethernet(), options=option_bytes(208))
    _, result = run(deep, GENEVE_BANK)
    assert (flag_text(result.flags), result.start) == (flag_text(TOO_DEEP | NO_L4), 14)


@pytest.mark.parametrize("protocol, inner, options, cut", [(0x6558, inner_ethernet(), 16, 92),
                                                           (0x6558, inner_ethernet(), 16, 110),
                                                           (0x0800, ip4_tcp(), 16, 96),
                                                           (0x86DD, ip6_tcp(), 16, 110)])
def test_order_5_fixed_part_of_the_inner_header(protocol, inner, options, cut):
    data = geneve_frame(inner, protocol, option_bytes(options), outer6=True, cut=cut)
    _, result = run(data, GENEVE_BANK)
    assert (flag_text(result.flags), result.start) == (flag_text(IPV6 | HDR_TRUNC | TRUNCATED | NO_L4), 14)


def test_inner_ethernet_past_256():
    _, result = run(geneve_frame(inner_ethernet(), options=option_bytes(196)), GENEVE_BANK)
    assert (flag_text(result.flags), result.start) == (flag_text(TOO_DEEP | NO_L4), 14)


# LEVELS

def vxlan_udp(inner):
    return udp(vxlan(inner), sport=0xC000, dport=4789)


def geneve_udp(inner, protocol=0x6558, options=b""):
    return udp(geneve(inner, protocol, options), sport=0xC000, dport=GENEVE_PORT)


SECOND_LEVEL = {
    "geneve_vxlan": lambda: ipv4(17, geneve_udp(ipv4(17, vxlan_udp(inner_ethernet())), 0x0800, option_bytes(8))),
    "vxlan_geneve": lambda: ipv4(17, vxlan_udp(ethernet(0x86DD, ipv6(17, geneve_udp(inner_ethernet()))))),
    "geneve_gre": lambda: ipv4(17, geneve_udp(ethernet(0x0800, ipv4(47, gre(0x0800, ip4_tcp()))))),
    "gre_geneve": lambda: ipv4(47, gre(0x0800, ipv4(17, geneve_udp(ip4_tcp(), 0x0800)), key=True)),
    "geneve_ipip": lambda: ipv4(17, geneve_udp(ipv6(4, ip4_tcp()), 0x86DD)),
    "ipip_geneve": lambda: ipv4(41, ipv6(17, geneve_udp(inner_ethernet(), options=option_bytes(4)))),
    "geneve_geneve": lambda: ipv4(17, geneve_udp(ipv4(17, geneve_udp(ip4_tcp(), 0x0800)), 0x0800)),
}


@pytest.mark.parametrize("name", list(SECOND_LEVEL))
def test_second_level(name):
    result = check(frame(ethernet(0x0800, SECOND_LEVEL[name]())), IP4_TCP_STRING, TUNNEL1 | TUNNEL2, GENEVE_BANK)
    assert result.level == 2


THIRD_LEVEL = {
    "geneve_third": lambda: ipv4(41, ipv6(4, ipv4(17, geneve_udp(inner_ethernet())))),
    "geneve_first": lambda: ipv4(17, geneve_udp(ipv4(47, gre(0x0800, ipv4(4, ip4_tcp()))), 0x0800)),
    "geneve_middle": lambda: ipv4(17, vxlan_udp(ethernet(0x0800, ipv4(17, geneve_udp(ipv4(4, ip4_tcp()), 0x0800))))),
    "geneve_third_version_1": lambda: ipv4(4, ipv4(4, ipv4(17, udp(geneve(ip4_tcp(), 0x0800, version=1),
                                                                   dport=GENEVE_PORT)))),
}


@pytest.mark.parametrize("name", list(THIRD_LEVEL))
def test_third_level_is_too_deep(name):
    _, result = run(frame(ethernet(0x0800, THIRD_LEVEL[name]())), GENEVE_BANK)
    assert flag_text(result.flags) == flag_text(TUNNEL1 | TUNNEL2 | TOO_DEEP | NO_L4)


def test_version_1_at_the_second_level_is_plain_udp():
    packet = ipv6(4, ipv4(17, udp(geneve(inner_ethernet(), version=1), dport=GENEVE_PORT)),
                  src=OUTER6_SRC, dst=OUTER6_DST)
    _, result = run(frame(ethernet(0x86DD, packet)), GENEVE_BANK)
    assert (flag_text(result.flags), segments(result)) == (flag_text(TUNNEL1), UDP_SEGMENTS)


def test_key_equals_the_vxlan_copy():
    tunnelled = 1 << 17
    vxlan_copy = frame(ethernet(0x0800, ipv4(17, vxlan_udp(inner_ethernet()), src=OUTER4_SRC, dst=OUTER4_DST)))
    geneve_key = run(geneve_frame(inner_ethernet(), options=option_bytes(20)), GENEVE_BANK)[1].key
    assert geneve_key == run(vxlan_copy, GENEVE_BANK)[1].key
    assert geneve_key & tunnelled
    assert geneve_key == run(frame(ethernet(0x0800, ip4_tcp())), GENEVE_BANK)[1].key | tunnelled


# THE GENEVE SUITE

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


def suite_bank(name):
    words = config.bank_to_words(config.default_bank())
    words[6] = 1 << 16 | (GENEVE_PORT if name in ("geneve", "geneve_outer") else 4789)
    return config.bank_from_words(words)


def test_suite_header_and_size():
    lines = (CASES / "geneve.frames").read_text().splitlines()
    assert lines[0] == cases.GENERATED_LINE
    assert len(suite_cases("geneve")) <= 200
    assert len(suite_cases("geneve_shared")) <= 10
    assert len(suite_cases("geneve_outer")) <= 120


def test_every_group_gives_one_digest_and_moves_through_geneve():
    bank = suite_bank("geneve")
    default = config.default_bank()
    groups = mutation_groups("geneve")
    assert len(groups) >= 8
    for group, members in groups.items():
        assert len(members) == 8, group
        digests = set()
        through_geneve = 0
        for case in members:
            details = record.digest(case.frame, bank)
            assert not details.result.flags & (TOO_DEEP | HDR_TRUNC | TRUNCATED | NO_L4), f"{group}/{case.variant}"
            digests.add((details.crc, details.hash))
            through_geneve += record.digest(case.frame, default).result.start != details.result.start
        assert len(digests) == 1, f"{group}: {len(digests)} digests"
        assert through_geneve >= 3, f"{group}: {through_geneve} copies need GENEVE"


def test_copies_at_the_limit_and_past_it():
    bank = suite_bank("geneve")
    past = {case.variant: case for case in suite_cases("geneve") if case.group == "edge_geneve_limit"}
    seen = set()
    for group, members in mutation_groups("geneve").items():
        reference = record.digest(members[0].frame, bank)
        for case in members:
            if not case.variant.endswith("_limit"):
                continue
            inside = record.digest(case.frame, bank).result
            assert 252 < inside.payload_start <= 256, f"{group}/{case.variant}"
            kind = "eth" if "_eth_" in case.variant else "ip"
            partner = [name for name in past if name.startswith(f"{group}_{kind}_opt")]
            assert len(partner) == 1, f"{group}/{case.variant}: {partner}"
            seen.add(partner[0])
            beyond = record.digest(past[partner[0]].frame, bank)
            assert beyond.result.flags & TOO_DEEP and beyond.result.flags & NO_L4, partner[0]
            assert (beyond.crc, beyond.hash) != (reference.crc, reference.hash), partner[0]
    assert seen == set(past)
    assert len(seen) >= 10


def test_every_group_moves_between_plain_vxlan_and_geneve():
    bank = suite_bank("geneve")
    vxlan_off = suite_bank("geneve")
    vxlan_off.vxlan_port = 0
    geneve_off = config.default_bank()
    for group, members in mutation_groups("geneve").items():
        kinds = set()
        for case in members:
            result = record.digest(case.frame, bank).result
            start = result.start
            if result.level == 0:
                kinds.add("plain")
            if record.digest(case.frame, vxlan_off).result.start != start:
                kinds.add("vxlan")
            if record.digest(case.frame, geneve_off).result.start != start:
                kinds.add("geneve")
        assert kinds == {"plain", "vxlan", "geneve"}, group


def first_geneve_header(data):
    if data[12:14] == b"\x08\x00" and data[23] == 17:
        udp_start = 14 + (data[14] & 15) * 4
    elif data[12:14] == b"\x86\xdd" and data[20] == 17:
        udp_start = 54
    else:
        return None
    if int.from_bytes(data[udp_start + 2:udp_start + 4], "big") != GENEVE_PORT:
        return None
    start = udp_start + 8
    return int.from_bytes(data[start + 4:start + 7], "big"), data[start + 8:start + 8 + 4 * (data[start] & 0x3F)]


def test_geneve_copies_change_vni_and_options():
    for group, members in mutation_groups("geneve").items():
        headers = [first_geneve_header(case.frame) for case in members]
        headers = [header for header in headers if header is not None]
        assert len({vni for vni, _ in headers}) == len(headers) >= 3, group
        options = [option for _, option in headers if option]
        assert len(set(options)) == len(options) >= 2, group


# Each tunnel that the walk enters, outermost first
class TunnelWalk(parser._Walk):
    def __init__(self, frame, vxlan_port, geneve_port):
        super().__init__(frame, vxlan_port, geneve_port)
        self.tunnels = []
        self.geneve_headers = []

    def transport(self, offset, protocol, level):
        if protocol == 17 and self.fits(offset, 8) and self.u16(offset + 2) == self.vxlan_port:
            self.tunnels.append("vxlan")
        elif protocol in (4, 41):
            self.tunnels.append("ipip")
        super().transport(offset, protocol, level)

    def geneve(self, offset, level):
        index = len(self.tunnels)
        self.tunnels.append("geneve")
        taken = super().geneve(offset, level)
        if not taken:
            del self.tunnels[index]
        if len(self.data) >= offset + 4:
            first = self.data[offset]
            self.geneve_headers.append((level, first >> 6, self.u16(offset + 2), 4 * (first & 0x3F), taken))
        return taken

    def gre(self, offset, level):
        self.tunnels.append("gre")
        super().gre(offset, level)


def walk_suite(name):
    bank = suite_bank(name)
    walks = []
    for case in suite_cases(name):
        walk = TunnelWalk(case.frame, bank.vxlan_port, bank.geneve)
        walk.ethernet(0, 0)
        walks.append((case, walk, record.digest(case.frame, bank).result))
    return walks


def test_suite_covers_every_geneve_header():
    headers = [header for _, walk, _ in walk_suite("geneve") for header in walk.geneve_headers]
    decapsulated = [header for header in headers if header[4]]
    assert {length for _, version, _, length, _ in decapsulated if version == 0} >= set(range(0, 253, 4))
    assert {kind for _, version, kind, _, _ in decapsulated if version == 0} >= {0x6558, 0x0800, 0x86DD}
    assert {level for level, *_ in decapsulated} >= {0, 1}
    assert any(kind not in (0x6558, 0x0800, 0x86DD) and not taken for _, version, kind, _, taken in headers
               if version == 0)
    assert any(version and not taken for _, version, _, _, taken in headers)


def test_suite_puts_geneve_under_and_over_every_tunnel():
    pairs = set()
    third_levels = set()
    for _, walk, result in walk_suite("geneve"):
        if result.level == 2 and not result.flags & TOO_DEEP and len(walk.tunnels) == 2:
            pairs.add(tuple(walk.tunnels))
        if result.flags & TOO_DEEP and result.level == 2 and "geneve" in walk.tunnels:
            third_levels.add(walk.tunnels.index("geneve"))
    for other in ("vxlan", "gre", "ipip", "geneve"):
        assert ("geneve", other) in pairs and (other, "geneve") in pairs, other
    assert third_levels == {0, 1, 2}


@pytest.mark.parametrize("name", ["geneve", "geneve_shared", "geneve_outer"])
def test_suite_edges_match_the_generator(name):
    built, expected = gen.build_suite(name)
    assert [(case.group, case.variant, case.frame) for case in built] == \
        [(case.group, case.variant, case.frame) for case in suite_cases(name)]
    assert gen.check_edges(built, expected, suite_bank(name)) == []


def test_a_wrong_expectation_is_caught():
    built, expected = gen.build_suite("geneve")
    key = ("edge_geneve_cut", "options_version_1")
    expected[key].flags |= HDR_TRUNC
    failures = gen.check_edges(built, expected, suite_bank("geneve"))
    assert len(failures) == 1 and "options_version_1" in failures[0]


def test_generator_groups_fail_on_a_bank_without_geneve():
    assert gen.check_groups(str(CASES / "geneve.frames"), config.default_bank())


# OUTER TAGS, LABELS AND IPV6 (GENEVE options and byte 256)
# The largest option lengths of the interface note's table for a 20-byte TCP header, transport
# digested whole and inner IP kept, behind an untagged outer Ethernet header
NOTE_LIMITS = {
    ("eth_v4_tcp", "v4"): (152, 172), ("eth_v6_tcp", "v4"): (132, 152), ("ip4_tcp", "v4"): (164, 184),
    ("ip6_tcp", "v4"): (144, 164), ("eth_v4_tcp", "v6"): (132, 152), ("eth_v6_tcp", "v6"): (112, 132),
    ("ip4_tcp", "v6"): (144, 164), ("ip6_tcp", "v6"): (124, 144),
}


def outer_frame(base, outer, options):
    tpids, labels, outer6 = gen.GENEVE_OUTERS[outer]
    ethernet_inner, version = gen.GENEVE_OUTER_BASES[base]
    inner = ip4_tcp() if version == 4 else ip6_tcp()
    protocol = 0x6558 if ethernet_inner else (0x0800 if version == 4 else 0x86DD)
    if ethernet_inner:
        inner = ethernet(0x0800 if version == 4 else 0x86DD, inner)
    tunnel = udp(geneve(inner, protocol, option_bytes(options)), sport=0xC000, dport=GENEVE_PORT)
    if outer6:
        network, ethertype = ipv6(17, tunnel, src=OUTER6_SRC, dst=OUTER6_DST), 0x86DD
    else:
        network, ethertype = ipv4(17, tunnel, src=OUTER4_SRC, dst=OUTER4_DST), 0x0800
    if labels:
        network, ethertype = mpls([100 + label for label in range(labels)], network), 0x8847
    return frame(ethernet(ethertype, network, tags=tpids))


# The model alone finds both limits by walking every option length.
def model_limits(base, outer):
    whole = kept = None
    for options in range(0, 253, 4):
        flags = run(outer_frame(base, outer, options), GENEVE_BANK)[1].flags
        if not flags & TOO_DEEP:
            whole = options
        if flags & TUNNEL1:
            kept = options
    return whole, kept


@pytest.mark.parametrize("base", list(gen.GENEVE_OUTER_BASES))
def test_outer_limits_follow_the_interface_note(base):
    ethernet_inner, version = gen.GENEVE_OUTER_BASES[base]
    limits = {outer: model_limits(base, outer) for outer in gen.GENEVE_OUTERS}
    for outer in ("v4", "v6"):
        assert limits[outer] == NOTE_LIMITS[(base, outer)], outer
    moved = {"vlan1_v4": ("v4", 4), "vlan2_v4": ("v4", 8), "mpls1_v4": ("v4", 4), "mpls4_v4": ("v4", 16),
             "vlan2_mpls4_v6": ("v6", 24)}
    for outer, (reference, by) in moved.items():
        assert limits[outer] == tuple(limit - by for limit in limits[reference]), outer

    # The generator's own arithmetic gives the same limits.
    maker = gen.Maker(0)
    packet = gen._v4(maker, gen._tcp(maker, 8)) if version == 4 else gen._v6(maker, gen._tcp(maker, 8))
    for outer, limit in limits.items():
        assert gen.outer_limits(outer, ethernet_inner, packet) == limit, outer


def test_outer_copies_at_the_limit_and_past_it():
    bank = suite_bank("geneve_outer")
    groups = mutation_groups("geneve_outer")
    edges = {case.variant: case for case in suite_cases("geneve_outer") if case.group == "edge_geneve_outer"}
    assert set(groups) == {f"outer_{base}" for base in gen.GENEVE_OUTER_BASES}
    seen = set()
    for base in gen.GENEVE_OUTER_BASES:
        members = {case.variant: case for case in groups[f"outer_{base}"]}
        plain = record.digest(members.pop("plain").frame, bank)
        assert plain.result.level == 0
        for outer in gen.GENEVE_OUTERS:
            whole, kept = model_limits(base, outer)
            copy = members.pop(f"{outer}_opt{whole}")
            inside = record.digest(copy.frame, bank)
            assert (inside.crc, inside.hash) == (plain.crc, plain.hash), f"{base}/{outer}"
            assert inside.result.level == 1 and 252 < inside.result.payload_start <= 256, f"{base}/{outer}"
            for options, level in ((whole + 4, 1), (kept, 1), (kept + 4, 0)):
                name = f"{base}_{outer}_opt{options}"
                beyond = record.digest(edges[name].frame, bank)
                assert beyond.result.flags & TOO_DEEP and beyond.result.flags & NO_L4, name
                assert beyond.result.level == level, name
                assert (beyond.crc, beyond.hash) != (plain.crc, plain.hash), name
                seen.add(name)
        assert not members, f"{base}: {sorted(members)}"
    assert seen == set(edges)


# RELEASE 1.0 RECORDS (a bank with word 0x006 at zero)
# Each value is sha256sum of the output of `PYTHONPATH=model python3 -m ipd.expect --bank default.bank
# --bank-index 0 --frames <suite>` run in a checkout of release 1.0, default.bank written by its ipd.config.
RELEASE_1_0 = {
    "mutations": "7d2c6d8dab3ff9460c1d8c99d5cb75a505c9604708bd434bb150aefea91c082c",
    "edge": "6d8fb22efff9094200794053fb25a8b1376bb62268fb9f8165da74218cfbc66b",
    "short": "0d9d9bb677d0458a19a0bcbee99ba8111743ac6017b35a8d403ad88c18f32b5a",
    "vxlan8472": "5a3083607b98bff1bbfe9e16d46f32df134bf82929eb70f8621d1b5af92fc49c",
    "functional/stacks": "74edfeb46bd37a3cfbc32df1909a02d2ad50dbb7342b519536532bd1af811e11",
    "geneve": "aae1bdd44a77b22d74fc276d541c84ab921fc911899389de647f4ad98705d488",
    "geneve_shared": "47e7b521c839048bb2416c3ffdf7d3a47c0cc7e281d0f7ddb02ecbd9dce15c45",
    "geneve_outer": "1bb12f5dc8090ba08adf47380444d83783d302fcdd37e656a840d2d217462a21",
}


def expect_fingerprint(suite, bank):
    lines = [expect.expect_line(case, bank, 0, 0) for case in suite_cases(suite)]
    return hashlib.sha256(("\n".join(lines) + "\n").encode("ascii")).hexdigest()


@pytest.mark.parametrize("word", [0, GENEVE_PORT], ids=["zero", "port_without_enable"])
@pytest.mark.parametrize("suite", list(RELEASE_1_0))
def test_release_1_0_records(suite, word):
    words = config.bank_to_words(config.default_bank())
    assert words[6] == 0
    words[6] = word
    assert expect_fingerprint(suite, config.bank_from_words(words)) == RELEASE_1_0[suite]


def test_release_1_0_records_through_the_command(tmp_path):
    bank_file = tmp_path / "default.bank"
    out = tmp_path / "geneve.expect"
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    subprocess.run([sys.executable, "-m", "ipd.config", "--out", str(bank_file)], cwd=ROOT, env=environment,
                   check=True, timeout=120)
    subprocess.run([sys.executable, "-m", "ipd.expect", "--bank", str(bank_file), "--bank-index", "0",
                    "--frames", str(CASES / "geneve.frames"), "--out", str(out)], cwd=ROOT, env=environment,
                   check=True, timeout=300)
    assert hashlib.sha256(out.read_bytes()).hexdigest() == RELEASE_1_0["geneve"]


def test_geneve_bank_changes_the_geneve_records():
    assert expect_fingerprint("geneve", suite_bank("geneve")) != RELEASE_1_0["geneve"]
    assert expect_fingerprint("mutations", suite_bank("geneve")) == RELEASE_1_0["mutations"]
