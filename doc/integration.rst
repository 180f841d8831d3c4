Integration notes
=================

Kiruna-DRS is delivered as one hardened block, ``kiruna_drs``, with its GDS, LEF, gate-level netlist, SDC for each mode, Liberty timing views at the slow, typical and fast corners, and SPEF. The figures below are what the chip must provide at the block's boundary.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period (ns)
     - Requirement
   * - clk_core
     - 8.316
     - from the chip PLL
   * - clk_cfg
     - 16.632
     - clk_core / 2, rising edges aligned with every other clk_core edge
   * - clk_tx
     - 24.948
     - clk_core / 3, rising edges aligned with every third clk_core edge
   * - clk_rx
     - 12.475
     - any phase, asynchronous to the others
   * - scan_clk
     - 40.0
     - test pad, used only with test_mode = 1

clk_core, clk_cfg and clk_tx must arrive at the block's ports with at most 0.100 ns of skew between any two of them, at every corner. The block's constraints take this skew into the uncertainty of every path between these clocks, and its own trees are balanced against each other. A larger skew costs hold margin on the synchronous crossings one for one.

Resets
------

Each reset is active low and is synchronized inside the block, both on assertion and on release, so the domain's clock must run while the reset is asserted. The minimum lengths are given in the interface description, section Resets. test_mode = 1 routes the reset pins straight to the domain resets for scan.

Fast commands and throttle
--------------------------

fcmd_accept and fcmd_bx_reset are sampled on clk_core. The first fcmd_bx_reset after the core reset aligns the block's BX timeline, and the trigger system must keep later pulses on the same phase. The throttle changes four core cycles after the edge that launches the accept that caused it. The round trip of the throttle through the uplink and the trigger system, in BX, must be written into THROTTLE_RTT before data taking. The reset value is the register's maximum.

Receive channels
----------------

After rst_rx_n is released, each front-end chip must keep rx_valid low until it sends the first word of a BX. Software reads START_FILL and RX_PHASE in RX_STATUS after each start of the receive path and sets LATENCY from them.

Physical
--------

The outline is a 1.5:1 rectangle, long edges west and east. Receive pins are on the west edge, uplink and throttle pins on the east edge where the serializer abuts, and fast commands, AXI4-Lite, clocks and test pins on the south edge. The block draws on Metal1 to Metal5 for signals and on Metal5 and TopMetal1 for its grid. Its supply pins are the vertical TopMetal1 straps. TopMetal2 is left to the chip. The block's static IR drop is held to 3% of the supply at its own pins, and the chip's grid drop adds to it.
