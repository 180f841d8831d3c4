module drs_rx_control
  import drs_pkg::*;
(
  input  logic                clk_rx,
  input  logic                rst_rx_n,
  input  logic [CHANNELS-1:0] valid_registered,
  input  logic                run_request,
  output logic                word_phase,
  output logic                write_enable,
  output logic [1:0]          write_address,
  output logic [2:0]          write_pointer_gray,
  output logic                run_acknowledge
);

  logic       request_synced;
  logic       framed_q;
  logic       phase_q;
  logic       active;
  logic [2:0] write_pointer;
  logic [2:0] write_pointer_next;

  drs_sync u_sync_request (
    .clk(clk_rx),
    .rst_n(rst_rx_n),
    .d(run_request),
    .q(request_synced)
  );

  // word framing
  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      framed_q <= 1'b0;
      phase_q <= 1'b0;
    end else if (framed_q) begin
      phase_q <= !phase_q;
    end else if (|valid_registered) begin
      framed_q <= 1'b1;
      phase_q <= 1'b1;
    end
  end

  assign word_phase = framed_q && phase_q;

  // write side
  assign write_enable = active && word_phase;
  assign write_address = write_pointer[1:0];
  assign write_pointer_next = write_pointer + 3'd1;

  always_ff @(posedge clk_rx or negedge rst_rx_n) begin
    if (!rst_rx_n) begin
      active <= 1'b0;
      write_pointer <= 3'd0;
      write_pointer_gray <= 3'd0;
    end else if (!request_synced) begin
      active <= 1'b0;
      write_pointer <= 3'd0;
      write_pointer_gray <= 3'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end else if (framed_q && !word_phase) begin
      active <= 1'b1;
    end
  end

  assign run_acknowledge = active;

endmodule
