module bxtr_ctx_free
  import bxtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        pop,
  input  logic        push,
  input  logic [8:0]  push_addr,

  input  logic        refill_d,
  input  logic [63:0] d_c1,

  output logic        head_valid,
  output logic [8:0]  head,
  output logic        refill_pending,
  output logic        read_request,
  output logic [8:0]  read_addr
);

  logic       second_valid;
  logic [8:0] second;

  // the refill reads the entry that becomes the head, for its successor
  assign read_request = pop & second_valid;
  assign read_addr    = second;

  // reset state matches the table sweep: cellar 256, 257, ... 511
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid     <= 1'b1;
      head           <= 9'd256;
      second_valid   <= 1'b1;
      second         <= 9'd257;
      refill_pending <= 1'b0;
    end else if (pop) begin
      head_valid     <= second_valid;
      head           <= second;
      second_valid   <= 1'b0;
      refill_pending <= second_valid;
    end else if (push) begin
      head_valid     <= 1'b1;
      head           <= push_addr;
      second_valid   <= head_valid;
      second         <= head;
    end else if (refill_d) begin
      second_valid   <= d_c1[C1_NEXT_VALID];
      second         <= d_c1[C1_NEXT_HI:C1_NEXT_LO];
      refill_pending <= 1'b0;
    end
  end

  a_pop_valid: assert property (@(posedge clk) disable iff (!rst_n) !pop || (head_valid && !refill_pending));
  a_push_idle: assert property (@(posedge clk) disable iff (!rst_n) !push || (!pop && !refill_pending));
  a_refill_expected: assert property (@(posedge clk) disable iff (!rst_n) !refill_d || refill_pending);
  a_free_not_live: assert property (@(posedge clk) disable iff (!rst_n) !refill_d || !d_c1[C1_KEY_VALID]);
  a_head_in_cellar: assert property (@(posedge clk) disable iff (!rst_n) !head_valid || head[8]);

endmodule
