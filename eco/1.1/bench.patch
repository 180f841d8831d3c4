--- a/tb/kiruna_drs_tb.sv
+++ b/tb/kiruna_drs_tb.sv
@@ -208,7 +208,9 @@
   initial begin
     longint limit;
     wait (configured);
-    limit = watchdog_us > 0 ? watchdog_us : 1500;
+    limit = 1500;
+    if (test_name == "link_order" || test_name == "backlog") limit = 8000;
+    if (watchdog_us > 0) limit = watchdog_us;
     #(limit * 1000000);
     $display("ERROR at %s: watchdog after %0d us in phase %s", now_text(), limit, phase_name);
     $display("BENCH FAIL");
@@ -331,6 +333,7 @@
   int acc_group [ACCEPT_SLOTS];
   longint acc_pop_bx [ACCEPT_SLOTS];
   longint acc_wait_bx [ACCEPT_SLOTS];
+  longint acc_tx_edge [ACCEPT_SLOTS];
   int lane_queue [LANES][$];
   int queue_upper = 0;
   int lane_upper [LANES] = '{0, 0, 0, 0};
@@ -366,6 +369,7 @@
   // frames received, in the order they completed
   byte_queue_t done_bytes [LINKS][$];
   longint done_start [LINKS][$];
+  longint done_start_edge [LINKS][$];
 
   // pending checks that wait for the receive delay of their epoch
   typedef struct {
@@ -469,7 +473,9 @@
     for (int l = 0; l < LINKS; l++) begin
       done_bytes[l].delete();
       done_start[l].delete();
+      done_start_edge[l].delete();
     end
+    start_history_clear();
     current_epoch = -1;
     first_start_seen = 0;
     bx_current = -1;
@@ -501,6 +507,7 @@
     end
     a = accept_count++;
     acc_edge[a] = e;
+    acc_tx_edge[a] = tx_edge;
     acc_trigger[a] = trigger_counter;
     trigger_counter = (trigger_counter + 1) & 32'h00FF_FFFF;
     acc_timeline[a] = timeline;
@@ -931,6 +938,7 @@
   int rx_start_after = 3;
   int rx_keep = 16384;
   int lane_keep [LANES] = '{-1, -1, -1, -1};
+  int lane_row_bytes [LANES] = '{-1, -1, -1, -1};
   int rx_gap = 0;
   bit [11:0] rx_dead = 0;
   bit [95:0] rx_data_next;
@@ -946,6 +954,8 @@
       bit [7:0] value;
       bit good;
       value = byte_chance(seed, id, c, w, 2, lane_keep[c / 3] >= 0 ? lane_keep[c / 3] : rx_keep) ? byte_tag(seed, id, c, w) : 8'h00;
+      // byte b of a lane's row is kept when b is below the lane's count
+      if (lane_row_bytes[c / 3] >= 0) value = 2 * (c % 3) + w < lane_row_bytes[c / 3] ? byte_tag(seed, id, c, w) : 8'h00;
       good = !rx_dead[c] && !byte_chance(seed, id, c, w, 3, rx_gap);
       if (rx_first && w == 0 && c == live) good = 1;
       data[8 * c +: 8] = good ? value : ((byte_tag(seed, id, c, w) ^ 8'h5A) | 8'h80);
@@ -1010,6 +1020,71 @@
   logic core_pin_before = 1'b0;
   longint tx_release_mark = -1;
   longint both_idle = 0;
+  longint link_start_edge [LINKS] = '{0, 0};
+  bit link_idle_before [LINKS] = '{1, 1};
+
+  // the link of the first frame after both links were idle
+  bit idle_choice_pending [LINKS] = '{0, 0};
+  longint idle_choices = 0;
+
+  // start order of each lane's frames
+  int start_trigger [LANES][$];
+  longint start_edge [LANES][$];
+  longint start_pairs = 0;
+
+  // backlog record: bytes and frames of both links at each clk_tx edge
+  typedef struct {
+    int link;
+    int lane;
+    int accept;
+    int entries;
+    longint start;
+  } frame_record_t;
+  bit backlog_recording = 0;
+  longint record_first_edge = 0;
+  bit record_idle [LINKS][$];
+  bit record_start [LINKS][$];
+  int record_read [LINKS][$];
+  int record_entries [LINKS] = '{0, 0};
+  frame_record_t record_frames [$];
+
+  function automatic void start_history_clear();
+    for (int lane = 0; lane < LANES; lane++) begin
+      start_trigger[lane].delete();
+      start_edge[lane].delete();
+    end
+  endfunction
+
+  // A lane's frames must start in trigger order: each start byte leaves at a strictly later clk_tx edge
+  // than the start byte of the lane's frame with the next lower trigger number, so two starts of one
+  // lane at the same edge are out of order. Frames cut by a reset never complete and are not counted.
+  function automatic void check_start_order(int link, byte_queue_t bytes, longint started);
+    int lane;
+    int trigger;
+    lane = bytes[1][7:6];
+    trigger = int'({bytes[5], bytes[4], bytes[3]});
+    foreach (start_trigger[lane][i]) begin
+      if ((start_trigger[lane][i] < trigger && start_edge[lane][i] >= started)
+          || (start_trigger[lane][i] > trigger && start_edge[lane][i] <= started))
+        fail($sformatf("lane %0d frame of trigger %0d started on link %0d at clk_tx edge %0d, trigger %0d at edge %0d", lane,
+                       trigger, link, started, start_trigger[lane][i], start_edge[lane][i]));
+      start_pairs++;
+    end
+    start_trigger[lane].push_back(trigger);
+    start_edge[lane].push_back(started);
+    if (start_trigger[lane].size() > 8) begin
+      void'(start_trigger[lane].pop_front());
+      void'(start_edge[lane].pop_front());
+    end
+  endfunction
+
+  // Both frame buffers are empty after 64 idle bytes on each link, so the credits tie, and the frame that
+  // the scheduler wrote last has left, so no event waits for it. The first frame then goes to link 0,
+  // whichever lane it carries and whichever lane was served before.
+  function automatic void check_idle_choice(int link, int lane);
+    idle_choices++;
+    if (link != 0) fail($sformatf("first frame after both links were idle (lane %0d) went to link %0d", lane, link));
+  endfunction
 
   function automatic void mark_optional();
     for (int lane = 0; lane < LANES; lane++) for (int i = 0; i < lane_queue[lane].size(); i++) acc_optional[lane_queue[lane][i]] = 1;
@@ -1232,7 +1307,7 @@
     end
   endfunction
 
-  function automatic void process_frame(int link, byte_queue_t bytes, longint start_time);
+  function automatic void process_frame(int link, byte_queue_t bytes, longint start_time, longint start_edge);
     bit [7:0] descriptor;
     int lane;
     int count;
@@ -1280,6 +1355,15 @@
     if (acc_maybe_lost[a] && !acc_optional[a] && acc_lanes_lost[a] > 0)
       fail($sformatf("trigger %0d lost on some lanes only", acc_trigger[a]));
     check_event(a, lane, words, start_time);
+    if (backlog_recording) begin
+      frame_record_t record;
+      record.link = link;
+      record.lane = lane;
+      record.accept = a;
+      record.entries = 2 + 2 * count;
+      record.start = start_edge - record_first_edge;
+      record_frames.push_back(record);
+    end
     if (order_log_on) begin
       order_link.push_back(link);
       order_lane.push_back(lane);
@@ -1295,12 +1379,12 @@
         fail($sformatf("link %0d sent %02h between frames", link, value));
         return;
       end
-      if (link == 1 && both_idle >= 64 && link_state[0] == 0)
-        fail("first frame after both links were idle went to link 1");
+      idle_choice_pending[link] = both_idle >= 64 && link_state[1 - link] == 0;
       link_state[link] = 1;
       link_bytes[link].delete();
       link_bytes[link].push_back(value);
       link_start_time[link] = $time - core_period * 3 / 2;
+      link_start_edge[link] = tx_edge;
       frames_started[link]++;
       link_need[link] = 0;
       return;
@@ -1313,10 +1397,14 @@
         return;
       end
       link_need[link] = 4 + 4 * value[3:0];
+      if (idle_choice_pending[link] && link_start_edge[1 - link] != link_start_edge[link]) check_idle_choice(link, value[7:6]);
+      idle_choice_pending[link] = 0;
     end
     if (link_need[link] > 0 && link_bytes[link].size() == link_need[link]) begin
+      check_start_order(link, link_bytes[link], link_start_edge[link]);
       done_bytes[link].push_back(link_bytes[link]);
       done_start[link].push_back(link_start_time[link]);
+      done_start_edge[link].push_back(link_start_edge[link]);
       link_state[link] = 0;
     end
   endfunction
@@ -1332,9 +1420,10 @@
       end
       if (pick < 0) return;
       if (link_state[1 - pick] == 1 && link_start_time[1 - pick] < done_start[pick][0]) return;
-      process_frame(pick, done_bytes[pick][0], done_start[pick][0]);
+      process_frame(pick, done_bytes[pick][0], done_start[pick][0], done_start_edge[pick][0]);
       void'(done_bytes[pick].pop_front());
       void'(done_start[pick].pop_front());
+      void'(done_start_edge[pick].pop_front());
     end
   endfunction
 
@@ -1342,6 +1431,7 @@
     logic tx_pin;
     logic core_pin;
     bit idle;
+    bit edge_start [LINKS];
     tx_pin = rst_tx_n;
     core_pin = rst_core_n;
     if (tx_pin !== 1'b1) begin
@@ -1353,6 +1443,7 @@
     if (tx_pin_before === 1'b1 && tx_pin !== 1'b1) begin
       cut_until = tx_edge + 4;
       mark_optional();
+      idle_choice_pending = '{0, 0};
       if (core_served) begin
         model_tx_resets_low++;
         model_tx_resets_high++;
@@ -1362,13 +1453,21 @@
     end
     if (tx_pin_before !== 1'b1 && tx_pin === 1'b1) tx_release_mark = tx_edge + 6;
     if (tx_edge == tx_release_mark) mark_optional();
-    if (core_pin_before === 1'b1 && core_pin !== 1'b1) cut_until = tx_edge + 5;
+    if (core_pin_before === 1'b1 && core_pin !== 1'b1) begin
+      cut_until = tx_edge + 5;
+      idle_choice_pending = '{0, 0};
+      start_history_clear();
+    end
     tx_pin_before = tx_pin;
     core_pin_before = core_pin;
     idle = 1;
     for (int l = 0; l < LINKS; l++) begin
       logic [7:0] value;
+      bit entry;
+      bit start;
       value = up_data[8 * l +: 8];
+      link_idle_before[l] = 1;
+      edge_start[l] = 0;
       if (!tx_reset_applied) continue;
       if ($isunknown(value)) fail($sformatf("up_data link %0d unknown", l));
       if (tx_edge <= cut_until) begin
@@ -1381,7 +1480,22 @@
         continue;
       end
       if (value !== IDLE_BYTE || link_state[l] != 0) idle = 0;
+
+      // entries read, counted at the low byte of each, and idle bytes
+      start = link_state[l] == 0 && value === START_BYTE;
+      entry = link_state[l] == 0 ? start : link_bytes[l].size() % 2 == 0;
+      if (entry) record_entries[l]++;
       link_byte(l, value);
+      link_idle_before[l] = link_state[l] == 0 && value === IDLE_BYTE;
+      edge_start[l] = start;
+    end
+    if (backlog_recording) begin
+      if (record_idle[0].size() == 0) record_first_edge = tx_edge;
+      for (int l = 0; l < LINKS; l++) begin
+        record_idle[l].push_back(link_idle_before[l]);
+        record_start[l].push_back(edge_start[l]);
+        record_read[l].push_back(record_entries[l]);
+      end
     end
     both_idle = idle ? both_idle + 1 : 0;
     drain_frames();
@@ -2129,6 +2243,9 @@
     end
     $display("summary: %0d accepts, %0d frames, %0d payloads unchecked, %0d events with either flag allowed, %0d receive epochs",
              accept_count, frames_seen[0] + frames_seen[1], unchecked_payloads, ambiguous_flags, epoch_count);
+    $display("start order: %0d pairs of one lane's frames compared, %0d first frames after idle links checked",
+             start_pairs, idle_choices);
+    if (start_pairs == 0) fail("no two frames of one lane were compared for start order");
     predictor_report();
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
@@ -3304,7 +3421,6 @@
     int start_lane;
     int last_position [LINKS];
     int written [LINKS];
-    int held [LANES];
     int predicted;
     int index [LANES * 64];
     bit seen [LANES * 64];
@@ -3363,10 +3479,10 @@
       last_position[order_link[i]] = k;
     end
 
-    // byte credit with the read pointers held: the larger credit, link 0 on a tie, and a lane whose
-    // previous frame has not started to leave stays on its link, until a frame no longer fits
+    // byte credit with the read pointers held: the larger credit, link 0 on a tie, until a frame no longer
+    // fits. No event waits here. The uplink reset cleared the frame written last, and under the backlog
+    // the round robin never serves a lane twice in a row.
     written = '{0, 0};
-    held = '{-1, -1, -1, -1};
     predicted = 0;
     for (int k = 0; k < LANES * count; k++) begin
       int i;
@@ -3374,13 +3490,12 @@
       int entries;
       i = index[k];
       entries = 2 + 2 * order_words[i];
-      link = held[order_lane[i]] >= 0 ? held[order_lane[i]] : (written[1] < written[0] ? 1 : 0);
+      link = written[1] < written[0] ? 1 : 0;
       if (256 - written[link] < entries) break;
       if (order_link[i] != link)
         fail($sformatf("lane %0d event of trigger %0d went to link %0d with %0d and %0d entries written, expected link %0d",
                        order_lane[i], acc_trigger[order_accept[i]], order_link[i], written[0], written[1], link));
       written[link] += entries;
-      held[order_lane[i]] = link;
       predicted++;
     end
     $display("backlog: %0d lane events in round robin from lane %0d, the links of the first %0d predicted, %0d and %0d entries",
@@ -3388,6 +3503,415 @@
     if (predicted < 16) fail($sformatf("only %0d frames fitted before the frame buffers filled", predicted));
   endtask
 
+  // Probe of the wait, from idle links with lane 3 served last, as after the flagged accepts. clk_tx stops,
+  // so no frame starts to leave. Accept G reads two rows, and lane 1 keeps three words more than the others,
+  // so lanes 0 to 3 are served in turn onto links 0, 1 and 0, and lane 3 onto link 0 on the tie of 12
+  // entries. Accept P reads one row in which lane 3 keeps no byte and the others one, so lane 3 is served
+  // alone, directly after its own frame, and must wait. Once clk_tx runs, link 0 starts lane 3 of G at the
+  // edge at which link 1 has sent lane 1 of G. An event that did not wait would stand behind lane 1 on link 1
+  // and start at that same edge. One that waited is written after lane 3 of G started to leave, at least
+  // floor(N / 3) + 3 edges before its own start for N entries, and goes by credit to the empty link 1.
+  int wait_probes = 0;
+
+  task automatic wait_probe();
+    int first;
+    int found [2][LANES];
+    int expected_link;
+    int written [LINKS];
+    frame_record_t held;
+    frame_record_t waited;
+    longint gap;
+    longint latest;
+    bit [LINKS-1:0] possible;
+    wait_quiet();
+    while (!(both_idle > 40 && done_bytes[0].size() == 0 && done_bytes[1].size() == 0)) @(negedge clk_tx);
+    set_latency(20);
+    set_window(2);
+    lane_row_bytes = '{0, 6, 0, 0};
+    core_cycles(3 * 40);
+    foreach (record_idle[l]) begin
+      record_idle[l].delete();
+      record_start[l].delete();
+      record_read[l].delete();
+    end
+    record_frames.delete();
+    record_entries = '{0, 0};
+    @(negedge clk_tx);
+    tx_clock_on = 0;
+
+    first = accept_count;
+    accept_pulse();
+    core_cycles(3 * 50);
+    set_window(1);
+    lane_row_bytes = '{1, 1, 1, 0};
+    core_cycles(3 * 40);
+    accept_pulse();
+    core_cycles(300);
+    backlog_recording = 1;
+    @(negedge clk_core);
+    tx_clock_on = 1;
+    drain();
+    backlog_recording = 0;
+    lane_row_bytes = '{-1, -1, -1, -1};
+
+    // frames of both accepts
+    foreach (found[k, lane]) found[k][lane] = -1;
+    foreach (record_frames[i]) begin
+      int k;
+      k = record_frames[i].accept - first;
+      if (k >= 0 && k < 2) found[k][record_frames[i].lane] = i;
+    end
+    foreach (found[k, lane]) begin
+      if (found[k][lane] < 0) begin
+        fail($sformatf("wait probe: no lane %0d frame of its accept %0d", lane, k));
+        return;
+      end
+    end
+
+    // accept G with the read pointers held, by credit in round-robin order
+    written = '{0, 0};
+    for (int lane = 0; lane < LANES; lane++) begin
+      frame_record_t frame;
+      frame = record_frames[found[0][lane]];
+      expected_link = written[1] < written[0] ? 1 : 0;
+      if (frame.link != expected_link)
+        fail($sformatf("wait probe: lane %0d of trigger %0d went to link %0d with %0d and %0d entries written, expected link %0d",
+                       lane, acc_trigger[frame.accept], frame.link, written[0], written[1], expected_link));
+      written[frame.link] += frame.entries;
+    end
+    held = record_frames[found[0][3]];
+    waited = record_frames[found[1][3]];
+    if (held.link != 0 || written[0] - held.entries != written[1]) begin
+      fail($sformatf("wait probe: lane 3 of trigger %0d on link %0d with %0d and %0d entries written, not on the tie that the probe needs",
+                     acc_trigger[held.accept], held.link, written[0], written[1]));
+      return;
+    end
+
+    // the wait, then the choice by credit from the snapshots between the two frames
+    gap = waited.start - held.start;
+    latest = waited.start - (waited.entries / 3 + 3);
+    possible = 0;
+    for (longint q = held.start - 2; q <= latest + 1; q++) possible[int'(credit_at(1, written[1], q) > credit_at(0, written[0], q))] = 1;
+    $display("wait probe: lane 3 of trigger %0d on link %0d, %0d edges after lane 3 of trigger %0d on link %0d, links possible by credit %b",
+             acc_trigger[waited.accept], waited.link, gap, acc_trigger[held.accept], held.link, possible);
+    if (gap < waited.entries / 3 + 3)
+      fail($sformatf("wait probe: lane 3 frame of trigger %0d started %0d edges after its previous frame, so it was written before that frame started",
+                     acc_trigger[waited.accept], gap));
+    else if (!possible[waited.link])
+      fail($sformatf("wait probe: lane 3 frame of trigger %0d went to link %0d, against the credit after its previous frame started",
+                     acc_trigger[waited.accept], waited.link));
+    else if (possible == 2'b10) wait_probes++;
+    set_window(4);
+  endtask
+
+  // place of a frame in a strict round robin from first_lane, four places to an accept
+  function automatic longint round_robin_place(frame_record_t frame, int first_lane, int first_accept);
+    return LANES * (frame.accept - first_accept) + (frame.lane - first_lane + LANES) % LANES;
+  endfunction
+
+  // the order in which the scheduler served the frames, if a strict round robin from first_lane fits
+  // the order of each link's own frames
+  int record_order [$];
+  bit record_waiting [LINKS][$];
+
+  function automatic bit round_robin_order(int first_lane, int first_accept);
+    longint last [LINKS];
+    int by_place [longint];
+    last = '{-1, -1};
+    record_order.delete();
+    foreach (record_frames[i]) begin
+      longint place;
+      place = round_robin_place(record_frames[i], first_lane, first_accept);
+      if (place <= last[record_frames[i].link] || by_place.exists(place)) return 0;
+      last[record_frames[i].link] = place;
+      by_place[place] = i;
+    end
+    foreach (by_place[place]) record_order.push_back(by_place[place]);
+    return 1;
+  endfunction
+
+  // entries that a link had read once clk_tx edge q of the record was past
+  function automatic int entries_read(int link, longint q);
+    longint k;
+    k = q + 1;
+    if (k < 0 || record_read[link].size() == 0) return 0;
+    if (k >= record_read[link].size()) k = record_read[link].size() - 1;
+    return record_read[link][k];
+  endfunction
+
+  function automatic int credit_at(int link, int written, longint q);
+    return 256 - written + entries_read(link, q);
+  endfunction
+
+  // Link choice on running links. The scheduler writes one frame at a time in round-robin order, so the
+  // entries written to each link before an event are known from the frames at up_data, and the entries
+  // read from the low bytes sent. The choice uses both read pointers as sampled at one clk_core edge, placed
+  // here after a clk_tx edge q of the record, with one edge of slack either way for the crossing. Every event
+  // goes to the link with the larger credit (link 0 on a tie), and it starts at the first snapshot at which
+  // that link has room for the whole frame. Its wait starts N + 7 core cycles after the previous frame of
+  // N entries started, when the lane's event is already complete, and a frame leaves at least two clk_tx
+  // edges after its snapshot. An event of the lane served just before also waits until that frame has
+  // started to leave, and then leaves at least floor(N / 3) + 3 edges after it. A choice is accepted when
+  // any snapshot within these bounds gives it.
+  function automatic int running_choice(bit quiet, output int decided);
+    int written [LINKS];
+    longint low;
+    longint high;
+    int wrong;
+    int previous;
+    wrong = 0;
+    decided = 0;
+    written = '{0, 0};
+    low = 0;
+    high = record_frames[record_order[0]].start - 2;
+    previous = -1;
+    foreach (record_order[n]) begin
+      frame_record_t frame;
+      bit hold;
+      longint first_room;
+      longint from;
+      longint to;
+      longint match_low;
+      longint match_high;
+      bit matched;
+      bit [LINKS-1:0] possible;
+      frame = record_frames[record_order[n]];
+      hold = previous >= 0 && record_frames[previous].lane == frame.lane;
+      if (hold) begin
+        if (low < record_frames[previous].start - 1) low = record_frames[previous].start - 1;
+        if (frame.start - record_frames[previous].start < frame.entries / 3 + 3) begin
+          wrong++;
+          if (!quiet && wrong <= 5)
+            fail($sformatf("lane %0d event of trigger %0d started %0d edges after its lane's previous frame, before which it was written",
+                           frame.lane, acc_trigger[frame.accept], frame.start - record_frames[previous].start));
+        end
+      end
+
+      // first snapshot with room on the link of the larger credit
+      first_room = low - 1;
+      while (first_room <= frame.start) begin
+        int credit [LINKS];
+        for (int l = 0; l < LINKS; l++) credit[l] = credit_at(l, written[l], first_room);
+        if (credit[0] >= frame.entries || credit[1] >= frame.entries) break;
+        first_room++;
+      end
+
+      from = (low > first_room ? low : first_room) - 1;
+      to = (high > first_room ? high : first_room) + 1;
+      if (to > frame.start - 2) to = frame.start - 2;
+      possible = 0;
+      matched = 0;
+      match_low = from;
+      match_high = to;
+      for (longint q = from; q <= to; q++) begin
+        int link;
+        link = int'(credit_at(1, written[1], q) > credit_at(0, written[0], q));
+        possible[link] = 1;
+        if (link == frame.link) begin
+          if (!matched) match_low = q;
+          matched = 1;
+          match_high = q;
+        end
+      end
+      if ($countones(possible) == 1) decided++;
+      if (!matched) begin
+        wrong++;
+        if (!quiet && wrong <= 5)
+          fail($sformatf("lane %0d event of trigger %0d went to link %0d with %0d and %0d entries written, %0d and %0d read at clk_tx edge %0d, %s",
+                         frame.lane, acc_trigger[frame.accept], frame.link, written[0], written[1],
+                         entries_read(0, from), entries_read(1, from), from + record_first_edge,
+                         hold ? "after its own lane's frame started" : "by credit"));
+        match_low = from;
+        match_high = to;
+      end
+      written[frame.link] += frame.entries;
+      low = match_low + (frame.entries + 7) / 3 - 1;
+      high = match_high + (frame.entries + 9) / 3 + 1;
+      previous = record_order[n];
+    end
+    return wrong;
+  endfunction
+
+  // A link holds a whole frame that waits at edge k of the record when its next frame starts within four
+  // edges (the write pointer's crossing, the read and the output register), or when it sends frame bytes at
+  // k and no idle byte comes before its next start. Every edge at which a frame may have waited counts, so
+  // the idle figures below are bounds from above. Where the record ends first, the edge counts too.
+  function automatic void frame_waiting(int link);
+    longint next_start;
+    bit clean;
+    record_waiting[link].delete();
+    foreach (record_idle[link][k]) record_waiting[link].push_back(1'b0);
+    next_start = -1;
+    clean = 0;
+    for (int k = record_idle[link].size() - 1; k >= 0; k--) begin
+      record_waiting[link][k] = next_start < 0 || next_start - k <= 4 || (clean && !record_idle[link][k]);
+      if (record_start[link][k]) begin
+        next_start = k;
+        clean = 1;
+      end else if (record_idle[link][k]) begin
+        clean = 0;
+      end
+    end
+  endfunction
+
+  // Design review case 21. The rules allow one accept in any 3 BX and no other limit, THROTTLE_RTT is
+  // 4 BX, so R = 2, and the trigger answers the throttle 3 core cycles after it changes, inside that round
+  // trip. The rules alone would allow 13.36 MHz, far above the two links' bound.
+  localparam int BACKLOG_SETTLE = 100;
+  localparam int BACKLOG_WINDOW = 2000;
+  localparam bit [31:0] BACKLOG_RULES [4] = '{32'h80010003, 32'h00010001, 32'h00010001, 32'h00010001};
+  localparam int BACKLOG_RTT = 4;
+  localparam int BACKLOG_ANSWER = 3;
+
+  task automatic backlog_case();
+    bit report_only;
+    int first;
+    int stream;
+    int window_first;
+    int window_end;
+    int first_lane;
+    int fits;
+    int wrong;
+    int decided;
+    longint frame_bytes [LINKS];
+    longint frames_counted;
+    longint edge_low;
+    longint edge_high;
+    longint idle_bytes [LINKS];
+    longint idle_waiting [LINKS];
+    real window_us;
+    real rate;
+    real bound;
+    real bytes_per_accept;
+    real share;
+    real idle_pct [LINKS];
+    report_only = $test$plusargs("backlog_report");
+
+    set_phase("backlog of case 21");
+    set_latency(20);
+    set_window(4);
+    set_rules(BACKLOG_RULES[0], BACKLOG_RULES[1], BACKLOG_RULES[2], BACKLOG_RULES[3], BACKLOG_RTT);
+    $display("backlog: rules %08h %08h %08h %08h, THROTTLE_RTT %0d BX, R %0d, trigger answers the throttle after %0d core cycles",
+             BACKLOG_RULES[0], BACKLOG_RULES[1], BACKLOG_RULES[2], BACKLOG_RULES[3], BACKLOG_RTT, model_reserve,
+             BACKLOG_ANSWER);
+    wait_quiet();
+    drain();
+
+    // burst of 28 with lanes 0 and 1 keeping 16 bytes of 24, rows of the new pattern already written
+    lane_row_bytes = '{4, 4, 0, 0};
+    core_cycles(3 * 40);
+    foreach (record_idle[l]) begin
+      record_idle[l].delete();
+      record_start[l].delete();
+      record_read[l].delete();
+    end
+    record_frames.delete();
+    record_entries = '{0, 0};
+    backlog_recording = 1;
+    first = accept_count;
+    generator_start(MODE_MAX, QUEUE_DEPTH, 1, BACKLOG_ANSWER, 1);
+    generator_wait(5000);
+    if (accept_count - first != QUEUE_DEPTH) fail($sformatf("backlog burst took %0d accepts", accept_count - first));
+
+    // stream with lanes 0 and 2 heavy, from rows written after the change
+    lane_row_bytes = '{4, 0, 4, 0};
+    core_cycles(3 * (20 + 12));
+    stream = accept_count;
+    generator_start(MODE_MAX, BACKLOG_SETTLE + BACKLOG_WINDOW + 1, 1, BACKLOG_ANSWER, 1);
+    generator_wait(600000);
+    drain(800);
+    backlog_recording = 0;
+    lane_row_bytes = '{-1, -1, -1, -1};
+    window_first = stream + BACKLOG_SETTLE;
+    window_end = window_first + BACKLOG_WINDOW;
+    if (accept_count <= window_end) begin
+      fail($sformatf("backlog stream took %0d accepts", accept_count - stream));
+      return;
+    end
+
+    // rate and frame bytes of the accepts in the window
+    window_us = real'(acc_edge[window_end] - acc_edge[window_first]) * real'(core_period) * 1.0e-6;
+    rate = real'(BACKLOG_WINDOW) / window_us;
+    frame_bytes = '{0, 0};
+    frames_counted = 0;
+    foreach (record_frames[i]) begin
+      if (record_frames[i].accept >= window_first && record_frames[i].accept < window_end) begin
+        frame_bytes[record_frames[i].link] += 2 * record_frames[i].entries;
+        frames_counted++;
+      end
+    end
+    if (frames_counted != LANES * BACKLOG_WINDOW)
+      fail($sformatf("backlog window holds %0d frames, expected %0d", frames_counted, LANES * BACKLOG_WINDOW));
+    bytes_per_accept = real'(frame_bytes[0] + frame_bytes[1]) / real'(BACKLOG_WINDOW);
+    bound = 2.0 / (3.0 * real'(core_period) * 1.0e-6) / bytes_per_accept;
+    share = 100.0 * real'(frame_bytes[0] < frame_bytes[1] ? frame_bytes[0] : frame_bytes[1])
+            / real'(frame_bytes[0] + frame_bytes[1]);
+
+    // idle bytes of each link while the other may hold a whole frame that waits
+    edge_low = acc_tx_edge[window_first] - record_first_edge;
+    edge_high = acc_tx_edge[window_end] - record_first_edge;
+    for (int l = 0; l < LINKS; l++) frame_waiting(l);
+    for (int l = 0; l < LINKS; l++) begin
+      idle_bytes[l] = 0;
+      idle_waiting[l] = 0;
+      for (longint k = edge_low; k < edge_high; k++) begin
+        if (record_idle[l][k]) begin
+          idle_bytes[l]++;
+          if (record_waiting[1 - l][k]) idle_waiting[l]++;
+        end
+      end
+      idle_pct[l] = 100.0 * real'(idle_waiting[l]) / real'(edge_high - edge_low);
+    end
+    $display("backlog: window of %0d accepts from trigger %0d, %0.3f us, %0.2f frame bytes per accept, bound %0.4f MHz",
+             BACKLOG_WINDOW, acc_trigger[window_first], window_us, bytes_per_accept, bound);
+    $display("backlog: frame bytes %0d on link 0 and %0d on link 1, %0d bytes sent on each link in the window",
+             frame_bytes[0], frame_bytes[1], edge_high - edge_low);
+    $display("backlog: idle bytes %0d on link 0 (%0d while link 1 held a waiting frame), %0d on link 1 (%0d while link 0 did)",
+             idle_bytes[0], idle_waiting[0], idle_bytes[1], idle_waiting[1]);
+    $display("FIGURE backlog_accept_rate_mhz %0.3f", rate);
+    $display("FIGURE backlog_link_share_pct %0.1f", share);
+    $display("FIGURE backlog_idle_waiting_pct_link0 %0.2f", idle_pct[0]);
+    $display("FIGURE backlog_idle_waiting_pct_link1 %0.2f", idle_pct[1]);
+
+    // link choice over the whole record, from the idle links before the burst
+    fits = 0;
+    first_lane = -1;
+    wrong = -1;
+    decided = 0;
+    for (int lane = 0; lane < LANES; lane++) begin
+      int lane_wrong;
+      int lane_decided;
+      if (!round_robin_order(lane, first)) continue;
+      fits++;
+      lane_wrong = running_choice(1, lane_decided);
+      if (wrong < 0 || lane_wrong < wrong) begin
+        wrong = lane_wrong;
+        decided = lane_decided;
+        first_lane = lane;
+      end
+    end
+    if (fits == 0) begin
+      fail("backlog frames fit no strict round robin");
+    end else begin
+      $display("backlog: link choice on running links, %0d frames in round robin from lane %0d (%0d orders fit), %0d with one possible link, %0d against the rule",
+               record_frames.size(), first_lane, fits, decided, wrong);
+      if (wrong > 0 && !report_only) begin
+        void'(round_robin_order(first_lane, first));
+        void'(running_choice(0, decided));
+      end
+      if (decided < record_frames.size() / 2 && !report_only)
+        fail($sformatf("only %0d of %0d backlog frames had one possible link", decided, record_frames.size()));
+    end
+
+    if (!report_only) begin
+      if (rate < 0.99 * bound) fail($sformatf("backlog accept rate %0.4f MHz, below 99%% of the bound %0.4f MHz", rate, bound));
+      if (share < 48.0) fail($sformatf("smaller link carries %0.1f%% of the frame bytes", share));
+      for (int l = 0; l < LINKS; l++)
+        if (idle_pct[l] >= 1.0) fail($sformatf("link %0d idles %0.2f%% of its bytes while the other holds a waiting frame", l, idle_pct[l]));
+    end
+    check_counters();
+  endtask
+
   // round-robin order and link choice under unequal lane loads, and the first frame after an idle design
   task automatic test_link_order();
     longint delay;
@@ -3433,14 +3957,19 @@
         if (first_lane != 0)
           fail($sformatf("first frame of trigger %0d carried lane %0d, expected lane 0", acc_trigger[accept], first_lane));
       end
+      wait_probe();
+      set_latency(LATENCY_MAX);
     end
+    if (wait_probes != 2) fail($sformatf("%0d of 2 wait probes had link 1 as the only choice by credit", wait_probes));
+    if (idle_choices == 0) fail("no first frame after idle links was checked");
     set_latency(20);
     drain();
     foreach (flagged[i]) if (acc_flag[flagged[i]] != 1) fail($sformatf("trigger %0d was not flagged", acc_trigger[flagged[i]]));
     check_counters();
 
-    // the bench has room for twelve runs, so the stall test runs here as well
+    // the bench has room for twelve runs, so the stall test and the backlog of case 21 run here as well
     stall_phases();
+    backlog_case();
   endtask
 
   // all resets together, from a random start
@@ -3529,6 +4058,10 @@
       "all_resets": test_all_resets();
       "tx_stall": test_tx_stall();
       "link_order": test_link_order();
+      "backlog": begin
+        bring_up();
+        backlog_case();
+      end
       default: fail($sformatf("unknown test %s", test_name));
     endcase
   endtask
