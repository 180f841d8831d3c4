module readout_proof
  import drs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          slot,
  input  logic [8:0]          row_counter,
  input  logic [9:0]          rows_written,
  input  logic                queue_empty,
  input  accept_entry_t       queue_head,
  input  logic [LANES-1:0]    lane_room,
  input  logic [LANES-1:0]    lane_ready,
  input  logic                read_valid,
  input  logic [ROW_BITS-1:0] read_data
);

  logic                scan_en;
  logic [1:0]          queue_pop;
  logic [1:0]          read_request;
  logic [1:0][8:0]     read_address;
  logic [1:0]          event_start;
  logic [1:0][11:0]    event_bx;
  logic [1:0][23:0]    event_trigger;
  logic [1:0][1:0]     event_window_m1;
  logic [1:0]          event_error;
  logic [1:0]          event_flagged;
  logic [1:0]          row_valid;
  logic [1:0]          row_last;
  logic [ROW_BITS-1:0] row_data [2];

  assign scan_en = 1'b0;

  proof_reset u_reset (.*);

  drs_readout_1_1 u_old (
    .*,
    .queue_pop(queue_pop[0]),
    .read_request(read_request[0]),
    .read_address(read_address[0]),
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

  drs_readout u_new (
    .*,
    .queue_pop(queue_pop[1]),
    .read_request(read_request[1]),
    .read_address(read_address[1]),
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

    // every register
    assert (u_old.next_valid == u_new.next_valid);
    assert (u_old.next_bx == u_new.next_bx);
    assert (u_old.next_trigger == u_new.next_trigger);
    assert (u_old.next_window_m1 == u_new.next_window_m1);
    assert (u_old.next_error == u_new.next_error);
    assert (u_old.current_bx == u_new.current_bx);
    assert (u_old.current_trigger == u_new.current_trigger);
    assert (u_old.current_window_m1 == u_new.current_window_m1);
    assert (u_old.current_error == u_new.current_error);
    assert (u_old.reads_left == u_new.reads_left);
    assert (u_old.read_row == u_new.read_row);
    assert (u_old.in_flight == u_new.in_flight);
    assert (u_old.last_pipe == u_new.last_pipe);
    assert (u_old.buffer_data[0] == u_new.buffer_data[0]);
    assert (u_old.buffer_data[1] == u_new.buffer_data[1]);
    assert (u_old.buffer_last == u_new.buffer_last);
    assert (u_old.buffer_write_index == u_new.buffer_write_index);
    assert (u_old.buffer_read_index == u_new.buffer_read_index);
    assert (u_old.buffered == u_new.buffered);
    assert (u_old.in_event == u_new.in_event);
    assert (u_old.row_gap == u_new.row_gap);
  end

endmodule
