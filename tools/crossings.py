#!/usr/bin/env python3
"""Clock crossing check of a routed design."""

import argparse
import json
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
    ("edge sequencer", "sync", "dp_clk", "osc_clk", r"^clocks\.[\w.]*(done_sync|sampler)\.meta$"),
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

# Bounds in destination and source periods
BOUND_RULE = {
    "sync": "1 Tdst - setup",
    "unloaded": "1 Tdst - setup",
    "reset": "1 Tdst - setup",
    "gray": "min(Tsrc, Tdst) - setup",
    "data": "2 Tdst - setup",
    "phase": "lag - setup",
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


# Arc delays from nextpnr, run inside nextpnr-ecp5 --run
def nextpnr_arc_delays(ctx):
    request = json.load(open(os.environ["CROSSINGS_ARCS"]))
    wanted = defaultdict(set)
    for driver_cell, driver_port, sink_cell, sink_port in request:
        wanted[(driver_cell, driver_port)].add((sink_cell, sink_port))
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
            if sink in wanted[key]:
                # Count an arc as routed only if its sink wire is bound to the net
                bound = ctx.getBoundWireNet(ctx.getBelPinWire(user.cell.bel, user.port))
                routed = bound is not None and bound.name == net.name
                delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
                answer.append([key[0], key[1], sink[0], sink[1], delay, routed])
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


def arc_delays(routed, arcs, nextpnr, work):
    request = os.path.join(work, "arcs.json")
    answer = os.path.join(work, "delays.json")
    json.dump(sorted([list(source) + list(sink) for source, sink in arcs]), open(request, "w"))
    environment = dict(os.environ, CROSSINGS_ARCS=request, CROSSINGS_DELAYS=answer)
    command = [nextpnr, "--85k", "--package", "CABGA381", "--speed", "8", "--json", routed,
               "--no-pack", "--no-place", "--no-route", "--run", os.path.abspath(__file__)]
    print("crossings: asking nextpnr for %d routed arc delays" % len(arcs), flush=True)
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(answer):
        raise CheckError("nextpnr arc delay run failed: " + (result.stderr or result.stdout)[-400:])
    delays = {}
    unrouted = []
    for driver_cell, driver_port, sink_cell, sink_port, delay, routed_net in json.load(open(answer)):
        delays[((driver_cell, driver_port), (sink_cell, sink_port))] = delay
        if not routed_net:
            unrouted.append(((driver_cell, driver_port), (sink_cell, sink_port)))
    missing = arcs - set(delays)
    if missing:
        raise CheckError("nextpnr gave no delay for %d arcs, for example %s" % (len(missing), sorted(missing)[0]))
    return delays, unrouted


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
    parser.add_argument("--plant", choices=("plain", "bypass", "clock", "noclock"),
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

        work = options.work or tempfile.mkdtemp(prefix="crossings")
        os.makedirs(work, exist_ok=True)
        delays, unrouted = arc_delays(options.routed, arcs, options.nextpnr, work)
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
