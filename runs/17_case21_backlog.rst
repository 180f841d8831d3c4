Backlog of design review case 21 on both releases
=================================================

Case 21 says that release 1.0 keeps a lane on the link of its previous event while that event
waits, so that a standing backlog can hold two heavy lanes on one link. The release 1.1 bench
plays the case at the end of ``+test=link_order`` (and alone as ``+test=backlog``): a burst of 28
accepts at W = 4 in which lanes 0 and 1 keep 16 bytes and lanes 2 and 3 none, then a steady stream
in which lanes 0 and 2 are the heavy ones, at 80 frame bytes per accept. The trigger asks for an
accept in every BX that its rules allow and obeys the throttle three core cycles after it changes.
The rules are RULE0 = one accept in any 3 BX with the other three disabled, and THROTTLE_RTT is
4 BX (a reserve of 2), so the rules allow 13.4 MHz and the links, not the rules, set the rate.
The figures are taken over 2,000 accepts that start 100 accepts after the burst.

``make backlog-1.0`` builds the same bench against release 1.0's RTL and runs the case with
``+backlog_report``, which prints the figures and leaves the release 1.1 targets and link rule
unjudged. ``make backlog-1.1`` runs it on release 1.1's RTL::

    release 1.0
    backlog: window of 2000 accepts from trigger 128, 2794.176 us, 80.00 frame bytes per accept, bound 1.0021 MHz
    backlog: frame bytes 112000 on link 0 and 48000 on link 1, 112000 bytes sent on each link in the window
    backlog: idle bytes 24 on link 0 (24 while link 1 held a waiting frame), 64012 on link 1 (63724 while link 0 did)
    FIGURE backlog_accept_rate_mhz 0.716

    release 1.1
    backlog: window of 2000 accepts from trigger 128, 1995.840 us, 80.00 frame bytes per accept, bound 1.0021 MHz
    backlog: frame bytes 80000 on link 0 and 80000 on link 1, 80000 bytes sent on each link in the window
    backlog: idle bytes 22 on link 0 (22 while link 1 held a waiting frame), 14 on link 1 (14 while link 0 did)
    FIGURE backlog_accept_rate_mhz 1.002

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Target of release 1.1
   * - accepts per microsecond of core time (MHz)
     - 0.716
     - 1.002
     - at least 0.992 (99% of 1.0021)
   * - smaller link's share of frame bytes
     - 30.0%
     - 50.0%
     - at least 48%
   * - idle bytes of link 0 while link 1 holds a waiting frame
     - 0.02%
     - 0.03%
     - under 1%
   * - idle bytes of link 1 while link 0 holds a waiting frame
     - 56.90%
     - 0.02%
     - under 1%

Release 1.0 reproduces the case's 0.716 MHz: link 0 carries the 56 bytes per accept of the two
heavy lanes, and link 1 sends idle fill for 57% of its bytes while link 0 holds frames. With the
rule of release 1.1 the round robin serves every lane in turn under the backlog, so no event is
held and the credit alone shares the links. The links then carry 80.16 bytes per microsecond
between them, and the rate is the bound.

The bench counts an idle byte on one link as one that waits when the other link's next frame
starts within four clk_tx edges, or when the other link is sending frame bytes with no idle byte
before its next start. The bench cannot see a frame buffer, so this is an upper bound on the true
figure. The same run inside ``+test=link_order`` of sign-off's bench, which starts from the state
that the tests before it leave, gave 0.02% and 0.01% for the two idle figures and the same rate
and share. Run on release 1.0's final netlist (from a random start), the case took 118 s of wall
time and gave the same figures as on its RTL.

The link choice on running links is checked in this run alone. The bench rebuilds the order in
which the scheduler served the lanes as a strict round robin that must match each link's own
frame order, counts each link's entries written from the frame sizes and its entries read from
up_data, and bounds each decision in time from the frame starts. Every event must go by credit,
and an event that follows its own lane's frame may only use the credits after that frame started.
All 8,516 decisions of release 1.1 had exactly one possible link, and none broke the rule. On
release 1.0 4,201 broke it, which is the old rule at work, printed and not judged there. Under a
backlog no lane is served twice in a row, so the wait of release 1.1 is never used in this run.
A probe in ``+test=link_order`` tests it instead: lane 3 is served alone twice after its frame went
to link 0 on a tie, and its second frame must start at least five clk_tx edges after the first and
go by credit, which is link 1. These figures are the same with the first rule of release 1.1 and
with the corrected one (run record 18), because neither binds under a backlog.
