package bxtr_pkg;

  // descriptor fields
  localparam int DESC_ORIG_HI      = 127;
  localparam int DESC_ORIG_LO      = 104;
  localparam int DESC_RESP_HI      = 103;
  localparam int DESC_RESP_LO      = 80;
  localparam int DESC_OXID_HI      = 79;
  localparam int DESC_OXID_LO      = 64;
  localparam int DESC_SEQID_HI     = 63;
  localparam int DESC_SEQID_LO     = 56;
  localparam int DESC_SEQCNT_HI    = 55;
  localparam int DESC_SEQCNT_LO    = 40;
  localparam int DESC_LENGTH_HI    = 39;
  localparam int DESC_LENGTH_LO    = 30;
  localparam int DESC_STAMP_HI     = 29;
  localparam int DESC_STAMP_LO     = 14;
  localparam int DESC_HASH_HI      = 13;
  localparam int DESC_HASH_LO      = 6;
  localparam int DESC_DIR          = 5;
  localparam int DESC_FIRST_SEQ    = 4;
  localparam int DESC_LAST_SEQ     = 3;
  localparam int DESC_KIND_HI      = 2;
  localparam int DESC_KIND_LO      = 0;

  // frame kinds
  localparam logic [2:0] KIND_DATA    = 3'd0;
  localparam logic [2:0] KIND_END     = 3'd1;
  localparam logic [2:0] KIND_ABTS    = 3'd2;
  localparam logic [2:0] KIND_CRC     = 3'd4;
  localparam logic [2:0] KIND_ABORTED = 3'd5;
  localparam logic [2:0] KIND_INVALID = 3'd6;

  // exchange end kinds
  localparam logic [1:0] END_NONE    = 2'd0;
  localparam logic [1:0] END_CLOSE   = 2'd1;
  localparam logic [1:0] END_ABORT   = 2'd2;
  localparam logic [1:0] END_TIMEOUT = 2'd3;

  // table entry, C1 fields
  localparam int C1_KEY_VALID  = 63;
  localparam int C1_NEXT_VALID = 62;
  localparam int C1_HEAD_VALID = 61;
  localparam int C1_PAIR       = 60;
  localparam int C1_DIR        = 59;
  localparam int C1_SEQ_OPEN   = 58;
  localparam int C1_SEQID_HI   = 57;
  localparam int C1_SEQID_LO   = 50;
  localparam int C1_EXP_HI     = 49;
  localparam int C1_EXP_LO     = 34;
  localparam int C1_NEXT_HI    = 33;
  localparam int C1_NEXT_LO    = 25;
  localparam int C1_TICK_HI    = 24;
  localparam int C1_TICK_LO    = 17;
  localparam int C1_HEAD_HI    = 16;
  localparam int C1_HEAD_LO    = 8;

  // fields of a table write, each with its own bit mask
  localparam int FIELD_SLOT = 0;
  localparam int FIELD_LINK = 1;
  localparam int FIELD_HEAD = 2;

  localparam logic [63:0] C1_SLOT_BITS = 64'h9FFF_FFFC_01FE_0000;
  localparam logic [63:0] C1_LINK_BITS = 64'h4000_0003_FE00_0000;
  localparam logic [63:0] C1_HEAD_BITS = 64'h2000_0000_0001_FF00;

  localparam logic [31:0] BXTR_ID = 32'h4258_5452;

endpackage
