Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it step by step (area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
hazards of the design) and reported each fault that they could show with its
failing case. The plan was then fixed, and :doc:`specification` carries every
fix. A later change to the architecture gets the same review.

Findings R1 to R14 come from that review. Findings S1 to S5 come from a second
review of the plan, made by reading the plan and the requirements. Each of
them held against the plan, and its fix is now in :doc:`interface` and
:doc:`engine`. Rows A1 and A2 record two changes of the architecture made
after the first full layout, from its runs, and row A3 a change of the
context engine's table made after release 1.0, from bench cases. Findings
T1 to T5 come from a
review of the architecture changes made after the plan (the 4-cycle insert,
stage D reading again, the keyless tail, the handoff in two beats into two
slots a link, and the ordering window), given the specification and the
requirements alone and worked case by case on paper.

The status column records the covering test or run once it has been run.

.. list-table::
   :header-rows: 1
   :widths: 5 29 8 27 23 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - A new exchange needs two table writes (the new entry and the link from
       the tail of its chain), but stage D could hold one. A reply probing the
       home entry right behind the opening frame read the old link, missed,
       and inserted the exchange a second time, leaking an entry.
     - high
     - The write-back queue holds two writes, each read compares with both,
       and the newer match wins. An insert queues the tail's link ahead of
       the new entry, which is written without a read, and retires in 4
       cycles (see T1).
     - Pipeline model. Testbench case with two new exchanges on one home
       entry, each followed at once by its reply.
     - passing in the pipeline model and in the bench's review run
   * - R2
     - With round-robin service and uneven queue backlog, an FCP_RSP on link 1
       reached the engine before its FCP_CMND on link 0. The engine opened,
       closed and exported a one-frame exchange, then opened one for the
       command that never closed.
     - high
     - The arbiter serves the offered head with the oldest timestamp,
       compared modulo 2^16, which restores wire order across links.
     - Testbench case that backs up some queues and sends command and
       response in the two directions of one pair.
     - passing in the bench's review run
   * - R3
     - A record of four beats takes 16 ``clk_core`` cycles, and single-frame
       exchanges of minimum size close one every 8.47 cycles. Export
       backpressure stalled both engines and the queues dropped about half of
       all descriptors. The close event also lacked the key.
     - high
     - A four-record export buffer drops and counts a record when it is full,
       so tracking does not wait for export. Close events carry the key. The
       specification states the close rate that export sustains.
     - Testbench case of single-frame exchanges at line rate with
       ``exp_ready`` held low, checking ``EXPORT_DROPS`` and that every
       descriptor is still tracked.
     - passing (bench, test=exportdrop)
   * - R4
     - With 256 home entries and a 256-entry cellar, uniform hashing used up
       the cellar at about 470 open exchanges while about 40 home entries
       stayed empty.
     - medium
     - With the cellar empty, an EMPTY home entry that is not borrowed is
       taken, found from a 256-bit vector. With no entry free, the exchange
       is not tracked and its descriptors are counted.
     - Testbench case that opens 512 exchanges with colliding hashes.
       Pipeline model with a full table.
     - passing (bench, test=collide); since A3 a free home entry is taken
       for any hash, and a new exchange is untracked only with all 512
       entries in use
   * - R5
     - The key (24 + 24 + 16 bits) fills C0 and left no room for the link
       pair. The same IDs on both tapped pairs matched one entry and were
       counted twice.
     - medium
     - The link pair is kept in C1 and compared with the key in stage D.
     - Testbench case with the same IDs on both pairs.
     - passing in the bench's review run
   * - R6
     - An exchange whose closing frame was dropped, corrupted or never sent
       held its entry for ever, and such exchanges built up until the table
       was full.
     - high
     - C1 keeps a coarse last-activity time, and the sweep retires entries
       older than a programmable time-out and exports them as timed out.
     - Testbench case with lost closing frames and a short ``TIMEOUT``,
       checking that the entries return and the records carry END = 3.
     - passing (bench, test=timeout)
   * - R7
     - Unlinking a closed cellar entry needed writes to its predecessor and
       to the free list. The predecessor's write-back came 7 to 8 cycles after
       its address, beyond the limit of 5, and a probe in between followed a
       stale link into a freed entry.
     - high
     - A close or abort leaves an empty link with one write. The sweep
       unlinks empty cellar entries as an operation of its own, reading the
       predecessor again, within 5 cycles and under the same bypass.
     - Pipeline model. Testbench case that closes a mid-chain entry and then
       sends a late frame of that exchange.
     - superseded by A3: the predecessor's write now carries only its link
       field and needs no read, so an ended exchange leaves its chain at
       once; the review run's case passes on the new table
   * - R8
     - Neither reset clears the SRAMs. After reset the free list and the home
       entries held random links, on which a chain walk could loop, and
       statistics from before the reset were exported under a new exchange.
     - high
     - After every ``rst_n`` the engine writes all 512 entries before the
       arbiter starts, and all statistics records are cleared. The first
       event of a new exchange overwrites its record.
     - Gate-level runs from random SRAM contents. Testbench ``rst_n`` in
       mid-traffic, with a full check of the exchanges that follow.
       Four-state simulation.
     - reset and reset sweep runs passing; gate-level runs passing at both levels (link-signoff-12, and 24 of 24 in top-signoff-12, the clean make signoff run at ``625328d``); four-state run passing on that run's final netlists
   * - R9
     - An asynchronous reset of the ``clk_stat`` divider cut ``clk_stat`` and
       ``exp_clk`` to a runt pulse and left a record half sent, and the
       capture neighbor framed old and new beats as one record.
     - medium
     - The dividers are reset synchronously on ``clk_core``, only where both
       divided clocks are low. The export port carries ``exp_first``.
     - Four-state simulation with a reset in each divider phase. Testbench
       assertions on ``clk_stat`` and ``exp_clk`` pulse widths and on record
       framing across ``rst_n``.
     - four-state run passing on the final netlists of the clean make signoff run at ``625328d`` (a reset in each ``clk_stat`` phase, the dividers in the same phase each time); the bench's reset run passing; gate-level runs passing as for R8
   * - R10
     - In ``shift`` the test muxes bypassed the divider flop, so partition and
       statistics flops were clocked about 0.2 ns earlier than in ``func``,
       and handoff hold failed by about 0.12 ns at the fast corner. A
       synchronized reset stitched into a chain reset its domain in
       mid-shift.
     - medium
     - Each bypass input passes a cell matched to the divider's
       clock-to-output, and hold is repaired with both modes loaded. In
       ``test_mode`` each reset comes from its pin, and reset synchronizers
       stay out of the chains.
     - Sign-off timing of ``shift`` at the fast corner. Scan shift
       simulation through every chain.
     - failing: shift-mode hold at sign-off is -0.065 ns in the partition and -1.457 ns at the top's unfinished layout; scan shift run passing on the placed netlists
   * - R11
     - The locked cell figures (32,000 and 30,000) are twice the estimates,
       and the size check allows 1.5 times its figure, so a netlist of three
       times the estimate passes.
     - medium
     - None. The figure is a ceiling at twice each estimate, because
       synthesis settings alone move the count by half. The count is recorded
       against 16,000 and 15,000 at each synthesis, and ``FILTERS`` is set to
       come nearest.
     - Size check. Cell counts in the run table at each synthesis.
     - recorded: 14,390 and 20,141 synthesized cells against 16,000 and 15,000
   * - R12
     - The first-cut partition of 830 by 1,090 um held 512,533 um² of cells
       and SRAMs at 57% utilization against 53%, and left the top below 50%
       against 52%.
     - high
     - Both targets with the 2:1 outline give partitions of about 857 by
       1,151 um, a strip of about 613 um and a die of about 3,570 by 1,785 um,
       derived again from the first synthesis.
     - Utilization script in CI at each level.
     - passing at the floorplan: 53.0% and 52.2%
   * - R13
     - About 220 partition pins at the north-east could use only Metal2 tracks
       in a 105 um column beside the SRAMs, which left no spacing between pins
       and no room for the nets below them.
     - medium
     - The pin group uses Metal2 and Metal4, in a column of about 130 um.
     - Floorplan check in CI (pin sides and layers). Global-route overflow of
       the partition.
     - passing: partition global route with no overflow after the tree (run link-route-2); floorplan check in CI passing
   * - R14
     - ``irq``, an ``hclk`` output, fell under the catch-all port entry (40% of
       20 ns, 8 ns) instead of the 10 ns output budget of the AHB-Lite port.
     - medium
     - The locked AHB-Lite entry names ``irq`` too.
     - Sign-off ``sdc`` check of the top.
     - passing in the early sign-off of the top (sdc)
   * - S1
     - Frame 2 of an open exchange read the SRAM at edge 6 and got the old
       entry, because the write of frame 1 reached the SRAM only at edge 7.
       By the D cycle of frame 2 that write had left the write-back queue, so
       the bypass missed it.
     - high
     - Each write is kept for two cycles after it leaves the queue, in a
       two-entry history that stage D compares along with the queue
       (:doc:`engine`, Write-back bypass).
     - Testbench case with two frames of one open exchange on two links back
       to back. Pipeline model.
     - passing in the pipeline model and in the bench's review run
   * - S2
     - A descriptor walked from home entry H through the closed cellar entry
       E toward the live entry X. Between two of its chain steps the sweep
       rewrote H and pushed E on the free list, so the walk followed E into
       the free list, missed X and allocated a second entry for the exchange.
     - high
     - A sweep operation runs only while no descriptor is in the engine, the
       arbiter is held off until both of its writes are done, and each
       operation reads *P* again (:doc:`engine`, Sweep operations).
     - Testbench case with a sweep unlink while a descriptor walks a chain.
       Pipeline model.
     - passing in the pipeline model and in the bench's time-out run
   * - S3
     - Link 0 held two descriptors of exchange X stamped 100 and 117, and
       link 1 the closing response of X stamped 130. After popping 100, link 0
       needed at least 6 ``clk_core`` cycles to show 117, so 130 was served
       first and 117 opened a false exchange.
     - high
     - Each partition holds the next descriptor in a prefetch register and
       signals ``dq_more``, and the arbiter waits for a link that it popped
       with ``dq_more`` = 1 (:doc:`interface`, Handoff and Arbitration).
     - Testbench case on wire order while a link refills its head during the
       sweep backlog.
     - superseded by A2: the top now holds two slots a link, and the arbiter waits only after a take that empties a link with more to come; passing in the bench's review and random runs and in the exchange model
   * - S4
     - The originator sent SEQ_ID 0 with SEQ_CNT 0, and the responder replied
       with SEQ_ID 0 and SEQ_CNT 0. The reply was taken for the same sequence
       and flagged out of order.
     - medium
     - DIR is stored in C1, and a change of DIR or SEQ_ID starts a new
       sequence (:doc:`interface`, Exchanges step 3, and :doc:`engine`, Table
       entries).
     - Testbench case with both directions using one SEQ_ID.
     - passing in the bench's review run and the exchange model
   * - S5
     - The descriptor could not mark an ABTS frame (R_CTL 0x81) and had no bit
       to spare. Key 64, SEQ_ID 8, SEQ_CNT 16, length 10, timestamp 16 and hash
       8 take 122 bits, which left 6 for direction, first and last sequence,
       end of sequence, EOF type and CRC status, which needed 7.
     - high
     - The partition decodes ABTS, and one 3-bit frame kind replaces the
       separate EOF, CRC and end-of-sequence fields (:doc:`interface`, Frames
       and Descriptor).
     - Testbench case with an ABTS frame.
     - passing in the bench's review run
   * - A1
     - The top's strip carried 4 x 128 handoff data bits with their flags
       from the four north pin groups to the arbiter above the channel
       between partitions 1 and 2. Global routing overflowed 539 gcells
       there, and 1,450 once the top was repaired at global route, with
       handoff nets detoured across the partitions (runs/top-route.rst).
     - medium
     - The descriptor moves in two 64-bit beats on ``clk_port``, so 4 x 64
       data bits enter the strip (:doc:`interface`, Handoff). A congestion
       map by net group put the handoff at 6% of the repaired top's
       overflow and the export port, the register file and the clocks at
       the mouth of the export channel at most of the rest, which the
       floorplan now addresses.
     - Congestion map by net group (``scripts/congestion/run.sh``,
       runs/top-floorplan.rst). Bench, all runs.
     - closed: handoff halved and bench passing; the top's global route
       has no overflowed gcell and its routed top meets setup (+0.063 ns
       at slow) in release 1.0 (``cee56ab``, top-signoff-17,
       runs/top-route.rst)
   * - A2
     - With more than one descriptor queued on a link, the arbiter waited
       after each pop for that link to offer its next head, a round trip
       between ``clk_core`` and ``clk_port``, which gave one descriptor per
       9 ``clk_core`` cycles: the workload read 9.181 and 8.745 with bench
       seeds 4 and 6 against 8.5.
     - high
     - The top holds two slots a link, filled by credits that
       ``dq_pop_toggle`` returns, and the arbiter waits only after a take
       that empties a link with more to come, so a backlogged link is
       served back to back in order.
     - Exchange model with the credits, beats and slots, and its fault runs
       without the wait on a half-written descriptor and with one slot a
       link. Bench workload with seeds 4 and 6.
     - passing in the exchange model; workload 6.689, and 6.985 and 6.762
       with seeds 4 and 6 (by hand, on the bench's build)
   * - A3
     - With exchanges ending inside chains at line rate, the table lost
       capacity: an ended exchange stayed in its chain as a keyless link
       until a sweep operation removed it, and sweep operations ran only
       between descriptors. With 300 exchanges kept open by pairs of a
       closing and an opening frame on all four links, 349 new exchanges
       went untracked in 800 pairs; with ``CTRL.SWEEP_EN`` = 0 the lost
       entries never came back, and with a full table one closing exchange
       freed no entry for another hash in five of six cases.
     - high
     - Each home entry holds the head of its hash's chain apart from its
       own slot, so chains never share an entry. An ended exchange is
       unlinked at its predecessor and freed at once, each write carrying
       only its own field under the SRAM's bit mask, and the sweep only
       retires timed-out exchanges (:doc:`engine`, Table entries, Free
       entries and Sweep operations).
     - Bench capacity cases in the collide run: the turnover at line rate
       with SWEEP_EN 1 and 0 and with four-frame exchanges, and the full
       table with one exchange closed and another opened 12 to 400 words
       later. Pipeline model.
     - passing in the bench's collide run: after 800 pairs UNTRACKED 0,
       OPENED 1,100 and STATUS.OPEN 300 (also with four-frame exchanges),
       after 400 pairs with SWEEP_EN 0 UNTRACKED 0 and STATUS.OPEN 300, and
       in all six full-table cases the new exchange opened; on the engine
       before A3 the same cases gave UNTRACKED 349, 188 and 588, and five of
       six full-table cases failed; the pipeline model of the new table
       passes (:doc:`models`)
   * - T1
     - A read-modify-write took more than 5 cycles from address to
       write-back. An appending insert pushed the new entry and the tail's
       link together, and the link entered the port 6 cycles after its
       read. A keyless entry taken in place inside a chain was written
       3 *k* + 5 cycles after its read, *k* being the chain steps after it.
     - high
     - The tail's link is queued ahead of the new entry, which is written
       without a read, so it enters the port 5 cycles after its read. A new
       exchange takes a keyless entry in place only at the tail and leaves
       keyless entries inside a chain to the sweep.
     - Pipeline model check that every read-modify-write enters the port
       within 5 cycles of its read, and its fault run with the entry
       written first. The engine's assertion ``a_rmw_window`` checks the
       same bound in every bench run. A directed bench case in the review
       run: three new keys on one home entry back to back, each followed
       at once by a frame of it.
     - passing in the pipeline model and in all twelve bench runs; the
       model's fault run ends in the error, and with the entry pushed
       ahead of the tail's link the assertion fails eleven of the twelve
       runs (the bypass hides the fault at the ports, so the directed case
       alone does not catch it); both figures are from before A3, since
       which the tail's link carries only its own field and keyless
       entries no longer exist
   * - T2
     - The pipeline model did not follow the engine as specified: it took a
       descriptor only with room in the event register where stage D reads
       again, let a sweep operation start with the event register full,
       reused keyless entries inside a chain and spaced reads after an
       appending insert by one more cycle.
     - high
     - The model follows the RTL's rules, and the specification states
       them (:doc:`engine`, Pipeline and Sweep operations).
     - Pipeline model and its six fault runs.
     - passing (9,506,333 states); every fault run ends in an error; the
       model of the table since A3 passes too (7,710,902 states), and each
       of its 13 fault runs ends in an error
   * - T3
     - The text did not say that a home entry taken in place loses its mark
       in the vector of free home entries, so a later borrow could take it
       and overwrite a live key.
     - medium
     - A fault of the text only: the engine clears the mark of a home entry
       that it takes in place. :doc:`engine` now says so.
     - A directed bench case in the review run that fills the table (288
       open exchanges), takes a home entry in place and then borrows with
       the free list empty, twice, the second borrow back to back.
     - text corrected; passing. With the mark left set on an in-place
       take, the case fails (the borrow overwrote the live key).
   * - T4
     - The text gave the refill read of the free list "the next free port
       cycle", which would let a following hit wait 10 cycles.
     - medium
     - A fault of the text only: the refill read takes the port at the edge
       of the pop. :doc:`engine` now says so.
     - A directed bench case in the review run alternating appending
       inserts and hits back to back, with WAIT_CYCLES held to the
       specified service times.
     - text corrected; passing. With the refill read waiting for the next
       free port cycle, the case fails (435 cycles against 429 allowed).
   * - T5
     - The text on when a descriptor is first offered could be read as one
       cycle after its second beat is written, in which the arbiter's wait
       would end and a younger descriptor of another link could be served
       first.
     - low
     - A fault of the text only: a descriptor is offered from the edge
       that writes its second beat, the edge at which the half-written
       condition clears. :doc:`interface` now says so.
     - Exchange model.
     - text corrected
