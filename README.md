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

![Top bxtr_top after its repair round (release run at a539bf3)](runs/bxtr_top_routed.png)

The picture is the final top of the clean `make -k signoff` run at
`a539bf3`, the routed top after its repair round (`make picture`; the
layout is the one of the release run at `46a66f1`, which the flow
repeats): the four partitions in the south row, and above them the strip
with the context table's two SRAMs stacked at the west of the middle, the
statistics SRAMs at the ends, and the export port in the channel between
partitions 1 and 2. `runs/top_congestion_route14.png` shows where the
global route of this flow overflows before repair, by net group, and
`runs/bxtr_link_routed.png` the routed partition.

## Status

The design is not signed off and not released. One `make -k signoff`
from a clean checkout with an empty build folder was run at `a539bf3`
(12:36 to 15:37 for both sign-offs, 15:51 with the own checks, then
`make handoff` to 17:08):

- The partition `bxtr_link` ends SIGNOFF PASS with 29 checks
  (link-signoff-14), the figures of link-signoff-9 to -13.
- The top `bxtr_top` ends SIGNOFF OPEN (top-signoff-15): 28 checks pass,
  DRC, LVS, antenna, crossings, clocks, grid, IR drop (0.159%),
  equivalence, gate-level simulation (24 of 24), power (56.93 mW) and the
  record among them; hold is met in both modes at every corner (+0.008 ns
  at fast); setup (-2.341 ns at slow on 144 endpoints, 50.8 ns in all,
  C1's read data into the queue's read register) and electrical (3 slew
  and 2 capacitance pins at slow, at a net that the repair round split)
  stay open under their rows in `signoff/pending`. The grid and IR-drop
  failures of the release run at `46a66f1` are gone: the repair round
  leaves the supply nets free.

Own checks on the release run's layouts, all run by make after the
sign-offs: four-state and scan shift simulations pass at both levels;
flat timing across the hierarchy fails on one path, `clk_core` to
`clk_port` setup at slow in func, -1.554 ns from the scan input port
`scan_in[10]` into partition 3 (the same endpoint as one of sign-off's
144: the port net carries three hold delay cells, 4 ns at slow, that the
repair round's two-corner hold repair put there, with 1.63 ns of hold
slack through them at fast, see below), every other pair,
mode and corner met; the clock report fails on the top's clk_core and
clk_stat insertion (4.071 and 3.118 ns against 3.0 at slow, the gated
event FIFO entries and the statistics records) and the crossing skews
(0.914 and 0.964 ns against 0.6); the area report misses the top's
starting utilization (54.39% against 52 +- 1.5).

The flow at the head of `main` is newer than the release run. Its top
was built as variant runs on 6 threads (top-route-22, top-eco-12), not by
a clean `make signoff`; their partial sign-off (slack, electrical,
clocks, antenna, parasitics) reads setup -0.254 ns at slow on 49
endpoints (5.2 ns in all), hold met (+0.029 ns at fast), no electrical
pin over a limit, and the clocks, antenna and parasitics checks met. What
changed, each at a cause that a run showed (runs/top-route.rst,
top-route-22 and -23, top-eco-9 to -13):

- C1's output registers move to its pin edge after global placement
  (`TABLE_PIN_EDGE = 2`): the placement stays and C1's read data no longer
  detours 4 mm round the partitions. The five bridge clock pins that then
  read 270 ps (top-route-21) pass: leaf nets of ungated registers that
  spread over 500 um get leaf buffers by position (`CLOCK_LEAF_SPAN`, the
  three hclk leaves to the bridge, 548 to 901 um).
- The repair round puts a repeater on each net over 0.8 ns of slew on the
  paths that still miss setup (`ECO_PATH_SLEW`): size-1 gates on long
  wires took 2.9 ns of the worst path within the library's slew limit,
  and the setup repair on read parasitics buffers nothing (-1.456 to
  -0.852 ns on the same start, top-eco-9).
- `test_mode` gets a buffer tree past its do-not-touch clock muxes (its
  3.3 mm net had 2.9 ns of slew), the round's new buffers and weak port
  buffers are made buf_4 (its repair_design sizes them for no wire), and
  its split leaves the nets that it keeps as routed (top-eco-10).
- Hold in the repair round is mended in sessions of the fast corner
  alone, shift then functional, and not in the functional round: with the
  slow corner defined as well, the timer takes the slow delays for the
  generated clocks' source paths at fast and reads every hold check from
  `clk_core` into `clk_port` and `clk_stat` 0.47 ns short, and the
  round's hold repair put delay cells on setup paths (partition 3's scan
  input, -1.316 ns on top-eco-10). The functional session routes its new
  nets globally, since the round's incremental route leaves a net without
  a route unrouted (top-eco-11, -12).
- Tried and off: the same fast-corner hold sessions after the tree
  instead of the tree's and the global route's two-corner repairs
  (`HOLD_FAST_SESSIONS = 1`): 1,722 hold buffers after the tree where
  about 2,300 went in, but -0.436 ns on 23 endpoints and one reset tree
  slew pin after the round (top-route-23, top-eco-13).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells (FILTERS = 6) | about 16,000 | 14,119 synthesized (13,117 logic cells), 18,577 placed | link-signoff-14 |
| Top cells | about 15,000 | 21,429 in the synthesized netlist as sign-off counts it (19,317 without buffers, doc/specification.rst, Size) | top-signoff-15 |
| Partition die | 857.28 x 1,224.72 um (goal) | 857.28 x 1,224.72 um | link-signoff-14 |
| Top die | 3,710.40 x 1,855.20 um (goal) | 3,710.40 x 1,855.20 um | top-signoff-15 |
| Partition setup and hold, every corner and mode | 0 | +0.890 and +0.054 ns | link-signoff-14 |
| Top setup, every corner and mode | 0 | -2.341 ns at slow (144 endpoints, 50.8 ns in all); -0.254 ns (49 endpoints, 5.2 ns) on the flow at the head of `main` | top-signoff-15; top-eco-12 (variant, partial sign-off) |
| Top hold, every corner and mode | 0 | met, +0.008 ns (fast, both modes) | top-signoff-15 |
| Top recovery | 0 | met | top-signoff-15 |
| Related-clock pairs, flat across the hierarchy | 0 | one miss: clk_core to clk_port setup -1.554 ns at slow in func (scan_in[10] into partition 3, behind three hold delay cells); every other pair met | flat timing on the release run |
| Partition slew, capacitance and clock-pin slew | Liberty, SDC and 150 ps | met (clock slew 43 ps) | link-signoff-14 |
| Top slew and capacitance | Liberty and SDC | 3 and 2 pins over at slow; none on the flow at the head of `main` | top-signoff-15; top-eco-12 (variant) |
| Top fanout, clock-pin slew, port-register skew | 8, 150 ps, 0.5 ns | met (clocks check passes) | top-signoff-15 |
| Top supply connection and static IR drop | every supply pin on its net; 1.5% | met; 0.159% | top-signoff-15 |
| Partition insertion, clk_port and rx_wclk | at most 5.1 ns | 1.546 and 1.452 ns (slow) | clock report on the release run |
| Top insertion at top flops | at most 3.0 ns | clk_core 4.071 ns, clk_stat 3.118 ns (slow; the gated event FIFO entries and the statistics records) | clock report on the release run |
| Crossing skew clk_core to clk_port and clk_stat | at most 0.6 ns | 0.914 and 0.964 ns (slow) | clock report on the release run |
| Partition utilization at floorplan | 53% | 52.52% (60.45% routed) | area report on the release run |
| Top utilization at floorplan | 52% | 54.39% outside the partitions (miss), 63.41% routed | area report on the release run |
| Channels between partitions | at most 40 um | 39.84 um | area report on the release run |
| Hold buffers | under 10% of cell area | 5.81% on the top (2,545), 0.34% on the partition | area report on the release run |
| Partition static IR drop | 1.5% | 0.069% | link-signoff-14 |
| Partition power (workload) | | 5.158 mW | link-signoff-14 |
| Top power (workload, partitions included) | | 56.93 mW | top-signoff-15 |
| Top global-route overflow before repair | 0 | 162, summed over the overflowed gcells (`runs/top_congestion_route14.png`); routed clean, and again after the repair round | top-route-14, release run |
| Top antenna | 0 nets | 0 nets (sign-off); the stricter deck on the top GDS finds 28 gate areas over 200, 8 over 220 (highest 1,222) | top-signoff-15 |
| DRC and LVS | clean | clean at both levels | link-signoff-14, top-signoff-15 |
| Retire rate (mean clk_core cycles a descriptor) | at most 8.5 on every run | 6.689 (workload), 4.171 at least (backlog draws) | bench in top-signoff-15 |
| Port budgets | 8.5, 13, 11 / 10 ns | constrained; the early sign-off passes at both levels | CI |

The figures of this table come from the release run at `a539bf3`
(link-signoff-14, top-signoff-15, and the own checks on its layouts)
unless another run is named; its layouts are those of the release run at
`46a66f1` but for the repair round's supply fix. The flow at the head of
`main` differs from it as listed under Status; its figures named
top-eco-12 come from variant runs of that flow on 6 threads with a
partial sign-off, not from a clean `make signoff`.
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
  0.45, so about 2,600 cells spread into the rows beside and below the
  partitions, the home vector among them. On the release run the top's
  setup misses are on C1's read data into the queue's read register (its
  registers stand under C1, away from its pins) and on the home vector's
  search, and the global route's setup repair stalls on them (-2.677 ns
  after it). Holding the home vector in the strip, or all logic in the
  strip, made it worse (top-route-11, -12). On the flow at the head of
  `main` the C1 path is gone and the 49 endpoints left (top-eco-12) are
  the queue's C1 slot, the home vector's search and update address,
  `evt_lost`, the queue's port address and the arbiter's descriptor,
  each within -0.26 ns.
- The flow's estimates take Metal4 and Metal5 from a fit to sign-off's
  extraction (Metal5 at 0.200 fF/um, the platform's 0.086), since the
  release run at ``625328d``.
- The scan chains start and end on registers of the ungated tree, and end
  on ones that read no memory; the four-state and scan shift runs pass on
  the release run's netlists.
- The clock structure meets sign-off's clocks check at the top and the
  partition, but the project's clock report still misses the top's
  insertion limit at the gated event FIFO entries (their gates drive 122
  registers spread over 3,636 um; cloning the gates by position made it
  worse again on top-route-18), and the crossing skews (0.914 and 0.964
  ns on the release run at `46a66f1`).
- The routed top's repair round on sign-off's parasitics (`make
  top-final`) meets hold and the electrical limits and routes clean, but
  does not shorten a detoured net. On the release run its split step
  made one net longer (the 2 capacitance pins left); the supply nets
  are free of its do-not-touch marks since `6d016c8`, and the release
  run at `a539bf3` passes the grid and IR checks. Antennas are repaired
  on the global route, in up to two rounds after the detailed route and
  in the repair round: sign-off finds no antenna net on the release run;
  the stricter deck still finds gate areas over 220 on its GDS.
- Any OpenROAD session that defines the slow and the fast corner reads
  every hold check from `clk_core` into `clk_port` and `clk_stat` 0.47 ns
  short at fast (the timer takes the slow delays for the generated
  clocks' source paths there), found on top-eco-10 by timing the same
  database in a session of the fast corner alone. The repair round now
  works around it; the flow's repairs after the tree and at global route
  still work in the two-corner view and put in more hold buffers than the
  layout needs (2,545 hold buffers, 5.81% of the top's cell area, on the
  release run, whose repair round still worked in that view and put three
  delay cells on the `scan_in[10]` path). Fast-corner sessions after the
  tree are a switch, off (top-route-23).
- The hand-off views were built from the layouts of the release run at
  `a539bf3` by `make handoff` in its clone (22 files with a manifest of
  digests and verdicts: the partition's PASS, the top's OPEN); none is
  released, since the top is not signed off. `make handoff` runs both
  sign-offs again first (the same verdicts; 77 minutes in all).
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
