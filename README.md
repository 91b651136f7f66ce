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

![Top level placed on trial partition views (run top-place-1)](runs/bxtr_top_placed.png)

The picture is the top after global placement in run top-place-1, on trial
views of the partition: the four partitions along the south edge, the
statistics SRAMs at the corners of the strip and the table SRAMs either side
of its middle.

## Status

The design is not signed off, and RTL freeze has not been declared. Both levels are synthesized from the full RTL
and placed at 120 MHz on their designed floorplans. The partition is in
detailed routing and the top has been taken through its clock tree to global
routing on trial partition views, where 3 gcells still overflow. No level has a GDS, and `signoff run`
has not been run whole on either. Every open item is listed with its reason
in `signoff/pending`.

Figures come from the runs named in the table, made on the RTL of commit `91c32be`
(the top's clock-tree runs on the flow of commit `0f4efe7`); `runs/index.rst` has the records.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells (FILTERS = 6) | about 16,000 | 14,390 synthesized (13,406 without buffers), 17,328 placed | link-place-1 |
| Top cells | about 15,000 | 20,141 synthesized (18,568 without buffers) | top-place-1 |
| Partition utilization at floorplan | 53% | 53.0% (core 838.08 x 1,209.60 um) | link-place-1 |
| Top utilization at floorplan | 52% | 52.2% (die 3,710.40 x 1,855.20 um) | top-place-1 |
| Channels between partitions | at most 40 um | 39.84 um | top-place-1 |
| Placed setup, clk_port (partition) | within 5% of 16.666 ns | +0.908 ns | link-place-1 |
| Placed setup, rx_wclk (partition) | within 5% of 18.823 ns | +6.214 ns | link-place-1 |
| Placed setup, clk_core (top) | no worse than -0.42 ns | -0.213 ns, estimate on trial views | top-place-1 |
| Placed setup, clk_stat (top) | within 5% of 33.332 ns | -0.045 ns, estimate on trial views | top-place-1 |
| Partition global-route overflow after the tree | 0 | 0 | link-route-2 |
| Top global-route overflow after the tree | 0 | 3, on trial partition views | top-cts-H |
| Top setup after the tree, clk_core | met at sign-off | -0.880 ns, estimate on trial views | top-cts-G |
| Insertion delay at top flops | at most 3.0 ns | 3.043 ns worst, 2.757 ns mean, estimate | top-cts-H |
| Skew clk_core to partition flops | at most 0.6 ns | 1.5 ns, estimate on trial views | top-cts-H |
| Hold buffers at the top | under 10% of cell area | 7.3%, estimate | top-cts-G |
| Retire rate (mean clk_core cycles per descriptor) | at most 8.5 | 6.605 | bench, test=workload |
| Setup and hold, both modes, slow and fast | met | not measured: no routed level | |
| Clock-pin slew, partition insertion | 5.1 ns | not measured: no routed level | |
| Static IR drop | 1.5% per level | not measured | |
| Port budgets | 8.5, 13, 11 / 10 ns | constrained; the early sign-off passes at both levels | CI |

## What works and what does not

- The testbench runs ten scenarios in 12 s on Verilator. Eight pass: basic
  traffic and registers, review cases, export drop, 512 colliding exchanges,
  time-out, the sustained workload, two random seeds and the reset sweep.
  Two fail and stay in as listed misses: `review` shows that the interface
  page does not settle how LINK_STATUS counts a head that the top has just
  taken, and `reset` still sends a frame within the five `rx_wclk` edges
  after the `rst_n` release in which the page now says words are discarded.
- Mutants are not in CI yet, since the bench does not pass every run.
- Both Murphi models pass (`make model`), and each removed safeguard gives its
  counterexample (`make -C model faults`).
- The four-state simulation and the scan shift simulation pass on the
  synthesized and placed netlists and fail on their bad inputs. All 16 chains
  shift intact (partition chains of 1,627, 1,626 and 669 flops).
- RTL freeze has not been declared.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with its built-in slang front end, Verilator 5, Icarus
Verilog 13, KLayout, ImageMagick (for the README picture) and the IHP SG13G2
kit in `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

## Use

The test command is `make ci` (run by `.ci/run`). It runs the bench through
`signoff`, the partition flow through global placement with its constraint,
supply and floorplan checks, the floorplan check on a known bad database, and
the early sign-off of both levels.

| Target | Does |
|---|---|
| `make ci` | the checks of every landing |
| `make bench` | the bench through `signoff run --only lock,design,bench` |
| `make model` | both Murphi models |
| `make link-place`, `make top-place` | a level through global placement |
| `make link-route`, `make link-final`, `make link-abstract` | the partition to routing, GDS and its views |
| `make top-final` | the top to GDS, after the partition's views |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, then the four-state and scan shift simulations |

`build/` holds every result and is not committed.

## Documents

`doc/` holds the specification (`specification.rst`), the ports, registers
and ordering rules (`interface.rst`), the context and statistics engines
(`engine.rst`), the models (`models.rst`), the design review table
(`design_review.rst`) and the integration notes (`integration.rst`).
