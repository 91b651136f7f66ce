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
  logic [92:0]  original_control;
  logic [1:0]   original_read_alive;
  logic [607:0] original_entries;
  logic         original_write;
  logic [39:0]  mutant_out;
  logic [92:0]  mutant_control;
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
    .write_state      (original_write)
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
    .write_state      ()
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
  logic       rx_edge_unseen;

  always_ff @(posedge rx_wclk) begin
    rx_edges <= rx_edges + 2'd1;
  end

  always_ff @(posedge clk_port) begin
    rx_edges_seen <= rx_edges;
  end

  assign rx_edge_unseen = rx_edges != rx_edges_seen;

  // The entries have no reset, so both copies start from the same contents. No entry is
  // written while rst_n is low.
  always_comb begin
    assume (!scan_en);
    if (!reset_released) begin
      assume (!rst_n);
      power_up_entries: assume (original_entries == mutant_entries);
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
  logic [4:0]  write_gray_stage3;
  logic [4:0]  read_gray_stage1;
  logic [4:0]  read_gray_stage2;
  logic [4:0]  read_gray_stage3;
  logic        write_alive;
  logic        read_alive;
  logic        write_alive_stage1;
  logic        write_alive_stage2;
  logic        input_valid;
  logic [37:0] next_entry;
  logic        read_alive_stage1;
  logic        read_alive_stage2;
  logic        write;

  assign {write_pointer, write_gray, read_pointer, read_gray} = original_control[92:73];
  assign {write_gray_stage1, write_gray_stage2, write_gray_stage3} = original_control[72:58];
  assign {read_gray_stage1, read_gray_stage2, read_gray_stage3} = original_control[57:43];
  assign {write_alive, read_alive, write_alive_stage1, write_alive_stage2, input_valid} = original_control[42:38];
  assign next_entry = original_control[37:0];
  assign {read_alive_stage1, read_alive_stage2} = original_read_alive;
  assign write = original_write;

  // The read side clears its pointer at each clk_port edge that sees write_alive_stage2 low,
  // and from then on follows the write side's current run. read_joined records this, and
  // read_joined_seen carries it along beside the read pointer's synchronizer.
  logic       read_joined;
  logic [2:0] read_joined_seen;

  always_ff @(posedge clk_port or negedge rx_sync_rst_n) begin
    if (!rx_sync_rst_n) begin
      read_joined <= 1'b0;
    end else if (!write_alive_stage2) begin
      read_joined <= 1'b1;
    end
  end

  always_ff @(posedge rx_wclk or negedge rx_sync_rst_n) begin
    if (!rx_sync_rst_n) begin
      read_joined_seen <= 3'd0;
    end else begin
      read_joined_seen <= {read_joined_seen[1:0], read_joined};
    end
  end

  // pointer views
  function automatic logic [4:0] binary(logic [4:0] gray);
    logic [4:0] value;
    value[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      value[i] = value[i + 1] ^ gray[i];
    end
    return value;
  endfunction

  function automatic logic [4:0] distance(logic [4:0] from, logic [4:0] to);
    return to - from;
  endfunction

  logic [4:0] write_seen1;
  logic [4:0] write_seen2;
  logic [4:0] write_seen3;
  logic [4:0] read_seen1;
  logic [4:0] read_seen2;
  logic [4:0] read_seen3;

  assign write_seen1 = binary(write_gray_stage1);
  assign write_seen2 = binary(write_gray_stage2);
  assign write_seen3 = binary(write_gray_stage3);
  assign read_seen1  = binary(read_gray_stage1);
  assign read_seen2  = binary(read_gray_stage2);
  assign read_seen3  = binary(read_gray_stage3);

  // Once the read side follows the write side's run, every pointer of both sides lies in
  // ring order within 16 of the oldest one in use. Until the write side sees a read pointer
  // of its own run, it has written at most 3 words.
  logic [4:0] chain_base;
  logic [4:0] chain_offset [7];
  logic [4:0] chain_limit;
  logic       chain_in_order;

  assign chain_base      = read_joined_seen[2] ? read_seen3 : read_joined_seen[1] ? read_seen2 : read_joined_seen[0] ? read_seen1 : read_pointer;
  assign chain_offset[0] = read_joined_seen[1] ? distance(chain_base, read_seen2) : 5'd0;
  assign chain_offset[1] = read_joined_seen[0] ? distance(chain_base, read_seen1) : 5'd0;
  assign chain_offset[2] = distance(chain_base, read_pointer);
  assign chain_offset[3] = distance(chain_base, write_seen3);
  assign chain_offset[4] = distance(chain_base, write_seen2);
  assign chain_offset[5] = distance(chain_base, write_seen1);
  assign chain_offset[6] = distance(chain_base, write_pointer);
  assign chain_limit     = read_joined_seen[2] ? 5'd16 : write_pointer;
  assign chain_in_order  = chain_offset[0] <= chain_offset[1] && chain_offset[1] <= chain_offset[2] && chain_offset[2] <= chain_offset[3]
                        && chain_offset[3] <= chain_offset[4] && chain_offset[4] <= chain_offset[5] && chain_offset[5] <= chain_offset[6]
                        && chain_offset[6] <= chain_limit;

  // lemmas on the original
  always_comb begin
    lemma_gray: assert (write_gray == (write_pointer ^ (write_pointer >> 1)) && read_gray == (read_pointer ^ (read_pointer >> 1)));
    lemma_reset_order: assert ((!port_rst_n || u_port_reset.stage1) && (!rx_sync_rst_n || u_rx_reset.stage1));
    lemma_alive: assert ((!write_alive || rx_sync_rst_n) && (!read_alive || port_rst_n) && (write_alive || (write_pointer == 5'd0 && !input_valid)));
    lemma_read_alive_view: assert ((!u_rx_reset.stage1 || !read_alive_stage1 || read_alive) && (!rx_sync_rst_n || !read_alive_stage2 || read_alive_stage1));
    lemma_writer_held: assert (read_alive_stage2 || write_pointer == 5'd0);
    lemma_dead_view: assert ((write_alive_stage1 || write_seen1 == 5'd0)
                             && (write_alive_stage2 || (write_seen2 == 5'd0 && write_seen1 == 5'd0 && (write_pointer == 5'd0 || (write_pointer == 5'd1 && rx_edge_unseen)))));
    lemma_restart_seen: assert (rx_sync_rst_n || !u_rx_reset.stage1 || rx_edge_unseen || !write_alive_stage1);
    lemma_restart_early: assert (!port_rst_n || write_alive_stage1 || (write_pointer == 5'd0 && (!write || rx_edge_unseen)));
    lemma_rejoin: assert (!rx_sync_rst_n || read_joined
                          || (!write_alive_stage1 && write_pointer == 5'd0
                              && (!port_rst_n || ((rx_edge_unseen || !write_alive_stage2) && (!write_alive || (rx_edge_unseen && !write_alive_stage2))))));
    lemma_rejoin_seen: assert (!rx_sync_rst_n
                               || ((!read_joined_seen[2] || read_joined_seen[1]) && (!read_joined_seen[1] || read_joined_seen[0]) && (!read_joined_seen[0] || read_joined)
                                   && (read_joined_seen[0] || write_pointer <= 5'd1) && (read_joined_seen[1] || write_pointer <= 5'd2) && (read_joined_seen[2] || write_pointer <= 5'd3)));
    lemma_joined_early: assert (!read_joined || ((write_alive || !write_alive_stage1) && (write_alive_stage1 || (!write_alive_stage2 && read_pointer == 5'd0 && write_seen3 == 5'd0))));
    lemma_chain_order: assert (!read_joined || chain_in_order);
  end

  // views in use until the next clear
  logic       follows2;
  logic       follows1;
  logic       follows0;
  logic [4:0] reader_offset3;
  logic [4:0] reader_offset2;
  logic [4:0] reader_offset1;
  logic [4:0] reader_offset0;
  logic       reader_in_order;

  assign follows2 = write_alive_stage2;
  assign follows1 = follows2 && write_alive_stage1;
  assign follows0 = follows1 && write_alive;

  assign reader_offset3  = distance(read_pointer, write_seen3);
  assign reader_offset2  = follows2 ? distance(read_pointer, write_seen2) : reader_offset3;
  assign reader_offset1  = follows1 ? distance(read_pointer, write_seen1) : reader_offset2;
  assign reader_offset0  = follows0 ? distance(read_pointer, write_pointer) : reader_offset1;
  assign reader_in_order = reader_offset3 <= reader_offset2 && reader_offset2 <= reader_offset1 && reader_offset1 <= reader_offset0 && reader_offset0 <= 5'd16;

  // The copies differ only in entry 15, from the falling rx_wclk edge at which the mutant
  // writes it until the rising edge at which the original does. A reset between the two
  // edges leaves them apart until the entry is next written. Meanwhile no write pointer that
  // the read side will use passes index 15, and a later run starts below it.
  logic [37:0] original_entry_15;
  logic [37:0] mutant_entry_15;
  logic        write_15;
  logic [4:0]  reach_15;
  logic        entry_15_unread;

  assign original_entry_15 = original_entries[607:570];
  assign mutant_entry_15   = mutant_entries[607:570];
  assign write_15          = write && write_pointer[3:0] == 4'd15;
  assign reach_15          = 5'(4'd15 - read_pointer[3:0]);
  assign entry_15_unread   = reader_in_order && reader_offset0 <= reach_15
                           && (follows2 || write_seen2 <= 5'd15) && (follows1 || write_seen1 <= 5'd15) && (follows0 || write_pointer <= 5'd15);

  always_comb begin
    pair_control: assert (original_control == mutant_control);
    pair_read_alive: assert ((original_read_alive[1] == mutant_read_alive[1] || !u_rx_reset.stage1) && (original_read_alive[0] == mutant_read_alive[0] || !rx_sync_rst_n));
    pair_entries: assert (original_entries[569:0] == mutant_entries[569:0]);
    pair_entry_15_early: assert (!(write_15 && !rx_wclk) || mutant_entry_15 == next_entry);
    pair_entry_15_unread: assert (!(original_entry_15 != mutant_entry_15 || write_15) || entry_15_unread);
    outputs_equal: assert (original_out == mutant_out);
  end

endmodule
