// the link scheduler and both uplinks of release 2.2 with free derandomizer inputs, checked for the
// core reset: every byte that an uplink sends after a clk_tx edge is idle or was written by the
// scheduler after the last core reset, also when clk_tx stops through the reset.
//
// assumptions:
// - clk_tx rises with every third clk_core edge and may skip any of them, also through a whole core
//   reset. clk_core runs.
// - both domains start in reset, and either reset pin may fall and rise again at any core edge after
//   that, through the reset synchronizers. this takes in every reset of the minimum length. the
//   spoiled copies are run with the core reset at its minimum of 8 clk_tx cycles (RESET_MINIMUM).
// - the derandomizer side changes only at core edges, shows no event during the core reset, and an
//   event that it shows stays shown until the scheduler releases it.
// - each core reset starts a new epoch, counted modulo 8 in the top three bits of every byte that the
//   scheduler writes, and no written byte is 0xBC. the scheduler's data word, CRC and frame-buffer data
//   are cut free, and only these tags are assumed of the data.
// - each frame buffer keeps one entry, at a free address, and returns free bytes of the current epoch
//   for the others, so that the kept entry stands for any one of them.
module uplink_reset_proof
  import drs_pkg::*;
(
  input logic                   clk_core,
  input logic                   tx_clock_running,
  input logic                   rst_core_pin_n,
  input logic                   rst_tx_pin_n,
  input logic [LANES-1:0]       event_available,
  input logic [LANES-1:0][7:0]  read_base,
  input logic [LANES-1:0][31:0] read_data
);

  // clk_tx from clk_core through a clock gate, which the proof script turns into enables
  logic [1:0] tx_count;
  logic       tx_edge;
  logic       tx_gate;
  logic       clk_tx;
  logic       first_cycle = 1'b1;

  always_ff @(posedge clk_core) begin
    tx_count <= tx_count == 2'd2 ? 2'd0 : tx_count + 2'd1;
    first_cycle <= 1'b0;
  end

  assign tx_edge = tx_count == 2'd2 && tx_clock_running;

  always_latch begin
    if (!clk_core) begin
      tx_gate = tx_edge;
    end
  end

  assign clk_tx = clk_core & tx_gate;

  always_comb begin
    assume (tx_count <= 2'd2);
  end

  // domain resets
  logic core_reset_n;
  logic tx_reset_n;

  drs_reset_sync u_reset_sync_core (
    .clk(clk_core),
    .rst_pin_n(rst_core_pin_n),
    .test_mode(1'b0),
    .rst_n(core_reset_n)
  );

  drs_reset_sync u_reset_sync_tx (
    .clk(clk_tx),
    .rst_pin_n(rst_tx_pin_n),
    .test_mode(1'b0),
    .rst_n(tx_reset_n)
  );

  always_comb begin
    if (first_cycle) begin
      assume (!rst_core_pin_n && !rst_tx_pin_n);
      assume (!u_reset_sync_core.stage_1 && !u_reset_sync_core.stage_2);
      assume (!u_reset_sync_tx.stage_1 && !u_reset_sync_tx.stage_2);
    end
  end

`ifdef RESET_MINIMUM
  // a core reset pin that falls stays low for 24 core edges, counted whether clk_tx runs or not. the
  // reset at the start may be shorter.
  logic [4:0] core_low_edges = 5'd24;

  always_ff @(posedge clk_core) begin
    if (rst_core_pin_n) begin
      core_low_edges <= 5'd0;
    end else if (core_low_edges != 5'd24) begin
      core_low_edges <= core_low_edges + 5'd1;
    end
  end

  always_comb begin
    if (core_low_edges != 5'd0 && core_low_edges != 5'd24) begin
      assume (!rst_core_pin_n);
    end
  end
`endif

  // scheduler and uplinks
  logic [LANES-1:0]       dr_read_enable;
  logic [LANES-1:0][7:0]  dr_read_address;
  logic [LANES-1:0]       release_valid;
  logic [LANES-1:0][3:0]  release_words;
  logic [LINKS-1:0]       fb_write_enable;
  logic [LINKS-1:0][7:0]  fb_write_address;
  logic [LINKS-1:0][15:0] fb_write_data;
  logic [LINKS-1:0][8:0]  fb_write_pointer;
  logic [LINKS-1:0][8:0]  fb_read_pointer;
  logic [LINKS-1:0]       tx_running;
  logic [LINKS-1:0]       enable_seen;
  logic                   link_enable;
  logic [LINKS-1:0]       frame_sent;
  logic                   tx_reset_seen;
  logic [LINKS-1:0][7:0]  up_data;

  drs_link_scheduler u_scheduler (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(1'b0),
    .event_available(event_available),
    .read_base(read_base),
    .read_enable(dr_read_enable),
    .read_address(dr_read_address),
    .read_data(read_data),
    .release_valid(release_valid),
    .release_words(release_words),
    .fb_write_enable(fb_write_enable),
    .fb_write_address(fb_write_address),
    .fb_write_data(fb_write_data),
    .fb_write_pointer(fb_write_pointer),
    .fb_read_pointer(fb_read_pointer),
    .tx_running(tx_running),
    .enable_seen(enable_seen),
    .link_enable(link_enable),
    .frame_sent(frame_sent),
    .tx_reset_seen(tx_reset_seen)
  );

  drs_uplink_tx u_uplink_0 (
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .rst_tx_n(tx_reset_n),
    .fb_write_enable(fb_write_enable[0]),
    .fb_write_address(fb_write_address[0]),
    .fb_write_data(fb_write_data[0]),
    .write_pointer(fb_write_pointer[0]),
    .link_enable(link_enable),
    .read_pointer(fb_read_pointer[0]),
    .tx_running(tx_running[0]),
    .enable_seen(enable_seen[0]),
    .up_data(up_data[0])
  );

  drs_uplink_tx u_uplink_1 (
    .clk_core(clk_core),
    .clk_tx(clk_tx),
    .rst_tx_n(tx_reset_n),
    .fb_write_enable(fb_write_enable[1]),
    .fb_write_address(fb_write_address[1]),
    .fb_write_data(fb_write_data[1]),
    .write_pointer(fb_write_pointer[1]),
    .link_enable(link_enable),
    .read_pointer(fb_read_pointer[1]),
    .tx_running(tx_running[1]),
    .enable_seen(enable_seen[1]),
    .up_data(up_data[1])
  );

  // derandomizer side
  logic [LANES-1:0] sampled_available;
  logic [LANES-1:0] sampled_release;

  always_ff @(posedge clk_core or negedge core_reset_n) begin
    if (!core_reset_n) begin
      sampled_available <= '0;
      sampled_release <= '0;
    end else begin
      sampled_available <= event_available;
      sampled_release <= release_valid;
    end
  end

  always_comb begin
    if (!core_reset_n) begin
      assume (event_available == '0);
    end
    for (int j = 0; j < LANES; j++) begin
      if (core_reset_n && sampled_available[j] && !sampled_release[j]) begin
        assume (event_available[j]);
      end
    end
  end

  // epochs
  // the epoch steps at the first core edge in each core reset, so a byte sent by an edge in the reset
  // is held to the new epoch
  logic [2:0] epoch = 3'd0;
  logic       core_was_running = 1'b0;

  always_ff @(posedge clk_core) begin
    core_was_running <= core_reset_n;
    if (core_was_running && !core_reset_n) begin
      epoch <= epoch + 3'd1;
    end
  end

  function automatic logic in_epoch(input logic [7:0] data, input logic [2:0] tag);
    in_epoch = data[7:5] == tag && data != IDLE_BYTE;
  endfunction

  logic [LINKS-1:0][15:0] kept;
  logic [LINKS-1:0][15:0] free_data;

  assign kept = {u_uplink_1.u_fb_sram.stored, u_uplink_0.u_fb_sram.stored};
  assign free_data = {u_uplink_1.u_fb_sram.any_data, u_uplink_0.u_fb_sram.any_data};

  always_comb begin
    for (int l = 0; l < LINKS; l++) begin
      if (first_cycle) begin
        assume (kept[l][15:13] != 3'd0 && kept[l][7:5] != 3'd0);
      end
      if (fb_write_enable[l]) begin
        assume (in_epoch(fb_write_data[l][7:0], epoch) && in_epoch(fb_write_data[l][15:8], epoch));
      end
      assume (in_epoch(free_data[l][7:0], epoch) && in_epoch(free_data[l][15:8], epoch));
    end
  end

  // bytes sent
  logic tx_edge_before = 1'b0;

  always_ff @(posedge clk_core) begin
    tx_edge_before <= tx_edge;
  end

`ifdef CHECK_FRESH
  always_comb begin
    if (tx_edge_before) begin
      for (int l = 0; l < LINKS; l++) begin
        assert (up_data[l] == IDLE_BYTE || up_data[l][7:5] == epoch);
      end
    end
  end
`endif

endmodule
