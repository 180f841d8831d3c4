Run 30: kiruna_drs_long 1.0
===========================

kiruna_drs_long is release 2.1 with a latency buffer of 1,024 rows, so that LATENCY reaches 906 BX. Its RTL is release 2.0's with ``long/1.0/rtl.patch``, its bench release 2.0.1's with ``long/1.0/bench.patch``, and it is synthesized from its own sources and laid out by release 2.1's flow on an outline of its own (``long/1.0``). This record also confirms sign-off's power figure of release 2.1's macros entry by entry and gives the project's own count of their accesses.

Function
--------

The row count is the top's parameter ROWS. The row counter, read address, macro address, the queue entry's row field, the expiry age and LATENCY take log2(ROWS) bits, the rows-written count one bit more, and the latency-buffer wrapper instantiates the 512-row or the 1,024-row macro. Any other row count stops elaboration. At 1,024 rows the design holds 34 register bits more than release 2.0's and no register changes its clock, reset or reset value. ``make long-1.0-rtl-equivalence`` proves the patched RTL at 512 rows equal to release 2.0's (Yosys, equiv_make, equiv_simple and equiv_induct, 15,852 of 15,852 points, 6,378 register bits paired with the same clock, enable, reset and reset value, in about 30 s). ``make long-1.0-rtl-equivalence-fault`` finds both spoiled copies unequal: LATENCY_MAX at 395, by a counterexample at the eighth step (s_axi_bresp), and the row register moved to the ungated clock, by the register pairing.

The bench's twelve runs took 13.1 s of simulation against the limit of 40 s a run. The new checks:

.. list-table::
   :header-rows: 1

   * - Run
     - Derivative's check
   * - ``+test=workload``
     - sustained 1 MHz at L = 500 BX, every one of the 300 events clean and compared with the model lane by lane
   * - ``+test=registers``
     - 906, 5, 395, 511 and 512 accepted, 907, 908, 1000, 1023, 4, 0, 1024, 1124, 0x10064 and 0x80000200 refused with SLVERR, the register keeping its value
   * - ``+test=burst``
     - the queue filled at L = 906, W = 4: 36 accepts in consecutive cycles, 31 queued and 5 lost, every queued event clean
   * - ``+test=orbit``
     - a BX reset every orbit at L = 906, windows ending at row 1,023, straddling 1,023 to 0 and starting at 0 in three passes of the buffer, all 101 events whose rows were written clean
   * - ``+test=rx_reset``, ``+test=link_order``
     - latencies of 5 and 906, and a stall of clk_tx over 1,022 BX that only the expiry bit can flag

Each new check failed on a spoiled copy in a scratch folder (LATENCY_MAX + 1, the expiry 8 BX early, the read row not wrapping at 1,023, bit 9 of the read address held at 0, and the rows-written count saturating at 512). Coverage is 99.39% of lines and 98.83% of branches. The design's own bench catches 27 of the 30 mutants of the "all" draw and 18 of the 20 of the control draw. The survivors: 11 (A_MEN of the third latency-buffer macro stuck at 1, which adds writes while receive is stopped, into rows older than the count of rows written since the next start, so no clean event can read them before they are written again; no proof of this was run), 20, 90 and 111 (release 2.1's survivors 19, 90 and 110, proved to change no output on release 2.0) and 32 (an upper counter bit that needs 2^30 increments).

Outline and floorplan
---------------------

The derivative's synthesis gives 23,481 cells (23,472 as sign-off counts them). At the floorplan the standard cells cover 565,656 um2 with the flip-flops at their scan twins' area and the macros 1,291,946 um2, so 52% utilization needs 3.572 mm2: a core of 1,543.20 x 2,313.36 um (612 rows) and a die of 1,552.80 x 2,320.92 um, at 52.0% (floorplan log) and 52.4% by the floorplan check, which also counts the tie cells.

The first floorplan put the derandomizer and frame-buffer columns flush with the east edge, as planned. Its global route ended 72 tracks over the adjusted capacity in 48 gcells: vertically in the gcells at x 1,540.8 um, the sliver of 2.8 um that the macros left at the east edge, from y 533 to 734 um and 1,123 to 1,138 um, where the scheduler's wires run between the channels' east ends, and horizontally by one or two tracks in the west mouth of the third derandomizer channel (x 842 to 994 um, y 540 to 598 um). Release 1.0's east gap of 60 um gives those wires a corridor, and with it the global route ended with no gcell over its capacity (``check-global-route``). The picture of the placed design showed the readout and lanes east of the latency-buffer column and above the frame buffers, the receive side below the column, the accept queue and AXI slave in the south-west, and the north-east corner of the die empty, because the columns, not the cell area, set the shape.

The pins keep release 1.2's and 2.1's layers and order along each edge. The west pins move 223.02 um down, the distance that the lowest latency-buffer macro moved, so they stay just below the column, because the routing corridor west of the column holds no cells and a first floorplan with the pins scaled along the edge put the port register of rst_rx_n into it (GPL-0303). The floorplan check (``make check-floorplan-long-1.0-placed``, ``--long-latency``) holds the columns, corridors, keep-outs, pins, capture registers and scan chains, and its three cases (a capture register moved 175 um, the frame buffers moved under the latency buffers, a receive pin out of order) fail it.

Read path
---------

The 192 capture registers are placed and fixed with the macros in the first three rows below each macro's keep-out, under their A_DOUT pins (``long/1.0/macros.tcl``), each on one net with no buffer. Before the tree is built the three macros' clock pins leave clk_core's net (``long/1.0/pre_cts.tcl``). After it (``long/1.0/post_cts.tcl``) each hangs from a net of the tree within 200 um of the pin, straight or through up to four sg13g2_buf_4 beside it, whichever brings it nearest 0.25 ns ahead of the mean arrival of its capture registers at the slow corner. Each macro took three buffers from a leaf net (clknet_leaf_1 and clknet_leaf_5 in the final run). The capture registers stood within 0.05 ns of the latest register of clk_core, so no buffer was put ahead of their gates. A first version of the hook took only one buffer from any net of the tree near the pin and gave leads of 0.55 ns and -0.03 ns, because the nets near the pins were leaves at 1.25 ns or later ones.

Worst setup slack of the read path (A_DOUT to a capture register) and of the macros' inputs at the slow corner, func mode. Placement has ideal clocks, so the macro and its capture registers share one clock there, as on a balanced tree. The stages from the tree to the global route are the router's own estimates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Read path
     - A_MEN
     - A_WEN
     - A_REN
     - A_ADDR
     - A_DIN
   * - placement
     - +0.08 ns
     - +5.55
     - +5.15
     - +5.48
     - +5.84
     - +6.78
   * - tree
     - +0.27
     - +5.20
     - +4.40
     - +5.23
     - +5.27
     - +6.32
   * - global route
     - +0.26
     - +5.24
     - +4.37
     - +5.28
     - +5.47
     - +6.28
   * - flow's final report (router)
     - +0.25
     -
     -
     -
     -
     -
   * - sign-off
     - +0.250
     - +5.305
     - +4.237
     - +5.203
     - +5.089
     - +5.969

The read path of the third macro is the worst endpoint of the block (u_latency_buffer/capture[155]/D from A_DOUT[27]). From sign-off's setup report, func at slow (build/signoff/kiruna_drs_long-1.0/timing, columns fanout, cap, slew, delay, time), the macro's branch and the capture register's leave the same leaf buffer:

::

     8  211.2788    0.1052    0.2187    1.3577 ^ clkbuf_leaf_1__00566_/X (sg13g2_buf_16)
     1    4.6212    0.0385    0.2025    1.5602 ^ macro_clock_2_0/X (sg13g2_buf_4)
     1    5.7113    0.0375    0.1327    1.6929 ^ macro_clock_2_1/X (sg13g2_buf_4)
     1    9.8679    0.0431    0.1376    1.8305 ^ macro_clock_2_2/X (sg13g2_buf_4)
                    0.0575    0.0008    1.8313 ^ u_latency_buffer/u_lb_sram2/g_macro.u_macro/A_CLK (RM_IHPSG13_1P_1024x64_c2_bm_bist)
     2   10.9827    0.0823    7.6932    9.5245 ^ u_latency_buffer/u_lb_sram2/g_macro.u_macro/A_DOUT[27] (RM_IHPSG13_1P_1024x64_c2_bm_bist)
                    0.0617    0.0004    9.5249 ^ u_latency_buffer/capture[155]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
  ...
     8  211.2788    0.1052    0.1979    9.5399 ^ clkbuf_leaf_1__00566_/X (sg13g2_buf_16)
     1    8.6561    0.0738    0.2061    9.7460 ^ u_latency_buffer/g_capture[2].u_capture_gate/u_gate/GCLK (sg13g2_slgcp_1)
     2   68.8290    0.0729    0.1450    9.8910 ^ clkbuf_0__00600_/X (sg13g2_buf_8)
     4   51.6939    0.0597    0.1451   10.0361 ^ clkbuf_2_0__f__00600_/X (sg13g2_buf_8)
     8   39.1457    0.0840    0.1740   10.2101 ^ clkbuf_leaf_3__00600_/X (sg13g2_buf_4)
                    0.0840    0.0017   10.2117 ^ u_latency_buffer/capture[155]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                             -0.2500    9.9617   clock uncertainty
                              0.1338   10.0956   clock reconvergence pessimism
                             -0.3201    9.7754   library setup time
                                        0.2505   slack (MET)

The worst path of the shift mode runs from scan_lockup_0_rx to u_rx_control/u_sync_request/stage_1, +16.709 ns. The enables keep over 4 ns, so their 0.25 ns loss does not bind. The capture registers' hold at fast is +2.425 ns on their D pins. The clock script measured each macro's lead on sign-off's parasitics:

::

  macro lead func slow: u_latency_buffer/u_lb_sram0/g_macro.u_macro at 1.698 ns, 64 capture registers at 1.962 ns on average, lead 0.263 ns against 0.150 to 0.400, pass
  macro lead func slow: u_latency_buffer/u_lb_sram1/g_macro.u_macro at 1.677 ns, 64 capture registers at 1.960 ns on average, lead 0.283 ns against 0.150 to 0.400, pass
  macro lead func slow: u_latency_buffer/u_lb_sram2/g_macro.u_macro at 1.740 ns, 64 capture registers at 1.996 ns on average, lead 0.257 ns against 0.150 to 0.400, pass
  macro lead func fast: u_latency_buffer/u_lb_sram2/g_macro.u_macro at 0.731 ns, 64 capture registers at 0.833 ns on average, lead 0.103 ns against 0 to 0.400, pass

With the macro pins, clk_core spreads over 0.449 ns at slow (1.677 to 2.126 ns in func, the earliest a macro pin), within 0.5 ns, and its latest sink is 2.354 ns (shift). Sign-off's clock checks pass, with a clock latency of 2.225 ns and a skew of 0.337 ns on the registers. ``make signoff-scripts-long-1.0-case`` runs the clock script with a bound of 0.60 to 0.80 ns, which fails it.

Hold
----

Hold is repaired as in release 2.1. By stage, in the flow's logs: 29 cells in the tree stage's setup repair and 453 in its hold repair (delay cells, every buffer barred), 173 at the global route, 5 on the routed design against the limit of 50. The final layout holds 166 hold buffers and 557 delay cells, 9,658 um2, 1.49% of the standard-cell area (hold-share script, against 2.2%). Sign-off's worst hold is +0.021 ns at fast in func (clk_core to clk_tx at g_uplink[1].u_uplink_tx/write_pointer_sampled[6]), +0.083 ns in shift, against the routed repair's margin of 0.02 ns.

Correlation
-----------

The derivative's global-route estimates for the correlation are written one corner a session from the kit's extraction rules (``long/1.0/estimate_rc.tcl``, ``tools/estimate_rules.tcl``), with the capacitance of each corner scaled in a run-time copy of the rules as sign-off scales the nominal extraction. The stage's own repairs keep release 2.1's fitted values, because one model of the rules serves every corner of a session, and because loading the rules before release 2.1's global route changed the route, which then ended one track over. On release 2.1's own global route and final layout, func mode:

.. list-table::
   :header-rows: 1

   * - Estimate on release 2.1
     - Corner
     - R
     - C
     - Latest insertion, widest gap
     - Figures met
   * - fitted values (release 2.1)
     - slow, typ, fast
     - 1.019, 1.019, 1.019
     - 0.891, 0.998, 1.134
     - +0.087 ns (clk_rx, fast)
     - 16 of 18
   * - kit's rules, unscaled
     - slow, typ, fast
     - 1.066, 1.065, 1.065
     - 0.899, 1.007, 1.145
     - -0.073 ns (clk_core, slow)
     - 16 of 18
   * - kit's rules, 1.12 and 0.88
     - slow, typ, fast
     - 1.066, 1.065, 1.065
     - 1.007, 1.007, 1.007
     - +0.043 ns (clk_tx, slow)
     - 18 of 18

The scaled rules serve every target on release 2.1's layout and are kept for the derivative. On the derivative's own layout (``make correlation-long-1.0``) the 100 worst endpoints of all eight sets equal sign-off's (0.000 ns), R is 1.078 and C 1.008 at every corner, and 17 of the 18 figures are met. clk_tx's latest insertion at slow is 1.975 ns at the global route and 2.080 ns on the final extraction, -0.105 ns against the bar of 0.10 ns, and -0.069 and -0.049 ns at typical and fast. Its earliest sink moves by the same 0.108 ns, so the whole tree moved: the routed design's clock balance (``flow/eco.tcl``) found clk_tx at 2.020 ns against clk_core's mean of 2.097 ns on the extracted wires and added one stage behind its root mux, which the global route's estimate cannot hold. The arrival at the root mux is 0.467 ns estimated and 0.475 ns extracted. This stands in signoff/pending.

Taps and spares
---------------

The tap plan of release 2.1, with its budget of 450 uW, put 23 taps (13 of clk_core, 6 of clk_tx, 3 of clk_cfg, 1 of clk_rx, 434 uW) and left 8 planned points without one. The spare stage placed 91 clusters, every logic cell and register within 146.1 um of one, 27,151 um2 (4.02% of the standard-cell area). 97 of the 116 cluster domains have a usable clock net or tap within 150 um. The 19 others, from ``make check-spares-long-1.0`` (build/long-1.0/checks/spares.csv), in um:

.. list-table::
   :header-rows: 1

   * - Domain
     - Clusters and distance to the nearest usable net or tap
   * - clk_rx
     - c88 701.2, c69 682.2, c75 641.4, c29 615.9, c47 600.1, c56 541.1, c21 537.0, c09 536.2, c80 417.0, c06 261.8
   * - clk_core
     - c34 597.8, c41 352.3, c00 329.6, c21 308.2, c88 211.3, c33 197.1, c75 173.6
   * - clk_cfg
     - c85 351.8, c74 169.9

Most of them lie around the receive FIFOs below the latency-buffer column, whose clk_rx leaves are gated: of clk_rx's 56 ungated nets with room, 8 are usable in all six modes and corners. This stands in signoff/pending.

Power
-----

Sign-off's power at the workload run is 17.33 mW (goal 18.0 mW): clock 4.48, sequential 5.44, combinational 1.56, macros 5.85 mW. By unit, from ``make power-report-long-1.0``: the latency-buffer macros 5.42 mW, clock trees 4.15 mW (clk_core 1.98 and 0.95 below its gates), receive FIFOs 1.63 mW, the four lane packers 1.52 mW, repair buffers 0.79 mW, latency buffer 0.77 mW and link scheduler 0.74 mW. Release 2.1 draws 16.04 mW, so the larger macros add 1.37 mW as sign-off prices them.

Sign-off reads the typical corner and the kit's typical Liberty of each macro, whose clock-pin entries are scalar tables (rise energy, fall 0). It prices each entry by the pin's transition density times the probability of its ``when`` condition, the product of the duties of the pins in the condition taken as independent. On release 2.1's run (340,265.772 ns, 40,917 clk_core edges) it set for the first latency-buffer macro::

    set "::so::activity(u_latency_buffer.u_lb_sram0.u_macro.A_CLK)" {2.405e+08 0.5}
    set "::so::activity(u_latency_buffer.u_lb_sram0.u_macro.A_MEN)" {7.88149e+07 0.364763}
    set "::so::activity(u_latency_buffer.u_lb_sram0.u_macro.A_REN)" {6.51256e+06 0.0320649}
    set "::so::activity(u_latency_buffer.u_lb_sram0.u_macro.A_WEN)" {8.00433e+07 0.33282}

Its entries, and the write and read entries of a derandomizer and a frame buffer, against the project's count of the same workload on release 2.0's RTL (the other derandomizers and frame buffer differ in the third digit, and their entries of under 1 pJ are left out):

.. list-table::
   :header-rows: 1

   * - Condition at A_CLK
     - Energy (pJ)
     - Sign-off's share
     - Sign-off (mW)
     - Counted share
     - Counted (mW)
   * - A_MEN & A_WEN & !A_REN (write)
     - 80.016
     - 0.1175
     - 1.1307
     - 0.3327
     - 3.2012
   * - A_MEN & !A_WEN & A_REN (read)
     - 68.897
     - 0.0078
     - 0.0646
     - 0.0321
     - 0.2657
   * - A_MEN & A_WEN & A_REN
     - 91.423
     - 0.0039
     - 0.0428
     - 0
     - 0
   * - !A_MEN & A_WEN & !A_REN
     - 0.554
     - 0.2046
     - 0.0136
     - 0.0001
     - 0.0000
   * - the three other entries with energy
     - 0.35 to 2.13
     - 0.0068 to 0.0136
     - 0.0023
     - 0
     - 0
   * - derandomizer 0, A_CLK, A_MEN & A_WEN & !A_REN (write)
     - 33.450
     - 0.0009
     - 0.0036
     - 0.0299
     - 0.1204
   * - derandomizer 0, B_CLK, B_MEN & !B_WEN & B_REN (read)
     - 26.006
     - 0.0014
     - 0.0045
     - 0.0380
     - 0.1187
   * - frame buffer 0, A_CLK, write
     - 18.456
     - 0.0225
     - 0.0499
     - 0.1500
     - 0.3329
   * - frame buffer 0, B_CLK, read
     - 14.192
     - 0.2025
     - 0.1152
     - 0.4500
     - 0.2560

The clock-pin entries and the other input pins (address, data and enables, under ``A_MEN`` or ``!A_MEN``) add up to sign-off's internal power of every macro in ``power/instances.tsv`` within 1e-6 mW, so this pricing is the whole of sign-off's figure. It counts impossible states (a read with a write) and misses the correlation of the enables, and the derandomizer and frame-buffer ports, whose enables sit near 0.03 and 0.15 each, fall further short. The project's own figure (``scripts/macro_power.py``, ``tests/macro_access``) counts each port's accesses by type at every edge of its clock in the simulator's run of the workload, prices them by the same Liberty, adds the input pins' toggles, and stands in for sign-off's macro internal power:

.. list-table::
   :header-rows: 1

   * - Macros, internal power (mW)
     - Release 2.1, sign-off
     - Release 2.1, counted
     - Derivative, sign-off
     - Derivative, counted
   * - latency buffer, each of 3
     - 1.342
     - 3.555
     - 1.806
     - 4.872
   * - derandomizer, each of 4
     - 0.016
     - 0.240 to 0.245
     - 0.015 to 0.016
     - 0.233 to 0.238
   * - frame buffer, each of 2
     - 0.190 and 0.193
     - 0.604 and 0.608
     - 0.182
     - 0.589 and 0.590
   * - all nine
     - 4.472
     - 12.845
     - 5.845
     - 16.739
   * - block, sign-off's figure and corrected
     - 16.04
     - 24.41
     - 17.33
     - 28.23

The corrected block power is sign-off's figure with its macro internal power replaced by the count; switching and leakage stay sign-off's. The derivative's latency-buffer macros are written 14,040 times each in its run of 42,199 clk_core edges (350,926.884 ns, the workload at L = 500 starting 12.6 us later), equal to the count of write slots with receive running. The count's own checks (``make macro-power-case``) fail on four spoiled count files. The goals stay on sign-off's figure, and the 'tool:' rows of signoff/pending give the correction for each block.

Sign-off and hand-off
---------------------

``signoff run signoff/kiruna_drs_long.toml --record`` in the working build gave SIGNOFF PASS with 29 checks (run 30b). Setup +0.250 ns func and +16.709 ns shift at slow, hold +0.262, +0.171 and +0.021 ns func and +0.262, +0.177 and +0.083 ns shift at slow, typical and fast, static IR drop 0.061%, DRC 0 markers of the kit's main rules, LVS clean, antennas and global route clean, mutants 27 of 30 and 18 of 20, coverage 99.4% and 98.8%. The sign-off scripts (scan shift, four-state, clock tree, hold share, utilization, TopMetal2, clock slew) pass on the derivative with benches that name its top. The hand-off's views lie within 0.007 ns of flat timing.

In a clean clone of commit 7d219a8 with build/ empty (run 30e), ``make signoff`` built releases 1.0 to 2.1 and the derivative, gave SIGNOFF PASS for kiruna_drs-2.1 (31 checks) and kiruna_drs_long-1.0 (30 checks, the record within its bars), with both final DEF and GDS files equal byte for byte to their committed digests and both hand-offs equal to their checksums (15 files each), the derivative's SPEF check at 0.000 ns over 5,928 figures, and every project script, proof and check passed but one. The spoiled copy of the derivative's digest list changed nothing, because the case's sed named kiruna_drs.gds alone, so ``make signoff`` ended with 2 after 133 minutes. Commit bb8f758 lets the case name either top. ``make signoff`` then ran again in the same clone at that commit, reusing its build (run 30f): SIGNOFF PASS for both blocks again, every project script, proof and hand-off check passed, with the derivative's spoiled digest list now failing as it must, and exit 0 after 106 minutes. ``signoff run --release`` in the same clone gave SIGNOFF PASS for kiruna_drs-2.1 with 31 checks (27.5 min) and for kiruna_drs_long-1.0 with 30 checks (26 min), with mutants 27 of 30 and 18 of 20 by the derivative's own bench (run 30g). A second clean clone of commit 7d219a8 gave SIGNOFF PASS and exit 0 for ``make signoff-2.0.2`` (91.5 min), ``make signoff-1.0`` (31 min) and ``make signoff-1.2`` (44 min), and ``make signoff-1.1`` (43 min), each with its project checks passed (run 30h). The kit's extra DRC rules ran on the derivative's final layout in a run of their own (``signoff run --only drc`` with ``[decks] extra_rules = true`` in a copy of the configuration): 0 markers, 167 minutes on two CPUs beside the other runs (run 30i).

What was not run
----------------

- No proof that mutant 11 changes no output.
- The derivative's reset proofs, order proof, gating proofs and reset-start test, which release 2.0's RTL passes, were not run on its RTL. The proof at 512 rows covers the parameter, not the 1,024-row widths.
- The predictor model ran on the derivative's bench only in a trial with a command-line override of its macro models, not as a make target.
- The stage's repairs at the global route see nominal capacitance at both corners, as in release 2.1, though the correlation's estimates are scaled per corner.
- ``.ci/run`` beside the clean clones, at a load of 23 on 15 CPUs, left two order proofs and release 1.0's start-fill proof without an answer within their limits, which fails those steps (run 30j). Alone on two CPUs the three steps passed, and a later ``.ci/run`` in a fresh clone of commit bb8f758 with an empty HOME passed all 22 steps in 13.1 minutes on eight CPUs beside run 30f (run 30k).
