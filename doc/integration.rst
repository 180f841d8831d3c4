Integration notes
=================

Kiruna-DRS is delivered as one hardened block, ``kiruna_drs``, a rectangle of 1,410.72 um by 2,109.24 um with its long edges west and east, and as its long-latency derivative ``kiruna_drs_long``, a rectangle of 1,552.80 um by 2,320.92 um with the same ports (section kiruna_drs_long 1.0, whose outline, pins and macros release 1.1 keeps). The chip places either as a macro, delivers its clocks, resets and supplies, and keeps TopMetal2 over it for its own grid and wires. kiruna_drs is release 2.2, a new layout of its own RTL inside release 1.2's boundary, with views built on the kit's own parasitics (sections Parasitics and Release 2.2 and kiruna_drs_long 1.1), and kiruna_drs_long is its release 1.1. The chip must take the new views and SPEF files, and it keeps 0.1 ns of margin at the ports. Figures marked as those of the release layout come from the hand-off that ``make signoff`` built in a clean clone (run records 29, 30 and 32 and section Hand-off). A figure of an earlier release names that release.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Period (ns)
     - Requirement at the block's port
   * - clk_core
     - 8.316
     - from the chip PLL
   * - clk_cfg
     - 16.632
     - clk_core / 2, each rising edge aligned with a rising edge of clk_core
   * - clk_tx
     - 24.948
     - clk_core / 3, each rising edge aligned with a rising edge of clk_core
   * - clk_rx
     - 12.475
     - any phase, asynchronous to the others
   * - scan_clk
     - 40.0
     - test pad, used only with test_mode = 1

clk_core, clk_cfg and clk_tx must arrive at the block's ports with at most 0.100 ns of skew between any two of them, at every corner. Their crossings inside the block are single-cycle paths with no synchronizer, and the block's constraints carry this allowance in the uncertainty of every path between two of these clocks. A larger skew costs hold margin on these crossings one for one.

The block's own trees add their insertion delay behind each clock port, and section Release 2.0 gives it for each domain. The timing views carry it on their clock pins, so the chip balances its tree against the views and not against the bare ports.

Resets
------

Each reset is active low and is synchronized inside the block on assertion and on release, so the domain's clock must run while its reset is asserted. The minimum length covers every pipeline and handshake that the reset must clear.

.. list-table::
   :header-rows: 1

   * - Port
     - Domain
     - Minimum length
   * - rst_core_n
     - clk_core, with the configuration registers and counters
     - 8 clk_tx cycles (199.6 ns)
   * - rst_rx_n
     - clk_rx
     - 8 clk_rx cycles (99.8 ns)
   * - rst_tx_n
     - clk_tx
     - 8 clk_tx cycles (199.6 ns)
   * - rst_cfg_n
     - clk_cfg, AXI4-Lite handshakes only
     - 8 clk_cfg cycles (133.1 ns)

The resets need no particular order, and each may be asserted and released alone or with the others. The effect of each alone is given in the interface description, section Resets. The testbench drives all four together and each alone in mid-traffic. After rst_core_n, the first fcmd_bx_reset aligns the block's BX timeline, and the receive path starts only after that. With test_mode = 1 each reset pin drives its domain reset directly, for scan.

Fast commands and throttle
--------------------------

fcmd_accept and fcmd_bx_reset are sampled on clk_core. The trigger system must keep later fcmd_bx_reset pulses on the phase of the first. The throttle changes four core cycles after the edge that launches the accept that caused it. The round trip of the throttle through the uplink and the trigger system, in BX, must be written into THROTTLE_RTT before data taking, and the register resets to its maximum.

Receive channels
----------------

After rst_rx_n is released, each front-end chip must keep rx_valid low until it sends the first word of a BX. Software reads START_FILL and RX_PHASE in RX_STATUS after each start of the receive path and sets LATENCY from them.

Pins
----

Every signal pin is a rectangle 0.20 um wide along the die edge and 0.72 um deep, at the position that the LEF gives. The spans below are those of the pin centres in the release layout, measured along the edge from the die's lower left corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - rx_data, rx_valid, clk_rx, rst_rx_n
     - west
     - Metal3
     - y = 1,253.70 to 1,345.26
   * - up_data, throttle, clk_tx, rst_tx_n
     - east
     - Metal3
     - y = 930.30 to 1,201.62
   * - s_axi_*, clk_cfg, rst_cfg_n
     - south
     - Metal2
     - x = 249.12 to 351.84
   * - fcmd_accept, fcmd_bx_reset, clk_core, rst_core_n
     - south
     - Metal2
     - x = 476.64 to 479.52
   * - scan_in, scan_out, scan_en, scan_clk, test_mode
     - south
     - Metal2
     - x = 481.44 to 639.84

Signals are routed inside the block on Metal1 to Metal5. The LEF blocks every layer from Metal1 to TopMetal1 over the whole outline, so the chip reaches the pins only from outside the outline.

Power
-----

The supply pins are vertical TopMetal1 straps over the full height of the block, from y = 3.56 um to 2,105.68 um. Each strap is 2.2 um wide, and the straps of each net repeat every 75.6 um. There are 19 VSS straps, the first starting at x = 17.3 um, and 18 VDD straps, the first starting at x = 55.1 um, so each VDD strap lies 37.8 um east of a VSS strap. The macro grid of the east column adds six shorter VDD pieces of the same width, beside the east ends of the derandomizer macros (starting at x = 1,366.08 um) and of the frame-buffer macros (starting at x = 1,363.80 um). The chip must join every strap and piece from its TopMetal2 grid, because the block's drop below is measured with every VDD and VSS pin shape held at the supply.

.. list-table::
   :header-rows: 1

   * - Static IR drop per rail
     - Share of the supply
   * - specification's budget for block and chip together
     - 3%
   * - the block's own drop, worst rail, from its straps to its cells (release 1.2's signed-off layout, 29.1 mW)
     - 0.062% (0.75 mV)
   * - left for the chip, from its supply to the block's straps
     - 2.938% (35.3 mV at 1.20 V)

The block draws nothing on TopMetal2, which the project's TopMetal2 script checks on the final GDS. TopMetal2 over the whole block is the chip's, and the kit's spacing rules for wide TopMetal2 lines are the chip's to meet there.

Hand-off
--------

``make handoff`` writes the views of release 2.2's final layout, the one with its spare cells, into ``build/handoff``, checks them and compares the checksum of every file with the release's committed list, ``release/2.2/handoff.sha256``. Release 2.1's hand-off is built into ``build/handoff-2.1`` by ``make signoff-2.1`` and held to ``release/2.1/handoff.sha256``. ``make handoff-2.0.2`` writes release 2.0.2's views into ``build/handoff-2.0.2`` and holds them to ``release/2.0.2/handoff.sha256``. The figures quoted in this section are those of release 2.0.2's hand-off, and release 2.1's views moved from them as section Release 2.1 lists. On release 2.1's files the SPEF check found each of the 5,928 port figures equal to sign-off's (widest difference 0.000 ns, run record 29), and on release 2.2's as well (run record 32). It ends with the line ``PASS hand-off: 15 files in build/handoff`` after one PASS line for the abstract, the GDS, each view, the hold share and the checksums. ``make signoff`` builds the hand-off with its checks, its spoiled files and the SPEF check (section Parasitics), so one clean-clone run gives every figure below. ``make handoff-2.0``, ``make handoff-1.2``, ``make handoff-1.1`` and ``make handoff-1.0`` write the views of the earlier releases as they were released, on the router's own extraction and with the dates of the run in the GDS, into ``build/handoff-2.0``, ``build/handoff-1.2``, ``build/handoff-1.1`` and ``build/handoff-1.0``. Release 2.0.1 delivered release 2.0's views. ``make handoff HANDOFF_SOURCE=DIR`` hands off another stored layout, given as ``6_final.odb``, ``6_final.def`` and ``6_final.gds`` in DIR. Scratch files and logs go to ``build/handoff_work`` (``build/handoff_work-2.0`` and so on for the earlier releases), and the router and the checks run on two threads pinned to the CPUs in ``HANDOFF_CPUS``. The hand-off run of the release layout, whose figures are quoted below, is the one in ``make signoff`` in the clean clone of run 28e (run record 28). Release 2.0's hand-off run was 26c, in the clean clone of commit 35b2cb2 (run record 26), and ``make handoff-2.0`` rebuilds its fifteen files byte for byte (run 28c). Release 1.2's hand-off run was that of the clean clone of commit 132093b, with ``make handoff-1.1`` (run record 22). Release 1.2's hold report gives the same worst slacks as release 1.1's. Release 1.0's views, rebuilt by ``make handoff-1.0`` for release 1.1, were identical to the files of its own release run (run record 20). ``build/handoff/SHA256SUMS`` lists the delivered files with their checksums.

Two builds of the same commit give every hand-off file byte for byte. The SPEF files carry an empty date, and the GDS is the flow's final GDS written again by KLayout without the dates of the run, with the same library name, cells, layers and shapes. The GDS check compares the two cell by cell and shape by shape. The flow's own final GDS keeps the dates of its run.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``kiruna_drs.gds``
     - the layout, merged with the cell and SRAM layouts, without the dates of the run
   * - ``kiruna_drs.lef``
     - the abstract, with the die as its outline, the pins as placed and every layer from Metal1 to TopMetal1 blocked over the whole outline
   * - ``kiruna_drs.v``
     - the gate-level netlist, with the antenna diodes and without the fill cells
   * - ``kiruna_drs_slow.spef``, ``kiruna_drs_typ.spef``, ``kiruna_drs_fast.spef``
     - the parasitics of each corner, the kit's extraction (below)
   * - ``kiruna_drs_func.sdc``, ``kiruna_drs_shift.sdc``
     - the constraints of each mode, as read on the layout
   * - ``kiruna_drs_MODE_CORNER.lib``
     - the timing view of one mode at one corner, library ``kiruna_drs_MODE_CORNER``, cell ``kiruna_drs``
   * - ``kiruna_drs_hold.rpt``
     - the hold report by domain pair, with the share of hold buffers and delay cells in the standard-cell area
   * - ``SHA256SUMS``
     - the checksums of the files above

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

Parasitics
~~~~~~~~~~

The kit has one nominal extraction. The hand-off extracts the final DEF in OpenROAD with the kit's OpenRCX rules, and with the resistance of every layer and via that the kit's technology LEF gives, both read from the kit where it is installed. The slow and fast SPEF files are that extraction with the capacitance unit scaled by 1.12 and 0.88, and resistance is nominal at every corner. Sign-off extracts and spreads its corners the same way, and on release 2.0's layout the three files equal sign-off's byte for byte but for the date line (run 28c).

The views of releases 1.0 to 2.0 rest on the router's extraction of its own database, in which the flow's RC settings leave every via between Metal1 and TopMetal2 at a tenth of the kit's resistance (2 ohm against 20 ohm on Via1 to Via4). Their wires had 0.24 times the kit's resistance in total and their clock nets 0.23 times, so the clock reached the registers up to 0.12 ns earlier than on the kit's parasitics (run record 28).

``make handoff-spef-check`` times the hand-off netlist flat on both sets of parasitics, in func and shift at every corner, each in a session of its own, and compares every port figure: the setup and hold requirement of each input and the earliest and latest arrival of each output, counted from the clock's edge at its port, so that the reference pins of the constraints do not move them. On release 2.0.2's files each of the 5,928 figures equals sign-off's, and the widest difference is 0.000 ns. On release 2.0's files it was 0.113 ns (the hold of scan_in[6] in func at typical), with 3,270 figures more than 0.020 ns apart. The check fails when a figure differs by 0.020 ns or more, when a figure is missing on either side, or when a net with loads has no parasitics.

The chip keeps 0.1 ns of margin on the hold of the block's inputs and on the arrival of its outputs, as it did up to release 1.2.

``make handoff-spef-check-cases`` spoils a copy with each case below and passes when the check fails with the failure that the case names.

.. list-table::
   :header-rows: 1

   * - Case
     - Spoiled file
     - Failure
   * - ``spef_throttle_heavier.awk``
     - the slow SPEF, with 56 fF more on the net of throttle
     - figures at or over the margin, the widest at throttle
   * - ``spef_port_net_dropped.awk``
     - the slow SPEF, without the net of rx_data[0]
     - a net with loads without parasitics
   * - ``spef_figure_dropped.sed``
     - the hand-off figures of func at slow, without the setup of rx_data[0] at the rising edge
     - a figure missing on one side

Timing views
~~~~~~~~~~~~

There are six timing views, func and shift at each corner. A func view times clk_core, clk_cfg, clk_tx and clk_rx with test_mode and scan_en held at 0. A shift view times scan_clk alone, with test_mode, scan_en and the resets held at 1.

Each view is written in a router session of its own, with one corner's Liberty and SPEF, from the mode's committed constraints without their ``set_driving_cell`` lines, because a timing model counts a port's driver into every arc. The session lists the libraries that it holds and stops if any is not of its corner. In the hand-off run of the release layout every view session held exactly the four files of its corner (the cells and the three SRAMs). The views carry the constraints' 5% derate in their setup and hold checks but not in their clock-to-output arcs, so the chip must apply the same derate to the block. The router leaves exceptions with ``-through`` or ``-to`` out of a view, and none of the block's exceptions lies on a path from or to a port, as the views check shows.

The SDC files are written by the router from the committed constraints at the slow corner, with the clock trees built. Each port delay therefore counts from a named register clock pin near the mean arrival of its clock (``-reference_pin``), and the files need no procedures of their own. The reason for each exception is given in the committed constraints.

Hold report
~~~~~~~~~~~

The report gives, for each mode, the worst hold slack at each corner and its endpoint for every pair of launch and capture domains that has a hold check, and the reason for each pair that has none. In func each clock is a domain, and a port counts with the clock of its delay. In shift every register runs on scan_clk through the tree of its functional clock and counts in that clock's domain, and the ports form a domain of their own. An endpoint is marked when it is an SRAM pin, a scan input, a lockup latch, the first stage of a synchronizer or an output port.

A spare flip-flop that no fix has used hangs on no tree (section Spare cells), so it has no hold check and is left out of the domains. Unused spare and tie cells are also left out of the hold share, which is the share of the design's own cells.

A pair without a hold check has either no path in that mode or an asynchronous crossing. The only asynchronous crossings are those of clk_rx, which the constraints bound to one core period for setup and leave without a hold check. Their endpoints are the first stages of synchronizers, scan inputs behind lockup latches, and the latency-buffer row registers, which take receive FIFO words only at entries that the synchronized Gray write pointer shows as written.

The rows are timed by OpenSTA on the hand-off's SPEF files, as sign-off times them. In the hand-off run of the release layout the worst hold slack was 0.114 ns in func (fast, clk_cfg to clk_cfg, at the AXI4-Lite slave's register request_address[10]) and 0.067 ns in shift (fast, clk_rx to clk_core, at the latency buffer's register row[179]), which are sign-off's own worst hold slacks, and the hold cells took 2.98% of the standard-cell area. Release 2.0's report gave 0.119 ns and 0.076 ns on the router's extraction.

Checks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Check
     - Passes when
   * - abstract
     - the LEF holds one macro of class BLOCK whose size and origin are the DEF's die, every pin of the DEF has the same name, direction, use and shapes in the LEF, and the GDS has the one top cell ``kiruna_drs`` with the die's extent
   * - views
     - each view reads in OpenSTA, has the nominal voltage and temperature of its corner and a pin of the same direction for every port of the netlist, and, placed in a top level of the same ports, gives for each rising and falling edge the worst setup and hold slack at every port and the late and early arrival at every output within the check's tolerance of flat timing of the netlist on the same SPEF and constraints
   * - sessions
     - each router session that writes a view or an SDC holds exactly the Liberty files of its corner
   * - hold report
     - every mode and corner has its rows, timed on its own SPEF, and the hold share is under the specification's limit
   * - GDS
     - the hand-off GDS has the database unit, top cell and number of cells of the flow's final GDS, and each cell the same shapes, texts and instances on the same layers
   * - checksums
     - the SHA-256 of every delivered file equals the release's committed list

The views check states its tolerance and the reason for it, and prints both the tolerance (0.020 ns) and the widest gap that it found. In the hand-off run of the release layout the widest gap was 0.0074 ns (hold of s_axi_wdata[2] in shift at slow). The flat timing and the view are both read with the port delays counted from the clock ports, so that they compare like with like.

``make handoff-cases`` spoils a copy of a file with each case in ``tests/cases/handoff`` and passes when its check fails with the failure that the case names.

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
   * - ``view_hold_shifted.awk``
     - the func fast view, with the hold arc of fcmd_accept moved by 1.5 times the tolerance
     - the hold of fcmd_accept off flat timing
   * - ``view_sdc_reads_slow.sed``
     - the func constraints of the views, with a line that reads the slow cell library
     - a session holding a library of another corner
   * - ``hold_rows_estimated.sed``
     - the hold rows, with func fast marked as timed on estimated parasitics
     - rows not timed on the corner's SPEF
   * - ``gds_box_moved.py``
     - the hand-off GDS, with the first shape of the top cell moved by 10 nm
     - geometry that differs from the final GDS
   * - ``digests_gds_changed.sed``
     - the committed list of checksums, with the last digit of the GDS's changed
     - checksums that differ from the list

Release 1.1
-----------

Release 1.1 changes only the link rule of the scheduler, inside the block (specification, Link scheduler and uplinks). It is an ECO on the layout of release 1.0, and the outline, the pins and their order, the LEF, the supply straps and the clock ports are those of release 1.0. The frozen check of its sign-off run found no cell of release 1.0 moved or resized, and no change of the clock trees but the scheduler's own sinks and three of their leaf buffers. The chip needs no change.

``make handoff-compare-1.1`` compares the views of release 1.1, rebuilt by ``make handoff-1.1``, with those of release 1.0, rebuilt by ``make handoff-1.0``, at every table entry of every port, and fails where a figure moved by more than the 0.1 ns of margin that the chip keeps at the ports. It lists every figure that moved by more than 0.020 ns, the tolerance of the views against flat timing. In the hand-off run of the signed-off layout:

.. list-table::
   :header-rows: 1

   * - Port or pin
     - Figure
     - Moved by (ns)
   * - up_data[4]
     - clock to output, func and shift, slow
     - 0.025
   * - throttle
     - clock to output (fall), func and shift, slow
     - 0.023
   * - clk_core, scan_clk
     - minimum pulse width (fall), slow
     - 0.021
   * - up_data[6]
     - clock to output (rise), shift, slow
     - 0.020

Every other figure of every view moved by less than 0.020 ns, and every pin's capacitance by less than 1% or 0.5 fF (the widest, 0.6 fF at scan_in[3]). The router reworked wires beside the new logic, clock nets of clk_tx among them, which the uplink outputs feel. The ECO moved no port figure by as much as the 0.1 ns of margin that the chip keeps at the ports.

Release 1.2
-----------

Release 1.2 adds spare cells to the base layers of the final layout of release 1.1 and changes nothing else, so that a later fix can be made in the metal layers alone. Every cell of release 1.1 keeps its place, and the outline, the pins and their order, the LEF, the supply straps and the clock ports are those of release 1.1. Every spare input is tied low and every spare output is open, so the function is that of release 1.1. The chip needs no change.

``make handoff-compare-1.2`` compares the views of release 1.2, rebuilt by ``make handoff-1.2``, with those of release 1.1, rebuilt by ``make handoff-1.1``, at every table entry of every port. It holds them to the bars of release 1.1 against release 1.0 (section Release 1.1) and runs the same two spoiled views. The timing views carry no leakage, and the comparison says so for each view. The spares add leakage, which is therefore reported apart and has no bar: for each corner, the leakage of each release's hand-off netlist, summed from the ``cell_leakage_power`` of every cell in that corner's Liberty files, and the part of it in the spare and tie cells.

In the hand-off run of the release layout no figure of any view moved by as much as 0.020 ns, so none is listed. The widest move was 0.009 ns (the fall constraint of s_axi_araddr[6], func and shift at slow), and the widest change of a pin's capacitance 0.1 fF (clk_rx and scan_in[0]). The router reworked 278 nets of release 1.1 beside the spares and their tie wires, and none of the 260 nets of the ports.

.. list-table::
   :header-rows: 1

   * - Corner
     - Leakage of release 1.1 (uW)
     - Leakage of release 1.2 (uW)
     - Of it in spare and tie cells (uW)
   * - slow
     - 49.541
     - 50.938
     - 1.397 (+2.82%)
   * - typ
     - 10.235
     - 10.569
     - 0.334 (+3.26%)
   * - fast
     - 23.084
     - 23.872
     - 0.788 (+3.41%)

Spare cells
~~~~~~~~~~~

The spares stand in clusters. A cluster holds the cells that small fixes of this design need, chosen from the cell use of the synthesized netlist and of the ECO of release 1.1.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each cluster
     - Use
   * - sg13g2_sdfrbpq_1
     - 2
     - a register with reset and scan, like every register of the design
   * - sg13g2_a22oi_1, sg13g2_nand2_1, sg13g2_o21ai_1, sg13g2_inv_1
     - 2 each
     - logic
   * - sg13g2_nor2_1, sg13g2_a21oi_1, sg13g2_xnor2_1
     - 1 each
     - logic
   * - sg13g2_buf_4
     - 2
     - a long wire, or a new clock leaf
   * - sg13g2_dlygate4sd3_1
     - 1, only where the cluster's centre lies within 150 um of a macro channel
     - hold on an SRAM input
   * - sg13g2_tielo
     - 5
     - ties of the cluster's inputs, at most eight on each

A cluster thus holds 15 spare cells of 252 um2, or 16 of 269 um2 with the delay cell, and five tie cells for its 39 or 40 inputs, since the cell library limits a net to a fanout of 8.

The layout holds 86 clusters, 57 of them with a delay cell, so 1,347 spare cells (172 each of sdfrbpq_1, a22oi_1, nand2_1, o21ai_1, inv_1 and buf_4, 86 each of nor2_1, a21oi_1 and xnor2_1, and 57 dlygate4sd3_1) and 430 tie cells. Together they take 25,741 um2, 3.74% of the 688,527 um2 of standard cells (3.88% of release 1.1's 662,786 um2), as the spare script measured them on the final DEF (run record 21).

Every logic cell (a standard cell with an input) and every register of the design has a cluster within 150 um, measured as the Manhattan distance from the cell's centre to the cluster's centre, which is the centre of the box around its cells. Every cell of a cluster lies within 20 um of that centre in x and in y, and within 30 um along the rows where the free sites near its point are too few (the crowded derandomizer channels and the receive FIFOs at the west edge). No spare stands in a macro keep-out, in the cell-free corridors beside the two macro columns, in the partly filled strip east of the latency buffers, in the east mouths of the derandomizer and frame-buffer channels, or within 5 um of a wire of a port's net, so the ports' own nets keep their wires and capacitance.

On the final layout the farthest logic cell lies 146.1 um from a cluster centre and the farthest register 143.3 um. 80 clusters reach at most 17.8 um from their centres, and six reach 20.6 to 26.9 um along the rows, four in the second and third derandomizer channels (c79, c80, c81 and c84) and two beside the receive FIFOs (c82 and c83).

Every spare and tie cell is named ``spare_c<NN>_<cell>_<k>``, where NN is the cluster's number, ``<cell>`` the cell's name without ``sg13g2_``, and k counts the cells of that type in the cluster (``spare_c07_sdfrbpq_1_0``, ``spare_c07_tielo_2``). The tie nets are named ``spare_c<NN>_low_<k>``. No other cell or net of the design starts with ``spare_``.

Each spare input is on a tie net of its own cluster, driven by the L_LO output of one of its sg13g2_tielo cells. A spare flip-flop has D, SCD, SCE, RESET_B and CLK tied low, so it is held in reset at 0, hangs on no clock tree and belongs to no scan chain. The spare and tie cells and the tie nets are dont_touch in the final database, so that no repair of the flow resizes, moves or removes them. The DEF does not carry this mark.

``doc/spares.csv`` lists every spare and tie cell with its cluster, its cell, the lower left corner of its placed box (``x_um``, ``y_um``, as the DEF places it), its orientation, and the centre of its cluster. It is a generated file, written by ``make spare-places`` (scripts/spare_places.py) from the final DEF of release 1.2, and its first line says so.

.. image:: layout_spares.png
   :width: 600

The picture shows the cells of each cluster and its number over the macros and the standard cells, with the 150 um that the cluster covers drawn as a diamond. It is a generated file, written by ``make picture-spares`` (scripts/picture_spares.py) from the same DEF.

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix after the base layers are committed changes only wires and vias. Every cell stays where it is, fill cells included, and the fix connects spare cells in place of new ones.

.. list-table::
   :header-rows: 1

   * - Layers
     - In a metal-only fix
   * - Metal1 to Metal5, Via1 to Via4
     - may change, on the nets that the fix touches (Metal1 only for pin access, as in the flow)
   * - Activ, GatPoly, Cont, the implant and well layers, and every other layer below Metal1
     - never change
   * - TopVia1, TopMetal1
     - never change, since they hold the block's power grid and supply pins
   * - TopVia2, TopMetal2
     - never drawn, since they belong to the chip

The router keeps to the flow's routing layers, Metal2 to Metal5, so it draws nothing on TopMetal1, and it leaves the supply straps, which are special wires, as they are.

A fix is a script of its own in ``eco/``, run by make as a stage on a copy of the final database of release 1.2, as the ECO of release 1.1 was run on that of release 1.0. An RTL change is a patch in ``eco/`` that make applies to a copy of the sources, and its synthesis gives the netlist that the fix is compared with. The script takes these steps:

#. It reads the database and the constraints, and starts an incremental global route (``global_route -start_incremental``).
#. For each spare that the fix uses, it clears dont_touch on the cell and on its tie net, disconnects each input that the fix needs from the tie net, and connects it to its net of the fix. It then connects the output to the net that the spare drives. Inputs that the fix leaves alone stay tied.
#. It destroys the wires of every net whose connections changed (``odb::dbWire_destroy``), tie nets that lost a load included.
#. It ends the incremental global route (``global_route -end_incremental``) and routes in detail (``detailed_route``).
#. It writes the result as the fill stage's database and constraints (``6_1_fill.odb``, ``6_1_fill.sdc``) of a new flow variant, so that the flow's own steps write the final report, the netlist, the parasitics and the GDS.

No step places, legalizes, resizes or removes a cell, and the fill stays in place because the frozen check counts fill cells among the base layers. A tie cell whose loads all moved to the fix stays in place with its output open.

A spare flip-flop that a fix uses needs a clock and a reset of the domain whose logic it joins.

- Its CLK goes to a clock leaf net of that domain, a net of the tree that drives register clock pins, with fewer than 8 sinks. The trees were built to the fanout limit of 8, and most leaves are full. Where no leaf with room is near, a spare buf_4 of the cluster starts a new leaf: its input joins a leaf net with room and its output drives the flip-flop's CLK. The buffer makes that flip-flop's clock later than its neighbours', so the skew of its domain must stay within 0.5 ns and its paths are timed again at sign-off. In shift mode the flip-flop takes scan_clk through the same leaf, since scan_clk reaches each domain's tree through its root multiplexer.
- Its RESET_B goes to the reset net of the nearest register of the same domain. That net must also have room under the fanout limit, or a spare buf_4 drives the flip-flop's reset as it would its clock.
- It joins the scan chain of the nearest flip-flop of its domain, right after it: SCD takes that flip-flop's Q, SCE goes to the scan_en net of that flip-flop, and the Q of the spare drives the SCD that the neighbour drove before. The fix renames it out of the spare prefix (the cell and its place stay), so that the floorplan and scan check counts it as a flip-flop of the design, which must be in a chain, and fails on a spare that is chained under its spare name. Its chain is then one flip-flop longer, and a fix that uses spares in one chain only may have to move a chain end as release 1.1 did to keep the chains within one flip-flop of each other.

The spare script reports, for each cluster and clock domain, the distance to the nearest leaf net with fewer than 8 sinks. 184 of the 693 clk_core leaves have room. For clk_core the median over the clusters is 50 um and the largest 477 um, and 21 clusters have no such leaf within 100 um, so a fix there starts a new leaf with a buf_4. clk_rx, clk_tx and clk_cfg have few leaves (130, 15 and 14), and a cluster far from their registers reaches them only over a long wire (up to 1,142, 1,702 and 2,200 um), which a fix in those domains must time.

For a hold fix on an SRAM input, the delay cell of a cluster beside the macro channels goes in series with the input's net, and it needs no clock.

A fix is signed off under its own configuration, named for its release, which includes the specification's limits unchanged. Its ``[frozen]`` table starts from the final DEF of release 1.2 and keeps ``base_layers``, ``ports``, ``pins``, ``pin_order`` and ``outline``. Its exceptions name exactly the spare cells that the fix connects, each by its instance name and with the fix as the reason, so that a change to any other cell fails. ``equiv`` compares the final netlist with the netlist synthesized from the changed RTL, and ``rtl`` with the changed RTL. Every other check runs as it does for a release, and so do the project's own sign-off scripts, the hand-off and the comparison of the views with those of release 1.2.

Release 2.0
-----------

Release 2.0 has the function of release 1.1, cycle for cycle at every port, and clock gates that clock most of its registers only when they load, to lower its power (specification, Test and clock gating). It is a new implementation of release 1.1's RTL with clock gates added, so synthesis, placement, clock trees and routing are new, and spare cells are added to its base layers by the stage and rules of release 1.2 (section Spare cells). The outline, the pins and their order, the supply straps and the places of the macros are those of release 1.2. Its LEF is release 1.2's but for the antenna figures of the pins (``ANTENNAPARTIALMETALAREA`` and ``ANTENNAPARTIALMETALSIDEAREA``), which follow the new wires and differ at 256 of the 260 signal pins. The chip needs no change at the boundary, but every timing figure of the block comes from a new layout, and the chip must take the new views.

Changes at the ports
~~~~~~~~~~~~~~~~~~~~

``make handoff-compare-2.0`` compares the views of release 2.0, rebuilt by ``make handoff-2.0``, with those of release 1.2, rebuilt by ``make handoff-1.2``, at every table entry of every port, in both modes at every corner. A figure that moved by more than 0.1 ns, the margin that the chip keeps at the ports, and a pin capacitance that moved by more than 1% or 0.5 fF, are not failures here but changes that the chip must time again, and each is written into a table. The comparison fails on a port or an arc that only one release has, and on any text of a view that it cannot read. When it passes, it gathers its tables into ``doc/views_2_0.csv``, a generated file that says so in its first line.

Each row of ``doc/views_2_0.csv`` is one figure of one port in one mode at one corner. ``arc`` is the timing type with the clock pin that it is related to, marked ``early`` for the early-time groups that the views carry beside the late ones, and ``table`` is the Liberty table. ``old`` is release 1.2's value and ``new`` release 2.0's, both at the table point where they differ most, which ``index_1`` and ``index_2`` give in the units of the view's template (transitions in ns, loads in pF). ``moved`` is the new value less the old, so a positive move is a longer setup or hold requirement at an input, or a later output or clock arrival. Pin capacitances have rows of their own in pF.

In the hand-off run of the release layout 5,761 figures moved by more than the bars, 1,348 of them pin capacitances, and every one of the 260 signal ports has at least one. The table below sums them up by interface, over both modes and every corner, from ``doc/views_2_0.csv``. A port counts once for each kind of figure that moved at it. The largest moves against the chip are at up_data[3], whose clock-to-output is up to 0.80 ns later in func and 0.91 ns later in shift, and at rx_data[24], whose setup requirement is up to 0.48 ns longer in func, both at slow.

.. list-table::
   :header-rows: 1

   * - Ports
     - Figure
     - Ports moved
     - Moves
   * - rx_data, rx_valid, rst_rx_n
     - setup
     - 108 of 109
     - -0.700 to +0.478
   * -
     - hold
     - 107 of 109
     - -0.402 to +0.686
   * -
     - capacitance
     - 103 of 109
     - -25.5 fF to +49.5 fF
   * - up_data, rst_tx_n
     - setup
     - 1 of 1
     - -0.128 to -0.110
   * -
     - hold
     - 1 of 1
     - +0.131 to +0.147
   * -
     - clock to output
     - 16 of 16
     - -0.238 to +0.915
   * -
     - capacitance
     - 13 of 17
     - -9.4 fF to +4.1 fF
   * - throttle
     - clock to output
     - 1 of 1
     - -0.373 to -0.113
   * - fcmd_accept, fcmd_bx_reset, rst_core_n
     - setup
     - 3 of 3
     - -0.499 to -0.117
   * -
     - hold
     - 3 of 3
     - +0.101 to +0.495
   * -
     - capacitance
     - 3 of 3
     - -2.3 fF to +0.8 fF
   * - s_axi_*, rst_cfg_n
     - setup
     - 65 of 66
     - -0.406 to -0.101
   * -
     - hold
     - 66 of 66
     - +0.101 to +0.458
   * -
     - clock to output
     - 41 of 41
     - +0.100 to +0.389
   * -
     - capacitance
     - 88 of 107
     - -10.3 fF to +10.6 fF
   * - scan_in, scan_out, scan_en, test_mode
     - setup
     - 7 of 10
     - -0.437 to +0.130
   * -
     - hold
     - 6 of 10
     - +0.101 to +0.448
   * -
     - clock to output
     - 8 of 8
     - +0.100 to +0.463
   * -
     - capacitance
     - 17 of 18
     - -46.7 fF to +49.5 fF
   * - clk_core, clk_cfg, clk_tx, clk_rx, scan_clk
     - clock latency
     - 5 of 5
     - +0.104 to +0.307
   * -
     - pulse width and period
     - 2 of 5
     - -0.179 to +0.200
   * -
     - capacitance
     - 5 of 5
     - -6.7 fF to +2.7 fF

Clock latency
~~~~~~~~~~~~~

The views give the latency of each tree as the earliest and the latest arrival of a rising edge at the registers behind the clock pin (``min_clock_tree_path`` and ``max_clock_tree_path``), read here at an input transition of 0 ns. The latest arrival grew by up to 0.31 ns (clk_core at slow). The figures are those of the func views for the four functional clocks and of the shift views for scan_clk, in the hand-off runs of release 2.0 (26c) and of release 1.2 (run record 22).

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Release 1.2 (ns)
     - Release 2.0 (ns)
   * - clk_core
     - slow
     - 1.558 to 1.822
     - 1.767 to 2.129
   * -
     - typ
     - 0.967 to 1.134
     - 1.102 to 1.313
   * -
     - fast
     - 0.634 to 0.754
     - 0.720 to 0.860
   * - clk_cfg
     - slow
     - 1.697 to 1.703
     - 1.986 to 1.991
   * -
     - typ
     - 1.053 to 1.056
     - 1.234 to 1.237
   * -
     - fast
     - 0.710 to 0.712
     - 0.836 to 0.837
   * - clk_tx
     - slow
     - 1.614 to 1.760
     - 1.759 to 1.910
   * -
     - typ
     - 1.013 to 1.104
     - 1.097 to 1.200
   * -
     - fast
     - 0.677 to 0.738
     - 0.729 to 0.803
   * - clk_rx
     - slow
     - 1.635 to 1.666
     - 1.775 to 1.864
   * -
     - typ
     - 1.031 to 1.055
     - 1.112 to 1.179
   * -
     - fast
     - 0.697 to 0.716
     - 0.738 to 0.790
   * - scan_clk
     - slow
     - 1.709 to 1.973
     - 1.912 to 2.274
   * -
     - typ
     - 1.060 to 1.227
     - 1.192 to 1.403
   * -
     - fast
     - 0.689 to 0.808
     - 0.772 to 0.912

Leakage
~~~~~~~

The views carry no leakage, so ``make handoff-compare-2.0`` sums it for each corner from each release's hand-off netlist with the ``cell_leakage_power`` of every cell in that corner's Liberty files. It is reported and held to no bar. Both releases hold spare and tie cells, 1,755 in release 2.0 and 1,777 in release 1.2.

.. list-table::
   :header-rows: 1

   * - Corner
     - Release 1.2 (uW)
     - Of it in spare and tie cells (uW)
     - Release 2.0 (uW)
     - Of it in spare and tie cells (uW)
   * - slow
     - 50.938
     - 1.397
     - 50.519
     - 1.378
   * - typ
     - 10.569
     - 0.334
     - 10.463
     - 0.329
   * - fast
     - 23.872
     - 0.788
     - 23.598
     - 0.777

What the chip times again
~~~~~~~~~~~~~~~~~~~~~~~~~

The chip must time again, with the views of release 2.0:

- every path to and from the block's ports, in both modes at every corner, since every port has a figure that moved,
- the balance of its clock tree against the new latency of each domain, and the alignment of clk_core, clk_cfg and clk_tx at the block's ports (section Clocks),
- the drive of each of its nets into the block's inputs, against the new pin capacitances,
- its antenna check on the wires that reach the block's pins, with the new antenna figures of the LEF.

With release 2.0's views, which rest on the router's extraction, the chip kept 0.15 ns of margin on the hold of the inputs and the arrival of the outputs, because 0.1 ns did not cover three inputs. Release 2.0.2's views rest on the kit's extraction and need only the 0.1 ns of the earlier releases (section Parasitics).

Spoiled views
~~~~~~~~~~~~~

``make handoff-compare-2.0`` first spoils a copy of release 2.0's func slow view with each case below and compares it with release 1.2's view, and passes only when the comparison fails with the failure that the case names. The two spoiled views of the earlier comparisons (section Release 1.2) are held to release 2.0's own func slow view instead, since only the bars catch them.

.. list-table::
   :header-rows: 1

   * - Case
     - Spoiled file
     - Failure
   * - ``views_arc_removed.awk``
     - the func slow view, without the setup arc of fcmd_accept
     - arcs lost at fcmd_accept
   * - ``views_colon_lost.sed``
     - the func slow view, with the colon of the capacitance line of throttle removed
     - text that the comparison cannot read

Release 2.0.2
-------------

Release 2.0.2 keeps release 2.0's layout, netlists, LEF and GDS geometry, and rebuilds the SPEF files, the timing views, the SDC files and the hold report on the kit's own extraction of that layout (section Parasitics). The chip needs no change at the boundary, but it must time the block again with the new views, because the kit's via resistances slow the clock trees and so move every figure that counts from a clock.

``make views-table-2.0.2`` compares release 2.0.2's views with release 2.0's, rebuilt by ``make handoff-2.0``, at every table entry of every port, in both modes at every corner. It lists each figure that moved by 0.020 ns or more, the tolerance of the views against flat timing, and each pin capacitance that moved by more than 1% or 0.5 fF, in ``doc/views_2_0_2.csv``, a generated file with the columns of ``doc/views_2_0.csv``. In the hand-off run of the release layout 3,544 figures of 165 of the 260 ports are listed. The table below sums them up by interface over both modes and every corner, with the largest moves. A positive move is a longer requirement at an input, or a later output or clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports and figures
     - Listed
     - Largest moves (ns)
     - Where
   * - clock ports, insertion delay (``max_clock_tree_path``)
     - 48
     - +0.122
     - clk_core, func at typical
   * - clock ports, minimum period and pulse width
     - 31
     - +0.135, -0.045
     - scan_clk, shift at fast, and clk_rx, func at slow
   * - rx_data and rx_valid, hold and setup
     - 2,592
     - +0.088, -0.080
     - rx_data[91], func at typical
   * - fcmd_accept, fcmd_bx_reset and the resets, hold and setup
     - 84
     - +0.103, -0.094
     - rst_core_n, func at typical
   * - scan_in, hold and setup
     - 185
     - +0.113, -0.101
     - scan_in[6], func at typical
   * - AXI4-Lite inputs, hold and setup
     - 18
     - +0.022, -0.030
     - s_axi_wdata[17] and s_axi_awvalid, func at slow
   * - up_data and throttle, clock to output
     - 408
     - +0.088
     - throttle, func at typical
   * - AXI4-Lite outputs and scan_out, clock to output
     - 66
     - +0.034
     - scan_out[1], shift at fast
   * - pin capacitances
     - 112
     - +6.1 fF, -5.8 fF
     - test_mode and clk_rx

Most moves follow the later clock. The trees are up to 0.12 ns longer on the kit's parasitics, so an input's hold requirement grows and its setup requirement shrinks by nearly as much, and the outputs arrive later. A few scan inputs in shift move the other way, by up to 0.049 ns (scan_in[7] at slow), where the clock of their register gained less than their data path. The chip must therefore time again:

- the hold of every input and the arrival of every output, in both modes at every corner, with 0.1 ns of margin,
- the balance of its clock tree against the new insertion delay of each domain,
- the drive of its nets into the block's inputs, against the new pin capacitances.

Release 2.1
-----------

Release 2.1 keeps release 1.2's outline, pins, pin order, supply straps and macro places, and release 2.0's function and netlist, so the chip places it where release 2.0 stood. Placement, clock trees and routing are new, and the clock trees are about 0.4 ns shorter than release 2.0's, so every figure that counts from a clock moved. The chip must time the block again with release 2.1's views, with 0.1 ns of margin at the ports. The hand-off is built on the kit's parasitics as release 2.0.2's is, with the SPEF check at 0.020 ns and the checksums of ``release/2.1/handoff.sha256``.

``make views-table-2.1`` compares release 2.1's views with release 2.0.2's, rebuilt by ``make handoff-2.0.2``, at every table entry of every port, in both modes at every corner, and lists each figure that moved by 0.020 ns or more and each pin capacitance that moved by more than 1% or 0.5 fF in ``doc/views_2_1.csv``, a generated file. In the hand-off run of the release layout 7,271 figures of all 260 ports are listed. A positive move is a longer requirement at an input, or a later output or clock arrival.

.. list-table::
   :header-rows: 1

   * - Ports and figures
     - Listed
     - Largest moves (ns)
     - Where
   * - clock ports, insertion delay (``max_clock_tree_path``, ``min_clock_tree_path``)
     - 60
     - -0.454 to -0.135
     - clk_core, func at slow, and clk_tx, func at fast
   * - clock ports, minimum period and pulse width
     - 49
     - +0.191, -0.233
     - clk_tx, func at slow, and scan_clk, shift at fast
   * - rx_data and rx_valid, hold and setup
     - 2,586
     - +0.515, -0.543
     - rx_data[8], func at slow
   * - fcmd_accept, fcmd_bx_reset and the resets, hold and setup
     - 96
     - +0.351, -0.395
     - rst_rx_n, func at slow
   * - scan_in, scan_en and test_mode, hold and setup
     - 192
     - +0.363, -0.438
     - scan_in[1], func at slow
   * - AXI4-Lite inputs, hold and setup
     - 1,488
     - +0.552, -0.575
     - s_axi_wdata[30], func at slow
   * - up_data and throttle, clock to output
     - 422
     - +0.094, -0.904
     - throttle in shift, and up_data[12], func at slow
   * - AXI4-Lite outputs and scan_out, clock to output
     - 1,170
     - +0.356, -0.484
     - s_axi_rready, func at slow, and scan_out[2], shift at slow
   * - pin capacitances
     - 1,208
     - +119 fF, -59 fF
     - scan_in[5] and clk_tx

Most moves follow the shorter trees: an input's setup requirement grows and its hold requirement shrinks by nearly as much, and the outputs arrive earlier. The chip must therefore time again the hold of every input and the arrival of every output, in both modes at every corner, the balance of its clock tree against the new insertion delay of each domain, and the drive of its nets into the block's inputs against the new pin capacitances.

Clock taps
~~~~~~~~~~

A clock tap is a flip-flop named clock_tap_DOMAIN_N (sg13g2_dfrbpq_1, D and RESET_B on a tie-high cell clock_tap_DOMAIN_N_tie of its own, Q open) on an ungated leaf of its domain, which the tree builder built and balanced with the registers. The taps toggle in every cycle of their domain and are counted in sign-off's power. Release 2.1 holds 25 of them (11 of clk_core, 5 of clk_rx, 7 of clk_tx, 2 of clk_cfg). They are not in any scan chain and drive nothing.

Metal-only fixes on release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The procedure of section Metal-only fixes under Release 1.2 stands, with these changes. A fix runs as a stage on a copy of the final database of the release that it fixes, now release 2.1's (``build/release-2.1/release/results/6_final.odb``), and its ``[frozen]`` table starts from that release's final DEF. Its configuration names the release's own synthesized netlist for ``equiv``, which for release 2.1 is release 2.0's.

A spare flip-flop takes its clock from a usable net of its domain, and the spare script lists the nearest one for each cluster and domain (``make check-spares-2.1``, build/release-2.1/checks/spares.csv). A net is usable when a flip-flop on it, with the wire from the net's nearest pin to the cluster, or through one spare buf_4 of the cluster, lands within the domain's window of sink arrivals at every corner in both modes, so that the skew of the domain cannot grow. Gated nets never count, and trunk nets count where they meet that rule. Where a tap of the domain is the nearest, the fix either hangs the cluster's spare flip-flop on the tap's leaf, as on any leaf, or takes the tap flip-flop itself: it takes the tap's D, RESET_B and Q off the tie net and the open output, and its clock stays on its leaf, so its arrival is the one that the clock script measured. A tap has no scan input, so a register made from a tap stays outside the scan chains, and the fix's configuration and scan check must list it. In clk_cfg, whose window of sink arrivals is under 10 ps wide, only the taps themselves land within it. A fix that adds a flip-flop to a leaf, or starts a new leaf with a buf_4, must time the domain's insertion and skew again at sign-off. 14 of the 117 cluster domains have neither a usable net nor a tap within 150 um (signoff/pending), and a fix there needs a longer clock wire, whose timing it must show.

kiruna_drs_long 1.0
-------------------

kiruna_drs_long is a second block, the long-latency derivative, with a latency buffer of 1,024 rows. It has kiruna_drs's ports, port order and sides, clocks, resets, registers, frames, modes, constraints and port budgets, so every section above holds for it except where this one says otherwise. It is delivered as its own hardened block, ``kiruna_drs_long``, with a hand-off of its own (``make handoff-long-1.0`` into build/handoff-long-1.0, held to ``long/1.0/handoff.sha256``), built as release 2.1's is on the kit's parasitics, with the SPEF check at 0.020 ns (``make handoff-spef-check-long-1.0``).

.. list-table::
   :header-rows: 1

   * - Item
     - kiruna_drs_long 1.0
     - kiruna_drs 2.1
   * - die
     - 1,552.80 x 2,320.92 um (3.604 mm2)
     - 1,410.72 x 2,109.24 um (2.976 mm2)
   * - LATENCY (0x004)
     - bits 9:0, 5 to 906 BX
     - bits 8:0, 5 to 394 BX
   * - latency-buffer macros
     - three RM_IHPSG13_1P_1024x64_c2_bm_bist
     - three RM_IHPSG13_1P_512x64_c2_bm_bist
   * - power at the workload run, sign-off's figure
     - 17.33 mW
     - 16.04 mW

A write of LATENCY above 906 or with a bit above bit 9 set is refused with SLVERR, and the register keeps its value, as in kiruna_drs for its own range. A trigger latency of 500 BX (12.5 us), which kiruna_drs cannot take, is served.

The macros stand as follows (lower-left corner in um, orientation as in the DEF):

.. list-table::
   :header-rows: 1

   * - Macros
     - Master
     - Places
     - Orientation
   * - u_latency_buffer/u_lb_sram0 to 2 (g_macro.u_macro)
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - x 100.80, y 1,976.94, 1,580.04 and 1,183.14
     - N
   * - g_lane[0] to [3] u_derandomizer/u_dr_sram/u_macro
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - x 784.80, y 3.78, 204.12, 404.46 and 604.80
     - FS
   * - g_uplink[0] and [1] u_uplink_tx/u_fb_sram/u_macro
     - RM_IHPSG13_2P_256x16_c2_bm_bist
     - x 1,065.60, y 805.14 and 1,005.48
     - FS

The pins keep kiruna_drs's edges, layers and order along each edge. The 131 south pins (Metal2) and the 19 east pins (Metal3) stand at release 2.1's places, x 249.1 to 639.8 um and y 930.3 to 1,201.6 um, and the east pins at the new east edge. The 110 west pins (Metal3), the receive channels with clk_rx and rst_rx_n, stand 223.02 um lower than in release 2.1, at y 1,030.7 to 1,122.2 um, just below the latency-buffer column. The supply pins are the TopMetal1 straps of the power grid at release 2.1's pitch, and TopMetal2 stays free. Static IR drop and the rest of section Power hold as for kiruna_drs.

Power. Sign-off's figure for the derivative at the workload run is 17.33 mW, against a goal of 18.0 mW. Sign-off prices the macros' conditional internal power as if their enables were independent, which undercounts the writes of the latency buffer and the accesses of every other macro (signoff/pending), so the chip should plan its supply for the corrected figure that the project's count of macro accesses gives: 24.41 mW for kiruna_drs 2.1 and the figure in the releases document, section kiruna_drs_long 1.0, for the derivative.

Release 2.2 and kiruna_drs_long 1.1
-----------------------------------

Release 2.2 and kiruna_drs_long 1.1 mend four faults of the function that the interface description now states. Each shows at the ports only in the case named:

- A pause of clk_rx of one BX or more while the receive path runs restarts it. The restart is counted in RX_RESTARTS, the events whose rows were written before it carry the error flag, and the receive delay D after it follows from RX_STATUS. Before, a pause of one BX with a start fill of 2 shifted D by one BX without a restart.
- After rst_core_n the receive path starts only once the receive side has dropped its acknowledgement, which needs clk_rx to run, and the next fcmd_bx_reset has aligned the timer. The throttle stays high until then. Before, a core reset while clk_rx was stopped could start the path on the old acknowledgement and FIFO entries.
- While the trigger obeys its rules and the throttle, no event waits in the queue for room in a derandomizer, so none is flagged at the largest LATENCY (394 and 906 BX). Before, a backlog at the largest latency flagged about 70 of 252 events.
- After rst_core_n with clk_tx stopped, both uplinks send 0xBC from the first clk_tx edge after it runs again until a frame of the new life is waiting. Before, they went on with the old contents of their frame buffers.

Neither block changes its outline, pins, pin order, supply straps or macro places, so the chip places each where release 2.1 and kiruna_drs_long 1.0 stood. Both are synthesized and laid out anew, so the chip takes their new views and SPEF files: ``make handoff`` (build/handoff, ``release/2.2/handoff.sha256``) and ``make handoff-long-1.1`` (build/handoff-long-1.1, ``long/1.1/handoff.sha256``), built on the kit's parasitics with the SPEF check at 0.020 ns. Metal-only fixes start from release 2.2's and kiruna_drs_long 1.1's final databases (build/release-2.2/release/results and build/long-1.1/release/results), by the procedure of section Metal-only fixes on release 2.1.

``make views-table-2.2`` compares release 2.2's views with release 2.1's, as ``make views-table-2.1`` did for release 2.1, and lists 7,236 figures of all 260 ports in ``doc/views_2_2.csv``, a generated file, from the hand-off runs of the working build (run record 32).

.. list-table::
   :header-rows: 1

   * - Ports and figures
     - Listed
     - Largest moves (ns)
     - Where
   * - clock ports, insertion delay
     - 60
     - +0.072 to +0.375
     - scan_clk, shift at fast, and clk_rx, func at slow
   * - clock ports, minimum period and pulse width
     - 31
     - +3.006, -0.116
     - clk_cfg's minimum period and clk_tx, func at slow
   * - rx_data and rx_valid, hold and setup
     - 2,588
     - +0.621, -0.598
     - rx_data[60], func at slow
   * - fcmd_accept, fcmd_bx_reset and the resets, hold and setup
     - 96
     - +0.421, -0.391
     - rst_tx_n, func at slow
   * - scan_in, scan_en and test_mode, hold and setup
     - 186
     - +0.399, -0.398
     - scan_in[2], func at slow
   * - AXI4-Lite inputs, hold and setup
     - 1,535
     - +0.389, -0.413
     - s_axi_wdata[5], func at slow
   * - up_data and throttle, clock to output
     - 370
     - +1.044, -0.203
     - throttle, func at slow, and up_data[0], shift at slow
   * - AXI4-Lite outputs and scan_out, clock to output
     - 1,100
     - +0.428, -0.032
     - scan_out[2], shift at slow, and scan_out[3], shift at fast
   * - pin capacitances
     - 1,270
     - +44 fF, -130 fF
     - test_mode and scan_in[7]

The clock trees are longer than release 2.1's, so most setup requirements of the inputs shrink and their hold requirements grow by nearly as much, and the outputs arrive later. The throttle leaves 1.04 ns later at slow than in release 2.1 and still meets its budget of 4.2 ns at sign-off. The chip must time again the hold of every input, the arrival of every output, and the balance of its clock tree against each domain's new insertion delay. The derivative's views were not compared with kiruna_drs_long 1.0's.

Release 2.3 and kiruna_drs_long 1.2
-----------------------------------

Release 2.3 and kiruna_drs_long 1.2 mend one fault of the receive start. A pause of clk_rx (one BX or more without a rising edge) now stops the receive path whenever the core requests it to run, before the start as well as after it, and the request rises again only once clk_rx runs with framed words. A stop of a request that the receive side had acknowledged is counted in RX_RESTARTS. The events whose rows were written before the pause carry the error flag, and the receive delay D after it follows from RX_STATUS (interface description, section Receive channels, which also gives the count for two pauses close together). Before, a pause in the first clk_rx cycles after the receive side took a new request could put a row of two crossings, or a crossing at the wrong delay, into a clean event. After a reset of clk_rx the first row written is now the third crossing sent after the reset or a later one, one crossing later than before, because the request waits for the framing.

Neither block changes its outline, pins, pin order, supply straps or macro places. Both are synthesized and laid out anew, so the chip takes their new views and SPEF files: ``make handoff`` (build/handoff, ``release/2.3/handoff.sha256``) and ``make handoff-long-1.2`` (build/handoff-long-1.2, ``long/1.2/handoff.sha256``). Metal-only fixes start from their final databases (build/release-2.3/release/results and build/long-1.2/release/results), by the procedure of section Metal-only fixes on release 2.1. Release 2.3 has 12 clock taps, none of them in clk_core, because its taps are held to 150 uW by the power goal, so 28 of its clusters have no usable clk_core net or tap nearby and a fix there needs a longer clock wire, whose timing it must show (``make check-spares-2.3``, build/release-2.3/checks/spares.csv). ``make views-table-2.3`` lists 7,261 figures of all 260 ports that moved against release 2.2's views in ``doc/views_2_3.csv``, a generated file, from the hand-off runs of the working build (run record 33):

.. list-table::
   :header-rows: 1

   * - Ports and figures
     - Listed
     - Largest moves (ns)
     - Where
   * - clock ports, insertion delay
     - 56
     - -0.022 to -0.366
     - scan_clk, shift at fast, and clk_rx, func at slow
   * - clock ports, minimum period and pulse width
     - 40
     - +0.108, -0.220
     - clk_tx and clk_cfg, func at slow
   * - rx_data and rx_valid, hold and setup
     - 2,592
     - +0.718, -0.715
     - rx_valid[0], func at slow
   * - fcmd_accept, fcmd_bx_reset and the resets, hold and setup
     - 87
     - +0.619, -0.627
     - rst_rx_n, func at slow
   * - scan_in, scan_en and test_mode, hold and setup
     - 185
     - +0.680, -0.674
     - scan_in[6], func at slow
   * - AXI4-Lite inputs, hold and setup
     - 1,479
     - +0.659, -0.650
     - s_axi_arvalid and s_axi_wdata[6], func at slow
   * - up_data and throttle, clock to output
     - 408
     - +0.528, -0.558
     - up_data[15] and throttle, func at slow
   * - AXI4-Lite outputs and scan_out, clock to output
     - 1,076
     - +0.030, -0.447
     - scan_out[0], shift at fast, and s_axi_rdata[27], func at slow
   * - pin capacitances
     - 1,338
     - +35 fF, -114 fF
     - scan_in[4] and scan_in[5]

Release 2.3's clock trees are shorter than release 2.2's (clk_rx up to 0.37 ns earlier at slow), so the setup requirements of most inputs grow and their hold requirements shrink by about as much, and the outputs arrive earlier. The chip must time again the hold of every input, the arrival of every output and the balance of its clock tree against each domain's insertion delay. The derivative's views were not compared with kiruna_drs_long 1.1's.

Layout by unit
--------------

.. image:: layout_units.png
   :width: 600

The picture shows the standard cells of the final layout shaded by unit over the SRAM macros. It is a generated file, written by ``make picture-units`` (scripts/picture_units.py) from the final DEF. Cells are given their unit by the first part of their instance name. Logic gates that synthesis left without a unit's name take the unit of the cells that they drive, or else of the cells that drive them, and repair buffers are grey.
