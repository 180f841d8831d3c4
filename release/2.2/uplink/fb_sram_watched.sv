// frame buffer that keeps one entry, at an address that is free and held: its reads return the data
// last written there, and reads of any other entry return free data, held until the next read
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

  logic [7:0]  watched;
  logic [15:0] stored;

  // cut free in the proof script, which makes it free at every step. it is held here only so that the
  // harness reaches it by name.
  logic [15:0] any_data;

  always_ff @(posedge clk_write) begin
    watched <= watched;
    any_data <= any_data;
    if (write_enable && write_address == watched) begin
      stored <= write_data;
    end
  end

  always_ff @(posedge clk_read) begin
    if (read_enable) begin
      read_data <= read_address == watched ? stored : any_data;
    end
  end

endmodule
