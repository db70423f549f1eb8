#!/usr/bin/env python3
"""Tables the five worst paths of each class from the path reports of make macro-timing."""
import argparse
import re
import sys

CLASSES = {"macro_read_data": "macro read data", "macro_inputs": "macro inputs",
           "gate_enables": "clock gate enables", "core_clk": "other paths"}

parser = argparse.ArgumentParser()
parser.add_argument("--setup", required=True, help="path report of the setup corner")
parser.add_argument("--hold", required=True, help="path report of the hold corner")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"worst paths: {text}")


def read_paths(path, check):
    """Returns {group: [(start, end, slack, wire share)]} for the check's blocks of the report."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found = {}
    blocks = re.split(r"^PATHS (\w+) (\w+)\n", text, flags=re.M)
    for index in range(1, len(blocks), 3):
        if blocks[index] != check:
            continue
        group = blocks[index + 1]
        paths = []
        for report in re.split(r"^Startpoint: ", blocks[index + 2], flags=re.M)[1:]:
            start = report.split()[0]
            end = re.search(r"^Endpoint: (\S+)", report, re.M)
            slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", report, re.M)
            arrival = report.split("data arrival time")[0]
            if "clock network delay" not in arrival or not end or not slack:
                fail(f"{path}: a {check} path of {group} without its clock, end or slack")
            lines = arrival.split("clock network delay", 1)[1].splitlines()[1:]
            wire = cell = 0.0
            last = None
            for line in lines:
                step = re.match(r"^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(\S+)", line)
                if not step:
                    continue
                delay, pin = float(step.group(1)), step.group(2)
                owner = pin.rsplit("/", 1)[0] if "/" in pin else pin
                if last is not None:
                    if owner == last:
                        cell += delay
                    else:
                        wire += delay
                last = owner
            if wire + cell <= 0:
                fail(f"{path}: no delay on the {check} path to {end.group(1)}")
            paths.append((start, end.group(1), float(slack.group(1)), wire / (wire + cell)))
        found[group] = paths
    for group in CLASSES:
        if not found.get(group):
            fail(f"{path}: no {check} path of {group}")
    return found


def table(paths):
    rows = [("start", "end", "slack (ns)", "wire share")]
    rows += [(start.replace("\\", ""), end.replace("\\", ""), f"{slack:+.3f}", f"{100 * share:.0f}%")
             for start, end, slack, share in paths]
    widths = [max(len(row[column]) for row in rows) for column in range(4)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)) for row in rows[1:]]
    return "\n".join(lines + [rule])


sections = []
for check, path in (("setup", arguments.setup), ("hold", arguments.hold)):
    found = read_paths(path, check)
    for group, label in CLASSES.items():
        sections.append(f"{label}, {check}\n\n" + table(found[group]) + "\n")
with open(arguments.output, "w") as output:
    output.write("\n".join(sections))
print(f"worst paths: {arguments.output}")
