diff -ru a/rtl/stc_lane_ctrl.sv b/rtl/stc_lane_ctrl.sv
--- a/rtl/stc_lane_ctrl.sv
+++ b/rtl/stc_lane_ctrl.sv
@@ -6,9 +6,9 @@
   input  logic       rst_n,              // lane reset, already registered
 
   // CONFIGURATION BEAT
-  input  logic       cfg_valid,          // CFG beat waiting at the input FIFO head
+  input  logic       cfg_valid,          // CFG beat at the input FIFO head
   input  logic [1:0] cfg_kc,             // kc_minus_1 from spn_data[1:0]
-  output logic       cfg_ready,          // beat taken this cycle when valid
+  output logic       cfg_ready,          // always high: a beat never waits
 
   // FILL HANDSHAKE
   input  logic       fill_done,          // chunk in fill_buf has closed
@@ -35,11 +35,14 @@
   logic       pend_valid;
   logic [1:0] pend_kc;
   logic [3:0] pend_seq;           // first chunk it may apply to
-  logic       pend_open;          // its chunk has not started filling
+  logic       next_valid;         // second copy, bound to the chunk after the one filling
+  logic [1:0] next_kc;
 
   logic [3:0] cfg_seq;
   logic [3:0] pend_age;           // only the sign bit is read
   logic       pend_due;
+  logic       pend_apply;         // applied at this chunk close
+  logic       pend_hold;          // applies at the close of the chunk now filling
   logic       tile_start;
   logic [1:0] kc_use;
   logic       tile_end;
@@ -47,13 +50,15 @@
   // A beat taken while a chunk is open belongs after that chunk.
   assign cfg_seq = fill_seq + {3'd0, fill_busy | fill_done};
 
-  // A second beat ahead of the same chunk replaces the pending copy, because the chunk
-  // it waits for sits behind it in the input FIFO and could never close.
-  assign cfg_ready = !pend_valid || pend_open;
+  // A beat never waits at the buffer head, because the chunk that would free the
+  // pending copy can be queued behind it.
+  assign cfg_ready = 1'b1;
 
   assign pend_age = fill_seq - pend_seq;
   assign pend_due = pend_valid && !pend_age[3];
   assign tile_start = (tile_pos == 2'd0);
+  assign pend_apply = fill_done && tile_start && pend_due;
+  assign pend_hold = fill_busy && !fill_done && tile_start && pend_due;
   assign kc_use = (tile_start && pend_due) ? pend_kc : kc_active;
   assign tile_end = (tile_pos == kc_use);
 
@@ -67,7 +72,8 @@
       pend_valid <= 1'b0;
       pend_kc <= 2'd0;
       pend_seq <= 4'd0;
-      pend_open <= 1'b0;
+      next_valid <= 1'b0;
+      next_kc <= 2'd0;
       chunk_tile <= 2'b00;
       chunk_first <= 2'b00;
       chunk_last <= 2'b00;
@@ -80,9 +86,6 @@
         chunk_first[fill_buf] <= tile_start;
         chunk_last[fill_buf] <= tile_end;
         kc_active <= kc_use;
-        if (tile_start && pend_due) begin
-          pend_valid <= 1'b0;
-        end
         if (tile_end) begin
           tile_pos <= 2'd0;
           tile_bit <= !tile_bit;
@@ -98,16 +101,24 @@
         end
       end
 
+      // second copy moves up
+      if (pend_apply) begin
+        pend_valid <= next_valid;
+        pend_kc <= next_kc;
+        pend_seq <= fill_seq + 4'd1;
+        next_valid <= 1'b0;
+      end
+
       // configuration beat
-      // The copy stays open until its own chunk starts filling. A beat taken while
-      // the previous chunk is still closing belongs to the next one, so a second
-      // beat right behind it must still replace it rather than wait.
-      if (fill_busy && !fill_done && (fill_seq == pend_seq)) begin
-        pend_open <= 1'b0;
+      // While the pending copy waits for the close of the tile's first chunk, a new
+      // beat binds to the next chunk and goes to the second copy. Otherwise no tile
+      // can start between the two bindings, so the later beat replaces the copy.
+      if (cfg_valid && pend_hold) begin
+        next_valid <= 1'b1;
+        next_kc <= cfg_kc;
       end
-      if (cfg_valid && cfg_ready) begin
+      if (cfg_valid && !pend_hold) begin
         pend_valid <= 1'b1;
-        pend_open <= 1'b1;
         pend_kc <= cfg_kc;
         pend_seq <= cfg_seq;
       end
diff -ru a/rtl/stc_lane_in.sv b/rtl/stc_lane_in.sv
--- a/rtl/stc_lane_in.sv
+++ b/rtl/stc_lane_in.sv
@@ -18,8 +18,8 @@
   output logic         wgt_map,         // 1 for WMAP, 0 for WVAL
   output logic         wgt_last,
   output logic [255:0] wgt_data,
-  output logic         cfg_valid,       // CFG beat held at the buffer head
-  input  logic         cfg_ready,       // pending configuration copy is free
+  output logic         cfg_valid,       // CFG beat at the buffer head
+  input  logic         cfg_ready,       // always high: a beat never waits
   output logic [1:0]   cfg_kc           // kc_minus_1
 );
 
