// the readout and the occupancy predictor of release 2.2, wired as the top wires them, with the
// accept queue's head, the lanes and the scheduler free. A lane event of window W is charged
// 2 + ceil(6W / 4) words at its pop. the lanes and the scheduler are assumed to return and release
// no more words than are still charged for a lane, and a lane event to have no more words than its
// charge.
module room_proof
  import drs_pkg::*;
(
  input logic                  clk,
  input logic                  rst_n,
  input logic [1:0]            slot,
  input logic [8:0]            row_counter,
  input logic [9:0]            rows_written,
  input logic                  queue_empty,
  input accept_entry_t         queue_head,
  input logic                  queue_push,
  input logic [1:0]            queue_push_window_m1,
  input logic [LANES-1:0]      lane_ready,
  input logic                  read_valid,
  input logic [ROW_BITS-1:0]   read_data,
  input logic [LANES-1:0]      done_valid,
  input logic [LANES-1:0][3:0] done_words,
  input logic [LANES-1:0][1:0] done_window_m1,
  input logic [LANES-1:0]      release_valid,
  input logic [LANES-1:0][3:0] release_words,
  input logic [3:0]            rule_enable,
  input logic [3:0][7:0]       rule_count,
  input logic [3:0][11:0]      rule_period,
  input logic [7:0]            throttle_rtt,
  input logic                  config_changed,
  input logic                  receive_started
);

  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // readout and predictor
  logic                queue_pop;
  logic [LANES-1:0]    lane_room;
  logic                read_request;
  logic [8:0]          read_address;
  logic                event_start;
  logic [11:0]         event_bx;
  logic [23:0]         event_trigger;
  logic [1:0]          event_window_m1;
  logic                event_error;
  logic                event_flagged;
  logic                row_valid;
  logic                row_last;
  logic [ROW_BITS-1:0] row_data;
  logic                throttle;
  logic [7:0]          reserve;
  logic                reserve_ready;

  drs_readout u_readout (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .slot(slot),
    .row_counter(row_counter),
    .rows_written(rows_written),
    .queue_empty(queue_empty),
    .queue_head(queue_head),
    .queue_pop(queue_pop),
    .lane_room(lane_room),
    .lane_ready(lane_ready),
    .read_request(read_request),
    .read_address(read_address),
    .read_valid(read_valid),
    .read_data(read_data),
    .event_start(event_start),
    .event_bx(event_bx),
    .event_trigger(event_trigger),
    .event_window_m1(event_window_m1),
    .event_error(event_error),
    .event_flagged(event_flagged),
    .row_valid(row_valid),
    .row_last(row_last),
    .row_data(row_data)
  );

  drs_occupancy_predictor u_occupancy_predictor (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .push(queue_push),
    .push_window_m1(queue_push_window_m1),
    .pop(queue_pop),
    .pop_window_m1(queue_head.window_m1),
    .done_valid(done_valid),
    .done_words(done_words),
    .done_window_m1(done_window_m1),
    .release_valid(release_valid),
    .release_words(release_words),
    .rule_enable(rule_enable),
    .rule_count(rule_count),
    .rule_period(rule_period),
    .throttle_rtt(throttle_rtt),
    .config_changed(config_changed),
    .receive_started(receive_started),
    .throttle(throttle),
    .reserve(reserve),
    .reserve_ready(reserve_ready),
    .lane_room(lane_room)
  );

  // words still charged for each lane
  function automatic logic [10:0] charge(input logic [1:0] window_m1);
    charge = 11'd2 + (11'd6 * (11'(window_m1) + 11'd1) + 11'd3) / 11'd4;
  endfunction

  logic [LANES-1:0][10:0] charged;
  logic [LANES-1:0][10:0] returned;
  logic [LANES-1:0][10:0] released;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      returned[lane] = done_valid[lane] ? charge(done_window_m1[lane]) - 11'(done_words[lane]) : 11'd0;
      released[lane] = release_valid[lane] ? 11'(release_words[lane]) : 11'd0;
      if (done_valid[lane]) begin
        assume (11'(done_words[lane]) <= charge(done_window_m1[lane]));
      end
      assume (returned[lane] + released[lane] <= charged[lane]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      charged <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        charged[lane] <= charged[lane] - returned[lane] - released[lane]
                         + (queue_pop ? charge(queue_head.window_m1) : 11'd0);
      end
    end
  end

  // a pop leaves every lane's charged words within its derandomizer, and the predictor's committed
  // words are the words charged
  always_comb begin
    if (!first_cycle && rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        assert (charged[lane] <= 11'(DERANDOMIZER_WORDS));
        assert (11'(u_occupancy_predictor.committed[lane]) == charged[lane]);
        if (queue_pop) begin
          assert (charged[lane] + charge(queue_head.window_m1) <= 11'(DERANDOMIZER_WORDS));
        end
      end
    end
  end

endmodule
