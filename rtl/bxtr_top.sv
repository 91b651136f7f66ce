module bxtr_top (
  input  logic        clk_core,
  input  logic        rx_wclk,
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        rx_rst_n,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,
  input  logic        ln0_valid,
  input  logic        ln0_err,
  input  logic [3:0]  ln0_k,
  input  logic [31:0] ln0_data,
  input  logic        ln1_valid,
  input  logic        ln1_err,
  input  logic [3:0]  ln1_k,
  input  logic [31:0] ln1_data,
  input  logic        ln2_valid,
  input  logic        ln2_err,
  input  logic [3:0]  ln2_k,
  input  logic [31:0] ln2_data,
  input  logic        ln3_valid,
  input  logic        ln3_err,
  input  logic [3:0]  ln3_k,
  input  logic [31:0] ln3_data,
  output logic        exp_clk,
  output logic        exp_valid,
  output logic        exp_first,
  output logic        exp_last,
  output logic [63:0] exp_data,
  input  logic        exp_ready,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic clk_port;
  logic clk_stat;
  logic rx_wclk_int;
  logic hclk_int;
  logic core_rst_n;
  logic port_rst_n;
  logic stat_rst_n;
  logic rx_sync_rst_n;
  logic h_rst_n;

  // link partitions
  logic [3:0]        wd_valid;
  logic [3:0]        wd_err;
  logic [3:0][3:0]   wd_k;
  logic [3:0][31:0]  wd_data;
  logic [3:0]        dq_toggle;
  logic [3:0]        dq_first;
  logic [3:0]        dq_more;
  logic [3:0][63:0]  dq_data;
  logic [3:0]        dq_pop_toggle;
  logic [3:0]        cfg_toggle;
  logic              cfg_write;
  logic [7:0]        cfg_addr;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_ack_toggle;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0]        link_irq;
  logic [3:0][2:0]   link_scan_out;

  // descriptors and events
  logic         desc_valid;
  logic [127:0] desc_data;
  logic [1:0]   desc_link;
  logic         desc_take;
  logic         offered;
  logic         table_init_done;
  logic         stat_init_done;
  logic         engine_busy;
  logic         wait_cycle;
  logic [9:0]   open_count;
  logic         sweep_en;
  logic [23:0]  tick_period;
  logic [6:0]   timeout;
  logic         evt_valid;
  logic         evt_ready;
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

  // ended records and export status
  logic         rec_valid;
  logic [63:0]  rec_key;
  logic         rec_pair;
  logic [8:0]   rec_entry;
  logic [1:0]   rec_end;
  logic [15:0]  rec_stamp;
  logic [127:0] rec_record;
  logic [31:0]  exported;
  logic [31:0]  export_drops;
  logic         export_drop_toggle;
  logic [2:0]   export_buffered;
  logic         export_full;

  bxtr_clkgen u_clkgen (
    .clk_core      (clk_core),
    .rx_wclk       (rx_wclk),
    .hclk          (hclk),
    .rst_n         (rst_n),
    .rx_rst_n      (rx_rst_n),
    .hresetn       (hresetn),
    .test_mode     (test_mode),
    .clk_port      (clk_port),
    .clk_stat      (clk_stat),
    .rx_wclk_int   (rx_wclk_int),
    .hclk_int      (hclk_int),
    .core_rst_n    (core_rst_n),
    .port_rst_n    (port_rst_n),
    .stat_rst_n    (stat_rst_n),
    .rx_sync_rst_n (rx_sync_rst_n),
    .h_rst_n       (h_rst_n)
  );

  // forwarded export clock
  bxtr_clock_buf u_exp_clk (
    .clk_in  (clk_stat),
    .clk_out (exp_clk)
  );

  // word buses in link order
  assign wd_valid = {ln3_valid, ln2_valid, ln1_valid, ln0_valid};
  assign wd_err   = {ln3_err, ln2_err, ln1_err, ln0_err};
  assign wd_k     = {ln3_k, ln2_k, ln1_k, ln0_k};
  assign wd_data  = {ln3_data, ln2_data, ln1_data, ln0_data};

  bxtr_link u_link0 (
    .clk_port       (clk_port),
    .rx_wclk        (rx_wclk_int),
    .rst_n          (port_rst_n),
    .rx_rst_n       (rx_sync_rst_n),
    .wd_valid       (wd_valid[0]),
    .wd_err         (wd_err[0]),
    .wd_k           (wd_k[0]),
    .wd_data        (wd_data[0]),
    .dq_toggle      (dq_toggle[0]),
    .dq_first       (dq_first[0]),
    .dq_more        (dq_more[0]),
    .dq_data        (dq_data[0]),
    .dq_pop_toggle  (dq_pop_toggle[0]),
    .cfg_toggle     (cfg_toggle[0]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack_toggle (cfg_ack_toggle[0]),
    .cfg_rdata      (cfg_rdata[0]),
    .evt_irq        (link_irq[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2:0]),
    .scan_out       (link_scan_out[0])
  );

  bxtr_link u_link1 (
    .clk_port       (clk_port),
    .rx_wclk        (rx_wclk_int),
    .rst_n          (port_rst_n),
    .rx_rst_n       (rx_sync_rst_n),
    .wd_valid       (wd_valid[1]),
    .wd_err         (wd_err[1]),
    .wd_k           (wd_k[1]),
    .wd_data        (wd_data[1]),
    .dq_toggle      (dq_toggle[1]),
    .dq_first       (dq_first[1]),
    .dq_more        (dq_more[1]),
    .dq_data        (dq_data[1]),
    .dq_pop_toggle  (dq_pop_toggle[1]),
    .cfg_toggle     (cfg_toggle[1]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack_toggle (cfg_ack_toggle[1]),
    .cfg_rdata      (cfg_rdata[1]),
    .evt_irq        (link_irq[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:3]),
    .scan_out       (link_scan_out[1])
  );

  bxtr_link u_link2 (
    .clk_port       (clk_port),
    .rx_wclk        (rx_wclk_int),
    .rst_n          (port_rst_n),
    .rx_rst_n       (rx_sync_rst_n),
    .wd_valid       (wd_valid[2]),
    .wd_err         (wd_err[2]),
    .wd_k           (wd_k[2]),
    .wd_data        (wd_data[2]),
    .dq_toggle      (dq_toggle[2]),
    .dq_first       (dq_first[2]),
    .dq_more        (dq_more[2]),
    .dq_data        (dq_data[2]),
    .dq_pop_toggle  (dq_pop_toggle[2]),
    .cfg_toggle     (cfg_toggle[2]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack_toggle (cfg_ack_toggle[2]),
    .cfg_rdata      (cfg_rdata[2]),
    .evt_irq        (link_irq[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8:6]),
    .scan_out       (link_scan_out[2])
  );

  bxtr_link u_link3 (
    .clk_port       (clk_port),
    .rx_wclk        (rx_wclk_int),
    .rst_n          (port_rst_n),
    .rx_rst_n       (rx_sync_rst_n),
    .wd_valid       (wd_valid[3]),
    .wd_err         (wd_err[3]),
    .wd_k           (wd_k[3]),
    .wd_data        (wd_data[3]),
    .dq_toggle      (dq_toggle[3]),
    .dq_first       (dq_first[3]),
    .dq_more        (dq_more[3]),
    .dq_data        (dq_data[3]),
    .dq_pop_toggle  (dq_pop_toggle[3]),
    .cfg_toggle     (cfg_toggle[3]),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack_toggle (cfg_ack_toggle[3]),
    .cfg_rdata      (cfg_rdata[3]),
    .evt_irq        (link_irq[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:9]),
    .scan_out       (link_scan_out[3])
  );

  // the top's own chains are stitched by the flow
  assign scan_out = {4'd0, link_scan_out[3], link_scan_out[2], link_scan_out[1], link_scan_out[0]};

  bxtr_arb u_arb (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .dq_toggle     (dq_toggle),
    .dq_first      (dq_first),
    .dq_more       (dq_more),
    .dq_data0      (dq_data[0]),
    .dq_data1      (dq_data[1]),
    .dq_data2      (dq_data[2]),
    .dq_data3      (dq_data[3]),
    .dq_pop_toggle (dq_pop_toggle),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_link     (desc_link),
    .desc_take     (desc_take),
    .offered       (offered)
  );

  bxtr_ctx u_ctx (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_data        (desc_data),
    .desc_link        (desc_link),
    .desc_take        (desc_take),
    .stat_init_done   (stat_init_done),
    .table_init_done  (table_init_done),
    .busy             (engine_busy),
    .open_count       (open_count),
    .sweep_en         (sweep_en),
    .tick_period      (tick_period),
    .timeout          (timeout),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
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

  // cycles in which a descriptor is offered or in the engine
  assign wait_cycle = offered | engine_busy;

  bxtr_stat u_stat (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .clk_stat         (clk_stat),
    .stat_rst_n       (stat_rst_n),
    .scan_en          (scan_en),
    .evt_valid        (evt_valid),
    .evt_ready        (evt_ready),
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
    .stat_init_done   (stat_init_done),
    .rec_valid        (rec_valid),
    .rec_key          (rec_key),
    .rec_pair         (rec_pair),
    .rec_entry        (rec_entry),
    .rec_end          (rec_end),
    .rec_stamp        (rec_stamp),
    .rec_record       (rec_record)
  );

  bxtr_export u_export (
    .clk          (clk_stat),
    .rst_n        (stat_rst_n),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_key      (rec_key),
    .rec_pair     (rec_pair),
    .rec_entry    (rec_entry),
    .rec_end      (rec_end),
    .rec_stamp    (rec_stamp),
    .rec_record   (rec_record),
    .exp_valid    (exp_valid),
    .exp_first    (exp_first),
    .exp_last     (exp_last),
    .exp_data     (exp_data),
    .exp_ready    (exp_ready),
    .exported     (exported),
    .export_drops (export_drops),
    .drop_toggle  (export_drop_toggle),
    .buffered     (export_buffered),
    .full         (export_full)
  );

  bxtr_ahb u_ahb (
    .hclk               (hclk_int),
    .h_rst_n            (h_rst_n),
    .clk_core           (clk_core),
    .core_rst_n         (core_rst_n),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hresp              (hresp),
    .hrdata             (hrdata),
    .irq                (irq),
    .cfg_toggle         (cfg_toggle),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack_toggle     (cfg_ack_toggle),
    .cfg_rdata          (cfg_rdata),
    .link_irq           (link_irq),
    .table_init_done    (table_init_done),
    .stat_init_done     (stat_init_done),
    .export_full        (export_full),
    .export_buffered    (export_buffered),
    .open_count         (open_count),
    .wait_cycle         (wait_cycle),
    .inc_retired        (inc_retired),
    .inc_untracked      (inc_untracked),
    .inc_opened         (inc_opened),
    .inc_closed         (inc_closed),
    .inc_aborted        (inc_aborted),
    .inc_timed_out      (inc_timed_out),
    .inc_lost           (inc_lost),
    .inc_out_of_order   (inc_out_of_order),
    .inc_errored        (inc_errored),
    .exported           (exported),
    .export_drops       (export_drops),
    .export_drop_toggle (export_drop_toggle),
    .sweep_en           (sweep_en),
    .tick_period        (tick_period),
    .timeout            (timeout)
  );

endmodule
