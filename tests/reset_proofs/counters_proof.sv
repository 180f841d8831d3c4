module counters_reset_proof
  import drs_pkg::*;
(
  input  logic             accept_sampled,
  input  logic             accept_lost,
  input  logic             event_flagged,
  input  logic             rx_restart,
  input  logic             bx_reset_slip,
  input  logic [LINKS-1:0] frame_sent,
  input  logic             tx_reset_seen,
  input  logic             throttle,
  input  logic [3:0]       select,
  output logic [31:0]      value
);

  logic clk;
  logic rst_n;
  logic check;

  // rst_core_n for 8 clk_tx cycles
  reset_proof_sequence #(.LOW_EDGES(24)) u_sequence (.*);

  drs_counters u_counters (
    .*,
    .scan_en(1'b0)
  );

  always_comb begin
    if (check) begin
      assert (u_counters.counters_awake == 1'b0);
      assert (u_counters.count_low == '0);
      assert (u_counters.count_high == '0);
      assert (u_counters.low_full == '0);
    end
  end

endmodule
