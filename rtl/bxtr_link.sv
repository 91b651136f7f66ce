module bxtr_link #(
  parameter int FILTERS = 6
) (
  input  logic         clk_port,
  input  logic         rx_wclk,
  input  logic         rst_n,
  input  logic         rx_rst_n,
  input  logic         wd_valid,
  input  logic         wd_err,
  input  logic [3:0]   wd_k,
  input  logic [31:0]  wd_data,
  output logic         dq_toggle,
  output logic         dq_first,
  output logic         dq_more,
  output logic [63:0]  dq_data,
  input  logic         dq_pop_toggle,
  input  logic         cfg_toggle,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack_toggle,
  output logic [31:0]  cfg_rdata,
  output logic         evt_irq,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [2:0]   scan_in,
  output logic [2:0]   scan_out
);

  // chains are stitched by the flow
  assign scan_out = 3'b000;

  // word fifo
  logic        word_valid;
  logic        word_loss;
  logic        word_err;
  logic [3:0]  word_k;
  logic [31:0] word_data;
  logic        cleared;

  bxtr_word_fifo u_fifo (
    .rx_wclk    (rx_wclk),
    .rx_rst_n   (rx_rst_n),
    .clk_port   (clk_port),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .wd_valid   (wd_valid),
    .wd_err     (wd_err),
    .wd_k       (wd_k),
    .wd_data    (wd_data),
    .word_valid (word_valid),
    .word_loss  (word_loss),
    .word_err   (word_err),
    .word_k     (word_k),
    .word_data  (word_data),
    .cleared    (cleared)
  );

  // delimiter
  logic         frame_end;
  logic         frame_abandon;
  logic [2:0]   frame_kind;
  logic [9:0]   frame_length;
  logic [191:0] header;
  logic         word_error;
  logic         word_lost;

  bxtr_delim u_delim (
    .clk           (clk_port),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_loss     (word_loss),
    .word_err      (word_err),
    .word_k        (word_k),
    .word_data     (word_data),
    .cleared       (cleared),
    .frame_end     (frame_end),
    .frame_abandon (frame_abandon),
    .frame_kind    (frame_kind),
    .frame_length  (frame_length),
    .header        (header),
    .word_error    (word_error),
    .word_lost     (word_lost)
  );

  // registers
  logic               filter_write;
  logic [7:0]         access_address;
  logic [31:0]        access_data;
  logic [31:0]        filter_read_data;
  logic               link_enable;
  logic [FILTERS-1:0] filter_enable;
  logic [7:0]         queue_count;
  logic               filtered;
  logic               queued;
  logic               dropped;

  bxtr_link_regs #(
    .FILTERS (FILTERS)
  ) u_regs (
    .clk              (clk_port),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_toggle       (cfg_toggle),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_ack_toggle   (cfg_ack_toggle),
    .cfg_rdata        (cfg_rdata),
    .evt_irq          (evt_irq),
    .filter_write     (filter_write),
    .access_address   (access_address),
    .access_data      (access_data),
    .filter_read_data (filter_read_data),
    .link_enable      (link_enable),
    .filter_enable    (filter_enable),
    .queue_count      (queue_count),
    .frame_end        (frame_end),
    .frame_kind       (frame_kind),
    .frame_abandon    (frame_abandon),
    .filtered         (filtered),
    .queued           (queued),
    .dropped          (dropped),
    .word_error       (word_error),
    .word_lost        (word_lost)
  );

  // filters
  logic filter_pass;

  bxtr_filter #(
    .FILTERS (FILTERS)
  ) u_filter (
    .clk           (clk_port),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .write         (filter_write),
    .address       (access_address),
    .write_data    (access_data),
    .read_data     (filter_read_data),
    .filter_enable (filter_enable),
    .header        (header),
    .pass          (filter_pass)
  );

  // descriptor
  logic         queue_request;
  logic [127:0] descriptor;

  bxtr_desc u_desc (
    .clk           (clk_port),
    .rst_n         (rst_n),
    .frame_end     (frame_end),
    .frame_kind    (frame_kind),
    .frame_length  (frame_length),
    .header        (header),
    .link_enable   (link_enable),
    .filter_pass   (filter_pass),
    .queue_request (queue_request),
    .filtered      (filtered),
    .descriptor    (descriptor)
  );

  // queue and handoff
  bxtr_queue u_queue (
    .clk           (clk_port),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push          (queue_request),
    .descriptor    (descriptor),
    .queued        (queued),
    .dropped       (dropped),
    .count         (queue_count),
    .dq_pop_toggle (dq_pop_toggle),
    .dq_toggle     (dq_toggle),
    .dq_first      (dq_first),
    .dq_more       (dq_more),
    .dq_data       (dq_data)
  );

endmodule
