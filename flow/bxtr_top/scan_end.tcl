# A chain that ends on a flop without a reset leaves its scan output
# unknown after reset until the flop is first written (the hclk chain,
# stitched by location, ended on a bridge data flop). For each chain named
# in SCAN_END_CHAINS, the last flop of the chain that has a reset, is no
# synchronizer's first stage, drives no port, and sits between its
# neighbours with no buffer between, moves to the chain's end: its neighbours join up, it
# takes over the scan output, and its scan input takes the old last flop.
set block [ord::get_db_block]

proc scan_end_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_end_has_reset {flop} {
  set reset [$flop findITerm RESET_B]
  if {$reset eq "NULL"} { return 0 }
  set net [$reset getNet]
  if {$net eq "NULL"} { return 0 }
  set driver [scan_end_driver $net]
  if {$driver ne "" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  return 1
}

# a first stage: its output feeds only the next flop's D
proc scan_end_first_stage {flop} {
  set loads {}
  foreach iterm [[[$flop findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 && [[[lindex $loads 0] getMTerm] getName] eq "D"}]
}

foreach chain $::env(SCAN_END_CHAINS) {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver [scan_end_driver $port_net]
  if {$driver eq "" || [[$driver getMTerm] getName] ne "Q"} {
    error "scan_end: scan_out\[$chain\] is not driven by a flop's Q"
  }
  # the chain backwards from its end, flop by flop, through plain nets only
  set last [$driver getInst]
  if {[scan_end_has_reset $last]} {
    puts "scan_end: chain $chain already ends on [$last getName], which has a reset"
    continue
  }
  set flop $last
  set moved ""
  while {1} {
    set scd_net [[$flop findITerm SCD] getNet]
    set prev [scan_end_driver $scd_net]
    if {$prev eq "" || [[$prev getMTerm] getName] ne "Q"} break
    set candidate [$prev getInst]
    # the candidate's own scan input must come straight from a flop too
    set before [scan_end_driver [[$candidate findITerm SCD] getNet]]
    if {$before ne "" && [[$before getMTerm] getName] eq "Q"
        && [scan_end_has_reset $candidate] && ![scan_end_first_stage $candidate]
        && ![llength [[[$candidate findITerm Q] getNet] getBTerms]]} {
      set moved $candidate
      set next $flop
      break
    }
    set flop $candidate
  }
  if {$moved eq ""} {
    error "scan_end: chain $chain has no flop with a reset that can end it"
  }
  set moved_in [[$moved findITerm SCD] getNet]
  set moved_out [[$moved findITerm Q] getNet]
  # the neighbours join up
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $moved_in
  # the moved flop follows the old last one and drives the scan output
  [$moved findITerm SCD] disconnect
  [$moved findITerm SCD] connect $port_net
  $bterm disconnect
  $bterm connect $moved_out
  puts "scan_end: chain $chain now ends on [$moved getName] after [$last getName]"
}
