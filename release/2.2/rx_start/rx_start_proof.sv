// the receive start alone, with the receive side's pointer and acknowledgement free at every core
// edge and the core reset at will, low in the first cycle
module rx_start_proof
  import drs_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       aligned,
  input logic [2:0] write_pointer_gray,
  input logic       run_acknowledge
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

  // request after a core reset
  // the acknowledgement counts as seen low once the request's synchronizer has sampled it low at an
  // edge after the reset
  logic acknowledge_seen_low;
  logic request_before;
  logic aligned_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge_seen_low <= 1'b0;
      request_before <= 1'b0;
      aligned_before <= 1'b0;
    end else begin
      if (!run_acknowledge) begin
        acknowledge_seen_low <= 1'b1;
      end
      request_before <= run_request;
      aligned_before <= aligned;
    end
  end

`ifdef CHECK_REQUEST
  always_comb begin
    if (!first_cycle && rst_n) begin
      assert (!run_request || acknowledge_seen_low);
      assert (!run_request || request_before || aligned_before);
    end
  end
`endif

  // pause: consecutive cycles without a step of the synchronized write pointer
  // the restart acts at the edge after the pause is seen, so the path is checked from the cycle after
  // it has run through an edge
  logic [2:0] still;
  logic       running_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      still <= 3'd0;
      running_before <= 1'b0;
    end else begin
      running_before <= running;
      if (u_rx_start.gray_synced != u_rx_start.gray_previous) begin
        still <= 3'd0;
      end else if (still != 3'd7) begin
        still <= still + 3'd1;
      end
    end
  end

`ifdef CHECK_PAUSE
  always_comb begin
    if (!first_cycle && rst_n && running_before && still >= 3'd4) begin
      assert (!running);
    end
  end
`endif

  // start after a pause
  // a request that waits for the start with entries written must fall during a pause of more than
  // four cycles without a step, so that the receive side clears them and no start reads entries from
  // both sides of the pause. the pause counter follows the unit's own wait counter. the receive side
  // is free here, so a request that rises during a pause with entries counts from its second cycle.
  logic spanned;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spanned <= 1'b0;
    end else if (!run_request) begin
      spanned <= 1'b0;
    end else if (request_before && !running && u_rx_start.fill != 3'd0 && still >= 3'd4 &&
        u_rx_start.gray_synced == u_rx_start.gray_previous) begin
      spanned <= 1'b1;
    end
  end

`ifdef CHECK_START
  always_comb begin
    if (!first_cycle && rst_n) begin
      assert (!spanned);
      assert (!(u_rx_start.start && spanned));
      assert (u_rx_start.step_wait == (still > 3'd3 ? 2'd3 : still[1:0]));
    end
  end
`endif

endmodule
