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

**Release 1.0 is commit `cee56ab`**, signed off at both levels (below).
**The head is not signed off.** It mends four faults found after the
release, in the frame CRC, the context table's capacity under turnover,
the word FIFO's reset crossings and the partitions' shift-mode pin skew,
and states seven behaviours at the ports exactly. Its layouts carry
antenna diodes and gate areas at the partition and SRAM inputs, and the
own antenna report (the kit's deck made stricter) passes on both final
GDS. Its release run at `597b98f` signs off the partition (SIGNOFF PASS);
the top passes every check but the mutants check, which stays open (25
of 30 caught against 26, in `signoff/pending`): SIGNOFF OPEN, so the top
is not signed off. Release 1.0 stays the signed-off design.

![Top bxtr_top, final layout of the release run at 597b98f](runs/bxtr_top_routed.png)

The picture is the head's final top (the release run at `597b98f`, flow
variant `repair3`; the flow's own
layout picture, reduced as the second line of `make picture` does; its
first line fails, since the flow writes no placement picture
`3_3_place.png`, so `runs/bxtr_top_placed.png` is an earlier flow's and
the target stops there, a listed miss): the four partitions in
the south row, and above them the
strip with the context table's two SRAMs stacked at the west of the
middle, the statistics SRAMs at the ends, and the export port in the
channel between partitions 1 and 2.
`runs/top_congestion_route14.png` shows where the global route of an
earlier flow overflowed before repair, by net group, and
`runs/bxtr_link_routed.png` a routed partition (link-signoff-18).

## Status

### At the head

What changed since release 1.0, each at a cause that a bench case, a
check or a run showed (runs/fixes.rst, doc/design_review.rst A3):

- The frame CRC is Fibre Channel's: the IEEE 802.3 CRC-32 over the bytes
  in transmission order, each byte least significant bit first. The basic
  run starts with the specification's worked example (CRC word
  `0x07F0E36D`); with the old checker it and every bench run fail.
- The context table keeps each hash's chain head in its home entry apart
  from the home entry's own slot, and an exchange that closes, aborts or
  times out leaves its chain and is freed at once. A new exchange is
  untracked only with all 512 entries in use; the collide run's capacity
  cases read UNTRACKED 0 throughout.
- The word FIFO: each side sees the other's reset only as the output of a
  two-stage synchronizer on its own clock (the read side's reset by `rst_n`,
  the write side's without reset), the Gray pointers cross through three
  stages, and the entries have no reset.
- The partitions keep 0.2 ns more hold margin between `rx_wclk` and
  `clk_port` in shift, and flat timing judges those paths inside the
  partitions in shift at both corners.
- The interface specification states the configuration port's edge, data
  words outside frames, the timestamp origin, the first divided clock
  edge, the time-out's errored frames, the records buffered in `STATUS`
  and writes to read-only registers exactly.
- The context engine's stage D forms its decision once for a hit and
  once for a miss, and the home vector registers each request where it is
  made (doc/engine.rst, Pipeline).
- Every scan chain ends on a flop with a reset that feeds no other clock
  and reads no memory, in a partition also no flop without a reset, so
  that every scan port is known after reset.
- The partition gets a second repair round on sign-off's parasitics of
  the first one's result, as the top does, and the top's clock branches
  beside and below the partitions are delayed to the tree's target
  (`CLOCK_BRANCH_MATCHED`).
- The top's clock tree feeds each far group of a long tree net from the
  buffer of its own tree that brings it to its driver's arrival, instead
  of a chain from the far driver, and `clk_stat`'s latest register bounds
  the tree's target with a margin of its own (`CLOCK_NET_REACH_SOURCE`,
  `CLOCK_STAT_INSERTION_MARGIN`; runs/fixes.rst, top-clock6). The export
  and event read registers had hung on such chains and were the latest of
  `clk_stat`.
- The top's last repair puts delay stages ahead of the `clk_core` branch
  west of the partitions until its registers meet the rest of the tree
  on sign-off's extraction (`LAST_CLOCK_BRANCH`; runs/fixes.rst,
  top-clock7). Matched to the tree's target on the placement's estimate,
  they had come 0.44 ns ahead once routed.
- Antennas where the kit's rule counts gates that sign-off's check does
  not see (runs/antenna.rst): the partition puts a diode beside each of
  its inputs and each gate that an input drives, both levels one beside
  each SRAM input that a cell other than a tie cell drives
  (`flow/common/input_diodes.tcl`), and at the top each partition input
  carries the gate area that it drives inside the partition, so that the
  top's antenna repairs see those nets (`flow/bxtr_top/link_gate_areas.tcl`).
  The own antenna report runs the kit's deck made stricter on both
  levels' final GDS (`make antenna-report`). The partition's repair round
  also moves the registers on the tree's inner nets named
  `clknet_*__leaf_*` to leaf nets, as it was meant to.

- The top's last repair sizes up the slowest buffer on the worst path
  to each setup endpoint within 0.03 ns of a miss on sign-off's
  extraction (`LAST_SETUP_MARGIN`, runs/antenna.rst). On the release
  layout it took the port buffer of `scan_out[11]` from a `buf_2` to a
  `buf_4`: -0.0004 ns before, +0.328 ns after at slow.

The release run at `597b98f` (runs/antenna.rst): one clone with an empty
build folder at `22559a3`, whose flow is that of `597b98f` but for the
top's last repair; `make` built the partition, its views and its
sign-off and the top through its second repair round there; the clone
was then brought to `597b98f` (the last repair's setup edit and the
renewed record) and `make -k signoff` made the top's last repair, its
sign-off and the own checks. Each database compared, from the
partition's routed base to the top's final layout, is the same by digest
as the earlier release clone's at `bec3bf7` with this last repair.

- The partition (link-signoff-26): SIGNOFF PASS, 29 checks; setup +0.963
  ns, hold +0.055 ns, power 5.31 mW, cell area 429,600 um2.
- The top (top-signoff-29): SIGNOFF OPEN, 29 passed, the mutants check
  open under its pending row (25 of 30 against 26). Setup +0.093 ns at
  slow (+0.328 ns on the output path that the last repair mended), hold
  +0.053 ns at fast (+0.058 ns in shift), no slew or capacitance pin over
  a limit, DRC, LVS and antenna clean, IR drop 0.150%, power 57.90 mW,
  gate-level simulation 24 of 24, record within 2% (its excepted
  endpoints renewed, 11,295 to 11,299). Cell area 697,985 um2.
- Own checks on these layouts: the antenna report passes on both levels
  (no gate over a ratio of 200 by the stricter deck, partition and top
  GDS); four-state, scan shift and the area report pass (top 53.00% and
  partition 54.32% at the floorplan, hold buffers 4.32% of the top's cell
  area); flat timing passes on every related-clock pair (worst +0.076
  ns, `clk_stat` to `clk_core` hold at fast in shift). The clock report
  fails: every insertion is met (`clk_core` 2.797 and `clk_stat` 2.916
  ns at slow against 3.0), and so is every skew but two at slow in func:
  within `clk_core` counting the divider flops, 2.638 ns (0.522 without
  them, met), and the crossing skew from `clk_core` to `clk_stat`, 0.626
  ns against 0.6 (0.372 in shift). The second one was met on the release
  run at `fd6de34` with the last repair of `0fbb198` (runs/fixes.rst),
  before the antenna work, and read the same 0.626 ns on the release run
  at `bec3bf7`; it is listed, not closed.

The release run at `fd6de34` with the last repair of `0fbb198`
(runs/fixes.rst, top-signoff-25) had passed every top check but the
mutants check (setup +0.106 ns, hold +0.050 ns); on its GDS the stricter
deck broke the rule on two partition inputs (959 on Metal3 and 478 on
Metal4 against 200), which sign-off's antenna check does not see. That
GDS was not kept here.

| Target (head) | Limit | Release run at `597b98f` |
|---|---|---|
| Partition setup and hold | 0 | +0.963 and +0.055 ns (link-signoff-26) |
| Top setup and hold, every corner and mode | 0 | +0.093 ns (slow) and +0.053 ns (fast) (top-signoff-29) |
| Top slew, capacitance, antenna (sign-off), DRC, LVS | clean | clean (top-signoff-29) |
| Antennas by the stricter deck, both levels' GDS | ratio 200 (220 may stand) | no gate over 200 (antenna report) |
| Top static IR drop | 1.5% | 0.150% (top-signoff-29) |
| Top cells | about 15,000 | 22,037 in the synthesized netlist as sign-off counts it |
| Top power (workload, partitions included) | | 57.90 mW (top-signoff-29) |
| Top and partition utilization at floorplan | 52%, 53% | 53.00%, 54.32% |
| Hold buffers | under 10% of cell area | 4.32% on the top, 0.43% on the partition |
| Mutants at the top | 26 of 30 | 25 of 30: missed |
| Clock insertion and skews (clock report) | 3.0 ns; 0.6 ns | insertions met; skews met but within `clk_core` counting the divider flops (2.638 ns) and the `clk_core` to `clk_stat` crossing (0.626 ns), at slow in func: missed |

### Release 1.0


Release 1.0 is signed off at both levels. One `make -k signoff` from a clean checkout
with an empty build folder was run at `cee56ab` (23:55 to 03:04 for both
sign-offs, the own checks to 03:15, then `make handoff` to 04:39):

- The partition `bxtr_link` ends SIGNOFF PASS with 29 checks
  (link-signoff-16), the figures of link-signoff-9 to -15.
- The top `bxtr_top` ends SIGNOFF PASS with 30 checks (top-signoff-17):
  DRC, LVS, antenna, crossings, clocks, grid, IR drop (0.251%),
  equivalence, gate-level simulation (24 of 24), power (56.15 mW),
  electrical (no slew or capacitance pin over a limit), slack (setup
  +0.063 ns at slow, hold +0.051 ns at fast, every corner and mode met)
  and record among them; `signoff/pending` is empty.
- `signoff run --release` on the same layouts, in the same clone: SIGNOFF
  PASS on both (link-release-1, 29 checks; top-release-1, 30 checks).
  The clone has no lock beside it, so the lock check had nothing to
  compare there (N/A); `signoff lock` in the working checkout passes, the
  limits in `signoff/` unchanged.

The top's flow was set on variant runs on 6 threads and the build now
pins that count: the release run's top databases are the same by digest
as the variants' at each stage compared, placement, tree, routed base
and the final layout of top-eco-25 (runs/top-route.rst), and the record's figures, renewed from
top-eco-25 before the release run, held within 2%.

Own checks on the release run's layouts, run by make after the
sign-offs:

- four-state and scan shift simulations pass at both levels (16 chains
  at the top flushed intact);
- flat timing across the hierarchy passes for every related-clock pair in
  both modes and corners, worst +0.218 ns (`exp_clk` to `clk_stat` hold at
  fast in shift; doc/integration.rst has the table);
- the clock report fails: every insertion figure is met (`clk_core` 2.686
  and `clk_stat` 2.880 ns at slow against 3.0), but the skew within
  `clk_stat` (0.759 ns at slow), within `clk_core` (2.530 ns counting the
  divider flops, which stand at the first stage's tap by design, 1.182 ns
  without them) and the crossing skews from `clk_core` to `clk_port`
  (0.962 ns) and to `clk_stat` (0.735 ns) miss 0.6 ns at slow in func
  (all met at fast but the `clk_core` skew with the dividers);
- the area report fails on the top's starting utilization, 54.39% outside
  the partitions against 52 +- 1.5 (485,149 um2 of cells for the outline
  that the limits hold as a goal); the partition's 52.52% is met, and so
  are the channels (39.84 um) and the hold buffers (5.01% of the top's
  cell area, 2,116).

### Between release 1.0 and the fixes

The partition's outline, the forwarded clock's delay cell and a second
repair round at the top came after the release. Their layouts come from
one `make -k signoff JOBS=8` in a clean clone of `1c8ff17` with an empty
build folder, the second round (`repair2`) run in that clone with the
commands that `flow/top.mk` holds since `4692aea`, and both sign-offs and
the own checks run again there at `9ec643e`.

- The partition core is seven rows shorter, 313 rows on a die of 857.28
  x 1,198.26 um (runs/top-area.rst, top-area-3), since it started 0.48
  points under its own target: the area report passes, the partition at
  53.69% (53 +- 1.5) and the top at 52.53% outside the partitions
  (52 +- 1.5), where release 1.0 read 52.52% and 54.39%. The top's
  outline, channels and south rows are unchanged, so the strip is 26.46
  um taller. The same partition under the strip as it was
  (`LINK_SOUTH_ROWS = 19`, top-area-4) read -1.497 ns at the global route
  against -0.214 ns and was stopped there.
- The forwarded clock's delay cell is fixed in the lowest row at the
  `exp_clk` port (`clock_cells.tcl`); on top-area-1 the placer had put it
  1.45 mm away, over its capacitance limit.
- The first repair round's incremental route took one net round C1 (93 fF
  on the routed base, 468 fF after the round, 9 pins over the slew
  limit), and 27 paths missed setup by up to 0.160 ns. A second round on
  sign-off's extraction of the first one's result (`repair2`) split 8
  nets and resized 4 cells. The top's sign-off on its result at
  `9ec643e` (top-signoff-19) ends SIGNOFF PASS with 30 checks: setup
  +0.012 ns at slow, hold +0.051 ns at fast (+0.069 ns in shift), no
  slew or capacitance pin over a limit, DRC and LVS clean, IR drop
  0.277%, power 55.82 mW, gate-level simulation 24 of 24, record within
  2%. The setup margin is 0.051 ns thinner than release 1.0's.
- The partition's sign-off at `9ec643e` (link-signoff-18): SIGNOFF PASS,
  29 checks, setup +1.175 ns and hold +0.052 ns, IR drop 0.062%.
- Own checks on these layouts: four-state and scan shift pass at both
  levels, flat timing passes on every related-clock pair (worst +0.182
  ns, `exp_clk` to `clk_stat` hold at fast in shift), and the area report
  passes. The clock report fails, and worse than on release 1.0 in most
  figures (slow, func): the `clk_core` insertion at top 3.005 ns and the
  `clk_port` and `rx_wclk` insertions at their top flops (the reset
  synchronizers) 3.381 and 3.343 ns miss 3.0; skew within `clk_core`
  1.505 ns without the divider flops (1.182), within `clk_port` 0.846
  (0.351) and `rx_wclk` 1.044 ns (0.187) across the partitions, crossing
  skews 1.105 (0.962) and 0.835 ns (0.735); only the `clk_stat` skew
  improved and is met (0.525, from 0.759). The trunks to the partitions
  are about 0.5 to 0.9 ns slower than on release 1.0 (`rx_wclk` at the
  partitions 3.373 ns against 2.485, the trunk buffer `rx_trunk_west0`
  with 0.695 ns of input slew); the cause is not yet found. Sign-off's
  own clocks check and its timing, which use the built trees, pass.
- Three of the four surviving mutants are proved equivalent
  (`tests/equiv/run.sh`, runs/mutants.rst, in CI since `a5c6e32`). The one
  in the home vector is proved as the mutants check builds it, after
  Yosys's `opt_reduce -fine`; the same mutation in the RTL as written is
  not equivalent, and the bench's collide run fails on it.

Tried since release 1.0 and switched off:

- Clock skews (runs/top-clock.rst, top-clock4): after the tree's repair,
  the leaves under a window of 0.45 ns below their clock's latest, or
  below the partitions' or the other clock's latest where their registers
  cross, get delay cells as far as their launch slack allows
  (`EARLY_LEAF_WINDOW`). On release 1.0's placement, routed and repaired
  (top-clock4-3), the clock report reads 1.051 (`clk_core`, dividers
  apart), 0.509 (`clk_stat`, met), 0.693 and 0.717 ns (crossings) against
  release 1.0's 1.182, 0.759, 0.962 and 0.735, with both insertions
  within 0.03 ns of 3.0, but sign-off's setup check misses by 0.263 ns on
  24 endpoints: the step is off. Two variants on the same placement, the
  chains' cells put on free sites at once (`EARLY_LEAF_LEGAL = 2`,
  top-clock4-5) and a window of 0.55 ns within each clock as well
  (top-clock4-6), pass sign-off's slack, electrical, clocks and antenna
  checks after their rounds (setup +0.066 and +0.036 ns), but their clock
  reports read 1.008 / 0.720 / 0.690 / 0.881 ns with `clk_stat`
  insertion at 3.170 ns, and 0.784 / 0.657 / 0.999 / 0.729 ns with the
  `clk_port` insertion at the top at 3.173 ns and its skew at 0.704 ns.
  Each moved some figures toward their limits and others away: the
  latest registers of each clock grow later from the tree to the routed
  layout as the early ones are moved up, so what the skews need next is
  a tree whose latest registers come earlier (the queue's slots, the
  tick counter, the event key, `u_stat.rec_key`).
- The tree script's reader of the partition's view gave the mean for
  'min' and 'max' alike; mended. The trunk leaves, which asked for the
  minimum, now ask for the mean, which every layout of record was built
  with.

The three earlier tree steps are off too (`CLOCK_DETOUR`,
`CLOCK_BRANCH_MATCHED`, `STAT_GATES_MATCHED`): routed, they met the
`clk_stat` skew and its crossing skew but cost 0.985 ns of setup at the
enables of the event FIFO's clock gates (top-clock3-2), and the
`clk_stat` step alone made every clock figure worse (top-clock3-3). The
clock report also gives the `clk_core` skew without the divider flops, as
a second figure under the same limit; the first, with the dividers on the
first stage's tap as the clock budgets ask, cannot come within 0.6 ns of
leaves that arrive after 2 ns.

What closed the top since the release run at `76b0f3c` (-0.254 ns on 49
endpoints then), each change at a cause that a run showed
(runs/top-route.rst, runs/closure.rst):

- Global placement at a density of 0.50 instead of 0.45: at 0.45 the
  placer spread the home vector and other loosely tied logic into the
  rows beside and below the partitions, 0.5 to 1.3 mm from their readers.
  At 0.50 the south rows stay empty, the global route has no overflowed
  gcell (82), 17% less wire, and the routed base reads -0.243 ns on 24
  endpoints before the repair round, where 0.45 read -1.474 ns on 94
  (top-route-27, -26).
- The repair round's slow-net step counts the paths within 0.5 ns of a
  miss (`ECO_PATH_SLEW_MARGIN`), since a path that its view read as met
  missed at sign-off after its routing (top-eco-17).
- After the round its own result is extracted by sign-off again and hold
  is mended on it at fast in both modes and at slow in func, each corner
  alone, before the changed nets are routed: the round's `repair_design`
  had buffered an SRAM data input's net, and the faster edge missed C1's
  hold time at slow by 0.064 ns (top-eco-19 to -22).
- Weak port buffers near a limit take buf_4 (`ECO_PORT_BUFFER_MARGIN`),
  and a port net's driver that can't be made a buf_4, a hold delay cell
  that the global route's hold repair had put 1.28 mm from
  `exp_data[38]` (356.5 fF against 300), moves to a net of its own behind
  a buf_4 half way to the port (top-eco-24, -25).
- After the tree, the tree builder's nets whose loads lie more than 500 um
  from the driver get repeaters (`CLOCK_NET_REACH`, not on `hclk`), and
  the event FIFO's clock gates hang on a leaf of their own early on the
  `clk_core` delay chain (`EARLY_GATES`): top insertion 3.51 and 3.90 ns
  on the release at `76b0f3c`, within 3.0 ns now.


| Target | Limit | Measured | Run |
|---|---|---|---|
| Partition cells (FILTERS = 6) | about 16,000 | 14,119 synthesized (13,117 logic cells), 18,577 placed | link-signoff-16 |
| Top cells | about 15,000 | 21,429 in the synthesized netlist as sign-off counts it (19,317 without buffers, doc/specification.rst, Size) | top-signoff-17 |
| Partition die | 857.28 x 1,224.72 um (goal) | 857.28 x 1,224.72 um | link-signoff-16 |
| Top die | 3,710.40 x 1,855.20 um (goal) | 3,710.40 x 1,855.20 um | top-signoff-17 |
| Partition setup and hold, every corner and mode | 0 | +0.890 and +0.054 ns | link-signoff-16 |
| Top setup, every corner and mode | 0 | +0.063 ns (slow, func: C0's read register into the queue's C1 slot) | top-signoff-17 |
| Top hold, every corner and mode | 0 | +0.051 ns (fast, func); +0.065 ns in shift | top-signoff-17 |
| Top recovery | 0 | met | top-signoff-17 |
| Related-clock pairs, flat across the hierarchy | 0 | every pair met in both modes and corners, worst +0.218 ns | flat timing on the release run |
| Partition slew, capacitance and clock-pin slew | Liberty, SDC and 150 ps | met (clock slew 43 ps) | link-signoff-16 |
| Top slew and capacitance | Liberty and SDC | met, no pin over a limit | top-signoff-17 |
| Top fanout, clock-pin slew, port-register skew | 8, 150 ps, 0.5 ns | met (clocks check passes; clock slew 93 ps) | top-signoff-17 |
| Top supply connection and static IR drop | every supply pin on its net; 1.5% | met; 0.251% | top-signoff-17 |
| Partition insertion, clk_port and rx_wclk | at most 5.1 ns | met | clock report on the release run |
| Top insertion at top flops | at most 3.0 ns | clk_core 2.686 ns, clk_stat 2.880 ns, clk_port 2.870, rx_wclk 2.342, hclk 1.508 (slow) | clock report on the release run |
| Skew within clk_core and clk_stat; crossing skew clk_core to clk_port and clk_stat | at most 0.6 ns | 2.530 (1.182 without the divider flops) and 0.759; 0.962 and 0.735 ns (slow, func): missed; at fast all met but clk_core with the dividers (1.151). The early-leaf step (off) read 1.051, 0.509, 0.693 and 0.717 routed, with setup -0.263 ns | clock report on the release run; top-clock4-3 |
| Partition utilization at floorplan | 53% | 52.52% (60.45% routed) | area report on the release run |
| Top utilization at floorplan | 52% | 54.39% outside the partitions (miss), 62.42% routed; 54.05% with shared tie cells (off) | area report on the release run; top-area-1 |
| Channels between partitions | at most 40 um | 39.84 um | area report on the release run |
| Hold buffers | under 10% of cell area | 5.01% on the top (2,116), 0.34% on the partition | area report on the release run |
| Partition static IR drop | 1.5% | 0.069% | link-signoff-16 |
| Partition power (workload) | | 5.158 mW | link-signoff-16 |
| Top power (workload, partitions included) | | 56.15 mW | top-signoff-17 |
| Top global-route overflow | 0 | 0 overflowed gcells (top-route-27's flow); routed clean, and again after the repair round | release run |
| Top antenna | 0 nets | 0 nets (sign-off); the stricter deck on the top GDS finds 19 gate areas over 200, 5 over 220, 3 over 300 (highest 603) | top-signoff-17; the stricter deck on its GDS (runs/top-route.rst) |
| DRC and LVS | clean | clean at both levels | link-signoff-16, top-signoff-17 |
| Retire rate (mean clk_core cycles a descriptor) | at most 8.5 on every run | 6.689 (workload), 4.171 at least (backlog draws) | bench in top-signoff-17 |
| Port budgets | 8.5, 13, 11 / 10 ns | constrained; the early sign-off passes at both levels | CI |

The figures of this table come from the release run at `cee56ab`
(link-signoff-16, top-signoff-17, and the own checks on its layouts).
`runs/closure.rst` follows each class of miss through the runs;
`runs/index.rst` and the records in `runs/` have the details.

## What works and what does not

- The bench runs twelve scenarios on Verilator, all passing: basic traffic
  and registers (starting with the specification's worked CRC example),
  review cases, export drop, 512 colliding exchanges followed by the
  table's capacity cases (800 closing and opening pairs at line rate with
  300 open, with SWEEP_EN 1 and 0, and a full table freeing one entry for
  another hash), time-out, the sustained workload, three backlog draws, two
  random seeds, and reset (with the reset sweep and a reset with rx_wclk
  stopped). CI runs it with its coverage and mutants. The partition's
  sign-off reads 100% of lines and branches and every drawn mutant caught.
- On the head's RTL five mutants of the top's draw survive, one more than
  the bar allows (runs/mutants.rst). `tests/equiv/run.sh` (in CI) proves
  three equivalent and proves the event register's handshake, which keeps
  the fourth from any output, each proof with a negative case that fails.
  The fifth, a synchronizer stage without reset in the bridge, changes
  only a wait-state count that the specification leaves free; it is
  listed, not answered by a test. A stuck condition in the walk, under
  which a new exchange after chain steps never takes its free home entry,
  is caught by a basic-run case since `77cdf7c`.
- Both Murphi models pass (`make model`), the pipeline model on the table
  with a HEAD in each home entry (7,710,902 states), and each removed
  safeguard gives its counterexample (`make -C model faults`), among them
  the handoff's (no wait on a half-written descriptor, one slot a link)
  and the new table's (an ended exchange left in its chain, a whole-entry
  bypass, no restart of the sweep's chain, no free home entry for another
  hash).
- The review run has directed cases for findings T1, T3 and T4 (keys
  chosen by the descriptor hash, the run failing if a key misses its
  planned home entry). The T3 and T4 cases fail on faulty copies of the
  engine; the T1 fault is hidden at the ports by the write-back bypass, and
  the engine's assertion of the 5-cycle write-back catches it in 11 of the
  12 runs (all measured on the table before the head's change).
- The stacked table makes a wall across the strip: a net from partition 0
  or the west statistics SRAMs to the arbiter passes over C0 or C1 on
  Metal5, through the engine's band or along the 20 um corridor under C1.
  At the placer's density of 0.45 about 2,600 cells spread into the rows
  beside and below the partitions, the home vector among them, and the
  release run at `76b0f3c` missed setup by 0.254 ns there. Holding the
  home vector in the strip, or all logic in the strip, made it worse
  (top-route-11, -12, -25). Release 1.0 places at 0.50, which keeps the
  south rows empty and meets setup with +0.063 ns, but the home vector's
  registers still stand in the west margin (top-route-27), and its
  `free_any` below partition 0 is the earliest register of `clk_core`
  bar the dividers.
- The flow's estimates take Metal4 and Metal5 from a fit to sign-off's
  extraction (Metal5 at 0.200 fF/um, the platform's 0.086), since the
  release run at ``625328d``.
- Every scan chain ends on a flop with a reset that reads no memory, and
  the top's chains start and end on registers of the ungated tree; the
  four-state and scan shift runs pass on the netlists of the release run
  at `1ee6566`.
- On the release run at `fd6de34` (last repair at `0fbb198`) the clock
  report met every insertion limit, the skews within every clock among
  the registers that carry data and both crossing skews at every corner
  and mode, and missed only the skew within `clk_core` counted with the
  divider flops (2.539 ns at slow). On the head's layout (release run at
  `597b98f`) it also misses the crossing skew from `clk_core` to
  `clk_stat` at slow in func (0.626 ns against 0.6).
  The far groups of the tree builder's long nets now hang on nearer
  buffers of their own tree, `clk_stat`'s latest register bounds the
  tree's target (runs/fixes.rst, top-clock6), and the last repair delays
  the `clk_core` branch west of the partitions to the rest of the tree
  on sign-off's extraction (top-clock7).
- The clock structure meets sign-off's clocks check at the top and the
  partition, and the clock report's insertion limits at every corner on release 1.0, but
  not its skews at slow there: within `clk_core` 2.530 ns (the divider flops at
  the first stage's tap against the latest leaves; 1.182 ns without them),
  within `clk_stat` 0.759 ns (the gated export slots against the
  statistics registers), and the crossing skews 0.962 ns to `clk_port`
  (the trunk reaches the partition pins at about 1.7 ns, 0.85 ns later
  than the latency matching asks) and 0.735 ns to `clk_stat`. Three tree
  steps that moved the tree toward the partitions met the `clk_stat`
  skew and crossing skew when routed, but cost 0.985 ns of setup at the
  event FIFO's gate enables; they are off (runs/top-clock.rst). Delaying
  the early leaves to a window below each clock's latest (top-clock4,
  three routed layouts) moved some skews toward 0.6 ns and others away,
  with an insertion at or over 3.0 ns on each; off too.
- The routed top's repair round on sign-off's parasitics (`make
  top-final`) meets setup, hold and the electrical limits and routes
  clean on release 1.0; on the head's layout its incremental route
  detoured a net that it had opened, and a second round on the
  extraction of its result mended it (top-area-3). A round does not
  shorten a detoured net of the routed base: its
  repeaters go halfway between driver and loads, and one that stood off
  its net's old way drove 451 fF (top-eco-18). Antennas are repaired on
  the global route, in up to two rounds after the detailed route and in
  the repair round, and at the top with the gate areas behind the
  partition inputs; the diodes at the partition and SRAM inputs go in
  before global routing. Sign-off finds no antenna net, and the stricter
  deck finds no gate over 200 on either level's GDS of the release runs at
  `bec3bf7` and `597b98f` (runs/antenna.rst); on earlier layouts it found gates up to
  1,241 (runs/top-route.rst).
- Any OpenROAD session that defines the slow and the fast corner reads
  every hold check from `clk_core` into `clk_port` and `clk_stat` 0.47 ns
  short at fast (the timer takes the slow delays for the generated
  clocks' source paths there), found on top-eco-10 by timing the same
  database in a session of the fast corner alone. The repair round works
  around it; the flow's repairs after the tree and at global route still
  work in the two-corner view and put in more hold buffers than the layout
  needs (2,116 hold buffers, 5.01% of the top's cell area, on release
  1.0). Fast-corner sessions after the tree are a switch, off
  (top-route-23).
- `make handoff` built release 1.0's hand-off views in its clone, 03:15
  to 04:39: 22 files (GDS, LEF, Liberty at slow, typical and fast,
  netlists, SPEF and SDC of both levels) and a manifest of digests, each
  file with its level's verdict, PASS for both. It runs both sign-offs
  again first, and both gave SIGNOFF PASS again (29 and 30 checks).
- `signoff` lists every check above; the project's own scripts measure
  flat timing across the hierarchy, the clock trees, the area and the
  antennas by the stricter deck (`make own-checks`), and each fails once
  on a bad input in `tests/cases` (`make measure-bad-inputs`).

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys with its built-in slang front end, Verilator 5, Icarus
Verilog 13, KLayout (its antenna deck from the kit, and Python's `klayout`
module for the antenna report's own case), ImageMagick (for the README
picture) and the IHP SG13G2 kit in `$PDK_ROOT`. `make model` also needs Debian's `rumur`.

## Use

The test command is `make ci` (run by `.ci/run`). It runs the bench, its
coverage and its mutants through `signoff`, the partition flow through
global placement with its constraint, supply and floorplan checks, the
floorplan check on a known bad database, the antenna report on a gate
that must fail it and its twin with a diode that must pass, and the early
sign-off of both levels. `bash .ci/run` in a fresh clone of `597b98f` with an empty HOME gave 8
passed, 0 failed, the mutants check OPEN under its pending row; the
later commits change documents and the picture only.

| Target | Does |
|---|---|
| `make ci` | the checks of every landing |
| `make bench` | the bench through `signoff run --only lock,design,bench` |
| `make model` | both Murphi models |
| `make link-place`, `make top-place` | a level through global placement |
| `make link-final` | the partition to routing and GDS (flow variant base) |
| `make link-eco` | the two repair rounds of the routed partition, each on sign-off's parasitics of the layout before it (variants repair and repair2, the final layout) |
| `make link-abstract` | the partition's views from its final layout, one corner a session |
| `make top-grt` | the top through the shift-mode hold session, global routing and its repair |
| `make top-routed` | the top to GDS on the partition's views (flow variant base) |
| `make top-final`, `make top-eco` | the two repair rounds of the routed top, each on sign-off's parasitics of the layout before it (variants repair and repair2), then the last repair (`flow/bxtr_top/eco_last.tcl`, variant repair3, the final layout) |
| `make top-abstract` | the top's views, one corner a session |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each, the project's own checks on the layouts that the sign-offs read, then each level's verdict; the own checks run whatever the verdicts (`make -k signoff` also goes on past a failing own check) |
| `make own-checks` | four-state and scan shift simulations, flat timing, clock trees, area and the stricter antenna deck on the final layouts |
| `make antenna-report` | the kit's antenna deck made stricter, on both levels' final GDS, each gate over a ratio named (`scripts/antenna_report.sh`, about 35 min) |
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
