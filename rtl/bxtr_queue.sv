module bxtr_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] descriptor,
  output logic         queued,
  output logic         dropped,
  output logic [7:0]   count,
  input  logic         dq_pop_toggle,
  output logic         dq_toggle,
  output logic         dq_first,
  output logic         dq_more,
  output logic [63:0]  dq_data
);

  localparam logic [7:0] SLOTS = 8'd128;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_SECOND,
    FETCH_LOWER
  } fetch_state_t;

  logic [6:0]   write_slot;
  logic [6:0]   read_slot;
  logic [7:0]   stored;
  logic         second_beat;
  logic         accept;
  logic         stored_up;
  logic         stored_down;
  fetch_state_t fetch_state;

  // write side, two beats
  // Frames end at least nine cycles apart, so a push never meets a second beat. A slot
  // counts as stored only after its second beat, so a read never meets a write on one address.
  assign accept  = push & (stored != SLOTS);
  assign queued  = accept;
  assign dropped = push & (stored == SLOTS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_beat <= 1'b0;
      write_slot  <= '0;
    end else begin
      second_beat <= accept;
      if (second_beat) begin
        write_slot <= write_slot + 7'd1;
      end
    end
  end

  // storage
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data_high;
  logic [31:0] write_data_low;
  logic        read_enable;
  logic [7:0]  read_address;
  logic [31:0] read_data_high;
  logic [31:0] read_data_low;

  assign write_enable    = accept | second_beat;
  assign write_address   = {write_slot, second_beat};
  assign write_data_high = second_beat ? descriptor[63:32] : descriptor[127:96];
  assign write_data_low  = second_beat ? descriptor[31:0] : descriptor[95:64];

  bxtr_sram_2p256x32 u_q0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data_high),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_data_high)
  );

  bxtr_sram_2p256x32 u_q1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_addr   (write_address),
    .write_data   (write_data_low),
    .read_enable  (read_enable),
    .read_addr    (read_address),
    .read_data    (read_data_low)
  );

  // credits for the top's two slots
  logic       pop_seen;
  logic       pop_counted;
  logic       returned;
  logic [1:0] credits;
  logic       prefetch_valid;
  logic       sending;
  logic       send_first;
  logic       fetch_start;

  // Takes of one link are at least four clk_core cycles apart, so every level of the pop
  // toggle is sampled here and each inversion returns exactly one credit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_seen    <= 1'b0;
      pop_counted <= 1'b0;
    end else begin
      pop_seen    <= dq_pop_toggle;
      pop_counted <= pop_seen;
    end
  end

  assign returned    = pop_seen ^ pop_counted;
  assign send_first  = prefetch_valid & ~sending & ((credits != 2'd0) | returned);
  assign fetch_start = (stored != '0) & (fetch_state == FETCH_IDLE) & (~prefetch_valid | send_first);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 2'd2;
    end else begin
      credits <= credits + {1'b0, returned} - {1'b0, send_first};
    end
  end

  // The fetch of the next descriptor may start at the edge of a first beat. The upper half
  // is overwritten one edge after that beat and the lower half one edge after the second.
  assign read_enable  = fetch_start | (fetch_state == FETCH_SECOND);
  assign read_address = {read_slot, fetch_state == FETCH_SECOND};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_state    <= FETCH_IDLE;
      read_slot      <= '0;
      prefetch_valid <= 1'b0;
    end else begin
      case (fetch_state)
        FETCH_IDLE: begin
          if (fetch_start) begin
            fetch_state <= FETCH_SECOND;
          end
          if (send_first) begin
            prefetch_valid <= 1'b0;
          end
        end
        FETCH_SECOND: begin
          fetch_state <= FETCH_LOWER;
          read_slot   <= read_slot + 7'd1;
        end
        default: begin
          fetch_state    <= FETCH_IDLE;
          prefetch_valid <= 1'b1;
        end
      endcase
    end
  end

  assign stored_up   = second_beat;
  assign stored_down = fetch_state == FETCH_SECOND;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
    end else if (stored_up && !stored_down) begin
      stored <= stored + 8'd1;
    end else if (stored_down && !stored_up) begin
      stored <= stored - 8'd1;
    end
  end

  // prefetch register, taken straight from the macro pins in two halves
  logic        upper_clk;
  logic        lower_clk;
  logic [63:0] prefetch_upper;
  logic [63:0] prefetch_lower;

  bxtr_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (fetch_state == FETCH_SECOND),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  bxtr_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (fetch_state == FETCH_LOWER),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_upper <= '0;
    end else begin
      prefetch_upper <= {read_data_high, read_data_low};
    end
  end

  always_ff @(posedge lower_clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_lower <= '0;
    end else begin
      prefetch_lower <= {read_data_high, read_data_low};
    end
  end

  // beat register, upper half first
  logic beat_clk;

  bxtr_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (send_first | sending),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      dq_data <= '0;
    end else begin
      dq_data <= sending ? prefetch_lower : prefetch_upper;
    end
  end

  // dq_more covers the queue, the fetch, the prefetch register and a first beat
  // sent without its second, so it falls with the second beat of the last one
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sending   <= 1'b0;
      dq_toggle <= 1'b0;
      dq_first  <= 1'b0;
      dq_more   <= 1'b0;
    end else begin
      sending <= send_first;
      if (send_first || sending) begin
        dq_toggle <= ~dq_toggle;
        dq_first  <= send_first;
      end
      dq_more <= (stored != '0) | second_beat | (fetch_state != FETCH_IDLE) | prefetch_valid;
    end
  end

  // stored slots, the descriptor between the macros and the prefetch register, the
  // prefetch register, and the descriptors that hold a credit
  assign count = stored + {7'd0, fetch_state == FETCH_LOWER} + {7'd0, prefetch_valid} + {6'd0, 2'd2 - credits};

endmodule
