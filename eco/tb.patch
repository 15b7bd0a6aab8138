--- a/tb/l1d_tb_bus.svh
+++ b1/tb/l1d_tb_bus.svh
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
+      if (fence_in_flight) begin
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
+++ b1/tb/l1d_tb_model.svh
@@ -148,6 +148,55 @@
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
@@ -162,6 +211,8 @@
     bit          inv_seen;
     int unsigned inv_cycle;
     bit          by_plru;
+    bit [7:0]    fence_old;
+    bit [7:0]    fence_new;
   } fill_t;
 
   fill_t fills [$];
@@ -178,6 +229,8 @@
   bit          race_on [SETS];
   int unsigned race_from [SETS];
   bit          race_by_plru [SETS];
+  bit [7:0]    race_fence [SETS][2];
+  int          race_first [SETS][2];
   bit          race_learned [SETS];
   bit [2:0]    race_victim [SETS];
   bit [7:0]    race_snapshot [SETS][$];
@@ -253,6 +306,9 @@
     end
     race_sets.delete();
     fills.delete();
+    fence_written = 8'h00;
+    fence_before = 8'h00;
+    fence_in_flight = 1'b0;
   endfunction
 
   function automatic int find_slot(input bit [39:0] line);
@@ -322,38 +378,61 @@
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
@@ -361,10 +440,18 @@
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
@@ -374,15 +461,12 @@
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
@@ -391,6 +475,10 @@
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
@@ -439,36 +527,83 @@
 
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
@@ -624,6 +759,11 @@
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
+++ b1/tb/l1d_tb_tests.svh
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
