module drs_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage_1;
  logic stage_2;

  // no reset on these two, so the domain reset asserts at a clock edge as well
  always_ff @(posedge clk) begin
    stage_1 <= rst_pin_n;
    stage_2 <= stage_1;
  end

  assign rst_n = test_mode ? rst_pin_n : stage_2;

endmodule
