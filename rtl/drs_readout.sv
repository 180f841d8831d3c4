module drs_readout
  import drs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          slot,
  input  logic [8:0]          row_counter,
  input  logic [9:0]          rows_written,
  input  logic                queue_empty,
  input  accept_entry_t       queue_head,
  output logic                queue_pop,
  input  logic [LANES-1:0]    lane_room,
  input  logic [LANES-1:0]    lane_ready,
  output logic                read_request,
  output logic [8:0]          read_address,
  input  logic                read_valid,
  input  logic [ROW_BITS-1:0] read_data,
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

  logic                lanes_ready;
  logic [8:0]          row_age;
  logic [8:0]          age_limit;
  logic                rows_missing;
  logic                head_error;

  logic                next_valid;
  logic [11:0]         next_bx;
  logic [23:0]         next_trigger;
  logic [1:0]          next_window_m1;
  logic                next_error;

  logic [11:0]         current_bx;
  logic [23:0]         current_trigger;
  logic [1:0]          current_window_m1;
  logic                current_error;

  logic [2:0]          reads_left;
  logic [8:0]          read_row;
  logic [1:0]          in_flight;
  logic [2:0]          last_pipe;

  logic [ROW_BITS-1:0] buffer_data [2];
  logic [1:0]          buffer_last;
  logic                buffer_write_index;
  logic                buffer_read_index;
  logic [1:0]          buffered;
  logic                buffer_credit;

  logic                in_event;
  logic [1:0]          row_gap;

  assign lanes_ready = &lane_ready;

  // age check at the pop
  // in slots 1 and 2 the count already includes the row of the current crossing, so an age equal to the count
  // points one row before the first row written
  assign row_age = row_counter - queue_head.row;
  assign age_limit = 9'(ROWS - 2) - (9'(queue_head.window_m1) + 9'd1);
  assign rows_missing = ({1'b0, row_age} > rows_written) || (({1'b0, row_age} == rows_written) && (slot != 2'd0));
  assign head_error = rows_missing || (row_age > age_limit) || queue_head.expired;

  assign queue_pop = !queue_empty && (&lane_room) && lanes_ready && (reads_left == 3'd0) && !next_valid;

  // event waiting for its start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_bx <= 12'd0;
      next_trigger <= 24'd0;
      next_window_m1 <= 2'd0;
      next_error <= 1'b0;
    end else if (queue_pop) begin
      next_valid <= 1'b1;
      next_bx <= queue_head.bx;
      next_trigger <= queue_head.trigger;
      next_window_m1 <= queue_head.window_m1;
      next_error <= head_error;
    end else if (event_start) begin
      next_valid <= 1'b0;
    end
  end

  // row reads, two slots per crossing
  assign buffer_credit = ({1'b0, buffered} + {1'b0, in_flight}) < 3'd2;
  assign read_request = (reads_left != 3'd0) && (slot != 2'd2) && buffer_credit;
  assign read_address = read_row;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_left <= 3'd0;
      read_row <= 9'd0;
    end else if (queue_pop) begin
      reads_left <= head_error ? 3'd0 : {1'b0, queue_head.window_m1} + 3'd1;
      read_row <= queue_head.row;
    end else if (read_request) begin
      reads_left <= reads_left - 3'd1;
      read_row <= read_row + 9'd1;
    end
  end

  // the read data return three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 2'd0;
      last_pipe <= 3'd0;
    end else begin
      in_flight <= in_flight + 2'(read_request) - 2'(read_valid);
      last_pipe <= {last_pipe[1:0], read_request && (reads_left == 3'd1)};
    end
  end

  // two-row buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_data[0] <= '0;
      buffer_data[1] <= '0;
      buffer_last <= 2'b00;
      buffer_write_index <= 1'b0;
    end else if (read_valid) begin
      buffer_data[buffer_write_index] <= read_data;
      buffer_last[buffer_write_index] <= last_pipe[2];
      buffer_write_index <= !buffer_write_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffered <= 2'd0;
      buffer_read_index <= 1'b0;
    end else begin
      buffered <= buffered + 2'(read_valid) - 2'(row_valid);
      if (row_valid) begin
        buffer_read_index <= !buffer_read_index;
      end
    end
  end

  // hand-out to the lanes
  assign event_start = next_valid && !in_event && lanes_ready;
  assign event_flagged = event_start && next_error;
  assign row_valid = in_event && (buffered != 2'd0) && lanes_ready && (row_gap == 2'd0);
  assign row_data = buffer_data[buffer_read_index];
  assign row_last = buffer_last[buffer_read_index];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_event <= 1'b0;
      row_gap <= 2'd0;
    end else begin
      if (event_start) begin
        in_event <= !next_error;
      end else if (row_valid && row_last) begin
        in_event <= 1'b0;
      end
      if (row_valid) begin
        row_gap <= 2'd2;
      end else if (row_gap != 2'd0) begin
        row_gap <= row_gap - 2'd1;
      end
    end
  end

  // event fields, held from one start to the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_bx <= 12'd0;
      current_trigger <= 24'd0;
      current_window_m1 <= 2'd0;
      current_error <= 1'b0;
    end else if (event_start) begin
      current_bx <= next_bx;
      current_trigger <= next_trigger;
      current_window_m1 <= next_window_m1;
      current_error <= next_error;
    end
  end

  assign event_bx = event_start ? next_bx : current_bx;
  assign event_trigger = event_start ? next_trigger : current_trigger;
  assign event_window_m1 = event_start ? next_window_m1 : current_window_m1;
  assign event_error = event_start ? next_error : current_error;

endmodule
