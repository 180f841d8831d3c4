Release 1.2: the clean-clone runs, the hand-off and the release run
===================================================================

Release 1.2 is the layout of record 21's second stage (commit 7156bee, DEF md5 895d7065...). One
clone of commit 132093b, with build/ empty, ran in turn ``make signoff``, ``make handoff-1.1``
and ``make handoff`` side by side, ``make handoff-compare`` and ``signoff run
signoff/kiruna_drs.toml --release``. The older releases were rebuilt and signed off in a clone of
commit c7ef9dd, whose sources of releases 1.0 and 1.1 are those of commit 132093b: the commits
between them changed only the spare stage, the spare script, the documents and the run records.
``.ci/run`` ran in a third clone of commit 132093b with an empty HOME.

Release 1.2
-----------

``make signoff`` built release 1.0's flow, release 1.1's ECO and release 1.2's spare stage to GDS,
with the same final DEF files as the working tree (release 1.0 9707294..., release 1.1
41b0b4f6..., release 1.2 895d7065...), and took 32 minutes. The sign-off command passed every
check, with the lock compared, the record within its bars and the frozen check against release
1.1's final DEF::

    PASS  frozen       8 of 8 items passed
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kiruna_drs-1.2: 31 passed; not applicable: rebuilt, levels, faults
    PASS signoff scripts of release 1.2: all 7
    PASS spares: 86 clusters of 1777 cells, 3.74% of 688,527 um2 of standard cells, spread 26.9 um, logic within 146.1 um and registers within 143.3 um of a cluster centre
    spares_cluster_moved: fails as it must
    spares_input_open: fails as it must
    spares_mix_swapped: fails as it must

The predictor model, the proofs of mutants 18 and 90, the proofs of the link rule, of the links'
timing and of the start order, and the copies without the wait that must fail them passed in the
same run, which ended with status 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, clone of c7ef9dd
     - Release 1.2, clone of 132093b
   * - setup slack, func, slow, typical, fast (ns)
     - +0.633, +2.569, +2.879
     - +0.633, +2.569, +2.879
   * - setup slack, shift, slow (ns)
     - +16.797
     - +16.796
   * - hold slack, func, slow, typical, fast (ns)
     - +0.334, +0.193, +0.099
     - +0.335, +0.193, +0.099
   * - hold slack, shift, slow, typical, fast (ns)
     - +0.282, +0.163, +0.096
     - +0.282, +0.163, +0.096
   * - clock latency, skew (ns)
     - 1.971, 0.251
     - 1.971, 0.251
   * - latest sink, widest spread of a tree (ns)
     - 2.050, 0.267
     - 2.050, 0.267
   * - hold cells
     - 1.83%
     - 1.83%, unused spares left out
   * - power, leakage, IR drop
     - 29.07 mW, 10.11 uW, 0.062%
     - 29.08 mW, 10.42 uW, 0.062%
   * - standard-cell area, utilization
     - 662,786 um2, 54.8%
     - 688,527 um2, 55.7%
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 654, 664, 0, 0; 1,745 (against release 1.0)
     - 1,777, 0, 0, 0; 708 (against release 1.1)

Worst paths
-----------

Each mode's worst setup path is at the slow corner and its worst hold path at the fast corner, and
all four are those of release 1.1. No spare lies on a path.

.. list-table::
   :header-rows: 1

   * - Check
     - Start
     - End
     - Slack (ns)
   * - setup, func, slow
     - u_latency_buffer/u_lb_sram0/u_macro
     - u_latency_buffer/capture[13]
     - +0.633
   * - hold, func, fast
     - u_latency_buffer/row[119]
     - u_latency_buffer/u_lb_sram1/u_macro
     - +0.099
   * - setup, shift, slow
     - g_uplink[0].u_uplink_tx/core_running_sampled
     - scan_lockup_3_cfg
     - +16.796
   * - hold, shift, fast
     - u_rx_control/write_pointer_gray[0]
     - u_rx_start/u_sync_pointer/stage_1[0]
     - +0.096

Extra DRC rules
---------------

The kit's extra rules ran to the end on the release layout (the same DEF and GDS) with ``signoff
run --only drc`` on a copy of the configuration that set ``extra_rules = true`` and ``patience =
8``, in 41 minutes. Each of the six tiles reported ``Number of DRC errors for maximum rule set:
0``. They ran on the first layout of record 21 as well, with the same result, in 47 minutes. The density rules were
not run, because the layout has no fill.

Hand-off
--------

``make handoff-1.1`` and ``make handoff`` wrote and checked the fifteen files of each release in
six minutes each. Release 1.2's views pass every check of release 1.1's, and its hold share leaves
out the 1,777 spare and tie cells, which lie on no path::

    PASS hand-off layout: kiruna_drs is 1410.72 by 2109.24 um in the LEF and the DEF, 262 pins alike in name, direction and shape, and the GDS has the same top cell and extent
    PASS hand-off view shift slow: 1260 figures of 259 ports within 0.020 ns of flat timing (widest gap 0.0072 ns, s_axi_wdata[3] hold rise)
    PASS hold share: 1.83% of 662786 um2 (12118 um2 in 873 hold buffers and 377 delay cells), 1777 unused spare and tie cells left out, against under 8.0%
    PASS hand-off: 15 files in build/handoff

The netlist holds the 1,777 spare and tie cells, and release 1.1's does not. The GDS holds 172
more sg13g2_sdfrbpq_1, 172 more sg13g2_buf_4, 57 more sg13g2_dlygate4sd3_1 and 430 more
sg13g2_tielo than release 1.1's, by a count of the top cell's instances in KLayout.

``make handoff-compare`` compared the views with release 1.1's::

    PASS views against the earlier release, func_slow: 68808 table entries of 260 ports within 0.100 ns (widest gap 0.0090 ns, s_axi_araddr[6] fall_constraint), pin capacitance within 1% or 0.0005 pF (widest gap 0.00010 pF, clk_rx)
    views_throttle_late.awk: fails as it must
    views_scan_in_heavier.awk: fails as it must
    leakage slow: release 1.2 50.938 uW in 37126 cells, release 1.1 49.541 uW in 35349 cells, +1.397 uW (+2.82%), 1.397 uW of release 1.2 in 1777 spare and tie cells

No figure of any view moved by 0.020 ns, and no pin's capacitance by more than 0.1 fF. In the clone
of commit c7ef9dd the first layout had failed this comparison at scan_in[0] (record 21).

Release run
-----------

``signoff run signoff/kiruna_drs.toml --release`` ran on the same layout in the same clone, with
nothing in signoff/pending, and took 12 minutes::

    PASS  frozen       8 of 8 items passed, 182 s
    PASS  lvs          12 of 12 items passed, 671 s
    PASS  drc          3 of 3 items passed, 727 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS kiruna_drs-1.2: 31 passed; not applicable: rebuilt, levels, faults

Its notes name the two surviving mutants of release 1.1's RTL (18 and 90, whose proofs pass in
``make signoff``) and say that the kit's extra rules are left out of a release of this size, which
is why they ran apart (above).

Releases 1.1 and 1.0
--------------------

In the clone of commit c7ef9dd, ``make signoff-1.1`` gave release 1.1's own SIGNOFF PASS and
figures, equal to record 20's, in 32 minutes, and ``make signoff-1.0`` gave release 1.0's, equal
to record 16's, in 22 minutes::

    SIGNOFF PASS kiruna_drs-1.1: 31 passed; not applicable: rebuilt, levels, faults
    PASS signoff scripts of release 1.1: all 7
    SIGNOFF PASS kiruna_drs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS signoff scripts: all 7

Each ended with status 0, with the predictor model and the proofs. The record checks of both
compared the runs' figures with their own rows of runs/signoff.csv (22 and 18 items).

CI
--

``.ci/run`` passed in a fresh clone of commit 132093b with an empty HOME in 20 minutes. It now
checks release 1.2: the floorplan and scan check of its final layout, with the spoiled case of an
unchained design flip-flop and of a chained spare on release 1.0's placed layout, equivalence of
its final netlist with release 1.1's RTL, and the early sign-off run on its DEF::

    pass  8 chains of 789 to 790 hold all 6317 flip-flops of the design
    pass  172 spare flip-flops (spare_*), 0 of them in a chain
    tests/cases/scan_flop_unchained.sed: fails as it must
    tests/cases/spare_flop_in_chain.sed: fails as it must
    9 passed, 0 failed

Not checked: the density rules (no fill is drawn), and a metal-only fix with the spares, which no
run has made yet.
