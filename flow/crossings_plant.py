#!/usr/bin/env python3
import argparse
import json
import sys

from netlist_graph import Netlist, NetlistError

parser = argparse.ArgumentParser(description="Write a copy of a netlist or crossing table with one planted fault.")
parser.add_argument("fault", choices=["tap", "logic", "bypass", "empty_row", "fast_lutram", "fast_source"])
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

with open(args.source) as handle:
    data = json.load(handle)

# TABLE FAULTS
if args.fault == "empty_row":
    row = dict(data["rows"][0])
    row.update({"row": "99", "crossing": "planted row with no path", "endpoint": "^no_such_cell$"})
    data["rows"].append(row)
elif args.fault == "fast_lutram":
    data["lutram_write_to_read"]["ns"] = 0.5
elif args.fault == "fast_source":
    row = data["rows"][0]
    row["source_step_ns"] = row["bound_ns"] / 2

# NETLIST FAULTS
else:
    try:
        netlist = Netlist(args.source)
    except NetlistError as error:
        sys.exit(f"crossings_plant: {error}")

# The held-data flops of the first handshake take their enable from the request
# level itself, past its synchronizer.
if args.fault == "bypass":
    levels = sorted(name for name in netlist.cells if ".request_level_" in name and netlist.is_flop(name))
    if not levels:
        sys.exit(f"crossings_plant: no handshake request level in {args.source}")
    level = levels[0]
    scope = level.split(".request_level_")[0]
    held = sorted(name for name in netlist.cells
                  if name.startswith(scope + ".request_data_") and netlist.is_flop(name))
    if not held:
        sys.exit(f"crossings_plant: no held-data flop beside {level}")
    module = next(module for module in data["modules"].values() if level in module.get("cells", {}))
    for name in held:
        module["cells"][name]["connections"]["CE"] = [netlist.flop_output_bit(level)]
    print(f"crossings_plant: bypass planted from {level} to the enable of {len(held)} held-data flops")

# A LUT is hung on the output of the first flop of a synchronizer, either as a
# second load or between the first and second flops.
elif args.fault in ("tap", "logic"):
    pair = None
    for name in sorted(netlist.cells):
        if not netlist.is_synchronizer_flop(name):
            continue
        bit = netlist.flop_output_bit(name)
        for load, port in netlist.loads_of.get(bit, []):
            if port in ("DI", "M") and netlist.next_in_chain(name, load):
                pair = (name, load, port, bit)
                break
        if pair:
            break
    if pair is None:
        sys.exit(f"crossings_plant: no two-flop synchronizer in {args.source}")
    first, second, port, bit = pair
    module = next(module for module in data["modules"].values() if first in module.get("cells", {}))
    new_bit = max(b for net in module["netnames"].values() for b in net["bits"] if isinstance(b, int)) + 1
    module["cells"]["planted_lut"] = {
        "hide_name": 0, "type": "LUT4", "parameters": {"INIT": "1010101010101010"}, "attributes": {},
        "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
        "connections": {"A": [bit], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [new_bit]},
    }
    module["netnames"]["planted_lut_out"] = {"hide_name": 0, "bits": [new_bit], "attributes": {}}
    if args.fault == "logic":
        module["cells"][second]["connections"][port] = [new_bit]
    print(f"crossings_plant: {args.fault} planted after {first}, before {second}")

with open(args.target, "w") as handle:
    json.dump(data, handle)
