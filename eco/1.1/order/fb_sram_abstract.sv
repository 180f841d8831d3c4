// frame buffer without contents: a read returns any value, held until the next read, because the
// order proofs depend only on the pointers and on where each frame starts
module drs_fb_sram (
  input  logic        clk_write,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [15:0] write_data,
  input  logic        clk_read,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [15:0] read_data
);

  // cut free in the proof script
  logic [15:0] any_data;

  always_ff @(posedge clk_read) begin
    if (read_enable) begin
      read_data <= any_data;
    end
  end

endmodule
