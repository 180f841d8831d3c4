// the receive FIFO group is wired here as the top level wires it, once for each release
module rx_group_1_1
  import drs_pkg::*;
(
  input  logic                      clk_rx,
  input  logic                      rst_rx_n,
  input  logic [8*CHANNELS-1:0]     rx_data,
  input  logic [CHANNELS-1:0]       rx_valid,
  input  logic                      run_request,
  input  logic [1:0]                read_address,
  output logic [2:0]                write_pointer_gray,
  output logic                      run_acknowledge,
  output logic [CHANNELS-1:0][15:0] read_word
);

  logic [CHANNELS-1:0] valid_registered;
  logic                word_phase;
  logic                write_enable;
  logic [1:0]          write_address;

  drs_rx_control_1_1 u_rx_control (.*);

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_rx_fifo
    drs_rx_fifo_1_1 u_rx_fifo (
      .clk_rx(clk_rx),
      .rst_rx_n(rst_rx_n),
      .rx_data(rx_data[8*channel +: 8]),
      .rx_valid(rx_valid[channel]),
      .word_phase(word_phase),
      .write_enable(write_enable),
      .write_address(write_address),
      .valid_registered(valid_registered[channel]),
      .read_address(read_address),
      .read_word(read_word[channel])
    );
  end

endmodule

module rx_group
  import drs_pkg::*;
(
  input  logic                      clk_rx,
  input  logic                      rst_rx_n,
  input  logic                      scan_en,
  input  logic [8*CHANNELS-1:0]     rx_data,
  input  logic [CHANNELS-1:0]       rx_valid,
  input  logic                      run_request,
  input  logic [1:0]                read_address,
  output logic [2:0]                write_pointer_gray,
  output logic                      run_acknowledge,
  output logic [CHANNELS-1:0][15:0] read_word
);

  logic [CHANNELS-1:0] valid_registered;
  logic [3:0]          entry_enable;
  logic                pair_enable;

  drs_rx_control u_rx_control (.*);

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_rx_fifo
    drs_rx_fifo u_rx_fifo (
      .clk_rx(clk_rx),
      .rst_rx_n(rst_rx_n),
      .scan_en(scan_en),
      .rx_data(rx_data[8*channel +: 8]),
      .rx_valid(rx_valid[channel]),
      .entry_enable(entry_enable),
      .pair_enable(pair_enable),
      .valid_registered(valid_registered[channel]),
      .read_address(read_address),
      .read_word(read_word[channel])
    );
  end

endmodule

module rx_proof
  import drs_pkg::*;
(
  input  logic                  clk_rx,
  input  logic                  rst_rx_n,
  input  logic [8*CHANNELS-1:0] rx_data,
  input  logic [CHANNELS-1:0]   rx_valid,
  input  logic                  run_request,
  input  logic [1:0]            read_address
);

  logic                      scan_en;
  logic [1:0][2:0]           write_pointer_gray;
  logic [1:0]                run_acknowledge;
  logic [CHANNELS-1:0][15:0] read_word [2];

  assign scan_en = 1'b0;

  proof_reset u_reset (
    .clk(clk_rx),
    .rst_n(rst_rx_n)
  );

  rx_group_1_1 u_old (
    .*,
    .write_pointer_gray(write_pointer_gray[0]),
    .run_acknowledge(run_acknowledge[0]),
    .read_word(read_word[0])
  );

  rx_group u_new (
    .*,
    .write_pointer_gray(write_pointer_gray[1]),
    .run_acknowledge(run_acknowledge[1]),
    .read_word(read_word[1])
  );

  always_comb begin
    assert (write_pointer_gray[0] == write_pointer_gray[1]);
    assert (run_acknowledge[0] == run_acknowledge[1]);
    assert (read_word[0] == read_word[1]);
    assert (u_old.valid_registered == u_new.valid_registered);

    // control registers
    assert (u_old.u_rx_control.request_synced == u_new.u_rx_control.request_synced);
    assert (u_old.u_rx_control.u_sync_request.stage_1 == u_new.u_rx_control.u_sync_request.stage_1);
    assert (u_old.u_rx_control.framed_q == u_new.u_rx_control.framed_q);
    assert (u_old.u_rx_control.phase_q == u_new.u_rx_control.phase_q);
    assert (u_old.u_rx_control.active == u_new.u_rx_control.active);
    assert (u_old.u_rx_control.write_pointer == u_new.u_rx_control.write_pointer);
  end

  // registers of each FIFO
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    always_comb begin
      assert (u_old.g_rx_fifo[channel].u_rx_fifo.data_q == u_new.g_rx_fifo[channel].u_rx_fifo.data_q);
      assert (u_old.g_rx_fifo[channel].u_rx_fifo.valid_q == u_new.g_rx_fifo[channel].u_rx_fifo.valid_q);
      assert (u_old.g_rx_fifo[channel].u_rx_fifo.first_word == u_new.g_rx_fifo[channel].u_rx_fifo.first_word);
      for (int entry = 0; entry < 4; entry++) begin
        assert (u_old.g_rx_fifo[channel].u_rx_fifo.storage[entry] == u_new.g_rx_fifo[channel].u_rx_fifo.storage[entry]);
      end

      // release 2.0 loads its FIFO registers at the first edge after reset whatever the enables, so
      // they must still hold their reset values there
      assert (u_new.u_rx_control.rx_awake || u_new.g_rx_fifo[channel].u_rx_fifo.valid_q == 1'b0);
      assert (u_new.u_rx_control.rx_awake || u_new.g_rx_fifo[channel].u_rx_fifo.first_word == 8'h00);
      for (int entry = 0; entry < 4; entry++) begin
        assert (u_new.u_rx_control.rx_awake || u_new.g_rx_fifo[channel].u_rx_fifo.storage[entry] == 16'h0000);
      end
    end
  end

endmodule
