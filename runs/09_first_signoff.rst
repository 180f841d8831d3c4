First whole sign-off run
========================

The first run of ``signoff run signoff/kiruna_drs.toml`` took the GDS and DEF of the layout after
the first repairs on the routed design, with the balance chains still between the clock ports
and the root muxes. Fourteen checks passed, among them placement, antenna, grid, macros,
corners, clocks, exceptions, constrained, sdc, routing and lvs. Setup and hold passed in the
functional mode at every corner. The run was stopped after 83 minutes, while one tile of the
kit's extra DRC rules was still running on one core. Every other tile, and the front-end and
back-end rules, had reported no marker.

The lines of the report that failed::

    ERROR rtl          0 of 1 items passed, 23 s
            error run: yosys exited with 1: .../layout/final.v:136335: ERROR: Cannot add cell `\scan_en_tree_0_0'
            because a signal with the same name was already created at .../layout/final.v:30842.7-30842.23!
    FAIL  bench        0 of 1 items passed, 43 s
            fail run/test=workload: BENCH FAIL (1056 errors), after: ERROR at 7451.136 ns: lane 0 header of
            trigger 4 (BX 242 slot 0): BX number 141, W 4, expected 142, W 4
    FAIL  parasitics   0 of 3 items passed, 125 s
            fail slow_1p08V_125C: 747 of 34870 loaded nets have no or partial parasitics (unrouted or open?):
            scan_en_tree_0_0, scan_en_tree_0_1, ...
    FAIL  electrical   14 of 19 items passed, 126 s
            fail capacitance/func/slow_1p08V_125C: 9 pins over; worst load_slew3747/X 348.9 fF (at most 300)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: clk_rx
    FAIL  slack        30 of 36 items passed, 130 s
            fail output_hold/shift/slow_1p08V_125C: -0.5528 ns (at least 0), u_axi_slave/s_axi_bresp[0]$_DFFE_PP0P_/Q
            to s_axi_bresp[0]; 59 of 66 endpoints miss, by 21.82 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.24213 ns (at least 0), u_axi_slave/request_data[2]$_DFFE_PP0P_/Q
            to u_config_regs/latency[2]$_DFFE_PP1P_/D; 185 of 13256 endpoints miss, by 21.08 ns in all

The same netlist error stopped structure, crossings, equiv, power, ir and the gate-level run of
gatesim, and the testbench failure stopped coverage, mutants and the other gate-level run.

Causes and fixes
----------------

The scan stitch named each scan_en buffer and the net that it drives alike, which Verilog does
not allow, so the netlist written from the layout could not be read. The nets now end in
``_out``. The same nets were the 747 nets without parasitics.

The capacitance misses lie between the flow's extraction and sign-off's, which loads the wires
12% more at the slow corner. Every repair now keeps 15% of the capacitance and slew limits in
hand.

clk_rx drove its root muxes straight from the pin. Every clock port without a buffer now gets
one at the tree stage.

The shift-mode hold misses came from the balance chains, which stood ahead of the root muxes
and so left the cfg tree 1.1 ns early whenever scan_clk drove it. The chains now stand behind
the muxes, the four muxes stand beside the scan_clk pin, and the repair on the routed design
adds buffers ahead of the scan inputs of the early muxes (records 07 and 08).

The testbench failure comes from the RTL and the testbench, which this flow does not change.
It stands in the pending list.

.. list-table::
   :header-rows: 1

   * - Figure
     - This run
     - Layout of the next run, by the flow's own timing
   * - functional mode, worst setup and hold slack (ns)
     - met (sign-off)
     - +0.659, +0.121
   * - shift mode, worst hold slack (ns)
     - -0.553 (sign-off, output hold)
     - +0.049
   * - scan_clk latency in the shift mode (ns)
     - 1.96 to 3.47 (flow, same structure)
     - 1.56 to 1.85
   * - hold cells, share of standard-cell area
     - 0.80%
     - 1.35%

Not checked in this run: the fourth tile of the extra DRC rules, and every check that the
netlist error or the testbench failure stopped.
