Main reset mend
===============

A main reset sampled low on one or two ``clk`` edges with reads in flight returned stale beats and then hung the
port. The macro's ``rst_n`` is registered from the hub's reset, so the macro first samples it one edge after the
hub's registers have acted, and the read capture (``capture_valid <= rd_valid``) had no reset. A read that the
macro returned on edge 4 or 5 of the reset reached the return order after it had left reset, filled an entry with
nothing outstanding and paired every later beat of that slice with the wrong read. Resets of three or more edges
passed only because the bench's macro model dropped ``rd_valid`` on its first edge in reset. The sampled
``cmd_ready`` had the same fault: a stall shown before the reset was counted in ``STALLS`` after the counters had
left reset.

Mend (commit 81a5c22): one register in the hub, ``macro_settled``, holds the macro's reset as the hub saw it one
edge back. The hub takes ``rd_valid`` as low and ``cmd_ready`` as high from the edge on which its reset acts up to
the edge on which the macro first samples ``rst_n`` high again, so the design no longer depends on when the macro
lowers ``rd_valid`` after it first samples its reset.

Bench
-----

The bench run ``short_reset`` (commit 8a3a1f1) takes twelve main resets of one, two and three edges with 24 to 31
reads outstanding at the macro, with and without a macro model that still returns a read on its first edge in
reset (``+phy_reset_late``), and with and without ``cmd_ready`` low across the reset. It was run in Verilator on
both RTLs:

========================  ==================================================================================
RTL                       Result
========================  ==================================================================================
9a8f06c, before the mend  BENCH FAIL, 338 errors: stale beats, reads with no beat within 300 cycles, data of
                          another port, ``BLOCKED`` and ``STALLS`` counting from before the reset
81a5c22, the mend         BENCH PASS, 0 errors, 16,253 cycles in 0.23 s; the eleven earlier runs pass too
========================  ==================================================================================

Lines of the failing run::

    error: 446.5 ns, cycle 447: port 0 returned an unexpected beat: tag 12b mask ff last 1
    error: 1054.5 ns, cycle 1054: short_reset, 1 edge: port 1 got no beat for read 0 within 300 cycles (requests 1, bursts 0)
    error: 3100.5 ns, cycle 3101: port 2 beat 0 of short_reset_after: lane 0 data 678a80a1, expected 9f6d5661

``WORDS_PER_PASS`` = 16 was run only on a copy of the RTL outside the repository (fails before the mend, passes
after), since the bench cannot set the parameter. The run's checks that ``SHARE2`` reads 48 again and that a
counter read before the first snapshot fails did not fail on any input here.

Layout
------

The slice's RTL did not change; its GDS rebuilt byte for byte equal to that of ``make signoff`` run 3
(``67ca09d5c2665b6669a5d283d3197449``). The top was built again by the flow (a new layout run, not a patch on the
routed database). Flow figures at SS on the flow's extraction:

==================================  =======  ======  ===========  ===========  =====  ========  ==========
Build                               Commit   Cells   Setup,       Setup,       Hold   Overflow  GDS MD5
                                                     routed       after ECO                     (first 8)
==================================  =======  ======  ===========  ===========  =====  ========  ==========
run 3's layout, rebuilt             9a8f06c  83,897  +10.7 ps     +22.9 ps     +20.4  24        5e82e1a3
mend, flow unchanged                97714cb  84,167  -12.7 ps     +1.0 ps      +20.1  31        0b9710ab
mend, event registers placed        0a1b787  81,785  -3.5 ps      +13.4 ps     +19.2  14        119aaf19
ECO in two rounds                   016bad6  83,229  -3.5 ps      +14.7 ps     +20.3  14        c6b0b2a0
==================================  =======  ======  ===========  ===========  =====  ========  ==========

With the mend alone the first placement put ``u_ring.u_counters.event_seen[15]``, the landing register of
``u_slice3``'s beat event, at x = 98.6 um in the ring region (138.9 um in run 3's layout), and the path from the
slice's register, which crosses the die through eight buffers, kept +1.0 ps after the ECO round. Sign-off read
that class of path 10.4 ps worse than the flow in run 3 (``u_slice0`` to ``event_seen[3]``: +25.7 ps in the flow,
+15.3 ps in sign-off), so it would have failed. ``flow/top/place.tcl`` now sets the eight landing registers of the
slices' event pins at the point of the ring region nearest to their pin before legalization (``event_seen[15]`` at
x = 158.8 um, the region's east edge). The worst path after the ECO round is then a scan output of ``u_slice3``
(+13.4 ps), the event paths are above +27.6 ps, and detailed routing starts from 14 overflowing edges.

Sign-off
--------

Before the whole run, ``signoff run signoff/emory_amc.toml --only parasitics,slack`` on the build of 0a1b787 gave
+5.0 ps of setup at SS (``req1_addr[201]`` into ``u_slice1``) and +18.9 ps of hold at FF. ``make signoff`` run 4 on a
clean clone of cb88db1 then gave SIGNOFF PASS at both levels with these figures, and every own check passed but flat
timing in ``func`` at SS, at -3.73 ps on the same path (``make_signoff_run4.rst``). The design was therefore not
signed off on that layout; the next one follows.

The second layout
-----------------

Read from both reports of run 4, the flat miss had two parts. The flow's extraction gave the path's 30 fF wire over
``u_slice0`` 66 ps where sign-off's gives 89 ps: both give it about 1,495 ohm, but the layout tool splits it into 26
pieces with the capacitance spread along them, where sign-off's extraction keeps one resistor with the capacitance
at its ends. On run 4's routed top, with the flow's constraints, the path had +37.1 ps on the flow's extraction and
+11.2 ps on sign-off's parasitics, and the ECO round had repaired against the first. The second part is the slice's
view, which let data reach ``req_addr[201]`` about 6 ps later than flat timing does (below).

The ECO stage now runs two rounds (04821bd). The first is the round of run 4, on the route stage's extraction. Its
DEF is then extracted as sign-off extracts it (``flow/extract.tcl``: the kit's rules, one model, and each via's
resistance from the kit's RC table, which the technology LEF lacks); on run 4's top that file equals sign-off's
``SS.spef`` line for line below its header. The second round repairs on that file, with the same 25 ps setup aim,
and writes the final DEF and netlist. It began at +4.4 ps and ended at +14.7 ps on the flow's extraction (2,864 nets
routed again, no marker). The slice, the top's stages up to the first round and the first round's result are those
of 0a1b787, byte for byte. A probe before the whole run, flat timing on the flow's final DEF extracted the same way
with the slice of run 4, gave +7.94 ps of setup at SS (``req2_wdata[100]`` into ``u_slice2``) and +9.06 ps of hold at
FF in ``func``, and passed in ``shift``. ``make signoff`` run 5 on a clean clone of 016bad6 then gave SIGNOFF PASS at
both levels, top setup +18.4 ps at SS and hold +20.0 ps at FF, and every own check passed, flat timing with the
probe's figures (``make_signoff_run5.rst``).

Tried and not kept: the slice's views written on the same extraction of the slice. Their arcs moved by 1 to 5 ps
(``req_addr[201]``'s setup 1.5 ps lower, ``clk`` to ``rsp_data[87]`` about 5 ps faster), but the top built on them
diverged from placement on (-240.7 ps against -57.5 ps there, the tree's registers 93 ps later on the global routes
than estimated against 37 ps) and ended its ECO at -71.4 ps. The views of run 4 were kept, so that the top's stages
before the ECO did not change.

The view's part of the gap is not in its extraction. The slice alone, timed with the view's constraints at the
slews that the top gives (16.5 ps at ``clk``, 20.7 ps at the data pin), needs the data 32.4 ps before its clock pin,
as the view does; flat timing needs it 25.7 ps before. Flat, the slice's first clock buffer takes 34.0 ps against 39.1
ps alone: the top's clock buffer drives 0.87 fF there in flat timing, where the slice's port net alone carries 5.5 fF,
so the slice's own wire from its pin to that buffer is not in the flat analysis (read from the two reports; how the
timer drops it was not traced). Flat timing therefore clocks a slice's registers some 5 ps early, which is
pessimistic for setup and optimistic for hold on paths into a slice, and the reverse on paths out of it; this is
listed as a weakness of the own check.
