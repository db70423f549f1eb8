#!/usr/bin/env python3
import argparse
import csv
import math
import re
import sys
from collections import Counter, defaultdict, namedtuple
from pathlib import Path

TILE_UM = 20
CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
              "Node1 Y location", "Current"]
MACRO_CLASS = "macro supply pins"
WIRE_CLASS = "special wires"
LISTED = 20                                 # items named in the report for each rail and kind

# One checked segment or via. Size is the width in um or the number of cuts, and load the current
# over that size, against the limit in the same unit.
Item = namedtuple("Item", "ratio layer place current size load limit kind")

# Placement of a macro's own point for each DEF orientation without rotation, before the lower left
# corner of the placed macro is added.
ORIENTATIONS = {
    "N": lambda x, y, w, h: (x, y),
    "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y),
    "FS": lambda x, y, w, h: (x, h - y),
}


class InputError(Exception):
    pass


def read_text(path, what):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error.strerror}")
    if not text.strip():
        raise InputError(f"{what} {path} is empty")
    return text


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise InputError(f"{where}: cannot read '{text}' as a number")
    if not math.isfinite(value):
        raise InputError(f"{where}: '{text}' is not a finite number")
    return value


def tiles(box, tile):
    for tx in range(box[0] // tile, box[2] // tile + 1):
        for ty in range(box[1] // tile, box[3] // tile + 1):
            yield tx, ty


def inside(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


# TECHNOLOGY LEF
# The kit gives each figure with its unit and junction temperature in the comment of its line, and
# the unit is taken from there: mA per um of width on a routing layer, mA per cut on a cut layer.
def read_technology(path):
    text = read_text(path, "technology LEF")
    limits = {}
    temperatures = set()
    for name, body in re.findall(r"^LAYER (\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\S+)\s*;", body, re.M)
        figure = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([^;#]*);(.*)$", body, re.M)
        if not kind or not figure:
            continue
        kind = kind.group(1)
        unit = re.search(r"#\s*(mA/um|mA per via)\b", figure.group(2))
        temperature = re.search(r"Tj\s*=\s*(-?[0-9.]+)\s*o?C", figure.group(2))
        expected = {"ROUTING": "mA/um", "CUT": "mA per via"}.get(kind)
        if not unit or unit.group(1) != expected or not temperature:
            raise InputError(f"{path}: the average current figure of {name} does not give {expected} and Tj")
        limits[name] = (kind, number(figure.group(1).strip(), f"{path} layer {name}"))
        temperatures.add(float(temperature.group(1)))
    if not limits:
        raise InputError(f"{path}: no layer has an average current figure")
    if len(temperatures) != 1:
        raise InputError(f"{path}: the figures are given at junction temperatures {sorted(temperatures)}")
    return limits, temperatures.pop(), read_lef_vias(text, path)


# A fixed via has rectangles on its bottom, cut and top layer, in that order.
def read_lef_vias(text, path):
    vias = {}
    for name, body in re.findall(r"^VIA (\S+)[^\n]*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
        shapes = defaultdict(int)
        layer = None
        for line in body.splitlines():
            words = line.split("#")[0].split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                shapes[layer] += 1
        if len(shapes) != 3:
            raise InputError(f"{path}: via {name} has shapes on {len(shapes)} layers, not 3")
        vias[name] = (list(shapes), list(shapes.values())[1])
    return vias


# MACRO LEF
def read_macros(paths):
    macros = {}
    for path in paths:
        text = read_text(path, "macro LEF")
        for name, body in re.findall(r"^\s*MACRO (\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", body, re.M)
            if not size:
                raise InputError(f"{path}: macro {name} has no size")
            pins = defaultdict(list)
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                layer = None
                for line in pin_body.splitlines():
                    words = line.split("#")[0].replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        values = [number(value, f"{path} pin {pin}") for value in words[1:] if value != "MASK"][-4:]
                        pins[pin].append((layer, values))
            macros[name] = (float(size.group(1)), float(size.group(2)), pins)
    return macros


# DEF
def def_sections(path, wanted, macros):
    """Returns the statements of each wanted section as lists of words. Of the components, only the
    macros are kept."""
    sections = {name: [] for name in wanted}
    section = None
    statement = []
    try:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        sections["UNITS"] = words
                    elif words[0] in wanted:
                        section = words[0]
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    section = None
                    continue
                for word in words:
                    if word == ";":
                        if section != "COMPONENTS" or statement[2:3] and statement[2] in macros:
                            sections[section].append(statement)
                        statement = []
                    else:
                        statement.append(word)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error.strerror}")
    if section is not None:
        raise InputError(f"{path}: section {section} has no end")
    if "UNITS" not in sections:
        raise InputError(f"{path}: no UNITS line")
    return sections


def def_vias(statements, path):
    vias = {}
    for words in statements:
        options = dict_of_options(words[2:])
        if "VIARULE" not in options or len(options.get("LAYERS", [])) != 3:
            raise InputError(f"{path}: via {words[1]} is not made by a via rule, which this check does not read")
        rows, columns = map(int, options.get("ROWCOL", ["1", "1"]))
        vias[words[1]] = (options["LAYERS"], rows * columns)
    return vias


def dict_of_options(words):
    options = {}
    key = None
    for word in words:
        if word == "+":
            key = None
        elif key is None:
            key = word
            options[key] = []
        else:
            options[key].append(word)
    return options


def def_components(statements, macros):
    placed = []
    for words in statements:
        if len(words) > 2 and words[2] in macros:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
            if not place:
                raise InputError(f"macro {words[1]} has no placement")
            placed.append((words[1], words[2], int(place.group(1)), int(place.group(2)), place.group(3)))
    return placed


# Special wires end at their points unless a point gives its own extension.
def special_net(words, vias, path):
    name = words[1]
    pins = []
    position = 2
    while position < len(words) and words[position] == "(":
        pins.append((words[position + 1], words[position + 2]))
        position += 4
    wires = []
    placed_vias = []
    use = None
    while position < len(words):
        if words[position] != "+":
            raise InputError(f"{path}: special net {name}: cannot read '{words[position]}'")
        key = words[position + 1]
        position += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            position += key == "SHIELD"
            position = special_wiring(words, position, wires, placed_vias, vias, f"{path}: special net {name}")
        elif key in ("RECT", "POLYGON", "VIA"):
            raise InputError(f"{path}: special net {name} has a {key} shape, which this check does not read")
        else:
            use = words[position] if key == "USE" else use
            while position < len(words) and words[position] != "+":
                position += 1
    return name, use, pins, wires, placed_vias


def special_wiring(words, position, wires, placed_vias, vias, where):
    while True:
        layer = words[position]
        width = int(words[position + 1])
        position += 2
        while words[position:position + 1] == ["+"] and words[position + 1] in ("SHAPE", "STYLE", "MASK"):
            if words[position + 1] == "STYLE":
                raise InputError(f"{where}: a wire with a STYLE, which this check does not read")
            position += 3
        points = []
        while position < len(words) and words[position] not in ("+", "NEW"):
            if words[position] == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                x = points[-1][0] if values[0] == "*" else int(values[0])
                y = points[-1][1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                if points:
                    wires.append(wire_box(layer, width, points[-1], (x, y, extension), where))
                points.append((x, y, extension))
                position = end + 1
            elif words[position] in vias and points:
                via = vias[words[position]]
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if words[position + 1:position + 2] == ["DO"]:
                    columns, rows = int(words[position + 2]), int(words[position + 4])
                    step_x, step_y = int(words[position + 6]), int(words[position + 7])
                    position += 7
                for column in range(columns):
                    for row in range(rows):
                        placed_vias.append((via, points[-1][0] + column * step_x, points[-1][1] + row * step_y))
                layer = via[0][2] if layer == via[0][0] else via[0][0]
                position += 1
            else:
                raise InputError(f"{where}: cannot read '{words[position]}'")
        if words[position:position + 1] != ["NEW"]:
            return position
        position += 1


def wire_box(layer, width, start, end, where):
    (x0, y0, e0), (x1, y1, e1) = sorted([start, end])
    half = width // 2
    if x0 == x1:
        return layer, (x0 - half, y0 - e0, x1 + half, y1 + e1), width, "vertical"
    if y0 == y1:
        return layer, (x0 - e0, y0 - half, x1 + e1, y1 + half), width, "horizontal"
    raise InputError(f"{where}: a diagonal wire on {layer}")


# GRID SHAPES OF ONE RAIL
def rail_shapes(wires, placed_vias, pins, placed_macros, macros, units, tile):
    shapes = defaultdict(list)
    for layer, box, width, direction in wires:
        for key in tiles(box, tile):
            shapes[layer, key].append((box, width, direction, WIRE_CLASS))
    wild = {pin for component, pin in pins if component == "*"}
    for name, master, x, y, orientation in placed_macros:
        width, height, master_pins = macros[master]
        if orientation not in ORIENTATIONS:
            raise InputError(f"macro {name} has orientation {orientation}, which this check does not read")
        for pin, rects in master_pins.items():
            if pin not in wild and (name, pin) not in pins:
                continue
            for layer, rect in rects:
                corners = [ORIENTATIONS[orientation](px, py, width, height) for px, py in (rect[:2], rect[2:])]
                box = [round(value * units) for value in (min(c[0] for c in corners), min(c[1] for c in corners),
                                                          max(c[0] for c in corners), max(c[1] for c in corners))]
                box = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                across = min(box[2] - box[0], box[3] - box[1])
                direction = "vertical" if box[3] - box[1] > box[2] - box[0] else "horizontal"
                if box[3] - box[1] == box[2] - box[0]:
                    direction = "square"
                for key in tiles(box, tile):
                    shapes[layer, key].append((box, across, direction, MACRO_CLASS))
    cuts = defaultdict(list)
    for ((bottom, cut, top), count), x, y in placed_vias:
        for pair in ((bottom, top), (top, bottom)):
            cuts[pair, (x // tile, y // tile)].append(((x, y), count, cut))
    return shapes, cuts


# CURRENTS
def read_currents(path):
    text = read_text(path, "current table")
    rows = csv.reader(text.splitlines())
    header = next(rows)
    if header != CSV_HEADER:
        raise InputError(f"{path} line 1: the header is not {', '.join(CSV_HEADER)}")
    items = []
    for line, row in enumerate(rows, start=2):
        if len(row) != 7 or not row[0] or not row[3]:
            raise InputError(f"{path} line {line}: expected 7 fields, got '{','.join(row)}'")
        values = [number(row[column], f"{path} line {line}") for column in (1, 2, 4, 5, 6)]
        items.append((line, row[0], values[0], values[1], row[3], values[2], values[3], abs(values[4]) * 1000))
    if not items:
        raise InputError(f"{path} holds no current")
    return items


def on_layer(shapes, layer, node, tile):
    return [shape for shape in shapes.get((layer, (node[0] // tile, node[1] // tile)), []) if inside(shape[0], *node)]


# The IR analysis joins a via to a nearby node of each layer, which can lie a few um from the cut.
# A via of the table is therefore the via of the DEF at the crossing of the wires that hold its
# two nodes.
def check_rail(items, shapes, cuts, limits, units, tile):
    segments = []
    vias = []
    unmatched = []
    for line, layer0, x0, y0, layer1, x1, y1, current in items:
        a = (round(x0 * units), round(y0 * units))
        b = (round(x1 * units), round(y1 * units))
        place = f"({x0:.3f} {y0:.3f}) to ({x1:.3f} {y1:.3f})"
        if layer0 == layer1:
            if limits.get(layer0, ("",))[0] != "ROUTING":
                raise InputError(f"line {line}: the technology LEF gives no current figure for {layer0}")
            direction = "vertical" if a[0] == b[0] else "horizontal" if a[1] == b[1] else None
            found = [(width, kind) for box, width, along, kind in on_layer(shapes, layer0, a, tile)
                     if along in (direction, "square") and inside(box, *b)]
            if not found:
                unmatched.append(f"{layer0} segment {place}, line {line}")
                continue
            # Where wires overlap, the narrowest one is taken.
            width, kind = min(found)
            limit = limits[layer0][1]
            density = current / (width / units)
            segments.append(Item(density / limit, layer0, place, current, width / units, density, limit, kind))
            continue

        wires0 = on_layer(shapes, layer0, a, tile)
        wires1 = on_layer(shapes, layer1, b, tile)
        found = set()
        for tx in range(a[0] // tile - 1, a[0] // tile + 2):
            for ty in range(a[1] // tile - 1, a[1] // tile + 2):
                for centre, count, cut in cuts.get(((layer0, layer1), (tx, ty)), []):
                    if any(inside(wire[0], *centre) for wire in wires0) and \
                            any(inside(wire[0], *centre) for wire in wires1):
                        found.add((centre, count, cut))
        if len(found) != 1:
            unmatched.append(f"{layer0} to {layer1} via {place}, line {line}, {len(found)} vias of the DEF "
                             f"at the crossing of its wires")
            continue
        centre, count, cut = found.pop()
        if limits.get(cut, ("",))[0] != "CUT":
            raise InputError(f"line {line}: the technology LEF gives no current figure for {cut}")
        limit = limits[cut][1]
        per_cut = current / count
        where = f"({centre[0] / units:.3f} {centre[1] / units:.3f})"
        vias.append(Item(per_cut / limit, cut, where, current, count, per_cut, limit, f"{layer0} to {layer1}"))
    return segments, vias, unmatched


# REPORT
def margin(item):
    return f"{(1 - item.ratio) * 100:+.1f}%"


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if len(lines) == 2:
            lines.append(rule)
    return lines + [rule, ""]


def rail_report(net, segments, vias, unmatched, limits):
    classes = Counter(item.kind for item in segments)
    lines = [net, "-" * len(net), "",
             f"{len(segments)} segments ({', '.join(f'{count} on {kind}' for kind, count in sorted(classes.items()))}) "
             f"and {len(vias)} vias checked.", ""]
    rows = [("layer", "items", "worst", "limit", "margin", "over")]
    for layer in sorted({item.layer for item in segments + vias}):
        group = [item for item in segments + vias if item.layer == layer]
        worst = max(group)
        unit = "mA/um" if limits[layer][0] == "ROUTING" else "mA per cut"
        rows.append((layer, str(len(group)), f"{worst.load:.3f} {unit}", f"{worst.limit:g}", margin(worst),
                     str(sum(item.ratio > 1 for item in group))))
    lines += table(rows)
    for kind in sorted(classes):
        worst = max(item for item in segments if item.kind == kind)
        lines.append(f"- worst segment on {kind}: {worst.layer} {worst.place}, {worst.current:.3f} mA over "
                     f"{worst.size:.3f} um, {worst.load:.3f} mA/um against {worst.limit:g}, margin {margin(worst)}")
    if vias:
        worst = max(vias)
        lines.append(f"- worst via: {worst.kind} at {worst.place}, {worst.current:.3f} mA over {worst.size} cut(s) of "
                     f"{worst.layer}, {worst.load:.3f} mA per cut against {worst.limit:g}, margin {margin(worst)}")
    over = sorted((item for item in segments + vias if item.ratio > 1), reverse=True)
    lines.append(f"- over the limit: {len(over)}")
    lines += [f"  - {item.layer} at {item.place}: {item.load:.3f} against {item.limit:g}, margin {margin(item)}"
              for item in over[:LISTED]]
    if unmatched:
        lines.append(f"- on no special wire, macro supply pin or via of the layout: {len(unmatched)}")
        lines += [f"  - {place}" for place in unmatched[:LISTED]]
    return lines + [""], len(over)


def main():
    parser = argparse.ArgumentParser(description="Grid current density against the technology LEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--macro-lef", nargs="+", default=[])
    parser.add_argument("--ir-dir", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    def fail(message):
        Path(arguments.report).write_text(f"grid current: FAIL {message}\n")
        print(f"grid current: FAIL {message}")
        sys.exit(1)

    try:
        limits, temperature, vias = read_technology(arguments.tech_lef)
        macros = read_macros(arguments.macro_lef)
        sections = def_sections(arguments.def_file, ["VIAS", "COMPONENTS", "SPECIALNETS"], macros)
        units = int(sections["UNITS"][3])
        vias.update(def_vias(sections["VIAS"], arguments.def_file))
        placed_macros = def_components(sections["COMPONENTS"], macros)
        nets = [special_net(words, vias, arguments.def_file) for words in sections["SPECIALNETS"]]
    except (InputError, ValueError, IndexError) as error:
        fail(f"input: {error}")
    nets = [(net, pins, wires, placed_vias) for net, use, pins, wires, placed_vias in nets if use in ("POWER", "GROUND")]
    if not nets:
        fail(f"input: {arguments.def_file} has no power or ground net among its special nets")

    tile = TILE_UM * units
    report = ["Grid current density", "=" * 20, "",
              f"Limits are the average current figures of the technology LEF at Tj = {temperature:g} C.", ""]
    failures = []
    for net, pins, wires, placed_vias in nets:
        path = Path(arguments.ir_dir) / f"{net}.current.csv"
        try:
            items = read_currents(path)
            shapes, cuts = rail_shapes(wires, placed_vias, pins, placed_macros, macros, units, tile)
            segments, vias_checked, unmatched = check_rail(items, shapes, cuts, limits, units, tile)
        except InputError as error:
            fail(f"input: {net}: {error}")
        lines, over = rail_report(net, segments, vias_checked, unmatched, limits)
        report += lines
        if over:
            failures.append(f"{net} has {over} over the limit")
        if unmatched:
            failures.append(f"{net} has {len(unmatched)} items on no special wire, macro supply pin or via")
        for line in lines:
            if line.startswith("- worst"):
                print(f"grid current: {net} {line[2:]}")
    verdict = f"FAIL {'; '.join(failures)}" if failures else "PASS"
    report.append(f"grid current: {verdict} (Tj = {temperature:g} C)")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print(f"grid current: {verdict} (Tj = {temperature:g} C), report in {arguments.report}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
