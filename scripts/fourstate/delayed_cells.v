// The kit's storage cells switch Q in the same time step as their clock, so in
// Icarus a flop behind a clock buffer or gate, which sees the edge a few delta
// cycles later, takes its neighbor's new value and a scan chain drops bits.
// The run scripts rename every storage cell instance of a netlist to the
// module of the same name with _q added, which gives Q a 100 ps delay.
`timescale 1ns/10ps

module sg13g2_dfrbp_1_q (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  wire   q_cell, q_n_cell;
  sg13g2_dfrbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module sg13g2_dfrbp_2_q (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  wire   q_cell, q_n_cell;
  sg13g2_dfrbp_2 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module sg13g2_dfrbpq_1_q (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  wire   q_cell;
  sg13g2_dfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
endmodule

module sg13g2_dfrbpq_2_q (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  wire   q_cell;
  sg13g2_dfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
endmodule

module sg13g2_sdfrbp_1_q (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;
  sg13g2_sdfrbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module sg13g2_sdfrbp_2_q (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell, q_n_cell;
  sg13g2_sdfrbp_2 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module sg13g2_sdfrbpq_1_q (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell;
  sg13g2_sdfrbpq_1 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule

module sg13g2_sdfrbpq_2_q (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  wire   q_cell;
  sg13g2_sdfrbpq_2 u_cell (.Q(q_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign #0.1 Q = q_cell;
endmodule

module sg13g2_sdfbbp_1_q (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE, SET_B;
  wire   q_cell, q_n_cell;
  sg13g2_sdfbbp_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE), .SET_B(SET_B));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module sg13g2_dlhq_1_q (Q, D, GATE);
  output Q;
  input  D, GATE;
  wire   q_cell;
  sg13g2_dlhq_1 u_cell (.Q(q_cell), .D(D), .GATE(GATE));
  assign #0.1 Q = q_cell;
endmodule

module sg13g2_dlhr_1_q (Q, Q_N, D, GATE, RESET_B);
  output Q, Q_N;
  input  D, GATE, RESET_B;
  wire   q_cell, q_n_cell;
  sg13g2_dlhr_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .D(D), .GATE(GATE), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module sg13g2_dlhrq_1_q (Q, D, GATE, RESET_B);
  output Q;
  input  D, GATE, RESET_B;
  wire   q_cell;
  sg13g2_dlhrq_1 u_cell (.Q(q_cell), .D(D), .GATE(GATE), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
endmodule

module sg13g2_dllr_1_q (Q, Q_N, D, GATE_N, RESET_B);
  output Q, Q_N;
  input  D, GATE_N, RESET_B;
  wire   q_cell, q_n_cell;
  sg13g2_dllr_1 u_cell (.Q(q_cell), .Q_N(q_n_cell), .D(D), .GATE_N(GATE_N), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
  assign #0.1 Q_N = q_n_cell;
endmodule

module sg13g2_dllrq_1_q (Q, D, GATE_N, RESET_B);
  output Q;
  input  D, GATE_N, RESET_B;
  wire   q_cell;
  sg13g2_dllrq_1 u_cell (.Q(q_cell), .D(D), .GATE_N(GATE_N), .RESET_B(RESET_B));
  assign #0.1 Q = q_cell;
endmodule
