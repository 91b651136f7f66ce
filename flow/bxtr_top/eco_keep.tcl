# Nets that the repair of the routed top leaves alone (ECO_PRE_TCL).
# The reset trees are built, buffered and placed in the tree stage
# (post_cts.tcl). On top-eco-4 the repair's fanout fix hung the eight
# level-2 buffers of the core reset tree, spread over 2.4 mm, on one
# size-1 buffer (859 fF, 5.9 ns of slew at slow), and recovery failed on
# 2,091 endpoints. Every net that drives or feeds a reset tree buffer is
# marked do-not-touch before the repair.
# The supply nets reach every cell and stay free: marked, they were left
# out of the global connection after the round, and the fillers and the
# round's new cells joined no supply net (the release run at 46a66f1 failed
# sign-off's grid check on 388,126 such pins).
set kept 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  foreach iterm [$net getITerms] {
    if {[string match *_rst_tree_* [[$iterm getInst] getName]]} {
      $net setDoNotTouch 1
      incr kept
      break
    }
  }
}
if {$kept == 0} {
  error "eco_keep: no reset tree net found"
}
puts "eco: $kept reset tree nets kept as routed"
