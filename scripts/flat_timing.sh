#!/bin/sh
set -u
cd "$(dirname "$0")/.."
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"

top_netlist=build/signoff/bxtr_top/layout/final.v
link_netlist=build/signoff/bxtr_link/layout/final.v
top_spef=
link_spef=
top_odb=
link_odb=
out=build/measure/flat_timing
jobs=1
export_only=0

while [ $# -gt 0 ]; do
  case $1 in
    --top-netlist) top_netlist=$2; shift ;;
    --link-netlist) link_netlist=$2; shift ;;
    --top-spef) top_spef=$2; shift ;;
    --link-spef) link_spef=$2; shift ;;
    --top-odb) top_odb=$2; shift ;;
    --link-odb) link_odb=$2; shift ;;
    --out) out=$2; shift ;;
    --export-only) export_only=1 ;;
    -j) jobs=$2; shift ;;
    *) echo "flat_timing: unknown argument $1"; exit 2 ;;
  esac
  shift
done

for tool in openroad sta awk grep; do
  command -v $tool > /dev/null || { echo "flat_timing: FAIL, $tool not found"; exit 1; }
done
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out/flat_timing.rpt"
: > "$out/source.txt"

# A level given as a database is written out as a netlist, with parasitics
# estimated from its placement. The estimate holds one set of layer values,
# so both corners read the same file.
cat > "$out/export.tcl" <<'EOF'
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(EXPORT_ODB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
write_verilog $::env(EXPORT_NAME).v
estimate_parasitics -placement -spef_file $::env(EXPORT_NAME).spef
EOF
for level in top:$top_odb link:$link_odb; do
  name=${level%%:*}
  odb=${level#*:}
  [ -n "$odb" ] || continue
  if [ ! -f "$odb" ]; then
    echo "flat_timing: FAIL, no database $odb"
    exit 1
  fi
  EXPORT_ODB=$odb EXPORT_NAME=$out/placed_$name openroad -exit -no_init -no_splash -threads 4 \
    "$out/export.tcl" > "$out/export_$name.log" 2>&1
  if [ $? -ne 0 ] || [ ! -s "$out/placed_$name.v" ] || [ ! -s "$out/placed_$name.spef" ]; then
    echo "flat_timing: FAIL, export of $odb failed, see $out/export_$name.log"
    exit 1
  fi
  echo "bxtr_$name: parasitics estimated from the placement of $odb" | tee -a "$out/source.txt"
  if [ "$name" = top ]; then
    top_netlist=$out/placed_top.v
    top_spef=$out/placed_top.spef
  else
    link_netlist=$out/placed_link.v
    link_spef=$out/placed_link.spef
  fi
done
[ $export_only -eq 0 ] || exit 0

failed=0
for file in "$top_netlist" "$link_netlist"; do
  [ -f "$file" ] || { echo "flat_timing: no netlist $file"; failed=1; }
done
[ $failed -eq 0 ] || { echo "flat timing: FAIL"; exit 1; }

started=$(date +%s)
running=0
for run in func:slow:slow_1p08V_125C func:fast:fast_1p32V_m40C shift:slow:slow_1p08V_125C shift:fast:fast_1p32V_m40C; do
  mode=${run%%:*}
  rest=${run#*:}
  corner=${rest%%:*}
  rc_corner=${rest#*:}
  top=${top_spef:-build/signoff/bxtr_top/parasitics/$rc_corner.spef}
  link=${link_spef:-build/signoff/bxtr_link/parasitics/$rc_corner.spef}
  echo "$mode $corner: $top_netlist $top, $link_netlist $link" >> "$out/source.txt"
  if [ ! -f "$top" ] || [ ! -f "$link" ]; then
    echo "flat_timing: no parasitics for $mode $corner ($top, $link)"
    failed=1
    continue
  fi
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=constraints/bxtr_top_$mode.sdc \
    FLAT_REPORT=$out/${mode}_$corner.txt TOP_NETLIST=$top_netlist LINK_NETLIST=$link_netlist \
    TOP_SPEF=$top LINK_SPEF=$link \
    sta -exit -no_init -no_splash -threads 4 scripts/flat_timing.tcl > "$out/${mode}_$corner.log" 2>&1 &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait
    running=0
  fi
done
wait

# every session must give all its slacks, twelve in func and sixteen in shift
awk -v out="$out" -v seconds=$(($(date +%s) - started)) '
  BEGIN {
    split("func:slow func:fast shift:slow shift:fast", runs, " ")
    pairs = "clk_core:clk_port clk_port:clk_core clk_core:clk_stat clk_stat:clk_core clk_stat:exp_clk exp_clk:clk_stat"
    pairs = pairs " rx_wclk:clk_port clk_port:rx_wclk"
    count = split(pairs, pair, " ")
    # the word FIFO crossings, which have a hold check in shift only
    shift_only["rx_wclk:clk_port"] = 1
    shift_only["clk_port:rx_wclk"] = 1
    for (r = 1; r <= 4; r++) {
      split(runs[r], part, ":")
      file = out "/" part[1] "_" part[2] ".txt"
      while ((getline line < file) > 0) {
        n = split(line, word, " ")
        if (n != 9 || word[1] != "pair" || word[2] != part[1] || word[3] != part[2] ||
            (word[7] != "none" && word[7] !~ /^-?[0-9]+\.[0-9]+$/)) {
          print "unparsed line in " file ": " line
          bad++
          continue
        }
        key = word[4] ":" word[5] ":" word[6]
        slack[runs[r], key] = word[7]
      }
      close(file)
    }
    printf "%-20s %-6s %10s %10s %10s %10s\n", "pair", "check", "func/slow", "func/fast", "shift/slow", "shift/fast"
    for (p = 1; p <= count; p++) {
      split(pair[p], clocks, ":")
      for (c = 1; c <= 2; c++) {
        check = c == 1 ? "setup" : "hold"
        key = pair[p] ":" check
        row = sprintf("%-20s %-6s", clocks[1] " > " clocks[2], check)
        for (r = 1; r <= 4; r++) {
          if (pair[p] in shift_only && runs[r] !~ /^shift:/) {
            row = row sprintf(" %10s", "-")
            continue
          }
          value = (runs[r], key) in slack ? slack[runs[r], key] : "missing"
          if (value == "missing" || value == "none" || value + 0 < 0) misses++
          row = row sprintf(" %10s", value)
        }
        print row
      }
    }
    printf "sessions: %d s\n", seconds
    if (bad + misses) {
      printf "flat timing: FAIL, %d slacks negative, without a path or missing, %d lines unparsed\n", misses, bad
      exit 1
    }
    print "flat timing: PASS"
  }' > "$out/table.txt"
status=$?
cat "$out/source.txt" "$out/table.txt" > "$out/flat_timing.rpt"
for file in "$out"/func_*.txt "$out"/shift_*.txt; do
  [ -f "$file" ] && grep '^pair' "$file" >> "$out/flat_timing.rpt"
done
cat "$out/source.txt" "$out/table.txt"
echo "report: $out/flat_timing.rpt"
if [ $status -ne 0 ] || [ $failed -ne 0 ]; then
  exit 1
fi
