#!/bin/bash
# Synthesis of the top for the landing checks, with the partition as a black
# box read from its RTL, since its views exist only after it is routed.
set -euo pipefail
cd "$(dirname "$0")/.."
export TMPDIR=/tmp
work=$PWD/build/ci/top
# the partition's own SRAM takes the place of its view, so that Yosys reads
# it as a black box inside the partition's RTL
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
files="$PWD/rtl/bxtr_pkg.sv $(ls $PWD/rtl/*.sv | grep -v '/bxtr_pkg.sv$' | tr '\n' ' ')"
make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/bxtr_top/config.mk" \
  WORK_HOME="$work" VERILOG_FILES="$files" SYNTH_BLACKBOXES=bxtr_link \
  LINK_LEF= LINK_GDS= LINK_SLOW_LIB=${sram}_slow_1p08V_125C.lib \
  LINK_FAST_LIB=${sram}_fast_1p32V_m55C.lib LINK_TYP_LIB=${sram}_typ_1p20V_25C.lib \
  $work/results/ihp-sg13g2/bxtr_top/base/1_2_yosys.v

# The black box keeps its RTL parameter, which the timer can't read. It is
# the default value, so the override is dropped.
netlist=$work/results/ihp-sg13g2/bxtr_top/base/1_2_yosys.v
python3 - "$netlist" "$work/bxtr_top_synth.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'bxtr_link #\(\s*\.FILTERS\([^)]*\)\s*\) (u_link\d) \(', r'bxtr_link \1 (', text)
if count != 4:
    sys.exit(f"expected 4 partition instances with FILTERS, found {count}")
open(sys.argv[2], 'w').write(text)
PY
