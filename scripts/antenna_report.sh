#!/bin/sh
# The kit's antenna deck made stricter and run on each level's final GDS,
# with the metal and gates inside the SRAMs and the partitions.
#
# The kit's deck counts a gate as protected when any diffusion lies on its
# net, even one that only a higher metal joins. The copy made here (in the
# output folder, from the kit's deck at run time) counts a diode or driver
# on each layer only where the metal up to that layer joins it, so a gate
# that the lower metals leave alone takes the wire of those layers.
# Cumulative metal ratios (Ant.b) up to 220 stand against the limit of 200;
# a higher one, or an item of any other rule, is a miss. Each gate over a
# ratio is named by the instance under it in the level's database.
#
# scripts/antenna_report.sh [--top-gds F] [--link-gds F] [--top-odb F]
#   [--link-odb F] [--levels "bxtr_link bxtr_top"] [--out DIR]
#   [--threads N] [--timeout S]
set -u
cd "$(dirname "$0")/.."

top_gds=build/bxtr_top/results/ihp-sg13g2/bxtr_top/repair3/6_final.gds
link_gds=build/bxtr_link/results/ihp-sg13g2/bxtr_link/repair2/6_final.gds
top_odb=build/bxtr_top/results/ihp-sg13g2/bxtr_top/repair3/6_final.odb
link_odb=build/bxtr_link/results/ihp-sg13g2/bxtr_link/repair2/6_final.odb
levels="bxtr_link bxtr_top"
out=build/measure/antenna_report
threads=4
timeout=5400

while [ $# -gt 0 ]; do
  case $1 in
    --top-gds) top_gds=$2; shift ;;
    --link-gds) link_gds=$2; shift ;;
    --top-odb) top_odb=$2; shift ;;
    --link-odb) link_odb=$2; shift ;;
    --levels) levels=$2; shift ;;
    --out) out=$2; shift ;;
    --threads) threads=$2; shift ;;
    --timeout) timeout=$2; shift ;;
    *) echo "antenna_report: unknown argument $1"; exit 2 ;;
  esac
  shift
done
for tool in klayout openroad python3 timeout sed; do
  command -v $tool > /dev/null || { echo "antenna_report: FAIL, $tool not found"; exit 1; }
done
deck_dir=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$deck_dir/antenna.drc" ] || { echo "antenna_report: FAIL, no $deck_dir/antenna.drc"; exit 1; }
mkdir -p "$out"
# KLayout takes the report's path relative to the GDS's folder
out=$(cd "$out" && pwd)
rm -f "$out"/*.tsv "$out"/*.log "$out"/*.lyrdb "$out/antenna_report.rpt"

# the stricter copy: each layer's ratio is 0 where a diffusion joins the
# gate's net up to that layer, and the deck's own diode flag is dropped
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
changed=$(diff "$deck_dir/antenna.drc" "$out/strict.drc" | grep -c '^>')
if [ "$changed" -ne 4 ]; then
  echo "antenna_report: FAIL, the kit's deck changed: $changed lines of 4 edited" | tee "$out/antenna_report.rpt"
  exit 1
fi

failed=0
for level in $levels; do
  case $level in
    bxtr_link) gds=$link_gds; odb=$link_odb; link= ;;
    bxtr_top) gds=$top_gds; odb=$top_odb; link=$link_odb ;;
    *) echo "antenna_report: unknown level $level"; exit 2 ;;
  esac
  if [ ! -f "$gds" ]; then
    echo "antenna_report: no GDS $gds for $level" | tee -a "$out/antenna_report.rpt"
    failed=1
    continue
  fi
  gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
  timeout "$timeout" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell=$level \
    -rd report="$out/$level.lyrdb" -rd threads=$threads > "$out/$level.log" 2>&1
  status=$?
  if [ $status -ne 0 ] || [ ! -s "$out/$level.lyrdb" ] || ! grep -q "Executing rule Ant.i" "$out/$level.log"; then
    echo "antenna_report: the deck did not end on $level (status $status), see $out/$level.log" | tee -a "$out/antenna_report.rpt"
    failed=1
    continue
  fi
  python3 scripts/antenna_report.py "$out/$level.lyrdb" $level "$out/$level.tsv" >> "$out/antenna_report.rpt" || failed=1
  [ -f "$out/$level.tsv" ] || { failed=1; continue; }
  if [ -s "$out/$level.tsv" ]; then
    if [ ! -f "$odb" ] || { [ -n "$link" ] && [ ! -f "$link" ]; }; then
      echo "antenna_report: no database $odb $link to name the gates of $level" | tee -a "$out/antenna_report.rpt"
      failed=1
      continue
    fi
    ANTENNA_TSV=$out/$level.tsv ANTENNA_ODB=$odb ANTENNA_LINK_ODB=$link ANTENNA_OUT=$out/${level}_named.tsv \
      openroad -exit -no_init -no_splash -threads 2 scripts/antenna_locate.tcl > "$out/${level}_locate.log" 2>&1
    if ! grep -q "^antenna_locate: [0-9]* rows" "$out/${level}_locate.log"; then
      echo "antenna_report: the gates of $level were not named, see $out/${level}_locate.log" | tee -a "$out/antenna_report.rpt"
      failed=1
      continue
    fi
    awk -F '\t' '{ printf "  %-6s %-10s %6s %-7s %-6s %s\n", $2, $3, $4, "/" $5, $6, $9 }' \
      "$out/${level}_named.tsv" >> "$out/antenna_report.rpt"
  fi
done
if [ $failed -ne 0 ]; then
  echo "antenna report: FAIL" >> "$out/antenna_report.rpt"
else
  echo "antenna report: PASS" >> "$out/antenna_report.rpt"
fi
cat "$out/antenna_report.rpt"
exit $failed
