#!/bin/sh
# A clock path slew limit of 50 ps on the routed partition. The clock report
# must read the limit from the SDC and fail on the slew.
set -u
cd "$(dirname "$0")/../.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
work=build/measure/cases/clock_report_bad
mkdir -p $work
netlist=build/signoff/bxtr_link/layout/final.v
spef=build/signoff/bxtr_link/parasitics/slow_1p08V_125C.spef
for file in $netlist $spef; do
  [ -f $file ] || { echo "clock_report_bad: no file $file"; exit 1; }
done

CLOCK_LEVEL=bxtr_link CLOCK_MODE=func CLOCK_CORNER=slow CLOCK_SDC=tests/cases/clock_slew_limit.sdc \
  CLOCK_ODB= LINK_NETLIST=$netlist LINK_SPEF=$spef CLOCK_REPORT=$work/report.txt \
  sta -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl > $work/run.log 2>&1
status=$?
grep -E "^clock tree slew|^clock report" $work/run.log
echo "clock_report exit $status"
[ $status -ne 0 ] && grep -q "^clock tree slew .* 0.05 miss" $work/run.log
