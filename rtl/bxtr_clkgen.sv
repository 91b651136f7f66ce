module bxtr_clkgen (
  input  logic clk_core,
  input  logic rx_wclk,
  input  logic hclk,
  input  logic rst_n,
  input  logic rx_rst_n,
  input  logic hresetn,
  input  logic test_mode,
  output logic clk_port,
  output logic clk_stat,
  output logic rx_wclk_int,
  output logic hclk_int,
  output logic core_rst_n,
  output logic port_rst_n,
  output logic stat_rst_n,
  output logic rx_sync_rst_n,
  output logic h_rst_n
);

  logic       divider_run;
  logic       hold;
  logic [2:0] hold_history;
  logic       hold_settled;
  logic       port_phase;
  logic       stat_phase;
  logic       port_bypass;
  logic       stat_bypass;
  logic       rx_bypass;
  logic       hclk_bypass;

  // core reset
  bxtr_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // divider reset, sampled on clk_core
  bxtr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_divider_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (divider_run)
  );

  assign hold = ~divider_run;

  always_ff @(posedge clk_core) begin
    hold_history <= {hold_history[1:0], hold};
  end

  assign hold_settled = hold & (&hold_history);

  // divider state c as two phases, port_phase = ~c[0] and stat_phase = ~c[1]
  // the phases have no asynchronous clear, since one would cut a clock phase short
  // after three hold cycles c is 3 from any start, so forcing 3 then only gives a
  // four-state start a value
  // blocking assignments let the divided clocks rise before any clk_core register changes
  // in simulation, so paths between the domains behave as they are timed
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk_core) begin
    if (hold_settled) begin
      {port_phase, stat_phase} = 2'b00;
    end else if (hold) begin
      {port_phase, stat_phase} = {~port_phase & stat_phase, port_phase & stat_phase};
    end else begin
      {port_phase, stat_phase} = {~port_phase, ~(port_phase ^ stat_phase)};
    end
  end
  /* verilator lint_on BLKSEQ */

  // test clock bypass
  bxtr_clock_buf u_port_bypass (
    .clk_in  (clk_core),
    .clk_out (port_bypass)
  );

  bxtr_clock_mux u_port_mux (
    .clk0   (port_phase),
    .clk1   (port_bypass),
    .select (test_mode),
    .clk    (clk_port)
  );

  bxtr_clock_buf u_stat_bypass (
    .clk_in  (clk_core),
    .clk_out (stat_bypass)
  );

  bxtr_clock_mux u_stat_mux (
    .clk0   (stat_phase),
    .clk1   (stat_bypass),
    .select (test_mode),
    .clk    (clk_stat)
  );

  bxtr_clock_buf u_rx_bypass (
    .clk_in  (clk_core),
    .clk_out (rx_bypass)
  );

  bxtr_clock_mux u_rx_mux (
    .clk0   (rx_wclk),
    .clk1   (rx_bypass),
    .select (test_mode),
    .clk    (rx_wclk_int)
  );

  bxtr_clock_buf u_hclk_bypass (
    .clk_in  (clk_core),
    .clk_out (hclk_bypass)
  );

  bxtr_clock_mux u_hclk_mux (
    .clk0   (hclk),
    .clk1   (hclk_bypass),
    .select (test_mode),
    .clk    (hclk_int)
  );

  // domain resets
  bxtr_reset_sync u_port_reset (
    .clk       (clk_port),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (port_rst_n)
  );

  bxtr_reset_sync u_stat_reset (
    .clk       (clk_stat),
    .rst_pin_n (rst_n),
    .test_mode (test_mode),
    .rst_n     (stat_rst_n)
  );

  // The word FIFO's write side is cleared by either reset at once, so a core
  // reset clears it even while rx_wclk is stopped.
  logic rx_reset_pin_n;

  assign rx_reset_pin_n = rx_rst_n & rst_n;

  bxtr_reset_sync u_rx_reset (
    .clk       (rx_wclk_int),
    .rst_pin_n (rx_reset_pin_n),
    .test_mode (test_mode),
    .rst_n     (rx_sync_rst_n)
  );

  bxtr_reset_sync u_hclk_reset (
    .clk       (hclk_int),
    .rst_pin_n (hresetn),
    .test_mode (test_mode),
    .rst_n     (h_rst_n)
  );

endmodule
