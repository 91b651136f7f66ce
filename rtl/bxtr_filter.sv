module bxtr_filter #(
  parameter int FILTERS = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               write,
  input  logic [7:0]         address,
  input  logic [31:0]        write_data,
  output logic [31:0]        read_data,
  input  logic [FILTERS-1:0] filter_enable,
  input  logic [191:0]       header,
  output logic               pass
);

  logic [31:0]        value [FILTERS][6];
  logic [31:0]        mask  [FILTERS][6];
  logic [FILTERS-1:0] match;
  logic [31:0]        filter_word [FILTERS];

  for (genvar f = 0; f < FILTERS; f++) begin : g_filter
    logic [191:0] value_bits;
    logic [191:0] mask_bits;

    // value and mask words, each a bank behind its own clock gate
    for (genvar w = 0; w < 6; w++) begin : g_word
      logic        value_clk;
      logic        mask_clk;
      logic [31:0] value_word;
      logic [31:0] mask_word;

      bxtr_clock_gate u_value_gate (
        .clk         (clk),
        .enable      (write && (address == 8'(16 * (f + 1) + w))),
        .test_enable (scan_en),
        .gated_clk   (value_clk)
      );

      bxtr_clock_gate u_mask_gate (
        .clk         (clk),
        .enable      (write && (address == 8'(16 * (f + 1) + 8 + w))),
        .test_enable (scan_en),
        .gated_clk   (mask_clk)
      );

      always_ff @(posedge value_clk or negedge rst_n) begin
        if (!rst_n) begin
          value_word <= '0;
        end else begin
          value_word <= write_data;
        end
      end

      always_ff @(posedge mask_clk or negedge rst_n) begin
        if (!rst_n) begin
          mask_word <= '0;
        end else begin
          mask_word <= write_data;
        end
      end

      assign value[f][w]                = value_word;
      assign mask[f][w]                 = mask_word;
      assign value_bits[191-32*w -: 32] = value_word;
      assign mask_bits[191-32*w -: 32]  = mask_word;
    end

    assign match[f] = ((header ^ value_bits) & mask_bits) == '0;

    // read back
    always_comb begin
      case (address[3:0])
        4'h0:    filter_word[f] = value[f][0];
        4'h1:    filter_word[f] = value[f][1];
        4'h2:    filter_word[f] = value[f][2];
        4'h3:    filter_word[f] = value[f][3];
        4'h4:    filter_word[f] = value[f][4];
        4'h5:    filter_word[f] = value[f][5];
        4'h8:    filter_word[f] = mask[f][0];
        4'h9:    filter_word[f] = mask[f][1];
        4'hA:    filter_word[f] = mask[f][2];
        4'hB:    filter_word[f] = mask[f][3];
        4'hC:    filter_word[f] = mask[f][4];
        4'hD:    filter_word[f] = mask[f][5];
        default: filter_word[f] = '0;
      endcase
    end
  end

  always_comb begin
    read_data = '0;
    for (int f = 0; f < FILTERS; f++) begin
      if (address[7:4] == 4'(f + 1)) begin
        read_data = filter_word[f];
      end
    end
  end

  assign pass = ~|filter_enable | |(filter_enable & match);

endmodule
