module bxtr_ctx_init
  import bxtr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        init_write,
  output logic [8:0]  init_addr,
  output logic [63:0] init_c1,
  output logic        home_set,
  output logic        done
);

  logic [9:0] count;

  assign init_write = ~count[9];
  assign init_addr  = count[8:0];
  assign home_set   = init_write & ~count[8];

  // home entries empty, cellar entry i an empty link to i + 1, 511 ends the free list
  always_comb begin
    init_c1 = 64'd0;
    if (count[8]) begin
      init_c1[C1_NEXT_VALID]         = (count[7:0] != 8'hff);
      init_c1[C1_NEXT_HI:C1_NEXT_LO] = count[8:0] + 9'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 10'd0;
      done  <= 1'b0;
    end else if (init_write) begin
      count <= count + 10'd1;
      done  <= (count[8:0] == 9'd511);
    end
  end

endmodule
