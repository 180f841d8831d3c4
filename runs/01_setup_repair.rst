Setup repair at placement
=========================

The first full synthesis of the RTL gave these counts, with the slow Liberty files and the SRAM
views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - cells, macros included
     - 24,115
   * - cells without buffers
     - 22,653
   * - buffers (sg13g2_buf_1, _2, _4)
     - 226, 1,136 and 100
   * - registers
     - 6,264
   * - area of cells and macros
     - 1,419,467 um2, of which 950,415 um2 are the nine macros

The first placement on the designed floorplan missed clk_core by 1.79 ns at the slow corner.
The stock flow repairs setup at the floorplan, on wire-load estimates before any cell is
placed, and then not again until the clock tree is built, so the placed design had seen no
repair on placed wires. The worst path ran from the BX timer's slot register through a long
AND chain into the counters, with an unbuffered inverter of 1.08 ns near its start::

    Startpoint: u_bx_timer/slot[1]$_DFFE_PP0P_
    Endpoint: u_counters/count[127]$_DFFE_PP0P_/D
       1.079    2.026 ^ _18245_/Y (sg13g2_inv_1)
              9.486   data arrival time
              7.699   data required time
             -1.787   slack (VIOLATED)

``flow/repair_place.tcl`` now runs a setup repair at the end of the resize step, ahead of
legalization. After it the worst clk_core path is the latency-buffer read into its capture
registers, which the specification names as the tightest path.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup slack, slow corner (ns)
     - -1.787
     - +0.575
   * - total negative slack (ns)
     - -35.051
     - 0.000
   * - area of cells and macros (um2)
     - 1,571,713
     - 1,563,203

Clocks are ideal and wires estimated from the placement. Hold was not repaired, since the flow
repairs it after the tree.
