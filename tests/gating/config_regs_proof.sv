module config_regs_proof
  import drs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  request_toggle,
  input  logic                  request_write,
  input  logic [11:0]           request_address,
  input  logic [31:0]           request_data,
  input  logic [3:0]            request_strobe,
  input  logic                  cfg_running,
  input  logic                  aligned,
  input  logic                  rx_running,
  input  logic [1:0]            rx_start_fill,
  input  logic [1:0]            rx_phase,
  input  logic                  throttle,
  input  logic                  reserve_ready,
  input  logic [7:0]            reserve,
  input  logic [LEVEL_BITS-1:0] queue_level,
  input  logic [31:0]           counter_value
);

  logic             scan_en;
  logic [1:0]       response_toggle;
  logic [1:0]       response_error;
  logic [1:0][31:0] response_data;
  logic [1:0]       core_running;
  logic [1:0][8:0]  latency;
  logic [1:0][1:0]  window_m1;
  logic [1:0][7:0]  throttle_rtt;
  logic [1:0][3:0]  rule_enable;
  logic [3:0][7:0]  rule_count [2];
  logic [3:0][11:0] rule_period [2];
  logic [1:0]       config_changed;
  logic [1:0][3:0]  counter_select;

  assign scan_en = 1'b0;

  proof_reset u_reset (.*);

  drs_config_regs_1_1 u_old (
    .*,
    .response_toggle(response_toggle[0]),
    .response_error(response_error[0]),
    .response_data(response_data[0]),
    .core_running(core_running[0]),
    .latency(latency[0]),
    .window_m1(window_m1[0]),
    .throttle_rtt(throttle_rtt[0]),
    .rule_enable(rule_enable[0]),
    .rule_count(rule_count[0]),
    .rule_period(rule_period[0]),
    .config_changed(config_changed[0]),
    .counter_select(counter_select[0])
  );

  drs_config_regs u_new (
    .*,
    .response_toggle(response_toggle[1]),
    .response_error(response_error[1]),
    .response_data(response_data[1]),
    .core_running(core_running[1]),
    .latency(latency[1]),
    .window_m1(window_m1[1]),
    .throttle_rtt(throttle_rtt[1]),
    .rule_enable(rule_enable[1]),
    .rule_count(rule_count[1]),
    .rule_period(rule_period[1]),
    .config_changed(config_changed[1]),
    .counter_select(counter_select[1])
  );

  // every output is a register or decoded from an input
  always_comb begin
    assert (response_toggle[0] == response_toggle[1]);
    assert (response_error[0] == response_error[1]);
    assert (response_data[0] == response_data[1]);
    assert (core_running[0] == core_running[1]);
    assert (latency[0] == latency[1]);
    assert (window_m1[0] == window_m1[1]);
    assert (throttle_rtt[0] == throttle_rtt[1]);
    assert (rule_enable[0] == rule_enable[1]);
    assert (rule_count[0] == rule_count[1]);
    assert (rule_period[0] == rule_period[1]);
    assert (config_changed[0] == config_changed[1]);
    assert (counter_select[0] == counter_select[1]);
  end

endmodule
