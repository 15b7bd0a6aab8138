--- a/rtl/l1d_fill.v
+++ b/rtl/l1d_fill.v
@@ -29,6 +29,7 @@
   // VICTIM CHOICE
   input  wire [WAYS-1:0] valid_row,
   input  wire [WAYS-1:0] plru_row,
+  input  wire [WAYS-1:0] fenced_ways,
   output wire            victim_valid,
   output wire [WAYS-1:0] victim_onehot,
 
@@ -79,6 +80,9 @@
   wire [WAYS-1:0] first_invalid;
   wire [WAYS-1:0] plru_free;
   wire [WAYS-1:0] first_plru;
+  wire [WAYS-1:0] first_open;
+  wire            any_invalid;
+  wire            any_plru;
   wire       tag_start;
   wire       tag_fire;
   wire       cancel_final;
@@ -168,13 +172,35 @@
   endgenerate
 
   // VICTIM CHOICE
-  // The victim is chosen in the cycle after the first beat: the first invalid way, else the PLRU way.
-  assign invalid = ~valid_row;
-  assign first_invalid = invalid & ~(invalid - 1'b1);
-  assign plru_free = ~plru_row;
-  assign first_plru = plru_free & ~(plru_free - 1'b1);
+  // The victim is chosen in the cycle after the first beat from the open ways: the first invalid way,
+  // else the first way whose PLRU bit is clear, else the first open way. The last case needs every open
+  // way's PLRU bit set, which only a fenced way's clear bit allows.
+  // The rows come late from their multiplexers and the fence is early, so the three choices are formed
+  // side by side and one level selects among them.
+  function [WAYS-1:0] lowest;
+    input [WAYS-1:0] ways;
+    integer j;
+    reg below;
+    begin
+      below = 1'b0;
+      for (j = 0; j < WAYS; j = j + 1) begin
+        lowest[j] = ways[j] & ~below;
+        below = below | ways[j];
+      end
+    end
+  endfunction
+
+  assign invalid = ~(valid_row | fenced_ways);
+  assign plru_free = ~(plru_row | fenced_ways);
+  assign first_invalid = lowest(invalid);
+  assign first_plru = lowest(plru_free);
+  assign first_open = lowest(~fenced_ways);
+  assign any_invalid = |invalid;
+  assign any_plru = |plru_free;
   assign victim_valid = choose;
-  assign victim_onehot = (|invalid) ? first_invalid : first_plru;
+  assign victim_onehot = first_invalid
+                       | (first_plru & {WAYS{~any_invalid}})
+                       | (first_open & {WAYS{~any_invalid & ~any_plru}});
 
   integer i;
   always @(posedge clk) begin
--- a/rtl/l1d_plru.v
+++ b/rtl/l1d_plru.v
@@ -21,6 +21,7 @@
   input  wire            use_valid,
   input  wire [7:0]      use_set,
   input  wire [WAYS-1:0] use_way,
+  input  wire [WAYS-1:0] use_fenced,
   output wire [WAYS-1:0] use_row,
   input  wire            init_active,
   input  wire [7:0]      init_set
@@ -98,6 +99,8 @@
   // cycle after, so neither the 256 to 1 multiplexer nor the fan-out to 256 rows is on the update path.
   // A victim is chosen from the state before the hits of its cycle and applied in the next cycle ahead of
   // that cycle's hits, which gives the same state as the order port 0, port 1, victim.
+  // The fenced ways are taken into the victim's register as used, so that a fenced way's clear bit
+  // cannot keep a row from resetting. The update logic, which is on the worst path, stays as it was.
   assign writing = {last_use_valid, last_use_set, last_use_row,
                     last0_valid, last0_set, last0_row,
                     last1_valid, last1_set, last1_row};
@@ -111,7 +114,7 @@
     read1_row <= rows[WAYS*read1_set +: WAYS];
     victim_valid <= use_valid;
     victim_set <= use_set;
-    victim_way <= use_way;
+    victim_way <= use_way | use_fenced;
     victim_row <= use_row;
   end
 
--- a/rtl/l1d_regs.v
+++ b/rtl/l1d_regs.v
@@ -20,6 +20,7 @@
   output wire              inj_tag_copy,
   output wire [33:0]       inj_tag_mask,
   input  wire              inj_tag_used,
+  output wire [WAYS-1:0]   fenced_ways,
   input  wire              hclk,
   input  wire              hresetn,
   input  wire              ahb_hsel,
@@ -124,7 +125,8 @@
     .inj_tag_armed       (inj_tag_armed),
     .inj_tag_copy        (inj_tag_copy),
     .inj_tag_mask        (inj_tag_mask),
-    .inj_tag_used        (inj_tag_used)
+    .inj_tag_used        (inj_tag_used),
+    .fenced_ways         (fenced_ways)
   );
 
   l1d_regs_log #(
--- a/rtl/l1d_regs_core.v
+++ b/rtl/l1d_regs_core.v
@@ -26,7 +26,8 @@
   output wire        inj_tag_armed,
   output wire        inj_tag_copy,
   output wire [33:0] inj_tag_mask,
-  input  wire        inj_tag_used
+  input  wire        inj_tag_used,
+  output wire [WAYS-1:0] fenced_ways
 );
 
   // Register offsets (word addresses)
@@ -39,6 +40,8 @@
   localparam [5:0] ADDRESS_INJ_CTRL = 6'h06;
   localparam [5:0] ADDRESS_INJ_MASK_LO = 6'h07;
   localparam [5:0] ADDRESS_INJ_MASK_HI = 6'h08;
+  localparam [5:0] ADDRESS_WAY_FENCE = 6'h09;
+  localparam [7:0] REVISION = 8'd1;
 
   reg         access;               // captured request is carried out in this cycle
   reg  [5:0]  command_address;
@@ -51,6 +54,7 @@
   reg  [7:0]  check_mask;
   reg  [31:0] mask_low;
   reg  [31:0] mask_high;
+  reg  [WAYS-1:0] way_fence;
   reg  [31:0] read_value;
   wire        capture;
   wire        write_access;
@@ -94,7 +98,7 @@
   // READ
   always @(*) begin
     case (command_address)
-      ADDRESS_ID: read_value = {16'h11D0, 8'd0, WAYS[7:0]};
+      ADDRESS_ID: read_value = {16'h11D0, REVISION, WAYS[7:0]};
       ADDRESS_CE_COUNT: read_value = corrected_count;
       ADDRESS_UE_COUNT: read_value = uncorrectable_count;
       ADDRESS_TAG_COUNT: read_value = tag_count;
@@ -103,6 +107,7 @@
       ADDRESS_INJ_CTRL: read_value = {8'd0, check_mask, 9'd0, way, 1'b0, tag_copy, arm_tag, arm_data};
       ADDRESS_INJ_MASK_LO: read_value = mask_low;
       ADDRESS_INJ_MASK_HI: read_value = mask_high;
+      ADDRESS_WAY_FENCE: read_value = {{32-WAYS{1'b0}}, way_fence};
       default: read_value = 32'd0;
     endcase
   end
@@ -167,6 +172,18 @@
     end
   end
 
+  // WAY FENCE
+  always @(posedge clk) begin
+    if (!rst_n) begin
+      way_fence <= {WAYS{1'b0}};
+    end else if (write_access & (command_address == ADDRESS_WAY_FENCE)) begin
+      way_fence <= command_wdata[WAYS-1:0];
+    end
+  end
+
+  // A fill must always find a way, so a fence on every way counts as none.
+  assign fenced_ways = (&way_fence) ? {WAYS{1'b0}} : way_fence;
+
   assign inj_data_armed = arm_data;
   assign inj_way = way;
   assign inj_mask = {check_mask, mask_high, mask_low};
--- a/rtl/l1d_top.v
+++ b/rtl/l1d_top.v
@@ -175,6 +175,7 @@
   wire                   victim_valid;
   wire [WAYS-1:0]        victim_onehot;
   wire [WAYS-1:0]        victim_way_onehot;
+  wire [WAYS-1:0]        fenced_ways;
   wire                   victim_kill_queued;
   wire                   victim_kill_pending;
   wire [7:0]             row_pending;
@@ -443,6 +444,7 @@
     .init_active (init_active),
     .init_set    (init_set),
     .use_way     (victim_onehot),
+    .use_fenced  (fenced_ways),
     .use_row     (victim_row_plru)
   );
 
@@ -471,6 +473,7 @@
     .victim_way          (victim_way),
     .valid_row           (victim_row_valid),
     .plru_row            (victim_row_plru),
+    .fenced_ways         (fenced_ways),
     .victim_valid        (victim_valid),
     .victim_onehot       (victim_onehot),
     .kill_queued         (victim_kill_queued),
@@ -825,6 +828,7 @@
     .inj_tag_copy      (inj_tag_copy),
     .inj_tag_mask      (inj_tag_mask),
     .inj_tag_used      (inj_tag_used),
+    .fenced_ways       (fenced_ways),
     .hclk              (hclk),
     .hresetn           (ahb_rst_n),
     .ahb_hsel          (ahb_hsel),
