module predictor_proof
  import drs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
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
  input  logic                  receive_started
);

  logic            scan_en;
  logic [1:0]      throttle;
  logic [1:0][7:0] reserve;
  logic [1:0]      reserve_ready;

  assign scan_en = 1'b0;

  proof_reset u_reset (.*);

  drs_occupancy_predictor_1_1 u_old (
    .*,
    .throttle(throttle[0]),
    .reserve(reserve[0]),
    .reserve_ready(reserve_ready[0])
  );

  drs_occupancy_predictor u_new (
    .*,
    .throttle(throttle[1]),
    .reserve(reserve[1]),
    .reserve_ready(reserve_ready[1])
  );

  always_comb begin
    assert (throttle[0] == throttle[1]);
    assert (reserve[0] == reserve[1]);
    assert (reserve_ready[0] == reserve_ready[1]);

    // every register, the two that the bench's probe reads among them
    assert (u_old.occupancy == u_new.occupancy);
    assert (u_old.level == u_new.level);
    assert (u_old.reserve_state == u_new.reserve_state);
    assert (u_old.remaining == u_new.remaining);
    assert (u_old.rule_reserve == u_new.rule_reserve);
    assert (u_old.over == u_new.over);
  end

endmodule
