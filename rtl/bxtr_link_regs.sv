module bxtr_link_regs
  import bxtr_pkg::*;
#(
  parameter int FILTERS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               cfg_toggle,
  input  logic               cfg_write,
  input  logic [7:0]         cfg_addr,
  input  logic [31:0]        cfg_wdata,
  output logic               cfg_ack_toggle,
  output logic [31:0]        cfg_rdata,
  output logic               evt_irq,
  output logic               filter_write,
  output logic [7:0]         access_address,
  output logic [31:0]        access_data,
  input  logic [31:0]        filter_read_data,
  output logic               link_enable,
  output logic [FILTERS-1:0] filter_enable,
  input  logic [7:0]         queue_count,
  input  logic               frame_end,
  input  logic [2:0]         frame_kind,
  input  logic               frame_abandon,
  input  logic               filtered,
  input  logic               queued,
  input  logic               dropped,
  input  logic               word_error,
  input  logic               word_lost
);

  localparam logic [7:0] ADDR_LINK_CTRL         = 8'h00;
  localparam logic [7:0] ADDR_LINK_STATUS       = 8'h01;
  localparam logic [7:0] ADDR_LINK_EVENT        = 8'h02;
  localparam logic [7:0] ADDR_LINK_EVENT_ENABLE = 8'h03;
  localparam logic [7:0] ADDR_FRAMES            = 8'h04;
  localparam logic [7:0] ADDR_QUEUED            = 8'h05;
  localparam logic [7:0] ADDR_FILTERED          = 8'h06;
  localparam logic [7:0] ADDR_CRC_ERRORS        = 8'h07;
  localparam logic [7:0] ADDR_DELIM_ERRORS      = 8'h08;
  localparam logic [7:0] ADDR_QUEUE_DROPS       = 8'h09;
  localparam logic [7:0] ADDR_WORD_ERRORS       = 8'h0A;

  localparam int COUNTERS = 7;

  // request capture
  logic request_toggle;
  logic request_write;
  logic access;
  logic write_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_toggle <= 1'b0;
      request_write  <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else begin
      request_toggle <= cfg_toggle;
      request_write  <= cfg_write;
      access_address <= cfg_addr;
      access_data    <= cfg_wdata;
    end
  end

  assign access       = request_toggle != cfg_ack_toggle;
  assign write_access = access & request_write;
  assign filter_write = write_access;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack_toggle <= 1'b0;
    end else if (access) begin
      cfg_ack_toggle <= ~cfg_ack_toggle;
    end
  end

  // control
  logic [4:0] event_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_enable   <= 1'b1;
      filter_enable <= '0;
    end else if (write_access && access_address == ADDR_LINK_CTRL) begin
      link_enable   <= access_data[0];
      filter_enable <= access_data[8 +: FILTERS];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_enable <= '0;
    end else if (write_access && access_address == ADDR_LINK_EVENT_ENABLE) begin
      event_enable <= access_data[4:0];
    end
  end

  // events, a set wins over a clear in the same cycle
  logic       crc_error;
  logic [4:0] event_set;
  logic [4:0] event_clear;
  logic [4:0] events;
  logic [4:0] events_next;
  logic [4:0] event_enable_next;

  assign crc_error   = frame_end & (frame_kind == KIND_CRC);
  assign event_set   = {word_error, word_lost, dropped, frame_abandon, crc_error};
  assign event_clear = (write_access && access_address == ADDR_LINK_EVENT) ? access_data[4:0] : 5'd0;
  assign events_next = (events & ~event_clear) | event_set;

  assign event_enable_next = (write_access && access_address == ADDR_LINK_EVENT_ENABLE) ? access_data[4:0] : event_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events  <= '0;
      evt_irq <= 1'b0;
    end else begin
      events  <= events_next;
      evt_irq <= |(events_next & event_enable_next);
    end
  end

  // counters, in address order from FRAMES
  logic [COUNTERS-1:0] increment;
  logic [31:0]         counter [COUNTERS];

  assign increment = {word_error, dropped, frame_abandon, crc_error, filtered, queued, frame_end};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (increment[i]) begin
        counter[i] <= counter[i] + 32'd1;
      end
    end
  end

  // read data
  logic [31:0] read_data;

  always_comb begin
    read_data = '0;
    case (access_address)
      ADDR_LINK_CTRL: begin
        read_data[0]            = link_enable;
        read_data[8 +: FILTERS] = filter_enable;
      end
      ADDR_LINK_STATUS:       read_data[7:0] = queue_count;
      ADDR_LINK_EVENT:        read_data[4:0] = events;
      ADDR_LINK_EVENT_ENABLE: read_data[4:0] = event_enable;
      ADDR_FRAMES:            read_data      = counter[0];
      ADDR_QUEUED:            read_data      = counter[1];
      ADDR_FILTERED:          read_data      = counter[2];
      ADDR_CRC_ERRORS:        read_data      = counter[3];
      ADDR_DELIM_ERRORS:      read_data      = counter[4];
      ADDR_QUEUE_DROPS:       read_data      = counter[5];
      ADDR_WORD_ERRORS:       read_data      = counter[6];
      default:                read_data      = filter_read_data;
    endcase
  end

  logic read_clk;

  bxtr_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= read_data;
    end
  end

endmodule
