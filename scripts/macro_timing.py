#!/usr/bin/env python3
import argparse
import pathlib
import sys

CLASSES = ["macro_read_data", "macro_inputs", "gate_enable", "other"]
SCAN_CLASSES = ["scan_enable_gates", "scan_enable_flops"]
LABELS = {"macro_read_data": "macro read data", "macro_inputs": "macro inputs", "gate_enable": "clock gate enables",
          "scan_enable_gates": "scan_en into clock gates", "scan_enable_flops": "scan_en into scan flops",
          "other": "other paths"}

parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True)
parser.add_argument("--modes", nargs="+", required=True)
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--scan-enable-modes", nargs="*", default=[])
parser.add_argument("--pending", help="signoff/pending: a row 'macro-timing-CLASS' lists that class's negative setup")
arguments = parser.parse_args()

figures = {}
for mode in arguments.modes:
    for corner in arguments.corners:
        path = pathlib.Path(arguments.folder) / f"{mode}.{corner}.txt"
        if not path.is_file():
            sys.exit(f"macro timing: {path} is missing")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            words = line.split()
            if len(words) < 3 or words[0] not in ("setup", "hold") or words[1] not in CLASSES + SCAN_CLASSES:
                sys.exit(f"macro timing: {path} line {number} unreadable: {line!r}")
            figures[(mode, corner, words[0], words[1])] = (float(words[2]), " ".join(words[3:]))

rows = []
worst_negative = []
for mode in arguments.modes:
    for check in ("setup", "hold"):
        for name in CLASSES + (SCAN_CLASSES if mode in arguments.scan_enable_modes else []):
            cells = []
            for corner in arguments.corners:
                key = (mode, corner, check, name)
                if key not in figures:
                    sys.exit(f"macro timing: no {check} figure for {name} in {mode} at {corner}")
                slack = figures[key][0]
                if slack < 0:
                    worst_negative.append(f"{mode} {corner} {check} {name} {slack:.3f} {figures[key][1]}")
                cells.append(f"{slack:+.3f}")
            rows.append([mode, check, LABELS[name]] + cells)

header = ["Mode", "Check", "Paths"] + arguments.corners
widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
rule = "  ".join("=" * width for width in widths)
lines = [rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)).rstrip() for row in rows]
lines.append(rule)
table = "\n".join(lines) + "\n"
pathlib.Path(arguments.output).write_text(table)
print(table, end="")
for key in sorted(figures):
    print(" ".join(key), f"{figures[key][0]:+.4f}", figures[key][1])
# A class listed in the pending file as a known miss is reported and does not stop the table; a
# listed class without a miss does, since its row must then be removed.
listed = set()
if arguments.pending:
    pending_path = pathlib.Path(arguments.pending)
    if pending_path.is_file():
        for line in pending_path.read_text().splitlines():
            words = line.split()
            if words and words[0].startswith("macro-timing-"):
                listed.add(words[0][len("macro-timing-"):])
unknown = sorted(listed - set(CLASSES + SCAN_CLASSES))
if unknown:
    sys.exit(f"macro timing: pending lists unknown classes {unknown}")
known = [line for line in worst_negative if line.split()[2] == "setup" and line.split()[3] in listed]
missed = [line for line in worst_negative if line not in known]
for name in sorted(listed):
    if not any(line.split()[3] == name for line in known):
        missed.append(f"pending row macro-timing-{name} lists a miss that no longer occurs")
if known:
    print("macro timing: negative slack listed in pending", *known, sep="\n")
if missed:
    print("macro timing: negative slack", *missed, sep="\n")
    sys.exit(1)
