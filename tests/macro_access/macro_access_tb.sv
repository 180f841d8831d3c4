// the sign-off bench as it runs, with a counter on every port of the nine macros
module macro_access_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // the file list gives the latency buffer's address width, 9 for 512 rows and 10 for 1,024
`ifndef LB_ADDRESS_BITS
  `define LB_ADDRESS_BITS 9
`endif
  localparam int LB_ADDRESS_BITS = `LB_ADDRESS_BITS;

  // the derivative's wrapper holds its macro in the generate block g_macro
`ifdef LB_GENERATE_BLOCK
  `define LB_SCOPE g_macro.u_macro
  `define LB_NAME "/g_macro.u_macro"
`else
  `define LB_SCOPE u_macro
  `define LB_NAME "/u_macro"
`endif

  typedef longint unsigned count_t;

  kiruna_drs_tb bench ();

  // every port of every macro
  `define MACRO_PORT(path, name, side, clock, address, data) \
    macro_port_counter #( \
      .INSTANCE(name), .PORT(`"side`"), .CLOCK(clock), .ADDRESS_BITS(address), .DATA_BITS(data) \
    ) \
    u_``side ( \
      .clk(path.side``_CLK), \
      .men(path.side``_MEN), \
      .wen(path.side``_WEN), \
      .ren(path.side``_REN), \
      .addr(path.side``_ADDR), \
      .din(path.side``_DIN), \
      .bm(path.side``_BM), \
      .dly(path.side``_DLY), \
      .bist_clk(path.side``_BIST_CLK), \
      .bist_en(path.side``_BIST_EN), \
      .bist_men(path.side``_BIST_MEN), \
      .bist_wen(path.side``_BIST_WEN), \
      .bist_ren(path.side``_BIST_REN), \
      .bist_addr(path.side``_BIST_ADDR), \
      .bist_din(path.side``_BIST_DIN), \
      .bist_bm(path.side``_BIST_BM) \
    );

  `define LB(index) \
    if (1) begin : g_lb``index \
      `MACRO_PORT(bench.dut.u_latency_buffer.u_lb_sram``index.`LB_SCOPE, \
                  {`"u_latency_buffer/u_lb_sram``index`", `LB_NAME}, A, "clk_core", LB_ADDRESS_BITS, 64) \
    end

  `define DR(index) \
    if (1) begin : g_dr``index \
      `MACRO_PORT(bench.dut.g_lane[index].u_derandomizer.u_dr_sram.u_macro, \
                  `"g_lane[index].u_derandomizer/u_dr_sram/u_macro`", A, "clk_core", 8, 32) \
      `MACRO_PORT(bench.dut.g_lane[index].u_derandomizer.u_dr_sram.u_macro, \
                  `"g_lane[index].u_derandomizer/u_dr_sram/u_macro`", B, "clk_core", 8, 32) \
    end

  `define FB(index) \
    if (1) begin : g_fb``index \
      `MACRO_PORT(bench.dut.g_uplink[index].u_uplink_tx.u_fb_sram.u_macro, \
                  `"g_uplink[index].u_uplink_tx/u_fb_sram/u_macro`", A, "clk_core", 8, 16) \
      `MACRO_PORT(bench.dut.g_uplink[index].u_uplink_tx.u_fb_sram.u_macro, \
                  `"g_uplink[index].u_uplink_tx/u_fb_sram/u_macro`", B, "clk_tx", 8, 16) \
    end

  `LB(0)
  `LB(1)
  `LB(2)
  `DR(0)
  `DR(1)
  `DR(2)
  `DR(3)
  `FB(0)
  `FB(1)

  // clock edges at the ports
  count_t core_edges = 0;
  count_t tx_edges = 0;
  always @(posedge bench.clk_core) core_edges++;
  always @(posedge bench.clk_tx) tx_edges++;

  // second count of the latency buffer's writes: a write slot (slot 2, one cycle ahead of the
  // macro pins) while receive runs and does not restart
  count_t slot_writes = 0;
  bit write_slot = 0;
  always @(posedge bench.dut.u_latency_buffer.clk) begin
    if (write_slot) slot_writes++;
    write_slot = bench.dut.u_latency_buffer.rst_n && bench.dut.u_latency_buffer.slot == 2'd2
                 && bench.dut.u_latency_buffer.running && !bench.dut.u_latency_buffer.restart;
  end

  string path;
  initial begin
    int file;
    if (!$value$plusargs("macro_counts=%s", path)) path = "macro_counts.txt";
    file = $fopen(path, "w");
    if (file == 0) $fatal(1, "cannot write %s", path);
    $fclose(file);
  end

  final begin
    int file;
    file = $fopen(path, "a");
    if (file == 0) $fatal(1, "cannot append to %s", path);
    $fdisplay(file, "duration_ns %0.3f", $realtime);
    $fdisplay(file, "edges clk_core %0d", core_edges);
    $fdisplay(file, "edges clk_tx %0d", tx_edges);
    $fdisplay(file, "check lb_slot_writes %0d", slot_writes);
    $fclose(file);
  end

endmodule
