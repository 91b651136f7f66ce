module bxtr_ahb_bridge (
  input  logic        hclk,
  input  logic        h_rst_n,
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
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        core_rst_n,
  input  logic        core_busy,
  input  logic        core_ack,
  input  logic [31:0] core_rdata,
  input  logic        core_irq
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    START,
    WAIT,
    ERROR,
    ERROR_END
  } state_t;

  state_t state;
  logic   address_phase;
  logic   accept;
  logic   size_ok;
  logic   core_ok;
  logic   busy;
  logic   ack;
  logic   core_free;

  // core state seen on hclk
  // reset to busy, so that the first transfer after hresetn waits until the core side is
  // seen as it is, since a transfer cut off by hresetn may still finish there
  bxtr_sync #(
    .WIDTH       (3),
    .RESET_VALUE (1'b1)
  ) u_core_sync (
    .clk   (hclk),
    .rst_n (h_rst_n),
    .d     ({core_rst_n, core_busy, core_ack}),
    .q     ({core_ok, busy, ack})
  );

  bxtr_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_irq_sync (
    .clk   (hclk),
    .rst_n (h_rst_n),
    .d     (core_irq),
    .q     (irq)
  );

  assign address_phase = hsel & hready & htrans[1];
  assign accept        = address_phase && (state == IDLE || state == ERROR_END);
  assign size_ok       = (hsize == 3'd2);
  assign core_free     = ~busy & ~ack;

  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      request   <= 1'b0;
    end else begin
      case (state)
        IDLE, ERROR_END: begin
          hresp <= 1'b0;
          if (accept) begin
            hreadyout <= 1'b0;
            if (size_ok) begin
              state <= DATA;
            end else begin
              hresp <= 1'b1;
              state <= ERROR;
            end
          end else begin
            state <= IDLE;
          end
        end
        DATA: begin
          if (!core_ok) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (core_free) begin
            request <= 1'b1;
            state   <= WAIT;
          end else begin
            state <= START;
          end
        end
        START: begin
          if (!core_ok) begin
            hresp <= 1'b1;
            state <= ERROR;
          end else if (core_free) begin
            request <= 1'b1;
            state   <= WAIT;
          end
        end
        WAIT: begin
          if (!core_ok) begin
            request <= 1'b0;
            hresp   <= 1'b1;
            state   <= ERROR;
          end else if (ack) begin
            request   <= 1'b0;
            hreadyout <= 1'b1;
            state     <= IDLE;
          end
        end
        ERROR: begin
          hreadyout <= 1'b1;
          state     <= ERROR_END;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // request held for the core side
  // these registers have no reset, so that a capture on clk_core in the cycle that
  // hresetn falls still takes one consistent request
  always_ff @(posedge hclk) begin
    if (accept) begin
      request_write <= hwrite;
      request_addr  <= haddr[15:2];
    end
  end

  always_ff @(posedge hclk) begin
    if (state == DATA) begin
      request_wdata <= hwdata;
    end
  end

  // read data, taken once the acknowledge is seen
  always_ff @(posedge hclk or negedge h_rst_n) begin
    if (!h_rst_n) begin
      hrdata <= 32'd0;
    end else if (state == WAIT && core_ok && ack) begin
      hrdata <= core_rdata;
    end
  end

endmodule
