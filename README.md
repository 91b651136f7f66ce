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

![Top level after its bounded detailed route (run top-route-bounded)](runs/bxtr_top_routed.png)

The picture is the routed top of run top-route-bounded: the four partitions
along the south edge, the statistics SRAMs at the corners of the strip and
the table SRAMs either side of its middle. The white marks are the detailed
router's remaining markers, where the handoff wires of partitions 1 and 2
meet the arbiter. `runs/bxtr_top_placed.png` shows the top after global
placement on trial views (run top-place-1).

## Status

The design is not signed off. Both levels are routed and have a GDS, and
`signoff run` has been run whole on each; every check that fails is listed
with its reason and figure in `signoff/pending`. RTL freeze is declared at
commit `07ce10d`: from there an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

Closed: the bench passes all ten runs, the partition passes its placement,
macro, grid, routing, antenna, DRC, LVS, equivalence, crossing, power, IR
drop, corner, constraint and exception checks, and the partition's clock
trees meet the insertion and skew limits.

Open: partition setup at the slow corner (-3.590 ns on nets that detailed
routing detoured through the crowded filter banks) with its slew and
capacitance misses, partition mutants and coverage, and at the top detailed
routing (16,655 markers after a bounded route), top timing and the
clk_core to partition crossing skew. The details follow in the table and in
`runs/`.

The partition's figures come from run link-signoff-3 on the partition RTL of
commit `91c32be` (unchanged since) and the layout of link-route-2; the top's
from run top-route-bounded on the RTL of commit `93768d0` (the last RTL
commit since changes assertions only) and the flow as landed with this README; the top's sign-off run is top-signoff-1.
`runs/index.rst` has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells (FILTERS = 6) | about 16,000 | 14,133 synthesized (13,189 logic cells), 19,178 routed | link-signoff-3 |
| Top cells | about 15,000 | 19,351 synthesized | top-route-bounded |
| Partition die and core | | die 857.28 x 1,224.72 um, core 838.08 x 1,209.60 um | link-place-1 |
| Partition utilization at floorplan | 53% | 53.0% (63.4% routed) | link-place-1, link-signoff-3 |
| Top die and core | | die 3,710.40 x 1,855.20 um, core 3,690.24 x 1,832.52 um | top-place-1 |
| Top utilization at floorplan | 52% | 52.2% | top-place-1 |
| Channels between partitions | at most 40 um | 39.84 um | area report |
| Placed setup, clk_port and rx_wclk (partition) | within 5% of the period | +0.908 and +6.214 ns | link-place-1 |
| Placed setup, clk_core (top) | no worse than -0.42 ns | -0.213 ns on trial views; -0.638 ns after the tree on the partition's routed views | top-place-1, top-cts-rtl2 |
| Partition setup, slow | 0 | -3.590 ns (46 endpoints) | link-signoff-3 |
| Partition hold, fast and shift | 0 | -0.007 ns (func, fast), -0.065 ns (shift) | link-signoff-3 |
| Partition setup, typical and fast | 0 | +1.215 and +1.860 ns | link-signoff-3 |
| Partition insertion, clk_port and rx_wclk | at most 5.1 ns | 2.192 and 1.498 ns (slow) | clock report |
| Partition skew within clk_port | at most 0.6 ns | 0.550 ns (slow) | clock report |
| Partition clock-pin slew, typical | 150 ps | 261 ps on 11 pins | link-signoff-3 |
| Partition static IR drop | 1.5% | 0.05% | link-signoff-3 |
| Partition power (workload) | | 5.97 mW | link-signoff-3 |
| Top setup, hold and recovery | 0 | setup -11.048 ns (602 endpoints), hold -1.457 ns, recovery -5.488 ns at slow | top-signoff-1 |
| Top insertion at clk_core flops | at most 3.0 ns | 3.110 ns worst after the tree (slow) | top-cts-rtl2 |
| Crossing skew clk_core to partition flops | at most 0.6 ns | 1.17 ns (partition flops 3.93 ns mean, capture banks 2.76 ns) | top-cts-rtl2 |
| Flat timing across the hierarchy, worst pair (slow, func) | 0 | setup clk_stat to clk_core -11.048 ns, clk_port to clk_core -9.431 ns, clk_core to clk_port -6.182 ns; hold clk_port to clk_core -0.595 ns (shift, fast) | flat timing on top-signoff-1 and link-signoff-3 |
| Hold buffers at the top | under 10% of cell area | 5.75% (1,980 buffers, 32,333 um2) | area report on top-route-bounded |
| Top detailed-route markers | 0 | 16,655 after 4 passes (43,109 after the first) | top-route-bounded |
| Retire rate (mean clk_core cycles per descriptor) | at most 8.5 | 6.605 | bench, test=workload |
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
  queues grew and QUEUE_DROPS began at about 360 us. The workload's 6.605
  is measured with shallow queues. This is listed as an open design issue.
- Both Murphi models pass (`make model`), and each removed safeguard gives its
  counterexample (`make -C model faults`).
- The four-state simulation and the scan shift simulation pass on the final
  netlists of both levels (the top with its four partitions, 30 s and 253 s)
  and fail on their bad inputs. The gate-level runs of sign-off
  stopped at 3.1 ns on the bench's exp_clk check, which judged the dividers
  before reset; with the bench waiting for the first reset release, 16 of 20
  top and 18 of 20 partition gate-level runs pass. The rest (a nonzero
  FILTER_VALUE after reset and unexpected records in the reset run, from
  some random start states) are listed and not yet explained.
- The partition's repair stage (`make link-eco`) mends its timing on the
  extracted wires, but its reroute did not converge in the filter banks
  (runs/link-eco.rst), so the partition stands as routed. The fix is in
  placement: spread the filter banks, then repair.
- The top's full detailed route stood at 26,540 markers after three passes
  and was stopped; the GDS of this pass comes from a route bounded to four
  passes (`make top-route-bounded`). The markers sit where the handoff wires
  of partitions 1 and 2 meet the arbiter above the channel between them,
  which global routing also overflowed (539 gcells).
- `signoff` lists every check above; the project's own scripts measure flat
  timing across the hierarchy, the clock trees and the area
  (`make own-checks`), and each fails once on a bad input in `tests/cases`.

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
| `make link-eco`, `make link-eco2` | two repair rounds on the routed partition, on the flow's extraction and then on sign-off's, each routed again; the second gives the final layout |
| `make link-abstract` | the partition's views from its final layout, one corner a session |
| `make top-route`, `make top-route-bounded` | the top to detailed routing, in full or bounded to `ROUTE_PASSES` passes |
| `make top-final` | the top to GDS, after the partition's views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make own-checks` | four-state and scan shift simulations, flat timing, clock trees and area on the final layouts |
| `make measure-bad-inputs` | the measurement scripts, each on a bad input that it must fail |

`build/` holds every result and is not committed.

## Documents

`doc/` holds the specification (`specification.rst`), the ports, registers
and ordering rules (`interface.rst`), the context and statistics engines
(`engine.rst`), the models (`models.rst`), the design review table
(`design_review.rst`) and the integration notes (`integration.rst`).
