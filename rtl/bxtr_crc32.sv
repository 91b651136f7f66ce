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

  // one word, data[31] first
  function automatic logic [31:0] step(logic [31:0] value, logic [31:0] word);
    for (int i = 31; i >= 0; i--) begin
      value = {value[30:0], 1'b0} ^ (POLYNOMIAL & {32{value[31] ^ word[i]}});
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
