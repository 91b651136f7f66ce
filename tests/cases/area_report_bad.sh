#!/bin/sh
# u_link3 moved 20 um east on the top's floorplan. The area report must
# fail on the channel between u_link2 and u_link3.
set -u
cd "$(dirname "$0")/../.."
work=build/measure/cases/area_report_bad
mkdir -p $work
AREA_CASE_ODB=${1:-build/bxtr_top/results/ihp-sg13g2/bxtr_top/base/2_floorplan.odb} \
  AREA_CASE_OUT=$work/floorplan.odb \
  openroad -exit -no_init -no_splash -threads 4 tests/cases/area_channel_bad.tcl > $work/move.log 2>&1 || exit 1

AREA_LEVEL=bxtr_top AREA_STAGE=floorplan AREA_ODB=$work/floorplan.odb AREA_REPORT=$work/report.txt \
  openroad -exit -no_init -no_splash -threads 1 scripts/area_report.tcl > $work/run.log 2>&1
status=$?
grep -E "channel|area report" $work/run.log
echo "area_report exit $status"
[ $status -ne 0 ] && grep -q "^channel u_link2 to u_link3 .* miss" $work/run.log
