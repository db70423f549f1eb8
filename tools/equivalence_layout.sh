#!/usr/bin/env bash
# Proves one layout netlist equal to an earlier one of the same flow, register by register.
# Usage: tools/equivalence_layout.sh GOLDEN.v CANDIDATE.v WORK_DIR
set -euo pipefail
golden=$1
candidate=$2
work=$3

# eqcheck refuses paths through symbolic links and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eq.log"
mkdir -p "$work/in"
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"
quoted=()
for liberty in $LIB_FILES; do
    quoted+=("'$(realpath "$liberty")'")
done

# JOB
# Register names survive the clock tree, repair and routing, so registers are paired by name. The
# clock tree copies the clock gates, which cloned_gates accepts for paired registers.
cat > "$work/job.yaml" <<JOB
input_paths: ['in/golden.v', 'in/candidate.v']
verilog_design1_top: 'channel_pyramid'
verilog_design2_top: 'channel_pyramid'
liberty_files: [$(IFS=,; echo "${quoted[*]}")]
registers: paired
cloned_gates: allow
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
if [ "$status" -ne 0 ]; then
    tail -n 20 eqcheck.out

    # A changed gate ends as no answer (exit 2) that names the register whose data differs, since
    # the clock gate copies have no partner by name.
    grep -ho '[^ ]*:data differs' eqcheck.out | sort -u | sed 's/:data differs$//; s/^/equivalence: difference at /'
    echo "equivalence: FAIL (exit $status)"
    exit 1
fi
echo "equivalence: PASS"
