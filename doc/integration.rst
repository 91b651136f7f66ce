Integration notes
=================

Bathurst-XTR is delivered as one hard macro, ``bxtr_top``, with the four link
partitions and all 14 SRAMs inside. The planned outline is about 3,570 by
1,785 um, and the LEF view gives the final one. The four word buses from the
front end enter on the south edge, links 0 and 1 to the west and links 2 and 3
to the east, and the export port to the capture neighbor sits at the middle of
the same edge. AHB-Lite, the clocks, the resets and the test pins enter from
the north. Ports and registers are given in :doc:`interface`, and the design
in :doc:`specification`.

Hand-off views
--------------

``make handoff`` builds the views below from the routed databases of both
levels and writes them to ``build/handoff/``. Whether the run behind them is
signed off, and its figures, are given in the README and the runs records.

.. list-table::
   :header-rows: 1
   :widths: 16 36 48

   * - View
     - Files
     - Content
   * - GDS
     - ``bxtr_top.gds``
     - full layout, with the partitions and SRAMs merged in
   * - LEF
     - ``bxtr_top.lef``
     - outline, signal pins, the TopMetal2 supply pins and the obstructions
   * - Liberty
     - ``bxtr_top_slow.lib``, ``bxtr_top_fast.lib``, ``bxtr_top_typ.lib``
     - boundary timing of the ``func`` mode, one view per corner
   * - netlist
     - ``bxtr_top.v``, ``bxtr_link.v``
     - final netlists of both levels, scan stitched
   * - SPEF
     - ``bxtr_top_slow.spef``, ``bxtr_top_fast.spef``, ``bxtr_top_typ.spef``,
       and the same three of ``bxtr_link``
     - extracted parasitics of each level, one file per corner
   * - SDC
     - ``bxtr_top_func.sdc``, ``bxtr_top_shift.sdc``
     - constraints of the two modes

The slow corner is 1.08 V and 125 C with maximum RC, the fast corner 1.32 V
and −40 C with minimum RC, and the typical corner 1.20 V and 25 C. The fast
views of the SRAMs are characterized at −55 C. Each Liberty view is written in
a timing session loaded with that corner alone, so that each view carries the
clock-to-output of its corner. For a flat check, read both netlists, link
``bxtr_top``, and read the partition SPEF with the path of each ``u_link``
instance.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 22 38

   * - Pin
     - Frequency
     - Source
     - Relation
   * - ``clk_core``
     - 120 MHz (8.333 ns), 25 MHz in ``shift``
     - chip clock generator
     - ``clk_port`` and ``clk_stat`` are divided from it inside the block
   * - ``rx_wclk``
     - 53.125 MHz
     - front end
     - asynchronous, one word clock for all four word buses
   * - ``hclk``
     - 50 MHz
     - fabric
     - asynchronous

The block uses only the rising edges of its input clocks, and the constraints
take a 50% duty cycle. The setup uncertainty of 3% of each period must cover
the jitter of the source. ``rx_wclk`` must stay below the ``clk_port`` rate of
60 MHz, or a word FIFO overflows when every cycle carries a word. In the
``shift`` mode the block takes every clock from ``clk_core``, so ``rx_wclk``
and ``hclk`` may stop.

Export port
-----------

``exp_clk`` is ``clk_stat`` forwarded to its pin, 30.0 MHz (33.332 ns). The
export outputs change after a rising edge of ``exp_clk`` and are settled at the
block's pins 13 ns before the next one, and they do not change before that
edge. ``exp_ready`` must be settled at its pin within 13 ns of a rising edge of
``exp_clk`` at the pin, and held until the next rising edge. The 13 ns on the
outputs covers the neighbor's setup and the difference between the chip wiring
of ``exp_clk`` and of the data. On ``exp_ready`` it covers the travel of
``exp_clk`` to the neighbor, its clock-to-output and the return wire. The chip
should route ``exp_clk`` beside the export bus.

With ``exp_ready`` held at 1 the port sends one record every 16 ``clk_core``
cycles. Traffic in which every minimum-size frame closes an exchange ends
exchanges faster than that, and the excess records are dropped and counted in
``EXPORT_DROPS``.

Resets
------

``rst_n``, ``rx_rst_n`` and ``hresetn`` are independent, active low and
asserted asynchronously, and the block releases them synchronously inside.
They may be asserted and released in any order. Their minimum lengths and
what each does alone are given in the Resets section of :doc:`interface`.
``clk_core`` and ``hclk`` must run while ``rst_n`` is low, and ``clk_core``
while ``hresetn`` is low. ``rx_wclk`` may stop while ``rst_n`` is low: the core
reset clears the word FIFOs' write side at once as well. A reset pin drives
asynchronous logic, so it must be free of glitches.

After each release of ``rst_n`` the context engine writes all 512 table
entries and the statistics engine clears all 512 records. ``STATUS.INIT_DONE``
rises when both are done, about 17 us after release (512 ``clk_stat`` cycles),
and only then does the arbiter take descriptors. Registers can be read and
written meanwhile, and the partitions queue the frames that arrive, about 61
per link at the most at minimum size, against a queue of 128. Software should
wait for ``INIT_DONE`` before it relies on any exchange count. ``rx_rst_n`` and
``hresetn`` do not repeat the sweep.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
supply pins are the horizontal TopMetal2 straps that run across the whole
block. The chip grid must join them, on TopMetal2 at the west and east edges
or through a ring around the block, because no metal lies above TopMetal2. The
static IR-drop limit of 3% per rail is counted from these pins, so the drop of
the chip grid up to them is outside it. The power of the sustained workload is
given in the runs records.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, each
within one functional clock domain. Their assignment is given in the
Top-level ports table of :doc:`interface`. ``test_mode`` is static and must be
1 during test. ``scan_en`` and the chains are timed against ``clk_core`` at
25 MHz, with 40% of the period budgeted outside the block. Shift and capture
both run at 25 MHz, because only that rate is timed in ``shift``.

The chains have no lockup latches, so a chip that joins two of them, or joins
one to a chain of the chip, must put a lockup latch between them. The SRAMs are
disabled while ``scan_en`` is 1 and their BIST inputs are tied inactive, so no
memory test reaches them through the block pins.

Known risks
-----------

The partitions' ``clk_port`` trees are built apart from the top's ``clk_core``
tree, while hundreds of handoff bits cross between them in one ``clk_core``
period. Any mismatch between the trunk and partition tree on one side and the
top tree on the other becomes hold fixing at the fast corner. The block closes
this inside, on the flat view of both levels. The chip should drive
``clk_core`` with at least the strength of ``sg13g2_buf_4``, which the block's
constraints assume, because a slower input slew moves the insertion delays.

Handoff hold at the fast corner is the figure most exposed to that mismatch. A
chip that signs off at a fast corner other than 1.32 V and −40 C should time
the flat netlist with the partition SPEF at that corner.

The table read path leaves about 0.8 ns at the slow corner after the SRAM
clock-to-output of 6.5 ns. A supply at the block below 1.08 V, for instance
from a chip grid whose drop adds to the block's 3%, or a ``clk_core`` above
120 MHz, cuts into this path first.

Timing across the related clocks
--------------------------------

Worst slack in ns from flat timing across the hierarchy (both levels'
final netlists and sign-off parasitics in one session per mode and corner)
on the layouts of the clean ``make -k signoff`` run at ``cee56ab``, release
1.0 (top top-signoff-17, partition link-signoff-16). Every direction is
met; the least margin is the hold of ``exp_ready`` into the export beat
counter at fast (+0.218 ns in shift, +0.225 in func).

.. list-table::
   :header-rows: 1

   * - Pair
     - Check
     - func, slow
     - func, fast
     - shift, slow
     - shift, fast
   * - ``clk_core`` to ``clk_port``
     - setup / hold
     - 0.703 / 1.512
     - 3.148 / 0.442
     - 33.184 / 1.720
     - 36.656 / 0.519
   * - ``clk_port`` to ``clk_core``
     - setup / hold
     - 0.782 / 1.399
     - 3.306 / 0.548
     - 31.707 / 1.211
     - 35.928 / 0.478
   * - ``clk_core`` to ``clk_stat``
     - setup / hold
     - 1.005 / 1.166
     - 2.928 / 0.495
     - 33.102 / 1.436
     - 36.533 / 0.594
   * - ``clk_stat`` to ``clk_core``
     - setup / hold
     - 0.724 / 1.010
     - 4.093 / 0.331
     - 32.812 / 0.767
     - 36.630 / 0.242
   * - ``clk_stat`` to ``exp_clk``
     - setup / hold
     - 13.883 / 2.481
     - 17.262 / 1.029
     - 17.334 / 2.464
     - 20.723 / 1.022
   * - ``exp_clk`` to ``clk_stat``
     - setup / hold
     - 4.775 / 0.954
     - 14.402 / 0.225
     - 8.226 / 0.937
     - 17.863 / 0.218

Divider phase
-------------

The four-state simulation of the final netlists of the same run (the
top's variant repair) resets the block from power-on and with ``rst_n``
asserted in each of the four phases of ``clk_stat``. In all five cases
``exp_clk`` first rises 3 ``clk_core`` edges after the synchronized
release of ``rst_n``, with ``clk_port`` and ``clk_stat`` alike, so the
dividers take the same phase after every reset. The run passes: every
control output and every scan port is known from the end of the first
reset on.

Not yet checked
---------------

Release 1.0 (``cee56ab``) is signed off: both levels end SIGNOFF PASS in
the clean ``make -k signoff`` run and in ``signoff run --release`` on the
same layouts. The hand-off views of that run (GDS, LEF, Liberty at slow,
typical and fast, netlists, SPEF and SDC of both levels, with a manifest of
digests and verdicts) are built by ``make handoff`` in its clone after the
sign-offs (03:15 to 04:39: 22 files and the manifest, every file with its
level's verdict PASS); it runs both sign-offs again first, and both gave
SIGNOFF PASS again. Two of the
project's own targets are missed on these layouts and were not closed:
the clock report's skews at slow (within ``clk_core`` 2.530 ns counting
the divider flops, 1.182 ns without them; within ``clk_stat`` 0.759 ns;
crossing skews 0.962 ns to ``clk_port`` and 0.735 ns to ``clk_stat``,
against 0.6; sign-off's timing, which uses the built trees, is met with
them), and the top's starting utilization (54.39% against 52 +- 1.5). The
stricter antenna deck finds 19 gate areas over the ratio of 200 on the
release GDS, 3 of them over 300 (runs/top-route.rst); sign-off's antenna
check passes. The head's layouts (release run at ``597b98f``) carry
diodes at the partition and SRAM inputs and the partition inputs' gate
areas at the top, and that deck finds no gate over 200 on either level's
GDS (runs/antenna.rst). The partition's abstract still states no antenna
values, so a flow that places the partition elsewhere must protect its
inputs as the top does (diodes beside the pins and the gate areas of the
partition's final database). The chip's own clock tree, supply grid and IR drop
above the block's pins are the chip's and were not checked here.
