antenna: diodes and gate areas at the partition and SRAM inputs
==============================================================

Cause
-----

The layout of ``0606ae2`` broke the kit's antenna rule on two partition
inputs, as the stricter deck counts it (``signoff help closing``: a diode
or driver counts on a layer only where the metal up to that layer joins
it), with the metal and gates inside the partitions: ``u_link0``'s
``cfg_wdata[22]`` 959 on Metal3 and ``u_link2``'s ``cfg_addr[7]`` 478 on
Metal4, against 200. Sign-off's antenna check passed it: it runs the
router's check, which sees a macro only by its LEF, and the partition's
abstract states no antenna values. That GDS was not kept and was not
measured again here.

The top had a diode beside each partition input pin. Nothing joined it
below the metal that the router chose for its stub, and the gates behind
the pin lay inside the partition, out of the top's check.

Fixes
-----

``f7be081`` (``flow/common/input_diodes.tcl``): before global routing the
partition puts an ``sg13g2_antennanp`` beside each of its 90 inputs and
beside each gate that an input drives (90), and both levels put one
beside each SRAM input that a cell other than a tie cell drives, outside
the SRAM's halo (108 in the partition, 490 at the top; the 508 and 1,326
tied inputs are driven by their own tie cells beside the pins). The
partition's sign-off on that flow (link-signoff-24, release clone rel8)
failed its clocks check on one pin::

   FAIL  clocks       14 of 16 items passed
         fail slew/func/typ_1p20V_25C: 153.39 ps (at most 150), u_queue.second_beat$_DFF_PN0_/CLK; 1 of 3871 pins over

The register hung on an inner net of the tree
(``clknet_4_6__leaf_clk_port_regs``, which drives four leaf buffers), one
of three such registers. ``clock_leaves.tcl`` moves such registers to a
leaf net in the repair round, but its pattern took the tree's name from
that net as ``leaf_clk_port_regs`` and moved none. ``1e38bb3`` reads both
names of inner nets; on the same routed base the edit moves all three.

The stricter deck (``scripts/antenna_report.sh``, the own antenna report
of ``adb1cce``) on rel8's layouts: the partition's routed base and its
final layout, no gate over a ratio (antenna-1, antenna-2, 8 min each);
the top's routed base, before its repair rounds (antenna-3, about 25
min)::

   bxtr_top: 4 gates over a ratio, 4 over 220 or on another rule (misses), 0 standing, highest metal ratio 397 (Metal2)
     Ant.b  Metal2        397 /200    miss   output1758 (sg13g2_buf_1) A=net1757
     Ant.b  Metal2        397 /200    miss   output1758 (sg13g2_buf_1) A=net1757
     Ant.b  Metal2        291 /200    miss   u_link3/input1145 (sg13g2_buf_1) A=cfg_wdata[20]
     Ant.b  Metal2        291 /200    miss   u_link3/input1145 (sg13g2_buf_1) A=cfg_wdata[20]

(each gate is a buffer input's two gate polygons). ``output1758`` is the
port buffer that the last repair gives a larger buffer, as on earlier
runs. The top's wire of ``cfg_wdata[20]`` ran 243 um of Metal2 from the
partition's Metal2 pin and joined the driver and the top's diode only by
Metal3 (the top's DEF of that layout); the diodes inside the partition,
beside the pin and beside the input buffer, were legalized 10 to 20 um
away among the pin group's buffers and joined by Metal3 too.

``bec3bf7`` (``flow/bxtr_top/link_gate_areas.tcl``): before the diodes
and global routing, each input of the partition's master in the top's
database takes the gate area that it drives inside the partition (the
kit's gate areas of the cell inputs on its net, read from the
partition's final database): 89 inputs, 19.19 um2. No diffusion area is
stated, so the top's check and repairs protect each such net on the top's
side. On rel8's routed base the router's check then found
``cfg_wdata[20]`` and two more partition inputs of ``u_link3``
(``scan_en``, ``cfg_addr[2]``) besides ``net1757``, where it had found
``net1757`` alone.

Release run
-----------

rel9: a clone at ``1e38bb3`` with the partition's routed base copied
from rel8 (its inputs are the same at both commits), then brought to
``bec3bf7`` before the top's global route; the top's flow from synthesis
in that clone. The partition's repair rounds moved the three registers
and its sign-off passed (link-signoff-25)::

   SIGNOFF PASS bxtr_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=4.296e+05 ... power_mw=5.3134 period_ns=16.666 setup_slack_ns=0.96284 hold_slack_ns=0.055108 ...

The top's global route with the gate areas: 186 antenna violations on
its first route, 180 jumpers on 151 nets, 42 left, 68 diodes, one
jumper more, and none after the repair (rel8 without them: 161, 166
jumpers on 130 nets, 54 diodes, 4 jumpers); setup after repair -0.074 ns
(rel8: -0.162). After the detailed
route the router's check found only ``net1757``, and the stricter deck on
that routed base (antenna-4, 18 min) only ``output1758``'s two gates at
397 on Metal2. The repair rounds routed that net anew, and their own
antenna rounds found no net; the last repair then had no buffer to resize.

The top's final layout (``repair3``, 18:16) and the partition's, with the
own antenna report run by ``make`` (antenna-5, 40 min beside the top's
sign-off)::

   bxtr_link: 0 gates over a ratio, 0 over 220 or on another rule (misses), 0 standing, highest metal ratio none
   bxtr_top: 0 gates over a ratio, 0 over 220 or on another rule (misses), 0 standing, highest metal ratio none
   antenna report: PASS

The top's sign-off of that layout (top-signoff-26) failed its slack check
on one path, 0.4 ps at slow, and was stopped in its DRC::

   FAIL  slack        38 of 39 items passed
         fail output_setup/func/slow_1p08V_125C: -0.000377 ns (at least 0), u_link3/scan_out[2] to scan_out[11]; 1 of 118 endpoints miss, by 0.000377 ns in all

The path: partition 3's ``scan_out[2]`` (3.046 ns from ``rx_wclk`` into
362 fF of the top's wire), two ``buf_4`` of the rounds' net split, the
port buffer ``output1749`` (a ``buf_2``, 0.558 ns on 191 fF) and a
``buf_8`` to the port, 5.0004 ns against the 5.000 that the output delay
leaves of the 8.333 ns maximum delay. The second round's result already
read -0.000 ns in the last repair's session. The next worst path groups
had +0.093 ns or more.

The top's whole sign-off was then run again on the same layout
(top-signoff-27, below).

top-signoff-27, the whole sign-off of the same layout, run by ``make``
beside the own checks (18:50 to 20:15)::

   SIGNOFF FAIL bxtr_top (not signed off): 27 passed; failed: slack, record; open: mutants; not applicable: lock, frozen, rebuilt, faults
   figures: synth_cells=22037 ... cell_area_um2=6.9798e+05 wire_length_um=3.7466e+06 power_mw=57.903 period_ns=8.333 setup_slack_ns=-0.000377 hold_slack_ns=0.052601 ...

The slack miss is the path above; the record check fails on 11,299
excepted endpoints against 11,295 recorded (the record was not renewed).
DRC, LVS, antenna, electrical, clocks, IR drop (0.150%) and gate-level
simulation passed; the mutants check is open under its pending row. The
own checks in the same clone: antenna report, four-state, scan shift and
area report PASS; flat timing and the clock report had not ended when
this record was written.

Last repair's setup edit
------------------------

``af04f51`` (``flow/bxtr_top/eco_last.tcl``, ``LAST_SETUP_MARGIN``): on
the worst path to each setup endpoint within 0.03 ns of a miss on
sign-off's extraction, the buffer with the longest stage goes one size up
(1, 2, 4, 8, 16). The paths are read in full first, each stage's delay
from the arrivals stored at the path's own points (from a buffer's input
to its output), and the cells change afterwards. In the release clone at
``bec3bf7`` (rel9) the last repair was run again with it on the second
round's result::

   eco_last: scan_out[11] (slack -0.0004 ns): output1749 sg13g2_buf_2 to sg13g2_buf_4 (its stage 0.547 ns)
   eco_last: buffers on paths within the setup margin sized up: 1

The detailed route of the changed nets ended with no violation and the
router's antenna check found no net. The top's whole sign-off of that
layout (top-signoff-28, 21:57 to 23:35) passed every check but two::

   FAIL  record       15 of 16 items passed, 0 s
         fail excepted_endpoints: 11299, recorded as 11295 (within 0.02)
   SIGNOFF FAIL bxtr_top (not signed off): 28 passed; failed: record; open: mutants; not applicable: lock, frozen, rebuilt, faults

The output path now reads +0.328 ns at slow (``output_setup``), and the
worst setup group +0.093 ns (``u_ctx.u_queue.read_c0[56]`` to
``port_addr[6]``). The excepted endpoints are counted once for each
exception that reaches them: the shift mode's reset exceptions (a maximum
delay and a hold false path from the reset ports) reach 5,539 endpoints
on this layout, and among them are the inputs of 10 antenna diodes on
reset tree nets (8 beside the partitions' reset pins, 2 from the router's
repair). The earlier layout's list was not kept, so the two added
endpoints were not named. ``597b98f`` renews that figure alone, from the
exceptions check run with ``--record`` on the same layout; every other
recorded figure was within its bound and is kept.

Release run at ``597b98f``
--------------------------

rel10: a clone at ``22559a3`` with an empty build folder. ``make`` built
the partition, its views and its sign-off (link-signoff-26) and the top
through its second repair round; the clone was then brought to
``597b98f``, which changes only the last repair's script, its margin in
the top's configuration and the record, and ``make -k -j2 signoff
JOBS=8`` (the partition's sign-off run left as made) made the top's last
repair, its sign-off (top-signoff-29) and the own checks. Every database
compared is the same by digest as rel9's: the partition's routed base,
both repair rounds' results and final database; the top's placement,
tree, routed base, second round's result and final database (the GDS
files differ in their time stamps).

::

   SIGNOFF PASS bxtr_link: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   figures: ... cell_area_um2=4.296e+05 wire_length_um=1.9145e+06 power_mw=5.3134 period_ns=16.666 setup_slack_ns=0.96284 hold_slack_ns=0.055108 ...

top-signoff-29 (00:18 to 01:47)::

   SIGNOFF OPEN bxtr_top (not signed off): 29 passed; open: mutants; not applicable: lock, frozen, rebuilt, faults
   figures: ... cell_area_um2=6.9799e+05 wire_length_um=3.7466e+06 power_mw=57.903 period_ns=8.333 setup_slack_ns=0.092827 hold_slack_ns=0.052601 timed_endpoints=34877 exceptions=20 excepted_endpoints=11299 max_delays_ns=87.156

Its figures are top-signoff-28's. The own checks in the same clone
(antenna-6 is its antenna report)::

   bxtr_link: 0 gates over a ratio, 0 over 220 or on another rule (misses), 0 standing, highest metal ratio none
   bxtr_top: 0 gates over a ratio, 0 over 220 or on another rule (misses), 0 standing, highest metal ratio none
   antenna report: PASS

Four-state, scan shift, the area report and flat timing (worst +0.076
ns, ``clk_stat`` to ``clk_core`` hold at fast in shift) pass. The clock
report fails on two skews at slow in func: within ``clk_core`` counting
the divider flops (2.638 ns; 0.522 without them) and the crossing skew
from ``clk_core`` to ``clk_stat`` (0.626 ns against 0.6; the register
pair ``u_stat.fifo_entry[172]`` to ``u_stat.read_event[49]``). The
second read the same on rel9's layout at ``bec3bf7`` and was met on the
release layout at ``0fbb198`` (runs/fixes.rst); it stays a listed miss.
