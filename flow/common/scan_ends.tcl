# Chain ends. A chain ends on a flop with a reset, so that its scan output
# is known once reset has acted, and that feeds no flop of another clock:
# sign-off's crossing check takes a synchronized source that also drives a
# scan port as a broken synchronizer. ::scan_clock holds each scan flop's
# clock.

proc has_reset {flop} {
  set reset [$flop findITerm RESET_B]
  if {$reset eq "NULL" || [$reset getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$reset getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# whether a flop's output reaches a flop of another clock through buffers
# and inverters only (a flop with a reset value of 1 takes an inverter at
# each side, so a synchronizer of that kind sits behind one)
proc feeds_other_clock {flop} {
  set clock $::scan_clock([$flop getName])
  set nets [list [[$flop findITerm Q] getNet]]
  for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set name [$load getName]
        if {[info exists ::scan_clock($name)]} {
          if {$::scan_clock($name) ne $clock} {
            return 1
          }
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} [[$load getMaster] getName]]} {
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# whether the output of a memory or partition, or with unreset set a flop
# without a reset, reaches a flop's data input within SCAN_END_DEPTH cells,
# through logic and registers: such a flop
# takes unknown data after reset until the memory is written, and the scan
# port with it (chain 12 of top-route-5 ended on a register of the table's
# read data and stayed unknown until the table sweep ended). A cone larger
# than the search bound counts as reading one.
proc reads_memory {flop {unreset 0}} {
  set seen [dict create [$flop getName] 1]
  set nets [list [[$flop findITerm D] getNet]]
  set visits 0
  for {set depth 0} {$depth < $::env(SCAN_END_DEPTH) && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          return 1
        }
        if {$unreset && [info exists ::scan_clock([$inst getName])] && ![has_reset $inst]} {
          return 1
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        if {[incr visits] > 4000} {
          return 1
        }
        foreach input [$inst getITerms] {
          if {![$input isInputSignal]} continue
          if {[[$input getMTerm] getName] in {CLK GATE RESET_B SCD SCE}} continue
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}
