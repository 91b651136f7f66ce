module stat_fifo_equiv (
  input logic clk_core,
  input logic rst_n,
  input logic event_next
);

  // clocks and resets as bxtr_top makes them, in functional mode
  logic clk_stat;
  logic core_rst_n;
  logic stat_rst_n;

  bxtr_clkgen u_clkgen (
    .clk_core      (clk_core),
    .rx_wclk       (1'b0),
    .hclk          (1'b0),
    .rst_n         (rst_n),
    .rx_rst_n      (rst_n),
    .hresetn       (rst_n),
    .test_mode     (1'b0),
    .clk_port      (),
    .clk_stat      (clk_stat),
    .rx_wclk_int   (),
    .hclk_int      (),
    .core_rst_n    (core_rst_n),
    .port_rst_n    (),
    .stat_rst_n    (stat_rst_n),
    .rx_sync_rst_n (),
    .h_rst_n       ()
  );

  // The engine's event register is a clk_core flop on the core reset. Its next value is free
  // here, and event_rules, proved on the engine by ctx_event, limits it.
  logic evt_valid;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= event_next;
    end
  end

  logic evt_ready;
  logic stat_init_done;

  // event fields tied off, since they reach only the FIFO entries
  bxtr_stat u_stat (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .clk_stat         (clk_stat),
    .stat_rst_n       (stat_rst_n),
    .scan_en          (1'b0),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
    .evt_entry        (9'd0),
    .evt_first        (1'b0),
    .evt_frame        (1'b0),
    .evt_end          (2'd0),
    .evt_length       (10'd0),
    .evt_stamp        (16'd0),
    .evt_lost         (16'd0),
    .evt_out_of_order (1'b0),
    .evt_errored      (1'b0),
    .evt_new_seq      (1'b0),
    .evt_key          (64'd0),
    .evt_pair         (1'b0),
    .stat_init_done   (stat_init_done),
    .rec_valid        (),
    .rec_key          (),
    .rec_pair         (),
    .rec_entry        (),
    .rec_end          (),
    .rec_stamp        (),
    .rec_record       ()
  );

  event_rules u_rules (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .stat_init_done (stat_init_done)
  );

  // power-up reset
  logic reset_released = 1'b0;

  always_ff @(posedge rst_n) begin
    reset_released <= 1'b1;
  end

  // The negative case lets the engine raise evt_valid 3 cycles apart.
  always_comb begin
    if (!reset_released) begin
      assume (!rst_n);
    end
    rise_spacing_three: assume (!u_rules.rise || u_rules.since_rise >= 3'd3);
  end

  // stat_init_done at the last clk_core edge
  logic init_done_sampled;

  always_ff @(posedge clk_core) begin
    init_done_sampled <= stat_init_done;
  end

  // evt_valid held low meets every rule, so the rules hide no behaviour of the clock generator
  // or of the clear, which init_done_held reads.
  always_comb begin
    room: assert (!evt_valid || evt_ready);
    init_done_held: assert (!(init_done_sampled && !stat_init_done && core_rst_n));
  end

endmodule
