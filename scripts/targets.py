#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib
from pathlib import Path


class Missing(Exception):
    pass


def read_lines(path):
    if not Path(path).is_file():
        raise Missing(f"no report {path}")
    return Path(path).read_text().splitlines()


def find(lines, pattern, source):
    matches = [match for match in map(re.compile(pattern).match, lines) if match]
    if len(matches) != 1:
        raise Missing(f"{len(matches)} lines of {source} match '{pattern}'")
    return matches[0]


# ROWS
rows = []


def row(target, limit, measure, source):
    """Adds a row. measure returns the figure, the verdict and the limit where its report gives it."""
    try:
        figure, verdict, *given = measure()
        limit = given[0] if given else limit
    except Missing as problem:
        figure, verdict = str(problem), "missing"
    rows.append((target, limit, figure, verdict, source))


def floorplan_rows(path):
    source = "floorplan check"

    def utilization():
        lines = read_lines(path)
        match = find(lines, r"^\w+ utilization ([0-9.]+)% against ([0-9.]+)% \+- ([0-9.]+)", source)
        value, target, tolerance = map(float, match.groups())
        figure = f"{value:.1f}%"
        # The spare cells stand in the rows, so they are part of the utilization, and their share is shown.
        spares = re.search(r"spares take ([0-9.]+)% \(([0-9.]+)% without them\)", match.string)
        if spares:
            figure += f" ({spares.group(2)}% without the spare cells)"
        return figure, "met" if abs(value - target) <= tolerance else "missed", f"{target:g}% +- {tolerance:g}"

    def aspect():
        match = find(read_lines(path), r"^\w+ core aspect ratio ([0-9.]+) against ([0-9.]+) \+- ([0-9.]+)%", source)
        value, target, tolerance = map(float, match.groups())
        met = abs(value / target - 1) * 100 <= tolerance
        return f"{value:.3f}", "met" if met else "missed", f"{target:g} +- {tolerance:g}%"

    row("core utilization", "", utilization, source)
    row("core aspect ratio", "", aspect, source)


def scan_rows(path, planned):
    source = "floorplan check"

    def chains():
        lines = read_lines(path)
        stitched = [re.match(r"^(\w+) scan chain (\d+) from .*: (\d+) flops", line) for line in lines]
        stitched = [match for match in stitched if match]
        domains = [re.match(r"^(\w+) scan chain (\d+) holds only (\w+) flops", line) for line in lines]
        domains = [match for match in domains if match]
        if not stitched or len(domains) != len(stitched):
            raise Missing(f"{len(stitched)} chains and {len(domains)} domain lines in the {source}")
        count = {}
        for match in domains:
            count[match.group(3)] = count.get(match.group(3), 0) + 1
        passed = all(match.group(1) == "PASS" for match in stitched + domains)
        split = ", ".join(f"{number} on {clock}" for clock, number in count.items())
        met = passed and len(stitched) == planned
        return f"{len(stitched)} ({split})", "met" if met else "missed"

    row("scan chains", f"{planned}, one clock each", chains, source)


def routed_rows(path, planned_macros, planned_instances):
    source = "routed-database check"

    def lines():
        text = read_lines(path)
        find(text, r"^routed-database check: (passed|\d+ failures)$", source)
        return text

    # The instance count is the design's own. Spare cells serve later fixes and are counted apart.
    census = r"^instances (\d+): (\d+) standard cells, (\d+) macros, besides (\d+) spare cells and (\d+) fill"

    def instances():
        match = find(lines(), census, source)
        return f"{int(match.group(1)):,} without {int(match.group(4)):,} spare cells", "estimate"

    def macros():
        match = find(lines(), census, source)
        count = int(match.group(3))
        return str(count), "met" if count == planned_macros else "missed"

    def spares():
        text = lines()
        count = int(find(text, census, source).group(4))
        listed = find(text, r"^\w+ padding: \d+ of \d+ listed cells .*, (\d+) of the (\d+) listed spares", source)
        return f"{count:,}, {int(listed.group(2)):,} of them listed for padding", "reported"

    def count(pattern):
        def measure():
            match = find(lines(), pattern, source)
            value = int(match.group(1))
            return str(value), "met" if value == 0 else "missed"
        return measure

    def routing():
        match = find(lines(), r"^\w+ routing: (\d+) of (\d+) nets carry wires", source)
        routed, total = map(int, match.groups())
        return f"{routed:,} of {total:,}", "met" if routed == total and total > 0 else "missed"

    row("routed nets", "all", routing, source)
    row("instances as placed", f"about {planned_instances:,}", instances, source)
    row("SRAM macros", str(planned_macros), macros, source)
    row("spare cells", "apart from the size", spares, source)
    row("shapes on reserved tracks", "0", count(r"^\w+ reserved tracks: (\d+) block shapes"), source)
    row("clock trunk segments below met3", "0", count(r"^\w+ clock trunks: (\d+) segments"), source)
    row("cells without padding", "0", count(r"^\w+ padding: (\d+) of"), source)


def clock_rows(paths, limits):
    source = "clock tree check"
    reports = {}
    problems = []
    for path in paths:
        try:
            lines = read_lines(path)
            corner = find(lines, r"^corner (\S+),", source).group(1)
            find(lines, r"^clock tree check at \S+: (passed|\d+ failures)$", source)
            reports[corner] = lines
        except Missing as problem:
            tree = [line for line in read_lines(path) if "no clock tree" in line] if Path(path).is_file() else []
            text = tree[0].removeprefix("FAIL ") if tree else str(problem)
            if text not in problems:
                problems.append(text)

    clocks = sorted({match.group(1) for lines in reports.values()
                     for match in map(re.compile(r"^\w+ (\S+) insertion delay").match, lines) if match})
    measures = (("insertion delay", r"insertion delay ([0-9.]+) ns", limits[0]),
                ("skew", r"skew ([0-9.]+) ns", limits[1]))
    if problems or not clocks:
        def missing():
            raise Missing("; ".join(problems) or "no clock in the reports")
        for name, pattern, limit in measures:
            row(f"clock {name}", f"at most {limit:g} ns", missing, source)
        return

    for clock in clocks:
        for name, pattern, limit in measures:
            def measure(pattern=rf"^\w+ {clock} {pattern}", limit=limit):
                figures = {corner: find(lines, pattern, source) for corner, lines in reports.items()}
                corner, worst = max(figures.items(), key=lambda item: float(item[1].group(1)))
                value = float(worst.group(1))
                figure = f"{value:.3f} ns at {corner}, worst of {len(figures)} corners"
                return figure, "met" if value <= limit else "missed"

            row(f"{clock} {name}", f"at most {limit:g} ns", measure, source)


def bench_rows(path, limits_path, latency_limit):
    source = "testbench workload run"
    goals = {goal["figure"]: goal for goal in tomllib.loads(Path(limits_path).read_text()).get("goal", [])}

    def lines():
        text = read_lines(path)
        # The simulator's own lines start with "- ", and the sign-off run adds blank lines and lines
        # of its own that start with "SIGNOFF "; the bench's last line of its own must be its verdict.
        closing = [line for line in text if line.strip() and not line.startswith(("- ", "SIGNOFF "))]
        if not closing or closing[-1] != "BENCH PASS":
            raise Missing(f"the run in {path} did not pass")
        return text

    def rate(figure):
        def measure():
            if f"bench_{figure}" not in goals:
                raise Missing(f"no goal bench_{figure} in {limits_path}")
            value = float(find(lines(), rf"^FIGURE {figure} ([0-9.]+)$", source).group(1))
            return f"{value:.2f}%", "met" if value >= goals[f"bench_{figure}"]["min"] else "missed"
        return measure

    def latency():
        text = lines()
        failures = [line for line in text if "latency_limit" in line or "Assertion failed" in line]
        checked = int(find(text, r"^(\d+) locations and \d+ frames checked$", source).group(1))
        if checked == 0:
            raise Missing("no location checked")
        verdict = "missed" if failures else "met"
        return f"assertion held over {checked:,} locations", verdict

    for figure, name in (("output_rate_pct", "output rate"), ("input_rate_pct", "input rate")):
        limit = goals.get(f"bench_{figure}", {}).get("min")
        row(name, f"at least {limit:g}%" if limit is not None else "", rate(figure), source)
    row("issue-to-output latency", f"at most {latency_limit} cycles", latency, source)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--insertion-limit", type=float, required=True)
    parser.add_argument("--skew-limit", type=float, required=True)
    parser.add_argument("--latency-limit", type=int, required=True)
    parser.add_argument("--planned-instances", type=int, required=True)
    parser.add_argument("--planned-macros", type=int, required=True)
    parser.add_argument("--scan-chains", type=int, required=True)
    args = parser.parse_args()

    floorplan_rows(args.floorplan)
    routed_rows(args.routed, args.planned_macros, args.planned_instances)
    clock_rows(args.clock, (args.insertion_limit, args.skew_limit))
    scan_rows(args.floorplan, args.scan_chains)
    bench_rows(args.bench, args.limits, args.latency_limit)

    # DATABASES
    for name, paths in (("routed-database check", [args.routed]), ("clock tree check", args.clock)):
        databases = set()
        for path in paths:
            if Path(path).is_file():
                databases.update(re.findall(r"^database (\S+)$", Path(path).read_text(), re.MULTILINE))
        print(f"{name} on {', '.join(sorted(databases)) or 'no database'}")
    print()

    # TABLE
    header = ("target", "limit", "measured", "verdict", "source")
    widths = [max(len(str(line[column])) for line in rows + [header]) for column in range(len(header))]
    for line in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())

    failed = [line for line in rows if line[3] in ("missed", "missing")]
    print(f"\ntargets: {len(rows) - len(failed)} of {len(rows)} met or reported, {len(failed)} missed or missing")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
