#!/bin/sh
# Four-state simulation of bxtr_top in Icarus from an unknown start.
#   scripts/fourstate/run.sh rtl
#   scripts/fourstate/run.sh TOP_NETLIST LINK_NETLIST
set -eu
cd "$(dirname "$0")/../.."
script=scripts/fourstate
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "fourstate: FAIL $*"
  exit 1
}

for tool in iverilog vvp awk timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed signals of the kit's timing checks undriven
version=$(iverilog -V 2>&1 | head -n 1)
printf '%s' "$version" | grep -q -E 'version (1[3-9]|[2-9][0-9])\.' ||
  fail "Icarus Verilog 13 or later is needed, found: $version"

cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
srams=""
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  srams="$srams $kit/sg13g2_sram/verilog/$macro.v"
done
for file in $cells $srams; do
  [ -s "$file" ] || fail "kit model $file is missing"
done

# sources
if [ "$#" -eq 1 ] && [ "$1" = rtl ]; then
  name=rtl
  work=build/fourstate/$name
  mkdir -p "$work"
  sources="rtl/bxtr_pkg.sv $(ls rtl/*.sv | grep -v '/bxtr_pkg\.sv$')"
elif [ "$#" -eq 2 ]; then
  for file in "$1" "$2"; do
    [ -s "$file" ] || fail "netlist $file is missing"
  done
  name=$(printf '%s' "$1" | sed 's|^.*/\([^/]*\)/results/.*/|\1_|; s|^.*/||; s|\.[a-z]*$||')
  work=build/fourstate/$name
  mkdir -p "$work"

  # Every storage cell becomes its delayed twin from delayed_cells.v. The two
  # divider flops keep the kit cell, so the divided clocks rise ahead of any
  # clk_core data, as they do in the RTL.
  wrapped=$(sed -n 's/^module \(sg13g2_[a-z0-9_]*\)_q .*/\1/p' $script/delayed_cells.v | tr '\n' ' ')
  sources=""
  for pair in "top:$1" "link:$2"; do
    level=${pair%%:*}
    netlist=${pair#*:}
    keep=""
    [ "$level" = top ] && keep='u_clkgen[.](port|stat)_phase[$]'
    awk -v wrapped="$wrapped" -v keep="$keep" -v report="$work/${level}_cells.txt" \
      -f $script/delayed_cells.awk "$netlist" > "$work/$level.v"
    sources="$sources $work/$level.v"
  done
  if grep -h '^unwrapped' "$work/top_cells.txt" "$work/link_cells.txt"; then
    fail "storage cells without a delayed twin"
  fi
  [ "$(grep -c '^kept' "$work/top_cells.txt")" -eq 2 ] ||
    fail "the two divider flops u_clkgen.port_phase and u_clkgen.stat_phase are not in $1"
  sources="$sources $script/delayed_cells.v"
else
  fail "usage: $0 rtl | $0 TOP_NETLIST LINK_NETLIST"
fi

# build and run
log=$work/sim.log
echo "fourstate: $name in $work"
start=$(date +%s)
iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$work/sim.vvp" -s bxtr_fourstate_tb \
  $script/bxtr_fourstate_tb.sv $sources $cells $srams > "$work/compile.log" 2>&1 || {
  grep -v -E 'sorry: (ifnone|constant selects)' "$work/compile.log" | tail -20
  fail "$name does not compile, see $work/compile.log"
}
status=0
timeout 1800 vvp -n "$work/sim.vvp" > "$log" 2>&1 || status=$?
grep '^FOURSTATE' "$log" || true
echo "fourstate: $name ran in $(( $(date +%s) - start )) s"

if [ "$status" -ne 0 ]; then
  fail "$name: vvp exit status $status, see $log"
fi
if grep -q 'FOURSTATE FAIL' "$log" || ! grep -q '^FOURSTATE PASS$' "$log"; then
  fail "$name, see $log"
fi
echo "fourstate: PASS $name"
