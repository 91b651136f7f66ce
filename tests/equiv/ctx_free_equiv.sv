// The free list against its mutant in which a pop leaves second_valid as it is, both driven
// as the context engine drives the free list: a pop only with a head and no refill pending,
// a push never with a pop or a refill pending, and a refill only while one is pending.
module ctx_free_equiv (
  input logic        clk,
  input logic        rst_n,
  input logic        pop,
  input logic        push,
  input logic [8:0]  push_addr,
  input logic        refill_d,
  input logic [63:0] d_c1
);

  logic       original_head_valid;
  logic [8:0] original_head;
  logic       original_refill_pending;
  logic       original_read_request;
  logic [8:0] original_read_addr;
  logic       mutant_head_valid;
  logic [8:0] mutant_head;
  logic       mutant_refill_pending;
  logic       mutant_read_request;
  logic [8:0] mutant_read_addr;

  bxtr_ctx_free u_original (
    .clk            (clk),
    .rst_n          (rst_n),
    .pop            (pop),
    .push           (push),
    .push_addr      (push_addr),
    .refill_d       (refill_d),
    .d_c1           (d_c1),
    .head_valid     (original_head_valid),
    .head           (original_head),
    .refill_pending (original_refill_pending),
    .read_request   (original_read_request),
    .read_addr      (original_read_addr)
  );

  bxtr_ctx_free_mutant u_mutant (
    .clk            (clk),
    .rst_n          (rst_n),
    .pop            (pop),
    .push           (push),
    .push_addr      (push_addr),
    .refill_d       (refill_d),
    .d_c1           (d_c1),
    .head_valid     (mutant_head_valid),
    .head           (mutant_head),
    .refill_pending (mutant_refill_pending),
    .read_request   (mutant_read_request),
    .read_addr      (mutant_read_addr)
  );

  // power-up reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    pop_ready: assume (!pop || (original_head_valid && !original_refill_pending));
    push_alone: assume (!push || (!pop && !original_refill_pending));
    refill_expected: assume (!refill_d || original_refill_pending);
  end

  // The engine reads read_addr only with read_request.
  always_comb begin
    outputs_equal: assert (original_head_valid == mutant_head_valid && original_head == mutant_head &&
                           original_refill_pending == mutant_refill_pending &&
                           original_read_request == mutant_read_request &&
                           (!original_read_request || original_read_addr == mutant_read_addr));
  end

endmodule
