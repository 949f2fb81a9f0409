from dataclasses import dataclass

from .config import (PREFIX_MAX, SERVICE_ETHERNET_IP, SERVICE_MPLS_GRE, SERVICE_PSEUDOWIRE, TEMPLATE_DESTOPT,
                     TEMPLATE_FRAGMENT, TEMPLATE_HOP, TEMPLATE_ICMP, TEMPLATE_ICMPV6, TEMPLATE_IPV4, TEMPLATE_IPV6,
                     TEMPLATE_ROUTING, TEMPLATE_TCP, TEMPLATE_UDP)

# FLAG BITS
FLAG_IPV6 = 0
FLAG_TUNNEL1 = 1
FLAG_TUNNEL2 = 2
FLAG_FRAGMENT = 3
FLAG_NO_IP = 4
FLAG_TOO_DEEP = 5
FLAG_HDR_TRUNC = 6
FLAG_TRUNCATED = 7
FLAG_IPLEN_BAD = 8
FLAG_NO_L4 = 9

FLAG_NAMES = ["IPV6", "TUNNEL1", "TUNNEL2", "FRAGMENT", "NO_IP", "TOO_DEEP", "HDR_TRUNC",
              "TRUNCATED", "IPLEN_BAD", "NO_L4"]

# KEY CLASS BITS
CLASS_IPV6 = 0
CLASS_TUNNELLED = 1
CLASS_VLAN = 2
CLASS_MPLS = 3
CLASS_FRAGMENT = 4
CLASS_NOT_IP = 5

# LIMITS
LENGTH_MAX = 16383
HEADER_LIMIT = 256
WINDOW_BYTES = 512
NOT_IP_BYTES = 64
VLAN_TAGS_MAX = 2
MPLS_LABELS_MAX = 4
EXTENSIONS_MAX = 2
TUNNEL_LEVELS_MAX = 2

TPIDS = (0x8100, 0x88A8)
MPLS_TYPES = (0x8847, 0x8848)
TUNNEL_TYPES = (0x0800, 0x86DD, 0x6558)  # GRE and GENEVE
ETHERNET_OVER_IP = 143
CONTROL_WORD = 4
EXTENSION_TEMPLATES = {0: TEMPLATE_HOP, 43: TEMPLATE_ROUTING, 44: TEMPLATE_FRAGMENT, 60: TEMPLATE_DESTOPT}
IPV4_MAPPED = 0xFFFF << 32


def flag_names(flags: int) -> list[str]:
    return [name for bit, name in enumerate(FLAG_NAMES) if flags >> bit & 1]


def flag_value(*names: str) -> int:
    return sum(1 << FLAG_NAMES.index(name) for name in names)


@dataclass
class ParseResult:
    start: int
    header_bytes: int
    payload_start: int
    segments: list[tuple[int, int]]
    ip_end: int
    flags: int
    key: int
    payload_available: int
    frame_end: int
    level: int

    def prefix_bytes(self, prefix: int) -> int:
        # a frame without IP gives its fixed not-IP span whatever P is
        if self.flags >> FLAG_NO_IP & 1:
            return self.payload_available
        return min(max(prefix, 0), PREFIX_MAX, self.payload_available)


@dataclass
class _Network:
    start: int
    version: int
    level: int
    headers_end: int
    segments: list[tuple[int, int]]
    ip_end: int
    protocol: int
    source: int
    destination: int
    fragment: bool = False
    transport: tuple[int, int, int] | None = None  # template type, bytes, key word 8


class _Walk:
    def __init__(self, frame: bytes, vxlan_port: int, geneve_port: int | None = None, services: int = 0):
        self.data = bytes(frame[:WINDOW_BYTES])
        self.frame_end = max(0, min(len(frame), LENGTH_MAX) - 4)
        self.vxlan_port = vxlan_port
        self.geneve_port = geneve_port
        self.services = services
        self.flags = 0
        self.vlan_seen = False
        self.mpls_seen = False
        self.network: _Network | None = None
        self.stopped_at = 0

    # FIELD ACCESS
    def u16(self, offset: int) -> int:
        return int.from_bytes(self.data[offset:offset + 2], "big")

    def u32(self, offset: int) -> int:
        return int.from_bytes(self.data[offset:offset + 4], "big")

    def fits(self, offset: int, size: int) -> bool:
        end = offset + size
        if end > HEADER_LIMIT:
            self.flags |= 1 << FLAG_TOO_DEEP
        if end > self.frame_end:
            self.flags |= 1 << FLAG_HDR_TRUNC
        return end <= HEADER_LIMIT and end <= self.frame_end

    def too_deep(self) -> None:
        self.flags |= 1 << FLAG_TOO_DEEP

    def stop(self, offset: int) -> None:
        if self.network is None:
            self.stopped_at = offset

    # LINK LAYER
    def ethernet(self, offset: int, level: int) -> None:
        if not self.fits(offset, 14):
            return self.stop(offset)
        position = offset + 12
        ethertype = self.u16(position)

        # a tag is accepted with the type field after it
        tags = 0
        while ethertype in TPIDS:
            if tags == VLAN_TAGS_MAX:
                self.too_deep()
                return self.stop(position)
            if not self.fits(position, 6):
                return self.stop(position)
            tags += 1
            self.vlan_seen = True
            position += 4
            ethertype = self.u16(position)

        end = position + 2
        if ethertype == 0x0800:
            self.ipv4(end, level)
        elif ethertype == 0x86DD:
            self.ipv6(end, level)
        elif ethertype in MPLS_TYPES:
            self.mpls(end, level)
        else:
            self.stop(end)

    def mpls(self, offset: int, level: int) -> None:
        labels = 0
        while True:
            if labels == MPLS_LABELS_MAX:
                self.too_deep()
                return self.stop(offset)
            if not self.fits(offset, 4):
                return self.stop(offset)
            labels += 1
            self.mpls_seen = True
            bottom = self.data[offset + 2] & 1
            offset += 4
            if bottom:
                break

        if not self.fits(offset, 1):
            return self.stop(offset)
        version = self.data[offset] >> 4
        if version == 4:
            self.ipv4(offset, level)
        elif version == 6:
            self.ipv6(offset, level)
        elif version == 0 and self.services & SERVICE_PSEUDOWIRE:
            self.pseudowire(offset, level)
        else:
            self.stop(offset)

    # The control word and the inner Ethernet header are checked together, so that a cut
    # inner header stops at the control word.
    def pseudowire(self, offset: int, level: int) -> None:
        if level == TUNNEL_LEVELS_MAX:
            self.too_deep()
            return self.stop(offset)
        if not self.fits(offset, CONTROL_WORD + 14):
            return self.stop(offset)
        self.ethernet(offset + CONTROL_WORD, level + 1)

    # NETWORK LAYER
    def ipv4(self, offset: int, level: int) -> None:
        if not self.fits(offset, 20):
            return self.stop(offset)
        first = self.data[offset]
        if first >> 4 != 4 or first & 15 < 5:
            return self.stop(offset)
        size = (first & 15) * 4
        if not self.fits(offset, size):
            return self.stop(offset)

        network = _Network(start=offset, version=4, level=level, headers_end=offset + size,
                           segments=[(TEMPLATE_IPV4, size)], ip_end=offset + self.u16(offset + 2),
                           protocol=self.data[offset + 9],
                           source=IPV4_MAPPED | self.u32(offset + 12),
                           destination=IPV4_MAPPED | self.u32(offset + 16),
                           fragment=self.u16(offset + 6) & 0x1FFF != 0)
        self.network = network
        if not network.fragment:
            self.transport(offset + size, network.protocol, level)

    def ipv6(self, offset: int, level: int) -> None:
        if not self.fits(offset, 40):
            return self.stop(offset)
        if self.data[offset] >> 4 != 6:
            return self.stop(offset)

        payload_length = self.u16(offset + 4)
        ip_end = self.frame_end if payload_length == 0 else offset + 40 + payload_length
        next_header = self.data[offset + 6]
        network = _Network(start=offset, version=6, level=level, headers_end=offset + 40,
                           segments=[(TEMPLATE_IPV6, 40)], ip_end=ip_end, protocol=next_header,
                           source=int.from_bytes(self.data[offset + 8:offset + 24], "big"),
                           destination=int.from_bytes(self.data[offset + 24:offset + 40], "big"))
        self.network = network

        position = offset + 40
        extensions = 0
        while next_header in EXTENSION_TEMPLATES:
            if extensions == EXTENSIONS_MAX:
                return self.too_deep()
            if not self.fits(position, 8):
                return
            size = 8 if next_header == 44 else (self.data[position + 1] + 1) * 8
            if not self.fits(position, size):
                return
            network.segments.append((EXTENSION_TEMPLATES[next_header], size))
            network.headers_end = position + size
            extensions += 1

            following = self.data[position]
            network.protocol = following
            if next_header == 44 and self.u16(position + 2) >> 3:
                network.fragment = True
                return
            next_header = following
            position += size

        self.transport(position, next_header, level)

    # TRANSPORT AND TUNNELS
    def transport(self, offset: int, protocol: int, level: int) -> None:
        network = self.network
        if protocol == 6:
            if not self.fits(offset, 20):
                return
            size = (self.data[offset + 12] >> 4) * 4
            if size >= 20 and self.fits(offset, size):
                network.transport = (TEMPLATE_TCP, size, self.u32(offset))

        elif protocol == 17:
            if not self.fits(offset, 8):
                return
            port = self.u16(offset + 2)
            if port == self.vxlan_port:
                if level == TUNNEL_LEVELS_MAX:
                    self.too_deep()
                elif self.fits(offset + 8, 8):
                    self.ethernet(offset + 16, level + 1)
            elif port != self.geneve_port or not self.geneve(offset + 8, level):
                network.transport = (TEMPLATE_UDP, 8, self.u32(offset))

        elif protocol in (1, 58):
            if self.fits(offset, 8):
                kind = TEMPLATE_ICMP if protocol == 1 else TEMPLATE_ICMPV6
                network.transport = (kind, 8, self.u16(offset) << 16)

        elif protocol in (4, 41):
            if level == TUNNEL_LEVELS_MAX:
                self.too_deep()
            elif protocol == 4:
                self.ipv4(offset, level + 1)
            else:
                self.ipv6(offset, level + 1)

        elif protocol == 47:
            self.gre(offset, level)

        elif protocol == ETHERNET_OVER_IP and self.services & SERVICE_ETHERNET_IP:
            if level == TUNNEL_LEVELS_MAX:
                self.too_deep()
            elif self.fits(offset, 14):
                self.ethernet(offset, level + 1)

    # A header that is not GENEVE returns False, so that its UDP header is the transport.
    def geneve(self, offset: int, level: int) -> bool:
        if level == TUNNEL_LEVELS_MAX:
            self.too_deep()
            return True
        if not self.fits(offset, 8):
            return True
        first = self.data[offset]
        protocol_type = self.u16(offset + 2)
        if first >> 6 or protocol_type not in TUNNEL_TYPES:
            return False
        size = 8 + 4 * (first & 0x3F)
        if self.fits(offset, size):
            self.inner(protocol_type, offset + size, level + 1)
        return True

    def gre(self, offset: int, level: int) -> None:
        if not self.fits(offset, 4):
            return
        bits = self.u16(offset)
        protocol_type = self.u16(offset + 2)
        if bits & 0x4007 or not self.gre_usable(protocol_type):
            return
        if level == TUNNEL_LEVELS_MAX:
            return self.too_deep()
        size = 4 + 4 * sum(1 for bit in (0x8000, 0x2000, 0x1000) if bits & bit)
        if self.fits(offset, size):
            self.inner(protocol_type, offset + size, level + 1)

    # GENEVE defines no MPLS protocol type, so only GRE takes one.
    def gre_usable(self, protocol_type: int) -> bool:
        if protocol_type in MPLS_TYPES:
            return bool(self.services & SERVICE_MPLS_GRE)
        return protocol_type in TUNNEL_TYPES

    def inner(self, protocol_type: int, offset: int, level: int) -> None:
        if protocol_type == 0x0800:
            self.ipv4(offset, level)
        elif protocol_type == 0x86DD:
            self.ipv6(offset, level)
        elif protocol_type in MPLS_TYPES:
            self.mpls(offset, level)
        else:
            self.ethernet(offset, level)


def parse(frame: bytes, vxlan_port: int, geneve_port: int | None = None, services: int = 0) -> ParseResult:
    walk = _Walk(frame, vxlan_port, geneve_port, services)
    walk.ethernet(0, 0)
    flags = walk.flags
    frame_end = walk.frame_end
    network = walk.network

    # NOT IP
    if network is None:
        start = walk.stopped_at
        flags |= 1 << FLAG_NO_IP | 1 << FLAG_NO_L4
        classes = 1 << CLASS_NOT_IP | walk.vlan_seen << CLASS_VLAN | walk.mpls_seen << CLASS_MPLS
        return ParseResult(start=start, header_bytes=0, payload_start=start, segments=[], ip_end=0,
                           flags=flags, key=classes << 16,
                           payload_available=max(0, min(NOT_IP_BYTES, frame_end - start)),
                           frame_end=frame_end, level=0)

    # INNERMOST IP
    segments = list(network.segments)
    payload_start = network.headers_end
    ports = 0
    if network.transport is not None:
        kind, size, ports = network.transport
        segments.append((kind, size))
        payload_start += size
    else:
        flags |= 1 << FLAG_NO_L4

    if network.version == 6:
        flags |= 1 << FLAG_IPV6
    if network.level >= 1:
        flags |= 1 << FLAG_TUNNEL1
    if network.level >= 2:
        flags |= 1 << FLAG_TUNNEL2
    if network.fragment:
        flags |= 1 << FLAG_FRAGMENT
    if network.ip_end < payload_start:
        flags |= 1 << FLAG_IPLEN_BAD
    if frame_end < network.ip_end:
        flags |= 1 << FLAG_TRUNCATED

    classes = ((network.version == 6) << CLASS_IPV6 | (network.level >= 1) << CLASS_TUNNELLED
               | walk.vlan_seen << CLASS_VLAN | walk.mpls_seen << CLASS_MPLS
               | network.fragment << CLASS_FRAGMENT)
    key = (network.source << 192 | network.destination << 64 | ports << 32
           | network.protocol << 24 | classes << 16)

    return ParseResult(start=network.start, header_bytes=payload_start - network.start,
                       payload_start=payload_start, segments=segments, ip_end=network.ip_end,
                       flags=flags, key=key,
                       payload_available=max(0, min(network.ip_end, frame_end) - payload_start),
                       frame_end=frame_end, level=network.level)
