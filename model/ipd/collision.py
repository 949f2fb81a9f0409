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


# Kept records that are not exempt have bits 63:32 at or above T, so their hashes are spread
# evenly over (2^32 - T) * 2^32 = f * 2^64 values.
def threshold_of(kept: float) -> int:
    return min(round((1 - kept) * 2 ** 32), 2 ** 32 - 1)


def kept_fraction(threshold: int) -> float:
    return 1 - threshold / 2 ** 32


def expected_kept_pairs(count: int | float, threshold: int) -> float:
    return count * (count - 1) / 2 / ((2 ** 32 - threshold) * 2 ** 32)


def expected_kept_top_pairs(count: int | float, threshold: int, bits: int) -> float:
    # pairs equal in bits 63:64-bits, which bin bits 63:32 in steps of 2^(32 - bits)
    size = 1 << (32 - bits)
    values = 2 ** 32 - threshold
    first = min(values, size - threshold % size)
    whole = (values - first) // size
    return count * (count - 1) / 2 * (first ** 2 + whole * size ** 2) / values ** 2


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


def print_rows(rows) -> None:
    print(f"{'digest':<26} {'bits':>4} {'pairs':>8} {'expected':>12} {'sigma':>6}")
    for name, bits, values, expected in rows:
        pairs = colliding_pairs(values)
        # pair counts are close to Poisson, so sigma is the square root of the expectation
        deviation = f"{(pairs - expected) / math.sqrt(expected):+6.1f}" if expected >= 1 else ""
        print(f"{name:<26} {bits:>4} {pairs:>8} {expected:>12.4g} {deviation:>6}")


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m ipd.collision",
                                     description="Count digest collisions over distinct digested strings.")
    parser.add_argument("--strings", type=int, default=600_000)
    parser.add_argument("--kept", type=float,
                        help="also give the figures of the records kept by sampling with this kept fraction f")
    arguments = parser.parse_args(argv)
    count = arguments.strings
    if count < 2:
        parser.error("--strings must be at least 2")
    if arguments.kept is not None and not 0 < arguments.kept <= 1:
        parser.error("--kept must be above 0 and at most 1")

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
    print_rows([(name, bits, values, expected_pairs(count, bits)) for name, bits, values in rows])

    print()
    print(f"{'expected pairs, 64 bits':<26} {'strings':>12} {'pairs':>12}")
    for name, strings_count in (("one million", 1e6), ("one second at full rate", FULL_RATE),
                                ("one hour at full rate", FULL_RATE * 3600)):
        print(f"{name:<26} {strings_count:>12.3g} {expected_pairs(strings_count, 64):>12.3g}")
    print()

    # KEPT RECORDS
    if arguments.kept is not None:
        threshold = threshold_of(arguments.kept)
        kept = kept_fraction(threshold)
        pairs = [(crc, value) for crc, value in zip(crcs, hashes) if value >> 32 >= threshold]
        kept_count = len(pairs)
        kept_hashes = [value for _, value in pairs]
        print(f"kept fraction f = {kept:.6g} (T = 0x{threshold:08x}): {kept_count} of {count} strings kept, "
              f"{count * kept:.0f} expected")
        print()
        print_rows([
            ("SipHash-2-4", 64, kept_hashes, expected_kept_pairs(kept_count, threshold)),
            ("SipHash-2-4 bits 63:40", 24, [value >> 40 for value in kept_hashes],
             expected_kept_top_pairs(kept_count, threshold, 24)),
            ("SipHash-2-4 bits 31:0", 32, [value & 0xFFFFFFFF for value in kept_hashes],
             expected_pairs(kept_count, 32)),
            ("CRC-32 with SipHash-2-4", 96, pairs, expected_kept_pairs(kept_count, threshold) / 2 ** 32),
        ])
        print()
        print(f"chance that two records collide in 64 bits: {2.0 ** -64:.3g} unsampled, "
              f"{1 / ((2 ** 32 - threshold) * 2 ** 32):.3g} kept")
        print()
        print(f"{'expected pairs, 64 bits':<26} {'kept':>12} {'pairs kept':>12} {'unsampled':>12}")
        for name, seconds in (("one second at full rate", 1), ("one hour at full rate", 3600)):
            records = FULL_RATE * seconds
            print(f"{name:<26} {records * kept:>12.3g} {expected_kept_pairs(records * kept, threshold):>12.3g} "
                  f"{expected_pairs(records, 64):>12.3g}")
        print()
    print(f"run time {time.monotonic() - began:.1f} s")
    return 0


if __name__ == "__main__":
    raise SystemExit(main())
