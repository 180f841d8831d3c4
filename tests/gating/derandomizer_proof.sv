module derandomizer_proof
  import drs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_begin,
  input  logic        write_valid,
  input  logic [1:0]  write_kind,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        release_valid,
  input  logic [3:0]  release_words
);

  logic             scan_en;
  logic [1:0]       room;
  logic [1:0]       event_available;
  logic [1:0][7:0]  read_base;
  logic [1:0][31:0] read_data;

  assign scan_en = 1'b0;

  proof_reset u_reset (.*);

  drs_derandomizer_1_1 u_old (
    .*,
    .room(room[0]),
    .event_available(event_available[0]),
    .read_base(read_base[0]),
    .read_data(read_data[0])
  );

  drs_derandomizer u_new (
    .*,
    .room(room[1]),
    .event_available(event_available[1]),
    .read_base(read_base[1]),
    .read_data(read_data[1])
  );

  // macro pins of both copies, and whether they have agreed at every clock edge so far
  logic pins_equal;
  logic pins_agreed = 1'b1;

  assign pins_equal = u_old.u_dr_sram.u_macro.pins == u_new.u_dr_sram.u_macro.pins;

  always_ff @(posedge clk) begin
    if (!pins_equal) begin
      pins_agreed <= 1'b0;
    end
  end

  // an SRAM that has seen the same inputs gives the same read data, and any read data otherwise
  always_comb begin
    assume (!pins_agreed || u_old.u_dr_sram.u_macro.B_DOUT == u_new.u_dr_sram.u_macro.B_DOUT);
  end

  always_comb begin
    assert (room[0] == room[1]);
    assert (event_available[0] == event_available[1]);
    assert (read_base[0] == read_base[1]);
    assert (read_data[0] == read_data[1]);

    // every register
    assert (pins_equal);
    assert (pins_agreed);
    assert (u_old.write_pointer == u_new.write_pointer);
    assert (u_old.read_pointer == u_new.read_pointer);
    assert (u_old.completed_pointer == u_new.completed_pointer);
    assert (u_old.base == u_new.base);
  end

endmodule
