import argparse

from ipd.cases import Case, format_frames
from ipd.config import GENEVE_PORT
from ipd.crc import crc32
from ipd.gen import Maker
from ipd.packet import Geneve, Ipv4, Ipv6, Tcp, Udp, Vxlan

# GENEVE headers whose end, inner Ethernet header or inner IP header meets byte 256 or
# frame_end, one byte either side. Under IPv6 the GENEVE header starts at byte 62, and
# under VXLAN and IPv4 at byte 92, so both view alignments are swept.
OPTIONS = (0, 4, 8, 60, 64, 124, 128, 148, 152, 156, 160, 164, 168, 176, 184, 188, 192, 196, 252)


def inner(m: Maker, kind: str):
    tcp = Tcp(m.port(), 443, sequence=m.rng.randrange(1 << 32), data=m.data(24))
    if kind == "ip6":
        return Ipv6(m.v6(), m.v6(), tcp)
    packet = Ipv4(m.v4(), m.v4(), tcp)
    return m.ethernet(packet) if kind == "eth" else packet


def geneve(m: Maker, kind: str, options: int) -> Udp:
    return Udp(m.port(), GENEVE_PORT, Geneve(m.rng.randrange(1 << 24), inner(m, kind), m.data(options)))


def stacks(m: Maker, kind: str, options: int) -> dict:
    under_vxlan = Udp(m.port(), 4789, Vxlan(m.rng.randrange(1 << 24),
                                             m.ethernet(Ipv4(m.v4(), m.v4(), geneve(m, kind, options)))))
    return {
        "v6": (62, m.ethernet(Ipv6(m.v6(), m.v6(), geneve(m, kind, options)))),
        "vxlan": (92, m.ethernet(Ipv4(m.v4(), m.v4(), under_vxlan))),
    }


def cut(body: bytes, length: int) -> bytes:
    body = body[:length - 4] + bytes(max(0, length - 4 - len(body)))
    return body + crc32(body).to_bytes(4, "little")


def main() -> None:
    parser = argparse.ArgumentParser(description="Write GENEVE frames cut around every bound of the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=17)
    arguments = parser.parse_args()

    m = Maker(arguments.seed)
    cases = []
    for kind, fixed in (("eth", 14), ("ip4", 20), ("ip6", 40)):
        for options in OPTIONS:
            for name, (start, ethernet) in stacks(m, kind, options).items():
                body = ethernet.encode()
                ends = (start + 8, start + 8 + options, start + 8 + options + fixed)
                lengths = {end + 4 + delta for end in ends for delta in (-1, 0, 1, 2)}
                lengths.add(len(body) + 4)
                for length in sorted(lengths):
                    if length >= 64:
                        cases.append(Case("geneve_bounds", f"{kind}_{name}_opt{options}_len{length}",
                                          cut(body, length)))
    with open(arguments.out, "w", encoding="ascii") as handle:
        handle.write(format_frames(cases))


if __name__ == "__main__":
    main()
