Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. A second review of the plan and the requirements added cases 10 to 15, and cases 16 to 19 were found while the units were written and tested. Case 20 is the floorplan change after the global-route overflow, and cases 21 to 24 come from a review of that change and of the two rules then added to the specification, by a reviewer who had no part in them and was given only the requirements and the plan. Cases 25 to 29 come from a review of the plan of release 1.1 by a reviewer who had no part in it and was given the specification, the interface description, the scheduler's RTL and the bench's trigger rules, and case 30 was found while its order rule was being proved. Cases 31 to 35 come from a review of the plan of release 1.2 (spare cells) by a reviewer who had no part in it and was given the requirements, the plan, the released layout and the sign-off command's documentation. Cases 36 to 40 come from a review of the plan of release 2.0 (clock gating for power) by a reviewer who had no part in it and was given the requirements, the plan, the released RTL, bench, constraints and run records. Cases 41 to 45 (findings F1 to F5) come from a review of the plan of release 2.1 (a flow that times as sign-off does) by one reviewer who had no part in it and was given the requirements, the plan, release 2.0.2's run records, constraints and flow scripts, the platform's RC settings, the kit's technology LEF and the sign-off command's documentation. Cases 46 to 48 (findings L1 to L3) come from a review of the plan of the long-latency derivative kiruna_drs_long by one reviewer who had no part in it and was given the requirements, the plan, the specification, RTL and run records, and the kit's SRAM and standard-cell Liberty and LEF files. Cases 49 to 52 were found on the RTL that release 2.1 and kiruna_drs_long 1.0 share, each with inputs that the interface description allows, and case 53 while the mended receive start of release 2.2 was proved. Case 54 was found on release 2.2 and kiruna_drs_long 1.1 with inputs that the interface description allows. The review of release 2.0's plan found no fault in the enables of the receive FIFO storage, the row and capture registers, the readout, the counters and the derandomizers, nor in the gate's enable check, insertion delay, skew and hold share against the project's figures. Each row gives the failing case, its severity, the fix made in the specification, and the testbench run or flow run that covers it. Runs of the testbench are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Each receive FIFO decided its own start from its own synchronized fill, so an rx edge that coincides with a core edge put two crossings into one row, and the latency moved by one BX between resets.
     - serious
     - One start decision for all channels at a slot-0 boundary, one shared pair of pointers, START_FILL and RX_PHASE published in RX_STATUS, and a restart of the whole receive path after a reset of either side.
     - ``+test=rx_phase``
   * - 2
     - fcmd_bx_reset realigned the row counter, and an orbit of 3564 BX is not a multiple of 512 rows, so about 11% of accepts read a row of another crossing at the latency cap.
     - serious
     - fcmd_bx_reset loads only the BX counter. The row and slot counters run freely once aligned.
     - ``+test=orbit``
   * - 3
     - At W = 4 a burst of 48 full events needs more words than a derandomizer holds, so burst tolerance missed the queue depth.
     - serious
     - Burst tolerance equals the depth while 8 (ACCEPT_DEPTH + R) <= 256 with the two-word header, so ACCEPT_DEPTH is 28 at R = 4, and the latency cap is 394 BX.
     - ``+test=burst``
   * - 4
     - A full 4-row event did not fit the uplinks at 1 MHz.
     - moderate
     - The specification states the sustained rate against byte occupancy (section Sizes and margins). The workload stays within it.
     - ``+test=workload``
   * - 5
     - For L BX after a core reset, accepts read rows that were never written, and unknown SRAM data could reach the throttle.
     - moderate
     - A saturating count of rows written since the start flags such events, whose data are not used.
     - ``+test=core_reset``, the four-state simulation (``make check-four-state``)
   * - 6
     - The queue held no window, so a change of W between accept and readout mis-charged the derandomizers.
     - moderate
     - Each queue entry stores its window, used for the charge and the read.
     - ``+test=burst``
   * - 7
     - The configuration registers sat in clk_cfg, so a reset of clk_cfg alone changed the latency and rules under traffic.
     - moderate
     - Configuration registers and counters live in clk_core. A reset of clk_cfg clears only the AXI handshakes.
     - ``+test=cfg_reset``
   * - 8
     - The derandomizer macros were stacked with no channels, so three faced the blank edge of the one above.
     - moderate
     - Every derandomizer and frame-buffer macro has a 60 um channel on its pin side.
     - global route of the first placement, floorplan check in CI
   * - 9
     - Metal1 and Metal5 both run horizontally in this kit, so the rails could not join Metal5 straps.
     - moderate
     - The rails join vertical TopMetal1 straps through via stacks, and Metal5 forms a sparse grid over the SRAMs only.
     - grid and ir checks of the first whole sign-off run
   * - 10
     - Zero suppression dropped the channel and crossing of each kept byte, and a one-word header had no room for the BX number, the trigger number, the error flag and a byte map.
     - serious
     - Two header words with a 24-bit byte map. C(4) = 8 words, ACCEPT_DEPTH = 28, and the rates are recomputed.
     - ``+test=workload``
   * - 11
     - The slot phase followed the release of the core reset, so the same published fill needed different trigger latencies after different resets.
     - serious
     - The first fcmd_bx_reset after the core reset sets the slot phase, and the receive path starts only after it.
     - ``+test=rx_phase``
   * - 12
     - The channels were not framed together, so a channel that started one BX late, or a gap in rx_valid, shifted it by one BX, and a dead channel stopped all twelve.
     - serious
     - One framing for all channels from the first rx_valid after the receive reset, every channel written in every BX with 0x00 for bytes without rx_valid.
     - ``+test=throttle`` (dead channel and gaps), ``+test=rx_reset``
   * - 13
     - The throttle reserve had no round-trip figure, and the charge of a later W could exceed it.
     - serious
     - THROTTLE_RTT register, reset to its maximum, and a reserve of C(4) words for every accept that the rules allow within it.
     - ``+test=throttle``
   * - 14
     - An asynchronous reset assertion in one domain changed some of its registers before a synchronous neighbour sampled them, so the neighbour could store a value that nobody wrote.
     - moderate
     - Every domain reset is asserted and released at an edge of its own clock in functional mode, so a neighbour sees every register change at once, and static timing checks the crossing.
     - ``+test=all_resets``, ``+test=cfg_reset``, ``+test=tx_reset``
   * - 15
     - Hold on the synchronous crossings had no allowance for skew between the three clock ports.
     - moderate
     - The integration notes allow 0.100 ns between the clk_core, clk_cfg and clk_tx ports, and the constraints add it to the uncertainty between these clocks.
     - setup and hold of every mode and corner in sign-off
   * - 16
     - The row age at the pop wraps after 512 BX, so an event that waited behind full derandomizers with stalled uplinks was read without the error flag, from rows already overwritten.
     - serious
     - Every queue entry carries an expiry bit, set once its age passes 512 - W - 2 while it waits.
     - ``+test=link_order``, whose last part stalls the uplinks
   * - 17
     - With a response toggle that moved only on an access, a reset of either side of the AXI crossing left the toggles out of step, so a later request was answered at once with stale data, or the last one was performed twice.
     - serious
     - The response toggle follows the request toggle in every core cycle, and an access needs both domains out of reset.
     - ``+test=cfg_reset``, ``+test=core_reset``
   * - 18
     - A derandomizer room check of two full events let a lane overflow its derandomizer when the trigger ignored the throttle, because a lane can hold two events that its derandomizer has not yet counted.
     - moderate
     - The readout asks for room for three full events (24 words).
     - ``+test=throttle`` (overload that ignores the throttle)
   * - 19
     - The receive delay counted from the edge that samples word 1 was not a function of START_FILL and RX_PHASE, because that edge falls 1.5 core cycles after word 0 and can straddle a BX boundary.
     - moderate
     - The delay is counted from the edge that samples word 0.
     - ``+test=rx_phase``
   * - 20
     - Every channel of each macro column was open at one end only, so the buses of three latency-buffer channels turned south at one corner and the lanes' and the scheduler's buses shared the west mouths of the derandomizer channels. Global routing ended over capacity there unless the layer adjustments were lowered to 0.4, 0.2, 0.1 and 0.0.
     - moderate
     - The latency buffers stand 90 um off the west edge behind a routing corridor, a 60 um strip east of them may be filled to 40% only, and the east column stands 60 um off the east edge, so each channel is written from one end and read from the other. A corridor of 21.6 um without cells runs along the east column's west edge, and the column edges that the buses pass lie on the router's 7.2 um grid.
     - global route with adjustments of 0.5, 0.35, 0.15 and 0.15 and no overflow, run record 14
   * - 21
     - A lane keeps the link of its previous event while that event waits, so with buffers deeper than one round of events a standing backlog holds lanes on their links. After a burst of 28 accepts at W = 4 in which lanes 0 and 1 keep 16 bytes and lanes 2 and 3 none, and then lanes 0 and 2 become the heavy ones at 80 bytes per accept, link 0 carries 56 bytes per accept and the rate falls to 0.716 MHz while link 1 idles (the reviewer's cycle model of the scheduler).
     - moderate
     - Release 1.1 takes the rule out of the scheduler. Every event goes by credit, and only an event of the lane served last, with no other lane's event between them, waits until its lane's frame has started, so under a backlog the credit alone shares the links (specification, Link scheduler and uplinks, and Rates). The change is an ECO on the layout of release 1.0 (run record 18).
     - the backlog run at the end of ``+test=link_order``, on release 1.0 with ``make backlog-1.0`` and on release 1.1 in every bench run; run record 17
   * - 22
     - The 21.6 um strip along the east column's west edge gives about 98 vertical tracks, and beside the top derandomizer the write buses of the three below it need 126 to 129, by hand count.
     - low
     - None. The global route of the flow ends with no gcell edge over capacity there, because the buses also take the lanes' own Metal2 and Metal4 beside the strip.
     - global route of the flow, run record 14, and the floorplan check of the strip in CI
   * - 23
     - The rule that a lane's events leave in order held only for the start of their frames. A 12-byte frame on one link ends before a 36-byte frame of the same lane that started first on the other, and the rule did not say when the link is chosen.
     - low
     - The specification now says that the frames of a lane start in order, that a receiver orders events by the trigger number in H0, and that the link is chosen in every cycle while an event waits and fixed when its frame starts.
     - every bench run holds each lane's frames to trigger order as they complete at up_data; no run produced a short frame that overtakes a long one, so the reversed case is not covered
   * - 24
     - The derandomizer read into the scheduler (5.27 ns clock-to-output at the slow corner and up to about 1.4 mm of wire) was missing from the timing budget.
     - low
     - The budget names it. The read data are not registered at the channel's end.
     - setup at the slow corner in sign-off (+0.633 ns worst, run record 16)
   * - 25
     - The bench's trigger rules at their reset values allow 4 accepts in 240 BX, which caps the sustained rate at 0.668 MHz, so a backlog run with those rules measures the rules and not the links. A target of 97% of the two links' bound would also lie under the design rate of 1 MHz.
     - serious
     - The backlog run sets rules and THROTTLE_RTT that allow more than the links' bound and prints them, and its target is 99% of the bound.
     - the backlog run on both releases, run record 17
   * - 26
     - Credit alone breaks a lane's start order. With the credits tied and the two uplinks reading on opposite clk_tx parities, event k goes to link 0, and event k + 1 of the same lane, completing with no other lane waiting, goes to link 1 and starts one clk_tx cycle earlier.
     - serious
     - An event of the lane served last, with no other lane's event between them, waits until that lane's frame has started, and then goes by credit (case 30 gives why it may not simply keep the link). The specification states that a lane's start bytes leave at strictly later clk_tx edges, so two starts of one lane in the same cycle are out of order.
     - ``make order-proof`` (the order of a lane's starts, proved on the RTL, and a copy without the wait gives a counterexample, run record 19) and the start-order check at up_data in every bench run
   * - 27
     - Changing the scheduler in place would build the new unit into release 1.0's database, so the ECO would no longer start from release 1.0, and release 1.0's RTL, bench and mutant checks would run on the new RTL.
     - serious
     - Release 1.0 keeps its unchanged sources. Release 1.1 takes its changes as patches applied to a copy, with its own design description, synthesis result, ECO database and configuration.
     - ``make signoff`` and ``make signoff-1.0`` from one clean clone, run record 20
   * - 28
     - The lock ties a configuration to the locked limits by its file's name, and the record check keeps its rows by configuration name, so two releases under one name would share a build folder and a record.
     - moderate
     - Each release's configuration is a file named kiruna_drs.toml, release 1.0's in signoff/1.0, and release 1.1's is named kiruna_drs-1.1.
     - the lock and record checks of both releases in one clone, run record 20
   * - 29
     - Removing the rule removes about 46 clk_core registers, so a frozen clock tree would always fail, and the scan chain through the scheduler's band would lose them against the rule that chains differ by at most one flip-flop.
     - moderate
     - The clock tree stays frozen with exactly the removed and the new sinks and the three leaf buffers that lost every sink excepted. The ECO moves blocks of flip-flops across the band boundaries of neighbouring chains, so they differ by one at most again.
     - the frozen check of the release 1.1 sign-off run, the floorplan and scan check in CI, and the scan-shift script on the release 1.1 layout, run record 18
   * - 30
     - The rule of case 26 as first written, in which an event of the lane served last keeps its lane's link, breaks the order it was made for. That event can land on the fuller link against the credit. After another lane's frame, the lane's next event goes by credit to the other link and starts first (lane 0 with an 8-word and a 2-word event, one 2-word event of lane 1 between, and the third lane 0 frame leaving 16 clk_tx cycles before the second, in a simulation of the scheduler and the two uplinks, and a Murphi model of the rule).
     - serious
     - No frame is written against the credit. The event of the lane served last waits until its lane's frame has started, and then goes by credit. The first rule had been signed off on the layout of its own ECO, which was not released.
     - ``make order-proof`` and ``make model`` on the corrected rule, the wait probe in ``+test=link_order``, run records 18 and 19
   * - 31
     - A uniform 150 um grid of clusters puts 75 to 99 points on the rows and still leaves 2,382 to 3,160 logic cells and 315 to 484 registers of release 1.1 more than 150 um from a cluster (u_latency_buffer/row[68], between two latency-buffer macros, 273 to 357 um away), while 12 to 18 points have no logic within 150 um.
     - serious
     - Clusters are placed to cover the logic, the macro channels and the east strip included, by a greedy cover of the logic cells, and none stands where no logic lies within 150 um (specification, Spare cells).
     - the spare script on the final layout of release 1.2, largest distance from a logic cell and from a register to a cluster, run record 21
   * - 32
     - The floorplan and scan check requires the eight chains to hold every sg13g2_sdfrbp* instance, so the unchained spare flip-flops fail it on release 1.2's layout.
     - serious
     - Spare flip-flops stay outside the chains until a fix uses one. The check counts the design's flip-flops without the spare prefix, fails on a spare flip-flop in a chain, and still fails on a design flip-flop that is left out of its chain.
     - the floorplan and scan check on release 1.2 in CI, and its spoiled case with one design flip-flop unchained
   * - 33
     - Some points have no room for a cluster within 20 um (165 um2 free at one point in the lower frame-buffer channel, the nearest gap for a flip-flop 77 um away), and a corner-anchored grid puts a cluster into the east mouth of the third derandomizer channel, where release 1.1's first ECO placement overflowed by 43 tracks.
     - moderate
     - No spare stands in the east mouths of the derandomizer and frame-buffer channels. A point is taken only where its cluster finds free sites within its spread, and where the free sites are too few, as in the crowded derandomizer channels, a cluster may reach 30 um along the rows. The spare script reports each cluster's spread.
     - a fresh global route of the release 1.2 placement with no overflow, and the spread column of the spare script, run record 21
   * - 34
     - The mix was not this design's. a22oi_1 (3,643 uses) and xnor2_1 (724) were missing while mux2_1 (4 uses) was in it, and with no delay cell a metal-only fix on an SRAM input path, which needs up to 1.05 ns of hold at the slow corner, could not close hold.
     - moderate
     - The mix follows the synthesized netlist's cell use and release 1.1's ECO, with a22oi_1, xnor2_1 and inv_1, and a dlygate4sd3_1 in clusters within 150 um of a macro channel.
     - the spare script's count by type, run record 21
   * - 35
     - 635 of 873 clock leaf nets already hold 8 sinks, the fanout limit, and for 15 of 44 clusters near the clk_core tree the nearest leaf with room is over 100 um away (up to 585 um), so a spare flip-flop could not be clocked in a metal-only fix.
     - moderate
     - Each cluster holds two buf_4, one of which can start a new clock leaf from a leaf net with room. The spare script reports, for each cluster and clock domain, the distance to a leaf with room.
     - the spare script's clock-access column, run record 21
   * - 36
     - The reset synchronizers have no reset of their own, so in a netlist run from a random start with the synchronizer's second stage at 0 the domain reset is low from the first clock edge, and a register behind a shut gate gets no edge during reset. A counter gated at its increment (TX_RESETS at tx_reset_seen) keeps its random value, so ``+test=registers`` reads it non-zero, and in the RTL the scheduler's lane group, gated at its selection, keeps its last lane at 0 instead of 3 and serves lane 1 before lane 0 after reset.
     - serious
     - Every enable of release 2.0 is ORed with the inverse of an ungated awake flip-flop of its unit, which the domain's reset clears, as the lanes' gates are (specification, Test and clock gating).
     - sign-off's gate-level runs from random starts on both netlists, the reset-start test (``make reset-start``), which holds every reset from the first edge, reads every counter and checks that lane 0 is served first, on the RTL and both netlists, with a spoiled gate that it must fail, and the reset proofs of the nine gated units from any start state (``make reset-proofs``), each with a spoiled awake term that must give a counterexample
   * - 37
     - Beside the latency-buffer channels the nearest clk_core leaves belong to the capture and row gates, so a spare flip-flop hung on the nearest leaf with room would load about 4 cycles in 120, while the spare script still counted the cluster as clocked.
     - moderate
     - The clock access of a cluster counts only ungated leaves with room, and gated leaves are reported apart with their gate's enable.
     - the spare script's clock-access columns on release 2.0's layout (``make check-spares-2.0``)
   * - 38
     - The estimate of the clock at about 5 mW left out the roughly 310 new gated leaves (0.6 to 0.8 mW) and about 180 flip-flops of the accept queue and the configuration registers' response data that were still clocked in every cycle.
     - minor
     - The estimate is about 18 mW, and the accept queue's head, following, expiry and trigger-count registers and the response data are gated too. The target stays at most 20.0 mW.
     - sign-off's power_mw on release 2.0, with the table of power by unit before and after (``make power-report``)
   * - 39
     - The frozen bench binds its predictor probe into drs_occupancy_predictor by name and samples that module's clk, so a gate outside the module, or renamed signals, would break the frozen bench.
     - moderate
     - The predictor's gate sits inside the module, which keeps clk, occupancy and level.
     - the predictor model run and the bench on release 2.0's RTL
   * - 40
     - The frozen table kept ports, pins, pin order and outline but not the macros' places and orientations, and release 2.0's RTL written over rtl/ would stop make from rebuilding releases 1.0 to 1.2.
     - moderate
     - The floorplan check holds every macro to release 1.2's place and orientation. Release 2.0's RTL is its own patch on a copy of release 1.1's, built as release 1.1's is.
     - the floorplan check on release 2.0 with its spoiled case, and one clean clone that signs off releases 2.0, 1.2, 1.1 and 1.0 each to its own figures
   * - 41
     - A spare flip-flop clocked through a spare buf_4 from a clk_core trunk net two levels above the leaves arrives about 0.3 ns early, which would take the domain's spread from 0.362 ns to about 0.66 ns at the first metal-only fix. A tap without sinks is neither balanced by the tree builder nor seen by the clock script, and a 700 um tap clocks about 0.1 pF in every cycle against 0.67 mW of power headroom.
     - serious
     - A net counts as usable only if a spare flip-flop on it, directly or through one buf_4, lands within the domain's window of sink arrivals at every corner in both modes, and gated nets do not count. A tap is a leaf of its domain that the tree builder builds to a like-load flip-flop beside the cluster. The power target is sign-off's figure with the taps included.
     - the usable-clock tables and the spare script's clock access on release 2.1 (``make check-spares-2.1``), the clock script's insertion and skew, and sign-off's power on release 2.1
   * - 42
     - The router's timer read the hold of s_axi_rdata[26] in shift at fast 0.002 ns where OpenROAD and sign-off read 0.090 ns on the same files, and its extractor stayed 0.025 ns from sign-off at scan_in[5]. Comparing worst slacks alone hides such an endpoint.
     - serious
     - The routed design's extraction and the flow's last report run in OpenROAD with the kit's rules and via resistances. The target compares the 100 worst endpoints of each check, mode and corner, matched by name.
     - the flow-against-sign-off table of release 2.1, endpoint by endpoint (``make correlation-2.1``)
   * - 43
     - The port budgets count from the mean clock arrival, so an AXI input's hold need is its register's offset from the mean with the uncertainty, hold time and derates, not its 2.4 ns of insertion. An earlier branch for the port registers would fail sign-off's clock check, which holds registers on port paths within 2% of the period or 300 ps of the mean.
     - moderate
     - The cause of release 2.0's routed-design hold cells is found by endpoint group before the fix. No port register takes an earlier branch, and the constraints do not change.
     - the run record's cause by endpoint group, the hold cell count at each stage and sign-off's clock check on release 2.1
   * - 44
     - Synthesis reads the platform's RC settings, so running it again with a new RC file may change the netlist, and a new file in the shared stage scripts would rebuild releases 1.0 to 2.0.2 differently.
     - moderate
     - Release 2.1 starts from release 2.0's synthesized netlist, held to a committed digest, and only its own configuration names the new RC file, from the floorplan on.
     - the netlist digest check of release 2.1 with its spoiled case (``make check-netlist-2.1-case``), and ``make signoff-2.0.2`` with its final DEF and hand-off digests in a clean clone
   * - 45
     - A global-route estimate exists only at the global-route stage, on a netlist and placement that the routed repairs, the spare stage and fill change, so an estimate of the final layout cannot be compared with its extraction as written, and a fit made on release 2.0's layout would never be tested on release 2.1's.
     - minor
     - The global-route stage's latest insertion delay per domain is compared with the final extraction's, and estimated R and C with extracted on the nets whose pins did not change, on release 2.1's own layout.
     - the correlation table of release 2.1 (``make correlation-2.1``)
   * - 46
     - The latency buffer writes each of its three macros every third core cycle, 9.62 mW at typical in kiruna_drs and 13.34 mW with the 1,024-row macro, yet sign-off read 4.03 mW for release 1.2's latency-buffer macros, because its power check prices each conditional entry of a macro's clock pin by the product of its pins' probabilities (a write in 0.118 of the cycles against 0.333). The derivative's planned +1.2 to 1.5 mW was priced the same way.
     - serious
     - The undercount is listed in signoff/pending with a reason that starts with 'tool:', for release 2.1 and the derivative. The project's own macro power, the accesses by type counted in a simulation of the workload run times the Liberty's energies, stands in, and the corrected block power is reported beside sign-off's. The goals stay on sign-off's figure.
     - ``make macro-power-2.1`` and ``make macro-power-long-1.0`` with the spoiled count files of ``make macro-power-case``, the confirmation of sign-off's figure entry by entry in run record 30, and the corrected figures in the README
   * - 47
     - At release 2.0's slew and load the 1,024-row macro gives its read data 7.36 ns after the clock at slow, 7.73 ns with OCV, so release 2.1's path would miss by 0.20 ns, and a capture register on the pin leaves about +0.05 ns before the derate on the clock branches that the macro and its capture registers do not share. Placement alone cannot close it.
     - serious
     - The capture registers stand at the A_DOUT pins, fixed with the macros. The macros' clock pins take an earlier branch of clk_core, 0.25 ns ahead of their capture registers at slow, built after the tree and held by the clock script, with the capture registers at the late side of the tree. The enables' setup is read at placement.
     - the read path and the enable paths at placement, tree, global route, the flow's final report and sign-off in run record 30, the clock script's macro lead and spread with its spoiled bound (``make signoff-scripts-long-1.0-case``), and the floorplan check's capture registers with their spoiled case
   * - 48
     - Two targets kept from release 2.1 are missed by the flow that the derivative keeps. One set of wire values serves every corner while sign-off scales capacitance by 1.12 and 0.88, so even a perfect fit reads 0.893 and 1.136 against 0.95 to 1.05, and the tap budget left 14 of 117 cluster domains beyond 150 um in release 2.1.
     - serious
     - The global route's estimates for the correlation are written from the kit's extraction rules, one corner a session, with each corner's capacitance scale in a run-time copy of the rules. Clusters left without a usable clock are listed with their distances.
     - the correlation table and the usable-clock table of the derivative (``make correlation-long-1.0``, ``make check-spares-long-1.0``), and the rules against the fitted values on release 2.1's own global route in run record 30
   * - 49
     - A clk_rx pause of one BX with a start fill of 2 takes the receive FIFO's fill to 1, never to 0 or 4 at a slot 2, and the acknowledgement stays high, so the path runs on one BX ahead, and an entry can join word 0 of one crossing with word 1 of a later one. The receive delay D shifts by one BX with no restart, no count and no flag.
     - serious
     - The path restarts when the synchronized write pointer has not stepped in four core cycles in a row, since it steps every two to four while clk_rx runs (release 2.2, section Receive path).
     - the bench's clk_rx pause within the FIFO's fill in ``+test=rx_reset``, and the receive start's pause property (``make rx-start-proof-2.2``)
   * - 50
     - With full W = 4 events at the largest latency (394 BX, 906 in kiruna_drs_long), a trigger that obeys one accept in 3 BX and the throttle at R = 1 fills the derandomizers to the throttle's bound, and the readout, which popped only with room for 24 words in every derandomizer, held entries for 150 to 200 BX while the uplinks freed words, so about 70 of 252 events passed their age limit and were flagged. The latency cap counted only the readout's 4 BX an entry.
     - serious
     - The readout pops when every lane can take the head's charge on top of the events already popped and not yet released, which the predictor counts beside the occupancy. The occupancy holds every queued charge, so while the throttle is obeyed the head always fits, and the cap's derivation says so (sections Accept queue and readout, and Sizes and margins).
     - the bench's full events at the largest latency in ``+test=throttle``, and the room property (``make room-proof-2.2``)
   * - 51
     - rst_core_n while clk_tx is stopped: the uplinks clear their read side only when they sample the core's running flag low on clk_tx, so after the reset they keep their old read pointers and send old frame-buffer contents from the first edges after clk_tx runs again, and the scheduler writes new frames into buffers that they have not cleared.
     - serious
     - The scheduler holds an uplink enable low from the core reset until both uplinks have sampled it low, and writes frames only once both show it high. The uplinks also read the enable itself, so the first clk_tx edge after it runs again sends idle (section Link scheduler and uplinks).
     - the bench's core resets with clk_tx stopped, with every frame out and inside a frame, in ``+test=core_reset``, and the uplink property (``make uplink-reset-proof-2.2``)
   * - 52
     - rst_core_n while clk_rx is paused: the request rose as soon as the timer was aligned, and the core's synchronizers reset low, so the receive side's old acknowledgement and write pointer were taken for a fresh start. The path started, or restarted with RX_RESTARTS at 1, before clk_rx ran, and events read entries from before the pause.
     - serious
     - After a core reset the core waits as after a restart: the acknowledgement's synchronizer resets high, and the request rises once the acknowledgement is seen low and the timer is aligned (section Receive path).
     - the bench's core resets with clk_rx stopped in ``+test=rx_phase``, and the receive start's request property (``make rx-start-proof-2.2``)
   * - 53
     - With case 49 mended, a start could still be taken at the end of a clk_rx pause, in the cycle in which the pause is seen, and read FIFO entries from both sides of it, so the rows before the pause would hold crossings one BX off the start's delay.
     - moderate
     - A request that waits for the start with entries written drops, as at a restart, when the pointer has not stepped in four core cycles in a row, and no start is taken in such a cycle.
     - the receive start's start property with its spoiled copy (``make rx-start-proof-2.2``, ``make rx-start-proof-2.2-fault``)
   * - 54
     - A second clk_rx pause in the few clk_rx cycles after the receive side takes a new request, between the sampling of the first pair's word 0 and its write: the receive side keeps its input register and the first word of a pair across the pause, so the first entry joins word 0 of one crossing with word 1 of a later one, or holds the last crossing before the pause at a delay that D does not give. The core saw a pause only from the write pointer's steps, and before the first write there is none, so the start took the entry into a clean event with a normal START_FILL, and a pause after the first write dropped the request without a count.
     - serious
     - The receive side's word phase crosses into clk_core. Three core cycles without a change of it are a pause, which stops the path whenever the request is high, before or after the start, and the request rises only while clk_rx runs. A dropped request that the receive side had acknowledged is counted in RX_RESTARTS (section Receive path).
     - the bench's second pause in each of the first twelve clk_rx cycles after a return in ``+test=rx_reset``, the receive start's properties (``make rx-start-proof-2.3``) and the two-clock pause property (``make rx-pause-proof-2.3``)
