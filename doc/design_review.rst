Design review
=============

The plan was reviewed against the specification by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across the boundaries and corners, the clock and power plans, and the design's own
hazards. Each finding below gives the failing case, its severity, the fix that the plan took and the test or run
that covers it. Bench runs are named by their ``+test`` plusarg. A finding whose test fails, or whose run has not
been made yet, is listed as open in the README and in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 30 24

   * - Item
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - DR-1
     - serious
     - ``rsp0_ready`` held low: slice 0 fills its buffer share, its next read waits at the head of a shared queue, and slice 1's writes wait behind it. Two stalled links stop the others.
     - The hub grants one slice per cycle end to end. A read is granted only with a free entry and within the slice's share. The pair stages hold no queue.
     - bench ``rsp_stall`` (one, then two return links stalled for 10,000 cycles while the others stream); Murphi message model
   * - DR-2
     - serious
     - One slice streaming reads with a 40-cycle latency and a share of 32 reaches only about 0.74 bursts per cycle.
     - Share of 48 of 64 after reset, model read latency 32 by default, and the read loop stated in the plan.
     - bench ``stream`` (rate checked against ``WORDS_PER_PASS``)
   * - DR-3
     - serious
     - An empty read B between reads A and C has no return path, or its beat overtakes A's, or C pops B's entry.
     - B takes a tracker entry. Since the later review (DR-16, DR-17) it is an ordinary read burst with no lanes.
     - bench ``directed`` and ``random`` (empty masks)
   * - DR-4
     - serious
     - The spine strip under the east column carries about 1,750 wires; 40 um gives about 1,090 usable tracks.
     - The strip is sized from its busiest section. The first routed top, at 27 usable tracks per um (68 um), left
       the detailed router's markers there, so the strip is now sized at 22 (about 80 um).
     - top global-route congestion map and overflow; floorplan check script
   * - DR-5
     - serious
     - Slice 3's 842 link pins do not fit where the 20 um margin meets the notch.
     - A 12 um corridor between ``u_slice3`` and the notch; see DR-20 for the final split.
     - top pin placement, global route in the corridor and margin; pin-side check
   * - DR-6
     - serious
     - Credit loops at each hop need 18 to 24 queue entries of about 600 bits, 25,000 to 30,000 top cells.
     - End-to-end grants leave the pair stages as registered muxes and one skid FIFO in the hub.
     - first synthesis count of each level (runs/)
   * - DR-7
     - serious
     - A 4-entry sorted-request FIFO with a 9 to 10 cycle credit loop accepts about 0.4 requests per cycle.
     - The sort registers after every second level and the FIFO is as deep as the credit loop.
     - bench ``stream`` and the workload's ``burst_rate``
   * - DR-8
     - serious
     - A counter behind a clock gate that is off during reset keeps its value, so ready or valid is wrong after release.
     - The clock-gate wrapper forces the clock on while the domain's synchronized reset is asserted.
     - bench ``main_reset``; gate-level simulation from random and all-ones starts; four-state check of control outputs after reset
   * - DR-9
     - serious
     - In shift the hub's command registers follow chain data and the controller accepts random commands.
     - While ``scan_mode`` is 1 the macro's ``rst_n`` is held low and ``cmd_valid`` is forced low after the last register.
     - scan shift simulation checks both pins in every shift cycle
   * - DR-10
     - minor
     - A main reset with 40 reads outstanding; the given macro figures have no reset pin.
     - ``rst_n`` with recovery and removal arcs in the macro's Liberty, drop-on-reset in the model, both stated in the integration notes.
     - bench ``main_reset``; bench ``short_reset`` (resets of one to three edges, a macro that returns a read on its first edge in reset)
   * - DR-11
     - minor
     - Flits lost around a ring reset are not specified.
     - The interface specification states the drop window and the master's repeat.
     - bench ``ring_reset``
   * - DR-12
     - minor
     - Hold at the macro inputs: 30 ps plus 8 ps against about 33 ps of clock-to-output at FF.
     - The macro's clock pin arrives 30 to 60 ps before the facing hub registers.
     - macro interface timing report at both corners; clock-window script
   * - DR-13
     - minor
     - 842 wires in a band of 45% of the slice edge.
     - The band is 70% of the edge, less the M7 power shapes.
     - top global route over the upper slices
   * - DR-14
     - minor
     - The slice's register list does not fit 125 x 77 um at 48%.
     - The estimate is built from the register list (about 150 x 87 um).
     - first synthesis count; placed utilization script
   * - DR-15
     - serious
     - Slice 0 holds read R then write W to the same burst with the buffer full. With read and write counts only, the arbiter grants W and the slice launches R with no entry, or W overtakes R.
     - The slice reports each burst's type in queue order, the arbiter keeps a type FIFO per slice and tests only the oldest type.
     - bench ``directed``; Murphi message model
   * - DR-16
     - serious
     - An empty read retired into the return FIFO without a credit overfills it; waiting for an unpromised slot hangs the port.
     - An empty read is issued as an ordinary read burst with no lanes, with an entry, a credit and a return bus cycle.
     - bench ``directed`` and ``random``
   * - DR-17
     - serious
     - An empty read sent straight to the tracker passes older bursts of a read that still wait for grants, so its beat lands inside A's.
     - The empty read passes through the output queue in order.
     - bench ``directed``
   * - DR-18
     - serious
     - An asynchronously asserted reset reaches some flops of a register before a clock edge and others after it, so a half-cleared flit or beat leaves the block.
     - Assertion and release are both synchronized for the registers and clock-gate enables.
     - bench ``main_reset`` and ``ring_reset``; timing of the reset paths at sign-off
   * - DR-19
     - serious
     - A ring access to a main-domain register needs several ring cycles but the ring cannot wait, so the answer or a forwarded flit is lost.
     - The node answers in one cycle from ring- domain copies of the configuration and the last snapshot, with an error status while a copy is invalid or a transfer pending.
     - bench ``ring`` (back-to-back accesses) and ``ring_reset``
   * - DR-20
     - serious
     - All 842 of slice 3's link wires through the corridor and margin: the margin carries about 540 and the corridor about 325.
     - Slice 3's 565 request wires enter on the north edge east of slice 2's pins; only its 277 return wires use the notch's west edge.
     - top pin placement and global route; pin-side check
   * - DR-21
     - serious
     - Links 0 and 2 stalled with the plan's shares of 48: the two slices take all 64 entries, the other ports' reads stop and their writes wait behind them. Found by the bench run ``rsp_stall`` on the first RTL.
     - Below 16 free entries a slice gets a new entry only while it holds fewer than 4 (replaced the first rule, which counted only slices with bursts waiting in the buffer; see DR-23). A lone stream is not affected.
     - bench ``rsp_stall``; bench ``directed`` (share and buffer-full cases)
   * - DR-22
     - serious
     - All 20 scan outputs on the east edge: ``u_slice0``'s chain ends are about 600 um from it, and in ``func`` the port is held to 500 ps. After placement these paths missed by 177 to 208 ps.
     - The scan outputs of slices 0 and 1 leave on the west edge, beside their scan inputs.
     - top placement and sign-off timing in ``func``; floorplan check (pin sides)
   * - DR-23
     - serious
     - The backlog rule of DR-21 counts only beats waiting in the buffer. A slice whose link stalls while its beats still fit its return FIFO has no backlog, so it takes entries down to the last one. Two such slices fill the buffer, and a third slice's read, and the write behind it, are never granted. Found by the Murphi message model at three slices (deadlock); the bench's ``rsp_stall`` pattern does not reach it.
     - Fixed. A slice takes an entry while more than 16 are free or while it holds fewer than 4, for every slice, and the backlog rule of DR-21 is gone. Stalled slices leave at least 4 entries free.
     - bench ``rsp_stall`` (one stalled port fills its return FIFO, then takes 4 entries beside another that holds its share, while ports 0 and 3 issue all their bursts); bench ``directed`` (share and floor under a long latency); ``make model`` (``messages_three`` with the floor)
   * - DR-24
     - minor
     - A share of 64: a beat frees its buffer entry when it leaves the buffer but pops the tracker some cycles later, so a new read can take the entry while the tracker still holds the old one, and the tracker then holds share + 1 reads. Found by the Murphi message model with a tracker of share places.
     - The slice's tracker has 66 places (64 in the memory, the prefetched head and a spare), so share + 1 fits. Since the fix of DR-23 a slice that holds 4 or more entries takes a new one only while more than 16 are free, so no slice holds more than 48 whatever its share.
     - bench ``ring`` (a share of 100 holds a lone port at 48 reads in flight)
