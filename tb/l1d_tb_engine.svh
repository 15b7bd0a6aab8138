  // PORT REQUESTS
  typedef struct packed {
    bit [45:0] addr;
    bit [2:0]  way;
    bit [7:0]  be;
    bit [63:0] data;
  } store_t;

  typedef struct packed {
    bit [45:0]   addr;
    int unsigned accepted;
    bit [63:0]   expected;
  } load_t;


  bit [45:0] ld_queue [2][$];
  bit        ld_pending [2];
  bit [45:0] ld_current [2];
  load_t     ld_outstanding [2][$];

  store_t    st_queue [$];
  bit        st_pending;
  store_t    st_current;

  bit [39:0] fill_queue [$];
  int        fill_phase;
  bit [39:0] fill_current;
  bit [511:0] fill_buffer;
  int unsigned fill_hold_until;
  int unsigned quiet_release_at;

  bit [39:0] inv_queue [$];
  bit        inv_pending;
  bit [39:0] inv_current;

  // Traffic sources: 0 directed only, 1 random, 2 throughput, 3 workload.
  int  traffic;
  bit  traffic_pause;
  bit  present_through_reset;

  int unsigned count_loads;
  int unsigned count_stores;
  int unsigned count_fills;
  int unsigned count_invalidates;
  int unsigned count_hits;
  int unsigned count_misses;
  int unsigned count_carried;
  int unsigned count_store_withdrawn;
  int unsigned last_store_accepted;

  bit ready_history [2][16];
  bit last_ld_ready [2];
  bit last_st_ready;
  bit last_fill_ready;
  bit last_inv_ready;

  bit in_reset;
  bit mbist_expected;
  int unsigned reset_fall;
  int unsigned reset_rise;
  int unsigned ready_allowed_from;
  int unsigned first_ready_after_reset;
  bit waiting_first_ready;
  int unsigned first_load_after_reset;
  bit x_check_on;

  event sampled;

  // Edges of clk counted from the fall of rst_n and from the first edge that samples it high.
  int unsigned clk_edges;
  int unsigned rst_fall_edge;
  int unsigned rst_rise_edge = 32'hFFFF_FFFF;
  int unsigned edge_after_fall;
  int unsigned edge_after_rise;
  bit reset_event = 1'b1;

  always @(posedge clk)
    clk_edges++;

  always @(negedge rst_n) begin
    rst_fall_edge = clk_edges;
    rst_rise_edge = 32'hFFFF_FFFF;
    reset_event = 1'b1;
  end

  always @(posedge rst_n)
    rst_rise_edge = clk_edges + 1;

  // RANDOM AND WORKLOAD POOLS
  bit [7:0]  pool_sets [$];
  bit [31:0] pool_tags [$];
  int load_percent [2] = '{60, 50};
  int store_percent = 40;
  int fill_percent = 8;
  int inv_percent = 3;
  int quiet_percent = 60;
  int full_store_percent = 25;
  bit [39:0] hot_lines [$];
  bit [39:0] recent_hit_line [$];
  bit [2:0]  recent_hit_way [$];
  int unsigned pattern_start;
  int unsigned fill_interval = 16;

  function automatic bit [39:0] pool_line();
    return make_line(pool_tags[rnd_below(pool_tags.size())], pool_sets[rnd_below(pool_sets.size())]);
  endfunction

  function automatic bit inv_blocks_line(input bit [39:0] line);
    if (inv_pending && inv_current == line)
      return 1'b1;
    foreach (inv_queue[i])
      if (inv_queue[i] == line)
        return 1'b1;
    return 1'b0;
  endfunction

  // GENERATORS
  function automatic void gen_load(input int port);
    bit [39:0] line;
    bit found;
    if (traffic == 2) begin
      int unsigned n;
      n = cyc - pattern_start;
      if (port == 0)
        line = hot_lines[n % hot_lines.size()];
      else
        line = hot_lines[(n + 5) % hot_lines.size()];
      ld_current[port] = line_addr(line, port == 0 ? int'(n % 4) : int'((n + 2) % 4));
      ld_pending[port] = 1'b1;
      return;
    end
    if (!chance(load_percent[port]))
      return;
    found = 1'b0;
    if (traffic == 3) begin
      if (chance(92) && hot_lines.size() > 0) begin
        for (int tries = 0; tries < 4 && !found; tries++) begin
          int index;
          index = rnd_below(hot_lines.size());
          line = hot_lines[index];
          if (line_resident(line))
            found = 1'b1;
          else if (find_slot(line) < 0 && !line_in_fills(line))
            hot_lines.delete(index);
        end
      end
      if (!found) begin
        line = pool_line();
        found = 1'b1;
      end
    end else begin
      if (chance(70)) begin
        for (int tries = 0; tries < 4 && !found; tries++) begin
          line = pool_line();
          if (line_resident(line))
            found = 1'b1;
        end
      end
      if (!found)
        line = pool_line();
    end
    if (int'(line_set(line)) == quiet_fill_set)
      return;
    // Workload loads mostly walk the doublewords in order, so the two ports meet different sub-banks.
    if (traffic == 3 && chance(85))
      ld_current[port] = line_addr(line, int'((2 * cyc + port) % 8));
    else
      ld_current[port] = line_addr(line, rnd_below(8));
    ld_pending[port] = 1'b1;
  endfunction

  function automatic void gen_store();
    int set;
    int way;
    bit found;
    store_t st;
    found = 1'b0;
    if (traffic == 2) begin
      int unsigned n;
      bit [39:0] line;
      n = cyc - pattern_start;
      line = hot_lines[(n + 9) % hot_lines.size()];
      set = line_set(line);
      for (int w = 0; w < WAYS; w++)
        if (lsu_known[set][w] && lsu_line[set][w] == line) begin
          way = w;
          found = 1'b1;
        end
      if (!found)
        return;
      st.addr = line_addr(line, 4 + int'(n % 4));
      st.way = 3'(way);
      st.be = 8'(rnd());
      st.data = {rnd(), rnd()};
      st_current = st;
      st_pending = 1'b1;
      return;
    end
    if (!chance(store_percent))
      return;
    if (traffic == 3) begin
      for (int tries = 0; tries < 4 && !found && recent_hit_line.size() > 0; tries++) begin
        int index;
        index = rnd_below(recent_hit_line.size());
        set = line_set(recent_hit_line[index]);
        way = recent_hit_way[index];
        if (lsu_known[set][way] && lsu_line[set][way] == recent_hit_line[index])
          found = 1'b1;
      end
    end else begin
      for (int tries = 0; tries < 6 && !found; tries++) begin
        set = pool_sets[rnd_below(pool_sets.size())];
        way = rnd_below(WAYS);
        if (lsu_known[set][way])
          found = 1'b1;
      end
    end
    if (!found)
      return;
    // A store waits while a fill of its own line is in progress.
    if (line_in_fills(lsu_line[set][way]))
      return;
    st.addr = line_addr(lsu_line[set][way], rnd_below(8));
    st.way = 3'(way);
    st.be = chance(full_store_percent) ? 8'hFF : 8'(rnd());
    st.data = {rnd(), rnd()};
    st_current = st;
    st_pending = 1'b1;
  endfunction

  function automatic bit fill_candidate(input bit [39:0] line);
    int set;
    set = line_set(line);
    if (find_slot(line) >= 0 || line_in_fills(line) || inv_blocks_line(line))
      return 1'b0;
    if (inv_pending && int'(line_set(inv_current)) == set)
      return 1'b0;
    foreach (inv_queue[i])
      if (int'(line_set(inv_queue[i])) == set)
        return 1'b0;
    return set_settled(set);
  endfunction

  function automatic void gen_fill();
    bit [39:0] line;
    bit found;
    found = 1'b0;
    if (traffic == 3) begin
      if ((cyc - pattern_start) % fill_interval != 0)
        return;
      for (int tries = 0; tries < 8 && !found; tries++) begin
        line = pool_line();
        if (fill_candidate(line))
          found = 1'b1;
      end
    end else begin
      if (traffic != 1 || !chance(fill_percent))
        return;
      for (int tries = 0; tries < 4 && !found; tries++) begin
        line = pool_line();
        if (fill_candidate(line))
          found = 1'b1;
      end
    end
    if (!found)
      return;
    fill_current = line;
    fill_phase = 1;
    if (traffic == 1 && chance(quiet_percent) && quiet_fill_set < 0) begin
      quiet_fill_set = line_set(line);
      fill_hold_until = cyc + 9;
    end else begin
      fill_hold_until = 0;
    end
    load_fill_buffer();
  endfunction

  function automatic void gen_inv();
    bit [39:0] line;
    int set;
    int w;
    if (!chance(inv_percent))
      return;
    // Some invalidates meet a fill of their own line, accepted after its beat 0.
    if (fills.size() > 0 && chance(30)) begin
      inv_current = fills[0].line;
      inv_pending = 1'b1;
      return;
    end
    line = pool_line();
    set = line_set(line);
    if (fill_of_set(set, 1'b1) >= 0)
      return;
    if (fill_phase != 0 && int'(line_set(fill_current)) == set && fill_hold_until >= cyc)
      return;
    if (fill_phase == 1 && int'(line_set(fill_current)) == set)
      return;
    if (inv_last[set] != 0 && cyc < inv_last[set] + 64)
      return;
    w = find_slot(line);
    if (w >= 0 && (slot_doomed[set][w] || slot_maybe[set][w]))
      return;
    inv_current = line;
    inv_pending = 1'b1;
  endfunction

  function automatic void load_fill_buffer();
    for (int d = 0; d < 8; d++)
      fill_buffer[64*d +: 64] = mem_read({fill_current, 3'(d)});
  endfunction

  // DRIVE, half a cycle before the edge that samples
  task automatic drive_ports();
    for (int p = 0; p < 2; p++) begin
      if (!ld_pending[p]) begin
        if (ld_queue[p].size() > 0) begin
          ld_current[p] = ld_queue[p].pop_front();
          ld_pending[p] = 1'b1;
        end else if (traffic != 0 && !traffic_pause && !in_reset) begin
          gen_load(p);
        end
      end
    end
    if (!st_pending) begin
      if (st_queue.size() > 0) begin
        st_current = st_queue.pop_front();
        st_pending = 1'b1;
      end else if (traffic != 0 && !traffic_pause && !in_reset) begin
        gen_store();
      end
    end
    if (fill_phase == 0) begin
      if (fill_queue.size() > 0) begin
        fill_current = fill_queue.pop_front();
        fill_phase = 1;
        fill_hold_until = 0;
        load_fill_buffer();
      end else if (traffic != 0 && !traffic_pause && !in_reset) begin
        gen_fill();
      end
    end
    if (!inv_pending) begin
      if (inv_queue.size() > 0) begin
        inv_current = inv_queue.pop_front();
        inv_pending = 1'b1;
      end else if ((traffic == 1) && !traffic_pause && !in_reset) begin
        gen_inv();
      end
    end

    ld0_req_valid = ld_pending[0];
    ld0_req_addr = ld_current[0];
    ld1_req_valid = ld_pending[1];
    ld1_req_addr = ld_current[1];
    st_req_valid = st_pending;
    st_req_addr = st_current.addr;
    st_req_way = st_current.way;
    st_req_be = st_current.be;
    st_req_data = st_current.data;
    fill_valid = fill_phase != 0 && cyc >= fill_hold_until;
    fill_line = fill_current;
    fill_beat = fill_phase == 2;
    fill_data = fill_phase == 2 ? fill_buffer[511:256] : fill_buffer[255:0];
    inv_valid = inv_pending;
    inv_line = inv_current;
  endtask

  // SAMPLE, a quarter cycle before the edge
  function automatic bit outputs_unknown();
    return $isunknown({ld0_req_ready, ld1_req_ready, st_req_ready, fill_ready, inv_ready,
                       ld0_rsp_valid, ld0_rsp_data, ld0_rsp_hit, ld0_rsp_way, ld0_rsp_corrected, ld0_rsp_uncorrectable,
                       ld1_rsp_valid, ld1_rsp_data, ld1_rsp_hit, ld1_rsp_way, ld1_rsp_corrected, ld1_rsp_uncorrectable,
                       st_kill_valid, st_kill_set, st_kill_way, fill_done_valid, fill_done_cancelled,
                       ahb_hreadyout, ahb_hrdata, ahb_hresp, scan_out, tap_tdo});
  endfunction

  function automatic void accept_load(input int port);
    load_t entry;
    bit [39:0] line;
    entry.addr = ld_current[port];
    entry.accepted = cyc;
    entry.expected = mem_read(ld_current[port][45:3]);
    ld_outstanding[port].push_back(entry);
    line = ld_current[port][45:6];
    load_last[line_set(line)] = cyc;
    ld_pending[port] = 1'b0;
    count_loads++;
    if (first_load_after_reset < reset_rise)
      first_load_after_reset = cyc;
  endfunction

  function automatic void accept_store();
    if (trace)
      note($sformatf("store %h way %0d be %h data %h", st_current.addr, st_current.way, st_current.be, st_current.data));
    mem_store(st_current.addr[45:3], st_current.be, st_current.data);
    last_store_accepted = cyc;
    st_pending = 1'b0;
    count_stores++;
  endfunction

  function automatic void answer_load(input int port, input bit hit, input bit [2:0] way, input bit [63:0] data,
                                      input bit corrected, input bit uncorrectable);
    load_t entry;
    int unsigned latency;
    if (ld_outstanding[port].size() == 0) begin
      if (!(in_reset || cyc < reset_fall + 4 || cyc < ready_allowed_from))
        fail($sformatf("ld%0d response with no load outstanding", port));
      return;
    end
    entry = ld_outstanding[port].pop_front();
    latency = cyc - entry.accepted;
    assert (latency <= 7)
      else fail($sformatf("ld%0d load %h answered %0d cycles after acceptance", port, entry.addr, latency));
    if (latency < 6)
      fail($sformatf("ld%0d load %h answered after only %0d cycles", port, entry.addr, latency));
    if (latency == 7) begin
      count_carried++;
      if (ready_history[port][(entry.accepted + 1) % 16])
        fail($sformatf("ld%0d load %h took 7 cycles but the port was ready in the next cycle", port, entry.addr));
    end
    if (hit)
      count_hits++;
    else
      count_misses++;
    check_response(port, entry.addr, entry.accepted, entry.expected, hit, way, data, corrected, uncorrectable);
    if (hit && traffic == 3) begin
      recent_hit_line.push_back(entry.addr[45:6]);
      recent_hit_way.push_back(way);
      if (recent_hit_line.size() > 64) begin
        void'(recent_hit_line.pop_front());
        void'(recent_hit_way.pop_front());
      end
    end
  endfunction

  // Response fields are zero while their valid is low, except while the reset withholds a response.
  function automatic void check_idle_outputs(input bit withheld);
    if (withheld)
      return;
    if (ld0_rsp_valid !== 1'b1 && {ld0_rsp_data, ld0_rsp_hit, ld0_rsp_way, ld0_rsp_corrected, ld0_rsp_uncorrectable} !== '0)
      fail($sformatf("ld0 response fields %h %b %0d %b %b while ld0_rsp_valid is low", ld0_rsp_data, ld0_rsp_hit,
                     ld0_rsp_way, ld0_rsp_corrected, ld0_rsp_uncorrectable));
    if (ld1_rsp_valid !== 1'b1 && {ld1_rsp_data, ld1_rsp_hit, ld1_rsp_way, ld1_rsp_corrected, ld1_rsp_uncorrectable} !== '0)
      fail($sformatf("ld1 response fields %h %b %0d %b %b while ld1_rsp_valid is low", ld1_rsp_data, ld1_rsp_hit,
                     ld1_rsp_way, ld1_rsp_corrected, ld1_rsp_uncorrectable));
    if (fill_done_valid !== 1'b1 && fill_done_cancelled !== 1'b0)
      fail("fill_done_cancelled high while fill_done_valid is low");
  endfunction

  task automatic sample_ports();
    bit ready [2];
    bit quiet_outputs;
    ready[0] = ld0_req_ready === 1'b1;
    ready[1] = ld1_req_ready === 1'b1;

    if (x_check_on && outputs_unknown())
      fail("an output is unknown");

    // Reset and initialization
    if (rst_n !== 1'b1) begin
      if (!in_reset) begin
        in_reset = 1'b1;
        reset_fall = cyc;
        ready_allowed_from = 32'hFFFF_FFFF;
        engine_reset();
      end
    end else if (in_reset) begin
      in_reset = 1'b0;
      reset_rise = cyc;
      waiting_first_ready = 1'b1;
    end

    // The outputs seen now come from edge edge_after_fall of the reset and edge_after_rise of its release.
    // The domain is cleared from the third edge after the fall, and every ready is high from edge 261 after
    // the release.
    edge_after_fall = clk_edges - rst_fall_edge;
    edge_after_rise = clk_edges >= rst_rise_edge ? clk_edges - rst_rise_edge + 1 : 0;
    quiet_outputs = reset_event && edge_after_fall >= 3 && edge_after_rise <= 260;
    if (quiet_outputs) begin
      if (ready[0] || ready[1] || st_req_ready === 1'b1 || fill_ready === 1'b1 || inv_ready === 1'b1)
        fail($sformatf("a port is ready after clk edge %0d of rst_n, edge %0d of its release", edge_after_fall,
                       edge_after_rise));
      if ((ld0_rsp_valid === 1'b1 || ld1_rsp_valid === 1'b1 ||
                                    st_kill_valid === 1'b1 || fill_done_valid === 1'b1))
        fail($sformatf("%0s after clk edge %0d of rst_n, edge %0d of its release: ld0_rsp %0d ld1_rsp %0d kill %0d fill_done %0d",
                       "response, notice or fill_done", edge_after_fall, edge_after_rise, ld0_rsp_valid, ld1_rsp_valid,
                       st_kill_valid, fill_done_valid));
    end
    if (reset_event && edge_after_rise == 261) begin
      reset_event = 1'b0;
      ready_allowed_from = cyc;
      if (!mbist_expected && !(ready[0] && ready[1] && st_req_ready === 1'b1 && fill_ready === 1'b1 && inv_ready === 1'b1))
        fail($sformatf("ready %b%b%b%b%b after clk edge 261 of the release of rst_n, expected all high", ld0_req_ready,
                       ld1_req_ready, st_req_ready, fill_ready, inv_ready));
    end
    if (trace && reset_event)
      note($sformatf("clk edge %0d of rst_n, %0d of release: ready %b%b%b%b%b rsp %b%b kill %b done %b", edge_after_fall,
                     edge_after_rise, ld0_req_ready, ld1_req_ready, st_req_ready, fill_ready, inv_ready, ld0_rsp_valid,
                     ld1_rsp_valid, st_kill_valid, fill_done_valid));
    check_idle_outputs(reset_event && (edge_after_fall == 2 || clk_edges <= 2));

    // A transfer at one of the first three edges after the fall may be taken and is lost; none is recorded.
    if (reset_event && edge_after_fall < 3) begin
      ready[0] = 1'b0;
      ready[1] = 1'b0;
    end else begin
      if (waiting_first_ready && (ready[0] || ready[1])) begin
        waiting_first_ready = 1'b0;
        first_ready_after_reset = cyc;
      end

      // Transfers at the coming edge
      if (ld_pending[0] && ready[0])
        accept_load(0);
      if (ld_pending[1] && ready[1])
        accept_load(1);
      if (st_pending && st_req_ready === 1'b1)
        accept_store();
      if (fill_valid && fill_ready === 1'b1) begin
        if (fill_phase == 1) begin
          on_fill_accept(fill_current);
          if (int'(line_set(fill_current)) == quiet_fill_set)
            quiet_release_at = cyc + 5;
          count_fills++;
          fill_phase = 2;
        end else begin
          on_fill_beat1();
          fill_phase = 0;
        end
      end
      if (inv_pending && inv_ready === 1'b1) begin
        on_inv_accept(inv_current);
        inv_pending = 1'b0;
        count_invalidates++;
      end

      // Responses, notices, fills ended
      if (ld0_rsp_valid === 1'b1)
        answer_load(0, ld0_rsp_hit, ld0_rsp_way, ld0_rsp_data, ld0_rsp_corrected, ld0_rsp_uncorrectable);
      if (ld1_rsp_valid === 1'b1)
        answer_load(1, ld1_rsp_hit, ld1_rsp_way, ld1_rsp_data, ld1_rsp_corrected, ld1_rsp_uncorrectable);
      for (int p = 0; p < 2; p++)
        if (ld_outstanding[p].size() > 0 && cyc > ld_outstanding[p][0].accepted + 7) begin
          assert (0)
            else fail($sformatf("ld%0d load %h accepted %0d has no response", p, ld_outstanding[p][0].addr,
                                ld_outstanding[p][0].accepted));
          void'(ld_outstanding[p].pop_front());
        end
      if (st_kill_valid === 1'b1) begin
        on_kill_notice(st_kill_set, st_kill_way);
        if (st_pending && st_current.addr[13:6] == st_kill_set && st_current.way == st_kill_way) begin
          st_pending = 1'b0;
          count_store_withdrawn++;
        end
      end
      if (fill_done_valid === 1'b1 && traffic == 3 && fill_done_cancelled !== 1'b1 && fills.size() > 0)
        hot_lines.push_back(fills[0].line);
      if (fill_done_valid === 1'b1)
        on_fill_done(fill_done_cancelled, !ready_history[0][(cyc + 15) % 16] && !ready_history[1][(cyc + 15) % 16]);
      race_tick();
      if (quiet_fill_set >= 0 && quiet_release_at != 0 && cyc >= quiet_release_at) begin
        quiet_fill_set = -1;
        quiet_release_at = 0;
      end
      if (cyc % 256 == 0)
        overdue_sweep();
    end

    ready_history[0][cyc % 16] = ready[0];
    ready_history[1][cyc % 16] = ready[1];
    last_ld_ready[0] = ready[0];
    last_ld_ready[1] = ready[1];
    last_st_ready = st_req_ready === 1'b1;
    last_fill_ready = fill_ready === 1'b1;
    last_inv_ready = inv_ready === 1'b1;
  endtask

  // Drops every expectation, as a reset of the clk domain does.
  function automatic void engine_reset();
    ld_outstanding[0].delete();
    ld_outstanding[1].delete();
    if (!present_through_reset) begin
      ld_queue[0].delete();
      ld_queue[1].delete();
      st_queue.delete();
      fill_queue.delete();
      inv_queue.delete();
      ld_pending[0] = 1'b0;
      ld_pending[1] = 1'b0;
      st_pending = 1'b0;
      inv_pending = 1'b0;
      fill_phase = 0;
    end else if (fill_phase == 2) begin
      fill_phase = 1;
    end
    st_queue.delete();
    st_pending = 1'b0;
    quiet_fill_set = -1;
    quiet_release_at = 0;
    hot_lines.delete();
    recent_hit_line.delete();
    recent_hit_way.delete();
    model_reset();
  endfunction

  initial begin : engine
    cyc = 0;
    reset_fall = 0;
    in_reset = 1'b1;
    ready_allowed_from = 32'hFFFF_FFFF;
    model_reset();
    forever begin
      @(negedge clk);
      drive_ports();
      #(clk_period / 4.0);
      sample_ports();
      cyc++;
      ->sampled;
    end
  end

  // HELPERS FOR DIRECTED CASES
  task automatic cycles(input int count);
    repeat (count)
      @(sampled);
  endtask

  function automatic bit engine_idle();
    if (ld_pending[0] || ld_pending[1] || st_pending || inv_pending || fill_phase != 0)
      return 1'b0;
    if (ld_queue[0].size() + ld_queue[1].size() + st_queue.size() + fill_queue.size() + inv_queue.size() > 0)
      return 1'b0;
    if (ld_outstanding[0].size() + ld_outstanding[1].size() > 0 || fills.size() > 0)
      return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit kills_pending();
    for (int s = 0; s < SETS; s++)
      for (int w = 0; w < WAYS; w++)
        if (slot_doomed[s][w] || slot_maybe[s][w])
          return 1'b1;
    return 1'b0;
  endfunction

  // Waits until every request has ended and every expected notice has come.
  task automatic drain(input int limit = 3000);
    int waited;
    waited = 0;
    while ((!engine_idle() || kills_pending()) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("traffic did not drain in %0d cycles", limit));

    // An idle cache has no reason to hold a load, fill or invalidate port low.
    cycles(8);
    for (int c = 0; c < 12; c++) begin
      cycles(1);
      if (!in_reset && !reset_event && !mbist_expected && !(last_ld_ready[0] && last_ld_ready[1] && last_fill_ready
                                                            && last_inv_ready))
        fail($sformatf("idle cache with ready %b%b%b%b on ld0, ld1, fill and invalidate", last_ld_ready[0],
                       last_ld_ready[1], last_fill_ready, last_inv_ready));
    end
  endtask

  task automatic wait_ready(input int limit = 2000);
    int waited;
    waited = 0;
    while (!(last_ld_ready[0] && last_fill_ready) && waited < limit) begin
      cycles(1);
      waited++;
    end
    if (waited >= limit)
      fail($sformatf("ports not ready %0d cycles after reset", limit));
  endtask

  task automatic load(input int port, input bit [45:0] addr);
    ld_queue[port].push_back(addr);
  endtask

  task automatic store(input bit [45:0] addr, input int way, input bit [7:0] be, input bit [63:0] data);
    store_t st;
    if (way < 0 || way >= WAYS) begin
      fail($sformatf("bench: store to %h with no known way", addr));
      return;
    end
    st.addr = addr;
    st.way = 3'(way);
    st.be = be;
    st.data = data;
    st_queue.push_back(st);
  endtask

  task automatic fill(input bit [39:0] line);
    fill_queue.push_back(line);
  endtask

  task automatic invalidate(input bit [39:0] line);
    inv_queue.push_back(line);
  endtask

  // Loads one line until the LSU knows its way, as a miss and replay would.
  task automatic touch(input bit [39:0] line, input int port = 0);
    load(port, line_addr(line, 0));
    drain();
  endtask

  function automatic int lsu_way(input bit [39:0] line);
    int set;
    set = line_set(line);
    for (int w = 0; w < WAYS; w++)
      if (lsu_known[set][w] && lsu_line[set][w] == line)
        return w;
    return -1;
  endfunction

  function automatic int model_way(input bit [39:0] line);
    return find_slot(line);
  endfunction
