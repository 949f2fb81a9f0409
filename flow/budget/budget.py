#!/usr/bin/env python3
import argparse
import glob
import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
TRELLIS_TIMING = "/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json"
DEVICE = ["--85k", "--package", "CABGA381", "--speed", "8"]

TAPS = 8
PCLKT_TAPS = (0, 1, 4, 5)
CORNERS = ("slow", "fast")
EDGES = ("rise", "fall")

# PLLS
# input port and MHz, output pin to clock and MHz, the figure that fixes the
# VCO, and whether training steps an output at run time
PLL_PLAN = {
    "core_pll": {"input": ("CLK_25M", 25.0), "vco": ("sdram", "vco"), "dynamic_phase": True,
                 "outputs": {"CLKOP": ("clk_time", 125.0), "CLKOS": ("clk_core", 50.0),
                             "CLKOS2": ("clk_read", 125.0)}},
    "bridge_pll": {"input": ("BR_CLK", 100.0), "vco": ("bridge", "vco"), "dynamic_phase": False,
                   "outputs": {"CLKOP": ("clk_bridge", 100.0)}},
}
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")
DYNAMIC_PHASE_SELECT = "01"  # PHASESEL1, PHASESEL0 for CLKOS2; 00 is CLKOS, 10 CLKOS3, 11 CLKOP

# modules elaborated as black boxes; the I/O cells sit outside them
BLACKBOXED = ("tap_shell", "ipd_subsystem", "host_shell", "trace_capture")


class Failures(list):
    def add(self, text):
        self.append(text)
        print(f"FAIL: {text}")


# FIGURES

class Figures:
    def __init__(self, path):
        with open(path) as handle:
            self.data = json.load(handle)
        self.scale = 1.0

    def entry(self, group, name):
        return self.data[group][name]

    def span(self, group, name, scaled=False):
        entry = self.entry(group, name)
        factor = self.scale if scaled else 1.0
        return entry["min"] * factor, entry["max"] * factor

    def low(self, group, name, scaled=False):
        return self.span(group, name, scaled)[0]

    def high(self, group, name, scaled=False):
        return self.span(group, name, scaled)[1]

    def corner(self, corner):
        self.scale = 1.0 if corner == "slow" else self.low("device", "fast_corner_scale")

    def gr_routes(self, tap):
        taps = self.data["routed"]["gr_pclk_route"]["taps"]
        if str(tap) not in taps:
            return None
        return tuple(taps[str(tap)])

    def rows(self):
        for group, entries in self.data.items():
            for name, entry in entries.items():
                yield group, name, entry


def derate(span, ocv):
    return span[0] * (1.0 - ocv), span[1] * (1.0 + ocv)


def step_span(figures, steps):
    low, high = figures.span("device", "delayg_step")
    return (steps * low, steps * high) if steps >= 0 else (steps * high, steps * low)


class Budget:
    """Terms of one interface path. Each adds to the setup slack and to the hold slack."""

    def __init__(self, title):
        self.title = title
        self.rows = []

    def add(self, term, setup, hold, *keys):
        self.rows.append((term, setup, hold, keys))

    @property
    def setup(self):
        return sum(row[1] for row in self.rows)

    @property
    def hold(self):
        return sum(row[2] for row in self.rows)

    def show(self, figures):
        print(self.title)
        for term, setup, hold, keys in self.rows:
            assumed = any(figures.data[group][name].get("assumed") for group, name in keys)
            print(f"  {term:<52}{setup:>8.3f}{hold:>8.3f}  {'assumed' if assumed else ''}")
        print(f"  {'slack':<52}{self.setup:>8.3f}{self.hold:>8.3f}")


def worst_of(budgets):
    return min(budget.setup for budget in budgets), min(budget.hold for budget in budgets)


# TAPS
# Each term says how much later the IDDRX1F sees the RXC edge against the
# data than the pins do, with its sign for setup and for hold.

def tap_budget(figures, route, steps, corner, edge):
    figures.corner(corner)
    budget = Budget(f"tap, route {route:.3f} ns, {steps} steps, {corner} corner, {edge} edge")
    skew = figures.span("rgmii", "phy_data_skew")
    delay = figures.span("rgmii", "phy_clock_delay")
    half = figures.low("rgmii", "half_period")
    budget.add("PHY data valid before and after RXC", delay[0] - skew[1], half - delay[1] + skew[0],
               ("rgmii", "phy_data_skew"), ("rgmii", "phy_clock_delay"))
    board = figures.high("rgmii", "board_skew")
    budget.add("board, RXD and RX_CTL against RXC", -board, -board, ("rgmii", "board_skew"))
    buffer = figures.span("device", "lvcmos25_input", scaled=True)
    budget.add("input buffers, RXC against RXD", buffer[0] - buffer[1], buffer[0] - buffer[1],
               ("device", "lvcmos25_input"))
    ocv = figures.low("device", "on_chip_variation")
    excess = (route - figures.low("device", "pclkt_route")) * figures.scale
    budget.add("RXC pad to DCC, beyond a PCLKT route", excess * (1 - ocv), 0.0 - excess * (1 + ocv),
               ("device", "pclkt_route"), ("routed", "gr_pclk_route"))
    # one step size for both rows, the one that hurts each check
    preset = figures.low("device", "sclk_centered_preset")
    step_low, step_high = figures.span("device", "delayg_step")
    setup_step = step_low if preset >= steps else step_high
    hold_step = step_high if preset >= steps else step_low
    budget.add(f"primary clock tree, as the {preset:.0f}-step preset", preset * setup_step, -preset * hold_step,
               ("device", "sclk_centered_preset"), ("device", "delayg_step"))
    budget.add(f"DELAYG, {steps} steps", -steps * setup_step, steps * hold_step, ("device", "delayg_step"))
    residual = figures.span("device", "preset_residual")
    budget.add("preset residual", residual[0], -residual[1], ("device", "preset_residual"))
    if edge == "fall":
        distortion = figures.span("device", "duty_cycle_distortion")
        budget.add("falling edge distortion", distortion[0], -distortion[1], ("device", "duty_cycle_distortion"))
    budget.add("PLL phase and jitter (no PLL on RXC)", 0.0, 0.0)
    budget.add("IDDRX1F setup and hold", -figures.high("device", "iddrx1f_setup"),
               -figures.high("device", "iddrx1f_hold"), ("device", "iddrx1f_setup"), ("device", "iddrx1f_hold"))
    figures.corner("slow")
    return budget


def tap_budgets(figures, routes, steps):
    return [tap_budget(figures, route, steps, corner, edge)
            for route in routes for corner in CORNERS for edge in EDGES]


def tap_worst(figures, routes, steps):
    return worst_of(tap_budgets(figures, routes, steps))


def derive_steps(worst, limit):
    """Step count with the largest smaller slack, then the most even split."""
    best = None
    for steps in range(int(limit) + 1):
        setup, hold = worst(steps)
        key = (round(min(setup, hold), 6), -abs(setup - hold))
        if best is None or key > best[0]:
            best = (key, steps, setup, hold)
    return best[1], best[2], best[3]


def tap_routes(figures, tap):
    if tap in PCLKT_TAPS:
        return (figures.low("device", "pclkt_route"),) * 2
    return figures.gr_routes(tap)


def derive_taps(figures):
    derived = {}
    for tap in range(TAPS):
        routes = tap_routes(figures, tap)
        if routes is None:
            derived[tap] = None
            continue
        steps, setup, hold = derive_steps(lambda count: tap_worst(figures, routes, count),
                                          figures.high("device", "delayg_range"))
        derived[tap] = {"steps": steps, "routes": routes, "setup": setup, "hold": hold}
    return derived


# BRIDGE
# Times are taken from the CLK edge at the bridge's own pin. BR_CLK reaches
# the bridge PLL, whose feedback is the global bridge clock, so the I/O cells
# see the clock as it arrives at the PLL input, give or take the tree offset.

def bridge_clock_rows(budget, figures, pll_route, sign):
    """Clock terms; sign is +1 where a later clock helps setup, -1 where it hurts."""
    ocv = figures.low("device", "on_chip_variation")
    buffer = figures.span("device", "lvcmos33_input", scaled=True)
    route = pll_route * figures.scale
    on_chip = derate((buffer[0] + route, buffer[1] + route), ocv)
    parts = [("CLK trace", figures.span("bridge", "clock_flight"), ("bridge", "clock_flight")),
             ("BR_CLK buffer and route to the PLL", on_chip, ("device", "lvcmos33_input")),
             ("primary tree against the PLL feedback", figures.span("device", "feedback_tree_offset"),
              ("device", "feedback_tree_offset")),
             ("PLL static phase", figures.span("device", "pll_static_phase"), ("device", "pll_static_phase")),
             ("PLL jitter", figures.span("device", "pll_jitter"), ("device", "pll_jitter"))]
    for term, span, key in parts:
        if sign > 0:
            budget.add(term, span[0], -span[1], key)
        else:
            budget.add(term, -span[1], span[0], key)


def bridge_input_rows(budget, figures, ocv):
    """The rows from the bridge's launch to the I/O cell input, common to every inbound capture."""
    budget.add("CLK period", figures.low("bridge", "period"), 0.0, ("bridge", "period"))
    output = figures.span("bridge", "output_delay")
    budget.add("bridge output delay", -output[1], output[0], ("bridge", "output_delay"))
    flight = figures.span("bridge", "data_flight")
    budget.add("data trace", -flight[1], flight[0], ("bridge", "data_flight"))
    buffer = figures.span("device", "lvcmos33_input", scaled=True)
    inside = figures.span("device", "io_data_path", scaled=True)
    path = derate((buffer[0] + inside[0], buffer[1] + inside[1]), ocv)
    budget.add("input buffer and I/O cell path", -path[1], path[0],
               ("device", "lvcmos33_input"), ("device", "io_data_path"))


def launch_span(figures, cells, ocv):
    """Clock to pad through the output buffer, over every launch cell named."""
    buffer = figures.span("device", "lvcmos33_output", scaled=True)
    spans = [figures.span("device", cell, scaled=True) for cell in cells]
    return derate((min(span[0] for span in spans) + buffer[0], max(span[1] for span in spans) + buffer[1]), ocv)


def bridge_budgets(figures, steps, pll_route, corner):
    figures.corner(corner)
    ocv = figures.low("device", "on_chip_variation")
    period = figures.low("bridge", "period")

    # bridge to image, captured by an IDDRX1F behind a DELAYG
    inbound = Budget(f"bridge to image, {steps} DELAYG steps, {corner} corner")
    bridge_input_rows(inbound, figures, ocv)
    delay = step_span(figures, steps)
    inbound.add(f"DELAYG, {steps} steps", -delay[1], delay[0], ("device", "delayg_step"))
    bridge_clock_rows(inbound, figures, pll_route, +1)
    inbound.add("IDDRX1F setup and hold", -figures.high("device", "iddrx1f_setup"),
                -figures.high("device", "iddrx1f_hold"), ("device", "iddrx1f_setup"), ("device", "iddrx1f_hold"))

    # image to bridge, DATA and BE from ODDRX1F cells with both data inputs
    # equal and the strobes from output registers, so the slower cell sets
    # setup and the faster one hold
    outbound = Budget(f"image to bridge, {corner} corner")
    outbound.add("CLK period", period, 0.0, ("bridge", "period"))
    bridge_clock_rows(outbound, figures, pll_route, -1)
    launch = launch_span(figures, ("oddrx1f_clock_to_out", "oreg_clock_to_out"), ocv)
    outbound.add("ODDRX1F or output register, output buffer", -launch[1], launch[0],
                 ("device", "oddrx1f_clock_to_out"), ("device", "oreg_clock_to_out"), ("device", "lvcmos33_output"))
    flight = figures.span("bridge", "data_flight")
    outbound.add("data trace", -flight[1], flight[0], ("bridge", "data_flight"))
    outbound.add("bridge setup and hold", -figures.high("bridge", "input_setup"),
                 -figures.high("bridge", "input_hold"), ("bridge", "input_setup"), ("bridge", "input_hold"))
    figures.corner("slow")
    return inbound, outbound


def bridge_worst(figures, steps, pll_route):
    budgets = [bridge_budgets(figures, steps, pll_route, corner) for corner in CORNERS]
    inbound = worst_of([pair[0] for pair in budgets])
    outbound = worst_of([pair[1] for pair in budgets])
    return {"input setup": inbound[0], "input hold": inbound[1],
            "output setup": outbound[0], "output hold": outbound[1]}


def derive_bridge(figures):
    route = figures.low("device", "pll_input_route")

    def worst(steps):
        slack = bridge_worst(figures, steps, route)
        return slack["input setup"], slack["input hold"]
    return derive_steps(worst, figures.high("device", "delayg_range"))[0]


# Another way to capture: no DELAYG, and a second output of the bridge PLL,
# shifted by whole eighths of the VCO period, clocks the IDDRX1F cells. That
# output reaches the I/O cells on a global of its own, while the feedback runs
# on the clk_bridge global, so the skew between two globals enters as well.

def bridge_phase_budget(figures, shift, pll_route, corner):
    """Inbound budget with the capture edge shift ns after the zero-delay edge."""
    figures.corner(corner)
    ocv = figures.low("device", "on_chip_variation")
    budget = Budget(f"bridge to image, capture clock shifted {shift:.3f} ns, {corner} corner")
    bridge_input_rows(budget, figures, ocv)
    bridge_clock_rows(budget, figures, pll_route, +1)
    skew = figures.span("device", "global_skew")
    budget.add("capture global against the feedback global", skew[0], -skew[1], ("device", "global_skew"))
    budget.add("capture clock phase", shift, -shift, ("bridge", "vco"))
    budget.add("IDDRX1F setup and hold", -figures.high("device", "iddrx1f_setup"),
               -figures.high("device", "iddrx1f_hold"), ("device", "iddrx1f_setup"), ("device", "iddrx1f_hold"))
    figures.corner("slow")
    return budget


def derive_bridge_phase(figures):
    """Best shift in eighths of the bridge VCO period, and its worst slacks over both corners."""
    step = 1000.0 / figures.high("bridge", "vco") / 8
    period = figures.low("bridge", "period")
    route = figures.low("device", "pll_input_route")
    best = None
    for eighths in range(-int(period / step), 1):
        setup, hold = worst_of([bridge_phase_budget(figures, eighths * step, route, corner) for corner in CORNERS])
        key = (round(min(setup, hold), 6), -abs(setup - hold))
        if best is None or key > best[0]:
            best = (key, eighths, setup, hold)
    return best[1], best[1] * step, best[2], best[3]


# SDRAM
# Every SDRAM pin has its own I/O cell on clk_time. SD_CLK is an ODDRX1F with
# D0 = 0 and D1 = the run flag, so it rises at the falling edge of clk_time, and
# the commands, launched by output registers at the rising edge, meet it half a
# cycle on. Times are taken from a rising clk_time edge at the SD_CLK I/O cell.

def sdram_launch(figures, cell="oddrx1f_clock_to_out"):
    return launch_span(figures, (cell,), figures.low("device", "on_chip_variation"))


def sdram_write_budget(figures, corner):
    figures.corner(corner)
    budget = Budget(f"image to SDRAM, {corner} corner")
    half = figures.low("sdram", "period") / 2
    budget.add("half a clk_time cycle to the SD_CLK edge", half, half, ("sdram", "period"))
    distortion = figures.span("device", "duty_cycle_distortion")
    budget.add("falling edge distortion", distortion[0], -distortion[1], ("device", "duty_cycle_distortion"))
    jitter = figures.span("device", "pll_jitter")
    budget.add("PLL jitter", jitter[0], -jitter[1], ("device", "pll_jitter"))
    clock = sdram_launch(figures)
    data = sdram_launch(figures, "oreg_clock_to_out")
    budget.add("SD_CLK ODDRX1F against output registers", clock[0] - data[1], data[0] - clock[1],
               ("device", "oddrx1f_clock_to_out"), ("device", "oreg_clock_to_out"), ("device", "lvcmos33_output"))
    skew = figures.span("device", "io_clock_skew")
    budget.add("clk_time skew between I/O cells", -skew[1], skew[0], ("device", "io_clock_skew"))
    mismatch = figures.span("sdram", "trace_mismatch")
    budget.add("trace mismatch", -mismatch[1], mismatch[0], ("sdram", "trace_mismatch"))
    budget.add("SDRAM setup and hold", -figures.high("sdram", "input_setup"), -figures.high("sdram", "input_hold"),
               ("sdram", "input_setup"), ("sdram", "input_hold"))
    figures.corner("slow")
    return budget


# An I/O cell has one clock for its input and output registers, and the DQ
# cells capture on clk_read, so the write data leaves fabric flops on
# clk_time. Their routed arrival at the pad, from the nextpnr report, enters
# here in place of the ODDRX1F.

def sdram_dq_write_budget(figures, arrival, corner):
    """Write data against SD_CLK; arrival is the routed flop clock to pad input span at speed grade 8."""
    figures.corner(corner)
    ocv = figures.low("device", "on_chip_variation")
    budget = Budget(f"image to SDRAM, DQ from fabric flops, arrival {arrival[0]:.3f} to {arrival[1]:.3f} ns, "
                    f"{corner} corner")
    half = figures.low("sdram", "period") / 2
    budget.add("half a clk_time cycle to the SD_CLK edge", half, half, ("sdram", "period"))
    distortion = figures.span("device", "duty_cycle_distortion")
    budget.add("falling edge distortion", distortion[0], -distortion[1], ("device", "duty_cycle_distortion"))
    jitter = figures.span("device", "pll_jitter")
    budget.add("PLL jitter", jitter[0], -jitter[1], ("device", "pll_jitter"))
    clock = sdram_launch(figures)
    budget.add("SD_CLK ODDRX1F and output buffer", clock[0], -clock[1],
               ("device", "oddrx1f_clock_to_out"), ("device", "lvcmos33_output"))
    buffer = figures.span("device", "lvcmos33_output", scaled=True)
    data = derate((arrival[0] * figures.scale + buffer[0], arrival[1] * figures.scale + buffer[1]), ocv)
    budget.add("DQ flop to pad, routed, and output buffer", -data[1], data[0], ("device", "lvcmos33_output"))
    skew = figures.span("device", "fabric_clock_skew")
    budget.add("clk_time skew, fabric flop against I/O cell", -skew[1], skew[0], ("device", "fabric_clock_skew"))
    mismatch = figures.span("sdram", "trace_mismatch")
    budget.add("trace mismatch", -mismatch[1], mismatch[0], ("sdram", "trace_mismatch"))
    budget.add("SDRAM setup and hold", -figures.high("sdram", "input_setup"), -figures.high("sdram", "input_hold"),
               ("sdram", "input_setup"), ("sdram", "input_hold"))
    figures.corner("slow")
    return budget


def sdram_dq_write_worst(figures, arrival):
    return worst_of([sdram_dq_write_budget(figures, arrival, corner) for corner in CORNERS])


def sdram_dq_arrival_range(figures):
    """Routed arrivals, at speed grade 8, for which the DQ write closes at both corners."""
    closing = [step * 0.005 for step in range(0, 1601)
               if min(sdram_dq_write_worst(figures, (step * 0.005, step * 0.005))) >= 0]
    return (closing[0], closing[-1]) if closing else None


def sdram_read_window(figures, capture, corner):
    """Read data arrival and end against the clk_time edge before the launching SD_CLK edge."""
    figures.corner(corner)
    ocv = figures.low("device", "on_chip_variation")
    period = figures.low("sdram", "period")
    launch = sdram_launch(figures)
    distortion = figures.span("device", "duty_cycle_distortion")
    jitter = figures.span("device", "pll_jitter")
    flight = figures.span("sdram", "clock_flight")
    mismatch = figures.span("sdram", "trace_mismatch")
    buffer = figures.span("device", "lvcmos33_input", scaled=True)
    inside = figures.span("device", "io_data_path", scaled=True)
    path = derate((buffer[0] + inside[0], buffer[1] + inside[1]), ocv)
    arrive = (period / 2 + distortion[1] + jitter[1] + launch[1] + flight[1] + figures.high("sdram", "access_time")
              + flight[1] + mismatch[1] + path[1])
    leave = (period / 2 + distortion[0] + jitter[0] + launch[0] + flight[0] + period
             + figures.low("sdram", "output_hold") + flight[0] + mismatch[0] + path[0])
    spread = [figures.span("device", "io_clock_skew"), figures.span("device", "global_skew"),
              figures.span("device", "pll_static_phase"), figures.span("device", "pll_jitter")]
    setup = capture + sum(part[0] for part in spread) - arrive - figures.high("device", "iddrx1f_setup")
    hold = leave - capture - sum(part[1] for part in spread) - figures.high("device", "iddrx1f_hold")
    figures.corner("slow")
    return setup, hold


def derive_sdram(figures):
    """Best fixed read clock delay, in steps of an eighth of the VCO period."""
    step = 1000.0 / figures.high("sdram", "vco") / 8
    period = figures.low("sdram", "period")
    best = None
    for index in range(int(period / step), int(3 * period / step)):
        capture = index * step
        setup, hold = worst_of_pairs([sdram_read_window(figures, capture, corner) for corner in CORNERS])
        key = (round(min(setup, hold), 6), -abs(setup - hold))
        if best is None or key > best[0]:
            best = (key, capture, setup, hold)
    return best[1], best[2], best[3]


def worst_of_pairs(pairs):
    return min(pair[0] for pair in pairs), min(pair[1] for pair in pairs)


def sdram_trained_budget(figures, corner, flight, run="odd"):
    """Read window of one die and one board, with the read clock trained to its centre."""
    figures.corner(corner)
    ocv = figures.low("device", "on_chip_variation")
    period = figures.low("sdram", "period")
    budget = Budget(f"SDRAM to image, trained read clock, {run} run of passing phases, {corner} corner, "
                    f"SD_CLK trace {flight:.2f} ns")
    budget.add("data valid at the SDRAM, one cycle + tOH - tAC",
               (period + figures.low("sdram", "output_hold") - figures.high("sdram", "access_time")) / 2,
               (period + figures.low("sdram", "output_hold") - figures.high("sdram", "access_time")) / 2,
               ("sdram", "output_hold"), ("sdram", "access_time"))
    launch = sdram_launch(figures)
    distortion = figures.span("device", "duty_cycle_distortion")
    jitter = figures.span("device", "pll_jitter")
    spread = (launch[1] - launch[0]) + (distortion[1] - distortion[0]) + (jitter[1] - jitter[0])
    budget.add("SD_CLK launch spread", -spread / 2, -spread / 2, ("device", "oddrx1f_clock_to_out"),
               ("device", "lvcmos33_output"), ("device", "duty_cycle_distortion"), ("device", "pll_jitter"))
    mismatch = figures.span("sdram", "trace_mismatch")
    budget.add("trace mismatch between DQ bits", -(mismatch[1] - mismatch[0]) / 2, -(mismatch[1] - mismatch[0]) / 2,
               ("sdram", "trace_mismatch"))
    buffer = figures.span("device", "lvcmos33_input", scaled=True)
    inside = figures.span("device", "io_data_path", scaled=True)
    path = derate((buffer[0] + inside[0], buffer[1] + inside[1]), ocv)
    budget.add("input buffer and I/O cell path spread", -(path[1] - path[0]) / 2, -(path[1] - path[0]) / 2,
               ("device", "lvcmos33_input"), ("device", "io_data_path"))
    skew = figures.high("device", "io_clock_skew")
    budget.add("read clock skew between I/O cells", -skew, -skew, ("device", "io_clock_skew"))
    budget.add("read clock jitter", -jitter[1], -jitter[1], ("device", "pll_jitter"))
    drift = figures.high("device", "training_drift")
    budget.add("drift after training", -drift, -drift, ("device", "training_drift"))
    step = 1000.0 / figures.high("sdram", "vco") / 8
    budget.add("phase step of the read clock, half", -step / 2, -step / 2, ("sdram", "vco"))
    budget.add("IDDRX1F setup and hold", -figures.high("device", "iddrx1f_setup"),
               -figures.high("device", "iddrx1f_hold"), ("device", "iddrx1f_setup"), ("device", "iddrx1f_hold"))
    # the trained clock sits in the middle, so each side gets half the margin left
    split = (budget.setup - budget.hold) / 2
    budget.add("centring by training", -split, split)
    # Training takes the later middle phase of an even run, so the phase may lie a whole
    # step from the middle of the eye. The second half step is taken on both sides.
    if run == "even":
        budget.add("even run, the other half of the phase step", -step / 2, -step / 2, ("sdram", "vco"))
    figures.corner("slow")
    return budget


SDRAM_RUNS = ("odd", "even")


def sdram_trained_budgets(figures, run="odd"):
    return [sdram_trained_budget(figures, corner, flight, run)
            for corner in CORNERS for flight in figures.span("sdram", "clock_flight")]


def sdram_read_worst(figures):
    """Worst setup and hold of the trained read over both corners and traces, for each run and for both."""
    slacks = {run: worst_of(sdram_trained_budgets(figures, run)) for run in SDRAM_RUNS}
    slacks["both"] = (min(slacks[run][0] for run in SDRAM_RUNS), min(slacks[run][1] for run in SDRAM_RUNS))
    return slacks


def check_sdram_read(figures, failures):
    slacks = sdram_read_worst(figures)
    for run in SDRAM_RUNS:
        print(f"  sdram: trained read, {run} run of passing phases, setup {slacks[run][0]:.3f} ns, "
              f"hold {slacks[run][1]:.3f} ns")
    setup, hold = slacks["both"]
    if min(setup, hold) < 0:
        failures.add(f"sdram: trained read slack, worse of odd and even runs, setup {setup:.3f} ns, "
                     f"hold {hold:.3f} ns")


def sdram_phase(figures, capture):
    """CPHASE offset and FPHASE of the read clock for a delay of capture mod period."""
    vco_period = 1000.0 / figures.high("sdram", "vco")
    shift = round((capture % figures.low("sdram", "period")) / vco_period * 8)
    return shift // 8, shift % 8


# TABLES

def print_figures(figures):
    print("FIGURES")
    print(f"{'group':<8}{'figure':<24}{'min':>9}{'max':>9}  {'assumed':<8} source")
    for group, name, entry in figures.rows():
        if "min" not in entry:
            continue
        print(f"{group:<8}{name:<24}{entry['min']:>9.3f}{entry['max']:>9.3f}  "
              f"{'yes' if entry['assumed'] else 'no':<8} {entry['source']}")
    print()


def binding(budgets):
    return min(budgets, key=lambda budget: min(budget.setup, budget.hold))


def print_taps(figures, derived):
    print("TAPS")
    print(f"{'tap':<5}{'clock pin':<10}{'routed ns':>16}{'steps':>7}{'setup ns':>10}{'hold ns':>9}")
    for tap in range(TAPS):
        entry = derived[tap]
        kind = "PCLKT" if tap in PCLKT_TAPS else "GR_PCLK"
        if entry is None:
            print(f"{tap:<5}{kind:<10}{'no routed figure':>16}")
            continue
        routes = entry["routes"]
        print(f"{tap:<5}{kind:<10}{routes[0]:>7.3f} to {routes[1]:<5.3f}{entry['steps']:>7}"
              f"{entry['setup']:>10.3f}{entry['hold']:>9.3f}")
    print()
    for tap in (0, 2):
        if derived[tap] is not None:
            binding(tap_budgets(figures, derived[tap]["routes"], derived[tap]["steps"])).show(figures)
    print()


def print_bridge(figures, steps):
    route = figures.low("device", "pll_input_route")
    print(f"BRIDGE: inputs behind {steps} DELAYG steps into an IDDRX1F, DATA and BE from ODDRX1F cells, "
          "strobes from output registers")
    pairs = [bridge_budgets(figures, steps, route, corner) for corner in CORNERS]
    binding([pair[0] for pair in pairs]).show(figures)
    binding([pair[1] for pair in pairs]).show(figures)
    print_slacks("  worst of both corners", bridge_worst(figures, steps, route))
    closing = [count for count in range(int(figures.high("device", "delayg_range")) + 1)
               if min(bridge_worst(figures, count, route)["input setup"],
                      bridge_worst(figures, count, route)["input hold"]) >= 0]
    print(f"  the inputs close for {closing[0]} to {closing[-1]} DELAYG steps" if closing
          else "  the inputs close for no DELAYG step count")
    eighths, shift, setup, hold = derive_bridge_phase(figures)
    binding([bridge_phase_budget(figures, shift, route, corner) for corner in CORNERS]).show(figures)
    print(f"  a phase-set capture clock at its best, {eighths} eighths of the bridge VCO period ({shift:.3f} ns), "
          f"leaves setup {setup:.3f} ns and hold {hold:.3f} ns over both corners, against "
          f"{min(bridge_worst(figures, steps, route)['input setup'], bridge_worst(figures, steps, route)['input hold']):.3f} ns "
          f"with the DELAYG")
    print()


def print_sdram(figures):
    binding([sdram_write_budget(figures, corner) for corner in CORNERS]).show(figures)
    window = sdram_dq_arrival_range(figures)
    if window:
        binding([sdram_dq_write_budget(figures, (window[1], window[1]), corner) for corner in CORNERS]).show(figures)
        print(f"  DQ write data from fabric flops closes for a routed arrival at the pad of "
              f"{window[0]:.3f} to {window[1]:.3f} ns")
    else:
        print("  DQ write data from fabric flops closes for no routed arrival")
    capture, setup, hold = derive_sdram(figures)
    coarse, fine = sdram_phase(figures, capture)
    print(f"SDRAM read with a fixed read clock {capture % figures.low('sdram', 'period'):.3f} ns behind clk_time "
          f"(CPHASE = DIV - 1 + {coarse}, FPHASE = {fine}), both corners: setup {setup:.3f} ns, hold {hold:.3f} ns")
    for run in SDRAM_RUNS:
        binding(sdram_trained_budgets(figures, run)).show(figures)
    print()


def print_slacks(title, slacks):
    print(title)
    for key, value in slacks.items():
        print(f"  {key:<16}{value:>8.3f} ns")
    print()


# RTL OF THE TOP LEVEL

def elaborate(rtl_dir, top_dir=None):
    """Flattened cells and port bits of ipd_top, elaborated by yosys from the RTL."""
    packages = [os.path.join(rtl_dir, "pkg/ipd_pkg.sv")]
    packages += sorted(set(glob.glob(os.path.join(rtl_dir, "*/*_pkg.sv"))) - set(packages))
    sources = []
    for unit in ("lib", "digest", "engine", "tap", "host", "trace", "sdram"):
        sources += sorted(glob.glob(os.path.join(rtl_dir, unit, "*.sv")))
    sources += sorted(glob.glob(os.path.join(top_dir or os.path.join(rtl_dir, "top"), "*.sv")))
    sources = packages + [path for path in sources if path not in packages]
    includes = sorted({"-I" + os.path.dirname(path) for path in sources})
    blackboxed = " ".join(f"--blackboxed-module {name}" for name in BLACKBOXED)
    with tempfile.TemporaryDirectory() as scratch:
        netlist = os.path.join(scratch, "top.json")
        script = (f"read_slang {' '.join(includes)} {os.path.join(ROOT, 'flow/ecp5_blackbox.sv')} {' '.join(sources)} "
                  f"--top ipd_top {blackboxed}; hierarchy -top ipd_top; flatten; opt_clean; write_json {netlist}")
        result = subprocess.run(["yosys", "-q", "-l", os.path.join(scratch, "yosys.log"), "-p", script],
                                capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(netlist):
            log = open(os.path.join(scratch, "yosys.log")).read() if os.path.exists(
                os.path.join(scratch, "yosys.log")) else result.stderr
            lines = log.splitlines()
            errors = [index for index, line in enumerate(lines) if "error" in line.lower()]
            shown = "\n".join(line for index in errors[:6] for line in lines[index:index + 2]) or log[-2000:]
            raise RuntimeError("yosys could not elaborate ipd_top:\n" + shown)
        with open(netlist) as handle:
            return json.load(handle)["modules"]["ipd_top"]


def integer(value):
    if isinstance(value, int):
        return value
    if set(value) <= {"0", "1"} and len(value) >= 8:
        return int(value, 2)
    return int(value)


def port_bits(top):
    bits = {}
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            bits[bit] = (name, index)
    return bits


def connection(cell, port):
    bits = cell["connections"].get(port) or [None]
    return bits[0]


def pin_name(top, name, index):
    return name if len(top["ports"][name]["bits"]) == 1 else f"{name}[{index}]"


def check_rtl_taps(top, derived, failures):
    ports = port_bits(top)
    rxc = {bit: index for bit, (name, index) in ports.items() if name == "TAP_RXC"}
    delays = {tap: [] for tap in range(TAPS)}
    captures = {}
    for name, cell in top["cells"].items():
        if cell["type"] == "IDDRX1F":
            captures[cell["connections"]["D"][0]] = (name, cell["connections"]["SCLK"][0])
    for name, cell in top["cells"].items():
        if cell["type"] != "DELAYG":
            continue
        port = ports.get(cell["connections"]["A"][0])
        if port is None or port[0] not in ("TAP_RXD", "TAP_RX_CTL"):
            continue
        tap = port[1] // 4 if port[0] == "TAP_RXD" else port[1]
        mode = cell["parameters"].get("DEL_MODE", "USER_DEFINED")
        value = integer(cell["parameters"].get("DEL_VALUE", "0"))
        capture = captures.get(cell["connections"]["Z"][0])
        clock_tap = rxc.get(capture[1]) if capture else None
        delays[tap].append((f"{port[0]}[{port[1]}]", mode, value, clock_tap))

    print("RTL tap delays")
    found = {}
    for tap in range(TAPS):
        lanes = delays[tap]
        want = derived[tap]["steps"] if derived[tap] else None
        values = sorted({lane[2] for lane in lanes})
        print(f"  tap {tap}: {len(lanes)} lanes, DEL_VALUE {values}, derived {want}")
        if len(values) == 1:
            found[tap] = values[0]
        else:
            failures.add(f"tap {tap}: DELAYG values {values}, expected one value on every lane")
        if len(lanes) != 5:
            failures.add(f"tap {tap}: {len(lanes)} DELAYG cells on RXD and RX_CTL, expected 5")
        for lane, mode, value, clock_tap in lanes:
            if mode != "USER_DEFINED":
                failures.add(f"tap {tap}: {lane} DELAYG mode {mode}, expected USER_DEFINED")
            if want is None:
                failures.add(f"tap {tap}: no derived step count, the routed GR_PCLK figures are missing")
            elif value != want:
                failures.add(f"tap {tap}: {lane} DELAYG {value} steps, the budget derives {want}")
            if clock_tap != tap:
                failures.add(f"tap {tap}: {lane} is not captured by an IDDRX1F on TAP_RXC[{tap}]")
    return found


# PLLS

def pll_output(parameters, output, input_mhz):
    reference = input_mhz / integer(parameters["CLKI_DIV"])
    feedback = parameters.get("FEEDBK_PATH", "CLKOP")
    feedback_div = integer(parameters[f"{feedback}_DIV"])
    vco = reference * integer(parameters["CLKFB_DIV"]) * feedback_div
    divide = integer(parameters[f"{output}_DIV"])
    phase = (integer(parameters[f"{output}_CPHASE"]) - (divide - 1)) * 8 + integer(parameters[f"{output}_FPHASE"])
    return vco, vco / divide, phase


def check_pll(key, where, parameters, figures, failures):
    """Dividers, phases and dynamic phase of one PLL against the plan; parameters as the netlist gives them."""
    plan = PLL_PLAN[key]
    label = f"{where} {key}"
    vco_low, vco_high = figures.span("device", "pll_vco")
    vco_planned = figures.high(*plan["vco"])
    for output in PLL_OUTPUTS:
        enabled = parameters.get(f"{output}_ENABLE", "ENABLED" if output == "CLKOP" else "DISABLED") == "ENABLED"
        if output not in plan["outputs"]:
            if enabled:
                failures.add(f"{label}: {output} is enabled, the clock plan does not use it")
            continue
        clock, mhz = plan["outputs"][output]
        vco, frequency, phase = pll_output(parameters, output, plan["input"][1])
        print(f"  {key} {output} ({clock}): VCO {vco:.1f} MHz, {frequency:.3f} MHz, "
              f"phase {phase} eighths of a VCO period")
        if not enabled:
            failures.add(f"{label}: {output} ({clock}) is not enabled")
        if abs(frequency - mhz) > 1e-6:
            failures.add(f"{label}: {output} ({clock}) runs at {frequency:.3f} MHz, the budget needs {mhz} MHz")
        if phase != 0:
            failures.add(f"{label}: {output} ({clock}) is shifted by {phase} eighths of a VCO period, "
                         "the budget needs 0")
        if not vco_low <= vco <= vco_high:
            failures.add(f"{label}: VCO {vco:.1f} MHz outside {vco_low:.0f} to {vco_high:.0f} MHz")
        if abs(vco - vco_planned) > 1e-6:
            failures.add(f"{label}: VCO {vco:.1f} MHz, the budget's phase steps take {vco_planned:.0f} MHz")
    dynamic = parameters.get("DPHASE_SOURCE", "DISABLED") == "ENABLED"
    print(f"  {key} dynamic phase: {'enabled' if dynamic else 'disabled'}")
    if dynamic != plan["dynamic_phase"]:
        failures.add(f"{label}: DPHASE_SOURCE {parameters.get('DPHASE_SOURCE', 'DISABLED')}, the budget needs "
                     f"{'ENABLED, so that training can step the read clock' if plan['dynamic_phase'] else 'DISABLED'}")
    if parameters.get("FEEDBK_PATH", "CLKOP") != "CLKOP":
        failures.add(f"{label}: FEEDBK_PATH {parameters.get('FEEDBK_PATH')}, the budget needs CLKOP")


def cell_drivers(top):
    drivers = {}
    for name, cell in top["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = (name, cell["type"], port)
    return drivers


def check_rtl_plls(top, figures, failures):
    """Checks both PLLs and names the clock of each PLL output and global buffer bit."""
    ports = port_bits(top)
    drivers = cell_drivers(top)
    clocks = {bit: f"TAP_RXC[{index}]" for bit, (name, index) in ports.items() if name == "TAP_RXC"}
    print("RTL PLLs")
    found = set()
    for name, cell in top["cells"].items():
        if cell["type"] != "EHXPLLL":
            continue
        source = ports.get(cell["connections"]["CLKI"][0], ("?", 0))[0]
        plan = [key for key, value in PLL_PLAN.items() if value["input"][0] == source]
        if not plan:
            failures.add(f"{name}: PLL on {source}, which no budget names")
            continue
        key = plan[0]
        found.add(key)
        parameters = {parameter: str(value) for parameter, value in cell["parameters"].items()}
        check_pll(key, "rtl", parameters, figures, failures)
        for output, (clock, _) in PLL_PLAN[key]["outputs"].items():
            bits = cell["connections"].get(output, [])
            if bits and isinstance(bits[0], int):
                clocks[bits[0]] = clock
        if PLL_PLAN[key]["dynamic_phase"]:
            select = [cell["connections"][port][0] for port in ("PHASESEL1", "PHASESEL0")]
            if all(bit in ("0", "1") for bit in select) and "".join(select) != DYNAMIC_PHASE_SELECT:
                failures.add(f"{key}: PHASESEL is tied to {''.join(select)}, so the phase steps would move another "
                             f"output than CLKOS2 ({DYNAMIC_PHASE_SELECT})")
            elif all(bit in ("0", "1") for bit in select):
                print(f"  {key} PHASESEL tied to {''.join(select)}, CLKOS2")
            else:
                print(f"  {key} PHASESEL driven by logic, the selected output is not checked here")
        feedback = drivers.get(cell["connections"]["CLKFB"][0])
        if key == "bridge_pll":
            # zero delay: CLKFB must come from the global buffer that CLKOP drives
            buffer = top["cells"].get(feedback[0]) if feedback else None
            ok = (buffer is not None and buffer["type"] == "DCCA" and feedback[2] == "CLKO"
                  and buffer["connections"]["CLKI"] == cell["connections"]["CLKOP"])
            print(f"  {key} feedback: {'CLKOP through its global buffer' if ok else feedback}")
            if not ok:
                failures.add(f"{key}: CLKFB is not CLKOP taken after its global buffer, so the tree is not cancelled")
            else:
                # the I/O cells see the buffer output, which is what the budget calls clk_bridge
                bit = cell["connections"]["CLKOP"][0]
                clocks.pop(bit, None)
                clocks[buffer["connections"]["CLKO"][0]] = "clk_bridge"
        elif cell["connections"]["CLKFB"] != cell["connections"]["CLKOP"]:
            failures.add(f"{key}: CLKFB is not CLKOP")
    for key in PLL_PLAN:
        if key not in found:
            failures.add(f"{key}: no PLL on {PLL_PLAN[key]['input'][0]}")
    return clocks


def check_routed_plls(arcs, figures, failures):
    """The same checks on the PLLs as placed, and the clock name of every global net."""
    print("ROUTED PLLs")
    clocks = {}
    for name, pll in sorted(arcs.get("plls", {}).items()):
        source = pll["ports"].get("CLKI", "")
        plan = [key for key, value in PLL_PLAN.items() if source.startswith(value["input"][0] + "$")]
        if not plan:
            failures.add(f"routed {name}: PLL on {source}, which no budget names")
            continue
        check_pll(plan[0], "routed", pll["parameters"], figures, failures)
        for output, (clock, _) in PLL_PLAN[plan[0]]["outputs"].items():
            clocks[f"{name}.{output}"] = clock
    names = {}
    for net, buffer in arcs.get("buffers", {}).items():
        source = buffer["source"]
        if source in clocks:
            names[net] = clocks[source]
        elif buffer["source_type"] == "TRELLIS_IO":
            names[net] = source.split("$")[0]
    missing = sorted(set(clock for plan in PLL_PLAN.values() for clock, _ in plan["outputs"].values())
                     - set(names.values()))
    if missing:
        failures.add(f"routed: no global buffer carries {', '.join(missing)}")
    return names


# I/O CELLS
# Every pin is reduced to the same record from the RTL and from the routed
# design, so that one set of rules judges both: its captures with delay and
# clock, the cell that drives the pad with its data inputs, and the registers
# behind the tristate enable.

FLOPS = ("$dff", "$adff", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
         "$dffsre")


def rtl_pins(top, clocks):
    ports = port_bits(top)
    drivers = cell_drivers(top)
    loads = {}
    for name, cell in top["cells"].items():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "input":
                for bit in cell["connections"][port]:
                    loads.setdefault(bit, []).append((name, cell, port))
    used_by_ports = {bit for port in top["ports"].values() if port["direction"] == "output" for bit in port["bits"]}
    initial = {}
    for net in top["netnames"].values():
        value = net.get("attributes", {}).get("init")
        if isinstance(value, str) and len(value) == len(net["bits"]):
            for bit, level in zip(net["bits"], reversed(value)):
                initial[bit] = level

    def bit_text(bit):
        return bit if bit in ("0", "1") else f"net {bit}"

    def cone_clocks(bit, depth=6):
        found, others, stack, seen = set(), set(), [(bit, depth)], set()
        while stack:
            current, left = stack.pop()
            if current in ("0", "1", "x", "z", None) or current in seen:
                continue
            seen.add(current)
            driver = drivers.get(current)
            if driver is None:
                others.add(f"port {ports[current][0]}" if current in ports else "undriven")
                continue
            cell = top["cells"][driver[0]]
            if cell["type"] in FLOPS:
                found.add(clocks.get(cell["connections"]["CLK"][0], f"net {cell['connections']['CLK'][0]}"))
            elif cell["type"].startswith("$") and left > 0:
                for port, direction in cell["port_directions"].items():
                    if direction == "input":
                        stack += [(next_bit, left - 1) for next_bit in cell["connections"][port]]
            else:
                others.add(f"{driver[0]} ({cell['type']})")
        return sorted(found), sorted(others)

    def capture_of(bit):
        captures, others = [], []
        if bit is None:
            return {"captures": captures, "other_loads": others}
        for name, cell, port in loads.get(bit, []):
            if cell["type"] == "DELAYG" and port == "A":
                delayed = cell["connections"]["Z"][0]
                steps = integer(cell["parameters"].get("DEL_VALUE", "0"))
                mode = cell["parameters"].get("DEL_MODE", "USER_DEFINED")
                for inner_name, inner, inner_port in loads.get(delayed, []):
                    if inner["type"] == "IDDRX1F" and inner_port == "D":
                        captures.append(iddr_record(inner, steps, mode))
                    else:
                        others.append(f"{inner_name}.{inner_port} behind the DELAYG")
            elif cell["type"] == "IDDRX1F" and port == "D":
                captures.append(iddr_record(cell, 0, None))
            else:
                others.append(f"{name}.{port} ({cell['type']})")
        return {"captures": captures, "other_loads": others}

    def iddr_record(cell, steps, mode):
        rise = cell["connections"]["Q0"][0]
        return {"type": "IDDRX1F", "delay": steps, "mode": mode,
                "clock": clocks.get(cell["connections"]["SCLK"][0], f"net {cell['connections']['SCLK'][0]}"),
                "rise_used": bool(loads.get(rise)) or rise in used_by_ports}

    def configured_level(cell, bit):
        """Level that configuration leaves in a flop: its asynchronous value, else its initial value."""
        index = cell["connections"]["Q"].index(bit)
        if cell["type"] in ("$adff", "$adffe"):
            value = cell["parameters"]["ARST_VALUE"]
            value = value if isinstance(value, str) else format(int(value), "b").zfill(index + 1)
            return int(value[len(value) - 1 - index])
        if cell["type"] in ("$aldff", "$aldffe") and cell["connections"]["AD"][index] in ("0", "1"):
            return int(cell["connections"]["AD"][index])
        return int(initial[bit]) if initial.get(bit) in ("0", "1") else None

    def launch_of(bit):
        driver = drivers.get(bit) if bit is not None else None
        if driver is None:
            if bit in ("0", "1"):
                return {"type": "constant", "value": int(bit)}
            return {"type": "port" if bit in ports else "undriven"}
        if driver[0] in ("$PACKER_VCC", "$PACKER_GND"):
            return {"type": "constant", "value": int(driver[0] == "$PACKER_VCC")}
        cell = top["cells"][driver[0]]
        if cell["type"] == "ODDRX1F":
            d1 = cell["connections"]["D1"][0]
            return {"type": "ODDRX1F", "cell": driver[0],
                    "clock": clocks.get(cell["connections"]["SCLK"][0], f"net {cell['connections']['SCLK'][0]}"),
                    "d0": bit_text(cell["connections"]["D0"][0]), "d1": bit_text(d1),
                    "d1_clocks": cone_clocks(d1, 0), "level": 0}
        if cell["type"] in FLOPS:
            register = bool(cell.get("attributes", {}).get("syn_useioff"))
            return {"type": "OREG" if register else "flop", "cell": driver[0],
                    "clock": clocks.get(cell["connections"]["CLK"][0], f"net {cell['connections']['CLK'][0]}"),
                    "level": configured_level(cell, bit)}
        return {"type": cell["type"], "cell": driver[0]}

    def enable_level(bit):
        driver = drivers.get(bit) if bit is not None else None
        if driver is None or top["cells"][driver[0]]["type"] not in FLOPS:
            return None
        return configured_level(top["cells"][driver[0]], bit)

    pins = {}
    buffers = {}
    for name, cell in top["cells"].items():
        if cell["type"] == "BB":
            buffers[cell["connections"]["B"][0]] = cell
    for name, port in top["ports"].items():
        for index, bit in enumerate(port["bits"]):
            pin = {}
            buffer = buffers.get(bit)
            if buffer is not None:
                pin["input"] = capture_of(connection(buffer, "O"))
                pin["output"] = launch_of(connection(buffer, "I"))
                found, others = cone_clocks(connection(buffer, "T"))
                pin["tristate"] = {"clocks": found, "others": others, "level": enable_level(connection(buffer, "T"))}
            elif port["direction"] == "input":
                pin["input"] = capture_of(bit)
            else:
                pin["output"] = launch_of(bit)
            pins[pin_name(top, name, index)] = pin
    return pins


def routed_pins(arcs, clock_names):
    pins = {}
    for name, pad in arcs.get("pins", {}).items():
        pin = {}
        if "input" in pad:
            pin["input"] = {
                "captures": [{"type": "IDDRX1F" if capture.get("rise") or capture.get("fall") else capture["mode"],
                              "delay": capture["delay"], "mode": None,
                              "clock": clock_names.get(capture["clock"], capture["clock"]),
                              "rise_used": bool(capture.get("rise"))} for capture in pad["input"]["captures"]],
                "other_loads": pad["input"]["other_loads"]}
        if "output" in pad:
            launch = dict(pad["output"])
            if launch["type"] in ("IOLOGIC", "SIOLOGIC") and "ODDRX1" in launch.get("mode", ""):
                constants = {"$PACKER_GND_NET": "0", "$PACKER_VCC_NET": "1"}
                launch.update({"type": "ODDRX1F", "clock": clock_names.get(launch["clock"], launch["clock"]),
                               "d0": constants.get(launch["d0"], f"net {launch['d0']}"),
                               "d1": constants.get(launch["d1"], f"net {launch['d1']}"),
                               "d1_clocks": ([clock_names.get(clock, clock) for clock in launch.get("d1_clocks", [])],
                                             launch.get("d1_others", [])),
                               "level": 0})
            elif launch["type"] in ("IOLOGIC", "SIOLOGIC") and launch.get("outreg") in ("SET", "RESET"):
                launch.update({"type": "OREG", "clock": clock_names.get(launch["clock"], launch["clock"]),
                               "level": 1 if launch["outreg"] == "SET" else 0})
            elif launch["type"] in ("IOLOGIC", "SIOLOGIC"):
                launch["type"] = f"{launch['type']} in mode {launch.get('mode')}"
            elif launch["type"] == "TRELLIS_FF":
                launch.update({"type": "flop", "clock": clock_names.get(launch["clock"], launch["clock"])})
            elif launch.get("cell") in ("$PACKER_VCC", "$PACKER_GND"):
                launch.update({"type": "constant", "value": int(launch["cell"] == "$PACKER_VCC")})
            pin["output"] = launch
        if "tristate" in pad:
            regset = pad["tristate"].get("regset")
            pin["tristate"] = {"clocks": [clock_names.get(clock, clock) for clock in pad["tristate"]["clocks"]],
                               "others": pad["tristate"]["others"],
                               "level": {"SET": 1, "RESET": 0}.get(regset)}
        pins[name] = pin
    return pins


def bus(name, width):
    return [f"{name}[{index}]" for index in range(width)]


BRIDGE_INPUTS = bus("BR_DATA", 32) + bus("BR_BE", 4) + ["BR_TXE_N", "BR_RXF_N"]
BRIDGE_OUTPUTS = bus("BR_DATA", 32) + bus("BR_BE", 4) + ["BR_WR_N", "BR_RD_N", "BR_OE_N", "BR_SIWU_N"]
BRIDGE_BUSES = bus("BR_DATA", 32) + bus("BR_BE", 4)
SDRAM_OUTPUTS = (["SD_CKE", "SD_CS_N", "SD_RAS_N", "SD_CAS_N", "SD_WE_N"] + bus("SD_A", 12) + bus("SD_BA", 2)
                 + bus("SD_DQM", 4) + bus("SD_DQ", 32))
SDRAM_INPUTS = bus("SD_DQ", 32)
BRIDGE_STROBES = ["BR_WR_N", "BR_RD_N", "BR_OE_N", "BR_SIWU_N"]
SDRAM_COMMANDS = ["SD_CKE", "SD_CS_N", "SD_RAS_N", "SD_CAS_N", "SD_WE_N"] + bus("SD_A", 12) + bus("SD_BA", 2) + bus(
    "SD_DQM", 4)

# CONFIGURED LEVELS
# Level in which configuration leaves the register that drives each pin, from
# the power-up table of the specification, and the bus lanes whose enable
# register must leave configuration released.
CONFIGURED = {"BR_WR_N": 1, "BR_RD_N": 1, "BR_OE_N": 1, "BR_SIWU_N": 1, "SD_CLK": 0, "SD_CKE": 0, "SD_CS_N": 1,
              "SD_RAS_N": 1, "SD_CAS_N": 1, "SD_WE_N": 1}
CONFIGURED.update({name: 0 for name in bus("SD_A", 12) + bus("SD_BA", 2)})
CONFIGURED.update({name: 1 for name in bus("SD_DQM", 4)})
CONFIGURED_RELEASED = BRIDGE_BUSES
# BR_RESET_N follows RESET_N and has no timing relation to CLK
ASYNC_OUTPUTS = ["BR_RESET_N"]


def summarize(failures, where, interface, problems, total):
    """One failure line per kind of problem, naming the first pins."""
    for text, names in problems.items():
        shown = ", ".join(names[:4]) + (", ..." if len(names) > 4 else "")
        failures.add(f"{where} {interface}: {len(names)} of {total} pins {text} ({shown})")


def check_capture(pins, names, clock, steps, problems, slack_at=None):
    """Returns the inputs that nothing loads, which synthesis may leave without a capture cell."""
    unused = []
    for name in names:
        record = pins.get(name, {}).get("input")
        if record is None:
            problems.setdefault("have no input path", []).append(name)
            continue
        captures = record["captures"]
        if not captures and not record["other_loads"]:
            unused.append(name)
            continue
        if len(captures) != 1 or captures[0]["type"] != "IDDRX1F":
            problems.setdefault("are not captured by exactly one IDDRX1F", []).append(name)
            continue
        capture = captures[0]
        if capture["clock"] != clock:
            problems.setdefault(f"are captured on {capture['clock']}, not {clock}", []).append(name)
        if capture["delay"] != steps:
            text = (f"have a DELAYG of {capture['delay']} steps where the budget derives {steps}"
                    if steps else f"have a DELAYG of {capture['delay']} steps where the budget has none")
            if slack_at is not None:
                setup, hold = slack_at(capture["delay"])
                text += f" (at {capture['delay']} steps: setup {setup:.3f} ns, hold {hold:.3f} ns)"
            problems.setdefault(text, []).append(name)
        if capture.get("mode") not in (None, "USER_DEFINED"):
            problems.setdefault(f"have DELAYG mode {capture['mode']}, not USER_DEFINED", []).append(name)
        if not capture["rise_used"]:
            problems.setdefault("leave the rising-edge output Q0 unused", []).append(name)
        if record["other_loads"]:
            problems.setdefault("also reach the fabric without the I/O cell "
                                f"({record['other_loads'][0]})", []).append(name)
    return unused


def check_launch(pins, names, clock, data, problems, fabric_ok=()):
    """data is equal (ODDRX1F with D0 = D1), clock (ODDRX1F with D0 = 0 and D1 = 1 or a run flag on the
    clock) or register (an output register of the I/O logic)."""
    for name in names:
        record = pins.get(name, {}).get("output")
        if record is None:
            problems.setdefault("have no output path", []).append(name)
            continue
        # A pin tied to its configured level never switches, so it has no launch to time.
        if record["type"] == "constant" and record.get("value") == CONFIGURED.get(name):
            continue
        if record["type"] == "flop" and name in fabric_ok:
            if record["clock"] != clock:
                problems.setdefault(f"are launched by a fabric flop on {record['clock']}, not {clock}", []).append(name)
            continue
        wanted = "OREG" if data == "register" else "ODDRX1F"
        if record["type"] != wanted:
            problems.setdefault("are not launched by an output register of the I/O logic" if wanted == "OREG"
                                else "are not launched by an ODDRX1F", []).append(name)
            continue
        if record["clock"] != clock:
            problems.setdefault(f"are launched on {record['clock']}, not {clock}", []).append(name)
        if data == "equal" and record["d0"] != record["d1"]:
            problems.setdefault("have an ODDRX1F with D0 and D1 apart", []).append(name)
        if data == "clock":
            found, others = record.get("d1_clocks", ([], []))
            flag = record["d1"] not in ("0", "1") and found == [clock] and not others
            if record["d0"] != "0" or not (record["d1"] == "1" or flag):
                problems.setdefault(f"have D0 = {record['d0']} and D1 = {record['d1']}, not 0 and 1 or a {clock} "
                                    f"run flag", []).append(name)


def check_configured(pins, problems):
    """Every pin register leaves configuration at its power-up level."""
    for name, level in CONFIGURED.items():
        record = pins.get(name, {}).get("output")
        if record is None or record.get("type") not in ("OREG", "ODDRX1F"):
            continue
        if record.get("level") is None:
            problems.setdefault("have a launch register with no configured level", []).append(name)
        elif record["level"] != level:
            problems.setdefault(f"leave configuration at {record['level']}, the power-up table says {level}",
                                []).append(name)
    for name in CONFIGURED_RELEASED:
        record = pins.get(name, {}).get("tristate")
        if record is not None and record.get("level") != 1:
            problems.setdefault("leave configuration with the output enabled", []).append(name)


def check_tristate(pins, names, clock, problems):
    for name in names:
        record = pins.get(name, {}).get("tristate")
        if record is None:
            problems.setdefault("have no tristate buffer", []).append(name)
        elif record["clocks"] != [clock] or record["others"]:
            sources = record["clocks"] + record["others"]
            problems.setdefault(f"have a tristate enable that is not set by {clock} registers alone "
                                f"({', '.join(sources) or 'constant'})", []).append(name)


def check_pins(pins, interfaces, bridge_steps, figures, where, failures):
    print(f"{where.upper()} I/O CELLS")
    if "bridge" in interfaces:
        problems = {}
        route = figures.low("device", "pll_input_route")

        def slack_at(steps):
            slack = bridge_worst(figures, steps, route)
            return slack["input setup"], slack["input hold"]
        unused = check_capture(pins, BRIDGE_INPUTS, "clk_bridge", bridge_steps, problems, slack_at)
        check_launch(pins, BRIDGE_BUSES, "clk_bridge", "equal", problems)
        check_launch(pins, BRIDGE_STROBES, "clk_bridge", "register", problems)
        check_tristate(pins, BRIDGE_BUSES, "clk_bridge", problems)
        check_configured({name: pins.get(name, {}) for name in BRIDGE_OUTPUTS}, problems)
        for name in ASYNC_OUTPUTS:
            if name not in pins:
                problems.setdefault("are missing", []).append(name)
        print(f"  bridge: {len(BRIDGE_INPUTS)} inputs, {len(BRIDGE_OUTPUTS)} outputs, "
              f"{'as the budget sets them' if not problems else str(len(problems)) + ' kinds of difference'}"
              f"; {', '.join(ASYNC_OUTPUTS)} is asynchronous and not timed")
        if unused:
            print(f"  bridge: {', '.join(unused)} load nothing, so have no capture cell and are not timed")
        summarize(failures, where, "bridge", problems, len(set(BRIDGE_INPUTS + BRIDGE_OUTPUTS)))
    if "sdram" in interfaces:
        problems = {}
        check_launch(pins, ["SD_CLK"], "clk_time", "clock", problems)
        check_launch(pins, SDRAM_COMMANDS, "clk_time", "register", problems)
        # DQ captures on clk_read, so its write data may only leave a fabric flop
        check_launch(pins, SDRAM_INPUTS, "clk_time", "equal", problems, fabric_ok=SDRAM_INPUTS)
        unused = check_capture(pins, SDRAM_INPUTS, "clk_read", 0, problems)
        if unused:
            problems.setdefault("load nothing, so the read data is not captured", []).extend(unused)
        check_tristate(pins, SDRAM_INPUTS, "clk_time", problems)
        check_configured({name: pins.get(name, {}) for name in ["SD_CLK"] + SDRAM_COMMANDS}, problems)
        print(f"  sdram: SD_CLK, {len(SDRAM_OUTPUTS)} outputs, {len(SDRAM_INPUTS)} inputs, "
              f"{'as the budget sets them' if not problems else str(len(problems)) + ' kinds of difference'}")
        summarize(failures, where, "sdram", problems, len(SDRAM_OUTPUTS) + 1)
    print()


# ROUTED DESIGN

def routed_arcs(routed, failures):
    with tempfile.TemporaryDirectory() as scratch:
        out = os.path.join(scratch, "arcs.json")
        command = ["nextpnr-ecp5", *DEVICE, "--json", routed, "--no-pack", "--no-place", "--no-route",
                   "--run", os.path.join(HERE, "clock_arcs.py"), "-q", "-l", os.path.join(scratch, "nextpnr.log")]
        result = subprocess.run(command, capture_output=True, text=True, env={**os.environ, "IPD_CLOCK_ARCS": out})
        if result.returncode != 0 or not os.path.exists(out):
            failures.add(f"nextpnr could not read the routes of {routed}: {result.stderr.strip()[-400:]}")
            return None
        with open(out) as handle:
            return json.load(handle)


def check_routed_taps(figures, arcs, top_steps, failures):
    print("ROUTED TAPS")
    print(f"{'tap':<5}{'DCC':<16}{'pad to DCC ns':>14}{'tree ns':>9}{'I/O loads':>10}{'steps':>7}"
          f"{'setup ns':>10}{'hold ns':>9}{'routes that close':>22}")
    for tap in range(TAPS):
        pad = arcs["pads"].get(f"TAP_RXC[{tap}]$tr_io")
        buffers = [arc for arc in pad["arcs"] if arc["type"] == "DCCA"] if pad else []
        if len(buffers) != 1:
            failures.add(f"tap {tap}: TAP_RXC[{tap}] reaches {len(buffers)} global buffers, expected 1")
            continue
        arc = buffers[0]
        if not pad["wires"]:
            failures.add(f"tap {tap}: TAP_RXC[{tap}] is not routed, so its pad to DCC delay is only an estimate")
            continue
        route = arc["delay_ns"]
        loads = arc.get("global_loads", {}).get("IOLOGIC.CLK", 0)
        tree = arc.get("global_delay_ns") or [None, None]
        steps = top_steps.get(tap)
        if tree[1] is None or tree[1] != 0.0:
            failures.add(f"tap {tap}: the global net routes at {tree} ns, the budget takes the tree from the preset")
        if loads < 5:
            failures.add(f"tap {tap}: {loads} I/O cells on the global clock, expected the 5 IDDRX1F at least")
        if steps is None:
            failures.add(f"tap {tap}: no DELAYG value in the RTL")
            continue
        setup, hold = tap_worst(figures, (route, route), steps)
        low = high = None
        for step in range(0, 801):
            candidate = step * 0.005
            s, h = tap_worst(figures, (candidate, candidate), steps)
            if s >= 0 and h >= 0:
                low = candidate if low is None else low
                high = candidate
        closing = f"{low:.3f} to {high:.3f}" if low is not None else "none"
        print(f"{tap:<5}{arc['bel']:<16}{route:>14.3f}{tree[1] if tree[1] is not None else float('nan'):>9.3f}"
              f"{loads:>10}{steps:>7}{setup:>10.3f}{hold:>9.3f}{closing:>22}")
        if setup < 0 or hold < 0:
            failures.add(f"tap {tap}: routed pad to DCC {route:.3f} ns gives setup {setup:.3f} ns "
                         f"and hold {hold:.3f} ns")
    print()


def check_routed_bridge(arcs, failures):
    pad = arcs["pads"].get("BR_CLK$tr_io")
    plls = [arc for arc in pad["arcs"] if arc["type"] == "EHXPLLL" and arc["port"] == "CLKI"] if pad else []
    if len(plls) != 1:
        failures.add("bridge: BR_CLK does not reach exactly one PLL input")
        return None
    if not pad["wires"]:
        failures.add("bridge: BR_CLK is not routed, so its delay to the PLL is only an estimate")
        return None
    route = plls[0]["delay_ns"]
    print(f"ROUTED BRIDGE CLOCK: BR_CLK to PLL CLKI {route:.3f} ns")
    return route


def check_report(report_path, figures, arcs, interfaces, failures):
    try:
        with open(report_path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        failures.add(f"report: {error}")
        return
    fmax = report.get("fmax", {})
    print("REPORT")
    if "taps" in interfaces:
        for tap in range(TAPS):
            name = f"$glbnet$TAP_RXC[{tap}]$TRELLIS_IO_IN"
            entry = fmax.get(name)
            if entry is None:
                failures.add(f"report: no clock {name}")
            elif abs(entry.get("constraint", 0) - 125.0) > 1e-6:
                failures.add(f"report: {name} constrained to {entry.get('constraint')} MHz, not 125 MHz")
    nets = report.get("detailed_net_timings")
    if not nets:
        failures.add("report: no detailed net timings (nextpnr needs --detailed-timing-report)")
        return

    # the I/O cell data path of every captured input, which the budgets take as a range
    expected = {}
    if "taps" in interfaces:
        expected["taps"] = [f"TAP_RXD[{bit}]" for bit in range(4 * TAPS)] + [f"TAP_RX_CTL[{tap}]" for tap in range(TAPS)]
    if "bridge" in interfaces:
        idle = set()
        if arcs is not None:
            idle = {name for name, pad in arcs.get("pins", {}).items()
                    if not pad.get("input", {}).get("captures") and not pad.get("input", {}).get("other_loads")}
        expected["bridge"] = [name for name in BRIDGE_INPUTS if name not in idle]
    cells = {}
    if arcs is not None:
        for pin, pad in arcs.get("pins", {}).items():
            for capture in pad.get("input", {}).get("captures", []):
                cells[capture["cell"]] = pin
    inside = {}
    for net in nets:
        if net.get("port") != "INDD":
            continue
        for endpoint in net.get("endpoints", []):
            if endpoint.get("port") == "DI":
                pin = cells.get(endpoint["cell"], endpoint["cell"].split("$")[0])
                inside[pin] = endpoint["delay"]
    low, high = figures.span("device", "io_data_path")
    for interface, pins in expected.items():
        found = [inside[pin] for pin in pins if pin in inside]
        delays = sorted({round(value, 3) for delay in found for value in delay})
        print(f"  {interface}: {len(found)} of {len(pins)} used data inputs with an INDD to DI delay, {delays} ns")
        if len(found) != len(pins):
            missing = [pin for pin in pins if pin not in inside]
            failures.add(f"report: {len(missing)} {interface} inputs have no INDD to DI delay "
                         f"({', '.join(missing[:4])}{', ...' if len(missing) > 4 else ''})")
        if delays and (delays[0] < low - 1e-6 or delays[-1] > high + 1e-6):
            failures.add(f"report: {interface} INDD to DI {delays[0]} to {delays[-1]} ns, "
                         f"outside the {low} to {high} ns that the budget takes")
    if "sdram" in interfaces:
        check_dq_arrival(nets, figures, arcs, failures)
    print()


def check_dq_arrival(nets, figures, arcs, failures):
    """Routed arrival of the DQ write data at its pads, for the pins that a fabric flop drives."""
    if arcs is None:
        failures.add("report: the DQ pads are found through the routed design, which was not read")
        return
    pads = {pad["cell"]: name for name, pad in arcs.get("pins", {}).items()
            if name in SDRAM_INPUTS and pad.get("output", {}).get("type") == "TRELLIS_FF"}
    if not pads:
        print("  sdram: no DQ pin is driven by a fabric flop, so no routed arrival enters the write budget")
        return
    arrival = {}
    for net in nets:
        for endpoint in net.get("endpoints", []):
            if endpoint.get("cell") in pads and endpoint.get("port") == "I":
                arrival[pads[endpoint["cell"]]] = endpoint["delay"]
    missing = sorted(set(pads.values()) - set(arrival))
    if missing:
        failures.add(f"report: {len(missing)} DQ pads driven by fabric flops have no arrival "
                     f"({', '.join(missing[:4])}{', ...' if len(missing) > 4 else ''})")
    if not arrival:
        return
    span = (min(delay[0] for delay in arrival.values()), max(delay[1] for delay in arrival.values()))
    setup, hold = sdram_dq_write_worst(figures, span)
    window = sdram_dq_arrival_range(figures)
    slowest = max(arrival, key=lambda name: arrival[name][1])
    print(f"  sdram: DQ write data arrives at {len(arrival)} pads {span[0]:.3f} to {span[1]:.3f} ns after clk_time "
          f"(slowest {slowest}), the budget closes up to {window[1] if window else float('nan'):.3f} ns; "
          f"setup {setup:.3f} ns, hold {hold:.3f} ns")
    if setup < 0 or hold < 0:
        late = sorted(name for name, delay in arrival.items() if window is None or delay[1] > window[1])
        failures.add(f"sdram: DQ write data from fabric flops reaches its pads {span[0]:.3f} to {span[1]:.3f} ns "
                     f"after clk_time, so setup {setup:.3f} ns and hold {hold:.3f} ns at the SDRAM; "
                     f"{len(late)} pads are late ({', '.join(late[:4])}{', ...' if len(late) > 4 else ''})")


def check_characterised(figures, failures):
    if not os.path.exists(TRELLIS_TIMING):
        failures.add(f"the Trellis timing database is not installed ({TRELLIS_TIMING})")
        return
    with open(TRELLIS_TIMING) as handle:
        cells = json.load(handle)
    for group, name, entry in figures.rows():
        key = entry.get("trellis")
        if not key:
            continue
        found = None
        for item in cells.get(key[0], []):
            if key[1] == "IOPath" and item["type"] == "IOPath" and item["from_pin"] == key[2] \
                    and item["to_pin"] == key[3]:
                found = (min(item["rising"][0], item["falling"][0]), max(item["rising"][2], item["falling"][2]))
            elif key[1] in ("setup", "hold") and item["type"] == "SetupHold" and item["pin"] == key[2]:
                found = (item[key[1]][0], item[key[1]][2])
        if found is None:
            failures.add(f"{name}: no entry {key} in the Trellis database")
        elif (round(found[0] / 1000.0, 3), round(found[1] / 1000.0, 3)) != (entry["min"], entry["max"]):
            failures.add(f"{name}: figures give {entry['min']} to {entry['max']} ns, "
                         f"the Trellis database {found[0] / 1000.0} to {found[1] / 1000.0} ns")


# MAIN

def main():
    parser = argparse.ArgumentParser(description="External interface timing budgets of the image.")
    parser.add_argument("--figures", default=os.path.join(HERE, "figures.json"))
    parser.add_argument("--check", action="store_true", help="compare the RTL and a routed run against the budget")
    parser.add_argument("--rtl-dir", default=os.path.join(ROOT, "rtl"), help="RTL tree to check")
    parser.add_argument("--top-dir", help="top-level RTL to check instead of the tree's rtl/top")
    parser.add_argument("--routed", help="routed JSON written by nextpnr --write")
    parser.add_argument("--arcs", help="clock arcs already written by clock_arcs.py")
    parser.add_argument("--report", help="nextpnr --report JSON, with --detailed-timing-report")
    parser.add_argument("--rtl-only", action="store_true",
                        help="check the RTL alone; the routes and the report are then not checked")
    parser.add_argument("--interfaces", default="taps,bridge,sdram",
                        help="interfaces to check, from taps, bridge and sdram")
    args = parser.parse_args()

    figures = Figures(args.figures)
    derived = derive_taps(figures)
    bridge_steps = derive_bridge(figures)

    print_figures(figures)
    print_taps(figures, derived)
    print_bridge(figures, bridge_steps)
    print_sdram(figures)

    if not args.check:
        return 0

    failures = Failures()
    interfaces = set(args.interfaces.split(","))
    unknown = interfaces - {"taps", "bridge", "sdram"}
    if unknown:
        failures.add(f"unknown interfaces {sorted(unknown)}")
    skipped = sorted({"taps", "bridge", "sdram"} - interfaces)
    if skipped:
        print(f"NOT CHECKED: {', '.join(skipped)}")
    check_characterised(figures, failures)
    if "sdram" in interfaces:
        check_sdram_read(figures, failures)

    try:
        top = elaborate(args.rtl_dir, args.top_dir)
    except (RuntimeError, FileNotFoundError) as error:
        failures.add(str(error))
        top = None
    top_steps = {}
    if top is not None:
        clocks = check_rtl_plls(top, figures, failures)
        if "taps" in interfaces:
            top_steps = check_rtl_taps(top, derived, failures)
        check_pins(rtl_pins(top, clocks), interfaces, bridge_steps, figures, "rtl", failures)

    arcs = None
    if args.rtl_only:
        print("NOT CHECKED: --rtl-only, so no routes and no report were read")
    elif args.arcs:
        try:
            with open(args.arcs) as handle:
                arcs = json.load(handle)
        except (OSError, ValueError) as error:
            failures.add(f"arcs: {error}")
    elif args.routed:
        arcs = routed_arcs(args.routed, failures)
    else:
        failures.add("no routed design: the clock routes need --routed (the report has no clock arcs) or --arcs")
    if arcs is not None:
        for section in ("pads", "pins", "plls", "buffers"):
            if section not in arcs:
                failures.add(f"arcs: no '{section}' section, written by an older clock_arcs.py")
                arcs.setdefault(section, {})
        names = check_routed_plls(arcs, figures, failures)
        if "taps" in interfaces:
            check_routed_taps(figures, arcs, top_steps, failures)
        check_pins(routed_pins(arcs, names), interfaces, bridge_steps, figures, "routed", failures)
        if "bridge" in interfaces:
            route = check_routed_bridge(arcs, failures)
            if route is not None:
                slack = bridge_worst(figures, bridge_steps, route)
                print_slacks("  bridge with the routed PLL input", slack)
                for key, value in slack.items():
                    if value < 0:
                        failures.add(f"bridge: {key} slack {value:.3f} ns")
    if args.rtl_only:
        pass
    elif args.report:
        check_report(args.report, figures, arcs, interfaces, failures)
    else:
        failures.add("no report: the clock constraints and the I/O cell data paths need --report")

    print(f"budget check: {'FAIL, ' + str(len(failures)) + ' problems' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
