module bxtr_ctx_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        init_write,
  input  logic [8:0]  init_addr,
  input  logic [63:0] init_c1,

  input  logic        read_request,
  input  logic [8:0]  read_addr,
  input  logic [1:0]  read_kind,

  input  logic        push_first,
  input  logic [8:0]  first_addr,
  input  logic [63:0] first_c0,
  input  logic [63:0] first_c1,
  input  logic        push_second,
  input  logic [8:0]  second_addr,
  input  logic [63:0] second_c0,
  input  logic [63:0] second_c1,
  output logic        queue_empty,

  output logic        port_enable,
  output logic        port_write,
  output logic [8:0]  port_addr,
  output logic [63:0] port_c0,
  output logic [63:0] port_c1,
  input  logic [63:0] sram_c0,
  input  logic [63:0] sram_c1,

  output logic        d_valid,
  output logic [1:0]  d_kind,
  output logic [8:0]  d_addr,
  output logic [63:0] d_c0,
  output logic [63:0] d_c1
);

  logic        old_valid;
  logic [8:0]  old_addr;
  logic [63:0] old_c0;
  logic [63:0] old_c1;
  logic        young_valid;
  logic [8:0]  young_addr;
  logic [63:0] young_c0;
  logic [63:0] young_c1;

  logic [1:0]  port_kind;
  logic        hist_valid;
  logic [8:0]  hist_addr;
  logic [63:0] hist_c0;
  logic [63:0] hist_c1;

  logic        r_valid;
  logic [1:0]  r_kind;
  logic [8:0]  r_addr;
  logic [63:0] read_c0;
  logic [46:0] read_c1;

  logic        take_write;
  logic        load_data;
  logic        next_young;
  logic        next_old;
  logic        next_port;
  logic        next_hist;
  logic        match_young;
  logic        match_old;
  logic        match_port;
  logic        match_hist;
  logic        match_none;

  assign queue_empty = ~old_valid;

  // queue, pushed only while empty
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_valid   <= 1'b0;
      old_addr    <= 9'd0;
      old_c0      <= 64'd0;
      old_c1      <= 64'd0;
      young_valid <= 1'b0;
      young_addr  <= 9'd0;
      young_c0    <= 64'd0;
      young_c1    <= 64'd0;
    end else if (push_first) begin
      old_valid   <= 1'b1;
      old_addr    <= first_addr;
      old_c0      <= first_c0;
      old_c1      <= {first_c1[63:17], 17'd0};
      young_valid <= push_second;
      young_addr  <= second_addr;
      young_c0    <= second_c0;
      young_c1    <= {second_c1[63:17], 17'd0};
    end else if (take_write) begin
      old_valid   <= young_valid;
      old_addr    <= young_addr;
      old_c0      <= young_c0;
      old_c1      <= young_c1;
      young_valid <= 1'b0;
    end
  end

  // port register at the sram pins
  assign take_write = old_valid & ~read_request & ~init_write;
  assign load_data  = init_write | take_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write  <= 1'b0;
      port_addr   <= 9'd0;
      port_kind   <= 2'd0;
    end else begin
      port_enable <= init_write | read_request | old_valid;
      port_write  <= init_write | take_write;
      port_kind   <= read_kind;
      if (init_write) begin
        port_addr <= init_addr;
      end else if (read_request) begin
        port_addr <= read_addr;
      end else begin
        port_addr <= old_addr;
      end
    end
  end

  // the data of a write stays in the port register, where it serves as the newer history entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_c0 <= 64'd0;
      port_c1 <= 64'd0;
    end else if (load_data) begin
      port_c0 <= init_write ? 64'd0 : old_c0;
      port_c1 <= init_write ? {init_c1[63:17], 17'd0} : old_c1;
    end
  end

  // older history entry
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_valid <= 1'b0;
      hist_addr  <= 9'd0;
      hist_c0    <= 64'd0;
      hist_c1    <= 64'd0;
    end else begin
      hist_valid <= port_write;
      hist_addr  <= port_addr;
      hist_c0    <= port_c0;
      hist_c1    <= port_c1;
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
      read_c1 <= 47'd0;
    end else begin
      r_valid <= port_enable & ~port_write;
      r_kind  <= port_kind;
      r_addr  <= port_addr;
      d_valid <= r_valid;
      d_kind  <= r_kind;
      d_addr  <= r_addr;
      read_c0 <= sram_c0;
      read_c1 <= sram_c1[63:17];
    end
  end

  // Bypass matches are found one cycle early, against the queue and history as they will
  // stand in stage D. No write is pushed while a read is between the port and stage D.
  assign next_young = young_valid & ~take_write & (young_addr == r_addr);
  assign next_old   = take_write ? (young_valid & (young_addr == r_addr)) : (old_valid & (old_addr == r_addr));
  assign next_port  = take_write & (old_addr == r_addr);
  assign next_hist  = port_write & (port_addr == r_addr);

  // newest match wins, in the order young, old, port, history
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_young <= 1'b0;
      match_old   <= 1'b0;
      match_port  <= 1'b0;
      match_hist  <= 1'b0;
      match_none  <= 1'b1;
    end else begin
      match_young <= next_young;
      match_old   <= ~next_young & next_old;
      match_port  <= ~next_young & ~next_old & next_port;
      match_hist  <= ~next_young & ~next_old & ~next_port & next_hist;
      match_none  <= ~next_young & ~next_old & ~next_port & ~next_hist;
    end
  end

  assign d_c0 = ({64{match_young}} & young_c0) | ({64{match_old}} & old_c0) | ({64{match_port}} & port_c0) | ({64{match_hist}} & hist_c0) | ({64{match_none}} & read_c0);
  assign d_c1 = ({64{match_young}} & young_c1) | ({64{match_old}} & old_c1) | ({64{match_port}} & port_c1) | ({64{match_hist}} & hist_c1) | ({64{match_none}} & {read_c1, 17'd0});

  a_one_access: assert property (@(posedge clk) !(init_write && read_request));
  a_push_empty: assert property (@(posedge clk) !push_first || !old_valid);
  a_push_order: assert property (@(posedge clk) !push_second || push_first);
  a_no_push_in_flight: assert property (@(posedge clk) !push_first || !r_valid);
  a_bypass_young: assert property (@(posedge clk) !d_valid || match_young == (young_valid && young_addr == d_addr));
  a_bypass_old: assert property (@(posedge clk) !d_valid || match_young || match_old == (old_valid && old_addr == d_addr));
  a_bypass_port: assert property (@(posedge clk) !d_valid || match_young || match_old || match_port == (port_write && port_addr == d_addr));
  a_bypass_hist: assert property (@(posedge clk) !d_valid || match_young || match_old || match_port || match_hist == (hist_valid && hist_addr == d_addr));

endmodule
