Placed design
=============

The netlist of this run has 25,362 cells with the nine macros, 1,768 of them buffers, and 6,334
registers. It was built from a clean tree by ``make check-floorplan``, ``make picture`` and
``make congestion``, which took 57 s together.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 1,410.2 by 2,109.2 um
   * - core
     - 1,400.6 by 2,101.7 um
   * - utilization at the floorplan, by the check
     - 52.4%
   * - utilization once placed
     - 54.2%
   * - area of cells and macros
     - 1,580,609 um2
   * - scan chains
     - eight of 791 or 792 flip-flops, 24 lockup latches
   * - scan_en tree
     - 906 buffers in four levels
   * - trial route overflow
     - 101 tracks on 95 gcell edges, all with free tracks

The worst setup path of each group at the slow corner, with ideal clocks and wires estimated
from the placement, in the functional mode:

.. list-table::
   :header-rows: 1

   * - Group
     - Startpoint
     - Endpoint
     - Slack (ns)
   * - clk_core
     - u_latency_buffer/u_lb_sram2/u_macro
     - u_latency_buffer/capture[132]
     - +0.585
   * - clk_cfg
     - scan_lockup_3_cfg (lockup latch on clk_tx)
     - u_axi_slave/request_address[11], SCD
     - +1.878
   * - clk_rx
     - g_rx_fifo[1].u_rx_fifo/data_q[4]
     - scan_lockup_7_tx
     - +5.014
   * - clk_tx
     - u_config_regs/core_running
     - g_uplink[0].u_uplink_tx/core_running_sampled
     - +5.874
   * - bounded crossings of clk_rx
     - g_rx_fifo[9].u_rx_fifo/storage[1][9]
     - u_latency_buffer/row[153]
     - +6.305
   * - recovery
     - u_reset_sync_core/stage_2
     - g_lane[3].u_lane_packer/queue_word[125], RESET_B
     - +1.218

The total negative slack is 0. In the shift mode the worst setup slack is +17.119 ns. The worst
hold slack is -0.414 ns with ideal clocks, at the data inputs of the latency buffers, as the
specification expects before the tree and its hold repair.

The clk_core target of -0.42 ns and the limit of 5% of each other period are met. These
figures rest on estimated wires and ideal clocks, and the port budgets count from the clock
edge, since there is no tree yet.

One trial in a scratch folder ran the clock tree step on an earlier placement, to see that
``flow/post_cts.tcl`` reads the constraints again and repairs. It did, and put in 444 hold
buffers. The stock tree settings left clk_core at 1.72 to 2.38 ns of latency (655 ps of skew)
and clk_tx at 0.68 to 1.22 ns (543 ps), both over the specification's 0.5 ns, against 0.49 ns
for clk_cfg. The three synchronous trees are therefore far from balanced, and the tree is the
next stage's work.

The sign-off command's early run on the placed DEF passes its checks of the constrained paths
(19 items) and of the exceptions (3), and fails its check of the constraints on the budgets that
this flow chooses for the reset and scan ports and for the functional ports in the shift mode,
since the sign-off configuration lists no port entry for them yet::

    FAIL  sdc          20 of 24 items passed, 35 s
            fail input_delay/func: rst_cfg_n: no [[timing.port]] gives input_ns
            fail input_delay/shift: fcmd_accept, fcmd_bx_reset, rx_data[0] and 180 more: no [[timing.port]] gives input_ns

A scratch copy of the configuration with three port entries for these budgets (resets and scan
ports at half a period in the functional mode, every port at 10 ns in the shift mode) passed all
24 items.

Not run: detailed routing, extraction, the full sign-off, equivalence of the netlist and the
RTL, and a simulation of the chains.
