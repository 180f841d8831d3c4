Kiruna-DRS interface
====================

This is the behaviour of Kiruna-DRS as seen at its ports and registers. The design and its sizes are given in the specification (doc/plan.rst). It holds for kiruna_drs and for the long-latency derivative kiruna_drs_long, which has the same ports and differs only in the row count of its latency buffer (ROWS, 512 and 1,024 rows) and in the LATENCY field that follows from it. Every figure here is exact unless it is marked as a bound.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Edge
     - Function
   * - clk_core
     - input
     - 1
     -
     - south
     - core clock, 120.24 MHz
   * - rst_core_n
     - input
     - 1
     - clk_core
     - south
     - core reset, active low
   * - fcmd_accept
     - input
     - 1
     - clk_core
     - south
     - Level-1 accept, one per core cycle at most
   * - fcmd_bx_reset
     - input
     - 1
     - clk_core
     - south
     - BX counter reset, one cycle, once per orbit
   * - throttle
     - output
     - 1
     - clk_core
     - east
     - stop sending accepts, returned through the uplink
   * - clk_rx
     - input
     - 1
     -
     - west
     - receive word clock, 80.16 MHz, asynchronous
   * - rst_rx_n
     - input
     - 1
     - clk_rx
     - west
     - receive reset, active low
   * - rx_data
     - input
     - 96
     - clk_rx
     - west
     - channel c in bits 8c+7:8c
   * - rx_valid
     - input
     - 12
     - clk_rx
     - west
     - channel c in bit c
   * - clk_tx
     - input
     - 1
     -
     - east
     - serializer word clock, 40.08 MHz, clk_core / 3
   * - rst_tx_n
     - input
     - 1
     - clk_tx
     - east
     - uplink reset, active low
   * - up_data
     - output
     - 16
     - clk_tx
     - east
     - link l in bits 8l+7:8l
   * - clk_cfg
     - input
     - 1
     -
     - south
     - AXI4-Lite clock, 60.12 MHz, clk_core / 2
   * - rst_cfg_n
     - input
     - 1
     - clk_cfg
     - south
     - AXI4-Lite reset, active low
   * - s_axi_awaddr, s_axi_awvalid, s_axi_awready
     - in, in, out
     - 12, 1, 1
     - clk_cfg
     - south
     - write address
   * - s_axi_wdata, s_axi_wstrb, s_axi_wvalid, s_axi_wready
     - in, in, in, out
     - 32, 4, 1, 1
     - clk_cfg
     - south
     - write data
   * - s_axi_bresp, s_axi_bvalid, s_axi_bready
     - out, out, in
     - 2, 1, 1
     - clk_cfg
     - south
     - write response
   * - s_axi_araddr, s_axi_arvalid, s_axi_arready
     - in, in, out
     - 12, 1, 1
     - clk_cfg
     - south
     - read address
   * - s_axi_rdata, s_axi_rresp, s_axi_rvalid, s_axi_rready
     - out, out, out, in
     - 32, 2, 1, 1
     - clk_cfg
     - south
     - read data
   * - scan_clk
     - input
     - 1
     -
     - south
     - scan shift clock, 25 MHz
   * - test_mode
     - input
     - 1
     -
     - south
     - selects scan_clk on every tree and bypasses the reset synchronizers
   * - scan_en
     - input
     - 1
     - scan_clk
     - south
     - scan shift enable, also the clock gates' test enable
   * - scan_in, scan_out
     - in, out
     - 8, 8
     - scan_clk
     - south
     - scan chains, scan_out tied low in the RTL

Every input is registered at the pin and every output comes from a register. In functional mode test_mode and scan_en must be 0. With test_mode = 1 every domain runs on scan_clk and each reset pin drives its domain reset directly, so with scan_en = 0 the block works as in functional mode on one clock (the AXI4-Lite crossing then runs at 1:1).

Fast commands
-------------

fcmd_accept and fcmd_bx_reset are sampled at each rising edge of clk_core. The cycle that follows the sampling edge is the cycle of the command. Let E0 be the edge that samples the first fcmd_bx_reset after the core reset. BX k then holds the three cycles that follow edges E0 + 1 + 3k, E0 + 2 + 3k and E0 + 3 + 3k (slots 0, 1 and 2), and its BX number is k mod 3564 until a later fcmd_bx_reset. A later fcmd_bx_reset sampled at edge E makes the BX that starts at the next slot 0 BX number 0. If E is not a slot-2 edge (E = E0 + 3 + 3k) the pulse is counted in BX_RESET_SLIPS, and the BX number is still loaded, from the next slot 0 on.

An accept in BX k (by the timeline above, whatever the BX number) with latency L and window W makes an event whose first row is the row written in BX k - L and whose BX number is the BX number of BX k minus L, modulo 3564. An accept is lost, counted in ACCEPTS_LOST, and still takes a trigger number, when the queue holds 28 entries at the start of its cycle (a pop in the same cycle does not help), or when the timer is not yet aligned. The first accept sampled after the core reset takes trigger number 0, and every later one, lost or not, takes the next number modulo 2^24 (bench run ``+test=registers`` for the first, ``+test=core_reset`` after 65,600 lost accepts). A change of LATENCY or WINDOW applies to accepts from the cycle after the register write.

The throttle changes exactly four core cycles after the clk_core edge that launches the fcmd_accept which caused it. It is high from the third clk_core edge after rst_core_n falls (the reset is asserted through its synchronizer) until the receive path first starts after the reset, and while the reserve is being computed.

Receive channels
----------------

rx_data and rx_valid are sampled at each rising edge of clk_rx. After the release of rst_rx_n every rx_valid must stay low until the cycle of the first word of a BX. The first cycle with any rx_valid high is word 0, the next is word 1, and words alternate from then on. A byte whose rx_valid is low is taken as 0x00. The row written in BX k holds, for each channel, the two words of one crossing, and every channel holds the same crossing.

After each start of the receive path, the delay D in BX from the clk_rx edge that samples a crossing's word 0 to the BX whose row holds it is constant until the next restart. D is a function of the pair START_FILL and RX_PHASE in RX_STATUS, so software sets LATENCY = (trigger latency in BX) - D. D = START_FILL + 2 BX, plus one when RX_PHASE is 1:

.. list-table::
   :header-rows: 1

   * - START_FILL
     - D at RX_PHASE 0
     - D at RX_PHASE 1
     - D at RX_PHASE 2
   * - 2
     - 4
     - 5
     - 4
   * - 3
     - 5
     - 6
     - 5

A row written in BX k holds the crossing whose word 0 was sampled during BX k - D. Word 0 is used because the edge that samples word 1 falls 1.5 core cycles later and can straddle a BX boundary that the core cannot resolve.

The receive side writes whole word pairs only, from the first word 0 that follows both the framing and the core's request to run. After a reset of clk_rx, the first crossing that a channel sends is framed but never written. The core raises its request only once it sees the words framed, and writing starts at the first word 0 after the request has crossed into clk_rx. The first row written after the next start therefore holds the third crossing sent after the reset or a later one, the third or the fourth when the timer stays aligned, according to the time of the request against the words (bench of counts, ``+test=restart``). After clk_rx pauses, the first row written after the restart holds a crossing sent after the pause, at the delay D of the new start. Neither boundary can be seen at the ports, so the bench finds it from the rows' contents (bench run ``+test=rx_reset``).

A pause is a time of one BX or more in which clk_rx has no rising edge. clk_rx must keep its grid across a pause, so that word 0 still falls on every second edge, and there is no least length of a pause nor a least time between two pauses. A pause that falls while the core asks the receive side to run stops the receive path, whether the path runs or still waits for its start. It counts one restart in RX_RESTARTS when the receive side had acknowledged the request and the path has started once since the core reset. After a pause the receive side drops its acknowledgement at the third rising edge of clk_rx and acknowledges the next request between the seventh and the tenth. A second pause therefore counts a restart of its own when clk_rx has had nine or more rising edges since the first, and adds no count after three or fewer. Every pause leaves the rows written before it flagged, as above (bench run ``+test=rx_reset``, a second pause in each of the first twelve clk_rx cycles after a return).

The count of rows written, which the flag rule of the specification (section Accept queue and readout) compares with each event's age, is cleared when the receive path stops and counts only the rows written since the next start. From a stop to the next start it is 0, so every event popped then is flagged, and so is every later event whose first row lies before the start (bench run ``+test=rx_reset``, three pauses of clk_rx and three resets of clk_rx, one in each accept slot).

Uplinks
-------

Each link sends one byte per clk_tx cycle. Between frames, and during and after any reset until a whole frame is waiting, it sends 0xBC. A frame has the start byte 0xFB, a descriptor byte, the event words least significant byte first, and the CRC-16 most significant byte first.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0
     - 0xFB
   * - 1
     - lane in bits 7:6, 0 in bits 5:4, event length n in words in bits 3:0
   * - 2 to 4n + 1
     - event words H0, H1, payload, least significant byte first
   * - 4n + 2, 4n + 3
     - CRC-16, polynomial 0x1021, initial value 0xFFFF, over bytes 1 to 4n + 1, most significant byte first

A frame's bytes follow each other in consecutive clk_tx cycles. If clk_tx stops, the frame buffers and then the derandomizers fill and the throttle rises. An accept that comes while the throttle is high can then find no room for its event, so it waits in the queue, and every queued event whose age passes ROWS - W - 2 BX while it waits is sent with the error flag once the uplinks run again. While the trigger obeys the throttle no event waits for room. The lane event format (H0, H1 and the byte map) is given in the specification, section Suppress and pack.

The scheduler serves the lanes round robin, one lane event at a time. Each event goes to the link whose frame buffer has more free entries, as seen through the read pointer that crosses from clk_tx, and to link 0 when both have the same. An event of the lane that it served last, with no event of another lane served between them, is not written until the start byte of that lane's previous frame has left. After the core reset lane 3 counts as the lane served last, with no frame waiting. The frames of each lane start in the order of their accepts: the start byte 0xFB of a lane's frame leaves at a later clk_tx edge than the start byte of that lane's previous frame, on either link, so two start bytes of one lane never leave in the same clk_tx cycle. A short frame can still end before a longer frame of the same lane that started earlier on the other link, so a receiver orders each lane's events by the trigger number in H0. Frames of different lanes are in no fixed order relative to each other, except that the scheduler serves the lanes round robin. Under a standing backlog every lane has an event waiting, so no lane is served twice in a row and the free space alone shares the two links.

First frame after an accept
---------------------------

The time from an accept to its frames depends on the rows that are read, the bytes that are kept and the frames queued ahead, and is not fixed in general. One case is exact, and it fixes the path from the end of a lane event through the scheduler to up_data. The design is idle when the accept queue is empty, no lane holds an event, the scheduler waits for an event, both frame buffers are empty and both links send 0xBC. An accept that finds the design idle and whose event is flagged reads no rows, and its four lane events end together. The start byte 0xFB of the first of their frames is then sent on link 0 from the first rising edge of clk_tx that comes at least 27 clk_core cycles after the clk_core edge that samples fcmd_accept. Because clk_tx is clk_core / 3, this is 27, 28 or 29 cycles, according to the phase of that edge against clk_tx, and it does not depend on the slot of the accept or on W. The first frame carries the lane that follows the last lane served, which is lane 0 after the core reset, so it goes to link 0 on the tie of the two empty frame buffers without waiting, and the other three follow on either link in round-robin order.

Registers
---------

The registers sit at byte addresses on the 12-bit AXI4-Lite address and are 32 bits wide. An address that is not a multiple of 4 is unmapped. A write needs s_axi_wstrb = 0xF. A write with another strobe, a write to a read-only or unmapped address, or a value outside a register's range or a bit set outside the listed fields is answered with SLVERR and changes nothing. A read of an unmapped address is answered with SLVERR and data 0. Fields not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
     - Reset
     - Function
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0x4B445253
     - identification
   * - 0x004
     - LATENCY
     - RW
     - 8:0 (kiruna_drs), 9:0 (kiruna_drs_long)
     - 100
     - trigger latency L in BX, 5 to 394 (kiruna_drs) or 5 to 906 (kiruna_drs_long)
   * - 0x008
     - WINDOW
     - RW
     - 1:0
     - 3
     - W - 1 for a window of W rows
   * - 0x00C
     - THROTTLE_RTT
     - RW
     - 7:0
     - 255
     - throttle round trip T_RTT in BX, 0 to 255 (R = 0 for 0)
   * - 0x010 + 4i
     - RULEi (i = 0 to 3)
     - RW
     - 31, 23:16, 11:0
     - see below
     - enable, N_i (1 to 255 accepts), T_i (1 to 4095 BX), both ranges also while the rule is disabled
   * - 0x020
     - RX_STATUS
     - RO
     - 0, 1, 3:2, 5:4, 6, 7, 15:8
     - 0x0040
     - ALIGNED, RUNNING, START_FILL (fill at the last start, held until the next start), RX_PHASE (slot of the latest step of the synchronized write pointer), THROTTLE, RESERVE_READY, RESERVE (R)
   * - 0x024
     - QUEUE_LEVEL
     - RO
     - 5:0
     - 0
     - entries in the accept queue
   * - 0x040
     - ACCEPTS
     - RO
     - 31:0
     - 0
     - accepts sampled since the core reset
   * - 0x044
     - ACCEPTS_LOST
     - RO
     - 31:0
     - 0
     - accepts lost (queue full or timer not aligned)
   * - 0x048
     - EVENTS_FLAGGED
     - RO
     - 31:0
     - 0
     - events sent with the error flag
   * - 0x04C
     - RX_RESTARTS
     - RO
     - 31:0
     - 0
     - stops of the receive path after its first start, an acknowledged request dropped at a pause before the start included
   * - 0x050
     - BX_RESET_SLIPS
     - RO
     - 31:0
     - 0
     - fcmd_bx_reset pulses that did not fall on slot 2
   * - 0x054
     - FRAMES_LINK0
     - RO
     - 31:0
     - 0
     - frames written for link 0
   * - 0x058
     - FRAMES_LINK1
     - RO
     - 31:0
     - 0
     - frames written for link 1
   * - 0x05C
     - TX_RESETS
     - RO
     - 31:0
     - 0
     - resets of clk_tx seen by the core, each of which empties both frame buffers
   * - 0x060
     - THROTTLE_CYCLES
     - RO
     - 31:0
     - 0
     - core cycles with the throttle high

The rules reset to RULE0 = 1 accept in 3 BX, RULE1 = 2 in 25, RULE2 = 3 in 100 and RULE3 = 4 in 240, all enabled (0x80010003, 0x80020019, 0x80030064 and 0x800400F0). With T_RTT = 255 this gives R = 8. Counters wrap at 2^32 and are cleared only by the core reset. RX_STATUS reads 0x0040 in and right after the core reset, with THROTTLE set, because the throttle stays high until the receive path first starts. RESERVE_READY and RESERVE (8 for the reset rules) follow once the reserve is computed (bench run ``+test=registers``).

TX_RESETS counts a reset of clk_tx when the core, out of its own reset, sees link 0's uplink stop running. A reset of clk_tx whose pin falls before the second clk_tx edge after the previous reset's pin rose is counted with that reset. A reset of clk_tx that is asserted while rst_core_n holds the core in reset is not counted, whether it ends before or after the core leaves its reset (bench run ``+test=registers``, clk_tx released six cycles before the core and less than one cycle before it).

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - AR, and AW with W, first seen at the same clk_cfg edge while no access is in progress
     - the write is taken first. A request seen alone at an earlier edge is taken first. One access is in progress at a time
   * - register write and an accept in the same core cycle
     - the accept uses the old value
   * - counter read and an increment of that counter in the same core cycle
     - the read returns the value before the increment
   * - write to a rule or THROTTLE_RTT while R is being computed
     - the computation starts again, and the throttle stays high until it ends
   * - accept and pop with 28 entries in the queue
     - the accept is lost
   * - fcmd_accept and fcmd_bx_reset in the same cycle
     - the accept belongs to the BX of the timeline before the reset takes effect

Resets
------

Each domain has its own active-low reset. In functional mode a reset is both asserted and released through a two-stage synchronizer on its own clock, so every register of the domain changes at one clock edge, at most three cycles after the pin changes, and the synchronous neighbours see a clean change. Assertion therefore needs the domain's clock to run. In test mode the pin drives the domain's reset directly.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
     - Minimum length
   * - rst_core_n
     - configuration to reset values, counters to 0, queue, lanes, derandomizers and frame buffers empty, timer not aligned, throttle high. The receive path stops, and starts once the receive side has dropped its acknowledgement, which needs clk_rx to run, and the next fcmd_bx_reset has aligned the timer. Both uplinks drop the frame being sent and send 0xBC, from the first clk_tx edge after the reset if clk_tx is stopped during it. The AXI slave takes no request, and one already taken is answered with SLVERR, unless the AXI slave had the core's answer before the reset acted
     - 8 clk_tx cycles (199.6 ns)
   * - rst_rx_n
     - framing and receive pointers cleared. The core stops the receive path, counts a restart and starts again once words are framed. Events whose rows were written before the restart carry the error flag
     - 8 clk_rx cycles (99.8 ns)
   * - rst_tx_n
     - both uplinks send 0xBC. Both frame buffers are emptied, a frame being written is dropped, and the reset is counted in TX_RESETS. Lane events already taken by the scheduler are lost. Other logic runs on
     - 8 clk_tx cycles (199.6 ns)
   * - rst_cfg_n
     - AXI4-Lite handshakes only. No register changes, and a request in progress in the core completes without a response
     - 8 clk_cfg cycles (133.1 ns)

No port accepts a transfer while the logic behind it is in reset: fcmd_accept is ignored and not counted, rx_data is not written, s_axi_awready, s_axi_wready and s_axi_arready are low while either rst_cfg_n or rst_core_n is asserted, and the uplinks send idle. A domain leaves reset at the second edge of its clock after its reset pin rises, so a transfer sampled from the third edge on is served normally. The AXI handshakes wait on s_axi_awready, s_axi_wready and s_axi_arready.
