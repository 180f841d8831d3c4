module link_scheduler_reset_proof
  import drs_pkg::*;
(
  input  logic [LANES-1:0]       event_available,
  input  logic [LANES-1:0][7:0]  read_base,
  input  logic [LANES-1:0][31:0] read_data,
  input  logic [LINKS-1:0][8:0]  fb_read_pointer,
  input  logic [LINKS-1:0]       tx_running,
  output logic [LANES-1:0]       read_enable,
  output logic [LANES-1:0][7:0]  read_address,
  output logic [LANES-1:0]       release_valid,
  output logic [LANES-1:0][3:0]  release_words,
  output logic [LINKS-1:0]       fb_write_enable,
  output logic [LINKS-1:0][7:0]  fb_write_address,
  output logic [LINKS-1:0][15:0] fb_write_data,
  output logic [LINKS-1:0][8:0]  fb_write_pointer,
  output logic [LINKS-1:0]       frame_sent,
  output logic                   tx_reset_seen
);

  logic clk;
  logic rst_n;
  logic check;

  // rst_core_n for 8 clk_tx cycles
  reset_proof_sequence #(.LOW_EDGES(24)) u_sequence (.*);

  drs_link_scheduler u_link_scheduler (
    .*,
    .scan_en(1'b0)
  );

  // waiting for an event with lane 3 served last and no frame waiting, both frame buffers empty
  always_comb begin
    if (check) begin
      assert (u_link_scheduler.scheduler_awake == 1'b0);
      assert (u_link_scheduler.state == 4'd0);
      assert (u_link_scheduler.lane == 2'd0);
      assert (u_link_scheduler.lane_select == '0);
      assert (u_link_scheduler.last_lane == 2'd3);
      assert (u_link_scheduler.word_address == 8'd0);
      assert (u_link_scheduler.map_count == 5'd0);
      assert (u_link_scheduler.error_event == 1'b0);
      assert (u_link_scheduler.words == 4'd0);
      assert (u_link_scheduler.hold_active == 1'b0);
      assert (u_link_scheduler.word == 32'd0);
      assert (u_link_scheduler.read_issued == 1'b0);
      assert (u_link_scheduler.entry == 5'd0);
      assert (u_link_scheduler.crc_entry == 1'b0);
      assert (u_link_scheduler.crc == 16'd0);
      assert (u_link_scheduler.link == 1'b0);
      assert (u_link_scheduler.dropped == 1'b0);
      assert (u_link_scheduler.last_start == 9'd0);
      assert (u_link_scheduler.last_waiting == 1'b0);
      assert (u_link_scheduler.local_pointer == '0);
      assert (u_link_scheduler.fb_write_pointer == '0);
      assert (u_link_scheduler.fb_enable == '0);
      assert (u_link_scheduler.fb_address == 8'd0);
      assert (u_link_scheduler.fb_data == 16'd0);
      assert (u_link_scheduler.frame_sent == '0);
      assert (u_link_scheduler.read_enable == '0);
      assert (u_link_scheduler.release_valid == '0);
      assert (u_link_scheduler.tx_running_sampled == '0);
      assert (u_link_scheduler.read_pointer_sampled == '0);
      assert (u_link_scheduler.tx_reset_seen == 1'b0);
      assert (u_link_scheduler.credit == '0);
      assert (u_link_scheduler.best_link == 1'b0);
      assert (u_link_scheduler.credit_enough == '0);
    end
  end

endmodule
