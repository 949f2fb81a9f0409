import argparse
import math
import random
import time

from .config import default_bank
from .crc import crc32
from .gather import digested_string
from .packet import Ethernet, Ipv4, Ipv6, Tcp, Udp, frame_bytes
from .parser import parse
from .siphash import siphash24

SEED = 5
FULL_RATE = 11.9e6  # records a second, eight taps of minimum frames


def expected_pairs(count: int | float, bits: int) -> float:
    return count * (count - 1) / 2 ** (bits + 1)


def colliding_pairs(values) -> int:
    seen: dict = {}
    for value in values:
        seen[value] = seen.get(value, 0) + 1
    return sum(number * (number - 1) // 2 for number in seen.values())


def random_frame(rng: random.Random) -> tuple[tuple, bytes]:
    version = rng.choice((4, 6))
    protocol = rng.choice((6, 17))
    if version == 4:
        source, destination = rng.getrandbits(32), rng.getrandbits(32)
    else:
        source, destination = rng.getrandbits(128), rng.getrandbits(128)
    ports = rng.getrandbits(16), rng.getrandbits(16)
    payload = rng.randbytes(rng.randrange(0, 97))

    if protocol == 6:
        transport = Tcp(*ports, sequence=rng.getrandbits(32), acknowledgment=rng.getrandbits(32),
                        data=payload)
    else:
        transport = Udp(*ports, payload)
    if version == 4:
        packet = Ipv4(source, destination, transport, identification=rng.getrandbits(16))
    else:
        packet = Ipv6(source, destination, transport, flow_label=rng.getrandbits(20))
    flow = (version, source, destination, protocol) + ports
    return flow, frame_bytes(Ethernet(rng.randbytes(6), rng.randbytes(6), packet))


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m ipd.collision",
                                     description="Count digest collisions over distinct digested strings.")
    parser.add_argument("--strings", type=int, default=600_000)
    arguments = parser.parse_args(argv)
    count = arguments.strings
    if count < 2:
        parser.error("--strings must be at least 2")

    began = time.monotonic()
    rng = random.Random(SEED)
    bank = default_bank()

    # DISTINCT STRINGS
    flows = set()
    strings = set()
    while len(strings) < count:
        flow, frame = random_frame(rng)
        if flow in flows:
            continue
        flows.add(flow)
        strings.add(digested_string(frame, parse(frame, bank.vxlan_port, bank.geneve, bank.services), bank))

    # DIGESTS
    crcs = []
    hashes = []
    for string in sorted(strings):
        crcs.append(crc32(string))
        hashes.append(siphash24(bank.key, string))
    lengths = [len(string) for string in strings]

    rows = [
        ("CRC-32", 32, crcs),
        ("SipHash-2-4", 64, hashes),
        ("SipHash-2-4 bits 31:0", 32, [value & 0xFFFFFFFF for value in hashes]),
        ("SipHash-2-4 bits 23:0", 24, [value & 0xFFFFFF for value in hashes]),
        ("CRC-32 with SipHash-2-4", 96, list(zip(crcs, hashes))),
    ]
    print(f"{count} distinct digested strings, {min(lengths)} to {max(lengths)} bytes, "
          f"IPv4 and IPv6, TCP and UDP, P = {bank.prefix}, seed {SEED}")
    print()
    print(f"{'digest':<26} {'bits':>4} {'pairs':>8} {'expected':>12} {'sigma':>6}")
    for name, bits, values in rows:
        pairs = colliding_pairs(values)
        expected = expected_pairs(count, bits)
        # pair counts are close to Poisson, so sigma is the square root of the expectation
        deviation = f"{(pairs - expected) / math.sqrt(expected):+6.1f}" if expected >= 1 else ""
        print(f"{name:<26} {bits:>4} {pairs:>8} {expected:>12.4g} {deviation:>6}")

    print()
    print(f"{'expected pairs, 64 bits':<26} {'strings':>12} {'pairs':>12}")
    for name, strings_count in (("one million", 1e6), ("one second at full rate", FULL_RATE),
                                ("one hour at full rate", FULL_RATE * 3600)):
        print(f"{name:<26} {strings_count:>12.3g} {expected_pairs(strings_count, 64):>12.3g}")
    print()
    print(f"run time {time.monotonic() - began:.1f} s")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
