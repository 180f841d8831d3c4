Functional ECO of release 1.1 on the layout of release 1.0
==========================================================

Release 1.1 changes the link rule of the scheduler (design review case 21). The change is made as
an ECO on the final database of release 1.0, whose DEF is the same file as that of the release run
(record 16). This record covers two ECOs: the first, with the rule that the plan of release 1.1
named, and the second, with the rule that replaced it after the first was shown to break the order
of a lane's frames (design review case 30). The figures of the second come from the layout that
commit 024bd98 builds, with partial sign-off runs (frozen, slack, electrical, clocks, routing,
placement); the whole runs are in record 20.

First ECO
---------

The first rule kept an event of the lane served last on the link of its lane's frame. Comparing
the two RTL versions of drs_link_scheduler register by register gave 44 removed registers and two
with a new next state (hold_active and hold_link). The stage copied the 96 cells of those two
registers' fan-in cones from the new netlist, removed the 44 registers with the 246 cells that fed
only them, evened out the scan chains and repaired the new logic. Its whole sign-off run gave
SIGNOFF PASS (commit c038e4a's layout, setup +0.634 ns and hold +0.096 ns). The proof of the order
rule then showed the rule wrong, and that layout was not released.

Two faults of the stage were found on that layout and mended for the second:

- The register comparison took every equal named wire as a cut point, so a changed wire could
  hide the registers behind it. Only registers and ports keep their names now, and each register's
  next state is compared as a function of registers and inputs alone. On the first rule this gives
  the same two registers; on the second it gives 69.
- The first way of evening out the scan chains moved blocks of clk_cfg flip-flops from the ends of
  the long chains to the ends of the short ones, beside the AXI ports. The views against release
  1.0 then moved s_axi_arready's clock to output by 0.127 ns, because that flip-flop drives the
  port and took a new scan load. Buffers beside each new scan connection did not mend it, since
  there are no free sites beside the AXI flip-flops. The chains are now evened out across the
  boundaries of their clk_core bands, where neighbouring chains pass closest, and no flip-flop that
  drives a port gets a new scan load.

Second ECO
----------

The corrected rule writes every frame by credit, and an event of the lane served last waits until
that lane's frame has started. The comparison gave 45 removed registers (previous_link,
previous_start, previous_waiting and hold_link), 10 new ones (last_start and last_waiting) and 69
with a new next state, because the start of a frame now depends on the wait::

    register changes of drs_link_scheduler: 45 removed, 10 added, 69 changed, 183 points equal
    cones: 560 cells and 204 leaf nets behind 79 registers
    eco: 619 dead cells removed

The ten new registers are scan flip-flops, each on the clock, reset and scan-enable nets of the
nearest scheduler register of the same clock and reset whose net has room for one more load, and
each joins that register's scan chain right after it. A first version took all three nets of the
nearest register alone, which put 15 sinks on one clock leaf against the fanout limit of 8. The
chains were then evened out across five band boundaries with 50 to 104 um of new connections::

    eco: scan chains of 794 794 794 777 776 794 794 794 flip-flops
    eco: scan chains of 790 790 790 789 789 789 790 790 flip-flops

The new cones cross the east column from the derandomizer pointers to the scheduler. Repaired
against the router's own extraction alone, their weak cells on long wires (slews up to 1.96 ns)
left sign-off's setup at slow at +0.262 ns, on a path from words into read_enable, where the
router's report gave +0.683 ns for the whole design. The stage now holds the slews of the new
nets to 0.75 ns while it repairs them, with every net and cell of the start left as it was. A first version also let the repair move 16 cells of the start
by one site off the supply rails that sag most. The cells of the start are now locked from the
removal of the fill to the end of the stage.

Placed at the mean place of their nets, 154 of the new cells fell into the east mouth of the
third derandomizer channel, the tightest spot of release 1.0's global route. The incremental route
of the ECO ended 43 tracks over the adjusted capacity at 37 gcell edges, and a fresh global route
of the ECO'd placement (all signal wires removed, the flow's layers and adjustments) ended 136
tracks over at 100 edges, where the same route of release 1.0's final placement ends with none::

    [INFO GRT-0752] Incremental routing of 1124 nets left an overflow of 46. Rerouting them with the nets around the congestion, in up to 50 passes.
    [INFO GRT-9010] 37 gcell edges exceed the adjusted capacity by 43 tracks; all have free tracks.
    [INFO GRT-9010] 100 gcell edges exceed the adjusted capacity by 136 tracks; all have free tracks.

The stage now spreads the new cells by an incremental, routability-driven global placement around
the held cells of the start before it legalizes them. The incremental route then left an overflow
of 3 that its own passes cleared, and the fresh global route of the placement ends with none.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (record 16)
     - Release 1.1, second ECO
   * - setup slack, func, slow, typical, fast (ns)
     - +0.633, +2.579, +2.886
     - +0.633, +2.569, +2.879
   * - setup slack, shift, slow, typical, fast (ns)
     - +16.815, +17.651, +18.094
     - +16.797, +17.642, +18.089
   * - hold slack, func, slow, typical, fast (ns)
     - +0.366, +0.207, +0.105
     - +0.334, +0.193, +0.099
   * - hold slack, shift, slow, typical, fast (ns)
     - +0.281, +0.162, +0.096
     - +0.282, +0.163, +0.096
   * - global route, tracks over the adjusted capacity
     - 0
     - 0 (43 before the spreading)

The frozen check compared the final DEF with release 1.0's. It allowed by exact names the 664
removed cells and the 58 changes of the clock trees (45 removed and 10 new sinks, and three leaf
buffers whose every sink was removed), with no name left over, and found no other change of the
ports, pins, pin order, outline, placement or clock trees.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - First ECO
     - Second ECO
   * - cells added (new logic and buffers of repair)
     - 129
     - 654
   * - cells removed
     - 290
     - 664
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 666
     - 1,745

The router's rework beside the new logic also rerouted a clk_tx trunk net
(clknet_3_0_0__00567_), which moved up_data[4]'s clock to output in the views by 0.025 ns at slow.
Record 19 gives the comparison of the views of both releases.
