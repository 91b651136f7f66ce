# the same arrival measure as the port budgets
source /opt/signoff/sdc.tcl

# clock arrival at each group of sinks, from the clk_core pin, at each corner
proc ::clock_arrivals {pins} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner seconds} $corners {
        dict lappend found $corner [expr {$seconds * 1e9}]
      }
    }
  }
  return $found
}

proc ::clock_line {out title pins {extra 0.0}} {
  dict for {corner values} [::clock_arrivals $pins] {
    set values [lmap value $values {expr {$value + $extra}}]
    puts $out [format "%-34s %-5s %5d pins  min %6.3f  mean %6.3f  max %6.3f ns" $title $corner \
      [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
}

# the partition tree's own latency from its slow view, midway between the
# earliest and the latest flop, or the earliest or the latest alone
proc ::link_tree_latency {{pin clk_port} {kind mean}} {
  set view [lsearch -inline $::env(SLOW_LIB_FILES) *bxtr_link_slow.lib]
  set text [read [set file [open $view]]]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  set values {}
  foreach arc {min_clock_tree_path max_clock_tree_path} {
    set found [string first $arc $text $start]
    regexp {values\("([0-9.]+)"\)} [string range $text $found end] -> latency
    lappend values $latency
  }
  if {$kind eq "min"} {
    return [lindex $values 0]
  }
  if {$kind eq "max"} {
    return [lindex $values 1]
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc ::clock_report {file title} {
  sta::worst_slack_cmd max
  set out [open $file a]
  puts $out "== $title"
  set registers [sta::all_registers -clock_pins]
  foreach {label clock pattern} {
    "clk_core flops" clk_core *
    "capture banks" clk_core u_arb.*
    "table output registers" clk_core u_ctx.u_queue.*
    "clk_stat flops" clk_stat *
    "hclk flops" hclk *
  } {
    set pins {}
    foreach pin $registers {
      set instance [$pin instance]
      if {![string match sg13g2_* [get_name [$instance liberty_cell]]]} continue
      if {![string match $pattern [get_full_name $instance]]} continue
      if {$clock ni [lmap c [get_property $pin clocks] {get_full_name $c}]} continue
      lappend pins $pin
    }
    ::clock_line $out $label $pins
  }
  set table {}
  set stat {}
  foreach inst [get_cells -hierarchical *u_macro] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      if {![regexp {/[AB]_CLK$} [get_full_name $pin]]} continue
      if {[string match u_ctx.* [get_full_name $pin]]} { lappend table $pin } else { lappend stat $pin }
    }
  }
  ::clock_line $out "table SRAM clock pins" $table
  ::clock_line $out "statistics SRAM clock pins" $stat
  foreach pin {clk_port rx_wclk} {
    set pins [lmap link {0 1 2 3} {get_pins u_link$link/$pin}]
    ::clock_line $out "partition $pin pins" $pins
    set tree [format %.3f [::link_tree_latency $pin]]
    ::clock_line $out "partition $pin flops (view adds $tree)" $pins $tree
  }
  close $out
}
