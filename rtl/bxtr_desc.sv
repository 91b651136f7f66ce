module bxtr_desc
  import bxtr_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_end,
  input  logic [2:0]   frame_kind,
  input  logic [9:0]   frame_length,
  input  logic [191:0] header,
  input  logic         link_enable,
  input  logic         filter_pass,
  output logic         queue_request,
  output logic         filtered,
  output logic [127:0] descriptor
);

  // queue decision
  assign queue_request = frame_end & link_enable & filter_pass;
  assign filtered      = frame_end & ~(link_enable & filter_pass);

  // timestamp
  logic [15:0] stamp_count;
  logic [15:0] stamp;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp_count <= '0;
    end else begin
      stamp_count <= stamp_count + 16'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stamp <= '0;
    end else if (frame_end) begin
      stamp <= stamp_count;
    end
  end

  // header fields
  logic [23:0] d_id;
  logic [23:0] s_id;
  logic        first_sequence;
  logic        last_sequence;
  logic [7:0]  seq_id;
  logic [15:0] seq_cnt;
  logic [15:0] ox_id;
  logic        direction;

  assign d_id           = header[183:160];
  assign s_id           = header[151:128];
  assign direction      = header[119];
  assign first_sequence = header[117];
  assign last_sequence  = header[116];
  assign seq_id         = header[95:88];
  assign seq_cnt        = header[79:64];
  assign ox_id          = header[63:48];

  // oriented key
  logic [23:0] orig_id;
  logic [23:0] resp_id;
  logic [63:0] key;

  assign orig_id = direction ? d_id : s_id;
  assign resp_id = direction ? s_id : d_id;
  assign key     = {orig_id, resp_id, ox_id};

  // hash, crc-8 of the key, bit 63 first
  function automatic logic [7:0] crc8(logic [63:0] value);
    logic [7:0] remainder;
    remainder = '0;
    for (int i = 63; i >= 0; i--) begin
      remainder = {remainder[6:0], 1'b0} ^ (8'h07 & {8{remainder[7] ^ value[i]}});
    end
    return remainder;
  endfunction

  logic [7:0] hash;

  assign hash = crc8(key);

  // The header registers hold this frame for the two cycles after frame_end,
  // which covers both queue beats, so the descriptor is not registered here.
  always_comb begin
    descriptor                                 = '0;
    descriptor[DESC_ORIG_HI:DESC_ORIG_LO]      = orig_id;
    descriptor[DESC_RESP_HI:DESC_RESP_LO]      = resp_id;
    descriptor[DESC_OXID_HI:DESC_OXID_LO]      = ox_id;
    descriptor[DESC_SEQID_HI:DESC_SEQID_LO]    = seq_id;
    descriptor[DESC_SEQCNT_HI:DESC_SEQCNT_LO]  = seq_cnt;
    descriptor[DESC_LENGTH_HI:DESC_LENGTH_LO]  = frame_length;
    descriptor[DESC_STAMP_HI:DESC_STAMP_LO]    = stamp;
    descriptor[DESC_HASH_HI:DESC_HASH_LO]      = hash;
    descriptor[DESC_DIR]                       = direction;
    descriptor[DESC_FIRST_SEQ]                 = first_sequence;
    descriptor[DESC_LAST_SEQ]                  = last_sequence;
    descriptor[DESC_KIND_HI:DESC_KIND_LO]      = frame_kind;
  end

endmodule
