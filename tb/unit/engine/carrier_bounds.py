import argparse

from ipd.cases import Case, format_frames
from ipd.crc import crc32
from ipd.gen import Maker
from ipd.packet import Extension, Gre, Ipv4, Ipv6, Raw, Tcp, Udp, Vxlan, u32

# Carrier stacks cut one byte either side of every bound of a control word, of the inner
# Ethernet header of protocol 143 and of the labels after GRE, and of the inner headers
# behind them. Each stack comes at both view alignments. A routing header in front of the
# tunnel, from none to 200 bytes, and a VLAN tag move the bounds past byte 256 in steps of
# four bytes.
ETHERNET_IP = 143
ROUTING_BYTES = (0,) + tuple(range(8, 201, 8))
SHALLOW = (0, 8)
TCP_BYTES = 20


class Stack:
    def __init__(self, m: Maker, tag: bool):
        self.m = m
        self.tag = tag

    def ethernet(self, payload, tags=0):
        return self.m.ethernet(payload, vlans=self.m.vlans(*([0x8100] * tags)))

    def inner(self, six: bool):
        tcp = Tcp(self.m.port(), 443, sequence=self.m.rng.randrange(1 << 32), data=self.m.data(16))
        return Ipv6(self.m.v6(), self.m.v6(), tcp) if six else Ipv4(self.m.v4(), self.m.v4(), tcp)

    def routed(self, payload, routing: int):
        extensions = [Extension(43, routing)] if routing else []
        return Ipv6(self.m.v6(), self.m.v6(), payload, extensions=extensions)

    # zero flags and length, and a sequence number
    def control_word(self, ethernet) -> bytes:
        return u32(self.m.rng.randrange(1 << 16)) + ethernet.encode()

    def labelled(self, count: int, body: bytes) -> bytes:
        labels = self.m.labels(count)
        return b"".join(u32(label << 12 | (index == count - 1) << 8 | 64)
                        for index, label in enumerate(labels)) + body

    def outer(self, payload):
        return self.m.ethernet(payload, vlans=self.m.vlans(0x8100) if self.tag else ())


# Each stack gives the frame body, the offset of the tunnel's own header and the offsets
# at which its headers end. Shallow stacks give the inner Ethernet header a VLAN tag at a
# routing header of 8 bytes.
def pseudowire(s: Stack, six: bool, routing: int, turned: bool):
    inner_ip = s.inner(six)
    tagged = routing == 8
    inner = s.control_word(s.ethernet(inner_ip, tags=int(tagged)))
    if turned:
        # behind protocol 143, which puts the labels at alignment zero
        carried = s.m.ethernet(inner, labels=s.m.labels(2)).encode()
        body = s.outer(s.routed(Raw(ETHERNET_IP, carried), routing)).encode()
    elif routing:
        # behind GRE with MPLS, which reaches byte 256
        body = s.outer(s.routed(Gre(s.labelled(1, inner), protocol_type=0x8847), routing)).encode()
    else:
        body = s.m.ethernet(inner, vlans=s.m.vlans(0x8100) if s.tag else (), labels=s.m.labels(2)).encode()
    start = len(body) - len(inner)
    return body, start, [start + 1, start + 18] + ip_bounds(start + 18, six, tagged)


# A pseudowire in a pseudowire, whose second control word is cut with no IP header accepted
def pseudowire_twice(s: Stack, six: bool, routing: int, turned: bool):
    if routing not in SHALLOW or turned:
        return None
    inner_ip = s.inner(six)
    tagged = routing == 8
    inner = s.control_word(s.ethernet(inner_ip, tags=int(tagged)))
    outer = s.control_word(s.m.ethernet(inner, labels=s.m.labels(1)))
    body = s.m.ethernet(outer, vlans=s.m.vlans(0x8100) if s.tag else (), labels=s.m.labels(2)).encode()
    start = len(body) - len(inner)
    return body, start, [start + 1, start + 18] + ip_bounds(start + 18, six, tagged)


def ethernet_ip(s: Stack, six: bool, routing: int, turned: bool):
    inner_ip = s.inner(six)
    tagged = routing == 8
    inner = s.ethernet(inner_ip, tags=int(tagged)).encode()
    if turned:
        # second level, behind a first 143 whose inner IPv4 header is at alignment zero
        carrier = Ipv4(s.m.v4(), s.m.v4(), Raw(ETHERNET_IP, inner))
        body = s.outer(s.routed(Raw(ETHERNET_IP, s.ethernet(carrier).encode()), routing)).encode()
    elif routing:
        body = s.outer(s.routed(Raw(ETHERNET_IP, inner), routing)).encode()
    else:
        body = s.outer(Ipv4(s.m.v4(), s.m.v4(), Raw(ETHERNET_IP, inner))).encode()
    start = len(body) - len(inner)
    return body, start, [start + 14] + ip_bounds(start + 14, six, tagged)


# Shallow stacks hold four labels and deep ones one. GRE has a key at some depths, so that
# the labels follow a skip, and takes type 0x8848 at a routing header of 8 bytes.
def mpls_gre(s: Stack, six: bool, routing: int, turned: bool):
    inner_ip = s.inner(six)
    labels = 4 if routing in SHALLOW else 1
    key = routing % 16 == 8
    gre = Gre(s.labelled(labels, inner_ip.encode()), key=s.m.rng.randrange(1 << 32) if key else None,
              protocol_type=0x8848 if routing == 8 else 0x8847)
    if turned:
        # behind VXLAN, which puts GRE at alignment zero
        carrier = Ipv4(s.m.v4(), s.m.v4(), gre)
        udp = Udp(s.m.port(), 4789, Vxlan(s.m.rng.randrange(1 << 24), s.ethernet(carrier)))
        body = s.outer(s.routed(udp, routing)).encode()
    elif routing:
        body = s.outer(s.routed(gre, routing)).encode()
    else:
        # under labels of its own, which the labels after GRE do not add to
        body = s.m.ethernet(Ipv4(s.m.v4(), s.m.v4(), gre), labels=s.m.labels(3)).encode()
    size = 8 if key else 4
    start = len(body) - len(gre.encode(None))
    ends = [start + 4, start + size] + [start + size + 4 * (n + 1) for n in range(labels)]
    return body, start, ends + [ends[-1] + 1] + ip_bounds(ends[-1], six, False)


def ip_bounds(start: int, six: bool, tagged: bool) -> list[int]:
    if tagged:
        return [start + 4]
    header = 40 if six else 20
    return [start + header, start + header + TCP_BYTES]


# Each new tunnel at the third level, behind VXLAN and GRE with Ethernet
def third_level(m: Maker, kind: str):
    s = Stack(m, False)
    inner = s.inner(False)
    if kind == "pw":
        tunnel = s.control_word(s.ethernet(inner))
        second = m.ethernet(tunnel, labels=m.labels(1))
    elif kind == "eoip":
        tunnel = s.ethernet(inner).encode()
        second = s.ethernet(Ipv4(m.v4(), m.v4(), Raw(ETHERNET_IP, tunnel)))
    else:
        tunnel = Gre(s.labelled(1, inner.encode()), protocol_type=0x8847).encode(None)
        second = s.ethernet(Ipv4(m.v4(), m.v4(), Raw(47, tunnel)))
    first = Ipv4(m.v4(), m.v4(), Gre(second.encode(), protocol_type=0x6558))
    udp = Udp(m.port(), 4789, Vxlan(m.rng.randrange(1 << 24), s.ethernet(first)))
    body = s.ethernet(Ipv4(m.v4(), m.v4(), udp)).encode()
    start = len(body) - len(tunnel)
    return body, start, [start + 1, start + 4]


STACKS = {"pw": pseudowire, "pw_pw": pseudowire_twice, "eoip": ethernet_ip, "gre_mpls": mpls_gre}


def cut(body: bytes, length: int) -> bytes:
    body = body[:length - 4] + bytes(max(0, length - 4 - len(body)))
    return body + crc32(body).to_bytes(4, "little")


def main() -> None:
    parser = argparse.ArgumentParser(description="Write carrier frames cut around every bound of the new tunnels")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=23)
    arguments = parser.parse_args()

    m = Maker(arguments.seed)
    cases = []
    for name, stack in STACKS.items():
        for turned in (False, True):
            for six in (False, True):
                for routing in ROUTING_BYTES:
                    for tag in (False, True):
                        made = stack(Stack(m, tag), six, routing, turned)
                        if made is None:
                            continue
                        body, start, ends = made
                        # deep stacks only where a bound comes near byte 256
                        if routing not in SHALLOW and not any(244 <= end <= 268 for end in ends):
                            continue
                        lengths = {end + 4 + delta for end in ends for delta in (-1, 0, 1)}
                        lengths.add(len(body) + 4)
                        alignment = "two" if start % 4 == 2 else "zero"
                        for length in sorted(lengths):
                            if length >= 64:
                                variant = (f"{name}_{alignment}_{'ip6' if six else 'ip4'}_rh{routing}"
                                           f"{'_tag' if tag else ''}_at{start}_len{length}")
                                cases.append(Case("carrier_bounds", variant, cut(body, length)))
    for kind in ("pw", "eoip", "gre_mpls"):
        body, start, ends = third_level(m, kind)
        for length in sorted({end + 4 + delta for end in ends for delta in (-1, 0, 1)} | {len(body) + 4}):
            if length >= 64:
                cases.append(Case("carrier_bounds", f"{kind}_third_at{start}_len{length}", cut(body, length)))
    with open(arguments.out, "w", encoding="ascii") as handle:
        handle.write(format_frames(cases))


if __name__ == "__main__":
    main()
