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
  logic [3:0]   beats [4];
  logic [3:0]   winner;
  logic [1:0]   choice;
  logic [15:0]  age;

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

  // oldest stamp first, the lower link on equal stamps
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      capture_stamp[i] = capture_data[i][DESC_STAMP_HI:DESC_STAMP_LO];
    end
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        age        = capture_stamp[j] - capture_stamp[i];
        beats[i][j] = ~offer[j] | (i == j) | ((age != 16'd0) & ~age[15]) | ((age == 16'd0) & (i < j));
      end
      winner[i] = offer[i] & (&beats[i]);
    end
  end

  // stamps more than half the range apart can leave no winner, and the lowest offering link is taken
  always_comb begin
    choice = 2'd0;
    if (winner[3]) begin
      choice = 2'd3;
    end
    if (winner[2]) begin
      choice = 2'd2;
    end
    if (winner[1]) begin
      choice = 2'd1;
    end
    if (winner[0]) begin
      choice = 2'd0;
    end
    if (winner == 4'd0) begin
      for (int i = 3; i >= 0; i--) begin
        if (offer[i]) begin
          choice = 2'(i);
        end
      end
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
      desc_data  <= capture_data[choice];
      desc_link  <= choice;
      desc_more  <= capture_more[choice];
    end
  end

  assign offered = (|offer) | desc_valid;

  a_take_presented: assert property (@(posedge clk) !desc_take || desc_valid);
  a_take_offered: assert property (@(posedge clk) !desc_take || offer[desc_link]);
  a_one_winner: assert property (@(posedge clk) (winner & (winner - 4'd1)) == 4'd0);

endmodule
