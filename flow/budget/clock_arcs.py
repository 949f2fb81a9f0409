import json
import os


def route_delay(net, user):
    return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))


def parameters(cell):
    found = {}
    for key, value in cell.params:
        found[str(key)] = str(value)
    return found


def port_nets(cell):
    nets = {}
    for port, info in cell.ports:
        if info.net is not None:
            nets[str(port)] = str(info.net.name)
    return nets


# CLOCK INPUTS
# Every pad net that reaches a global buffer or a PLL, with the routed delay
# of each such arc and the loads behind the global buffer.
pads = {}
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_IO" or "O" not in cell.ports or cell.ports["O"].net is None:
        continue
    net = cell.ports["O"].net
    # the wire map iterates in a for statement but not in a comprehension
    wires = []
    for wire, _ in net.wires:
        wires.append(str(wire))
    arcs = []
    for user in net.users:
        kind = str(user.cell.type)
        if kind not in ("DCCA", "EHXPLLL"):
            continue
        arc = {
            "cell": str(user.cell.name),
            "type": kind,
            "port": str(user.port),
            "bel": str(user.cell.bel),
            "delay_ns": route_delay(net, user),
        }
        if kind == "DCCA" and user.cell.ports["CLKO"].net is not None:
            clock_net = user.cell.ports["CLKO"].net
            loads = {}
            delays = []
            for load in clock_net.users:
                key = f"{load.cell.type}.{load.port}"
                loads[key] = loads.get(key, 0) + 1
                delays.append(route_delay(clock_net, load))
            arc["global_net"] = str(clock_net.name)
            arc["global_loads"] = loads
            arc["global_delay_ns"] = [min(delays), max(delays)] if delays else None
        arcs.append(arc)
    if arcs:
        pads[str(name)] = {"net": str(net.name), "bel": str(cell.bel), "wires": sorted(wires), "arcs": arcs}

# DATA INPUTS OF THE I/O CELLS
iologic = {}
for name, cell in ctx.cells:
    if str(cell.type) != "IOLOGIC" or "DI" not in cell.ports or cell.ports["DI"].net is None:
        continue
    net = cell.ports["DI"].net
    clock = cell.ports["CLK"].net if "CLK" in cell.ports else None
    for user in net.users:
        if user.cell.name == cell.name and str(user.port) == "DI":
            iologic[str(name)] = {
                "net": str(net.name),
                "clock": str(clock.name) if clock is not None else None,
                "delay_ns": route_delay(net, user),
            }

# PLLS AND GLOBAL BUFFERS
plls = {}
for name, cell in ctx.cells:
    if str(cell.type) == "EHXPLLL":
        plls[str(name)] = {"parameters": parameters(cell), "ports": port_nets(cell)}

buffers = {}
for name, cell in ctx.cells:
    if str(cell.type) != "DCCA" or cell.ports["CLKO"].net is None or cell.ports["CLKI"].net is None:
        continue
    source = cell.ports["CLKI"].net.driver
    buffers[str(cell.ports["CLKO"].net.name)] = {
        "cell": str(name),
        "source": f"{source.cell.name}.{source.port}" if source.cell is not None else "",
        "source_type": str(source.cell.type) if source.cell is not None else "",
    }


# PINS
# For each pad, what captures its input, what launches its output and which
# registers set its tristate enable, as packed into the I/O cells.
def register_clocks(net, depth):
    """Clock nets of the registers in the logic cone of net, and any other source."""
    clocks, others = set(), set()
    driver = net.driver
    if driver.cell is None:
        return clocks, {"undriven"}
    kind = str(driver.cell.type)
    if kind in ("TRELLIS_FF", "IOLOGIC", "SIOLOGIC"):
        clock = driver.cell.ports["CLK"].net
        clocks.add(str(clock.name) if clock is not None else "none")
    elif kind == "TRELLIS_COMB" and depth > 0:
        for port in ("A", "B", "C", "D"):
            if port in driver.cell.ports and driver.cell.ports[port].net is not None:
                more, other = register_clocks(driver.cell.ports[port].net, depth - 1)
                clocks |= more
                others |= other
    elif str(net.name) not in ("$PACKER_GND_NET", "$PACKER_VCC_NET"):
        others.add(f"{driver.cell.name} ({kind})")
    return clocks, others


pins = {}
for name, cell in ctx.cells:
    if str(cell.type) != "TRELLIS_IO":
        continue
    pin = {"cell": str(name), "bel": str(cell.bel)}
    incoming = cell.ports["O"].net if "O" in cell.ports else None
    if incoming is not None:
        captures, others = [], []
        for user in incoming.users:
            kind = str(user.cell.type)
            if kind in ("IOLOGIC", "SIOLOGIC") and str(user.port) in ("PADDI", "DI"):
                params = parameters(user.cell)
                nets = port_nets(user.cell)
                captures.append({
                    "cell": str(user.cell.name),
                    "mode": params.get("MODE", ""),
                    "delay": int(params.get("DELAY.DEL_VALUE", "0"), 2),
                    "clock": nets.get("CLK"),
                    "rise": nets.get("RXDATA0"),
                    "fall": nets.get("RXDATA1"),
                })
            else:
                others.append(f"{user.cell.name}.{user.port} ({kind})")
        pin["input"] = {"captures": captures, "other_loads": others}
    # a pad driven through its I/O logic takes data on IOLDO and the enable on IOLTO
    outgoing = None
    for port in ("IOLDO", "I"):
        if outgoing is None and port in cell.ports:
            outgoing = cell.ports[port].net
    if outgoing is not None and outgoing.driver.cell is not None:
        driver = outgoing.driver.cell
        kind = str(driver.type)
        launch = {"cell": str(driver.name), "type": kind}
        if kind in ("IOLOGIC", "SIOLOGIC"):
            nets = port_nets(driver)
            params = parameters(driver)
            launch.update({"clock": nets.get("CLK"), "d0": nets.get("TXDATA0"), "d1": nets.get("TXDATA1"),
                           "mode": params.get("MODE", ""), "outreg": params.get("OUTREG.REGSET")})
            if "TXDATA1" in driver.ports and driver.ports["TXDATA1"].net is not None:
                clocks, others = register_clocks(driver.ports["TXDATA1"].net, 0)
                launch.update({"d1_clocks": sorted(clocks), "d1_others": sorted(others)})
        elif kind == "TRELLIS_FF":
            launch["clock"] = port_nets(driver).get("CLK")
        pin["output"] = launch
    enable = None
    for port in ("IOLTO", "T"):
        if enable is None and port in cell.ports:
            enable = cell.ports[port].net
    if enable is not None:
        clocks, others = register_clocks(enable, 3)
        pin["tristate"] = {"net": str(enable.name), "clocks": sorted(clocks), "others": sorted(others)}
        source = enable.driver.cell
        if source is not None and str(source.type) in ("IOLOGIC", "SIOLOGIC"):
            pin["tristate"]["regset"] = parameters(source).get("TSREG.REGSET")
    pad = cell.ports["B"].net if "B" in cell.ports else None
    pins[str(pad.name) if pad is not None else str(name).replace("$tr_io", "")] = pin

with open(os.environ["IPD_CLOCK_ARCS"], "w") as handle:
    json.dump({"pads": pads, "iologic": iologic, "plls": plls, "buffers": buffers, "pins": pins},
              handle, indent=1, sort_keys=True)
