// The event handshake at the ports of the context engine. ctx_event proves these rules on the
// engine for any evt_ready, and stat_fifo assumes them.
module event_rules (
  input logic clk,
  input logic rst_n,
  input logic evt_valid,
  input logic evt_ready,
  input logic stat_init_done
);

  logic       taken;
  logic       last_valid;
  logic [2:0] since_rise;
  logic       rise;

  assign rise = evt_valid & ~last_valid;

  // since_rise holds 7 until the first rise after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken      <= 1'b0;
      last_valid <= 1'b0;
      since_rise <= 3'd7;
    end else begin
      taken      <= evt_valid & evt_ready;
      last_valid <= evt_valid;
      if (rise) begin
        since_rise <= 3'd1;
      end else if (since_rise != 3'd7) begin
        since_rise <= since_rise + 3'd1;
      end
    end
  end

  always_comb begin
    taken_then_idle: assert (!(taken && evt_valid));
    rise_spacing: assert (!rise || since_rise >= 3'd4);
    valid_after_init: assert (!evt_valid || stat_init_done);
  end

endmodule
