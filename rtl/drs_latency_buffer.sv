module drs_latency_buffer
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
  input  logic [8:0]                read_address,
  output logic                      read_valid,
  output logic [ROW_BITS-1:0]       read_data,
  output logic [9:0]                rows_written
);

  logic [ROW_BITS-1:0] row;
  logic                macro_enable;
  logic                macro_write;
  logic [8:0]          macro_address;
  logic [ROW_BITS-1:0] macro_read_data;
  logic [ROW_BITS-1:0] capture;
  logic                read_sampled;
  logic                read_captured;

  // destination of the receive crossing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row <= '0;
    end else if (row_capture) begin
      row <= rx_row;
    end
  end

  // macro pin registers
  // slot 2 loads the write of the next slot 0, whose row counter is one ahead
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_address <= 9'd0;
    end else if (slot == 2'd2) begin
      macro_enable <= running && !restart;
      macro_write <= 1'b1;
      macro_address <= row_counter + 9'd1;
    end else begin
      macro_enable <= read_request;
      macro_write <= 1'b0;
      macro_address <= read_address;
    end
  end

  drs_lb_sram u_lb_sram0 (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(row[63:0]),
    .read_data(macro_read_data[63:0])
  );

  drs_lb_sram u_lb_sram1 (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(row[127:64]),
    .read_data(macro_read_data[127:64])
  );

  drs_lb_sram u_lb_sram2 (
    .clk(clk),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(row[191:128]),
    .read_data(macro_read_data[191:128])
  );

  // capture at the macro pins, with no logic in front because the read data arrive late
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture <= macro_read_data;
    end
  end

  // read pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      read_captured <= 1'b0;
    end else begin
      read_sampled <= macro_enable && !macro_write;
      read_captured <= read_sampled;
    end
  end

  assign read_valid = read_captured;
  assign read_data = capture;

  // rows written since the last start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_written <= 10'd0;
    end else if (restart) begin
      rows_written <= 10'd0;
    end else if (macro_enable && macro_write && rows_written != 10'(ROWS)) begin
      rows_written <= rows_written + 10'd1;
    end
  end

endmodule
