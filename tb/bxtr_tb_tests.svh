  // register map, reset values, sizes and unused addresses
  task automatic test_registers();
    bit [31:0] data;
    bit [15:0] unused [] = '{16'h001C, 16'h0050, 16'h0100, 16'h0FFC, 16'h2000, 16'h2400, 16'h7FF0, 16'hFFFC,
                             16'h11C0, 16'h1DE8, 16'h102C, 16'h103C, 16'h1058, 16'h107C, 16'h1138, 16'h13FC, 16'h1400 + 16'h03C};
    bit [15:0] read_only [] = '{REG_ID, REG_STATUS, REG_RETIRED, REG_WAIT_CYCLES, REG_OPENED, REG_ERRORED,
                                link_addr(1, LREG_STATUS), link_addr(2, LREG_FRAMES), link_addr(3, LREG_WORD_ERRORS)};
    bit [2:0] sizes [] = '{3'd0, 3'd1, 3'd3};

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 32'h1, "CTRL reset");
    reg_expect(REG_EVENT, 32'h0, "EVENT reset");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset");
    reg_expect(REG_TICK, 32'd120000, "TICK reset");
    reg_expect(REG_TIMEOUT, 32'd100, "TIMEOUT reset");
    for (int l = 0; l < 4; l++) begin
      reg_expect(link_addr(l, LREG_CTRL), 32'h1, "LINK_CTRL reset");
      reg_expect(link_addr(l, LREG_EVENT_ENABLE), 32'h0, "LINK_EVENT_ENABLE reset");
      for (int f = 0; f < FILTERS; f++)
        for (int w = 0; w < 6; w++) begin
          reg_expect(link_addr(l, 8'h10 + 16 * f + w), 32'h0, "FILTER_VALUE reset");
          reg_expect(link_addr(l, 8'h18 + 16 * f + w), 32'h0, "FILTER_MASK reset");
        end
    end

    // writable fields
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 32'h0, "CTRL");
    reg_write(REG_CTRL, 32'hFFFF_FFFF);
    reg_expect(REG_CTRL, 32'h1, "CTRL");
    reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_0F3F, "IRQ_ENABLE");
    reg_write(REG_IRQ_ENABLE, 32'h0);
    reg_write(REG_TICK, 32'hA5A5_A5A5);
    reg_expect(REG_TICK, 32'h00A5_A5A5, "TICK");
    reg_write(REG_TIMEOUT, 32'hFFFF_FFD5);
    reg_expect(REG_TIMEOUT, 32'h55, "TIMEOUT");
    for (int l = 0; l < 4; l++) begin
      reg_write(link_addr(l, LREG_CTRL), 32'hFFFF_FFFF);
      reg_expect(link_addr(l, LREG_CTRL), 32'h0000_3F01, "LINK_CTRL");
      reg_write(link_addr(l, LREG_CTRL), 32'h1);
      reg_write(link_addr(l, LREG_EVENT_ENABLE), 32'hFFFF_FFFF);
      reg_expect(link_addr(l, LREG_EVENT_ENABLE), 32'h1F, "LINK_EVENT_ENABLE");
      reg_write(link_addr(l, LREG_EVENT_ENABLE), 32'h0);
      for (int f = 0; f < FILTERS; f++)
        for (int w = 0; w < 6; w++) begin
          reg_write(link_addr(l, 8'h10 + 16 * f + w), $urandom());
          reg_write(link_addr(l, 8'h18 + 16 * f + w), $urandom());
        end
    end
    for (int l = 0; l < 4; l++)
      for (int f = 0; f < FILTERS; f++)
        for (int w = 0; w < 6; w++) begin
          reg_expect(link_addr(l, 8'h10 + 16 * f + w), model.link_reg(l, 8'h10 + 16 * f + w), "FILTER_VALUE");
          reg_expect(link_addr(l, 8'h18 + 16 * f + w), model.link_reg(l, 8'h18 + 16 * f + w), "FILTER_MASK");
        end

    // unused addresses read 0 and take no write
    foreach (unused[i]) begin
      reg_write(unused[i], 32'hFFFF_FFFF);
      reg_expect(unused[i], 32'h0, "unused address");
    end
    foreach (read_only[i]) begin
      bit [31:0] old_value;
      reg_read(read_only[i], old_value);
      reg_write(read_only[i], ~old_value);
      if (read_only[i] != REG_WAIT_CYCLES && read_only[i] != REG_STATUS)
        reg_expect(read_only[i], old_value, "read-only register after a write");
    end

    // sizes other than a word end in ERROR and do nothing
    foreach (sizes[i]) begin
      reg_read(REG_ID, data, sizes[i], 1);
      reg_read(link_addr(0, LREG_CTRL), data, sizes[i], 1);
      reg_write(REG_TICK, 32'h0000_0001, sizes[i], 1);
      reg_write(REG_TIMEOUT, 32'h0000_0001, sizes[i], 1);
      reg_write(REG_IRQ_ENABLE, 32'hFFFF_FFFF, sizes[i], 1);
      reg_write(link_addr(2, LREG_CTRL), 32'h0, sizes[i], 1);
      reg_write(link_addr(3, 8'h10), 32'h1234_5678, sizes[i], 1);
      reg_write(16'h001C, 32'h1, sizes[i], 1);
    end
    reg_expect(REG_TICK, 32'h00A5_A5A5, "TICK after ERROR writes");
    reg_expect(REG_TIMEOUT, 32'h55, "TIMEOUT after ERROR writes");
    reg_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after ERROR writes");
    reg_expect(link_addr(2, LREG_CTRL), 32'h1, "LINK_CTRL after ERROR writes");
    reg_expect(link_addr(3, 8'h10), model.link_reg(3, 8'h10), "FILTER_VALUE after ERROR writes");
    reg_write(REG_TICK, 32'd120000);
    reg_write(REG_TIMEOUT, 32'd100);
  endtask

  // event bits, their clear and irq
  task automatic test_events();
    bit [31:0] data;
    reg_read(REG_EVENT, data);
    expect_equal("EVENT", data, model.core_reg(REG_EVENT));
    for (int b = 0; b < 6; b++)
      if (model.events[b]) begin
        reg_write(REG_IRQ_ENABLE, 32'h1 << b);
        repeat (8) @(posedge hclk);
        expect_equal($sformatf("irq with EVENT bit %0d enabled", b), irq, 1);
        reg_write(REG_EVENT, 32'h1 << b);
        reg_expect(REG_EVENT, model.core_reg(REG_EVENT), "EVENT after W1C");
        repeat (8) @(posedge hclk);
        expect_equal($sformatf("irq after EVENT bit %0d cleared", b), irq, model.irq());
      end
    reg_write(REG_IRQ_ENABLE, 32'h0);
    for (int l = 0; l < 4; l++) begin
      reg_expect(link_addr(l, LREG_EVENT), model.link_reg(l, LREG_EVENT), "LINK_EVENT");
      if (model.link_event[l] != 0) begin
        reg_write(link_addr(l, LREG_EVENT_ENABLE), {27'd0, model.link_event[l]});
        reg_expect(REG_EVENT, model.core_reg(REG_EVENT), "EVENT.LINK");
        reg_write(REG_IRQ_ENABLE, 32'h100 << l);
        repeat (8) @(posedge hclk);
        expect_equal($sformatf("irq from link %0d", l), irq, 1);
        reg_write(link_addr(l, LREG_EVENT), 32'h1F);
        reg_expect(link_addr(l, LREG_EVENT), 32'h0, "LINK_EVENT after W1C");
        reg_expect(REG_EVENT, model.core_reg(REG_EVENT), "EVENT.LINK after W1C");
        repeat (8) @(posedge hclk);
        expect_equal($sformatf("irq from link %0d after clear", l), irq, model.irq());
        reg_write(REG_IRQ_ENABLE, 32'h0);
        reg_write(link_addr(l, LREG_EVENT_ENABLE), 32'h0);
      end
    end
  endtask

  // A frame typed in word by word, with the CRC word that the Fibre Channel rules give for it
  // (inverted remainder 0x6DE3F007, sent low byte first). It opens its exchange and ends its
  // sequence, so the next frame of the originator starts a second sequence.
  task automatic test_crc_example();
    bit [31:0] body [$] = '{32'h0601_0203, 32'h0004_0506, 32'h0829_0000, 32'h0100_0000, 32'h1234_FFFF,
                            32'h0000_0000, 32'h0000_0000, 32'h07F0_E36D};
    bit [31:0] covered [$] = body[0:6];
    word_t words [$];
    wire_frame_t info;
    exchange_t x;
    bit [31:0] data;
    bit [7:0] home;

    expect_equal("model CRC word of the example", frame_crc(covered), 32'h07F0_E36D);
    words.push_back(ordered_set(24'hB5_5555));
    foreach (body[i])
      words.push_back(data_word(body[i]));
    words.push_back(ordered_set(24'h95_D5D5));
    info.link = 0;
    for (int i = 0; i < 6; i++)
      info.header[i] = body[i];
    info.length = body.size();
    info.eof = EOF_N;
    info.err = 0;
    info.err_words = 0;
    info.crc_ok = crc_good(body);
    info.abandoned = 0;
    info.uncertain = 0;
    info.eof_time = 0;

    // the table is empty, so the exchange takes its home entry
    x.pair = 0;
    x.orig_link = 0;
    x.orig_id = 24'h040506;
    x.resp_id = 24'h010203;
    x.ox_id = 16'h1234;
    home = hash_of(x.orig_id, x.resp_id, x.ox_id);
    model.known_entry[key_of_exchange(x)] = home;
    send_words(words, info);
    wait_retired();

    reg_expect(link_addr(0, LREG_FRAMES), 1, "link 0 FRAMES after the example");
    reg_expect(link_addr(0, LREG_QUEUED), 1, "link 0 QUEUED after the example");
    reg_expect(link_addr(0, LREG_CRC_ERRORS), 0, "link 0 CRC_ERRORS after the example");
    reg_expect(link_addr(0, LREG_EVENT), 0, "link 0 LINK_EVENT after the example");
    reg_expect(REG_RETIRED, 1, "RETIRED after the example");
    reg_expect(REG_OPENED, 1, "OPENED after the example");
    reg_expect(REG_CLOSED, 0, "CLOSED after the example");
    reg_expect(REG_UNTRACKED, 0, "UNTRACKED after the example");
    reg_expect(REG_ERRORED, 0, "ERRORED after the example");
    reg_read(REG_STATUS, data);
    expect_equal("STATUS.OPEN after the example", data[25:16], 1);
    expect_equal("records after the example", u_export.records_seen, 0);

    // a data frame of the same SEQ_ID, then the closing response
    send(spec_of(x, 0, 8'h01, 16'd1, 24'h0, 0));
    send(spec_of(x, 1, 8'h02, 16'd0, F_LAST_SEQ | F_END_SEQ, 0));
    drain();
    expect_equal("records after the example's close", u_export.records_seen, 1);
    expect_equal("example record beat 0", last_record.beat[0], {24'h040506, 24'h010203, 16'h1234});
    expect_equal("example record END, pair and table entry", last_record.beat[1][63:52], {2'd1, 1'b0, 9'(home)});
    expect_equal("example record FRAMES", last_record.beat[2][63:32], 3);
    expect_equal("example record WORDS", last_record.beat[2][31:0], 8 + 7 + 7);
    expect_equal("example record LOST and OUT_OF_ORDER", last_record.beat[3][63:32], 0);
    expect_equal("example record ERRORED", last_record.beat[3][15:8], 0);
    expect_equal("example record SEQUENCES", last_record.beat[3][7:0], 3);
    check_registers();
  endtask

  // run 1: traffic of every kind on all four links
  task automatic test_basic();
    exchange_t x [8];
    exchange_t chain [6];
    exchange_t late [3];
    exchange_t y;
    frame_spec_t s;
    bit [7:0] hash;

    wait_init_done();
    test_crc_example();
    test_registers();

    // dialogues on both pairs, either link as originator, and single frames; the table is
    // empty, so each exchange is placed at its home entry
    for (int i = 0; i < 8; i++) begin
      x[i] = new_exchange((i / 2) % 2, i % 2);
      for (int j = 0; j < i; j++)
        while (hash_of(x[i].orig_id, x[i].resp_id, x[i].ox_id) == hash_of(x[j].orig_id, x[j].resp_id, x[j].ox_id))
          x[i].ox_id += 16'h1000;
      model.known_entry[{x[i].pair == 1, x[i].orig_id, x[i].resp_id, x[i].ox_id}] = hash_of(x[i].orig_id, x[i].resp_id, x[i].ox_id);
    end
    for (int i = 0; i < 4; i++)
      send_dialogue(x[i], 1 + i);
    for (int i = 4; i < 8; i++)
      send_single(x[i]);
    drain();
    checks++;
    if (model.known_entry.num() != 0)
      fail($sformatf("%0d records with a known table entry never arrived", model.known_entry.num()));
    check_registers();

    // four keys on one home entry, closed from the middle of the chain
    hash = 8'h5A;
    for (int i = 0; i < 6; i++) begin
      chain[i] = new_exchange(i % 2 ? 1 : 0, 0);
      chain[i].orig_id = 24'h0C0001;
      chain[i].resp_id = 24'h0D0002;
      chain[i].ox_id = ox_with_hash(24'h0C0001, 24'h0D0002, hash, i);
      chain[i].pair = 0;
      chain[i].orig_link = i % 2;
    end
    for (int i = 0; i < 4; i++)
      send(spec_of(chain[i], 0, 8'h10, 16'd0, F_FIRST_SEQ | F_END_SEQ, 4));
    for (int i = 0; i < 4; i++)
      send(spec_of(chain[i], 1, 8'h11, 16'd0, 24'h0, 4));
    send(spec_of(chain[2], 1, 8'h11, 16'd1, F_LAST_SEQ | F_END_SEQ, 0));
    send(spec_of(chain[1], 1, 8'h11, 16'd1, F_LAST_SEQ | F_END_SEQ, 0));
    send(spec_of(chain[4], 0, 8'h10, 16'd0, F_FIRST_SEQ | F_END_SEQ, 2));
    send(spec_of(chain[3], 1, 8'h11, 16'd1, 24'h0, 0));
    send(spec_of(chain[0], 1, 8'h11, 16'd1, F_LAST_SEQ | F_END_SEQ, 0));
    send(spec_of(chain[4], 1, 8'h12, 16'd0, F_LAST_SEQ | F_END_SEQ, 0));
    send(spec_of(chain[3], 1, 8'h11, 16'd2, F_LAST_SEQ | F_END_SEQ, 0));

    // A home entry that is free again, with keys of its chain behind it, is taken by the next new
    // key of its hash after the walk, as the chain's head. Each step retires before the next.
    wait_retired();
    for (int i = 0; i < 3; i++) begin
      late[i] = new_exchange(0, 0);
      late[i].orig_id = 24'h0C0003;
      late[i].resp_id = 24'h0D0004;
      late[i].ox_id = ox_with_hash(24'h0C0003, 24'h0D0004, 8'hA5, i);
    end
    for (int i = 0; i < 2; i++) begin
      send(spec_of(late[i], 0, 8'h18, 16'd0, F_FIRST_SEQ | F_END_SEQ, 2));
      wait_retired();
    end
    send(spec_of(late[0], 1, 8'h19, 16'd0, F_LAST_SEQ | F_END_SEQ, 0));
    wait_retired();
    model.known_entry[key_of_exchange(late[2])] = 8'hA5;
    send(spec_of(late[2], 0, 8'h18, 16'd0, F_FIRST_SEQ | F_END_SEQ, 2));
    wait_retired();
    send(spec_of(late[1], 1, 8'h19, 16'd0, F_LAST_SEQ | F_END_SEQ, 0));
    send(spec_of(late[2], 1, 8'h19, 16'd0, F_LAST_SEQ | F_END_SEQ, 0));

    // abort of an open exchange, and an ABTS that opens one
    x[4] = new_exchange(1, 0);
    send(spec_of(x[4], 0, 8'h20, 16'd0, F_FIRST_SEQ | F_END_SEQ, 8));
    send(spec_of(x[4], 1, 8'h21, 16'd0, 24'h0, 8));
    s = spec_of(x[4], 0, 8'h22, 16'd0, F_LAST_SEQ | F_END_SEQ, 1);
    s.r_ctl = 8'h81;
    send(s);
    x[5] = new_exchange(0, 1);
    s = spec_of(x[5], 1, 8'h23, 16'd0, F_LAST_SEQ | F_END_SEQ, 1);
    s.r_ctl = 8'h81;
    send(s);

    // lost and out-of-order frames
    x[6] = new_exchange(0, 0);
    send(spec_of(x[6], 0, 8'h30, 16'd10, F_FIRST_SEQ, 4));
    send(spec_of(x[6], 0, 8'h30, 16'd11, 24'h0, 4));
    send(spec_of(x[6], 0, 8'h30, 16'd14, 24'h0, 4));
    send(spec_of(x[6], 0, 8'h30, 16'd13, 24'h0, 4));
    send(spec_of(x[6], 0, 8'h30, 16'd15, 24'h0, 4));
    send(spec_of(x[6], 0, 8'h30, 16'd9, 24'h0, 4));
    send(spec_of(x[6], 0, 8'h30, 16'd16, F_END_SEQ, 4));
    send(spec_of(x[6], 1, 8'h31, 16'hFFFF, 24'h0, 2));
    send(spec_of(x[6], 1, 8'h31, 16'd0, 24'h0, 2));
    send(spec_of(x[6], 1, 8'h31, 16'd0, 24'h0, 2));
    send(spec_of(x[6], 1, 8'h31, 16'd1, F_LAST_SEQ | F_END_SEQ, 2));

    // errored frames inside an open exchange and outside any
    x[7] = new_exchange(1, 1);
    send(spec_of(x[7], 0, 8'h40, 16'd0, F_FIRST_SEQ, 4));
    s = spec_of(x[7], 0, 8'h40, 16'd1, 24'h0, 5);
    s.bad_crc = 1;
    send(s);
    s = spec_of(x[7], 0, 8'h40, 16'd1, 24'h0, 3);
    s.eof = EOF_A;
    send(s);
    s = spec_of(x[7], 1, 8'h41, 16'd0, 24'h0, 3);
    s.eof = EOF_NI;
    send(s);
    s = spec_of(x[7], 1, 8'h41, 16'd0, 24'h0, 7);
    s.err_at = 4;
    send(s);
    s = spec_of(x[7], 1, 8'h41, 16'd0, 24'h0, 2);
    s.err_at = 8 + 1;
    send(s);
    s = spec_of(x[7], 1, 8'h41, 16'd0, 24'h0, 530);
    send(s);
    s = spec_of(x[7], 1, 8'h41, 16'd0, 24'h0, 528);
    send(s);
    s = spec_of(x[7], 1, 8'h41, 16'd1, 24'h0, 2);
    s.eof = EOF_T;
    send(s);
    s = spec_of(x[7], 1, 8'h41, 16'd2, F_LAST_SEQ, 2);
    s.eof = EOF_T;
    s.gaps = 3;
    send(s);
    y = new_exchange(1, 0);
    s = spec_of(y, 0, 8'h42, 16'd0, F_FIRST_SEQ | F_LAST_SEQ | F_END_SEQ, 2);
    s.bad_crc = 1;
    send(s);
    s.bad_crc = 0;
    s.eof = EOF_A;
    send(s);

    // frames the delimiter abandons, and ordered sets it ignores
    for (int l = 0; l < 4; l++) begin
      y = new_exchange(l / 2, l % 2);
      s = spec_of(y, 0, 8'h50, 16'd0, F_FIRST_SEQ | F_LAST_SEQ | F_END_SEQ, 4);
      s.abandon = ABANDON_SHORT;
      s.abandon_at = 3 + l;
      send(s);
      s.abandon = ABANDON_OSET;
      s.abandon_at = 2 + 2 * l;
      send(s, 2);
      s.abandon = ABANDON_SOF;
      s.abandon_at = 5;
      send(s, 0);
      s.abandon = ABANDON_NONE;
      s.gaps = 2;
      send(s, 3);
      u_driver.push(l, '{ordered_set(RRDY_WORD[23:0]), data_word(32'h1234_5678), ordered_set(RRDY_WORD[23:0])});
      y = new_exchange(l / 2, l % 2);
      send_single(y);
    end
    drain();
    check_registers();

    // counts at their limits: LOST, ERRORED, SEQUENCES and LENGTH
    y = new_exchange(0, 0);
    send(spec_of(y, 0, 8'h80, 16'd0, F_FIRST_SEQ, 0));
    send(spec_of(y, 0, 8'h80, 16'd32768, 24'h0, 0));
    send(spec_of(y, 0, 8'h80, 16'd0, 24'h0, 0));
    send(spec_of(y, 0, 8'h80, 16'd32768, 24'h0, 0));
    send(spec_of(y, 0, 8'h80, 16'd32769, 24'h0, 1030));
    send(spec_of(y, 1, 8'h81, 16'd0, F_LAST_SEQ | F_END_SEQ, 0));
    y = new_exchange(1, 0);
    send(spec_of(y, 0, 8'h82, 16'd0, F_FIRST_SEQ, 0));
    for (int i = 0; i < 256; i++) begin
      s = spec_of(y, i % 2, 8'h82, 16'd1, 24'h0, 0);
      s.bad_crc = 1;
      send(s);
    end
    send(spec_of(y, 1, 8'h83, 16'd0, F_LAST_SEQ | F_END_SEQ, 0));
    y = new_exchange(0, 1);
    for (int i = 0; i < 257; i++)
      send(spec_of(y, i % 2, 8'(i), 16'd0, (i == 0) ? F_FIRST_SEQ : 24'h0, 0));
    send(spec_of(y, 1, 8'hFF, 16'd1, F_LAST_SEQ | F_END_SEQ, 0));
    drain();
    check_registers();

    // header filters and LINK_CTRL.ENABLE
    reg_write(link_addr(2, 8'h10 + 0), 32'h0011_2233);
    reg_write(link_addr(2, 8'h18 + 0), 32'h00FF_FFFF);
    for (int w = 1; w < 6; w++) begin
      reg_write(link_addr(2, 8'h18 + w), 32'h0);
      reg_write(link_addr(2, 8'h18 + 16 + w - 1), 32'h0);
    end
    reg_write(link_addr(2, 8'h10 + 16 + 2), 32'h0100_0000);
    reg_write(link_addr(2, 8'h18 + 16 + 2), 32'hFF00_0000);
    reg_write(link_addr(2, 8'h18 + 16 + 5), 32'h0);
    reg_write(link_addr(2, LREG_CTRL), 32'h0000_0301);
    reg_write(link_addr(3, LREG_CTRL), 32'h0000_0000);
    for (int i = 0; i < 6; i++) begin
      y = new_exchange(1, 0);
      if (i % 3 == 0)
        y.resp_id = 24'h112233;
      s = spec_of(y, 0, 8'h60, 16'd0, F_FIRST_SEQ | F_LAST_SEQ | F_END_SEQ, 1);
      if (i % 3 == 1)
        s.type_code = 8'h01;
      send(s);
      y = new_exchange(1, 1);
      send_single(y);
    end
    drain();
    check_registers();
    reg_write(link_addr(2, LREG_CTRL), 32'h0000_0001);
    reg_write(link_addr(3, LREG_CTRL), 32'h0000_0001);

    test_filter_bits();

    test_events();
    check_wait_cycles();
    check_registers();
    test_word_loss();

    // rst_n returns every partition register to its reset value, the filters from non-zero words
    @(posedge clk_core);
    #1.0;
    assert_resets(1, 0, 0);
    hold_low(0);
    release_resets(1, 0, 0);
    wait_init_done();
    for (int l = 0; l < 4; l++)
      for (int f = 0; f < FILTERS; f++)
        for (int w = 0; w < 6; w++) begin
          reg_expect(link_addr(l, 8'h10 + 16 * f + w), 32'h0, "FILTER_VALUE after rst_n");
          reg_expect(link_addr(l, 8'h18 + 16 * f + w), 32'h0, "FILTER_MASK after rst_n");
        end
    check_registers();
  endtask

  // every header bit through every filter: each filter alone takes a frame equal to its value,
  // then one with every header bit inverted
  task automatic test_filter_bits();
    exchange_t x [4];
    frame_spec_t s [4];
    frame_spec_t t;
    bit [5:0][31:0] header [4];
    for (int l = 0; l < 4; l++) begin
      x[l] = new_exchange(l / 2, l % 2);
      s[l] = spec_of(x[l], 0, 8'h70, 16'h3C5A, 24'h0, 1);
      header[l] = header_of(s[l]);
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int l = 0; l < 4; l++)
        for (int f = 0; f < FILTERS; f++)
          for (int w = 0; w < 6; w++) begin
            if (pass == 0)
              reg_write(link_addr(l, 8'h18 + 16 * f + w), 32'hFFFF_FFFF);
            reg_write(link_addr(l, 8'h10 + 16 * f + w), pass ? ~header[l][w] : header[l][w]);
          end
      for (int f = 0; f < FILTERS; f++) begin
        for (int l = 0; l < 4; l++)
          reg_write(link_addr(l, LREG_CTRL), 32'h1 | (32'h100 << f));
        for (int l = 0; l < 4; l++) begin
          t = s[l];
          t.flip = pass ? '1 : '0;
          t.payload = f;
          send(t);
          // one bit away from the value is filtered out
          t.flip[(f + l) % 6] = t.flip[(f + l) % 6] ^ (32'h1 << (f * 5 + l));
          send(t);
        end
        wait_words_sent();
        repeat (40) @(posedge rx_wclk);
      end
    end
    for (int l = 0; l < 4; l++)
      reg_write(link_addr(l, LREG_CTRL), 32'h1);
    for (int l = 0; l < 4; l++)
      send(spec_of(x[l], 1, 8'h71, 16'd0, F_LAST_SEQ | F_END_SEQ, 0));
    drain();
    check_registers();
  endtask

  // clk_core slowed below the word rate fills the word FIFOs, so a long frame loses words and is
  // abandoned; short frames with room between them still pass. No frame is queued, since the
  // timestamps would no longer follow the model's clock.
  task automatic test_word_loss();
    exchange_t x;
    frame_spec_t s;
    word_t pause [$];
    word_t hole = idle_word();
    hole.valid = 0;
    // an idle after a pause takes any loss flag left over from the frame
    for (int i = 0; i < 3; i++) begin
      for (int j = 0; j < 10; j++)
        pause.push_back(hole);
      pause.push_back(idle_word());
    end
    for (int l = 0; l < 4; l++)
      reg_write(link_addr(l, LREG_CTRL), 32'h0);
    wait_words_sent();
    u_driver.idle_valid = 0;
    u_export.check_clock = 0;
    set_core_period(2.0 * period_ns);
    repeat (20) @(posedge clk_core);
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < 3; i++) begin
        x = new_exchange(l / 2, l % 2);
        s = spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_LAST_SEQ | F_END_SEQ, i == 1 ? 90 + 7 * l : 0);
        if (i == 1)
          s.abandon = ABANDON_LOSS;
        send(s, 0);
        u_driver.push(l, pause);
      end
      model.link_event[l][3] = 1;
    end
    wait_words_sent();
    repeat (100) @(posedge clk_core);
    set_core_period(period_ns);
    repeat (20) @(posedge clk_core);
    @(negedge exp_clk);
    #0.1;
    u_export.check_clock = 1;
    u_driver.idle_valid = 1;
    for (int l = 0; l < 4; l++)
      reg_write(link_addr(l, LREG_CTRL), 32'h1);
    check_registers();
  endtask


  exchange_t fillers [$];
  exchange_t a;
  exchange_t b;
  exchange_t same [2];
  exchange_t chain [3];
  exchange_t t;
  exchange_t u;

  // the review cases, sent once into the queues while the table is swept and once at line rate
  task automatic review_traffic(input bit backlog);
    exchange_t x;
    exchange_t filler;
    frame_spec_t s;
    bit [7:0] hash;

    // command and response in wire order behind a backed-up queue
    fillers.delete();
    for (int p = 0; p < 2; p++) begin
      x = new_exchange(p, p);
      for (int i = 0; i < (backlog ? 24 : 4); i++) begin
        filler = new_exchange(p, p);
        send(spec_of(filler, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 0));
        fillers.push_back(filler);
      end
      send(spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 0), 6, 3);
      send(spec_of(x, 1, 8'h02, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 6, 3);
    end

    // two new exchanges on one home entry, each answered at once
    a = new_exchange(0, 0);
    hash = hash_of(a.orig_id, a.resp_id, 16'h1234) ^ 8'(backlog);
    a.ox_id = ox_with_hash(a.orig_id, a.resp_id, hash, 0);
    b = new_exchange(0, 1);
    b.orig_id = a.orig_id;
    b.resp_id = a.resp_id;
    b.ox_id = ox_with_hash(a.orig_id, a.resp_id, hash, 1);
    send(spec_of(a, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 0), 6, 3);
    send(spec_of(a, 1, 8'h02, 16'd0, 24'h0, 0), 6, 3);
    send(spec_of(b, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 0), 6, 3);
    send(spec_of(b, 1, 8'h02, 16'd0, 24'h0, 0), 6, 3);

    // eight home entries taken, then eight more exchanges on them from every link, inserted
    // from the free list while the queues drain
    if (backlog)
      for (int i = 0; i < 16; i++) begin
        filler = new_exchange((i / 2) % 2, i % 2);
        filler.orig_id = 24'h0B0B0B;
        filler.resp_id = 24'h0C0C0C;
        filler.ox_id = ox_with_hash(24'h0B0B0B, 24'h0C0C0C, 8'h90 + 8'(i % 8), i / 8);
        send(spec_of(filler, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 0));
        fillers.push_back(filler);
      end

    // identical IDs on both tapped pairs
    same[0] = new_exchange(0, 0);
    same[1] = same[0];
    same[1].pair = 1;
    same[1].orig_link = 3;
    for (int i = 0; i < 3; i++)
      for (int p = 0; p < 2; p++)
        send(spec_of(same[p], p, 8'h10, 16'(i), 24'h0, i), 6, 3);
    send(spec_of(same[1], 1, 8'h10, 16'd3, 24'h0, 0), 6, 3);

    // a close in the middle of a chain, then a late frame of that exchange
    for (int i = 0; i < 3; i++) begin
      chain[i] = new_exchange(1, i == 1);
      chain[i].orig_id = 24'h0E0E0E;
      chain[i].resp_id = 24'h0F0F0F;
      chain[i].ox_id = ox_with_hash(24'h0E0E0E, 24'h0F0F0F, 8'h33 + 8'(backlog), i);
      send(spec_of(chain[i], 0, 8'h20, 16'd0, F_FIRST_SEQ | F_END_SEQ, 1), 6, 3);
    end
    send(spec_of(chain[1], 1, 8'h21, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 6, 3);
    send(spec_of(chain[1], 1, 8'h21, 16'd1, 24'h0, 2), 6, 3);
    send(spec_of(chain[2], 1, 8'h21, 16'd0, 24'h0, 0), 6, 3);

    // one exchange on both links of its pair, frame after frame
    t = new_exchange(0, 0);
    send(spec_of(t, 0, 8'h30, 16'd0, F_FIRST_SEQ, 0), 6, 3);
    for (int i = 1; i < 8; i++) begin
      s = spec_of(t, 0, 8'h30, 16'(i), 24'h0, 0);
      s.link = i % 2;
      send(s, 6, 3);
    end

    // both directions on one SEQ_ID
    u = new_exchange(1, 0);
    send(spec_of(u, 0, 8'h05, 16'd0, F_FIRST_SEQ, 0), 6, 3);
    send(spec_of(u, 0, 8'h05, 16'd1, 24'h0, 0), 6, 3);
    send(spec_of(u, 1, 8'h05, 16'd0, 24'h0, 0), 6, 3);
    send(spec_of(u, 1, 8'h05, 16'd1, 24'h0, 0), 6, 3);
    send(spec_of(u, 0, 8'h05, 16'd2, 24'h0, 0), 6, 3);

  endtask

  // closes after the sweep, spaced out so that export keeps up
  task automatic review_closes();
    send(spec_of(a, 1, 8'h02, 16'd1, F_LAST_SEQ | F_END_SEQ, 0), 40, 3);
    send(spec_of(b, 1, 8'h02, 16'd1, F_LAST_SEQ | F_END_SEQ, 0), 40, 3);
    for (int p = 0; p < 2; p++)
      send(spec_of(same[p], 1, 8'h11, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 40, 3);
    send(spec_of(chain[1], 1, 8'h21, 16'd2, F_LAST_SEQ | F_END_SEQ, 0), 40, 3);
    send(spec_of(chain[0], 1, 8'h21, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 40, 3);
    send(spec_of(chain[2], 1, 8'h21, 16'd1, F_LAST_SEQ | F_END_SEQ, 0), 40, 3);
    send(spec_of(t, 1, 8'h31, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 40, 3);
    send(spec_of(u, 1, 8'h06, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 40, 3);
  endtask

  task automatic close_fillers();
    foreach (fillers[i])
      send(spec_of(fillers[i], 1, 8'h02, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 40);
  endtask

  // run 2: review cases
  task automatic test_review();
    exchange_t x;
    bit [31:0] status;
    bit [31:0] data;
    bit [31:0] depth;
    int queued;
    #1000;
    review_traffic(1);

    // A descriptor counts from its write until its pop has crossed back, so the count is exact
    // once link 0 has been quiet for longer than a frame takes to reach the queue and nothing
    // has been taken. INIT_DONE low on both sides of the read shows that no pop was made.
    while (u_driver.backlog(0) > 0)
      @(posedge rx_wclk);
    repeat (40) @(posedge rx_wclk);
    reg_read(REG_STATUS, status);
    queued = model.link_queued[0];
    reg_read(link_addr(0, LREG_STATUS), depth);
    reg_read(REG_STATUS, data);
    checks++;
    if (status[0] || data[0])
      fail("INIT_DONE already up, the queues are not backed up");
    else if (u_driver.backlog(0) > 0 || queued < 20)
      fail($sformatf("bench: link 0 not quiet or not backed up at the LINK_STATUS read (%0d queued)", queued));
    else
      expect_equal("LINK_STATUS of link 0 with the queue backed up", depth, queued);
    wait_init_done();
    drain();
    close_fillers();
    review_closes();
    drain();
    check_registers();
    review_traffic(0);
    close_fillers();
    review_closes();
    drain();
    check_registers();

    // four home entries taken, then a new exchange on each from all four links in the same
    // cycle, so that inserts from the free list follow each other as closely as the arbiter allows
    fillers.delete();
    for (int i = 0; i < 8; i++) begin
      x = new_exchange((i / 2) % 2, i % 2);
      x.orig_id = 24'h0D0D0D;
      x.resp_id = 24'h0E0E0E;
      x.ox_id = ox_with_hash(24'h0D0D0D, 24'h0E0E0E, 8'hA0 + 8'(i % 4), i / 4);
      fillers.push_back(x);
    end
    for (int round = 0; round < 2; round++) begin
      for (int i = 4 * round; i < 4 * round + 4; i++)
        send(spec_of(fillers[i], 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 0));
      drain();
    end
    close_fillers();
    drain();
    check_registers();
  endtask

  task automatic wait_retired(input realtime limit = 400000.0);
    bit [31:0] retired;
    realtime start = $realtime;
    wait_words_sent();
    repeat (20) @(posedge rx_wclk);
    do begin
      read_counter(REG_RETIRED, retired);
      if ($realtime - start > limit) begin
        fail($sformatf("RETIRED stays at %0d, model %0d", retired, model.retired));
        return;
      end
    end while (retired != model.retired);
  endtask

  // run 3: single-frame exchanges at line rate while the export port stalls
  task automatic test_exportdrop();
    exchange_t x;
    bit [31:0] data;
    int ended;
    wait_init_done();
    model.allow_drops = 1;
    u_export.ready_percent = 0;
    repeat (4) @(posedge exp_clk);
    for (int i = 0; i < 40; i++)
      for (int l = 0; l < 4; l++) begin
        x = new_exchange(l / 2, l % 2);
        send_single(x);
      end
    wait_retired();
    repeat (100) @(posedge clk_core);
    ended = model.expected.size();
    reg_read(REG_STATUS, data);
    expect_equal("STATUS.EXPORT_FULL with exp_ready low", data[1], 1);
    expect_equal("STATUS records buffered with exp_ready low", data[15:8], 4);
    expect_equal("STATUS.OPEN", data[25:16], model.open_table.num());
    reg_expect(REG_EXPORT_DROPS, ended - 4, "EXPORT_DROPS with exp_ready low");
    reg_expect(REG_EXPORTED, 0, "EXPORTED with exp_ready low");
    reg_expect(REG_CLOSED, model.closed, "CLOSED");
    reg_expect(REG_RETIRED, model.retired, "RETIRED");
    for (int l = 0; l < 4; l++)
      reg_expect(link_addr(l, LREG_QUEUE_DROPS), 0, "QUEUE_DROPS");

    // the four oldest records are the ones kept
    u_export.ready_percent = 100;
    while (u_export.records_seen < 4)
      @(posedge exp_clk);
    repeat (40) @(posedge exp_clk);
    expect_equal("records sent after exp_ready rises", u_export.records_seen, 4);
    for (int i = 0; i < 4; i++)
      expect_equal($sformatf("record of exchange %0d kept", i), model.expected[i].received, 1);
    model.settle_drops();
    check_registers();

    // line rate with exp_ready high, then at random
    for (int round = 0; round < 2; round++) begin
      u_export.ready_percent = round ? 50 : 100;
      for (int i = 0; i < 30; i++)
        for (int l = 0; l < 4; l++) begin
          x = new_exchange(l / 2, l % 2);
          send_single(x);
        end
      drain();
      check_registers();
    end
  endtask

  // run 4: 512 exchanges on 32 home entries, then a full table
  task automatic test_collide();
    exchange_t pool [$];
    exchange_t x;
    frame_spec_t s;
    int entries_seen [int];
    bit [31:0] data;
    wait_init_done();
    // with the sweep held off, every home entry taken for another hash comes from the vector
    // that the table sweep after rst_n set
    reg_write(REG_CTRL, 0);
    for (int i = 0; i < 512; i++) begin
      x = new_exchange(i % 2, (i / 2) % 2);
      x.orig_id = 24'h0A0000 + 24'(i / 16);
      x.resp_id = 24'h0B0000;
      x.ox_id = ox_with_hash(x.orig_id, x.resp_id, 8'hE0 + 8'(i % 32), i / 512);
      pool.push_back(x);
    end
    foreach (pool[i]) begin
      send(spec_of(pool[i], 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 0));
      if (i % 32 == 31)
        wait_retired();
    end
    reg_read(REG_STATUS, data);
    expect_equal("STATUS.OPEN with a full table", data[25:16], 512);
    check_registers(0);

    // no free entry: new keys go untracked, open ones still hit
    for (int i = 0; i < 6; i++) begin
      x = new_exchange(i % 2, 0);
      if (i == 0)
        x.ox_id = ox_with_hash(x.orig_id, x.resp_id, 8'hE5);
      if (i == 1)
        x.ox_id = ox_with_hash(x.orig_id, x.resp_id, 8'h03);
      send(spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 0));
    end
    s = spec_of(x, 0, 8'h01, 16'd1, 24'h0, 0);
    s.bad_crc = 1;
    send(s);
    for (int i = 0; i < 8; i++)
      send(spec_of(pool[511 - 37 * i], 1, 8'h02, 16'd0, 24'h0, 1));
    wait_retired();
    check_registers(0);

    // close every exchange; all 512 entries appear once
    foreach (pool[i]) begin
      send(spec_of(pool[i], 1, 8'h03, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 20);
      if (i % 32 == 31)
        wait_retired();
    end
    drain();
    check_registers();
    foreach (model.entry_uses[i])
      entries_seen[model.entry_uses[i].entry] = 1;
    expect_equal("distinct table entries in the records", entries_seen.num(), 512);

    // the sweep frees the entries again
    reg_write(REG_CTRL, 1);
    repeat (20000) @(posedge clk_core);
    for (int i = 0; i < 16; i++) begin
      x = new_exchange(i % 2, 1);
      send_dialogue(x, 1);
    end
    drain();
    check_registers();

    // a full table again on other home entries, from the cellar and the home entries that the
    // sweep has returned
    pool.delete();
    for (int i = 0; i < 512; i++) begin
      x = new_exchange(i % 2, (i / 2) % 2);
      x.orig_id = 24'h0A8000 + 24'(i / 16);
      x.resp_id = 24'h0B8000;
      x.ox_id = ox_with_hash(x.orig_id, x.resp_id, 8'(i % 32), 0);
      send(spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 0));
      if (i % 32 == 31)
        wait_retired();
    end
    reg_read(REG_STATUS, data);
    expect_equal("STATUS.OPEN with the table full again", data[25:16], 512);
    check_registers(0);
  endtask

  // run 5: lost closing frames with a short time-out
  task automatic test_timeout();
    exchange_t chained [$];
    exchange_t loose [$];
    exchange_t group [$];
    exchange_t x;
    bit [15:0] count [int];
    realtime start;
    int records_before;
    wait_init_done();
    reg_write(REG_TICK, 4096);
    reg_write(REG_TIMEOUT, 2);
    model.check_timeout_window = 1;

    // twelve on one home entry and twelve elsewhere; every other one loses its close
    for (int i = 0; i < 12; i++) begin
      x = new_exchange(0, i % 2);
      x.orig_id = 24'h070707;
      x.resp_id = 24'h080808;
      x.ox_id = ox_with_hash(24'h070707, 24'h080808, 8'h44, i);
      chained.push_back(x);
      x = new_exchange(1, i % 2);
      loose.push_back(x);
    end
    foreach (chained[i]) begin
      send(spec_of(chained[i], 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 2));
      send(spec_of(loose[i], 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 2));
      count[i] = 0;
    end

    // the survivors keep talking while the sweep retires their neighbours
    start = $realtime;
    while ($realtime - start < 6.0 * 4096.0 * period_ns) begin
      foreach (chained[i])
        if (i % 2 == 1) begin
          send(spec_of(chained[i], 1, 8'h02, count[i], 24'h0, 0));
          send(spec_of(loose[i], 1, 8'h02, count[i], 24'h0, 0));
          count[i]++;
        end
      #(1.0 * 4096.0 * period_ns / 3.0);
    end
    foreach (chained[i])
      if (i % 2 == 1) begin
        send(spec_of(chained[i], 1, 8'h02, count[i], F_LAST_SEQ | F_END_SEQ, 0));
        send(spec_of(loose[i], 1, 8'h02, count[i], F_LAST_SEQ | F_END_SEQ, 0));
      end
    drain();
    void'(model.overdue($realtime));
    expect_equal("exchanges timed out", model.timed_out, 12);
    check_registers();

    // stopped tick, sweep off and time-out off hold every exchange
    model.check_timeout_window = 0;
    reg_write(REG_TICK, 0);
    for (int i = 0; i < 8; i++) begin
      x = new_exchange(i % 2, 0);
      send(spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ, 0));
      group.push_back(x);
    end
    drain();
    repeat (6000) @(posedge clk_core);
    reg_write(REG_TICK, 1024);
    reg_write(REG_CTRL, 0);
    repeat (6 * 1024) @(posedge clk_core);
    reg_write(REG_TIMEOUT, 0);
    reg_write(REG_CTRL, 1);
    repeat (6000) @(posedge clk_core);
    expect_equal("time-outs while the time-out is off", model.timed_out, 12);
    records_before = u_export.records_seen;
    reg_write(REG_TIMEOUT, 2);
    repeat (4096 + 400) @(posedge clk_core);
    expect_equal("time-outs within one sweep after TIMEOUT is set", model.timed_out, 20);
    check_registers();

    // a time-out at the tail of one home's chain, where the next home's chain holds an empty
    // link; the sweep is held off while the link is made, so it meets both in one pass
    reg_write(REG_TIMEOUT, 0);
    reg_write(REG_TICK, 4096);
    group.delete();
    for (int i = 0; i < 4; i++) begin
      x = new_exchange(i % 2, 0);
      x.orig_id = 24'h090909;
      x.resp_id = 24'h0A0A0A;
      x.ox_id = ox_with_hash(24'h090909, 24'h0A0A0A, (i == 0) ? 8'h50 : 8'h51, (i == 0) ? 0 : i - 1);
      send(spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 0));
      wait_retired();
      group.push_back(x);
    end
    repeat (4 * 4096) @(posedge clk_core);
    reg_write(REG_CTRL, 0);
    send(spec_of(group[2], 1, 8'h02, 16'd0, F_LAST_SEQ | F_END_SEQ, 0));
    send(spec_of(group[1], 1, 8'h02, 16'd0, 24'h0, 0));
    send(spec_of(group[3], 1, 8'h02, 16'd0, 24'h0, 0));
    wait_retired();
    reg_write(REG_TIMEOUT, 2);
    reg_write(REG_CTRL, 1);
    repeat (4096 + 400) @(posedge clk_core);
    expect_equal("time-outs after the sweep resumes", model.timed_out, 21);
    for (int i = 1; i < 4; i += 2) begin
      send(spec_of(group[i], 1, 8'h02, 16'd1, 24'h0, 0));
      send(spec_of(group[i], 1, 8'h02, 16'd2, F_LAST_SEQ | F_END_SEQ, 0));
    end
    drain();
    check_registers();
  endtask

  // run 7: sustained minimum-size traffic with 320 open exchanges
  task automatic test_workload();
    exchange_t pool [$];
    exchange_t x;
    bit [31:0] wait_start;
    bit [31:0] wait_end;
    bit [31:0] retired_start;
    bit [31:0] retired_end;
    real figure;
    wait_init_done();
    for (int i = 0; i < 320; i++) begin
      x = new_exchange((i / 2) % 2, i % 2);
      pool.push_back(x);
      send(spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 0));
    end
    drain();

    // four rounds of data frames, measured over the middle
    for (int round = 0; round < 4; round++)
      foreach (pool[i])
        send(spec_of(pool[i], 1, 8'h02, 16'(round), 24'h0, 0));
    repeat (300) @(posedge rx_wclk);
    read_counter(REG_WAIT_CYCLES, wait_start);
    read_counter(REG_RETIRED, retired_start);
    while (u_driver.backlog(0) > 320 * 15 / 4 / 4)
      @(posedge rx_wclk);
    read_counter(REG_WAIT_CYCLES, wait_end);
    read_counter(REG_RETIRED, retired_end);
    figure = real'(wait_end - wait_start) / real'(retired_end - retired_start);
    $display("FIGURE retire_cycles %0.3f", figure);
    $display("bench: workload window %0d descriptors in %0d wait cycles", retired_end - retired_start,
             wait_end - wait_start);
    checks++;
    if (retired_end - retired_start < 600)
      fail($sformatf("workload window holds only %0d descriptors", retired_end - retired_start));
    if (figure > 8.47)
      fail($sformatf("retire_cycles %0.3f does not keep up with four links", figure));
    drain();
    for (int l = 0; l < 4; l++)
      reg_expect(link_addr(l, LREG_QUEUE_DROPS), 0, "QUEUE_DROPS in the workload");
    foreach (pool[i])
      send(spec_of(pool[i], 0, 8'h03, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 30);
    drain();
    check_registers();
  endtask

  // run 8: seeded random traffic
  typedef struct {
    exchange_t x;
    bit        dir;
    bit [7:0]  seq_id;
    bit [15:0] seq_cnt;
  } live_t;

  task automatic test_random();
    live_t live [$];
    live_t l;
    frame_spec_t s;
    int pick;
    int frames = 700;
    void'($value$plusargs("frames=%d", frames));
    // a burst of closes may overrun the export buffer; drops are then matched against EXPORT_DROPS
    u_export.ready_percent = 70;
    model.allow_drops = 1;
    wait_init_done();
    for (int n = 0; n < frames; n++) begin
      int action = $urandom_range(99);
      if (live.size() == 0 || (action < 18 && live.size() < 60)) begin
        l.x = new_exchange($urandom_range(1), $urandom_range(1));
        if ($urandom_range(3) == 0)
          l.x.ox_id = ox_with_hash(l.x.orig_id, l.x.resp_id, 8'h10 + 8'($urandom_range(3)), $urandom_range(3));
        l.dir = 0;
        l.seq_id = $urandom();
        l.seq_cnt = $urandom_range(3);
        s = spec_of(l.x, 0, l.seq_id, l.seq_cnt, F_FIRST_SEQ, $urandom_range(20));
        l.seq_cnt++;
        live.push_back(l);
      end
      else begin
        pick = $urandom_range(live.size() - 1);
        l = live[pick];
        if (action < 30) begin
          l.dir = !l.dir;
          l.seq_id = $urandom_range(3) == 0 ? l.seq_id : 8'($urandom());
          l.seq_cnt = $urandom();
        end
        s = spec_of(l.x, l.dir, l.seq_id, l.seq_cnt, 24'h0, $urandom_range(24));
        if ($urandom_range(9) == 0)
          s.link = s.link ^ 1;
        l.seq_cnt += 1;
        if (action >= 30 && action < 34)
          l.seq_cnt += $urandom_range(3);
        if (action >= 34 && action < 37)
          s.seq_cnt -= $urandom_range(4);
        if (action >= 37 && action < 45) begin
          s.f_ctl |= F_END_SEQ;
          if ($urandom_range(1))
            s.eof = EOF_T;
        end
        if (action >= 45 && action < 50) begin
          case ($urandom_range(4))
            0: s.bad_crc = 1;
            1: s.eof = EOF_A;
            2: s.eof = EOF_NI;
            3: s.err_at = $urandom_range(s.payload + 7);
            default: s.gaps = $urandom_range(3);
          endcase
        end
        if (action >= 50 && action < 62) begin
          s.f_ctl |= F_LAST_SEQ | F_END_SEQ;
          live.delete(pick);
        end
        else if (action >= 62 && action < 65) begin
          s.r_ctl = 8'h81;
          live.delete(pick);
        end
        else
          live[pick] = l;
      end
      if ($urandom_range(19) == 0)
        s.gaps = $urandom_range(4);
      send(s, 6 + $urandom_range(40));
      if (n % 100 == 99)
        wait_retired();
    end
    foreach (live[i])
      send(spec_of(live[i].x, 1, 8'hEE, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 60);
    drain();
    check_registers();
    test_events();
  endtask

  // run 9: minimum-size frames on all four links from reset, measured while every queue is backed up
  typedef struct {
    exchange_t x;
    bit        dir;
    bit [7:0]  seq_id;
    bit [15:0] seq_cnt;
    int        link;
    int        round;
  } flow_t;

  localparam int BACKLOG_ROUNDS = 180;
  localparam int BACKLOG_OPEN = 160;
  localparam int BACKLOG_LEVEL = 6;
  localparam int BACKLOG_SETTLE = 20;
  localparam int BACKLOG_WINDOW = 300;
  localparam int BACKLOG_SHORTEST = 150;

  // One frame a link in each round, each link starting at its own word. An exchange moves to
  // the other link of its pair only three rounds (847 ns) after its last frame, far more than the
  // few clk_port cycles by which the word FIFOs can shift the stamps of two links.
  function automatic void backlog_traffic();
    flow_t pool [2][$];
    flow_t f;
    frame_spec_t s;
    int close_link;
    int pick;
    int p;
    bit dir;
    for (int l = 0; l < 4; l++)
      u_driver.push_idles(l, $urandom_range(14));
    for (int r = 0; r < BACKLOG_ROUNDS; r++) begin
      close_link = ($urandom_range(2) == 0) ? $urandom_range(3) : -1;
      for (int l = 0; l < 4; l++) begin
        p = l / 2;
        pick = -1;
        if (pool[p].size() >= BACKLOG_OPEN || $urandom_range(2) != 0)
          for (int attempt = 0; attempt < 8 && pick < 0 && pool[p].size() > 0; attempt++) begin
            int i = $urandom_range(pool[p].size() - 1);
            if (pool[p][i].link == l || pool[p][i].round < r - 3)
              pick = i;
          end

        // a new exchange opens from this link
        if (pick < 0) begin
          f.x = new_exchange(p, l % 2);
          f.dir = 0;
          f.seq_id = $urandom();
          f.seq_cnt = $urandom_range(3);
          f.link = l;
          f.round = r;
          send(spec_of(f.x, 0, f.seq_id, f.seq_cnt, F_FIRST_SEQ, 0));
          pool[p].push_back(f);
          continue;
        end

        // the sequence goes on, or the other side starts one
        f = pool[p][pick];
        dir = (l != f.x.orig_link);
        if (dir != f.dir) begin
          f.dir = dir;
          f.seq_id++;
          f.seq_cnt = $urandom_range(3);
        end
        else
          f.seq_cnt++;
        f.link = l;
        f.round = r;
        if (l == close_link) begin
          send(spec_of(f.x, dir, f.seq_id, f.seq_cnt, F_LAST_SEQ | F_END_SEQ, 0));
          pool[p].delete(pick);
        end
        else begin
          send(spec_of(f.x, dir, f.seq_id, f.seq_cnt, 24'h0, 0));
          pool[p][pick] = f;
        end
      end
    end
  endfunction

  task automatic read_levels(output int lowest, output int which, output string text);
    bit [31:0] data;
    lowest = 256;
    which = 0;
    text = "";
    for (int l = 0; l < 4; l++) begin
      reg_read(link_addr(l, LREG_STATUS), data);
      text = {text, $sformatf(" %0d", data[7:0])};
      if (data[7:0] < lowest) begin
        lowest = data[7:0];
        which = l;
      end
    end
  endtask

  task automatic test_backlog();
    bit [31:0] wait_start;
    bit [31:0] wait_end;
    bit [31:0] retired_start;
    bit [31:0] retired_end;
    bit [31:0] retired;
    int lowest;
    int which;
    string levels;
    real figure;

    // the first words reach links whose FIFOs have left reset
    repeat (8) @(posedge rx_wclk);
    backlog_traffic();

    // the queues fill while the table is swept
    wait_init_done();
    read_levels(lowest, which, levels);
    $display("bench: queue levels at INIT_DONE%s", levels);
    checks++;
    if (lowest < 4 * BACKLOG_LEVEL)
      fail($sformatf("queue of link %0d holds only %0d descriptors when INIT_DONE rises", which, lowest));

    // Measured while every link has more descriptors behind its slots. A fast engine drains
    // the queues that the sweep left, so the window also ends when one runs low.
    do
      read_counter(REG_RETIRED, retired_start);
    while (retired_start < BACKLOG_SETTLE);
    read_counter(REG_WAIT_CYCLES, wait_start);
    read_counter(REG_RETIRED, retired_start);
    do begin
      read_levels(lowest, which, levels);
      if (lowest < BACKLOG_LEVEL)
        break;
      read_counter(REG_RETIRED, retired);
    end while (retired - retired_start < BACKLOG_WINDOW);
    read_counter(REG_WAIT_CYCLES, wait_end);
    read_counter(REG_RETIRED, retired_end);
    checks++;
    if (retired_end - retired_start < BACKLOG_SHORTEST)
      fail($sformatf("the queues held a backlog for only %0d descriptors, levels%s", retired_end - retired_start,
                     levels));
    for (int l = 0; l < 4; l++)
      if (u_driver.backlog(l) == 0)
        fail($sformatf("bench: link %0d stopped sending inside the window", l));

    figure = real'(wait_end - wait_start) / real'(retired_end - retired_start);
    $display("FIGURE retire_cycles %0.3f", figure);
    $display("bench: backlog window %0d descriptors in %0d wait cycles, levels at its end%s",
             retired_end - retired_start, wait_end - wait_start, levels);
    checks++;
    if (figure > 8.5)
      fail($sformatf("retire_cycles %0.3f with every queue backed up, above the 8.5 that four links need", figure));

    // nothing lost at line rate
    drain();
    for (int l = 0; l < 4; l++)
      reg_expect(link_addr(l, LREG_QUEUE_DROPS), 0, "QUEUE_DROPS under backlog");
    check_registers();
  endtask

  // rst_n alone at its minimum, then the first frame at the earliest word
  task automatic core_reset_pulse(input bit word_clock_stopped);
    @(posedge clk_core);
    #1.0;
    assert_resets(1, 0, 0);
    hold_low(0);
    release_resets(1, 0, 0);
    if (word_clock_stopped) begin
      repeat (100) @(posedge clk_core);
      rx_clock_on = 1;
    end
    wait_first_word();
    wait_init_done();
  endtask

  // rst_n with the word clock stopped, which the specification allows. The FIFOs must restart
  // empty, so the frame written last is neither delivered again nor followed by a lost word.
  task automatic test_rx_stop();
    exchange_t x;
    wait_init_done();
    u_driver.idle_valid = 0;
    for (int round = 0; round < 2; round++) begin
      // with the word clock running, the reset puts every write pointer at 0
      core_reset_pulse(0);

      // one frame a link and a silent bus, so that each FIFO has taken 9 to 15 words
      for (int l = 0; l < 4; l++) begin
        x = new_exchange(l / 2, l % 2);
        send(spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ, 3 * round + l), 0);
      end
      wait_words_sent();
      repeat (4) @(posedge rx_wclk);
      #1.0;
      rx_clock_on = 0;
      repeat (400) @(posedge clk_core);

      core_reset_pulse(1);
      for (int l = 0; l < 4; l++)
        send_dialogue(new_exchange(l / 2, l % 2), 1);
      drain();
      check_registers();
    end
    u_driver.idle_valid = 1;
  endtask

  // resets held for exactly their minimum length, rounded up to the next edge
  task automatic hold_low(input int which);
    realtime start = $realtime;
    realtime need;
    case (which)
      0: begin
        repeat (16) @(posedge clk_core);
        need = 16.0 * period_ns;
      end
      1: begin
        repeat (8) @(posedge rx_wclk);
        need = 8.0 * WCLK_NS;
      end
      default: begin
        repeat (4) @(posedge hclk);
        need = 4.0 * HCLK_NS;
      end
    endcase
    if ($realtime - start < need)
      #(need - ($realtime - start));
    #0.5;
  endtask

  // a read whose address phase is in the current hclk cycle
  task automatic ahb_probe(input bit [15:0] addr, input bit [31:0] want, input bit error_ok, input bit error_needed,
                           input string what);
    bit [31:0] data;
    bit error;
    bit aborted;
    u_ahb.transfer(0, addr, 3'd2, 0, data, error, aborted, 1);
    checks++;
    if (aborted)
      fail($sformatf("%s: cut by hresetn", what));
    else if (error && !error_ok)
      fail($sformatf("%s: ERROR", what));
    else if (!error && error_needed)
      fail($sformatf("%s: OKAY where the core is in reset", what));
    else if (!error && data != want)
      fail($sformatf("%s: read %08h, expected %08h", what, data, want));
  endtask

  task automatic check_filters();
    for (int l = 0; l < 4; l++)
      for (int f = 0; f < FILTERS; f++) begin
        reg_expect(link_addr(l, 8'h10 + 16 * f + (f + l) % 6), model.link_reg(l, 8'h10 + 16 * f + (f + l) % 6), "FILTER_VALUE");
        reg_expect(link_addr(l, 8'h18 + 16 * f + (5 - f)), model.link_reg(l, 8'h18 + 16 * f + (5 - f)), "FILTER_MASK");
      end
  endtask

  function automatic void send_background(int count, int payload = 4);
    exchange_t x;
    for (int i = 0; i < count; i++) begin
      x = new_exchange(i % 2, (i / 2) % 2);
      send(spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, payload));
      send(spec_of(x, 1, 8'h02, 16'd0, F_LAST_SEQ | F_END_SEQ, payload));
    end
  endfunction

  // rx_rst_n alone, with a frame starting at the first edge that takes words again
  task automatic rx_reset_with_frames(exchange_t x [4], int count);
    @(posedge rx_wclk);
    #(WCLK_NS / 2.0 - 0.5);
    assert_resets(0, 1, 0);
    flush_words();
    hold_low(1);
    release_resets(0, 1, 0);
    wait_first_word();
    for (int l = 0; l < 4; l++)
      send(spec_of(x[l], 0, 8'h01, 16'(count), 24'h0, 3), 6, 0);
  endtask

  // run 6: each reset alone and all together, from a random start, with first-cycle accesses
  task automatic test_reset();
    exchange_t x [4];
    exchange_t y;
    frame_spec_t s;
    bit [31:0] data;
    bit [31:0] old_tick;
    bit error;
    bit aborted;
    bit first_ok;

    // random start state, then every reset together at its minimum
    feeding = 0;
    u_export.ready_percent = 50;
    for (int l = 0; l < 4; l++)
      u_driver.push_random(l, 120);
    u_ahb.scramble(110);
    u_driver.idle_valid = 0;
    @(posedge clk_core);
    #1.0;
    assert_resets(1, 1, 1);
    flush_words();
    u_driver.idle_valid = 1;
    fork
      begin
        hold_low(0);
        release_resets(1, 0, 0);
      end
      begin
        hold_low(1);
        release_resets(0, 1, 0);
      end
      begin
        hold_low(2);
        release_resets(0, 0, 1);
        // the slave takes a transfer from the third hclk edge, once its synchronizer releases
        repeat (2) @(posedge hclk);
        ahb_probe(REG_ID, ID_VALUE, 1, 0, "first access after hresetn while rst_n is low");
      end
    join
    feeding = 1;
    u_export.ready_percent = 100;
    wait_init_done();
    check_registers();
    check_filters();
    for (int i = 0; i < 4; i++) begin
      x[i] = new_exchange(i / 2, i % 2);
      send_dialogue(x[i], 2);
    end
    drain();
    check_registers();

    // rx_rst_n alone: a frame in each delimiter is cut, queued descriptors and the table stay
    for (int l = 0; l < 4; l++) begin
      x[l] = new_exchange(l / 2, l % 2);
      send(spec_of(x[l], 0, 8'h01, 16'd0, F_FIRST_SEQ, 2));
    end
    drain();
    for (int l = 0; l < 4; l++) begin
      send(spec_of(x[l], 0, 8'h01, 16'd1, 24'h0, 1), 40);
      send(spec_of(x[l], 0, 8'h01, 16'd2, 24'h0, 70), 6);
    end
    while (u_driver.backlog(0) > 40)
      @(posedge rx_wclk);
    rx_reset_with_frames(x, 3);
    for (int l = 0; l < 4; l++)
      send(spec_of(x[l], 1, 8'h02, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 10);
    drain();
    check_registers();

    // rx_rst_n inside a frame with the bus silent, then data words and an EOF without an SOF:
    // the cleared frame stays abandoned, and the stray words make no frame
    for (int l = 0; l < 4; l++) begin
      y = new_exchange(l / 2, l % 2);
      send(spec_of(y, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_LAST_SEQ | F_END_SEQ, 40), 0);
    end
    while (u_driver.backlog(0) > 20)
      @(posedge rx_wclk);
    u_driver.idle_valid = 0;
    @(posedge rx_wclk);
    #(WCLK_NS / 2.0);
    assert_resets(0, 1, 0);
    flush_words();
    hold_low(1);
    release_resets(0, 1, 0);
    wait_first_word();
    for (int l = 0; l < 4; l++)
      u_driver.push(l, '{data_word(32'h0102_0304), data_word(32'h0506_0708), data_word(32'h090A_0B0C),
                         data_word(32'h0D0E_0F10), data_word(32'h1112_1314), data_word(32'h1516_1718),
                         data_word(32'h191A_1B1C), data_word(32'h1D1E_1F20), ordered_set(eof_code(EOF_T, 0))});
    wait_words_sent();
    repeat (20) @(posedge rx_wclk);
    u_driver.idle_valid = 1;
    drain();
    check_registers();

    // hresetn alone with the bus idle
    @(posedge hclk);
    #1.0;
    assert_resets(0, 0, 1);
    hold_low(2);
    @(posedge hclk);
    #1.0;
    release_resets(0, 0, 1);
    // the slave takes a transfer from the third hclk edge, once its synchronizer releases
    repeat (2) @(posedge hclk);
    ahb_probe(REG_ID, ID_VALUE, 0, 0, "first access after hresetn");
    ahb_probe(REG_TICK, model.tick, 0, 0, "second access after hresetn");

    // hresetn alone in the data phase of a write; the write lands or not
    send_background(8);
    reg_read(REG_TICK, old_tick);
    fork
      begin
        bit [31:0] unused;
        u_ahb.transfer(1, REG_TICK, 3'd2, 32'h0000_5555, unused, error, aborted);
        checks++;
        if (!aborted && !error)
          model.reg_write(REG_TICK, 32'h5555);
      end
      begin
        repeat (3) @(posedge hclk);
        #1.0;
        assert_resets(0, 0, 1);
        hold_low(2);
        @(posedge hclk);
        #1.0;
        release_resets(0, 0, 1);
        // the slave takes a transfer from the third hclk edge, once its synchronizer releases
        repeat (2) @(posedge hclk);
      end
    join
    ahb_probe(REG_ID, ID_VALUE, 0, 0, "first access after hresetn cut a write");
    reg_read(REG_TICK, data);
    checks++;
    if (data != old_tick && data != 32'h5555)
      fail($sformatf("TICK after a write cut by hresetn is %08h", data));
    else
      model.tick = data;
    drain();
    check_registers();
    check_filters();

    // rst_n alone in mid-traffic, with a transfer waiting in the bridge and records on the port
    u_export.ready_percent = 40;
    model.allow_drops = 1;
    for (int i = 0; i < 4; i++) begin
      x[i] = new_exchange(i / 2, i % 2);
      send(spec_of(x[i], 0, 8'h01, 16'd0, F_FIRST_SEQ, 2));
    end
    send_background(16, 0);
    repeat (400) @(posedge rx_wclk);
    fork
      begin
        u_ahb.transfer(0, REG_RETIRED, 3'd2, 0, data, error, aborted);
        checks++;
        if (aborted || !error)
          fail("a transfer waiting in the bridge when rst_n falls does not end with ERROR");
      end
      begin
        repeat (3) @(posedge hclk);
        @(posedge clk_core);
        #1.0;
        assert_resets(1, 0, 0);
        hold_low(0);
        flush_words();
        @(posedge rx_wclk);
        #(WCLK_NS / 2.0);
        fork
          ahb_probe(REG_ID, ID_VALUE, 1, 0, "first access after rst_n");
          begin
            #0.5;
            release_resets(1, 0, 0);
            wait_first_word();
            y = new_exchange(0, 0);
            send(spec_of(y, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 2), 6, 0);
          end
        join
      end
    join
    u_export.ready_percent = 100;
    model.allow_drops = 0;
    wait_init_done();
    send(spec_of(y, 1, 8'h02, 16'd0, F_LAST_SEQ | F_END_SEQ, 2));
    for (int i = 0; i < 4; i++) begin
      x[i] = new_exchange(i / 2, 1 - i % 2);
      send_dialogue(x[i], 3);
    end
    drain();
    check_registers();
    check_filters();

    // a long rst_n: a transfer that starts inside it ends with ERROR
    @(posedge clk_core);
    #1.0;
    assert_resets(1, 0, 0);
    repeat (10) @(posedge clk_core);
    u_ahb.transfer(0, REG_ID, 3'd2, 0, data, error, aborted);
    checks++;
    if (aborted || !error)
      fail("a transfer during rst_n does not end with ERROR");
    #1.0;
    release_resets(1, 0, 0);
    wait_init_done();

    // all three together at their minimum in mid-traffic
    send_background(12, 2);
    repeat (300) @(posedge rx_wclk);
    @(posedge rx_wclk);
    #(WCLK_NS / 2.0 - 0.5);
    assert_resets(1, 1, 1);
    flush_words();
    fork
      begin
        hold_low(0);
        release_resets(1, 0, 0);
      end
      begin
        hold_low(1);
        release_resets(0, 1, 0);
      end
      begin
        wait (rst_n === 1'b1 && rx_rst_n === 1'b1);
        wait_first_word();
        for (int l = 0; l < 4; l++) begin
          x[l] = new_exchange(l / 2, l % 2);
          send(spec_of(x[l], 0, 8'h01, 16'd0, F_FIRST_SEQ | F_END_SEQ, 1), 6, 0);
        end
      end
      begin
        hold_low(2);
        release_resets(0, 0, 1);
        // the slave takes a transfer from the third hclk edge, once its synchronizer releases
        repeat (2) @(posedge hclk);
        ahb_probe(REG_ID, ID_VALUE, 1, 0, "first access after hresetn while rst_n is low");
      end
    join
    wait_init_done();
    for (int l = 0; l < 4; l++)
      send(spec_of(x[l], 1, 8'h02, 16'd0, F_LAST_SEQ | F_END_SEQ, 1));
    drain();
    check_registers();
  endtask

  // run 6, second part: reset assertion swept across transfers between clocks
  task automatic test_reset_sweep();
    exchange_t x;
    exchange_t x4 [4];
    frame_spec_t s;
    bit [31:0] data;
    bit [31:0] old_tick;
    bit error;
    bit aborted;
    wait_init_done();

    // rst_n in each clk_core cycle of an AHB read
    for (int k = 0; k < 24; k++) begin
      fork
        begin
          u_ahb.transfer(0, REG_ID, 3'd2, 0, data, error, aborted);
          checks++;
          if (aborted)
            fail("read cut by rst_n never ends");
          else if (!error && data != ID_VALUE)
            fail($sformatf("read of ID across rst_n gave %08h", data));
        end
        begin
          @(posedge hclk);
          repeat (k) @(posedge clk_core);
          #0.3;
          assert_resets(1, 0, 0);
          hold_low(0);
          release_resets(1, 0, 0);
        end
      join
      repeat (4) @(posedge hclk);
      reg_expect(REG_CTRL, 32'h1, "CTRL after rst_n");
      reg_write(REG_CTRL, 32'h0);
    end
    reg_write(REG_CTRL, 32'h1);

    // hresetn at each point of a write
    for (int k = 0; k < 36; k++) begin
      reg_read(REG_TICK, old_tick);
      fork
        begin
          bit [31:0] unused;
          u_ahb.transfer(1, REG_TICK, 3'd2, 32'd2000 + k, unused, error, aborted);
          if (!aborted && !error)
            model.reg_write(REG_TICK, 32'd2000 + k);
        end
        begin
          @(posedge hclk);
          #(1.0 + 7.1 * k);
          assert_resets(0, 0, 1);
          hold_low(2);
          @(posedge hclk);
          #1.0;
          release_resets(0, 0, 1);
          // the slave takes a transfer from the third hclk edge, once its synchronizer releases
          repeat (2) @(posedge hclk);
        end
      join
      ahb_probe(REG_ID, ID_VALUE, 0, 0, "first access after hresetn");
      reg_read(REG_TICK, data);
      checks++;
      if (data != old_tick && data != 32'd2000 + k)
        fail($sformatf("TICK after a write cut by hresetn is %08h", data));
      else
        model.tick = data;
    end
    reg_write(REG_TICK, 120000);

    // rx_rst_n across frames that are crossing into clk_port
    for (int k = 0; k < 14; k++) begin
      for (int i = 0; i < 3; i++)
        for (int l = 0; l < 4; l++) begin
          x = new_exchange(l / 2, l % 2);
          s = spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ | F_LAST_SEQ | F_END_SEQ, 0);
          s.uncertain = 1;
          send(s, 40 + 5 * l);
        end
      repeat (16 + 5 * k) @(posedge rx_wclk);
      #(1.3 * k);
      assert_resets(0, 1, 0);
      flush_words();
      hold_low(1);
      release_resets(0, 1, 0);
      repeat (8) @(posedge rx_wclk);
    end
    resync_counters();
    check_registers();
    for (int l = 0; l < 4; l++) begin
      x4[l] = new_exchange(l / 2, l % 2);
      send_dialogue(x4[l], 2);
    end
    drain();
    check_registers();

    // rst_n in each cycle of a record on the export port, with frames in flight
    for (int k = 0; k < 8; k++) begin
      x = new_exchange(0, 0);
      send_single(x);
      send_background(3, 1 + k);
      @(posedge exp_valid);
      repeat (2 * k) @(posedge clk_core);
      #0.3;
      assert_resets(1, 0, 0);
      flush_words();
      hold_low(0);
      release_resets(1, 0, 0);
      wait_init_done();
    end
    drain();
    check_registers();
    send_background(8, 3);
    drain();
    check_registers();
  endtask

  // Directed engine cases. With the sweep held off, every table entry follows from the hash and
  // the free-list order, so each record must carry a known entry. A phase is built as a list of
  // steps and run by one loop, and keys are placed in one loop too, because the simulator copies
  // a task or function into every call and every unrolled loop that names it.
  typedef struct {
    string     label;
    int        pair;
    int        orig_link;
    bit [7:0]  home;
    int        entry;
  } key_plan_t;

  int          directed_keys [bit [7:0]];
  bit [23:0]   directed_orig;
  key_plan_t   key_plans [$];
  exchange_t   placed [$];
  exchange_t   blockers [4];
  int          blocker_depth [4];
  int          blocker_count [4];
  exchange_t   anchor;
  int          anchor_count;
  frame_spec_t step_frames [$];
  int          step_cycles [$];
  int          step_size [$];
  bit          step_burst [$];
  string       step_label [$];
  int          step_open [$];
  int          unmeasured [$];

  function automatic xkey_t key_of_exchange(exchange_t x);
    return {x.pair == 1, x.orig_id, x.resp_id, x.ox_id};
  endfunction

  function automatic int plan_key(string label, int pair, int orig_link, bit [7:0] home, int entry);
    key_plan_t k;
    k.label = label;
    k.pair = pair;
    k.orig_link = orig_link;
    k.home = home;
    k.entry = entry;
    key_plans.push_back(k);
    return key_plans.size() - 1;
  endfunction

  // each key hashes to the home entry that the case needs, and its record must show the planned entry
  function automatic void place_keys();
    for (int i = placed.size(); i < key_plans.size(); i++) begin
      key_plan_t k = key_plans[i];
      exchange_t x;
      bit [7:0] hash;
      int skip = directed_keys.exists(k.home) ? directed_keys[k.home] : 0;
      directed_keys[k.home] = skip + 1;
      x.pair = k.pair;
      x.orig_link = k.orig_link;
      x.orig_id = directed_orig;
      x.resp_id = 24'h0E5A00;
      x.ox_id = ox_with_hash(x.orig_id, x.resp_id, k.home, skip);
      hash = hash_of(x.orig_id, x.resp_id, x.ox_id);
      $display("bench: %s %s hash %02h, home entry %0d, table entry %0d", k.label, key_text(key_of_exchange(x)),
               hash, hash, k.entry);
      checks++;
      if (hash != k.home)
        fail($sformatf("%s: key %s hashes to %02h, the case needs home entry %02h", k.label,
                       key_text(key_of_exchange(x)), hash, k.home));
      model.known_entry[key_of_exchange(x)] = k.entry;
      placed.push_back(x);
    end
  endfunction

  function automatic frame_spec_t open_spec(exchange_t x);
    return spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ, 0);
  endfunction

  function automatic frame_spec_t blocker_spec(int link);
    blocker_count[link]++;
    return spec_of(blockers[link], 0, 8'h01, 16'(blocker_count[link]), 24'h0, 0);
  endfunction

  // Each EOF lands at least gap words after the one before, so the arbiter serves the list in order.
  function automatic void send_ordered(frame_spec_t frames [$], int gap = 5);
    longint eof = 0;
    foreach (frames[i]) begin
      longint earliest = u_driver.free_cycle(frames[i].link) + 9 + frames[i].payload;
      if (i > 0)
        eof += gap;
      if (eof < earliest)
        eof = earliest;
      u_driver.push_idles(frames[i].link, int'(eof - earliest));
      send(frames[i], 6, 3);
    end
  endfunction

  // steps of a phase
  function automatic void add_step(string label, frame_spec_t frames [$], int cycles [$], int open_count = -1);
    foreach (frames[i])
      step_frames.push_back(frames[i]);
    foreach (cycles[i])
      step_cycles.push_back(cycles[i]);
    step_size.push_back(frames.size());
    step_burst.push_back(cycles.size() > 0);
    step_label.push_back(label);
    step_open.push_back(open_count);
    checks++;
    if (cycles.size() > 0 && cycles.size() != frames.size())
      fail($sformatf("bench: step %s has %0d frames and %0d service times", label, frames.size(), cycles.size()));
  endfunction

  // twelve keys on one home entry after a reset: the home entry, then cellar entries 256 to 266;
  // the four deepest, one on each link, are the blockers
  function automatic void blocker_chain(bit [7:0] home);
    frame_spec_t opens [$];
    int first = key_plans.size();
    for (int depth = 0; depth < 12; depth++) begin
      int link = (depth >= 8) ? depth - 8 : depth % 4;
      void'(plan_key($sformatf("blocker chain depth %0d", depth), link / 2, link, home,
                     (depth == 0) ? int'(home) : 255 + depth));
    end
    place_keys();
    anchor = placed[first];
    for (int l = 0; l < 4; l++) begin
      blockers[l] = placed[first + 8 + l];
      blocker_depth[l] = 8 + l;
    end
    for (int i = first; i < placed.size(); i++)
      opens.push_back(open_spec(placed[i]));
    add_step("blocker chain", opens, unmeasured);
  endfunction

  // two new keys on one home entry, each followed at once by a frame of it, then a third that
  // appends behind the cellar entry of the second
  function automatic void directed_append();
    exchange_t a;
    exchange_t b;
    exchange_t c;
    frame_spec_t frames [$];
    int first;
    blocker_chain(8'h6C);
    first = plan_key("append A", 0, 0, 8'h3A, 8'h3A);
    void'(plan_key("append B", 1, 2, 8'h3A, 267));
    void'(plan_key("append C", 0, 1, 8'h3A, 268));
    place_keys();
    a = placed[first];
    b = placed[first + 1];
    c = placed[first + 2];
    frames.push_back(open_spec(a));
    frames.push_back(spec_of(a, 1, 8'h02, 16'd0, 24'h0, 0));
    frames.push_back(open_spec(b));
    frames.push_back(spec_of(b, 1, 8'h02, 16'd0, 24'h0, 0));
    frames.push_back(open_spec(c));
    frames.push_back(spec_of(c, 1, 8'h02, 16'd0, 24'h0, 0));
    add_step("append", frames, '{4, 4, 4, 7, 7, 10});

    // later frames, one of them after a lost one
    frames.delete();
    frames.push_back(spec_of(b, 1, 8'h02, 16'd1, 24'h0, 2));
    frames.push_back(spec_of(a, 1, 8'h02, 16'd2, 24'h0, 1));
    frames.push_back(spec_of(c, 1, 8'h02, 16'd1, F_END_SEQ, 0));
    frames.push_back(spec_of(a, 0, 8'h03, 16'd0, 24'h0, 3));
    add_step("append, later frames", frames, unmeasured);
  endfunction

  // appending inserts and hits alternate back to back, then four appends in a row, each pop
  // taking the entry that the refill of the one before fetched
  function automatic void directed_refill();
    frame_spec_t frames [$];
    int homes;
    int hits;
    int inserts;
    blocker_chain(8'h6C);
    homes = key_plans.size();
    for (int i = 0; i < 8; i++)
      void'(plan_key($sformatf("refill home %0d", i), i % 2, 2 * (i % 2) + (i / 4), 8'h10 + 8'(i), 8'h10 + i));
    hits = key_plans.size();
    for (int i = 0; i < 2; i++)
      void'(plan_key($sformatf("refill hit %0d", i), 0, 1, 8'h20 + 8'(i), 8'h20 + i));
    inserts = key_plans.size();
    for (int i = 0; i < 8; i++)
      void'(plan_key($sformatf("refill insert %0d", i), i % 2, 2 * (i % 2) + (i / 4), 8'h10 + 8'(i), 267 + i));
    place_keys();
    for (int i = homes; i < inserts; i++)
      frames.push_back(open_spec(placed[i]));
    add_step("refill homes", frames, unmeasured);

    // insert, hit, insert, hit on the entry just appended
    frames.delete();
    for (int i = 0; i < 4; i += 2) begin
      frames.push_back(open_spec(placed[inserts + i]));
      frames.push_back(spec_of(placed[hits + i / 2], 0, 8'h01, 16'd1, 24'h0, 0));
      frames.push_back(open_spec(placed[inserts + i + 1]));
      frames.push_back(spec_of(placed[inserts + i + 1], 1, 8'h02, 16'd0, 24'h0, 0));
    end
    add_step("refill, alternating", frames, '{4, 4, 4, 7, 4, 4, 4, 7});

    // four appends in a row, then a frame of each
    frames.delete();
    for (int i = 4; i < 8; i++)
      frames.push_back(open_spec(placed[inserts + i]));
    for (int i = 4; i < 8; i++)
      frames.push_back(spec_of(placed[inserts + i], 1, 8'h02, 16'd0, 24'h0, 0));
    add_step("refill, appends in a row", frames, '{4, 4, 4, 4, 7, 7, 7, 7});

    frames.delete();
    for (int i = 0; i < 8; i++)
      frames.push_back(spec_of(placed[inserts + i], 0, 8'h01, 16'd1, F_END_SEQ, 1));
    add_step("refill, later frames", frames, unmeasured);
  endfunction

  // The cellar is used up by chains of nine keys on home entries E0 to FF, and home entries
  // 00 to DF stay empty. A home entry taken in place must leave the vector before the next
  // borrow, which otherwise lands on it.
  function automatic void directed_borrow();
    frame_spec_t frames [$];
    exchange_t x [2];
    exchange_t y [2];
    int first;

    // one loop over all 288 keys, home entries first and then each depth of the chains
    for (int n = 0; n < 288; n++) begin
      int h = n % 32;
      int depth = n / 32;
      int link = (depth == 8 && h >= 2 && h < 6) ? h - 2 : (depth + h) % 4;
      void'(plan_key($sformatf("fill %02h depth %0d", 8'hE0 + h, depth), link / 2, link, 8'hE0 + 8'(h),
                     (depth == 0) ? 8'hE0 + h : 256 + 32 * (depth - 1) + h));
    end
    first = plan_key("borrow X0", 1, 3, 8'h00, 0);
    void'(plan_key("borrow Y0", 0, 1, 8'hE0, 1));
    void'(plan_key("borrow X1", 0, 0, 8'h02, 2));
    void'(plan_key("borrow Y1", 1, 2, 8'hE1, 3));
    place_keys();
    for (int n = 0; n < 288; n++) begin
      frames.push_back(open_spec(placed[n]));
      if (n % 32 == 31) begin
        add_step($sformatf("fill, depth %0d", n / 32), frames, unmeasured, (n == 287) ? 288 : -1);
        frames.delete();
      end
    end
    for (int l = 0; l < 4; l++) begin
      blockers[l] = placed[8 * 32 + 2 + l];
      blocker_depth[l] = 8;
    end
    anchor = placed[6];
    x[0] = placed[first];
    y[0] = placed[first + 1];
    x[1] = placed[first + 2];
    y[1] = placed[first + 3];

    // home entry 00 in place, then a borrow, apart
    add_step("borrow, in place", '{open_spec(x[0])}, unmeasured);
    add_step("borrow, apart", '{open_spec(y[0])}, unmeasured);

    // home entry 02 in place and a borrow back to back, each answered at once
    frames.push_back(open_spec(x[1]));
    frames.push_back(open_spec(y[1]));
    frames.push_back(spec_of(x[1], 1, 8'h02, 16'd0, 24'h0, 0));
    frames.push_back(spec_of(y[1], 1, 8'h02, 16'd0, 24'h0, 0));
    frames.push_back(spec_of(x[0], 0, 8'h01, 16'd1, 24'h0, 0));
    frames.push_back(spec_of(y[0], 0, 8'h01, 16'd1, 24'h0, 0));
    add_step("borrow, back to back", frames, '{4, 28, 4, 31, 4, 31});

    // every later frame of the four stays with its own entry
    frames.delete();
    for (int i = 0; i < 2; i++) begin
      frames.push_back(spec_of(x[i], 0, 8'h01, 16'd3, 24'h0, 2));
      frames.push_back(spec_of(y[i], 0, 8'h01, 16'd2, F_END_SEQ, 1));
      frames.push_back(spec_of(x[i], 1, 8'h02, 16'd1, 24'h0, 0));
      frames.push_back(spec_of(y[i], 1, 8'h04, 16'd0, 24'h0, 3));
      frames.push_back(spec_of(x[i], 0, 8'h01, 16'd2, 24'h0, 0));
    end
    add_step("borrow, later frames", frames, unmeasured);
  endfunction

  // The case's descriptors are queued behind three rounds of blocker hits, so the engine takes
  // them back to back in list order. WAIT_CYCLES over the burst must stay within the service
  // times that the specification gives, plus what it counts around a lone first-probe hit.
  task automatic directed_burst(string label, frame_spec_t frames [$], int cycles [$]);
    frame_spec_t all [$];
    bit [31:0] wait_start;
    bit [31:0] wait_end;
    bit [31:0] retired_start;
    bit [31:0] retired_queued;
    int lone = 0;
    int budget = 0;
    int blocked = 0;

    // a lone first-probe hit, then the blockers and the case
    for (int pass = 0; pass < 2; pass++) begin
      all.delete();
      if (pass == 0) begin
        anchor_count++;
        all.push_back(spec_of(anchor, 0, 8'h01, 16'(anchor_count), 24'h0, 0));
      end
      else begin
        for (int round = 0; round < 3; round++)
          for (int l = 0; l < 4; l++) begin
            all.push_back(blocker_spec(l));
            budget += 4 + 3 * blocker_depth[l];
            blocked++;
          end
        foreach (frames[i]) begin
          all.push_back(frames[i]);
          budget += cycles[i];
        end
      end
      read_counter(REG_WAIT_CYCLES, wait_start);
      read_counter(REG_RETIRED, retired_start);
      send_ordered(all);

      // every descriptor of the case is queued before the last blocker retires
      wait_words_sent();
      repeat (12) @(posedge rx_wclk);
      read_counter(REG_RETIRED, retired_queued);
      checks++;
      if (pass == 1 && retired_queued - retired_start >= blocked)
        fail($sformatf("%s: %0d of %0d blockers retired before the case was queued, so it was not back to back",
                       label, retired_queued - retired_start, blocked));
      wait_retired();
      read_counter(REG_WAIT_CYCLES, wait_end);
      if (pass == 0)
        lone = wait_end - wait_start;
    end

    $display("bench: %s: %0d descriptors back to back in %0d wait cycles; service times %0d, plus %0d around a lone hit",
             label, all.size(), wait_end - wait_start, budget, lone - 4);
    checks++;
    if (lone < 4)
      fail($sformatf("%s: WAIT_CYCLES counts %0d cycles for a lone first-probe hit", label, lone));
    if (wait_end - wait_start > budget + lone - 4)
      fail($sformatf("%s: %0d wait cycles for %0d descriptors, above the %0d that the service times give", label,
                     wait_end - wait_start, all.size(), budget + lone - 4));
  endtask

  task automatic test_directed();
    frame_spec_t frames [$];
    int cycles [$];
    int first_frame;
    int first_cycle;
    bit [31:0] data;
    string names [3] = '{"read-modify-write within 5 cycles", "free-list refill at the pop",
                         "home entry taken in place leaves the vector"};
    for (int phase = 0; phase < 3; phase++) begin
      $display("bench: directed case, %s", names[phase]);

      // a clean table, with the sweep held off so that no entry returns to the free list
      @(posedge clk_core);
      #1.0;
      assert_resets(1, 0, 0);
      hold_low(0);
      release_resets(1, 0, 0);
      wait_init_done();
      reg_write(REG_CTRL, 0);
      directed_keys.delete();
      directed_orig = 24'h0D1000 + 24'(phase);
      key_plans.delete();
      placed.delete();
      blocker_count = '{0, 0, 0, 0};
      anchor_count = 0;
      step_frames.delete();
      step_cycles.delete();
      step_size.delete();
      step_burst.delete();
      step_label.delete();
      step_open.delete();
      case (phase)
        0: directed_append();
        1: directed_refill();
        default: directed_borrow();
      endcase

      first_frame = 0;
      first_cycle = 0;
      foreach (step_size[s]) begin
        frames.delete();
        cycles.delete();
        for (int i = 0; i < step_size[s]; i++) begin
          frames.push_back(step_frames[first_frame + i]);
          if (step_burst[s])
            cycles.push_back(step_cycles[first_cycle + i]);
        end
        first_frame += step_size[s];
        first_cycle += cycles.size();
        if (step_burst[s])
          directed_burst(step_label[s], frames, cycles);
        else begin
          send_ordered(frames);
          wait_retired();
        end
        if (step_open[s] >= 0) begin
          reg_read(REG_STATUS, data);
          expect_equal($sformatf("STATUS.OPEN after %s", step_label[s]), data[25:16], step_open[s]);
        end
      end

      // close every exchange, one every 27 cycles so that export keeps up; each record must show
      // its known entry
      frames.delete();
      foreach (placed[i]) begin
        frames.push_back(spec_of(placed[i], 1, 8'h0F, 16'd0, F_LAST_SEQ | F_END_SEQ, 0));
        if (i % 32 == 31 || i == placed.size() - 1) begin
          send_ordered(frames, 12);
          wait_retired();
          frames.delete();
        end
      end
      drain();
      checks++;
      foreach (model.known_entry[key])
        fail($sformatf("record of %s, expected in table entry %0d, never arrived", key_text(key),
                       model.known_entry[key]));
      check_registers();
    end
  endtask

  // Table capacity. An entry whose exchange has ended is free, so a new exchange must open whenever
  // fewer than 512 are open, wherever the ended entries sit in the chains.
  typedef struct {
    exchange_t x;
    int        frames;
  } lane_entry_t;

  // each link takes its keys from its own quarter of the home entries, and on from there
  function automatic exchange_t lane_exchange(int link, int number, int homes);
    exchange_t x;
    x.pair = link / 2;
    x.orig_link = link;
    x.orig_id = {8'h30 + 8'(link), 16'(number)};
    x.resp_id = 24'h3A0000;
    x.ox_id = ox_with_hash(x.orig_id, x.resp_id, 8'(((64 * link + number) % homes) * (256 / homes)));
    return x;
  endfunction

  // one sequence of the originator, closed by its last frame
  function automatic frame_spec_t lane_frame(exchange_t x, int index, int count);
    bit [23:0] f_ctl = (index == 0) ? F_FIRST_SEQ : 24'h0;
    if (index == count - 1)
      f_ctl |= F_LAST_SEQ | F_END_SEQ;
    return spec_of(x, 0, 8'h01, 16'(index), f_ctl, 0);
  endfunction

  task automatic expect_table(input string what, input int open_count, input int opened, input int closed);
    bit [31:0] untracked;
    bit [31:0] opened_now;
    bit [31:0] closed_now;
    bit [31:0] status;
    read_counter(REG_UNTRACKED, untracked);
    read_counter(REG_OPENED, opened_now);
    read_counter(REG_CLOSED, closed_now);
    reg_read(REG_STATUS, status);
    $display("bench: %s: UNTRACKED %0d, OPENED %0d, CLOSED %0d, STATUS.OPEN %0d", what, untracked, opened_now,
             closed_now, status[25:16]);
    expect_equal({"UNTRACKED ", what}, untracked, 0);
    expect_equal({"OPENED ", what}, opened_now, opened);
    expect_equal({"CLOSED ", what}, closed_now, closed);
    expect_equal({"STATUS.OPEN ", what}, status[25:16], open_count);
  endtask

  // 300 exchanges open, 75 on each link. Each link then ends its oldest exchange and opens a new one,
  // at line rate, so 300 stay open while entries are freed and taken again in every chain.
  task automatic test_turnover(input int homes, input int pairs, input int sweep, input int exchange_frames);
    lane_entry_t lane [4][$];
    lane_entry_t entry;
    int made [4] = '{0, 0, 0, 0};
    int ended [4] = '{0, 0, 0, 0};
    bit busy;
    $display("bench: turnover on %0d home entries, %0d closes, %0d frames an exchange, SWEEP_EN %0d", homes, pairs,
             exchange_frames, sweep);
    wait_init_done();
    if (sweep == 0)
      reg_write(REG_CTRL, 0);

    // Every second frame of a link can end an exchange, close to the export port's rate of one
    // record each 16 clk_core cycles, so a record may be dropped and counted.
    model.allow_drops = 1;

    // the links start a few words apart, so that the closes reach the export port evenly
    for (int l = 0; l < 4; l++)
      u_driver.push_idles(l, 4 * l);
    for (int i = 0; i < 75; i++)
      for (int l = 0; l < 4; l++) begin
        entry.x = lane_exchange(l, made[l]++, homes);
        entry.frames = 1;
        send(lane_frame(entry.x, 0, exchange_frames));
        lane[l].push_back(entry);
      end
    wait_retired();
    expect_table("with 300 open", 300, 300, 0);

    do begin
      busy = 0;
      for (int l = 0; l < 4; l++) begin
        if (ended[l] == pairs / 4)
          continue;
        busy = 1;
        entry = lane[l].pop_front();
        send(lane_frame(entry.x, entry.frames, exchange_frames));
        entry.frames++;
        if (entry.frames < exchange_frames) begin
          lane[l].push_back(entry);
          continue;
        end
        ended[l]++;
        entry.x = lane_exchange(l, made[l]++, homes);
        entry.frames = 1;
        send(lane_frame(entry.x, 0, exchange_frames));
        lane[l].push_back(entry);
      end
    end while (busy);
    wait_retired();
    expect_table($sformatf("after %0d closes and opens", pairs), 300, 300 + pairs, pairs);
    drain();
    check_registers();
  endtask

  // 512 open, two on every home entry
  exchange_t full_pool [$];

  task automatic fill_table();
    exchange_t x;
    full_pool.delete();
    for (int depth = 0; depth < 2; depth++) begin
      for (int h = 0; h < 256; h++) begin
        x.orig_link = (h + depth) % 4;
        x.pair = x.orig_link / 2;
        x.orig_id = {8'h40 + 8'(depth), 16'(h)};
        x.resp_id = 24'h4A0000;
        x.ox_id = ox_with_hash(x.orig_id, x.resp_id, 8'(h));
        send(spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ, 0));
        full_pool.push_back(x);
      end
      wait_retired();
    end
  endtask

  // Each round starts from rst_n with a full table, closes one exchange and opens one of another
  // home entry on another link a set number of words later. The closed exchange is alternately a
  // cellar entry at the tail of its chain and a home entry ahead of one.
  task automatic test_fulltable();
    exchange_t x;
    frame_spec_t close_frame;
    int delays [6] = '{12, 25, 50, 100, 200, 400};
    string place;
    int pick;
    bit [7:0] home;
    foreach (delays[r]) begin
      if (r > 0)
        core_reset_pulse(0);
      wait_init_done();
      fill_table();
      expect_table("with the table full", 512, 512, 0);

      home = 8'(37 * r + 5);
      pick = home;
      place = "home entry";
      if (r % 2 == 0) begin
        pick = 256 + home;
        place = "cellar entry";
      end
      close_frame = spec_of(full_pool[pick], 1, 8'h02, 16'd0, F_LAST_SEQ | F_END_SEQ, 0);
      x.orig_link = (close_frame.link + 1 + r % 3) % 4;
      x.pair = x.orig_link / 2;
      x.orig_id = {8'h48, 16'(r)};
      x.resp_id = 24'h4A0000;
      x.ox_id = ox_with_hash(x.orig_id, x.resp_id, home ^ 8'h80);
      full_pool[pick] = x;
      wait_words_sent();
      send_ordered('{close_frame, spec_of(x, 0, 8'h01, 16'd0, F_FIRST_SEQ, 0)}, delays[r]);
      drain();
      expect_table($sformatf("%s closed, new exchange %0d words later on link %0d", place, delays[r], x.orig_link),
                   512, 513, 1);
      check_registers();
    end

    // close every exchange, spaced out so that export keeps up
    foreach (full_pool[i]) begin
      send(spec_of(full_pool[i], 1, 8'h03, 16'd0, F_LAST_SEQ | F_END_SEQ, 0), 20);
      if (i % 32 == 31)
        wait_retired();
    end
    drain();
    check_registers();
  endtask

  // every capacity case, each from rst_n
  task automatic test_capacity();
    test_turnover(256, 800, 1, 2);
    core_reset_pulse(0);
    test_turnover(64, 400, 0, 2);
    core_reset_pulse(0);
    test_turnover(256, 800, 1, 4);
    core_reset_pulse(0);
    test_fulltable();
  endtask

  task automatic run_test();
    case (test_name)
      "basic": test_basic();
      // the directed engine cases run after the review cases, or alone
      "review", "directed": begin
        if (test_name == "review")
          test_review();
        test_directed();
      end
      "exportdrop": test_exportdrop();
      // the table's capacity after the collisions, each case from rst_n
      "collide": begin
        test_collide();
        core_reset_pulse(0);
        test_capacity();
      end
      "timeout": test_timeout();
      "workload": test_workload();
      "backlog": test_backlog();
      "rxstop": test_rx_stop();
      "random": test_random();
      // run 6 in full: every reset, the sweep across transfers and the stopped word clock
      "reset": begin
        test_reset();
        test_reset_sweep();
        $display("bench: rst_n with the word clock stopped");
        test_rx_stop();
      end
      "reset_sweep": test_reset_sweep();
      "turnover": begin
        int homes = 256;
        int pairs = 800;
        int sweep = 1;
        int exchange_frames = 2;
        void'($value$plusargs("homes=%d", homes));
        void'($value$plusargs("pairs=%d", pairs));
        void'($value$plusargs("sweep=%d", sweep));
        void'($value$plusargs("exchange_frames=%d", exchange_frames));
        test_turnover(homes, pairs, sweep, exchange_frames);
      end
      "fulltable": test_fulltable();
      "capacity": test_capacity();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask
