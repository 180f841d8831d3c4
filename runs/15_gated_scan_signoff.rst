Sign-off of the open channels and the gated scan outputs
========================================================

This whole run took the layout that the flow of commit 7d112bf built stage by stage (record 14),
with the testbench of commit 3eabfe8. It was started with ``--record``, so the record check wrote
runs/signoff.csv and was not compared. Every check passed::

    PASS  bench        19 of 19 items passed, 46 s
    PASS  electrical   19 of 19 items passed, 94 s
    PASS  slack        36 of 36 items passed, 98 s
    PASS  gatesim      24 of 24 items passed, 266 s
    PASS  mutants      2 of 2 items passed, 292 s
    PASS  drc          3 of 3 items passed, 666 s
    SIGNOFF PASS kiruna_drs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The scan chains now end in an AND gate on scan_en and a buffer, with no latch, so the setup slack
is sign-off's own figure in both modes. Two runs of the layout checks on earlier layouts of the
same floorplan found the faults that the flow then fixed: the crossing check failed on a chain
whose tx run ended on the first stage of the tx reset synchronizer (layout of commit 7460a0f),
and the electrical check failed on scan_out driven straight from the gate (``port_buffers``,
layout of commit 169cc3e).

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 13 (commit 62861b4)
     - This run (commit 7d112bf)
   * - setup slack, func, slow, typical, fast (ns)
     - 0.000, 0.000, 0.000
     - +0.633, +2.579, +2.886
   * - setup slack, shift, slow, typical, fast (ns)
     - 0.000, 0.000, 0.000
     - +16.815, +17.651, +18.094
   * - hold slack, func, slow, typical, fast (ns)
     - +0.222, +0.115, +0.059
     - +0.366, +0.207, +0.105
   * - hold slack, shift, slow, typical, fast (ns)
     - +0.222, +0.115, +0.059
     - +0.281, +0.162, +0.096
   * - clock latency, skew (ns)
     - 1.889, 0.229
     - 1.970, 0.241
   * - IR drop, power
     - 0.087% at 29.1 mW
     - 0.060% (0.71 mV) at 29.3 mW
   * - lines and branches covered
     - 99.3%, 98.7%
     - 99.3%, 98.7%
   * - mutants caught, all and in control logic
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - cell area, utilization
     - 666,863 um2, 54.9%
     - 664,615 um2, 54.8%
   * - DRC markers of the main rules, LVS
     - 0, clean
     - 0, clean

The two mutants that survive, 18 and 90, are each proved to change no output by
``make proofs`` (``PASS start fill: mutant 18 changes no output (pdr)`` and
``PASS queue awake: mutant 90 changes no output (k-induction)``), and ``make predictor-model``
passed its twelve runs on the RTL with ``FIGURE occupancy_update_cycles 1``.

The project's own scripts (``make signoff-scripts``) passed on the same layout, on this run's
parasitics: eight chains of 794 flip-flops shift out after exactly their length, no control
output is unknown after reset, the latest clock arrival is 2.040 ns and the widest spread
0.259 ns, hold cells take 1.82% of the standard-cell area (873 hold buffers and 377 delay cells),
utilization is 54.8%, and nothing is drawn on TopMetal2. Each of their seven spoiled inputs
failed as it must (``make signoff-scripts-cases``).

Not checked in this run: the kit's extra DRC rules and the density rules, which
``[decks] extra_rules = false`` leaves out (they run on this layout in a run of their own), and
the hold margin at the block's ports for the chip, which rests on the hand-off views.
