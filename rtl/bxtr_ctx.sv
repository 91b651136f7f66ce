module bxtr_ctx
  import bxtr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         desc_valid,
  input  logic [127:0] desc_data,
  input  logic [1:0]   desc_link,
  output logic         desc_take,

  input  logic         stat_init_done,
  output logic         table_init_done,
  output logic         busy,
  output logic [9:0]   open_count,

  input  logic         sweep_en,
  input  logic [23:0]  tick_period,
  input  logic [6:0]   timeout,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [8:0]   evt_entry,
  output logic         evt_first,
  output logic         evt_frame,
  output logic [1:0]   evt_end,
  output logic [9:0]   evt_length,
  output logic [15:0]  evt_stamp,
  output logic [15:0]  evt_lost,
  output logic         evt_out_of_order,
  output logic         evt_errored,
  output logic         evt_new_seq,
  output logic [63:0]  evt_key,
  output logic         evt_pair,

  output logic         inc_retired,
  output logic         inc_untracked,
  output logic         inc_opened,
  output logic         inc_closed,
  output logic         inc_aborted,
  output logic         inc_timed_out,
  output logic         inc_lost,
  output logic         inc_out_of_order,
  output logic         inc_errored
);

  localparam logic [1:0] READ_PROBE  = 2'd1;
  localparam logic [1:0] READ_SWEEP  = 2'd2;
  localparam logic [1:0] READ_REFILL = 2'd3;

  logic        enable;
  logic        go;
  logic [7:0]  tick;

  // table sweep
  logic        init_write;
  logic [8:0]  init_addr;
  logic [63:0] init_c1;
  logic        init_home_set;

  // table port
  logic        port_enable;
  logic        port_write;
  logic [8:0]  port_addr;
  logic [2:0]  port_fields;
  logic [63:0] port_c1_mask;
  logic [63:0] port_c0;
  logic [63:0] port_c1;
  logic [63:0] sram_c0;
  logic [63:0] sram_c1;
  logic        read_request;
  logic [8:0]  read_addr;
  logic [1:0]  read_kind;
  logic        queue_empty;
  logic        push_first;
  logic [8:0]  first_addr;
  logic [8:0]  first_addr_hit;
  logic [8:0]  first_addr_miss;
  logic [2:0]  first_fields_hit;
  logic [2:0]  first_fields_miss;
  logic [63:0] first_c0;
  logic [63:0] first_c1;
  logic [9:0]  first_link_miss;
  logic        push_second;
  logic [8:0]  second_addr;
  logic [8:0]  second_addr_hit;
  logic [8:0]  second_addr_miss;
  logic [2:0]  second_fields_hit;
  logic [2:0]  second_fields_miss;
  logic [63:0] second_c0;
  logic [63:0] second_c1;
  logic [9:0]  second_link_miss;

  // stage d
  logic        d_valid;
  logic [1:0]  d_kind;
  logic [8:0]  d_addr;
  logic [63:0] d_c0;
  logic [63:0] d_c1;
  logic        d_key_hit;
  logic        probe_d;
  logic        sweep_d;
  logic        refill_d;

  // descriptor side
  logic        desc_read;
  logic [8:0]  desc_read_addr;
  logic        desc_push_first;
  logic [8:0]  desc_first_addr;
  logic [63:0] desc_first_c0;
  logic        desc_push_second;
  logic [8:0]  desc_second_addr;
  logic [63:0] desc_second_c0;
  logic [8:0]  desc_first_addr_hit;
  logic [8:0]  desc_first_addr_miss;
  logic [2:0]  desc_first_fields_hit;
  logic [2:0]  desc_first_fields_miss;
  logic [63:0] desc_first_c1_both;
  logic [9:0]  desc_first_link_miss;
  logic [8:0]  desc_second_addr_hit;
  logic [8:0]  desc_second_addr_miss;
  logic [2:0]  desc_second_fields_hit;
  logic [2:0]  desc_second_fields_miss;
  logic [63:0] desc_second_c1_both;
  logic [9:0]  desc_second_link_miss;
  logic [8:0]  desc_new_entry;
  logic [15:0] desc_lost_hit;
  logic        desc_out_of_order_hit;
  logic        desc_new_seq_hit;
  logic        desc_uses_home;
  logic        desc_free_push;
  logic        desc_home_set;
  logic [7:0]  desc_home_set_addr;
  logic        desc_home_clear;
  logic [7:0]  desc_home_clear_addr;
  logic        desc_event;
  logic [1:0]  desc_end;
  logic        desc_errored;
  logic [63:0] desc_key;
  logic        desc_pair;
  logic [9:0]  desc_length;
  logic [15:0] desc_stamp;
  logic        count_retired;
  logic        count_untracked;
  logic        count_opened;
  logic        count_closed;
  logic        count_aborted;
  logic        count_lost;
  logic        count_out_of_order;
  logic        count_errored;
  logic        open_up;
  logic        open_down;
  logic        open_add;
  logic        open_sub;

  // sweep side
  logic        sweep_allowed;
  logic        sweep_active;
  logic        sweep_read;
  logic [8:0]  sweep_read_addr;
  logic        sweep_push_first;
  logic [8:0]  sweep_first_addr;
  logic [2:0]  sweep_first_fields;
  logic [63:0] sweep_first_c0;
  logic [63:0] sweep_first_c1;
  logic        sweep_push_second;
  logic [8:0]  sweep_second_addr;
  logic [2:0]  sweep_second_fields;
  logic [63:0] sweep_second_c0;
  logic [63:0] sweep_second_c1;
  logic        sweep_free_push;
  logic [8:0]  sweep_free_push_addr;
  logic        sweep_home_set;
  logic [7:0]  sweep_home_set_addr;
  logic        sweep_timed_out;

  // free entries
  logic        free_pop;
  logic        free_push;
  logic [8:0]  free_push_addr;
  logic        free_head_valid;
  logic [8:0]  free_head;
  logic        refill_pending;
  logic        refill_read;
  logic [8:0]  refill_read_addr;
  logic        home_set;
  logic [7:0]  home_set_addr;
  logic        home_any;
  logic [7:0]  home_lowest;
  logic        home_settled;

  logic        event_load;
  logic        event_fill;
  logic        evt_hit;
  logic [8:0]  evt_entry_hit;
  logic [8:0]  evt_entry_miss;
  logic [15:0] evt_lost_hit;
  logic        evt_ooo_hit;
  logic        evt_new_seq_hit;

  // Both clears end once after reset. The statistics flag comes from the far end of the
  // strip, so the engine starts a cycle later from a register of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= table_init_done & stat_init_done;
    end
  end

  assign go     = ~evt_valid & queue_empty & ~refill_pending;

  bxtr_ctx_tick u_tick (
    .clk         (clk),
    .rst_n       (rst_n),
    .tick_period (tick_period),
    .tick        (tick)
  );

  bxtr_ctx_init u_init (
    .clk        (clk),
    .rst_n      (rst_n),
    .init_write (init_write),
    .init_addr  (init_addr),
    .init_c1    (init_c1),
    .home_set   (init_home_set),
    .done       (table_init_done)
  );

  // table, each write masked to its fields
  assign port_c1_mask = ({64{port_fields[FIELD_SLOT]}} & C1_SLOT_BITS) | ({64{port_fields[FIELD_LINK]}} & C1_LINK_BITS)
                      | ({64{port_fields[FIELD_HEAD]}} & C1_HEAD_BITS);

  bxtr_sram_1p512x64 u_c0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (port_enable),
    .write      (port_write),
    .addr       (port_addr),
    .write_data (port_c0),
    .write_mask ({64{port_fields[FIELD_SLOT]}}),
    .read_data  (sram_c0)
  );

  bxtr_sram_1p512x64 u_c1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (port_enable),
    .write      (port_write),
    .addr       (port_addr),
    .write_data (port_c1),
    .write_mask (port_c1_mask),
    .read_data  (sram_c1)
  );

  // reads of the three requesters never fall in one cycle
  assign read_request = desc_read | sweep_read | refill_read;

  always_comb begin
    if (desc_read) begin
      read_addr = desc_read_addr;
      read_kind = READ_PROBE;
    end else if (sweep_read) begin
      read_addr = sweep_read_addr;
      read_kind = READ_SWEEP;
    end else begin
      read_addr = refill_read_addr;
      read_kind = READ_REFILL;
    end
  end

  assign push_first    = desc_push_first | sweep_push_first;
  // A sweep operation's write is the same after a hit and after a miss.
  assign first_addr        = sweep_active ? sweep_first_addr : desc_first_addr;
  assign first_addr_hit    = sweep_active ? sweep_first_addr : desc_first_addr_hit;
  assign first_addr_miss   = sweep_active ? sweep_first_addr : desc_first_addr_miss;
  assign first_fields_hit  = sweep_active ? sweep_first_fields : desc_first_fields_hit;
  assign first_fields_miss = sweep_active ? sweep_first_fields : desc_first_fields_miss;
  assign first_c0          = sweep_active ? sweep_first_c0 : desc_first_c0;
  assign first_c1          = sweep_active ? sweep_first_c1 : desc_first_c1_both;
  assign first_link_miss   = sweep_active ? {sweep_first_c1[C1_NEXT_VALID], sweep_first_c1[C1_NEXT_HI:C1_NEXT_LO]}
                                          : desc_first_link_miss;
  assign push_second   = desc_push_second | sweep_push_second;
  assign second_addr        = sweep_active ? sweep_second_addr : desc_second_addr;
  assign second_addr_hit    = sweep_active ? sweep_second_addr : desc_second_addr_hit;
  assign second_addr_miss   = sweep_active ? sweep_second_addr : desc_second_addr_miss;
  assign second_fields_hit  = sweep_active ? sweep_second_fields : desc_second_fields_hit;
  assign second_fields_miss = sweep_active ? sweep_second_fields : desc_second_fields_miss;
  assign second_c0          = sweep_active ? sweep_second_c0 : desc_second_c0;
  assign second_c1          = sweep_active ? sweep_second_c1 : desc_second_c1_both;
  assign second_link_miss   = sweep_active ? {sweep_second_c1[C1_NEXT_VALID], sweep_second_c1[C1_NEXT_HI:C1_NEXT_LO]}
                                           : desc_second_link_miss;

  bxtr_ctx_queue u_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .init_write   (init_write),
    .init_addr    (init_addr),
    .init_c1      (init_c1),
    .read_request (read_request),
    .read_addr    (read_addr),
    .read_kind    (read_kind),
    .probe_key    (desc_key),
    .probe_pair   (desc_pair),
    .push_first    (push_first),
    .first_addr_hit     (first_addr_hit),
    .first_addr_miss    (first_addr_miss),
    .first_fields_hit   (first_fields_hit),
    .first_fields_miss  (first_fields_miss),
    .first_c0           (first_c0),
    .first_c1           (first_c1),
    .first_link_miss    (first_link_miss),
    .push_second   (push_second),
    .second_addr_hit    (second_addr_hit),
    .second_addr_miss   (second_addr_miss),
    .second_fields_hit  (second_fields_hit),
    .second_fields_miss (second_fields_miss),
    .second_c0          (second_c0),
    .second_c1          (second_c1),
    .second_link_miss   (second_link_miss),
    .queue_empty   (queue_empty),
    .port_enable   (port_enable),
    .port_write    (port_write),
    .port_addr     (port_addr),
    .port_fields   (port_fields),
    .port_c0      (port_c0),
    .port_c1      (port_c1),
    .sram_c0      (sram_c0),
    .sram_c1      (sram_c1),
    .d_valid      (d_valid),
    .d_kind       (d_kind),
    .d_addr       (d_addr),
    .d_c0         (d_c0),
    .d_c1         (d_c1),
    .d_key_hit    (d_key_hit)
  );

  assign probe_d  = d_valid & (d_kind == READ_PROBE);
  assign sweep_d  = d_valid & (d_kind == READ_SWEEP);
  assign refill_d = d_valid & (d_kind == READ_REFILL);

  bxtr_ctx_desc u_desc (
    .clk                (clk),
    .rst_n              (rst_n),
    .desc_valid         (desc_valid),
    .desc_data          (desc_data),
    .desc_link          (desc_link),
    .desc_take          (desc_take),
    .enable             (enable),
    .sweep_active       (sweep_active),
    .go                 (go),
    .tick               (tick),
    .busy               (busy),
    .probe_d            (probe_d),
    .d_addr             (d_addr),
    .d_c1               (d_c1),
    .d_key_hit          (d_key_hit),
    .free_head_valid    (free_head_valid),
    .free_head          (free_head),
    .home_any           (home_any),
    .home_lowest        (home_lowest),
    .read_request       (desc_read),
    .read_addr          (desc_read_addr),
    .push_first         (desc_push_first),
    .first_addr         (desc_first_addr),
    .first_c0           (desc_first_c0),
    .push_second        (desc_push_second),
    .second_addr        (desc_second_addr),
    .second_c0          (desc_second_c0),
    .first_addr_hit         (desc_first_addr_hit),
    .first_addr_miss        (desc_first_addr_miss),
    .first_fields_hit       (desc_first_fields_hit),
    .first_fields_miss      (desc_first_fields_miss),
    .first_c1_both          (desc_first_c1_both),
    .first_link_miss        (desc_first_link_miss),
    .second_addr_hit        (desc_second_addr_hit),
    .second_addr_miss       (desc_second_addr_miss),
    .second_fields_hit      (desc_second_fields_hit),
    .second_fields_miss     (desc_second_fields_miss),
    .second_c1_both         (desc_second_c1_both),
    .second_link_miss       (desc_second_link_miss),
    .free_pop           (free_pop),
    .free_push          (desc_free_push),
    .home_set           (desc_home_set),
    .home_set_addr      (desc_home_set_addr),
    .home_clear         (desc_home_clear),
    .home_clear_addr    (desc_home_clear_addr),
    .event_load         (desc_event),
    .event_new_entry        (desc_new_entry),
    .event_lost_hit         (desc_lost_hit),
    .event_out_of_order_hit (desc_out_of_order_hit),
    .event_new_seq_hit      (desc_new_seq_hit),
    .event_end          (desc_end),
    .event_errored      (desc_errored),
    .key                (desc_key),
    .pair               (desc_pair),
    .length             (desc_length),
    .stamp              (desc_stamp),
    .count_retired      (count_retired),
    .count_untracked    (count_untracked),
    .count_opened       (count_opened),
    .count_closed       (count_closed),
    .count_aborted      (count_aborted),
    .count_lost         (count_lost),
    .count_out_of_order (count_out_of_order),
    .count_errored      (count_errored),
    .open_up            (open_up),
    .open_down          (open_down),
    .uses_home          (desc_uses_home)
  );

  // a sweep operation starts only with the engine empty and nothing waiting
  assign sweep_allowed = sweep_en & enable & ~busy & ~desc_valid & ~evt_valid & queue_empty & ~refill_pending;

  bxtr_ctx_sweep u_sweep (
    .clk             (clk),
    .rst_n           (rst_n),
    .start_allowed   (sweep_allowed),
    .timeout         (timeout),
    .tick            (tick),
    .sweep_d         (sweep_d),
    .d_addr          (d_addr),
    .d_c0            (d_c0),
    .d_c1            (d_c1),
    .free_head_valid (free_head_valid),
    .free_head       (free_head),
    .desc_first       (desc_push_first),
    .desc_first_addr  (desc_first_addr),
    .desc_second      (desc_push_second),
    .desc_second_addr (desc_second_addr),
    .active          (sweep_active),
    .read_request    (sweep_read),
    .read_addr       (sweep_read_addr),
    .push_first      (sweep_push_first),
    .first_addr      (sweep_first_addr),
    .first_fields    (sweep_first_fields),
    .first_c0        (sweep_first_c0),
    .first_c1        (sweep_first_c1),
    .push_second     (sweep_push_second),
    .second_addr     (sweep_second_addr),
    .second_fields   (sweep_second_fields),
    .second_c0       (sweep_second_c0),
    .second_c1       (sweep_second_c1),
    .free_push       (sweep_free_push),
    .free_push_addr  (sweep_free_push_addr),
    .home_set        (sweep_home_set),
    .home_set_addr   (sweep_home_set_addr),
    .timed_out       (sweep_timed_out)
  );

  // a descriptor and a sweep operation never end an entry in one cycle, and a descriptor
  // frees only the entry that it hit, at stage D's address
  assign free_push      = desc_free_push | sweep_free_push;
  assign free_push_addr = sweep_active ? sweep_free_push_addr : d_addr;

  bxtr_ctx_free u_free (
    .clk            (clk),
    .rst_n          (rst_n),
    .pop            (free_pop),
    .push           (free_push),
    .push_addr      (free_push_addr),
    .refill_d       (refill_d),
    .d_c1           (d_c1),
    .head_valid     (free_head_valid),
    .head           (free_head),
    .refill_pending (refill_pending),
    .read_request   (refill_read),
    .read_addr      (refill_read_addr)
  );

  always_comb begin
    if (init_home_set) begin
      home_set      = 1'b1;
      home_set_addr = init_addr[7:0];
    end else if (sweep_home_set) begin
      home_set      = 1'b1;
      home_set_addr = sweep_home_set_addr;
    end else begin
      home_set      = desc_home_set;
      home_set_addr = desc_home_set_addr;
    end
  end

  bxtr_ctx_home u_home (
    .clk         (clk),
    .rst_n       (rst_n),
    .set_valid   (home_set),
    .set_addr    (home_set_addr),
    .clear_valid (desc_home_clear),
    .clear_addr  (desc_home_clear_addr),
    .free_any    (home_any),
    .free_lowest (home_lowest),
    .settled     (home_settled)
  );

  // event register, held until the statistics engine takes it
  // The fields load at every stage D while the register is empty, and only evt_valid waits for
  // the decision, so the decision drives one flop instead of the whole register. A time-out
  // comes only from a sweep operation and a descriptor's event never during one, so the loaded
  // values are chosen by sweep_active, which is known early.
  assign event_load = desc_event | sweep_timed_out;
  assign event_fill = d_valid & ~evt_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
    end else if (event_load) begin
      evt_valid <= 1'b1;
    end else if (evt_ready) begin
      evt_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_hit          <= 1'b0;
      evt_entry_hit    <= 9'd0;
      evt_entry_miss   <= 9'd0;
      evt_frame        <= 1'b0;
      evt_end          <= END_NONE;
      evt_length       <= 10'd0;
      evt_stamp        <= 16'd0;
      evt_lost_hit     <= 16'd0;
      evt_ooo_hit      <= 1'b0;
      evt_errored      <= 1'b0;
      evt_new_seq_hit  <= 1'b0;
      evt_key          <= 64'd0;
      evt_pair         <= 1'b0;
    end else if (event_fill) begin
      if (sweep_active) begin
        evt_hit          <= 1'b1;
        evt_entry_hit    <= d_addr;
        evt_entry_miss   <= d_addr;
        evt_frame        <= 1'b0;
        evt_end          <= END_TIMEOUT;
        evt_length       <= 10'd0;
        evt_stamp        <= 16'd0;
        evt_lost_hit     <= 16'd0;
        evt_ooo_hit      <= 1'b0;
        evt_errored      <= 1'b0;
        evt_new_seq_hit  <= 1'b0;
        evt_key          <= d_c0;
        evt_pair         <= d_c1[C1_PAIR];
      end else begin
        evt_hit          <= d_key_hit;
        evt_entry_hit    <= d_addr;
        evt_entry_miss   <= desc_new_entry;
        evt_frame        <= 1'b1;
        evt_end          <= desc_end;
        evt_length       <= desc_length;
        evt_stamp        <= desc_stamp;
        evt_lost_hit     <= desc_lost_hit;
        evt_ooo_hit      <= desc_out_of_order_hit;
        evt_errored      <= desc_errored;
        evt_new_seq_hit  <= desc_new_seq_hit;
        evt_key          <= desc_key;
        evt_pair         <= desc_pair;
      end
    end
  end

  // A descriptor's event keeps both entries, and a copy of the hit chooses. Only a hit checks
  // the sequence, and a time-out is loaded as a hit that starts no sequence.
  assign evt_entry        = evt_hit ? evt_entry_hit : evt_entry_miss;
  assign evt_first        = ~evt_hit;
  assign evt_lost         = evt_hit ? evt_lost_hit : 16'd0;
  assign evt_out_of_order = evt_hit & evt_ooo_hit;
  assign evt_new_seq      = ~evt_hit | evt_new_seq_hit;

  // counter pulses and open exchanges, the count a cycle after its pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inc_retired      <= 1'b0;
      inc_untracked    <= 1'b0;
      inc_opened       <= 1'b0;
      inc_closed       <= 1'b0;
      inc_aborted      <= 1'b0;
      inc_timed_out    <= 1'b0;
      inc_lost         <= 1'b0;
      inc_out_of_order <= 1'b0;
      inc_errored      <= 1'b0;
      open_add         <= 1'b0;
      open_sub         <= 1'b0;
      open_count       <= 10'd0;
    end else begin
      inc_retired      <= count_retired;
      inc_untracked    <= count_untracked;
      inc_opened       <= count_opened;
      inc_closed       <= count_closed;
      inc_aborted      <= count_aborted;
      inc_timed_out    <= sweep_timed_out;
      inc_lost         <= count_lost;
      inc_out_of_order <= count_out_of_order;
      inc_errored      <= count_errored;
      open_add         <= open_up;
      open_sub         <= open_down | sweep_timed_out;
      if (open_add) begin
        open_count <= open_count + 10'd1;
      end else if (open_sub) begin
        open_count <= open_count - 10'd1;
      end
    end
  end

  // assertion state only: a read-modify-write enters the port register at most 5 cycles after
  // its read, so at most 3 cycles after its push at stage D
  logic       rmw_open;
  logic [1:0] rmw_age;
  logic [8:0] rmw_addr;
  logic       rmw_push;
  logic       rmw_written;

  assign rmw_push    = d_valid & ((push_first & (first_addr == d_addr)) | (push_second & (second_addr == d_addr)));
  assign rmw_written = port_write & (port_addr == rmw_addr);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rmw_open <= 1'b0;
      rmw_age  <= 2'd0;
      rmw_addr <= 9'd0;
    end else if (rmw_push) begin
      rmw_open <= 1'b1;
      rmw_age  <= 2'd0;
      rmw_addr <= d_addr;
    end else if (rmw_open) begin
      rmw_open <= ~rmw_written;
      rmw_age  <= rmw_age + 2'd1;
    end
  end

  a_rmw_window: assert property (@(posedge clk) disable iff (!rst_n) !(rmw_open && rmw_age == 2'd2 && !rmw_written));
  a_one_read: assert property (@(posedge clk) disable iff (!rst_n) !((desc_read && sweep_read) || (desc_read && refill_read) || (sweep_read && refill_read)));
  a_one_event: assert property (@(posedge clk) disable iff (!rst_n) !(event_load && evt_valid));
  a_event_filled: assert property (@(posedge clk) disable iff (!rst_n) !event_load || event_fill);
  a_timeout_in_sweep: assert property (@(posedge clk) disable iff (!rst_n) !sweep_timed_out || sweep_active);
  a_one_writer: assert property (@(posedge clk) disable iff (!rst_n) !((desc_push_first || desc_event) && sweep_active));
  a_one_entry_source: assert property (@(posedge clk) disable iff (!rst_n) !(init_write && (read_request || push_first)));
  a_probe_hit: assert property (@(posedge clk) disable iff (!rst_n) !probe_d || d_key_hit == (d_c1[C1_KEY_VALID] && d_c1[C1_PAIR] == desc_pair && d_c0 == desc_key));
  a_home_settled: assert property (@(posedge clk) disable iff (!rst_n) !desc_uses_home || home_settled);
  a_open_range: assert property (@(posedge clk) disable iff (!rst_n) !(open_add && open_count == 10'd512) && !(open_sub && open_count == 10'd0));

endmodule
