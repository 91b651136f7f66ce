#!/bin/sh
# Arguments go to the flat timing script, such as --top-odb for a top that
# is not routed yet.
set -u
cd "$(dirname "$0")/../.."
work=build/measure/cases/flat_timing_bad
mkdir -p $work
spef=build/signoff/bxtr_link/parasitics/slow_1p08V_125C.spef
[ -f $spef ] || { echo "flat_timing_bad: no partition parasitics $spef"; exit 1; }

# net without parasitics
# The partition's parasitics lose the net of dq_toggle, which crosses to the
# top. Every flat session must stop on a loaded net without parasitics, and
# the runner must fail.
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

# late partition clock
# Each resistor of the partition's clk_port pin net is set to 1 Mohm, which
# makes every clk_port register of the partition nanoseconds late. The word
# FIFO's hold from rx_wclk into clk_port must then miss in shift at both
# corners, and the runner must fail.
awk '
  /^\*R_UNIT/ { ohms = $2 * ($3 == "KOHM" ? 1000 : 1) }
  /^\*NAME_MAP/ { mapping = 1 }
  mapping && $2 == "clk_port" { key = $1 }
  /^\*D_NET / { mapping = 0; inside = ($2 == "clk_port" || $2 == key); if (inside) found++ }
  /^\*[A-Z_]+/ { section = $1 }
  ohms && inside && section == "*RES" && NF == 4 && $1 ~ /^[0-9]+$/ { $4 = 1000000 / ohms; scaled++ }
  { print }
  END { exit found != 1 || !scaled }' $spef > $work/link_late_clock.spef ||
  { echo "flat_timing_bad: no resistance on clk_port in $spef"; exit 1; }

scripts/flat_timing.sh --link-spef $work/link_late_clock.spef "$@" --out $work/late_clock > $work/late_clock.out 2>&1
late_status=$?
grep "^rx_wclk > clk_port *hold" $work/late_clock.out
grep "^flat timing:" $work/late_clock.out
missed=$(awk '$1 == "rx_wclk" && $3 == "clk_port" && $4 == "hold" && $7 ~ /^-[0-9.]+$/ && $8 ~ /^-[0-9.]+$/' \
  $work/late_clock/table.txt | wc -l)
echo "flat_timing exit $late_status, rx_wclk to clk_port hold negative at both shift corners: $missed of 1"

[ $status -ne 0 ] && [ "$sessions" -eq 4 ] && [ $late_status -ne 0 ] && [ "$missed" -eq 1 ]
