#!/usr/bin/env python3
import argparse
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"

# Rows of the table and the modules that each one counts, in the order of the data flow
ROWS = [
    ("pixel front end", ["pixel_front_end"]),
    ("line buffer", ["line_buffer"]),
    ("vertical aggregate", ["vertical_aggregate"]),
    ("tile store", ["tile_store"]),
    ("gather scheduler", ["gather_scheduler"]),
    ("resample lane 0", ["resample_lane"]),
    ("resample lane 1", ["resample_lane$1"]),
    ("output merge", ["output_merge"]),
    ("gain table", ["gain_table"]),
    ("ring interface and configuration crossing", ["ring_interface", "config_crossing"]),
    ("wrappers (SRAM, clock gate, synchronizer)", ["sram_512x32*", "clock_gate*", "bit_synchronizer*",
                                                   "reset_synchronizer*"]),
    ("top level", ["channel_pyramid"]),
]


def read_report(path):
    """Leaf cells of each module and how often each module is used."""
    modules = {}
    uses = {}
    total = None
    name = None
    with open(path) as report:
        for line in report:
            header = re.match(r"^=== (.+) ===$", line.strip())
            if header:
                name = header.group(1)
                if name != "design hierarchy":
                    modules[name] = {"cells": 0, "macros": 0}
                continue
            entry = re.match(r"^\s*(\d+)\s+(\S+)\s+(\S+)\s*$", line)
            if not entry or name is None:
                continue
            count, area, cell = int(entry.group(1)), entry.group(2), entry.group(3)
            if name == "design hierarchy":
                if cell == "cells" and total is None:
                    total = count
                continue
            if cell == "cells" or cell in ("ports", "bits"):
                continue
            if area == "-":
                uses.setdefault(cell, []).append((name, count))
            elif cell == MACRO:
                modules[name]["macros"] += count
            elif cell.startswith("sky130_fd_sc_hd__"):
                modules[name]["cells"] += count
            else:
                sys.exit(f"unit cells: unknown cell {cell} in module {name}")
    if not modules or total is None:
        sys.exit(f"unit cells: no modules or no design total in {path}")
    return modules, uses, total


def find(path, pattern):
    with open(path) as report:
        for line in report:
            match = re.match(pattern, line.strip())
            if match:
                return int(match.group(1))
    sys.exit(f"unit cells: no line {pattern} in {path}")


def instances(name, uses, top):
    """How many times a module stands in the design below the top."""
    if name == top:
        return 1
    if name not in uses:
        sys.exit(f"unit cells: module {name} is not used anywhere")
    return sum(count * instances(parent, uses, top) for parent, count in uses[name])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--top", default="channel_pyramid")
    parser.add_argument("--flat", required=True, help="cell count of the flow's synthesis, macros included")
    parser.add_argument("--routed", required=True, help="report of the routed-database check")
    arguments = parser.parse_args()
    modules, uses, total = read_report(arguments.report)
    flat_cells = find(arguments.flat, r"^cells (\d+)$")
    # Spare cells are added in the layout and belong to no unit, so they stand in a row of their own.
    placed_cells = find(arguments.routed, r"^instances \d+: (\d+) standard cells, \d+ macros, besides \d+ spare cells")
    spare_cells = find(arguments.routed, r"^instances \d+: \d+ standard cells, \d+ macros, besides (\d+) spare cells")

    counted = set()
    rows = []
    for label, patterns in ROWS:
        cells = 0
        for pattern in patterns:
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            names = [name for name in modules if regex.match(name)]
            if not names:
                sys.exit(f"unit cells: no module for {pattern}")
            for name in names:
                cells += modules[name]["cells"] * instances(name, uses, arguments.top)
                counted.add(name)
        rows.append((label, cells))
    missing = set(modules) - counted
    if missing:
        sys.exit(f"unit cells: modules without a row: {' '.join(sorted(missing))}")

    macros = sum(modules[name]["macros"] * instances(name, uses, arguments.top) for name in modules)
    standard = sum(cells for _, cells in rows)
    if standard + macros != total:
        sys.exit(f"unit cells: rows add up to {standard + macros}, the report gives {total}")

    rows.append(("standard cells, units kept apart", standard))
    rows.append(("SRAM macros", macros))
    rows.append(("standard cells, flat synthesis of the flow", flat_cells - macros))
    rows.append(("standard cells as placed, without spares, fill and taps", placed_cells))
    rows.append(("spare cells as placed, apart from the units", spare_cells))

    width = max(len(label) for label, _ in rows)
    rule = "=" * width + "  " + "=" * 7
    print(rule)
    print(f"{'Unit':<{width}}  {'Cells':>7}")
    print(rule)
    for label, cells in rows:
        print(f"{label:<{width}}  {cells:>7,}")
    print(rule)


if __name__ == "__main__":
    main()
