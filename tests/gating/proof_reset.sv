// the asynchronous reset is asserted in the first step of every trace, and at will after it
module proof_reset (
  input logic clk,
  input logic rst_n
);

  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end else begin
      reset_seen <= reset_seen;
    end
  end

  always_comb begin
    assume (reset_seen || !rst_n);
  end

endmodule
