-- context engine pipeline, one rule firing per clk_core edge

const
  HOMES: 2;
  CELLAR: 2;
  KEYS: 5;
  FIFO_DEPTH: 1;
  QUEUE_DEPTH: 2;

  -- 1 keeps the two writes that left the queue in the bypass
  HISTORY: 1;
  -- 1 bypasses each field from the newest write that carries it, 0 takes the newest write whole
  FIELD_BYPASS: 1;
  -- CTRL.SWEEP_EN
  SWEEP_EN: 1;
  -- 1 starts a sweep operation only while no descriptor is in the engine
  SWEEP_WAITS: 1;
  -- 1 holds the arbiter off until the writes of a sweep operation are queued
  ARBITER_WAITS: 1;
  -- 1 starts the sweep's walk of a chain again at its home entry after a descriptor wrote P
  SWEEP_RESTART: 1;
  -- 1 lets stage D wait for the event register, 0 reads the probe entry again
  STALL_AT_D: 0;
  -- 1 queues the write of the entry that stage D read ahead of the other write
  READ_ENTRY_FIRST: 1;
  -- 1 unlinks and frees an ended exchange, 0 leaves it in its chain without a key
  UNLINK_AT_END: 1;
  -- 1 writes the old free-list head into the NEXT of a pushed entry
  PUSH_LINK: 1;
  -- 1 puts a new exchange that takes its own home entry at the head of its chain
  SELF_AT_HEAD: 1;
  -- 1 points HEAD at a new exchange that takes its own home entry ahead of a chain
  HEAD_TO_HOME: 1;
  -- 1 makes a home entry that heads its own chain the predecessor of the next entry
  SELF_HEAD_PREDECESSOR: 1;
  -- 1 lets a new exchange take the lowest free home entry of another hash
  BORROW_HOMES: 1;
  -- cycles from a read to the port cycle of its write
  RMW_LIMIT: 5;

  ENTRIES: HOMES + CELLAR;

type
  addr_t: 0..ENTRIES-1;
  home_t: 0..HOMES-1;
  key_t: 0..KEYS-1;
  count_t: 0..ENTRIES;

  -- seq stands for every field that a frame updates (SEQ_ID, EXPECTED, LAST_TICK)
  slot_t: record
    valid: boolean;
    key: key_t;
    seq: boolean;
  end;

  pointer_t: record
    valid: boolean;
    at: addr_t;
  end;

  -- link is NEXT_VALID and NEXT, head is HEAD_VALID and HEAD
  entry_t: record
    slot: slot_t;
    link: pointer_t;
    head: pointer_t;
  end;

  fields_t: record
    slot: boolean;
    link: boolean;
    head: boolean;
  end;

  owner_t: enum { DESCRIPTOR, SWEEP, REFILL, TABLE_INIT };
  access_t: enum { PORT_IDLE, PORT_READ, PORT_WRITE };

  port_t: record
    access: access_t;
    owner: owner_t;
    addr: addr_t;
    fields: fields_t;
    data: entry_t;
  end;

  read_t: record
    valid: boolean;
    owner: owner_t;
    addr: addr_t;
    data: entry_t;
  end;

  -- age counts the edges since the read of a read-modify-write took the port
  write_t: record
    valid: boolean;
    owner: owner_t;
    addr: addr_t;
    fields: fields_t;
    data: entry_t;
    rmw: boolean;
    age: 0..RMW_LIMIT+1;
  end;

  kind_t: enum { FRAME, CLOSE };

  -- the home entry's free slot and HEAD are kept from the first probe
  descriptor_t: record
    active: boolean;
    key: key_t;
    kind: kind_t;
    steps: count_t;
    home_probe: boolean;
    home_free: boolean;
    home_head: pointer_t;
    predecessor_head: boolean;
    predecessor: addr_t;
  end;

  sweep_phase_t: enum { SWEEP_IDLE, SWEEP_PREDECESSOR, SWEEP_NODE };

  -- P is the home's HEAD while predecessor_head is set, and known holds P's successor
  sweep_t: record
    phase: sweep_phase_t;
    home: home_t;
    predecessor_head: boolean;
    predecessor: addr_t;
    known: boolean;
    known_next: pointer_t;
  end;

  refill_t: enum { REFILL_NONE, REFILL_WANTED, REFILL_READING };

  free_t: record
    head_valid: boolean;
    head: addr_t;
    second_valid: boolean;
    second: addr_t;
    refill: refill_t;
  end;

  -- what stage D hands to the rest of the edge
  edge_t: record
    read: boolean;
    read_owner: owner_t;
    read_addr: addr_t;
    writes: 0..2;
    write: array [0..1] of write_t;
    final: boolean;
    event: boolean;
  end;

var
  sram: array [addr_t] of entry_t;
  port: port_t;
  sram_out: read_t;
  out_reg: read_t;
  queue_count: 0..QUEUE_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of write_t;
  history: array [0..1] of write_t;
  offered: boolean;
  descriptor: descriptor_t;
  sweep: sweep_t;
  free: free_t;
  vector: array [home_t] of boolean;
  fifo: 0..FIFO_DEPTH;
  init_index: count_t;
  -- observer
  latest: array [addr_t] of entry_t;
  open: array [key_t] of boolean;
  seq: array [key_t] of boolean;

function home_of(k: key_t): home_t;
begin
  -- keys 0 to 2 share home entry 0, keys 3 and 4 home entry 1
  return (k < 3) ? 0 : 1;
end;

function is_home(a: addr_t): boolean;
begin
  return a < HOMES;
end;

function same_pointer(a: pointer_t; b: pointer_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  return !a.valid | a.at = b.at;
end;

function same(a: entry_t; b: entry_t): boolean;
begin
  if a.slot.valid != b.slot.valid then
    return false;
  end;
  if a.slot.valid & (a.slot.key != b.slot.key | a.slot.seq != b.slot.seq) then
    return false;
  end;
  return same_pointer(a.link, b.link) & same_pointer(a.head, b.head);
end;

procedure merge(var n: entry_t; f: fields_t; w: entry_t);
begin
  if f.slot then
    n.slot := w.slot;
  end;
  if f.link then
    n.link := w.link;
  end;
  if f.head then
    n.head := w.head;
  end;
end;

-- the RTL keeps the NEXT of a home entry whose exchange has ended, but no step reads it before
-- the entry's next exchange writes it, so the model drops it to save states
procedure tidy(var n: entry_t; a: addr_t);
begin
  if is_home(a) & !n.slot.valid then
    n.link.valid := false;
    undefine n.link.at;
  end;
end;

procedure no_pointer(var p: pointer_t);
begin
  p.valid := false;
  undefine p.at;
end;

procedure set_pointer(var p: pointer_t; a: addr_t);
begin
  p.valid := true;
  p.at := a;
end;

-- observer view of the table

function holds(x: addr_t; h: home_t): boolean;
begin
  return latest[x].slot.valid & home_of(latest[x].slot.key) = h;
end;

function chain_has(h: home_t; x: addr_t): boolean;
var p: pointer_t;
    n: count_t;
begin
  p := latest[h].head;
  n := 0;
  while p.valid & n < ENTRIES do
    if p.at = x then
      return true;
    end;
    p := latest[p.at].link;
    n := n + 1;
  end;
  return false;
end;

function chain_ends(h: home_t): boolean;
var p: pointer_t;
    n: count_t;
begin
  p := latest[h].head;
  n := 0;
  while p.valid do
    if n = ENTRIES then
      return false;
    end;
    p := latest[p.at].link;
    n := n + 1;
  end;
  return true;
end;

function in_free(x: addr_t): boolean;
var a: addr_t;
    n: count_t;
begin
  if !free.head_valid then
    return false;
  end;
  a := free.head;
  n := 0;
  while true do
    if a = x then
      return true;
    end;
    if !latest[a].link.valid | n = CELLAR then
      return false;
    end;
    a := latest[a].link.at;
    n := n + 1;
  end;
end;

function free_ends(): boolean;
var a: addr_t;
    n: count_t;
begin
  if !free.head_valid then
    return true;
  end;
  a := free.head;
  n := 1;
  while latest[a].link.valid do
    if n = CELLAR then
      return false;
    end;
    a := latest[a].link.at;
    n := n + 1;
  end;
  return true;
end;

-- HEADs, the NEXT of every entry in use or on the free list, and the free list head register
function predecessors(x: addr_t): 0..HOMES+ENTRIES+1;
var n: 0..HOMES+ENTRIES+1;
begin
  n := 0;
  for h: home_t do
    if latest[h].head.valid & latest[h].head.at = x then
      n := n + 1;
    end;
  end;
  for y: addr_t do
    if (latest[y].slot.valid | in_free(y)) & latest[y].link.valid & latest[y].link.at = x then
      n := n + 1;
    end;
  end;
  if free.head_valid & free.head = x then
    n := n + 1;
  end;
  return n;
end;

function entry_is_free(x: addr_t): boolean;
begin
  return is_home(x) ? vector[x] : in_free(x);
end;

-- write-back bypass, for each field the newest write that carries it: the queue from
-- its young end, then the history
procedure take_write(w: write_t; var data: entry_t; var taken: fields_t; var sources: 0..2;
                     var used: boolean);
var f: fields_t;
begin
  f.slot := w.fields.slot & !taken.slot;
  f.link := w.fields.link & !taken.link;
  f.head := w.fields.head & !taken.head;
  used := f.slot | f.link | f.head;
  if used then
    merge(data, f, w.data);
    if sources < 2 then
      sources := sources + 1;
    end;
  end;
  taken.slot := taken.slot | f.slot;
  taken.link := taken.link | f.link;
  taken.head := taken.head | f.head;
end;

procedure whole_write(w: write_t; var data: entry_t; var taken: fields_t; var used: boolean);
begin
  used := !(taken.slot | taken.link | taken.head);
  if used then
    data.slot.valid := false;
    undefine data.slot.key;
    undefine data.slot.seq;
    no_pointer(data.link);
    no_pointer(data.head);
    merge(data, w.fields, w.data);
    taken.slot := true;
    taken.link := true;
    taken.head := true;
  end;
end;

procedure bypass(addr: addr_t; var data: entry_t);
var taken: fields_t;
    sources: 0..2;
    used: boolean;
begin
  taken.slot := false;
  taken.link := false;
  taken.head := false;
  sources := 0;
  for i := QUEUE_DEPTH-1 to 0 by -1 do
    if i < queue_count & queue[i].addr = addr then
      if FIELD_BYPASS = 1 then
        take_write(queue[i], data, taken, sources, used);
      else
        whole_write(queue[i], data, taken, used);
      end;
    end;
  end;
  for i := 0 to 1 do
    if HISTORY = 1 & history[i].valid & history[i].addr = addr then
      if FIELD_BYPASS = 1 then
        take_write(history[i], data, taken, sources, used);
      else
        whole_write(history[i], data, taken, used);
      end;
      if used then
        cover "descriptor read takes a descriptor write from the history"
          out_reg.owner = DESCRIPTOR & history[i].owner = DESCRIPTOR;
        cover "descriptor read takes a sweep write from the history"
          out_reg.owner = DESCRIPTOR & history[i].owner = SWEEP;
        assert SWEEP_WAITS = 0 | ARBITER_WAITS = 0 | out_reg.owner != SWEEP
          "sweep read takes a write from the history";
      end;
    end;
  end;
  cover "read takes its fields from two writes" sources = 2;
end;

-- the first write to the entry that stage D read is the read-modify-write, pushed 3 edges
-- after its read
procedure add_write(var e: edge_t; owner: owner_t; addr: addr_t; fields: fields_t; data: entry_t);
var w: write_t;
begin
  assert fields.slot | fields.link | fields.head "write without a field";
  assert is_home(addr) | !fields.head "HEAD written in the cellar";
  w.valid := true;
  w.owner := owner;
  w.addr := addr;
  w.fields := fields;
  w.data := data;
  if !fields.slot then
    undefine w.data.slot;
  end;
  if !fields.link then
    undefine w.data.link;
  end;
  if !fields.head then
    undefine w.data.head;
  end;
  w.rmw := addr = out_reg.addr & !(e.writes = 1 & e.write[0].addr = addr);
  if w.rmw then
    w.age := 3;
  else
    undefine w.age;
  end;
  e.write[e.writes] := w;
  e.writes := e.writes + 1;
  merge(latest[addr], fields, data);
  tidy(latest[addr], addr);

  -- a descriptor's write ends what the sweep knows of the chain
  if owner = DESCRIPTOR then
    sweep.known := false;
    undefine sweep.known_next;
    if SWEEP_RESTART = 1 & !sweep.predecessor_head & sweep.predecessor = addr then
      sweep.predecessor_head := true;
      undefine sweep.predecessor;
      cover "sweep walk starts again after a descriptor wrote P" true;
    end;
  end;
end;

procedure slot_write(var e: edge_t; owner: owner_t; addr: addr_t; s: slot_t; with_link: boolean; l: pointer_t);
var f: fields_t;
    n: entry_t;
begin
  f.slot := true;
  f.link := with_link;
  f.head := false;
  n.slot := s;
  n.link := l;
  undefine n.head;
  add_write(e, owner, addr, f, n);
end;

procedure pointer_write(var e: edge_t; owner: owner_t; addr: addr_t; to_head: boolean; p: pointer_t);
var f: fields_t;
    n: entry_t;
begin
  f.slot := false;
  f.link := !to_head;
  f.head := to_head;
  undefine n.slot;
  if to_head then
    undefine n.link;
    n.head := p;
  else
    n.link := p;
    undefine n.head;
  end;
  add_write(e, owner, addr, f, n);
end;

procedure pop_free(var n: addr_t);
begin
  assert free.refill = REFILL_NONE "free list popped during its refill";
  n := free.head;
  if free.second_valid then
    free.head := free.second;
    free.second_valid := false;
    undefine free.second;
    free.refill := REFILL_WANTED;
  else
    free.head_valid := false;
    undefine free.head;
  end;
end;

procedure push_free(x: addr_t);
begin
  assert free.refill = REFILL_NONE "free list pushed during its refill";
  free.second_valid := free.head_valid;
  if free.head_valid then
    free.second := free.head;
  else
    undefine free.second;
  end;
  free.head_valid := true;
  free.head := x;
end;

-- an ended exchange is cleared, a cellar entry pushed on the free list by the same write,
-- and unlinked at P, the HEAD or the NEXT of entry predecessor
procedure end_exchange(var e: edge_t; owner: owner_t; addr: addr_t; successor: pointer_t;
                       predecessor_head: boolean; predecessor: addr_t; h: home_t);
var cleared: slot_t;
    free_link: pointer_t;
    own: boolean;
begin
  cleared.valid := false;
  undefine cleared.key;
  undefine cleared.seq;
  if free.head_valid then
    set_pointer(free_link, free.head);
  else
    no_pointer(free_link);
  end;
  for pass := 0 to 1 do
    own := (pass = 0) = (READ_ENTRY_FIRST = 1);
    if own then
      slot_write(e, owner, addr, cleared, !is_home(addr) & PUSH_LINK = 1, free_link);
    else
      pointer_write(e, owner, predecessor, predecessor_head, successor);
    end;
  end;
  if is_home(addr) then
    vector[addr] := true;
  else
    push_free(addr);
  end;
  cover "exchange ends in a home entry of another hash" is_home(addr) & addr != h;
  cover "exchange unlinked at HEAD" predecessor_head;
  cover "exchange unlinked at a home entry's NEXT" !predecessor_head & is_home(predecessor);
end;

procedure finish_descriptor();
begin
  undefine descriptor;
  descriptor.active := false;
end;

-- stage D of a descriptor probe, after the replay check
procedure descriptor_decide(var e: edge_t; addr: addr_t; data: entry_t);
var k: key_t;
    h: home_t;
    n: slot_t;
    self_free: boolean;
    old_head: pointer_t;
    chain_empty: boolean;
    use_self: boolean;
    found: boolean;
    target: addr_t;
    link: pointer_t;
    to_head: boolean;
    where: addr_t;
begin
  k := descriptor.key;
  h := home_of(k);
  if data.slot.valid & data.slot.key = k then
    -- hit
    assert open[k] "key found that is not open";
    assert data.slot.seq = seq[k] "frame sees an old state";
    if descriptor.kind = FRAME then
      -- only frames of key 0 change the state in their entry, to save states
      n := data.slot;
      if k = 0 then
        n.seq := !data.slot.seq;
      end;
      seq[k] := n.seq;
      slot_write(e, DESCRIPTOR, addr, n, false, data.link);
    else
      open[k] := false;
      undefine seq[k];
      if UNLINK_AT_END = 1 then
        end_exchange(e, DESCRIPTOR, addr, data.link, descriptor.predecessor_head,
                     descriptor.predecessor_head ? h : descriptor.predecessor, h);
      else
        n.valid := false;
        undefine n.key;
        undefine n.seq;
        slot_write(e, DESCRIPTOR, addr, n, false, data.link);
      end;
    end;
    cover "hit after two chain steps" descriptor.steps = 2;
    e.event := true;
  else
    assert !open[k] "open key not found";
    if descriptor.home_probe then
      self_free := !data.slot.valid;
      old_head := data.head;
    else
      self_free := descriptor.home_free;
      old_head := descriptor.home_head;
    end;
    chain_empty := descriptor.home_probe & !data.head.valid;
    use_self := false;
    found := true;
    if self_free then
      target := h;
      use_self := true;
    elsif free.head_valid then
      target := free.head;
    elsif BORROW_HOMES = 1 & exists x: home_t do vector[x] end then
      target := 0;
      while !vector[target] do
        target := target + 1;
      end;
    else
      found := false;
      assert forall x: addr_t do latest[x].slot.valid end "exchange untracked while an entry is free";
      cover "exchange not opened" true;
    end;
    if found & descriptor.kind = FRAME then
      if use_self then
        vector[h] := false;
      elsif free.head_valid then
        pop_free(target);
      else
        vector[target] := false;
        cover "home entry taken by another hash" true;
      end;
      n.valid := true;
      n.key := k;
      n.seq := false;
      if use_self & SELF_AT_HEAD = 1 then
        link := old_head;
        cover "new exchange heads its chain in its own home entry" old_head.valid;
      else
        no_pointer(link);
      end;
      to_head := (use_self & SELF_AT_HEAD = 1) | chain_empty;
      where := to_head ? h : addr;
      for pass := 0 to 1 do
        if (pass = 0) = (READ_ENTRY_FIRST = 1) then
          if to_head & use_self & SELF_AT_HEAD = 1 & HEAD_TO_HOME = 0 & old_head.valid then
            -- the first probe finds the new exchange without HEAD
          else
            set_pointer(link, target);
            pointer_write(e, DESCRIPTOR, where, to_head, link);
          end;
        else
          if use_self & SELF_AT_HEAD = 1 then
            link := old_head;
          else
            no_pointer(link);
          end;
          slot_write(e, DESCRIPTOR, target, n, true, link);
        end;
      end;
      open[k] := true;
      seq[k] := false;
      cover "insert after a chain step" descriptor.steps > 0;
      cover "insert into an empty chain" chain_empty & !use_self;
    end;
    e.event := found;
  end;
  e.final := true;
  finish_descriptor();
end;

procedure next_home();
begin
  sweep.home := (sweep.home + 1) % HOMES;
  sweep.predecessor_head := true;
  undefine sweep.predecessor;
  sweep.known := false;
  undefine sweep.known_next;
end;

-- stage D of a sweep read; old is the entry's age against TIMEOUT
procedure sweep_decide(var e: edge_t; addr: addr_t; data: entry_t; old: boolean);
var link: pointer_t;
begin
  switch sweep.phase
  case SWEEP_PREDECESSOR:
    if sweep.predecessor_head then
      assert addr = sweep.home "sweep reads the wrong home entry";
      link := data.head;
    else
      assert addr = sweep.predecessor "sweep reads the wrong predecessor";
      assert SWEEP_RESTART = 0 | data.slot.valid "sweep predecessor has left the table";
      link := data.link;
      if !data.slot.valid then
        link.valid := false;
      end;
    end;
    if link.valid then
      sweep.phase := SWEEP_NODE;
      e.read := true;
      e.read_owner := SWEEP;
      e.read_addr := link.at;
    else
      next_home();
      sweep.phase := SWEEP_IDLE;
      e.final := true;
    end;
  case SWEEP_NODE:
    assert data.slot.valid "sweep reaches an entry without an exchange";
    assert chain_has(sweep.home, addr) "sweep leaves its chain";
    if old then
      assert open[data.slot.key] "time-out of a key that is not open";
      assert fifo < FIFO_DEPTH "time-out with the event register full";
      open[data.slot.key] := false;
      undefine seq[data.slot.key];
      end_exchange(e, SWEEP, addr, data.link, sweep.predecessor_head,
                   sweep.predecessor_head ? sweep.home : sweep.predecessor, sweep.home);
      e.event := true;
      cover "exchange timed out" true;
    else
      sweep.predecessor_head := false;
      sweep.predecessor := addr;
    end;
    sweep.known := true;
    sweep.known_next := data.link;
    sweep.phase := SWEEP_IDLE;
    e.final := true;
  else
    error "sweep read without an operation";
  end;
end;

-- free list refill read at stage D
procedure refill_decide(addr: addr_t; data: entry_t);
begin
  assert addr = free.head "free list changed during its refill";
  free.second_valid := data.link.valid;
  if data.link.valid then
    free.second := data.link.at;
  else
    undefine free.second;
  end;
  free.refill := REFILL_NONE;
  cover "free list refilled" true;
end;

procedure init_entry(var n: entry_t; a: addr_t);
begin
  n.slot.valid := false;
  undefine n.slot.key;
  undefine n.slot.seq;
  if !is_home(a) & a < ENTRIES-1 then
    set_pointer(n.link, a + 1);
  else
    no_pointer(n.link);
  end;
  no_pointer(n.head);
end;

startstate
begin
  for a: addr_t do
    undefine sram[a];
    undefine latest[a];
  end;
  undefine port;
  port.access := PORT_IDLE;
  undefine sram_out;
  sram_out.valid := false;
  undefine out_reg;
  out_reg.valid := false;
  queue_count := 0;
  undefine queue;
  undefine history;
  history[0].valid := false;
  history[1].valid := false;
  offered := false;
  finish_descriptor();
  undefine sweep;
  sweep.phase := SWEEP_IDLE;
  sweep.home := 0;
  sweep.predecessor_head := true;
  sweep.known := false;
  undefine free;
  free.head_valid := false;
  free.second_valid := false;
  free.refill := REFILL_NONE;
  for h: home_t do
    vector[h] := false;
  end;
  fifo := 0;
  init_index := 0;
  for k: key_t do
    open[k] := false;
    undefine seq[k];
  end;
end;

-- the arbiter offers one descriptor at a time, whose key and kind are chosen at the take
-- an offer made while the engine is busy has no effect before it is idle, so it waits for that
rule "descriptor offered"
  !offered & init_index = ENTRIES
  & (SWEEP_WAITS = 0 | !descriptor.active)
  & (ARBITER_WAITS = 0 | sweep.phase = SWEEP_IDLE)
==>
begin
  offered := true;
end;

ruleset drain: boolean; old: boolean; k: key_t; c: kind_t do
  rule "clock edge"
    (drain -> fifo > 0)
    & (old -> out_reg.valid & out_reg.owner = SWEEP & sweep.phase = SWEEP_NODE)
    & ((k = 0 & c = FRAME) | (offered & !descriptor.active))
  ==>
  var e: edge_t;
      data: entry_t;
      step: pointer_t;
      self_head: boolean;
      next_port: port_t;
      next_out: read_t;
      stalled: boolean;
      go: boolean;
      start_descriptor: boolean;
      sweep_allowed: boolean;
      written: boolean;
      n: entry_t;
      all: fields_t;
  begin
    e.read := false;
    e.writes := 0;
    undefine e.write;
    e.final := false;
    e.event := false;
    stalled := false;
    written := false;
    undefine next_port;
    next_port.access := PORT_IDLE;

    -- conditions on the state before the edge
    go := fifo < FIFO_DEPTH & queue_count = 0 & free.refill = REFILL_NONE;
    start_descriptor := offered & !descriptor.active
                        & (ARBITER_WAITS = 0 | sweep.phase = SWEEP_IDLE);
    sweep_allowed := SWEEP_EN = 1 & sweep.phase = SWEEP_IDLE & !offered & fifo < FIFO_DEPTH
                     & queue_count = 0 & free.refill = REFILL_NONE
                     & (SWEEP_WAITS = 0 | !descriptor.active);

    -- queued read-modify-writes grow older by one edge
    for i := 0 to QUEUE_DEPTH-1 do
      if i < queue_count & queue[i].rmw & queue[i].age <= RMW_LIMIT then
        queue[i].age := queue[i].age + 1;
      end;
    end;

    if init_index < ENTRIES then
      -- table sweep after reset
      init_entry(n, init_index);
      latest[init_index] := n;
      all.slot := true;
      all.link := true;
      all.head := true;
      next_port.access := PORT_WRITE;
      next_port.owner := TABLE_INIT;
      next_port.addr := init_index;
      next_port.fields := all;
      next_port.data := n;
      init_index := init_index + 1;
      if init_index = ENTRIES then
        free.head_valid := true;
        free.head := HOMES;
        free.second_valid := CELLAR > 1;
        free.second := HOMES + 1;
        for h: home_t do
          vector[h] := true;
        end;
      end;
    else
      -- stage D
      if out_reg.valid then
        if STALL_AT_D = 1 & out_reg.owner = DESCRIPTOR & fifo = FIFO_DEPTH then
          stalled := true;
        else
          data := out_reg.data;
          bypass(out_reg.addr, data);
          tidy(data, out_reg.addr);
          assert same(data, latest[out_reg.addr]) "read misses an earlier write";
          switch out_reg.owner
          case DESCRIPTOR:
            assert SWEEP_WAITS = 0 | ARBITER_WAITS = 0 | (queue_count = 0 & free.refill = REFILL_NONE)
              "stage D meets a queued write or a refill";
            -- the first probe goes on at HEAD, or at NEXT when the home entry heads its own chain
            if descriptor.home_probe then
              assert out_reg.addr = home_of(descriptor.key) "first probe off its home entry";
              self_head := data.slot.valid & data.head.valid & data.head.at = out_reg.addr;
              if self_head then
                step := data.link;
              else
                step := data.head;
              end;
              cover "walk goes on at HEAD past an exchange of another hash"
                data.slot.valid & !self_head & data.head.valid
                & home_of(data.slot.key) != out_reg.addr;
            else
              assert data.slot.valid "chain walk reaches a free entry";
              self_head := false;
              step := data.link;
            end;
            if !(data.slot.valid & data.slot.key = descriptor.key) & step.valid then
              assert descriptor.steps < ENTRIES "chain walk does not end";
              descriptor.steps := descriptor.steps + 1;
              if descriptor.home_probe then
                descriptor.home_free := !data.slot.valid;
                descriptor.home_head := data.head;
                descriptor.predecessor_head := !self_head | SELF_HEAD_PREDECESSOR = 0;
                descriptor.home_probe := false;
              else
                descriptor.predecessor_head := false;
              end;
              if descriptor.predecessor_head then
                undefine descriptor.predecessor;
              else
                descriptor.predecessor := out_reg.addr;
              end;
              e.read := true;
              e.read_owner := DESCRIPTOR;
              e.read_addr := step.at;
            elsif STALL_AT_D = 0 & !go then
              -- stage D cannot complete and reads its entry again
              e.read := true;
              e.read_owner := DESCRIPTOR;
              e.read_addr := out_reg.addr;
              cover "stage D reads its entry again" true;
            else
              descriptor_decide(e, out_reg.addr, data);
            end;
          case SWEEP:
            sweep_decide(e, out_reg.addr, data, old);
          case REFILL:
            refill_decide(out_reg.addr, data);
          else
            error "read result without an owner";
          end;
        end;
      end;

      -- port for the next cycle
      if e.read then
        next_port.access := PORT_READ;
        next_port.owner := e.read_owner;
        next_port.addr := e.read_addr;
      elsif free.refill = REFILL_WANTED then
        -- the refill read takes the edge of the pop
        next_port.access := PORT_READ;
        next_port.owner := REFILL;
        next_port.addr := free.head;
        free.refill := REFILL_READING;
      elsif start_descriptor then
        next_port.access := PORT_READ;
        next_port.owner := DESCRIPTOR;
        next_port.addr := home_of(k);
        descriptor.active := true;
        descriptor.key := k;
        descriptor.kind := c;
        descriptor.steps := 0;
        descriptor.home_probe := true;
        descriptor.predecessor_head := true;
        offered := false;
      elsif sweep_allowed then
        if !sweep.known then
          next_port.access := PORT_READ;
          next_port.owner := SWEEP;
          next_port.addr := sweep.predecessor_head ? sweep.home : sweep.predecessor;
          sweep.phase := SWEEP_PREDECESSOR;
        elsif sweep.known_next.valid then
          next_port.access := PORT_READ;
          next_port.owner := SWEEP;
          next_port.addr := sweep.known_next.at;
          sweep.phase := SWEEP_NODE;
          cover "sweep operation starts at a known successor" true;
        else
          -- end of the chain, without a read
          next_home();
        end;
      elsif queue_count > 0 then
        assert !queue[0].rmw | queue[0].age <= RMW_LIMIT
          "read-modify-write enters the port more than 5 cycles after its read";
        cover "read-modify-write enters the port 5 cycles after its read"
          queue[0].rmw & queue[0].age = RMW_LIMIT & queue_count = 2;
        next_port.access := PORT_WRITE;
        next_port.owner := queue[0].owner;
        next_port.addr := queue[0].addr;
        next_port.fields := queue[0].fields;
        next_port.data := queue[0].data;
        written := true;
      end;
    end;

    -- SRAM access of the port register
    next_out.valid := false;
    if port.access = PORT_READ then
      next_out.valid := true;
      next_out.owner := port.owner;
      next_out.addr := port.addr;
      next_out.data := sram[port.addr];
    elsif port.access = PORT_WRITE then
      merge(sram[port.addr], port.fields, port.data);
      tidy(sram[port.addr], port.addr);
    end;

    -- output registers at the macro pins
    if stalled then
      assert !sram_out.valid "read behind a waiting stage D";
    else
      out_reg := sram_out;
      if !out_reg.valid then
        undefine out_reg;
        out_reg.valid := false;
      end;
    end;
    sram_out := next_out;
    if !sram_out.valid then
      undefine sram_out;
      sram_out.valid := false;
    end;

    -- history of the writes that left the queue
    history[1] := history[0];
    if written then
      history[0] := queue[0];
      undefine history[0].rmw;
      undefine history[0].age;
    else
      undefine history[0];
      history[0].valid := false;
    end;

    -- write-back queue
    if written then
      for i := 0 to QUEUE_DEPTH-2 do
        queue[i] := queue[i+1];
      end;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
    end;
    for i := 0 to 1 do
      if i < e.writes then
        assert queue_count < QUEUE_DEPTH "write-back queue overflows";
        queue[queue_count] := e.write[i];
        queue_count := queue_count + 1;
      end;
    end;

    port := next_port;
    if port.access = PORT_IDLE then
      undefine port;
      port.access := PORT_IDLE;
    end;

    -- event register, taken by the statistics FIFO
    if drain then
      fifo := fifo - 1;
    end;
    if e.event then
      assert fifo < FIFO_DEPTH "event FIFO overflows";
      fifo := fifo + 1;
    end;
  end;
end;

-- properties, on the table as the writes issued so far leave it

invariant "chains and the free list end"
  init_index = ENTRIES ->
  free_ends() & forall h: home_t do chain_ends(h) end;

invariant "an entry has one predecessor at most"
  init_index = ENTRIES ->
  forall x: addr_t do predecessors(x) <= 1 end;

invariant "each chain holds exactly the open exchanges of its hash"
  init_index = ENTRIES ->
  forall h: home_t do
    forall x: addr_t do chain_has(h, x) = holds(x, h) end
  end;

invariant "an entry is free exactly when it holds no exchange"
  init_index = ENTRIES ->
  forall x: addr_t do
    (entry_is_free(x) = !latest[x].slot.valid) & !(is_home(x) & in_free(x))
  end;

invariant "a home entry that holds an exchange of its own hash heads its chain"
  init_index = ENTRIES ->
  forall h: home_t do
    holds(h, h) -> latest[h].head.valid & latest[h].head.at = h
  end;

invariant "a key is held once"
  init_index = ENTRIES ->
  forall x: addr_t do
    latest[x].slot.valid ->
      forall y: addr_t do y != x & latest[y].slot.valid -> latest[y].slot.key != latest[x].slot.key end
  end;

invariant "open exchanges are the keys in the table"
  init_index = ENTRIES ->
  forall k: key_t do
    open[k] = exists x: addr_t do latest[x].slot.valid & latest[x].slot.key = k end
  end;

invariant "second register follows the head"
  (init_index = ENTRIES & free.head_valid & free.refill = REFILL_NONE) ->
  free.second_valid = latest[free.head].link.valid
  & (free.second_valid -> free.second = latest[free.head].link.at);

invariant "SRAM holds every write once the queue is empty"
  (init_index = ENTRIES & queue_count = 0 & port.access != PORT_WRITE) ->
  forall a: addr_t do same(sram[a], latest[a]) end;

liveness "engine gets back to idle"
  !offered & !descriptor.active & sweep.phase = SWEEP_IDLE & queue_count = 0;
