#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def fail(message):
    sys.exit(f"eco cone: {message}")


# LIBERTY
def read_liberty(paths):
    """Pin directions of each cell, and the cells that hold state."""
    directions = {}
    sequential = set()
    for path in paths:
        with open(path) as channel:
            text = channel.read()
        for match in re.finditer(r'\bcell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = group_body(text, match.end())
            pins = {}
            for pin in re.finditer(r'\b(pin|bus)\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin.end())
                direction = re.search(r'\bdirection\s*:\s*"?(\w+)', pin_body)
                if direction:
                    pins.setdefault(pin.group(2), direction.group(1))
            directions[name] = pins
            if re.search(r'\b(ff|ff_bank|latch|latch_bank|statetable|memory)\s*\(', body) or \
                    "clock_gating_integrated_cell" in body:
                sequential.add(name)
    if not directions:
        fail(f"no cells in {' '.join(paths)}")
    return directions, sequential


def group_body(text, start):
    depth = 1
    index = start
    while depth:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            fail("unbalanced braces in a Liberty file")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
    return text[start:index - 1]


# NETLIST
def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text + " "):
        escaped, word, number, mark = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("mark", mark)


class Netlist:
    def __init__(self, path):
        with open(path) as channel:
            self.items = list(tokens(channel.read()))
        self.position = 0
        self.ports = {}              # bit name -> direction
        self.cells = []              # (name, master, [(pin, net)])
        self.parse()

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", "")

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            fail(f"netlist: expected {value or 'more'} at item {self.position}, found {item[1]!r}")
        self.position += 1
        return item[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range_bits(self, name):
        if self.peek()[1] != "[":
            return [name]
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        step = 1 if high >= low else -1
        return [name + "[" + str(bit) + "]" for bit in range(low, high + step, step)]

    def parse(self):
        self.take("module")
        self.take()
        self.skip_statement()
        while self.peek()[1] != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout"):
                width = []
                if self.peek()[1] == "[":
                    width = self.range_bits("")
                while True:
                    name = self.take()
                    for bit in width or [""]:
                        self.ports[name + bit] = keyword
                    if self.take() == ";":
                        break
            elif keyword == "wire":
                self.skip_statement()
            elif keyword == "assign":
                fail("netlist: assign statements are not supported")
            else:
                self.cells.append((self.take(), keyword, self.connections()))
        if not self.cells:
            fail("netlist: no cells")

    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression())
                if self.take() == "}":
                    return bits
        kind, value = self.peek()
        self.take()
        if kind == "number":
            return ["constant " + value]
        if self.peek()[1] == "[":
            self.take("[")
            value += "[" + self.take() + "]"
            self.take("]")
        return [value]

    def connections(self):
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if len(bits) == 1:
                pins.append((pin, bits[0]))
            else:
                pins.extend((f"{pin}[{len(bits) - 1 - index}]", bit) for index, bit in enumerate(bits))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        return pins


# CONE
def pin_direction(directions, master, pin):
    pins = directions.get(master)
    if pins is None:
        fail(f"no Liberty cell for master {master}")
    direction = pins.get(pin, pins.get(pin.split("[")[0]))
    if direction is None:
        fail(f"no pin {pin} on {master}")
    return direction


def fan_in_cone(netlist, directions, sequential, prefixes):
    drivers = {}
    for name, master, pins in netlist.cells:
        for pin, net in pins:
            if pin_direction(directions, master, pin) == "output":
                drivers[net] = (name, master, pin)
    cell_of = {name: (master, pins) for name, master, pins in netlist.cells}
    order = {name: index for index, (name, _, _) in enumerate(netlist.cells)}

    pattern = re.compile("^(" + "|".join(re.escape(prefix) for prefix in prefixes) + r")(\[|\$|$)")
    registers = [(name, master, pins) for name, master, pins in netlist.cells if pattern.match(name)]
    for prefix in prefixes:
        if not any(name.startswith(prefix) for name, _, _ in registers):
            fail(f"no register {prefix} in the patched netlist")
    ends = []
    for name, master, pins in registers:
        if master not in sequential:
            fail(f"{name} ({master}) is no register")
        data = [net for pin, net in pins if pin == "D"]
        if len(data) != 1:
            fail(f"register {name} has no single D pin")
        ends.append((name, data[0]))

    gates = set()
    boundary = {}
    pending = [net for _, net in ends]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("constant "):
            fail(f"a cone gate takes the constant {net.split()[1]}, which the ECO cannot tie")
        if netlist.ports.get(net) == "input":
            boundary[net] = ("port", net)
            continue
        if net not in drivers:
            fail(f"net {net} has no driver")
        name, master, pin = drivers[net]
        if master in sequential or "input" not in directions[master].values():
            boundary[net] = ("pin", name, pin)
            continue
        gates.add(name)
        for input_pin, input_net in cell_of[name][1]:
            if pin_direction(directions, master, input_pin) == "input":
                pending.append(input_net)
    return ends, sorted(gates, key=order.get), boundary, cell_of


# OUTPUT
def main():
    parser = argparse.ArgumentParser(description="Fan-in cones of changed registers, cut at registers, ports, macros")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="instance name prefixes of the changed registers")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions, sequential = read_liberty(arguments.liberty)
    netlist = Netlist(arguments.netlist)
    ends, gates, boundary, cell_of = fan_in_cone(netlist, directions, sequential, arguments.registers)

    # Cone nets are numbered in the order in which the gates use them, so every run gives the same names.
    net_names = {}
    lines = []
    for gate in gates:
        for _, net in cell_of[gate][1]:
            if net not in boundary and net not in net_names:
                net_names[net] = f"eco1_cone_net_{len(net_names) + 1}"
    for net, source in sorted(boundary.items(), key=lambda item: item[0]):
        lines.append(["boundary", net, *source])
    for index, gate in enumerate(gates, 1):
        master, pins = cell_of[gate]
        connections = []
        for pin, net in pins:
            connections += [pin, net if net in boundary else net_names[net]]
        lines.append(["gate", f"eco1_cone_{index}", master, gate, *connections])
    for name, net in ends:
        if net in boundary:
            fail(f"register {name} takes {net} straight from another register, port or macro")
        lines.append(["register", name, "D", net_names[net]])

    with open(arguments.output, "w") as channel:
        for line in lines:
            channel.write(" ".join(tcl_word(word) for word in line) + "\n")
    masters = {}
    for gate in gates:
        masters[cell_of[gate][0]] = masters.get(cell_of[gate][0], 0) + 1
    summary = ", ".join(f"{count} {master.split('__')[-1]}" for master, count in sorted(masters.items()))
    print(f"eco cone: {len(ends)} registers, {len(gates)} gates ({summary}), {len(boundary)} boundary signals, "
          f"{len(net_names)} cone nets")


def tcl_word(word):
    if re.fullmatch(r"[\w.$:/-]+", word):
        return word
    return "{" + word + "}"


if __name__ == "__main__":
    main()
