Run 29: release 2.1
===================

Release 2.1 lays release 2.0's synthesized netlist out again inside release 1.2's boundary. Every stage from the floorplan on times the design with wire values fitted to the kit's extraction, the routed design is extracted and timed as sign-off does it, hold is repaired at the clock tree with delay cells, and each spare cluster that would have no usable clock gets a clock tap in the base layers. The netlist is held to the digest of release 2.0's (``release/2.1/netlist.sha256``), so the function, the gates and the cell count of the synthesized netlist are release 2.0's.

Wire values
-----------

The flow platform's values give every via a tenth of the kit's resistance and were correlated on other designs. Release 2.1's configuration names ``release/2.1/rc.tcl`` for every stage from the floorplan on. It reads the via resistances from the kit's technology LEF at run time (20 ohm on Via1 to Via4) and sources the generated ``release/2.1/wire_rc.tcl``. ``make rc-fit-2.1`` writes that file with ``scripts/fit_wire_rc.py`` from the estimator's own geometry of release 2.0's stages and the kit's nominal extraction of release 2.0's final layout (release 2.0.2's hand-off SPEF of the typical corner). The geometry comes from runs of the router's estimator with unit values on one layer at a time (``flow/estimate_geometry.tcl``): the global route's length per layer and vias per cut layer on ``5_1_grt.odb``, and the placement estimate on ``3_place.odb`` and ``4_cts.odb``. Only the 31,459 nets whose pins did not change between the global route and the final layout enter the fit. Resistance is fitted per layer after the vias are taken off at the kit's values, and capacitance per layer by non-negative least squares, scaled to a median ratio of 1.

.. list-table::
   :header-rows: 1

   * - Layer
     - R (ohm/um)
     - C (fF/um)
     - Global-route length, all nets (mm)
   * - Metal2
     - 0.4067
     - 0.1370
     - 445
   * - Metal3
     - 0.1552
     - 0.1641
     - 582
   * - Metal4
     - 0.3821
     - 0.1426
     - 598
   * - Metal5
     - 0.3402
     - 0.1347
     - 663
   * - placement, signal (set_wire_rc)
     - 0.4002
     - 0.1554
     -

Metal3's resistance lies well under the others, so the split of resistance between the layers is poorly determined, while the net totals are well fitted. Residuals of the fit on release 2.0's global route, estimate over extraction:

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - R median (p10, p90)
     - C median (p10, p90)
   * - signal
     - 30,041
     - 1.020 (0.930, 1.907)
     - 0.991 (0.771, 1.281)
   * - clock
     - 1,418
     - 1.079 (0.850, 1.746)
     - 1.161 (1.017, 1.329)
   * - signal, 100 um or more
     - 4,488
     - 0.992 (0.778, 1.273)
     - 0.990 (0.819, 1.217)

Some of the nets, from ``build/release-2.1/fit/wire_rc_report.txt``:

::

    net4822 (signal, 7 pins)
      estimated length um Metal2:26.8 Metal3:16.3 Metal4:101.2   vias Via1:7 Via2:8 Via3:5
      R extracted    446.22 ohm, estimated    451.73 (vias 399.6)   C extracted   20.006 fF, estimated   22.573
    u_latency_buffer/capture[34] (signal, 4 pins)
      estimated length um Metal2:400.9 Metal3:202.9 Metal4:207.0 Metal5:469.4   vias Via1:4 Via2:6 Via3:5 Via4:4
      R extracted   1134.16 ohm, estimated    813.00 (vias 379.7)   C extracted  200.100 fF, estimated  184.305
    clknet_leaf_6__00563_ (clock, 9 pins)
      estimated length um Metal2:33.4 Metal3:45.0 Metal4:3.5 Metal5:12.4   vias Via1:9 Via2:9 Via3:2 Via4:2
      R extracted    422.21 ohm, estimated    465.71 (vias 439.6)   C extracted   11.218 fF, estimated   12.776

Short nets are dominated by their vias, and one set of layer values cannot match signal and clock nets at once, since the clock nets' capacitance per length of global route is about 16% lower. A first fit on the detailed-route lengths of the final DEF matched the extraction on the routed wires but gave the global-route estimate R 1.47 and C 1.31, because the global route is longer and adds length at every pin.

The wire values hold one set for every corner. Given per corner with ``-corner``, the same values gave a median of R 1.42 and C 1.40 on release 2.0's global route, against 1.02 and 0.99 without it, because the router's estimator then changes its geometry (tools notes, section Release 2.1). Sign-off scales the capacitance of its extraction by 1.12 and 0.88 at the slow and fast corners, so the estimate lies about 11% under the slow extraction and 13% over the fast one. This misses the target of 5% at those corners and is listed in signoff/pending.

Flow against sign-off
---------------------

After detailed routing, ``release/2.1/eco_extract.tcl`` takes the place of the router's extraction in the routed repairs (``flow/eco.tcl`` and ``release/2.0/slew_repair.tcl`` source it). It writes the design as DEF, extracts it in OpenROAD with ``flow/handoff_parasitics.tcl`` (the kit's rules and via resistances, as sign-off and the hand-off do), scales the capacitance for the slow and fast corners and reads one SPEF per corner. The flow's last report is ``flow/final_timing.tcl``, run in OpenROAD on the kit's extraction of the final DEF, one mode and corner a session (``make release-2.1-timing``), and ``make correlation-2.1`` compares it with sign-off's endpoint slacks by name.

The 100 worst endpoints of each set, matched by name (``build/release-2.1/timing/endpoints.csv``). Before is release 2.0's layout with the old flow's own last report, the router's extraction and timer on its final database (typical rows timed with the typical libraries alone, since the old flow had no typical corner), against sign-off of release 2.0.2.

.. list-table::
   :header-rows: 1

   * - Set
     - Before: widest difference (endpoints over 0.020 ns)
     - Release 2.1: widest difference
   * - setup, func at slow
     - +0.162 ns at u_link_scheduler/word[14] (103 of 103)
     - 0.000 ns
   * - setup, shift at slow
     - +0.279 ns at scan_lockup_6_cfg/D (89 of 101)
     - 0.000 ns
   * - hold, func at slow, typical, fast
     - -0.070, +0.040, +0.071 ns (18, 9 and 20)
     - 0.000 ns
   * - hold, shift at slow, typical, fast
     - -0.141, +0.082, +0.070 ns (156, 142 and 147)
     - 0.000 ns

The flow's report equals sign-off's, because both time the same extraction with the same constraints one corner at a time. The widest figure over every endpoint row differed by 4e-6 ns in a trial on release 2.0's layout, where two paths tie.

The global route's estimates (``flow/grt_estimates.tcl`` at the global-route stage) against the final extraction, func mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (platform values)
     - Release 2.1
     - Target
   * - latest insertion, slow: clk_core, clk_rx, clk_tx, clk_cfg (ns)
     - +0.072, +0.176, -0.006, +0.093
     - +0.078, +0.039, +0.029, +0.007
     - within 0.10
   * - latest insertion, fast
     - +0.101, +0.210, +0.109, +0.043
     - +0.056, +0.087, +0.075, +0.017
     - within 0.10
   * - latest insertion, typical
     - not measured
     - +0.066, +0.070, +0.055, +0.015
     - within 0.10
   * - R, median ratio over unchanged nets
     - 0.440
     - 1.019 (32,192 nets)
     - within 10%
   * - C, median ratio: typical, slow, fast
     - 1.010 at slow, 1.285 at fast
     - 0.998, 0.891, 1.134
     - within 5%

Release 2.0's figures are its own global route on the platform's values against the kit's extraction of its final layout. The insertion is the midpoint of the early and late arrival at each register and macro clock pin, as the clock script takes it.

Hold
----

Release 2.0's stage databases, counted by instance name and master:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 2.0: hold cells (added)
     - Share of standard-cell area
     - Release 2.1: hold cells (added)
     - Share
   * - placement
     - 19 (19)
     - 0.05%
     - 0
     - 0%
   * - clock tree
     - 627 (608)
     - 1.24%
     - 663 (663)
     - 1.56%
   * - global route
     - 885 (258)
     - 1.68%
     - 791 (128)
     - 1.72%
   * - routed design, repairs
     - 2,059 (1,174)
     - 2.98%
     - 791 (0)
     - 1.72%

The figure of 843 buffers on 47 endpoints quoted before came from an earlier layout run of release 2.0, not from its stored databases, whose routed repair inserted 1,174 cells (1,147 sg13g2_buf_1) for 45 endpoints under the margin. Run again on a copy of release 2.0's routed design, that repair reproduced the same 1,174 cells. They served 911 pins, of which only 42 were under the 0.1 ns margin before the repair and none under 0, because the router's repair pads every end that meets the margin narrowly as well as those that miss it. By endpoint group:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Cells
     - Under 0.1 ns in the flow before
     - Sign-off at fast before, estimated (min)
   * - scan data inputs (SCD)
     - 662
     - 808
     - 15
     - 0.076
   * - SRAM data pins
     - 83
     - 141
     - 3
     - 0.031
   * - SRAM address and control
     - 31
     - 37
     - 3
     - 0.046
   * - AXI request inputs
     - 17
     - 17
     - 1
     - 0.081
   * - receive FIFO
     - 37
     - 37
     - 0
     - 0.126
   * - other registers
     - 64
     - 115
     - 20
     - 0.114

Only the fast corner asked for cells: no buffered pin was under 0.2 ns at slow. The SRAM pins are the exception to the router's extraction agreeing with sign-off's, where sign-off read up to 0.119 ns less slack. At a port register the need is small: for s_axi_wdata[22] to u_axi_slave/request_data[22] the register sits at the mean arrival, its 0.086 ns after the reference pin is the derate spread, and the need is 0.086 + 0.050 (uncertainty) - 0.097 (hold time) = 0.039 ns against 0.132 ns from the port to D. The flow read 0.0925 ns of slack, under the margin alone, and added one buf_1. The scan hop u_readout/buffer_data[0][1] to buffer_data[1][9]/SCD met the margin by 0.055 ns and was padded anyway.

Release 2.1 repairs hold at the tree on the new estimates with every sg13g2_buf_* barred, so the repair takes delay cells (642 of them), and limits each hold repair to the ends that miss the margin. The global route's repair adds 128 cells, most of them buf_1, because the flow's stock step does not take those settings. The routed design is repaired on the kit's extraction with a margin of 0.02 ns, and its worst hold of 0.060 ns left nothing to repair. No port register takes an earlier clock branch, and the constraints are release 2.0's. The final layout holds 669 delay cells and 122 buffers in hold cells, 11,079 um2.

Clock taps
----------

``release/2.1/clock_taps.tcl`` runs ahead of the tree. It runs the spare stage's own cover on the placed design (``SPARE_PLAN_POINTS``), which planned 77 cluster points, and the spare stage after routing takes these points first (``SPARE_SEED_POINTS``), 69 of them, before it covers the rest with 15 more clusters. A point needs a tap for a domain that has a gated register within 165 um of it and no ungated register within 135 um, and in clk_tx and clk_cfg, whose windows of sink arrivals are 62 to 133 ps and 3 to 6 ps wide, every register counts as gated. A tap is a like-load flip-flop (sg13g2_dfrbpq_1, D and RESET_B on a tie-high cell of its own, Q open, named clock_tap_DOMAIN_N) on the domain's ungated root, which the tree builder makes a leaf. The taps are held to 450 uW of estimated power, the cheaper domains first, because a trial with 73 taps gave 17.22 mW at sign-off against the goal of 16.5 mW. A trial without taps gave 15.98 mW.

The flow placed 25 taps: 11 of clk_core, 5 of clk_rx, 7 of clk_tx and 2 of clk_cfg. The tree put them on 22 leaf nets, 12 of which hold taps alone (1,230 um of wire) and 10 shared with registers (2,310 um). The tap flip-flops take 135 uW in sign-off's power run. Nine planned points were left without a tap by the budget.

The spare script counts a net as usable when a flip-flop on it, at the cluster's own distance, or through one buf_4, lands within the domain's window at every corner in both modes, timed on the kit's extraction by ``scripts/usable_clocks.tcl``, and a tap within 150 um serves a cluster too, since a fix can take the tap itself.

.. list-table::
   :header-rows: 1

   * - Domain
     - Taps
     - Cluster domains (a register within 150 um)
     - Served by a net, farthest
     - Served by a tap, farthest
     - Unserved
     - Release 2.0 unserved (farthest)
   * - clk_core
     - 11
     - 83
     - 72, 136.9 um
     - 0
     - 11
     - 22 of 81 (445.5 um)
   * - clk_rx
     - 5
     - 18
     - 15, 137.6 um
     - 1, 120.5 um
     - 2
     - 14 of 16 (1,214.5 um)
   * - clk_tx
     - 7
     - 10
     - 10, 128.0 um
     - 0
     - 0
     - 2 of 8 (1,327.8 um)
   * - clk_cfg
     - 2
     - 6
     - 0
     - 5, 123.7 um
     - 1
     - 4 of 4 (no usable net)

A tap's own leaf counts as a usable net where it has room, so most taps serve their clusters as nets. 14 of the 117 cluster domains miss the target of 150 um, the farthest c49 of clk_core at 885.4 um. Nine planned points were left without a tap by the budget, and some clusters stand at points that the cover added after routing, or where the planner counted on an ungated register nearby whose leaf was full or outside the window after the tree. This stands in signoff/pending. Release 2.0's figures come from the same check on its final layout with sign-off's parasitics. The spare cover of release 1.2 holds: 84 clusters (69 at planned points), every logic cell within 144.6 um and every register within 144.1 um of a cluster, none in a barred region, 25,099 um2 (3.73% of the standard-cell area). Blocks of rows kept free beside the east corridor (``release/2.1/macros.tcl``) gave the clusters room in the strip west of it, where a trial without them left 20 cells without a point within 140 um.

Trials of the tap plan, each a whole flow run on the fitted values:

.. list-table::
   :header-rows: 1

   * - Trial
     - Taps
     - Global route
     - Sign-off power
   * - every point where a cluster could stand
     - 73
     - no overflow
     - 17.22 mW
   * - no taps
     - 0
     - no overflow
     - 15.98 mW
   * - planned points, no budget
     - 34
     - 1 track over the adjusted capacity
     - not run
   * - planned points, 620 and 550 uW
     - 31, 29
     - 1 and 3 tracks over
     - not run
   * - planned points, 450 uW (release 2.1)
     - 25
     - no overflow
     - 16.04 mW

Each change of the plan moved the placement, and four of the five trials with planned points ended the global route with one to four tracks over the adjusted capacity in one to four gcells, although the router reported free tracks in each. A first plan-only cover also left every cell locked for the tree and the global route, which was found and put right before these trials.

Power, sign-off and the rest
----------------------------

``make signoff`` in the working build gave SIGNOFF PASS for kiruna_drs-2.1, 30 checks passed (the record check not applicable in that run, which wrote the record rows with ``--record``), and the figures below. In a clean clone of commit 71defca with build/ empty (run 29e), ``make signoff`` ended with exit 0 after 87.5 minutes, beside the older releases' run in a second clone. It built the final DEF and GDS byte for byte equal to the working build's and to ``release/2.1/layout.sha256``, gave SIGNOFF PASS for kiruna_drs-2.1 with 31 checks, the record check within its bars, and the same figures, and passed every project check, with the misses of signoff/pending reported as listed. Every other check of the specification and of release 2.0 stands.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.0.2
   * - power at the workload run, taps included
     - 16.04 mW (clock 4.48 mW, goal 16.5 mW)
     - 15.83 mW
   * - setup, func and shift at slow
     - +0.710 ns, +16.585 ns
     - +0.656 ns, +15.512 ns
   * - hold, func at slow, typical, fast
     - +0.220, +0.163, +0.060 ns
     - +0.359, +0.196, +0.114 ns
   * - hold, shift at slow, typical, fast
     - +0.220, +0.142, +0.060 ns
     - +0.294, +0.146, +0.067 ns
   * - clock latency and skew (sign-off)
     - 1.872 ns, 0.291 ns
     - 2.245 ns, 0.290 ns
   * - latest sink and widest spread of a tree (clock script)
     - 1.983 ns, 0.374 ns
     - 2.371 ns, 0.362 ns
   * - hold cells (hold-share script)
     - 1.72% (122 hold buffers, 675 delay cells)
     - 2.98%
   * - static IR drop
     - 0.057%
     - 0.051%
   * - DRC, LVS, global route
     - 0 markers, clean, no overflow
     - the same
   * - spare cells
     - 84 clusters, 3.73%
     - 85 clusters, 3.74%

The hand-off of the working build and of the clean clone matched the fifteen committed checksums, and its SPEF check found every one of the 5,928 port figures equal to sign-off's. Every view moved from release 2.0.2's, since the trees are about 0.37 ns shorter: ``make views-table-2.1`` lists 7,271 figures of all 260 ports in ``doc/views_2_1.csv``, up to -0.904 ns at the clock to output of up_data[12] and +0.552 and -0.575 ns at the setup and hold of s_axi_wdata[30], and the integration notes, section Release 2.1, sum them up by interface.

The hold slack at fast is 0.054 ns lower than release 2.0.2's, because the routed design's repair now keeps a margin of 0.02 ns on sign-off's own extraction, where release 2.0's padded 911 pins. The final DEF's supply stripes equal release 1.2's (36,902 shapes, compared once for this record). The final DEF and GDS of the working build and of a trial in another folder were equal byte for byte.

In the same clone ``signoff run --release`` gave SIGNOFF PASS with 31 checks (run 29f), with 28 of the 30 mutants of the "all" draw and 18 of the 20 of the control draw caught by the design's own bench. A second clean clone of the same commit gave SIGNOFF PASS for release 2.0.2 in ``make signoff-2.0.2``, with its final DEF and GDS at release 2.0's digests, its fifteen hand-off files at ``release/2.0.2/handoff.sha256`` and its SPEF check at 0.000 ns, and ``make check-rc-2.1`` wrote the wire values again byte for byte (run 29g). ``make signoff-1.2`` then gave SIGNOFF PASS for kiruna_drs-1.2 with its own checks passed, and ``make signoff-1.1`` SIGNOFF PASS for kiruna_drs-1.1, whose project scripts and verification had not ended when this record was written. ``make signoff-1.0`` gave SIGNOFF PASS with its checks passed in a third clean clone of the same commit (run 29h). ``.ci/run`` passed its 19 steps in 13.0 minutes on eight CPUs with an empty HOME, in a fresh clone of commit b8e47a1, beside runs 29g and 29h (run 29j).

What was not run
----------------

- The kit's extra DRC rules are not part of ``make signoff``. They ran in a run of their own on the final layout of the working build, which equals the clean clone's byte for byte (``signoff run`` with ``[decks] extra_rules = true`` in a copy of the configuration and ``--only drc``): six tiles, 0 markers, 63 min on three CPUs beside other runs (run 29i).
- The taps' power is the tap flip-flops' own 135 uW and the difference of whole runs, since the tree is built anew in each. The clock tree with taps was not compared with a tree without them on the same placement.
- The floorplan and scan check counts the scan flip-flops of the design and the spares, and not the taps, which are plain flip-flops outside the chains.
- The global route's estimated capacitance misses 5% at the slow and fast corners, as above, and is listed in signoff/pending.
- The wire values were fitted on release 2.0's layout and checked on release 2.1's by the correlation table only.
