#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

BUCKET = 5000

# Placement of a block's own point (x, y) for each DEF orientation, with the block's width and
# height, before the lower left corner of the placed block is added.
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x),
    "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (h - y, w - x),
    "FE": lambda x, y, w, h: (y, x),
}
ORIENTATION_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


def number(text, path, place):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{path} {place}: cannot read '{text}' as a number")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def um(value, units):
    return f"{value / units:.3f}"


# TECHNOLOGY LEF
def read_technology(path, slot_layer):
    text = read_text(path)
    layers = {}
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        body = re.sub(r"#.*", "", body)
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        if kind and kind.group(1) == "ROUTING":
            if not width:
                raise Unreadable(f"{path}: routing layer {name} has no width")
            spacings = [float(value) for value in re.findall(r"^\s*SPACING\s+([0-9.]+)\s*;", body, re.M)]
            table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH\s+([^;]*);", body)
            if table:
                for row in re.findall(r"WIDTH\s+[0-9.]+((?:\s+[0-9.]+)+)", table.group(1)):
                    spacings += [float(value) for value in row.split()]
            layers[name] = (float(width.group(1)), min(spacings) if spacings else None)
    vias = {}
    for name, body in re.findall(r"^VIA (\S+)(?: DEFAULT)?\s*$(.*?)^END \1\s*$", text, re.M | re.S):
        shapes = []
        layer = None
        for line in re.sub(r"#.*", "", body).splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 5 and layer:
                shapes.append((layer, tuple(number(word, path, f"via {name}") for word in words[1:])))
            else:
                raise Unreadable(f"{path}: via {name}: cannot read '{line.strip()}'")
        vias[name] = shapes
    if slot_layer not in layers or layers[slot_layer][1] is None:
        raise Unreadable(f"{path}: no width or spacing for {slot_layer}")
    if not vias:
        raise Unreadable(f"{path}: no via definitions")
    return layers, vias


# ABSTRACT
def read_abstract(path, slot_layer):
    macro = None
    size = None
    blockages = []
    in_obstruction = False
    layer = None
    for count, line in enumerate(read_text(path).splitlines(), start=1):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            if macro:
                raise Unreadable(f"{path} line {count}: a second macro {words[1]}")
            macro = words[1]
        elif words[0] == "SIZE":
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"{path} line {count}: cannot read '{line.strip()}'")
            size = (number(words[1], path, f"line {count}"), number(words[3], path, f"line {count}"))
        elif words[0] == "OBS":
            in_obstruction = True
        elif in_obstruction and words[0] == "END":
            in_obstruction = False
        elif in_obstruction and words[0] == "LAYER":
            layer = words[1]
        elif in_obstruction and layer == slot_layer:
            if words[0] != "RECT" or len(words) != 5:
                raise Unreadable(f"{path} line {count}: cannot read '{line.strip()}' on {slot_layer}")
            x1, y1, x2, y2 = (number(word, path, f"line {count}") for word in words[1:])
            blockages.append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    if not macro or not size:
        raise Unreadable(f"{path}: no macro with a size")
    if not blockages:
        raise Unreadable(f"{path}: no {slot_layer} obstruction")
    return macro, size, blockages


# RESERVED-TRACK MAP
def read_map(path):
    lines = read_text(path).splitlines()
    header = re.match(r"#\s*layer (\S+),", lines[0]) if lines else None
    if not header:
        raise Unreadable(f"{path}: no header line naming the layer")
    stretches = []
    for count, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split()
        if len(fields) != 3:
            raise Unreadable(f"{path} line {count}: cannot read '{line}'")
        x, low, high = (number(field, path, f"line {count}") for field in fields)
        if low >= high:
            raise Unreadable(f"{path} line {count}: stretch ends below its start")
        stretches.append((x, low, high))
    if not stretches:
        raise Unreadable(f"{path}: the map holds no stretch")
    return header.group(1), stretches


# ROUTED DEF
def statements(text, section, path):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise Unreadable(f"{path}: no {section} section")
    body = match.group(1).strip()
    if not body.endswith(";"):
        raise Unreadable(f"{path}: {section} does not end with ';'")
    return [statement.split() for statement in body[:-1].split(";")]


def coordinates(words, start, count, path, place):
    if words[start] != "(" or words[start + count + 1] != ")":
        raise Unreadable(f"{path} {place}: expected {count} numbers in parentheses at '{' '.join(words[start:start + 6])}'")
    return words[start + 1:start + count + 1]


def read_components(text, path):
    components = []
    for words in statements(text, "COMPONENTS", path):
        if len(words) != 10 or words[0] != "-" or words[3] != "+" or words[4] not in ("FIXED", "PLACED", "COVER") \
                or words[9] not in ORIENTATIONS:
            raise Unreadable(f"{path}: cannot read component '{' '.join(words)}'")
        x, y = (int(value) for value in coordinates(words, 5, 2, path, f"component {words[1]}"))
        components.append((words[1], words[2], words[4], x, y, words[9]))
    return components


def read_pins(text, path):
    pins = {}
    for words in statements(text, "PINS", path):
        if len(words) < 4 or words[0] != "-":
            raise Unreadable(f"{path}: cannot read pin '{' '.join(words)}'")
        name = words[1]
        layer = rectangle = place = None
        position = 2
        while position < len(words):
            word = words[position]
            if word == "+" and words[position + 1] in ("NET", "DIRECTION", "USE"):
                position += 3
            elif word == "+" and words[position + 1] == "PORT":
                position += 2
            elif word == "+" and words[position + 1] == "LAYER":
                layer = words[position + 2]
                values = coordinates(words, position + 3, 2, path, f"pin {name}") + \
                    coordinates(words, position + 7, 2, path, f"pin {name}")
                rectangle = tuple(int(value) for value in values)
                position += 11
            elif word == "+" and words[position + 1] in ("FIXED", "PLACED", "COVER"):
                x, y = (int(value) for value in coordinates(words, position + 2, 2, path, f"pin {name}"))
                place = (x, y, words[position + 6])
                position += 7
            else:
                raise Unreadable(f"{path}: pin {name}: cannot read '{' '.join(words[position:position + 4])}'")
        if not layer or not place or place[2] not in ORIENTATIONS:
            raise Unreadable(f"{path}: pin {name} has no placed shape")
        x, y, orientation = place
        corners = [ORIENTATIONS[orientation](px, py, 0, 0) for px, py in
                   ((rectangle[0], rectangle[1]), (rectangle[2], rectangle[3]))]
        pins[name] = (layer, (min(c[0] for c in corners) + x, min(c[1] for c in corners) + y,
                              max(c[0] for c in corners) + x, max(c[1] for c in corners) + y))
    return pins


def read_nets(text, path, layers, vias, units):
    nets = {}
    for words in statements(text, "NETS", path):
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"{path}: cannot read net '{' '.join(words[:6])}'")
        name = words[1]
        place = f"net {name}"
        position = 2
        pins = []
        while position < len(words) and words[position] == "(":
            owner, terminal = words[position + 1], words[position + 2]
            if words[position + 3] != ")":
                raise Unreadable(f"{path} {place}: cannot read connection '{' '.join(words[position:position + 4])}'")
            if owner == "PIN":
                pins.append(terminal)
            position += 4
        wires, shapes = [], []
        layer = None
        last = None
        while position < len(words):
            word = words[position]
            if word == "+" and words[position + 1] == "USE":
                position += 3
            elif (word == "+" and words[position + 1] in ("ROUTED", "FIXED", "COVER")) or word == "NEW":
                position += 2 if word == "+" else 1
                layer = words[position]
                if layer not in layers:
                    raise Unreadable(f"{path} {place}: unknown routing layer '{layer}'")
                position += 1
                last = None
            elif word == "(" and layer:
                end = words.index(")", position)
                values = words[position + 1:end]
                if len(values) not in (2, 3):
                    raise Unreadable(f"{path} {place}: cannot read point '{' '.join(words[position:end + 1])}'")
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                half = round(layers[layer][0] * units / 2)
                extension = int(values[2]) if len(values) == 3 else half
                if last is not None:
                    if last[0] != x and last[1] != y:
                        raise Unreadable(f"{path} {place}: diagonal wire on {layer}")
                    box = (min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y))
                    grow_x = extension if box[1] == box[3] else half
                    grow_y = extension if box[0] == box[2] else half
                    wires.append((layer, (box[0] - grow_x, box[1] - grow_y, box[2] + grow_x, box[3] + grow_y)))
                last = (x, y)
                position = end + 1
            elif word == "RECT" and last is not None:
                dx1, dy1, dx2, dy2 = (int(value) for value in coordinates(words, position + 1, 4, path, place))
                shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), None))
                position += 7
            elif word == "MASK":
                position += 2
            elif word in vias and last is not None:
                for via_layer, box in vias[word]:
                    shapes.append((via_layer, tuple(round(value * units) + last[index % 2]
                                                    for index, value in enumerate(box)), (position, word)))
                # The wire goes on from the via on its other metal.
                metals = [via_layer for via_layer, box in vias[word] if via_layer in layers and via_layer != layer]
                if len(metals) != len(vias[word]) - 2:
                    raise Unreadable(f"{path} {place}: via {word} does not sit on {layer}")
                layer = metals[0]
                position += 1
            else:
                raise Unreadable(f"{path} {place}: cannot read '{' '.join(words[position:position + 4])}'")
        nets[name] = (pins, wires, shapes)
    return nets


def connected(pin_shapes, wires, shapes):
    """True when every pin shape joins one group with the net's wires and vias."""
    items = [(layer, box, None) for layer, box in pin_shapes] + [(layer, box, None) for layer, box in wires] + shapes
    parent = list(range(len(items)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for first in range(len(items)):
        for second in range(first + 1, len(items)):
            a, b = items[first], items[second]
            same_via = a[2] is not None and a[2] == b[2]
            if same_via or (a[0] == b[0] and touch(a[1], b[1])):
                parent[root(first)] = root(second)
    return len({root(index) for index in range(len(pin_shapes))}) == 1


# ROUTER REPORT
def read_violations(path, summary_path):
    text = read_text(path)
    violations = []
    current = None
    for count, line in enumerate(text.splitlines(), start=1):
        stripped = line.strip()
        if not stripped:
            continue
        kind = re.match(r"violation type:\s*(.+)$", stripped)
        sources = re.match(r"srcs:(.*)$", stripped)
        box = re.match(r"bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)$",
                       stripped)
        if kind:
            current = [kind.group(1), None, None]
            violations.append(current)
        elif sources and current and current[1] is None:
            current[1] = sources.group(1).strip()
        elif box and current and current[2] is None:
            current[2] = f"({box.group(1)}, {box.group(2)}) - ({box.group(3)}, {box.group(4)}) on {box.group(5)}"
        else:
            raise Unreadable(f"{path} line {count}: cannot read '{stripped}'")
    if any(violation[2] is None for violation in violations):
        raise Unreadable(f"{path}: a violation without its box")
    summary = re.fullmatch(r"router violations (\d+)\s*", read_text(summary_path))
    if not summary:
        raise Unreadable(f"{summary_path}: no line 'router violations N'")
    return violations, int(summary.group(1))


# CHECK
parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="routed_def", required=True)
parser.add_argument("--abstract", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--drc-report", required=True)
parser.add_argument("--route-summary", required=True)
parser.add_argument("--bus-width", type=int, required=True)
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


line(f"routed DEF {arguments.routed_def}")
line(f"abstract {arguments.abstract}")
line(f"reserved-track map {arguments.map}")
try:
    slot_layer, stretches = read_map(arguments.map)
    layers, vias = read_technology(arguments.tech_lef, slot_layer)
    macro, (block_width, block_height), blockages = read_abstract(arguments.abstract, slot_layer)
    text = read_text(arguments.routed_def)
    units_match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die_match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    grid_match = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {slot_layer} ;", text, re.M)
    if not units_match or not die_match or not grid_match:
        raise Unreadable(f"{arguments.routed_def}: no units, die area or {slot_layer} tracks")
    units = int(units_match.group(1))
    die = tuple(int(value) for value in die_match.groups())
    components = [component for component in read_components(text, arguments.routed_def) if component[1] == macro]
    if len(components) != 1:
        raise Unreadable(f"{arguments.routed_def}: {len(components)} instances of {macro}, not one")
    pins = read_pins(text, arguments.routed_def)
    nets = read_nets(text, arguments.routed_def, layers, vias, units)
    violations, router_count = read_violations(arguments.drc_report, arguments.route_summary)
    problem = None
except (ValueError, IndexError, TypeError) as error:
    problem = f"{arguments.routed_def}: cannot read ({error})"
except Unreadable as error:
    problem = str(error)
if problem:
    verdict(False, f"input: {problem}")
    line(f"abstract route check: {failures} failures (nothing checked)")
    report.close()
    sys.exit(1)

# BLOCK PLACEMENT
instance, _, status, block_x, block_y, orientation = components[0]
width, height = round(block_width * units), round(block_height * units)
rotated = orientation in ("W", "E", "FW", "FE")
placed_width, placed_height = (height, width) if rotated else (width, height)
outline = (block_x, block_y, block_x + placed_width, block_y + placed_height)
line(f"block {instance} ({macro}) {status} {ORIENTATION_NAMES[orientation]} at ({um(block_x, units)}, "
     f"{um(block_y, units)}) um, {um(placed_width, units)} x {um(placed_height, units)} um")


def placed(x1, y1, x2, y2):
    corners = [ORIENTATIONS[orientation](x, y, width, height) for x, y in ((x1, y1), (x2, y2))]
    return (block_x + min(c[0] for c in corners), block_y + min(c[1] for c in corners),
            block_x + max(c[0] for c in corners), block_y + max(c[1] for c in corners))


# SLOTS
# A stretch is open when no obstruction of the abstract reaches into its slot.
wire_width, wire_spacing = layers[slot_layer]
half_slot = round((wire_width / 2 + wire_spacing) * units)
blockage_index = {}
for box in blockages:
    box = tuple(round(value * units) for value in box)
    for bucket in range(box[0] // BUCKET, box[2] // BUCKET + 1):
        blockage_index.setdefault(bucket, []).append(box)
slots = []
for x, low, high in stretches:
    own = (round(x * units) - half_slot, round(low * units), round(x * units) + half_slot, round(high * units))
    candidates = {id(box): box for bucket in range(own[0] // BUCKET, own[2] // BUCKET + 1)
                  for box in blockage_index.get(bucket, [])}
    if not any(overlap(own, box) for box in candidates.values()):
        slots.append((placed(*own), x))
track_start, track_count, track_step = (int(value) for value in grid_match.groups())
on_grid = 0
for x, low, high in stretches:
    track_x = placed(round(x * units), 0, round(x * units), 0)[0]
    on_grid += (track_x - track_start) % track_step == 0 and 0 <= (track_x - track_start) // track_step < track_count
line(f"chip {slot_layer} tracks at x = {um(track_start, units)} + {um(track_step, units)} k um; "
     f"{on_grid} of {len(stretches)} reserved tracks lie on them")
verdict(bool(slots), f"abstract slots: {len(slots)} of {len(stretches)} reserved stretches open on {slot_layer} "
        f"in slots of {um(2 * half_slot, units)} um")

# BUS NETS
die_edges = {"north": die[3], "south": die[1]}
bus = {name: net for name, net in nets.items() if net[0]}
problems = []
for name, (net_pins, wires, shapes) in sorted(bus.items()):
    missing = [pin for pin in net_pins if pin not in pins]
    if missing:
        problems.append(f"{name}: pin {missing[0]} is not placed")
        continue
    sides = sorted(side for pin in net_pins for side, edge in die_edges.items()
                   if edge in (pins[pin][1][1], pins[pin][1][3]))
    if sides != ["north", "south"]:
        problems.append(f"{name}: pins {' '.join(net_pins)} are not one on the north and one on the south edge")
    elif not wires:
        problems.append(f"{name}: not routed")
    elif not connected([pins[pin] for pin in net_pins], wires, shapes):
        problems.append(f"{name}: open between {' and '.join(net_pins)}")
verdict(bool(bus) and not problems and len(bus) == arguments.bus_width,
        f"bus nets: {len(bus) - len(problems)} of {len(bus)} routed from a north pin to a south pin without an open "
        f"({arguments.bus_width} in the bus)", problems)

# ROUTER VIOLATIONS
verdict(not violations and router_count == 0,
        f"router violations: {len(violations)} in {arguments.drc_report}, {router_count} counted by the router",
        [f"{kind}: {sources} at {box}" for kind, sources, box in violations]
        + ([f"the report lists {len(violations)} and the router counted {router_count}"]
           if len(violations) != router_count else []))

# SHAPES OVER THE BLOCK
segments, outside, other_layers, used = 0, [], [], set()
crossing = {}
for name, (net_pins, wires, shapes) in sorted(bus.items()):
    spans = []
    holders = set()
    for layer, box, is_wire in [(layer, box, True) for layer, box in wires] + \
            [(layer, box, False) for layer, box, _ in shapes]:
        if not overlap(box, outline):
            continue
        inner = (max(box[0], outline[0]), max(box[1], outline[1]), min(box[2], outline[2]), min(box[3], outline[3]))
        place = f"{name} {layer} ({um(inner[0], units)} {um(inner[1], units)}) ({um(inner[2], units)} {um(inner[3], units)})"
        if layer != slot_layer:
            other_layers.append(place)
            continue
        segments += is_wire
        holder = next((slot for slot in slots if slot[0][0] <= inner[0] and inner[2] <= slot[0][2]
                       and slot[0][1] <= inner[1] and inner[3] <= slot[0][3]), None)
        if holder is None:
            outside.append(place)
        else:
            used.add(holder)
            holders.add(holder)
            spans.append((inner[1], inner[3]))
    reach = outline[1]
    for low, high in sorted(spans):
        if low <= reach:
            reach = max(reach, high)
    # A net that spans the block's height within one slot lies on a full-height stretch.
    if reach < outline[3]:
        crossing[name] = "does not cross the block"
    elif len(holders) > 1:
        crossing[name] = f"crosses the block through {len(holders)} slots, not one full-height slot"
    else:
        crossing[name] = None

verdict(segments > 0 and not outside,
        f"{slot_layer} over the block: {segments} segments through {len(used)} slots, "
        f"{len(outside)} shapes outside the slots", outside)
verdict(not other_layers, f"other layers over the block: {len(other_layers)} shapes", other_layers)
crossed = sum(problem is None for problem in crossing.values())
verdict(bool(bus) and crossed == len(bus) == arguments.bus_width,
        f"crossings: {crossed} of {len(bus)} bus nets cross the block on {slot_layer} in one full-height slot each "
        f"({arguments.bus_width} in the bus)",
        [f"{name} {problem}" for name, problem in sorted(crossing.items()) if problem])

line(f"abstract route check: {failures} failures ({len(bus)} bus nets, {segments} {slot_layer} segments over the block "
     f"through {len(used)} slots, {len(violations)} router violations)")
report.close()
sys.exit(1 if failures else 0)
