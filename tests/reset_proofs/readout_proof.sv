module readout_reset_proof
  import drs_pkg::*;
(
  input  logic [1:0]          slot,
  input  logic [8:0]          row_counter,
  input  logic [9:0]          rows_written,
  input  logic                queue_empty,
  input  accept_entry_t       queue_head,
  input  logic [LANES-1:0]    lane_room,
  input  logic [LANES-1:0]    lane_ready,
  input  logic                read_valid,
  input  logic [ROW_BITS-1:0] read_data,
  output logic                queue_pop,
  output logic                read_request,
  output logic [8:0]          read_address,
  output logic                event_start,
  output logic [11:0]         event_bx,
  output logic [23:0]         event_trigger,
  output logic [1:0]          event_window_m1,
  output logic                event_error,
  output logic                event_flagged,
  output logic                row_valid,
  output logic                row_last,
  output logic [ROW_BITS-1:0] row_data
);

  logic clk;
  logic rst_n;
  logic check;

  // rst_core_n for 8 clk_tx cycles
  reset_proof_sequence #(.LOW_EDGES(24)) u_sequence (.*);

  drs_readout u_readout (
    .*,
    .scan_en(1'b0)
  );

  // no event waiting or in progress, no read in flight, buffer empty
  always_comb begin
    if (check) begin
      assert (u_readout.readout_awake == 1'b0);
      assert (u_readout.next_valid == 1'b0);
      assert (u_readout.next_bx == 12'd0);
      assert (u_readout.next_trigger == 24'd0);
      assert (u_readout.next_window_m1 == 2'd0);
      assert (u_readout.next_error == 1'b0);
      assert (u_readout.current_bx == 12'd0);
      assert (u_readout.current_trigger == 24'd0);
      assert (u_readout.current_window_m1 == 2'd0);
      assert (u_readout.current_error == 1'b0);
      assert (u_readout.reads_left == 3'd0);
      assert (u_readout.read_row == 9'd0);
      assert (u_readout.in_flight == 2'd0);
      assert (u_readout.last_pipe == 3'd0);
      assert (u_readout.buffer_data[0] == '0);
      assert (u_readout.buffer_data[1] == '0);
      assert (u_readout.buffer_last == 2'b00);
      assert (u_readout.buffer_write_index == 1'b0);
      assert (u_readout.buffer_read_index == 1'b0);
      assert (u_readout.buffered == 2'd0);
      assert (u_readout.in_event == 1'b0);
      assert (u_readout.row_gap == 2'd0);
    end
  end

endmodule
