Macro channels open at both ends
================================

Record 08 left the global route over its adjusted capacity, with the adjustments lowered to 0.4,
0.2, 0.1 and 0.0. To judge the floorplan apart from the adjustments, the layout of commit
62861b4 was rebuilt in a separate worktree with the one set of adjustments that the new flow
uses (0.5, 0.35, 0.15 and 0.15, placement and route alike). Its global route ended with 7 tracks
over on 7 gcell edges, and with 7 after the repairs of the stage, the tightest at the foot of
the latency-buffer column (router lines in tools/log_excerpts.rst, section
14_floorplan_channels).

The map below is drawn by ``scripts/congestion_map.py`` from the route guides of that run. Its
capacity model is simpler than the router's (whole tracks across each gcell edge, Metal2 to
Metal4 blocked over the macros, gcells cut by a macro edge counted at their free part), so it
reads hotter than the router, but it shows where the demand lies. Two red bands stand out: the
east end of the latency-buffer column, where the buses of all three channels turn south, and the
west side of the derandomizer column, which the lanes' write buses and the scheduler's read buses
share down to the channel mouths. Every channel was open at one end only.

.. image:: 14_congestion_before.png
   :width: 294

Each channel is now written from one end and read from the other. The latency buffers stand off
the west edge behind a routing corridor with no cells, through which the row register reaches
every channel from the receive side, and a 60 um strip east of the column may be filled to 40%.
The east column stands off the east edge, so that the scheduler reads from the east, and a
21.6 um strip along its west edge holds no cells for the lanes' write buses. The column edges
that the buses pass lie on the router's 7.2 um grid, because the corner gcells that a macro edge
cut kept only a few tracks. The trials were judged at the global route of the tree stage, each
once, at the route's adjustments of that trial and at 0.65, 0.5, 0.15 and 0.15.

.. list-table::
   :header-rows: 1

   * - Trial
     - Tracks over, route's adjustments, after the stage's repairs
     - Tracks over, 0.65, 0.5, 0.15 and 0.15
   * - layout of commit 62861b4
     - 1 (0.4, 0.2, 0.1, 0.0), 7 (0.5, 0.35, 0.15, 0.15)
     - 5
   * - latency buffers and east column 60 um off their edges, cells allowed in the west strip
     - 1 (0.4, 0.2, 0.1, 0.0)
     - 851, in the west strip beside the lowest latency buffer
   * - east column 60 um off its edge only
     - 0 (0.4, 0.2, 0.1, 0.0)
     - 2
   * - and the 40% strip east of the latency buffers
     - 2 (0.4, 0.2, 0.1, 0.0)
     - 2
   * - and a 60 um west corridor without cells, and a 40% strip west of the east column
     - 0 (0.4, 0.2, 0.1, 0.0)
     - 205, in the west corridor (132 nets cross it at y = 1,500 um)
   * - west corridor of 90 um, no strip west of the east column
     - 0 (0.4, 0.2, 0.1, 0.0)
     - 4, at the north-west corner of the derandomizer column
   * - and the 40% strip west of the east column again
     - 0 (0.4, 0.2, 0.1, 0.0)
     - 21, across the mouth of the third derandomizer channel
   * - 90 um corridor, one set of adjustments for placement and route
     - 1 (0.5, 0.35, 0.15, 0.15)
     - 0
   * - and each lane's registers held beside its own channel
     - 13,183 (0.5, 0.35, 0.15, 0.15)
     - not run
   * - 90 um corridor, the column edges on the gcell grid
     - 1 (0.5, 0.35, 0.15, 0.15)
     - not run
   * - and the frame buffers below the derandomizers
     - 1 (0.5, 0.35, 0.15, 0.15)
     - not run
   * - column edges on the grid and a 21.6 um corridor along the east column (committed)
     - 0 (0.5, 0.35, 0.15, 0.15)
     - 4, across the east mouth of the third derandomizer channel

Every remaining track over a trial's route was at the north-west corner of the east column,
where the lanes' write buses pass (lane 1 and lane 2 write data and predictor nets in the
report). The trial that held each lane beside its own channel pulled its logic into the channels
and doubled the wire length, so it was dropped.

The adjustments of 0.5, 0.35, 0.15 and 0.15 are now one set for placement and routing, in
``flow/config.mk``. Metal2 holds every cell's pin access and every macro pin, so half of it stays
with the detailed router. Metal3 carries the channel buses and keeps a third. Metal4 and Metal5
keep 0.15, since little else lies on them and Metal5 alone crosses the macros. Against the 0.4,
0.2, 0.1 and 0.0 of the route before, every layer leaves the detailed router more room. On the
adjustments of this set, which runs 0.5, 0.35, 0.15 and 0.15 from the first trial of the stage
to its last repair, the committed layout ends the global route with no gcell edge over capacity,
and the map of that route (``make congestion-map``) has no band left. At the stock adjustments
the same tree ends 4 tracks over at the east mouth of the third derandomizer channel, where its
read bus leaves for the scheduler.

.. image:: 14_congestion_after.png
   :width: 294

Both maps are of the global route of the flow at 0.5, 0.35, 0.15 and 0.15, after the repairs of
the stage. The red strips left along the edges of the lowest latency buffer and of the east
column are gcells that a macro edge cuts, which the map's capacity model counts at their free
part and the router does not find over capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Commit 62861b4
     - Commit 7d112bf
   * - tracks over capacity, global route of the flow at 0.5, 0.35, 0.15 and 0.15, after its repairs
     - 7
     - 0
   * - tracks over capacity, the same at 0.4, 0.2, 0.1 and 0.0 (the flow of commit 62861b4)
     - 1
     - not run
   * - tracks over capacity, tree stage, 0.65, 0.5, 0.15 and 0.15
     - 5
     - 4
   * - gcells over the map's capacity, global route of the flow at 0.5, 0.35, 0.15 and 0.15
     - 106
     - 55
   * - router violations after detailed routing
     - 0
     - 0

Two faults of the new layout were found on the way and fixed in the flow. A domain's run of a
scan chain ended on the first stage of the tx reset synchronizer, whose output then fed the
lockup latch of the next domain, and sign-off's crossing check failed on it. The stitch now ends
no domain run on such a stage. The hold repair on the routed design left a hold buffer driving a
frame-buffer input at 0.65 ns against its limit of 0.60 ns, so the slews are repaired once more
behind the hold repair. The root clock muxes also got a square twice as wide, because the balance
buffers of the repairs on the routed design failed to legalize beside them.

The timing of the committed layout is in the record of its sign-off run (record 15). Not
checked here: the placement at the stock adjustments, which are not the flow's setting.
