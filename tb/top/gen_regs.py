#!/usr/bin/env python3
"""Register table for the top-level testbench, generated from the host register map."""

import argparse
import re
import sys

SECTIONS = {
    "Global registers": "global",
    "Receive link groups": "group",
    "Branch registers": "branch",
    "Safety settings and tap status": "safety",
    "Capture registers": "capture",
    "Not built yet": "unbuilt",
}


def fail(message):
    sys.exit(f"gen_regs: {message}")


def read_tables(path):
    """Return {section: [header, rows]} for the first list-table of each known section."""
    lines = open(path, encoding="utf-8").read().splitlines()
    tables = {}
    section = None
    i = 0
    while i < len(lines):
        line = lines[i]
        if i + 1 < len(lines) and re.fullmatch(r"~{3,}", lines[i + 1].strip()) and line.strip():
            section = SECTIONS.get(line.strip())
        if line.strip().startswith(".. list-table::") and section and section not in tables:
            rows = []
            i += 1
            while i < len(lines) and (not lines[i].strip() or lines[i].startswith("   ")):
                text = lines[i]
                if text.startswith("   * - "):
                    rows.append([text[7:].strip()])
                elif text.startswith("     - "):
                    rows[-1].append(text[7:].strip())
                elif text.startswith("       ") and rows:
                    rows[-1][-1] += " " + text.strip()
                i += 1
            if len(rows) < 2:
                fail(f"table in section {section} has no rows")
            tables[section] = rows
            continue
        i += 1
    for name in ("global", "group", "branch", "safety", "capture"):
        if name not in tables:
            fail(f"no table found for {name} registers")
    return tables


def number(text):
    text = text.replace("\u2212", "-").strip()
    if re.fullmatch(r"0x[0-9A-Fa-f]+", text):
        return int(text, 16)
    if re.fullmatch(r"-?\d+", text):
        return int(text) & 0xFFFF
    return None


def reset_values(text, where):
    """Return (reset A, reset B) or None for a live value."""
    text = text.strip()
    if text in ("see below",):
        return None
    match = re.fullmatch(r"(0x[0-9A-Fa-f]+) \(A\), (0x[0-9A-Fa-f]+) \(B\)", text)
    if match:
        return int(match.group(1), 16), int(match.group(2), 16)
    match = re.fullmatch(r"reads (0x[0-9A-Fa-f]+)", text)
    if match:
        value = int(match.group(1), 16)
        return value, value
    value = number(text)
    if value is None:
        fail(f"cannot read reset value '{text}' of {where}")
    return value, value


def name_of(cell):
    match = re.match(r"``(\w+)``", cell)
    if not match:
        fail(f"cannot read register name '{cell}'")
    return match.group(1)


def build(tables):
    registers = []

    header, *rows = tables["global"]
    if header[:4] != ["Address", "Name", "Access", "Reset"]:
        fail(f"global table header changed: {header}")
    for row in rows:
        name = name_of(row[1])
        registers.append((number(row[0]), name, row[2], reset_values(row[3], name)))

    header, *rows = tables["group"]
    if header[:3] != ["Offset", "Name", "Reset"]:
        fail(f"group table header changed: {header}")
    for group in range(4):
        for row in rows:
            name = name_of(row[1])
            offset = int(row[0].lstrip("+"))
            registers.append((0x20 + 4 * group + offset, f"{name}_G{group}", "R",
                              reset_values(row[2], name)))

    header, *rows = tables["branch"]
    if header[:4] != ["Offset", "Name", "Access", "Reset"]:
        fail(f"branch table header changed: {header}")
    for branch in range(2):
        base = 0x100 + 0x100 * branch
        for row in rows:
            name = name_of(row[1])
            offset_text = row[0].lstrip("+")
            access = row[2]
            reset = reset_values(row[3], name)
            match = re.fullmatch(r"(0x[0-9A-Fa-f]+) \+ 4k", offset_text)
            match_range = re.fullmatch(r"(0x[0-9A-Fa-f]+) \+ 4k to \+(0x[0-9A-Fa-f]+) \+ 4k",
                                       offset_text)
            if match_range:
                parts = ["I_LO", "I_HI", "Q_LO", "Q_HI"]
                stem = name.rsplit("_", 2)[0]
                first = int(match_range.group(1), 16)
                for tap in range(8):
                    for index, part in enumerate(parts):
                        registers.append((base + first + 4 * tap + index,
                                          f"B{branch}_{stem}_{part}_T{tap}", access, reset))
            elif match:
                for tap in range(8):
                    registers.append((base + int(match.group(1), 16) + 4 * tap,
                                      f"B{branch}_{name}_T{tap}", access, reset))
            else:
                registers.append((base + int(offset_text, 16), f"B{branch}_{name}", access, reset))

    header, *rows = tables.get("safety", [["Offset", "Name", "Access", "Reset"]])
    if header[:4] != ["Offset", "Name", "Access", "Reset"]:
        fail(f"safety table header changed: {header}")
    for branch in range(2):
        base = 0x100 + 0x100 * branch
        for row in rows:
            name = name_of(row[1])
            offset_text = row[0].lstrip("+")
            reset = reset_values(row[3], name)
            match = re.fullmatch(r"(0x[0-9A-Fa-f]+) \+ c", offset_text)
            if match:
                for channel in range(8):
                    registers.append((base + int(match.group(1), 16) + channel,
                                      f"B{branch}_{name}_C{channel}", row[2], reset))
            else:
                registers.append((base + int(offset_text, 16), f"B{branch}_{name}", row[2], reset))

    header, *rows = tables.get("capture", [["Address", "Name", "Access", "Reset"]])
    if header[:4] != ["Address", "Name", "Access", "Reset"]:
        fail(f"capture table header changed: {header}")
    for row in rows:
        name = name_of(row[1])
        registers.append((number(row[0]), name, row[2], reset_values(row[3], name)))

    seen = {}
    for address, name, _, _ in registers:
        if address is None:
            fail(f"no address for {name}")
        if address in seen:
            fail(f"{name} and {seen[address]} share address 0x{address:04X}")
        seen[address] = name
    return registers


def unbuilt(tables):
    """Addresses reserved for units not built yet, for the ADDRESS error check."""
    addresses = []
    rows = tables.get("unbuilt", [[]])[1:]
    for row in rows:
        name = name_of(row[1])
        match = re.fullmatch(r"branch \+(0x[0-9A-Fa-f]+)", row[0])
        if match:
            addresses.append((0x100 + int(match.group(1), 16), f"B0_{name}"))
            continue
        match = re.fullmatch(r"branch \+(0x[0-9A-Fa-f]+) to \+(0x[0-9A-Fa-f]+)", row[0])
        if match:
            addresses.append((0x100 + int(match.group(1), 16), f"B0_{name}"))
            continue
        match = re.match(r"(0x[0-9A-Fa-f]+)", row[0])
        if match:
            addresses.append((int(match.group(1), 16), name))
    return addresses


def write_svh(registers, spare, source, out):
    lines = [
        "// Register map of the host SPI port",
        f"// Generated by tb/top/gen_regs.py from {source}, do not edit",
        "",
    ]
    for address, name, _, _ in registers:
        lines.append(f"localparam logic [15:0] REG_{name} = 16'h{address:04X};")
    lines.append("")
    for address, name in spare:
        lines.append(f"localparam logic [15:0] UNBUILT_{name} = 16'h{address:04X};")
    lines.append("")
    lines.append(f"localparam int REG_COUNT = {len(registers)};")
    lines.append("")
    lines.append("// Address, reset in A, reset in B, reset known, name")
    lines.append("function automatic void reg_entry(int index, output logic [15:0] address,")
    lines.append("                                  output logic [15:0] reset_a, output logic [15:0] reset_b,")
    lines.append("                                  output bit known, output string name);")
    lines.append("  case (index)")
    for index, (address, name, _, reset) in enumerate(registers):
        known = reset is not None
        value_a, value_b = reset if known else (0, 0)
        # Branch 1 is absent in B
        if name.startswith("B1_"):
            value_b = 0
        lines.append(
            f"    {index}: begin address = 16'h{address:04X}; reset_a = 16'h{value_a:04X}; "
            f"reset_b = 16'h{value_b:04X}; known = 1'b{int(known)}; name = \"{name}\"; end"
        )
    lines.append("    default: begin address = '0; reset_a = '0; reset_b = '0; known = 1'b0; name = \"\"; end")
    lines.append("  endcase")
    lines.append("endfunction")
    text = "\n".join(lines) + "\n"
    with open(out, "w", encoding="utf-8") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--map", default="doc/interface/registers.rst")
    parser.add_argument("--out", default="tb/top/tb_regs.svh")
    args = parser.parse_args()
    tables = read_tables(args.map)
    registers = build(tables)
    spare = unbuilt(tables)
    write_svh(registers, spare, "the host register map (Host registers)", args.out)
    print(f"gen_regs: {len(registers)} registers, {len(spare)} reserved addresses -> {args.out}")


if __name__ == "__main__":
    main()
