#!/usr/bin/env bash
# Proves the gated RTL equal to the RTL of a release, each clock gate read as a load enable.
# Usage: tools/equivalence_release.sh RELEASE_COMMIT CANDIDATE_DIR WORK_DIR
#
# Both designs are written as generic gates by gatesyn's front end, before any optimisation and with
# every register kept by name, so that each register pin is a compare point paired by name. A gatesyn
# ref reference holds word-level registers, which leave only the outputs and macro pins to compare,
# and eqcheck takes no word-level cells for the candidate. Scan_en and scan_mode are held at 0, both
# clocks count and control_rule is off, as in the netlist proof.
#
# Every clock gate stands for the load enable of its registers (clock_gates: as_enables). The proof
# runs in mode replace from the reset, so its claim is that of free registers over the states that
# the reset reaches. Mode strict, and registers: paired in any mode, also compare every data pin
# while an asynchronous clear holds the register. A gate that opens in reset (the gain table's banks)
# loads other data there than the release's load enable, and those runs end with exit 2.
#
# eqcheck compares a macro pin as a value, and a clock pin behind a port gate differs from the free
# clock whenever the gate is closed. In a copy of the candidate each gated macro port therefore takes
# the gate's input clock and is deselected while the gate is closed (csb OR NOT enable), which is what
# a stopped clock means to the macro. The proof then compares every register pin, every output and
# every macro pin, and shows that each port gate is open in every cycle in which the port is selected.
#
# It does not cover the edge after each deselect, which the release does not have. That edge only
# clears the macro's own select register and wordline, which no model shows, so the port assertions
# in sram_512x32 and the testbench cover it. Glitches on clocks, the latch timing of the gates, the
# cycles in reset and scan shift are not checked here either.
set -euo pipefail
release=$1
candidate=$2
work=$3

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
candidate=$(realpath "$candidate")
rm -rf "$work/golden" "$work/candidate" "$work"/*.yaml "$work"/*.json "$work"/*.log "$work"/*.out
mkdir -p "$work/golden" "$work/candidate"
LIB_FILES=$(realpath $LIB_FILES | xargs)
export LIB_FILES
quoted=()
for liberty in $LIB_FILES; do
    quoted+=("'$liberty'")
done
file_list='import json, sys; print(" ".join(json.load(sys.stdin)["files"]))'

# RELEASE RTL
if ! git cat-file -e "$release^{commit}" 2>/dev/null; then
    echo "release equivalence: commit $release is not in this checkout (fetch it, or deepen a shallow clone)"
    echo "release equivalence: FAIL"
    exit 1
fi
golden_files=$(git show "$release:design.json" | python3 -c "$file_list")
git archive "$release" -- $golden_files | tar -x -C "$work/golden"
candidate_files=$(python3 -c "$file_list" < "$DESIGN_JSON")

# GENERIC GATES
cat > "$work/gates.tcl" <<'TCL'
set_thread_count $::env(NUM_THREADS)
foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
}
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
read_rtl -top channel_pyramid {*}[lrange $argv 1 end]
synthesize -dump blast=[lindex $argv 0] -stop_after blast
TCL
(cd "$work/golden" && gatesyn "$work/gates.tcl" "$work/golden/golden.gates.v" $golden_files) \
    > "$work/golden.log" 2>&1 || { tail -n 20 "$work/golden.log"; exit 1; }
(cd "$candidate" && gatesyn "$work/gates.tcl" "$work/candidate/candidate.gates.v" $candidate_files) \
    > "$work/candidate.log" 2>&1 || { tail -n 20 "$work/candidate.log"; exit 1; }

# MACRO PORTS
python3 - "$work/candidate/candidate.gates.v" "$work/candidate/ports.gates.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
instance = re.compile(r'^  \S+ +\S+ *\((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\(([^)]*)\)')
gates = {}
for match in instance.finditer(text):
    pins = dict(pin.findall(match.group(1)))
    if 'GCLK' in pins:
        gates[pins['GCLK']] = pins
wires = []
cells = []

def macro(match):
    body = match.group(0)
    pins = dict(pin.findall(match.group(1)))
    for port in '01':
        gate = gates.get(pins.get('clk' + port))
        if gate is None or 'csb' + port not in pins:
            continue
        name = 'port_model_%d' % len(wires)
        wires.append('  wire %s_open;\n  wire %s_closed;\n  wire %s_select;\n' % (name, name, name))
        cells.append('  \\$_OR_ %s_or1 (.A(%s), .B(%s), .Y(%s_open));\n' % (name, gate['GATE'], gate['SCE'], name))
        cells.append('  \\$_NOT_ %s_not (.A(%s_open), .Y(%s_closed));\n' % (name, name, name))
        cells.append('  \\$_OR_ %s_or2 (.A(%s), .B(%s_closed), .Y(%s_select));\n' % (name, pins['csb' + port], name, name))
        body = body.replace('.clk%s(%s)' % (port, pins['clk' + port]), '.clk%s(%s)' % (port, gate['CLK']), 1)
        body = body.replace('.csb%s(%s)' % (port, pins['csb' + port]), '.csb%s(%s_select)' % (port, name), 1)
    return body

text = instance.sub(macro, text)
if wires:
    end = text.rindex('endmodule')
    text = text[:end] + ''.join(cells) + text[end:]
    start = text.index('  wire ')
    text = text[:start] + ''.join(wires) + text[start:]
open(sys.argv[2], 'w').write(text)
print('release equivalence: %d macro ports behind clock gates' % len(wires))
PYTHON

# REGISTERS OF THE RELEASE ONLY
# A register that the present RTL no longer has is taken out of the release's netlist, and its output
# net held at 0. With GOLDEN_ONLY_REGISTERS set to name prefixes and GOLDEN_ONLY_COUNT to their
# number, each one named must feed only the next state of registers cut free below, so that its value
# reaches no compare point.
golden_only=${GOLDEN_ONLY_REGISTERS:-}
golden_only_count=${GOLDEN_ONLY_COUNT:-0}
drop_registers() {
    python3 - "$1" "$golden_only" "$golden_only_count" <<'PYTHON'
import re, sys
path, prefixes, count = sys.argv[1], tuple(sys.argv[2].split()), int(sys.argv[3])
text = open(path).read()
instance = re.compile(r'^\s*\\\$_\w+\s+\\?(\S+)\s*\((.*?)\);', re.M | re.S)
found = [match for match in instance.finditer(text) if match.group(1).startswith(prefixes)]
if len(found) != count:
    sys.exit('release equivalence: %d registers named %s* in %s, not %d' % (len(found), ' '.join(prefixes), path, count))
for match in reversed(found):
    output = re.search(r'\.Q\(\s*(\\\S+\s|[^()]*?)\s*\)', match.group(2))
    if output is None:
        sys.exit('release equivalence: register %s has no Q output' % match.group(1))
    text = text[:match.start()] + '\n  assign %s = 1\'b0;' % output.group(1).strip() + text[match.end():]
open(path, 'w').write(text)
PYTHON
}

if [ "$golden_only_count" -gt 0 ]; then
    drop_registers "$work/golden/golden.gates.v"
    echo "release equivalence: $golden_only_count registers $golden_only* of the release only taken out"
fi

# NEXT STATE CUT FREE
# The present RTL changes the next state of some registers against every earlier release. With
# CUT_REGISTERS set to their name prefixes and CUT_COUNT to their number, each D pin of those
# registers takes one bit of a new input free_next_state in both netlists, and an enable pin is held
# at 1, so that only their cones are left out; their outputs, clock and reset pins are still compared.
cut_registers=${CUT_REGISTERS:-}
cut_count=${CUT_COUNT:-0}
free_next_state() {
    python3 - "$1" "$cut_registers" "$cut_count" <<'PYTHON'
import re, sys
path, prefixes, count = sys.argv[1], tuple(sys.argv[2].split()), int(sys.argv[3])
text = open(path).read()
instance = re.compile(r'^\s*\\\$_\w+\s+\\?(\S+)\s*\((.*?)\);', re.M | re.S)
found = sorted((match.group(1), match.start(2), match.end(2)) for match in instance.finditer(text)
               if match.group(1).startswith(prefixes))
if len(found) != count:
    sys.exit('release equivalence: %d registers named %s* in %s, not %d' % (len(found), ' '.join(prefixes), path, count))
edits = []
for bit, (name, start, end) in enumerate(found):
    pins, cuts = re.subn(r'\.D\(\s*(\\\S+\s|[^()]*?)\s*\)', '.D(free_next_state[%d])' % bit, text[start:end])
    if cuts != 1:
        sys.exit('release equivalence: register %s has %d D pins' % (name, cuts))
    pins, enables = re.subn(r'\.E\(\s*(\\\S+\s|[^()]*?)\s*\)', ".E(1'b1)", pins)
    if enables > 1:
        sys.exit('release equivalence: register %s has %d enable pins' % (name, enables))
    edits.append((start, end, pins))
for start, end, pins in reversed(sorted(edits)):
    text = text[:start] + pins + text[end:]
header = re.search(r'module\s+channel_pyramid\s*\((.*?)\);', text, re.S)
if header is None:
    sys.exit('release equivalence: no module channel_pyramid in ' + path)
text = text[:header.end(1)] + ', free_next_state' + text[header.end(1):header.end()] + \
    '\n  input [%d:0] free_next_state;' % (count - 1) + text[header.end():]
open(path, 'w').write(text)
PYTHON
}

if [ "$cut_count" -gt 0 ]; then
    free_next_state "$work/golden/golden.gates.v"
    free_next_state "$work/candidate/ports.gates.v"
    echo "release equivalence: next state of $cut_count registers $cut_registers* cut free, their outputs compared"
fi

# JOB
cat > "$work/job.yaml" <<JOB
input_paths: ['golden/golden.gates.v', 'candidate/ports.gates.v']
verilog_design1_top: 'channel_pyramid'
verilog_design2_top: 'channel_pyramid'
liberty_files: [$(IFS=,; echo "${quoted[*]}")]
fine_cells: both
mode: replace
reset: {core_rst_n: 0, ring_rst_n: 0}
reset_cycles: 1
clock: ['core_clk', 'ring_clk']
clock_gates: as_enables
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
report_json: 'report.json'
log_file: 'eq.log'
threads: $NUM_THREADS
budget_wall_s: 600
JOB

# PROOF
# Only exit 0 is a proof; 1 is a difference and 2 no answer, both failures.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out | tail -n 1
if [ "$status" -ne 0 ]; then
    tail -n 20 eqcheck.out

    # The first difference of the trace, and the named cells that the diagnosis suspects. Gates that
    # open in reset are often suspected too, because the diagnosis also looks at states in reset.
    python3 - report.json <<'PYTHON' || true
import json, sys
report = json.load(open(sys.argv[1]))
for difference in report['comparison']['differences']:
    print('release equivalence: difference at %s in frame %s' % (difference['golden'], difference['frames']))
suspects = [item for item in (report.get('diagnosis') or {}).get('suspects', []) if not item['cell'].startswith('_')]
for cell, kind in dict.fromkeys((item['cell'], item['type']) for item in suspects):
    print('release equivalence: suspect %s (%s)' % (cell, kind))
PYTHON
    echo "release equivalence: FAIL (exit $status)"
    exit 1
fi
echo "release equivalence: PASS"
