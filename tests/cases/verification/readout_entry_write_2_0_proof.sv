// the latency buffer and readout wired as at the top level, against a second pair whose readout carries
// mutant 110
module readout_entry_write_2_0_proof
  import drs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                slot,
  input  logic [8:0]                row_counter,
  input  logic                      running,
  input  logic                      restart,
  input  logic                      row_capture,
  input  logic [CHANNELS-1:0][15:0] rx_row,
  input  logic                      queue_empty,
  input  accept_entry_t             queue_head,
  input  logic [LANES-1:0]          lane_room,
  input  logic [LANES-1:0]          lane_ready
);

  // shift mode opens every gate, where the mutant loads and the design holds
  logic scan_en;

  assign scan_en = 1'b0;

  logic [1:0]          read_request;
  logic [1:0][8:0]     read_address;
  logic [1:0]          read_valid;
  logic [ROW_BITS-1:0] read_data [2];
  logic [1:0][9:0]     rows_written;

  logic [1:0]          queue_pop;
  logic [1:0]          event_start;
  logic [1:0][11:0]    event_bx;
  logic [1:0][23:0]    event_trigger;
  logic [1:0][1:0]     event_window_m1;
  logic [1:0]          event_error;
  logic [1:0]          event_flagged;
  logic [1:0]          row_valid;
  logic [1:0]          row_last;
  logic [ROW_BITS-1:0] row_data [2];

  // design pair
  drs_latency_buffer u_design_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot(slot),
    .row_counter(row_counter),
    .running(running),
    .restart(restart),
    .row_capture(row_capture),
    .rx_row(rx_row),
    .read_request(read_request[0]),
    .read_address(read_address[0]),
    .read_valid(read_valid[0]),
    .read_data(read_data[0]),
    .rows_written(rows_written[0])
  );

  drs_readout u_design_readout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot(slot),
    .row_counter(row_counter),
    .rows_written(rows_written[0]),
    .queue_empty(queue_empty),
    .queue_head(queue_head),
    .queue_pop(queue_pop[0]),
    .lane_room(lane_room),
    .lane_ready(lane_ready),
    .read_request(read_request[0]),
    .read_address(read_address[0]),
    .read_valid(read_valid[0]),
    .read_data(read_data[0]),
    .event_start(event_start[0]),
    .event_bx(event_bx[0]),
    .event_trigger(event_trigger[0]),
    .event_window_m1(event_window_m1[0]),
    .event_error(event_error[0]),
    .event_flagged(event_flagged[0]),
    .row_valid(row_valid[0]),
    .row_last(row_last[0]),
    .row_data(row_data[0])
  );

  // mutant pair
  drs_latency_buffer u_mutant_buffer (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot(slot),
    .row_counter(row_counter),
    .running(running),
    .restart(restart),
    .row_capture(row_capture),
    .rx_row(rx_row),
    .read_request(read_request[1]),
    .read_address(read_address[1]),
    .read_valid(read_valid[1]),
    .read_data(read_data[1]),
    .rows_written(rows_written[1])
  );

  drs_readout_mutant u_mutant_readout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .slot(slot),
    .row_counter(row_counter),
    .rows_written(rows_written[1]),
    .queue_empty(queue_empty),
    .queue_head(queue_head),
    .queue_pop(queue_pop[1]),
    .lane_room(lane_room),
    .lane_ready(lane_ready),
    .read_request(read_request[1]),
    .read_address(read_address[1]),
    .read_valid(read_valid[1]),
    .read_data(read_data[1]),
    .event_start(event_start[1]),
    .event_bx(event_bx[1]),
    .event_trigger(event_trigger[1]),
    .event_window_m1(event_window_m1[1]),
    .event_error(event_error[1]),
    .event_flagged(event_flagged[1]),
    .row_valid(row_valid[1]),
    .row_last(row_last[1]),
    .row_data(row_data[1])
  );

  // the macros' read data are free and shared. this is sound because their pins are proved equal, so the
  // two pairs' memories always hold the same rows.
  always_comb begin
    assume (u_design_buffer.u_lb_sram0.u_macro.A_DOUT == u_mutant_buffer.u_lb_sram0.u_macro.A_DOUT);
    assume (u_design_buffer.u_lb_sram1.u_macro.A_DOUT == u_mutant_buffer.u_lb_sram1.u_macro.A_DOUT);
    assume (u_design_buffer.u_lb_sram2.u_macro.A_DOUT == u_mutant_buffer.u_lb_sram2.u_macro.A_DOUT);
  end

  // readout outputs
  always_comb begin
    assert (queue_pop[0] == queue_pop[1]);
    assert (read_request[0] == read_request[1]);
    assert (read_address[0] == read_address[1]);
    assert (event_start[0] == event_start[1]);
    assert (event_bx[0] == event_bx[1]);
    assert (event_trigger[0] == event_trigger[1]);
    assert (event_window_m1[0] == event_window_m1[1]);
    assert (event_error[0] == event_error[1]);
    assert (event_flagged[0] == event_flagged[1]);
    assert (row_valid[0] == row_valid[1]);
    assert (row_last[0] == row_last[1]);
    assert (row_data[0] == row_data[1]);
  end

  // latency buffer outputs and macro pins
  always_comb begin
    assert (read_valid[0] == read_valid[1]);
    assert (read_data[0] == read_data[1]);
    assert (rows_written[0] == rows_written[1]);
    assert (u_design_buffer.u_lb_sram0.u_macro.pins == u_mutant_buffer.u_lb_sram0.u_macro.pins);
    assert (u_design_buffer.u_lb_sram1.u_macro.pins == u_mutant_buffer.u_lb_sram1.u_macro.pins);
    assert (u_design_buffer.u_lb_sram2.u_macro.pins == u_mutant_buffer.u_lb_sram2.u_macro.pins);
  end

  // latency buffer registers and gates
  always_comb begin
    assert (u_design_buffer.buffer_awake == u_mutant_buffer.buffer_awake);
    assert (u_design_buffer.row == u_mutant_buffer.row);
    assert (u_design_buffer.macro_enable == u_mutant_buffer.macro_enable);
    assert (u_design_buffer.macro_write == u_mutant_buffer.macro_write);
    assert (u_design_buffer.macro_address == u_mutant_buffer.macro_address);
    assert (u_design_buffer.capture == u_mutant_buffer.capture);
    assert (u_design_buffer.read_sampled == u_mutant_buffer.read_sampled);
    assert (u_design_buffer.read_captured == u_mutant_buffer.read_captured);
    assert (u_design_buffer.u_rows_written_gate.u_gate.enable == u_mutant_buffer.u_rows_written_gate.u_gate.enable);
  end

  for (genvar part = 0; part < 3; part++) begin : g_part
    always_comb begin
      assert (u_design_buffer.g_row[part].u_row_gate.u_gate.enable
              == u_mutant_buffer.g_row[part].u_row_gate.u_gate.enable);
      assert (u_design_buffer.g_capture[part].u_capture_gate.u_gate.enable
              == u_mutant_buffer.g_capture[part].u_capture_gate.u_gate.enable);
    end
  end

  // readout registers and gates
  always_comb begin
    assert (u_design_readout.readout_awake == u_mutant_readout.readout_awake);
    assert (u_design_readout.next_valid == u_mutant_readout.next_valid);
    assert (u_design_readout.next_bx == u_mutant_readout.next_bx);
    assert (u_design_readout.next_trigger == u_mutant_readout.next_trigger);
    assert (u_design_readout.next_window_m1 == u_mutant_readout.next_window_m1);
    assert (u_design_readout.next_error == u_mutant_readout.next_error);
    assert (u_design_readout.current_bx == u_mutant_readout.current_bx);
    assert (u_design_readout.current_trigger == u_mutant_readout.current_trigger);
    assert (u_design_readout.current_window_m1 == u_mutant_readout.current_window_m1);
    assert (u_design_readout.current_error == u_mutant_readout.current_error);
    assert (u_design_readout.reads_left == u_mutant_readout.reads_left);
    assert (u_design_readout.read_row == u_mutant_readout.read_row);
    assert (u_design_readout.in_flight == u_mutant_readout.in_flight);
    assert (u_design_readout.last_pipe == u_mutant_readout.last_pipe);
    assert (u_design_readout.buffer_data[0] == u_mutant_readout.buffer_data[0]);
    assert (u_design_readout.buffer_data[1] == u_mutant_readout.buffer_data[1]);
    assert (u_design_readout.buffer_last == u_mutant_readout.buffer_last);
    assert (u_design_readout.buffer_write_index == u_mutant_readout.buffer_write_index);
    assert (u_design_readout.buffer_read_index == u_mutant_readout.buffer_read_index);
    assert (u_design_readout.buffered == u_mutant_readout.buffered);
    assert (u_design_readout.in_event == u_mutant_readout.in_event);
    assert (u_design_readout.row_gap == u_mutant_readout.row_gap);
    assert (u_design_readout.u_next_gate.u_gate.enable == u_mutant_readout.u_next_gate.u_gate.enable);
    assert (u_design_readout.u_read_gate.u_gate.enable == u_mutant_readout.u_read_gate.u_gate.enable);
    assert (u_design_readout.u_current_gate.u_gate.enable == u_mutant_readout.u_current_gate.u_gate.enable);
    assert (u_design_readout.g_buffer[0].u_buffer_gate.u_gate.enable
            == u_mutant_readout.g_buffer[0].u_buffer_gate.u_gate.enable);
    assert (u_design_readout.g_buffer[1].u_buffer_gate.u_gate.enable
            == u_mutant_readout.g_buffer[1].u_buffer_gate.u_gate.enable);
  end

  // the two awake registers share their reset, and until the readout is awake the capture register, the
  // last-row pipe and buffer entry 1 still hold their reset values, so the mutant's extra load is a zero
  always_comb begin
    assert (u_design_readout.readout_awake == u_design_buffer.buffer_awake);
    assert (u_design_readout.readout_awake || read_data[0] == '0);
    assert (u_design_readout.readout_awake || u_design_readout.last_pipe == 3'd0);
    assert (u_design_readout.readout_awake || u_design_readout.buffer_data[1] == '0);
    assert (u_design_readout.readout_awake || !u_design_readout.buffer_last[1]);
  end

endmodule
