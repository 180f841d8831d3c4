module kiruna_drs_counts_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_LATENCY = 12'h004;
  localparam logic [11:0] REG_WINDOW = 12'h008;
  localparam logic [11:0] REG_RX_STATUS = 12'h020;
  localparam logic [11:0] REG_QUEUE_LEVEL = 12'h024;
  localparam logic [11:0] REG_ACCEPTS = 12'h040;
  localparam logic [11:0] REG_ACCEPTS_LOST = 12'h044;
  localparam logic [11:0] REG_EVENTS_FLAGGED = 12'h048;
  localparam logic [11:0] REG_RX_RESTARTS = 12'h04C;
  localparam logic [11:0] REG_FRAMES_LINK0 = 12'h054;
  localparam logic [11:0] REG_FRAMES_LINK1 = 12'h058;
  localparam logic [11:0] REG_THROTTLE_CYCLES = 12'h060;

  localparam int ORBIT_BX = 3564;
  localparam int ROWS = 512;
  localparam int LANES = 4;
  localparam int LINKS = 2;
  localparam int CHANNELS = 12;
  localparam int LATENCY_RESET = 100;
  localparam int WINDOW_RESET = 4;
  localparam int LATENCY_SMALLEST = 5;
  localparam logic [7:0] IDLE_BYTE = 8'hBC;
  localparam logic [7:0] START_BYTE = 8'hFB;

  // lost accepts held before the first BX reset, past the 16-bit lower half of the counters
  localparam int LOST_ACCEPTS = 65536 + 1000;

  // bench bounds, none of them from the interface description
  localparam int AXI_TIMEOUT = 200;
  localparam int START_TIMEOUT_BX = 200;
  localparam int FRAME_TIMEOUT_BX = 6000;
  localparam int SWEEP_AFTER_START_BX = 10;
  localparam int TRIALS = 6;
  localparam int MAX_EVENTS = 512;
  localparam int MAX_CROSSINGS = 16384;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_rx_n = 1'b0;
  logic rst_tx_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic fcmd_accept = 1'b0;
  logic fcmd_bx_reset = 1'b0;
  logic throttle;
  logic [95:0] rx_data = '0;
  logic [11:0] rx_valid = '0;
  logic [15:0] up_data;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b1;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  kiruna_drs dut (.*);

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
  endfunction

  // scenario random numbers
  int unsigned scenario_state = 1;

  function automatic int unsigned xorshift(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic longint scenario_range(longint low, longint high);
    return low + longint'(xorshift(scenario_state) % (high - low + 1));
  endfunction

  // options
  string test_name;
  int seed;
  real period_ns;
  bit configured = 1'b0;
  longint core_period;
  longint core_half;
  longint rx_half;
  longint rx_phase;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "restart";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.316;

    // a multiple of 4 ps keeps the receive half period of three quarters exact
    core_period = longint'(period_ns * 1000.0);
    core_period = core_period - core_period % 4;
    core_half = core_period / 2;
    rx_half = 3 * core_period / 4;
    scenario_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (scenario_state == 0) scenario_state = 1;

    // receive edges keep clear of every core edge, so the BX of each sampled word is certain
    rx_phase = scenario_range(core_half / 10, core_half * 9 / 10) + core_half * scenario_range(0, 1);
    configured = 1'b1;
  end

  // watchdog
  initial begin
    longint limit_us;
    wait (configured);
    limit_us = test_name == "lost_carry" ? 1200 : 800;
    #(limit_us * 1000000);
    fail($sformatf("watchdog after %0d us", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // clocks
  // clk_core, clk_cfg and clk_tx rise together from one tick
  longint core_edges = 0;
  longint cfg_edges = 0;
  longint tx_edges = 0;

  initial begin
    longint tick;
    tick = 0;
    wait (configured);
    forever begin
      #(core_half);
      tick++;
      if (tick % 2 == 1) core_edges++;
      if (tick % 4 == 1) cfg_edges++;
      if (tick % 6 == 1) tx_edges++;
      clk_core = tick % 2 == 1;
      if (tick % 2 == 1) clk_cfg = tick % 4 == 1;
      if (tick % 3 == 1) clk_tx = tick % 6 == 1;
    end
  end

  // clk_rx stops low while rx_stopped is set and rises again at rx_resume_time
  bit rx_stopped = 1'b0;
  longint rx_resume_time = 0;

  initial begin
    wait (configured);
    #(core_half + rx_phase);
    forever begin
      if (rx_stopped) begin
        wait (!rx_stopped);
        if (rx_resume_time > $time) #(rx_resume_time - $time);
      end
      clk_rx = 1'b1;
      #(rx_half);
      clk_rx = 1'b0;
      #(rx_half);
    end
  end

  // bx timeline
  // the edge that samples the first fcmd_bx_reset is edge_aligned, and BX k starts after edge
  // edge_aligned + 1 + 3k
  longint edge_aligned = -1;
  longint time_aligned = 0;

  function automatic longint bx_of_edge(longint sample_edge);
    return (sample_edge - edge_aligned - 1) >= 0 ? (sample_edge - edge_aligned - 1) / 3 : -((edge_aligned - sample_edge + 3) / 3);
  endfunction

  function automatic longint bx_now();
    return bx_of_edge(core_edges);
  endfunction

  // the BX that holds a time, from the core edges at odd multiples of core_half
  function automatic longint bx_of_time(longint when);
    longint offset;
    offset = when - (time_aligned + core_period);
    return offset >= 0 ? offset / (3 * core_period) : -((-offset + 3 * core_period - 1) / (3 * core_period));
  endfunction

  task automatic wait_bx(longint bx);
    while (bx_now() < bx) @(negedge clk_core);
  endtask

  // axi4-lite
  // inputs change and outputs are looked at on the falling edge of clk_cfg
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    @(negedge clk_cfg);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    @(negedge clk_cfg);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    data = s_axi_rdata;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("read of 0x%03h had no answer in %0d clk_cfg cycles", address, AXI_TIMEOUT));
      data = 'x;
    end else if (s_axi_rresp !== 2'b00) begin
      fail($sformatf("read of 0x%03h answered with response %b", address, s_axi_rresp));
    end else if ($isunknown(data)) begin
      fail($sformatf("read of 0x%03h gives %h", address, data));
    end
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(negedge clk_cfg);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
      @(posedge clk_cfg);
      if (s_axi_awready === 1'b1) address_done = 1'b1;
      if (s_axi_wready === 1'b1) data_done = 1'b1;
      @(negedge clk_cfg);
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done) s_axi_wvalid = 1'b0;
      waited++;
    end
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) fail($sformatf("write of 0x%03h had no answer in %0d clk_cfg cycles", address, AXI_TIMEOUT));
    else if (s_axi_bresp !== 2'b00) fail($sformatf("write of 0x%08h to 0x%03h answered with %b", data, address, s_axi_bresp));
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
  endtask

  task automatic expect_register(input string name, input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    axi_read(address, value);
    if (value !== expected) fail($sformatf("%s reads %0d (0x%08h), expected %0d (0x%08h)", name, value, value, expected, expected));
  endtask

  // receive words
  // crossing n carries 0x80 | (n + c) in word 0 and 0x80 | ((n >> 7) + c) in word 1 of channel c, so
  // every byte is kept and a lane's first two bytes name the crossing
  bit rx_words_on = 1'b0;
  bit rx_second_word = 1'b0;
  int next_crossing = 1;
  int driven_crossing = 0;
  bit driven_first_word = 1'b0;
  longint word0_bx [MAX_CROSSINGS];
  bit word0_seen [MAX_CROSSINGS];

  function automatic logic [7:0] crossing_byte(int crossing, int channel, int word);
    return word == 0 ? 8'h80 | 8'(7'(crossing + channel)) : 8'h80 | 8'(7'((crossing >> 7) + channel));
  endfunction

  initial begin
    wait (configured);
    forever begin
      @(negedge clk_rx);
      if (rx_words_on && next_crossing < MAX_CROSSINGS) begin
        driven_first_word = !rx_second_word;
        if (!rx_second_word) driven_crossing = next_crossing;
        for (int channel = 0; channel < CHANNELS; channel++)
          rx_data[8*channel +: 8] = crossing_byte(driven_crossing, channel, rx_second_word);
        rx_valid = '1;
        if (rx_second_word) next_crossing++;
        rx_second_word = !rx_second_word;
      end else begin
        rx_valid = '0;
        rx_data = '0;
        driven_first_word = 1'b0;
      end
    end
  end

  always @(posedge clk_rx) begin
    if (rx_valid[0] === 1'b1 && driven_first_word && edge_aligned >= 0) begin
      word0_bx[driven_crossing] = bx_of_time($time);
      word0_seen[driven_crossing] = 1'b1;
    end
  end

  // accepts
  // accept i takes trigger number trigger_base + i
  int accept_count = 0;
  int trigger_base = 0;
  longint acc_bx [MAX_EVENTS];
  int acc_slot [MAX_EVENTS];
  int acc_latency [MAX_EVENTS];
  int acc_window [MAX_EVENTS];
  int latency_now = LATENCY_RESET;
  int window_now = WINDOW_RESET;

  // drive fcmd_accept for the next edge, at a falling edge of clk_core
  function automatic void drive_accept(bit value);
    longint sample_edge;
    fcmd_accept = value;
    if (!value) return;
    if (accept_count >= MAX_EVENTS) begin
      fail("more accepts than the bench keeps");
      fcmd_accept = 1'b0;
      return;
    end
    sample_edge = core_edges + 1;
    acc_bx[accept_count] = bx_of_edge(sample_edge);
    acc_slot[accept_count] = int'((sample_edge - edge_aligned - 1) % 3);
    acc_latency[accept_count] = latency_now;
    acc_window[accept_count] = window_now;
    accept_count++;
  endfunction

  // uplinks
  bit [7:0] frame_bytes [LINKS][$];
  int frames_on_link [LINKS] = '{0, 0};
  bit [3:0] lanes_seen [MAX_EVENTS];
  int lane_length [MAX_EVENTS][LANES];
  logic [31:0] lane_words [MAX_EVENTS][LANES][8];
  bit uplinks_watched = 1'b0;

  function automatic logic [15:0] crc16(input bit [7:0] bytes [$]);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 1; i < bytes.size() - 2; i++) begin
      crc ^= {bytes[i], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++) crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
    end
    return crc;
  endfunction

  function automatic void take_frame(int link, bit [7:0] bytes [$]);
    int lane;
    int length;
    int index;
    logic [31:0] words [8];
    logic [15:0] crc;
    lane = bytes[1][7:6];
    length = bytes[1][3:0];
    if (bytes[1][5:4] != 2'b00) fail($sformatf("descriptor 0x%02h on link %0d has bits 5:4 set", bytes[1], link));
    crc = crc16(bytes);
    if ({bytes[bytes.size() - 2], bytes[bytes.size() - 1]} !== crc) begin
      fail($sformatf("lane %0d frame on link %0d ends with CRC 0x%02h%02h, expected 0x%04h", lane, link,
                     bytes[bytes.size() - 2], bytes[bytes.size() - 1], crc));
      return;
    end
    if (length < 2 || length > 8) begin
      fail($sformatf("lane %0d frame on link %0d is %0d words long", lane, link, length));
      return;
    end
    for (int w = 0; w < length; w++) words[w] = {bytes[2 + 4*w + 3], bytes[2 + 4*w + 2], bytes[2 + 4*w + 1], bytes[2 + 4*w]};
    index = int'(words[0][31:8]) - (trigger_base % (1 << 24));
    if (index < 0) index += 1 << 24;
    if (index >= accept_count) begin
      fail($sformatf("lane %0d frame on link %0d carries trigger %0d, which was never accepted", lane, link, words[0][31:8]));
      return;
    end
    if (lanes_seen[index][lane]) begin
      fail($sformatf("second frame of lane %0d for trigger %0d", lane, words[0][31:8]));
      return;
    end
    lanes_seen[index][lane] = 1'b1;
    lane_length[index][lane] = length;
    for (int w = 0; w < 8; w++) lane_words[index][lane][w] = w < length ? words[w] : 32'd0;
    frames_on_link[link]++;
  endfunction

  always @(negedge clk_tx) begin
    if (uplinks_watched) begin
      for (int link = 0; link < LINKS; link++) begin
        logic [7:0] value;
        value = up_data[8*link +: 8];
        if (frame_bytes[link].size() == 0) begin
          if (value === START_BYTE) frame_bytes[link].push_back(value);
          else if (value !== IDLE_BYTE) fail($sformatf("link %0d sends 0x%02h outside a frame", link, value));
        end else begin
          if ($isunknown(value)) fail($sformatf("link %0d sends %b in a frame", link, value));
          frame_bytes[link].push_back(value);
          if (frame_bytes[link].size() >= 4 && frame_bytes[link].size() == 4 + 4 * frame_bytes[link][1][3:0]) begin
            take_frame(link, frame_bytes[link]);
            frame_bytes[link].delete();
          end
        end
      end
    end
  end

  task automatic wait_frames(int first, int last);
    longint limit;
    bit complete;
    limit = bx_now() + FRAME_TIMEOUT_BX;
    do begin
      @(negedge clk_tx);
      complete = 1'b1;
      for (int i = first; i <= last; i++) if (lanes_seen[i] != 4'hF) complete = 1'b0;
    end while (!complete && bx_now() < limit);
    if (!complete) fail($sformatf("frames of accepts %0d to %0d still missing after %0d BX", first, last, FRAME_TIMEOUT_BX));
  endtask

  // lane events
  // checks the header of every lane of accept i and returns its flag
  function automatic int event_flag(int i);
    int flag;
    int bx_number;
    bx_number = int'(((acc_bx[i] % ORBIT_BX) - acc_latency[i] + ORBIT_BX) % ORBIT_BX);
    flag = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] head0;
      logic [31:0] head1;
      head0 = lane_words[i][lane][0];
      head1 = lane_words[i][lane][1];
      if (head0[31:8] !== 24'(trigger_base + i) || head0[7:0] !== 8'(bx_number >> 4) || head1[31:28] !== 4'(bx_number))
        fail($sformatf("lane %0d of trigger %0d has H0 0x%08h, H1 0x%08h, expected BX number %0d", lane,
                       trigger_base + i, head0, head1, bx_number));
      if (head1[26:25] !== 2'(acc_window[i] - 1) || head1[24] !== 1'b0)
        fail($sformatf("lane %0d of trigger %0d has H1 0x%08h, expected W %0d", lane, trigger_base + i, head1, acc_window[i]));
      if (flag < 0) flag = head1[27];
      else if (flag != head1[27]) fail($sformatf("trigger %0d is flagged on some lanes only", trigger_base + i));
      if (head1[27] && (head1[23:0] != 0 || lane_length[i][lane] != 2))
        fail($sformatf("flagged lane %0d of trigger %0d has map 0x%06h and %0d words", lane, trigger_base + i,
                       head1[23:0], lane_length[i][lane]));
    end
    return flag;
  endfunction

  // the crossing in the single row of a clean event at W = 1, or -1 when the lanes hold no crossing
  function automatic int event_crossing(int i);
    int found;
    found = -1;
    for (int lane = 0; lane < LANES; lane++) begin
      logic [7:0] bytes [6];
      int crossing;
      bytes[0] = lane_words[i][lane][2][7:0];
      bytes[1] = lane_words[i][lane][2][15:8];
      bytes[2] = lane_words[i][lane][2][23:16];
      bytes[3] = lane_words[i][lane][2][31:24];
      bytes[4] = lane_words[i][lane][3][7:0];
      bytes[5] = lane_words[i][lane][3][15:8];
      crossing = 128 * int'(7'(bytes[1][6:0] - 7'(3 * lane))) + int'(7'(bytes[0][6:0] - 7'(3 * lane)));
      if (lane_length[i][lane] != 4 || lane_words[i][lane][1][23:0] != 24'h3F || lane_words[i][lane][3][31:16] != 0) begin
        fail($sformatf("clean lane %0d of trigger %0d has map 0x%06h and %0d words, expected all six bytes of a row",
                       lane, trigger_base + i, lane_words[i][lane][1][23:0], lane_length[i][lane]));
        return -1;
      end
      for (int b = 0; b < 6; b++) begin
        if (bytes[b] !== crossing_byte(crossing, 3 * lane + b / 2, b % 2)) begin
          fail($sformatf("clean lane %0d of trigger %0d holds bytes that no crossing carried", lane, trigger_base + i));
          return -1;
        end
      end
      if (found < 0) found = crossing;
      else if (found != crossing) begin
        fail($sformatf("trigger %0d holds crossing %0d on lane 0 and %0d on lane %0d", trigger_base + i, found, crossing, lane));
        return -1;
      end
    end
    return found;
  endfunction

  // bring-up
  longint core_release_edge = -1;
  longint throttle_high_cycles = 0;
  bit throttle_counting = 1'b0;
  int restarts_expected = 0;
  int flagged_expected = 0;

  always @(negedge clk_core) if (throttle_counting && throttle === 1'b1) throttle_high_cycles++;

  task automatic release_resets();
    repeat (40) @(negedge clk_core);
    @(negedge clk_tx);
    rst_core_n = 1'b1;
    rst_tx_n = 1'b1;
    rst_cfg_n = 1'b1;
    core_release_edge = core_edges;
    throttle_counting = 1'b1;
    fork
      begin
        @(negedge clk_rx);
        rst_rx_n = 1'b1;
      end
      begin
        repeat (3) @(negedge clk_tx);
        uplinks_watched = 1'b1;
      end
    join_none
  endtask

  task automatic align_timer();
    @(negedge clk_core);
    fcmd_bx_reset = 1'b1;
    edge_aligned = core_edges + 1;
    time_aligned = $time + core_half;
    @(negedge clk_core);
    fcmd_bx_reset = 1'b0;
  endtask

  // polls RX_STATUS until RUNNING and returns the BX in which it was seen, with START_FILL and RX_PHASE
  task automatic wait_running(output longint seen_bx, output int pair);
    logic [31:0] status;
    longint limit;
    limit = bx_now() + START_TIMEOUT_BX;
    seen_bx = -1;
    pair = -1;
    do begin
      axi_read(REG_RX_STATUS, status);
      if (status[1] === 1'b1) begin
        seen_bx = bx_now();
        pair = int'(status[5:2]);
      end
    end while (seen_bx < 0 && bx_now() < limit);
    if (seen_bx < 0) fail($sformatf("receive path not running %0d BX after the restart", START_TIMEOUT_BX));
  endtask

  task automatic wait_restart_counted();
    logic [31:0] value;
    longint limit;
    limit = bx_now() + START_TIMEOUT_BX;
    do axi_read(REG_RX_RESTARTS, value);
    while (value < restarts_expected && bx_now() < limit);
    if (value != restarts_expected) fail($sformatf("RX_RESTARTS reads %0d, expected %0d", value, restarts_expected));
  endtask

  // lost accepts carry into the upper half of ACCEPTS and ACCEPTS_LOST
  task automatic test_lost_carry();
    longint seen_bx;
    int pair;
    int flag;
    logic [31:0] throttle_count;

    release_resets();
    fork
      begin
        wait (rst_rx_n === 1'b1);
        repeat (3) @(negedge clk_rx);
        rx_words_on = 1'b1;
      end
    join_none

    // served from the third edge after the reset pin rises
    while (core_edges < core_release_edge + 2) @(negedge clk_core);
    fcmd_accept = 1'b1;
    repeat (LOST_ACCEPTS) @(negedge clk_core);
    fcmd_accept = 1'b0;
    repeat (12) @(negedge clk_core);
    expect_register("ACCEPTS", REG_ACCEPTS, LOST_ACCEPTS);
    expect_register("ACCEPTS_LOST", REG_ACCEPTS_LOST, LOST_ACCEPTS);
    expect_register("EVENTS_FLAGGED", REG_EVENTS_FLAGGED, 0);
    expect_register("QUEUE_LEVEL", REG_QUEUE_LEVEL, 0);

    // the next accept takes the next trigger number, and its rows lie before the start
    trigger_base = LOST_ACCEPTS;
    align_timer();
    wait_running(seen_bx, pair);
    wait_bx(seen_bx + 2 + scenario_range(0, 3));
    repeat (int'(scenario_range(0, 2))) @(negedge clk_core);
    drive_accept(1'b1);
    @(negedge clk_core);
    drive_accept(1'b0);
    wait_frames(0, 0);
    if (lanes_seen[0] == 4'hF) begin
      flag = event_flag(0);
      if (flag != 1) fail($sformatf("trigger %0d, whose first row lies before the start, is not flagged", trigger_base));
    end

    expect_register("ACCEPTS", REG_ACCEPTS, LOST_ACCEPTS + 1);
    expect_register("ACCEPTS_LOST", REG_ACCEPTS_LOST, LOST_ACCEPTS);
    expect_register("EVENTS_FLAGGED", REG_EVENTS_FLAGGED, 1);
    expect_register("FRAMES_LINK0", REG_FRAMES_LINK0, frames_on_link[0]);
    expect_register("FRAMES_LINK1", REG_FRAMES_LINK1, frames_on_link[1]);
    axi_read(REG_THROTTLE_CYCLES, throttle_count);
    if (longint'(throttle_count) > throttle_high_cycles + 3 || longint'(throttle_count) < throttle_high_cycles - 3)
      fail($sformatf("THROTTLE_CYCLES reads %0d, the throttle was high for %0d core cycles", throttle_count,
                     throttle_high_cycles));
    $display("%0d lost accepts, trigger %0d flagged, THROTTLE_CYCLES %0d for %0d cycles seen high", LOST_ACCEPTS,
             trigger_base, throttle_count, throttle_high_cycles);
  endtask

  // event flags around a receive restart
  // the flag rule gives the same outcome in every slot of the pop: an event is clean exactly when
  // its first row was written since the start. The sweep accepts once per BX in one slot, at
  // latency 5 and W = 1, from a time when the stop has certainly happened until well after the start.
  int pair_delay [16];
  int sweep_slot;
  bit sweep_on = 1'b0;

  initial begin
    foreach (pair_delay[i]) pair_delay[i] = -1000;
  end

  task automatic drive_sweep();
    forever begin
      @(negedge clk_core);
      drive_accept(sweep_on && (core_edges - edge_aligned) % 3 == sweep_slot);
    end
  endtask

  task automatic restart_trial(int trial, bit fill_fault);
    int first;
    int last;
    int first_new;
    int boundary;
    int delay;
    int flagged_before;
    int pair;
    int boundary_crossing;
    longint seen_bx;
    longint first_row;
    string kind;

    kind = fill_fault ? "fill fault" : "rx reset";
    sweep_slot = (seed + trial) % 3;
    first = accept_count;
    restarts_expected++;
    wait_bx(bx_now() + scenario_range(2, 8));
    repeat (int'(scenario_range(0, 2))) @(negedge clk_core);

    if (fill_fault) begin
      // with clk_rx stopped the read side empties its four entries within five BX and stops at a
      // slot 2, so the sweep starts after eight
      longint stop_bx;
      longint resume_time;
      @(negedge clk_rx);
      rx_stopped = 1'b1;
      stop_bx = bx_now();

      // the clock rises again on its own grid of core half periods, clear of the core edges
      resume_time = $time + rx_half + core_half * (6 * scenario_range(10, 16) + scenario_range(0, 5));
      rx_resume_time = resume_time;
      wait_bx(stop_bx + 8);
      sweep_on = 1'b1;
      if (resume_time - core_half > $time) #(resume_time - core_half - $time);
      first_new = driven_first_word ? driven_crossing : next_crossing;
      rx_stopped = 1'b0;
    end else begin
      // the stop follows the reset within three clk_rx and three clk_core cycles, well inside the
      // reset's minimum length, and the first word waits until the core has raised its request again
      int hold;
      hold = int'(scenario_range(8, 12));
      @(negedge clk_rx);
      rst_rx_n = 1'b0;
      rx_words_on = 1'b0;
      rx_second_word = 1'b0;
      repeat (hold) @(negedge clk_rx);
      rst_rx_n = 1'b1;
      sweep_on = 1'b1;
      wait_restart_counted();
      repeat (int'(scenario_range(8, 14))) @(negedge clk_rx);
      first_new = next_crossing;
      rx_words_on = 1'b1;
    end

    if (fill_fault) wait_restart_counted();
    wait_running(seen_bx, pair);
    wait_bx(seen_bx + SWEEP_AFTER_START_BX);
    sweep_on = 1'b0;
    @(negedge clk_core);
    last = accept_count - 1;
    wait_frames(first, last);

    // the boundary is the first clean event, whose row must hold a crossing sent after the restart
    boundary = -1;
    delay = -1000;
    flagged_before = 0;
    for (int i = first; i <= last; i++) begin
      int flag;
      int crossing;
      if (lanes_seen[i] != 4'hF) continue;
      flag = event_flag(i);
      first_row = acc_bx[i] - acc_latency[i];
      if (flag == 1) begin
        flagged_expected++;
        if (boundary >= 0)
          fail($sformatf("%s trial %0d: trigger %0d (first row BX %0d, slot %0d) is flagged after the clean trigger %0d",
                         kind, trial, trigger_base + i, first_row, acc_slot[i], trigger_base + boundary));
        else flagged_before++;
      end else begin
        crossing = event_crossing(i);
        if (crossing < 0) continue;
        if (crossing < first_new || !word0_seen[crossing]) begin
          fail($sformatf("%s trial %0d: trigger %0d (first row BX %0d, slot %0d) is clean but holds crossing %0d, %s",
                         kind, trial, trigger_base + i, first_row, acc_slot[i], crossing,
                         $sformatf("sent before the restart, whose first crossing is %0d", first_new)));
          continue;
        end
        if (boundary < 0) begin
          boundary = i;
          boundary_crossing = crossing;
          delay = int'(first_row - word0_bx[crossing]);
          if (!fill_fault && crossing > first_new + 1)
            fail($sformatf("%s trial %0d: the first clean trigger %0d holds crossing %0d, %s", kind, trial,
                           trigger_base + i, crossing, $sformatf("expected the first or second after the reset, %0d or %0d",
                           first_new, first_new + 1)));
        end else if (first_row - word0_bx[crossing] != delay) begin
          fail($sformatf("%s trial %0d: trigger %0d holds crossing %0d, receive delay %0d BX against %0d", kind, trial,
                         trigger_base + i, crossing, first_row - word0_bx[crossing], delay));
        end
      end
    end
    if (boundary < 0) fail($sformatf("%s trial %0d: no clean event after the start", kind, trial));
    else if (flagged_before == 0) fail($sformatf("%s trial %0d: the sweep began after the boundary", kind, trial));
    else if (last - boundary < 3) fail($sformatf("%s trial %0d: only %0d clean events", kind, trial, last - boundary + 1));

    // a start fill and phase give one delay
    if (pair >= 0 && boundary >= 0) begin
      if (pair_delay[pair] == -1000) pair_delay[pair] = delay;
      else if (pair_delay[pair] != delay)
        fail($sformatf("START_FILL %0d and RX_PHASE %0d gave delay %0d and now %0d", pair[1:0], pair[3:2],
                       pair_delay[pair], delay));
    end

    expect_register("EVENTS_FLAGGED", REG_EVENTS_FLAGGED, flagged_expected);
    expect_register("ACCEPTS", REG_ACCEPTS, accept_count);
    expect_register("ACCEPTS_LOST", REG_ACCEPTS_LOST, 0);
    expect_register("RX_RESTARTS", REG_RX_RESTARTS, restarts_expected);
    $display("%s trial %0d, accepts in slot %0d: triggers %0d to %0d, %0d flagged, %s", kind, trial, sweep_slot,
             trigger_base + first, trigger_base + last, flagged_before,
             boundary < 0 ? "no boundary" : $sformatf("%s, delay %0d BX, START_FILL %0d, RX_PHASE %0d",
             $sformatf("first clean row BX %0d with crossing %0d after the restart", acc_bx[boundary] - acc_latency[boundary],
             boundary_crossing - first_new), delay, pair[1:0], pair[3:2]));
  endtask

  task automatic test_restart();
    longint seen_bx;
    int pair;

    release_resets();
    repeat (4) @(negedge clk_cfg);
    axi_write(REG_LATENCY, LATENCY_SMALLEST);
    axi_write(REG_WINDOW, 0);
    latency_now = LATENCY_SMALLEST;
    window_now = 1;
    wait (rst_rx_n === 1'b1);
    repeat (4) @(negedge clk_rx);
    rx_words_on = 1'b1;
    repeat (6) @(negedge clk_rx);
    align_timer();
    wait_running(seen_bx, pair);

    // every row written once before the first restart
    wait_bx(seen_bx + ROWS + 8);
    fork
      drive_sweep();
    join_none
    for (int trial = 0; trial < TRIALS; trial++) restart_trial(trial, trial % 2 == 0);
  endtask

  // run
  initial begin
    wait (configured);
    $display("test %s, seed %0d, rx phase %0d ps", test_name, seed, rx_phase);
    case (test_name)
      "lost_carry": test_lost_carry();
      "restart": test_restart();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("counts test failed");
    end
    $finish;
  end

endmodule
