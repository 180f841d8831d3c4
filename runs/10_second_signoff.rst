Second whole sign-off run
=========================

The second run took the layout with the balance chains behind the root muxes, the muxes beside
the scan_clk pin, port buffers on the clock pins and a repair margin of 15% on capacitance and
slew. The kit's extra DRC rules were left out (``[decks] extra_rules = false``), as at a release
of a design over 10,000 cells, because one of their tiles had not ended after 75 minutes in the
first run. The run took 17 minutes and 25 checks passed, among them bench, equiv, rtl,
structure, mutants, slack, electrical, clocks, sdc, routing, drc and lvs::

    SIGNOFF FAIL kiruna_drs (not signed off): 25 passed; failed: gatesim, crossings, power, ir, record

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - slow
     - typical
     - fast
   * - setup slack, functional mode (ns)
     - +0.572
     - +2.604
     - +2.909
   * - hold slack, functional mode (ns)
     - +0.368
     - +0.204
     - +0.090
   * - setup slack, shift mode (ns)
     - +16.577
     - +17.480
     - +17.984
   * - hold slack, shift mode (ns)
     - +0.308
     - +0.171
     - +0.090
   * - mean clock arrival, clk_core, clk_cfg, clk_tx, clk_rx (ns)
     - 1.700, 1.683, 1.678, 1.541
     - 1.082, 1.050, 1.089, 0.994
     - 0.734, 0.712, 0.751, 0.679

Sign-off gives a clock latency of 1.764 ns, a clock skew of 0.234 ns, 0.082 ns of skew at the
port registers and a clock slew of 54.5 ps. The router's check and the kit's main DRC rules
found no marker.

The lines that failed::

    FAIL  crossings    6 of 7 items passed, 88 s
            fail other/rst_core_n: rst_core_n, rst_rx_n, rst_tx_n, rst_cfg_n: matches no crossing that an
            earlier entry has not taken
            note: mode shift only shifts scan chains, and was not searched
    FAIL  gatesim      11 of 22 items passed, 338 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL (25323 errors), after:
            ERROR at 0.000 ns: scan_out not tied low
    ERROR power        0 of 1 items passed, 278 s
            error run: the workload test=workload fails on the final netlist: BENCH FAIL (25320 errors), after:
            ERROR at 557.172 ns: scan_out not tied low
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kiruna_drs: run once with --record, and commit it

Causes and fixes
----------------

The crossing entry for the reset pins in the shift mode matched nothing, since sign-off does not
search the shift mode. It is taken out.

The testbench checks that scan_out stays low, as the RTL ties it. The stitched chains drove
scan_out in every mode, so every test of the final netlist failed, and with the workload the
power and IR-drop checks could not run. Each chain now ends in a latch (sg13g2_dllrq_1) whose
reset is scan_en, so scan_out is low whenever scan_en is, as in the RTL. The latch opens on the
inverted clock of the last flip-flop, so in the shift mode the last bit leaves in the same cycle
as before. The functional budget of scan_out, half the clk_cfg period, leaves no room for a
latch that opens on the falling edge, which a first try showed (-1.030 ns at scan_out[6]). A
gate in place of the latch would serve as well, but the floorplan check follows the chains only
through buffers, inverters, delay cells and sg13g2_dllrq latches.

The record check needs a first run with ``--record``, which the next whole run makes.

Not checked in this run: the kit's extra DRC rules and the density rules. The IR drop and the
power were not measured, because their workload failed on the final netlist.
