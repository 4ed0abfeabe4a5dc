#!/usr/bin/env python3
"""Cycle budget of the tap controller's engine calls from the operation counts of tapctl_opcount.py,
and the model's kernel bounds against the engine's kernel cycles."""

import argparse
import json
import math
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Operand formats in the RTL, signed bits. The LDL^H keeps the model's saturation widths.
# Values that the model does not saturate (normalized sums, responses) are carried in 36 bits.
FORMAT = {
    "factor E": (48, 48),
    "factor D": (48, 64),
    "factor L": (48, 64),
    "factor L scale": (48, 62),
    "solve forward": (48, 48),
    "solve scale": (48, 62),
    "solve back": (48, 48),
    "rho cross energy": (36, 36),
    "rho auto energy": (36, 36),
    "spectrum r0 energy": (36, 36),
    "R times vector": (36, 36),
    "change R times vector": (36, 48),
    "normal matrix": (36, 36),
    "projection": (36, 36),
    "noise floor": (36, 36),
    "held times r0": (64, 36),
    "anchor load": (64, 36),
    "code scale": (48, 12),
    "change G times step": (36, 18),
    "change scale": (48, 32),
    "change power": (48, 64),
    "ramp line": (18, 14),
    "margin": (32, 16),
    "digital margin": (48, 16),
    "limit reach": (8, 14),
}

# Quotient bits of each division, one bit per cycle plus two
QUOTIENT = {
    "factor reciprocal": 61,
    "rho ratio": 32,
    "spectrum ratio": 32,
    "total ratio": 32,
    "held cross": 64,
    "ramp line": 17,
    "delta reciprocal": 0,
    "change reciprocal": 0,
}

# Work that runs outside the engine
FIXED = {"ramp line", "margin", "digital margin", "limit reach"}

LANE_BITS = 36

# Operations of each piece of work, counted by reading the model: products by site, divisions by site
PAIR_MEASURE = ({"rho cross energy": 16, "rho auto energy": 16, "spectrum r0 energy": 1},
                {"rho ratio": 1, "spectrum ratio": 1, "total ratio": 1})
COMPONENTS = {
    "pair measure": PAIR_MEASURE,
    "pair projection": ({"projection": 128}, {}),
    "tap solve setup": ({"R times vector": 2048, "normal matrix": 576, "noise floor": 1,
                         "factor E": 28, "factor D": 28, "factor L": 56, "factor L scale": 28},
                        {"factor reciprocal": 8}),
    "held cross-correlation": ({"held times r0": 16}, {}),
    "cold-start projection": ({"R times vector": 256, "projection": 128}, {}),
    "step or follow pass": ({"anchor load": 16, "solve forward": 28, "solve scale": 8, "solve back": 28,
                             "code scale": 8}, {}),
    "change-limit evaluation": ({"change G times step": 128, "change scale": 16, "change R times vector": 256,
                                 "change power": 16}, {}),
    "capture": ({}, {"held cross": 16}),
}


# Kernel bound of the model, the engine kernel it stands for, and the counted work of the same kernel
MODEL_CONSTANTS = {
    "kResponseClearCycles": ("RESPONSE_CLEAR", []),
    "kSetColumnCycles": ("SET_COLUMN", []),
    "kMeasureSolveCycles": ("MEASURE_SOLVE", ["cold-start projection", "tap solve setup", "step or follow pass"]),
    "kPairMeasureCycles": ("PAIR_MEASURE", ["pair measure"]),
    "kTapSetupCycles": ("TAP_SETUP", ["tap solve setup"]),
    "kPairProjectionCycles": ("PROJECT", ["pair projection", "held cross-correlation"]),
    "kStepCycles": ("STEP", ["step or follow pass"]),
    "kFollowCycles": ("FOLLOW", ["step or follow pass"] * 4),
    "kChangeLimitCycles": ("CHANGE_LIMIT", ["change-limit evaluation"]),
    "kCaptureCycles": ("HELD_CROSS", ["capture"]),
}

# Cycles of the sequencer around every kernel: mailbox writes, start, done and result reads
SEQUENCER_CYCLES = 64


def check_model_constants(header, package):
    """Every kernel bound of the model must cover the engine's kernel and the sequencer's cycles"""
    texts = {}
    for path in (header, package):
        try:
            with open(path) as handle:
                texts[path] = handle.read()
        except OSError as error:
            print("tapctl_budget: cannot read %s (%s)" % (path, error))
            return 1
    problems = 0
    print("%-24s %-16s %8s %8s %8s %10s" % ("model bound", "kernel", "model", "engine", "margin", "counted@1"))
    for constant, (kernel, pieces) in MODEL_CONSTANTS.items():
        bound = re.search(r"constexpr int %s = (\d+);" % constant, texts[header])
        engine = re.search(r"localparam int KERNEL_CYCLES_%s\s*=\s*(\d+);" % kernel, texts[package])
        if not bound or not engine:
            print("tapctl_budget: %s not found in %s" % (constant if not bound else "KERNEL_CYCLES_" + kernel,
                                                        header if not bound else package))
            problems += 1
            continue
        counted = sum(component_cost(piece, 1)[0] for piece in pieces)
        margin = int(bound.group(1)) - int(engine.group(1)) - SEQUENCER_CYCLES
        print("%-24s %-16s %8s %8s %8d %10s" % (constant, kernel, bound.group(1), engine.group(1), margin,
                                                counted if pieces else "-"))
        if margin < 0:
            print("tapctl_budget: %s = %s does not cover %s, %s cycles and %d for the sequencer"
                  % (constant, bound.group(1), kernel, engine.group(1), SEQUENCER_CYCLES))
            problems += 1
    for constant in ("kSnapshotSolveCycles", "kMeasureProjectionCycles", "kHeldCrossCycles"):
        if re.search(r"constexpr int %s\b" % constant, texts[header]):
            print("tapctl_budget: %s is left in the model, but no kernel does its work" % constant)
            problems += 1
    return problems


def component_cost(name, lanes):
    products, divisions = COMPONENTS[name]
    passes = sum(count * limbs(FORMAT[site][0]) * limbs(FORMAT[site][1]) for site, count in products.items())
    divide = sum(count * (QUOTIENT[site] + 2) for site, count in divisions.items())
    return math.ceil(passes / lanes) + divide, passes, divide


def call_cost(lanes, measure_end=False, pair=False, evaluations=0, follows=0, narrowed=False, capture=False):
    """Engine cycles of one call from the work it does"""
    parts = []
    if measure_end:
        parts += ["cold-start projection", "tap solve setup", "step or follow pass"]
    if pair:
        parts += ["pair measure", "pair projection", "tap solve setup", "step or follow pass"]
        parts += ["change-limit evaluation"] * evaluations + ["step or follow pass"] * follows
        if narrowed:
            parts.append("held cross-correlation")
        if capture:
            parts.append("capture")
    passes = sum(component_cost(part, 1)[1] for part in parts)
    divide = sum(component_cost(part, 1)[2] for part in parts)
    return math.ceil(passes / lanes) + divide


def limbs(bits):
    return max(1, math.ceil((bits - 1) / (LANE_BITS - 1)))


def base(site):
    for prefix in ("real ",):
        if site.startswith(prefix):
            site = site[len(prefix):]
    if site.endswith(" q"):
        site = site[:-2]
    return site


def call_cycles(group, lanes):
    """Engine cycles of one call: products at their passes over the lanes, divisions in series."""
    passes = 0
    products = 0
    unknown = []
    for site, (count, _, _) in group["mul"].items():
        if site.startswith("unused "):
            continue
        name = base(site)
        if name not in FORMAT:
            unknown.append(site)
            continue
        if name in FIXED:
            continue
        width_a, width_b = FORMAT[name]
        passes += count * limbs(width_a) * limbs(width_b)
        products += count
    division = 0
    divisions = 0
    for site, (count, _, _) in group["div"].items():
        if site.startswith("unused "):
            continue
        name = base(site)
        if name not in QUOTIENT:
            unknown.append(site)
            continue
        if name in FIXED or QUOTIENT[name] == 0:
            continue
        division += count * (QUOTIENT[name] + 2)
        divisions += count
    return math.ceil(passes / lanes) + division, products, passes, divisions, unknown


def kind(label):
    events = label.split("[", 1)[1].rstrip("]")
    phase = label.split(" ")[1]
    if label.startswith("detect"):
        return "on_detect"
    if "pair" in events:
        return "track pair close"
    if "tap solve" in events and phase == "measure":
        return "measure end"
    return "other on_window (%s)" % phase


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--counts", default=os.path.join(ROOT, "build", "tap_controller", "opcount"))
    parser.add_argument("--lanes", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--ready", type=int, default=190, help="cycle after a window at which its sums are in")
    parser.add_argument("--header", default=os.path.join(ROOT, "model", "adapt", "include", "txlc", "adapt.h"),
                        help="model header with the engine's kernel bounds")
    parser.add_argument("--package", default=os.path.join(ROOT, "rtl", "adapt", "tap_pkg.sv"),
                        help="RTL package with the engine's kernel cycles")
    args = parser.parse_args()

    runs = {"A": ["cold_A", "fault-b_A"], "B": ["cold_B", "fault-b_B"]}
    failures = 0
    table = {}
    for variant, names in runs.items():
        for name in names:
            path = os.path.join(args.counts, name + ".json")
            try:
                with open(path) as handle:
                    data = json.load(handle)
            except (OSError, ValueError) as error:
                print("tapctl_budget: cannot read %s (%s)" % (path, error))
                failures += 1
                continue
            for label, group in data["groups"].items():
                key = (variant, kind(label))
                for lanes in args.lanes:
                    cycles, products, passes, divisions, unknown = call_cycles(group, lanes)
                    if unknown:
                        print("tapctl_budget: no format for %s in %s" % (", ".join(unknown), label))
                        failures += 1
                    entry = table.setdefault(key + (lanes,), {"calls": 0, "cycles": 0, "products": 0,
                                                               "passes": 0, "divisions": 0,
                                                               "evaluations": 0})
                    entry["calls"] += group["calls"]
                    if cycles > entry["cycles"]:
                        entry.update(cycles=cycles, products=products, passes=passes, divisions=divisions)
                    entry["evaluations"] = max(entry["evaluations"], group["events"].get(".halving", 0))

    print("%-8s %-30s %6s %8s %8s %6s %6s %8s" % ("variant", "call", "lanes", "calls", "products",
                                                   "passes", "divs", "cycles"))
    for (variant, call, lanes), entry in sorted(table.items()):
        print("%-8s %-30s %6d %8d %8d %6d %6d %8d" % (variant, call, lanes, entry["calls"], entry["products"],
                                                      entry["passes"], entry["divisions"], entry["cycles"]))

    # Pieces of work, counted by reading the model
    print()
    print("%-26s %8s %8s %s" % ("work", "passes", "divide", " ".join("cycles@%d" % lanes for lanes in args.lanes)))
    for name in COMPONENTS:
        cycles = [component_cost(name, lanes)[0] for lanes in args.lanes]
        _, passes, divide = component_cost(name, 1)
        print("%-26s %8d %8d %s" % (name, passes, divide, " ".join("%9d" % c for c in cycles)))

    # The runs' worst calls must equal the sum of their pieces
    for (variant, call, lanes), entry in sorted(table.items()):
        expected = None
        if call == "measure end":
            expected = call_cost(lanes, measure_end=True)
        elif call == "track pair close":
            expected = call_cost(lanes, pair=True, evaluations=entry["evaluations"], follows=4)
        if expected is not None and expected != entry["cycles"]:
            print("tapctl_budget: %s %s %d lanes: counted %d cycles, pieces give %d" %
                  (variant, call, lanes, entry["cycles"], expected))
            failures += 1
    for lanes in args.lanes:
        print("track pair close, %d lane(s): %d cycles before convergence, %d with 16 change-limit evaluations"
              % (lanes, call_cost(lanes, pair=True, follows=4), call_cost(lanes, pair=True, evaluations=16, follows=4)))
    failures += check_model_constants(args.header, args.package)
    print("sums of a window are in at cycle %d, kSolveSlots ends at cycle 1024" % args.ready)
    if failures:
        print("tapctl_budget: FAIL, %d problems" % failures)
        return 1
    print("tapctl_budget: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
