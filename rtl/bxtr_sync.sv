module bxtr_sync #(
  parameter int          WIDTH       = 1,
  parameter logic [0:0]  RESET_VALUE = 1'b0,
  parameter int          STAGES      = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= {WIDTH{RESET_VALUE}};
      stage2 <= {WIDTH{RESET_VALUE}};
    end else begin
      stage1 <= d;
      stage2 <= stage1;
    end
  end

  if (STAGES == 3) begin : g_third
    logic [WIDTH-1:0] stage3;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage3 <= {WIDTH{RESET_VALUE}};
      end else begin
        stage3 <= stage2;
      end
    end

    assign q = stage3;
  end else begin : g_second
    assign q = stage2;
  end

endmodule
