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

![Top bxtr_top after detailed routing (release run at 715bd19)](runs/bxtr_top_routed.png)

The picture is the routed top of the clean `make signoff` run at
`715bd19`: the four partitions in the south row, and above them the strip
with the context table's two SRAMs stacked at the west of the middle, the
statistics SRAMs at the ends, and the export port in the channel between
partitions 1 and 2. `runs/top_congestion_route5.png` shows where the
global route overflows, by net group, and `runs/bxtr_link_routed.png` the
routed partition.

## Status

The design is not signed off and not released. One `make signoff` from a
clean checkout with an empty build folder was run at `715bd19` (about 2 h
15 min for both levels to GDS and both sign-offs; the own checks were run
by hand afterwards, since make stopped on the top's verdict):

- The partition `bxtr_link` ends SIGNOFF PASS with 29 checks
  (link-signoff-11). Its rebuilt netlist, views and layout are identical
  to those of link-signoff-9 and -10.
- The top `bxtr_top` ends SIGNOFF FAIL (top-signoff-10): 26 checks pass,
  DRC, LVS, crossings, clocks, equivalence, gate-level simulation (24 of
  24), power and IR drop among them; antenna, electrical and slack are
  open and listed in `signoff/pending`; the record check failed because
  `runs/signoff.csv` still held the figures of top-signoff-8. The record
  was renewed from this run (`6fa13c6`) and the top's whole sign-off run
  again on the same layout at that commit: top-signoff-11 ends SIGNOFF
  OPEN, 27 checks passed, everything that fails on the pending list
  (antenna, slack, electrical). The layout is identical to top-route-7,
  the run that judged this landing's flow.

Own checks on the release run's layouts: four-state and scan shift
simulations pass (the four-state run now finds every scan port known
after reset); flat timing fails on two pairs at slow (clk_port to clk_core
setup -2.288 ns on partition 0's read-back, clk_core to clk_stat -0.021 ns
on a scan input port); the clock report misses the top's insertion and
crossing skews, and the area report the top's starting utilization (see
the table).

This landing changed, each from a run that showed the cause:

- The clk_core first stage drove 9 loads against the kit's 8; the
  branches beside and below the partitions now leave it through one
  buffer (`24766cd`). Sign-off's fanout items pass.
- Each top scan chain starts and ends on a register of the strip's
  ungated tree, and ends on one that no memory output reaches within 24
  cells (`644a23f`): the port-register skew (1.006 ns on top-signoff-8)
  and clock-pin slew pass, the clocks check passes whole, and the
  four-state run passes.
- Antennas are repaired on the global route, its incremental route
  accepting congestion (`284b44a`): 39 nets over the ratio at sign-off
  against 224.
- The top's runs are pinned to 8 threads, as its runs of record were, and
  the partition's views are a file target of the top's flow (`bc05c04`).
- A repair stage for the routed top (`make top-eco`, `bc05c04`) frees the
  cells around each changed one before it frees all. Its timing works on
  sign-off's parasitics (setup -2.654 to -0.832 ns in its own view, hold
  met), but its detailed route of the opened nets did not end: 16 to 73
  violations were left after 54 passes on top-route-6, and the run on
  top-route-7 was stopped after 10 passes at 1,410. It is not part of
  `make signoff` (runs/top-route.rst, top-eco-2 and -3).

Two further changes were judged after the release run had started, and
are in the flow switched off, so that the flow of record stays the release
run's: the top's layer parasitics fitted to sign-off's extraction
(`TOP_RC_FIT = 1`: the platform reads Metal5 at 0.086 fF/um where the
extraction reads 0.200, and half the top's wire is on Metal5), and a
buffer beside each partition output whose loads lie over 300 um away
(`LINK_OUT_REACH = 300`). Together (top-route-10, partial sign-off) they
take setup to -1.566 ns on 120 endpoints and the slew and capacitance
misses to 20 and 5 pins, but leave 6 clock pins over the slew limit and 54
antenna nets, and they have had no whole sign-off (runs/top-route.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells (FILTERS = 6) | about 16,000 | 14,119 synthesized (13,117 logic cells), 18,577 placed | link-signoff-11 |
| Top cells | about 15,000 | 21,429 in the synthesized netlist as sign-off counts it (19,317 without buffers, doc/specification.rst, Size) | top-signoff-10 |
| Partition die | 857.28 x 1,224.72 um (goal) | 857.28 x 1,224.72 um | link-signoff-11 |
| Top die | 3,710.40 x 1,855.20 um (goal) | 3,710.40 x 1,855.20 um | top-signoff-10 |
| Partition setup and hold, every corner and mode | 0 | +0.890 and +0.054 ns | link-signoff-11 |
| Top setup, every corner and mode | 0 | -2.654 ns at slow (292 endpoints) | top-signoff-10 |
| Top hold, every corner and mode | 0 | -0.366 ns (slow, both modes), -0.167 ns (func, fast), -0.187 ns (shift, fast) | top-signoff-10 |
| Top recovery | 0 | met | top-signoff-10 |
| Related-clock pairs, flat across the hierarchy | 0 | clk_port to clk_core setup -2.288 ns, clk_core to clk_stat setup -0.021 ns at slow; every other pair met | flat timing on the release run |
| Partition slew, capacitance and clock-pin slew | Liberty, SDC and 150 ps | met (clock slew 43 ps) | link-signoff-11 |
| Top slew and capacitance | Liberty and SDC | 171 and 60 pins over at slow | top-signoff-10 |
| Top fanout, clock-pin slew, port-register skew | 8, 150 ps, 0.5 ns | met (clocks check passes) | top-signoff-10 |
| Partition insertion, clk_port and rx_wclk | at most 5.1 ns | 1.333 and 1.399 ns (slow) | link-signoff-11 |
| Top insertion at top flops | at most 3.0 ns | clk_core 4.189 ns, clk_stat 4.302 ns (slow; the gated event FIFO entries and the statistics records) | clock report on the release run |
| Crossing skew clk_core to clk_port and clk_stat | at most 0.6 ns | 0.813 and 1.438 ns (slow) | clock report on the release run |
| Partition utilization at floorplan | 53% | 52.52% (60.45% routed) | area report on the release run |
| Top utilization at floorplan | 52% | 54.39% outside the partitions (miss), 62.55% routed | area report on the release run |
| Channels between partitions | at most 40 um | 39.84 um | area report on the release run |
| Hold buffers | under 10% of cell area | 4.81% on the top (2,042), 0.34% on the partition | area report on the release run |
| Partition static IR drop | 1.5% | 0.069% | link-signoff-11 |
| Top static IR drop | 1.5% | 0.159% | top-signoff-10 |
| Partition power (workload) | | 5.158 mW | link-signoff-11 |
| Top power (workload, partitions included) | | 56.64 mW | top-signoff-10 |
| Top global-route overflow before repair | 0 | 178 gcells; routed clean after 8 passes | top-route-7 (release run) |
| Top antenna | 0 nets | 39 nets (sign-off); the stricter deck on the top GDS finds 115 gates over 200, 93 over 220 | top-signoff-10 |
| DRC and LVS | clean | clean at both levels | link-signoff-11, top-signoff-10 |
| Retire rate (mean clk_core cycles a descriptor) | at most 8.5 on every run | 6.689 (workload), 4.254, 4.306 and 4.158 (backlog, seeds 4 to 6) | bench |
| Port budgets | 8.5, 13, 11 / 10 ns | constrained; the early sign-off passes at both levels | CI |

The figures of this table come from the release run at `715bd19`
(top-signoff-10) and its renewed top sign-off at `6fa13c6`
(top-signoff-11, the same figures) unless another run is named.
`runs/closure.rst` follows each class of miss through the runs;
`runs/index.rst` and the records in `runs/` have the details.

## What works and what does not

- The bench runs twelve scenarios on Verilator, all passing: basic traffic
  and registers, review cases, export drop, 512 colliding exchanges,
  time-out, the sustained workload, three backlog draws, two random seeds,
  and reset (with the reset sweep and a reset with rx_wclk stopped). CI runs
  it with its coverage and mutants. The partition's sign-off reads 100% of
  lines and branches and every drawn mutant caught.
- Four mutants of the top's draw survive (runs/mutants.rst): two are
  equivalent by reasoning, not proved (an inverted clock gate of a word
  FIFO entry, a stuck bit of the free-home-entry vector that matters only
  when the vector is empty), and two (a synchronizer stage without reset in
  the bridge and in a word FIFO) change only timing that the specification
  leaves free. They are listed, not answered by a test.
- Both Murphi models pass (`make model`), and each removed safeguard gives
  its counterexample (`make -C model faults`), among them the new ones for
  the handoff (no wait on a half-written descriptor, one slot a link) and
  the write-back order.
- The review run has directed cases for findings T1, T3 and T4 (keys
  chosen by the descriptor hash, the run failing if a key misses its
  planned home entry). The T3 and T4 cases fail on faulty copies of the
  engine; the T1 fault is hidden at the ports by the write-back bypass, and
  the engine's assertion of the 5-cycle write-back catches it in 11 of the
  12 runs.
- The stacked table makes a wall across the strip: a net from partition 0
  or the west statistics SRAMs to the arbiter passes over C0 or C1 on
  Metal5, through the engine's band or along the 20 um corridor under C1.
  The routed nets detour around it, so the routed top reads 1.7 to 2.2 ns
  worse than its global route (top-route-7), and the top's setup misses
  are on the engine's stage D into the home vector's registers beside
  partition 0 and on partition 0's read-back into the register file.
- The flow's estimates read Metal5 at less than half the capacitance that
  sign-off's extraction gives (fit in runs/top-route.rst, top-route-8);
  the correction is committed after the release commit and is not yet in
  a clean run.
- The scan chains start and end on registers of the ungated tree, and end
  on ones that read no memory; the four-state and scan shift runs pass on
  the release run's netlists.
- The clock structure meets sign-off's clocks check at the top and the
  partition, but the project's clock report still misses the top's
  insertion limit at the gated event FIFO entries (their gates drive 122
  registers spread over 3,636 um; cloning the gates by position made it
  worse, runs/top-route.rst), and the crossing skews.
- The routed top's repair on sign-off's parasitics (`make top-eco`)
  repairs timing in its own view, but its detailed route does not end
  (top-eco-2 and -3), so the routed top has no repair after routing, and
  its electrical, setup and hold misses stay open. Antennas are repaired on
  the global route only.
- The hand-off views were built from the release run's layouts
  (`make top-abstract`, then `scripts/handoff.sh`, with a manifest of
  digests and verdicts), but none is released, since the top is not
  signed off. `make handoff` runs both sign-offs again first.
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
| `make link-final` | the partition to routing and GDS (flow variant base) |
| `make link-eco` | the one repair stage of the routed partition on sign-off's parasitics (variant repair, the final layout) |
| `make link-abstract` | the partition's views from its final layout, one corner a session |
| `make top-grt` | the top through the shift-mode hold session, global routing and its repair |
| `make top-final` | the top to GDS on the partition's views |
| `make top-eco` | the repair of the routed top on sign-off's parasitics (variant repair), not part of `make signoff`: its detailed route does not end |
| `make top-abstract` | the top's views, one corner a session |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make own-checks` | four-state and scan shift simulations, flat timing, clock trees and area on the final layouts |
| `make measure-bad-inputs` | the measurement scripts, each on a bad input that it must fail |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels into `build/handoff`, with a manifest |

`scripts/congestion/run.sh DB REPORT TITLE OUT.png` shares a global route's
overflow out over net groups and draws it over the floorplan.

`build/` holds every result and is not committed.

## Documents

`doc/` holds the specification (`specification.rst`), the ports, registers
and ordering rules (`interface.rst`), the context and statistics engines
(`engine.rst`), the models (`models.rst`), the design review table
(`design_review.rst`) and the integration notes (`integration.rst`).
