// asynchronous reset as a simulator applies it: the register takes its reset value when the reset
// becomes active and at a clock edge while it is active or was active just before the edge. a reset
// that is active from the first step with no edge yet leaves the register at its start value, which
// is the case that the awake terms of the clock gates are there for.
(* techmap_celltype = "$aldff" *)
module reset_event_aldff (CLK, ALOAD, AD, D, Q);

  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ALOAD_POLARITY = 1'b1;

  input              CLK;
  input              ALOAD;
  input  [WIDTH-1:0] AD;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire             clock = CLK_POLARITY ? CLK : !CLK;
  wire             reset = ALOAD_POLARITY ? ALOAD : !ALOAD;
  wire             clock_past;
  wire             reset_past;
  wire [WIDTH-1:0] data_past;
  wire [WIDTH-1:0] value_past;
  wire             clock_edge;
  wire             reset_event;

  \$ff #(.WIDTH(1)) u_clock_past (.D(clock), .Q(clock_past));
  \$ff #(.WIDTH(1)) u_reset_past (.D(reset), .Q(reset_past));
  \$ff #(.WIDTH(WIDTH)) u_data_past (.D(D), .Q(data_past));
  \$ff #(.WIDTH(WIDTH)) u_value_past (.D(Q), .Q(value_past));

  assign clock_edge = clock && !clock_past;
  assign reset_event = (reset && !reset_past) || (clock_edge && (reset || reset_past));

  assign Q = reset_event ? AD : clock_edge ? data_past : value_past;

endmodule

(* techmap_celltype = "$adff" *)
module reset_event_adff (CLK, ARST, D, Q);

  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  parameter ARST_POLARITY = 1'b1;
  parameter ARST_VALUE = 0;

  input              CLK;
  input              ARST;
  input  [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;

  wire [WIDTH-1:0] reset_value = ARST_VALUE;

  \$aldff #(
    .WIDTH(WIDTH),
    .CLK_POLARITY(CLK_POLARITY),
    .ALOAD_POLARITY(ARST_POLARITY)
  ) u_register (
    .CLK(CLK),
    .ALOAD(ARST),
    .AD(reset_value),
    .D(D),
    .Q(Q)
  );

endmodule
