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

![Partition bxtr_link after detailed routing (link-route-4)](runs/bxtr_link_routed.png)

The picture is the routed partition `bxtr_link` of this landing
(link-route-4, before its repair stage): the two queue SRAMs along the north
side, the pin group at the east end of the north edge and the word bus pins
in the middle of the south edge. `runs/top_congestion_route3.png`
shows where the top's global route of this landing overflows, by net group.

## Status

The design is not signed off. The partition `bxtr_link` is: its whole run
link-signoff-9 (recorded) ends SIGNOFF PASS with 29 checks. The top
`bxtr_top` of this landing has no whole sign-off run: its detailed route
was not finished when this landed (see below), so its last whole run,
top-signoff-5 (SIGNOFF OPEN), belongs to the RTL and layout of the first
full pass and no longer to this checkout.

This landing changed the architecture in two places, each from a run of the
first full pass, and fixed two RTL faults:

- The handoff moves each descriptor in two 64-bit beats on clk_port into two
  slots a link at the top, against two credits (commit `d2aa079`). A
  backlogged link is now served back to back: the bench's backlog runs read
  4.254, 4.306 and 4.158 clk_core cycles a descriptor (8.5 needed; the old
  handoff read 8.776 to 8.860 in the same runs), and the workload 6.689.
  The handoff wires into the top's strip halve.
- A review of the architecture changes from the specification alone found
  a read-modify-write written back 6 or more cycles after its read, against
  the required 5; it is fixed (`24c77fb`) and the pipeline model now checks
  the bound (doc/design_review.rst, T1 to T5).
- A reset with rx_wclk stopped left the word FIFO's write side uncleared,
  against the specification; the rx_wclk reset synchronizer now takes
  rst_n too (`b0d09d5`).

Partition (link-signoff-9, on the partition RTL of `d2aa079`, unchanged
since, and the flow of this landing): setup +0.890 ns and hold +0.054 ns
over both modes and all corners, clk_port at its registers 1.333 ns after
its pin at slow (1.85 to 2.13 ns before), DRC, LVS, antenna, electrical,
clocks, gate-level simulation, coverage 100% and mutants, power 5.158 mW,
IR drop 0.069%. The flow reaches it with one repair stage on sign-off's
parasitics, which finds its targets by query (runs/link-clock.rst,
runs/link-signoff.rst).

Top (top-route-3, on the RTL of `b0d09d5` and the partition of
link-signoff-9): placed, given its tree, repaired for hold in the shift
mode on the tree (-0.465 ns to +0.050 ns in the flow) and globally routed
with 589 of overflow, without repair after the tree, since every placement
tried overflowed when repaired at global route (runs/top-floorplan.rst).
In the flow's view setup is -5.544 ns after the tree's repair (the context
engine's write-back bypass into `evt_stamp`) and -8.759 ns at global route.
Its detailed route stood at 964 violations after 27 passes (507 at its
lowest) when this landed, still running, so the top of this landing has no
GDS. Nothing of the top's sign-off, the own checks on the top, the
hand-off views or the per-pair slack table was run on it. The misses of the
first pass's top stay in `signoff/pending` as that run's figures.

The figures of this README come from runs of this landing, on the flow and
RTL of commit `52c1ab6` (the partition's RTL unchanged since `d2aa079`).
`runs/closure.rst` follows each class of miss of the first pass through
this landing's runs; `runs/index.rst` and the records in `runs/` have the
details.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells (FILTERS = 6) | about 16,000 | 14,119 synthesized (13,117 logic cells), 18,577 placed | link-signoff-9 |
| Top cells | about 15,000 | 19,317 synthesized without buffers (doc/specification.rst, Size) | synthesis of `d2aa079` |
| Partition die | 857.28 x 1,224.72 um (goal) | 857.28 x 1,224.72 um | link-signoff-9 |
| Top die | 3,710.40 x 1,855.20 um (goal) | 3,710.40 x 1,855.20 um | top-route-3 |
| Partition utilization at floorplan | 53% | 52.8% on the first pass's RTL (60.5% routed on this landing's) | link-place-1, link-signoff-9 |
| Top utilization at floorplan | 52% | 52.0% outside the partitions | area report on top-route-2 |
| Channels between partitions | at most 40 um | 39.84 um | area report |
| Partition setup and hold, every corner and mode | 0 | +0.890 and +0.054 ns | link-signoff-9 |
| Partition slew, capacitance and clock-pin slew | Liberty, SDC and 150 ps | met (clock slew 43 ps) | link-signoff-9 |
| Partition insertion, clk_port and rx_wclk | at most 5.1 ns | 1.546 and 1.452 ns (slow) | clock report on link-signoff-9 |
| Partition skew within clk_port and rx_wclk | at most 0.6 ns | 0.329 and 0.154 ns (slow) | clock report on link-signoff-9 |
| Partition static IR drop | 1.5% | 0.069% | link-signoff-9 |
| Partition power (workload) | | 5.158 mW | link-signoff-9 |
| Top setup, hold and recovery | 0 | not signed off; in the flow -5.544 ns setup after the tree, +0.050 ns shift-mode hold after its session | top-route-3 |
| Top insertion at clk_core flops | at most 3.0 ns | capture banks 2.165 ns, clk_stat 3.458 ns at the tree (flow) | top-route-3 |
| Crossing skew clk_core to clk_port | at most 0.6 ns | about 1.0 ns at the tree (partition flops 3.167 ns) | top-route-3 |
| Top global-route overflow after repair | 0 | 589 with no repair; 1,090 gcells with repair (t1) | top-route-3, top-floorplan |
| Retire rate (mean clk_core cycles a descriptor) | at most 8.5 on every run | 6.689 (workload), 4.254, 4.306 and 4.158 (backlog, seeds 4 to 6) | bench |
| Hold buffers | under 10% of cell area | not measured on this landing's layouts (5.76% top, 0.63% partition on the first pass) | area report |
| Port budgets | 8.5, 13, 11 / 10 ns | constrained; the early sign-off passes at both levels | CI |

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
- The directed bench cases for review findings T1, T3 and T4 are not yet
  written (doc/design_review.rst).
- The top's repair at global route overflows it: on every placement tried
  the repaired nets were detoured across the partitions (runs/top-floorplan.rst),
  so the top is repaired on the tree only and its setup and slew misses
  remain. The context engine's write-back bypass into `evt_stamp` is a
  path of about 9.6 ns at placement on the two-beat top (-5.544 ns after
  the tree's repair). With the engine of `d2aa079` on the same flow it ends
  at -2.848 ns (run eng0, runs/top-route.rst): the write-back fix of
  `24c77fb` costs about 2.7 ns there, and the placement the rest. The
  engine's stage D needs another pipeline step or a placement that keeps
  it between C0 and C1.
- A clock structure built to the budgets of doc/specification.rst (a first
  stage for the dividers, delay stages ahead of the bypass cells, reset
  trees) met several of them at the tree on the RTL before the two-beat
  handoff (runs/top-clock.rst) but did not legalize on this landing's top
  (DPL-0036 in the tree step), and is not in the flow.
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
| `make top-grt` | the top through the shift-mode hold session and global routing |
| `make top-final` | the top to GDS on the partition's views |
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
