Kiruna-DRS specification
========================

Kiruna-DRS is the Level-1 accept derandomizer and readout scheduler of the outer-tracker concentrator. It receives twelve front-end channels, keeps every bunch crossing (BX) for 12.8 us, reads the crossings that the trigger accepts, drops empty cluster bytes and sends whole events on two 320 Mb/s uplinks. It is one flat level, ``kiruna_drs``, in IHP SG13G2, with nine SRAM macros and about 26,000 standard cells. The ports, registers and reset behaviour are given in the interface description (doc/interface.rst), which is written to verify from.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency (MHz)
     - Period (ns)
     - Relation
     - Registers
   * - clk_core
     - 120.24
     - 8.316
     - chip PLL
     - everything not listed below
   * - clk_rx
     - 80.16
     - 12.475
     - asynchronous
     - receive input registers, receive FIFO storage and write pointer
   * - clk_tx
     - 40.08
     - 24.948
     - clk_core / 3, edge-aligned
     - frame buffer read ports, uplink output registers
   * - clk_cfg
     - 60.12
     - 16.632
     - clk_core / 2, edge-aligned
     - AXI4-Lite handshakes
   * - scan_clk
     - 25
     - 40.0
     - test pad
     - every scan flip-flop in shift mode

The periods are rounded down so that the 1:2:3 ratio stays exact. Setup uncertainty is 3% of each period (0.250, 0.375, 0.749, 0.499 and 1.2 ns) and hold uncertainty is 0.050 ns. Derates are 5% early and late on cells and nets.

clk_core, clk_cfg and clk_tx are timed together. Their crossings are single-cycle paths with no synchronizer and no multicycle exception, so the three trees are balanced against each other. The chip must deliver the three clocks to the block's ports with at most 0.100 ns of skew between any two of them. The constraints add this figure to the setup and hold uncertainty of every path between two of these clocks. clk_rx enters the core only through the receive FIFO pointers, the receive handshake and the reset synchronizers.

Two modes are timed. In ``func`` test_mode and scan_en are 0. In ``shift`` both are 1, and scan_clk reaches every register through a clock multiplexer (drs_clock_mux) at the root of each of the four domain trees.

Data flow
---------

A BX lasts three core cycles, numbered slot 0, 1 and 2. Slot 0 writes one 192-bit row into the latency buffer. Slots 1 and 2 read rows for the readout. The readout hands one row every three cycles to four lanes, which pack their parts of the row into four derandomizers. The link scheduler takes whole lane events from the derandomizers and writes them as frames into the two frame buffers, which the uplinks send on clk_tx.

BX timer
~~~~~~~~

After the core reset the timer is not aligned. The first fcmd_bx_reset after the core reset aligns it: the cycle after the one in which the registered fcmd_bx_reset is high is slot 0 of BX 0, and from then on the slot counter (0 to 2), the BX counter (0 to 3563) and the row counter (0 to ROWS - 1, with ROWS the row count of the latency buffer) run freely. The row counter advances at every slot 0 and is never loaded again. Later fcmd_bx_reset pulses load only the BX counter, with 0 for the next BX, because an orbit of 3564 BX is not a multiple of the row count. A later pulse that does not fall on slot 2 is counted in BX_RESET_SLIPS and still loads the counter.

Receive path
~~~~~~~~~~~~

Each channel delivers two 8-bit words per BX on clk_rx with rx_valid. The receive side frames all twelve channels together. After rst_rx_n is released, the first clk_rx cycle in which any rx_valid is high carries the first word of a BX, and from then on the words alternate, whatever rx_valid does. A front-end chip must therefore keep rx_valid low after the receive reset until it sends the first word of a BX. A byte whose rx_valid is low is taken as 0x00, so a dead channel delivers empty bytes and never stops the others.

The receive FIFO (drs_rx_fifo, one per channel) holds four entries of 16 bits, each the two words of one BX with the first word in bits 7:0. All twelve are written in the same clk_rx cycle from one write pointer and read in the same core cycle from one read pointer. The write pointer crosses into clk_core in Gray code through a two-stage synchronizer. The data are read from the clk_rx registers only at entries that the synchronized pointer shows as written.

The core side asks the receive side to run with a level that crosses through a two-stage synchronizer, and the receive side acknowledges with a level that crosses back the same way. While the request is low, the receive side clears its pointers and writes nothing. Once the request is high and the words are framed, it starts writing at the next first word and raises the acknowledgement. The core raises the request once it sees the acknowledgement low, the timer aligned and clk_rx running. It starts reading at the first slot 0 at which the acknowledgement is high and the synchronized fill is at least two entries. From then on it reads one entry in every slot 2, which is written into the row at the next slot 0. The fill seen at the start and the slot in which the synchronized write pointer advances are published in RX_STATUS, because an rx edge that coincides with a core edge can move the start by one BX. Software derives the receive delay from the pair.

A fill of zero or of four at a slot 2, a synchronized write pointer that has not stepped in four core cycles in a row, a pause of clk_rx, a fall of the acknowledgement, or a core reset stops the receive path. The core then drops the request, waits for the acknowledgement to fall, counts the restart in RX_RESTARTS, and starts again as above. A pause of clk_rx also drops a request that still waits for its start, which is counted in RX_RESTARTS as well when the receive side had acknowledged it and the path has started once after the core reset. An unacknowledged request is not counted, because the core also raises and drops one while rst_rx_n holds the receive side in reset. After a core reset the core waits in the same way, with the acknowledgement's synchronizer reset high, because the receive side may still hold its acknowledgement and pointers from before the reset while clk_rx is stopped. Rows written before a restart are not used.

The core sees a pause from the receive side's word phase, which changes at every clk_rx edge once the words are framed and crosses into clk_core through a two-stage synchronizer. While clk_rx runs, the synchronized phase changes every one or two core cycles, and a pause of one BX or more holds it for four cycles or more, so three core cycles without a change count as a pause. The phase stands still before the words are framed and while rst_rx_n is low, so a reset of clk_rx is seen as a pause within five core cycles, and the request is not raised again until the words are framed. A pause must stop the path whether or not it has started, because the receive side keeps its input register and the first word of a pair across the pause. Once the request has reached the receive side, a pair written at the first edges after a pause could otherwise hold words sampled before it, from two crossings or from one crossing at the wrong delay. The request falls as the pause is seen, and the receive side clears its pointers at the third clk_rx edge after that at the latest. The pairs that it writes in between are never read, because the core starts only on a request raised after the acknowledgement has fallen. A pause while the request is already low needs no action and adds no count.

Latency buffer
~~~~~~~~~~~~~~

Three single-port SRAMs of ROWS x 64 bits (drs_lb_sram) form one 192-bit row per BX. The row count ROWS is a parameter of the top: 512 in kiruna_drs (RM_IHPSG13_1P_512x64_c2_bm_bist) and 1,024 in the long-latency derivative kiruna_drs_long (RM_IHPSG13_1P_1024x64_c2_bm_bist), which is otherwise the same block. The row counter, the read address and the row field of a queue entry are log2(ROWS) bits wide, 9 and 10 bits. Channel c occupies row bits 16c+15:16c. In slot 0 the row of the current BX is written at the row counter's address. Rows are written only while the receive path runs. A saturating count of rows written since the last start tells which rows hold data. The read data arrive late in the cycle (6.45 ns after the clock at the slow corner), so they are captured in registers at the macro pins with no logic in front.

Accept queue and readout
~~~~~~~~~~~~~~~~~~~~~~~~

fcmd_accept is registered at the pin. An accept in BX k, with the latency L and window W in force, becomes a queue entry with start row (k - L) mod ROWS, BX number (BX counter - L) mod 3564, the 24-bit trigger number and W. The trigger number counts every accept since the core reset, so an accept lost because the queue is full leaves a gap, and it is counted in ACCEPTS_LOST. Accepts before the timer is aligned are lost in the same way. The queue is a flip-flop FIFO of ACCEPT_DEPTH = 28 entries with one clock gate per entry.

The readout pops an entry when it has issued every read of the previous event and every lane can take the entry's charge C(W) on top of the events already popped and not yet released, which the predictor counts (section Occupancy predictor and throttle). The two-row buffer is kept by credits, counting rows buffered and reads in flight, so that back-to-back events of four rows keep the lanes busy. It reads the W rows, two per BX, into a two-row buffer, and hands one row every three cycles to all four lanes together. An event is flagged as an error, and its rows are not read, when at the pop the row age d = (row counter - start row) mod ROWS is greater than the count of rows written since the start (or equal to it in slot 1 or 2, when the count already includes the current BX), or greater than ROWS - W - 2. Because d wraps after ROWS BX, every queue entry also carries an expiry bit that is set once its age passes ROWS - W - 2 while it waits, and an expired entry is flagged as well. An entry can wait that long only when accepts came while the throttle was high, so that a lane cannot take the head's charge, and the uplinks do not free the words in time. The flag is counted in EVENTS_FLAGGED.

Suppress and pack
~~~~~~~~~~~~~~~~~

Lane j takes channels 3j to 3j+2 (row bits 48j+47:48j), one channel of two bytes per cycle, so a row takes three cycles. Bytes of value 0x00 are dropped. The kept bytes are packed in order into 32-bit payload words, the first byte in bits 7:0, and the last word is padded with 0x00. A lane event is two header words followed by the payload:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - H0
     - 31:8
     - trigger number
   * - H0
     - 7:0
     - BX number bits 11:4
   * - H1
     - 31:28
     - BX number bits 3:0
   * - H1
     - 27
     - error flag
   * - H1
     - 26:25
     - W - 1
   * - H1
     - 24
     - 0
   * - H1
     - 23:0
     - byte map, bit 6r + b for byte b (0 to 5) of row r

Byte b of a row is word b mod 2 of channel 3j + b / 2. An event with the error flag has an empty map and no payload. The header is written last, into the two words reserved at the start of the event, because the map is known only at the end. The lane then reports the packed size in words. The packed size of a window of W rows is at most C(W) = 2 + ceil(6W / 4), which is 4, 5, 7 and 8 words for W = 1 to 4.

Derandomizers
~~~~~~~~~~~~~

Each lane writes its own two-port 256 x 32 SRAM (drs_dr_sram) on port A. The link scheduler reads port B. Both ports are on clk_core. A completed-event pointer moves past an event once its header is written, and only completed events are read.

Occupancy predictor and throttle
--------------------------------

The predictor keeps one occupancy in words for each lane and the level of the accept queue. Every accept that enters the queue charges every lane C(W) for its own W. When a lane reports the packed size of an event, C(W) minus that size is returned. When the scheduler has read a lane event out of its derandomizer, the packed size is released. Beside the occupancy, the predictor counts for each lane the words of the events that the readout has popped, charged with C(W) at the pop and then returned and released like the occupancy. The readout pops the head when C(W) of the head fits on top of that count within 256 words for every lane. Charge, return and release of all four lanes and the queue's push and pop are applied in one cycle, so the update completes in one cycle.

The reserve R is the largest number of accepts that the trigger rules allow within the throttle round trip of T_RTT BX (register THROTTLE_RTT). For rule i, "at most N_i accepts in any T_i consecutive BX", at most N_i x ceil(T_RTT / T_i) accepts fit into T_RTT consecutive BX, so R is the least of these over the enabled rules, and 255 when none is enabled. R is held at 255 when the least product exceeds it. R is recomputed after every write to a rule or to THROTTLE_RTT, and the throttle is held high until it is ready. Each reserved accept counts as a full event of C(4) = 8 words, whatever the window, because a change of W can come within the round trip.

The throttle is raised when, for any lane, the occupancy plus 8R exceeds 256 words, or when the queue level plus R exceeds 28. The path from fcmd_accept to throttle is four registers: the input register, the occupancy register, the comparison register and the throttle output register. The throttle changes four core cycles after the clk_core edge that launches fcmd_accept. Neither the loop nor this latency can be pipelined further, because the trigger system's rules fix both. The throttle is high while the core reset is asserted and until the receive path first starts.

Link scheduler and uplinks
--------------------------

The scheduler serves the four lanes in round-robin order, one whole completed lane event at a time. Each link has a byte credit, the free space of its frame buffer as seen through the read pointer that crosses from clk_tx. An event goes to the link with the larger credit (link 0 on a tie) and waits until that credit covers the whole frame. The link is chosen again in every cycle while an event waits, and is fixed when its frame starts. An event of the lane that the scheduler served last, with no event of another lane served between them, also waits until the frame last written has started to leave, that is until the read pointer of its link has passed the frame's first entry. After the core reset, lane 3 counts as the lane served last, with no frame waiting.

The rule keeps the frames of a lane starting in trigger order. The start byte of each frame leaves at a later clk_tx edge than the start byte of the previous frame of its lane, on either link, so two start bytes of one lane never leave in the same clk_tx cycle. Every frame is written by credit, so when a frame goes to one link, the other holds at least as many entries ahead. Each later frame written to the other link adds at least six entries there, and a later frame written to the same link shows that the other link held at least the first frame's remaining entries and its own. A later frame of the lane that follows another lane's frame therefore has at least six entries (twelve clk_tx cycles) more ahead of it than the first frame, which covers the sampled pointers and the opposite parities of the two uplinks. Only a frame that directly follows its own lane's frame could tie with it, and that one waits. The order is proved on the RTL. Under a standing backlog the round robin never serves a lane twice in a row, so the wait never binds there and the credit alone shares the links. A short frame on one link can still end before a longer one of the same lane on the other, so a receiver orders the events by the trigger number in H0.

A frame is the start byte 0xFB, a descriptor byte (lane in bits 7:6, event length in words in bits 3:0, the rest 0), the event words with their least significant byte first, and the CRC-16 (polynomial 0x1021, initial value 0xFFFF, no reflection, sent most significant byte first) over the descriptor and the event bytes. A frame is 4 + 4n bytes for an event of n words, at most 36. The scheduler writes two bytes per cycle into the link's two-port 256 x 16 frame buffer (drs_fb_sram), the first byte in bits 7:0, and publishes the write pointer only after the whole frame is written.

Each uplink (drs_uplink_tx) reads its frame buffer on clk_tx and sends one byte per clk_tx cycle on up_data, bits 7:0 of an entry first. When no whole frame is waiting it sends the idle byte 0xBC. The write pointer reaches clk_tx, and the read pointer clk_core, over the synchronous 1:3 crossing. The scheduler holds an uplink enable low from the core reset until both uplinks show that they have sampled it low, which they do at the clk_tx edge that clears their read pointer and output. It writes frames only once both show it high again. clk_tx can be stopped through a whole core reset, and the uplinks then clear at the first clk_tx edge after it runs again, since they also read the enable itself at that edge.

Configuration
-------------

The AXI4-Lite slave (drs_axi_slave) runs on clk_cfg and holds only the handshakes. The configuration registers (drs_config_regs) and the counters (drs_counters) live in clk_core with the core reset, and are reached over the synchronous 2:1 crossing by a toggle request and a toggle acknowledgement, so a reset of clk_cfg alone never changes them. No AXI output depends combinationally on an AXI input.

Sizes and margins
-----------------

Accept-queue depth. A derandomizer holds 256 words. A burst of ACCEPT_DEPTH full events at W = 4 with a reserve of R accepts needs 8 (ACCEPT_DEPTH + R) words, so burst tolerance equals the depth while ACCEPT_DEPTH + R <= 32. With R = 4 the depth is 28, inside the accepted range of 16 to 48.

Latency cap. A queued event must be read before its rows are overwritten. The occupancy holds the charges of every queued entry as well as those of the events already popped, and while the trigger obeys its rules and the throttle it stays within 256 words, so every lane can take the head's charge as soon as the head is reached. The oldest entry therefore waits for at most ACCEPT_DEPTH events of 4 BX each in the readout, and its own read takes W + 2 BX, so L + 4 x 28 + W + 2 <= ROWS, which gives L <= ROWS - 118 at W = 4. A rule that waited for more room than the head's charge would add the uplinks' time for the words in the way: with full W = 4 events the links carry one event in about 72 BX, and a wait for room for 24 words held entries for 150 to 200 BX at the largest latency. The smallest latency is 5, so that the last row of a window is written before it is read. LATENCY refuses values outside 5 to 394 in kiruna_drs (ROWS = 512, a 9-bit field) and outside 5 to 906 in kiruna_drs_long (ROWS = 1,024, a 10-bit field).

Rates. A row is written every three cycles. An event of four rows takes 12 cycles in the lanes, so a sustained 1 MHz accept rate (one in 120 cycles) uses a tenth of the readout. The uplinks carry 80.16 bytes per microsecond together. An event sends four frames of 4 + 4n bytes. At full byte occupancy, W = 4, this is 144 bytes, so the sustained accept rate is 0.557 MHz. At 1 MHz the four frames may carry at most 80 bytes, which holds up to 8 kept bytes per lane and row window (33% byte occupancy at W = 4), as long as the lanes share the two links evenly. Under a standing backlog the credit shares them by bytes, so the links together, and not one of them, set the rate: 80.16 bytes per microsecond over the frame bytes per accept, 1.002 MHz for 80 bytes. Release 1.0 kept a lane on the link of its previous event while that one waited, so a backlog could hold two heavy lanes on one link and the rate was then set by that link alone (40.08 bytes per microsecond over the bytes of its lanes per accept, 0.716 MHz for 56 bytes, design review case 21). The throttle holds any higher rate without loss.

Size. The first synthesis at ACCEPT_DEPTH = 28, the largest depth that the burst bound allows with the two-word header, gave 25,815 cells (23,940 without buffers and ties) and 6,352 registers. The planned 31,000 cells assumed a depth of 32 and a one-word header, so the planned size is corrected to the synthesized one, and nothing is added to reach the old figure. The limits allow twice the synthesized size (52,000 cells). Release 2.0's synthesis gives 23,258 cells, 1,819 fewer than release 1.1's, because a gated register holds its value without a multiplexer in front of it.

Core size. The macros cover 0.950 mm2 (three 784.48 x 191.34, four 702.83 x 136.97 and two 419.95 x 136.97 um). With about 0.70 mm2 of standard cells, 52% utilization gives a core of 3.17 mm2, about 1,455 um wide and 2,183 um high. The first synthesis fixes the figure.

Hold buffers. SRAM inputs need up to 1.05 ns of hold at the slow corner, so about 510 macro input pins take delay cells. At about 30 um2 per pin this is 15,300 um2, about 2% of the standard-cell area against the budget of 8%.

Floorplan
---------

The outline is a 1.5:1 rectangle with its long edges west and east. Data enter on the west and leave on the east. The three latency-buffer macros stand in a column flush with the north edge, pins facing south onto channels of 60 um. The column stands 90 to 97 um off the west edge, so that its east edge lies on a line of the global router's 7.2 um grid, and that strip is a routing corridor with no cells, through which the row register reaches the west end of every channel from the receive side. The capture registers leave at the east end, where a strip of 60 um beside the column may be filled to 40% only, because the buses of all three channels turn south there. The receive pins and FIFOs occupy the west edge below that column. The readout, the lanes and the predictor fill the centre. The four derandomizer macros and then the two frame-buffer macros stand in a column flush with the south edge and 60 to 67 um off the east edge, with its west edge on a line of the router's grid, each with its pins facing north onto a 60 um channel. Each channel of that column is thus open at both ends, so the lanes write from the west and the scheduler reads from the east. A strip of 21.6 um along the column's west edge holds no cells, because the lanes' write buses run down that edge to the channel mouths. The uplink pins sit on the east edge beside the frame buffers, with the scheduler west of them. The AXI slave and counters sit in the south-west by their pins, and the accept input register and the throttle output register next to their pins. Macros are placed R0 or MX, never turned by a quarter, because their Metal2 pins exit vertically. Signals cross macros only on Metal5.

Power
-----

Metal1 and Metal5 both run horizontally in this kit, so the Metal1 rails join vertical TopMetal1 straps, which are the block's supply pins, through via stacks. Metal5 straps form a sparse macro grid over each SRAM, crossing its vertical Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and joining the TopMetal1 straps. Nothing is drawn on TopMetal2. Static IR drop stays within 3% of the supply on each rail.

The block stands on about 30,000 modules of the detector, so each milliwatt is about 30 W of supply and cooling there. At the workload run (the bench's sustained 1 MHz accept rate, 340 us) release 1.2 draws 29.08 mW, most of it in flip-flops that are clocked in every cycle and their trees, although the readout side works about a tenth of the time. Release 2.0 must draw at most 20.0 mW at the same workload, a goal of its sign-off configuration. Gating the groups of section Test and clock gating brings the flip-flops from 14.66 to 5.37 mW and the clock trees, with the gates, from 8.04 to 4.33 mW, so release 2.0 draws 15.83 mW (run record 25). The latency-buffer macros, which write a row in every BX, draw 4.03 mW of it as sign-off prices them, unchanged. Sign-off counts their writes at about a third of their rate (section Long-latency derivative), and the project's count of their accesses gives 10.67 mW for release 2.1's three macros at the same workload.

Test and clock gating
---------------------

Every flip-flop is a scan flip-flop in one of eight chains (scan_in[7:0] to scan_out[7:0]) of equal length within one flip-flop. A chain visits the domains in a fixed order, with a lockup latch (sg13g2_dllrq_1) at each change of domain. No chain ends on the first stage of a synchronizer. scan_en gets a buffer tree. The scan ports stand in the RTL with the outputs tied low. Clock gates are sg13g2_slgcp_1 cells in drs_clock_gate with their test enable on scan_en, so shift mode clocks every flip-flop. Releases 1.0 to 1.2 gate each accept-queue entry, the configuration registers and each lane when idle.

Release 2.0 also gates every register group that holds its value in most cycles at the workload, at its natural enable, which is the OR of the conditions under which the group loads a new value. A gate serves at least 8 flip-flops. Every enable is ORed with the inverse of an ungated awake flip-flop of its unit, which the domain reset clears and which is set at the first edge after the reset, as the lanes' gates are. The reset synchronizers have no reset of their own, so the domain reset can be low from the first clock edge, and an asynchronous reset that is low from the start acts in simulation only at a clock edge. The awake term opens every gate of the unit through reset, so every register behind a gate is cleared in that case too (design review case 36).

.. list-table:: Gated groups of release 2.0
   :header-rows: 1

   * - Unit
     - Group
     - Enable
     - Gates
     - Flip-flops
   * - receive FIFO (each of 12)
     - storage entry k
     - a write at entry k
     - 4
     - 16 each
   * - receive FIFO (each of 12)
     - word pair
     - first word of a BX (word_phase low)
     - 1
     - 8
   * - latency buffer
     - row, per macro part
     - row_capture
     - 3
     - 64 each
   * - latency buffer
     - capture, per macro part
     - a read at the macro in the cycle before (read_sampled)
     - 3
     - 64 each
   * - latency buffer
     - rows written
     - a write below the saturation, or a restart
     - 1
     - 10
   * - readout
     - buffer entry k (row and last flag)
     - read_valid at entry k
     - 2
     - 193 each
   * - readout
     - waiting event
     - pop or event start
     - 1
     - 40
   * - readout
     - current event
     - event start
     - 1
     - 39
   * - readout
     - reads left and read row
     - pop or read request
     - 1
     - 12
   * - counters
     - each counter (both halves and the carry)
     - its increment
     - 9
     - 33 each
   * - derandomizer (each of 4)
     - write, completed and base pointers
     - event begin, payload write or header write
     - 1
     - 26
   * - derandomizer (each of 4)
     - read pointer
     - release
     - 1
     - 9
   * - predictor
     - occupancies and queue level
     - push, pop, any lane's done or release
     - 1
     - 46
   * - predictor
     - reserve machine
     - a configuration change, or the machine not done
     - 1
     - 75
   * - accept queue
     - head
     - pop, push into an empty or single queue, or the head ageing out
     - 1
     - 48
   * - accept queue
     - entry behind the head
     - pop
     - 1
     - 28
   * - accept queue
     - expiry flags
     - push, or any entry's age reaching its limit
     - 1
     - 28
   * - accept queue
     - trigger count
     - registered accept
     - 1
     - 24
   * - configuration registers
     - response data and error
     - an access
     - 1
     - 33
   * - link scheduler
     - sequence (state, lane, last lane, word address, map count, length)
     - a state other than the selection, or a lane found
     - 1
     - 31
   * - link scheduler
     - frame (pointers, CRC, entry, link, frame-buffer address and data)
     - a stopped uplink, or the states of waiting for credit, writing and publishing a frame
     - 1
     - 93
   * - link scheduler
     - derandomizer word
     - a read in the cycle before (read_issued)
     - 1
     - 32

Three groups hold a value between loads that release 1.1 replaced in every cycle, and each is used only when it is loaded. The capture registers hold between reads, and the readout takes them only with read_valid. The scheduler's frame-buffer address and data hold outside the frame states, and the frame buffer takes them only with its write enable. The scheduler's word holds after a read, where release 1.1's followed the selected derandomizer's output, which changes only after a read of that derandomizer. Every other group loads exactly what release 1.1's loads in every cycle.

In the final netlist 131 gates hold 5,846 of the 6,311 flip-flops (92.6%): 4,982 of 5,151 in clk_core and 864 of 986 in clk_rx, while clk_tx and clk_cfg have no gate. Synthesis removes the readout's current-event registers, whose value no output reads, with their gate.

The input registers at the pins, the small control registers of each unit (counts in flight, indices, flags), the uplinks, the AXI slave, the BX timer and the receive start stay on their domain's tree. Each enable comes from registers or shallow logic, because its check at the gate's clock pin lies earlier in the tree than the flip-flops' clock pins. The deepest are the pop of the readout, which ANDs the four lanes' ready and room, and the accept queue's expiry enable, an OR over 28 comparisons of nine-bit ages.

Spare cells
-----------

From release 1.2 the base layers hold spare cells, so that a fix found after the chip's base layers are committed can be made in the metal layers alone. Spares stand in clusters. The mix of a cluster follows the cell use of release 1.1's synthesized netlist and the cells that release 1.1's functional ECO added (654, of which a22oi_1 96, xnor2_1 84, inv_1 79, o21ai_1 65, nand2_1 58 and 10 scan flip-flops).

.. list-table::
   :header-rows: 1

   * - Cell
     - Per cluster
     - Uses in the netlist
     - Uses in the ECO
     - Purpose
   * - sg13g2_sdfrbpq_1
     - 2
     - 6,298
     - 10
     - a register with reset and scan, like every register of the design
   * - sg13g2_a22oi_1
     - 2
     - 3,643
     - 96
     - small logic
   * - sg13g2_nand2_1
     - 2
     - 2,428
     - 58
     - small logic
   * - sg13g2_o21ai_1
     - 2
     - 2,412
     - 65
     - small logic
   * - sg13g2_inv_1
     - 2
     - 2,487
     - 79
     - small logic
   * - sg13g2_nor2_1
     - 1
     - 840
     - 33
     - small logic
   * - sg13g2_a21oi_1
     - 1
     - 737
     - 16
     - small logic
   * - sg13g2_xnor2_1
     - 1
     - 724
     - 84
     - small logic
   * - sg13g2_buf_4
     - 2
     - none
     - none
     - a long wire of a fix, or the driver of a new clock leaf where the leaves nearby already hold 8 sinks
   * - sg13g2_dlygate4sd3_1
     - 1, in clusters within 150 um of a macro channel
     - none
     - none
     - hold on an SRAM input, which needs up to 1.05 ns at the slow corner
   * - sg13g2_tielo
     - 5
     - none
     - none
     - ties of the cluster's 39 or 40 inputs

The netlist's counts are of release 1.1's synthesis, with the flip-flops before their swap to scan twins. The mix of the plan had one or two tie cells. It has five, because every input of a cluster is tied and Liberty's fanout limit of 8 holds on the tie nets too.

Every input of a spare is tied low, RESET_B included, so each spare flip-flop holds 0. Its clock pin is tied, not on a tree, and its outputs are open. Spare flip-flops stay outside the scan chains until a fix uses one, and the floorplan and scan check counts the design's flip-flops without them. Spare and tie cells, and the tie nets, are named ``spare_cNN_`` (NN is the cluster) and are dont_touch.

A logic cell is a standard cell with an input, so fill, decap, antenna diodes and tie cells are none. Every logic cell and every register has a cluster centre within 150 um (Manhattan, from the cell's centre), in the macro channels and the east strip too, and every cluster has logic within 150 um. A cluster's centre is the centre of the box around its cells. Its cells lie within 20 um of its centre in x and in y. Where the free sites within 20 um of a point are too few for a cluster, as in the derandomizer channels of the east column, which are 70 to 90% full, and beside the receive FIFOs at the west edge, a cluster may reach 30 um from its centre along the rows. No spare stands in a macro keep-out (10 um), in the cell-free corridors west of the latency buffers and along the east column, in the partly filled strip east of the latency buffers, or in the east mouth of a derandomizer or frame-buffer channel, which is the channel's last 60 um and the strip east of it at the channel's height. No spare stands within 5 um of a wire of a port's net, because a tie wire beside it adds to the port's capacitance in the views (0.8 fF onto scan_in[0] in a first layout, over the 0.5 fF that the views may move).

The clusters are placed by ``eco/1.2/spares.tcl`` on release 1.1's final database. It covers the logic by a greedy choice of points on a 20 um grid, each the point that covers most uncovered logic and whose cluster finds free sites within the spread around it, and drops points that others cover wholly. Every cell of release 1.1 is locked, the spares are legalized alone, and only their tie nets are routed, with the wires of release 1.1 kept where the router allows. The stage gave 86 clusters of 20 or 21 cells (1,777 cells, 57 delay cells among them), six of them spread along the rows by 20.6 to 26.9 um, with 25,741 um2 of spares, 3.74% of the standard-cell area with the spares.

Release 2.0 takes its clusters from the same stage with the same rules, on the final database of its own flow. Its placement filled the macro channels so far that 261 cells had no room for a cluster within 140 um, so the flow keeps blocks of three rows by 36 um free in every channel, at most 200 um apart along it, and removes them just before the stage. The flow's regions that keep the port registers beside their pins are removed there too, because the stage's legalizer keeps other cells out of them while its cover counts their free sites, which moved one cluster beside the south pins by 43 um. Every placed cell is locked by then. A spare flip-flop needs a clock leaf with room: the spare script counts only leaves that no gate stops, and reports the nearest gated leaf with room apart, with its gate and enable, since a spare on such a leaf is clocked only when that gate opens (design review case 37).

Timing budget
-------------

The tightest paths are the latency-buffer read (6.45 ns clock-to-output plus 5% derate, about 1.1 ns left for wire, setup and uncertainty), the derandomizer read into the scheduler (5.27 ns clock-to-output at the slow corner, then up to about 1.4 mm of wire from the channel's east end), the throttle output (about 3.9 ns from the clock to the pin) and the synchronous 2:1 and 1:3 crossings, whose hold depends on the balance of the core, cfg and tx trees at the fast corner. Insertion delay is at most 2.7 ns in each domain and skew at most 0.5 ns within each domain.

Verification of release 2.0
---------------------------

Release 2.0 runs release 1.1's bench unchanged, with its twelve runs, and the predictor model. Each gated unit is also compared with release 1.1's unit by a formal proof with its clock gates modelled (``make gating-proofs``). A harness instantiates both units on the same inputs, clock and asynchronous reset, with release 1.1's modules renamed in a copy made at run time. The gate cell is modelled as a latch that is transparent while the clock is low and an AND, with every clock as a signal. The reset is asserted in the first step and may be asserted again at any later step. scan_en is held at 0, because shift mode is covered by the scan-shift simulation. SRAM macros are cut at their pins: the two copies' read data are free but equal while every pin of both macros has agreed, and the pins are proved equal. Each proof is a k-induction over every input sequence, with the relations between registers that it needs proved as part of the induction. A step is one solver step, and a clock cycle takes at least two. ``make gating-proofs-fault`` spoils one enable of each unit and requires a counterexample from reset for each.

.. list-table:: Formal comparison of each gated unit with release 1.1's
   :header-rows: 1

   * - Unit
     - Equivalence
     - Assumption
     - Depth (steps)
   * - drs_rx_control with the 12 drs_rx_fifo
     - every output and register
     - none
     - 16
   * - drs_latency_buffer
     - every register and SRAM pin, read_data while read_valid
     - SRAM read data as above
     - 10
   * - drs_readout
     - every output and register
     - none
     - 10
   * - drs_counters
     - every output and register
     - none
     - 10
   * - drs_derandomizer
     - every output, SRAM pin and register
     - SRAM read data as above
     - 10
   * - drs_occupancy_predictor
     - every output and register, occupancy and level included
     - none
     - 10
   * - drs_accept_queue
     - every output and register
     - none
     - 6
   * - drs_config_regs
     - every output (every register is one)
     - none
     - 10
   * - drs_link_scheduler
     - every output, fb_write_address and fb_write_data while fb_write_enable
     - each lane's read_data changes only in the cycle after an edge at which its read_enable was high, as in the kit's model of the two-port SRAM
     - 30

The comparison proofs apply the reset by its level, so they do not show the awake terms of the enables. The reset proofs below prove them on each unit's RTL, and the reset-start test (tests/reset_start_tb.sv, ``make reset-start``) runs them on the RTL and on both netlists: every reset is held low from before the first clock edge, from zero, random and test-mode starts, every counter must read 0, the status registers their reset values, and the first event after the reset must leave as lane 0's frame and then lanes 1, 2 and 3. The top level's wiring of scan_en and of the receive enables is covered by the bench, not by the proofs, and the final netlist is proved equal to release 2.0's RTL by the equivalence step and sign-off.

Each of the nine gated units is also proved to reach its reset state from any start (``make reset-proofs``). A harness holds the domain's reset pin low for the minimum length of the interface description (section Resets) and then high. For rst_core_n that is 8 clk_tx cycles, which are 24 clk_core edges, and for rst_rx_n 8 clk_rx edges. The pin reaches the unit through the domain's drs_reset_sync with test_mode at 0. Every flip-flop, every gate's latch and both synchronizer stages start free, scan_en is held at 0, and every other input is free in every step. The clock is a signal that is low in the first step and toggles at every step. The gates are modelled as in the comparison proofs, and the SRAM macros are cut at their pins with free read data.

An asynchronous reset is modelled as a simulator applies it. A register takes its reset value when its reset falls, and at an edge of its own clock while the reset is low or was low just before the edge. A register whose domain reset is low from the first step therefore keeps its start value until its gated clock has an edge, which is the case of design review case 36 that the awake terms are there for. Applied by its level, the reset would clear such a register with no edge at all, and the awake terms would not matter.

Every register that the RTL resets must hold its reset value in every cycle from the second clock edge after the pin falls up to the first edge after the domain reset rises. The domain reset rises at the second edge after the pin rises (edge 26 of clk_core, edge 10 of clk_rx), so the last cycle checked is the one in which the unit leaves reset. The configuration registers are compared with the reset values of the register map (interface description, section Registers). The other units are compared with their RTL's reset branch, since the interface description gives their state after reset as a whole. The harness also proves that the domain reset is low after every edge from the 2nd to the 25th of clk_core (the 9th of clk_rx) and high from the 26th (the 10th). The property ends at a fixed step, so a bounded check to that step from every start state decides it completely. Because the start is free, the result holds for every longer reset too. The flow stops before the check if a register with an asynchronous reset lies outside the cone of every assertion, or if anything but the harness's clock and edge count has a start value. No unit holds a sum wider than 24 bits, so the runs use Yices. A run of all eighteen proofs on z3 outside make gave the same verdicts.

.. list-table:: Reset of each gated unit from any start state
   :header-rows: 1

   * - Unit
     - Registers at their reset values
     - Pin low (edges)
     - Depth (steps)
     - Time (s)
     - Spoiled gate
   * - drs_rx_control with the 12 drs_rx_fifo
     - control, request synchronizer, awake flag, and every FIFO's input, word-pair and storage registers
     - 8 of clk_rx
     - 21
     - 3
     - storage entry 2, in every FIFO
   * - drs_latency_buffer
     - row, macro pins, capture, read pipeline, rows written, awake flag
     - 24 of clk_core
     - 53
     - 1
     - rows written
   * - drs_readout
     - waiting and current event, reads, buffer, hand-out, awake flag
     - 24 of clk_core
     - 53
     - 2
     - current event
   * - drs_counters
     - the nine counters with their carries, awake flag
     - 24 of clk_core
     - 53
     - 2
     - TX_RESETS
   * - drs_derandomizer
     - write, completed, base and read pointers, room, awake flag
     - 24 of clk_core
     - 53
     - 0
     - read pointer
   * - drs_occupancy_predictor
     - occupancies, queue level, reserve machine, over, throttle (high), awake flag
     - 24 of clk_core
     - 53
     - 1
     - reserve machine
   * - drs_accept_queue
     - every entry and expiry flag, head, write pointer, level and its flags, trigger number, input register, awake flag
     - 24 of clk_core
     - 53
     - 14
     - trigger number
   * - drs_config_regs
     - LATENCY, WINDOW, THROTTLE_RTT and the four rules at the register map's values, response, core_running
     - 24 of clk_core
     - 53
     - 1
     - response data and error
   * - drs_link_scheduler
     - sequence (last_lane at 3), frame, word, frame-buffer pointers and port, credit, sampled uplink state, read and release requests, awake flag
     - 24 of clk_core
     - 53
     - 3
     - sequence

The times are those of one ``make reset-proofs`` with two units at a time, 18 s in all. ``make reset-proofs-fault`` takes the awake term out of the gate named in the table (tests/cases/reset_proofs) and requires a counterexample for each unit. Every spoiled copy fails at the second clock edge, with the domain reset low from the first step, in 6 s in all. A run outside make that took each awake term out in turn gave a counterexample for every gate except two, the receive FIFOs' word-pair gate and the scheduler's frame gate. Their enables are high through reset without it, because word_phase is low and tx_ok is low once the sampled uplink state is cleared, so those two awake terms are not needed to clear their registers.

The reset proofs leave out the top level's wiring of the resets, scan_en and test_mode, and scan and test mode, in which the pin drives the domain reset directly. They leave out the units without new gates (the lanes, BX timer, receive start, uplinks and AXI slave), the SRAM contents, the netlists, which the reset-start test runs, and the function after reset, which the comparison proofs and the bench cover. The clock's fixed period of two steps loses nothing for a unit on one clock, because every register and latch takes its input from the step before a rising edge. A pin whose edges meet clock edges can be sampled low at one edge fewer (23 or 7), which the runs in make do not cover. Runs outside make with the pin low at 23 and 7 edges, and at 2, also passed.

Mutants are drawn from release 2.0's RTL. Two benches of their own run beside the design's bench as sign-off's extra benches: the reset-start test, and a bench of counts (tests/counts_tb.sv) that holds 66,536 lost accepts, so that ACCEPTS_LOST carries into its upper half, and sweeps accepts at the smallest latency across receive restarts, where an event at the boundary of the rows written must be flagged. A release counts mutants by the design's own bench alone, so release 2.0.1 gives the design a bench of its own that holds these cases too.

Release 2.0.1's bench is release 1.1's with a patch of its own (release/2.0.1/bench.patch). It keeps the twelve runs with their plusargs, checks and time limit, and three runs gain a phase after their own checks, or before them in the registers run. Nine runs are unchanged and print the same figures as before.

.. list-table:: Runs of release 2.0.1's bench that differ from release 1.1's
   :header-rows: 1

   * - Run
     - Added phase
     - RTL time (s), release 1.1's bench and release 2.0.1's
   * - ``+test=registers``
     - every reset held low from time 0, with accepts and a BX reset sent in reset that must be ignored, and clk_tx released six cycles before the core. Every counter must read 0, THROTTLE_CYCLES must grow with the throttle high, QUEUE_LEVEL 0, RX_STATUS 0x0040 in bits 6:0 and the settings their reset values. The first event must be flagged with trigger number 0 and leave as lane 0's frame on link 0, 27 to 29 cycles after its accept, with lanes 1, 2 and 3 after it. The run then resets and continues as before
     - 0.44 and 0.53
   * - ``+test=rx_reset``
     - three pauses of clk_rx and three resets of clk_rx, one in each accept slot, with one accept in every BX at W = 1 and a latency of 32 across each restart. Each event is flagged until the first clean one, which must hold a crossing sent after the restart (after a reset of clk_rx, not the first one), and every clean event must show the receive delay of the new START_FILL and RX_PHASE. The counters are then checked exactly
     - 0.35 and 0.69
   * - ``+test=core_reset``
     - a core reset and then fcmd_accept held high for 65,600 cycles before the timer is aligned, with clk_rx and clk_tx stopped to save time. ACCEPTS and ACCEPTS_LOST must equal the model's counts, past 65,536, and traffic with an exact check of the counters follows
     - 0.55 and 1.95

The twelve runs take 15.3 s together on the RTL (sign-off's rtl_simulation_s, against 40 s). On the final netlist the core_reset run takes about 63 s and the rx_reset run about 22 s, against 21 s and 15 s before. With the design's own bench alone, sign-off catches 28 of the 30 mutants of the "all" draw and 18 of the 20 of the "control" draw, where release 1.1's bench caught 25 and 18. Mutants 6, 12 and 18 now fall to the core_reset and rx_reset runs. Of the survivors, mutant 19 (release 1.0's mutant 18) and mutants 90 and 110 are proved to change no output (``make proofs`` and ``make proofs-2.0``), and mutant 33, bit 14 of a counter's upper half stuck at 0, needs 2^30 increments. The bench still starts every register at zero on the RTL, so a counter gate without its awake term passes it there, and the test-mode starts and other release orders of the reset-start test stay in that test alone.

Release 2.3's bench (release/2.3/bench.patch on release 2.2's) adds a phase to ``+test=rx_reset`` in which the front ends send their words by time, so that a pause can split a pair. In 24 trials clk_rx pauses for 12 to 31 BX, runs for 1 to 12 rising edges, pauses again for 1 or 6 BX, and one accept in every BX at LATENCY 12 and W = 4 follows. Every row of a clean event must hold both words of one crossing sent after the second pause, at the delay that START_FILL and RX_PHASE give, and RX_RESTARTS must follow the count rule of the interface description, section Receive channels. Its bench of counts is tests/counts_tb.sv with release/2.3/counts.patch, which expects the first clean crossing after a reset of clk_rx to be the third or the fourth sent after it.

Releases
--------

Release 1.0 is the design as first signed off. Release 1.1 changes the link rule of the scheduler (section Link scheduler and uplinks) and no other unit, for design review case 21. Its RTL and bench changes are patches in eco/1.1 that the build applies to a copy of release 1.0's sources, so release 1.0 is still built from its own unchanged files.

Release 1.1 is made as a functional ECO on the final layout of release 1.0. The changed scheduler is synthesized again, and the two RTL versions of the scheduler are compared register by register, with each register's next state taken as a function of registers and inputs alone. The 45 registers of the old rule (previous_link, previous_start, previous_waiting and hold_link) are gone, 10 are new (last_start and last_waiting), and 69 take a new next state, because the start of a frame now depends on the wait. The fan-in cones of the new and changed registers are copied from the new netlist into the routed database, the removed registers and every cell that fed only them or the old next states are taken out, and the new cells are placed in free sites beside their fan-in, repaired and routed, while every cell of release 1.0 keeps its place and size. The new registers are scan flip-flops on the clock, reset and scan-enable nets of the nearest register of the same clock and reset that has room for one more load. Three leaf clock buffers whose every sink was removed go with them, and no other cell of the clock trees changes.

The new flip-flops join the chain of the register whose clock they share, right after it, and the removed ones leave their chains, which were then up to 17 flip-flops apart. Each chain's clk_core run is one band of the die by height, in the order of the chains, so neighbouring chains pass side by side along the band boundaries. The ECO moves a block of flip-flops across each boundary where the two runs pass closest, as many as the chains below the boundary have too many or too few, and the chains end at 789 or 790 flip-flops. No flip-flop that drives a port and no lockup latch gets a new scan load, so the ports keep their timing.

Release 1.2 adds the spare cells of section Spare cells to the final layout of release 1.1 and changes nothing else. The stage runs on release 1.1's final database with every one of its cells locked, places the clusters, legalizes the spares alone and routes their tie nets incrementally, so that the router reworks only the wires of release 1.1 that the new cells and tie wires disturb. Its function is release 1.1's, so it is compared with release 1.1's synthesized netlist and RTL, and release 1.1 and release 1.0 are still built and signed off from their own files.

Release 2.0 recovers power by clock gating (section Test and clock gating) and keeps release 1.1's function cycle for cycle at every port. Its RTL is a patch in release/2.0 that the build applies to a copy of release 1.1's sources, and its bench is release 1.1's, with the same twelve runs. Unlike the earlier releases it is a new implementation, synthesized, placed, clocked and routed anew by the flow of release 1.0 with the settings of release/2.0, inside release 1.2's boundary: the outline, the nine macros at their places and orientations, and every pin where release 1.2 has it, so that the chip places release 2.0 where release 1.2 stood. The spare clusters of section Spare cells are placed on its final layout by release 1.2's stage with its rules. Each gated unit is compared with release 1.1's unit by a formal run (section Verification of release 2.0), and the final netlist with release 2.0's RTL.

The placer left most clock gates far from their groups (half of them over 100 um from their group's centre, up to 479 um), so the flow moves each gate to the centre of its flip-flops before legalization, and the tree below it is built for that group. Gates whose group spans two macro channels land in one of them. The trees are built in clusters of at most 8 sinks, because Liberty's fanout limit of 8 holds on clock nets too, with a skew bound of 0.2 ns, and each buffer is sized by its load: buf_4 at leaves whose eight clock pins stand close together, buf_8 where a leaf's wire is longer, buf_16 on the long trunks near the roots, and buf_1 and buf_2 as delay in the ungated branches of clk_core, which would otherwise arrive early against the gated ones. A gated group's subtree has one to four levels below its gate. The gates cost about 0.3 ns of insertion delay against release 1.2 (2.37 ns against 2.05 ns at the latest sink), within the limit of 2.7 ns. The east mouths of the derandomizer and frame-buffer channels are blocked for cells, because the mouth of the third derandomizer channel overflowed by 11 tracks in the first global route of a release 2.0 placement, as it had in releases 1.0 and 1.1.

Release 2.0.1 is release 2.0's layout, netlists and views with a bench of its own, so that a release, which counts mutants by the design's own bench alone, reaches its bar (section Verification of release 2.0). Its RTL, constraints and flow are release 2.0's, the build makes the same final DEF and GDS, and it is signed off under its own configuration name, kiruna_drs-2.0.1, with release 2.0's limits, goals, power run and frozen table. The same release adds the reset proofs of the gated units from any start, release 1.1's order proof run by make on the gated scheduler, and a comparison of the hand-off SPEF with sign-off's parasitics on this layout.

Release 2.0.2 is release 2.0.1 with its hand-off rebuilt on the kit's own parasitics. The final DEF is extracted with the kit's rules and via resistances, as sign-off extracts it, in place of the router's extraction of its own database, whose vias had a tenth of the kit's resistance. The views, the SDC files and the hold report are written again on those files, and every hand-off file is equal byte for byte between two builds. The layout, netlists, constraints, RTL and bench are release 2.0.1's, and it is signed off as kiruna_drs-2.0.2 with release 2.0.1's limits, goals, power run and frozen table.

Release 2.1 lays release 2.0's synthesized netlist out again inside release 1.2's boundary, with the outline, the pins and their order, the supply straps and the macros' places and orientations unchanged. The netlist is held to the digest of release 2.0's, and synthesis is not run again. Every stage from the floorplan on reads the wire values of ``release/2.1/rc.tcl``: per-layer resistance and capacitance fitted by ``scripts/fit_wire_rc.py`` to the kit's nominal extraction of release 2.0's final layout on the estimator's own geometry of release 2.0's stages, with the via resistances of the kit's technology LEF read at run time. Releases 1.0 to 2.0.2 keep the platform's values. The routed design is extracted with the kit's rules and via resistances, as sign-off does, for its repairs and for the flow's last report, which is timed in OpenROAD one mode and corner a session. Hold is repaired at the clock tree with delay cells and only where an end misses the margin of 0.1 ns, at the global route where it misses 0.1 ns, and on the routed design where it misses 0.02 ns. The spare stage's cover is planned on the placed design, a clock tap (a flip-flop on an ungated leaf, built by the tree builder) is added for each planned point and domain with a gated register within 165 um and no ungated one within 135 um, within a budget of 450 uW, and the spare stage after routing takes the planned points first. A clock net is usable for a spare flip-flop when the flip-flop, directly or through one buf_4, lands within the domain's window of sink arrivals at every corner in both modes. The targets of release 2.1 are:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - flow's last report against sign-off's, the 100 worst endpoints of setup (func and shift at slow) and hold (both modes at slow, typical and fast), matched by name
     - each within 0.02 ns
   * - latest insertion delay of each domain at the global route's estimate against the final extraction
     - within 0.10 ns
   * - estimated against extracted R and C on the nets whose pins did not change after the global route
     - median ratio within 10% (R) and 5% (C)
   * - hold buffers and delay cells
     - at most 2.2% of the standard-cell area, at most 50 added on the routed design
   * - each spare cluster to a usable ungated clock net or tap, for every domain with a register within 150 um
     - at most 150 um
   * - power at the workload run, sign-off's figure with the taps
     - at most 16.5 mW
   * - flow's final GDS between two builds
     - equal byte for byte

Release 2.2 mends four faults of the RTL that release 2.1 and kiruna_drs_long 1.0 share: the receive path did not restart after a clk_rx pause shorter than the FIFO's fill, and after a core reset while clk_rx was stopped it started on the receive side's old acknowledgement and entries (section Receive path); the readout waited for room for 24 words, so at the largest latency entries expired under a backlog that the throttle allows (section Accept queue and readout, and the latency cap in section Sizes and margins); and after a core reset while clk_tx was stopped the uplinks went on with old frame-buffer contents (section Link scheduler and uplinks). Its RTL is a patch in release/2.2 on a copy of release 2.0's, and kiruna_drs_long 1.1 is the same RTL with the derivative's patch. Both are synthesized and laid out anew by the flows of release 2.1 and of kiruna_drs_long 1.0 inside their boundaries, with the outlines, pins and macros unchanged. Release 2.2's flow adds partial blockages at the east mouths of the latency-buffer channels and stops the mouth blockages on the east edge 20 um short of it, where link 0's output registers stand by their pins. The derivative's flow widens the landing strip east of the latency buffers to 90 um and lowers the global route's shares for the detailed router to 0.45 on Metal2, 0.25 on Metal3 and 0.10 above, in place of 0.5, 0.35 and 0.15, because its first global routes did not converge at the east end of the middle latency-buffer channel. Each release has a bench of its own, release 2.0.1's or the derivative's with a patch that tests each fault, and is signed off under its own configuration, kiruna_drs-2.2 and kiruna_drs_long-1.1.

Release 2.3 mends one fault that release 2.2 and kiruna_drs_long 1.1 share: a clk_rx pause between the sampling of the first pair's word 0 and its write, once the receive side had taken a new request, put a row of two crossings, or a crossing at the wrong delay, into a clean event, because the core saw a pause only from the write pointer's steps (section Receive path, design review case 54). Its RTL is a patch in release/2.3 on a copy of release 2.2's, and kiruna_drs_long 1.2 is the same RTL with the derivative's patch. Both are synthesized and laid out anew by the flows of release 2.2 and kiruna_drs_long 1.1 inside the same boundaries. Release 2.3's flow takes the derivative's global-route shares, because its first route with the new netlist ended a track over at the west edge of the derandomizer column, and holds its clock taps to 150 uW, because its clk_core trees drew 0.33 mW more than release 2.2's and took sign-off's power over the goal of 16.5 mW. Each has a bench of its own, release 2.2's or kiruna_drs_long 1.1's with a patch that tests the fault, and is signed off as kiruna_drs-2.3 and kiruna_drs_long-1.2.

Long-latency derivative
-----------------------

kiruna_drs_long is release 2.1 with a latency buffer of 1,024 rows, so a trigger latency up to 906 BX (22.7 us) can be served (section Sizes and margins). Its RTL is release 2.0's with ``long/1.0/rtl.patch``, in which the row count is the top's parameter ROWS, and at 512 rows a formal comparison proves it equal to release 2.0's RTL. The three latency-buffer macros are RM_IHPSG13_1P_1024x64_c2_bm_bist (784.48 x 336.46 um). Clocks, modes, ports and their order and sides, port budgets, the units, clock gating, scan, the spare stage and the clock taps, and release 2.1's flow with its fitted wire values are release 2.1's. Its first release is kiruna_drs_long 1.0, signed off under its own limits.

Outline. The derivative's synthesis gives 23,481 cells, 34 registers more than release 2.0's (one bit in each of the 28 row fields of the queue, the row counter, the read address, the macro address, LATENCY, the rows-written count and the queue head). At the floorplan the standard cells cover 0.566 mm2, with flip-flops counted at their scan twins' area, and the macros 1.292 mm2, so 52% utilization needs a core of 3.572 mm2. At 1.5:1 with whole rows of 3.78 um and sites of 0.48 um this gives a core of 1,543.20 x 2,313.36 um and, with release 1.0's margins, a die of 1,552.80 x 2,320.92 um (3.604 mm2, against release 2.1's 2.976 mm2).

Floorplan. The latency-buffer column is 3 x (336.46 + 60) um high and the derandomizer column 4 x (136.97 + 60) um, and they overlap in x, so they no longer stand one above the other. The latency buffers stand in the north-west, 96 um off the west edge with the corridor of release 1.0, flush with the north edge and pins south. The four derandomizers stand flush with the south edge, and the two frame buffers above them in a column of their own beside the uplink pins, both 60 um off the east edge and clear of the latency-buffer column in x. With both columns flush with the east edge, as first planned, the global route ended 72 tracks over its capacity in 48 gcells: vertically on the sliver beside the macros at the east edge, where the scheduler's wires pass between the channels' east ends, and horizontally in the mouth of the third derandomizer channel. With release 1.0's east gap of 60 um nothing is over. Readout, lanes and predictor are placed in the band east of the latency buffers and above the frame buffers, and the accept queue and AXI slave below the receive side in the south-west. The pins keep release 2.1's sides and order: the receive pins move down the west edge by the 223.02 um that the lowest latency-buffer macro moved, so they stay just below the column, and the uplink and AXI pins keep their places. The 192 capture registers stand in the first three rows below each macro's keep-out, under their A_DOUT pins, each on one net with no buffer, placed and fixed with the macros.

Read path. At the slow corner the 1,024-row macro's read data leave 7.27 to 7.43 ns after its clock, 7.36 ns at the slew and load of a capture register at the pin, and 7.73 ns with the 5% derate. The period of 8.316 ns less the uncertainty of 0.250 ns and the setup of sg13g2_sdfrbpq_1 (0.30 to 0.33 ns) leaves about +0.05 ns before the derate on the clock branches that the macro and its capture registers do not share, so the path cannot close on a balanced tree, and it cannot take two cycles, since the two read slots are consecutive. The three macros' clock pins are therefore taken off the tree builder's sinks before the tree is built, and after it each hangs from a net of clk_core's tree within 200 um of the pin through a chain of sg13g2_buf_4 beside it, chosen so that it arrives 0.25 ns (MACRO_CLOCK_LEAD) ahead of the mean arrival of its capture registers at the slow corner. The capture registers stay where the tree builder put them, at the late side of the tree (within 0.05 ns of its latest register), so the spread of clk_core with the macro pins stays within 0.5 ns. The macro's inputs lose the same 0.25 ns of setup. Their drivers are the macro pin registers, and A_MEN, A_WEN and A_REN, which need 0.45 to 0.97 ns of setup, keep more than 4 ns at every stage. No port register takes an earlier branch. The clock script holds each macro's lead at the slow corner of the functional mode to 0.15 to 0.40 ns and to more than zero elsewhere.

Power. The latency buffer writes each of its macros in every third core cycle while the receive path runs, 40.08 MHz, and the workload run reads one four-row window a microsecond. A write costs 80.0 pJ in the 512-row macro and 110.9 pJ in the 1,024-row one at the typical corner, so the writes alone draw 9.62 mW in kiruna_drs and 13.34 mW in the derivative. Sign-off's power check prices each conditional internal-power entry of a macro's clock pin by the product of the probabilities of its pins, as if they were independent, so a write (A_MEN and A_WEN high and A_REN low) counts in 0.118 of the cycles where the workload writes in 0.333 of them, and the derandomizer and frame-buffer macros are undercounted in the same way. The project's own figure counts each macro port's accesses by type in a simulation of the workload run and prices them by the Liberty's energy of each type at sign-off's power corner (``make macro-power-2.1``, ``make macro-power-long-1.0``). The block's corrected power is sign-off's figure with its macro internal power replaced by that count. The goals are set on sign-off's figure: 16.5 mW for release 2.1 and 18.0 mW for the derivative, whose larger macros add about 1.4 mW as sign-off prices them and about 4 mW as the block draws them.

The targets of kiruna_drs_long 1.0 are release 2.1's on its own layout, with the clock spread and insertion counted with the macro pins and taps, and:

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
   * - LATENCY range
     - 5 to 906 BX, a 10-bit field
   * - latency-buffer read path at the slow corner, with the macros' clock 0.25 ns ahead of their capture registers
     - met at every stage from the tree on
   * - clk_core spread with the macro pins, and latest insertion
     - at most 0.5 ns, at most 2.7 ns
   * - power at the workload run, sign-off's figure with the taps
     - at most 18.0 mW, with the corrected figure beside it
   * - core and die
     - 1,543.20 x 2,313.36 um core, 52% utilization at the floorplan, die 1,552.80 x 2,320.92 um

Make targets
------------

build/ holds every result and is made afresh from the committed files. The targets below build and check each release from a clean checkout.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make test``
     - the checks of every landing, run side by side in steps with their logs and times in build/test: sign-off's lock, design, bench, coverage and mutant checks of release 2.3 (its own bench) and the bench of release 1.0, the flows of releases 1.0 and 2.0 through placement with their floorplan checks and spoiled copies, the ECO of release 1.1 and the spare stage of release 1.2, equivalence of the placed netlists of releases 1.0 and 2.0 and of release 1.2's final netlist with their RTL, the flows of release 2.3 and kiruna_drs_long 1.2 through placement with the steps of the next row, the early sign-off runs of releases 1.0, 1.2, 2.0.2 and 2.3 and of kiruna_drs_long 1.2 (the last two on their globally placed designs), release 2.1's netlist digest on a spoiled copy, the predictor model, the mutant proofs of release 1.0, the link rule on the schedulers of releases 1.1 and 2.0 with the copies without the wait, the reset-start test on release 2.0's RTL with its spoiled gates, the reset proofs of releases 2.0 and 2.2 with their spoiled awake terms, the receive start's proofs of release 2.3 and its two-clock pause property at the coarse bound, with their spoiled copies, the spoiled units of the formal comparison, and for kiruna_drs_long 1.2 its bench and the formal comparison of its RTL at 512 rows with release 2.3's and its spoiled copies
   * - ``make test-equivalence-kiruna_drs``, ``make test-floorplan-kiruna_drs``, ``make test-equivalence-kiruna_drs_long``, ``make test-floorplan-kiruna_drs_long``
     - the steps of ``make test`` for the delivered blocks, release 2.3 and kiruna_drs_long 1.2: the placed netlist, which is the last that CI builds, proved equal to the block's RTL, and the floorplan and scan check of the placed design with its spoiled copies. The cases are those of ``tests/cases/delivered``, release 1.0's corridor, macro, chain and output-gate cases, and release 2.0's macro case for release 2.1 or ``tests/cases/long_floorplan`` for the derivative. Each case must change the design and make the check fail with the text of its first line. A new release of a block changes only the block's ``CI_STAGE_``, ``CI_FLOW_``, ``CI_RESULTS_``, ``CI_FLOORPLAN_`` and ``CI_CASES_`` variables in the Makefile
   * - ``make release-2.0.1-sources``
     - release 2.0.1's bench, which is release 1.1's with ``release/2.0.1/bench.patch``, in build/release-2.0.1/src
   * - ``make release-2.0-flow``, ``make release-2.0``
     - the flow of release 2.0 to GDS, and its spare stage to the final layout and GDS
   * - ``make``, ``make release-1.1``, ``make release-1.2``
     - the flow of release 1.0 to GDS, the ECO of release 1.1 on it to GDS, and the spare stage of release 1.2 on that to GDS
   * - ``make signoff``
     - release 2.3, synthesized from its RTL and built by its flow and spare stage inside the boundary of release 1.2's final layout, the sign-off command on the final layout, the project's own sign-off scripts, the spare script with the usable-clock tables and its spoiled layouts and tables, the floorplan check of the final layout, the final DEF and GDS against ``release/2.3/layout.sha256`` with a spoiled GDS, the verification of release 2.3's RTL (predictor model, proofs and reset tests of ``release/2.3/verification.mk``), the power report, the hand-off with its checks, its spoiled files, the checksums of ``release/2.3/handoff.sha256`` and the SPEF check with its cases, the flow-against-sign-off table and the estimates with their spoiled inputs, and the macro power of release 2.3 with its spoiled counts, then ``make signoff-long-1.2``
   * - ``make signoff-long-1.2``
     - kiruna_drs_long 1.2, the RTL of release 2.3 with the derivative's patch, synthesized and laid out by ``long/1.2`` to its final layout and GDS, with the same checks as ``make signoff-long-1.0`` on its own files (``long/1.2/layout.sha256``, ``long/1.2/handoff.sha256``)
   * - ``make signoff-2.2``
     - release 2.2 as ``make signoff`` signed it off before, under ``signoff/2.2/kiruna_drs.toml``, with its hand-off in build/handoff-2.2
   * - ``make signoff-long-1.1``
     - kiruna_drs_long 1.1, the RTL of release 2.2 with the derivative's patch, under ``signoff/long-1.1/kiruna_drs_long.toml``, synthesized and laid out by ``long/1.1`` to its final layout and GDS, with the same checks as ``make signoff-long-1.0`` on its own files (``long/1.1/layout.sha256``, ``long/1.1/handoff.sha256``)
   * - ``make signoff-2.1``
     - release 2.1 as ``make signoff`` signed it off before, under ``signoff/2.1/kiruna_drs.toml``, with its hand-off in build/handoff-2.1
   * - ``make release-2.3-sources``, ``make release-2.3-bench``, ``make long-1.2-sources``, ``make long-1.2-bench``
     - the RTL and bench of release 2.3 in build/release-2.3/src, its bench of counts in build/release-2.3/src/tests, and the RTL and bench of kiruna_drs_long 1.2 in build/long-1.2/src
   * - ``make release-2.3-flow``, ``make release-2.3``, ``make long-1.2``
     - the flow of release 2.3 to the final layout, its spare stage to the final layout and GDS, and the same for kiruna_drs_long 1.2
   * - ``make verification-2.3``, ``make rx-start-proof-2.3``, ``make rx-pause-proof-2.3``, ``make reset-proofs-2.3``, ``make gating-proofs-2.3``, ``make reset-start-2.3``, ``make predictor-model-2.3``, ``make long-1.2-rtl-equivalence``
     - release 2.2's proofs and tests on release 2.3's RTL, or on files shown unchanged from release 2.2's, each with its ``-fault`` target of spoiled copies, the receive start's properties and the two-clock pause property of release 2.3 (``RX_PAUSE_BOUNDS_2_3=coarse`` runs the shorter bound alone), and the derivative's RTL at 512 rows against release 2.3's
   * - ``make correlation-2.3``, ``make check-spares-2.3``, ``make check-floorplan-2.3-final``, ``make check-layout-2.3``, ``make layout-digests-2.3``, ``make handoff-digests-2.3``, ``make views-table-2.3``, ``make picture-2.3``, ``make power-report-2.3``, ``make macro-power-2.3``
     - release 2.3's copies of release 2.2's targets, with its views against release 2.2's in ``doc/views_2_3.csv``; the derivative's have the suffix ``-long-1.2``
   * - ``make release-2.2-sources``, ``make release-2.2-bench``, ``make long-1.1-sources``, ``make long-1.1-bench``
     - the RTL and bench of release 2.2 in build/release-2.2/src and of kiruna_drs_long 1.1 in build/long-1.1/src
   * - ``make release-2.2-flow``, ``make release-2.2``, ``make long-1.1``
     - the flow of release 2.2 to the final layout, its spare stage to the final layout and GDS, and the same for kiruna_drs_long 1.1
   * - ``make verification-2.2``, ``make order-proof-2.2``, ``make reset-proofs-2.2``, ``make gating-proofs-2.2``, ``make reset-start-2.2``, ``make predictor-model-2.2``, ``make rx-start-proof-2.2``, ``make room-proof-2.2``, ``make uplink-reset-proof-2.2``, ``make long-1.1-rtl-equivalence``
     - release 2.0's proofs and tests on release 2.2's RTL, each with its ``-fault`` target of spoiled copies, the properties of the receive start, the readout's room and the uplinks after a core reset, and the derivative's RTL at 512 rows against release 2.2's
   * - ``make correlation-2.2``, ``make check-spares-2.2``, ``make check-floorplan-2.2-final``, ``make check-layout-2.2``, ``make layout-digests-2.2``, ``make handoff-digests-2.2``, ``make views-table-2.2``, ``make picture-2.2``, ``make power-report-2.2``, ``make macro-power-2.2``
     - release 2.2's copies of release 2.1's targets below, with its views against release 2.1's in ``doc/views_2_2.csv`` (its hand-off named with ``HANDOFF=build/handoff-2.2``); the derivative's have the suffix ``-long-1.1``
   * - ``make signoff-long-1.0``
     - kiruna_drs_long 1.0 under ``signoff/long-1.0/kiruna_drs_long.toml``, synthesized and laid out by ``long/1.0`` to its final layout and GDS, the sign-off command on it, the seven sign-off scripts with the macro lead and its spoiled bound, the spare script with its spoiled layouts and tables, the floorplan check of the final layout and its spoiled placed designs, the final DEF and GDS against ``long/1.0/layout.sha256`` with a spoiled GDS, the formal comparison at 512 rows with its spoiled copies, the macro power, the power report, the hand-off with its checks and the checksums of ``long/1.0/handoff.sha256``, the SPEF check with its cases, and the correlation with its spoiled inputs
   * - ``make long-1.0-sources``, ``make long-1.0-bench``, ``make long-1.0``, ``make long-1.0-timing``
     - the derivative's RTL and bench in build/long-1.0/src, its flow and spare stage to the final layout and GDS, and the flow's last report on the kit's extraction
   * - ``make long-1.0-rtl-equivalence``, ``make long-1.0-rtl-equivalence-fault``, ``make long-1.0-lint``
     - the patched RTL at 512 rows against release 2.0's, the same on two spoiled copies, which must be found unequal, and Verilator's lint at 1,024 and 512 rows
   * - ``make macro-power-2.1``, ``make macro-power-long-1.0``, ``make macro-power-case``
     - the macros' internal power from their accesses counted in the workload run, the corrected block power beside sign-off's, and four spoiled count files that must fail
   * - ``make check-floorplan-long-1.0-placed``, ``make check-floorplan-long-1.0-cases``, ``make correlation-long-1.0``, ``make check-spares-long-1.0``, ``make handoff-long-1.0``, ``make handoff-spef-check-long-1.0``, ``make picture-long-1.0``, ``make power-report-long-1.0``
     - the derivative's floorplan check and its cases, correlation, spare check, hand-off and SPEF check, the picture of its final layout (``doc/layout_long.png``) and its power by unit
   * - ``make signoff-2.0.2``
     - release 2.0.2 as ``make signoff`` signed it off before: release 2.0's flow and spare stage, its final layout against release 2.0's digests, and its hand-off against ``release/2.0.2/handoff.sha256`` in build/handoff-2.0.2
   * - ``make signoff-1.2``, ``make signoff-1.1``, ``make signoff-1.0``
     - the same for releases 1.2, 1.1 and 1.0, from their own sources and configurations
   * - ``make handoff``
     - GDS, LEF, Liberty at three corners for each mode, netlist, SPEF per corner, SDC per mode and the hold report by domain pair of release 2.3 in build/handoff, on the kit's own extraction, each file checked and held to the checksums of ``release/2.3/handoff.sha256`` (integration notes, section Hand-off)
   * - ``make handoff-cases``
     - the spoiled LEF, views, constraints, hold rows, GDS and checksum list that the hand-off checks must fail
   * - ``make handoff-2.0``, ``make handoff-1.2``, ``make handoff-1.1``, ``make handoff-1.0``
     - the hand-off of the earlier releases as released, on the router's extraction, in build/handoff-2.0, -1.2, -1.1 and -1.0
   * - ``make handoff-2.0.2``, ``make handoff-digests-2.1``, ``make handoff-digests-2.0.2``
     - release 2.0.2's hand-off with its checks and checksums in build/handoff-2.0.2, and the committed checksums of release 2.1's and release 2.0.2's hand-offs, written again from a hand-off whose other checks passed
   * - ``make release-2.1-flow``, ``make release-2.1``, ``make release-2.1-timing``
     - the flow of release 2.1 to the final layout, its spare stage to the final layout and GDS, and the flow's last report on the kit's extraction of it in build/release-2.1/timing
   * - ``make correlation-2.1``, ``make correlation-2.1-cases``
     - the flow's last report against sign-off's endpoint slacks and the global route's estimates against the final extraction, with misses that signoff/pending does not list failing, and their spoiled inputs
   * - ``make check-spares-2.1``, ``make check-spares-2.1-cases``, ``make check-floorplan-2.1-final``
     - the spare script on release 2.1's final layout with the usable-clock tables of the six modes and corners, its spoiled layouts and tables, and the floorplan and scan check of the final layout
   * - ``make rc-fit-2.1``, ``make check-rc-2.1``
     - the wire values of ``release/2.1/wire_rc.tcl``, written from release 2.0's stages and release 2.0.2's hand-off, and written again and compared
   * - ``make check-netlist-2.1``, ``make check-netlist-2.1-case``, ``make check-layout-2.1``, ``make check-layout-2.1-case``, ``make layout-digests-2.1``
     - release 2.1's netlist against release 2.0's digest and a spoiled copy, its final DEF and GDS against ``release/2.1/layout.sha256`` and a spoiled GDS, and those digests written again
   * - ``make views-table-2.1``, ``make picture-2.1``, ``make power-report-2.1``
     - release 2.1's views against release 2.0.2's in ``doc/views_2_1.csv``, the picture of its final layout (``doc/layout.png``), and its power by unit
   * - ``make views-table-2.0.2``, ``make handoff-compare-2.0``, ``make handoff-compare-1.2``, ``make handoff-compare-1.1``
     - release 2.0.2's views against release 2.0's, port by port, with every figure that moved by 0.020 ns or more in ``doc/views_2_0_2.csv``, release 2.0's views against release 1.2's with the leakage of both and the table ``doc/views_2_0.csv``, and likewise release 1.2's views against 1.1's and 1.1's against 1.0's
   * - ``make power-report-2.0``, ``make power-report-1.2``, ``make power-report-case``
     - the power of a release's sign-off run by unit, register group and clock tree, and a spoiled netlist that must stop the report
   * - ``make reset-proofs``, ``make reset-proofs-fault``, ``make order-proof-2.0``, ``make order-proof-2.0-fault``
     - the reset of each gated unit from any start state and the copies with an awake term removed, and release 1.1's order proof on release 2.0's scheduler with its two copies without the wait
   * - ``make check-layout-2.0.1``, ``make check-layout-2.0.1-case``
     - the final DEF and GDS against the digests of release 2.0's (``release/2.0.1/layout.sha256``, the GDS without its header dates), and a DEF with one instance moved that must fail
   * - ``make handoff-spef-check``, ``make handoff-spef-check-cases``, ``make handoff-spef-trial``
     - every port figure of the hand-off netlist on the hand-off SPEF against sign-off's parasitics, in both modes at every corner, held to 0.020 ns, the spoiled SPEF files and figures that must fail it, and the same check on the router's own extraction with the kit's resistances, which fails (run record 28)
   * - ``make gating-proofs``, ``make gating-proofs-fault``, ``make reset-start``, ``make reset-start-fault``, ``make counts-rtl``
     - the formal comparison of each gated unit with release 1.1's and its spoiled units, the reset-start test on the RTL and the netlist and its spoiled gates, and the counts bench on the RTL
   * - ``make check-spares-2.0``, ``make check-spares-2.0-cases``, ``make check-floorplan-2.0``, ``make check-floorplan-2.0-final``
     - the spare script on release 2.0's final layout, with the gated clock leaves apart, and on its spoiled copies, and the floorplan and scan check with the macros held to release 1.2's places
   * - ``make check-spares-1.2``, ``make check-spares-1.2-cases``, ``make global-route-1.2``
     - the spare script on release 1.2's final layout and on its spoiled copies, and a fresh global route of the final placements of releases 1.1 and 1.2
   * - ``make spare-places``, ``make picture-spares``, ``make picture-spares-2.0``
     - the places of release 1.2's spare and tie cells (``doc/spares.csv``) and their map (``doc/layout_spares.png``), and the map of release 2.0's clusters in build/
   * - ``make backlog-1.0``, ``make backlog-1.1``
     - the backlog of design review case 21 with the release 1.1 bench on either release's RTL
   * - ``make order-proof``, ``make order-proof-fault``, ``make model``, ``make model-fault``
     - the proofs of the link rule and of the start order on release 1.1's scheduler, the copy without the wait that must fail them, and the Murphi model of the link choice with and without the wait (outside CI)
   * - ``make picture-2.0``, ``make picture-1.2``, ``make picture-1.1``, ``make picture-units``, ``make congestion-map``
     - the picture of release 2.0's final layout, written to ``doc/layout.png`` over release 2.1's (``make picture-2.1``), as ``make picture-1.2`` writes release 1.2's, the region of release 1.1's change (``doc/layout_eco.png``), the standard cells by unit of release 1.0 (``doc/layout_units.png``), and the global route's demand against its capacity
