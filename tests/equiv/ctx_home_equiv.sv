module ctx_home_equiv (
  input logic       clk,
  input logic       rst_n,
  input logic       set_valid,
  input logic [7:0] set_addr,
  input logic       clear_valid,
  input logic [7:0] clear_addr
);

  logic       original_any;
  logic [7:0] original_lowest;
  logic       mutant_any;
  logic [7:0] mutant_lowest;

  bxtr_ctx_home_original u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .set_valid   (set_valid),
    .set_addr    (set_addr),
    .clear_valid (clear_valid),
    .clear_addr  (clear_addr),
    .free_any    (original_any),
    .free_lowest (original_lowest)
  );

  bxtr_ctx_home_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .set_valid   (set_valid),
    .set_addr    (set_addr),
    .clear_valid (clear_valid),
    .clear_addr  (clear_addr),
    .free_any    (mutant_any),
    .free_lowest (mutant_lowest)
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
    assume (!(set_valid && clear_valid));
  end

  // The engine reads home_lowest only when home_any is 1, and home_any whenever a new exchange
  // finds no free cellar entry.
  always_comb begin
    equal_where_read: assert (original_any == mutant_any && (!original_any || original_lowest == mutant_lowest));
    equal_unless_empty: assert (!original_any || (mutant_any && original_lowest == mutant_lowest));
  end

endmodule
