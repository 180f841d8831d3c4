Check of the global placement
=============================

The first run of ``flow/check_global_place.tcl`` failed with 1,907 findings::

    FAIL: 4 unconstrained endpoints
    FAIL: scan_lockup_3_rx/VDD is not on a POWER net
    FAIL: scan_out_2_buffer/VSS is not on a GROUND net
    [ERROR FLW-0910] global placement check: 1907 failures

The 953 cells that the scan stitch adds (897 scan_en buffers, 24 lockup latches, their 24 tie
cells and eight scan_out buffers) are made after the power grid, so the grid's global
connections had never reached their supply pins. The stitch now ends with ``global_connect``.

The four unconstrained endpoints were the D pins of the first synchronizer stages of the four
resets. The reset pins had only a ``set_max_delay`` from the pin, and a path from a port
without an input delay has no clock, so the bound did not constrain it. Each reset pin now has
an input delay of half a period on its own clock.

After both fixes the check passed. A copy of the database with the middle latency buffer turned
R90, checked against a copy of the functional constraints with fcmd_bx_reset misspelt, then
failed as it must::

    FAIL: get_ports fcmd_bxreset matches nothing
    FAIL: u_latency_buffer\/u_lb_sram1\/u_macro is turned R90
    FAIL: u_latency_buffer\/u_lb_sram1\/u_macro lies outside the core
    FAIL: the VDD grid falls apart
    [ERROR FLW-0910] global placement check: 6 failures

That trial found a fault of the check itself. A query of two names of which one matched passed,
because only empty results were counted. Each name of a query is now tried on its own.

Exceptions that match no path are not checked here. The sign-off command's early run judges
them (all three passed on the placed design).
