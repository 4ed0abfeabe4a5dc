#!/usr/bin/env python3
"""Clock crossing check of a routed design."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

# Cell delays in ns. nextpnr reports 0.40 ns clock-to-output and at most
# 0.35 ns through a slice for the LFE5U-85F grade 8, so these round them up.
# RAM and multiplier outputs are not in its reports and take a generous figure.
CLOCK_TO_OUTPUT = {"TRELLIS_FF": 0.40, "IOLOGIC": 0.40, "SIOLOGIC": 0.40}
RAM_TO_OUTPUT = 2.50
COMB_DELAY = 0.40
SETUP = 0.30

# Hold of a slice's direct data input is at most 0.23 ns in nextpnr's grade 8 data
HOLD = 0.30

# Synchronizer stages, from sync_2ff, clk_bit_sync, reset_sync and clk_reset_sync
FIRST_STAGE = re.compile(r"\.meta(\[\d+\])?$", re.M)
GRAY_SYNC = re.compile(r"pointer_sync\[\d+\]\.\w+_bit\.meta$", re.M)

# Crossings of the specification: title, kind, launch clocks, capture clocks and
# a pattern for the capturing register's names and source files
RX = ("rx0_sclk", "rx1_sclk")
SDRAM = "sdram_clock"
CROSSINGS = [
    # synchronized bits
    ("link status", "sync", RX, "dp_clk", r"\.u_monitor\.u_\w+\.meta$"),
    ("link sync request", "sync", "dp_clk", RX, r"\.u_rx\.u_sync_active\.meta$"),
    ("handshake request, acknowledge", "sync", "*", "*", r"\.(request|acknowledge)_sync\.meta$"),
    ("handshake peer ready", "sync", "*", "*", r"\.(b_ready|osc_dp_ready_sync|dp_down_sync)\.meta$"),
    ("capture toggles and levels", "sync", "*", "*", r"^capture\.[\w.]+_bit\d?\.meta$"),
    ("PLL locks", "sync", "*", "ctrl_clk", r"\.lock_sync\.meta(\[\d+\])?$"),
    ("clock monitors", "sync", "*", "osc_clk", r"\.monitor_sync\.meta$"),
    ("restore running", "sync", "osc_clk", "dp_clk", r"\.running_sync\.meta$"),
    ("tap busy", "sync", "osc_clk", "dp_clk", r"\.tap_busy_sync\.meta$"),
    ("pending event", "sync", "ctrl_clk", "osc_clk", r"\.irq_pending_sync_bit\.meta$"),
    ("edge sequencer", "sync", "dp_clk", "osc_clk", r"^clocks\.[\w.]*done_sync\.meta$"),
    # Gray-coded FIFO pointers
    ("capture FIFO pointers", "gray", ("dp_clk", SDRAM), ("dp_clk", SDRAM), r"^capture\.capture_buffer\."),
    ("readback FIFO pointers", "gray", (SDRAM, "ctrl_clk"), (SDRAM, "ctrl_clk"), r"^capture\.readback_buffer\."),
    # reset assertion
    ("reset synchronizers", "reset", "*", "*", r"."),
    # data held by a handshake or a FIFO pointer
    ("register bus commands", "data", "ctrl_clk", "dp_clk", r"^src:rtl/ctrl/"),
    ("register bus status", "data", "dp_clk", "ctrl_clk", r"^src:rtl/ctrl/"),
    ("restore domain from dp", "data", "dp_clk", "osc_clk", r"^src:rtl/restore/"),
    ("restore domain to dp", "data", "osc_clk", "dp_clk", r"^src:rtl/restore/"),
    ("restore domain from ctrl", "data", "ctrl_clk", "osc_clk", r"^src:rtl/restore/"),
    ("restore domain to ctrl", "data", "osc_clk", "ctrl_clk", r"^src:rtl/(restore|ctrl)/"),
    ("capture commands", "data", "ctrl_clk", SDRAM, r"^src:rtl/capture/capture_sdram\.sv"),
    ("capture status", "data", SDRAM, "ctrl_clk", r"^src:rtl/capture/capture_regs\.sv"),
    ("capture writer settings", "data", SDRAM, "dp_clk", r"^src:rtl/capture/capture_writer\.sv"),
    ("readback FIFO words", "data", SDRAM, "ctrl_clk", r"^capture\.readback_buffer\.(lut_ram\.)?ram_data"),
    # first stages without a load
    ("unloaded first stages", "unloaded", "*", "*", r"."),
    # one PLL
    ("SDRAM pin clock", "phase", SDRAM, "sdram_clock_shift", r"^sdram_clk\$tr_io"),
]

# Clocks of one PLL, with the lag of the second in periods of the first
RELATED = {("sdram_clock", "sdram_clock_shift"): 0.75}

# PLL outputs sampled as data: title, PLL output, capture clock and the sampling register
SAMPLES = [
    ("divider phase sample", "CLKOS2", "dp_clk", r"^clocks\.phase_check\.sampler\.meta$"),
]

# Clock cells that a clock passes on its way from a PLL to a register, with their clock input
CLOCK_PATH = {"DCCA": "CLKI", "CLKDIVF": "CLKI", "ECLKSYNCB": "ECLKI", "TRELLIS_ECLKBUF": "ECLKI"}

# nextpnr has no delay for these cells or for the fixed connections of the global network, so their sum on a
# sampler's clock route is assumed to lie in this range (ns)
CELL_INSERTION = (0.0, 2.00)
CLOCK_PIN = re.compile(r"^(CLK[A-D0-3]?|WCK|ECLK|ECLKI|CLKI|CLKFB|SCLK)$")
PLL_OUTPUTS = ("CLKOP", "CLKOS", "CLKOS2", "CLKOS3")

# Bounds in destination and source periods
BOUND_RULE = {
    "sync": "1 Tdst - setup",
    "unloaded": "1 Tdst - setup",
    "reset": "1 Tdst - setup",
    "gray": "min(Tsrc, Tdst) - setup",
    "data": "2 Tdst - setup",
    "phase": "lag - setup",
    "sample": "clock - data within edge distance",
}

CONTROL_BIT = re.compile(r"(\.(a_request|b_acknowledge)|_toggle)(\[\d+\])?$", re.M)
GENERATED = re.compile(r"_(LUT4|CCU2C|TRELLIS|PFUMX|L6MUX21|DPR16X4)_")
SYNC_SOURCES = re.compile(r"^src:rtl/(common/sync_2ff|top/clk_bit_sync)\.sv$", re.M)
RESET_SOURCES = re.compile(r"^src:rtl/(common/reset_sync|top/clk_reset_sync)\.sv$", re.M)

CLOCK_CELLS = {"DCCA", "DCSC", "ECLKSYNCB", "CLKDIVF", "EHXPLLL", "OSCG", "TRELLIS_ECLKBUF", "ECLKBRIDGECS",
               "DLLDELD", "DDRDLL", "GSR", "SGSR", "PUR", "DTR", "USRMCLK", "JTAGG", "TRELLIS_GSR", "EXTREFB",
               "DCUA", "PCSCLKDIV", "DQSBUFM"}


class CheckError(Exception):
    pass


def matches(rule, clock):
    if isinstance(rule, str):
        rule = (rule,)
    return "*" in rule or clock in rule


# Stages of the global clock network that nextpnr binds without a pip, with the stage that drives each
GLOBAL_FEEDS = [
    (re.compile(r"^G_HPBX(\d\d)00$"), r"^[LR]_HPBX%s00$", "row"),
    (re.compile(r"^G_VPTX(\d{4})$"), r"^G_VPTX%s$", "near"),
    (re.compile(r"^G_HPRX(\d\d)00$"), r"^G_[UL][LR]PCLK%d$", "near"),
]


def split_wire(name):
    match = re.match(r"^X(\d+)/Y(\d+)/(.+)$", name)
    return (int(match.group(1)), int(match.group(2)), match.group(3)) if match else (0, 0, name)


# Find the bound wire that drives a fixed connection of the global network
def global_feed(ctx, name, pips):
    x, y, base = split_wire(name)
    for stage, feed, choice in GLOBAL_FEEDS:
        match = stage.match(base)
        if not match:
            continue
        index = match.group(1) if "%s" in feed else int(match.group(1))
        pattern = re.compile(feed % index)
        candidates = []
        for other, pip in pips.items():
            other_x, other_y, other_base = split_wire(other)
            if pip is None or not pattern.match(other_base):
                continue
            if choice == "row" and other_y != y:
                continue
            location = ctx.getPipLocation(pip)
            candidates.append((abs(location.x - x) + abs(location.y - y), other))
        return min(candidates)[1] if candidates else None
    return None


# Sum the pips from a sink back to the driver, across the fixed connections of a global net
def walked_delay(ctx, net, user):
    pips = {}
    for item in net.wires:
        pip = item.second.pip
        pips[str(item.first)] = pip if pip is not None and str(pip) not in ("", "None") else None
    source = str(ctx.getBelPinWire(net.driver.cell.bel, net.driver.port))
    name = str(ctx.getBelPinWire(user.cell.bel, user.port))
    delay = 0.0
    count = 0
    fixed = 0
    for _ in range(4 * len(pips) + 4):
        if name == source:
            return delay, count, fixed, True
        pip = pips.get(name)
        if pip is None:
            name = global_feed(ctx, name, pips)
            fixed += 1
            if name is None:
                break
            continue
        delay += ctx.getDelayNS(ctx.getPipDelay(pip).maxDelay())
        count += 1
        name = str(ctx.getPipSrcWire(pip))
    return delay, count, fixed, False


# Arc delays from nextpnr, run inside nextpnr-ecp5 --run
def nextpnr_arc_delays(ctx):
    request = json.load(open(os.environ["CROSSINGS_ARCS"]))
    wanted = defaultdict(set)
    walked = set()
    for driver_cell, driver_port, sink_cell, sink_port, walk in request:
        wanted[(driver_cell, driver_port)].add((sink_cell, sink_port))
        if walk:
            walked.add((driver_cell, driver_port, sink_cell, sink_port))
    answer = []
    unrouted = 0
    for name, net in ctx.nets:
        if net.driver.cell is None:
            continue
        key = (net.driver.cell.name, str(net.driver.port))
        if key not in wanted:
            continue
        for user in net.users:
            sink = (user.cell.name, str(user.port))
            if sink not in wanted[key]:
                continue
            if key + sink in walked:
                delay, count, fixed, routed = walked_delay(ctx, net, user)
                answer.append([key[0], key[1], sink[0], sink[1], delay, routed, count, fixed])
            else:
                # Count an arc as routed only if its sink wire is bound to the net
                bound = ctx.getBoundWireNet(ctx.getBelPinWire(user.cell.bel, user.port))
                routed = bound is not None and bound.name == net.name
                delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
                answer.append([key[0], key[1], sink[0], sink[1], delay, routed, 0, 0])
            unrouted += not routed
    json.dump(answer, open(os.environ["CROSSINGS_DELAYS"], "w"))
    print("crossings: %d arc delays written, %d on unrouted nets" % (len(answer), unrouted))


class Design:
    def __init__(self, path):
        try:
            with open(path) as handle:
                data = json.load(handle)
        except (OSError, ValueError) as error:
            raise CheckError("cannot read routed design %s: %s" % (path, error))
        modules = data.get("modules") or {}
        tops = [m for m in modules.values() if m.get("attributes", {}).get("top")]
        if len(tops) != 1 or not tops[0].get("cells"):
            raise CheckError("%s has no single top module with cells" % path)
        top = tops[0]
        if not str(top.get("settings", {}).get("route", "0")).strip("0 "):
            raise CheckError("%s is not routed (no route setting)" % path)
        self.cells = top["cells"]

        # Name every bit, preferring visible names
        self.names = defaultdict(list)
        for name, net in top["netnames"].items():
            for bit in net["bits"]:
                if isinstance(bit, int):
                    if net.get("hide_name"):
                        self.names[bit].append(name)
                    else:
                        self.names[bit].insert(0, name)

        # Connect drivers and sinks
        self.driver = {}
        self.sinks = defaultdict(list)
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                for bit in bits:
                    if not isinstance(bit, int):
                        continue
                    if directions.get(port) == "output":
                        self.driver[bit] = (cell_name, port)
                    else:
                        self.sinks[bit].append((cell_name, port))

    def bit(self, cell_name, port):
        bits = self.cells[cell_name]["connections"].get(port) or []
        return bits[0] if bits and isinstance(bits[0], int) else None

    def clock_of(self, cell_name, port):
        bit = self.bit(cell_name, port)
        if bit is None:
            return None
        name = self.names[bit][0] if self.names[bit] else "bit%d" % bit
        if name.startswith("$PACKER_"):
            return None
        return name.replace("$glbnet$", "")

    def label(self, cell_name):
        if cell_name not in self.cells:
            return cell_name
        cell = self.cells[cell_name]
        if cell["type"] == "TRELLIS_FF":
            bit = self.bit(cell_name, "Q")
            visible = sorted((n for n in self.names.get(bit, []) if not n.startswith("$")),
                             key=lambda n: (bool(GENERATED.search(n)), n.count(".") == 0, len(n)))
            if visible and not GENERATED.search(visible[0]):
                return visible[0]
        return re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)

    def identity(self, cell_name):
        cell = self.cells[cell_name]
        names = [cell_name, re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell_name)]
        if cell["type"] == "TRELLIS_FF":
            names += self.names.get(self.bit(cell_name, "Q"), [])
        source = cell.get("attributes", {}).get("src", "")
        return "\n".join(names + ["src:" + part.split(":")[0] for part in source.split("|")])


def parameter_value(text):
    text = str(text).strip()
    return int(text, 2) if re.fullmatch(r"[01]{8,}", text) else int(float(text))


def ff_data_port(cell):
    return "DI" if cell["parameters"].get("SD", "1").strip() == "1" else "M"


# Sort cell pins into launches, captures and combinational arcs
def classify(design):
    launch = {}
    capture = {}
    comb_inputs = {}
    unknown = set()
    for cell_name, cell in design.cells.items():
        kind = cell["type"]
        connections = {p: b for p, b in cell["connections"].items() if b}
        directions = cell.get("port_directions", {})
        outputs = [p for p in connections if directions.get(p) == "output"]
        inputs = [p for p in connections if directions.get(p) != "output"]
        if kind == "TRELLIS_FF":
            clock = design.clock_of(cell_name, "CLK")
            launch[(cell_name, "Q")] = (clock, CLOCK_TO_OUTPUT[kind])
            for port in inputs:
                if port != "CLK":
                    capture[(cell_name, port)] = clock
        elif kind == "TRELLIS_COMB":
            mode = cell["parameters"].get("MODE", "LOGIC").strip()
            if mode == "DPRAM":
                clock = design.clock_of(cell_name, "WCK")
                read = [p for p in inputs if p in ("A", "B", "C", "D")]
                for port in inputs:
                    if port not in read and port != "WCK":
                        capture[(cell_name, port)] = clock
                for port in outputs:
                    launch[(cell_name, port)] = (clock, RAM_TO_OUTPUT)
                    comb_inputs[(cell_name, port)] = read
            else:
                for port in outputs:
                    comb_inputs[(cell_name, port)] = inputs
        elif kind == "TRELLIS_RAMW":
            for port in outputs:
                comb_inputs[(cell_name, port)] = inputs
        elif kind == "DP16KD":
            # A 36-bit port writes through DIA and DIB on CLKA and reads through DOA and DOB on CLKB
            wide_write = parameter_value(cell["parameters"].get("DATA_WIDTH_A", "18")) == 36
            wide_read = parameter_value(cell["parameters"].get("DATA_WIDTH_B", "18")) == 36
            for port in connections:
                side = "A" if re.match(r"^(DIA|ADA|CEA|OCEA|WEA|CSA|RSTA|DOA)", port) else "B"
                if wide_write and port.startswith("DI"):
                    side = "A"
                if wide_read and port.startswith("DO"):
                    side = "B"
                clock = design.clock_of(cell_name, "CLK" + side)
                if port.startswith("CLK"):
                    continue
                if directions.get(port) == "output":
                    launch[(cell_name, port)] = (clock, RAM_TO_OUTPUT)
                else:
                    capture[(cell_name, port)] = clock
        elif kind in ("MULT18X18D", "ALU54B"):
            clocks = [design.clock_of(cell_name, p) for p in ("CLK0", "CLK1", "CLK2", "CLK3") if p in connections]
            clocks = [c for c in clocks if c is not None]
            if len(set(clocks)) != 1:
                unknown.add("%s %s with clocks %s" % (kind, cell_name, clocks))
                continue
            for port in connections:
                if port.startswith("CLK"):
                    continue
                if directions.get(port) == "output":
                    launch[(cell_name, port)] = (clocks[0], RAM_TO_OUTPUT)
                else:
                    capture[(cell_name, port)] = clocks[0]
        elif kind in ("IOLOGIC", "SIOLOGIC"):
            clock = design.clock_of(cell_name, "CLK")
            for port in connections:
                if port in ("CLK", "ECLK", "PADDI", "DI"):
                    continue
                if directions.get(port) == "output":
                    if port.startswith("RXDATA") or port == "INFF":
                        launch[(cell_name, port)] = (clock, CLOCK_TO_OUTPUT[kind])
                else:
                    capture[(cell_name, port)] = clock
        elif kind == "TRELLIS_IO" or kind in CLOCK_CELLS:
            continue
        else:
            unknown.add("%s %s" % (kind, cell_name))
    if unknown:
        raise CheckError("cell types the check does not know: " + ", ".join(sorted(unknown)[:5]))
    return launch, capture, comb_inputs


# Find the launch clocks that reach every bit through logic
def launch_clocks(design, launch, comb_inputs):
    clocks = {}
    for bit, source in design.driver.items():
        if source in launch and launch[source][0] is not None:
            clocks[bit] = {launch[source][0]}
    pending = {}

    def inputs_of(bit):
        source = design.driver.get(bit)
        if source is None or source not in comb_inputs:
            return []
        cell_name = source[0]
        return [b for port in comb_inputs[source] for b in design.cells[cell_name]["connections"][port]
                if isinstance(b, int)]

    # Walk iteratively, a carry chain is deeper than Python's recursion limit
    for start in design.driver:
        if start in clocks:
            continue
        stack = [start]
        while stack:
            bit = stack[-1]
            if bit in clocks:
                stack.pop()
                continue
            if pending.get(bit):
                result = set()
                for source_bit in inputs_of(bit):
                    result |= clocks.get(source_bit, set())
                if bit in design.driver and design.driver[bit] in launch and launch[design.driver[bit]][0]:
                    result.add(launch[design.driver[bit]][0])
                clocks[bit] = result
                stack.pop()
                continue
            pending[bit] = True
            for source_bit in inputs_of(bit):
                if source_bit not in clocks:
                    if pending.get(source_bit):
                        raise CheckError("combinational loop through %s" % design.names[source_bit][:1])
                    stack.append(source_bit)
    return clocks


# Trace every capture pin back through the cone of its foreign launches
def trace_crossings(design, capture, comb_inputs, clocks):
    captures = []
    arcs = set()
    for (cell_name, port), capture_clock in capture.items():
        bit = design.bit(cell_name, port)
        if bit is None or capture_clock is None:
            continue
        foreign = clocks.get(bit, set()) - {capture_clock}
        if not foreign:
            continue
        captures.append(((cell_name, port), capture_clock, bit))
        seen = set()
        stack = [(bit, (cell_name, port))]
        while stack:
            current, sink = stack.pop()
            source = design.driver.get(current)
            if source is None or clocks.get(current, set()).isdisjoint(foreign):
                continue
            arcs.add((source, sink))
            if current in seen:
                continue
            seen.add(current)
            for input_port in comb_inputs.get(source, []):
                for input_bit in design.cells[source[0]]["connections"][input_port]:
                    if isinstance(input_bit, int):
                        stack.append((input_bit, (source[0], input_port)))
    return captures, arcs


# Find the latest arrival of every foreign launch at a capture pin
def arrivals(design, launch, comb_inputs, clocks, delays, capture_pin, capture_clock, bit, memo):
    def inputs(current):
        source = design.driver[current]
        return [(b, (source[0], p)) for p in comb_inputs.get(source, [])
                for b in design.cells[source[0]]["connections"][p] if isinstance(b, int)
                and design.driver.get(b) is not None and clocks.get(b, set()) - {capture_clock}]

    # Walk the cone, inputs before the bits they drive
    stack = [(bit, False)]
    while stack:
        current, done = stack.pop()
        if (current, capture_clock) in memo:
            continue
        if done:
            result = {}
            source = design.driver[current]
            if source in launch and launch[source][0] != capture_clock:
                result[source] = launch[source][1]
            for input_bit, sink in inputs(current):
                through = memo[(input_bit, capture_clock)]
                wire = delays[(design.driver[input_bit], sink)]
                for start, arrival in through.items():
                    total = arrival + wire + COMB_DELAY
                    if total > result.get(start, -1.0):
                        result[start] = total
            memo[(current, capture_clock)] = result
            continue
        stack.append((current, True))
        for input_bit, _ in inputs(current):
            if (input_bit, capture_clock) not in memo:
                stack.append((input_bit, False))
    wire = delays[(design.driver[bit], capture_pin)]
    return {start: arrival + wire for start, arrival in memo[(bit, capture_clock)].items()}


def arc_delays(routed, arcs, nextpnr, work, walked=()):
    request = os.path.join(work, "arcs.json")
    answer = os.path.join(work, "delays.json")
    wanted = {(source, sink): False for source, sink in arcs}
    wanted.update({(source, sink): True for source, sink in walked})
    json.dump(sorted([list(source) + list(sink) + [walk] for (source, sink), walk in wanted.items()]),
              open(request, "w"))
    environment = dict(os.environ, CROSSINGS_ARCS=request, CROSSINGS_DELAYS=answer)
    command = [nextpnr, "--85k", "--package", "CABGA381", "--speed", "8", "--json", routed,
               "--no-pack", "--no-place", "--no-route", "--run", os.path.abspath(__file__)]
    print("crossings: asking nextpnr for %d routed arc delays" % len(wanted), flush=True)
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(answer):
        raise CheckError("nextpnr arc delay run failed: " + (result.stderr or result.stdout)[-400:])
    delays = {}
    pips = {}
    unrouted = []
    for driver_cell, driver_port, sink_cell, sink_port, delay, routed_net, count, fixed in json.load(open(answer)):
        arc = ((driver_cell, driver_port), (sink_cell, sink_port))
        delays[arc] = delay
        pips[arc] = (count, fixed)
        if not routed_net:
            unrouted.append(arc)
    missing = set(wanted) - set(delays)
    if missing:
        raise CheckError("nextpnr gave no delay for %d arcs, for example %s" % (len(missing), sorted(missing)[0]))
    return delays, unrouted, pips


def clock_periods(log_path):
    try:
        text = open(log_path).read()
    except OSError as error:
        raise CheckError("cannot read %s: %s" % (log_path, error))
    if "Program finished normally" not in text and "nextpnr exit" not in text:
        print("crossings: note, %s does not show a normal end" % log_path)
    periods = {}
    for name, frequency in re.findall(r"constraining clock net '([^']+)' to ([\d.]+) MHz", text):
        periods[name] = 1000.0 / float(frequency)
    for name, frequency in re.findall(r"Max frequency for clock +'([^']+)': [\d.]+ MHz \((?:PASS|FAIL) at ([\d.]+) MHz\)",
                                      text):
        periods[name.replace("$glbnet$", "")] = 1000.0 / float(frequency)
    if not periods:
        raise CheckError("%s has no clock frequencies" % log_path)
    return periods


# Take nextpnr's own worst path of each clock pair from the last report in its log
def nextpnr_cross_domain(log_path):
    text = open(log_path).read()
    worst = {}
    pattern = r"Critical path report for cross-domain path 'posedge ([^']+)' -> 'posedge ([^']+)':\n(.*?)\n\n"
    for source, destination, body in re.findall(pattern, text, re.S):
        totals = re.findall(r"^Info: +[\w-]+ +[\d.]+ +([\d.]+) ", body, re.M)
        if totals:
            worst[(source.replace("$glbnet$", ""), destination.replace("$glbnet$", ""))] = float(totals[-1])
    return worst


def bound_of(kind, source_period, destination_period, lag=0.0):
    if kind == "phase":
        return lag * source_period - SETUP
    if kind == "data":
        return 2 * destination_period - SETUP
    if kind == "gray":
        return min(source_period, destination_period) - SETUP
    return destination_period - SETUP


# Check the structure of each landing and give it a row of the list
def landing(design, crossing):
    cell_name, port = crossing["capture"]
    cell = design.cells[cell_name]
    identity = design.identity(cell_name)
    first_stage = SYNC_SOURCES.search(identity) and FIRST_STAGE.search(identity)

    if (crossing["from"], crossing["to"]) in RELATED:
        kind = "phase"
    elif cell["type"] != "TRELLIS_FF":
        return None, "lands on %s pin %s" % (cell["type"], port)
    elif port == "LSR":
        if not RESET_SOURCES.search(identity):
            return None, "reset lands on a register that is no reset synchronizer"
        kind = "reset"
    elif port == ff_data_port(cell) and first_stage:
        # Accept a first stage only if it feeds exactly one second stage on its own clock
        sinks = design.sinks.get(design.bit(cell_name, "Q"), [])
        second = [s for s in sinks if design.cells[s[0]]["type"] == "TRELLIS_FF"
                  and s[1] == ff_data_port(design.cells[s[0]])
                  and design.clock_of(s[0], "CLK") == crossing["to"]]
        if not sinks:
            # A kept first stage whose second stage was removed for want of a load
            kind = "unloaded"
        elif len(sinks) != 1 or len(second) != 1:
            return None, "first stage does not drive exactly one second stage"
        else:
            kind = "gray" if GRAY_SYNC.search(identity) else "sync"
    elif SYNC_SOURCES.search(identity) or RESET_SOURCES.search(identity):
        return None, "lands on pin %s of a synchronizer stage that is not the first" % port
    elif CONTROL_BIT.search(design.identity(crossing["launch"][0])):
        return None, "handshake control bit lands on a register that is no synchronizer"
    else:
        kind = "data"

    for row in CROSSINGS:
        title, row_kind, sources, destinations, pattern = row
        if row_kind == kind and matches(sources, crossing["from"]) and matches(destinations, crossing["to"]) \
                and re.search(pattern, identity, re.M):
            return row, None
    return None, "%s is not in the crossing list" % kind


def pll_number(cell_name, cell, name):
    value = cell["parameters"].get(name)
    if value is None:
        raise CheckError("PLL %s has no %s" % (cell_name, name))
    return parameter_value(value)


def vco_period(cell_name, cell):
    reference = cell.get("attributes", {}).get("FREQUENCY_PIN_CLKI")
    if reference is None:
        raise CheckError("PLL %s has no FREQUENCY_PIN_CLKI" % cell_name)
    feedback = str(cell["parameters"].get("FEEDBK_PATH", "CLKOP")).strip()
    output = re.sub(r"^INT_O", "CLKO", feedback)
    if output not in PLL_OUTPUTS:
        raise CheckError("PLL %s feeds back from %s, which the check does not know" % (cell_name, feedback))
    vco = float(reference) / pll_number(cell_name, cell, "CLKI_DIV") * pll_number(cell_name, cell, "CLKFB_DIV") \
        * pll_number(cell_name, cell, output + "_DIV")
    return 1000.0 / vco


# Smallest distance in VCO periods from a rising edge of one PLL output to any edge of another
def edge_distance(cell_name, cell, clock_output, data_output):
    clock_divider = pll_number(cell_name, cell, clock_output + "_DIV")
    data_divider = pll_number(cell_name, cell, data_output + "_DIV")
    if data_divider % 2:
        raise CheckError("%s of PLL %s divides by %d, so its edges are not half a period apart" % (
            data_output, cell_name, data_divider))
    lattice = math.gcd(clock_divider, data_divider // 2)
    distance = None

    # Read CPHASE both ways, counted from zero and with zero phase at DIV - 1
    for zero_at_divider in (False, True):
        phases = []
        for output, divider in ((clock_output, clock_divider), (data_output, data_divider)):
            phase = pll_number(cell_name, cell, output + "_CPHASE") + pll_number(cell_name, cell, output + "_FPHASE") / 8.0
            phases.append(phase - (divider - 1 if zero_at_divider else 0))
        offset = (phases[0] - phases[1]) % lattice
        distance = min(offset, lattice - offset) if distance is None else min(distance, offset, lattice - offset)
    return distance


# Follow a register's clock back through the clock cells to its PLL
def clock_route(design, cell_name):
    arcs = []
    cells = []
    sink = (cell_name, "CLK")
    for _ in range(len(CLOCK_PATH) + 4):
        bit = design.bit(*sink)
        source = design.driver.get(bit) if bit is not None else None
        if source is None:
            raise CheckError("the clock of %s has no driver" % design.label(cell_name))
        arcs.append((source, sink))
        kind = design.cells[source[0]]["type"]
        if kind == "EHXPLLL":
            return source, arcs, cells
        if kind not in CLOCK_PATH:
            raise CheckError("the clock of %s comes from %s %s, which the check cannot follow" % (
                design.label(cell_name), kind, source[0]))
        cells.append(kind)
        sink = (source[0], CLOCK_PATH[kind])
    raise CheckError("the clock of %s passes more clock cells than the check follows" % design.label(cell_name))


# Find every PLL output that reaches a pin other than a clock pin, and match it to a sample row
def pll_samples(design):
    samples = []
    problems = []
    for cell_name, cell in design.cells.items():
        if cell["type"] != "EHXPLLL":
            continue
        for port in PLL_OUTPUTS:
            bit = design.bit(cell_name, port)
            if bit is None:
                continue
            for sink_cell, sink_port in design.sinks.get(bit, []):
                sink = design.cells[sink_cell]
                if sink["type"] in CLOCK_CELLS or CLOCK_PIN.match(sink_port):
                    continue
                use = {"launch": (cell_name, port), "capture": (sink_cell, sink_port),
                       "from": design.clock_of(cell_name, port) or port, "to": design.clock_of(sink_cell, "CLK")}
                identity = design.identity(sink_cell)
                rows = [row for row in SAMPLES if row[1] == port and row[2] == use["to"]
                        and re.search(row[3], identity, re.M)]
                second = []
                if sink["type"] == "TRELLIS_FF" and sink_port == ff_data_port(sink):
                    second = [s for s in design.sinks.get(design.bit(sink_cell, "Q"), [])
                              if design.cells[s[0]]["type"] == "TRELLIS_FF"
                              and s[1] == ff_data_port(design.cells[s[0]])
                              and design.clock_of(s[0], "CLK") == use["to"]]
                if not rows:
                    problems.append(("PLL output %s lands on %s pin %s, which no sample row covers" % (
                        port, sink["type"], sink_port), use))
                elif not (SYNC_SOURCES.search(identity) and FIRST_STAGE.search(identity)) or len(second) != 1 \
                        or len(design.sinks.get(design.bit(sink_cell, "Q"), [])) != 1:
                    problems.append(("PLL output %s lands on a register that is no synchronizer first stage" % port,
                                     use))
                else:
                    use["row"] = rows[0]
                    samples.append(use)
    return samples, problems


# Bound each sample by the skew between the sampled output's route and the clock's insertion
def check_sample(design, sample, delays, pips):
    pll_name, output = sample["launch"]
    pll = design.cells[pll_name]
    source, arcs, cells = sample["clock_route"]
    data = delays[(sample["launch"], sample["capture"])]
    clock = sum(delays[arc] for arc in arcs)
    count = sum(pips[arc][0] for arc in arcs)
    fixed = sum(pips[arc][1] for arc in arcs)
    period = vco_period(pll_name, pll)
    distance = edge_distance(pll_name, pll, source[1], output)
    margin = distance * period
    early = clock + CELL_INSERTION[0] - data
    late = clock + CELL_INSERTION[1] - data
    lower = SETUP - margin
    upper = margin - HOLD
    print("crossings: %s, %s route %.2f ns to %s, %s route %.2f ns from %s over %d pips and %d fixed "
          "connections" % (sample["row"][0], output, data, design.label(sample["capture"][0]), sample["to"], clock,
                           source[1], count, fixed))
    for arc in arcs:
        print("crossings:     %s.%s -> %s.%s %.3f ns over %d pips and %d fixed connections" % (
            arc[0][0], arc[0][1], arc[1][0], arc[1][1], delays[arc], pips[arc][0], pips[arc][1]))
    print("crossings: %s, %s and the fixed connections assumed %.2f to %.2f ns, skew %+.2f to %+.2f ns, "
          "margin %.2f ns (%.2f VCO periods of %.3f ns), bound %+.2f to %+.2f ns, %.2f ns left for the cells" % (
              sample["row"][0], ", ".join(cells), CELL_INSERTION[0], CELL_INSERTION[1], early, late, margin, distance,
              period, lower, upper, upper - (clock - data)))
    return early, late, lower, upper


# Fold indices and generated suffixes so that one fault gives one line
def family(name):
    name = re.sub(r"_(LUT4|CCU2C|TRELLIS|PFUMX|L6MUX21)_.*$|\$\w+$", "", name)
    return re.sub(r"\.\d+\.\d+$", ".*", re.sub(r"\[\d+\]", "[*]", name))


# Write a copy of a routed design with one planted fault
def plant(routed, log, fault, out):
    data = json.load(open(routed))
    top = [m for m in data["modules"].values() if m.get("attributes", {}).get("top")][0]
    cells = top["cells"]
    first_net = top["netnames"].get("register_bus.cfg_xfer.request_sync.meta", {"bits": []})["bits"]
    target = [n for n, cell in cells.items() if cell["type"] == "TRELLIS_FF"
              and cell["connections"].get("Q") == first_net[:1]]
    if not target:
        raise CheckError("no cfg_xfer request synchronizer to plant a fault on")
    meta = target[0]
    meta_q = cells[meta]["connections"]["Q"][0]
    meta_d = cells[meta]["connections"][ff_data_port(cells[meta])][0]
    log_text = open(log).read()

    if fault == "plain":
        # Make the first stage an ordinary register of the handshake
        cell = cells.pop(meta)
        cell["attributes"]["src"] = "rtl/ctrl/ctrl_xfer.sv:47.9"
        cells["register_bus.cfg_xfer.request_copy_TRELLIS_FF_Q"] = cell
        for name in [n for n, net in top["netnames"].items() if meta_q in net["bits"]]:
            top["netnames"][name.replace("request_sync.meta", "request_copy")] = top["netnames"].pop(name)
    elif fault == "bypass":
        # Feed the second stage from the launch register, leaving the first stage unused
        second = [c for c, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                  and cell["connections"].get(ff_data_port(cell)) == [meta_q]]
        cells[second[0]]["connections"][ff_data_port(cells[second[0]])] = [meta_d]
    elif fault == "clock":
        # Time dp_clk at 1 GHz, so no dp_clk bound can be met
        log_text = re.sub(r"(clock +'\$glbnet\$dp_clk': [\d.]+ MHz \((?:PASS|FAIL) at )[\d.]+", r"\g<1>1000.00", log_text)
    elif fault == "noclock":
        log_text = re.sub(r"Max frequency for clock|constraining clock net", "clock", log_text)
    elif fault in ("cphase", "sampler"):
        plls = [n for n, cell in cells.items() if cell["type"] == "EHXPLLL" and cell["connections"].get("CLKOS2")]
        if len(plls) != 1:
            raise CheckError("no single PLL with CLKOS2 to plant a fault on")
        pll = cells[plls[0]]
        if fault == "cphase":
            # Put the CLKOS2 edges on the CLKOP edges
            pll["parameters"]["CLKOS2_CPHASE"] = pll["parameters"]["CLKOP_CPHASE"]
            meta = plls[0]
        else:
            # Detach the sampler's data input from CLKOS2
            samplers = [(n, p) for n, cell in cells.items() if cell["type"] == "TRELLIS_FF"
                        for p in ("M", "DI") if cell["connections"].get(p) == pll["connections"]["CLKOS2"]]
            if len(samplers) != 1:
                raise CheckError("no single register samples CLKOS2")
            meta, port = samplers[0]
            cells[meta]["connections"][port] = []
    else:
        raise CheckError("unknown fault %s" % fault)

    os.makedirs(out, exist_ok=True)
    json.dump(data, open(os.path.join(out, "routed.json"), "w"))
    open(os.path.join(out, "pnr.log"), "w").write(log_text)
    print("crossings: planted %s fault at %s in %s" % (fault, meta, out))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="routed.json of nextpnr-ecp5")
    parser.add_argument("--log", help="pnr.log beside it, for the clock frequencies")
    parser.add_argument("--nextpnr", default="nextpnr-ecp5")
    parser.add_argument("--work", help="folder for the arc lists")
    parser.add_argument("--detail", action="store_true", help="print every crossing")
    parser.add_argument("--plant", choices=("plain", "bypass", "clock", "noclock", "cphase", "sampler"),
                        help="write a faulty copy of the design into --work instead of checking it")
    options = parser.parse_args()
    log = options.log or os.path.join(os.path.dirname(options.routed), "pnr.log")

    if options.plant:
        try:
            plant(options.routed, log, options.plant, options.work)
        except (CheckError, OSError, ValueError, KeyError, IndexError) as error:
            print("crossings: cannot plant %s: %s" % (options.plant, error))
            return 1
        return 0

    try:
        print("crossings: reading %s" % options.routed, flush=True)
        periods = clock_periods(log)
        print("crossings: clocks " + ", ".join("%s %.3f ns" % item for item in sorted(periods.items())))
        design = Design(options.routed)
        launch, capture, comb_inputs = classify(design)
        for clock in {c for c, _ in launch.values()} | set(capture.values()):
            if clock is not None and clock not in periods:
                raise CheckError("clock %s drives registers but has no frequency in %s" % (clock, log))
        clocks = launch_clocks(design, launch, comb_inputs)
        captures, arcs = trace_crossings(design, capture, comb_inputs, clocks)
        print("crossings: %d register inputs see another clock, %d arcs in their cones" % (len(captures), len(arcs)),
              flush=True)
        if not captures:
            raise CheckError("no crossing found, the clock information is missing")

        # Add the PLL outputs sampled as data, with the clock route of each sampler
        samples, sample_problems = pll_samples(design)
        walked = set()
        for sample in samples:
            sample["clock_route"] = clock_route(design, sample["capture"][0])
            if sample["clock_route"][0][0] != sample["launch"][0]:
                raise CheckError("%s samples %s of one PLL on a clock of another" % (
                    design.label(sample["capture"][0]), sample["launch"][1]))
            walked |= set(sample["clock_route"][1])
            arcs.add((sample["launch"], sample["capture"]))
        print("crossings: %d PLL outputs sampled as data, %d clock arcs to follow" % (len(samples), len(walked)),
              flush=True)

        work = options.work or tempfile.mkdtemp(prefix="crossings")
        os.makedirs(work, exist_ok=True)
        delays, unrouted, pips = arc_delays(options.routed, arcs, options.nextpnr, work, walked)
    except CheckError as error:
        print("crossings: FAIL, %s" % error)
        return 1

    # Pair every capture with each foreign launch and its worst arrival
    crossings = []
    memo = {}
    for capture_pin, capture_clock, bit in captures:
        found = arrivals(design, launch, comb_inputs, clocks, delays, capture_pin, capture_clock, bit, memo)
        for start, arrival in found.items():
            crossings.append({"launch": start, "capture": capture_pin, "from": launch[start][0],
                              "to": capture_clock, "delay": arrival})
    print("crossings: %d register pairs cross between clocks" % len(crossings), flush=True)

    # Check each landing against the list and its bound
    failures = []
    for source, sink in unrouted:
        failures.append(("arc to pin %s is not routed" % sink[1],
                         {"from": "?", "to": "?", "launch": source, "capture": sink}))
    groups = defaultdict(lambda: {"count": 0, "worst": None, "bound": None, "slack": None})
    failures += sample_problems
    for sample in samples:
        try:
            early, late, lower, upper = check_sample(design, sample, delays, pips)
        except CheckError as error:
            failures.append((str(error), sample))
            continue
        row = sample["row"]
        worst, bound = (late, upper) if upper - late < early - lower else (early, lower)
        groups[(row[0], "sample", sample["from"], sample["to"])].update(
            count=1, worst=worst, bound=bound, slack=min(upper - late, early - lower),
            path="%s -> %s" % (sample["launch"][1], design.label(sample["capture"][0])))
        if late > upper or early < lower:
            failures.append(("skew %+.2f to %+.2f ns is outside %+.2f to %+.2f ns" % (early, late, lower, upper),
                             sample))
    for crossing in crossings:
        worst = crossing["delay"]
        row, problem = landing(design, crossing)
        if row is None:
            failures.append((problem, crossing))
            continue
        bound = bound_of(row[1], periods[crossing["from"]], periods[crossing["to"]],
                         RELATED.get((crossing["from"], crossing["to"]), 0.0))
        key = (row[0], row[1], crossing["from"], crossing["to"])
        group = groups[key]
        group["count"] += 1
        slack = bound - worst
        if group["slack"] is None or slack < group["slack"]:
            group.update(worst=worst, bound=bound, slack=slack,
                         path="%s -> %s" % (design.label(crossing["launch"][0]), design.label(crossing["capture"][0])))
        if slack < 0:
            failures.append(("takes %.2f ns against a bound of %.2f ns" % (worst, bound), crossing))
        if options.detail:
            print("  %-6s %6.2f ns %6.2f ns  %s -> %s" % (row[1], worst, bound, design.label(crossing["launch"][0]),
                                                          design.label(crossing["capture"][0])))

    # Compare the worst path of each clock pair with nextpnr's report
    pair_worst = defaultdict(float)
    for crossing in crossings:
        key = (crossing["from"], crossing["to"])
        pair_worst[key] = max(pair_worst[key], crossing["delay"] + SETUP)
    for key, reported in sorted(nextpnr_cross_domain(log).items()):
        if key not in pair_worst:
            failures.append(("nextpnr reports a %.2f ns path that the check did not find" % reported,
                             {"from": key[0], "to": key[1], "launch": ("?", "?"), "capture": ("?", "?")}))
        elif reported > pair_worst[key] + 0.005:
            failures.append(("nextpnr reports %.2f ns, above the check's %.2f ns" % (reported, pair_worst[key]),
                             {"from": key[0], "to": key[1], "launch": ("?", "?"), "capture": ("?", "?")}))
    print("crossings: %d clock pairs compared with the cross-domain paths in the nextpnr log" % len(pair_worst))

    # Report one line per group
    print("%-32s %-8s %-11s %-17s %5s %8s %8s  %s" % ("crossing", "kind", "from", "to", "pairs", "worst", "bound",
                                                      "rule"))
    for key in sorted(groups):
        group = groups[key]
        title, kind, source, destination = key
        print("%-32s %-8s %-11s %-17s %5d %6.2f ns %6.2f ns  %s" % (
            title, kind, source, destination, group["count"], group["worst"], group["bound"], BOUND_RULE[kind]))
        if options.detail:
            print("    worst: %s" % group["path"])
    used = {key[0] for key in groups}
    for row in CROSSINGS:
        if row[0] not in used:
            print("%-32s %-8s no path in this design" % (row[0], row[1]))
            used.add(row[0])
    for row in SAMPLES:
        if row[0] not in used:
            print("%-32s %-8s no path in this design" % (row[0], "sample"))
            failures.append(("no PLL %s output reaches the sampler of this row" % row[1],
                             {"from": row[1], "to": row[2], "launch": (row[0], "?"), "capture": ("?", "?")}))

    folded = defaultdict(list)
    for problem, crossing in failures:
        key = (problem, crossing["from"], crossing["to"], family(design.label(crossing["launch"][0])),
               family(design.label(crossing["capture"][0])))
        folded[key].append(crossing)
    for (problem, source, destination, launch_family, capture_family), members in sorted(folded.items()):
        print("crossings: error, %s (%s) -> %s (%s), %d pairs: %s" % (
            launch_family, source, capture_family, destination, len(members), problem))
    if failures:
        print("crossings: FAIL, %d errors in %d crossing register pairs" % (len(failures), len(crossings)))
        return 1
    print("crossings: PASS, %d crossing register pairs in %d groups, every one listed and bounded" % (
        len(crossings), len(groups)))
    return 0


if "ctx" in globals():
    nextpnr_arc_delays(globals()["ctx"])
elif __name__ == "__main__":
    sys.exit(main())
