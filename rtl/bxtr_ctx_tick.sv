module bxtr_ctx_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] tick_period,
  output logic [7:0]  tick
);

  logic [23:0] count;
  logic [23:0] count_next;
  logic [23:0] period_last;
  logic        wrap;

  // count + 1 reaches the period when the count has reached it or is one below, so the
  // increment and the compare run side by side
  assign count_next  = count + 24'd1;
  assign period_last = tick_period - 24'd1;
  assign wrap        = (count >= tick_period) | (count == period_last);

  // a period lowered below the count wraps at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 24'd0;
      tick  <= 8'd0;
    end else if (tick_period != 24'd0) begin
      if (wrap) begin
        count <= 24'd0;
        tick  <= tick + 8'd1;
      end else begin
        count <= count_next;
      end
    end
  end

endmodule
