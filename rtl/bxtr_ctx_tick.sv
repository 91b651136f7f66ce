module bxtr_ctx_tick (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [23:0] tick_period,
  output logic [7:0]  tick
);

  logic [23:0] count;
  logic [24:0] count_next;

  assign count_next = {1'b0, count} + 25'd1;

  // a period lowered below the count wraps at once
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 24'd0;
      tick  <= 8'd0;
    end else if (tick_period != 24'd0) begin
      if (count_next >= {1'b0, tick_period}) begin
        count <= 24'd0;
        tick  <= tick + 8'd1;
      end else begin
        count <= count_next[23:0];
      end
    end
  end

endmodule
