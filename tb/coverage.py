#!/usr/bin/env python3

import argparse
import os
import sys


def read_info(path):
    files = {}
    current = None
    with open(path) as info:
        for number, line in enumerate(info, start=1):
            line = line.strip()
            if line.startswith("SF:"):
                current = files.setdefault(line[3:], {})
            elif line.startswith("DA:"):
                if current is None:
                    raise ValueError(f"{path}:{number}: line data outside a file record")
                fields = line[3:].split(",")
                if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                    raise ValueError(f"{path}:{number}: unparsed line {line!r}")
                line_number, count = int(fields[0]), int(fields[1])
                current[line_number] = max(current.get(line_number, 0), count)
            elif line == "end_of_record":
                current = None
    return files


# Toggle points of a merged Verilator coverage file at or below a hierarchy prefix. Verilator
# merges a point of several instances into one and puts a wildcard in its hierarchy, so a
# point shared with logic outside the prefix cannot be told apart and is counted separately.
def read_toggles(path, scope):
    files = {}
    shared = [0, 0]
    with open(path, encoding="latin-1") as data:
        lines = data.read().splitlines()
    if not lines or not lines[0].startswith("# SystemC::Coverage"):
        raise ValueError(f"{path}: not a Verilator coverage file")
    for number, line in enumerate(lines[1:], start=2):
        if not line.startswith("C '") or "' " not in line:
            raise ValueError(f"{path}:{number}: unparsed line {line[:80]!r}")
        record, _, count = line[3:].rpartition("' ")
        fields = dict(item.split("\x02", 1) for item in record.split("\x01") if "\x02" in item)
        if not count.strip().isdigit() or "t" not in fields:
            raise ValueError(f"{path}:{number}: unparsed line {line[:80]!r}")
        hierarchy = fields.get("h", "")
        if fields["t"] != "toggle":
            continue
        if hierarchy == scope or hierarchy.startswith(scope + "."):
            entry = files.setdefault(fields.get("f", "?"), [0, 0])
        elif "*" in hierarchy and scope.startswith(hierarchy.split("*")[0]):
            entry = shared
        else:
            continue
        entry[0] += 1
        entry[1] += int(count) > 0
    return files, shared


def toggle_summary(path, scope, root, under):
    try:
        files, shared = read_toggles(path, scope)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    prefix = os.path.join(os.path.abspath(root), under) + os.sep
    files = {name: entry for name, entry in files.items()
             if os.path.abspath(os.path.join(root, name)).startswith(prefix)}
    if not files:
        print(f"ERROR no toggle points of files under {under}/ at or below {scope} in {path}")
        return 1
    names = {name: os.path.relpath(os.path.abspath(os.path.join(root, name)), root) for name in files}
    width = max(len(name) for name in names.values())
    print(f"{'file':<{width}}  toggles     hit  percent")
    for name, (total, hit) in sorted(files.items(), key=lambda item: names[item[0]]):
        print(f"{names[name]:<{width}}  {total:7d} {hit:7d}  {100.0 * hit / total:6.1f}")
    total = sum(entry[0] for entry in files.values())
    hit = sum(entry[1] for entry in files.values())
    print(f"{'total':<{width}}  {total:7d} {hit:7d}  {100.0 * hit / total:6.1f}")
    print(f"toggle coverage below {scope}: {hit} of {total} points, {100.0 * hit / total:.1f}% (no bar)")
    if shared[0]:
        print(f"not counted: {shared[0]} points merged with instances outside {scope}, {shared[1]} of them hit")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Line coverage of the RTL from a merged LCOV file, or toggle "
                                                 "coverage of one hierarchy from a merged coverage file.")
    parser.add_argument("--info", help="merged LCOV file, for line coverage")
    parser.add_argument("--root", required=True)
    parser.add_argument("--under", default="rtl", help="count files under this folder of the root")
    parser.add_argument("--bar", type=float, default=90.0)
    parser.add_argument("--toggle", metavar="DAT", help="merged coverage data, for toggle coverage")
    parser.add_argument("--scope", default="ipd_top.ipd_top.subsystem", help="hierarchy whose toggles are counted")
    args = parser.parse_args()
    if args.toggle:
        return toggle_summary(args.toggle, args.scope, args.root, args.under)
    if not args.info:
        parser.error("--info or --toggle is needed")

    try:
        files = read_info(args.info)
    except (OSError, ValueError) as error:
        print(f"ERROR {error}")
        return 1
    prefix = os.path.join(os.path.abspath(args.root), args.under) + os.sep
    rows = []
    for path, lines in sorted(files.items()):
        full = os.path.abspath(path if os.path.isabs(path) else os.path.join(args.root, path))
        if not full.startswith(prefix) or not lines:
            continue
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((os.path.relpath(full, args.root), hit, len(lines)))
    if not rows:
        print(f"ERROR no coverage data for files under {args.under}/")
        return 1

    width = max(len(name) for name, _, _ in rows)
    print(f"{'file':<{width}}  lines   hit  percent")
    for name, hit, total in rows:
        print(f"{name:<{width}}  {total:5d} {hit:5d}  {100.0 * hit / total:6.1f}")
    hit = sum(row[1] for row in rows)
    total = sum(row[2] for row in rows)
    percent = 100.0 * hit / total
    print(f"{'total':<{width}}  {total:5d} {hit:5d}  {percent:6.1f}")
    if percent < args.bar:
        print(f"FAIL line coverage {percent:.1f}% is below the release bar of {args.bar:.0f}%")
        return 1
    print(f"PASS line coverage {percent:.1f}% meets the release bar of {args.bar:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
