Context and statistics engines
==============================

The context engine tracks exchanges in a table of 512 entries and retires
one descriptor at a time. The statistics engine keeps a 128-bit record per
entry and hands ended records to the export buffer. This page fixes their
tables, pipelines and the rules that keep every read consistent with every
earlier write.

Table entries
-------------

An entry has one address in both table SRAMs. C0 holds the key and C1 the
state.

.. list-table::
   :header-rows: 1

   * - SRAM
     - Bits
     - Field
   * - C0
     - ``[63:40]``
     - ORIG_ID
   * - C0
     - ``[39:16]``
     - RESP_ID
   * - C0
     - ``[15:0]``
     - OX_ID
   * - C1
     - ``[63]``
     - KEY_VALID: the entry holds an open exchange
   * - C1
     - ``[62]``
     - NEXT_VALID: NEXT points to the next entry of a chain
   * - C1
     - ``[61]``
     - HEAD_VALID: HEAD points to the first entry of this home's chain
   * - C1
     - ``[60]``
     - PAIR: link pair of the exchange
   * - C1
     - ``[59]``
     - DIR: sender of the current sequence
   * - C1
     - ``[58]``
     - SEQ_OPEN: the current sequence has not ended
   * - C1
     - ``[57:50]``
     - SEQ_ID of the current sequence
   * - C1
     - ``[49:34]``
     - EXPECTED: next SEQ_CNT of the current sequence
   * - C1
     - ``[33:25]``
     - NEXT
   * - C1
     - ``[24:17]``
     - LAST_TICK: tick count of the last frame, modulo 256
   * - C1
     - ``[16:8]``
     - HEAD
   * - C1
     - ``[7:0]``
     - 0

Every entry has a slot for one exchange: its key in C0 and its state in C1,
with NEXT_VALID and NEXT linking it to the next entry of its chain. Entries 0
to 255 are home entries, addressed by the descriptor's HASH, and each also
holds the head of its hash's chain in HEAD_VALID and HEAD. Entries 256 to 511
form the cellar. The head of a home entry and the exchange in its slot are
independent, so a home entry's slot may hold an exchange of another chain.

A chain holds exactly the open exchanges of one hash, so chains never share
an entry, and every entry in a chain has one predecessor, its home entry's
HEAD or the NEXT of the entry before it. An entry is LIVE with KEY_VALID 1
and free otherwise. A home entry whose slot holds an exchange of its own hash
is the head of its chain, so the first probe finds that exchange.

A write carries one or more of three fields, each with its own bit mask at
the SRAM: the slot (C0 and the C1 bits other than the two below), the link
(NEXT_VALID and NEXT) and the head (HEAD_VALID and HEAD).

Free entries
~~~~~~~~~~~~

Free cellar entries form a free list linked through NEXT. Its head and the
entry after it are held in registers. A pop takes the head and moves the
second entry up. The refill read of the new head, for its NEXT, takes the
port at the edge of the pop, ahead of the next descriptor's first read, and
reaches stage D 3 cycles later, before that descriptor's first stage D. A
push writes the pushed entry's NEXT to the old head.

Free home entries are marked in a 256-bit vector. A new exchange takes the
slot of its own home entry when it is free, and becomes the head of its
chain, with the old HEAD as its NEXT. Otherwise it takes the free-list head,
or else the lowest marked home entry, and is appended at the tail of its
chain, or written to HEAD when the chain is empty. When none is free, all
512 entries hold open exchanges and the new exchange is not opened. An
exchange that is opened and ended by one frame takes no entry and writes
nothing. Its event carries the entry that it would have used.

An exchange that closes, aborts or times out leaves its chain at once: its
predecessor takes its NEXT_VALID and NEXT, and the entry goes on the free
list or, for a home entry, gets its vector bit. An entry is therefore free
exactly when it holds no exchange. A home entry loses its bit when a new
exchange takes it and gets it back when its exchange ends. The decision's
request is registered at its stage D edge and reaches the vector two edges
later, and the vector's lowest marked entry is registered, so the change
shows in the search at the fourth edge after stage D. The next descriptor's
first stage D starts at that edge at the earliest, since a descriptor is
taken at the edge after the previous one's stage D and reaches its own stage
D 3 cycles later.

Pipeline
--------

The table SRAMs are single-ported, so each cycle carries one read or one
write. A descriptor passes four stages:

A
  The port register at the SRAM pins is loaded with the probe address, the
  home entry first and then each chain pointer.
R
  The SRAMs read, and both outputs are registered at the macro pins. The
  probe address is compared with the pending writes, and the newest match
  is registered with its key compare.
D
  The registered match replaces the SRAM data. The engine then decides a
  hit, a chain step (which loads stage A again), an insert or a miss,
  checks SEQ_CNT, loads the write-back queue and sends the event to the
  statistics engine.
W
  The port register is loaded from the write-back queue in a cycle in
  which no read needs the port.

The first probe reads the home entry. On a miss there the walk goes on at
HEAD, or at NEXT when the home entry is the head of its own chain, and then
along NEXT. A first-probe hit retires in 4 ``clk_core`` cycles and each
chain step adds 3. Each descriptor places at most two writes in the empty
write-back queue in one cycle, so an insert also retires in 4 cycles. The
read-modify-writes are a hit's update of its entry and the clearing of an
entry whose exchange ends. Each goes first and enters the port register at
most 5 cycles after its read: stage D pushes it 3 cycles after the read, and
the next descriptor's first read can take the fourth. The other writes carry
only the field that they change and need no read: the link at the tail or at
an ended exchange's predecessor, a HEAD, and a new exchange's entry, which is
placed after its link.

Stage D completes only when the event register and the write-back queue are
empty and no free-list refill is pending. Otherwise it reads the probe
entry again, which costs 3 cycles, because data held at D would miss the
writes that leave the history meanwhile. The queue and the refill are always
done by the next descriptor's first stage D, so only a full event register
makes stage D read again.

The event register's fields load at every stage D while the register is
empty, and only its valid flag follows the decision of stage D. The fields
that the hit decides, the entry and the sequence check's results, are
loaded as they are after a hit and after a miss, with a copy of the hit
that chooses between them at the register's output. The fields are read
only while the flag is set.

The write-back queue's two slots likewise load at every stage D while the
queue is empty, and only its valid flags follow the decision. Each slot
keeps its write's address, fields and LINK data after a hit and after a
miss, and a copy of the hit loaded with them chooses at the slots' output.
The rest of each write is written by one version only: the first write's
SLOT comes from a hit and its HEAD from a miss, the second write's SLOT from
a miss and its HEAD from a hit. The key compare, which ends last in stage D,
thus drives the valid flags and these copies, the stage A and free-list
control, and the home vector's request register, but no data.

Write-back bypass
~~~~~~~~~~~~~~~~~

The write-back queue holds two writes. A read that took the port at edge
*t* sampled the SRAM at *t* + 1, so it misses every write that entered the
port register at *t* + 1 or *t* + 2, after it had left the queue. The
engine therefore keeps each write for two cycles after it leaves the queue,
in a history of two entries. For each field, the newest of the two queued
writes and the two history entries that matches the probe address and
carries that field replaces the SRAM data in stage D, in the order: younger
queue entry, older queue entry, newer history entry, older history entry.
This covers the case in which two frames of one exchange arrive back to back
and the first one's write reaches the SRAM after the second one's read.

The compare is made one cycle early, in stage R, so that stage D starts
from registers. In stage R the older history entry is empty, because the
port carried the read one cycle earlier, and no write is pushed while a
read is in flight. The writes that stage D will see are therefore the two
queued writes and the newer history entry of stage R, in the same order,
whether or not a write leaves the queue at the next edge. Stage R compares
the probe address with these three and registers, for each field, the data
of the newest match that carries it, and for the slot its compare of the key
and link pair against the descriptor. Stage D then selects, field by field,
the registered match or the SRAM output, and the hit is either the
registered compare or the compare of the SRAM output.

Table sweep
~~~~~~~~~~~

After every ``rst_n`` the engine writes all 512 entries before it takes a
descriptor: every slot free, every HEAD_VALID 0, cellar entry *i* linked to
*i* + 1 (511 ends the list), the free list head at 256 and its second entry
257, and every bit of the home vector set. The first descriptor is taken one
cycle after both this sweep and the statistics clear have ended.

Sweep operations
~~~~~~~~~~~~~~~~

While ``CTRL.SWEEP_EN`` is 1 and no descriptor waits, the engine walks
every chain, from home entries 0 to 255 and back to 0, to retire timed-out
exchanges. Each step is one operation on the successor *N* of the current
predecessor *P*, which is the home entry's HEAD at the start of a chain and
then the last entry visited. An operation starts only when no descriptor is
in the engine, and the arbiter is held off from its first read until its
writes are in the write-back queue, where the bypass covers them, so a
descriptor never meets a half-done operation.

An operation reads *N* and, when *N* is LIVE and older than ``TIMEOUT``
ticks, clears it, unlinks it at *P* and frees it (two writes), and sends a
time-out event with its key to the statistics engine. The walk then stays
on *P*. Otherwise *N* becomes the predecessor. At the end of a chain the
walk goes to the next home entry.

*N* is known from the last operation, unless a descriptor has written the
table since. Then the operation reads *P* first, and when that descriptor
wrote *P* itself, the walk of the chain starts again at its home entry,
because *P* may have left the chain. With the engine idle, a round over a
full table takes 512 reads of entries and 256 of home entries.

Statistics engine
-----------------

The statistics engine runs on ``clk_stat``. Events from the context engine
pass through a four-entry FIFO written on ``clk_core`` and read on
``clk_stat``. While it is full the event register stays loaded, so
stage D reads its entry again instead of waiting (see Pipeline), and no
sweep operation starts. Each
event carries the entry, the first-frame flag, the end kind, LENGTH,
TIMESTAMP, the lost count, the out-of-order and errored flags, the new
sequence flag, and the key and pair when the exchange ends.

The record of the entry is read on the read ports of S0 to S3, updated and
written on the write ports, one event a cycle. An event whose entry is the
one that the previous event writes in this cycle takes that write's data
through the bypass. The first event of an exchange overwrites its record
instead of adding to it. After every ``rst_n`` all 512 records are cleared
(512 ``clk_stat`` cycles) before ``STATUS.INIT_DONE`` rises. An event that
ends an exchange sends the updated record and its key to the export
buffer, or drops it when the buffer is full.

Throughput
----------

Minimum-size frames have 9 words and 6 idles, 15 words of 18.823 ns, so
each link delivers a frame every 282 ns, and four links one every 70.6 ns,
which is 8.47 ``clk_core`` cycles. First-probe hits and inserts retire one
every 4 cycles, and a chain of *k* steps one every 4 + 3 *k*.
With 256 open exchanges spread over 256 home entries, the mean chain walk
stays below one step, so the engine keeps up with the links with room for
sweep operations in its idle cycles. The statistics engine takes one event
every ``clk_stat`` cycle (4 ``clk_core`` cycles), and the export port one
record every 16 ``clk_core`` cycles.
