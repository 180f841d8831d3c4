module scan_shift_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARED = 128;
  localparam longint SCAN_HALF = 20000;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_tx = 1'b0;
  logic clk_cfg = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rx_n = 1'b1;
  logic rst_tx_n = 1'b1;
  logic rst_cfg_n = 1'b1;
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
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  kiruna_drs dut (.*);

  always #SCAN_HALF scan_clk = ~scan_clk;

  // chains as traced in the netlist: index, flip-flops, lockup latches, inversions, end
  int length[CHAINS];
  int latches[CHAINS];
  int inverted[CHAINS];

  task automatic read_chains();
    string path;
    string ending;
    int file;
    int index;
    int count = 0;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "FAIL scan shift: no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "FAIL scan shift: cannot read %s", path);
    while ($fscanf(file, "%d", index) == 1) begin
      if (index < 0 || index >= CHAINS) $fatal(1, "FAIL scan shift: chain %0d in %s", index, path);
      void'($fscanf(file, "%d %d %d %s", length[index], latches[index], inverted[index], ending));
      if (length[index] < 1 || length[index] > MAX_LENGTH) begin
        $fatal(1, "FAIL scan shift: chain %0d has %0d flip-flops", index, length[index]);
      end
      count++;
    end
    $fclose(file);
    if (count != CHAINS) $fatal(1, "FAIL scan shift: %0d chains in %s, not %0d", count, path, CHAINS);
  endtask

  // shift
  // scan_out is read at each falling edge of scan_clk just before scan_in changes, so the bit
  // read at falling edge c is the one driven at falling edge c - length.
  bit pattern[CHAINS][MAX_LENGTH + COMPARED];
  logic observed[CHAINS][MAX_LENGTH + COMPARED + 1];

  initial begin
    automatic int longest = 0;
    automatic int shortest = MAX_LENGTH;
    automatic int failures = 0;
    int cycles;

    read_chains();
    foreach (length[chain]) begin
      longest = length[chain] > longest ? length[chain] : longest;
      shortest = length[chain] < shortest ? length[chain] : shortest;
    end
    cycles = longest + COMPARED;
    foreach (pattern[chain, bit_index]) pattern[chain][bit_index] = 1'($urandom);

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = cycle < cycles ? pattern[chain][cycle] : 1'b0;
      end
    end

    // the delay at which the output repeats the pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int delay = -1;
      for (int offset = 0; offset + COMPARED <= cycles && delay < 0; offset++) begin
        automatic bit same = 1'b1;
        for (int bit_index = 0; bit_index < COMPARED && same; bit_index++) begin
          same = observed[chain][offset + bit_index] === (pattern[chain][bit_index] ^ 1'(inverted[chain]));
        end
        if (same) delay = offset;
      end
      if (delay < 0) begin
        $display("chain %0d: %0d flip-flops, %0d lockup latches, pattern never came out",
                 chain, length[chain], latches[chain]);
      end else begin
        $display("chain %0d: %0d flip-flops, %0d lockup latches, out after %0d cycles",
                 chain, length[chain], latches[chain], delay);
      end
      if (delay != length[chain]) failures++;
    end

    if (failures > 0) begin
      $error("FAIL scan shift: %0d of %0d chains do not shift out after exactly their length", failures, CHAINS);
    end else begin
      if (shortest == longest) begin
        $display("PASS scan shift: %0d chains of %0d flip-flops shift out after exactly their length",
                 CHAINS, longest);
      end else begin
        $display("PASS scan shift: %0d chains of %0d to %0d flip-flops shift out after exactly their length",
                 CHAINS, shortest, longest);
      end
    end
    $finish;
  end

  initial begin
    #((MAX_LENGTH + COMPARED + 10) * 2 * SCAN_HALF);
    $error("FAIL scan shift: watchdog");
    $finish;
  end

endmodule
