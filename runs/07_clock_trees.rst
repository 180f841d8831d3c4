Clock trees
===========

The first trees were built with the stock arguments of the flow (clusters of eight and 100 um
between buffers). The builder's report showed a clk_core tree far deeper than its size needs,
with its SRAM clock pins clocked well ahead of the flip-flops::

    (router log lines in tools/log_excerpts.rst, section 07_clock_trees)

The fixed distance between buffers put a repeater every 151 um along the 2.1 mm of the die,
which made the tree 29 cells deep. The builder also spent skew on timing, since nothing bounded
it, and clocked the latency-buffer macros 1.7 ns early to help their read paths. The builder now
chooses its own distance, and its skew is bounded at 0.2 ns. The tree is then 9 to 11 cells deep.

The short trees are balanced to clk_core afterwards. clk_cfg, clk_tx and clk_rx get a chain of
sg13g2_buf_4 behind their root mux, one buffer at a time, until their mean arrival at the sinks
is within half a buffer of that of clk_core. The chains stand behind the muxes, so that the shift
mode sees them too. A first version put them between the ports and the muxes. Its shift mode
then left the cfg tree 1.1 ns early, and sign-off found 185 hold misses from u_axi_slave into
u_config_regs and 64 at the AXI outputs, all in the shift mode.

The builder also copied the root muxes. For clk_tx it moved the copies to the leaves, so that
scan_clk reached each of them over its own wire and the shift mode had 1.5 ns of skew. The copies
are now turned off, and every domain keeps one root mux.

The root muxes now stand beside the scan_clk pin (``flow/port_registers.tcl``), so the trees of
clk_tx and clk_rx start with the long wire from their east and west pins, which the builder
buffers. clk_tx then needs one balance buffer, and clk_rx none.

The figures below are the builder's own or the flow's report of the tree stage, slow corner,
wires estimated from the placement. The stock and the first bounded trees were built on the
netlist of record 06, the others on the present one. The last column comes from the final
layout, with extracted wires, after the balance was set again on the routed design (record 08).

.. list-table::
   :header-rows: 1

   * - Clock
     - Stock arguments (ns)
     - Skew bounded, before balance (ns)
     - Muxes beside scan_clk, before balance (ns)
     - Balanced, at the tree (ns)
     - Final layout, extracted (ns)
   * - clk_core
     - 1.641 to 2.309
     - 1.680 to 1.919
     - 1.490 to 1.683
     - 1.705 to 1.904
     - 1.540 to 1.769
   * - clk_cfg
     - 0.461 to 0.470
     - 0.472 to 0.481
     - 0.710 to 0.716
     - 1.891 to 1.898
     - 1.737 to 1.744
   * - clk_tx
     - 0.842 to 1.025
     - 0.806 to 0.945
     - 1.489 to 1.632
     - 1.619 to 1.818
     - 1.519 to 1.716
   * - clk_rx
     - 0.873 to 0.896
     - 0.710 to 0.768
     - 1.731 to 1.742
     - 1.796 to 1.829
     - 1.467 to 1.516
   * - largest skew in a domain
     - 0.669
     - 0.240
     - 0.193
     - 0.199
     - 0.229

Hold repair after the tree ran with a margin of 0.1 ns in both corners and put in 295 hold
cells. Setup was met by 0.559 ns and hold by 0.092 ns at the end of the stage.

The tree step also turns off the router's buffering against crosstalk from this stage on (see
``tools/README.rst``). The placement before it still buffers the 22 nets of that kind that its
repair finds.
