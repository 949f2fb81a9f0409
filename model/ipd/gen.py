import argparse
import copy
import os
import random
import sys

from .cases import Case, format_frames, read_frames
from .config import (GENEVE_PORT, SERVICE_ETHERNET_IP, SERVICE_MPLS_GRE, SERVICE_PSEUDOWIRE, SERVICES_ALL, Bank,
                     default_bank)
from .packet import (Ethernet, Extension, Fragment, Geneve, Gre, Icmp, Icmpv6, Ipv4, Ipv6, Mpls, Pseudowire, Raw,
                     SegmentRouting, Tcp, Udp, Vxlan, frame_bytes)
from .parser import HEADER_LIMIT, flag_names, flag_value
from .record import digest, digest_frame, frame_status

SUITES = ("mutations", "vxlan8472", "edge", "short", "geneve", "geneve_shared", "geneve_outer", "carrier",
          "carrier_edge", "carrier_off", "carrier_off_pw", "carrier_off_eoip", "carrier_off_mog")
SEEDS = {"mutations": 1, "vxlan8472": 2, "edge": 3, "short": 4, "geneve": 6, "geneve_shared": 7, "geneve_outer": 8,
         "carrier": 9, "carrier_edge": 10, "carrier_off": 11, "carrier_off_pw": 12, "carrier_off_eoip": 13,
         "carrier_off_mog": 14}
SIZE_LIMIT = 2_000_000
EXCEPTIONS = flag_value("NO_IP", "TOO_DEEP", "HDR_TRUNC", "TRUNCATED", "IPLEN_BAD")


def suite_bank(suite: str) -> Bank:
    bank = default_bank()
    if suite == "vxlan8472":
        bank.vxlan_port = 8472
    elif suite in ("geneve", "geneve_outer"):
        bank.geneve_port, bank.geneve_enable = GENEVE_PORT, True
    elif suite == "geneve_shared":
        bank.geneve_port, bank.geneve_enable = bank.vxlan_port, True
    elif suite in CARRIER_SERVICES:
        bank.geneve_port, bank.geneve_enable = GENEVE_PORT, True
        bank.services = CARRIER_SERVICES[suite]
    return bank


# RANDOM FIELDS
class Maker:
    def __init__(self, seed: int):
        self.rng = random.Random(seed)

    def mac(self) -> bytes:
        first = self.rng.randrange(256) & 0xFC | 0x02
        return bytes([first]) + bytes(self.rng.randrange(256) for _ in range(5))

    def v4(self) -> int:
        return 10 << 24 | self.rng.randrange(1 << 24)

    def v6(self) -> int:
        return 0x20010DB8 << 96 | self.rng.randrange(1 << 96)

    def data(self, count: int) -> bytes:
        return bytes(self.rng.randrange(256) for _ in range(count))

    def port(self) -> int:
        return self.rng.randrange(1024, 65536)

    def ethernet(self, payload, vlans=(), labels=(), ethertype=None) -> Ethernet:
        return Ethernet(self.mac(), self.mac(), payload, vlans=list(vlans), labels=list(labels),
                        ethertype=ethertype)

    def vlans(self, *tpids: int) -> list:
        return [(tpid, self.rng.randrange(1, 4095)) for tpid in tpids]

    def labels(self, count: int) -> list:
        return [self.rng.randrange(16, 1 << 20) for _ in range(count)]

    def outer4(self, payload) -> Ipv4:
        return Ipv4(self.v4(), self.v4(), payload, ttl=self.rng.randrange(2, 256),
                    tos=self.rng.randrange(256), identification=self.rng.randrange(65536))

    def outer6(self, payload) -> Ipv6:
        return Ipv6(self.v6(), self.v6(), payload, hop_limit=self.rng.randrange(2, 256),
                    traffic_class=self.rng.randrange(256), flow_label=self.rng.randrange(1 << 20))

    def vxlan(self, inner, port: int, vlans=()) -> Udp:
        return Udp(self.port(), port, Vxlan(self.rng.randrange(1 << 24), self.ethernet(inner, vlans)))

    # Options are TLVs of random class, type and data, up to 124 data bytes each.
    def geneve_options(self, length: int) -> bytes:
        options = b""
        while len(options) < length:
            data = min(length - len(options) - 4, 124)
            options += (self.rng.randrange(1 << 16).to_bytes(2, "big") + bytes([self.rng.randrange(256), data // 4])
                        + self.data(data))
        return options

    def geneve(self, payload, options: int = 0, port: int = GENEVE_PORT, **fields) -> Udp:
        return Udp(self.port(), port, Geneve(self.rng.randrange(1 << 24), payload, self.geneve_options(options),
                                             **fields))

    def gre(self, payload, checksum=False, key=False, sequence=False) -> Gre:
        return Gre(payload, checksum=checksum, key=self.rng.randrange(1 << 32) if key else None,
                   sequence=self.rng.randrange(1 << 32) if sequence else None)

    # CARRIER SERVICES
    def control_word(self, customer) -> Pseudowire:
        return Pseudowire(customer, sequence=self.rng.randrange(1 << 16))

    # The customer frame behind a control word, over MPLS on Ethernet
    def pseudowire(self, customer, labels: int = 1, vlans=()) -> Ethernet:
        return self.ethernet(self.control_word(customer), vlans, self.labels(labels))

    # The destination address is the active segment, entry Segments Left of the list.
    def segment_routing(self, payload, segments: int, extensions=()) -> Ipv6:
        addresses = [self.v6() for _ in range(segments)]
        left = self.rng.randrange(segments)
        packet = self.outer6(payload)
        packet.destination = addresses[left]
        packet.extensions = list(extensions) + [SegmentRouting(addresses, left, self.rng.randrange(1 << 16))]
        return packet

    def mpls_gre(self, payload, labels: int = 1, multicast=False, **fields) -> Gre:
        gre = self.gre(Mpls(self.labels(labels), payload), **fields)
        if multicast:
            gre.protocol_type = 0x8848
        return gre


# BASE PACKETS
SYN_OPTIONS = bytes([2, 4, 0x05, 0xB4, 4, 2, 8, 10]) + bytes(8) + bytes([1, 3, 3, 7])
TIMESTAMP_OPTIONS = bytes([1, 1, 8, 10]) + bytes(8)


def _tcp(m: Maker, data: int, syn=False) -> Tcp:
    if syn:
        return Tcp(m.port(), 443, sequence=m.rng.randrange(1 << 32), flags=0x02, window=64240,
                   options=SYN_OPTIONS)
    return Tcp(m.port(), m.rng.choice((80, 443, 179, 8080)), sequence=m.rng.randrange(1 << 32),
               acknowledgment=m.rng.randrange(1 << 32), window=m.rng.randrange(1024, 65536),
               data=m.data(data))


def _v4(m: Maker, payload, options=b"") -> Ipv4:
    return Ipv4(m.v4(), m.v4(), payload, ttl=64, tos=0, identification=m.rng.randrange(65536),
                options=options)


def _v6(m: Maker, payload, extensions=()) -> Ipv6:
    return Ipv6(m.v6(), m.v6(), payload, hop_limit=64, flow_label=m.rng.randrange(1 << 20),
                extensions=list(extensions))


ROUTER_ALERT = bytes([0x94, 4, 0, 0])
LOOSE_ROUTE = bytes([0x83, 11, 4]) + bytes(8) + bytes([1])  # padded with one NOP

# IPV4 OPTIONS THAT ROUTERS REWRITE
OPTION_END = 0
OPTION_NOP = 1
OPTION_RECORD_ROUTE = 7
OPTION_TIMESTAMP = 68
STAMPS_ONLY = 0
STAMPS_WITH_ADDRESSES = 1


def record_route(slots: int) -> bytes:
    return bytes([OPTION_RECORD_ROUTE, 3 + 4 * slots, 4]) + bytes(4 * slots)


def timestamp(slots: int, kind: int = STAMPS_ONLY) -> bytes:
    entry = 4 if kind == STAMPS_ONLY else 8
    return bytes([OPTION_TIMESTAMP, 4 + entry * slots, 5, kind]) + bytes(entry * slots)

BASES = {
    "v4_tcp": lambda m: _v4(m, _tcp(m, 40)),
    "v4_tcp_syn": lambda m: _v4(m, _tcp(m, 0, syn=True)),
    "v4_tcp_large": lambda m: _v4(m, _tcp(m, 1000)),
    "v4_udp": lambda m: _v4(m, Udp(m.port(), 53, m.data(10))),
    "v4_udp_empty": lambda m: _v4(m, Udp(m.port(), 123)),
    "v4_icmp": lambda m: _v4(m, Icmp(8, 0, m.rng.randrange(1 << 32), m.data(56))),
    "v4_options_tcp": lambda m: _v4(m, Tcp(m.port(), 22, sequence=7, options=TIMESTAMP_OPTIONS,
                                           data=m.data(100)), options=ROUTER_ALERT + LOOSE_ROUTE),
    "v4_options_udp": lambda m: _v4(m, Udp(m.port(), 4500, m.data(300)), options=ROUTER_ALERT),
    "v6_tcp": lambda m: _v6(m, _tcp(m, 60)),
    "v6_tcp_syn": lambda m: _v6(m, _tcp(m, 0, syn=True)),
    "v6_tcp_large": lambda m: _v6(m, _tcp(m, 1200)),
    "v6_udp": lambda m: _v6(m, Udp(m.port(), 443, m.data(200))),
    "v6_icmpv6": lambda m: _v6(m, Icmpv6(128, 0, m.rng.randrange(1 << 32), m.data(32))),
    "v6_hop_udp": lambda m: _v6(m, Udp(m.port(), 547, m.data(24)), [Extension(0, 8)]),
    "v6_routing_tcp": lambda m: _v6(m, _tcp(m, 30), [Extension(43, 24)]),
    "v6_destopt_icmpv6": lambda m: _v6(m, Icmpv6(129, 0, 5, m.data(16)), [Extension(60, 16)]),
    "v6_fragment_udp": lambda m: _v6(m, Udp(m.port(), 5353, m.data(80)),
                                     [Fragment(0, False, m.rng.randrange(1 << 32))]),
    "v6_hop_destopt_tcp": lambda m: _v6(m, Tcp(m.port(), 80, options=TIMESTAMP_OPTIONS, data=m.data(20)),
                                        [Extension(0, 8), Extension(60, 8)]),
    # options that routers rewrite
    "v4_route_udp": lambda m: _v4(m, Udp(m.port(), 161, m.data(40)), options=record_route(9)),
    "v4_stamp_tcp": lambda m: _v4(m, _tcp(m, 50), options=bytes([OPTION_NOP]) + timestamp(4)),
    "v4_route_stamp_icmp": lambda m: _v4(m, Icmp(8, 0, m.rng.randrange(1 << 32), m.data(24)),
                                         options=record_route(4) + timestamp(2, STAMPS_WITH_ADDRESSES)),
}
OPTION_BASES = ("v4_route_udp", "v4_stamp_tcp", "v4_route_stamp_icmp")


# MUTATIONS
def _hop(packet, count=1):
    if isinstance(packet, Ipv4):
        packet.ttl -= count
    else:
        packet.hop_limit -= count
    return packet


def _class(packet, dscp=None, ecn=None):
    value = packet.tos if isinstance(packet, Ipv4) else packet.traffic_class
    if dscp is not None:
        value = dscp << 2 | value & 3
    if ecn is not None:
        value = value & 0xFC | ecn
    if isinstance(packet, Ipv4):
        packet.tos = value
    else:
        packet.traffic_class = value
    return packet


def _forwarded_options(options: bytes, address: int, stamp: int) -> bytes:
    data = bytearray(options)
    index = 0
    while index < len(data) and data[index] != OPTION_END:
        if data[index] == OPTION_NOP:
            index += 1
            continue
        kind, length, pointer = data[index:index + 3]
        if kind == OPTION_RECORD_ROUTE:
            entry = address.to_bytes(4, "big")
        elif kind == OPTION_TIMESTAMP and data[index + 3] & 0x0F == STAMPS_ONLY:
            entry = stamp.to_bytes(4, "big")
        elif kind == OPTION_TIMESTAMP:
            entry = address.to_bytes(4, "big") + stamp.to_bytes(4, "big")
        else:
            entry = b""
        if entry and pointer + len(entry) - 1 <= length:
            data[index + pointer - 1:index + pointer - 1 + len(entry)] = entry
            data[index + 2] = pointer + len(entry)
        elif kind == OPTION_TIMESTAMP:
            data[index + 3] += 0x10  # overflow count of a full option
        index += length
    return bytes(data)


# Each router on the path takes a hop off the TTL and fills in its own address and stamp.
def _forward(m: Maker, packet, hops=1):
    for _ in range(hops):
        packet.ttl -= 1
        packet.options = _forwarded_options(packet.options, m.v4(), m.rng.randrange(86_400_000))
    return packet


def _clamp(packet, mss=1360):
    tcp = packet.payload
    options = bytearray(tcp.options)
    options[2:4] = mss.to_bytes(2, "big")
    tcp.options = bytes(options)
    return packet


Q, S = 0x8100, 0x88A8

VARIANTS = {
    "plain": lambda m, p: m.ethernet(p),
    "ttl": lambda m, p: m.ethernet(_hop(p)),
    "ttl_low": lambda m, p: m.ethernet(_hop(p, 62)),
    "dscp": lambda m, p: m.ethernet(_class(p, dscp=46)),
    "ecn": lambda m, p: m.ethernet(_class(p, ecn=3)),
    "dscp_ecn_ttl": lambda m, p: m.ethernet(_hop(_class(p, dscp=10, ecn=1), 3)),
    "vlan1_8100": lambda m, p: m.ethernet(p, m.vlans(Q)),
    "vlan1_88a8": lambda m, p: m.ethernet(p, m.vlans(S)),
    "vlan2_88a8_8100": lambda m, p: m.ethernet(p, m.vlans(S, Q)),
    "vlan2_8100_8100": lambda m, p: m.ethernet(p, m.vlans(Q, Q)),
    "mpls1": lambda m, p: m.ethernet(p, labels=m.labels(1)),
    "mpls2": lambda m, p: m.ethernet(p, labels=m.labels(2)),
    "mpls3": lambda m, p: m.ethernet(p, labels=m.labels(3)),
    "mpls4": lambda m, p: m.ethernet(p, labels=m.labels(4)),
    "vlan2_mpls4_ttl": lambda m, p: m.ethernet(_hop(p), m.vlans(S, Q), m.labels(4)),
    "ip_in_ip4": lambda m, p: m.ethernet(m.outer4(p)),
    "ip_in_ip6": lambda m, p: m.ethernet(m.outer6(p)),
    "gre4": lambda m, p: m.ethernet(m.outer4(m.gre(p))),
    "gre4_c": lambda m, p: m.ethernet(m.outer4(m.gre(p, checksum=True))),
    "gre4_k": lambda m, p: m.ethernet(m.outer4(m.gre(p, key=True))),
    "gre4_s": lambda m, p: m.ethernet(m.outer4(m.gre(p, sequence=True))),
    "gre4_cks": lambda m, p: m.ethernet(m.outer4(m.gre(p, True, True, True))),
    "gre6": lambda m, p: m.ethernet(m.outer6(m.gre(p))),
    "gre6_k": lambda m, p: m.ethernet(m.outer6(m.gre(p, key=True))),
    "gre6_cks": lambda m, p: m.ethernet(m.outer6(m.gre(p, True, True, True))),
    "gre4_eth": lambda m, p: m.ethernet(m.outer4(m.gre(m.ethernet(p)))),
    "gre6_eth_vlan2": lambda m, p: m.ethernet(m.outer6(m.gre(m.ethernet(p, m.vlans(S, Q)), key=True))),
    "vxlan4": lambda m, p: m.ethernet(m.outer4(m.vxlan(p, 4789))),
    "vxlan6": lambda m, p: m.ethernet(m.outer6(m.vxlan(p, 4789))),
    "vxlan4_vlan1": lambda m, p: m.ethernet(m.outer4(m.vxlan(p, 4789, m.vlans(Q)))),
    "vxlan6_vlan1_mpls2": lambda m, p: m.ethernet(m.outer6(m.vxlan(p, 4789)), m.vlans(Q), m.labels(2)),
    "gre4_ttl": lambda m, p: m.ethernet(m.outer4(m.gre(_hop(p), key=True))),
    "vxlan6_dscp_ttl": lambda m, p: m.ethernet(m.outer6(m.vxlan(_hop(_class(p, dscp=34)), 4789))),
    "mpls2_vlan1_ecn_ttl": lambda m, p: m.ethernet(_hop(_class(p, ecn=2)), m.vlans(Q), m.labels(2)),
    "two_ipip": lambda m, p: m.ethernet(m.outer4(m.outer6(p))),
    "two_gre_vxlan": lambda m, p: m.ethernet(m.outer6(m.gre(m.outer4(m.vxlan(p, 4789))))),
    "two_vxlan_gre":
        lambda m, p: m.ethernet(m.outer4(m.vxlan(m.outer6(m.gre(p, key=True)), 4789, m.vlans(Q)))),
    "two_gre_eth_ipip_ttl": lambda m, p: m.ethernet(m.outer4(m.gre(m.ethernet(m.outer4(_hop(p, 2)))))),
}

SYN_VARIANTS = {
    "mss_clamped": lambda m, p: m.ethernet(_clamp(p)),
    "mss_clamped_gre4_ttl": lambda m, p: m.ethernet(m.outer4(m.gre(_clamp(_hop(p)), key=True))),
    "mss_clamped_vxlan6": lambda m, p: m.ethernet(m.outer6(m.vxlan(_clamp(p, 1400), 4789)), m.vlans(Q)),
}

# Ten hops fill every record route slot and push the timestamp overflow count.
OPTION_VARIANTS = {
    "plain": lambda m, p: m.ethernet(p),
    "hop1": lambda m, p: m.ethernet(_forward(m, p)),
    "hop2_dscp": lambda m, p: m.ethernet(_forward(m, _class(p, dscp=18), 2)),
    "hop3_vlan1": lambda m, p: m.ethernet(_forward(m, p, 3), m.vlans(Q)),
    "hop1_mpls2": lambda m, p: m.ethernet(_forward(m, p), labels=m.labels(2)),
    "hop2_gre4_k": lambda m, p: m.ethernet(m.outer4(m.gre(_forward(m, p, 2), key=True))),
    "hop1_vxlan6": lambda m, p: m.ethernet(m.outer6(m.vxlan(_forward(m, p), 4789))),
    "hop10_full": lambda m, p: m.ethernet(_forward(m, p, 10)),
}

VXLAN8472_VARIANTS = {
    "plain": lambda m, p: m.ethernet(p),
    "vlan1_8100": lambda m, p: m.ethernet(p, m.vlans(Q)),
    "vxlan4": lambda m, p: m.ethernet(m.outer4(m.vxlan(p, 8472))),
    "vxlan6": lambda m, p: m.ethernet(m.outer6(m.vxlan(p, 8472))),
    "vxlan4_vlan2": lambda m, p: m.ethernet(m.outer4(m.vxlan(p, 8472, m.vlans(S, Q)))),
    "vxlan4_ttl_dscp": lambda m, p: m.ethernet(m.outer4(m.vxlan(_class(_hop(p), dscp=26), 8472))),
    "vxlan6_vlan1_mpls3": lambda m, p: m.ethernet(m.outer6(m.vxlan(p, 8472)), m.vlans(S), m.labels(3)),
    "two_gre_vxlan": lambda m, p: m.ethernet(m.outer6(m.gre(m.outer4(m.vxlan(p, 8472)), key=True))),
    "two_vxlan_ipip": lambda m, p: m.ethernet(m.outer4(m.vxlan(m.outer6(p), 8472))),
}


# Copies are made one at a time, so that a caller can draw more frames between them.
def variant_cases(m: Maker, group: str, packet, variants: dict, names):
    for name in names:
        yield Case(group, name, frame_bytes(variants[name](m, copy.deepcopy(packet))))


def mutation_group(m: Maker, group: str, base: str, variants: dict, names=None) -> list[Case]:
    return list(variant_cases(m, group, BASES[base](m), variants, names or variants))


def _all_variants(base: str) -> dict:
    if base in OPTION_BASES:
        return dict(OPTION_VARIANTS)
    variants = dict(VARIANTS)
    if base.endswith("_syn"):
        variants.update(SYN_VARIANTS)
    return variants


# EDGE CASES
# An edge may also name the offset where its string starts, and another variant of its group
# whose digest it must give (same_as) or must not give (unlike).
class EdgeCase:
    def __init__(self, variant: str, frame: bytes, flags: tuple = (), selected: bool = True, start: int | None = None,
                 same_as: str | None = None, unlike: str | None = None):
        self.variant = variant
        self.frame = frame
        self.flags = flag_value(*flags)
        self.selected = selected
        self.start = start
        self.same_as = same_as
        self.unlike = unlike


def _cut(ethernet, frame_end: int) -> bytes:
    return frame_bytes(ethernet, frame_end + 4)


def _bad_fcs(frame: bytes, bit: int) -> bytes:
    data = bytearray(frame)
    data[bit // 8] ^= 1 << bit % 8
    return bytes(data)


def edge_truncated(m: Maker) -> list[EdgeCase]:
    return [
        EdgeCase("v4_tcp_1500_cut100", _cut(m.ethernet(_v4(m, _tcp(m, 1460))), 96), ["TRUNCATED"]),
        EdgeCase("v6_udp_1200_cut128", _cut(m.ethernet(_v6(m, Udp(m.port(), 443, m.data(1200)))), 124),
                 ["IPV6", "TRUNCATED"]),
        EdgeCase("v4_tcp_cut_after_headers",
                 _cut(m.ethernet(_v4(m, _tcp(m, 200)), m.vlans(S, Q), m.labels(2)), 70), ["TRUNCATED"]),
        EdgeCase("gre4_v6_tcp_cut200", _cut(m.ethernet(m.outer4(m.gre(_v6(m, _tcp(m, 800))))), 196),
                 ["IPV6", "TUNNEL1", "TRUNCATED"]),
    ]


def edge_cut(m: Maker) -> list[EdgeCase]:
    return [
        EdgeCase("tcp_header_cut", _cut(m.ethernet(_v6(m, _tcp(m, 100)), m.vlans(Q, Q)), 70),
                 ["IPV6", "HDR_TRUNC", "TRUNCATED", "NO_L4"]),
        EdgeCase("tcp_options_cut", _cut(m.ethernet(_v4(m, _tcp(m, 0, syn=True), ROUTER_ALERT * 6)), 80),
                 ["HDR_TRUNC", "TRUNCATED", "NO_L4"]),
        EdgeCase("ipv4_options_cut", _cut(m.ethernet(_v4(m, _tcp(m, 40), ROUTER_ALERT * 10)), 66),
                 ["NO_IP", "HDR_TRUNC", "NO_L4"]),
        EdgeCase("ipv6_header_cut", _cut(m.ethernet(_v6(m, _tcp(m, 40)), m.vlans(Q), m.labels(1)), 60),
                 ["NO_IP", "HDR_TRUNC", "NO_L4"]),
        EdgeCase("ipv6_extension_cut", _cut(m.ethernet(_v6(m, _tcp(m, 10), [Extension(0, 64)])), 80),
                 ["IPV6", "HDR_TRUNC", "TRUNCATED", "NO_L4"]),
        EdgeCase("gre4_inner_ipv6_cut", _cut(m.ethernet(m.outer4(m.gre(_v6(m, _tcp(m, 10))))), 70),
                 ["HDR_TRUNC", "TRUNCATED", "NO_L4"]),
        EdgeCase("vxlan4_inner_ethernet_cut", _cut(m.ethernet(m.outer4(m.vxlan(_v4(m, _tcp(m, 10)), 4789))), 60),
                 ["HDR_TRUNC", "TRUNCATED", "NO_L4"]),
        EdgeCase("vlan_tag_cut_runt", _cut(m.ethernet(_v4(m, _tcp(m, 0)), m.vlans(Q, Q)), 16),
                 ["NO_IP", "HDR_TRUNC", "NO_L4"], selected=False),
        EdgeCase("ipv4_cut_runt", _cut(m.ethernet(_v4(m, _tcp(m, 0))), 30),
                 ["NO_IP", "HDR_TRUNC", "NO_L4"], selected=False),
    ]


def edge_ip_length(m: Maker) -> list[EdgeCase]:
    def v4(total, payload):
        packet = _v4(m, payload)
        packet.total_length = total
        return m.ethernet(packet)

    def v6(length, payload):
        packet = _v6(m, payload)
        packet.payload_length = length
        return m.ethernet(packet)

    return [
        EdgeCase("v4_total_20_with_tcp", frame_bytes(v4(20, _tcp(m, 30))), ["IPLEN_BAD"]),
        EdgeCase("v4_total_10", frame_bytes(v4(10, _tcp(m, 30))), ["IPLEN_BAD"]),
        EdgeCase("v4_total_0", frame_bytes(v4(0, Udp(m.port(), 53, m.data(30)))), ["IPLEN_BAD"]),
        EdgeCase("v6_payload_4_udp", frame_bytes(v6(4, Udp(m.port(), 53, m.data(30)))), ["IPV6", "IPLEN_BAD"]),
        EdgeCase("v4_total_short_of_frame", frame_bytes(v4(50, _tcp(m, 100))), []),
        EdgeCase("v6_payload_0_to_frame_end", frame_bytes(v6(0, Udp(m.port(), 53, m.data(100)))), ["IPV6"]),
        EdgeCase("v6_payload_past_frame_end", frame_bytes(v6(1000, _tcp(m, 20))), ["IPV6", "TRUNCATED"]),
    ]


def edge_fragment(m: Maker) -> list[EdgeCase]:
    def v4(offset, more, payload):
        packet = _v4(m, payload)
        packet.fragment_offset, packet.flags = offset, 1 if more else 0
        return m.ethernet(packet)

    return [
        EdgeCase("v4_non_first", frame_bytes(v4(185, True, Raw(6, m.data(100)))), ["FRAGMENT", "NO_L4"]),
        EdgeCase("v4_non_first_last", frame_bytes(v4(370, False, Raw(17, m.data(30)))), ["FRAGMENT", "NO_L4"]),
        EdgeCase("v4_non_first_gre", frame_bytes(v4(2, False, Raw(47, bytes([0, 0, 8, 0]) + m.data(40)))),
                 ["FRAGMENT", "NO_L4"]),
        EdgeCase("v4_first_more", frame_bytes(v4(0, True, _tcp(m, 100))), []),
        EdgeCase("v6_non_first", frame_bytes(m.ethernet(_v6(m, Raw(6, m.data(120)), [Fragment(100, True, 7)]))),
                 ["IPV6", "FRAGMENT", "NO_L4"]),
        EdgeCase("v6_hop_non_first", frame_bytes(m.ethernet(_v6(m, Raw(17, m.data(40)),
                                                                [Extension(0, 8), Fragment(50, False, 9)]))),
                 ["IPV6", "FRAGMENT", "NO_L4"]),
        EdgeCase("v6_atomic", frame_bytes(m.ethernet(_v6(m, _tcp(m, 20), [Fragment(0, False, 3)]))), ["IPV6"]),
        EdgeCase("gre4_v4_non_first", frame_bytes(m.ethernet(m.outer4(m.gre(
            Ipv4(m.v4(), m.v4(), Raw(6, m.data(64)), fragment_offset=64, flags=0))))),
            ["TUNNEL1", "FRAGMENT", "NO_L4"]),
    ]


def edge_not_ip(m: Maker) -> list[EdgeCase]:
    bad_v4 = _v4(m, _tcp(m, 20))
    bad_v4.version = 6
    short_ihl = _v4(m, _tcp(m, 20))
    short_ihl.ihl = 4
    return [
        EdgeCase("arp", frame_bytes(m.ethernet(m.data(28), ethertype=0x0806)), ["NO_IP", "NO_L4"]),
        EdgeCase("unknown_ethertype_long", frame_bytes(m.ethernet(m.data(300), ethertype=0x88B5)), ["NO_IP", "NO_L4"]),
        EdgeCase("vlan_lldp", frame_bytes(m.ethernet(m.data(40), m.vlans(Q), ethertype=0x88CC)), ["NO_IP", "NO_L4"]),
        EdgeCase("ipv4_version_6", frame_bytes(m.ethernet(bad_v4)), ["NO_IP", "NO_L4"]),
        EdgeCase("ipv4_ihl_4", frame_bytes(m.ethernet(short_ihl)), ["NO_IP", "NO_L4"]),
        EdgeCase("ipv6_version_4", frame_bytes(m.ethernet(bytes([0x45]) + m.data(80), ethertype=0x86DD)),
                 ["NO_IP", "NO_L4"]),
        EdgeCase("mpls_control_word", frame_bytes(m.ethernet(bytes(4) + m.data(60), labels=m.labels(2))),
                 ["NO_IP", "NO_L4"]),
        EdgeCase("vlan2_arp_min", frame_bytes(m.ethernet(m.data(28), m.vlans(S, Q), ethertype=0x0806)),
                 ["NO_IP", "NO_L4"]),
    ]


def edge_too_deep(m: Maker) -> list[EdgeCase]:
    def vxlan_v6_hop(hop, tcp_options):
        inner = _v6(m, Tcp(m.port(), 80, options=tcp_options, data=m.data(80)), [Extension(0, hop)])
        return frame_bytes(m.ethernet(m.outer4(m.vxlan(inner, 4789))))

    big_outer = m.outer6(m.gre(_v4(m, _tcp(m, 40))))
    big_outer.extensions = [Extension(0, 96), Extension(60, 88)]
    return [
        EdgeCase("vlan3", frame_bytes(m.ethernet(_v4(m, _tcp(m, 20)), m.vlans(S, Q, Q))),
                 ["NO_IP", "TOO_DEEP", "NO_L4"]),
        EdgeCase("mpls5", frame_bytes(m.ethernet(_v4(m, _tcp(m, 20)), labels=m.labels(5))),
                 ["NO_IP", "TOO_DEEP", "NO_L4"]),
        EdgeCase("tunnel3_ipip", frame_bytes(m.ethernet(m.outer4(m.outer4(m.outer4(_v4(m, _tcp(m, 20))))))),
                 ["TUNNEL1", "TUNNEL2", "TOO_DEEP", "NO_L4"]),
        EdgeCase("tunnel3_gre", frame_bytes(m.ethernet(m.outer6(m.gre(m.outer4(m.vxlan(
            m.outer4(m.gre(_v4(m, _tcp(m, 20)))), 4789)))))),
            ["TUNNEL1", "TUNNEL2", "TOO_DEEP", "NO_L4"]),
        EdgeCase("tunnel3_vxlan", frame_bytes(m.ethernet(m.outer4(m.outer6(m.gre(m.outer4(
            m.vxlan(_v4(m, _tcp(m, 20)), 4789))))))),
            ["TUNNEL1", "TUNNEL2", "TOO_DEEP", "NO_L4"]),
        EdgeCase("ipv6_extensions3", frame_bytes(m.ethernet(_v6(m, _tcp(m, 40),
                                                                [Extension(0, 8), Extension(60, 8), Extension(43, 24)]))),
                 ["IPV6", "TOO_DEEP", "NO_L4"]),
        EdgeCase("tcp_end_256", vxlan_v6_hop(128, bytes([1, 1, 1, 1])), ["IPV6", "TUNNEL1"]),
        EdgeCase("tcp_end_260", vxlan_v6_hop(128, bytes([1, 1, 1, 1, 1, 1, 1, 1])),
                 ["IPV6", "TUNNEL1", "TOO_DEEP", "NO_L4"]),
        EdgeCase("extension_past_256", frame_bytes(m.ethernet(_v6(m, _tcp(m, 20), [Extension(0, 208)]))),
                 ["IPV6", "TOO_DEEP", "NO_L4"]),
        EdgeCase("inner_ip_past_256", frame_bytes(m.ethernet(big_outer)), ["IPV6", "TOO_DEEP", "NO_L4"]),
        EdgeCase("gre_inner_vlan3", frame_bytes(m.ethernet(m.outer4(m.gre(m.ethernet(_v4(m, _tcp(m, 20)),
                                                                                   m.vlans(Q, Q, Q)))))),
                 ["TOO_DEEP", "NO_L4"]),
    ]


def edge_unknown_l4(m: Maker) -> list[EdgeCase]:
    gre_v1 = m.gre(_v4(m, _tcp(m, 20)))
    gre_v1.version = 1
    gre_type = m.gre(_v4(m, _tcp(m, 20)))
    gre_type.protocol_type = 0x880B
    bad_tcp = _tcp(m, 30)
    bad_tcp.data_offset = 4
    bad_inner = _v4(m, _tcp(m, 20))
    bad_inner.version = 6
    return [
        EdgeCase("v4_esp", frame_bytes(m.ethernet(_v4(m, Raw(50, m.data(120))))), ["NO_L4"]),
        EdgeCase("v4_sctp", frame_bytes(m.ethernet(_v4(m, Raw(132, m.data(40))))), ["NO_L4"]),
        EdgeCase("v6_no_next_header", frame_bytes(m.ethernet(_v6(m, Raw(59, b"")))), ["IPV6", "NO_L4"]),
        EdgeCase("v6_hop_esp", frame_bytes(m.ethernet(_v6(m, Raw(50, m.data(90)), [Extension(0, 16)]))),
                 ["IPV6", "NO_L4"]),
        EdgeCase("v4_protocol_0", frame_bytes(m.ethernet(_v4(m, Raw(0, m.data(40))))), ["NO_L4"]),
        EdgeCase("gre_version_1", frame_bytes(m.ethernet(m.outer4(gre_v1))), ["NO_L4"]),
        EdgeCase("gre_unknown_type", frame_bytes(m.ethernet(m.outer6(gre_type))), ["IPV6", "NO_L4"]),
        EdgeCase("tcp_offset_4", frame_bytes(m.ethernet(_v4(m, bad_tcp))), ["NO_L4"]),
        EdgeCase("gre_ethernet_arp", frame_bytes(m.ethernet(m.outer4(m.gre(m.ethernet(m.data(28), ethertype=0x0806))))),
                 ["NO_L4"]),
        EdgeCase("vxlan_inner_unknown", frame_bytes(m.ethernet(m.outer6(Udp(m.port(), 4789, Vxlan(
            5, m.ethernet(m.data(50), ethertype=0x88B5)))))), ["IPV6", "NO_L4"]),
        EdgeCase("ipip_inner_version_6", frame_bytes(m.ethernet(m.outer4(bad_inner))), ["NO_L4"]),
    ]


def edge_frame_size(m: Maker) -> list[EdgeCase]:
    good = frame_bytes(m.ethernet(_v4(m, _tcp(m, 6))))
    big = frame_bytes(m.ethernet(_v6(m, _tcp(m, 1200))))
    return [
        EdgeCase("runt_63", frame_bytes(m.ethernet(_v4(m, _tcp(m, 20))), 63), ["TRUNCATED"], selected=False),
        EdgeCase("runt_60", frame_bytes(m.ethernet(_v4(m, Udp(m.port(), 53, m.data(20)))), 60),
                 ["TRUNCATED"], selected=False),
        EdgeCase("runt_32", frame_bytes(m.ethernet(_v4(m, _tcp(m, 0))), 32), ["NO_IP", "HDR_TRUNC", "NO_L4"],
                 selected=False),
        EdgeCase("runt_18", frame_bytes(m.ethernet(m.data(30), ethertype=0x0806), 18), ["NO_IP", "NO_L4"],
                 selected=False),
        EdgeCase("runt_8", frame_bytes(m.ethernet(m.data(30), ethertype=0x0806), 8),
                 ["NO_IP", "HDR_TRUNC", "NO_L4"], selected=False),
        EdgeCase("minimum_v4_tcp", good, []),
        EdgeCase("minimum_v4_udp_padded", frame_bytes(m.ethernet(_v4(m, Udp(m.port(), 53, m.data(4))))), []),
        EdgeCase("minimum_arp", frame_bytes(m.ethernet(m.data(28), ethertype=0x0806)), ["NO_IP", "NO_L4"]),
        EdgeCase("bad_fcs_bit", _bad_fcs(good, 8 * len(good) - 1), [], selected=False),
        EdgeCase("bad_fcs_data", _bad_fcs(good, 8 * 40 + 3), [], selected=False),
        EdgeCase("bad_fcs_large", _bad_fcs(big, 8 * len(big) - 20), ["IPV6"], selected=False),
        EdgeCase("over_512_v4_tcp", frame_bytes(m.ethernet(_v4(m, _tcp(m, 560)))), []),
        EdgeCase("v6_udp_1518", frame_bytes(m.ethernet(_v6(m, Udp(m.port(), 443, m.data(1456))))), ["IPV6"]),
        EdgeCase("jumbo_9000_v4_udp", frame_bytes(m.ethernet(_v4(m, Udp(m.port(), 2049, m.data(8954))))), []),
        EdgeCase("jumbo_9000_v6_tcp_vlan", frame_bytes(m.ethernet(_v6(m, _tcp(m, 8918)), m.vlans(Q))), ["IPV6"]),
    ]


def edge_prefix(m: Maker) -> list[EdgeCase]:
    return [
        EdgeCase("bounded_by_ip_end", frame_bytes(m.ethernet(_v4(m, Udp(m.port(), 53, m.data(5))))), []),
        EdgeCase("bounded_by_p", frame_bytes(m.ethernet(_v4(m, Udp(m.port(), 53, m.data(300))))), []),
        EdgeCase("empty_payload", frame_bytes(m.ethernet(_v6(m, Tcp(m.port(), 80)), m.vlans(Q))), ["IPV6"]),
        EdgeCase("icmp_small", frame_bytes(m.ethernet(_v4(m, Icmp(0, 0, 1, m.data(2))))), []),
    ]


def edge_vxlan_port(m: Maker, port: int, decapsulated: bool) -> list[EdgeCase]:
    tunnel = ["TUNNEL1"] if decapsulated else []
    return [
        EdgeCase(f"udp_{port}_v4", frame_bytes(m.ethernet(m.outer4(m.vxlan(_v4(m, _tcp(m, 20)), port)))), tunnel),
        EdgeCase(f"udp_{port}_v6", frame_bytes(m.ethernet(m.outer6(m.vxlan(_v6(m, _tcp(m, 20)), port)))),
                 ["IPV6"] + tunnel),
    ]


EDGE_GROUPS = {
    "edge_truncated": edge_truncated,
    "edge_cut": edge_cut,
    "edge_ip_length": edge_ip_length,
    "edge_fragment": edge_fragment,
    "edge_not_ip": edge_not_ip,
    "edge_too_deep": edge_too_deep,
    "edge_unknown_l4": edge_unknown_l4,
    "edge_frame_size": edge_frame_size,
    "edge_prefix": edge_prefix,
}


# GENEVE
# Bytes in front of the inner header of a GENEVE copy without options, over IPv4
GENEVE4_INNER = 14 + 20 + 8 + 8
ETHERNET_BYTES = 14


def _header_bytes(packet) -> int:
    if isinstance(packet, Ipv4):
        size = 20 + len(packet.options) + -len(packet.options) % 4
    else:
        size = 40 + sum(extension.length for extension in packet.extensions)
    transport = packet.payload
    if isinstance(transport, Tcp):
        return size + 20 + len(transport.options) + -len(transport.options) % 4
    return size + 8


# The largest option length that keeps the innermost headers of a GENEVE copy within byte 256
def limit_options(packet, ethernet: bool) -> int:
    inner = GENEVE4_INNER + (ETHERNET_BYTES if ethernet else 0)
    return min(252, (HEADER_LIMIT - inner - _header_bytes(packet)) // 4 * 4)


def _geneve(m: Maker, packet, options=0, ethernet=True, outer6=False, vlans=(), labels=(), **fields) -> Ethernet:
    payload = m.ethernet(packet, vlans, labels) if ethernet else packet
    outer = m.outer6 if outer6 else m.outer4
    return m.ethernet(outer(m.geneve(payload, options, **fields)))


def _geneve4(m: Maker, packet, options=0, ethernet=True, **fields) -> Ethernet:
    return _geneve(m, packet, options, ethernet, **fields)


def _geneve6(m: Maker, packet, options=0, ethernet=True, **fields) -> Ethernet:
    return _geneve(m, packet, options, ethernet, outer6=True, **fields)


GENEVE_VARIANTS = {
    "plain": lambda m, p: m.ethernet(p),
    "ttl": lambda m, p: m.ethernet(_hop(p)),
    "ttl_low": lambda m, p: m.ethernet(_hop(p, 62)),
    "dscp_ecn_ttl": lambda m, p: m.ethernet(_hop(_class(p, dscp=10, ecn=1), 3)),
    "mpls2": lambda m, p: m.ethernet(p, labels=m.labels(2)),
    "vlan1_mpls2_ttl": lambda m, p: m.ethernet(_hop(p), m.vlans(Q), m.labels(2)),
    "vxlan4": lambda m, p: m.ethernet(m.outer4(m.vxlan(p, 4789))),
    "vxlan4_vlan1": lambda m, p: m.ethernet(m.outer4(m.vxlan(p, 4789, m.vlans(Q)))),
    "vxlan6_dscp_ttl": lambda m, p: m.ethernet(m.outer6(m.vxlan(_hop(_class(p, dscp=34)), 4789))),
    "geneve4_eth": lambda m, p: _geneve4(m, p),
    "geneve6_eth_opt8": lambda m, p: _geneve6(m, p, 8),
    "geneve6_eth_opt64": lambda m, p: _geneve6(m, p, 64),
    "geneve6_eth_dscp_ttl_opt16": lambda m, p: _geneve6(m, _hop(_class(p, dscp=18)), 16),
    "geneve4_eth_oc_opt4": lambda m, p: _geneve4(m, p, 4, oam=True, critical=True),
    "geneve4_eth_vlan2_mpls4_opt20": lambda m, p: _geneve4(m, p, 20, vlans=m.vlans(S, Q), labels=m.labels(4)),
    "geneve4_ip": lambda m, p: _geneve4(m, p, ethernet=False),
    "geneve6_ip_opt12": lambda m, p: _geneve6(m, p, 12, ethernet=False),
    "geneve4_ip_ttl_opt40": lambda m, p: _geneve4(m, _hop(p), 40, ethernet=False),
    "geneve4_eth_limit": lambda m, p: _geneve4(m, p, limit_options(p, True)),
    "geneve4_ip_limit": lambda m, p: _geneve4(m, p, limit_options(p, False), ethernet=False),
    "ipip_geneve": lambda m, p: m.ethernet(m.outer4(m.outer6(m.geneve(m.ethernet(p), 8)))),
    "geneve_ipip": lambda m, p: m.ethernet(m.outer6(m.geneve(m.outer4(p), 4))),
    "gre_geneve": lambda m, p: m.ethernet(m.outer6(m.gre(m.outer4(m.geneve(m.ethernet(p))), key=True))),
    "geneve_gre": lambda m, p: m.ethernet(m.outer4(m.geneve(m.ethernet(m.outer4(m.gre(p))), 12))),
    "vxlan_geneve": lambda m, p: m.ethernet(m.outer4(m.vxlan(m.outer4(m.geneve(p, 8)), 4789))),
    "geneve_vxlan": lambda m, p: m.ethernet(m.outer6(m.geneve(m.outer6(m.vxlan(p, 4789))))),
    "two_geneve": lambda m, p: m.ethernet(m.outer4(m.geneve(m.ethernet(m.outer6(m.geneve(m.ethernet(p), 16)),
                                                                        m.vlans(Q)), 8))),
    "mss_clamped": lambda m, p: m.ethernet(_clamp(p)),
    "mss_clamped_geneve4_ttl": lambda m, p: _geneve4(m, _clamp(_hop(p)), 8),
    "hop1": lambda m, p: m.ethernet(_forward(m, p)),
    "hop1_vxlan6": lambda m, p: m.ethernet(m.outer6(m.vxlan(_forward(m, p), 4789))),
    "hop2_geneve4_eth_opt8": lambda m, p: _geneve4(m, _forward(m, p, 2), 8),
    "hop3_geneve6_ip_opt24": lambda m, p: _geneve6(m, _forward(m, p, 3), 24, ethernet=False),
    "hop1_geneve_gre": lambda m, p: m.ethernet(m.outer4(m.geneve(m.ethernet(m.outer4(m.gre(_forward(m, p)))), 12))),
}

# Eight copies a group, so that the short testbench set launches each group whole on the eight taps
GENEVE_GROUPS = {
    "v4_tcp": ["plain", "ttl", "vxlan4", "geneve4_eth", "geneve6_ip_opt12", "geneve4_eth_vlan2_mpls4_opt20",
               "geneve4_eth_limit", "geneve4_ip_limit"],
    "v6_tcp": ["plain", "vlan1_mpls2_ttl", "vxlan6_dscp_ttl", "geneve6_eth_opt8", "geneve4_ip", "geneve4_eth_oc_opt4",
               "geneve4_eth_limit", "geneve4_ip_limit"],
    "v4_udp": ["plain", "dscp_ecn_ttl", "vxlan4", "geneve4_ip_ttl_opt40", "geneve6_eth_opt64", "ipip_geneve",
               "geneve_ipip", "two_geneve"],
    "v6_udp": ["plain", "mpls2", "vxlan4_vlan1", "geneve6_ip_opt12", "gre_geneve", "geneve_gre", "vxlan_geneve",
               "geneve_vxlan"],
    "v4_tcp_syn": ["plain", "mss_clamped", "vxlan4", "mss_clamped_geneve4_ttl", "geneve6_ip_opt12", "geneve_vxlan",
                   "vxlan_geneve", "geneve4_eth_limit"],
    "v6_icmpv6": ["plain", "vxlan6_dscp_ttl", "geneve4_eth", "gre_geneve", "geneve_ipip", "two_geneve",
                  "geneve4_eth_vlan2_mpls4_opt20", "geneve4_ip_limit"],
    "v4_stamp_tcp": ["plain", "hop1", "hop1_vxlan6", "hop2_geneve4_eth_opt8", "hop3_geneve6_ip_opt24",
                     "hop1_geneve_gre", "geneve4_eth_limit", "geneve4_ip_limit"],
    "v4_icmp": ["plain", "ttl_low", "vxlan4_vlan1", "geneve4_eth", "geneve4_ip", "ipip_geneve", "geneve_gre",
                "geneve4_eth_limit"],
    "v6_hop_destopt_tcp": ["plain", "ttl", "vxlan6_dscp_ttl", "geneve6_eth_dscp_ttl_opt16", "geneve4_ip",
                           "two_geneve", "geneve4_eth_limit", "geneve4_ip_limit"],
}


# Four bytes of options past the limit, the copy loses its transport header to TOO_DEEP.
def geneve_group(m: Maker, base: str) -> tuple[list[Case], list[EdgeCase]]:
    packet = BASES[base](m)
    cases = []
    past = []
    for case in variant_cases(m, base, packet, GENEVE_VARIANTS, GENEVE_GROUPS[base]):
        cases.append(case)
        if case.variant.endswith("_limit"):
            ethernet = "_eth_" in case.variant
            options = limit_options(packet, ethernet) + 4
            flags = ["IPV6"] * isinstance(packet, Ipv6) + ["TUNNEL1", "TOO_DEEP", "NO_L4"]
            frame = frame_bytes(_geneve4(m, copy.deepcopy(packet), options, ethernet))
            past.append(EdgeCase(f"{base}_{'eth' if ethernet else 'ip'}_opt{options}", frame, flags))
    return cases, past


def _sweep_flags(options: int, ethernet: bool, packet) -> list[str]:
    ip_start = GENEVE4_INNER + options + (ETHERNET_BYTES if ethernet else 0)
    ip_size = 20 if isinstance(packet, Ipv4) else 40
    if ip_start + ip_size > HEADER_LIMIT:
        return ["TOO_DEEP", "NO_L4"]
    flags = ["IPV6"] * isinstance(packet, Ipv6) + ["TUNNEL1"]
    if ip_start + _header_bytes(packet) > HEADER_LIMIT:
        flags += ["TOO_DEEP", "NO_L4"]
    return flags


def edge_geneve_options(m: Maker) -> list[EdgeCase]:
    edges = []
    ethernet_packet = _v4(m, _tcp(m, 40))
    for options in range(0, 256, 4):
        frame = frame_bytes(_geneve4(m, copy.deepcopy(ethernet_packet), options))
        edges.append(EdgeCase(f"eth_v4_tcp_opt{options}", frame, _sweep_flags(options, True, ethernet_packet)))

    for name, packet in (("ip4_tcp", _v4(m, _tcp(m, 40))), ("ip6_tcp", _v6(m, _tcp(m, 40)))):
        limit = limit_options(packet, False)
        for options in sorted({0, 4, 64, 128, limit, limit + 4, 252}):
            frame = frame_bytes(_geneve4(m, copy.deepcopy(packet), options, ethernet=False))
            edges.append(EdgeCase(f"{name}_opt{options}", frame, _sweep_flags(options, False, packet)))
    return edges


def edge_geneve_type(m: Maker) -> list[EdgeCase]:
    def header(packet, options=0, **fields):
        return frame_bytes(_geneve4(m, packet, options, ethernet=False, **fields))

    inner_version_6 = _v4(m, _tcp(m, 20))
    inner_version_6.version = 6
    vxlan_header = Udp(m.port(), GENEVE_PORT, Vxlan(m.rng.randrange(1 << 24), m.ethernet(_v4(m, _tcp(m, 20)))))
    return [
        EdgeCase("version_1", header(m.ethernet(_v4(m, _tcp(m, 20))), version=1), []),
        EdgeCase("version_3_ip", header(_v4(m, _tcp(m, 20)), 8, version=3), []),
        EdgeCase("version_2_ip6", header(_v6(m, _tcp(m, 20)), 4, version=2), []),
        EdgeCase("type_8847", header(m.ethernet(_v4(m, _tcp(m, 20))), 4, protocol_type=0x8847), []),
        EdgeCase("type_0806", header(m.data(28), protocol_type=0x0806), []),
        EdgeCase("vxlan_header_on_geneve_port", frame_bytes(m.ethernet(m.outer4(vxlan_header))), []),
        EdgeCase("port_6082", header(m.ethernet(_v4(m, _tcp(m, 20))), 8, port=GENEVE_PORT + 1), []),
        EdgeCase("ethernet_arp", header(m.ethernet(m.data(28), ethertype=0x0806), 8), ["NO_L4"]),
        EdgeCase("ip_inner_version_6", header(inner_version_6, 4), ["NO_L4"]),
        EdgeCase("ip6_inner_version_4", frame_bytes(m.ethernet(m.outer6(m.geneve(
            bytes([0x45]) + m.data(60), protocol_type=0x86DD)))), ["IPV6", "NO_L4"]),
    ]


def edge_geneve_depth(m: Maker) -> list[EdgeCase]:
    def inner():
        return _v4(m, _tcp(m, 20))

    deep = ["TUNNEL1", "TUNNEL2", "TOO_DEEP", "NO_L4"]
    geneve_third = m.outer4(m.outer6(m.outer4(m.geneve(m.ethernet(inner())))))
    ipip_third = m.outer4(m.geneve(m.ethernet(m.outer6(m.gre(m.outer4(inner()), key=True))), 8))
    gre_third = m.outer4(m.vxlan(m.outer6(m.geneve(m.ethernet(m.outer4(m.gre(inner()))))), 4789))
    geneve_twice = m.outer6(m.geneve(m.outer4(m.geneve(m.outer4(m.geneve(inner()))))))
    third_version_1 = m.outer4(m.outer4(m.outer4(m.geneve(m.ethernet(inner()), version=1))))
    second_version_1 = m.outer6(m.outer4(m.geneve(m.ethernet(inner()), 8, version=1)))
    third_cut = m.outer4(m.outer4(m.outer4(m.geneve(m.ethernet(inner())))))
    return [
        EdgeCase("geneve_third", frame_bytes(m.ethernet(geneve_third)), deep),
        EdgeCase("geneve_first_ipip_third", frame_bytes(m.ethernet(ipip_third)), deep),
        EdgeCase("vxlan_geneve_gre_third", frame_bytes(m.ethernet(gre_third)), deep),
        EdgeCase("geneve_geneve_third", frame_bytes(m.ethernet(geneve_twice)), deep),
        EdgeCase("geneve_third_version_1", frame_bytes(m.ethernet(third_version_1)), deep),
        EdgeCase("geneve_second_version_1", frame_bytes(m.ethernet(second_version_1)), ["TUNNEL1"]),
        EdgeCase("geneve_third_cut", _cut(m.ethernet(third_cut), 86), deep + ["TRUNCATED"]),
    ]


def edge_geneve_cut(m: Maker) -> list[EdgeCase]:
    cut = ["IPV6", "HDR_TRUNC", "TRUNCATED", "NO_L4"]
    big_outers = [m.outer6(m.geneve(m.ethernet(_v4(m, _tcp(m, 20))), version=version)) for version in (0, 1)]
    for outer in big_outers:
        outer.extensions = [Extension(0, 96), Extension(60, 96)]
    return [
        EdgeCase("fixed_part", _cut(_geneve6(m, _v4(m, _tcp(m, 100)), 16), 66), cut),
        EdgeCase("fixed_part_version_1", _cut(_geneve6(m, _v4(m, _tcp(m, 100)), 16, version=1), 66), cut),
        EdgeCase("fixed_part_past_256", frame_bytes(m.ethernet(big_outers[0])), ["IPV6", "TOO_DEEP", "NO_L4"]),
        EdgeCase("fixed_part_past_256_version_1", frame_bytes(m.ethernet(big_outers[1])),
                 ["IPV6", "TOO_DEEP", "NO_L4"]),
        EdgeCase("options", _cut(_geneve6(m, _v4(m, _tcp(m, 100)), 16), 78), cut),
        EdgeCase("options_version_1", _cut(_geneve6(m, _v4(m, _tcp(m, 100)), 16, version=1), 78),
                 ["IPV6", "TRUNCATED"]),
        EdgeCase("options_past_256", frame_bytes(_geneve6(m, _v4(m, _tcp(m, 20)), 200)),
                 ["IPV6", "TOO_DEEP", "NO_L4"]),
        EdgeCase("inner_ethernet", _cut(_geneve6(m, _v4(m, _tcp(m, 100)), 16), 92), cut),
        EdgeCase("inner_ethernet_ipv4", _cut(_geneve6(m, _v4(m, _tcp(m, 100)), 16), 110), cut),
        EdgeCase("inner_ipv6", _cut(_geneve6(m, _v6(m, _tcp(m, 100)), 16, ethernet=False), 110), cut),
        EdgeCase("inner_tcp", _cut(_geneve6(m, _v4(m, _tcp(m, 100)), 16, ethernet=False), 116),
                 ["TUNNEL1", "HDR_TRUNC", "TRUNCATED", "NO_L4"]),
        EdgeCase("inner_payload", _cut(_geneve6(m, _v4(m, _tcp(m, 100)), 16, ethernet=False), 140),
                 ["TUNNEL1", "TRUNCATED"]),
    ]


# Cuts inside the fixed part are flagged before the version is read, and the
# version 1 header that fits is left as UDP transport.
def edge_geneve_fields(m: Maker) -> list[EdgeCase]:
    cut = ["IPV6", "HDR_TRUNC", "TRUNCATED", "NO_L4"]
    fields = [("opt_len", 63), ("flags", 64), ("vni", 68), ("vni_end", 69), ("reserved", 70)]
    edges = [EdgeCase(f"cut_{name}", _cut(_geneve6(m, _v4(m, _tcp(m, 100)), 16), end), cut)
             for name, end in fields]
    edges.append(EdgeCase("cut_reserved_version_1", _cut(_geneve6(m, _v4(m, _tcp(m, 100)), 16, version=1), 70),
                          ["IPV6", "TRUNCATED"]))
    return edges


GENEVE_EDGE_GROUPS = {
    "edge_geneve_options": edge_geneve_options,
    "edge_geneve_type": edge_geneve_type,
    "edge_geneve_depth": edge_geneve_depth,
    "edge_geneve_cut": edge_geneve_cut,
    "edge_geneve_fields": edge_geneve_fields,
}


# The shared bank gives VXLAN and GENEVE one port, so VXLAN decides. Zero option data
# reads as EtherType 0 where VXLAN expects the inner Ethernet header.
def edge_geneve_shared(m: Maker) -> list[EdgeCase]:
    port = suite_bank("geneve_shared").vxlan_port
    zero_options = bytes([0x01, 0x02, 0x03, 3]) + bytes(12)

    def shared(payload, options=0, **fields):
        return frame_bytes(m.ethernet(m.outer4(m.geneve(payload, options, port, **fields))))

    with_options = m.geneve(m.ethernet(_v4(m, _tcp(m, 20))), port=port)
    with_options.data.options = zero_options
    return [
        EdgeCase("vxlan", frame_bytes(m.ethernet(m.outer4(m.vxlan(_v4(m, _tcp(m, 20)), port)))), ["TUNNEL1"]),
        EdgeCase("geneve_eth", shared(m.ethernet(_v4(m, _tcp(m, 20)))), ["TUNNEL1"]),
        EdgeCase("geneve_eth_options", frame_bytes(m.ethernet(m.outer4(with_options))), ["NO_L4"]),
        EdgeCase("geneve_ip", shared(_v4(m, _tcp(m, 20))), ["NO_L4"]),
        EdgeCase("geneve_ip6_outer6", frame_bytes(m.ethernet(m.outer6(m.geneve(_v6(m, _tcp(m, 20)), 0, port)))),
                 ["IPV6", "NO_L4"]),
        EdgeCase("geneve_on_6081", frame_bytes(m.ethernet(m.outer4(m.geneve(m.ethernet(_v4(m, _tcp(m, 20))), 8)))),
                 []),
    ]


# GENEVE BEHIND OUTER TAGS, LABELS AND IPV6
# Each outer stack is its VLAN TPIDs, its MPLS label count and whether the outer IP header
# is IPv6. Every tag and label moves the byte-256 limits down by 4 bytes, and outer IPv6 by 20.
GENEVE_OUTERS = {
    "v4": ((), 0, False),
    "vlan1_v4": ((Q,), 0, False),
    "vlan2_v4": ((S, Q), 0, False),
    "mpls1_v4": ((), 1, False),
    "mpls4_v4": ((), 4, False),
    "v6": ((), 0, True),
    "vlan2_mpls4_v6": ((S, Q), 4, True),
}

# Inner Ethernet or not, and the inner IP version
GENEVE_OUTER_BASES = {"eth_v4_tcp": (True, 4), "eth_v6_tcp": (True, 6), "ip4_tcp": (False, 4),
                      "ip6_tcp": (False, 6)}


def outer_front(outer: str, ethernet: bool) -> int:
    tpids, labels, outer6 = GENEVE_OUTERS[outer]
    ip = 40 if outer6 else 20
    return 14 + 4 * len(tpids) + 4 * labels + ip + 8 + 8 + (ETHERNET_BYTES if ethernet else 0)


# The largest option lengths that keep the inner transport header, and the inner IP
# header alone, within byte 256
def outer_limits(outer: str, ethernet: bool, packet) -> tuple[int, int]:
    front = outer_front(outer, ethernet)
    ip_size = 20 if isinstance(packet, Ipv4) else 40
    return (HEADER_LIMIT - front - _header_bytes(packet)) // 4 * 4, (HEADER_LIMIT - front - ip_size) // 4 * 4


def _outer_flags(outer: str, ethernet: bool, packet, options: int) -> list[str]:
    ip_start = outer_front(outer, ethernet) + options
    ip_size = 20 if isinstance(packet, Ipv4) else 40
    if ip_start + ip_size > HEADER_LIMIT:
        return ["IPV6"] * GENEVE_OUTERS[outer][2] + ["TOO_DEEP", "NO_L4"]
    flags = ["IPV6"] * isinstance(packet, Ipv6) + ["TUNNEL1"]
    if ip_start + _header_bytes(packet) > HEADER_LIMIT:
        flags += ["TOO_DEEP", "NO_L4"]
    return flags


def _geneve_outer(m: Maker, packet, outer: str, options: int, ethernet: bool) -> Ethernet:
    tpids, labels, outer6 = GENEVE_OUTERS[outer]
    payload = m.ethernet(packet) if ethernet else packet
    wrap = m.outer6 if outer6 else m.outer4
    return m.ethernet(wrap(m.geneve(payload, options)), m.vlans(*tpids), m.labels(labels))


# The group holds the plain packet and its GENEVE copy at the transport limit behind each
# outer stack. The edges hold one option word past it, the inner IP limit and one word past that.
def geneve_outer_group(m: Maker, base: str) -> tuple[list[Case], list[EdgeCase]]:
    ethernet, version = GENEVE_OUTER_BASES[base]
    packet = _v4(m, _tcp(m, 40)) if version == 4 else _v6(m, _tcp(m, 40))
    group = f"outer_{base}"
    cases = [Case(group, "plain", frame_bytes(m.ethernet(copy.deepcopy(packet))))]
    edges = []
    for outer in GENEVE_OUTERS:
        whole, kept = outer_limits(outer, ethernet, packet)
        frame = frame_bytes(_geneve_outer(m, copy.deepcopy(packet), outer, whole, ethernet))
        cases.append(Case(group, f"{outer}_opt{whole}", frame))
        for options in (whole + 4, kept, kept + 4):
            frame = frame_bytes(_geneve_outer(m, copy.deepcopy(packet), outer, options, ethernet))
            edges.append(EdgeCase(f"{base}_{outer}_opt{options}", frame,
                                  _outer_flags(outer, ethernet, packet, options)))
    return cases, edges


# CARRIER SERVICES
# Word 0x007 of each carrier suite's bank, which is otherwise the default bank (VXLAN on 4789) with
# GENEVE on at port 6081
CARRIER_SERVICES = {"carrier": SERVICES_ALL, "carrier_edge": SERVICES_ALL, "carrier_off": 0,
                    "carrier_off_pw": SERVICES_ALL & ~SERVICE_PSEUDOWIRE,
                    "carrier_off_eoip": SERVICES_ALL & ~SERVICE_ETHERNET_IP,
                    "carrier_off_mog": SERVICES_ALL & ~SERVICE_MPLS_GRE}


def _vxlan_carrying(m: Maker, ethernet: Ethernet) -> Udp:
    return Udp(m.port(), 4789, Vxlan(m.rng.randrange(1 << 24), ethernet))


# A customer ARP keeps the 18 bytes of padding that it had on its own wire.
def _arp(m: Maker) -> bytes:
    return m.data(28) + bytes(18)


CARRIER_VARIANTS = {
    "plain": VARIANTS["plain"],
    "ttl": VARIANTS["ttl"],
    "ttl_low": VARIANTS["ttl_low"],
    "dscp": VARIANTS["dscp"],
    "dscp_ecn_ttl": VARIANTS["dscp_ecn_ttl"],
    "vlan2_mpls4_ttl": VARIANTS["vlan2_mpls4_ttl"],
    "ip_in_ip6": VARIANTS["ip_in_ip6"],
    "gre6_k": VARIANTS["gre6_k"],
    "vxlan4": VARIANTS["vxlan4"],
    "geneve4_eth": GENEVE_VARIANTS["geneve4_eth"],
    "mss_clamped": SYN_VARIANTS["mss_clamped"],
    "hop1": OPTION_VARIANTS["hop1"],
    "hop10_full": OPTION_VARIANTS["hop10_full"],

    # pseudowire
    "pw_mpls1": lambda m, p: m.pseudowire(m.ethernet(p)),
    "pw_mpls2_ttl": lambda m, p: m.pseudowire(m.ethernet(_hop(p)), 2),
    "pw_vlan2_mpls4": lambda m, p: m.pseudowire(m.ethernet(p), 4, m.vlans(S, Q)),
    "pw_mpls3_inner_vlan2": lambda m, p: m.pseudowire(m.ethernet(p, m.vlans(S, Q)), 3),
    "pw_vlan1_mpls2_inner_mpls4": lambda m, p: m.pseudowire(m.ethernet(p, labels=m.labels(4)), 2, m.vlans(Q)),

    # Ethernet over IP
    "eoip4": lambda m, p: m.ethernet(m.outer4(m.ethernet(p))),
    "eoip4_inner_vlan1_ttl": lambda m, p: m.ethernet(m.outer4(m.ethernet(_hop(p), m.vlans(Q)))),
    "eoip6": lambda m, p: m.ethernet(m.outer6(m.ethernet(p))),
    "eoip6_srh1": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(p), 1)),
    "eoip6_srh3": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(p), 3)),
    "eoip6_srh5_dscp": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(_class(p, dscp=46)), 5)),
    "eoip6_hop_srh2": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(p), 2, [Extension(0, 8)])),
    "eoip6_srh2_vlan1_mpls2": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(p), 2), m.vlans(Q), m.labels(2)),
    "eoip6_srh4_vlan2": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(p), 4), m.vlans(S, Q)),

    # MPLS over GRE
    "mog4": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(p))),
    "mog4_k_mpls2": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(p, 2, key=True))),
    "mog4_mpls4_ttl": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(_hop(p), 4))),
    "mog6": lambda m, p: m.ethernet(m.outer6(m.mpls_gre(p))),
    "mog6_cks_8848": lambda m, p: m.ethernet(m.outer6(m.mpls_gre(p, 2, True, checksum=True, key=True,
                                                                 sequence=True))),
    "mog4_vlan2_mpls3": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(p)), m.vlans(S, Q), m.labels(3)),
    "mog4_pw": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(m.control_word(m.ethernet(p)), 2))),
    "mog6_pw_inner_vlan1": lambda m, p: m.ethernet(m.outer6(m.mpls_gre(m.control_word(m.ethernet(p, m.vlans(Q))),
                                                                       key=True))),

    # new kinds inside old ones
    "vxlan4_pw": lambda m, p: m.ethernet(m.outer4(_vxlan_carrying(m, m.pseudowire(m.ethernet(p), 2)))),
    "geneve6_pw": lambda m, p: m.ethernet(m.outer6(m.geneve(m.pseudowire(m.ethernet(p)), 8))),
    "gre4_eth_pw": lambda m, p: m.ethernet(m.outer4(m.gre(m.pseudowire(m.ethernet(p), 2), key=True))),
    "ipip_eoip6": lambda m, p: m.ethernet(m.outer4(m.segment_routing(m.ethernet(p), 2))),
    "gre4_eoip6": lambda m, p: m.ethernet(m.outer4(m.gre(m.segment_routing(m.ethernet(p), 1), sequence=True))),
    "vxlan4_eoip4": lambda m, p: m.ethernet(m.outer4(m.vxlan(m.outer4(m.ethernet(p)), 4789))),
    "geneve4_eoip6": lambda m, p: m.ethernet(m.outer4(m.geneve(m.segment_routing(m.ethernet(p), 2), 4))),
    "ipip_mog": lambda m, p: m.ethernet(m.outer6(m.outer4(m.mpls_gre(p)))),
    "vxlan6_mog": lambda m, p: m.ethernet(m.outer6(m.vxlan(m.outer4(m.mpls_gre(p, 2)), 4789))),
    "geneve4_mog6": lambda m, p: m.ethernet(m.outer4(m.geneve(m.ethernet(m.outer6(m.mpls_gre(p))), 12))),
    "gre4_eth_mog4": lambda m, p: m.ethernet(m.outer4(m.gre(m.ethernet(m.outer4(m.mpls_gre(p)))))),

    # old kinds inside new ones
    "pw_ipip": lambda m, p: m.pseudowire(m.ethernet(m.outer4(p))),
    "pw_gre6": lambda m, p: m.pseudowire(m.ethernet(m.outer6(m.gre(p, key=True))), 2),
    "pw_vxlan4": lambda m, p: m.pseudowire(m.ethernet(m.outer4(m.vxlan(p, 4789)))),
    "pw_geneve4": lambda m, p: m.pseudowire(m.ethernet(m.outer4(m.geneve(m.ethernet(p), 8))), 2),
    "eoip6_ipip": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(m.outer4(p)), 2)),
    "eoip6_gre4_eth": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(m.outer4(m.gre(m.ethernet(p)))), 1)),
    "eoip4_vxlan6": lambda m, p: m.ethernet(m.outer4(m.ethernet(m.outer6(m.vxlan(p, 4789))))),
    "eoip6_geneve4_ip": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(m.outer4(m.geneve(p, 4))), 1)),
    "mog4_ipip": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(m.outer6(p)))),
    "mog6_gre4": lambda m, p: m.ethernet(m.outer6(m.mpls_gre(m.outer4(m.gre(p))))),
    "mog4_vxlan4": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(m.outer4(m.vxlan(p, 4789)), 2))),
    "mog4_geneve6": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(m.outer6(m.geneve(m.ethernet(p), 4))))),

    # new kinds inside new ones
    "pw_pw": lambda m, p: m.pseudowire(m.pseudowire(m.ethernet(p)), 2),
    "pw_eoip6": lambda m, p: m.pseudowire(m.ethernet(m.segment_routing(m.ethernet(p), 2))),
    "pw_mog4": lambda m, p: m.pseudowire(m.ethernet(m.outer4(m.mpls_gre(p))), 2),
    "eoip6_pw": lambda m, p: m.ethernet(m.segment_routing(m.pseudowire(m.ethernet(p), 2), 2)),
    "eoip4_eoip6": lambda m, p: m.ethernet(m.outer4(m.ethernet(m.segment_routing(m.ethernet(p), 1)))),
    "eoip6_mog4": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(m.outer4(m.mpls_gre(p))), 1)),
    "mog6_eoip6": lambda m, p: m.ethernet(m.outer6(m.mpls_gre(m.segment_routing(m.ethernet(p), 1)))),
    "mog4_mog6": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(m.outer6(m.mpls_gre(p))))),

    # hops of a packet with options, and clamped MSS
    "hop1_pw_mpls2": lambda m, p: m.pseudowire(m.ethernet(_forward(m, p)), 2),
    "hop2_eoip6_srh3": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(_forward(m, p, 2)), 3)),
    "hop3_mog4": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(_forward(m, p, 3)))),
    "hop1_mog6_pw": lambda m, p: m.ethernet(m.outer6(m.mpls_gre(m.control_word(m.ethernet(_forward(m, p)))))),
    "hop1_pw_pw": lambda m, p: m.pseudowire(m.pseudowire(m.ethernet(_forward(m, p))), 2),
    "hop2_vxlan4_pw": lambda m, p: m.ethernet(m.outer4(_vxlan_carrying(m, m.pseudowire(m.ethernet(_forward(m, p, 2)))))),
    "hop1_eoip4": lambda m, p: m.ethernet(m.outer4(m.ethernet(_forward(m, p)))),
    "hop2_mog6_cks": lambda m, p: m.ethernet(m.outer6(m.mpls_gre(_forward(m, p, 2), checksum=True, key=True,
                                                                 sequence=True))),
    "hop1_pw_eoip6": lambda m, p: m.pseudowire(m.ethernet(m.segment_routing(m.ethernet(_forward(m, p)), 1))),
    "hop2_eoip6_pw": lambda m, p: m.ethernet(m.segment_routing(m.pseudowire(m.ethernet(_forward(m, p, 2))), 1)),
    "hop1_mog4_mog6": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(m.outer6(m.mpls_gre(_forward(m, p)))))),
    "mss_clamped_pw_mpls2": lambda m, p: m.pseudowire(m.ethernet(_clamp(p)), 2),
    "mss_clamped_eoip6_srh2_ttl": lambda m, p: m.ethernet(m.segment_routing(m.ethernet(_clamp(_hop(p))), 2)),
    "mss_clamped_mog4_ttl": lambda m, p: m.ethernet(m.outer4(m.mpls_gre(_clamp(_hop(p)), key=True))),
}

# Eight copies a group, so that the short testbench set launches each group whole on the eight taps
CARRIER_GROUPS = {
    "v4_tcp": ["plain", "ttl", "pw_mpls1", "eoip4", "eoip6_srh3", "mog4", "mog6_pw_inner_vlan1", "pw_pw"],
    "v6_tcp": ["plain", "vlan2_mpls4_ttl", "pw_vlan2_mpls4", "eoip6_hop_srh2", "mog6_cks_8848", "mog4_pw",
               "geneve6_pw", "eoip6_pw"],
    "v4_udp": ["plain", "dscp_ecn_ttl", "pw_mpls2_ttl", "eoip6", "mog4_k_mpls2", "ipip_eoip6", "gre4_eth_pw",
               "mog4_mog6"],
    "v6_udp": ["plain", "vxlan4", "pw_mpls3_inner_vlan2", "eoip6_srh2_vlan1_mpls2", "mog6", "ipip_mog", "pw_ipip",
               "eoip4_eoip6"],
    "v4_icmp": ["plain", "ttl_low", "pw_vlan1_mpls2_inner_mpls4", "eoip4_inner_vlan1_ttl", "mog4_vlan2_mpls3",
                "vxlan4_eoip4", "pw_gre6", "eoip6_mog4"],
    "v6_icmpv6": ["plain", "gre6_k", "pw_mpls1", "eoip6_srh4_vlan2", "mog4_mpls4_ttl", "geneve4_eoip6", "pw_vxlan4",
                  "mog6_eoip6"],
    "v4_tcp_syn": ["plain", "mss_clamped", "mss_clamped_pw_mpls2", "eoip6_srh1", "mss_clamped_mog4_ttl", "vxlan6_mog",
                   "eoip6_ipip", "pw_mog4"],
    "v6_tcp_syn": ["plain", "mss_clamped", "geneve4_eth", "mss_clamped_eoip6_srh2_ttl", "mog6_pw_inner_vlan1",
                   "pw_pw", "eoip6_pw", "mog4_geneve6"],
    "v6_hop_destopt_tcp": ["plain", "ttl", "pw_vlan2_mpls4", "eoip6_srh5_dscp", "mog4_pw", "gre4_eoip6",
                           "eoip6_gre4_eth", "mog6_gre4"],
    "v6_routing_tcp": ["plain", "ip_in_ip6", "pw_geneve4", "eoip6_geneve4_ip", "geneve4_mog6", "mog4_ipip",
                       "vxlan4_pw", "pw_eoip6"],
    "v4_options_udp": ["plain", "dscp", "gre4_eth_mog4", "mog4_vxlan4", "eoip4_vxlan6", "pw_mpls1", "eoip6_srh3",
                       "mog6_pw_inner_vlan1"],
    "v6_fragment_udp": ["plain", "ttl", "pw_vlan1_mpls2_inner_mpls4", "eoip6_srh1", "mog6", "pw_mog4", "eoip6_mog4",
                        "mog4_pw"],
    "v4_stamp_tcp": ["plain", "hop1", "hop1_pw_mpls2", "hop2_eoip6_srh3", "hop3_mog4", "hop1_mog6_pw", "hop1_pw_pw",
                     "hop2_vxlan4_pw"],
    "v4_route_stamp_icmp": ["plain", "hop10_full", "hop1_eoip4", "hop2_mog6_cks", "hop1_pw_eoip6", "hop2_eoip6_pw",
                            "hop1_mog4_mog6", "hop1_pw_mpls2"],
}


# BYTE 256 BEHIND EACH NEW KIND
# Each filler word moves the inner headers 4 bytes back. It is a VLAN tag for an odd word, and
# otherwise destination options, segments and a hop-by-hop header beside a segment routing header,
# or GENEVE options. A maker returns the frame and the IP header that is left innermost once the
# inner one is lost.
def _options_filled(m: Maker, outer: Ipv6, words: int) -> Ethernet:
    size = 8 * (words // 2)
    outer.extensions = [Extension(60, size)] if size else []
    return m.ethernet(outer, m.vlans(Q) if words % 2 else [])


def _segments_filled(m: Maker, payload, words: int) -> Ethernet:
    size = 8 * (words // 2)
    outer = m.segment_routing(payload, 1 + size // 16, [Extension(0, 8)] if size % 16 else [])
    return m.ethernet(outer, m.vlans(Q) if words % 2 else [])


def _limit_pw_mog6(m, p, words):
    carrier = m.outer6(m.mpls_gre(m.control_word(m.ethernet(p))))
    return _options_filled(m, carrier, words), carrier


def _limit_pw_geneve4(m, p, words):
    carrier = m.outer4(m.geneve(m.pseudowire(m.ethernet(p)), 4 * words))
    return m.ethernet(carrier), carrier


def _limit_eoip6(m, p, words):
    frame = _segments_filled(m, m.ethernet(p), words)
    return frame, frame.payload


def _limit_eoip_geneve4(m, p, words):
    carrier = m.outer4(m.ethernet(p))
    return m.ethernet(m.outer4(m.geneve(carrier, 4 * words))), carrier


def _limit_mog6(m, p, words):
    carrier = m.outer6(m.mpls_gre(p))
    return _options_filled(m, carrier, words), carrier


def _limit_mog_geneve4(m, p, words):
    carrier = m.outer4(m.mpls_gre(p))
    return m.ethernet(m.outer4(m.geneve(m.ethernet(carrier), 4 * words))), carrier


def _limit_mog_eoip6(m, p, words):
    carrier = m.outer4(m.mpls_gre(p))
    return _segments_filled(m, m.ethernet(carrier), words), carrier


# Maker, level of the inner IP header, level of the IP header that carries it
CARRIER_LIMITS = {
    "pw_mog6": (_limit_pw_mog6, 2, 0),
    "pw_geneve4": (_limit_pw_geneve4, 2, 0),
    "eoip6_srh": (_limit_eoip6, 1, 0),
    "eoip_geneve4": (_limit_eoip_geneve4, 2, 1),
    "mog6": (_limit_mog6, 1, 0),
    "mog_geneve4": (_limit_mog_geneve4, 2, 1),
    "mog_eoip6": (_limit_mog_eoip6, 2, 1),
}
CARRIER_LIMIT_BASES = ("v4_tcp", "v6_tcp")


def _placed(frame: bytes, header) -> int:
    start = frame.find(header.encode())
    if start < 0:
        raise ValueError("a header of a limit copy is not found in its frame")
    return start


def _level_flags(packet, level: int) -> list[str]:
    return ["IPV6"] * isinstance(packet, Ipv6) + ["TUNNEL1"] * (level >= 1) + ["TUNNEL2"] * (level >= 2)


# The offsets come from where the builder put the headers, not from the parser. With an odd
# count of Ethernet headers in front, the inner headers end 2 bytes short of a word, so the
# last copy that is digested whole ends at 254.
def carrier_limit_group(m: Maker, base: str) -> tuple[list[Case], list[EdgeCase]]:
    packet = _v4(m, _tcp(m, 40)) if base == "v4_tcp" else _v6(m, _tcp(m, 40))
    ip_size = 20 if isinstance(packet, Ipv4) else 40
    group = f"limit_{base}"
    cases = [Case(group, "plain", frame_bytes(m.ethernet(copy.deepcopy(packet))))]
    edges = []
    for kind, (make, level, carrier_level) in CARRIER_LIMITS.items():
        probe, _ = make(Maker(0), copy.deepcopy(packet), 0)
        start = _placed(frame_bytes(probe), packet)
        whole = (HEADER_LIMIT - start - _header_bytes(packet)) // 4
        kept = (HEADER_LIMIT - start - ip_size) // 4
        for words, past in ((whole, False), (whole + 1, True), (kept, True), (kept + 1, True)):
            ethernet, carrier = make(m, copy.deepcopy(packet), words)
            frame = frame_bytes(ethernet)
            inner = _placed(frame, packet)
            if inner != start + 4 * words:
                raise ValueError(f"{kind}: filler word {words} puts the inner IP header at {inner}")
            end = inner + (_header_bytes(packet) if words <= whole + 1 else ip_size)
            if not past:
                cases.append(Case(group, f"{kind}_end{end}", frame))
            elif words <= kept:
                edges.append(EdgeCase(f"{base}_{kind}{'' if words == whole + 1 else '_ip'}_end{end}", frame,
                                      _level_flags(packet, level) + ["TOO_DEEP", "NO_L4"], start=inner))
            else:
                edges.append(EdgeCase(f"{base}_{kind}_ip_end{end}", frame,
                                      _level_flags(carrier, carrier_level) + ["TOO_DEEP", "NO_L4"],
                                      start=_placed(frame, carrier)))
    return cases, edges


# CARRIER EDGE CASES
def edge_carrier_arp(m: Maker) -> list[EdgeCase]:
    arp = _arp(m)

    def customer(vlans=()):
        return m.ethernet(arp, vlans, ethertype=0x0806)

    first = m.segment_routing(customer(), 2)
    first.extensions[-1].left = 1
    first.destination = first.extensions[-1].segments[1]
    following = copy.deepcopy(first)
    following.extensions[-1].left = 0
    following.destination = following.extensions[-1].segments[0]
    following.hop_limit -= 1
    not_ip = ["NO_IP", "NO_L4"]
    return [
        EdgeCase("plain", frame_bytes(customer()), not_ip, start=14),
        EdgeCase("pw_mpls1", frame_bytes(m.pseudowire(customer())), not_ip, start=36, same_as="plain"),
        EdgeCase("pw_vlan2_mpls4", frame_bytes(m.pseudowire(customer(), 4, m.vlans(S, Q))), not_ip, start=56,
                 same_as="plain"),
        EdgeCase("pw_pw", frame_bytes(m.pseudowire(m.pseudowire(customer()), 2)), not_ip, start=62, same_as="plain"),
        EdgeCase("pw_inner_vlan1", frame_bytes(m.pseudowire(customer(m.vlans(Q)))), not_ip, start=40,
                 same_as="plain"),
        EdgeCase("mog4_pw", frame_bytes(m.ethernet(m.outer4(m.mpls_gre(m.control_word(customer()))))), ["NO_L4"],
                 start=14, unlike="plain"),
        EdgeCase("vxlan4_pw", frame_bytes(m.ethernet(m.outer4(_vxlan_carrying(m, m.pseudowire(customer()))))),
                 ["NO_L4"], start=14, unlike="plain"),
        EdgeCase("eoip4", frame_bytes(m.ethernet(m.outer4(customer()))), ["NO_L4"], start=14, unlike="plain"),
        EdgeCase("eoip6_srh2_left1", frame_bytes(m.ethernet(first)), ["IPV6", "NO_L4"], start=14, unlike="plain"),
        EdgeCase("eoip6_srh2_left0", frame_bytes(m.ethernet(following)), ["IPV6", "NO_L4"], start=14,
                 unlike="eoip6_srh2_left1"),
    ]


def edge_carrier_nibble(m: Maker) -> list[EdgeCase]:
    def channel(nibble=1):
        return Pseudowire(m.data(44), sequence=0x0007, nibble=nibble)

    return [
        EdgeCase("ach_mpls1", frame_bytes(m.ethernet(channel(), labels=m.labels(1))), ["NO_IP", "NO_L4"], start=18),
        EdgeCase("ach_vlan2_mpls4", frame_bytes(m.ethernet(channel(), m.vlans(S, Q), m.labels(4))),
                 ["NO_IP", "NO_L4"], start=38),
        EdgeCase("ach_in_pw", frame_bytes(m.pseudowire(m.ethernet(channel(), labels=m.labels(1)))),
                 ["NO_IP", "NO_L4"], start=40),
        EdgeCase("ach_mog4", frame_bytes(m.ethernet(m.outer4(m.mpls_gre(channel())))), ["NO_L4"], start=14),
        EdgeCase("nibble5_mpls2", frame_bytes(m.ethernet(channel(5), labels=m.labels(2))), ["NO_IP", "NO_L4"],
                 start=22),
        EdgeCase("nibble2_mog6", frame_bytes(m.ethernet(m.outer6(m.mpls_gre(channel(2), 3)))), ["IPV6", "NO_L4"],
                 start=14),
    ]


# A pseudowire without a control word. A destination address that begins with nibble 0 is
# taken as a control word, and the customer's bytes 16 and 17 as the EtherType.
def edge_carrier_no_control_word(m: Maker) -> list[EdgeCase]:
    def customer(first: bytes, vlans=()):
        return Ethernet(first + m.data(6 - len(first)), m.mac(), _v4(m, _tcp(m, 40)), vlans=list(vlans))

    def carried(ethernet):
        return frame_bytes(m.ethernet(Pseudowire(ethernet, control_word=False), labels=m.labels(1)))

    return [
        EdgeCase("nibble0_mpls1", carried(customer(bytes([0x00, 0x1B, 0x21]))), ["NO_IP", "NO_L4"], start=36),
        EdgeCase("nibble0_multicast_mpls1", carried(customer(bytes([0x01, 0x00, 0x5E, 0x01]))), ["NO_IP", "NO_L4"],
                 start=36),
        EdgeCase("nibble0_mpls1_inner_vlan1", carried(customer(bytes([0x00, 0x1B, 0x21]), m.vlans(Q))), ["TUNNEL1"],
                 start=36),
        EdgeCase("nibble5_mpls1", carried(customer(bytes([0x52]))), ["NO_IP", "NO_L4"], start=18),
    ]


def edge_carrier_depth(m: Maker) -> list[EdgeCase]:
    def inner():
        return _v4(m, _tcp(m, 20))

    deep = ["TUNNEL1", "TUNNEL2", "TOO_DEEP", "NO_L4"]
    return [
        EdgeCase("pw_pw_pw", frame_bytes(m.pseudowire(m.pseudowire(m.pseudowire(m.ethernet(inner()))))),
                 ["NO_IP", "TOO_DEEP", "NO_L4"], start=62),
        EdgeCase("vxlan_gre_eth_pw", frame_bytes(m.ethernet(m.outer4(m.vxlan(m.outer4(m.gre(
            m.pseudowire(m.ethernet(inner())))), 4789)))), ["TUNNEL1", "TOO_DEEP", "NO_L4"], start=64),
        EdgeCase("mog_pw_pw", frame_bytes(m.ethernet(m.outer4(m.mpls_gre(m.control_word(
            m.pseudowire(m.ethernet(inner()))))))), ["TOO_DEEP", "NO_L4"], start=14),
        EdgeCase("ipip_ipip_eoip", frame_bytes(m.ethernet(m.outer4(m.outer4(m.outer6(m.ethernet(inner())))))),
                 ["IPV6"] + deep, start=54),
        EdgeCase("eoip_eoip_eoip", frame_bytes(m.ethernet(m.segment_routing(m.ethernet(m.outer4(m.ethernet(
            m.outer6(m.ethernet(inner()))))), 1))), ["IPV6"] + deep, start=126),
        EdgeCase("pw_eoip_mog", frame_bytes(m.pseudowire(m.ethernet(m.outer4(m.ethernet(m.outer4(
            m.mpls_gre(inner()))))))), deep, start=70),
        EdgeCase("mog_mog_mog", frame_bytes(m.ethernet(m.outer4(m.mpls_gre(m.outer4(m.mpls_gre(m.outer6(
            m.mpls_gre(inner())))))))), ["IPV6"] + deep, start=70),
        EdgeCase("geneve_ipip_mog", frame_bytes(m.ethernet(m.outer4(m.geneve(m.outer6(m.outer4(m.mpls_gre(inner())))))
                                                           )), deep, start=90),
        EdgeCase("pw_inner_vlan3", frame_bytes(m.pseudowire(m.ethernet(inner(), m.vlans(S, Q, Q)))),
                 ["NO_IP", "TOO_DEEP", "NO_L4"], start=42),
        EdgeCase("pw_inner_mpls5", frame_bytes(m.pseudowire(m.ethernet(inner(), labels=m.labels(5)))),
                 ["NO_IP", "TOO_DEEP", "NO_L4"], start=52),
        EdgeCase("mog_mpls5", frame_bytes(m.ethernet(m.outer4(m.mpls_gre(inner(), 5)))), ["TOO_DEEP", "NO_L4"],
                 start=14),
    ]


# A control word or inner Ethernet header cut at the first level directly over MPLS on Ethernet
# always falls in a runt, so those two give no record.
def edge_carrier_cut(m: Maker) -> list[EdgeCase]:
    def inner():
        return _v4(m, _tcp(m, 100))

    cut_outer = ["HDR_TRUNC", "TRUNCATED", "NO_L4"]
    not_ip = ["NO_IP", "HDR_TRUNC", "NO_L4"]
    options_outer = Ipv4(m.v4(), m.v4(), m.ethernet(inner()), ttl=m.rng.randrange(2, 256),
                         options=ROUTER_ALERT * 10)
    return [
        EdgeCase("control_word_first", _cut(m.pseudowire(m.ethernet(inner()), 4, m.vlans(S, Q)), 40), not_ip,
                 selected=False, start=38),
        EdgeCase("control_word_second", _cut(m.pseudowire(m.pseudowire(m.ethernet(inner()), 4, m.vlans(S, Q)), 4,
                                                          m.vlans(S, Q)), 82), not_ip, start=80),
        EdgeCase("control_word_mog6", _cut(m.ethernet(m.outer6(m.mpls_gre(m.control_word(m.ethernet(inner()))))), 64),
                 ["IPV6"] + cut_outer, start=14),
        EdgeCase("inner_ethernet_pw_first", _cut(m.pseudowire(m.ethernet(inner()), 4, m.vlans(S, Q)), 50), not_ip,
                 selected=False, start=38),
        EdgeCase("inner_ethernet_pw_second", _cut(m.pseudowire(m.pseudowire(m.ethernet(inner())), 2), 60), not_ip,
                 start=44),
        EdgeCase("inner_ethernet_mog6_pw", _cut(m.ethernet(m.outer6(m.mpls_gre(m.control_word(m.ethernet(inner()))))),
                                                70), ["IPV6"] + cut_outer, start=14),
        EdgeCase("inner_ethernet_eoip4_first", _cut(m.ethernet(options_outer), 80), cut_outer, start=14),
        EdgeCase("inner_ethernet_eoip6_first", _cut(m.ethernet(m.segment_routing(m.ethernet(inner()), 1)), 84),
                 ["IPV6"] + cut_outer, start=14),
        EdgeCase("inner_ethernet_eoip_second", _cut(m.ethernet(m.outer4(m.vxlan(m.outer6(m.ethernet(inner())),
                                                                                4789))), 110),
                 ["IPV6", "TUNNEL1"] + cut_outer, start=64),
        EdgeCase("inner_ethernet_gre_first", _cut(m.ethernet(m.outer6(m.gre(m.ethernet(inner())))), 64),
                 ["IPV6"] + cut_outer, start=14),
        EdgeCase("inner_ethernet_gre_second", _cut(m.pseudowire(m.ethernet(m.outer4(m.gre(m.ethernet(inner()))))), 66),
                 ["TUNNEL1"] + cut_outer, start=36),
        EdgeCase("inner_ethernet_vxlan_first", _cut(m.ethernet(m.outer6(m.vxlan(inner(), 4789))), 76),
                 ["IPV6"] + cut_outer, start=14),
        EdgeCase("inner_ethernet_vxlan_second", _cut(m.ethernet(m.outer4(m.mpls_gre(m.outer6(m.vxlan(inner(),
                                                                                                  4789))))), 104),
                 ["IPV6", "TUNNEL1"] + cut_outer, start=42),
        EdgeCase("inner_ethernet_geneve_first", _cut(m.ethernet(m.outer4(m.geneve(m.ethernet(inner()), 8))), 64),
                 cut_outer, start=14),
        EdgeCase("inner_ethernet_geneve_second", _cut(m.ethernet(m.segment_routing(m.ethernet(m.outer4(m.geneve(
            m.ethernet(inner()), 4))), 1)), 140), ["TUNNEL1"] + cut_outer, start=92),
        EdgeCase("labels_after_gre_first", _cut(m.ethernet(m.outer6(m.mpls_gre(inner(), 2))), 64),
                 ["IPV6"] + cut_outer, start=14),
        EdgeCase("nibble_after_gre_first", _cut(m.ethernet(m.outer6(m.mpls_gre(inner()))), 62),
                 ["IPV6"] + cut_outer, start=14),
        EdgeCase("labels_after_gre_second", _cut(m.ethernet(m.outer4(m.vxlan(m.outer4(m.mpls_gre(inner(), 3)),
                                                                             4789))), 94),
                 ["TUNNEL1"] + cut_outer, start=64),
    ]


def edge_carrier_types(m: Maker) -> list[EdgeCase]:
    def inner():
        return _v4(m, _tcp(m, 20))

    gre_version_1 = m.mpls_gre(inner())
    gre_version_1.version = 1
    fragment4 = m.outer4(m.ethernet(inner()))
    fragment4.fragment_offset = 100
    return [
        EdgeCase("geneve_type_8847", frame_bytes(m.ethernet(m.outer4(m.geneve(Mpls(m.labels(1), inner()))))), [],
                 start=14),
        EdgeCase("geneve_type_8847_outer6", frame_bytes(m.ethernet(m.outer6(m.geneve(Mpls(m.labels(2), inner()),
                                                                                    8)))), ["IPV6"], start=14),
        EdgeCase("gre_8847_version_1", frame_bytes(m.ethernet(m.outer4(gre_version_1))), ["NO_L4"], start=14),
        EdgeCase("eoip4_non_first_fragment", frame_bytes(m.ethernet(fragment4)), ["FRAGMENT", "NO_L4"], start=14),
        EdgeCase("eoip6_non_first_fragment", frame_bytes(m.ethernet(m.segment_routing(m.ethernet(inner()), 1, [
            Fragment(20, True, m.rng.randrange(1 << 32))]))), ["IPV6", "FRAGMENT", "NO_L4"], start=14),
        EdgeCase("eoip6_three_extensions", frame_bytes(m.ethernet(m.segment_routing(m.ethernet(inner()), 1, [
            Extension(0, 8), Extension(60, 8)]))), ["IPV6", "TOO_DEEP", "NO_L4"], start=14),
    ]


CARRIER_EDGE_GROUPS = {
    "edge_carrier_arp": edge_carrier_arp,
    "edge_carrier_nibble": edge_carrier_nibble,
    "edge_carrier_no_control_word": edge_carrier_no_control_word,
    "edge_carrier_depth": edge_carrier_depth,
    "edge_carrier_cut": edge_carrier_cut,
    "edge_carrier_types": edge_carrier_types,
}


# BANKS WITH A SERVICE OFF
# The groups hold copies through the kinds that stay on. Each edge is a copy through the kind
# that is off, with the flags and start of the release 1.2 parse: not IP after the bottom
# label, or the outer IP header with an unknown transport.
OFF_GROUPS = {
    "carrier_off": {
        "v4_tcp": ["plain", "ttl", "vxlan4", "geneve4_eth", "gre6_k", "ip_in_ip6", "vlan2_mpls4_ttl", "dscp"],
    },
    "carrier_off_pw": {
        "v4_tcp": ["plain", "eoip4", "eoip6_srh3", "mog4", "mog6_cks_8848", "eoip6_mog4", "mog6_eoip6",
                   "vxlan4_eoip4"],
        "v6_udp": ["plain", "eoip6_hop_srh2", "mog4_k_mpls2", "ipip_mog", "geneve4_eoip6", "mog4_mog6", "eoip4_eoip6",
                   "mog4_vlan2_mpls3"],
    },
    "carrier_off_eoip": {
        "v4_tcp": ["plain", "pw_mpls1", "pw_vlan2_mpls4", "mog4", "mog4_pw", "pw_pw", "pw_mog4", "mog4_mog6"],
        "v6_udp": ["plain", "pw_mpls3_inner_vlan2", "mog6", "mog6_pw_inner_vlan1", "vxlan4_pw", "geneve6_pw",
                   "gre4_eth_pw", "ipip_mog"],
    },
    "carrier_off_mog": {
        "v4_tcp": ["plain", "pw_mpls1", "eoip4", "eoip6_srh3", "pw_pw", "pw_eoip6", "eoip6_pw", "eoip4_eoip6"],
        "v6_udp": ["plain", "pw_vlan2_mpls4", "eoip6_hop_srh2", "eoip6_srh2_vlan1_mpls2", "vxlan4_pw",
                   "geneve4_eoip6", "ipip_eoip6", "pw_mpls3_inner_vlan2"],
    },
}

# Variant, flags and string start of a copy of v4_tcp through a kind that is off
PW_OFF = [
    ("pw_mpls1", ["NO_IP", "NO_L4"], 18),
    ("pw_vlan2_mpls4", ["NO_IP", "NO_L4"], 38),
    ("pw_pw", ["NO_IP", "NO_L4"], 22),
    ("pw_eoip6", ["NO_IP", "NO_L4"], 18),
    ("pw_mog4", ["NO_IP", "NO_L4"], 22),
    ("vxlan4_pw", ["NO_L4"], 14),
    ("geneve6_pw", ["IPV6", "NO_L4"], 14),
]
PW_BEHIND_IP_OFF = [
    ("mog4_pw", ["NO_L4"], 14),
    ("mog6_pw_inner_vlan1", ["IPV6", "NO_L4"], 14),
    ("eoip6_pw", ["IPV6", "NO_L4"], 14),
]
EOIP_OFF = [
    ("eoip4", ["NO_L4"], 14),
    ("eoip6_srh3", ["IPV6", "NO_L4"], 14),
    ("eoip6_hop_srh2", ["IPV6", "NO_L4"], 14),
    ("eoip6_srh2_vlan1_mpls2", ["IPV6", "NO_L4"], 26),
    ("eoip6_pw", ["IPV6", "NO_L4"], 14),
    ("eoip6_mog4", ["IPV6", "NO_L4"], 14),
    ("ipip_eoip6", ["IPV6", "TUNNEL1", "NO_L4"], 34),
    ("vxlan4_eoip4", ["TUNNEL1", "NO_L4"], 64),
]
EOIP_BEHIND_ON = [
    ("pw_eoip6", ["IPV6", "TUNNEL1", "NO_L4"], 36),
    ("mog6_eoip6", ["IPV6", "TUNNEL1", "NO_L4"], 62),
]
MOG_OFF = [
    ("mog4", ["NO_L4"], 14),
    ("mog6", ["IPV6", "NO_L4"], 14),
    ("mog4_vlan2_mpls3", ["NO_L4"], 34),
    ("mog4_pw", ["NO_L4"], 14),
    ("mog6_cks_8848", ["IPV6", "NO_L4"], 14),
    ("mog4_mog6", ["NO_L4"], 14),
    ("ipip_mog", ["TUNNEL1", "NO_L4"], 54),
    ("vxlan6_mog", ["TUNNEL1", "NO_L4"], 84),
    ("geneve4_mog6", ["IPV6", "TUNNEL1", "NO_L4"], 76),
]
MOG_BEHIND_ON = [
    ("pw_mog4", ["TUNNEL1", "NO_L4"], 40),
    ("eoip6_mog4", ["TUNNEL1", "NO_L4"], 92),
]
# With every service off, a copy that appears twice below has the same expectation in both places.
OFF_EDGES = {
    "carrier_off": PW_OFF + PW_BEHIND_IP_OFF + EOIP_OFF + MOG_OFF,
    "carrier_off_pw": PW_OFF + PW_BEHIND_IP_OFF,
    "carrier_off_eoip": EOIP_OFF + EOIP_BEHIND_ON,
    "carrier_off_mog": MOG_OFF + MOG_BEHIND_ON,
}


# The pseudowire without a control word and the ARP in a pseudowire stop after the bottom label
# while pseudowires are off.
def edge_carrier_off(m: Maker, suite: str) -> list[EdgeCase]:
    edges = []
    for variant, flags, start in OFF_EDGES[suite]:
        if variant not in {edge.variant for edge in edges}:
            ethernet = CARRIER_VARIANTS[variant](m, BASES["v4_tcp"](m))
            edges.append(EdgeCase(variant, frame_bytes(ethernet), flags, start=start))
    if not CARRIER_SERVICES[suite] & SERVICE_PSEUDOWIRE:
        customer = Ethernet(bytes([0x00, 0x1B, 0x21]) + m.data(3), m.mac(), _v4(m, _tcp(m, 40)))
        edges.append(EdgeCase("no_control_word_nibble0", frame_bytes(m.ethernet(
            Pseudowire(customer, control_word=False), labels=m.labels(1))), ["NO_IP", "NO_L4"], start=18))
        edges.append(EdgeCase("arp_pw_mpls1", frame_bytes(m.pseudowire(m.ethernet(_arp(m), ethertype=0x0806))),
                              ["NO_IP", "NO_L4"], start=18))
    return edges


# SUITES
SHORT_MUTATIONS = {
    "v4_tcp": ["plain", "ttl", "vlan1_8100", "vlan2_88a8_8100", "mpls2", "gre4_k", "vxlan4", "ip_in_ip6"],
    "v6_udp": ["plain", "dscp_ecn_ttl", "vlan1_88a8", "mpls1", "ip_in_ip4", "gre6_cks", "vxlan6", "two_gre_vxlan"],
    "v4_tcp_syn": ["plain", "mss_clamped", "mss_clamped_gre4_ttl", "vlan2_mpls4_ttl", "gre4_eth"],
    "v4_udp": ["plain", "ecn", "mpls3", "gre4_c", "vxlan4_vlan1", "two_ipip"],
    "v6_hop_destopt_tcp": ["plain", "ttl", "vlan2_8100_8100", "gre6_eth_vlan2", "two_vxlan_gre"],
    "v4_options_tcp": ["plain", "dscp", "mpls4", "gre6", "two_gre_eth_ipip_ttl"],
    "v6_tcp_syn": ["plain", "mss_clamped", "mss_clamped_vxlan6", "gre4_s", "mpls2_vlan1_ecn_ttl"],
    "v4_icmp": ["plain", "ttl_low", "vlan2_8100_8100", "gre4_cks", "vxlan6_vlan1_mpls2"],
    "v6_icmpv6": ["plain", "ecn", "mpls4", "ip_in_ip6", "gre6_k", "vxlan6_dscp_ttl"],
    "v6_fragment_udp": ["plain", "ttl", "vlan1_8100", "gre4_ttl", "two_ipip"],
}
SHORT_EDGES = [
    ("edge_truncated", "v4_tcp_1500_cut100"), ("edge_truncated", "v4_tcp_cut_after_headers"),
    ("edge_cut", "tcp_header_cut"), ("edge_cut", "ipv4_options_cut"), ("edge_cut", "vxlan4_inner_ethernet_cut"),
    ("edge_ip_length", "v4_total_20_with_tcp"), ("edge_ip_length", "v6_payload_4_udp"),
    ("edge_fragment", "v4_non_first"), ("edge_fragment", "v6_non_first"),
    ("edge_not_ip", "arp"), ("edge_not_ip", "mpls_control_word"),
    ("edge_too_deep", "vlan3"), ("edge_too_deep", "mpls5"), ("edge_too_deep", "tunnel3_ipip"),
    ("edge_too_deep", "ipv6_extensions3"), ("edge_too_deep", "tcp_end_260"),
    ("edge_unknown_l4", "v4_esp"), ("edge_unknown_l4", "gre_ethernet_arp"),
    ("edge_frame_size", "runt_60"), ("edge_frame_size", "runt_18"), ("edge_frame_size", "minimum_v4_tcp"),
    ("edge_frame_size", "bad_fcs_bit"), ("edge_frame_size", "bad_fcs_data"),
    ("edge_frame_size", "over_512_v4_tcp"), ("edge_frame_size", "v6_udp_1518"),
    ("edge_prefix", "bounded_by_ip_end"), ("edge_prefix", "empty_payload"),
]


def build_suite(suite: str) -> tuple[list[Case], dict]:
    m = Maker(SEEDS[suite])
    cases: list[Case] = []
    expected: dict = {}

    def add_edges(group, edges):
        for edge in edges:
            cases.append(Case(group, edge.variant, edge.frame))
            expected[(group, edge.variant)] = edge

    if suite == "mutations":
        for base in BASES:
            cases += mutation_group(m, base, base, _all_variants(base))
    elif suite == "vxlan8472":
        for base in ("v4_tcp", "v6_udp", "v4_icmp", "v6_tcp_syn", "v6_hop_destopt_tcp"):
            cases += mutation_group(m, base, base, VXLAN8472_VARIANTS)
        add_edges("edge_vxlan_port", edge_vxlan_port(m, 8472, True) + edge_vxlan_port(m, 4789, False))
    elif suite == "edge":
        for group, make in EDGE_GROUPS.items():
            add_edges(group, make(m))
        add_edges("edge_vxlan_port", edge_vxlan_port(m, 8472, False))
    elif suite == "geneve":
        limits = []
        for base in GENEVE_GROUPS:
            group, past = geneve_group(m, base)
            cases += group
            limits += past
        add_edges("edge_geneve_limit", limits)
        for group, make in GENEVE_EDGE_GROUPS.items():
            add_edges(group, make(m))
    elif suite == "geneve_shared":
        add_edges("edge_geneve_shared", edge_geneve_shared(m))
    elif suite == "geneve_outer":
        edges = []
        for base in GENEVE_OUTER_BASES:
            group, past = geneve_outer_group(m, base)
            cases += group
            edges += past
        add_edges("edge_geneve_outer", edges)
    elif suite == "carrier":
        for base, names in CARRIER_GROUPS.items():
            cases += mutation_group(m, base, base, CARRIER_VARIANTS, names)
    elif suite == "carrier_edge":
        limits = []
        for base in CARRIER_LIMIT_BASES:
            group, past = carrier_limit_group(m, base)
            cases += group
            limits += past
        add_edges("edge_carrier_limit", limits)
        for group, make in CARRIER_EDGE_GROUPS.items():
            add_edges(group, make(m))
    elif suite in OFF_GROUPS:
        for base, names in OFF_GROUPS[suite].items():
            cases += mutation_group(m, base, base, CARRIER_VARIANTS, names)
        add_edges("edge_carrier_off", edge_carrier_off(m, suite))
    elif suite == "short":
        for base, names in SHORT_MUTATIONS.items():
            cases += mutation_group(m, base, base, _all_variants(base), names)
        built = {(group, edge.variant): edge for group, make in EDGE_GROUPS.items() for edge in make(m)}
        add_edges("edge_short", [built[name] for name in SHORT_EDGES])
    else:
        raise ValueError(f"unknown suite {suite}")
    return cases, expected


# CHECKS
def _groups(cases: list[Case]) -> dict:
    groups: dict = {}
    for case in cases:
        groups.setdefault(case.group, []).append(case)
    return groups


def check_groups(path, bank: Bank) -> list[str]:
    try:
        cases = read_frames(path)
    except (OSError, ValueError) as error:
        return [str(error)]

    failures = []
    names = [(case.group, case.variant) for case in cases]
    if len(set(names)) != len(names):
        failures.append(f"{path}: a group and variant name is used twice")
    for group, members in _groups(cases).items():
        if group.startswith("edge_"):
            continue
        if len(members) < 2:
            failures.append(f"{group}: a mutation group needs at least two variants")
        if len({case.frame for case in members}) != len(members):
            failures.append(f"{group}: two variants are the same frame")

        reference = None
        for case in members:
            name = f"{group}/{case.variant}"
            status = frame_status(case.frame)
            if status != "good":
                failures.append(f"{name}: frame is a {status}")
                continue
            details = digest(case.frame, bank)
            if details.result.flags & EXCEPTIONS:
                failures.append(f"{name}: exception flags {flag_names(details.result.flags)}")
            if reference is None:
                reference = (case.variant, details.crc, details.hash)
            elif (details.crc, details.hash) != reference[1:]:
                failures.append(f"{name}: crc {details.crc:08x} hash {details.hash:016x} differs from "
                                f"{reference[0]}: crc {reference[1]:08x} hash {reference[2]:016x}")
    return failures


def check_edges(cases: list[Case], expected: dict, bank: Bank) -> list[str]:
    failures = []
    digests = {}
    for case in cases:
        edge = expected.get((case.group, case.variant))
        if edge is None:
            continue
        details = digest(case.frame, bank)
        digests[(case.group, case.variant)] = (details.crc, details.hash)
        flags = details.result.flags
        selected = digest_frame(case.frame, bank, 0, 0, 0) is not None
        if flags != edge.flags or selected != edge.selected:
            failures.append(f"{case.group}/{case.variant}: flags {flag_names(flags)} selected {selected}, "
                            f"intended {flag_names(edge.flags)} selected {edge.selected}")
        if edge.start is not None and details.result.start != edge.start:
            failures.append(f"{case.group}/{case.variant}: string starts at {details.result.start}, "
                            f"intended {edge.start}")

    # DIGESTS AGAINST OTHER VARIANTS
    for (group, variant), own in digests.items():
        edge = expected[(group, variant)]
        for other, equal in ((edge.same_as, True), (edge.unlike, False)):
            if other is None:
                continue
            if (group, other) not in digests:
                failures.append(f"{group}/{variant}: no edge {other} in the group to compare with")
            elif (digests[(group, other)] == own) != equal:
                failures.append(f"{group}/{variant}: digest {'differs from' if equal else 'equals'} that of {other}")
    return failures


def check_selected(cases: list[Case], bank: Bank) -> list[str]:
    return [f"{case.group}/{case.variant}: not selected on tap {tap}"
            for case in cases if not case.group.startswith("edge_")
            for tap in range(8) if digest_frame(case.frame, bank, 0, tap, 0) is None]


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m ipd.gen",
                                     description="Write every case suite with its fixed seed.")
    parser.add_argument("--out", required=True, help="folder for the .frames files")
    arguments = parser.parse_args(argv)
    os.makedirs(arguments.out, exist_ok=True)

    failures = []
    total = 0
    print(f"{'suite':<16} {'groups':>6} {'frames':>6} {'bytes':>8}")
    for suite in SUITES:
        cases, expected = build_suite(suite)
        path = os.path.join(arguments.out, f"{suite}.frames")
        text = format_frames(cases)
        with open(path, "w", encoding="ascii") as handle:
            handle.write(text)
        total += len(text)

        bank = suite_bank(suite)
        failures += [f"{suite}: {failure}" for failure in check_groups(path, bank)]
        failures += [f"{suite}: {failure}" for failure in check_edges(cases, expected, bank)]
        failures += [f"{suite}: {failure}" for failure in check_selected(cases, bank)]
        print(f"{suite:<16} {len(_groups(cases)):>6} {len(cases):>6} {len(text):>8}")

    if total > SIZE_LIMIT:
        failures.append(f"case files total {total} bytes, more than {SIZE_LIMIT}")
    for failure in failures:
        print(f"FAIL {failure}", file=sys.stderr)
    print(f"{'total':<16} {'':>6} {'':>6} {total:>8}")
    print(f"ipd.gen: {len(failures)} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    raise SystemExit(main())
