# Bathurst-XTR

Bathurst-XTR is the Fibre Channel sequence reassembler and exchange tracker of
a 2GFC SAN analyzer. It watches both directions of two tapped links as four
decoded word streams, delimits and checks every frame, filters it by header,
and queues a descriptor per frame in each of four link partitions. At the top
an oldest-first arbiter feeds a context engine that tracks up to 512 open
exchanges in a hashed table, flags lost and out-of-order frames, aborts and
closes, keeps 128 bits of statistics per exchange and exports a record for
every exchange that ends. It is built in IHP SG13G2 at 120 MHz with
OpenROAD-flow-scripts: four hardened `bxtr_link` partitions and the top
`bxtr_top`, 14 SRAMs in all.

![Top level after detailed routing (run top-route-2, flow variant base)](runs/bxtr_top_routed.png)

The picture is the routed top of run top-route-2 (flow variant base of
the committed top flow, named band30a while it ran): the four partitions
along the south edge, the statistics SRAMs at the corners of the strip and
the table SRAMs either side of its middle. The detailed router left no
marker. `runs/bxtr_top_placed.png` shows the top after global placement
on trial views (run top-place-1).

## Status

The partition `bxtr_link` is signed off: its whole run (link-signoff-7,
with `--record`) ends SIGNOFF PASS with 28 checks passing. The top
`bxtr_top`, and so the design, is not signed off. RTL freeze is declared
at commit `07ce10d`: from there an RTL change needs a reason from a
report, a review or a failing test, named in its commit. No RTL has
changed since.

Partition: its final layout is the sixth repair round (`make link-eco6`)
of link-route-3. The third round mends the shift mode's hold in a session
that reads the shift constraints alone, gives the scan ports their
buffers and moves registers off inner clock nets; the fourth to sixth
repair on sign-off's parasitics of the round before with every unchanged
net keeping its wires, split the nets that sign-off reads over the slew
or capacitance limit by a repeater, and repair antennas on the routed
wires (runs/link-eco.rst). At sign-off setup is +0.711 ns and hold
+0.050 ns over both modes and all corners; DRC, LVS, antenna, electrical,
clocks, gate-level simulation (80 runs), power (5.964 mW) and IR drop
(0.042%) pass.

Top: the final layout (flow variant scan, `make top-final`) is the clean
route of top-route-2 (variant base: 0 detailed-route markers) with the
partition's eco6 views and GDS, and with the hclk scan chain's end moved to
a flop with a reset (three nets routed again, 0 markers). It has no
timing repair after the tree: the repair of the routed top on
sign-off's parasitics (`make top-eco`, runs/top-route.rst) took setup from
-15.048 ns to -4.487 ns in its own view, but its result overflowed global
routing when routed whole and stood at 4,270 detailed-route markers,
mostly shorts, after eight passes when only the changed nets were routed,
and was stopped. The top's whole sign-off run on the final layout
(top-signoff-5, with `--record`) ends SIGNOFF OPEN with 26 checks
passing, DRC (the deck finds no violation in
the top's GDS), LVS, routing, crossings, equivalence, gate-level
simulation, levels, power (59.8 mW) and IR drop (0.32%) among them. Open, each listed in
`signoff/pending`: antenna (228 nets just over the ratio), slack (setup
-13.960 ns at slow on 574 endpoints, recovery -0.700 ns, hold -0.445 ns in
func at fast and -1.294 ns in shift), electrical (958 slew and 204
capacitance pins on nets that global routing detoured) and clocks
(clock-pin slew 348 ps on 42 pins, no tree between clk_core and the two
divider flops, clk_core port-register skew 1.877 ns in shift).

The project's own checks on the final layouts (runs/own-checks.rst):
four-state simulation, scan shift and area pass; flat timing fails at slow
in func on the top's unrepaired nets (worst -13.960 ns, exp_clk to
clk_stat), with every hold met across the hierarchy; the clock report
meets the partition's limits but misses the top's (clk_core insertion
3.446 ns against 3.0, crossing skew 1.26 ns against 0.6).

The top in the build cache was placed, given its trees and routed on the
partition's views of its first repair rounds (eco, and eco2 for the GDS),
and then merged with eco6's GDS and signed off on eco6's views; every
round's abstract is the same LEF, and only the timing views differ. A
build from a clean checkout (`make signoff`) uses eco6's views throughout.

The partition's figures come from link-signoff-7 on the RTL of commit
`91c32be` (unchanged since) and the flow of this landing; the top's from
top-signoff-5 and top-route-2 on the RTL of commit `93768d0`.
`runs/index.rst` and the records in `runs/` have the details.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells (FILTERS = 6) | about 16,000 | 14,133 synthesized (13,189 logic cells), 19,178 routed | link-signoff-3 |
| Top cells | about 15,000 | 19,351 synthesized | top-route-bounded |
| Partition die and core | | die 857.28 x 1,224.72 um, core 838.08 x 1,209.60 um | link-place-1 |
| Partition utilization at floorplan | 53% | 52.8% (63.9% routed) | area report on link-place-1 and eco6 |
| Top die and core | | die 3,710.40 x 1,855.20 um, core 3,690.24 x 1,832.52 um | top-place-1 |
| Top utilization at floorplan | 52% | 52.0% outside the partitions (57.3% routed) | area report on top-route-2 |
| Channels between partitions | at most 40 um | 39.84 um | area report |
| Placed setup, clk_port and rx_wclk (partition) | within 5% of the period | +0.908 and +6.214 ns | link-place-1 |
| Placed setup, clk_core (top) | no worse than -0.42 ns | -0.213 ns on trial views; -0.638 ns after the tree on the partition's routed views | top-place-1, top-cts-rtl2 |
| Partition setup and hold, every corner and mode | 0 | +0.711 and +0.050 ns | link-signoff-7 |
| Partition slew, capacitance and clock-pin slew | Liberty, SDC and 150 ps | met | link-signoff-7 |
| Partition insertion, clk_port and rx_wclk | at most 5.1 ns | 2.131 and 1.503 ns (slow) | clock report on link-signoff-7 |
| Partition skew within clk_port and rx_wclk | at most 0.6 ns | 0.312 and 0.138 ns (slow) | clock report on link-signoff-7 |
| Partition static IR drop | 1.5% | 0.042% | link-signoff-7 |
| Partition power (workload) | | 5.964 mW | link-signoff-7 |
| Top setup, hold and recovery | 0 | setup -13.960 ns (574 endpoints), recovery -0.700 ns at slow; hold -0.445 ns (func, fast), -1.294 ns (shift) | top-signoff-5 |
| Top insertion at clk_core flops | at most 3.0 ns | 3.446 ns (slow) | clock report on top-signoff-5 |
| Crossing skew clk_core to clk_port and to clk_stat | at most 0.6 ns | 1.26 and 1.617 ns (slow, func) | clock report on top-signoff-5 |
| Flat timing across the hierarchy, worst pair (slow, func) | 0 | setup exp_clk to clk_stat -13.960 ns, clk_port to clk_core -6.617 ns, clk_core to clk_port -4.126 ns, clk_stat to clk_core -2.125 ns; hold met everywhere | flat timing on top-signoff-5 and link-signoff-7 |
| Hold buffers | under 10% of cell area | top 5.76% (1,974 buffers, 32,235 um2), partition 0.63% | area report on the final top and eco6 |
| Top detailed-route markers and DRC | 0 | 0 markers after 24 passes; 0 DRC violations | top-route-2, top-signoff-5 |
| Retire rate (mean clk_core cycles per descriptor) | at most 8.5 | 6.582 (default draw); 9.181 and 8.745 with bench seeds 4 and 6 | bench, test=workload |
| Port budgets | 8.5, 13, 11 / 10 ns | constrained; the early sign-off passes at both levels | CI |

## What works and what does not

- The testbench runs ten scenarios on Verilator, and all pass: basic
  traffic and registers, review cases, export drop, 512 colliding exchanges,
  time-out, the sustained workload, two random seeds, reset and the reset
  sweep. The top's coverage is 100% of lines and 99.4% of branches, and
  27 of 30 mutants (19 of 20 in control logic) are caught; the partition,
  tested where it stands, reaches 100% and 30 of 30. CI runs the top's.
- A probe of the bench found a throughput weakness that no run checks yet:
  with more than one descriptor queued on a link, the arbiter waits for
  that link to offer its next head after each pop, so service under a
  backlog falls to one descriptor every 9 clk_core cycles against the 8.47
  that minimum-size frames on four links need. From reset at line rate the
  queues grew and QUEUE_DROPS began at about 360 us. The workload's 6.582
  is measured with shallow queues, and with bench seeds 4 and 6 the
  workload reads 9.181 and 8.745, over the bench's limit of 8.47. This is
  listed as an open design issue.
- Both Murphi models pass (`make model`), and each removed safeguard gives its
  counterexample (`make -C model faults`).
- Gate-level simulation passes 80 of 80 runs at each level (link-signoff-7,
  top-signoff-5). The scan shift and four-state simulations pass on both
  final netlists. On the routed top the hclk chain, stitched by location
  on the spread placement, ended on u_ahb.u_bridge.request_wdata[23],
  which has no reset, and the four-state simulation failed (scan_out[15]
  unknown for 592 ns after reset); the final top moves the chain's last
  flop with a reset (u_ahb.u_bridge.hrdata[21]) to its end
  (`flow/bxtr_top/scan_end.tcl`). The stitching itself does not yet end
  each chain on a flop with a reset.
- The partition's repair rounds (runs/link-eco.rst): a routed block is
  repaired on sign-off's own parasitics, the shift mode in a session of its
  own, and either routed whole again (third round) or with only its
  changed nets routed again (fourth to sixth). repair_design leaves nets
  that a detour made slow, since it judges wires by its own estimate;
  splitting them by a repeater at their middle mended them. One SRAM
  output that sign-off read 0.5 fF over its limit, and the flow's timer
  just under it, is named in the sixth round's make target.
- The top is not repaired after the tree, and that is where its misses
  come from: global routing detoured handoff and export nets across the
  strip (1.46 pF on one gate), and the flow's repair after global routing
  was left out, since each incremental global route ran for over half an
  hour. The repair of the routed top (`make top-eco`) did not route clean
  (runs/top-route.rst): in a fresh session the incremental global route
  routes the changed nets against a new, overflowing route of the whole
  top. Its next form repairs in the session of the first global route, or
  on a strip with more routing room.
- `signoff` lists every check above; the project's own scripts measure
  flat timing across the hierarchy, the clock trees and the area
  (`make own-checks`), and each fails once on a bad input in
  `tests/cases` (`make measure-bad-inputs`).

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with its built-in slang front end, Verilator 5, Icarus
Verilog 13, KLayout, ImageMagick (for the README picture) and the IHP SG13G2
kit in `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

## Use

The test command is `make ci` (run by `.ci/run`). It runs the bench, its
coverage and its mutants through `signoff`, the partition flow through
global placement with its constraint, supply and floorplan checks, the
floorplan check on a known bad database, and the early sign-off of both
levels.

| Target | Does |
|---|---|
| `make ci` | the checks of every landing |
| `make bench` | the bench through `signoff run --only lock,design,bench` |
| `make model` | both Murphi models |
| `make link-place`, `make top-place` | a level through global placement |
| `make link-route`, `make link-final` | the partition to routing and GDS |
| `make link-eco` to `make link-eco6` | six repair rounds on the routed partition: the first on the flow's extraction, the others on sign-off's parasitics of the round before (the third with a shift-mode session, the fourth to sixth routing only the changed nets); the sixth gives the final layout |
| `make link-abstract` | the partition's views from its final layout, one corner a session |
| `make top-route`, `make top-route-bounded` | the top to detailed routing, in full or bounded to `ROUTE_PASSES` passes |
| `make top-routed`, `make top-final` | the top to GDS after the partition's views; then the final top, with the hclk chain ending on a flop with a reset |
| `make top-eco` | the repair of the routed top on sign-off's parasitics, an experiment that does not route clean yet |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make own-checks` | four-state and scan shift simulations, flat timing, clock trees and area on the final layouts |
| `make measure-bad-inputs` | the measurement scripts, each on a bad input that it must fail |

`build/` holds every result and is not committed.

## Documents

`doc/` holds the specification (`specification.rst`), the ports, registers
and ordering rules (`interface.rst`), the context and statistics engines
(`engine.rst`), the models (`models.rst`), the design review table
(`design_review.rst`) and the integration notes (`integration.rst`).
