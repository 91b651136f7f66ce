set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
suppress_msg 1010
set link_instances {u_link0 u_link1 u_link2 u_link3}

# libraries of the corner
set kit_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set views [dict create \
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C} \
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}]
lassign [dict get $views $corner] cell_view sram_view
read_liberty $kit_lib/$cell_view.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_view.lib
}

# netlists of both levels
read_verilog $::env(LINK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design bxtr_top

# Each file is read with its own divider, since sign-off's extraction writes
# '|' where a flat name holds a slash.
proc read_parasitics {} {
  foreach {path file} [list {} $::env(TOP_SPEF) {*}[concat {*}[lmap instance $::link_instances {list $instance $::env(LINK_SPEF)}]]] {
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    if {$path eq ""} {
      read_spef $file
    } else {
      read_spef -path $path $file
    }
    sta::set_path_divider /
  }
}
read_parasitics

# constraints of the mode, read as the flow reads them once the tree is built
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $cell_view
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# A load set by the SDC reaches the reduced nets only once they are read again.
read_parasitics

# a driver with loads and no parasitics would be timed as an ideal wire
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set unannotated [sta::redirect_string_end]
set bare 0
foreach name [lrange [split $unannotated "\n"] 1 end] {
  set name [string trim $name]
  if {$name eq "" || [string match Found* $name]} continue
  set object [get_pins -quiet $name]
  if {$object eq ""} { set object [get_ports -quiet $name] }
  foreach pin [sta::get_port_pins_error pins $object] {
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr bare; puts "no parasitics: $name"; break }
    }
    $edges finish
  }
}
if {$bare} { error "$bare loaded nets have no parasitics" }

# In the shift mode every clock is clk_core behind the test clock muxes.
# Each mux output gets a copy of clk_core under its functional name, which
# keeps every edge and latency but marks the registers of each tree. The
# copies do not stop clk_core, so paths from clk_core start at the clock
# pins of its own tree and paths to it end at its own registers.
set core_registers {}
if {$mode eq "shift"} {
  set sdc_text [read [open $::env(FLAT_SDC)]]
  foreach check {setup hold} {
    if {![regexp "set_clock_uncertainty -$check (\\S+) \\\[get_clocks clk_core\\\]" $sdc_text -> uncertainty($check)]} {
      error "the SDC sets no $check uncertainty on clk_core"
    }
  }
  set other {}
  foreach {name mux} {clk_port u_port_mux clk_stat u_stat_mux rx_wclk u_rx_mux hclk u_hclk_mux} {
    create_generated_clock -name $name -source [get_ports clk_core] -divide_by 1 -combinational \
      [get_pins u_clkgen.$mux.u_mux/X]
    set_clock_uncertainty -setup $uncertainty(setup) [get_clocks $name]
    set_clock_uncertainty -hold $uncertainty(hold) [get_clocks $name]
    set_propagated_clock [get_clocks $name]
    foreach pin [all_registers -rise_clock [get_clocks $name] -clock_pins] {
      dict set other [get_full_name [$pin instance]] 1
    }
  }

  # A search from the divider flops walks the clock trees as data and did
  # not end in this timer. They launch only the divided clocks, so they are
  # left out.
  foreach divider [get_fanin -to [get_pins u_clkgen.u_*_mux.u_mux/A0] -flat -only_cells -startpoints_only] {
    dict set other [get_full_name $divider] 1
  }
  set from(clk_core) {}
  foreach pin [all_registers -rise_clock [get_clocks clk_core] -clock_pins] {
    set register [get_full_name [$pin instance]]
    if {$register eq "" || [dict exists $other $register]} continue
    lappend from(clk_core) $pin
    dict set core_registers $register 1
  }
  puts "clk_core tree: [llength $from(clk_core)] registers"
  if {![llength $from(clk_core)]} { error "no register on the clk_core tree" }
}

foreach clock {clk_core clk_port clk_stat exp_clk rx_wclk} {
  if {![info exists from($clock)]} { set from($clock) [get_clocks $clock] }
}

# A search from clock pins ended here only as the first after a full one,
# so the whole design is searched first and those searches come first.
report_worst_slack -max
report_worst_slack -min

# worst slack per direction
set pairs {
  clk_core clk_port  clk_core clk_stat
  clk_port clk_core  clk_stat clk_core
  clk_stat exp_clk   exp_clk clk_stat
}

# In the shift mode rx_wclk and clk_port are both clk_core, so the word
# FIFO's crossings inside each partition have a hold check, and the skew
# between the partition's two clock pins is in the arrivals.
if {$mode eq "shift"} {
  lappend pairs rx_wclk clk_port clk_port rx_wclk
}

set output [open $report_file w]
set missed 0
puts [format "%-9s %-9s %-6s %9s  %s" from to check slack_ns "worst path"]
foreach {launch capture} $pairs {
  foreach {check delay} {setup max hold min} {
    set worst ""
    set filtered [expr {$capture eq "clk_core" && [dict size $core_registers]}]
    foreach path_end [find_timing_paths -path_delay $delay -from $from($launch) -to [get_clocks $capture] \
        -group_path_count [expr {$filtered ? 100000000 : 1}] -endpoint_path_count 1] {
      if {$filtered && ![dict exists $core_registers [get_full_name [[get_property $path_end endpoint] instance]]]} continue
      set slack [get_property $path_end slack]
      if {![string is double -strict $slack]} continue
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [get_property $path_end startpoint]] \
          [get_full_name [get_property $path_end endpoint]]]
      }
    }
    if {$worst eq ""} {
      set line [list $mode $corner $launch $capture $check none - -]
      incr missed
    } else {
      lassign $worst slack start end
      set line [list $mode $corner $launch $capture $check [format %.3f $slack] $start $end]
      if {$slack < 0} { incr missed }
    }
    puts $output "pair $line"
    puts [format "%-9s %-9s %-6s %9s  %s" {*}[lrange $line 2 5] "[lindex $line 6] -> [lindex $line 7]"]
  }
}
close $output
if {$missed} {
  puts "flat timing $mode $corner: $missed of [llength $pairs] slacks negative or not found"
  exit 1
}
puts "flat timing $mode $corner: every slack met"
