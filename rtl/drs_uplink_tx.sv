module drs_uplink_tx
  import drs_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        fb_write_enable,
  input  logic [7:0]  fb_write_address,
  input  logic [15:0] fb_write_data,
  input  logic [8:0]  write_pointer,
  input  logic        core_running,
  output logic [8:0]  read_pointer,
  output logic        tx_running,
  output logic [7:0]  up_data
);

  logic        read_enable;
  logic [15:0] read_data;

  drs_fb_sram u_fb_sram (
    .clk_write(clk_core),
    .write_enable(fb_write_enable),
    .write_address(fb_write_address),
    .write_data(fb_write_data),
    .clk_read(clk_tx),
    .read_enable(read_enable),
    .read_address(read_pointer[7:0]),
    .read_data(read_data)
  );

  // core side sampled on the 1:3 crossing
  logic       core_running_sampled;
  logic [8:0] write_pointer_sampled;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      tx_running <= 1'b0;
      core_running_sampled <= 1'b0;
      write_pointer_sampled <= '0;
    end else begin
      tx_running <= 1'b1;
      core_running_sampled <= core_running;
      write_pointer_sampled <= write_pointer;
    end
  end

  // one entry every two cycles, the next read issued with the second byte
  logic       data_ready;
  logic       high_pending;
  logic [7:0] high_byte;

  assign read_enable = core_running_sampled && !data_ready && read_pointer != write_pointer_sampled;

  always_ff @(posedge clk_tx or negedge rst_tx_n) begin
    if (!rst_tx_n) begin
      read_pointer <= '0;
      data_ready <= 1'b0;
      high_pending <= 1'b0;
      high_byte <= '0;
      up_data <= IDLE_BYTE;
    end else if (!core_running_sampled) begin
      read_pointer <= '0;
      data_ready <= 1'b0;
      high_pending <= 1'b0;
      up_data <= IDLE_BYTE;
    end else begin
      data_ready <= read_enable;
      if (read_enable) begin
        read_pointer <= read_pointer + 9'd1;
      end
      if (data_ready) begin
        up_data <= read_data[7:0];
        high_byte <= read_data[15:8];
        high_pending <= 1'b1;
      end else if (high_pending) begin
        up_data <= high_byte;
        high_pending <= 1'b0;
      end else begin
        up_data <= IDLE_BYTE;
      end
    end
  end

endmodule
