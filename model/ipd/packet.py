from dataclasses import dataclass, field

from .crc import fcs_bytes

ETHERNET_MINIMUM = 60  # without FCS


def checksum16(data: bytes) -> int:
    if len(data) % 2:
        data += b"\x00"
    total = sum(int.from_bytes(data[index:index + 2], "big") for index in range(0, len(data), 2))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def u16(value: int) -> bytes:
    return (value & 0xFFFF).to_bytes(2, "big")


def u32(value: int) -> bytes:
    return (value & 0xFFFFFFFF).to_bytes(4, "big")


# TRANSPORT
@dataclass
class Tcp:
    source_port: int
    destination_port: int
    sequence: int = 0
    acknowledgment: int = 0
    flags: int = 0x18
    window: int = 65535
    urgent: int = 0
    options: bytes = b""
    data: bytes = b""
    data_offset: int | None = None  # override for malformed headers

    protocol = 6

    def encode(self, pseudo) -> bytes:
        options = self.options + b"\x00" * (-len(self.options) % 4)
        offset = self.data_offset if self.data_offset is not None else 5 + len(options) // 4
        header = (u16(self.source_port) + u16(self.destination_port) + u32(self.sequence)
                  + u32(self.acknowledgment) + bytes([offset << 4, self.flags]) + u16(self.window)
                  + b"\x00\x00" + u16(self.urgent) + options)
        segment = header + self.data
        value = checksum16(pseudo(self.protocol, len(segment)) + segment)
        return segment[:16] + u16(value) + segment[18:]


@dataclass
class Udp:
    source_port: int
    destination_port: int
    data: object = b""  # bytes, Vxlan or Geneve

    protocol = 17

    def encode(self, pseudo) -> bytes:
        data = self.data.encode() if isinstance(self.data, (Vxlan, Geneve)) else self.data
        length = 8 + len(data)
        datagram = u16(self.source_port) + u16(self.destination_port) + u16(length) + b"\x00\x00" + data
        value = checksum16(pseudo(self.protocol, length) + datagram) or 0xFFFF
        return datagram[:6] + u16(value) + datagram[8:]


@dataclass
class Icmp:
    type: int = 8
    code: int = 0
    rest: int = 0
    data: bytes = b""

    protocol = 1

    def encode(self, pseudo) -> bytes:
        message = bytes([self.type, self.code]) + b"\x00\x00" + u32(self.rest) + self.data
        return message[:2] + u16(checksum16(message)) + message[4:]


@dataclass
class Icmpv6(Icmp):
    type: int = 128
    protocol = 58

    def encode(self, pseudo) -> bytes:
        message = bytes([self.type, self.code]) + b"\x00\x00" + u32(self.rest) + self.data
        value = checksum16(pseudo(self.protocol, len(message)) + message)
        return message[:2] + u16(value) + message[4:]


@dataclass
class Raw:
    protocol: int
    data: bytes = b""

    def encode(self, pseudo) -> bytes:
        return self.data


# TUNNELS
def label_stack(labels: list, ttl: int = 64) -> bytes:
    return b"".join(u32(label << 12 | int(index == len(labels) - 1) << 8 | ttl) for index, label in enumerate(labels))


def _encoded(payload) -> bytes:
    return payload.encode() if hasattr(payload, "encode") else bytes(payload)


# The first nibble is 0 for a control word and 1 for an associated channel header, whose
# channel type then takes the place of the sequence number.
@dataclass
class Pseudowire:
    payload: object  # Ethernet, or bytes after the control word
    sequence: int = 0
    flags: int = 0
    control_word: bool = True
    nibble: int = 0

    def encode(self) -> bytes:
        if not self.control_word:
            return _encoded(self.payload)
        return bytes([self.nibble << 4 | self.flags, 0]) + u16(self.sequence) + _encoded(self.payload)


@dataclass
class Mpls:
    labels: list  # outermost first
    payload: object  # Ipv4, Ipv6, Pseudowire or bytes
    ttl: int = 64

    def encode(self) -> bytes:
        return label_stack(self.labels, self.ttl) + _encoded(self.payload)


# The protocol type follows the payload unless a malformed header overrides it.
def _tunnelled(payload, protocol_type: int | None) -> tuple[int, bytes]:
    if protocol_type is None:
        if isinstance(payload, Ipv4):
            protocol_type = 0x0800
        elif isinstance(payload, Ipv6):
            protocol_type = 0x86DD
        elif isinstance(payload, Mpls):
            protocol_type = 0x8847
        else:
            protocol_type = 0x6558
    inner = payload.encode() if hasattr(payload, "encode") else bytes(payload)
    return protocol_type, inner


@dataclass
class Gre:
    payload: object  # Ipv4, Ipv6, Ethernet or Mpls
    checksum: bool = False
    key: int | None = None
    sequence: int | None = None
    version: int = 0
    protocol_type: int | None = None

    protocol = 47

    def encode(self, pseudo) -> bytes:
        protocol_type, inner = _tunnelled(self.payload, self.protocol_type)
        bits = ((0x8000 if self.checksum else 0) | (0x2000 if self.key is not None else 0)
                | (0x1000 if self.sequence is not None else 0) | self.version)

        header = u16(bits) + u16(protocol_type)
        if self.checksum:
            header += b"\x00\x00\x00\x00"
        if self.key is not None:
            header += u32(self.key)
        if self.sequence is not None:
            header += u32(self.sequence)
        packet = header + inner
        if self.checksum:
            packet = packet[:4] + u16(checksum16(packet)) + packet[6:]
        return packet


@dataclass
class Vxlan:
    vni: int
    payload: object  # Ethernet

    def encode(self) -> bytes:
        return bytes([0x08, 0, 0, 0]) + u32(self.vni << 8) + self.payload.encode()


@dataclass
class Geneve:
    vni: int
    payload: object  # Ethernet, Ipv4 or Ipv6
    options: bytes = b""  # a multiple of 4 bytes
    oam: bool = False
    critical: bool = False
    version: int = 0
    protocol_type: int | None = None
    option_words: int | None = None  # Opt Len override for malformed headers

    def encode(self) -> bytes:
        if len(self.options) % 4 or len(self.options) > 252:
            raise ValueError("GENEVE options are 0 to 252 bytes in whole words")
        protocol_type, inner = _tunnelled(self.payload, self.protocol_type)
        words = self.option_words if self.option_words is not None else len(self.options) // 4
        header = (bytes([self.version << 6 | words, self.oam << 7 | self.critical << 6]) + u16(protocol_type)
                  + u32(self.vni << 8))
        return header + self.options + inner


# NETWORK
def _carried(payload, pseudo) -> tuple[int, bytes]:
    if isinstance(payload, Ipv4):
        return 4, payload.encode()
    if isinstance(payload, Ipv6):
        return 41, payload.encode()
    if isinstance(payload, Ethernet):
        return 143, payload.encode()
    return payload.protocol, payload.encode(pseudo)


@dataclass
class Extension:
    next_type: int  # 0 hop-by-hop, 43 routing, 60 destination options
    length: int = 8  # bytes, a multiple of 8

    def encode(self, next_header: int) -> bytes:
        body_length = self.length - 2
        if self.next_type == 43:
            body = bytes([0, 0]) + b"\x00" * (body_length - 2)  # type 0, segments left 0
        else:
            body = bytes([1, body_length - 2]) + b"\x00" * (body_length - 2)  # one PadN option
        return bytes([next_header, self.length // 8 - 1]) + body


# Segment list entry 0 is the last segment, and the destination address of the IPv6 header
# is entry Segments Left.
@dataclass
class SegmentRouting:
    segments: list  # 128-bit addresses
    left: int = 0
    tag: int = 0
    next_type = 43

    @property
    def length(self) -> int:
        return 8 + 16 * len(self.segments)

    def encode(self, next_header: int) -> bytes:
        count = len(self.segments)
        return (bytes([next_header, 2 * count, 4, self.left, count - 1, 0]) + u16(self.tag)
                + b"".join(segment.to_bytes(16, "big") for segment in self.segments))


@dataclass
class Fragment:
    offset: int = 0  # 8-byte units
    more: bool = False
    identification: int = 0
    next_type = 44
    length = 8

    def encode(self, next_header: int) -> bytes:
        return bytes([next_header, 0]) + u16(self.offset << 3 | int(self.more)) + u32(self.identification)


@dataclass
class Ipv4:
    source: int
    destination: int
    payload: object
    ttl: int = 64
    tos: int = 0
    identification: int = 0
    flags: int = 2  # DF
    fragment_offset: int = 0
    options: bytes = b""
    total_length: int | None = None  # overrides for malformed headers
    ihl: int | None = None
    version: int = 4

    def pseudo(self, protocol: int, length: int) -> bytes:
        return u32(self.source) + u32(self.destination) + bytes([0, protocol]) + u16(length)

    def encode(self) -> bytes:
        protocol, body = _carried(self.payload, self.pseudo)
        options = self.options + b"\x00" * (-len(self.options) % 4)
        ihl = self.ihl if self.ihl is not None else 5 + len(options) // 4
        total = self.total_length if self.total_length is not None else 20 + len(options) + len(body)
        header = (bytes([self.version << 4 | ihl, self.tos]) + u16(total) + u16(self.identification)
                  + u16(self.flags << 13 | self.fragment_offset) + bytes([self.ttl, protocol])
                  + b"\x00\x00" + u32(self.source) + u32(self.destination) + options)
        return header[:10] + u16(checksum16(header)) + header[12:] + body


@dataclass
class Ipv6:
    source: int
    destination: int
    payload: object
    hop_limit: int = 64
    traffic_class: int = 0
    flow_label: int = 0
    extensions: list = field(default_factory=list)
    payload_length: int | None = None  # override

    def pseudo(self, protocol: int, length: int) -> bytes:
        return (self.source.to_bytes(16, "big") + self.destination.to_bytes(16, "big")
                + u32(length) + bytes([0, 0, 0, protocol]))

    def encode(self) -> bytes:
        protocol, body = _carried(self.payload, self.pseudo)

        chain = b""
        kinds = [extension.next_type for extension in self.extensions] + [protocol]
        for index, extension in enumerate(self.extensions):
            chain += extension.encode(kinds[index + 1])
        first = kinds[0]
        length = self.payload_length if self.payload_length is not None else len(chain) + len(body)
        header = (u32(6 << 28 | self.traffic_class << 20 | self.flow_label) + u16(length)
                  + bytes([first, self.hop_limit]) + self.source.to_bytes(16, "big")
                  + self.destination.to_bytes(16, "big"))
        return header + chain + body


# LINK
@dataclass
class Ethernet:
    destination: bytes
    source: bytes
    payload: object  # Ipv4, Ipv6, Pseudowire (with labels) or bytes with ethertype
    vlans: list = field(default_factory=list)  # (tpid, tci), outermost first
    labels: list = field(default_factory=list)  # MPLS labels, outermost first
    ethertype: int | None = None

    def encode(self) -> bytes:
        if isinstance(self.payload, Ipv4):
            body, ethertype = self.payload.encode(), 0x0800
        elif isinstance(self.payload, Ipv6):
            body, ethertype = self.payload.encode(), 0x86DD
        elif isinstance(self.payload, Pseudowire):
            body, ethertype = self.payload.encode(), None
        else:
            body, ethertype = bytes(self.payload), None
        if self.labels:
            body, ethertype = label_stack(self.labels) + body, 0x8847
        if self.ethertype is not None:
            ethertype = self.ethertype
        if ethertype is None:
            raise ValueError("raw Ethernet payload needs an ethertype")

        header = bytes(self.destination) + bytes(self.source)
        for tpid, tci in self.vlans:
            header += u16(tpid) + u16(tci)
        return header + u16(ethertype) + body


def frame_bytes(ethernet: Ethernet, length: int | None = None) -> bytes:
    data = ethernet.encode()
    if length is not None:
        data = data[:length - 4] + b"\x00" * max(0, length - 4 - len(data))
    elif len(data) < ETHERNET_MINIMUM:
        data += b"\x00" * (ETHERNET_MINIMUM - len(data))
    return data + fcs_bytes(data)
