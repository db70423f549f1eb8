#!/usr/bin/env bash
# Proves the netlists of an ECO with eqcheck, one step a call.
# Usage: tools/equivalence_eco.sh synthesis NETLIST.v WORK_DIR
#        tools/equivalence_eco.sh layout SYNTH.v LAYOUT.v WORK_DIR
#        tools/equivalence_eco.sh release RELEASE.v LAYOUT.v WORK_DIR [REGISTERS COUNT]
#
# synthesis: the patched synthesized netlist against a gatesyn reference of DESIGN_JSON's files,
# with SYNTH_STAGES as hints, as tools/equivalence.sh proves the placed netlist.
# layout: the ECO's layout netlist against that synthesized netlist, registers paired by name.
# release: the ECO's layout netlist against the release's, registers and clock gate copies paired by
# name and the scan chains included, with the next state of COUNT registers named REGISTERS* left out.
set -euo pipefail
step=$1
shift
registers=
count=0
case $step in
    synthesis) golden=; candidate=$1; work=$2 ;;
    layout) golden=$1; candidate=$2; work=$3 ;;
    release) golden=$1; candidate=$2; work=$3; registers=${4:-}; count=${5:-0} ;;
    *) echo "eco equivalence: unknown step $step"; exit 1 ;;
esac

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/in" "$work/job.yaml" "$work/report.json" "$work/eq.log" "$work/eqcheck.out"
mkdir -p "$work/in"
libraries=()
quoted=()
for liberty in $LIB_FILES; do
    libraries+=(--lib "$liberty")
    quoted+=("'$(realpath "$liberty")'")
done
cp "$candidate" "$work/in/candidate.v"
[ -z "$golden" ] || cp "$golden" "$work/in/golden.v"

# SCAN OUTPUTS
# The chains exist only after insertion, and the synthesized netlist drives scan_out with
# constants, so scan_out becomes an inner wire wherever a netlist meets the RTL or synthesis.
remove_scan_out() {
    python3 - "$1" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
header = re.search(r'module\s+channel_pyramid\s*\((.*?)\);', text, re.S)
if header is None:
    sys.exit('eco equivalence: no module channel_pyramid in ' + sys.argv[1])
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('eco equivalence: scan_out is not a port of ' + sys.argv[1])
ports.remove('scan_out')
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, declarations = re.subn(r'^(\s*)output\s+(\[7:0\]\s+scan_out\s*;)', r'\1wire \2', text, flags=re.M)
if declarations != 1:
    sys.exit('eco equivalence: no output declaration of scan_out in ' + sys.argv[1])
open(sys.argv[1], 'w').write(text)
PYTHON
}

# NEXT STATE LEFT OUT
# Each D pin of the named registers takes one bit of the new input eco_free_next_state, the same
# bit in both netlists, so the cones behind those pins are no longer compared.
free_next_state() {
    python3 - "$1" "$registers" "$count" <<'PYTHON'
import re, sys
path, prefix, count = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(path).read()
instance = re.compile(r'^\s*sky130_fd_sc_hd__\w+\s+\\?(\S+)\s*\((.*?)\);', re.M | re.S)
found = sorted((match.group(1), match.start(2), match.end(2)) for match in instance.finditer(text)
               if match.group(1).startswith(prefix))
if len(found) != count:
    sys.exit('eco equivalence: %d registers named %s* in %s, not %d' % (len(found), prefix, path, count))
edits = []
for bit, (name, start, end) in enumerate(found):
    pins, cuts = re.subn(r'\.D\(\s*(\\\S+\s|[^()]*?)\s*\)', '.D(eco_free_next_state[%d])' % bit, text[start:end])
    if cuts != 1:
        sys.exit('eco equivalence: register %s has %d D pins' % (name, cuts))
    edits.append((start, end, pins))
for start, end, pins in reversed(sorted(edits)):
    text = text[:start] + pins + text[end:]
header = re.search(r'module\s+channel_pyramid\s*\((.*?)\);', text, re.S)
text = text[:header.end(1)] + ', eco_free_next_state' + text[header.end(1):header.end()] + \
    '\n  input [%d:0] eco_free_next_state;' % (count - 1) + text[header.end():]
open(path, 'w').write(text)
open(path + '.registers', 'w').write(''.join(name + '\n' for name, _, _ in found))
PYTHON
}

# JOB
if [ "$step" = synthesis ]; then
    remove_scan_out "$work/in/candidate.v"
    mkdir -p "$work/ref"
    stages=$(realpath "$SYNTH_STAGES")
    files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON")
    for file in $files; do
        [ -f "$file" ] || { echo "eco equivalence: $file is missing"; exit 1; }
    done
    gatesyn ref --top channel_pyramid "${libraries[@]}" --remove-port scan_out \
        --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $files
    cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['in/candidate.v', 'ref/ref.v.boxes']
verilog_design1_top: 'channel_pyramid'
verilog_design2_top: 'channel_pyramid'
liberty_files: [$(IFS=,; echo "${quoted[*]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0, scan_mode: 0}
hints: ['$stages']
report_json: 'report.json'
log_file: 'eq.log'
threads: $NUM_THREADS
budget_wall_s: 1800
JOB
else
    if [ "$step" = layout ]; then
        remove_scan_out "$work/in/golden.v"
        remove_scan_out "$work/in/candidate.v"
        constants='constants: {scan_en: 0, scan_mode: 0}'
    else
        constants=
        if [ "$count" -gt 0 ]; then
            free_next_state "$work/in/golden.v"
            free_next_state "$work/in/candidate.v"
            echo "eco equivalence: next state of $count registers $registers* left out, their outputs compared"
        else
            echo "eco equivalence: no next state left out"
        fi
    fi

    # Register names survive scan insertion, the clock tree and routing. Against the synthesized
    # netlist the clock gate copies of the tree have no partner, which cloned_gates accepts.
    cloned_gates=
    [ "$step" = release ] || cloned_gates='cloned_gates: allow'
    cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'channel_pyramid'
verilog_design2_top: 'channel_pyramid'
liberty_files: [$(IFS=,; echo "${quoted[*]}")]
registers: paired
$cloned_gates
clock: ['core_clk', 'ring_clk']
control_rule: off
$constants
report_json: 'report.json'
log_file: 'eq.log'
threads: $NUM_THREADS
budget_wall_s: 1800
JOB
fi

# PROOF
# Only exit 0 is a proof; 1 is a difference and 2 no answer, both failures.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out | tail -n 1
if [ "$status" -ne 0 ]; then
    tail -n 20 eqcheck.out

    # A changed gate between paired registers often ends as no answer (exit 2), because the clock
    # gate copies have no partner once a point differs. The diagnosis then lists the points that
    # differ, and those paired by name are the registers to look at.
    python3 - report.json <<'PYTHON' || true
import json, sys
report = json.load(open(sys.argv[1]))
items = report['comparison']['differences'] + (report.get('diagnosis') or {}).get('failing', [])
points = [(item['golden'], item.get('candidate', item['golden'])) for item in items]
for golden, candidate in dict.fromkeys(points):
    if golden == candidate:
        print('eco equivalence: difference at ' + golden)
PYTHON
    echo "eco equivalence: $step FAIL (exit $status)"
    exit 1
fi
echo "eco equivalence: $step PASS"
