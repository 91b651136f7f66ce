package bxtr_ref_pkg;

  typedef enum int {EOF_T, EOF_N, EOF_A, EOF_NI} eof_e;

  localparam bit [2:0] KIND_DATA    = 3'd0;
  localparam bit [2:0] KIND_END     = 3'd1;
  localparam bit [2:0] KIND_ABTS    = 3'd2;
  localparam bit [2:0] KIND_CRC     = 3'd4;
  localparam bit [2:0] KIND_ABORTED = 3'd5;
  localparam bit [2:0] KIND_INVALID = 3'd6;

  localparam bit [1:0] END_CLOSE   = 2'd1;
  localparam bit [1:0] END_ABORT   = 2'd2;
  localparam bit [1:0] END_TIMEOUT = 2'd3;

  localparam int ENTRIES = 512;
  localparam int FILTERS = 6;

  // register addresses
  localparam bit [15:0] REG_ID           = 16'h0000;
  localparam bit [15:0] REG_CTRL         = 16'h0004;
  localparam bit [15:0] REG_STATUS       = 16'h0008;
  localparam bit [15:0] REG_EVENT        = 16'h000C;
  localparam bit [15:0] REG_IRQ_ENABLE   = 16'h0010;
  localparam bit [15:0] REG_TICK         = 16'h0014;
  localparam bit [15:0] REG_TIMEOUT      = 16'h0018;
  localparam bit [15:0] REG_RETIRED      = 16'h0020;
  localparam bit [15:0] REG_WAIT_CYCLES  = 16'h0024;
  localparam bit [15:0] REG_UNTRACKED    = 16'h0028;
  localparam bit [15:0] REG_OPENED       = 16'h002C;
  localparam bit [15:0] REG_CLOSED       = 16'h0030;
  localparam bit [15:0] REG_ABORTED      = 16'h0034;
  localparam bit [15:0] REG_TIMED_OUT    = 16'h0038;
  localparam bit [15:0] REG_EXPORTED     = 16'h003C;
  localparam bit [15:0] REG_EXPORT_DROPS = 16'h0040;
  localparam bit [15:0] REG_LOST_FRAMES  = 16'h0044;
  localparam bit [15:0] REG_OUT_OF_ORDER = 16'h0048;
  localparam bit [15:0] REG_ERRORED      = 16'h004C;

  localparam int LREG_CTRL         = 8'h00;
  localparam int LREG_STATUS       = 8'h01;
  localparam int LREG_EVENT        = 8'h02;
  localparam int LREG_EVENT_ENABLE = 8'h03;
  localparam int LREG_FRAMES       = 8'h04;
  localparam int LREG_QUEUED       = 8'h05;
  localparam int LREG_FILTERED     = 8'h06;
  localparam int LREG_CRC_ERRORS   = 8'h07;
  localparam int LREG_DELIM_ERRORS = 8'h08;
  localparam int LREG_QUEUE_DROPS  = 8'h09;
  localparam int LREG_WORD_ERRORS  = 8'h0A;

  localparam bit [31:0] ID_VALUE = 32'h42585452;

  function automatic bit [15:0] link_addr(int link, int word);
    return 16'h1000 + 16'(link) * 16'h400 + 16'(word) * 16'd4;
  endfunction

  // one frame as it was put on the wire
  typedef struct {
    int             link;
    bit [5:0][31:0] header;
    int             length;
    eof_e           eof;
    bit             err;
    int             err_words;
    bit             crc_ok;
    bit             abandoned;
    bit             uncertain;
    realtime        eof_time;
  } wire_frame_t;

  // pair, ORIG_ID, RESP_ID, OX_ID
  typedef bit [64:0] xkey_t;

  typedef struct {
    bit          dir;
    bit [7:0]    seq_id;
    bit          seq_open;
    bit [15:0]   expected;
    bit [31:0]   frames;
    bit [31:0]   words;
    bit [15:0]   lost;
    bit [15:0]   ooo;
    bit [7:0]    errored;
    bit [7:0]    sequences;
    realtime     first_time;
    realtime     open_time;
    realtime     last_time;
  } exch_t;

  typedef struct {
    xkey_t       key;
    bit [1:0]    end_code;
    realtime     end_time;
    realtime     first_time;
    realtime     open_time;
    bit [31:0]   frames;
    bit [31:0]   words;
    bit [15:0]   lost;
    bit [15:0]   ooo;
    bit [7:0]    errored;
    bit [7:0]    sequences;
    bit          optional;
    bit          received;
    bit          dropped;
  } record_t;

  typedef struct {
    int          entry;
    realtime     open_time;
    realtime     end_time;
    xkey_t       key;
  } entry_use_t;

  function automatic bit [31:0] sat32(bit [31:0] a, longint b);
    longint s = longint'(a) + b;
    return (s > 64'hFFFF_FFFF) ? 32'hFFFF_FFFF : s[31:0];
  endfunction

  function automatic bit [15:0] sat16(bit [15:0] a, longint b);
    longint s = longint'(a) + b;
    return (s > 65535) ? 16'hFFFF : s[15:0];
  endfunction

  function automatic bit [7:0] sat8(bit [7:0] a);
    return (a == 8'hFF) ? a : a + 8'd1;
  endfunction

  // Fibre Channel CRC word over the header and payload words. Bytes are taken in wire order from
  // data[31:24], each from its bit 0, so the reflected form is used. The inverted remainder is sent
  // low byte first, which puts its bits [7:0] in data[31:24].
  function automatic bit [31:0] frame_crc(bit [31:0] body [$]);
    bit [31:0] remainder = 32'hFFFF_FFFF;
    bit [31:0] value;
    foreach (body[i])
      for (int byte_index = 3; byte_index >= 0; byte_index--) begin
        remainder ^= {24'd0, body[i][8 * byte_index +: 8]};
        for (int b = 0; b < 8; b++)
          remainder = remainder[0] ? (remainder >> 1) ^ 32'hEDB8_8320 : remainder >> 1;
      end
    value = ~remainder;
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  // the last word is the CRC word
  function automatic bit crc_good(bit [31:0] words [$]);
    bit [31:0] body [$] = words[0:$-1];
    return frame_crc(body) == words[$];
  endfunction

  function automatic string key_text(xkey_t key);
    return $sformatf("pair %0d %06h/%06h/%04h", key[64], key[63:40], key[39:16], key[15:0]);
  endfunction

  class bxtr_ref_model;

    // partitions
    bit                  link_enable [4];
    bit [FILTERS-1:0]    filter_enable [4];
    bit [5:0][31:0]      filter_value [4][FILTERS];
    bit [5:0][31:0]      filter_mask [4][FILTERS];
    bit [4:0]            link_event [4];
    bit [4:0]            link_event_enable [4];
    bit [31:0]           link_frames [4];
    bit [31:0]           link_queued [4];
    bit [31:0]           link_filtered [4];
    bit [31:0]           link_crc_errors [4];
    bit [31:0]           link_delim_errors [4];
    bit [31:0]           link_queue_drops [4];
    bit [31:0]           link_word_errors [4];

    // core registers
    bit                  sweep_enable;
    bit [11:0]           irq_enable;
    bit [23:0]           tick;
    bit [6:0]            timeout;
    bit [5:0]            events;
    bit [31:0]           retired;
    bit [31:0]           untracked;
    bit [31:0]           opened;
    bit [31:0]           closed;
    bit [31:0]           aborted;
    bit [31:0]           timed_out;
    bit [31:0]           lost_frames;
    bit [31:0]           out_of_order;
    bit [31:0]           errored;

    // exchanges and records
    exch_t               open_table [xkey_t];
    int                  capacity;
    record_t             expected [$];
    entry_use_t          entry_uses [$];
    int                  records_received;
    int                  records_dropped;
    bit                  allow_drops;
    bit                  check_timeout_window;
    int                  uncertain_records;
    int                  known_entry [xkey_t];

    // timestamps
    realtime             core_period;
    realtime             stamp_base;
    bit                  stamp_known;
    int                  stamp_offset;
    realtime             order_window;
    realtime             export_latency;

    int                  errors;

    function new(realtime period);
      core_period = period;
      order_window = 4 * 18.823;
      export_latency = 4000.0;
      capacity = ENTRIES;
      errors = 0;
      core_reset(0.0);
      for (int l = 0; l < 4; l++)
        link_event_enable[l] = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL %0t model: %s", $realtime, text);
    endfunction

    // rst_n clears everything except the host's view of time
    function void core_reset(realtime release_time);
      for (int l = 0; l < 4; l++) begin
        link_enable[l] = 1;
        filter_enable[l] = '0;
        for (int f = 0; f < FILTERS; f++) begin
          filter_value[l][f] = '0;
          filter_mask[l][f] = '0;
        end
        link_event[l] = '0;
        link_event_enable[l] = '0;
        link_frames[l] = 0;
        link_queued[l] = 0;
        link_filtered[l] = 0;
        link_crc_errors[l] = 0;
        link_delim_errors[l] = 0;
        link_queue_drops[l] = 0;
        link_word_errors[l] = 0;
      end
      sweep_enable = 1;
      irq_enable = '0;
      tick = 24'd120000;
      timeout = 7'd100;
      events = '0;
      retired = 0;
      untracked = 0;
      opened = 0;
      closed = 0;
      aborted = 0;
      timed_out = 0;
      lost_frames = 0;
      out_of_order = 0;
      errored = 0;
      open_table.delete();
      expected.delete();
      entry_uses.delete();
      records_received = 0;
      records_dropped = 0;
      uncertain_records = 0;
      known_entry.delete();
      stamp_base = release_time;
      stamp_known = 0;
    endfunction

    // frame kind, first row that applies
    function bit [2:0] kind_of(wire_frame_t f);
      if (f.err || f.eof == EOF_NI || f.length > 535)
        return KIND_INVALID;
      if (f.eof == EOF_A)
        return KIND_ABORTED;
      if (!f.crc_ok)
        return KIND_CRC;
      if (f.header[0][31:24] == 8'h81)
        return KIND_ABTS;
      if (f.header[2][19] || f.eof == EOF_T)
        return KIND_END;
      return KIND_DATA;
    endfunction

    function bit passes_filters(int link, bit [5:0][31:0] header);
      bit any;
      if (!link_enable[link])
        return 0;
      if (filter_enable[link] == '0)
        return 1;
      any = 0;
      for (int f = 0; f < FILTERS; f++)
        if (filter_enable[link][f] && ((header & filter_mask[link][f]) == (filter_value[link][f] & filter_mask[link][f])))
          any = 1;
      return any;
    endfunction

    static function xkey_t key_of(int link, bit [5:0][31:0] header);
      bit dir;
      bit [23:0] d_id;
      bit [23:0] s_id;
      d_id = header[0][23:0];
      s_id = header[1][23:0];
      dir = header[2][23];
      return {link >= 2, dir ? d_id : s_id, dir ? s_id : d_id, header[4][31:16]};
    endfunction

    // partition view of one frame
    function void frame(wire_frame_t f);
      int l = f.link;
      bit [2:0] kind;
      link_word_errors[l] += f.err_words;
      if (f.err_words > 0)
        link_event[l][4] = 1;
      if (f.abandoned) begin
        link_delim_errors[l]++;
        link_event[l][1] = 1;
        return;
      end
      link_frames[l]++;
      kind = kind_of(f);
      if (kind == KIND_CRC) begin
        link_crc_errors[l]++;
        link_event[l][0] = 1;
      end
      if (!passes_filters(l, f.header)) begin
        link_filtered[l]++;
        return;
      end
      link_queued[l]++;
      serve(f, kind);
    endfunction

    function void end_exchange(xkey_t key, bit [1:0] code, realtime t);
      record_t r;
      exch_t x = open_table[key];
      r.key = key;
      r.end_code = code;
      r.end_time = t;
      r.first_time = x.first_time;
      r.open_time = x.open_time;
      r.frames = x.frames;
      r.words = x.words;
      r.lost = x.lost;
      r.ooo = x.ooo;
      r.errored = x.errored;
      r.sequences = x.sequences;
      r.optional = 0;
      r.received = 0;
      r.dropped = 0;
      expected.push_back(r);
      open_table.delete(key);
      if (code == END_CLOSE)
        closed++;
      else begin
        aborted++;
        events[2] = 1;
      end
    endfunction

    // context engine view of one served descriptor
    function void serve(wire_frame_t f, bit [2:0] kind);
      xkey_t key = key_of(f.link, f.header);
      bit dir = f.header[2][23];
      bit last_seq = f.header[2][20];
      bit [7:0] seq_id = f.header[3][31:24];
      bit [15:0] seq_cnt = f.header[3][15:0];
      int length = (f.length > 1023) ? 1023 : f.length;
      exch_t x;
      retired++;

      if (kind == KIND_CRC || kind == KIND_ABORTED || kind == KIND_INVALID) begin
        if (open_table.exists(key)) begin
          x = open_table[key];
          x.frames = sat32(x.frames, 1);
          x.words = sat32(x.words, length);
          x.errored = sat8(x.errored);
          open_table[key] = x;
          errored++;
        end
        return;
      end

      if (!open_table.exists(key)) begin
        if (open_table.num() >= capacity) begin
          untracked++;
          events[4] = 1;
          return;
        end
        x.dir = dir;
        x.seq_id = seq_id;
        x.seq_open = 1;
        x.expected = seq_cnt + 16'd1;
        x.frames = 1;
        x.words = length;
        x.lost = 0;
        x.ooo = 0;
        x.errored = 0;
        x.sequences = 1;
        x.first_time = f.eof_time;
        x.open_time = f.eof_time;
        x.last_time = f.eof_time;
        open_table[key] = x;
        opened++;
        if (kind == KIND_ABTS)
          end_exchange(key, END_ABORT, f.eof_time);
        else if (kind == KIND_END) begin
          open_table[key].seq_open = 0;
          if (last_seq)
            end_exchange(key, END_CLOSE, f.eof_time);
        end
        return;
      end

      x = open_table[key];
      x.frames = sat32(x.frames, 1);
      x.words = sat32(x.words, length);
      x.last_time = f.eof_time;
      if (kind == KIND_ABTS) begin
        open_table[key] = x;
        end_exchange(key, END_ABORT, f.eof_time);
        return;
      end
      if (x.dir != dir || x.seq_id != seq_id || !x.seq_open) begin
        x.dir = dir;
        x.seq_id = seq_id;
        x.seq_open = 1;
        x.expected = seq_cnt + 16'd1;
        x.sequences = sat8(x.sequences);
      end
      else if (seq_cnt == x.expected)
        x.expected = x.expected + 16'd1;
      else begin
        bit [15:0] ahead = seq_cnt - x.expected;
        if (ahead >= 1 && ahead <= 32767) begin
          x.lost = sat16(x.lost, ahead);
          lost_frames++;
          events[0] = 1;
          x.expected = seq_cnt + 16'd1;
        end
        else begin
          x.ooo = sat16(x.ooo, 1);
          out_of_order++;
          events[1] = 1;
        end
      end
      open_table[key] = x;
      if (kind == KIND_END) begin
        open_table[key].seq_open = 0;
        if (last_seq)
          end_exchange(key, END_CLOSE, f.eof_time);
      end
    endfunction

    // port timestamp of a wire time, before the constant delimiter delay
    function int stamp_of(realtime t);
      return int'($floor((t - stamp_base) / (2.0 * core_period)));
    endfunction

    function void check_stamp(bit [15:0] stamp, realtime t, string what);
      int raw = stamp_of(t);
      bit [15:0] diff = stamp - 16'(raw);
      int delta = int'($signed(diff));
      if (!stamp_known) begin
        if (delta < -8 || delta > 24)
          fail($sformatf("%s timestamp %0d is %0d port cycles from its EOF at the pins", what, stamp, delta));
        stamp_offset = delta;
        stamp_known = 1;
      end
      else if (delta - stamp_offset > 3 || delta - stamp_offset < -3)
        fail($sformatf("%s timestamp %0d off by %0d port cycles from the others", what, stamp, delta - stamp_offset));
    endfunction

    function void check_entry(int entry, realtime open_time, realtime end_time, xkey_t key);
      entry_use_t u;
      foreach (entry_uses[i])
        if (entry_uses[i].entry == entry &&
            entry_uses[i].open_time < end_time - order_window &&
            open_time < entry_uses[i].end_time - order_window)
          fail($sformatf("table entry %0d shared by open exchanges %s and %s", entry,
                         key_text(key), key_text(entry_uses[i].key)));
      u.entry = entry;
      u.open_time = open_time;
      u.end_time = end_time;
      u.key = key;
      entry_uses.push_back(u);
    endfunction

    function bit compare_stats(string what, bit [63:0] b2, bit [63:0] b3, bit [31:0] frames, bit [31:0] words,
                               bit [15:0] lost, bit [15:0] ooo, bit [7:0] errors_seen, bit [7:0] sequences);
      bit [63:0] e2 = {frames, words};
      bit [63:0] e3 = {lost, ooo, b3[31:16], errors_seen, sequences};
      if (b2 !== e2 || b3 !== e3) begin
        fail($sformatf("%s statistics S0..S3 %08h %08h %08h %08h, expected %08h %08h %08h xxxx%02h%02h",
                       what, b2[63:32], b2[31:0], b3[63:32], b3[31:0],
                       frames, words, {lost, ooo}, errors_seen, sequences));
        return 0;
      end
      return 1;
    endfunction

    // one exported record, four beats
    function void record(bit [63:0] beat [4], realtime t);
      xkey_t key = {beat[1][61], beat[0]};
      bit [1:0] code = beat[1][63:62];
      int entry = beat[1][60:52];
      bit [15:0] stamp = beat[1][51:36];
      string what = $sformatf("record %s end %0d", key_text(key), code);
      int found = -1;
      records_received++;
      if (beat[1][35:0] != 0)
        fail($sformatf("%s beat 1 bits [35:0] are %09h", what, beat[1][35:0]));
      // an exchange that opened on an empty home entry
      if (known_entry.exists(key)) begin
        if (entry != known_entry[key])
          fail($sformatf("%s in table entry %0d, its home entry is %0d", what, entry, known_entry[key]));
        known_entry.delete(key);
      end

      if (code == END_TIMEOUT) begin
        exch_t x;
        realtime earliest;
        realtime latest;
        if (!open_table.exists(key)) begin
          fail($sformatf("%s of an exchange that is not open", what));
          return;
        end
        x = open_table[key];
        earliest = x.last_time + real'(timeout) * real'(tick) * core_period;
        latest = x.last_time + (real'(timeout) + 2.0) * real'(tick) * core_period + export_latency;
        if (timeout == 0 || tick == 0 || !sweep_enable)
          fail($sformatf("%s while the time-out is off", what));
        else if (check_timeout_window && (t < earliest || t > latest))
          fail($sformatf("%s at %0t, last frame at %0t, window %0t to %0t", what, t, x.last_time, earliest, latest));
        if (stamp != 0)
          fail($sformatf("%s carries timestamp %0d", what, stamp));
        if (compare_stats(what, beat[2], beat[3], x.frames, x.words, x.lost, x.ooo, x.errored, x.sequences))
          check_stamp(beat[3][31:16], x.first_time, {what, " FIRST_TS"});
        check_entry(entry, x.open_time, earliest, key);
        open_table.delete(key);
        timed_out++;
        events[3] = 1;
        return;
      end

      foreach (expected[i])
        if (!expected[i].received && !expected[i].dropped && expected[i].key == key) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("%s not expected", what));
        return;
      end
      expected[found].received = 1;
      if (expected[found].optional)
        uncertain_records++;
      if (code != expected[found].end_code)
        fail($sformatf("%s, expected end %0d", what, expected[found].end_code));
      if (code == 0)
        fail($sformatf("%s has end code 0", what));
      if (compare_stats(what, beat[2], beat[3], expected[found].frames, expected[found].words, expected[found].lost,
                        expected[found].ooo, expected[found].errored, expected[found].sequences)) begin
        check_stamp(beat[3][31:16], expected[found].first_time, {what, " FIRST_TS"});
        check_stamp(stamp, expected[found].end_time, {what, " closing TIMESTAMP"});
      end
      check_entry(entry, expected[found].open_time, expected[found].end_time, key);

      // records leave in end order
      for (int i = 0; i < found; i++)
        if (!expected[i].received && !expected[i].dropped && !expected[i].optional &&
            expected[i].end_time < expected[found].end_time - order_window) begin
          if (allow_drops) begin
            expected[i].dropped = 1;
            records_dropped++;
          end
          else begin
            fail($sformatf("%s arrived before %s, which ended %0t earlier", what, key_text(expected[i].key),
                           expected[found].end_time - expected[i].end_time));
            expected[i].dropped = 1;
          end
        end
    endfunction

    // records still owed at the end of a drained run
    function int outstanding();
      int n = 0;
      foreach (expected[i])
        if (!expected[i].received && !expected[i].dropped && !expected[i].optional)
          n++;
      return n;
    endfunction

    function void settle_drops();
      foreach (expected[i])
        if (!expected[i].received && !expected[i].dropped && !expected[i].optional) begin
          if (!allow_drops)
            fail($sformatf("record %s end %0d never exported", key_text(expected[i].key), expected[i].end_code));
          expected[i].dropped = 1;
          records_dropped++;
        end
      if (records_dropped > 0)
        events[5] = 1;
    endfunction

    // exchanges the sweep must have retired by now
    function int overdue(realtime now);
      int n = 0;
      if (timeout == 0 || tick == 0 || !sweep_enable)
        return 0;
      foreach (open_table[k])
        if (now > open_table[k].last_time + (real'(timeout) + 2.0) * real'(tick) * core_period + export_latency) begin
          if (check_timeout_window)
            fail($sformatf("exchange %s not timed out, last frame at %0t", key_text(k), open_table[k].last_time));
          n++;
        end
      return n;
    endfunction

    function bit [31:0] core_reg(bit [15:0] addr);
      case (addr)
        REG_ID:           return ID_VALUE;
        REG_CTRL:         return {31'd0, sweep_enable};
        REG_EVENT:        return {20'd0, link_irqs(), 2'd0, events};
        REG_IRQ_ENABLE:   return {20'd0, irq_enable[11:8], 2'd0, irq_enable[5:0]};
        REG_TICK:         return {8'd0, tick};
        REG_TIMEOUT:      return {25'd0, timeout};
        REG_RETIRED:      return retired;
        REG_UNTRACKED:    return untracked;
        REG_OPENED:       return opened;
        REG_CLOSED:       return closed;
        REG_ABORTED:      return aborted;
        REG_TIMED_OUT:    return timed_out;
        REG_LOST_FRAMES:  return lost_frames;
        REG_OUT_OF_ORDER: return out_of_order;
        REG_ERRORED:      return errored;
        default:          return 0;
      endcase
    endfunction

    function bit [3:0] link_irqs();
      bit [3:0] v;
      for (int l = 0; l < 4; l++)
        v[l] = (link_event[l] & link_event_enable[l]) != 0;
      return v;
    endfunction

    function bit irq();
      return ({link_irqs(), 2'd0, events} & {irq_enable[11:8], 2'd0, irq_enable[5:0]}) != 0;
    endfunction

    function bit [31:0] link_reg(int l, int word);
      if (word >= 8'h10 && word < 8'h10 + 16 * FILTERS) begin
        int f = (word - 8'h10) / 16;
        int w = (word - 8'h10) % 16;
        if (w < 6)
          return filter_value[l][f][w];
        if (w >= 8 && w < 14)
          return filter_mask[l][f][w - 8];
        return 0;
      end
      case (word)
        LREG_CTRL:         return {32'(filter_enable[l]) << 8} | {31'd0, link_enable[l]};
        LREG_STATUS:       return 0;
        LREG_EVENT:        return {27'd0, link_event[l]};
        LREG_EVENT_ENABLE: return {27'd0, link_event_enable[l]};
        LREG_FRAMES:       return link_frames[l];
        LREG_QUEUED:       return link_queued[l];
        LREG_FILTERED:     return link_filtered[l];
        LREG_CRC_ERRORS:   return link_crc_errors[l];
        LREG_DELIM_ERRORS: return link_delim_errors[l];
        LREG_QUEUE_DROPS:  return link_queue_drops[l];
        LREG_WORD_ERRORS:  return link_word_errors[l];
        default:           return 0;
      endcase
    endfunction

    // a completed register write, as the design must apply it
    function void reg_write(bit [15:0] addr, bit [31:0] data);
      if (addr >= 16'h1000 && addr < 16'h2000) begin
        int l = (addr - 16'h1000) / 16'h400;
        int word = ((addr - 16'h1000) % 16'h400) / 4;
        if (word >= 8'h10 && word < 8'h10 + 16 * FILTERS) begin
          int f = (word - 8'h10) / 16;
          int w = (word - 8'h10) % 16;
          if (w < 6)
            filter_value[l][f][w] = data;
          else if (w >= 8 && w < 14)
            filter_mask[l][f][w - 8] = data;
          return;
        end
        case (word)
          LREG_CTRL: begin
            link_enable[l] = data[0];
            filter_enable[l] = data[8 +: FILTERS];
          end
          LREG_EVENT:        link_event[l] &= ~data[4:0];
          LREG_EVENT_ENABLE: link_event_enable[l] = data[4:0];
          default: ;
        endcase
        return;
      end
      case (addr)
        REG_CTRL:       sweep_enable = data[0];
        REG_EVENT:      events &= ~data[5:0];
        REG_IRQ_ENABLE: irq_enable = {data[11:8], 2'd0, data[5:0]};
        REG_TICK:       tick = data[23:0];
        REG_TIMEOUT:    timeout = data[6:0];
        default: ;
      endcase
    endfunction

  endclass

endpackage
