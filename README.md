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

![Top level after detailed routing (run top-route-2, variant band30a)](runs/bxtr_top_routed.png)

The picture is the routed top of run top-route-2 (flow variant band30a of
the committed top flow): the four partitions along the south edge, the
statistics SRAMs at the corners of the strip and the table SRAMs either
side of its middle. The detailed router left no marker.
`runs/bxtr_top_placed.png` shows the top after global placement on trial
views (run top-place-1).

## Status

The design is not signed off. RTL freeze is declared at commit `07ce10d`:
from there an RTL change needs a reason from a report, a review or a
failing test, named in its commit. No RTL has changed since.

Partition: its final layout is the second repair round (`make link-eco2`)
of link-route-3, and its whole sign-off run (link-signoff-6, with
`--record`) ends SIGNOFF OPEN: 25 checks pass, setup is met at every
corner (+0.268 ns at slow), and gate-level simulation passes 80 of 80 runs.
Open, each listed in `signoff/pending`: shift-mode hold -0.090 ns on the
word FIFO's write-side synchronizers, 18 slew and 2 capacitance pins, and
clock-pin slew of 168 ps on 2 flops.

Top: the committed flow routes the top with 0 detailed-route markers (run
top-route-2, variant band30a, on the partition's final views); the flow's
own final report reads setup -11.585 ns, hold -0.499 ns, 682 slew and 148
capacitance pins, with no repair after global routing yet. Antenna repair
after routing is left out (its diodes did not route clean). The earlier
bounded route's DRC, run alone, found 2,429 violations of 13 rules; DRC was
not run on the new layout. The new top's sign-off run without DRC and the function checks
(top-signoff-2, `-D top=band30a`) ends SIGNOFF FAIL with 16 checks passing,
routing and LVS among them (0 router markers, no short or open). Open:
antenna (228 nets), slack (setup -13.959 ns at slow, recovery -0.700 ns,
hold -1.267 ns in shift), electrical (964 slew and 204 capacitance pins) and
clocks (slew 348 ps on 42 clock pins, no tree on 2 clk_core registers).
Crossings fails: the hclk scan chain, stitched anew, now ends into a
clk_core scan port. Power is 59.7 mW on the workload, IR drop 0.32%.

The partition's figures come from link-signoff-6 and link-route-3 on the RTL
of commit `91c32be` (unchanged since); the top's flow figures from
top-route-2 on the RTL of commit `93768d0` and the flow of this landing.
`runs/index.rst` and the records in `runs/` have the details.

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
| Partition setup, slow | 0 | +0.268 ns (was -3.590 ns) | link-signoff-6 |
| Partition hold, fast and shift | 0 | met in func; -0.090 ns in shift (6 endpoints) | link-signoff-6 |
| Partition setup, typical and fast | 0 | +1.215 and +1.860 ns | link-signoff-3 |
| Partition insertion, clk_port and rx_wclk | at most 5.1 ns | 2.192 and 1.498 ns (slow) | clock report |
| Partition skew within clk_port | at most 0.6 ns | 0.550 ns (slow) | clock report |
| Partition clock-pin slew, typical | 150 ps | 168 ps on 2 pins | link-signoff-6 |
| Partition static IR drop | 1.5% | 0.04% | link-signoff-6 |
| Partition power (workload) | | 5.94 mW | link-signoff-6 |
| Top setup, hold and recovery | 0 | setup -13.959 ns (574 endpoints), recovery -0.700 ns at slow, hold -1.267 ns (shift) | top-signoff-2 |
| Top insertion at clk_core flops | at most 3.0 ns | 3.482 ns worst after the tree (slow); 4.598 ns on the bounded route | top-route-2, clock report on top-signoff-1 |
| Crossing skew clk_core to partition flops | at most 0.6 ns | 0.84 ns after the tree (partition flops 3.590 ns, capture banks 2.753 ns); 1.462 ns on the bounded route | top-route-2, clock report on top-signoff-1 |
| Flat timing across the hierarchy, worst pair (slow, func) | 0 | setup clk_stat to clk_core -11.048 ns, clk_port to clk_core -9.431 ns, clk_core to clk_port -6.182 ns; hold clk_port to clk_core -0.595 ns (shift, fast) | flat timing on top-signoff-1 and link-signoff-3 |
| Hold buffers at the top | under 10% of cell area | 5.75% (1,980 buffers, 32,333 um2) | area report on top-route-bounded |
| Top detailed-route markers | 0 | 0 after 24 passes (20,200 after the first) | top-route-2 (band30a) |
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
- The four-state simulation and the scan shift simulation passed on the
  final netlists of the previous pass (the top with its four partitions)
  and fail on their bad inputs; they were not rerun on this pass's layouts.
  The gate-level misses of that pass came from the bench, which judged
  outputs and assertions before the first reset and gave the partitions no
  reset edge from some start states. With the bench fixed, gate-level
  simulation passes 80 of 80 runs at each level.
- The partition routes clean in 16 minutes since its gated clock nets lost
  their non-default rules (runs/link-route.rst), and two repair rounds,
  the second on sign-off's own parasitics, met setup (runs/link-eco.rst).
  Repairs in shift mode need a session of their own, which is not written.
- The top routes clean (runs/top-route.rst, top-route-2) but is not
  repaired after routing: its flow reads setup -11.585 ns, with handoff and
  port nets that global routing detoured (1.3 pF on one handoff bit). A
  repair at global route followed by a second global route was tried and
  raised the overflow from 97 to 1,450 gcells. The next step is the
  partition's method: repair on sign-off's parasitics and route again.
- `signoff` lists every check above; the project's own scripts measure flat
  timing across the hierarchy, the clock trees and the area
  (`make own-checks`), and each fails once on a bad input in `tests/cases`.
  They were not rerun on this pass's layouts: the clock report on the
  previous top is in runs/top-route.rst.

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
