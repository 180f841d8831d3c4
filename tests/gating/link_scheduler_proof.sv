module link_scheduler_proof
  import drs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       event_available,
  input  logic [LANES-1:0][7:0]  read_base,
  input  logic [LANES-1:0][31:0] read_data,
  input  logic [LINKS-1:0][8:0]  fb_read_pointer,
  input  logic [LINKS-1:0]       tx_running
);

  logic                   scan_en;
  logic [LANES-1:0]       read_enable [2];
  logic [LANES-1:0][7:0]  read_address [2];
  logic [LANES-1:0]       release_valid [2];
  logic [LANES-1:0][3:0]  release_words [2];
  logic [LINKS-1:0]       fb_write_enable [2];
  logic [LINKS-1:0][7:0]  fb_write_address [2];
  logic [LINKS-1:0][15:0] fb_write_data [2];
  logic [LINKS-1:0][8:0]  fb_write_pointer [2];
  logic [LINKS-1:0]       frame_sent [2];
  logic [1:0]             tx_reset_seen;

  assign scan_en = 1'b0;

  proof_reset u_reset (.*);

  drs_link_scheduler_1_1 u_old (
    .*,
    .read_enable(read_enable[0]),
    .read_address(read_address[0]),
    .release_valid(release_valid[0]),
    .release_words(release_words[0]),
    .fb_write_enable(fb_write_enable[0]),
    .fb_write_address(fb_write_address[0]),
    .fb_write_data(fb_write_data[0]),
    .fb_write_pointer(fb_write_pointer[0]),
    .frame_sent(frame_sent[0]),
    .tx_reset_seen(tx_reset_seen[0])
  );

  drs_link_scheduler u_new (
    .*,
    .read_enable(read_enable[1]),
    .read_address(read_address[1]),
    .release_valid(release_valid[1]),
    .release_words(release_words[1]),
    .fb_write_enable(fb_write_enable[1]),
    .fb_write_address(fb_write_address[1]),
    .fb_write_data(fb_write_data[1]),
    .fb_write_pointer(fb_write_pointer[1]),
    .frame_sent(frame_sent[1]),
    .tx_reset_seen(tx_reset_seen[1])
  );

  // derandomizer read data as the SRAMs give them: from the first clock edge on, a lane's read data
  // change only in the cycle after an edge at which its read_enable was high
  logic                   data_known = 1'b0;
  logic [LANES-1:0]       read_enable_q;
  logic [LANES-1:0][31:0] read_data_q;

  always_ff @(posedge clk) begin
    data_known <= 1'b1;
    read_enable_q <= read_enable[0];
    read_data_q <= read_data;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold
    always_comb begin
      assume (!data_known || read_enable_q[lane] || read_data[lane] == read_data_q[lane]);
    end
  end

  // outputs: the frame buffer's address and data are used only with its write enable
  always_comb begin
    assert (read_enable[0] == read_enable[1]);
    assert (read_address[0] == read_address[1]);
    assert (release_valid[0] == release_valid[1]);
    assert (release_words[0] == release_words[1]);
    assert (fb_write_enable[0] == fb_write_enable[1]);
    assert (fb_write_pointer[0] == fb_write_pointer[1]);
    assert (frame_sent[0] == frame_sent[1]);
    assert (tx_reset_seen[0] == tx_reset_seen[1]);
    for (int link = 0; link < LINKS; link++) begin
      assert (!fb_write_enable[0][link] || fb_write_address[0][link] == fb_write_address[1][link]);
      assert (!fb_write_enable[0][link] || fb_write_data[0][link] == fb_write_data[1][link]);
    end
  end

  // registers
  always_comb begin
    assert (u_old.state == u_new.state);
    assert (u_old.lane == u_new.lane);
    assert (u_old.lane_select == u_new.lane_select);
    assert (u_old.last_lane == u_new.last_lane);
    assert (u_old.word_address == u_new.word_address);
    assert (u_old.map_count == u_new.map_count);
    assert (u_old.error_event == u_new.error_event);
    assert (u_old.words == u_new.words);
    assert (u_old.hold_active == u_new.hold_active);
    assert (u_old.entry == u_new.entry);
    assert (u_old.crc_entry == u_new.crc_entry);
    assert (u_old.crc == u_new.crc);
    assert (u_old.link == u_new.link);
    assert (u_old.dropped == u_new.dropped);
    assert (u_old.last_start == u_new.last_start);
    assert (u_old.local_pointer == u_new.local_pointer);
    assert (u_old.last_waiting == u_new.last_waiting);
    assert (u_old.tx_running_sampled == u_new.tx_running_sampled);
    assert (u_old.read_pointer_sampled == u_new.read_pointer_sampled);
    assert (u_old.credit == u_new.credit);
    assert (u_old.best_link == u_new.best_link);
    assert (u_old.credit_enough == u_new.credit_enough);
    assert (u_old.fb_enable == u_new.fb_enable);
    assert (!(|u_old.fb_enable) || u_old.fb_address == u_new.fb_address);
    assert (!(|u_old.fb_enable) || u_old.fb_data == u_new.fb_data);
  end

  // word
  // the state encoding stays inside the scheduler's enumeration, so its values are repeated here
  localparam logic [3:0] SELECT = 4'd0;
  localparam logic [3:0] READ_H1 = 4'd1;
  localparam logic [3:0] READ_H0 = 4'd2;
  localparam logic [3:0] PUBLISH = 4'd8;

  logic [31:0] selected_data_q;

  always_comb begin
    selected_data_q = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      selected_data_q = selected_data_q | (read_data_q[lane] & {32{u_old.lane_select[lane]}});
    end
  end

  // release 1.1 takes the selected lane's read data at every edge, so its word holds the data seen at
  // the last edge, and differs from release 2.0's only in the cycle after a new lane is selected
  always_comb begin
    assert (u_old.state == READ_H0 || u_old.word == u_new.word);
    assert (u_old.state == READ_H1 || u_old.word == selected_data_q);
    assert (u_new.read_issued == |read_enable_q || u_old.lane_select == '0);

    // selection and reads as the sequence makes them
    assert (u_old.state <= PUBLISH);
    assert ((u_old.lane_select & (u_old.lane_select - 1'b1)) == '0);
    assert (u_old.state == SELECT || u_old.lane_select != '0);
    assert (data_known || u_old.lane_select == '0);
    assert (u_old.state != READ_H1 || u_old.read_enable == u_old.lane_select);
    assert (u_old.state != READ_H0 || read_enable_q == u_old.lane_select);
  end

endmodule
