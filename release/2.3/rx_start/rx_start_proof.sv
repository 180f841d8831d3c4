// the receive start alone, with the receive side's pointer, acknowledgement and word phase free at
// every core edge and the core reset at will, low in the first cycle
module rx_start_proof
  import drs_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       aligned,
  input logic [2:0] write_pointer_gray,
  input logic       run_acknowledge,
  input logic       word_phase_toggle
);

  logic       first_cycle = 1'b1;
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
    slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
  end

  always_comb begin
    assume (slot <= 2'd2);
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  logic       run_request;
  logic [1:0] read_address;
  logic       row_capture;
  logic       running;
  logic       started_once;
  logic       restart;
  logic [1:0] start_fill;
  logic [1:0] rx_phase;

  drs_rx_start u_rx_start (.*);

  // pause: three core cycles without a change of the synchronized word phase
  // the phase is synchronized here by its own two stages, and a core reset counts as a pause until the
  // phase first changes
  logic       phase_stage_1;
  logic       phase_stage_2;
  logic       phase_before;
  logic       phase_change;
  logic [2:0] quiet;
  logic       paused;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_stage_1 <= 1'b0;
      phase_stage_2 <= 1'b0;
      phase_before <= 1'b0;
      quiet <= 3'd3;
    end else begin
      phase_stage_1 <= word_phase_toggle;
      phase_stage_2 <= phase_stage_1;
      phase_before <= phase_stage_2;
      if (phase_change) begin
        quiet <= 3'd0;
      end else if (quiet != 3'd7) begin
        quiet <= quiet + 3'd1;
      end
    end
  end

  assign phase_change = phase_stage_2 != phase_before;
  assign paused = !phase_change && quiet >= 3'd2;

  // pointer stall: cycles without a step of the synchronized write pointer
  logic [2:0] still;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      still <= 3'd0;
    end else if (u_rx_start.gray_synced != u_rx_start.gray_previous) begin
      still <= 3'd0;
    end else if (still != 3'd7) begin
      still <= still + 3'd1;
    end
  end

  // state of the cycle before
  // the acknowledgement counts as seen low once the request's synchronizer has sampled it low at an
  // edge after the reset
  logic acknowledge_seen_low;
  logic request_before;
  logic aligned_before;
  logic running_before;
  logic paused_before;
  logic stalled_before;
  logic started_before;
  logic acknowledged_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_seen_low <= 1'b0;
      request_before <= 1'b0;
      aligned_before <= 1'b0;
      running_before <= 1'b0;
      paused_before <= 1'b0;
      stalled_before <= 1'b0;
      started_before <= 1'b0;
      acknowledged_before <= 1'b0;
    end else begin
      if (!run_acknowledge) begin
        acknowledge_seen_low <= 1'b1;
      end
      request_before <= run_request;
      aligned_before <= aligned;
      running_before <= running;
      paused_before <= paused;
      stalled_before <= still >= 3'd3 && u_rx_start.gray_synced == u_rx_start.gray_previous;
      acknowledged_before <= u_rx_start.acknowledge_synced;
      if (running) begin
        started_before <= 1'b1;
      end
    end
  end

  // a request that has waited through a paused cycle without the path running
  logic spanned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spanned <= 1'b0;
    end else if (!run_request || running) begin
      spanned <= 1'b0;
    end else if (paused) begin
      spanned <= 1'b1;
    end
  end

  // restart of the cycle before
  logic restart_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_before <= 1'b0;
    end else begin
      restart_before <= restart;
    end
  end

  logic checked;
  assign checked = !first_cycle && rst_n;

  // the unit's own counters follow the harness's, which lets the induction close
  always_comb begin
    if (checked) begin
      assert (u_rx_start.phase_synced == phase_stage_2);
      assert (u_rx_start.u_sync_phase.stage_1 == phase_stage_1);
      assert (u_rx_start.phase_previous == phase_before);
      assert (u_rx_start.phase_wait == (quiet > 3'd3 ? 2'd3 : quiet[1:0]));
      assert (u_rx_start.step_wait == (still > 3'd3 ? 2'd3 : still[1:0]));
      assert (started_once == (started_before || running));
    end
  end

`ifdef CHECK_REQUEST
  always_comb begin
    if (checked) begin
      request_after_acknowledge_low: assert (!run_request || acknowledge_seen_low);
      request_aligned: assert (!run_request || request_before || aligned_before);
      request_not_paused: assert (!run_request || request_before || !paused_before);
    end
  end
`endif

`ifdef CHECK_PAUSE
  always_comb begin
    if (checked && running_before) begin
      running_stops_at_pause: assert (!paused_before || !running);
      running_stops_at_stall: assert (!stalled_before || !running);
    end
  end
`endif

`ifdef CHECK_DROP
  always_comb begin
    if (checked && request_before && !running_before) begin
      waiting_drops_at_pause: assert (!paused_before || !run_request);
    end
  end
`endif

`ifdef CHECK_START
  always_comb begin
    if (checked) begin
      start_after_pause: assert (!(u_rx_start.start && spanned));
    end
  end
`endif

  // the proof of the start needs the drop as a step of its induction. the spoiled copy runs without it,
  // so that its counterexample reaches the start
`ifdef START_LEMMA
  always_comb begin
    if (checked) begin
      assert (!spanned || !run_request);
    end
  end
`endif

`ifdef CHECK_RESTART
  always_comb begin
    if (checked) begin
      restart_at_drop: assert (restart_before ||
        !(request_before && !running_before && !run_request && started_before && acknowledged_before));
      restart_only_at_stop: assert (!restart_before || (running_before && !running) ||
        (request_before && !running_before && !run_request && started_before && acknowledged_before));
    end
  end
`endif

endmodule
