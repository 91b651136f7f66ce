`timescale 1ns/1ps

module ctx_full_table_tb;

  import bxtr_pkg::*;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [127:0] desc_data = '0;
  logic [1:0]   desc_link = 2'd0;
  logic         desc_take;
  logic         table_init_done;
  logic         busy;
  logic [9:0]   open_count;
  logic         evt_valid;
  logic [8:0]   evt_entry;
  logic         evt_first;
  logic         evt_frame;
  logic [1:0]   evt_end;
  logic [9:0]   evt_length;
  logic [15:0]  evt_stamp;
  logic [15:0]  evt_lost;
  logic         evt_out_of_order;
  logic         evt_errored;
  logic         evt_new_seq;
  logic [63:0]  evt_key;
  logic         evt_pair;
  logic         inc_retired;
  logic         inc_untracked;
  logic         inc_opened;
  logic         inc_closed;
  logic         inc_aborted;
  logic         inc_timed_out;
  logic         inc_lost;
  logic         inc_out_of_order;
  logic         inc_errored;

  always #4 clk = ~clk;

  bxtr_ctx u_ctx (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_link        (desc_link),
    .desc_take        (desc_take),
    .stat_init_done   (1'b1),
    .table_init_done  (table_init_done),
    .busy             (busy),
    .open_count       (open_count),
    .sweep_en         (1'b0),
    .tick_period      (24'd4096),
    .timeout          (7'd100),
    .evt_valid        (evt_valid),
    .evt_ready        (1'b1),
    .evt_entry        (evt_entry),
    .evt_first        (evt_first),
    .evt_frame        (evt_frame),
    .evt_end          (evt_end),
    .evt_length       (evt_length),
    .evt_stamp        (evt_stamp),
    .evt_lost         (evt_lost),
    .evt_out_of_order (evt_out_of_order),
    .evt_errored      (evt_errored),
    .evt_new_seq      (evt_new_seq),
    .evt_key          (evt_key),
    .evt_pair         (evt_pair),
    .inc_retired      (inc_retired),
    .inc_untracked    (inc_untracked),
    .inc_opened       (inc_opened),
    .inc_closed       (inc_closed),
    .inc_aborted      (inc_aborted),
    .inc_timed_out    (inc_timed_out),
    .inc_lost         (inc_lost),
    .inc_out_of_order (inc_out_of_order),
    .inc_errored      (inc_errored)
  );

  // the link's hash: crc-8 of the key, bit 63 first
  function automatic logic [7:0] crc8(logic [63:0] value);
    logic [7:0] remainder;
    remainder = '0;
    for (int i = 63; i >= 0; i--) begin
      remainder = {remainder[6:0], 1'b0} ^ (8'h07 & {8{remainder[7] ^ value[i]}});
    end
    return remainder;
  endfunction

  function automatic logic [63:0] key_with_hash(logic [23:0] orig_id, logic [23:0] resp_id, logic [7:0] hash);
    for (int ox = 0; ox < 65536; ox++) begin
      if (crc8({orig_id, resp_id, 16'(ox)}) == hash) begin
        return {orig_id, resp_id, 16'(ox)};
      end
    end
    return '0;
  endfunction

  // an opening frame of a new exchange on link 0
  task automatic send_opening(logic [63:0] key);
    desc_data                                <= '0;
    desc_data[DESC_ORIG_HI:DESC_OXID_LO]     <= key;
    desc_data[DESC_SEQID_HI:DESC_SEQID_LO]   <= 8'h01;
    desc_data[DESC_HASH_HI:DESC_HASH_LO]     <= crc8(key);
    desc_data[DESC_FIRST_SEQ]                <= 1'b1;
    desc_data[DESC_KIND_HI:DESC_KIND_LO]     <= KIND_DATA;
    desc_valid                               <= 1'b1;
    do begin
      @(posedge clk);
    end while (!desc_take);
    desc_valid <= 1'b0;
    repeat (2) @(posedge clk);
    while (busy) begin
      @(posedge clk);
    end
  endtask

  // outputs that the two builds must agree on
  always @(posedge clk) begin
    if (rst_n && evt_valid) begin
      $display("event entry %0d first %0d key %016h", evt_entry, evt_first, evt_key);
    end
    if (rst_n && (inc_untracked || inc_opened)) begin
      $display("count opened %0d untracked %0d open_count %0d", inc_opened, inc_untracked, open_count);
    end
  end

  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    wait (table_init_done);
    repeat (4) @(posedge clk);

    // 512 exchanges on the 32 home entries 0xe0 to 0xff fill the table
    for (int i = 0; i < 512; i++) begin
      send_opening(key_with_hash(24'h0A0000 + 24'(i / 16), 24'h0B0000, 8'hE0 + 8'(i % 32)));
    end
    repeat (8) @(posedge clk);
    $display("table full: open_count %0d", open_count);

    // one more new exchange, on home entry 0xe5
    send_opening(key_with_hash(24'h0C0000, 24'h0D0000, 8'hE5));
    repeat (8) @(posedge clk);
    $display("after the extra exchange: open_count %0d", open_count);
    $finish;
  end

endmodule
