top-area: the top's starting utilization
========================================

The target is 52% starting utilization at the top (+-1.5 in the area
report), standard cells and SRAMs over the core less the partitions'
footprints, on the outline that the limits hold as a goal (at most
3,710.40 x 1,855.20 um). Release 1.0 measures 54.39% (485,149 um2 of
cells and 902,805 um2 of SRAMs in 2,551,656 um2): the outline was set at
52% on the first full pass, and the handoff, the capture banks and the
arbiter's two slots a link came later (doc/specification.rst, Size).
53.5% allows at most about 462,400 um2 of cells, 22,700 um2 (4.7%) fewer
than the release has.

Each figure below is the area report's (``scripts/area_report.sh
--top-floorplan``) on the variant's ``2_floorplan.odb``; the cell mix is an
odb count of the same database.

Where the area is
-----------------

Release 1.0's floorplan database holds 5,441 scan flops (``sg13g2_sdfrbpq_1``,
345,525 um2, 71%), 1,551 tie cells (11,257 um2) and the rest logic. 1,455
of the tie cells drive one SRAM pin each: the BIST inputs, the write masks
held high, the unused data bits of the table SRAMs and the write inputs of
the statistics SRAMs' read port, since
the floorplan's ``repair_tie_fanout`` gives every tied pin a cell of its
own.

top-area-1 (variant u1): shared tie cells
-----------------------------------------

``flow/bxtr_top/tie_share.tcl`` (``TIE_SHARE = 1``), after the scan flops
at the floorplan, hangs the tied pins of each SRAM and level on one tie
cell per 8 pins within 40 um along the pin edge:

::

   tie_share: 12 SRAM pin groups, 1551 tie cells before, 1223 removed,
     232 tie cells now serve the SRAMs' tied pins

Cells 476,273 um2 (-8,876), starting utilization 54.05%: still a miss.

The rest of the flow then places anew. Routed with the release flow (6
threads) and read by sign-off's slack, electrical, clocks and antenna
checks alone (``signoff run --only``, look-u1): setup -1.088 ns on 75
endpoints (``u_ctx.u_sweep.state[1]`` to ``u_ctx.u_desc.key[27]``; the
release flow's base, s31, read -0.243 ns on 24), one antenna net, 15 slew
and 9 capacitance pins; the global route's repair had left -0.467 ns
against the release flow's -0.101. After the flow's repair round (variant
u1e, the same checks, look-u1e): setup +0.016 ns, hold +0.052 ns, antenna
and clocks pass, and one capacitance pin is over, ``u_exp_clk.u_delay/X``
at 327.7 fF against 300: the forwarded clock's delay cell, which has no
fixed place, stood 1.45 mm from the ``exp_clk`` port (113 um on release
1.0), so its own output drives the long wire. Not a sign-off, and not
kept: ``TIE_SHARE`` is 0 in the flow. Pinning that cell beside its port is
the fix for the next placement change.

top-area-2 (variant u2): the default ABC script as well
-------------------------------------------------------

The same with ``ABC_AREA = 0`` (synthesis and floorplan only): 471,160 um2,
53.85%, still a miss. The mapping trades 1,207 ``mux2_1`` and 384
``mux4_1`` for NAND and AOI cells, and 'signoff help closing' reports the
default script 1.25 ns slower on one design of this kit; the top's
setup margin at release 1.0 is 0.063 ns. Not taken further.

top-area-3: a shorter partition
-------------------------------

The partition's own starting utilization was 52.52% on release 1.0
against 53 +- 1.5, and the top's free core is the core less the four
partition footprints. The partition core is now 313 rows (1,183.14 um)
instead of 320, the die 857.28 x 1,198.26 um, and nothing else in the
partition changes: the SRAMs and pins are placed from the core and die
edges by script. The top keeps its outline. The partitions stand on the
same twelve rows, so the strip is 26.46 um taller; C1, S1 and S2 stand
20 um above the partition row as before, so the band between C0 and C1
is 183 um (157 um) and the one between S3 and S2 126 um (100 um).
The forwarded clock's delay cell is fixed in the lowest row at the
``exp_clk`` port (``clock_cells.tcl``) in the same change.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Area report at the floorplan
     - release 1.0
     - top-area-3
   * - partition core
     - 1,013,742 um2
     - 991,566 um2
   * - partition starting utilization (53 +- 1.5)
     - 52.52%
     - 53.69%
   * - top core less the partitions
     - 2,551,656 um2
     - 2,642,391 um2
   * - top starting utilization (52 +- 1.5)
     - 54.39%
     - 52.53%

The run was one ``make -k signoff JOBS=8`` from a clean clone of
``1c8ff17`` with an empty build folder. The partition closed as before:
its sign-off (link-signoff-17) passed 28 checks and failed only on the
record, whose die and core areas were the old outline's, with setup
+1.175 ns and hold +0.052 ns. At the top the tree's repair ended at
-0.229 ns (release 1.0: +0.114), the global route had no overflowed
gcell and ended at -0.214 ns after its repair (-0.197), and 476 hold
buffers went in after the tree where release 1.0 took 1,057. The routed
base read -0.935 ns on sign-off's parasitics (release 1.0: -0.243).

After the repair round, the top's sign-off in that run (top-signoff-18)
failed its slack and electrical checks, and was stopped in DRC once they
had:

::

   fail setup/func/slow_1p08V_125C: -0.15993 ns (at least 0),
     u_ctx.u_desc.key[9]$_DFFE_PN0P_/Q to u_ctx.u_queue.slot0_c1[56]$_DFFE_PN0N_/D;
     27 of 11615 endpoints miss, by 1.642 ns in all
   fail slew/func/slow_1p08V_125C: 9 pins over; worst _30972_/A 3.617 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout4903/X 550.8 fF (at most 300)

The nine pins are the loads of one net, ``net4902``, from a fanout
buffer above C1's north-east corner to gates on both sides of C1's east
edge. Sign-off's extraction of the routed base gives it 93 fF of wire;
the round's incremental route took it again, since one of its loads was
resized, and the extraction of the round's result gives 468 fF. The
sessions after the round mend hold only, so nothing repaired it. The
worst setup path is the key compare of the queue slot's write, logic
depth with both clocks late in the tree.

The flow now repairs a second time (``repair2``, ``flow/top.mk``): sign-off's
extraction of the first round's result, the round's own script on it
(without the test port tree, which the first round built), then the
same extraction, hold sessions and route of the changed nets. On
top-area-3 it found 10 pins near a limit and the 27 paths, split 8 nets,
resized 4 cells and opened 32 nets. Both sign-offs were then run again in
the same clone at ``9ec643e``, after the record had been renewed from
these layouts:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.0
     - top-area-3, repair2
   * - partition sign-off
     - PASS, 29 checks (link-signoff-16)
     - PASS, 29 checks (link-signoff-18)
   * - partition setup, hold
     - +0.890, +0.054 ns
     - +1.175, +0.052 ns
   * - top sign-off
     - PASS, 30 checks (top-signoff-17)
     - PASS, 30 checks (top-signoff-19)
   * - top setup (slow), hold (fast)
     - +0.063, +0.051 ns
     - +0.012, +0.051 ns
   * - top cell area, wire
     - 689,835 um2, 3.779 m
     - 686,787 um2, 3.678 m
   * - top power, IR drop
     - 56.15 mW, 0.251%
     - 55.82 mW, 0.277%

top-area-4: the partitions raised instead
-----------------------------------------

The same partition with the strip kept as on release 1.0
(``LINK_SOUTH_ROWS = 19``, the partition row seven rows higher, so
every SRAM and region of the strip stands where it did) was run on the
same partition views. The tree's repair ended at -0.640 ns (the home
vector's search) and the global route's at -1.497 ns on 147 endpoints
(``scan_out[10]``), against -0.229 and -0.214 ns with the taller strip.
It was stopped in the global route's hold repair.

Where it stands
---------------

Before top-area-3, scan flops were 73% of the cells after the tie and
ABC steps, and the 13,900 um2 still needed (8,800 after both) would have
had to come out of the architecture's registers or from a larger top
outline, which the limits forbid. The partition's own outline was the
other side of the same figure: it started 0.48 points under its own target.
With the shorter partition both starting utilizations are met (area
report: PASS on top-area-3 with its second round, the partition at
53.69% and the top at 52.53%). The own checks on those layouts: four-state
and scan shift pass, flat timing passes (worst +0.182 ns), and the clock
report fails worse than on release 1.0, at slow in func:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Clock report (limit)
     - release 1.0
     - top-area-3, repair2
   * - ``clk_core`` insertion at top (3.0)
     - 2.686
     - 3.005
   * - ``clk_port`` / ``rx_wclk`` insertion at top (3.0)
     - 2.870 / 2.342
     - 3.381 / 3.343
   * - ``clk_port`` / ``rx_wclk`` insertion at partitions (5.1)
     - 3.090 / 2.485
     - 3.556 / 3.373
   * - skew within ``clk_core``, divider flops apart (0.6)
     - 1.182
     - 1.505
   * - skew within ``clk_port`` / ``rx_wclk`` / ``clk_stat`` (0.6)
     - 0.351 / 0.187 / 0.759
     - 0.846 / 1.044 / 0.525
   * - crossing skew to ``clk_port`` / ``clk_stat`` (0.6)
     - 0.962 / 0.735
     - 1.105 / 0.835

The trunks to the partition clock pins are slower (the ``rx_wclk`` trunk
buffer ``rx_trunk_west0`` has 0.695 ns of input slew), and the skew
across the partitions grew with them. The cause was not found in this
run; sign-off's clocks check and its timing pass on the same layouts.
