top-route: the top on the routed partition's views, to GDS
==========================================================

These runs used the views written from the routed partition, one corner a
session. On them the clock tree of the old RTL left -0.095 ns of setup
(after the flow removed its rebuffer chains), much better than on the trial
views. The retimed RTL of commit ``93768d0`` (19,351 cells synthesized,
20,041 before) left -0.638 ns after the tree (top-cts-rtl2), on
``u_ctx.evt_stamp`` from the bypass select: the nets of the context engine
still run a millimetre across the strip, driven by small gates (a nand3_1 on
112 fF with 1.5 ns of slew). Placement, not logic depth, now sets these
paths.

The clock tree after repair, at slow::

   clk_core flops        2898 pins  min 0.053  mean 2.782  max 3.110 ns
   capture banks          659 pins  min 2.691  mean 2.761  max 2.873 ns
   partition clk_port pins  4 pins  min 1.974  mean 2.067  max 2.197 ns
   partition flops (view adds 1.877 ns)      mean 3.928 ns

The partition's own tree takes 1.88 ns, and the clk_port trunk reaches the
partition pins 2.07 ns after the clk_core pin (divider, test mux and a chain of
buf_16 repeaters across the die), so the partition flops sit 1.17 ns after the
capture banks, against 0.6 ns. The clk_core insertion cannot grow to meet
them (3.110 ns worst already, against 3.0). Closing this needs a faster
trunk, with the divider placed at the partition row and the trunk on the top
metals, or a shorter tree inside the partition.

Global routing overflowed 539 gcells (Metal2 211, Metal3 293), 526 of them
within x = 1,600 to 2,100 um and y = 1,000 to 1,300 um, where the handoff
wires of partitions 1 and 2 and the export wires meet the arbiter above the
channel between the two partitions. The flow's own step stopped there, since
its incremental routes after repair do not accept congestion, and each of
those incremental routes ran for over half an hour on one thread; the top's
global route is now a step of its own (``flow/bxtr_top/global_route.tcl``)
that keeps the overflow for the detailed router and skips the repair.

Detailed routing did not converge: 43,109 markers after the first pass,
27,753 after the second and 26,540 after the third, at about 20 minutes a
pass. The full route was stopped, and the layout of this pass comes from a
route bounded to four passes (``make top-route-bounded``), which ended with
16,655 markers. The fix is in the floorplan: widen the channel mouth
between partitions 1 and 2, or move the arbiter's capture banks so that the
four handoff buses do not converge on one spot.

``signoff run signoff/bxtr_top.toml`` on that layout (top-signoff-1) passed
lock, design, size, bench, constraints, exceptions and SDC, and, once the
pending rows of the earlier state were taken out, placement, grid, macros,
crossings, equivalence, RTL, parasitics, corners, power, IR drop, mutants and
coverage. It failed on what the unfinished route left (routing, LVS shorts,
antenna, slew and capacitance, setup -11.048 ns and hold -1.457 ns at slow,
clock-pin slew), and on the gate-level runs, where the bench judged the
exp_clk pulse width before reset. The area report gives 57.4% outside the
partitions, 5.75% hold buffers and 39.84 um channels.
