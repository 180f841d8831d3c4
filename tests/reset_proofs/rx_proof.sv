// the receive control and its twelve FIFOs, wired as the top level wires them
module rx_reset_proof
  import drs_pkg::*;
(
  input  logic [8*CHANNELS-1:0]     rx_data,
  input  logic [CHANNELS-1:0]       rx_valid,
  input  logic                      run_request,
  input  logic [1:0]                read_address,
  output logic [2:0]                write_pointer_gray,
  output logic                      run_acknowledge,
  output logic [CHANNELS-1:0][15:0] read_word
);

  logic                clk_rx;
  logic                rst_rx_n;
  logic                check;
  logic [CHANNELS-1:0] valid_registered;
  logic [3:0]          entry_enable;
  logic                pair_enable;

  // rst_rx_n for 8 clk_rx cycles
  reset_proof_sequence #(.LOW_EDGES(8)) u_sequence (
    .clk(clk_rx),
    .rst_n(rst_rx_n),
    .check(check)
  );

  drs_rx_control u_rx_control (.*);

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_rx_fifo
    drs_rx_fifo u_rx_fifo (
      .clk_rx(clk_rx),
      .rst_rx_n(rst_rx_n),
      .scan_en(1'b0),
      .rx_data(rx_data[8*channel +: 8]),
      .rx_valid(rx_valid[channel]),
      .entry_enable(entry_enable),
      .pair_enable(pair_enable),
      .valid_registered(valid_registered[channel]),
      .read_address(read_address),
      .read_word(read_word[channel])
    );
  end

  // control
  always_comb begin
    if (check) begin
      assert (u_rx_control.u_sync_request.stage_1 == 1'b0);
      assert (u_rx_control.u_sync_request.stage_2 == 1'b0);
      assert (u_rx_control.framed_q == 1'b0);
      assert (u_rx_control.phase_q == 1'b0);
      assert (u_rx_control.active == 1'b0);
      assert (u_rx_control.write_pointer == 3'd0);
      assert (u_rx_control.write_pointer_gray == 3'd0);
      assert (u_rx_control.rx_awake == 1'b0);
    end
  end

  // each FIFO
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    always_comb begin
      if (check) begin
        assert (g_rx_fifo[channel].u_rx_fifo.data_q == 8'h00);
        assert (g_rx_fifo[channel].u_rx_fifo.valid_q == 1'b0);
        assert (g_rx_fifo[channel].u_rx_fifo.first_word == 8'h00);
        for (int entry = 0; entry < 4; entry++) begin
          assert (g_rx_fifo[channel].u_rx_fifo.storage[entry] == 16'h0000);
        end
      end
    end
  end

endmodule
