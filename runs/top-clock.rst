top-clock: the top's clock and reset structure to its budgets
=============================================================

These runs rebuilt the top's clock and reset distribution on the scripts
``clock_cells.tcl``, ``clock_trunks.tcl`` and ``post_cts.tcl``, and were
judged at the tree with parasitics estimated from the placement, by the
project's clock report (``scripts/clock_report.sh --level bxtr_top
--top-odb``, on the signed-off partition of link-signoff-7 with its
extracted parasitics), then at global route. The RTL in the checkout had
meanwhile changed the partition's handoff ports (``dq_data`` of 64 bits),
so the top no longer linked against the eco6 views. Every run started from
the netlist that the base run had synthesized from the last RTL that
matched those views, through floorplan and placement of its own
(top-clock-1), and the tree variants top-clock-2 to -8 reused that
placement.

Causes
------

The first stage was missing. The two divider flops and the bypass cells hung
on the ``clk_core`` pin net with no buffer, which sign-off's clocks check
rejects, and the tree builder, given the pin net as a root, placed its own
root buffer wherever the sinks pulled it. The clock generator sat on a
0.24 ns slew: the divided clocks left their muxes 1.18 ns (``clk_port``)
and 1.33 ns (``clk_stat``) after the pin, and the ``clk_stat`` mux drove
its tree's root 240 um away with a slew of 0.67 ns.

The reset synchronizers of ``clk_port`` and ``rx_wclk`` sat on the mux
outputs, at the trunk's source, 1.5 to 3 ns ahead of every partition flop,
which alone gave the 3.1 ns and 2.5 ns skews of those clocks. In the shift
mode the bypass cells of ``hclk`` and ``rx_wclk`` were clocked from the pin,
so the ``hclk`` flops arrived 1.9 ns before the capture banks, which is the
hold miss at ``scan_out[15]``, the ``hrdata`` ports and the request
synchronizer. The synchronized resets were left to the flow's fanout
repair, which built chains of ``sg13g2_buf_1`` (8.3 ns of the 8.333 ns
period on the core reset after routing). The tree builder left 16 loads on
the ``hclk`` root, and the leaf nets of the gated statistics event FIFO
entries, whose flops lie where their logic pulls them, up to 700 um long,
with 0.6 ns of slew at the flops.

Fixes
-----

* A first stage, one ``sg13g2_buf_16`` fixed beside the clock generator
  row, carries every ``clk_core`` load. The tree, the dividers and the
  ``clk_port`` and ``clk_stat`` bypass cells hang on it, and the tree is
  delayed below it by a buffer chain to its budget.
* The ``clk_stat`` and ``hclk`` trees start at a buffer fixed beside their
  mux. The trunks have one buffer per branch.
* The ``clk_port`` and ``rx_wclk`` reset synchronizers sit at the tap of
  partition 1 and are clocked through delay stages to the earliest latency
  of the partition's tree.
* The ``hclk`` and ``rx_wclk`` bypass inputs are fed through delay stages
  from the first stage, measured in the functional mode, so that in the
  shift mode the ``hclk`` flops meet the capture banks and the partitions'
  ``rx_wclk`` pins meet their ``clk_port`` pins, as the partition's shift
  constraints assume.
* Each synchronized reset gets a tree of buffers built by position, at most
  8 loads each, below an ``sg13g2_buf_16`` at its driver (585 buffers in 4
  levels for ``core_rst_n``, 293 for ``stat_rst_n``).
* Tree buffers with more than 8 loads are split by position. Gated leaf nets
  that spread over more than 150 um with their driver are split under leaf
  buffers of their own. The gates' own tree hangs on the ``clk_core`` delay
  chain where the gated flops meet the capture banks on average. Late
  ``clk_core`` leaves move up one level where the fanout allows.
* The clock report left the divider flops out of the crossing skew but not
  out of the skew within ``clk_core``, although they are the sources of the
  divided clocks and not sinks of the tree. They are now left out of both.

Results
-------

Eight tree variants ran on the placement of top-clock-1. Top-clock-2 fixed
the first stage beside the clock generator, which brought the partition
clock pins from 2.00 to 1.64 ns. Top-clock-3 to -5 tried to balance leaves
in both directions and split every spread leaf net, which made the latest
``clk_core`` flops later (3.27 ns), and were dropped. Top-clock-6 to -8
settled the gated FIFO subtrees and their leaf slew. The clock report at
the tree, slow corner, func mode (``shift`` where marked), before on the
base run's tree and after on top-clock-8, both with parasitics estimated
from the placement:

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12 14

   * - Figure
     - Limit
     - Before
     - After
     - Status
   * - ``clk_core`` insertion at top flops
     - 3.0 ns
     - 3.482
     - 2.897
     - met
   * - ``clk_stat`` insertion at top flops
     - 3.0 ns
     - 3.392
     - 3.119
     - miss
   * - ``clk_port`` insertion at partition flops
     - 5.1 ns
     - 3.874
     - 3.783
     - met
   * - ``clk_port`` insertion at the top (its reset synchronizer)
     - 3.0 ns
     - 0.773
     - 3.646
     - miss
   * - ``clk_core`` skew
     - 0.6 ns
     - 3.356
     - 0.821
     - miss
   * - ``clk_port`` skew
     - 0.6 ns
     - 3.102
     - 0.340
     - met
   * - ``rx_wclk`` skew
     - 0.6 ns
     - 2.467
     - 0.154
     - met
   * - ``clk_stat`` skew
     - 0.6 ns
     - 0.669
     - 0.721
     - miss
   * - crossing skew ``clk_core`` to ``clk_port``
     - 0.6 ns
     - 1.211
     - 1.344
     - miss
   * - crossing skew ``clk_core`` to ``clk_stat``
     - 0.6 ns
     - 0.606
     - 1.023
     - miss
   * - ``hclk`` insertion in ``shift`` (capture banks at about 2.4)
     - 3.0 ns
     - 1.069
     - 2.425
     - met
   * - partition ``clk_port`` pins from the ``clk_core`` pin
     - budget 1.3 ns
     - 1.73
     - 1.64
     - miss
   * - ``hclk`` root fanout
     - 8
     - 16
     - 8
     - met
   * - register clock pins over 150 ps at typical (own session)
     - 0
     - 42 after routing
     - 1 (192 ps)
     - miss
   * - worst hold in ``shift`` at fast (own session)
     - 0
     - -1.294 after routing
     - -0.374
     - miss

Lines of the after report::

   bxtr_top func  slow clk_core insertion at top          2.897  3.0 met   to u_stat.fifo_entry[291]
   bxtr_top func  slow clk_core skew                      0.821  0.6 miss  u_stat.fifo_entry[436] to u_stat.fifo_entry[291]
   bxtr_top func  slow clk_core to clk_port crossing skew 1.344  0.6 miss  u_ahb.u_regs.cfg_wdata[22] to u_link1/u_regs.access_data
   bxtr_top func  slow clk_stat skew                      0.721  0.6 miss  u_export.slot_record[122] to u_stat.update_event[91]
   bxtr_top func  fast clk_core skew                      0.654  0.6 miss
   bxtr_top shift slow hclk insertion at top              2.425  3.0 met
   clock report: FAIL

The flow's own report of the tree after matching, slow corner::

   clk_core flops          2898 pins  mean 2.389  max 2.862 ns
   capture banks            659 pins  min 2.297  mean 2.423  max 2.775 ns
   clk_stat flops          1688 pins  min 2.162  mean 2.437  max 2.900 ns
   partition clk_port pins    4 pins  mean 1.640 ns
   partition clk_port flops (view adds 1.693)  mean 3.333 ns

In the shift mode at the fast corner, on the tree with estimated
parasitics, the ``hrdata`` ports now hold with +0.18 ns and ``scan_out[15]``
with +0.23 ns (-1.294 ns after routing before). The worst hold left is
-0.374 ns at the word bus inputs of the partitions, whose ``rx_wclk`` pins
now meet their ``clk_port`` pins in that mode; it is for the shift-mode hold
repair after the tree. The setup repair after the tree ended at -1.581 ns
on ``u_ctx.evt_stamp[2]`` (-2.939 ns on the base run), a data path of
9.6 ns through the context engine that placement sets.

At global route (the project's step, with neither its repair nor antenna
repair, then the guides read back for the global route's parasitics,
top-clock-7), func mode at both corners::

   worst slack max -0.497   (u_arb.desc_data[47], setup)
   worst slack min -2.244   (u_stat.fifo_entry[199]/SCD, hold)
   recovery    +5.73 ns     (u_stat.fifo_entry[259]/RESET_B)
   removal     -1.69 ns     (u_stat.update_event[95]/RESET_B)
   capture banks        mean 2.018, max 2.143 ns
   partition clk_port pins   mean 1.008 ns
   clk_core flops       max 3.827 ns, clk_stat flops max 4.415 ns

Recovery on the ``rst_n`` release now closes with 5.7 ns to spare (-0.700 ns
after routing before). The trunk reads 1.01 ns at global route, within its
budget, since its long wires take the upper metals there, while the
estimate after the tree takes one wire value for every layer. The leaves
with long wires go the other way: the gated FIFO leaves and a few
``clk_stat`` leaves arrive up to 1.8 ns after the mean, which gives the hold
and removal misses above. Global routing overflowed 4,166 gcells (943 on
top-clock-6) on the same placement. Top-clock-8, the scripts as they stand,
overflowed 12,844 gcells at 46% use (40.7% on top-clock-7), and its step
printed -27.5 ns of setup and -2.39 ns of hold. Read back from its guides
(on the eco6 views), it gives -0.294 ns of setup, -1.009 ns of hold, TNS
-1.345 ns, recovery +5.83 ns and removal +0.34 ns. The flow scripts that
global routing reads were changing in the checkout at the time, so the
share of the 190 leaf nets split by position in that growth is not known,
and it must be measured before this tree goes on to detailed routing.

Open items
----------

The ``clk_port`` crossing and the top insertion of the ``clk_port``
synchronizers cannot both close on the eco6 partition: its tree takes 1.55
to 1.84 ns in its view, so its flops sit at 3.3 to 3.8 ns, above the top's
3.0 ns limit and more than 0.6 ns after the capture banks. They close once
the partition tree meets its 1.3 ns budget, with the trunk as built. The
trunk itself is 0.34 ns over its 1.3 ns budget with estimated parasitics,
about 0.45 ns a millimetre of ``sg13g2_buf_16`` repeaters over the 2.2 mm
from the ``clk_core`` pin to partition 3's clock pin, plus 0.45 ns for the
first stage, divider flop and mux. At global route it read 1.01 ns, since
the long clock wires then take the upper metals.

The ``clk_core`` skew and the ``clk_core`` to ``clk_stat`` crossing are set
by the gated entries of the statistics event FIFO. Their flops lie across
1.8 mm of the strip, wherever their logic pulls them, and the tree builder's
gated subtrees spread them over 0.8 ns by themselves. Moving the gates'
tree down the delay chain puts their mean on the capture banks, but their
own spread remains. The cure is in placement, a region for the FIFO entries
beside the statistics control, which is outside these scripts. ``clk_stat``
misses by 0.1 ns on the same kind of spread, between the export slots and
the statistics pipeline.

Clock-pin slew at typical was measured in a session of its own on the
tree: one register clock pin is over 150 ps (192 ps, on
``u_ahb.u_regs.out_of_order[8]``), against 42 pins up to 348 ps after
routing before. Not checked: detailed routing and sign-off of these trees,
the flat timing script, the four-state and scan simulations, and the
typical corner in the clock report, which has none. The figures rest on the eco6 partition views and on a top netlist
synthesized before the partition's handoff ports changed.

On the stacked-table floorplan
------------------------------

The scripts of top-clock-8 were carried onto the floorplan with C1 under C0
and the arbiter at the mouth of the export channel, as top-clock2-1 to -4.
These reuse the netlist and floorplan of the flow's own run on that
floorplan (variant sd), so only placement (top-clock2-1) and the tree
(top-clock2-2 to -4, on the placement of -1) ran again. The change of the
project's clock report that left the divider flops out of the skew was not
carried over.

Cause of DPL-0036
~~~~~~~~~~~~~~~~~

The run that stopped with DPL-0036 (variant clk) still kept the arbiter and
export regions through the tree step: its placement log lacks the line that
removes them. Its 332 unplaced cells were hold buffers (94), leaf buffers of
the core reset tree (35), long-wire buffers (29), clock buffers of the
arbiter's slot gates (66) and registers around them. That run kept no
database at the failure, so the places of the cells could not be read back.
The slot gates' registers were members of the arbiter region, and a cell of
no region that the tree builder or the repair puts among them must be moved
out of the region, which from its middle lies beyond the legalizer's reach of
500 sites and 100 rows. The other failures were not located. With the
regions removed after global placement, the same scripts legalize with no
failure on this floorplan (top-clock2-1, and -2 to -4 with the core reset
tree of 585 buffers).

Two further faults of the scripts showed on this floorplan. The trunk
buffers were dropped at their geometric places and left to the legalizer.
The west branch point of both trunks lies under C1, where the four rows
between the partition row and C1's halo are 78% full after placement of the
partitions' pin-side cells, so the legalizer moved ``port_trunk_west0`` and
``rx_trunk_west1`` 210 um up, over C1, and ``port_trunk_west1`` 210 um
west. The root of the core reset tree was taken as the first net with a
buffer load after the synchronizer, which on this netlist is the net ahead
of the test-mode inverter, with two loads, so the 3,628 core reset pins kept
the flow's fanout buffers::

   u_core_reset: 2 loads on _00594_, 1 buffers replaced by 1 in 1 levels

Fixes
~~~~~

* Every cell that ``clock_trunks.tcl`` places takes the nearest gap in the
  rows within 60 um of its target and is fixed there, so the legalizer moves
  none of them. The west trunk buffers now stand 270 um from the branch
  point, the nearest gap under C1.
* The reset root is the net after the synchronizer that reaches the most
  reset pins through buffers::

     u_core_reset: 3628 loads on core_rst_n, 658 buffers replaced by 585 in 4 levels

* Placement leaves 321 ``clk_core`` registers outside the strip: 168 of the
  free list (``u_ctx.u_home``) in the 70 um column west of partition 0 and
  153 of the free list and the C1 queue registers in the rows under
  partitions 0 and 1. With them the tree builder's region covered the
  partition row, and the tree ran 12 levels up and down the strip, to
  3.566 ns at ``u_ctx.u_home.free_mark[100]``. Each group now hangs on a
  chain of repeaters from the first stage, about 500 um apart and kept off
  the SRAMs and the partition row, and the tree builder takes the chain's
  last net as a root (6 and 7 repeaters). The heads of these chains go back
  on the first stage after the tree, so that the delay stages below it do
  not delay them, and the tree is delayed only as far as its own latest
  register allows.

Results
~~~~~~~

Before is the flow's run on this floorplan (variant sd), after is
top-clock2-4, both on the tree with parasitics estimated from the
placement. The insertion and skew lines are the project's clock report
(``scripts/clock_report.sh --level bxtr_top --top-odb``, signed-off
partition netlist and parasitics), the tree lines the flow's
``4_clock_latency.rpt`` after repair, both at the slow corner in ``func``
unless marked.

.. list-table::
   :header-rows: 1
   :widths: 46 12 14 14 14

   * - Figure
     - Limit
     - Before (sd)
     - After (top-clock2-4)
     - Status
   * - ``clk_core`` insertion at top flops
     - 3.0 ns
     - 3.592
     - 3.424
     - miss
   * - ``clk_stat`` insertion at top flops
     - 3.0 ns
     - 2.951
     - 2.954
     - met
   * - ``clk_port`` insertion at partition flops
     - 5.1 ns
     - 3.667
     - 3.641
     - met
   * - ``clk_port`` insertion at the top (its reset synchronizer)
     - 3.0 ns
     - 0.862
     - 3.405
     - miss
   * - ``clk_core`` skew (divider flops counted)
     - 0.6 ns
     - 3.418
     - 3.254
     - miss
   * - ``clk_port`` skew
     - 0.6 ns
     - 2.805
     - 0.562
     - met
   * - ``rx_wclk`` skew
     - 0.6 ns
     - 2.722
     - 0.452
     - met
   * - ``clk_stat`` skew
     - 0.6 ns
     - 0.442
     - 0.840
     - miss
   * - crossing skew ``clk_core`` to ``clk_port``
     - 0.6 ns
     - 1.682
     - 1.205
     - miss
   * - crossing skew ``clk_core`` to ``clk_stat``
     - 0.6 ns
     - 0.760
     - 0.646
     - miss
   * - capture banks (flow report)
     -
     - 1.838 to 2.192
     - 2.151 to 2.537
     -
   * - ``clk_stat`` flops (flow report)
     -
     - 2.178 to 2.620
     - 1.880 to 2.720
     -
   * - partition ``clk_port`` pins (flow report)
     - budget 1.3 ns
     - 1.787 to 1.939
     - 1.712 to 1.937
     - miss
   * - worst setup at the end of the tree's repair (slow)
     - 0
     - -0.554
     - -1.224
     - miss
   * - worst setup, the written tree read in a session of its own (slow)
     - 0
     - -1.430
     - -1.249
     - miss
   * - worst hold after the tree's repair (slow, fast)
     - 0
     - +0.032, +0.028
     - +0.024, +0.012
     - met
   * - recovery at slow, removal at fast
     - 0
     - +0.67, +0.35
     - +0.47, +0.25
     - met
   * - hold buffers, tree step and shift session
     -
     - 1,661 and 175
     - 916 and 353
     -

Lines of the after report::

   bxtr_top   func   slow  clk_core insertion at top                 3.424    3.0 miss  u_stat.fifo_entry[441]
   bxtr_top   func   slow  clk_stat insertion at top                 2.954    3.0 met  u_stat.rec_key[9]
   bxtr_top   func   slow  clk_port insertion at top                 3.405    3.0 miss  u_clkgen.u_port_reset.stage1
   bxtr_top   func   slow  clk_core to clk_port crossing skew        1.205    0.6 miss  u_ahb.u_regs.cfg_wdata[31] to u_link1/u_regs.access_data[31]
   bxtr_top   func   slow  clk_core to clk_stat crossing skew        0.646    0.6 miss  u_stat.fifo_entry[443] to u_stat.read_event[74]
   bxtr_top   func   slow  clk_stat skew                              0.84    0.6 miss  u_export.slot_record[113] to u_stat.rec_key[9]
   bxtr_top   func   fast  clk_core to clk_port crossing skew        0.753    0.6 miss  u_ahb.u_regs.cfg_wdata[6] to u_link1/u_regs.access_data[6]
   bxtr_top   shift  slow  clk_core to clk_port crossing skew        1.022    0.6 miss  u_ahb.u_regs.cfg_wdata[31] to u_link1/u_regs.access_data[31]
   bxtr_top   shift  slow  hclk insertion at top                     2.329    3.0 met  u_ahb.u_bridge.request_addr[10]
   clock report: FAIL

The ``clk_core`` insertion that is left comes from the gated entries of the
statistics event FIFO, whose own subtrees reach 3.37 ns in the flow's
report (``u_stat.fifo_entry[441]``), as on the earlier floorplan. The
``clk_core`` skew counts the two divider flops, which the first stage clocks
at 0.17 ns by design. The trunk reaches the partition pins at 1.71 to
1.94 ns, so the partition flops sit at 3.0 ns and the crossing to
``clk_port`` cannot close while the top flops stay under their limit. The
partition reset synchronizers, delayed to the earliest partition flop,
then stand above the top's 3.0 ns limit as well.

The setup miss is new. The worst paths (-1.25 ns into
``u_ctx.u_home.free_lowest[3]``, 5.6 ns of priority logic) start at free
list registers in the rows under the partitions and end at others in the
column west of partition 0, and the two groups hang on separate branches,
which arrive 0.4 ns apart. Top-clock2-1, with the free list on the main
tree, read -0.713 ns on the same path, and the flow's run -0.554 ns. Read
again from the written tree in a session of its own, the flow's run gives
-1.430 ns (``u_ctx.u_queue.slot0_c1[43]``, a C1 queue register in the rows
under the partitions) and top-clock2-4 -1.249 ns, so the last line of the
repair does not hold for the written database; the legalization after the
repair, which moves cells up to 600 um, is the likely cause and was not
traced. The
free list belongs beside the context engine: placed there, neither its
branches nor the path would exist, which is a change of the placement
scripts and not of the tree.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content and outcome
   * - top-clock2-1
     - the saved scripts on this floorplan, placement included. Legalized
       with no failure (largest move 625 um); the core reset tree was not
       built; ``clk_core`` flops to 3.397 ns; setup -0.713 ns; 1,132 hold
       buffers.
   * - top-clock2-2
     - free sites for scripted cells, reset root found by fanout, branches
       for the registers outside the strip. ``clk_core`` flops to 3.031 ns;
       setup -1.212 ns; 889 hold buffers.
   * - top-clock2-3
     - the tree delayed by its own latest register. The tree builder had put
       the branch heads under its own buffers, so the delay stages delayed
       them as well: ``clk_core`` flops to 3.650 ns; setup -1.212 ns.
   * - top-clock2-4
     - branch heads back on the first stage. The scripts as they stand.

Not checked
~~~~~~~~~~~

Global and detailed routing, extraction and sign-off of these trees, the
typical corner and clock-pin slew, the flat timing script, and the four-state
and scan simulations were not run. The largest legalizer move is still
600 um, in the tree step's own legalization ahead of the scripts after the
tree; which cells make it was not traced. A single branch for all the
registers outside the strip, and a region for the free list, were not
tried. The figures rest on the partition views of the repair variant and on
the flow's synthesized netlist of this floorplan.

Displaced tree buffers and the matching of branches and gates
--------------------------------------------------------------

The note above left the tree step's 600 um legalizer move untraced. On
top-route-27's tree (variant s31, ``4_1_cts.odb``) it is two of the tree
builder's ``clk_core`` buffers, ``clkbuf_6_29`` and ``clkbuf_6_28``, put in
the top row at (1751, 1839) and (1739, 1839) um while their parent stands
at (1462, 1634) and their loads' centre at (1543, 1605) and (1678, 1607):
830 and 530 um off the straight way. The repeater step then reached their
far loads from the top row, and the queue's, the descriptor's and the
event key's registers behind them were the latest of ``clk_core``, 2.99 ns
at slow against a mean of 2.29 (estimated with the top's layer fit); the
latency matching delays the tree only as far as its latest register
allows, so it stopped at a target of 2.087 ns, 0.86 ns short of the
partition flops (2.950). 64 of the 1,921 tree buffers stood more than 200
um off their way, most of them on the event FIFO's gated trees.

Three steps in ``post_cts.tcl``, each behind its own variable and off in
the flow of record until a routed run judges them:

- ``CLOCK_DETOUR`` (um): a tree builder's buffer more than this off its
  way, and more than half of it from its loads' centre, moves to the
  nearest free site to that centre and is fixed; the leaf, repeater and
  split buffers of the later steps take free sites at once instead of
  waiting for the legalizer (which moved one of them 331 um).
- ``CLOCK_BRANCH_MATCHED``: the branches to the registers beside and below
  the partitions, which kept the arrival of their own chains (1.89 to 2.31
  ns), are delayed to the capture banks' target like the main tree.
- ``STAT_GATES_MATCHED``: on ``clk_stat`` the gated export slots (2.26 ns
  on average) and the ungated registers (2.76 ns) are delayed apart, each
  to the target, where one chain delayed both.

Clock report on the trees, parasitics estimated from the placement
(``scripts/clock_report.sh --top-odb``), func mode, slow corner, all from
top-route-27's placement (identical by digest in each variant):

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15

   * - Figure (ns, limit)
     - s31 (as built)
     - c1 (detour)
     - c2 (all three)
   * - matching target
     - 2.087
     - 2.285
     - 2.285
   * - ``clk_core`` insertion (3.0)
     - 2.849
     - 2.893
     - 2.886
   * - ``clk_stat`` insertion (3.0)
     - 2.924
     - 3.295
     - 3.132
   * - ``clk_stat`` skew (0.6)
     - 0.822
     - 0.933
     - 0.668
   * - ``clk_core`` skew, divider flops apart (0.6)
     - 0.988
     - 1.033
     - 0.931
   * - ``clk_core`` to ``clk_port`` crossing skew (0.6)
     - 1.188
     - 0.979
     - 0.987
   * - ``clk_core`` to ``clk_stat`` crossing skew (0.6)
     - 0.763
     - 0.794
     - 0.640

What is left on c2's tree: the ``clk_core`` registers lie between 2.35
and 2.65 ns but for the tick counter and ``tick_period`` at the east
edge (up to 3.03 ns, estimated with the fit) and the home vector's
``free_any`` below partition 0 (1.95 ns); the ``clk_stat`` registers at
the statistics SRAMs in the west and east corners reach 3.09 to 3.31 ns
(``u_stat.read_record[71]`` at x = 51 um), 0.4 to 0.6 ns after the rest.
The ``clk_port`` trunk reaches the partition pins at 1.675 ns where the
matching asks 1.027: root to centre and centre to the west tap are each
about 0.42 ns (900 um of wire each, read with the kit's clock wire
resistance of 2.49 ohm/um, into a buf_16 whose input slew is then 0.33
ns), behind 0.36 ns in the divider flop (a size-1 ``dfrbpq``) and 0.26 ns
in the test mux. The trunk's speed, not the top tree, now sets the
crossing skew to ``clk_port``.

c2 was then routed (shift-mode hold session, global route with its
repair, detailed route: no violation) and judged before any repair round
by the partial sign-off (look-c2) and the clock report on its layout
(sign-off's slow extraction, func mode):

- Clock report: ``clk_stat`` skew 0.517 ns and the ``clk_core`` to
  ``clk_stat`` crossing skew 0.512 ns, both met for the first time
  (top-eco-24: 0.757 and 0.728); ``clk_core`` to ``clk_port`` crossing
  skew 0.752 ns (0.963); insertion met (``clk_core`` 2.834, ``clk_stat``
  2.892 ns); the ``clk_core`` skew without the divider flops 1.298 ns
  (1.181), from the home vector's ``free_any`` below partition 0 to the
  event FIFO's entries.
- Sign-off on the routed base: setup -0.985 ns on 188 endpoints, 61.5 ns
  in all (top-route-27: -0.243 ns on 24, 3.01 ns), at the enables of the
  event FIFO's clock gates (``u_stat.read_pointer`` into
  ``g_entry[0].u_gate``, -0.985 and -0.670 ns) and C0's read data into the
  queue's slot address (-0.694 ns); hold -0.065 ns at fast in shift
  (54 endpoints) and -0.044 in func; 118 slew and 50 capacitance pins over
  (22 and 4), the global route's repair having put in 214 hold buffers
  (96).

The gates' clock pins stay early on the delay chain (the early-gate step
keeps their 122 registers each within the window) while the registers
that drive their enables move later with the tree, so each ns that the
tree gains comes off the enable paths. Not kept: the three steps stay off,
and the repair round on c2 was stopped at its first session. A tree built
to the crossing budget needs the enables of those gates timed in their own
right first (earlier enable registers, or gates nearer their registers).

The ``clk_stat`` step alone (variant c3, ``STAT_GATES_MATCHED = 1`` on
the flow of record, same placement), routed and judged like c2: the
matching put three delay stages on the export slots' gates alone (their
registers 2.082 ns on average on the tree, the ungated ones 2.384), but on
the routed base the ``clk_stat`` skew reads 0.786 ns (``u_export.slot_info``
to ``u_stat.rec_key[23]``, which reaches 3.186 ns, over the insertion
limit), the ``clk_core`` to ``clk_stat`` crossing skew 1.036 ns and setup
-0.430 ns on 23 endpoints (look-c3). Worse than top-eco-24 on every clock
figure but the ``clk_core`` to ``clk_port`` crossing (0.992 against
0.963); not kept.

top-clock4: leaves delayed to a window below each clock's latest
-----------------------------------------------------------------

Cause, read on release 1.0's routed top (sign-off's slow extraction, func
mode, the clock report's arrivals per register): the matching moves whole
trees, and below their roots the leaves spread. Of ``clk_core``'s 3,670 top
registers 931 arrive more than 0.6 ns before its latest (2.686 ns), 847 of
them the arbiter's slots at 1.9 to 2.08 ns, with the home vector's
``free_any`` at 1.50 ns; the 77 latest (2.45 to 2.69 ns) are the queue's
slots, the tick counter, the event key and some event FIFO entries. Of
``clk_stat``'s 1,692, the export slots (880, 2.12 to 2.25 ns) stand apart
from the statistics registers (2.5 to 2.88 ns). The crossing pairs to
``clk_port`` over 0.6 ns all join the partitions' ``u_regs`` and ``u_queue``
flops (2.83 to 3.09 ns) to the configuration registers and the capture
banks (2.08 to 2.19 ns), and those to ``clk_stat`` join 8 event FIFO
entries to ``u_stat.read_event``. The registers' setup slack on either
side of those groups was read on the same layout: 2.72 ns from the capture
banks, 0.53 ns from the configuration registers and the arbiter's slots
(into the read-back and ``desc_data``), 28 ns and 15 ns from and to the
export slots.

Step (``post_cts.tcl``, early leaves, ``EARLY_LEAF_WINDOW``): each top
register of ``clk_core`` and ``clk_stat`` gets a floor, its clock's latest
arrival less the window (0.45 ns at slow, estimated), raised where it
exchanges data with the partitions or with the other clock to that side's
latest less the window; registers found by a walk of the logic cones on
the database (716 and 733 crossing pins; the timer's fan-in search crashed
in this step, twice). A leaf net under its floor gets a chain of
``sg13g2_dlygate4sd1_1`` cells and an ``sg13g2_buf_4`` that drives its
registers. Variants, all at the tree with parasitics estimated from the
placement, and the clock report run with ``--top-odb`` on each
``4_1_cts.odb``:

.. list-table::
   :header-rows: 1

   * - run (variant)
     - placement; step
     - setup after the tree's repair (ns)
     - clk_core skew, dividers apart
     - clk_stat skew
     - crossing to clk_port
     - crossing to clk_stat
   * - release flow (s31, release 1.0's tree by digest)
     - release; none
     - +0.200
     - 0.988
     - 0.822
     - 1.188
     - 0.763
   * - top-area-1 (u1)
     - shared tie cells; none
     - -0.564
     - 0.860
     - 0.646
     - 0.812
     - 0.693
   * - top-clock4-1 (u3)
     - u1's; floors from the view alone, before the repair
     - -0.447
     - 0.542
     - 0.523
     - 0.815
     - 0.549
   * - top-clock4-2 (u5)
     - release; floors with the partitions' allowance, capped at 2.8 ns
     - -0.388
     - 0.812
     - 0.476
     - 0.618
     - 0.625
   * - top-clock4-3 (u6)
     - release; after the repair, held to the launch slack less 0.15 ns
     - +0.106
     - 0.812
     - 0.476
     - 0.915
     - 0.625
   * - top-clock4-4 (u7)
     - release; as top-clock4-3, two passes
     - +0.106
     - 0.825
     - 0.476
     - 0.915
     - 0.621

Release 1.0 itself, routed, read 1.182, 0.759, 0.962 and 0.735 on the same
figures, so the tree's estimate is not a fixed offset from the routed
result either way.

On top-clock4-1 the floor for the crossing registers came from the
partition's view alone (pin arrival plus the view's latest tree path,
2.930 ns), while the clock report's flat timing of the same tree put the
latest partition flop at 3.351 ns; top-clock4-2 adds that 0.27 ns
(``EARLY_LEAF_LINK_ALLOWANCE``). Its ``clk_core`` skew is then set by
C0's clock pin (2.137 ns, an SRAM, kept early by design for its read path)
against a capture bank that the step pushed past the clock's latest
(2.949 ns), and its setup after the tree's repair fell to -0.388 ns
(``u_ctx.u_tick.count[15]``). Each chain is held since then to its
registers' latest staying at or below the clock's latest (``need`` capped
before the cells go in). Top-clock4-3 runs the step after the tree's own
repair and holds each leaf to the setup slack of the paths that its
registers launch, less 0.15 ns, then repairs again: setup stays at
+0.106 ns (release flow +0.200), and 1,630 cells go into 969 leaves, 19 of
them held to their launch slack; the crossing to ``clk_port`` stays at
0.915 ns. A second pass on the arrivals and slacks that the first left
(top-clock4-4) added 196 cells in 191 leaves and changed no figure by more
than 0.013 ns. Read after the tree's legalization (the flow's own estimate,
``4_cts.odb``), the configuration registers of top-clock4-4 spread from
2.44 to 3.10 ns: the chains' cells, each placed at its leaf's centre, are
spread by the legalizer, so the step's own estimate (latest 2.92 ns) falls
short of the placed result. The flow takes top-clock4-3's step, one pass.

Reading the view in this step showed that the view reader's 'min' and
'max' both gave the mean (its loop variable took the argument's name):
the reset synchronizers of the trunks were always delayed to the mean of
the partition's tree, release 1.0 included. The reader is mended, and the
trunk leaves now ask for the mean by name, so their result is unchanged.
Top-clock4-2 alone ran with the mended reader and the view's earliest
path for the trunk leaves (``port_trunk_tap1_net``: 2.820 ns at slow
against 2.914 ns on the release flow's tree).

Top-clock4-3 routed with the rest of the flow (6 threads) and read by
sign-off's slack, electrical, clocks and antenna checks (look-u6): setup
-1.787 ns on 106 endpoints, 56.4 ns in all (release 1.0's base, s31:
-0.243 ns on 24), hold -0.126 ns at fast on 2 endpoints (the home vector's
``free_any`` into a scan input), 33 slew and 9 capacitance pins, one
antenna net at 205.1; clocks pass. The worst path runs from
``u_ctx.u_queue.read_c1[17]`` (launched 0.3 ns later than its capture
``u_ctx.evt_lost[11]``, both on early-leaf chains) through ``_21750_``, an
``sg13g2_nand2_2`` that drives 648.8 fF with a slew of 3.18 ns to an
inverter 227 um away: on the release flow's base the same gate drove a
repeater (``wire8527``) beside it, which this run's repairs did not put
in. The global route had read -0.080 ns, so the loss came in the detailed
route and its antenna repair. The repair round (variant u6e) ended its
setup repair at -0.552 ns on 33 endpoints (the release flow's round:
+0.102); after the rest of the round, read by the same checks (look-u6e):
setup -0.263 ns on 24 endpoints (2.9 ns in all, ``u_ctx.u_desc.key[59]``
into the queue's C0 slot), hold +0.050 ns, one slew pin (an SRAM data
input, 0.635 against 0.595 ns) and one capacitance pin (a hold buffer,
360.1 fF) over; antenna and clocks pass. The clock report on that layout
(sign-off's slow extraction, func, slow), against release 1.0's:

.. list-table::
   :header-rows: 1

   * - figure (ns, limit)
     - release 1.0
     - top-clock4-3 after its round
   * - clk_core insertion at top (3.0)
     - 2.686
     - 2.969
   * - clk_stat insertion at top (3.0)
     - 2.880
     - 2.984
   * - clk_core skew, dividers apart (0.6)
     - 1.182
     - 1.051 (``u_ctx.u_home.free_lowest[7]`` to ``u_arb.capture_beat[95]``)
   * - clk_stat skew (0.6)
     - 0.759
     - 0.509, met
   * - crossing to clk_port (0.6)
     - 0.962
     - 0.693 (``cfg_wdata[2]``, held by its launch slack)
   * - crossing to clk_stat (0.6)
     - 0.735
     - 0.717

Every skew figure moved toward its limit and the ``clk_stat`` skew met
it, but both insertion figures came within 0.03 ns of 3.0, three skews
still miss, and sign-off's setup misses: not a layout to keep. The step
stays in the flow, off (``EARLY_LEAF_WINDOW = 0``).

Two variants of the step on release 1.0's placement, routed with the rest
of the flow and read like top-clock4-3 (the tree's figures from the clock
report with ``--top-odb``; the routed base from sign-off's slack,
electrical, clocks and antenna checks):

* top-clock4-5 (variant u8): the chains' cells put on the nearest free
  sites at once (``EARLY_LEAF_LEGAL = 2``) instead of at their leaf's
  centre for the legalizer; 969 leaves, 1,630 cells, setup after the
  tree's repair +0.105 ns. Tree: 0.790, 0.490, 0.893, 0.612 ns. Routed
  base (look-u8): setup -0.493 ns on 53 endpoints
  (``u_arb.slot_read[0]`` to ``u_arb.desc_data[47]``), hold -0.104 ns at
  fast (the home vector's ``free_lowest[7]`` into a scan input), 19 slew
  and 8 capacitance pins, one antenna net at 216.3.
* top-clock4-6 (variant u9): as top-clock4-5, with a window of 0.55 ns
  within each clock (``EARLY_LEAF_OWN_WINDOW``), 0.45 ns left to the
  crossings; 872 leaves, 1,309 cells, +0.092 ns. Tree: 0.791, 0.654,
  0.887, 0.701 ns. Routed base (look-u9): setup -0.365 ns on 24 endpoints
  (the same path), hold -0.085 ns at fast in shift, 32 slew and 6
  capacitance pins (a queue read net at 564.1 fF), antenna met.

Against top-clock4-3's -1.787 ns on 106 endpoints, putting the chains'
cells on free sites at once keeps the routed base near the release flow's
(-0.243 ns on 24).

After the repair round, read by the same checks:

* top-clock4-6 (u9e, look-u9e): slack, electrical, clocks and antenna
  pass: setup +0.036 ns, hold +0.021 ns, no pin over a limit. The clock
  report on it (slow, func): ``clk_core`` skew without the dividers 0.784
  ns (C0's clock pin to ``u_ctx.evt_key[9]``; release 1.0 1.182),
  ``clk_stat`` skew 0.657 (0.759), crossings 0.999 (0.962) and 0.729
  (0.735) ns, and two figures that release 1.0 met now miss: ``clk_port``
  insertion at the top's reset synchronizers 3.173 ns against 3.0 (2.87)
  and the ``clk_port`` skew 0.704 ns (0.351), with the partitions' flops
  at up to 3.39 ns (3.09) and a slew of 0.802 ns at the input of the
  ``clk_core`` trunk buffer ``clk_core_west3`` (0.49). The tree itself is
  release 1.0's up to the step, so the later trunk comes from the routing
  of the step's layout, not read further here. Not kept.
* top-clock4-5 (u8e, look-u8e): slack, electrical, clocks and antenna
  pass: setup +0.066 ns, hold +0.054 ns, no pin over a limit. The clock
  report on it: ``clk_core`` skew without the dividers 1.008 ns (the home
  vector's ``free_lowest[7]`` to ``u_ctx.u_queue.port_c1[26]``), crossing
  to ``clk_port`` 0.690 ns (0.962), but the ``clk_stat`` skew 0.720 ns
  (0.759), the crossing to ``clk_stat`` 0.881 ns (0.735) and the
  ``clk_stat`` insertion 3.170 ns at ``u_stat.rec_key[23]``, over 3.0
  (2.880). Not kept.

Four routed layouts with the step (top-clock4-3, -5, -6 after their
rounds) each moved some of the clock report's figures toward their
limits and others away, and none met all four skews; two of them met
sign-off's slack and electrical checks as well as release 1.0 does. Moving
leaves later pushes the registers toward the clock's latest, which itself
grows from the tree's estimate to the routed layout (``clk_core`` 2.80 to
2.97 ns, ``clk_stat`` 2.71 to 3.17), so the window closes from both sides
at once; a tree whose latest registers come earlier (the tail of the queue
slots, the tick counter, the event key and ``u_stat.rec_key``) is what the
skews need next, not more delay at the early end. The flow keeps the step,
off.
