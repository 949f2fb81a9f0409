#!/usr/bin/env python3
import re
import sys

SIGNAL_PINS = 161
GLOBAL_CLOCKS = 16
SHOWN = ("TRELLIS_IO", "DCCA", "EHXPLLL", "IOLOGIC", "DP16KD", "MULT18X18D", "TRELLIS_FF", "TRELLIS_COMB", "TRELLIS_RAMW")


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f"pack: cannot read {path}: {error}")
        return 1
    try:
        start = lines.index("Info: Device utilisation:")
    except ValueError:
        print(f"pack: no device utilisation section in {path}")
        return 1

    used = {}
    for line in lines[start + 1:]:
        match = re.match(r"Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+(\d+)%", line)
        if not match:
            break
        used[match.group(1)] = (int(match.group(2)), int(match.group(3)))

    errors = []
    for name in SHOWN:
        if name not in used:
            errors.append(f"{name} missing from the utilisation section")
            continue
        count, total = used[name]
        print(f"pack: {name:<13}{count:>7} of {total}")
    if used.get("TRELLIS_IO", (0, 0))[0] != SIGNAL_PINS:
        errors.append(f"{used.get('TRELLIS_IO', (0, 0))[0]} I/O cells, expected the {SIGNAL_PINS} signal pins")
    if used.get("DCCA", (0, 0))[0] > GLOBAL_CLOCKS:
        errors.append(f"{used['DCCA'][0]} global buffers, more than the {GLOBAL_CLOCKS} primary clocks")
    for line in lines:
        if line.startswith("Warning:") or line.startswith("ERROR:"):
            print(f"pack: {line}")
    for error in errors:
        print(f"pack: {error}")
    if errors:
        print("pack: FAIL")
        return 1
    print("pack: PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: pack_report.py NEXTPNR_LOG")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
