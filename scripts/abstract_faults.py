#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--abstract", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--output-dir", required=True)
arguments = parser.parse_args()
output = Path(arguments.output_dir)
output.mkdir(parents=True, exist_ok=True)

lines = Path(arguments.abstract).read_text().splitlines()
map_lines = Path(arguments.map).read_text().splitlines()
layer = re.match(r"#\s*layer (\S+),", map_lines[0]).group(1)

# MET4 OBSTRUCTION
obstruction = next(number for number, text in enumerate(lines) if text.strip() == "OBS")
first = next(number for number in range(obstruction, len(lines)) if lines[number].split()[:2] == ["LAYER", layer])
last = first + 1
while lines[last].split()[:1] == ["RECT"]:
    last += 1
rectangles = {number: [float(word) for word in lines[number].split()[1:5]] for number in range(first + 1, last)}

# LONG STRETCHES ON FIVE TRACKS
chosen = []
for text in map_lines[1:]:
    x, low, high = map(float, text.split())
    if high - low > 200 and x > 500 and all(abs(x - other[0]) > 10 for other in chosen):
        chosen.append((x, (low + high) / 2))
    if len(chosen) == 5:
        break
if len(chosen) < 5:
    raise SystemExit("abstract_faults: fewer than five stretches of 200 um in the map")


def rect(x1, y1, x2, y2):
    return f"     RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;"


# DAMAGED COPY
# The blockage east of the first slot moves 0.1 um into it, a narrow rectangle stands in the second,
# a wide one cuts the third, a new pin lies on the fourth track, and the blockage east of the fifth
# slot is taken out.
def east_of(x, y):
    return min((box[0], number) for number, box in rectangles.items() if box[0] > x and box[1] < y < box[3])[1]


damaged = list(lines)
(x, y), inside, cut, pinned, opened = chosen
narrowed = east_of(x, y)
box = rectangles[narrowed]
damaged[narrowed] = rect(box[0] - 0.1, *box[1:])
print(f"fault: {layer} blockage at x = {box[0]:.3f} um moved 0.1 um towards the track at x = {x:.3f} um")
removed = east_of(*opened)
del damaged[removed]
print(f"fault: {layer} blockage at x = {rectangles[removed][0]:.3f} um to {rectangles[removed][2]:.3f} um removed")
added = [rect(inside[0] - 0.05, inside[1], inside[0] + 0.05, inside[1] + 1),
         rect(cut[0] - 1, cut[1], cut[0] + 1, cut[1] + 5)]
damaged[first + 1:first + 1] = added
print(f"fault: {layer} rectangle inside the slot at x = {inside[0]:.3f} um")
print(f"fault: {layer} rectangle across the slot at x = {cut[0]:.3f} um")
pin = ["  PIN fault_reserved_pin", "    DIRECTION INPUT ;", "    USE SIGNAL ;", "    PORT", f"      LAYER {layer} ;",
       "   " + rect(pinned[0] - 0.15, pinned[1], pinned[0] + 0.15, pinned[1] + 1), "    END",
       "  END fault_reserved_pin"]
damaged[obstruction:obstruction] = pin
print(f"fault: {layer} pin on the track at x = {pinned[0]:.3f} um")
(output / "damaged.lef").write_text("\n".join(damaged) + "\n")

# MAP WITH EVERY STRETCH SPLIT
# The two halves meet at mid-height, so every slot stays open and only the full-height count changes.
split = [map_lines[0]]
for text in map_lines[1:]:
    if not text.strip():
        continue
    x, low, high = map(float, text.split())
    middle = round((low + high) / 2, 3)
    split += [f"{x:.3f} {low:.3f} {middle:.3f}", f"{x:.3f} {middle:.3f} {high:.3f}"]
(output / "split_map.txt").write_text("\n".join(split) + "\n")
print(f"fault: map with each of its {(len(split) - 1) // 2} stretches split at mid-height")

# COPY WITHOUT MET4 OBSTRUCTION AND EMPTY MAP
(output / "no_met4.lef").write_text("\n".join(lines[:first] + lines[last:]) + "\n")
(output / "empty_map.txt").write_text(map_lines[0] + "\n")
print(f"fault: abstract without {layer} obstruction, map with its header alone")
