Registers at their pins
=======================

On a later netlist the placed design missed clk_core by 0.135 ns on the path from rst_core_n
into the first stage of its synchronizer. The stage stood at (1,360.8, 1,304.1) um, beside the
core reset tree that its second stage drives, while the pin lies on the south edge at
(518.9, 0) um. The wire between took 23 buffers::

    4.158    4.158 ^ input external delay
    0.161    7.860 ^ load_slew8398/X (sg13g2_buf_2)
    7.862   data arrival time
   -0.135   slack (VIOLATED)

``flow/port_registers.tcl`` now holds the first stage of each reset synchronizer, the accept
and bx reset input registers and the throttle output register to a square of 40 um beside
their pins, before the global placement with pins. The first try stopped in legalization::

    [INFO DPL-0034] Detailed placement failed on the following 3 instances:
    [INFO DPL-0035]  u_accept_queue\/accept_q$_DFF_PP0_
    [ERROR DPL-0036] Detailed placement failed.

rst_core_n lies next to fcmd_accept, and rst_tx_n next to throttle, and their squares
overlapped. Overlapping squares are now merged into one region.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - worst setup slack, slow corner (ns)
     - -0.135
     - +0.429
   * - worst hold slack, ideal clocks (ns)
     - -0.427
     - -0.464
   * - overflow (tracks)
     - 11
     - 45
   * - rst_core_n synchronizer, first stage
     - (1,360.8, 1,304.1) um
     - (518.4, 34.0) um

The run after the fix also removed the synthesis buffers at the floorplan, which the next
record takes back, so the two columns differ in that too.
