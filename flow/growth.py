#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The header-stack parser is engine_parser. The templates, gather crossbar and reorder
# buffer unit is engine_gather without its digest core, plus the cells of digest_engine
# itself, which hold the reorder buffer slots, the parse queue, the job and hold registers
# and the record register. Rule match and the digest core belong to other units.
UNITS = {
    "parser": ["engine_parser"],
    "gather": ["engine_gather", "digest_engine"],
}
OTHERS = ["digest_core", "rule_match", "record_builder", "ipd_clock_gate", "ipd_sram_sdp"]
GROWTH_LIMIT = 0.10


def module_cells(text):
    modules = {}
    for block in text.split("=== ")[1:]:
        name, _, body = block.partition(" ===")
        name = name.strip()
        if name == "design hierarchy":
            continue
        base = name.split("$")[0]
        cells = {cell: int(count) for count, cell in re.findall(r"^\s+(\d+)\s+([A-Z][\w]*)\s*$", body, re.M)}
        if not cells:
            raise ValueError(f"no cell counts for module {name}")
        entry = modules.setdefault(base, {"LUT": 0, "FF": 0, "EBR": 0})
        entry["LUT"] += cells.get("LUT4", 0) + 2 * cells.get("CCU2C", 0) + 2 * cells.get("TRELLIS_DPR16X4", 0)
        entry["FF"] += cells.get("TRELLIS_FF", 0)
        entry["EBR"] += cells.get("DP16KD", 0)
        known = {"LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"}
        unknown = [cell for cell in cells if cell not in known and not cell.startswith(tuple(OTHERS))
                   and cell not in ("PFUMX", "L6MUX21")]
        if unknown:
            raise ValueError(f"module {name} has cells that are not counted: {', '.join(unknown)}")
    return modules


def main():
    parser = argparse.ArgumentParser(description="Unit sizes of the digest engine, and their growth.")
    parser.add_argument("stat")
    parser.add_argument("--json", required=True)
    parser.add_argument("--baseline", help="figures of the release that the growth is judged against")
    args = parser.parse_args()

    try:
        modules = module_cells(open(args.stat).read())
    except (OSError, ValueError) as error:
        print(f"growth: {error}")
        return 1
    for name in ["engine_parser", "engine_gather", "digest_engine"] + OTHERS[:2]:
        if name not in modules:
            print(f"growth: module {name} is missing from {args.stat}")
            return 1

    units = {}
    for unit, parts in UNITS.items():
        units[unit] = {kind: sum(modules[m][kind] for m in parts) for kind in ("LUT", "FF", "EBR")}
    result = {"modules": modules, "units": units}
    json.dump(result, open(args.json, "w"), indent=2, sort_keys=True)

    print(f"{'unit':<8}{'LUT':>7}{'FF':>7}{'EBR':>5}")
    for unit, sizes in units.items():
        print(f"{unit:<8}{sizes['LUT']:>7}{sizes['FF']:>7}{sizes['EBR']:>5}")
    if not args.baseline:
        return 0

    try:
        baseline = json.load(open(args.baseline))["units"]
    except (OSError, ValueError, KeyError) as error:
        print(f"growth: cannot read the baseline {args.baseline}: {error}")
        return 1
    status = 0
    print(f"\n{'unit':<8}{'kind':<5}{'before':>8}{'after':>8}{'growth':>9}  limit {GROWTH_LIMIT:.0%}")
    for unit in UNITS:
        for kind in ("LUT", "EBR"):
            before, after = baseline[unit][kind], units[unit][kind]
            growth = (after - before) / before if before else (0.0 if after == 0 else float("inf"))
            verdict = "ok" if after <= before * (1 + GROWTH_LIMIT) else "OVER"
            if verdict != "ok":
                status = 1
            print(f"{unit:<8}{kind:<5}{before:>8}{after:>8}{growth:>+9.1%}  {verdict}")
    return status


if __name__ == "__main__":
    sys.exit(main())
