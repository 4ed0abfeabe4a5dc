#!/usr/bin/env python3
"""Prepare the written netlist for simulation, and plant a fault in a copy when asked."""

import argparse
import re
import sys

# Parameters of PDPW16KD that the simulation model does not declare, with the only value it accepts
PDPW16KD_DEFAULTS = {
    "CLKWMUX": '"CLKW"',
    "CLKRMUX": '"CLKR"',
    "INIT_DATA": '"STATIC"',
}


def strip_pdpw16kd(lines):
    """Drop default-valued parameters of PDPW16KD, and stop on any other value."""
    out = []
    inside = False
    dropped = 0
    for number, line in enumerate(lines, 1):
        if re.match(r"^\s*PDPW16KD #\($", line):
            inside = True
        elif inside and re.match(r"^\s*\)\s*\S.*\($", line):
            inside = False
        if inside:
            match = re.match(r"^\s*\.(\w+)\((.*)\),?$", line)
            if match:
                name, value = match.groups()
                if name.startswith("INITVAL_"):
                    if not re.fullmatch(r"320'h0+", value):
                        sys.exit(f"prepare: line {number}: PDPW16KD {name} is not zero, the model has no initial contents")
                    dropped += 1
                    continue
                if name in PDPW16KD_DEFAULTS:
                    if value != PDPW16KD_DEFAULTS[name]:
                        sys.exit(f"prepare: line {number}: PDPW16KD {name} is {value}, the model takes only "
                                 f"{PDPW16KD_DEFAULTS[name]}")
                    dropped += 1
                    continue
        out.append(line)
    return out, dropped


def invert_lut(lines, pattern):
    """Complement the INIT of the first LUT4 whose output net matches the pattern."""
    cell = None
    init_line = None
    for index, line in enumerate(lines):
        start = re.match(r"^\s*(\S+) #\($", line)
        if start:
            cell = start.group(1)
            init_line = None
        if cell != "LUT4":
            continue
        if re.match(r"^\s*\.INIT\(16'h[0-9a-fA-F]{4}\),?$", line):
            init_line = index
        output = re.match(r"^\s*\.Z\((.*)\)$", line)
        if output and init_line is not None and re.search(pattern, output.group(1)):
            head, value, tail = re.match(r"^(\s*\.INIT\(16'h)([0-9a-fA-F]{4})(\),?)$", lines[init_line]).groups()
            new_value = f"{~int(value, 16) & 0xFFFF:04x}"
            lines[init_line] = f"{head}{new_value}{tail}"
            return output.group(1).strip(), value, new_value
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--invert-lut", default="", help="regular expression for the output net of the LUT to invert")
    args = parser.parse_args()

    with open(args.source, encoding="utf-8") as handle:
        lines = handle.read().split("\n")
    lines, dropped = strip_pdpw16kd(lines)
    print(f"prepare: {dropped} default PDPW16KD parameters dropped")

    # Plant the fault
    if args.invert_lut:
        planted = invert_lut(lines, args.invert_lut)
        if planted is None:
            sys.exit(f"prepare: no LUT4 output matches {args.invert_lut}, nothing planted")
        net, old, new = planted
        print(f"prepare: LUT4 driving {net} planted, INIT {old} changed to {new}")

    with open(args.target, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines))


if __name__ == "__main__":
    main()
