Run 28: release 2.0.2
=====================

Release 2.0.2 keeps release 2.0's layout and release 2.0.1's bench, and hands the layout off on the kit's own parasitics. Release 2.0.1's SPEF check (run record 27) found the hand-off figures up to 0.113 ns more optimistic than sign-off's at the hold of scan_in[6], scan_in[1] and rst_core_n, with 3,270 of 5,928 port figures more than 0.020 ns apart, and answered with 0.15 ns of margin at the ports. This release removes the cause, so the chip keeps 0.1 ns. It also makes the hand-off equal byte for byte between two builds and brings it into ``make signoff``.

Cause
-----

Sign-off reads the final DEF, sets the kit's via resistances in its database, extracts once with the kit's OpenRCX rules and scales the capacitance by 1.12 and 0.88 for the slow and fast corners. The hand-off of releases 1.0 to 2.0 extracted the router's own database with the flow's rules file, which is the kit's file byte for byte, and scaled it the same way. The difference lies in the database. The flow's RC settings give each via 2 ohm (0.4 ohm on TopVia1, 0.22 ohm on TopVia2), a tenth of what the kit's technology LEF gives. They also set the sheet resistance of Metal1 to Metal5 from the wire estimates, but the extraction takes a wire's resistance from the rules, and a one-off trial with only the vias set gave the same SPEF as run 28a with every layer set. Sign-off's extraction grounds couplings under 0.1 fF and merges segments up to 50 ohm, and the same limits set in the router's extractor changed nothing in another one-off trial. The corner scaling is the same on both sides.

``scripts/compare_spef_nets.py`` compares the two typical-corner extractions of the same layout net by net (release 2.0's hand-off against sign-off's parasitics of run 28d):

.. list-table::
   :header-rows: 1

   * - Net
     - C, hand-off 2.0 (pF)
     - C, sign-off (pF)
     - R, hand-off 2.0 (ohm)
     - R, sign-off (ohm)
   * - scan_in[6]
     - 0.1122
     - 0.1148
     - 441.0
     - 565.5
   * - scan_in[1]
     - 0.1033
     - 0.1025
     - 293.6
     - 439.5
   * - rst_core_n
     - 0.0039
     - 0.0038
     - 22.7
     - 76.8
   * - throttle
     - 0.0022
     - 0.0022
     - 11.1
     - 47.1
   * - clknet_leaf_51__00583_ (a clk_core leaf)
     - 0.0521
     - 0.0504
     - 289.1
     - 1,029.9
   * - all 1,286 clock nets
     - 23.69
     - 22.35
     - 135 k
     - 593 k
   * - all 33,979 nets
     - 338.7
     - 330.8
     - 1,516 k
     - 6,239 k

The resistance is the cause. Over all nets the hand-off had a median 0.17 of sign-off's resistance, and the clock nets 0.23 of it in total, so the clock reached the registers up to 0.12 ns earlier on the hand-off's parasitics while the short data paths of the ports hardly moved. That shortened the hold requirement of the inputs and brought the outputs forward. The capacitance differs much less and the other way: the router's extractor gives nets under 2 fF a median 16% more capacitance than OpenRCX, nets of 30 fF and more within 1%.

Run 28a set the kit's resistances of every layer and via in the router's database and extracted it again with the router's own extractor (``make handoff-spef-trial``). The widest difference fell from 0.113 ns to 0.025 ns, but 29 figures stayed 0.020 ns or more apart, the widest at the setup of scan_in[5] in shift at slow, because of the extractor's capacitance on short nets, the clock nets among them. The hand-off extraction therefore runs ``flow/handoff_parasitics.tcl`` in OpenROAD on the final DEF, with the kit's rules and the resistances of the kit's technology LEF, both read from ``$PDK_ROOT``. Its three SPEF files equal sign-off's byte for byte but for the date line, which the hand-off leaves empty.

.. list-table:: Hand-off SPEF check, 5,928 port figures in func and shift at three corners
   :header-rows: 1

   * - Hand-off parasitics
     - Widest difference (ns)
     - Figures 0.020 ns or more apart
   * - release 2.0, the router's extraction of its own database (run 27k)
     - 0.113, hold of scan_in[6], func at typical
     - 3,270 over 0.020
   * - the router's extractor with the kit's resistances (run 28a)
     - 0.025, setup of scan_in[5], shift at slow
     - 29
   * - OpenROAD's extraction of the final DEF, the kit's rules and resistances (run 28c)
     - 0.000
     - 0

The hold report of the first build on the new files (run 28b) gave 0.002 ns at the output s_axi_rdata[26] in shift at fast, where sign-off gives 0.090 ns on the same SPEF and constraints. Its rows were timed by the router. The same rows timed by OpenROAD gave 0.090 ns there and the worst slacks of sign-off, 0.114 ns in func and 0.067 ns in shift, so the hand-off's hold rows on the kit's parasitics are timed by OpenROAD (run 28c). tools/README.rst and the router log excerpts give the lines.

The flow's own timing
---------------------

The layout stages and the ECO stage keep the flow's extraction, since the layout does not change. Its final report lies this far from sign-off's figures on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Flow's final report (ns)
     - Sign-off, run 28d (ns)
     - Endpoint
   * - setup, func at slow
     - +0.728
     - +0.656
     - u_latency_buffer/capture[22], from the latency-buffer SRAM
   * - hold, func at fast
     - +0.113
     - +0.114
     - u_axi_slave/request_address[10], from s_axi_awaddr[10]
   * - setup, shift at slow
     - +15.791
     - +15.512
     - scan_lockup_6_cfg, from the uplink's read_pointer[2]
   * - hold, shift at fast
     - +0.064 (s_axi_rdata[26], an output)
     - +0.067 (u_latency_buffer/row[179]); +0.090 at s_axi_rdata[26]
     - as given

The flow reads setup 0.07 ns too good at the worst functional path and 0.28 ns too good on the scan lockup path, and its hold within 0.003 ns of sign-off's. A later release that changes the layout should give its stages the kit's via resistances, or keep about 0.1 ns of setup margin at the flow's last report.

Views that moved
----------------

``make views-table-2.0.2`` compares release 2.0.2's views with release 2.0's, rebuilt by ``make handoff-2.0`` byte for byte equal to release 2.0's own files, and lists 3,544 figures of 165 ports that moved by 0.020 ns or more, or whose pin capacitance moved by more than 1% or 0.5 fF, in ``doc/views_2_0_2.csv``. The clock trees are up to 0.122 ns longer (clk_core in func at typical), so the hold requirements of the inputs grew by up to 0.113 ns (scan_in[6]) and the outputs arrive up to 0.088 ns later (throttle). The integration notes, section Release 2.0.2, sum them up by interface. The LEF and the netlist are release 2.0's byte for byte.

A reproducible hand-off
-----------------------

The hand-off SPEF files carry an empty date, and the hand-off GDS is the final GDS written again by KLayout without the dates of the run (``scripts/handoff_gds.py``). The GDS check compares it with the flow's final GDS cell by cell and shape by shape, 428 cells and 334,340 shapes, and a copy with one shape moved by 10 nm fails it. ``release/2.0.2/handoff.sha256`` holds the checksums of the fifteen files, written by ``make handoff-digests-2.0.2`` from the hand-off of run 28c, and ``make handoff`` compares every build with it.

Checks
------

The SPEF check's cases now include a slow SPEF without the net of rx_data[0] and a figure file without one row. The first passed the check at first: the script counted an input port among the drivers without parasitics that drive nothing, because ``get_nets -of_objects`` gives no net for a port. The script now takes the port's net by its name, and the case fails as it must.

The first run of the hand-off cases in run 28c ended without a line for the checksum case, because the comparison's ``exit`` ended the whole shell of the recipe. The comparison now runs in a shell of its own, and the case fails as it must.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Result
   * - 28a
     - ``make handoff-spef-trial`` in the working build
     - FAIL at 0.020 ns, as above
   * - 28b
     - ``make handoff`` in the working build, the kit's extraction, hold rows by the router
     - PASS, with the hold row of s_axi_rdata[26] at 0.002 ns in shift at fast
   * - 28c
     - ``make handoff``, ``make handoff-cases``, ``make handoff-spef-check`` with its cases, ``make handoff-2.0`` and the two views tables in the working build, hold rows by OpenROAD
     - PASS, SPEF check 0.000 ns, release 2.0's fifteen files rebuilt byte for byte, checksums written
   * - 28d
     - ``signoff run --record`` in the working build
     - SIGNOFF PASS kiruna_drs-2.0.2, the twenty record rows equal to release 2.0.1's
   * - 28e
     - ``make signoff`` in a clean clone of commit a56f109 with build/ empty
     - SIGNOFF PASS, 31 checks, make ended with 0 after 69 minutes, release 2.0's final DEF (md5 fbc41e7a), every hand-off file equal to its committed checksum
   * - 28f
     - ``signoff run --release`` in the same clone
     - SIGNOFF PASS, 31 checks, mutants 28 of 30 and 18 of 20 by the design's own bench (survivors 19, 33, 90 and 110, as in release 2.0.1)
   * - 28g
     - ``make handoff-2.0``, ``make views-table-2.0.2``, ``make handoff-spef-trial``, then ``make handoff-1.2`` and ``make handoff-compare-2.0`` in the same clone
     - both committed tables written again unchanged, the trial failing as in run 28a (29 figures, 0.025 ns), and the four spoiled views of release 2.0's comparison failing as they must. ``make handoff-compare-2.0`` first stopped for want of release 1.2's views, which it reads, and passed once ``make handoff-1.2`` had made them
   * - 28h
     - ``make signoff-1.2``, ``make signoff-1.1``, ``make signoff-1.0`` and ``make handoff-1.2``, ``-1.1``, ``-1.0`` in a second clean clone of commit a56f109
     - SIGNOFF PASS for kiruna_drs-1.2 (31 checks), kiruna_drs-1.1 (31) and kiruna_drs (30), make ended with 0 for each (37, 33 and 27 minutes), and each older hand-off equal to the working build's earlier one in fourteen of its fifteen files, the GDS equal but for its dates
   * - 28i
     - ``.ci/run`` in a fresh clone of commit a56f109 with an empty HOME, beside run 28h
     - 18 steps passed in 10.6 minutes with 15 CPUs, six steps at a time
   * - 28j
     - ``.ci/run`` in a fresh clone of commit a56f109 with an empty HOME, on eight CPUs alone
     - 18 steps passed in 12.2 minutes, against 10.6 minutes for commit 11f1229 (run record 27). The steps are those of release 2.0.1, and the longest, the proof of release 1.0's mutant 18 on one thread, took 11.0 minutes of it

Lines of run 28e::

    SIGNOFF PASS kiruna_drs-2.0.2: 31 passed; not applicable: rebuilt, levels, faults
    PASS hand-off GDS: build/handoff/kiruna_drs.gds has the geometry of build/release-2.0/release/results/6_final.gds, 428 cells and 334340 shapes
    PASS hand-off digests: 15 files equal to release/2.0.2/handoff.sha256
    PASS hand-off: 15 files in build/handoff
    PASS hand-off SPEF: 5928 figures in 6 scenes within 0.020 ns of sign-off's parasitics, the widest 0.000 ns at fcmd_accept hold fall in func slow (neither the more optimistic), 0 over 0.005 ns in build/release-2.0.2/spef_check/differences.csv, 252 untimed on both sides
    spef_port_net_dropped.awk: fails as it must
    FAIL port figures func slow: 1 nets with loads have no parasitics in .../spef_port_net_dropped.awk/kiruna_drs_slow.spef, first rx_data[0]

What was not run
----------------

- The kit's extra DRC rules were not run again, since the layout is release 2.0's, on which they ran with no marker (run record 26).
- The hand-off views were checked against flat timing in OpenSTA and against sign-off's parasitics, but not read into a chip-level timing run, which belongs to the chip.
- The options and older engines of the router's extractor and the run with only the via resistances set were one-off trials, not kept as targets (tools/README.rst).
- The flow's layout stages were not run with the kit's via resistances, since that would change the layout, which this release keeps.
- The flow's own final GDS still differs between builds in its dates (run 28e gave md5 ef5c7345 against 39bce268 in run 27m); only the hand-off GDS is written without them.
