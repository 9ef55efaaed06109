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
timing in ``func`` at SS, at -3.73 ps on the same path (``make_signoff_run4.rst``). The design is therefore not
signed off on this layout, and the item stands in ``signoff/pending``.
