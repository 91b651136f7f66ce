module bxtr_ctx_queue
  import bxtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_write,
  input  logic [8:0]  init_addr,
  input  logic [63:0] init_c1,

  input  logic        read_request,
  input  logic [8:0]  read_addr,
  input  logic [1:0]  read_kind,
  input  logic [63:0] probe_key,
  input  logic        probe_pair,

  input  logic        push_first,
  input  logic [8:0]  first_addr_hit,
  input  logic [8:0]  first_addr_miss,
  input  logic [2:0]  first_fields_hit,
  input  logic [2:0]  first_fields_miss,
  input  logic [63:0] first_c0,
  input  logic [63:0] first_c1,
  input  logic [9:0]  first_link_miss,
  input  logic        push_second,
  input  logic [8:0]  second_addr_hit,
  input  logic [8:0]  second_addr_miss,
  input  logic [2:0]  second_fields_hit,
  input  logic [2:0]  second_fields_miss,
  input  logic [63:0] second_c0,
  input  logic [63:0] second_c1,
  input  logic [9:0]  second_link_miss,
  output logic        queue_empty,

  output logic        port_enable,
  output logic        port_write,
  output logic [8:0]  port_addr,
  output logic [2:0]  port_fields,
  output logic [63:0] port_c0,
  output logic [63:0] port_c1,
  input  logic [63:0] sram_c0,
  input  logic [63:0] sram_c1,

  output logic        d_valid,
  output logic [1:0]  d_kind,
  output logic [8:0]  d_addr,
  output logic [63:0] d_c0,
  output logic [63:0] d_c1,
  output logic        d_key_hit
);

  logic        old_valid;
  logic        young_valid;
  logic        old_in_slot1;
  logic        slots_hit;
  logic [8:0]  slot0_addr_hit;
  logic [8:0]  slot0_addr_miss;
  logic [2:0]  slot0_fields_hit;
  logic [2:0]  slot0_fields_miss;
  logic [55:0] slot0_c1_both;
  logic [9:0]  slot0_link_miss;
  logic [8:0]  slot1_addr_hit;
  logic [8:0]  slot1_addr_miss;
  logic [2:0]  slot1_fields_hit;
  logic [2:0]  slot1_fields_miss;
  logic [55:0] slot1_c1_both;
  logic [9:0]  slot1_link_miss;
  logic [8:0]  slot0_addr;
  logic [2:0]  slot0_fields;
  logic [63:0] slot0_c0;
  logic [55:0] slot0_c1;
  logic [8:0]  slot1_addr;
  logic [2:0]  slot1_fields;
  logic [63:0] slot1_c0;
  logic [55:0] slot1_c1;
  logic [8:0]  old_addr;
  logic [2:0]  old_fields;
  logic [63:0] old_c0;
  logic [55:0] old_c1;
  logic [8:0]  young_addr;
  logic [2:0]  young_fields;
  logic [63:0] young_c0;
  logic [55:0] young_c1;

  logic [1:0]  port_kind;
  logic        hist_valid;
  logic [8:0]  hist_addr;
  logic [2:0]  hist_fields;
  logic [63:0] hist_c0;
  logic [63:0] hist_c1;

  logic        r_valid;
  logic [1:0]  r_kind;
  logic [8:0]  r_addr;
  logic [63:0] read_c0;
  logic [55:0] read_c1;

  logic        take_write;
  logic        load_data;

  logic [2:0]  young_match;
  logic [2:0]  old_match;
  logic [2:0]  port_match;
  logic [2:0]  select_young;
  logic [2:0]  select_old;
  logic [2:0]  select_port;
  logic [2:0]  select_any;
  logic        young_key_hit;
  logic        old_key_hit;
  logic        port_key_hit;
  logic [63:0] select_c0;
  logic [55:0] select_c1;
  logic        select_key_hit;
  logic        bypass_valid;
  logic [63:0] bypass_c0;
  logic [55:0] bypass_c1;
  logic        bypass_key_hit;
  logic [2:0]  read_select;
  logic        read_key_hit;
  logic [55:0] field_bits [3];
  logic [55:0] read_c1_bits;

  assign queue_empty = ~old_valid;

  // queue, pushed only while empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_valid    <= 1'b0;
      young_valid  <= 1'b0;
      old_in_slot1 <= 1'b0;
    end else if (push_first) begin
      old_valid    <= 1'b1;
      young_valid  <= push_second;
      old_in_slot1 <= 1'b0;
    end else if (take_write) begin
      old_valid    <= young_valid;
      young_valid  <= 1'b0;
      old_in_slot1 <= 1'b1;
    end
  end

  // The slots load in every cycle in which the queue is empty, so that their load does not
  // wait for the decision of stage D. They keep each write as it is after a hit and after a
  // miss, and a copy of the hit chooses between the two. A write that leaves moves the head to
  // slot 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_hit         <= 1'b0;
      slot0_addr_hit    <= 9'd0;
      slot0_addr_miss   <= 9'd0;
      slot0_fields_hit  <= 3'd0;
      slot0_fields_miss <= 3'd0;
      slot0_c0          <= 64'd0;
      slot0_c1_both     <= 56'd0;
      slot0_link_miss   <= 10'd0;
      slot1_addr_hit    <= 9'd0;
      slot1_addr_miss   <= 9'd0;
      slot1_fields_hit  <= 3'd0;
      slot1_fields_miss <= 3'd0;
      slot1_c0          <= 64'd0;
      slot1_c1_both     <= 56'd0;
      slot1_link_miss   <= 10'd0;
    end else if (!old_valid) begin
      slots_hit         <= d_key_hit;
      slot0_addr_hit    <= first_addr_hit;
      slot0_addr_miss   <= first_addr_miss;
      slot0_fields_hit  <= first_fields_hit;
      slot0_fields_miss <= first_fields_miss;
      slot0_c0          <= first_c0;
      slot0_c1_both     <= first_c1[63:8];
      slot0_link_miss   <= first_link_miss;
      slot1_addr_hit    <= second_addr_hit;
      slot1_addr_miss   <= second_addr_miss;
      slot1_fields_hit  <= second_fields_hit;
      slot1_fields_miss <= second_fields_miss;
      slot1_c0          <= second_c0;
      slot1_c1_both     <= second_c1[63:8];
      slot1_link_miss   <= second_link_miss;
    end
  end

  // a control word without its low byte, with another LINK field
  function automatic logic [55:0] with_link(input logic [55:0] c1, input logic [9:0] link);
    logic [63:0] full;
    full                        = {c1, 8'd0};
    full[C1_NEXT_VALID]         = link[9];
    full[C1_NEXT_HI:C1_NEXT_LO] = link[8:0];
    return full[63:8];
  endfunction

  assign slot0_addr   = slots_hit ? slot0_addr_hit : slot0_addr_miss;
  assign slot0_fields = slots_hit ? slot0_fields_hit : slot0_fields_miss;
  assign slot0_c1     = slots_hit ? slot0_c1_both : with_link(slot0_c1_both, slot0_link_miss);
  assign slot1_addr   = slots_hit ? slot1_addr_hit : slot1_addr_miss;
  assign slot1_fields = slots_hit ? slot1_fields_hit : slot1_fields_miss;
  assign slot1_c1     = slots_hit ? slot1_c1_both : with_link(slot1_c1_both, slot1_link_miss);

  assign old_addr     = old_in_slot1 ? slot1_addr : slot0_addr;
  assign old_fields   = old_in_slot1 ? slot1_fields : slot0_fields;
  assign old_c0       = old_in_slot1 ? slot1_c0 : slot0_c0;
  assign old_c1       = old_in_slot1 ? slot1_c1 : slot0_c1;
  assign young_addr   = slot1_addr;
  assign young_fields = slot1_fields;
  assign young_c0     = slot1_c0;
  assign young_c1     = slot1_c1;

  // port register at the sram pins
  assign take_write = old_valid & ~read_request & ~init_write;
  assign load_data  = init_write | take_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
      port_addr   <= 9'd0;
      port_fields <= 3'd0;
      port_kind   <= 2'd0;
    end else begin
      port_enable <= init_write | read_request | old_valid;
      port_write  <= load_data;
      port_kind   <= read_kind;
      port_fields <= init_write ? 3'b111 : old_fields;
      if (init_write) begin
        port_addr <= init_addr;
      end else if (read_request) begin
        port_addr <= read_addr;
      end else begin
        port_addr <= old_addr;
      end
    end
  end

  // The write data is loaded in every cycle, because it is used only while port_write is set.
  // It then stays in the port register as the newer history entry.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_c0 <= 64'd0;
      port_c1 <= 64'd0;
    end else if (init_write) begin
      port_c0 <= 64'd0;
      port_c1 <= {init_c1[63:8], 8'd0};
    end else begin
      port_c0 <= old_c0;
      port_c1 <= {old_c1, 8'd0};
    end
  end

  // older history entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid  <= 1'b0;
      hist_addr   <= 9'd0;
      hist_fields <= 3'd0;
      hist_c0     <= 64'd0;
      hist_c1     <= 64'd0;
    end else begin
      hist_valid  <= port_write;
      hist_addr   <= port_addr;
      hist_fields <= port_fields;
      hist_c0     <= port_c0;
      hist_c1     <= port_c1;
    end
  end

  // read tags and macro output registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_valid <= 1'b0;
      r_kind  <= 2'd0;
      r_addr  <= 9'd0;
      d_valid <= 1'b0;
      d_kind  <= 2'd0;
      d_addr  <= 9'd0;
      read_c0 <= 64'd0;
      read_c1 <= 56'd0;
    end else begin
      r_valid <= port_enable & ~port_write;
      r_kind  <= port_kind;
      r_addr  <= port_addr;
      d_valid <= r_valid;
      d_kind  <= r_kind;
      d_addr  <= r_addr;
      read_c0 <= sram_c0;
      read_c1 <= sram_c1[63:8];
    end
  end

  // The bypass is chosen in stage R, for each field of the entry on its own. A write that
  // leaves the queue at the next edge moves to the port register and the port's write moves to
  // the history, so the newest write of a field to the read address among young, old and port
  // is the one that stage D would find. No write is pushed while a read is between the port and
  // stage D.
  assign young_match = {3{young_valid & (young_addr == r_addr)}} & young_fields;
  assign old_match   = {3{old_valid & (old_addr == r_addr)}} & old_fields;
  assign port_match  = {3{port_write & (port_addr == r_addr)}} & port_fields;

  assign select_young = young_match;
  assign select_old   = ~select_young & old_match;
  assign select_port  = ~select_young & ~select_old & port_match;
  assign select_any   = select_young | select_old | select_port;

  // key compare of each candidate, for the probe key that stays loaded until stage D
  assign young_key_hit = young_c1[C1_KEY_VALID-8] & (young_c1[C1_PAIR-8] == probe_pair) & (young_c0 == probe_key);
  assign old_key_hit   = old_c1[C1_KEY_VALID-8] & (old_c1[C1_PAIR-8] == probe_pair) & (old_c0 == probe_key);
  assign port_key_hit  = port_c1[C1_KEY_VALID] & (port_c1[C1_PAIR] == probe_pair) & (port_c0 == probe_key);

  assign field_bits[FIELD_SLOT] = C1_SLOT_BITS[63:8];
  assign field_bits[FIELD_LINK] = C1_LINK_BITS[63:8];
  assign field_bits[FIELD_HEAD] = C1_HEAD_BITS[63:8];

  always_comb begin
    select_c0 = ({64{select_young[FIELD_SLOT]}} & young_c0) | ({64{select_old[FIELD_SLOT]}} & old_c0)
              | ({64{select_port[FIELD_SLOT]}} & port_c0);
    select_c1 = 56'd0;
    for (int f = 0; f < 3; f++) begin
      select_c1 = select_c1 | (field_bits[f] & (({56{select_young[f]}} & young_c1) | ({56{select_old[f]}} & old_c1)
                                              | ({56{select_port[f]}} & port_c1[63:8])));
    end
  end

  assign select_key_hit = (select_young[FIELD_SLOT] & young_key_hit) | (select_old[FIELD_SLOT] & old_key_hit)
                        | (select_port[FIELD_SLOT] & port_key_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bypass_valid   <= 1'b0;
      read_select    <= 3'd0;
      bypass_c0      <= 64'd0;
      bypass_c1      <= 56'd0;
      bypass_key_hit <= 1'b0;
    end else begin
      bypass_valid   <= select_any[FIELD_SLOT];
      read_select    <= ~select_any;
      bypass_c0      <= select_c0;
      bypass_c1      <= select_c1;
      bypass_key_hit <= select_key_hit;
    end
  end

  // stage D data, the bypass over the sram
  // The key word and the control word are selected by separate registers, so that the decision
  // of stage D, which reads the control word and the key hit, waits for the smaller fanout.
  assign read_c1_bits = ({56{read_select[FIELD_SLOT]}} & field_bits[FIELD_SLOT])
                      | ({56{read_select[FIELD_LINK]}} & field_bits[FIELD_LINK])
                      | ({56{read_select[FIELD_HEAD]}} & field_bits[FIELD_HEAD]);

  assign d_c0 = bypass_valid ? bypass_c0 : read_c0;
  assign d_c1 = {(read_c1 & read_c1_bits) | (bypass_c1 & ~read_c1_bits), 8'd0};

  assign read_key_hit = read_c1[C1_KEY_VALID-8] & (read_c1[C1_PAIR-8] == probe_pair) & (read_c0 == probe_key);
  assign d_key_hit    = read_select[FIELD_SLOT] ? read_key_hit : bypass_key_hit;

  // assertion state only: each field of the newest write to the address at stage D
  logic [63:0] expected_c0;
  logic [63:0] expected_c1;

  always_comb begin
    expected_c0 = read_c0;
    expected_c1 = {read_c1, 8'd0};
    if (hist_valid && hist_addr == d_addr) begin
      if (hist_fields[FIELD_SLOT]) expected_c0 = hist_c0;
      for (int f = 0; f < 3; f++) begin
        if (hist_fields[f]) expected_c1 = (expected_c1 & ~{field_bits[f], 8'd0}) | (hist_c1 & {field_bits[f], 8'd0});
      end
    end
    if (port_write && port_addr == d_addr) begin
      if (port_fields[FIELD_SLOT]) expected_c0 = port_c0;
      for (int f = 0; f < 3; f++) begin
        if (port_fields[f]) expected_c1 = (expected_c1 & ~{field_bits[f], 8'd0}) | (port_c1 & {field_bits[f], 8'd0});
      end
    end
    if (old_valid && old_addr == d_addr) begin
      if (old_fields[FIELD_SLOT]) expected_c0 = old_c0;
      for (int f = 0; f < 3; f++) begin
        if (old_fields[f]) expected_c1 = (expected_c1 & ~{field_bits[f], 8'd0}) | ({old_c1, 8'd0} & {field_bits[f], 8'd0});
      end
    end
    if (young_valid && young_addr == d_addr) begin
      if (young_fields[FIELD_SLOT]) expected_c0 = young_c0;
      for (int f = 0; f < 3; f++) begin
        if (young_fields[f]) expected_c1 = (expected_c1 & ~{field_bits[f], 8'd0}) | ({young_c1, 8'd0} & {field_bits[f], 8'd0});
      end
    end
  end

  a_select_pair: assert property (@(posedge clk) disable iff (!rst_n) !d_valid || read_select[FIELD_SLOT] != bypass_valid);
  a_one_access: assert property (@(posedge clk) disable iff (!rst_n) !(init_write && read_request));
  a_push_empty: assert property (@(posedge clk) disable iff (!rst_n) !push_first || !old_valid);
  a_push_order: assert property (@(posedge clk) disable iff (!rst_n) !push_second || push_first);
  a_no_push_in_flight: assert property (@(posedge clk) disable iff (!rst_n) !push_first || !r_valid);
  a_no_init_in_flight: assert property (@(posedge clk) disable iff (!rst_n) !init_write || !r_valid);
  a_bypass_data: assert property (@(posedge clk) disable iff (!rst_n) !d_valid || (d_c0 == expected_c0 && d_c1 == expected_c1));

endmodule
