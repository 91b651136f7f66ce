top-floorplan: routing room in the strip, repair at global route
==================================================================

The top of the first full pass closed its route only without any repair
after the tree: its one repair at global route (band30r) overflowed 1,450
gcells. These runs find where that overflow comes from, by net group, and
judge the changes at global route with the flow's repair in the loop
(``flow/bxtr_top/global_route.tcl``: repair_design, then setup and hold,
each legalized and routed again incrementally before the next one reads
the wires).

Where the overflow comes from
-----------------------------

``scripts/congestion/run.sh`` shares the overflow of a congestion report out
over net groups, by the registers, macro pins and ports that each net reaches
through buffers and gates, and draws the overflowed gcells over the
floorplan (``runs/top_congestion_band30r.png``, made by that script). For
band30r::

   group                 overflow  share  on blocked gcells
   export                   468.4  32.3%              416.0
   AHB and registers        339.6  23.4%              332.0
   clock                    196.2  13.5%              192.0
   configuration            178.7  12.3%              159.0
   context engine           149.8  10.3%              136.0
   handoff                   88.8   6.1%               47.0

Nine tenths of it lies on gcells with no capacity: global routing, finding
no room, took these nets across the tops of partitions 1 and 2 (which
obstruct every layer that the top routes on) around the mouth of the
channel between them, where the export port leaves the strip, partition 1's
pin group rises and the arbiter and export regions meet. The handoff
wires carry 6% of it. Before repair the
same placement overflowed 104 gcells, on the horizontal tracks at the east
edge of the export region, which the export's own nets, the register
file's and the handoff wires of partitions 2 and 3 all cross.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow before repair
     - After repair
     - Setup at slow (flow)
   * - t1
     - top-route-2's placement and tree, repair in the loop
     - 104 (90 gcells)
     - 1,090 gcells
     - -19.695 ns before, -0.635 ns at the end of repair_timing,
       -24.281 ns once the repaired nets were routed again
   * - t2
     - handoff in two beats (commit ``d2aa079``), capture registers placed
       by script in a block above each pin group, arbiter region 800 um wide
     - 17,352 gcells after 30 iterations, stopped
     - -
     - -
   * - t4
     - t2 with the capture registers placed by the placer, the arbiter
       region 800 um wide west of partition 1's pin group, and no rows in
       the channels above their foot (commit ``24c77fb``)
     - 661 (608 gcells), 6.64 m of wire against 5.28 m in t1
     - repair_design 331 buffers; repair_timing stopped at -5.693 ns
     - -10.550 ns before repair, -5.693 ns in repair_timing (782
       endpoints, ``u_ctx.evt_stamp`` from the write-back bypass)
   * - t5
     - t4 with the partition's TopMetal1 left free of obstruction, so that
       the top could route vertically over the partitions
     - 1,838, 7.34 m of wire
     - -
     - -8.845 ns before repair

t1 repeats what band30r showed: repair inserted 457 buffers on 220 nets
(212 slew and 62 capacitance violations) and 138 setup and 17 hold
buffers, and the incremental routes of the repaired nets then detoured
them across the partitions at the mouth, so that setup fell to -24 ns. Its
antenna repair on that route did not finish within 15 minutes and was
stopped.

t2 placed each link's capture registers in a block of 23 rows right above
its pin group. The block is filled edge to edge, so every other net of the
pin group (configuration, clocks, resets, scan) has to leave the partition
through a block whose own pins take the lower tracks, and global routing
overflowed 17,352 gcells, most of them across partitions 1 and 2
(``runs/top_congestion_t2.png``). Scripted capture blocks were dropped: the
capture registers are placed by the placer with the arbiter.

t4 cleared the mouth of the channel: its overflow before repair moved to
the statistics SRAM S2, which stands between partition 3's pin group and
the arbiter, and to the column at the east edge of the export region
(``runs/top_congestion_t4.png``). But its repair stalled at -5.693 ns on
the context engine's write-back bypass into ``evt_stamp``, a path of about
9.6 ns at placement. Two changes since t1 bear on it: the arbiter region
now lies under C0, where that logic stood in t1, and the engine change of
``24c77fb`` adds a select level on the stage D path. A later run with the
engine of ``d2aa079`` on the final flow (eng0, runs/top-route.rst) put
about 2.7 ns of it on the engine change. t5 shows that leaving TopMetal1 open over the partitions does
not help: global routing used it for longer detours (7.34 m of wire) and
overflowed more. The partition's views keep every routing layer obstructed.

The final top of this pass
--------------------------

None of these placements took the repair at global route without
overflowing it, so the top of this pass is routed the way the first full
pass routed clean: repaired on the tree only (``SKIP_INCREMENTAL_REPAIR`` =
1), on t1's region plan with the arbiter region 700 um wide for the slots,
no rows in the channels above their foot, the shift mode's hold repaired in
a session of its own on the tree (``flow/bxtr_top/shift_hold.tcl``), and
the scan chains stitched to end on a flop with a reset, with port buffers
on every scan port. Its figures are in runs/top-route.rst.
