// the liberty file gives this cell as a state table, which read_liberty cannot turn into a
// model, so its function is written out here: the enable is latched while CLK is low.
module sg13g2_slgcp_1 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);

  reg enable;

  always @*
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
