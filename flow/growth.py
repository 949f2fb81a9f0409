#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

# Each unit is the sum of modules from the synthesis runs of flow/growth.sh. A part names a
# module (the top of its run, or a kept module, which yosys names after its instance path
# as well) or, with "*", every module of the run.
#
# The header-stack parser is engine_parser alone as the top. Kept inside the engine, the same
# parser RTL maps to up to 53 more LUTs when other modules of the engine change, so that
# figure is only reported (parser_in_engine). The templates, gather crossbar and reorder
# buffer unit is engine_gather without its digest core, plus the cells of digest_engine
# itself, which hold the reorder buffer slots, the parse queue, the job and hold registers
# and the record register. The engine is digest_engine with everything under it.
UNITS = {
    "parser": [("engine_parser", "engine_parser")],
    "parser_in_engine": [("engine", "engine_parser")],
    "gather": [("engine", "engine_gather"), ("engine", "digest_engine")],
    "rule_table": [("rule_table", "rule_table")],
    "rule_match": [("engine", "rule_match")],
    "engine": [("engine", "*")],
    "merge": [("record_merge", "record_merge")],
    "host_port": [("host_shell", "host_port")],
    "merge_host": [("record_merge", "record_merge"), ("host_shell", "host_port")],
    "record_fifo": [("host_shell", "async_fifo$host_shell.u_record_fifo")],
    "registers": [("registers", "registers")],
    "tap_counters": [("tap_counters", "tap_counters")],
    "pps": [("pps_capture", "pps_capture")],
}
RUNS = ("engine", "engine_parser", "rule_table", "record_merge", "host_shell", "registers", "tap_counters",
        "pps_capture")

# parser and gather may grow by a tenth over release 1.2, with their growth over release 1.0
# printed beside it; every unit is reported against release 1.2 and against the last release,
# where a unit that the last release did not have is reported as new
BOUNDED = ("parser", "gather")
GROWTH_LIMIT = 0.10
KINDS = ("LUT", "FF", "EBR")

COUNTED = {"LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"}
IGNORED = {"$scopeinfo", "PFUMX", "L6MUX21", "wires", "ports", "cells", "submodules"}


def module_cells(text):
    blocks = {}
    for block in text.split("=== ")[1:]:
        name, _, body = block.partition(" ===")
        name = name.strip()
        if name != "design hierarchy":
            blocks[name] = body
    if not blocks:
        raise ValueError("no module statistics")

    modules = {}
    for name, body in blocks.items():
        cells = {cell: int(count) for count, cell in re.findall(r"^\s+(\d+)\s+(\S+)\s*$", body, re.M)}
        cells = {cell: count for cell, count in cells.items() if cell not in IGNORED and cell not in blocks}
        unknown = sorted(set(cells) - COUNTED)
        if unknown:
            raise ValueError(f"module {name} has cells that are not counted: {', '.join(unknown)}")
        if not cells:
            raise ValueError(f"no cell counts for module {name}")
        modules[name] = {
            "LUT": cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 2 * cells.get("TRELLIS_DPR16X4", 0),
            "FF": cells.get("TRELLIS_FF", 0),
            "EBR": cells.get("DP16KD", 0),
        }
    return modules


def unit_size(unit, runs):
    total = dict.fromkeys(KINDS, 0)
    for run, part in UNITS[unit]:
        modules = runs[run]
        if part == "*":
            chosen = list(modules)
        else:
            chosen = [name for name in modules if name == part or name.split("$")[0] == part]
        if len(chosen) != (len(modules) if part == "*" else 1):
            raise ValueError(f"unit {unit}: {len(chosen)} modules match {part} in the {run} run, "
                             f"expected one ({', '.join(sorted(modules))})")
        for name in chosen:
            for kind in KINDS:
                total[kind] += modules[name][kind]
    return total


def growth_text(before, after):
    if before == 0:
        return "   n/a" if after else "  0.0%"
    return f"{(after - before) / before:>+6.1%}"


def read_baseline(path):
    try:
        return json.load(open(path))["units"]
    except (OSError, ValueError, KeyError) as error:
        print(f"growth: cannot read the baseline {path}: {error}")
        return None


def compare(title, units, baseline_path, names, bounded, first_path=None, new_allowed=False):
    baseline = read_baseline(baseline_path)
    first = read_baseline(first_path) if first_path else {}
    if baseline is None or first is None:
        return 1
    status = 0
    print(f"\n{title} ({baseline_path})")
    print(f"{'unit':<17}{'kind':<5}{'before':>8}{'after':>8}{'growth':>8}  {'result':<9}"
          + (f"{'1.0':>8}{'over 1.0':>10}" if first_path else ""))
    for unit in names:
        if not bounded and unit not in baseline and new_allowed:
            print(f"{unit:<17}new  {units[unit]['LUT']:>16} LUT {units[unit]['FF']} FF {units[unit]['EBR']} EBR")
            continue
        if unit not in baseline or first_path and unit not in first:
            print(f"{unit:<17}FAIL, not in the baseline")
            status = 1
            continue
        for kind in (("LUT", "EBR") if bounded else KINDS):
            if kind not in baseline[unit] or first_path and kind not in first[unit]:
                print(f"{unit:<17}{kind:<5}FAIL, not in the baseline")
                status = 1
                continue
            before, after = baseline[unit][kind], units[unit][kind]
            if bounded:
                verdict = "ok" if after <= before * (1 + GROWTH_LIMIT) else "OVER"
            else:
                verdict = "reported"
            if verdict == "OVER":
                status = 1
            line = f"{unit:<17}{kind:<5}{before:>8}{after:>8}{growth_text(before, after):>8}  {verdict:<9}"
            if first_path:
                line += f"{first[unit][kind]:>8}{growth_text(first[unit][kind], after):>10}"
            print(line)
    return status


def main():
    parser = argparse.ArgumentParser(description="Unit sizes of the engine, rule table, merge and host port, "
                                                 "and their growth.")
    parser.add_argument("folder", help="folder holding the statistics that flow/growth.sh writes")
    parser.add_argument("--json", required=True)
    parser.add_argument("--bounded", help="release 1.2 figures; the parser and gather may grow a tenth over them, "
                                          "and every unit's growth over them is reported")
    parser.add_argument("--first", help="release 1.0 figures; the growth of the parser and gather over them is "
                                        "reported beside the bound")
    parser.add_argument("--last", help="figures of the last release, against which every unit is reported")
    args = parser.parse_args()

    runs = {}
    units = {}
    try:
        for run in RUNS:
            path = os.path.join(args.folder, f"{run}.stat")
            try:
                text = open(path).read()
            except OSError as error:
                raise ValueError(f"the {run} run gave no statistics: {error}") from error
            try:
                runs[run] = module_cells(text)
            except ValueError as error:
                raise ValueError(f"{path}: {error}") from error
        for unit in UNITS:
            units[unit] = unit_size(unit, runs)
    except ValueError as error:
        print(f"growth: {error}")
        print("growth: FAIL, a unit cannot be measured")
        return 1
    json.dump({"runs": runs, "units": units}, open(args.json, "w"), indent=2, sort_keys=True)

    print(f"{'unit':<17}{'LUT':>7}{'FF':>7}{'EBR':>5}")
    for unit, sizes in units.items():
        print(f"{unit:<17}{sizes['LUT']:>7}{sizes['FF']:>7}{sizes['EBR']:>5}")

    status = 0
    if args.bounded:
        status |= compare(f"against release 1.2, at most {GROWTH_LIMIT:.0%} in LUT and EBR, with release 1.0 "
                          "beside it, reported only", units, args.bounded, BOUNDED, True, args.first)
        status |= compare("against release 1.2, reported only", units, args.bounded,
                          [unit for unit in UNITS if unit not in ("registers", "tap_counters", "pps")], False)
    if args.last:
        status |= compare("against the last release, reported only", units, args.last, list(UNITS), False,
                          new_allowed=True)
    print(f"\ngrowth: {'FAIL' if status else 'PASS'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
