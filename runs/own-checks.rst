own-checks: the project's own checks on the final layouts
=========================================================

The project's scripts (``make own-checks``) on the final layouts of this
pass: the partition of its sixth repair round (eco6, signed off in
link-signoff-7) and the final top (flow variant scan: the route of
top-route-2 with the hclk chain's end moved, on the partition's eco6 views
and GDS), whose netlists and parasitics come from the sign-off runs
link-signoff-7 and top-signoff-5. Each measurement script also failed on
its bad input in this pass (tests/cases/area_report_bad.sh,
clock_report_bad.sh and flat_timing_bad.sh, run one by one).

Flat timing across the hierarchy
--------------------------------

``scripts/flat_timing.sh`` (both levels' netlists and parasitics in one sta
session per mode and corner, 261 s). Worst slack per related-clock pair, ns::

   pair                 check   func/slow  func/fast shift/slow shift/fast
   clk_core > clk_port  setup      -4.126      3.175     26.708     34.229
   clk_core > clk_port  hold        0.052      0.003      0.810      0.276
   clk_port > clk_core  setup      -6.617      0.207     24.248     33.222
   clk_port > clk_core  hold        1.376      0.417      1.242      0.363
   clk_core > clk_stat  setup       0.523      2.512     33.881     36.483
   clk_core > clk_stat  hold        0.455      0.504      0.626      0.573
   clk_stat > clk_core  setup      -2.125      3.742     28.763     35.021
   clk_stat > clk_core  hold        1.305      0.326      1.151      0.264
   clk_stat > exp_clk   setup      11.589     16.365     15.057     19.833
   clk_stat > exp_clk   hold        3.566      1.320      3.566      1.320
   exp_clk > clk_stat   setup     -13.960      8.702    -10.492     12.170
   exp_clk > clk_stat   hold        3.124      0.890      3.124      0.890
   flat timing: FAIL, 5 slacks negative

Every hold slack is met across the hierarchy (clk_core to clk_port by
3 ps at fast); setup misses at slow in func are the top's unrepaired
routed nets (exp_ready into the export data, the configuration read-back
from the partitions, the handoff words).

Clock trees
-----------

``scripts/clock_report.sh``, slow corner, func mode (shift in brackets
where it differs)::

   bxtr_link  clk_port insertion                     2.131  5.1  met
   bxtr_link  rx_wclk insertion                      1.503  5.1  met
   bxtr_link  clk_port skew                          0.312  0.6  met
   bxtr_link  rx_wclk skew                           0.138  0.6  met
   bxtr_top   clk_core insertion at top              3.446  3.0  miss
   bxtr_top   clk_stat insertion at top              4.219  3.0  miss (4.056)
   bxtr_top   clk_port insertion at partitions       3.899  5.1  met
   bxtr_top   rx_wclk insertion at partitions        3.439  5.1  met
   bxtr_top   clk_core skew                          3.303  0.6  miss
   bxtr_top   clk_stat skew                          1.143  0.6  miss
   bxtr_top   clk_port skew                          3.08   0.6  miss
   bxtr_top   clk_core to clk_port crossing skew     1.26   0.6  miss (1.12)
   bxtr_top   clk_core to clk_stat crossing skew     1.617  0.6  miss (1.454)

The clk_core skew runs from the divider flop at the clk_core pin
(u_clkgen.stat_phase) to the last statistics flop, and the clk_port skew
from the partition reset synchronizers beside the test mux to the
partition flops. The SDCs set no clock-path slew limit, so the clock slew
is reported without one (1.475 ns at the rx_wclk trunk's east repeater).

Area
----

``scripts/area_report.sh``: area report PASS. Partition 63.85% utilized
(454,739 um2 of cells, 192,533 um2 of SRAM in 1,013,742 um2 of core), hold
buffers 0.63% of cell area; top 57.32% outside the partitions (559,748 um2
of cells, 902,805 um2 of SRAM), hold buffers 5.76% (1,974 buffers,
32,235 um2), channels between partitions 39.84 um (at most 40).

Four-state and scan shift simulations
-------------------------------------

``make scanshift``: every chain of both final netlists flushes intact in
the shift mode (partition chains 0 to 2; top chains 0 to 11 through the
partitions and 12 to 15 of its own). ``make fourstate`` passes on the
final top: no control output is unknown after reset, the dividers take
the same phase after every reset, from each phase of clk_stat, and
STATUS.INIT_DONE sets.

On the routed top before the chain's end was moved (variant base) it
failed::

   FOURSTATE FAIL 151.000 ns: scan_out unknown (x000000000000000)
   FOURSTATE 743.000 ns: scan_out known again after 592.000 ns

since the hclk chain, stitched by location, ended on
u_ahb.u_bridge.request_wdata[23], a bridge data flop without a reset;
``flow/bxtr_top/scan_end.tcl`` moves u_ahb.u_bridge.hrdata[21] to the
chain's end (runs/top-route.rst).

This landing
------------

On the partition of link-signoff-9 (final layout): the scan shift
simulation flushes all three chains intact (1,596, 1,596 and 669 flops),
and the clock report passes (clk_port insertion 1.546 ns and skew 0.329 ns,
rx_wclk 1.452 ns and 0.154 ns, at slow in func).

On the top of top-route-3, whose detailed route had not ended, the checks
ran on the netlist after the tree and the shift-mode hold session
(``4_2_shift.odb``, written out as Verilog), with the partition's final
netlist. The four-state simulation passes, and shows the dividers take the
same phase after every reset::

   FOURSTATE power-on reset: exp_clk first rises 3 clk_core edges after the synchronized release (clk_port 3, clk_stat 3)
   FOURSTATE rst_n from clk_stat phase 0: exp_clk first rises 3 clk_core edges after the synchronized release (clk_port 3, clk_stat 3)
   FOURSTATE rst_n from clk_stat phase 1: exp_clk first rises 3 clk_core edges after the synchronized release (clk_port 3, clk_stat 3)
   FOURSTATE rst_n from clk_stat phase 2: exp_clk first rises 3 clk_core edges after the synchronized release (clk_port 3, clk_stat 3)
   FOURSTATE rst_n from clk_stat phase 3: exp_clk first rises 3 clk_core edges after the synchronized release (clk_port 3, clk_stat 3)
   FOURSTATE PASS

The scan shift simulation on the same database fails on chains 12 and 13,
and the fault is in the database, not in the check. The tree builder cloned
the four clock gates of the statistics event FIFO
(``clone_1_u_stat.g_entry[0..3].u_gate.u_gate``, not present after
placement) and left every clone's CLK pin unconnected, so 304 flops of the
two chains had a clock net driven by a gate with no clock. The trace had
printed an empty net name for the open pin; it now names the open pin and
fails a chain with a flop that has no clock source
(``chain 12 traced: 1828 flops on clk_core (1528), open
clone_1_u_stat.g_entry[0].u_gate.u_gate/CLK (75)``, and the simulation
independently reads 256 unknown bits on chain 12). It was seen to fail on a
copy of a passing netlist with one clock gate's CLK disconnected. The
stacked-table top (run stack-b) has no cloned gates, and its chains 12 to
15 flush intact (1,828, 1,827, 1,686 and 96 flops). The flow does not yet
stop on an open clock gate pin after the tree.
Flat timing, the clock report and the
area report of the top were not run, since they read its sign-off
parasitics.

On top-route-5
--------------

The project's scripts on top-route-5's final layout and the parasitics of
its sign-off run top-signoff-8, with the partition of link-signoff-9.

Flat timing across the hierarchy passes: every related-clock pair has
positive setup and hold slack in both modes at both corners (137 s)::

   pair                 check   func/slow  func/fast shift/slow shift/fast
   clk_core > clk_port  setup       0.133      2.925     31.605     36.131
   clk_core > clk_port  hold        1.419      0.511      1.618      0.590
   clk_port > clk_core  setup       0.033      3.446     30.949     35.794
   clk_port > clk_core  hold        1.141      0.418      0.960      0.347
   clk_core > clk_stat  setup       0.583      2.696     32.316     36.028
   clk_core > clk_stat  hold        1.231      0.483      1.522      0.596
   clk_stat > clk_core  setup       0.301      3.186     31.989     36.508
   clk_stat > clk_core  hold        1.168      0.370      0.904      0.268
   clk_stat > exp_clk   setup      13.562     17.077     16.996     20.535
   clk_stat > exp_clk   hold        2.083      0.988      2.048      0.978
   exp_clk > clk_stat   setup       7.507     15.248     10.941     18.707
   exp_clk > clk_stat   hold        1.916      0.517      1.882      0.507
   flat timing: PASS

The scan shift simulation passes on both final netlists: all 16 chains of
the top flush intact (chains 12 to 15 of 1,830, 1,829, 1,686 and 96 flops).

The four-state simulation fails. The dividers take the same phase after
the power-on reset and after a reset from each phase of ``clk_stat`` (every
line reads ``exp_clk first rises 3 clk_core edges after the synchronized
release (clk_port 3, clk_stat 3)``), and STATUS.INIT_DONE rises, but
``scan_out[12]`` is unknown for 9 ns at 168 ns and from 185 ns until the
table sweep ends (17.3 us). Chain 12 ends on
``u_ctx.u_queue.slot0_c1[53]``, which has a reset but loads the table's
read data, unknown before the sweep has written it, in every cycle in which
the queue is empty. The stitching's rule (a flop with a reset) is not
enough; the end should hold its reset value until the design writes it.

The clock report fails at slow in func: clk_core insertion at top flops
4.439 ns (3.0), clk_stat 3.324 ns (3.0), the clk_port synchronizers at the
top 3.018 ns, clk_core skew 4.256 ns (the dividers on the first stage at
0.17 ns against the gated event FIFO entries), clk_stat skew 1.273 ns, and
the crossing skews 0.865 ns (clk_core to clk_port) and 1.137 ns (clk_core
to clk_stat) against 0.6; the partitions' insertion, the clk_port, rx_wclk
and hclk skews are met. At fast the clk_core to clk_port crossing skew is
met (0.481 ns).

The area report fails on one line: the starting utilization is 54.39%
against the specification's 52.0 +- 1.5% (485,149 um2 of cells after scan
replacement and 902,805 um2 of SRAMs in the fixed outline), since the
two-beat handoff's slots grew the top. Hold buffers are 4.63% of the cell
area (1,961 buffers), the channels 39.84 um, and the final utilization
62.50% outside the partitions.

Release run at ``625328d``
--------------------------

The own checks on the layouts of the clean ``make -k signoff`` run at
``625328d``. make ran the four-state and scan shift simulations and the
area report; flat timing and the clock report wait in the makefile for
the top's sign-off to pass, which ended SIGNOFF FAIL on its antenna row
alone, so they were run by hand in the same clone with the commands of
``make own-checks`` (``scripts/flat_timing.sh``, 278 s;
``scripts/clock_report.sh``, 328 s).

* Four-state: PASS. After the power-on reset and after a reset from each
  phase of ``clk_stat``, ``exp_clk first rises 3 clk_core edges after the
  synchronized release (clk_port 3, clk_stat 3)``; STATUS.INIT_DONE set.
* Scan shift: PASS at both levels, all 16 top chains flushed intact.
* Flat timing: PASS. Every related-clock pair is met in both modes at both
  corners; the table is in doc/integration.rst. The least margin is
  ``clk_core`` to ``clk_port`` setup at slow, +0.268 ns (the release run
  at ``715bd19`` missed by 2.288 ns on partition 0's read-back, which now
  has a buffer beside its pin).
* Clock report: FAIL at slow in func: clk_core insertion at top flops
  4.064 ns (3.0), clk_stat 3.127 ns (3.0), clk_core skew 3.905 ns (the
  dividers on the first stage against the gated event FIFO entries),
  clk_stat skew 1.053 ns, crossing skews 0.972 ns (clk_core to clk_port)
  and 0.943 ns (clk_core to clk_stat) against 0.6. The partitions'
  insertion and the clk_port, rx_wclk and hclk insertion and skew are met.
* Area report: FAIL on the top's starting utilization, 54.39% against
  52.0 +- 1.5%; hold buffers 5.76% of the top's cell area (2,511), the
  channels 39.84 um, the final utilization 63.29% outside the partitions.

Release run at ``46a66f1``
--------------------------

The own checks on the layouts of the clean ``make -k signoff`` run at
``46a66f1``, all run by make after both sign-offs (the top's final layout
is now the variant repair).

* Four-state: PASS. After the power-on reset and after a reset from each
  phase of ``clk_stat``, ``exp_clk first rises 3 clk_core edges after the
  synchronized release (clk_port 3, clk_stat 3)``; STATUS.INIT_DONE set.
* Scan shift: PASS at both levels, every top chain flushed intact.
* Flat timing: FAIL (281 s). ``clk_core`` to ``clk_port`` setup misses at
  slow in func by 1.554 ns, from the scan input port ``scan_in[10]`` to
  the scan input of ``u_link3/u_filter.g_filter[3].g_word[0].value_word[6]``;
  every other pair, mode and corner is met (table in doc/integration.rst).
  The release run at ``625328d`` had +0.268 ns on that pair; the path was
  not read further in this landing.
* Clock report: FAIL at slow in func: clk_core insertion at top flops
  4.071 ns (3.0), clk_stat 3.118 ns (3.0), clk_core skew 3.912 ns,
  clk_stat skew 1.040 ns, crossing skews 0.914 ns (clk_core to clk_port)
  and 0.964 ns (clk_core to clk_stat) against 0.6. The partitions'
  insertion (1.546 and 1.452 ns) and the clk_port, rx_wclk and hclk
  insertion and skew are met.
* Area report: FAIL on the top's starting utilization, 54.39% against
  52.0 +- 1.5%; hold buffers 5.81% of the top's cell area (2,545), the
  channels 39.84 um, the final utilization 63.41% outside the partitions.

Release run at ``a539bf3``
--------------------------

The own checks on the layouts of the clean ``make -k signoff`` run at
``a539bf3``, all run by make after both sign-offs. The layouts are those
of the release run at ``46a66f1`` (the same databases up to the repair
round's supply nets), and every figure below is the same as there.

* Four-state: PASS. After the power-on reset and after a reset from each
  phase of ``clk_stat``, ``exp_clk first rises 3 clk_core edges after the
  synchronized release (clk_port 3, clk_stat 3)``; STATUS.INIT_DONE set.
* Scan shift: PASS at both levels, every top chain flushed intact.
* Flat timing: FAIL (266 s), the same table as at ``46a66f1``.
  ``clk_core`` to ``clk_port`` setup misses at slow in func by 1.554 ns,
  from ``scan_in[10]`` into partition 3's scan input, read this time:
  the port net (494 fF, 0.76 ns of slew) runs through three hold delay
  cells that the repair round put in (1.50, 2.06 and 0.69 ns at slow)
  around the port buffer, and sign-off reads 1.63 ns of hold slack at
  fast through them. The repair round then mended hold in a two-corner
  session, which reads hold checks into ``clk_port`` 0.47 ns short at fast
  (runs/top-route.rst, top-eco-10); sign-off's slack check lists the same
  endpoint among its 144 (-1.440 ns at the partition pin).
* Clock report: FAIL at slow in func: clk_core insertion at top flops
  4.071 ns (3.0), clk_stat 3.118 ns (3.0), clk_core skew 3.912 ns,
  clk_stat skew 1.040 ns, crossing skews 0.914 and 0.964 ns against 0.6;
  the partitions' insertion and the clk_port, rx_wclk and hclk insertion
  and skew are met.
* Area report: FAIL on the top's starting utilization, 54.39% against
  52.0 +- 1.5%; hold buffers 5.81% of the top's cell area (2,545).

Release run at ``fd6de34`` with the last repair of ``0fbb198``
--------------------------------------------------------------

The own checks, run by the release script after top-signoff-25 in the
same clone, on the last repair's layout with the ``clk_core`` branch's
delay stages: four-state PASS, scan shift PASS at both levels, area report
PASS (top 53.00%, partition 54.32%, hold buffers 4.23% of the top's cell
area), flat timing PASS (worst +0.163 ns, ``clk_stat`` to ``clk_core``
hold in shift at fast), clock report FAIL. Excerpt of the clock report
(``build/measure/clock_report/clock_report.rpt``, the ``clk_core``
figures, the crossings and every miss)::

   bxtr_top   func   slow  clk_core insertion at top                 2.697    3.0 met          from the clk_core
   bxtr_top   func   slow  clk_core skew                             2.539    0.6 miss         u_clkgen.stat_phas
   bxtr_top   func   slow  clk_core skew, divider flops apart        0.443    0.6 met          u_arb.link_slots[0
   bxtr_top   func   slow  clk_core to clk_port crossing skew        0.548    0.6 met          u_ahb.u_regs.cfg_w
   bxtr_top   func   slow  clk_core to clk_stat crossing skew        0.589    0.6 met          u_stat.fifo_entry[
   bxtr_top   func   fast  clk_core insertion at top                 1.217    3.0 met          from the clk_core
   bxtr_top   func   fast  clk_core skew                             1.148    0.6 miss         u_clkgen.stat_phas
   bxtr_top   func   fast  clk_core skew, divider flops apart        0.206    0.6 met          u_arb.link_slots[1
   bxtr_top   func   fast  clk_core to clk_port crossing skew        0.313    0.6 met          u_ahb.u_regs.cfg_w
   bxtr_top   func   fast  clk_core to clk_stat crossing skew        0.201    0.6 met          u_stat.fifo_entry[
   bxtr_top   shift  slow  clk_core insertion at top                 2.697    3.0 met          from the clk_core
   bxtr_top   shift  slow  clk_core skew                             2.539    0.6 miss         u_clkgen.stat_phas
   bxtr_top   shift  slow  clk_core skew, divider flops apart        0.443    0.6 met          u_arb.link_slots[0
   bxtr_top   shift  slow  clk_core to clk_port crossing skew        0.364    0.6 met          u_ahb.u_regs.cfg_w
   bxtr_top   shift  slow  clk_core to clk_stat crossing skew        0.324    0.6 met          u_stat.fifo_entry[
   bxtr_top   shift  fast  clk_core insertion at top                 1.217    3.0 met          from the clk_core
   bxtr_top   shift  fast  clk_core skew                             1.148    0.6 miss         u_clkgen.stat_phas
   bxtr_top   shift  fast  clk_core skew, divider flops apart        0.206    0.6 met          u_arb.link_slots[1
   bxtr_top   shift  fast  clk_core to clk_port crossing skew        0.245    0.6 met          u_ahb.u_regs.cfg_w
   bxtr_top   shift  fast  clk_core to clk_stat crossing skew        0.197    0.6 met          u_stat.write_point
   clock report: FAIL

Release run at ``fd6de34`` with the last repair of ``f1556fa``
--------------------------------------------------------------

The own checks, run by the release script after top-signoff-24 in the
same clone: four-state PASS, scan shift PASS at both levels, area report
PASS (top 53.00%, partition 54.32%, hold buffers 4.23% of the top's cell
area), flat timing PASS (worst +0.164 ns, ``clk_stat`` to ``clk_core``
hold in shift at fast), clock report FAIL. Excerpt of the clock report
(``build/measure/clock_report/clock_report.rpt``, the top's ``clk_stat``
and crossing figures and every miss)::

   bxtr_top   func   slow  clk_stat insertion at top                 2.893    3.0 met          from
   bxtr_top   func   slow  clk_stat skew                             0.422    0.6 met          u_ex
   bxtr_top   func   slow  clk_core skew                             2.538    0.6 miss         u_cl
   bxtr_top   func   slow  clk_core skew, divider flops apart        0.779    0.6 miss         u_ct
   bxtr_top   func   slow  clk_core to clk_port crossing skew        0.548    0.6 met          u_ah
   bxtr_top   func   slow  clk_core to clk_stat crossing skew        0.589    0.6 met          u_st
   bxtr_top   func   fast  clk_stat insertion at top                 1.238    3.0 met          from
   bxtr_top   func   fast  clk_stat skew                             0.211    0.6 met          u_ex
   bxtr_top   func   fast  clk_core skew                             1.148    0.6 miss         u_cl
   bxtr_top   func   fast  clk_core to clk_port crossing skew        0.314    0.6 met          u_ah
   bxtr_top   func   fast  clk_core to clk_stat crossing skew        0.201    0.6 met          u_st
   bxtr_top   shift  slow  clk_stat insertion at top                 2.628    3.0 met          from
   bxtr_top   shift  slow  clk_stat skew                             0.422    0.6 met          u_ex
   bxtr_top   shift  slow  clk_core skew                             2.538    0.6 miss         u_cl
   bxtr_top   shift  slow  clk_core skew, divider flops apart        0.779    0.6 miss         u_ct
   bxtr_top   shift  slow  clk_core to clk_port crossing skew        0.365    0.6 met          u_ah
   bxtr_top   shift  slow  clk_core to clk_stat crossing skew        0.325    0.6 met          u_st
   bxtr_top   shift  fast  clk_stat insertion at top                 1.141    3.0 met          from
   bxtr_top   shift  fast  clk_stat skew                             0.211    0.6 met          u_ex
   bxtr_top   shift  fast  clk_core skew                             1.148    0.6 miss         u_cl
   bxtr_top   shift  fast  clk_core to clk_port crossing skew        0.245    0.6 met          u_ah
   bxtr_top   shift  fast  clk_core to clk_stat crossing skew        0.196    0.6 met          u_st
   clock report: FAIL
