#!/bin/sh
# Flushes a pattern through every scan chain of a stitched netlist in the
# shift mode, in Icarus, and compares each chain with its traced length.
#   scripts/scanshift/run.sh LINK_NETLIST
#   scripts/scanshift/run.sh TOP_NETLIST LINK_NETLIST
# A netlist may be given as an OpenROAD database (.odb).
set -eu
cd "$(dirname "$0")/../.."
script=scripts/scanshift
delayed=scripts/fourstate
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
  echo "scanshift: FAIL $*"
  exit 1
}

for tool in iverilog vvp yosys tclsh awk timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done

# Icarus 12 leaves the delayed signals of the kit's timing checks undriven
version=$(iverilog -V 2>&1 | head -n 1)
printf '%s' "$version" | grep -q -E 'version (1[3-9]|[2-9][0-9])\.' ||
  fail "Icarus Verilog 13 or later is needed, found: $version"

case $# in
  1)
    level=link
    link=$1
    top=""
    ;;
  2)
    level=top
    top=$1
    link=$2
    ;;
  *)
    fail "usage: $0 LINK_NETLIST | $0 TOP_NETLIST LINK_NETLIST"
    ;;
esac
for file in $top $link; do
  [ -s "$file" ] || fail "netlist $file is missing"
done

first=${top:-$link}
name=$(printf '%s' "$first" | sed 's|^.*/\([^/]*\)/results/.*/|\1_|; s|^.*/||; s|\.[a-z]*$||')
work=build/scanshift/$name
mkdir -p "$work"
echo "scanshift: $name in $work"
start=$(date +%s)

# netlists, written from a database where one is given
verilog() {
  netlist=$1
  case $1 in
    *.odb)
      command -v openroad > /dev/null || fail "openroad not found"
      netlist=$work/$2_stitched.v
      rm -f "$netlist"
      ODB=$1 OUT=$netlist openroad -exit -no_init -threads 1 $script/write_netlist.tcl \
        > "$work/$2_write.log" 2>&1 || fail "openroad cannot write Verilog from $1, see $work/$2_write.log"
      [ -s "$netlist" ] || fail "openroad wrote no netlist from $1"
      ;;
  esac
}
verilog "$link" link
link_v=$netlist
top_v=""
if [ "$level" = top ]; then
  verilog "$top" top
  top_v=$netlist
fi

# chains by tracing
stdlib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_libs="read_liberty -lib $stdlib"
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist; do
  read_libs="$read_libs; read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
done
yosys -q -p "$read_libs; read_verilog $link_v; hierarchy -top bxtr_link; write_blif -conn -cname $work/link.blif" \
  > "$work/link_blif.log" 2>&1 || fail "yosys cannot read $link_v, see $work/link_blif.log"
if [ "$level" = top ]; then
  yosys -q -p "$read_libs; read_verilog -lib $link_v; read_verilog $top_v; hierarchy -top bxtr_top; write_blif -conn -cname $work/top.blif" \
    > "$work/top_blif.log" 2>&1 || fail "yosys cannot read $top_v, see $work/top_blif.log"
fi
rm -f "$work/lengths.txt"
tclsh $script/trace.tcl "$work/lengths.txt" "$work/link.blif" ${top_v:+"$work/top.blif"} \
  > "$work/trace.log" 2>&1 || true
cat "$work/trace.log"
chains=3
[ "$level" = top ] && chains=16
[ -s "$work/lengths.txt" ] && [ "$(wc -l < "$work/lengths.txt")" -eq $chains ] ||
  fail "$name: tracing gave no length for each of the $chains chains, see $work/trace.log"

# storage cells get a delayed Q, as in the four-state simulation
wrapped=$(sed -n 's/^module \(sg13g2_[a-z0-9_]*\)_q .*/\1/p' $delayed/delayed_cells.v | tr '\n' ' ')
sources=""
for netlist in $top_v $link_v; do
  out=$work/$(basename "$netlist" .v)_delayed.v
  awk -v wrapped="$wrapped" -v keep="" -v report="$out.cells" -f $delayed/delayed_cells.awk \
    "$netlist" > "$out"
  if grep '^unwrapped' "$out.cells"; then
    fail "storage cells without a delayed twin in $netlist"
  fi
  sources="$sources $out"
done

# build and run
cells="$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
srams=""
for macro in RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist \
  RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_core_behavioral_bm_bist \
  RM_IHPSG13_2P_core_behavioral_bm_bist_ideal; do
  srams="$srams $kit/sg13g2_sram/verilog/$macro.v"
done
define=""
[ "$level" = link ] && define=-DLINK
iverilog -g2012 -gno-assertions -DFUNCTIONAL $define -o "$work/sim.vvp" -s bxtr_scanshift_tb \
  $script/bxtr_scanshift_tb.sv $sources $delayed/delayed_cells.v $cells $srams \
  > "$work/compile.log" 2>&1 || {
  grep -v -E 'sorry: (ifnone|constant selects)' "$work/compile.log" | tail -20
  fail "$name does not compile, see $work/compile.log"
}
status=0
timeout 3600 vvp -n "$work/sim.vvp" +lengths="$work/lengths.txt" > "$work/sim.log" 2>&1 || status=$?
grep '^SCANSHIFT' "$work/sim.log" || true
echo "scanshift: $name ran in $(( $(date +%s) - start )) s"

[ "$status" -eq 0 ] || fail "$name: vvp exit status $status, see $work/sim.log"
faults=""
grep -q 'FAIL' "$work/trace.log" && faults="tracing"
if grep -q 'SCANSHIFT FAIL' "$work/sim.log" || ! grep -q '^SCANSHIFT PASS$' "$work/sim.log"; then
  faults="${faults:+$faults and }simulation"
fi
[ -z "$faults" ] || fail "$name: faults found by $faults, see $work/trace.log and $work/sim.log"
echo "scanshift: PASS $name"
