#!/usr/bin/env python3
import argparse
import itertools
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

# Units in the order of the data flow, with the instance name prefixes that each one owns. The lane
# and table clock gates belong to the unit that they clock.
UNITS = [
    ("pixel front end", ["u_pixel_front_end."]),
    ("line buffer", ["u_line_buffer."]),
    ("vertical aggregate", ["u_vertical_aggregate."]),
    ("tile store", ["u_tile_store."]),
    ("gather scheduler", ["u_gather_scheduler."]),
    ("resample lane 0", ["u_lane0.", "u_lane_gate0."]),
    ("resample lane 1", ["g_lane1."]),
    ("output merge", ["u_output_merge."]),
    ("gain table", ["u_gain_table.", "u_table_gate."]),
    ("configuration crossing", ["u_config_crossing."]),
    ("ring interface", ["u_ring_interface."]),
    ("top level", ["u_core_reset.", "u_ring_reset."]),
]
SHARED_CLOCK = "clock tree (shared)"
TOP = "top level"

# Spare cells and their tie cells are added in the layout for later fixes. They belong to no unit and
# are counted apart from the design's own cells, leakage included.
SPARE = "spare cells"
SPARE_NAME = re.compile(r"^spare_.+_(u\d+|tie)$")

GROUPS = ["macros (Liberty)", "macros (limits addition)", "clock network", "registers", "combinational logic",
          "leakage", SPARE]

# Gate levels searched behind a register's D pin for its own output. Buffers and inverters are free.
ENABLE_DEPTH = 3
ENABLE_VARIABLES = 10                       # most nets in one enable function


class InputError(Exception):
    pass


def fail(message):
    print(f"power breakdown: FAIL {message}")
    sys.exit(1)


def read_text(path, what):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {what} {path}: {error.strerror}")
    if not text.strip():
        raise InputError(f"{what} {path} is empty")
    return text


# LIBERTY
def liberty_groups(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"type": "root", "args": [], "attributes": {}, "children": []}
    stack = [root]
    statement = []
    for token in re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text):
        if token == "{":
            if len(statement) < 3 or statement[1] != "(" or statement[-1] != ")":
                raise InputError(f"group header {' '.join(statement)!r}")
            group = {"type": statement[0], "args": [arg.strip('"') for arg in statement[2:-1] if arg != ","],
                     "attributes": {}, "children": []}
            stack[-1]["children"].append(group)
            stack.append(group)
            statement = []
        elif token == "}":
            stack.pop()
            if not stack:
                raise InputError("unbalanced braces")
            statement = []
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":":
                stack[-1]["attributes"][statement[0]] = " ".join(statement[2:]).strip('"')
            elif len(statement) >= 3 and statement[1] == "(" and statement[-1] == ")":
                stack[-1]["attributes"][statement[0]] = [arg.strip('"') for arg in statement[2:-1] if arg != ","]
            statement = []
        else:
            statement.append(token)
    if len(stack) != 1:
        raise InputError("unbalanced braces")
    return root


def compile_function(expression, pins):
    words = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|\S", expression)
    python = []
    for word in words:
        if word in pins:
            python.append(f"v[{word!r}]")
        else:
            python.append({"!": " not ", "&": " and ", "|": " or ", "(": "(", ")": ")", "0": "False",
                           "1": "True"}.get(word, "?"))
    if "?" in python:
        raise InputError(f"function {expression!r}")
    return eval("lambda v: bool(" + "".join(python) + ")"), set(word for word in words if word in pins)


def energy_unit(library):
    """Joules of one unit of internal power, which Liberty gives in voltage times capacitance units."""
    volts = {"1V": 1.0, "1mV": 1e-3}.get(str(library["attributes"].get("voltage_unit", "")).replace(" ", ""))
    capacitance = library["attributes"].get("capacitive_load_unit")
    farads = None
    if isinstance(capacitance, list) and len(capacitance) == 2:
        scale = {"pf": 1e-12, "ff": 1e-15}.get(capacitance[1].lower())
        try:
            farads = float(capacitance[0]) * scale if scale else None
        except ValueError:
            farads = None
    return volts * farads if volts and farads else None


def clock_energy(pin):
    """Internal energy of a macro clock pin: (condition, rise, fall) for each group of scalar tables."""
    groups = []
    for child in pin["children"]:
        if child["type"] != "internal_power":
            continue
        energy = {}
        for table in child["children"]:
            values = table["attributes"].get("values")
            if table["type"] in ("rise_power", "fall_power") and isinstance(values, list) and len(values) == 1:
                try:
                    energy[table["type"]] = float(values[0])
                except ValueError:
                    raise InputError(f"internal power of pin {pin['args'][0]} is not a number")
        if set(energy) != {"rise_power", "fall_power"}:
            raise InputError(f"internal power of pin {pin['args'][0]} has no scalar rise and fall tables")
        groups.append((child["attributes"].get("when"), energy["rise_power"], energy["fall_power"]))
    return groups


def read_liberty(paths):
    cells = {}
    for path in paths:
        try:
            root = liberty_groups(read_text(path, "Liberty"))
        except InputError as error:
            raise InputError(f"Liberty {path}: {error}")
        for library in root["children"]:
            for group in library["children"]:
                if group["type"] != "cell":
                    continue
                cell = {"pins": {}, "ff": None, "latch": False, "macro": False, "energy": {},
                        "gate": "clock_gating_integrated_cell" in group["attributes"]}
                for child in group["children"]:
                    kind = child["type"]
                    if kind in ("pin", "bus"):
                        cell["pins"][child["args"][0]] = child["attributes"]
                        if child["attributes"].get("clock") == "true":
                            cell["energy"][child["args"][0]] = child
                    elif kind == "ff":
                        cell["ff"] = cell["ff"] or dict(child["attributes"], state=child["args"][0])
                    elif kind == "latch":
                        cell["latch"] = True
                    elif kind == "memory":
                        cell["macro"] = True
                    elif kind == "test_cell":
                        for inner in child["children"]:
                            if inner["type"] == "ff":
                                cell["functional"] = dict(inner["attributes"], state=inner["args"][0])
                if group["attributes"].get("is_macro_cell") == "true":
                    cell["macro"] = True

                # Only the macros' clock pins are read for energy, and their tables must be scalar.
                pins = cell.pop("energy")
                if cell["macro"]:
                    unit = energy_unit(library)
                    if unit is None:
                        raise InputError(f"Liberty {path} gives no voltage and capacitance units")
                    try:
                        cell["clock_energy"] = {pin: [(when, rise * unit, fall * unit)
                                                      for when, rise, fall in clock_energy(pins[pin])]
                                                for pin in pins}
                    except InputError as error:
                        raise InputError(f"Liberty {path}, cell {group['args'][0]}: {error}")
                cells[group["args"][0]] = cell
    if not cells:
        raise InputError(f"no cells in {' '.join(paths)}")
    return cells


def direction(cells, cell, pin):
    return cells[cell]["pins"].get(pin.split("[")[0], {}).get("direction")


def outputs(cells, cell):
    return [pin for pin, attributes in cells[cell]["pins"].items() if attributes.get("direction") == "output"]


def inputs(cells, cell):
    return [pin for pin, attributes in cells[cell]["pins"].items() if attributes.get("direction") == "input"]


def follower(cells, cell):
    """Polarity of a buffer (False) or inverter (True), or None for any other cell."""
    ins, outs = inputs(cells, cell), outputs(cells, cell)
    if len(ins) != 1 or len(outs) != 1 or cells[cell]["ff"] or cells[cell]["latch"] or cells[cell]["gate"]:
        return None
    function = cells[cell]["pins"][outs[0]].get("function", "").replace(" ", "")
    if function in (ins[0], f"({ins[0]})"):
        return False
    if function in (f"!{ins[0]}", f"(!{ins[0]})", f"!({ins[0]})"):
        return True
    return None


# NETLIST
def read_netlist(path, cells):
    text = read_text(path, "netlist")
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"^\s*module\s", text, flags=re.M)
    if len(modules) != 1:
        raise InputError(f"netlist {path} holds {len(modules)} modules, not one flat module")
    header_end = text.find(");")
    body_end = text.rfind("endmodule")
    if header_end < 0 or body_end < 0:
        raise InputError(f"netlist {path} has no module header or no endmodule")
    ports = {}
    instances = {}
    for statement in text[header_end + 2:body_end].split(";"):
        statement = " ".join(statement.split())
        if not statement or statement.startswith("wire "):
            continue
        declaration = re.match(r"^(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
        if declaration:
            kind, high, low, name = declaration.groups()
            bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            for bit in bits:
                ports[bit] = kind
            continue
        instance = re.match(r"^(\S+)\s+(\\\S+ |\S+)\s*\((.*)\)$", statement)
        if not instance:
            raise InputError(f"netlist {path}: cannot parse statement {statement[:80]!r}")
        cell, name, body = instance.groups()
        name = name.strip().lstrip("\\")
        if cell not in cells:
            raise InputError(f"netlist {path}: cell {cell} of {name} is in no Liberty")
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+ |[^()\s]*)\s*\)", body):
            net = net.strip()
            if net.startswith("{"):
                nets = [part.strip().lstrip("\\") for part in net[1:-1].split(",")]
                for index, bit in enumerate(nets):
                    connections[f"{pin}[{len(nets) - 1 - index}]"] = bit
            elif net:
                connections[pin] = net.lstrip("\\")
        instances[name] = (cell, connections)
    if not instances:
        raise InputError(f"netlist {path} holds no instances")
    return ports, instances


# SIGN-OFF OUTPUTS
def read_instances(path):
    lines = read_text(path, "instance power table").splitlines()
    if lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        raise InputError(f"instance power table {path}: unexpected header {lines[0]!r}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise InputError(f"instance power table {path} line {number}: {len(fields)} fields, not 6")
        try:
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            raise InputError(f"instance power table {path} line {number}: a figure is not a number")
        if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
            raise InputError(f"instance power table {path} line {number}: parts do not add up to the total")
        rows[fields[0]] = (fields[1], internal * 1e3, switching * 1e3, leakage * 1e3)
    if not rows:
        raise InputError(f"instance power table {path} has no rows")
    return rows


def read_activity(path):
    activity = {}
    loop = False
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(read_text(path, "activity").splitlines(), start=1):
        if not line.strip():
            continue
        if line.startswith('set "::so::activity('):
            match = pattern.match(line)
            if not match or loop:
                raise InputError(f"activity {path} line {number}: cannot parse {line[:80]!r}")
            try:
                toggles, duty = float(match.group(2)), float(match.group(3))
            except ValueError:
                raise InputError(f"activity {path} line {number}: a figure is not a number")
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (toggles, duty)
        elif line.startswith("foreach ") or loop:
            loop = True
        else:
            raise InputError(f"activity {path} line {number}: cannot parse {line[:80]!r}")
    if not activity:
        raise InputError(f"activity {path} sets no activity")
    return activity


def read_report(path):
    try:
        report = json.loads(read_text(path, "sign-off report"))
        figures = report["figures"]
        names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
        values = {name: float(figures[name]) for name in names}
    except (json.JSONDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"sign-off report {path}: no figure {error}")
    run = ""
    for item in report.get("checks", {}).get("power", {}).get("items", []):
        match = re.search(r"on the run (\S+), mode (\S+), corner (\S+)", item.get("text", ""))
        if match:
            run = match.groups()
    design = next((digest for path, digest in report.get("inputs", {}).items() if path.endswith("/final.def")), "")
    return values, run, design


def read_limits(path):
    try:
        limits = tomllib.loads(read_text(path, "limits"))
        return {cell: float(value) for cell, value in limits["power"]["macro_mw"].items()}
    except (tomllib.TOMLDecodeError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"limits {path}: no power.macro_mw table ({error})")


# CLOCK NETWORK
def connectivity(cells, instances):
    drivers = {}
    loads = defaultdict(list)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if direction(cells, cell, pin) == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def trace_clocks(cells, instances, loads, clock_ports):
    """Clock tree cells and clock gates, with the gate above each clock net."""
    network = {}
    gate_above = {}
    sinks = defaultdict(list)
    pending = [(port, None) for port in clock_ports]
    seen = set()
    while pending:
        net, gate = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        gate_above[net] = gate
        for name, pin in loads[net]:
            cell, connections = instances[name]
            library = cells[cell]
            attributes = library["pins"].get(pin.split("[")[0], {})
            if library["gate"] and attributes.get("clock_gate_clock_pin") == "true":
                network[name] = "clock gate"
                sinks[net].append(name)
                output = connections.get(outputs(cells, cell)[0])
                if output:
                    pending.append((output, name))
            elif library["ff"] or library["latch"] or library["macro"]:
                if attributes.get("clock") != "true":
                    raise InputError(f"clock net {net} reaches data pin {pin} of {name}")
                sinks[net].append(name)
            elif not outputs(cells, cell):
                network[name] = "diode on a clock net"
            elif follower(cells, cell) is not None:
                network[name] = "clock buffer or inverter"
                sinks[net].append(name)
                output = connections.get(outputs(cells, cell)[0])
                if output:
                    pending.append((output, gate))
            else:
                raise InputError(f"cannot assign {name} ({cell}) on clock net {net} to a group")
    return network, gate_above, sinks


# UNITS
def prefix_unit(name):
    for unit, prefixes in UNITS:
        if any(name.startswith(prefix) for prefix in prefixes):
            return unit
    return None


def assign_units(cells, instances, drivers, loads, network, clock_sinks):
    units = {}
    for name in instances:
        if name not in network:
            unit = prefix_unit(name)
            if unit is None and "." in name:
                raise InputError(f"cannot assign {name} to a unit from its name")
            if unit:
                units[name] = unit

    # Clock cells by the units of the registers and macros below them
    below = {}

    def clock_units(name):
        if name in below:
            return below[name]
        cell, connections = instances[name]
        found = set()
        for pin in outputs(cells, cell):
            for sink in clock_sinks.get(connections.get(pin), []):
                found |= clock_units(sink) if sink in network else {units.get(sink, TOP)}
        below[name] = found
        return found

    for name, kind in network.items():
        if kind == "diode on a clock net":
            net = next(iter(instances[name][1].values()))
            found = set().union(*[clock_units(sink) if sink in network else {units.get(sink, TOP)}
                                  for sink in clock_sinks.get(net, [])])
        else:
            found = clock_units(name)
        units[name] = found.pop() if len(found) == 1 else SHARED_CLOCK

    # Other cells by the units that their outputs reach, or else by the units that drive them
    def followers(name):
        cell, connections = instances[name]
        return [load for pin in outputs(cells, cell) if pin in connections for load, _ in loads[connections[pin]]]

    def leaders(name):
        cell, connections = instances[name]
        return [drivers[net][0] for pin, net in connections.items()
                if direction(cells, cell, pin) != "output" and net in drivers]

    forward = spread(instances, units, followers)
    backward = spread(instances, units, leaders)
    boundary = set()
    for name in instances:
        if name in units:
            continue
        if forward[name]:
            units[name] = largest(forward[name])
            if backward[name] and largest(backward[name]) != units[name]:
                boundary.add(name)
        elif backward[name]:
            units[name] = largest(backward[name])
        else:
            units[name] = TOP
    return units, boundary


def largest(share):
    order = {unit: index for index, (unit, _) in enumerate(UNITS)}
    return max(share, key=lambda unit: (share[unit], -order.get(unit, len(order))))


def spread(instances, terminals, neighbours):
    """Share of each terminal unit among the paths from every other instance, each neighbour weighing the same."""
    shares = {}
    for start in instances:
        if start in terminals or start in shares:
            continue
        stack = [(start, False)]
        while stack:
            name, expanded = stack.pop()
            if not expanded:
                if name in shares:
                    continue
                shares[name] = None
                stack.append((name, True))
                stack.extend((other, False) for other in neighbours(name)
                             if other not in terminals and other not in shares)
                continue
            total = Counter()
            for other in neighbours(name):
                if other in terminals:
                    total[terminals[other]] += 1.0
                elif shares.get(other):
                    for unit, weight in shares[other].items():
                        total[unit] += weight
            count = sum(total.values())
            shares[name] = Counter({unit: weight / count for unit, weight in total.items()}) if count else Counter()
    return shares


# LOAD ENABLES
def net_activity(net, drivers, activity, ports):
    if net in drivers:
        name, pin = drivers[net]
        key = f"{name}.{pin}"
    elif net in ports:
        key = net
    else:
        raise InputError(f"net {net} has no driver and is no port")
    if key not in activity:
        raise InputError(f"activity has no entry for {key}")
    return activity[key]


def enable_of(name, cells, instances, drivers, activity, ports, functions):
    """Probability that the register loads, or None when it holds through no enable of its own."""
    cell, connections = instances[name]
    flop = cells[cell].get("functional") or cells[cell]["ff"]
    if not flop:
        return None
    own = connections.get(outputs(cells, cell)[0]) if outputs(cells, cell) else None

    def compiled(cell_name, pin, expression):
        key = (cell_name, pin)
        if key not in functions:
            functions[key] = compile_function(expression, set(cells[cell_name]["pins"]) | {flop["state"]})
        return functions[key]

    for depth in range(ENABLE_DEPTH + 1):
        variables = {}

        def expand(net, level):
            polarity = False
            while True:
                if net == own:
                    return ("Q", polarity)
                driver = drivers.get(net)
                if driver is None:
                    break
                driver_cell, driver_connections = instances[driver[0]]
                inverted = follower(cells, driver_cell)
                if inverted is None:
                    break
                polarity ^= inverted
                net = driver_connections.get(inputs(cells, driver_cell)[0])
            driver = drivers.get(net)
            if driver and level < depth:
                driver_cell, driver_connections = instances[driver[0]]
                library = cells[driver_cell]
                if not (library["ff"] or library["latch"] or library["gate"] or library["macro"]):
                    function, used = compiled(driver_cell, driver[1], library["pins"][driver[1]].get("function", "?"))
                    terms = {pin: expand(driver_connections.get(pin), level + 1) for pin in used}
                    return ("gate", function, terms, polarity)
            variables.setdefault(net, len(variables))
            return ("net", net, polarity)

        function, used = compiled(cell, "next_state", flop["next_state"])
        terms = {}
        for pin in used:
            if pin == flop["state"]:
                terms[pin] = ("Q", False)
            else:
                terms[pin] = expand(connections.get(pin), 0)
        if len(variables) > ENABLE_VARIABLES:
            return None

        def evaluate(term, values, state):
            if term[0] == "Q":
                return state ^ term[1]
            if term[0] == "net":
                return values[variables[term[1]]] ^ term[2]
            result = term[1]({pin: evaluate(inner, values, state) for pin, inner in term[2].items()})
            return result ^ term[3]

        def mentions_state(term):
            if term[0] == "Q":
                return True
            return term[0] == "gate" and any(mentions_state(inner) for inner in term[2].values())

        if not any(mentions_state(term) for term in terms.values()):
            continue
        nets = sorted(variables, key=variables.get)
        duties = [net_activity(net, drivers, activity, ports)[1] for net in nets]
        load = 0.0
        kinds = set()
        for values in itertools.product((False, True), repeat=len(nets)):
            low = function({pin: evaluate(term, values, False) for pin, term in terms.items()})
            high = function({pin: evaluate(term, values, True) for pin, term in terms.items()})
            kind = "hold" if (low, high) == (False, True) else "load" if low == high else "invert"
            kinds.add(kind)
            if kind == "load":
                weight = 1.0
                for value, duty in zip(values, duties):
                    weight *= duty if value else 1.0 - duty
                load += weight
        return load if kinds == {"hold", "load"} else None
    return None


# TABLES
def table(headings, rows, text_columns=1):
    cells = [headings] + rows
    widths = [max(len(str(row[index])) for row in cells) for index in range(len(headings))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(headings, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(text).rjust(width) if index >= text_columns else str(text).ljust(width)
                               for index, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    return lines


def mw(value):
    return f"{value:,.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"



def match_rows(rows, instances, cells):
    """Power rows of cells that are not in the netlist, which must be fill and tap cells."""
    missing = [name for name in instances if name not in rows]
    if missing:
        fail(f"{len(missing)} netlist instances have no row in the power table, such as {missing[0]}")
    physical = set()
    for name, (cell, internal, switching, leakage) in rows.items():
        if name in instances:
            if instances[name][0] != cell:
                fail(f"{name} is {cell} in the power table and {instances[name][0]} in the netlist")
        elif cell in cells and any(attributes.get("direction") in ("input", "output", "inout")
                                   for attributes in cells[cell]["pins"].values()):
            fail(f"{name} ({cell}) of the power table is not in the netlist")
        elif internal or switching:
            fail(f"cannot assign {name} ({cell}) to a group: it has no signal pin but {internal + switching:g} mW")
        else:
            physical.add(name)
    return physical


def classify(instances, cells, network, physical):
    groups = {}
    for name, (cell, _) in instances.items():
        library = cells[cell]
        if SPARE_NAME.match(name):
            if name in network:
                fail(f"spare cell {name} sits on a clock net")
            groups[name] = SPARE
        elif library["macro"]:
            groups[name] = "macros (Liberty)"
        elif name in network:
            groups[name] = "clock network"
        elif library["gate"]:
            fail(f"cannot assign clock gate {name} to a group: its clock pin is on no clock net")
        elif library["ff"] or library["latch"]:
            groups[name] = "registers"
        else:
            groups[name] = "combinational logic"
    for name in physical:
        groups[name] = "combinational logic"
    return groups


def clock_stage(name, instances, cells, network, clock_sinks):
    kind = network[name]
    if kind != "clock buffer or inverter":
        return {"clock gate": "clock gates", "diode on a clock net": "antenna diodes"}[kind]
    cell, connections = instances[name]
    below = clock_sinks.get(connections.get(outputs(cells, cell)[0]), [])
    if any(sink not in network for sink in below):
        return "buffers driving register and macro clock pins"
    if len(below) == 1:
        return "buffers driving one clock cell"
    return "buffers driving several clock cells"


def count_enables(registers, instances, cells, units, drivers, activity, ports, gate_above):
    functions = {}
    enables = defaultdict(Counter)
    for name in registers:
        cell, connections = instances[name]
        values = enables[units[name]]
        values["registers"] += 1
        probability = enable_of(name, cells, instances, drivers, activity, ports, functions)
        if probability is not None:
            values["recirculating"] += 1
            values["load duty"] += probability
        clock_pins = [pin for pin, attributes in cells[cell]["pins"].items() if attributes.get("clock") == "true"]
        gate = gate_above.get(connections.get(clock_pins[0])) if clock_pins else None
        if gate:
            gate_cell, gate_connections = instances[gate]
            enable, source = gate_pins(cells, gate_cell)
            gated = net_activity(gate_connections[outputs(cells, gate_cell)[0]], drivers, activity, ports)
            free = net_activity(gate_connections[source], drivers, activity, ports)
            if not free[0]:
                raise InputError(f"the clock of gate {gate} never toggles in the activity")
            values["gated"] += 1
            values["gate duty"] += net_activity(gate_connections[enable], drivers, activity, ports)[1]
            values["clock active"] += gated[0] / free[0]
        if probability is not None or gate:
            values["either"] += 1
    return enables


def enable_row(unit, values):
    registers, recirculating, gated = values["registers"], values["recirculating"], values["gated"]
    return [unit, f"{registers:,}", f"{recirculating:,}", f"{gated:,}", f"{values['either']:,}",
            percent(values["either"], registers),
            percent(values["load duty"], recirculating) if recirculating else "-",
            percent(values["gate duty"], gated) if gated else "-",
            percent(values["clock active"], gated) if gated else "-"]


# CLOCK GATES
# The clock tree builder names each copy of a gate after the gate and the local clock group or
# region that the copy drives.
COPY_SUFFIX = re.compile(r"_(clock_group\d+_\d+|region\d+)$")


def gate_pins(cells, cell):
    pins = cells[cell]["pins"]
    enable = [pin for pin in pins if pins[pin].get("clock_gate_enable_pin") == "true"][0]
    source = [pin for pin in pins if pins[pin].get("clock_gate_clock_pin") == "true"][0]
    return enable, source


def enable_source(net, cells, instances, drivers):
    """First driver behind a net that is no buffer or inverter, and whether the way inverts."""
    polarity = False
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        name, pin = drivers[net]
        cell, connections = instances[name]
        inverted = follower(cells, cell)
        if inverted is None:
            return f"{name}.{pin}", polarity
        polarity ^= inverted
        net = connections.get(inputs(cells, cell)[0])
    return net, polarity


def clock_gates(instances, cells, network, gate_above, units, drivers, activity, ports, rows):
    """Each gate of the RTL with its copies: cells, sinks, enable duty, clock active and clock power."""
    rtl_gate = {}
    gates = {}
    for name in sorted(name for name, kind in network.items() if kind == "clock gate"):
        original = COPY_SUFFIX.sub("", name)
        rtl_gate[name] = original.rsplit(".", 1)[0]
        gate = gates.setdefault(rtl_gate[name], {"unit": prefix_unit(original) or units.get(original, units[name]),
                                                 "enables": set(), "values": Counter()})
        cell, connections = instances[name]
        enable, source = gate_pins(cells, cell)
        free = net_activity(connections.get(source), drivers, activity, ports)
        if not free[0]:
            raise InputError(f"the clock of gate {name} never toggles in the activity")
        gated = net_activity(connections.get(outputs(cells, cell)[0]), drivers, activity, ports)
        gate["enables"].add(enable_source(connections.get(enable), cells, instances, drivers))
        gate["values"]["cells"] += 1
        gate["values"]["enable duty"] += net_activity(connections.get(enable), drivers, activity, ports)[1]
        gate["values"]["clock active"] += gated[0] / free[0]
    for rtl, gate in gates.items():
        if len(gate["enables"]) > 1:
            raise InputError(f"the {gate['values']['cells']} cells of clock gate {rtl} have "
                             f"{len(gate['enables'])} different enables, so their names do not tell the gates apart")

    # Sinks and clock cells by the nearest gate above
    for name, (cell, connections) in instances.items():
        library = cells[cell]
        if name in network or not (library["ff"] or library["latch"] or library["macro"]):
            continue
        for pin, attributes in library["pins"].items():
            above = gate_above.get(connections.get(pin)) if attributes.get("clock") == "true" else None
            if above:
                gates[rtl_gate[above]]["values"]["macro pins" if library["macro"] else "registers"] += 1
    for name, kind in network.items():
        cell, connections = instances[name]
        if kind == "clock gate":
            above = name
        elif kind == "clock buffer or inverter":
            above = gate_above.get(connections.get(inputs(cells, cell)[0]))
        else:
            above = None
        if above:
            gates[rtl_gate[above]]["values"]["clock"] += rows[name][1] + rows[name][2]
    return gates, rtl_gate


def gate_row(name, unit, values, weight):
    return [name, unit, f"{values['cells']:,}", f"{values['registers']:,}", f"{values['macro pins']:,}",
            percent(values["enable duty"], weight), percent(values["clock active"], weight), mw(values["clock"])]


# SRAM MACROS
def condition_probability(when, cell, connections, cells, drivers, activity, ports):
    """Probability of a Liberty condition, with the pins that it names taken as independent."""
    if not when:
        return 1.0
    function, used = compile_function(when, set(cells[cell]["pins"]))
    pins = sorted(used)
    for pin in pins:
        if pin not in connections:
            raise InputError(f"pin {pin} of condition {when!r} is not connected")
    duties = [net_activity(connections[pin], drivers, activity, ports)[1] for pin in pins]
    probability = 0.0
    for values in itertools.product((False, True), repeat=len(pins)):
        if function(dict(zip(pins, values))):
            weight = 1.0
            for value, duty in zip(values, duties):
                weight *= duty if value else 1.0 - duty
            probability += weight
    return probability


def macro_ports(macros, instances, cells, drivers, activity, ports, gate_above, rtl_gate, rows):
    """Clock pin power of each macro port from its Liberty and the activity, with its edges and selects."""
    port_rows = []
    for name in macros:
        cell, connections = instances[name]
        clock_pins = 0.0
        for pin, groups in sorted(cells[cell]["clock_energy"].items()):
            net = connections.get(pin)
            if net is None:
                raise InputError(f"clock pin {pin} of macro {name} is not connected")
            toggles = net_activity(net, drivers, activity, ports)[0]
            energy = sum(condition_probability(when, cell, connections, cells, drivers, activity, ports) *
                         (rise + fall) / 2 for when, rise, fall in groups)
            power = energy * toggles * 1e3
            clock_pins += power

            # Share of cycles with an edge at the pin, against the clock at the gate's input
            gate = gate_above.get(net)
            edges = 1.0
            if gate:
                gate_cell, gate_connections = instances[gate]
                free = net_activity(gate_connections.get(gate_pins(cells, gate_cell)[1]), drivers, activity, ports)
                edges = toggles / free[0] if free[0] else 0.0
            select = pin.replace("clk", "csb")
            selected = None
            if select != pin and connections.get(select):
                selected = 1.0 - net_activity(connections[select], drivers, activity, ports)[1]
            port_rows.append((name, pin, rtl_gate[gate] if gate else "-", edges, selected, power))
        internal = rows[name][1]
        if clock_pins > internal * 1.001 + 1e-6:
            raise InputError(f"the clock pins of macro {name} take {clock_pins:.4f} mW by the Liberty and the "
                             f"activity, more than the {internal:.4f} mW of internal power in the power table")
    return port_rows


def main():
    parser = argparse.ArgumentParser(description="Power of the block by group and by unit")
    parser.add_argument("--instances", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, nargs="+")
    parser.add_argument("--clock-ports", required=True, nargs="+")
    parser.add_argument("--output", required=True)
    parser.add_argument("--max-difference", type=float, default=0.05)
    arguments = parser.parse_args()

    try:
        cells = read_liberty(arguments.liberty)
        ports, instances = read_netlist(arguments.netlist, cells)
        rows = read_instances(arguments.instances)
        activity = read_activity(arguments.activity)
        figures, run, design = read_report(arguments.report)
        macro_mw = read_limits(arguments.limits)
    except InputError as error:
        fail(str(error))

    # GROUPS AND UNITS
    physical = match_rows(rows, instances, cells)
    drivers, loads = connectivity(cells, instances)
    for port in arguments.clock_ports:
        if port not in ports or not loads.get(port):
            fail(f"clock port {port} is not in the netlist or drives nothing")
    try:
        network, gate_above, clock_sinks = trace_clocks(cells, instances, loads, arguments.clock_ports)
        units, boundary = assign_units(cells, instances, drivers, loads, network, clock_sinks)
    except InputError as error:
        fail(str(error))
    group_of = classify(instances, cells, network, physical)
    spares = [name for name in instances if group_of[name] == SPARE]
    for name in spares:
        units[name] = SPARE
    clocked = sorted(name for net_sinks in clock_sinks.values() for name in net_sinks if name in spares)
    if clocked:
        fail(f"{len(clocked)} spare cells are clock sinks, such as {clocked[0]}")
    toggling = sorted(key for key, (toggles, _) in activity.items()
                      if toggles and SPARE_NAME.match(key.rsplit(".", 1)[0]))
    if toggling:
        fail(f"{len(toggling)} pins of spare cells toggle in the activity, such as {toggling[0]}")
    spare_dynamic = sum(rows[name][1] + rows[name][2] for name in spares)
    if spare_dynamic:
        fail(f"the spare cells draw {spare_dynamic:g} mW of internal and switching power, so an input is not tied")
    spare_leakage = sum(rows[name][3] for name in spares)
    macros = [name for name in instances if group_of[name] == "macros (Liberty)"]
    registers = [name for name in instances if group_of[name] == "registers"]
    for name in macros:
        if instances[name][0] not in macro_mw:
            fail(f"the limits give no power for macro {instances[name][0]}")

    # SUMS
    groups = Counter()
    by_unit = defaultdict(Counter)
    signoff_side = Counter()
    stages = defaultdict(Counter)
    column = {"macros (Liberty)": "macros", "clock network": "clock", "registers": "registers",
              "combinational logic": "logic"}
    signoff_group = {"macros (Liberty)": "macro", "clock network": "clock", "registers": "sequential",
                     "combinational logic": "combinational"}
    for name, (cell, internal, switching, leakage) in rows.items():
        group = group_of[name]
        unit = units.get(name, TOP)
        if group == SPARE:
            kind = "registers" if cells[cell]["ff"] else "combinational logic"
            groups[SPARE] += internal + switching + leakage
            by_unit[SPARE][column[kind]] += internal + switching
            by_unit[SPARE]["leakage"] += leakage
            signoff_side[signoff_group[kind]] += internal + switching + leakage
            continue
        groups[group] += internal + switching
        groups["leakage"] += leakage
        by_unit[unit][column[group]] += internal + switching
        by_unit[unit]["leakage"] += leakage
        if group == "clock network":
            stage = stages[clock_stage(name, instances, cells, network, clock_sinks)]
            stage["cells"] += 1
            stage["internal"] += internal
            stage["switching"] += switching
            if network[name] == "diode on a clock net":
                group = "combinational logic"
        signoff_side[signoff_group[group]] += internal + switching + leakage
    for name in macros:
        addition = macro_mw[instances[name][0]]
        groups["macros (limits addition)"] += addition
        by_unit[units[name]]["macros"] += addition
        signoff_side["macro"] += addition

    total = sum(groups[group] for group in GROUPS)
    difference = total - figures["power_mw"]
    unit_total = sum(sum(values.values()) for values in by_unit.values())
    print(f"power breakdown: groups sum to {total:.4f} mW, sign-off power_mw is {figures['power_mw']:.4f} mW, "
          f"difference {difference:+.4f} mW")
    if abs(difference) > arguments.max_difference:
        fail(f"the groups differ from sign-off's power_mw by {difference:+.4f} mW, more than "
             f"{arguments.max_difference:g} mW")
    if abs(unit_total - total) > 1e-6:
        fail(f"the units sum to {unit_total:.4f} mW and the groups to {total:.4f} mW")
    unit_names = [unit for unit, _ in UNITS] + [SHARED_CLOCK, SPARE]
    if set(by_unit) - set(unit_names):
        fail(f"power charged to unknown units {sorted(set(by_unit) - set(unit_names))}")

    try:
        enables = count_enables(registers, instances, cells, units, drivers, activity, ports, gate_above)
        gates, rtl_gate = clock_gates(instances, cells, network, gate_above, units, drivers, activity, ports, rows)
        port_rows = macro_ports(macros, instances, cells, drivers, activity, ports, gate_above, rtl_gate, rows)
    except InputError as error:
        fail(str(error))

    # REPORT
    lines = []
    if run:
        lines.append(f"Sign-off ran the testbench's ``{run[0]}`` run for {figures['workload_ns'] / 1e3:,.1f} us and "
                     f"timed the power of the final netlist in mode ``{run[1]}`` at ``{run[2]}``.")
    else:
        lines.append(f"Sign-off ran the workload for {figures['workload_ns'] / 1e3:,.1f} us and timed the power of "
                     f"the final netlist.")
    if design:
        lines[-1] += f" The layout is the one whose final DEF has the SHA-256 ``{design[:8]}...``."
    lines += [f"It reports {figures['power_mw']:.2f} mW, which the tables below share out. Figures are in mW.", ""]

    lines += ["Power by group", "--------------", ""]
    group_rows = [[group, mw(groups[group]), percent(groups[group], total)] for group in GROUPS]
    group_rows += [["total", mw(total), percent(total, total)],
                   ["sign-off ``power_mw``", mw(figures["power_mw"]), ""],
                   ["difference", f"{difference:+.4f}", ""]]
    lines += table(["group", "power", "share"], group_rows) + [""]

    kinds = Counter(network.values())
    macro_values = sorted(set(macro_mw[instances[name][0]] for name in macros))
    macro_liberty = [rows[name][1] + rows[name][2] for name in macros]
    lines += [
        "- The macro rows hold the SRAM macros. Their Liberty gives internal and switching power from the "
        f"activity on their pins, {mw(min(macro_liberty))} to {mw(max(macro_liberty))} mW for each macro. The "
        f"limits add {', '.join(f'{value:g}' for value in macro_values)} mW to each of the {len(macros)}, which "
        "the instance table does not hold but sign-off's total does.",
        f"- The clock network is traced from the clock ports ({', '.join(arguments.clock_ports)}) to the clock pins "
        f"of the registers and macros. It holds {kinds['clock buffer or inverter']:,} clock buffers, "
        f"{kinds['clock gate']} clock gates and {kinds['diode on a clock net']} antenna diodes that sit on clock "
        "nets, and no other cell sits on a clock net. Switching power is charged to the driving cell, so this row "
        "also holds the clock wires and the clock pin loads of the registers and macros.",
        f"- Registers are the design's {len(registers):,} flip-flops. Their internal power, most of which comes "
        "from the clock pin, is counted here together with the switching of their outputs.",
        "- Combinational logic is every other cell, with the data, hold and port buffers. The "
        f"{len(physical):,} fill and tap cells are counted here too, and draw no power in the table.",
        "- Leakage of every cell and macro of the design is in its own row and in no other row.",
        f"- Spare cells are the {len(spares):,} spare gates, flops and tie cells that the layout holds for later "
        f"fixes. Their inputs are tied and none of their pins toggles, so their {spare_leakage * 1e3:.3f} uW are "
        "leakage alone. They are in no other row and in no unit.",
        "",
        "Sign-off takes the same cells into its own groups, as the table below shows. Its figures include "
        "leakage, its clock figure takes the cells with a clock on an output, and its macro figure includes the "
        "limits addition. The antenna diodes on clock nets have no output, so sign-off counts them as "
        "combinational.",
        "",
    ]
    compare = [[f"``{key}_power_mw``", mw(signoff_side[key]), mw(figures[f"{key}_power_mw"]),
                f"{signoff_side[key] - figures[f'{key}_power_mw']:+.4f}"]
               for key in ("clock", "sequential", "combinational", "macro")]
    lines += table(["sign-off figure", "same cells here", "sign-off", "difference"], compare) + [""]

    lines += ["Clock network", "-------------", ""]
    clock_total = groups["clock network"]
    stage_rows = []
    for stage in ("buffers driving register and macro clock pins", "buffers driving several clock cells",
                  "buffers driving one clock cell", "clock gates", "antenna diodes"):
        values = stages[stage]
        power = values["internal"] + values["switching"]
        stage_rows.append([stage, f"{values['cells']:,}", mw(values["internal"]), mw(values["switching"]), mw(power),
                           percent(power, clock_total)])
    lines += table(["stage", "cells", "internal", "switching", "total", "share"], stage_rows) + [""]
    gated_clock = 0.0
    for name, kind in network.items():
        cell, connections = instances[name]
        if kind != "clock gate" and gate_above.get(connections.get(inputs(cells, cell)[0])):
            gated_clock += rows[name][1] + rows[name][2]
    lines += [
        "The stage of a buffer is found from its loads. A buffer whose only load is another clock cell either "
        "drives a long trunk wire or adds delay in front of a local tree that would end early. Switching is "
        f"charged to the driver of each net. The cells below the clock gates take {mw(gated_clock)} mW, and the "
        "rest of the network runs on the free clocks.",
        "",
    ]

    lines += ["Power by unit", "-------------", ""]
    unit_rows = []
    for unit in unit_names + ["total"]:
        values = Counter()
        if unit == "total":
            for part in by_unit.values():
                values.update(part)
        else:
            values = by_unit.get(unit, Counter())
        power = sum(values.values())
        unit_rows.append([unit] + [mw(values[key]) for key in ("macros", "registers", "clock", "logic", "leakage")] +
                         [mw(power), percent(power, total)])
    lines += table(["unit", "macros", "registers", "clock", "logic", "leakage", "total", "share"], unit_rows) + [""]
    boundary_mw = sum(rows[name][1] + rows[name][2] for name in boundary)
    lines += [
        "- A cell whose name carries a unit's instance prefix belongs to that unit. The lane clock gates belong to "
        "their lanes, the table gate to the gain table, and the reset synchronizers to the top level.",
        "- Synthesis leaves most logic without a prefix. Such a cell belongs to the unit whose registers, macros and "
        "clock gates its output reaches, where each load of a net weighs the same and the largest share wins. A "
        "cell that reaches no unit (output buffers, antenna diodes) takes the unit that drives it. "
        f"{len(boundary):,} cells with {mw(boundary_mw)} mW are driven mostly from another unit than the one "
        "they feed, and they are charged to the one they feed.",
        "- A clock buffer, clock gate or clock-net diode belongs to a unit when every register and macro below it "
        f"belongs to that unit. The trunk and the buffers that serve several units form the \"{SHARED_CLOCK}\" "
        "row.",
        "- The macro column includes the limits addition, and fill and tap cells are put under the top level.",
        f"- The \"{SPARE}\" row holds the spare flops under registers and the spare gates and tie cells under "
        "logic, apart from every unit.",
        "",
    ]

    lines += ["Load enables", "------------", ""]
    every = Counter()
    enable_rows = []
    for unit in unit_names:
        if unit in enables:
            every.update(enables[unit])
            enable_rows.append(enable_row(unit, enables[unit]))
    enable_rows.append(enable_row("total", every))
    lines += table(["unit", "registers", "recirculating", "gated", "either", "share", "load duty", "gate duty",
                    "clock active"], enable_rows) + [""]
    both = every["recirculating"] + every["gated"] - every["either"]
    lines += [
        f"{every['either']:,} of {every['registers']:,} registers ({percent(every['either'], every['registers'])}) "
        f"have a load enable. {every['recirculating']:,} ({percent(every['recirculating'], every['registers'])}) "
        f"recirculate, {every['gated']:,} ({percent(every['gated'], every['registers'])}) are gated, and {both:,} "
        "are both.",
        "",
        "- A register has a recirculating enable when its next state, with scan off, equals its own output for "
        "some values of the other inputs and does not depend on its own output for all the rest. The logic in "
        f"front of D is followed back through up to {ENABLE_DEPTH} gate levels, buffers and inverters not "
        "counted. This takes in the flip-flops with a DE pin and the muxes and AND-OR gates that feed Q back to "
        "D. A counter bit, whose next state can invert its own output, is not counted.",
        "- A gated register has a clock gate above it in the clock tree.",
        "- The load duty is the probability that the register loads, averaged over the recirculating registers. "
        "It is the duty of the enable net in the activity file (the DE pin or the select of the feedback gate). "
        "Where the enable is formed from several nets, they are taken as independent.",
        "- The gate duty is the duty of the clock gate's enable pin, averaged over the gated registers. Clock "
        "active is the toggle rate of the gated clock over that of the gate's input clock, which is the share of "
        "cycles in which the gated registers see an edge.",
        "- The activity file holds one entry for each instance pin (``instance.pin``) and each port, with the "
        "transitions per second (rising and falling edges) and the share of time at 1.",
        "",
    ]

    lines += ["Clock gates", "-----------", ""]
    order = {unit: index for index, unit in enumerate(unit_names)}
    gate_rows = []
    every = Counter()
    for name in sorted(gates, key=lambda name: (order.get(gates[name]["unit"], len(order)), name)):
        values = gates[name]["values"]
        sinks = values["registers"] + values["macro pins"]
        every.update({key: values[key] for key in ("cells", "registers", "macro pins", "clock")})
        every.update({key: values[key] * sinks / values["cells"] for key in ("enable duty", "clock active")})
        gate_rows.append(gate_row(f"``{name}``", gates[name]["unit"], values, values["cells"]))
    gate_rows.append(gate_row(f"total ({len(gates)} gates)", "", every, every["registers"] + every["macro pins"]))
    lines += table(["gate", "unit", "cells", "registers", "macro pins", "enable duty", "clock active", "clock"],
                   gate_rows, text_columns=2) + [""]
    lines += [
        f"{len(gates)} gates of the RTL are built as {every['cells']:,} gate cells, which clock {every['registers']:,} "
        f"registers and {every['macro pins']} macro clock pins.",
        "",
        "- The clock tree builder copies a gate into every local clock group and region that its registers fall "
        "into, and names each copy after the gate and the group (``GATE_clock_group3_12``, ``GATE_region2``). A "
        "row takes the gate and its copies together, and cells counts them all. Every cell of a gate must be "
        "driven by the same enable, through buffers and inverters, or the script stops.",
        "- Registers and macro pins are the clock sinks that have this gate, and no other, as the nearest gate "
        "above them.",
        "- Enable duty is the share of time at 1 of the cells' enable pins, and clock active the toggle rate of "
        "their gated clocks over that of their input clocks, each averaged over the cells. The total row weighs "
        "each gate by its registers and macro pins.",
        "- Clock is the power of the gate cells and of the clock buffers below them, which includes the clock "
        "wires and the clock pin loads of the sinks.",
        "",
    ]

    lines += ["SRAM macros (estimate)", "----------------------", ""]
    by_macro = defaultdict(float)
    for name, pin, gate, edges, selected, power in port_rows:
        by_macro[name] += power
    macro_rows = []
    sums = Counter()
    for name in macros:
        liberty = rows[name][1] + rows[name][2]
        addition = macro_mw[instances[name][0]]
        values = {"liberty": liberty, "clock pins": by_macro[name], "rest": liberty - by_macro[name],
                  "addition": addition, "total": liberty + addition}
        sums.update(values)
        macro_rows.append([f"``{name}``", units[name]] + [mw(values[key]) for key in values])
    macro_rows.append(["total", ""] + [mw(sums[key]) for key in ("liberty", "clock pins", "rest", "addition",
                                                                  "total")])
    lines += table(["macro", "unit", "Liberty", "clock pins", "other", "limits addition", "total"],
                   macro_rows, text_columns=2) + [""]
    port_table = [[f"``{name}``", pin, f"``{gate}``" if gate != "-" else gate, percent(edges, 1.0),
                   percent(selected, 1.0) if selected is not None else "-", mw(power)]
                  for name, pin, gate, edges, selected, power in port_rows]
    port_table.append(["total", "", "", "", "", mw(sum(row[-1] for row in port_rows))])
    lines += table(["macro", "port", "gate", "clock edges", "selected", "clock pin"], port_table,
                   text_columns=3) + [""]
    pin_energies = [set((rise + fall) / 2 for when, rise, fall in groups) for name in macros
                    for groups in cells[instances[name][0]]["clock_energy"].values()]
    energies = sorted(set().union(*pin_energies))
    if all(len(energy) == 1 for energy in pin_energies):
        lines += [
            "The SRAM figures are estimates. The macro's Liberty is typical only, and it charges "
            f"{' or '.join(f'{energy * 1e12:.2f}' for energy in energies)} pJ on every edge of a port's clock, "
            "whatever the port's select and write enable are. A port's power therefore follows its clock edges "
            "alone, and an idle cycle costs as much as a selected one.",
            "",
        ]
    else:
        lines += [
            "The SRAM figures are estimates. The macro's Liberty is typical only, and it charges "
            f"{min(energies) * 1e12:.2f} to {max(energies) * 1e12:.2f} pJ on an edge of a port's clock, by "
            "the states of the port's pins.",
            "",
        ]
    lines += [
        "- Liberty is the macro's internal and switching power in sign-off's instance table. Clock pins is the "
        "Liberty's clock pin energy times the edges at each port in the activity, and other is the rest, "
        "mostly the switching of the read data outputs.",
        "- Clock edges is the share of cycles in which the port's clock pin sees an edge, against the clock at "
        "its gate's input, and selected the share of time in which the port's chip select is asserted (low). "
        "Where the Liberty makes the energy depend on the pin states, the states are taken as independent.",
        "- The limits addition is charged to each macro whatever its ports do.",
    ]

    try:
        Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.output).write_text("\n".join(lines) + "\n")
    except OSError as error:
        fail(f"cannot write {arguments.output}: {error.strerror}")
    print(f"power breakdown: wrote {arguments.output}")


if __name__ == "__main__":
    main()
