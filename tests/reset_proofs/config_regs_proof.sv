module config_regs_reset_proof
  import drs_pkg::*;
(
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
  input  logic [31:0]           counter_value,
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
  output logic [3:0]            counter_select
);

  logic clk;
  logic rst_n;
  logic check;

  // rst_core_n for 8 clk_tx cycles
  reset_proof_sequence #(.LOW_EDGES(24)) u_sequence (.*);

  drs_config_regs u_config_regs (
    .*,
    .scan_en(1'b0)
  );

  // register words as a read returns them, with the reset values of the register map
  localparam logic [3:0][31:0] RULE_RESET = {32'h800400F0, 32'h80030064, 32'h80020019, 32'h80010003};

  logic [3:0][31:0] rule_word;

  for (genvar rule = 0; rule < 4; rule++) begin : g_rule
    assign rule_word[rule] = {u_config_regs.rule_enable[rule], 7'd0, u_config_regs.rule_count[rule], 4'd0,
                              u_config_regs.rule_period[rule]};
  end

  always_comb begin
    if (check) begin
      assert (u_config_regs.core_running == 1'b0);
      assert (u_config_regs.response_toggle == 1'b0);
      assert (u_config_regs.response_error == 1'b0);
      assert (u_config_regs.response_data == 32'd0);
      assert (u_config_regs.config_changed == 1'b0);
      assert (u_config_regs.latency == 9'd100);
      assert (u_config_regs.window_m1 == 2'd3);
      assert (u_config_regs.throttle_rtt == 8'd255);
      assert (rule_word == RULE_RESET);
    end
  end

endmodule
