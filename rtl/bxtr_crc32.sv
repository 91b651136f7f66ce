module bxtr_crc32 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        update,
  input  logic [31:0] data,
  output logic        good
);

  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;
  localparam logic [31:0] SEED       = 32'hFFFF_FFFF;

  // the register holds this value once a frame's words and its inverted crc word have passed
  localparam logic [31:0] RESIDUE    = 32'hC704_DD7B;

  logic [31:0] remainder;

  // one word in wire order: data[31:24] first, each byte from its bit 0
  function automatic logic [31:0] step(logic [31:0] value, logic [31:0] word);
    for (int byte_index = 3; byte_index >= 0; byte_index--) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        value = {value[30:0], 1'b0} ^ (POLYNOMIAL & {32{value[31] ^ word[8 * byte_index + bit_index]}});
      end
    end
    return value;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder <= '0;
    end else if (start) begin
      remainder <= SEED;
    end else if (update) begin
      remainder <= step(remainder, data);
    end
  end

  assign good = remainder == RESIDUE;

endmodule
