#!/bin/sh
set -u
cd "$(dirname "$0")/.."

top_results=build/bxtr_top/results/ihp-sg13g2/bxtr_top/base
link_results=build/bxtr_link/results/ihp-sg13g2/bxtr_link/base
top_floorplan=$top_results/2_floorplan.odb
link_floorplan=$link_results/2_floorplan.odb
top_final=build/bxtr_top/results/ihp-sg13g2/bxtr_top/repair3/6_final.odb
link_final=build/bxtr_link/results/ihp-sg13g2/bxtr_link/repair2/6_final.odb
out=build/measure/area_report

while [ $# -gt 0 ]; do
  case $1 in
    --top-floorplan) top_floorplan=$2; shift ;;
    --link-floorplan) link_floorplan=$2; shift ;;
    --top-odb) top_final=$2; shift ;;
    --link-odb) link_final=$2; shift ;;
    --out) out=$2; shift ;;
    *) echo "area_report: unknown argument $1"; exit 2 ;;
  esac
  shift
done
for tool in openroad awk; do
  command -v $tool > /dev/null || { echo "area_report: FAIL, $tool not found"; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out/area_report.rpt"

failed=0
printf "%-10s %-10s %-34s %18s %-3s %-7s %-12s %s\n" level stage figure value unit limit status where > "$out/area_report.rpt"
for run in bxtr_link:floorplan:$link_floorplan bxtr_link:final:$link_final \
    bxtr_top:floorplan:$top_floorplan bxtr_top:final:$top_final; do
  level=${run%%:*}
  rest=${run#*:}
  stage=${rest%%:*}
  odb=${rest#*:}
  name=${level}_$stage
  if [ ! -f "$odb" ]; then
    echo "area_report: no database $odb for $name" | tee -a "$out/area_report.rpt"
    failed=1
    continue
  fi
  AREA_LEVEL=$level AREA_STAGE=$stage AREA_ODB=$odb AREA_REPORT=$out/$name.txt \
    AREA_LOGS=$(dirname "$odb" | sed 's|/results/|/logs/|') \
    openroad -exit -no_init -no_splash -threads 4 scripts/area_report.tcl > "$out/$name.log" 2>&1
  if [ ! -s "$out/$name.txt" ] || ! grep -q "^area report" "$out/$name.log"; then
    echo "area_report: $name gave no figures, see $out/$name.log" | tee -a "$out/area_report.rpt"
    failed=1
    continue
  fi
  awk -F '\t' -v odb="$odb" '
    NF != 9 || $1 != "figure" { print "unparsed line: " $0; bad = 1; next }
    { printf "%-10s %-10s %-34s %18s %-3s %-7s %-12s %s\n", $2, $3, $4, $5, $6, $7, $8, $9 }
    $8 == "miss" || $8 == "not measured" { bad = 1 }
    END { print "           " odb; exit bad }' "$out/$name.txt" >> "$out/area_report.rpt" || failed=1
done
if [ $failed -ne 0 ]; then
  echo "area report: FAIL" >> "$out/area_report.rpt"
else
  echo "area report: PASS" >> "$out/area_report.rpt"
fi
cat "$out/area_report.rpt"
echo "report: $out/area_report.rpt"
exit $failed
