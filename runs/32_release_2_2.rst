Run 32: release 2.2 and kiruna_drs_long 1.1
============================================

Release 2.1 and kiruna_drs_long 1.0 share an RTL in which four inputs that the interface description allows gave wrong or lost data. Release 2.2 mends them in ``release/2.2/rtl.patch`` on release 2.0's RTL, and kiruna_drs_long 1.1 is the same RTL with ``long/1.0/rtl.patch``. Both blocks are synthesized and laid out anew inside their boundaries.

Faults and fixes
----------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Fix
   * - A clk_rx pause of one BX with a start fill of 2 shifted the receive delay D by one BX with no restart
     - the path stopped only on a fill of 0 or 4 at a slot 2 or a fall of the acknowledgement, and the pause took the fill to 1
     - ``drs_rx_start`` restarts when the synchronized write pointer has not stepped in four core cycles in a row (it steps every two to four while clk_rx runs)
   * - At LATENCY 394 (906), full W = 4 events under one accept in 3 BX and R = 1: about 70 of 252 flagged
     - the readout popped only with room for 24 words in every derandomizer, while the throttle lets a lane fill to 256 - 8R, so entries waited 150 to 200 BX for the uplinks
     - ``drs_occupancy_predictor`` counts the words of the events already popped, charged at the pop and returned and released like the occupancy, and the readout pops when the head's charge fits on top of them; the derandomizer's room register is gone
   * - A core reset with clk_tx stopped left both uplinks sending old frame-buffer contents
     - the uplinks cleared their read side only on sampling the core's running flag low on clk_tx
     - ``drs_link_scheduler`` holds an uplink enable low after the core reset until both uplinks have sampled it low, and writes frames only once both show it high; ``drs_uplink_tx`` also reads the enable directly, so the first clk_tx edge after it runs again sends idle
   * - A core reset with clk_rx stopped started the path on the old acknowledgement and FIFO entries, or counted a restart before any start
     - the request rose once the timer was aligned, and the acknowledgement's synchronizer reset low
     - the synchronizer resets high, and after a core reset the request rises once the acknowledgement is seen low and the timer is aligned

A property written for the first fix (``make rx-start-proof-2.2``) failed on the first version of the patch: a start could be taken in the cycle in which a pause was seen, and read FIFO entries from both sides of it. A request that waits for the start with entries written now drops when the pointer has not stepped in four cycles in a row, and no start is taken in such a cycle (design review case 53).

Verification
------------

Release 2.0.1's bench passed whole on the first version of release 2.2's RTL. ``release/2.2/bench.patch`` adds one phase for each fault to an existing run, so the bench keeps its twelve runs and plusargs. On release 2.0's RTL with the new bench, sign-off's bench check failed four runs (``signoff run --only design,bench`` on a copy of the configuration):

::

    fail run/test=throttle: ERROR at 503608.644 ns: 23 of 109 full events at L 394 flagged, with the trigger inside RULE0 and the throttle
    fail run/test=rx_phase: ERROR at 100981.188 ns: RX_STATUS START_FILL 2 with RUNNING 0, the last start saw 0
    fail run/test=rx_reset: ERROR at 241513.272 ns: lane 0 event of trigger 240 (BX 9439, L 60, W 4): got 0000f08c b6ff2c67 ..., expected 0000f08c b6cb1...
    fail run/test=core_reset: ERROR at 819483.588 ns: link 0 sent 00 between frames

The derivative's bench (release 2.2's with ``long/1.0/bench.patch``) failed the same four runs on kiruna_drs_long 1.0's RTL, the throttle phase at L 906. Both pass whole on the mended RTL.

Release 2.0's proofs run on release 2.2's RTL through ``release/2.2/verification.mk``, with sed files where the patch changed ports and registers: the start order (proved by k-induction, two spoiled schedulers found), the reset proofs of the nine gated units (9 of 9, and 9 counterexamples), the gating proofs against release 1.1's units (9 of 9, with the scheduler's running flag replaced by the enable and the predictor's new count checked against an ungated register), the reset-start test (18 runs, 3 spoiled gates fail it) and the predictor model. The derivative at 512 rows equals release 2.2's RTL (15,952 of 15,952 points). Three new properties hold the mended units, each with spoiled copies that give counterexamples: the receive start (request, pause and start tasks), the readout's room (every pop leaves each lane within 256 words) and the uplinks (every byte sent is idle or written since the last core reset, with clk_tx free to stop, bounded at 60 core cycles).

Layouts
-------

Release 2.2 synthesizes to 23,610 cells (23,601 as sign-off counts them) against release 2.0's 23,258, most of them in the predictor's four counts of popped words. Release 2.1's flow gave a global route 4 tracks over in 4 gcells, one each at the east mouth of the lowest latency-buffer channel and at three other places. With partial blockages over the east mouths of the latency-buffer channels (``release/2.2/lb_mouths.tcl``) it ended 2 tracks over at x 1,368 um, y 1,001 to 1,015 um, the upper edge of the lower frame buffer's mouth in the east strip. Link 0's data pins stand in that mouth (y 930 to 967 um), the mouth's blockage reaches the core's east edge, so the placer left it empty and put link 0's output registers above it, and their wires ran down to the pins. Stopping the east-edge mouth blockages 20 um short of the edge (``release/2.2/port_strip.tcl``) gave no overflow, with setup +0.659 ns and hold +0.096 ns at the global route. The port strip alone also passed, with 244 hold cells at the global route against 160 with both.

kiruna_drs_long 1.1 synthesizes to 23,704 cells against 1.0's 23,472. Its global routes at the east end of the middle latency-buffer channel (x 800 to 885 um, y 1,519 to 1,577 um) did not converge, where kiruna_drs_long 1.0, rebuilt here for comparison, converged to 0 with that spot already hot:

.. list-table::
   :header-rows: 1

   * - Trial
     - Global route after the repairs
   * - kiruna_drs_long 1.0's settings
     - 29 tracks over in 13 gcells
   * - partial blockage at each latency-buffer channel's east mouth
     - 217 in 100 (879 cells in the middle channel, against 623 in 1.0)
   * - partial blockage over each channel below the capture registers, 40%
     - 41 in 21 (282 cells in the channel)
   * - the same at 70%
     - 1,103 in 425
   * - the same over the whole channel, 40%
     - the spare planner found no room within 140 um for 265 cells of the channel
   * - landing strip of 90 um in place of 60
     - 1 in 1
   * - landing strip of 75 um
     - 9 in 7
   * - Metal3's share for the detailed router at 0.25 in place of 0.35
     - 12 in 8
   * - landing strip of 90 um, Metal3 at 0.30
     - 0, but with blocks of rows for the spare stage against the strip 6 in 5
   * - landing strip of 90 um with the blocks, shares 0.5, 0.30, 0.10, 0.10
     - 0, and with the final RTL 1 in 1 in the corridor west of the derandomizers (x 778 um, y 403 um)
   * - landing strip of 90 um with the blocks, shares 0.45, 0.25, 0.10, 0.10
     - 0 (kept), setup +0.152 ns and hold +0.095 ns at the global route

Small changes of the placement move the last overflow between the channel's mouth and the corridor, so the derivative's routing stays near its capacity. The wider landing strip also left three lane cells at x 978 um without room for a spare cluster within 140 um, since the strip holds no spares and the lanes fill every row east of it, so pairs of blocks of rows stand against its east side (``long/1.1/macros.tcl``). The detailed route and the routed repairs of both blocks ended clean.

Sign-off
--------

Sign-off with ``--record`` in the working build (runs 32g and 32h) gave SIGNOFF PASS for kiruna_drs-2.2 (30 checks) and kiruna_drs_long-1.1 (29 checks). A first whole run of each without rows failed only the record check. The project's scripts on the same layouts:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - kiruna_drs_long 1.1
   * - power, sign-off's figure and corrected by the counted macro accesses
     - 16.41 mW, 24.78 mW (macros 12.85 against 4.47 mW)
     - 17.82 mW, 28.71 mW (macros 16.74 against 5.85 mW)
   * - setup func and shift at slow, hold at fast
     - +0.684, +16.532, +0.049 ns
     - +0.117, +16.496, +0.064 ns
   * - clock script: latest sink, widest spread
     - 2.196 ns, 0.335 ns
     - 2.337 ns, 0.384 ns
   * - latency-buffer macros ahead of their capture registers at slow
     - not used
     - 0.282, 0.157 and 0.248 ns
   * - hold cells, added on the routed design
     - 1.74% (132 hold buffers, 689 delay cells), 0
     - 1.68% (140 hold buffers, 660 delay cells), 0
   * - scan chains
     - 8 of 794 to 795 flip-flops
     - 8 of 798 to 799 flip-flops
   * - correlation, 18 figures and the 100 worst endpoints of 8 sets
     - 14 of 18 (C at slow 0.892 and fast 1.136, clk_core at fast +0.141 and typical +0.125 ns), 0.000 ns
     - 18 of 18, 0.000 ns
   * - hand-off, SPEF check
     - 15 files, 5,928 figures within 0.000 ns
     - 15 files, 5,928 figures within 0.000 ns

The worst setup path of the derivative is the read path of the middle latency-buffer macro, whose clock branch came 0.157 ns ahead of its capture registers against 0.25 to 0.28 ns for the other two, so the read path keeps +0.117 ns against kiruna_drs_long 1.0's +0.250 ns. The SPEF check first failed on release 2.2 with an unread line, ``s_axi_awvalid input setup_rise -1.4e-5``: the figure script formatted each value and then passed it through a ternary expression, which turned the string back into a number and printed a small one with an exponent. The script now keeps the formatted string. One later run of the check with six sessions side by side lost one session's figure file and failed, and passed when run again.

``make signoff`` in a clean clone of commit bde6ce7 with build/ empty (run 32i) gave SIGNOFF PASS kiruna_drs-2.2 (31 checks, the record within its bars), rebuilt release 2.2's final DEF and GDS and its 15 hand-off files equal to their committed digests, and passed every project check of release 2.2 but the SPEF check, which refused the line ``s_axi_awvalid input setup_rise -1.4e-5`` as in the working build. With commit fc3e859 pulled, ``make handoff-spef-check`` and its cases passed in the same clone (5,928 figures within 0.000 ns). That ``make signoff`` was stopped when it reached the derivative. ``make signoff-long-1.1`` in a clean clone of commit 3d240f3 with build/ empty (run 32j) gave SIGNOFF PASS kiruna_drs_long-1.1 (30 checks) and passed every project check, with the final layout and the hand-off equal to their digests, exit 0 in 68 minutes beside the other clone. ``signoff run --release`` gave SIGNOFF PASS in both clones (runs 32k and 32l). ``.ci/run`` passed its 27 steps in a fresh clone of commit 3d240f3 with an empty HOME in 27.3 minutes on six CPUs beside the clones (run 32m).

Release 2.1's flow, rebuilt on this machine in the working build, gave its committed final DEF and GDS digests and its 15 hand-off checksums, which the views table compares with. The older releases' ``make signoff-...`` targets were not run.

What was not run
----------------

The kit's extra DRC rules were not run on the new layouts. The views of kiruna_drs_long 1.1 were not compared with 1.0's. The cause of release 2.2's clk_core estimate at fast and typical was not traced beyond the routed clock balance. The tests of the bench were written against the interface description, and each was seen to fail on the old RTL, but not each against a spoiled copy of the new RTL.
