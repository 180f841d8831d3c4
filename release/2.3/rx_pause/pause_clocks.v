// read with read_verilog -formal, because the clocks step on the solver's global clock, which the
// SystemVerilog frontend does not take. clk_core toggles at every step (period 2) and clk_rx is high
// in one step of three (period 3), so the ratio is exactly 3:2. Both start at a free phase.
module rx_pause_clocks (
  input        stop,
  output       clk_core,
  output       clk_rx,
  output       core_sample,
  output       reset_n,
  output [3:0] pauses,
  output [3:0] edges
);

  reg       core_level;
  reg [1:0] rx_count;
  reg [1:0] pause_left = 2'd0;
  reg [3:0] pause_count = 4'd0;
  reg [3:0] edge_count = 4'd0;
  reg [2:0] age = 3'd0;

  always @* assume (rx_count <= 2'd2);

  // a pause is decided at the end of a clk_rx period and takes out the next two rising edges, which
  // is one BX. It may be extended by whole BX, and counts once however long it lasts, so that the
  // count of four bits cannot wrap between a word and the write of its pair.
  always @($global_clock) begin
    core_level <= !core_level;
    rx_count <= rx_count == 2'd2 ? 2'd0 : rx_count + 2'd1;
    if (rx_count == 2'd2) begin
      if (pause_left == 2'd2) begin
        pause_left <= 2'd1;
      end else if (stop) begin
        pause_left <= 2'd2;
        if (pause_left == 2'd0) begin
          pause_count <= pause_count + 4'd1;
        end
      end else begin
        pause_left <= 2'd0;
      end
    end
    if (clk_rx) begin
      edge_count <= edge_count + 4'd1;
    end
    if (age != 3'd7) begin
      age <= age + 3'd1;
    end
  end

  assign clk_core = core_level;
  assign core_sample = !core_level;
  assign clk_rx = rx_count == 2'd2 && pause_left == 2'd0;

  // both resets are low in the first three steps
  assign reset_n = age >= 3'd3;

  assign pauses = pause_count;
  assign edges = edge_count;

endmodule
