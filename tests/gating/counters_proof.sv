module counters_proof
  import drs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             accept_sampled,
  input  logic             accept_lost,
  input  logic             event_flagged,
  input  logic             rx_restart,
  input  logic             bx_reset_slip,
  input  logic [LINKS-1:0] frame_sent,
  input  logic             tx_reset_seen,
  input  logic             throttle,
  input  logic [3:0]       select
);

  logic        scan_en;
  logic [31:0] value_old;
  logic [31:0] value_new;

  assign scan_en = 1'b0;

  proof_reset u_reset (.*);

  drs_counters_1_1 u_old (.*, .value(value_old));

  drs_counters u_new (.*, .value(value_new));

  always_comb begin
    assert (value_old == value_new);

    // every register
    assert (u_old.count_low == u_new.count_low);
    assert (u_old.count_high == u_new.count_high);
    assert (u_old.low_full == u_new.low_full);
  end

endmodule
