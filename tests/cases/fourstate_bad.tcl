# The synthesized top with the divider flops cleared by the rst_n pin, which
# cuts a clk_port or clk_stat phase short when the reset falls while that
# clock is high. The four-state simulation must fail on it.
#   tclsh tests/cases/fourstate_bad.tcl
#   scripts/fourstate/run.sh build/fourstate/fourstate_bad.v \
#     build/bxtr_link/results/ihp-sg13g2/bxtr_link/base/1_2_yosys.v
set root [file normalize [file dirname [info script]]/../..]
set source $root/build/bxtr_top/results/ihp-sg13g2/bxtr_top/base/1_2_yosys.v
set target $root/build/fourstate/fourstate_bad.v

set channel [open $source]
set netlist [read $channel]
close $channel

set changed 0
foreach phase {port_phase stat_phase} {
  set pattern "(\\\\u_clkgen\\.${phase}\\S*\\s+\\(\[^;\]*?\\.RESET_B\\()\[^)\]*(\\))"
  incr changed [regsub $pattern $netlist {\1rst_n\2} netlist]
}
if {$changed != 2} {
  error "found $changed of the two divider flops in $source"
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel $netlist
close $channel
puts "wrote $target"
