Routing and the repairs on the routed design
=============================================

Global route
------------

With the stock adjustments of ``flow/route_layers.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 on
Metal4 and Metal5) the global route of the tree stage ended over capacity at the foot of the
latency-buffer column, where the buses of the three channels turn south, and at the closed west
ends of the channels::

    (router log lines in tools/log_excerpts.rst, section 08_routing_and_eco)

Only Metal5 crosses the macros, so the edges over the east end of u_lb_sram2 cannot borrow from
another layer. Five sets of adjustments were tried on the same tree, each once.

.. list-table::
   :header-rows: 1

   * - Metal2, Metal3, Metal4, Metal5
     - Overflow after the repairs (tracks on edges)
   * - 0.65, 0.5, 0.15, 0.15
     - 156 on 127
   * - 0.65, 0.5, 0.15, 0.0
     - 34 on 34
   * - 0.55, 0.4, 0.15, 0.15
     - 27 on 27
   * - 0.5, 0.3, 0.15, 0.0
     - 15 on 15
   * - 0.5, 0.3, 0.15, 0.15
     - 13 on 12
   * - 0.4, 0.2, 0.1, 0.0
     - 3 on 3

The last set is in ``flow/global_route.tcl`` and serves the global and detailed routes only. The
placement keeps the stock set. On the final layout, with the root clock muxes beside the scan_clk
pin, the route ends with 2 tracks over the adjusted capacity on 2 edges, every one of them with
free tracks, the tightest at (662.4, 705.6) to (691.2, 734.4) um at 109% of what detailed routing
can fill. Before the muxes moved it read::

    (router log lines in tools/log_excerpts.rst, section 08_routing_and_eco)

The route is therefore not free of overflow. Detailed routing was started on it and ended with no
violation in 11 s, and the router's own check in sign-off passed. The cause lies in the
floorplan, which sends the 192-bit rows of three macros through one corner, and is not mended.

Diodes at the macros
--------------------

The SRAM views carry no antenna values, so ``flow/macro_antennas.tcl`` puts an sg13g2_antennanp
beside each macro input and beside each gate that a macro output drives, 860 diodes in all,
before the global route. The antenna repair of the flow then found 9 violations at the global
route and 185 after detailed routing, and left none.

Extraction
----------

The first version of ``flow/eco.tcl`` and of the stage reports extracted the routed design but
never read the result into the timer, which then timed the design without wires::

    (router log lines in tools/log_excerpts.rst, section 08_routing_and_eco)

clk_core then read 1.095 ns instead of about 1.47 ns, the repair on the routed design took four
buffers off the cfg chain and three off the tx chain, and the reports showed a hold slack of
-0.555 ns that did not exist. Both scripts now write a SPEF file and read it back.

Repairs on the routed design
----------------------------

``flow/eco.tcl`` works on the routed database with extracted wires. It first sets the balance of
the trees again, since extraction finds the clk_core tree about 0.15 ns shorter than the
estimates of the tree stage did while the buffer chains keep their delay. It then balances the
scan clock at the root muxes for the shift mode, and repairs slew, capacitance, setup and hold
where a check misses its margin. Its log on the layout of the second sign-off run (record 10)::

    eco before: setup 0.660 ns, hold 0.028 ns, 0 slew, 0 capacitance and 0 fanout violations
    eco balance: clk_core at 1.697 ns, clk_cfg at 1.869 ns, -1 stages to add
    eco balance: clk_core at 1.697 ns, clk_tx at 1.514 ns, 1 stages to add
    eco balance: 1 buffers ahead of the scan inputs of clk_tx
    eco balance: 2 buffers ahead of the scan inputs of clk_rx
    eco after the balance: setup 0.660 ns, hold 0.028 ns, 0 slew, 0 capacitance and 0 fanout violations
    [INFO RSZ-0032] Inserted 536 hold buffers.
    eco after: setup 0.659 ns, hold 0.121 ns, 0 slew, 0 capacitance and 0 fanout violations

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - After the repairs
   * - worst setup slack, slow corner (ns)
     - +0.660
     - +0.659
   * - worst hold slack, both corners (ns)
     - +0.028
     - +0.121
   * - mean arrival, clk_core, clk_cfg, clk_tx, clk_rx (ns)
     - 1.697, 1.869, 1.514, 1.505
     - 1.697, 1.740, 1.644, 1.504
   * - shift mode, scan_clk at the sinks (ns)
     - not timed
     - 1.560 to 1.850
   * - shift mode, worst hold slack (ns)
     - not timed
     - +0.049
   * - hold cells, share of standard-cell area
     - 404, 0.76%
     - 940, 1.35%
   * - router violations
     - 0
     - 0

The figures come from the flow's own extraction, which sign-off reads 12% heavier at the slow
corner and 12% lighter at the fast one. The repair margins are set for that (15% on capacitance
and slew). Before the root muxes were moved beside the scan_clk pin, scan_clk reached the root
mux of clk_tx on the east edge over a wire of about 1.3 ns, and its sinks 2.99 to 3.29 ns after
the pin, over the 2.7 ns of the insertion-delay target.

The repair on the routed design puts in more hold cells than the stages before it, because it
takes every end below the 0.1 ns margin on extracted wires. The share stays far below the 8% of
the specification.
