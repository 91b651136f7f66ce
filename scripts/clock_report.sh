#!/bin/sh
set -u
cd "$(dirname "$0")/.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"

top_netlist=build/signoff/bxtr_top/layout/final.v
link_netlist=build/signoff/bxtr_link/layout/final.v
link_odb=
top_spef=
link_spef=
top_odb=
levels="bxtr_link bxtr_top"
out=build/measure/clock_report
jobs=1

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift ;;
    --link-netlist) link_netlist=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --link-spef) link_spef=$2; shift ;;
    --top-odb) top_odb=$2; shift ;;
    --link-odb) link_odb=$2; shift ;;
    --level) levels=$2; shift ;;
    --out) out=$2; shift ;;
    -j) jobs=$2; shift ;;
    *) echo "clock_report: unknown argument $1"; exit 2 ;;
  esac
  shift
done

for tool in openroad sta awk grep; do
  command -v $tool > /dev/null || { echo "clock_report: FAIL, $tool not found"; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out/clock_report.rpt"
: > "$out/source.txt"

# A top given as a database is written out as a netlist with parasitics
# estimated from its placement, by the flat timing script.
case " $levels " in
  *" bxtr_top "*)
    if [ -n "$top_odb" ]; then
      scripts/flat_timing.sh --top-odb "$top_odb" --out "$out/placed" --export-only > "$out/export.log" 2>&1 || {
        cat "$out/export.log"
        echo "clock report: FAIL"
        exit 1
      }
      cat "$out/placed/source.txt" >> "$out/source.txt"
      top_netlist=$out/placed/placed_top.v
      top_spef=$out/placed/placed_top.spef
    fi ;;
esac

failed=0
started=$(date +%s)
running=0
for level in $levels; do
  for run in func:slow:slow_1p08V_125C func:fast:fast_1p32V_m40C shift:slow:slow_1p08V_125C shift:fast:fast_1p32V_m40C; do
    mode=${run%%:*}
    rest=${run#*:}
    corner=${rest%%:*}
    rc_corner=${rest#*:}
    name=${level}_${mode}_$corner
    link=${link_spef:-build/signoff/bxtr_link/parasitics/$rc_corner.spef}
    if [ "$level" = bxtr_link ]; then
      if [ -n "$link_odb" ]; then
        echo "$name: $link_odb, parasitics estimated from the placement" >> "$out/source.txt"
        files=$link_odb
        link=
        timer=openroad
      else
        echo "$name: $link_netlist $link" >> "$out/source.txt"
        files="$link_netlist $link"
        timer=sta
      fi
      for file in $files; do
        [ -f "$file" ] || { echo "clock_report: no file $file for $name"; failed=1; continue 2; }
      done
      CLOCK_LEVEL=$level CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_SDC=constraints/bxtr_link_$mode.sdc \
        CLOCK_ODB=$link_odb LINK_NETLIST=$link_netlist LINK_SPEF=$link CLOCK_REPORT=$out/$name.txt \
        $timer -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl > "$out/$name.log" 2>&1 &
    elif [ "$level" = bxtr_top ]; then
      top=${top_spef:-build/signoff/bxtr_top/parasitics/$rc_corner.spef}
      echo "$name: $top_netlist $top, $link_netlist $link" >> "$out/source.txt"
      for file in "$top_netlist" "$link_netlist" "$top" "$link"; do
        [ -f "$file" ] || { echo "clock_report: no file $file for $name"; failed=1; continue 2; }
      done
      CLOCK_LEVEL=$level CLOCK_MODE=$mode CLOCK_CORNER=$corner CLOCK_SDC=constraints/bxtr_top_$mode.sdc \
        TOP_NETLIST=$top_netlist LINK_NETLIST=$link_netlist TOP_SPEF=$top LINK_SPEF=$link \
        CLOCK_ODB= CLOCK_REPORT=$out/$name.txt \
        sta -exit -no_init -no_splash -threads 4 scripts/clock_report.tcl > "$out/$name.log" 2>&1 &
    else
      echo "clock_report: unknown level $level"
      exit 2
    fi
    running=$((running + 1))
    if [ $running -ge "$jobs" ]; then
      wait
      running=0
    fi
  done
done
wait

# one table over all sessions; a session without its report is a failure
{
  cat "$out/source.txt"
  printf "%-10s %-6s %-5s %-38s %8s %6s %-12s %s\n" level mode corner figure ns limit status where
} > "$out/clock_report.rpt"
for level in $levels; do
  for run in func_slow func_fast shift_slow shift_fast; do
    file=$out/${level}_$run.txt
    if [ ! -s "$file" ]; then
      echo "clock_report: ${level}_$run gave no figures, see $out/${level}_$run.log" >> "$out/clock_report.rpt"
      failed=1
      continue
    fi
    awk -F '\t' '
      NF != 9 || $1 != "figure" { print "unparsed line: " $0; bad = 1; next }
      { printf "%-10s %-6s %-5s %-38s %8s %6s %-12s %s\n", $2, $3, $4, $5, $6, $7, $8, $9 }
      $8 != "met" && $8 != "no limit" { bad = 1 }
      END { exit bad }' "$file" >> "$out/clock_report.rpt" || failed=1
    grep -q "every figure met" "$out/${level}_$run.log" || failed=1
  done
done
echo "sessions: $(($(date +%s) - started)) s" >> "$out/clock_report.rpt"
if [ $failed -ne 0 ]; then
  echo "clock report: FAIL" >> "$out/clock_report.rpt"
else
  echo "clock report: PASS" >> "$out/clock_report.rpt"
fi
cut -c1-160 "$out/clock_report.rpt"
echo "report: $out/clock_report.rpt"
exit $failed
