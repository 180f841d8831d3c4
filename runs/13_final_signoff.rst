Final whole sign-off run
========================

This run took the layout of the fifth run (record 12) unchanged, with the testbench of twelve runs that catches three more mutants and covers the row-age wrap (``+test=tx_stall``). It was started with ``--record``, so the record check wrote runs/signoff.csv and was not compared. Every check passed::

    PASS  bench        19 of 19 items passed, 100 s
    PASS  slack        36 of 36 items passed, 119 s
    PASS  coverage     3 of 3 items passed, 142 s
    PASS  gatesim      24 of 24 items passed, 271 s
    PASS  mutants      2 of 2 items passed, 344 s
    PASS  ir           2 of 2 items passed, 437 s
    PASS  rtl          7 of 7 items passed, 518 s
    PASS  lvs          12 of 12 items passed, 650 s
    PASS  drc          3 of 3 items passed, 674 s
    SIGNOFF PASS kiruna_drs: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - hold slack, fast, typical, slow (both modes)
     - +0.059, +0.115, +0.222 ns
   * - clock latency, skew, skew at port registers
     - 1.889, 0.229, 0.063 ns
   * - clock slew at registers, typical
     - 55.8 ps
   * - power, IR drop
     - 29.1 mW, 0.087% (1.05 mV)
   * - lines and branches covered
     - 99.3%, 98.7%
   * - mutants caught
     - 28 of 30, 19 of 20 in control logic
   * - synthesized cells, logic cells, registers
     - 25,815, 23,940, 6,352
   * - die, utilization
     - 1,410.72 x 2,109.24 um, 54.9%

The project's own scripts (``make signoff-scripts``) passed on the same layout: eight chains of 794 flip-flops shift out after exactly their length, no control output is unknown after reset, the latest clock arrival is 1.974 ns and the widest spread 0.281 ns, hold cells take 1.59% of the standard-cell area, and nothing is drawn on TopMetal2. The clock-tree script first read 9.95 ns in the cfg domain, because it took the rising arrival at the scan-out latches, which open half a period later. It now takes the earlier of the rise and fall arrivals at each sink.

The three surviving mutants are left for these reasons. Mutant 0 (the direct start of a lane event) only moves frames a few clk_tx cycles earlier, and the specification sets no latency from accept to frame. Mutant 18 (bit 1 of START_FILL at a restart) cannot be seen, because every start leaves that bit at 1. Mutant 90 (the queue clock gates held closed during reset) changes only entries that are always written before they are read.

Not checked: the kit's extra DRC rules and the density rules (``extra_rules = false``), the setup margin behind the scan-out latches (the figure reads 0.000 ns), and ``make signoff`` from a clean checkout, which was not run in this form because the layout was built by the stages one at a time.
