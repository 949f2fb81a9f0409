#!/usr/bin/env python3
import argparse
import os
import sys
from collections import defaultdict

from netlist_graph import (LUTRAM_WRITE_PORTS, FLOP_DATA_PORTS, Netlist, NetlistError, Table, check_no_path,
                           check_stages, generic, load_json)

parser = argparse.ArgumentParser(description="Check every clock crossing of a routed nextpnr report against its row of the crossing table.")
parser.add_argument("report", help="nextpnr --report JSON written with --detailed-timing-report")
parser.add_argument("--netlist", help="routed netlist of the same run (default: routed.json beside the report)")
parser.add_argument("--rows", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "crossings.json"))
args = parser.parse_args()

errors = []


def fail(message):
    print(f"crossings: {message}")
    sys.exit(1)


def event_clock(event):
    if event == "<async>":
        return None
    edge, _, clock = event.partition(" ")
    if edge not in ("posedge", "negedge") or not clock:
        raise ValueError(f"unknown clock event {event!r}")
    return clock


# INPUTS
netlist_path = args.netlist or os.path.join(os.path.dirname(os.path.abspath(args.report)), "routed.json")
try:
    table = Table(args.rows)
    report = load_json(args.report, "report")
    netlist = Netlist(netlist_path)
except NetlistError as error:
    fail(str(error))
cells = netlist.cells

if not isinstance(report, dict) or not isinstance(report.get("detailed_net_timings"), list):
    fail(f"{args.report} has no detailed_net_timings section (was it written with --detailed-timing-report?)")
if not isinstance(report.get("critical_paths"), list):
    fail(f"{args.report} has no critical_paths section")
if not report["detailed_net_timings"]:
    fail(f"{args.report} has an empty detailed_net_timings section")

# PATHS BETWEEN DOMAINS
# An endpoint entry gives the arrival from one launch clock. The report names the
# launch clock of a net once, for its first entry, so a net whose sinks see more
# than one launch clock is resolved from the netlist cone of its driver.
paths = []
async_paths = 0
same_clock = {}  # worst arrival at a sink from its own capture clock

for index, net in enumerate(report["detailed_net_timings"]):
    try:
        driver, endpoints = net["driver"], net["endpoints"]
        first_clock = event_clock(net["event"])
        sinks = defaultdict(list)
        for endpoint in endpoints:
            delay = endpoint["delay"]
            if len(delay) != 2 or not all(isinstance(value, (int, float)) for value in delay):
                raise ValueError(f"delay {delay!r}")
            sinks[(endpoint["cell"], endpoint["port"])].append((event_clock(endpoint["event"]), float(delay[1])))
    except (KeyError, TypeError, ValueError) as error:
        errors.append(f"detailed_net_timings entry {index} cannot be parsed: {error}")
        continue

    launches = set()
    for entries in sinks.values():
        captures = {capture for capture, _ in entries}
        if len(entries) % len(captures):
            errors.append(f"net {net['net']}: {len(entries)} entries do not divide into {len(captures)} capture clocks")
        launches.add(len(entries) // len(captures))
    if len(launches) != 1:
        errors.append(f"net {net['net']}: its sinks see different numbers of launch clocks")
        continue
    launch_count = launches.pop()

    driver_cell = cells.get(driver)
    if driver_cell is None:
        errors.append(f"net {net['net']}: driver {driver} is not in {netlist_path}")
        continue
    bits = driver_cell["connections"].get(net["port"], [])
    if not bits or not isinstance(bits[0], int):
        errors.append(f"net {net['net']}: driver port {driver}.{net['port']} is not connected in {netlist_path}")
        continue
    cone = netlist.sources(bits[0])
    cone_clocks = {clock for clock, _ in cone}
    if (first_clock or "async") not in cone_clocks:
        errors.append(f"net {net['net']}: the report launches it from {net['event']}, "
                      f"which is not in its cone in {netlist_path}")
        continue

    if launch_count == 1:
        order = [first_clock]
    else:
        others = sorted(clock for clock in cone_clocks if clock != "async" and clock != first_clock)
        if "async" in cone_clocks and first_clock is not None:
            others.append(None)
        if len(others) != launch_count - 1:
            errors.append(f"net {net['net']}: the report shows {launch_count} launch clocks, the netlist cone "
                          f"{len(cone_clocks)} ({', '.join(sorted(map(str, cone_clocks)))})")
            continue
        # Entries come launch by launch in the same order at every sink, and only
        # the first is named, so two launches are exact and more take the worst.
        order = [first_clock] + (others if launch_count == 2 else [None] * len(others))

    for (cell_name, port), entries in sinks.items():
        captures = []
        for capture, _ in entries:
            if capture not in captures:
                captures.append(capture)
        per_launch = len(entries) // len(captures)
        for position in range(per_launch):
            if launch_count > 2 and position > 0:
                continue
            for offset, capture in enumerate(captures):
                start = order[position]
                delay = entries[position * len(captures) + offset][1]
                if start is None or capture is None:
                    async_paths += 1
                    continue
                if start == capture:
                    key = (cell_name, port)
                    same_clock[key] = max(same_clock.get(key, delay), delay)
                    continue
                paths.append({
                    "from": start, "to": capture, "cell": cell_name, "port": port, "delay": delay,
                    "driver": driver, "net": net["net"],
                    "sources": sorted(name for clock, name in cone if clock == start),
                })
        if launch_count > 2:
            # the foreign launches beyond the first cannot be told apart, so each
            # gets the worst arrival of the sink
            worst = max(delay for _, delay in entries)
            for clock in sorted(cone_clocks - {first_clock, "async"}):
                for capture in captures:
                    if clock != capture and capture is not None:
                        paths.append({
                            "from": clock, "to": capture, "cell": cell_name, "port": port, "delay": worst,
                            "driver": driver, "net": net["net"],
                            "sources": sorted(name for source_clock, name in cone if source_clock == clock),
                        })

# CROSS-CHECK WITH THE WORST PATH OF EACH CLOCK PAIR
for index, critical in enumerate(report["critical_paths"]):
    try:
        start, end = event_clock(critical["from"]), event_clock(critical["to"])
        last = critical["path"][-1]["to"]
        cell_name, port = last["cell"], last["port"]
    except (KeyError, TypeError, ValueError, IndexError) as error:
        errors.append(f"critical_paths entry {index} cannot be parsed: {error}")
        continue
    if start is None or end is None or start == end:
        continue
    if not any(p["from"] == start and p["to"] == end and p["cell"] == cell_name and p["port"] == port for p in paths):
        errors.append(f"the worst {start} to {end} path ends at {cell_name}.{port}, "
                      f"which the detailed net timings do not give for that pair")

# LUT RAM READS
# nextpnr has no arc from the write clock of a LUT RAM to its read output, so a
# LUT RAM read by another clock never shows up in the report. The entry is stored
# on the WCK edge and launched from there like the Q of a flop. Its figure is the
# RAM's own WCK to output delay, which is assumed and checked against the timing
# model of the speed grade, plus the routed arrival at the read register from its
# own clock. That arrival runs through the read address and the RAM output, so it
# covers the route from the RAM output. The write pins are timed by nextpnr
# against the write clock and are only listed here.
write_to_read = None
model = table.lutram_write_to_read
try:
    assumed = float(model["ns"])
    model_delays = [max(arc["rising"] + arc["falling"]) / 1000.0
                    for arc in load_json(model["model"], "timing model")[model["cell"]]
                    if arc.get("type") == "IOPath" and arc.get("from_pin") == "WCK"]
    if not model_delays:
        errors.append(f"the timing model {model['model']} gives no WCK to F delay for {model['cell']}")
    elif max(model_delays) > assumed:
        errors.append(f"the assumed LUT RAM write-to-read delay of {assumed:.3f} ns is below the "
                      f"{max(model_delays):.3f} ns of {model['model']}")
    else:
        write_to_read = assumed
except (NetlistError, KeyError, TypeError, ValueError) as error:
    errors.append(f"the LUT RAM write-to-read delay cannot be read: {error}")

lutram_groups = defaultdict(set)
for ram, write_clock, load, port, capture in netlist.lutram_reads():
    if write_clock and capture and write_clock != capture:
        lutram_groups[(load, port, write_clock, capture)].add(ram)

for (load, port, write_clock, capture), rams in sorted(lutram_groups.items()):
    writes = [same_clock[(ram, write_port)] for ram in rams for write_port in LUTRAM_WRITE_PORTS
              if (ram, write_port) in same_clock]
    read = same_clock.get((load, port))
    if not writes or read is None or write_to_read is None:
        missing = "write" if not writes else "read" if read is None else "write-to-read"
        errors.append(f"{load}.{port}: the LUT RAM read from {write_clock} has no {missing} figure")
        continue
    paths.append({
        "from": write_clock, "to": capture, "cell": load, "port": port,
        "delay": write_to_read + read, "lutram": (max(writes), write_to_read, read),
        "driver": None, "net": "", "sources": sorted(rams),
    })

# CLASSIFY
unmatched = table.classify(paths, netlist)
if table.unknown_clocks:
    errors += [f"clock {clock} is in no row of the clock list" for clock in sorted(table.unknown_clocks)]

# ROWS
failed = bool(errors) or bool(unmatched)
notes = []
results = {}
for row in table.rows:
    found = row["paths"]
    bound = row["bound_ns"]
    faults, flops, stage_delay = [], "-", None
    worst = max(p["delay"] for p in found) if found else None
    if row["kind"] == "no_path":
        rams, faults = check_no_path(row, netlist, table)
        faults += [f"{p['delay']:.3f} ns from {', '.join(p['sources'])} to {p['cell']}.{p['port']}" for p in found]
        flops = f"{rams} EBR"
        figure = "no path"
    elif not found:
        faults.append("no path of this row is in the report or the netlist, so the row has no figure")
        figure = "-"
    else:
        figure = f"{worst:.3f}"
        if bound is not None and worst >= bound:
            faults.append(f"{worst:.3f} ns is not below {bound:.1f} ns")
    if row.get("stages") and found:
        _, counts, pairs, stage_faults = check_stages(row, netlist)
        faults += stage_faults
        flops = ", ".join(f"{count} x {length}" for length, count in sorted(counts.items()))
        delays = []
        for first, second in sorted(pairs):
            data_port, _ = netlist.flop_data_bit(second)
            if (second, data_port) in same_clock:
                delays.append(same_clock[(second, data_port)])
            else:
                faults.append(f"the report gives no delay from {first} to {second}")
        stage_delay = max(delays) if delays else None
    if row["kind"] == "entry" and found:
        lutram = [p for p in found if "lutram" in p]
        if lutram:
            path = max(lutram, key=lambda p: p["delay"])
            write, assumed_delay, read = path["lutram"]
            notes.append(f"row {row['row']}: {len(lutram)} LUT RAM reads, worst {assumed_delay:.3f} ns assumed "
                         f"write to read + {read:.3f} ns to {path['cell']}.{path['port']} = {path['delay']:.3f} ns "
                         f"(write pins reached {max(p['lutram'][0] for p in lutram):.3f} ns after their own clock)")
            flops = "LUT RAM"
        else:
            flops = "flops"
        pointer = results.get(row.get("pointer_row"))
        if pointer and pointer["worst"] is not None:
            notes.append(f"row {row['row']}: entry {worst:.3f} ns against {pointer['worst']:.3f} ns for its "
                         f"pointer (row {row['pointer_row']})")
    if row["kind"] == "no_path" and not faults:
        notes.append(f"row {row['row']}: no routed path joins {' and '.join(row['pairs'][0])}, "
                     f"checked on {flops} ({row['no_path']})")
    results[row["row"]] = {"worst": worst, "figure": figure, "flops": flops, "stage": stage_delay, "faults": faults}
    failed |= bool(faults)

print(f"Clock crossings in {args.report}")
print()
header = (f"{'Row':<4} {'Crossing':<31} {'From':<11} {'To':<11} {'Paths':>5} {'Worst ns':>8} {'Bound ns':>8} "
          f"{'Flops':<12} {'Stage ns':>8}  Verdict")
print(header)
print("-" * len(header))
for row in table.rows:
    result = results[row["row"]]
    bound_text = f"{row['bound_ns']:.1f}" if row["bound_ns"] is not None else "-"
    stage_text = f"{result['stage']:.3f}" if result["stage"] is not None else "-"
    verdict = "FAIL" if result["faults"] else "pass"
    for number, (start, end) in enumerate(row["pairs"]):
        count = sum(1 for p in row["paths"] if generic(p["from_domain"]) == start and generic(p["to_domain"]) == end)
        if number == 0:
            line = (f"{row['row']:<4} {row['crossing'][:31]:<31} {start:<11} {end:<11} {count:>5} {result['figure']:>8} "
                    f"{bound_text:>8} {result['flops']:<12} {stage_text:>8}  {verdict}")
        else:
            line = f"{'':<4} {'':<31} {start:<11} {end:<11} {count:>5}"
        print(line.rstrip())

print()
print("Stage ns is the worst routed delay from the first to the second flop of the row's synchronizers "
      "(clock to Q and route).")
for note in notes:
    print(note)

for row in table.rows:
    for fault in results[row["row"]]["faults"]:
        print(f"row {row['row']}: {fault}")
    bound = row["bound_ns"]
    if bound is None:
        continue
    for path in sorted(row["paths"], key=lambda p: -p["delay"]):
        if path["delay"] >= bound:
            print(f"row {row['row']}: {path['delay']:.3f} ns is not below {bound:.1f} ns: "
                  f"{', '.join(path['sources'])} -> {path['cell']}.{path['port']} ({path['from_domain']} to {path['to_domain']})")

print()
print(f"{len(paths)} paths between clock domains, {async_paths} entries with an asynchronous end "
      f"(pins, PLL lock) left to the interface budgets")

if unmatched:
    print()
    print(f"{len(unmatched)} paths between clock domains match no row of the table:")
    for path in sorted(unmatched, key=lambda p: (p["cell"], p["port"])):
        sources_text = ", ".join(f"{netlist.source_text(name)} ({netlist.output_net(name)})"
                                 for name in path["sources"]) or "no source found"
        print(f"  {path['from_domain']} to {path['to_domain']}  {path['delay']:.3f} ns  "
              f"{sources_text} -> {path['cell']}.{path['port']} ({netlist.output_net(path['cell'])}) through {path['net']}")

if errors:
    print()
    print(f"{len(errors)} entries could not be judged:")
    for error in errors:
        print(f"  {error}")

print()
print("crossings: FAIL" if failed else "crossings: pass")
sys.exit(1 if failed else 0)
