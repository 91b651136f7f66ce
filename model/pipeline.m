-- context engine pipeline, one rule firing per clk_core edge

const
  HOMES: 2;
  CELLAR: 2;
  KEYS: 3;
  FIFO_DEPTH: 1;
  QUEUE_DEPTH: 2;

  -- 1 keeps the two writes that left the queue in the bypass
  HISTORY: 1;
  -- CTRL.SWEEP_EN
  SWEEP_EN: 1;
  -- 1 starts a sweep operation only while no descriptor is in the engine
  SWEEP_WAITS: 1;
  -- 1 holds the arbiter off until the writes of a sweep operation have left the queue
  ARBITER_WAITS: 1;
  -- 1 lets stage D wait for the event register, 0 reads the probe entry again
  STALL_AT_D: 0;
  -- 1 queues the tail link of an insert ahead of the new entry
  LINK_FIRST: 1;
  -- cycles from a read to the port cycle of its write
  RMW_LIMIT: 5;

  ENTRIES: HOMES + CELLAR;

type
  addr_t: 0..ENTRIES-1;
  home_t: 0..HOMES-1;
  key_t: 0..KEYS-1;
  count_t: 0..ENTRIES;

  -- seq stands for every field that a frame updates (SEQ_ID, EXPECTED, LAST_TICK)
  entry_t: record
    key_valid: boolean;
    next_valid: boolean;
    borrowed: boolean;
    key: key_t;
    seq: boolean;
    next: addr_t;
  end;

  owner_t: enum { DESCRIPTOR, SWEEP, REFILL, TABLE_INIT };
  access_t: enum { PORT_IDLE, PORT_READ, PORT_WRITE };

  port_t: record
    access: access_t;
    owner: owner_t;
    addr: addr_t;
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
    owner: owner_t;
    addr: addr_t;
    data: entry_t;
    rmw: boolean;
    age: 0..RMW_LIMIT+1;
  end;

  kind_t: enum { FRAME, CLOSE };

  offer_t: record
    valid: boolean;
    key: key_t;
    kind: kind_t;
  end;

  descriptor_t: record
    active: boolean;
    key: key_t;
    kind: kind_t;
    steps: count_t;
  end;

  sweep_phase_t: enum { SWEEP_WAIT, SWEEP_P, SWEEP_N, SWEEP_P_AGAIN };

  -- n and n_next are N and its NEXT while P is read again for an unlink
  sweep_t: record
    phase: sweep_phase_t;
    home: home_t;
    at: addr_t;
    n: addr_t;
    n_next_valid: boolean;
    n_next: addr_t;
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
  history: array [0..1] of read_t;
  offer: offer_t;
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
  -- keys 0 and 1 share home entry 0
  return (k = KEYS-1) ? 1 : 0;
end;

function is_home(a: addr_t): boolean;
begin
  return a < HOMES;
end;

function same(a: entry_t; b: entry_t): boolean;
begin
  if a.key_valid != b.key_valid | a.next_valid != b.next_valid | a.borrowed != b.borrowed then
    return false;
  end;
  if a.key_valid & (a.key != b.key | a.seq != b.seq) then
    return false;
  end;
  if a.next_valid & a.next != b.next then
    return false;
  end;
  return true;
end;

-- observer view of the table

function chain_has(h: home_t; x: addr_t): boolean;
var a: addr_t;
    n: count_t;
begin
  if x = h then
    return latest[h].key_valid | latest[h].next_valid | latest[h].borrowed;
  end;
  a := h;
  n := 0;
  while latest[a].next_valid & n < ENTRIES do
    a := latest[a].next;
    n := n + 1;
    if a = x then
      return true;
    end;
  end;
  return false;
end;

function in_chain(x: addr_t): boolean;
begin
  return exists h: home_t do chain_has(h, x) end;
end;

function chain_ends(h: home_t): boolean;
var a: addr_t;
    n: count_t;
begin
  a := h;
  n := 0;
  while latest[a].next_valid do
    if n = ENTRIES then
      return false;
    end;
    a := latest[a].next;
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
    if !latest[a].next_valid | n = CELLAR then
      return false;
    end;
    a := latest[a].next;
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
  while latest[a].next_valid do
    if n = CELLAR then
      return false;
    end;
    a := latest[a].next;
    n := n + 1;
  end;
  return true;
end;

function predecessors(x: addr_t): count_t;
var n: count_t;
begin
  n := 0;
  for y: addr_t do
    if y != x & latest[y].next_valid & latest[y].next = x & in_chain(y) then
      n := n + 1;
    end;
  end;
  return n;
end;

function empty_home(x: addr_t): boolean;
begin
  return is_home(x) & !latest[x].key_valid & !latest[x].next_valid & !latest[x].borrowed
         & predecessors(x) = 0;
end;

-- write-back bypass, newest match first: the queue from its young end, then
-- the history
procedure bypass(addr: addr_t; var data: entry_t);
var matched: boolean;
begin
  matched := false;
  for i := QUEUE_DEPTH-1 to 0 by -1 do
    if !matched & i < queue_count & queue[i].addr = addr then
      data := queue[i].data;
      matched := true;
    end;
  end;
  for i := 0 to 1 do
    if !matched & HISTORY = 1 & history[i].valid & history[i].addr = addr then
      data := history[i].data;
      matched := true;
      cover "descriptor read takes a descriptor write from the history"
        out_reg.owner = DESCRIPTOR & history[i].owner = DESCRIPTOR;
      cover "descriptor read takes a sweep write from the history"
        out_reg.owner = DESCRIPTOR & history[i].owner = SWEEP;
      assert SWEEP_WAITS = 0 | ARBITER_WAITS = 0 | out_reg.owner != SWEEP
        "sweep read takes a write from the history";
    end;
  end;
end;

-- a read-modify-write is pushed at the stage D edge, 3 edges after its read
procedure add_write(var e: edge_t; owner: owner_t; addr: addr_t; data: entry_t; rmw: boolean);
begin
  e.write[e.writes].owner := owner;
  e.write[e.writes].addr := addr;
  e.write[e.writes].data := data;
  e.write[e.writes].rmw := rmw;
  if rmw then
    e.write[e.writes].age := 3;
  else
    undefine e.write[e.writes].age;
  end;
  e.writes := e.writes + 1;
  latest[addr] := data;
end;

procedure make_key_entry(var n: entry_t; k: key_t; borrowed: boolean);
begin
  n.key_valid := true;
  n.key := k;
  n.seq := false;
  n.next_valid := false;
  undefine n.next;
  n.borrowed := borrowed;
end;

procedure drop_key(var n: entry_t);
begin
  n.key_valid := false;
  undefine n.key;
  undefine n.seq;
end;

procedure make_empty(var n: entry_t);
begin
  n.key_valid := false;
  undefine n.key;
  undefine n.seq;
  n.next_valid := false;
  undefine n.next;
  n.borrowed := false;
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

procedure push_free(var e: edge_t; x: addr_t);
var n: entry_t;
begin
  assert free.refill = REFILL_NONE "free list pushed during its refill";
  n.key_valid := false;
  undefine n.key;
  undefine n.seq;
  n.borrowed := false;
  n.next_valid := free.head_valid;
  if free.head_valid then
    n.next := free.head;
  else
    undefine n.next;
  end;
  add_write(e, SWEEP, x, n, false);
  free.second_valid := free.head_valid;
  if free.head_valid then
    free.second := free.head;
  else
    undefine free.second;
  end;
  free.head_valid := true;
  free.head := x;
end;

-- stage D of a descriptor probe
procedure descriptor_decide(var e: edge_t; addr: addr_t; data: entry_t);
var k: key_t;
    n: entry_t;
    link: entry_t;
    target: addr_t;
    found: boolean;
begin
  k := descriptor.key;
  assert !in_free(addr) "chain walk reaches a free entry";
  if data.key_valid & data.key = k then
    assert open[k] "key found that is not open";
    assert data.seq = seq[k] "frame sees an old state";
    n := data;
    if descriptor.kind = FRAME then
      n.seq := !data.seq;
      seq[k] := n.seq;
    else
      drop_key(n);
      open[k] := false;
      undefine seq[k];
      if is_home(addr) & !n.next_valid & !n.borrowed then
        vector[addr] := true;
      end;
    end;
    add_write(e, DESCRIPTOR, addr, n, true);
    e.final := true;
  elsif data.next_valid then
    assert descriptor.steps < ENTRIES "chain walk does not end";
    descriptor.steps := descriptor.steps + 1;
    e.read := true;
    e.read_owner := DESCRIPTOR;
    e.read_addr := data.next;
  else
    assert !open[k] "open key not found";
    if descriptor.kind = FRAME then
      if !data.key_valid then
        -- the tail has no key and is taken in place
        make_key_entry(n, k, data.borrowed);
        add_write(e, DESCRIPTOR, addr, n, true);
        if is_home(addr) then
          vector[addr] := false;
        end;
        open[k] := true;
        seq[k] := false;
        cover "insert in place at the tail of a chain" descriptor.steps > 0;
        cover "insert in place in a cellar entry" !is_home(addr);
      else
        found := true;
        if free.head_valid then
          pop_free(target);
          make_key_entry(n, k, false);
        elsif exists h: home_t do vector[h] end then
          target := 0;
          while !vector[target] do
            target := target + 1;
          end;
          vector[target] := false;
          make_key_entry(n, k, true);
          cover "home entry borrowed" true;
        else
          found := false;
          cover "exchange not opened" true;
        end;
        if found then
          link := data;
          link.next_valid := true;
          link.next := target;
          if LINK_FIRST = 1 then
            add_write(e, DESCRIPTOR, addr, link, true);
            add_write(e, DESCRIPTOR, target, n, false);
          else
            add_write(e, DESCRIPTOR, target, n, false);
            add_write(e, DESCRIPTOR, addr, link, true);
          end;
          open[k] := true;
          seq[k] := false;
          cover "insert after a chain step" descriptor.steps > 0;
        end;
      end;
    end;
    e.final := true;
  end;
  if e.final then
    cover "hit after two chain steps" descriptor.steps = 2 & e.writes = 1 & data.key_valid;
    descriptor.active := false;
    undefine descriptor.key;
    undefine descriptor.kind;
    undefine descriptor.steps;
    assert !e.event "second event in one edge";
    e.event := true;
  end;
end;

procedure next_home();
begin
  sweep.home := (sweep.home + 1) % HOMES;
  sweep.at := sweep.home;
end;

-- stage D of a sweep read; old is P's age against TIMEOUT
procedure sweep_decide(var e: edge_t; addr: addr_t; data: entry_t; old: boolean);
var p: entry_t;
    n: entry_t;
begin
  switch sweep.phase
  case SWEEP_P:
    p := data;
    if p.key_valid & old then
      -- operation 1
      assert open[p.key] "time-out of a key that is not open";
      assert fifo < FIFO_DEPTH "time-out with the event register full";
      open[p.key] := false;
      undefine seq[p.key];
      drop_key(p);
      add_write(e, SWEEP, addr, p, true);
      if is_home(addr) & !p.next_valid & !p.borrowed then
        vector[addr] := true;
      end;
      e.event := true;
      e.final := true;
      cover "exchange timed out" true;
    elsif p.next_valid & !(addr = sweep.home & p.borrowed) then
      -- no walk starts at a borrowed home entry
      sweep.phase := SWEEP_N;
      sweep.n := p.next;
      e.read := true;
      e.read_owner := SWEEP;
      e.read_addr := p.next;
    else
      if is_home(addr) & !p.key_valid & !p.borrowed then
        -- operation 4
        vector[addr] := true;
      end;
      next_home();
      e.final := true;
    end;
  case SWEEP_N:
    n := data;
    if !n.key_valid & (!is_home(addr) | (!n.next_valid & n.borrowed)) then
      -- operations 2 and 3 read P again before the unlink
      sweep.phase := SWEEP_P_AGAIN;
      sweep.n_next_valid := n.next_valid;
      if n.next_valid then
        sweep.n_next := n.next;
      end;
      e.read := true;
      e.read_owner := SWEEP;
      e.read_addr := sweep.at;
    else
      -- operation 5
      sweep.at := addr;
      e.final := true;
    end;
  case SWEEP_P_AGAIN:
    p := data;
    assert p.next_valid & p.next = sweep.n "chain changed during a sweep operation";
    if !is_home(sweep.n) then
      -- operation 2
      p.next_valid := sweep.n_next_valid;
      if sweep.n_next_valid then
        p.next := sweep.n_next;
      else
        undefine p.next;
      end;
      add_write(e, SWEEP, addr, p, true);
      push_free(e, sweep.n);
      cover "empty link unlinked" true;
      cover "empty link unlinked while a descriptor waits" offer.valid;
    else
      -- operation 3
      p.next_valid := false;
      undefine p.next;
      add_write(e, SWEEP, addr, p, true);
      make_empty(n);
      add_write(e, SWEEP, sweep.n, n, false);
      vector[sweep.n] := true;
      cover "borrowed home entry returned" true;
    end;
    e.final := true;
  else
    error "sweep read without an operation";
  end;
  if e.final then
    sweep.phase := SWEEP_WAIT;
    undefine sweep.n;
    undefine sweep.n_next_valid;
    undefine sweep.n_next;
  end;
end;

-- free list refill read at stage D
procedure refill_decide(addr: addr_t; data: entry_t);
begin
  assert addr = free.head "free list changed during its refill";
  free.second_valid := data.next_valid;
  if data.next_valid then
    free.second := data.next;
  else
    undefine free.second;
  end;
  free.refill := REFILL_NONE;
  cover "free list refilled" true;
end;

procedure init_entry(var n: entry_t; a: addr_t);
begin
  n.key_valid := false;
  undefine n.key;
  undefine n.seq;
  n.borrowed := false;
  n.next_valid := !is_home(a) & a < ENTRIES-1;
  if n.next_valid then
    n.next := a + 1;
  else
    undefine n.next;
  end;
end;

function sweep_writes_queued(): boolean;
begin
  return exists i: 0..QUEUE_DEPTH-1 do i < queue_count & queue[i].owner = SWEEP end;
end;

startstate
begin
  for a: addr_t do
    undefine sram[a];
    undefine latest[a];
  end;
  port.access := PORT_IDLE;
  undefine port.owner;
  undefine port.addr;
  undefine port.data;
  undefine sram_out;
  sram_out.valid := false;
  undefine out_reg;
  out_reg.valid := false;
  queue_count := 0;
  undefine queue;
  undefine history;
  history[0].valid := false;
  history[1].valid := false;
  undefine offer;
  offer.valid := false;
  undefine descriptor;
  descriptor.active := false;
  undefine sweep;
  sweep.phase := SWEEP_WAIT;
  sweep.home := 0;
  sweep.at := 0;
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

-- the arbiter offers one descriptor at a time
ruleset k: key_t; c: kind_t do
  rule "descriptor offered"
    !offer.valid & init_index = ENTRIES
  ==>
  begin
    offer.valid := true;
    offer.key := k;
    offer.kind := c;
  end;
end;

ruleset drain: boolean; old: boolean do
  rule "clock edge"
    (drain -> fifo > 0)
    & (old -> out_reg.valid & out_reg.owner = SWEEP & sweep.phase = SWEEP_P)
  ==>
  var e: edge_t;
      data: entry_t;
      next_port: port_t;
      next_out: read_t;
      stalled: boolean;
      go: boolean;
      start_descriptor: boolean;
      sweep_allowed: boolean;
      sweep_held: boolean;
      written: boolean;
      n: entry_t;
  begin
    e.read := false;
    e.writes := 0;
    e.final := false;
    e.event := false;
    stalled := false;
    sweep_held := false;
    written := false;
    next_port.access := PORT_IDLE;

    -- conditions on the state before the edge
    go := fifo < FIFO_DEPTH & queue_count = 0 & free.refill = REFILL_NONE;
    start_descriptor := offer.valid & !descriptor.active
                        & (ARBITER_WAITS = 0 | sweep.phase = SWEEP_WAIT);
    sweep_allowed := SWEEP_EN = 1 & !offer.valid & fifo < FIFO_DEPTH & queue_count = 0
                     & free.refill = REFILL_NONE & (SWEEP_WAITS = 0 | !descriptor.active);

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
      next_port.access := PORT_WRITE;
      next_port.owner := TABLE_INIT;
      next_port.addr := init_index;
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
          assert same(data, latest[out_reg.addr]) "read misses an earlier write";
          switch out_reg.owner
          case DESCRIPTOR:
            assert SWEEP_WAITS = 0 | ARBITER_WAITS = 0 | (queue_count = 0 & free.refill = REFILL_NONE)
              "stage D meets a queued write or a refill";
            if STALL_AT_D = 0 & !go
               & ((data.key_valid & data.key = descriptor.key) | !data.next_valid) then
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
            sweep_held := e.final & (e.writes > 0 | e.event);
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
        next_port.addr := home_of(offer.key);
        descriptor.active := true;
        descriptor.key := offer.key;
        descriptor.kind := offer.kind;
        descriptor.steps := 0;
        offer.valid := false;
        undefine offer.key;
        undefine offer.kind;
      elsif sweep_allowed & sweep.phase = SWEEP_WAIT & !sweep_held then
        -- a first read, or the next operation at the last stage D of one without writes
        next_port.access := PORT_READ;
        next_port.owner := SWEEP;
        next_port.addr := sweep.at;
        sweep.phase := SWEEP_P;
      elsif queue_count > 0 then
        assert !queue[0].rmw | queue[0].age <= RMW_LIMIT
          "read-modify-write enters the port more than 5 cycles after its read";
        cover "tail link enters the port 5 cycles after its read"
          queue[0].rmw & queue[0].age = RMW_LIMIT & queue[0].owner = DESCRIPTOR
          & queue_count = 2;
        next_port.access := PORT_WRITE;
        next_port.owner := queue[0].owner;
        next_port.addr := queue[0].addr;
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
      sram[port.addr] := port.data;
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
      history[0].valid := true;
      history[0].owner := queue[0].owner;
      history[0].addr := queue[0].addr;
      history[0].data := queue[0].data;
    else
      undefine history[0];
      history[0].valid := false;
    end;
    if !history[1].valid then
      undefine history[1];
      history[1].valid := false;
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

invariant "every entry is free, in a chain, or an EMPTY home entry"
  init_index = ENTRIES ->
  forall x: addr_t do
    (in_free(x) ? 1 : 0) + (in_chain(x) ? 1 : 0) + (empty_home(x) ? 1 : 0) = 1
  end;

invariant "chains and the free list end"
  init_index = ENTRIES ->
  free_ends() & forall h: home_t do chain_ends(h) end;

invariant "free entries hold no key and lie in the cellar"
  init_index = ENTRIES ->
  forall x: addr_t do in_free(x) -> !is_home(x) & !latest[x].key_valid end;

invariant "an entry has one predecessor at most"
  init_index = ENTRIES ->
  forall x: addr_t do predecessors(x) <= 1 end;

invariant "a linked home entry is borrowed"
  init_index = ENTRIES ->
  forall x: addr_t do is_home(x) & predecessors(x) > 0 -> latest[x].borrowed end;

invariant "a key is held once and reached from its home entry"
  init_index = ENTRIES ->
  forall x: addr_t do
    latest[x].key_valid ->
      chain_has(home_of(latest[x].key), x)
      & forall y: addr_t do y != x & latest[y].key_valid -> latest[y].key != latest[x].key end
  end;

invariant "open exchanges are the keys in the table"
  init_index = ENTRIES ->
  forall k: key_t do
    open[k] = exists x: addr_t do latest[x].key_valid & latest[x].key = k end
  end;

invariant "a marked home entry is EMPTY"
  init_index = ENTRIES ->
  forall h: home_t do vector[h] -> empty_home(h) end;

invariant "second register follows the head"
  (init_index = ENTRIES & free.head_valid & free.refill = REFILL_NONE) ->
  free.second_valid = latest[free.head].next_valid
  & (free.second_valid -> free.second = latest[free.head].next);

invariant "SRAM holds every write once the queue is empty"
  (init_index = ENTRIES & queue_count = 0 & port.access != PORT_WRITE) ->
  forall a: addr_t do same(sram[a], latest[a]) end;

cover "two chains share a tail"
  init_index = ENTRIES & exists x: addr_t do !is_home(x) & chain_has(0, x) & chain_has(1, x) end;

liveness "engine gets back to idle"
  !offer.valid & !descriptor.active & sweep.phase = SWEEP_WAIT & queue_count = 0;
