// ============================================================================
//  prescott_tests.svh    Runs of the Prescott-CSE testbench
// ============================================================================

  // ==========================================================================
  //  Stimulus helpers
  // ==========================================================================

  // Module n keeps timestamps at n modulo 4, so no two modules share one
  function void start_streams(logic [31:0] base);
    for (int n = 0; n < 4; n++)
      next_time[n] = {base[31:2], 2'(n)};
  endfunction

  function void send_stream(int n, int count, int max_step);
    for (int i = 0; i < count; i++) begin
      next_time[n] += 32'(4 * random_range(1, max_step));
      send_record(n, random32(), next_time[n]);
    end
  endfunction

  // Level 0 passes on every event through a term with an empty mask
  task every_event_matches();
    set_term(ALWAYS_TERM, '0, '0, '0);
    set_level(0, 9'(1 << ALWAYS_TERM), 0, 0, 1);
  endtask

  // Term i above ALWAYS_TERM hits while module i mod 4 has channel i / 4 at 1
  task set_bit_terms();
    logic [127:0] bits;
    for (int i = ALWAYS_TERM + 1; i < num_terms; i++) begin
      bits = '0;
      bits[32 * (i % 4) + i / 4] = 1;
      set_term(i, bits, bits, '0);
    end
  endtask

  task expect_stalled(string what, logic [3:0] heads);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;
    reg_read(ADDR_RECORDS, count_before);
    #2000;
    reg_read(ADDR_RECORDS, count_after);
    if (count_after !== count_before)
      fail($sformatf("%s: the merge went on (%0d to %0d records)", what, count_before, count_after));
    reg_read(ADDR_STATUS, status);
    if (status[11:8] !== heads)
      fail($sformatf("%s: STATUS.HEADS is %04b, expected %04b", what, status[11:8], heads));
  endtask

  function logic [63:0] word_at(logic [31:0] time_stamp);
    foreach (capture_words[k])
      if (capture_words[k][31:0] == time_stamp)
        return capture_words[k];
    return '0;
  endfunction

  // Words of the capture in order: time and modules
  task expect_order(logic [31:0] times [$], logic [3:0] modules [$], string what);
    if (capture_words.size() != times.size()) begin
      fail($sformatf("%s: %0d words, expected %0d", what, capture_words.size(), times.size()));
      return;
    end
    foreach (times[k])
      if (capture_words[k][31:0] !== times[k] || capture_words[k][51:48] !== modules[k])
        fail($sformatf("%s: word %0d is %s, expected TIME %08h MODULES %04b", what, k,
                       word_text(capture_words[k]), times[k], modules[k]));
  endtask

  // ==========================================================================
  //  Resets during traffic
  // ==========================================================================

  // A record whose last beat is sampled before the edge of the fall is
  // written, and one whose last beat comes within two edges after it may be
  // written or dropped. Later records are dropped until the frame history has
  // cleared: beat 0 must come seven or more edges after the release of a link
  // reset, five after a core reset. Records that completed before a core
  // reset are gone with the buffers, and sent[] holds only later ones.
  function int classify(int n, sent_t entry);
    int result;
    int unsigned first_taken;
    result = PRESENT;
    foreach (reset_windows[n][w]) begin
      first_taken = reset_windows[n][w].rise + (reset_windows[n][w].core ? 5 : 7);
      if (!reset_windows[n][w].core && entry.last_edge + 1 <= reset_windows[n][w].fall)
        continue;
      if (entry.first_edge >= first_taken)
        continue;
      if (reset_windows[n][w].stopped) begin
        if (entry.last_edge == reset_windows[n][w].fall && result == PRESENT)
          result = UNCERTAIN;
        else
          result = DROPPED;
      end else if (!reset_windows[n][w].core && entry.last_edge <= reset_windows[n][w].fall + 2) begin
        if (result == PRESENT)
          result = UNCERTAIN;
      end else begin
        result = DROPPED;
      end
    end
    return result;
  endfunction

  task begin_deferred();
    defer_model = 1;
    uncertain_records = 0;
    uncertain_kept = 0;
    for (int n = 0; n < 4; n++)
      reset_windows[n].delete();
  endtask

  // An uncertain record counts as written when its timestamp was matched,
  // which works because every event matches in the runs that use this
  task commit_capture();
    int status;
    bit seen;
    logic [31:0] corrected;
    model.hold = 1;
    for (int n = 0; n < 4; n++) begin
      foreach (sent[n][i]) begin
        status = classify(n, sent[n][i]);
        if (sent[n][i].kind == ITEM_MARKER) begin
          if (status == PRESENT)
            model.end_stream(n);
          else if (status == UNCERTAIN)
            fail($sformatf("stimulus: end marker of module %0d within two edges of a link reset", n));
        end else if (status == PRESENT) begin
          model.push(n, {sent[n][i].channels, sent[n][i].timestamp});
        end else if (status == UNCERTAIN) begin
          corrected = sent[n][i].timestamp + model.offset[n];
          seen = 0;
          foreach (capture_words[k])
            if (capture_words[k][31:0] == corrected && capture_words[k][48 + n])
              seen = 1;
          uncertain_records++;
          if (seen) begin
            uncertain_kept++;
            model.push(n, {sent[n][i].channels, sent[n][i].timestamp});
          end
        end
      end
      reset_windows[n].delete();
    end
    $display("deferred capture: %0d records at a reset edge, %0d of them written", uncertain_records,
             uncertain_kept);
    model.hold = 0;
    defer_model = 0;
    model.merge();
    compare_pending();
  endtask

  task link_reset(int n, real length_ns, bit access_after = 1);
    window_t window;
    window.fall = lclk_edges[n];
    window.stopped = !pins.lclk_running[n];
    window.core = 0;
    set_link_reset(n, 0);
    #(length_ns);
    window.rise = lclk_edges[n];
    reset_windows[n].push_back(window);
    set_link_reset(n, 1);
    if (access_after)
      access_after_release($sformatf("link%0d_rst_n", n));
  endtask

  // A register read that starts in the cycle of a release
  task access_after_release(string what);
    logic [31:0] status;
    bit completed;
    reg_access(0, ADDR_STATUS, '0, status, completed, 1);
    if (!completed)
      fail($sformatf("access after %s did not complete", what));
  endtask

  // Waits until link n has just driven beat 'beat' of a record. The check
  // waits a little after the edge, because the transmitter updates tx_beat
  // on that edge.
  task wait_beat(int n, int beat);
    do begin
      @(posedge pins.lclk[n]);
      #0.1;
    end while (tx_beat[n] != beat);
  endtask

  // ==========================================================================
  //  workload
  // ==========================================================================

  task test_workload();
    int first;
    int others;
    int window_start;
    int window_end;
    int cycles;
    real rate;
    watchdog_us = 150.0;
    every_event_matches();

    // Fill every buffer to the pause level with RUN at 0, module 0 earliest
    begin_capture(32'h0000_0100, 4'hF, 0, 0);
    for (int i = 0; i < 460; i++)
      send_record(0, random32(), 32'h0000_1000 + 32'(8 * i));
    for (int n = 1; n < 4; n++)
      for (int i = 0; i < 460; i++)
        send_record(n, random32(), 32'h0001_0000 + 32'(32 * i + 8 * n));
    while (pins.link_pause !== 4'hF)
      #100;
    #800;
    for (int n = 0; n < 4; n++) begin
      while (tx_queue[n].size() > 0 && tx_queue[n][0].kind == ITEM_RECORD)
        void'(tx_queue[n].pop_front());
      send_marker(n);
    end
    wait_links_idle();
    for (int n = 0; n < 4; n++)
      if (records_sent[n] < 384)
        fail($sformatf("link %0d paused after %0d records", n, records_sent[n]));
    $display("buffers hold %0d %0d %0d %0d records", records_sent[0], records_sent[1], records_sent[2],
             records_sent[3]);

    // Drain while every head holds a record: module 0's backlog, then the
    // other three in turn until the first of them runs out
    others = records_sent[1];
    for (int n = 2; n < 4; n++)
      if (records_sent[n] < others)
        others = records_sent[n];
    first = transfers;
    control(1, 4'hF);
    window_start = first + 4;
    window_end = first + records_sent[0] + 3 * (others - 1) - 2;
    for (int k = 0; k < 500 && transfers <= window_end; k++)
      #200;
    if (transfers <= window_end) begin
      fail($sformatf("drain stopped after %0d records", transfers - first));
    end else begin
      cycles = int'(transfer_cycle[window_end] - transfer_cycle[window_start]);
      rate = real'(window_end - window_start) / real'(cycles) * 1000.0 / period_ns;
      $display("merge window: %0d records in %0d cycles", window_end - window_start, cycles);
      $display("FIGURE merge_mrecords_per_s %0.3f", rate);
      if (cycles != window_end - window_start)
        fail($sformatf("%0d idle cycles in the drain while every head holds a record",
                       cycles - (window_end - window_start)));
    end
    check_matches_done();
    check_settled("workload drain");

    // Four full links with the pause held low
    begin_capture(32'h0100_0000, 4'hF);
    pause_forbidden = 1;
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < 300; i++)
        send_record(n, random32(), 32'h0100_0000 + 32'(40 * i + 10 * n + 3));
    wait_links_idle();
    #200;
    pause_forbidden = 0;
    end_capture("workload streaming");
    if (compared < 2500)
      fail($sformatf("only %0d match words compared", compared));
  endtask

  // ==========================================================================
  //  ready
  // ==========================================================================

  task test_ready();
    int mark;
    int gaps;
    watchdog_us = 300.0;
    every_event_matches();
    set_bit_terms();

    // Ready at 1, 1, 0, 0, 1, 1, then random
    begin_capture(32'h0000_0100, 4'hF);
    start_streams(32'h0000_0100);
    ready_mode = READY_PATTERN;
    for (int n = 0; n < 4; n++)
      send_stream(n, 60, 12);
    wait_links_idle();
    ready_mode = READY_RANDOM;
    ready_percent = 40;
    for (int n = 0; n < 4; n++)
      send_stream(n, 100, 12);
    wait_links_idle();

    // Held low until every link pauses, so the queue fills and nothing is lost
    ready_mode = READY_LOW;
    for (int n = 0; n < 4; n++)
      send_stream(n, 560, 12);
    while (pins.link_pause !== 4'hF)
      #100;
    mark = transfers;
    #3000;
    if (transfers != mark)
      fail("a word transferred while match_ready was 0");
    if (!pins.match_valid)
      fail("no word offered while match_ready is held at 0");

    // One word per cycle once ready stays high
    ready_mode = READY_ALWAYS;
    while (transfers <= mark + 420)
      #100;
    gaps = 0;
    for (int i = mark + 20; i < mark + 420; i++)
      if (transfer_cycle[i + 1] != transfer_cycle[i] + 1)
        gaps++;
    if (gaps != 0)
      fail($sformatf("%0d idle cycles in 400 words with match_ready at 1", gaps));
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    wait_links_idle();
    ready_mode = READY_ALWAYS;
    end_capture("ready");
    reg_expect(ADDR_STATUS, 32'h0000_000F, 32'h0000_00FF, "ready, no overflow while paused");

    // Pause level and overflow of buffers that are not read: no module is
    // enabled, and each link sends records 0x00100000 + 4i + n
    begin_capture(32'h0000_0100, 4'b0000);
    for (int n = 0; n < 4; n++)
      for (int i = 0; i < 383; i++)
        send_record(n, random32(), 32'h0010_0000 + 32'(4 * i + n));
    wait_links_idle();
    #400;
    if (pins.link_pause !== 4'h0)
      fail($sformatf("linkN_pause is %04b at 383 records", pins.link_pause));
    for (int n = 0; n < 4; n++)
      send_record(n, random32(), 32'h0010_0000 + 32'(4 * 383 + n));
    wait_links_idle();
    #400;
    if (pins.link_pause !== 4'hF)
      fail($sformatf("linkN_pause is %04b at 384 records", pins.link_pause));

    // Records beyond 512 are dropped and set the sticky flags
    for (int n = 0; n < 4; n++) begin
      tx_ignore_pause[n] = 1;
      for (int i = 384; i < 512; i++)
        send_record(n, random32(), 32'h0010_0000 + 32'(4 * i + n));
    end
    wait_links_idle();
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_00F0, "no overflow at 512 records");
    defer_model = 1;
    for (int n = 0; n < 4; n++)
      for (int i = 512; i < 524; i++)
        send_record(n, random32(), 32'h0010_0000 + 32'(4 * i + n));
    wait_links_idle();
    defer_model = 0;
    for (int n = 0; n < 4; n++)
      tx_ignore_pause[n] = 0;
    #400;
    reg_expect(ADDR_STATUS, 32'h0000_00F0, 32'h0000_00F0, "overflow of every buffer");
    link_reset(3, 73.0);
    #200;
    reg_expect(ADDR_STATUS, 32'h0000_00F0, 32'h0000_00F0, "overflow kept by link3_rst_n");

    // Modules 0 to 2 merge without waiting for module 3, whose records stay
    // buffered into the next capture
    control(1, 4'b0111);
    for (int n = 0; n < 3; n++)
      send_marker(n);
    wait_links_idle();
    check_matches_done();
    check_settled("module 3 not enabled");
    begin_capture(32'h0010_0000, 4'hF);
    for (int n = 0; n < 4; n++) begin
      next_time[n] = 32'h0010_0000 + 32'(4 * 600 + n);
      send_stream(n, 40, 10);
    end
    end_capture("buffered records after a restart");
    reg_expect(ADDR_STATUS, 32'h0000_00FF, 32'h0000_00FF, "overflow after the capture");

    // Core reset clears the flags
    pins.core_rst_n = 0;
    #100;
    pins.core_rst_n = 1;
    model.core_reset();
    #200;
    reg_expect(ADDR_STATUS, 32'h0, 32'h0007_0FFF, "after core reset");
  endtask

  // ==========================================================================
  //  regreset
  // ==========================================================================

  // One register access cut by reg_rst_n or core_rst_n after delay_ns
  task interrupted_access(bit core, bit write, logic [11:0] address, logic [31:0] data,
                          real delay_ns, real length_ns, output logic [31:0] read_data,
                          output bit completed);
    logic [31:0] id;
    bit id_completed;
    logic [31:0] read_value;
    bit done;
    fork
      begin
        reg_access(write, address, data, read_value, done, 0, 40.0);
      end
      begin
        #(delay_ns);
        if (core)
          pins.core_rst_n = 0;
        else
          pins.reg_rst_n = 0;
        #(length_ns);
        if (core) begin
          pins.core_rst_n = 1;
        end else begin
          pins.reg_rst_n = 1;
          reg_access(0, ADDR_ID, '0, id, id_completed, 1);
          if (!id_completed || id[15:0] !== {8'd8, 8'(num_terms)})
            fail($sformatf("read of ID in the first cycle after reg_rst_n gives %08h", id));
        end
      end
    join
    read_data = read_value;
    completed = done;
  endtask

  task write_known_registers(int phase);
    reg_write(ADDR_START, 32'h5A00_0000 + 32'(phase));
    reg_write(ADDR_OFFSET + 0, 32'h0B00_0000 + 32'(phase));
    reg_write(ADDR_OFFSET + 1, 32'h0C00_0000 + 32'(phase));
    reg_write(term_address(0, 0, 1), 32'h7E00_0000 + 32'(phase));
    control(0, 4'hA, 4'h5, 3'd5);
  endtask

  task check_known_registers(string what);
    foreach (check_addresses[i])
      reg_expect_model(check_addresses[i], what);
  endtask

  task test_regreset();
    logic [31:0] data;
    bit completed;
    logic [31:0] old_value;
    logic [31:0] new_value;
    real delay;
    watchdog_us = 300.0;
    check_addresses = '{ADDR_CONTROL, ADDR_START, ADDR_OFFSET + 0, ADDR_OFFSET + 1, ADDR_OFFSET + 2,
                        ADDR_OFFSET + 3, term_address(0, 0, 1), term_address(0, 0, 0)};

    for (int phase = 0; phase < 16; phase++) begin
      delay = 2.7 + 13.3 * phase;

      // reg_rst_n during a write
      write_known_registers(phase);
      old_value = model.read(ADDR_OFFSET + 1);
      new_value = 32'hC0DE_0000 + 32'(phase);
      interrupted_access(0, 1, ADDR_OFFSET + 1, new_value, delay, 31.0 + 3.1 * phase, data, completed);
      reg_read(ADDR_OFFSET + 1, data);
      if (data !== old_value && data !== new_value)
        fail($sformatf("reg_rst_n phase %0d: OFFSET1 reads %08h", phase, data));
      if (completed && data !== new_value)
        fail($sformatf("reg_rst_n phase %0d: acknowledged write lost", phase));
      model.write(ADDR_OFFSET + 1, data);
      check_known_registers($sformatf("reg_rst_n during a write, phase %0d", phase));

      // reg_rst_n during a read
      interrupted_access(0, 0, ADDR_START, '0, delay, 45.0, data, completed);
      if (completed && data !== model.read(ADDR_START))
        fail($sformatf("reg_rst_n phase %0d: read of START gives %08h", phase, data));
      check_known_registers($sformatf("reg_rst_n during a read, phase %0d", phase));

      // core_rst_n during a read of a constant
      interrupted_access(1, 0, ADDR_ID, '0, delay, 40.0 + 5.3 * phase, data, completed);
      if (!completed || data[15:0] !== {8'd8, 8'(num_terms)})
        fail($sformatf("core_rst_n phase %0d: read of ID gives %08h", phase, data));
      model.core_reset();
      check_known_registers($sformatf("core_rst_n during a read, phase %0d", phase));

      // core_rst_n during a read of START: the captured value, or the
      // reset value when the access is performed again
      write_known_registers(phase);
      old_value = model.read(ADDR_START);
      interrupted_access(1, 0, ADDR_START, '0, delay, 47.0, data, completed);
      if (!completed || (data !== old_value && data !== 32'h0))
        fail($sformatf("core_rst_n phase %0d: read of START gives %08h", phase, data));
      model.core_reset();

      // core_rst_n during a write
      new_value = 32'hFACE_0000 + 32'(phase);
      interrupted_access(1, 1, ADDR_START, new_value, delay, 61.0, data, completed);
      if (!completed)
        fail($sformatf("core_rst_n phase %0d: write not acknowledged", phase));
      model.core_reset();
      reg_read(ADDR_START, data);
      if (data !== 32'h0 && data !== new_value)
        fail($sformatf("core_rst_n phase %0d: START reads %08h after a cut write", phase, data));
      model.write(ADDR_START, data);
      check_known_registers($sformatf("core_rst_n during a write, phase %0d", phase));
    end

    // Accesses in the first cycle after each release
    for (int phase = 0; phase < 4; phase++) begin
      #(7.3 * phase);
      pins.core_rst_n = 0;
      #(60.0 + 4.1 * phase);
      pins.core_rst_n = 1;
      model.core_reset();
      reg_access(1, ADDR_START, 32'h1234_5670 + 32'(phase), data, completed, 1);
      model.write(ADDR_START, 32'h1234_5670 + 32'(phase));
      if (!completed)
        fail("write in the first cycle after core_rst_n did not complete");
      reg_expect_model(ADDR_START, "write in the first cycle after core_rst_n");

      #(5.9 * phase);
      pins.reg_rst_n = 0;
      #(50.0 + 3.7 * phase);
      pins.reg_rst_n = 1;
      reg_access(1, ADDR_OFFSET + 2, 32'h4321_0000 + 32'(phase), data, completed, 1);
      model.write(ADDR_OFFSET + 2, 32'h4321_0000 + 32'(phase));
      if (!completed)
        fail("write in the first cycle after reg_rst_n did not complete");
      check_known_registers("write in the first cycle after reg_rst_n");
    end
  endtask

  // ==========================================================================
  //  coincident
  // ==========================================================================

  function logic [127:0] channel_bit(int module_number, int channel);
    logic [127:0] bits;
    bits = '0;
    bits[32 * module_number + channel] = 1;
    return bits;
  endfunction

  task expect_hits(logic [31:0] time_stamp, int term, bit hit, string what);
    logic [63:0] word;
    word = word_at(time_stamp);
    if (word[51:48] == 4'd0)
      fail($sformatf("%s: no match word at %08h", what, time_stamp));
    else if (word[52 + term] !== hit)
      fail($sformatf("%s: term %0d hit is %0b at %08h", what, term, word[52 + term], time_stamp));
  endtask

  task coincident_capture(logic [31:0] base, bit second);
    string what;
    what = second ? "coincident after a restart" : "coincident";
    begin_capture(base, 4'hF);

    // Modules 0 and 1 change channel 0 at one timestamp
    send_record(0, 32'h0, base + 100);
    send_record(1, 32'h0, base + 100);
    send_record(0, 32'h1, base + 1000);
    send_record(1, 32'h1, base + 1000);
    send_record(0, 32'h0, base + 2000);
    send_record(1, 32'h0, base + 2000);
    send_record(0, 32'h1, base + 3000);
    send_record(1, 32'h0, base + 3000);
    send_record(0, 32'h1, base + 4000);
    send_record(1, 32'h1, base + 4000);

    // Module 2 starts with channel 0 high, as it ended the first capture, and
    // module 3 starts with channel 1 high
    send_record(2, 32'h1, base + 500);
    send_record(2, 32'h0, base + 1500);
    send_record(2, 32'h1, base + 2500);
    send_record(3, 32'h2, base + 1000);
    send_record(3, 32'h0, base + 3000);
    end_capture(what);

    expect_hits(base + 1000, 1, 0, {what, ", state that never existed"});
    expect_hits(base + 1000, 2, 1, {what, ", both edges at one timestamp"});
    expect_hits(base + 1000, 5, 1, {what, ", edge of module 0 in a joint event"});
    expect_hits(base + 3000, 1, 1, {what, ", state that existed"});
    expect_hits(base + 3000, 2, 0, {what, ", one edge only"});
    expect_hits(base + 4000, 2, 0, {what, ", module 1 rose while module 0 stayed"});
    expect_hits(base + 500, 3, 0, {what, ", first record of module 2 with the channel high"});
    expect_hits(base + 2500, 3, 1, {what, ", later rise of module 2"});
    expect_hits(base + 1000, 4, 0, {what, ", first record of module 3"});
    expect_hits(base + 3000, 4, 1, {what, ", fall of module 3"});
    if (word_at(base + 1000)[51:48] !== 4'b1011)
      fail($sformatf("%s: MODULES of the joint event is %04b", what, word_at(base + 1000)[51:48]));
  endtask

  // Every channel bit of every module at both levels: records alternate a
  // pattern P with P and one bit flipped, and with ~P for the edges. Term
  // 1 + m hits on P in module m's slice, term 5 + m (when present) on a whole
  // slice going from P to ~P. The records wait in the buffers until RUN rises,
  // so the prefetch queues fill and shift.
  task channel_walk(logic [31:0] base);
    logic [31:0] pattern [4];
    logic [127:0] slice;
    logic [31:0] stamp;
    for (int m = 0; m < 4; m++) begin
      pattern[m] = random32();
      slice = '0;
      slice[32 * m +: 32] = '1;
      set_term(1 + m, {4{pattern[m]}} & slice, slice, '0);
      if (5 + m < num_terms)
        set_term(5 + m, {4{~pattern[m]}} & slice, slice, slice);
    end
    begin_capture(base, 4'hF, 0, 0);
    for (int m = 0; m < 4; m++) begin
      stamp = base + 32'(m);
      for (int k = -2; k < 34; k++) begin
        stamp += 32'd8;
        send_record(m, pattern[m], stamp);
        stamp += 32'd8;
        if (k < 0 || k >= 32)
          send_record(m, ~pattern[m], stamp);
        else
          send_record(m, pattern[m] ^ (32'd1 << k), stamp);
      end
    end
    wait_links_idle();
    control(1, 4'hF);
    end_capture("channel walk");
  endtask

  task test_coincident();
    logic [127:0] value;
    logic [127:0] mask;
    logic [127:0] edges;
    watchdog_us = 200.0;
    every_event_matches();
    set_term(1, channel_bit(0, 0), channel_bit(0, 0) | channel_bit(1, 0), '0);
    set_term(2, channel_bit(0, 0) | channel_bit(1, 0), channel_bit(0, 0) | channel_bit(1, 0),
             channel_bit(0, 0) | channel_bit(1, 0));
    set_term(3, channel_bit(2, 0), channel_bit(2, 0), channel_bit(2, 0));
    set_term(4, '0, channel_bit(3, 1), channel_bit(3, 1));
    set_term(5, channel_bit(0, 0), channel_bit(0, 0), channel_bit(0, 0));
    coincident_capture(32'h0001_0000, 0);
    coincident_capture(32'h0002_0000, 1);
    channel_walk(32'h0004_0000);

    // Random events on a coarse grid, so that many timestamps are shared
    for (int capture = 0; capture < 3; capture++) begin
      for (int i = 1; i < num_terms; i++) begin
        value = {random32(), random32(), random32(), random32()};
        mask = '0;
        for (int k = 0; k < 3; k++)
          mask[32 * random_range(0, 3) + random_range(0, 3)] = 1;
        edges = mask & {random32(), random32(), random32(), random32()};
        set_term(i, value, mask, edges);
      end
      begin_capture(32'h0100_0000 * (capture + 1), 4'hF);
      for (int n = 0; n < 4; n++) begin
        next_time[n] = 32'h0100_0000 * (capture + 1);
        for (int k = 0; k < 120; k++) begin
          next_time[n] += 32'(50 * random_range(1, 3));
          send_record(n, random32() & 32'h0000_000F, next_time[n]);
        end
      end
      end_capture("coincident, random");
    end
  endtask

  // ==========================================================================
  //  wrap
  // ==========================================================================

  task test_wrap();
    logic [31:0] start;
    logic [31:0] distances [$];
    logic [31:0] distance;
    logic [63:0] got [$];
    logic [63:0] want [$];
    int count;
    watchdog_us = 200.0;
    every_event_matches();

    // START before the wrap: 0xFFFFFFF0 precedes 0x00000010
    begin_capture(32'hFFFF_FFE0, 4'b0011);
    send_record(1, random32(), 32'h0000_0010);
    send_record(0, random32(), 32'hFFFF_FFF0);
    end_capture("START before the wrap, two modules");
    expect_order('{32'hFFFF_FFF0, 32'h0000_0010}, '{4'b0001, 4'b0010}, "START before the wrap");

    // Heads load only while RUN is 1, then T is START's
    begin_capture(32'hFFFF_FF00, 4'hF, 0, 0);
    reg_expect(ADDR_LAST, 32'hFFFF_FF00, '1, "T after restart");
    send_record(0, random32(), 32'hFFFF_FF10);
    send_record(0, random32(), 32'hFFFF_FF90);
    send_record(0, random32(), 32'h0000_0010);
    send_record(1, random32(), 32'h0000_0008);
    send_record(1, random32(), 32'h0000_0090);
    send_record(2, random32(), 32'hFFFF_FFF0);
    send_record(2, random32(), 32'h0000_0010);
    send_record(3, random32(), 32'hFFFF_FF10);
    send_record(3, random32(), 32'h0000_0200);
    wait_links_idle();
    #500;
    reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0F00, "heads while RUN is 0");
    if (capture_words.size() != 0)
      fail("match word while RUN is 0");
    control(1, 4'hF);
    end_capture("start before the wrap");
    expect_order('{32'hFFFF_FF10, 32'hFFFF_FF90, 32'hFFFF_FFF0, 32'h0000_0008, 32'h0000_0010,
                   32'h0000_0090, 32'h0000_0200},
                 '{4'b1001, 4'b0001, 4'b0100, 4'b0010, 4'b0101, 4'b0010, 4'b1000}, "order across the wrap");

    // Spans up to 2^31 - 1 across the wrap, with ties across modules
    for (int capture = 0; capture < 2; capture++) begin
      start = capture == 0 ? 32'hC000_0000 : random32();
      begin_capture(start, 4'hF);
      distances.delete();
      distance = 0;
      for (int k = 0; k < 60; k++) begin
        distance += 32'(random_range(1, 32'h0200_0000));
        if (distance[31])
          break;
        distances.push_back(distance);
      end
      distances.push_back(32'h7FFF_FFFF);
      foreach (distances[k]) begin
        count = 0;
        for (int n = 0; n < 4; n++)
          if (chance(45) || (n == 3 && count == 0)) begin
            send_record(n, random32(), start + distances[k]);
            count++;
          end
      end
      end_capture("span below 2^31 across the wrap");
    end

    // Heads more than 2^31 apart: every record once, order free, no hang
    for (int variant = 0; variant < 3; variant++) begin
      begin_capture(32'h0, 4'hF);
      defer_model = 1;
      model.hold = 1;
      send_record((0 + variant) % 4, random32(), 32'h0000_0000);
      send_record((1 + variant) % 4, random32(), 32'h5800_0000);
      send_record((2 + variant) % 4, random32(), 32'hB000_0000);
      send_record((3 + variant) % 4, random32(), 32'h3000_0000);
      for (int n = 0; n < 4; n++)
        send_marker(n);
      wait_links_idle();
      #3000;
      for (int n = 0; n < 4; n++) begin
        model.push(n, {sent[n][0].channels, sent[n][0].timestamp});
        model.end_stream(n);
      end
      model.hold = 0;
      model.merge();
      got = observed;
      want = model.expected;
      observed.delete();
      model.expected.delete();
      defer_model = 0;
      if (got.size() != want.size())
        fail($sformatf("span beyond 2^31: %0d words, expected %0d", got.size(), want.size()));
      foreach (got[k])
        if (got[k][47:32] !== 16'(k))
          fail($sformatf("span beyond 2^31: word %0d has SEQUENCE %0d", k, got[k][47:32]));
      foreach (got[k])
        got[k][47:32] = '0;
      foreach (want[k])
        want[k][47:32] = '0;
      got.sort();
      want.sort();
      foreach (got[k])
        if (k < want.size() && got[k] !== want[k])
          fail($sformatf("span beyond 2^31: %s sent, %s expected", word_text(got[k]), word_text(want[k])));
      reg_expect(ADDR_RECORDS, 32'd4, '1, "span beyond 2^31, RECORD_COUNT");
      reg_expect(ADDR_STATUS, 32'h0000_000F, 32'h0000_0F0F, "span beyond 2^31, STATUS");
    end

    // The engine runs normally afterwards
    begin_capture(32'h8000_0000, 4'hF);
    start_streams(32'h8000_0000);
    for (int n = 0; n < 4; n++)
      send_stream(n, 40, 30);
    end_capture("after the span limit");

    test_merge();
  endtask

  // ==========================================================================
  //  linkreset
  // ==========================================================================

  task sweep_link(int n);
    for (int phase = 0; phase < 8; phase++) begin
      #(random_range(300, 600));
      wait_beat(n, 0);
      #(2.5 + 5.0 * phase);
      link_reset(n, 20.0 + random_range(0, 60), n == 0);
    end
  endtask

  task test_linkreset();
    watchdog_us = 250.0;
    every_event_matches();
    set_bit_terms();

    // A link reset at every phase of a record, on each link
    begin_capture(32'h0000_1000, 4'hF);
    begin_deferred();
    start_streams(32'h0000_1000);
    for (int n = 0; n < 4; n++)
      send_stream(n, 180, 3);
    fork
      sweep_link(0);
      sweep_link(1);
      sweep_link(2);
      sweep_link(3);
    join
    wait_links_idle();
    for (int n = 0; n < 4; n++)
      send_marker(n);
    wait_links_idle();
    #3000;
    commit_capture();
    check_matches_done();
    check_settled("link reset sweep");

    // Reset through the last record and the first beats of the end marker
    for (int variant = 0; variant < 2; variant++) begin
      begin_capture(32'h0010_0000, 4'hF);
      begin_deferred();
      start_streams(32'h0010_0000);
      send_stream(2, 30, 4);
      send_marker(2);
      for (int n = 0; n < 4; n++)
        if (n != 2)
          send_stream(n, 60, 4);
      do
        wait_beat(2, 0);
      while (tx_queue[2].size() > 1);
      if (variant == 0) begin
        wait_beat(2, 2);
        link_reset(2, 33.0);
      end else begin
        repeat (4)
          @(posedge pins.lclk[2]);
        #1.5;
        link_reset(2, 12.0);
      end
      wait_links_idle();
      #2000;
      reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0004, "end marker cut by link2_rst_n");
      expect_stalled("end marker lost", 4'b1011);
      control(1, 4'hF, 4'b0100);
      for (int n = 0; n < 4; n++)
        if (n != 2)
          send_marker(n);
      wait_links_idle();
      #2000;
      commit_capture();
      check_matches_done();
      check_settled("ended override");
    end

    // lclk1 stops with three beats of a record taken, under reset
    begin_capture(32'h0020_0000, 4'hF);
    begin_deferred();
    start_streams(32'h0020_0000);
    for (int n = 0; n < 4; n++)
      send_stream(n, 50, 4);
    #800;
    wait_beat(1, 2);
    @(posedge pins.lclk[1]);
    #1;
    pins.lclk_running[1] = 0;
    #23.0;
    fork
      link_reset(1, 180.0);
      begin
        #97.0;
        pins.lclk_running[1] = 1;
      end
    join
    wait_links_idle();
    for (int n = 0; n < 4; n++)
      send_marker(n);
    wait_links_idle();
    #3000;
    commit_capture();
    check_matches_done();
    check_settled("stopped lclk1 under reset");

    // link2_rst_n held while core_rst_n is applied and released, with the
    // pause asserted throughout
    set_link_reset(2, 0);
    #100;
    pins.core_rst_n = 0;
    #100;
    pins.core_rst_n = 1;
    model.core_reset();
    #200;
    set_link_reset(2, 1);
    #200;
    if (pins.link_pause !== 4'h0)
      fail($sformatf("linkN_pause is %04b after both resets", pins.link_pause));
  endtask

  // ==========================================================================
  //  ended
  // ==========================================================================

  task test_ended();
    logic [31:0] base;
    watchdog_us = 250.0;
    every_event_matches();
    set_bit_terms();

    // Heads filled together when RUN rises, the earliest on a higher module
    for (int variant = 0; variant < 4; variant++) begin
      base = 32'h0001_0000 * (variant + 1);
      begin_capture(base, 4'hF, 0, 0);
      for (int n = 0; n < 4; n++)
        for (int k = 0; k < 3; k++)
          send_record(n, random32(), base + 32'(1000 * k + 100 * ((variant == 3) ? (n == 1 ? 0 : 4 + n)
                                                                  : (7 - n) ^ variant)));
      wait_links_idle();
      #400;
      reg_expect(ADDR_STATUS, 32'h0, 32'h0000_0F00, "heads while RUN is 0");
      control(1, 4'hF);
      end_capture("heads filled together");
    end

    // First records of links 0 and 1 reach the merge in one cycle while it
    // runs, and module 1's earlier one must win
    for (int variant = 0; variant < 2; variant++) begin
      base = 32'h0008_0000 * (variant + 1);
      begin_capture(base, 4'b0011);
      send_record(0, random32(), base + 32'h300);
      send_record(1, random32(), base + 32'h200 - 32'(variant));
      send_record(0, random32(), base + 32'h400);
      send_record(1, random32(), base + 32'h500);
      end_capture("first records together");
      expect_order('{base + 32'h200 - 32'(variant), base + 32'h300, base + 32'h400, base + 32'h500},
                   '{4'b0010, 4'b0001, 4'b0001, 4'b0010}, "first records together");
    end

    // Last records and end markers that arrive while RUN is 0: the heads
    // then load one a cycle, and a module whose records are still in its
    // queue must not count as finished
    for (int racing = 1; racing < 4; racing++) begin
      base = 32'h0040_0000 * racing;
      begin_capture(base, 4'hF, 0, 0);
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 6; k++)
          send_record(n, random32(), base + 32'(100 * k + 10 * (n == racing ? 0 : n + 1)));
        if (n == racing)
          send_marker(n);
      end
      wait_links_idle();
      #400;
      control(1, 4'hF);
      for (int n = 0; n < 4; n++)
        if (n != racing)
          send_marker(n);
      wait_links_idle();
      check_matches_done();
      check_settled("end marker before RUN rises");
    end

    // The last record directly followed by the end marker, with the merge
    // waiting for that module
    for (int racing = 0; racing < 4; racing++) begin
      base = 32'h0100_0000 * (racing + 1);
      begin_capture(base, 4'hF);
      for (int n = 0; n < 4; n++)
        if (n != racing)
          for (int k = 0; k < 40; k++)
            send_record(n, random32(), base + 32'(40 * k + n + 4));
      wait_links_idle();
      for (int k = 0; k < 5; k++)
        send_record(racing, random32(), base + 32'(100 * k + 2 + 40 * racing));
      send_marker(racing);
      wait_links_idle();
      #1000;
      for (int n = 0; n < 4; n++)
        if (n != racing)
          send_marker(n);
      wait_links_idle();
      check_matches_done();
      check_settled("ended flag and the last record");
    end

    // Two captures with a restart between them. In the second, module 3
    // starts first and the others follow one after another.
    begin_capture(32'h1000_0000, 4'hF);
    start_streams(32'h1000_0000);
    for (int n = 0; n < 4; n++)
      send_stream(n, 30, 10);
    end_capture("first capture");
    begin_capture(32'h2000_0000, 4'hF);
    reg_expect(ADDR_STATUS, 32'h0, 32'h0007_000F, "restart clears the ended flags");
    reg_expect(ADDR_RECORDS, 32'h0, '1, "restart clears RECORD_COUNT");
    reg_expect(ADDR_MATCHES, 32'h0, '1, "restart clears MATCH_COUNT");
    reg_expect(ADDR_LAST, 32'h2000_0000, '1, "restart loads T");
    start_streams(32'h2000_0000);
    for (int n = 3; n >= 0; n--) begin
      send_stream(n, 30, 10);
      wait_links_idle();
      #1500;
      if (n > 0)
        reg_expect(ADDR_RECORDS, 32'h0, '1, "merge before every module has a head");
    end
    end_capture("second capture");

    // A module that never sends is released by the override
    begin_capture(32'h3000_0000, 4'hF);
    start_streams(32'h3000_0000);
    for (int n = 0; n < 4; n++)
      if (n != 1)
        send_stream(n, 20, 10);
    wait_links_idle();
    expect_stalled("module 1 silent", 4'b1101);
    control(1, 4'hF, 4'b0010);
    end_capture("ended override of a silent module");
  endtask

  // ==========================================================================
  //  resets
  // ==========================================================================

  // Puts a record at the head of link n's queue to start on start_edge, and
  // moves the later timestamps up behind it
  function logic [31:0] insert_first_record(int n, logic [31:0] channels, int unsigned start_edge);
    logic [31:0] stamp;
    next_time[n] += 32'd400;
    stamp = next_time[n];
    tx_queue[n].push_front('{ITEM_RECORD, 4, channels, stamp, start_edge, 1});
    foreach (tx_queue[n][i])
      if (i > 0 && tx_queue[n][i].kind == ITEM_RECORD) begin
        next_time[n] += 32'(4 * random_range(1, 8));
        tx_queue[n][i].timestamp = next_time[n];
      end
    tx_active[n] = 1;
    return stamp;
  endfunction

  // Core reset while links stream, the merge runs and words wait in the
  // queue. Links 0 and 2 start a record five beats after the release, which
  // is taken, links 1 and 3 four beats after, which is dropped.
  task core_reset_in_traffic();
    logic [31:0] data;
    logic [31:0] first_stamp [4];
    bit completed;
    window_t window;
    begin_capture(32'h0000_0100, 4'hF);
    start_streams(32'h0000_0100);
    for (int n = 0; n < 4; n++)
      send_stream(n, 200, 8);
    #1500;
    ready_mode = READY_LOW;
    #1500;

    // Words taken so far are the first expected ones, the rest is lost
    for (int n = 0; n < 4; n++)
      tx_hold[n] = 1;
    compare_pending();
    pins.core_rst_n = 0;
    begin_deferred();
    observed.delete();
    model.core_reset();
    for (int n = 0; n < 4; n++)
      sent[n].delete();
    #40;
    if (pins.link_pause !== 4'hF)
      fail($sformatf("linkN_pause is %04b during core reset", pins.link_pause));
    #93.0;
    for (int n = 0; n < 4; n++) begin
      window.fall = 0;
      window.rise = lclk_edges[n];
      window.stopped = 0;
      window.core = 1;
      reset_windows[n].push_back(window);
    end
    pins.core_rst_n = 1;
    for (int n = 0; n < 4; n++) begin
      first_stamp[n] = insert_first_record(n, 32'hCAFE_0000 + 32'(n),
                                           reset_windows[n][0].rise + 5 - n % 2);
      tx_hold[n] = 0;
    end
    reg_access(0, ADDR_CONTROL, '0, data, completed, 1);
    if (!completed || data !== 32'h0)
      fail($sformatf("CONTROL reads %08h in the first cycle after core_rst_n", data));

    ready_mode = READY_RANDOM;
    reg_expect(ADDR_STATUS, 32'h0, 32'h0007_0FFF, "STATUS after core reset");
    reg_expect(ADDR_RECORDS, 32'h0, '1, "RECORD_COUNT after core reset");
    reg_expect(ADDR_LAST, 32'h0, '1, "T after core reset");
    every_event_matches();
    reg_write(ADDR_START, 32'h0000_0100);
    capture_words.delete();
    control(1, 4'hF, 4'h0, 3'd0, 1);
    wait_links_idle();
    for (int n = 0; n < 4; n++)
      send_marker(n);
    wait_links_idle();
    #3000;
    commit_capture();
    check_matches_done();
    check_settled("core_rst_n in mid-traffic");
    for (int n = 0; n < 4; n++)
      if ((word_at(first_stamp[n])[51:48] != 4'd0) != (n % 2 == 0))
        fail($sformatf("record %0d beats after core_rst_n was released is %s on link %0d", 5 - n % 2,
                       n % 2 == 0 ? "missing" : "taken", n));
  endtask

  task test_resets();
    logic [31:0] data;
    logic [31:0] first_stamp [3];
    logic [31:0] early_stamp [4];
    bit completed;
    watchdog_us = 300.0;
    every_event_matches();
    set_bit_terms();

    // reg_rst_n in mid-traffic, with a read in flight
    begin_capture(32'h0000_0100, 4'hF);
    start_streams(32'h0000_0100);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int n = 0; n < 4; n++)
      send_stream(n, 120, 8);
    #2000;
    fork
      reg_access(0, ADDR_RECORDS, '0, data, completed);
      begin
        #57.0;
        pins.reg_rst_n = 0;
        #71.0;
        pins.reg_rst_n = 1;
        reg_access(0, ADDR_CONTROL, '0, data, completed, 1);
        if (!completed || data !== model.read(ADDR_CONTROL))
          fail($sformatf("CONTROL reads %08h in the first cycle after reg_rst_n", data));
      end
    join
    wait_links_idle();
    end_capture("reg_rst_n in mid-traffic");

    core_reset_in_traffic();

    // Each link reset in mid-traffic, with a record seven beats after each
    // release. Module 3 has ended before its reset.
    every_event_matches();
    set_bit_terms();
    begin_capture(32'h0000_0100, 4'hF);
    begin_deferred();
    start_streams(32'h0000_0100);
    for (int n = 0; n < 3; n++)
      send_stream(n, 160, 8);
    send_stream(3, 60, 8);
    send_marker(3);
    for (int n = 0; n < 4; n++) begin
      #(1000 + 211 * n);
      if (n == 3) begin
        while (tx_active[3])
          #100;
        #300;
      end else begin
        tx_hold[n] = 1;
      end
      link_reset(n, 45.0 + 9.0 * n, 0);
      if (n < 3) begin
        first_stamp[n] = insert_first_record(n, 32'hBEEF_0000 + 32'(n), reset_windows[n][$].rise + 7);
        tx_hold[n] = 0;
      end
      access_after_release($sformatf("link%0d_rst_n", n));
      reg_expect(ADDR_STATUS, 32'h0000_0008, n == 3 ? 32'h0000_00F8 : 32'h0000_00F0,
                 $sformatf("flags after link%0d_rst_n", n));
    end
    wait_links_idle();
    for (int n = 0; n < 3; n++)
      send_marker(n);
    wait_links_idle();
    #3000;
    commit_capture();
    check_matches_done();
    check_settled("link resets in mid-traffic");
    for (int n = 0; n < 3; n++)
      if (word_at(first_stamp[n])[51:48] !== 4'(1 << n))
        fail($sformatf("record seven beats after link%0d_rst_n was released is missing", n));

    // A record six beats after the release of a link reset is dropped
    begin_capture(32'h0000_0100, 4'hF);
    begin_deferred();
    start_streams(32'h0000_0100);
    for (int n = 0; n < 4; n++)
      send_stream(n, 100, 8);
    for (int n = 0; n < 4; n++) begin
      #(700 + 97 * n);
      tx_hold[n] = 1;
      link_reset(n, 41.0 + 7.0 * n, 0);
      early_stamp[n] = insert_first_record(n, 32'hD00D_0000 + 32'(n), reset_windows[n][$].rise + 6);
      tx_hold[n] = 0;
      access_after_release($sformatf("link%0d_rst_n", n));
    end
    wait_links_idle();
    for (int n = 0; n < 4; n++)
      send_marker(n);
    wait_links_idle();
    #3000;
    commit_capture();
    check_matches_done();
    check_settled("records six beats after a link reset");
    for (int n = 0; n < 4; n++)
      if (word_at(early_stamp[n])[51:48] != 4'd0)
        fail($sformatf("record six beats after link%0d_rst_n was released is taken", n));

    test_mode_resets();
  endtask

  // Test mode hands every reset to its pin, so the receivers leave core reset
  // on the first lclkN edge after the release
  task test_mode_resets();
    logic [31:0] data;
    bit completed;
    pins.test_mode = 1;
    #100;
    pins.core_rst_n = 0;
    #60;
    pins.core_rst_n = 1;
    model.core_reset();
    fork
      for (int n = 0; n < 4; n++)
        fork
          automatic int link = n;
          begin
            repeat (3)
              @(posedge pins.lclk[link]);
            #1;
            if (pins.link_pause[link] !== 1'b0)
              fail($sformatf("link%0d_pause is 1 three edges after core_rst_n in test mode", link));
          end
        join_none
      begin
        reg_access(0, ADDR_ID, '0, data, completed, 1);
        if (!completed || data[15:0] !== {8'd8, 8'(num_terms)})
          fail($sformatf("ID reads %08h after core_rst_n in test mode", data));
      end
    join
    wait fork;
    pins.reg_rst_n = 0;
    #50;
    pins.reg_rst_n = 1;
    reg_access(0, ADDR_ID, '0, data, completed, 1);
    if (!completed || data[15:0] !== {8'd8, 8'(num_terms)})
      fail($sformatf("ID reads %08h after reg_rst_n in test mode", data));

    every_event_matches();
    set_bit_terms();
    begin_capture(32'h0000_0100, 4'hF);
    start_streams(32'h0000_0100);
    for (int n = 0; n < 4; n++)
      send_stream(n, 40, 8);
    end_capture("test mode");
    pins.test_mode = 0;
  endtask

  // ==========================================================================
  //  registers
  // ==========================================================================

  task test_registers();
    logic [11:0] writable [$];
    logic [11:0] unlisted [$];
    logic [11:0] read_only [$];
    logic [11:0] address;
    logic [31:0] pattern;
    logic [31:0] data;
    bit completed;
    watchdog_us = 300.0;

    // Address lists
    writable.push_back(ADDR_CONTROL);
    writable.push_back(ADDR_START);
    for (int n = 0; n < 4; n++)
      writable.push_back(ADDR_OFFSET + 12'(n));
    for (int i = 0; i < num_terms; i++)
      for (int kind = 0; kind < 3; kind++)
        for (int word = 0; word < 4; word++)
          writable.push_back(term_address(i, kind, word));
    for (int level = 0; level < 8; level++)
      for (int kind = 0; kind < 3; kind++)
        writable.push_back(level_address(level, kind));
    read_only = '{ADDR_STATUS, ADDR_RECORDS, ADDR_MATCHES, ADDR_LAST, ADDR_ID};
    unlisted = '{12'h007, 12'h008, 12'h00F, 12'h014, 12'h01F, 12'h020, 12'h0FF, 12'h203, 12'h21F,
                 12'h220, 12'h2FF, 12'h300, 12'h400, 12'h555, 12'h800, 12'hAAA, 12'hFFF};
    for (int i = 0; i < num_terms; i++)
      unlisted.push_back(term_address(i, 3, random_range(0, 3)));
    for (int i = num_terms; i < 16; i++)
      unlisted.push_back(term_address(i, random_range(0, 2), random_range(0, 3)));
    for (int level = 0; level < 8; level++)
      unlisted.push_back(level_address(level, 3));

    // Reset values
    foreach (writable[i])
      reg_expect_model(writable[i], "reset value");
    foreach (read_only[i])
      reg_expect(read_only[i], model.read(read_only[i]),
                 read_only[i] == ADDR_STATUS ? 32'h0007_0FFF : model.defined_bits(read_only[i]),
                 "reset value");
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'h0, '1, "unlisted address");

    // Write and read back, ones and zeros in every defined bit
    foreach (writable[i]) begin
      address = writable[i];
      pattern = random32();
      if (address == ADDR_CONTROL)
        pattern[0] = 0;
      reg_write(address, pattern);
      reg_expect_model(address, "write and read back");
      reg_write(address, ~pattern & ~(address == ADDR_CONTROL ? 32'h1 : 32'h0));
      reg_expect_model(address, "complement read back");
    end
    foreach (writable[i]) begin
      pattern = random32();
      if (writable[i] == ADDR_CONTROL)
        pattern = pattern & ~32'h1;
      reg_write(writable[i], pattern);
    end

    // Read-only and unlisted addresses ignore writes
    foreach (read_only[i]) begin
      reg_access(1, read_only[i], '1, data, completed);
      reg_expect(read_only[i], model.read(read_only[i]),
                 read_only[i] == ADDR_STATUS ? 32'h0007_0FFF : model.defined_bits(read_only[i]),
                 "write to a read-only register");
    end
    foreach (unlisted[i]) begin
      reg_access(1, unlisted[i], '1, data, completed);
      reg_expect(unlisted[i], 32'h0, '1, "write to an unlisted address");
    end
    foreach (writable[i])
      reg_expect_model(writable[i], "no register aliased");

    // RESTART reads 0, and START moves T only at a restart
    pins.core_rst_n = 0;
    #50;
    pins.core_rst_n = 1;
    model.core_reset();
    #100;
    reg_write(ADDR_CONTROL, 32'h8000_0000 | control_word(0, 4'h3, 4'h0, 3'd2, 0));
    reg_expect_model(ADDR_CONTROL, "RESTART reads 0");
    reg_write(ADDR_START, 32'h0ABC_DEF0);
    every_event_matches();
    control(1, 4'hF);
    reg_expect(ADDR_LAST, 32'h0, '1, "START written while RUN is 1");
    control(1, 4'hF, 4'h0, 3'd0, 1);
    reg_expect(ADDR_LAST, 32'h0ABC_DEF0, '1, "T after a restart");

    // Restart and run in one write, with records already buffered
    reg_write(ADDR_START, 32'h0100_0000);
    capture_words.delete();
    control(0, 4'hF);
    start_streams(32'h0100_0000);
    for (int n = 0; n < 4; n++)
      send_stream(n, 30, 20);
    wait_links_idle();
    #500;
    control(1, 4'hF, 4'h0, 3'd0, 1);
    end_capture("restart and run in one write");
    if (capture_words.size() == 0 || capture_words[0][47:32] !== 16'd0)
      fail("SEQUENCE does not start at 0 after a restart");
  endtask

  // ==========================================================================
  //  sequencer
  // ==========================================================================

  task expect_match_times(logic [31:0] times [$], string what);
    if (capture_words.size() != times.size()) begin
      fail($sformatf("%s: %0d matches, expected %0d", what, capture_words.size(), times.size()));
      return;
    end
    foreach (times[k])
      if (capture_words[k][31:0] !== times[k])
        fail($sformatf("%s: match %0d at %08h, expected %08h", what, k, capture_words[k][31:0], times[k]));
  endtask

  task test_sequencer();
    logic [127:0] bits;
    logic [8:0] select;
    int last_level;
    watchdog_us = 300.0;

    // Term i hits while module 0 has channel i at 1
    for (int i = 0; i < num_terms; i++) begin
      bits = '0;
      bits[i] = 1;
      set_term(i, bits, bits, '0);
    end

    // Window limit: t - E equal to WINDOW holds, one more times out
    set_level(0, 9'h001, 0, 0, 1);
    set_level(1, 9'h002, 0, 100, 1);
    begin_capture(32'h0, 4'b0001, 3'd1);
    send_record(0, 1, 1000);
    send_record(0, 2, 1100);
    send_record(0, 1, 2000);
    send_record(0, 2, 2101);
    send_record(0, 3, 2200);
    send_record(0, 2, 2250);
    send_record(0, 1, 3000);
    send_record(0, 3, 3200);
    send_record(0, 2, 3250);
    end_capture("window");
    expect_match_times('{1100, 2250, 3250}, "window");

    // A timed-out event counts once at level 0 when level 0 needs two
    set_level(0, 9'h001, 0, 0, 2);
    set_level(1, 9'h002, 0, 100, 1);
    begin_capture(32'h0, 4'b0001, 3'd1);
    send_record(0, 1, 1000);
    send_record(0, 1, 1010);
    send_record(0, 1, 1200);
    send_record(0, 1, 1210);
    send_record(0, 2, 1250);
    end_capture("count after a timeout");
    expect_match_times('{1250}, "count after a timeout");

    // Large windows on every level: each level is entered at E and passed by
    // an event at E + WINDOW. In the later captures one event comes at
    // E + WINDOW + 1 and times out. It is then evaluated at level 0, where it
    // enters level 1 again in the second capture and fails the condition in
    // the third, and the walk starts over from level 1.
    for (int capture = 0; capture < 3; capture++) begin
      logic [31:0] windows [8];
      logic [31:0] stamp;
      int late;
      set_level(0, 9'h001, 1, 0, 1);
      for (int level = 1; level < 8; level++) begin
        windows[level] = (random32() & 32'h0FFF_FFFF) | 32'h0000_0001;
        set_level(level, 9'h001, 1, windows[level], 1);
      end
      late = capture == 0 ? 8 : random_range(1, 7);
      stamp = 32'h0000_1000;
      begin_capture(32'h0000_0800, 4'b0001, 3'd7);
      send_record(0, 1, stamp);
      for (int level = 1; level < 8 && level <= late; level++) begin
        stamp += windows[level] + (level == late ? 32'd1 : 32'd0);
        send_record(0, level == late && capture == 2 ? 2 : 1, stamp);
      end
      if (capture == 2) begin
        stamp += 32'd100;
        send_record(0, 1, stamp);
      end
      if (late < 8)
        for (int level = 1; level < 8; level++) begin
          stamp += windows[level];
          send_record(0, 1, stamp);
        end
      end_capture($sformatf("window boundaries, late at level %0d", late));
      expect_match_times('{stamp}, "window boundaries");
    end

    // Counts, ANY and ALL, COUNT 0, WINDOW 0
    set_level(0, 9'h003, 1, 0, 3);
    set_level(1, 9'h00C, 0, 0, 0);
    set_level(2, 9'h010, 0, 0, 2);
    begin_capture(32'h0, 4'b0001, 3'd2);
    send_record(0, 1, 100);
    send_record(0, 4, 200);
    send_record(0, 2, 300);
    send_record(0, 0, 400);
    send_record(0, 3, 500);
    send_record(0, 4, 600);
    send_record(0, 12, 700);
    send_record(0, 16, 32'h7000_0000);
    send_record(0, 0, 32'h7000_0100);
    send_record(0, 16, 32'h7000_0200);
    send_record(0, 16, 32'h7000_0300);
    end_capture("counts");
    expect_match_times('{32'h7000_0200}, "counts");

    // SELECT 0 never holds
    set_level(0, 9'h000, 0, 0, 1);
    begin_capture(32'h0, 4'b0001, 3'd0);
    for (int k = 1; k < 12; k++)
      send_record(0, random32(), 32'(100 * k));
    end_capture("SELECT 0");
    expect_match_times('{}, "SELECT 0");

    // Random levels over all four modules
    for (int i = 0; i < num_terms; i++) begin
      bits = '0;
      for (int k = 0; k < 2; k++)
        bits[32 * random_range(0, 3) + random_range(0, 1)] = 1;
      set_term(i, {random32(), random32(), random32(), random32()}, bits,
               chance(30) ? bits & {random32(), random32(), random32(), random32()} : '0);
    end
    for (int capture = 0; capture < 5; capture++) begin
      last_level = random_range(0, capture < 2 ? 3 : 7);
      for (int level = 0; level <= last_level; level++) begin
        select = 9'(random32()) & 9'((1 << num_terms) - 1);
        if (select == 0)
          select = 9'h001;
        set_level(level, select, chance(50), chance(50) ? 32'(random_range(50, 3000)) : 32'h0,
                  16'(random_range(0, 3)));
      end
      begin_capture(32'h0100_0000 * capture, 4'hF, 3'(last_level));
      for (int n = 0; n < 4; n++) begin
        next_time[n] = 32'h0100_0000 * capture;
        for (int k = 0; k < 120; k++) begin
          next_time[n] += 32'(10 * random_range(1, 20));
          send_record(n, random32() & 32'h0000_0003, next_time[n]);
        end
      end
      end_capture($sformatf("sequencer, LAST_LEVEL %0d", last_level));
    end
  endtask

  // ==========================================================================
  //  merge
  // ==========================================================================

  task write_offsets(logic [31:0] offsets [4]);
    for (int n = 0; n < 4; n++)
      reg_write(ADDR_OFFSET + 12'(n), offsets[n]);
  endtask

  // Offsets from 1 to 20000, different on each module
  function void new_offsets(output logic [31:0] offsets [4]);
    for (int n = 0; n < 4; n++)
      offsets[n] = 32'(5000 * n + random_range(1, 5000));
  endfunction

  task expect_no_words(string what);
    #1000;
    if (capture_words.size() != 0)
      fail($sformatf("%s: %0d match words, first %s", what, capture_words.size(),
                     word_text(capture_words[0])));
  endtask

  // Words of a capture in which every record sent forms or joins the event of
  // its corrected time, in order of distance from START
  task expect_merged(logic [31:0] start_time, logic [31:0] offsets [4], string what);
    logic [33:0] keys [$];
    logic [31:0] times [$];
    logic [3:0]  modules [$];
    logic [31:0] stamp;
    int last;
    for (int n = 0; n < 4; n++)
      foreach (sent[n][i])
        if (sent[n][i].kind == ITEM_RECORD)
          keys.push_back({sent[n][i].timestamp + offsets[n] - start_time, 2'(n)});
    keys.sort();
    foreach (keys[k]) begin
      stamp = keys[k][33:2] + start_time;
      last = times.size() - 1;
      if (last >= 0 && times[last] == stamp) begin
        modules[last] |= 4'(1 << keys[k][1:0]);
      end else begin
        times.push_back(stamp);
        modules.push_back(4'(1 << keys[k][1:0]));
      end
    end
    expect_order(times, modules, what);
  endtask

  // Records wait in the prefetch queues with RUN at 0 while the offsets change
  task merge_prefetch(bit restart, string what);
    logic [31:0] start;
    logic [31:0] offsets [4];
    start = 32'h0010_0000;
    write_offsets('{0, 0, 0, 0});
    begin_capture(start, 4'hF, 0, 0);
    start_streams(start);
    for (int n = 0; n < 4; n++)
      send_stream(n, random_range(50, 250), 6);
    wait_links_idle();
    expect_no_words({what, ", RUN 0"});
    reg_expect(ADDR_RECORDS, 32'd0, '1, {what, ", RECORD_COUNT with RUN 0"});

    new_offsets(offsets);
    write_offsets(offsets);
    control(1, 4'hF, 4'h0, 3'd0, restart);
    end_capture(what);
    expect_merged(start, offsets, what);
  endtask

  // Heads of modules 0 to 2 wait for module 3 while the offsets change
  task merge_heads(bit run_held, string what);
    logic [31:0] start;
    logic [31:0] offsets [4];
    logic [31:0] latest;
    start = 32'h0020_0000;
    write_offsets('{0, 0, 0, 0});
    begin_capture(start, 4'hF);
    start_streams(start);
    for (int n = 0; n < 3; n++)
      send_stream(n, random_range(20, 60), 6);
    wait_links_idle();
    #1000;
    expect_stalled({what, ", waiting for module 3"}, 4'b0111);
    expect_no_words({what, ", waiting for module 3"});

    new_offsets(offsets);
    if (!run_held)
      control(0, 4'hF);
    write_offsets(offsets);
    if (!run_held)
      control(1, 4'hF);

    // Module 3 corrected after every other record
    latest = start;
    for (int n = 0; n < 3; n++)
      if (next_time[n] + offsets[n] - start > latest - start)
        latest = next_time[n] + offsets[n];
    for (int k = 1; k <= 5; k++)
      send_record(3, random32(), latest - offsets[3] + 32'(40 * k));
    end_capture(what);
    expect_merged(start, offsets, what);
  endtask

  // Module 0's head is disabled while T moves past it
  task merge_disabled_head(string what);
    logic [31:0] stamp;
    logic [31:0] previous;
    int count;
    write_offsets('{0, 0, 0, 0});
    begin_capture(32'd50, 4'h7);
    send_record(0, random32(), 32'd100);
    send_record(1, random32(), 32'd105);
    wait_links_idle();
    #1000;
    expect_stalled({what, ", heads of modules 0 and 1"}, 4'b0011);

    control(1, 4'h6);
    send_record(2, random32(), 32'd106);
    send_record(2, random32(), 32'd160);
    wait_links_idle();
    #1000;
    expect_order('{32'd105}, '{4'b0010}, {what, ", module 0 disabled"});

    control(1, 4'h7);
    for (int i = 0; i < 10; i++) begin
      send_record(1, random32(), 32'(200 + 10 * i));
      send_record(2, random32(), 32'(201 + 10 * i));
      send_record(0, random32(), 32'(202 + 10 * i));
    end
    end_capture(what);

    // Each record once. Module 0's record at 100 may come anywhere, and the
    // words before it and after it each come in time order.
    if (capture_words.size() != 34)
      fail($sformatf("%s: %0d words, expected 34", what, capture_words.size()));
    for (int n = 0; n < 4; n++)
      foreach (sent[n][i])
        if (sent[n][i].kind == ITEM_RECORD) begin
          count = 0;
          foreach (capture_words[k])
            if (capture_words[k][31:0] == sent[n][i].timestamp && capture_words[k][51:48] == 4'(1 << n))
              count++;
          if (count != 1)
            fail($sformatf("%s: record %0d of module %0d in %0d words", what, sent[n][i].timestamp, n,
                           count));
        end
    previous = 32'd50;
    foreach (capture_words[k]) begin
      stamp = capture_words[k][31:0];
      if (stamp != 32'd100 && stamp <= previous) begin
        fail($sformatf("%s: word %0d is %s after TIME %0d", what, k, word_text(capture_words[k]),
                       previous));
        break;
      end
      previous = stamp;
    end
  endtask

  // Module 1's record of the open event's time leaves the enabled heads
  task merge_open_event(logic [31:0] base, string what);
    write_offsets('{0, 0, 0, 0});
    begin_capture(base - 32'd50, 4'h7);
    send_record(0, random32(), base + 32'd100);
    send_record(1, random32(), base + 32'd100);
    send_record(2, random32(), base + 32'd110);
    wait_links_idle();
    #1000;
    expect_stalled({what, ", waiting for module 0"}, 4'b0110);
    reg_expect(ADDR_RECORDS, 32'd1, '1, {what, ", RECORD_COUNT waiting for module 0"});
    expect_no_words({what, ", waiting for module 0"});

    control(1, 4'h5);
    send_marker(0);
    wait_links_idle();
    #1000;
    expect_order('{base + 32'd100, base + 32'd110}, '{4'b0001, 4'b0100}, {what, ", module 1 disabled"});

    control(1, 4'h7);
    send_marker(1);
    send_marker(2);
    wait_links_idle();
    check_matches_done();
    check_settled(what);
    expect_order('{base + 32'd100, base + 32'd110, base + 32'd100}, '{4'b0001, 4'b0100, 4'b0010}, what);
  endtask

  // The same with two modules, and module 0's next record after the disable
  task merge_open_pair(logic [31:0] base, string what);
    write_offsets('{0, 0, 0, 0});
    begin_capture(base - 32'd50, 4'h3);
    send_record(0, random32(), base + 32'd100);
    send_record(1, random32(), base + 32'd100);
    wait_links_idle();
    #1000;
    expect_stalled({what, ", waiting for module 0"}, 4'b0010);
    reg_expect(ADDR_RECORDS, 32'd1, '1, {what, ", RECORD_COUNT waiting for module 0"});
    expect_no_words({what, ", waiting for module 0"});

    control(1, 4'h1);
    send_record(0, random32(), base + 32'd200);
    wait_links_idle();
    #1000;
    expect_order('{base + 32'd100, base + 32'd200}, '{4'b0001, 4'b0001}, {what, ", module 1 disabled"});

    control(1, 4'h3);
    end_capture(what);
    expect_order('{base + 32'd100, base + 32'd200, base + 32'd100}, '{4'b0001, 4'b0001, 4'b0010}, what);
  endtask

  task merge_capture(string name);
    case (name)
      "prefetch":         merge_prefetch(0, "offsets written over the prefetch queues");
      "prefetch_restart": merge_prefetch(1, "offsets written over the prefetch queues, restart");
      "heads":            merge_heads(0, "offsets written over the heads, RUN 0");
      "heads_run":        merge_heads(1, "offsets written over the heads, RUN 1");
      "disabled":         merge_disabled_head("head disabled while T moves past it");
      "open":             merge_open_event(32'h0030_0000, "event left open by a disabled module");
      "open_pair":        merge_open_pair(32'h0040_0000, "event left open, two modules");
      default:            fail($sformatf("no merge capture named %s", name));
    endcase
  endtask

  // Part of the wrap run. As a run of its own, +case= runs one capture alone.
  task test_merge();
    string names [$];
    string only;
    watchdog_us = now_us() + 150.0;
    every_event_matches();
    names = '{"prefetch", "prefetch_restart", "heads", "heads_run", "disabled", "open", "open_pair"};
    if ($value$plusargs("case=%s", only))
      names = '{only};
    foreach (names[i])
      merge_capture(names[i]);
  endtask

  // ==========================================================================
  //  random
  // ==========================================================================

  task random_ready();
    while (!finished) begin
      #(random_range(200, 3000));
      case (random_range(0, 3))
        0:       ready_mode = READY_ALWAYS;
        1:       ready_mode = READY_LOW;
        default: ready_mode = READY_RANDOM;
      endcase
      ready_percent = random_range(20, 95);
    end
  endtask

  task test_random();
    logic [127:0] mask;
    logic [8:0] select;
    logic [31:0] base;
    logic [31:0] time_stamp;
    int last_level;
    watchdog_us = 400.0;
    fork
      random_ready();
    join_none

    for (int capture = 0; capture < 3; capture++) begin
      control(0, 4'hF);
      for (int n = 0; n < 4; n++)
        reg_write(ADDR_OFFSET + 12'(n), chance(50) ? 32'(random_range(0, 400)) : random32());
      for (int i = 0; i < num_terms; i++) begin
        mask = '0;
        for (int k = 0; k < random_range(0, 4); k++)
          mask[32 * random_range(0, 3) + random_range(0, 3)] = 1;
        set_term(i, {random32(), random32(), random32(), random32()}, mask,
                 mask & {random32(), random32(), random32(), random32()});
      end
      last_level = random_range(0, 4);
      for (int level = 0; level <= last_level; level++) begin
        select = 9'(random32()) & 9'((1 << num_terms) - 1);
        set_level(level, select, chance(50), chance(50) ? 32'(random_range(20, 2000)) : 32'h0,
                  16'(random_range(0, 3)));
      end

      // Shared event times, each module at its own offset
      base = random32();
      begin_capture(base, 4'hF, 3'(last_level));
      time_stamp = base;
      for (int k = 0; k < 240; k++) begin
        time_stamp += 32'(random_range(1, 120));
        for (int n = 0; n < 4; n++)
          if (chance(40))
            send_record(n, random32() & 32'h0F0F_000F, time_stamp - model.offset[n]);
      end
      #(random_range(1000, 4000));
      control(0, 4'hF, 4'h0, 3'(last_level));
      #(random_range(200, 2000));
      control(1, 4'hF, 4'h0, 3'(last_level));
      end_capture($sformatf("random capture %0d", capture), 200.0);
    end
  endtask

  // ==========================================================================
  //  restart
  // ==========================================================================

  // Words of the capture that a restart cut, up to the first word of the next
  // capture, whose SEQUENCE starts again at 0
  function int words_before_restart();
    for (int k = 1; k < observed.size(); k++)
      if (observed[k][47:32] == 16'd0)
        return k;
    return observed.size();
  endfunction

  task expect_restarted(string what);
    reg_expect_model(ADDR_RECORDS, {what, ", RECORD_COUNT"});
    reg_expect_model(ADDR_MATCHES, {what, ", MATCH_COUNT"});
    reg_expect_model(ADDR_LAST, {what, ", T"});
    reg_expect(ADDR_STATUS, 32'h0, 32'h0007_0F0F, {what, ", STATUS"});
  endtask

  // The model holds back while the engine merges. Which events the sequencer
  // decided before the restart is learnt from the words, and the model is
  // then told how many records had left the merge without a decision.
  task cut_by_restart(bit run, int pipeline, string what);
    logic [31:0] word;
    logic [31:0] unused;
    bit completed;
    int decided;
    word = control_word(run, 4'hF, 4'h0, 3'd0, 1);
    reg_access(1, ADDR_CONTROL, word, unused, completed);
    if (!completed)
      fail({what, ": restart not acknowledged"});
    ready_mode = READY_ALWAYS;
    #3000;

    decided = words_before_restart();
    if (decided < 8)
      fail($sformatf("stimulus: %s: only %0d events before the restart", what, decided));
    $display("%s: %0d events decided, %0d records in flight", what, decided, pipeline);
    model.evaluate_events(decided);
    model.discard_records(pipeline);
    model.write(ADDR_CONTROL, word);
    model.hold = 0;
    model.merge();
    compare_pending();
  endtask

  // Heads of modules 0, 2 and 3 wait for module 1 when the restart comes
  task restart_with_heads(string what);
    begin_capture(32'h0000_0100, 4'hF);
    start_streams(32'h0000_0100);
    for (int n = 0; n < 4; n++)
      if (n != 1)
        send_stream(n, 12, 8);
    wait_links_idle();
    #500;
    reg_expect(ADDR_STATUS, 32'h0000_0D00, 32'h0000_0F00, {what, ", heads before the restart"});
    control(1, 4'hF, 4'h0, 3'd0, 1);
    send_stream(1, 12, 8);
    end_capture(what);
  endtask

  // The merge takes one record a cycle from four full queues, so three
  // records have left it without a decision when the restart comes
  task restart_in_stream(bit run, real delay_ns, string what);
    begin_capture(32'h0000_0100, 4'hF, 0, 0);
    model.hold = 1;
    start_streams(32'h0000_0100);
    for (int n = 0; n < 4; n++)
      send_stream(n, 100, 3);
    wait_links_idle();
    #400;
    control(1, 4'hF);
    #(delay_ns);
    cut_by_restart(run, 3, what);
    if (!run) begin
      expect_restarted(what);
      control(1, 4'hF);
    end
    end_capture(what);
  endtask

  // match_ready held at 0 until the queue is full and the merge is held, so
  // no record is between the merge and the sequencer
  task restart_while_held(string what);
    begin_capture(32'h0000_0100, 4'hF, 0, 0);
    model.hold = 1;
    start_streams(32'h0000_0100);
    for (int n = 0; n < 4; n++)
      send_stream(n, 60, 3);
    wait_links_idle();
    ready_mode = READY_LOW;
    control(1, 4'hF);
    #2000;
    cut_by_restart(0, 0, what);
    expect_restarted(what);
    control(1, 4'hF);
    end_capture(what);
  endtask

  task test_restart();
    watchdog_us = 300.0;
    every_event_matches();
    set_bit_terms();
    restart_with_heads("restart with heads waiting");
    restart_in_stream(0, 0.0, "restart in the stream, RUN 0");
    restart_in_stream(1, 150.0, "restart in the stream, RUN 1");
    restart_in_stream(0, 1100.0, "late restart in the stream, RUN 0");
    restart_in_stream(1, 700.0, "late restart in the stream, RUN 1");
    restart_while_held("restart with the match queue full");
  endtask

  // ==========================================================================
  //  pulse
  // ==========================================================================

  // A core_rst_n pulse of 2 ns. In test mode the pin resets every flip-flop
  // directly, so the pulse can fall between two edges of a clock.
  task core_pulse(real after_ns);
    #(after_ns);
    pins.core_rst_n = 0;
    #2.0;
    pins.core_rst_n = 1;
    model.core_reset();
  endtask

  // Nothing from before the pulse is merged or sets an ended flag
  task expect_nothing_left(int n, string what);
    control(1, 4'(1 << n), 4'(1 << n));
    #400;
    reg_expect_model(ADDR_RECORDS, what);
    reg_expect(ADDR_STATUS, model.read(ADDR_STATUS), 32'h0007_0FFF, what);
    control(0, 4'h0);
  endtask

  // The record's last beat is sampled, and the pulse comes in the next lclkN
  // cycle, before the record is written
  task record_pulse(int n);
    send_idle(n, 6);
    send_record(n, random32(), 32'h0000_1000 + 32'(n));
    wait_beat(n, 3);
    repeat (2)
      @(posedge pins.lclk[n]);
    core_pulse(1.0);
    expect_nothing_left(n, $sformatf("record of link %0d before a core_rst_n pulse", n));
  endtask

  task marker_pulse(int n);
    int count;
    send_idle(n, 6);
    count = sent[n].size();
    send_marker(n);
    do begin
      @(posedge pins.lclk[n]);
      #0.1;
    end while (sent[n].size() == count);
    repeat (2)
      @(posedge pins.lclk[n]);
    core_pulse(1.0);
    expect_nothing_left(n, $sformatf("end marker of link %0d before a core_rst_n pulse", n));
  endtask

  // Module n alone drains its backlog at one record a cycle, so its reader
  // issues a read in every cycle when the pulse comes
  task read_pulse(int n);
    int mark;
    set_level(0, 9'(1 << ALWAYS_TERM), 0, 0, 1);
    defer_model = 1;
    for (int i = 0; i < 48; i++)
      send_record(n, random32(), 32'h0000_2000 + 32'(8 * i));
    wait_links_idle();
    #300;
    mark = transfers;
    control(1, 4'(1 << n));
    while (transfers < mark + 6)
      @(posedge pins.core_clk);
    #1.0;
    if (transfer_cycle[$] != core_cycle || transfer_cycle[$ - 3] != core_cycle - 3)
      fail($sformatf("stimulus: module %0d does not merge one record a cycle at the pulse", n));
    core_pulse(0.0);
    observed.delete();
    defer_model = 0;
    expect_nothing_left(n, $sformatf("read of module %0d in flight at a core_rst_n pulse", n));
  endtask

  task test_pulse();
    watchdog_us = 200.0;
    pins.test_mode = 1;
    #100;
    for (int n = 0; n < 4; n++) begin
      record_pulse(n);
      marker_pulse(n);
      read_pulse(n);
    end

    every_event_matches();
    begin_capture(32'h0000_0100, 4'hF);
    start_streams(32'h0000_0100);
    for (int n = 0; n < 4; n++)
      send_stream(n, 20, 8);
    end_capture("after the pulses");
    pins.test_mode = 0;
  endtask

  // ==========================================================================
  //  Dispatch
  // ==========================================================================

  task run_test();
    case (test_name)
      "workload":   test_workload();
      "ready":      test_ready();
      "regreset":   test_regreset();
      "coincident": test_coincident();
      "wrap":       test_wrap();
      "linkreset":  test_linkreset();
      "ended":      test_ended();
      "resets":     test_resets();
      "registers":  test_registers();
      "sequencer":  test_sequencer();
      "merge":      test_merge();
      "random":     test_random();
      "restart":    test_restart();
      "pulse":      test_pulse();
      default:      fail($sformatf("no run named %s", test_name));
    endcase
  endtask
