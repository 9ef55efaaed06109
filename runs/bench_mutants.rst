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
descriptions alone. Mutants 91 and 94 were not examined, and none of the seven was answered here.
