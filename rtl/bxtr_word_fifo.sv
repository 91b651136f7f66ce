module bxtr_word_fifo (
  input  logic        rx_wclk,
  input  logic        rx_rst_n,
  input  logic        clk_port,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wd_valid,
  input  logic        wd_err,
  input  logic [3:0]  wd_k,
  input  logic [31:0] wd_data,
  output logic        word_valid,
  output logic        word_loss,
  output logic        word_err,
  output logic [3:0]  word_k,
  output logic [31:0] word_data,
  output logic        cleared
);

  localparam int DEPTH = 16;
  localparam int WIDTH = 38;

  // word bus capture
  logic             input_valid;
  logic [WIDTH-2:0] input_word;

  always_ff @(posedge rx_wclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      input_valid <= 1'b0;
      input_word  <= '0;
    end else begin
      input_valid <= wd_valid;
      input_word  <= {wd_err, wd_k, wd_data};
    end
  end

  // reset state of each side, seen by the other
  logic write_alive;
  logic read_alive;
  logic read_alive_seen;
  logic write_alive_seen;

  always_ff @(posedge rx_wclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_alive <= 1'b0;
    end else begin
      write_alive <= 1'b1;
    end
  end

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      read_alive <= 1'b0;
    end else begin
      read_alive <= 1'b1;
    end
  end

  // Each side learns of the other's reset only through two stages of its own
  // clock. The write side's view has no reset, so an rx_wclk reset keeps a
  // running read side in view and words are taken from the third edge after it.
  bxtr_sync u_read_alive_sync (
    .clk   (rx_wclk),
    .rst_n (1'b1),
    .d     (read_alive),
    .q     (read_alive_seen)
  );

  bxtr_sync u_write_alive_sync (
    .clk   (clk_port),
    .rst_n (rst_n),
    .d     (write_alive),
    .q     (write_alive_seen)
  );

  // pointers
  logic [4:0] write_pointer;
  logic [4:0] write_pointer_next;
  logic [4:0] write_gray;
  logic [4:0] read_pointer;
  logic [4:0] read_pointer_next;
  logic [4:0] read_gray;
  logic [4:0] read_gray_seen;
  logic [4:0] write_gray_seen;

  // A reset sets a pointer to 0 in several bits at once. The third stage lets
  // the other side see the fallen alive flag first, so it never takes that
  // jump for a count of written or read entries.
  bxtr_sync #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_read_gray_sync (
    .clk   (rx_wclk),
    .rst_n (rx_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  bxtr_sync #(
    .WIDTH  (5),
    .STAGES (3)
  ) u_write_gray_sync (
    .clk   (clk_port),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // write side
  logic full;
  logic write;
  logic loss_pending;

  assign full               = write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]};
  assign write              = input_valid & read_alive_seen & ~full;
  assign write_pointer_next = write_pointer + 5'd1;

  // While the read side is in reset the pointer is held at 0, so the FIFO restarts empty.
  always_ff @(posedge rx_wclk or negedge rx_rst_n) begin
    if (!rx_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
      loss_pending  <= 1'b0;
    end else if (!read_alive_seen) begin
      write_pointer <= '0;
      write_gray    <= '0;
      loss_pending  <= 1'b0;
    end else if (input_valid) begin
      if (full) begin
        loss_pending <= 1'b1;
      end else begin
        write_pointer <= write_pointer_next;
        write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
        loss_pending  <= 1'b0;
      end
    end
  end

  // storage, without a reset so that no entry changes under a read
  logic [WIDTH-1:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_word;

    bxtr_clock_gate u_gate (
      .clk         (rx_wclk),
      .enable      (write && (write_pointer[3:0] == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= {loss_pending, input_word};
    end

    assign entry[i] = entry_word;
  end

  // read side
  logic empty;
  logic read;

  assign empty             = read_gray == write_gray_seen;
  assign read              = write_alive_seen & ~empty;
  assign read_pointer_next = read_pointer + 5'd1;

  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
      word_valid   <= 1'b0;
      cleared      <= 1'b0;
    end else if (!write_alive_seen) begin
      read_pointer <= '0;
      read_gray    <= '0;
      word_valid   <= 1'b0;
      cleared      <= 1'b1;
    end else begin
      word_valid <= ~empty;
      cleared    <= 1'b0;
      if (!empty) begin
        read_pointer <= read_pointer_next;
        read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  // the entry is stable while the synchronized write pointer says it is written
  always_ff @(posedge clk_port or negedge rst_n) begin
    if (!rst_n) begin
      {word_loss, word_err, word_k, word_data} <= '0;
    end else if (read) begin
      {word_loss, word_err, word_k, word_data} <= entry[read_pointer[3:0]];
    end
  end

endmodule
