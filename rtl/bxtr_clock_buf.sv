module bxtr_clock_buf (
  input  logic clk_in,
  output logic clk_out
);

  // matches the divider flop's clock-to-output on the bypass input
  sg13g2_dlygate4sd1_1 u_delay (
    .A (clk_in),
    .X (clk_out)
  );

endmodule
