#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# Flop names of the kit (dfxtp, dfrtp, sdfrtp, sedfxtp). The flow leaves dont_touch off spare flops,
# because the tree builder stops on a dont_touch flop.
FLOP = re.compile(r"__s?e?df")


class Unreadable(Exception):
    pass


def read_list(path):
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")
    spares = {}
    for number, line in enumerate(lines, start=1):
        if not line.strip():
            continue
        fields = line.split()
        try:
            name, cell, x, y, orientation, status, touch = fields
            spares[name] = (cell, float(x), float(y), orientation, status, int(touch))
        except ValueError:
            raise Unreadable(f"{path.name} line {number}: cannot read '{line}'")
    if not spares:
        raise Unreadable(f"{path.name} holds no spare")
    return spares


def examples(items):
    if not items:
        return ""
    return " (" + ", ".join(sorted(items)[:4]) + (" ..." if len(items) > 4 else "") + ")"


parser = argparse.ArgumentParser()
parser.add_argument("--folder", required=True, help="report folder with the stage lists spares_STAGE.txt")
parser.add_argument("--stages", nargs="+", required=True, help="stages in flow order, the spares' own stage first")
parser.add_argument("--placed", required=True, help="detailed placement stage, after which no spare moves")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

if arguments.placed not in arguments.stages:
    sys.exit(f"spare trace: stage {arguments.placed} is not among {' '.join(arguments.stages)}")

Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
report = open(arguments.report, "w")
failures = 0


def line(text):
    print(text)
    report.write(text + "\n")


def verdict(passed, text):
    global failures
    line(("PASS " if passed else "FAIL ") + text)
    failures += not passed


# STAGE LISTS
lists = {}
for stage in arguments.stages:
    path = Path(arguments.folder) / f"spares_{stage}.txt"
    try:
        lists[stage] = read_list(path)
    except Unreadable as problem:
        verdict(False, f"{stage}: {problem}")

first = arguments.stages[0]
placed_index = arguments.stages.index(arguments.placed)

# NAMES AND CELLS
# Every stage holds the spares that their own stage created, each of the same cell. Orientation
# may change in legalization, which flips cells to suit their rows.
if first in lists:
    created = lists[first]
    for stage in arguments.stages[1:]:
        if stage not in lists:
            continue
        spares = lists[stage]
        removed = [name for name in created if name not in spares]
        added = [name for name in spares if name not in created]
        resized = [f"{name} {created[name][0]} to {spares[name][0]}" for name in created
                   if name in spares and spares[name][0] != created[name][0]]
        verdict(not removed and not added and not resized,
                f"{stage}: {len(spares)} spares against {len(created)} created, {len(removed)} removed"
                f"{examples(removed)}, {len(added)} added{examples(added)}, {len(resized)} resized{examples(resized)}")

# PLACES AFTER DETAILED PLACEMENT
if arguments.placed in lists:
    placed = lists[arguments.placed]
    for stage in arguments.stages[placed_index:]:
        if stage not in lists:
            continue
        spares = lists[stage]
        moved = [f"{name} to {spares[name][1]:.3f} {spares[name][2]:.3f}" for name in placed
                 if name in spares and spares[name][1:3] != placed[name][1:3]]
        loose = [f"{name} {spares[name][4]}" for name in spares if spares[name][4] != "FIRM"]
        verdict(not moved and not loose,
                f"{stage}: {len(moved)} spares off their place at {arguments.placed}{examples(moved)}, "
                f"{len(loose)} not FIRM{examples(loose)}")

# DONT_TOUCH
for stage in arguments.stages:
    if stage not in lists:
        continue
    gates = [name for name, spare in lists[stage].items() if not FLOP.search(spare[0])]
    bare = [name for name in gates if not lists[stage][name][5]]
    verdict(gates and not bare, f"{stage}: dont_touch on {len(gates) - len(bare)} of {len(gates)} spare gates and tie "
            f"cells{examples(bare)}")

# LEGALIZATION
if first in lists and arguments.placed in lists:
    before = lists[first]
    after = lists[arguments.placed]
    moves = [(abs(after[name][1] - spare[1]) + abs(after[name][2] - spare[2]), name)
             for name, spare in before.items() if name in after]
    distance, name = max(moves)
    line(f"NOTE largest legalization move from {first} to {arguments.placed}: {distance:.2f} um (x plus y), {name}; "
         f"{sum(1 for move, _ in moves if move > 0)} of {len(moves)} spares moved")

line(f"spare trace: {'passed' if failures == 0 else f'{failures} failures'}")
report.close()
sys.exit(1 if failures else 0)
