#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

FIGURES = {"setup": "setup", "hold": "hold", "late": "clock to output, late", "early": "clock to output, early"}


def fail(text):
    sys.exit(f"view_timing: {text}")


# WRAPPER
# The model is linked under a module with the block's ports, each passed straight to the model.
def write_wrapper(args):
    if not Path(args.netlist).is_file():
        fail(f"no netlist {args.netlist}")
    text = Path(args.netlist).read_text()
    header = re.search(r"^module\s+(\w+)\s*\(([^;]*)\);", text, re.M)
    if not header:
        fail(f"no module header in {args.netlist}")
    block = header.group(1)
    names = [name.strip() for name in header.group(2).split(",")]
    declared = []
    for line in text[header.end():].splitlines():
        declaration = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;\s*$", line)
        if declaration:
            declared.append(declaration.groups())
        elif line.strip():
            break
    if sorted(name for _, _, name in declared) != sorted(names):
        fail(f"the port declarations of {block} in {args.netlist} do not match its port list")
    lines = [f"module {args.top} ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''}{name};" for direction, width, name in declared]
    connections = ",\n    ".join(f".{name}({name})" for name in names)
    lines += [f"  {block} u_block (\n    {connections});", "endmodule"]
    Path(args.output).write_text("\n".join(lines) + "\n")


# REPORT
def read_figures(path):
    if not Path(path).is_file():
        fail(f"no figures {path}")
    arrivals = {}
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        try:
            if words[0] == "arrival" and len(words) == 3:
                arrivals[words[1]] = float(words[2])
            elif words[0] in FIGURES and len(words) == 5:
                figures[tuple(words[:3])] = (float(words[3]), int(words[4]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path}:{number}: cannot read '{line}'")
    return arrivals, figures


def write_report(args):
    lines = ["Timing models against flat timing of the routed block",
             "",
             "Times are in ns from the clock edge at the clock port, worst over the bits of each bus. Both",
             "sides are read with the mode's constraints without driving cells or clock uncertainty, so the",
             "model is looked up at the loads that those constraints set on the outputs and at zero",
             "transition on the inputs and the clock, as the flat timing is. The arrival is the mean arrival",
             "of the clock at the block's registers, to which the port budgets count.",
             ""]
    rows = []
    for mode in args.modes:
        for corner in args.corners:
            arrivals, flat = read_figures(Path(args.folder) / f"{mode}.{corner}.flat.txt")
            _, model = read_figures(Path(args.folder) / f"{mode}.{corner}.model.txt")
            if sorted(flat) != sorted(model):
                fail(f"{mode} at {corner}: the flat side has {sorted(flat)}, the model {sorted(model)}")
            if not arrivals:
                fail(f"{mode} at {corner}: no clock arrival")
            lines.append(f"{mode}, {corner}: mean arrival " +
                         ", ".join(f"{clock} {time:.3f}" for clock, time in sorted(arrivals.items())))
            lines.append(f"  {'port':<10} {'clock':<9} {'figure':<24} {'bits':>4} {'model':>8} {'flat':>8} {'model-flat':>10}")
            for key in sorted(flat, key=lambda key: (key[1], key[2], list(FIGURES).index(key[0]))):
                figure, bus, clock = key
                if clock not in arrivals:
                    fail(f"{mode} at {corner}: no arrival of {clock}")
                (flat_time, bits), (model_time, model_bits) = flat[key], model[key]
                if bits != model_bits:
                    fail(f"{mode} at {corner}: {figure} at {bus} counts {bits} bits flat and {model_bits} in the model")
                lines.append(f"  {bus:<10} {clock:<9} {FIGURES[figure]:<24} {bits:>4} {model_time:>8.3f} "
                             f"{flat_time:>8.3f} {round(model_time - flat_time, 3) + 0.0:>+10.3f}")
                rows.append((mode, corner, bus, clock, figure, model_time, flat_time, arrivals.get(clock)))
            lines.append("")
    mode, corner, bus, clock, figure, model, flat, _ = max(rows, key=lambda row: abs(row[5] - row[6]))
    lines.append(f"largest difference: {round(model - flat, 3) + 0.0:+.3f} ns, {FIGURES[figure]} at {bus} ({clock}), "
                 f"{mode} at {corner}")
    table = rst_table(rows, args.corners)
    Path(args.output).write_text("\n".join(lines) + "\n")
    Path(args.table).write_text(table + "\n")
    print("\n".join(lines))
    print(table)


# The fragment for the physical note: one row a port and figure, each cell the model and the flat time.
def rst_table(rows, corners):
    header = ["Mode", "Port", "Figure"] + [f"{corner} (ns)" for corner in corners]
    keys = []
    values = {}
    arrivals = {}
    for mode, corner, bus, clock, figure, model, flat, arrival in rows:
        if (mode, bus, clock, figure) not in keys:
            keys.append((mode, bus, clock, figure))
        values[(mode, corner, bus, clock, figure)] = f"{model:.3f} / {flat:.3f}"
        arrivals[(clock, corner)] = arrival
    body = [[mode, f"``{bus}`` ({clock})", FIGURES[figure]] +
            [values[(mode, corner, bus, clock, figure)] for corner in corners] for mode, bus, clock, figure in keys]
    for clock in sorted({clock for clock, _ in arrivals}):
        body.append(["", f"``{clock}``", "mean arrival"] + [f"{arrivals[(clock, corner)]:.3f}" for corner in corners])
    widths = [max(len(row[index]) for row in [header] + body) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    text += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    text.append(rule)
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", required=True)
    wrapper.add_argument("--top", required=True)
    wrapper.add_argument("--output", required=True)
    wrapper.set_defaults(run=write_wrapper)

    report = commands.add_parser("report")
    report.add_argument("--folder", required=True)
    report.add_argument("--modes", nargs="+", required=True)
    report.add_argument("--corners", nargs="+", required=True)
    report.add_argument("--output", required=True)
    report.add_argument("--table", required=True)
    report.set_defaults(run=write_report)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
