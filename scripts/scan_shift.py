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
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        where = f"{path}:{number}"
        if not words or words[0].startswith("#"):
            continue
        key, values = words[0], words[1:]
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
    if declared != len(chains) or sorted(chains) != list(range(CHAINS)):
        fail(f"{path} declares {declared} chains and lists {sorted(chains)}, not 0 to {CHAINS - 1}")
    if settings != TESTBENCH_SETTINGS:
        fail(f"{path} asks for {settings} during shift, the testbench holds {TESTBENCH_SETTINGS}")
    return {number: entry["length"] for number, entry in chains.items()}


# FILE LIST
def write_files(args):
    lengths = read_chains(args.chains)
    for path in [args.netlist, args.sram_model, args.testbench, *args.cell_models]:
        if not Path(path).is_file():
            fail(f"no file {path}")
    lines = ["-DFUNCTIONAL", "-DUNIT_DELAY="]
    lines += args.cell_models
    lines += [args.sram_model, args.netlist, args.testbench]
    lines += [f"+chain{chain}={lengths[chain]}" for chain in range(CHAINS)]
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("scan_shift: chain lengths " + " ".join(str(lengths[chain]) for chain in range(CHAINS)))


# FAULTS
def tie_scan_input(args):
    text = Path(args.input).read_text()
    inputs = list(re.finditer(r"\.SCD\(([^()]+)\)", text))
    live = [match for match in inputs if "'b" not in match.group(1)]
    if not live:
        fail(f"no connected scan input in {args.input}")
    chosen = live[len(live) // 2]
    Path(args.output).write_text(text[:chosen.start()] + ".SCD(1'b0)" + text[chosen.end():])
    print(f"fault: scan input on net {chosen.group(1).strip()} tied low")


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
    tie.add_argument("input")
    tie.add_argument("output")
    tie.set_defaults(run=tie_scan_input)

    lengthen = commands.add_parser("lengthen-chain")
    lengthen.add_argument("--chain", type=int, default=CHAINS - 1)
    lengthen.add_argument("input")
    lengthen.add_argument("output")
    lengthen.set_defaults(run=lengthen_chain)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
