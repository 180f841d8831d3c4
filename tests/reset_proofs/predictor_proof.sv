module predictor_reset_proof
  import drs_pkg::*;
(
  input  logic                  push,
  input  logic [1:0]            push_window_m1,
  input  logic                  pop,
  input  logic [LANES-1:0]      done_valid,
  input  logic [LANES-1:0][3:0] done_words,
  input  logic [LANES-1:0][1:0] done_window_m1,
  input  logic [LANES-1:0]      release_valid,
  input  logic [LANES-1:0][3:0] release_words,
  input  logic [3:0]            rule_enable,
  input  logic [3:0][7:0]       rule_count,
  input  logic [3:0][11:0]      rule_period,
  input  logic [7:0]            throttle_rtt,
  input  logic                  config_changed,
  input  logic                  receive_started,
  output logic                  throttle,
  output logic [7:0]            reserve,
  output logic                  reserve_ready
);

  logic clk;
  logic rst_n;
  logic check;

  // rst_core_n for 8 clk_tx cycles
  reset_proof_sequence #(.LOW_EDGES(24)) u_sequence (.*);

  drs_occupancy_predictor u_occupancy_predictor (
    .*,
    .scan_en(1'b0)
  );

  // occupancies and level 0, the reserve to be computed, throttle high
  always_comb begin
    if (check) begin
      assert (u_occupancy_predictor.predictor_awake == 1'b0);
      assert (u_occupancy_predictor.occupancy == '0);
      assert (u_occupancy_predictor.level == '0);
      assert (u_occupancy_predictor.reserve_state == 2'd0);
      assert (u_occupancy_predictor.remaining == '0);
      assert (u_occupancy_predictor.rule_reserve == '0);
      assert (u_occupancy_predictor.reserve == 8'd0);
      assert (u_occupancy_predictor.reserve_ready == 1'b0);
      assert (u_occupancy_predictor.over == 1'b1);
      assert (u_occupancy_predictor.throttle == 1'b1);
    end
  end

endmodule
