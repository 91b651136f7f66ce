module bxtr_regs
  import bxtr_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            request,
  input  logic            request_write,
  input  logic [13:0]     request_addr,
  input  logic [31:0]     request_wdata,
  output logic            core_busy,
  output logic            core_ack,
  output logic [31:0]     core_rdata,
  output logic            core_irq,
  output logic [3:0]      cfg_toggle,
  output logic            cfg_write,
  output logic [7:0]      cfg_addr,
  output logic [31:0]     cfg_wdata,
  input  logic [3:0]      cfg_ack_toggle,
  input  logic [3:0][31:0] cfg_rdata,
  input  logic [3:0]      link_irq,
  input  logic            table_init_done,
  input  logic            stat_init_done,
  input  logic            export_full,
  input  logic [2:0]      export_buffered,
  input  logic [9:0]      open_count,
  input  logic            wait_cycle,
  input  logic            inc_retired,
  input  logic            inc_untracked,
  input  logic            inc_opened,
  input  logic            inc_closed,
  input  logic            inc_aborted,
  input  logic            inc_timed_out,
  input  logic            inc_lost,
  input  logic            inc_out_of_order,
  input  logic            inc_errored,
  input  logic [31:0]     exported,
  input  logic [31:0]     export_drops,
  input  logic            export_drop_toggle,
  output logic            sweep_en,
  output logic [23:0]     tick_period,
  output logic [6:0]      timeout
);

  typedef enum logic [2:0] {
    ARM,
    IDLE,
    ACCESS,
    LINK,
    DONE
  } state_t;

  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_EVENT        = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ADDR_TICK         = 12'h014;
  localparam logic [11:0] ADDR_TIMEOUT      = 12'h018;
  localparam logic [11:0] ADDR_RETIRED      = 12'h020;
  localparam logic [11:0] ADDR_WAIT_CYCLES  = 12'h024;
  localparam logic [11:0] ADDR_UNTRACKED    = 12'h028;
  localparam logic [11:0] ADDR_OPENED       = 12'h02C;
  localparam logic [11:0] ADDR_CLOSED       = 12'h030;
  localparam logic [11:0] ADDR_ABORTED      = 12'h034;
  localparam logic [11:0] ADDR_TIMED_OUT    = 12'h038;
  localparam logic [11:0] ADDR_EXPORTED     = 12'h03C;
  localparam logic [11:0] ADDR_EXPORT_DROPS = 12'h040;
  localparam logic [11:0] ADDR_LOST_FRAMES  = 12'h044;
  localparam logic [11:0] ADDR_OUT_OF_ORDER = 12'h048;
  localparam logic [11:0] ADDR_ERRORED      = 12'h04C;

  state_t      state;
  logic        request_seen;
  logic [13:0] word_addr;
  logic [11:0] reg_addr;
  logic        core_window;
  logic        link_window;
  logic [1:0]  link;
  logic        reg_write;
  logic        link_answered;
  logic [31:0] read_value;

  logic [5:0]  event_bits;
  logic [5:0]  event_set;
  logic [5:0]  event_clear;
  logic        drop_seen;
  logic [11:0] irq_enable;
  logic [11:0] event_view;

  logic [31:0] retired;
  logic [31:0] wait_cycles;
  logic [31:0] untracked;
  logic [31:0] opened;
  logic [31:0] closed;
  logic [31:0] aborted;
  logic [31:0] timed_out;
  logic [31:0] lost_frames;
  logic [31:0] out_of_order;
  logic [31:0] errored;

  // bridge request, seen on clk_core
  // reset to high, so that the core side stays in ARM until the request is seen low and a
  // request left over from before the core reset is never carried out
  bxtr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // request captured once the synchronized request is seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_write <= 1'b0;
      word_addr <= 14'd0;
      cfg_wdata <= 32'd0;
    end else if (state == IDLE && request_seen) begin
      cfg_write <= request_write;
      word_addr <= request_addr;
      cfg_wdata <= request_wdata;
    end
  end

  // address map
  assign reg_addr    = {word_addr[9:0], 2'b00};
  assign core_window = (word_addr[13:10] == 4'h0);
  assign link_window = (word_addr[13:10] == 4'h1);
  assign link        = word_addr[9:8];
  assign cfg_addr    = word_addr[7:0];
  assign reg_write   = (state == ACCESS) && cfg_write && core_window;

  assign link_answered = (cfg_ack_toggle[link] == cfg_toggle[link]);

  // access sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= ARM;
      core_busy  <= 1'b1;
      core_ack   <= 1'b0;
      cfg_toggle <= 4'd0;
    end else begin
      case (state)
        ARM: begin
          if (!request_seen) begin
            state     <= IDLE;
            core_busy <= 1'b0;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state     <= ACCESS;
            core_busy <= 1'b1;
          end
        end
        ACCESS: begin
          if (link_window) begin
            cfg_toggle[link] <= ~cfg_toggle[link];
            state            <= LINK;
          end else begin
            core_ack <= 1'b1;
            state    <= DONE;
          end
        end
        LINK: begin
          if (link_answered) begin
            core_ack <= 1'b1;
            state    <= DONE;
          end
        end
        DONE: begin
          if (!request_seen) begin
            core_ack  <= 1'b0;
            core_busy <= 1'b0;
            state     <= IDLE;
          end
        end
        default: begin
          state <= ARM;
        end
      endcase
    end
  end

  // read data for the bridge
  // no reset, so that a core reset in the cycle that the hclk side takes the data does
  // not change it
  always_ff @(posedge clk) begin
    if (state == ACCESS && !link_window) begin
      core_rdata <= read_value;
    end else if (state == LINK && link_answered) begin
      core_rdata <= cfg_rdata[link];
    end
  end

  // control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_en    <= 1'b1;
      irq_enable  <= 12'd0;
      tick_period <= 24'd120000;
      timeout     <= 7'd100;
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_CTRL:       sweep_en    <= cfg_wdata[0];
        ADDR_IRQ_ENABLE: irq_enable  <= {cfg_wdata[11:8], 2'b00, cfg_wdata[5:0]};
        ADDR_TICK:       tick_period <= cfg_wdata[23:0];
        ADDR_TIMEOUT:    timeout     <= cfg_wdata[6:0];
        default:         ;
      endcase
    end
  end

  // event status, a set wins over a clear
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= export_drop_toggle;
    end
  end

  assign event_set   = {export_drop_toggle ^ drop_seen, inc_untracked, inc_timed_out, inc_aborted, inc_out_of_order, inc_lost};
  assign event_clear = (reg_write && reg_addr == ADDR_EVENT) ? cfg_wdata[5:0] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_bits <= 6'd0;
    end else begin
      event_bits <= (event_bits & ~event_clear) | event_set;
    end
  end

  assign event_view = {link_irq, 2'b00, event_bits};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_irq <= 1'b0;
    end else begin
      core_irq <= |(event_view & irq_enable);
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      retired      <= 32'd0;
      wait_cycles  <= 32'd0;
      untracked    <= 32'd0;
      opened       <= 32'd0;
      closed       <= 32'd0;
      aborted      <= 32'd0;
      timed_out    <= 32'd0;
      lost_frames  <= 32'd0;
      out_of_order <= 32'd0;
      errored      <= 32'd0;
    end else begin
      retired      <= retired + {31'd0, inc_retired};
      wait_cycles  <= wait_cycles + {31'd0, wait_cycle};
      untracked    <= untracked + {31'd0, inc_untracked};
      opened       <= opened + {31'd0, inc_opened};
      closed       <= closed + {31'd0, inc_closed};
      aborted      <= aborted + {31'd0, inc_aborted};
      timed_out    <= timed_out + {31'd0, inc_timed_out};
      lost_frames  <= lost_frames + {31'd0, inc_lost};
      out_of_order <= out_of_order + {31'd0, inc_out_of_order};
      errored      <= errored + {31'd0, inc_errored};
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (core_window) begin
      case (reg_addr)
        ADDR_ID:           read_value = BXTR_ID;
        ADDR_CTRL:         read_value = {31'd0, sweep_en};
        ADDR_STATUS:       read_value = {6'd0, open_count, 5'd0, export_buffered, 6'd0, export_full, table_init_done & stat_init_done};
        ADDR_EVENT:        read_value = {20'd0, event_view};
        ADDR_IRQ_ENABLE:   read_value = {20'd0, irq_enable};
        ADDR_TICK:         read_value = {8'd0, tick_period};
        ADDR_TIMEOUT:      read_value = {25'd0, timeout};
        ADDR_RETIRED:      read_value = retired;
        ADDR_WAIT_CYCLES:  read_value = wait_cycles;
        ADDR_UNTRACKED:    read_value = untracked;
        ADDR_OPENED:       read_value = opened;
        ADDR_CLOSED:       read_value = closed;
        ADDR_ABORTED:      read_value = aborted;
        ADDR_TIMED_OUT:    read_value = timed_out;
        ADDR_EXPORTED:     read_value = exported;
        ADDR_EXPORT_DROPS: read_value = export_drops;
        ADDR_LOST_FRAMES:  read_value = lost_frames;
        ADDR_OUT_OF_ORDER: read_value = out_of_order;
        ADDR_ERRORED:      read_value = errored;
        default:           read_value = 32'd0;
      endcase
    end
  end

endmodule
