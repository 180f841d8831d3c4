module kiruna_drs
  import drs_pkg::*;
(
  // core clock and fast commands
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        fcmd_accept,
  input  logic        fcmd_bx_reset,
  output logic        throttle,

  // receive channels
  input  logic        clk_rx,
  input  logic        rst_rx_n,
  input  logic [95:0] rx_data,
  input  logic [11:0] rx_valid,

  // uplinks
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  output logic [15:0] up_data,

  // AXI4-Lite
  input  logic        clk_cfg,
  input  logic        rst_cfg_n,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // test
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = 8'h00;

  // clock roots
  logic core_clock;
  logic rx_clock;
  logic tx_clock;
  logic cfg_clock;

  drs_clock_mux u_clock_mux_core (.clk_func(clk_core), .clk_scan(scan_clk), .test_mode(test_mode), .clk(core_clock));
  drs_clock_mux u_clock_mux_rx (.clk_func(clk_rx), .clk_scan(scan_clk), .test_mode(test_mode), .clk(rx_clock));
  drs_clock_mux u_clock_mux_tx (.clk_func(clk_tx), .clk_scan(scan_clk), .test_mode(test_mode), .clk(tx_clock));
  drs_clock_mux u_clock_mux_cfg (.clk_func(clk_cfg), .clk_scan(scan_clk), .test_mode(test_mode), .clk(cfg_clock));

  // domain resets
  logic core_reset_n;
  logic rx_reset_n;
  logic tx_reset_n;
  logic cfg_reset_n;

  drs_reset_sync u_reset_sync_core (.clk(core_clock), .rst_pin_n(rst_core_n), .test_mode(test_mode), .rst_n(core_reset_n));
  drs_reset_sync u_reset_sync_rx (.clk(rx_clock), .rst_pin_n(rst_rx_n), .test_mode(test_mode), .rst_n(rx_reset_n));
  drs_reset_sync u_reset_sync_tx (.clk(tx_clock), .rst_pin_n(rst_tx_n), .test_mode(test_mode), .rst_n(tx_reset_n));
  drs_reset_sync u_reset_sync_cfg (.clk(cfg_clock), .rst_pin_n(rst_cfg_n), .test_mode(test_mode), .rst_n(cfg_reset_n));

  // bx timer
  logic        aligned;
  logic [1:0]  slot;
  logic [11:0] bx_number;
  logic [8:0]  row_counter;
  logic        bx_reset_slip;

  drs_bx_timer u_bx_timer (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .fcmd_bx_reset(fcmd_bx_reset),
    .aligned(aligned),
    .slot(slot),
    .bx_number(bx_number),
    .row_counter(row_counter),
    .bx_reset_slip(bx_reset_slip)
  );

  // receive fifos
  logic [CHANNELS-1:0]       rx_valid_registered;
  logic                      rx_word_phase;
  logic                      rx_write_enable;
  logic [1:0]                rx_write_address;
  logic [2:0]                rx_write_pointer_gray;
  logic                      rx_run_request;
  logic                      rx_run_acknowledge;
  logic [1:0]                rx_read_address;
  logic [CHANNELS-1:0][15:0] rx_read_word;

  drs_rx_control u_rx_control (
    .clk_rx(rx_clock),
    .rst_rx_n(rx_reset_n),
    .valid_registered(rx_valid_registered),
    .run_request(rx_run_request),
    .word_phase(rx_word_phase),
    .write_enable(rx_write_enable),
    .write_address(rx_write_address),
    .write_pointer_gray(rx_write_pointer_gray),
    .run_acknowledge(rx_run_acknowledge)
  );

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_rx_fifo
    drs_rx_fifo u_rx_fifo (
      .clk_rx(rx_clock),
      .rst_rx_n(rx_reset_n),
      .rx_data(rx_data[8*channel +: 8]),
      .rx_valid(rx_valid[channel]),
      .word_phase(rx_word_phase),
      .write_enable(rx_write_enable),
      .write_address(rx_write_address),
      .valid_registered(rx_valid_registered[channel]),
      .read_address(rx_read_address),
      .read_word(rx_read_word[channel])
    );
  end

  logic       rx_running;
  logic       rx_started_once;
  logic       row_capture;
  logic       rx_restart;
  logic [1:0] rx_start_fill;
  logic [1:0] rx_phase;

  drs_rx_start u_rx_start (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .aligned(aligned),
    .slot(slot),
    .write_pointer_gray(rx_write_pointer_gray),
    .run_acknowledge(rx_run_acknowledge),
    .run_request(rx_run_request),
    .read_address(rx_read_address),
    .row_capture(row_capture),
    .running(rx_running),
    .started_once(rx_started_once),
    .restart(rx_restart),
    .start_fill(rx_start_fill),
    .rx_phase(rx_phase)
  );

  // latency buffer
  logic                lb_read_request;
  logic [8:0]          lb_read_address;
  logic                lb_read_valid;
  logic [ROW_BITS-1:0] lb_read_data;
  logic [9:0]          rows_written;

  drs_latency_buffer u_latency_buffer (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .slot(slot),
    .row_counter(row_counter),
    .running(rx_running),
    .restart(rx_restart),
    .row_capture(row_capture),
    .rx_row(rx_read_word),
    .read_request(lb_read_request),
    .read_address(lb_read_address),
    .read_valid(lb_read_valid),
    .read_data(lb_read_data),
    .rows_written(rows_written)
  );

  // configuration outputs
  logic [8:0]       latency;
  logic [1:0]       window_m1;
  logic [7:0]       throttle_rtt;
  logic [3:0]       rule_enable;
  logic [3:0][7:0]  rule_count;
  logic [3:0][11:0] rule_period;
  logic             config_changed;

  // accept queue
  logic                  accept_sampled;
  logic                  accept_lost;
  logic                  queue_push;
  logic [1:0]            queue_push_window_m1;
  logic                  queue_pop;
  logic                  queue_empty;
  logic [LEVEL_BITS-1:0] queue_level;
  accept_entry_t         queue_head;

  drs_accept_queue u_accept_queue (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .fcmd_accept(fcmd_accept),
    .aligned(aligned),
    .bx_number(bx_number),
    .row_counter(row_counter),
    .latency(latency),
    .window_m1(window_m1),
    .accept_sampled(accept_sampled),
    .accept_lost(accept_lost),
    .push(queue_push),
    .push_window_m1(queue_push_window_m1),
    .pop(queue_pop),
    .empty(queue_empty),
    .head(queue_head),
    .level(queue_level)
  );

  // readout
  logic [LANES-1:0]    lane_room;
  logic [LANES-1:0]    lane_ready;
  logic                event_start;
  logic [11:0]         event_bx;
  logic [23:0]         event_trigger;
  logic [1:0]          event_window_m1;
  logic                event_error;
  logic                event_flagged;
  logic                row_valid;
  logic                row_last;
  logic [ROW_BITS-1:0] row_data;

  drs_readout u_readout (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .slot(slot),
    .row_counter(row_counter),
    .rows_written(rows_written),
    .queue_empty(queue_empty),
    .queue_head(queue_head),
    .queue_pop(queue_pop),
    .lane_room(lane_room),
    .lane_ready(lane_ready),
    .read_request(lb_read_request),
    .read_address(lb_read_address),
    .read_valid(lb_read_valid),
    .read_data(lb_read_data),
    .event_start(event_start),
    .event_bx(event_bx),
    .event_trigger(event_trigger),
    .event_window_m1(event_window_m1),
    .event_error(event_error),
    .event_flagged(event_flagged),
    .row_valid(row_valid),
    .row_last(row_last),
    .row_data(row_data)
  );

  // lanes and derandomizers
  logic [LANES-1:0]       lane_write_valid;
  logic [LANES-1:0][1:0]  lane_write_kind;
  logic [LANES-1:0][31:0] lane_write_data;
  logic [LANES-1:0]       lane_event_begin;
  logic [LANES-1:0]       lane_done_valid;
  logic [LANES-1:0][3:0]  lane_done_words;
  logic [LANES-1:0][1:0]  lane_done_window_m1;

  logic [LANES-1:0]       dr_event_available;
  logic [LANES-1:0][7:0]  dr_read_base;
  logic [LANES-1:0]       dr_read_enable;
  logic [LANES-1:0][7:0]  dr_read_address;
  logic [LANES-1:0][31:0] dr_read_data;
  logic [LANES-1:0]       dr_release_valid;
  logic [LANES-1:0][3:0]  dr_release_words;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    drs_lane_packer #(.LANE(lane)) u_lane_packer (
      .clk(core_clock),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .event_start(event_start),
      .event_bx(event_bx),
      .event_trigger(event_trigger),
      .event_window_m1(event_window_m1),
      .event_error(event_error),
      .row_valid(row_valid),
      .row_last(row_last),
      .row_part(row_data[LANE_BITS*lane +: LANE_BITS]),
      .ready(lane_ready[lane]),
      .event_begin(lane_event_begin[lane]),
      .write_valid(lane_write_valid[lane]),
      .write_kind(lane_write_kind[lane]),
      .write_data(lane_write_data[lane]),
      .done_valid(lane_done_valid[lane]),
      .done_words(lane_done_words[lane]),
      .done_window_m1(lane_done_window_m1[lane])
    );

    drs_derandomizer u_derandomizer (
      .clk(core_clock),
      .rst_n(core_reset_n),
      .event_begin(lane_event_begin[lane]),
      .write_valid(lane_write_valid[lane]),
      .write_kind(lane_write_kind[lane]),
      .write_data(lane_write_data[lane]),
      .room(lane_room[lane]),
      .event_available(dr_event_available[lane]),
      .read_base(dr_read_base[lane]),
      .read_enable(dr_read_enable[lane]),
      .read_address(dr_read_address[lane]),
      .read_data(dr_read_data[lane]),
      .release_valid(dr_release_valid[lane]),
      .release_words(dr_release_words[lane])
    );
  end

  // occupancy predictor
  logic       reserve_ready;
  logic [7:0] reserve;

  drs_occupancy_predictor u_occupancy_predictor (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .push(queue_push),
    .push_window_m1(queue_push_window_m1),
    .pop(queue_pop),
    .done_valid(lane_done_valid),
    .done_words(lane_done_words),
    .done_window_m1(lane_done_window_m1),
    .release_valid(dr_release_valid),
    .release_words(dr_release_words),
    .rule_enable(rule_enable),
    .rule_count(rule_count),
    .rule_period(rule_period),
    .throttle_rtt(throttle_rtt),
    .config_changed(config_changed),
    .receive_started(rx_started_once),
    .throttle(throttle),
    .reserve(reserve),
    .reserve_ready(reserve_ready)
  );

  // link scheduler and uplinks
  logic [LINKS-1:0]       fb_write_enable;
  logic [LINKS-1:0][7:0]  fb_write_address;
  logic [LINKS-1:0][15:0] fb_write_data;
  logic [LINKS-1:0][8:0]  fb_write_pointer;
  logic [LINKS-1:0][8:0]  fb_read_pointer;
  logic [LINKS-1:0]       tx_running;
  logic                   core_running;
  logic [LINKS-1:0]       frame_sent;
  logic                   tx_reset_seen;

  drs_link_scheduler u_link_scheduler (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .event_available(dr_event_available),
    .read_base(dr_read_base),
    .read_enable(dr_read_enable),
    .read_address(dr_read_address),
    .read_data(dr_read_data),
    .release_valid(dr_release_valid),
    .release_words(dr_release_words),
    .fb_write_enable(fb_write_enable),
    .fb_write_address(fb_write_address),
    .fb_write_data(fb_write_data),
    .fb_write_pointer(fb_write_pointer),
    .fb_read_pointer(fb_read_pointer),
    .tx_running(tx_running),
    .frame_sent(frame_sent),
    .tx_reset_seen(tx_reset_seen)
  );

  for (genvar link = 0; link < LINKS; link++) begin : g_uplink
    drs_uplink_tx u_uplink_tx (
      .clk_core(core_clock),
      .clk_tx(tx_clock),
      .rst_tx_n(tx_reset_n),
      .fb_write_enable(fb_write_enable[link]),
      .fb_write_address(fb_write_address[link]),
      .fb_write_data(fb_write_data[link]),
      .write_pointer(fb_write_pointer[link]),
      .core_running(core_running),
      .read_pointer(fb_read_pointer[link]),
      .tx_running(tx_running[link]),
      .up_data(up_data[8*link +: 8])
    );
  end

  // configuration and counters
  logic        request_toggle;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  logic        cfg_running;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;
  logic [3:0]  counter_select;
  logic [31:0] counter_value;

  drs_axi_slave u_axi_slave (
    .clk(cfg_clock),
    .rst_n(cfg_reset_n),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .cfg_running(cfg_running),
    .response_toggle(response_toggle),
    .response_error(response_error),
    .response_data(response_data),
    .core_running(core_running)
  );

  drs_config_regs u_config_regs (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .request_toggle(request_toggle),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .request_strobe(request_strobe),
    .cfg_running(cfg_running),
    .response_toggle(response_toggle),
    .response_error(response_error),
    .response_data(response_data),
    .core_running(core_running),
    .latency(latency),
    .window_m1(window_m1),
    .throttle_rtt(throttle_rtt),
    .rule_enable(rule_enable),
    .rule_count(rule_count),
    .rule_period(rule_period),
    .config_changed(config_changed),
    .aligned(aligned),
    .rx_running(rx_running),
    .rx_start_fill(rx_start_fill),
    .rx_phase(rx_phase),
    .throttle(throttle),
    .reserve_ready(reserve_ready),
    .reserve(reserve),
    .queue_level(queue_level),
    .counter_select(counter_select),
    .counter_value(counter_value)
  );

  drs_counters u_counters (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .accept_sampled(accept_sampled),
    .accept_lost(accept_lost),
    .event_flagged(event_flagged),
    .rx_restart(rx_restart),
    .bx_reset_slip(bx_reset_slip),
    .frame_sent(frame_sent),
    .tx_reset_seen(tx_reset_seen),
    .throttle(throttle),
    .select(counter_select),
    .value(counter_value)
  );

endmodule
