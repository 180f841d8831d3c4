module drs_crc16 (
  input  logic [15:0] crc_in,
  input  logic [7:0]  data,
  output logic [15:0] crc_out
);

  // polynomial 0x1021, most significant bit first
  logic [15:0] state;

  always_comb begin
    state = crc_in ^ {data, 8'h00};
    for (int step = 0; step < 8; step++) begin
      if (state[15]) begin
        state = {state[14:0], 1'b0} ^ 16'h1021;
      end else begin
        state = {state[14:0], 1'b0};
      end
    end
    crc_out = state;
  end

endmodule
