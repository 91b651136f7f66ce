#!/bin/sh
# The partition's parasitics lose the net of dq_toggle, which crosses to the
# top. Every flat session must stop on a loaded net without parasitics, and
# the runner must fail. Arguments go to the flat timing script, such as
# --top-odb for a top that is not routed yet.
set -u
cd "$(dirname "$0")/../.."
work=build/measure/cases/flat_timing_bad
mkdir -p $work
spef=build/signoff/bxtr_link/parasitics/slow_1p08V_125C.spef
[ -f $spef ] || { echo "flat_timing_bad: no partition parasitics $spef"; exit 1; }
awk '
  /^\*NAME_MAP/ { mapping = 1 }
  mapping && $2 == "dq_toggle" { key = $1 }
  /^\*D_NET / { mapping = 0; skip = ($2 == "dq_toggle" || $2 == key); if (skip) removed++ }
  !skip
  END { exit removed != 1 }' $spef > $work/link_bad.spef || { echo "flat_timing_bad: dq_toggle not found in $spef"; exit 1; }

scripts/flat_timing.sh --link-spef $work/link_bad.spef "$@" --out $work/run > $work/run.out 2>&1
status=$?
sessions=$(grep -l "loaded nets have no parasitics" $work/run/*.log | wc -l)
grep "^no parasitics" $work/run/func_slow.log
tail -n 1 $work/run.out
echo "flat_timing exit $status, $sessions of 4 sessions stopped on the missing net"
[ $status -ne 0 ] && [ "$sessions" -eq 4 ]
