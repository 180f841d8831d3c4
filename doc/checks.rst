Sign-off scripts
================

Kiruna-DRS is signed off by the installed sign-off command, configured in
``signoff/kiruna_drs.toml`` for release 2.0, ``signoff/1.2/kiruna_drs.toml`` for release 1.2,
``signoff/1.1/kiruna_drs.toml`` for release 1.1 and ``signoff/1.0/kiruna_drs.toml`` for release 1.0.
Seven short scripts of the project judge what that command does not measure. ``make
signoff-scripts-2.0`` runs them on release 2.0's final layout, with its RTL and the sign-off run's
parasitics, ``make signoff-scripts-1.2`` on release 1.2's, ``make signoff-scripts-1.1`` on release
1.1's and ``make signoff-scripts`` on release 1.0's. Each follows the sign-off command in ``make
signoff``, ``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0``, and
``make signoff-scripts-cases`` shows that each of them fails on a spoiled input. Each script
prints one line that starts with PASS or FAIL and gives its figure, and ends with a non-zero
status on a miss. A script that cannot run, for want of a file, a tool or a line in a report,
fails in the same way.

.. list-table::
   :header-rows: 1

   * - Target
     - Files
     - Input
     - Passes when
   * - ``check-scan-shift``
     - ``scripts/scan_chains.tcl``, ``tests/scan_shift_tb.sv``, ``tests/clock_gate_model.v``
     - final DEF
     - every chain runs from scan_in[i] to scan_out[i], and a pattern leaves it after exactly
       as many scan_clk cycles as it has flip-flops
   * - ``check-four-state``
     - ``tests/four_state_tb.sv``
     - RTL
     - no control output is unknown at any edge of its clock from four clk_tx cycles after the
       first release of the resets to the end of the run
   * - ``check-clock-tree``
     - ``scripts/clock_tree.tcl``
     - final DEF and SPEF
     - in each tree at each mode and corner, the latest clock arrival is at most 2.7 ns and the
       spread is at most 0.5 ns
   * - ``check-hold-share``
     - ``scripts/hold_share.tcl``, ``scripts/hold_pairs.tcl``
     - final DEF and SPEF
     - hold buffers and delay cells take under 8% of the standard-cell area, and the hold report
       by domain pair is complete. Spare and tie cells whose every input is still on a tie net of
       their cluster lie on no path and count in neither area, and such a spare flip-flop, which
       hangs on no tree, is left out of the domains
   * - ``check-utilization``
     - ``scripts/utilization.tcl``
     - final DEF, flow logs
     - the floorplan started within one point of 52%, and the layout's own figure agrees with the
       one that the flow printed
   * - ``check-topmetal2``
     - ``scripts/check_topmetal2.py``
     - final GDS
     - no shape of any TopMetal2 layer lies in the hierarchy of kiruna_drs
   * - ``check-clock-slew``
     - ``scripts/clock_slew.tcl``
     - final DEF and SPEF, constraints
     - no pin of a clock network is over a clock-path slew limit of the constraints, or the
       constraints set none

Release 1.2 adds the spare script, ``scripts/check_spares.py`` (``make check-spares-1.2``), which
measures the clusters on the final DEF against the rules of the specification, section Spare
cells: the mix of each cluster, the spares' share of the standard-cell area (3.0 to 4.5%), each
cluster's spread, spares in a keep-out, a corridor, a blockage of the floorplan or an east channel
mouth, the largest distance from a logic cell and from a register to a cluster centre, logic near
every cluster, the ties, open outputs and no spare in a scan chain. It reports for each cluster and
clock domain the distance to a clock leaf with fewer than 8 sinks. ``make check-spares-1.2-cases``
runs it on three spoiled copies of the layout under ``tests/cases/signoff_scripts`` (a cluster in
a macro, an open spare input and a wrong cell), each of which must fail with the line that its
first comment names. Both follow the seven scripts in ``make signoff``.

Release 2.1 adds three checks of its own. ``make correlation-2.1-cases`` and ``make check-spares-2.1-cases`` run the first two on spoiled inputs, each of which must fail with the line that its first comment names. The fit script was seen to fail on a spoiled DEF, SPEF and geometry while it was written, and has no case target.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
     - Reads
     - Passes when
   * - ``correlation-2.1``
     - ``scripts/compare_endpoints.py``, ``scripts/correlate_estimates.py``
     - the flow's last report (``flow/final_timing.tcl`` on the kit's extraction), sign-off's endpoint slacks, the global route's estimates (``flow/grt_estimates.tcl``)
     - the 100 worst endpoints of each of eight sets lie within 0.020 ns of sign-off's, matched by name, each domain's latest insertion at the global route within 0.10 ns of the extraction, and the median ratio of estimated to extracted R within 10% and C within 5% on the nets whose pins did not change, at slow, typical and fast, or signoff/pending lists the miss
   * - ``check-spares-2.1``
     - ``scripts/usable_clocks.tcl``, ``scripts/check_spares.py --usable``
     - final DEF, the kit's extraction of each corner, both constraint sets
     - every rule of release 1.2 holds, and each cluster lies within 150 um of a usable ungated clock net or a tap of every domain with a register within 150 um, or signoff/pending lists the miss
   * - ``check-rc-2.1``
     - ``flow/estimate_geometry.tcl``, ``scripts/fit_wire_rc.py``
     - release 2.0's stage databases and final DEF, release 2.0.2's hand-off SPEF
     - the wire values written again equal ``release/2.1/wire_rc.tcl`` but for its command line

The targets live in ``scripts/checks.mk``, which the root Makefile hands to the flow's make, so
that the scripts see the flow's own variables (libraries of each corner, LEF files, results and
logs). The simulator's command line is kept in ``tools/checks.mk``. Every run uses four threads,
and its outputs go under ``build/checks``.

Inputs
------

The scripts read the final layout, ``build/flow/results/6_final.def`` and ``6_final.gds`` for
release 1.0, ``build/release-1.1/flow/results`` for release 1.1 and
``build/release-1.2/flow/results`` for release 1.2 (outputs under ``build/release-1.1/checks`` and
``build/release-1.2/checks``), as the sign-off command does. Another layout can be given on the command line, for example the
placed design while the later stages are being built, and a single script can be named::

    make signoff-scripts CHECKED_DEF=build/flow/results/3_place.def
    make signoff-scripts SIGNOFF_SCRIPTS=clock-tree

The timing scripts run once for each mode (``func`` with ``constraints/kiruna_drs.sdc``,
``shift`` with ``constraints/kiruna_drs_shift.sdc``) and each corner (slow, typ and fast), with
the Liberty files of that corner alone. They read the parasitics of each corner that the sign-off
run extracted into ``build/signoff/kiruna_drs/parasitics``. Where those files are missing or older
than the layout, the flow's ``6_final.spef`` stands for all three corners, and a layout without
routing is timed on wires estimated from placement. Every table says which parasitics it rests
on. Figures from a placement estimate are estimates. The flow's extraction has nominal RC, so
the slow corner reads faster on it than on the sign-off run's maximum RC.

Scan shift
----------

``scan_chains.tcl`` writes the netlist of the layout and walks each chain from its scan_in port.
A hop is followed from a flip-flop's output to the SCD pin of the next flip-flop or the D pin of
a lockup latch, through any buffer, delay cell or inverter that repair put in between and through
the A input of the AND gate on scan_en at the chain's end, until the scan_out port of the same
index. The flip-flops, lockup latches and inversions of each chain are
written to ``scan_shift/chains.txt``.

The testbench holds test_mode and scan_en at 1 and every reset pin at 1, and runs scan_clk at
40 ns. It shifts a random pattern into each scan_in and reads each scan_out at the falling edge.
The shift must reproduce 128 bits of the pattern at a delay of exactly the chain's length, so a
chain that loses or gains a flip-flop, or takes a bit twice at a lockup latch, fails.

The netlist is simulated with cell models that Yosys writes from the typical Liberty file
(``read_liberty``), so every flip-flop and latch is a register with non-blocking assignments and
the trees have no delay. The clock gate sg13g2_slgcp_1 is described in Liberty by a state table
that read_liberty cannot model, and its function is written out in ``tests/clock_gate_model.v``.
The SRAMs use the kit's models in their functional form.

Four-state simulation
---------------------

``four_state_tb.sv`` is a bench of its own, separate from the sign-off testbench. It runs the
RTL in four states from unknown registers and memories, with all five clocks running, clk_core,
clk_cfg and clk_tx aligned at their edges and clk_rx at a phase of its own. It is the four-state
run that the design review asks for against its fifth finding, rows read before they were
written since the core reset.

.. list-table::
   :header-rows: 1

   * - Step
     - Stimulus
   * - start
     - every reset asserted for 300 ns, then released one domain after the other
   * - first cycle after the core reset
     - fcmd_accept sampled at the third clk_core edge after rst_core_n rises
   * - first cycle after the AXI4-Lite reset
     - a read of ID sampled at the third clk_cfg edge after rst_cfg_n rises
   * - traffic
     - fcmd_bx_reset, receive words on all twelve channels, and an accept every 60 core cycles
       at the reset latency of 100 BX, so the first accepts read rows that were never written
   * - resets alone in mid-traffic
     - rst_rx_n, rst_tx_n, rst_cfg_n (with a read of ACCEPTS after it) and rst_core_n (with an
       accept after it)

The control outputs are throttle (sampled at clk_core), up_data (at clk_tx), s_axi_awready,
s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp and scan_out
(at clk_cfg). The run ends with the counts of accepts, flagged events and frames, which show
that the accepts reached the readout. Note that an unknown condition in an ``if`` of the RTL takes
the else branch in simulation, so unknown row data that only steer a branch are not seen here.

Clock trees
-----------

``clock_tree.tcl`` reads the arrival of the rising edge at every register clock pin, lockup
latch gate and SRAM clock pin of each clock, taken midway between its early and late arrival.
Each pin is given the tree of the functional clock port that it reaches back through the tree,
so the four trees keep their names in the shift mode, where scan_clk feeds all of them. Each
tree is judged on its own. In the shift mode the spread over all four trees is shown as well but
not judged, because the lockup latches absorb the difference between the trees.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit (ns)
   * - latest arrival in a tree
     - 2.7
   * - latest minus earliest arrival in a tree
     - 0.5

For kiruna_drs_long the script also reads each latency-buffer macro's clock pin against the mean arrival of the 64 capture registers on its read data pins (``CHECKED_MACRO_LEAD``, master and bounds). The macro must arrive 0.15 to 0.40 ns ahead of them in the functional mode at slow, and ahead by at most 0.40 ns at every other mode and corner, where every delay is shorter. A macro pin counts in the spread of its tree like any other clock pin. ``make signoff-scripts-long-1.0-case`` runs the script with a bound of 0.60 to 0.80 ns, which the layout must fail.

The derivative's scan shift and four-state runs take copies of the benches in ``build/long-1.0/src/tests`` that name its top, and the 1,024-row macro's model.

Hold
----

``hold_share.tcl`` adds up the cells that the hold repair inserted (named hold followed by a
number) and every delay cell (sg13g2_dlygate), and divides their area by the area of all
standard cells without fill. The share must stay under 8%.

``hold_pairs.tcl`` writes the worst hold slack of every pair of launching and capturing clock at
each mode and corner, with its endpoint, into ``build/checks/kiruna_drs_hold.rpt``. That file,
headed by the share, is the hold report of the hand-off. Pairs without a hold check (the
crossings of clk_rx) are listed as such. The slack itself is judged by the sign-off command, so
this report lists it and judges nothing.

Utilization
-----------

``utilization.tcl`` divides the area of the cells and macros of the layout, without fill, by the
core area. It reads the start from the floorplan step's log (``2_1_floorplan.log``) and the
flow's own figure from the report of the same stage (``6_final_func.rpt`` for ``6_final.def``,
``3_place_func.rpt`` for ``3_place.def``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Rule
   * - utilization at the floorplan
     - 52% within one point
   * - design area
     - the flow's within 0.1%
   * - utilization
     - the flow's whole percent within half a point

TopMetal2
---------

``check_topmetal2.py`` reads the layer names of the kit's layer properties
(``sg13g2.lyp``) and counts the shapes on every layer named TopMetal2 (drawing, pin, text, fill
and the rest), over the whole hierarchy of kiruna_drs with the macros. With no shape on
TopMetal2 the kit's rule TM2.bR (5 um between wide TopMetal2 lines that run side by side for over
50 um) has nothing to measure.

Clock-path slew
---------------

``clock_slew.tcl`` first reads the mode's constraints as text for set_max_transition with
-clock_path. The constraints of both modes set no such limit at present, so the script says so
and passes without a timing run. Once a limit is set, the script reads the slew at every port and
pin that a clock reaches (tree buffers, clock gates and root muxes on both sides, and the clock
pins of registers, latches and SRAMs) at each mode and corner, and fails where one is over its
clock's limit. The first 20 pins over a limit at each mode and corner are listed in
``build/checks/clock_slew.rpt``.

Spoiled inputs
--------------

``make signoff-scripts-cases`` applies each case under ``tests/cases/signoff_scripts`` to a copy
of its input and runs the script, which must fail. A sed case that no longer changes its input
fails as well. The cases are kept apart from the floorplan check's cases in ``tests/cases``.

.. list-table::
   :header-rows: 1

   * - Case
     - Spoils
     - Script
   * - ``scan_shift_open_scan_enable.sed``
     - disconnects the SCE pin of one flip-flop in the final DEF
     - scan shift
   * - ``four_state_bvalid_without_reset.sed``
     - removes the reset value of s_axi_bvalid in a copy of the RTL
     - four-state
   * - ``clock_tree_weak_buffers.sed``
     - swaps every clock tree buffer for sg13g2_buf_1 in the final DEF
     - clock trees
   * - ``hold_share_delay_cells.sed``
     - turns every buffer of drive 1 and 2 into a delay cell in the final DEF
     - hold share
   * - ``utilization_extra_row.sed``
     - adds a row above the core in the final DEF
     - utilization
   * - ``topmetal2_strap.txt``
     - a layout of kiruna_drs in GDS text form with one TopMetal2 strap
     - TopMetal2
   * - ``clock_slew_limit.sdc``
     - adds a clock-path slew limit of 0.1 ns to both modes
     - clock-path slew
