#!/usr/bin/env python3
# ============================================================================
# check_ports.py : port lists of the RTL against the interface's port tables
# ============================================================================
# Reads every port table of doc/interface.rst, elaborates zrop_top and
# zrop_slice (at each value of LANES that the interface allows) with Yosys,
# and compares each port's name, direction and width. The run fails on any
# difference, on a table row or Yosys line that it can't read, and when a
# level has no table or no elaborated port list.
#
# Usage: check_ports.py --yosys YOSYS --lib LIB [--lib LIB ...]
#                       [--root DIR] [--doc FILE] [--work DIR]

import argparse
import json
import os
import re
import subprocess
import sys

# Levels and the parameter values at which each is elaborated. The interface
# allows LANES = 16 (the default) and LANES = 8 at zrop_slice, and its port
# list holds for both.
LEVELS = [
    ("zrop_top",   "design.json",             {}),
    ("zrop_slice", "designs/zrop_slice.json", {"LANES": 16}),
    ("zrop_slice", "designs/zrop_slice.json", {"LANES": 8}),
]

# Top-level sections of the interface whose port tables belong to a level.
# Section 2's table lists the clock and reset ports of zrop_top.
SECTION_LEVEL = {
    "Clocks and resets": "zrop_top",
    "Ports of zrop_top": "zrop_top",
    "Ports of zrop_slice": "zrop_slice",
}

errors = []


def fail(message):
    errors.append(message)
    print("FAIL: " + message)


# ----------------------------------------------------------------------------
# Interface tables
# ----------------------------------------------------------------------------
def table_columns(border):
    """Column spans of a simple table from its border line of '=' runs."""
    return [(m.start(), m.end()) for m in re.finditer(r"=+", border)]


def cell(line, span, last):
    start, end = span
    text = line[start:] if last else line[start:end]
    return text.strip()


def read_tables(path):
    """Returns {level: {port: (dir, width, line)}} from the interface."""
    with open(path) as handle:
        lines = handle.read().split("\n")

    ports = {}
    section = None
    index = 0
    while index < len(lines):
        line = lines[index]
        under = lines[index + 1] if index + 1 < len(lines) else ""

        # A top-level heading: "N Title" underlined with '='
        heading = re.match(r"^(\d+) (.+)$", line)
        if heading and re.match(r"^=+$", under) and len(under) >= len(line):
            section = heading.group(2).strip()
            index += 2
            continue

        # A simple table starts with a border, a header row and a border
        if re.match(r"^=+( +=+)+$", line) and index + 2 < len(lines):
            header_line = lines[index + 1]
            spans = table_columns(line)
            header = [cell(header_line, s, i == len(spans) - 1) for i, s in enumerate(spans)]
            if len(header) < 2 or header[0] != "Port" or header[1] != "Dir":
                index += 1
                continue
            if not re.match(r"^=+( +=+)+$", lines[index + 2]):
                fail(f"{path}:{index + 2}: port table without a header border")
                index += 1
                continue
            level = SECTION_LEVEL.get(section)
            if level is None:
                fail(f"{path}:{index + 1}: port table in section '{section}', "
                     "which names no level")
            width_column = header.index("Width") if "Width" in header else None
            row = index + 3
            while row < len(lines) and not re.match(r"^=+( +=+)+$", lines[row]):
                text = lines[row]
                if text.strip() == "":
                    fail(f"{path}:{row + 1}: blank line inside a port table")
                    row += 1
                    continue
                cells = [cell(text, s, i == len(spans) - 1) for i, s in enumerate(spans)]
                if cells[0] == "":
                    # Continuation of the description above
                    row += 1
                    continue
                name = cells[0]
                direction = cells[1]
                width_text = cells[width_column] if width_column is not None else "1"
                if not re.match(r"^[a-z][a-z0-9_]*$", name):
                    fail(f"{path}:{row + 1}: port name '{name}' can't be read")
                elif direction not in ("in", "out"):
                    fail(f"{path}:{row + 1}: direction '{direction}' of {name} can't be read")
                elif not re.match(r"^[1-9][0-9]*$", width_text):
                    fail(f"{path}:{row + 1}: width '{width_text}' of {name} can't be read")
                elif level is not None:
                    level_ports = ports.setdefault(level, {})
                    if name in level_ports:
                        fail(f"{path}:{row + 1}: {level} port {name} listed twice")
                    level_ports[name] = ("input" if direction == "in" else "output",
                                         int(width_text), row + 1)
                row += 1
            if row >= len(lines):
                fail(f"{path}:{index + 1}: port table without an end border")
            index = row + 1
            continue
        index += 1
    return ports


# ----------------------------------------------------------------------------
# Elaborated port lists
# ----------------------------------------------------------------------------
def elaborate(yosys, libs, root, top, design_file, params, work):
    """Returns {port: (dir, width)} of the elaborated top, or None."""
    with open(os.path.join(root, design_file)) as handle:
        design = json.load(handle)
    if design.get("top") != top:
        fail(f"{design_file} names top '{design.get('top')}', not {top}")
        return None
    files = [os.path.join(root, name) for name in design["files"]]
    for name in files:
        if not os.path.isfile(name):
            fail(f"{name} is missing")
            return None
    overrides = " ".join(f"-G {key}={value}" for key, value in params.items())
    script = "".join(f"read_liberty -lib {lib}; " for lib in libs)
    tag = top + "".join(f"_{key}{value}" for key, value in params.items())
    log_path = os.path.join(work, tag + ".log")
    list_path = os.path.join(work, tag + ".ports")
    if os.path.exists(list_path):
        os.remove(list_path)
    script += (f"read_slang --ignore-assertions --top {top} {overrides} "
               + " ".join(files) + f"; tee -q -o {list_path} portlist {top}")
    result = subprocess.run([yosys, "-q", "-p", script], capture_output=True, text=True)
    with open(log_path, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0:
        fail(f"Yosys failed on {tag} (exit {result.returncode}), see {log_path}")
        return None
    if not os.path.isfile(list_path):
        fail(f"{tag}: Yosys wrote no port list, see {log_path}")
        return None

    ports = {}
    inside = False
    with open(list_path) as handle:
        listing = handle.read()
    for line in listing.split("\n"):
        if line.strip() == "":
            continue
        if line.strip() == f"module {top}":
            inside = True
            continue
        if not inside:
            fail(f"{tag}: Yosys line before the port list can't be read: '{line}'")
            continue
        match = re.match(r"^(input|output|inout) \[(\d+):(\d+)\] (\S+)$", line.strip())
        if not match:
            fail(f"{tag}: Yosys line can't be read: '{line}'")
            continue
        direction, msb, lsb, name = match.groups()
        if int(lsb) != 0:
            fail(f"{tag}: port {name} is [{msb}:{lsb}], not numbered from 0")
        ports[name] = (direction, int(msb) - int(lsb) + 1)
    if not ports:
        fail(f"{tag}: no port list from Yosys, see {log_path}")
        return None
    return ports


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
def compare(tag, table, elaborated):
    for name, (direction, width, line) in sorted(table.items(), key=lambda item: item[1][2]):
        if name not in elaborated:
            fail(f"{tag}: port {name} (interface line {line}) is not in the RTL")
            continue
        rtl_direction, rtl_width = elaborated[name]
        if rtl_direction != direction:
            fail(f"{tag}: port {name} is {rtl_direction} in the RTL, "
                 f"{direction} in the interface (line {line})")
        if rtl_width != width:
            fail(f"{tag}: port {name} is {rtl_width} bits in the RTL, "
                 f"{width} in the interface (line {line})")
    for name in sorted(set(elaborated) - set(table)):
        fail(f"{tag}: RTL port {name} is not in the interface")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--lib", action="append", default=[],
                        help="Liberty of a macro or kit cell that the RTL instantiates")
    parser.add_argument("--root", default=".", help="checkout whose RTL is elaborated")
    parser.add_argument("--doc", default="doc/interface.rst")
    parser.add_argument("--work", default="build/ports")
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    for lib in args.lib:
        if not os.path.isfile(lib):
            fail(f"Liberty {lib} is missing")
    if not args.lib:
        fail("no Liberty given for the macros and kit cells")

    tables = read_tables(args.doc)
    for top, design_file, params in LEVELS:
        tag = top + "".join(f" {key}={value}" for key, value in params.items())
        table = tables.get(top)
        if not table:
            fail(f"{tag}: no port table in {args.doc}")
            continue
        elaborated = elaborate(args.yosys, args.lib, args.root, top, design_file, params,
                               args.work)
        if elaborated is None:
            continue
        compare(tag, table, elaborated)
        bits = sum(width for _, width in elaborated.values())
        print(f"{tag}: {len(elaborated)} ports, {bits} bits, "
              f"{len(table)} rows in the interface")

    if errors:
        print(f"PORTS FAIL ({len(errors)} items)")
        return 1
    print("PORTS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
