fixes: frame CRC, table capacity, word FIFO resets and shift skew
=================================================================

Four faults were found against the requirements, the Fibre Channel
standard and the specification after release 1.0. Each was mended at its
cause, and the bench case or check named below fails before the mend and
passes after it. All four went into one layout, the release run at
``77cdf7c``.

Frame CRC
---------

The checker fed each word from ``data[31]`` down to ``data[0]`` without
reflection, while FC-FS uses the IEEE 802.3 CRC-32 over the bytes in
transmission order, each byte least significant bit first. A frame with
the standard's CRC was a CRC error, so no exchange of a real link was ever
tracked. ``bxtr_crc32`` now takes the bits in wire order (``data[24]`` to
``data[31]`` first); polynomial, seed and residue are unchanged. The
bench's reference CRC is written in the reflected form, apart from the
RTL's, and the basic run starts with the specification's worked example
(CRC word ``0x07F0E36D``).

.. list-table::
   :header-rows: 1

   * - Bench (``signoff run --only design,bench``)
     - RTL before
     - RTL after
   * - worked example on link 0
     - CRC_ERRORS 1, LINK_EVENT.CRC, no exchange opened
     - good frame, exchange 040506/010203/1234 opened, record with three
       sequences
   * - the twelve runs, frames with the standard CRC
     - 0 of 12 pass
     - 12 of 12 pass

Table capacity
--------------

An ended exchange stayed in its chain as a keyless link until a sweep
operation unlinked it, and sweep operations ran only between descriptors.
The table now keeps each hash's chain head in its home entry apart from the
home entry's own slot, and an ended exchange is unlinked and freed at once
(doc/engine.rst, Table entries and Free entries; doc/design_review.rst,
A3). The capacity cases run in the bench's collide run.

.. list-table::
   :header-rows: 1

   * - Case
     - Engine before (UNTRACKED / OPENED / OPEN)
     - Engine after
   * - 300 open, 800 closing and opening pairs at line rate, SWEEP_EN 1
     - 349 / 971 / 213
     - 0 / 1,100 / 300
   * - the same on 64 home entries, 400 pairs, SWEEP_EN 0
     - 188 / 512 / 112
     - 0 / 700 / 300
   * - the same with four-frame exchanges
     - 588 / 899 / 130
     - 0 / 1,100 / 300
   * - full table, one exchange closed, another hash 12 to 400 words later
     - untracked in 5 of 6
     - opened in 6 of 6

The workload's mean retire time is 6.55 ``clk_core`` cycles a descriptor
on the new table, against 6.689 on the old one with the same bench.

The mutants check on the new RTL (bench of ``60cc66b``) caught 27 of 30
(2 proved equivalent) and 19 of 20 in control logic. One survivor was new:
``probe_home`` stuck at 0 where the walk keeps the home entry's view, under
which a new exchange after chain steps never takes its free home entry.
The basic run now has a case for it, which fails under that mutation made
by hand (entry 257 instead of 0xA5) and passes on the design.

Word FIFO resets
----------------

``rx_rst_n`` reset the ``clk_port`` synchronizer of the write side's alive
flag, so the flag fell at no relation to ``clk_port`` and reached the D
inputs of the read side's registers, and the entries, also cleared by
``rx_rst_n``, fed ``word_data`` under a read. Each side now sees the other's
reset only as a synchronized level, the Gray pointers cross through three
stages so that the fallen alive flag arrives first, and the entries have no
reset. This cannot be shown in a two-state simulation. The partition's
crossing entries were rewritten for the new structure, and its crossings
check passes (5 of 5) on link-fix-1 and on the release run.

Shift skew of the partitions
----------------------------

The partition's shift constraints created both clocks at its pins with one
waveform, so the word FIFO's crossings were repaired to 0.05 ns while the
top may bring the two pins 0.2 ns apart. The partition now adds 0.2 ns of
hold uncertainty between them, and flat timing judges the ``rx_wclk`` and
``clk_port`` paths inside the partitions in shift at both corners.

link-fix-1
----------

The partition at ``e9f2515`` (new CRC and word FIFO, the shift margin),
flow and repair round, then sign-off's physical checks alone (``--only``,
the bench then still on the old CRC). The shift hold session read the new
margin on the crossings:

::

   worst slack min -0.129
   [INFO RSZ-0046] Found 58 endpoints with hold violations.
   ...
   worst slack min 0.051

Every physical check passed but one capacitance pin:

::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout4702/X 322.6 fF (at most 300)

``fanout4702`` is a buf_1 that the round's ``repair_design`` added for
fanout; once routed, with three antenna diodes on its net, it drove more
than its limit. The round's new buffers now take buf_4, as at the top
(``ECO_NEW_BUFFER``), and the release run's partition passes the
electrical check.

Release run at ``77cdf7c``
--------------------------

One clean clone of ``77cdf7c`` with an empty build folder, 6 threads for
the top's flow and 8 for the partition's. ``make -k signoff`` built the
partition's flow and views; the partition's sign-off and the top's flow
then ran side by side, the sign-offs with ``--record``, since the new
design moves the record's figures (bench retire cycles, power, wire,
exceptions).

The partition (link-signoff-19): SIGNOFF PASS, 28 checks and the record
renewed; setup +0.961 ns and hold +0.051 ns, the shift mode's hold with
the new 0.2 ns between its clocks included, no slew or capacitance pin
over a limit, IR drop 0.042%, power 5.29 mW, coverage 100% of lines and
branches, every drawn mutant caught (30 of 30, 20 of 20).

The top missed setup from the tree on. Each stage's repair ended short,
on the same paths, in the flow's own view:

.. list-table::
   :header-rows: 1

   * - Stage
     - top-area-3 (the flow before, old table)
     - release run at ``77cdf7c``
   * - tree, after its repair
     - -0.229 ns
     - -1.107 ns on 50 endpoints (``u_ctx.u_home.update_valid``)
   * - global route, after its repair
     - -0.214 ns
     - -1.462 ns, total -91.9 ns (15 overflowed gcells)
   * - routed base on sign-off's extraction
     - -0.243 ns (release 1.0's base)
     - -1.806 ns, total -152.7 ns
   * - first repair round, setup repair
     - met after the second round
     - -1.700 ns, 134 endpoints left
   * - first round's result on sign-off's extraction
     - -0.160 ns on 27 endpoints (top-signoff-18)
     - -1.32 ns on 121 endpoints, total -81.8 ns

On the routed base with sign-off's extraction the violating endpoints are
stage D's decision and what it loads: the write-back queue's slots (94),
the arbiter's descriptor register (58), the event register's lost count
(15), the free list's head, the port register, and the home vector's
update and search (``update_addr``, ``free_lowest``), plus 38 inputs of
partitions 2 and 3 (``cfg_wdata``, ``cfg_addr``, ``scan_in``). The worst
path starts at C0's read register, passes the key compare (25 cells, of
which a ``nand4_1`` on a long net takes 1.27 ns), the hit and the new
choice among the write fields, and ends at the home vector's update
register 1.8 ns late:

::

   Startpoint: u_ctx.u_queue.read_c0[28]$_DFF_PN0_
   Endpoint: u_ctx.u_home.update_addr[2]$_DFF_PN0_
        1    0.083    1.269    5.868 v _18594_/Y (sg13g2_nand4_1)
        ...
                      0.057   11.390 v u_ctx.u_home.update_addr[2]$_DFF_PN0_/D
                              -1.806   slack (VIOLATED)

The new table puts more logic after the hit: the first and second write
of a descriptor are each chosen among five field sets (the hit's update,
the freed entry, a link, a HEAD, a new entry) by the hit, the end of the
exchange and the place of a new one, and the walk's next address compares
HEAD with the home entry. The partitions' inputs carry the hold delay cells
that the global route's two-corner repair put in, which then cost setup:
that repair read -2.1 ns of hold on ``u_link3/cfg_wdata``, where the
tree's database, with placement estimates, reads +0.92 ns at fast alone
and +0.47 ns with both corners defined. The first round brought these
inputs to -0.06 ns.

The second round's setup repair ended at -0.692 ns (the flow's final view:
-0.57 ns, total -14.4 ns). The machine stopped during the top's sign-off
(top-signoff-20), so it gave no verdict and the own checks did not run.
Its checks that had reported by then:

- failed: crossings (an entry for the partition resets' crossing into the
  partitions matched no crossing of the new word FIFO; the entry is
  removed), setup at slow (-0.925 ns on 81 endpoints, total -39.76 ns,
  ``first_c0[51]`` into ``u_ctx.u_home.update_addr[1]``) and clocks (a
  clock pin slew of 264 ps at ``u_ahb.u_bridge.state[2]``, 7 pins over
  150 ps at the typical corner);
- passed: design, size, structure, placement, antenna, parasitics,
  electrical, corners, exceptions (20), constrained and sdc.

Stage D: the key compare drives no write data
---------------------------------------------

The paths that missed all start at the key compare, which ends last in
stage D, and end at registers that load data chosen by the hit. The
decision is now formed once for a hit and once for a miss, and the
registers that it loads keep both versions where the hit chooses data:

- the write-back queue's slots keep each write's address, fields and
  LINK data after a hit and after a miss, with a copy of the hit that
  chooses at their output; of a write's other fields only one version
  writes each (``a_write_fields``);
- the event register keeps the entry and the sequence check's results
  the same way;
- the home vector registers each request where it is made and applies it
  a cycle later. The search still shows an update by the next
  descriptor's first stage D, which comes 4 cycles after the decision at
  the earliest (``a_home_settled``; the Murphi pipeline model treats the
  vector as updated at once and does not cover this).

The restructured decision alone was proved equivalent to the one before
it (yosys ``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct``: 860 of
860 cells). With the registers changed, the bench passes 17 of 17 with
retire cycles 6.55 as before; its twelve runs also pass in a Verilator
build with ``--assert``, which the sign-off's bench does not use, and
that build with ``settled`` tied to 0 fails the collide run; the
full-table run of the mutant proofs logs the same as before the change.

Release run at ``1675e41``
--------------------------

One clone of ``1675e41`` with an empty top build folder, 6 threads for the
top's flow. The partition's flow databases and views are those of a clone
of ``d5be645`` (the release run that the new stage D replaced, stopped in
the top's synthesis), copied in: none of the partition's flow inputs
differs between the two commits, and make found nothing to do for
``link-abstract``. The partition's sign-off (link-signoff-20) and the top's
flow (``make top-final``) then ran side by side at ``1675e41``, and the top's
sign-off (top-signoff-21, ``--record``) at ``f6ae241``, whose later commits
change only the mutant proofs and records.

.. list-table::
   :header-rows: 1

   * - Stage (setup at slow)
     - release run at ``77cdf7c``
     - release run at ``1675e41``
   * - tree, after its repair
     - -1.107 ns
     - -0.053 ns (``u_ctx.u_queue.port_addr[3]``)
   * - global route, after its repair
     - -1.462 ns, 15 overflowed gcells
     - -0.316 ns on 47 endpoints (``u_ctx.u_home.request_addr[4]``), 0
       overflowed gcells
   * - routed base on sign-off's extraction
     - -1.806 ns
     - -1.016 ns on 70 endpoints (``request_addr[4]``)
   * - first round's result on sign-off's extraction
     - -1.32 ns
     - +0.013 ns
   * - second round's result on sign-off's extraction
     - (-0.925 ns at sign-off)
     - +0.059 ns

The partition (link-signoff-20): SIGNOFF PASS, 29 checks, the figures of
link-signoff-19 (setup +0.961 ns, hold +0.051 ns, power 5.29 mW).

A variant with both of the home vector's request addresses registered, so
that the decision reaches only the request's two flags (a variant,
not committed), read +0.027 ns after the tree but -2.366 ns at the global
route (65 overflow, ``u_ctx.u_home.free_lowest[0]``), where the search had
moved: it was stopped there and is not kept.

The top's sign-off (top-signoff-21): SIGNOFF FAIL, 28 checks passed and
only the mutants check failed (25 of 30 against 26, runs/mutants.rst):
setup +0.059 ns at slow, hold +0.050 ns at fast, no slew or capacitance
pin over a limit, clocks, crossings, antenna, DRC, LVS, IR drop,
equivalence, gate-level simulation 24 of 24, power 57.66 mW. The record
was renewed from it (``--record``).

Own checks on these layouts: scan shift passes at both levels; flat
timing passes on every related-clock pair (the partitions' ``rx_wclk``
and ``clk_port`` paths in shift: worst hold +0.222 ns at fast); the area
report passes (top 53.00%, partition 54.32%). Four-state fails: the
partitions' ``rx_wclk`` chains end on a word FIFO entry
(``u_fifo.g_entry[5].entry_word[32]`` on the partition), which has no
reset since the word FIFO fix, so ``scan_out[2]``, ``[5]``, ``[8]`` and
``[11]`` are unknown after reset. The clock report fails: ``clk_stat``
insertion 3.245 ns against 3.0 and the skews within ``clk_core`` (1.379 ns,
dividers apart) and ``clk_stat`` (0.709 ns) and from ``clk_core`` to
``clk_stat`` (0.819 ns) against 0.6 ns (slow, func).

Scan chain ends of the partition
--------------------------------

Cause: the partition's stitching ended each chain on whatever flop came
last by place, and its ``rx_wclk`` chain ended on a word FIFO entry, which
has no reset. The top's stitching already chose its ends. That choice now
lives in ``flow/common/scan_ends.tcl`` and serves both levels, and in a
partition the end must also read no flop without a reset within 24 cells.
On the release run at ``c7865a8`` the chains end on
``u_filter.g_filter[0].g_word[1].mask_word[13]``,
``u_filter.g_filter[5].g_word[2].mask_word[1]`` and
``u_fifo.input_word[32]``.

The four-state simulation of the top netlist of the run at ``1675e41``
with the partition netlist of the run at ``c7865a8`` (below) passes,
which it did not with the partition of ``1675e41``::

   FOURSTATE rst_n from clk_stat phase 3: exp_clk first rises 3 clk_core edges after the synchronized release (clk_port 3, clk_stat 3)
   FOURSTATE PASS

Release run at ``c7865a8``
--------------------------

One clone with an empty build folder. The partition's flow took 32
minutes. Its sign-off (link-signoff-21) ended SIGNOFF FAIL on the
electrical check alone, 28 checks passed (setup +1.150 ns, hold +0.051
ns, power 5.32 mW)::

   fail slew/func/slow_1p08V_125C: 2 pins over; worst split_u_regs_read_data__4__/A 2.693 ns (at most 2.507), _17723_/Y 2.691 ns (at most 2.507)

The repair round had split ``u_regs.read_data[4]`` for slew with a
repeater at the middle of the net, and the legalizer put it 56 um further
from its ``sg13g2_nand4_1`` driver, whose side of the net then carried
about 215 um. The partition now gets a second round on sign-off's
parasitics of the first one's result (``repair2``), as the top does. The
top's flow of this run was stopped after its global route (-0.424 ns
after repair, 0 overflow), since the partition's views change.

top-clock5: the branches matched to the tree
--------------------------------------------

Cause, read on the routed top of the run at ``1675e41`` (sign-off's slow
extraction, func mode, arrivals per register): of the 204 ``clk_core``
registers under 2.0 ns, 195 are ``u_ctx.u_home.free_mark`` bits and the
rest the home vector's ``free_lowest``, request and update registers. They
hang on the branch chain (``clk_core_branch``, ``clk_core_west1`` to
``west6``), which stays on the first stage, and arrive at 1.58 to 1.88
ns, while the bulk of ``clk_core`` arrives at 2.2 to 2.7 ns. The worst
setup paths into those registers had 0.12 ns of slack (``free_lowest[3]``)
and 0.19 ns (``request_addr[4]``); the worst out of them to other
registers 2.21 ns, and the worst hold into them 1.94 ns at slow.

Fix: ``CLOCK_BRANCH_MATCHED = 1``, a step that the flow already had,
delays the branch buffer by a chain of its own to the capture banks'
target. The tree put five stages on it (2.406 ns against a target of
2.424). On the placement of the run at ``c7865a8``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Without the step
     - With it (top-clock5)
   * - after the tree's repair, setup
     - -0.053 ns
     - -0.053 ns
   * - global route after repair, setup
     - -0.424 ns
     - +0.041 ns
   * - global route after repair, hold
     - +0.040 ns
     - +0.075 ns
   * - hold buffers at the global route
     - 105
     - 40
   * - overflow
     - 0
     - 0

The step is on in the flow of record since ``1ee6566``. top-clock5 was
routed on with the partition views of ``c7865a8``, for a look at the
routed figures ahead of the release run.

Release run at ``1ee6566``
--------------------------

One clone. The partition's base flow and first round were copied from the
run at ``c7865a8`` in the same session (same partition inputs); its second
round, views and sign-off ran in the clone, the top's flow from an empty
build folder beside the partition's sign-off, then the top's sign-off
with ``--record`` and the own checks.

The partition's second round found 2 pins over a limit, split one net and
resized 3 buffers. link-signoff-22: SIGNOFF PASS, 29 checks, setup +1.162
ns, hold +0.051 ns, power 5.32 mW.

.. list-table::
   :header-rows: 1

   * - Top stage
     - Release run at ``1675e41``
     - Release run at ``1ee6566``
   * - after the tree's repair
     - -0.053 ns
     - -0.053 ns
   * - global route after repair (hold buffers)
     - -0.316 ns
     - +0.021 ns (40)
   * - routed base, sign-off's extraction
     - -1.016 ns
     - -0.519 ns
   * - after the second round
     - +0.059 ns
     - +0.133 ns

top-signoff-22: SIGNOFF OPEN, 29 checks passed, the mutants check open
(25 of 30 against 26, listed in ``signoff/pending``)::

   figures: bench_retire_cycles=6.55 synth_cells=22037 ... power_mw=57.829 period_ns=8.333 setup_slack_ns=0.13292 hold_slack_ns=0.05044
   SIGNOFF OPEN bxtr_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Own checks on these layouts: four-state PASS, scan shift PASS at both
levels, flat timing PASS (worst +0.187 ns, ``rx_wclk`` to ``clk_port``
hold in shift at fast), area report PASS (top 53.00%, partition 54.32%,
hold buffers 3.96% of the top's cell area). The clock report fails at
slow in func:

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - ``1675e41``
     - ``1ee6566``
   * - ``clk_stat`` insertion at top (3.0)
     - 3.245
     - 3.262
   * - ``clk_core`` skew, divider flops apart (0.6)
     - 1.379
     - 0.917
   * - ``clk_stat`` skew (0.6)
     - 0.709
     - 0.699
   * - ``clk_core`` to ``clk_stat`` crossing skew (0.6)
     - 0.819
     - 0.805

The ``clk_core`` skew now runs from the home vector's earliest register
(``free_mark[105]``) to the event FIFO's gated entries
(``u_stat.fifo_entry``), and the ``clk_stat`` figures end at
``u_stat.read_event``. Not mended in this run.

top-clock6: the ``clk_stat`` tree
---------------------------------

Cause, read on the routed top of the release run at ``1ee6566``
(sign-off's slow extraction, func mode, the clock path of every
``clk_stat`` register traced back to the divider): the latest registers,
``u_export.exp_data``, ``exported``, ``export_drops`` (x 2150 to 2350 um)
and ``u_stat.read_event``, ``rec_key`` (x 710 to 930 um), hung on
two-repeater chains that the flow's long-net step had hung from the tree
builder's level-4 buffers ``clkbuf_4_4``, ``4_5`` and ``4_7`` at x 1650,
650 to 850 um away. The chains' two stages put them at 3.17 to 3.43 ns
(late) where the rest of the ungated registers arrived at 2.89 to 3.0 and
the gated export slots at 2.69 to 2.77, while level-3 buffers of the same
tree stood 100 to 250 um from them (``clkbuf_3_0_0`` at x 828,
``clkbuf_3_6_0`` at x 2495). The same step had hung the event FIFO's
gated entries of ``clk_core`` (``u_stat.g_entry``) and one home vector
leaf on such chains.

Fix (``fd6de34``, ``flow/bxtr_top/post_cts.tcl``):

* ``CLOCK_NET_REACH_SOURCE = 1``: each far group's chain starts at the
  buffer of its own tree (through buffers, never past a clock gate) whose
  estimated arrival plus one stage for each repeater comes closest to the
  far driver's own arrival, with the fewest repeaters the way needs or one
  more, and room under the fanout limit. 14 of the 14 far groups of the
  tree moved to another buffer, with 16 repeaters instead of 28.
* ``CLOCK_STAT_INSERTION_MARGIN = 0.3``: ``clk_stat``'s latest register
  bounds the matching target as ``clk_core``'s does. With the far groups
  earlier, ``clk_core``'s latest no longer bound the target, which rose
  by 0.104 ns and took ``clk_stat`` with it. The margin is the growth of
  ``clk_stat``'s latest from the tree's estimate to sign-off's extraction
  on the run at ``1ee6566`` (2.963 to 3.262 ns).

Each tree ran on the placement of the release run at ``1ee6566`` (the
inputs of placement are unchanged since), read by the clock report with
``--top-odb`` (parasitics estimated from the placement), slow corner:

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - Before
     - top-clock6-1
     - top-clock6-2
     - top-clock6-3
     - top-clock6-4
   * - ``clk_stat`` insertion at top flops (3.0)
     - 3.171
     - 3.033
     - 2.936
     - 2.857
     - 2.858
   * - skew within ``clk_stat`` (0.6)
     - 0.691
     - 0.490
     - 0.490
     - 0.464
     - 0.464
   * - ``clk_core`` insertion at top flops (3.0)
     - 2.842
     - 2.832
     - 2.832
     - 2.729
     - 2.612
   * - ``clk_core`` skew, dividers apart (0.6)
     - 0.596
     - 0.493
     - 0.493
     - 0.590
     - 0.472
   * - crossing ``clk_core`` to ``clk_port`` (0.6)
     - 0.768
     - 0.681
     - 0.681
     - 0.781
     - 0.896
   * - crossing ``clk_core`` to ``clk_stat`` (0.6)
     - 0.667
     - 0.577
     - 0.480
     - 0.533
     - 0.669
   * - crossing ``clk_core`` to ``clk_port``, shift (0.6)
     - 0.600
     - 0.508
     - 0.508
     - 0.611
     - 0.729
   * - crossing ``clk_core`` to ``clk_stat``, shift (0.6)
     - 0.442
     - 0.396
     - 0.493
     - 0.346
     - 0.444

* top-clock6-1: far groups from other buffers, chains of up to three
  repeaters more than the way needs; target still bound by ``clk_core``
  alone (2.528 ns, 0.104 above the run at ``1ee6566``). Two export groups
  took four ``buf_16`` in 280 um from ``clkbuf_1_1_0``, which gave far
  less than four stage delays: ``exported[9]`` became the earliest
  ``clk_stat`` register.
* top-clock6-2: ``clk_stat``'s latest bounding the target with the
  common margin of 0.2 ns.
* top-clock6-3: chains of the fewest repeaters or one more, and the
  margin of 0.3 ns: target 2.350 ns. The flow of record.
* top-clock6-4: as -3, with the loads of over-full nets moved first to a
  sibling buffer (``CLOCK_FANOUT_SIBLINGS = 100``): ``clk_stat`` did not
  move, and ``clk_core``'s delay chain came out one stage shorter. Off.

On the estimate, the figures that the release run at ``1ee6566`` met after
routing are within 0.013 ns of their value on that run's own tree
(crossings to ``clk_port`` 0.781 and 0.611 against 0.768 and 0.600), and
the tree's setup after its repair reads -0.045 ns (-0.053 before) with
1,333 hold buffers (1,388).

Release run at ``fd6de34`` and the last repair
----------------------------------------------

One clone of ``fd6de34`` with an empty build folder, 6 threads for the
top's flow. The partition's flow ran from 15:37 to 16:11 and its sign-off,
link-signoff-23, ended SIGNOFF PASS with 29 checks and the figures of
link-signoff-22 (setup +1.162 ns, hold +0.051 ns, power 5.32 mW). The
top's flow ran from 16:32 to 18:29:

.. list-table::
   :header-rows: 1

   * - Top stage
     - Release run at ``1ee6566``
     - Release run at ``fd6de34``
   * - after the tree's repair (hold buffers)
     - -0.053 ns (1,388)
     - -0.045 ns (1,333)
   * - global route after repair (hold buffers)
     - +0.021 ns (40)
     - -0.215 ns (121), 0 overflowed gcells
   * - routed base, sign-off's extraction
     - -0.519 ns
     - -0.839 ns
   * - first round's result, sign-off's extraction
     - -
     - +0.087 ns
   * - after the second round (the round's view)
     - -
     - +0.105 ns

The clock report on the routed base (sign-off's slow extraction of the
base, ``--top-netlist``/``--top-spef``, slow corner only): ``clk_stat``
insertion 2.887 ns and skew 0.420 ns, crossing skews 0.535 ns to
``clk_port`` and 0.580 ns to ``clk_stat``, ``clk_core`` skew with the
dividers apart 0.773 ns.

The top's sign-off of the second round's result (top-signoff-23) was
stopped in its DRC, after the other checks had reported: 24 passed (LVS,
slack, clocks, crossings, IR drop, gate-level simulation among them), the
mutants check open as before, and two failed::

   fail nets: 1 nets break an antenna rule: net1757 on Metal2 at output1758/A (ratio 395.29, at most 200.00)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst link_diode_728/A 2.853 ns (at most 2.507), link_diode_534/A 2.543 ns (at most 2.507)

* The slew pins are the diodes beside partitions 3 and 2 on
  ``rx_rst_tree_root_net``: the ``rx_wclk`` reset's root, a ``buf_16`` at
  x 1786, drove the four partitions' ``rx_rst_n`` pins (0.26 pF each) over
  0.88 pF of wire, 0.32 ns of slew at the driver and 2.86 ns at partition
  3's pin. The rounds keep every reset tree net as routed
  (``eco_keep.tcl``), so none of them split it.
* ``net1757`` runs from partition 3's ``scan_out[0]`` to its port buffer,
  a ``buf_1``. The rounds' antenna repair had put ten diodes on it, none
  on the Metal2 piece that ends at the buffer's input, whose cumulative
  area ratio stayed at 395.

Fix (``0c97d4a``, ``f1556fa``): a last repair on sign-off's parasitics of
the second round's result (``flow/bxtr_top/eco_last.tcl``, variant
repair3, the final layout). A reset tree net with a pin over the slew
limit gives each group of loads farther than 1,000 um from its driver a
``buf_16`` at the group's centre; a buffer whose input breaks an antenna
ratio in the router's own check takes the smallest buffer whose gate
area brings the ratio 20% under the limit. On this layout it put three
``buf_16`` on the reset net (at partitions 0, 2 and 3) and made
``output1758`` a ``buf_8`` (gate area 0.7254 against 0.1807 um2); the
changed nets routed clean in two passes and the router's antenna check
found no net. A partial sign-off of that layout in a second clone
(top-last-1: antenna, electrical, slack and parasitics) passed, setup
+0.106 ns and hold +0.050 ns. The release clone was then brought to
``f1556fa``, and ``make top-final`` ran only the last repair, with the
same edits, before the top's full sign-off. The first start of that part
ran twice by a slip of the run script: one sign-off found the last
repair's layout not yet written and failed, the other found its folder
in use; both were stopped, the clone's ``runs/signoff.csv`` was restored
from the commit, and the sign-off was started once more (top-signoff-24).

top-signoff-24, on the last repair's layout: SIGNOFF OPEN, 29 checks
passed and the mutants check open (25 of 30 caught against 26, listed in
``signoff/pending``)::

   SIGNOFF OPEN bxtr_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=6.937e+05 wire_length_um=3.7291e+06 power_mw=57.753 period_ns=8.333 setup_slack_ns=0.1062 hold_slack_ns=0.050321 ...

Setup +0.106 ns (slow, func), hold +0.050 ns (fast, func), no slew or
capacitance pin over a limit, no antenna net, DRC 0 and LVS clean, IR drop
0.150%, clock slew 41 ps, power 57.75 mW, gate-level simulation 24 of 24.
The record was renewed from this run (``--record``).

The clock report on these layouts (slow, func; runs/own-checks.rst has
the whole table), against the release run at ``1ee6566``:

.. list-table::
   :header-rows: 1

   * - Figure (limit)
     - ``1ee6566``
     - ``f1556fa``
   * - ``clk_stat`` insertion at top flops (3.0)
     - 3.262
     - 2.893
   * - skew within ``clk_stat`` (0.6)
     - 0.699
     - 0.422
   * - crossing skew ``clk_core`` to ``clk_stat`` (0.6)
     - 0.805
     - 0.589
   * - crossing skew ``clk_core`` to ``clk_port`` (0.6)
     - 0.513
     - 0.548
   * - ``clk_port`` insertion at the top's flops (3.0)
     - 2.912
     - 2.971
   * - ``clk_core`` insertion at top flops (3.0)
     - 2.969
     - 2.696
   * - ``clk_core`` skew, divider flops apart (0.6)
     - 0.917
     - 0.779
   * - ``clk_core`` skew, divider flops counted (0.6)
     - 2.809
     - 2.538

Every figure that the run at ``1ee6566`` met is met again, and the
``clk_stat`` insertion, the ``clk_stat`` skew and the crossing skew to
``clk_stat`` are met now, at both corners and in both modes. The two
``clk_core`` skews still miss at slow: the earliest registers are the
home vector's (``free_mark[105]``) and the latest the queue and sweep
registers; with the divider flops, which stand at the first stage's tap,
2.538 ns.

The ``clk_core`` branch west of the partitions (top-clock7)
-----------------------------------------------------------

Cause. The clock report's skew within ``clk_core`` with the divider flops
apart read 0.779 ns at slow on the release layout. On sign-off's slow
extraction of that layout (the arrival at each register's clock pin, read
in a timing session of its own outside the flow), the 204 registers of the branch that the tree builds from its
first stage to the column west of partition 0 (195 of the home vector's
``free_mark`` registers, seven of ``free_lowest``, ``request_addr[4]`` and
``update_addr[4]``) came at 2.013 to 2.251 ns, and the other 3,609 of
``clk_core`` at 2.366 to 2.831 ns. The tree had delayed the branch to the
capture banks' target of 2.350 ns on the placement's estimate
(``CLOCK_BRANCH_MATCHED``, 4 delay stages); routed, the branch came 0.16
ns sooner than that estimate and the rest of the tree 0.28 ns later.

The paths that a later branch clock changes have room for it: on the same
extraction the worst setup from a branch register to another ``clk_core``
register is +3.101 ns at slow, and the worst hold into a branch register
from another +0.486 ns at fast (a scan path into ``free_mark[114]``).

Fix (``0fbb198``): the last repair (``eco_last.tcl``) puts stages of the
tree's delay cell (``buf_16``) ahead of the branch buffer
(``LAST_CLOCK_BRANCH = clk_core_branch``), as many as bring the middle of
the branch registers' arrivals to the middle of the others', each stage
taken as long as the branch buffer's own delay on sign-off's extraction.
On the release layout it measured 0.467 ns to go and 0.114 ns a stage,
and put four stages beside the branch buffer; the changed nets routed
clean and the router's antenna check found no net.

top-clock7, a partial sign-off of that layout in the release clone
(``--only parasitics,slack,electrical,antenna,clocks``): all five passed,
setup +0.106 ns and hold +0.050 ns as before. The clock report on its
netlist and extraction (``--top-netlist``/``--top-spef``, once with each
corner's extraction): the skew within ``clk_core`` with the divider flops
apart 0.443 ns at slow in both modes (0.779 before) and 0.206 ns at fast
(0.344); the latest registers are now the arbiter's slot registers. Every
other figure is as it was; the skew with the divider flops counted reads
2.539 ns at slow and 1.148 ns at fast, as before.

The release clone was then brought to ``0fbb198``, and ``make
top-final`` ran only the last repair again, with the same edits as
top-clock7, before the top's full sign-off, top-signoff-25: SIGNOFF OPEN,
29 checks passed and the mutants check open as before (25 of 30 caught
against 26)::

   SIGNOFF OPEN bxtr_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
   figures: ... cell_area_um2=6.9388e+05 wire_length_um=3.7292e+06 power_mw=57.84 period_ns=8.333 setup_slack_ns=0.1062 hold_slack_ns=0.050322 ...

Setup +0.106 ns (slow, func), hold +0.050 ns (fast, func), no slew or
capacitance pin over a limit, no antenna net, DRC 0 and LVS clean, IR drop
0.150%, power 57.84 mW, gate-level simulation 24 of 24. The record was
renewed from this run (``--record``). The own checks that followed in the
same clone: four-state PASS, scan shift PASS, area report PASS (hold
buffers 4.23%), flat timing PASS (worst +0.163 ns), clock report FAIL on
the skew within ``clk_core`` with the divider flops counted alone (2.539
ns at slow, 1.148 ns at fast); without them 0.443 ns at slow and 0.206
ns at fast, met (runs/own-checks.rst).
