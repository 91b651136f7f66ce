module bxtr_export_monitor
  import bxtr_tb_pkg::*;
(
  input  logic        exp_clk,
  input  logic        rst_n,
  input  logic        exp_valid,
  input  logic        exp_first,
  input  logic        exp_last,
  input  logic [63:0] exp_data,
  output logic        exp_ready
);

  export_record_t records [$];
  int       ready_percent = 100;
  realtime  core_period = 8.333;
  int       errors = 0;
  int       beats = 0;
  int       index = 0;
  int       records_seen = 0;
  bit       stalled = 0;
  bit       check_clock = 1;
  logic     held_first;
  logic     held_last;
  logic [63:0] held_data;
  bit [63:0] collected [4];
  realtime  rise_time = 0;
  realtime  fall_time = 0;
  realtime  reset_fall = 0;
  bit       seen_rise = 0;
  bit       reset_seen = 0;
  bit       armed = 0;

  initial exp_ready = 1;

  function void fail(string text);
    errors++;
    $display("BENCH FAIL %0t export: %s", $realtime, text);
  endfunction

  // Draws are made only out of reset and after the first one, because the number of
  // exp_clk edges before and during a reset depends on the start state, and every draw
  // moves the random sequence of the whole bench.
  always @(posedge exp_clk) begin
    if (armed && rst_n)
      exp_ready <= ($urandom_range(99) < ready_percent);
  end

  // an abandoned record restarts with a first beat
  always @(negedge rst_n) begin
    armed = 1;
    index = 0;
    records_seen = 0;
    stalled = 0;
    reset_fall = $realtime;
    #0.5;
    if (exp_valid !== 1'b0)
      fail("exp_valid is not 0 in reset");
  end

  always @(posedge exp_clk) begin
    if (rst_n && armed) begin
      if (stalled && (exp_valid !== 1'b1 || exp_first !== held_first || exp_last !== held_last || exp_data !== held_data))
        fail("beat changed before it was accepted");
      stalled = 0;
      if (exp_valid === 1'b1) begin
        if (exp_ready) begin
          if (exp_first !== (index == 0) || exp_last !== (index == 3))
            fail($sformatf("beat %0d framed first %b last %b", index, exp_first, exp_last));
          collected[index] = exp_data;
          beats++;
          if (index == 3) begin
            export_record_t r;
            r.beat = collected;
            r.at = $realtime;
            records.push_back(r);
            records_seen++;
            index = 0;
          end
          else
            index++;
        end
        else begin
          stalled = 1;
          held_first = exp_first;
          held_last = exp_last;
          held_data = exp_data;
        end
      end
      else if (exp_valid !== 1'b0)
        fail("exp_valid unknown");
    end
  end

  // Pulse widths are judged only once a reset has been released, since the
  // dividers start in any state.
  always @(posedge rst_n)
    reset_seen = 1;

  // clk_stat is high two clk_core cycles and low at least two
  always @(exp_clk) begin
    if (check_clock) begin
      if (exp_clk === 1'b1) begin
        if (seen_rise && $realtime - fall_time < 2.0 * core_period - 0.05)
          fail($sformatf("exp_clk low for %0.3f ns", $realtime - fall_time));
        if (!rst_n && $realtime - reset_fall > 8.0 * core_period)
          fail("exp_clk still running in reset");
        rise_time = $realtime;
        seen_rise = reset_seen;
      end
      else if (exp_clk === 1'b0) begin
        if (seen_rise && ($realtime - rise_time < 2.0 * core_period - 0.05 || $realtime - rise_time > 2.0 * core_period + 0.05))
          fail($sformatf("exp_clk high for %0.3f ns", $realtime - rise_time));
        fall_time = $realtime;
      end
    end
  end

endmodule
