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

![Top bxtr_top after its repair round (release run at 76b0f3c)](runs/bxtr_top_routed.png)

The picture is the final top of the clean `make -k signoff` run at
`76b0f3c`, the routed top after its repair round (the flow's own layout
picture, reduced as `make picture` does): the four partitions in the south
row, and above them the strip with the context table's two SRAMs stacked
at the west of the middle, the statistics SRAMs at the ends, and the
export port in the channel between partitions 1 and 2.
`runs/top_congestion_route14.png` shows where the global route of this
flow overflows before repair, by net group, and `runs/bxtr_link_routed.png`
the routed partition.

## Status

The design is not signed off and not released. One `make -k signoff`
from a clean checkout with an empty build folder was run at `76b0f3c`
(17:46 to 20:34 for both sign-offs, 20:47 with the own checks, then
`make handoff`):

- The partition `bxtr_link` ends SIGNOFF PASS with 29 checks
  (link-signoff-15), the figures of link-signoff-9 to -14.
- The top `bxtr_top` ends SIGNOFF FAIL (top-signoff-16): 27 checks pass,
  DRC, LVS, antenna, crossings, clocks, grid, IR drop, equivalence,
  gate-level simulation (24 of 24) and power (56.91 mW) among them; hold
  is met in both modes at every corner (+0.029 ns at fast); setup misses
  by -0.254 ns at slow on 49 endpoints (5.15 ns in all), open under its
  row in `signoff/pending`. Two checks failed on the project's own
  records, not on the layout: electrical, whose pending row no longer
  covered any pin (the layout has no slew or capacitance pin over a
  limit), and record, whose three figures (setup slack, excepted
  endpoints, wire length) were the release's before. The row was removed
  and the record renewed from this run's layouts (`signoff run --only
  slack,exceptions,constrained,routing --record`); with them, the top at
  the layouts of this run read OPEN on setup alone (`--only
  electrical,record,slack`: electrical and record pass, slack open).
  `signoff/pending` now carries an electrical row again, for the one
  capacitance pin of the flow at the head of `main` (top-eco-24, below),
  which the next release run will judge.

Own checks on the release run's layouts, all run by make after the
sign-offs: four-state and scan shift simulations pass at both levels;
flat timing across the hierarchy passes for every related-clock pair in
both modes and corners (the `scan_in[10]` path that missed by 1.554 ns on
the release run at `a539bf3` has +0.531 ns: the repair round mends hold
at fast in sessions of that corner alone); the clock report fails on the
top's `clk_core` and `clk_stat` insertion (3.51 and 3.90 ns against 3.0
at slow: the gated event FIFO entries and the west margin's statistics
registers), the `clk_stat` skew (1.829 ns) and the crossing skews (0.881
and 1.116 ns against 0.6); the area report misses the top's starting
utilization (54.39% against 52 +- 1.5).

The flow at the head of `main` is newer than the release run. Its top was
built as variant runs on 6 threads (top-route-24 to -27, top-eco-19 to
-24), not by a clean `make signoff`, and judged by a partial sign-off
(slack, electrical, clocks, antenna, parasitics) and the clock report.
What changed, each at a cause that a run showed (runs/top-route.rst):

- The repair round's slow-net step counts the paths within 0.5 ns of a
  miss (`ECO_PATH_SLEW_MARGIN`): a path that its view read as met missed
  at sign-off after its routing. Same start: -0.254 ns on 49 endpoints,
  5.15 ns in all, to -0.224 ns on 29, 2.60 ns (top-eco-17).
- The round makes weak port buffers near a limit buf_4
  (`ECO_PORT_BUFFER_MARGIN`), and after it the round's own result is
  extracted again and hold is mended on those parasitics, at fast in both
  modes and at slow in func, each corner alone, before the changed nets
  are routed: the round's `repair_design` had buffered an SRAM data
  input's net for slew, and the faster edge missed C1's hold time at slow
  by 0.064 ns, which no view before the round could see (top-eco-19 to
  -22).
- After the tree, the tree builder's nets whose loads lie more than 500
  um from the driver get repeaters (`CLOCK_NET_REACH`, not on `hclk`),
  and the event FIFO's clock gates hang on a leaf of their own early on
  the `clk_core` delay chain (`EARLY_GATES`): `clk_core` insertion 3.51
  to 2.801 ns (met), `clk_stat` 3.90 to 3.371 ns, `clk_stat` skew 1.829
  to 1.253 ns (top-route-26); with the placement below, 2.684 and 2.874
  ns (both met) and 0.757 ns (top-eco-24).
- Global placement at a density of 0.50 instead of 0.45: at 0.45 the
  placer spread the home vector and other loosely tied logic into the
  rows beside and below the partitions, 0.5 to 1.3 mm from their readers,
  which left the paths above. At 0.50 the south rows stay empty, the
  global route has no overflowed gcell (82), 17% less wire, and the
  detailed route ends clean; the routed base reads -0.243 ns on 24
  endpoints before the repair round, where 0.45 read -1.474 ns on 94
  (top-route-27, -26). The home vector's registers still stand in the
  west margin.
- Tried and not kept: buffer moves in the round's setup repair, by making
  the placement the parasitics' source under sign-off's SPEF (-0.659 ns,
  top-eco-16); the slow-net step on five paths an endpoint (-0.604 ns,
  top-eco-18); the strip alone during global placement, again (22,888
  overflowed gcells, top-route-25).

On its variant runs at a density of 0.45, the head's repair round meets
hold (+0.012 ns at fast), leaves no slew or capacitance pin over a limit
and passes the antenna, clocks and parasitics checks, and setup misses by
-0.756 ns on 55 endpoints, 6.81 ns in all (top-eco-23, on top-route-26),
or by -0.249 ns on 8 (top-eco-22, on top-route-24, whose tree differs
only on the `hclk` nets): the home vector's search and the queue's C1
slot, with the home vector's logic outside the strip. At 0.50 the routed
base reads -0.243 ns on 24 endpoints (top-route-27), and after its repair
round setup is met at every corner and mode (+0.092 ns at slow), hold is
met (+0.051 ns), the antenna, clocks and parasitics checks pass, and one
capacitance pin is over its limit: a hold delay cell on the export port
`exp_data[38]` drives 356.5 fF against 300, since that port's buffer
stands 1.8 mm from the port (top-eco-24). That is the flow at the head of
`main`; it has not yet been through a clean `make signoff`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells (FILTERS = 6) | about 16,000 | 14,119 synthesized (13,117 logic cells), 18,577 placed | link-signoff-15 |
| Top cells | about 15,000 | 21,429 in the synthesized netlist as sign-off counts it (19,317 without buffers, doc/specification.rst, Size) | top-signoff-16 |
| Partition die | 857.28 x 1,224.72 um (goal) | 857.28 x 1,224.72 um | link-signoff-15 |
| Top die | 3,710.40 x 1,855.20 um (goal) | 3,710.40 x 1,855.20 um | top-signoff-16 |
| Partition setup and hold, every corner and mode | 0 | +0.890 and +0.054 ns | link-signoff-15 |
| Top setup, every corner and mode | 0 | -0.254 ns at slow (49 endpoints, 5.15 ns in all); met, +0.092 ns at slow, on the flow at the head of `main` | top-signoff-16; top-eco-24 (variant, partial sign-off) |
| Top hold, every corner and mode | 0 | met, +0.029 ns (fast, both modes); met, +0.051 ns, on the flow at the head of `main` | top-signoff-16; top-eco-24 |
| Top recovery | 0 | met | top-signoff-16 |
| Related-clock pairs, flat across the hierarchy | 0 | every pair met in both modes and corners, worst +0.333 ns (clk_core to clk_port hold at fast in func) | flat timing on the release run |
| Partition slew, capacitance and clock-pin slew | Liberty, SDC and 150 ps | met (clock slew 43 ps) | link-signoff-15 |
| Top slew and capacitance | Liberty and SDC | met (no pin over; the check failed only on its stale pending row, since removed); one capacitance pin over (356.5 fF, a hold delay cell on `exp_data[38]`) on the flow at the head of `main` | top-signoff-16; top-eco-24 |
| Top fanout, clock-pin slew, port-register skew | 8, 150 ps, 0.5 ns | met (clocks check passes) | top-signoff-16 |
| Top supply connection and static IR drop | every supply pin on its net; 1.5% | met; 0.159% | top-signoff-16 |
| Partition insertion, clk_port and rx_wclk | at most 5.1 ns | 1.546 and 1.452 ns (slow) | clock report on the release run |
| Top insertion at top flops | at most 3.0 ns | clk_core 3.51 ns, clk_stat 3.90 ns (slow; the gated event FIFO entries and the west margin's statistics registers); clk_core 2.684 ns, clk_stat 2.874 ns (both met) on the flow at the head of `main` | clock report on the release run; on top-eco-24's layout (slow) |
| Skew within clk_core and clk_stat; crossing skew clk_core to clk_port and clk_stat | at most 0.6 ns | 3.352 and 1.829; 0.881 and 1.116 ns (slow, func); 2.528 and 0.757; 0.963 and 0.728 ns on the flow at the head of `main` (all missed) | clock report on the release run; on top-eco-24's layout |
| Partition utilization at floorplan | 53% | 52.52% (60.45% routed) | area report on the release run |
| Top utilization at floorplan | 52% | 54.39% outside the partitions (miss), 63.24% routed | area report on the release run |
| Channels between partitions | at most 40 um | 39.84 um | area report on the release run |
| Hold buffers | under 10% of cell area | 5.84% on the top (2,545), 0.34% on the partition | area report on the release run |
| Partition static IR drop | 1.5% | 0.069% | link-signoff-15 |
| Partition power (workload) | | 5.158 mW | link-signoff-15 |
| Top power (workload, partitions included) | | 56.91 mW | top-signoff-16 |
| Top global-route overflow before repair | 0 | 80, summed over the overflowed gcells (162 on top-route-14, `runs/top_congestion_route14.png`); routed clean, and again after the repair round | release run (top-route-22's flow) |
| Top antenna | 0 nets | 0 nets (sign-off); the stricter deck on the top GDS finds 32 gate areas over 200, 18 over 220, 2 over 300 (highest 387) | top-signoff-16; the stricter deck on its GDS (runs/top-route.rst) |
| DRC and LVS | clean | clean at both levels | link-signoff-15, top-signoff-16 |
| Retire rate (mean clk_core cycles a descriptor) | at most 8.5 on every run | 6.689 (workload), 4.171 at least (backlog draws) | bench in top-signoff-16 |
| Port budgets | 8.5, 13, 11 / 10 ns | constrained; the early sign-off passes at both levels | CI |

The figures of this table come from the release run at `76b0f3c`
(link-signoff-15, top-signoff-16, and the own checks on its layouts)
unless another run is named. The flow at the head of `main` differs from
it as listed under Status; its figures named top-route-26 and -27 or
top-eco-22 to -24 come from variant runs on 6 threads with a partial
sign-off and the clock report, not from a clean `make signoff`;
top-route-27 and top-eco-24 ran the flow of `ed0087a` with the density of
0.50 that `c23e133` made the flow's.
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
  The strip's rows hold its cells at 41% against the placer's density of
  0.45 (the release run's), so about 2,600 cells spread into the rows
  beside and below the partitions, the home vector among them. On the
  release run at `a539bf3` the top's setup misses were on C1's read data
  into the queue's read register and on the home vector's search. Holding
  the home vector in the strip, or all logic in the strip, made it worse
  (top-route-11, -12, and again top-route-25: 22,888 overflowed gcells).
  On the release run at `76b0f3c` the C1 path is gone and the 49
  endpoints left are the queue's C1 slot, the home vector's search and
  update address, `evt_lost`, the queue's port address and the arbiter's
  descriptor, each within -0.26 ns: weak gates on long wires to logic in
  the rows south of the partitions and in the west margin (the home
  vector's a22oi_1 at y = 37 um). The flow at the head of `main` places at
  0.50, which keeps the south rows empty, but the home vector's registers
  still stand in the west margin (top-route-27).
- The flow's estimates take Metal4 and Metal5 from a fit to sign-off's
  extraction (Metal5 at 0.200 fF/um, the platform's 0.086), since the
  release run at ``625328d``.
- The scan chains start and end on registers of the ungated tree, and end
  on ones that read no memory; the four-state and scan shift runs pass on
  the release run's netlists.
- The clock structure meets sign-off's clocks check at the top and the
  partition, but the project's clock report still misses the top's
  insertion limit and the crossing skews: on the release run at
  `76b0f3c`, `clk_core` 3.51 ns at the gated event FIFO entries (their
  gates drive 122 registers each, spread over the strip's width, and came
  after the whole delay chain) and `clk_stat` 3.90 ns; on the flow at the
  head of `main` both meet it (2.684 and 2.874 ns on top-eco-24's
  layout), but the skews within `clk_core` (2.528 ns, the clock
  generator's registers on the first stage against the latest leaves) and
  `clk_stat` (0.757 ns) and both crossing skews (0.963 and 0.728 ns) still
  miss 0.6; the `clk_stat` tree of ten levels to the four ends of the
  strip would need trunks of its own.
- The routed top's repair round on sign-off's parasitics (`make
  top-final`) meets hold and the electrical limits and routes clean on the
  release run at `76b0f3c`, but does not shorten a detoured net: its
  repeaters go halfway between driver and loads, and one that stood off
  its net's old way drove 451 fF (top-eco-18). Antennas are repaired on
  the global route, in up to two rounds after the detailed route and in
  the repair round: sign-off finds no antenna net on the release run; the
  stricter deck still finds gate areas over 220 on its GDS.
- Any OpenROAD session that defines the slow and the fast corner reads
  every hold check from `clk_core` into `clk_port` and `clk_stat` 0.47 ns
  short at fast (the timer takes the slow delays for the generated
  clocks' source paths there), found on top-eco-10 by timing the same
  database in a session of the fast corner alone. The repair round works
  around it; the flow's repairs after the tree and at global route still
  work in the two-corner view and put in more hold buffers than the layout
  needs (2,545 hold buffers, 5.84% of the top's cell area, on the release
  run). Fast-corner sessions after the tree are a switch, off
  (top-route-23).
- The hand-off views were built from the layouts of the release run at
  `76b0f3c` by `make handoff` in its clone, 20:47 to 21:58 (22 files with
  a manifest of digests and verdicts: the partition's PASS, the top's
  FAIL); none is released, since the top is not signed off. `make
  handoff` runs both sign-offs again first: the partition's gave PASS
  again, the top's FAIL with 28 checks passed, electrical failing on its
  stale row alone, since the record renewed in that clone before it
  (above) passed.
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
| `make top-routed` | the top to GDS on the partition's views (flow variant base) |
| `make top-final`, `make top-eco` | the one repair round of the routed top on sign-off's parasitics (variant repair, the final layout) |
| `make top-abstract` | the top's views, one corner a session |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, the project's own checks on the layouts that the sign-offs read, then each level's verdict; the own checks run whatever the verdicts (`make -k signoff` also goes on past a failing own check) |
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
