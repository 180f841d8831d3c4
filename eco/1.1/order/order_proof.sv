// The link scheduler and both uplinks, unchanged, with free derandomizer inputs. Two properties:
// a lane's frames start in the order in which the scheduler takes their events, and an event taken
// directly after a frame of its own lane goes to that frame's link.
//
// Assumptions:
// - clk_core and clk_tx rise together at every third core edge. Neither clock stops.
// - the pointers cross as in the chip, on ordinary flip-flops: the scheduler samples each read
//   pointer and tx_running at every core edge, each uplink samples its write pointer and
//   core_running at every tx edge.
// - the credits are free to tie, because the derandomizer inputs choose every event length.
// - both domains start in reset. Either reset pin may fall at any time, alone or with the other,
//   and then stays low for at least 8 clk_tx cycles, the specification's minimum. A frame that a
//   reset of either domain drops is not checked, so a pair of frames with such a reset between
//   them is not checked either.
// - the derandomizer side changes only at core edges, shows no event during the core reset, and
//   an event that it shows stays shown until the scheduler releases it. Its data are free, so
//   every event length of 2 to 8 words is possible.
// - the frame buffer keeps no data (drs_fb_sram is replaced), and the scheduler's data word, CRC,
//   derandomizer address and frame-buffer data and address are cut free in the script.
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

  // minimum reset length, 8 clk_tx cycles
  logic [3:0] core_pin_low;
  logic [3:0] tx_pin_low;

  always_ff @(posedge clk_core) begin
    if (first_cycle) begin
      core_pin_low <= 4'd1;
      tx_pin_low <= 4'd1;
    end else begin
      if (rst_core_pin_n) begin
        core_pin_low <= 4'd0;
      end else if (core_pin_low == 4'd0) begin
        core_pin_low <= 4'd1;
      end else if (tx_edge && core_pin_low != 4'd15) begin
        core_pin_low <= core_pin_low + 4'd1;
      end
      if (rst_tx_pin_n) begin
        tx_pin_low <= 4'd0;
      end else if (tx_pin_low == 4'd0) begin
        tx_pin_low <= 4'd1;
      end else if (tx_edge && tx_pin_low != 4'd15) begin
        tx_pin_low <= tx_pin_low + 4'd1;
      end
    end
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_core_pin_n && !rst_tx_pin_n);
    end
    if (core_pin_low != 4'd0 && core_pin_low <= 4'd8) begin
      assume (!rst_core_pin_n);
    end
    if (tx_pin_low != 4'd0 && tx_pin_low <= 4'd8) begin
      assume (!rst_tx_pin_n);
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

  // tagged pair: a frame of the tagged lane, picked freely, and the next frame of that lane. the
  // proof script makes tagged_lane a free constant.
  logic [1:0] tagged_lane;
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
  logic       between;
  logic       first_read;
  logic       second_read;

  assign first_read = first_armed && uplink_read[first_link] && uplink_pointer[first_link] == first_position;
  assign second_read = second_armed && uplink_read[second_link] && uplink_pointer[second_link] == second_position;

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
      between <= 1'b0;
    end else begin
      if (u_scheduler.start) begin
        if (!first_armed) begin
          if (u_scheduler.lane == tagged_lane && pick) begin
            first_armed <= 1'b1;
            first_link <= u_scheduler.chosen_link;
            first_position <= u_scheduler.local_pointer[u_scheduler.chosen_link];
          end
        end else if (!second_armed) begin
          if (u_scheduler.lane == tagged_lane) begin
            second_armed <= 1'b1;
            second_link <= u_scheduler.chosen_link;
            second_position <= u_scheduler.local_pointer[u_scheduler.chosen_link];
          end else begin
            between <= 1'b1;
          end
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

  // start order: the next frame's first entry is read at a later tx edge than the first frame's
  always_comb begin
    if (!first_cycle && !ghost_clear && second_read && !second_started) begin
      assert (first_started);
    end
  end

  // the rule: an event taken directly after a frame of its own lane goes to that frame's link
  logic last_valid;
  logic [1:0] last_lane;
  logic last_link;

  always_ff @(posedge clk_core) begin
    if (first_cycle || !core_reset_n) begin
      last_valid <= 1'b0;
      last_lane <= '0;
      last_link <= 1'b0;
    end else if (u_scheduler.start) begin
      last_valid <= 1'b1;
      last_lane <= u_scheduler.lane;
      last_link <= u_scheduler.chosen_link;
    end
  end

  always_comb begin
    if (!first_cycle && core_reset_n && u_scheduler.start && last_valid && u_scheduler.lane == last_lane) begin
      assert (u_scheduler.chosen_link == last_link);
    end
  end

endmodule
