Run 25: layout of release 2.0
=============================

Release 2.0 is synthesized, placed, clocked and routed anew by release 1.0's flow with the settings of release/2.0/config.mk, inside release 1.2's outline (die 1,410.72 x 2,109.24 um, core 4.80 3.78 1,405.92 2,105.46 um). The floorplan hook places all 260 signal pins where release 1.2's final DEF has them, fixed, and reads each shape back. The macros are placed by release 1.0's script, which gives release 1.2's places for the same core, and ``make check-floorplan-2.0`` holds all nine to release 1.2's place and orientation (its spoiled copy, one latency-buffer macro moved by a site, fails with ``FAIL u_lb_sram1 at (100.320, 1659.420) N``). The start utilization of the fixed outline is 51.3%. The flow runs from synthesis to GDS in about 2.5 minutes on 8 threads, and its final DEF was the same in three builds.

Placement and global route
--------------------------

The first run, on release 1.1's RTL with the patch still empty, ended its global route 11 tracks over the adjusted capacity in 8 gcells at the east mouth of the third derandomizer channel (x 1332 to 1339 um, y 540 to 605 um), the spot that overflowed in releases 1.0 and 1.1 as well, and was stopped there. The east mouth of every derandomizer and frame-buffer channel is now a blockage, which the placer leaves empty, and the next global route ended with no overflow. With the gating RTL the route also ends with no overflow without these blockages, for 2.4% less wire, and they are kept because that mouth overflowed in three earlier layouts. The global-route stage now fails on any gcell left over its adjusted capacity (``check-global-route``, with two spoiled logs that must fail it).

The placer left the clock gates far from their groups. Each gate's clock output drives its group's flip-flops, but its enable pulls it toward the logic that forms the enable.

.. list-table:: Distance from each of the 131 gates to its group
   :header-rows: 1

   * - 
     - To the group's centre, median
     - To the group's centre, largest
     - To the nearest register, largest
     - Outside the group's box
   * - after global placement
     - 100.2 um
     - 478.8 um
     - 130.4 um
     - 61
   * - after the move and legalization
     - 14.7 um
     - 121.4 um
     - 56.0 um
     - 1

A hook before detailed placement moves each gate to the centre of its flip-flops (release/2.0/clock_gates.tcl), and legalization places it in the nearest free site. 120 of the 131 gates then stand within 25 um of their group's centre. The others belong to groups that span two or three macro channels (the latency buffer's first capture part between y 1,355 and 1,884 um, the derandomizers' pointer groups, the first receive FIFO's entry 0), whose centre falls on a macro, and each of them stands in one of its channels. Against a trial without the move, the clk_core tree has 57 fewer buffers (1,002 against 1,059), but its insertion delay is about 0.2 ns longer (1.89 to 2.11 ns against 1.66 to 1.89 ns at the tree stage), because every gated branch now starts at its group.

Clock trees
-----------

The trees are built by release 1.0's settings: clusters of at most 8 sinks, IHP's fanout limit, which binds on every clock net, a skew bound of 0.2 ns, and the balance of the clk_core, clk_cfg and clk_tx trees after the build. The tree builder sizes each buffer by its load: leaves are buf_4 where eight clock pins stand close together and buf_8 where the cluster's wire is longer, buf_16 drives the long trunks near the roots, and buf_1 and buf_2 pad the ungated branches of clk_core, which would otherwise run early against the gated ones, and the small subtrees. The gated groups' subtrees have one to four levels below their gate.

.. list-table:: Trees of the final layout (flow's extraction, slow corner)
   :header-rows: 1

   * - Domain
     - Insertion (ns)
     - Skew (ns)
     - Root tree
   * - clk_core
     - 1.886 to 2.194
     - 0.308
     - 157 buffers, 5 to 11 levels, to 169 flip-flops, 13 macro clock pins and 71 gates
   * - clk_rx
     - 2.041 to 2.138
     - 0.097
     - 64 buffers, to 122 flip-flops and 60 gates
   * - clk_tx
     - 1.995 to 2.126
     - 0.130
     - 41 buffers, 10 and 11 levels
   * - clk_cfg
     - 2.121 to 2.125
     - 0.004
     - 27 buffers, 14 levels, most of them the balance chain

On sign-off's parasitics the project's clock-tree script gives a latest arrival of 2.371 ns against 2.7 ns and a widest spread of 0.362 ns against 0.5 ns, in 24 trees at every mode and corner. Release 1.2's figures were 2.050 and 0.267 ns, so the gates cost about 0.3 ns of insertion delay.

.. list-table:: Clock power by tree, sign-off's workload run (mW)
   :header-rows: 1

   * - Tree
     - Release 1.2
     - Release 2.0
   * - clk_core, root to the leaves and gates
     - 5.211
     - 1.903
   * - below the clk_core gates
     - 0.695
     - 0.989
   * - clk_rx, root to the leaves and gates
     - 1.758
     - 0.541
   * - below the clk_rx gates
     - 
     - 0.202
   * - clk_tx, clk_cfg
     - 0.176, 0.126
     - 0.178, 0.178
   * - clock muxes and gates
     - 0.074
     - 0.339

``make power-report-2.0`` gives every gate's subtree by level (build/power/2.0/trees.csv). The clk_core root tree holds 134 buffers, of which 8 levels stand above the gates, and the four lanes' subtrees hold 70 or 71 buffers each at 0.14 to 0.16 mW, as in release 1.2.

Closure
-------

.. list-table:: Runs of the release 2.0 flow
   :header-rows: 1

   * - Run
     - Stage
     - Setup (ns)
     - Hold (ns)
     - Overflow
     - Router markers
     - Design area (um2)
   * - 1, release 1.1's RTL
     - global route
     - +0.536
     - +0.097
     - 11 tracks, stopped
     - 
     - 1,606,564
   * - 2, mouth blockages
     - final
     - +0.687
     - +0.122
     - 0
     - 0
     - 1,608,358
   * - 3, gating RTL
     - final
     - +0.574
     - +0.121
     - 0
     - 0
     - 
   * - 4, with the slew step
     - placement, tree, global route
     - +0.384, +0.405, +0.648
     - ideal, +0.100, +0.090
     - 0
     - 
     - 1,558,206 to 1,596,143
   * - 4
     - final
     - +0.574
     - +0.121 (shift +0.044)
     - 0
     - 0
     - 1,602,340 (54.4%)

Sign-off's first run on the layout of run 3 failed its electrical check at the second frame buffer's A_DIN[5], 0.629 ns of slew against 0.595 ns. The repair stage on the routed design had left one buf_1 driving the pin over about 200 um, which the flow's extraction saw at 0.564 ns. The flow now repairs slews once more on the extracted wires after the repairs (release/2.0/slew_repair.tcl), and the worst slew is then 0.40 ns at the first latency buffer's A_ADDR[2]. The repair on the routed design put in 843 hold buffers for 47 endpoints, mostly the AXI request inputs and SRAM data pins, and the hold cells are 2.98% of the standard-cell area, against 1.83% in release 1.2.

Spare cells
-----------

Release 1.2's stage failed on every final layout of this flow: 156 logic cells without a point with room for a cluster within 140 um on run 2, and 261 on run 4. The latency-buffer channel under the second macro was 45 to 68% full, against 11 to 55% in release 1.1, with 12 gaps wide enough for a spare flip-flop against 71, and the east end of the frame-buffer channels had none. A trial with clusters spread up to 60 um along the rows still left 146 cells uncovered. The flow now keeps 32 blocks of three rows by 36 um free in the macro channels, at most 200 um apart along each (SPARE_ROOM), and frees them just before the stage (release/2.0/spare_room.tcl).

The next stage run found room everywhere but stopped when its legalizer moved the 16 cells of one cluster beside the south pins by up to 43 um (spare_c39 at 457 um, 26 um). A single spare flip-flop placed there alone moved by 24 um as well. The region that keeps the port registers of rst_core_n, fcmd_accept and fcmd_bx_reset beside their pins (456.48 to 496.20 um by 3.78 to 41.58 um) keeps every other cell out in legalization, while the stage's cover counts its free sites. The five port-register regions are removed with the blocks, when every placed cell is already locked, and the stage then placed 85 clusters of 1,755 cells (25,420 um2, 3.74% of the standard-cell area), the widest 17.8 um from its centre, with every logic cell within 147.5 um and every register within 143.0 um of a cluster. No port's net was rerouted, and setup and hold stayed at +0.728 and +0.113 ns in the stage's own timing.

Counting only ungated leaves, 65 clusters have a gated clk_core leaf with room nearer than any ungated one, and 73 a gated clk_rx leaf, since 706 of the 753 clk_core leaf nets and 167 of the 183 clk_rx leaf nets stand behind a gate. The farthest ungated clk_core leaf with room is 727.8 um from its cluster. On release 1.2's layout the same count moves 30 of 86 clusters off their nearest clk_core leaf.
