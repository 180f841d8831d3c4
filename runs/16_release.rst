Release 1.0: make signoff from a clean checkout, the hand-off and the release run
=================================================================================

``make signoff`` was run twice from a fresh clone with build/ empty, each time in one piece: the
whole flow from synthesis to GDS, the sign-off command, the project's seven sign-off scripts, the
predictor model and the mutant proofs. The first clone (commit 149ec6f) lay where the locked
limits were not beside it, so its lock check had nothing to compare. The second (commit 778162a, which
changed only documents, pictures, the comment beside ``extra_rules`` and the empty pending list)
lay beside the project's checkout, and is the run that the release names. Both took about
22 minutes on ten cores::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 159 s
    PASS  drc          3 of 3 items passed, 700 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kiruna_drs: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS signoff scripts: all 7
    PASS start fill: mutant 18 changes no output (pdr)
    PASS queue awake: mutant 90 changes no output (k-induction)

The record check compared the run's main figures with runs/signoff.csv, which record 15 wrote
from the layout built stage by stage, and every one lay within its bar. Both clones built the
same final DEF as the stage-by-stage layout of commit 7d112bf (SHA-256 0088aecf...), and KLayout's
``LayoutDiff`` found the three GDS files identical in geometry, their bytes differing only in the
time stamps of the structures. So no stage depends on anything outside its declared inputs, and
the run of the kit's extra DRC rules on the layout of commit 7d112bf holds for the release.

Extra DRC rules
---------------

The kit's extra rules ran to the end on the layout of commit 7d112bf, with ``signoff run
--only drc`` on a copy of the configuration in build/ that set ``extra_rules = true`` and
``patience = 8``::

    PASS  drc          3 of 3 items passed, 2239 s

Each of the six tiles reported ``Number of DRC errors for maximum rule set: 0``. Four took 4 to
9 minutes and two took 27 and 33 minutes, which is why routine runs leave the rules out. The
pending row ``drc_extra_rules`` was removed. The density rules were not run, because the layout
has no fill.

Hand-off
--------

``make handoff`` in the same clone first failed on its own views check::

    FAIL hand-off view func slow: the check ended with 1, see .../build/handoff_work/check

With the scan outputs gated by scan_en, case analysis holds scan_out constant in the functional
mode, and the check took the difference of two infinite arrivals (a Tcl domain error). Commit
31a9771 takes an infinite arrival as no figure, the clone was brought to it, and ``make
handoff`` then wrote and checked the fifteen files in 5 minutes::

    PASS hand-off view func slow: 1212 figures of 256 ports within 0.020 ns of flat timing (widest gap 0.0052 ns, s_axi_wdata[3] hold rise)
    PASS hand-off view shift slow: 1260 figures of 259 ports within 0.020 ns of flat timing (widest gap 0.0072 ns, s_axi_wdata[3] hold rise)
    PASS hold share: 1.82% of 664615 um2 (12118 um2 in 873 hold buffers and 377 delay cells), against under 8.0%
    PASS hand-off: 15 files in build/handoff

The hold report gives 0.115 ns as the worst hold slack in func (fast, clk_cfg to clk_cfg) and
0.067 ns in shift (fast, clk_tx to up_data[9]), on the hand-off's scaled parasitics. ``make
handoff-cases`` passed, each of its six spoiled inputs failing with the failure that it names.
Flat timing of the hand-off netlist was also run once on sign-off's own parasitics of each
corner and compared with the hand-off's figures port by port. The widest difference was 0.091 ns
(hold of rx_data[15] in func at slow, the hand-off the more optimistic), and outputs arrived up
to 0.088 ns later (throttle in func at typical), so the integration notes ask the chip for
0.1 ns of margin there.

Release run
-----------

``signoff run signoff/kiruna_drs.toml --release`` ran on the same layout in the same clone, with
nothing in signoff/pending, and took 12 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kiruna_drs: 30 passed; not applicable: frozen, rebuilt, levels, faults
            note: the kit's extra rules were not run: this is a release of over 10,000 cells

The extra rules were run on this layout apart from it, as above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release (clean clone of commit 778162a)
   * - stage reached
     - GDS, sign-off, hand-off
   * - setup slack, func and shift, slow corner (ns)
     - +0.633, +16.815
   * - total negative slack (ns)
     - 0.000
   * - hold slack, worst of every mode and corner (ns)
     - +0.096 (shift, fast)
   * - global route, tracks over capacity
     - 0
   * - DRC markers, main and extra rules
     - 0, 0
   * - cell area, utilization
     - 664,615 um2, 54.8%

Not checked: density rules (no fill is drawn), and the port timing that the chip sees, which
rests on the hand-off views and their scaled parasitics (doc/integration.rst, section Hand-off).
