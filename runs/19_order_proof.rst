Proof of the start order of a lane's frames
===========================================

Release 1.1 must keep each lane's frames starting in trigger order on the two uplinks: the start
byte of a frame leaves at a strictly later clk_tx edge than the start byte of the lane's previous
frame, on either link. ``make order-proof`` proves this on the unchanged release 1.1 scheduler and
two unchanged uplinks, ``make order-proof-fault`` shows that a copy without the wait breaks it, and
``make model`` checks a Murphi model of the link choice. The harness is eco/1.1/order, and its
header states the assumptions.

First rule
----------

The plan of release 1.1 named the smallest rule: an event of the lane served last keeps the link
of that lane's frame. A proof of the order on it gave no answer, and a directed simulation of the
unchanged scheduler with two uplinks then showed why. Lane 0 had an 8-word and a 2-word event ready,
and lanes 1 and 0 completed one 2-word event each once the hold started::

    lane 0 takes link 0 (hold_active 0, credits 256 256)
    lane 0 takes link 0 (hold_active 1, credits 238 256)
    lane 1 takes link 1 (hold_active 0, credits 234 256)
    lane 0 takes link 1 (hold_active 0, credits 237 251)
    START lane 0 event 0 link 0 tx_cycle 45
    START lane 1 event 0 link 1 tx_cycle 53
    START lane 0 event 2 link 1 tx_cycle 65
    START lane 0 event 1 link 0 tx_cycle 81

The held frame landed on the fuller link, against the credit, and the lane's next frame, written
by credit after lane 1's, left 16 clk_tx cycles before it. The Murphi model of the rule failed the
same way after 341,651 states. This is design review case 30. The bench could not build the case
from the ports, because every accept gives every lane an event and the lanes of one accept finish
within a few cycles of each other, but nothing in the rule excluded it.

Corrected rule
--------------

Every frame is now written by credit, and an event of the lane served last waits until that
lane's frame has started. The proof is a chain of k-induction runs on z3, each of which assumes
only what an earlier run proved:

.. list-table::
   :header-rows: 1

   * - Task
     - Proves
     - Depth
     - Time
   * - rule
     - the rule (a start of the lane served last comes after its previous frame's first entry was read) and about 80 invariants of the resets, pointers, frames and credits
     - 4
     - 154 s
   * - links
     - five invariants of the two links, among them that the link with the larger credit is never more than one read behind while an event is prepared
     - 2
     - 16 s
   * - order
     - 17 invariants of the tagged frame and the lane's next frame, one a run, then the order itself
     - 1
     - 260 s in 18 runs

The times are those of ``make verification-1.1`` in a clean clone of commit 662728f, which also
ran the predictor model and the mutant proofs of release 1.0, and then ``make model model-fault``::

    PASS order proof, rule: k-induction, 154 s in 1 run(s)
    PASS order proof, links: k-induction, 16 s in 1 run(s)
    PASS order proof, order: k-induction, 260 s in 18 run(s)
    PASS order proof fault, no_wait: counterexample at step 55
    PASS order proof fault, no_wait_rule: counterexample at step 47
    PASS model, release 1.1 rule: 554021 states
    PASS model fault: no wait fails, frames of a lane start out of order

Run n of the order task checks one invariant, assumes the earlier ones in the same cycle and the
later ones a cycle late, through a register, so that no run rests on what it proves, and each run
has its own base case. The target counts the order only when rule and links passed in the same
call. A single run of the whole order check had given no answer in 600 s at depth 4, nor abc pdr
in 900 s. Its counterexamples to induction came from unreachable states (credits computed while
the uplinks were in reset, the two links' sampled tx_running apart, a read pointer moved without
data_ready), which the links task now excludes.

The copy without the wait fails both properties with a counterexample::

    PASS order proof fault, no_wait: counterexample at step 55
    PASS order proof fault, no_wait_rule: counterexample at step 47

In that trace lane 0 starts on link 0 on a tie of 256 free entries, clk_tx stops, lane 0's next
event follows directly and starts on link 1 (256 against 250), and when clk_tx runs again both
uplinks read their first entries at the same edge.

The Murphi model of the corrected rule (two lanes, two-entry frames, four-entry buffers, the
credit seen one tx cycle late, the two uplinks on either parity) passes with 554,021 states,
deadlock and the draining of every frame included, in about 35 s, and fails without the wait
("frames of a lane start out of order"). Larger sizes ran past five minutes, so the model does
not cover frames of different lengths.

Assumptions and what is not covered
-----------------------------------

- clk_tx rises with every third clk_core edge, may stop and restart, and clk_core runs. Both
  domains start in reset, and a reset pin that falls stays low for at least 8 clk_tx edges, as the
  integration notes require. A pair of frames is not checked once a reset of either domain, or a
  loss of tx_running seen by the scheduler, comes after the first of them starts.
- An event stays shown by the derandomizer until it is released, and none is shown in the core
  reset. The event lengths are free, so the credits can tie.
- The frame buffers hold no data, and the data word, CRC, addresses and frame-buffer data are cut
  free. The property is stated at the read of a frame's first entry; that both links then take the
  same time to up_data is argued from their being the same module on the same clock, not proved.
- Early counterexamples to induction showed that a core reset while clk_tx is stopped would leave
  the uplinks' read pointers behind while the scheduler restarts at 0. The harness excludes it by
  the assumption above, which the integration notes state for the chip.
