import struct

from reference import crc32


def h(text):
    return bytes.fromhex("".join(text.split()))


def checksum16(data):
    if len(data) % 2:
        data += b"\x00"
    total = sum(struct.unpack(f">{len(data) // 2}H", data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


# ADDRESSES

MAC_DST = h("02 00 00 00 00 02")
MAC_SRC = h("02 00 00 00 00 01")
IP4_SRC = h("c0 00 02 01")           # 192.0.2.1
IP4_DST = h("c6 33 64 02")           # 198.51.100.2
IP6_SRC = h("20 01 0d b8 00 00 00 00 00 00 00 00 00 00 00 01")
IP6_DST = h("20 01 0d b8 00 00 00 00 00 00 00 00 00 00 00 02")
OUTER4_SRC = h("0a 00 00 01")
OUTER4_DST = h("0a 00 00 02")
OUTER6_SRC = h("fd 00 00 00 00 00 00 00 00 00 00 00 00 00 00 01")
OUTER6_DST = h("fd 00 00 00 00 00 00 00 00 00 00 00 00 00 00 02")

PAYLOAD8 = h("a0 a1 a2 a3 a4 a5 a6 a7")
TRANSPORT_CHECKSUM = 0xC5C5


# FRAME

def frame(data, pad=True):
    if pad and len(data) < 60:
        data = data + bytes(60 - len(data))
    return data + crc32(data).to_bytes(4, "little")


def ethernet(ethertype, payload, tags=(), dst=MAC_DST, src=MAC_SRC):
    tag_bytes = b"".join(struct.pack(">HH", tpid, 0x0064 + i) for i, tpid in enumerate(tags))
    return dst + src + tag_bytes + struct.pack(">H", ethertype) + payload


def mpls(labels, payload):
    out = b""
    for i, label in enumerate(labels):
        bottom = 1 if i == len(labels) - 1 else 0
        out += struct.pack(">I", (label << 12) | (bottom << 8) | 0x3F)
    return out + payload


# NETWORK HEADERS

def ipv4(protocol, payload, src=IP4_SRC, dst=IP4_DST, tos=0, ttl=64, ident=1,
         fragment=0x4000, options=b"", total_length=None, ihl=None, version=4):
    ihl = (20 + len(options)) // 4 if ihl is None else ihl
    total_length = 20 + len(options) + len(payload) if total_length is None else total_length
    header = struct.pack(">BBHHHBBH4s4s", (version << 4) | ihl, tos, total_length, ident,
                         fragment, ttl, protocol, 0, src, dst) + options
    header = header[:10] + struct.pack(">H", checksum16(header)) + header[12:]
    return header + payload


def ipv6(next_header, payload, src=IP6_SRC, dst=IP6_DST, traffic_class=0, flow=0x12345,
         hop_limit=64, payload_length=None, version=6):
    payload_length = len(payload) if payload_length is None else payload_length
    first = (version << 28) | (traffic_class << 20) | flow
    return struct.pack(">IHBB16s16s", first, payload_length, next_header, hop_limit,
                       src, dst) + payload


def extension(next_header, body, payload):
    length = 2 + len(body)
    assert length % 8 == 0
    return bytes([next_header, length // 8 - 1]) + body + payload


def fragment_header(next_header, offset, more, payload, ident=0x11223344, reserved=0):
    return struct.pack(">BBHI", next_header, reserved, (offset << 3) | more, ident) + payload


# TRANSPORT HEADERS

def tcp(payload, sport=1234, dport=80, seq=0x01020304, ack=0, flags=0x10, window=0x2000,
        urgent=0, options=b"", data_offset=None):
    data_offset = (20 + len(options)) // 4 if data_offset is None else data_offset
    return struct.pack(">HHIIBBHHH", sport, dport, seq, ack, data_offset << 4, flags, window,
                       TRANSPORT_CHECKSUM, urgent) + options + payload


def udp(payload, sport=12345, dport=53):
    return struct.pack(">HHHH", sport, dport, 8 + len(payload), TRANSPORT_CHECKSUM) + payload


def icmp(kind, code, rest, payload):
    return struct.pack(">BBH", kind, code, TRANSPORT_CHECKSUM) + rest + payload


def gre(protocol, payload, checksum=False, key=False, sequence=False, version=0, routing=False):
    flags = (0x80 if checksum else 0) | (0x40 if routing else 0) | (0x20 if key else 0) \
        | (0x10 if sequence else 0)
    out = struct.pack(">BBH", flags, version, protocol)
    if checksum:
        out += h("ab cd 00 00")
    if key:
        out += h("00 00 10 01")
    if sequence:
        out += h("00 00 00 07")
    return out + payload


def vxlan(payload, vni=0x001234, flags=0x08):
    return struct.pack(">II", flags << 24, vni << 8) + payload


def geneve(payload, protocol=0x6558, options=b"", vni=0x00ABCD, version=0, oam=False, critical=False,
           option_words=None):
    words = len(options) // 4 if option_words is None else option_words
    first = (version << 6) | words
    return struct.pack(">BBHI", first, (oam << 7) | (critical << 6), protocol, vni << 8) + options + payload


# CARRIER SERVICES

def control_word(payload, word=0):
    assert word >> 28 == 0
    return struct.pack(">I", word) + payload


def pseudowire(customer, labels=(100,), word=0):
    return mpls(list(labels), control_word(customer, word))


def mpls_gre(payload, labels=(300,), protocol=0x8847, **fields):
    return gre(protocol, mpls(list(labels), payload), **fields)


# Segment routing header (routing type 4), 8 + 16n bytes for n segments
def routing_header(next_header, segments, payload, left=None):
    left = len(segments) - 1 if left is None else left
    fixed = struct.pack(">BBBBBBH", next_header, 2 * len(segments), 4, left, len(segments) - 1, 0, 0)
    return fixed + b"".join(segments) + payload


def segment(number):
    return OUTER6_DST[:14] + struct.pack(">H", number)


# BASE PACKETS

def ip4_tcp(**fields):
    return ipv4(6, tcp(PAYLOAD8), **fields)


def ip6_tcp(**fields):
    return ipv6(6, tcp(PAYLOAD8), **fields)
