# Names the instance under each gate of the antenna table (antenna_report.sh):
# reads ANTENNA_TSV, the level's database ANTENNA_ODB and, at the top, the
# partition's database ANTENNA_LINK_ODB, and writes ANTENNA_OUT, the table
# with the instance, its cell and its input nets added. A gate inside a
# partition is named by the partition instance's path. Rows past the 60th
# keep their place unnamed.
proc read_block {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return [[$db getChip] getBlock]
}
proc boxes {block} {
  set list {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    lappend list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $inst]
  }
  return $list
}
proc find_at {list x y} {
  set found {}
  foreach entry $list {
    lassign $entry x0 y0 x1 y1 inst
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      # the smallest instance under the point: a cell rather than a filler's neighbour
      if {$found eq "" || ($x1 - $x0) * ($y1 - $y0) < [lindex $found 1]} {
        set found [list $inst [expr {($x1 - $x0) * ($y1 - $y0)}]]
      }
    }
  }
  return [lindex $found 0]
}
proc describe {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
    }
  }
  return "[$inst getName] ([[$inst getMaster] getName]) [join $nets { }]"
}

set top_block [read_block $::env(ANTENNA_ODB)]
set top_name [$top_block getName]
set dbu [$top_block getDbUnitsPerMicron]
set top_list [boxes $top_block]
set link_list {}
if {[info exists ::env(ANTENNA_LINK_ODB)] && $::env(ANTENNA_LINK_ODB) ne ""} {
  set link_block [read_block $::env(ANTENNA_LINK_ODB)]
  set link_list [boxes $link_block]
}

set in [open $::env(ANTENNA_TSV)]
set out [open $::env(ANTENNA_OUT) w]
set row 0
while {[gets $in line] >= 0} {
  incr row
  set fields [split $line \t]
  set cell [lindex $fields 6]
  set name "-"
  set points [regexp -all -inline -- {-?[0-9.]+,-?[0-9.]+} [lindex $fields 7]]
  if {$row <= 60 && [llength $points] > 0} {
    set sx 0.0; set sy 0.0
    foreach point $points {
      lassign [split $point ,] px py
      set sx [expr {$sx + $px}]; set sy [expr {$sy + $py}]
    }
    set x [expr {round($sx / [llength $points] * $dbu)}]
    set y [expr {round($sy / [llength $points] * $dbu)}]
    if {$cell eq $top_name} {
      set inst [find_at $top_list $x $y]
    } elseif {$cell eq "bxtr_link" && $link_list ne ""} {
      set inst [find_at $link_list $x $y]
    } else {
      set inst ""
    }
    if {$inst eq ""} {
      set name "no instance at [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] in $cell"
    } elseif {[[$inst getMaster] getName] eq "bxtr_link" && $link_list ne ""} {
      # into the partition's frame, whose outline starts at its origin
      set box [$inst getBBox]
      switch [$inst getOrient] {
        R0 { set lx [expr {$x - [$box xMin]}]; set ly [expr {$y - [$box yMin]}] }
        MX { set lx [expr {$x - [$box xMin]}]; set ly [expr {[$box yMax] - $y}] }
        MY { set lx [expr {[$box xMax] - $x}]; set ly [expr {$y - [$box yMin]}] }
        R180 { set lx [expr {[$box xMax] - $x}]; set ly [expr {[$box yMax] - $y}] }
        default { error "antenna_locate: partition [$inst getName] in orientation [$inst getOrient]" }
      }
      set inner [find_at $link_list $lx $ly]
      if {$inner eq ""} {
        set name "[$inst getName]/no instance at [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]"
      } else {
        set name "[$inst getName]/[describe $inner]"
      }
    } else {
      set name [describe $inst]
    }
  }
  puts $out "$line\t$name"
}
close $in
close $out
puts "antenna_locate: $row rows"
