`timescale 1ns/1ps

module bxtr_scanshift_tb;

`ifdef LINK
  localparam int CHAINS = 3;
`else
  localparam int CHAINS = 16;
`endif
  localparam realtime PERIOD_NS = 40.0;
  localparam int MARGIN = 256;
  localparam int DEPTH = 8192;

  logic              clk = 0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // shift mode, every other input idle and every reset released
`ifdef LINK
  bxtr_link dut (
    .clk_port       (clk),
    .rx_wclk        (clk),
    .rst_n          (1'b1),
    .rx_rst_n       (1'b1),
    .wd_valid       (1'b0),
    .wd_err         (1'b0),
    .wd_k           (4'd0),
    .wd_data        (32'd0),
    .dq_first       (),
    .dq_toggle      (),
    .dq_more        (),
    .dq_data        (),
    .dq_pop_toggle  (1'b0),
    .cfg_toggle     (1'b0),
    .cfg_write      (1'b0),
    .cfg_addr       (8'd0),
    .cfg_wdata      (32'd0),
    .cfg_ack_toggle (),
    .cfg_rdata      (),
    .evt_irq        (),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`else
  bxtr_top dut (
    .clk_core  (clk),
    .rx_wclk   (1'b0),
    .hclk      (1'b0),
    .rst_n     (1'b1),
    .rx_rst_n  (1'b1),
    .hresetn   (1'b1),
    .hsel      (1'b0),
    .haddr     (16'd0),
    .htrans    (2'd0),
    .hwrite    (1'b0),
    .hsize     (3'd2),
    .hwdata    (32'd0),
    .hready    (1'b1),
    .hreadyout (),
    .hresp     (),
    .hrdata    (),
    .irq       (),
    .ln0_valid (1'b0),
    .ln0_err   (1'b0),
    .ln0_k     (4'd0),
    .ln0_data  (32'd0),
    .ln1_valid (1'b0),
    .ln1_err   (1'b0),
    .ln1_k     (4'd0),
    .ln1_data  (32'd0),
    .ln2_valid (1'b0),
    .ln2_err   (1'b0),
    .ln2_k     (4'd0),
    .ln2_data  (32'd0),
    .ln3_valid (1'b0),
    .ln3_err   (1'b0),
    .ln3_k     (4'd0),
    .ln3_data  (32'd0),
    .exp_clk   (),
    .exp_valid (),
    .exp_first (),
    .exp_last  (),
    .exp_data  (),
    .exp_ready (1'b1),
    .test_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // traced lengths, one hexadecimal line per chain
  logic [31:0] traced [0:CHAINS-1];
  logic        sent [0:CHAINS-1][0:DEPTH-1];
  logic        seen [0:CHAINS-1][0:DEPTH-1];
  logic [31:0] state [0:CHAINS-1];
  string       lengths_file;
  int          cycles;
  int          failures = 0;

  // pattern of each chain from its own xorshift generator
  function automatic logic [31:0] next_state(input logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // the delay at which a chain repeats its input, or its inverse
  // (a return from inside the loops crashes vvp 13, so the search runs to its end)
  function automatic int delay_of(input int chain, input bit invert);
    int  result;
    bit  match;
    result = -1;
    for (int delay = 1; delay + 64 <= cycles && result < 0; delay++) begin
      match = 1;
      for (int cycle = delay; cycle < cycles && match; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert))
          match = 0;
      if (match)
        result = delay;
    end
    return result;
  endfunction

  initial begin
    int longest;
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCANSHIFT FAIL no +lengths file");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++)
      traced[chain] = 'x;
    $readmemh(lengths_file, traced);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(traced[chain])) begin
        $display("SCANSHIFT FAIL no traced length for chain %0d", chain);
        $finish;
      end
      if (traced[chain] > longest)
        longest = traced[chain];
      state[chain] = 32'h9e3779b9 + 32'h01000193 * chain;
    end
    cycles = longest + MARGIN;
    if (cycles > DEPTH) begin
      $display("SCANSHIFT FAIL chains of %0d flops exceed the bench depth", longest);
      $finish;
    end

    // sample the chain ends, then drive the next bit, at each falling edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = next_state(state[chain]);
        sent[chain][cycle] = state[chain][16];
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge clk);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      int wrong;
      int unknown;
      int measured;
      int inverted;
      length = traced[chain];
      wrong = 0;
      unknown = 0;
      for (int cycle = length; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== 1'b0 && seen[chain][cycle] !== 1'b1)
          unknown++;
        else if (length > 0 && seen[chain][cycle] !== sent[chain][cycle - length])
          wrong++;
      end
      if (length > 0 && wrong == 0 && unknown == 0) begin
        $display("SCANSHIFT chain %0d: %0d flops, %0d bits flushed intact", chain, length, cycles - length);
      end else begin
        measured = delay_of(chain, 0);
        inverted = delay_of(chain, 1);
        if (measured > 0)
          $display("SCANSHIFT FAIL chain %0d: traced %0d flops, shifts as %0d", chain, length, measured);
        else if (inverted > 0)
          $display("SCANSHIFT FAIL chain %0d: traced %0d flops, shifts inverted as %0d", chain, length, inverted);
        else
          $display("SCANSHIFT FAIL chain %0d: traced %0d flops, %0d of %0d bits wrong and %0d unknown",
                   chain, length, wrong, cycles - length, unknown);
        failures++;
      end
    end

    if (failures == 0)
      $display("SCANSHIFT PASS");
    else
      $display("SCANSHIFT FAIL %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
