// read with read_verilog -formal, because the proof's clock steps on the solver's global clock, which
// the SystemVerilog frontend does not take. the clock is low in step 0 and toggles at every step.
module reset_proof_clock (
  output       clk,
  output [5:0] edges
);

  reg       phase = 1'b0;
  reg [5:0] count = 6'd0;

  always @($global_clock) begin
    phase <= !phase;
    if (!phase && count != 6'h3F) begin
      count <= count + 6'd1;
    end
  end

  assign clk = phase;
  assign edges = count;

endmodule
