--- a/rtl/fit_control.sv
+++ b/rtl/fit_control.sv
@@ -274,15 +274,24 @@
   assign owed = 2'(fit_live[0] || res_pend[0]) + 2'(b_wait || fit_live[1] || res_pend[1]);
   assign room = (owed == 2'd0) || (owed == 2'd1 && res_free >= 5'd5) || (res_free >= 5'd10);
 
+  // A start values taken under another start width or warm-start setting
+  // than the one now in force are prepared again, so that the whole pair
+  // runs under the configuration at its start.
+  logic a_stale;
+  logic a_valid;
+
+  assign a_stale = (prep_warm != cfg_warm_enable) || (prep_width != lim_width);
+  assign a_valid = a_ready && !a_stale;
+
   // A new pair never follows a running A slot, because the lanes still hold
   // that slot's last bins when the new start values would be broadcast.
-  assign change = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready && room;
+  assign change = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_valid && room;
 
   // Status bit 34: a pair start held back for result FIFO room, kept until
   // reset
   logic waited_hold;
 
-  assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready && !room;
+  assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_valid && !room;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -847,6 +856,9 @@
       if (release_now && !change)
         pair_released <= 1'b1;
 
+      if (a_ready && a_stale)
+        a_ready <= 1'b0;
+
       // ---------------------------------------------------------- decision
       red_start <= hold_valid;
       cmd_valid <= 1'b0;
