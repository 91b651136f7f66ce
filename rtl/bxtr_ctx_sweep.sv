module bxtr_ctx_sweep
  import bxtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start_allowed,
  input  logic [6:0]  timeout,
  input  logic [7:0]  tick,

  input  logic        sweep_d,
  input  logic [8:0]  d_addr,
  input  logic [63:0] d_c0,
  input  logic [63:0] d_c1,

  input  logic        free_head_valid,
  input  logic [8:0]  free_head,

  input  logic        desc_first,
  input  logic [8:0]  desc_first_addr,
  input  logic        desc_second,
  input  logic [8:0]  desc_second_addr,

  output logic        active,
  output logic        read_request,
  output logic [8:0]  read_addr,

  output logic        push_first,
  output logic [8:0]  first_addr,
  output logic [2:0]  first_fields,
  output logic [63:0] first_c0,
  output logic [63:0] first_c1,
  output logic        push_second,
  output logic [8:0]  second_addr,
  output logic [2:0]  second_fields,
  output logic [63:0] second_c0,
  output logic [63:0] second_c1,

  output logic        free_push,
  output logic [8:0]  free_push_addr,
  output logic        home_set,
  output logic [7:0]  home_set_addr,
  output logic        timed_out
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT_PRED,
    WAIT_NODE
  } state_t;

  state_t     state;
  logic [7:0] home;
  logic       pred_head;
  logic [8:0] pred;
  logic [8:0] node;
  logic       known;
  logic       known_valid;
  logic [8:0] known_next;

  logic       start;
  logic       start_read;
  logic       start_node;
  logic       chain_done;
  logic       desc_write;
  logic       at_pred;
  logic       at_node;
  logic       key_valid;
  logic       next_valid;
  logic [8:0] next;
  logic       head_valid;
  logic [8:0] head;
  logic       link_valid;
  logic [8:0] link;
  logic       pred_gone;
  logic [7:0] last_tick;
  logic [7:0] window_start;
  logic       window_wraps;
  logic       after_start;
  logic       before_end;
  logic       recent;
  logic       old_entry;
  logic [7:0] home_next;

  assign active    = (state != IDLE);
  assign start      = (state == IDLE) & start_allowed;
  assign start_node = start & known & known_valid;
  assign chain_done = start & known & ~known_valid;
  assign start_read = start & ~known;
  assign desc_write = desc_first | desc_second;
  assign at_pred   = sweep_d & (state == WAIT_PRED);
  assign at_node   = sweep_d & (state == WAIT_NODE);

  assign key_valid  = d_c1[C1_KEY_VALID];
  assign next_valid = d_c1[C1_NEXT_VALID];
  assign next       = d_c1[C1_NEXT_HI:C1_NEXT_LO];
  assign head_valid = d_c1[C1_HEAD_VALID];
  assign head       = d_c1[C1_HEAD_HI:C1_HEAD_LO];
  assign home_next  = home + 8'd1;

  // successor of the predecessor, read again at each operation
  // A predecessor entry that has left the table since the last operation ends the walk of
  // this chain early; the next round visits the rest.
  assign pred_gone  = ~pred_head & ~key_valid;
  assign link_valid = pred_head ? head_valid : (next_valid & ~pred_gone);
  assign link       = pred_head ? head : next;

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

  // the age is kept modulo 256 ticks
  // An age up to TIMEOUT puts LAST_TICK in the window of TIMEOUT + 1 ticks that ends at the
  // current tick. The window start comes from registers alone, so the read data meets only two
  // comparators instead of a subtraction and a comparison.
  assign last_tick    = d_c1[C1_TICK_HI:C1_TICK_LO];
  assign window_start = tick - {1'b0, timeout};
  assign window_wraps = (tick < {1'b0, timeout});
  assign after_start  = ~below(last_tick, window_start);
  assign before_end   = ~below(tick, last_tick);
  assign recent       = window_wraps ? (after_start | before_end) : (after_start & before_end);
  assign old_entry    = key_valid & (timeout != 7'd0) & ~recent;

  // An operation reads the successor of the predecessor. The successor is known from the last
  // operation unless a descriptor has written the table since, and is otherwise found by
  // reading the predecessor first. The arbiter is held off until the writes are queued, so the
  // reads and the writes see one state of the chain.
  assign read_request = start_read | start_node | (at_pred & link_valid);

  always_comb begin
    if (at_pred) begin
      read_addr = link;
    end else if (start_node) begin
      read_addr = known_next;
    end else if (pred_head) begin
      read_addr = {1'b0, home};
    end else begin
      read_addr = pred;
    end
  end

  assign timed_out = at_node & old_entry;

  // a timed-out entry is cleared, then unlinked at its predecessor
  always_comb begin
    push_first    = timed_out;
    first_addr    = d_addr;
    first_fields  = d_addr[8] ? 3'b011 : 3'b001;
    first_c0      = d_c0;
    first_c1      = 64'd0;
    push_second   = timed_out;
    second_addr   = pred_head ? {1'b0, home} : pred;
    second_fields = pred_head ? 3'b100 : 3'b010;
    second_c0     = 64'd0;
    second_c1     = 64'd0;
    first_c1[C1_NEXT_VALID]         = free_head_valid;
    first_c1[C1_NEXT_HI:C1_NEXT_LO] = free_head;
    if (pred_head) begin
      second_c1[C1_HEAD_VALID]         = next_valid;
      second_c1[C1_HEAD_HI:C1_HEAD_LO] = next;
    end else begin
      second_c1[C1_NEXT_VALID]         = next_valid;
      second_c1[C1_NEXT_HI:C1_NEXT_LO] = next;
    end
  end

  assign free_push      = timed_out & d_addr[8];
  assign free_push_addr = d_addr;
  assign home_set       = timed_out & ~d_addr[8];
  assign home_set_addr  = d_addr[7:0];

  // walk, one operation between descriptors
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      home      <= 8'd0;
      pred_head   <= 1'b1;
      pred        <= 9'd0;
      node        <= 9'd0;
      known       <= 1'b0;
      known_valid <= 1'b0;
      known_next  <= 9'd0;
    end else begin
      if (start_read) begin
        state <= WAIT_PRED;
      end

      if (start_node) begin
        state <= WAIT_NODE;
        node  <= known_next;
      end

      if (chain_done) begin
        home      <= home_next;
        pred_head <= 1'b1;
        known     <= 1'b0;
      end

      if (at_pred) begin
        if (link_valid) begin
          state <= WAIT_NODE;
          node  <= link;
        end else begin
          state     <= IDLE;
          home      <= home_next;
          pred_head <= 1'b1;
        end
      end

      if (at_node) begin
        state       <= IDLE;
        known       <= 1'b1;
        known_valid <= next_valid;
        known_next  <= next;
        if (!old_entry) begin
          pred_head <= 1'b0;
          pred      <= node;
        end
      end

      // A descriptor's write may change the successor, and one that writes the predecessor may
      // have moved it out of this chain, whose walk then starts again at its home entry.
      if (desc_write) begin
        known <= 1'b0;
      end

      if (((desc_first && desc_first_addr == pred) || (desc_second && desc_second_addr == pred)) && !pred_head) begin
        pred_head <= 1'b1;
      end
    end
  end

  a_walk_address: assert property (@(posedge clk) disable iff (!rst_n) !at_node || d_addr == node);
  a_pred_address: assert property (@(posedge clk) disable iff (!rst_n) !at_pred || d_addr == (pred_head ? {1'b0, home} : pred));

endmodule
