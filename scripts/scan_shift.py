#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
# Port values that the testbench holds while it shifts; the scan description must ask for the same.
TESTBENCH_SETTINGS = {"scan_en": "1", "scan_mode": "1", "core_rst_n": "1", "ring_rst_n": "1"}


def fail(text):
    sys.exit(f"scan_shift: {text}")


# SCAN DESCRIPTION
def read_chains(path):
    if not Path(path).is_file():
        fail(f"no scan description {path}")
    settings = {}
    chains = {}
    declared = None
    chain = None
    owner = {}
    spares = None
    in_spares = False
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        key, values = words[0], words[1:]
        if in_spares:
            if key == "end" and not values:
                if len(spares["flops"]) != spares["count"]:
                    fail(f"{where}: {spares['count']} spare flops declared, {len(spares['flops'])} listed")
                in_spares = False
            elif key == "spare" and len(values) == 2:
                if values[0] in spares["flops"]:
                    fail(f"{where}: spare flop {values[0]} is listed twice")
                spares["flops"][values[0]] = values[1]
            else:
                fail(f"{where}: cannot read '{line}'")
            continue
        if chain is None:
            if key == "chains" and len(values) == 1 and values[0].isdigit():
                declared = int(values[0])
            elif key == "setting" and len(values) == 2:
                settings[values[0]] = values[1]
            elif key == "chain" and len(values) == 1 and values[0].isdigit():
                chain = int(values[0])
                if chain in chains:
                    fail(f"{where}: chain {chain} listed twice")
                chains[chain] = {"flops": []}
            elif key == "spares" and len(values) == 1 and values[0].isdigit() and spares is None:
                spares = {"count": int(values[0]), "flops": {}}
                in_spares = True
            elif key != "design" or len(values) != 1:
                fail(f"{where}: cannot read '{line}'")
            continue
        entry = chains[chain]
        if key == "end" and not values:
            for field in ("scan_in", "scan_out", "clock", "length"):
                if field not in entry:
                    fail(f"{where}: chain {chain} has no {field} line")
            if entry["length"] != len(entry["flops"]):
                fail(f"{where}: chain {chain} gives length {entry['length']} but lists {len(entry['flops'])} flops")
            chain = None
        elif key == "flop" and len(values) == 1:
            if values[0] in owner:
                fail(f"{where}: {values[0]} is on chains {owner[values[0]]} and {chain}")
            owner[values[0]] = chain
            entry["flops"].append(values[0])
        elif key == "length" and len(values) == 1 and values[0].isdigit() and key not in entry:
            entry["length"] = int(values[0])
        elif key in ("scan_in", "scan_out") and len(values) == 1 and key not in entry:
            if values[0] != f"{key}[{chain}]":
                fail(f"{where}: chain {chain} has {key} {values[0]}")
            entry[key] = values[0]
        elif key == "clock" and len(values) == 3 and key not in entry:
            entry[key] = values
        else:
            fail(f"{where}: cannot read '{line}'")
    if chain is not None:
        fail(f"{path}: chain {chain} has no end line")
    if in_spares:
        fail(f"{path}: the spare flops have no end line")
    if spares is None:
        fail(f"{path} has no spares section")
    for name in spares["flops"]:
        if name in owner:
            fail(f"{path}: spare flop {name} is also on chain {owner[name]}")
    if declared != len(chains) or sorted(chains) != list(range(CHAINS)):
        fail(f"{path} declares {declared} chains and lists {sorted(chains)}, not 0 to {CHAINS - 1}")
    if settings != TESTBENCH_SETTINGS:
        fail(f"{path} asks for {settings} during shift, the testbench holds {TESTBENCH_SETTINGS}")
    return chains, spares["flops"]


# NETLIST
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def scan_flops(path):
    """Scan enable net of every instance with a scan data pin, by name without escapes."""
    flops = {}
    for match in INSTANCE.finditer(Path(path).read_text()):
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(match.group(3))}
        if "SCD" in pins:
            flops[match.group(2).strip().lstrip("\\")] = pins.get("SCE", "")
    if not flops:
        fail(f"no scan flops in {path}")
    return flops


# FILE LIST
def write_files(args):
    chains, spares = read_chains(args.chains)
    lengths = {number: entry["length"] for number, entry in chains.items()}
    for path in [args.netlist, args.sram_model, args.testbench, *args.cell_models]:
        if not Path(path).is_file():
            fail(f"no file {path}")

    # Spare flops stay off the chains with their scan enable on the tie net that the description
    # gives. Every other scan flop of the netlist must be on a chain.
    flops = scan_flops(args.netlist)
    chained = {name for entry in chains.values() for name in entry["flops"]}
    missing = sorted(set(flops) - chained - set(spares))
    absent = sorted(name for name in spares if name not in flops)
    loose = sorted(name for name in spares if name in flops and flops[name] != spares[name])
    print(f"scan_shift: {len(chained & set(flops))} flops on {len(chains)} chains, {len(spares)} spare flops "
          f"off-chain ({len(spares) - len(absent) - len(loose)} with the scan enable on their tie net), "
          f"{len(missing)} scan flops missing")
    if missing:
        fail(f"{len(missing)} scan flops of the netlist are on no chain and no spare, such as {' '.join(missing[:5])}")
    if absent:
        fail(f"{len(absent)} spare flops of the description are not in the netlist, such as {' '.join(absent[:5])}")
    if loose:
        fail(f"{len(loose)} spare flops have a scan enable off their tie net, such as {' '.join(loose[:5])}")
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    lines += args.cell_models
    lines += [args.sram_model, args.netlist, args.testbench]
    lines += [f"+chain{chain}={lengths[chain]}" for chain in range(CHAINS)]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("scan_shift: chain lengths " + " ".join(str(lengths[chain]) for chain in range(CHAINS)))


# FAULTS
def tie_scan_input(args):
    chains, _ = read_chains(args.chains)
    chosen = chains[args.chain]["flops"][len(chains[args.chain]["flops"]) // 2]
    text = Path(args.input).read_text()
    for match in INSTANCE.finditer(text):
        if match.group(2).strip().lstrip("\\") != chosen:
            continue
        scan_input = re.search(r"\.SCD\(\s*(\\\S+\s|[^()\s]*)\s*\)", match.group(3))
        if not scan_input:
            fail(f"{chosen} has no scan input in {args.input}")
        start = match.start(3) + scan_input.start()
        end = match.start(3) + scan_input.end()
        Path(args.output).write_text(text[:start] + ".SCD(1'b0)" + text[end:])
        print(f"fault: scan input of {chosen} on chain {args.chain} (net {scan_input.group(1).strip()}) tied low")
        return
    fail(f"no instance {chosen} in {args.input}")


def lengthen_chain(args):
    lines = Path(args.input).read_text().splitlines()
    inside = False
    length = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["chain"]:
            inside = words[1:] == [str(args.chain)]
        elif inside and words[:1] == ["length"]:
            length = int(words[1])
            lines[index] = f"length {length + 1}"
        elif inside and words == ["end"] and length is not None:
            lines.insert(index, "flop extra_flop")
            Path(args.output).write_text("\n".join(lines) + "\n")
            print(f"fault: chain {args.chain} listed as {length + 1} flops instead of {length}")
            return
    fail(f"no chain {args.chain} in {args.input}")


def drop_flop(args):
    lines = Path(args.input).read_text().splitlines()
    inside = False
    length = None
    for index, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["chain"]:
            inside = words[1:] == [str(args.chain)]
        elif inside and words[:1] == ["length"]:
            length = int(words[1])
            lines[index] = f"length {length - 1}"
        elif inside and words == ["end"] and length is not None and lines[index - 1].startswith("flop "):
            dropped = lines.pop(index - 1).split()[1]
            Path(args.output).write_text("\n".join(lines) + "\n")
            print(f"fault: {dropped} left off chain {args.chain} in the description")
            return
    fail(f"no chain {args.chain} in {args.input}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("--chains", required=True)
    files.add_argument("--netlist", required=True)
    files.add_argument("--sram-model", required=True)
    files.add_argument("--testbench", required=True)
    files.add_argument("--output", required=True)
    files.add_argument("cell_models", nargs="+")
    files.set_defaults(run=write_files)

    tie = commands.add_parser("tie-scan-input")
    tie.add_argument("--chains", required=True)
    tie.add_argument("--chain", type=int, default=CHAINS // 2)
    tie.add_argument("input")
    tie.add_argument("output")
    tie.set_defaults(run=tie_scan_input)

    lengthen = commands.add_parser("lengthen-chain")
    lengthen.add_argument("--chain", type=int, default=CHAINS - 1)
    lengthen.add_argument("input")
    lengthen.add_argument("output")
    lengthen.set_defaults(run=lengthen_chain)

    drop = commands.add_parser("drop-flop")
    drop.add_argument("--chain", type=int, default=0)
    drop.add_argument("input")
    drop.add_argument("output")
    drop.set_defaults(run=drop_flop)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
