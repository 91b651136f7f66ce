-- exchange and sequence tracking on one tapped link pair

const
  ROUNDS: 2;
  SEQS: 2;
  FRAMES: 3;
  CNT_MOD: 4;
  SEQID_MOD: 2;
  -- descriptors of link 0 between its EOF and the engine (link 1 holds one
  -- fewer), and the top's slots of each link
  DESCS: 3;
  TOP_SLOTS: 2;
  FAULTS: 1;

  -- time in EOF windows
  SPREAD: 1;
  GAP: 2;

  -- 1 raises dq_more when a descriptor enters the queue, 0 only with a beat
  LIVE_MORE: 1;
  -- 1 makes the arbiter wait after a take that empties a link's slots
  ARB_WAIT: 1;
  -- 1 makes that wait also cover a first beat written without its second
  WAIT_PARTIAL: 1;

type
  link_t: 0..1;
  dir_t: 0..1;
  round_t: 0..ROUNDS-1;
  cnt_t: 0..CNT_MOD-1;
  seqid_t: 0..SEQID_MOD-1;
  stamp_t: 0..2*DESCS+1;
  wait_t: 0..GAP;
  kind_t: enum { KIND_DATA, KIND_END, KIND_ABTS, KIND_CRC };
  role_t: enum { OPEN, NEWSEQ, CONT, ABORT, ANSWER };
  phase_t: enum { IDLE, ACTIVE, ABORTING, FINISHED };
  fate_t: enum { DELIVERED, DROPPED, ERRORED };
  hold_t: enum { NONE, HOLD0, HOLD1 };
  -- why the tracker's view of a round may differ from the senders'
  taint_t: enum { CLEAN, AFTER_ABORT, AFTER_TIMEOUT, AFTER_UNTRACKED };

  desc_t: record
    dir: dir_t;
    seq_id: seqid_t;
    cnt: cnt_t;
    kind: kind_t;
    last: boolean;
    stamp: stamp_t;
    age: 0..SPREAD;
    -- observer fields
    round: round_t;
    role: role_t;
    lost: boolean;
    clean: boolean;
  end;

  -- desc[0 .. top-1] stand in the top's slots and the rest in the partition.
  -- While beat is set, the first beat of desc[top] is in its slot and the
  -- second is captured and not yet written.
  link_state_t: record
    count: 0..DESCS;
    desc: array [0..DESCS-1] of desc_t;
    top: 0..TOP_SLOTS;
    beat: boolean;
    credits: 0..TOP_SLOTS;
    more: boolean;
    busy: boolean;
  end;

  sender_t: record
    phase: phase_t;
    round: round_t;
    holder: dir_t;
    inside: boolean;
    seq_id: seqid_t;
    cnt: cnt_t;
    frames: 0..FRAMES;
    seqs: 0..SEQS;
    wait: wait_t;
    lost: boolean;
  end;

  entry_t: record
    open: boolean;
    dir: dir_t;
    seq_id: seqid_t;
    seq_open: boolean;
    expected: cnt_t;
    round: round_t;
  end;

var
  link: array [link_t] of link_state_t;
  sender: sender_t;
  entry: entry_t;
  hold: hold_t;
  clock_stamp: stamp_t;
  clock_used: boolean;
  faults: 0..FAULTS;
  tainted: array [round_t] of taint_t;

function room(l: link_t): boolean;
begin
  return link[l].count < ((l = 0) ? DESCS : DESCS - 1);
end;

function in_flight(): boolean;
begin
  return link[0].count > 0 | link[1].count > 0;
end;

-- the captured dq_more, or a first beat written without its second
function pending(l: link_t): boolean;
begin
  return link[l].more | (WAIT_PARTIAL = 1 & link[l].beat);
end;

function held(): boolean;
begin
  return (hold = HOLD0 & link[0].top = 0 & pending(0))
       | (hold = HOLD1 & link[1].top = 0 & pending(1));
end;

-- the wait ends once the link offers again or holds nothing more
procedure release();
begin
  if (hold = HOLD0 & (link[0].top > 0 | !pending(0)))
   | (hold = HOLD1 & (link[1].top > 0 | !pending(1))) then
    hold := NONE;
  end;
end;

function ahead(cnt: cnt_t; expected: cnt_t): boolean;
var d: cnt_t;
begin
  d := (cnt + CNT_MOD - expected) % CNT_MOD;
  return d >= 1 & d < CNT_MOD / 2;
end;

procedure close_entry();
begin
  entry.open := false;
  undefine entry.dir;
  undefine entry.seq_id;
  undefine entry.seq_open;
  undefine entry.expected;
  undefine entry.round;
end;

-- stamps are kept as the order of their EOF windows
procedure renormalize();
var low: stamp_t;
begin
  if in_flight() then
    low := 2*DESCS+1;
    for l: link_t do
      for i := 0 to DESCS-1 do
        if i < link[l].count & link[l].desc[i].stamp < low then
          low := link[l].desc[i].stamp;
        end;
      end;
    end;
    for l: link_t do
      for i := 0 to DESCS-1 do
        if i < link[l].count then
          link[l].desc[i].stamp := link[l].desc[i].stamp - low;
        end;
      end;
    end;
    clock_stamp := clock_stamp - low;
  else
    clock_stamp := 0;
    clock_used := false;
  end;
end;

-- a frame at its EOF; the originator sends on link 0, the responder on link 1
procedure send(d: dir_t; seq_id: seqid_t; cnt: cnt_t; kind: kind_t;
               last: boolean; role: role_t; fate: fate_t);
var n: 0..DESCS;
begin
  link[d].busy := true;
  if fate != DROPPED then
    n := link[d].count;
    link[d].desc[n].dir := d;
    link[d].desc[n].seq_id := seq_id;
    link[d].desc[n].cnt := cnt;
    link[d].desc[n].kind := (fate = ERRORED) ? KIND_CRC : kind;
    link[d].desc[n].last := last;
    link[d].desc[n].stamp := clock_stamp;
    link[d].desc[n].age := 0;
    link[d].desc[n].round := sender.round;
    link[d].desc[n].role := role;
    link[d].desc[n].lost := sender.lost;
    link[d].desc[n].clean := faults = 0 & fate = DELIVERED;
    link[d].count := n + 1;
    clock_used := true;
    if LIVE_MORE = 1 then
      link[d].more := true;
    end;
  end;
  if fate != DELIVERED then
    faults := faults + 1;
  end;
  sender.lost := fate != DELIVERED & kind = KIND_DATA;
end;

procedure leave_sequence();
begin
  sender.inside := false;
  undefine sender.seq_id;
  undefine sender.cnt;
  sender.frames := 0;
  sender.lost := false;
end;

procedure end_round(closer: dir_t);
begin
  leave_sequence();
  sender.seqs := 0;
  sender.holder := 0;
  if sender.round = ROUNDS-1 then
    sender.phase := FINISHED;
    sender.wait := 0;
  else
    sender.phase := IDLE;
    sender.round := sender.round + 1;
    -- the originator has to receive the closing frame first
    sender.wait := (closer = 1) ? GAP : 0;
  end;
end;

procedure end_frame(d: dir_t; ends: boolean; last: boolean; pass: boolean);
begin
  if last then
    end_round(d);
  elsif ends then
    leave_sequence();
    if pass then
      sender.holder := 1 - d;
      sender.wait := GAP;
    end;
  end;
end;

-- tracker step of a served descriptor
procedure track(d: desc_t; full: boolean);
var was_open: boolean;
    same_round: boolean;
    step: 1..5;
    in_order: boolean;
    lost: boolean;
    checked: boolean;
    tainted_before: taint_t;
begin
  was_open := entry.open;
  same_round := was_open & entry.round = d.round;
  in_order := false;
  lost := false;
  tainted_before := tainted[d.round];
  checked := d.clean & tainted_before = CLEAN;

  if d.kind = KIND_CRC then
    step := 1;
  elsif !was_open then
    step := 2;
    if full then
      tainted[d.round] := AFTER_UNTRACKED;
      cover "exchange not tracked" checked;
    else
      entry.open := true;
      entry.dir := d.dir;
      entry.seq_id := d.seq_id;
      entry.seq_open := true;
      entry.expected := (d.cnt + 1) % CNT_MOD;
      entry.round := d.round;
    end;
  elsif d.kind = KIND_ABTS then
    step := 5;
  elsif entry.dir != d.dir | entry.seq_id != d.seq_id | !entry.seq_open then
    step := 3;
    if checked & entry.seq_id = d.seq_id then
      cover "same SEQ_ID from both directions" entry.dir != d.dir;
      cover "same sender reuses SEQ_ID" entry.dir = d.dir;
    end;
    entry.dir := d.dir;
    entry.seq_id := d.seq_id;
    entry.seq_open := true;
    entry.expected := (d.cnt + 1) % CNT_MOD;
  else
    step := 4;
    if d.cnt = entry.expected then
      in_order := true;
      entry.expected := (d.cnt + 1) % CNT_MOD;
      cover "SEQ_CNT wraps" checked & d.cnt = 0;
    elsif ahead(d.cnt, entry.expected) then
      lost := true;
      entry.expected := (d.cnt + 1) % CNT_MOD;
    end;
  end;

  -- step 5
  if entry.open & step != 1 then
    if d.kind = KIND_ABTS | (d.kind = KIND_END & d.last) then
      close_entry();
    elsif d.kind = KIND_END then
      entry.seq_open := false;
    end;
  end;

  -- the sender's view against the tracker's
  if checked then
    switch d.role
    case OPEN:
      assert !was_open "exchange open before its first frame";
    case NEWSEQ:
      assert same_round "new sequence of an exchange that is not open";
      assert step = 3 "new sequence not started";
    case CONT:
      assert same_round "continued sequence of an exchange that is not open";
      assert step = 4 & in_order "continued sequence not in order";
    case ABORT:
      assert same_round & step = 5 "ABTS of an exchange that is not open";
    case ANSWER:
    end;
    if tainted[d.round] = CLEAN then
      if d.kind = KIND_ABTS | (d.kind = KIND_END & d.last) then
        assert !entry.open "exchange left open";
      else
        assert entry.open "exchange not open";
        assert entry.dir = d.dir & entry.seq_id = d.seq_id "current sequence differs";
        assert entry.expected = (d.cnt + 1) % CNT_MOD "expected count differs";
        assert entry.seq_open = (d.kind != KIND_END) "sequence end differs";
      end;
    end;
  end;

  -- a frame after a dropped or errored one of its own sequence
  if d.lost & step = 4 then
    assert lost "missing frame not counted";
    cover "missing frame counted lost" true;
  end;

  if d.role = ANSWER then
    assert !entry.open "aborted exchange left open";
    cover "BA_ACC opens and closes an exchange" !was_open & !full;
  end;
  if d.kind = KIND_ABTS & step != 1 & tainted[d.round] = CLEAN then
    tainted[d.round] := AFTER_ABORT;
  end;
  if d.clean & d.role = CONT & step = 2 & entry.open then
    cover "frame crossing an ABTS opens an exchange" tainted_before = AFTER_ABORT;
    cover "frame after a time-out opens an exchange" tainted_before = AFTER_TIMEOUT;
    cover "frame after an untracked one opens the exchange" tainted_before = AFTER_UNTRACKED;
  end;
end;

startstate
begin
  for l: link_t do
    link[l].count := 0;
    for i := 0 to DESCS-1 do
      undefine link[l].desc[i];
    end;
    link[l].top := 0;
    link[l].beat := false;
    link[l].credits := TOP_SLOTS;
    link[l].more := false;
    link[l].busy := false;
  end;
  sender.phase := IDLE;
  sender.round := 0;
  sender.holder := 0;
  leave_sequence();
  sender.seqs := 0;
  sender.wait := 0;
  close_entry();
  for r: round_t do
    tainted[r] := CLEAN;
  end;
  hold := NONE;
  clock_stamp := 0;
  clock_used := false;
  faults := 0;
end;

-- senders

ruleset seq_id: seqid_t; wrap: boolean; ends: boolean; last: boolean; pass: boolean; fate: fate_t do
  rule "open exchange"
    sender.phase = IDLE & sender.wait = 0
    & !link[0].busy & room(0)
    & (last -> ends) & (pass -> ends & !last) & (ends & SEQS = 1 -> last)
    & (fate != DELIVERED -> faults < FAULTS)
  ==>
  begin
    tainted[sender.round] := CLEAN;
    send(0, seq_id, wrap ? CNT_MOD-1 : 0, ends ? KIND_END : KIND_DATA, last, OPEN, fate);
    sender.phase := ACTIVE;
    sender.holder := 0;
    sender.seqs := 1;
    if !ends then
      sender.inside := true;
      sender.seq_id := seq_id;
      sender.cnt := wrap ? 0 : 1;
      sender.frames := 1;
    end;
    end_frame(0, ends, last, pass);
  end;

  rule "new sequence"
    sender.phase = ACTIVE & !sender.inside & sender.seqs < SEQS & sender.wait = 0
    & !link[sender.holder].busy & room(sender.holder)
    & (last -> ends) & (pass -> ends & !last) & (ends & sender.seqs + 1 = SEQS -> last)
    & (fate != DELIVERED -> faults < FAULTS)
  ==>
  var d: dir_t;
  begin
    d := sender.holder;
    send(d, seq_id, wrap ? CNT_MOD-1 : 0, ends ? KIND_END : KIND_DATA, last, NEWSEQ, fate);
    sender.seqs := sender.seqs + 1;
    if !ends then
      sender.inside := true;
      sender.seq_id := seq_id;
      sender.cnt := wrap ? 0 : 1;
      sender.frames := 1;
    end;
    end_frame(d, ends, last, pass);
  end;
end;

-- also the responder's frames that cross an ABTS
ruleset ends: boolean; last: boolean; pass: boolean; fate: fate_t do
  rule "continue sequence"
    (sender.phase = ACTIVE | (sender.phase = ABORTING & sender.holder = 1 & sender.wait > 0))
    & sender.inside
    & !link[sender.holder].busy & room(sender.holder)
    & (last -> ends) & (pass -> ends & !last)
    & (sender.frames + 1 = FRAMES -> ends) & (ends & sender.seqs = SEQS -> last)
    & (sender.phase = ABORTING -> !pass & !last)
    & (fate != DELIVERED -> faults < FAULTS)
  ==>
  var d: dir_t;
  begin
    d := sender.holder;
    send(d, sender.seq_id, sender.cnt, ends ? KIND_END : KIND_DATA, last, CONT, fate);
    if !ends then
      sender.cnt := (sender.cnt + 1) % CNT_MOD;
      sender.frames := sender.frames + 1;
    end;
    end_frame(d, ends, last, pass);
  end;
end;

-- the originator aborts, and the responder goes on until the ABTS reaches it
rule "abort exchange"
  sender.phase = ACTIVE & !link[0].busy & room(0)
==>
begin
  send(0, 0, 0, KIND_ABTS, false, ABORT, DELIVERED);
  sender.phase := ABORTING;
  if sender.holder = 0 | sender.wait > 0 then
    sender.holder := 1;
    leave_sequence();
  end;
  sender.wait := GAP;
end;

-- BA_ACC carries End_Sequence and Last_Sequence
ruleset seq_id: seqid_t do
  rule "answer abort"
    sender.phase = ABORTING & sender.wait = 0
    & !link[1].busy & room(1)
  ==>
  begin
    leave_sequence();
    send(1, seq_id, 0, KIND_END, true, ANSWER, DELIVERED);
    end_round(1);
  end;
end;

-- partitions and the top's slots

ruleset l: link_t do
  -- dq_more as the second beat carries it
  rule "beats"
    !link[l].beat & link[l].top < link[l].count & link[l].credits > 0
  ==>
  begin
    link[l].beat := true;
    link[l].credits := link[l].credits - 1;
    link[l].more := link[l].count > link[l].top + 1;
    release();
  end;

  rule "second beat written"
    link[l].beat
  ==>
  begin
    undefine link[l].desc[link[l].top].age;
    link[l].top := link[l].top + 1;
    link[l].beat := false;
    release();
  end;
end;

-- one EOF window passes. A descriptor reaches the slots within SPREAD windows
-- of its EOF unless its link holds no credit, and its beats end within the
-- window.
rule "window"
  forall l: link_t do
    !link[l].beat
    & forall i: 0..DESCS-1 do
        (i >= link[l].top & i < link[l].count)
        -> (link[l].desc[i].age < SPREAD | link[l].credits = 0)
      end
  end
==>
begin
  for l: link_t do
    link[l].busy := false;
    for i := 0 to DESCS-1 do
      if i >= link[l].top & i < link[l].count & link[l].desc[i].age < SPREAD then
        link[l].desc[i].age := link[l].desc[i].age + 1;
      end;
    end;
  end;
  if sender.wait > 0 then
    sender.wait := sender.wait - 1;
  end;
  if clock_used then
    clock_stamp := clock_stamp + 1;
    clock_used := false;
  end;
end;

-- arbiter and context engine; full stands for a table that other exchanges fill

ruleset l: link_t; full: boolean do
  rule "serve"
    link[l].top > 0
    & (ARB_WAIT = 0 | !held())
    & (link[1-l].top > 0 -> link[l].desc[0].stamp <= link[1-l].desc[0].stamp)
    & (full -> !entry.open & link[l].desc[0].kind != KIND_CRC)
  ==>
  var d: desc_t;
  begin
    d := link[l].desc[0];
    cover "take with a second slot filled behind it" link[l].top > 1;
    for i := 0 to DESCS-2 do
      link[l].desc[i] := link[l].desc[i+1];
    end;
    undefine link[l].desc[DESCS-1];
    link[l].count := link[l].count - 1;
    link[l].top := link[l].top - 1;
    -- The credit returns at once. A first beat may still come at any later
    -- point of the window, which covers the pop's way back to the partition.
    link[l].credits := link[l].credits + 1;
    if ARB_WAIT = 1 & link[l].top = 0 & pending(l) then
      hold := (l = 0) ? HOLD0 : HOLD1;
      cover "arbiter waits after an emptying take" true;
      cover "wait on a first beat alone" !link[l].more;
    else
      hold := NONE;
    end;
    track(d, full);
    renormalize();
  end;
end;

-- the sweep retires the exchange while no descriptor waits
rule "time-out"
  entry.open & link[0].top = 0 & link[1].top = 0
==>
begin
  if tainted[entry.round] = CLEAN then
    tainted[entry.round] := AFTER_TIMEOUT;
  end;
  close_entry();
end;

-- properties

invariant "tracker agrees with the senders at rest"
  (!in_flight() & faults = 0 & tainted[sender.round] = CLEAN & sender.phase != ABORTING)
  -> entry.open = (sender.phase = ACTIVE);

invariant "credits match the free slots"
  forall l: link_t do
    link[l].credits + link[l].top + (link[l].beat ? 1 : 0) = TOP_SLOTS
  end;

invariant "dq_more stands for a descriptor in the partition"
  forall l: link_t do
    pending(l) -> link[l].count > link[l].top
  end;
