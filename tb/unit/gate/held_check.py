#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
import sys

# Flops that run on the ungated clock inside the engine, by name.
UNGATED = ("probe_count",)
MEMORIES = 3  # two reorder slots and the templates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--sources", nargs="+", required=True)
    parser.add_argument("--top", default="engine_held")
    args = parser.parse_args()

    os.makedirs(args.build, exist_ok=True)
    netlist = os.path.join(args.build, "held.json")
    log = os.path.join(args.build, "yosys.log")
    if os.path.exists(netlist):
        os.remove(netlist)

    # Memories are kept, so that one whose reads are all gated still shows its writes.
    script = (f"read_slang {' '.join(args.sources)} --top {args.top}; hierarchy -top {args.top}; proc; flatten; "
              f"memory_collect; setattr -set keep 1 t:$mem_v2; opt -full; opt_dff; opt_clean; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-l", log, "-p", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(netlist):
        print(f"held: yosys failed, see {log}")
        print(result.stderr[-2000:])
        return 1

    cells = json.load(open(netlist))["modules"][args.top]["cells"]
    flops, memories, problems = [], [], []
    for name, cell in sorted(cells.items()):
        kind = cell["type"]
        if "dff" in kind or "latch" in kind or kind.startswith("$sr"):
            flops.append(name)
            if not any(part in name for part in UNGATED):
                problems.append(f"flop {name} ({kind}) still changes with the gate closed")
        elif kind.startswith("$mem"):
            memories.append(name)
            enables = cell["connections"].get("WR_EN", [])
            if any(bit != "0" for bit in enables):
                problems.append(f"memory {name} still takes a write with the gate closed")

    if not any(any(part in name for part in UNGATED) for name in flops):
        problems.append(f"no flop named {', '.join(UNGATED)} found, so the netlist was not read as expected")
    if len(memories) != MEMORIES:
        problems.append(f"{len(memories)} memories found, expected {MEMORIES}")

    for problem in problems:
        print(f"held: {problem}")
    print(f"held: {len(flops)} flop cells and {len(memories)} memories left with the gate closed, "
          f"{len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
