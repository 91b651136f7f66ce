#!/bin/sh
# Synthesis and the flow through global placement of bxtr_link, then the
# checks that stop a landing: an unconstrained endpoint or a constraint that
# matches nothing in either mode, an illegal macro or pin plan, and an
# unconnected supply. Run from the repository root.
set -eu
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
export FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}"
export PDK_ROOT="${PDK_ROOT:-/opt/pdk}"

results=build/bxtr_link/results/ihp-sg13g2/bxtr_link/base
logs=build/bxtr_link/ci
mkdir -p "$logs"

# flow
make link-place

# constraints, read as sign-off reads them and as the flow does
cat > "$logs/constraints.tcl" <<'EOF'
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty ${sram}_slow_1p08V_125C.lib
read_db $::env(CHECK_ODB)
source $::env(CHECK_SDC)
check_setup -verbose
EOF
failed=0
for run in func:flow func:signoff shift:signoff; do
  mode=${run%%:*}
  log="$logs/constraints_${mode}_${run##*:}.log"
  if [ "${run##*:}" = signoff ]; then
    export SIGNOFF_MODE=$mode
  else
    unset SIGNOFF_MODE || true
  fi
  CHECK_ODB=$results/3_3_place_gp.odb CHECK_SDC=constraints/bxtr_link_$mode.sdc \
    openroad -exit -no_init "$logs/constraints.tcl" > "$log" 2>&1 || failed=1
  # STA warnings while reading name objects that match nothing, and
  # check_setup warns of unconstrained endpoints and missing delays
  if grep -E '^\[(WARNING|ERROR) STA|^Warning: There (is|are)|^Error' "$log"; then
    echo "constraints: $run fails, see $log"
    failed=1
  fi
done
unset SIGNOFF_MODE || true

# supplies: the grid reaches every macro pin, and every cell pin is on its net
cat > "$logs/grid.tcl" <<'EOF'
read_db $::env(CHECK_ODB)
foreach net {VDD VSS} {
  check_power_grid -net $net
}
EOF
cat > "$logs/supplies.tcl" <<'EOF'
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      puts "unconnected supply [$inst getName]/[[$iterm getMTerm] getName]"
      incr open
    }
  }
}
if {$open} {
  error "$open supply pins are not on a supply net of their kind"
}
EOF
# cells are legalized only after global placement, so the grid is traced
# on the floorplan and the cell pins on the placed database
for run in grid:2_floorplan supplies:3_3_place_gp; do
  check=${run%%:*}
  CHECK_ODB=$results/${run##*:}.odb openroad -exit -no_init "$logs/$check.tcl" \
    > "$logs/$check.log" 2>&1 || {
    tail -5 "$logs/$check.log"
    echo "supplies: $check fails, see $logs/$check.log"
    failed=1
  }
done

# macros, pins, utilization and scan chains
openroad -exit -no_init scripts/check_floorplan.tcl > "$logs/floorplan.log" 2>&1 || {
  grep -E '^MISS|^Error' "$logs/floorplan.log" || true
  echo "floorplan: fail, see $logs/floorplan.log"
  failed=1
}

if [ "$failed" -ne 0 ]; then
  echo "ci_link_place: FAIL"
  exit 1
fi
echo "ci_link_place: PASS"
