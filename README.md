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

![Top bxtr_top after detailed routing (release run at 625328d)](runs/bxtr_top_routed.png)

The picture is the routed top of the clean `make -k signoff` run at
`625328d`: the four partitions in the south row, and above them the strip
with the context table's two SRAMs stacked at the west of the middle, the
statistics SRAMs at the ends, and the export port in the channel between
partitions 1 and 2. `runs/top_congestion_route14.png` shows where the
global route of this flow overflows before repair, by net group, and `runs/bxtr_link_routed.png` the
routed partition.

## Status

The design is not signed off and not released. One `make -k signoff`
from a clean checkout with an empty build folder was run at `625328d`
(about 2 h 30 min to both sign-offs; `-k` lets the own checks run after
the top's verdict):

- The partition `bxtr_link` ends SIGNOFF PASS with 29 checks
  (link-signoff-12). Its rebuilt netlist, DEF, LEF and Liberty views are
  identical by digest to those of link-signoff-9 to -11.
- The top `bxtr_top` ends SIGNOFF FAIL (top-signoff-12): 27 checks pass,
  DRC, LVS, crossings, clocks, equivalence, gate-level simulation (24 of
  24), power, IR drop and the record among them; slack and electrical are
  open under their rows in `signoff/pending`; antenna fails only on its
  pending row, since no net is over the ratio any more. The row is
  removed (`6a0fbb5`), and the same layout's whole sign-off at that
  commit (top-signoff-13, its own output folder, 61 minutes) ends SIGNOFF
  OPEN: 28 checks pass, antenna among them, and only slack and
  electrical are open, under their pending rows.

Own checks on the release run's layouts: four-state and scan shift
simulations pass, and the area report misses the top's starting
utilization (54.39%). make did not run flat timing and the clock report,
which wait in the makefile for the top's sign-off to end without a
failure; they were run by hand in the same clone: flat timing across
the hierarchy passes for every related-clock pair in both modes at both
corners (the worst, clk_core to clk_port setup, has
+0.268 ns at slow); the clock report fails on the top's clk_core and
clk_stat insertion (4.064 and 3.127 ns against 3.0 at slow, the gated
event FIFO entries and the statistics read registers) and the crossing
skews (0.972 and 0.943 ns against 0.6).

This landing changed, each from a run that showed the cause
(runs/top-route.rst, top-route-11 to -16):

- The top's estimates take Metal4, Metal5 and the signal wire average
  from a fit to sign-off's extraction (`TOP_RC_FIT = 1`: Metal5 at 0.200
  fF/um where the platform has 0.086, and half the top's wire is on
  Metal5), and each partition output whose loads lie over 300 um away
  gets a buffer beside its pin (`LINK_OUT_REACH = 300`) (`bc99588`).
- Registers that the tree builder hangs on an upper-level net among tree
  buffers, on a net spreading over 150 um, get a leaf buffer of their own
  (`CLOCK_INNER_SPAN`): with the fit, six clk_stat clock pins had been at
  279 ps (top-route-10); the clocks check passes again. The clock
  generator's registers stay on the first stage (top-route-13 showed why).
- The hold margin of the flow's repair is 0.08 ns (0.03 left -0.134 ns at
  sign-off on top-route-10).
- Antennas are repaired once more after the detailed route, at most two
  rounds with a detailed route of the diode nets (`625328d`): on
  top-route-14's layout one round took sign-off's antenna count from 54
  nets to 2 and routed clean in 5 passes (top-route-16); on the release
  run two rounds (66 and 11 diodes) left none. The repair on the global
  route now has a 50% margin, which changed nothing at sign-off.
- Two placement changes were tried and are in the flow switched off: the
  home vector's registers held in the strip (`HOME_REGION_DENSITY`) pushed
  the queue into the channels instead (the tree's repair started at
  -21.9 ns, top-route-11), and keeping all logic in the strip during
  global placement (`GPL_STRIP_ONLY`, density 0.52) overflowed the global
  route by 8,816 in the arbiter and export regions (top-route-12). The
  strip's rows hold its cells at 41% against the placer's 0.45, so about
  2,600 cells go into the rows beside and below the partitions; the home
  vector's search for a free entry, spread there, is the slowest path of
  top-route-10.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells (FILTERS = 6) | about 16,000 | 14,119 synthesized (13,117 logic cells), 18,577 placed | link-signoff-12 |
| Top cells | about 15,000 | 21,429 in the synthesized netlist as sign-off counts it (19,317 without buffers, doc/specification.rst, Size) | top-signoff-12 |
| Partition die | 857.28 x 1,224.72 um (goal) | 857.28 x 1,224.72 um | link-signoff-12 |
| Top die | 3,710.40 x 1,855.20 um (goal) | 3,710.40 x 1,855.20 um | top-signoff-12 |
| Partition setup and hold, every corner and mode | 0 | +0.890 and +0.054 ns | link-signoff-12 |
| Top setup, every corner and mode | 0 | -2.305 ns at slow (164 endpoints, 66.1 ns in all) | top-signoff-12 |
| Top hold, every corner and mode | 0 | -0.011 ns (func, slow), -0.100 ns (fast, both modes, 3 endpoints), -0.003 ns (shift, slow) | top-signoff-12 |
| Top recovery | 0 | met | top-signoff-12 |
| Related-clock pairs, flat across the hierarchy | 0 | met for every pair, mode and corner (worst +0.268 ns, clk_core to clk_port setup at slow) | flat timing on the release run |
| Partition slew, capacitance and clock-pin slew | Liberty, SDC and 150 ps | met (clock slew 43 ps) | link-signoff-12 |
| Top slew and capacitance | Liberty and SDC | 20 and 6 pins over at slow | top-signoff-12 |
| Top fanout, clock-pin slew, port-register skew | 8, 150 ps, 0.5 ns | met (clocks check passes) | top-signoff-12 |
| Partition insertion, clk_port and rx_wclk | at most 5.1 ns | 1.333 and 1.399 ns (slow) | link-signoff-12 |
| Top insertion at top flops | at most 3.0 ns | clk_core 4.064 ns, clk_stat 3.127 ns (slow; the gated event FIFO entries and the statistics read registers) | clock report on the release run |
| Crossing skew clk_core to clk_port and clk_stat | at most 0.6 ns | 0.972 and 0.943 ns (slow) | clock report on the release run |
| Partition utilization at floorplan | 53% | 52.52% (60.45% routed) | area report on the release run |
| Top utilization at floorplan | 52% | 54.39% outside the partitions (miss), 63.29% routed | area report on the release run |
| Channels between partitions | at most 40 um | 39.84 um | area report on the release run |
| Hold buffers | under 10% of cell area | 5.76% on the top (2,511), 0.34% on the partition | area report on the release run |
| Partition static IR drop | 1.5% | 0.069% | link-signoff-12 |
| Top static IR drop | 1.5% | 0.159% | top-signoff-12 |
| Partition power (workload) | | 5.158 mW | link-signoff-12 |
| Top power (workload, partitions included) | | 56.87 mW | top-signoff-12 |
| Top global-route overflow before repair | 0 | 162, summed over the overflowed gcells (`runs/top_congestion_route14.png`); routed clean, and again after each antenna round | top-route-14, release run |
| Top antenna | 0 nets | 0 nets (sign-off); the stricter deck on the top GDS finds 26 gate areas over 200, 8 over 220 (highest 1,241) | top-signoff-12 |
| DRC and LVS | clean | clean at both levels | link-signoff-12, top-signoff-12 |
| Retire rate (mean clk_core cycles a descriptor) | at most 8.5 on every run | 6.689 (workload), 4.254, 4.306 and 4.158 (backlog, seeds 4 to 6) | bench |
| Port budgets | 8.5, 13, 11 / 10 ns | constrained; the early sign-off passes at both levels | CI |

The figures of this table come from the release run at `625328d`
(link-signoff-12, top-signoff-12, and the own checks on its layouts)
unless another run is named.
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
  partitions, the home vector among them. The top's setup misses are on
  C1's read data into the queue's read register and on the home vector's
  search, and the global route's setup repair stalls on them (-2.677 ns
  after it on the release run). Holding the home vector in the strip, or
  all logic in the strip, made it worse (top-route-11, -12).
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
  worse, runs/top-route.rst), and the crossing skews (0.972 and 0.943 ns
  on the release run at `625328d`).
- The routed top's repair on sign-off's parasitics (`make top-eco`)
  repairs timing in its own view, but its detailed route does not end
  (top-eco-2 and -3), so the routed top has no repair after routing, and
  its electrical, setup and hold misses stay open. Antennas are repaired on
  the global route and in up to two rounds after the detailed route, whose
  short reroute of the diode nets does end: sign-off finds no antenna
  net on the release run. The stricter deck still finds 8 gate areas over
  220 on its GDS (four cells: two inside partitions under their pin
  groups, one beside partition 1's pins, one in the engine's band).
- The hand-off views were built from the layouts of the release run at
  `625328d` (`make top-abstract`, then `scripts/handoff.sh`, with a
  manifest of digests and verdicts), but none is released, since the top
  is not signed off. `make handoff` runs both sign-offs again first.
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
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own checks (`make -k signoff` runs the simulations and the area report after a failing sign-off too; flat timing and the clock report wait for the top's sign-off to end without a failure) |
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
