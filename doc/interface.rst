Emory-AMC interface
===================

Emory-AMC connects four network ports to one HBM3 channel. Each port sends vector requests of eight lanes on a
request link and receives read data on a return link. The block turns each request into the fewest 64-byte
bursts, issues them to the channel's controller and PHY (``hbm_mc_phy``), and returns read words to the requesting
lanes in request order. A register ring node gives access to configuration and event counters.

All link ports are synchronous to ``clk``. The ring ports are synchronous to ``ring_clk``. Every output is driven
from a register. A transfer on a valid/ready pair takes place at a rising clock edge at which both are high.

Top ports
---------

N is the port number, 0 to 3. Port N is served by slice N.

================================  =========  =====  ==============================================================
Port                              Direction  Width  Function
================================  =========  =====  ==============================================================
``clk``                           in         1      main clock, 1.0 GHz
``rst_n``                         in         1      main-domain reset, active low
``ring_clk``                      in         1      ring clock, 200 MHz, asynchronous to ``clk``
``ring_rst_n``                    in         1      ring-domain reset, active low
``reqN_valid``                    in         1      request valid
``reqN_ready``                    out        1      request accepted when high with ``reqN_valid``
``reqN_write``                    in         1      1 for a write, 0 for a read
``reqN_mask``                     in         8      lane mask, bit l enables lane l
``reqN_tag``                      in         10     request tag, returned with every beat of a read
``reqN_addr``                     in         256    lane byte addresses, lane l in bits [32l+31:32l]
``reqN_wdata``                    in         256    lane write data, lane l in bits [32l+31:32l]
``reqN_be``                       in         32     lane byte enables, lane l in bits [4l+3:4l]
``rspN_valid``                    out        1      return beat valid
``rspN_ready``                    in         1      return beat accepted when high with ``rspN_valid``
``rspN_tag``                      out        10     tag of the read request
``rspN_mask``                     out        8      lanes that this beat fills
``rspN_last``                     out        1      final beat of the read request
``rspN_data``                     out        256    lane read data, lane l in bits [32l+31:32l]
``ring_in_valid``                 in         1      ring flit valid
``ring_in_data``                  in         48     ring flit
``ring_out_valid``                out        1      ring flit valid, one ``ring_clk`` cycle after input
``ring_out_data``                 out        48     ring flit
``scan_mode``                     in         1      test mode, 0 in functional operation
``scan_en``                       in         1      scan shift enable, 0 in functional operation
``scan_in``                       in         20     scan chain inputs
``scan_out``                      out        20     scan chain outputs
================================  =========  =====  ==============================================================

Addresses
---------

Bits [31:6] of a lane address are its burst address and bits [5:2] select one of the 16 words of the burst. Bits
[1:0] are ignored. A burst is 64 bytes, 16 words of 32 bits. Byte b of a lane's word is bits [8b+7:8b] of its
data and is enabled by bit b of its byte enables. Burst word w occupies bits [32w+31:32w] of the macro's data and
byte k of the burst is enabled by bit k of the macro's mask.

Requests
--------

A request is accepted on a rising ``clk`` edge at which ``reqN_valid`` and ``reqN_ready`` are both high. The
sender may change or withdraw a request that has not been accepted. ``reqN_ready`` is driven from a register and
does not depend on ``reqN_valid``. While it stays high a port accepts one request per cycle.

Lanes whose mask bit is 0 are ignored, together with their address, data and byte enables. A request with an empty
mask is legal.

A write request issues one write burst for each distinct burst address among its enabled lanes. The burst's data
and byte mask hold, for every byte, the data of the highest-numbered enabled lane whose word address and byte
enable select that byte. A byte that no lane selects has mask bit 0. A burst is issued even if its byte mask is
all zero. A write returns nothing.

A read request issues one read burst for each distinct burst address among its enabled lanes, and returns one
beat for each burst. A read with an empty mask issues one read burst to the burst address of lane 0, whose data
are discarded, and returns one empty beat.

Bursts of one request are issued in ascending burst address. Every burst of a request is issued before any burst
of the next request of the same port. Bursts of different ports are interleaved by the arbiter in an order that is
free.

Return beats
------------

A read request's beats are returned on ``rspN_*`` in ascending burst address, each carrying the request's tag.
``rspN_mask`` marks the enabled lanes whose burst address is the beat's, and ``rspN_last`` marks the final beat
of the request. Lane l of ``rspN_data`` holds, for a lane in ``rspN_mask``, the burst word that its address
selects, and is zero for every other lane. An empty read returns one beat with a mask of zero, ``rspN_last``
high and all data zero.

Beats of a port are returned in the order in which the port accepted the requests. Once ``rspN_valid`` is high,
the beat and ``rspN_valid`` are held until the beat is accepted. A beat is returned only to the port that sent
the request.

The network must accept return beats without waiting for progress on any request link. A port whose return link
is stalled keeps accepting requests until its own resources are full and then holds ``reqN_ready`` low, and how
many it takes first is free. It never
stops the requests, writes or reads of another port.

Order and collisions
--------------------

The macro executes commands in the order in which it receives them. The cases below give the outcome wherever
requests can meet on one address or resource.

=====================================================  ==========================================================
Case                                                   Outcome
=====================================================  ==========================================================
two lanes of one write on the same byte                the higher-numbered lane's byte is written
two lanes of one write on the same word, other bytes   both lanes' bytes are written by one burst
two lanes of one request in the same burst             one burst serves both lanes
two lanes of one read on the same word                 both lanes receive the word
a read after a write of the same port, same address    the read returns the written data
a write after a read of the same port, same address    the read returns the data from before the write
requests of two ports on the same address              the order at the macro is free, and each access is whole
slices competing at the arbiter                        one burst a cycle is granted, round robin among eligible slices
read data of several ports waiting for the return bus  the bus carries one burst a cycle, round robin among the ports
                                                       that have data waiting and return space
a read when the return buffer or the port's share      the port's oldest burst waits and the port's later bursts
is full                                                wait behind it; other ports are not held
the return link of a port stalled                      the port's reads hold at most its share of buffer entries,
                                                       and take a new one while 16 or fewer are free only if they
                                                       hold fewer than 4
``cmd_ready`` low                                      no burst is launched to the macro and none is lost
=====================================================  ==========================================================

Throughput and latency
----------------------

The macro's command port takes one burst per cycle. With four ports sending fully coalesced requests (all lanes of
a request in one burst) the block issues one burst per cycle. One port alone sends fully coalesced requests at one
per cycle when ``WORDS_PER_PASS`` is 16, and at one every two cycles when it is 8.

Read data reach the lane ports at most 8 cycles after ``rd_valid`` at the macro when no other return competes for
the return bus or the port's return link. When other ports' read data wait for the return bus, a port's only
outstanding read burst reaches its lane ports at most 11 cycles after ``rd_valid``, as long as its return link
accepts beats.

Resets
------

Each clock domain has its own reset. Its port is sampled by a two-flop synchronizer, and in the main domain the
synchronized reset passes through one more register before it reaches the logic. Counting the first rising edge
that samples the new level of the port as the first edge, every main-domain register acts on a change of ``rst_n``
on the fourth ``clk`` edge, and the ring node acts on a change of ``ring_rst_n`` on the third ``ring_clk`` edge. Both
assertion and release follow this timing.

At power-up both resets must act with their clocks running, and ``rst_n`` must be released only after
``ring_rst_n`` has acted. Later either clock may stop, and its domain resumes where it stopped.

A reset of the main domain (``rst_n`` low) clears the slices, the arbiter, the return buffer state, the event
counters and the configuration, and holds the macro's ``rst_n`` low. Requests accepted before it and all their
bursts and beats are dropped. While the main domain is in reset every ``reqN_ready`` and every ``rspN_valid`` is
low, and ``cmd_valid`` at the macro is low. From the edge on which the reset acts, every ``rspN_*`` output is
zero until the port's first beat after release, and ``reqN_ready`` is zero until it rises after release.
``reqN_ready`` rises at most 8 ``clk`` cycles after the first rising
edge at which ``rst_n`` is sampled high, and a request can be sent in the cycle in which it rises. The ring node
keeps forwarding flits, and an access to this node completes with an error status until the configuration copy in
the ring domain has been reloaded.

A reset of the ring domain (``ring_rst_n`` low) clears the ring node. Flits that are sampled while the node is in
reset are dropped, those for other nodes included. After release the flits sampled on the first and second edges
that sample ``ring_rst_n`` high are dropped, and the flit sampled on the third is handled. The main domain and its configuration are not
changed. The ring master repeats a lost access after its time-out.

Ring flits
----------

A flit is 48 bits. Each node forwards a flit one ``ring_clk`` cycle after it arrives. The ring has no
backpressure.

======  ======  ============================================================================
Bits    Field   Meaning
======  ======  ============================================================================
47:46   op      0 read request, 1 write request, 2 response with success, 3 response with error
45:40   hops    number of nodes still to pass before the target
39:32   addr    register address
31:0    data    write data, or read data in a response
======  ======  ============================================================================

A node that receives a request with ``hops`` of zero takes the access and forwards the flit as a response in the
next cycle. A read response carries the register's value. A write response and an error response carry the data
of the request. A node that receives a request with a non-zero ``hops`` forwards it with ``hops`` one lower. A
response is forwarded unchanged. A flit with ``ring_in_valid`` low is forwarded with ``ring_out_valid`` low.

The node answers from copies of the configuration and of the last counter snapshot that are held in the ring
domain. A configuration write updates the copy and is carried to the main domain by a handshake. An access
completes with an error status when:

- the main domain is in reset or the configuration copy is being reloaded after a reset of either domain,
- a configuration write arrives while an earlier one is still being carried to the main domain,
- a counter is read while a snapshot is being taken, or before the first snapshot after a reset of either domain,
- a snapshot is requested while an earlier one is still being carried to the main domain,
- the address is not mapped, or a read-only register is written.

An access that completes with an error status changes nothing. The node sees a main reset within 3 ``ring_clk``
cycles after it acts, and handles an access before then as one made before the reset.

Registers
---------

=============  ============  ======  ===========  ==============================================================
Address        Name          Access  Reset        Function
=============  ============  ======  ===========  ==============================================================
0x00           ``ID``        RO      0x414D4301   block identity and version
0x04 to 0x07   ``SHARE0-3``  RW      48           [6:0] return buffer entries that slice 0 to 3 may hold
0x08           ``SNAPSHOT``  WO      none         a write copies every counter into the snapshot; reads 0
0x10 + 4N      ``REQS``      RO      0            requests accepted on port N
0x11 + 4N      ``RDBURSTS``  RO      0            read bursts granted to slice N
0x12 + 4N      ``WRBURSTS``  RO      0            write bursts granted to slice N
0x13 + 4N      ``BEATS``     RO      0            beats returned on port N
0x20           ``STALLS``    RO      0            cycles with ``cmd_ready`` low once the macro is out of reset
0x21           ``BLOCKED``   RO      0            cycles with a read held back by the return buffer or a share
=============  ============  ======  ===========  ==============================================================

Counters are 32 bits wide and wrap, and count an event one cycle after it. A ``SHARE`` write takes data bits
[6:0] and ignores the rest, and a read returns them in bits [6:0], with the other bits 0. A snapshot copies all of
them on one ``clk`` edge. A share of 0 stops the slice's reads, and shares above 64 act as 64. A configuration write
takes effect in the main domain, and a configuration write or snapshot request has been carried, within 10
``ring_clk`` cycles. After a reset of either domain ends, the copy is reloaded within 20 ``ring_clk`` cycles.

Test ports
----------

In functional operation ``scan_mode`` and ``scan_en`` are 0. In scan shift both are 1. While ``scan_mode`` is 1
the macro's ``rst_n`` is held low and its ``cmd_valid`` is held low, whatever the registers hold. Scan chains
0 to 15 belong to the slices (chains 4N to 4N+3 to slice N), chains 16 to 18 to the top's ``clk`` domain and
chain 19 to the ring domain. In the RTL, scan outputs are tied low and scan inputs are unused until the chains are
stitched.

Macro pins
----------

``hbm_mc_phy`` is instantiated as ``u_phy``. It executes commands and returns read data in command order. It
takes a command on a rising edge at which ``cmd_valid`` and ``cmd_ready`` are both high. Because ``cmd_ready`` is
registered before the hub uses it, a refused command is presented again later in its order, and ``cmd_valid`` can
fall without a transfer.

=================  =========  =====  ===========================================================
Pin                Direction  Width  Function
=================  =========  =====  ===========================================================
``clk``            in         1      clock
``rst_n``          in         1      reset, active low; outstanding commands are dropped
``cmd_valid``      in         1      command valid
``cmd_ready``      out        1      command accepted when high with ``cmd_valid``
``cmd_write``      in         1      1 for a write burst
``cmd_addr``       in         26     burst address
``wr_data``        in         512    write data, travels with the command
``wr_mask``        in         64     byte mask of the write data
``rd_valid``       out        1      read data valid, one cycle per read burst
``rd_data``        out        512    read data
=================  =========  =====  ===========================================================

Slice partition
---------------

``amc_slice`` serves one port. Its link pins connect straight to the top's ports of that number. All its pins
are registered inside the slice.

===================  =========  =====  ==============================================================
Pin                  Direction  Width  Function
===================  =========  =====  ==============================================================
``clk``              in         1      main clock
``rst_n``            in         1      synchronized main reset from the top, active low
``req_*``            in/out            request link, as ``reqN_*``
``rsp_*``            in/out            return link, as ``rspN_*``
``bst_want``         out        1      a burst entered the output queue
``bst_want_write``   out        1      that burst is a write
``bst_grant``        in         1      launch the oldest queued burst
``bst_valid``        out        1      burst launched
``bst_write``        out        1      burst is a write
``bst_addr``         out        26     burst address
``bst_data``         out        512    write data
``bst_mask``         out        64     write byte mask
``ret_valid``        in         1      read burst data for this slice
``ret_data``         in         512    read burst data, shared by all slices
``ret_credit``       out        1      one return FIFO entry freed
``evt_request``      out        1      a request was accepted
``evt_beat``         out        1      a beat was returned
``scan_en``          in         1      scan shift enable
``scan_in``          in         4      scan chain inputs
``scan_out``         out        4      scan chain outputs
===================  =========  =====  ==============================================================

The slice reports each burst as it enters its output queue with one cycle of ``bst_want``, and
``bst_want_write`` gives its type, so the top knows the type of every queued burst in queue order. The top
grants a slice only a burst that it has reported and not yet granted, and grants a read only when the return
buffer has a free entry, the slice holds fewer entries than its share, and either more than 16 entries are free or
the slice holds fewer than 4. The rule is the same for every slice, whether or not its return link drains, so
stalled links always leave entries for the other ports. Each cycle of ``bst_grant`` launches
exactly one burst, the oldest in the queue, which appears on ``bst_*`` exactly two cycles later (``bst_grant``
high in cycle c gives ``bst_valid`` high in cycle c + 2). A read burst's tracker entry is written when it is
launched. For a read ``bst_data`` and ``bst_mask`` are zero.

The top sends a slice a returned read burst on ``ret_valid`` only while it holds a return credit for that slice.
It holds ``RETURN_CREDITS`` credits after reset, one for each entry of the slice's return FIFO, spends one for
each burst sent and regains one for each cycle of ``ret_credit``. It sends a slice at most one burst every
16 / ``WORDS_PER_PASS`` cycles.
