--- a/tb/l1d_tb.sv
+++ b/tb/l1d_tb.sv
@@ -190,6 +190,7 @@
 
     power_on_reset();
     case (test_name)
+      "fence":      run_fence();
       "throughput": run_throughput();
       "workload":   run_workload();
       "random":     run_random();
--- a/tb/l1d_tb_bus.svh
+++ b/tb/l1d_tb_bus.svh
@@ -8,7 +8,8 @@
   localparam bit [7:0] REG_INJ_CTRL = 8'h18;
   localparam bit [7:0] REG_INJ_MASK_LO = 8'h1C;
   localparam bit [7:0] REG_INJ_MASK_HI = 8'h20;
-  localparam bit [31:0] ID_VALUE = {16'h11D0, 8'h00, 8'(WAYS)};
+  localparam bit [7:0] REG_WAY_FENCE = 8'h24;
+  localparam bit [31:0] ID_VALUE = {16'h11D0, 8'h01, 8'(WAYS)};
 
   localparam bit [3:0] IR_IDCODE = 4'b0001;
   localparam bit [3:0] IR_MBIST_START = 4'b1000;
@@ -106,6 +107,48 @@
       fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, expected));
   endtask
 
+  // WAY_FENCE WRITES
+  // The write data is on the bus only in the data phase, so the bus monitor takes the value from here.
+  task automatic fence_write(input bit [31:0] value);
+    fence_next = value[7:0];
+    ahb_write(REG_WAY_FENCE, value);
+  endtask
+
+  // From the address phase until the data phase ends a victim may follow either value. A fill accepted in
+  // the last two cycles can still choose its victim after the address phase.
+  function automatic void fence_write_started();
+    fence_before = fence_written;
+    fence_written = fence_next;
+    fence_in_flight = 1'b1;
+    fence_address_at = $realtime;
+    fence_old_until = 0;
+    fence_new_from = 32'hFFFF_FFFF;
+    foreach (fills[i])
+      if (!fills[i].learned && fills[i].beat0 + 2 >= cyc) begin
+        int set;
+        set = line_set(fills[i].line);
+        fills[i].fence_new = fence_mask(fence_written);
+        if (fills[i].fence_new != fills[i].fence_old) begin
+          fills[i].known = 1'b0;
+          doom_maybe_all(set);
+          if (race_on[set] && race_from[set] == fills[i].beat0) begin
+            race_fence[set][1] = fills[i].fence_new;
+            race_first[set][1] = -2;
+          end
+        end
+      end
+  endfunction
+
+  always @(posedge hclk)
+    if (hresetn === 1'b1 && ahb_hready === 1'b1) begin
+      if (fence_in_flight && !fence_unsure) begin
+        fence_in_flight = 1'b0;
+        fence_done_cycle = cyc;
+      end
+      if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1 && ahb_haddr === REG_WAY_FENCE)
+        fence_write_started();
+    end
+
   // TAP MASTER
   // TMS and TDI change on the falling edge of tck and TDO is taken on the rising edge.
   task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
--- a/tb/l1d_tb_model.svh
+++ b/tb/l1d_tb_model.svh
@@ -148,6 +148,56 @@
     plru[set] = next;
   endfunction
 
+  // WAY FENCE
+  // Every way fenced acts as no fence.
+  function automatic bit [7:0] fence_mask(input bit [7:0] written);
+    bit [7:0] all;
+    all = 8'((1 << WAYS) - 1);
+    if ((written & all) == all)
+      return 8'h00;
+    return written & all;
+  endfunction
+
+  // The victim's update counts the fenced ways as used too.
+  function automatic bit [7:0] plru_apply_victim(input bit [7:0] state, input int way, input bit [7:0] fence);
+    bit [7:0] all;
+    bit [7:0] used;
+    all = 8'((1 << WAYS) - 1);
+    used = fence | 8'(1 << way);
+    state = state | used;
+    if ((state & all) == all)
+      state = used;
+    return state;
+  endfunction
+
+  // The lowest open way whose bit is clear, else the lowest open way.
+  function automatic int plru_way_open(input bit [7:0] state, input bit [7:0] fence);
+    for (int w = 0; w < WAYS; w++)
+      if (!fence[w] && !state[w])
+        return w;
+    for (int w = 0; w < WAYS; w++)
+      if (!fence[w])
+        return w;
+    return 0;
+  endfunction
+
+  // The bench's view of WAY_FENCE. From the address phase of a write until its data phase ends, a victim
+  // may follow the value before the write or the value written.
+  bit [7:0]    fence_written;
+  bit [7:0]    fence_before;
+  bit [7:0]    fence_next;
+  bit          fence_in_flight;
+  bit          fence_unsure;
+  realtime     fence_address_at;
+  realtime     beat0_at;
+  int unsigned fence_done_cycle;
+  int unsigned fence_old_until;
+  int unsigned fence_new_from = 32'hFFFF_FFFF;
+  int unsigned fence_fills_checked;
+  int unsigned fence_fills_old;
+  int unsigned fence_fills_new;
+  int unsigned fence_fills_either;
+
   // FILLS IN PROGRESS
   typedef struct packed {
     bit [39:0]   line;
@@ -162,6 +212,8 @@
     bit          inv_seen;
     int unsigned inv_cycle;
     bit          by_plru;
+    bit [7:0]    fence_old;
+    bit [7:0]    fence_new;
   } fill_t;
 
   fill_t fills [$];
@@ -178,6 +230,8 @@
   bit          race_on [SETS];
   int unsigned race_from [SETS];
   bit          race_by_plru [SETS];
+  bit [7:0]    race_fence [SETS][2];
+  int          race_first [SETS][2];
   bit          race_learned [SETS];
   bit [2:0]    race_victim [SETS];
   bit [7:0]    race_snapshot [SETS][$];
@@ -253,6 +307,9 @@
     end
     race_sets.delete();
     fills.delete();
+    fence_written = 8'h00;
+    fence_before = 8'h00;
+    fence_in_flight = 1'b0;
   endfunction
 
   function automatic int find_slot(input bit [39:0] line);
@@ -322,38 +379,61 @@
   endfunction
 
   // VICTIM PREDICTION
+  // The lowest open way whose valid flop is clear, -1 where there is none and -2 where the valid bits are not
+  // certain.
+  function automatic int first_open_invalid(input int set, input bit [7:0] fence);
+    if (set_unsure[set])
+      return -2;
+    for (int w = 0; w < WAYS; w++)
+      if (slot_doomed[set][w] || slot_maybe[set][w] || slot_state[set][w] == SLOT_FILLING)
+        return -2;
+    for (int w = 0; w < WAYS; w++)
+      if (!fence[w] && slot_state[set][w] == SLOT_EMPTY)
+        return w;
+    return -1;
+  endfunction
+
   // Returns the way, or -1 where the valid bits or the PLRU state are not certain.
-  function automatic int predict_victim(input int set, input bit quiet, output bit by_plru);
-    int first_invalid;
+  function automatic int predict_victim_fenced(input int set, input bit quiet, input bit [7:0] fence, output bit by_plru);
+    int first;
     int way;
     by_plru = 1'b0;
-    if (set_unsure[set])
+    first = first_open_invalid(set, fence);
+    if (first == -2)
       return -1;
-    for (int w = 0; w < WAYS; w++)
-      if (slot_doomed[set][w] || slot_maybe[set][w] || slot_state[set][w] == SLOT_FILLING)
-        return -1;
-    first_invalid = -1;
-    for (int w = WAYS - 1; w >= 0; w--)
-      if (slot_state[set][w] == SLOT_EMPTY)
-        first_invalid = w;
-    if (first_invalid >= 0)
-      return first_invalid;
+    if (first >= 0)
+      return first;
     by_plru = 1'b1;
     if (!quiet || plru[set].size() == 0)
       return -1;
-    way = plru_way(plru[set][0]);
+    way = plru_way_open(plru[set][0], fence);
     for (int i = 0; i < plru[set].size(); i++)
-      if (plru_way(plru[set][i]) != way)
+      if (plru_way_open(plru[set][i], fence) != way)
         return -1;
     return way;
   endfunction
 
+  function automatic int predict_victim(input int set, input bit quiet, output bit by_plru);
+    return predict_victim_fenced(set, quiet, fence_mask(fence_written), by_plru);
+  endfunction
+
   // EVENTS FROM THE PORTS
+  // Every valid way of the set may be the victim.
+  function automatic void doom_maybe_all(input int set);
+    for (int w = 0; w < WAYS; w++)
+      if (slot_state[set][w] == SLOT_VALID && !slot_maybe[set][w]) begin
+        slot_maybe[set][w] = 1'b1;
+        slot_maybe_from[set][w] = cyc;
+      end
+  endfunction
+
   function automatic void on_fill_accept(input bit [39:0] line);
     fill_t f;
     int set;
     int victim;
+    int other;
     bit by_plru;
+    bit other_by_plru;
     bit quiet;
     set = line_set(line);
     if (fills.size() > 1 || (fills.size() == 1 && fill_done_valid !== 1'b1))
@@ -361,10 +441,18 @@
     quiet = (load_last[set] + 9 <= cyc || load_last[set] == 0) && (quiet_fill_set == set || fills_all_quiet);
     if (!duplicate_fill_allowed && (line_in_fills(line) || line_resident(line)))
       rule_broken($sformatf("L2 fills line %h, which is valid in the cache or being filled", line));
-    victim = predict_victim(set, quiet, by_plru);
     f = '0;
     f.line = line;
     f.beat0 = cyc;
+    beat0_at = $realtime + clk_period / 4.0;
+    f.fence_new = fence_mask(fence_written);
+    f.fence_old = fence_in_flight ? fence_mask(fence_before) : f.fence_new;
+    victim = predict_victim_fenced(set, quiet, f.fence_new, by_plru);
+    if (f.fence_old != f.fence_new) begin
+      other = predict_victim_fenced(set, quiet, f.fence_old, other_by_plru);
+      if (other != victim)
+        victim = -1;
+    end
     f.by_plru = by_plru;
     if (victim >= 0) begin
       f.known = 1'b1;
@@ -374,15 +462,12 @@
         slot_maybe_from[set][victim] = cyc;
       end
     end else begin
-      for (int w = 0; w < WAYS; w++)
-        if (slot_state[set][w] == SLOT_VALID && !slot_maybe[set][w]) begin
-          slot_maybe[set][w] = 1'b1;
-          slot_maybe_from[set][w] = cyc;
-        end
+      doom_maybe_all(set);
     end
     fills.push_back(f);
     if (trace)
-      note($sformatf("fill beat 0 line %h set %0d predicted %0d known %0d", line, set, victim, f.known));
+      note($sformatf("fill beat 0 line %h set %0d predicted %0d known %0d fence %h or %h", line, set, victim, f.known,
+                     f.fence_old, f.fence_new));
 
     // PLRU order against hits in flight
     if (race_on[set]) begin
@@ -391,6 +476,10 @@
       race_on[set] = 1'b1;
       race_from[set] = cyc;
       race_by_plru[set] = by_plru;
+      race_fence[set][0] = f.fence_old;
+      race_fence[set][1] = f.fence_new;
+      race_first[set][0] = first_open_invalid(set, f.fence_old);
+      race_first[set][1] = first_open_invalid(set, f.fence_new);
       race_learned[set] = 1'b0;
       race_snapshot[set] = plru[set];
       race_way[set].delete();
@@ -439,36 +528,83 @@
 
   // The victim is chosen in the cycle after beat 0 (F + 1) from the state left by hits of slots up to
   // F - 3; hits of slot F - 2 update PLRU in that same cycle, ahead of the victim.
+  // A victim chosen while a WAY_FENCE write was in flight may follow either value, and the choice and its
+  // update follow the same one.
   function automatic void race_resolve(input int set);
     bit [7:0] result [$];
     bit [7:0] snapshot [$];
+    bit followed [2];
+    int victim;
+    int candidates;
     snapshot = race_snapshot[set];
-    foreach (snapshot[c]) begin
-      bit [7:0] state;
-      bit seen;
-      int i;
-      state = snapshot[c];
-      i = 0;
-      while (i < race_way[set].size() && race_slot[set][i] + 3 <= race_from[set])
-        state = plru_apply(state, race_way[set][i++]);
-      if (race_by_plru[set] && plru_way(state) != race_victim[set])
+    victim = race_victim[set];
+    candidates = race_fence[set][0] == race_fence[set][1] ? 1 : 2;
+    followed[0] = 1'b0;
+    followed[1] = 1'b0;
+    for (int k = 0; k < candidates; k++) begin
+      bit [7:0] fence;
+      int first;
+      fence = race_fence[set][k];
+      first = race_first[set][k];
+      if (fence[victim] || (first >= 0 && first != victim))
         continue;
-      while (i < race_way[set].size() && race_slot[set][i] + 2 <= race_from[set])
-        state = plru_apply(state, race_way[set][i++]);
-      state = plru_apply(state, race_victim[set]);
-      while (i < race_way[set].size())
-        state = plru_apply(state, race_way[set][i++]);
-      seen = 1'b0;
-      foreach (result[j])
-        if (result[j] == state)
-          seen = 1'b1;
-      if (!seen)
-        result.push_back(state);
+      if (snapshot.size() == 0)
+        followed[k] = 1'b1;
+      foreach (snapshot[c]) begin
+        bit [7:0] state;
+        bit seen;
+        int i;
+        state = snapshot[c];
+        i = 0;
+        while (i < race_way[set].size() && race_slot[set][i] + 3 <= race_from[set])
+          state = plru_apply(state, race_way[set][i++]);
+        if (first == -1 && plru_way_open(state, fence) != victim)
+          continue;
+        followed[k] = 1'b1;
+        while (i < race_way[set].size() && race_slot[set][i] + 2 <= race_from[set])
+          state = plru_apply(state, race_way[set][i++]);
+        state = plru_apply_victim(state, victim, fence);
+        while (i < race_way[set].size())
+          state = plru_apply(state, race_way[set][i++]);
+        seen = 1'b0;
+        foreach (result[j])
+          if (result[j] == state)
+            seen = 1'b1;
+        if (!seen)
+          result.push_back(state);
+      end
     end
     if (snapshot.size() > 0 && race_by_plru[set])
       victims_checked_race++;
-    if (snapshot.size() > 0 && result.size() == 0)
-      fail($sformatf("victim rule: set %0d took way %0d, which is not its PLRU way", set, race_victim[set]));
+    if (!followed[0] && !followed[1]) begin
+      if (candidates == 1)
+        fail($sformatf("victim rule: set %0d took way %0d, which is not its PLRU way (WAY_FENCE %h)", set, victim,
+                       race_fence[set][0]));
+      else
+        fail($sformatf("victim rule: set %0d took way %0d, which neither WAY_FENCE %h nor %h gives", set, victim,
+                       race_fence[set][0], race_fence[set][1]));
+    end
+
+    // Once a victim has followed the new value, no later one follows the old.
+    if (candidates == 2) begin
+      if (followed[0] && !followed[1]) begin
+        fence_fills_old++;
+        if (race_from[set] > fence_old_until)
+          fence_old_until = race_from[set];
+        if (race_from[set] >= fence_new_from)
+          fail($sformatf("way fence: fill of set %0d, beat 0 in %0d, followed WAY_FENCE %h after one from %0d followed %h",
+                         set, race_from[set], race_fence[set][0], fence_new_from, race_fence[set][1]));
+      end else if (followed[1] && !followed[0]) begin
+        fence_fills_new++;
+        if (race_from[set] < fence_new_from)
+          fence_new_from = race_from[set];
+        if (race_from[set] <= fence_old_until && fence_old_until != 0)
+          fail($sformatf("way fence: fill of set %0d, beat 0 in %0d, followed WAY_FENCE %h before one from %0d followed %h",
+                         set, race_from[set], race_fence[set][1], fence_old_until, race_fence[set][0]));
+      end else begin
+        fence_fills_either++;
+      end
+    end
     if (result.size() > 16)
       result.delete();
     plru[set] = result;
@@ -624,6 +760,11 @@
       if (fills[f].known && fills[f].predicted != 3'(way))
         fail($sformatf("victim rule: fill of line %h into set %0d took way %0d, expected way %0d (%s)",
                        fills[f].line, set, way, fills[f].predicted, fills[f].by_plru ? "PLRU" : "first invalid"));
+      if (fills[f].fence_old[way] && fills[f].fence_new[way])
+        fail($sformatf("way fence: fill of line %h into set %0d took way %0d, which WAY_FENCE %h fences", fills[f].line,
+                       set, way, fills[f].fence_new));
+      if ((fills[f].fence_old | fills[f].fence_new) != 8'h00)
+        fence_fills_checked++;
       for (int v = 0; v < WAYS; v++) begin
         if (slot_maybe[set][v] && v != way && slot_missed[set][v])
           fail($sformatf("line %h in way %0d missed during the fill of set %0d, whose victim was way %0d",
--- a/tb/l1d_tb_tests.svh
+++ b/tb/l1d_tb_tests.svh
@@ -845,8 +845,8 @@
     ahb_write(REG_INJ_CTRL, 32'h00A5_0074);
     ahb_expect(REG_INJ_CTRL, 32'h00A5_0074, "INJ_CTRL without arm bits");
     ahb_write(REG_INJ_CTRL, 32'h0);
-    ahb_write(8'h24, 32'hDEAD_BEEF);
-    ahb_expect(8'h24, 32'h0, "unmapped 0x24");
+    ahb_write(8'h28, 32'hDEAD_BEEF);
+    ahb_expect(8'h28, 32'h0, "unmapped 0x28");
     ahb_expect(8'h80, 32'h0, "unmapped 0x80");
     ahb_expect(8'hFC, 32'h0, "unmapped 0xFC");
 
@@ -862,7 +862,7 @@
       expect_load(line_addr(line, 1), i % 2, 1'b1, 1'b1, 1'b0, mem_read({line, 3'd1}), 1'b1, "counted load");
     expect_counts(3, 0, 0, "three reads of one error");
     // Every unmapped word reads 0 while the counters, log and masks hold values.
-    for (int a = 9; a < 64; a++)
+    for (int a = 10; a < 64; a++)
       ahb_expect(8'(4 * a), 32'h0, "unmapped word while the registers hold values");
     ahb_write(REG_CE_COUNT, 32'h1234);
     ahb_expect(REG_CE_COUNT, 32'h0, "CE_COUNT after a write");
@@ -1843,6 +1843,40 @@
     short_traffic(300);
   endtask
 
+  // F3: a victim is a use of its cycle D and comes before a hit that is in the hit register in D + 1. From a
+  // row of 0x7F the victim is way 7, which resets the row, and the hit on way 0 then leaves 0x81.
+  task automatic review_f3();
+    bit [39:0] lines [8];
+    bit [39:0] incoming;
+    bit [39:0] line;
+    bit [7:0] set;
+    response_t hit;
+    review("F3", "a victim of cycle D is used before a hit in the hit register in D + 1");
+    set = unused_set();
+    for (int w = 0; w < WAYS; w++) begin
+      lines[w] = fresh_line(set);
+      fill_wait(lines[w]);
+    end
+    // Hits on ways 0 to 6 reset the row to way 6, and hits on ways 0 to 5 then leave 0x7F.
+    for (int i = 0; i < 13; i++)
+      touch(lines[i % 7], i % 2);
+    incoming = fresh_line(set);
+    rsp_log.delete();
+    load(0, line_addr(lines[0], 2));
+    cycles(1);
+    fill(incoming);
+    drain();
+    hit = last_response(line_addr(lines[0], 2));
+    if (!hit.hit || hit.accepted + 1 != fills_last_beat0)
+      fail($sformatf("F3: load of way 0 accepted in %0d with hit %0d, beat 0 in %0d", hit.accepted, hit.hit, fills_last_beat0));
+    if (model_way(incoming) != 7)
+      fail($sformatf("F3: fill took way %0d, expected way 7", model_way(incoming)));
+    line = fresh_line(set);
+    fill_wait(line);
+    if (model_way(line) != 1)
+      fail($sformatf("F3: next fill took way %0d, expected way 1 after the victim's update and then the hit", model_way(line)));
+  endtask
+
   // PROTOCOL MODEL CASES
   // Finding 1: a line request sent while a store to the line is between its lookup and its acceptance
   task automatic model_store_refill_race(input bit rule_kept);
@@ -2183,4 +2217,575 @@
       for (int offset = 0; offset <= 6; offset++)
         model_kill_write(offset);
     end
+
+    // The fence cases start with rst_n, which leaves the sets unused again for F3.
+    if (review_selected("fence")) begin
+      review("fence", "the way fence cases of rows F1 to F14");
+      run_fence();
+    end
+    if (review_selected("F3"))
+      review_f3();
+  endtask
+
+  // WAY FENCE
+  task automatic fence_case(input string name, input string what);
+    $display("BENCH fence %s: %s", name, what);
+  endtask
+
+  task automatic expect_way(input bit [39:0] line, input int way, input string what);
+    if (model_way(line) != way)
+      fail($sformatf("%s: line %h took way %0d, expected way %0d", what, line, model_way(line), way));
+  endtask
+
+  // A set untouched since rst_n, with every way invalid and every PLRU bit clear
+  function automatic bit [7:0] unused_set();
+    bit [7:0] set;
+    bit used;
+    for (int tries = 0; tries < SETS; tries++) begin
+      set = fresh_set();
+      used = race_on[set] || plru[set].size() != 1 || plru[set][0] != 8'h00 || fill_of_set(set, 1'b0) >= 0;
+      for (int w = 0; w < WAYS; w++)
+        if (slot_state[set][w] != SLOT_EMPTY)
+          used = 1'b1;
+      if (!used)
+        return set;
+    end
+    fail("bench: no set left that is unused since rst_n");
+    return set;
+  endfunction
+
+  // Eight fills into a fresh set with no fence leave ways 0 to 7 valid and only way 7's PLRU bit set.
+  task automatic fence_fill_set(input bit [7:0] set, output bit [39:0] lines [8]);
+    for (int w = 0; w < WAYS; w++) begin
+      lines[w] = fresh_line(set);
+      fill_wait(lines[w]);
+      expect_way(lines[w], w, "fill into an unfenced set");
+    end
+  endtask
+
+  // Resident lines of the pool that were filled after the fence took effect sit in open ways only.
+  task automatic fence_check_pool(input bit [7:0] fence, input int unsigned since, input string what);
+    foreach (pool_sets[s])
+      for (int w = 0; w < WAYS; w++)
+        if (fence[w] && slot_state[pool_sets[s]][w] == SLOT_VALID && slot_valid_from[pool_sets[s]][w] > since)
+          fail($sformatf("%s: line %h was filled into fenced way %0d of set %0d in cycle %0d", what,
+                         slot_line[pool_sets[s]][w], w, pool_sets[s], slot_valid_from[pool_sets[s]][w]));
+  endtask
+
+  // Reset value, read back, the neighbouring offsets, the revision in ID, and the resets
+  task automatic fence_reset();
+    bit [31:0] values [$];
+    bit [39:0] line;
+    fence_case("reset", "reset value, read back of bits [WAYS - 1:0], ID revision 1, hresetn keeps and rst_n clears");
+    ahb_expect(REG_ID, 32'h11D0_0108, "ID of revision 1");
+    ahb_expect(REG_WAY_FENCE, 32'h0, "WAY_FENCE after reset");
+    values = '{32'h01, 32'h80, 32'hA5, 32'h5A, 32'hFF, 32'hFFFF_FFFF, 32'hFFFF_FF00, 32'h0001_0140, 32'h7F, 32'hFE, 32'h0};
+    foreach (values[i]) begin
+      fence_write(values[i]);
+      ahb_expect(REG_WAY_FENCE, values[i] & ((32'h1 << WAYS) - 1), $sformatf("WAY_FENCE after a write of %h", values[i]));
+    end
+
+    fence_write(32'h96);
+    ahb_write(REG_INJ_MASK_HI, 32'hFFFF_FFFF);
+    ahb_write(8'h28, 32'hFFFF_FFFF);
+    ahb_write(8'h64, 32'h0);
+    ahb_write(8'hA4, 32'h0);
+    ahb_write(8'hE4, 32'h0);
+    ahb_expect(REG_WAY_FENCE, 32'h96, "WAY_FENCE after writes to other offsets");
+    ahb_expect(REG_INJ_MASK_HI, 32'hFFFF_FFFF, "INJ_MASK_HI beside WAY_FENCE");
+    ahb_expect(8'h28, 32'h0, "unmapped 0x28 beside WAY_FENCE");
+    ahb_expect(8'h64, 32'h0, "unmapped 0x64");
+    ahb_expect(REG_ID, ID_VALUE, "ID while WAY_FENCE holds a value");
+    ahb_write(REG_INJ_MASK_HI, 32'h0);
+
+    pulse_resets(1'b0, 1'b1, 1'b0);
+    ahb_expect(REG_WAY_FENCE, 32'h96, "WAY_FENCE after hresetn");
+    fence_write(32'h01);
+    reset_clk_domain();
+    ahb_expect(REG_WAY_FENCE, 32'h0, "WAY_FENCE after rst_n");
+    line = fresh_line(unused_set());
+    fill_wait(line);
+    expect_way(line, 0, "fill into an empty set after rst_n cleared the fence");
+
+    // A write caught by rst_n in each hclk cycle of its transfer, with a fill offered through the reset
+    for (int delay = 0; delay <= 8; delay++)
+      fence_write_through_reset(delay);
+  endtask
+
+  // A write that rst_n catches is either cleared by it or carried out as the domain leaves reset, before
+  // the first fill can be taken. The bench learns which from the register, so until then a fill may follow
+  // either value, and it must follow the one that the register then reads.
+  task automatic fence_write_through_reset(input int delay);
+    bit [31:0] data;
+    bit [39:0] line;
+    int unsigned since;
+    line = fresh_line(fresh_set());
+    present_through_reset = 1'b1;
+    fork
+      fence_write(32'h01);
+      begin
+        repeat (delay)
+          @(posedge hclk);
+        #0.4;
+        pulse_resets(1'b1, 1'b0, 1'b0);
+        fence_before = 8'h00;
+        fence_written = 8'h01;
+        fence_in_flight = 1'b1;
+        fence_unsure = 1'b1;
+        since = cyc;
+        fill(line);
+      end
+    join
+    drain();
+    present_through_reset = 1'b0;
+    ahb_read(REG_WAY_FENCE, data);
+    fence_unsure = 1'b0;
+    fence_in_flight = 1'b0;
+    fence_before = data[7:0];
+    fence_written = data[7:0];
+    if (data !== 32'h0 && data !== 32'h1)
+      fail($sformatf("write of WAY_FENCE caught by rst_n %0d hclk cycles in: register reads %h, expected 1 or 0", delay, data));
+    if (fills_last_beat0 != ready_allowed_from)
+      fail($sformatf("fill offered through rst_n taken in cycle %0d, the first transfer after the reset in %0d",
+                     fills_last_beat0, ready_allowed_from));
+    expect_way(line, data[0] ? 1 : 0, $sformatf("first fill after a write of WAY_FENCE caught by rst_n %0d hclk cycles in",
+                                                 delay));
+    if (trace)
+      note($sformatf("write caught by rst_n %0d hclk cycles in: WAY_FENCE %h, fill in way %0d, beat 0 in %0d, reset from %0d",
+                     delay, data, model_way(line), fills_last_beat0, since));
+    fence_write(32'h00);
+  endtask
+
+  // One way fenced: victims age among the open ways, case 3 of the victim rule, and the workload with the
+  // fence written in the middle of it.
+  task automatic fence_one_way();
+    bit [39:0] lines [8];
+    bit [39:0] line;
+    bit [7:0] set;
+    int expected [$];
+    int hit_order [$];
+    int unsigned loads_start;
+    int unsigned stores_start;
+    int unsigned fills_start;
+    int unsigned checked_start;
+    int unsigned window;
+    int unsigned rate [2][3];
+    int fenced_hits;
+    bit [31:0] tag;
+    int base;
+    fence_case("one_way", "way 3 fenced in a full set, case 3 after hits and with way 0 fenced, way 1 fenced under the workload");
+    set = unused_set();
+    fence_fill_set(set, lines);
+    fence_write(32'h08);
+    // The row resets after the sixth fill, once the six open ways it took and the fenced way are set.
+    expected = '{0, 1, 2, 4, 5, 6, 0, 1, 2};
+    foreach (expected[i]) begin
+      line = fresh_line(set);
+      fill_wait(line);
+      expect_way(line, expected[i], $sformatf("fill %0d with way 3 fenced", i));
+    end
+
+    // A hit that sets a row's last bit clears the fenced way's bit. After a fill into way 0 the hits below
+    // leave 0xF7, and the next fill takes way 0 by case 3 although way 0 was used last. Its update then
+    // leaves ways 0 and 3.
+    fence_write(32'h00);
+    set = unused_set();
+    fence_fill_set(set, lines);
+    fence_write(32'h08);
+    lines[0] = fresh_line(set);
+    fill_wait(lines[0]);
+    expect_way(lines[0], 0, "first fill with way 3 fenced");
+    hit_order = '{1, 2, 4, 5, 6, 7, 5, 4, 2, 1, 0};
+    foreach (hit_order[i])
+      touch(lines[hit_order[i]], i % 2);
+    expected = '{0, 1};
+    foreach (expected[i]) begin
+      line = fresh_line(set);
+      fill_wait(line);
+      expect_way(line, expected[i], $sformatf("fill %0d after hits left the fenced way's bit clear", i));
+    end
+
+    // Hits on ways 1 to 6 leave only way 0's bit clear, and way 0 is fenced.
+    fence_write(32'h00);
+    set = unused_set();
+    fence_fill_set(set, lines);
+    for (int w = 1; w < 7; w++)
+      touch(lines[w], w % 2);
+    fence_write(32'h01);
+    expected = '{1, 2, 3};
+    foreach (expected[i]) begin
+      line = fresh_line(set);
+      fill_wait(line);
+      expect_way(line, expected[i], $sformatf("fill %0d with way 0 fenced and every open way used", i));
+    end
+    fence_write(32'h00);
+
+    // The workload, unfenced and then with way 1 fenced
+    choose_pool(64, 10);
+    hot_lines.delete();
+    foreach (pool_sets[s]) begin
+      fill(make_line(pool_tags[0], pool_sets[s]));
+      hot_lines.push_back(make_line(pool_tags[0], pool_sets[s]));
+    end
+    drain();
+    load_percent[0] = 100;
+    load_percent[1] = 100;
+    store_percent = 100;
+    window = 3000;
+    traffic = 3;
+    pattern_start = cyc;
+    cycles(200);
+    for (int pass = 0; pass < 2; pass++) begin
+      if (pass == 1) begin
+        fence_write(32'h02);
+        cycles(100);
+        rsp_log.delete();
+        checked_start = fence_fills_checked;
+      end
+      loads_start = count_loads;
+      stores_start = count_stores;
+      fills_start = count_fills;
+      cycles(window);
+      rate[pass][0] = (count_loads - loads_start) * 1000 / window;
+      rate[pass][1] = (count_stores - stores_start) * 1000 / window;
+      rate[pass][2] = (count_fills - fills_start) * 1000 / window;
+    end
+    traffic = 0;
+    drain();
+    fenced_hits = 0;
+    foreach (rsp_log[i])
+      if (rsp_log[i].hit && rsp_log[i].way == 3'd1)
+        fenced_hits++;
+    $display("FIGURE fence_workload_loads_per_kcycle %0d", rate[1][0]);
+    $display("FIGURE fence_workload_stores_per_kcycle %0d", rate[1][1]);
+    note($sformatf("workload per 1000 cycles without and with way 1 fenced: loads %0d %0d, stores %0d %0d, fills %0d %0d",
+                   rate[0][0], rate[1][0], rate[0][1], rate[1][1], rate[0][2], rate[1][2]));
+    note($sformatf("with way 1 fenced: %0d fills checked against the fence, %0d hits in way 1",
+                   fence_fills_checked - checked_start, fenced_hits));
+    // The load rate of two windows differs by well under 1% and the store rate by up to 4% from seed to seed.
+    if (rate[1][0] * 100 < rate[0][0] * 99 || rate[1][1] * 100 < rate[0][1] * 95)
+      fail($sformatf("workload with way 1 fenced: loads %0d and stores %0d per 1000 cycles, against %0d and %0d without",
+                     rate[1][0], rate[1][1], rate[0][0], rate[0][1]));
+    if (fence_fills_checked - checked_start < window / 16 / 2)
+      fail($sformatf("only %0d fills checked against the fence in the workload", fence_fills_checked - checked_start));
+    if (fenced_hits == 0)
+      fail("no load hit a line in fenced way 1 during the workload");
+    fence_check_pool(8'h02, fence_done_cycle, "workload with way 1 fenced");
+
+    // The throughput run's pattern with way 1 still fenced
+    tag = rnd();
+    base = rnd_below(200);
+    hot_lines.delete();
+    for (int i = 0; i < 16; i++) begin
+      hot_lines.push_back(make_line(tag, 8'(base + i)));
+      fill(hot_lines[i]);
+    end
+    drain();
+    for (int i = 0; i < 16; i++)
+      touch(hot_lines[i], i % 2);
+    traffic = 2;
+    pattern_start = cyc;
+    cycles(100);
+    loads_start = count_loads;
+    stores_start = count_stores;
+    cycles(1000);
+    traffic = 0;
+    drain();
+    $display("FIGURE fence_loads_per_kcycle %0d", count_loads - loads_start);
+    $display("FIGURE fence_stores_per_kcycle %0d", count_stores - stores_start);
+    if (count_loads - loads_start < 1980 || count_stores - stores_start < 990)
+      fail($sformatf("throughput pattern with way 1 fenced: %0d loads and %0d stores per 1000 cycles", count_loads - loads_start,
+                     count_stores - stores_start));
+    fence_write(32'h00);
+  endtask
+
+  // Seven ways fenced: every fill takes the open way, in an empty set, a full set and under random traffic.
+  task automatic fence_seven_ways();
+    bit [39:0] lines [8];
+    bit [39:0] line;
+    bit [39:0] previous;
+    bit [7:0] set;
+    int unsigned checked_start;
+    int unsigned done_start;
+    int unsigned since;
+    fence_case("seven_ways", "ways 0 to 4, 6 and 7 fenced, every fill in way 5");
+    set = unused_set();
+    fence_fill_set(set, lines);
+    fence_write(32'hDF);
+    ahb_expect(REG_WAY_FENCE, 32'hDF, "WAY_FENCE with seven ways fenced");
+    since = fence_done_cycle;
+    line = fresh_line(unused_set());
+    fill_wait(line);
+    expect_way(line, 5, "fill into an empty set with only way 5 open");
+    previous = lines[5];
+    for (int i = 0; i < 4; i++) begin
+      line = fresh_line(set);
+      fill_wait(line);
+      expect_way(line, 5, $sformatf("fill %0d into a full set with only way 5 open", i));
+      if (find_slot(previous) >= 0)
+        fail($sformatf("line %h still resident after the fill into its way 5", previous));
+      previous = line;
+    end
+    for (int w = 0; w < WAYS; w++)
+      if (w != 5) begin
+        touch(lines[w], w % 2);
+        if (lsu_way(lines[w]) != w)
+          fail($sformatf("line %h in fenced way %0d did not hit", lines[w], w));
+      end
+
+    checked_start = fence_fills_checked;
+    done_start = fills_done;
+    choose_pool(4, 12);
+    traffic = 1;
+    cycles(1500);
+    traffic = 0;
+    drain();
+    sweep_pool();
+    note($sformatf("random traffic with seven ways fenced: %0d fills ended, %0d checked against the fence",
+                   fills_done - done_start, fence_fills_checked - checked_start));
+    if (fence_fills_checked - checked_start < 10)
+      fail($sformatf("only %0d fills checked against seven fenced ways", fence_fills_checked - checked_start));
+    fence_check_pool(8'hDF, since, "random traffic with seven ways fenced");
+
+    // Seven fenced ways leave a full set's row at all ones. Once the fence is cleared, case 3 takes way 0,
+    // with its kill and notice, and its update leaves way 0 alone.
+    fence_write(32'h00);
+    set = unused_set();
+    fence_fill_set(set, lines);
+    fence_write(32'hDF);
+    line = fresh_line(set);
+    fill_wait(line);
+    expect_way(line, 5, "fill with only way 5 open");
+    fence_write(32'h00);
+    since = cyc;
+    line = fresh_line(set);
+    fill_wait(line);
+    expect_way(line, 0, "fill into a row of all ones after the fence was cleared");
+    expect_notice(set, 0, since, "fill into a row of all ones after the fence was cleared");
+    line = fresh_line(set);
+    fill_wait(line);
+    expect_way(line, 1, "second fill after the fence was cleared");
+  endtask
+
+  // Every way fenced acts as no fence; the register still reads back what was written.
+  task automatic fence_all();
+    bit [39:0] lines [8];
+    bit [39:0] line;
+    bit [7:0] set;
+    int expected [$];
+    fence_case("all", "every way fenced reads back as written and chooses victims as with no fence");
+    set = unused_set();
+    fence_fill_set(set, lines);
+    for (int w = 0; w < 3; w++)
+      touch(lines[w], w % 2);
+    fence_write(32'hFF);
+    ahb_expect(REG_WAY_FENCE, 32'hFF, "WAY_FENCE with every way fenced");
+    expected = '{3, 4};
+    foreach (expected[i]) begin
+      line = fresh_line(set);
+      fill_wait(line);
+      expect_way(line, expected[i], $sformatf("fill %0d with every way fenced", i));
+      touch(line, i % 2);
+      if (lsu_way(line) != expected[i])
+        fail($sformatf("line %h filled with every way fenced did not hit", line));
+    end
+    fence_write(32'hFFFF_FFFF);
+    ahb_expect(REG_WAY_FENCE, 32'hFF, "WAY_FENCE after writing all ones");
+    line = fresh_line(set);
+    fill_wait(line);
+    expect_way(line, 5, "fill after writing all ones");
+    line = fresh_line(unused_set());
+    fill_wait(line);
+    expect_way(line, 0, "fill into an empty set with every way fenced");
+
+    // Seven fenced ways leave the row at all ones. With every way fenced case 3 then takes way 0, whose
+    // update leaves way 0 alone in the row.
+    set = unused_set();
+    fence_fill_set(set, lines);
+    fence_write(32'hDF);
+    line = fresh_line(set);
+    fill_wait(line);
+    expect_way(line, 5, "fill with only way 5 open");
+    fence_write(32'hFF);
+    expected = '{0, 1};
+    foreach (expected[i]) begin
+      line = fresh_line(set);
+      fill_wait(line);
+      expect_way(line, expected[i], $sformatf("fill %0d with every way fenced after a row of all ones", i));
+    end
+    fence_write(32'h00);
+  endtask
+
+  // A write against a fill's victim choice. With way 2 fenced and a row of only way 7 used, the old value
+  // gives way 0 and counts way 2 as used; the new value, way 0 fenced, gives way 1 and counts way 0. The next
+  // two fills show which value the update took: ways 1 and 3 after the old, ways 2 and 3 after the new.
+  // The request rises at the hclk edge after the one that takes the address phase, and the access cycle is
+  // the third clk cycle after that. Each fill is placed so that its cycle D falls a given number of cycles
+  // from the access cycle, and the last two come after the write's data phase.
+  function automatic realtime fence_access_end();
+    realtime request;
+    request = fence_address_at + hclk_period;
+    return clk_period / 2.0 + clk_period * ($floor((request - clk_period / 2.0) / clk_period) + 4.0);
+  endfunction
+
+  task automatic fence_mid_traffic();
+    bit [39:0] lines [8];
+    bit [39:0] line;
+    bit [7:0] set;
+    int targets [$];
+    int way;
+    int expected;
+    int position;
+    bit after_write;
+    bit [31:0] values [$];
+    int unsigned checked_start;
+    int unsigned either_start;
+    fence_case("mid_traffic", "a fence write with D of a fill 2 cycles before to 2 after its access cycle, and writes under random traffic");
+    targets = '{-2, -1, 0, 1, 2, 100, 101};
+    foreach (targets[i]) begin
+      fence_write(32'h00);
+      set = unused_set();
+      fence_fill_set(set, lines);
+      fence_write(32'h04);
+      // The previous acknowledge must have fallen, or the request waits for it.
+      cycles(24);
+      line = fresh_line(set);
+      quiet_fill_set = set;
+      after_write = targets[i] >= 100;
+      fork
+        fence_write(32'h01);
+        begin
+          while (!fence_in_flight)
+            cycles(1);
+          // A fill offered after a sample is taken at the edge a cycle and a quarter later.
+          if (after_write) begin
+            while (fence_in_flight)
+              cycles(1);
+            cycles(targets[i] - 100);
+          end else begin
+            while ($realtime + 1.25 * clk_period < fence_access_end() + (targets[i] - 1) * clk_period - 0.01)
+              cycles(1);
+          end
+          fill(line);
+        end
+      join
+      drain();
+      quiet_fill_set = -1;
+
+      position = $rtoi($floor((beat0_at + clk_period - fence_access_end()) / clk_period + 0.5));
+      expected = position <= 0 ? 0 : 1;
+      way = model_way(line);
+      if (trace)
+        note($sformatf("write against fill: D %0d cycles from the access cycle, beat 0 %0.3f ns after the address phase, way %0d",
+                       position, beat0_at - fence_address_at, way));
+      if (!after_write && position != targets[i])
+        fail($sformatf("bench: fill meant for D %0d cycles from the access cycle took beat 0 with D at %0d", targets[i], position));
+      if (way != expected)
+        fail($sformatf("fill with D %0d cycles from the access cycle of a WAY_FENCE write took way %0d, expected way %0d (the %s value)",
+                       position, way, expected, expected == 0 ? "old" : "new"));
+      line = fresh_line(set);
+      fill_wait(line);
+      expect_way(line, way == 0 ? 1 : 2, $sformatf("first fill after the write with D %0d cycles from the access cycle", position));
+      line = fresh_line(set);
+      fill_wait(line);
+      expect_way(line, 3, $sformatf("second fill after the write with D %0d cycles from the access cycle", position));
+    end
+
+    // Writes under random traffic into three sets, every fill checked against the values in force
+    fence_write(32'h00);
+    checked_start = fence_fills_checked;
+    either_start = fence_fills_old + fence_fills_new + fence_fills_either;
+    choose_pool(3, 10);
+    traffic = 1;
+    values = '{32'h01, 32'h80, 32'h7F, 32'hFF, 32'h3C, 32'h00, 32'hFE, 32'h10, 32'hC3, 32'h00};
+    foreach (values[i]) begin
+      cycles(60 + rnd_below(60));
+      fence_write(values[i]);
+    end
+    cycles(100);
+    traffic = 0;
+    drain();
+    sweep_pool();
+    note($sformatf("writes under random traffic: %0d fills checked against the fence, %0d chose their victim during a write",
+                   fence_fills_checked - checked_start, fence_fills_old + fence_fills_new + fence_fills_either - either_start));
+    if (fence_fills_checked - checked_start < 10)
+      fail($sformatf("only %0d fills checked against the fence while it was rewritten", fence_fills_checked - checked_start));
+  endtask
+
+  // Lines already in a fenced way keep hitting and taking stores until an invalidate removes them, and the
+  // way then stays empty while fenced.
+  task automatic fence_hits();
+    bit [39:0] lines [8];
+    bit [39:0] line;
+    bit [7:0] set;
+    bit [45:0] addr;
+    int expected [$];
+    int unsigned since;
+    fence_case("hits", "a line in fenced way 2 hits and takes stores until invalidated, then the way stays empty");
+    set = unused_set();
+    fence_fill_set(set, lines);
+    fence_write(32'h04);
+    for (int d = 0; d < 8; d++)
+      expect_load(line_addr(lines[2], d), d % 2, 1'b1, 1'b0, 1'b0, mem_read({lines[2], 3'(d)}), 1'b1,
+                  "load of a line in a fenced way");
+    store(line_addr(lines[2], 3), 2, 8'hFF, {rnd(), rnd()});
+    store(line_addr(lines[2], 6), 2, 8'h3C, {rnd(), rnd()});
+    drain();
+    expect_load(line_addr(lines[2], 3), 0, 1'b1, 1'b0, 1'b0, mem_read({lines[2], 3'd3}), 1'b1, "full store into a fenced way");
+    expect_load(line_addr(lines[2], 6), 1, 1'b1, 1'b0, 1'b0, mem_read({lines[2], 3'd6}), 1'b1, "partial store into a fenced way");
+
+    expected = '{0, 1, 3};
+    foreach (expected[i]) begin
+      line = fresh_line(set);
+      fill_wait(line);
+      expect_way(line, expected[i], $sformatf("fill %0d beside a fenced line", i));
+      expect_load(line_addr(lines[2], i), i % 2, 1'b1, 1'b0, 1'b0, mem_read({lines[2], 3'(i)}), 1'b1,
+                  $sformatf("fenced line after fill %0d into its set", i));
+    end
+
+    since = cyc;
+    invalidate(lines[2]);
+    drain();
+    expect_notice(set, 2, since, "invalidate of a line in a fenced way");
+    expect_load(line_addr(lines[2], 0), 0, 1'b0, 1'b0, 1'b0, 64'h0, 1'b1, "fenced line after its invalidate");
+    expected = '{4, 5, 6, 0};
+    foreach (expected[i]) begin
+      line = fresh_line(set);
+      fill_wait(line);
+      expect_way(line, expected[i], $sformatf("fill %0d with the fenced way empty", i));
+      if (slot_state[set][2] != SLOT_EMPTY)
+        fail($sformatf("fenced way 2 of set %0d holds line %h", set, slot_line[set][2]));
+    end
+
+    fence_write(32'h00);
+    line = fresh_line(set);
+    fill_wait(line);
+    expect_way(line, 2, "fill once the fence is lifted");
+  endtask
+
+  string fence_only;
+
+  function automatic bit fence_selected(input string name);
+    return fence_only == "" || fence_only == "fence" || fence_only == name;
+  endfunction
+
+  // A failed case leaves the cache in a state that the next cases do not expect, so the run stops there.
+  task automatic run_fence();
+    if (!$value$plusargs("case=%s", fence_only))
+      fence_only = "";
+    ecc_flags_allowed = 1'b0;
+    if (fence_selected("reset"))
+      fence_reset();
+    if (errors == 0 && fence_selected("one_way"))
+      fence_one_way();
+    if (errors == 0 && fence_selected("seven_ways"))
+      fence_seven_ways();
+    if (errors == 0 && fence_selected("all"))
+      fence_all();
+    if (errors == 0 && fence_selected("mid_traffic"))
+      fence_mid_traffic();
+    if (errors == 0 && fence_selected("hits"))
+      fence_hits();
+    note($sformatf("fence: %0d fills checked against WAY_FENCE; during writes %0d kept the old value, %0d took the new, %0d fit either",
+                   fence_fills_checked, fence_fills_old, fence_fills_new, fence_fills_either));
   endtask
