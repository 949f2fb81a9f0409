#!/usr/bin/env python3
import argparse
import os
import sys
from collections import Counter

from netlist_graph import Netlist, NetlistError, Table, check_no_path, check_stages, generic

parser = argparse.ArgumentParser(description="Check every clock crossing of a synthesized netlist against the crossing "
                                             "table, with the flop count of every synchronizer.")
parser.add_argument("netlist", help="yosys JSON netlist (synth_ecp5 output) or a routed nextpnr netlist")
parser.add_argument("--rows", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossings.json"))
args = parser.parse_args()

# INPUTS
try:
    table = Table(args.rows)
    netlist = Netlist(args.netlist)
except NetlistError as error:
    print(f"crossings_netlist: {error}")
    sys.exit(1)

# PATHS BETWEEN DOMAINS
paths = netlist.crossing_paths()
unmatched = table.classify(paths, netlist)

# ROWS
failed = bool(unmatched)
faults_by_row = {}
print(f"Clock crossings in {args.netlist}")
print()
header = f"{'Row':<4} {'Kind':<12} {'From':<11} {'To':<11} {'Paths':>5}  {'Flops':<14} Verdict"
print(header)
print("-" * len(header))
for row in table.rows:
    found = row["paths"]
    faults, flops = [], "-"
    if row["kind"] == "no_path":
        rams, faults = check_no_path(row, netlist, table)
        faults += [f"{p['cell']}.{p['port']} is reached from {p['from']}" for p in found]
        flops = f"{rams} EBR"
    elif not found:
        faults = ["no crossing of this row is in the netlist"]
    elif row.get("stages"):
        _, counts, _, faults = check_stages(row, netlist)
        flops = ", ".join(f"{count} x {length}" for length, count in sorted(counts.items()))
    elif row["kind"] == "entry":
        lutram = sum(1 for name in {s for p in found for s in p["sources"]} if netlist.is_lutram(name))
        flops = f"{lutram} LUT RAM" if lutram else "flops"
    faults_by_row[row["row"]] = faults
    verdict = "FAIL" if faults else "pass"
    failed |= bool(faults)
    for number, (start, end) in enumerate(row["pairs"]):
        count = sum(1 for p in found if generic(p["from_domain"]) == start and generic(p["to_domain"]) == end)
        if number == 0:
            print(f"{row['row']:<4} {row['kind']:<12} {start:<11} {end:<11} {count:>5}  {flops:<14} {verdict}")
        else:
            print(f"{'':<4} {'':<12} {start:<11} {end:<11} {count:>5}")

for row in table.rows:
    for fault in faults_by_row[row["row"]]:
        print(f"row {row['row']}: {fault}")

print()
kinds = Counter(p["from_domain"] + " to " + p["to_domain"] for p in paths)
print(f"{len(paths)} paths between clock domains in {len(kinds)} clock pairs")

if unmatched:
    print()
    print(f"{len(unmatched)} paths between clock domains match no row of the table:")
    for path in sorted(unmatched, key=lambda p: (p["cell"], p["port"])):
        sources = ", ".join(netlist.source_text(name) for name in path["sources"][:4])
        more = f" and {len(path['sources']) - 4} more" if len(path["sources"]) > 4 else ""
        print(f"  {path['from_domain']} to {path['to_domain']}  {sources}{more} -> {path['cell']}.{path['port']}")

if table.unknown_clocks:
    failed = True
    print()
    print(f"clocks in no row of the clock list: {', '.join(sorted(table.unknown_clocks))}")

print()
print("crossings_netlist: FAIL" if failed else "crossings_netlist: pass")
sys.exit(1 if failed else 0)
