Functional ECO of release 1.1 on the layout of release 1.0
==========================================================

Release 1.1 changes the link rule of the scheduler (design review case 21). The change was
made as an ECO on the final database of release 1.0, whose DEF is the same file as that of the
release run (record 16). The figures below come from the whole sign-off run of the layout that commit
c038e4a builds, with the release 1.1 bench as it stood then.

The new RTL was synthesized again (25,114 cells against release 1.0's 25,815 at synthesis) and
the two versions of drs_link_scheduler were compared register by register. 610 points proved
equal, the 44 registers previous_link, previous_start and previous_waiting are gone, and only
hold_active and hold_link take a new next state. The fan-in cones of those two registers in the
new netlist hold 96 cells and end on 81 nets of registers, mostly the read and completed
pointers of the four derandomizers, which feed the round robin. The stage copied the cones into
the database and took out the 44 registers with the 246 cells that fed only them, among them
three leaf clock buffers whose every sink was removed.

The scan chains were then closed over the removed flip-flops, which left chains 3 and 4 at 770
and 774 flip-flops against 794 for the others. The first version moved blocks of clk_cfg
flip-flops from the ends of the long chains to the ends of the short ones, beside the AXI ports.
Its views against release 1.0's moved s_axi_arready's clock to output by 0.127 ns at slow,
because that flip-flop drives the port and took a new scan load. Buffers beside each new scan
connection did not mend it: there are no free sites beside the AXI flip-flops, legalization put
the buffers up to 100 um away, and the router's rework of neighbouring nets there still moved
the setup of s_axi_wdata[31] by 0.064 ns. The stage now moves blocks of clk_core flip-flops
across the band boundaries of neighbouring chains, where their runs pass closest, and no
flip-flop that drives a port gets a new scan load::

    scan 5 flip-flops from chain 0, ... to chain 1, ..., 61.0 um of new connections
    scan 10 flip-flops from chain 1, ... to chain 2, ..., 61.5 um of new connections
    scan 16 flip-flops from chain 2, ... to chain 3, ..., 66.8 um of new connections
    scan 2 flip-flops from chain 4, ... to chain 3, ..., 56.3 um of new connections
    scan 16 flip-flops from chain 5, ... to chain 4, ..., 96.5 um of new connections
    scan 10 flip-flops from chain 6, ... to chain 5, ..., 119.3 um of new connections
    scan 5 flip-flops from chain 7, ... to chain 6, ..., 35.7 um of new connections
    eco: scan chains of 789 789 788 788 788 788 789 789 flip-flops

Repair on placement estimates then buffered the long nets of the new logic (its worst path,
from a derandomizer pointer to hold_active, came out at -1.996 ns before repair and +0.472 ns
after it), with every cell of the start held and kept as it was. The incremental global route
and the detailed route of the changed nets ended with no violation, and the flow's report of the
routed database gave setup +0.683 ns and hold +0.115 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (record 16)
     - Release 1.1 ECO
   * - setup slack, func, slow, typical, fast (ns)
     - +0.633, +2.579, +2.886
     - +0.634, +2.572, +2.882
   * - setup slack, shift, slow (ns)
     - +16.815
     - +16.796
   * - hold slack, func, slow, typical, fast (ns)
     - +0.366, +0.207, +0.105
     - +0.305, +0.175, +0.104
   * - hold slack, shift, slow, typical, fast (ns)
     - +0.281, +0.162, +0.096
     - +0.281, +0.162, +0.096
   * - clock latency, skew (ns)
     - 1.970, 0.241
     - 1.971, 0.248
   * - cells in the synthesized netlist, logic cells
     - 25,815, 23,940
     - 25,114, 23,487
   * - cell area, utilization
     - 664,615 um2, 54.8%
     - 660,902 um2, 54.7%
   * - IR drop, power
     - 0.060% at 29.3 mW
     - 0.063% at 29.0 mW
   * - DRC markers of the main rules, LVS, router violations
     - 0, clean, 0
     - 0, clean, 0

The worst setup path is still the latency-buffer read into its capture registers, and the worst
hold still the shift path at the fast corner, so the ECO moved neither. The func hold at slow fell
from +0.366 to +0.305 ns on a frame-buffer address into its macro, which the new logic does not
reach, and which is far from the worst.

The frozen check compared the final DEF with release 1.0's and allowed, by exact names, the 290
removed cells and the 47 changes of the clock trees (the 44 removed sinks and the three leaf
buffers), with no name left over::

    PASS  frozen       7 of 7 items passed, 174 s
            note: placement: frozen.except allows 290 changes
            note: clock_tree: frozen.except allows 47 changes

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Value
   * - cells added (new logic and repair buffers)
     - 129
   * - cells removed
     - 290
   * - cells resized
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - 666

Ports, pins, pin order, outline, placement and the clock trees are otherwise unchanged. The
hand-off views of the ECO'd layout were compared with those of release 1.0 (rebuilt in the same
checkout, and identical to the release's files) at every table entry of every port: every delay
and constraint lies within 0.020 ns and every pin capacitance within 0.3 fF.

Not checked here: the extra DRC rules, which the routine configuration leaves out, and the
release 1.1 bench, which was still being written; the sign-off run of the release (record 19)
covers both.
