// the receive start against its copy with mutant 18, in which a restart sets START_FILL bit 1.
// tick is the time step. clk_core has a period of 4 steps and clk_rx one of 6, at the phase that
// rx_phase_start picks before the first step, which is the frequency ratio of the specification. each reset
// pin, once low, stays low for its minimum length (24 cycles of clk_core, 8 of clk_rx).
module start_fill_miter
  import drs_pkg::*;
(
  input  logic                tick,
  input  logic [2:0]          rx_phase_start,
  input  logic                core_reset_request_n,
  input  logic                rx_reset_request_n,
  input  logic                fcmd_bx_reset,
  input  logic [CHANNELS-1:0] valid_registered,
  output logic                mismatch
);

  // clocks
  logic       started;
  logic [2:0] rx_offset;
  logic [3:0] step;
  logic [2:0] rx_step;
  logic       clk_core;
  logic       clk_rx;

  always_ff @(posedge tick) begin
    if (!started) begin
      started <= 1'b1;
      rx_offset <= rx_phase_start < 3'd6 ? rx_phase_start : 3'd0;
    end
    step <= step == 4'd11 ? 4'd0 : step + 4'd1;
  end

  assign rx_step = 3'((4'(rx_offset) + step) % 4'd6);
  assign clk_core = started && step[1:0] < 2'd2;
  assign clk_rx = started && rx_step < 3'd3;

  // reset pins held low for their minimum length
  logic [4:0] core_hold;
  logic [3:0] rx_hold;
  logic       rst_core_n;
  logic       rst_rx_n;

  always_ff @(posedge clk_core) begin
    if (!core_reset_request_n) core_hold <= 5'd24;
    else if (core_hold != 5'd0) core_hold <= core_hold - 5'd1;
  end

  always_ff @(posedge clk_rx) begin
    if (!rx_reset_request_n) rx_hold <= 4'd8;
    else if (rx_hold != 4'd0) rx_hold <= rx_hold - 4'd1;
  end

  assign rst_core_n = started && core_reset_request_n && core_hold == 5'd0;
  assign rst_rx_n = started && rx_reset_request_n && rx_hold == 4'd0;

  logic core_reset_n;
  logic rx_reset_n;

  drs_reset_sync u_reset_sync_core (.clk(clk_core), .rst_pin_n(rst_core_n), .test_mode(1'b0), .rst_n(core_reset_n));
  drs_reset_sync u_reset_sync_rx (.clk(clk_rx), .rst_pin_n(rst_rx_n), .test_mode(1'b0), .rst_n(rx_reset_n));

  // timer
  logic        aligned;
  logic [1:0]  slot;
  logic [11:0] bx_number;
  logic [8:0]  row_counter;
  logic        bx_reset_slip;

  drs_bx_timer u_bx_timer (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .fcmd_bx_reset(fcmd_bx_reset),
    .aligned(aligned),
    .slot(slot),
    .bx_number(bx_number),
    .row_counter(row_counter),
    .bx_reset_slip(bx_reset_slip)
  );

  // both copies of the receive handshake and start
  logic [1:0]      word_phase;
  logic [1:0]      write_enable;
  logic [1:0][1:0] write_address;
  logic [1:0][2:0] write_pointer_gray;
  logic [1:0]      run_acknowledge;
  logic [1:0]      run_request;
  logic [1:0][1:0] read_address;
  logic [1:0]      row_capture;
  logic [1:0]      running;
  logic [1:0]      started_once;
  logic [1:0]      restart;
  logic [1:0][1:0] start_fill;
  logic [1:0][1:0] rx_phase;

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    drs_rx_control u_rx_control (
      .clk_rx(clk_rx),
      .rst_rx_n(rx_reset_n),
      .valid_registered(valid_registered),
      .run_request(run_request[copy]),
      .word_phase(word_phase[copy]),
      .write_enable(write_enable[copy]),
      .write_address(write_address[copy]),
      .write_pointer_gray(write_pointer_gray[copy]),
      .run_acknowledge(run_acknowledge[copy])
    );
  end

  drs_rx_start u_design (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .aligned(aligned),
    .slot(slot),
    .write_pointer_gray(write_pointer_gray[0]),
    .run_acknowledge(run_acknowledge[0]),
    .run_request(run_request[0]),
    .read_address(read_address[0]),
    .row_capture(row_capture[0]),
    .running(running[0]),
    .started_once(started_once[0]),
    .restart(restart[0]),
    .start_fill(start_fill[0]),
    .rx_phase(rx_phase[0])
  );

  drs_rx_start_mutant u_mutant (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .aligned(aligned),
    .slot(slot),
    .write_pointer_gray(write_pointer_gray[1]),
    .run_acknowledge(run_acknowledge[1]),
    .run_request(run_request[1]),
    .read_address(read_address[1]),
    .row_capture(row_capture[1]),
    .running(running[1]),
    .started_once(started_once[1]),
    .restart(restart[1]),
    .start_fill(start_fill[1]),
    .rx_phase(rx_phase[1])
  );

  assign mismatch = word_phase[0] != word_phase[1] || write_enable[0] != write_enable[1]
                    || write_address[0] != write_address[1] || run_request[0] != run_request[1]
                    || read_address[0] != read_address[1] || row_capture[0] != row_capture[1]
                    || running[0] != running[1] || started_once[0] != started_once[1] || restart[0] != restart[1]
                    || start_fill[0] != start_fill[1] || rx_phase[0] != rx_phase[1];

endmodule
