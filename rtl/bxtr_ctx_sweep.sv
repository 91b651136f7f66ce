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

  output logic        active,
  output logic        read_request,
  output logic [8:0]  read_addr,

  output logic        push_first,
  output logic [8:0]  first_addr,
  output logic [63:0] first_c0,
  output logic [63:0] first_c1,
  output logic        push_second,
  output logic [8:0]  second_addr,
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
    WAIT_P,
    WAIT_N,
    WAIT_P_AGAIN
  } state_t;

  state_t     state;
  logic [7:0] home;
  logic [8:0] current;
  logic [8:0] successor;
  logic       successor_next_valid;
  logic [8:0] successor_next;
  logic       drop_home;

  logic       start;
  logic       at_p;
  logic       at_n;
  logic       at_p_again;
  logic       key_valid;
  logic       next_valid;
  logic       borrowed;
  logic [8:0] next;
  logic [7:0] last_tick;
  logic [7:0] window_start;
  logic       window_wraps;
  logic       after_start;
  logic       before_end;
  logic       recent;
  logic       old_entry;
  logic       unlink_cellar;
  logic       unlink_home;
  logic       mark_home;
  logic       walk_start;
  logic       at_tail;
  logic       move_on;
  logic [7:0] home_next;

  assign active     = (state != IDLE);
  assign start      = (state == IDLE) & start_allowed;
  assign at_p       = sweep_d & (state == WAIT_P);
  assign at_n       = sweep_d & (state == WAIT_N);
  assign at_p_again = sweep_d & (state == WAIT_P_AGAIN);

  assign key_valid  = d_c1[C1_KEY_VALID];
  assign next_valid = d_c1[C1_NEXT_VALID];
  assign borrowed   = d_c1[C1_BORROWED];
  assign next       = d_c1[C1_NEXT_HI:C1_NEXT_LO];
  assign home_next  = home + 8'd1;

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

  // operation 1: the age is kept modulo 256 ticks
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

  // operations 2 and 3, decided on N
  assign unlink_cellar = d_addr[8] & ~key_valid;
  assign unlink_home   = ~d_addr[8] & ~key_valid & ~next_valid & borrowed;

  // operation 4
  assign mark_home = ~d_addr[8] & ~key_valid & ~next_valid & ~borrowed;

  // A borrowed home entry is a node of a chain that is walked from another home, so no walk
  // starts there. Each entry is then visited once a round.
  assign walk_start = (current == {1'b0, home});
  assign at_tail    = ~next_valid | (walk_start & borrowed);

  // an operation without writes goes on to the next one when nothing waits
  assign move_on = start_allowed & ((at_p & ~old_entry & at_tail) | (at_n & ~unlink_cellar & ~unlink_home));

  assign read_request = start | move_on | (at_p & ~old_entry & ~at_tail) | (at_n & (unlink_cellar | unlink_home));

  always_comb begin
    if (at_p & at_tail) begin
      read_addr = {1'b0, home_next};
    end else if (at_p) begin
      read_addr = next;
    end else if (at_n & ~unlink_cellar & ~unlink_home) begin
      read_addr = successor;
    end else begin
      read_addr = current;
    end
  end

  assign timed_out = at_p & old_entry;

  // writes of operations 1, 2 and 3
  always_comb begin
    push_first  = timed_out | at_p_again;
    first_addr  = d_addr;
    first_c0    = d_c0;
    first_c1    = d_c1;
    push_second = at_p_again;
    second_addr = successor;
    second_c0   = 64'd0;
    second_c1   = 64'd0;
    if (timed_out) begin
      first_c1[C1_KEY_VALID] = 1'b0;
    end
    if (at_p_again & drop_home) begin
      first_c1[C1_NEXT_VALID] = 1'b0;
    end
    if (at_p_again & ~drop_home) begin
      first_c1[C1_NEXT_VALID]          = successor_next_valid;
      first_c1[C1_NEXT_HI:C1_NEXT_LO]  = successor_next;
      second_c1[C1_NEXT_VALID]         = free_head_valid;
      second_c1[C1_NEXT_HI:C1_NEXT_LO] = free_head;
    end
  end

  assign free_push      = at_p_again & ~drop_home;
  assign free_push_addr = successor;

  always_comb begin
    home_set      = 1'b0;
    home_set_addr = d_addr[7:0];
    if (timed_out) begin
      home_set = ~d_addr[8] & ~next_valid & ~borrowed;
    end else if (at_p) begin
      home_set = mark_home;
    end else if (at_p_again) begin
      home_set      = drop_home;
      home_set_addr = successor[7:0];
    end
  end

  // walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state                <= IDLE;
      home                 <= 8'd0;
      current              <= 9'd0;
      successor            <= 9'd0;
      successor_next_valid <= 1'b0;
      successor_next       <= 9'd0;
      drop_home            <= 1'b0;
    end else begin
      if (start) begin
        state <= WAIT_P;
      end

      if (at_p) begin
        if (old_entry) begin
          state <= IDLE;
        end else if (~at_tail) begin
          state     <= WAIT_N;
          successor <= next;
        end else begin
          state   <= IDLE;
          home    <= home_next;
          current <= {1'b0, home_next};
        end
      end

      if (at_n) begin
        successor_next_valid <= next_valid;
        successor_next       <= next;
        drop_home            <= unlink_home;
        if (unlink_cellar | unlink_home) begin
          state <= WAIT_P_AGAIN;
        end else begin
          state   <= IDLE;
          current <= successor;
        end
      end

      if (at_p_again) begin
        state <= IDLE;
      end

      if (move_on) begin
        state <= WAIT_P;
      end
    end
  end

  a_walk_unchanged: assert property (@(posedge clk) disable iff (!rst_n) !at_p_again || (next_valid && next == successor && d_addr == current));
  a_walk_address: assert property (@(posedge clk) disable iff (!rst_n) !(at_p || at_n) || d_addr == ((state == WAIT_P) ? current : successor));

endmodule
