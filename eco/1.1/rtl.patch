--- a/rtl/drs_link_scheduler.sv
+++ b/rtl/drs_link_scheduler.sv
@@ -97,28 +97,34 @@
     end
   end
 
-  // a lane event stays on the link of the previous event of its lane until that one has started to leave
-  logic [LANES-1:0]      previous_link;
-  logic [LANES-1:0][8:0] previous_start;
-  logic [LANES-1:0]      previous_waiting;
-  logic [LANES-1:0]      previous_started;
-  logic                  hold_active;
-  logic                  hold_link;
+  // round robin from the lane after the last one served
+  logic       candidate_found;
+  logic [1:0] candidate;
 
-  // started once the read pointer has passed the first entry of that frame
   always_comb begin
-    for (int j = 0; j < LANES; j++) begin
-      previous_started[j] = 9'(read_pointer_sampled[previous_link[j]] - previous_start[j] - 9'd1) < 9'd256;
+    candidate_found = 1'b0;
+    candidate = last_lane;
+    for (int offset = LANES; offset >= 1; offset--) begin
+      if (event_available[last_lane + 2'(offset)]) begin
+        candidate_found = 1'b1;
+        candidate = last_lane + 2'(offset);
+      end
     end
   end
 
+  // an event of the lane served last goes to the link of its frame, so that a lane's frames
+  // start in order where the credits tie. under a backlog the round robin never serves a lane
+  // twice in a row, so the credit alone chooses.
+  logic hold_active;
+  logic hold_link;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       hold_active <= 1'b0;
       hold_link <= 1'b0;
-    end else begin
-      hold_active <= previous_waiting[lane];
-      hold_link <= previous_link[lane];
+    end else if (state == SELECT && candidate_found) begin
+      hold_active <= candidate == last_lane;
+      hold_link <= link;
     end
   end
 
@@ -128,21 +134,6 @@
   assign chosen_link = hold_active ? hold_link : best_link;
   assign start = state == WAIT_CREDIT && tx_ok && credit_enough[chosen_link];
 
-  // round robin from the lane after the last one served
-  logic       candidate_found;
-  logic [1:0] candidate;
-
-  always_comb begin
-    candidate_found = 1'b0;
-    candidate = last_lane;
-    for (int offset = LANES; offset >= 1; offset--) begin
-      if (event_available[last_lane + 2'(offset)]) begin
-        candidate_found = 1'b1;
-        candidate = last_lane + 2'(offset);
-      end
-    end
-  end
-
   // event length from H1, counted in one cycle and rounded in the next
   logic [4:0] map_sum;
   logic [4:0] map_count;
@@ -233,7 +224,6 @@
       local_pointer <= '0;
       fb_write_pointer <= '0;
       frame_sent <= '0;
-      previous_waiting <= '0;
     end else begin
       frame_sent <= '0;
       for (int l = 0; l < LINKS; l++) begin
@@ -250,15 +240,6 @@
           end
         end
       end
-      for (int j = 0; j < LANES; j++) begin
-        if (!tx_ok) begin
-          previous_waiting[j] <= 1'b0;
-        end else if (state == PUBLISH && lane == 2'(j) && !dropped) begin
-          previous_waiting[j] <= 1'b1;
-        end else if (previous_started[j]) begin
-          previous_waiting[j] <= 1'b0;
-        end
-      end
     end
   end
 
@@ -292,8 +273,6 @@
       crc <= '0;
       link <= 1'b0;
       dropped <= 1'b0;
-      previous_link <= '0;
-      previous_start <= '0;
       release_valid <= '0;
     end else begin
       read_enable <= '0;
@@ -341,8 +320,6 @@
           if (start) begin
             link <= chosen_link;
             dropped <= 1'b0;
-            previous_link[lane] <= chosen_link;
-            previous_start[lane] <= local_pointer[chosen_link];
             crc <= crc_descriptor;
             entry <= 5'd1;
             crc_entry <= 1'b0;
