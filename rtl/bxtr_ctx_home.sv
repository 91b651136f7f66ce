module bxtr_ctx_home (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       set_valid,
  input  logic [7:0] set_addr,
  input  logic       clear_valid,
  input  logic [7:0] clear_addr,
  output logic       free_any,
  output logic [7:0] free_lowest,
  output logic       settled
);

  logic         request_valid;
  logic         request_set;
  logic [7:0]   request_addr;
  logic         update_valid;
  logic         update_set;
  logic [7:0]   update_addr;
  logic [255:0] free_mark;

  logic [15:0]  group_any;
  logic [3:0]   group_index [16];
  logic [3:0]   lowest_group;

  // One update a cycle. A request is registered as it is made and applied two cycles later, so
  // that the decision that makes it and the vector, which stand apart, each have a cycle of
  // their own. The search shows an update at the fourth edge after its request, and the next
  // decision that reads the search comes no sooner than in that cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      request_set   <= 1'b0;
      request_addr  <= 8'd0;
      update_valid  <= 1'b0;
      update_set    <= 1'b0;
      update_addr   <= 8'd0;
    end else begin
      request_valid <= set_valid | clear_valid;
      request_set   <= set_valid;
      request_addr  <= set_valid ? set_addr : clear_addr;
      update_valid  <= request_valid;
      update_set    <= request_set;
      update_addr   <= request_addr;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mark <= 256'd0;
    end else if (update_valid) begin
      free_mark[update_addr] <= update_set;
    end
  end

  // lowest marked entry, in sixteen groups of sixteen
  always_comb begin
    for (int g = 0; g < 16; g++) begin
      group_any[g]   = |free_mark[16*g +: 16];
      group_index[g] = 4'd0;
      for (int b = 15; b >= 0; b--) begin
        if (free_mark[16*g+b]) begin
          group_index[g] = 4'(b);
        end
      end
    end
    lowest_group = 4'd0;
    for (int g = 15; g >= 0; g--) begin
      if (group_any[g]) begin
        lowest_group = 4'(g);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_any    <= 1'b0;
      free_lowest <= 8'd0;
    end else begin
      free_any    <= |group_any;
      free_lowest <= {lowest_group, group_index[lowest_group]};
    end
  end

  // assertion state only: no request is on its way into the search
  logic mark_changed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_changed <= 1'b0;
    end else begin
      mark_changed <= update_valid;
    end
  end

  assign settled = ~request_valid & ~update_valid & ~mark_changed;

  a_one_update: assert property (@(posedge clk) disable iff (!rst_n) !(set_valid && clear_valid));

endmodule
