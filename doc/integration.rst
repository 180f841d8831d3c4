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

Hand-off
--------

``make handoff`` writes the views of the final layout into ``build/handoff`` and checks them. ``make handoff HANDOFF_SOURCE=DIR`` hands off another stored layout, given as ``6_final.odb``, ``6_final.def`` and ``6_final.gds`` in DIR. Scratch files and logs go to ``build/handoff_work``, and the router and the checks run on two threads pinned to the CPUs in ``HANDOFF_CPUS``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``kiruna_drs.gds``
     - the layout, merged with the cell and SRAM layouts
   * - ``kiruna_drs.lef``
     - the abstract, with the die as its outline, the pins as placed and every layer from Metal1 to TopMetal1 blocked over the whole outline
   * - ``kiruna_drs.v``
     - the gate-level netlist, with the antenna diodes and without the fill cells
   * - ``kiruna_drs_slow.spef``, ``kiruna_drs_typ.spef``, ``kiruna_drs_fast.spef``
     - the parasitics of each corner
   * - ``kiruna_drs_func.sdc``, ``kiruna_drs_shift.sdc``
     - the constraints of each mode, as read on the layout
   * - ``kiruna_drs_MODE_CORNER.lib``
     - the timing view of one mode at one corner, library ``kiruna_drs_MODE_CORNER``, cell ``kiruna_drs``
   * - ``kiruna_drs_hold.rpt``
     - the worst hold slack of each launch and capture clock in each mode and corner, and the share of hold buffers and delay cells in the standard-cell area
   * - ``SHA256SUMS``
     - the checksums of the files above

There are six timing views, func and shift at each corner. A func view times clk_core, clk_cfg, clk_tx and clk_rx with test_mode and scan_en held at 0. A shift view times scan_clk alone, with test_mode, scan_en and the resets held at 1.

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - SRAMs
     - Capacitance
   * - slow
     - 1.08 V, 125 C
     - 1.08 V, 125 C
     - 1.12 times nominal
   * - typ
     - 1.20 V, 25 C
     - 1.20 V, 25 C
     - nominal
   * - fast
     - 1.32 V, -40 C
     - 1.32 V, -55 C
     - 0.88 times nominal

The router extracts the final layout once with the platform's rules. The slow and fast SPEF files are that extraction with the capacitance unit scaled, which spreads the corners as sign-off does, and resistance is nominal at every corner. The views and the hold report rest on these files. The router's extraction is not sign-off's. Its capacitance agrees with sign-off's within 2%, but its resistance is about a quarter of sign-off's in total. On the layout of this hand-off, the port figures of the func views at the slow and fast corners differed by up to 0.08 ns from flat timing on sign-off's parasitics, where the clocks arrive later, so the hold requirements of the inputs can be that much optimistic.

Each view is written in a router session of its own, with one corner's Liberty and SPEF loaded, from the mode's committed constraints without their ``set_driving_cell`` lines. The views carry the constraints' 5% derate in their setup and hold checks but not in their clock-to-output arcs, so the chip must apply the same derate to the block. Each clock pin carries the block's insertion delay, which the timer adds to the arcs once the chip's clocks are propagated. The router leaves exceptions with ``-to`` out of a view. None of the block's exceptions lies on a path from or to a port, as the view check below shows.

The SDC files are written by the router from the committed constraints at the slow corner, with the clock trees built. Each port delay therefore counts from a named register clock pin near the mean arrival of its clock (``-reference_pin``), and the files need no procedures of their own. The reason for each exception is given in the committed constraints.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - abstract
     - the LEF holds one macro of class BLOCK whose size and origin are the DEF's die, every pin of the DEF has the same name, direction, use and shapes in the LEF, and the GDS has the one top cell ``kiruna_drs`` with the die's extent
   * - views
     - each view reads in OpenSTA, has the nominal voltage and temperature of its corner and a pin of the same direction for every port of the netlist, and, placed in a top level of the same ports, gives the worst setup and hold slack at every port and the arrival at every output within 0.020 ns of flat timing of the netlist on the same SPEF and constraints
   * - hold share
     - the hold report says PASS

The flat timing and the view are both read with the port delays counted from the clock ports, so that they compare like with like. ``make handoff-cases`` spoils a copy of a file with each case in ``tests/cases/handoff`` and passes when its check fails with the failure that the case names.

.. list-table::
   :header-rows: 1

   * - Case
     - Spoiled file
     - Failure
   * - ``lef_size_rounded.sed``
     - the LEF, with the height rounded to 0.1 um
     - the LEF size
   * - ``lef_pin_renamed.sed``
     - the LEF, with throttle renamed
     - a pin of the DEF missing from the LEF
   * - ``view_slow_as_fast.sed``
     - the func slow view, labelled as the fast one
     - port figures off flat timing at the fast corner
