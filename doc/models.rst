Protocol models
===============

Two Murphi models check the exchange tracking rules and the context engine
pipeline before the RTL is written. ``model/exchange.m`` holds the frames of
both directions of one tapped link pair, the partitions' handoff with its
credits, beats and slots, the arbiter and the tracking steps. ``model/pipeline.m`` holds the context engine cycle by
cycle with every table at its smallest size. Both are checked with Rumur, and
a frame or state that a model does not expect is an error.

Running the models
------------------

``make model`` generates each verifier with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it with 4 threads. A model passes only when its
verifier reports no error. Rumur counts a cover statement that is never hit as
an error, so every covered case below is reached. ``make -C model faults``
runs the fault configurations, each of which must end in a counterexample.
Outputs are written to ``build/model``. Rumur comes from the Debian package
``rumur`` (2025.02.02). Its deadlock detection is off, because the clock edge
rule of the pipeline model is always enabled, and getting back to idle is
checked as a liveness property instead.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Run time
     - Result
   * - exchange
     - 25,488,282
     - 240 s
     - no error
   * - pipeline
     - 9,506,333
     - 284 s on a loaded host, liveness proof included
     - no error

Exchange model
--------------

The originator sends on link 0 and the responder on link 1. The senders
follow the sequence rules: the holder of the sequence initiative sends a
sequence, its End_Sequence frame keeps the initiative or passes it, and the
last sequence carries Last_Sequence. The originator may send an ABTS at any
time. The responder goes on with its open sequence until the ABTS reaches it,
then answers with a BA_ACC, which carries End_Sequence and Last_Sequence.
When an exchange ends, the same key opens a second round.

Time is counted in EOF windows, with one EOF per link in a window. A
descriptor reaches the top's slots within SPREAD windows of its EOF unless
its link holds no credit, and a frame that answers another ends GAP windows
or more after it. Each partition keeps its descriptors in order and sends
the oldest one as soon as it holds a credit, at any point of the window. The
beats are two steps, the first and second beats sent with ``dq_more`` as the
second carries it, then the second beat written into the slot, so that the
top can take a descriptor in between. ``dq_more`` rises at the EOF. The top
keeps TOP_SLOTS slots per link and returns the credit at the take. The
arbiter serves the oldest head slot and waits after a take that empties a
link's slots while that link's ``dq_more`` or first beat shows more to come.
It may also leave heads waiting for any number of windows, as when the engine
is busy with the other pair. The tracker applies steps 1 to 5 of the
Exchanges section, and the table sweep may retire the exchange at any time
when no descriptor waits.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - exchanges
     - one key, two rounds
   * - sequences per round
     - 2, SEQ_ID 0 or 1 at the sender's choice
   * - frames per sequence
     - 1 to 3
   * - SEQ_CNT
     - modulo 4, starting at 0 or 3
   * - descriptors between EOF and engine
     - 3 on link 0, 2 on link 1
   * - slots at the top
     - 2 per link (TOP_SLOTS)
   * - SPREAD, GAP
     - 1 and 2 windows
   * - faults
     - one frame per run dropped or errored (kind CRC)
   * - table
     - full or not, chosen at each opening frame

Each descriptor carries the sender's role for the frame: the first frame of
the exchange, the first frame of a later sequence, a continued frame, the
ABTS or the BA_ACC. The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - the tracker takes the step that the role calls for (open, new sequence, in-order continuation, abort) while no fault, time-out, untracked frame or ABTS has touched the round
     - holds
   * - after such a frame the tracker's open state, sender, SEQ_ID, expected count and sequence end equal the sender's
     - holds
   * - at rest, the exchange is open in the tracker exactly while it is open at the senders
     - holds
   * - a frame that follows a dropped or errored frame of its own sequence is counted in LOST
     - holds
   * - no exchange is left open after its BA_ACC
     - holds
   * - credits, slots and the beat in flight add up to TOP_SLOTS, so no slot is written twice
     - holds
   * - a wait always ends, because ``dq_more`` or a first beat stands for a descriptor on its way
     - holds

Both directions using the same SEQ_ID, a sender reusing its SEQ_ID after
End_Sequence and SEQ_CNT wrapping in a sequence all start or continue
sequences without an out-of-order count. A frame after a time-out, after an
untracked frame or after a crossing ABTS opens the exchange again, and the
tracker's view agrees with the sender's from that frame on.

The model leaves out the length of ``TIMEOUT`` (a time-out may fall at any
moment when no descriptor waits), the crossing delay of ``dq_pop_toggle`` (the
credit returns at the take, and the first beat may still come at any later
point of the window), the two cycles between a descriptor's EOF and its
``dq_more`` at the top (a descriptor offered in that gap ended earlier, so it
is older), a third descriptor on link 1, which halves the run time, a second exchange (the tracker keeps keys
apart, and the table is either full or not), ABTS from the responder and
sequence-level recovery, overlapping sequences of one exchange, the other
link pair, the wrap of the 16-bit timestamps, and the kinds ABORTED and
INVALID, which step 1 handles like CRC.

Pipeline model
--------------

One rule firing is one ``clk_core`` edge. The port register, the SRAM output
and the output register at the macro pins carry each read through stages A, R
and D. The port takes a chain step or a read again first, then the refill
read at the edge of its pop, then a descriptor's first read, then a sweep
read, then the write-back queue. Stage D compares the probe address with the
queue and the history, newest match first, and then decides a hit, a chain
step, an insert or a miss. It completes only with the event register and the
queue empty and no refill pending, and reads its entry again otherwise. The
model contains the two-entry write-back queue, the two-entry history, the free
list head and second registers with the refill read, home, cellar and
borrowed entries, the home vector, empty links, the event register, the table
sweep after reset from an undefined table, and sweep operations 1 to 5 with
the second read of *P* and the walk position kept between operations. A
descriptor is a frame or a close of one key. A sweep read of a LIVE entry may
find it older than ``TIMEOUT`` or not, and the statistics engine may take the
event register at any edge.

A descriptor is taken at the edge after the last stage D of the previous
descriptor or sweep operation. A sweep operation starts only when no
descriptor waits or is in the engine, the event register and the queue are
empty and no refill is pending. An operation without writes starts the next
one at its own last stage D when these still hold.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - home entries
     - 2 (entries 0 and 1)
   * - cellar
     - 2 (entries 2 and 3)
   * - keys
     - 3, keys 0 and 1 hash to home entry 0 and key 2 to home entry 1
   * - write-back queue, history
     - 2 each
   * - event register
     - 1

An observer keeps the table as the writes issued so far leave it, and the
open keys. Each queued write of a read-modify-write counts the edges since
its read took the port. The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - every entry is on the free list, in a chain, or an EMPTY home entry, exactly one of them
     - holds
   * - chains and the free list end, free entries lie in the cellar without a key, an entry has one predecessor at most, a linked home entry is BORROWED, a marked home entry is EMPTY
     - holds
   * - every read at stage D, the refill read included, sees the latest write
     - holds
   * - a key is held once and reached from its home entry, a hit sees the state of the frame before it, an open key is always found and a key that is not open never is
     - holds
   * - every read-modify-write enters the port at most 5 cycles after its read
     - holds
   * - the second register equals the head's NEXT when no refill is pending, and the SRAM holds every write once the queue is empty
     - holds
   * - a descriptor's stage D never finds a queued write or a pending refill, and a sweep read never takes a write from the history
     - holds
   * - a walk never reaches a free entry and ends within the table size, *P* is unchanged at its second read, the queue and the event register never overflow, each descriptor sends one event
     - holds
   * - the engine always gets back to idle (Rumur liveness)
     - holds

The covered cases include a frame whose read takes the previous frame's write
from the history (the back-to-back case), a descriptor read that takes a sweep
write from the history, a sweep unlink while a descriptor waits at the
arbiter, a borrowed home entry and its return, two chains sharing a tail, a
hit after two chain steps, an insert after a chain step, an insert in place
at the tail of a chain and in a cellar entry, a tail link that enters the
port 5 cycles after its read, an exchange that is not opened, a time-out, a
stage D that reads its entry again and the refill read. Descriptors retire in
service order because one descriptor at a time is in the engine.

At this timing the queue is empty whenever a descriptor's stage D decides,
so the bypass takes its data from one of the two history entries or from
the SRAM. A copy of the model with a cover on each of the three sources
reaches both history entries and never a queued write (9,622,757 states).
The RTL makes the same choice one cycle early, in stage R, where the writes
are still in the queue and the port register (Write-back bypass in
:doc:`engine`).

The model leaves out the LAST_TICK arithmetic, PAIR in the key compare,
errored descriptors and ABTS (the first writes nothing, the second writes as
a close), changes of ``CTRL.SWEEP_EN`` at run time, ``rst_n`` during traffic,
the statistics engine beyond the event register, and the one-cycle delay of
the home vector (the RTL applies an update a cycle after stage D and
registers the lowest marked entry, which the next descriptor's stage D, 4
cycles later at the earliest, always sees).

Findings
--------

The following rules of the specification are wrong or incomplete. The
models run with the rule given here, and the fault configurations show the
rule as written.

1. ``dq_more`` must rise when a descriptor enters the queue, not only with a
   beat. A descriptor that waits for a credit behind two descriptors in the
   slots is otherwise not announced, and the arbiter does not wait after the
   take that empties the slots (``LIVE_MORE``).
2. The order of a frame and its reply is kept only when the reply's EOF
   follows by more than the spread of the EOF-to-offer latency of the
   partitions (GAP above SPREAD). The model lets the latency vary by a
   window. In the RTL it is fixed at 7 ``clk_port`` cycles while a credit is
   held, and a reply ends at least 10.2 ``clk_port`` cycles after the frame
   that it answers (Arbitration in the interface specification), so the
   case stays as a check that the model promises no order below its spread
   (``GAP``).
3. Stage D must not wait with a read in hand. While it waits for the event
   register, the earlier write leaves the history and the read uses stale
   data. Stage D reads its entry again instead, and no sweep operation
   starts while the event register is full (``STALL_AT_D``).
4. A tail link queued behind the new entry enters the port 6 cycles after
   the tail's read, when the next descriptor's first read takes the cycle in
   between, beyond the 5 cycles of the specification. The link is queued
   first, and the new entry, written without a read, follows it
   (``LINK_FIRST``).
5. The wait after an emptying take must also cover a first beat written
   without its second. The second beat of the last descriptor carries
   ``dq_more`` = 0 and reaches the capture bank a cycle before it is written,
   and a take in that cycle would otherwise not wait (``WAIT_PARTIAL``).

Decisions
---------

These points are left open by the specification and are fixed in the
models.

- A new key is written into the tail of its walk when the tail has no key,
  keeping BORROWED and clearing the vector bit of a home entry. Otherwise a
  popped cellar entry, or the lowest marked home entry with BORROWED set, is
  appended at the tail with two writes. Keyless entries inside a chain are
  left to the sweep, because a write to one of them after the rest of the
  walk comes 3 cycles later for every further chain step.
- A close of a key that is not open, and a frame that opens and closes an
  exchange at once, write nothing to the table. The event of the second needs
  a statistics record that no open exchange uses, such as the entry an insert
  would take, which the model does not check.
- A free cellar entry is an empty link to the next free entry, the last one
  has NEXT_VALID 0, and a pushed entry has BORROWED 0.
- The refill read takes the port at the edge of the pop.
- Sweep operations are tried in the order 1 to 5. Operation 1 decides on *P*
  alone and sets the vector bit of a home entry that it leaves EMPTY,
  operation 3 leaves the walk on *P*, and operation 4 moves it to the next
  home entry.
- A descriptor's first read may take the port at the edge after the last
  stage D of the previous descriptor or sweep operation, also after an insert
  that appends.
- The arbiter is held off until the last stage D of a sweep operation, when
  its writes are in the queue.
- The BA_ACC of an aborted exchange opens and closes an exchange of one
  frame, which is exported as a record of its own. Responder frames that
  cross the ABTS on the wire open an exchange that the BA_ACC closes.
- An errored frame in the middle of a sequence is counted in ERRORED, and
  the next frame of the sequence is then counted once in LOST, because step 1
  leaves the expected count unchanged.
- A dropped End_Sequence frame is not counted. The next sequence starts by
  step 3 with nothing recorded.

Counterexamples
---------------

Each fault configuration and its first counterexample, written as a
testbench case. Keys A and B share home entry 0. With four threads the first
counterexample that a run reports can change between runs, and the table
gives those seen.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - First error
   * - exchange-stale-more
     - ``LIVE_MORE`` 0
     - new sequence of an exchange that is not open
   * - exchange-no-wait
     - ``ARB_WAIT`` 0
     - new sequence of an exchange that is not open, or ABTS of an exchange
       that is not open
   * - exchange-no-partial
     - ``WAIT_PARTIAL`` 0
     - new sequence of an exchange that is not open, or continued sequence not
       in order
   * - exchange-one-slot
     - ``TOP_SLOTS`` 1
     - covers "take with a second slot filled behind it" and "wait on a first
       beat alone" not hit
   * - exchange-short-reply
     - ``GAP`` 1
     - new sequence of an exchange that is not open
   * - pipeline-no-history
     - ``HISTORY`` 0, ``SWEEP_EN`` 0
     - read misses an earlier write
   * - pipeline-stall-at-d
     - ``STALL_AT_D`` 1
     - read misses an earlier write
   * - pipeline-sweep-in-walk
     - ``SWEEP_WAITS`` 0, ``QUEUE_DEPTH`` 4
     - time-out with the event register full
   * - pipeline-sweep-in-walk-queue
     - ``SWEEP_WAITS`` 0
     - time-out with the event register full
   * - pipeline-no-arbiter-wait
     - ``ARBITER_WAITS`` 0
     - read-modify-write enters the port more than 5 cycles after its read
   * - pipeline-entry-first
     - ``LINK_FIRST`` 0
     - read-modify-write enters the port more than 5 cycles after its read

Stale ``dq_more``
  Link 0 carries a two-frame exchange, and both descriptors sit in link 0's
  slots. The command of the next round, which passes the initiative, ends on
  link 0 and waits in the partition without a credit, and its reply ends two
  windows later on link 1 and reaches its slot. The arbiter takes both
  descriptors of the first round, and the second take empties the slots
  while ``dq_more`` is still 0, so the reply is served before the command and
  counts as a new sequence of an exchange that is not open.

No wait after an emptying take
  The same backlog with ``dq_more`` = 1 and no wait: link 0's third
  descriptor, an ABTS, has its first beats sent when the second take empties
  the slots, the BA_ACC on link 1 is served first and closes the exchange, and
  the ABTS finds no open exchange.

First beat without its second
  Link 0's third descriptor, the last frame of a sequence, waits for a credit
  behind two descriptors in the slots. After the first take its beats are
  sent, and the second take falls after its second beat, which carries
  ``dq_more`` = 0, and before that beat is written. Without the first beat in
  the wait, the reply on link 1 is served first and the last frame of the
  sequence comes out of order.

One slot
  With one slot per link every take of a backlogged link empties its slots
  and waits, and no take ever has a second descriptor behind it, so the cover
  of back-to-back service is never reached. A take can never find a first
  beat either, because with one credit the beat bus is busy only while the
  slot is empty.

Short reply
  A one-frame command on link 0 is not yet offered when its reply ends one
  window later on link 1 and is offered at once. The reply opens the
  exchange and the command counts as a second sequence. The RTL has no such
  spread (Arbitration in the interface specification).

Back-to-back frames without the history
  A frame of A opens A in the EMPTY home entry 0. A second frame of A takes
  the port at the edge after the first one's stage D, so its read samples
  entry 0 one cycle before the opening write reaches the SRAM. At stage D
  that write is in the history. Without the history, A is missed and would
  be inserted a second time.

Stage D waiting for the event register
  A frame of A opens A in home entry 0 and its event fills the event
  register. A second frame of A takes the port at the next edge and samples
  entry 0 before the opening write reaches the SRAM. Stage D waits for the
  register, the write leaves the history, and stage D finds entry 0 EMPTY.
  The statistics engine has to be held back to keep the register full, so
  this is a case for a testbench of the engine alone, which must see the
  second frame hit A after its stage D has read entry 0 again.

Tail link behind the new entry
  A frame of A opens A in home entry 0. A frame of B (home entry 0) walks
  entry 0 and appends B in entry 2, and a frame of A is taken at the edge
  after that stage D. With the new entry queued first, A's first read takes
  the fourth cycle, entry 2 the fifth and the link in entry 0 the sixth
  after entry 0 was read. Queued first, the link enters the port 5 cycles
  after the read.

Sweep operation beside a descriptor
  With ``SWEEP_WAITS`` 0 the sweep reads home entry 0 while a frame that
  opens A there is in the engine. The frame's event fills the event
  register, and the sweep then finds A older than ``TIMEOUT`` with no place
  for the time-out event. The cases below are the ones that the hold-off
  rules exclude beyond this.

Sweep operation during a chain walk
  Home entry 0 has no key and links to entry 2 (B), which links to the empty
  link in entry 3. A close of B reads entry 0, and before it reads entry 2 the
  sweep starts an operation on *P* = 2 and reads entries 2 and 3. The close
  writes entry 2 without its key, and the sweep then unlinks entry 3 and
  writes entry 2 from its own read, with B's key, so B stays in the table
  after its close. With the two-entry queue, the first error is instead an insert
  and an unlink decided in consecutive cycles, which need four queue places.

Sweep unlink between chain steps
  Home entry 0 has no key and links to entry 2 (A), which links to entry 3,
  the empty link left by B's close. A new frame of B walks entries 0, 2 and
  3. Between its stage D on entry 2 and its stage D on entry 3, the sweep
  unlinks entry 3 and pushes it on the free list, so the walk reaches the
  head of the free list. This trace comes from the pipeline-sweep-in-walk
  configuration in a copy without the two checks that stop it earlier, where
  it ends at "chain walk reaches a free entry".

Arbiter not held off
  Home entry 0 links to entry 2, and the sweep reads both for an operation
  on *P* = 0. A frame that stops at entry 0 is taken before the operation's
  last stage D. Its write of entry 0 is held in the queue by the next
  descriptor's first read and then by the sweep's second read of entry 0,
  and enters the port 6 cycles after its read. A close of the key in
  entry 0 at that point would be undone by the sweep's write of entry 0
  from its own read.

The passing configurations also give these testbench cases: the same
SEQ_ID sent from both directions, a sender reusing its SEQ_ID after
End_Sequence, SEQ_CNT wrapping in a sequence, an ABTS with responder frames
crossing it and its BA_ACC, an errored frame in the middle of a sequence, a
dropped End_Sequence frame, a time-out while a later frame of the
exchange is still in a partition, a backlogged link taken from its second
slot without a wait, and a take that empties a link's slots while its next
descriptor is on the beat bus.
