module ctx_event_equiv (
  input logic         clk,
  input logic         rst_n,
  input logic         desc_valid,
  input logic [127:0] desc_data,
  input logic [1:0]   desc_link,
  input logic         stat_init_done,
  input logic         sweep_en,
  input logic [23:0]  tick_period,
  input logic [6:0]   timeout,
  input logic         evt_ready
);

  logic evt_valid;

  bxtr_ctx u_ctx (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_link        (desc_link),
    .desc_take        (),
    .stat_init_done   (stat_init_done),
    .table_init_done  (),
    .busy             (),
    .open_count       (),
    .sweep_en         (sweep_en),
    .tick_period      (tick_period),
    .timeout          (timeout),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
    .evt_entry        (),
    .evt_first        (),
    .evt_frame        (),
    .evt_end          (),
    .evt_length       (),
    .evt_stamp        (),
    .evt_lost         (),
    .evt_out_of_order (),
    .evt_errored      (),
    .evt_new_seq      (),
    .evt_key          (),
    .evt_pair         (),
    .inc_retired      (),
    .inc_untracked    (),
    .inc_opened       (),
    .inc_closed       (),
    .inc_aborted      (),
    .inc_timed_out    (),
    .inc_lost         (),
    .inc_out_of_order (),
    .inc_errored      ()
  );

  event_rules u_rules (
    .clk            (clk),
    .rst_n          (rst_n),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .stat_init_done (stat_init_done)
  );

  // power-up reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // stat_init_done is cleared only by the statistics reset. That reset comes from the rst_n pin
  // with the core reset, which is still held at the next clk_core edge (init_done_held in
  // stat_fifo).
  logic init_done_before;

  always_ff @(posedge clk) begin
    init_done_before <= stat_init_done;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    init_done_held: assume (!(init_done_before && !stat_init_done && rst_n));
  end

  // Each event loads the fields in its own cycle. With the FIFO's room from stat_fifo, evt_valid
  // is never set in two cycles in a row, so the statistics engine never takes a held field.
  // The negative case asks for rises 5 cycles apart, which back-to-back first-probe hits break.
  always_comb begin
    fields_loaded: assert (!u_ctx.event_load || u_ctx.event_fill);
    rise_spacing_five: assert (!u_rules.rise || u_rules.since_rise >= 3'd5);
  end

endmodule
