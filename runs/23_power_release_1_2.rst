Run 23: where release 1.2's power goes
======================================

Release 1.2 draws 29.08 mW at the workload run (``+test=workload``, the bench's sustained 1 MHz accept rate, 340 us), in sign-off's power check on its final netlist with extracted parasitics. ``make power-report-1.2`` sums the instance figures of that sign-off run (build/signoff/kiruna_drs-1.2/power/instances.tsv) by unit, by register group and by clock tree, with the final netlist for the connectivity. This record keeps its tables from before any change of release 2.0. The sums equal sign-off's groups to within 1.4 nW.

.. list-table:: Sign-off's groups
   :header-rows: 1

   * - Group
     - mW
   * - sequential (flip-flops and latches)
     - 14.663
   * - clock (tree buffers, clock muxes and gates)
     - 8.040
   * - macros
     - 4.488
   * - combinational (repair and hold buffers among it)
     - 1.888
   * - leakage
     - 0.010
   * - total
     - 29.079

Most of the sequential figure is the internal power of flip-flops that are clocked in every cycle. Synthesized cells carry no hierarchy, so the script charges each to the unit of the nearest register, gate or macro that it feeds, and the "other" column of a unit is an estimate. The clock trees are traced from the four clock multiplexers and from the gates' outputs, and a tree's figure is its buffers' internal and leakage power and the switching of the nets that they drive, which includes the leaf nets and the clock-pin load. The clock pins' own internal power is in the flip-flops' rows.

.. list-table:: Power by unit, release 1.2 (mW)
   :header-rows: 1

   * - Unit
     - Flip-flops
     - Flip-flop mW
     - Total mW
   * - receive FIFOs (clk_rx)
     - 972
     - 3.348
     - 3.590
   * - latency buffer
     - 407
     - 2.097
     - 2.252
   * - readout
     - 467
     - 2.189
     - 2.205
   * - lane packers, four, gated
     - 1,860
     - 1.477
     - 1.569
   * - counters
     - 297
     - 1.499
     - 1.500
   * - link scheduler
     - 211
     - 1.030
     - 1.153
   * - accept queue, entries gated
     - 1,460
     - 0.851
     - 1.001
   * - predictor
     - 123
     - 0.620
     - 0.624
   * - derandomizers, four
     - 144
     - 0.578
     - 0.585
   * - AXI slave (clk_cfg), uplinks (clk_tx), BX timer, receive control, configuration registers
     - 442
     - 0.914
     - 1.015
   * - clock tree clk_core, to the leaves and the gates
     - 
     - 
     - 5.211
   * - clock trees below the 33 gates
     - 
     - 
     - 0.695
   * - clock trees clk_rx, clk_tx, clk_cfg
     - 
     - 
     - 2.060
   * - repair, hold and port buffers
     - 
     - 
     - 1.071
   * - latency-buffer macros, frame-buffer macros, derandomizer macros
     - 
     - 
     - 4.028, 0.393, 0.067

Of the 6,317 flip-flops, 3,275 (51.8%) stand behind a gate, all of them in clk_core: the four lanes (464 each), the 28 accept-queue entries (47 each) and the configuration registers (103). The 1,883 ungated flip-flops of clk_core draw 9.13 mW and their tree 5.21 mW, while the four lanes with their trees draw 0.53 to 0.56 mW each. clk_rx has no gate, and its 985 flip-flops and tree draw 5.16 mW.

.. list-table:: Clock trees, release 1.2
   :header-rows: 1

   * - Tree
     - Buffers
     - Leaf buffers
     - mW (leaves)
     - Sinks
   * - clk_core
     - 355
     - 285
     - 5.206 (3.384)
     - 1,883 flip-flops, 33 gates, 13 macro clock pins, 6 lockup latches
   * - clk_rx
     - 159
     - 130
     - 1.732 (1.248)
     - 985 flip-flops, 8 lockup latches
   * - clk_tx
     - 30
     - 15
     - 0.166 (0.074)
     - 78 flip-flops, 2 macro clock pins, 8 lockup latches
   * - clk_cfg
     - 25
     - 14
     - 0.123 (0.066)
     - 96 flip-flops
   * - each lane gate
     - 70 to 72
     - 58 to 60
     - 0.160 to 0.195 (0.114 to 0.145)
     - 464 flip-flops

The plan's per-unit figures of release 1.2 are these. Its tree figures (285 leaves at 3.38 mW, 130 at 1.25 mW) are the leaf level alone, and the 70 upper buffers of the clk_core tree add 1.82 mW that gating below them does not remove.

The report stops on an input that it cannot read whole. ``make power-report-case`` feeds it the final netlist with one clock leaf net's driver taken off, and it fails with "nets with loads and no driver".
