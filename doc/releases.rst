Kiruna-DRS releases
===================

Kiruna-DRS, the Level-1 accept derandomizer and readout scheduler of the outer-tracker concentrator, is kept as a series of releases of one flat block, ``kiruna_drs``, and of its long-latency derivative ``kiruna_drs_long``, a second block whose first release is kiruna_drs_long 1.0. Each release is built from its own files and signed off under its own configuration, and a later release adds a patch, a stage or a bench of its own while the earlier releases' sources stay unchanged. One clean clone therefore rebuilds every release and signs each off to its own figures.

.. list-table::
   :header-rows: 1

   * - Release
     - Change
     - Configuration
     - Signed off by
     - Figures from
   * - 1.0
     - the design as first signed off
     - ``signoff/1.0/kiruna_drs.toml``, named kiruna_drs, with rtl/, tb/ and ``design.json``
     - ``make signoff-1.0``
     - clean clone of commit 778162a (run record 16)
   * - 1.1
     - functional ECO of the link scheduler on release 1.0's routed database, for design review case 21
     - ``signoff/1.1/kiruna_drs.toml``, named kiruna_drs-1.1, with ``designs/kiruna_drs-1.1.json``
     - ``make signoff-1.1``
     - clean clone of commit 024bd98 (run record 20)
   * - 1.2
     - spare cells on release 1.1's final layout
     - ``signoff/1.2/kiruna_drs.toml``, named kiruna_drs-1.2
     - ``make signoff-1.2``
     - clean clone of commit 132093b, layout of commit 7156bee (run record 22)
   * - 2.0
     - power recovery by clock gating, a new layout inside release 1.2's boundary
     - none of its own, since its layout is release 2.0.1's (it was signed off as kiruna_drs-2.0)
     - ``make signoff`` builds its layout
     - clean clone of commit 35b2cb2 (run record 26), release commit 4e2fdc4
   * - 2.0.1
     - release 2.0's layout with a bench of its own
     - ``signoff/kiruna_drs.toml``, named kiruna_drs-2.0.1, with ``designs/kiruna_drs-2.0.1.json`` (both renamed for release 2.0.2)
     - ``make signoff``
     - clean clone of commit f94049b (run record 27), release commit f06115a
   * - 2.0.2
     - release 2.0.1 handed off on the kit's own parasitics, with a hand-off equal between builds
     - ``signoff/kiruna_drs.toml``, named kiruna_drs-2.0.2, with ``designs/kiruna_drs-2.0.2.json``
     - ``make signoff``
     - clean clone of commit a56f109 (run record 28)
   * - 2.1
     - release 2.0's netlist laid out again on a flow that times as sign-off does, with clock taps
     - ``signoff/2.1/kiruna_drs.toml``, named kiruna_drs-2.1, with ``designs/kiruna_drs-2.1.json``
     - ``make signoff-2.1``
     - clean clone of commit 71defca (run record 29), release commit c77aacc
   * - long 1.0
     - kiruna_drs_long, release 2.1 with a latency buffer of 1,024 rows on an outline of its own
     - ``signoff/long-1.0/kiruna_drs_long.toml``, named kiruna_drs_long-1.0, with ``designs/kiruna_drs_long.json`` and ``signoff/kiruna_drs_long.limits.toml``
     - ``make signoff-long-1.0``
     - clean clone of commit 7d219a8, with the case fix of bb8f758 (run record 30)
   * - 2.2
     - four faults of the receive start, the readout's room rule and the uplinks after a core reset mended, synthesized and laid out anew inside release 1.2's boundary
     - ``signoff/2.2/kiruna_drs.toml``, named kiruna_drs-2.2, with ``designs/kiruna_drs-2.2.json``
     - ``make signoff-2.2``
     - clean clone of commit bde6ce7, with the SPEF script's fix of fc3e859 (run record 32)
   * - long 1.1
     - kiruna_drs_long on release 2.2's RTL, laid out anew on release 1.0's outline and pins
     - ``signoff/long-1.1/kiruna_drs_long.toml``, named kiruna_drs_long-1.1, with ``designs/kiruna_drs_long-1.1.json``
     - ``make signoff-long-1.1``
     - clean clone of commit 3d240f3 (run record 32)
   * - 2.3
     - a clk_rx pause before the receive start stops the path, synthesized and laid out anew inside release 1.2's boundary
     - ``signoff/kiruna_drs.toml``, named kiruna_drs-2.3, with ``designs/kiruna_drs-2.3.json``
     - ``make signoff``
     - clean clone of commit 3be0f70 (run record 33)
   * - long 1.2
     - kiruna_drs_long on release 2.3's RTL, laid out anew on its outline and pins
     - ``signoff/kiruna_drs_long.toml``, named kiruna_drs_long-1.2, with ``designs/kiruna_drs_long-1.2.json``
     - ``make signoff`` (``make signoff-long-1.2`` alone)
     - clean clone of commit 3be0f70 (run record 33)

Release 1.0
-----------

Release 1.0 is the design as first signed off. Its sources are rtl/, tb/ and ``design.json``, ``make`` builds its flow to GDS, and ``make signoff-1.0`` signs it off under ``signoff/1.0/kiruna_drs.toml``. Its release figures come from ``make signoff`` and ``signoff run --release`` in the clean clone of commit 778162a (run record 16).

Release 1.1
-----------

Release 1.1 changes the link rule of the scheduler for design review case 21 and no other unit. It is a functional ECO on release 1.0's routed database, and its RTL and bench changes are patches in eco/1.1 that the build applies to a copy of release 1.0's sources. ``make release-1.1`` builds it to GDS and ``make signoff-1.1`` signs it off under ``signoff/1.1/kiruna_drs.toml`` with ``designs/kiruna_drs-1.1.json``. Its figures come from the clean clone of commit 024bd98 (run record 20). The start order of each lane's frames is proved on its RTL (run record 19).

Release 1.2
-----------

Release 1.2 adds spare cells to the base layers of release 1.1's final layout and changes nothing else. The stage is in eco/1.2, ``make release-1.2`` builds it to GDS and ``make signoff-1.2`` signs it off under ``signoff/1.2/kiruna_drs.toml``. Its own figures stand in run record 22, from the clean clone of commit 132093b on the layout of commit 7156bee.

Release 2.0
-----------

Release 2.0 recovers power by clock gating. The register groups that hold their value in most cycles at the workload are clocked only when they load, so the block draws 15.83 mW at the bench's sustained 1 MHz workload against release 1.2's 29.08 mW, under the goal of 20.0 mW. The block stands on about 30,000 modules of the detector, so each milliwatt saved is about 30 W of supply and cooling.

The function is release 1.1's, cycle for cycle at every port. The boundary is release 1.2's, with the outline, the nine macros at their places and orientations, and every pin where release 1.2 has it, so the chip places release 2.0 where release 1.2 stood. Synthesis, placement, clock trees and routing are new, so the chip takes release 2.0's views (integration notes, section Release 2.0, and ``doc/views_2_0.csv``). The RTL is release 1.1's with the patch ``release/2.0/rtl.patch``, and the flow is release 1.0's with the settings of release/2.0. The spare clusters of release 1.2's stage are placed on its final layout. ``make release-2.0-flow`` builds the flow to GDS and ``make release-2.0`` the spare stage to the final layout and GDS.

Release 2.0 was signed off as kiruna_drs-2.0 in the clean clone of commit 35b2cb2 (run record 26), and the release is commit 4e2fdc4. Its release run failed one bar, because ``signoff run --release`` counts mutants by the design's own bench alone, which was release 1.1's bench, and that bench caught 25 of the 30 mutants of the "all" draw (83.3%). Release 2.0 has no configuration of its own any more, since its layout is release 2.0.1's, and the record rows of kiruna_drs-2.0 were removed.

Release 2.0.1
-------------

Release 2.0.1 is release 2.0 with the same layout, netlists and views and a bench of its own, so that the release bar on mutants, which counts the design's own bench alone, is met. The bench is release 1.1's with the patch ``release/2.0.1/bench.patch``, built by ``make release-2.0.1-sources``. The release also adds formal proofs that each gated unit reaches its reset state from any start, release 1.1's order proof on the gated scheduler by make, a check of the hand-off SPEF against sign-off's parasitics, and checks of a landing that run side by side.

It was signed off by ``make signoff`` under ``signoff/kiruna_drs.toml``, named kiruna_drs-2.0.1, with ``designs/kiruna_drs-2.0.1.json``. Its figures come from ``make signoff`` and ``signoff run --release`` in a clean clone of commit f94049b with build/ empty, which built release 2.0's final DEF byte for byte and its GDS record for record (run record 27). The GDS bytes differ only in the dates that the GDS writer stamps into each library and structure header, and ``make check-layout-2.0.1`` leaves them out of its digest. The release is commit f06115a.

Release 2.0.2
-------------

Release 2.0.2 is release 2.0.1 with its hand-off rebuilt on the kit's own parasitics. The hand-off of releases 1.0 to 2.0 rested on the router's extraction of its own database, in which the flow's RC settings give every via a tenth of the kit's resistance, so the clock trees were up to 0.12 ns faster than on sign-off's parasitics and the views promised the chip up to 0.113 ns more than sign-off gives. Release 2.0.1 answered with 0.15 ns of margin at the ports. Release 2.0.2 extracts the final DEF with the kit's OpenRCX rules and via resistances, as sign-off does, and writes the views, the SDC files and the hold report on those files, so every port figure equals sign-off's and the chip keeps 0.1 ns of margin. Every hand-off file is equal byte for byte between two builds, the GDS is written without the dates of the run, and ``release/2.0.2/handoff.sha256`` holds the checksums that ``make handoff`` compares. ``make signoff`` builds the hand-off and runs its checks. The layout, netlists, RTL, constraints and bench are release 2.0.1's, and the final DEF is release 2.0's byte for byte.

It is signed off by ``make signoff`` under ``signoff/kiruna_drs.toml``, named kiruna_drs-2.0.2, with ``designs/kiruna_drs-2.0.2.json`` and release 2.0.1's limits, goals, power run and frozen table. Its figures come from ``make signoff`` and ``signoff run --release`` in a clean clone of commit a56f109 with build/ empty (run record 28). The views that moved from release 2.0's are listed in ``doc/views_2_0_2.csv`` and summed up in the integration notes, section Release 2.0.2.

Release 2.1
-----------

Release 2.1 lays release 2.0's synthesized netlist out again on a flow that times as sign-off does. The netlist is held to the digest of release 2.0's, so the function, the gates and the cell count of synthesis do not change, and the outline, the pins and their order, the supply straps and the macros' places and orientations stay release 1.2's. Every stage from the floorplan on reads wire values fitted to the kit's extraction of release 2.0's final layout, with the via resistances of the kit's technology LEF, in place of the platform's values, which give each via a tenth of the kit's resistance. After detailed routing the design is extracted with the kit's rules and timed in OpenROAD, as the hand-off and sign-off do, and the flow's last report is compared with sign-off's endpoint by endpoint. Hold is repaired at the clock tree with delay cells, and the routed design needs no hold cell. Clock taps in the base layers give most spare clusters a usable clock, and the spare stage takes the cluster points that were planned ahead of the tree. The flow's final GDS is written without the dates of the run and is held to a committed digest with the final DEF.

Placement, clock trees, routing, the taps and the spare clusters are new, so the chip takes release 2.1's views, and every port figure moved (integration notes, section Release 2.1, and ``doc/views_2_1.csv``). ``make release-2.1-flow`` builds the flow to the final layout, ``make release-2.1`` the spare stage to the final layout and GDS, and ``make signoff-2.1`` signs it off as kiruna_drs-2.1 under ``signoff/2.1/kiruna_drs.toml`` with ``designs/kiruna_drs-2.1.json``, the locked limits, release 2.0's goals and power run, a power goal of 16.5 mW, and a frozen table against release 1.2's final DEF. ``equiv`` compares with release 2.0's synthesized netlist and ``rtl`` with release 2.0's RTL. Run record 29 gives the wire values, the correlation, the cause of release 2.0's hold cells, the taps and the figures. Release 2.0.2 stays buildable as released with ``make signoff-2.0.2`` under ``signoff/2.0.2/kiruna_drs.toml``.

kiruna_drs_long 1.0
-------------------

kiruna_drs_long is release 2.1 with a latency buffer of 1,024 rows in three RM_IHPSG13_1P_1024x64_c2_bm_bist macros, so LATENCY reaches 906 BX (specification, section Long-latency derivative). Its RTL is release 2.0's with ``long/1.0/rtl.patch``, in which the row count is a parameter of the top, proved equal to release 2.0's at 512 rows. Its bench is release 2.0.1's with ``long/1.0/bench.patch``. It is synthesized from its own sources and laid out by release 2.1's flow, with the fitted wire values, hold repaired at the tree, the routed design extracted as sign-off does, clock taps and the spare stage, on an outline of 1,552.80 x 2,320.92 um at 52% utilization. The 192 capture registers stand at the macros' read data pins, fixed with the macros, and the macros' clock pins take an earlier branch of clk_core, 0.26 to 0.28 ns ahead of their capture registers at slow, so that the read path of 7.7 ns with its derate closes. The global route's estimates for the correlation come from the kit's extraction rules with each corner's capacitance scale. ``make long-1.0`` builds the layout and ``make signoff-long-1.0`` signs it off as kiruna_drs_long-1.0 under ``signoff/long-1.0/kiruna_drs_long.toml``, with its own locked limits, the nine macros, release 2.1's modes, constraints, crossings and port budgets, and a power goal of 18.0 mW. Run record 30 gives the floorplan, the read path at each stage, hold, the correlation, the taps and spares, and the power with the macros' correction.

.. list-table::
   :header-rows: 1

   * - Figure
     - kiruna_drs_long 1.0
     - Release 2.1
   * - power at the workload run, sign-off's figure (goal)
     - 17.33 mW (18.0 mW)
     - 16.04 mW (16.5 mW)
   * - power with the macros' internal power counted from their accesses
     - 28.23 mW
     - 24.41 mW
   * - setup, func and shift at slow
     - +0.250 ns (the read path of the third latency-buffer macro), +16.709 ns
     - +0.710 ns, +16.585 ns
   * - hold, func at slow, typical, fast
     - +0.262, +0.171, +0.021 ns
     - +0.220, +0.163, +0.060 ns
   * - hold, shift at slow, typical, fast
     - +0.262, +0.177, +0.083 ns
     - +0.220, +0.142, +0.060 ns
   * - clock latency and skew (sign-off)
     - 2.225 ns, 0.337 ns
     - 1.872 ns, 0.291 ns
   * - latest sink and widest spread with macro pins and taps (clock script)
     - 2.354 ns, 0.449 ns
     - 1.983 ns, 0.374 ns
   * - latency-buffer macros ahead of their capture registers, func at slow
     - 0.257 to 0.283 ns
     - not used
   * - hold cells (hold-share script), added on the routed design
     - 1.49% (166 hold buffers, 557 delay cells), 5
     - 1.72%, 0
   * - flow's last report against sign-off's, 100 worst endpoints of 8 sets
     - 0.000 ns
     - 0.000 ns
   * - global route's estimate against the final extraction
     - R 1.078, C 1.008 at every corner, insertion within 0.055 ns but clk_tx at slow -0.105 ns
     - R 1.019, C 0.891, 0.998 and 1.134, insertion within 0.087 ns
   * - static IR drop
     - 0.061%
     - 0.057%
   * - DRC, LVS, global route
     - 0 markers of the main rules, clean, no overflow
     - the same
   * - spare cells, clusters with a usable clock
     - 91 clusters, 4.02%, 97 of 116 cluster domains
     - 84 clusters, 3.73%, 103 of 117
   * - mutants of the design's own bench, coverage
     - 27 of 30 and 18 of 20, 99.4% and 98.8%
     - 28 of 30 and 18 of 20, 99.5% and 98.8%
   * - cells, die
     - 23,472, 3.604 mm2
     - 23,258, 2.976 mm2

Release 2.3
-----------

Release 2.3 mends one fault that release 2.2 and kiruna_drs_long 1.1 share, seen with inputs that the interface description allows (design review case 54). A clk_rx pause between the sampling of the first pair's word 0 and its write, once the receive side had taken a new request, put a row of two crossings, or a crossing at the wrong delay, into a clean event, because the core saw a pause only from the write pointer's steps. The receive side's word phase now crosses into clk_core, a pause stops the path whenever the request is high, and an acknowledged request dropped at a pause is counted in RX_RESTARTS. Its RTL is release 2.2's with ``release/2.3/rtl.patch``, and its bench release 2.2's with ``release/2.3/bench.patch``, which adds a phase of two pauses around a restart to ``+test=rx_reset``. The phase fails on release 2.2's RTL and passes on release 2.3's. The receive start's properties and a two-clock property of the receive path across pauses hold the mended unit (``release/2.3/verification.mk``).

It is synthesized from its own RTL and laid out by release 2.2's flow inside release 1.2's boundary, with kiruna_drs_long 1.1's shares of the routing layers, since its first global route ended a track over at the west edge of the east column, and with its clock taps held to 150 uW, since its clk_core trees drew 0.33 mW more than release 2.2's (run record 33). ``make release-2.3`` builds the layout and ``make signoff`` signs it off as kiruna_drs-2.3 under ``signoff/kiruna_drs.toml``, with the goals, power run and frozen table of release 2.2. The chip takes its new views (integration notes, section Release 2.3 and kiruna_drs_long 1.2).

kiruna_drs_long 1.2
-------------------

kiruna_drs_long 1.2 is release 2.3's RTL with ``long/1.0/rtl.patch``, proved equal to release 2.3's at 512 rows, and its bench is release 2.3's with ``long/1.0/bench.patch``. It is synthesized and laid out by kiruna_drs_long 1.1's flow on its outline and pins with no change. ``make long-1.2`` builds the layout and ``make signoff-long-1.2`` signs it off as kiruna_drs_long-1.2 under ``signoff/kiruna_drs_long.toml``.

Their figures, from the working build's sign-off runs with ``--record`` and the project's own scripts on the same layouts (run record 33), beside the releases that they replace:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3
     - Release 2.2
     - kiruna_drs_long 1.2
     - kiruna_drs_long 1.1
   * - power at the workload run, sign-off's figure (goal)
     - 16.16 mW (16.5)
     - 16.41 mW
     - 17.74 mW (18.0)
     - 17.82 mW
   * - power with the macros' internal power counted from their accesses
     - 24.53 mW
     - 24.78 mW
     - 28.63 mW
     - 28.71 mW
   * - setup, func at slow
     - +0.684 ns
     - +0.684 ns
     - +0.123 ns (the read path of a latency-buffer macro)
     - +0.117 ns
   * - hold, worst corner and mode
     - +0.057 ns
     - +0.049 ns
     - +0.068 ns
     - +0.064 ns
   * - clock latency and skew (sign-off)
     - 1.947 ns, 0.269 ns
     - 2.128 ns, 0.250 ns
     - 2.126 ns, 0.360 ns
     - 2.212 ns, 0.392 ns
   * - latest sink and widest spread with macro pins and taps (clock script)
     - 2.044 ns, 0.282 ns
     - 2.196 ns, 0.335 ns
     - 2.230 ns, 0.311 ns
     - 2.337 ns, 0.384 ns
   * - latency-buffer macros ahead of their capture registers, func at slow
     - not used
     - not used
     - 0.163 to 0.276 ns
     - 0.157 to 0.282 ns
   * - hold cells (hold-share script), added on the routed design
     - 1.68%, 0
     - 1.74%, 0
     - 1.91%, 0
     - 1.68%, 0
   * - flow's last report against sign-off's, 100 worst endpoints of 8 sets
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
   * - global route's estimate against the final extraction
     - R 1.024, C 0.892, 1.000 and 1.136, insertion within 0.097 ns
     - R 1.026, C 0.892, 1.000 and 1.136, clk_core's insertion +0.141 ns at fast
     - R 1.073, C 1.007, clk_cfg's insertion at slow +0.129 ns
     - R 1.068, C 1.011, 18 of 18 figures
   * - static IR drop
     - 0.052%
     - 0.092%
     - 0.073%
     - 0.044%
   * - spare clusters, cluster domains with a usable clock within 150 um, clock taps
     - 81 clusters, 80 of 109, 12 taps
     - 89 clusters, 100 of 112, 23 taps
     - 85 clusters, 102 of 120, 26 taps
     - 88 clusters, 101 of 118, 23 taps
   * - mutants of the design's own bench, coverage
     - 29 of 30 and 19 of 20, 99.5% and 98.9%
     - 28 of 30 and 19 of 20, 99.2% and 98.6%
     - 28 of 30 and 19 of 20, 99.4% and 98.9%
     - 27 of 30 and 19 of 20, 99.1% and 98.6%
   * - cells at synthesis, utilization at the floorplan
     - 23,543, 51.5%
     - 23,601, 51.5%
     - 23,930, 52.2%
     - 23,704, 52.6%

Release 2.2
-----------

Release 2.2 mends four faults of the RTL that release 2.1 and kiruna_drs_long 1.0 share, each seen with inputs that the interface description allows (design review cases 49 to 53): a clk_rx pause shorter than the receive FIFO's fill shifted the receive delay by one BX without a restart; at the largest latency the readout held entries for room that the throttle does not keep free, so full events were flagged under a backlog that the trigger was allowed to send; a core reset with clk_tx stopped left the uplinks sending old frame-buffer contents; and a core reset with clk_rx stopped started the receive path on the receive side's old acknowledgement and entries. Its RTL is release 2.0's with ``release/2.2/rtl.patch``, and its bench release 2.0.1's with ``release/2.2/bench.patch``, which tests each fault in a phase of an existing run. The phases fail on release 2.0's RTL and pass on release 2.2's. Release 2.0's proofs run on release 2.2's RTL with sed files where ports and registers changed, and three new properties hold the mended receive start, readout room and uplinks (``release/2.2/verification.mk``).

It is synthesized from its own RTL as release 2.0 was and laid out by release 2.1's flow, fitted wire values, hold repair, taps and spare stage, inside release 1.2's boundary. Two partial blockages were added after its first global routes ended 4 and 2 tracks over (run record 32). ``make release-2.2`` builds the layout and ``make signoff`` signs it off as kiruna_drs-2.2 under ``signoff/kiruna_drs.toml``, with the locked limits, release 2.1's goals and power run, a power goal of 16.5 mW and a frozen table against release 1.2's final DEF. ``equiv`` compares with its own synthesized netlist and ``rtl`` with its own RTL. The chip takes its new views (integration notes, section Release 2.2 and kiruna_drs_long 1.1).

kiruna_drs_long 1.1
-------------------

kiruna_drs_long 1.1 is release 2.2's RTL with ``long/1.0/rtl.patch``, proved equal to release 2.2's at 512 rows, and its bench is release 2.2's with ``long/1.0/bench.patch``. It is synthesized and laid out by kiruna_drs_long 1.0's flow on its outline and pins, with the landing strip east of the latency buffers widened to 90 um and the global route's shares for the detailed router lowered, because its first global routes did not converge at the east end of the middle latency-buffer channel (run record 32). ``make long-1.1`` builds the layout and ``make signoff-long-1.1`` signs it off as kiruna_drs_long-1.1 under ``signoff/kiruna_drs_long.toml``, with its own locked limits and a power goal of 18.0 mW.

Their figures, from the working build's sign-off runs with ``--record`` and the project's own scripts on the same layouts (run record 32), beside the releases that they replace:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.1
     - kiruna_drs_long 1.1
     - kiruna_drs_long 1.0
   * - power at the workload run, sign-off's figure (goal)
     - 16.41 mW (16.5)
     - 16.04 mW
     - 17.82 mW (18.0)
     - 17.33 mW
   * - power with the macros' internal power counted from their accesses
     - 24.78 mW
     - 24.41 mW
     - 28.71 mW
     - 28.23 mW
   * - setup, func and shift at slow
     - +0.684, +16.532 ns
     - +0.710, +16.585 ns
     - +0.117 ns (the read path of the middle latency-buffer macro), +16.496 ns
     - +0.250, +16.709 ns
   * - hold at fast, func and shift
     - +0.049, +0.063 ns
     - +0.060, +0.060 ns
     - +0.064, +0.064 ns
     - +0.021, +0.083 ns
   * - clock latency and skew (sign-off)
     - 2.128 ns, 0.250 ns
     - 1.872 ns, 0.291 ns
     - 2.212 ns, 0.392 ns
     - 2.225 ns, 0.337 ns
   * - latest sink and widest spread with macro pins and taps (clock script)
     - 2.196 ns, 0.335 ns
     - 1.983 ns, 0.374 ns
     - 2.337 ns, 0.384 ns
     - 2.354 ns, 0.449 ns
   * - latency-buffer macros ahead of their capture registers, func at slow
     - not used
     - not used
     - 0.157 to 0.282 ns
     - 0.257 to 0.283 ns
   * - hold cells (hold-share script), added on the routed design
     - 1.74%, 0
     - 1.72%, 0
     - 1.68%, 0
     - 1.49%, 5
   * - flow's last report against sign-off's, 100 worst endpoints of 8 sets
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
     - 0.000 ns
   * - global route's estimate against the final extraction
     - R 1.026, C 0.892, 1.000 and 1.136, clk_core's insertion +0.141 ns at fast
     - R 1.019, C 0.891, 0.998 and 1.134
     - R 1.068, C 1.011, insertion within 0.050 ns, 18 of 18 figures
     - R 1.078, C 1.008, clk_tx at slow -0.105 ns
   * - static IR drop
     - 0.092%
     - 0.057%
     - 0.044%
     - 0.061%
   * - spare clusters, cluster domains with a usable clock within 150 um
     - 89 clusters, 100 of 112
     - 84 clusters, 103 of 117
     - 88 clusters, 101 of 118
     - 91 clusters, 97 of 116
   * - mutants of the design's own bench, coverage
     - 28 of 30 and 19 of 20, 99.2% and 98.6%
     - 28 of 30 and 18 of 20, 99.5% and 98.8%
     - 27 of 30 and 19 of 20, 99.1% and 98.6%
     - 27 of 30 and 18 of 20, 99.4% and 98.8%
   * - cells at synthesis, utilization at the floorplan
     - 23,601, 51.5%
     - 23,258, 51.3%
     - 23,704, 52.6%
     - 23,472, 52.0%


Figures of release 2.1's layout
-------------------------------

Timing is flat, since the block has one level. Setup and hold are sign-off's own figures, with extracted parasitics and 5% OCV. The figures are release 2.1's, from ``make signoff`` in the working build that wrote its record rows and in the clean clone of commit 71defca (run record 29). Release 2.0.2's figures, which are release 2.0's, stand beside them where they moved.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Status
   * - Power at the workload run
     - at most 16.5 mW (goal power_mw), the clock taps included, and 20.0 mW in the specification
     - 16.04 mW (release 2.0.2: 15.83 mW, release 1.2: 29.08 mW)
     - closed
   * - Setup, slow corner (1.08 V, 125 C), both modes
     - slack >= 0
     - +0.710 ns (func), +16.585 ns (shift), and +2.472 and +2.823 ns in func at typical and fast (release 2.0.2: +0.656, +15.512 ns)
     - closed
   * - Hold, slow, typical and fast corners, both modes
     - slack >= 0
     - func +0.220, +0.163 and +0.060 ns, shift +0.220, +0.142 and +0.060 ns (slow, typical, fast; release 2.0.2: func +0.114, shift +0.067 ns at fast)
     - closed
   * - Hold buffers and delay cells
     - at most 2.2% of standard-cell area and 50 cells added on the routed design (release 2.1), under 8% (specification)
     - 1.72% (122 hold buffers and 675 delay cells), none added on the routed design (release 2.0.2: 2.98%, 1,174 added on the routed design)
     - closed
   * - Insertion delay per domain
     - at most 2.7 ns
     - 1.983 ns at the latest sink and 1.872 ns as sign-off's clock latency (release 2.0.2: 2.371 and 2.245 ns)
     - closed
   * - Skew within each domain
     - at most 0.5 ns
     - 0.374 ns as the widest spread of a tree and 0.291 ns as sign-off's clock skew (release 2.0.2: 0.362 and 0.290 ns)
     - closed
   * - Accept to throttle
     - at most 6 core cycles
     - 4 cycles (``FIGURE throttle_cycles``)
     - closed
   * - Occupancy update
     - one cycle
     - 1 cycle (``FIGURE occupancy_update_cycles`` of the predictor model, in every bench run on release 2.0's RTL)
     - closed
   * - Mutants by the design's own bench, as a release counts them
     - at least 85% of the "all" draw and 70% of the "control" draw (sign-off's bars)
     - 93.3% (28 of 30) and 90% (18 of 20), against 83.3% and 90% with release 1.1's bench
     - closed
   * - Row and event throughput
     - 3 and 12 core cycles
     - 3 and 12 cycles
     - closed
   * - Backlog of design review case 21
     - at least 99% of the two links' bound (0.992 MHz at 80 bytes per accept), a share of at least 48% for the smaller link, and idle fill under 1% while the other link holds a waiting frame
     - 1.002 MHz, 50.0%, 0.03% and 0.02%
     - closed
   * - Start order of each lane's frames at up_data
     - strictly later clk_tx edges, on either link
     - checked in every bench run on the RTL and both netlists, proved on release 1.1's RTL (run record 19), and release 2.0's scheduler proved equal to it (run record 24)
     - closed
   * - Static IR drop per rail
     - at most 3%
     - 0.057% (0.689 mV at 16.0 mW)
     - closed
   * - DRC and LVS
     - clean, no waiver
     - 0 markers of the kit's main rules, 0 of its extra rules in a run of their own on the same layout (run 29i), LVS clean
     - closed
   * - Global route
     - no overflow
     - 0 tracks over the adjusted capacity (run record 29)
     - closed
   * - Boundary of release 1.2
     - ports, pins, pin order and outline kept (sign-off's frozen check), and every macro at release 1.2's place and orientation (floorplan check)
     - kept
     - closed
   * - Spare cells (specification, section Spare cells)
     - every logic cell and register within 150 um of a cluster, cells within 20 um of their cluster's centre (30 um along the rows where free sites are too few), none in a keep-out, corridor or channel mouth or within 5 um of a port's net, and the mix by type
     - 84 clusters, logic within 144.6 um and registers within 144.1 um, 4 clusters spread over 20 um along the rows, 0 in a barred region, 25,099 um2 (3.73% of the standard-cell area)
     - closed
   * - Flow's last report against sign-off's (release 2.1)
     - the 100 worst endpoints of setup (func and shift at slow) and hold (both modes at slow, typical and fast), matched by name, each within 0.02 ns
     - 0.000 ns in all eight sets (release 2.0.2's own flow report: up to 0.279 ns)
     - closed
   * - Global route's estimate against the final extraction (release 2.1)
     - latest insertion per domain within 0.10 ns, and on the nets whose pins did not change a median ratio of R within 10% and of C within 5%
     - insertion within 0.087 ns at slow, typical and fast, R 1.019, C 0.998 at the nominal extraction, 0.891 at slow and 1.134 at fast
     - open at slow and fast (signoff/pending)
   * - Spare clusters to a usable clock (release 2.1)
     - a usable ungated net or tap within 150 um of each cluster, for every domain with a register within 150 um
     - 103 of 117 cluster domains, 14 farther, up to 885.4 um (release 2.0.2: 42 of 109 farther, up to 1,327.8 um), with 25 taps
     - open (signoff/pending)
   * - Flow's final GDS between two builds (release 2.1)
     - equal byte for byte
     - equal, with the final DEF, to ``release/2.1/layout.sha256``
     - closed
   * - Size
     - about 31,000 cells planned, corrected to the synthesized size at ACCEPT_DEPTH 28, and at most 52,000 cells
     - 23,258 synthesized cells and 6,311 flip-flops, 5,846 of them behind 131 clock gates (release 1.2: 25,077 cells, 3,275 flip-flops behind 33 gates)
     - closed
   * - Outline
     - 1.5:1, 52% utilization at the floorplan, die area at most 2,976,000 um2 (fixed at RTL freeze)
     - release 1.2's die, 1,410.72 x 2,109.24 um (2,975,547 um2), 51.3% at the floorplan and 55.1% final with the spares
     - closed

The insertion delay, the spread of each tree and the hold share come from the project's own sign-off scripts on the sign-off run's parasitics, the correlation from ``make correlation-2.1`` and the spare clocks from ``make check-spares-2.1``. The occupancy update comes from the predictor model, and every other figure from the sign-off command.

Older releases
--------------

Releases 1.2, 1.1 and 1.0 were signed off again in the clean clone of commit 35b2cb2 that signed off release 2.0, each under its own configuration and from its own sources (run record 26), and again from main's files in a clean clone of commit a56f109 for release 2.0.2 (run 28h). Each gave its own SIGNOFF PASS and figures, held by the record check to within 2% of its rows in runs/signoff.csv. The table gives the figures of run record 26.

.. list-table::
   :header-rows: 1

   * - Release
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - Synthesized cells
   * - 1.2
     - +0.633
     - +0.096
     - 29.08
     - 25,077
   * - 1.1
     - +0.633
     - +0.096
     - 29.07
     - 25,077
   * - 1.0
     - +0.633
     - +0.096
     - 29.26
     - 25,815

``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0`` gave each older release its own SIGNOFF PASS and figures once more in a clean clone of commit 4e2fdc4 (run record 27). The later commits leave those releases' sources, configurations, scripts and record rows as they are.

Power
-----

Power is sign-off's, from the whole workload run (340 us) on the final netlist with extracted parasitics. Sign-off prices each macro's conditional internal power as if its enables were independent, so it counts the latency buffer's writes at about a third of their rate and the other macros' accesses further short. The project's count of the macros' accesses in the same workload (``make macro-power-2.1``, ``make macro-power-long-1.0``, run record 30) gives 12.85 mW of macro internal power for release 2.1 against sign-off's 4.47 mW, so release 2.1 draws 24.41 mW against sign-off's 16.04 mW, and 16.74 mW against 5.84 mW for kiruna_drs_long 1.0, which draws 28.23 mW against 17.33 mW. The goals are set on sign-off's figure, and signoff/pending lists the undercount with a reason that starts with 'tool:'. The figures below are sign-off's. ``make power-report-2.0``, and ``make power-report-1.2`` for release 1.2, sum its instance figures by unit, by register group and by clock tree (scripts/power_report.py, run records 23 and 25).

.. list-table:: Power by sign-off's groups (mW)
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 2.0
   * - sequential
     - 14.663
     - 5.369
   * - clock
     - 8.040
     - 4.331
   * - macros
     - 4.488
     - 4.481
   * - combinational
     - 1.888
     - 1.649
   * - leakage
     - 0.010
     - 0.010
   * - total
     - 29.079
     - 15.830

.. list-table:: Power by unit (mW, flip-flops, gates and the unit's logic)
   :header-rows: 1

   * - Unit
     - Release 1.2
     - Release 2.0
   * - receive FIFOs
     - 3.590
     - 1.653
   * - latency buffer
     - 2.252
     - 0.772
   * - readout
     - 2.205
     - 0.148
   * - four lanes, gated in both
     - 1.569
     - 1.570
   * - counters
     - 1.500
     - 0.033
   * - link scheduler
     - 1.153
     - 0.730
   * - accept queue
     - 1.001
     - 0.439
   * - predictor
     - 0.624
     - 0.045
   * - four derandomizers
     - 0.585
     - 0.084
   * - configuration registers
     - 0.193
     - 0.046
   * - AXI slave, uplinks, BX timer, receive control and start, muxes and synchronizers
     - 0.810
     - 0.819
   * - clock trees of clk_core and clk_rx above the gates
     - 6.969
     - 2.444
   * - clock trees below the gates
     - 0.695
     - 1.191
   * - clock trees of clk_tx, clk_cfg and scan_clk
     - 0.305
     - 0.361
   * - repair, hold and port buffers, scan lockups and scan enable
     - 1.144
     - 1.011
   * - latency-buffer, frame-buffer and derandomizer macros
     - 4.488
     - 4.481

Sign-off status
---------------

Release 2.3 (kiruna_drs-2.3) gave SIGNOFF PASS with 30 checks in ``signoff run --record`` in the working build (run 33i), after a first run on layout 33c had failed only its power goal (run 33f). kiruna_drs_long 1.2 (kiruna_drs_long-1.2) gave SIGNOFF PASS with 29 checks in ``signoff run --record`` in the working build (run 33g). The project's spare and correlation checks with their cases, the seven sign-off scripts, the layout digests with their case, the macro power with its cases, the power report and release 2.3's verification passed on the same layouts. In clean clones of commit 3be0f70 with build/ empty, ``make signoff`` gave SIGNOFF PASS for kiruna_drs-2.3 with 31 checks and passed every project check of release 2.3 (run 33j), and was stopped when it reached the derivative, and ``make signoff-long-1.2`` gave SIGNOFF PASS for kiruna_drs_long-1.2 with 30 checks, every project check passed and exit 0 (run 33k). Both final layouts and both hand-offs equal their committed digests. ``signoff run --release`` gave SIGNOFF PASS in the same clones for kiruna_drs-2.3 (31 checks, mutants 29 of 30 and 19 of 20 by the design's own bench) and for kiruna_drs_long-1.2 (30 checks, 28 of 30 and 19 of 20) (runs 33l and 33m).

Release 2.2 (kiruna_drs-2.2) gave SIGNOFF PASS with 30 checks in ``signoff run --record`` in the working build (run 32g), and with 31 checks in ``make signoff`` in the clean clone of commit bde6ce7 (run 32i), whose project scripts, spare script with its cases, floorplan check, layout digests with their case, verification of release 2.2 (predictor model, ported proofs and tests, the three new properties, each with its spoiled copies), power report, macro power with its cases, hand-off with its cases and checksums, and correlation with its cases passed. Its SPEF check failed there on a figure that the figure script printed with an exponent, and passed in the same clone with the script's fix of commit fc3e859. kiruna_drs_long 1.1 (kiruna_drs_long-1.1) gave SIGNOFF PASS with 29 checks in ``signoff run --record`` in the working build (run 32h), and with 30 checks in ``make signoff-long-1.1`` in the clean clone of commit 3d240f3 (run 32j), with every project check passed. ``signoff run --release`` gave SIGNOFF PASS in the same clones for kiruna_drs-2.2 (31 checks, mutants 28 of 30 and 19 of 20 by the design's own bench) and for kiruna_drs_long-1.1 (30 checks, 27 of 30 and 19 of 20).

kiruna_drs_long 1.0 (kiruna_drs_long-1.0) gave SIGNOFF PASS with 29 checks in ``signoff run --record`` in the working build (run 30b), and with 30 checks in ``make signoff`` and in ``signoff run --release`` in the clean clone of commit 7d219a8 (runs 30e and 30g), whose ``make signoff`` also signed off release 2.1 again with its run record 29 figures. That clone built both final layouts byte for byte equal to their committed digests and both hand-offs equal to their checksums, and passed every project check of both blocks but the spoiled digest list of the derivative's hand-off, which changed nothing because it named kiruna_drs.gds alone, so ``make signoff`` ended with 2. After the fix of commit bb8f758, ``make signoff`` ran again in the same clone, reusing its build (run 30f): SIGNOFF PASS for both blocks again, every check passed, exit 0. The kit's extra DRC rules ran on the derivative's final layout in a run of their own with no marker (run 30i).

Release 2.1 (kiruna_drs-2.1) gave SIGNOFF PASS in ``make signoff`` and in ``signoff run --release`` in the clean clone of commit 71defca, with 30 checks passed and the record within its bars, and the same ``make signoff`` passed every check of the project's own listed below for release 2.0.1, on release 2.1's layout, with these of its own: the netlist digest, the final DEF and GDS digests with a spoiled GDS, the flow-against-sign-off table and the estimates with their nine spoiled inputs, the spare script with the usable-clock tables and their four spoiled copies, and the hand-off at its fifteen checksums with the SPEF check at 0.020 ns (run record 29). The two corners of the estimated capacitance and the spare clusters without a usable clock are listed in signoff/pending and fail nothing else. ``make signoff-2.0.2``, ``make signoff-1.2`` and ``make signoff-1.1`` gave the older releases' own SIGNOFF PASS in a second clean clone of the same commit, with release 2.0.2's final DEF equal to release 2.0's and its hand-off equal to its checksums, and ``make signoff-1.0`` in a third. The project checks of ``make signoff-1.1`` had not ended when this was written (run record 29).

Release 2.0.1's status, which release 2.0.2 keeps on the same layout and adds to below: the installed sign-off command gave SIGNOFF PASS for release 2.0.1 (kiruna_drs-2.0.1) in the clean clone of commit f94049b, with 31 checks passed, the lock compared, the record within its bars and the frozen check against release 1.2's final layout. ``signoff run --release`` gives SIGNOFF PASS on the same layout. Nothing stands in signoff/pending.

The same ``make signoff`` passed every check of the project's own:

- the seven sign-off scripts,
- the spare script with its four spoiled layouts, and the floorplan check of the final layout,
- the predictor model on release 2.0.1's bench,
- the formal comparison of the nine gated units with release 1.1's, with its spoiled units,
- the reset proofs of the nine units from any start, with their spoiled awake terms,
- the reset-start test on the RTL and both netlists, with its spoiled gates,
- release 1.1's order proof on the gated scheduler, with its two copies without the wait,
- the proofs of mutants 18 and 90 of release 1.0 and of mutants 90 and 110 of release 2.0,
- the power report.

``make handoff`` and ``make handoff-spef-check`` passed in a clean clone of commit 7b2ab03, which built the same layout with the bench before its last correction. Fourteen of the fifteen hand-off files are release 2.0's byte for byte, and the GDS is equal but for its dates. ``make check-layout-2.0.1`` holds the final DEF and GDS to release 2.0's digests. The kit's extra DRC rules ran to the end on this layout in release 2.0's run of their own (six tiles, 39 min) with no marker.

Release 2.0.2 (kiruna_drs-2.0.2) gave SIGNOFF PASS in ``make signoff`` and in ``signoff run --release`` in the clean clone of commit a56f109, with the same figures, and the same ``make signoff`` passed every check above and the hand-off's: the abstract, the GDS against the final GDS, the six views against flat timing, the hold share, the checksums of the fifteen files against ``release/2.0.2/handoff.sha256``, the eight spoiled hand-off files, the SPEF check at 0.020 ns (widest difference 0.000 ns) and its three cases (run record 28). ``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0`` gave the older releases' own SIGNOFF PASS in a clean clone of the same commit. Nothing stands in signoff/pending.

Open items
----------

Release 2.3 and kiruna_drs_long 1.2 leave these open, each in signoff/pending:

- Sign-off's macro internal power, tried again on both: release 2.3's nine macros read 4.47 mW where their counted accesses come to 12.85 mW, so the block draws 24.53 mW against sign-off's 16.16 mW, and kiruna_drs_long 1.2's read 5.85 mW against 16.74 mW, 28.63 against 17.74 mW (a 'tool:' row for each).
- 29 of 109 cluster domains of release 2.3 (28 of clk_core, with no usable net or tap near them, and 1 of clk_rx at 215.3 um) and 18 of 120 of kiruna_drs_long 1.2 (16 of clk_core, farthest 715.4 um) have no usable clock net or tap within 150 um, because the taps are held by the power goals, release 2.3's to 150 uW.
- Release 2.3: the global route's capacitance is 0.892 and 1.136 of the slow and fast extraction, for release 2.1's reason.
- kiruna_drs_long 1.2: the global route's estimate of clk_cfg's latest insertion at slow is 0.129 ns over the extraction, because the routed design's clock balance took a stage out of clk_cfg's tree after the global route.

Release 2.2 and kiruna_drs_long 1.1 leave these open, each in signoff/pending:

- Sign-off's macro internal power: release 2.2's nine macros read 4.47 mW where their counted accesses come to 12.85 mW, so the block draws 24.78 mW against sign-off's 16.41 mW, and kiruna_drs_long 1.1's read 5.85 mW against 16.74 mW, 28.71 against 17.82 mW (a 'tool:' row for each).
- Release 2.2: the global route's capacitance is 0.892 of the slow corner's extraction and 1.136 of the fast corner's, for release 2.1's reason, and its estimate of clk_core's latest insertion is 0.141 ns later than the extraction at fast and 0.125 ns at typical. The routed design's clock balance added no stage to clk_core, and the cause was not traced further.
- 12 of 112 cluster domains of release 2.2 (10 of clk_core, farthest 505.9 um) and 17 of 118 of kiruna_drs_long 1.1 (12 of clk_core, farthest 826.4 um, 4 of clk_rx, 1 of clk_cfg) have no usable clock net or tap within 150 um, because the taps are held to 450 uW.

kiruna_drs_long 1.0 adds these, each in signoff/pending:

- Sign-off's macro internal power is 5.84 mW where the macros' counted accesses come to 16.74 mW, so the block draws 28.23 mW against sign-off's 17.33 mW (a 'tool:' row, as for release 2.1, whose figures are 4.47 and 12.85 mW and 24.41 against 16.04 mW).
- The global route's estimate of clk_tx's latest insertion at slow is 0.105 ns under the final extraction, against 0.10 ns, because the routed design's clock balance adds a stage behind clk_tx's root mux after the global route.
- 19 of 116 cluster domains have no usable clock net or tap within 150 um (10 of clk_rx, farthest 701.2 um, 7 of clk_core, 597.8 um, 2 of clk_cfg, 351.8 um), because the taps are held to 450 uW and only 8 of clk_rx's ungated nets with room are usable beside the gated receive FIFOs.

Release 2.1 closes both items of release 2.0.2 below: its flow writes the final GDS without dates, equal byte for byte between two builds, and its stages time the design on wire values fitted to the kit's extraction, with the routed design extracted and timed as sign-off does. Release 2.1 leaves open, each listed in signoff/pending:

- The global route's estimated capacitance is 0.891 of the slow corner's extraction and 1.134 of the fast corner's (median over the 32,192 nets whose pins did not change), against 5%. The router takes one set of wire values for every corner, since values given per corner change its estimate's geometry, so the values are fitted to the kit's nominal extraction (0.998), which sign-off scales by 1.12 and 0.88. The latest insertion of every domain stays within 0.087 ns of the extraction at each corner.
- 14 of 117 cluster domains have no usable clock net or tap within 150 um, 11 of them in clk_core, the farthest 885.4 um. The taps are held to 450 uW, because a plan with a tap for every point where a cluster could stand took sign-off's power to 17.22 mW against the goal of 16.5 mW, and some clusters stand where the planner counted on a leaf that the tree filled or put outside the window.

Release 2.0.2 closes the first item of release 2.0.1 below, since its views rest on the kit's extraction and equal sign-off's at every port, and the chip keeps 0.1 ns of margin. It closes the second for the hand-off, whose GDS is written without dates and equals between builds, while the flow's own final GDS still carries them. Release 2.0.2 leaves open:

- The flow's own final GDS carries the run dates in its 429 library and structure headers, so it differs between builds in those bytes. The flow does not change in release 2.0.2, and the hand-off GDS is written without them.
- The layout stages and the ECO stage keep the router's extraction of its own database, whose vias have a tenth of the kit's resistance, so the flow's final report reads setup 0.07 ns better than sign-off at the worst func path and 0.28 ns better at the worst shift path (run record 28). A release that changes the layout must give the stages the kit's via resistances or keep that margin.

Items of release 2.0.1, both closed by release 2.0.2 as above:

- The hand-off SPEF is up to 0.113 ns more optimistic than sign-off's parasitics at the hold of scan_in[6], scan_in[1] and rst_core_n, because their registers' clock arrives 0.10 to 0.12 ns later on sign-off's wires. The views are release 2.0's and do not change in release 2.0.1, so the integration notes ask the chip for 0.15 ns of margin at the ports in place of 0.1 ns, and ``make handoff-spef-check`` holds the views to that margin.
- The final GDS of a build is not equal to release 2.0's byte for byte, because the GDS writer of the flow stamps the time of the run into the 429 library and structure headers. Every other byte is equal, and the final DEF is equal byte for byte. The flow is release 2.0's and does not change in release 2.0.1.

Known weaknesses and what was not checked
-----------------------------------------

Release 2.3 and kiruna_drs_long 1.2 add these:

- Release 2.3's clock trees came out 0.33 mW dearer than release 2.2's on the same settings, from the placement alone, and its power goal is now met by holding its taps to 150 uW. The power of a new layout of this block can move by a few tenths of a milliwatt, and a later layout may need the taps cut further or the tree looked at.
- The two-clock pause property is bounded (80 and 50 core cycles), and models one channel, resets only at the start and synchronizers that never go metastable. Removing only the pause check or only the pointer check from a running path still passes it, so each of those rests on the single-clock properties alone.
- The bench's new phase runs its trials at one receive delay (START_FILL 2, RX_PHASE 1), and no phase of the bench reaches START_FILL 3. It checks RX_RESTARTS exactly up to three rising edges between the pauses and from nine on, and accepts one or two in between, where the interface description leaves the count open.
- The bench of counts for release 2.3 bounds the first clean crossing after a reset of clk_rx to the third or the fourth, the window derived from the request's crossing, and sees the third in its trials.
- The kit's extra DRC rules did not run to the end on either new layout (run record 33), and kiruna_drs_long 1.2's views were not compared with 1.1's.

Release 2.2 and kiruna_drs_long 1.1 add these:

- The derivative's global route stays near its capacity at the east end of the middle latency-buffer channel and in the corridor west of the derandomizers. Small changes of the placement moved its last overflow between 0 and 6 tracks, and its flow keeps less of Metal2 to Metal5 for the detailed router than release 2.2's (run record 32).
- The start-order proof on release 2.2's scheduler keeps release 1.1's assumption that a core reset lasts at least 8 clk_tx edges with clk_tx running, so the order after a core reset with clk_tx stopped is held only by the uplink property, which is bounded at 60 core cycles (about one frame, with no pointer wrap).
- The room property leaves the lanes and the scheduler abstract, so it does not show that a derandomizer's real fill stays under the count of popped words; the bench's backlog and full-occupancy runs do.
- The receive start's properties check that unit alone, with the receive side's pointer and acknowledgement free at every core edge.
- Each new phase of the bench was seen to fail on the old RTL, but none was run against a spoiled copy of the new RTL.
- In the working build one run of the SPEF check with six sessions side by side lost the figure file of one session and failed, and passed when run again.
- The kit's extra DRC rules were not run on the new layouts, and kiruna_drs_long 1.1's views were not compared with 1.0's.
- The bench's new phases sit in an included file, ``drs_regression_tests.svh``, which sign-off's record of the design's inputs does not hash, so a change to those phases alone leaves that digest unchanged.
- The bench never reaches the branch of the receive start that drops a waiting request in a pause (the start property covers it), and its starts all see a fill of 2. Its full-occupancy phase at the largest latency runs 4,000 BX, and its uplink monitor samples rst_core_n at clk_tx edges only, so the phase with clk_tx stopped clears the monitor's frame state itself.

kiruna_drs_long 1.0 adds these:

- The read path of the latency buffer keeps +0.250 ns at slow, and clk_core's spread with the macro pins is 0.449 ns against 0.5 ns, the earliest sink being a macro pin. Both rest on the macro branch of three buffers, chosen at the tree stage on the placement estimate and checked by the clock script on sign-off's parasitics, but not rebuilt by any later stage, so a later change of the tree must be timed again.
- Mutant 11 (A_MEN of the third latency-buffer macro stuck at 1) survives. By reasoning it only writes rows while receive is stopped that no clean event reads before they are written again, and no proof of that was run.
- The formal comparison proves the patched RTL equal to release 2.0's at 512 rows. The 1,024-row widths rest on the bench, the lint and a smoke run, and the reset proofs, gating proofs, order proof and reset-start test of release 2.0 were not run on the derivative's RTL.
- The macros' instances sit in a generate block of the wrapper, so their names read u_latency_buffer/u_lb_sram0/g_macro.u_macro and not u_lb_sram0/u_macro as in kiruna_drs.
- The stage's repairs at the global route see nominal capacitance at both corners, as in release 2.1, while the correlation's estimates are scaled per corner from a run-time copy of the kit's rules.
- The project's macro power counts accesses from the RTL run, where sign-off's activity comes from the netlist run, and prices them by the typical Liberty alone. Its second count of the writes uses the latency buffer's own inputs, so it checks the count, not the slot logic.
- The north-east corner of the die holds no cells, because the two macro columns and not the cell area set the outline.

Release 2.1 adds these:

- The global route's overflow check passed on release 2.1, but four of five trials of the tap plan ended with one to four tracks over the adjusted capacity in one to four gcells, where the router reported free tracks, so a small change of the layout may need another look at the global route.
- The wire values were fitted on release 2.0's layout and are checked on release 2.1's by the correlation table alone. Metal3's fitted resistance (0.155 ohm/um) lies well under the others', so the split of resistance between layers is poorly determined, and clock nets are estimated 16% heavier than signal nets in capacitance per length.
- The router's placement estimate prices clock nets by the layer values once every layer has one, so the fitted ``set_wire_rc -clock`` value takes no effect.
- The taps' power is known from the tap flip-flops (135 uW) and from whole runs, and the budget's cost per tap comes from one trial, so the budget is a rough one.
- The floorplan and scan check does not count the taps, which are plain flip-flops outside the chains. Sign-off's structure, equiv and clock checks see them and passed.
- The spare script counts a cluster as served by a tap within 150 um, because a fix can take the tap flip-flop itself. A tap has no scan input, so such a fix leaves one register outside the scan chains. In clk_cfg the five served cluster domains rest on taps alone.
- The usable-clock estimate for a spare flip-flop on a net takes the delay per um of a chord to 150 um of extra wire and the sinks' slew, and a through-buf_4 estimate from the corner's Liberty, so it is conservative and not a timing of the fixed layout.
- The spare stage takes the cluster points planned ahead of the tree first, 69 of 77, and covers the rest after routing, so the taps serve the planned points only.
- The routed repair of release 2.1 ran on the kit's extraction but in the router's timer, whose hold of one output was seen 0.088 ns from sign-off's on release 2.0. Its worst hold of 0.060 ns met the margin, so nothing was repaired, and the flow's last report, in OpenROAD, equals sign-off's.
- The extra rules of the kit's DRC ran in a run of their own on the final layout, not in ``make signoff``.
- The wire-value fit (``make check-rc-2.1``) has no committed spoiled case. Its failures on a spoiled DEF, SPEF, LEF and geometry were seen while it was written.

The weaknesses below stand for release 2.0.1 on release 2.0's layout and for release 2.0.2, which added the last four. Those on release 2.0's hold cells and spare clocks are answered by release 2.1 as above.

- The gates cost about 0.3 ns of insertion delay (2.371 ns against 2.050 ns), which leaves 0.33 ns to the limit of 2.7 ns. Hold repair on the routed design put in 1,174 cells for 45 endpoints under its margin (843 for 47 in an earlier run of the layout, run record 29), so the hold cells take 2.98% against 1.83%.
- Every port figure moved with the new layout, 5,761 figures by more than the chip's 0.1 ns margin or the capacitance bars (up to 0.91 ns at up_data[3] in shift), so the chip must time the block again with the new views.
- The formal comparison of the gated units applies the reset by its level, and the reset proofs apply it as a simulator does, by a model of the asynchronous reset that the project wrote for the proofs. That model rests on its spoiled copies and on a small gated counter, on which the level model passes the spoiled copy and this one fails it. The reset proofs check the RTL of the nine gated units alone, from the second clock edge after the pin falls until the unit leaves reset, with the pin low for exactly the minimum length, and not a pin sampled one edge short. Two awake terms, of the receive FIFOs' word-pair gate and of the scheduler's frame gate, are not needed, because those enables are high through reset without them, so no check would notice their removal. The proofs hold scan_en at 0, cut the SRAMs at their pins, and prove the scheduler under the assumption that a derandomizer's output changes only after a read of it, as the kit's model does. The top level's wiring is covered by the bench only.
- Release 2.0.1's bench starts every register at zero on the RTL, so a counter gate without its awake term passes it there and is caught only by the reset-start test and the reset proofs. The test-mode starts and other release orders of the reset-start test are not in the bench, whose plusargs are fixed. Gate-level runs from random starts repeat the RTL's stimulus, since they do not change the bench's own random choices.
- The order proof on release 2.0's scheduler carries release 1.1's assumptions, with scan_en at 0 and the gate cell as a latch and an AND. A landing proves the link rule alone, and ``make signoff`` the rule, the links and the order.
- Mutants 90 and 110 of release 2.0 survive the control draw, and ``make proofs-2.0`` proves by k-induction that neither changes an output. Mutant 110 holds a readout buffer entry's load condition at 1, which differs only before the readout is awake.
- Synthesis removes the readout's current-event registers, whose value no output reads, with their gate, so the netlist has 131 of the RTL's 132 gates.
- The spare stage needs room that release 2.0's placement did not leave in the macro channels, so the flow keeps 32 blocks of rows free there until the stage. It also removes the port registers' placement regions before the stage, because the stage's legalizer treated them as barred. A spare flip-flop needs an ungated clock leaf with room, yet 65 clusters have a gated clk_core leaf nearer than any ungated one, and the farthest ungated clk_core leaf with room is 727.8 um from its cluster, so a metal-only fix with a spare flip-flop will often need a long clock wire or a new leaf from a spare buffer.
- The placer treats a partial blockage as a full one, so the 40% landing strip east of the latency buffers and the blocked channel mouths hold no cells.
- The spares are tested only as they stand, tied, with open outputs and no clock. No fix has been made with them.
- The hand-off SPEF is the kit's one nominal extraction with its capacitance scaled to the corners, as sign-off's is, so the corner spread rests on the kit's nominal rules alone. The SPEF check compares it with sign-off's parasitics of the same layout, and it allows the 1,490 drivers without parasitics that drive nothing.
- The density rules were not run, because no fill is drawn.
- The throttle and the four occupancies are compared with the model in every cycle only in the RTL runs of the predictor model, since the sign-off bench may not reach inside the design.
- The equivalence step and sign-off compare with scan_en = 0, so scan shift rests on the scan simulation. Sign-off's own RTL comparison leaves 5 of 21,435 compare points (bits of the scheduler's map count) to 20,000 random cycles.
- The four-state simulation cannot see an unknown that an ``if`` turns into its else branch.
- ``make test`` (CI) runs its steps side by side and took 10.6 minutes on eight CPUs in a fresh clone with an empty HOME for release 2.0.1, 12.2 minutes for release 2.0.2 with the same steps (run 28j), and 13.0 minutes for release 2.1 with release 2.1's flow through global placement and its netlist case added, beside other runs (run 29j), against 23.4 minutes one step after another. Its longest step, a solver run of about ten minutes on one thread for the proof of release 1.0's mutant 18, sets that time. The time of a step depends on the steps that run beside it. kiruna_drs_long 1.0 adds three steps (its bench, its RTL at 512 rows against release 2.0's, and its flow through global placement with the early run), and ``.ci/run`` passed its 22 steps in 13.1 minutes on eight CPUs beside another run (run 30k). Beside two clean clones at a load of 23, three proof steps found no answer within their limits (run 30j). The equivalence and the floorplan and scan check of both delivered blocks on their placed designs add four steps of 393 s together and two place stages of about 13 s each. On four CPUs with other work on the machine, ``.ci/run`` passed its 26 steps in 43.8 minutes, where the 22 steps before them had taken 30.1 and 28.9 minutes in two runs at lighter loads (run record 31).
- CI builds no stage after placement, so the tree, routing and repair hooks of the delivered flows, such as the derivative's ``post_cts.tcl``, are held by ``make signoff`` alone.
- The weaknesses of the earlier releases that concern their own layouts and proofs stand in run record 22 and in the run record of each release.
- The hand-off extraction and the hold rows run in OpenROAD, not in the router, because the router's extractor stayed 0.025 ns from sign-off's port figures and its timer read one output hold 0.088 ns below sign-off's (tools/README.rst). The SPEF check now compares two runs of the same extraction, so it proves that the hand-off equals sign-off's parasitics, and it cannot find a fault that both share, such as one in the kit's rules.
- The committed checksums were written from the hand-off of the working build folder (run 28c), whose layout came from an earlier build of release 2.0, and the clean clone's ``make signoff`` matched every one of them. That is two builds of the release 2.0.2 hand-off, one of them from a clean clone.
- The GDS check compares the two files as KLayout reads them, cell by cell with their shapes, texts and instances on each layer, and not their bytes, which differ because KLayout writes the records in an order of its own.
- The hand-offs of releases 1.0 to 2.0 (``make handoff-1.0`` to ``make handoff-2.0``) keep their GDS with the dates of the run, as they were released.
