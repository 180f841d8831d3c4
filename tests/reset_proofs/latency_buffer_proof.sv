module latency_buffer_reset_proof
  import drs_pkg::*;
(
  input  logic [1:0]                slot,
  input  logic [8:0]                row_counter,
  input  logic                      running,
  input  logic                      restart,
  input  logic                      row_capture,
  input  logic [CHANNELS-1:0][15:0] rx_row,
  input  logic                      read_request,
  input  logic [8:0]                read_address,
  output logic                      read_valid,
  output logic [ROW_BITS-1:0]       read_data,
  output logic [9:0]                rows_written
);

  logic clk;
  logic rst_n;
  logic check;

  // rst_core_n for 8 clk_tx cycles
  reset_proof_sequence #(.LOW_EDGES(24)) u_sequence (.*);

  drs_latency_buffer u_latency_buffer (
    .*,
    .scan_en(1'b0)
  );

  // the three SRAMs' contents and read data are free
  always_comb begin
    if (check) begin
      assert (u_latency_buffer.buffer_awake == 1'b0);
      assert (u_latency_buffer.row == '0);
      assert (u_latency_buffer.macro_enable == 1'b0);
      assert (u_latency_buffer.macro_write == 1'b0);
      assert (u_latency_buffer.macro_address == 9'd0);
      assert (u_latency_buffer.capture == '0);
      assert (u_latency_buffer.read_sampled == 1'b0);
      assert (u_latency_buffer.read_captured == 1'b0);
      assert (u_latency_buffer.rows_written == 10'd0);
    end
  end

endmodule
