#!/usr/bin/env bash
# Proves a layout netlist equal to the RTL: eqcheck against a gatesyn reference of design.json's files.
# Usage: tools/equivalence.sh NETLIST.v WORK_DIR
set -euo pipefail
netlist=$1
work=$2

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/ref" "$work/net" "$work/report.json" "$work/eq.log"
mkdir -p "$work/ref" "$work/net"
stages=$(realpath "$SYNTH_STAGES")
libraries=()
quoted=()
for liberty in $LIB_FILES; do
    libraries+=(--lib "$liberty")
    quoted+=("'$(realpath "$liberty")'")
done
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN_JSON")

# REFERENCE
# The scan outputs exist only after insertion, so they leave both sides of the comparison.
gatesyn ref --top channel_pyramid "${libraries[@]}" --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" $files

# CANDIDATE
python3 - "$netlist" "$work/net/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r',\s*\n\s*scan_out\);', ');', text, count=1)
text, declarations = re.subn(r'^(\s*)output (\[7:0\] scan_out;)', r'\1wire \2', text, flags=re.M)
if ports != 1 or declarations != 1:
    sys.exit('equivalence: scan_out not found where expected in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
PYTHON

# JOB
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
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

# PROOF
# Only exit 0 is a proof; 1 is a difference and 2 no answer, both failures.
cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h "Verdict" eqcheck.out | tail -n 1
if [ "$status" -ne 0 ]; then
    tail -n 20 eqcheck.out
    echo "equivalence: FAIL (exit $status)"
    exit 1
fi
echo "equivalence: PASS"
