Spare cells of release 1.2 on the layout of release 1.1
=======================================================

Release 1.2 adds spare cells to the base layers of release 1.1's final layout (specification,
Spare cells). The stage ``eco/1.2/spares.tcl`` runs on release 1.1's final database, whose DEF is
the one of record 20 (md5 41b0b4f6...), and ``make release-1.2`` takes it with the flow's final
steps to GDS in 35 s. This record gives the trials that shaped the stage, the stage's figures and
the sign-off runs on its layout at commit 940175c, whose DEF (md5 9d1120d6...) the stage built
again byte for byte from the same inputs. A clean clone then showed that layout's views moving at
one port, and the stage of commit 7156bee, which keeps spares away from the ports' nets, built the
layout of the release (md5 895d7065...). Both are given here.

Placement of the clusters
-------------------------

The first trials set every cell of a cluster at its point and let the legalizer take each cell to
the nearest free site. The clusters came out up to 54.5 um from their centres, because the free
sites around a placed point are gaps of a few sites between cells, and a 16.8 um flip-flop went to
the first gap wide enough. The stage now finds the free sites itself. It keeps, for each row, the
spans that cells, macros and barred regions take, and places a cluster's cells, widest first, at
the free sites nearest the point within 18 um of it. A point whose cluster does not fit is passed
over. Legalization then runs over the spares alone as a check.

With that rule 485 logic cells in the second derandomizer channel had no point. The channels of
the east column are 62 to 92% full in the 40 um between the keep-outs, so no cluster fits within
18 um there. A cluster in such a channel may now reach 30 um from its point along the channel,
and a last pass covers single cells by their own places within 148 um. The cells still left were
tie cells of the macros' tied pins beside the channels (1,921 of the layout's 1,947 tie cells),
which hold no logic that a fix could change. The specification counts a standard cell
with an input as a logic cell.

.. list-table::
   :header-rows: 1

   * - Trial (placement only, layout of release 1.1)
     - Clusters
     - Spare area
     - Widest spread
     - Logic cells left over 150 um
   * - cells at the point, legalizer spreads them
     - 91
     - 3.95%
     - 54.5 um
     - 0
   * - own sites within 18 um, planned within 13 bins (130 um)
     - stopped
     - 
     - 
     - 485 with no point
   * - and 30 to 100 um along a channel, last cells by their places
     - stopped
     - 
     - 
     - 1 (a tie cell of a macro)
   * - and tie cells not counted as logic
     - 101
     - 4.36%
     - 36.7 um
     - 0
   * - planned within 14 bins (140 um), 30 um along a channel (committed)
     - 84
     - 3.65%
     - 26.9 um
     - 0, after one more cluster for one cell

The first trial's cluster 19 stood in the partly filled strip east of the latency buffers, and the
legalizer moved nine of its cells up to 110 um out of it (tools/README.rst, section Spare cells).
The stage keeps spares out of every blockage of the floorplan now. The committed stage places 83
clusters in its first round and one more for the single cell that the size of the bins left over 150 um
away::

    spares: 4260 candidate points with room for a cluster of 288 um2
    spares round 1: 4 clusters spread along x up to 30 um
    spares round 1: 83 clusters, 1 logic cells still over 150 um from a cluster
    spares round 2: 1 clusters, 0 logic cells still over 150 um from a cluster
    spares: 84 clusters, 25115 um2 of 687901 um2 of standard cells (3.65%), widest spread 26.9 um

Tie nets and routing
--------------------

Each cluster has five sg13g2_tielo cells for its 39 or 40 inputs, at most eight on a net. The
incremental route of the 420 tie nets ended with no violation after three passes of the detailed
router. A fresh global route of each final placement, every signal wire destroyed first, with the
flow's layers and adjustments (``make global-route-1.2``), ends with no overflow on both::

    release 1.1:  Total          1847737        330561           17.89%             0 /  0 /  0
    release 1.2:  Total          1847737        332085           17.97%             0 /  0 /  0

The router reworked 274 nets of release 1.1 beside the new cells and tie wires, 23 of them clock
leaf nets, on a comparison of the two final DEF files net by net. With the 420 new tie nets this is
the 694 nets rerouted of the frozen check.

First sign-off run
------------------

The first whole run failed two checks, because the CLK pins of the 168 spare flip-flops were open::

    FAIL  structure    6 of 7 items passed, 36 s
            fail undriven: 168 undriven nets and pins not listed under [[allow]] what = "undriven": spare_c00_sdfrbpq_1_0.CLK, ...
    FAIL  constrained  16 of 19 items passed, 279 s
            fail clock/func: 168 register clock pins have no clock: spare_c00_sdfrbpq_1_0/CLK, ...

The stage took the inputs to tie from the pins of signal type SIGNAL, and a clock pin has type
CLOCK. It ties both now. The flip-flop still needs five inputs on tie nets, so the tie count did
not change. The run was stopped, and so was a second one that the stage's rebuild overtook.

Sign-off
--------

``signoff run signoff/kiruna_drs.toml --record`` on the layout of commit 940175c gave SIGNOFF PASS
in 13 minutes and wrote release 1.2's rows of runs/signoff.csv::

    PASS  frozen       8 of 8 items passed, 200 s
    PASS  slack        36 of 36 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 374 s
    PASS  rtl          7 of 7 items passed, 591 s
    PASS  lvs          12 of 12 items passed, 749 s
    PASS  drc          3 of 3 items passed, 800 s
    SIGNOFF PASS kiruna_drs-1.2: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check against release 1.1's final DEF found every item kept, with 1,734 cells added,
none removed, moved or resized, and 694 nets rerouted. Its notes say that the ``spare_`` exception
allowed 1,734 changes of the netlist and 168 of the clock trees, which are the spare flip-flops.

Release 1.1's configuration ran whole on its own layout in the same working tree and gave SIGNOFF
PASS with its record within its bars. Its figures and those of release 1.2, both from sign-off's
own extraction at every corner:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Difference
   * - setup slack, func, slow, typical, fast (ns)
     - +0.6332, +2.5692, +2.8791
     - +0.6334, +2.5692, +2.8790
     - +0.2, -0.1, -0.0 ps
   * - setup slack, shift, slow, typical, fast (ns)
     - +16.7970, +17.6415, +18.0891
     - +16.7959, +17.6410, +18.0888
     - -1.1, -0.6, -0.3 ps
   * - hold slack, func, slow, typical, fast (ns)
     - +0.3345, +0.1933, +0.0987
     - +0.3345, +0.1933, +0.0987
     - +0.1, +0.0, +0.0 ps
   * - hold slack, shift, slow, typical, fast (ns)
     - +0.2820, +0.1626, +0.0963
     - +0.2812, +0.1622, +0.0963
     - -0.7, -0.4, -0.0 ps
   * - clock latency, skew (ns)
     - 1.9709, 0.2515
     - 1.9711, 0.2515
     - +0.1, -0.0 ps
   * - power, of it leakage (mW)
     - 29.0748, 0.01011
     - 29.0798, 0.01041
     - +0.005 mW, +0.30 uW (+3.0%)
   * - IR drop (mV)
     - 0.745
     - 0.740
     - -0.005 mV
   * - standard-cell area (um2), utilization
     - 662,786, 54.8%
     - 687,901, 55.6%
     - +25,115 um2
   * - wire length (um)
     - 2,394,076
     - 2,407,966
     - +13,890 um

No worst slack of any mode and corner moved by 5 ps or more, so no net is named for it. The
leakage is sign-off's at its power corner, and the spares add 3% to it.

The spare script on the same layout (``make check-spares-1.2``)::

    standard cells without fill 687,900.7 um2, spares and their ties 25,114.9 um2 (3.65%)
    clk_core: 693 leaf nets, 184 under 8 sinks, farthest from a cluster 477.2 um
    clk_rx: 130 leaf nets, 13 under 8 sinks, farthest from a cluster 1141.6 um
    clk_tx: 15 leaf nets, 7 under 8 sinks, farthest from a cluster 1702.3 um
    clk_cfg: 14 leaf nets, 13 under 8 sinks, farthest from a cluster 2199.5 um
    farthest logic cell max_cap3281 144.8 um from c50
    farthest register g_rx_fifo[9].u_rx_fifo/storage[3][3]$_DFFE_PP0P_ 141.7 um from c13
    PASS spares: 84 clusters of 1734 cells, 3.65% of 687,901 um2 of standard cells, spread 26.9 um, logic within 144.8 um and registers within 141.7 um of a cluster centre

Its three spoiled layouts fail as they must (``make check-spares-1.2-cases``): a cluster moved into
a latency-buffer macro (keep-out, mix and coverage), a spare input taken off its tie net (ties) and
an xnor2 turned into an xor2 (mix). The floorplan and scan check passes on the layout with 8 chains
of 789 to 790 flip-flops holding all 6,317 of the design and none of the 168 spares, and fails on
its two new spoiled layouts, one with a design flip-flop closed out of chain 2 and one with a
spare in a chain. The equivalence step proves the final netlist equal to release 1.1's RTL (``make
equivalence-1.2``), with the open spares among the 864 cells that only load a net.

Views at the ports
------------------

In a clean clone of commit c7ef9dd, ``make signoff`` gave SIGNOFF PASS on the first layout, with
the record within its bars, but ``make handoff-compare`` failed at one port in every view::

    FAIL views against the earlier release, func_slow: pin capacitance 0.00110 pF apart at scan_in[0], 1 pins over 1% and 0.0005 pF

scan_in[0] runs from the south edge up the east corridor and over the first derandomizer on
Metal5 to its input buffer in that macro's channel. The hand-off SPEF of release 1.2 held a new
coupling of 0.84 fF between it and spare_c67_low_1, a tie net of cluster 67, which the router had
laid on Metal3 under the port's wire. The stage now keeps every spare 5 um from each shape of the
wires of the 260 port nets, takes those boxes as blockages while it legalizes, and reports which
port nets the router reworked. On the routed layout the legalizer also keeps a new cell's pins off
the wires that lie there, and it moved two cells of cluster 68 by 20 um, so the stage accepts moves
of up to 25 um and leaves the spread to the spare script. The clearance changed the cover: 86
clusters, six of them reaching 20.6 to 26.9 um along the rows, four in the derandomizer channels and
two beside the receive FIFOs at the west edge. The specification and the spare script therefore
allow 30 um along the rows wherever the free sites are too few, and 20 um across them.

::

    spares round 1: 6 clusters spread along x up to 30 um
    spares round 1: 85 clusters, 1 logic cells still over 150 um from a cluster
    spares round 2: 1 clusters, 0 logic cells still over 150 um from a cluster
    spares: 86 clusters, 25741 um2 of 688527 um2 of standard cells (3.74%), widest spread 26.9 um
    spares: 0 of 260 port nets rerouted

The router reworked 278 nets of release 1.1 (23 clock leaf nets) and none of the ports', and the
fresh global route ends with no overflow (``Total 1847737 332213 17.98% 0 / 0 / 0``). The hand-off
of the working tree then passed the comparison with release 1.1's views, widest move 0.009 ns and
pin capacitance 0.1 fF. The whole sign-off run with ``--record`` gave SIGNOFF PASS in 14 minutes,
with 1,777 cells added, none removed, moved or resized and 708 nets rerouted:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2, second layout
     - Difference
   * - setup slack, func, slow, typical, fast (ns)
     - +0.6332, +2.5692, +2.8791
     - +0.6333, +2.5694, +2.8792
     - +0.1, +0.2, +0.1 ps
   * - setup slack, shift, slow, typical, fast (ns)
     - +16.7970, +17.6415, +18.0891
     - +16.7958, +17.6409, +18.0888
     - -1.2, -0.6, -0.3 ps
   * - hold slack, func, slow, typical, fast (ns)
     - +0.3345, +0.1933, +0.0987
     - +0.3345, +0.1933, +0.0987
     - +0.1, +0.0, +0.0 ps
   * - hold slack, shift, slow, typical, fast (ns)
     - +0.2820, +0.1626, +0.0963
     - +0.2818, +0.1625, +0.0963
     - -0.2, -0.1, -0.0 ps
   * - clock latency, skew (ns)
     - 1.9709, 0.2515
     - 1.9710, 0.2514
     - +0.1, -0.0 ps
   * - power, of it leakage (mW)
     - 29.0748, 0.01011
     - 29.0789, 0.01042
     - +0.004 mW, +0.31 uW (+3.1%)
   * - IR drop (mV)
     - 0.745
     - 0.740
     - -0.005 mV
   * - standard-cell area (um2), utilization
     - 662,786, 54.8%
     - 688,527, 55.7%
     - +25,741 um2

No worst slack moved by 5 ps or more. The spare script on the second layout::

    6 clusters over 20 um along the rows: c79, c80, c81, c82, c83, c84
    farthest logic cell eco11_23566 146.1 um from c79
    farthest register u_accept_queue/g_entry[17].value[18]$_DFF_PP0_ 143.3 um from c74
    PASS spares: 86 clusters of 1777 cells, 3.74% of 688,527 um2 of standard cells, spread 26.9 um, logic within 146.1 um and registers within 143.3 um of a cluster centre

Open points
-----------

- The router cannot hold the wires of release 1.1 that the new cells and tie wires disturb, so 278
  of its nets have new wires on the second layout. The frozen check lists them as rerouted, and the
  timing tables give what they cost.
- Six clusters reach 20.6 to 26.9 um from their centres along the rows, over the 20 um of the plan
  and under the 30 um that the specification allows where the free sites are too few.
- The clearance from the ports' nets keeps tie wires away from those nets' own wires, not from the
  wires of nets that a port's input buffer drives further in.
- For clk_core, 21 clusters of the second layout have no leaf with room within 100 um, and clusters far from the
  registers of clk_rx, clk_tx and clk_cfg reach those trees only over long wires. The spare script
  reports these distances and has no bar on them.
- The stage decides whether a cluster holds a delay cell at its planned point, and the spare script
  judges it at the cluster's centre. Within 20 um of the 150 um line the script accepts either.
