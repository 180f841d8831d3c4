// the reset pin is low at the first LOW_EDGES clock edges and high from then on, and reaches the unit
// through its domain's synchronizer, whose stages start free like every other register
module reset_proof_sequence #(
  parameter int LOW_EDGES = 24
) (
  output logic clk,
  output logic rst_n,
  output logic check
);

  logic [5:0] edges;
  logic       rst_pin_n;

  reset_proof_clock u_clock (
    .clk(clk),
    .edges(edges)
  );

  assign rst_pin_n = edges >= 6'(LOW_EDGES);

  drs_reset_sync u_reset_sync (
    .clk(clk),
    .rst_pin_n(rst_pin_n),
    .test_mode(1'b0),
    .rst_n(rst_n)
  );

  // reset values are checked from the second edge after the pin falls through the edge at which the
  // domain leaves reset, the second after the pin rises
  assign check = edges >= 6'd2 && edges <= 6'(LOW_EDGES + 2);

  // domain reset
  always_comb begin
    if (edges >= 6'd2 && edges <= 6'(LOW_EDGES + 1)) begin
      assert (!rst_n);
    end
    if (edges >= 6'(LOW_EDGES + 2)) begin
      assert (rst_n);
    end
  end

endmodule
