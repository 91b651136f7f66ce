`timescale 1ns/1ps

module bxtr_tb;

  import bxtr_ref_pkg::*;
  import bxtr_tb_pkg::*;

  // clocks
  realtime period_ns = 8.333;
  localparam realtime WCLK_NS = 18.823;
  localparam realtime HCLK_NS = 20.0;

  logic clk_core = 0;
  logic rx_wclk = 0;
  logic hclk = 0;
  logic rst_n = 1;
  logic rx_rst_n = 1;
  logic hresetn = 1;

  // the half period is rounded to the time precision here, so that the model counts the same cycles
  realtime core_half_ns;

  function automatic void set_core_period(realtime period);
    core_half_ns = $floor(period * 500.0 + 0.5) / 1000.0;
  endfunction

  // +period_ns is the first clock of the level under test, which for a partition is clk_port at
  // twice the clk_core period, so a period above 12 ns is taken as clk_port
  function automatic void read_period();
    void'($value$plusargs("period_ns=%f", period_ns));
    if (period_ns > 12.0)
      period_ns = period_ns / 2.0;
  endfunction

  initial begin
    read_period();
    set_core_period(period_ns);
    #3.1;
    forever begin
      clk_core = 1;
      #(core_half_ns);
      clk_core = 0;
      #(core_half_ns);
    end
  end

  // the front end may stop its word clock, which then stays low
  bit rx_clock_on = 1;

  initial begin
    #7.7;
    forever begin
      rx_wclk = 1;
      #(WCLK_NS / 2.0);
      rx_wclk = 0;
      #(WCLK_NS / 2.0);
      wait (rx_clock_on);
    end
  end

  initial begin
    #1.3;
    forever begin
      hclk = 1;
      #(HCLK_NS / 2.0);
      hclk = 0;
      #(HCLK_NS / 2.0);
    end
  end

  // design
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  logic        irq;
  logic [3:0]       ln_valid;
  logic [3:0]       ln_err;
  logic [3:0][3:0]  ln_k;
  logic [3:0][31:0] ln_data;
  logic        exp_clk;
  logic        exp_valid;
  logic        exp_first;
  logic        exp_last;
  logic [63:0] exp_data;
  logic        exp_ready;
  logic [15:0] scan_out;

  bxtr_top dut (
    .clk_core  (clk_core),
    .rx_wclk   (rx_wclk),
    .hclk      (hclk),
    .rst_n     (rst_n),
    .rx_rst_n  (rx_rst_n),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hready    (hreadyout),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata),
    .irq       (irq),
    .ln0_valid (ln_valid[0]),
    .ln0_err   (ln_err[0]),
    .ln0_k     (ln_k[0]),
    .ln0_data  (ln_data[0]),
    .ln1_valid (ln_valid[1]),
    .ln1_err   (ln_err[1]),
    .ln1_k     (ln_k[1]),
    .ln1_data  (ln_data[1]),
    .ln2_valid (ln_valid[2]),
    .ln2_err   (ln_err[2]),
    .ln2_k     (ln_k[2]),
    .ln2_data  (ln_data[2]),
    .ln3_valid (ln_valid[3]),
    .ln3_err   (ln_err[3]),
    .ln3_k     (ln_k[3]),
    .ln3_data  (ln_data[3]),
    .exp_clk   (exp_clk),
    .exp_valid (exp_valid),
    .exp_first (exp_first),
    .exp_last  (exp_last),
    .exp_data  (exp_data),
    .exp_ready (exp_ready),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  bxtr_word_driver u_driver (
    .rx_wclk (rx_wclk),
    .valid   (ln_valid),
    .err     (ln_err),
    .k       (ln_k),
    .data    (ln_data)
  );

  bxtr_export_monitor u_export (
    .exp_clk   (exp_clk),
    .rst_n     (rst_n),
    .exp_valid (exp_valid),
    .exp_first (exp_first),
    .exp_last  (exp_last),
    .exp_data  (exp_data),
    .exp_ready (exp_ready)
  );

  bxtr_ahb_master u_ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (hsel),
    .haddr     (haddr),
    .htrans    (htrans),
    .hwrite    (hwrite),
    .hsize     (hsize),
    .hwdata    (hwdata),
    .hreadyout (hreadyout),
    .hresp     (hresp),
    .hrdata    (hrdata)
  );

  // bench state
  bxtr_ref_model model;
  wire_frame_t   frame_info [$];
  int            frame_words [$];
  longint        exchange_eof [xkey_t];
  int            errors = 0;
  int            checks = 0;
  string         test_name = "basic";
  int            seed = 1;
  bit            feeding = 1;
  int            maybe_frames [4];
  int            maybe_delims [4];
  int            maybe_served;
  int            next_ox = 16'h0100;
  longint        core_release_cycle = 0;
  longint        rx_release_cycle = 0;
  bit            verbose = 0;

  function void fail(string text);
    errors++;
    $display("BENCH FAIL %0t %s: %s", $realtime, test_name, text);
  endfunction

  function void expect_equal(string what, longint got, longint want);
    checks++;
    if (got != want)
      fail($sformatf("%s is %0d (%08h), expected %0d (%08h)", what, got, got, want, want));
  endfunction

  // frame sending
  function automatic int pair_of(int link);
    return link / 2;
  endfunction

  // frames of one exchange on two links keep a clear wire order
  function automatic void send(frame_spec_t s, int idles = 6, int min_gap = 5);
    word_t words [$];
    wire_frame_t info;
    build_frame(s, frame_info.size(), words, info);
    send_words(words, info, idles, min_gap);
  endfunction

  // the words of one frame, from its SOF to its EOF
  function automatic void send_words(word_t words [$], wire_frame_t info, int idles = 6, int min_gap = 5);
    xkey_t key = bxtr_ref_model::key_of(info.link, info.header);
    longint eof_cycle = u_driver.free_cycle(info.link) + words.size();
    foreach (words[i]) begin
      words[i].tag = frame_info.size();
      words[i].last = (i == words.size() - 1);
    end
    if (exchange_eof.exists(key) && eof_cycle < exchange_eof[key] + min_gap) begin
      u_driver.push_idles(info.link, int'(exchange_eof[key] + min_gap - eof_cycle));
      eof_cycle = exchange_eof[key] + min_gap;
    end
    exchange_eof[key] = eof_cycle;
    frame_info.push_back(info);
    frame_words.push_back(words.size());
    u_driver.push(info.link, words);
    u_driver.push_idles(info.link, idles);
  endfunction

  // the EOF notices reach the model in wire order, late enough to know every reset that could cut them
  localparam realtime DELIM_LATENCY = 10 * 2 * 8.333;
  localparam realtime FEED_DELAY = 260.0;

  typedef struct {
    realtime fall;
    realtime rise;
    bit      core;
  } reset_event_t;

  typedef struct {
    int      tag;
    realtime eof_time;
    realtime sof_time;
    bit      cut;
  } notice_t;

  reset_event_t reset_events [$];
  notice_t      notices [$];

  initial begin
    forever begin
      @(posedge rx_wclk);
      #0.2;
      while (u_driver.done_tags.size() > 0) begin
        automatic notice_t n;
        automatic int tag = u_driver.done_tags.pop_front();
        automatic realtime t = u_driver.done_times.pop_front() + WCLK_NS;
        n.cut = tag < 0;
        n.tag = n.cut ? -tag - 2 : tag;
        n.eof_time = n.cut ? 1.0e12 : t;
        n.sof_time = n.cut ? t : t - real'(frame_words[n.tag] - 1) * WCLK_NS;
        notices.push_back(n);
      end
      while (notices.size() > 0 && (notices[0].cut ? notices[0].sof_time : notices[0].eof_time) < $realtime - FEED_DELAY) begin
        automatic notice_t n = notices.pop_front();
        automatic wire_frame_t f = frame_info[n.tag];
        f.eof_time = n.cut ? $realtime : n.eof_time;
        if (feeding)
          classify_and_feed(f, n.sof_time, n.cut ? 1.0e12 : n.eof_time);
      end
    end
  end

  function automatic void classify_and_feed(wire_frame_t f, realtime sof_time, realtime eof_time);
    bit maybe = 0;
    if (model == null)
      return;
    if (verbose)
      $display("bench: %0t frame link %0d %s kind %0d dir %0d seq %02h cnt %0d length %0d%s", f.eof_time, f.link,
               key_text(bxtr_ref_model::key_of(f.link, f.header)), model.kind_of(f), f.header[2][23],
               f.header[3][31:24], f.header[3][15:0], f.length, f.abandoned ? " abandoned" : "");
    foreach (reset_events[i]) begin
      realtime fall = reset_events[i].fall;
      realtime rise = reset_events[i].rise;
      if (sof_time > rise)
        continue;
      if (reset_events[i].core)
        return;
      if (fall > eof_time + DELIM_LATENCY)
        continue;
      if (sof_time >= fall)
        return;
      if (fall < eof_time && fall > sof_time + DELIM_LATENCY) begin
        f.abandoned = 1;
        f.err_words = 0;
        model.frame(f);
        return;
      end
      maybe = 1;
    end
    if (eof_time > 1.0e11 && !maybe)
      return;
    if (maybe) begin
      if (!f.uncertain)
        fail($sformatf("bench: frame on link %0d straddles a reset and is not marked uncertain", f.link));
      maybe_frames[f.link]++;
      maybe_delims[f.link]++;
      maybe_served++;
      note_maybe(f);
      return;
    end
    model.frame(f);
  endfunction

  // a single-frame exchange that may or may not have been seen
  function automatic void note_maybe(wire_frame_t f);
    record_t r;
    bit [2:0] kind = model.kind_of(f);
    xkey_t key = bxtr_ref_model::key_of(f.link, f.header);
    if (kind != KIND_ABTS && !(kind == KIND_END && f.header[2][20]))
      return;
    r.key = key;
    r.end_code = (kind == KIND_ABTS) ? END_ABORT : END_CLOSE;
    r.end_time = f.eof_time;
    r.first_time = f.eof_time;
    r.open_time = f.eof_time;
    r.frames = 1;
    r.words = f.length;
    r.lost = 0;
    r.ooo = 0;
    r.errored = 0;
    r.sequences = 1;
    r.optional = 1;
    r.received = 0;
    r.dropped = 0;
    model.expected.push_back(r);
  endfunction

  // export records to the scoreboard
  export_record_t last_record;

  function automatic void take_records();
    while (u_export.records.size() > 0) begin
      automatic export_record_t r = u_export.records.pop_front();
      last_record = r;
      if (verbose)
        $display("bench: %0t record %016h %016h %016h %016h", r.at, r.beat[0], r.beat[1], r.beat[2], r.beat[3]);
      if (model != null)
        model.record(r.beat, r.at);
    end
  endfunction

  initial begin
    forever begin
      @(posedge exp_clk);
      #0.1;
      take_records();
    end
  end

  // registers
  task automatic reg_read(input bit [15:0] addr, output bit [31:0] data, input bit [2:0] size = 3'd2, input bit want_error = 0);
    bit error;
    bit aborted;
    u_ahb.transfer(0, addr, size, 0, data, error, aborted);
    checks++;
    if (aborted)
      fail($sformatf("read of %04h cut by hresetn", addr));
    else if (error != want_error)
      fail($sformatf("read of %04h size %0d gave %s", addr, size, error ? "ERROR" : "OKAY"));
  endtask

  task automatic reg_write(input bit [15:0] addr, input bit [31:0] data, input bit [2:0] size = 3'd2, input bit want_error = 0);
    bit [31:0] unused;
    bit error;
    bit aborted;
    u_ahb.transfer(1, addr, size, data, unused, error, aborted);
    checks++;
    if (aborted)
      fail($sformatf("write of %04h cut by hresetn", addr));
    else if (error != want_error)
      fail($sformatf("write of %04h size %0d gave %s", addr, size, error ? "ERROR" : "OKAY"));
    if (!error && !aborted && size == 3'd2 && model != null)
      model.reg_write(addr, data);
  endtask

  task automatic reg_expect(input bit [15:0] addr, input bit [31:0] want, input string name);
    bit [31:0] data;
    reg_read(addr, data);
    expect_equal($sformatf("%s (%04h)", name, addr), data, want);
  endtask

  task automatic read_counter(input bit [15:0] addr, output bit [31:0] data);
    reg_read(addr, data);
  endtask

  task automatic wait_init_done(input realtime limit = 40000.0);
    bit [31:0] status;
    realtime start = $realtime;
    bit error;
    bit aborted;
    // ERROR is the answer while the core is still in reset
    do begin
      u_ahb.transfer(0, REG_STATUS, 3'd2, 0, status, error, aborted);
      if (error || aborted)
        status = 0;
      if ($realtime - start > limit) begin
        fail("STATUS.INIT_DONE never rises");
        return;
      end
    end while (!status[0]);
  endtask

  // reset pins; each assertion is logged for the frame classification
  task automatic assert_resets(input bit core, input bit rx, input bit host);
    reset_event_t e;
    if (core || rx) begin
      e.fall = $realtime;
      e.rise = 1.0e12;
      e.core = core;
      reset_events.push_back(e);
    end
    if (core)
      rst_n = 0;
    if (rx)
      rx_rst_n = 0;
    if (host)
      hresetn = 0;
    if (core && model != null) begin
      take_records();
      model.core_reset(0.0);
    end
  endtask

  function automatic void release_resets(input bit core, input bit rx, input bit host);
    if (core)
      core_release_cycle = u_driver.cycle;
    if (rx)
      rx_release_cycle = u_driver.cycle;
    if (core) begin
      rst_n = 1;
      $asserton;
      if (model != null)
        model.stamp_base = $realtime;
    end
    if (rx)
      rx_rst_n = 1;
    if ((core || rx) && (rst_n && rx_rst_n))
      foreach (reset_events[i])
        if (reset_events[i].rise > 1.0e11)
          reset_events[i].rise = $realtime;
    if (host)
      hresetn = 1;
  endfunction

  // stop every link at once; a frame cut off no longer holds back later frames of its exchange
  function automatic void flush_words();
    for (int l = 0; l < 4; l++)
      u_driver.flush(l);
    foreach (exchange_eof[key])
      if (exchange_eof[key] > u_driver.cycle)
        exchange_eof[key] = u_driver.cycle;
  endfunction

  // A frame queued on return has its SOF taken at the earliest edge that the page promises after
  // the last releases, the sixth rx_wclk edge after rst_n rises and the third after rx_rst_n rises.
  // The driver presents a word in the cycle after the edge that takes it from its queue.
  task automatic wait_first_word();
    longint first = (core_release_cycle + 6 > rx_release_cycle + 3) ? core_release_cycle + 6 : rx_release_cycle + 3;
    if (u_driver.cycle > first - 2)
      fail("bench: the earliest word after a release has already passed");
    while (u_driver.cycle < first - 2)
      @(posedge rx_wclk);
    #1.0;
    if (u_driver.busy())
      fail("bench: words are still queued ahead of the first frame after a release");
  endtask

  task automatic reset_all(input int core_cycles = 20);
    assert_resets(1, 1, 1);
    repeat (core_cycles) @(posedge clk_core);
    #1.1;
    release_resets(1, 0, 0);
    @(posedge rx_wclk);
    #2.3;
    release_resets(0, 1, 0);
    @(posedge hclk);
    #3.7;
    release_resets(0, 0, 1);
  endtask

  // counts that uncertain frames may or may not have reached
  task automatic resync_counters();
    bit [31:0] data;
    bit [31:0] last;
    int stable = 0;
    wait_words_sent();
    repeat (40) @(posedge rx_wclk);
    read_counter(REG_RETIRED, last);
    while (stable < 3) begin
      repeat (200) @(posedge clk_core);
      read_counter(REG_RETIRED, data);
      stable = (data == last) ? stable + 1 : 0;
      last = data;
    end
    resync_one("RETIRED", REG_RETIRED, model.retired, maybe_served);
    resync_one("OPENED", REG_OPENED, model.opened, maybe_served);
    resync_one("CLOSED", REG_CLOSED, model.closed, maybe_served);
    for (int l = 0; l < 4; l++) begin
      resync_one($sformatf("link %0d FRAMES", l), link_addr(l, LREG_FRAMES), model.link_frames[l], maybe_frames[l]);
      resync_one($sformatf("link %0d QUEUED", l), link_addr(l, LREG_QUEUED), model.link_queued[l], maybe_frames[l]);
      resync_one($sformatf("link %0d DELIM_ERRORS", l), link_addr(l, LREG_DELIM_ERRORS), model.link_delim_errors[l],
                 maybe_delims[l]);
      if (maybe_delims[l] > 0) begin
        reg_read(link_addr(l, LREG_EVENT), data);
        model.link_event[l][1] = data[1];
      end
      maybe_frames[l] = 0;
      maybe_delims[l] = 0;
    end
    maybe_served = 0;
    repeat (400) @(posedge clk_core);
  endtask

  task automatic resync_one(input string name, input bit [15:0] addr, inout bit [31:0] value, input int spread);
    bit [31:0] data;
    reg_read(addr, data);
    checks++;
    if (data < value || data > value + spread)
      fail($sformatf("%s is %0d, expected %0d to %0d", name, data, value, value + spread));
    value = data;
  endtask

  // wait until every frame has been served and every record has left
  task automatic drain(input realtime limit = 200000.0);
    bit [31:0] retired;
    realtime start = $realtime;
    realtime last_change;
    int seen;
    while (u_driver.busy())
      @(posedge rx_wclk);
    repeat (40) @(posedge rx_wclk);
    do begin
      read_counter(REG_RETIRED, retired);
      if ($realtime - start > limit) begin
        fail($sformatf("drain: RETIRED stays at %0d, model %0d", retired, model.retired));
        return;
      end
    end while (retired != model.retired);
    last_change = $realtime;
    seen = u_export.records_seen;
    while (model.outstanding() > 0 && $realtime - last_change < 5000.0) begin
      repeat (8) @(posedge clk_core);
      if (u_export.records_seen != seen) begin
        seen = u_export.records_seen;
        last_change = $realtime;
      end
    end
    repeat (40) @(posedge clk_core);
    model.settle_drops();
  endtask

  // every register against the model
  task automatic check_registers(input bit drained = 1);
    bit [31:0] data;
    bit [31:0] want;
    bit [15:0] core_regs [] = '{REG_ID, REG_CTRL, REG_IRQ_ENABLE, REG_TICK, REG_TIMEOUT, REG_RETIRED, REG_UNTRACKED,
                                  REG_OPENED, REG_CLOSED, REG_ABORTED, REG_TIMED_OUT, REG_LOST_FRAMES,
                                  REG_OUT_OF_ORDER, REG_ERRORED};
    foreach (core_regs[i])
      reg_expect(core_regs[i], model.core_reg(core_regs[i]), "register");
    reg_expect(REG_EXPORTED, u_export.records_seen, "EXPORTED");
    reg_expect(REG_EXPORT_DROPS, model.records_dropped, "EXPORT_DROPS");
    for (int l = 0; l < 4; l++)
      for (int w = 0; w <= LREG_WORD_ERRORS; w++)
        if (w != LREG_STATUS || drained)
          reg_expect(link_addr(l, w), model.link_reg(l, w), $sformatf("link %0d word %02h", l, w));
    reg_expect(REG_EVENT, model.core_reg(REG_EVENT), "EVENT");
    reg_read(REG_STATUS, data);
    want = {6'd0, 10'(model.open_table.num()), 8'd0, 6'd0, 1'b0, 1'b1};
    if (drained)
      expect_equal("STATUS", data, want);
    else
      expect_equal("STATUS.OPEN and INIT_DONE", {data[25:16], data[0]}, {want[25:16], want[0]});
    repeat (6) @(posedge hclk);
    expect_equal("irq", irq, model.irq());
  endtask

  task automatic check_wait_cycles();
    bit [31:0] wait_a;
    bit [31:0] wait_b;
    bit [31:0] retired;
    read_counter(REG_WAIT_CYCLES, wait_a);
    read_counter(REG_RETIRED, retired);
    repeat (50) @(posedge clk_core);
    read_counter(REG_WAIT_CYCLES, wait_b);
    expect_equal("WAIT_CYCLES while idle", wait_b, wait_a);
    checks++;
    if (wait_a < retired)
      fail($sformatf("WAIT_CYCLES %0d below RETIRED %0d", wait_a, retired));
  endtask

  // exchanges
  typedef struct {
    int        pair;
    int        orig_link;
    bit [23:0] orig_id;
    bit [23:0] resp_id;
    bit [15:0] ox_id;
  } exchange_t;

  function automatic exchange_t new_exchange(int pair, bit swap = 0);
    exchange_t x;
    x.pair = pair;
    x.orig_link = pair * 2 + (swap ? 1 : 0);
    x.orig_id = 24'h010000 | 24'($urandom_range(16'hFFFF));
    x.resp_id = 24'h020000 | 24'($urandom_range(16'hFFFF));
    x.ox_id = 16'(next_ox);
    next_ox++;
    return x;
  endfunction

  function automatic frame_spec_t spec_of(exchange_t x, bit dir, bit [7:0] seq_id, bit [15:0] seq_cnt,
                                          bit [23:0] f_ctl = 0, int payload = 0);
    frame_spec_t s = default_spec();
    s.link = dir ? (x.orig_link ^ 1) : x.orig_link;
    s.orig_id = x.orig_id;
    s.resp_id = x.resp_id;
    s.ox_id = x.ox_id;
    s.rx_id = dir ? 16'h0100 + x.ox_id : 16'hFFFF;
    s.dir = dir;
    s.seq_id = seq_id;
    s.seq_cnt = seq_cnt;
    s.f_ctl = f_ctl | (dir ? F_SEQ_CTX : 24'h0);
    s.payload = payload;
    s.parameter_word = $urandom();
    return s;
  endfunction

  // a command, data and a closing response
  function automatic void send_dialogue(exchange_t x, int data_frames = 2);
    send(spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 8));
    for (int i = 0; i < data_frames; i++)
      send(spec_of(x, 1, 8'h02, 16'(i), (i == data_frames - 1) ? F_END_SEQ : 24'h0, 16));
    send(spec_of(x, 1, 8'h03, 16'd0, F_LAST_SEQ | F_END_SEQ, 6));
  endfunction

  function automatic void send_single(exchange_t x, bit dir = 0, int idles = 6);
    send(spec_of(x, dir, 8'h01, 16'd0, F_FIRST_SEQ | F_LAST_SEQ | F_END_SEQ, 0), idles);
  endfunction

  // an OX_ID with a given hash for fixed IDs
  function automatic bit [15:0] ox_with_hash(bit [23:0] orig_id, bit [23:0] resp_id, bit [7:0] hash, int skip = 0);
    for (int ox = 0; ox < 65536; ox++)
      if (hash_of(orig_id, resp_id, 16'(ox)) == hash) begin
        if (skip == 0)
          return 16'(ox);
        skip--;
      end
    return 0;
  endfunction

  task automatic wait_words_sent();
    while (u_driver.busy())
      @(posedge rx_wclk);
  endtask

  `include "bxtr_tb_tests.svh"

  // watchdog
  initial begin
    automatic realtime limit_us = 1200.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $finish;
  end

  initial begin
    // the design starts in any state, so its assertions wait for a reset
    $assertoff;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    read_period();
    set_core_period(period_ns);
    u_export.core_period = 2.0 * core_half_ns;
    model = new(2.0 * core_half_ns);
    $display("bench: test %s seed %0d clk_core %0.3f ns", test_name, seed, period_ns);
    // Run the clocks with rst_n high first, so that the partitions' reset synchronizers
    // hold 1 and the first reset reaches their asynchronous clears as a falling edge.
    if (test_name != "reset")
      repeat (16) @(posedge clk_core);
    #0.5;
    if (test_name != "reset")
      reset_all();
    run_test();
    errors += model.errors + u_export.errors + u_ahb.errors;
    $display("bench: %0d checks, %0d frames, %0d records, %0d errors", checks, frame_info.size(),
             u_export.records_seen, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
