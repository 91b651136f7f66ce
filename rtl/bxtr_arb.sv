module bxtr_arb
  import bxtr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   dq_toggle,
  input  logic [3:0]   dq_first,
  input  logic [3:0]   dq_more,
  input  logic [63:0]  dq_data0,
  input  logic [63:0]  dq_data1,
  input  logic [63:0]  dq_data2,
  input  logic [63:0]  dq_data3,
  output logic [3:0]   dq_pop_toggle,
  output logic         desc_valid,
  output logic [127:0] desc_data,
  output logic [1:0]   desc_link,
  input  logic         desc_take,
  output logic         offered
);

  logic [3:0]   capture_toggle;
  logic [3:0]   capture_first;
  logic [3:0]   capture_more;
  logic [63:0]  capture_beat [4];

  logic [3:0]   beat_seen;
  logic [3:0]   beat_write;
  logic [3:0]   upper_write;
  logic [3:0]   lower_write;
  logic [3:0]   partial;
  logic [3:0]   slot_write;
  logic [3:0]   slot_read;
  logic [1:0]   slot_valid [4];
  logic [63:0]  slot_upper [4][2];
  logic [63:0]  slot_lower [4][2];
  logic [127:0] head_data [4];
  logic [15:0]  head_stamp [4];
  logic [3:0]   behind;

  logic [3:0]   offer;
  logic [3:0]   pending;
  logic [3:0]   emptied;
  logic [3:0]   waiting;
  logic [3:0]   taken;
  logic         hold;
  logic [3:0]   older [4];
  logic [3:0]   winner;
  logic [3:0]   lowest;
  logic [3:0]   pick;
  logic [127:0] pick_data;
  logic         age_negative;

  // capture registers, one bank beside each partition pin group
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_toggle  <= 4'd0;
      capture_first   <= 4'd0;
      capture_more    <= 4'd0;
      capture_beat[0] <= 64'd0;
      capture_beat[1] <= 64'd0;
      capture_beat[2] <= 64'd0;
      capture_beat[3] <= 64'd0;
    end else begin
      capture_toggle  <= dq_toggle;
      capture_first   <= dq_first;
      capture_more    <= dq_more;
      capture_beat[0] <= dq_data0;
      capture_beat[1] <= dq_data1;
      capture_beat[2] <= dq_data2;
      capture_beat[3] <= dq_data3;
    end
  end

  // beats into the slots
  // A beat stays in its capture bank for two edges, and the toggle marks the first of them.
  assign beat_write  = capture_toggle ^ beat_seen;
  assign upper_write = beat_write & capture_first;
  assign lower_write = beat_write & ~capture_first;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      taken[i] = desc_take & (desc_link == 2'(i));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_seen     <= 4'd0;
      partial       <= 4'd0;
      slot_write    <= 4'd0;
      slot_read     <= 4'd0;
      slot_valid[0] <= 2'd0;
      slot_valid[1] <= 2'd0;
      slot_valid[2] <= 2'd0;
      slot_valid[3] <= 2'd0;
      dq_pop_toggle <= 4'd0;
    end else begin
      beat_seen     <= capture_toggle;
      dq_pop_toggle <= dq_pop_toggle ^ taken;
      for (int i = 0; i < 4; i++) begin
        if (upper_write[i]) begin
          partial[i] <= 1'b1;
        end else if (lower_write[i]) begin
          partial[i] <= 1'b0;
        end
        if (lower_write[i]) begin
          slot_write[i]                <= ~slot_write[i];
          slot_valid[i][slot_write[i]] <= 1'b1;
        end
        if (taken[i]) begin
          slot_read[i]                <= ~slot_read[i];
          slot_valid[i][slot_read[i]] <= 1'b0;
        end
      end
    end
  end

  // two slots a link, each half behind its own clock gate
  for (genvar l = 0; l < 4; l++) begin : link_slots
    for (genvar s = 0; s < 2; s++) begin : slot
      logic        upper_clk;
      logic        lower_clk;
      logic [63:0] upper;
      logic [63:0] lower;

      bxtr_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (upper_write[l] & (slot_write[l] == 1'(s))),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
      );

      bxtr_clock_gate u_lower_gate (
        .clk         (clk),
        .enable      (lower_write[l] & (slot_write[l] == 1'(s))),
        .test_enable (scan_en),
        .gated_clk   (lower_clk)
      );

      always_ff @(posedge upper_clk or negedge rst_n) begin
        if (!rst_n) begin
          upper <= 64'd0;
        end else begin
          upper <= capture_beat[l];
        end
      end

      always_ff @(posedge lower_clk or negedge rst_n) begin
        if (!rst_n) begin
          lower <= 64'd0;
        end else begin
          lower <= capture_beat[l];
        end
      end

      assign slot_upper[l][s] = upper;
      assign slot_lower[l][s] = lower;
    end
  end

  // head slots
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      offer[i]     = slot_valid[i][slot_read[i]];
      behind[i]    = slot_valid[i][~slot_read[i]];
      head_data[i] = {slot_upper[i][slot_read[i]], slot_lower[i][slot_read[i]]};
    end
  end

  // A take that empties a link's slots, while that link still holds descriptors, is waited
  // for, so that the link's next descriptor takes part. A take with a second slot filled
  // needs no wait.
  assign pending = capture_more | partial;
  assign emptied = taken & ~behind & ~lower_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 4'd0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (taken[i]) begin
          waiting[i] <= emptied[i];
        end else if (offer[i] || !pending[i]) begin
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
      head_stamp[i] = head_data[i][DESC_STAMP_HI:DESC_STAMP_LO];
      older[i]      = 4'b1111;
    end
    for (int i = 0; i < 3; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        age_negative = head_stamp[j][15] ^ head_stamp[i][15] ^ below(head_stamp[j][14:0], head_stamp[i][14:0]);
        older[i][j]  = ~age_negative;
        older[j][i]  = age_negative & (head_stamp[j][14:0] != head_stamp[i][14:0]);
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
    for (int i = 0; i < 4; i++) begin
      pick_data = pick_data | ({128{pick[i]}} & head_data[i]);
    end
  end

  // The choice is made again every cycle until the engine takes it. Nothing is presented in the
  // cycle after a take, because the choice made in the take cycle still sees the taken head.
  assign hold = desc_take | (|(waiting & ~offer & pending));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
      desc_data  <= 128'd0;
      desc_link  <= 2'd0;
    end else if (hold) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= |offer;
      desc_data  <= pick_data;
      desc_link  <= {pick[3] | pick[2], pick[3] | pick[1]};
    end
  end

  assign offered = (|offer) | desc_valid;

  a_take_presented: assert property (@(posedge clk) disable iff (!rst_n) !desc_take || desc_valid);
  a_take_offered: assert property (@(posedge clk) disable iff (!rst_n) !desc_take || offer[desc_link]);
  a_one_winner: assert property (@(posedge clk) disable iff (!rst_n) (winner & (winner - 4'd1)) == 4'd0);
  a_one_pick: assert property (@(posedge clk) disable iff (!rst_n) (pick != 4'd0) && ((pick & (pick - 4'd1)) == 4'd0));

  // The partition samples the pop toggle on clk_port, so takes of one link must lie at least
  // four clk_core cycles apart for every inversion to return its credit.
  for (genvar l = 0; l < 4; l++) begin : link_checks
    a_take_spacing: assert property (@(posedge clk) disable iff (!rst_n)
      !(taken[l] && ($past(taken[l], 1) || $past(taken[l], 2) || $past(taken[l], 3))));
    a_first_beat: assert property (@(posedge clk) disable iff (!rst_n)
      !upper_write[l] || (!partial[l] && !slot_valid[l][slot_write[l]]));
    a_second_beat: assert property (@(posedge clk) disable iff (!rst_n) !lower_write[l] || partial[l]);
  end

endmodule
