module kiruna_drs_reset_start_tb;
  timeunit 1ps;
  timeprecision 1ps;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_LATENCY = 12'h004;
  localparam logic [11:0] REG_WINDOW = 12'h008;
  localparam logic [11:0] REG_THROTTLE_RTT = 12'h00C;
  localparam logic [11:0] REG_RULE0 = 12'h010;
  localparam logic [11:0] REG_RX_STATUS = 12'h020;
  localparam logic [11:0] REG_QUEUE_LEVEL = 12'h024;
  localparam logic [11:0] REG_UNMAPPED = 12'h030;
  localparam logic [11:0] REG_ACCEPTS = 12'h040;
  localparam logic [11:0] REG_ACCEPTS_LOST = 12'h044;
  localparam logic [11:0] REG_EVENTS_FLAGGED = 12'h048;
  localparam logic [11:0] REG_RX_RESTARTS = 12'h04C;
  localparam logic [11:0] REG_BX_RESET_SLIPS = 12'h050;
  localparam logic [11:0] REG_FRAMES_LINK0 = 12'h054;
  localparam logic [11:0] REG_FRAMES_LINK1 = 12'h058;
  localparam logic [11:0] REG_TX_RESETS = 12'h05C;
  localparam logic [11:0] REG_THROTTLE_CYCLES = 12'h060;

  // reset values
  localparam logic [31:0] ID_VALUE = 32'h4B445253;
  localparam int LATENCY_RESET = 100;
  localparam int WINDOW_M1_RESET = 3;
  localparam int RTT_RESET = 255;
  localparam logic [31:0] RULE_RESET [4] = '{32'h80010003, 32'h80020019, 32'h80030064, 32'h800400F0};
  localparam int RESERVE_RESET = 8;

  localparam int ORBIT_BX = 3564;
  localparam int LANES = 4;
  localparam int LINKS = 2;
  localparam logic [7:0] IDLE_BYTE = 8'hBC;
  localparam logic [7:0] START_BYTE = 8'hFB;
  localparam int FIRST_FRAME_CYCLES = 27;

  // bench bounds, none of them from the interface description
  localparam int AXI_TIMEOUT = 200;
  localparam int START_TIMEOUT_BX = 90;
  localparam int FRAME_TIMEOUT = 900;
  localparam int WATCHDOG_US = 60;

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
  logic test_mode = start_in_test_mode();
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  kiruna_drs dut (.*);

  // with +start_in_test_mode the resets reach the domains straight from the pins from time 0, and
  // the synchronizers are loaded with the held pins before the clocks are switched over, so that
  // every domain reset is low from before its first functional edge whatever the start state
  function automatic bit start_in_test_mode();
    return $test$plusargs("start_in_test_mode");
  endfunction

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime / 1000.0, message);
  endfunction

  // scenario random numbers, kept apart from the simulator's so that +seed alone picks the scenario
  int unsigned scenario_state = 1;
  int unsigned garbage_state = 7;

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
  int seed;
  real period_ns;
  bit configured = 1'b0;
  longint core_period;
  longint core_half;
  longint rx_half;
  longint rx_phase;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.316;

    // a multiple of 4 ps keeps the receive half period of three quarters exact
    core_period = longint'(period_ns * 1000.0);
    core_period = core_period - core_period % 4;
    core_half = core_period / 2;
    rx_half = 3 * core_period / 4;
    scenario_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    garbage_state = 32'h2545F491 ^ (seed * 32'h27D4EB2F);
    if (scenario_state == 0) scenario_state = 1;
    if (garbage_state == 0) garbage_state = 1;
    rx_phase = scenario_range(0, core_period - 1);
    configured = 1'b1;
  end

  // clocks
  // clk_core, clk_cfg and clk_tx rise together from one tick. Every clock is low at time 0, so the
  // resets are low before the first edge of any clock.
  longint core_edges = 0;
  longint cfg_edges = 0;
  longint tx_edges = 0;
  longint tx_rise_core_edge = 0;

  initial begin
    longint tick;
    tick = 0;
    wait (configured);
    forever begin
      #(core_half);
      tick++;
      if (tick % 2 == 1) core_edges++;
      if (tick % 4 == 1) cfg_edges++;
      if (tick % 6 == 1) begin
        tx_edges++;
        tx_rise_core_edge = core_edges;
      end
      clk_core = tick % 2 == 1;
      if (tick % 2 == 1) clk_cfg = tick % 4 == 1;
      if (tick % 3 == 1) clk_tx = tick % 6 == 1;
    end
  end

  initial begin
    wait (configured);
    #(core_half + rx_phase);
    forever begin
      clk_rx = 1'b1;
      #(rx_half);
      clk_rx = 1'b0;
      #(rx_half);
    end
  end

  // start
  // a functional start begins at time 0; a test-mode start gives three scan_clk edges first
  localparam longint SCAN_HALF = 20000;
  bit started = 1'b0;
  longint start_time = 0;
  longint core_base = 0;
  longint cfg_base = 0;
  longint tx_base = 0;

  initial begin
    wait (configured);
    if (test_mode) begin
      repeat (3) begin
        #(SCAN_HALF);
        scan_clk = 1'b1;
        #(SCAN_HALF);
        scan_clk = 1'b0;
      end
      #(SCAN_HALF / 2);
      test_mode = 1'b0;
    end
    start_time = $time;
    core_base = core_edges;
    cfg_base = cfg_edges;
    tx_base = tx_edges;
    started = 1'b1;
  end

  // watchdog
  initial begin
    #(longint'(WATCHDOG_US) * 1000000);
    fail($sformatf("watchdog after %0d us", WATCHDOG_US));
    $display("BENCH FAIL");
    $finish;
  end

  // reset plan
  // each hold counts from the start and ends at the next falling edge of the reset's own clock
  longint hold_core;
  longint hold_rx;
  longint hold_tx;
  longint hold_cfg;
  longint core_release_time = -1;
  longint core_release_edge = -1;
  longint tx_release_time = -1;
  bit tx_count_open;
  string plan_name;

  task automatic plan_resets();
    longint core_min;
    longint rx_min;
    longint tx_min;
    longint cfg_min;
    core_min = 8 * 3 * core_period;
    rx_min = 8 * 2 * rx_half;
    tx_min = 8 * 3 * core_period;
    cfg_min = 8 * 2 * core_period;
    case (seed % 4)
      1: begin
        plan_name = "every reset at its minimum";
        hold_core = core_min;
        hold_rx = rx_min;
        hold_tx = tx_min;
        hold_cfg = cfg_min;
      end
      2: begin
        plan_name = "core last, long after the others";
        hold_core = 2 * core_min;
        hold_rx = rx_min;
        hold_tx = tx_min;
        hold_cfg = cfg_min;
      end
      3: begin
        plan_name = "core first, then tx, cfg and rx";
        hold_core = core_min;
        hold_tx = tx_min + 4 * 3 * core_period;
        hold_cfg = 3 * cfg_min;
        hold_rx = 5 * rx_min;
      end
      default: begin
        plan_name = "random lengths";
        hold_core = scenario_range(core_min, 3 * core_min);
        hold_rx = scenario_range(rx_min, 3 * rx_min);
        hold_tx = scenario_range(tx_min, 3 * tx_min);
        hold_cfg = scenario_range(cfg_min, 3 * cfg_min);
      end
    endcase
    $display("seed %0d: %s%s, holds core %0.1f, rx %0.1f, tx %0.1f, cfg %0.1f ns, rx phase %0d ps", seed,
             test_mode ? "test-mode start, " : "", plan_name, hold_core / 1000.0, hold_rx / 1000.0,
             hold_tx / 1000.0, hold_cfg / 1000.0, rx_phase);
  endtask

  task automatic release_resets();
    fork
      begin
        #(hold_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_release_time = $time;
        core_release_edge = core_edges;
      end
      begin
        #(hold_rx);
        @(negedge clk_rx);
        rst_rx_n = 1'b1;
      end
      begin
        #(hold_tx);
        @(negedge clk_tx);
        rst_tx_n = 1'b1;
        tx_release_time = $time;
      end
      begin
        #(hold_cfg);
        @(negedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
  endtask

  // commands in reset
  // accepts and a BX reset sampled while the core reset is held must be ignored, so they take no
  // trigger number, count nowhere and leave the timer not aligned
  initial begin
    wait (started);
    while (core_edges < core_base + 18) begin
      @(negedge clk_core);
      fcmd_accept = core_edges == core_base + 4 || core_edges == core_base + 9 || core_edges == core_base + 14;
      fcmd_bx_reset = core_edges == core_base + 7;
    end
    fcmd_accept = 1'b0;
    fcmd_bx_reset = 1'b0;
  end

  // receive words
  // random bytes while the receive reset is held, then quiet until the bench starts the words
  bit rx_words_on = 1'b0;

  initial begin
    wait (configured);
    forever begin
      @(negedge clk_rx);
      if (rx_words_on) begin
        rx_valid = '1;
        rx_data = '0;
      end else if (started && rst_rx_n === 1'b0 && $time + 4 * rx_half < start_time + hold_rx) begin
        rx_valid = 12'(xorshift(garbage_state));
        for (int word = 0; word < 3; word++) rx_data[32*word +: 32] = xorshift(garbage_state);
      end else begin
        rx_valid = '0;
        rx_data = '0;
      end
    end
  end

  // throttle
  // high from the third core edge while the reset is held and until the receive path starts
  bit throttle_fallen = 1'b0;
  longint throttle_fall_edge = -1;
  longint throttle_high_cycles = 0;

  always @(negedge clk_core) begin
    if (started && core_edges >= core_base + 3) begin
      if (throttle_fallen) begin
        if (throttle !== 1'b0) fail($sformatf("throttle is %b after it fell", throttle));
      end else if (throttle === 1'b0 && core_release_edge >= 0) begin
        throttle_fallen = 1'b1;
        throttle_fall_edge = core_edges;
      end else if (throttle !== 1'b1) begin
        fail($sformatf("throttle is %b before the receive path started", throttle));
      end
      if (core_release_edge >= 0 && throttle === 1'b1) throttle_high_cycles++;
    end
  end

  // axi handshakes in reset
  always @(negedge clk_cfg) begin
    if (started && cfg_edges >= cfg_base + 3 && (rst_cfg_n === 1'b0 || rst_core_n === 1'b0)) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("ready in reset: awready %b, wready %b, arready %b", s_axi_awready, s_axi_wready,
                       s_axi_arready));
    end
  end

  // axi4-lite reads
  // inputs change and outputs are looked at on the falling edge of clk_cfg, where nothing moves
  longint read_edge;

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int waited = 0;
    @(negedge clk_cfg);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    read_edge = core_edges + 1;
    @(negedge clk_cfg);
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(negedge clk_cfg);
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    if (waited >= AXI_TIMEOUT) begin
      fail($sformatf("read of 0x%03h had no answer in %0d clk_cfg cycles", address, AXI_TIMEOUT));
      data = 'x;
    end
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      REG_ID: return "ID";
      REG_LATENCY: return "LATENCY";
      REG_WINDOW: return "WINDOW";
      REG_THROTTLE_RTT: return "THROTTLE_RTT";
      REG_RX_STATUS: return "RX_STATUS";
      REG_QUEUE_LEVEL: return "QUEUE_LEVEL";
      REG_ACCEPTS: return "ACCEPTS";
      REG_ACCEPTS_LOST: return "ACCEPTS_LOST";
      REG_EVENTS_FLAGGED: return "EVENTS_FLAGGED";
      REG_RX_RESTARTS: return "RX_RESTARTS";
      REG_BX_RESET_SLIPS: return "BX_RESET_SLIPS";
      REG_FRAMES_LINK0: return "FRAMES_LINK0";
      REG_FRAMES_LINK1: return "FRAMES_LINK1";
      REG_TX_RESETS: return "TX_RESETS";
      REG_THROTTLE_CYCLES: return "THROTTLE_CYCLES";
      REG_RULE0, REG_RULE0 + 4, REG_RULE0 + 8, REG_RULE0 + 12: return $sformatf("RULE%0d", (address - REG_RULE0) / 4);
      default: return $sformatf("0x%03h", address);
    endcase
  endfunction

  task automatic read_checked(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== 2'b00) fail($sformatf("read of %s answered with response %b", register_name(address), response));
    if ($isunknown(data)) fail($sformatf("%s reads %h", register_name(address), data));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_checked(address, value);
    if (value !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", register_name(address), value, expected));
  endtask

  // counters after the reset
  // every counter must read 0, apart from THROTTLE_CYCLES, which counts the core cycles with the
  // throttle high and so counts from the release of the core reset, and TX_RESETS, whose count of a
  // clk_tx reset still held when the core leaves its own is not stated
  logic [11:0] zero_counters [7] = '{REG_ACCEPTS, REG_ACCEPTS_LOST, REG_EVENTS_FLAGGED, REG_RX_RESTARTS,
                                     REG_BX_RESET_SLIPS, REG_FRAMES_LINK0, REG_FRAMES_LINK1};
  logic [31:0] tx_resets_after_reset;

  task automatic check_after_reset();
    logic [31:0] value;
    logic [31:0] throttle_first;
    logic [31:0] throttle_second;
    longint first_edge;
    longint second_edge;
    longint elapsed;

    // first possible access
    read_checked(REG_THROTTLE_CYCLES, throttle_first);
    first_edge = read_edge;
    elapsed = core_edges - core_release_edge;
    if (throttle_first > elapsed)
      fail($sformatf("THROTTLE_CYCLES reads %0d at the first access, %0d core cycles after the reset pin rose",
                     throttle_first, elapsed));

    wait (rst_rx_n === 1'b1 && rst_tx_n === 1'b1);
    repeat (6) @(negedge clk_tx);

    foreach (zero_counters[i]) expect_register(zero_counters[i], 32'd0);
    read_checked(REG_TX_RESETS, tx_resets_after_reset);
    tx_count_open = tx_release_time > core_release_time - 4 * 3 * core_period;
    if (tx_resets_after_reset != 0 && !(tx_count_open && tx_resets_after_reset == 1))
      fail($sformatf("TX_RESETS reads %0d after the reset, expected 0%s", tx_resets_after_reset,
                     tx_count_open ? " or 1" : ""));

    // the throttle stayed high, so the count grows by the core cycles between the two samples
    read_checked(REG_THROTTLE_CYCLES, throttle_second);
    second_edge = read_edge;
    if (longint'(throttle_second) - longint'(throttle_first) - (second_edge - first_edge) > 2 ||
        longint'(throttle_second) - longint'(throttle_first) - (second_edge - first_edge) < -2)
      fail($sformatf("THROTTLE_CYCLES went from %0d to %0d over %0d core cycles with the throttle high",
                     throttle_first, throttle_second, second_edge - first_edge));
    $display("after the reset: THROTTLE_CYCLES %0d at core edge %0d and %0d at %0d, TX_RESETS %0d", throttle_first,
             first_edge, throttle_second, second_edge, tx_resets_after_reset);

    expect_register(REG_QUEUE_LEVEL, 32'd0);
    read_checked(REG_RX_STATUS, value);
    if (value[5:0] !== 6'd0 || value[6] !== 1'b1)
      fail($sformatf("RX_STATUS reads 0x%08h after the reset, expected bits 5:0 clear and THROTTLE set", value));

    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_LATENCY, LATENCY_RESET);
    expect_register(REG_WINDOW, WINDOW_M1_RESET);
    expect_register(REG_THROTTLE_RTT, RTT_RESET);
    for (int i = 0; i < 4; i++) expect_register(REG_RULE0 + 12'(4 * i), RULE_RESET[i]);

    begin
      logic [1:0] response;
      axi_read(REG_UNMAPPED, value, response);
      if (response !== 2'b10 || value !== 32'd0)
        fail($sformatf("unmapped read answered %b with 0x%08h, expected SLVERR and 0", response, value));
    end
  endtask

  // uplinks
  // every byte outside a frame is the idle byte, from the third clk_tx edge on
  typedef struct {
    int link;
    int lane;
    longint start_edge;
  } frame_seen_t;

  frame_seen_t frames [$];
  bit [7:0] frame_bytes [LINKS][$];
  longint frame_start [LINKS];
  int frames_on_link [LINKS] = '{0, 0};
  bit accepted = 1'b0;
  longint accept_edge;
  logic [31:0] expected_head0;
  logic [31:0] expected_head1;

  function automatic logic [15:0] crc16(input bit [7:0] bytes [$]);
    logic [15:0] crc = 16'hFFFF;
    for (int i = 1; i < bytes.size() - 2; i++) begin
      crc ^= {bytes[i], 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++) crc = crc[15] ? (crc << 1) ^ 16'h1021 : crc << 1;
    end
    return crc;
  endfunction

  function automatic void check_frame(int link, bit [7:0] bytes [$], longint start_edge);
    int lane;
    logic [63:0] words;
    logic [15:0] crc;
    lane = bytes[1][7:6];
    if (!accepted) fail($sformatf("frame of lane %0d on link %0d before any accept", lane, link));
    if (bytes[1][5:0] != 6'd2)
      fail($sformatf("descriptor 0x%02h on link %0d, expected lane in 7:6 and length 2", bytes[1], link));
    for (int i = 0; i < 8 && i + 2 < bytes.size(); i++) words[8*i +: 8] = bytes[i + 2];
    if (bytes.size() == 12 && (words[31:0] !== expected_head0 || words[63:32] !== expected_head1))
      fail($sformatf("lane %0d on link %0d sends H0 0x%08h, H1 0x%08h, expected 0x%08h, 0x%08h", lane, link,
                     words[31:0], words[63:32], expected_head0, expected_head1));
    crc = crc16(bytes);
    if ({bytes[bytes.size() - 2], bytes[bytes.size() - 1]} !== crc)
      fail($sformatf("lane %0d on link %0d ends with CRC 0x%02h%02h, expected 0x%04h", lane, link,
                     bytes[bytes.size() - 2], bytes[bytes.size() - 1], crc));
    foreach (frames[i])
      if (frames[i].lane == lane) fail($sformatf("second frame of lane %0d, on link %0d", lane, link));
    frames.push_back('{link: link, lane: lane, start_edge: start_edge});
    frames_on_link[link]++;
    $display("frame of lane %0d on link %0d from core edge %0d (%0d after the accept)", lane, link, start_edge,
             start_edge - accept_edge);
  endfunction

  always @(negedge clk_tx) begin
    if (started && tx_edges >= tx_base + 3) begin
      for (int link = 0; link < LINKS; link++) begin
        logic [7:0] value;
        value = up_data[8*link +: 8];
        if (frame_bytes[link].size() == 0) begin
          if (value === START_BYTE) begin
            frame_bytes[link].push_back(value);
            frame_start[link] = tx_rise_core_edge;
          end else if (value !== IDLE_BYTE) begin
            fail($sformatf("link %0d sends 0x%02h outside a frame", link, value));
          end
        end else begin
          if ($isunknown(value)) fail($sformatf("link %0d sends %b in a frame", link, value));
          frame_bytes[link].push_back(value);
          if (frame_bytes[link].size() >= 4 && frame_bytes[link].size() == 4 + 4 * frame_bytes[link][1][3:0]) begin
            check_frame(link, frame_bytes[link], frame_start[link]);
            frame_bytes[link].delete();
          end
        end
      end
    end
  end

  // link bring-up
  // all-zero words keep every lane event at its two header words, and the accept comes so soon after
  // the receive start that its rows are older than the start, so the event is flagged and its four
  // lane events end together
  longint bx_reset_edge;

  task automatic bring_up();
    int waited = 0;
    int bx;
    int bx_number;

    @(negedge clk_rx);
    rx_words_on = 1'b1;
    repeat (4) @(negedge clk_rx);

    @(negedge clk_core);
    fcmd_bx_reset = 1'b1;
    bx_reset_edge = core_edges + 1;
    @(negedge clk_core);
    fcmd_bx_reset = 1'b0;

    while (!throttle_fallen && waited < 3 * START_TIMEOUT_BX) begin
      @(negedge clk_core);
      waited++;
    end
    if (!throttle_fallen) begin
      fail($sformatf("throttle still high %0d BX after the BX reset", START_TIMEOUT_BX));
      return;
    end

    fcmd_accept = 1'b1;
    accept_edge = core_edges + 1;
    bx = int'((accept_edge - bx_reset_edge - 1) / 3);
    bx_number = ((bx - LATENCY_RESET) % ORBIT_BX + ORBIT_BX) % ORBIT_BX;
    expected_head0 = {24'd0, 8'(bx_number >> 4)};
    expected_head1 = {4'(bx_number), 1'b1, 2'(WINDOW_M1_RESET), 1'b0, 24'd0};
    accepted = 1'b1;
    @(negedge clk_core);
    fcmd_accept = 1'b0;
    $display("accept at core edge %0d in BX %0d, %0d core cycles after the BX reset, event BX number %0d",
             accept_edge, bx, accept_edge - bx_reset_edge, bx_number);
  endtask

  // the first frame carries lane 0, on link 0, from the first clk_tx edge at least 27 core cycles
  // after the accept, and lanes 1, 2 and 3 follow in round-robin order
  task automatic check_frames();
    int waited = 0;
    longint first_edge;
    longint lane_start [LANES] = '{default: -1};
    while (frames.size() < LANES && waited < FRAME_TIMEOUT) begin
      @(negedge clk_core);
      waited++;
    end
    repeat (60) @(negedge clk_tx);
    for (int link = 0; link < LINKS; link++)
      if (frame_bytes[link].size() != 0) fail($sformatf("link %0d stops inside a frame", link));
    if (frames.size() != LANES) begin
      fail($sformatf("%0d frames after the accept, expected %0d", frames.size(), LANES));
      return;
    end

    first_edge = accept_edge + FIRST_FRAME_CYCLES;
    while ((first_edge - 1) % 3 != 0) first_edge++;
    foreach (frames[i]) begin
      lane_start[frames[i].lane] = frames[i].start_edge;
      if (frames[i].start_edge < first_edge || (frames[i].start_edge == first_edge && frames[i].lane != 0))
        fail($sformatf("lane %0d on link %0d starts %0d core cycles after the accept, ahead of lane 0",
                       frames[i].lane, frames[i].link, frames[i].start_edge - accept_edge));
      if (frames[i].lane == 0 && frames[i].link != 0) fail("lane 0 goes to link 1 with both frame buffers empty");
    end
    if (lane_start[0] != first_edge)
      fail($sformatf("lane 0 leaves %0d core cycles after the accept, expected %0d", lane_start[0] - accept_edge,
                     first_edge - accept_edge));
    for (int lane = 1; lane < LANES; lane++) begin
      if (lane_start[lane] < lane_start[lane - 1] || (lane == 1 && lane_start[1] == lane_start[0]))
        fail($sformatf("lane %0d starts at core edge %0d, before lane %0d at %0d", lane, lane_start[lane], lane - 1,
                       lane_start[lane - 1]));
    end
  endtask

  // counters after the event
  task automatic check_after_event();
    logic [31:0] value;
    logic [31:0] throttle_count;
    expect_register(REG_ACCEPTS, 32'd1);
    expect_register(REG_ACCEPTS_LOST, 32'd0);
    expect_register(REG_EVENTS_FLAGGED, 32'd1);
    expect_register(REG_RX_RESTARTS, 32'd0);
    expect_register(REG_BX_RESET_SLIPS, 32'd0);
    expect_register(REG_FRAMES_LINK0, 32'(frames_on_link[0]));
    expect_register(REG_FRAMES_LINK1, 32'(frames_on_link[1]));
    expect_register(REG_TX_RESETS, tx_resets_after_reset);
    expect_register(REG_QUEUE_LEVEL, 32'd0);

    // the throttle is low, so the count stands still
    read_checked(REG_THROTTLE_CYCLES, throttle_count);
    if (longint'(throttle_count) > throttle_high_cycles + 3 || longint'(throttle_count) < throttle_high_cycles - 3)
      fail($sformatf("THROTTLE_CYCLES reads %0d, the throttle was high for %0d core cycles after the reset",
                     throttle_count, throttle_high_cycles));
    expect_register(REG_THROTTLE_CYCLES, throttle_count);
    $display("after the event: THROTTLE_CYCLES %0d for %0d cycles seen high, frames %0d on link 0 and %0d on link 1",
             throttle_count, throttle_high_cycles, frames_on_link[0], frames_on_link[1]);

    read_checked(REG_RX_STATUS, value);
    if (value[1:0] !== 2'b11 || value[3:2] < 2 || value[5:4] == 3 || value[6] !== 1'b0 || value[7] !== 1'b1 ||
        value[15:8] !== RESERVE_RESET)
      fail($sformatf("RX_STATUS reads 0x%08h with the link up, expected ALIGNED, RUNNING, START_FILL 2 or 3, %s",
                     value, $sformatf("RX_PHASE 0 to 2, THROTTLE clear, RESERVE_READY and R = %0d", RESERVE_RESET)));
  endtask

  // run
  initial begin
    wait (configured);
    plan_resets();
    wait (started);
    fork
      release_resets();
    join_none

    wait (rst_core_n === 1'b1 && rst_cfg_n === 1'b1);
    check_after_reset();
    wait (rst_rx_n === 1'b1 && rst_tx_n === 1'b1);
    bring_up();
    if (accepted) begin
      check_frames();
      check_after_event();
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("reset start test failed");
    end
    $finish;
  end

endmodule
