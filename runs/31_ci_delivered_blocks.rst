Run 31: CI on the delivered blocks
==================================

CI built release 2.1 and kiruna_drs_long 1.0 through global placement and ran only the early sign-off run and release 2.1's netlist digest case on them. The equivalence of a placed netlist with its RTL and the floorplan and scan check ran on releases 1.0, 1.2 and 2.0, so a change of a delivered flow's hooks, or of the scan, port-register and clock-gate scripts that every flow shares, could land with CI green. CI now builds both delivered blocks through detailed placement, proves each placed netlist equal to the block's RTL and runs the floorplan and scan check on each placed design with its spoiled copies.

Stage
-----

The floorplan and scan check of either block fails on its globally placed design (``3_3_place_gp.def``), because global placement leaves cells in the corridors and keep-outs that legalization clears. The repairs of the place stage and the clock gates moved to their groups also come after it. On the detailed placement both checks pass.

.. list-table::
   :header-rows: 1

   * - FAIL lines on the globally placed design
     - Release 2.1
     - kiruna_drs_long 1.0
   * - cells in the corridor west of the latency buffers
     - 10
     - 2
   * - cells in the corridor west of the east column, or of the derandomizers and of the frame buffers
     - 90
     - 10 and 37
   * - cells inside the 10 um macro keep-outs
     - 1,990
     - 1,904

The place stage took 14 s for release 2.1 and 13 s for the derivative in the working build on four CPUs, so CI builds it rather than checking the stage before it.

Equivalence
-----------

Both placed netlists were proved equal to their RTL (release 2.0's for release 2.1, the derivative's own at 1,024 rows with top kiruna_drs_long), in 14 and 13 s a step. Spoiled copies, made by hand and not kept as cases, failed the step:

- Release 2.1 with its first and2 gate turned into an or2 was found unequal at throttle.
- The same change in the derivative hit a gate of lane 2's channel count. The proof found no answer within its budget of 600 s and ended with exit 2, which fails the step.
- The derivative with an xnor on bit 3 of the uplink CRC turned into an xor was found unequal in 59 s.

The router log excerpts keep the verdicts, in their section 31_ci_delivered_blocks. Release 1.0's spoiled case (``crc_and_to_or.sed``) changes nothing in either netlist, since no and2 gate there takes a CRC bit on its A pin, so it stays with release 1.0's step.

Floorplan cases
---------------

Release 1.0's pin case edits a PLACED pin, and the delivered blocks fix their pins at the floorplan, so it changes nothing there. Two cases in ``tests/cases/delivered`` name no instance: a receive pin moved to the south edge and the first scan input in the nets cut from its chain. Every case that the delivered blocks run names the failure that it must give on its first line, and each gave it on every block that runs it. Release 1.0's chain case swaps the scan inputs of two flip-flops that are neighbours in release 1.0 alone. On the derivative it closes a loop of three flip-flops off the chains while every chain still reaches its scan_out::

    FAIL  8 chains of 790 to 794 hold 6343 of the 6346 flip-flops of the design, 3 left out, such as u_readout/next_trigger[1]$_DFFE_PP0P_

Each run of the check reads release 1.2's routed DEF for the macros or the pin order (about 9 s of about 15 s), so a floorplan step of a delivered block takes two to three minutes for its nine or eleven runs.

CI time
-------

.. list-table::
   :header-rows: 1

   * - ``.ci/run`` in a fresh clone, empty HOME, CPUs 11 to 14 (two steps at a time)
     - Commit 1f30462, first run
     - Commit 1f30462, second run
     - Commit a79781c
   * - steps passed
     - 22
     - 22
     - 26
   * - time
     - 30.1 min
     - 28.9 min
     - 43.8 min
   * - the 22 steps that all ran, added
     - 3,400 s
     - 3,295 s
     - 4,753 s
   * - the four new steps, added
     -
     -
     - 393 s
   * - test-layouts
     - 438 s
     - 510 s
     - 659 s

The runs met different loads from other work on the machine, and in the run of commit a79781c the steps that did not change took 40% longer than in the first run of commit 1f30462. The new steps and the two place stages add about 420 s of step time, about 3.5 minutes at two steps at a time. No step of the older releases was dropped.

Not checked
-----------

CI builds no stage after placement, so the delivered flows' tree, routing and repair hooks, such as the derivative's ``post_cts.tcl``, are held by ``make signoff`` alone. The early sign-off runs of both blocks still read their globally placed designs. The equivalence step has no committed spoiled case for the delivered blocks.
