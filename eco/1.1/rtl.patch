--- a/rtl/drs_link_scheduler.sv
+++ b/rtl/drs_link_scheduler.sv
@@ -97,37 +97,6 @@
     end
   end
 
-  // a lane event stays on the link of the previous event of its lane until that one has started to leave
-  logic [LANES-1:0]      previous_link;
-  logic [LANES-1:0][8:0] previous_start;
-  logic [LANES-1:0]      previous_waiting;
-  logic [LANES-1:0]      previous_started;
-  logic                  hold_active;
-  logic                  hold_link;
-
-  // started once the read pointer has passed the first entry of that frame
-  always_comb begin
-    for (int j = 0; j < LANES; j++) begin
-      previous_started[j] = 9'(read_pointer_sampled[previous_link[j]] - previous_start[j] - 9'd1) < 9'd256;
-    end
-  end
-
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      hold_active <= 1'b0;
-      hold_link <= 1'b0;
-    end else begin
-      hold_active <= previous_waiting[lane];
-      hold_link <= previous_link[lane];
-    end
-  end
-
-  logic chosen_link;
-  logic start;
-
-  assign chosen_link = hold_active ? hold_link : best_link;
-  assign start = state == WAIT_CREDIT && tx_ok && credit_enough[chosen_link];
-
   // round robin from the lane after the last one served
   logic       candidate_found;
   logic [1:0] candidate;
@@ -143,6 +112,32 @@
     end
   end
 
+  // an event of the lane served last waits until that lane's frame has started to leave, and every
+  // event then goes to the link with the larger credit. a frame written by credit has at least as
+  // many entries ahead of it as the other link, so a later frame of its lane that follows another
+  // frame starts after it on either link. only a frame that follows its own lane's frame directly
+  // could start with it, on a tie and the other uplink's parity, and that one waits.
+  logic       hold_active;
+  logic [8:0] last_start;
+  logic       last_waiting;
+  logic       last_started;
+
+  assign last_started = 9'(read_pointer_sampled[link] - last_start - 9'd1) < 9'd256;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      hold_active <= 1'b0;
+    end else if (state == SELECT && candidate_found) begin
+      hold_active <= candidate == last_lane;
+    end
+  end
+
+  logic chosen_link;
+  logic start;
+
+  assign chosen_link = best_link;
+  assign start = state == WAIT_CREDIT && tx_ok && credit_enough[chosen_link] && !(hold_active && last_waiting);
+
   // event length from H1, counted in one cycle and rounded in the next
   logic [4:0] map_sum;
   logic [4:0] map_count;
@@ -233,7 +228,7 @@
       local_pointer <= '0;
       fb_write_pointer <= '0;
       frame_sent <= '0;
-      previous_waiting <= '0;
+      last_waiting <= 1'b0;
     end else begin
       frame_sent <= '0;
       for (int l = 0; l < LINKS; l++) begin
@@ -250,14 +245,12 @@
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
+      if (!tx_ok) begin
+        last_waiting <= 1'b0;
+      end else if (state == PUBLISH && !dropped) begin
+        last_waiting <= 1'b1;
+      end else if (last_started) begin
+        last_waiting <= 1'b0;
       end
     end
   end
@@ -292,8 +285,7 @@
       crc <= '0;
       link <= 1'b0;
       dropped <= 1'b0;
-      previous_link <= '0;
-      previous_start <= '0;
+      last_start <= '0;
       release_valid <= '0;
     end else begin
       read_enable <= '0;
@@ -341,8 +333,7 @@
           if (start) begin
             link <= chosen_link;
             dropped <= 1'b0;
-            previous_link[lane] <= chosen_link;
-            previous_start[lane] <= local_pointer[chosen_link];
+            last_start <= local_pointer[chosen_link];
             crc <= crc_descriptor;
             entry <= 5'd1;
             crc_entry <= 1'b0;
