#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHAINS = 8
CHAIN_LINE = re.compile(r"^chain (\d+)\s+(\S+)\s+(\d+) flops\s+\S+ to \S+$")


def fail(text):
    sys.exit(f"scan_shift: {text}")


def read_lengths(report):
    lengths = {}
    for number, line in enumerate(Path(report).read_text().splitlines(), 1):
        if not line.strip():
            continue
        match = CHAIN_LINE.match(line)
        if not match:
            fail(f"{report}:{number}: cannot read '{line}'")
        chain, length = int(match.group(1)), int(match.group(3))
        if chain in lengths:
            fail(f"{report}:{number}: chain {chain} listed twice")
        lengths[chain] = length
    if sorted(lengths) != list(range(CHAINS)):
        fail(f"{report} lists chains {sorted(lengths)}, not 0 to {CHAINS - 1}")
    return lengths


# FILE LIST
def write_files(args):
    lengths = read_lengths(args.report)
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
    for index, line in enumerate(lines):
        match = CHAIN_LINE.match(line)
        if match and int(match.group(1)) == args.chain:
            length = int(match.group(3))
            lines[index] = line.replace(f" {length} flops", f" {length + 1} flops", 1)
            Path(args.output).write_text("\n".join(lines) + "\n")
            print(f"fault: chain {args.chain} listed as {length + 1} flops instead of {length}")
            return
    fail(f"no chain {args.chain} in {args.input}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    files = commands.add_parser("files")
    files.add_argument("--report", required=True)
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
