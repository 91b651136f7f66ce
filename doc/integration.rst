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
on the layouts of the clean ``make -k signoff`` run at ``76b0f3c`` (top
top-signoff-16, partition link-signoff-15). Every direction is met; the
``scan_in[10]`` path into partition 3 that missed by 1.554 ns on the run
at ``a539bf3`` (three hold delay cells of a two-corner hold repair on its
port net) now has +0.531 ns, since the repair round mends hold in sessions
of the fast corner alone. The top is not signed off (its own sign-off
misses setup, see the README).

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
     - 0.531 / 0.924
     - 3.007 / 0.333
     - 33.336 / 1.419
     - 36.544 / 0.456
   * - ``clk_port`` to ``clk_core``
     - setup / hold
     - 0.918 / 1.232
     - 3.406 / 0.452
     - 31.827 / 1.058
     - 35.909 / 0.387
   * - ``clk_core`` to ``clk_stat``
     - setup / hold
     - 0.548 / 1.557
     - 2.933 / 0.552
     - 31.804 / 1.819
     - 36.221 / 0.677
   * - ``clk_stat`` to ``clk_core``
     - setup / hold
     - 0.567 / 1.385
     - 3.715 / 0.500
     - 32.330 / 1.150
     - 36.584 / 0.412
   * - ``clk_stat`` to ``exp_clk``
     - setup / hold
     - 15.294 / 2.331
     - 17.662 / 0.973
     - 18.745 / 2.314
     - 21.123 / 0.967
   * - ``exp_clk`` to ``clk_stat``
     - setup / hold
     - 7.844 / 1.512
     - 15.415 / 0.346
     - 11.294 / 1.495
     - 18.876 / 0.339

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

The top is not signed off (the release run at ``76b0f3c``, top-signoff-16,
ends SIGNOFF FAIL: setup -0.254 ns at slow on 49 endpoints open, and two
checks failed on the project's own records, a pending row that no longer
covered a pin and three recorded figures of the release before, both since
renewed; see the README), so no hand-off view is released. The hand-off
views of that run are built by ``make handoff`` in its clone after the
sign-offs (GDS, LEF, Liberty at slow, typical and fast, netlists, SPEF and
SDC of both levels, with a manifest of digests and verdicts); ``make
handoff`` runs both sign-offs again first. The stricter antenna deck was
last run on the top GDS of ``a539bf3`` (runs/top-route.rst), not on this
run's. The flow at the head of ``main`` is newer than that run and has been
run only as variants with a partial sign-off; its layouts have no
hand-off views.
