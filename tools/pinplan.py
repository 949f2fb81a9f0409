#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

DEFAULT_IODB = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"
PACKAGE = "CABGA381"

# PLAN

TAP_BANK = {0: 6, 1: 6, 2: 6, 3: 6, 4: 3, 5: 3, 6: 3, 7: 3}

# per tap: RXC, RX_CTL, RXD[0..3]
TAP_PINS = {
    0: ["G2", "J5", "K3", "K2", "J1", "H1"],
    1: ["H2", "K1", "K4", "L4", "L5", "M5"],
    2: ["J4", "M4", "N5", "N4", "P5", "N3"],
    3: ["J3", "M3", "L3", "L2", "N2", "M1"],
    4: ["L20", "L17", "M18", "N16", "M17", "N18"],
    5: ["L19", "P17", "N17", "R16", "R17", "T16"],
    6: ["L16", "N19", "N20", "P19", "P18", "P20"],
    7: ["L18", "R20", "T20", "U20", "T19", "R18"],
}
PHY_RESET_PINS = ["L1", "N1", "P1", "P2", "U19", "T18", "U18", "U17"]

BRIDGE_CONTROL = [
    ("BR_TXE_N", "B5"), ("BR_RXF_N", "C5"), ("BR_WR_N", "C4"), ("BR_RD_N", "B4"),
    ("BR_OE_N", "A3"), ("BR_SIWU_N", "B3"), ("BR_RESET_N", "E4"),
]
BRIDGE_DATA_PINS = [
    "D5", "C3", "D3", "F4", "E3", "E5", "F5", "A2", "B1", "C2", "C1", "D1", "D2", "E1", "G5", "H3", "F3",
    "E6", "D6", "E7", "D7", "C6", "C7", "E8", "D8", "C8", "B8", "A7", "A8", "D9", "E9", "C9",
]
BRIDGE_BE_PINS = ["D10", "E10", "B9", "C10"]

SDRAM_ADDRESS_PINS = ["A12", "A13", "B13", "C13", "D13", "E13", "A14", "C14", "D14", "E14", "A15", "B15"]
SDRAM_BANK_PINS = ["C15", "D15"]
SDRAM_CONTROL = [
    ("SD_CKE", "E15"), ("SD_CS_N", "A16"), ("SD_RAS_N", "B16"), ("SD_CAS_N", "C16"),
    ("SD_WE_N", "D16"), ("SD_CLK", "B17"),
]
SDRAM_DQM_PINS = ["C17", "A17", "B18", "A18"]
SDRAM_DQ_PINS = [
    "D17", "E16", "F16", "D18", "E17", "E18", "F18", "F17", "G18", "G16", "H16", "H18", "H17", "J17", "J16", "K16",
    "K17", "C20", "D19", "E19", "E20", "F19", "F20", "G20", "G19", "H20", "J18", "K18", "J19", "K19", "J20", "K20",
]

BOARD = [("CLK_25M", "C18"), ("RESET_N", "B19"), ("PPS", "A19"), ("LED[0]", "D12"), ("LED[1]", "E12")]

# planned banks and standards per interface
INTERFACE_BANKS = {
    "board": {1, 2},
    "bridge": {0, 7},
    "sdram": {1, 2},
}
STANDARD_OF_BANK = {0: "LVCMOS33", 1: "LVCMOS33", 2: "LVCMOS33", 3: "LVCMOS25",
                    6: "LVCMOS25", 7: "LVCMOS33", 8: "LVCMOS33"}

# ELECTRICAL PLAN
# Per port: direction, drive in mA, slew, the pull of the image after
# configuration, the pull that the board must fit for the configuration time,
# and the termination that the budgets expect. Outputs and bidirectional pins
# take the drive and slew at which the timing budget reads the output buffer.
OUTPUT_DRIVE = "8"
OUTPUT_SLEW = "SLOW"

INPUTS = ("CLK_25M", "RESET_N", "PPS", "TAP_RXC", "TAP_RX_CTL", "TAP_RXD", "BR_CLK", "BR_TXE_N", "BR_RXF_N")
BIDIRECTIONAL = ("BR_DATA", "BR_BE", "SD_DQ")

# port name without index: (image pull, board pull, termination)
PIN_ELECTRICAL = {
    "CLK_25M": ("NONE", "none", "series at the oscillator"),
    "RESET_N": ("NONE", "none", "none"),
    "PPS": ("DOWN", "pull-down", "series at the level buffer"),
    "LED": ("NONE", "none", "LED resistor"),
    "TAP_RXC": ("NONE", "none", "series at the PHY"),
    "TAP_RX_CTL": ("NONE", "none", "series at the PHY"),
    "TAP_RXD": ("NONE", "none", "series at the PHY"),
    "TAP_PHY_RST_N": ("NONE", "pull-down", "none"),
    "BR_CLK": ("NONE", "none", "series at the bridge"),
    "BR_TXE_N": ("UP", "none", "series at the bridge"),
    "BR_RXF_N": ("UP", "none", "series at the bridge"),
    "BR_WR_N": ("NONE", "pull-up", "series at the FPGA"),
    "BR_RD_N": ("NONE", "pull-up", "series at the FPGA"),
    "BR_OE_N": ("NONE", "pull-up", "series at the FPGA"),
    "BR_SIWU_N": ("NONE", "pull-up", "series at the FPGA"),
    "BR_RESET_N": ("NONE", "pull-down", "none"),
    "BR_DATA": ("DOWN", "none", "series, placed by the SI check"),
    "BR_BE": ("DOWN", "none", "series, placed by the SI check"),
    "SD_CLK": ("NONE", "pull-down", "series at the FPGA"),
    "SD_CKE": ("NONE", "pull-down", "series at the FPGA"),
    "SD_CS_N": ("NONE", "pull-up", "series at the FPGA"),
    "SD_RAS_N": ("NONE", "none", "series at the FPGA"),
    "SD_CAS_N": ("NONE", "none", "series at the FPGA"),
    "SD_WE_N": ("NONE", "none", "series at the FPGA"),
    "SD_A": ("NONE", "none", "series at the FPGA"),
    "SD_BA": ("NONE", "none", "series at the FPGA"),
    "SD_DQM": ("NONE", "pull-up", "series at the FPGA"),
    "SD_DQ": ("DOWN", "none", "series, placed by the SI check"),
}


def base_name(port):
    return port.split("[", 1)[0]


def electrical(port):
    """Direction and settings of one port, with the LPF settings beyond IO_TYPE."""
    name = base_name(port)
    pull, board, termination = PIN_ELECTRICAL[name]
    direction = "in" if name in INPUTS else "inout" if name in BIDIRECTIONAL else "out"
    settings = {} if direction == "in" else {"DRIVE": OUTPUT_DRIVE, "SLEWRATE": OUTPUT_SLEW}
    settings["PULLMODE"] = pull
    return {"direction": direction, "settings": settings, "board": board, "termination": termination}


# ports that are clocks, with their FREQUENCY in MHz
PORT_CLOCKS = {"CLK_25M": 25.0, "BR_CLK": 100.0}
PORT_CLOCKS.update({f"TAP_RXC[{n}]": 125.0 for n in range(8)})
NET_CLOCKS = {"clk_core": 50.0, "clk_time": 125.0, "clk_read": 125.0, "clk_bridge": 100.0}


def plan():
    """Ordered (section, port, pin, interface, tap) rows of the pin plan."""
    rows = []
    for name, pin in BOARD:
        rows.append(("BOARD", name, pin, "board", None))
    for tap in range(8):
        rxc, ctl, *rxd = TAP_PINS[tap]
        section = f"TAP {tap}"
        rows.append((section, f"TAP_RXC[{tap}]", rxc, "tap", tap))
        rows.append((section, f"TAP_RX_CTL[{tap}]", ctl, "tap", tap))
        for bit, pin in enumerate(rxd):
            rows.append((section, f"TAP_RXD[{4 * tap + bit}]", pin, "tap", tap))
        rows.append((section, f"TAP_PHY_RST_N[{tap}]", PHY_RESET_PINS[tap], "tap", tap))
    rows.append(("HOST LINK", "BR_CLK", "A4", "bridge", None))
    for name, pin in BRIDGE_CONTROL:
        rows.append(("HOST LINK", name, pin, "bridge", None))
    for bit, pin in enumerate(BRIDGE_DATA_PINS):
        rows.append(("HOST LINK", f"BR_DATA[{bit}]", pin, "bridge", None))
    for bit, pin in enumerate(BRIDGE_BE_PINS):
        rows.append(("HOST LINK", f"BR_BE[{bit}]", pin, "bridge", None))
    for name, pin in SDRAM_CONTROL:
        rows.append(("SDRAM", name, pin, "sdram", None))
    for bit, pin in enumerate(SDRAM_ADDRESS_PINS):
        rows.append(("SDRAM", f"SD_A[{bit}]", pin, "sdram", None))
    for bit, pin in enumerate(SDRAM_BANK_PINS):
        rows.append(("SDRAM", f"SD_BA[{bit}]", pin, "sdram", None))
    for bit, pin in enumerate(SDRAM_DQM_PINS):
        rows.append(("SDRAM", f"SD_DQM[{bit}]", pin, "sdram", None))
    for bit, pin in enumerate(SDRAM_DQ_PINS):
        rows.append(("SDRAM", f"SD_DQ[{bit}]", pin, "sdram", None))
    return rows


def expected_ports():
    return [row[1] for row in plan()]


# PACKAGE DATABASE

class Package:
    def __init__(self, path):
        with open(path) as handle:
            database = json.load(handle)
        if PACKAGE not in database.get("packages", {}):
            raise SystemExit(f"pinplan: package {PACKAGE} not in {path}")
        metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
        self.pins = {}
        for pin, location in database["packages"][PACKAGE].items():
            key = (location["row"], location["col"], location["pio"])
            if key not in metadata:
                raise SystemExit(f"pinplan: pin {pin} has no PIO metadata in {path}")
            entry = metadata[key]
            self.pins[pin] = {"bank": entry["bank"], "function": entry.get("function", "")}

    def bank(self, pin):
        return self.pins[pin]["bank"]

    def function(self, pin):
        return self.pins[pin]["function"]


def is_configuration(package, pin):
    return package.bank(pin) == 8 or "/" in package.function(pin) or package.function(pin) in (
        "WRITEN", "CS1N", "DOUT", "INITN", "PROGRAMN", "DONE", "CCLK", "MCLK")


def is_special(package, pin):
    return package.function(pin).startswith("VREF")


def is_clock_capable(package, pin):
    function = package.function(pin)
    return function.startswith("PCLKT") or function.startswith("GR_PCLK")


def is_dedicated_clock(package, pin):
    return package.function(pin).startswith("PCLKT")


def is_pll_input(package, pin):
    return re.fullmatch(r"[UL][LR]C_GPLL\dT_IN", package.function(pin)) is not None


def planned_banks(port):
    match = re.fullmatch(r"TAP_(?:RXC|RX_CTL|PHY_RST_N)\[(\d)\]", port)
    if match:
        return {TAP_BANK[int(match.group(1))]}
    match = re.fullmatch(r"TAP_RXD\[(\d+)\]", port)
    if match:
        return {TAP_BANK[int(match.group(1)) // 4]}
    if port.startswith("BR_"):
        return INTERFACE_BANKS["bridge"]
    if port.startswith("SD_"):
        return INTERFACE_BANKS["sdram"]
    return INTERFACE_BANKS["board"]


# LPF WRITER

def write_lpf(package, out):
    errors = check_plan(package)
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        raise SystemExit(1)
    lines = ["# Generated by tools/pinplan.py from the CABGA381 package database. Edit the plan there, not here.", ""]
    lines.append("# CLOCKS")
    for port, mhz in PORT_CLOCKS.items():
        lines.append(f'FREQUENCY PORT "{port}" {mhz:g} MHz;')
    for net, mhz in NET_CLOCKS.items():
        lines.append(f'FREQUENCY NET "{net}" {mhz:g} MHz;')
    section = None
    for row_section, port, pin, _, _ in plan():
        if row_section != section:
            section = row_section
            lines.append("")
            lines.append(f"# {section}")
        standard = STANDARD_OF_BANK[package.bank(pin)]
        settings = "".join(f" {key}={value}" for key, value in electrical(port)["settings"].items())
        lines.append(f'LOCATE COMP "{port}" SITE "{pin}";')
        lines.append(f'IOBUF PORT "{port}" IO_TYPE={standard}{settings};')
    text = "\n".join(lines) + "\n"
    if out == "-":
        sys.stdout.write(text)
    else:
        with open(out, "w") as handle:
            handle.write(text)


def check_plan(package):
    assignments = {port: pin for _, port, pin, _, _ in plan()}
    standards = {port: STANDARD_OF_BANK.get(package.bank(pin), "?") if pin in package.pins else "?"
                 for port, pin in assignments.items()}
    errors = [f"{port}: no electrical plan for {base_name(port)}" for port in assignments
              if base_name(port) not in PIN_ELECTRICAL]
    if errors:
        return errors
    return check_assignments(package, {p: [v] for p, v in assignments.items()},
                             {p: [v] for p, v in standards.items()}, expected_ports(),
                             {p: [electrical(p)["settings"]] for p in assignments})


# LPF CHECK

LOCATE = re.compile(r'LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;')
IOBUF = re.compile(r'IOBUF\s+PORT\s+"([^"]+)"((?:\s+\w+\s*=\s*\w+)+)\s*;')
FREQUENCY = re.compile(r'FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;')


def parse_lpf(path):
    locates, standards, frequencies, errors = {}, {}, {}, []
    settings_of = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            match = LOCATE.fullmatch(line)
            if match:
                locates.setdefault(match.group(1), []).append(match.group(2))
                continue
            match = IOBUF.fullmatch(line)
            if match:
                settings = dict(re.findall(r"(\w+)\s*=\s*(\w+)", match.group(2)))
                if "IO_TYPE" in settings:
                    standards.setdefault(match.group(1), []).append(settings["IO_TYPE"])
                settings_of.setdefault(match.group(1), []).append(
                    {key: value for key, value in settings.items() if key != "IO_TYPE"})
                continue
            match = FREQUENCY.fullmatch(line)
            if match:
                frequencies.setdefault((match.group(1), match.group(2)), []).append(float(match.group(3)))
                continue
            errors.append(f"{path}:{number}: line not understood: {raw.rstrip()}")
    return locates, standards, frequencies, settings_of, errors


def netlist_ports(path):
    with open(path) as handle:
        netlist = json.load(handle)
    tops = [m for m in netlist["modules"].values() if m.get("attributes", {}).get("top")]
    if len(tops) != 1:
        raise SystemExit(f"pinplan: {path} has {len(tops)} top modules")
    ports = []
    for name, port in tops[0]["ports"].items():
        width = len(port["bits"])
        if width == 1 and not port.get("upto") and "offset" not in port:
            ports.append(name)
        else:
            offset = port.get("offset", 0)
            ports.extend(f"{name}[{offset + i}]" for i in range(width))
    return ports


def check_assignments(package, locates, standards, ports, settings_of):
    errors = []
    used = {}
    bank_standard = {}
    for port in ports:
        pins = locates.get(port, [])
        if len(pins) != 1:
            errors.append(f"{port}: {len(pins)} LOCATE lines, expected exactly one")
            continue
        pin = pins[0]
        if pin not in package.pins:
            errors.append(f"{port}: pin {pin} is not a {PACKAGE} signal pin")
            continue
        if pin in used:
            errors.append(f"{port}: pin {pin} is already taken by {used[pin]}")
        used[pin] = port
        bank = package.bank(pin)
        if bank == 8 or is_configuration(package, pin):
            errors.append(f"{port}: pin {pin} is a configuration pin (bank {bank}, {package.function(pin)})")
        if is_special(package, pin):
            errors.append(f"{port}: pin {pin} is a special pin ({package.function(pin)})")
        if bank not in planned_banks(port):
            errors.append(f"{port}: pin {pin} is in bank {bank}, planned {sorted(planned_banks(port))}")
        if port.startswith("TAP_RXC[") and not is_clock_capable(package, pin):
            errors.append(f"{port}: pin {pin} is not clock capable ({package.function(pin) or 'plain I/O'})")
        if port == "BR_CLK" and not is_pll_input(package, pin):
            errors.append(f"{port}: pin {pin} is not a PLL input")
        if port == "CLK_25M" and not (is_pll_input(package, pin) or is_dedicated_clock(package, pin)):
            errors.append(f"{port}: pin {pin} is neither a PLL input nor a primary clock pin")
        types = standards.get(port, [])
        if len(types) != 1:
            errors.append(f"{port}: {len(types)} IO_TYPE settings, expected exactly one")
            continue
        wanted = STANDARD_OF_BANK.get(bank)
        if types[0] != wanted:
            errors.append(f"{port}: IO_TYPE {types[0]} in bank {bank}, expected {wanted}")
        bank_standard.setdefault(bank, set()).add(types[0])
        if base_name(port) not in PIN_ELECTRICAL:
            errors.append(f"{port}: no electrical plan for {base_name(port)}")
            continue
        given = {}
        for line in settings_of.get(port, []):
            given.update(line)
        planned = electrical(port)["settings"]
        if given != planned:
            shown = " ".join(f"{key}={value}" for key, value in sorted(given.items())) or "none"
            errors.append(f"{port}: settings {shown}, the plan gives "
                          f"{' '.join(f'{key}={value}' for key, value in sorted(planned.items()))}")
    for bank, kinds in sorted(bank_standard.items()):
        if len(kinds) > 1:
            errors.append(f"bank {bank}: mixed I/O standards {sorted(kinds)}")
    for port in sorted(set(locates) - set(ports)):
        errors.append(f"{port}: LOCATE for a port that the design does not have")
    return errors


def check_lpf(package, path, netlist):
    locates, standards, frequencies, settings_of, errors = parse_lpf(path)
    ports = expected_ports()
    if netlist:
        design = netlist_ports(netlist)
        missing = sorted(set(ports) - set(design))
        extra = sorted(set(design) - set(ports))
        errors += [f"{p}: in the pin plan but not a port of the netlist" for p in missing]
        errors += [f"{p}: port of the netlist with no place in the pin plan" for p in extra]
        ports = design
    errors += check_assignments(package, locates, standards, ports, settings_of)
    for port, mhz in PORT_CLOCKS.items():
        if frequencies.get(("PORT", port)) != [mhz]:
            errors.append(f"{port}: FREQUENCY {frequencies.get(('PORT', port))}, expected [{mhz:g}]")
    for net, mhz in NET_CLOCKS.items():
        if frequencies.get(("NET", net)) != [mhz]:
            errors.append(f"net {net}: FREQUENCY {frequencies.get(('NET', net))}, expected [{mhz:g}]")
    return errors, len(ports)


# BOARD TABLE
# The pin table of the board note sits between two comment lines, and only
# the text between them is written or compared.
BOARD_BEGIN = ".. The pin table below is generated by tools/pinplan.py --board. Edit the plan there, not here."
BOARD_END = ".. End of the generated pin table."
VCCIO_OF_STANDARD = {"LVCMOS33": "3.3 V", "LVCMOS25": "2.5 V"}


def board_table(package):
    errors = check_plan(package)
    if errors:
        for error in errors:
            print(f"pinplan: {error}", file=sys.stderr)
        raise SystemExit(1)
    header = ["Port", "Ball", "Bank", "VCCIO", "Standard", "Dir", "Drive", "Slew", "Pull", "Board pull",
              "Termination"]
    rows = []
    for _, port, pin, _, _ in plan():
        plan_of = electrical(port)
        standard = STANDARD_OF_BANK[package.bank(pin)]
        settings = plan_of["settings"]
        rows.append([port, pin, str(package.bank(pin)), VCCIO_OF_STANDARD[standard], standard, plan_of["direction"],
                     f"{settings['DRIVE']} mA" if "DRIVE" in settings else "",
                     settings.get("SLEWRATE", "").lower(), settings["PULLMODE"].lower(), plan_of["board"],
                     plan_of["termination"]])
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        return " ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [BOARD_BEGIN, "", rule, line(header), rule] + [line(row) for row in rows] + [rule, "", BOARD_END]


def board_section(path):
    """Lines before, inside and after the generated block of the board note."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    if lines.count(BOARD_BEGIN) != 1 or lines.count(BOARD_END) != 1:
        raise SystemExit(f"pinplan: {path} must hold the begin and end lines of the pin table once each")
    begin, end = lines.index(BOARD_BEGIN), lines.index(BOARD_END)
    if end < begin:
        raise SystemExit(f"pinplan: the end line of the pin table comes before its begin line in {path}")
    return lines[:begin], lines[begin:end + 1], lines[end + 1:]


def write_board(package, path):
    before, _, after = board_section(path)
    with open(path, "w") as handle:
        handle.write("\n".join(before + board_table(package) + after))


def check_board(package, path):
    _, block, _ = board_section(path)
    wanted = board_table(package)
    if block == wanted:
        print(f"pinplan: PASS, the pin table of {path} is what the plan writes ({len(plan())} pins)")
        return 0
    for number, (have, want) in enumerate(zip(block, wanted)):
        if have != want:
            print(f"pinplan: table line {number + 1} of {path} differs from the plan")
            print(f"  in the note: {have}")
            print(f"  from plan:   {want}")
            break
    else:
        print(f"pinplan: the pin table of {path} has {len(block)} lines, the plan writes {len(wanted)}")
    print(f"pinplan: FAIL, {path} is not what tools/pinplan.py --board writes")
    return 1


# BANK TABLE

def bank_table(package):
    counts = {}
    for pin in package.pins:
        counts[package.bank(pin)] = counts.get(package.bank(pin), 0) + 1
    use = {}
    for _, port, pin, interface, _ in plan():
        use.setdefault(package.bank(pin), []).append(interface)
    print(f"{'bank':>4} {'pins':>4} {'used':>4} {'standard':>9}  use")
    for bank in sorted(counts):
        kinds = sorted(set(use.get(bank, [])))
        print(f"{bank:>4} {counts[bank]:>4} {len(use.get(bank, [])):>4} {STANDARD_OF_BANK[bank]:>9}  "
              f"{', '.join(kinds) if kinds else 'unused'}")
    print(f"total {sum(counts.values())} pins, {len(plan())} used")
    for tap in range(8):
        pin = TAP_PINS[tap][0]
        kind = "dedicated" if is_dedicated_clock(package, pin) else "general routing"
        print(f"TAP_RXC[{tap}] {pin:>4} {package.function(pin):<11} {kind}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--iodb", default=os.environ.get("IPD_IODB", DEFAULT_IODB))
    mode = parser.add_mutually_exclusive_group(required=True)
    mode.add_argument("--lpf", metavar="OUT", help="write the constraint file")
    mode.add_argument("--check", metavar="LPF", help="check a constraint file")
    mode.add_argument("--table", action="store_true", help="print the bank table")
    mode.add_argument("--board", metavar="RST", help="write the pin table into the board note")
    mode.add_argument("--check-board", metavar="RST", help="check the pin table of the board note")
    parser.add_argument("--netlist", help="yosys JSON whose top ports the LPF must cover")
    args = parser.parse_args()

    if not os.path.exists(args.iodb):
        raise SystemExit(f"pinplan: package database {args.iodb} not found")
    package = Package(args.iodb)

    if args.lpf:
        write_lpf(package, args.lpf)
        return 0
    if args.table:
        bank_table(package)
        return 0
    if args.board:
        write_board(package, args.board)
        return 0
    if args.check_board:
        if not os.path.exists(args.check_board):
            raise SystemExit(f"pinplan: board note {args.check_board} not found")
        return check_board(package, args.check_board)

    if args.netlist and not os.path.exists(args.netlist):
        raise SystemExit(f"pinplan: netlist {args.netlist} not found")
    errors, count = check_lpf(package, args.check, args.netlist)
    for error in errors:
        print(f"pinplan: {error}")
    if errors:
        print(f"pinplan: FAIL, {len(errors)} errors in {args.check}")
        return 1
    print(f"pinplan: PASS, {count} ports placed and typed in {args.check}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
