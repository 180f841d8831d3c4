// The link scheduler and both uplinks, unchanged, with free derandomizer inputs. Two properties:
// a lane's frames start in the order in which the scheduler takes their events, and an event taken
// directly after a frame of its own lane starts only once the first entry of that frame has been
// read. A start is the clk_tx edge at which an uplink reads the first entry of a frame, so a start
// byte leaves one clk_tx cycle later on either link. Two starts of one lane at the same edge are out
// of order.
//
// Assumptions:
// - clk_tx rises with every third clk_core edge. It may skip any of these edges (a stopped clock)
//   and rise again at a later one. clk_core runs.
// - the pointers cross on ordinary flip-flops, as in the chip: the scheduler samples each read
//   pointer and tx_running at every core edge, each uplink samples its write pointer and
//   core_running at every tx edge.
// - nothing keeps the credits apart, because the derandomizer data choose every event length.
// - both domains start in reset. After that either reset pin may fall at any time, alone or with
//   the other, and then stays low for at least 8 clk_tx edges, the specification's minimum. Both
//   resets pass through the reset synchronizers. A pair of frames is not checked once a reset of
//   either domain, or a loss of tx_running seen by the scheduler, comes after the first of them
//   starts, because that drops the frames still waiting.
// - the derandomizer side changes only at core edges, shows no event during the core reset, and
//   an event that it shows stays shown until the scheduler releases it. Nothing ties one lane's
//   events to another's.
// - the frame buffer keeps no data (drs_fb_sram is replaced), and the scheduler's data word, CRC,
//   derandomizer address and frame-buffer data and address are cut free in the script.
//
// The invariants are proved in three steps, so that each induction stays small. The rule task
// proves the rule with the reset, pointer and scheduler invariants. The links task assumes those
// and proves the link invariants (sampled uplink state, and the larger credit never more than one
// read behind). The order task assumes both sets and proves the invariants of the tagged frames and
// then the start order, one per run (ORDER_STEP).
module order_proof
  import drs_pkg::*;
(
  input logic                   clk_core,
  input logic                   tx_clock_running,
  input logic                   rst_core_pin_n,
  input logic                   rst_tx_pin_n,
  input logic [LANES-1:0]       event_available,
  input logic [LANES-1:0][7:0]  read_base,
  input logic [LANES-1:0][31:0] read_data,
  input logic                   pick
);

`ifdef ASSUME_INVARIANTS
`define INVARIANT assume
`else
`define INVARIANT assert
`endif

  // clk_tx from clk_core through a clock gate, which the proof script turns into enables
  logic [1:0] tx_count;
  logic       tx_edge;
  logic       tx_gate;
  logic       clk_tx;
  logic       first_cycle = 1'b1;

  always_ff @(posedge clk_core) begin
    tx_count <= tx_count == 2'd2 ? 2'd0 : tx_count + 2'd1;
    first_cycle <= 1'b0;
  end

  assign tx_edge = tx_count == 2'd2 && tx_clock_running;

  always_latch begin
    if (!clk_core) begin
      tx_gate = tx_edge;
    end
  end

  assign clk_tx = clk_core & tx_gate;

  always_comb begin
    assume (tx_count <= 2'd2);
  end

  // domain resets
  logic core_reset_n;
  logic tx_reset_n;

  drs_reset_sync u_reset_sync_core (
    .clk(clk_core),
    .rst_pin_n(rst_core_pin_n),
    .test_mode(1'b0),
    .rst_n(core_reset_n)
  );

  drs_reset_sync u_reset_sync_tx (
    .clk(clk_tx),
    .rst_pin_n(rst_tx_pin_n),
    .test_mode(1'b0),
    .rst_n(tx_reset_n)
  );

  always_comb begin
    if (first_cycle) begin
      assume (!u_reset_sync_core.stage_1 && !u_reset_sync_core.stage_2);
      assume (!u_reset_sync_tx.stage_1 && !u_reset_sync_tx.stage_2);
    end
  end

  // core_running as the configuration registers make it
  logic core_running;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // scheduler and uplinks
  logic [LANES-1:0]       dr_read_enable;
  logic [LANES-1:0][7:0]  dr_read_address;
  logic [LANES-1:0]       release_valid;
  logic [LANES-1:0][3:0]  release_words;
  logic [LINKS-1:0]       fb_write_enable;
  logic [LINKS-1:0][7:0]  fb_write_address;
  logic [LINKS-1:0][15:0] fb_write_data;
  logic [LINKS-1:0][8:0]  fb_write_pointer;
  logic [LINKS-1:0][8:0]  fb_read_pointer;
  logic [LINKS-1:0]       tx_running;
  logic [LINKS-1:0]       frame_sent;
  logic                   tx_reset_seen;
  logic [LINKS-1:0][7:0]  up_data;

  drs_link_scheduler u_scheduler (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .event_available(event_available),
    .read_base(read_base),
    .read_enable(dr_read_enable),
    .read_address(dr_read_address),
    .read_data(read_data),
    .release_valid(release_valid),
    .release_words(release_words),
    .fb_write_enable(fb_write_enable),
    .fb_write_address(fb_write_address),
    .fb_write_data(fb_write_data),
    .fb_write_pointer(fb_write_pointer),
    .fb_read_pointer(fb_read_pointer),
    .tx_running(tx_running),
    .frame_sent(frame_sent),
    .tx_reset_seen(tx_reset_seen)
  );

  drs_uplink_tx u_uplink_0 (
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .rst_tx_n(tx_reset_n),
    .fb_write_enable(fb_write_enable[0]),
    .fb_write_address(fb_write_address[0]),
    .fb_write_data(fb_write_data[0]),
    .write_pointer(fb_write_pointer[0]),
    .core_running(core_running),
    .read_pointer(fb_read_pointer[0]),
    .tx_running(tx_running[0]),
    .up_data(up_data[0])
  );

  drs_uplink_tx u_uplink_1 (
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .rst_tx_n(tx_reset_n),
    .fb_write_enable(fb_write_enable[1]),
    .fb_write_address(fb_write_address[1]),
    .fb_write_data(fb_write_data[1]),
    .write_pointer(fb_write_pointer[1]),
    .core_running(core_running),
    .read_pointer(fb_read_pointer[1]),
    .tx_running(tx_running[1]),
    .up_data(up_data[1])
  );

  // minimum reset length: a reset pin that falls stays low for 8 clk_tx edges
  logic       core_pin_was_low;
  logic       tx_pin_was_low;
  logic [3:0] core_reset_edges;
  logic [3:0] tx_reset_edges;

  always_ff @(posedge clk_core) begin
    core_pin_was_low <= !rst_core_pin_n;
    tx_pin_was_low <= !rst_tx_pin_n;
    if (rst_core_pin_n) begin
      core_reset_edges <= '0;
    end else if (tx_edge && core_reset_edges != 4'd15) begin
      core_reset_edges <= core_reset_edges + 4'd1;
    end
    if (rst_tx_pin_n) begin
      tx_reset_edges <= '0;
    end else if (tx_edge && tx_reset_edges != 4'd15) begin
      tx_reset_edges <= tx_reset_edges + 4'd1;
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_core_pin_n && !rst_tx_pin_n);
      assume (core_reset_edges == '0 && tx_reset_edges == '0);
    end
    if (core_pin_was_low && core_reset_edges < 4'd8) begin
      assume (!rst_core_pin_n);
    end
    if (tx_pin_was_low && tx_reset_edges < 4'd8) begin
      assume (!rst_tx_pin_n);
    end
  end

  // derandomizer side
  logic [LANES-1:0] sampled_available;
  logic [LANES-1:0] sampled_release;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sampled_available <= '0;
      sampled_release <= '0;
    end else begin
      sampled_available <= event_available;
      sampled_release <= release_valid;
    end
  end

  always_comb begin
    if (!core_reset_n) begin
      assume (event_available == '0);
    end
    for (int j = 0; j < LANES; j++) begin
      if (core_reset_n && sampled_available[j] && !sampled_release[j]) begin
        assume (event_available[j]);
      end
    end
  end

  // uplink state by link
  logic [LINKS-1:0]      uplink_read;
  logic [LINKS-1:0][8:0] uplink_pointer;

  assign uplink_read = {u_uplink_1.read_enable, u_uplink_0.read_enable};
  assign uplink_pointer = fb_read_pointer;

  // tagged pair: a frame of the tagged lane, picked freely, and the next frame of that lane.
  // tagged_lane has no reset and holds its first value.
  logic [1:0] tagged_lane;

  always_ff @(posedge clk_core) begin
    tagged_lane <= tagged_lane;
  end

  logic       ghost_clear;

  assign ghost_clear = !core_reset_n || !tx_reset_n || !u_scheduler.tx_ok;

  logic       first_armed;
  logic       first_link;
  logic [8:0] first_position;
  logic       first_started;
  logic       second_armed;
  logic       second_link;
  logic [8:0] second_position;
  logic       second_started;
  logic       first_read;
  logic       second_read;

  assign first_read = first_armed && uplink_read[first_link] && uplink_pointer[first_link] == first_position;
  assign second_read = second_armed && uplink_read[second_link] && uplink_pointer[second_link] == second_position;

  // set when a frame of another lane starts after the first tagged frame
  logic       between;

  always_ff @(posedge clk_core) begin
    if (first_cycle || ghost_clear || !first_armed) begin
      between <= 1'b0;
    end else if (u_scheduler.start && u_scheduler.lane != tagged_lane) begin
      between <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (first_cycle || ghost_clear) begin
      first_armed <= 1'b0;
      first_link <= 1'b0;
      first_position <= '0;
      first_started <= 1'b0;
      second_armed <= 1'b0;
      second_link <= 1'b0;
      second_position <= '0;
      second_started <= 1'b0;
    end else begin
      if (u_scheduler.start) begin
        if (!first_armed) begin
          if (u_scheduler.lane == tagged_lane && pick) begin
            first_armed <= 1'b1;
            first_link <= u_scheduler.chosen_link;
            first_position <= u_scheduler.local_pointer[u_scheduler.chosen_link];
          end
        end else if (!second_armed && u_scheduler.lane == tagged_lane) begin
          second_armed <= 1'b1;
          second_link <= u_scheduler.chosen_link;
          second_position <= u_scheduler.local_pointer[u_scheduler.chosen_link];
        end
      end
      if (tx_edge && first_read) begin
        first_started <= 1'b1;
      end
      if (tx_edge && second_read) begin
        second_started <= 1'b1;
      end
    end
  end

`ifndef ORDER_STEP
`define ORDER_STEP -1
`endif
  // ORDER_STEP n checks the order invariant n alone, assumes those before it, and assumes those after
  // it one cycle late, so that every split run rests only on what the others prove at earlier cycles
  localparam int ORDER_STEP = `ORDER_STEP;
  localparam int ORDER_LAST = 17;

  // start order: the next frame's first entry is read at a later tx edge than the first frame's
`ifdef CHECK_ORDER
  always_comb begin
    if (!first_cycle && !ghost_clear && second_read && !second_started) begin
      if (ORDER_STEP < 0 || ORDER_STEP == ORDER_LAST) begin
        assert (first_started);
      end
    end
  end
`endif

  // the rule: an event taken directly after a frame of its own lane starts only once the first
  // entry of that frame has been read by its uplink
  logic       last_valid;
  logic [1:0] last_lane;
  logic       last_link;
  logic [8:0] last_position;
  logic       last_read;
  logic       last_started;

  assign last_read = last_valid && uplink_read[last_link] && uplink_pointer[last_link] == last_position;

  always_ff @(posedge clk_core) begin
    if (first_cycle || ghost_clear) begin
      last_valid <= 1'b0;
      last_lane <= '0;
      last_link <= 1'b0;
      last_position <= '0;
      last_started <= 1'b0;
    end else if (u_scheduler.start) begin
      last_valid <= 1'b1;
      last_lane <= u_scheduler.lane;
      last_link <= u_scheduler.chosen_link;
      last_position <= u_scheduler.local_pointer[u_scheduler.chosen_link];
      last_started <= 1'b0;
    end else if (tx_edge && last_read) begin
      last_started <= 1'b1;
    end
  end

`ifdef CHECK_RULE
  always_comb begin
    if (!first_cycle && !ghost_clear && u_scheduler.start && last_valid && u_scheduler.lane == last_lane) begin
      `INVARIANT (last_started);
    end
  end
`endif

  // pointers by link, and invariants that make the properties inductive
  logic [LINKS-1:0][8:0] written;
  logic [LINKS-1:0][8:0] published;
  logic [LINKS-1:0][8:0] write_seen;
  logic [LINKS-1:0][8:0] read;
  logic [LINKS-1:0][8:0] read_seen;
  logic                  up;

  assign written = u_scheduler.local_pointer;
  assign published = fb_write_pointer;
  assign write_seen = {u_uplink_1.write_pointer_sampled, u_uplink_0.write_pointer_sampled};
  assign read = fb_read_pointer;
  assign read_seen = u_scheduler.read_pointer_sampled;
  assign up = !first_cycle && !ghost_clear;

`ifdef CHECK_INVARIANTS
  logic [LINKS-1:0] core_seen;
  logic [LINKS-1:0] data_ready;

  assign core_seen = {u_uplink_1.core_running_sampled, u_uplink_0.core_running_sampled};
  assign data_ready = {u_uplink_1.data_ready, u_uplink_0.data_ready};

  always_comb begin
    if (!first_cycle) begin
      `INVARIANT (tx_running[0] == tx_running[1]);
      `INVARIANT (core_reset_edges == '0 || core_pin_was_low);
      `INVARIANT (tx_reset_edges == '0 || tx_pin_was_low);
      if (!rst_core_pin_n && core_pin_was_low) begin
        `INVARIANT (!u_reset_sync_core.stage_1);
      end
      if (!rst_core_pin_n && core_reset_edges >= 4'd2) begin
        `INVARIANT (!core_reset_n && !core_running);
      end
      if (!rst_tx_pin_n && tx_reset_edges >= 4'd1) begin
        `INVARIANT (!u_reset_sync_tx.stage_1);
      end
      `INVARIANT (u_reset_sync_core.stage_1 == !core_pin_was_low);
      if (!u_reset_sync_tx.stage_1 && tx_reset_n) begin
        `INVARIANT (!rst_tx_pin_n && tx_reset_edges == 4'd1);
      end
      for (int l = 0; l < LINKS; l++) begin
        if (!rst_core_pin_n && core_reset_edges >= 4'd2) begin
          `INVARIANT (!core_seen[l] && write_seen[l] == '0);
        end
        if ((!rst_core_pin_n && core_reset_edges >= 4'd3) || (u_reset_sync_core.stage_1 && !core_reset_n)
            || (core_reset_n && !core_running)) begin
          `INVARIANT (!core_seen[l] && write_seen[l] == '0 && read[l] == '0 && !data_ready[l]);
        end
        if (!tx_running[l]) begin
          `INVARIANT (!core_seen[l] && write_seen[l] == '0 && read[l] == '0 && !data_ready[l]);
        end
        if (core_reset_n && !core_seen[l]) begin
          `INVARIANT (read[l] == '0 && !data_ready[l]);
        end
        if ((!rst_tx_pin_n && tx_reset_edges >= 4'd2) || (u_reset_sync_tx.stage_1 && !tx_reset_n)) begin
          `INVARIANT (!tx_reset_n);
        end
        if ((!rst_tx_pin_n && tx_reset_edges >= 4'd3) || (u_reset_sync_tx.stage_1 && !tx_reset_n)
            || (tx_reset_n && !tx_running[l]) || (tx_running[l] && !u_scheduler.tx_running_sampled[l])) begin
          `INVARIANT (written[l] == '0 && published[l] == '0);
        end
        if ((!rst_tx_pin_n && tx_reset_edges >= 4'd3) || (u_reset_sync_tx.stage_1 && !tx_reset_n)
            || (tx_reset_n && !tx_running[l])) begin
          `INVARIANT (!u_scheduler.tx_running_sampled[l]);
        end
      end
    end

    if (!first_cycle && core_reset_n) begin
      `INVARIANT (u_scheduler.state <= 4'd8);
      if (u_scheduler.state != 4'd0) begin
        `INVARIANT (u_scheduler.lane == u_scheduler.last_lane);
      end
      if (u_scheduler.state >= 4'd5) begin
        `INVARIANT (u_scheduler.words >= 4'd2 && u_scheduler.words <= 4'd8);
      end
      if (u_scheduler.state == 4'd7) begin
        `INVARIANT (u_scheduler.entry >= 5'd1 && u_scheduler.entry < u_scheduler.frame_entries);
        `INVARIANT (u_scheduler.crc_entry == (u_scheduler.entry == u_scheduler.frame_entries - 5'd1));
      end
    end

    if (up) begin
      if (u_scheduler.state == 4'd7 && !u_scheduler.dropped) begin
        `INVARIANT (5'(written[u_scheduler.link] - published[u_scheduler.link]) == u_scheduler.entry);
        `INVARIANT (9'(written[u_scheduler.link] - published[u_scheduler.link]) < 9'd18);
      end
      if (u_scheduler.state == 4'd8 && !u_scheduler.dropped) begin
        `INVARIANT (9'(written[u_scheduler.link] - published[u_scheduler.link]) == 9'(u_scheduler.frame_entries));
      end
      if ((u_scheduler.state == 4'd7 || u_scheduler.state == 4'd8) && !u_scheduler.dropped) begin
        `INVARIANT (10'(9'(published[u_scheduler.link] - read[u_scheduler.link])) + 10'(u_scheduler.frame_entries) <= 10'd256);
      end
      for (int l = 0; l < LINKS; l++) begin
        if (u_scheduler.state <= 4'd6) begin
          `INVARIANT (10'(u_scheduler.credit[l]) + 10'(9'(written[l] - read[l])) <= 10'd256);
        end
        if (u_scheduler.state == 4'd6 && u_scheduler.credit_enough[l]) begin
          `INVARIANT (10'(9'(written[l] - read[l])) + 10'(u_scheduler.frame_entries) <= 10'd256);
        end
      end
      for (int l = 0; l < LINKS; l++) begin
        `INVARIANT (9'(written[l] - read[l]) <= 9'd256);
        `INVARIANT (9'(written[l] - read_seen[l]) <= 9'd256);
        `INVARIANT (9'(written[l] - published[l]) <= 9'd18);
        `INVARIANT (9'(published[l] - read[l]) <= 9'(written[l] - read[l]));
        `INVARIANT (9'(write_seen[l] - read[l]) <= 9'(published[l] - read[l]));
        `INVARIANT (9'(read[l] - read_seen[l]) <= 9'd1);
        if (!((u_scheduler.state == 4'd7 || u_scheduler.state == 4'd8) && u_scheduler.link == 1'(l) && !u_scheduler.dropped)) begin
          `INVARIANT (written[l] == published[l]);
        end
      end
    end

    if (up && last_valid) begin
      `INVARIANT (u_scheduler.link == last_link);
      `INVARIANT (u_scheduler.last_start == last_position);
      if (u_scheduler.state == 4'd7 || u_scheduler.state == 4'd8) begin
        `INVARIANT (u_scheduler.lane == last_lane);
        `INVARIANT (!u_scheduler.dropped);
      end else if (u_scheduler.state == 4'd0) begin
        `INVARIANT (u_scheduler.last_lane == last_lane);
      end else begin
        `INVARIANT (u_scheduler.hold_active == (u_scheduler.lane == last_lane));
      end
      if (!last_started) begin
        `INVARIANT (9'(last_position - read[last_link]) <= 9'd250);
        `INVARIANT (9'(last_position - read_seen[last_link]) <= 9'd251);
        if (u_scheduler.state != 4'd7 && u_scheduler.state != 4'd8) begin
          `INVARIANT (u_scheduler.last_waiting);
        end
      end
    end
  end

  // entries still to leave, counted in clk_tx edges: an uplink with entries to send reads one entry
  // every second edge, so entry x of link l is read after 2 * (x - read) + data_ready edges
  function automatic logic [10:0] edges_to(input logic [8:0] position, input logic [8:0] pointer,
                                           input logic ready);
    edges_to = {1'b0, 9'(position - pointer), 1'b0} + 11'(ready);
  endfunction

  logic best;

  assign best = u_scheduler.best_link;

  // the link invariants are proved in the links task, on the invariants above, and assumed in the
  // order task
`ifdef CHECK_LINKS
`ifdef ASSUME_LINK_INVARIANTS
`define LINK_INVARIANT assume
`else
`define LINK_INVARIANT assert
`endif

  always_comb begin
    if (!first_cycle && core_reset_n) begin
      `LINK_INVARIANT (u_scheduler.tx_running_sampled[0] == u_scheduler.tx_running_sampled[1]);
      for (int l = 0; l < LINKS; l++) begin
        if (!u_scheduler.tx_running_sampled[l]) begin
          `LINK_INVARIANT (read[l] == '0 && !data_ready[l] && write_seen[l] == '0);
        end
      end
    end

    if (up) begin
      `LINK_INVARIANT (core_seen[0] == core_seen[1]);
      for (int l = 0; l < LINKS; l++) begin
        if (read[l] != read_seen[l]) begin
          `LINK_INVARIANT (tx_count == 2'd0 && data_ready[l]);
        end
      end

      // the larger credit is never more than one read behind
      if (u_scheduler.state >= 4'd2 && u_scheduler.state <= 4'd6) begin
        `LINK_INVARIANT (edges_to(written[!best], read[!best], data_ready[!best]) + 11'd2
                         >= edges_to(written[best], read[best], data_ready[best]));
      end
    end
  end
`endif

`ifdef CHECK_ORDER
  logic [LINKS-1:0][8:0] final_written;
  logic [10:0]           first_edges;
  logic [10:0]           other_edges;
  logic [10:0]           second_edges;
  logic                  other_link;
  logic                  ahead_seen;
  logic                  first_seen;

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      if ((u_scheduler.state == 4'd7 || u_scheduler.state == 4'd8) && u_scheduler.link == 1'(l) && !u_scheduler.dropped) begin
        final_written[l] = published[l] + 9'(u_scheduler.frame_entries);
      end else begin
        final_written[l] = written[l];
      end
    end
  end

  assign other_link = !first_link;
  assign first_edges = edges_to(first_position, read[first_link], data_ready[first_link]);
  assign other_edges = edges_to(final_written[other_link], read[other_link], data_ready[other_link]);
  assign second_edges = edges_to(second_position, read[second_link], data_ready[second_link]);
  assign ahead_seen = 9'(write_seen[first_link] - read[first_link]) >= 9'(first_position - read[first_link]);
  assign first_seen = 9'(write_seen[first_link] - read[first_link]) > 9'(first_position - read[first_link]);

`define ORDER_INVARIANT(n, condition) \
  if (ORDER_STEP < 0 || ORDER_STEP == n) assert (condition); \
  else if (n < ORDER_STEP) assume (condition); \
  else held[n] = condition

  logic [ORDER_LAST-1:0] held;
  logic [ORDER_LAST-1:0] held_before;

  always_ff @(posedge clk_core) begin
    held_before <= held;
  end

  always_comb begin
    if (!first_cycle) begin
      assume (&held_before);
    end
  end

  always_comb begin
    held = '1;
    if (!first_cycle) begin
      `ORDER_INVARIANT(0, !second_armed || first_armed);
      `ORDER_INVARIANT(1, !between || first_armed);
      `ORDER_INVARIANT(2, !second_started || second_armed);
      `ORDER_INVARIANT(3, !first_started || first_armed);
    end

    if (up) begin
      if (first_armed && !first_started) begin
        `ORDER_INVARIANT(4, 9'(first_position - read[first_link]) <= 9'd250);
        `ORDER_INVARIANT(5, !second_armed || between);
        if (!second_armed && !between) begin
          `ORDER_INVARIANT(6, last_valid && last_lane == tagged_lane && last_link == first_link);
          `ORDER_INVARIANT(7, last_position == first_position && !last_started);
        end
        if (!between && (u_scheduler.state == 4'd7 || u_scheduler.state == 4'd8)) begin
          `ORDER_INVARIANT(8, published[first_link] == first_position);
          `ORDER_INVARIANT(9, u_scheduler.link == first_link);
        end else begin
          `ORDER_INVARIANT(10, 10'(9'(first_position - read[first_link])) + 10'd6 <= 10'(9'(published[first_link] - read[first_link])));
        end
        if (!second_armed && !between) begin
          `ORDER_INVARIANT(11, other_edges + 11'd3 >= first_edges + 11'(!ahead_seen));
        end
        if (!second_armed && between) begin
          `ORDER_INVARIANT(12, other_edges >= first_edges + 11'd3 + 11'(!first_seen));
        end
        if (second_armed && second_link == first_link) begin
          `ORDER_INVARIANT(13, 9'(second_position - read[first_link]) > 9'(first_position - read[first_link]));
          `ORDER_INVARIANT(14, 9'(second_position - read[first_link]) <= 9'd256);
        end
        if (second_armed && second_link != first_link) begin
          `ORDER_INVARIANT(15, 9'(second_position - read[second_link]) <= 9'd256);
          `ORDER_INVARIANT(16, second_edges >= first_edges + 11'd1 + 11'(!first_seen));
        end
      end
    end
  end
`endif
`endif

endmodule
