#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter


def fail(message):
    sys.exit(f"eco report: {message}")


def def_name(name):
    return name.replace("\\", "")


# DEF SECTIONS
def statements(path, section):
    """Statements of one DEF section, each as one string without its leading dash."""
    inside = False
    current = []
    found = False
    with open(path) as channel:
        for line in channel:
            text = line.strip()
            if not inside:
                if re.match(rf"^{section}\s+\d+\s*;", text):
                    inside = found = True
                continue
            if text == f"END {section}":
                break
            if text.startswith("- "):
                if current:
                    yield " ".join(current)
                current = [text[2:]]
            elif current:
                current.append(text)
    if current:
        yield " ".join(current)
    if not found:
        fail(f"no {section} section in {path}")


def components(path):
    cells = {}
    for text in statements(path, "COMPONENTS"):
        match = re.match(r"^(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         text)
        if not match:
            fail(f"cannot read the component '{text[:80]}' in {path}")
        name, master, status, x, y, orient = match.groups()
        cells[def_name(name)] = (master, int(x), int(y), orient)
    if not cells:
        fail(f"no components in {path}")
    return cells


def routing_text(text):
    for keyword in ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD"):
        index = text.find(keyword)
        if index >= 0:
            return text[index:]
    return ""


def net_digests(path, section):
    digests = {}
    for text in statements(path, section):
        name = def_name(text.split()[0])
        digests[name] = hashlib.sha1(text.encode()).hexdigest()
    return digests


def net_shapes(path, section, wanted, cut_layer):
    """Wire segments, patches and vias of the wanted nets, by layer."""
    shapes = Counter()
    for text in statements(path, section):
        name = def_name(text.split()[0])
        if name not in wanted:
            continue
        routing = routing_text(text)
        for path_text in re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW\b", routing):
            words = path_text.replace(";", " ").split()
            if not words:
                continue
            layer = words[0]
            previous = None
            index = 1
            while index < len(words):
                word = words[index]
                if word == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if len(values) >= 2:
                        x = previous[0] if values[0] == "*" and previous else values[0]
                        y = previous[1] if values[1] == "*" and previous else values[1]
                        if previous is not None:
                            shapes[(layer, f"{name} wire {previous[0]},{previous[1]} {x},{y}")] += 1
                        previous = (x, y)
                    index = close + 1
                elif word == "RECT":
                    close = words.index(")", index)
                    patch = " ".join(words[index + 2:close])
                    shapes[(layer, f"{name} patch {previous} {patch}")] += 1
                    index = close + 1
                elif word in ("TAPER", "+") or re.fullmatch(r"-?\d+|[NSEWF]{1,2}", word):
                    index += 1
                elif word in ("TAPERRULE", "STYLE", "SHAPE", "MASK", "VIRTUAL"):
                    index += 2
                else:
                    if word not in cut_layer:
                        fail(f"net {name}: unknown via or word {word} in {path}")
                    shapes[(cut_layer[word], f"{name} via {word} {previous}")] += 1
                    index += 1
    return shapes


def cut_layers(tech_lef, def_paths):
    """Cut layer of every via that the technology LEF or the DEFs define."""
    types = {}
    vias = {}
    with open(tech_lef) as channel:
        text = channel.read()
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1", text, re.M | re.S):
        kind = re.search(r"\bTYPE\s+(\w+)", match.group(2))
        if kind:
            types[match.group(1)] = kind.group(1)
    for match in re.finditer(r"^\s*VIA\s+(\S+).*?$(.*?)^\s*END\s+\1", text, re.M | re.S):
        layers = re.findall(r"\bLAYER\s+(\S+)\s*;", match.group(2))
        vias[match.group(1)] = next((layer for layer in layers if types.get(layer) == "CUT"), None)
    for path in def_paths:
        for definition in statements(path, "VIAS"):
            name = definition.split()[0]
            layers = re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", definition)
            cut = layers[0][1] if layers else next(
                (layer for layer in re.findall(r"RECT\s+(\S+)", definition) if types.get(layer) == "CUT"), None)
            vias[name] = cut
    missing = [name for name, cut in vias.items() if cut is None]
    if missing:
        fail(f"no cut layer for the vias {' '.join(missing[:5])}")
    return vias


# STAGE RECORDS
def read_list(path):
    entries = []
    with open(path) as channel:
        for line in channel:
            words = re.findall(r"\{[^}]*\}|\S+", line)
            if words:
                entries.append([word.strip("{}") for word in words])
    return entries


def violation_count(path):
    with open(path) as channel:
        text = channel.read()
    count = len(re.findall(r"^violation type:", text, re.M))
    if text.strip() and not count:
        fail(f"cannot read the router report {path}")
    return count


def main():
    parser = argparse.ArgumentParser(description="Changes of the ECO stage against the release's routed DEF")
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--swept", required=True, help="gates taken out of the old cones")
    parser.add_argument("--changed-nets", required=True, help="nets whose pins the ECO changed")
    parser.add_argument("--displaced", nargs="+", required=True, help="fill cells taken out for new cells")
    parser.add_argument("--router-reports", nargs="+", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--routed-check", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    # Cells
    before = components(arguments.before)
    after = components(arguments.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1:] != after[name][1:])

    reasons = {}
    for entry in read_list(arguments.swept):
        reasons[def_name(entry[0])] = "old cone gate"
    for path in arguments.displaced:
        for entry in read_list(path):
            reasons[def_name(entry[0])] = "displaced fill cell"
    unexplained = [name for name in removed if name not in reasons]
    kept = [name for name in reasons if name in after]

    # Nets and shapes
    changed_nets = {}
    changed_shapes = {}
    cut_layer = None
    for section in ("NETS", "SPECIALNETS"):
        old = net_digests(arguments.before, section)
        new = net_digests(arguments.after, section)
        names = sorted(name for name in set(old) | set(new) if old.get(name) != new.get(name))
        changed_nets[section] = names
        if section == "NETS":
            old_nets, new_nets = old, new
        if not names:
            continue
        cut_layer = cut_layer or cut_layers(arguments.tech_lef, [arguments.before, arguments.after])
        old_shapes = net_shapes(arguments.before, section, set(names), cut_layer)
        new_shapes = net_shapes(arguments.after, section, set(names), cut_layer)
        gone = Counter()
        come = Counter()
        for key in set(old_shapes) | set(new_shapes):
            difference = new_shapes[key] - old_shapes[key]
            if difference > 0:
                come[key[0]] += difference
            elif difference < 0:
                gone[key[0]] -= difference
        for layer in sorted(set(gone) | set(come)):
            changed_shapes[(section, layer)] = (gone[layer], come[layer])
    with open(arguments.changed_nets) as channel:
        edited = {def_name(line.strip()) for line in channel if line.strip()}
    rerouted = []
    for name in changed_nets["NETS"]:
        if name not in old_nets:
            kind = "new"
        elif name not in new_nets:
            kind = "removed"
        elif name in edited:
            kind = "pins changed"
        else:
            kind = "moved by the router"
        rerouted.append((name, kind))

    # Router, timing and routed-database check
    violations = {path: violation_count(path) for path in arguments.router_reports}
    corners = read_list(arguments.corners)
    if len(corners) != 4:
        fail(f"expected four corner slacks in {arguments.corners}")
    with open(arguments.routed_check) as channel:
        verdicts = [line.rstrip() for line in channel if re.match(r"^(PASS|FAIL|routed-database check)", line)]
    if not verdicts or verdicts[-1] != "routed-database check: passed":
        fail(f"the routed-database check did not pass, see {arguments.routed_check}")

    lines = [
        f"ECO changes of {arguments.after} against {arguments.before}",
        "",
        f"cells added: {len(added)}",
    ]
    lines += [f"  {name} {after[name][0]}" for name in added]
    lines += [f"cells removed: {len(removed)}"]
    lines += [f"  {name} {before[name][0]} {reasons.get(name, 'no reason')}" for name in removed]
    lines += [f"cells resized: {len(resized)}"]
    lines += [f"  {name} {before[name][0]} to {after[name][0]}" for name in resized]
    lines += [f"cells moved: {len(moved)}"]
    lines += [f"  {name} {before[name][1:]} to {after[name][1:]}" for name in moved]
    kinds = Counter(kind for _, kind in rerouted)
    lines += ["", f"nets rerouted: {len(rerouted)} (" + ", ".join(f"{count} {kind}" for kind, count in
                                                        sorted(kinds.items())) + ")"]
    lines += [f"  {name} {kind}" for name, kind in rerouted]
    lines += [f"supply nets changed: {len(changed_nets['SPECIALNETS'])}"]
    lines += [f"  {name}" for name in changed_nets["SPECIALNETS"]]
    lines += ["", "shapes changed by layer: removed, added"]
    lines += [f"  {'supply' if section == 'SPECIALNETS' else 'signal'} {layer} {gone} {come}"
              for (section, layer), (gone, come) in changed_shapes.items()]
    lines += ["", "worst slack after the stage, ns:"]
    lines += [f"  {corner} {check} {slack} ({group})" for corner, check, slack, group in corners]
    lines += ["", f"router violations: {sum(violations.values())}"]
    lines += [f"  {path} {count}" for path, count in violations.items()]
    lines += ["", "routed-database check:"]
    lines += [f"  {verdict}" for verdict in verdicts]
    with open(arguments.output, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines[:2] + [line for line in lines if not line.startswith("  ")][2:]))

    faults = []
    if moved:
        faults.append(f"{len(moved)} cells of the release moved")
    if unexplained:
        faults.append(f"{len(unexplained)} cells removed without a reason ({' '.join(unexplained[:5])})")
    if kept:
        faults.append(f"{len(kept)} listed cells are still in the layout ({' '.join(kept[:5])})")
    if sum(violations.values()):
        faults.append(f"{sum(violations.values())} router violations")
    if faults:
        fail("; ".join(faults))


if __name__ == "__main__":
    main()
