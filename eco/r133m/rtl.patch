# ==============================================================================
# rtl.patch    RTL change of revision r133m
# ==============================================================================

diff -ruN a/rtl/bsf_core.sv b/rtl/bsf_core.sv
--- a/rtl/bsf_core.sv
+++ b/rtl/bsf_core.sv
@@ -84,6 +84,7 @@
   logic [15:0] st_results;
   logic [7:0]  st_dropped;
   logic [7:0]  st_failed;
+  logic        st_waited;
   logic        st_ready;
 
   config_ring u_ring (
@@ -104,6 +105,7 @@
     .st_results       (st_results),
     .st_dropped       (st_dropped),
     .st_failed        (st_failed),
+    .st_waited        (st_waited),
     .st_ready         (st_ready)
   );
 
@@ -251,6 +253,7 @@
     .res_free         (res_free),
     .st_results       (st_results),
     .st_failed        (st_failed),
+    .st_waited        (st_waited),
     .st_ready         (st_ready)
   );
 
diff -ruN a/rtl/config_ring.sv b/rtl/config_ring.sv
--- a/rtl/config_ring.sv
+++ b/rtl/config_ring.sv
@@ -23,6 +23,7 @@
   input  logic [15:0] st_results,
   input  logic [7:0]  st_dropped,
   input  logic [7:0]  st_failed,
+  input  logic        st_waited,
   input  logic        st_ready
 );
 
@@ -35,7 +36,7 @@
 
   logic [47:0] shift;
   logic [41:0] config_image;
-  logic [32:0] status_image;
+  logic [33:0] status_image;
   logic        config_request;
   logic        config_ack;
   logic        config_pending;
@@ -46,7 +47,7 @@
     if (!rst_ring_n) begin
       shift <= 48'd0;
     end else if (ring_load) begin
-      shift <= {14'd0, status_image[32:24], config_pending, status_image[23:0]};
+      shift <= {12'd0, 1'b1, status_image[33:24], config_pending, status_image[23:0]};
     end else begin
       shift <= {shift[46:0], ring_din};
     end
@@ -133,7 +134,7 @@
   logic        status_ack;
   logic        snapshot_take;
   logic        snapshot_clk;
-  logic [32:0] snapshot;
+  logic [33:0] snapshot;
 
   // A new snapshot is taken as soon as the previous one is acknowledged
   assign snapshot_take = !(status_request ^ status_ack);
@@ -147,9 +148,9 @@
 
   always_ff @(posedge snapshot_clk or negedge rst_n) begin
     if (!rst_n) begin
-      snapshot <= 33'd0;
+      snapshot <= 34'd0;
     end else begin
-      snapshot <= {st_failed, st_ready, st_dropped, st_results};
+      snapshot <= {st_waited, st_failed, st_ready, st_dropped, st_results};
     end
   end
 
@@ -196,7 +197,7 @@
 
   always_ff @(posedge status_clk or negedge rst_ring_n) begin
     if (!rst_ring_n) begin
-      status_image <= 33'd0;
+      status_image <= 34'd0;
     end else begin
       status_image <= snapshot;
     end
diff -ruN a/rtl/fit_control.sv b/rtl/fit_control.sv
--- a/rtl/fit_control.sv
+++ b/rtl/fit_control.sv
@@ -71,6 +71,7 @@
 
   output logic [15:0]   st_results,
   output logic [7:0]    st_failed,
+  output logic          st_waited,
   output logic          st_ready
 );
 
@@ -277,6 +278,20 @@
   // that slot's last bins when the new start values would be broadcast.
   assign change = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready && room;
 
+  // Status bit 34: a pair start held back for result FIFO room, kept until
+  // reset
+  logic waited_hold;
+
+  assign waited_hold = boundary && pair_idle && !prev_a_run && set_full[next_set] && a_ready && !room;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      st_waited <= 1'b0;
+    end else if (waited_hold) begin
+      st_waited <= 1'b1;
+    end
+  end
+
   assign next_kind = !slot_kind;
   assign next_more = next_kind ? more_b : more_a;
   assign run_slot  = boundary && !change && !pair_idle && next_more && cand_ready[next_kind];
