Soft blockages in the macro channels
====================================

The trial route of the placed design left 101 tracks of overflow on 98 gcell edges, mostly on
Metal2, every edge with free tracks left. The worst areas were the mouth of the channel under
the lowest latency buffer, near x = 700 to 900 um, and the closed west ends of the
latency-buffer channels::

    (router log lines in tools/log_excerpts.rst, section 03_channel_blockages)

A trial covered the 60 um channel on the pin side of every macro with a soft placement
blockage.

.. list-table::
   :header-rows: 1

   * - Figure
     - Open channels
     - Soft blockages
   * - overflow (tracks on gcell edges)
     - 101 on 98
     - 127 on 119
   * - worst setup slack, slow corner (ns)
     - +0.396
     - +0.547
   * - worst hold slack, ideal clocks (ns)
     - -0.397
     - -0.370

The blockages moved the crowding to the channel's mouth at (820.8, 1382.4) and added overflow,
so the channels stay open. One draw of each was compared, and the difference in slack lies
within what another draw of the placement moves.
