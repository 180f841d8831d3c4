Run 26: release 2.0
===================

Release 2.0 was built and signed off from a clean clone of commit 35b2cb2 with build/ empty, beside the locked files, by ``make signoff``, which builds releases 1.0 to 1.2 first, since release 1.2's final layout gives release 2.0's pins. The commits after 35b2cb2 change only the documents, the run records, tools/README.rst and the picture target. The same clone then ran ``signoff run signoff/kiruna_drs.toml --release``, the hand-off of releases 1.2 and 2.0 with the comparison of their views, and ``make signoff-1.2``, ``make signoff-1.1`` and ``make signoff-1.0``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Time
   * - 26a ``make signoff``
     - SIGNOFF PASS, 31 checks; every script, proof and test passed but ``power-report-case``, so make ended with 2
     - 36 min, from an empty build/
   * - 26i ``.ci/run`` in a fresh clone of commit 9ce8d88 with an empty HOME, not beside the locked files
     - 12 steps passed, 0 failed
     - 27 min on eight CPUs
   * - 26g ``make signoff`` in a clean clone of commit 3da0ae3, the case corrected
     - SIGNOFF PASS, 31 checks, every script, proof and test passed, make ended with 0, the same final DEF
     - 57 min, from an empty build/, on five CPUs beside the other runs
   * - 26h ``signoff run --release`` in the same clone
     - SIGNOFF FAIL, 30 checks passed, mutants failed, 25 of 30 as in 26b
     - 26 min
   * - 26b ``signoff run --release``
     - SIGNOFF FAIL, 30 checks passed, mutants failed (25 of 30 by the design's own bench)
     - 13 min
   * - 26c ``make handoff-1.2``, ``make handoff``, ``make handoff-compare``, ``make views-table-2.0``
     - PASS, 15 files each, views compared, doc/views_2_0.csv the same as the committed file
     - 13 min on two CPUs
   * - 26d ``make signoff-1.2``, ``make signoff-1.1``, ``make signoff-1.0``
     - SIGNOFF PASS for kiruna_drs-1.2 and kiruna_drs-1.1 with 31 checks each and for kiruna_drs (release 1.0) with 30; every script and proof of each passed, make ended with 0 each time
     - 29, 29 and 21 min
   * - 26e the kit's extra DRC rules on the working tree's release layout, the same DEF
     - PASS, ``Number of DRC errors for maximum rule set: 0`` in each of six tiles
     - 39 min
   * - 26f ``.ci/run`` in a fresh clone of commit 35b2cb2 with an empty HOME, not beside the locked files
     - 12 steps passed, 0 failed
     - 32 min on three CPUs beside the other runs

Sign-off
--------

``make signoff`` gave SIGNOFF PASS for kiruna_drs-2.0 with 31 checks passed, the lock compared, the record within its bars and the frozen check against release 1.2's final DEF, on the same final DEF as the working tree's run of commit 35b2cb2. The seven sign-off scripts, the spare script and its four spoiled layouts, the floorplan check of the final layout, the predictor model, the proofs of mutants 18 and 90 of release 1.0, the formal comparison of the nine gated units and its nine spoiled units, the reset-start test on the RTL and both netlists and its spoiled gates, and the power report passed in the same run. The spoiled netlist of ``make power-report-case`` read release 1.2's sign-off folder, which a clean clone has only after ``make signoff-1.2``, so the report failed for want of it, not on the case, and the case failed with "fails, but not with 'nets with loads and no driver'". The case now reads release 2.0's own sign-off run and final netlist (commit 3da0ae3). Commit 3da0ae3 also adds the proofs of release 2.0's mutants 90 and 110 to ``make signoff``, which ran first in the working tree.

::

  SIGNOFF PASS kiruna_drs-2.0: 31 passed; not applicable: rebuilt, levels, faults
  PASS signoff scripts of release 2.0: all 7
  PASS spares: 85 clusters of 1755 cells, 3.74% of 679,516 um2 of standard cells, spread 17.8 um, logic within 147.5 um and registers within 143.0 um of a cluster centre

.. list-table:: Worst path of each mode at its worst corner
   :header-rows: 1

   * - Mode, check, corner
     - Slack (ns)
     - Startpoint
     - Endpoint
   * - func, setup, slow
     - +0.656
     - u_latency_buffer/u_lb_sram0/u_macro (read)
     - u_latency_buffer/capture[22]
   * - func, hold, fast
     - +0.114
     - input s_axi_awaddr[10]
     - u_axi_slave/request_address[10]
   * - shift, setup, slow
     - +15.512
     - g_uplink[1].u_uplink_tx/read_pointer[2]
     - scan_lockup_6_cfg
   * - shift, hold, fast
     - +0.067
     - g_rx_fifo[11].u_rx_fifo/storage[3][3] (scan out)
     - u_latency_buffer/row[179] (scan in)

The func setup path is the latency-buffer read into its capture registers, the tightest path of the timing budget, which release 1.2 met by +0.633 ns. The macro's clock pin is reached at 2.043 ns and the capture register behind its gate at 2.047 ns (capture edge, less 8.316 ns), so the gate costs this path nothing, and the read data (6.82 ns from the clock) pass four inverters of the repair.

Release run
-----------

``signoff run --release`` judges coverage and mutants by the design's own bench alone, which is release 1.1's frozen bench. Coverage holds (99.5% of lines and 98.8% of branches). The "all" draw of mutants gives 25 of 30 (83.3%), against a bar of 85%, and every other check passes::

  FAIL  mutants      1 of 2 items passed, 772 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 1 set aside)
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF FAIL kiruna_drs-2.0 (not signed off): 30 passed; failed: mutants

The frozen bench has all twelve of its runs and may not change, and neither may the design or the draw to remove a mutant. Of its five survivors, the counts bench of release 2.0 catches 6, 12 and 18 in a routine run, ``make proofs`` proves that 19 (release 1.0's mutant 18) changes no output, and 33 needs 2^30 increments of a counter. So the release bar stays open, at 83.3%, limited by the frozen bench.

Hand-off
--------

``make handoff-1.2`` rebuilt release 1.2's views, ``make handoff`` wrote release 2.0's (15 files, every view within 0.0074 ns of flat timing, hold share 2.98%), and ``make handoff-compare`` compared them port by port. Every port has a figure that moved, 5,761 figures beyond the bars, and ``make views-table-2.0`` wrote the same doc/views_2_0.csv as the committed one. The worst hold slacks of the hand-off's hold report are 0.119 ns in func (fast, clk_cfg to clk_cfg) and 0.076 ns in shift (fast, clk_cfg to s_axi_rdata[26]). Leakage at slow is 50.519 uW against release 1.2's 50.938 uW. The final DEF of the clone is the working tree's, byte for byte.

Older releases
--------------

Releases 1.2, 1.1 and 1.0 were signed off in the same clone of 35b2cb2, each under its own configuration, from its own sources. Each gave its own figures, held by the record check to within 2% of its rows in runs/signoff.csv:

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

The order proof of release 1.1 passed in the runs of releases 1.2 and 1.1 (rule, links, and the order in 18 runs in 184 s), and its two copies without the wait failed at steps 55 and 47.

Extra rules
-----------

The kit's extra DRC rules ran on the release layout of the working tree, the same DEF and GDS, with ``signoff run --only drc`` on a copy of the configuration that sets ``extra_rules = true`` and ``patience = 8``, as for release 1.2. Each of the six tiles reported ``Number of DRC errors for maximum rule set: 0``. A first run without ``patience`` ran the deck flat on one core and was stopped after 77 minutes.

What was not run
----------------

CI now checks release 2.0 beside the older releases and takes 27 minutes on eight CPUs, against 20 for release 1.2's nine steps. The density rules were not run, because no fill is drawn. The check of the hand-off SPEF against sign-off's parasitics was not repeated on release 2.0's layout. The order proof of release 1.1 was not run on release 2.0's scheduler by make.
