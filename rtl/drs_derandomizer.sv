module drs_derandomizer
  import drs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        event_begin,
  input  logic        write_valid,
  input  logic [1:0]  write_kind,
  input  logic [31:0] write_data,
  output logic        room,
  output logic        event_available,
  output logic [7:0]  read_base,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        release_valid,
  input  logic [3:0]  release_words
);

  localparam int ROOM_WORDS = 3 * FULL_EVENT_WORDS;

  logic [8:0] write_pointer;
  logic [8:0] read_pointer;
  logic [8:0] completed_pointer;
  logic [7:0] base;
  logic [8:0] used;
  logic       payload_write;
  logic       head1_write;
  logic [7:0] write_address;

  assign payload_write = write_valid && write_kind == 2'd0;
  assign head1_write = write_valid && write_kind == 2'd2;
  assign used = write_pointer - read_pointer;

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      completed_pointer <= '0;
      base <= '0;
      room <= 1'b0;
    end else begin
      if (event_begin) begin
        base <= write_pointer[7:0];
        write_pointer <= write_pointer + 9'd2;
      end else if (payload_write) begin
        write_pointer <= write_pointer + 9'd1;
      end
      if (head1_write) begin
        completed_pointer <= write_pointer;
      end
      if (release_valid) begin
        read_pointer <= read_pointer + 9'(release_words);
      end
      room <= used <= 9'(DERANDOMIZER_WORDS - ROOM_WORDS);
    end
  end

  assign event_available = completed_pointer != read_pointer;
  assign read_base = read_pointer[7:0];

  // write address by kind
  always_comb begin
    case (write_kind)
      2'd0: write_address = write_pointer[7:0];
      2'd1: write_address = base;
      default: write_address = base + 8'd1;
    endcase
  end

  drs_dr_sram u_dr_sram (
    .clk(clk),
    .write_enable(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .read_enable(read_enable),
    .read_address(read_address),
    .read_data(read_data)
  );

endmodule
