# ==============================================================================
# rtl.patch    RTL change of revision r133b
# ==============================================================================

diff -ruN a/rtl/bsf_core.sv b/rtl/bsf_core.sv
--- a/rtl/bsf_core.sv
+++ b/rtl/bsf_core.sv
@@ -83,6 +83,7 @@
   logic [10:0] cfg_profile_len;
   logic [15:0] st_results;
   logic [7:0]  st_dropped;
+  logic [7:0]  st_failed;
   logic        st_ready;
 
   config_ring u_ring (
@@ -102,6 +103,7 @@
     .cfg_profile_len  (cfg_profile_len),
     .st_results       (st_results),
     .st_dropped       (st_dropped),
+    .st_failed        (st_failed),
     .st_ready         (st_ready)
   );
 
@@ -248,6 +250,7 @@
     .res_word_last    (res_word_last),
     .res_free         (res_free),
     .st_results       (st_results),
+    .st_failed        (st_failed),
     .st_ready         (st_ready)
   );
 
diff -ruN a/rtl/config_ring.sv b/rtl/config_ring.sv
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -22,6 +22,7 @@
 
   input  logic [15:0] st_results,
   input  logic [7:0]  st_dropped,
+  input  logic [7:0]  st_failed,
   input  logic        st_ready
 );
 
@@ -34,7 +35,7 @@
 
   logic [47:0] shift;
   logic [41:0] config_image;
-  logic [24:0] status_image;
+  logic [32:0] status_image;
   logic        config_request;
   logic        config_ack;
   logic        config_pending;
@@ -45,7 +46,7 @@
     if (!rst_ring_n) begin
       shift <= 48'd0;
     end else if (ring_load) begin
-      shift <= {22'd0, status_image[24], config_pending, status_image[23:0]};
+      shift <= {14'd0, status_image[32:24], config_pending, status_image[23:0]};
     end else begin
       shift <= {shift[46:0], ring_din};
     end
@@ -132,7 +133,7 @@
   logic        status_ack;
   logic        snapshot_take;
   logic        snapshot_clk;
-  logic [24:0] snapshot;
+  logic [32:0] snapshot;
 
   // A new snapshot is taken as soon as the previous one is acknowledged
   assign snapshot_take = !(status_request ^ status_ack);
@@ -146,9 +147,9 @@
 
   always_ff @(posedge snapshot_clk or negedge rst_n) begin
     if (!rst_n) begin
-      snapshot <= 25'd0;
+      snapshot <= 33'd0;
     end else begin
-      snapshot <= {st_ready, st_dropped, st_results};
+      snapshot <= {st_failed, st_ready, st_dropped, st_results};
     end
   end
 
@@ -195,7 +196,7 @@
 
   always_ff @(posedge status_clk or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
-      status_image <= 25'd0;
+      status_image <= 33'd0;
     end else begin
       status_image <= snapshot;
     end
diff -ruN a/rtl/fit_control.sv b/rtl/fit_control.sv
--- a/rtl/fit_control.sv
+++ b/rtl/fit_control.sv
@@ -70,6 +70,7 @@
   input  logic [4:0]    res_free,
 
   output logic [15:0]   st_results,
+  output logic [7:0]    st_failed,
   output logic          st_ready
 );
 
@@ -165,6 +166,7 @@
   logic [1:0]          st_warm;
   logic [1:0]          st_clamp;
   logic [1:0]          st_sing;
+  logic [3:0]          st_passes  [2];
 
   // per slot parameters {c, w, p, o}, gated
   logic [63:0]         cand       [2];
@@ -444,7 +446,7 @@
       write_word |= best[slot][47:32] & {16{word_pick[slot][1]}};
       write_word |= best[slot][31:16] & {16{word_pick[slot][2]}};
       write_word |= best[slot][15:0] & {16{word_pick[slot][3]}};
-      write_word |= {8'h00, slot_status[slot]} & {16{word_pick[slot][4]}};
+      write_word |= {4'h0, st_passes[slot], slot_status[slot]} & {16{word_pick[slot][4]}};
     end
   end
 
@@ -716,6 +718,7 @@
       st_sing       <= '0;
       for (int slot = 0; slot < 2; slot++) begin
         pass_cnt[slot]  <= '0;
+        st_passes[slot] <= '0;
         fit_limit[slot] <= '0;
         fit_conv[slot]  <= '0;
         k_exp[slot]     <= '0;
@@ -752,6 +755,7 @@
       write_slot    <= 1'b0;
       res_next      <= 1'b0;
       st_results    <= '0;
+      st_failed     <= '0;
 
       in_lane       <= '0;
 
@@ -863,6 +867,7 @@
         end
         st_conv[dec_slot]  <= dec_conv;
         st_limit[dec_slot] <= dec_last;
+        st_passes[dec_slot] <= pass_cnt[dec_slot];
         if (dec_end) begin
           fit_live[dec_slot] <= 1'b0;
           res_pend[dec_slot] <= 1'b1;
@@ -976,6 +981,8 @@
           if (word_idx == 3'd4) begin
             res_word_last <= 1'b1;
             st_results    <= st_results + 16'd1;
+            if (write_failed && st_failed != 8'hff)
+              st_failed <= st_failed + 8'd1;
             write_state   <= WRITE_STATE;
           end
         end
