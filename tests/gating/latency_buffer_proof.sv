module latency_buffer_proof
  import drs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [1:0]                slot,
  input  logic [8:0]                row_counter,
  input  logic                      running,
  input  logic                      restart,
  input  logic                      row_capture,
  input  logic [CHANNELS-1:0][15:0] rx_row,
  input  logic                      read_request,
  input  logic [8:0]                read_address
);

  logic                scan_en;
  logic [1:0]          read_valid;
  logic [ROW_BITS-1:0] read_data [2];
  logic [1:0][9:0]     rows_written;

  assign scan_en = 1'b0;

  proof_reset u_reset (.*);

  drs_latency_buffer_1_1 u_old (
    .*,
    .read_valid(read_valid[0]),
    .read_data(read_data[0]),
    .rows_written(rows_written[0])
  );

  drs_latency_buffer u_new (
    .*,
    .read_valid(read_valid[1]),
    .read_data(read_data[1]),
    .rows_written(rows_written[1])
  );

  // macro pins of both copies, and whether they have agreed at every clock edge so far
  logic [2:0] pins_equal;
  logic       pins_agreed = 1'b1;

  assign pins_equal[0] = u_old.u_lb_sram0.u_macro.pins == u_new.u_lb_sram0.u_macro.pins;
  assign pins_equal[1] = u_old.u_lb_sram1.u_macro.pins == u_new.u_lb_sram1.u_macro.pins;
  assign pins_equal[2] = u_old.u_lb_sram2.u_macro.pins == u_new.u_lb_sram2.u_macro.pins;

  always_ff @(posedge clk) begin
    if (!(&pins_equal)) begin
      pins_agreed <= 1'b0;
    end
  end

  // an SRAM that has seen the same inputs gives the same read data, and any read data otherwise
  always_comb begin
    assume (!pins_agreed || u_old.u_lb_sram0.u_macro.A_DOUT == u_new.u_lb_sram0.u_macro.A_DOUT);
    assume (!pins_agreed || u_old.u_lb_sram1.u_macro.A_DOUT == u_new.u_lb_sram1.u_macro.A_DOUT);
    assume (!pins_agreed || u_old.u_lb_sram2.u_macro.A_DOUT == u_new.u_lb_sram2.u_macro.A_DOUT);
  end

  // outputs: the read data are used only while read_valid is high
  always_comb begin
    assert (read_valid[0] == read_valid[1]);
    assert (rows_written[0] == rows_written[1]);
    assert (!read_valid[0] || read_data[0] == read_data[1]);
  end

  // registers
  always_comb begin
    assert (&pins_equal);
    assert (pins_agreed);
    assert (u_old.row == u_new.row);
    assert (u_old.macro_enable == u_new.macro_enable);
    assert (u_old.macro_write == u_new.macro_write);
    assert (u_old.macro_address == u_new.macro_address);
    assert (u_old.read_sampled == u_new.read_sampled);
    assert (u_old.read_captured == u_new.read_captured);
    assert (!u_old.read_captured || u_old.capture == u_new.capture);
  end

endmodule
