module drs_config_regs
  import drs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  request_toggle,
  input  logic                  request_write,
  input  logic [11:0]           request_address,
  input  logic [31:0]           request_data,
  input  logic [3:0]            request_strobe,
  input  logic                  cfg_running,
  output logic                  response_toggle,
  output logic                  response_error,
  output logic [31:0]           response_data,
  output logic                  core_running,
  output logic [8:0]            latency,
  output logic [1:0]            window_m1,
  output logic [7:0]            throttle_rtt,
  output logic [3:0]            rule_enable,
  output logic [3:0][7:0]       rule_count,
  output logic [3:0][11:0]      rule_period,
  output logic                  config_changed,
  input  logic                  aligned,
  input  logic                  rx_running,
  input  logic [1:0]            rx_start_fill,
  input  logic [1:0]            rx_phase,
  input  logic                  throttle,
  input  logic                  reserve_ready,
  input  logic [7:0]            reserve,
  input  logic [LEVEL_BITS-1:0] queue_level,
  output logic [3:0]            counter_select,
  input  logic [31:0]           counter_value
);

  // register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_LATENCY = 12'h004;
  localparam logic [11:0] ADDRESS_WINDOW = 12'h008;
  localparam logic [11:0] ADDRESS_THROTTLE_RTT = 12'h00C;
  localparam logic [11:0] ADDRESS_RX_STATUS = 12'h020;
  localparam logic [11:0] ADDRESS_QUEUE_LEVEL = 12'h024;
  localparam logic [31:0] ID_VALUE = 32'h4B445253;
  localparam int COUNTERS = 9;

  // reset values
  localparam logic [8:0] LATENCY_RESET = 9'd100;
  localparam logic [1:0] WINDOW_RESET = 2'd3;
  localparam logic [7:0] THROTTLE_RTT_RESET = 8'd255;
  localparam logic [3:0][7:0] RULE_COUNT_RESET = {8'd4, 8'd3, 8'd2, 8'd1};
  localparam logic [3:0][11:0] RULE_PERIOD_RESET = {12'd240, 12'd100, 12'd25, 12'd3};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  // the response toggle follows the request toggle one cycle later, so a request is seen as the change of the
  // request toggle and the two are equal again after a reset of either side
  logic access;
  logic write_access;

  assign access = core_running && cfg_running && request_toggle != response_toggle;
  assign write_access = access && request_write;

  // address decode
  logic is_id;
  logic is_latency;
  logic is_window;
  logic is_throttle_rtt;
  logic is_rule;
  logic is_rx_status;
  logic is_queue_level;
  logic is_counter;
  logic [1:0] rule_index;

  assign is_id = request_address == ADDRESS_ID;
  assign is_latency = request_address == ADDRESS_LATENCY;
  assign is_window = request_address == ADDRESS_WINDOW;
  assign is_throttle_rtt = request_address == ADDRESS_THROTTLE_RTT;
  assign is_rule = request_address[11:4] == 8'h01 && request_address[1:0] == 2'b00;
  assign is_rx_status = request_address == ADDRESS_RX_STATUS;
  assign is_queue_level = request_address == ADDRESS_QUEUE_LEVEL;
  assign is_counter = request_address[11:6] == 6'h01 && request_address[1:0] == 2'b00 && request_address[5:2] < 4'(COUNTERS);
  assign rule_index = request_address[3:2];
  assign counter_select = request_address[5:2];

  // write checks: full strobe, writable address, value in range with no stray bits
  logic latency_in_range;
  logic window_in_range;
  logic throttle_rtt_in_range;
  logic rule_in_range;
  logic write_ok;

  assign latency_in_range = request_data[31:9] == '0 && request_data[8:0] >= 9'(LATENCY_MIN) && request_data[8:0] <= 9'(LATENCY_MAX);
  assign window_in_range = request_data[31:2] == '0;
  assign throttle_rtt_in_range = request_data[31:8] == '0;
  assign rule_in_range = request_data[30:24] == '0 && request_data[23:16] != '0 && request_data[15:12] == '0 && request_data[11:0] != '0;

  always_comb begin
    write_ok = 1'b0;
    if (request_strobe == 4'hF) begin
      if (is_latency) begin
        write_ok = latency_in_range;
      end else if (is_window) begin
        write_ok = window_in_range;
      end else if (is_throttle_rtt) begin
        write_ok = throttle_rtt_in_range;
      end else if (is_rule) begin
        write_ok = rule_in_range;
      end
    end
  end

  // read value
  logic [31:0] read_value;
  logic        read_ok;

  always_comb begin
    read_value = '0;
    read_ok = 1'b1;
    if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_latency) begin
      read_value[8:0] = latency;
    end else if (is_window) begin
      read_value[1:0] = window_m1;
    end else if (is_throttle_rtt) begin
      read_value[7:0] = throttle_rtt;
    end else if (is_rule) begin
      read_value[31] = rule_enable[rule_index];
      read_value[23:16] = rule_count[rule_index];
      read_value[11:0] = rule_period[rule_index];
    end else if (is_rx_status) begin
      read_value[15:0] = {reserve, reserve_ready, throttle, rx_phase, rx_start_fill, rx_running, aligned};
    end else if (is_queue_level) begin
      read_value[LEVEL_BITS-1:0] = queue_level;
    end else if (is_counter) begin
      read_value = counter_value;
    end else begin
      read_ok = 1'b0;
    end
  end

  // response
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_toggle <= 1'b0;
      response_error <= 1'b0;
      response_data <= '0;
      config_changed <= 1'b0;
    end else begin
      response_toggle <= request_toggle;
      config_changed <= write_access && write_ok && (is_throttle_rtt || is_rule);
      if (write_access) begin
        response_error <= !write_ok;
      end else if (access) begin
        response_error <= !read_ok;
        response_data <= read_value;
      end
    end
  end

  // configuration registers, clocked by write accesses and kept open until the core runs, because a simulator
  // applies an asynchronous reset that is low from the start only at a clock edge
  logic config_clock;
  logic config_clock_enable;

  assign config_clock_enable = write_access || !core_running;

  drs_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_clock_enable),
    .scan_en(scan_en),
    .clk_gated(config_clock)
  );

  logic write_accepted;

  assign write_accepted = write_access && write_ok;

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      latency <= LATENCY_RESET;
      window_m1 <= WINDOW_RESET;
      throttle_rtt <= THROTTLE_RTT_RESET;
      rule_enable <= 4'hF;
      rule_count <= RULE_COUNT_RESET;
      rule_period <= RULE_PERIOD_RESET;
    end else if (write_accepted) begin
      if (is_latency) begin
        latency <= request_data[8:0];
      end
      if (is_window) begin
        window_m1 <= request_data[1:0];
      end
      if (is_throttle_rtt) begin
        throttle_rtt <= request_data[7:0];
      end
      if (is_rule) begin
        rule_enable[rule_index] <= request_data[31];
        rule_count[rule_index] <= request_data[23:16];
        rule_period[rule_index] <= request_data[11:0];
      end
    end
  end

endmodule
