#!/bin/sh
set -u
cd "$(dirname "$0")"
here=$PWD
work=${EQUIV_WORK:-/tmp/bxtr-equiv}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl=../../rtl

fail() {
  echo "equiv: FAIL $*"
  exit 1
}

for tool in yosys sby yosys-abc yosys-smtbmc z3 iverilog vvp timeout diff; do
  command -v $tool > /dev/null || fail "$tool not found"
done

srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
for file in $srams; do
  [ -s "$file" ] || fail "kit model $file is missing"
done

rm -rf "$work"
mkdir -p "$work" || fail "cannot make $work"
cases=0
expected=0
misses=""

report() {
  kind=$1
  verdict=$2
  name=$3
  text=$4
  seconds=$5
  printf '%-9s %-8s %-32s %s (%d s)\n' "$verdict" "$kind" "$name" "$text" "$seconds"
  cases=$((cases + 1))
  case "$kind:$verdict" in
    proof:PASS | negative:FAIL | differs:FAIL | witness:FAIL) expected=$((expected + 1)) ;;
    *) misses="$misses $name" ;;
  esac
}

# one sby task, whose proof must pass and whose negative case must fail
task() {
  file=$1
  name=$2
  kind=$3
  start=$(date +%s)
  log=$work/$name.log
  sby -f -d "$work/$name" "$file.sby" "$name" > "$log" 2>&1
  result=$(grep -o 'DONE ([A-Z]*, rc=[0-9]*)' "$log" | tail -n 1)
  case "$result" in
    *PASS*) verdict=PASS ;;
    *FAIL*) verdict=FAIL ;;
    *) verdict=UNDECIDED ;;
  esac
  engine=$(grep -E 'summary: +(failed assertion|engine_0 \()' "$log" | sed 's/^.*summary: *//' | tail -n 1)
  report "$kind" "$verdict" "$file $name" "${result:-no result}: ${engine:-see $log}" $(( $(date +%s) - start ))
}

# the context engine with the mutated home vector, against the original, on a full table
witness() {
  start=$(date +%s)
  dir=$work/ctx_full_table
  mkdir -p "$dir"
  yosys -q -l "$dir/mutant.log" -p "read_slang $rtl/bxtr_ctx_home.sv --top bxtr_ctx_home --ignore-assertions; \
    rename bxtr_ctx_home bxtr_ctx_home_mutant; script ctx_home_target.ys; \
    mutate -mode const1 -module bxtr_ctx_home_mutant -cell group_any_15_0 -port A -portbit 8; \
    bwmuxmap; rename bxtr_ctx_home_mutant bxtr_ctx_home; write_verilog -noattr $dir/bxtr_ctx_home_mutant.v" > /dev/null 2>&1 ||
    fail "the mutant of bxtr_ctx_home was not built, see $dir/mutant.log"
  ctx="$rtl/bxtr_ctx.sv $rtl/bxtr_ctx_desc.sv $rtl/bxtr_ctx_free.sv $rtl/bxtr_ctx_init.sv $rtl/bxtr_ctx_queue.sv"
  ctx="$ctx $rtl/bxtr_ctx_sweep.sv $rtl/bxtr_ctx_tick.sv $rtl/bxtr_sram_1p512x64.sv"
  for build in original mutant; do
    home=$rtl/bxtr_ctx_home.sv
    [ "$build" = mutant ] && home=$dir/bxtr_ctx_home_mutant.v
    iverilog -g2012 -gno-assertions -DFUNCTIONAL -o "$dir/$build.vvp" -s ctx_full_table_tb \
      $rtl/bxtr_pkg.sv ctx_full_table_tb.sv $ctx $home $srams > "$dir/$build.compile.log" 2>&1 ||
      fail "the $build context engine does not compile, see $dir/$build.compile.log"
    timeout 300 vvp -n "$dir/$build.vvp" > "$dir/$build.log" 2>&1 ||
      fail "the $build context engine did not finish, see $dir/$build.log"
    grep -q '^after the extra exchange' "$dir/$build.log" || fail "the $build run stopped early, see $dir/$build.log"
  done
  if diff "$dir/original.log" "$dir/mutant.log" > "$dir/difference.txt"; then
    report witness PASS "ctx_full_table" "the two builds agree" $(( $(date +%s) - start ))
  else
    original=$(grep '^<' "$dir/difference.txt" | head -n 1 | cut -c3-)
    mutant=$(grep '^>' "$dir/difference.txt" | head -n 1 | cut -c3-)
    report witness FAIL "ctx_full_table" "first difference: original '$original', mutant '$mutant'" $(( $(date +%s) - start ))
  fi
}

# the free list's mutant, written from the RTL: the pop branch leaves second_valid as it is
free_task() {
  name=$1
  kind=$2
  src=$work/ctx_free_src
  if [ ! -d "$src" ]; then
    mkdir -p "$src" || fail "cannot make $src"
    cp $rtl/bxtr_pkg.sv $rtl/bxtr_ctx_free.sv ctx_free_equiv.sv ctx_free.sby "$src/" || fail "cannot copy the free list's files"
    sed -e 's/^module bxtr_ctx_free$/module bxtr_ctx_free_mutant/' \
      -e '/^    end else if (pop) begin$/,/^    end else if (push) begin$/{/^      second_valid   <= 1.b0;$/d}' \
      $rtl/bxtr_ctx_free.sv > "$src/bxtr_ctx_free_mutant.sv"
    changed=$(diff $rtl/bxtr_ctx_free.sv "$src/bxtr_ctx_free_mutant.sv" | grep -c '^[<>]')
    [ "$changed" = 3 ] || fail "the free list's mutant changes $changed lines instead of the module name and one assignment"
  fi
  cd "$src" || fail "cannot enter $src"
  task ctx_free "$name" "$kind"
  cd "$here" || fail "cannot return to $here"
}

task word_fifo lemmas proof
task word_fifo clock_gate proof
task word_fifo clock_gate_enable negative
task ctx_home group_any differs
task ctx_home group_any_nonempty proof
task ctx_home group_any_low negative
task ctx_home group_any_netlist proof
task ctx_home group_any_netlist_low negative
free_task proof proof
free_task pop_in_refill negative
task ctx_event rules proof
task ctx_event spacing_five negative
task stat_fifo room proof
task stat_fifo spacing_three negative
witness

echo "equiv: $expected of $cases cases as expected, logs in $work"
if [ -n "$misses" ]; then
  echo "equiv: not as expected:$misses"
  exit 1
fi
