#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# ECO 1'S CONE
# The change that the spare mix is sized from, with the connectivity that release 1.4 took into
# release 1.3's routed database: a nand2, an and2 and an and3 on the status handshake and the
# synchronized core-ready flag, and one a22o at the D pin of each ring_status register. A pin names a
# register pin as (register, pin) or a net of the cone.
CROSSING = "u_config_crossing."
READY = CROSSING + "u_ready_sync.second_stage"
ACKNOWLEDGE = CROSSING + "u_status_acknowledge_sync.second_stage"
PENDING = CROSSING + "status_pending"

CONE = {
    "eco1_cone_1": ("nand2", {"A": (ACKNOWLEDGE, "Q"), "B": (PENDING, "Q"), "Y": "eco1_cone_net_1"}),
    "eco1_cone_2": ("and2", {"A": "eco1_cone_net_1", "B": (READY, "Q"), "X": "eco1_cone_net_2"}),
    "eco1_cone_3": ("and3", {"A": (READY, "Q"), "B": (ACKNOWLEDGE, "Q"), "C": (PENDING, "Q"),
                             "X": "eco1_cone_net_3"}),
}
STATUS_GATES = [(4, 0), (5, 1), (6, 2), (7, 3), (8, 4), (9, 5), (10, 6), (11, 7), (12, 9), (13, 10), (14, 12),
                (15, 14), (16, 15), (17, 8), (18, 11), (19, 13)]    # cone cell, ring_status bit
REGISTER_LOADS = {}
for number, bit in STATUS_GATES:
    CONE[f"eco1_cone_{number}"] = ("a22o", {
        "A1": "eco1_cone_net_2",
        "A2": (f"{CROSSING}ring_status[{bit}]", "Q"),
        "B1": (f"{CROSSING}held_status[{bit}]", "Q"),
        "B2": "eco1_cone_net_3",
        "X": f"eco1_cone_net_{number}",
    })
    REGISTER_LOADS[f"eco1_cone_net_{number}"] = (f"{CROSSING}ring_status[{bit}]", "D")

OUTPUTS = {"X", "Y", "Q"}
REACH = 200.0                             # um, x plus y from a cone cell to each register it meets
CELL_PREFIX = "sky130_fd_sc_hd__"


class Unreadable(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


# INPUTS
def read_spares(path):
    spares = {}
    for number, line in enumerate(read_text(path).splitlines(), start=1):
        if not line.strip() or line.startswith("#"):
            continue
        try:
            name, cell, x, y, orientation, group = line.split()
            spares[name] = (cell, float(x), float(y), group)
        except ValueError:
            raise Unreadable(f"{path} line {number}: cannot read '{line}'")
    if not spares:
        raise Unreadable(f"{path}: no spare listed")
    return spares


def read_sizes(path):
    sizes = {}
    for name, width, height in re.findall(r"^MACRO (\S+)\s*$.*?^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)",
                                          read_text(path), re.M | re.S):
        sizes[name] = (float(width), float(height))
    if not sizes:
        raise Unreadable(f"{path}: no cell sizes")
    return sizes


def read_liberty(path, cells):
    """Input pin capacitance and output max_capacitance in pF of the named cells."""
    text = read_text(path)
    pins = {}
    for cell in cells:
        start = text.find(f'cell ("{cell}")')
        if start < 0:
            raise Unreadable(f"{path}: no cell {cell}")
        end = text.find("\n    cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        # A scan flop's test_cell repeats its pins without figures, so the first of a name counts.
        for pin, block in re.findall(r'pin \("(\w+)"\) \{(.*?)(?=\n\s*pin \(|\Z)', body, re.S):
            capacitance = re.search(r"\n\s*capacitance : ([0-9.eE+-]+)", block)
            limit = re.search(r"\n\s*max_capacitance : ([0-9.eE+-]+)", block)
            pins.setdefault((cell, pin), (float(capacitance.group(1)) if capacitance else None,
                                           float(limit.group(1)) if limit else None))
    return pins


def read_wire_capacitance(rc_table, tech_lef, layer):
    """pF per um of a minimum-width wire on the layer, the larger of the RC table's and the LEF's."""
    match = re.search(rf"set_layer_rc -layer {layer} -capacitance ([0-9.eE+-]+)", read_text(rc_table))
    if not match:
        raise Unreadable(f"{rc_table}: no capacitance for {layer}")
    table = float(match.group(1))
    block = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", read_text(tech_lef), re.M | re.S)
    if not block:
        raise Unreadable(f"{tech_lef}: no layer {layer}")
    width = float(re.search(r"^\s*WIDTH ([0-9.]+)", block.group(1), re.M).group(1))
    plate = float(re.search(r"CAPACITANCE CPERSQDIST ([0-9.eE+-]+)", block.group(1)).group(1))
    edge = float(re.search(r"EDGECAPACITANCE ([0-9.eE+-]+)", block.group(1)).group(1))
    lef = width * plate + 2 * edge
    return max(table, lef), table, lef


def read_def(path):
    """Component places and cells, by name with the DEF escapes removed, and the text of the nets."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    components = re.search(r"^COMPONENTS \d+ ;$(.*?)^END COMPONENTS", text, re.M | re.S)
    nets = re.search(r"^NETS \d+ ;$(.*?)^END NETS", text, re.M | re.S)
    if not units or not components or not nets:
        raise Unreadable(f"{path}: no units, components or nets")
    scale = float(units.group(1))
    places = {}
    for name, cell, x, y, orientation in re.findall(
            r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1), re.M):
        places[name.replace("\\", "")] = (cell, int(x) / scale, int(y) / scale, orientation, name)
    return places, nets.group(1)


def net_of(nets, places, instance, pin):
    """Pins of the net on an instance pin, from the connections ahead of the net's first option."""
    at = nets.find(f"( {places[instance][4]} {pin} )")
    if at < 0:
        return None
    start = at
    while start > 0:
        start = nets.rfind("\n", 0, start)
        if nets[start + 1:nets.find("\n", start + 1)].lstrip().startswith("- "):
            break
    ends = [end for end in (nets.find(" + ", at), nets.find(";", at)) if end >= 0]
    head = nets[start:min(ends)]
    return [(instance.replace("\\", ""), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


# LAYOUT
def function(cell):
    match = re.fullmatch(rf"{CELL_PREFIX}(\w+?)_(\d+)", cell)
    return match.group(1) if match else cell


def centre(cell, x, y, sizes):
    if cell not in sizes:
        raise Unreadable(f"no size for cell {cell}")
    width, height = sizes[cell]
    return x + width / 2, y + height / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def spanning_length(points):
    """Length of the rectilinear minimum spanning tree over the points, in um."""
    if len(points) < 2:
        return 0.0
    best = {index: distance(points[0], point) for index, point in enumerate(points[1:], start=1)}
    total = 0.0
    while best:
        index = min(best, key=best.get)
        total += best.pop(index)
        for other in best:
            best[other] = min(best[other], distance(points[index], points[other]))
    return total


# ASSIGNMENT
def matching(costs, limit):
    """A spare for every cell at cost at most limit, or None. costs[cell][spare] by index."""
    owner = {}

    def assign(cell, seen):
        for spare, cost in enumerate(costs[cell]):
            if cost <= limit and spare not in seen:
                seen.add(spare)
                if spare not in owner or assign(owner[spare], seen):
                    owner[spare] = cell
                    return True
        return False

    for cell in range(len(costs)):
        if not assign(cell, set()):
            return None
    return {cell: spare for spare, cell in owner.items()}


def least_total(costs, limit):
    """Assignment of least total cost among those within limit (Hungarian method, cells as rows)."""
    rows, columns = len(costs), len(costs[0])
    huge = 1e9
    table = [[cost if cost <= limit else huge for cost in row] for row in costs]
    u = [0.0] * (rows + 1)
    v = [0.0] * (columns + 1)
    match = [0] * (columns + 1)
    way = [0] * (columns + 1)
    for row in range(1, rows + 1):
        match[0] = row
        column = 0
        least = [float("inf")] * (columns + 1)
        used = [False] * (columns + 1)
        while True:
            used[column] = True
            current = match[column]
            delta = float("inf")
            chosen = 0
            for other in range(1, columns + 1):
                if not used[other]:
                    reduced = table[current - 1][other - 1] - u[current] - v[other]
                    if reduced < least[other]:
                        least[other] = reduced
                        way[other] = column
                    if least[other] < delta:
                        delta = least[other]
                        chosen = other
            for other in range(columns + 1):
                if used[other]:
                    u[match[other]] += delta
                    v[other] -= delta
                else:
                    least[other] -= delta
            column = chosen
            if match[column] == 0:
                break
        while column:
            previous = way[column]
            match[column] = match[previous]
            column = previous
    return {match[column] - 1: column - 1 for column in range(1, columns + 1) if match[column]}


def assign(cells, spares, cost):
    """Spares for the cells with the least largest cost, then the least total cost."""
    costs = [[cost(cell, spare) for spare in spares] for cell in cells]
    limits = sorted({value for row in costs for value in row})
    low, high = 0, len(limits) - 1
    if matching(costs, limits[high]) is None:
        return None, None
    while low < high:
        middle = (low + high) // 2
        if matching(costs, limits[middle]) is None:
            low = middle + 1
        else:
            high = middle
    chosen = least_total(costs, limits[low])
    return {cells[cell]: spares[spare] for cell, spare in chosen.items()}, limits[low]


# CASE
parser = argparse.ArgumentParser()
parser.add_argument("--spares", required=True, help="spare list of the hand-off views")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
parser.add_argument("--liberty", required=True, help="standard cells at ss")
parser.add_argument("--cell-lef", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--rc-table", required=True)
parser.add_argument("--output", required=True, help="table for the physical notes (reStructuredText)")
arguments = parser.parse_args()

failures = 0


def verdict(passed, text):
    global failures
    print(("PASS " if passed else "FAIL ") + text)
    failures += not passed


registers = {pin for _, pins in CONE.values() for pin in pins.values() if isinstance(pin, tuple)}
registers |= set(REGISTER_LOADS.values())
try:
    spares = read_spares(arguments.spares)
    sizes = read_sizes(arguments.cell_lef)
    wire, table_wire, lef_wire = read_wire_capacitance(arguments.rc_table, arguments.tech_lef, "met3")
    places, net_text = read_def(arguments.def_file)
except Unreadable as problem:
    sys.exit(f"spare ECO case: {problem}")

# Registers of the cone by their name in the layout, with the suffix that synthesis gives a register
by_register = {}
for name in places:
    by_register.setdefault(name.split("$")[0], []).append(name)
layout_name = {}
for register in sorted({register for register, _ in registers}):
    matches = by_register.get(register, [])
    if len(matches) != 1:
        sys.exit(f"spare ECO case: {len(matches)} instances of register {register} in the layout")
    layout_name[register] = matches[0]
nets = {}
for register, pin in registers:
    if pin == "Q":
        pins = net_of(net_text, places, layout_name[register], pin)
        if pins is None:
            sys.exit(f"spare ECO case: no net on {layout_name[register]} {pin} in the layout")
        nets[layout_name[register], pin] = pins


def register_point(register):
    cell, x, y, *_ = places[layout_name[register]]
    return centre(cell, x, y, sizes)


# An and3 is made of two and2 where no spare and3 exists: the first takes A and B, the second its
# output and C.
functions = {function(spare[0]) for spare in spares.values()}
cells = {}
notes = []
for name, (kind, pins) in CONE.items():
    if kind == "and3" and "and3" not in functions:
        inner = f"{name}_ab"
        cells[f"{name}a"] = ("and2", {"A": pins["A"], "B": pins["B"], "X": inner})
        cells[f"{name}b"] = ("and2", {"A": inner, "B": pins["C"], "X": pins["X"]})
        notes.append(f"{name} (and3) is made of two and2 spares, {name}a on A and B and {name}b on its output and C.")
    else:
        cells[name] = (kind, pins)


def registers_met(name):
    _, pins = cells[name]
    met = {pin[0] for pin in pins.values() if isinstance(pin, tuple)}
    met |= {REGISTER_LOADS[net][0] for net in pins.values() if net in REGISTER_LOADS}
    return sorted(met)


def spare_point(spare):
    cell, x, y, _ = spares[spare]
    return centre(cell, x, y, sizes)


def reach(name, spare):
    return max(distance(spare_point(spare), register_point(register)) for register in registers_met(name))


# Each function apart, since no spare serves two
mapping = {}
for kind in sorted({kind for kind, _ in cells.values()}):
    wanted = sorted(name for name, (cell_kind, _) in cells.items() if cell_kind == kind)
    pool = sorted(spare for spare, (cell, *_rest) in spares.items() if function(cell) == kind)
    if len(pool) < len(wanted):
        verdict(False, f"{kind}: {len(wanted)} cone cells and {len(pool)} spares")
        continue
    chosen, largest = assign(wanted, pool, reach)
    mapping.update(chosen)
    verdict(largest <= REACH, f"{kind}: {len(wanted)} cone cells on spares at most {largest:.1f} um from their "
            f"registers, {REACH:.0f} um allowed")

for name in sorted(mapping, key=lambda name: reach(name, mapping[name]), reverse=True):
    if reach(name, mapping[name]) > REACH:
        verdict(False, f"{name} ({cells[name][0]}) on {mapping[name]}: {reach(name, mapping[name]):.1f} um from its "
                f"registers")

# NETS
# Cone nets join the spares' pins and the ring_status D pins. A register's output net keeps its
# present pins and gains the spares' inputs.
needed = {spares[spare][0] for spare in mapping.values()}
needed |= {places[name][0] for name in layout_name.values()}
for pins in nets.values():
    needed |= {places[instance][0] for instance, _ in pins if instance in places}
try:
    liberty = read_liberty(arguments.liberty, sorted(needed))
except Unreadable as problem:
    sys.exit(f"spare ECO case: {problem}")

net_pins = {}
for name, spare in mapping.items():
    for pin, net in cells[name][1].items():
        key = ("register", net[0], "Q") if isinstance(net, tuple) else ("cone", net)
        net_pins.setdefault(key, []).append((spare, pin, spare_point(spare), spares[spare][0]))
for net, (register, pin) in REGISTER_LOADS.items():
    cell = places[layout_name[register]][0]
    net_pins.setdefault(("cone", net), []).append((layout_name[register], pin, register_point(register), cell))

rows = []
for key, pins in sorted(net_pins.items(), key=lambda item: item[0][1]):
    if key[0] == "register":
        register = key[1]
        instance = layout_name[register]
        if (instance, "Q") not in nets:
            sys.exit(f"spare ECO case: no net on {instance} Q in the layout")
        present = []
        for other, pin in nets[instance, "Q"]:
            if other not in places:
                sys.exit(f"spare ECO case: pin {other} {pin} on {register}'s net is not a placed cell")
            cell, x, y, *_ = places[other]
            present.append((other, pin, centre(cell, x, y, sizes), cell))
        pins = present + pins
        name = f"{register} Q"
    else:
        name = key[1]
    drivers = [pin for pin in pins if pin[1] in OUTPUTS]
    loads = [pin for pin in pins if pin[1] not in OUTPUTS]
    if len(drivers) != 1:
        sys.exit(f"spare ECO case: net {name} has {len(drivers)} drivers")
    driver = drivers[0]
    length = spanning_length([pin[2] for pin in pins])
    load_capacitance = 0.0
    for instance, pin, _, cell in loads:
        capacitance = liberty.get((cell, pin), (None, None))[0]
        if capacitance is None:
            sys.exit(f"spare ECO case: no capacitance for {cell} pin {pin} in the Liberty")
        load_capacitance += capacitance
    limit = liberty.get((driver[3], driver[1]), (None, None))[1]
    if limit is None:
        sys.exit(f"spare ECO case: no max_capacitance for {driver[3]} pin {driver[1]} in the Liberty")
    total = length * wire + load_capacitance
    rows.append((name, f"{function(driver[3])} {driver[1]}", len(loads), length, total, limit))

over = [row for row in rows if row[4] > row[5]]
verdict(rows and not over, f"nets: {len(rows)} new or extended, {len(over)} over their driver's limit at ss")
for name, driver, loads, length, total, limit in sorted(over, key=lambda row: row[0]):
    verdict(False, f"net {name}: {loads} loads, {length:.0f} um, {total:.4f} pF against {limit:.4f} pF of {driver}")

# TABLE
def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    text = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        text.append("  ".join(f"{cell:>{width}}" if re.fullmatch(r"[0-9.]+", cell) else f"{cell:<{width}}"
                              for cell, width in zip(row, widths)).rstrip())
    return text + [rule]


cell_rows = []
for name in sorted(mapping, key=lambda name: natural(name.replace("eco1_", ""))):
    spare = mapping[name]
    x, y = spare_point(spare)
    cell_rows.append((name, cells[name][0], spare, f"{x:.0f}", f"{y:.0f}", f"{reach(name, mapping[name]):.1f}"))
cell_table = simple_table(("cone cell", "function", "spare", "x (um)", "y (um)", "reach (um)"), cell_rows)

net_rows = [(name, driver, str(loads), f"{length:.0f}", f"{total:.4f}", f"{limit:.4f}",
             "held" if total <= limit else "over") for name, driver, loads, length, total, limit in rows]
net_table = simple_table(("net", "driver", "loads", "length (um)", "C (pF)", "limit (pF)", "verdict"),
                         sorted(net_rows, key=lambda row: natural(row[0])))

summary = [
    f"Wire capacitance is taken as {wire * 1000:.4f} fF/um of met3 (RC table {table_wire * 1000:.4f}, technology LEF "
    f"{lef_wire * 1000:.4f}), on the length of a rectilinear spanning tree between cell centres, with the pin "
    "capacitances and limits of the ss Liberty. A register's output net keeps its present loads.",
]
output = Path(arguments.output)
output.parent.mkdir(parents=True, exist_ok=True)
output.write_text("\n".join(summary + [""] + notes + ([""] if notes else []) + cell_table + [""] + net_table) + "\n")
for note in notes:
    print(f"NOTE {note}")
print(f"spare ECO case: {'passed' if failures == 0 else f'{failures} failures'}, table in {output}")
sys.exit(1 if failures else 0)
