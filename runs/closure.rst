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
