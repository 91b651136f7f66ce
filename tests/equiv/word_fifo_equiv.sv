module word_fifo_equiv (
  input logic        clk_port,
  input logic        rx_wclk,
  input logic        rst_n,
  input logic        rx_rst_n,
  input logic        scan_en,
  input logic        wd_valid,
  input logic        wd_err,
  input logic [3:0]  wd_k,
  input logic [31:0] wd_data
);

  // clk_port is a free input in place of the divider, so any pattern of divided clock edges
  // is covered. The reset synchronizers are wired as in bxtr_clkgen.
  logic port_rst_n;
  logic rx_reset_pin_n;
  logic rx_sync_rst_n;

  bxtr_reset_sync u_port_reset (
    .clk       (clk_port),
    .rst_pin_n (rst_n),
    .test_mode (1'b0),
    .rst_n     (port_rst_n)
  );

  assign rx_reset_pin_n = rx_rst_n & rst_n;

  bxtr_reset_sync u_rx_reset (
    .clk       (rx_wclk),
    .rst_pin_n (rx_reset_pin_n),
    .test_mode (1'b0),
    .rst_n     (rx_sync_rst_n)
  );

  // original and mutated copies, whose state ports word_fifo.sby adds
  logic [39:0]  original_out;
  logic [82:0]  original_control;
  logic [1:0]   original_read_alive;
  logic [607:0] original_entries;
  logic [1:0]   original_transfer;
  logic [39:0]  mutant_out;
  logic [82:0]  mutant_control;
  logic [1:0]   mutant_read_alive;
  logic [607:0] mutant_entries;

  bxtr_word_fifo_original u_original (
    .rx_wclk          (rx_wclk),
    .rx_rst_n         (rx_sync_rst_n),
    .clk_port         (clk_port),
    .rst_n            (port_rst_n),
    .scan_en          (scan_en),
    .wd_valid         (wd_valid),
    .wd_err           (wd_err),
    .wd_k             (wd_k),
    .wd_data          (wd_data),
    .word_valid       (original_out[39]),
    .word_loss        (original_out[38]),
    .word_err         (original_out[37]),
    .word_k           (original_out[36:33]),
    .word_data        (original_out[32:1]),
    .cleared          (original_out[0]),
    .control_state    (original_control),
    .read_alive_state (original_read_alive),
    .entry_state      (original_entries),
    .transfer         (original_transfer)
  );

  bxtr_word_fifo_mutant u_mutant (
    .rx_wclk          (rx_wclk),
    .rx_rst_n         (rx_sync_rst_n),
    .clk_port         (clk_port),
    .rst_n            (port_rst_n),
    .scan_en          (scan_en),
    .wd_valid         (wd_valid),
    .wd_err           (wd_err),
    .wd_k             (wd_k),
    .wd_data          (wd_data),
    .word_valid       (mutant_out[39]),
    .word_loss        (mutant_out[38]),
    .word_err         (mutant_out[37]),
    .word_k           (mutant_out[36:33]),
    .word_data        (mutant_out[32:1]),
    .cleared          (mutant_out[0]),
    .control_state    (mutant_control),
    .read_alive_state (mutant_read_alive),
    .entry_state      (mutant_entries),
    .transfer         ()
  );

  // power-up reset
  logic reset_released = 1'b0;

  always_ff @(posedge rst_n) begin
    reset_released <= 1'b1;
  end

  // clk_port rises at least once in each rx_wclk cycle while the port reset is released, because
  // rx_wclk stays below the clk_port rate and the divider runs whenever that reset is released.
  logic [1:0] rx_edges = 2'd0;
  logic [1:0] rx_edges_seen = 2'd0;

  always_ff @(posedge rx_wclk) begin
    rx_edges <= rx_edges + 2'd1;
  end

  always_ff @(posedge clk_port) begin
    rx_edges_seen <= rx_edges;
  end

  always_comb begin
    assume (!scan_en);
    if (!reset_released) begin
      assume (!rst_n);
    end
    if (port_rst_n) begin
      assume (rx_edges == rx_edges_seen || rx_edges == rx_edges_seen + 2'd1);
    end
  end

  // original state
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic [4:0]  write_gray_stage1;
  logic [4:0]  write_gray_stage2;
  logic [4:0]  read_gray_stage1;
  logic [4:0]  read_gray_stage2;
  logic        write_alive;
  logic        read_alive;
  logic        write_alive_stage1;
  logic        write_alive_stage2;
  logic        input_valid;
  logic [37:0] next_entry;
  logic        read_alive_stage1;
  logic        read_alive_stage2;
  logic        write;
  logic        read;

  assign {write_pointer, write_gray, read_pointer, read_gray} = original_control[82:63];
  assign {write_gray_stage1, write_gray_stage2, read_gray_stage1, read_gray_stage2} = original_control[62:43];
  assign {write_alive, read_alive, write_alive_stage1, write_alive_stage2, input_valid} = original_control[42:38];
  assign next_entry = original_control[37:0];
  assign {read_alive_stage1, read_alive_stage2} = original_read_alive;
  assign {write, read} = original_transfer;

  // pointer distances
  function automatic logic [4:0] binary(logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  logic [4:0] write_seen1;
  logic [4:0] write_seen2;
  logic [4:0] read_seen1;
  logic [4:0] read_seen2;
  logic [7:0] writer_span;
  logic [7:0] chain_span;

  assign write_seen1 = binary(write_gray_stage1);
  assign write_seen2 = binary(write_gray_stage2);
  assign read_seen1  = binary(read_gray_stage1);
  assign read_seen2  = binary(read_gray_stage2);
  assign writer_span = 8'(5'(read_seen1 - read_seen2)) + 8'(5'(read_pointer - read_seen1)) + 8'(5'(write_pointer - read_pointer));
  assign chain_span  = 8'(5'(read_seen1 - read_seen2)) + 8'(5'(read_pointer - read_seen1)) + 8'(5'(write_seen2 - read_pointer))
                     + 8'(5'(write_seen1 - write_seen2)) + 8'(5'(write_pointer - write_seen1));

  // lemmas on the original
  always_comb begin
    lemma_gray: assert (write_gray == (write_pointer ^ (write_pointer >> 1)) && read_gray == (read_pointer ^ (read_pointer >> 1)));
    lemma_reset_order: assert ((!port_rst_n || u_port_reset.stage1) && (!rx_sync_rst_n || u_rx_reset.stage1));
    lemma_alive_order: assert ((!read_alive_stage2 || read_alive_stage1) && (!read_alive_stage1 || read_alive) && (!write_alive_stage2 || write_alive_stage1) && (!write_alive_stage1 || write_alive));
    lemma_rx_reset: assert (rx_sync_rst_n || (!write_alive && !input_valid && !write_alive_stage1 && !write_alive_stage2 && write_pointer == 5'd0 && read_gray_stage1 == 5'd0 && read_gray_stage2 == 5'd0));
    lemma_port_reset: assert (port_rst_n || (!read_alive && !read_alive_stage1 && !read_alive_stage2 && read_pointer == 5'd0 && write_gray_stage1 == 5'd0 && write_gray_stage2 == 5'd0 && write_pointer == 5'd0 && read_gray_stage1 == 5'd0 && read_gray_stage2 == 5'd0));
    lemma_writer_held: assert (read_alive_stage2 || write_pointer == 5'd0);
    lemma_read_cleared: assert (!rx_sync_rst_n || write_alive_stage2 || read_pointer == 5'd0);
    lemma_read_cleared_early: assert (rx_sync_rst_n || !u_rx_reset.stage1 || rx_edges != rx_edges_seen || read_pointer == 5'd0);
    lemma_read_seen_clear: assert (write_alive_stage2 || (read_gray_stage1 == 5'd0 && read_gray_stage2 == 5'd0));
    lemma_writer_span: assert (!rx_sync_rst_n || write_alive_stage2 || writer_span <= 8'd16);
    lemma_early_view: assert (!write_alive_stage1 || write_alive_stage2 || write_seen1 <= write_pointer);
    lemma_chain: assert (!write_alive_stage2 || chain_span <= 8'd16);
    lemma_slot: assert (!(write && write_pointer[3:0] == 4'd15 && read && read_pointer[3:0] == 4'd15));
  end

  // The copies differ only where a mutant can move them apart: entry 15 between the two
  // clock edges that write it, and the read side's alive synchronizer while rx_wclk is stopped.
  always_comb begin
    pair_control: assert (original_control == mutant_control);
    pair_entries: assert (original_entries[569:0] == mutant_entries[569:0]);
    pair_entry_15: assert (original_entries[607:570] == mutant_entries[607:570] || (write && write_pointer[3:0] == 4'd15 && mutant_entries[607:570] == next_entry));
    pair_entry_15_early: assert (!(write && write_pointer[3:0] == 4'd15 && !rx_wclk) || mutant_entries[607:570] == next_entry);
    pair_read_alive: assert ((original_read_alive[1] == mutant_read_alive[1] || !u_rx_reset.stage1) && (original_read_alive[0] == mutant_read_alive[0] || !rx_sync_rst_n));
    outputs_equal: assert (original_out == mutant_out);
  end

endmodule
