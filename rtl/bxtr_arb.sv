module bxtr_arb
  import bxtr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   dq_valid,
  input  logic [3:0]   dq_toggle,
  input  logic [3:0]   dq_more,
  input  logic [127:0] dq_data0,
  input  logic [127:0] dq_data1,
  input  logic [127:0] dq_data2,
  input  logic [127:0] dq_data3,
  output logic [3:0]   dq_pop_toggle,
  output logic         desc_valid,
  output logic [127:0] desc_data,
  output logic [1:0]   desc_link,
  input  logic         desc_take,
  output logic         offered
);

  logic [3:0]   capture_valid;
  logic [3:0]   capture_toggle;
  logic [3:0]   capture_more;
  logic [127:0] capture_data [4];
  logic [15:0]  capture_stamp [4];

  logic [3:0]   offer;
  logic [3:0]   waiting;
  logic [3:0]   taken;
  logic         desc_more;
  logic         hold;
  logic [3:0]   older [4];
  logic [3:0]   winner;
  logic [3:0]   lowest;
  logic [3:0]   pick;
  logic [127:0] pick_data;
  logic         pick_more;
  logic         age_negative;

  // capture banks, straight from the partition pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid   <= 4'd0;
      capture_toggle  <= 4'd0;
      capture_more    <= 4'd0;
      capture_data[0] <= 128'd0;
      capture_data[1] <= 128'd0;
      capture_data[2] <= 128'd0;
      capture_data[3] <= 128'd0;
    end else begin
      capture_valid   <= dq_valid;
      capture_toggle  <= dq_toggle;
      capture_more    <= dq_more;
      capture_data[0] <= dq_data0;
      capture_data[1] <= dq_data1;
      capture_data[2] <= dq_data2;
      capture_data[3] <= dq_data3;
    end
  end

  assign offer = capture_valid & (capture_toggle ^ dq_pop_toggle);

  // a link popped with more queued is waited for, so that its next head takes part
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      taken[i] = desc_take & (desc_link == 2'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_pop_toggle <= 4'd0;
      waiting       <= 4'd0;
    end else begin
      dq_pop_toggle <= dq_pop_toggle ^ taken;
      for (int i = 0; i < 4; i++) begin
        if (taken[i]) begin
          waiting[i] <= desc_more;
        end else if (offer[i]) begin
          waiting[i] <= 1'b0;
        end
      end
    end
  end

  // a < b over 15 bits, in groups of three bits so that no borrow runs through the word
  function automatic logic below(input logic [14:0] a, input logic [14:0] b);
    logic result;
    logic higher_equal;
    result       = 1'b0;
    higher_equal = 1'b1;
    for (int g = 4; g >= 0; g--) begin
      result       = result | (higher_equal & (a[3*g +: 3] < b[3*g +: 3]));
      higher_equal = higher_equal & (a[3*g +: 3] == b[3*g +: 3]);
    end
    return result;
  endfunction

  // oldest stamp first, the lower link on equal stamps
  // One comparison serves both orders of a pair. The sign of the stamp difference is the xor of
  // both sign bits and the borrow of the lower bits. The higher link is older only when the
  // difference is negative and not half the range, since equal stamps go to the lower link.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      capture_stamp[i] = capture_data[i][DESC_STAMP_HI:DESC_STAMP_LO];
      older[i]         = 4'b1111;
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        age_negative = capture_stamp[j][15] ^ capture_stamp[i][15] ^ below(capture_stamp[j][14:0], capture_stamp[i][14:0]);
        older[i][j]  = ~age_negative;
        older[j][i]  = age_negative & (capture_stamp[j][14:0] != capture_stamp[i][14:0]);
      end
    end
    for (int i = 0; i < 4; i++) begin
      winner[i] = offer[i] & (&(older[i] | ~offer));
    end
  end

  // stamps more than half the range apart can leave no winner, and the lowest offering link is taken
  assign lowest[0] = offer[0] | (offer == 4'd0);
  assign lowest[1] = offer[1] & ~offer[0];
  assign lowest[2] = offer[2] & ~offer[1] & ~offer[0];
  assign lowest[3] = offer[3] & ~offer[2] & ~offer[1] & ~offer[0];
  assign pick      = (winner != 4'd0) ? winner : lowest;

  // one-hot select of the presented head
  always_comb begin
    pick_data = 128'd0;
    pick_more = 1'b0;
    for (int i = 0; i < 4; i++) begin
      pick_data = pick_data | ({128{pick[i]}} & capture_data[i]);
      pick_more = pick_more | (pick[i] & capture_more[i]);
    end
  end

  // The choice is made again every cycle until the engine takes it. Nothing is presented in the
  // cycle after a take, because the choice made in the take cycle still sees the taken head.
  assign hold = desc_take | (|(waiting & ~offer));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_data  <= 128'd0;
      desc_link  <= 2'd0;
      desc_more  <= 1'b0;
    end else if (hold) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= |offer;
      desc_data  <= pick_data;
      desc_link  <= {pick[3] | pick[2], pick[3] | pick[1]};
      desc_more  <= pick_more;
    end
  end

  assign offered = (|offer) | desc_valid;

  a_take_presented: assert property (@(posedge clk) disable iff (!rst_n) !desc_take || desc_valid);
  a_take_offered: assert property (@(posedge clk) disable iff (!rst_n) !desc_take || offer[desc_link]);
  a_one_winner: assert property (@(posedge clk) disable iff (!rst_n) (winner & (winner - 4'd1)) == 4'd0);
  a_one_pick: assert property (@(posedge clk) disable iff (!rst_n) (pick != 4'd0) && ((pick & (pick - 4'd1)) == 4'd0));

endmodule
