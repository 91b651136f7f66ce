module bxtr_export (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rec_valid,
  input  logic [63:0]  rec_key,
  input  logic         rec_pair,
  input  logic [8:0]   rec_entry,
  input  logic [1:0]   rec_end,
  input  logic [15:0]  rec_stamp,
  input  logic [127:0] rec_record,
  output logic         exp_valid,
  output logic         exp_first,
  output logic         exp_last,
  output logic [63:0]  exp_data,
  input  logic         exp_ready,
  output logic [31:0]  exported,
  output logic [31:0]  export_drops,
  output logic         drop_toggle,
  output logic [2:0]   buffered,
  output logic         full
);

  logic [63:0]  slot_key    [4];
  logic [27:0]  slot_info   [4];
  logic [127:0] slot_record [4];
  logic [3:0]   slot_write;
  logic [3:0]   slot_clk;

  logic [1:0]   head;
  logic [1:0]   tail;
  logic [2:0]   count;
  logic [1:0]   beat;
  logic         accept;
  logic         drop;
  logic         transfer;
  logic         record_done;
  logic [2:0]   remaining;
  logic         advance;
  logic         start;
  logic [1:0]   next_slot;
  logic [1:0]   next_beat;
  logic [63:0]  next_data;

  assign full        = (count == 3'd4);
  assign buffered    = count;
  assign accept      = rec_valid & ~full;
  assign drop        = rec_valid & full;
  assign transfer    = exp_valid & exp_ready;
  assign record_done = transfer & exp_last;

  // record slots
  for (genvar i = 0; i < 4; i++) begin : g_slot
    assign slot_write[i] = accept && (tail == i);

    bxtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i] or negedge rst_n) begin
      if (!rst_n) begin
        slot_key[i]    <= 64'd0;
        slot_info[i]   <= 28'd0;
        slot_record[i] <= 128'd0;
      end else begin
        slot_key[i]    <= rec_key;
        slot_info[i]   <= {rec_end, rec_pair, rec_entry, rec_stamp};
        slot_record[i] <= rec_record;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head  <= 2'd0;
      tail  <= 2'd0;
      count <= 3'd0;
    end else begin
      head  <= head + {1'b0, record_done};
      tail  <= tail + {1'b0, accept};
      count <= count + {2'd0, accept} - {2'd0, record_done};
    end
  end

  // next beat
  // a slot written at this edge is sent from the next edge on, so remaining counts only
  // the records held before it
  assign remaining = count - {2'd0, record_done};
  assign advance   = transfer & ~exp_last;
  assign start     = (~exp_valid | record_done) & (remaining != 3'd0);
  assign next_slot = head + {1'b0, record_done};
  assign next_beat = advance ? beat + 2'd1 : 2'd0;

  always_comb begin
    case (next_beat)
      2'd0:    next_data = slot_key[next_slot];
      2'd1:    next_data = {slot_info[next_slot], 36'd0};
      2'd2:    next_data = slot_record[next_slot][127:64];
      default: next_data = slot_record[next_slot][63:0];
    endcase
  end

  // beat register at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exp_valid <= 1'b0;
      exp_first <= 1'b0;
      exp_last  <= 1'b0;
      exp_data  <= 64'd0;
      beat      <= 2'd0;
    end else if (advance | start) begin
      exp_valid <= 1'b1;
      exp_first <= (next_beat == 2'd0);
      exp_last  <= (next_beat == 2'd3);
      exp_data  <= next_data;
      beat      <= next_beat;
    end else if (transfer) begin
      exp_valid <= 1'b0;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exported     <= 32'd0;
      export_drops <= 32'd0;
      drop_toggle  <= 1'b0;
    end else begin
      exported     <= exported + {31'd0, record_done};
      export_drops <= export_drops + {31'd0, drop};
      drop_toggle  <= drop_toggle ^ drop;
    end
  end

endmodule
