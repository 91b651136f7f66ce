Runs
====

Each row is one flow run that decided something. Slack is at the slow
corner in the flow's own view (scan_en free, so scan paths are timed too),
hold at the fast corner, area is standard-cell area. A dash is a figure that
the run did not reach. The record of each run follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um²)
   * - link-place-1
     - bxtr_link
     - global placement
     - +0.908
     - 0
     - -0.174 (before the tree)
     - 0
     - -
     - 276,440 at floorplan, 55.5% placed
   * - link-route-1
     - bxtr_link
     - global route, stopped
     - -0.60 after the tree
     - -5.51
     - 655 endpoints before repair
     - 134
     - -
     - 639,338 with macros, 63%
   * - link-route-2
     - bxtr_link
     - GDS (detailed route in 44 passes, 6 h 55 min)
     - +0.39 at global route; -2.01 in the flow's final report
     - -15.97 (final report)
     - 26 endpoints before the routed repair
     - 0
     - 0
     - 449,980, 63.4% with macros
   * - link-signoff-3
     - bxtr_link
     - whole sign-off of link-route-2, scan buffers renamed
     - -3.590 (slow)
     - -63.39
     - -0.007 (fast), -0.065 (shift)
     - -
     - 0
     - 449,980
   * - link-eco
     - bxtr_link
     - repair on the extracted wires, reroute stopped
     - +0.270 in the repair's own view
     - 0
     - +0.050
     - 1,334 (incremental, 10 rounds)
     - 103,247 at 40% of the first pass
     - -
   * - top-place-1
     - bxtr_top
     - global placement, trial partition views
     - clk_core -0.213, clk_stat -0.045
     - -8.19
     - -0.549 (before the tree)
     - 1,633 (trial route)
     - -
     - 429,459 at floorplan, 52.2%
   * - top-cts-E
     - bxtr_top
     - global route, stopped
     - -1.175 after the tree
     - -
     - -0.618
     - 3,347
     - -
     - -
   * - top-cts-F
     - bxtr_top
     - global route, stopped
     - -
     - -
     - -
     - 14,491 at iteration 10
     - -
     - -

   * - top-cts-H
     - bxtr_top
     - global route after the tree, trial partition views
     - clk_core -0.880 after the tree (run G)
     - -162 (run G)
     - clk_port -0.650 (run G)
     - 3
     - -
     - 577,152 with 28,331 cells, 58.0% (run G)

   * - top-cts-rtl2
     - bxtr_top
     - global route after the tree, routed partition views
     - clk_core -0.638 after the tree
     - -48.1
     - +0.030 after repair
     - 539
     - -
     - 19,351 cells synthesized
   * - top-route-bounded
     - bxtr_top
     - GDS, detailed route bounded to four passes
     - -11.048 (slow, sign-off)
     - -675.9
     - -1.457 (slow), -1.265 (fast)
     - 539
     - 16,655 router markers
     - 562,032 cells, 57.4% outside the partitions
   * - link-route-3
     - bxtr_link
     - GDS, gated clock nets without non-default rules
     - -0.756 (flow's final report)
     - -3.32
     - -0.019
     - 0
     - 0 after 7 passes
     - 451,417
   * - link-eco (eco)
     - bxtr_link
     - GDS, repair on the flow's extraction, routed again
     - -1.791 (slow, sign-off, link-signoff-4)
     - -12.06
     - met in func, -0.181 in shift
     - 0
     - 0
     - 452,582
   * - link-eco (eco2)
     - bxtr_link
     - GDS, repair on sign-off's parasitics, routed again
     - +0.268 (slow, sign-off, link-signoff-6)
     - 0
     - met in func, -0.090 in shift
     - 0
     - 0
     - 453,302
   * - top-route-2 (band30a)
     - bxtr_top
     - GDS, no repair after global route, no antenna round
     - -11.585 (flow's final report)
     - -582.2
     - -0.499
     - 97
     - 0 after 24 passes
     - 27,883 cells

   * - link-eco (eco3)
     - bxtr_link
     - GDS, shift-mode hold session, port buffers, leaf clock nets, routed whole
     - -0.047 (slow, sign-off)
     - -0.047
     - met in both modes
     - 0
     - 0
     - -
   * - link-eco (eco4 to eco6)
     - bxtr_link
     - GDS, incremental repairs on sign-off's parasitics, nets split, antenna rounds
     - +0.711 (slow, sign-off, link-signoff-7)
     - 0
     - +0.050
     - 0
     - 0
     - 454,739
   * - link-signoff-7
     - bxtr_link
     - whole sign-off of eco6: SIGNOFF PASS
     - +0.711
     - 0
     - +0.050
     - -
     - 0
     - 454,739
   * - top-signoff-3
     - bxtr_top
     - whole sign-off of top-route-2 on the eco2 views
     - -13.959 (slow, sign-off)
     - -920.5
     - -0.445 (fast), -1.267 (shift)
     - -
     - 0
     - 559,748
   * - top-eco
     - bxtr_top
     - repair of the routed top, detailed route stopped at 4,270 markers
     - -4.487 in the repair's own view
     - -394.5
     - -0.391 in its view
     - 4,505 (routed whole); incremental with congestion
     - 4,270 after 8 passes
     - -
   * - top-signoff-4
     - bxtr_top
     - whole sign-off of top-route-2 on the eco6 views and GDS
     - -13.959 (slow, sign-off)
     - -920.3
     - -0.445 (fast), -1.267 (shift)
     - -
     - 0
     - 559,748

   * - top-final (scan)
     - bxtr_top
     - GDS, the hclk chain's end moved to a flop with a reset, 3 nets routed again
     - -13.960 (slow, sign-off, top-signoff-5)
     - -919.8
     - -0.445 (fast), -1.294 (shift)
     - -
     - 0 after 2 passes
     - 559,748
   * - top-signoff-5
     - bxtr_top
     - whole sign-off of the final top
     - -13.960 (slow, sign-off)
     - -919.8
     - -0.445 (fast), -1.294 (shift)
     - -
     - 0
     - 559,748
   * - link-clock
     - bxtr_link
     - GDS and one repair stage, on the RTL before the two-beat handoff (runs/link-clock.rst)
     - -0.156 (slow, sign-off, one endpoint, 0.8 ns repair margin)
     - -
     - +0.047
     - 0 at global route
     - 0
     - -
   * - link-route-4
     - bxtr_link
     - GDS of the partition RTL of commit ``d2aa079`` (unchanged since), base flow
     - +0.027 (slow, on sign-off's parasitics)
     - 0
     - -0.017 (shift, before the repair stage)
     - 0
     - 0 after 2 passes (12 min)
     - 611,671 with macros, 60%
   * - link-repair
     - bxtr_link
     - one repair stage on sign-off's parasitics of link-route-4: 29 shift-mode hold buffers, 43 buffers and 28 resized cells on 22 pins near a slew or capacitance limit, 10 nets split; only the changed nets routed again
     - +1.794 (repair's own view)
     - 0
     - +0.051 (shift)
     - -
     - 0
     - 612,846 with macros, 60%
   * - link-signoff-8
     - bxtr_link
     - whole sign-off of link-repair while the bench was being edited: bench, coverage, mutants and gatesim failed on the unfinished bench; every layout check passed
     - met
     - -
     - met
     - -
     - 0
     - -
   * - link-signoff-9
     - bxtr_link
     - whole sign-off of link-repair, recorded: SIGNOFF PASS, 29 checks
     - +0.890 (slow, sign-off)
     - 0
     - +0.054 (fast), +0.249 (shift, slow)
     - -
     - 0
     - 420,313
   * - top-floorplan (t1 to t5)
     - bxtr_top
     - global route with the repair in the loop on four placements (runs/top-floorplan.rst)
     - -0.635 at the end of repair (t1), -24.281 once routed again
     - -
     - -
     - 90 to 17,352 gcells
     - -
     - -
   * - top-clock-1 to -8
     - bxtr_top
     - clock and reset structure, judged at the tree and at global route on the RTL before the two-beat handoff (runs/top-clock.rst)
     - -1.581 after the tree
     - -
     - -1.009 at global route, no repair
     - 4,166 and 12,844 gcells
     - -
     - -
   * - top-route-3
     - bxtr_top
     - the two-beat top on link-signoff-9's partition: tree, shift-mode hold session, global route without repair, detailed route on 8 threads
     - -5.544 after the tree, -8.759 at global route (flow)
     - -1,323 after the tree
     - +0.050 (shift, flow); -0.242 (func, after 2,569 hold buffers)
     - 589 (541 gcells)
     - 58 shorts after 64 passes (2 h 5 min on 8 threads); final report -10.38 ns setup
     - -
   * - eng0
     - bxtr_top
     - top-route-3's flow with the engine before the write-back fix, to the tree
     - -2.848 after the tree
     - -486.6
     - -0.043
     - -
     - -
     - -

   * - stack-a, stack-b
     - bxtr_top
     - context table stacked (C1 under C0), arbiter in the north row (a) or at the mouth (b), RTL of ``7708648``, to global route with the repair in the loop, stopped in repair_timing (runs/top-floorplan.rst)
     - -2.881 (a), -1.391 (b) after the tree; -10.298, -10.812 at global route before repair
     - -559.5 (a), -242.1 (b) after the tree
     - 3,421 and 1,527 hold buffers
     - 344 (a), 199 (b) before repair
     - -
     - -
   * - stack-d
     - bxtr_top
     - stack-b's plan on the RTL of ``c281ce5``, to global route with the repair in the loop, stopped in repair_timing at -2.877; then a probe of the same global route without repair
     - -0.554 after the tree (4 endpoints); -8.241 at global route before repair
     - -103.4 after the tree
     - 1,661 hold buffers; -4.488 at global route
     - 310 before repair
     - -
     - -
   * - top-clock2-1 to -4
     - bxtr_top
     - the clock and reset structure on stack-d's netlist and floorplan, to the tree (runs/top-clock.rst)
     - -1.224 after the tree
     - -
     - +0.012 (fast), 916 hold buffers
     - -
     - -
     - -
   * - stack-f, stack-g
     - bxtr_top
     - the stacked table at the west end of the strip, without (f) and with (g) the clock structure, to global route without repair
     - -2.636 (f), -2.989 (g) after the tree; -13.086, -10.582 at global route
     - -392.4 (f), -279.9 (g) after the tree
     - 3,449 and 1,490 hold buffers
     - 255 (f), 2,594 (g)
     - -
     - -

   * - stack-h, stack-i
     - bxtr_top
     - top-route-4's netlist with the SRAM straps every 40 um (h), and also the global route's reserve on Metal2 and Metal3 cut to 0.35 and 0.25 (i), to global route with the repair (300 setup moves)
     - -4.569 (h), -11.166 (i) before repair; -1.253 (h), -4.178 (i) after
     - -305.3 (h) after repair
     - -1.021 (h), -3.482 (i) after repair
     - 161 (h), 28 (i) before repair
     - -
     - -
   * - top-route-4
     - bxtr_top
     - flow of ``a82b3e1`` (stacked table, clock structure, no repair at global route) to GDS on 8 threads; its sign-off (top-signoff-7) stopped during DRC
     - -1.161 after the tree; -6.80 final report; -8.218 (sign-off)
     - -1,361.2 (final report)
     - -0.231 at slow (sign-off)
     - 256
     - 0 after 27 passes (15 min)
     - -
   * - top-route-5
     - bxtr_top
     - flow of ``f9d0254`` (top-route-4 with SRAM straps every 40 um and the repair at global route) to GDS on 8 threads
     - -0.521 after the tree; -1.253 at global route after repair; -1.19 final report
     - -356.5 (final report)
     - +0.050 (shift, flow)
     - 161 before repair
     - 0 after 8 passes (17 min)
     - 692,096 cells, 62.5% outside the partitions
   * - top-signoff-8
     - bxtr_top
     - whole sign-off of top-route-5 at ``a89ce85``, recorded
     - -1.486 (slow)
     - -119.6
     - -0.154 (fast), -0.162 (shift, fast)
     - -
     - see runs/top-route.rst
     - -
   * - top-eco-1
     - bxtr_top
     - the partition's repair stage on top-signoff-8's parasitics, stopped in its detailed route
     - -7.380 on its incremental global route (-1.805 before)
     - -
     - -1.163
     - -
     - 26,502 after the first pass
     - -

   * - link-signoff-10
     - bxtr_link
     - whole sign-off of link-repair again on this landing's RTL (the engine files that the partition's record tracks changed), recorded: SIGNOFF PASS, 29 checks
     - +0.890 (slow, sign-off)
     - 0
     - +0.054 (fast)
     - -
     - 0
     - 420,313
   * - top-route-6
     - bxtr_top
     - flow of ``845dd46`` (chain ends off the crossings) to GDS on 8 threads; sign-off top-signoff-9 started at ``51be0a1``
     - -0.521 after the tree; -4.174 at global route after repair; -2.05 final report
     - -54.45 (final report)
     - -0.732 at global route after repair
     - 165 before repair
     - 0 after 12 passes (11 min)
     - -
   * - top-route-7
     - bxtr_top
     - flow of ``284b44a`` (branch buffer, chain ends on the free tree, antennas at global route) to GDS on 8 threads (variant s8); partial sign-off look-7
     - -0.530 after the tree; -0.413 at global route after repair; -2.17 final report; -2.654 (sign-off)
     - -81.40 (final report)
     - -1.375 at global route after repair; -0.366 (slow, sign-off)
     - 178 before repair
     - 0 after 8 passes (13 min)
     - -
   * - s9, s10
     - bxtr_top
     - clock gate clones by position, and the gates as tree sinks; judged at the tree and stopped
     - -
     - -
     - -
     - -
     - -
     - -
   * - top-eco-2, top-eco-3
     - bxtr_top
     - ``make top-eco`` on top-route-6 and -7 (windowed legalization); stopped in the detailed route
     - -0.377 and -0.832 in the repair's own view
     - -
     - +0.050 (shift session), met in the functional round's view
     - -
     - 16 to 73 after 54 passes (top-eco-2); 1,410 after 10 (top-eco-3)
     - -
   * - top-route-8
     - bxtr_top
     - top-route-7 with the layer parasitics fitted to the extraction (variant s11); partial sign-off look-8
     - -1.068 after the tree; -6.456 at global route after repair; -2.59 final report; -3.564 (sign-off)
     - -31.47 (final report)
     - -0.058 (fast, sign-off)
     - 171 before repair
     - 0 after 12 passes (15 min)
     - -
   * - top-route-9
     - bxtr_top
     - top-route-8 with a buffer beside each far partition output, scan outputs too (variant s12); partial sign-off look-9
     - -1.598 at global route after repair; -1.58 final report; -1.614 (sign-off)
     - -28.32 (final report)
     - -2.722 at global route (partition scan input); -0.162 (fast, sign-off)
     - 135 before repair
     - 0 after 10 passes (12 min)
     - -
   * - top-route-10
     - bxtr_top
     - top-route-9 with the scan outputs left unbuffered (variant s13); partial sign-off look-10; its changes are in the flow switched off
     - -1.432 at global route after repair; -0.98 final report; -1.566 (sign-off)
     - -7.61 (final report)
     - -0.134 (fast, sign-off)
     - 139 before repair
     - 0 after 8 passes (12 min)
     - -
   * - release run (link-signoff-11, top-signoff-10)
     - both
     - ``make signoff`` from a clean checkout at ``715bd19``: partition SIGNOFF PASS (29 checks), top SIGNOFF FAIL on the record check with antenna, electrical and slack open; top layout identical to top-route-7
     - +0.890 (partition); -2.654 (top, slow)
     - -201.3 (top)
     - +0.054 (partition); -0.366 (top, slow)
     - 178 before repair
     - 0 at both levels (DRC)
     - 693,262 top cells, 62.55% outside the partitions
   * - top-signoff-11
     - bxtr_top
     - whole sign-off of the release run's top at ``6fa13c6`` (record renewed): SIGNOFF OPEN, 27 checks passed, antenna, slack and electrical open
     - -2.654 (slow)
     - -201.3
     - -0.366 (slow)
     - -
     - 0 (DRC)
     - 693,262
   * - top-route-11
     - bxtr_top
     - top-route-10 with the home vector's registers held in the strip during global placement (variant s14); stopped at the tree: the queue spilled into the channels instead
     - -21.937 at the tree's repair start (-8.919 on top-route-10)
     - -
     - -
     - -
     - -
     - -
   * - top-route-12
     - bxtr_top
     - top-route-11 with the rows beside and below the partitions out during global placement at a density of 0.52 (variant s15); stopped in global routing
     - -0.452 after the tree's repair
     - -
     - -0.233 after the tree (shift session +0.051)
     - 8,816 at the 20th iteration (178 on top-route-10)
     - -
     - -
   * - top-route-13
     - bxtr_top
     - top-route-10 with leaf buffers for registers on inner clock nets, antenna margin 50%, hold margin 0.08 (variant s16); stopped after global routing: the step had moved the dividers
     - -1.169 at global route after repair
     - -
     - -1.861 at global route after repair
     - -
     - -
     - -
   * - top-route-14
     - bxtr_top
     - top-route-13 with the clock generator's registers left on the first stage (variant s18); partial sign-off look-14; the flow of record
     - -2.677 at global route after repair; -2.290 (sign-off)
     - -72.56 (sign-off)
     - -0.102 (fast, sign-off)
     - -
     - 0 after 13 min
     - -
   * - top-route-15
     - bxtr_top
     - top-route-14 with the hold margin at 0.03 (variant s19); stopped after global routing
     - -2.766 at global route after repair
     - -95.06
     - -0.336 at global route after repair
     - -
     - -
     - -
   * - top-route-16
     - bxtr_top
     - top-route-14's routed database with one antenna round after the detailed route (variant s20); partial sign-off look-16: 2 antenna nets (54)
     - -2.281 (sign-off)
     - -72.7 (sign-off)
     - -0.103 (fast, sign-off)
     - -
     - 0 after 5 passes (10 min)
     - -
   * - release run (link-signoff-12, top-signoff-12)
     - both
     - ``make -k signoff`` from a clean checkout at ``625328d``: partition SIGNOFF PASS (29 checks), top SIGNOFF FAIL on the antenna check's pending row alone (no net over the ratio), slack and electrical open; global route and netlist identical to top-route-14
     - +0.890 (partition); -2.305 (top, slow)
     - -66.1 (top)
     - +0.054 (partition); -0.100 (top, fast)
     - 162 before repair
     - 0 at both levels (DRC)
     - 712,027 top cells, 63.29% outside the partitions
   * - top-signoff-13
     - bxtr_top
     - whole sign-off of the release run's top at ``6a0fbb5`` (antenna row removed): SIGNOFF OPEN, 28 checks passed, slack and electrical open
     - -2.305 (slow)
     - -66.1
     - -0.100 (fast)
     - -
     - 0 (DRC)
     - 712,027
   * - top-route-17
     - bxtr_top
     - top-route-14 with C1's output registers on its pin edge (variant s21); stopped in the global route's hold repair
     - -9.236 at global route after repair (tick counter)
     - -1,135.4
     - -4.638 at global route (stalled)
     - 97
     - -
     - -
   * - top-route-18
     - bxtr_top
     - top-route-17's placement with the event FIFO's clock gates split by location (variant s22); partial sign-off look-18
     - -3.934 (sign-off)
     - -167.4 (sign-off)
     - -0.834 (shift, sign-off)
     - -
     - 0
     - -
   * - top-route-19
     - bxtr_top
     - top-route-18 with the clock gates moved beside their trees (variant s23); stopped in the global route's hold repair
     - -4.032 at global route after setup repair
     - -668.7
     - -7.279 at global route before repair
     - -
     - -
     - -
   * - top-route-20
     - bxtr_top
     - C1's registers on its pin edge and the tick counter held west of C1 (variant s24); partial sign-off look-20
     - -2.481 (sign-off)
     - -108.1 (sign-off)
     - -0.432 (slow, sign-off)
     - -
     - 0 after 9 passes
     - -
   * - top-eco-4
     - bxtr_top
     - one repair round on top-route-14's routed database, margins 10% and 0.1 ns (variant s18e); partial sign-off look-e4: hold met, recovery broken by the round's fanout fix on the reset tree
     - -2.315 (sign-off)
     - -46.8 (sign-off)
     - +0.050 in the round's view; none missing at sign-off
     - -
     - 0 after 7 passes
     - -
   * - top-eco-5
     - bxtr_top
     - top-eco-4 with the reset tree nets kept and port nets whole (variant s18e2); partial sign-off look-e5, recorded in runs/signoff.csv
     - -2.321 (sign-off)
     - -44.63 (sign-off)
     - +0.045 (sign-off)
     - -
     - 0 after 7 passes
     - 715,030
   * - top-eco-6
     - bxtr_top
     - a second round on top-eco-5 (variant s18e3); stopped in the split step on a repeated name
     - -2.321 in the round's view
     - -
     - -
     - -
     - -
     - -
   * - top-route-21
     - bxtr_top
     - top-route-14 with C1's registers moved to its pin edge after global placement (variant s25); partial sign-off look-21
     - -1.410 (sign-off)
     - -32.5 (sign-off)
     - -0.100 (slow, sign-off)
     - 92
     - 0 after 8 passes
     - -
   * - top-eco-7
     - bxtr_top
     - the flow's repair round on top-route-21 (variant s25e); partial sign-off look-e7: clocks check fails on 5 bridge clock pins
     - -1.456 (sign-off)
     - -34.6 (sign-off)
     - met (sign-off)
     - -
     - 0 after 5 passes
     - -
   * - release run (link-signoff-13, top-signoff-14)
     - both
     - ``make -k signoff`` from a clean checkout at ``46a66f1``: partition SIGNOFF PASS (29 checks), top SIGNOFF FAIL (26 passed; grid and IR drop failed on the repair round's supply fault; slack and electrical open)
     - +0.890 (partition); -2.341 (top, slow)
     - -50.8 (top)
     - +0.054 (partition); +0.008 (top, fast)
     - 162 before repair
     - 0 at both levels (DRC)
     - 715,218 top cells
   * - top-eco-8
     - bxtr_top
     - top-eco-5 with the supply nets left free of the round's do-not-touch (variant s18e4); partial sign-off look-e8: grid passes
     - -2.321 (sign-off)
     - -44.63 (sign-off)
     - met (sign-off)
     - -
     - 0
     - -
   * - top-eco-9
     - bxtr_top
     - top-eco-7 with a repeater on each net over 0.8 ns of slew on the paths that still miss setup (variant s25e2); partial sign-off look-e9
     - -0.852 (sign-off)
     - -23.87 (sign-off)
     - +0.031 (sign-off)
     - -
     - 0
     - -
   * - top-route-22
     - bxtr_top
     - top-route-21 with the tree's long hclk leaves split (variant s26, ``CLOCK_LEAF_SPAN = 500``); partial sign-off look-22: clocks pass
     - -0.749 after the global route's repair; -1.132 (sign-off)
     - -23.11 (sign-off)
     - -0.071 (sign-off)
     - 80
     - 0
     - -
   * - top-eco-10
     - bxtr_top
     - the repair round on top-route-22 with the slow-net step, the test port's buffer tree and buf_4 for new and port buffers (variant s26e); partial sign-off look-e10: electrical clean
     - -1.316 (sign-off)
     - -4.77 (sign-off)
     - +0.033 (sign-off)
     - -
     - 0
     - -
   * - top-eco-11
     - bxtr_top
     - top-eco-10 with hold mended in sessions of the fast corner alone and none in the round (variant s26e3); partial sign-off look-e11: 10 nets unrouted
     - -0.382 (sign-off)
     - -4.58 (sign-off)
     - +0.029 (sign-off)
     - -
     - 0
     - -
   * - top-eco-12
     - bxtr_top
     - top-eco-11 with the functional hold session's own incremental global route (variant s26e4); partial sign-off look-e12: every net routed, electrical, clocks and antenna clean
     - -0.254 (sign-off)
     - -5.15 (sign-off)
     - +0.029 (sign-off)
     - -
     - 0
     - -
   * - top-route-23
     - bxtr_top
     - top-route-22 with hold mended after the tree at the fast corner alone and not in the tree's or the global route's repair (variant s27, ``HOLD_FAST_SESSIONS = 1``); partial sign-off look-23
     - -0.908 after the global route's repair; -1.196 (sign-off)
     - -29.36 (sign-off)
     - -1.016 (sign-off)
     - 82
     - 0
     - -
   * - top-eco-13
     - bxtr_top
     - top-eco-12's round on top-route-23 (variant s27e); partial sign-off look-e13: one reset tree slew pin
     - -0.436 (sign-off)
     - -2.63 (sign-off)
     - +0.050 (sign-off)
     - -
     - 0
     - -
   * - release run (link-signoff-14, top-signoff-15)
     - both
     - ``make -k signoff`` from a clean checkout at ``a539bf3``: partition SIGNOFF PASS (29 checks), top SIGNOFF OPEN (28 passed; slack and electrical open under pending)
     - +0.890 (partition); -2.341 (top, slow)
     - -50.8 (top)
     - +0.054 (partition); +0.008 (top, fast)
     - 162 before repair
     - 0 at both levels (DRC)
     - 715,218 top cells
   * - top-eco-14
     - bxtr_top
     - top-eco-12 with the slow-net repeaters at 15% of the way from their drivers (variant s26e5); partial sign-off look-e14: no gain, not kept
     - -0.273 (sign-off)
     - -5.54 (sign-off)
     - +0.030 (sign-off)
     - -
     - 0
     - -
   * - top-eco-15
     - bxtr_top
     - top-eco-12 with the slow-net step at 0.6 ns (variant s26e6); partial sign-off look-e15: within the round's spread, not kept
     - -0.269 (sign-off)
     - -4.19 (sign-off)
     - +0.027 (sign-off)
     - -
     - 0
     - -
   * - top-eco-16
     - bxtr_top
     - top-eco-12's functional round with the placement as the parasitics' source under sign-off's SPEF, so that its setup repair can insert buffers (variant s26e7); partial sign-off look-e16: worse, not kept
     - -0.659 (sign-off)
     - -5.76 (sign-off)
     - +0.027 (sign-off)
     - -
     - 0
     - -
   * - top-eco-17
     - bxtr_top
     - top-eco-12's functional round with the slow-net step on the paths within 0.5 ns of missing (variant s26e8, ``ECO_PATH_SLEW_MARGIN = 0.5``); partial sign-off look-e17: kept
     - -0.224 (sign-off)
     - -2.60 (sign-off)
     - +0.029 (sign-off)
     - -
     - 0
     - -
   * - top-eco-18
     - bxtr_top
     - top-eco-17 with the slow-net step on five paths an endpoint (variant s26e9); partial sign-off look-e18: worse, not kept
     - -0.604 (sign-off)
     - -8.58 (sign-off)
     - -
     - -
     - 0
     - -
   * - top-route-24
     - bxtr_top
     - the flow at ``ac97882`` with repeaters on the tree builder's long nets (``CLOCK_NET_REACH = 500``) and the event FIFO's gates on a leaf of their own early on the chain (``EARLY_GATES``), variant s28; partial sign-off look-24, clock report on its layout
     - -0.923 after the global route's repair; -0.960 (sign-off)
     - -20.27 (sign-off)
     - -0.081 (sign-off)
     - 81
     - 0
     - -
   * - top-eco-19
     - bxtr_top
     - the repair round of ``ac97882`` on top-route-24 (variant s28e); partial sign-off look-e19
     - -0.260 (sign-off)
     - -0.50 (sign-off)
     - -0.064 at slow (sign-off)
     - -
     - 0
     - -
   * - top-route-25
     - bxtr_top
     - top-route-24 with the strip alone during global placement (variant s29, ``GPL_STRIP_ONLY = 1``); stopped in the global route
     - -0.825 after the tree's repair; -40.659 before the global route's repair
     - -
     - -
     - 22,888
     - -
     - -
   * - top-eco-20
     - bxtr_top
     - top-eco-19's hold sessions, a functional hold session at the slow corner alone ahead of the round, and the round's port buffer step (variant s28e2); partial sign-off look-e20
     - -0.249 (sign-off)
     - -0.48 (sign-off)
     - -0.043 at slow (sign-off)
     - -
     - 0
     - -
   * - top-eco-21
     - bxtr_top
     - top-eco-19's hold sessions and the round at the slow corner alone with its own hold repair (variant s28e3); partial sign-off look-e21
     - -0.248 (sign-off)
     - -0.50 (sign-off)
     - -0.043 at slow (sign-off)
     - -
     - 0
     - -
   * - top-eco-22
     - bxtr_top
     - top-eco-20's result extracted again, hold mended on those parasitics at fast (shift, func) and slow (func), each corner alone, and the changed nets routed (variant s28e4); partial sign-off look-e22: hold and electrical met
     - -0.249 (sign-off)
     - -0.48 (sign-off)
     - +0.034 (sign-off)
     - -
     - 0
     - -
   * - release run (link-signoff-15, top-signoff-16)
     - both
     - ``make -k signoff`` from a clean checkout at ``76b0f3c``: partition SIGNOFF PASS (29 checks), top SIGNOFF FAIL (27 passed; electrical on its stale pending row, record on three figures of the earlier release; slack open under pending)
     - +0.890 (partition); -0.254 (top, slow)
     - -5.15 (top)
     - +0.054 (partition); +0.029 (top, fast)
     - 80 before repair
     - 0 at both levels (DRC)
     - 710,960 top cells
   * - top-route-26
     - bxtr_top
     - top-route-24 with the repeater step leaving ``hclk`` alone (variant s30, ``CLOCK_NET_REACH_SKIP``); partial sign-off look-26, clock report on its layout: ``hclk`` skew met
     - -1.183 after the global route's repair; -1.474 (sign-off)
     - -18.4 (sign-off)
     - +0.007 (sign-off)
     - 82
     - 0
     - -
   * - top-eco-23
     - bxtr_top
     - the repair round of the head of ``main`` on top-route-26 (variant s30e: hold sessions at fast, the round, extraction of its result, hold at fast and slow, the route of the changed nets); partial sign-off look-e23
     - -0.756 (sign-off)
     - -6.81 (sign-off)
     - +0.012 (sign-off)
     - -
     - 0
     - -
   * - top-route-27
     - bxtr_top
     - the head of ``main`` (``ed0087a``) with the placer's density at 0.50 (variant s31, ``PLACE_DENSITY = 0.50``), routed; partial sign-off look-27
     - +0.114 after the tree's repair; -0.197 after the global route's repair; -0.243 (sign-off, before the repair round)
     - -3.01 (sign-off)
     - +0.024 (sign-off)
     - 0
     - 0 (router)
     - -
   * - top-eco-24
     - bxtr_top
     - the repair round of ``top.mk`` on top-route-27 (variant s31e); partial sign-off look-e24: setup and hold met, one capacitance pin
     - +0.092 (sign-off)
     - 0
     - +0.051 (sign-off)
     - -
     - 0
     - -
   * - top-eco-25
     - bxtr_top
     - top-eco-24 with the round's repeater for a port driver that is not a buffer (``8de74dc``, variant s31f); partial sign-off look-e25: setup and hold met, no slew or capacitance pin over its limit; the record's figures renewed from it
     - +0.063 (sign-off)
     - 0
     - +0.051 (sign-off)
     - -
     - 0
     - -
   * - top-clock3-1
     - bxtr_top
     - top-route-27's placement with tree builder buffers moved back to their loads (``CLOCK_DETOUR``, variant c1), judged on the tree (clock report, estimated): matching target 2.087 to 2.285 ns, crossing skew to ``clk_port`` 1.188 to 0.979 ns, ``clk_stat`` insertion 2.924 to 3.295 ns
     - -
     - -
     - -
     - -
     - -
     - -
   * - top-clock3-2
     - bxtr_top
     - c1 with the branches and ``clk_stat``'s gates matched apart (variant c2), routed; look-c2 and the clock report on the routed base: ``clk_stat`` skew and the ``clk_stat`` crossing met (0.517, 0.512 ns), ``clk_port`` crossing 0.752 ns, but setup -0.985 ns on 188 endpoints at the event FIFO's gate enables; not kept (steps off)
     - -0.985 (sign-off, routed base)
     - -61.5 (sign-off)
     - -0.065 (sign-off)
     - -
     - 0 (router)
     - -
   * - top-clock3-3
     - bxtr_top
     - the flow of record with ``clk_stat``'s gates matched apart alone (variant c3), routed; look-c3 and the clock report on the routed base: ``clk_stat`` skew 0.786 ns, ``clk_stat`` insertion 3.186 ns, crossing skews 0.992 and 1.036 ns; not kept
     - -0.430 (sign-off, routed base)
     - -3.56 (sign-off)
     - +0.020 (sign-off)
     - -
     - 0 (router)
     - -
   * - release 1.0 (link-signoff-16, top-signoff-17)
     - both
     - ``make -k signoff`` from a clean checkout at ``cee56ab``, the top built on 6 threads, its final layout top-eco-25's by digest: SIGNOFF PASS at both levels (29 and 30 checks); own checks: four-state, scan shift and flat timing pass, clock report (skews) and area report (top starting utilization 54.39%) fail; ``signoff run --release`` on the same layouts: SIGNOFF PASS on both (link-release-1, top-release-1)
     - +0.890 (partition); +0.063 (top, slow)
     - 0
     - +0.054 (partition); +0.051 (top, fast)
     - 0 (top global route)
     - 0 at both levels (DRC)
     - 689,835 um2 top cell area
   * - top-area-1
     - bxtr_top
     - release 1.0's netlist with shared SRAM tie cells (``TIE_SHARE``, variant u1): 1,223 tie cells fewer, starting utilization 54.05%; placed anew, routed base setup -1.088 ns on 75 endpoints (look-u1), after the repair round (u1e, look-u1e) setup +0.016, hold +0.052 ns, one capacitance pin over at the forwarded clock's delay cell; not kept (off)
     - -0.467 (global route); +0.016 (sign-off's slack check, after the round)
     - -
     - +0.052 (sign-off's slack check, after the round)
     - 0
     - -
     - 476,273 at floorplan
   * - top-area-2
     - bxtr_top
     - top-area-1 with ``ABC_AREA = 0``, synthesis and floorplan only (variant u2): starting utilization 53.85%; not taken further
     - -
     - -
     - -
     - -
     - -
     - 471,160 at floorplan
   * - top-area-3
     - bxtr_top
     - ``make -k signoff JOBS=8`` in a clean clone of ``1c8ff17``: the partition seven rows shorter (link-signoff-17: 28 checks pass, the record fails on the old die and core areas), starting utilization 53.69% there and 52.53% at the top; the top through its repair round, whose sign-off (top-signoff-18) failed on slack and electrical (one net rerouted round C1, 9 slew pins) and was stopped in DRC
     - -0.214 (global route); -0.935 (routed base, sign-off's parasitics); -0.160 (sign-off, after the round)
     - -1.642
     - met
     - 0
     - -
     - 485,149 at floorplan
   * - top-area-3, second round (repair2)
     - bxtr_top
     - the round's script again on sign-off's extraction of top-area-3's final layout, then its tail (``flow/top.mk`` since ``4692aea``); sign-offs at ``9ec643e`` in the same clone: link-signoff-18 SIGNOFF PASS (29 checks), top-signoff-19 SIGNOFF PASS (30 checks); own checks: area report PASS (53.69% and 52.53%), four-state, scan shift and flat timing PASS, clock report FAIL (worse than release 1.0 but for the ``clk_stat`` skew)
     - +0.012 (sign-off)
     - 0
     - +0.051 (sign-off; +0.069 in shift)
     - 0
     - 0 (sign-off's DRC)
     - 686,787
   * - top-area-4
     - bxtr_top
     - top-area-3's partition with the partition row seven rows higher (``LINK_SOUTH_ROWS=19``), the strip as on release 1.0; stopped in the global route's hold repair
     - -0.640 (after the tree); -1.497 on 147 endpoints (global route, after repair)
     - -136.2
     - -
     - -
     - -
     - 485,149 at floorplan
   * - top-clock4-1
     - bxtr_top
     - top-area-1's placement with the early-leaf step before the tree's repair, floors from the partition's view alone (variant u3), judged on the tree (clock report, estimated): skews 0.542 (``clk_core``, dividers apart) and 0.523 (``clk_stat``), crossings 0.815 and 0.549 ns; stopped at the global route
     - -0.447 (after the tree's repair)
     - -
     - -
     - -
     - -
     - -
   * - top-clock4-2
     - bxtr_top
     - release 1.0's placement, floors with the partitions' allowance of 0.27 ns and capped at 2.8 ns (variant u5), on the tree: 0.812, 0.476, 0.618 and 0.625 ns, setup after the tree's repair -0.388 ns; stopped at the global route
     - -0.388 (after the tree's repair)
     - -
     - -
     - -
     - -
     - -
   * - top-clock4-3
     - bxtr_top
     - release 1.0's placement, the step after the tree's repair and held to the launch slack less 0.15 ns (variant u6), on the tree: 0.812, 0.476, 0.915 and 0.625 ns (release flow's tree: 0.988, 0.822, 1.188, 0.763); the flow at ``058282c``. Routed base (look-u6): setup -1.787 ns on 106 endpoints; after the repair round (u6e, look-u6e): setup -0.263 ns on 24, one slew and one capacitance pin over; clock report on it 1.051, 0.509 (met), 0.693 and 0.717 ns, insertion 2.969 and 2.984 ns; step off at ``f3cff64``
     - -0.080 (global route); -0.263 (sign-off's slack check, after the round)
     - -0.167 (global route); -2.9 (after the round)
     - +0.050 (sign-off's slack check, after the round)
     - 0
     - 0 (router)
     - -
   * - top-clock4-4
     - bxtr_top
     - top-clock4-3 with two passes (variant u7), on the tree: 0.825, 0.476, 0.915 and 0.621 ns; stopped after the tree
     - +0.106 (after the tree's repair)
     - -
     - -
     - -
     - -
     - -
   * - top-clock4-5
     - bxtr_top
     - top-clock4-3 with the chains' cells on free sites at once (``EARLY_LEAF_LEGAL = 2``, variant u8); routed base (look-u8) -0.493 ns on 53 endpoints; after the round (u8e, look-u8e) slack, electrical, clocks and antenna pass; clock report 1.008, 0.720, 0.690 and 0.881 ns, ``clk_stat`` insertion 3.170 ns (miss); not kept
     - +0.066 (sign-off's slack check, after the round)
     - -
     - +0.054 (sign-off's slack check, after the round)
     - 0
     - 0 (router)
     - -
   * - top-clock4-6
     - bxtr_top
     - top-clock4-5 with a window of 0.55 ns within each clock (variant u9); routed base (look-u9) -0.365 ns on 24 endpoints; after the round (u9e, look-u9e) slack, electrical, clocks and antenna pass; clock report 0.784, 0.657, 0.999 and 0.729 ns, ``clk_port`` insertion at the top 3.173 ns and ``clk_port`` skew 0.704 ns (both miss); not kept
     - +0.036 (sign-off's slack check, after the round)
     - -
     - +0.021 (sign-off's slack check, after the round)
     - 0
     - 0 (router)
     - -
   * - head flow check (h1)
     - bxtr_top
     - the flow at ``f3cff64`` (the new steps off) from release 1.0's netlist through the tree: ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` equal release 1.0's (s31) by digest
     - -
     - -
     - -
     - -
     - -
     - -

   * - link-fix-1
     - bxtr_link
     - the partition at ``e9f2515`` (Fibre Channel CRC, word FIFO resets, the shift margin between its clocks) through its repair round and views; sign-off's physical checks alone, all passing but one capacitance pin (``fanout4702``, a buf_1 of the round's ``repair_design``, 322.6 fF against 300)
     - +0.957 (sign-off)
     - 0
     - +0.045 (sign-off); shift session -0.129 on 58 endpoints before its repair, +0.051 after
     - 0
     - 0 (sign-off's DRC)
     - 427,950
   * - release run at ``77cdf7c`` (link-signoff-19, top-signoff-20)
     - both
     - one clean clone; the partition's flow and views by ``make -k signoff``, then its sign-off with ``--record`` beside ``make top-final``, the top's sign-off with ``--record`` and the own checks; link-signoff-19 SIGNOFF PASS (28 checks); the top misses setup from its tree on (runs/fixes.rst)
     - partition +0.961 (sign-off); top -1.806 on the routed base and -1.32 after the first round (sign-off's extraction)
     - top -152.7 on the base, -81.8 after the first round
     - partition +0.051; top +0.052 (the round's fast-corner sessions)
     - 15 overflowed gcells at the top's global route
     - partition 0 (sign-off's DRC); top 0 (router)
     - partition 428,273
   * - release run at ``1675e41`` (link-signoff-20, top-signoff-21)
     - both
     - the partition's flow databases from a clone of ``d5be645`` (same partition inputs), its sign-off beside ``make top-final``, the top's sign-off with ``--record`` at ``f6ae241``, the own checks; link-signoff-20 SIGNOFF PASS (29 checks); top-signoff-21 SIGNOFF FAIL on the mutants check alone (28 passed); four-state and clock report fail (runs/fixes.rst)
     - partition +0.961; top -0.053 after the tree, -0.316 at the global route, -1.016 on the routed base, +0.059 (sign-off)
     - -
     - partition +0.051; top +0.050 (sign-off)
     - 0 overflowed gcells at the top's global route
     - 0 at both levels (sign-off's DRC)
     - partition 428,273; top 693,710
   * - top variant, home request addresses (not committed)
     - bxtr_top
     - ``1675e41`` with both home vector request addresses registered, through the global route; stopped
     - +0.027 after the tree, -2.366 at the global route (``u_home.free_lowest[0]``)
     - -264.5 (repair's start-point total)
     - -
     - 65
     - -
     - -

   * - release run at ``c7865a8`` (link-signoff-21)
     - both
     - one clone with an empty build folder; the partition's flow, views and sign-off with ``--record``, the top's flow beside it, stopped after its global route once the partition failed; link-signoff-21 SIGNOFF FAIL on the electrical check alone (2 slew pins on ``u_regs.read_data[4]``, 2.693 ns against 2.507)
     - partition +1.150 (sign-off); top -0.053 after the tree, -0.424 at the global route
     - -
     - partition +0.051 (sign-off); top +0.040 at the global route, 105 hold buffers
     - 0 overflowed gcells at the top's global route
     - partition 0 (sign-off's DRC)
     - partition 429,490
   * - top-clock5
     - bxtr_top
     - the top's placement of the run at ``c7865a8`` with ``CLOCK_BRANCH_MATCHED = 1``, through the global route, then into detailed routing, stopped there for the release run
     - -0.053 after the tree, +0.041 at the global route
     - -
     - +0.075 at the global route, 40 hold buffers
     - 0 overflowed gcells
     - -
     - -
   * - release run at ``1ee6566`` (link-signoff-22, top-signoff-22)
     - both
     - the partition's base flow and first round from the run at ``c7865a8`` (same inputs), its second round, views and sign-off in the clone, the top's flow from an empty build folder, both sign-offs with ``--record``, the own checks; link-signoff-22 SIGNOFF PASS (29 checks); top-signoff-22 SIGNOFF OPEN (29 passed, mutants open); the clock report fails (runs/fixes.rst)
     - partition +1.162; top -0.053 after the tree, +0.021 at the global route, -0.519 on the routed base, +0.133 (sign-off)
     - -
     - partition +0.051; top +0.050 (sign-off)
     - 0 overflowed gcells at the top's global route
     - 0 at both levels (sign-off's DRC)
     - partition 429,557; top 691,967
   * - top-clock6-1 to -4
     - bxtr_top
     - the tree on the placement of the run at ``1ee6566``: far groups of long tree nets fed from other buffers of their tree, ``clk_stat``'s latest bounding the matching target, the sibling step (runs/fixes.rst); -3, the flow of ``fd6de34``, reads ``clk_stat`` insertion 2.857 ns and skew 0.464 ns at slow, estimated, with 1,333 hold buffers after the tree
     - -0.045 after the tree's repair (-3)
     - -
     - -
     - -
     - -
     - -
   * - release run at ``fd6de34`` and the last repair at ``f1556fa`` (link-signoff-23, top-signoff-23, top-last-1, top-signoff-24)
     - both
     - one clone from an empty build folder: the partition's flow and sign-off, link-signoff-23 SIGNOFF PASS (29 checks); the top's flow; top-signoff-23 of the second round's result stopped in its DRC with antenna and electrical failed; the last repair (repair3) tried in a second clone (top-last-1, partial sign-off passed), then run by make in the release clone; top-signoff-24 SIGNOFF OPEN (29 passed, mutants open); clock report: every ``clk_stat`` figure met (runs/fixes.rst)
     - partition +1.162; top -0.045 after the tree, -0.215 at the global route, -0.839 on the routed base, +0.106 (sign-off)
     - -
     - partition +0.051; top +0.050 (sign-off)
     - 0 overflowed gcells at the top's global route
     - 0 at both levels (sign-off's DRC)
     - partition 429,557; top 693,703
   * - top-clock7 and the release clone's last repair at ``0fbb198`` (top-signoff-25)
     - bxtr_top
     - the last repair with delay stages ahead of the ``clk_core`` branch west of the partitions (four ``buf_16``), on sign-off's extraction of the second round's result; top-clock7, a partial sign-off (parasitics, slack, electrical, antenna, clocks), passed; top-signoff-25 SIGNOFF OPEN (29 passed, mutants open); clock report: ``clk_core`` skew with the divider flops apart 0.443 ns at slow (from 0.779), the figure with them still missed (runs/fixes.rst)
     - +0.106 (sign-off)
     - -
     - +0.050 (sign-off)
     - -
     - 0 (sign-off's DRC)
     - top 693,885

   * - link-signoff-24 (release clone at ``f7be081``)
     - bxtr_link
     - the flow with input and SRAM diodes to its views; sign-off SIGNOFF FAIL on clocks alone (153.39 ps of clock slew at typ on one register of an inner tree net, against 150); strict deck on its routed base and final GDS (antenna-1, -2): no gate over a ratio (runs/antenna.rst)
     - +0.988 (sign-off)
     - -
     - +0.054 (sign-off)
     - -
     - 0 (sign-off's DRC)
     - partition 429,580
   * - antenna-3 (the same clone's top, routed base)
     - bxtr_top
     - the top with SRAM diodes on those views to its routed base; strict deck: ``output1758`` 397 and ``u_link3/input1145`` (``cfg_wdata[20]``) 291 on Metal2; the top's flow stopped in its second round (runs/antenna.rst)
     - -0.162 at global route after repair
     - -
     - -
     - 0 overflowed gcells
     - -
     - -
   * - link-signoff-25, top-signoff-26 and -27, antenna-4 and -5 (release run at ``bec3bf7``)
     - both
     - partition's repair rounds with the inner-net registers moved, SIGNOFF PASS (29 checks); the top with the partition inputs' gate areas to its last repair; strict deck on the routed base: ``output1758`` alone, on both final GDS: no gate over a ratio; top sign-off: slack missed by 0.4 ps on one path, mutants open (runs/antenna.rst)
     - partition +0.963, top -0.0004 (sign-off)
     - -0.0004
     - partition +0.055 (sign-off)
     - 0 overflowed gcells at the top's global route
     - 0 (sign-off's DRC)
     - partition 429,600; top 697,980
   * - top-signoff-28 (release clone at ``bec3bf7``, last repair of ``af04f51``)
     - bxtr_top
     - the last repair with the setup edit (``output1749`` to a ``buf_4``) and its sign-off: every check passed but the record (excepted endpoints 11,299 against 11,295) and the mutants check (open) (runs/antenna.rst)
     - +0.093 (sign-off)
     - -
     - +0.053 (sign-off)
     - -
     - 0 (sign-off's DRC)
     - 697,985
   * - link-signoff-26, top-signoff-29, antenna-6 (release run at ``597b98f``)
     - both
     - one clone from an empty build folder, its databases the same by digest as top-signoff-28's; partition SIGNOFF PASS (29 checks), top SIGNOFF OPEN (29 passed, mutants open); antenna report (antenna-6), four-state, scan shift, area and flat timing pass, clock report fails on two skews (runs/antenna.rst)
     - partition +0.963, top +0.093 (sign-off)
     - -
     - partition +0.055, top +0.053 (sign-off)
     - 0 overflowed gcells at the top's global route
     - 0 (sign-off's DRC)
     - partition 429,600; top 697,985

.. toctree::

   link-place-1
   link-route
   link-signoff
   link-eco
   top-place
   top-route
   own-checks
   link-clock
   top-clock
   top-floorplan
   top-area
   closure
   mutants
   fixes
   antenna
