Fifth whole sign-off run
========================

The fourth run, on the layout of the third, found the gate-level runs of the final netlist clean
after the testbench change, and failed only on the stale pending row::

    FAIL  gatesim      24 of 25 items passed, 352 s
            fail pending/final/*: nothing fails under the pending row kiruna_drs:gatesim:final/*: remove the row

It was stopped there, the row was taken out and the pending list left empty, and the fifth run
took the same layout, GDS and DEF with nothing else changed.

Every check passed::

    PASS  gatesim      24 of 24 items passed, 328 s
    PASS  power        7 of 7 items passed, 400 s
    PASS  ir           2 of 2 items passed, 540 s
    PASS  drc          3 of 3 items passed, 899 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kiruna_drs: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures are those of the third run: hold met by 0.059 ns at the fast corner in both modes,
a clock latency of 1.889 ns, 0.229 ns of clock skew, an IR drop of 0.087% at 29.1 mW and no DRC
marker of the main rules.

Not checked in this run: the kit's extra DRC rules and the density rules, which
``[decks] extra_rules = false`` leaves out. The setup slack reads 0.000 ns because the last latch
of each scan chain borrows time (record 11). The global route still ends 1 to 2 tracks over its
adjusted capacity (record 08), which no check of the sign-off command judges. The extra rules
ran on the layout of the first run in five of their six tiles without a marker, and the sixth
had not ended after 75 minutes.
