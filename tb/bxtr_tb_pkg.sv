package bxtr_tb_pkg;

  import bxtr_ref_pkg::*;

  typedef struct packed {
    bit        valid;
    bit        err;
    bit [3:0]  k;
    bit [31:0] data;
    bit        last;
    int        tag;
  } word_t;

  typedef struct {
    bit [63:0] beat [4];
    realtime   at;
  } export_record_t;

  typedef enum int {ABANDON_NONE, ABANDON_SHORT, ABANDON_SOF, ABANDON_OSET, ABANDON_LOSS} abandon_e;

  // what a test asks for
  typedef struct {
    int          link;
    bit [23:0]   orig_id;
    bit [23:0]   resp_id;
    bit [15:0]   ox_id;
    bit [15:0]   rx_id;
    bit          dir;
    bit [7:0]    r_ctl;
    bit [7:0]    cs_ctl;
    bit [7:0]    type_code;
    bit [23:0]   f_ctl;
    bit [7:0]    seq_id;
    bit [7:0]    df_ctl;
    bit [15:0]   seq_cnt;
    bit [31:0]   parameter_word;
    int          payload;
    eof_e        eof;
    bit [7:0]    sof_code;
    bit          bad_crc;
    int          err_at;
    abandon_e    abandon;
    int          abandon_at;
    bit          uncertain;
    int          gaps;
    bit [5:0][31:0] flip;
  } frame_spec_t;

  localparam bit [31:0] IDLE_WORD = 32'hBC95B5B5;
  localparam bit [31:0] RRDY_WORD = 32'hBC954A4A;

  localparam bit [23:0] F_EXCH_CTX  = 24'h800000;
  localparam bit [23:0] F_SEQ_CTX   = 24'h400000;
  localparam bit [23:0] F_FIRST_SEQ = 24'h200000;
  localparam bit [23:0] F_LAST_SEQ  = 24'h100000;
  localparam bit [23:0] F_END_SEQ   = 24'h080000;

  function automatic bit [7:0] crc8_key(bit [63:0] key);
    bit [7:0] crc = 8'h00;
    for (int i = 63; i >= 0; i--) begin
      bit feedback = crc[7] ^ key[i];
      crc = {crc[6:0], 1'b0};
      if (feedback)
        crc ^= 8'h07;
    end
    return crc;
  endfunction

  function automatic bit [7:0] hash_of(bit [23:0] orig_id, bit [23:0] resp_id, bit [15:0] ox_id);
    return crc8_key({orig_id, resp_id, ox_id});
  endfunction

  function automatic frame_spec_t default_spec();
    frame_spec_t s;
    s.link = 0;
    s.orig_id = 24'h010203;
    s.resp_id = 24'h0A0B0C;
    s.ox_id = 16'h0001;
    s.rx_id = 16'hFFFF;
    s.dir = 0;
    s.r_ctl = 8'h06;
    s.cs_ctl = 8'h00;
    s.type_code = 8'h08;
    s.f_ctl = 24'h000000;
    s.seq_id = 8'h00;
    s.df_ctl = 8'h00;
    s.seq_cnt = 16'h0000;
    s.parameter_word = 32'h0;
    s.payload = 0;
    s.eof = EOF_N;
    s.sof_code = 8'h36;
    s.bad_crc = 0;
    s.err_at = -1;
    s.abandon = ABANDON_NONE;
    s.abandon_at = 0;
    s.uncertain = 0;
    s.gaps = 0;
    s.flip = '0;
    return s;
  endfunction

  function automatic bit [5:0][31:0] header_of(frame_spec_t s);
    bit [5:0][31:0] h;
    bit [23:0] d_id = s.dir ? s.orig_id : s.resp_id;
    bit [23:0] s_id = s.dir ? s.resp_id : s.orig_id;
    bit [23:0] f_ctl = (s.f_ctl & ~F_EXCH_CTX) | (s.dir ? F_EXCH_CTX : 24'h0);
    h[0] = {s.r_ctl, d_id};
    h[1] = {s.cs_ctl, s_id};
    h[2] = {s.type_code, f_ctl};
    h[3] = {s.seq_id, s.df_ctl, s.seq_cnt};
    h[4] = {s.ox_id, s.rx_id};
    h[5] = s.parameter_word;
    return h ^ s.flip;
  endfunction

  function automatic bit [23:0] eof_code(eof_e e, bit positive);
    case (e)
      EOF_T:   return positive ? 24'hB57575 : 24'h957575;
      EOF_N:   return positive ? 24'hB5D5D5 : 24'h95D5D5;
      EOF_A:   return positive ? 24'hB5F5F5 : 24'h95F5F5;
      default: return positive ? 24'hAAD5D5 : 24'h8AD5D5;
    endcase
  endfunction

  function automatic word_t data_word(bit [31:0] d);
    word_t w;
    w.valid = 1;
    w.err = 0;
    w.k = 4'b0000;
    w.data = d;
    w.last = 0;
    w.tag = -1;
    return w;
  endfunction

  function automatic word_t ordered_set(bit [23:0] rest);
    word_t w;
    w.valid = 1;
    w.err = 0;
    w.k = 4'b1000;
    w.data = {8'hBC, rest};
    w.last = 0;
    w.tag = -1;
    return w;
  endfunction

  function automatic word_t idle_word();
    return ordered_set(IDLE_WORD[23:0]);
  endfunction

  // the words of one frame, and what the model is told
  function automatic void build_frame(frame_spec_t s, int tag, ref word_t words [$], output wire_frame_t info);
    bit [5:0][31:0] h = header_of(s);
    bit [31:0] crc;
    bit [31:0] body [$];
    int n;
    words.delete();
    for (int i = 0; i < 6; i++)
      body.push_back(h[i]);
    for (int i = 0; i < s.payload; i++)
      body.push_back($urandom());
    crc = frame_crc(body);
    body.push_back(s.bad_crc ? crc ^ (32'h1 << $urandom_range(31)) : crc);

    info.link = s.link;
    info.header = h;
    info.length = body.size();
    info.eof = s.eof;
    info.err = 0;
    info.err_words = 0;
    info.crc_ok = crc_good(body);
    info.abandoned = (s.abandon != ABANDON_NONE);
    info.uncertain = s.uncertain;
    info.eof_time = 0;

    words.push_back(ordered_set({8'hB5, s.sof_code, s.sof_code}));
    // a frame that loses words in a full FIFO is sent whole
    n = (s.abandon == ABANDON_NONE || s.abandon == ABANDON_LOSS) ? body.size() : s.abandon_at;
    for (int i = 0; i < n; i++)
      words.push_back(data_word(body[i]));
    case (s.abandon)
      ABANDON_NONE:  words.push_back(ordered_set(eof_code(s.eof, $urandom_range(1))));
      ABANDON_SHORT: words.push_back(ordered_set(eof_code(s.eof, $urandom_range(1))));
      ABANDON_LOSS:  words.push_back(ordered_set(eof_code(s.eof, $urandom_range(1))));
      ABANDON_OSET:  words.push_back(idle_word());
      default: ;
    endcase
    if (s.err_at >= 0 && s.err_at < words.size() - 1) begin
      words[s.err_at + 1].err = 1;
      info.err = 1;
      info.err_words = 1;
    end
    // cycles without a word inside the frame
    for (int i = 0; i < s.gaps; i++) begin
      word_t hole = idle_word();
      hole.valid = 0;
      hole.data = $urandom();
      words.insert($urandom_range(words.size() - 1, 1), hole);
    end
    foreach (words[i])
      words[i].tag = tag;
    words[words.size() - 1].last = 1;
  endfunction

endpackage
