// the clocks of pause_clocks.v at half the step, so that a clk_rx edge can also fall just before or
// just after a core edge. clk_core has a period of four steps and clk_rx of six, each from a free
// phase. At an odd offset no edges coincide.
module rx_pause_clocks (
  input        stop,
  output       clk_core,
  output       clk_rx,
  output       core_sample,
  output       reset_n,
  output [3:0] pauses,
  output [3:0] edges
);

  reg [1:0] core_count;
  reg [2:0] rx_count;
  reg [1:0] pause_left = 2'd0;
  reg [3:0] pause_count = 4'd0;
  reg [3:0] edge_count = 4'd0;
  reg [3:0] age = 4'd0;

  always @* assume (rx_count <= 3'd5);

  // pauses as in pause_clocks.v
  always @($global_clock) begin
    core_count <= core_count + 2'd1;
    rx_count <= rx_count == 3'd5 ? 3'd0 : rx_count + 3'd1;
    if (rx_count == 3'd5) begin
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
    if (rx_count == 3'd3 && pause_left == 2'd0) begin
      edge_count <= edge_count + 4'd1;
    end
    if (age != 4'd15) begin
      age <= age + 4'd1;
    end
  end

  // clk_core rises as its count reaches 2, clk_rx as its count reaches 3
  assign clk_core = core_count[1];
  assign core_sample = core_count == 2'd1;
  assign clk_rx = rx_count >= 3'd3 && pause_left == 2'd0;

  // both resets are low in the first six steps
  assign reset_n = age >= 4'd6;

  assign pauses = pause_count;
  assign edges = edge_count;

endmodule
