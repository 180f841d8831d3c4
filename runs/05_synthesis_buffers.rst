Synthesis buffers at the floorplan
==================================

The flow can remove the buffers of synthesis at the floorplan (``REMOVE_ABC_BUFFERS = 1``) or
keep them and let its floorplan resize trim them. Removing them put the floorplan at exactly
52.0% and had given a better slack in one earlier draw. Both were run on one netlist, with the
port registers in place.

.. list-table::
   :header-rows: 1

   * - Figure
     - Removed
     - Kept
   * - buffers taken out at the floorplan
     - 1,579
     - 605
   * - utilization at the floorplan
     - 51.9%
     - 52.4%
   * - worst setup slack, slow corner (ns)
     - +0.339
     - +0.427
   * - worst hold slack, ideal clocks (ns)
     - -0.632
     - -0.447
   * - overflow (tracks on gcell edges)
     - 308 on 183
     - 3 on 3

The synthesis buffers stay. Because the floorplan resize grows the cells by about half a point,
the floorplan check allows one point around the 52% target. One draw of each was compared. The
next netlist, with the buffers kept, gave 190 tracks of overflow, so the trial route's
overflow moves far from one placement to the next and this comparison is weak.
