module derandomizer_reset_proof
  import drs_pkg::*;
(
  input  logic        event_begin,
  input  logic        write_valid,
  input  logic [1:0]  write_kind,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        release_valid,
  input  logic [3:0]  release_words,
  output logic        room,
  output logic        event_available,
  output logic [7:0]  read_base,
  output logic [31:0] read_data
);

  logic clk;
  logic rst_n;
  logic check;

  // rst_core_n for 8 clk_tx cycles
  reset_proof_sequence #(.LOW_EDGES(24)) u_sequence (.*);

  drs_derandomizer u_derandomizer (
    .*,
    .scan_en(1'b0)
  );

  // empty, with the SRAM's contents and read data free
  always_comb begin
    if (check) begin
      assert (u_derandomizer.derandomizer_awake == 1'b0);
      assert (u_derandomizer.write_pointer == 9'd0);
      assert (u_derandomizer.completed_pointer == 9'd0);
      assert (u_derandomizer.base == 8'd0);
      assert (u_derandomizer.read_pointer == 9'd0);
      assert (u_derandomizer.room == 1'b0);
    end
  end

endmodule
