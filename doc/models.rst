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
     - 7,710,902
     - 267 s on a loaded host, liveness proof included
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
queue and the history and takes each field (slot, link and head) from the
newest write that carries it. It then decides a hit, a chain step, an insert
or a miss. It completes only with the event register and the queue empty and
no refill pending, and reads its entry again otherwise.

Every write carries its fields, and the SRAM and the bypass merge them field
by field. The model contains the two-entry write-back queue, the two-entry
history, the free list head and second registers with the refill read, home
entries with their slot and HEAD, cellar entries, the home vector, the event
register, the table sweep after reset from an undefined table, and the sweep
operations. A descriptor walks from its home entry along HEAD, or along NEXT
when the home entry heads its own chain, and keeps the home entry's free slot
and HEAD and the predecessor of the probed entry. A new exchange takes its own
home entry, the free-list head or the lowest free home entry, and an ended
exchange is cleared, unlinked at its predecessor and freed. The sweep keeps
its home entry, *P* and the successor known from the last operation. A
descriptor's write drops the known successor, and a write to *P* starts the
walk of the chain again at its home entry. A descriptor is a frame or a close
of one key. A sweep read of a LIVE entry may find it older than ``TIMEOUT`` or
not, and the statistics engine may take the event register at any edge.

A descriptor is taken at the edge after the last stage D of the previous
descriptor or sweep operation. A sweep operation starts only when no
descriptor waits or is in the engine, the event register and the queue are
empty and no refill is pending, at the earliest at the edge after the last
stage D of the operation before.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - home entries
     - 2 (entries 0 and 1)
   * - cellar
     - 2 (entries 2 and 3)
   * - keys
     - 5, keys 0 to 2 hash to home entry 0 and keys 3 and 4 to home entry 1
   * - write-back queue, history
     - 2 each
   * - event register
     - 1

Five keys is the smallest number at which a home entry is taken by another
hash and a new exchange finds every entry in use.

An observer keeps the table as the writes issued so far leave it, and the
open keys. Each queued write to the entry that its stage D read counts the
edges since that read took the port. The checks are:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - each chain holds exactly the open exchanges of its hash, so chains are disjoint and every LIVE entry is reached from the HEAD of its own home entry
     - holds
   * - chains and the free list end, and an entry has one predecessor at most (a HEAD, the NEXT of an entry in use or on the free list, or the free-list head register)
     - holds
   * - an entry is free, on the free list or marked in the home vector, exactly when it holds no exchange
     - holds
   * - a new exchange is not opened only when every entry holds an exchange
     - holds
   * - a home entry whose slot holds an exchange of its own hash is the head of its chain
     - holds
   * - every read at stage D, the refill read included, sees each field of the latest write to its entry
     - holds
   * - a key is held once, a hit sees the state of the frame before it, an open key is always found and a key that is not open never is
     - holds
   * - the first write to the entry that a stage D has read enters the port at most 5 cycles after the read
     - holds
   * - the second register equals the head's NEXT when no refill is pending, and the SRAM holds every write once the queue is empty
     - holds
   * - a descriptor's stage D never finds a queued write or a pending refill, and a sweep read never takes a write from the history
     - holds
   * - a walk never reaches a free entry and ends within the table size, the sweep reads only LIVE entries of the chain that it walks, a *P* that it reads again still holds an exchange, the queue and the event register never overflow
     - holds
   * - the engine always gets back to idle (Rumur liveness)
     - holds

The covered cases include a frame whose read takes the previous frame's write
from the history (the back-to-back case), a descriptor read that takes a sweep
write from the history, a read that takes its fields from two writes, a walk
that goes on at HEAD past an exchange of another hash in the home entry, a hit
after two chain steps, an insert after a chain step and into an empty chain, a
new exchange that heads a chain in its own home entry, a home entry taken by
another hash, an exchange that ends in a home entry of another hash, unlinks
at HEAD and at the NEXT of a home entry, an exchange that is not opened, a
time-out, a sweep operation that starts at a known successor, a sweep walk
that starts again after a descriptor wrote *P*, a stage D that reads its
entry again, the refill read and a read-modify-write that enters the port 5
cycles after its read. Descriptors retire in service order because one
descriptor at a time is in the engine.

At this timing a descriptor's stage D always finds the queue empty, and a
sweep read finds neither queued writes nor the history, so the bypass takes
each field from one of the two history entries or from the SRAM. The RTL
makes the same choice one cycle early, in stage R, where the writes are still
in the queue and the port register (Write-back bypass in :doc:`engine`).

The RTL also ends the walk of a chain when *P*, read again, holds no
exchange. The model checks that this never happens, because a descriptor
that frees *P* writes it and so starts the walk again at the home entry.

Three measures keep the run below five minutes. Only the frames of key 0
change the state in their entry, and the other keys meet the same timing. The
NEXT that the RTL leaves in a home entry whose exchange has ended is cleared
in the model, which is sound because every step that follows a NEXT checks
that its entry holds an exchange. The arbiter raises its offer only while the
engine is idle, because an offer has no effect before, and the key and kind
of the descriptor are chosen when it is taken.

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
4. A write to the entry that stage D has read, queued behind the other write
   of its descriptor, enters the port 6 cycles after the read when the next
   descriptor's first read takes the cycle in between, beyond the 5 cycles of
   the specification. That write is queued first, and the other write, which
   needs no read, follows it (``READ_ENTRY_FIRST``).
5. The wait after an emptying take must also cover a first beat written
   without its second. The second beat of the last descriptor carries
   ``dq_more`` = 0 and reaches the capture bank a cycle before it is written,
   and a take in that cycle would otherwise not wait (``WAIT_PARTIAL``).

Decisions
---------

These points are left open by the specification and are fixed in the
models.

- A new exchange in its own home entry is written with two writes to that
  entry, HEAD and then the slot and link, as a new exchange elsewhere.
- A home entry whose exchange ends keeps its NEXT. No step reads it before
  the next exchange in the entry writes it.
- A close of a key that is not open, and a frame that opens and closes an
  exchange at once, write nothing to the table. The event of the second needs
  a statistics record that no open exchange uses, such as the entry an insert
  would take, which the model does not check.
- A free cellar entry links to the next free entry, and the last one has
  NEXT_VALID 0.
- The refill read takes the port at the edge of the pop.
- Every write of a descriptor drops the successor that the sweep knows, not
  only a write to the chain that it walks. An operation whose known successor
  is none moves to the next home entry without a read.
- A descriptor's first read may take the port at the edge after the last
  stage D of the previous descriptor or sweep operation, also after an insert
  or an unlink.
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
testbench case. In the pipeline cases, A, B and C (keys 0 to 2) share home
entry 0, D and E (keys 3 and 4) share home entry 1, and entries 2 and 3 form
the cellar. With four threads the first counterexample that a run reports
can change between runs, and the table gives those seen.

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
   * - pipeline-whole-bypass
     - ``FIELD_BYPASS`` 0
     - read misses an earlier write
   * - pipeline-stall-at-d
     - ``STALL_AT_D`` 1
     - read misses an earlier write
   * - pipeline-read-entry-second
     - ``READ_ENTRY_FIRST`` 0
     - read-modify-write enters the port more than 5 cycles after its read
   * - pipeline-no-arbiter-wait
     - ``ARBITER_WAITS`` 0
     - time-out with the event register full
   * - pipeline-sweep-in-walk
     - ``SWEEP_WAITS`` 0
     - time-out with the event register full
   * - pipeline-sweep-no-restart
     - ``SWEEP_RESTART`` 0
     - sweep leaves its chain
   * - pipeline-keyless-link
     - ``UNLINK_AT_END`` 0
     - each chain holds exactly the open exchanges of its hash
   * - pipeline-head-predecessor
     - ``SELF_HEAD_PREDECESSOR`` 0
     - an entry has one predecessor at most
   * - pipeline-no-head-write
     - ``HEAD_TO_HOME`` 0
     - an entry has one predecessor at most
   * - pipeline-push-without-link
     - ``PUSH_LINK`` 0
     - an entry is free exactly when it holds no exchange
   * - pipeline-self-at-tail
     - ``SELF_AT_HEAD`` 0
     - a home entry that holds an exchange of its own hash heads its chain
   * - pipeline-no-borrow
     - ``BORROW_HOMES`` 0
     - exchange untracked while an entry is free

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
  A frame of A opens A in the free home entry 0 with two writes, HEAD and
  then the entry. A second frame of A takes the port between the two, so its
  read samples entry 0 after the HEAD write and before the entry write. At
  stage D that write is in the history. Without the history, A is missed and
  would be opened a second time.

Whole-entry bypass
  A frame of A opens A in home entry 0, and a second frame of A takes the
  port while both writes are still queued. At its stage D both are in the
  history, the entry write the newer one. Taken whole, that write brings the
  slot and NEXT of entry 0 with HEAD_VALID 0. A frame of B read at this point
  would find the chain empty and write its own entry to HEAD, so that A could
  no longer be reached.

Stage D waiting for the event register
  A frame of A opens A in home entry 0 and its event fills the event
  register. A second frame of A takes the port while both writes are queued
  and samples entry 0 before they reach the SRAM. Stage D waits for the
  register, the writes leave the history, and stage D finds entry 0 free.
  The statistics engine has to be held back to keep the register full, so
  this is a case for a testbench of the engine alone, which must see the
  second frame hit A after its stage D has read entry 0 again.

Read entry written second
  A frame of A opens A in home entry 0. A frame of B walks entry 0 and
  appends B in entry 2, and a frame of A is taken at the edge after that
  stage D. With the new entry queued first, A's first read takes the fourth
  cycle, entry 2 the fifth and the NEXT of entry 0 the sixth after entry 0
  was read. Queued first, the NEXT of entry 0 enters the port 5 cycles after
  the read.

Arbiter not held off
  A opens in home entry 0. A sweep operation on home entry 0 reads its HEAD,
  and a second frame of A is taken before the operation's last stage D. The
  frame fills the event register, and the sweep then finds A older than
  ``TIMEOUT`` with no place for the time-out event.

Sweep operation beside a descriptor
  A frame of A is taken, and a sweep operation on home entry 0 starts at the
  next edge. The frame opens A in home entry 0 and fills the event register,
  and the sweep, which takes HEAD and then entry 0 through the bypass, finds
  A older than ``TIMEOUT`` with no place for the time-out event.

Sweep walk without the restart
  D opens in home entry 1, E is appended in entry 2 and D closes, so HEAD of
  home entry 1 points at entry 2. The sweep visits entry 2 and keeps it as
  *P*. E closes, entry 2 returns to the free list, and B and C open behind A
  in entries 2 and 3. Without the restart, the next operation reads entry 2
  again, finds B there and goes on to C in the chain of home entry 0, so the
  walk of home entry 1 leaves its chain. The RTL's check on a *P* without an
  exchange catches only a *P* that is still free.

Ended exchange left in its chain
  A opens in home entry 0 and closes. Without the unlink, HEAD still points
  at entry 0, which holds no exchange and is not free either.

HEAD taken as the predecessor
  A opens in home entry 0 and B is appended in entry 2. A close of B walks
  entries 0 and 2, and with HEAD taken as B's predecessor instead of the NEXT
  of entry 0, the unlink clears HEAD. Entry 2 goes on the free list while
  the NEXT of entry 0 still points at it, and A can no longer be reached from
  HEAD.

New exchange in its own home entry without HEAD
  A opens in home entry 0, B is appended in entry 2 and A closes, so HEAD
  points at entry 2. A opens again in its home entry with entry 2 as its
  NEXT, but HEAD is not written. The first probe still finds A, but the
  sweep starts at HEAD and never visits A, and a close of B unlinks B at
  HEAD and leaves the NEXT of entry 0 pointing at a free entry.

Push without the link
  A opens in home entry 0 and B is appended in entry 2, the head of the free
  list, which leaves entry 3 on the list. When B closes, entry 2 is cleared
  without a new NEXT and pushed, so the free list ends at entry 2 and
  entry 3 is lost.

New exchange in its own home entry at the tail
  A opens in home entry 0, B is appended in entry 2 and A closes, so HEAD
  points at entry 2. A opens again in its free home entry and is appended
  behind B. The first probe then hits A in entry 0, and a close of A would
  unlink it at HEAD, which points at B.

No home entry of another hash
  A, B and C open in home entry 0 and entries 2 and 3, and A closes. D opens
  in home entry 1, and E finds home entry 1 taken and the free list empty.
  Without a home entry of another hash, E is not opened although home
  entry 0 is free.

The passing configurations also give these testbench cases: the same
SEQ_ID sent from both directions, a sender reusing its SEQ_ID after
End_Sequence, SEQ_CNT wrapping in a sequence, an ABTS with responder frames
crossing it and its BA_ACC, an errored frame in the middle of a sequence, a
dropped End_Sequence frame, a time-out while a later frame of the
exchange is still in a partition, a backlogged link taken from its second
slot without a wait, and a take that empties a link's slots while its next
descriptor is on the beat bus.
