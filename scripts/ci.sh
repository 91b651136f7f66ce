#!/bin/bash
# The checks of every landing, about 20 minutes on 15 cores.
set -uo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
out=build/ci
mkdir -p "$out"
passed=()
failed=()

record() {
  if [ "$2" -eq 0 ]; then passed+=("$1"); else failed+=("$1"); fi
  echo "$1: $([ "$2" -eq 0 ] && echo pass || echo FAIL)"
}

# function checks of the top (bench, coverage and mutants), while the flow runs
signoff run signoff/bxtr_top.toml --only lock,design,bench,coverage,mutants -j 6 \
  --out "$out/top-function" > "$out/top-function.log" 2>&1 &
function_run=$!

# proofs of the mutants argued equivalent, each with a negative case
EQUIV_WORK=$PWD/$out/equiv bash tests/equiv/run.sh > "$out/equiv.log" 2>&1 &
equiv_run=$!

# partition: synthesis and the flow through global placement, with its
# constraint, supply and floorplan checks
bash scripts/ci_link_place.sh > "$out/link-place.log" 2>&1
record link-place $?

# the floorplan check must fail on a known bad database
openroad -exit -no_init tests/cases/floorplan_bad.tcl > "$out/floorplan-bad-build.log" 2>&1
built=$?
LINK_ODB=build/bxtr_link/floorplan_bad.odb openroad -exit -no_init scripts/check_floorplan.tcl \
  > "$out/floorplan-bad.log" 2>&1
judged=$?
record floorplan-check-fails-on-bad-input $(( built != 0 || judged == 0 ))

# the antenna report must fail on a gate with a ratio of 500 and pass it with a diode
sh tests/cases/antenna_report_bad.sh > "$out/antenna-bad.log" 2>&1
record antenna-report-fails-on-bad-input $?

# constraints of each level before routing
signoff run signoff/bxtr_link.toml --early build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/3_3_place_gp.odb \
  --out "$out/link-early" > "$out/link-early.log" 2>&1
record link-early $?
tail -1 "$out/link-early.log"

bash scripts/ci_top_synth.sh > "$out/top-synth.log" 2>&1
record top-synth $?
signoff run signoff/bxtr_top.toml --early build/ci/top/bxtr_top_synth.v \
  --out "$out/top-early" > "$out/top-early.log" 2>&1
record top-early $?
tail -1 "$out/top-early.log"

wait "$equiv_run"
record mutant-proofs $?
tail -1 "$out/equiv.log"

wait "$function_run"
record top-function $?
grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) ' "$out/top-function.log"
tail -1 "$out/top-function.log"

echo "ci: ${#passed[@]} passed, ${#failed[@]} failed${failed[*]:+: ${failed[*]}}"
echo "${#passed[@]} passed, ${#failed[@]} failed"
[ ${#failed[@]} -eq 0 ]
