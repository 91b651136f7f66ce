module bxtr_delim
  import bxtr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic         word_loss,
  input  logic         word_err,
  input  logic [3:0]   word_k,
  input  logic [31:0]  word_data,
  input  logic         cleared,
  output logic         frame_end,
  output logic         frame_abandon,
  output logic [2:0]   frame_kind,
  output logic [9:0]   frame_length,
  output logic [191:0] header,
  output logic         word_error,
  output logic         word_lost
);

  localparam logic [9:0] MIN_LENGTH     = 10'd7;
  localparam logic [9:0] MAX_LENGTH     = 10'd1023;
  localparam logic [9:0] INVALID_LENGTH = 10'd535;

  // ordered sets
  logic ordered_set;
  logic sof_class;
  logic sof;
  logic eof_t;
  logic eof_n;
  logic eof_a;
  logic eof_ni;
  logic eof;
  logic data_word;

  assign ordered_set = word_k == 4'b1000 && word_data[31:24] == 8'hBC;
  assign data_word   = word_k == 4'b0000;

  always_comb begin
    case (word_data[7:0])
      8'h55, 8'h35, 8'h56, 8'h36, 8'h57, 8'h37, 8'h58, 8'h17: sof_class = 1'b1;
      default: sof_class = 1'b0;
    endcase
  end

  assign sof    = ordered_set && word_data[23:16] == 8'hB5 && word_data[15:8] == word_data[7:0] && sof_class;
  assign eof_t  = ordered_set && (word_data[23:0] == 24'h957575 || word_data[23:0] == 24'hB57575);
  assign eof_n  = ordered_set && (word_data[23:0] == 24'h95D5D5 || word_data[23:0] == 24'hB5D5D5);
  assign eof_a  = ordered_set && (word_data[23:0] == 24'h95F5F5 || word_data[23:0] == 24'hB5F5F5);
  assign eof_ni = ordered_set && (word_data[23:0] == 24'h8AD5D5 || word_data[23:0] == 24'hAAD5D5);
  assign eof    = eof_t | eof_n | eof_a | eof_ni;

  // frame state
  logic       in_frame;
  logic [9:0] length;
  logic       error_seen;
  logic       present;
  logic       start;
  logic       take;
  logic       long_enough;
  logic       finish;
  logic       abandon;

  assign present     = word_valid & ~cleared;
  assign start       = present & sof;
  assign take        = present & in_frame & ~word_loss & data_word;
  assign long_enough = length >= MIN_LENGTH;
  assign finish      = present & in_frame & ~word_loss & eof & long_enough;

  // A lost word, an ordered set other than a long enough EOF, any other K word
  // and a clear of the FIFO all end the frame in progress without a descriptor.
  assign abandon = in_frame & (cleared | (word_valid & (word_loss | (~data_word & ~(eof & long_enough)))));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
    end else if (cleared) begin
      in_frame <= 1'b0;
    end else if (word_valid) begin
      if (sof) begin
        in_frame <= 1'b1;
      end else if (!data_word || word_loss) begin
        in_frame <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length     <= '0;
      error_seen <= 1'b0;
    end else if (start) begin
      length     <= '0;
      error_seen <= 1'b0;
    end else if (take) begin
      if (length != MAX_LENGTH) begin
        length <= length + 10'd1;
      end
      error_seen <= error_seen | word_err;
    end
  end

  // header capture, one gated bank per word
  for (genvar w = 0; w < 6; w++) begin : g_header
    logic        header_clk;
    logic [31:0] header_word;

    bxtr_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && (length == 10'(w))),
      .test_enable (scan_en),
      .gated_clk   (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
      if (!rst_n) begin
        header_word <= '0;
      end else begin
        header_word <= word_data;
      end
    end

    assign header[191-32*w -: 32] = header_word;
  end

  // crc over header and payload, crc word included
  logic crc_good;

  bxtr_crc32 u_crc (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (start),
    .update (take),
    .data   (word_data),
    .good   (crc_good)
  );

  // kind
  logic [7:0]  r_ctl;
  logic        end_sequence;
  logic        invalid;
  logic [2:0]  kind;

  assign r_ctl        = header[191:184];
  assign end_sequence = header[115];
  assign invalid      = error_seen | word_err | eof_ni | (length > INVALID_LENGTH);

  always_comb begin
    if (invalid) begin
      kind = KIND_INVALID;
    end else if (eof_a) begin
      kind = KIND_ABORTED;
    end else if (!crc_good) begin
      kind = KIND_CRC;
    end else if (r_ctl == 8'h81) begin
      kind = KIND_ABTS;
    end else if (end_sequence || eof_t) begin
      kind = KIND_END;
    end else begin
      kind = KIND_DATA;
    end
  end

  // frame result
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_end     <= 1'b0;
      frame_abandon <= 1'b0;
    end else begin
      frame_end     <= finish;
      frame_abandon <= abandon;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_kind   <= KIND_DATA;
      frame_length <= '0;
    end else if (finish) begin
      frame_kind   <= kind;
      frame_length <= length;
    end
  end

  // word status for the counters
  assign word_error = word_valid & word_err;
  assign word_lost  = word_valid & word_loss;

endmodule
