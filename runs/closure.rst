closure: the misses of the first full pass, by class
====================================================

The first full pass ended with the partition at SIGNOFF PASS (link-signoff-7)
and the top at SIGNOFF OPEN (top-signoff-5). This record follows each class
of miss through the runs of the second pass: the count and the worst figure
before and after each run that changed it, the cause found and the fix.
Figures are sign-off's unless a run of the flow is named.

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 23 23

   * - Class
     - Before
     - After
     - Cause
     - Fix
   * - rate
     - 9.181 and 8.745 retire cycles with bench seeds 4 and 6 (8.5 needed)
     - 6.985 and 6.762 (by hand on the bench's build), 6.689 in the
       workload run
     - the arbiter waited after each pop of a backlogged link for a round
       trip between ``clk_core`` and ``clk_port``
     - two slots a link at the top, filled by credits (``d2aa079``)
   * - read-modify-write
     - 6 cycles on an appending insert, 3 *k* + 5 on a keyless entry
       taken in place (scratch simulation of the engine)
     - at most 5 (pipeline model check)
     - the tail's link was queued behind the new entry
     - link first, keyless entries taken only at the tail (``24c77fb``)
   * - partition clock insertion
     - 1.85 to 2.13 ns from the pin (slow)
     - 1.215 to 1.447 ns after the tree, 1.399 to 1.769 ns routed
       (runs/link-clock.rst)
     - root far from the pins, clock wires on any layer, four buffer levels
       on each gated branch, delay buffers from the latency balancer
     - roots beside the pins, clocks on Metal4 and Metal5, 300 um buffer
       distance, delay buffers trimmed
   * - partition repair rounds
     - six chained rounds, the last naming one SRAM pin
     - one stage, targets found by report_check_types
     - the flow's repair ran without margins against sign-off
     - 35% slew and capacitance margins, 0.5 ns setup margin in the flow
   * - top overflow after repair
     - 1,450 gcells (band30r)
     - 1,090 gcells on the same placement with the repair in the loop (t1);
       not met (runs/top-floorplan.rst)
     - repaired nets detoured across the partitions at the mouth of the
       export channel, where the export port, partition 1's pins and the
       register file meet
     - handoff halved; channel rows taken out; open
   * - top setup
     - -13.960 ns on 574 endpoints (top-signoff-5), exp_ready into the
       export data
     - not signed off; in the flow, -5.544 ns after the tree's repair
       (763 endpoints) and -8.759 ns at global route (top-route-3)
     - the export nets were unbuffered after the tree; now the context
       engine's write-back bypass into ``evt_stamp``, about 9.6 ns at
       placement, sets the worst path, 2.7 ns of it from the write-back
       fix (eng0: -2.848 ns without it)
     - open: the engine path needs a pipeline or placement fix, and the
       repair at global route a floorplan that takes it
   * - top hold, func
     - -0.445 ns at fast (top-signoff-5)
     - 2,569 hold buffers at the tree, -0.242 ns left in the flow (an SRAM
       enable); not signed off
     - no repair after the tree
     - open
   * - top hold, shift
     - -1.294 ns (scan_out[15], hrdata), -1.260 ns (AHB request
       synchronizer)
     - +0.050 ns in the flow after the shift-mode session (120 buffers);
       not signed off
     - the shift mode was repaired only in a late ECO
     - shift-mode hold session on the tree (``shift_hold.tcl``)
   * - scan chain ends and scan port buffers
     - the hclk chain ended on a flop without a reset, mended after
       routing; 4 scan ports without a buffer
     - every chain ends on a flop with a reset (the hclk chain on
       ``u_ahb.u_bridge.hrdata[8]``), every scan port buffered, in the
       stitching; not yet checked by sign-off
     - the stitching took the chain order from placement alone
     - ``scan_stitch.tcl``
   * - top recovery, slew, capacitance, fanout, clock-pin slew,
       port-register skew, antenna
     - -0.700 ns; 958 and 204 pins; hclk root 16; 348 ps on 42 pins;
       1.877 ns; 228 nets (top-signoff-5)
     - not measured on the top of this landing
     - no repair after the tree; clock structure unchanged
     - open (runs/top-clock.rst has a structure that met the recovery,
       the hclk fanout and the shift skews at the tree, not in the flow)
   * - top insertion and crossing skew
     - clk_core 3.446 ns, crossings 1.26 and 1.617 ns
     - at the tree: capture banks 2.165 ns, clk_stat 3.458 ns, partition
       flops 3.167 ns, so about 1.0 ns of crossing skew
     - the trunk (about 1.8 ns) and the top tree's budget
     - open
   * - top DRC and LVS
     - clean (top-signoff-5)
     - top-route-3's detailed route was not finished at this landing
     - -
     - open
