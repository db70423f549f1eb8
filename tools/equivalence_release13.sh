#!/usr/bin/env bash
# Usage: tools/equivalence_release13.sh GOLDEN.v CANDIDATE.v WORK_DIR [REGISTERS COUNT [GOLDEN_ONLY COUNT]]
set -euo pipefail
golden=$1
candidate=$2
work=$3
registers=${4:-}
count=${5:-0}
golden_only=${6:-}
golden_only_count=${7:-0}

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/job.yaml" "$work/report.json" "$work/eq.log" "$work/eqcheck.out"
mkdir -p "$work/in"
quoted=()
for liberty in $LIB_FILES; do
    quoted+=("'$(realpath "$liberty")'")
done
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# NEXT STATE CUT FREE
# Each D pin of the named registers takes one bit of the new input free_next_state, the same bit in
# both netlists, so the cones behind those pins are no longer compared. A register with an enable pin
# would keep part of its next state, so one stops the run.
free_next_state() {
    python3 - "$1" "$registers" "$count" <<'PYTHON'
import re, sys
path, prefixes, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
prefix = tuple(prefixes.split())
text = open(path).read()
instance = re.compile(r'^\s*sky130_fd_sc_hd__\w+\s+\\?(\S+)\s*\((.*?)\);', re.M | re.S)
found = sorted((match.group(1), match.start(2), match.end(2)) for match in instance.finditer(text)
               if match.group(1).startswith(prefix))
if len(found) != count:
    sys.exit('release13 equivalence: %d registers named %s* in %s, not %d' % (len(found), prefix, path, count))
edits = []
for bit, (name, start, end) in enumerate(found):
    if re.search(r'\.DE\(', text[start:end]):
        sys.exit('release13 equivalence: register %s has an enable pin' % name)
    pins, cuts = re.subn(r'\.D\(\s*(\\\S+\s|[^()]*?)\s*\)', '.D(free_next_state[%d])' % bit, text[start:end])
    if cuts != 1:
        sys.exit('release13 equivalence: register %s has %d D pins' % (name, cuts))
    edits.append((start, end, pins))
for start, end, pins in reversed(sorted(edits)):
    text = text[:start] + pins + text[end:]
header = re.search(r'module\s+channel_pyramid\s*\((.*?)\);', text, re.S)
if header is None:
    sys.exit('release13 equivalence: no module channel_pyramid in ' + path)
text = text[:header.end(1)] + ', free_next_state' + text[header.end(1):header.end()] + \
    '\n  input [%d:0] free_next_state;' % (count - 1) + text[header.end():]
open(path, 'w').write(text)
open(path + '.registers', 'w').write(''.join(name + '\n' for name, _, _ in found))
PYTHON
}

# REGISTERS OF THE RELEASE ONLY
# A register that the present RTL no longer has is taken out of the release's netlist, and its output
# net held at 0. Each one named here feeds only the next state of registers cut free below, so its
# value reaches no compare point.
drop_registers() {
    python3 - "$1" "$golden_only" "$golden_only_count" <<'PYTHON'
import re, sys
path, prefixes, count = sys.argv[1], tuple(sys.argv[2].split()), int(sys.argv[3])
text = open(path).read()
instance = re.compile(r'^\s*sky130_fd_sc_hd__\w+\s+\\?(\S+)\s*\((.*?)\);', re.M | re.S)
found = [match for match in instance.finditer(text) if match.group(1).startswith(prefixes)]
if len(found) != count:
    sys.exit('release13 equivalence: %d registers named %s* in %s, not %d' % (len(found), ' '.join(prefixes), path, count))
for match in reversed(found):
    output = re.search(r'\.Q\(\s*(\\\S+\s|[^()]*?)\s*\)', match.group(2))
    if output is None or re.search(r'\.Q_N\(\s*[^()\s]', match.group(2)):
        sys.exit('release13 equivalence: register %s has no single Q output' % match.group(1))
    text = text[:match.start()] + '\n  assign %s = 1\'b0;' % output.group(1).strip() + text[match.end():]
open(path, 'w').write(text)
PYTHON
}

if [ "$golden_only_count" -gt 0 ]; then
    drop_registers "$work/in/golden.v"
    echo "release13 equivalence: $golden_only_count registers $golden_only* of the release only taken out"
fi

if [ "$count" -gt 0 ]; then
    free_next_state "$work/in/golden.v"
    free_next_state "$work/in/candidate.v"
    echo "release13 equivalence: next state of $count registers $registers* cut free, their outputs compared"
else
    echo "release13 equivalence: no next state cut"
fi

# JOB
# Both netlists come from the same synthesis script, so every register and clock gate has a partner
# of the same name. Scan is left free on both sides, since neither netlist has chains yet.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'channel_pyramid'
verilog_design2_top: 'channel_pyramid'
liberty_files: [$(IFS=,; echo "${quoted[*]}")]
registers: paired
clock: ['core_clk', 'ring_clk']
control_rule: off
report_json: 'report.json'
log_file: 'eq.log'
threads: $NUM_THREADS
budget_wall_s: 1800
JOB

# PROOF
# Only exit 0 is a proof; 1 is a difference and 2 no answer, both failures.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out | tail -n 1
python3 - report.json <<'PYTHON' || true
import json, sys
report = json.load(open(sys.argv[1]))
figures = []
registers = report.get('registers')
if registers:
    figures.append('%d registers paired (%s unpaired)' % (registers['paired'],
                                                          ' and '.join(str(side) for side in registers['unpaired'])))
counted = report.get('counted') or {}
figures.append('%s compare points' % report['comparison'].get('compare_points_compared'))
figures.append('%s outputs and %s macro pins' % (counted.get('outputs_compared'), counted.get('box_pins_compared')))
figures.append('%.1f s' % report['resources']['wall_s'])
print('release13 equivalence: ' + ', '.join(figures))
PYTHON
if [ "$status" -ne 0 ]; then
    tail -n 20 eqcheck.out

    # The points that differ and are paired by name are the registers to look at.
    python3 - report.json <<'PYTHON' || true
import json, sys
report = json.load(open(sys.argv[1]))
items = report['comparison']['differences'] + (report.get('diagnosis') or {}).get('failing', [])
points = [(item['golden'], item.get('candidate', item['golden'])) for item in items]
for golden, candidate in dict.fromkeys(points):
    if golden == candidate:
        print('release13 equivalence: difference at ' + golden)
PYTHON
    echo "release13 equivalence: FAIL (exit $status)"
    exit 1
fi
echo "release13 equivalence: PASS"
