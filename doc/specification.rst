Specification
=============

Bathurst-XTR is the sequence reassembler and exchange tracker of a 2GFC SAN
analyzer. It watches both directions of two tapped links, which reach it as
four decoded word streams, and tracks up to 512 open Fibre Channel exchanges
across them. For each exchange it checks the sequence counts, flags lost and
out-of-order frames, aborts and the close, keeps 128 bits of statistics, and
exports a record when the exchange closes, aborts or times out. The block is
built in IHP SG13G2 at 120 MHz with OpenROAD-flow-scripts. It is planned at
about 79,000 placed cells and 14 SRAMs, in four hardened link partitions and
a top level.

A frame arrives on its link as 32-bit words with K flags on ``rx_wclk``. The
link partition moves the words into the ``clk_port`` domain through an
asynchronous FIFO, finds SOF and EOF, captures the six header words, checks
the CRC-32 and applies the header filters. A frame that passes becomes one
128-bit descriptor in the link's queue, which sends it to the top in two
64-bit beats. At the top, the arbiter takes the oldest of the four head
descriptors and hands it to the context engine, which
finds the exchange in a hashed table, checks SEQ_CNT and writes the entry
back. Every retired descriptor sends one event to the statistics engine,
which updates the record of the exchange. When the exchange ends, its record
and key leave on the export bus as four 64-bit beats. Counters, event bits
and the filters are reached over AHB-Lite.

What is seen at the ports and registers, with the formats and ordering
rules, is given in :doc:`interface`. The tables, pipelines and bypasses of the
context and statistics engines are given in :doc:`engine`.

Levels and units
----------------

There are two hardened levels. ``bxtr_link`` is one link partition, hardened
once and placed four times (``u_link0`` to ``u_link3``, all in R0).
``bxtr_top`` holds the four partition instances and the logic of the top.

.. list-table::
   :header-rows: 1
   :widths: 12 18 52 18

   * - Level
     - Unit
     - Function
     - Clock
   * - bxtr_link
     - ``bxtr_word_fifo``
     - 16-word by 38-bit asynchronous FIFO with Gray pointers
     - ``rx_wclk`` to ``clk_port``
   * - bxtr_link
     - ``bxtr_delim``
     - ordered-set decode, SOF and EOF detection, capture of the six header
       words, frame length and kind
     - ``clk_port``
   * - bxtr_link
     - ``bxtr_crc32``
     - CRC-32 over header and payload, one word a cycle
     - ``clk_port``
   * - bxtr_link
     - ``bxtr_filter``
     - ``FILTERS`` masked header filters of 192 bits each
     - ``clk_port``
   * - bxtr_link
     - ``bxtr_desc``
     - descriptor assembly, key orientation, hash and timestamp
     - ``clk_port``
   * - bxtr_link
     - ``bxtr_queue``
     - 128-descriptor queue in Q0 and Q1, prefetch register, beat register
       and handoff credits
     - ``clk_port``
   * - bxtr_link
     - ``bxtr_link_regs``
     - link configuration, counters and event bits behind the configuration
       port
     - ``clk_port``
   * - bxtr_top
     - ``bxtr_clkgen``
     - ``clk_port`` and ``clk_stat`` dividers, test clock muxes, reset
       synchronizers
     - ``clk_core``
   * - bxtr_top
     - ``bxtr_arb``
     - four handoff capture banks, two descriptor slots per link and the
       oldest-first arbiter
     - ``clk_core``
   * - bxtr_top
     - ``bxtr_ctx``
     - context engine with the exchange table in C0 and C1, free list and
       table sweep
     - ``clk_core``
   * - bxtr_top
     - ``bxtr_stat``
     - statistics engine with the records in S0 to S3
     - ``clk_stat``
   * - bxtr_top
     - ``bxtr_export``
     - four-record export buffer and the 64-bit valid/ready port
     - ``clk_stat``
   * - bxtr_top
     - ``bxtr_ahb``
     - AHB-Lite slave, bridge to ``clk_core``, register file, event status
       and ``irq``
     - ``hclk``, ``clk_core``

SRAMs, clock gates, clock muxes and synchronizers are instantiated only
through the wrappers ``bxtr_sram_2p256x32``, ``bxtr_sram_1p512x64``,
``bxtr_sram_2p512x32``, ``bxtr_clock_gate``, ``bxtr_clock_mux``,
``bxtr_clock_buf``, ``bxtr_sync`` and ``bxtr_reset_sync``.

The planned size is 16,000 cells per partition and 15,000 at the top, about
79,000 in all. ``FILTERS`` moves the partition most. Each filter holds 384
register bits with their write paths and a 192-bit masked compare, an
estimated 1,200 cells, so the allowed range of 2 to 6 filters spans about
±2,400 cells around the planned 4. ``FILTERS`` is set after trial synthesis
to bring the partition nearest 16,000 cells. The size check allows twice each
estimate, because synthesis settings alone move the count by half, and the
count is recorded against 16,000 and 15,000 at each synthesis.

Size
~~~~

The top was synthesized from the RTL at commit ``d2aa079`` with the flow's
settings: the slow Liberty, ``ABC_AREA`` = 1, and the partition read as a
black box from its early Liberty view. The flat synthesis
(``SYNTH_HIERARCHICAL`` = 0) gives 20,948 cells. These include the four
partitions, the six SRAMs, and 1,621 buffers that the floorplan step removes
(``REMOVE_ABC_BUFFERS`` = 1). Without the buffers the top holds
19,317 standard cells of 393,548 um² against the planned 15,000. Of these,
5,475 are flops (all ``sg13g2_dfrbpq_1``), which make up 28% of the cells and
68% of the area. The average cell is 20.4 um², close to the 20 um² taken in
the floorplan derivation.

The planned 15,000 cells were an estimate for the top as a whole, with no
split by unit. The figures by unit come from a hierarchical synthesis with
the same settings (``SYNTH_HIERARCHICAL`` = 1, every module kept). No
optimization crosses a unit boundary there, so the units add up to 4% more
than the flat netlist. Cells and area are standard cells without buffers,
and the SRAMs are left out.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Planned cells
     - Cells
     - Flops
     - Area (um²)
   * - ``bxtr_clkgen``
     -
     - 63
     - 17
     - 1,326
   * - ``bxtr_arb``
     -
     - 4,002
     - 1,455
     - 95,944
   * - ``bxtr_ctx``
     -
     - 7,573
     - 1,278
     - 121,033
   * - ``bxtr_stat``
     -
     - 3,224
     - 1,160
     - 75,799
   * - ``bxtr_export``
     -
     - 2,880
     - 1,021
     - 66,892
   * - ``bxtr_ahb``
     -
     - 2,423
     - 558
     - 46,196
   * - ``bxtr_top`` outside the units (``exp_clk`` delay cell and four others)
     -
     - 5
     - 0
     - 47
   * - all units, hierarchical synthesis
     - 15,000
     - 20,170
     - 5,489
     - 407,236
   * - top, flat synthesis
     - 15,000
     - 19,317
     - 5,475
     - 393,548

The units above 2,000 cells are large for the registers below and the
logic around them:

``bxtr_arb``
  The two descriptor slots a link, which came with the two-beat handoff
  after the estimate, hold 1,016 flops behind 16 clock gates and feed a
  128-bit head select, and the capture banks and the presented descriptor
  add 398 flops.
``bxtr_ctx``
  The two-entry write-back queue, the port register, the macro output
  registers and the registered bypass match hold 615 flops, in 2,820 cells
  with their address compares and data selects, and the 256-bit home vector
  with its lowest-entry search takes 1,863 cells.
``bxtr_stat``
  The four-entry event FIFO from ``clk_core`` holds 488 flops, and the read
  record at the macro pins and the two-entry write history of the bypass
  hold 384 more.
``bxtr_export``
  The four record slots of 220 bits each (record, key, pair, entry, end kind
  and stamp) hold 880 flops.
``bxtr_ahb``
  The ten 32-bit event counters of the register file hold 320 flops, each
  with its own incrementer.

The synchronizers of the top (reset synchronizers, divider reset and AHB
bridge) take 22 flops in 55 cells, so they do not move the size. The
planned size of the top is corrected to 19,300 cells without buffers (about
20,900 as synthesized), which with four partitions at 16,000 plans the block
at about 83,000 cells.

Clocks and modes
----------------

The clocks, their periods and the divider states are given in the Clocks and
modes section of :doc:`interface`. ``clk_core`` comes from the chip clock
generator. ``clk_port`` and ``clk_stat`` are flop outputs of the divider in
``bxtr_clkgen``, so the three clocks are related and every path between them
is timed at its real edge relation. Each divided clock edge falls on a
``clk_core`` edge, so the tightest pair of launch and capture edges is one
``clk_core`` period (8.333 ns) apart in each direction. No multicycle path is
declared between them.

A divider reset takes effect only where both divided clocks are low, so
neither clock ever carries a shortened phase, and both rise together at the
first ``clk_core`` edge after release. The phase of the divided clocks is
therefore the same after every reset, although neither the handoff nor the
configuration port relies on it.

``rx_wclk`` and ``hclk`` are asynchronous to all other clocks. Each path that
leaves or enters them passes one of the crossings below. Paths between the
related clocks (handoff, configuration port, ``evt_irq``, the statistics event
FIFO, and export status read by the register file) use no synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Crossing
     - Clocks
     - Scheme
   * - word FIFO
     - ``rx_wclk`` to ``clk_port``
     - Gray-coded write and read pointers, each through a three-stage
       synchronizer into the other side
   * - AHB bridge request
     - ``hclk`` to ``clk_core``
     - request toggle through a two-stage synchronizer, with address and
       write data held until the answer
   * - AHB bridge answer
     - ``clk_core`` to ``hclk``
     - answer toggle through a two-stage synchronizer, with read data and
       response held
   * - ``irq``
     - ``clk_core`` to ``hclk``
     - the level ``EVENT & IRQ_ENABLE`` through a two-stage synchronizer
   * - reset release
     - pin to each domain
     - ``bxtr_reset_sync``, asserted asynchronously and released through two
       stages
   * - reset notice
     - one reset domain to the other side of a FIFO or the bridge
     - two-stage synchronizer, see Resets below

The two timing modes are ``func`` and ``shift``. In ``shift``, ``test_mode``
is 1, the test clock muxes replace ``clk_port``, ``clk_stat``, ``rx_wclk``
and ``hclk`` by ``clk_core``, and ``clk_core`` runs at 25 MHz. Each bypass
input passes through ``bxtr_clock_buf``, a delay cell matched to the
clock-to-output of the divider flop, so the divided clocks arrive at the same
time in both modes. The modes are set out under Timing modes below.

Resets
------

``rst_n``, ``rx_rst_n`` and ``hresetn`` are asserted asynchronously and
released through a two-stage synchronizer in each domain that they reset.
What each reset does alone, its minimum length, and how each port refuses
transfers during reset are given in the Resets section of :doc:`interface`.
This section gives the reasoning behind the minimum lengths.

The flops of a reset domain are cleared as soon as its reset falls. The
minimum length is set by the work that other clocks must do while the reset
is low. Where a domain must react to a reset that is not its own, it sees the
reset through a two-stage synchronizer, which passes a level within three
edges of its clock, and the logic behind it acts at the fourth edge. That
reaction must be complete before the reset domain is released, or the
reset side would restart against stale state on the other side.

The word FIFO is cleared on both sides by either reset. Its write side is
reset by ``rst_n`` and ``rx_rst_n`` together, released on ``rx_wclk``, so a
core reset clears it at once. Its read side is reset by ``rst_n`` and cleared
by ``rx_rst_n`` through a two-stage synchronizer on ``clk_port``. Each side
sees the other's reset only as the output of a two-stage synchronizer on its
own clock, so no reset reaches a flop of the other clock asynchronously. The
read side's synchronizer is reset by ``rst_n``, and the write side's has no
reset. A reset sets a pointer to 0 in several bits
at once, and the pointers cross through three stages, so the other side sees
the reset before that jump and never counts it as written or read entries.
The entries have no reset, so none changes while it is read. Both pointers
are then 0 on both sides before either side restarts, so neither side can
take a stale pointer of the other for a count of full or empty slots.

.. list-table::
   :header-rows: 1
   :widths: 12 16 52 20

   * - Reset
     - Minimum low
     - Work that must finish while it is low
     - Longest
   * - ``rst_n``
     - 16 ``clk_core`` cycles (133 ns)
     - The divider counts to its hold state within 4 ``clk_core`` cycles
       (33 ns), where both divided clocks stop low. The ``hclk`` side of the
       bridge learns of the core reset within 4 ``hclk`` edges (80 ns), ends a
       waiting transfer with ERROR and returns its request toggle to 0 before
       the core side leaves reset.
     - 80 ns
   * - ``rx_rst_n``
     - 8 ``rx_wclk`` cycles (151 ns)
     - The read side of each FIFO learns of the reset within 4 ``clk_port``
       edges (67 ns), sets its read pointer to 0 and abandons the frame in
       the delimiter, before the write side is released.
     - 67 ns
   * - ``hresetn``
     - 4 ``hclk`` cycles (80 ns)
     - The core side of the bridge learns of the reset within 4 ``clk_core``
       edges (33 ns) and returns its answer toggle to 0 before the ``hclk``
       side is released. A write that it has already performed stays done,
       which is why that outcome is free.
     - 33 ns

Each minimum leaves at least 45 ns beyond its longest work. ``clk_core`` and
``hclk`` must run during ``rst_n``, and ``clk_core`` during ``hresetn``.

After ``rst_n`` the context engine writes all 512 table entries and the
statistics engine clears all 512 records (see Table sweep and Statistics
engine in :doc:`engine`). The clear takes 512 ``clk_stat`` cycles (17.1 us),
so ``STATUS.INIT_DONE`` rises about 17 us after release. A link carrying
minimum-size frames queues about 61 descriptors in that time, well within the
128 that its queue holds.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 24 10 18 18 14

   * - Instances
     - Macro
     - Level
     - Ports and clock
     - Contents
     - Slow clock-to-output
   * - Q0, Q1 in each partition (8)
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - bxtr_link
     - write port and read port, both ``clk_port``
     - descriptor queue, 128 x 128 bits
     - 5.3 ns
   * - C0, C1
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - bxtr_top
     - one port, ``clk_core``
     - exchange table, key in C0 and state in C1
     - 6.5 ns
   * - S0 to S3
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - bxtr_top
     - read port and write port, both ``clk_stat``
     - exchange statistics, 512 x 128 bits
     - 6.5 ns

The clock-to-output figures are the planning figures for the slow corner (1.08
V, 125 C). The macros' slow Liberty tables span 5.15 to 5.57 ns for the queue
macro, 6.31 to 6.73 ns for the table macro and 6.45 to 6.86 ns for the
statistics macro over their load and slew range.

The BIST inputs are tied inactive, ``A_DLY`` and ``B_DLY`` are tied to 1, and
``VDDARRAY!`` joins ``VDD``. The wrappers hold the memory enables off while
``scan_en`` is 1. Neither reset clears an SRAM, so the table and the
statistics are swept after ``rst_n`` and a queue slot is read only behind the
write pointer.

Neither 2P macro resolves a read and a write of one address in one cycle.
The queue makes a descriptor visible only after its second write beat, so its
read never meets a write on one address. The statistics engine forwards the
record that is being written to an event of the same entry (see Statistics
engine in :doc:`engine`).

The clock period left after the SRAM read sets where the output registers
sit. A queue read leaves 16.666 − 5.3 × 1.05 − 0.5 = 10.6 ns, and a
statistics read 33.332 − 6.5 × 1.05 − 1.0 = 25.5 ns, so both can drive logic
before their first register. A table read leaves about 0.8 ns (see Table read
path), so C0 and C1 drive only registers at their pins.

Data path
---------

Partition
~~~~~~~~~

The word FIFO writes each valid word on ``rx_wclk`` with its K flags, error
flag and loss flag (38 bits) and is read on ``clk_port``. The read side is
1.13 times faster, so the FIFO fills only while its read side is held in
reset. The delimiter decodes the ordered sets, captures the six header words
and counts the frame length, while ``bxtr_crc32`` runs over the same words.
After the EOF the frame kind is decided (see Frames in :doc:`interface`) and
the filters decide whether the frame is queued.

``bxtr_desc`` orients the exchange key by the Exchange Context bit, computes
the CRC-8 hash of the key and stamps the ``clk_port`` cycle count of the EOF.
The four timestamp counters start from the same reset release, so the
partitions agree within one cycle. The queue writes each descriptor in two
``clk_port`` beats of 64 bits across Q0 and Q1 (descriptor *n* at addresses
2 *n* and 2 *n* + 1 of both) and makes it visible only after the second beat.
The read side fetches the next descriptor into a prefetch register, one
64-bit half at each of two ``clk_port`` edges, from which it is sent.

Handoff
~~~~~~~

The partition sends each descriptor from its prefetch register in two 64-bit
beats on consecutive ``clk_port`` edges, upper half first, over ``dq_data``
with the beat toggle ``dq_toggle``, ``dq_first`` and ``dq_more``. The top
keeps two descriptor slots per link beside the arbiter and returns a credit
with ``dq_pop_toggle`` on ``clk_core`` for every descriptor that the engine
takes. The partition starts a descriptor only while it holds a credit, so the
slots never overflow. A link needs one descriptor every 34 ``clk_core`` cycles
at line rate, and the two beats take 2 ``clk_port`` cycles. The protocol is
given in the Handoff section of :doc:`interface`.

Each link has a capture bank next to its partition pin group, which registers
the beat bus at every ``clk_core`` edge, so the wires across the partition edge
stay short and the long run to the slots is a ``clk_core`` path. The bank holds
67 bits, about half the width of a whole descriptor, which halves the handoff wires
that rise into the strip. The arbiter serves the oldest head slot. After a
take that empties a link's slots while that link still has a descriptor on
its way, it waits for it. With a second descriptor in the slots, a take needs
no wait, so a backlogged link is served back to back (see Arbitration in
:doc:`interface`).

Context engine
~~~~~~~~~~~~~~

The context engine retires one descriptor at a time through the stages A, R,
D and W on the single-ported table. The hit decision and the SEQ_CNT check,
with the bypass of writes that have not yet reached the SRAM, take the one
stage D cycle, and a read-modify-write takes at most 5 cycles from address to
write-back. The entry format, chaining, free list, write-back bypass, table
sweep and sweep operations are given in :doc:`engine`. The exchange rules
that the engine applies to each descriptor are given in Exchanges in
:doc:`interface`.

Statistics and export
~~~~~~~~~~~~~~~~~~~~~

The statistics engine takes the events through a four-entry FIFO from
``clk_core`` to ``clk_stat`` and updates one record a ``clk_stat`` cycle in S0
to S3, addressed by the table entry. An event that ends an exchange hands the
updated record and the key to the export buffer, which sends four beats a
record on the export port. A full buffer drops the record and counts it, so
tracking does not wait for export. The record format and the export port are
given in Statistics record and Export in :doc:`interface`.

The register file, the event bits and the counters sit on ``clk_core`` behind
the AHB bridge. Partition registers are reached through each partition's
configuration port.

Floorplan
---------

Derivation
~~~~~~~~~~

Utilization is standard-cell plus macro area over the core area of the level
at the floorplan. At the top, the partition footprints are taken out of the
core area. The starting targets are 53% in a partition and 52% at the top,
with an average cell of 20 um² and the macro footprints from their LEF views
(Q 702.83 x 136.97 um, C 784.48 x 191.34 um, S 685.49 x 219.77 um).

::

   partition   16,000 x 20 + 2 x 702.83 x 136.97          = 512,500 um²
               512,500 / 0.53                             = 967,000 um² of core
   top         15,000 x 20 + 2 x 784.48 x 191.34
                 + 4 x 685.49 x 219.77                    = 1,202,800 um²
               1,202,800 / 0.52                           = 2.313 mm2 of core

The four partitions sit in one row along the south edge, with channels of
40 um between them, and the top strip lies above them. The derivation takes
a core margin of 5 um inside each partition outline and 11 um inside the die.
With a partition outline of *w* by *h* and a strip of height *s*, the partition
core, the top core and the 2:1 outline give three conditions:

::

   (w - 10) (h - 10)                      = 967,000
   (4w + 120) (h + s) - 4 w h             = 2,313,000
   4w + 120 + 22                          = 2 (h + s + 22)

Their solution is a partition of about 857 by 1,151 um, a strip of about
613 um and a die of about 3,570 by 1,785 um. At these sizes the partition core
is 847 x 1,141 um (53.0%) and the top core is 3,548 x 1,763 um less the four
partitions (52.1%). The figures are derived again from the first synthesis,
before the partition is hardened, and the channels stay at most 40 um.

The first synthesis with ``FILTERS`` = 6 gave the partition 276,440 um² of
cells with scan flops, which with the two queue SRAMs (192,533 um²) fill 53%
of a core of 884,860 um². The width stays at the SRAM plus the 130 um pin
column, so the partition is 857.28 by 1,224.72 um (core 838.08 by 1,209.60
um, 53.0%). The top's synthesized cells (429,459 um²) and its six SRAMs
(902,805 um²) then fill 52.2% of a top core of 2,551,656 um² outside the
partitions, which with the 2:1 outline and 39.84 um channels gives a die of
3,710.40 by 1,855.20 um. The partitions stand on twelve rows of standard cells
above the south core edge, where the word-bus port buffers sit at their pins,
which makes the strip about 45 um shorter than the derivation above.

The handoff, the capture banks and the arbiter's two slots a link were added
after the outline was set, and the top's own core reached 54.39% with the
partition at 52.52%. The partition core is therefore 313 rows (1,183.14 um)
on a die of 857.28 by 1,198.26 um. The partition then starts at 53.69%, and
the top gains 90,735 um² and starts at 52.53% of 2,642,391 um² (area report
at the floorplan). The die, the channels and the twelve rows under the
partitions stay as they were, so the strip is 26.46 um taller.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The descriptor flows from the south edge to the north-east corner, and the
partition is laid out along that flow. The word FIFO sits at the middle of the
south edge, under the word bus pins. The delimiter, CRC, filters and
descriptor assembly fill the area between the FIFO and the queue SRAMs. The
two queue SRAMs face each other at the west end of the north side, Q0 in R0
with its pins down along the north core edge and Q1 below it in MX with its
pins up, and the queue controller sits in the band between them, where both
pin rows meet. East of the SRAMs a column of about 130 um carries the
prefetch and beat registers and the north pin group (847 − 703 leaves 144 um
for it).

Top floorplan
~~~~~~~~~~~~~

The context table is stacked: C0 stands in the north row in R0 with its
pins facing south, and C1 stands under it in the south row in MX with its
pins facing north, across a band of 183 um that holds the context engine.
The engine reads an entry from both SRAMs, decides and pushes its
write-back in one cycle, and each SRAM spreads its 64 data bits along a
784 um edge, so the two pin edges face each other bit over bit. Both SRAMs
fit between the pin groups of partitions 0 and 1 (821 um apart, 17 and
20 um clear). S0 and S3 take the north-west and north-east corners in R0,
S1 and S2 the south row under them in MX, so each statistics pair faces a
band of read-modify-write logic. Every SRAM stands 20 um above the
partition row.

Partition 3's pin group lies east of S2, and about 156 nets leave it
westward over the band between S3 and S2 (about 126 um) and over S2 on
Metal5. Over an SRAM, Metal5 is the top's only horizontal signal layer, so
the SRAMs' Metal5 straps stand 40 um apart.

The arbiter, its capture registers and the descriptor slots stand at the
mouth of the channel between partitions 1 and 2, between their pin groups,
and hand the chosen descriptor west to the engine. The export buffer stands
above the arbiter and sends the export port down that channel. The clock
generator, the AHB slave and the north pins sit at the middle of the north
edge. The statistics control and the event FIFO sit east of the engine,
and the statistics SRAMs at the ends of the strip are reached over
``clk_stat`` paths, which have 33 ns. The arbiter and export registers are
held in regions during global placement only.

Stacking the table leaves no passage across the strip at C0 and C1 except
over them on Metal5, through the engine's band and along the 20 um
corridor under C1, and global routing detours some nets of partition 0 and
of the west statistics SRAMs around it (runs/top-floorplan.rst).

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 10 18 46

   * - Pins
     - Count
     - Edge and layers
     - Place
   * - word bus, links 0 to 3
     - 4 x 38
     - south, Metal2 and Metal4
     - under the middle of each partition, links 0 and 1 to the west and 2
       and 3 to the east, each in the front end's order
   * - export
     - 69
     - south, Metal2 and Metal4
     - mid-edge, within the 40 um channel between partitions 1 and 2
   * - clocks and resets
     - 6
     - north, Metal2 and Metal4
     - at the middle of the edge, ``clk_core`` at the middle
   * - AHB-Lite and ``irq``
     - 91
     - north, Metal2 and Metal4
     - at the middle of the edge
   * - test
     - 34
     - north, Metal2 and Metal4
     - at the middle of the edge
   * - partition word bus
     - 38
     - partition south, Metal2 and Metal4
     - at the middle, above the top's pins of that link
   * - partition pin group
     - 156
     - partition north, Metal2 and Metal4
     - at the east end, in the 130 um column, clock pins at the same place in
       every partition

The front end's order within a link is the order of the Top-level ports table
of :doc:`interface` (``valid``, ``err``, ``k[3:0]``, ``data[31:0]``, most
significant bit first), from west to east. The 69 export pins alternate
between Metal2 and Metal4 at two-track spacing and take about 29 um. The
partition pin group on two layers leaves a free track between adjacent pins.

Power grid
~~~~~~~~~~

The block has one supply pair, ``VDD`` and ``VSS``. A partition carries Metal1
followpins, Metal5 straps and TopMetal1 straps, and its supply pins are its
TopMetal1 straps. Its signals route on Metal1 to Metal5. Each SRAM has a
Metal5 grid across its Metal4 supply pins, tied to the TopMetal1 straps above
it. The top carries Metal1 followpins and TopMetal1 straps in its
standard-cell rows and routes signals up to TopMetal1. TopMetal2 straps over
the whole die carry chip power and land on the top's TopMetal1 straps and on
the partition supply pins.

The static IR-drop limit is 3% per rail from the TopMetal2 supply pins of the
block. Because the drops of the two levels add, it is shared as 1.5% in a
partition, measured from its TopMetal1 pins, and 1.5% at the top. The strap
pitches are set to meet these shares, and the drop is measured on each level.

Antenna protection
~~~~~~~~~~~~~~~~~~

The kit's antenna rule counts a diode or driver on a layer only where the
metal up to that layer joins it, and counts the metal and gates inside the
partitions and SRAMs. The router's check sees a macro only by its LEF, and
the partition's abstract states no antenna values, so each level protects
the gates behind the macro pins itself, before global routing:

- the partition puts an ``sg13g2_antennanp`` beside each of its inputs and
  beside each gate that an input drives;
- both levels put one beside each SRAM input that a cell other than a tie
  cell drives, outside the SRAM's halo (a tied input's own tie cell stands
  beside it);
- the top keeps one beside each partition input pin and beside each gate
  that a partition output drives, and gives each partition input of its
  database the gate area that it drives inside the partition, with no
  diffusion area, so that the top's antenna repairs (jumpers, then diodes)
  see those nets.

The own antenna report runs the kit's deck made stricter in this way on
both levels' final GDS; a cumulative metal ratio up to 220 may stand
against the limit of 200.

Clock distribution and budgets
------------------------------

``clk_core`` enters at the middle of the north edge and reaches the clock
generator below the north pins. The top tree of ``clk_core`` serves the
arbiter, the capture banks, the context engine, the register file and the
table SRAMs. The clock pins of C0 and C1 hang on the tree of their output
registers and arrive no later than those registers. ``clk_port`` and
``rx_wclk`` reach the four partitions through balanced trunks, built by script
from the clock generator to the partition clock pins. ``clk_stat`` drives the
statistics engine and the export buffer and is forwarded to ``exp_clk``.
``hclk`` serves only the AHB slave and the ``hclk`` side of the bridge.

The budgets are set so that one handoff bit sees the same clock arrival at
both ends, within the crossing skew limit, with room below the insertion
limits for the growth from estimated to extracted wires. All figures are at
the slow corner and count from the ``clk_core`` pin, through the dividers in
``func`` and through the bypass cells in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Limit
     - Budget
   * - ``clk_core`` and ``clk_stat`` insertion at top flops and SRAMs
     - 3.0 ns
     - 2.2 to 2.8 ns
   * - ``clk_port`` trunk, to the partition clock pins
     -
     - 1.3 ns
   * - partition tree alone, from its ``clk_port`` pin
     -
     - 1.3 ns
   * - partition flop insertion (trunk and tree)
     - 5.1 ns
     - 2.6 ns
   * - skew within each clock
     - 0.6 ns
     - 0.6 ns
   * - skew from ``clk_core`` to ``clk_port`` or ``clk_stat`` at crossing flops
     - 0.6 ns
     - 0.5 ns
   * - in ``shift``, ``hclk`` flops from the capture banks, and partition
       ``rx_wclk`` pins from the partition ``clk_port`` pins
     -
     - 0.2 ns
   * - setup uncertainty, 3% of the period
     - 0.25 ns ``clk_core``, 0.5 ns ``clk_port``, 1.0 ns ``clk_stat`` and
       ``exp_clk``, 0.565 ns ``rx_wclk``, 0.6 ns ``hclk``, 1.2 ns in ``shift``
     -
   * - hold uncertainty
     - 50 ps
     -
   * - hold buffers
     - under 10% of cell area
     -

The top window ends at 2.8 ns, which leaves 0.2 ns of the 3.0 ns limit for
extraction, and is 0.6 ns wide, the skew limit within a clock. The partition
flops are placed at 2.6 ns, the upper middle of that window, as a trunk of
1.3 ns and a tree of 1.3 ns. With the partition tree spread over 0.2 ns, a
partition flop and a top flop of one crossing then differ by at most 0.5 ns
wherever the top flop lies in the window, which keeps 0.1 ns of the 0.6 ns
crossing limit. This 0.6 ns is the skew term of the handoff budget below. The
partition insertion of 2.6 ns stays far below its 5.1 ns limit, so the
crossing limit and the top limit set the partition tree, not its own limit. In
the shift mode every clock is ``clk_core``, and the port budget of 40% of the
40 ns period allows 1.2 ns of skew at the port registers. Delay stages ahead
of the bypass cells bring the ``hclk`` flops to the capture banks, and the
partitions' ``rx_wclk`` pins to their ``clk_port`` pins, within 0.2 ns. The
partition's shift constraints add 0.2 ns to the 50 ps hold uncertainty between
its ``rx_wclk`` and ``clk_port`` clocks, so its hold repair keeps a margin as
large as this budget.

The tree builder works between scripted stages. One buffer below the
``clk_core`` pin carries every ``clk_core`` load, so the dividers, the bypass
cells and the tree leave one point; it drives eight loads, the kit's fanout
limit, since the repeater chains to registers that placement leaves beside
or below the partition row share one buffer of their own. The ``clk_port``
and ``rx_wclk`` trunks, the roots of ``clk_stat`` and ``hclk``, and those
repeater chains are placed by script on free sites. After the tree, chains of delay stages bring the ``clk_core``
and ``clk_stat`` trees toward the partition flops, as far as the latest
register of either clock allows (3.0 ns less 0.2 ns for ``clk_core`` and
0.3 ns for ``clk_stat``, for the growth to the routed layout), and each synchronized reset gets a buffered tree of at most
8 loads a buffer. A leaf net whose registers spread over more than 150 um
(gated registers) or 500 um (any other) with its driver is split by position
under leaf buffers of their own; the 500 um rule takes the three ``hclk``
leaves to the bridge, which span 548 to 901 um. Where the tree builder
leaves a net of its own with loads more than 500 um from its driver (up to
1.3 mm on the ``clk_stat`` tree, whose registers stand at the four
statistics SRAMs and in the export buffer), each group of those loads is
reached through a chain of repeaters, about one each 500 um, except on
``hclk``, whose skew they raised over its limit. The chain starts at the
buffer of the same tree (never past a clock gate) that brings the group
nearest its driver's own arrival, most often a buffer one level up that
stands beside the group (``CLOCK_NET_REACH_SOURCE``). The clock gates share one small
tree, which the delay stages would otherwise carry along; the event
FIFO's four gates, whose registers spread over the strip's whole width
and make the deepest branches of ``clk_core``, hang instead on a leaf
buffer of their own, fed from the latest delay stage at which their
registers stay within the 2.8 ns window (``CLOCK_NET_REACH``,
``EARLY_GATES``, in the flow since the release run at ``76b0f3c``).

The repair round on the routed top mends hold at the fast corner in
sessions that define no other corner: with the slow corner defined as well,
the timer takes the slow delays for the source paths of ``clk_port`` and
``clk_stat`` at fast and reads every hold check from ``clk_core`` into them
0.47 ns short. The flow's repairs after the tree and at global route still
work in that two-corner view (``HOLD_FAST_SESSIONS = 0``), so they put in
more hold buffers than the layout needs. A second round follows on
sign-off's extraction of the first round's result, because the first
round's incremental route can take a net that it opened the long way round
an SRAM, and no later session repairs slew or setup. A last repair on
sign-off's extraction of the second round's result makes two edits that
the rounds leave alone (``flow/bxtr_top/eco_last.tcl``): a reset tree net
with a pin over the slew limit gets a buffer for each group of loads more
than 1,000 um from its driver, and a buffer whose input breaks an antenna
ratio takes the smallest buffer whose gate area brings it 20% under. It
also puts stages of the tree's delay cell ahead of the ``clk_core`` branch
west of the partitions, as many as bring the middle of that branch's
register arrivals to the middle of the rest of ``clk_core``'s on that
extraction, the divider flops apart: the branch is matched to the tree's
target on the placement's estimate, which routing does not keep.

As built in release 1.0 (``cee56ab``, clock report on its final layouts,
slow corner, func), the tree meets its insertion limits but not every
skew budget. The ``clk_core`` registers reach 2.686 ns and the
``clk_stat`` registers 2.880 ns, the partition clock pins about 1.7 ns
after the ``clk_core`` pin and the partition flops 3.09 ns; ``clk_port``,
``rx_wclk`` and ``hclk`` are met. The skew within ``clk_core`` is 1.182 ns
among the registers that carry data (2.530 ns with the divider flops,
which stand at the first stage's tap by design), within ``clk_stat``
0.759 ns (the gated export slots come first), and the crossing skews are
0.962 ns to ``clk_port`` and 0.735 ns to ``clk_stat``; at the fast corner
all are met but the ``clk_core`` skew with the dividers. The partition
trunk is the cause of the first crossing skew: the latency matching asks
it to reach the partition pins 0.85 ns sooner than it does, and the top
tree cannot be made later instead while the event FIFO's gates stay early
on the delay chain, since their enables then lose what the tree gains
(runs/top-clock.rst, top-clock3-2). The budget of this section stands;
the tree misses it by the figures above. Sign-off's own clock checks
(clock-pin slew, fanout, port-register skew) and its timing, which uses
the built trees, pass.

On the head's final layout (the release run at ``fd6de34`` with the last
repair of ``0fbb198``, same report and corner) every insertion limit and
every skew budget is met among the registers that carry data: the
``clk_core`` registers reach 2.697 ns and the ``clk_stat`` registers
2.893 ns, the skew within ``clk_core`` is 0.443 ns and within ``clk_stat``
0.422 ns, and the crossing skews 0.548 ns to ``clk_port`` and 0.589 ns to
``clk_stat``. With the divider flops, which stand at the first stage's
tap by design, the skew within ``clk_core`` is 2.539 ns.

Table read path
~~~~~~~~~~~~~~~

A table read launches at a ``clk_core`` edge at the SRAM and is captured at the
next one in the output register at the pins.

::

   8.333 - 6.5 x 1.05 - 0.25 - setup = 1.26 ns - setup

The setup of the capturing flop is 0.2 to 0.4 ns at the slow corner, depending
on the slew of the SRAM output, which leaves about 0.8 ns for the wire to the
register. An SRAM clock that arrives after the register clock takes its delay
out of the same 0.8 ns, so the SRAM clock pins must arrive no later. Nothing
may be placed between C0 or C1 and their output registers. C1 stands
mirrored with its pins on its north edge; the placer puts its output
registers under it, so the flow moves them to the pin edge once the rest is
placed (left under C1, the read data of one bit went 4 mm round the
partitions).

Handoff budget
~~~~~~~~~~~~~~

Each handoff path, from a partition flop to a capture bank and from the top
to a partition flop, is timed in one ``clk_core`` period. The period is split
across the partition edge as follows.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Budget
   * - inside the partition, flop to pin or pin to flop with setup
     - 3.0 ns
   * - inside the top, pin to capture bank with setup, or flop to pin
     - 3.0 ns
   * - ``clk_core`` to ``clk_port`` skew at the two flops
     - 0.6 ns
   * - setup uncertainty of ``clk_core``
     - 0.25 ns
   * - margin
     - 1.48 ns

In the partition constraints, the handoff, configuration and ``evt_irq`` ports
carry input and output delays of 13.666 ns against ``clk_port``
(16.666 − 3.0), so the timing of the partition holds its side to 3.0 ns less
the ``clk_port`` uncertainty. Hold across the edge depends on the trunk and
partition tree matching the top tree, and is closed on the flat view of both
levels.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 22 18 18 16

   * - Interface
     - Reference
     - Input delay
     - Output delay
     - Left inside
   * - word buses
     - ``rx_wclk`` (18.823 ns)
     - 8.5 ns
     -
     - 9.76 ns
   * - export
     - ``exp_clk`` at its pin (33.332 ns)
     - 13 ns
     - 13 ns
     - 19.3 ns
   * - AHB-Lite and ``irq``
     - ``hclk`` (20 ns)
     - 11 ns
     - 10 ns
     - 8.4 and 9.4 ns
   * - every other port
     - its clock
     - 40% of the period
     - 40% of the period
     -

Minimum delays are 0 ns. Each input is driven by an ``sg13g2_buf_4`` and each
output drives 20 fF. ``exp_clk`` is a generated clock on its output pin, and
the export data and ``exp_ready`` count from it. The ``exp_clk`` edge must
reach its pin no later than the earliest export bit launched at the same
``clk_stat`` edge, so hold at the pins is met with the 0 ns minimum.

Throughput
----------

A minimum-size frame is 9 words (SOF, six header words, the CRC word and EOF)
and is followed by at least 6 idles, so it takes 15 words of 18.823 ns, or
282.3 ns, on its link. Four links deliver one every 70.6 ns, which is 8.47
``clk_core`` cycles.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Rate
     - Need at line rate
   * - context engine, first-probe hit
     - 4 ``clk_core`` cycles
     - 8.47 cycles
   * - context engine, insert of a new exchange
     - 4 cycles
     - 8.47 cycles
   * - context engine, hit or insert after *k* chain steps
     - 4 + 3 *k* cycles
     - 8.47 cycles
   * - statistics engine
     - one event per ``clk_stat`` cycle (4 cycles)
     - one event per 8.47 cycles
   * - export port, ``exp_ready`` at 1
     - one record per 16 cycles
     - one close per 8.47 cycles at worst

With *n* exchanges open over 256 home entries, a hit walks about
(*n* − 1) / 512 chain steps on average, half a step at 256 open exchanges,
so the mean service time stays near 5.5 cycles and leaves idle cycles for the
sweep operations. The mean ``retire_cycles`` of the sustained workload must be
at most 8.5. The statistics engine matches the fastest retire rate, and its
event FIFO absorbs a run of hits.

The export port cannot keep up when every minimum-size frame closes an
exchange. Single-frame exchanges end one every 8.47 cycles, the port carries
8.47 / 16 = 53% of their records, and once the four-record buffer is full
about 47% are dropped and counted in ``EXPORT_DROPS``. Exchanges of two or
more minimum-size frames end at most one every 16.9 cycles, which the port
sustains.

Scan
----

Scan chains are stitched after synthesis at each level and do not mix
functional clock domains, so no lockup latches are needed. Each partition has
three chains (two of ``clk_port`` flops and one of ``rx_wclk`` flops), and the
top has four (two of ``clk_core``, one of ``clk_stat`` and one of ``hclk``).
Within a domain the flops are split evenly between its chains. Every
chain ends on a flop that has a reset, feeds no other clock and reads no
memory or partition output within 24 cells, so that its scan port is
known once reset has acted. In a partition the end must also read no flop
without a reset within 24 cells, since the word FIFO's entries have none.
A top chain also starts and ends on a register of its clock's ungated tree
in the strip, so that its port registers arrive with the clock's mean. The numbering
of the 16 chains at the top ports is given in the Top-level ports table of
:doc:`interface`. The scan ports of both levels are declared in the RTL, with
outputs tied low until stitching.

Clock gates are the kit's test-enabled gate ``sg13g2_slgcp_1`` behind
``bxtr_clock_gate``, with the test enable on ``scan_en``, so the gates are
open while shifting. The SRAM wrappers hold the macros disabled while
``scan_en`` is 1. In ``test_mode`` each synchronized reset is taken straight
from its pin, and the reset synchronizer flops are left out of the chains, so
a shift cannot reset a domain.

Timing modes
------------

.. list-table::
   :header-rows: 1
   :widths: 10 14 26 50

   * - Mode
     - Case
     - Clocks
     - Timed
   * - ``func``
     - ``test_mode`` = 0, ``scan_en`` = 0
     - ``clk_core`` 8.333 ns and the derived clocks, ``rx_wclk``, ``hclk``,
       ``exp_clk``
     - every path at its real edge relation, crossings with their bounds,
       port budgets
   * - ``shift``
     - ``test_mode`` = 1
     - ``clk_core`` 40 ns for every clock
     - shift and capture paths, ``scan_en``, ``scan_in`` and ``scan_out``
       against ``clk_core``

``scan_en`` is left free in ``shift``, so the capture paths are timed too,
including those between domains that are asynchronous in ``func``. Hold is
repaired with both modes loaded. Flat timing across the two levels, crossing
skew and the divider phase after reset are measured by the project's
scripts.

Hazards
-------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Hazard
     - Handling
   * - The table read leaves about 0.8 ns at the slow corner.
     - C0 and C1 drive only registers at their pins, and their clock pins
       arrive no later than those registers.
   * - Handoff hold at the fast corner depends on the trunks matching the
       partition trees, and neither level alone shows both sides.
     - Capture banks at the pin groups, a crossing-skew limit of 0.6 ns, and
       hold closed on the flat view of both levels.
   * - Neither 2P macro resolves a read and a write of one address.
     - The queue shows a descriptor only after both beats, and the statistics
       engine forwards the record that is being written.
   * - A table read can miss a write that is still held in the engine or
       reaches the SRAM after the read.
     - The write-back queue and its two-entry history are compared in
       stage D, the newest match winning (:doc:`engine`, Write-back bypass).
   * - A sweep operation rewrites a chain that a descriptor is walking.
     - Sweep operations run only with no descriptor in the engine, and each
       re-reads its entry (:doc:`engine`, Sweep operations).
   * - The two directions of an exchange arrive on different links and can
       reach the engine out of wire order.
     - Oldest-first arbitration by timestamp, a fixed latency from the EOF to
       the top's slots, and the wait after a take that empties a link's slots
       (:doc:`interface`, Handoff and Arbitration). Descriptors with equal
       timestamps may still be served in either order.
   * - The two directions of one exchange may use the same SEQ_ID.
     - A sequence is identified by DIR and SEQ_ID, and DIR is stored in C1.
   * - Entries that never see a close are reclaimed only by the time-out.
     - The sweep retires them, and the time-out is tested.
   * - A reset of one domain alone must leave every handshake able to
       restart, and no port may accept a transfer from logic in reset.
     - Two-sided FIFO clear, toggles returned to 0 on both sides of the
       bridge, and the minimum lengths under Resets.
   * - The export port sustains only one close in 16 cycles.
     - The four-record buffer drops and counts records when full, and
       tracking goes on.
   * - The statistics paths at the ends of the strip rely on the 33 ns
       ``clk_stat`` cycle.
     - They must not move to ``clk_core``.
