import json
import re
from collections import defaultdict

# Flops that the RTL builds as synchronizers, found by the source line that
# synthesis keeps on every cell.
SYNCHRONIZER_SOURCE = re.compile(r"(^|/)rtl/lib/(sync_bits|reset_sync)\.sv:")

FLOP_DATA_PORTS = ("DI", "M")
FLOP_INPUT_PORTS = ("DI", "M", "CE", "LSR")
LUTRAM_WRITE_PORTS = {"WCK", "WRE", "WAD", "WAD0", "WAD1", "WAD2", "WAD3", "WD", "DI"}
DDR_INPUT_PORTS = {"IDDRX1F": ("RST",), "ODDRX1F": ("D0", "D1", "RST")}


class NetlistError(Exception):
    pass


def load_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise NetlistError(f"cannot read the {what} {path}: {error}")


def is_true(value):
    if isinstance(value, str):
        return value.strip("0") != ""
    return bool(value)


class Netlist:
    """One flattened yosys or nextpnr netlist with its drivers, loads and clock cones."""

    def __init__(self, path):
        self.path = path
        data = load_json(path, "netlist")
        modules = data.get("modules") if isinstance(data, dict) else None
        if not isinstance(modules, dict) or not modules:
            raise NetlistError(f"{path} has no modules")
        tops = [module for module in modules.values() if is_true(module.get("attributes", {}).get("top", 0))]
        if len(tops) != 1:
            tops = [module for module in modules.values()
                    if not is_true(module.get("attributes", {}).get("blackbox", 0)) and module.get("cells")]
        if len(tops) != 1:
            raise NetlistError(f"{path} has no single top module")
        try:
            self.cells = tops[0]["cells"]
            netnames = tops[0]["netnames"]
            self.bit_label = {}
            for name, net in netnames.items():
                bits = net.get("bits", [])
                offset = int(net.get("offset", 0))
                for position, bit in enumerate(bits):
                    label = name if len(bits) == 1 else f"{name}[{offset + position}]"
                    known = self.bit_label.get(bit)
                    if known is None or (len(label), label) < (len(known), known):
                        self.bit_label[bit] = label
            self.driver_of = {}
            self.loads_of = defaultdict(list)
            for cell_name, cell in self.cells.items():
                for port, direction in cell.get("port_directions", {}).items():
                    for bit in cell["connections"].get(port, []):
                        if not isinstance(bit, int):
                            continue
                        if direction == "output":
                            self.driver_of[bit] = (cell_name, port)
                        else:
                            self.loads_of[bit].append((cell_name, port))
        except (KeyError, TypeError, AttributeError, ValueError) as error:
            raise NetlistError(f"{path} cannot be parsed: {error}")
        self.cone_memo = {}

    # NAMES
    def net_name(self, bit):
        return self.bit_label.get(bit, f"bit {bit}")

    def port_bits(self, cell_name, port):
        return [bit for bit in self.cells[cell_name]["connections"].get(port, []) if isinstance(bit, int)]

    def clock_of(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port, [])
        return self.net_name(bits[0]) if bits and isinstance(bits[0], int) else None

    def source_text(self, cell_name):
        # Synthesis often names a flop after the logic it feeds, so its RTL
        # line is matched as well as its name.
        source = self.cells[cell_name].get("attributes", {}).get("src", "").split("|")[0]
        return f"{cell_name} {source}"

    def output_net(self, cell_name):
        cell = self.cells.get(cell_name)
        if not cell:
            return ""
        for port in ("Q", "F", "Z"):
            bits = cell["connections"].get(port, [])
            if bits and isinstance(bits[0], int):
                return self.net_name(bits[0])
        return ""

    # CELL KINDS
    def is_flop(self, cell_name):
        return self.cells[cell_name]["type"] == "TRELLIS_FF"

    def is_lutram(self, cell_name):
        cell = self.cells[cell_name]
        if cell["type"] == "TRELLIS_DPR16X4":
            return True
        return cell["type"] == "TRELLIS_COMB" and cell.get("parameters", {}).get("MODE") == "DPRAM"

    def is_synchronizer_flop(self, cell_name):
        cell = self.cells[cell_name]
        source = cell.get("attributes", {}).get("src", "").split("|")[0]
        return cell["type"] == "TRELLIS_FF" and SYNCHRONIZER_SOURCE.search(source) is not None

    def flop_data_bit(self, cell_name):
        for port in FLOP_DATA_PORTS:
            bits = self.port_bits(cell_name, port)
            if bits:
                return port, bits[0]
        return None, None

    def flop_output_bit(self, cell_name):
        bits = self.port_bits(cell_name, "Q")
        return bits[0] if bits else None

    def synchronizer_file(self, cell_name):
        found = SYNCHRONIZER_SOURCE.search(self.cells[cell_name].get("attributes", {}).get("src", "").split("|")[0])
        return found.group(2) if found else None

    # LAUNCH AND CONES
    def launch(self, cell_name, port):
        """Clock launching the output, 'async' for a pin or PLL lock, '' for logic, 'clock' for a clock output."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        if kind == "TRELLIS_FF":
            return self.clock_of(cell_name, "CLK")
        if kind == "DP16KD":
            # at 36 bits port A only writes, and DOA carries the low half of the port B read
            width = str(cell.get("parameters", {}).get("DATA_WIDTH_B", "0")).strip()
            width = int(width, 2) if len(width) > 8 and set(width) <= {"0", "1"} else int(width)
            if port.startswith("DOA") and width != 36:
                return self.clock_of(cell_name, "CLKA")
            return self.clock_of(cell_name, "CLKB")
        # nextpnr times the input delay output of an I/O cell from its clock, too
        if kind in ("IOLOGIC", "SIOLOGIC") and (port.startswith("RXDATA") or port in ("INFF", "INDD")):
            return self.clock_of(cell_name, "CLK")
        if kind in ("IDDRX1F", "ODDRX1F") and port.startswith("Q"):
            return self.clock_of(cell_name, "SCLK")
        if kind in ("TRELLIS_IO", "EHXPLLL") and port in ("O", "LOCK"):
            return "async"
        if kind in ("DCCA", "EHXPLLL"):
            return "clock"
        return ""

    def sources(self, bit):
        """Set of (clock or 'async', source cell) reaching the net bit."""
        if bit in self.cone_memo:
            return self.cone_memo[bit]
        found = set()
        stack, seen = [bit], {bit}
        while stack:
            current = stack.pop()
            if current in self.cone_memo:
                found |= self.cone_memo[current]
                continue
            if current not in self.driver_of:
                continue
            cell_name, port = self.driver_of[current]
            start = self.launch(cell_name, port)
            if start == "clock":
                continue
            if start:
                found.add((start, cell_name))
                continue
            cell = self.cells[cell_name]
            lutram = self.is_lutram(cell_name)
            if lutram:
                found.add((self.clock_of(cell_name, "WCK"), cell_name))
            for in_port in self.inputs_behind(cell_name, port):
                if lutram and in_port in LUTRAM_WRITE_PORTS:
                    continue
                for next_bit in cell["connections"].get(in_port, []):
                    if isinstance(next_bit, int) and next_bit not in seen:
                        seen.add(next_bit)
                        stack.append(next_bit)
        self.cone_memo[bit] = found
        return found

    def inputs_behind(self, cell_name, port):
        """Inputs that the output port of a logic cell depends on."""
        cell = self.cells[cell_name]
        inputs = [name for name, direction in cell.get("port_directions", {}).items() if direction == "input"]
        # the low sum of a yosys carry cell sees only its own half and the carry in
        if cell["type"] == "CCU2C" and port == "S0":
            return [name for name in inputs if name in ("A0", "B0", "C0", "D0", "CIN")]
        return inputs

    # CLOCKED INPUTS
    def clocked_inputs(self):
        """(cell, port, capture clock) of every input that a clock samples."""
        for cell_name, cell in self.cells.items():
            kind = cell["type"]
            connections = cell["connections"]
            if kind == "TRELLIS_FF":
                clock = self.clock_of(cell_name, "CLK")
                for port in FLOP_INPUT_PORTS:
                    if port in connections:
                        yield cell_name, port, clock
            elif kind == "DP16KD":
                for port, direction in cell.get("port_directions", {}).items():
                    if direction != "input" or port in ("CLKA", "CLKB"):
                        continue
                    side = port.rstrip("0123456789")[-1:]
                    if side in ("A", "B"):
                        yield cell_name, port, self.clock_of(cell_name, "CLK" + side)
            elif self.is_lutram(cell_name):
                clock = self.clock_of(cell_name, "WCK")
                for port in LUTRAM_WRITE_PORTS - {"WCK"}:
                    if port in connections:
                        yield cell_name, port, clock
            elif kind in DDR_INPUT_PORTS:
                clock = self.clock_of(cell_name, "SCLK")
                for port in DDR_INPUT_PORTS[kind]:
                    if port in connections:
                        yield cell_name, port, clock

    def crossing_paths(self):
        """Every path from a flop or RAM of one clock into an input sampled by another."""
        merged = {}
        for cell_name, port, capture in self.clocked_inputs():
            if capture is None:
                continue
            for bit in self.port_bits(cell_name, port):
                cone = self.sources(bit)
                driver = self.driver_of.get(bit, (None, None))[0]
                for clock in {clock for clock, _ in cone}:
                    if clock in ("async", capture) or clock is None:
                        continue
                    key = (cell_name, port, clock)
                    path = merged.setdefault(key, {
                        "from": clock, "to": capture, "cell": cell_name, "port": port, "delay": None,
                        "driver": driver, "net": self.net_name(bit), "sources": set(),
                    })
                    path["sources"] |= {name for source_clock, name in cone if source_clock == clock}
                    if path["driver"] != driver:
                        path["driver"] = None
        paths = list(merged.values())
        for path in paths:
            path["sources"] = sorted(path["sources"])
        return paths

    def reached(self, cell_name, ports=None):
        """(input, port, capture clock) of every sampled input that the outputs of a cell reach through logic."""
        found = []
        stack = []
        for port, direction in self.cells[cell_name].get("port_directions", {}).items():
            if direction == "output" and (ports is None or port in ports):
                stack += self.port_bits(cell_name, port)
        seen = set(stack)
        while stack:
            bit = stack.pop()
            for load, port in self.loads_of.get(bit, []):
                captured = self.sampled_by(load, port)
                if captured is not None:
                    found.append((load, port, captured))
                    continue
                if self.is_flop(load) or self.is_lutram(load) or self.cells[load]["type"] in ("DP16KD", "TRELLIS_IO"):
                    continue
                for out_port, direction in self.cells[load].get("port_directions", {}).items():
                    if direction != "output" or port not in self.inputs_behind(load, out_port):
                        continue
                    for next_bit in self.port_bits(load, out_port):
                        if next_bit not in seen:
                            seen.add(next_bit)
                            stack.append(next_bit)
        return found

    def lutram_reads(self):
        """(LUT RAM cell, write clock, sampled input, port, read clock) of every input that a LUT RAM output reaches."""
        found = []
        for cell_name in self.cells:
            if self.is_lutram(cell_name):
                write_clock = self.clock_of(cell_name, "WCK")
                for load, port, captured in self.reached(cell_name):
                    found.append((cell_name, write_clock, load, port, captured))
        return found

    def sampled_by(self, cell_name, port):
        """Capture clock when the input is sampled by a clock, else None."""
        kind = self.cells[cell_name]["type"]
        if kind == "TRELLIS_FF" and port in FLOP_INPUT_PORTS:
            return self.clock_of(cell_name, "CLK")
        if kind == "DP16KD" and port not in ("CLKA", "CLKB"):
            side = port.rstrip("0123456789")[-1:]
            return self.clock_of(cell_name, "CLK" + side) if side in ("A", "B") else None
        if kind in DDR_INPUT_PORTS and port in DDR_INPUT_PORTS[kind]:
            return self.clock_of(cell_name, "SCLK")
        if self.is_lutram(cell_name) and port in LUTRAM_WRITE_PORTS - {"WCK"}:
            return self.clock_of(cell_name, "WCK")
        return None

    # SYNCHRONIZER CHAINS
    def chain_head(self, cell_name):
        """First flop of the synchronizer chain that holds the flop."""
        current, seen = cell_name, {cell_name}
        while True:
            _, bit = self.flop_data_bit(current)
            driver = self.driver_of.get(bit) if bit is not None else None
            if driver is None or driver[1] != "Q" or driver[0] in seen or not self.next_in_chain(driver[0], current):
                return current
            current = driver[0]
            seen.add(current)

    def next_in_chain(self, cell_name, load):
        return (self.is_synchronizer_flop(load)
                and self.synchronizer_file(load) == self.synchronizer_file(cell_name)
                and self.clock_of(load, "CLK") == self.clock_of(cell_name, "CLK"))

    def chain_from(self, cell_name):
        """Flops of the synchronizer chain from cell_name on, and what sits between them."""
        stages, faults = [cell_name], []
        while True:
            current = stages[-1]
            bit = self.flop_output_bit(current)
            loads = self.loads_of.get(bit, []) if bit is not None else []
            following = [(load, port) for load, port in loads
                         if port in FLOP_DATA_PORTS and load not in stages and self.next_in_chain(current, load)]
            if len(following) > 1:
                faults.append(f"stage {len(stages)} ({current}) feeds {len(following)} synchronizer flops")
                return stages, faults
            if not following:
                behind = self.synchronizer_behind_logic(current, bit)
                if behind:
                    faults.append(f"logic sits between stage {len(stages)} ({current}) and {behind}")
                return stages, faults
            others = [f"{load}.{port}" for load, port in loads if (load, port) != following[0]]
            if others:
                faults.append(f"stage {len(stages)} ({current}) also drives {', '.join(sorted(others))}")
            stages.append(following[0][0])

    def synchronizer_behind_logic(self, cell_name, bit):
        """A synchronizer flop of the same chain that the output reaches through logic, if any."""
        if bit is None:
            return None
        stack, seen = [bit], {bit}
        while stack:
            current = stack.pop()
            for load, port in self.loads_of.get(current, []):
                if self.is_flop(load):
                    if port in FLOP_DATA_PORTS and load != cell_name and self.next_in_chain(cell_name, load):
                        return load
                    continue
                if self.is_lutram(load) or self.cells[load]["type"] in ("DP16KD", "TRELLIS_IO"):
                    continue
                for out_port, direction in self.cells[load].get("port_directions", {}).items():
                    if direction != "output":
                        continue
                    for next_bit in self.port_bits(load, out_port):
                        if next_bit not in seen:
                            seen.add(next_bit)
                            stack.append(next_bit)
        return None


# CROSSING TABLE
class Table:
    """The crossing table: clock names by domain and one row per crossing."""

    KINDS = ("synchronizer", "reset", "handshake", "async_reset", "entry", "no_path")

    def __init__(self, path):
        table = load_json(path, "crossing table")
        try:
            self.clock_rules = [(re.compile(rule["net"]), rule["domain"]) for rule in table["clocks"]]
            self.rows = table["rows"]
            self.lutram_write_to_read = table.get("lutram_write_to_read")
            for row in self.rows:
                row["endpoint_re"] = re.compile(row["endpoint"])
                row["port_re"] = re.compile(row["port"])
                row["source_re"] = re.compile(row["source"])
                row["paths"] = []
                if row["kind"] not in self.KINDS:
                    raise ValueError(f"row {row['row']} has the unknown kind {row['kind']!r}")
                stages = row.get("stages")
                if row["kind"] in ("synchronizer", "reset", "handshake"):
                    if not isinstance(stages, int) or stages < 2:
                        raise ValueError(f"row {row['row']} ends in a synchronizer but states {stages!r} flops")
                elif stages is not None:
                    raise ValueError(f"row {row['row']} is a {row['kind']} row and states flops")
                if row["kind"] == "no_path" and not row.get("no_path"):
                    raise ValueError(f"row {row['row']} has no statement of why no path joins its clocks")
                self.check_bound(row, table["periods_ns"])
        except (KeyError, TypeError, AttributeError, re.error, ValueError) as error:
            raise NetlistError(f"{path}: {error}")
        self.unknown_clocks = set()

    @staticmethod
    def check_bound(row, periods):
        """A synchronized code or held word must settle within one destination period, and a code
        also within the shortest time between two of its changes at the source."""
        bound = row.get("bound_ns")
        if bound is None or row["kind"] not in ("synchronizer", "handshake"):
            return
        limits = {f"the {end} period": periods[end] for _, end in row["pairs"]}
        if row["kind"] == "synchronizer":
            if "source_step_ns" not in row:
                raise ValueError(f"row {row['row']} bounds a synchronizer and gives no source_step_ns")
            step = row["source_step_ns"]
            if step is None:
                if not row.get("step_note"):
                    raise ValueError(f"row {row['row']} gives no source step and no step_note saying why")
            else:
                limits["the source step"] = step
        name, limit = min(limits.items(), key=lambda item: item[1])
        if bound > limit:
            raise ValueError(f"row {row['row']} bounds its delay at {bound:.1f} ns, which is longer than "
                             f"{name}, {limit:.1f} ns")

    def domain_of(self, clock):
        for pattern, domain in self.clock_rules:
            found = pattern.match(clock)
            if found:
                return domain.format(*found.groups())
        self.unknown_clocks.add(clock)
        return clock

    def classify(self, paths, netlist):
        """Puts every path on the first row that matches it, and returns the rest."""
        unmatched = []
        for path in paths:
            path["from_domain"] = self.domain_of(path["from"])
            path["to_domain"] = self.domain_of(path["to"])
            taps = {tap_of(text) for text in [path["from_domain"], path["to_domain"], path["cell"]] + path["sources"]}
            taps.discard(None)
            for row in self.rows:
                if not any(domain_matches(a, path["from_domain"]) and domain_matches(b, path["to_domain"])
                           for a, b in row["pairs"]):
                    continue
                if not (row["endpoint_re"].search(netlist.source_text(path["cell"])) and row["port_re"].search(path["port"])):
                    continue
                if not path["sources"] or not all(row["source_re"].search(netlist.source_text(name)) for name in path["sources"]):
                    continue
                if row["direct"] and path["sources"] != [path["driver"]]:
                    continue
                if len(taps) > 1:
                    continue
                row["paths"].append(path)
                break
            else:
                unmatched.append(path)
        return unmatched


def domain_matches(pattern, domain):
    return re.fullmatch(re.escape(pattern).replace(r"\[n\]", r"\[\d+\]"), domain) is not None


def generic(domain):
    return re.sub(r"\[\d+\]", "[n]", domain)


def tap_of(text):
    found = re.search(r"(?:tap_port|rx_clk)\[(\d+)\]", text)
    return found.group(1) if found else None


# ROW CHECKS SHARED BY BOTH NETLISTS
def check_stages(row, netlist):
    """Chains of a synchronizer row: (first-to-second stage pairs, faults)."""
    faults, pairs, heads = [], set(), set()
    stated = row["stages"]
    # The request level of a handshake may reach the other clock only through its
    # synchronizer, so a held-data flop that sees it takes the data unsynchronized.
    requests = {name for path in row["paths"] if netlist.is_synchronizer_flop(path["cell"])
                for name in path["sources"]}
    for path in row["paths"]:
        cell_name = path["cell"]
        if not netlist.is_synchronizer_flop(cell_name):
            if row["kind"] == "handshake" and path["port"] in FLOP_DATA_PORTS + ("CE",):
                bypass = sorted(requests & set(path["sources"]))
                if bypass:
                    faults.append(f"{cell_name}.{path['port']} takes the held data on {', '.join(bypass)} "
                                  f"without its synchronizer")
                continue  # held data of the handshake
            faults.append(f"{cell_name}.{path['port']} takes the crossing outside any synchronizer")
            continue
        if row["kind"] == "reset":
            if path["port"] != "LSR":
                faults.append(f"{cell_name}.{path['port']} takes a reset crossing at a data input")
                continue
            heads.add(netlist.chain_head(cell_name))
        elif path["port"] in FLOP_DATA_PORTS:
            heads.add(cell_name)
        else:
            faults.append(f"{cell_name}.{path['port']} takes the crossing at its {path['port']} input")
    if not heads:
        faults.append("no synchronizer chain takes this crossing")
    counts = defaultdict(int)
    for head in sorted(heads):
        stages, chain_faults = netlist.chain_from(head)
        faults += chain_faults
        counts[len(stages)] += 1
        if len(stages) != stated:
            faults.append(f"{head} heads a chain of {len(stages)} flop{'s' if len(stages) != 1 else ''}, "
                          f"the row states {stated}")
        if len(stages) >= 2:
            pairs.add((stages[0], stages[1]))
    return heads, counts, pairs, faults


def check_no_path(row, netlist, table):
    """Checks that the block RAMs of a no-path row keep each clock on its own port: (RAM count, faults)."""
    faults = []
    rams = sorted(name for name, cell in netlist.cells.items()
                  if cell["type"] == "DP16KD" and row["endpoint_re"].search(netlist.source_text(name)))
    if not rams:
        return 0, ["no block RAM of this row is in the netlist, so its statement cannot be checked"]
    wanted = {frozenset(pair) for pair in row["pairs"]}
    for ram in rams:
        side_clock = {side: netlist.clock_of(ram, "CLK" + side) for side in ("A", "B")}
        domains = frozenset(generic(table.domain_of(clock)) for clock in side_clock.values() if clock)
        if domains not in wanted:
            faults.append(f"{ram} runs on {', '.join(sorted(domains))}, not on the clocks of the row")
            continue
        cell = netlist.cells[ram]
        for port, direction in cell.get("port_directions", {}).items():
            if direction != "input" or port in ("CLKA", "CLKB"):
                continue
            side = port.rstrip("0123456789")[-1:]
            if side not in ("A", "B"):
                continue
            for bit in netlist.port_bits(ram, port):
                foreign = {clock for clock, _ in netlist.sources(bit)} - {side_clock[side], "async", None}
                if foreign:
                    faults.append(f"{ram}.{port} on the {side_clock[side]} port sees {', '.join(sorted(foreign))}")
        for out_port, direction in cell["port_directions"].items():
            if direction != "output":
                continue
            launched = netlist.launch(ram, out_port)
            for load, port, captured in netlist.reached(ram, [out_port]):
                if captured != launched:
                    faults.append(f"{ram}.{out_port} on {launched} reaches {load}.{port} on {captured}")
    return len(rams), faults

