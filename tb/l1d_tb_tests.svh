  // MINIMUM RESET LENGTHS
  real rst_min_ns = 1.8;
  real hreset_min_ns = 5.0;
  real trst_min_ns = 0.33;
  int unsigned ready_low_streak;

  // A load port held low this long outside reset, initialization and MBIST means lost forward progress.
  always @(sampled) begin
    if (!in_reset && cyc >= ready_allowed_from && !mbist_expected && !last_ld_ready[0] && !last_ld_ready[1]) begin
      ready_low_streak++;
      if (ready_low_streak == 64)
        fail("both load ports not ready for 64 cycles");
    end else begin
      ready_low_streak = 0;
    end
  end

  task automatic power_on_reset();
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    tap_tms = 1'b1;
    fork
      begin
        #(rst_min_ns);
        rst_n = 1'b1;
      end
      begin
        #(hreset_min_ns + 3.3);
        hresetn = 1'b1;
      end
      begin
        #(trst_min_ns + 1.9);
        trst_n = 1'b1;
      end
    join
    wait_ready();
    note($sformatf("ready %0d cycles after rst_n rose", first_ready_after_reset - reset_rise));
    x_check_on = 1'b1;
    tdo_check_on = 1'b1;
  endtask

  task automatic choose_pool(input int set_count, input int tag_count, input int first_set = -1);
    pool_sets.delete();
    pool_tags.delete();
    while (pool_sets.size() < set_count) begin
      bit [7:0] set;
      bit seen;
      set = first_set >= 0 ? 8'(first_set + pool_sets.size()) : 8'(rnd());
      seen = 1'b0;
      foreach (pool_sets[i])
        if (pool_sets[i] == set)
          seen = 1'b1;
      if (!seen)
        pool_sets.push_back(set);
    end
    while (pool_tags.size() < tag_count)
      pool_tags.push_back(rnd());
  endtask

  // Reads every doubleword of every resident pool line on both ports.
  task automatic sweep_pool();
    foreach (pool_sets[s])
      foreach (pool_tags[t]) begin
        bit [39:0] line;
        line = make_line(pool_tags[t], pool_sets[s]);
        if (line_resident(line))
          for (int d = 0; d < 8; d++)
            load(d % 2, line_addr(line, d));
      end
    drain();
  endtask

  task automatic print_counts(input string what);
    note($sformatf("%s: loads %0d (hits %0d, misses %0d, carried %0d) stores %0d (withdrawn %0d) fills %0d (done %0d, cancelled %0d) invalidates %0d",
                   what, count_loads, count_hits, count_misses, count_carried, count_stores, count_store_withdrawn,
                   count_fills, fills_done, fills_cancelled, count_invalidates));
    note($sformatf("%s: victims checked: first invalid %0d, predicted PLRU %0d, PLRU after racing hits %0d", what,
                   victims_checked_invalid, victims_checked_plru, victims_checked_race));
  endtask

  // RANDOM
  task automatic run_random();
    int length;
    if (!$value$plusargs("cycles=%d", length))
      length = 20000;
    // Even seeds crowd three sets with stores, for merges into held rows, full PSQs and forced slots.
    if (seed % 2 == 0) begin
      choose_pool(3, 11);
      load_percent[0] = 90;
      load_percent[1] = 90;
      store_percent = 85;
      full_store_percent = 10;
    end else begin
      choose_pool(6, 12);
    end
    traffic = 1;
    cycles(length);
    traffic = 0;
    drain();
    sweep_pool();
    print_counts("random");
    if (count_hits < 100 || fills_done < 20 || count_invalidates < 5)
      fail("random traffic reached too few hits, fills or invalidates");
  endtask

  // THROUGHPUT
  task automatic run_throughput();
    int unsigned loads_start;
    int unsigned stores_start;
    int unsigned window;
    bit [31:0] tag;
    int base;
    tag = rnd();
    base = rnd_below(200);
    hot_lines.delete();
    for (int i = 0; i < 16; i++) begin
      hot_lines.push_back(make_line(tag, 8'(base + i)));
      fill(hot_lines[i]);
    end
    drain();
    for (int i = 0; i < 16; i++)
      load(i % 2, line_addr(hot_lines[i], 0));
    drain();
    foreach (hot_lines[i])
      if (lsu_way(hot_lines[i]) < 0)
        fail($sformatf("throughput line %h did not hit after its fill", hot_lines[i]));

    window = 1000;
    traffic = 2;
    pattern_start = cyc;
    cycles(100);
    loads_start = count_loads;
    stores_start = count_stores;
    cycles(window);
    $display("FIGURE loads_per_kcycle %0d", (count_loads - loads_start) * 1000 / window);
    $display("FIGURE stores_per_kcycle %0d", (count_stores - stores_start) * 1000 / window);
    traffic = 0;
    drain();
    print_counts("throughput");
    if (count_misses != 0)
      fail($sformatf("throughput run had %0d misses", count_misses));
  endtask

  // WORKLOAD
  task automatic run_workload();
    int unsigned loads_start;
    int unsigned stores_start;
    int unsigned fills_start;
    int unsigned hits_start;
    int unsigned misses_start;
    int unsigned window;
    choose_pool(64, 10);
    foreach (pool_sets[s]) begin
      fill(make_line(pool_tags[0], pool_sets[s]));
      hot_lines.push_back(make_line(pool_tags[0], pool_sets[s]));
    end
    drain();

    load_percent[0] = 100;
    load_percent[1] = 100;
    store_percent = 100;
    window = 3000;
    traffic = 3;
    pattern_start = cyc;
    cycles(200);
    loads_start = count_loads;
    stores_start = count_stores;
    fills_start = count_fills;
    hits_start = count_hits;
    misses_start = count_misses;
    $display("FIGURE full_load_start_ns %0.3f", $realtime);
    cycles(window);
    $display("FIGURE full_load_end_ns %0.3f", $realtime);
    $display("FIGURE workload_loads_per_kcycle %0d", (count_loads - loads_start) * 1000 / window);
    $display("FIGURE workload_stores_per_kcycle %0d", (count_stores - stores_start) * 1000 / window);
    $display("FIGURE workload_fills_per_kcycle %0d", (count_fills - fills_start) * 1000 / window);
    $display("FIGURE workload_hit_percent %0d",
             (count_hits - hits_start) * 100 / ((count_hits - hits_start) + (count_misses - misses_start) + 1));
    $display("FIGURE cycles %0d", window);
    traffic = 0;
    drain();
    print_counts("workload");
  endtask


  // DIRECTED HELPERS
  int unsigned next_fresh_set;

  function automatic bit [7:0] fresh_set();
    next_fresh_set = next_fresh_set + 7;
    return 8'(next_fresh_set * 37 + 11);
  endfunction

  function automatic bit [39:0] fresh_line(input bit [7:0] set);
    return make_line(rnd(), set);
  endfunction

  // A fill with no load to its set around beat 0, so that the bench can predict the victim.
  task automatic fill_wait(input bit [39:0] line);
    quiet_fill_set = line_set(line);
    fill(line);
    drain();
    quiet_fill_set = -1;
  endtask

  // Fills a line and loads it once so that the LSU knows its way.
  task automatic install(input bit [39:0] line, output int way);
    fill_wait(line);
    touch(line);
    way = lsu_way(line);
    if (way < 0)
      fail($sformatf("line %h missed after its fill", line));
  endtask

  task automatic expect_notice(input int set, input int way, input int unsigned since, input string what);
    bit seen;
    seen = 1'b0;
    foreach (notice_log[i])
      if (notice_log[i].set == set && notice_log[i].way == way && notice_log[i].at >= since)
        seen = 1'b1;
    if (!seen)
      fail($sformatf("%s: no kill notice for (%0d,%0d)", what, set, way));
  endtask

  function automatic response_t last_response(input bit [45:0] addr);
    response_t r;
    r = '0;
    foreach (rsp_log[i])
      if (rsp_log[i].addr == addr)
        r = rsp_log[i];
    return r;
  endfunction

  task automatic review(input string id, input string name);
    $display("BENCH review %s %s", id, name);
  endtask

  // INJECTION THROUGH THE REGISTERS
  task automatic arm_data(input int way, input bit [63:0] mask, input bit [7:0] check_mask);
    ahb_write(REG_INJ_MASK_LO, mask[31:0]);
    ahb_write(REG_INJ_MASK_HI, mask[63:32]);
    ahb_write(REG_INJ_CTRL, {8'h00, check_mask, 9'h000, 3'(way), 4'b0001});
  endtask

  task automatic arm_tag(input int copy, input bit [31:0] tag_mask);
    ahb_write(REG_INJ_MASK_LO, tag_mask);
    ahb_write(REG_INJ_MASK_HI, 32'h0);
    ahb_write(REG_INJ_CTRL, {29'h0, 1'(copy), 2'b10});
    tag_inject_next = copy == 0 ? 2'b01 : 2'b10;
  endtask

  task automatic expect_counts(input bit [31:0] ce, input bit [31:0] ue, input bit [31:0] tag, input string what);
    ahb_expect(REG_CE_COUNT, ce, {what, " CE_COUNT"});
    ahb_expect(REG_UE_COUNT, ue, {what, " UE_COUNT"});
    ahb_expect(REG_TAG_COUNT, tag, {what, " TAG_COUNT"});
  endtask

  task automatic clear_errors();
    ahb_write(REG_CE_COUNT, 32'h0);
    ahb_write(REG_UE_COUNT, 32'h0);
    ahb_write(REG_TAG_COUNT, 32'h0);
    ahb_write(REG_LOG_STATUS, 32'h1);
  endtask

  task automatic expect_load(input bit [45:0] addr, input int port, input bit hit, input bit corrected,
                             input bit uncorrectable, input bit [63:0] data, input bit check_data, input string what);
    response_t r;
    rsp_log.delete();
    load(port, addr);
    drain();
    r = last_response(addr);
    if (r.hit !== hit || r.corrected !== corrected || r.uncorrectable !== uncorrectable)
      fail($sformatf("%s: load %h hit %0d corrected %0d uncorrectable %0d, expected %0d %0d %0d", what, addr,
                     r.hit, r.corrected, r.uncorrectable, hit, corrected, uncorrectable));
    if (check_data && r.data !== data)
      fail($sformatf("%s: load %h data %h, expected %h", what, addr, r.data, data));
  endtask

  // ECC CASES
  task automatic ecc_store_single();
    bit [39:0] line;
    int way;
    bit [45:0] addr;
    bit [31:0] where;
    bit [31:0] inj;
    line = fresh_line(fresh_set());
    install(line, way);
    addr = line_addr(line, 5);
    clear_errors();
    arm_data(way, 64'h1 << 17, 8'h00);
    ahb_expect(REG_INJ_CTRL, {25'h0, 3'(way), 4'b0001}, "armed injection");
    store(addr, way, 8'h0F, 64'h1111_2222_3333_4444);
    drain();
    ahb_read(REG_INJ_CTRL, inj);
    if (inj[0] !== 1'b0)
      fail("INJ_CTRL[0] still set after the store's write");
    expect_load(addr, 0, 1'b1, 1'b1, 1'b0, mem_read(addr[45:3]), 1'b1, "single-bit error after a store");
    expect_counts(1, 0, 0, "single-bit store");
    ahb_expect(REG_LOG_STATUS, 32'h1, "log after a corrected error");
    ahb_read(REG_LOG_WHERE, where);
    if (where[7:0] !== line_set(line) || where[10:8] !== 3'(way) || where[14:12] !== 3'd5 || where[23:16] == 8'h00)
      fail($sformatf("LOG_WHERE %h, expected set %0d way %0d sub-bank 5 and a syndrome", where, line_set(line), way));
    expect_load(addr, 1, 1'b1, 1'b1, 1'b0, mem_read(addr[45:3]), 1'b1, "second read of the same error");
    expect_counts(2, 0, 0, "a stored error counts on every read");
    // A store to the row scrubs it.
    store(addr, way, 8'hF0, 64'h5555_6666_7777_8888);
    drain();
    expect_load(addr, 0, 1'b1, 1'b0, 1'b0, mem_read(addr[45:3]), 1'b1, "row after a scrubbing store");
    expect_counts(3, 0, 0, "the scrubbing read counts once");
    clear_errors();
    expect_counts(0, 0, 0, "counters cleared by writes");
    ahb_expect(REG_LOG_STATUS, 32'h0, "log cleared");
    ahb_expect(REG_LOG_WHERE, 32'h0, "log location cleared");
  endtask

  task automatic ecc_store_double();
    bit [39:0] line;
    int way;
    bit [45:0] addr;
    bit [63:0] mask;
    bit [63:0] raw;
    line = fresh_line(fresh_set());
    install(line, way);
    addr = line_addr(line, 2);
    mask = (64'h1 << 3) | (64'h1 << 40);
    clear_errors();
    arm_data(way, mask, 8'h00);
    store(addr, way, 8'h3C, 64'hA5A5_5A5A_0F0F_F0F0);
    drain();
    raw = mem_read(addr[45:3]) ^ mask;
    expect_load(addr, 0, 1'b1, 1'b0, 1'b1, raw, 1'b1, "double-bit error after a partial store");
    expect_counts(0, 1, 0, "double-bit store");
    ahb_expect(REG_LOG_STATUS, 32'h3, "log after an uncorrectable error");

    // A partial store keeps the uncorrectable way's stored bits.
    store(addr, way, 8'h01, 64'h0000_0000_0000_00EE);
    drain();
    expect_load(addr, 1, 1'b1, 1'b0, 1'b1, raw, 1'b1, "uncorrectable way after a partial store");
    expect_counts(0, 3, 0, "partial store read and a load");

    // A full store encodes the way afresh.
    store(addr, way, 8'hFF, 64'h0123_4567_89AB_CDEF);
    drain();
    expect_load(addr, 0, 1'b1, 1'b0, 1'b0, 64'h0123_4567_89AB_CDEF, 1'b1, "way after a full store");
    expect_counts(0, 4, 0, "full store read");
    clear_errors();
  endtask

  // Exactly one doubleword of the filled line carries the injected error.
  task automatic ecc_fill(input bit double);
    bit [39:0] line;
    bit [7:0] set;
    int victim;
    int flagged;
    bit [63:0] mask;
    bit unused;
    set = fresh_set();
    line = fresh_line(set);
    victim = predict_victim(set, 1'b1, unused);
    mask = double ? ((64'h1 << 9) | (64'h1 << 50)) : (64'h1 << 33);
    clear_errors();
    arm_data(victim < 0 ? 0 : victim, mask, 8'h00);
    fill_wait(line);
    rsp_log.delete();
    for (int d = 0; d < 8; d++)
      load(d % 2, line_addr(line, d));
    drain();
    flagged = 0;
    foreach (rsp_log[i]) begin
      if (!rsp_log[i].hit)
        fail($sformatf("fill injection: load %h missed", rsp_log[i].addr));
      if (double ? rsp_log[i].uncorrectable : rsp_log[i].corrected) begin
        flagged++;
        if (double && rsp_log[i].data !== (rsp_log[i].expected ^ mask))
          fail($sformatf("fill injection: raw data %h, expected %h", rsp_log[i].data, rsp_log[i].expected ^ mask));
      end else if (rsp_log[i].corrected || rsp_log[i].uncorrectable) begin
        fail($sformatf("fill injection: load %h has the wrong flag", rsp_log[i].addr));
      end
    end
    if (flagged != 1)
      fail($sformatf("fill injection (%s): %0d doublewords flagged, expected 1", double ? "double" : "single", flagged));
    if (double)
      expect_counts(0, 1, 0, "double-bit fill");
    else
      expect_counts(1, 0, 0, "single-bit fill");

    // A later fill into the same way replaces the uncorrectable doubleword whole.
    if (double) begin
      bit [39:0] next;
      invalidate(line);
      drain();
      next = fresh_line(set);
      fill_wait(next);
      if (model_way(next) != victim)
        fail($sformatf("refill took way %0d, expected the freed way %0d", model_way(next), victim));
      rsp_log.delete();
      for (int d = 0; d < 8; d++)
        load(d % 2, line_addr(next, d));
      drain();
      foreach (rsp_log[i])
        if (!rsp_log[i].hit || rsp_log[i].corrected || rsp_log[i].uncorrectable)
          fail($sformatf("refill over an uncorrectable way: load %h hit %0d flags %0d %0d", rsp_log[i].addr,
                         rsp_log[i].hit, rsp_log[i].corrected, rsp_log[i].uncorrectable));
    end
    clear_errors();
  endtask

  task automatic ecc_check_bits();
    bit [39:0] line;
    int way;
    bit [45:0] addr;
    line = fresh_line(fresh_set());
    install(line, way);
    addr = line_addr(line, 7);
    clear_errors();
    arm_data(way, 64'h0, 8'h10);
    store(addr, way, 8'h80, 64'h7700_0000_0000_0000);
    drain();
    expect_load(addr, 0, 1'b1, 1'b1, 1'b0, mem_read(addr[45:3]), 1'b1, "check-bit error");
    expect_counts(1, 0, 0, "check-bit error");
    clear_errors();
  endtask

  // A single-bit error in every way of every sub-bank, at a different bit each time, is corrected, counted
  // and logged with its place; a second store then scrubs the row.
  task automatic ecc_every_way();
    bit [39:0] lines [8];
    bit [7:0] set;
    int way;
    int bit_index;
    bit [45:0] addr;
    bit [63:0] data;
    bit [31:0] where;
    set = fresh_set();
    for (int w = 0; w < 8; w++) begin
      lines[w] = fresh_line(set);
      install(lines[w], way);
      if (way != w)
        fail($sformatf("ECC sweep: line %0d filled into way %0d", w, way));
    end
    clear_errors();
    for (int w = 0; w < 8; w++) begin
      for (int sb = 0; sb < 8; sb++) begin
        bit_index = (8 * w + sb) * 9 / 8;
        addr = line_addr(lines[w], sb);
        if (bit_index < 64)
          arm_data(w, 64'h1 << bit_index, 8'h00);
        else
          arm_data(w, 64'h0, 8'(1 << (bit_index - 64)));
        data = {rnd(), rnd()};
        store(addr, w, 8'hFF, data);
        drain();
        expect_load(addr, (w + sb) % 2, 1'b1, 1'b1, 1'b0, data, 1'b1, $sformatf("ECC sweep bit %0d", bit_index));
        ahb_read(REG_LOG_WHERE, where);
        if (where[7:0] !== set || where[10:8] !== 3'(w) || where[14:12] !== 3'(sb) || where[23:16] == 8'h00)
          fail($sformatf("ECC sweep: LOG_WHERE %h, expected set %0d way %0d sub-bank %0d", where, set, w, sb));
        store(addr, w, 8'h01, {rnd(), rnd()});
        drain();
        ahb_write(REG_LOG_STATUS, 32'h1);
      end
    end
    expect_counts(128, 0, 0, "ECC sweep, a load and a scrubbing read for each error");
    clear_errors();
  endtask

  // Every data and check column of every way in the given sub-banks takes a single-bit error from a full
  // store. The next store to the same row corrects it on its read, so each error counts once, as corrected.
  // A store is followed by the next arm only three cycles after its acceptance: the arm crosses to clk
  // several cycles later still, after the store's write has taken the previous one.
  task automatic ecc_every_column(input int first_bank, input int last_bank);
    bit [39:0] lines [8];
    bit [7:0] set;
    int way;
    bit [31:0] mask_lo;
    bit [31:0] mask_hi;
    bit [7:0] check_mask;
    int injected;
    set = fresh_set();
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = fresh_line(set);
      install(lines[w], way);
      if (way != w)
        fail($sformatf("column sweep: line %0d filled into way %0d", w, way));
    end
    clear_errors();
    ahb_write(REG_INJ_MASK_LO, 32'h0);
    ahb_write(REG_INJ_MASK_HI, 32'h0);
    mask_lo = 32'h0;
    mask_hi = 32'h0;
    injected = 0;
    for (int column = 0; column < 72; column++) begin
      if (column < 32) begin
        mask_lo = 32'h1 << column;
        ahb_write(REG_INJ_MASK_LO, mask_lo);
      end else if (column < 64) begin
        if (mask_lo != 32'h0) begin
          mask_lo = 32'h0;
          ahb_write(REG_INJ_MASK_LO, mask_lo);
        end
        mask_hi = 32'h1 << (column - 32);
        ahb_write(REG_INJ_MASK_HI, mask_hi);
      end else if (mask_hi != 32'h0) begin
        mask_hi = 32'h0;
        ahb_write(REG_INJ_MASK_HI, mask_hi);
      end
      check_mask = column >= 64 ? 8'(1 << (column - 64)) : 8'h00;
      for (int sb = first_bank; sb <= last_bank; sb++) begin
        for (int w = 0; w < WAYS; w++) begin
          ahb_write(REG_INJ_CTRL, {8'h00, check_mask, 9'h000, 3'(w), 4'b0001});
          store(line_addr(lines[w], sb), w, 8'hFF, {rnd(), rnd()});
          while (st_pending || st_queue.size() > 0)
            cycles(1);
          cycles(3);
          injected++;
        end
      end
    end

    // A last store to each row corrects the last error, and every doubleword then reads clean.
    for (int sb = first_bank; sb <= last_bank; sb++)
      store(line_addr(lines[sb % WAYS], sb), sb % WAYS, 8'h01, {rnd(), rnd()});
    drain();
    expect_counts(injected, 0, 0, $sformatf("column sweep of sub-banks %0d to %0d", first_bank, last_bank));
    rsp_log.delete();
    for (int w = 0; w < WAYS; w++)
      for (int sb = first_bank; sb <= last_bank; sb++)
        load((w + sb) % 2, line_addr(lines[w], sb));
    drain();
    foreach (rsp_log[i])
      if (!rsp_log[i].hit || rsp_log[i].corrected || rsp_log[i].uncorrectable)
        fail($sformatf("column sweep: load %h after the sweep hit %0d corrected %0d uncorrectable %0d", rsp_log[i].addr,
                       rsp_log[i].hit, rsp_log[i].corrected, rsp_log[i].uncorrectable));
    clear_errors();
  endtask

  // PSQ FLAGS AGAINST UNCORRECTABLE WAYS
  // The double-bit mask of these cases stays in INJ_MASK_LO and INJ_MASK_HI, and each injection arms
  // INJ_CTRL alone.
  localparam bit [63:0] PSQ_UE_MASK = (64'h1 << 5) | (64'h1 << 44);

  task automatic inject_uncorrectable(input bit [45:0] addr, input int way, input bit [63:0] data);
    ahb_write(REG_INJ_CTRL, {25'h0, 3'(way), 4'b0001});
    store(addr, way, 8'hFF, data);
    drain();
  endtask

  function automatic bit [7:0] partial_be();
    bit [7:0] be;
    be = psq_be();
    return be == 8'hFF ? 8'h7F : be;
  endfunction

  // Loads of one doubleword on both ports hold its sub-bank while the queued stores are taken, and for
  // some cycles after.
  task automatic hold_bank(input bit [45:0] addr, input int extra);
    int after;
    after = 0;
    while (st_queue.size() > 0 || st_pending || after < extra) begin
      if (st_queue.size() == 0 && !st_pending)
        after++;
      if (ld_queue[0].size() == 0)
        load(0, addr);
      if (ld_queue[1].size() == 0)
        load(1, addr);
      cycles(1);
    end
  endtask

  // Partial stores from all eight entries of a partition's queue leave an uncorrectable way's stored bits
  // as they are, in every way of every given sub-bank.
  task automatic psq_keep_uncorrectable(input int first_bank, input int last_bank);
    bit [39:0] lines [8];
    bit [7:0] set;
    int way;
    bit [45:0] addr;
    bit [63:0] data;
    set = fresh_set();
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = fresh_line(set);
      install(lines[w], way);
    end
    ahb_write(REG_INJ_MASK_LO, PSQ_UE_MASK[31:0]);
    ahb_write(REG_INJ_MASK_HI, PSQ_UE_MASK[63:32]);
    for (int sb = first_bank; sb <= last_bank; sb++) begin
      for (int w = 0; w < WAYS; w++) begin
        addr = line_addr(lines[w], sb);
        data = {rnd(), rnd()};
        inject_uncorrectable(addr, w, data);
        for (int e = 0; e < 8; e++)
          store(addr, w, partial_be(), {rnd(), rnd()});
        drain();
        expect_load(addr, (sb + w) % 2, 1'b1, 1'b0, 1'b1, data ^ PSQ_UE_MASK, 1'b1,
                    $sformatf("uncorrectable way %0d of sub-bank %0d after partial stores from every entry", w, sb));
        store(addr, w, 8'hFF, {rnd(), rnd()});
      end
    end
    drain();
    clear_errors();
  endtask

  // For every entry of every partition's queue: a partial store there keeps an uncorrectable way although
  // a full store arrives behind it, a full store there encodes the way afresh although a partial store
  // arrives behind it, and a full store there that an invalidate kills leaves the way uncorrectable. Loads
  // of another set hold the way's sub-bank, and stores to the partition's other sub-bank fill the entries
  // below.
  task automatic psq_entry_flags();
    bit [39:0] lines [8];
    bit [39:0] other;
    bit [7:0] set;
    int way;
    int bank;
    int v;
    int u;
    bit [45:0] addr;
    bit [45:0] held;
    bit [63:0] data;
    bit [31:0] ue_before;
    set = fresh_set();
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = fresh_line(set);
      install(lines[w], way);
    end
    other = fresh_line(fresh_set());
    install(other, way);
    ahb_write(REG_INJ_MASK_LO, PSQ_UE_MASK[31:0]);
    ahb_write(REG_INJ_MASK_HI, PSQ_UE_MASK[63:32]);
    for (int part = 0; part < 4; part++) begin
      for (int e = 0; e < 8; e++) begin
        bank = part + 4 * (e % 2);
        v = (e + part) % WAYS;
        u = (v + 1) % WAYS;
        addr = line_addr(lines[v], bank);
        held = line_addr(other, bank);
        data = {rnd(), rnd()};
        inject_uncorrectable(addr, v, data);

        // Partial store in entry e, full store behind it
        for (int i = 0; i < e; i++)
          store(line_addr(lines[u], bank ^ 4), u, partial_be(), {rnd(), rnd()});
        store(addr, v, partial_be(), {rnd(), rnd()});
        store(line_addr(lines[u], bank ^ 4), u, 8'hFF, {rnd(), rnd()});
        hold_bank(held, 4);
        drain();
        expect_load(addr, e % 2, 1'b1, 1'b0, 1'b1, data ^ PSQ_UE_MASK, 1'b1,
                    $sformatf("partial store in entry %0d of partition %0d onto an uncorrectable way", e, part));

        // Full store in entry e, partial store behind it
        for (int i = 0; i < e; i++)
          store(line_addr(lines[u], bank ^ 4), u, partial_be(), {rnd(), rnd()});
        store(addr, v, 8'hFF, {rnd(), rnd()});
        store(line_addr(lines[u], bank ^ 4), u, partial_be(), {rnd(), rnd()});
        hold_bank(held, 4);
        drain();
        expect_load(addr, 1 - e % 2, 1'b1, 1'b0, 1'b0, mem_read(addr[45:3]), 1'b1,
                    $sformatf("full store in entry %0d of partition %0d onto an uncorrectable way", e, part));

        // Full store in entry e, killed by an invalidate while its row is held: its read goes first, and
        // the loads then hold the write off until the kill has landed. The hold differs from entry to
        // entry, so that every partition writes the row in each of four cycles after the kill.
        data = {rnd(), rnd()};
        inject_uncorrectable(addr, v, data);
        for (int i = 0; i < e; i++)
          store(line_addr(lines[u], bank ^ 4), u, partial_be(), {rnd(), rnd()});
        store(addr, v, 8'hFF, {rnd(), rnd()});
        while (st_queue.size() > 0 || st_pending)
          cycles(1);
        cycles(3);
        invalidate(lines[v]);
        hold_bank(held, 10 + (e + part) % 4);
        drain();
        ahb_read(REG_UE_COUNT, ue_before);
        store(line_addr(lines[u], bank), u, partial_be(), {rnd(), rnd()});
        drain();
        ahb_expect(REG_UE_COUNT, ue_before + 1,
                   $sformatf("row read after a killed full store in entry %0d of partition %0d", e, part));
        fill_wait(lines[v]);
        touch(lines[v]);
        if (lsu_way(lines[v]) != v)
          fail($sformatf("refill of line %h took way %0d, expected the freed way %0d", lines[v], lsu_way(lines[v]), v));
      end
    end
    clear_errors();
  endtask

  // The column sweep and the PSQ cases are shared out between two runs, the low and the high sub-banks.
  task automatic run_ecc();
    string banks;
    if (!$value$plusargs("banks=%s", banks))
      banks = "low";
    ecc_flags_allowed = 1'b1;
    if (banks == "high") begin
      ecc_every_column(4, 7);
      psq_keep_uncorrectable(4, 7);
      psq_entry_flags();
      return;
    end
    ecc_every_way();
    ecc_store_single();
    ecc_store_double();
    ecc_check_bits();
    ecc_fill(1'b0);
    ecc_fill(1'b1);
    ecc_every_column(0, 3);
    psq_keep_uncorrectable(0, 3);
  endtask

  // TAG ERROR CASES
  // Bad parity in ld0's copy: the line misses there, its way is killed and one tag error is counted.
  task automatic tag_parity_load();
    bit [39:0] line;
    bit [7:0] set;
    int way;
    bit [31:0] where;
    set = fresh_set();
    line = fresh_line(set);
    clear_errors();
    arm_tag(0, 32'h8);
    fill_wait(line);
    way = model_way(line);
    expect_load(line_addr(line, 0), 0, 1'b0, 1'b0, 1'b0, 64'h0, 1'b1, "load through the bad tag copy");
    expect_notice(set, way, 0, "tag parity error");
    expect_counts(0, 0, 1, "tag parity error");
    ahb_expect(REG_LOG_STATUS, 32'h5, "log after a tag error");
    ahb_read(REG_LOG_WHERE, where);
    if (where !== {8'(1 << way), 16'h0, set})
      fail($sformatf("LOG_WHERE %h after a tag error in set %0d way %0d", where, set, way));
    expect_load(line_addr(line, 1), 1, 1'b0, 1'b0, 1'b0, 64'h0, 1'b1, "line after its tag error");
    clear_errors();
  endtask

  // Parity in an invalid way is ignored; parity in another valid way leaves the hit.
  task automatic tag_parity_other_ways();
    bit [39:0] good;
    bit [39:0] bad;
    bit [39:0] third;
    bit [7:0] set;
    int good_way;
    int bad_way;
    int third_way;
    bit [31:0] count;
    set = fresh_set();
    good = fresh_line(set);
    bad = fresh_line(set);
    third = fresh_line(set);
    install(good, good_way);
    clear_errors();
    arm_tag(0, 32'h100);
    fill_wait(bad);
    bad_way = model_way(bad);
    invalidate(bad);
    drain();
    ahb_read(REG_TAG_COUNT, count);
    for (int d = 0; d < 4; d++)
      expect_load(line_addr(good, d), 0, 1'b1, 1'b0, 1'b0, mem_read({good, 3'(d)}), 1'b1, "hit beside an invalid bad-parity way");
    ahb_expect(REG_TAG_COUNT, count, "no tag error from an invalid way");

    arm_tag(0, 32'h100);
    fill_wait(third);
    third_way = model_way(third);
    expect_load(line_addr(good, 4), 0, 1'b1, 1'b0, 1'b0, mem_read({good, 3'd4}), 1'b1, "hit beside a valid bad-parity way");
    expect_notice(set, third_way, 0, "bad-parity way beside a hit");
    ahb_expect(REG_TAG_COUNT, count + 1, "one tag error beside a hit");
    expect_load(line_addr(good, 5), 0, 1'b1, 1'b0, 1'b0, mem_read({good, 3'd5}), 1'b1, "hit after the bad way was cleared");
    clear_errors();
  endtask

  // A duplicate fill puts the line in two ways; the next lookup kills both, each with its own notice.
  task automatic tag_duplicate(input bit by_invalidate);
    bit [39:0] line;
    bit [7:0] set;
    int first;
    int second;
    int unsigned since;
    set = fresh_set();
    line = fresh_line(set);
    clear_errors();
    fill_wait(line);
    first = model_way(line);
    duplicate_fill_allowed = 1'b1;
    fill_wait(line);
    duplicate_fill_allowed = 1'b0;
    second = -1;
    for (int w = 0; w < WAYS; w++)
      if (slot_state[set][w] == SLOT_VALID && slot_line[set][w] == line && w != first)
        second = w;
    since = cyc;
    if (by_invalidate) begin
      invalidate(line);
      drain();
    end else begin
      expect_load(line_addr(line, 0), 0, 1'b0, 1'b0, 1'b0, 64'h0, 1'b1, "load of a line in two ways");
      expect_counts(0, 0, 1, "multi-way hit");
    end
    expect_notice(set, first, since, "duplicate line, first way");
    expect_notice(set, second, since, "duplicate line, second way");
    expect_load(line_addr(line, 3), 1, 1'b0, 1'b0, 1'b0, 64'h0, 1'b1, "duplicate line after its kill");
    clear_errors();
  endtask

  // Bad parity in the invalidate's copy still removes the line.
  task automatic tag_parity_invalidate();
    bit [39:0] line;
    bit [7:0] set;
    int way;
    int unsigned since;
    set = fresh_set();
    line = fresh_line(set);
    clear_errors();
    arm_tag(1, 32'h1);
    fill_wait(line);
    way = model_way(line);
    since = cyc;
    invalidate(line);
    drain();
    expect_notice(set, way, since, "invalidate with bad parity in copy 1");
    expect_load(line_addr(line, 0), 0, 1'b0, 1'b0, 1'b0, 64'h0, 1'b1, "line after an invalidate with bad parity");
    clear_errors();
  endtask

  // An invalidate's tag error found in pipe 1 while pipe 0 is idle. ld0_req_addr is left on a line of
  // another set, so that a log entry taken from pipe 0 shows.
  task automatic park_ld0(input bit [7:0] away);
    load(0, line_addr(fresh_line(away), 5));
    drain();
  endtask

  // Copy 1 is given A's tag, with good parity, in the way that B fills, so the invalidate of A finds A in
  // two ways of pipe 1.
  task automatic tag_log_inval_duplicate();
    bit [7:0] set;
    bit [39:0] line_a;
    bit [39:0] line_b;
    bit [31:0] mask;
    bit [31:0] where;
    int unsigned since;
    set = 8'h6B;
    for (int w = 0; w < WAYS; w++)
      if (slot_state[set][w] != SLOT_EMPTY)
        fail($sformatf("bench: set %h is not empty for the invalidate's tag log case", set));
    line_a = fresh_line(set);
    line_b = fresh_line(set);
    fill_wait(line_a);
    if (model_way(line_a) != 0)
      fail($sformatf("invalidate tag log: line A took way %0d, expected way 0", model_way(line_a)));
    mask = line_a[39:8] ^ line_b[39:8];
    ahb_write(REG_INJ_MASK_LO, mask);
    ahb_write(REG_INJ_MASK_HI, {30'h0, ^mask, 1'b0});
    ahb_write(REG_INJ_CTRL, 32'h0000_0006);
    fill_wait(line_b);
    if (model_way(line_b) != 1)
      fail($sformatf("invalidate tag log: line B took way %0d, expected way 1", model_way(line_b)));
    clear_errors();
    park_ld0(8'hD9);

    // Both ways go. The bench's model knows way 1 as B, so its kill is marked as expected here.
    since = cyc;
    slot_doomed[set][1] = 1'b1;
    slot_doom_inv[set][1] = 1'b0;
    slot_doom_from[set][1] = cyc;
    invalidate(line_a);
    drain();
    expect_notice(set, 0, since, "invalidate of a line that copy 1 holds in two ways, way 0");
    expect_notice(set, 1, since, "invalidate of a line that copy 1 holds in two ways, way 1");
    expect_counts(0, 0, 1, "invalidate tag error in pipe 1");
    ahb_expect(REG_LOG_STATUS, 32'h5, "log after an invalidate's tag error in pipe 1");
    ahb_read(REG_LOG_WHERE, where);
    if (where !== {8'h03, 16'h0, set})
      fail($sformatf("LOG_WHERE %h after an invalidate found set %h in ways 0 and 1 of pipe 1, expected %h", where, set,
                     {8'h03, 16'h0, set}));
    expect_load(line_addr(line_a, 1), 1, 1'b0, 1'b0, 1'b0, 64'h0, 1'b1, "line A after its invalidate");
    expect_load(line_addr(line_b, 2), 0, 1'b0, 1'b0, 1'b0, 64'h0, 1'b1, "line B after the invalidate of A");
    clear_errors();
  endtask

  // Bad parity in copy 1 alone, found by an invalidate in pipe 1.
  task automatic tag_log_inval_parity();
    bit [7:0] set;
    bit [39:0] line;
    bit [31:0] where;
    int way;
    int unsigned since;
    set = fresh_set();
    line = fresh_line(set);
    ahb_write(REG_INJ_MASK_LO, 32'h0);
    ahb_write(REG_INJ_MASK_HI, 32'h2);
    ahb_write(REG_INJ_CTRL, 32'h0000_0006);
    tag_inject_next = 2'b10;
    fill_wait(line);
    way = model_way(line);
    clear_errors();
    park_ld0(set ^ 8'h5A);
    since = cyc;
    invalidate(line);
    drain();
    expect_notice(set, way, since, "invalidate with bad parity in copy 1");
    expect_counts(0, 0, 1, "invalidate parity error in pipe 1");
    ahb_expect(REG_LOG_STATUS, 32'h5, "log after an invalidate's parity error in pipe 1");
    ahb_read(REG_LOG_WHERE, where);
    if (where !== {8'(1 << way), 16'h0, set})
      fail($sformatf("LOG_WHERE %h after an invalidate found bad parity in set %h way %0d of pipe 1, expected %h", where,
                     set, way, {8'(1 << way), 16'h0, set}));
    clear_errors();
  endtask

  task automatic run_inval_log();
    tag_log_inval_duplicate();
    tag_log_inval_parity();
  endtask

  task automatic run_tagerr();
    tag_parity_load();
    tag_parity_other_ways();
    tag_duplicate(1'b0);
    tag_duplicate(1'b1);
    tag_parity_invalidate();
    run_inval_log();
  endtask

  // KILL QUEUE
  // Requests are issued in order from D + 2, one a cycle, while fewer than eight issued requests still owe
  // notices, and each sends its notices from K + 8 or after the previous request's last, one way a cycle.
  // A cycle holds requests back when the requests waiting after it, the lookups comparing in it and a
  // victim chosen in it number ten or more.
  typedef struct packed {
    int unsigned found;
    bit [7:0]    set;
    bit [7:0]    ways;
  } kill_request_t;

  kill_request_t queue_requests [$];
  int unsigned queue_lookups [$];
  bit queue_held [int unsigned];
  notice_t queue_notices [$];

  function automatic void queue_model(input int unsigned from, input int unsigned to);
    int unsigned last [$];
    int unsigned previous_last;
    int next;
    queue_held.delete();
    queue_notices.delete();
    previous_last = 0;
    next = 0;
    for (int unsigned c = from; c <= to; c++) begin
      int owing;
      int count;
      owing = 0;
      foreach (last[i])
        if (last[i] > c)
          owing++;
      if (next < queue_requests.size() && queue_requests[next].found + 2 <= c && owing < 8) begin
        notice_t entry;
        entry.at = c + 8 > previous_last + 1 ? c + 8 : previous_last + 1;
        for (int w = 0; w < WAYS; w++)
          if (queue_requests[next].ways[w]) begin
            entry.set = queue_requests[next].set;
            entry.way = 3'(w);
            queue_notices.push_back(entry);
            entry.at++;
          end
        previous_last = entry.at - 1;
        last.push_back(previous_last);
        next++;
      end
      count = 0;
      for (int i = next; i < queue_requests.size(); i++)
        if (queue_requests[i].found < c)
          count++;
      foreach (queue_lookups[i])
        if (queue_lookups[i] == c)
          count++;
      queue_held[c] = count >= 10;
    end
  endfunction

  function automatic bit [7:0] ways_of(input bit [39:0] line);
    bit [7:0] ways;
    ways = '0;
    for (int w = 0; w < WAYS; w++)
      if (slot_state[line_set(line)][w] == SLOT_VALID && slot_line[line_set(line)][w] == line)
        ways[w] = 1'b1;
    return ways;
  endfunction

  // A lookup or victim choice, counted in its cycle, and its request if it clears any way.
  function automatic void queue_event(input int unsigned found, input bit [7:0] set, input bit [7:0] ways);
    kill_request_t request;
    queue_lookups.push_back(found);
    if (ways != 0) begin
      request.found = found;
      request.set = set;
      request.ways = ways;
      queue_requests.push_back(request);
    end
  endfunction

  // Ready levels of ld0, ld1, fill, invalidate and store, cycle by cycle from queue_record_from.
  localparam int QUEUE_WINDOW = 48;
  bit queue_recording;
  int unsigned queue_record_from;
  bit [4:0] queue_ready [QUEUE_WINDOW];

  always @(sampled)
    if (queue_recording && cyc - 1 >= queue_record_from && cyc - 1 < queue_record_from + QUEUE_WINDOW)
      queue_ready[cyc - 1 - queue_record_from] = {last_st_ready, last_inv_ready, last_fill_ready, last_ld_ready[1],
                                                  last_ld_ready[0]};

  // Both ports load lines held in two ways, so that nearly every lookup kills, until the queue holds
  // requests back from cycle 9 of the burst. The pair of that cycle meets on one sub-bank, so ld1's load
  // is carried into the next, and an invalidate accepted in cycle 8 waits through the backpressure.
  // With tag_write, a fill accepted in cycle 0 puts its tag write into the slot after the backpressure
  // and the invalidate takes the one after that. ld0 then loads the invalidated line again, and no load is
  // taken in the invalidate's slot from A + 6 on, since it would compare with the invalidate.
  task automatic kill_queue_case(input bit tag_write);
    string name;
    bit [39:0] doubled [10];
    bit [39:0] target;
    bit [39:0] incoming;
    bit [7:0] target_ways;
    int unsigned start;
    int unsigned first_held;
    int unsigned last_held;
    int unsigned slot;
    bit late;
    int mismatches;
    response_t r;
    name = tag_write ? "kill queue with a tag write" : "kill queue";

    // Lines in empty sets
    for (int i = 0; i < 10; i++) begin
      doubled[i] = fresh_line(fresh_set());
      fill(doubled[i]);
    end
    target = fresh_line(fresh_set());
    fill(target);
    drain();
    duplicate_fill_allowed = 1'b1;
    for (int i = 0; i < 10; i++)
      fill(doubled[i]);
    drain();
    duplicate_fill_allowed = 1'b0;
    for (int i = 0; i < 10; i++)
      if ($countones(ways_of(doubled[i])) != 2)
        fail($sformatf("%s: line %h is in ways %b, expected two", name, doubled[i], ways_of(doubled[i])));
    target_ways = ways_of(target);
    incoming = fresh_line(fresh_set());

    // Burst
    notice_log.delete();
    rsp_log.delete();
    queue_requests.delete();
    queue_lookups.delete();
    start = cyc;
    queue_record_from = start;
    queue_recording = 1'b1;
    if (tag_write) begin
      fill(incoming);
      queue_event(start + 1, line_set(incoming), 8'h01);
    end
    for (int c = 0; c < 9; c++) begin
      load(0, line_addr(doubled[c], 0));
      queue_event(start + c + 2, line_set(doubled[c]), ways_of(doubled[c]));
      if (tag_write && c == 8) begin
        load(1, line_addr(fresh_line(fresh_set()), 1));
        queue_event(start + c + 2, 8'h00, 8'h00);
      end else begin
        load(1, line_addr(doubled[c], 1));
        queue_event(start + c + 2, line_set(doubled[c]), ways_of(doubled[c]));
      end
    end
    load(0, line_addr(target, 2));
    load(1, line_addr(doubled[9], 2));
    queue_event(start + 11, 8'h00, 8'h00);
    queue_event(start + 12, line_set(doubled[9]), ways_of(doubled[9]));
    load(0, line_addr(target, 3));

    // Backpressure before the invalidate's slot
    queue_model(start, start + QUEUE_WINDOW);
    first_held = 0;
    last_held = 0;
    for (int unsigned c = start; c < start + QUEUE_WINDOW && last_held == 0; c++)
      if (queue_held[c] && first_held == 0)
        first_held = c;
      else if (!queue_held[c] && first_held != 0)
        last_held = c - 1;
    if (first_held != start + 9 || last_held == 0)
      fail($sformatf("%s: the model holds requests back from cycle %0d to %0d, expected from %0d", name, first_held,
                     last_held, start + 9));

    cycles(8);
    invalidate(target);
    cycles(QUEUE_WINDOW - 8);
    drain();
    queue_recording = 1'b0;
    if (inv_last[line_set(target)] != start + 8)
      fail($sformatf("%s: invalidate accepted in %0d, expected %0d", name, inv_last[line_set(target)], start + 8));

    // The invalidate takes the slot after the backpressure, or the next one where a fill's tag write took
    // that slot. Then every request and notice is known.
    slot = last_held + 2;
    if (tag_write) begin
      if (last_fill_done != last_held + 3)
        fail($sformatf("%s: fill_done_valid in %0d, expected %0d for a tag write in slot %0d", name, last_fill_done,
                       last_held + 3, last_held + 2));
      slot = last_held + 3;
    end
    late = slot >= start + 8 + 6;
    queue_event(slot + 2, line_set(target), target_ways);
    r = last_response(line_addr(target, 3));
    queue_event(r.accepted + 2, 8'h00, 8'h00);
    queue_model(start, start + 4 * QUEUE_WINDOW);
    note($sformatf("%s: burst from %0d, requests held back %0d to %0d, invalidate slot %0d", name, start, first_held,
                   last_held, slot));

    // Ready levels. The invalidate waits in Q + 1 in both cases, and in the tag write case also in Q + 2,
    // which holds ld1's ready low in Q + 3, and ld0's too where Q + 3 is A + 6 or later.
    mismatches = 0;
    for (int i = 1; i < QUEUE_WINDOW; i++) begin
      int unsigned c;
      bit held;
      bit [4:0] expected;
      c = start + i;
      held = queue_held[c - 1];
      expected[0] = !(held || c == last_held + 2 || (c == slot && late));
      expected[1] = !(held || c == last_held + 2 || c == slot);
      expected[2] = !(held || (tag_write && c >= start + 2 && c <= last_fill_done));
      expected[3] = !(held || (c > start + 8 && c <= slot));
      expected[4] = 1'b1;
      if (queue_ready[i] != expected) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%s: cycle %0d (held %0d to %0d, invalidate slot %0d): ready st,inv,fill,ld1,ld0 %b, expected %b",
                         name, c, first_held, last_held, slot, queue_ready[i], expected));
      end
    end

    // Loads
    for (int c = 0; c < 9; c++) begin
      r = last_response(line_addr(doubled[c], 0));
      if (r.accepted != start + c || r.hit)
        fail($sformatf("%s: load of a line in two ways accepted %0d hit %0d, expected %0d and a miss", name, r.accepted,
                       r.hit, start + c));
    end
    r = last_response(line_addr(doubled[9], 2));
    if (r.accepted != start + 9 || r.answered != start + 16)
      fail($sformatf("%s: carried load accepted %0d answered %0d, expected %0d and %0d", name, r.accepted, r.answered,
                     start + 9, start + 16));
    r = last_response(line_addr(target, 2));
    if (r.accepted != start + 9 || !r.hit)
      fail($sformatf("%s: load that compares before the invalidate accepted %0d hit %0d", name, r.accepted, r.hit));
    r = last_response(line_addr(target, 3));
    if (r.accepted != (late ? slot + 1 : slot) || r.hit)
      fail($sformatf("%s: first ld0 load after the backpressure accepted %0d hit %0d, expected %0d and a miss", name,
                     r.accepted, r.hit, late ? slot + 1 : slot));

    // Notices
    if (notice_log.size() != queue_notices.size())
      fail($sformatf("%s: %0d notices, expected %0d", name, notice_log.size(), queue_notices.size()));
    mismatches = 0;
    foreach (queue_notices[i])
      if (i < notice_log.size() && notice_log[i] != queue_notices[i]) begin
        mismatches++;
        if (mismatches <= 6)
          fail($sformatf("%s: notice %0d is (%0d,%0d) in %0d, expected (%0d,%0d) in %0d", name, i, notice_log[i].set,
                         notice_log[i].way, notice_log[i].at, queue_notices[i].set, queue_notices[i].way,
                         queue_notices[i].at));
      end
  endtask

  task automatic run_kill_queue();
    kill_queue_case(1'b0);
    kill_queue_case(1'b1);
    run_inval_bound();
  endtask

  // INVALIDATE AGAINST LOADS OF ITS LINE
  // Loads of lines held in several ways drive the kill queue to backpressure, with an invalidate of line T
  // accepted in P - 1 or in P, and T is loaded on ld0, ld1 or both from A on. With tag_write, a fill's
  // beat 0 is placed so that its tag write falls due in Q + 2. Every load of T accepted from A + 6 on must
  // miss and every one accepted in A or earlier must hit. Where the invalidate's slot S is A + 6 or later,
  // neither load port may be ready in S, because a load accepted there compares with the invalidate.
  typedef struct packed {
    int unsigned found;
    int unsigned pipe;
    bit [7:0]    set;
    bit [7:0]    ways;
  } lookup_t;

  lookup_t bound_lookups [$];
  int unsigned bound_cases;
  int unsigned bound_tag_writes;
  int unsigned bound_late_slots;
  int unsigned bound_loads [2][9];
  bit bound_lengths [int];

  // Requests made in one cycle enter the queue in the order pipe 0, pipe 1, victim.
  function automatic void bound_queue(input int unsigned from, input int unsigned to);
    queue_requests.delete();
    queue_lookups.delete();
    for (int unsigned c = from; c <= to; c++)
      for (int pipe = 0; pipe < 3; pipe++)
        foreach (bound_lookups[i])
          if (bound_lookups[i].found == c && bound_lookups[i].pipe == pipe)
            queue_event(c, bound_lookups[i].set, bound_lookups[i].ways);
    queue_model(from, to);
  endfunction

  function automatic void held_run(input int unsigned from, output int unsigned first_held, output int unsigned last_held);
    first_held = 0;
    last_held = 0;
    for (int unsigned c = from; c < from + QUEUE_WINDOW && last_held == 0; c++)
      if (queue_held[c] && first_held == 0)
        first_held = c;
      else if (!queue_held[c] && first_held != 0)
        last_held = c - 1;
  endfunction

  // The burst as planned, every load accepted in its cycle up to last. Cycle k of the burst loads kill
  // line k on both ports, on sub-banks 2k and 2k + 1, with T in its place on a port that loads T from
  // stream on. In cycle kills ld0 loads T and ld1 the last kill line on the same sub-bank, which is carried,
  // or T too.
  function automatic void bound_plan(input int unsigned start, input int kills, input int copies, input bit [1:0] ports,
                                     input int unsigned stream, input int unsigned last, input int unsigned victim);
    lookup_t entry;
    bound_lookups.delete();
    if (victim != 0)
      bound_lookups.push_back('{victim, 2, 8'hFE, 8'h01});
    for (int k = 0; k <= kills && start + k <= last; k++)
      for (int port = 0; port < 2; port++) begin
        bit line_t;
        line_t = k == kills ? (port == 0 || ports[1]) : (ports[port] && start + k >= stream);
        entry.found = start + k + (k == kills && port == 1 && !ports[1] ? 3 : 2);
        entry.pipe = port;
        entry.set = line_t ? 8'hFF : 8'(k);
        entry.ways = line_t ? 8'h00 : 8'((1 << copies) - 1);
        bound_lookups.push_back(entry);
      end
    bound_queue(start - 16, start + QUEUE_WINDOW);
  endfunction

  task automatic inval_bound_case(input int kills, input int copies, input bit inv_in_p, input bit tag_write,
                                  input bit [1:0] ports);
    string name;
    bit [39:0] killed [$];
    bit [7:0] killed_ways [$];
    bit [39:0] target;
    bit [39:0] incoming;
    bit [7:0] target_ways;
    int unsigned start;
    int unsigned first;
    int unsigned held_from;
    int unsigned held_to;
    int unsigned planned_from;
    int unsigned planned_to;
    int unsigned inv_cycle;
    int unsigned victim;
    int unsigned fill_cycle;
    int unsigned slot;
    int inv_pipe;
    int mismatches;
    response_t r;
    name = $sformatf("invalidate bound, %0d kill cycles of %0d ways, invalidate in %s, %0s tag write, T on %s", kills,
                     copies, inv_in_p ? "P" : "P - 1", tag_write ? "a" : "no",
                     ports == 2'b11 ? "both ports" : ports[0] ? "ld0" : "ld1");

    // Lines in empty sets
    for (int i = 0; i <= kills; i++) begin
      killed.push_back(fresh_line(fresh_set()));
      fill(killed[i]);
    end
    target = fresh_line(fresh_set());
    fill(target);
    drain();
    duplicate_fill_allowed = 1'b1;
    for (int copy = 1; copy < copies; copy++) begin
      foreach (killed[i])
        fill(killed[i]);
      drain();
    end
    duplicate_fill_allowed = 1'b0;
    foreach (killed[i]) begin
      killed_ways.push_back(ways_of(killed[i]));
      if ($countones(killed_ways[i]) != copies)
        fail($sformatf("%s: line %h is in ways %b, expected %0d", name, killed[i], killed_ways[i], copies));
    end
    target_ways = ways_of(target);
    incoming = fresh_line(fresh_set());

    // Plan. The invalidate's cycle follows P. The victim choice, in B + 1, is placed for a tag write due in
    // B + 13 = Q + 2, and as a request it can move P and Q, so every place up to P is tried, and the nearest
    // taken where none fits. Both beats are accepted by P, since fill_ready is low from P + 1.
    start = cyc + 24;
    bound_plan(start, kills, copies, ports, start + kills + 1, start + kills, 0);
    held_run(start - 16, planned_from, planned_to);
    if (planned_from != 0) begin
      inv_cycle = inv_in_p ? planned_from : planned_from - 1;
      bound_plan(start, kills, copies, ports, inv_cycle, planned_from, 0);
      held_run(start - 16, planned_from, planned_to);
    end
    victim = 0;
    if (tag_write && planned_from != 0) begin
      int best;
      best = 1000;
      for (int unsigned v = start - 12; v <= planned_from; v++) begin
        int unsigned from;
        int unsigned to;
        bound_plan(start, kills, copies, ports, inv_cycle, planned_from, v);
        held_run(start - 16, from, to);
        if (from == planned_from && to != 0 && (to > v + 10 ? to - v - 10 : v + 10 - to) < best) begin
          best = to > v + 10 ? to - v - 10 : v + 10 - to;
          victim = v;
        end
      end
    end
    if (planned_from == 0 || planned_from < start || (tag_write && victim == 0)) begin
      fail($sformatf("%s: no plan with backpressure in the burst", name));
      return;
    end
    fill_cycle = victim - 1;
    first = tag_write && fill_cycle < start ? fill_cycle : start;

    // Burst
    notice_log.delete();
    rsp_log.delete();
    queue_record_from = first;
    queue_recording = 1'b1;
    cycles(int'(first - cyc));
    for (int unsigned c = first; c < start + kills + 20; c++) begin
      int k;
      k = int'(c - start);
      if (tag_write && c == fill_cycle)
        fill(incoming);
      if (c == inv_cycle)
        invalidate(target);
      if (k >= 0 && k < kills) begin
        load(0, line_addr(ports[0] && c >= inv_cycle ? target : killed[k], (2 * k) % 8));
        load(1, line_addr(ports[1] && c >= inv_cycle ? target : killed[k], (2 * k + 1) % 8));
      end else if (k == kills) begin
        load(0, line_addr(target, (2 * k) % 8));
        load(1, line_addr(ports[1] ? target : killed[kills], (2 * k) % 8));
      end else if (k > kills) begin
        if (ports[0] && ld_queue[0].size() == 0)
          load(0, line_addr(target, (k + 3) % 8));
        if (ports[1] && ld_queue[1].size() == 0)
          load(1, line_addr(target, (k + 4) % 8));
      end
      cycles(1);
    end
    drain();
    queue_recording = 1'b0;
    if (inv_last[line_set(target)] != inv_cycle)
      fail($sformatf("%s: invalidate accepted in %0d, expected %0d", name, inv_last[line_set(target)], inv_cycle));

    // The invalidate's slot S. Up to P it is the first cycle after A in which a port has no load, accepted
    // or carried. After P it ends the run of inv_ready low that begins in A + 1, since no slot is taken
    // from P + 1 to Q + 1. It looks up in pipe 1 unless port 1 has a load in S.
    slot = 0;
    for (int unsigned c = inv_cycle + 1; c <= planned_from + 40 && slot == 0; c++) begin
      bit busy [2];
      busy = '{1'b0, 1'b0};
      foreach (rsp_log[i])
        if (rsp_log[i].accepted == c || (rsp_log[i].answered - rsp_log[i].accepted == 7 && rsp_log[i].accepted + 1 == c))
          busy[rsp_log[i].port] = 1'b1;
      if (c > planned_from) begin
        if (c + 1 < first + QUEUE_WINDOW && !queue_ready[c + 1 - first][3])
          continue;
      end else if (busy[0] && busy[1]) begin
        continue;
      end
      slot = c;
      inv_pipe = busy[1] ? 0 : 1;
    end

    // The queue as it ran: every lookup in its compare cycle, the kill lines with their ways, the victim
    // choice and the invalidate.
    bound_lookups.delete();
    foreach (rsp_log[i]) begin
      lookup_t entry;
      entry.ways = '0;
      foreach (killed[j])
        if (rsp_log[i].addr[45:6] == killed[j])
          entry.ways = killed_ways[j];
      entry.found = rsp_log[i].accepted + (rsp_log[i].answered - rsp_log[i].accepted == 7 ? 3 : 2);
      entry.pipe = rsp_log[i].port;
      entry.set = line_set(rsp_log[i].addr[45:6]);
      bound_lookups.push_back(entry);
    end
    bound_lookups.push_back('{slot + 2, inv_pipe, line_set(target), target_ways});
    if (tag_write)
      bound_lookups.push_back('{fill_cycle + 1, 2, line_set(incoming), 8'h01});
    bound_queue(first, first + 4 * QUEUE_WINDOW);
    held_run(first, held_from, held_to);
    note($sformatf("%s: A %0d, held %0d to %0d, slot A + %0d, fill_done Q + %0d", name, inv_cycle, held_from, held_to,
                   slot - inv_cycle, int'(last_fill_done) - int'(held_to)));
    if (held_from != planned_from)
      fail($sformatf("%s: requests held back from %0d, planned from %0d", name, held_from, planned_from));
    if (tag_write && last_fill_done == held_to + 3) begin
      bound_tag_writes++;
      if (slot != held_to + 3)
        fail($sformatf("%s: invalidate slot %0d, expected Q + 3 = %0d after the tag write in Q + 2", name, slot,
                       held_to + 3));
    end
    bound_cases++;
    bound_lengths[held_to - held_from] = 1'b1;

    // Ready levels. inv_ready is low from A + 1 to S and from P + 1 to Q + 1, and both load ports from
    // P + 1 to Q + 1, in Q + 2 if the invalidate waits in Q + 1, and in S if S is A + 6 or later.
    for (int unsigned c = inv_cycle + 1; c <= slot + 1 && c < first + QUEUE_WINDOW; c++) begin
      bit held;
      bit [3:0] expected;
      bit [3:0] mask;
      held = queue_held[c - 1];
      expected = {!(c <= slot || held), 3'b111};
      mask = 4'b1000;
      if (held) begin
        expected = 4'b0000;
        mask = 4'b1111;
      end else if (queue_held[c - 2] && slot >= c) begin
        expected[1:0] = 2'b00;
        mask[1:0] = 2'b11;
      end
      if (c == slot && slot >= inv_cycle + 6) begin
        expected[1:0] = 2'b00;
        mask[1:0] = 2'b11;
      end
      if ((queue_ready[c - first][3:0] & mask) != (expected & mask))
        fail($sformatf("%s: cycle A + %0d (held %0d to %0d, slot A + %0d): ready inv,fill,ld1,ld0 %b, expected %b under %b",
                       name, c - inv_cycle, held_from, held_to, slot - inv_cycle, queue_ready[c - first][3:0], expected,
                       mask));
    end
    if (slot >= inv_cycle + 6)
      bound_late_slots++;

    // Loads of T
    foreach (rsp_log[i]) begin
      r = rsp_log[i];
      if (r.addr[45:6] != target)
        continue;
      if (r.accepted >= inv_cycle && r.accepted <= inv_cycle + 8)
        bound_loads[r.port][r.accepted - inv_cycle]++;
      if (r.accepted <= inv_cycle && !r.hit)
        fail($sformatf("%s: ld%0d load of T accepted in A - %0d missed", name, r.port, inv_cycle - r.accepted));
      if (r.accepted >= inv_cycle + 6 && r.hit)
        fail($sformatf("%s: ld%0d load of T accepted in A + %0d hit", name, r.port, r.accepted - inv_cycle));
    end

    // Notices
    if (notice_log.size() != queue_notices.size())
      fail($sformatf("%s: %0d notices, expected %0d", name, notice_log.size(), queue_notices.size()));
    mismatches = 0;
    foreach (queue_notices[i])
      if (i < notice_log.size() && notice_log[i] != queue_notices[i]) begin
        mismatches++;
        if (mismatches <= 4)
          fail($sformatf("%s: notice %0d is (%0d,%0d) in %0d, expected (%0d,%0d) in %0d", name, i, notice_log[i].set,
                         notice_log[i].way, notice_log[i].at, queue_notices[i].set, queue_notices[i].way,
                         queue_notices[i].at));
      end

    // The filled line goes, so that its set is empty when it comes round again.
    if (tag_write) begin
      invalidate(incoming);
      drain();
    end
  endtask

  task automatic run_inval_bound();
    int kills [3] = '{8, 9, 9};
    int copies [3] = '{2, 2, 4};
    string loads;
    int late_loads [2];
    foreach (kills[i])
      for (int ports = 1; ports <= 3; ports++)
        for (int tag_write = 0; tag_write < 2; tag_write++)
          for (int in_p = 0; in_p < 2; in_p++)
            inval_bound_case(kills[i], copies[i], in_p == 1, tag_write == 1, 2'(ports));
    for (int port = 0; port < 2; port++) begin
      loads = "";
      late_loads[port] = 0;
      for (int d = 0; d < 9; d++) begin
        loads = {loads, $sformatf(" %0d", bound_loads[port][d])};
        if (d >= 6)
          late_loads[port] += bound_loads[port][d];
      end
      note($sformatf("invalidate bound: loads of T on ld%0d accepted in A to A + 8:%s", port, loads));
    end
    note($sformatf("invalidate bound: %0d cases, %0d backpressure lengths, %0d tag writes in Q + 2, %0d slots from A + 6 on",
                   bound_cases, bound_lengths.num(), bound_tag_writes, bound_late_slots));
    if (bound_lengths.num() < 3 || bound_tag_writes == 0 || bound_late_slots == 0 || late_loads[0] == 0 || late_loads[1] == 0)
      fail("invalidate bound: the cases missed a backpressure length, a tag write in Q + 2, a slot from A + 6 on or a late load");
  endtask

  // AHB
  task automatic run_ahb();
    bit [31:0] data;
    bit [39:0] line;
    int way;
    ahb_expect(REG_ID, ID_VALUE, "ID");
    ahb_write(REG_ID, 32'hFFFF_FFFF);
    ahb_expect(REG_ID, ID_VALUE, "ID after a write");
    expect_counts(0, 0, 0, "after reset");
    ahb_expect(REG_LOG_STATUS, 32'h0, "log after reset");
    ahb_expect(REG_LOG_WHERE, 32'h0, "log location after reset");
    ahb_expect(REG_INJ_CTRL, 32'h0, "INJ_CTRL after reset");
    ahb_write(REG_INJ_MASK_LO, 32'h1234_5678);
    ahb_write(REG_INJ_MASK_HI, 32'h8765_4321);
    ahb_expect(REG_INJ_MASK_LO, 32'h1234_5678, "INJ_MASK_LO");
    ahb_expect(REG_INJ_MASK_HI, 32'h8765_4321, "INJ_MASK_HI");
    ahb_write(REG_INJ_CTRL, 32'h00A5_0074);
    ahb_expect(REG_INJ_CTRL, 32'h00A5_0074, "INJ_CTRL without arm bits");
    ahb_write(REG_INJ_CTRL, 32'h0);
    ahb_write(8'h28, 32'hDEAD_BEEF);
    ahb_expect(8'h28, 32'h0, "unmapped 0x28");
    ahb_expect(8'h80, 32'h0, "unmapped 0x80");
    ahb_expect(8'hFC, 32'h0, "unmapped 0xFC");

    // Counters count, and any write clears them.
    ecc_flags_allowed = 1'b1;
    line = fresh_line(fresh_set());
    install(line, way);
    arm_data(way, 64'h1 << 60, 8'h00);
    store(line_addr(line, 1), way, 8'hFF, 64'hCAFE_F00D_0000_1111);
    drain();
    ahb_expect(REG_INJ_CTRL, {25'h0, 3'(way), 4'b0000}, "INJ_CTRL after its injection was used");
    for (int i = 0; i < 3; i++)
      expect_load(line_addr(line, 1), i % 2, 1'b1, 1'b1, 1'b0, mem_read({line, 3'd1}), 1'b1, "counted load");
    expect_counts(3, 0, 0, "three reads of one error");
    // Every unmapped word reads 0 while the counters, log and masks hold values.
    for (int a = 10; a < 64; a++)
      ahb_expect(8'(4 * a), 32'h0, "unmapped word while the registers hold values");
    ahb_write(REG_CE_COUNT, 32'h1234);
    ahb_expect(REG_CE_COUNT, 32'h0, "CE_COUNT after a write");
    ahb_expect(REG_LOG_STATUS, 32'h9, "log overflow after later events");
    ahb_write(REG_LOG_STATUS, 32'h0);
    ahb_expect(REG_LOG_STATUS, 32'h9, "log after writing 0");
    ahb_write(REG_LOG_STATUS, 32'h1);
    ahb_expect(REG_LOG_STATUS, 32'h0, "log after writing 1");
    note($sformatf("longest AHB wait %0d hclk cycles", ahb_longest_wait));
  endtask

  // MBIST
  task automatic mbist_run(output bit passed, input bit restart = 1'b0);
    bit [127:0] status;
    int polls;
    int unsigned busy_from;
    int waited;
    mbist_expected = 1'b1;
    tap_mbist_start();

    // March C- is ten passes over 256 words, and the ports stay low for all of them.
    waited = 0;
    while (last_ld_ready[0] && waited < 200) begin
      cycles(1);
      waited++;
    end
    busy_from = cyc;
    // A second start during the run begins every engine again from its first element.
    if (restart) begin
      cycles(900);
      tap_mbist_start();
      busy_from = cyc;
    end
    while (!last_ld_ready[0] && waited < 12000) begin
      cycles(1);
      waited++;
    end
    note($sformatf("ports low for %0d cycles of MBIST after its last start", cyc - busy_from));
    if (cyc - busy_from < 10 * 256)
      fail($sformatf("MBIST ended %0d cycles after its last start, March C- needs %0d", cyc - busy_from, 10 * 256));
    polls = 0;
    status = '0;
    while (!status[0] && polls < 20) begin
      if (polls > 0)
        repeat (100)
          @(posedge tck);
      tap_mbist_status(status);
      if (!status[0] && (last_ld_ready[0] || last_ld_ready[1] || last_st_ready || last_fill_ready || last_inv_ready))
        fail("a port is ready while MBIST runs");
      polls++;
    end
    if (!status[0])
      fail("MBIST not done after 20 polls");
    passed = status[1];
    if (status[0] && !status[1])
      fail($sformatf("MBIST failed, fail bits %h", status[MBIST_BITS - 1:2]));
    if (status[0] && status[MBIST_BITS - 1:2] != '0)
      fail($sformatf("MBIST fail bits %h", status[MBIST_BITS - 1:2]));
    note($sformatf("MBIST done after %0d polls, status %h", polls, status[MBIST_BITS - 1:0]));
  endtask

  task automatic reset_clk_domain();
    @(negedge clk);
    #(clk_period * 0.3);
    rst_n = 1'b0;
    #(rst_min_ns);
    rst_n = 1'b1;
    mbist_expected = 1'b0;
    wait_ready();
    note($sformatf("ready %0d cycles after rst_n rose", first_ready_after_reset - reset_rise));
  endtask

  // A short mix of traffic on a clean cache, checked by the model.
  task automatic short_traffic(input int length);
    choose_pool(3, 10);
    traffic = 1;
    cycles(length);
    traffic = 0;
    drain();
    if (count_hits == 0)
      fail("no load hit in the traffic after reset");
  endtask

  task automatic run_mbist();
    bit passed;
    int way;
    bit [127:0] dout;
    tap_reset_by_tms();
    tap_read_idcode("IDCODE after reset");
    tap_load_ir(IR_IDCODE);
    tap_read_idcode("IDCODE instruction");
    tap_load_ir(IR_BYPASS);
    tap_dr(8, 128'hA5, dout);
    if (dout[7:0] !== 8'h4A)
      fail($sformatf("BYPASS shifted out %b, expected 01001010", dout[7:0]));
    tap_mbist_status(dout);
    if (dout[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS done %0d pass %0d before any start", dout[0], dout[1]));
    mbist_run(passed, 1'b1);
    mbist_run(passed);

    // MBIST leaves every word zero, the state that initialization leaves, so the row reads of a fill into
    // the empty cache find no error in any macro.
    install(fresh_line(fresh_set()), way);
    expect_counts(32'h0, 32'h0, 32'h0, "fill after MBIST");

    // trst_n keeps the results; rst_n clears them. Neither starts MBIST again.
    trst_n = 1'b0;
    #(trst_min_ns);
    trst_n = 1'b1;
    tap_first_access("IDCODE after trst_n following MBIST");
    tap_mbist_status(dout);
    if (dout[1:0] !== 2'b11)
      fail($sformatf("MBIST_STATUS done %0d pass %0d after trst_n, expected the results kept", dout[0], dout[1]));
    reset_clk_domain();
    tap_mbist_status(dout);
    if (dout[1:0] !== 2'b00)
      fail($sformatf("MBIST_STATUS done %0d pass %0d after rst_n, expected cleared", dout[0], dout[1]));
    short_traffic(600);
    trst_n = 1'b0;
    #(trst_min_ns);
    trst_n = 1'b1;
    short_traffic(300);
    reset_clk_domain();
    short_traffic(300);
  endtask

  // RESETS
  // The hclk side is in reset from the third hclk edge after hresetn falls to the second edge after it
  // rises, and the third edge sets ahb_hreadyout high. Each edge's value is read at the following falling
  // edge. An address phase sampled after hresetn rises is served with wait states, so the check ends there.
  int unsigned hclk_edges;
  int unsigned hreset_fall_edge;
  int unsigned hreset_rise_edge = 32'hFFFF_FFFF;
  bit hreset_event = 1'b1;
  bit hreset_access;
  bit hreadyout_before_third;
  int unsigned hresets_checked;
  int unsigned hresets_low_before_third;

  always @(posedge hclk) begin
    hclk_edges++;
    if (hresetn === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1)
      hreset_access = 1'b1;
  end

  // A master in reset drives no transfer.
  always @(negedge hresetn) begin
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    hreset_fall_edge = hclk_edges;
    hreset_rise_edge = 32'hFFFF_FFFF;
    hreset_event = 1'b1;
    hreset_access = 1'b0;
  end

  always @(posedge hresetn)
    hreset_rise_edge = hclk_edges + 1;

  always @(negedge hclk) begin
    int unsigned after_fall;
    after_fall = hclk_edges - hreset_fall_edge;
    if (hreset_event && after_fall == 2)
      hreadyout_before_third = ahb_hreadyout === 1'b1;
    if (hreset_event && after_fall >= 3 && !hreset_access) begin
      if (trace)
        note($sformatf("hclk edge %0d after hresetn fell: hreadyout %b", after_fall, ahb_hreadyout));
      if (ahb_hreadyout !== 1'b1)
        fail($sformatf("ahb_hreadyout low after hclk edge %0d of hresetn", after_fall));
      if (after_fall == 3) begin
        hresets_checked++;
        if (!hreadyout_before_third)
          hresets_low_before_third++;
      end
    end
    if (hreset_event && hreset_rise_edge != 32'hFFFF_FFFF && hclk_edges >= hreset_rise_edge + 1)
      hreset_event = 1'b0;
  end

  // A random point in the clk cycle after a falling edge, kept 20 ps away from the rising edge so that the
  // reset never meets it in the same time step.
  function automatic real reset_offset();
    real offset;
    offset = rnd_below(int'(clk_period * 1000.0) - 20) / 1000.0;
    if (offset > clk_period / 2.0 - 0.02)
      offset = offset + 0.04;
    return offset;
  endfunction

  task automatic pulse_resets(input bit clk_domain, input bit fabric, input bit tap);
    fork
      if (clk_domain) begin
        rst_n = 1'b0;
        #(rst_min_ns);
        rst_n = 1'b1;
      end
      if (fabric) begin
        hresetn = 1'b0;
        #(hreset_min_ns);
        hresetn = 1'b1;
      end
      if (tap) begin
        trst_n = 1'b0;
        #(trst_min_ns);
        trst_n = 1'b1;
      end
    join
  endtask

  // The first load after the clk domain's reset is taken in the first cycle that a port is ready.
  task automatic check_first_access(input string what);
    int waited;
    waited = 0;
    cycles(2);
    while (waiting_first_ready && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (first_load_after_reset != first_ready_after_reset)
      fail($sformatf("%s: first load taken in cycle %0d, ports ready from %0d", what, first_load_after_reset,
                     first_ready_after_reset));
    note($sformatf("%s: ready %0d cycles after rst_n rose", what, first_ready_after_reset - reset_rise));
  endtask

  task automatic tap_first_access(input string what);
    bit unused;
    tap_step(1'b0, 1'b0, unused);
    tap_read_idcode(what);
  endtask

  bit background_stop;

  task automatic ahb_background();
    bit [31:0] data;
    while (!background_stop) begin
      ahb_read(REG_ID, data);
      if (!ahb_aborted && data !== ID_VALUE)
        fail($sformatf("background ID read %h", data));
      ahb_read(REG_CE_COUNT, data);
    end
  endtask

  // A reset in the middle of a scan leaves this walk out of step, so nothing here is checked.
  task automatic tap_background();
    bit [127:0] dout;
    bit [3:0] captured;
    while (!background_stop) begin
      tap_ir(IR_IDCODE, captured);
      tap_dr(32, '0, dout);
    end
  endtask

  task automatic make_one_corrected_error();
    bit [39:0] line;
    int way;
    ecc_flags_allowed = 1'b1;
    line = fresh_line(fresh_set());
    install(line, way);
    arm_data(way, 64'h1 << 7, 8'h00);
    store(line_addr(line, 0), way, 8'hFF, 64'h0F0F_0F0F_0F0F_0F0F);
    drain();
    load(0, line_addr(line, 0));
    drain();
    ecc_flags_allowed = 1'b0;
  endtask

  // rst_n in each cycle of an AHB write across the crossing
  int unsigned writes_after_reset;

  task automatic reset_during_write(input int delay);
    bit [31:0] value;
    bit [31:0] data;
    realtime fall;
    realtime rise;
    realtime done;
    value = 32'hC0DE_0000 | delay;
    fork
      begin
        ahb_write(REG_INJ_MASK_LO, value);
        done = $realtime;
      end
      begin
        repeat (delay)
          @(posedge hclk);
        #0.4;
        fall = $realtime;
        pulse_resets(1'b1, 1'b0, 1'b0);
        rise = $realtime;
      end
    join
    wait_ready();
    ahb_read(REG_INJ_MASK_LO, data);
    // An access answered before the reset keeps its answer, and its write is cleared by the reset. One still
    // waiting is applied after the reset. The answer crosses to hclk in at most five hclk periods, so a write
    // that ends later than that after the release was answered after it.
    if (done > rise + 6.0 * hclk_period && data !== value)
      fail($sformatf("write caught by rst_n %0d hclk cycles in, ended %0.1f ns after it: INJ_MASK_LO %h, expected %h",
                     delay, done - rise, data, value));
    if (done <= rise + 6.0 * hclk_period && data !== value && data !== 32'h0)
      fail($sformatf("write caught by rst_n %0d hclk cycles in: INJ_MASK_LO %h, expected %h or 0", delay, data, value));
    if (done < fall && data !== 32'h0)
      fail($sformatf("write ended before rst_n %0d hclk cycles in: INJ_MASK_LO %h, expected 0", delay, data));
    if (done > rise + 6.0 * hclk_period)
      writes_after_reset++;
    ahb_expect(REG_ID, ID_VALUE, "ID after rst_n during a write");
  endtask

  // hresetn in each cycle of an AHB read; the next access must not take a stale acknowledge.
  task automatic fabric_reset_during_read(input int delay);
    bit [31:0] data;
    fork
      ahb_read(REG_ID, data);
      begin
        repeat (delay)
          @(posedge hclk);
        #0.3;
        pulse_resets(1'b0, 1'b1, 1'b0);
      end
    join
    ahb_write(REG_INJ_MASK_HI, 32'h5A00_0000 | delay);
    ahb_expect(REG_INJ_MASK_HI, 32'h5A00_0000 | delay, "write and read after hresetn during a read");
    ahb_expect(REG_ID, ID_VALUE, "ID after hresetn during a read");
  endtask

  // Every way of every set. The eight lines of each set fill its ways in order and hit. The loads leave way
  // 3 * set % 8 as the PLRU way, so that neighbouring sets differ, and a ninth fill of each set takes it.
  // After rst_n every line misses.
  task automatic every_way_through_reset();
    bit [31:0] tags [9];
    int target;
    int unsigned hits_before;
    int unsigned hits_expected;
    int unsigned plru_before;
    for (int t = 0; t < 9; t++) begin
      tags[t] = rnd();
      for (int u = 0; u < t; u++)
        if (tags[u] == tags[t])
          tags[t] = tags[t] + 32'd1 + 32'(t);
    end
    for (int t = 0; t < WAYS; t++)
      for (int s = 0; s < SETS; s++)
        fill(make_line(tags[t], 8'(s)));
    drain(60000);
    for (int s = 0; s < SETS; s++)
      for (int t = 0; t < WAYS; t++)
        if (model_way(make_line(tags[t], 8'(s))) != t)
          fail($sformatf("set %0d: fill %0d took way %0d", s, t, model_way(make_line(tags[t], 8'(s)))));

    // Way target first, then the others in order, then the ways below target again
    hits_before = count_hits;
    hits_expected = 0;
    for (int s = 0; s < SETS; s++) begin
      target = (3 * s) % WAYS;
      hits_expected += WAYS + target;
      load(s % 2, line_addr(make_line(tags[target], 8'(s)), s % 8));
      for (int w = 0; w < WAYS; w++)
        if (w != target)
          load(s % 2, line_addr(make_line(tags[w], 8'(s)), (s + w) % 8));
      for (int w = 0; w < target; w++)
        load(s % 2, line_addr(make_line(tags[w], 8'(s)), (s + w + 3) % 8));
    end
    drain();
    if (count_hits - hits_before != hits_expected)
      fail($sformatf("%0d hits from %0d loads of every way of every set", count_hits - hits_before, hits_expected));

    // Ninth fills with no load in flight, so that the bench predicts every victim
    plru_before = victims_checked_plru;
    fills_all_quiet = 1'b1;
    for (int s = 0; s < SETS; s++)
      fill(make_line(tags[8], 8'(s)));
    drain(8000);
    fills_all_quiet = 1'b0;
    if (victims_checked_plru - plru_before != SETS)
      fail($sformatf("%0d of %0d ninth fills checked against the PLRU way", victims_checked_plru - plru_before, SETS));
    for (int s = 0; s < SETS; s++)
      if (model_way(make_line(tags[8], 8'(s))) != (3 * s) % WAYS)
        fail($sformatf("set %0d: ninth fill took way %0d, expected way %0d", s, model_way(make_line(tags[8], 8'(s))),
                       (3 * s) % WAYS));

    @(negedge clk);
    #(reset_offset());
    pulse_resets(1'b1, 1'b0, 1'b0);
    wait_ready();
    for (int s = 0; s < SETS; s++)
      for (int t = 0; t < 9; t++)
        if (t != (3 * s) % WAYS)
          load(t % 2, line_addr(make_line(tags[t], 8'(s)), (s + t) % 8));
    drain();
    ahb_expect(REG_TAG_COUNT, 32'h0, "tag errors after every way was loaded following rst_n");
  endtask

  task automatic run_resets();
    int length;
    bit [31:0] data;
    realtime start;

    every_way_through_reset();

    // rst_n alone, mid-traffic, with every port offered through the reset
    make_one_corrected_error();
    ecc_flags_allowed = 1'b0;
    ahb_expect(REG_CE_COUNT, 32'h1, "counter before the resets");
    choose_pool(4, 10);
    load_percent[0] = 100;
    load_percent[1] = 100;
    present_through_reset = 1'b1;
    traffic = 1;
    for (int round = 0; round < 6; round++) begin
      cycles(150 + rnd_below(50));
      // Loads of two sets in one sub-bank, so that a carried load is in flight when the reset lands.
      for (int i = 0; i < 12; i++) begin
        load(0, line_addr(make_line(pool_tags[i % 3], pool_sets[0]), 6));
        load(1, line_addr(make_line(pool_tags[i % 3], pool_sets[1]), 6));
      end
      cycles(8 + round);
      @(negedge clk);
      #(reset_offset());
      pulse_resets(1'b1, 1'b0, 1'b0);
      check_first_access("rst_n alone");
    end
    cycles(300);
    ahb_expect(REG_CE_COUNT, 32'h0, "counter after rst_n");

    // hresetn alone, mid-traffic and mid-access
    traffic = 0;
    present_through_reset = 1'b0;
    drain();
    make_one_corrected_error();
    traffic = 1;
    present_through_reset = 1'b1;
    background_stop = 1'b0;
    fork
      ahb_background();
      begin
        cycles(100 + rnd_below(40));
        pulse_resets(1'b0, 1'b1, 1'b0);
        background_stop = 1'b1;
      end
    join
    ahb_expect(REG_ID, ID_VALUE, "first access after hresetn");
    ahb_expect(REG_CE_COUNT, 32'h1, "counter kept through hresetn");

    // trst_n alone, mid-traffic and mid-scan; MBIST must not start
    background_stop = 1'b0;
    fork
      tap_background();
      begin
        cycles(300 + rnd_below(300));
        pulse_resets(1'b0, 1'b0, 1'b1);
        background_stop = 1'b1;
      end
    join
    trst_n = 1'b0;
    #(trst_min_ns);
    trst_n = 1'b1;
    tap_first_access("first scan after trst_n");
    cycles(200);
    ahb_expect(REG_CE_COUNT, 32'h1, "counter kept through trst_n");

    // All three together from the state traffic left
    cycles(rnd_below(100));
    @(negedge clk);
    #(reset_offset());
    pulse_resets(1'b1, 1'b1, 1'b1);
    fork
      check_first_access("all resets");
      ahb_expect(REG_ID, ID_VALUE, "first access after all resets");
      tap_first_access("first scan after all resets");
    join
    cycles(300);
    traffic = 0;
    present_through_reset = 1'b0;
    drain();

    // Each cycle of an AHB transfer across the crossing
    start = $realtime;
    ahb_read(REG_CE_COUNT, data);
    length = int'(($realtime - start) / hclk_period) + 1;
    note($sformatf("an AHB read takes about %0d hclk cycles", length));
    for (int delay = 0; delay <= length + 1; delay++)
      reset_during_write(delay);
    note($sformatf("rst_n during an AHB write: %0d of %0d writes answered after the reset", writes_after_reset, length + 2));
    if (writes_after_reset == 0)
      fail("rst_n caught no AHB write before its answer");
    for (int delay = 0; delay <= length + 1; delay++)
      fabric_reset_during_read(delay);
    short_traffic(300);
    note($sformatf("hresetn: ahb_hreadyout high after the third hclk edge in %0d resets, %0d of them low before it",
                   hresets_checked, hresets_low_before_third));
    if (hresets_low_before_third == 0)
      fail("no hresetn caught an AHB access in its wait states");
    run_power_up();
  endtask

  // POWER-UP
  // The register crossing is brought into the state that a power-up can leave: the AHB side's request
  // raised for an access that the clk side has not taken. clk is stopped first, an address phase is
  // taken and its request launched, and hclk is stopped after the launch. At t0, with both clocks low,
  // all three resets fall, and the clocks start again with their first rising edges at the given offsets.
  // clk_edges lets clk sample the request once or twice before t0, as power-up values of its synchronizer.
  task automatic power_up(input real clk_rise, input real hclk_rise, input real rst_length, input real hreset_length,
                          input bit write, input bit [5:0] address, input bit [31:0] wdata, input int clk_edges,
                          input string what);
    bit [31:0] unused;
    realtime t0;
    if (trace)
      note($sformatf("%s: clk rises at +%0.3f, hclk at +%0.3f, rst_n %0.3f ns, hresetn %0.3f ns, request %s %h data %h",
                     what, clk_rise, hclk_rise, rst_length, hreset_length, write ? "write" : "read", address, wdata));
    clk_hold = 1'b1;
    @(negedge clk);
    fork
      ahb_transfer(write, {address, 2'b00}, wdata, unused);
      begin
        wait (ahb_htrans[1] === 1'b1);
        @(posedge hclk);
        @(posedge hclk);
        hclk_hold = 1'b1;
        if (clk_edges > 0) begin
          clk_first_rise = $realtime + 0.1;
          clk_hold = 1'b0;
          repeat (clk_edges)
            @(posedge clk);
          clk_hold = 1'b1;
          @(negedge clk);
        end
        if (hclk === 1'b1)
          @(negedge hclk);
        #0.5;
        t0 = $realtime;
        rst_n = 1'b0;
        hresetn = 1'b0;
        trst_n = 1'b0;
        clk_first_rise = t0 + clk_rise;
        hclk_first_rise = t0 + hclk_rise;
        clk_hold = 1'b0;
        hclk_hold = 1'b0;
        fork
          begin
            #(rst_length);
            rst_n = 1'b1;
          end
          begin
            #(hreset_length);
            hresetn = 1'b1;
          end
          begin
            #(trst_min_ns);
            trst_n = 1'b1;
          end
        join
      end
    join
    if (!ahb_aborted)
      fail($sformatf("%s: the AHB access cut by hresetn was answered", what));
    wait_ready();
  endtask

  // Every register at its reset value, then a clean line fills and loads with no data error.
  task automatic check_after_power_up(input string what);
    bit [39:0] line;
    ahb_expect(REG_ID, ID_VALUE, {what, ": ID"});
    expect_counts(0, 0, 0, what);
    ahb_expect(REG_LOG_STATUS, 32'h0, {what, ": LOG_STATUS"});
    ahb_expect(REG_LOG_WHERE, 32'h0, {what, ": LOG_WHERE"});
    ahb_expect(REG_INJ_CTRL, 32'h0, {what, ": INJ_CTRL"});
    ahb_expect(REG_INJ_MASK_LO, 32'h0, {what, ": INJ_MASK_LO"});
    ahb_expect(REG_INJ_MASK_HI, 32'h0, {what, ": INJ_MASK_HI"});
    ahb_expect(REG_WAY_FENCE, 32'h0, {what, ": WAY_FENCE"});
    line = fresh_line(fresh_set());
    fill_wait(line);
    expect_load(line_addr(line, 0), 0, 1'b1, 1'b0, 1'b0, mem_read({line, 3'd0}), 1'b1, {what, ": clean line"});
    expect_counts(0, 0, 0, {what, " after the clean line"});
  endtask

  // The registers hold other values before each power-up, so that a reset that misses one shows too.
  task automatic dirty_registers();
    ahb_write(REG_INJ_MASK_LO, rnd() | 32'h1);
    ahb_write(REG_INJ_MASK_HI, rnd() | 32'h1);
    ahb_write(REG_INJ_CTRL, 32'h00A5_0070);
    fence_write(32'h0000_0081);
  endtask

  // A release within 10 ps of a rising edge is moved 20 ps later, so that no reset meets an edge in one
  // time step, where the simulator would choose the order.
  function automatic real off_edge(input real moment, input real first_rise, input real period);
    real phase;
    phase = moment - first_rise - period * $floor((moment - first_rise) / period);
    if (phase < 0.01 || phase > period - 0.01)
      return moment + 0.02;
    return moment;
  endfunction

  task automatic run_power_up();
    int rounds;
    real clk_rise;
    real hclk_rise;
    real rst_length;
    real hreset_length;
    bit write;
    bit [5:0] address;
    string what;
    int hreset_first;

    // The AHB side's request holds a write of 0x0003_0001 to INJ_CTRL, clk rises first at 0.45 ns and hclk
    // at 1.25 ns. rst_n is released before hresetn, then after it. The cases with hclk's edge late in its
    // period have the AHB reset clear the request after the clk side has seen hresetn rise.
    dirty_registers();
    power_up(0.45, 1.25, rst_min_ns, hreset_min_ns, 1'b1, 6'h06, 32'h0003_0001, 0, "power-up, rst_n first");
    check_after_power_up("power-up, rst_n first");
    dirty_registers();
    power_up(0.45, 2.4, rst_min_ns, hreset_min_ns, 1'b1, 6'h06, 32'h0003_0001, 0,
             "power-up, rst_n first, late hclk edge");
    check_after_power_up("power-up, rst_n first, late hclk edge");
    dirty_registers();
    power_up(0.45, 1.25, hreset_min_ns + 0.2, hreset_min_ns, 1'b1, 6'h06, 32'h0003_0001, 0, "power-up, hresetn first");
    check_after_power_up("power-up, hresetn first");
    dirty_registers();
    power_up(0.15, 2.4, hreset_min_ns + 0.2, hreset_min_ns, 1'b1, 6'h06, 32'h0003_0001, 0,
             "power-up, hresetn first, late hclk edge");
    check_after_power_up("power-up, hresetn first, late hclk edge");

    // Random phases, lengths and requests, with either reset released first. Half of the resets that are
    // released first are at their minimum length.
    if (!$value$plusargs("power_ups=%d", rounds))
      rounds = 8;
    for (int round = 0; round < rounds; round++) begin
      clk_rise = 0.01 + rnd_below(int'(clk_period * 1000.0) - 20) / 1000.0;
      hclk_rise = 0.01 + rnd_below(int'(hclk_period * 1000.0) - 20) / 1000.0;
      hreset_length = chance(50) ? hreset_min_ns : hreset_min_ns + rnd_below(2000) / 1000.0;
      if (chance(50))
        rst_length = chance(50) ? rst_min_ns : rst_min_ns + rnd_below(int'((hreset_length - rst_min_ns) * 1000.0)) / 1000.0;
      else
        rst_length = hreset_length + 0.01 + rnd_below(2500) / 1000.0;
      rst_length = off_edge(rst_length, clk_rise, clk_period);
      hreset_length = off_edge(off_edge(hreset_length, hclk_rise, hclk_period), clk_rise, clk_period);
      write = chance(75);
      address = chance(80) ? 6'(rnd_below(10)) : 6'(rnd());
      what = $sformatf("power-up %0d", round);
      dirty_registers();
      power_up(clk_rise, hclk_rise, rst_length, hreset_length, write, address, rnd(), rnd_below(3), what);
      check_after_power_up(what);
      if (rst_length > hreset_length)
        hreset_first++;
    end
    note($sformatf("power-up: %0d power-ups with random phases, %0d of them with hresetn released first", rounds,
                   hreset_first));
  endtask

  // REVIEW CASES
  // R1: loads of other sets that hit the victim way, in every cycle around each tag write
  task automatic review_r1();
    bit [39:0] others [4];
    bit [39:0] line;
    int way;
    int unsigned hits_before;
    review("R1", "loads hitting the victim way of other sets around the tag write");
    for (int i = 0; i < 4; i++) begin
      others[i] = fresh_line(fresh_set());
      install(others[i], way);
    end
    for (int round = 0; round < 3; round++) begin
      line = fresh_line(fresh_set());
      hits_before = count_hits;
      fill(line);
      for (int c = 0; c < 40; c++) begin
        load(0, line_addr(others[c % 4], c % 8));
        load(1, line_addr(others[(c + 1) % 4], (c + 3) % 8));
        cycles(1);
      end
      drain();
      if (count_hits - hits_before < 70)
        fail($sformatf("R1: only %0d hits from 80 loads of resident lines", count_hits - hits_before));
    end
  endtask

  // R2: store, younger load, then an invalidate or a fill of the victim at each offset
  task automatic review_r2();
    bit [39:0] line;
    bit [7:0] set;
    int way;
    bit [45:0] addr;
    review("R2", "store and younger load against an invalidate or a fill of the victim");
    for (int offset = 0; offset < 10; offset++) begin
      line = fresh_line(fresh_set());
      install(line, way);
      addr = line_addr(line, offset % 8);
      store(addr, way, 8'(8'h81 << (offset % 4)), {rnd(), rnd()});
      cycles(1);
      load(1, addr);
      cycles(offset);
      invalidate(line);
      drain();
      fill_wait(line);
      expect_load(addr, 0, 1'b1, 1'b0, 1'b0, mem_read(addr[45:3]), 1'b1, "R2 refilled line keeps the store");
    end
    for (int offset = 0; offset < 8; offset++) begin
      bit [39:0] lines [8];
      set = fresh_set();
      // The first line gets way 0, is loaded once, and is the PLRU way after the other seven fills.
      lines[0] = fresh_line(set);
      install(lines[0], way);
      for (int i = 1; i < 8; i++) begin
        lines[i] = fresh_line(set);
        fill_wait(lines[i]);
      end
      addr = line_addr(lines[0], offset % 8);
      store(addr, way, 8'hF0, {rnd(), rnd()});
      cycles(1);
      load(1, addr);
      cycles(offset);
      fill(fresh_line(set));
      drain();
      if (find_slot(lines[0]) < 0)
        fill_wait(lines[0]);
      expect_load(addr, 0, 1'b1, 1'b0, 1'b0, mem_read(addr[45:3]), 1'b1, "R2 evicted line keeps the store");
    end
  endtask

  // R3: stores sent from late hit responses until the victim's notice are dropped
  task automatic review_r3();
    bit [39:0] lines [8];
    bit [39:0] incoming;
    bit [7:0] set;
    int way;
    int unsigned since;
    bit noticed;
    int sent;
    review("R3", "stores from late hit responses up to the kill notice");
    set = fresh_set();
    lines[0] = fresh_line(set);
    install(lines[0], way);
    for (int i = 1; i < 8; i++) begin
      lines[i] = fresh_line(set);
      fill_wait(lines[i]);
    end
    incoming = fresh_line(set);
    since = cyc;
    fill(incoming);
    for (int c = 0; c < 4; c++) begin
      load(c % 2, line_addr(lines[0], c));
      cycles(1);
    end
    noticed = 1'b0;
    sent = 0;
    while (!noticed) begin
      foreach (notice_log[i])
        if (notice_log[i].set == set && notice_log[i].way == way && notice_log[i].at >= since)
          noticed = 1'b1;
      if (!noticed && st_queue.size() == 0 && !st_pending) begin
        store(line_addr(lines[0], sent % 8), way, 8'hFF, {rnd(), rnd()});
        sent++;
      end
      cycles(1);
      if (cyc > since + 200)
        break;
    end
    drain();
    if (sent < 4)
      fail($sformatf("R3: only %0d stores sent before the notice", sent));
    for (int d = 0; d < 8; d++)
      load(d % 2, line_addr(incoming, d));
    drain();
    fill_wait(lines[0]);
    for (int d = 0; d < 8; d++)
      load(d % 2, line_addr(lines[0], d));
    drain();
  endtask

  // R4: the own macro models overwrite; a store can clear bits and reset leaves valid zero rows
  task automatic review_r4();
    bit [39:0] line;
    int way;
    bit [45:0] addr;
    review("R4", "stores clear bits and initialized rows read without errors");
    line = fresh_line(fresh_set());
    install(line, way);
    addr = line_addr(line, 3);
    store(addr, way, 8'hFF, 64'hFFFF_FFFF_FFFF_FFFF);
    drain();
    store(addr, way, 8'hFF, 64'h0);
    drain();
    expect_load(addr, 0, 1'b1, 1'b0, 1'b0, 64'h0, 1'b1, "R4 store of zeros over ones");
  endtask

  // R5: back-to-back fills to one set, and a fill after an invalidate
  task automatic review_r5();
    bit [39:0] lines [10];
    bit [7:0] set;
    review("R5", "back-to-back fills to one set and a fill after an invalidate");
    set = fresh_set();
    for (int i = 0; i < 10; i++)
      lines[i] = fresh_line(set);
    quiet_fill_set = set;
    fill(lines[0]);
    fill(lines[1]);
    fill(lines[2]);
    drain();
    for (int i = 3; i < 8; i++)
      fill_wait(lines[i]);
    for (int i = 0; i < 8; i++)
      if (model_way(lines[i]) != i)
        fail($sformatf("R5: fill %0d into an empty set took way %0d", i, model_way(lines[i])));
    invalidate(lines[5]);
    drain();
    fill_wait(lines[8]);
    if (model_way(lines[8]) != 5)
      fail($sformatf("R5: fill after an invalidate took way %0d, expected the freed way 5", model_way(lines[8])));
    touch(lines[2]);
    touch(lines[0]);
    fill_wait(lines[9]);
    for (int i = 0; i < 10; i++)
      if (line_resident(lines[i]))
        touch(lines[i], i % 2);
  endtask

  // R6: both ports stream loads to one sub-bank at different sets
  task automatic review_r6();
    bit [39:0] lines [6];
    int way;
    int unsigned carried_before;
    review("R6", "both ports on one sub-bank, every load within 7 cycles");
    for (int i = 0; i < 6; i++) begin
      lines[i] = fresh_line(fresh_set());
      install(lines[i], way);
    end
    carried_before = count_carried;
    for (int c = 0; c < 150; c++) begin
      load(0, line_addr(lines[c % 3], 2));
      load(1, line_addr(lines[3 + (c + 1) % 3], 2));
      if (c % 3 == 0)
        store(line_addr(lines[(c + 2) % 6], 2), lsu_way(lines[(c + 2) % 6]), 8'(rnd()), {rnd(), rnd()});
      while (ld_queue[0].size() > 2)
        cycles(1);
      cycles(1);
    end
    drain();
    if (count_carried - carried_before < 50)
      fail($sformatf("R6: only %0d loads carried", count_carried - carried_before));
  endtask

  // R7: stores and a fill to a sub-bank that both load ports keep busy
  task automatic review_r7();
    bit [39:0] lines [4];
    bit [39:0] incoming;
    int way;
    int unsigned fill_start;
    int unsigned stores_before;
    int unsigned longest;
    int unsigned waiting;
    review("R7", "stores and a fill complete while both ports hammer their sub-bank");
    for (int i = 0; i < 4; i++) begin
      lines[i] = fresh_line(fresh_set());
      install(lines[i], way);
    end
    incoming = fresh_line(fresh_set());
    stores_before = count_stores;
    fill_start = cyc;
    fill(incoming);
    longest = 0;
    waiting = 0;
    for (int c = 0; c < 200; c++) begin
      load(0, line_addr(lines[c % 4], 0));
      load(1, line_addr(lines[(c + 2) % 4], 0));
      if (st_queue.size() == 0)
        store(line_addr(lines[(c + 1) % 4], 0), lsu_way(lines[(c + 1) % 4]), 8'(rnd()), {rnd(), rnd()});
      waiting = (st_pending && !last_st_ready) ? waiting + 1 : 0;
      if (waiting > longest)
        longest = waiting;
      cycles(1);
    end
    drain();
    note($sformatf("R7: %0d stores in 200 cycles, longest store wait %0d, fill ended %0d cycles after beat 0",
                   count_stores - stores_before, longest, last_fill_done - fill_start));
    // Every RMW read or write issues within 18 cycles of becoming ready, so a store waits behind at most
    // a full PSQ of reads and writes.
    if (longest > 8 * 2 * 18)
      fail($sformatf("R7: a store waited %0d cycles", longest));
    if (last_fill_done < fill_start || last_fill_done - fill_start > 10 * 2 * 18)
      fail($sformatf("R7: the fill took %0d cycles", last_fill_done - fill_start));
    if (count_stores - stores_before < 200 / (2 * 18))
      fail($sformatf("R7: only %0d stores accepted", count_stores - stores_before));
    touch(incoming);
  endtask

  // R7: a read that loads hold off for eight cycles at a time, round after round, never gets a forced
  // slot, since its wait count starts again with every read. Both ports load one doubleword, so neither
  // is carried and both ready low can only be a forced slot.
  task automatic review_r7_count_restart();
    bit [39:0] line;
    int way;
    int forced;
    review("R7", "no forced slot for reads held off for less than the limit, in every sub-bank");
    line = fresh_line(fresh_set());
    install(line, way);
    forced = 0;
    for (int sb = 0; sb < 8; sb++) begin
      for (int round = 0; round < 8; round++) begin
        for (int c = 0; c < 10; c++) begin
          load(0, line_addr(line, sb));
          load(1, line_addr(line, sb));
          if (c == 1)
            store(line_addr(line, sb), way, 8'(rnd()), {rnd(), rnd()});
          cycles(1);
          if (!last_ld_ready[0] && !last_ld_ready[1])
            forced++;
        end
        cycles(12);
      end
    end
    drain();
    if (forced != 0)
      fail($sformatf("R7: %0d cycles with both load ports low while no read had waited its limit", forced));
  endtask

  // R8: stores to one row from consecutive cycles, different ways and bytes
  task automatic review_r8();
    bit [39:0] lines [4];
    bit [7:0] set;
    int way;
    review("R8", "stores to one row on consecutive cycles");
    set = fresh_set();
    for (int i = 0; i < 4; i++) begin
      lines[i] = fresh_line(set);
      install(lines[i], way);
    end
    for (int round = 0; round < 4; round++) begin
      for (int i = 0; i < 4; i++)
        store(line_addr(lines[i], 6), lsu_way(lines[i]), 8'(1 << (i + round)), {rnd(), rnd()});
      store(line_addr(lines[0], 6), lsu_way(lines[0]), 8'h0F, {rnd(), rnd()});
      store(line_addr(lines[0], 6), lsu_way(lines[0]), 8'h3C, {rnd(), rnd()});
      drain();
      for (int i = 0; i < 4; i++)
        load(i % 2, line_addr(lines[i], 6));
      drain();
    end
  endtask

  // Byte enables of the PSQ cases: single bytes, halves, random and full doublewords.
  function automatic bit [7:0] psq_be();
    case (rnd_below(6))
      0: return 8'(1 << rnd_below(8));
      1: return rnd_below(2) == 0 ? 8'h0F : 8'hF0;
      2: return 8'hFF;
      3: return 8'(rnd()) | 8'h01;
      4: return 8'(rnd()) | 8'h80;
      default: return 8'(rnd());
    endcase
  endfunction

  // R8 under load: both ports load one doubleword in two ways of a set, which holds its sub-bank, while
  // stores of mixed byte enables to that doubleword pile up in the pending-store queue and forward to the
  // loads. Stores to the partition's other sub-bank leave the queue early, so that entries are reused out
  // of age order. Every other round an invalidate kills the second line's queued stores, and a refill
  // brings the line back.
  task automatic psq_stress(input int part, input int rounds);
    bit [39:0] lines [2];
    bit [7:0] set;
    int ways [2];
    int busy;
    int other;
    int live;
    int pick;
    set = fresh_set();
    for (int i = 0; i < 2; i++) begin
      lines[i] = fresh_line(set);
      install(lines[i], ways[i]);
    end
    for (int round = 0; round < rounds; round++) begin
      busy = part + 4 * (round % 2);
      other = busy ^ 4;
      live = 2;
      for (int c = 0; c < 64; c++) begin
        if (ld_queue[0].size() == 0)
          load(0, line_addr(lines[rnd_below(live)], busy));
        if (ld_queue[1].size() == 0)
          load(1, line_addr(lines[rnd_below(live)], busy));
        if (st_queue.size() == 0) begin
          pick = rnd_below(live);
          store(line_addr(lines[pick], chance(75) ? busy : other), ways[pick], psq_be(), {rnd(), rnd()});
        end
        // The LSU sends no store of an invalidated line after its notice, so a queued one is taken back.
        if (round % 2 == 1 && c == 32) begin
          live = 1;
          invalidate(lines[1]);
          foreach (st_queue[i])
            if (st_queue[i].addr[45:6] == lines[1])
              st_queue.delete(i);
        end
        cycles(1);
      end
      drain();
      if (live == 1) begin
        fill_wait(lines[1]);
        touch(lines[1]);
        ways[1] = lsu_way(lines[1]);
      end
      for (int i = 0; i < 2; i++) begin
        load(i, line_addr(lines[i], busy));
        load(1 - i, line_addr(lines[i], other));
      end
      drain();
    end
  endtask

  // R9: invalidates at every offset around a fill's tag write, with bad parity, onto a duplicate
  task automatic review_r9();
    bit [39:0] line;
    int unsigned length;
    review("R9", "invalidates around the tag write, with bad parity and onto a duplicated line");
    line = fresh_line(fresh_set());
    fill_wait(line);
    length = last_fill_done - fills_last_beat0;
    for (int offset = -7; offset <= 3; offset++) begin
      int unsigned start;
      line = fresh_line(fresh_set());
      fill(line);
      while (fills.size() == 0)
        cycles(1);
      start = fills[0].beat0;
      while (cyc < start + length + offset - 1)
        cycles(1);
      invalidate(line);
      drain();
      load(0, line_addr(line, 0));
      load(1, line_addr(line, 4));
      drain();
    end
    tag_parity_invalidate();
    tag_duplicate(1'b1);
  endtask

  // R14: trst_n resets the TAP with tck stopped
  task automatic review_r14();
    bit [3:0] captured;
    review("R14", "trst_n with tck stopped");
    tap_load_ir(IR_BYPASS);
    tck_run = 1'b0;
    #(3 * tck_period);
    trst_n = 1'b0;
    #(trst_min_ns);
    trst_n = 1'b1;
    #(tck_period);
    tck_run = 1'b1;
    tap_first_access("IDCODE after trst_n with tck stopped");
  endtask

  // R15 and S4 need the fill_done pulse against loads of the line.
  task automatic review_r15();
    bit [39:0] line;
    bit hit_at_done;
    review("R15", "a load in the cycle of fill_done_valid hits");
    for (int round = 0; round < 3; round++) begin
      line = fresh_line(fresh_set());
      rsp_log.delete();
      fill(line);
      for (int c = 0; c < 30; c++) begin
        load(1, line_addr(line, c % 8));
        load(0, line_addr(line, (c + 4) % 8));
        cycles(1);
      end
      drain();
      hit_at_done = 1'b0;
      foreach (rsp_log[i])
        if (rsp_log[i].accepted == last_fill_done && rsp_log[i].hit)
          hit_at_done = 1'b1;
      if (!hit_at_done)
        fail($sformatf("R15: no load accepted in the fill_done cycle %0d hit", last_fill_done));
    end
  endtask

  // S1: a store to a line being refilled waits for the fill and looks the line up again
  task automatic review_s1();
    bit [39:0] line;
    int way;
    bit [45:0] addr;
    review("S1", "store during a fill of its line waits and is looked up again");
    line = fresh_line(fresh_set());
    install(line, way);
    invalidate(line);
    drain();
    fill(line);
    while (line_in_fills(line) || fill_phase != 0 || fill_queue.size() != 0)
      cycles(1);
    addr = line_addr(line, 1);
    touch(line);
    way = lsu_way(line);
    store(addr, way, 8'hAA, {rnd(), rnd()});
    drain();
    expect_load(addr, 1, 1'b1, 1'b0, 1'b0, mem_read(addr[45:3]), 1'b1, "S1 store after the refill");
  endtask

  // S2 and S4: an invalidate sent right after beat 0 cancels the fill, which still ends
  task automatic review_s2();
    bit [39:0] line;
    int unsigned done_before;
    review("S2", "invalidate only after the fill of its line was accepted");
    review("S4", "a fill cancelled by an invalidate still gives fill_done_valid");
    for (int round = 0; round < 3; round++) begin
      line = fresh_line(fresh_set());
      done_before = fills_done;
      fill(line);
      while (fills.size() == 0)
        cycles(1);
      cycles(round);
      invalidate(line);
      drain();
      if (fills_done != done_before + 1 || !last_fill_cancelled)
        fail($sformatf("S2/S4: fill invalidated %0d cycles after beat 0: %0d fill_done pulses, cancelled %0d",
                       round, fills_done - done_before, last_fill_cancelled));
      load(0, line_addr(line, 2));
      drain();
    end
  endtask

  // S5: trst_n alone and rst_n after MBIST do not start MBIST again
  task automatic review_s5();
    bit [39:0] line;
    int way;
    bit passed;
    review("S5", "trst_n alone and rst_n after MBIST do not start MBIST");
    line = fresh_line(fresh_set());
    install(line, way);
    trst_n = 1'b0;
    #(trst_min_ns);
    trst_n = 1'b1;
    cycles(400);
    expect_load(line_addr(line, 0), 0, 1'b1, 1'b0, 1'b0, mem_read({line, 3'd0}), 1'b1, "S5 line kept through trst_n");
    drain();
    tap_reset_by_tms();
    mbist_run(passed);
    reset_clk_domain();
    cycles(300);
    short_traffic(300);
  endtask

  // F3: a victim is a use of its cycle D and comes before a hit that is in the hit register in D + 1. From a
  // row of 0x7F the victim is way 7, which resets the row, and the hit on way 0 then leaves 0x81.
  task automatic review_f3();
    bit [39:0] lines [8];
    bit [39:0] incoming;
    bit [39:0] line;
    bit [7:0] set;
    response_t hit;
    review("F3", "a victim of cycle D is used before a hit in the hit register in D + 1");
    set = unused_set();
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = fresh_line(set);
      fill_wait(lines[w]);
    end
    // Hits on ways 0 to 6 reset the row to way 6, and hits on ways 0 to 5 then leave 0x7F.
    for (int i = 0; i < 13; i++)
      touch(lines[i % 7], i % 2);
    incoming = fresh_line(set);
    rsp_log.delete();
    load(0, line_addr(lines[0], 2));
    cycles(1);
    fill(incoming);
    drain();
    hit = last_response(line_addr(lines[0], 2));
    if (!hit.hit || hit.accepted + 1 != fills_last_beat0)
      fail($sformatf("F3: load of way 0 accepted in %0d with hit %0d, beat 0 in %0d", hit.accepted, hit.hit, fills_last_beat0));
    if (model_way(incoming) != 7)
      fail($sformatf("F3: fill took way %0d, expected way 7", model_way(incoming)));
    line = fresh_line(set);
    fill_wait(line);
    if (model_way(line) != 1)
      fail($sformatf("F3: next fill took way %0d, expected way 1 after the victim's update and then the hit", model_way(line)));
  endtask

  // PROTOCOL MODEL CASES
  // Finding 1: a line request sent while a store to the line is between its lookup and its acceptance
  task automatic model_store_refill_race(input bit rule_kept);
    bit [39:0] line;
    int way;
    bit [45:0] addr;
    bit [63:0] data;
    int unsigned seen_before;
    response_t miss;
    review("M1", $sformatf("model_store_refill_race, LSU rule %s", rule_kept ? "kept" : "broken"));
    line = fresh_line(fresh_set());
    install(line, way);
    if (way != 0)
      fail($sformatf("model_store_refill_race: line %h filled into way %0d, expected way 0", line, way));
    addr = line_addr(line, 3);
    data = {rnd(), rnd()};
    rsp_log.delete();
    invalidate(line);
    while (inv_pending || inv_queue.size() > 0)
      cycles(1);
    cycles(6);
    load(1, addr);
    if (rule_kept) begin
      store(addr, way, 8'hFF, data);
      while (st_pending || st_queue.size() > 0)
        cycles(1);
      fill(line);
    end else begin
      fill(line);
      cycles(1);
      store(addr, way, 8'hFF, data);
    end
    drain();
    miss = last_response(addr);
    if (miss.hit !== 1'b0 || miss.port !== 1'b1)
      fail($sformatf("model_store_refill_race: ld1 load of %h after the invalidate did not miss", addr));
    if (count_store_withdrawn != 0 && st_pending)
      fail("model_store_refill_race: the store was withdrawn instead of accepted in the notice window");
    seen_before = breaks_seen;
    break_expected = !rule_kept;
    load(0, addr);
    drain();
    break_expected = 1'b0;
    if (!rule_kept && breaks_seen == seen_before)
      fail("model_store_refill_race: the refill without the store went unseen");
  endtask

  // Finding 2: a miss accepted two cycles before the tag write answers after fill_done_valid
  task automatic model_stale_miss(input bit rule_kept);
    bit [39:0] line;
    int unsigned length;
    int unsigned start;
    int unsigned seen_before;
    response_t first;
    response_t second;
    bit [45:0] addr;
    review("M2", $sformatf("model_stale_miss, LSU rule %s", rule_kept ? "kept" : "broken"));
    fill_wait(fresh_line(fresh_set()));
    length = last_fill_done - fills_last_beat0;
    line = fresh_line(fresh_set());
    addr = line_addr(line, 2);
    rsp_log.delete();
    fill(line);
    while (fills.size() == 0)
      cycles(1);
    start = fills[0].beat0;
    while (cyc < start + length - 2)
      cycles(1);
    load(0, addr);
    load(0, addr);
    drain();
    if (rsp_log.size() != 2) begin
      fail($sformatf("model_stale_miss: %0d responses, expected 2", rsp_log.size()));
      return;
    end
    first = rsp_log[0];
    second = rsp_log[1];
    if (first.accepted + 2 != last_fill_done || first.hit || first.answered != last_fill_done + 4)
      fail($sformatf("model_stale_miss: first load accepted %0d, answered %0d, hit %0d; fill_done in %0d", first.accepted,
                     first.answered, first.hit, last_fill_done));
    if (second.accepted != last_fill_done || !second.hit)
      fail($sformatf("model_stale_miss: second load accepted %0d, hit %0d; fill_done in %0d", second.accepted, second.hit,
                     last_fill_done));

    // The LSU pairs the stale miss with the fill that ended after its acceptance.
    seen_before = breaks_seen;
    if (rule_kept) begin
      expect_load(addr, 1, 1'b1, 1'b0, 1'b0, mem_read(addr[45:3]), 1'b1, "model_stale_miss replay");
    end else begin
      break_expected = 1'b1;
      duplicate_fill_allowed = 1'b0;
      fill(line);
      drain();
      break_expected = 1'b0;
      if (breaks_seen == seen_before)
        fail("model_stale_miss: the second fill of a valid line went unseen");
      invalidate(line);
      drain();
      expect_load(addr, 1, 1'b0, 1'b0, 1'b0, 64'h0, 1'b1, "model_stale_miss after the duplicate was removed");
    end
  endtask

  // Finding 3: a fill of set S while a store's row of S is held merges and does not read again
  task automatic model_second_read(input int offset);
    bit [39:0] old_line;
    bit [39:0] kept;
    bit [39:0] incoming;
    bit [7:0] set;
    int way;
    bit [45:0] addr;
    set = fresh_set();
    old_line = fresh_line(set);
    kept = fresh_line(set);
    incoming = fresh_line(set);
    fill_wait(old_line);
    install(kept, way);
    invalidate(old_line);
    drain();
    if (way != 1 || model_way(old_line) >= 0)
      fail($sformatf("model_second_read: store line in way %0d, expected way 1 with way 0 free", way));
    addr = line_addr(kept, 0);
    quiet_fill_set = set;
    store(addr, way, 8'hFF, {rnd(), rnd()});
    cycles(offset);
    fill(incoming);
    drain();
    quiet_fill_set = -1;
    if (fills_last_beat0 != last_store_accepted + offset)
      fail($sformatf("model_second_read: store accepted %0d, beat 0 in %0d, offset %0d", last_store_accepted,
                     fills_last_beat0, offset));
    if (model_way(incoming) != 0)
      fail($sformatf("model_second_read: fill took way %0d, expected way 0", model_way(incoming)));
    expect_load(addr, offset % 2, 1'b1, 1'b0, 1'b0, mem_read(addr[45:3]), 1'b1, "model_second_read store");
    for (int d = 0; d < 8; d++)
      load(d % 2, line_addr(incoming, d));
    drain();
  endtask

  // Forced slots: every RMW operation of one sub-bank that both load ports keep busy issues within
  // 16 counted cycles, one more for a carried load and one more for another forced operation. A forced
  // slot shows as a run of cycles with both load ports' ready low, and the operation takes its last cycle.
  localparam int FORCED_WAIT_LIMIT = 18;
  int unsigned forced_longest_wait;

  task automatic model_forced_slots();
    bit [39:0] lines [4];
    bit [39:0] incoming;
    int way;
    int n0;
    int n1;
    int unsigned store_at;
    int unsigned run_end [$];
    bit low;
    bit in_run;
    int unsigned deadline;
    int unsigned waited;
    review("M4", "model_forced_slots");
    for (int i = 0; i < 4; i++) begin
      lines[i] = fresh_line(fresh_set());
      install(lines[i], way);
    end
    incoming = fresh_line(fresh_set());
    n0 = 0;
    n1 = 0;
    in_run = 1'b0;
    store_at = 0;
    for (int c = 0; c < 260; c++) begin
      while (ld_queue[0].size() < 2)
        load(0, line_addr(lines[n0++ % 2], 0));
      while (ld_queue[1].size() < 2)
        load(1, line_addr(lines[2 + n1++ % 2], 0));
      if (c == 12) begin
        store(line_addr(lines[0], 0), lsu_way(lines[0]), 8'(rnd()), {rnd(), rnd()});
        fill(incoming);
      end
      cycles(1);
      if (c == 13)
        store_at = last_store_accepted;
      low = !last_ld_ready[0] && !last_ld_ready[1];
      if (trace)
        note($sformatf("model_forced_slots: ready %b%b store %b fill %0d", last_ld_ready[0], last_ld_ready[1], last_st_ready,
                       fill_phase));
      if (c > 13 && !low && in_run)
        run_end.push_back(cyc - 2);
      in_run = c > 13 && low;
    end
    ld_queue[0].delete();
    ld_queue[1].delete();
    drain();
    if (store_at == 0 || last_fill_done < store_at)
      fail("model_forced_slots: the store or the fill did not complete");

    // The four operations issue read, write, read, write, each in the last cycle of a run. The tag write's
    // run leaves its last slot free, and it counts only when an operation took that slot, which shows as
    // four runs in all instead of five.
    if (run_end.size() == 5) begin
      foreach (run_end[i])
        if (run_end[i] + 1 == last_fill_done) begin
          run_end.delete(i);
          break;
        end
    end
    if (run_end.size() != 4) begin
      fail($sformatf("model_forced_slots: %0d runs with both load ports low, expected one for each of four RMW operations",
                     run_end.size()));
      return;
    end
    deadline = store_at + 1 + FORCED_WAIT_LIMIT;
    forced_longest_wait = 0;
    foreach (run_end[i]) begin
      waited = run_end[i] + FORCED_WAIT_LIMIT - deadline;
      if (waited > forced_longest_wait)
        forced_longest_wait = waited;
      if (run_end[i] > deadline)
        fail($sformatf("model_forced_slots: %s issued in slot %0d, %0d cycles after it could issue, limit %0d",
                       i % 2 == 0 ? "read" : "write", run_end[i], waited, FORCED_WAIT_LIMIT));
      deadline = run_end[i] + (i % 2 == 0 ? 3 : 1) + FORCED_WAIT_LIMIT;
    end
    note($sformatf("model_forced_slots: store accepted %0d, issues in %0d %0d %0d %0d, fill_done %0d, longest wait %0d cycles",
                   store_at, run_end[0], run_end[1], run_end[2], run_end[3], last_fill_done, forced_longest_wait));
  endtask

  // Decision on kills: a store to (S, v) accepted shortly before the fill that evicts v never reaches the
  // new line.
  task automatic model_kill_write(input int offset);
    bit [39:0] lines [8];
    bit [39:0] incoming;
    bit [7:0] set;
    int way;
    bit [45:0] addr;
    set = fresh_set();
    lines[0] = fresh_line(set);
    install(lines[0], way);
    for (int i = 1; i < 8; i++) begin
      lines[i] = fresh_line(set);
      fill_wait(lines[i]);
    end
    incoming = fresh_line(set);
    addr = line_addr(lines[0], offset);
    quiet_fill_set = set;
    store(addr, way, 8'hFF, {rnd(), rnd()});
    cycles(offset);
    fill(incoming);
    drain();
    quiet_fill_set = -1;
    if (fills_last_beat0 != last_store_accepted + offset)
      fail($sformatf("model_kill_write: store accepted %0d, beat 0 in %0d, offset %0d", last_store_accepted,
                     fills_last_beat0, offset));
    if (model_way(incoming) != way)
      fail($sformatf("model_kill_write: fill took way %0d, expected the store's way %0d", model_way(incoming), way));
    for (int d = 0; d < 8; d++)
      load(d % 2, line_addr(incoming, d));
    drain();
    fill_wait(lines[0]);
    expect_load(addr, 1, 1'b1, 1'b0, 1'b0, mem_read(addr[45:3]), 1'b1, "model_kill_write refilled line with its store");
  endtask

  string review_only;

  function automatic bit review_selected(input string id);
    return review_only == "" || review_only == id;
  endfunction

  task automatic run_review();
    if (!$value$plusargs("case=%s", review_only))
      review_only = "";
    if (review_selected("R1"))
      review_r1();
    if (review_selected("R2"))
      review_r2();
    if (review_selected("R3"))
      review_r3();
    if (review_selected("R4"))
      review_r4();
    if (review_selected("R5"))
      review_r5();
    if (review_selected("R6"))
      review_r6();
    if (review_selected("R7")) begin
      review_r7();
      review_r7_count_restart();
    end
    if (review_selected("R8")) begin
      review_r8();
      review("R8", "stores of mixed byte enables pile up in the pending-store queue of every partition");
      for (int part = 0; part < 4; part++)
        psq_stress(part, 6);
    end
    if (review_selected("R9"))
      review_r9();
    if (review_selected("R10")) begin
      review("R10", "tap_tdo changes only on falling edges of tck");
      tap_reset_by_tms();
      tap_read_idcode("R10 IDCODE");
    end
    if (review_selected("R13")) begin
      review("R13", "double-bit errors under fills, full and partial stores");
      ecc_flags_allowed = 1'b1;
      ecc_store_double();
      ecc_fill(1'b1);
      ecc_flags_allowed = 1'b0;
    end
    if (review_selected("R14"))
      review_r14();
    if (review_selected("R15"))
      review_r15();
    if (review_selected("S1"))
      review_s1();
    if (review_selected("S2"))
      review_s2();
    if (review_selected("S3")) begin
      review("S3", "several kills in one cycle each get their own notice");
      tag_duplicate(1'b0);
    end
    if (review_selected("S6")) begin
      review("S6", "parity errors in an invalid way and beside a hit");
      tag_parity_other_ways();
    end
    if (review_selected("S5"))
      review_s5();
    if (review_selected("model_store_refill_race")) begin
      model_store_refill_race(1'b1);
      model_store_refill_race(1'b0);
    end
    if (review_selected("model_stale_miss")) begin
      model_stale_miss(1'b1);
      model_stale_miss(1'b0);
    end
    if (review_selected("model_second_read")) begin
      review("M3", "model_second_read");
      for (int offset = 0; offset <= 8; offset++)
        model_second_read(offset);
    end
    if (review_selected("model_forced_slots"))
      model_forced_slots();
    if (review_selected("model_kill_write")) begin
      review("M5", "model_kill_write");
      for (int offset = 0; offset <= 6; offset++)
        model_kill_write(offset);
    end

    // The fence cases start with rst_n, which leaves the sets unused again for F3.
    if (review_selected("fence")) begin
      review("fence", "the way fence cases of rows F1 to F14");
      run_fence();
    end
    if (review_selected("F3"))
      review_f3();
  endtask

  // WAY FENCE
  task automatic fence_case(input string name, input string what);
    $display("BENCH fence %s: %s", name, what);
  endtask

  task automatic expect_way(input bit [39:0] line, input int way, input string what);
    if (model_way(line) != way)
      fail($sformatf("%s: line %h took way %0d, expected way %0d", what, line, model_way(line), way));
  endtask

  // A set untouched since rst_n, with every way invalid and every PLRU bit clear
  function automatic bit [7:0] unused_set();
    bit [7:0] set;
    bit used;
    for (int tries = 0; tries < SETS; tries++) begin
      set = fresh_set();
      used = race_on[set] || plru[set].size() != 1 || plru[set][0] != 8'h00 || fill_of_set(set, 1'b0) >= 0;
      for (int w = 0; w < WAYS; w++)
        if (slot_state[set][w] != SLOT_EMPTY)
          used = 1'b1;
      if (!used)
        return set;
    end
    fail("bench: no set left that is unused since rst_n");
    return set;
  endfunction

  // Eight fills into a fresh set with no fence leave ways 0 to 7 valid and only way 7's PLRU bit set.
  task automatic fence_fill_set(input bit [7:0] set, output bit [39:0] lines [8]);
    for (int w = 0; w < WAYS; w++) begin
      lines[w] = fresh_line(set);
      fill_wait(lines[w]);
      expect_way(lines[w], w, "fill into an unfenced set");
    end
  endtask

  // Resident lines of the pool that were filled after the fence took effect sit in open ways only.
  task automatic fence_check_pool(input bit [7:0] fence, input int unsigned since, input string what);
    foreach (pool_sets[s])
      for (int w = 0; w < WAYS; w++)
        if (fence[w] && slot_state[pool_sets[s]][w] == SLOT_VALID && slot_valid_from[pool_sets[s]][w] > since)
          fail($sformatf("%s: line %h was filled into fenced way %0d of set %0d in cycle %0d", what,
                         slot_line[pool_sets[s]][w], w, pool_sets[s], slot_valid_from[pool_sets[s]][w]));
  endtask

  // Reset value, read back, the neighbouring offsets, the revision in ID, and the resets
  task automatic fence_reset();
    bit [31:0] values [$];
    bit [39:0] line;
    fence_case("reset", "reset value, read back of bits [WAYS - 1:0], ID revision 1, hresetn keeps and rst_n clears");
    ahb_expect(REG_ID, 32'h11D0_0108, "ID of revision 1");
    ahb_expect(REG_WAY_FENCE, 32'h0, "WAY_FENCE after reset");
    values = '{32'h01, 32'h80, 32'hA5, 32'h5A, 32'hFF, 32'hFFFF_FFFF, 32'hFFFF_FF00, 32'h0001_0140, 32'h7F, 32'hFE, 32'h0};
    foreach (values[i]) begin
      fence_write(values[i]);
      ahb_expect(REG_WAY_FENCE, values[i] & ((32'h1 << WAYS) - 1), $sformatf("WAY_FENCE after a write of %h", values[i]));
    end

    fence_write(32'h96);
    ahb_write(REG_INJ_MASK_HI, 32'hFFFF_FFFF);
    ahb_write(8'h28, 32'hFFFF_FFFF);
    ahb_write(8'h64, 32'h0);
    ahb_write(8'hA4, 32'h0);
    ahb_write(8'hE4, 32'h0);
    ahb_expect(REG_WAY_FENCE, 32'h96, "WAY_FENCE after writes to other offsets");
    ahb_expect(REG_INJ_MASK_HI, 32'hFFFF_FFFF, "INJ_MASK_HI beside WAY_FENCE");
    ahb_expect(8'h28, 32'h0, "unmapped 0x28 beside WAY_FENCE");
    ahb_expect(8'h64, 32'h0, "unmapped 0x64");
    ahb_expect(REG_ID, ID_VALUE, "ID while WAY_FENCE holds a value");
    ahb_write(REG_INJ_MASK_HI, 32'h0);

    pulse_resets(1'b0, 1'b1, 1'b0);
    ahb_expect(REG_WAY_FENCE, 32'h96, "WAY_FENCE after hresetn");
    fence_write(32'h01);
    reset_clk_domain();
    ahb_expect(REG_WAY_FENCE, 32'h0, "WAY_FENCE after rst_n");
    line = fresh_line(unused_set());
    fill_wait(line);
    expect_way(line, 0, "fill into an empty set after rst_n cleared the fence");

    // A write caught by rst_n in each hclk cycle of its transfer, with a fill offered through the reset
    for (int delay = 0; delay <= 8; delay++)
      fence_write_through_reset(delay);
  endtask

  // A write that rst_n catches is either cleared by it or carried out as the domain leaves reset, before
  // the first fill can be taken. The bench learns which from the register, so until then a fill may follow
  // either value, and it must follow the one that the register then reads.
  task automatic fence_write_through_reset(input int delay);
    bit [31:0] data;
    bit [39:0] line;
    int unsigned since;
    line = fresh_line(fresh_set());
    present_through_reset = 1'b1;
    fork
      fence_write(32'h01);
      begin
        repeat (delay)
          @(posedge hclk);
        #0.4;
        pulse_resets(1'b1, 1'b0, 1'b0);
        fence_before = 8'h00;
        fence_written = 8'h01;
        fence_in_flight = 1'b1;
        fence_unsure = 1'b1;
        since = cyc;
        fill(line);
      end
    join
    drain();
    present_through_reset = 1'b0;
    ahb_read(REG_WAY_FENCE, data);
    fence_unsure = 1'b0;
    fence_in_flight = 1'b0;
    fence_before = data[7:0];
    fence_written = data[7:0];
    if (data !== 32'h0 && data !== 32'h1)
      fail($sformatf("write of WAY_FENCE caught by rst_n %0d hclk cycles in: register reads %h, expected 1 or 0", delay, data));
    if (fills_last_beat0 != ready_allowed_from)
      fail($sformatf("fill offered through rst_n taken in cycle %0d, the first transfer after the reset in %0d",
                     fills_last_beat0, ready_allowed_from));
    expect_way(line, data[0] ? 1 : 0, $sformatf("first fill after a write of WAY_FENCE caught by rst_n %0d hclk cycles in",
                                                 delay));
    if (trace)
      note($sformatf("write caught by rst_n %0d hclk cycles in: WAY_FENCE %h, fill in way %0d, beat 0 in %0d, reset from %0d",
                     delay, data, model_way(line), fills_last_beat0, since));
    fence_write(32'h00);
  endtask

  // One way fenced: victims age among the open ways, case 3 of the victim rule, and the workload with the
  // fence written in the middle of it.
  task automatic fence_one_way();
    bit [39:0] lines [8];
    bit [39:0] line;
    bit [7:0] set;
    int expected [$];
    int hit_order [$];
    int unsigned loads_start;
    int unsigned stores_start;
    int unsigned fills_start;
    int unsigned checked_start;
    int unsigned window;
    int unsigned rate [2][3];
    int fenced_hits;
    bit [31:0] tag;
    int base;
    fence_case("one_way", "way 3 fenced in a full set, case 3 after hits and with way 0 fenced, way 1 fenced under the workload");
    set = unused_set();
    fence_fill_set(set, lines);
    fence_write(32'h08);
    // The row resets after the sixth fill, once the six open ways it took and the fenced way are set.
    expected = '{0, 1, 2, 4, 5, 6, 0, 1, 2};
    foreach (expected[i]) begin
      line = fresh_line(set);
      fill_wait(line);
      expect_way(line, expected[i], $sformatf("fill %0d with way 3 fenced", i));
    end

    // A hit that sets a row's last bit clears the fenced way's bit. After a fill into way 0 the hits below
    // leave 0xF7, and the next fill takes way 0 by case 3 although way 0 was used last. Its update then
    // leaves ways 0 and 3.
    fence_write(32'h00);
    set = unused_set();
    fence_fill_set(set, lines);
    fence_write(32'h08);
    lines[0] = fresh_line(set);
    fill_wait(lines[0]);
    expect_way(lines[0], 0, "first fill with way 3 fenced");
    hit_order = '{1, 2, 4, 5, 6, 7, 5, 4, 2, 1, 0};
    foreach (hit_order[i])
      touch(lines[hit_order[i]], i % 2);
    expected = '{0, 1};
    foreach (expected[i]) begin
      line = fresh_line(set);
      fill_wait(line);
      expect_way(line, expected[i], $sformatf("fill %0d after hits left the fenced way's bit clear", i));
    end

    // Hits on ways 1 to 6 leave only way 0's bit clear, and way 0 is fenced.
    fence_write(32'h00);
    set = unused_set();
    fence_fill_set(set, lines);
    for (int w = 1; w < 7; w++)
      touch(lines[w], w % 2);
    fence_write(32'h01);
    expected = '{1, 2, 3};
    foreach (expected[i]) begin
      line = fresh_line(set);
      fill_wait(line);
      expect_way(line, expected[i], $sformatf("fill %0d with way 0 fenced and every open way used", i));
    end
    fence_write(32'h00);

    // The workload, unfenced and then with way 1 fenced
    choose_pool(64, 10);
    hot_lines.delete();
    foreach (pool_sets[s]) begin
      fill(make_line(pool_tags[0], pool_sets[s]));
      hot_lines.push_back(make_line(pool_tags[0], pool_sets[s]));
    end
    drain();
    load_percent[0] = 100;
    load_percent[1] = 100;
    store_percent = 100;
    window = 3000;
    traffic = 3;
    pattern_start = cyc;
    cycles(200);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        fence_write(32'h02);
        cycles(100);
        rsp_log.delete();
        checked_start = fence_fills_checked;
      end
      loads_start = count_loads;
      stores_start = count_stores;
      fills_start = count_fills;
      cycles(window);
      rate[pass][0] = (count_loads - loads_start) * 1000 / window;
      rate[pass][1] = (count_stores - stores_start) * 1000 / window;
      rate[pass][2] = (count_fills - fills_start) * 1000 / window;
    end
    traffic = 0;
    drain();
    fenced_hits = 0;
    foreach (rsp_log[i])
      if (rsp_log[i].hit && rsp_log[i].way == 3'd1)
        fenced_hits++;
    $display("FIGURE fence_workload_loads_per_kcycle %0d", rate[1][0]);
    $display("FIGURE fence_workload_stores_per_kcycle %0d", rate[1][1]);
    note($sformatf("workload per 1000 cycles without and with way 1 fenced: loads %0d %0d, stores %0d %0d, fills %0d %0d",
                   rate[0][0], rate[1][0], rate[0][1], rate[1][1], rate[0][2], rate[1][2]));
    note($sformatf("with way 1 fenced: %0d fills checked against the fence, %0d hits in way 1",
                   fence_fills_checked - checked_start, fenced_hits));
    // The load rate of two windows differs by well under 1% and the store rate by up to 4% from seed to seed.
    if (rate[1][0] * 100 < rate[0][0] * 99 || rate[1][1] * 100 < rate[0][1] * 95)
      fail($sformatf("workload with way 1 fenced: loads %0d and stores %0d per 1000 cycles, against %0d and %0d without",
                     rate[1][0], rate[1][1], rate[0][0], rate[0][1]));
    if (fence_fills_checked - checked_start < window / 16 / 2)
      fail($sformatf("only %0d fills checked against the fence in the workload", fence_fills_checked - checked_start));
    if (fenced_hits == 0)
      fail("no load hit a line in fenced way 1 during the workload");
    fence_check_pool(8'h02, fence_done_cycle, "workload with way 1 fenced");

    // The throughput run's pattern with way 1 still fenced
    tag = rnd();
    base = rnd_below(200);
    hot_lines.delete();
    for (int i = 0; i < 16; i++) begin
      hot_lines.push_back(make_line(tag, 8'(base + i)));
      fill(hot_lines[i]);
    end
    drain();
    for (int i = 0; i < 16; i++)
      touch(hot_lines[i], i % 2);
    traffic = 2;
    pattern_start = cyc;
    cycles(100);
    loads_start = count_loads;
    stores_start = count_stores;
    cycles(1000);
    traffic = 0;
    drain();
    $display("FIGURE fence_loads_per_kcycle %0d", count_loads - loads_start);
    $display("FIGURE fence_stores_per_kcycle %0d", count_stores - stores_start);
    if (count_loads - loads_start < 1980 || count_stores - stores_start < 990)
      fail($sformatf("throughput pattern with way 1 fenced: %0d loads and %0d stores per 1000 cycles", count_loads - loads_start,
                     count_stores - stores_start));
    fence_write(32'h00);
  endtask

  // Seven ways fenced: every fill takes the open way, in an empty set, a full set and under random traffic.
  task automatic fence_seven_ways();
    bit [39:0] lines [8];
    bit [39:0] line;
    bit [39:0] previous;
    bit [7:0] set;
    int unsigned checked_start;
    int unsigned done_start;
    int unsigned since;
    fence_case("seven_ways", "ways 0 to 4, 6 and 7 fenced, every fill in way 5");
    set = unused_set();
    fence_fill_set(set, lines);
    fence_write(32'hDF);
    ahb_expect(REG_WAY_FENCE, 32'hDF, "WAY_FENCE with seven ways fenced");
    since = fence_done_cycle;
    line = fresh_line(unused_set());
    fill_wait(line);
    expect_way(line, 5, "fill into an empty set with only way 5 open");
    previous = lines[5];
    for (int i = 0; i < 4; i++) begin
      line = fresh_line(set);
      fill_wait(line);
      expect_way(line, 5, $sformatf("fill %0d into a full set with only way 5 open", i));
      if (find_slot(previous) >= 0)
        fail($sformatf("line %h still resident after the fill into its way 5", previous));
      previous = line;
    end
    for (int w = 0; w < WAYS; w++)
      if (w != 5) begin
        touch(lines[w], w % 2);
        if (lsu_way(lines[w]) != w)
          fail($sformatf("line %h in fenced way %0d did not hit", lines[w], w));
      end

    checked_start = fence_fills_checked;
    done_start = fills_done;
    choose_pool(4, 12);
    traffic = 1;
    cycles(1500);
    traffic = 0;
    drain();
    sweep_pool();
    note($sformatf("random traffic with seven ways fenced: %0d fills ended, %0d checked against the fence",
                   fills_done - done_start, fence_fills_checked - checked_start));
    if (fence_fills_checked - checked_start < 10)
      fail($sformatf("only %0d fills checked against seven fenced ways", fence_fills_checked - checked_start));
    fence_check_pool(8'hDF, since, "random traffic with seven ways fenced");

    // Seven fenced ways leave a full set's row at all ones. Once the fence is cleared, case 3 takes way 0,
    // with its kill and notice, and its update leaves way 0 alone.
    fence_write(32'h00);
    set = unused_set();
    fence_fill_set(set, lines);
    fence_write(32'hDF);
    line = fresh_line(set);
    fill_wait(line);
    expect_way(line, 5, "fill with only way 5 open");
    fence_write(32'h00);
    since = cyc;
    line = fresh_line(set);
    fill_wait(line);
    expect_way(line, 0, "fill into a row of all ones after the fence was cleared");
    expect_notice(set, 0, since, "fill into a row of all ones after the fence was cleared");
    line = fresh_line(set);
    fill_wait(line);
    expect_way(line, 1, "second fill after the fence was cleared");
  endtask

  // Every way fenced acts as no fence; the register still reads back what was written.
  task automatic fence_all();
    bit [39:0] lines [8];
    bit [39:0] line;
    bit [7:0] set;
    int expected [$];
    fence_case("all", "every way fenced reads back as written and chooses victims as with no fence");
    set = unused_set();
    fence_fill_set(set, lines);
    for (int w = 0; w < 3; w++)
      touch(lines[w], w % 2);
    fence_write(32'hFF);
    ahb_expect(REG_WAY_FENCE, 32'hFF, "WAY_FENCE with every way fenced");
    expected = '{3, 4};
    foreach (expected[i]) begin
      line = fresh_line(set);
      fill_wait(line);
      expect_way(line, expected[i], $sformatf("fill %0d with every way fenced", i));
      touch(line, i % 2);
      if (lsu_way(line) != expected[i])
        fail($sformatf("line %h filled with every way fenced did not hit", line));
    end
    fence_write(32'hFFFF_FFFF);
    ahb_expect(REG_WAY_FENCE, 32'hFF, "WAY_FENCE after writing all ones");
    line = fresh_line(set);
    fill_wait(line);
    expect_way(line, 5, "fill after writing all ones");
    line = fresh_line(unused_set());
    fill_wait(line);
    expect_way(line, 0, "fill into an empty set with every way fenced");

    // Seven fenced ways leave the row at all ones. With every way fenced case 3 then takes way 0, whose
    // update leaves way 0 alone in the row.
    set = unused_set();
    fence_fill_set(set, lines);
    fence_write(32'hDF);
    line = fresh_line(set);
    fill_wait(line);
    expect_way(line, 5, "fill with only way 5 open");
    fence_write(32'hFF);
    expected = '{0, 1};
    foreach (expected[i]) begin
      line = fresh_line(set);
      fill_wait(line);
      expect_way(line, expected[i], $sformatf("fill %0d with every way fenced after a row of all ones", i));
    end
    fence_write(32'h00);
  endtask

  // A write against a fill's victim choice. With way 2 fenced and a row of only way 7 used, the old value
  // gives way 0 and counts way 2 as used; the new value, way 0 fenced, gives way 1 and counts way 0. The next
  // two fills show which value the update took: ways 1 and 3 after the old, ways 2 and 3 after the new.
  // The request rises at the hclk edge after the one that takes the address phase, and the access cycle is
  // the third clk cycle after that. Each fill is placed so that its cycle D falls a given number of cycles
  // from the access cycle, and the last two come after the write's data phase.
  function automatic realtime fence_access_end();
    realtime request;
    request = fence_address_at + hclk_period;
    return clk_period / 2.0 + clk_period * ($floor((request - clk_period / 2.0) / clk_period) + 4.0);
  endfunction

  task automatic fence_mid_traffic();
    bit [39:0] lines [8];
    bit [39:0] line;
    bit [7:0] set;
    int targets [$];
    int way;
    int expected;
    int position;
    bit after_write;
    bit [31:0] values [$];
    int unsigned checked_start;
    int unsigned either_start;
    fence_case("mid_traffic", "a fence write with D of a fill 2 cycles before to 2 after its access cycle, and writes under random traffic");
    targets = '{-2, -1, 0, 1, 2, 100, 101};
    foreach (targets[i]) begin
      fence_write(32'h00);
      set = unused_set();
      fence_fill_set(set, lines);
      fence_write(32'h04);
      // The previous acknowledge must have fallen, or the request waits for it.
      cycles(24);
      line = fresh_line(set);
      quiet_fill_set = set;
      after_write = targets[i] >= 100;
      fork
        fence_write(32'h01);
        begin
          while (!fence_in_flight)
            cycles(1);
          // A fill offered after a sample is taken at the edge a cycle and a quarter later.
          if (after_write) begin
            while (fence_in_flight)
              cycles(1);
            cycles(targets[i] - 100);
          end else begin
            while ($realtime + 1.25 * clk_period < fence_access_end() + (targets[i] - 1) * clk_period - 0.01)
              cycles(1);
          end
          fill(line);
        end
      join
      drain();
      quiet_fill_set = -1;

      position = $rtoi($floor((beat0_at + clk_period - fence_access_end()) / clk_period + 0.5));
      expected = position <= 0 ? 0 : 1;
      way = model_way(line);
      if (trace)
        note($sformatf("write against fill: D %0d cycles from the access cycle, beat 0 %0.3f ns after the address phase, way %0d",
                       position, beat0_at - fence_address_at, way));
      if (!after_write && position != targets[i])
        fail($sformatf("bench: fill meant for D %0d cycles from the access cycle took beat 0 with D at %0d", targets[i], position));
      if (way != expected)
        fail($sformatf("fill with D %0d cycles from the access cycle of a WAY_FENCE write took way %0d, expected way %0d (the %s value)",
                       position, way, expected, expected == 0 ? "old" : "new"));
      line = fresh_line(set);
      fill_wait(line);
      expect_way(line, way == 0 ? 1 : 2, $sformatf("first fill after the write with D %0d cycles from the access cycle", position));
      line = fresh_line(set);
      fill_wait(line);
      expect_way(line, 3, $sformatf("second fill after the write with D %0d cycles from the access cycle", position));
    end

    // Writes under random traffic into three sets, every fill checked against the values in force
    fence_write(32'h00);
    checked_start = fence_fills_checked;
    either_start = fence_fills_old + fence_fills_new + fence_fills_either;
    choose_pool(3, 10);
    traffic = 1;
    values = '{32'h01, 32'h80, 32'h7F, 32'hFF, 32'h3C, 32'h00, 32'hFE, 32'h10, 32'hC3, 32'h00};
    foreach (values[i]) begin
      cycles(60 + rnd_below(60));
      fence_write(values[i]);
    end
    cycles(100);
    traffic = 0;
    drain();
    sweep_pool();
    note($sformatf("writes under random traffic: %0d fills checked against the fence, %0d chose their victim during a write",
                   fence_fills_checked - checked_start, fence_fills_old + fence_fills_new + fence_fills_either - either_start));
    if (fence_fills_checked - checked_start < 10)
      fail($sformatf("only %0d fills checked against the fence while it was rewritten", fence_fills_checked - checked_start));
  endtask

  // Lines already in a fenced way keep hitting and taking stores until an invalidate removes them, and the
  // way then stays empty while fenced.
  task automatic fence_hits();
    bit [39:0] lines [8];
    bit [39:0] line;
    bit [7:0] set;
    bit [45:0] addr;
    int expected [$];
    int unsigned since;
    fence_case("hits", "a line in fenced way 2 hits and takes stores until invalidated, then the way stays empty");
    set = unused_set();
    fence_fill_set(set, lines);
    fence_write(32'h04);
    for (int d = 0; d < 8; d++)
      expect_load(line_addr(lines[2], d), d % 2, 1'b1, 1'b0, 1'b0, mem_read({lines[2], 3'(d)}), 1'b1,
                  "load of a line in a fenced way");
    store(line_addr(lines[2], 3), 2, 8'hFF, {rnd(), rnd()});
    store(line_addr(lines[2], 6), 2, 8'h3C, {rnd(), rnd()});
    drain();
    expect_load(line_addr(lines[2], 3), 0, 1'b1, 1'b0, 1'b0, mem_read({lines[2], 3'd3}), 1'b1, "full store into a fenced way");
    expect_load(line_addr(lines[2], 6), 1, 1'b1, 1'b0, 1'b0, mem_read({lines[2], 3'd6}), 1'b1, "partial store into a fenced way");

    expected = '{0, 1, 3};
    foreach (expected[i]) begin
      line = fresh_line(set);
      fill_wait(line);
      expect_way(line, expected[i], $sformatf("fill %0d beside a fenced line", i));
      expect_load(line_addr(lines[2], i), i % 2, 1'b1, 1'b0, 1'b0, mem_read({lines[2], 3'(i)}), 1'b1,
                  $sformatf("fenced line after fill %0d into its set", i));
    end

    since = cyc;
    invalidate(lines[2]);
    drain();
    expect_notice(set, 2, since, "invalidate of a line in a fenced way");
    expect_load(line_addr(lines[2], 0), 0, 1'b0, 1'b0, 1'b0, 64'h0, 1'b1, "fenced line after its invalidate");
    expected = '{4, 5, 6, 0};
    foreach (expected[i]) begin
      line = fresh_line(set);
      fill_wait(line);
      expect_way(line, expected[i], $sformatf("fill %0d with the fenced way empty", i));
      if (slot_state[set][2] != SLOT_EMPTY)
        fail($sformatf("fenced way 2 of set %0d holds line %h", set, slot_line[set][2]));
    end

    fence_write(32'h00);
    line = fresh_line(set);
    fill_wait(line);
    expect_way(line, 2, "fill once the fence is lifted");
  endtask

  string fence_only;

  function automatic bit fence_selected(input string name);
    return fence_only == "" || fence_only == "fence" || fence_only == name;
  endfunction

  // A failed case leaves the cache in a state that the next cases do not expect, so the run stops there.
  task automatic run_fence();
    if (!$value$plusargs("case=%s", fence_only))
      fence_only = "";
    ecc_flags_allowed = 1'b0;
    if (fence_selected("reset"))
      fence_reset();
    if (errors == 0 && fence_selected("one_way"))
      fence_one_way();
    if (errors == 0 && fence_selected("seven_ways"))
      fence_seven_ways();
    if (errors == 0 && fence_selected("all"))
      fence_all();
    if (errors == 0 && fence_selected("mid_traffic"))
      fence_mid_traffic();
    if (errors == 0 && fence_selected("hits"))
      fence_hits();
    note($sformatf("fence: %0d fills checked against WAY_FENCE; during writes %0d kept the old value, %0d took the new, %0d fit either",
                   fence_fills_checked, fence_fills_old, fence_fills_new, fence_fills_either));
  endtask
