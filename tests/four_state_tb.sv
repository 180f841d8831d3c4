module four_state_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam longint CORE_HALF = 4158;
  localparam longint CFG_HALF = 8316;
  localparam longint TX_HALF = 12474;
  localparam longint SCAN_HALF = 20000;
  localparam longint RX_PHASE = 3100;
  localparam int AXI_TIMEOUT = 400;
  localparam int ARM_CYCLES = 4;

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
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  kiruna_drs dut (.*);

  // clocks
  // clk_core, clk_cfg and clk_tx rise together at the ports. clk_rx has a phase of its own.
  always #CORE_HALF clk_core = ~clk_core;
  always #CFG_HALF clk_cfg = ~clk_cfg;
  always #TX_HALF clk_tx = ~clk_tx;
  always #SCAN_HALF scan_clk = ~scan_clk;
  initial begin
    #RX_PHASE;
    forever begin
      #6237 clk_rx = 1'b1;
      #6238 clk_rx = 1'b0;
    end
  end

  // unknown control outputs
  bit armed = 1'b0;
  int samples = 0;
  int unknowns = 0;

  function automatic void sample(string name, logic [15:0] value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 20) $display("unknown %s = %b at %0.3f ns", name, value, $realtime / 1000.0);
    end
  endfunction

  always @(posedge clk_core) begin
    if (armed) sample("throttle", 16'(throttle));
  end

  always @(posedge clk_tx) begin
    if (armed) sample("up_data", up_data);
  end

  always @(posedge clk_cfg) begin
    if (armed) begin
      sample("s_axi_awready", 16'(s_axi_awready));
      sample("s_axi_wready", 16'(s_axi_wready));
      sample("s_axi_bvalid", 16'(s_axi_bvalid));
      sample("s_axi_bresp", 16'(s_axi_bresp));
      sample("s_axi_arready", 16'(s_axi_arready));
      sample("s_axi_rvalid", 16'(s_axi_rvalid));
      sample("s_axi_rresp", 16'(s_axi_rresp));
      sample("scan_out", 16'(scan_out));
    end
  end

  // receive words
  // rx_valid stays low after a receive reset until a first word, then every channel sends
  // known bytes, about a third of them empty.
  bit rx_sending = 1'b0;

  always @(posedge clk_rx) begin
    #1;
    if (rx_sending && rst_rx_n) begin
      rx_valid <= '1;
      for (int channel = 0; channel < 12; channel++) begin
        rx_data[8*channel +: 8] <= ($urandom % 3 == 0) ? 8'h00 : 8'($urandom);
      end
    end else begin
      rx_valid <= '0;
      rx_data <= '0;
    end
  end

  // fast commands
  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
    #1;
  endtask

  task automatic accept();
    fcmd_accept = 1'b1;
    core_cycles(1);
    fcmd_accept = 1'b0;
  endtask

  task automatic bx_reset();
    fcmd_bx_reset = 1'b1;
    core_cycles(1);
    fcmd_bx_reset = 1'b0;
  endtask

  // an accept sampled at the third edge after the pin rises, the first cycle out of reset
  task automatic release_core();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_cycles(2);
    accept();
  endtask

  // axi4-lite
  task automatic cfg_cycles(int count);
    repeat (count) @(posedge clk_cfg);
    #1;
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    int waited = 0;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < AXI_TIMEOUT);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge clk_cfg);
      waited++;
    end
    cfg_cycles(1);
    s_axi_bready = 1'b0;
    if (waited >= AXI_TIMEOUT) $display("note: write of 0x%03h had no answer", address);
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    int waited = 0;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
    #1;
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge clk_cfg);
      waited++;
    end
    data = s_axi_rdata;
    cfg_cycles(1);
    s_axi_rready = 1'b0;
    if (waited >= AXI_TIMEOUT) $display("note: read of 0x%03h had no answer", address);
  endtask

  // an access sampled at the third edge after the pin rises
  task automatic release_cfg(logic [11:0] address);
    logic [31:0] data;
    @(negedge clk_cfg);
    rst_cfg_n = 1'b1;
    cfg_cycles(2);
    axi_read(address, data);
  endtask

  // traffic
  // accepts every 60 core cycles, so the first ones read rows that were never written since
  // the core reset and must come out flagged, with no unknown value behind them.
  bit traffic = 1'b0;

  initial begin
    wait (traffic);
    forever begin
      if (traffic && rst_core_n) accept();
      core_cycles(59);
    end
  end

  // reset sequence
  logic [31:0] accepts;
  logic [31:0] flagged;
  logic [31:0] frames[2];

  initial begin
    #300000;
    @(negedge clk_rx) rst_rx_n = 1'b1;
    @(negedge clk_tx) rst_tx_n = 1'b1;
    fork
      release_cfg(12'h000);
      begin
        #50000;
        release_core();
      end
    join
    repeat (ARM_CYCLES) @(posedge clk_tx);
    armed = 1'b1;

    core_cycles(10);
    bx_reset();
    rx_sending = 1'b1;
    traffic = 1'b1;
    axi_write(12'h008, 32'd3);
    #8000000;

    // receive reset alone
    @(negedge clk_rx) rst_rx_n = 1'b0;
    rx_sending = 1'b0;
    #150000;
    @(negedge clk_rx) rst_rx_n = 1'b1;
    #100000;
    rx_sending = 1'b1;
    #3000000;

    // uplink reset alone
    @(negedge clk_tx) rst_tx_n = 1'b0;
    #250000;
    @(negedge clk_tx) rst_tx_n = 1'b1;
    #3000000;

    // axi reset alone
    @(negedge clk_cfg) rst_cfg_n = 1'b0;
    #200000;
    release_cfg(12'h040);
    #2000000;

    // core reset alone
    @(negedge clk_core) rst_core_n = 1'b0;
    #250000;
    release_core();
    core_cycles(10);
    bx_reset();
    #8000000;

    axi_read(12'h040, accepts);
    axi_read(12'h048, flagged);
    axi_read(12'h054, frames[0]);
    axi_read(12'h058, frames[1]);
    cfg_cycles(10);
    $display("accepts %0d, events flagged %0d, frames %0d and %0d since the last core reset",
             accepts, flagged, frames[0], frames[1]);

    if (samples == 0) begin
      $error("FAIL four-state: no output was sampled");
    end else if (unknowns > 0) begin
      $error("FAIL four-state: %0d of %0d samples of the control outputs unknown after reset", unknowns, samples);
    end else begin
      $display("PASS four-state: 0 of %0d samples of the control outputs unknown after reset", samples);
    end
    $finish;
  end

  // watchdog
  initial begin
    #60000000;
    $error("FAIL four-state: watchdog at %0.3f ns", $realtime / 1000.0);
    $finish;
  end

endmodule
