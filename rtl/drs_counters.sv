module drs_counters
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
  input  logic [3:0]       select,
  output logic [31:0]      value
);

  localparam int COUNTERS = 9;

  logic [COUNTERS-1:0]       increment;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0]       low_full;

  // in the order of the register map
  assign increment = {throttle, tx_reset_seen, frame_sent[1], frame_sent[0], bx_reset_slip, rx_restart, event_flagged, accept_lost, accept_sampled};

  // each counter in two halves, with the carry into the upper half known a cycle ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
      low_full <= '0;
    end else begin
      for (int i = 0; i < COUNTERS; i++) begin
        if (increment[i]) begin
          count_low[i] <= count_low[i] + 16'd1;
          low_full[i] <= count_low[i] == 16'hFFFE;
          if (low_full[i]) begin
            count_high[i] <= count_high[i] + 16'd1;
          end
        end
      end
    end
  end

  always_comb begin
    value = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (select == 4'(i)) begin
        value = {count_high[i], count_low[i]};
      end
    end
  end

endmodule
