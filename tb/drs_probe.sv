// the predictor's own registers and the events that reach it, sampled at each edge before it
// updates, so that the testbench sees the cycle that just ended. Only the project's own run of the
// RTL binds this file, because the sign-off bench must not reach inside the design and the netlists
// have none of these names.
module drs_predictor_probe (
  input logic                 clk,
  input logic                 rst_n,
  input logic                 push,
  input logic [1:0]           push_window_m1,
  input logic                 pop,
  input logic [3:0]           done_valid,
  input logic [3:0][3:0]      done_words,
  input logic [3:0][1:0]      done_window_m1,
  input logic [3:0]           release_valid,
  input logic [3:0][3:0]      release_words,
  input logic [3:0][9:0]      occupancy,
  input logic [5:0]           level,
  input logic [7:0]           reserve,
  input logic                 reserve_ready,
  input logic                 receive_started
);

  initial drs_probe_pkg::present = 1;

  always @(posedge clk) begin
    drs_probe_pkg::cycles++;
    drs_probe_pkg::reset_n = rst_n;
    drs_probe_pkg::push = push;
    drs_probe_pkg::push_window_m1 = push_window_m1;
    drs_probe_pkg::pop = pop;
    drs_probe_pkg::done_valid = done_valid;
    drs_probe_pkg::done_words = done_words;
    drs_probe_pkg::done_window_m1 = done_window_m1;
    drs_probe_pkg::release_valid = release_valid;
    drs_probe_pkg::release_words = release_words;
    drs_probe_pkg::occupancy = occupancy;
    drs_probe_pkg::level = level;
    drs_probe_pkg::reserve = reserve;
    drs_probe_pkg::reserve_ready = reserve_ready;
    drs_probe_pkg::receive_started = receive_started;
  end

endmodule

bind drs_occupancy_predictor drs_predictor_probe u_probe (.*);
