diff --git a/rtl/blob_path.sv b/rtl/blob_path.sv
index 30e951e..80c0da6 100644
--- a/rtl/blob_path.sv
+++ b/rtl/blob_path.sv
@@ -103,6 +103,7 @@ module blob_path
   logic                        tracking_running;
   logic [7:0]                  tracking_lamps;
   logic [7:0]                  tracking_unmarked;
+  logic [4:0]                  tracking_replaced;
 
   // a frame that closes while the previous one is still tracked, or still
   // folding, is broken and sends its summary only
@@ -285,6 +286,7 @@ module blob_path
     .done           (tracking_done),
     .lamps          (tracking_lamps),
     .unmarked       (tracking_unmarked),
+    .replaced       (tracking_replaced),
     .record_request (track_request),
     .record_result  (track_result),
     .record_first   (track_first),
@@ -317,6 +319,7 @@ module blob_path
     .tracking_failed   (tracking_failed),
     .tracking_lamps    (tracking_lamps),
     .tracking_unmarked (tracking_unmarked),
+    .tracking_replaced (tracking_replaced),
     .bank              (tracked_bank),
     .live_mask         (live_mask),
     .read_request      (descriptor_read_request),
diff --git a/rtl/descriptor_output.sv b/rtl/descriptor_output.sv
index 0b59541..3acd59c 100644
--- a/rtl/descriptor_output.sv
+++ b/rtl/descriptor_output.sv
@@ -20,6 +20,7 @@ module descriptor_output
   input  logic                  tracking_failed,
   input  logic [7:0]            tracking_lamps,
   input  logic [7:0]            tracking_unmarked,
+  input  logic [4:0]            tracking_replaced,
   input  logic                  bank,
   input  logic [CAPACITY-1:0]   live_mask,
 
@@ -48,7 +49,7 @@ module descriptor_output
     logic [7:0]  dropped;
     logic        overflow;
     logic        broken;
-    logic [4:0]  reserved;
+    logic [4:0]  replaced;
   } summary_t;
 
   typedef struct packed {
@@ -156,6 +157,7 @@ module descriptor_output
     end else if (active_state == ACTIVE_TRACKING && tracking_done) begin
       finished.lamps = tracking_failed ? 8'd0 : tracking_lamps;
       finished.unmarked = tracking_failed ? 8'd0 : tracking_unmarked;
+      finished.replaced = tracking_failed ? 5'd0 : tracking_replaced;
       finished.broken = tracking_failed;
       finished.dropped = (active_drop_all || frame_closed) && !tracking_failed ? active.live : 8'd0;
       finish = tracking_failed || active_drop_all || frame_closed;
diff --git a/rtl/tracker.sv b/rtl/tracker.sv
index 1ccb629..6019741 100644
--- a/rtl/tracker.sv
+++ b/rtl/tracker.sv
@@ -17,6 +17,7 @@ module tracker
   output logic                         done,
   output logic [7:0]                   lamps,
   output logic [7:0]                   unmarked,
+  output logic [4:0]                   replaced,
 
   // blob records: reads, and results written over the area
   output logic                         record_request,
@@ -494,6 +495,7 @@ module tracker
         replace_level <= 3'(MISS_LIMIT - 1);
         level_present <= '0;
         lamps <= '0;
+        replaced <= '0;
         for (int entry = 0; entry < LAMP_BOXES; entry++) begin
           lamp_list[entry].valid <= 1'b0;
         end
@@ -526,6 +528,9 @@ module tracker
       NEW_PROBE_CHECK: begin
         if (track_old.misses == 7'(replace_level)) begin
           track_new[track_id] <= 1'b1;
+          if (replaced != '1) begin
+            replaced <= replaced + 1'b1;
+          end
         end
       end
       HISTORY_SELECT: begin
