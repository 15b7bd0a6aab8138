  // BOOKKEEPING
  int unsigned cyc;
  int errors;
  int error_limit = 25;
  bit run_finished;
  bit trace;
  bit [63:0] rng_state = 64'h1;

  localparam bit [1:0] SLOT_EMPTY = 2'd0;
  localparam bit [1:0] SLOT_VALID = 2'd1;
  localparam bit [1:0] SLOT_FILLING = 2'd2;

  function automatic void fail(input string message);
    errors++;
    if (errors <= error_limit)
      $display("BENCH ERROR cycle %0d (%0t): %s", cyc, $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("BENCH cycle %0d: %s", cyc, message);
  endfunction

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    $display("BENCH cycles %0d errors %0d", cyc, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endtask

  function automatic bit [31:0] rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int unsigned rnd_below(input int unsigned limit);
    if (limit == 0)
      return 0;
    return rnd() % limit;
  endfunction

  function automatic bit chance(input int unsigned percent);
    return rnd_below(100) < percent;
  endfunction

  // ADDRESS FIELDS
  function automatic bit [7:0] line_set(input bit [39:0] line);
    return line[7:0];
  endfunction

  function automatic bit [45:0] line_addr(input bit [39:0] line, input int dw);
    return {line, 3'(dw), 3'b000};
  endfunction

  function automatic bit [39:0] make_line(input bit [31:0] tag, input bit [7:0] set);
    return {tag, set};
  endfunction

  // L2 COPY
  // Every store the LSU sends reaches L2, so this copy takes every accepted store, dropped or not.
  bit [63:0] mem [bit [42:0]];

  function automatic bit [63:0] base_data(input bit [42:0] dw);
    bit [63:0] x;
    x = {21'(dw), dw} ^ 64'h9E37_79B9_7F4A_7C15;
    x = x ^ (x >> 31);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    return x;
  endfunction

  function automatic bit [63:0] mem_read(input bit [42:0] dw);
    if (mem.exists(dw))
      return mem[dw];
    return base_data(dw);
  endfunction

  function automatic void mem_store(input bit [42:0] dw, input bit [7:0] be, input bit [63:0] data);
    bit [63:0] value;
    value = mem_read(dw);
    for (int i = 0; i < 8; i++)
      if (be[i])
        value[8*i +: 8] = data[8*i +: 8];
    mem[dw] = value;
  endfunction

  // CACHE CONTENTS AS THE BENCH KNOWS THEM
  // A slot is doomed from the cycle a kill of it may have been decided until its notice, and may be a
  // fill's victim while that fill's choice is still unknown to the bench.
  bit [1:0]    slot_state [SETS][WAYS];
  bit [39:0]   slot_line [SETS][WAYS];
  int unsigned slot_valid_from [SETS][WAYS];
  bit          slot_doomed [SETS][WAYS];
  bit          slot_doom_inv [SETS][WAYS];
  int unsigned slot_doom_from [SETS][WAYS];
  bit          slot_maybe [SETS][WAYS];
  int unsigned slot_maybe_from [SETS][WAYS];
  bit          slot_missed [SETS][WAYS];
  bit          slot_hit_late [SETS][WAYS];
  int unsigned slot_allow_until [SETS][WAYS];
  bit [1:0]    slot_parity_bad [SETS][WAYS];
  bit          lsu_known [SETS][WAYS];
  bit [39:0]   lsu_line [SETS][WAYS];
  int unsigned inv_last [SETS];
  int unsigned load_last [SETS];
  bit          set_unsure [SETS];
  int          quiet_fill_set = -1;
  bit          fills_all_quiet;

  // Pseudo-LRU: every state the set may be in, empty when the bench has lost track.
  bit [7:0] plru [SETS][$];

  function automatic bit [7:0] plru_apply(input bit [7:0] state, input int way);
    bit [7:0] all;
    all = 8'((1 << WAYS) - 1);
    state[way] = 1'b1;
    if ((state & all) == all)
      state = 8'(1 << way);
    return state;
  endfunction

  function automatic int plru_way(input bit [7:0] state);
    for (int w = 0; w < WAYS; w++)
      if (!state[w])
        return w;
    return 0;
  endfunction

  function automatic void plru_use(input int set, input int way);
    bit [7:0] next [$];
    for (int i = 0; i < plru[set].size(); i++) begin
      bit [7:0] value;
      bit seen;
      value = plru_apply(plru[set][i], way);
      seen = 1'b0;
      foreach (next[j])
        if (next[j] == value)
          seen = 1'b1;
      if (!seen)
        next.push_back(value);
    end
    plru[set] = next;
  endfunction

  // WAY FENCE
  // Every way fenced acts as no fence.
  function automatic bit [7:0] fence_mask(input bit [7:0] written);
    bit [7:0] all;
    all = 8'((1 << WAYS) - 1);
    if ((written & all) == all)
      return 8'h00;
    return written & all;
  endfunction

  // The victim's update counts the fenced ways as used too.
  function automatic bit [7:0] plru_apply_victim(input bit [7:0] state, input int way, input bit [7:0] fence);
    bit [7:0] all;
    bit [7:0] used;
    all = 8'((1 << WAYS) - 1);
    used = fence | 8'(1 << way);
    state = state | used;
    if ((state & all) == all)
      state = used;
    return state;
  endfunction

  // The lowest open way whose bit is clear, else the lowest open way.
  function automatic int plru_way_open(input bit [7:0] state, input bit [7:0] fence);
    for (int w = 0; w < WAYS; w++)
      if (!fence[w] && !state[w])
        return w;
    for (int w = 0; w < WAYS; w++)
      if (!fence[w])
        return w;
    return 0;
  endfunction

  // The bench's view of WAY_FENCE. From the address phase of a write until its data phase ends, a victim
  // may follow the value before the write or the value written.
  bit [7:0]    fence_written;
  bit [7:0]    fence_before;
  bit [7:0]    fence_next;
  bit          fence_in_flight;
  bit          fence_unsure;
  realtime     fence_address_at;
  realtime     beat0_at;
  int unsigned fence_done_cycle;
  int unsigned fence_old_until;
  int unsigned fence_new_from = 32'hFFFF_FFFF;
  int unsigned fence_fills_checked;
  int unsigned fence_fills_old;
  int unsigned fence_fills_new;
  int unsigned fence_fills_either;

  // FILLS IN PROGRESS
  typedef struct packed {
    bit [39:0]   line;
    int unsigned beat0;
    int unsigned beat1;
    bit          beat1_done;
    bit          known;
    bit [2:0]    predicted;
    bit          learned;
    bit [2:0]    victim;
    int unsigned notice;
    bit          inv_seen;
    int unsigned inv_cycle;
    bit          by_plru;
    bit [7:0]    fence_old;
    bit [7:0]    fence_new;
  } fill_t;

  fill_t fills [$];
  int unsigned fills_done;
  int unsigned last_fill_done;
  int unsigned fills_last_beat0;
  bit          last_fill_cancelled;
  int unsigned fills_cancelled;
  int unsigned victims_checked_invalid;
  int unsigned victims_checked_plru;
  int unsigned victims_checked_race;

  // Hits that may land before or after a fill's victim choice; resolved once all have answered.
  bit          race_on [SETS];
  int unsigned race_from [SETS];
  bit          race_by_plru [SETS];
  bit [7:0]    race_fence [SETS][2];
  int          race_first [SETS][2];
  bit          race_learned [SETS];
  bit [2:0]    race_victim [SETS];
  bit [7:0]    race_snapshot [SETS][$];
  bit [2:0]    race_way [SETS][$];
  int unsigned race_slot [SETS][$];
  int          race_sets [$];

  // RESPONSE LOG FOR DIRECTED CASES
  typedef struct packed {
    bit [45:0]   addr;
    bit          port;
    int unsigned accepted;
    int unsigned answered;
    bit          hit;
    bit [2:0]    way;
    bit [63:0]   data;
    bit [63:0]   expected;
    bit          corrected;
    bit          uncorrectable;
  } response_t;

  response_t rsp_log [$];
  bit ecc_flags_allowed;

  typedef struct packed {
    bit [7:0]    set;
    bit [2:0]    way;
    int unsigned at;
  } notice_t;

  notice_t notice_log [$];

  // The LSU and L2 rules can be broken on purpose in the protocol model cases, and the bench's own checks
  // must then see the break.
  bit break_expected;
  bit duplicate_fill_allowed;
  int unsigned breaks_seen;

  function automatic void rule_broken(input string message);
    if (break_expected) begin
      breaks_seen++;
      note($sformatf("seen as expected: %s", message));
    end else begin
      fail(message);
    end
  endfunction

  function automatic void model_reset();
    for (int s = 0; s < SETS; s++) begin
      for (int w = 0; w < WAYS; w++) begin
        slot_state[s][w] = SLOT_EMPTY;
        slot_line[s][w] = '0;
        slot_valid_from[s][w] = 0;
        slot_doomed[s][w] = 1'b0;
        slot_doom_inv[s][w] = 1'b0;
        slot_doom_from[s][w] = 0;
        slot_maybe[s][w] = 1'b0;
        slot_missed[s][w] = 1'b0;
        slot_hit_late[s][w] = 1'b0;
        slot_allow_until[s][w] = 0;
        slot_parity_bad[s][w] = 2'b00;
        lsu_known[s][w] = 1'b0;
      end
      plru[s].delete();
      plru[s].push_back(8'h00);
      race_on[s] = 1'b0;
      race_snapshot[s].delete();
      race_way[s].delete();
      race_slot[s].delete();
      inv_last[s] = 0;
      load_last[s] = 0;
      set_unsure[s] = 1'b0;
    end
    race_sets.delete();
    fills.delete();
    fence_written = 8'h00;
    fence_before = 8'h00;
    fence_in_flight = 1'b0;
  endfunction

  function automatic int find_slot(input bit [39:0] line);
    int set;
    set = line_set(line);
    for (int w = 0; w < WAYS; w++)
      if (slot_state[set][w] != SLOT_EMPTY && slot_line[set][w] == line)
        return w;
    return -1;
  endfunction

  function automatic int count_valid_slots(input bit [39:0] line);
    int set;
    int count;
    set = line_set(line);
    count = 0;
    for (int w = 0; w < WAYS; w++)
      if (slot_state[set][w] == SLOT_VALID && slot_line[set][w] == line)
        count++;
    return count;
  endfunction

  function automatic bit line_in_fills(input bit [39:0] line);
    foreach (fills[i])
      if (fills[i].line == line)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int fill_of_set(input int set, input bit unlearned_only);
    foreach (fills[i])
      if (line_set(fills[i].line) == set && !(unlearned_only && fills[i].learned))
        return i;
    return -1;
  endfunction

  function automatic bit fill_inv_seen(input bit [39:0] line);
    foreach (fills[i])
      if (fills[i].line == line && fills[i].inv_seen)
        return 1'b1;
    return 1'b0;
  endfunction

  // A line is resident and safe to expect as a hit.
  function automatic bit line_resident(input bit [39:0] line);
    int w;
    int set;
    set = line_set(line);
    w = find_slot(line);
    if (w < 0)
      return 1'b0;
    return slot_state[set][w] == SLOT_VALID && !slot_doomed[set][w] && !slot_maybe[set][w];
  endfunction

  // No fill, kill or invalidate can still change the set's valid bits.
  function automatic bit set_settled(input int set);
    if (fill_of_set(set, 1'b0) >= 0)
      return 1'b0;
    if (set_unsure[set])
      return 1'b0;
    if (cyc < inv_last[set] + 64 && inv_last[set] != 0)
      return 1'b0;
    for (int w = 0; w < WAYS; w++)
      if (slot_doomed[set][w] || slot_maybe[set][w] || slot_state[set][w] == SLOT_FILLING)
        return 1'b0;
    return 1'b1;
  endfunction

  // VICTIM PREDICTION
  // The lowest open way whose valid flop is clear, -1 where there is none and -2 where the valid bits are not
  // certain.
  function automatic int first_open_invalid(input int set, input bit [7:0] fence);
    if (set_unsure[set])
      return -2;
    for (int w = 0; w < WAYS; w++)
      if (slot_doomed[set][w] || slot_maybe[set][w] || slot_state[set][w] == SLOT_FILLING)
        return -2;
    for (int w = 0; w < WAYS; w++)
      if (!fence[w] && slot_state[set][w] == SLOT_EMPTY)
        return w;
    return -1;
  endfunction

  // Returns the way, or -1 where the valid bits or the PLRU state are not certain.
  function automatic int predict_victim_fenced(input int set, input bit quiet, input bit [7:0] fence, output bit by_plru);
    int first;
    int way;
    by_plru = 1'b0;
    first = first_open_invalid(set, fence);
    if (first == -2)
      return -1;
    if (first >= 0)
      return first;
    by_plru = 1'b1;
    if (!quiet || plru[set].size() == 0)
      return -1;
    way = plru_way_open(plru[set][0], fence);
    for (int i = 0; i < plru[set].size(); i++)
      if (plru_way_open(plru[set][i], fence) != way)
        return -1;
    return way;
  endfunction

  function automatic int predict_victim(input int set, input bit quiet, output bit by_plru);
    return predict_victim_fenced(set, quiet, fence_mask(fence_written), by_plru);
  endfunction

  // EVENTS FROM THE PORTS
  // Every valid way of the set may be the victim.
  function automatic void doom_maybe_all(input int set);
    for (int w = 0; w < WAYS; w++)
      if (slot_state[set][w] == SLOT_VALID && !slot_maybe[set][w]) begin
        slot_maybe[set][w] = 1'b1;
        slot_maybe_from[set][w] = cyc;
      end
  endfunction

  function automatic void on_fill_accept(input bit [39:0] line);
    fill_t f;
    int set;
    int victim;
    int other;
    bit by_plru;
    bit other_by_plru;
    bit quiet;
    set = line_set(line);
    if (fills.size() > 1 || (fills.size() == 1 && fill_done_valid !== 1'b1))
      fail($sformatf("beat 0 of line %h accepted while the fill of line %h is in progress", line, fills[0].line));
    quiet = (load_last[set] + 9 <= cyc || load_last[set] == 0) && (quiet_fill_set == set || fills_all_quiet);
    if (!duplicate_fill_allowed && (line_in_fills(line) || line_resident(line)))
      rule_broken($sformatf("L2 fills line %h, which is valid in the cache or being filled", line));
    f = '0;
    f.line = line;
    f.beat0 = cyc;
    beat0_at = $realtime + clk_period / 4.0;
    f.fence_new = fence_mask(fence_written);
    f.fence_old = fence_in_flight ? fence_mask(fence_before) : f.fence_new;
    victim = predict_victim_fenced(set, quiet, f.fence_new, by_plru);
    if (f.fence_old != f.fence_new) begin
      other = predict_victim_fenced(set, quiet, f.fence_old, other_by_plru);
      if (other != victim)
        victim = -1;
    end
    f.by_plru = by_plru;
    if (victim >= 0) begin
      f.known = 1'b1;
      f.predicted = 3'(victim);
      if (slot_state[set][victim] == SLOT_VALID) begin
        slot_maybe[set][victim] = 1'b1;
        slot_maybe_from[set][victim] = cyc;
      end
    end else begin
      doom_maybe_all(set);
    end
    fills.push_back(f);
    if (trace)
      note($sformatf("fill beat 0 line %h set %0d predicted %0d known %0d fence %h or %h", line, set, victim, f.known,
                     f.fence_old, f.fence_new));

    // PLRU order against hits in flight
    if (race_on[set]) begin
      plru[set].delete();
    end else begin
      race_on[set] = 1'b1;
      race_from[set] = cyc;
      race_by_plru[set] = by_plru;
      race_fence[set][0] = f.fence_old;
      race_fence[set][1] = f.fence_new;
      race_first[set][0] = first_open_invalid(set, f.fence_old);
      race_first[set][1] = first_open_invalid(set, f.fence_new);
      race_learned[set] = 1'b0;
      race_snapshot[set] = plru[set];
      race_way[set].delete();
      race_slot[set].delete();
      race_sets.push_back(set);
    end
  endfunction

  function automatic void on_fill_beat1();
    foreach (fills[i])
      if (!fills[i].beat1_done) begin
        fills[i].beat1_done = 1'b1;
        fills[i].beat1 = cyc;
        return;
      end
    fail("beat 1 accepted with no fill open");
  endfunction

  function automatic void on_inv_accept(input bit [39:0] line);
    int set;
    set = line_set(line);
    inv_last[set] = cyc;
    if (trace)
      note($sformatf("invalidate line %h slot %0d", line, find_slot(line)));
    for (int w = 0; w < WAYS; w++)
      if (slot_state[set][w] == SLOT_VALID && slot_line[set][w] == line && !slot_doomed[set][w]) begin
        slot_doomed[set][w] = 1'b1;
        slot_doom_inv[set][w] = 1'b1;
        slot_doom_from[set][w] = cyc;
      end
    foreach (fills[i])
      if (fills[i].line == line && !fills[i].inv_seen) begin
        fills[i].inv_seen = 1'b1;
        fills[i].inv_cycle = cyc;
      end
  endfunction

  function automatic void on_hit_plru(input int set, input int way, input int unsigned slot);
    if (race_on[set]) begin
      race_way[set].push_back(3'(way));
      race_slot[set].push_back(slot);
    end else begin
      plru_use(set, way);
    end
  endfunction

  // The victim is chosen in the cycle after beat 0 (F + 1) from the state left by hits of slots up to
  // F - 3; hits of slot F - 2 update PLRU in that same cycle, ahead of the victim.
  // A victim chosen while a WAY_FENCE write was in flight may follow either value, and the choice and its
  // update follow the same one.
  function automatic void race_resolve(input int set);
    bit [7:0] result [$];
    bit [7:0] snapshot [$];
    bit followed [2];
    int victim;
    int candidates;
    snapshot = race_snapshot[set];
    victim = race_victim[set];
    candidates = race_fence[set][0] == race_fence[set][1] ? 1 : 2;
    followed[0] = 1'b0;
    followed[1] = 1'b0;
    for (int k = 0; k < candidates; k++) begin
      bit [7:0] fence;
      int first;
      fence = race_fence[set][k];
      first = race_first[set][k];
      if (fence[victim] || (first >= 0 && first != victim))
        continue;
      if (snapshot.size() == 0)
        followed[k] = 1'b1;
      foreach (snapshot[c]) begin
        bit [7:0] state;
        bit seen;
        int i;
        state = snapshot[c];
        i = 0;
        while (i < race_way[set].size() && race_slot[set][i] + 3 <= race_from[set])
          state = plru_apply(state, race_way[set][i++]);
        if (first == -1 && plru_way_open(state, fence) != victim)
          continue;
        followed[k] = 1'b1;
        while (i < race_way[set].size() && race_slot[set][i] + 2 <= race_from[set])
          state = plru_apply(state, race_way[set][i++]);
        state = plru_apply_victim(state, victim, fence);
        while (i < race_way[set].size())
          state = plru_apply(state, race_way[set][i++]);
        seen = 1'b0;
        foreach (result[j])
          if (result[j] == state)
            seen = 1'b1;
        if (!seen)
          result.push_back(state);
      end
    end
    if (snapshot.size() > 0 && race_by_plru[set])
      victims_checked_race++;
    if (!followed[0] && !followed[1]) begin
      if (candidates == 1)
        fail($sformatf("victim rule: set %0d took way %0d, which is not its PLRU way (WAY_FENCE %h)", set, victim,
                       race_fence[set][0]));
      else
        fail($sformatf("victim rule: set %0d took way %0d, which neither WAY_FENCE %h nor %h gives", set, victim,
                       race_fence[set][0], race_fence[set][1]));
    end

    // Once a victim has followed the new value, no later one follows the old.
    if (candidates == 2) begin
      if (followed[0] && !followed[1]) begin
        fence_fills_old++;
        if (race_from[set] > fence_old_until)
          fence_old_until = race_from[set];
        if (race_from[set] >= fence_new_from)
          fail($sformatf("way fence: fill of set %0d, beat 0 in %0d, followed WAY_FENCE %h after one from %0d followed %h",
                         set, race_from[set], race_fence[set][0], fence_new_from, race_fence[set][1]));
      end else if (followed[1] && !followed[0]) begin
        fence_fills_new++;
        if (race_from[set] < fence_new_from)
          fence_new_from = race_from[set];
        if (race_from[set] <= fence_old_until && fence_old_until != 0)
          fail($sformatf("way fence: fill of set %0d, beat 0 in %0d, followed WAY_FENCE %h before one from %0d followed %h",
                         set, race_from[set], race_fence[set][1], fence_old_until, race_fence[set][0]));
      end else begin
        fence_fills_either++;
      end
    end
    if (result.size() > 16)
      result.delete();
    plru[set] = result;
    race_on[set] = 1'b0;
    race_way[set].delete();
    race_slot[set].delete();
    race_snapshot[set].delete();
  endfunction

  function automatic void race_tick();
    for (int i = race_sets.size() - 1; i >= 0; i--) begin
      int set;
      set = race_sets[i];
      if (!race_on[set]) begin
        race_sets.delete(i);
      end else if (race_learned[set] && cyc >= race_from[set] + 12) begin
        race_resolve(set);
        race_sets.delete(i);
      end
    end
  endfunction

  // LOAD RESPONSE CHECK
  function automatic void check_response(input int port, input bit [45:0] addr, input int unsigned accepted,
                                         input bit [63:0] expected, input bit hit, input bit [2:0] way,
                                         input bit [63:0] data, input bit corrected, input bit uncorrectable);
    bit [39:0] line;
    int set;
    int w;
    int match_count;
    bit may_hit;
    bit must_hit;
    int bad_parity_ways;
    response_t entry;
    string where;
    line = addr[45:6];
    set = line_set(line);
    where = $sformatf("ld%0d addr %h accepted %0d", port, addr, accepted);

    entry = '0;
    entry.addr = addr;
    entry.port = 1'(port);
    entry.accepted = accepted;
    entry.answered = cyc;
    entry.hit = hit;
    entry.way = way;
    entry.data = data;
    entry.expected = expected;
    entry.corrected = corrected;
    entry.uncorrectable = uncorrectable;
    rsp_log.push_back(entry);

    // Tag errors seen by this lookup: parity in this pipe's copy, or the line in two ways.
    bad_parity_ways = 0;
    match_count = 0;
    for (int v = 0; v < WAYS; v++) begin
      if (slot_state[set][v] == SLOT_VALID && slot_valid_from[set][v] <= accepted
          && !(slot_doomed[set][v] && slot_doom_from[set][v] <= accepted + 1)) begin
        if (slot_parity_bad[set][v][port])
          bad_parity_ways++;
        else if (slot_line[set][v] == line)
          match_count++;
      end
    end

    w = -1;
    for (int v = 0; v < WAYS; v++)
      if (slot_state[set][v] != SLOT_EMPTY && slot_line[set][v] == line && !slot_parity_bad[set][v][port])
        w = v;
    may_hit = 1'b0;
    must_hit = 1'b0;
    if (w >= 0 && slot_state[set][w] == SLOT_VALID && slot_valid_from[set][w] <= accepted) begin
      may_hit = 1'b1;
      must_hit = 1'b1;
      if (slot_doomed[set][w] && slot_doom_from[set][w] <= accepted + 1)
        must_hit = 1'b0;
      if (slot_maybe[set][w] && slot_maybe_from[set][w] <= accepted + 1)
        must_hit = 1'b0;
      if (set_unsure[set])
        must_hit = 1'b0;
    end
    if (match_count > 1) begin
      must_hit = 1'b0;
      may_hit = 1'b0;
    end

    if (hit) begin
      if (may_hit && slot_doomed[set][w] && slot_doom_inv[set][w] && accepted >= slot_doom_from[set][w] + 6) begin
        fail($sformatf("%s: hit in way %0d, %0d cycles after an invalidate of the line was accepted", where, way,
                       accepted - slot_doom_from[set][w]));
      end else if (!may_hit) begin
        fail($sformatf("%s: hit in way %0d, but the line cannot be resident (slot %0d)", where, way, w));
      end else if (way != 3'(w)) begin
        fail($sformatf("%s: hit in way %0d, the line is in way %0d", where, way, w));
      end else begin
        if (!uncorrectable && data !== expected)
          rule_broken($sformatf("%s: data %h expected %h", where, data, expected));
        if ((corrected || uncorrectable) && !ecc_flags_allowed)
          fail($sformatf("%s: corrected %0d uncorrectable %0d with no error injected", where, corrected, uncorrectable));
        if (slot_maybe[set][w] && accepted >= slot_maybe_from[set][w])
          slot_hit_late[set][w] = 1'b1;
        lsu_known[set][w] = 1'b1;
        lsu_line[set][w] = line;
        on_hit_plru(set, w, cyc - 6);
      end
    end else begin
      if (must_hit)
        fail($sformatf("%s: miss, the line is resident in way %0d", where, w));
      if (data !== 64'h0 || way !== 3'd0)
        fail($sformatf("%s: miss with data %h way %0d", where, data, way));
      if (corrected || uncorrectable)
        fail($sformatf("%s: miss with ECC flags", where));
      if (may_hit && slot_maybe[set][w])
        slot_missed[set][w] = 1'b1;
    end

    // The lookup that finds a tag error clears and kills every way involved.
    if (match_count > 1 || bad_parity_ways > 0) begin
      for (int v = 0; v < WAYS; v++) begin
        if (slot_state[set][v] == SLOT_VALID && slot_valid_from[set][v] <= accepted && !slot_doomed[set][v]) begin
          if (slot_parity_bad[set][v][port] || (match_count > 1 && slot_line[set][v] == line)) begin
            slot_doomed[set][v] = 1'b1;
            slot_doom_inv[set][v] = 1'b0;
            slot_doom_from[set][v] = accepted;
          end
        end
      end
    end
  endfunction

  // KILL NOTICE
  function automatic void on_kill_notice(input int set, input int way);
    int f;
    notice_t entry;
    entry.set = 8'(set);
    entry.way = 3'(way);
    entry.at = cyc;
    notice_log.push_back(entry);
    if (trace)
      note($sformatf("kill notice (%0d,%0d) slot state %0d line %h doomed %0d maybe %0d", set, way,
                     slot_state[set][way], slot_line[set][way], slot_doomed[set][way], slot_maybe[set][way]));

    f = fill_of_set(set, 1'b1);
    if (f >= 0 && !(slot_doomed[set][way] && !(fills[f].known && fills[f].predicted == 3'(way)))) begin
      if (cyc < fills[f].beat0 + 9)
        fail($sformatf("kill notice (%0d,%0d) %0d cycles after the fill's beat 0", set, way, cyc - fills[f].beat0));
      if (slot_hit_late[set][way])
        fail($sformatf("fill of set %0d took way %0d, whose old line hit a load accepted after beat 0", set, way));
      if (fills[f].known && fills[f].by_plru)
        victims_checked_plru++;
      else if (fills[f].known)
        victims_checked_invalid++;
      if (fills[f].known && fills[f].predicted != 3'(way))
        fail($sformatf("victim rule: fill of line %h into set %0d took way %0d, expected way %0d (%s)",
                       fills[f].line, set, way, fills[f].predicted, fills[f].by_plru ? "PLRU" : "first invalid"));
      if (fills[f].fence_old[way] && fills[f].fence_new[way])
        fail($sformatf("way fence: fill of line %h into set %0d took way %0d, which WAY_FENCE %h fences", fills[f].line,
                       set, way, fills[f].fence_new));
      if ((fills[f].fence_old | fills[f].fence_new) != 8'h00)
        fence_fills_checked++;
      for (int v = 0; v < WAYS; v++) begin
        if (slot_maybe[set][v] && v != way && slot_missed[set][v])
          fail($sformatf("line %h in way %0d missed during the fill of set %0d, whose victim was way %0d",
                         slot_line[set][v], v, set, way));
        slot_maybe[set][v] = 1'b0;
        slot_missed[set][v] = 1'b0;
        slot_hit_late[set][v] = 1'b0;
      end
      fills[f].learned = 1'b1;
      fills[f].victim = 3'(way);
      fills[f].notice = cyc;
      slot_state[set][way] = SLOT_FILLING;
      slot_line[set][way] = fills[f].line;
      slot_doomed[set][way] = 1'b0;
      slot_parity_bad[set][way] = 2'b00;
      if (race_on[set] && !race_learned[set]) begin
        race_learned[set] = 1'b1;
        race_victim[set] = 3'(way);
      end
    end else if (slot_doomed[set][way]) begin
      if (cyc < slot_doom_from[set][way] + 10)
        fail($sformatf("kill notice (%0d,%0d) only %0d cycles after its cause", set, way, cyc - slot_doom_from[set][way]));
      slot_state[set][way] = SLOT_EMPTY;
      slot_doomed[set][way] = 1'b0;
      slot_maybe[set][way] = 1'b0;
      slot_parity_bad[set][way] = 2'b00;
      slot_allow_until[set][way] = cyc + 64;
    end else if (slot_state[set][way] == SLOT_FILLING && fill_inv_seen(slot_line[set][way])) begin
      // An invalidate that meets the fill may kill the victim once more.
    end else if (slot_state[set][way] == SLOT_EMPTY) begin
      // A notice may name a way that was already invalid.
    end else if (cyc <= slot_allow_until[set][way] || set_unsure[set]) begin
      if (slot_state[set][way] == SLOT_VALID) begin
        slot_state[set][way] = SLOT_EMPTY;
        slot_parity_bad[set][way] = 2'b00;
      end
    end else begin
      fail($sformatf("unexpected kill notice (%0d,%0d), slot state %0d line %h", set, way,
                     slot_state[set][way], slot_line[set][way]));
      slot_state[set][way] = SLOT_EMPTY;
    end
    lsu_known[set][way] = 1'b0;
  endfunction

  // FILL DONE
  bit [1:0] tag_inject_next;

  function automatic void on_fill_done(input bit cancelled, input bit ready_low_before);
    fill_t f;
    int set;
    if (fills.size() == 0) begin
      fail("fill_done_valid with no fill in progress");
      return;
    end
    f = fills.pop_front();
    set = line_set(f.line);
    if (trace)
      note($sformatf("fill_done line %h victim %0d cancelled %0d", f.line, f.victim, cancelled));
    fills_done++;
    last_fill_done = cyc;
    fills_last_beat0 = f.beat0;
    last_fill_cancelled = cancelled;
    if (!f.beat1_done)
      fail($sformatf("fill_done for line %h before its beat 1 was accepted", f.line));
    if (!ready_low_before)
      fail($sformatf("fill_done for line %h: a load port was ready in the tag-write slot's cycle before", f.line));
    if (!f.learned) begin
      fail($sformatf("fill_done for line %h before its victim's kill notice", f.line));
      set_unsure[set] = 1'b1;
      return;
    end
    if (f.notice >= cyc)
      fail($sformatf("fill_done for line %h in the cycle of its victim's kill notice", f.line));
    if (cancelled) begin
      fills_cancelled++;
      if (!f.inv_seen)
        fail($sformatf("fill of line %h ended cancelled with no invalidate of it", f.line));
      slot_state[set][f.victim] = SLOT_EMPTY;
      slot_allow_until[set][f.victim] = cyc + 64;
      tag_inject_next = 2'b00;
    end else begin
      slot_state[set][f.victim] = SLOT_VALID;
      slot_line[set][f.victim] = f.line;
      slot_valid_from[set][f.victim] = cyc;
      slot_parity_bad[set][f.victim] = tag_inject_next;
      tag_inject_next = 2'b00;
      if (f.inv_seen) begin
        slot_doomed[set][f.victim] = 1'b1;
        slot_doom_inv[set][f.victim] = 1'b1;
        slot_doom_from[set][f.victim] = f.inv_cycle;
      end
    end
  endfunction

  // OVERDUE EVENTS
  function automatic void overdue_sweep();
    foreach (fills[i]) begin
      if (!fills[i].learned && cyc > fills[i].beat0 + 400)
        fail($sformatf("no kill notice for the victim of line %h, beat 0 at %0d", fills[i].line, fills[i].beat0));
      if (fills[i].beat1_done && cyc > fills[i].beat1 + 600)
        fail($sformatf("no fill_done for line %h, beat 1 at %0d", fills[i].line, fills[i].beat1));
    end
    for (int s = 0; s < SETS; s++)
      for (int w = 0; w < WAYS; w++)
        if (slot_doomed[s][w] && slot_state[s][w] == SLOT_VALID && cyc > slot_doom_from[s][w] + 400) begin
          fail($sformatf("no kill notice for (%0d,%0d) line %h, cause at %0d", s, w, slot_line[s][w], slot_doom_from[s][w]));
          slot_doomed[s][w] = 1'b0;
          slot_state[s][w] = SLOT_EMPTY;
        end
  endfunction
