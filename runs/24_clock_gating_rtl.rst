Run 24: clock gating of release 2.0 in the RTL
===============================================

Release 2.0's RTL is release 1.1's with clock gates on the register groups that hold their value in most cycles at the workload (release/2.0/rtl.patch, commit f0d3a06). The groups, their enables and the flip-flops behind them are in the specification, section Test and clock gating. 99 gates are new, and with the 33 of release 1.1 there are 132. Every new enable is ORed with the inverse of an awake flip-flop of its unit, and eight such flip-flops and one register of the scheduler (read_issued) are new, so the design holds 6,378 flip-flops in the RTL against 6,367.

In the final netlist of release 2.0, 131 gates hold 5,846 of the 6,311 flip-flops (92.6%), counted by ``make power-report-2.0``. Synthesis removes the readout's current-event registers (39 flip-flops), whose value no output reads, and their gate.

.. list-table::
   :header-rows: 1

   * - Domain
     - Flip-flops
     - Behind a gate, release 1.2
     - Behind a gate, release 2.0
   * - clk_core
     - 5,151
     - 3,275 of 5,158
     - 4,982 (96.7%)
   * - clk_rx
     - 986
     - 0 of 985
     - 864 (87.6%)
   * - clk_tx, clk_cfg
     - 174
     - 0
     - 0

Function
--------

The frozen bench of release 1.1 passes its twelve runs on release 2.0's RTL with release 1.1's figures (``signoff run signoff/kiruna_drs.toml --only lock,design,bench,coverage,mutants``, build/signoff/r20_function): 3 cycles a row, 12 an event, 4 from accept to throttle, and the backlog of case 21 at 1.002 MHz with a link share of 50% and idle fill of 0.03% and 0.02%. The predictor model passes every run with an occupancy update of one cycle, and its output is the same, line for line, as on release 1.1's RTL. A monitor of every output, bound into release 1.1's and release 2.0's RTL in a trial outside make, gave the same traces in all twelve runs and in three runs from random starts.

The reset-start test (tests/reset_start_tb.sv, ``make reset-start``) holds every reset low from before the first clock edge, reads every counter and status register, and checks that the first event after the reset leaves as lane 0's frame, then lanes 1, 2 and 3. It passes 18 runs on the RTL (zero, random and test-mode starts, in Verilator and in the simulator in two states) and on the synthesized netlist. Its three spoiled copies, each a gate without its awake term (the configuration gate, one counter's gate and the scheduler's sequence gate), fail it. A functional random start exposes a shut gate only when both synchronizer stages start at 0, so the counter's spoiled gate is caught by 3 of 9 Verilator runs and 6 of 9 simulator runs, most of them the starts through test mode, which hold every reset from before its domain's first edge.

Coverage and mutants
--------------------

Coverage of the frozen bench on release 2.0's RTL is 99.49% of lines (977 of 982) and 98.83% of branches (422 of 427). The mutant draw changed with the RTL's text.

.. list-table::
   :header-rows: 1

   * - Benches
     - All (bar 85%)
     - Control (bar 70%)
   * - frozen bench alone
     - 25 of 30 (83.3%)
     - 18 of 20 (90%)
   * - with the reset-start and counts benches
     - 28 of 30 (93.3%)
     - 18 of 20 (90%)

The survivors of the frozen bench are 6 (the carry of ACCEPTS_LOST into its upper half), 12 (the latency buffer writing in the slot 0 after a receive restart), 18 (the row count's gate clocked on the falling edge), 19 (the start fill in the restart branch, release 1.0's mutant 18, proved to change no output by ``make proofs``) and 33 (bit 14 of a counter's upper half, which needs 2^30 increments). The frozen bench has its twelve runs, so a bench of its own (tests/counts_tb.sv) holds 66,536 lost accepts and sweeps accepts at the smallest latency across six receive restarts, and catches 6, 12 and 18. Mutants 90 (the accept queue's awake term of entry 21) and 110 (a readout buffer entry's load condition held at 1) survive the control draw. 110 differs only while the readout is not yet awake, when the captured data are cleared too. Release 1.0's proof of its mutant 90 reads release 1.0's queue and was not run on release 2.0's.

Sign-off counts the extra benches in a routine run but not at ``--release``, where the frozen bench alone gives 25 of 30.

Comparison with release 1.1
---------------------------

``make gating-proofs`` compares each gated unit with release 1.1's by k-induction, with the gate modelled as a latch and an AND (specification, section Verification of release 2.0). All nine prove, in 2 min 10 s with three solver jobs, and each spoiled copy of ``make gating-proofs-fault``, one enable with one load condition dropped, gives a counterexample from reset (rx at step 10, the latency buffer at step 6, the others at step 4).

.. list-table::
   :header-rows: 1

   * - Unit
     - Proved
     - Depth (steps)
     - Time (s)
   * - accept queue
     - every output and register
     - 6
     - 129
   * - receive control and 12 FIFOs
     - every output and register
     - 16
     - 64
   * - link scheduler
     - outputs, frame-buffer address and data while written, with the SRAM output held between reads
     - 30
     - 122
   * - readout
     - every output and register
     - 10
     - 36
   * - latency buffer
     - registers and SRAM pins, read data while read_valid
     - 10
     - 6
   * - counters, derandomizer, predictor, configuration registers
     - every output and register
     - 10
     - 3, under 1, 4, 2

The first proofs of the receive path and the scheduler were undecided. The receive path needed the invariant that its FIFO registers hold their reset values before the first edge after the reset, because release 2.0 loads them there whatever the enables, and the scheduler needed the relations between its word, its lane select and its read enables. Both are proved within the induction. Run together in one job, the nine proofs hung after the first failure of a spoiled copy, so each runs alone, three at a time. The proofs apply the reset by level, so dropping the awake term of the counters' enables still proves, and the reset-start test covers that term instead.

What was not run
----------------

The order proof of release 1.1 (``make order-proof``) reads release 1.1's scheduler and was not made to run on release 2.0's. In a trial outside make, with copies of its harness that read the gated scheduler and its clock gates, the rule, the links and the order proved as on release 1.1, and the copy without the wait failed at steps 55 and 47.

Open points of the interface description
----------------------------------------

Writing the two new benches from the interface description left these points open, and each bench takes the RTL's behaviour as stated here. They are not yet written into the description.

- Whether a reset of clk_tx still held when the core leaves its own reset is counted in TX_RESETS. The reset-start test expects 0 when rst_tx_n rises at least four clk_tx cycles before rst_core_n, and 0 or 1 otherwise; the RTL gave 0.
- RX_STATUS reads with its THROTTLE bit high after reset, where its reset column gives 0.
- The first trigger number after the core reset is 0, as the frozen model has it.
- The count of rows written must be 0 from a stop of the receive path to its next start, where the flag rule speaks of rows written since the start.
- Which BX holds the first row written after a start, and whether the first word pair after a reset of clk_rx is written, cannot be seen at the ports, so the counts bench finds the boundary from the rows' contents.

