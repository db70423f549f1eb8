#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

NM_PER_UM = 1000
BUCKET = 5 * NM_PER_UM


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


def nm(text):
    return round(float(text) * NM_PER_UM)


def um(value):
    return f"{value / NM_PER_UM:.3f}"


# INPUTS
def read_map(path):
    lines = read_text(path).splitlines()
    header = re.match(r"#\s*layer (\S+),", lines[0]) if lines else None
    if not header:
        raise Unreadable(f"{path}: no header line naming the layer")
    stretches = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        try:
            x, low, high = map(nm, fields)
        except ValueError:
            raise Unreadable(f"{path} line {number}: cannot read '{line}'")
        if low >= high:
            raise Unreadable(f"{path} line {number}: stretch ends below its start")
        stretches.append((x, low, high))
    if not stretches:
        raise Unreadable(f"{path}: the map holds no stretch")
    return header.group(1), stretches


def read_rule(path, layer):
    text = read_text(path)
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}\s*$", text, re.M | re.S)
    if not block:
        raise Unreadable(f"{path}: no layer {layer}")
    rules = re.sub(r"#.*", "", block.group(1))
    width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", rules, re.M)
    spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([0-9.]+)\s*;", rules, re.M)]
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", rules)
    if table:
        for row in re.findall(r"WIDTH\s+[0-9.]+((?:\s+[0-9.]+)+)", table.group(1)):
            spacings += [float(value) for value in row.split()]
    if not width or not spacings:
        raise Unreadable(f"{path}: no width or spacing for {layer}")
    return nm(width.group(1)), round(min(spacings) * NM_PER_UM)


def read_abstract(path, layer):
    """Returns the outline and the rectangles on the layer in the obstruction and in the pins."""
    size = None
    obstructions = []
    pins = []
    section = None
    shapes = None
    current = None
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split("#")[0].replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            if len(words) != 5 or words[2] != "BY":
                raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}'")
            size = (nm(words[1]), nm(words[3]))
        elif keyword == "PIN":
            section = "pin " + words[1]
        elif keyword in ("PORT", "OBS"):
            shapes = pins if keyword == "PORT" else obstructions
            current = None
        elif keyword == "END" and shapes is not None:
            shapes = None
        elif keyword == "END" and section and len(words) == 2 and section == "pin " + words[1]:
            section = None
        elif shapes is not None and keyword == "LAYER":
            current = words[1]
        elif shapes is not None and current == layer:
            coordinates = [word for word in words[1:] if word != ";"]
            if keyword == "RECT" and coordinates[:1] == ["MASK"]:
                coordinates = coordinates[2:]
            if keyword != "RECT" or len(coordinates) != 4:
                raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}' on {layer}")
            try:
                x1, y1, x2, y2 = map(nm, coordinates)
            except ValueError:
                raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}'")
            shapes.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), section or "OBS", number))
    if size is None:
        raise Unreadable(f"{path}: no SIZE")
    if not obstructions:
        raise Unreadable(f"{path}: no {layer} obstruction")
    return size, obstructions, pins


# GEOMETRY
def index(rectangles):
    buckets = {}
    for rectangle in rectangles:
        for bucket in range(rectangle[0] // BUCKET, rectangle[2] // BUCKET + 1):
            buckets.setdefault(bucket, []).append(rectangle)
    return buckets


def touching(buckets, box):
    x1, y1, x2, y2 = box
    found = {}
    for bucket in range(int(x1) // BUCKET, int(x2) // BUCKET + 1):
        for rectangle in buckets.get(bucket, []):
            if rectangle[0] < x2 and rectangle[2] > x1 and rectangle[1] < y2 and rectangle[3] > y1:
                found[id(rectangle)] = rectangle
    return list(found.values())


def covered_length(intervals):
    total = 0
    reach = None
    for low, high in sorted(intervals):
        if reach is None or low > reach:
            total += high - low
            reach = high
        elif high > reach:
            total += high - reach
            reach = high
    return total


def open_area(width, height, rectangles):
    """Area of the outline that no rectangle covers, and the first places where it is open."""
    edges = sorted({0, width} | {min(max(x, 0), width) for r in rectangles for x in (r[0], r[2])})
    ordered = sorted(rectangles, key=lambda r: r[0])
    active = []
    following = 0
    area = 0
    places = []
    for left, right in zip(edges, edges[1:]):
        while following < len(ordered) and ordered[following][0] <= left:
            active.append(ordered[following])
            following += 1
        active = [r for r in active if r[2] > left]
        spans = [(max(r[1], 0), min(r[3], height)) for r in active if r[3] > 0 and r[1] < height]
        gap = height - covered_length(spans)
        if gap > 0:
            area += (right - left) * gap
            if len(places) < 5:
                places.append(f"x {um(left)} to {um(right)}, {um(gap)} um of its height")
    return area, places


# CHECK
parser = argparse.ArgumentParser()
parser.add_argument("--abstract", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--full-height-minimum", type=int, required=True)
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

Path(arguments.report).parent.mkdir(parents=True, exist_ok=True)
report = open(arguments.report, "w")
failures = 0


def line(text):
    print(text)
    report.write(text + "\n")


def verdict(passed, text, examples=()):
    global failures
    line(("PASS " if passed else "FAIL ") + text)
    failures += not passed
    for example in list(examples)[:10]:
        line("  " + example)


line(f"abstract {arguments.abstract}")
line(f"reserved-track map {arguments.map}")
try:
    layer, stretches = read_map(arguments.map)
    wire_width, wire_spacing = read_rule(arguments.tech_lef, layer)
    (width, height), obstructions, pins = read_abstract(arguments.abstract, layer)
except Unreadable as problem:
    verdict(False, f"input: {problem}")
    line(f"abstract check: {failures} failures (no stretch checked)")
    report.close()
    sys.exit(1)

slot_width = wire_width + 2 * wire_spacing
half = slot_width / 2
line(f"{layer} rule: wire {um(wire_width)} um, spacing {um(wire_spacing)} um, slot {um(slot_width)} um")

# A rectangle that spans the slot cuts the stretch, one that crosses one edge of the slot narrows
# it around the track, and one that lies within it stands in the slot.
obstruction_index = index(obstructions)
pin_index = index(pins)
missing, shorter, narrow, inside, pinned, outside = [], [], [], [], [], []
narrowest = slot_width
for x, low, high in stretches:
    place = f"x {um(x)}, y {um(low)} to {um(high)}"
    if x - half < 0 or x + half > width or low < 0 or high > height:
        outside.append(place)
        continue
    slot = (x - half, low, x + half, high)
    cuts = []
    for x1, y1, x2, y2, owner, number in touching(obstruction_index, slot):
        if x1 <= slot[0] and x2 >= slot[2]:
            cuts.append((max(y1, low), min(y2, high)))
        elif x1 >= slot[0] and x2 <= slot[2]:
            inside.append(f"{place}: rectangle ({um(x1)} {um(y1)}) ({um(x2)} {um(y2)}), line {number}")
        else:
            open_width = max(0, 2 * (x1 - x if x1 > slot[0] else x - x2))
            narrowest = min(narrowest, open_width)
            narrow.append(f"{place}: {um(open_width)} um open around the track, line {number}")
    for x1, y1, x2, y2, owner, number in touching(pin_index, slot):
        pinned.append(f"{place}: {owner} ({um(x1)} {um(y1)}) ({um(x2)} {um(y2)}), line {number}")
    closed = covered_length(cuts)
    if closed >= high - low:
        missing.append(place)
    elif closed:
        shorter.append(f"{place}: {um(closed)} um blocked")

stretch_count = len(stretches)
open_slots = stretch_count - len(missing) - len(shorter) - len(outside)
verdict(not missing and not shorter and not outside,
        f"slots: {open_slots} of {stretch_count} stretches open over their whole length "
        f"({len(missing)} without a slot, {len(shorter)} shorter than the stretch, {len(outside)} off the outline)",
        [f"no slot at {place}" for place in missing] + [f"short at {place}" for place in shorter]
        + [f"off the outline at {place}" for place in outside])
verdict(not narrow, f"slot width: {len(narrow)} slots narrower than {um(slot_width)} um, "
        f"narrowest {um(narrowest)} um", narrow)
verdict(not inside, f"obstructions inside slots: {len(inside)} {layer} rectangles", inside)
verdict(not pinned, f"pins inside slots: {len(pinned)} {layer} pin shapes", pinned)

slots = [(x - half, low, x + half, high) for x, low, high in stretches]
area, places = open_area(width, height, [r[:4] for r in obstructions] + slots)
verdict(area == 0, f"{layer} outside the slots: {area / NM_PER_UM ** 2:.3f} um2 open", places)

# FULL-HEIGHT STRETCHES
# Only a stretch from the south edge to the north edge lets a chip net cross the block, since the
# other stretches end at a macro halo and every other layer is blocked.
tracks = {x: position for position, x in enumerate(sorted({x for x, low, high in stretches}))}
full_height = sorted({x for x, low, high in stretches if low <= 0 and high >= height})
corridors = []
for x in full_height:
    if corridors and tracks[x] == tracks[corridors[-1][1]] + 1:
        corridors[-1][1] = x
        corridors[-1][2] += 1
    else:
        corridors.append([x, x, 1])
verdict(len(full_height) >= arguments.full_height_minimum,
        f"full-height stretches: {len(full_height)} of {len(tracks)} tracks "
        f"(at least {arguments.full_height_minimum}), {um(height)} um high, in {len(corridors)} corridors",
        [f"corridor x {um(first)} to {um(last)} um: {count} tracks"
         for first, last, count in sorted(corridors, key=lambda corridor: -corridor[2])])

line(f"abstract check: {failures} failures ({stretch_count} stretches checked, {open_slots} with an open slot, "
     f"{len(full_height)} full height, {len(obstructions)} {layer} obstruction rectangles)")
report.close()
sys.exit(1 if failures else 0)
