Run 33: release 2.3 and kiruna_drs_long 1.2
============================================

Release 2.2 and kiruna_drs_long 1.1 restart the receive path at a clk_rx pause while it runs, and drop a waiting request at a pause once the FIFO holds an entry. A pause that fell after the receive side had sampled the words of its first pair and before it wrote them was not seen. Release 2.3 mends it in ``release/2.3/rtl.patch`` on release 2.2's RTL, and kiruna_drs_long 1.2 is the same RTL with ``long/1.0/rtl.patch``. Both blocks are synthesized and laid out anew inside the same boundaries.

Fault and fix
-------------

The receive side keeps its input register (data_q) and the first word of a pair (first_word) across a pause. Once the request has crossed into clk_rx, the first pair is built from the word sampled at one edge, the word sampled at the next, and written at the edge after. A pause anywhere in those three edges put a pair from two crossings, or the last crossing before the pause, into the first entry. drs_rx_start saw a pause only as four core cycles without a step of the synchronized write pointer, and before the first write there is no step to time. The start then took the entry at a normal START_FILL, and the clean event whose window began at that row held wrong bytes. A second pause after the first write dropped the request without a count, so two pauses counted one restart.

The receive side's word phase (phase_q), which changes at every clk_rx edge once the words are framed, now crosses into clk_core through its own drs_sync. While clk_rx runs, the synchronized phase changes every one or two core cycles, and a pause of one BX holds it four or more, so drs_rx_start takes three cycles without a change as a pause. A pause stops a running path, drops a waiting request whether or not an entry was written, and keeps the request low until clk_rx runs. The first version counted every dropped request in RX_RESTARTS. On release 2.2's bench it read 2 where the bench expects 1 in six runs, because after a reset of clk_rx the acknowledgement falls first, the core raises the request again, and the pause that rst_rx_n makes of the frozen phase then drops it. A dropped request is now counted only when the receive side had acknowledged it.

Verification
------------

Release 2.2's bench and its extra benches passed whole on the mended RTL (19 of 19 items of sign-off's bench check). ``release/2.3/bench.patch`` adds a phase to ``+test=rx_reset`` in which the words are sent by time: 24 trials of a first pause of 12 to 31 BX, 1 to 12 rising edges of clk_rx, a second pause of 1 or 6 BX, and one accept in every BX at LATENCY 12 and W = 4. On release 2.2 and kiruna_drs_long 1.1 the run fails with 9 errors (``signoff run --only design,bench`` on copies of the configurations):

::

    ERROR at 508323.816 ns: double pause trial 6 (7 clk_rx cycles, then 1 BX): trigger 462 row 0 (BX 19385)
      holds word 0 of crossing 18911 and word 1 of crossing 18912, the first new crossing 18913
    ERROR ...: trigger 485 row 0 (BX 20377) holds crossing 19903, sent before the pause, whose first new
      crossing is 19905
    ERROR ...: RX_RESTARTS rose by 1, expected 2 for a second pause with the request up

Both blocks pass it on the mended RTL. RX_RESTARTS rose by 1 up to the seventh edge and by 2 from the eighth (the sixth and seventh with the long second pause), within the interface description's rule of one count up to three edges and two from nine. The bench of counts (``tests/counts_tb.sv``) failed on the mended RTL in three of its trials, because it bounded the first clean crossing after a reset of clk_rx by the second one sent after the reset, while the request now rises only once the words are framed and the third is written first. Release 2.3 runs it with ``release/2.3/counts.patch``, which expects the third or the fourth. Sign-off's coverage is 99.5% of lines and 98.9% of branches, and its mutants 29 of 30 and 19 of 20 by the design's own bench.

``make rx-start-proof-2.3`` proves the receive start's properties on the new unit by k-induction, with ten spoiled copies that fail them at steps 4 to 8. Its restart property was first written to count every dropped request and failed at step 8, on a request raised while the acknowledgement was still low and dropped at the pause, which is the case that the count leaves out by design, and it now states the rule as the specification does. ``make rx-pause-proof-2.3`` models the receive control, one FIFO channel and the receive start on clocks at exactly 3:2 with clk_rx stopping for whole BX at any clk_rx period, and holds every entry read while running to two words of one pair sampled after the last pause before its write. It is bounded: no counterexample in 80 core cycles at two steps a cycle (99 s) and in 50 core cycles at four steps a cycle (515 s). Release 2.2's drs_rx_start fails it at step 39 in both forms of the fault. Its synchronizers never go metastable, and only one channel and resets at the start are modelled.

Layouts
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - 33a, release 2.3's first RTL on release 2.2's flow
     - spare stage stopped: 10 logic cells without room for a cluster within 140 um, near u_clock_mux_cfg at (610, 9) um
   * - 33b, the final RTL on release 2.2's flow
     - global route 1 track over in one gcell at x 634 to 641, y 734 to 742 um, the west edge of the east column
   * - 33c, with kiruna_drs_long 1.1's shares (0.45, 0.25, 0.10, 0.10)
     - no overflow, setup +0.639 ns and hold +0.100 ns at the global route; sign-off 16.72 mW against 16.5
   * - 33d, kiruna_drs_long 1.2 on kiruna_drs_long 1.1's flow
     - no overflow, setup +0.151 ns and hold +0.098 ns at the global route; sign-off 17.74 mW
   * - 33h, release 2.3 with its taps held to 150 uW
     - no overflow, setup +0.686 ns and hold +0.067 ns at the global route; sign-off 16.16 mW

Release 2.3 synthesizes to 23,552 cells (23,543 as sign-off counts them) with 6,358 flip-flops, five more than release 2.2's for the word phase's synchronizer, its previous value and its wait counter. The vertical routes between the lanes and the derandomizer and frame-buffer channels pass the west edge of the east column, and with the new placement the global route ended a track over there. Release 2.3 therefore takes kiruna_drs_long 1.1's shares of the routing layers for the detailed router, and the route had no overflow.

Sign-off's whole run on layout 33c passed every check but the goals: power_mw 16.719 against 16.5. The project's power report by unit, against release 2.2's:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 2.2 (mW)
     - Layout 33c (mW)
     - Layout 33h (mW)
   * - clk_core tree above the gates
     - 2.005 (94 buffers)
     - 2.252 (187 buffers)
     - 2.097 (139 buffers)
   * - clk_core tree below the gates
     - 1.060
     - 1.139
     - 0.924
   * - receive control and start
     - 0.214
     - 0.257
     - 0.256
   * - clock taps, the flow's estimate at the tree
     - 0.446 (23 taps)
     - 0.433 (24 taps)
     - 0.139 (12 taps)
   * - total, sign-off's figure
     - 16.409
     - 16.719
     - 16.158

The tree builder's settings are release 2.2's. On the new placement it built the ungated clk_core tree two levels deeper, with 63 sg13g2_buf_1 and 107 buffers that drive a single load, where release 2.2's had 14 and 24. Without its taps the layout would draw about 16.29 mW, so release 2.3 holds its taps to 150 uW, as release 2.1 derived its budget of 450 uW from the goal. The new layout has 12 taps, none in clk_core, and its clk_core tree above the gates has 139 buffers. 29 of its 109 cluster domains are now farther than 150 um from a usable clock (signoff/pending), where release 2.2 left 12 of 112.

kiruna_drs_long 1.2 synthesizes to 23,939 cells (23,930) with 6,392 flip-flops and reached its final layout on kiruna_drs_long 1.1's settings with no change. Its estimate of clk_cfg's latest insertion at slow is 0.129 ns over the extraction, because the routed design's clock balance took one stage out of clk_cfg's tree after the global route (signoff/pending).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.3 (run 33i)
     - kiruna_drs_long 1.2 (run 33g)
   * - checks passed
     - 30, SIGNOFF PASS
     - 29, SIGNOFF PASS
   * - power at the workload run (goal)
     - 16.158 mW (16.5)
     - 17.736 mW (18.0)
   * - setup, hold (func, worst corner)
     - +0.684 ns, +0.057 ns
     - +0.123 ns, +0.068 ns
   * - clock latency, skew
     - 1.947 ns, 0.269 ns
     - 2.126 ns, 0.360 ns
   * - static IR drop
     - 0.052%
     - 0.073%
   * - mutants, coverage
     - 29 of 30 and 19 of 20, 99.5% and 98.9%
     - 28 of 30 and 19 of 20, 99.4% and 98.9%

Both final layouts were built again in a clean clone (commits c5db3c3 and 3218c7a) and equal the working build's byte for byte. In two clean clones of commit 3be0f70 with build/ empty, ``make signoff`` gave SIGNOFF PASS for kiruna_drs-2.3 with 31 checks, the record within its bars, and passed every project check of release 2.3, and was stopped at the derivative (run 33j), and ``make signoff-long-1.2`` gave SIGNOFF PASS with 30 checks and exit 0 (run 33k). Both rebuilt the committed layout digests and hand-off checksums. ``signoff run --release`` gave SIGNOFF PASS in the same clones for kiruna_drs-2.3 (31 checks, mutants 29 of 30 and 19 of 20 by the design's own bench) and for kiruna_drs_long-1.2 (30 checks, 28 of 30 and 19 of 20) (runs 33l and 33m).

Not run
-------

The kit's extra DRC rules were started on both new layouts in runs of their own. The run on release 2.3's layout 33c was stopped when the tap budget changed the layout, and the run on kiruna_drs_long 1.2's was stopped after 98 minutes on two CPUs, with its standard decks done and no marker, to free the CPUs for the clean clones. kiruna_drs_long 1.2's views were not compared with kiruna_drs_long 1.1's.
