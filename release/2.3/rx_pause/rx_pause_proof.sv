// the receive path of one channel across the two clocks: the receive control, one FIFO and the
// receive start, with clk_rx free to pause for whole BX. Every sampled word carries its tag in its
// data, the count of pauses before it in the upper half and the count of clk_rx edges in the lower.
// The synchronizers have no metastability here: where edges coincide, each side samples the other's
// value from before the edge.
module rx_pause_proof
  import drs_pkg::*;
(
  input logic stop,
  input logic aligned
);

  logic       clk_core;
  logic       clk_rx;
  logic       reset_n;
  logic       core_sample;
  logic [3:0] pauses;
  logic [3:0] edges;

  rx_pause_clocks u_clocks (.*);

  // slot counter
  logic [1:0] slot;

  always_ff @(posedge clk_core) begin
    slot <= slot == 2'd2 ? 2'd0 : slot + 2'd1;
  end

  always_comb begin
    assume (slot <= 2'd2);
  end

  // receive side
  logic [7:0]          rx_data;
  logic                valid_registered;
  logic [3:0]          entry_enable;
  logic                pair_enable;
  logic [2:0]          write_pointer_gray;
  logic                run_acknowledge;
  logic                word_phase_toggle;
  logic                run_request;
  logic [1:0]          read_address;
  logic [15:0]         read_word;

  assign rx_data = {pauses, edges};

  // the other eleven channels frame with this one
  drs_rx_control u_rx_control (
    .clk_rx(clk_rx),
    .rst_rx_n(reset_n),
    .valid_registered({CHANNELS{valid_registered}}),
    .run_request(run_request),
    .entry_enable(entry_enable),
    .pair_enable(pair_enable),
    .write_pointer_gray(write_pointer_gray),
    .run_acknowledge(run_acknowledge),
    .word_phase_toggle(word_phase_toggle)
  );

  drs_rx_fifo u_rx_fifo (
    .clk_rx(clk_rx),
    .rst_rx_n(reset_n),
    .scan_en(1'b0),
    .rx_data(rx_data),
    .rx_valid(1'b1),
    .entry_enable(entry_enable),
    .pair_enable(pair_enable),
    .valid_registered(valid_registered),
    .read_address(read_address),
    .read_word(read_word)
  );

  // core side
  logic       row_capture;
  logic       running;
  logic       started_once;
  logic       restart;
  logic [1:0] start_fill;
  logic [1:0] rx_phase;

  drs_rx_start u_rx_start (
    .clk(clk_core),
    .rst_n(reset_n),
    .aligned(aligned),
    .slot(slot),
    .write_pointer_gray(write_pointer_gray),
    .run_acknowledge(run_acknowledge),
`ifndef WITHOUT_PHASE
    .word_phase_toggle(word_phase_toggle),
`endif
    .run_request(run_request),
    .read_address(read_address),
    .row_capture(row_capture),
    .running(running),
    .started_once(started_once),
    .restart(restart),
    .start_fill(start_fill),
    .rx_phase(rx_phase)
  );

  // pause count at each entry's write, read from the tag of the word that clk_rx samples at that edge
  logic [3:0] written_after [4];

  always_ff @(posedge clk_rx) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (entry_enable[entry]) begin
        written_after[entry] <= pauses;
      end
    end
  end

  // an entry is checked in the step before the core edge that captures it
  logic [7:0] word_0;
  logic [7:0] word_1;

  assign word_0 = read_word[7:0];
  assign word_1 = read_word[15:8];

  always_comb begin
    if (reset_n && core_sample && row_capture) begin
      pair_of_one_crossing: assert (word_1[7:4] == word_0[7:4] && word_1[3:0] == word_0[3:0] + 4'd1);
`ifndef PAIR_ONLY
      pair_after_last_pause: assert (word_0[7:4] == written_after[read_address]);
`endif
    end
  end

  // reach of the model: a read before any pause, a read after a pause, and a read after the path
  // was restarted by a pause while it ran
`ifdef COVER
  logic stopped_by_pause;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      stopped_by_pause <= 1'b0;
    end else if (running && u_rx_start.paused) begin
      stopped_by_pause <= 1'b1;
    end
  end

  always_comb begin
    if (reset_n && core_sample && row_capture) begin
      cover (pauses == 4'd0);
      cover (written_after[read_address] != 4'd0);
      cover (stopped_by_pause);
    end
  end
`endif

endmodule
