module kiruna_drs_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import drs_model_pkg::*;

  localparam int ACCEPT_SLOTS = 16384;
  localparam int CROSS_SLOTS = 8192;
  localparam int EPOCH_SLOTS = 256;
  localparam int HISTORY = 1024;
  localparam int AXI_TIMEOUT = 600;
  localparam longint NEVER = 64'h0000_0FFF_FFFF_FFFF;
  localparam int DELAY_SEARCH = 16;

  // run options
  string phase_name = "start";
  string test_name;
  longint unsigned test_state;
  int seed;
  real period_ns;
  longint core_period;
  longint core_half;
  longint rx_half;
  longint rx_phase_start;
  int verbose;
  int watchdog_us;
  bit configured = 0;
  bit random_start;

  // pins
  logic clk_core;
  logic clk_rx;
  logic clk_tx;
  logic clk_cfg;
  logic scan_clk;
  logic rst_core_n;
  logic rst_rx_n;
  logic rst_tx_n;
  logic rst_cfg_n;
  logic fcmd_accept;
  logic fcmd_bx_reset;
  logic throttle;
  logic [95:0] rx_data;
  logic [11:0] rx_valid;
  logic [15:0] up_data;
  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  kiruna_drs dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .fcmd_accept(fcmd_accept),
    .fcmd_bx_reset(fcmd_bx_reset),
    .throttle(throttle),
    .clk_rx(clk_rx),
    .rst_rx_n(rst_rx_n),
    .rx_data(rx_data),
    .rx_valid(rx_valid),
    .clk_tx(clk_tx),
    .rst_tx_n(rst_tx_n),
    .up_data(up_data),
    .clk_cfg(clk_cfg),
    .rst_cfg_n(rst_cfg_n),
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
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // errors
  int errors = 0;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime / 1000.0);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %s: %s", now_text(), message);
  endfunction

  function automatic void note(string message);
    if (verbose > 0) $display("note at %s: %s", now_text(), message);
  endfunction

  // options and start state
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.316;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us)) watchdog_us = 0;
    random_start = (test_name == "all_resets");
    core_period = longint'(period_ns * 1000.0);

    // a multiple of 4 ps keeps the half period and the receive half period (three quarters) exact
    core_period = core_period - core_period % 4;
    core_half = core_period / 2;
    rx_half = (3 * core_period) / 4;
    rx_phase_start = (seed * 1237) % core_period;
    if (!$value$plusargs("rx_phase_ps=%d", rx_phase_start)) rx_phase_start = (seed * 1237) % core_period;

    // pins
    rst_core_n = random_start;
    rst_rx_n = random_start;
    rst_tx_n = random_start;
    rst_cfg_n = random_start;
    fcmd_accept = 0;
    fcmd_bx_reset = 0;
    rx_data = 0;
    rx_valid = 0;
    s_axi_awaddr = 0;
    s_axi_awvalid = 0;
    s_axi_wdata = 0;
    s_axi_wstrb = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
    s_axi_araddr = 0;
    s_axi_arvalid = 0;
    s_axi_rready = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    configured = 1;
  end

  // core, cfg and tx share one tick so that their edges coincide
  longint tick = 0;
  bit core_clocks_on = 1;
  bit tx_clock_on = 1;
  bit rx_clock_on = 1;

  // a stopped clock stays low and restarts on its own rising tick, without a runt pulse
  initial begin
    clk_core = 0;
    clk_cfg = 0;
    clk_tx = 0;
    wait (configured);
    forever begin
      #(core_half);
      tick++;
      clk_core = tick % 2 == 1 && core_clocks_on;
      if (tick % 2 == 1) clk_cfg = tick % 4 == 1 && core_clocks_on;
      if (tick % 3 == 1) clk_tx = tick % 6 == 1 && core_clocks_on && tx_clock_on;
    end
  end

  // receive clock, two words per BX, with a phase that resets may shift
  longint rx_stretch_request = 0;

  initial begin
    longint stretch;
    clk_rx = 0;
    wait (configured);
    #(core_half + rx_phase_start);
    forever begin
      clk_rx = rx_clock_on;
      #(rx_half);
      clk_rx = 0;
      stretch = rx_stretch_request;
      rx_stretch_request = 0;
      #(rx_half + stretch);
    end
  end

  initial begin
    scan_clk = 0;
    forever #20000 scan_clk = ~scan_clk;
  end

  // watchdog
  initial begin
    longint limit;
    wait (configured);
    limit = watchdog_us > 0 ? watchdog_us : 1500;
    #(limit * 1000000);
    $display("ERROR at %s: watchdog after %0d us in phase %s", now_text(), limit, phase_name);
    $display("BENCH FAIL");
    $finish;
  end

  // edge counts
  longint core_edge = 0;
  longint core_edge_time = 0;
  longint tx_edge = 0;
  longint rx_edge = 0;
  longint rx_edge_time = 0;
  int rx_high_edges = 0;

  logic sampled_accept;
  logic sampled_bx_reset;
  logic sampled_reset;

  // inputs as the design samples them, taken at the edge itself so that no simulator can order them differently
  always @(posedge clk_core) begin
    core_edge = core_edge + 1;
    core_edge_time = $time;
    sampled_accept = fcmd_accept;
    sampled_bx_reset = fcmd_bx_reset;
    sampled_reset = rst_core_n;
  end

  always @(posedge clk_tx) tx_edge = tx_edge + 1;

  always @(posedge clk_rx) begin
    rx_edge = rx_edge + 1;
    rx_edge_time = $time;
    if (rst_rx_n === 1'b1) rx_high_edges = rx_high_edges + 1;
    else rx_high_edges = 0;
  end

  function automatic void set_phase(string name);
    phase_name = name;
    if (verbose > 0) $display("phase %s at %s", name, now_text());
  endfunction

  // configuration model
  int cfg_latency = LATENCY_RESET;
  int cfg_window = WINDOW_RESET + 1;
  int cfg_rtt = RTT_RESET;
  bit [31:0] cfg_rule [4] = RULE_RESET;
  int cfg_latency_next = -1;
  int cfg_window_next = -1;
  int cfg_group = 0;
  int cfg_group_count = 0;
  int model_reserve = 8;
  bit reserve_known = 0;
  bit reserve_throttle_seen = 0;

  // timeline
  bit aligned = 0;
  longint edge_aligned = 0;
  longint bx0_time = 0;
  int timeline = 0;
  longint bx_current = -1;
  int bx_number_current = 0;
  bit bx_zero_pending = 0;
  int core_high_edges = 0;
  int core_low_edges = 0;
  bit core_served = 0;
  bit core_reset_applied = 0;
  bit first_start_seen = 0;
  longint first_start_edge = 0;
  longint core_reset_edge = -NEVER;

  // START_FILL of the last start, -1 when a start may have passed unseen
  int fill_last = -1;
  bit fill_confirmed = 0;
  bit fill_open = 0;

  // model counters since the core reset
  longint model_accepts = 0;
  longint model_lost = 0;
  longint model_slips = 0;
  longint model_throttle_cycles = 0;
  longint model_flagged = 0;
  longint model_restarts_low = 0;
  longint model_restarts_high = 0;
  longint model_tx_resets_low = 0;
  longint model_tx_resets_high = 0;
  longint frames_seen [LINKS] = '{0, 0};
  longint lanes_dropped = 0;
  longint accepts_dropped = 0;
  int trigger_counter = 0;
  longint last_flagged_read = 0;
  longint last_frames_read [LINKS] = '{0, 0};
  int unchecked_payloads = 0;
  int ambiguous_flags = 0;

  longint history_accepts [HISTORY];
  longint history_slips [HISTORY];
  longint history_throttle_cycles [HISTORY];
  logic history_throttle [HISTORY];
  int history_queue [HISTORY];
  bit history_low [HISTORY];

  // accepts
  int accept_count = 0;
  longint acc_edge [ACCEPT_SLOTS];
  int acc_trigger [ACCEPT_SLOTS];
  longint acc_bx [ACCEPT_SLOTS];
  int acc_timeline [ACCEPT_SLOTS];
  int acc_options [ACCEPT_SLOTS];
  int acc_latency [ACCEPT_SLOTS][2];
  int acc_window [ACCEPT_SLOTS][2];
  int acc_number [ACCEPT_SLOTS][2];
  int acc_charge [ACCEPT_SLOTS];
  bit acc_maybe_lost [ACCEPT_SLOTS];
  bit acc_optional [ACCEPT_SLOTS];
  bit acc_popped [ACCEPT_SLOTS];
  int acc_option_used [ACCEPT_SLOTS];
  int acc_flag [ACCEPT_SLOTS];
  int acc_lanes_done [ACCEPT_SLOTS];
  int acc_lanes_lost [ACCEPT_SLOTS];
  int acc_group [ACCEPT_SLOTS];
  longint acc_pop_bx [ACCEPT_SLOTS];
  longint acc_wait_bx [ACCEPT_SLOTS];
  int lane_queue [LANES][$];
  int queue_upper = 0;
  int lane_upper [LANES] = '{0, 0, 0, 0};

  // receive epochs, one per start of the receive path
  int epoch_count = 0;
  int current_epoch = -1;
  int ep_timeline [EPOCH_SLOTS];
  bit ep_first [EPOCH_SLOTS];
  longint ep_low [EPOCH_SLOTS];
  longint ep_high [EPOCH_SLOTS];
  longint ep_stop [EPOCH_SLOTS];
  int ep_delay [EPOCH_SLOTS];
  int ep_pair [EPOCH_SLOTS];
  int pair_delay [16];
  int pair_epoch [16];

  // crossings sent
  int cross_count = 0;
  row_t cross_row [CROSS_SLOTS];
  longint cross_time [CROSS_SLOTS];
  int bx_cross [CROSS_SLOTS];
  longint bx_cross_bx [CROSS_SLOTS];
  int bx_cross_timeline [CROSS_SLOTS];
  int new_crossings [$];

  // row-rate measurement
  longint row_first_edge = -1;
  longint row_first_cross = 0;
  longint row_last_edge = -1;
  longint row_last_cross = 0;

  // frames received, in the order they completed
  byte_queue_t done_bytes [LINKS][$];
  longint done_start [LINKS][$];

  // pending checks that wait for the receive delay of their epoch
  typedef struct {
    int accept;
    int lane;
    int option;
    int epoch;
    int count;
    bit [255:0] words;
  } pending_t;
  pending_t pending [$];

  initial begin
    for (int i = 0; i < 16; i++) begin
      pair_delay[i] = -1;
      pair_epoch[i] = -1;
    end
    for (int i = 0; i < CROSS_SLOTS; i++) begin
      bx_cross_timeline[i] = -1;
      bx_cross_bx[i] = -1;
    end
  end

  function automatic longint bx_of_time(longint t);
    return floor_div(t - bx0_time, 3 * core_period);
  endfunction

  function automatic longint bx_now();
    if (!aligned) return -NEVER;
    return bx_of_time($time);
  endfunction

  // epochs
  function automatic void epoch_open(longint low, bit first);
    int e;
    if (epoch_count >= EPOCH_SLOTS) begin
      fail("too many receive epochs");
      return;
    end
    e = epoch_count++;
    ep_timeline[e] = timeline;
    ep_first[e] = first;
    ep_low[e] = low;
    ep_high[e] = NEVER;
    ep_stop[e] = NEVER;
    ep_delay[e] = -1;
    ep_pair[e] = -1;
    current_epoch = e;
  endfunction

  function automatic int epoch_at(longint bx);
    for (int e = epoch_count - 1; e >= 0; e--) begin
      if (ep_timeline[e] != timeline) return -1;
      if (ep_low[e] <= bx || ep_first[e]) return e;
    end
    return -1;
  endfunction

  function automatic bit row_certain(int e, longint bx);
    return e >= 0 && ep_high[e] != NEVER && bx >= ep_high[e] + 2 && bx <= ep_stop[e] - 1;
  endfunction

  function automatic int epoch_holding(longint first_row, int window);
    for (int e = epoch_count - 1; e >= 0; e--) begin
      if (ep_timeline[e] != timeline) return -1;
      if (row_certain(e, first_row) && row_certain(e, first_row + window - 1)) return e;
    end
    return -1;
  endfunction

  // core reset as seen by the model
  function automatic void core_reset_begin();
    aligned = 0;
    timeline++;
    trigger_counter = 0;
    model_accepts = 0;
    model_lost = 0;
    model_slips = 0;
    model_throttle_cycles = 0;
    model_flagged = 0;
    model_restarts_low = 0;
    model_restarts_high = 0;
    model_tx_resets_low = 0;
    model_tx_resets_high = 0;
    frames_seen = '{0, 0};
    lanes_dropped = 0;
    accepts_dropped = 0;
    last_flagged_read = 0;
    last_frames_read = '{0, 0};
    cfg_latency = LATENCY_RESET;
    cfg_window = WINDOW_RESET + 1;
    cfg_rtt = RTT_RESET;
    cfg_rule = RULE_RESET;
    model_reserve = reserve(cfg_rule[0], cfg_rule[1], cfg_rule[2], cfg_rule[3], cfg_rtt);
    reserve_known = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].delete();
      lane_upper[lane] = 0;
    end
    queue_upper = 0;
    for (int l = 0; l < LINKS; l++) begin
      done_bytes[l].delete();
      done_start[l].delete();
    end
    current_epoch = -1;
    first_start_seen = 0;
    bx_current = -1;
    bx_zero_pending = 0;
    core_reset_edge = core_edge;
    fill_last = 0;
    fill_confirmed = 0;
    fill_open = 0;
  endfunction

  // timeline step at edge e
  function automatic void advance_timeline(longint e);
    longint position;
    position = e - edge_aligned - 1;
    if (position >= 0 && position % 3 == 0) begin
      bx_current = position / 3;
      if (bx_current == 0 || bx_zero_pending) bx_number_current = 0;
      else bx_number_current = (bx_number_current + 1) % ORBIT_BX;
      bx_zero_pending = 0;
    end
  endfunction

  function automatic void take_accept(longint e);
    int a;
    int options;
    if (accept_count >= ACCEPT_SLOTS) begin
      fail("accept table full");
      return;
    end
    a = accept_count++;
    acc_edge[a] = e;
    acc_trigger[a] = trigger_counter;
    trigger_counter = (trigger_counter + 1) & 32'h00FF_FFFF;
    acc_timeline[a] = timeline;
    acc_maybe_lost[a] = 0;
    acc_optional[a] = 0;
    acc_popped[a] = 0;
    acc_option_used[a] = -1;
    acc_flag[a] = -1;
    acc_lanes_done[a] = 0;
    acc_lanes_lost[a] = 0;
    acc_group[a] = 0;
    acc_options[a] = 1;
    acc_pop_bx[a] = NEVER;
    acc_wait_bx[a] = -NEVER;
    model_accepts++;
    if (!aligned || e <= edge_aligned) begin
      model_lost++;
      return;
    end
    acc_bx[a] = bx_current;
    acc_latency[a][0] = cfg_latency;
    acc_window[a][0] = cfg_window;
    options = 1;
    if (cfg_latency_next >= 0 || cfg_window_next >= 0) begin
      acc_latency[a][1] = cfg_latency_next >= 0 ? cfg_latency_next : cfg_latency;
      acc_window[a][1] = cfg_window_next >= 0 ? cfg_window_next : cfg_window;
      options = 2;
      acc_group[a] = cfg_group;
    end
    acc_options[a] = options;
    acc_charge[a] = 0;
    for (int o = 0; o < options; o++) begin
      acc_number[a][o] = (bx_number_current - acc_latency[a][o] + ORBIT_BX) % ORBIT_BX;
      if (event_charge(acc_window[a][o]) > acc_charge[a]) acc_charge[a] = event_charge(acc_window[a][o]);
    end
    if (queue_upper >= QUEUE_DEPTH) acc_maybe_lost[a] = 1;
    queue_upper++;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_queue[lane].push_back(a);
      lane_upper[lane] += acc_charge[a];
    end
  endfunction

  function automatic void take_bx_reset(longint e);
    if (!aligned) begin
      aligned = 1;
      edge_aligned = e;
      bx0_time = core_edge_time + core_period;
      bx_current = -1;
      bx_zero_pending = 0;
      epoch_open(0, 1);
      fill_open = 1;
      note($sformatf("timer aligned at edge %0d", e));
    end else begin
      if ((e - edge_aligned - 1) % 3 != 2) model_slips++;
      bx_zero_pending = 1;
    end
  endfunction

  function automatic void map_crossings();
    while (new_crossings.size() > 0) begin
      int id;
      longint t;
      longint bx;
      int slot;
      id = new_crossings.pop_front();
      t = cross_time[id % CROSS_SLOTS];
      if (!aligned || t < bx0_time) continue;
      bx = bx_of_time(t);
      slot = int'(bx % CROSS_SLOTS);
      if (verbose > 1) $display("crossing %0d at %0d ps in BX %0d, bx0 %0d, span %0d, direct %0d", id, t, bx, bx0_time, 3 * core_period, floor_div(t - bx0_time, 3 * core_period));
      if (bx_cross_timeline[slot] == timeline && bx_cross_bx[slot] == bx)
        fail($sformatf("crossings %0d and %0d both sampled in BX %0d (at %0d and %0d ps)", bx_cross[slot], id, bx,
                       cross_time[bx_cross[slot] % CROSS_SLOTS], t));
      bx_cross[slot] = id;
      bx_cross_bx[slot] = bx;
      bx_cross_timeline[slot] = timeline;
    end
  endfunction

  function automatic int crossing_of_bx(longint bx);
    int slot;
    if (bx < 0) return -1;
    slot = int'(bx % CROSS_SLOTS);
    if (bx_cross_timeline[slot] != timeline || bx_cross_bx[slot] != bx) return -1;
    if (cross_count - bx_cross[slot] >= CROSS_SLOTS) return -1;
    return bx_cross[slot];
  endfunction

  // throttle bounds
  bit throttle_pause = 0;

  function automatic bit bound_low();
    int worst;
    worst = 0;
    for (int lane = 0; lane < LANES; lane++) if (lane_upper[lane] > worst) worst = lane_upper[lane];
    return queue_upper + model_reserve <= QUEUE_DEPTH && worst + FULL_EVENT_WORDS * model_reserve <= LANE_WORDS;
  endfunction

  function automatic void check_throttle(longint e, logic value);
    bit must_high;
    bit must_low;
    if (core_reset_applied && $isunknown(value)) fail("throttle unknown");
    must_high = core_low_edges >= 3 || (core_reset_applied && core_low_edges == 0 && (core_high_edges < 3
                || (core_served && (!aligned || e < edge_aligned + 6))));
    must_low = core_served && first_start_seen && e >= first_start_edge + 8 && reserve_known && !throttle_pause;
    history_low[slot_of(e)] = bound_low();
    for (int i = 0; i < 6; i++) must_low = must_low && e > 8 && history_low[slot_of(e - i)];
    if (must_high && value !== 1'b1)
      fail($sformatf("throttle low at edge %0d during reset or before the first start (%0d edges low, %0d high, aligned at %0d)",
                     e, core_low_edges, core_high_edges, aligned ? edge_aligned : -1));
    if (must_low && value !== 1'b0)
      fail($sformatf("throttle high at edge %0d with queue at most %0d and lanes at most %0d words, R = %0d",
                     e, queue_upper, lane_upper[0], model_reserve));
    if (value === 1'b1) reserve_throttle_seen = 1;
  endfunction

  // predictor model, run cycle by cycle where a probe reports the predictor's registers and the
  // events whose timing the specification leaves to the design (pop, lane report, release)
  localparam int UPDATE_DELAYS = 3;

  bit predictor_synced = 0;
  longint predictor_cycle = 0;
  int predictor_accept = -1;
  int predictor_occupancy [LANES];
  int predictor_level = 0;
  bit predictor_over = 1;
  bit predictor_throttle = 1;
  int predictor_windows [LANES][$];
  int predictor_sizes [LANES][$];
  longint predictor_checked = 0;
  longint predictor_updates = 0;
  int delayed_occupancy [UPDATE_DELAYS][LANES];
  int delayed_level [UPDATE_DELAYS];
  int delta_occupancy [UPDATE_DELAYS][LANES];
  int delta_level [UPDATE_DELAYS];
  longint delayed_misses [UPDATE_DELAYS];

  function automatic void predictor_clear();
    for (int lane = 0; lane < LANES; lane++) begin
      predictor_occupancy[lane] = 0;
      predictor_windows[lane].delete();
      predictor_sizes[lane].delete();
      for (int d = 0; d < UPDATE_DELAYS; d++) begin
        delayed_occupancy[d][lane] = 0;
        delta_occupancy[d][lane] = 0;
      end
    end
    for (int d = 0; d < UPDATE_DELAYS; d++) begin
      delayed_level[d] = 0;
      delta_level[d] = 0;
    end
    predictor_level = 0;
    predictor_over = 1;
    predictor_throttle = 1;
  endfunction

  function automatic int window_of_push(int a);
    int window;
    window = drs_probe_pkg::push_window_m1 + 1;
    if (acc_options[a] == 1) return acc_window[a][0];
    if (window != acc_window[a][0] && window != acc_window[a][1])
      fail($sformatf("trigger %0d charged for W %0d, neither setting in force", acc_trigger[a], window));
    return window;
  endfunction

  // the record holds the cycle that ended at edge e, and the registers as edge e - 1 left them
  function automatic void predictor_step(longint e, logic value);
    bit push;
    int charge;
    int delta [LANES];
    int level_delta;
    int worst;
    bit over;
    bit changed;

    if (!drs_probe_pkg::present) return;
    if (drs_probe_pkg::cycles != predictor_cycle + 1) predictor_synced = 0;
    predictor_cycle = drs_probe_pkg::cycles;

    if (!drs_probe_pkg::reset_n) begin
      // a random start leaves the registers as they were until the first edge in reset
      if (core_reset_applied) foreach (drs_probe_pkg::occupancy[lane])
        if (drs_probe_pkg::occupancy[lane] != 0) fail($sformatf("lane %0d occupancy %0d in reset", lane, drs_probe_pkg::occupancy[lane]));
      predictor_clear();
      predictor_accept = -1;
      predictor_synced = core_reset_applied;
      if (core_reset_applied && value !== 1'b1) fail("throttle low while the predictor is in reset");
      return;
    end
    if (!predictor_synced) return;

    // registers against the model
    predictor_checked++;
    for (int lane = 0; lane < LANES; lane++) begin
      if (drs_probe_pkg::occupancy[lane] != predictor_occupancy[lane])
        fail($sformatf("lane %0d occupancy %0d, model %0d", lane, drs_probe_pkg::occupancy[lane], predictor_occupancy[lane]));
    end
    if (drs_probe_pkg::level != predictor_level)
      fail($sformatf("predictor queue level %0d, model %0d", drs_probe_pkg::level, predictor_level));
    for (int d = 1; d < UPDATE_DELAYS; d++) begin
      bit same;
      same = drs_probe_pkg::level == delayed_level[d];
      for (int lane = 0; lane < LANES; lane++) same = same && drs_probe_pkg::occupancy[lane] == delayed_occupancy[d][lane];
      if (!same) delayed_misses[d]++;
    end
    if (drs_probe_pkg::reserve_ready && reserve_known && drs_probe_pkg::reserve != model_reserve)
      fail($sformatf("predictor reserve %0d, model %0d", drs_probe_pkg::reserve, model_reserve));

    // charge of the accept sampled one edge before
    push = predictor_accept >= 0 && predictor_level < QUEUE_DEPTH;
    if (drs_probe_pkg::push != push)
      fail($sformatf("push %0d, model %0d at queue level %0d", drs_probe_pkg::push, push, predictor_level));
    charge = 0;
    if (push) begin
      int window;
      window = window_of_push(predictor_accept);
      charge = event_charge(window);
      for (int lane = 0; lane < LANES; lane++) predictor_windows[lane].push_back(window);
    end
    predictor_accept = -1;

    // correction and release, each checked against the lane's own events
    for (int lane = 0; lane < LANES; lane++) begin
      delta[lane] = charge;
      if (drs_probe_pkg::done_valid[lane]) begin
        int window;
        int words;
        window = drs_probe_pkg::done_window_m1[lane] + 1;
        words = drs_probe_pkg::done_words[lane];
        if (predictor_windows[lane].size() == 0) fail($sformatf("lane %0d reported an event it was never charged for", lane));
        else if (predictor_windows[lane].pop_front() != window) fail($sformatf("lane %0d reported W %0d out of order", lane, window));
        if (words < 2 || words > event_charge(window))
          fail($sformatf("lane %0d reported %0d words for W %0d", lane, words, window));
        delta[lane] -= event_charge(window) - words;
        predictor_sizes[lane].push_back(words);
      end
      if (drs_probe_pkg::release_valid[lane]) begin
        int words;
        words = drs_probe_pkg::release_words[lane];
        if (predictor_sizes[lane].size() == 0) fail($sformatf("lane %0d released %0d words before its report", lane, words));
        else if (predictor_sizes[lane].pop_front() != words) fail($sformatf("lane %0d released %0d words, not its packed size", lane, words));
        delta[lane] -= words;
      end
    end
    if (drs_probe_pkg::pop && predictor_level == 0 && !push) fail("queue pop with the queue empty");
    level_delta = int'(push) - int'(drs_probe_pkg::pop);

    // comparison and throttle registers, from the registers before this edge
    worst = 0;
    for (int lane = 0; lane < LANES; lane++) if (predictor_occupancy[lane] > worst) worst = predictor_occupancy[lane];
    over = worst + FULL_EVENT_WORDS * drs_probe_pkg::reserve > LANE_WORDS || predictor_level + drs_probe_pkg::reserve > QUEUE_DEPTH;
    predictor_throttle = predictor_over || !drs_probe_pkg::reserve_ready || !drs_probe_pkg::receive_started;
    predictor_over = over;
    // the reset pin acts through its synchronizer, which the record does not show yet
    if (core_low_edges == 0 && value !== predictor_throttle)
      fail($sformatf("throttle %0d at edge %0d, model %0d (lanes %0d %0d %0d %0d, queue %0d, R %0d)", value, e,
                     predictor_throttle, predictor_occupancy[0], predictor_occupancy[1], predictor_occupancy[2],
                     predictor_occupancy[3], predictor_level, drs_probe_pkg::reserve));

    // update, and the same update taken one and two cycles late for the figure
    changed = level_delta != 0;
    for (int lane = 0; lane < LANES; lane++) begin
      predictor_occupancy[lane] += delta[lane];
      changed = changed || delta[lane] != 0;
    end
    predictor_level += level_delta;
    if (changed) predictor_updates++;
    for (int d = UPDATE_DELAYS - 1; d > 0; d--) begin
      for (int lane = 0; lane < LANES; lane++) begin
        delta_occupancy[d][lane] = delta_occupancy[d - 1][lane];
        delayed_occupancy[d][lane] += delta_occupancy[d][lane];
      end
      delta_level[d] = delta_level[d - 1];
      delayed_level[d] += delta_level[d];
    end
    for (int lane = 0; lane < LANES; lane++) delta_occupancy[0][lane] = delta[lane];
    delta_level[0] = level_delta;
  endfunction

  // smallest delay of the update at which the registers matched the model in every cycle
  function automatic void predictor_report();
    int cycles;
    if (!drs_probe_pkg::present) return;
    if (predictor_checked < 1000 || predictor_updates < 100) begin
      fail($sformatf("predictor model compared in only %0d cycles with %0d updates", predictor_checked, predictor_updates));
      return;
    end
    cycles = -1;
    if (errors == 0) cycles = 1;
    for (int d = UPDATE_DELAYS - 1; d > 0; d--) if (delayed_misses[d] == 0) cycles = d + 1;
    $display("predictor model: %0d cycles compared, %0d with an update, %0d and %0d misses at one and two cycles late",
             predictor_checked, predictor_updates, delayed_misses[1], delayed_misses[2]);
    $display("FIGURE occupancy_update_cycles %0d", cycles);
    if (cycles != 1) fail($sformatf("occupancy update takes %0d cycles", cycles));
  endfunction

  // core monitor and accept generator
  bit generator_on = 0;
  bit generator_driving = 0;
  int generator_mode = 0;
  int generator_left = 0;
  bit generator_rules = 1;
  bit generator_respect = 1;
  int generator_delay = 0;
  int generator_probability = 0;
  longint generator_target = 0;
  longint generator_count = 0;
  longint generator_base = 0;
  int generator_period = 12024;
  int generator_jitter = 60;
  longint generator_history [$];
  int generator_timeline = 0;
  longint unsigned generator_state = 64'h1234_5678_9ABC_DEF1;
  localparam int MODE_TARGET = 0;
  localparam int MODE_CHANCE = 1;
  localparam int MODE_MAX = 2;

  function automatic bit rules_allow(longint bx);
    while (generator_history.size() > 0 && generator_history[0] < bx - 4096) void'(generator_history.pop_front());
    for (int i = 0; i < 4; i++) begin
      if (cfg_rule[i][31]) begin
        int count;
        count = 0;
        foreach (generator_history[k]) if (generator_history[k] > bx - rule_span(cfg_rule[i])) count++;
        if (count >= rule_count(cfg_rule[i])) return 0;
      end
    end
    return 1;
  endfunction

  function automatic void generator_retarget();
    generator_target = generator_base + (generator_count * generator_period) / 100
                       + random_range(generator_state, -generator_jitter, generator_jitter);
  endfunction

  function automatic bit generator_step(longint e);
    longint next_bx;
    bit want;
    logic seen;
    if (!generator_on || generator_left <= 0) return 0;

    // BX numbers restart at each alignment, so an older rule history would block every accept
    if (generator_timeline != timeline || !aligned) begin
      generator_history.delete();
      generator_timeline = timeline;
    end
    next_bx = aligned ? (e - edge_aligned) / 3 : e / 3;
    seen = history_throttle[slot_of(e - generator_delay)];
    case (generator_mode)
      MODE_TARGET: want = e + 1 >= generator_target;
      MODE_CHANCE: want = int'(next_random(generator_state) % 65536) < generator_probability;
      default: want = 1;
    endcase
    if (!want) return 0;
    if (generator_rules && !rules_allow(next_bx)) return 0;
    if (generator_respect && seen !== 1'b0) return 0;
    generator_history.push_back(next_bx);
    generator_left--;
    generator_count++;
    if (generator_mode == MODE_TARGET) generator_retarget();
    return 1;
  endfunction

  function automatic void core_step();
    longint e;
    logic accept_in;
    logic bx_reset_in;
    logic reset_pin;
    logic value;
    e = core_edge;
    accept_in = sampled_accept;
    bx_reset_in = sampled_bx_reset;
    reset_pin = sampled_reset;
    value = throttle;

    if (reset_pin !== 1'b1) begin
      core_high_edges = 0;
      core_low_edges++;
      if (core_low_edges == 1) core_reset_begin();
      if (core_low_edges >= 3) core_reset_applied = 1;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      if (core_high_edges == 1) note($sformatf("core reset released before edge %0d", e));
    end
    core_served = core_high_edges >= 3;

    predictor_step(e, value);
    if (core_served && aligned) advance_timeline(e);
    if (core_served && accept_in === 1'b1) begin
      take_accept(e);
      if (aligned && e > edge_aligned) predictor_accept = accept_count - 1;
    end
    if (core_served && bx_reset_in === 1'b1) take_bx_reset(e);
    map_crossings();

    check_throttle(e, value);
    if (core_served && value === 1'b1) model_throttle_cycles++;
    if (scan_en === 1'b0 && scan_out !== 8'h00) fail($sformatf("scan_out %02h with scan_en low", scan_out));

    history_accepts[slot_of(e)] = model_accepts;
    history_slips[slot_of(e)] = model_slips;
    history_throttle_cycles[slot_of(e)] = model_throttle_cycles;
    history_throttle[slot_of(e)] = value;
    history_queue[slot_of(e)] = queue_upper;
  endfunction

  always @(negedge clk_core) begin
    bit launch;
    core_step();
    launch = generator_step(core_edge);
    if (generator_on) begin
      fcmd_accept <= launch;
      generator_driving = 1;
    end else if (generator_driving) begin
      fcmd_accept <= 1'b0;
      generator_driving = 0;
    end
  end

  // receive stimulus
  bit rx_run = 0;
  bit rx_word = 0;
  bit rx_first = 0;
  bit rx_garbage = 0;
  bit rx_start_request = 0;
  int rx_start_after = 3;
  int rx_keep = 16384;
  int lane_keep [LANES] = '{-1, -1, -1, -1};
  int rx_gap = 0;
  bit [11:0] rx_dead = 0;
  bit [95:0] rx_data_next;
  bit [11:0] rx_valid_next;
  longint unsigned rx_state = 64'h0BAD_F00D_1357_9BDF;


  function automatic void rx_word_pins(int id, int w, output bit [95:0] data, output bit [11:0] valid);
    int live;
    live = -1;
    for (int c = 0; c < CHANNELS; c++) if (!rx_dead[c] && live < 0) live = c;
    for (int c = 0; c < CHANNELS; c++) begin
      bit [7:0] value;
      bit good;
      value = byte_chance(seed, id, c, w, 2, lane_keep[c / 3] >= 0 ? lane_keep[c / 3] : rx_keep) ? byte_tag(seed, id, c, w) : 8'h00;
      good = !rx_dead[c] && !byte_chance(seed, id, c, w, 3, rx_gap);
      if (rx_first && w == 0 && c == live) good = 1;
      data[8 * c +: 8] = good ? value : ((byte_tag(seed, id, c, w) ^ 8'h5A) | 8'h80);
      valid[c] = good;
    end
  endfunction

  always @(negedge clk_rx) begin
    bit [95:0] data;
    bit [11:0] valid;
    if (!rx_run && rx_start_request && rst_rx_n === 1'b1 && rx_high_edges >= rx_start_after - 1) begin
      rx_run = 1;
      rx_word = 0;
      rx_first = 1;
      rx_start_request = 0;
    end
    if (rx_run) begin
      if (rx_word == 0) begin
        row_t row;
        cross_count++;
        rx_word_pins(cross_count, 0, data, valid);
        rx_first = 0;
        rx_word_pins(cross_count, 1, rx_data_next, rx_valid_next);
        row = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          row[16 * c +: 8] = valid[c] ? data[8 * c +: 8] : 8'h00;
          row[16 * c + 8 +: 8] = rx_valid_next[c] ? rx_data_next[8 * c +: 8] : 8'h00;
        end
        cross_row[cross_count % CROSS_SLOTS] = row;
        cross_time[cross_count % CROSS_SLOTS] = $time + rx_half;
      end else begin
        // a crossing counts once both words are sent, with the time of its word 0
        data = rx_data_next;
        valid = rx_valid_next;
        new_crossings.push_back(cross_count);
      end
      rx_data <= data;
      rx_valid <= valid;
      rx_word = ~rx_word;
    end else begin
      rx_data <= {next_random(rx_state), next_random(rx_state), next_random(rx_state)};
      rx_valid <= rx_garbage ? 12'(next_random(rx_state)) : 12'h000;
    end
  end

  // uplink monitor
  int link_state [LINKS] = '{0, 0};
  byte_queue_t link_bytes [LINKS];
  longint link_start_time [LINKS];
  int link_need [LINKS] = '{0, 0};
  longint frames_started [LINKS] = '{0, 0};
  int last_frame_lane [LINKS] = '{0, 0};
  bit order_log_on = 0;
  int order_link [$];
  int order_lane [$];
  int order_accept [$];
  int order_words [$];
  longint cut_until = -1;
  bit tx_reset_applied = 0;
  int tx_low_edges = 0;
  logic tx_pin_before = 1'b0;
  logic core_pin_before = 1'b0;
  longint tx_release_mark = -1;
  longint both_idle = 0;

  function automatic void mark_optional();
    for (int lane = 0; lane < LANES; lane++) for (int i = 0; i < lane_queue[lane].size(); i++) acc_optional[lane_queue[lane][i]] = 1;
  endfunction

  function automatic void retire_lane(int a, int lane, bit received);
    lane_upper[lane] -= acc_charge[a];
    if (!acc_popped[a]) begin
      acc_popped[a] = 1;
      queue_upper--;
    end
    if (received) acc_lanes_done[a]++;
    else acc_lanes_lost[a]++;
  endfunction

  function automatic bit same_words(word_queue_t left, word_queue_t right);
    if (left.size() != right.size()) return 0;
    foreach (left[i]) if (left[i] != right[i]) return 0;
    return 1;
  endfunction

  function automatic string words_text(word_queue_t words);
    string text;
    text = "";
    foreach (words[i]) text = {text, $sformatf(" %08h", words[i])};
    return text;
  endfunction

  function automatic word_queue_t expected_words(int a, int lane, int option, int delay, output bit complete);
    row_t rows [4];
    longint first_row;
    int window;
    word_queue_t empty;
    complete = 1;
    window = acc_window[a][option];
    first_row = acc_bx[a] - acc_latency[a][option];
    for (int r = 0; r < 4; r++) begin
      rows[r] = 0;
      if (r < window) begin
        int id;
        id = crossing_of_bx(first_row + r - delay);
        if (id < 0) complete = 0;
        else rows[r] = cross_row[id % CROSS_SLOTS];
      end
    end
    if (!complete) return empty;
    return lane_event(rows, window, lane, 24'(acc_trigger[a]), 12'(acc_number[a][option]), 1'b0);
  endfunction

  function automatic void record_row_rate(int a, int option, int delay);
    int id;
    id = crossing_of_bx(acc_bx[a] - acc_latency[a][option] - delay);
    if (id < 0) return;
    if (row_first_edge < 0) begin
      row_first_edge = acc_edge[a];
      row_first_cross = id;
    end
    if (acc_edge[a] > row_last_edge) begin
      row_last_edge = acc_edge[a];
      row_last_cross = id;
    end
  endfunction

  function automatic void learn_pair(int e);
    int pair;
    if (ep_delay[e] < 0 || ep_pair[e] < 0) return;
    pair = ep_pair[e];
    if (pair_delay[pair] < 0) begin
      pair_delay[pair] = ep_delay[e];
      pair_epoch[pair] = e;
    end else if (pair_delay[pair] != ep_delay[e]) begin
      fail($sformatf("START_FILL %0d and RX_PHASE %0d gave delay %0d in epoch %0d and %0d in epoch %0d",
                     pair[1:0], pair[3:2], pair_delay[pair], pair_epoch[pair], ep_delay[e], e));
    end
  endfunction

  function automatic void check_payload(int a, int lane, int option, int e, word_queue_t words);
    bit complete;
    word_queue_t expected;
    if (ep_delay[e] < 0) begin
      int found;
      int hits;
      hits = 0;
      found = -1;
      for (int d = 0; d < DELAY_SEARCH; d++) begin
        expected = expected_words(a, lane, option, d, complete);
        if (complete && same_words(expected, words)) begin
          hits++;
          if (found < 0) found = d;
        end
      end
      if (hits == 1) begin
        ep_delay[e] = found;
        note($sformatf("epoch %0d has receive delay %0d", e, found));
        learn_pair(e);
        record_row_rate(a, option, found);
        recheck_pending(e);
      end else if (hits == 0) begin
        expected = expected_words(a, lane, option, 3, complete);
        fail($sformatf("lane %0d event of trigger %0d matches no receive delay: got%s, for delay 3 expected%s",
                       lane, acc_trigger[a], words_text(words), words_text(expected)));
      end else begin
        pending_t p;
        p.accept = a;
        p.lane = lane;
        p.option = option;
        p.epoch = e;
        p.count = words.size();
        p.words = 0;
        foreach (words[i]) if (i < 8) p.words[32 * i +: 32] = words[i];
        pending.push_back(p);
      end
      return;
    end
    expected = expected_words(a, lane, option, ep_delay[e], complete);
    if (!complete) begin
      unchecked_payloads++;
      return;
    end
    if (!same_words(expected, words))
      fail($sformatf("lane %0d event of trigger %0d (BX %0d, L %0d, W %0d): got%s, expected%s", lane, acc_trigger[a],
                     acc_bx[a], acc_latency[a][option], acc_window[a][option], words_text(words), words_text(expected)));
    else record_row_rate(a, option, ep_delay[e]);
  endfunction

  function automatic void recheck_pending(int e);
    pending_t keep [$];
    pending_t p;
    while (pending.size() > 0) begin
      p = pending.pop_front();
      if (p.epoch == e) begin
        word_queue_t words;
        for (int i = 0; i < p.count; i++) words.push_back(p.words[32 * i +: 32]);
        check_payload(p.accept, p.lane, p.option, e, words);
      end else begin
        keep.push_back(p);
      end
    end
    pending = keep;
  endfunction

  // event class: 0 must be clean, 1 must be flagged, 2 either
  function automatic int event_class(int a, int option, longint frame_bx, output int e);
    longint first_row;
    longint pop_bx;
    int window;
    longint k;
    k = acc_bx[a];
    window = acc_window[a][option];
    first_row = k - acc_latency[a][option];
    pop_bx = acc_pop_bx[a] < frame_bx ? acc_pop_bx[a] : frame_bx;
    e = epoch_at(k);
    if (e < 0) return 2;
    if (!(pop_bx < ep_stop[e] && (k >= ep_high[e] || ep_first[e]))) return 2;
    if (row_certain(e, first_row) && pop_bx - first_row <= ROWS - window - 2) return 0;
    if (first_row < ep_low[e] - 2) return 1;
    return 2;
  endfunction

  // one BX of margin over the expiry age, which the design may take a cycle to see
  function automatic bit waited_too_long(int a, int option);
    return acc_wait_bx[a] - (acc_bx[a] - acc_latency[a][option]) > ROWS - acc_window[a][option] - 1;
  endfunction

  function automatic void check_event(int a, int lane, word_queue_t words, longint start_time);
    bit [31:0] head0;
    bit [31:0] head1;
    int option;
    bit flag;
    int kind;
    int e;
    longint frame_bx;
    head0 = words[0];
    head1 = words[1];
    option = -1;
    for (int o = 0; o < acc_options[a]; o++) begin
      if (option < 0 && head0[7:0] == 8'(acc_number[a][o] >> 4) && head1[31:28] == 4'(acc_number[a][o])
          && head1[26:25] == 2'(acc_window[a][o] - 1)) option = o;
    end
    if (option < 0) begin
      fail($sformatf("lane %0d header of trigger %0d (BX %0d slot %0d): BX number %0d, W %0d, expected %0d, W %0d", lane,
                     acc_trigger[a], acc_bx[a], (acc_edge[a] - edge_aligned - 1) % 3, {head0[7:0], head1[31:28]},
                     head1[26:25] + 1, acc_number[a][0], acc_window[a][0]));
      option = 0;
    end
    if (verbose > 1 && lane == 0)
      $display("event trigger %0d BX %0d slot %0d number %0d expected %0d", acc_trigger[a], acc_bx[a],
               (acc_edge[a] - edge_aligned - 1) % 3, {head0[7:0], head1[31:28]}, acc_number[a][0]);
    if (head1[24] !== 1'b0) fail($sformatf("lane %0d header of trigger %0d has bit 24 set", lane, acc_trigger[a]));
    if (acc_option_used[a] < 0) acc_option_used[a] = option;
    else if (acc_option_used[a] != option)
      fail($sformatf("trigger %0d used different settings on different lanes", acc_trigger[a]));
    flag = head1[27];
    if (acc_flag[a] < 0) begin
      acc_flag[a] = flag;
      if (flag) model_flagged++;
    end else if (acc_flag[a] != flag) begin
      fail($sformatf("trigger %0d flagged on some lanes only", acc_trigger[a]));
    end
    if (flag && (head1[23:0] != 0 || words.size() != 2))
      fail($sformatf("flagged lane %0d event of trigger %0d carries data:%s", lane, acc_trigger[a], words_text(words)));
    frame_bx = bx_of_time(start_time);
    kind = event_class(a, option, frame_bx, e);
    if (waited_too_long(a, option)) begin
      if (!flag) fail($sformatf("lane %0d event of trigger %0d (first row BX %0d) not flagged though it still waited at BX %0d",
                                lane, acc_trigger[a], acc_bx[a] - acc_latency[a][option], acc_wait_bx[a]));
      kind = 3;
    end
    if (kind == 0 && flag) fail($sformatf("trigger %0d (BX %0d, first row BX %0d) flagged though its rows were written",
                                          acc_trigger[a], acc_bx[a], acc_bx[a] - acc_latency[a][option]));
    if (kind == 1 && !flag) fail($sformatf("trigger %0d (BX %0d, first row BX %0d) not flagged though its rows were not written",
                                           acc_trigger[a], acc_bx[a], acc_bx[a] - acc_latency[a][option]));
    if (kind == 2 && lane == 0) ambiguous_flags++;
    if (!flag && kind == 0) check_payload(a, lane, option, e, words);
    if (!flag && kind == 2) begin
      int holder;
      holder = epoch_holding(acc_bx[a] - acc_latency[a][option], acc_window[a][option]);
      if (holder >= 0) check_payload(a, lane, option, holder, words);
      else unchecked_payloads++;
    end
  endfunction

  function automatic void process_frame(int link, byte_queue_t bytes, longint start_time);
    bit [7:0] descriptor;
    int lane;
    int count;
    bit [15:0] crc;
    word_queue_t words;
    int position;
    int a;
    descriptor = bytes[1];
    lane = descriptor[7:6];
    count = descriptor[3:0];
    crc = 16'hFFFF;
    for (int i = 1; i < bytes.size() - 2; i++) crc = crc_byte(crc, bytes[i]);
    if ({bytes[bytes.size() - 2], bytes[bytes.size() - 1]} != crc)
      fail($sformatf("link %0d frame CRC %02h%02h, expected %04h", link, bytes[bytes.size() - 2], bytes[bytes.size() - 1], crc));
    for (int i = 0; i < count; i++) words.push_back({bytes[2 + 4 * i + 3], bytes[2 + 4 * i + 2], bytes[2 + 4 * i + 1], bytes[2 + 4 * i]});
    frames_seen[link]++;
    last_frame_lane[link] = lane;
    position = -1;
    for (int i = 0; i < lane_queue[lane].size() && i < 64 && position < 0; i++) begin
      if (acc_trigger[lane_queue[lane][i]] == int'(words[0][31:8]) && acc_timeline[lane_queue[lane][i]] == timeline)
        position = i;
    end
    if (position < 0) begin
      fail($sformatf("link %0d sent lane %0d event of trigger %0d that is not outstanding", link, lane, words[0][31:8]));
      return;
    end
    for (int i = 0; i < position; i++) begin
      int skipped;
      skipped = lane_queue[lane][i];
      if (acc_optional[skipped]) begin
        lanes_dropped++;
        retire_lane(skipped, lane, 0);
      end else if (acc_maybe_lost[skipped]) begin
        retire_lane(skipped, lane, 0);
        if (acc_lanes_lost[skipped] == 1 && acc_lanes_done[skipped] == 0) accepts_dropped++;
      end else begin
        fail($sformatf("lane %0d event of trigger %0d missing, trigger %0d came first", lane, acc_trigger[skipped],
                       acc_trigger[lane_queue[lane][position]]));
        retire_lane(skipped, lane, 0);
      end
    end
    a = lane_queue[lane][position];
    for (int i = 0; i <= position; i++) void'(lane_queue[lane].pop_front());
    retire_lane(a, lane, 1);
    if (acc_maybe_lost[a] && !acc_optional[a] && acc_lanes_lost[a] > 0)
      fail($sformatf("trigger %0d lost on some lanes only", acc_trigger[a]));
    check_event(a, lane, words, start_time);
    if (order_log_on) begin
      order_link.push_back(link);
      order_lane.push_back(lane);
      order_accept.push_back(a);
      order_words.push_back(count);
    end
  endfunction

  function automatic void link_byte(int link, logic [7:0] value);
    if (link_state[link] == 0) begin
      if (value == IDLE_BYTE) return;
      if (value != START_BYTE) begin
        fail($sformatf("link %0d sent %02h between frames", link, value));
        return;
      end
      if (link == 1 && both_idle >= 64 && link_state[0] == 0)
        fail("first frame after both links were idle went to link 1");
      link_state[link] = 1;
      link_bytes[link].delete();
      link_bytes[link].push_back(value);
      link_start_time[link] = $time - core_period * 3 / 2;
      frames_started[link]++;
      link_need[link] = 0;
      return;
    end
    link_bytes[link].push_back(value);
    if (link_bytes[link].size() == 2) begin
      if (value[5:4] != 0 || value[3:0] < 2 || value[3:0] > 8) begin
        fail($sformatf("link %0d descriptor %02h", link, value));
        link_state[link] = 0;
        return;
      end
      link_need[link] = 4 + 4 * value[3:0];
    end
    if (link_need[link] > 0 && link_bytes[link].size() == link_need[link]) begin
      done_bytes[link].push_back(link_bytes[link]);
      done_start[link].push_back(link_start_time[link]);
      link_state[link] = 0;
    end
  endfunction

  function automatic void drain_frames();
    forever begin
      int pick;
      pick = -1;
      for (int l = 0; l < LINKS; l++) begin
        if (done_bytes[l].size() > 0) begin
          if (pick < 0 || done_start[l][0] < done_start[pick][0]) pick = l;
        end
      end
      if (pick < 0) return;
      if (link_state[1 - pick] == 1 && link_start_time[1 - pick] < done_start[pick][0]) return;
      process_frame(pick, done_bytes[pick][0], done_start[pick][0]);
      void'(done_bytes[pick].pop_front());
      void'(done_start[pick].pop_front());
    end
  endfunction

  always @(negedge clk_tx) begin
    logic tx_pin;
    logic core_pin;
    bit idle;
    tx_pin = rst_tx_n;
    core_pin = rst_core_n;
    if (tx_pin !== 1'b1) begin
      tx_low_edges++;
      if (tx_low_edges >= 3) tx_reset_applied = 1;
    end else begin
      tx_low_edges = 0;
    end
    if (tx_pin_before === 1'b1 && tx_pin !== 1'b1) begin
      cut_until = tx_edge + 4;
      mark_optional();
      if (core_served) begin
        model_tx_resets_low++;
        model_tx_resets_high++;
      end else begin
        model_tx_resets_high++;
      end
    end
    if (tx_pin_before !== 1'b1 && tx_pin === 1'b1) tx_release_mark = tx_edge + 6;
    if (tx_edge == tx_release_mark) mark_optional();
    if (core_pin_before === 1'b1 && core_pin !== 1'b1) cut_until = tx_edge + 5;
    tx_pin_before = tx_pin;
    core_pin_before = core_pin;
    idle = 1;
    for (int l = 0; l < LINKS; l++) begin
      logic [7:0] value;
      value = up_data[8 * l +: 8];
      if (!tx_reset_applied) continue;
      if ($isunknown(value)) fail($sformatf("up_data link %0d unknown", l));
      if (tx_edge <= cut_until) begin
        link_state[l] = 0;
        continue;
      end
      if (tx_pin !== 1'b1 || core_pin !== 1'b1) begin
        if (value !== IDLE_BYTE) fail($sformatf("link %0d sent %02h during a reset", l, value));
        link_state[l] = 0;
        continue;
      end
      if (value !== IDLE_BYTE || link_state[l] != 0) idle = 0;
      link_byte(l, value);
    end
    both_idle = idle ? both_idle + 1 : 0;
    drain_frames();
  end

  // axi protocol monitor
  logic axi_awready_seen;
  logic axi_wready_seen;
  logic axi_arready_seen;
  logic axi_bvalid_seen;
  logic axi_rvalid_seen;
  logic [1:0] axi_bresp_seen;
  logic [1:0] axi_rresp_seen;
  logic [31:0] axi_rdata_seen;
  int axi_addresses = 0;
  int axi_data = 0;
  int axi_writes_answered = 0;
  int axi_reads = 0;
  int axi_reads_answered = 0;
  int cfg_low_samples = 0;
  int core_low_samples = 0;
  bit cfg_reset_applied = 0;

  always @(posedge clk_cfg) begin
    logic [4:0] handshake;
    logic [39:0] sampled;
    logic [39:0] driven;
    #(core_half - 1);
    if (rst_cfg_n !== 1'b1) cfg_low_samples++;
    else cfg_low_samples = 0;
    if (rst_core_n !== 1'b1) core_low_samples++;
    else core_low_samples = 0;
    if (cfg_low_samples >= 3) cfg_reset_applied = 1;

    // handshakes at the edge just passed
    handshake[0] = s_axi_awvalid === 1'b1 && axi_awready_seen === 1'b1;
    handshake[1] = s_axi_wvalid === 1'b1 && axi_wready_seen === 1'b1;
    handshake[2] = s_axi_bready === 1'b1 && axi_bvalid_seen === 1'b1;
    handshake[3] = s_axi_arvalid === 1'b1 && axi_arready_seen === 1'b1;
    handshake[4] = s_axi_rready === 1'b1 && axi_rvalid_seen === 1'b1;
    if (handshake[0]) axi_addresses++;
    if (handshake[1]) axi_data++;
    if (handshake[2]) axi_writes_answered++;
    if (handshake[3]) axi_reads++;
    if (handshake[4]) axi_reads_answered++;
    if (cfg_low_samples >= 3) begin
      axi_addresses = 0;
      axi_data = 0;
      axi_writes_answered = 0;
      axi_reads = 0;
      axi_reads_answered = 0;
    end

    if (cfg_reset_applied) begin
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
        fail("AXI handshake output unknown");
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) fail("bresp unknown");
      if (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata})) fail("rdata or rresp unknown");
      if (axi_bvalid_seen === 1'b1 && s_axi_bready !== 1'b1 && cfg_low_samples == 0) begin
        if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_bresp_seen) fail("write response changed before bready");
      end
      if (axi_rvalid_seen === 1'b1 && s_axi_rready !== 1'b1 && cfg_low_samples == 0) begin
        if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== axi_rresp_seen || s_axi_rdata !== axi_rdata_seen)
          fail("read response changed before rready");
      end
      if (s_axi_bvalid === 1'b1 && axi_bvalid_seen !== 1'b1) begin
        if ((axi_addresses < axi_data ? axi_addresses : axi_data) <= axi_writes_answered) fail("bvalid without a write");
      end
      if (s_axi_rvalid === 1'b1 && axi_rvalid_seen !== 1'b1) begin
        if (axi_reads <= axi_reads_answered) fail("rvalid without a read");
      end
      if (cfg_low_samples >= 3 || (core_low_edges >= 3 && core_low_samples >= 3)) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail($sformatf("AXI ready high during reset (cfg %0d, core %0d samples)", cfg_low_samples, core_low_samples));
      end
      if (cfg_low_samples >= 3 && (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)) fail("AXI response during cfg reset");
    end
    axi_awready_seen = s_axi_awready;
    axi_wready_seen = s_axi_wready;
    axi_arready_seen = s_axi_arready;
    axi_bvalid_seen = s_axi_bvalid;
    axi_rvalid_seen = s_axi_rvalid;
    axi_bresp_seen = s_axi_bresp;
    axi_rresp_seen = s_axi_rresp;
    axi_rdata_seen = s_axi_rdata;
    sampled = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, s_axi_rdata[30:0]};
    #2;
    driven = {s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, s_axi_bresp, s_axi_rresp, s_axi_rdata[30:0]};
    if (cfg_reset_applied && sampled !== driven) fail("AXI output changed with an AXI input");
  end

  // axi master
  bit axi_abort = 0;
  longint axi_request_edge;
  longint axi_response_edge;
  longint unsigned axi_state = 64'h0C0F_FEE0_1234_5678;
  int axi_ready_delay = 2;

  task automatic cfg_tick();
    @(negedge clk_core);
    while (clk_cfg !== 1'b1) @(negedge clk_core);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic agent_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output bit responded);
    bit address_done;
    bit data_done;
    int waited;
    address_done = 0;
    data_done = 0;
    responded = 0;
    response = 2'b11;
    waited = 0;
    cfg_tick();
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1'b1;
    axi_request_edge = core_edge;
    forever begin
      if (s_axi_awready === 1'b1) address_done = 1;
      if (s_axi_wready === 1'b1) data_done = 1;
      cfg_tick();
      if (address_done) s_axi_awvalid <= 1'b0;
      if (data_done) s_axi_wvalid <= 1'b0;
      if (address_done && data_done) break;
      waited++;
      if (axi_abort || waited > AXI_TIMEOUT) begin
        s_axi_awvalid <= 1'b0;
        s_axi_wvalid <= 1'b0;
        return;
      end
    end
    repeat (random_range(axi_state, 0, axi_ready_delay)) cfg_tick();
    s_axi_bready <= 1'b1;
    forever begin
      if (s_axi_bvalid === 1'b1) begin
        response = s_axi_bresp;
        responded = 1;
      end
      cfg_tick();
      if (responded) break;
      waited++;
      if (axi_abort || waited > AXI_TIMEOUT) break;
    end
    s_axi_bready <= 1'b0;
    axi_response_edge = core_edge;
  endtask

  task automatic agent_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit responded);
    bit address_done;
    int waited;
    address_done = 0;
    responded = 0;
    response = 2'b11;
    data = 0;
    waited = 0;
    cfg_tick();
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    axi_request_edge = core_edge;
    forever begin
      if (s_axi_arready === 1'b1) address_done = 1;
      cfg_tick();
      if (address_done) begin
        s_axi_arvalid <= 1'b0;
        break;
      end
      waited++;
      if (axi_abort || waited > AXI_TIMEOUT) begin
        s_axi_arvalid <= 1'b0;
        return;
      end
    end
    repeat (random_range(axi_state, 0, axi_ready_delay)) cfg_tick();
    s_axi_rready <= 1'b1;
    forever begin
      if (s_axi_rvalid === 1'b1) begin
        response = s_axi_rresp;
        data = s_axi_rdata;
        responded = 1;
      end
      cfg_tick();
      if (responded) break;
      waited++;
      if (axi_abort || waited > AXI_TIMEOUT) break;
    end
    s_axi_rready <= 1'b0;
    axi_response_edge = core_edge;
  endtask


  // one process drives the bus, so that its code is not copied into every caller
  int agent_kind = 0;
  bit agent_request = 0;
  bit [11:0] agent_address;
  bit [11:0] agent_second_address;
  bit [31:0] agent_data;
  bit [3:0] agent_strobe;
  bit [1:0] agent_response;
  bit [1:0] agent_second_response;
  bit [31:0] agent_read_data;
  bit agent_responded;
  longint agent_first_edge;
  longint agent_second_edge;

  initial begin
    wait (configured);
    forever begin
      wait (agent_request);
      case (agent_kind)
        1: agent_write(agent_address, agent_data, agent_strobe, agent_response, agent_responded);
        2: agent_read(agent_address, agent_read_data, agent_response, agent_responded);
        4: agent_reg_write(agent_address, agent_data, agent_strobe);
        5: agent_reg_read(agent_address, agent_read_data);
        default: agent_write_read(agent_address, agent_data, agent_second_address, agent_response, agent_read_data,
                                  agent_second_response, agent_first_edge, agent_second_edge);
      endcase
      agent_request = 0;
    end
  end

  task automatic axi_write(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output bit responded);
    agent_address = address;
    agent_data = data;
    agent_strobe = strobe;
    agent_kind = 1;
    agent_request = 1;
    wait (!agent_request);
    response = agent_response;
    responded = agent_responded;
  endtask

  task automatic axi_read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit responded);
    agent_address = address;
    agent_kind = 2;
    agent_request = 1;
    wait (!agent_request);
    data = agent_read_data;
    response = agent_response;
    responded = agent_responded;
  endtask

  task automatic axi_write_read(input bit [11:0] write_address, input bit [31:0] data, input bit [11:0] read_address,
                                output bit [1:0] write_response, output bit [31:0] read_data,
                                output bit [1:0] read_response, output longint write_edge, output longint read_edge);
    agent_address = write_address;
    agent_data = data;
    agent_second_address = read_address;
    agent_kind = 3;
    agent_request = 1;
    wait (!agent_request);
    write_response = agent_response;
    read_data = agent_read_data;
    read_response = agent_second_response;
    write_edge = agent_first_edge;
    read_edge = agent_second_edge;
  endtask

  // register access with the model
  function automatic bit is_writable(bit [11:0] address);
    return address == REG_LATENCY || address == REG_WINDOW || address == REG_THROTTLE_RTT
           || (address >= REG_RULE0 && address <= REG_RULE0 + 12 && address[1:0] == 0);
  endfunction

  function automatic void apply_write(bit [11:0] address, bit [31:0] value);
    case (address)
      REG_LATENCY: cfg_latency = int'(value);
      REG_WINDOW: cfg_window = int'(value) + 1;
      REG_THROTTLE_RTT: cfg_rtt = int'(value);
      default: cfg_rule[(address - REG_RULE0) / 4] = value;
    endcase
  endfunction

  task automatic agent_reg_write(input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe);
    bit [1:0] response;
    bit responded;
    bit allowed;
    allowed = is_writable(address) && write_allowed(address, value, strobe);
    if (allowed && address == REG_LATENCY) cfg_latency_next = int'(value);
    if (allowed && address == REG_WINDOW) cfg_window_next = int'(value) + 1;
    if (allowed && (address == REG_LATENCY || address == REG_WINDOW)) cfg_group = ++cfg_group_count;
    if (is_writable(address) && address >= REG_THROTTLE_RTT) begin
      reserve_known = 0;
      reserve_throttle_seen = 0;
    end
    agent_write(address, value, strobe, response, responded);
    if (!responded) fail($sformatf("no response to write of %08h to %03h", value, address));
    else if (response != (allowed ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("write of %08h to %03h with strobe %h answered %0d, expected %0d", value, address, strobe, response,
                     allowed ? RESP_OKAY : RESP_SLVERR));
    if (allowed) apply_write(address, value);
    cfg_latency_next = -1;
    cfg_window_next = -1;
    if (is_writable(address) && address >= REG_THROTTLE_RTT)
      model_reserve = reserve(cfg_rule[0], cfg_rule[1], cfg_rule[2], cfg_rule[3], cfg_rtt);
  endtask

  function automatic int slot_of(longint e);
    return int'(((e % HISTORY) + HISTORY) % HISTORY);
  endfunction

  function automatic longint history_low_bound(ref longint values [HISTORY], input longint e);
    if (e < 1) return 0;
    if (core_edge - e >= HISTORY - 8) return 0;
    return values[slot_of(e)];
  endfunction

  function automatic void check_counter(string name, longint value, longint low, longint high);
    if (value < low || value > high) fail($sformatf("%s read %0d, expected %0d to %0d", name, value, low, high));
  endfunction


  function automatic void check_read(bit [11:0] address, bit [31:0] value, bit [1:0] response, longint request,
                                     longint answer);
    longint low_edge;
    low_edge = request - 4;
    if (!address_mapped(address)) begin
      if (response != RESP_SLVERR || value != 0) fail($sformatf("read of unmapped %03h gave %08h, response %0d", address, value, response));
      return;
    end
    if (response != RESP_OKAY) begin
      fail($sformatf("read of %03h answered %0d", address, response));
      return;
    end
    case (address)
      REG_ID: if (value != ID_VALUE) fail($sformatf("ID read %08h", value));
      REG_LATENCY: if (value != cfg_latency) fail($sformatf("LATENCY read %0d, expected %0d", value, cfg_latency));
      REG_WINDOW: if (value != cfg_window - 1) fail($sformatf("WINDOW read %0d, expected %0d", value, cfg_window - 1));
      REG_THROTTLE_RTT: if (value != cfg_rtt) fail($sformatf("THROTTLE_RTT read %0d, expected %0d", value, cfg_rtt));
      REG_RULE0, REG_RULE0 + 4, REG_RULE0 + 8, REG_RULE0 + 12: begin
        if (value != cfg_rule[(address - REG_RULE0) / 4])
          fail($sformatf("RULE%0d read %08h, expected %08h", (address - REG_RULE0) / 4, value, cfg_rule[(address - REG_RULE0) / 4]));
      end
      REG_RX_STATUS: begin
        bit steady;
        logic level;
        if (value[31:16] != 0) fail($sformatf("RX_STATUS read %08h with unused bits set", value));
        steady = 1;
        level = history_throttle[slot_of(answer)];
        for (longint e = low_edge; e <= answer; e++) if (history_throttle[slot_of(e)] !== level) steady = 0;
        if (steady && value[6] !== level) fail($sformatf("RX_STATUS THROTTLE %0d while the pin was %0d", value[6], level));
        if (aligned && edge_aligned < low_edge && !value[0]) fail("RX_STATUS ALIGNED clear after alignment");
        if (!aligned && core_served && core_high_edges > answer - low_edge + 8 && value[0]) fail("RX_STATUS ALIGNED set before alignment");
        if (!aligned && core_high_edges > answer - low_edge + 8 && value[1]) fail("RX_STATUS RUNNING set before alignment");
        if (reserve_known && (!value[7] || value[15:8] != model_reserve))
          fail($sformatf("RX_STATUS reserve ready %0d, R %0d, expected R %0d", value[7], value[15:8], model_reserve));
        if (value[7] && value[15:8] != model_reserve)
          fail($sformatf("RX_STATUS R %0d, expected %0d", value[15:8], model_reserve));
        if (core_served && core_reset_edge < request - 8 && fill_last >= 0 && (!value[1] || fill_confirmed)
            && value[3:2] != fill_last)
          fail($sformatf("RX_STATUS START_FILL %0d with RUNNING %0d, the last start saw %0d", value[3:2], value[1], fill_last));
      end
      REG_QUEUE_LEVEL: begin
        int most;
        most = 0;
        for (longint e = low_edge; e <= answer; e++) if (history_queue[slot_of(e)] > most) most = history_queue[slot_of(e)];
        if (most > QUEUE_DEPTH) most = QUEUE_DEPTH;
        if (value > most) fail($sformatf("QUEUE_LEVEL read %0d, at most %0d queued", value, most));
      end
      REG_ACCEPTS: check_counter("ACCEPTS", value, history_low_bound(history_accepts, low_edge), model_accepts);
      REG_BX_RESET_SLIPS: check_counter("BX_RESET_SLIPS", value, history_low_bound(history_slips, low_edge), model_slips);
      REG_THROTTLE_CYCLES:
        check_counter("THROTTLE_CYCLES", value, history_low_bound(history_throttle_cycles, low_edge) - 8,
                      model_throttle_cycles + 8);
      REG_RX_RESTARTS: check_counter("RX_RESTARTS", value, model_restarts_low - 1, model_restarts_high);
      REG_TX_RESETS: check_counter("TX_RESETS", value, model_tx_resets_low - 1, model_tx_resets_high);
      REG_ACCEPTS_LOST: check_counter("ACCEPTS_LOST", value, model_lost, model_lost + QUEUE_DEPTH + accept_count);
      REG_EVENTS_FLAGGED: begin
        if (value < last_flagged_read) fail("EVENTS_FLAGGED went down");
        last_flagged_read = value;
      end
      REG_FRAMES_LINK0, REG_FRAMES_LINK1: begin
        int link;
        link = address == REG_FRAMES_LINK1;
        if (value < last_frames_read[link]) fail($sformatf("FRAMES_LINK%0d went down", link));
        last_frames_read[link] = value;
      end
      default: ;
    endcase
  endfunction

  task automatic agent_reg_read(input bit [11:0] address, output bit [31:0] value);
    bit [1:0] response;
    bit responded;
    agent_read(address, value, response, responded);
    if (!responded) begin
      fail($sformatf("no response to read of %03h", address));
      return;
    end
    check_read(address, value, response, axi_request_edge, axi_response_edge);
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value, input bit [3:0] strobe = 4'hF);
    agent_address = address;
    agent_data = value;
    agent_strobe = strobe;
    agent_kind = 4;
    agent_request = 1;
    wait (!agent_request);
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    agent_address = address;
    agent_kind = 5;
    agent_request = 1;
    wait (!agent_request);
    value = agent_read_data;
  endtask

  task automatic reg_check(input bit [11:0] address);
    bit [31:0] value;
    reg_read(address, value);
  endtask

  task automatic reg_expect(input bit [11:0] address, input bit [31:0] expected);
    bit [31:0] value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("register %03h read %08h, expected %08h", address, value, expected));
  endtask

  // reserve and rules
  task automatic wait_reserve();
    bit [31:0] value;
    int polls;
    polls = 0;
    forever begin
      reg_read(REG_RX_STATUS, value);
      if (value[7]) break;
      polls++;
      if (polls > 200) begin
        fail("RESERVE_READY never set");
        break;
      end
    end
    if (value[15:8] != model_reserve) fail($sformatf("RESERVE %0d, expected %0d", value[15:8], model_reserve));
    if (!reserve_throttle_seen) fail("throttle not raised while the reserve was computed");
    reserve_known = 1;
    core_cycles(4);
  endtask

  task automatic set_rules(input bit [31:0] rule0, input bit [31:0] rule1, input bit [31:0] rule2,
                           input bit [31:0] rule3, input int rtt);
    reg_write(REG_THROTTLE_RTT, rtt);
    reg_write(REG_RULE0, rule0);
    reg_write(REG_RULE0 + 4, rule1);
    reg_write(REG_RULE0 + 8, rule2);
    reg_write(REG_RULE0 + 12, rule3);
    wait_reserve();
  endtask

  task automatic set_latency(int value);
    reg_write(REG_LATENCY, value);
  endtask

  task automatic set_window(int value);
    reg_write(REG_WINDOW, value - 1);
  endtask

  // receive path start
  task automatic wait_running(input longint restarts_before = -1);
    bit [31:0] value;
    bit stopped;
    int polls;
    stopped = restarts_before < 0;
    polls = 0;
    forever begin
      reg_read(REG_RX_STATUS, value);
      if (!stopped) begin
        if (!value[1]) stopped = 1;
        else begin
          bit [31:0] count;
          reg_read(REG_RX_RESTARTS, count);
          if (count > restarts_before) stopped = 1;
        end
      end else if (value[1] && (reserve_known || value[7])) begin
        break;
      end
      polls++;
      if (polls > 300) begin
        fail("receive path did not start");
        return;
      end
    end
    if (value[3:2] < 2) fail($sformatf("START_FILL %0d, the read side starts at a fill of two or more", value[3:2]));
    fill_last = value[3:2];
    fill_confirmed = 1;
    fill_open = 0;
    if (current_epoch >= 0) begin
      ep_high[current_epoch] = bx_of_time($time);
      ep_pair[current_epoch] = value[5:2];
      learn_pair(current_epoch);
      note($sformatf("epoch %0d running by BX %0d, START_FILL %0d, RX_PHASE %0d, word 0 sampled %0d ps into its BX",
                     current_epoch, ep_high[current_epoch], value[3:2], value[5:4],
                     ((cross_time[cross_count % CROSS_SLOTS] - bx0_time) % (3 * core_period) + 3 * core_period) % (3 * core_period)));
    end
    if (!reserve_known) begin
      if (value[15:8] != model_reserve) fail($sformatf("RESERVE %0d after reset, expected %0d", value[15:8], model_reserve));
      reserve_known = 1;
    end
    if (!first_start_seen) begin
      first_start_seen = 1;
      first_start_edge = core_edge;
    end
  endtask

  task automatic send_bx_reset(int slot = -1);
    @(negedge clk_core);
    if (slot >= 0 && aligned) while ((core_edge - edge_aligned) % 3 != slot) @(negedge clk_core);
    fcmd_bx_reset <= 1'b1;
    @(negedge clk_core);
    fcmd_bx_reset <= 1'b0;
  endtask

  task automatic accept_pulse();
    @(negedge clk_core);
    fcmd_accept <= 1'b1;
    @(negedge clk_core);
    fcmd_accept <= 1'b0;
  endtask

  task automatic generator_start(int mode, int count, bit respect = 1, int delay = 0, bit rules = 1);
    generator_mode = mode;
    generator_left = count;
    generator_respect = respect;
    generator_delay = delay;
    generator_rules = rules;
    generator_count = 0;
    generator_base = core_edge + 2;
    if (mode == MODE_TARGET) generator_retarget();
    @(negedge clk_core);
    generator_on = 1;
  endtask

  task automatic generator_stop();
    generator_on = 0;
    core_cycles(2);
  endtask

  task automatic generator_wait(int timeout_cycles);
    longint limit;
    limit = core_edge + timeout_cycles;
    while (generator_left > 0 && core_edge < limit) core_cycles(16);
    if (generator_left > 0) note($sformatf("generator stopped with %0d accepts left", generator_left));
    generator_stop();
  endtask

  // resets
  task automatic rx_reset(int cycles = 8, longint stretch = 0, bit restart = 1);
    @(negedge clk_rx);
    rx_run = 0;
    rx_garbage = 1;
    rst_rx_n <= 1'b0;
    if (fill_open) fill_last = -1;
    fill_confirmed = 0;
    fill_open = aligned;
    if (aligned && current_epoch >= 0) begin
      ep_stop[current_epoch] = bx_now();
      if (first_start_seen) begin
        model_restarts_high++;
        if (ep_high[current_epoch] != NEVER) model_restarts_low++;
      end else begin
        // the first start may have come before the bench saw it
        model_restarts_high++;
      end
      epoch_open(NEVER, 0);
    end
    if (stretch > 0) rx_stretch_request = stretch;
    repeat (cycles - 1) @(negedge clk_rx);
    rx_garbage = 0;
    @(negedge clk_rx);
    rst_rx_n <= 1'b1;
    rx_start_after = 3;
    if (aligned && current_epoch >= 0) ep_low[current_epoch] = bx_now();
    rx_start_request = restart;
  endtask

  task automatic core_reset(int cycles = 24);
    @(negedge clk_core);
    rst_core_n <= 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic tx_reset(int cycles = 8);
    @(negedge clk_tx);
    rst_tx_n <= 1'b0;
    repeat (cycles) @(negedge clk_tx);
    rst_tx_n <= 1'b1;
  endtask

  task automatic cfg_reset(int cycles = 8);
    cfg_tick();
    rst_cfg_n <= 1'b0;
    repeat (cycles) cfg_tick();
    rst_cfg_n <= 1'b1;
  endtask


  task automatic realign();
    core_cycles(random_range(test_state, 4, 12));
    send_bx_reset();
    wait_running();
  endtask

  // quiet point
  function automatic int outstanding();
    int count;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) for (int i = 0; i < lane_queue[lane].size(); i++) if (!acc_optional[lane_queue[lane][i]] && !acc_maybe_lost[lane_queue[lane][i]]) count++;
    return count;
  endfunction

  task automatic drain(int timeout_us = 400);
    longint limit;
    limit = $time + longint'(timeout_us) * 1000000;
    while ((outstanding() > 0 || both_idle < 100 || done_bytes[0].size() > 0 || done_bytes[1].size() > 0) && $time < limit)
      @(negedge clk_tx);
    if (outstanding() > 0) begin
      fail($sformatf("%0d lane events never arrived", outstanding()));
      for (int lane = 0; lane < LANES; lane++) if (lane_queue[lane].size() > 0)
        $display("  lane %0d waits for trigger %0d", lane, acc_trigger[lane_queue[lane][0]]);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      while (lane_queue[lane].size() > 0) begin
        int a;
        a = lane_queue[lane].pop_front();
        if (acc_optional[a]) lanes_dropped++;
        else if (acc_maybe_lost[a] && acc_lanes_lost[a] == 0 && acc_lanes_done[a] == 0) accepts_dropped++;
        retire_lane(a, lane, 0);
      end
    end
  endtask

  task automatic check_counters(bit exact_frames = 1);
    bit [31:0] value;
    reg_check(REG_ACCEPTS);
    reg_read(REG_ACCEPTS_LOST, value);
    if (value != model_lost + accepts_dropped)
      fail($sformatf("ACCEPTS_LOST %0d, expected %0d", value, model_lost + accepts_dropped));
    reg_read(REG_EVENTS_FLAGGED, value);
    if (value < model_flagged || value > model_flagged + (exact_frames ? 0 : lanes_dropped))
      fail($sformatf("EVENTS_FLAGGED %0d, expected %0d", value, model_flagged));
    reg_read(REG_FRAMES_LINK0, value);
    if (exact_frames && value != frames_seen[0]) fail($sformatf("FRAMES_LINK0 %0d, %0d seen", value, frames_seen[0]));
    if (!exact_frames && value < frames_seen[0]) fail($sformatf("FRAMES_LINK0 %0d, %0d seen", value, frames_seen[0]));
    begin
      bit [31:0] other;
      reg_read(REG_FRAMES_LINK1, other);
      if (exact_frames && other != frames_seen[1]) fail($sformatf("FRAMES_LINK1 %0d, %0d seen", other, frames_seen[1]));
      if (!exact_frames && other < frames_seen[1]) fail($sformatf("FRAMES_LINK1 %0d, %0d seen", other, frames_seen[1]));
      if (!exact_frames && (value + other - frames_seen[0] - frames_seen[1] > lanes_dropped
                            || value + other - frames_seen[0] - frames_seen[1] + 2 * model_tx_resets_high < lanes_dropped))
        fail($sformatf("frames written %0d, seen %0d, lane events dropped %0d", value + other,
                       frames_seen[0] + frames_seen[1], lanes_dropped));
    end
    reg_read(REG_RX_RESTARTS, value);
    check_counter("RX_RESTARTS", value, model_restarts_low, model_restarts_high);
    reg_read(REG_TX_RESETS, value);
    check_counter("TX_RESETS", value, model_tx_resets_low, model_tx_resets_high);
    reg_check(REG_BX_RESET_SLIPS);
    reg_check(REG_THROTTLE_CYCLES);
    reg_read(REG_QUEUE_LEVEL, value);
    if (value != 0) fail($sformatf("QUEUE_LEVEL %0d when idle", value));
    reg_check(REG_RX_STATUS);
  endtask

  task automatic check_settings();
    reg_check(REG_ID);
    reg_check(REG_LATENCY);
    reg_check(REG_WINDOW);
    reg_check(REG_THROTTLE_RTT);
    for (int i = 0; i < 4; i++) reg_check(REG_RULE0 + 4 * i);
  endtask

  // common start

  task automatic bring_up(bit align = 1);
    set_phase("bring-up");
    if (random_start) begin
      core_cycles(6);
      @(negedge clk_core);
      rst_core_n <= 1'b0;
      rst_tx_n <= 1'b0;
      rst_cfg_n <= 1'b0;
      rst_rx_n <= 1'b0;
      rx_garbage = 1;
      fork
        begin
          repeat (7) @(negedge clk_rx);
          rx_garbage = 0;
          @(negedge clk_rx);
          rst_rx_n <= 1'b1;
        end
        begin
          repeat (8) cfg_tick();
          rst_cfg_n <= 1'b1;
        end
        begin
          repeat (8) @(negedge clk_tx);
          rst_tx_n <= 1'b1;
        end
        begin
          repeat (24) @(negedge clk_core);
          rst_core_n <= 1'b1;
        end
      join
    end else begin
      rx_garbage = 1;
      core_cycles(30 + random_range(test_state, 0, 10));
      rx_garbage = 0;
      @(negedge clk_rx);
      rst_rx_n <= 1'b1;
      @(negedge clk_tx);
      rst_tx_n <= 1'b1;
      cfg_tick();
      rst_cfg_n <= 1'b1;
      @(negedge clk_core);
      rst_core_n <= 1'b1;
    end
    rx_start_after = 3 + random_range(test_state, 0, 3);
    rx_start_request = 1;
    core_cycles(8);
    if (align) realign();
  endtask

  task automatic finish_run();
    set_phase("finish");
    if (pending.size() > 0) fail($sformatf("%0d lane events never checked, the receive delay was not found", pending.size()));
    for (int a = 0; a < accept_count; a++) begin
      if (acc_group[a] != 0 && acc_option_used[a] >= 0) begin
        for (int b = a + 1; b < accept_count; b++) begin
          if (acc_group[b] == acc_group[a] && acc_option_used[b] >= 0 && acc_option_used[b] < acc_option_used[a])
            fail($sformatf("trigger %0d used the new setting and later trigger %0d the old", acc_trigger[a], acc_trigger[b]));
        end
      end
    end
    $display("summary: %0d accepts, %0d frames, %0d payloads unchecked, %0d events with either flag allowed, %0d receive epochs",
             accept_count, frames_seen[0] + frames_seen[1], unchecked_payloads, ambiguous_flags, epoch_count);
    predictor_report();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // test procedures
  task automatic wait_bx(longint bx);
    @(negedge clk_core);
    while (!aligned || (core_edge - edge_aligned) / 3 < bx) @(negedge clk_core);
  endtask

  task automatic accept_at(longint bx, int slot);
    @(negedge clk_core);
    while (!aligned || core_edge - edge_aligned < 3 * bx + slot) @(negedge clk_core);
    fcmd_accept <= 1'b1;
    @(negedge clk_core);
    fcmd_accept <= 1'b0;
  endtask

  task automatic bx_reset_at(longint bx, int slot);
    @(negedge clk_core);
    while (!aligned || core_edge - edge_aligned < 3 * bx + slot) @(negedge clk_core);
    fcmd_bx_reset <= 1'b1;
    @(negedge clk_core);
    fcmd_bx_reset <= 1'b0;
  endtask

  task automatic wait_frame_start(int link, int timeout_cycles = 20000);
    longint started;
    longint limit;
    started = frames_started[link];
    limit = tx_edge + timeout_cycles;
    while (frames_started[link] == started && tx_edge < limit) @(negedge clk_tx);
    if (frames_started[link] == started) fail($sformatf("no frame started on link %0d", link));
  endtask

  task automatic wait_quiet(int timeout_cycles = 20000);
    longint limit;
    limit = core_edge + timeout_cycles;
    while ((queue_upper > 0 || throttle !== 1'b0) && core_edge < limit) @(negedge clk_core);
    if (queue_upper > 0 || throttle !== 1'b0) fail("design did not become idle");
    core_cycles(20);
  endtask

  // an empty queue bounds the pop of every earlier accept
  task automatic settle_queue(int first, int polls = 200);
    bit [31:0] value;
    value = 1;
    for (int i = 0; i < polls && value != 0; i++) reg_read(REG_QUEUE_LEVEL, value);
    if (value != 0) begin
      fail($sformatf("queue still holds %0d entries", value));
      return;
    end
    for (int a = first; a < accept_count; a++) begin
      if (acc_edge[a] < axi_request_edge && acc_pop_bx[a] > bx_now()) acc_pop_bx[a] = bx_now();
    end
  endtask

  task automatic traffic(int period_cycles, int count = 100000);
    generator_period = period_cycles * 100;
    generator_jitter = period_cycles / 2;
    generator_start(MODE_TARGET, count);
  endtask

  int poll_index = 0;

  task automatic poll_some(int count);
    bit [11:0] addresses [10];
    addresses = '{REG_ACCEPTS, REG_RX_STATUS, REG_QUEUE_LEVEL, REG_THROTTLE_CYCLES, REG_LATENCY, REG_FRAMES_LINK0,
                  REG_EVENTS_FLAGGED, REG_BX_RESET_SLIPS, REG_FRAMES_LINK1, REG_ACCEPTS_LOST};
    repeat (count) begin
      reg_check(addresses[poll_index % 10]);
      poll_index++;
    end
  endtask

  task automatic read_restarts(output longint value);
    bit [31:0] data;
    reg_read(REG_RX_RESTARTS, data);
    value = data;
  endtask

  task automatic rx_restart(int cycles = 8, longint phase = -1);
    longint restarts;
    longint stretch;
    read_restarts(restarts);
    stretch = 0;
    if (phase >= 0) begin
      longint target;
      longint current;
      @(negedge clk_rx);
      target = rx_edge_time + 6 * rx_half;
      current = (target - core_half) % core_period;
      stretch = ((phase - current) % core_period + core_period) % core_period;
    end
    rx_reset(cycles, stretch);
    wait_running(restarts);
    if (phase >= 0) note($sformatf("rx edges at %0d ps after the core edges, %0d asked", (rx_edge_time - core_half) % core_period, phase));
  endtask

  // workload
  task automatic measure_throttle(output int cycles);
    longint launch;
    set_rules(32'h801C00FF, 32'h00010001, 32'h00010001, 32'h00010001, 255);
    wait_quiet();
    @(negedge clk_core);
    launch = core_edge;
    fcmd_accept <= 1'b1;
    @(negedge clk_core);
    fcmd_accept <= 1'b0;
    cycles = -1;
    if (throttle !== 1'b0) fail("throttle changed before the accept was sampled");
    repeat (12) begin
      @(negedge clk_core);
      if (cycles < 0 && throttle === 1'b1) cycles = int'(core_edge - launch);
    end
    if (cycles != 4) fail($sformatf("throttle changed %0d cycles after the launching edge, expected 4", cycles));
    wait_quiet();
  endtask

  task automatic measure_events(output int cycles);
    longint edges [$];
    int levels [$];
    int peak;
    int first;
    int last;
    bit [31:0] value;
    set_rules(32'h80030001, 32'h00010001, 32'h00010001, 32'h00010001, 1);
    rx_keep = 6554;
    wait_quiet();
    generator_start(MODE_MAX, QUEUE_DEPTH, 1, 0, 1);
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_QUEUE_LEVEL, value);
      edges.push_back(axi_response_edge);
      levels.push_back(int'(value));
      if (generator_left == 0 && value == 0 && i > 4) break;
    end
    generator_stop();
    peak = 0;
    foreach (levels[i]) if (levels[i] > levels[peak]) peak = i;
    first = -1;
    last = -1;
    for (int i = peak; i < levels.size(); i++) begin
      if (first < 0 && levels[i] <= levels[peak] - 2) first = i;
      if (levels[i] >= 2) last = i;
    end
    cycles = -1;
    if (first < 0 || last <= first || levels[first] - levels[last] < 6) begin
      fail($sformatf("queue drain too short to measure (peak %0d)", levels[peak]));
      return;
    end
    // every lane has room for a full event, so the queue drains at the readout rate and the slope of
    // QUEUE_LEVEL over its reads gives the core cycles per event
    cycles = int'(real'(edges[last] - edges[first]) / real'(levels[first] - levels[last]));
    $display("queue drained from %0d to %0d in %0d core cycles", levels[first], levels[last], edges[last] - edges[first]);
  endtask

  task automatic test_workload();
    int count;
    longint start;
    real rate;
    int row_cycles;
    int throttle_cycles;
    int event_cycles;
    if (!$value$plusargs("accepts=%d", count)) count = 300;
    rx_keep = 14418;
    rx_gap = 655;
    bring_up();
    set_phase("workload");
    set_rules(RULE_RESET[0], RULE_RESET[1], RULE_RESET[2], 32'h800800F0, 255);
    start = core_edge;
    generator_period = 12024;
    generator_jitter = 60;
    generator_start(MODE_TARGET, count);
    while (generator_left > 0 && core_edge - start < 200 * count) poll_some(1);
    generator_stop();
    rate = real'(count - generator_left) / (real'(core_edge - start) * real'(core_period) * 1.0e-6);
    $display("workload: %0d accepts at %0.3f MHz", count - generator_left, rate);
    drain();
    check_counters();
    // every checked row holds the crossing of its own BX, so the accepts' spacing in core cycles over the
    // crossings between their first rows gives the cycles per row written
    row_cycles = -1;
    if (row_last_cross > row_first_cross)
      row_cycles = int'(real'(row_last_edge - row_first_edge) / real'(row_last_cross - row_first_cross));
    else fail("no rows to measure the row rate");

    set_phase("throttle latency");
    measure_throttle(throttle_cycles);

    set_phase("saturation");
    measure_events(event_cycles);
    drain();
    check_counters();

    $display("FIGURE row_cycles %0d", row_cycles);
    $display("FIGURE event_cycles %0d", event_cycles);
    $display("FIGURE throttle_cycles %0d", throttle_cycles);
  endtask

  // registers
  bit [31:0] reserve_cases [0:71];

  task automatic agent_write_read(input bit [11:0] write_address, input bit [31:0] data, input bit [11:0] read_address,
                                output bit [1:0] write_response, output bit [31:0] read_data,
                                output bit [1:0] read_response, output longint write_edge, output longint read_edge);
    bit [4:0] done;
    int waited;
    done = 0;
    waited = 0;
    write_edge = -1;
    read_edge = -1;
    cfg_tick();
    s_axi_awaddr <= write_address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_araddr <= read_address;
    s_axi_arvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    s_axi_rready <= 1'b1;
    while (done != 5'b11111 && waited < AXI_TIMEOUT) begin
      bit [4:0] now;
      now = done;
      if (s_axi_awready === 1'b1) now[0] = 1;
      if (s_axi_wready === 1'b1) now[1] = 1;
      if (s_axi_arready === 1'b1) now[2] = 1;
      if (s_axi_bvalid === 1'b1 && !done[3]) begin
        now[3] = 1;
        write_response = s_axi_bresp;
        write_edge = core_edge;
      end
      if (s_axi_rvalid === 1'b1 && !done[4]) begin
        now[4] = 1;
        read_response = s_axi_rresp;
        read_data = s_axi_rdata;
        read_edge = core_edge;
      end
      cfg_tick();
      if (now[0]) s_axi_awvalid <= 1'b0;
      if (now[1]) s_axi_wvalid <= 1'b0;
      if (now[2]) s_axi_arvalid <= 1'b0;
      if (now[3]) s_axi_bready <= 1'b0;
      if (now[4]) s_axi_rready <= 1'b0;
      done = now;
      waited++;
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_arvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    s_axi_rready <= 1'b0;
    if (done != 5'b11111) fail("write and read in one cycle not both answered");
  endtask

  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] unmapped [12];
    bit [11:0] read_only [13];
    bit [3:0] strobes [7];
    int bad_latency [5];
    int good_latency [3];
    bit [1:0] write_response;
    bit [1:0] read_response;
    bit [31:0] read_data;
    longint write_edge;
    longint read_edge;
    bring_up(0);

    set_phase("reset values");
    core_cycles(10);
    check_settings();
    reg_read(REG_RX_STATUS, value);
    if (value[5:0] != 0 || value[6] != 1) fail($sformatf("RX_STATUS after reset %08h", value));
    for (bit [11:0] address = REG_ACCEPTS; address < REG_THROTTLE_CYCLES; address += 4) reg_expect(address, 0);
    reg_expect(REG_QUEUE_LEVEL, 0);
    reg_check(REG_THROTTLE_CYCLES);

    set_phase("unmapped addresses");
    unmapped = '{12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h064, 12'h068, 12'h100, 12'h400, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_check(unmapped[i]);
      reg_write(unmapped[i], 32'h0000_0010);
    end

    set_phase("read-only registers");
    read_only = '{REG_ID, REG_RX_STATUS, REG_QUEUE_LEVEL, REG_ACCEPTS, REG_ACCEPTS_LOST, REG_EVENTS_FLAGGED,
                  REG_RX_RESTARTS, REG_BX_RESET_SLIPS, REG_FRAMES_LINK0, REG_FRAMES_LINK1, REG_TX_RESETS,
                  REG_THROTTLE_CYCLES, REG_ID};
    foreach (read_only[i]) reg_write(read_only[i], 32'h0000_0007);
    reg_expect(REG_ID, ID_VALUE);
    for (bit [11:0] address = REG_ACCEPTS; address < REG_THROTTLE_CYCLES; address += 4) reg_expect(address, 0);

    set_phase("write strobes");
    strobes = '{4'h0, 4'h1, 4'h3, 4'h7, 4'h8, 4'hE, 4'hB};
    foreach (strobes[i]) begin
      reg_write(REG_LATENCY, 200, strobes[i]);
      reg_write(REG_RULE0 + 8, 32'h8005_0010, strobes[i]);
    end
    check_settings();

    set_phase("value ranges");
    bad_latency = '{4, 0, 395, 511, 1000};
    good_latency = '{5, 394, 250};
    foreach (bad_latency[i]) begin
      reg_write(REG_LATENCY, bad_latency[i]);
      reg_check(REG_LATENCY);
    end
    foreach (good_latency[i]) begin
      reg_write(REG_LATENCY, good_latency[i]);
      reg_check(REG_LATENCY);
    end
    for (int w = 1; w <= 4; w++) begin
      set_window(w);
      reg_check(REG_WINDOW);
    end
    reg_write(REG_RULE0, 32'h8000_0010);
    reg_write(REG_RULE0 + 4, 32'h8005_0000);
    reg_write(REG_RULE0 + 12, 32'h0000_0000);
    check_settings();

    set_phase("reserve");
    $readmemh("tests/cases/reserve_cases.hex", reserve_cases);
    for (int i = 0; i < 12; i++) begin
      int expected;
      expected = int'(reserve_cases[6 * i + 5]);
      set_rules(reserve_cases[6 * i], reserve_cases[6 * i + 1], reserve_cases[6 * i + 2], reserve_cases[6 * i + 3],
                int'(reserve_cases[6 * i + 4]));
      if (model_reserve != expected) fail($sformatf("reserve case %0d: model gives %0d, table %0d", i, model_reserve, expected));
      check_settings();
    end
    reg_write(REG_RULE0, 32'h8002_0003);
    reg_write(REG_RULE0, 32'h8001_0003);
    reg_write(REG_THROTTLE_RTT, 254);
    reg_write(REG_THROTTLE_RTT, 255);
    set_rules(RULE_RESET[0], RULE_RESET[1], RULE_RESET[2], RULE_RESET[3], 255);

    set_phase("write and read in one cycle");
    reserve_known = 0;
    axi_write_read(REG_LATENCY, 123, REG_LATENCY, write_response, read_data, read_response, write_edge, read_edge);
    if (write_response == RESP_OKAY) cfg_latency = 123;
    if (write_response != RESP_OKAY || read_response != RESP_OKAY || read_data != 123 || read_edge < write_edge)
      fail($sformatf("write and read together: write %0d, read %0d data %0d, write answered at %0d, read at %0d",
                     write_response, read_response, read_data, write_edge, read_edge));
    axi_write_read(REG_WINDOW, 1, REG_ID, write_response, read_data, read_response, write_edge, read_edge);
    if (write_response == RESP_OKAY) cfg_window = 2;
    if (write_response != RESP_OKAY || read_data != ID_VALUE || read_edge < write_edge)
      fail("write of WINDOW with a read of ID");
    axi_write_read(REG_ID, 1, REG_LATENCY, write_response, read_data, read_response, write_edge, read_edge);
    if (write_response != RESP_SLVERR || read_data != 123) fail("refused write with a read");
    reserve_known = 1;
    check_settings();
    set_latency(20);
    set_window(4);

    set_phase("alignment and counters");
    accept_pulse();
    realign();
    core_cycles(20);
    reg_read(REG_RX_STATUS, value);
    if (!value[0] || !value[1]) fail($sformatf("RX_STATUS %08h after the start", value));
    for (int i = 0; i < 12; i++) begin
      accept_pulse();
      core_cycles(random_range(test_state, 30, 80));
    end
    send_bx_reset(0);
    core_cycles(30);
    send_bx_reset(1);
    core_cycles(30);
    send_bx_reset(2);
    core_cycles(30);
    reg_expect(REG_BX_RESET_SLIPS, 2);
    generator_start(MODE_MAX, 24, 0, 0, 0);
    poll_some(6);
    generator_wait(2000);

    set_phase("latency write among accepts");
    wait_quiet();
    fork
      generator_start(MODE_MAX, 24, 0, 0, 0);
      begin
        core_cycles(4);
        set_latency(60);
      end
    join
    generator_wait(2000);
    wait_quiet();
    fork
      generator_start(MODE_MAX, 20, 0, 0, 0);
      begin
        core_cycles(2);
        set_window(2);
      end
    join
    generator_wait(2000);
    drain();
    check_counters();

    set_phase("restart and uplink reset counters");
    rx_restart();
    tx_reset();
    core_cycles(100);
    traffic(300, 10);
    generator_wait(10000);
    drain();
    check_counters(0);
    reg_expect(REG_TX_RESETS, 1);
    reg_expect(REG_RX_RESTARTS, 1);

    test_mode_run();
  endtask

  // test mode with scan_en low
  longint scan_edge = 0;

  always @(posedge scan_clk) scan_edge = scan_edge + 1;

  task automatic scan_write(input bit [11:0] address, input bit [31:0] data, input bit [1:0] expected);
    bit address_open;
    bit data_open;
    bit responded;
    @(negedge scan_clk);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hF;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    address_open = 1;
    data_open = 1;
    responded = 0;
    for (int i = 0; i < AXI_TIMEOUT && !responded; i++) begin
      bit address_taken;
      bit data_taken;
      address_taken = address_open && s_axi_awready === 1'b1;
      data_taken = data_open && s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        if (address_open || data_open) fail("bvalid before the write was taken in test mode");
        if (s_axi_bresp !== expected)
          fail($sformatf("test mode write of %08h to %03h answered %0d, expected %0d", data, address, s_axi_bresp, expected));
        responded = 1;
      end
      @(negedge scan_clk);
      if (address_taken) begin
        s_axi_awvalid <= 1'b0;
        address_open = 0;
      end
      if (data_taken) begin
        s_axi_wvalid <= 1'b0;
        data_open = 0;
      end
    end
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    if (!responded) fail($sformatf("test mode write to %03h not answered", address));
  endtask

  task automatic scan_read(input bit [11:0] address, input bit [31:0] expected);
    bit address_open;
    bit responded;
    @(negedge scan_clk);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    address_open = 1;
    responded = 0;
    for (int i = 0; i < AXI_TIMEOUT && !responded; i++) begin
      bit address_taken;
      address_taken = address_open && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        if (address_open) fail("rvalid before the read was taken in test mode");
        if (s_axi_rresp !== RESP_OKAY || s_axi_rdata !== expected)
          fail($sformatf("test mode read of %03h gave %08h, response %0d, expected %08h", address, s_axi_rdata, s_axi_rresp,
                         expected));
        responded = 1;
      end
      @(negedge scan_clk);
      if (address_taken) begin
        s_axi_arvalid <= 1'b0;
        address_open = 0;
      end
    end
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
    if (!responded) fail($sformatf("test mode read of %03h not answered", address));
  endtask

  // lane events of one accept, on either link, one byte per scan_clk cycle
  task automatic scan_frames(input bit [23:0] trigger, input bit [11:0] bx_number, input int window, input int timeout);
    byte_queue_t bytes [LINKS];
    int need [LINKS];
    bit [3:0] lanes_seen;
    lanes_seen = 0;
    need = '{0, 0};
    for (int i = 0; i < timeout && lanes_seen != 4'hF; i++) begin
      @(negedge scan_clk);
      for (int l = 0; l < LINKS; l++) begin
        logic [7:0] value;
        value = up_data[8 * l +: 8];
        if (bytes[l].size() == 0) begin
          if (value === START_BYTE) bytes[l].push_back(value);
          else if (value !== IDLE_BYTE) fail($sformatf("test mode link %0d sent %02h between frames", l, value));
          continue;
        end
        bytes[l].push_back(value);
        if (bytes[l].size() == 2) need[l] = 4 + 4 * value[3:0];
        if (bytes[l].size() == need[l]) begin
          bit [15:0] crc;
          bit [31:0] head0;
          bit [31:0] head1;
          int lane;
          lane = bytes[l][1][7:6];
          crc = 16'hFFFF;
          for (int k = 1; k < need[l] - 2; k++) crc = crc_byte(crc, bytes[l][k]);
          head0 = {bytes[l][5], bytes[l][4], bytes[l][3], bytes[l][2]};
          head1 = {bytes[l][9], bytes[l][8], bytes[l][7], bytes[l][6]};
          if ({bytes[l][need[l] - 2], bytes[l][need[l] - 1]} != crc) fail($sformatf("test mode link %0d frame CRC", l));
          if (lanes_seen[lane]) fail($sformatf("test mode lane %0d sent twice", lane));
          lanes_seen[lane] = 1;
          if (head0 != {trigger, bx_number[11:4]} || head1 != {bx_number[3:0], 1'b1, 2'(window - 1), 25'd0}
              || need[l] != 12)
            fail($sformatf("test mode lane %0d event %08h %08h of %0d words, expected a flagged event of trigger %0d, BX %0d",
                           lane, head0, head1, (need[l] - 4) / 4, trigger, bx_number));
          bytes[l].delete();
        end
      end
    end
    if (lanes_seen != 4'hF) fail($sformatf("test mode sent lane events %b of four", lanes_seen));
  endtask

  // the receive side writes an entry every two scan_clk cycles and the core reads one every three, so the
  // receive path keeps restarting on a full FIFO. its first start still lowers the throttle
  task automatic test_mode_run();
    longint aligned_edge;
    longint accept_edge;
    longint accept_bx;
    int latency;
    int waited;
    bit receiving;
    set_phase("test mode");
    core_clocks_on = 0;
    rx_clock_on = 0;
    #(4 * core_period);
    @(negedge scan_clk);
    test_mode <= 1'b1;
    scan_en <= 1'b0;
    rst_core_n <= 1'b0;
    rst_rx_n <= 1'b0;
    rst_tx_n <= 1'b0;
    rst_cfg_n <= 1'b0;
    rx_valid <= 0;
    rx_data <= 0;
    repeat (4) @(negedge scan_clk);
    if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0) fail("AXI ready high during a test mode reset");
    if (throttle !== 1'b1) fail("throttle low during a test mode reset");
    rst_core_n <= 1'b1;
    rst_rx_n <= 1'b1;
    rst_tx_n <= 1'b1;
    rst_cfg_n <= 1'b1;
    repeat (3) @(negedge scan_clk);

    scan_read(REG_ID, ID_VALUE);
    scan_read(REG_LATENCY, LATENCY_RESET);
    latency = 222;
    scan_write(REG_LATENCY, latency, RESP_OKAY);
    scan_read(REG_LATENCY, latency);
    scan_write(REG_LATENCY, 4, RESP_SLVERR);
    scan_write(REG_RULE0 + 4, 32'h8006_0020, RESP_OKAY);
    scan_read(REG_RULE0 + 4, 32'h8006_0020);
    scan_read(REG_ID, ID_VALUE);
    scan_read(REG_LATENCY, latency);

    @(negedge scan_clk);
    fcmd_bx_reset <= 1'b1;
    aligned_edge = scan_edge + 1;
    @(negedge scan_clk);
    fcmd_bx_reset <= 1'b0;
    receiving = 1;
    fork
      begin
        bit word;
        word = 0;
        repeat (6) @(negedge scan_clk);
        while (receiving) begin
          for (int c = 0; c < CHANNELS; c++) rx_data[8 * c +: 8] <= 8'(16 * c + 2 * word + 1);
          rx_valid <= 12'hFFF;
          word = !word;
          @(negedge scan_clk);
        end
      end
      begin
        waited = 0;
        while (throttle !== 1'b0 && waited < 2000) begin
          @(negedge scan_clk);
          waited++;
        end
        if (throttle !== 1'b0) fail("throttle never fell in test mode");

        // rows older than the start are flagged, and an accept this soon reaches before it
        fcmd_accept <= 1'b1;
        accept_edge = scan_edge + 1;
        @(negedge scan_clk);
        fcmd_accept <= 1'b0;
        accept_bx = (accept_edge - aligned_edge - 1) / 3;
        scan_frames(0, 12'((accept_bx - latency + ORBIT_BX) % ORBIT_BX), WINDOW_RESET + 1, 3000);
        receiving = 0;
      end
    join
  endtask

  // bursts and window changes
  task automatic test_burst();
    bring_up();
    set_latency(20);
    rx_keep = 65536;

    set_phase("burst at the densest rule");
    set_rules(32'h80040003, 32'h00010001, 32'h00010001, 32'h00010001, 3);
    generator_start(MODE_MAX, QUEUE_DEPTH, 0, 0, 1);
    generator_wait(5000);
    drain();
    check_counters();
    if (model_lost != 0 || accepts_dropped != 0 || model_flagged != 0) fail("burst lost or flagged events");

    set_phase("burst in consecutive cycles");
    set_rules(32'h80030001, 32'h00010001, 32'h00010001, 32'h00010001, 1);
    generator_start(MODE_MAX, QUEUE_DEPTH, 0, 0, 1);
    poll_some(4);
    generator_wait(5000);
    drain();
    check_counters();
    if (model_lost != 0 || accepts_dropped != 0 || model_flagged != 0) fail("burst lost or flagged events");

    set_phase("window change with the queue full");
    set_window(1);
    wait_quiet();
    fork
      generator_start(MODE_MAX, QUEUE_DEPTH, 0, 0, 1);
      begin
        core_cycles(12);
        set_window(4);
      end
    join
    generator_wait(5000);
    traffic(60, 20);
    generator_wait(20000);
    drain();
    check_counters();

    set_phase("latency change in a burst");
    rx_keep = 20000;
    wait_quiet();
    fork
      generator_start(MODE_MAX, 24, 0, 0, 1);
      begin
        core_cycles(6);
        set_latency(40);
      end
    join
    generator_wait(5000);
    drain();
    check_counters();
    if (model_lost != 0 || accepts_dropped != 0 || model_flagged != 0) fail("bursts lost or flagged events");
  endtask

  // throttle under full occupancy, dead channels and overload
  task automatic test_throttle();
    bit high_seen;
    int count;
    if (!$value$plusargs("accepts=%d", count)) count = 110;
    bring_up();
    set_latency(30);

    set_phase("full occupancy");
    rx_keep = 65536;
    set_rules(RULE_RESET[0], RULE_RESET[1], RULE_RESET[2], 32'h800800F0, 255);
    // the trigger sees the throttle a whole round trip late
    generator_start(MODE_MAX, count, 1, 3 * (255 - 1) - 4 - 2, 1);
    high_seen = 0;
    while (generator_left > 0) begin
      poll_some(1);
      if (throttle === 1'b1) high_seen = 1;
    end
    generator_stop();
    if (!high_seen) fail("full occupancy never raised the throttle");
    drain();
    check_counters();
    if (model_lost != 0 || accepts_dropped != 0 || model_flagged != 0)
      fail($sformatf("full occupancy lost %0d and flagged %0d events", model_lost + accepts_dropped, model_flagged));

    set_phase("dead channel and valid gaps");
    rx_dead = 12'h020;
    rx_gap = 6554;
    rx_keep = 40000;
    traffic(100, 30);
    generator_wait(20000);
    rx_dead = 12'h021;
    rx_restart();
    traffic(100, 30);
    generator_wait(20000);
    drain();
    check_counters();
    rx_dead = 0;
    rx_gap = 0;

    set_phase("overload");
    rx_keep = 65536;
    wait_quiet();
    generator_start(MODE_MAX, 80, 0, 0, 0);
    generator_wait(5000);
    drain(800);
    check_counters();
    if (accepts_dropped == 0) fail("overload lost no accept");
  endtask

  // bx reset every orbit at the latency cap
  task automatic test_orbit();
    longint orbit;
    longint targets [$];
    longint previous;
    bring_up();
    set_latency(LATENCY_MAX);
    rx_keep = 16384;
    set_phase("orbit");
    orbit = bx_current + 40;
    bx_reset_at(orbit - 1, 2);
    previous = orbit;
    for (longint b = orbit + 5; b < orbit + ORBIT_BX + 700; b += 29 + random_range(test_state, 0, 20)) targets.push_back(b);
    targets.push_back(orbit + LATENCY_MAX - 1);
    targets.push_back(orbit + LATENCY_MAX);
    targets.push_back(orbit + ORBIT_BX - 1);
    targets.push_back(orbit + ORBIT_BX);
    targets.push_back(orbit + ORBIT_BX + LATENCY_MAX);
    targets.sort();
    fork
      begin
        bx_reset_at(orbit + ORBIT_BX - 1, 2);
        bx_reset_at(orbit + ORBIT_BX + 200, 0);
        bx_reset_at(orbit + ORBIT_BX + 350, 1);
        bx_reset_at(orbit + ORBIT_BX + 500, 2);
      end
      begin
        foreach (targets[i]) begin
          if (targets[i] > previous + 1) begin
            accept_at(targets[i], random_range(test_state, 0, 2));
            previous = targets[i];
          end
          if (i % 16 == 0) poll_some(1);
        end
      end
    join
    drain();
    check_counters();
    reg_expect(REG_BX_RESET_SLIPS, 2);
  endtask

  // receive phase stepped through a core period
  task automatic test_rx_phase();
    int steps;
    if (!$value$plusargs("steps=%d", steps)) steps = 24;
    bring_up();
    set_latency(8);
    rx_keep = 32768;
    set_phase("rx phase steps");
    for (int step = 0; step < steps; step++) begin
      longint phase;
      phase = (step % 12) * (core_period / 12) + (step >= 12 ? core_period / 24 * (step % 2) : 0);
      rx_restart(8 + step % 3, phase);
      for (int i = 0; i < 3; i++) begin
        wait_bx(ep_high[current_epoch] + 10 + 2 * i);
        accept_pulse();
      end
      core_cycles(random_range(test_state, 0, 40));
    end
    drain();
    check_counters();
    for (int pair = 0; pair < 16; pair++)
      if (pair_delay[pair] >= 0)
        $display("START_FILL %0d RX_PHASE %0d: delay %0d BX", pair[1:0], pair[3:2], pair_delay[pair]);
  endtask

  // receive reset alone and in each cycle of the restart
  task automatic test_rx_reset();
    int cycles;
    if (!$value$plusargs("steps=%d", cycles)) cycles = 40;
    bring_up();
    set_latency(12);
    rx_keep = 24000;
    traffic(90);

    set_phase("rx reset in mid-traffic");
    core_cycles(300);
    rx_restart();
    poll_some(10);

    set_phase("rx reset in each cycle of the restart");
    for (int i = 0; i < cycles; i++) begin
      longint restarts;
      read_restarts(restarts);
      rx_reset(8);
      repeat (i) @(negedge clk_rx);
      rx_reset(8);
      wait_running(restarts);
      core_cycles(random_range(test_state, 0, 30));
    end
    core_cycles(300);
    generator_stop();
    drain();
    check_counters();

    set_phase("flagged and clean events back to back");
    rx_keep = 5000;
    for (int window = 1; window <= 4; window++) mixed_events(window, 4);
    check_counters();
  endtask

  // events at the minimum latency read rows of the new start, and at the cap rows from before it, so a
  // latency write between groups of accepts puts clean and flagged events next to each other in the queue.
  // a head of full-window events keeps the queue from running dry during the writes
  task automatic mixed_events(int window, int pairs);
    int first;
    bit flagged;
    set_window(4);
    set_latency(LATENCY_MIN);
    rx_restart();
    wait_bx(ep_high[current_epoch] + 8);
    first = accept_count;
    repeat (18) accept_pulse();
    set_window(window);
    flagged = 0;
    for (int i = 0; i < 2 * pairs; i++) begin
      flagged = !flagged;
      set_latency(flagged ? LATENCY_MAX : LATENCY_MIN);
      repeat (random_range(test_state, 1, 3)) begin
        if (random_range(test_state, 0, 3) == 0) core_cycles(random_range(test_state, 1, 3 * window));
        accept_pulse();
      end
    end
    if (bx_now() >= ep_low[current_epoch] + LATENCY_MAX - 2)
      fail("accepts at the latency cap reached rows of the new start");
    settle_queue(first);
    drain();
  endtask

  // core reset alone
  task automatic test_core_reset();
    int steps;
    bit [31:0] value;
    bit [1:0] response;
    bit responded;
    if (!$value$plusargs("steps=%d", steps)) steps = 14;
    bring_up();
    set_latency(10);
    rx_keep = 24000;

    set_phase("core reset in mid-traffic");
    set_window(2);
    reg_write(REG_THROTTLE_RTT, 200);
    wait_reserve();
    generator_start(MODE_TARGET, 100000, 0, 0, 1);
    core_cycles(600);
    fork
      begin
        core_reset(24);

        // first served edge, then alignment and an accept in BX 0
        @(negedge clk_core);
        @(negedge clk_core);
        fcmd_accept <= 1'b1;
        @(negedge clk_core);
        fcmd_accept <= 1'b0;
        fcmd_bx_reset <= 1'b1;
        @(negedge clk_core);
        fcmd_bx_reset <= 1'b0;
        fcmd_accept <= 1'b1;
        @(negedge clk_core);
        fcmd_accept <= 1'b0;
      end
      begin
        core_cycles(20);
        generator_stop();
      end
      begin
        // read issued during the reset, answered once it ends
        core_cycles(8);
        axi_read(REG_LATENCY, value, response, responded);
        if (!responded || response != RESP_OKAY || value != LATENCY_RESET)
          fail($sformatf("read waiting through the core reset: %0d, response %0d, value %0d", responded, response, value));
      end
    join
    check_settings();
    reg_expect(REG_ACCEPTS, 2);
    reg_expect(REG_ACCEPTS_LOST, 1);
    wait_running();
    traffic(120, 40);
    generator_wait(20000);
    drain();
    check_counters();
    if (model_flagged < 1) fail("accept right after the core reset was not flagged");

    set_phase("core reset in each cycle of an AXI access");
    for (int i = 0; i < steps; i++) begin
      fork
        begin
          if (i % 2 == 0) axi_read(REG_WINDOW, value, response, responded);
          else axi_write(REG_LATENCY, 77, 4'hF, response, responded);
          if (!responded) fail($sformatf("access with a core reset after %0d cycles got no response", i));
        end
        begin
          repeat (i) cfg_tick();
          core_reset(24);
        end
      join
      core_cycles(6);
      check_settings();
    end

    set_phase("core reset in each cycle of a frame");
    rx_keep = 0;
    for (int i = 0; i < steps; i++) begin
      realign();
      accept_pulse();
      wait_frame_start(0);
      repeat (i) @(negedge clk_tx);
      core_reset(24);
      core_cycles(40);
    end
    realign();
    set_latency(10);
    rx_keep = 24000;
    traffic(120, 30);
    generator_wait(20000);
    drain();
    check_counters();

    // START_FILL keeps its reset value unless a start came before the rx reset, which RX_RESTARTS tells
    set_phase("rx reset before the first start");
    for (int i = 0; i < steps; i++) begin
      int fills [$];
      core_reset(24);
      core_cycles(4);
      send_bx_reset();
      core_cycles(i);
      rx_reset(8, 0, 0);
      repeat (3) begin
        reg_read(REG_RX_STATUS, value);
        if (value[1]) fail("RX_STATUS RUNNING with the receive side idle");
        fills.push_back(value[3:2]);
      end
      rx_start_request = 1;
      wait_running();
      reg_read(REG_RX_RESTARTS, value);
      foreach (fills[k]) begin
        if (value == 0 && fills[k] != 0) fail($sformatf("START_FILL %0d before the first start", fills[k]));
        if (value != 0 && (fills[k] != fills[0] || fills[k] < 2))
          fail($sformatf("START_FILL read %0d and %0d with no start between", fills[0], fills[k]));
      end
      check_settings();
    end
    set_latency(10);
    traffic(120, 20);
    generator_wait(20000);
    drain();
    check_counters();
  endtask

  // uplink reset alone
  task automatic test_tx_reset();
    int steps;
    if (!$value$plusargs("steps=%d", steps)) steps = 38;
    bring_up();
    set_latency(10);
    rx_keep = 40000;
    traffic(100);

    set_phase("tx reset in mid-traffic");
    core_cycles(800);
    tx_reset();
    core_cycles(1200);
    poll_some(6);

    set_phase("tx reset in each cycle of a frame");
    for (int i = 0; i < steps; i++) begin
      wait_frame_start(i % 2);
      repeat (i) @(negedge clk_tx);
      tx_reset();
      core_cycles(random_range(test_state, 60, 200));
    end
    generator_stop();
    drain();
    check_counters(0);
  endtask

  // cfg reset alone
  task automatic test_cfg_reset();
    int steps;
    bit [31:0] value;
    bit [1:0] response;
    bit responded;
    if (!$value$plusargs("steps=%d", steps)) steps = 16;
    bring_up();
    set_latency(10);
    rx_keep = 24000;
    traffic(100);

    set_phase("cfg reset in mid-traffic");
    core_cycles(400);
    fork
      begin
        for (int i = 0; i < 20 && !axi_abort; i++) begin
          axi_read(REG_ACCEPTS, value, response, responded);
          if (responded) check_read(REG_ACCEPTS, value, response, axi_request_edge, axi_response_edge);
        end
      end
      begin
        core_cycles(60);
        axi_abort = 1;
        cfg_reset(8);
        axi_abort = 0;
      end
    join
    // the first access after the reset is sampled at the third cfg edge
    repeat (1) cfg_tick();
    reg_check(REG_LATENCY);
    check_settings();
    poll_some(10);

    set_phase("cfg reset in each cycle of an AXI access");
    for (int i = 0; i < steps; i++) begin
      int old_latency;
      int new_latency;
      old_latency = cfg_latency;
      new_latency = old_latency == 10 ? 11 : 10;
      if (i % 2 == 0) begin
        cfg_latency_next = new_latency;
        cfg_group = ++cfg_group_count;
      end
      fork
        begin
          if (i % 2 == 0) axi_write(REG_LATENCY, new_latency, 4'hF, response, responded);
          else axi_read(REG_LATENCY, value, response, responded);
        end
        begin
          repeat (i) cfg_tick();
          axi_abort = 1;
          cfg_reset(8);
          axi_abort = 0;
        end
      join
      cfg_tick();
      axi_read(REG_LATENCY, value, response, responded);
      if (!responded || response != RESP_OKAY || (value != old_latency && value != new_latency))
        fail($sformatf("LATENCY after a cfg reset during an access: %0d", value));
      cfg_latency = int'(value);
      cfg_latency_next = -1;
      check_settings();
    end
    core_cycles(300);
    generator_stop();
    drain();
    check_counters();
  endtask

  // queued events that outlive their rows while clk_tx is stopped
  task automatic test_tx_stall();
    bring_up();
    stall_phases();
  endtask

  task automatic stall_phases();
    bit [31:0] value;
    bit [31:0] lost_before;
    int first;
    int level;
    int queued;
    int room;
    int extra;
    longint block_bx;
    longint restart_bx;
    set_latency(20);
    set_window(4);
    rx_keep = 65536;
    traffic(150, 20);
    generator_wait(20000);
    drain();

    set_phase("derandomizers fill with clk_tx stopped");
    @(negedge clk_tx);
    tx_clock_on = 0;
    first = accept_count;
    level = 0;
    for (int i = 0; i < 150 && level < 8; i++) begin
      accept_pulse();
      core_cycles(20);
      reg_read(REG_QUEUE_LEVEL, value);
      level = int'(value);

      // the queue never fills here, so it holds exactly the last accepts
      for (int a = first; a < accept_count - level; a++)
        if (acc_edge[a] < axi_request_edge && acc_pop_bx[a] > bx_now()) acc_pop_bx[a] = bx_now();
    end
    if (level < 8) fail("the readout never waited for room with clk_tx stopped");
    core_cycles(150);
    reg_read(REG_QUEUE_LEVEL, value);
    level = int'(value);
    core_cycles(150);
    reg_read(REG_QUEUE_LEVEL, value);
    if (value != level) fail($sformatf("QUEUE_LEVEL went from %0d to %0d with clk_tx stopped", level, value));
    queued = int'(value);
    block_bx = bx_now();
    for (int a = first; a < accept_count; a++) acc_maybe_lost[a] = 0;

    set_phase("accepts into a full queue");
    reg_read(REG_ACCEPTS_LOST, lost_before);
    room = QUEUE_DEPTH - queued;
    extra = 5;
    for (int i = 0; i < room + extra; i++) begin
      accept_at(block_bx + 10 + 4 * i, random_range(test_state, 0, 2));
      if (i < room) acc_maybe_lost[accept_count - 1] = 0;
    end
    core_cycles(4);
    reg_expect(REG_QUEUE_LEVEL, QUEUE_DEPTH);
    reg_expect(REG_ACCEPTS_LOST, lost_before + extra);
    if (throttle !== 1'b1) fail("throttle low with the queue full");

    // the oldest entries pass 512 rows, so their row age wraps and only the expiry bit can flag them
    set_phase("queue waits past the expiry age");
    restart_bx = block_bx + ROWS - 2;
    wait_bx(restart_bx);
    for (int a = accept_count - room - extra - queued; a < accept_count - extra; a++) acc_wait_bx[a] = bx_now();
    @(negedge clk_core);
    tx_clock_on = 1;
    drain(800);
    check_counters();

    set_phase("traffic after the stall");
    traffic(150, 20);
    generator_wait(20000);
    drain();
    check_counters();
  endtask


  // first frame of an accept that finds the design idle, in core cycles from the edge that samples it
  task automatic first_frame(input int offset, output longint delay, output int phase, output int accept,
                             output int lane);
    longint accept_time;
    longint started;
    wait_quiet();
    while (!(both_idle > 40 && done_bytes[0].size() == 0 && done_bytes[1].size() == 0)) @(negedge clk_tx);
    @(negedge clk_core);
    while ((core_edge - edge_aligned) % 3 != offset) @(negedge clk_core);
    started = frames_started[0];
    accept = accept_count;
    fcmd_accept <= 1'b1;
    accept_time = $time + core_half;
    @(negedge clk_core);
    fcmd_accept <= 1'b0;
    while (frames_started[0] == started && $time < accept_time + 2000 * core_period) @(negedge clk_tx);
    delay = (link_start_time[0] - accept_time) / core_period;
    phase = int'(((accept_time - core_half) / core_period) % 3);
    @(negedge clk_tx);
    lane = link_bytes[0].size() >= 2 ? int'(link_bytes[0][1][7:6]) : -1;
  endtask

  // every lane backlogged behind an uplink reset, so that the scheduler deals strictly round robin
  // into frame buffers whose read pointers clk_tx, stopped, holds at 0
  task automatic backlog_order(int count);
    int first;
    int start_lane;
    int last_position [LINKS];
    int written [LINKS];
    int held [LANES];
    int predicted;
    int index [LANES * 64];
    bit seen [LANES * 64];

    wait_quiet();
    drain();
    @(negedge clk_tx);
    rst_tx_n <= 1'b0;
    repeat (4) @(negedge clk_tx);
    first = accept_count;
    repeat (count) begin
      accept_pulse();
      core_cycles(14);
    end
    core_cycles(800);
    @(negedge clk_tx);
    rst_tx_n <= 1'b1;
    repeat (4) @(posedge clk_tx);
    tx_clock_on = 0;
    order_link.delete();
    order_lane.delete();
    order_accept.delete();
    order_words.delete();
    order_log_on = 1;
    core_cycles(1500);
    @(negedge clk_core);
    tx_clock_on = 1;

    // the release mark of the uplink reset falls after the restart, and no event was in flight at the reset
    while (tx_edge <= tx_release_mark) @(negedge clk_tx);
    for (int a = first; a < accept_count; a++) acc_optional[a] = 0;
    drain();
    order_log_on = 0;
    if (order_link.size() != LANES * count) begin
      fail($sformatf("%0d frames after the backlog, expected %0d", order_link.size(), LANES * count));
      return;
    end

    // place of each lane event in the round robin, which starts at the first frame on link 0
    start_lane = -1;
    foreach (order_link[i]) if (start_lane < 0 && order_link[i] == 0) start_lane = order_lane[i];
    foreach (seen[k]) seen[k] = 0;
    last_position = '{-1, -1};
    foreach (order_link[i]) begin
      int k;
      k = LANES * (order_accept[i] - first) + ((order_lane[i] - start_lane + LANES) % LANES);
      if (k < 0 || k >= LANES * count || seen[k]) begin
        fail($sformatf("lane %0d event of trigger %0d out of the backlog", order_lane[i], acc_trigger[order_accept[i]]));
        return;
      end
      seen[k] = 1;
      index[k] = i;
      if (k <= last_position[order_link[i]])
        fail($sformatf("link %0d sent lane %0d of trigger %0d after a later event of the round robin", order_link[i],
                       order_lane[i], acc_trigger[order_accept[i]]));
      last_position[order_link[i]] = k;
    end

    // byte credit with the read pointers held: the larger credit, link 0 on a tie, and a lane whose
    // previous frame has not started to leave stays on its link, until a frame no longer fits
    written = '{0, 0};
    held = '{-1, -1, -1, -1};
    predicted = 0;
    for (int k = 0; k < LANES * count; k++) begin
      int i;
      int link;
      int entries;
      i = index[k];
      entries = 2 + 2 * order_words[i];
      link = held[order_lane[i]] >= 0 ? held[order_lane[i]] : (written[1] < written[0] ? 1 : 0);
      if (256 - written[link] < entries) break;
      if (order_link[i] != link)
        fail($sformatf("lane %0d event of trigger %0d went to link %0d with %0d and %0d entries written, expected link %0d",
                       order_lane[i], acc_trigger[order_accept[i]], order_link[i], written[0], written[1], link));
      written[link] += entries;
      held[order_lane[i]] = link;
      predicted++;
    end
    $display("backlog: %0d lane events in round robin from lane %0d, the links of the first %0d predicted, %0d and %0d entries",
             LANES * count, start_lane, predicted, written[0], written[1]);
    if (predicted < 16) fail($sformatf("only %0d frames fitted before the frame buffers filled", predicted));
  endtask

  // round-robin order and link choice under unequal lane loads, and the first frame after an idle design
  task automatic test_link_order();
    longint delay;
    int phase;
    int accept;
    int expected;
    int first_lane;
    int flagged [$];
    bring_up();
    set_latency(20);
    set_window(4);

    set_phase("backlog with unequal lanes");
    lane_keep = '{65536, 0, 20000, 50000};
    backlog_order(24);
    check_counters(0);

    set_phase("backlog with the loads turned");
    lane_keep = '{0, 50000, 65536, 20000};
    set_window(3);
    backlog_order(20);
    check_counters(0);
    lane_keep = '{-1, -1, -1, -1};

    // the frame of a flagged event leaves at the first clk_tx edge at least 27 cycles after its accept.
    // the core reset starts the round robin at lane 0, and the rows before the new start flag the events
    set_phase("first frame of a flagged event");
    rx_keep = 30000;
    for (int group = 0; group < 2; group++) begin
      wait_quiet();
      drain();
      core_reset(24);
      core_cycles(4);
      realign();
      set_latency(LATENCY_MAX);
      for (int offset = 0; offset < 3; offset++) begin
        first_frame(offset, delay, phase, accept, first_lane);
        expected = 27 + (3 - (phase + 27) % 3) % 3;
        flagged.push_back(accept);
        if (delay != expected)
          fail($sformatf("first frame of trigger %0d %0d cycles after its accept, expected %0d", acc_trigger[accept],
                         delay, expected));
        if (first_lane != 0)
          fail($sformatf("first frame of trigger %0d carried lane %0d, expected lane 0", acc_trigger[accept], first_lane));
      end
    end
    set_latency(20);
    drain();
    foreach (flagged[i]) if (acc_flag[flagged[i]] != 1) fail($sformatf("trigger %0d was not flagged", acc_trigger[flagged[i]]));
    check_counters();

    // the bench has room for twelve runs, so the stall test runs here as well
    stall_phases();
  endtask

  // all resets together, from a random start
  task automatic test_all_resets();
    bring_up();
    set_phase("after the random start");
    set_latency(10);
    rx_keep = 24000;
    check_settings();
    traffic(100, 20);
    generator_wait(20000);
    drain();
    check_counters();

    set_phase("all resets together");
    traffic(100);
    core_cycles(500);
    fork
      core_reset(24);
      rx_reset(8);
      tx_reset(8);
      cfg_reset(8);
      begin
        core_cycles(20);
        generator_stop();
      end
    join
    core_cycles(4);
    realign();
    set_latency(10);
    check_settings();
    traffic(100, 20);
    generator_wait(20000);
    drain();
    check_counters();

    set_phase("each reset alone");
    traffic(100);
    core_cycles(400);
    fork
      core_reset(24);
      begin
        core_cycles(20);
        generator_stop();
      end
    join
    realign();
    set_latency(10);
    traffic(100);
    core_cycles(400);
    rx_restart();
    core_cycles(400);
    tx_reset();
    core_cycles(400);
    cfg_reset();
    cfg_tick();
    check_settings();
    core_cycles(400);
    generator_stop();
    drain();
    check_counters(0);
  endtask

  // known answer of the crc over "123456789"
  function automatic void check_model();
    bit [15:0] crc;
    string text;
    text = "123456789";
    crc = 16'hFFFF;
    for (int i = 0; i < text.len(); i++) crc = crc_byte(crc, text[i]);
    if (crc != 16'h29B1) fail($sformatf("model CRC of 123456789 is %04h", crc));
  endfunction

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "registers": test_registers();
      "burst": test_burst();
      "throttle": test_throttle();
      "orbit": test_orbit();
      "rx_phase": test_rx_phase();
      "rx_reset": test_rx_reset();
      "core_reset": test_core_reset();
      "tx_reset": test_tx_reset();
      "cfg_reset": test_cfg_reset();
      "all_resets": test_all_resets();
      "tx_stall": test_tx_stall();
      "link_order": test_link_order();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  initial begin
    wait (configured);
    test_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    generator_state = generator_state ^ (longint'(seed) << 17);
    axi_state = axi_state ^ (longint'(seed) << 5);
    rx_state = rx_state ^ longint'(seed);
    check_model();
    run_test();
    finish_run();
  end

endmodule
