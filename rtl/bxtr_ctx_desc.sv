module bxtr_ctx_desc
  import bxtr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  input  logic [1:0]   desc_link,
  output logic         desc_take,
  input  logic         enable,
  input  logic         sweep_active,
  input  logic         go,
  input  logic [7:0]   tick,
  output logic         busy,

  input  logic         probe_d,
  input  logic [8:0]   d_addr,
  input  logic [63:0]  d_c1,
  input  logic         d_key_hit,

  input  logic         free_head_valid,
  input  logic [8:0]   free_head,
  input  logic         home_any,
  input  logic [7:0]   home_lowest,

  output logic         read_request,
  output logic [8:0]   read_addr,

  output logic         push_first,
  output logic [8:0]   first_addr,
  output logic [63:0]  first_c0,
  output logic         push_second,
  output logic [8:0]   second_addr,
  output logic [63:0]  second_c0,
  output logic [8:0]   first_addr_hit,
  output logic [8:0]   first_addr_miss,
  output logic [2:0]   first_fields_hit,
  output logic [2:0]   first_fields_miss,
  output logic [63:0]  first_c1_both,
  output logic [9:0]   first_link_miss,
  output logic [8:0]   second_addr_hit,
  output logic [8:0]   second_addr_miss,
  output logic [2:0]   second_fields_hit,
  output logic [2:0]   second_fields_miss,
  output logic [63:0]  second_c1_both,
  output logic [9:0]   second_link_miss,

  output logic         free_pop,
  output logic         free_push,
  output logic         home_set,
  output logic [7:0]   home_set_addr,
  output logic         home_clear,
  output logic [7:0]   home_clear_addr,

  output logic         event_load,
  output logic [8:0]   event_new_entry,
  output logic [15:0]  event_lost_hit,
  output logic         event_out_of_order_hit,
  output logic         event_new_seq_hit,
  output logic [1:0]   event_end,
  output logic         event_errored,
  output logic [63:0]  key,
  output logic         pair,
  output logic [9:0]   length,
  output logic [15:0]  stamp,

  output logic         count_retired,
  output logic         count_untracked,
  output logic         count_opened,
  output logic         count_closed,
  output logic         count_aborted,
  output logic         count_lost,
  output logic         count_out_of_order,
  output logic         count_errored,
  output logic         open_up,
  output logic         open_down,
  output logic         uses_home
);

  // descriptor register
  logic        dir;
  logic        last_seq;
  logic [7:0]  seq_id;
  logic [15:0] seq_cnt;
  logic        errored;
  logic        abts;
  logic        end_seq;

  // entry at stage D
  logic        e_key_valid;
  logic        e_next_valid;
  logic        e_head_valid;
  logic [8:0]  e_head;
  logic        e_dir;
  logic        e_seq_open;
  logic [7:0]  e_seq_id;
  logic [15:0] e_expected;
  logic [8:0]  e_next;

  logic [7:0]  hash;
  logic        probe_home;
  logic        home_head_valid;
  logic [8:0]  home_head;
  logic        home_free;
  logic        pred_head;
  logic [8:0]  pred_addr;
  logic        self_head;
  logic [8:0]  next_addr;
  logic        hit;
  logic        chain_miss;
  logic        chain;
  logic        complete;
  logic        ends;
  logic        closes;
  logic        same_seq;
  logic [7:0]  ahead_low;
  logic        low_borrow;
  logic [7:0]  ahead_high;
  logic [7:0]  ahead_high_borrowed;
  logic [15:0] ahead;
  logic        behind;
  logic        skipped;
  logic [15:0] seq_next;
  logic [15:0] expected_new;
  logic [63:0] hit_c1;
  logic [63:0] new_c1;
  logic [63:0] free_c1;

  logic        self_free;
  logic        old_head_valid;
  logic [8:0]  old_head;
  logic        chain_empty;
  logic        use_self;
  logic        use_pop;
  logic        no_entry;
  logic [8:0]  target;

  assign desc_take = desc_valid & enable & ~busy & ~sweep_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key      <= 64'd0;
      pair     <= 1'b0;
      seq_id   <= 8'd0;
      seq_cnt  <= 16'd0;
      length   <= 10'd0;
      stamp    <= 16'd0;
      dir      <= 1'b0;
      last_seq <= 1'b0;
      errored  <= 1'b0;
      abts     <= 1'b0;
      end_seq  <= 1'b0;
      hash     <= 8'd0;
    end else if (desc_take) begin
      key      <= desc_data[DESC_ORIG_HI:DESC_OXID_LO];
      pair     <= desc_link[1];
      seq_id   <= desc_data[DESC_SEQID_HI:DESC_SEQID_LO];
      seq_cnt  <= desc_data[DESC_SEQCNT_HI:DESC_SEQCNT_LO];
      length   <= desc_data[DESC_LENGTH_HI:DESC_LENGTH_LO];
      stamp    <= desc_data[DESC_STAMP_HI:DESC_STAMP_LO];
      dir      <= desc_data[DESC_DIR];
      last_seq <= desc_data[DESC_LAST_SEQ];
      errored  <= desc_data[DESC_KIND_HI];
      abts     <= (desc_data[DESC_KIND_HI:DESC_KIND_LO] == KIND_ABTS);
      end_seq  <= (desc_data[DESC_KIND_HI:DESC_KIND_LO] == KIND_END);
      hash     <= desc_data[DESC_HASH_HI:DESC_HASH_LO];
    end
  end

  assign e_key_valid  = d_c1[C1_KEY_VALID];
  assign e_next_valid = d_c1[C1_NEXT_VALID];
  assign e_head_valid = d_c1[C1_HEAD_VALID];
  assign e_head       = d_c1[C1_HEAD_HI:C1_HEAD_LO];
  assign e_dir        = d_c1[C1_DIR];
  assign e_seq_open   = d_c1[C1_SEQ_OPEN];
  assign e_seq_id     = d_c1[C1_SEQID_HI:C1_SEQID_LO];
  assign e_expected   = d_c1[C1_EXP_HI:C1_EXP_LO];
  assign e_next       = d_c1[C1_NEXT_HI:C1_NEXT_LO];

  // hit, chain step or end of chain
  // The first probe reads the home entry, whose slot may hold an exchange of another chain.
  // The chain starts at its HEAD, and a slot that is the head of its own home's chain is
  // followed by its NEXT.
  assign self_head  = e_key_valid & e_head_valid & (e_head == {1'b0, hash});
  assign hit        = d_key_hit;
  assign chain_miss = probe_home ? (self_head ? e_next_valid : e_head_valid) : e_next_valid;
  assign next_addr  = (probe_home & ~self_head) ? e_head : e_next;

  // the home entry's view and the predecessor of the probe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_home      <= 1'b0;
      home_head_valid <= 1'b0;
      home_head       <= 9'd0;
      home_free       <= 1'b0;
      pred_head       <= 1'b0;
      pred_addr       <= 9'd0;
    end else if (desc_take) begin
      probe_home <= 1'b1;
      pred_head  <= 1'b1;
    end else if (probe_d) begin
      if (probe_home) begin
        home_head_valid <= e_head_valid;
        home_head       <= e_head;
        home_free       <= ~e_key_valid;
      end
      if (chain) begin
        probe_home <= 1'b0;
        pred_head  <= probe_home & ~self_head;
        pred_addr  <= d_addr;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (desc_take) begin
      busy <= 1'b1;
    end else if (complete) begin
      busy <= 1'b0;
    end
  end

  // a < b over 8 bits, in groups of two bits so that no borrow runs through the word
  function automatic logic below(input logic [7:0] a, input logic [7:0] b);
    logic result;
    logic higher_equal;
    result       = 1'b0;
    higher_equal = 1'b1;
    for (int g = 3; g >= 0; g--) begin
      result       = result | (higher_equal & (a[2*g +: 2] < b[2*g +: 2]));
      higher_equal = higher_equal & (a[2*g +: 2] == b[2*g +: 2]);
    end
    return result;
  endfunction

  // sequence check
  assign ends     = abts | (end_seq & last_seq);
  assign closes   = end_seq & last_seq;
  assign same_seq = e_seq_open & (e_dir == dir) & (e_seq_id == seq_id);
  assign seq_next = seq_cnt + 16'd1;

  // distance from the expected count, the upper half formed for both borrows of the lower half
  assign ahead_low           = seq_cnt[7:0] - e_expected[7:0];
  assign low_borrow          = below(seq_cnt[7:0], e_expected[7:0]);
  assign ahead_high          = seq_cnt[15:8] - e_expected[15:8];
  assign ahead_high_borrowed = seq_cnt[15:8] - e_expected[15:8] - 8'd1;
  assign ahead               = {low_borrow ? ahead_high_borrowed : ahead_high, ahead_low};
  assign behind              = ahead[15];
  assign skipped             = same_seq & ~behind & (seq_cnt != e_expected);
  assign expected_new        = (same_seq & behind) ? e_expected : seq_next;

  // place of a new exchange: its home entry when free, then the free list, then any free home
  // entry. Every ended exchange leaves its chain at once, so a free entry is always one of these.
  assign self_free      = probe_home ? ~e_key_valid : home_free;
  assign old_head_valid = probe_home ? e_head_valid : home_head_valid;
  assign old_head       = probe_home ? e_head : home_head;
  assign chain_empty    = probe_home & ~e_head_valid;
  assign use_self       = self_free;
  assign use_pop        = ~self_free & free_head_valid;
  assign no_entry       = ~self_free & ~free_head_valid & ~home_any;

  always_comb begin
    if (use_self) begin
      target = {1'b0, hash};
    end else if (use_pop) begin
      target = free_head;
    end else begin
      target = {1'b0, home_lowest};
    end
  end

  // update of the hit entry, or the new entry
  always_comb begin
    hit_c1                          = 64'd0;
    hit_c1[C1_KEY_VALID]            = 1'b1;
    hit_c1[C1_PAIR]                 = pair;
    hit_c1[C1_DIR]                  = dir;
    hit_c1[C1_SEQ_OPEN]             = ~end_seq;
    hit_c1[C1_SEQID_HI:C1_SEQID_LO] = seq_id;
    hit_c1[C1_EXP_HI:C1_EXP_LO]     = expected_new;
    hit_c1[C1_TICK_HI:C1_TICK_LO]   = tick;
  end

  always_comb begin
    new_c1                          = 64'd0;
    new_c1[C1_KEY_VALID]            = 1'b1;
    new_c1[C1_NEXT_VALID]           = use_self & old_head_valid;
    new_c1[C1_PAIR]                 = pair;
    new_c1[C1_DIR]                  = dir;
    new_c1[C1_SEQ_OPEN]             = ~end_seq;
    new_c1[C1_SEQID_HI:C1_SEQID_LO] = seq_id;
    new_c1[C1_EXP_HI:C1_EXP_LO]     = seq_next;
    new_c1[C1_NEXT_HI:C1_NEXT_LO]   = use_self ? old_head : 9'd0;
    new_c1[C1_TICK_HI:C1_TICK_LO]   = tick;
  end

  // an ended cellar entry goes on the free list
  always_comb begin
    free_c1                        = 64'd0;
    free_c1[C1_NEXT_VALID]         = free_head_valid;
    free_c1[C1_NEXT_HI:C1_NEXT_LO] = free_head;
  end

  // The decision of stage D is formed once for a hit and once for a miss. The hit comes last,
  // out of the key compare, so it chooses between the two at the last level, and the rest of
  // the decision is formed while the compare runs.
  typedef struct packed {
    logic        chain_miss;
    logic        probe_d;
    logic        go;
    logic        desc_take;
    logic [7:0]  desc_hash;
    logic [8:0]  d_addr;
    logic [8:0]  next_addr;
    logic        errored;
    logic        abts;
    logic        no_entry;
    logic        ends;
    logic        e_next_valid;
    logic [8:0]  e_next;
    logic [8:0]  target;
    logic [63:0] hit_c1;
    logic [63:0] new_c1;
    logic [63:0] free_c1;
    logic        pred_head;
    logic [7:0]  hash;
    logic [8:0]  pred_addr;
    logic        use_self;
    logic        chain_empty;
    logic        use_pop;
    logic        skipped;
    logic [15:0] ahead;
    logic        same_seq;
    logic        behind;
    logic        closes;
  } decide_in_t;

  typedef struct packed {
    logic        chain;
    logic        complete;
    logic        read_request;
    logic [8:0]  read_addr;
    logic        push_first;
    logic [8:0]  first_addr;
    logic [2:0]  first_fields;
    logic [63:0] first_c1;
    logic        push_second;
    logic [8:0]  second_addr;
    logic [2:0]  second_fields;
    logic [63:0] second_c1;
    logic        free_pop;
    logic        free_push;
    logic        home_set;
    logic        home_clear;
    logic        event_load;
    logic [15:0] event_lost;
    logic        event_out_of_order;
    logic        event_new_seq;
    logic        count_untracked;
    logic        count_opened;
    logic        count_closed;
    logic        count_aborted;
    logic        count_lost;
    logic        count_out_of_order;
    logic        count_errored;
    logic        open_up;
    logic        open_down;
  } decision_t;

  // the decision for a hit (hv 1) or a miss (hv 0); it reads only its arguments
  function automatic decision_t decide(input logic hv, input decide_in_t i);
    decision_t   o;
    logic        replay;
    logic        sequence_checked;
    logic        opens;
    logic        inserts;
    logic        retires;
    logic [63:0] link_c1;
    logic [63:0] head_c1;

    o          = '0;
    o.chain    = ~hv & i.chain_miss;
    o.complete = i.probe_d & ~o.chain & i.go;
    replay     = i.probe_d & ~o.chain & ~i.go;

    // The engine does not hold stage D while it waits. It reads the probe entry again, because
    // held data would miss writes that leave the history in the meantime.
    o.read_request = i.desc_take | (i.probe_d & o.chain) | replay;
    o.read_addr    = i.desc_take ? {1'b0, i.desc_hash} : (replay ? i.d_addr : i.next_addr);

    sequence_checked = hv & ~i.errored & ~i.abts;
    opens            = ~hv & ~i.errored & ~i.no_entry;
    inserts          = opens & ~i.ends;
    retires          = hv & ~i.errored & i.ends;

    // link to the new entry from the tail, or the ended entry's successor for its predecessor
    link_c1 = 64'd0;
    if (retires) begin
      link_c1[C1_NEXT_VALID]         = i.e_next_valid;
      link_c1[C1_NEXT_HI:C1_NEXT_LO] = i.e_next;
    end else begin
      link_c1[C1_NEXT_VALID]         = 1'b1;
      link_c1[C1_NEXT_HI:C1_NEXT_LO] = i.target;
    end

    head_c1                        = 64'd0;
    head_c1[C1_HEAD_VALID]         = retires ? i.e_next_valid : 1'b1;
    head_c1[C1_HEAD_HI:C1_HEAD_LO] = retires ? i.e_next : i.target;

    // Each write carries only its own fields, so no write needs a read older than 5 cycles. A
    // hit's own entry goes first, so that it enters the port within 5 cycles of its read. An
    // ended exchange's entry is then unlinked at its predecessor, the home entry's HEAD or the
    // NEXT of the entry read before it. A new exchange is linked first, at the tail or at the
    // home entry's HEAD, and its entry follows. A new exchange in its own home entry becomes the
    // head of the chain.
    o.push_first    = o.complete & ((hv & ~i.errored) | inserts);
    o.push_second   = o.complete & (retires | inserts);
    o.first_addr    = i.d_addr;
    o.first_fields  = 3'b001;
    o.first_c1      = i.hit_c1;
    o.second_addr   = i.target;
    o.second_fields = 3'b011;
    o.second_c1     = i.new_c1;
    if (retires) begin
      o.first_fields  = i.d_addr[8] ? 3'b011 : 3'b001;
      o.first_c1      = i.free_c1;
      o.second_addr   = i.pred_head ? {1'b0, i.hash} : i.pred_addr;
      o.second_fields = i.pred_head ? 3'b100 : 3'b010;
      o.second_c1     = i.pred_head ? head_c1 : link_c1;
    end else if (!hv) begin
      o.first_addr   = (i.use_self | i.chain_empty) ? {1'b0, i.hash} : i.d_addr;
      o.first_fields = (i.use_self | i.chain_empty) ? 3'b100 : 3'b010;
      o.first_c1     = (i.use_self | i.chain_empty) ? head_c1 : link_c1;
    end

    // free entries, none taken by an exchange that ends with its opening frame
    o.free_pop   = o.complete & inserts & i.use_pop;
    o.free_push  = o.complete & retires & i.d_addr[8];
    o.home_clear = o.complete & inserts & ~i.use_pop;
    o.home_set   = o.complete & retires & ~i.d_addr[8];

    // event
    o.event_load         = o.complete & (hv | opens);
    o.event_lost         = (sequence_checked & i.skipped) ? i.ahead : 16'd0;
    o.event_out_of_order = sequence_checked & i.same_seq & i.behind;
    o.event_new_seq      = ~hv | (sequence_checked & ~i.same_seq);

    // counters
    o.count_untracked    = o.complete & ~hv & ~i.errored & i.no_entry;
    o.count_opened       = o.complete & opens;
    o.count_closed       = o.complete & (hv | opens) & ~i.errored & ~i.abts & i.closes;
    o.count_aborted      = o.complete & (hv | opens) & i.abts;
    o.count_lost         = o.complete & sequence_checked & i.skipped;
    o.count_out_of_order = o.complete & o.event_out_of_order;
    o.count_errored      = o.complete & hv & i.errored;
    o.open_up            = o.complete & opens & ~i.ends;
    o.open_down          = o.complete & hv & ~i.errored & i.ends;
    return o;
  endfunction

  decide_in_t decide_in;
  decision_t  on_hit;
  decision_t  on_miss;
  decision_t  decision;

  always_comb begin
    decide_in.chain_miss   = chain_miss;
    decide_in.probe_d      = probe_d;
    decide_in.go           = go;
    decide_in.desc_take    = desc_take;
    decide_in.desc_hash    = desc_data[DESC_HASH_HI:DESC_HASH_LO];
    decide_in.d_addr       = d_addr;
    decide_in.next_addr    = next_addr;
    decide_in.errored      = errored;
    decide_in.abts         = abts;
    decide_in.no_entry     = no_entry;
    decide_in.ends         = ends;
    decide_in.e_next_valid = e_next_valid;
    decide_in.e_next       = e_next;
    decide_in.target       = target;
    decide_in.hit_c1       = hit_c1;
    decide_in.new_c1       = new_c1;
    decide_in.free_c1      = free_c1;
    decide_in.pred_head    = pred_head;
    decide_in.hash         = hash;
    decide_in.pred_addr    = pred_addr;
    decide_in.use_self     = use_self;
    decide_in.chain_empty  = chain_empty;
    decide_in.use_pop      = use_pop;
    decide_in.skipped      = skipped;
    decide_in.ahead        = ahead;
    decide_in.same_seq     = same_seq;
    decide_in.behind       = behind;
    decide_in.closes       = closes;
  end

  assign on_hit    = decide(1'b1, decide_in);
  assign on_miss   = decide(1'b0, decide_in);
  assign decision  = hit ? on_hit : on_miss;

  assign chain              = decision.chain;
  assign complete           = decision.complete;
  assign read_request       = decision.read_request;
  assign read_addr          = decision.read_addr;
  assign push_first         = decision.push_first;
  assign first_addr         = decision.first_addr;
  assign first_c0           = key;
  assign push_second        = decision.push_second;
  assign second_addr        = decision.second_addr;
  assign second_c0          = key;
  assign free_pop           = decision.free_pop;
  assign free_push          = decision.free_push;
  assign home_clear         = decision.home_clear;
  assign home_clear_addr    = target[7:0];
  assign home_set           = decision.home_set;
  assign home_set_addr      = d_addr[7:0];
  assign event_load         = decision.event_load;
  assign event_errored      = errored;
  assign count_retired      = complete;

  // The write-back queue and the event register keep both versions of what the hit chooses,
  // and choose by a copy of the hit that they register beside them. Each write carries only
  // its fields, and of those only LINK is written by both versions: the first write's SLOT
  // comes from a hit and its HEAD from a miss, the second write's SLOT from a miss and its
  // HEAD from a hit.
  assign first_addr_hit     = on_hit.first_addr;
  assign first_addr_miss    = on_miss.first_addr;
  assign first_fields_hit   = on_hit.first_fields;
  assign first_fields_miss  = on_miss.first_fields;
  assign first_c1_both      = (on_hit.first_c1 & (C1_SLOT_BITS | C1_LINK_BITS)) | (on_miss.first_c1 & C1_HEAD_BITS);
  assign first_link_miss    = {on_miss.first_c1[C1_NEXT_VALID], on_miss.first_c1[C1_NEXT_HI:C1_NEXT_LO]};
  assign second_addr_hit    = on_hit.second_addr;
  assign second_addr_miss   = on_miss.second_addr;
  assign second_fields_hit  = on_hit.second_fields;
  assign second_fields_miss = on_miss.second_fields;
  assign second_c1_both     = (on_hit.second_c1 & (C1_HEAD_BITS | C1_LINK_BITS)) | (on_miss.second_c1 & C1_SLOT_BITS);
  assign second_link_miss   = {on_miss.second_c1[C1_NEXT_VALID], on_miss.second_c1[C1_NEXT_HI:C1_NEXT_LO]};

  assign event_new_entry        = target;
  assign event_lost_hit         = on_hit.event_lost;
  assign event_out_of_order_hit = on_hit.event_out_of_order;
  assign event_new_seq_hit      = on_hit.event_new_seq;

  // assertion state only: a decision that may take its entry from the home vector
  assign uses_home = probe_d & ~self_free & ~free_head_valid;
  assign count_untracked    = decision.count_untracked;
  assign count_opened       = decision.count_opened;
  assign count_closed       = decision.count_closed;
  assign count_aborted      = decision.count_aborted;
  assign count_lost         = decision.count_lost;
  assign count_out_of_order = decision.count_out_of_order;
  assign count_errored      = decision.count_errored;
  assign open_up            = decision.open_up;
  assign open_down          = decision.open_down;

  always_comb begin
    if (errored) begin
      event_end = END_NONE;
    end else if (abts) begin
      event_end = END_ABORT;
    end else if (closes) begin
      event_end = END_CLOSE;
    end else begin
      event_end = END_NONE;
    end
  end

  // assertion state only
  logic event_sent;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_sent <= 1'b0;
    end else if (desc_take) begin
      event_sent <= 1'b0;
    end else if (event_load) begin
      event_sent <= 1'b1;
    end
  end

  a_take_idle: assert property (@(posedge clk) disable iff (!rst_n) !desc_take || (!busy && !probe_d));
  a_probe_busy: assert property (@(posedge clk) disable iff (!rst_n) !probe_d || busy);
  a_one_event: assert property (@(posedge clk) disable iff (!rst_n) !(event_load && event_sent));
  // the fields that the versions of each write leave to one version (see first_c1_both)
  a_write_fields: assert property (@(posedge clk) disable iff (!rst_n) !probe_d ||
    (!on_hit.first_fields[FIELD_HEAD] && !on_miss.first_fields[FIELD_SLOT] && !(on_hit.push_second && on_hit.second_fields[FIELD_SLOT]) && !on_miss.second_fields[FIELD_HEAD]));
  a_event_served: assert property (@(posedge clk) disable iff (!rst_n) !event_load || complete);

endmodule
