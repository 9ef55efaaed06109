Emory-AMC implementation plan
=============================

Emory-AMC is the memory-request coalescer of one HBM3 channel of the accelerator. It takes vector requests from four
network ports, turns each request into the fewest 64-byte bursts, issues them to the channel's controller and PHY
macro, and returns read words to the requesting lanes in request order. The sort-then-merge aggregation and the
read and write reorder networks follow the aggregating memory controller of Reusable OpenCL FPGA Infrastructure,
chapter 4, sections 4.3.1 to 4.3.3. The block is built in ASAP7 for 1.0 GHz at the SS corner (0.63 V, 100 C). What
is seen at the ports and registers is specified in the interface specification (doc/interface.rst).

Levels
------

==========  ===============  ===================  =================  ============  ============================
Level       Module           Instances            Synthesized cells  Routed cells  Memories
==========  ===============  ===================  =================  ============  ============================
top         ``emory_amc``    1                    29,953             83,016        8 x ``fakeregfile_64x64``
partition   ``amc_slice``    ``u_slice0`` to 3    25,369 each        34,593 each   6 x ``fakeregfile_64x64``
black box   ``hbm_mc_phy``   ``u_phy``            none               none          none
==========  ===============  ===================  =================  ============  ============================

The counts are standard cells without taps or memories, measured on the frozen RTL (see `Measured size`_). The
specification estimated 24,000 cells for the slice and about 12,000 for the top. The slice is hardened once and
placed four times. Its abstract (LEF and Liberty at SS, TT and FF) is what the top is placed and timed with.
``fakeregfile_64x64`` is the kit's two-port memory of 64 words of 64 bits with a bit write mask, 8.36 x 28 um, with
its pins on one edge. It has a typical timing view only, so its arcs carry a 10% derate and every figure that rests
on it is an estimate.

Slice pipeline
--------------

A slice accepts one request per cycle on its request link and issues at most one burst per cycle.

#. Ingress. The request registers sit at the link pins. An accepted request gets a queue index. Its write data go
   to four memories, and its byte enables, lane mask, write flag and tag to a fifth.
#. Sort. An 8-input odd-even merge network of 19 compare-exchange units in 6 levels orders the lanes by burst
   address and carries each lane's number and word. It is registered after every second level. Masked lanes sort
   last.
#. Sorted-request FIFO. It decouples the sort from the merge. ``reqN_ready`` is driven from a register by a credit
   count that covers every request in the sort stages and the FIFO, so the FIFO is as deep as that credit loop and
   one request per cycle is sustained.
#. Merge. The seven neighbour compares are made one stage ahead. The merge loop holds the pending-lane mask,
   selects the first pending sorted lane, takes the run of equal neighbours as one burst and clears it, one burst
   per cycle. This loop is the one timing loop of the slice that cannot be pipelined.
#. Write reorder. For each burst byte the highest-numbered lane of the burst that targets that word and enables
   that byte supplies the byte and sets its mask bit. The lane data are read from the queue memories once per
   request and held for all its bursts.
#. Burst out. Bursts wait in an output queue. Each burst that enters it is reported to the top's arbiter with its
   type, and each grant launches the oldest burst two cycles later.
#. Read tracker. Each launched read burst writes its per-lane word select and valid bits, tag and last flag into
   the sixth memory, a FIFO of up to 64 outstanding bursts.
#. Read reorder. Each returned burst pops the tracker head, which is prefetched, and each lane selects its word.
   Beats wait at the ``rspN_*`` pins in a return FIFO, whose free entries are offered to the top as credits.

``WORDS_PER_PASS`` sets how many burst words the write and read reorder networks handle in one cycle. At 16 a burst
takes one pass. At 8 it takes two, and a slice's coalesced rate halves, while four busy slices still fill the
macro's port. It is set after the first synthesis to bring the slice nearest its planned size.

An empty read (lane mask 0) is issued as an ordinary read burst with no lanes. It passes through the output queue in
order, takes a return buffer entry, a tracker entry, a credit and a return bus cycle like any other read, and its
beat carries no data. This keeps its beat in its place in request order.

Top
---

The arbiter sits in the hub next to the macro. It keeps for each slice a FIFO of the types of the bursts that the
slice has reported and not yet been granted, and grants one slice per cycle round robin among the slices whose
oldest burst is eligible. A write is eligible whenever it is queued. A read is eligible only when the return buffer
has a free entry, which the grant reserves, and the slice holds fewer entries than its share (48 of 64 after
reset). Below a reserve of 16 free entries a slice gets a new entry only while it holds fewer than 4 (the floor),
whatever its return link has done. Stalled slices then hold at most 48 entries taken above the reserve and 4 each
below it, so at least 4 entries stay free and every slice that holds fewer than 4 is granted. A slice whose oldest burst is a blocked read is not granted, so its later writes wait behind it, while the
other slices go on. The arbiter stops granting when the skid FIFO in front of the macro could not absorb every burst
already granted, so no burst is lost while ``cmd_ready`` is low.

The pair stage under each column of slices forwards the burst of whichever of its two slices was granted, through
a register. It holds no queue. The hub holds the skid FIFO, the command registers at the macro's input pins and the
capture registers at its output pins.

The return order records the slice of each granted read and keeps a queue of return buffer entries for each slice,
so that one stalled return link does not block the others. The return buffer of eight memories side by side holds
64 bursts of 512 bits. Read data are captured at the macro pins and written to the entry that was reserved for them.
When the captured burst is the oldest of its slice and that slice holds a return credit, the capture register feeds
the return bus directly. One 512-bit return bus with a valid for each slice runs back along the spine, with one
pipeline register under each column, so that each register drives only the two slices above it.

A read holds its entry from grant to the end of its drain, about 8 cycles plus the macro's read latency. With a read
latency of 32 cycles one slice can stream reads at one burst per cycle within its share of 48, and a slice whose
return link stalls holds at most its share.

The register ring node forwards flits and answers accesses to its registers in one ``ring_clk`` cycle from copies
held in the ring domain. Configuration writes reach the main domain through a request and acknowledge handshake
with held data. Counter values reach the ring domain through a snapshot handshake.

Clocks
------

=============  ==============  ===========  ============  =================  =====================================
Clock          Port            func         shift         Uncertainty        Drives
=============  ==============  ===========  ============  =================  =====================================
``clk``        ``clk``         1.000 ns     10 ns         30 ps setup,       slices, arbiter, return path, macro
                                                          8 ps hold
``ring_clk``   ``ring_clk``    5.000 ns     10 ns         30 ps setup,       register ring node
                                                          8 ps hold
=============  ==============  ===========  ============  =================  =====================================

The two clocks are asynchronous. Every crossing goes through a two-flop synchronizer or a handshake with held data,
and is bounded by a ``set_max_delay`` of one ``clk`` period with a false path on hold. Clock gates are instantiated
through one wrapper around ``ICGx1_ASAP7_75t_R``. Its test enable is ``scan_en``, and its enable is forced on while
the domain is in reset, because every register uses the synchronous reset and a gated register would otherwise keep
its old value through reset.

Resets
------

Each domain has its own reset port, ``rst_n`` for ``clk`` and ``ring_rst_n`` for ``ring_clk``. Assertion and release
both pass through a two-flop synchronizer, so every register and every clock-gate enable sees both edges on a timed
clock edge. Registers use the synchronized reset synchronously, because no ASAP7 scan flop has an asynchronous
reset, and an asynchronous assertion that reached some flops of a register before a clock edge and others after it
could leave a half-cleared transfer at an output. The main domain's reset is distributed from registers after the
synchronizer, to the hub and the ring node's main side and to each slice's ``rst_n`` pin.

A reset of the main domain alone clears the slices, the arbiter, the return buffer state, the counters and the
configuration, and holds the macro's ``rst_n`` low, so that the macro drops its outstanding commands. All requests
and beats in flight are dropped, and every ``reqN_ready`` is held low until after release. The macro's ``rst_n``
follows the hub's reset by one edge, so the hub takes ``rd_valid`` as low and ``cmd_ready`` as high from the edge
on which its reset acts up to the edge on which the macro first samples ``rst_n`` high again. Whatever the reset's
length, a read that the macro returns, or a stall that it shows, around the reset then reaches no register that has
already left reset. The ring keeps forwarding
flits, and an access to this node meanwhile completes with an error status.

A reset of the ring domain alone clears the ring node. Flits that arrive while it is held and on the first two
``ring_clk`` edges after release are dropped, those for other nodes too, and the ring master repeats them after its
time-out. After release the node reloads its copy of the configuration from the main domain, which is untouched.

Modes
-----

In ``func`` both ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1 and both clocks toggle at 100 MHz from
their own ports. While ``scan_mode`` is 1 the macro's ``rst_n`` is held low and ``cmd_valid`` is forced low after the
last register, so shifted data never reach the channel. Each chain holds registers of one clock domain only, so no
lockup latch is needed. There are four chains in each slice and four in the top (three on ``clk``, one on
``ring_clk``), 20 in all. No chain ends on a synchronizer's first stage. The chains are stitched by location after
the first global placement.

Floorplan
---------

The die is an L in a W x H = 2:1 box, with the north-east 0.4W x 0.5H notched for the neighbouring channel's network
router. The four slices fill the west leg in two rows and two columns. ``u_slice0`` (MY) and ``u_slice3`` (R0) form
the upper row, ``u_slice1`` (R0) and ``u_slice2`` (MY) the lower row, so that the link pins of every slice face north
and its spine pins face south, and the two columns mirror each other about the middle channel.

The first outline comes from the planned slice of about 150 x 87 um at 48% utilization. Across the west leg:

===================================  ==========
Item                                 Width
===================================  ==========
``u_slice0`` and ``u_slice1``        150 um
middle channel                       12 um
``u_slice3`` and ``u_slice2``        150 um
corridor beside ``u_slice3``         12 um
west leg (0.6W)                      324 um
===================================  ==========

so W = 540 um. From south to north:

===================================  ==========
Item                                 Height
===================================  ==========
spine strip                          65 um
``u_slice1`` and ``u_slice2``        87 um
row channel                          12 um
``u_slice0`` and ``u_slice3``        87 um
north margin                         20 um
die height H                         271 um
===================================  ==========

so H is about 270 um, which keeps the 2:1 box (540 x 270 um, 116,640 um2 less the notch's 216 x 135 um).

The floorplan script derives the outline again from the placed slice, 160.164 x 93.96 um at 48% utilization, and
from the spine strip's wire count (1,748 wires at 22 usable tracks per um, 79.45 um, rounded up to rows as 79.65 um).
This gives a box of 599.400 x 299.700 um with the notch from (359.640, 149.850) to the north-east corner, channels of
11.88, 11.664 and 11.88 um, a corridor of 26.24 um and a north margin of 20.25 um. The die is the L itself (a
polygon of six vertices), and the core is the same L inset by 1.08 um. The outline joins the limits at RTL freeze.

=========  ================================================================================  ===============
Outline    Vertices (um), counter-clockwise from the south-west corner                       Area
=========  ================================================================================  ===============
die        (0, 0), (599.400, 0), (599.400, 149.850), (359.640, 149.850),                      143,712.1 um2
           (359.640, 299.700), (0, 299.700)
core       (1.080, 1.080), (598.320, 1.080), (598.320, 148.770), (358.560, 148.770),          141,774.8 um2
           (358.560, 298.620), (1.080, 298.620)
=========  ================================================================================  ===============

The bounding box of the die is 599.400 x 299.700 um (179,640.2 um2), and the notch takes 239.760 x 149.850 um of it.

The first routed top used 27 usable tracks per um (a strip of 68.31 um in a die of 576.720 x 288.360 um). Its global
route had no overflow, but the detailed router ended at 1,639 violations, most of them in the strip under the east
column. Global routes of that layout with 30% of the tracks on M2 to M5 held back overflowed there by about 66
tracks across the strip, against about 2,950 left, since the strip also carries the column registers' own wires
between the slice pins and the registers. At 22 usable tracks per um the strip is 11.3 um higher and the detailed
router closes it (see the top's sign-off record).

Links. ``u_slice0`` connects straight up through the north margin. ``u_slice1`` and ``u_slice2`` are reached on M7
over the slice above them, the only layer that the top can use over a partition. Each slice's link pins lie on its
north edge within its east 70% in R0 (its west 70% when mirrored), which gives about 1,600 M7 tracks for 842 wires,
less the top's M7 power shapes. Slice 3's 565 request-link wires enter on the north edge east of slice 2's pins, and
only its 277 return-link wires enter from the notch's west edge, through the corridor and the 20 um margin. The
corridor needs 12 um, which hold about 325 usable vertical tracks, and is 26.24 um wide once the strip sets the
die's height. The margin has about 540 usable horizontal tracks, so both carry the 277 wires, where all 842 would
not fit. Along the die edge the link pins are in slice order, west to east and then down
the notch.

Test pins. ``scan_en``, ``scan_mode`` and every ``scan_in`` enter on the west edge. The scan outputs of the west
column's chains (``scan_out[7:0]``, slices 0 and 1) leave on the west edge too, and the others on the east edge. In
``func`` every port is held to half the clock period, and the path from ``u_slice0``'s chain ends to the east edge,
about 600 um, missed that by about 200 ps after placement, while the west edge is within 100 um of both slices of
the column.

Spine. The buses of the upper slices cross the row channel on M7 and run over the lower slices to the spine strip.
Each slice carries about 1,120 spine wires. The busiest part of the strip, under the east column, carries both pair
streams and the return bus, about 1,750 wires on M2, M4 and M6 at about 22 usable tracks per um, so the strip is
about 80 um high. Each column's pair stage and return bus register stand in the strip under that column, because the
slices leave the top 200 ps from their burst pins and 300 ps to their return pins, while the hub's side of both
registers has the whole cycle.

Hub. The area between the macro's north edge and the notch holds the arbiter, the skid FIFO, the capture registers
and the eight return-buffer memories, next to the macro's pins. ``hbm_mc_phy`` (130 um along the south edge, 45 um
high) sits on the south edge under the notch with its PHY side south and a 4 um halo. Its signal pins are on its
north edge.

Clock tree. ``clk`` enters on the west edge and runs in a trunk along the strip to the hub and up to each slice's
clock pin. The macro's clock pin is clocked 30 to 60 ps before the hub registers that face it, inside the 80 ps
window, which gives hold at its inputs (30 ps plus 8 ps of uncertainty against about 33 ps of clock-to-output at the
fast corner) at the cost of setup, which has 700 ps to spare. Insertion delay to every register, inside the slices
too, is at most 600 ps. A lead made of cells is about 0.55 times as long at the fast corner as at the slow one, so
the window holds at both corners only for a slow lead of about 53 to 60 ps. The macro's branch is therefore fed
beside the macro from the clock input of the facing registers' clock gate, and a short chain of delay buffers is
chosen by measuring the lead at both corners.

Power. The slices are routed on M1 to M6 and their grid ends in M6 straps, with M5 and M6 straps over their memories.
The top is routed to M7 and has an M8 and M9 mesh, fed from bump sites on M9 whose pitch is an assumption stated in
the integration notes. The 10 um M9 strip along the macro's south edge stays free for its own supply bumps. The
static IR-drop limit of 3% is split as 2.5% for the top and 0.5% inside a slice, because the drops of the two levels
add.

Budgets
-------

=======================================  ============================================================================
Path                                     Budget
=======================================  ============================================================================
request link into a slice                input delay 500 ps, so about 440 ps of top wiring and slice logic to the
                                         first register after uncertainty and setup
return link out of a slice               output delay 450 ps, from a register at the pins
ready of each link                       500 ps on ``reqN_ready`` and 450 ps on ``rspN_ready``
ring ports                               40% of the ring period, 2.0 ns
hub register to macro input              1,000 - 180 - 30 ps less skew, so the registers stand beside the pins
macro output to capture register         1,000 - 260 - 30 ps less setup and skew
read return, uncontended                 macro output, capture, return bus register (bypass), spine register, slice
                                         input register, read reorder and output register: 5 cycles, 7 without the
                                         bypass, 8 at most
Vt                                       SLVT at most 35% of cells at each level
=======================================  ============================================================================

RTL freeze
----------

The RTL is frozen at commit 50fd5dd, the RTL of the first full pass of both levels: the slice's RTL as signed off,
and the top's with one return bus register under each column. From then on an RTL change needs a reason from a
report, a review finding or a failing test, and its commit names that reason. The outline of the floorplan above
(die and core) belongs to the frozen design.

Measured size
-------------

Both levels were synthesized from the frozen RTL with ``WORDS_PER_PASS`` at 8, the top with the slices and the macro
as black boxes. With four routed slices and the routed top, the whole block has 221,388 placed cells besides its
taps, where the specification estimated about 108,000. The plan takes the measured counts as the size of each level.

Each level was also divided into its units, and each unit was synthesized alone by the flow's synthesis script with
the libraries, dont-use list, register policy and layout estimate of its level. Its clocks have the level's period
and uncertainty, and every other port has an input or output delay of half the period. Logic that a module holds
between its units was synthesized with those units as black boxes, and a unit of several instances was synthesized
once. The level's flat netlist keeps the instance path in the name of every flop, clock gate and memory, so these
were also counted by path, and they agree with the units alone. Its logic cells carry no path, so logic is counted
by unit only from the units alone. A unit alone is not simplified across its borders, and its port paths are timed
to half the period. The units add up to a little more than the level synthesized whole, all of it in logic.

The estimates counted too few wide registers, and the register policy that keeps every register for the equivalence
and RTL checks accounts for only 8 cells in the slice and 279 in the top. The slice had been estimated at about
8,000 flops and 16,000 other cells, but its burst queue, return FIFO and sorted-request FIFO alone hold whole
bursts, beats and sorted requests in 7,598 of its 11,278 flops. In the top, 8,704 of the 12,414 flops are on the
512-bit burst and return paths, in the eight-entry skid FIFO with the command registers, the pair stages, the
capture and return bus registers and the spine registers, and the return order and the ring node add 12,691 cells.

The layout adds far more to the top than to the slice. Scan replaces every flop by a scan flop of the same count and
adds cell area only. The slice then gains mostly hold cells and the top mostly buffers, most of them at placement.
The layout counts are those of the runs named below, which were not repeated for this section, and no unit was laid
out alone, so the layout's cells are given by level only.

.. include:: unit_counts.rst
