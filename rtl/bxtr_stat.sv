module bxtr_stat
  import bxtr_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         clk_stat,
  input  logic         stat_rst_n,
  input  logic         scan_en,
  input  logic         evt_valid,
  output logic         evt_ready,
  input  logic [8:0]   evt_entry,
  input  logic         evt_first,
  input  logic         evt_frame,
  input  logic [1:0]   evt_end,
  input  logic [9:0]   evt_length,
  input  logic [15:0]  evt_stamp,
  input  logic [15:0]  evt_lost,
  input  logic         evt_out_of_order,
  input  logic         evt_errored,
  input  logic         evt_new_seq,
  input  logic [63:0]  evt_key,
  input  logic         evt_pair,
  output logic         stat_init_done,
  output logic         rec_valid,
  output logic [63:0]  rec_key,
  output logic         rec_pair,
  output logic [8:0]   rec_entry,
  output logic [1:0]   rec_end,
  output logic [15:0]  rec_stamp,
  output logic [127:0] rec_record
);

  typedef struct packed {
    logic [8:0]  entry;
    logic        first;
    logic        frame;
    logic [1:0]  end_kind;
    logic [9:0]  length;
    logic [15:0] stamp;
    logic [15:0] lost;
    logic        out_of_order;
    logic        errored;
    logic        new_seq;
    logic [63:0] key;
    logic        pair;
  } event_t;

  typedef struct packed {
    logic [31:0] frames;
    logic [31:0] words;
    logic [15:0] lost;
    logic [15:0] out_of_order;
    logic [15:0] first_stamp;
    logic [7:0]  errored;
    logic [7:0]  sequences;
  } record_t;

  event_t      incoming;
  event_t      fifo_entry [4];
  logic [3:0]  entry_write;
  logic [3:0]  entry_clk;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic        fifo_full;
  logic        fifo_empty;
  logic        push;
  logic        pop;
  event_t      head;

  logic [3:0]  entry_collides;
  logic        read_skip;
  logic        read_enable;
  logic        read_valid;
  event_t      read_event;
  logic        update_valid;
  event_t      update_event;
  record_t     stored;
  record_t     read_record;

  logic        last_valid;
  logic [8:0]  last_entry;
  record_t     last_record;
  logic        prior_valid;
  logic [8:0]  prior_entry;
  record_t     prior_record;
  logic        hit_last;
  logic        hit_prior;
  record_t     base;
  record_t     updated;

  logic [32:0] frames_sum;
  logic [32:0] words_sum;
  logic [16:0] lost_sum;
  logic [16:0] out_of_order_sum;
  logic [8:0]  errored_sum;
  logic [8:0]  sequences_sum;

  logic [8:0]  sweep_index;
  logic        write_enable;
  logic [8:0]  write_addr;
  record_t     write_record;

  // event fifo, written on clk_core
  assign incoming.entry        = evt_entry;
  assign incoming.first        = evt_first;
  assign incoming.frame        = evt_frame;
  assign incoming.end_kind     = evt_end;
  assign incoming.length       = evt_length;
  assign incoming.stamp        = evt_stamp;
  assign incoming.lost         = evt_lost;
  assign incoming.out_of_order = evt_out_of_order;
  assign incoming.errored      = evt_errored;
  assign incoming.new_seq      = evt_new_seq;
  assign incoming.key          = evt_key;
  assign incoming.pair         = evt_pair;

  // the pointers cross between clk_core and clk_stat without synchronizers, because the
  // clocks are related and every path between them is timed in one clk_core period
  assign fifo_full  = (write_pointer[2] != read_pointer[2]) && (write_pointer[1:0] == read_pointer[1:0]);
  assign fifo_empty = (write_pointer == read_pointer);
  assign evt_ready  = ~fifo_full;
  assign push       = evt_valid & ~fifo_full;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 3'd0;
    end else if (push) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_entry
    assign entry_write[i] = push && (write_pointer[1:0] == i);

    bxtr_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (entry_write[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        fifo_entry[i] <= '0;
      end else begin
        fifo_entry[i] <= incoming;
      end
    end
  end

  // fifo read, one event a clk_stat cycle once the records are cleared
  assign head = fifo_entry[read_pointer[1:0]];
  assign pop  = ~fifo_empty & stat_init_done;

  always_ff @(posedge clk_stat or negedge stat_rst_n) begin
    if (!stat_rst_n) begin
      read_pointer <= 3'd0;
    end else if (pop) begin
      read_pointer <= read_pointer + 3'd1;
    end
  end

  // record clear after reset
  always_ff @(posedge clk_stat or negedge stat_rst_n) begin
    if (!stat_rst_n) begin
      sweep_index    <= 9'd0;
      stat_init_done <= 1'b0;
    end else if (!stat_init_done) begin
      sweep_index    <= sweep_index + 9'd1;
      stat_init_done <= (sweep_index == 9'd511);
    end
  end

  // read stage
  // an entry written at this edge is not read, since the macro does not resolve the
  // collision, and its record comes from the bypass two stages on
  // Each fifo entry is compared with the update stage before the read pointer selects one, so the
  // compare runs beside the selection. Only update writes count, since no event is read during
  // the clear sweep.
  for (genvar i = 0; i < 4; i++) begin : g_collide
    assign entry_collides[i] = (fifo_entry[i].entry == update_event.entry);
  end

  assign read_skip   = update_valid & entry_collides[read_pointer[1:0]];
  assign read_enable = pop & ~read_skip;

  always_ff @(posedge clk_stat or negedge stat_rst_n) begin
    if (!stat_rst_n) begin
      read_valid   <= 1'b0;
      read_event   <= '0;
      update_valid <= 1'b0;
      update_event <= '0;
    end else begin
      read_valid   <= pop;
      read_event   <= head;
      update_valid <= read_valid;
      update_event <= read_event;
    end
  end

  // statistics memories
  bxtr_sram_2p512x32 u_s0 (
    .clk          (clk_stat),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_record.frames),
    .read_enable  (read_enable),
    .read_addr    (head.entry),
    .read_data    (stored.frames)
  );

  bxtr_sram_2p512x32 u_s1 (
    .clk          (clk_stat),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   (write_record.words),
    .read_enable  (read_enable),
    .read_addr    (head.entry),
    .read_data    (stored.words)
  );

  bxtr_sram_2p512x32 u_s2 (
    .clk          (clk_stat),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   ({write_record.lost, write_record.out_of_order}),
    .read_enable  (read_enable),
    .read_addr    (head.entry),
    .read_data    ({stored.lost, stored.out_of_order})
  );

  bxtr_sram_2p512x32 u_s3 (
    .clk          (clk_stat),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_addr),
    .write_data   ({write_record.first_stamp, write_record.errored, write_record.sequences}),
    .read_enable  (read_enable),
    .read_addr    (head.entry),
    .read_data    ({stored.first_stamp, stored.errored, stored.sequences})
  );

  // read data registered at the macro pins
  always_ff @(posedge clk_stat or negedge stat_rst_n) begin
    if (!stat_rst_n) begin
      read_record <= '0;
    end else begin
      read_record <= stored;
    end
  end

  // write history for the bypass
  // the update stage read missed the writes at the last two edges, last_* holding the newer one
  always_ff @(posedge clk_stat or negedge stat_rst_n) begin
    if (!stat_rst_n) begin
      last_valid   <= 1'b0;
      last_entry   <= 9'd0;
      last_record  <= '0;
      prior_valid  <= 1'b0;
      prior_entry  <= 9'd0;
      prior_record <= '0;
    end else begin
      last_valid   <= write_enable;
      last_entry   <= write_addr;
      last_record  <= write_record;
      prior_valid  <= last_valid;
      prior_entry  <= last_entry;
      prior_record <= last_record;
    end
  end

  assign hit_last  = last_valid && (last_entry == update_event.entry);
  assign hit_prior = prior_valid && (prior_entry == update_event.entry);

  // update stage
  always_comb begin
    if (update_event.first) begin
      base = '0;
    end else if (hit_last) begin
      base = last_record;
    end else if (hit_prior) begin
      base = prior_record;
    end else begin
      base = read_record;
    end
  end

  assign frames_sum       = {1'b0, base.frames} + {32'd0, update_event.frame};
  assign words_sum        = {1'b0, base.words} + {23'd0, update_event.frame ? update_event.length : 10'd0};
  assign lost_sum         = {1'b0, base.lost} + {1'b0, update_event.lost};
  assign out_of_order_sum = {1'b0, base.out_of_order} + {16'd0, update_event.out_of_order};
  assign errored_sum      = {1'b0, base.errored} + {8'd0, update_event.errored};
  assign sequences_sum    = {1'b0, base.sequences} + {8'd0, update_event.new_seq};

  // counts saturate
  assign updated.frames       = frames_sum[32] ? '1 : frames_sum[31:0];
  assign updated.words        = words_sum[32] ? '1 : words_sum[31:0];
  assign updated.lost         = lost_sum[16] ? '1 : lost_sum[15:0];
  assign updated.out_of_order = out_of_order_sum[16] ? '1 : out_of_order_sum[15:0];
  assign updated.first_stamp  = update_event.first ? update_event.stamp : base.first_stamp;
  assign updated.errored      = errored_sum[8] ? '1 : errored_sum[7:0];
  assign updated.sequences    = sequences_sum[8] ? '1 : sequences_sum[7:0];

  // write port, the clear sweep first
  assign write_enable = ~stat_init_done | update_valid;
  assign write_addr   = stat_init_done ? update_event.entry : sweep_index;
  assign write_record = stat_init_done ? updated : '0;

  // ended records to the export buffer
  assign rec_valid  = update_valid && (update_event.end_kind != END_NONE);
  assign rec_key    = update_event.key;
  assign rec_pair   = update_event.pair;
  assign rec_entry  = update_event.entry;
  assign rec_end    = update_event.end_kind;
  assign rec_stamp  = (update_event.end_kind == END_TIMEOUT) ? 16'd0 : update_event.stamp;
  assign rec_record = updated;

  a_read_skip: assert property (@(posedge clk_stat) disable iff (!stat_rst_n) read_enable == (pop && !(write_enable && write_addr == head.entry)));

endmodule
