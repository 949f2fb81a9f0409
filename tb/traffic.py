#!/usr/bin/env python3

import argparse
import functools
import random
import struct
import zlib


# HEADERS

def checksum(data):
    if len(data) % 2:
        data += b"\0"
    total = sum(struct.unpack("!%dH" % (len(data) // 2), data))
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return ~total & 0xFFFF


def ethernet(rng, ethertype, vlans=()):
    header = bytes([0x02] + [rng.randrange(256) for _ in range(5)])
    header += bytes([0x02] + [rng.randrange(256) for _ in range(5)])
    for tpid, tag in vlans:
        header += struct.pack("!HH", tpid, tag)
    return header + struct.pack("!H", ethertype)


def ipv4(rng, protocol, payload, options=b"", fragment=0, more=False, total=None):
    ihl = 5 + len(options) // 4
    length = total if total is not None else 4 * ihl + len(payload)
    flags = (0x2000 if more else 0) | fragment
    header = struct.pack("!BBHHHBBH4s4s", 0x40 | ihl, rng.randrange(256), length, rng.randrange(65536), flags,
                         rng.randrange(1, 256), protocol, 0, rng.randbytes(4), rng.randbytes(4)) + options
    header = header[:10] + struct.pack("!H", checksum(header)) + header[12:]
    return header + payload


def ipv6(rng, next_header, payload, extensions=()):
    chain = b""
    for kind, body in extensions:
        chain += body
    first = extensions[0][0] if extensions else next_header
    header = struct.pack("!IHBB16s16s", 0x60000000 | rng.randrange(1 << 20) | rng.randrange(256) << 20,
                         len(chain) + len(payload), first, rng.randrange(1, 256), rng.randbytes(16), rng.randbytes(16))
    return header + chain + payload


def extension(next_header, length_units=0):
    return bytes([next_header, length_units]) + bytes(6 + 8 * length_units)


def udp(rng, payload, port=None):
    destination = port if port is not None else rng.randrange(1024, 65536)
    return struct.pack("!HHHH", rng.randrange(1024, 65536), destination, 8 + len(payload), rng.randrange(65536)) + payload


def tcp(rng, payload, syn=False, options=b""):
    offset = 5 + len(options) // 4
    flags = 0x02 if syn else 0x18
    return struct.pack("!HHIIBBHHH", rng.randrange(1024, 65536), rng.choice([80, 443, 22, 8080]),
                       rng.randrange(1 << 32), rng.randrange(1 << 32), offset << 4, flags, rng.randrange(65536),
                       rng.randrange(65536), 0) + options + payload


def icmp(rng, payload):
    return struct.pack("!BBHI", 8, 0, rng.randrange(65536), rng.randrange(1 << 32)) + payload


def frame(body, pad=True, good_fcs=True):
    if pad and len(body) < 60:
        body += bytes(60 - len(body))
    fcs = zlib.crc32(body) & 0xFFFFFFFF
    if not good_fcs:
        fcs ^= 0x00010000
    return body + struct.pack("<I", fcs)


# SUITES

def minimum(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return frame(ethernet(rng, 0x0800) + ipv4(rng, 17, udp(rng, rng.randbytes(18))))
    if kind == 1:
        return frame(ethernet(rng, 0x0800) + ipv4(rng, 6, tcp(rng, rng.randbytes(6))))
    if kind == 2:
        return frame(ethernet(rng, 0x0800, [(0x8100, rng.randrange(4096))]) + ipv4(rng, 17, udp(rng, rng.randbytes(14))))
    return frame(ethernet(rng, 0x0800) + ipv4(rng, 1, icmp(rng, rng.randbytes(18))))


def mixed(rng):
    size = rng.choice([0, 20, 100, 300, 800, 1200, 1400])
    payload = rng.randbytes(rng.randrange(size, size + 100))
    kind = rng.randrange(14)
    if kind == 0:
        inner = ipv4(rng, 6, tcp(rng, payload, syn=True, options=struct.pack("!BBH", 2, 4, 1460)))
        return frame(ethernet(rng, 0x0800) + inner)
    if kind == 1:
        return frame(ethernet(rng, 0x86DD) + ipv6(rng, 17, udp(rng, payload)))
    if kind == 2:
        return frame(ethernet(rng, 0x86DD) + ipv6(rng, 6, tcp(rng, payload), [(0, extension(6))]))
    if kind == 3:
        tags = [(0x88A8, rng.randrange(4096)), (0x8100, rng.randrange(4096))]
        return frame(ethernet(rng, 0x0800, tags) + ipv4(rng, 17, udp(rng, payload)))
    if kind == 4:
        labels = b"".join(struct.pack("!I", rng.randrange(1 << 20) << 12 | (1 << 8 if i == 1 else 0) | 64)
                          for i in range(2))
        return frame(ethernet(rng, 0x8847) + labels + ipv4(rng, 6, tcp(rng, payload)))
    if kind == 5:
        inner = ipv4(rng, 17, udp(rng, payload))
        return frame(ethernet(rng, 0x0800) + ipv4(rng, 4, inner))
    if kind == 6:
        inner = ipv6(rng, 6, tcp(rng, payload))
        gre = struct.pack("!HHI", 0x2000, 0x86DD, rng.randrange(1 << 32))
        return frame(ethernet(rng, 0x0800) + ipv4(rng, 47, gre + inner))
    if kind == 7:
        port = rng.choice([4789, 8472])
        inner = ethernet(rng, 0x0800) + ipv4(rng, 17, udp(rng, payload))
        vxlan = struct.pack("!II", 0x08000000, rng.randrange(1 << 24) << 8)
        return frame(ethernet(rng, 0x0800) + ipv4(rng, 17, udp(rng, vxlan + inner, port=port)))
    if kind == 8:
        return frame(ethernet(rng, 0x0800) + ipv4(rng, 17, payload, fragment=rng.randrange(1, 100)))
    if kind == 9:
        return frame(ethernet(rng, 0x0806) + rng.randbytes(28 + size // 4))
    if kind == 10:
        options = bytes([0x94, 0x04, 0, 0])
        return frame(ethernet(rng, 0x0800) + ipv4(rng, 6, tcp(rng, payload), options=options))
    if kind == 11:
        return frame(ethernet(rng, 0x86DD) + ipv6(rng, 58, icmp(rng, payload)))
    return frame(ethernet(rng, 0x0800) + ipv4(rng, 17, udp(rng, payload)))


def runt(rng, good_fcs=True):
    length = rng.randrange(0, 60)
    return frame(rng.randbytes(length), pad=False, good_fcs=good_fcs)



# RATE STACKS
# Each stack is sent at one length, so a group holds copies that differ only in addresses,
# ports and payload bytes.

def vxlan(rng, inner, port=4789):
    header = struct.pack("!II", 0x08000000, rng.randrange(1 << 24) << 8)
    return ethernet(rng, 0x0800) + ipv4(rng, 17, udp(rng, header + inner, port=port))


def geneve_header(rng, protocol, option_bytes):
    options = b""
    while len(options) < option_bytes:
        size = min(16, option_bytes - len(options))
        options += struct.pack("!HBB", rng.randrange(65536), rng.randrange(128), size // 4 - 1)
        options += rng.randbytes(size - 4)
    return struct.pack("!BBHI", option_bytes // 4, 0, protocol, rng.randrange(1 << 24) << 8) + options


def geneve(rng, protocol, inner, option_bytes, port=6081):
    header = geneve_header(rng, protocol, option_bytes)
    return ethernet(rng, 0x0800) + ipv4(rng, 17, udp(rng, header + inner, port=port))


def mpls(rng, count):
    return b"".join(struct.pack("!I", rng.randrange(16, 1 << 20) << 12 | (1 << 8 if n == count - 1 else 0) | 64)
                    for n in range(count))


def control_word(rng):
    return struct.pack("!I", rng.randrange(1 << 16))


def timestamps(rng, size):
    option = struct.pack("!BBII", 8, 10, rng.randrange(1 << 32), rng.randrange(1 << 32))
    return bytes([1] * (size % 12)) + (bytes([1, 1]) + option) * (size // 12)


def sized(build, length):
    body = build(0)
    body = build(length - 4 - len(body))
    if len(body) != length - 4:
        raise ValueError("a rate stack of %d bytes came out at %d" % (length, len(body) + 4))
    return frame(body)


def rate_stacks(rng):
    def vxlan_v6_tcp(size):
        inner = ethernet(rng, 0x86DD) + ipv6(rng, 6, tcp(rng, rng.randbytes(size)))
        return vxlan(rng, inner)

    def geneve_v4_tcp(size):
        return geneve(rng, 0x0800, ipv4(rng, 6, tcp(rng, rng.randbytes(size))), 32)

    def tagged_v6_tcp(size):
        tags = [(0x88A8, rng.randrange(4096)), (0x8100, rng.randrange(4096))]
        chain = [(0, extension(60, 0)), (60, extension(6, 1))]
        packet = ipv6(rng, 6, tcp(rng, rng.randbytes(size), options=timestamps(rng, 12)), chain)
        return ethernet(rng, 0x8847, tags) + mpls(rng, 4) + packet

    # Every header word is walked: IPv4 options or IPv6 extension headers up to the end of the
    # headers, and no transport header, whose later words the parser does not walk.
    def longest_walk(size, length):
        room = min(256, length - 4) - 14
        room -= room % 4
        if room <= 60:
            return ethernet(rng, 0x0800) + ipv4(rng, 253, rng.randbytes(size), options=bytes([1] * (room - 20)))
        room -= 40
        tags = [(0x8100, rng.randrange(4096))] if room % 8 else []
        room -= 4 * len(tags)
        chain = []
        if room >= 16:
            chain = [(0, extension(60, 0)), (60, extension(59, room // 8 - 2))]
        elif room == 8:
            chain = [(0, extension(59, 0))]
        return ethernet(rng, 0x86DD, tags) + ipv6(rng, 59, rng.randbytes(size), chain)

    stacks = [("vxlan_v6_tcp", vxlan_v6_tcp, 128), ("geneve_v4_tcp", geneve_v4_tcp, 126),
              ("tagged_v6_tcp", tagged_v6_tcp, 138)]
    # The lengths after 1518 came later for the short-gap runs. They are drawn last, so the
    # stacks before them keep their bytes.
    for length in (64, 83, 98, 123, 128, 256, 516, 1518, 66, 68, 69, 70, 100, 71):
        stacks.append(("walk_%d" % length, functools.partial(longest_walk, length=length), length))
    for name, build, length in stacks:
        for copy in range(32):
            yield name, copy, sized(build, length)

    # The longest walks end on a step that fails: the frame ends size bytes into the header
    # that the last step reads. Behind GENEVE that is the inner Ethernet header.
    def behind_geneve(size, option_bytes=0):
        return udp(rng, geneve_header(rng, 0x6558, option_bytes) + ethernet(rng, 0x0800)[:size], port=6081)

    def geneve_cut(size):
        return ethernet(rng, 0x0800) + ipv4(rng, 17, behind_geneve(size, 12))

    def pw_geneve_cut(size):
        inner = ethernet(rng, 0x0800) + ipv4(rng, 17, behind_geneve(size))
        return ethernet(rng, 0x8847) + mpls(rng, 1) + control_word(rng) + inner

    def gre_mpls_geneve_cut(size):
        inner = mpls(rng, 1) + ipv4(rng, 17, behind_geneve(size))
        return ethernet(rng, 0x0800) + ipv4(rng, 47, struct.pack("!HH", 0, 0x8847) + inner)

    def eoip_geneve_cut(size):
        inner = ethernet(rng, 0x0800) + ipv4(rng, 17, behind_geneve(size))
        return ethernet(rng, 0x0800) + ipv4(rng, 143, inner)

    def pw_pw_cut(size):
        inner = ethernet(rng, 0x0800) + ipv4(rng, 253, b"")[:size]
        second = ethernet(rng, 0x8847) + mpls(rng, 1) + control_word(rng) + inner
        tags = [(0x8100, rng.randrange(4096))]
        return ethernet(rng, 0x8847, tags) + mpls(rng, 1) + control_word(rng) + second

    def pw_eoip_cut(size):
        inner = ethernet(rng, 0x0800) + ipv4(rng, 253, b"")[:size]
        outer = ethernet(rng, 0x8847) + mpls(rng, 1) + control_word(rng)
        return outer + ethernet(rng, 0x0800) + ipv4(rng, 143, inner)

    def ip_gre_mpls_cut(size):
        gre = struct.pack("!HHI", 0x2000, 0x8847, rng.randrange(1 << 32)) + mpls(rng, 1)[:size]
        return ethernet(rng, 0x0800) + ipv4(rng, 4, ipv4(rng, 47, gre))

    longest = [("geneve_cut_67", geneve_cut, 67), ("pw_geneve_cut_77", pw_geneve_cut, 77),
               ("gre_mpls_geneve_cut_83", gre_mpls_geneve_cut, 83), ("eoip_geneve_cut_89", eoip_geneve_cut, 89),
               ("pw_pw_cut_67", pw_pw_cut, 67), ("pw_eoip_cut_75", pw_eoip_cut, 75),
               ("ip_gre_mpls_cut_67", ip_gre_mpls_cut, 67)]
    for name, build, length in longest:
        for copy in range(32):
            yield name, copy, sized(build, length)


def limit_stack(rng, version, protocol, size):
    payload = bytes(rng.randrange(256) for _ in range(max(size, 0)))
    transport = tcp(rng, payload) if protocol == 6 else udp(rng, payload)
    network = ipv4(rng, protocol, transport) if version == 4 else ipv6(rng, protocol, transport)
    return ethernet(rng, 0x0800 if version == 4 else 0x86DD) + network


def write_suite(path, frames):
    with open(path, "w") as out:
        for index, data in enumerate(frames):
            out.write("F %d 0 %s\n" % (index, data.hex()))


def write_groups(path, frames):
    with open(path, "w") as out:
        for group, variant, data in frames:
            out.write("F %s %d %s\n" % (group, variant, data.hex()))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench traffic suites.")
    parser.add_argument("--out", required=True, help="directory for the case files")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    write_suite(args.out + "/tb_min.frames", [minimum(rng) for _ in range(256)])
    mix = [mixed(rng) for _ in range(360)]
    mix += [runt(rng) for _ in range(20)]
    mix += [runt(rng, good_fcs=False) for _ in range(10)]
    mix += [frame(ethernet(rng, 0x0800) + ipv4(rng, 17, udp(rng, rng.randbytes(rng.randrange(20, 900)))),
                  good_fcs=False) for _ in range(20)]
    rng.shuffle(mix)
    write_suite(args.out + "/tb_mix.frames", mix)
    runts = [runt(rng) for _ in range(64)]
    runts += [frame(ethernet(rng, 0x0800) + ipv4(rng, 17, udp(rng, rng.randbytes(18))), good_fcs=False)
              for _ in range(64)]
    write_suite(args.out + "/tb_runt.frames", runts)

    # The rate suite has its own generator, so the suites above stay as they were.
    write_groups(args.out + "/tb_rate.frames", rate_stacks(random.Random(args.seed + 1000)))

    # Frames at the length limit, UDP and TCP in both IP versions, which keep a swap pending longest
    limit_rng = random.Random(args.seed + 2000)
    limit = []
    for index in range(8):
        version, protocol = (4, 6) if index % 4 == 0 else (4, 17) if index % 4 == 1 else (6, 6) if index % 4 == 2 \
            else (6, 17)
        limit.append(sized(lambda size, v=version, p=protocol: limit_stack(limit_rng, v, p, size), 16383))
    write_suite(args.out + "/tb_limit.frames", limit)


if __name__ == "__main__":
    main()
