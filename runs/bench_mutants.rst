Bench against the surviving mutants
===================================

The sign-off command's mutant check draws 30 mutants over all modules and 20 in control logic. Its run on the RTL
of commit 5baa33a with the bench of commit 4a4eeb9 left three survivors:

======  =======  ==========================================================================================
Number  Draw     Change
======  =======  ==========================================================================================
8       all      ``rtl/amc_return_fifo.v:126``: ``u_slice2.reset`` stuck at 0 as the condition of the reset
                 of ``u_slice2.u_return_fifo.rsp_data``
21      all      ``rtl/amc_counter_snapshot.v:27``: ``u_ring.u_snapshot.g_count[15].held[13]`` stuck at 0,
                 bit 13 of counter 15, the ``BEATS`` counter of port 3
103     control  ``rtl/amc_write_reorder.v:98``: ``~burst_valid`` stuck at 0 in
                 ``u_slice0.u_coalescer.u_reorder.output_free``, a bubble after the output queue frees
======  =======  ==========================================================================================

The RTL was not changed. Each survivor got a test written from the interface specification.

Tests added
-----------

Return link after a main reset. The interface specification now states in its section on resets that every
``rspN_*`` output is zero from the edge on which a main reset acts until the port's first beat after release, and
that ``reqN_ready`` is zero until it rises after release. The bench counts edges from the first one that samples
``rst_n`` low, and from the fourth on it checks every bit of every port's return link and ``reqN_ready``, at
start-up and in the ``main_reset`` run. In that run all four return links hold a beat when the reset is asserted.

Counters past bit 13. The ``ring`` run drives the ``ring_bulk`` set from the model: on every port 40 requests of
coalesced reads, coalesced writes and empty writes, repeated 220 times before one snapshot and 420 more times
before another. The macro is stalled for 8,300 cycles in the second part, and the share-0 wait is 8,400 cycles.
Every counter read after each snapshot is compared with the bench's own count:

==========================  ==========================================================
Counter                     Value at the second snapshot
==========================  ==========================================================
``REQS`` of port 0 to 3     25,640, 25,650, 25,660 and 25,670
``RDBURSTS`` and ``BEATS``  8,352, 8,363, 8,382 and 9,023
``WRBURSTS``                8,356, 8,358, 8,351 and 8,367
``STALLS``                  8,342
``BLOCKED``                 8,400 at the share-0 check (checked as a range of 40)
==========================  ==========================================================

Grant stalls. In the ``workload`` run the macro refuses commands for 200 cycles while all four ports are
backlogged. The specification's rate for four ports is one burst per cycle, so from the 17th to the 316th cycle
after ``cmd_ready`` rises the bench requires a transfer in every cycle in which ``cmd_ready`` is high. In the
``stream`` run one port is stalled the same way, and from the 101st to the 300th cycle after release its rate must
be the stated half burst per cycle. The first transfer came 1 cycle after ``cmd_ready`` rose with four ports and 2
cycles after with one. The specification gives no bound for that delay, so it is printed and not checked.

Each new check was seen to fail. The return-link check and the counter extension caught mutants 8 and 21 in the
mutant run below. A copy of the RTL with ``WORDS_PER_PASS`` 2 failed both stall checks (workload: 267 transfers in
300 cycles with ``cmd_ready`` high; stream: rate 0.1250 after the stall).

Run time
--------

All eleven runs in Verilator (``make bench-verilator``) took 4.2 to 4.4 s together on a loaded machine (load
average 13), against 2.0 s before. The ``ring`` run grew from 6,983 to 90,338 cycles and takes 2.0 to 2.6 s. In the simulator (``make bench-sim``)
all runs passed in 12.7 s. The synthesized top with the four routed slices, started from X in the simulator,
passed the ``workload``, ``main_reset`` and ``ring`` runs in 5.3 s, 2.8 s and 18.3 s.

Mutants
-------

``signoff run signoff/emory_amc.toml --only mutants,coverage -j 4 --out build/tb2/mut`` (four jobs rather than
six, to stay within four threads) took 11 minutes:

===============  =========================  ===================================================================
Draw             Result                     Survivors
===============  =========================  ===================================================================
seed 1, all      30 of 30 caught            none (8 caught by ``main_reset``, 21 by ``ring``)
seed 1, control  19 of 20 caught            103
===============  =========================  ===================================================================

Two control mutants (92 and 109) hung in ``main_reset``, which counts as caught. Line and branch coverage stayed at
100%. After this run the bench was made to stop with ``BENCH FAIL`` at its 1000th error.

The next draw, with ``--seed 2`` and the bench with that stop (output in ``build/tb2/mut2``, 10 minutes), fails the
bar for all modules:

===============  =========================  ===================================================================
Draw             Result                     Survivors
===============  =========================  ===================================================================
seed 2, all      25 of 30 caught (bar 26)   0, 11, 19, 27, 29
seed 2, control  18 of 20 caught            91, 94
===============  =========================  ===================================================================

======  ==============================================================================================
Number  Change
======  ==============================================================================================
0       ``rtl/amc_ram_64x64.v:12``: a slice clock inverted at the ``wclk`` pin of a queue memory of
        ``u_slice1``
11      ``rtl/amc_ring_link.v:78``: ``u_ring.u_link.config_index[0]`` inverted on the hold input of its
        multiplexer
19      ``rtl/amc_clock_gate.v:15``: a clock inverted at the ``CLK`` pin of the clock gate of counter 13
27      ``rtl/amc_counter_snapshot.v:27``: ``u_ring.u_snapshot.g_count[13].held[26]`` stuck at 0
29      ``rtl/amc_spine_register.v:14``: ``u_hub.u_return_order.bus_valid[2]`` stuck at 1 in the enable
        of ``u_return_spine.beat``
91      ``rtl/amc_return_order.v:234``: ``u_hub.u_return_order.last_drain[0]`` stuck at 1
94      ``rtl/amc_merge.v:83``: ``u_slice3.u_coalescer.u_merge.current_fresh`` stuck at 1
======  ==============================================================================================

Mutant 27 needs 2 to the 26th events, which no run reaches. Mutants 0 and 19 appear to move a write or a count to
the falling edge, whose inputs come from registers of the rising edge, which a simulation without delays cannot
see. Mutant 29 looks like a load enable whose extra loads no output uses. Mutant 11 seems to matter only if the
main domain took the configuration index a ring cycle after the write. These readings come from the mutants'
descriptions alone. Mutants 91 and 94 were not examined, and none of the seven was answered in that run. They are
answered below.

Survivors on the frozen RTL
---------------------------

The runs above were made before the RTL freeze at commit 50fd5dd, which brought the arbiter's reserve of 16
entries and one spine register under each column. The freeze moved two draws. In the second draw the survivors are
the same except mutant 29, which is now ``u_return_east.ret_valid[0]`` stuck at 0 and is caught by ``main_reset``.
The old mutant 29 sat in the single spine register that 50fd5dd removed. The first draw also changed, and its mutant 103 is
now another change. The RTL and the draws were not changed for any survivor. Numbers below are those of the draw
named in each heading.

Second draw (seed 2)
~~~~~~~~~~~~~~~~~~~~

======  =========  ================================================================================
Number  Draw       Answer
======  =========  ================================================================================
91      control    a rule added to the interface specification and a check in ``rsp_stall``
0       all        no port can tell
11      all        no port can tell at the specified clock frequencies
19      all        no port can tell
94      control    no port can tell
27      all        shows only after 2 to the 26th read bursts of port 3, not reached
======  =========  ================================================================================

Mutant 91 holds bit 0 of the return order's drain pointer (``last_drain``) at 1, so after a drain for slice 0 or
2 the round robin starts again as if slice 1 or 3 had been served. While ports 0 and 2 drain a backlog they take
every drain slot, and a buffered burst of port 1 or 3 waits until one backlog is gone. The interface
specification gave no outcome for ports that compete for the return bus, although it must give one for every
shared resource, so a rule was added. Its collision table now states that the bus carries one burst a cycle,
round robin among the ports that have data waiting and return space. Its latency section bounds a port's only
outstanding read burst at 11 cycles from ``rd_valid`` to the lane ports while other ports' data wait, which is
the uncontended 8 cycles and one burst of each of the three other ports.

The ``rsp_stall`` run now ends with two rounds. The backlog ports stall their return links until their reads stop
reaching the macro. Each other port then sends one read, and the links are released 8 cycles after those reads
reach the macro, about 23 cycles before their data come back. Each single read must return after the release and
within 11 cycles of its ``rd_valid``. The reads come from sets that no run writes (the read streams of ports 1
and 2 of ``directed_full``, ``stream`` and ``ring_share``), so the reference model's beats hold whatever ran
before.

=====  =======================  ============  ==========  ==========
Round  Backlog (reads held)     Single reads  RTL         Mutant 91
=====  =======================  ============  ==========  ==========
1      ports 0 and 2 (32 each)  ports 1, 3    9, 8        211, 213
2      ports 0, 2, 3 (24 each)  port 1        10          19
=====  =======================  ============  ==========  ==========

The figures are cycles from ``rd_valid`` to the beat. The check failed on a copy of the RTL with the pointer's
bit 0 held at 1, in Verilator and in the simulator, and on the sign-off command's own mutant 91, with the bench
rebuilt on the draw's mutated design (``+signoff_mutant=91``).

Mutant 0 clocks the write port of queue memory 1 of slice 1 (write data of lanes 2 and 3) on the falling edge of
``clk``. Its write enable, index and data come from ingress registers of the rising edge (``accepted``,
``write_index`` and ``held_wdata``), so the memory stores the same word half a cycle before the rising edge that
would store it. The read port keeps the rising edge. A port could tell only if an entry were read on the rising
edge that ends the cycle of its write, when the read would return the new word instead of the old one. An entry
is first read when the merge loads its request from the sorted-request FIFO, about six cycles after acceptance.
The six credits of that FIFO keep the write index at most seven entries ahead of the entry that the merge still
reads, so no read meets a write of the same entry.

Mutant 11 inverts bit 0 of ``u_ring.u_link.config_index`` on its hold path, so with no configuration write the
bit flips on every ``ring_clk`` edge. The main domain takes the index on the third ``clk`` edge, counting the
first that samples the configuration request (two synchronizer stages, then the share register), at most three
``clk`` periods (3 ns) after the ``ring_clk`` edge that loaded the index. The first flip comes 5 ns after that
edge. Nothing else reads the index, since the ring's copy of the shares is loaded from the main domain's held
shares. At 1.0 GHz and 200 MHz no port can tell. With ``clk`` at 600 MHz or slower a share write could land in
the neighbouring share, but the interface specification defines the block at 1.0 GHz only, so no test was
written.

Mutant 19 inverts the clock at the clock gate of the held snapshot of counter 13 (``RDBURSTS`` of port 3). The
gate's latch then opens while ``clk`` is high and its output pulses on the falling edge, so the held count is
loaded half a cycle before the rising edge that would load it. The enable (``capture``) and the counts are
registers of the rising edge, so both edges load the same value in the same cycle. The held counts are read only
by the ring's copy, which is taken on the snapshot acknowledge after its two-flop synchronizer, at least one
``ring_clk`` cycle after the rising edge that sets the acknowledge. No port can tell.

Mutant 94 holds ``current_fresh`` of slice 3's merge at 1. The write reorder then reloads its held lane data at
every burst of a request instead of the first only, and the merge reads the queue memories in every cycle in
which a request waits or the loop is idle. From the request's load to its last burst, every read addresses the
current request's entry, the memory holds its output between reads, and the entry is not rewritten while the
request is current (see mutant 0). Each reload therefore takes the values already held. The idle reads reach no
register, since the held data load only with a burst. No port can tell.

Mutant 27 holds bit 26 of the held snapshot of counter 13 at 0. It shows once slice 3 has been granted 2 to the
26th (67,108,864) read bursts since the last main reset, which takes at least 67 ms of simulated time at one
grant per cycle. At the bench's speed in Verilator (the ``ring`` run's 91,758 cycles take 1.6 to 2.4 s) such a
run would take 20 to 30 minutes, against 40 s for all runs together, and no register presets a counter. It
stays a survivor, as the bar allows for long counters.

Mutant 103 of the earlier first draw
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

This mutant drops ``~burst_valid`` from ``output_free`` in slice 0's write reorder, so the burst register is
loaded only while the five-entry burst queue has room. It is no longer drawn, and it is answered here because it
stood in the record. While the queue is full a completed burst waits in the reorder instead of the burst
register. A slice whose bursts are not granted therefore holds one burst fewer, and after a grant its next burst
reaches the queue a cycle later, behind the four still queued, which keep the grants fed. The rates and the read
latency are unchanged, and the ``workload`` and ``stream`` runs check the rates after a grant stall. What changes
at the ports is how many requests a port takes before ``reqN_ready`` falls while its bursts wait, which the
specification leaves to the port's own resources, and the cycles in which bursts reach the macro after such a
wait, for which it gives no bound.

First draw (seed 1)
~~~~~~~~~~~~~~~~~~~

======  =========  ================================================================================
Number  Draw       Change and answer
======  =========  ================================================================================
23      all        ``rtl/amc_ring_config.v:77``: ``config_index == n`` inverted for share 2 in the main
                   domain, so that register takes every other share's write and not its own. Caught
                   by a new check of port 2's reads in flight in the ``ring`` run.
107     control    ``rtl/amc_ring_copy.v:25``: ``config_write_index == n`` stuck at 1 for the ring's
                   copy of share 0, which then takes every share's write. Caught by reading back all
                   four shares after every share write (``ring``, ``ring_reset`` and ``main_reset``).
5       all        ``rtl/amc_return_order.v:302``: bit 5 of the reset value of slice 1's queue tail
                   inverted. No port can tell.
13      all        ``rtl/amc_arbiter.v:200``: bit 4 of slice 1's ``limit_less_one`` held at 0 for shares
                   below 64. No rule of the specification changes.
97      control    ``rtl/amc_return_order.v:293``: ``bypass_here`` of slice 3 stuck at 0. No rule of the
                   specification changes.
103     control    ``rtl/amc_write_reorder.v:144``: ``held_write`` stuck at 0 in the load enable of the
                   last pass of slice 2's write reorder. No port can tell.
======  =========  ================================================================================

The share checks follow the register map and the collision table. A ``SHARE`` write must change that share alone,
so after every share write the bench reads all four shares and compares them with its own copies. The ``ring``
run also writes ``SHARE2`` to 20 after port 0's share tests and requires port 2 to hold exactly 20 reads in
flight under a macro latency of 300 cycles, reading ``ring_share``'s stream on port 2. Mutant 23 let port 2 hold
10, the share last written to port 0, and mutant 107 read back ``SHARE0`` as the value just written to
``SHARE1`` or ``SHARE2``. Both checks were seen to fail on the draw's mutated design and pass on the RTL.

Mutant 5 resets the tail of slice 1's queue of buffer entries to 32 instead of 0. The tail is read only to link a
new entry behind the last one while the queue is not empty, and every append writes it, so the first append after
a reset finds the queue empty and overwrites the tail unread.

Mutant 13 clears bit 4 of ``limit_less_one``, the share less one that slice 1's read limit uses in a cycle with a
grant and no release. The default share of 48 (limit 47) has bit 4 clear and is not changed. With a share of 17
to 32 or 49 to 63 the room flag falls for one cycle after a grant once the slice holds its share less 17 or
more, and rises again in the next cycle without a grant, so the slice still reaches its share, with its reads in
that band granted every other cycle. With ``WORDS_PER_PASS`` at 8 a slice takes a read burst back at most every
two cycles, so the specified rates hold, and the specification gives no rate for the grants on the way to a
share.

Mutant 97 sends every read burst of port 3 through the return buffer instead of the capture register's bypass,
which costs two cycles. The ``latency`` run's figure rises from 6 to 8 cycles with it, which the specification's
bound of 8 cycles allows.

Mutant 103 makes the second half's data registers and the burst's address, type, lanes, words, tag and last
registers of slice 2's write reorder load in the first pass of a write as well. The second pass loads all of them
again and completes the burst, and the burst register is not valid between the two passes, so the burst queue
never takes the first-pass values. No port can tell.

Third draw (seed 3)
~~~~~~~~~~~~~~~~~~~

======  =========  ================================================================================
Number  Draw       Change and answer
======  =========  ================================================================================
11      all        ``rtl/amc_key_greater.v:7``: key bit 13 of lane 0 stuck at 0 in the compare of lanes 0
                   and 3 of slice 2's sort network. Caught by a new check in both ``random`` runs.
5       all        ``rtl/amc_ingress.v:75``: ``credits[2]`` of slice 2's ingress stuck at 0 in
                   ``credits > ONE``. No rule of the specification changes.
15      all        ``rtl/amc_type_fifo.v:34``: ``popped_valid`` of the arbiter's type queue for slice 0
                   stuck at 0. No rule of the specification changes.
28      all        ``rtl/amc_ram_64x64.v:12``: the clock inverted at the write port of queue memory 3 of
                   slice 1, the change of mutant 0 of the second draw. No port can tell, for the same
                   reason.
======  =========  ================================================================================

Mutant 11 orders two lanes wrongly when their burst addresses first differ in bit 13. The vector sets keep each
port's lanes inside a small region, so no request had lanes that differ in high address bits. Both ``random`` runs
now end with 200 reads on each port whose enabled lanes fall in up to four bursts that differ in one or two
random address bits, with all lanes enabled in half of them. The bench forms the expected commands and beats
itself from the interface specification: one read burst for each distinct burst in ascending address, and the
macro model's first values as data, since bit 25 of every such burst is 1 and no vector set uses it. With the
mutant both runs failed at once on a command out of order (``random`` seed 1: read ``2ad781b`` ahead of
``2ad780b`` on port 2). The runs grew from about 3,400 to 6,500 cycles.

Mutant 5 lowers ``req2_ready`` for one cycle when a request is accepted with 4 or 5 of the 6 credits left and
none returning. A port that starts after a pause therefore sees ready low for one cycle after each of its second
and third requests. In steady streams the credits stay below 4 and nothing changes, so the rates hold. The
specification states when ready falls for a stalled return link and after a reset, and that a port accepts one
request per cycle while ready stays high, but not that ready stays high while credits remain.

Mutant 15 makes slice 0 ineligible for one cycle after each of its grants, so it is granted at most every other
cycle. With ``WORDS_PER_PASS`` at 8 a slice takes a read burst back at most every two cycles and forms a write
burst in two passes, so the specified rates (one burst per cycle for four ports, one every two cycles for one
port) and the round robin among four backlogged slices hold. Only the bursts of a multi-burst read of a port
alone reach the macro every other cycle instead of back to back, and the specification gives no rate for them.

Mutant runs on the frozen RTL
-----------------------------

Each run was ``nice -n 15 signoff run signoff/emory_amc.toml --only mutants,coverage -j 2 --seed N --out
build/tb_mutants/DIR``, beside a whole-design sign-off run on the same machine.

With the bench of commit aaaf379:

====  ================================  ========  ====================  ================  ====================
Seed  Output folder                     Time      All modules (bar 26)  Control (bar 14)  Survivors
====  ================================  ========  ====================  ================  ====================
1     ``build/tb_mutants/seed1_final``  19.5 min  28 of 30              18 of 20          5, 13, 97, 103
2     ``build/tb_mutants/seed2_final``  18.7 min  26 of 30              19 of 20          0, 11, 19, 27, 94
3     ``build/tb_mutants/seed3_final``  18.7 min  27 of 30              20 of 20          5, 15, 28
====  ================================  ========  ====================  ================  ====================

Earlier runs of this work, as the checks were added:

====  ==========  ========  ====================  ================  ============================
Seed  Bench       Time      All modules (bar 26)  Control (bar 14)  Survivors
====  ==========  ========  ====================  ================  ============================
2     8eb2c1e     20.6 min  26 of 30              18 of 20          0, 11, 19, 27, 91, 94
2     586f785     19.3 min  26 of 30              19 of 20          0, 11, 19, 27, 94
3     586f785     20.3 min  26 of 30              20 of 20          5, 11, 15, 28
1     772559c     20.2 min  27 of 30              17 of 20          5, 13, 23, 97, 103, 107
====  ==========  ========  ====================  ================  ============================

In the third draw mutant 18 (the test pin of a clock gate held at 0) was set aside by the check's rule for scan
mode and redrawn. Mutants that hung a run count as caught: 2, 4 and 2 in the first, second and third draws.

Line and branch coverage were 100% in every run (835 of 835 lines, 479 of 479 branches). The slice partition has
its own draw over the slice's RTL in its own sign-off configuration, with the same bench. It was not run here.

With the bench of this record, ``make bench-verilator`` runs all eleven runs in 4.4 s and ``make bench-sim`` in
8.6 s, and every run passes in both.
