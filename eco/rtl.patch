diff --git a/rtl/tde_apb_regs.sv b/rtl/tde_apb_regs.sv
index 4cd30e8..9235e1b 100644
--- a/rtl/tde_apb_regs.sv
+++ b/rtl/tde_apb_regs.sv
@@ -29,7 +29,7 @@ module tde_apb_regs
   input  logic [31:0]  fe_stalls
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h5444_4501;
+  localparam logic [31:0] ID_VALUE = 32'h5444_4502;
 
   // word addresses
   localparam logic [9:0] ADDR_ID = 10'h000;
diff --git a/rtl/tde_desc.sv b/rtl/tde_desc.sv
index 274d87a..778064e 100644
--- a/rtl/tde_desc.sv
+++ b/rtl/tde_desc.sv
@@ -11,6 +11,7 @@ module tde_desc
   input  logic [7:0][22:0]     ref_histogram,
   input  logic [15:0]          tag,
   input  logic [2:0]           qoffset,
+  input  logic [1:0]           slot_saturated,
   output logic                 slot,
   output logic                 pair_released,
 
@@ -45,6 +46,9 @@ module tde_desc
   logic             skid_last;
   logic             last_word;
   logic             pair_release;
+  logic             slot1_saturated_mid;
+  logic [1:0]       slot_saturated_near;
+  logic             test_saturated;
 
   // A descriptor starts once its histograms are complete and every partition
   // offers its features, so its 49 words leave without a gap. The previous
@@ -60,7 +64,7 @@ module tde_desc
 
   always_comb begin
     if (word == 6'd0) begin
-      word_data = {DESC_VERSION, 8'(DESC_WORDS), 13'd0, qoffset, pair_count, tag};
+      word_data = {DESC_VERSION, 8'(DESC_WORDS), 12'd0, test_saturated, qoffset, pair_count, tag};
     end else if (!feature_word) begin
       word_data = {9'd0, histogram[{bin_pair, 1'b1}], 9'd0, histogram[{bin_pair, 1'b0}]};
     end else begin
@@ -77,6 +81,24 @@ module tde_desc
     feat_ready[partition] = sending & feature_word & ~skid_valid;
   end
 
+  // The saturation flags cross the band on spare flip-flops, one stage from
+  // slot 0's flag and two from slot 1's, which lie at different places. A
+  // pair's flag is steady from its last beat, over a thousand cycles before
+  // its word 0, and the slot changes at least two cycles before word 0, so
+  // the stages and the registered select lose nothing. They need no flush
+  // either: beat 0 of the next pair restarts its flag at the source.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot1_saturated_mid <= 1'b0;
+      slot_saturated_near <= '0;
+      test_saturated <= 1'b0;
+    end else begin
+      slot1_saturated_mid <= slot_saturated[1];
+      slot_saturated_near <= {slot1_saturated_mid, slot_saturated[0]};
+      test_saturated <= slot_saturated_near[slot];
+    end
+  end
+
   // descriptor state
   assign take = desc_valid & desc_ready;
   assign pair_release = take & desc_last;
@@ -164,6 +186,9 @@ module tde_desc
   feature_order: assert property (@(posedge clk) disable iff (!rst_n)
     !(push && feature_word) || feat_last[partition] == (word == 6'd18 + 6'(10 * partition)));
 
+  saturated_settled: assert property (@(posedge clk) disable iff (!rst_n)
+    !(push && word == 6'd0) || test_saturated == slot_saturated[slot]);
+
   no_early_release: assert property (@(posedge clk) disable iff (!rst_n)
     !pair_release || (busy && !sending));
 
diff --git a/rtl/tde_pix_in.sv b/rtl/tde_pix_in.sv
index 0b80c08..e3d9ed3 100644
--- a/rtl/tde_pix_in.sv
+++ b/rtl/tde_pix_in.sv
@@ -32,7 +32,8 @@ module tde_pix_in
 
   input  logic        desc_slot,
   output logic [2:0]  desc_qoffset,
-  output logic [15:0] desc_tag
+  output logic [15:0] desc_tag,
+  output logic [1:0]  slot_saturated
 );
 
   logic             transfer;
@@ -48,6 +49,8 @@ module tde_pix_in
   logic             s1_slot;
   logic [15:0]      s1_pixels;
   logic             s2_slot;
+  logic             beat_saturated;
+  logic             first_beat;
 
   assign transfer = pix_valid & pix_ready;
 
@@ -145,6 +148,21 @@ module tde_pix_in
 
   assign s2_qoffset = slot_qoffset[s2_slot];
 
+  // test pixels of 248 and above, which quantize to the top level at any offset
+  assign beat_saturated = (&s2_pixels[7:3]) | (&s2_pixels[15:11]);
+  assign first_beat = s2_beat == 11'd0;
+
+  // Stage 2 changes only when a beat moves in, and folding the same beat in
+  // again changes nothing, so the flags need no valid. Beat 0 of a pair
+  // restarts its slot's flag, which also drops the flag of a flushed pair.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slot_saturated <= '0;
+    end else begin
+      slot_saturated[s2_slot] <= (slot_saturated[s2_slot] & ~first_beat) | beat_saturated;
+    end
+  end
+
   // pix_ready and advance come from the same partition readiness on the same edge
   ready_implies_advance: assert property (@(posedge clk) disable iff (!rst_n)
     !pix_ready || advance);
diff --git a/rtl/tde_pkg.sv b/rtl/tde_pkg.sv
index ed5536d..3760eab 100644
--- a/rtl/tde_pkg.sv
+++ b/rtl/tde_pkg.sv
@@ -47,7 +47,7 @@ package tde_pkg;
   localparam int DESC_WORDS = 49;
 
   // descriptor header
-  localparam logic [7:0] DESC_VERSION = 8'h01;
+  localparam logic [7:0] DESC_VERSION = 8'h02;
 
   // bank hash: bin {i, j} -> bank and word address
   function automatic logic bank_of(input logic [4:0] i, input logic [4:0] j);
diff --git a/rtl/tde_top.sv b/rtl/tde_top.sv
index f19775e..04ec33a 100644
--- a/rtl/tde_top.sv
+++ b/rtl/tde_top.sv
@@ -113,6 +113,7 @@ module tde_top
   logic                     desc_slot;
   logic [2:0]               desc_qoffset;
   logic [15:0]              desc_tag;
+  logic [1:0]               slot_saturated;
   logic                     pair_released;
   logic                     desc_busy;
 
@@ -233,7 +234,8 @@ module tde_top
     .s2_qoffset(qoffset),
     .desc_slot(desc_slot),
     .desc_qoffset(desc_qoffset),
-    .desc_tag(desc_tag)
+    .desc_tag(desc_tag),
+    .slot_saturated(slot_saturated)
   );
 
   // memory words of a beat are read on the edge that takes it and captured
@@ -480,6 +482,7 @@ module tde_top
     .ref_histogram(ref_histogram),
     .tag(desc_tag),
     .qoffset(desc_qoffset),
+    .slot_saturated(slot_saturated),
     .slot(desc_slot),
     .pair_released(pair_released),
     .feat_valid(feat_valid),
