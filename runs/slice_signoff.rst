Slice clock tree, routing and sign-off
======================================

The slice at ``WORDS_PER_PASS`` = 8 (RTL of commit 5baa33a, 25,369 synthesized cells) was taken from its placed
checkpoint to GDS and its block views with ``make final-slice``, and signed off with
``signoff run signoff/amc_slice.toml -j 8 --out build/signoff/amc_slice``. Eight sign-off runs were made, each on
a layout rebuilt from a clean stage chain by the flow commit named below.

Layout stages
-------------

The figures are those of the flow of commit 51ea505, from ``build/flow/amc_slice/reports/STAGE.figures``. Timing
is at the slow corner for setup and at both corners for hold, on placement estimates up to the clock tree and on
extracted wires after routing. Cells exclude taps and fillers.

=========  ========  ========  =========  ======  ===========  ===========================================
Stage      WNS       TNS       Hold WNS   Cells   Utilization  Other
=========  ========  ========  =========  ======  ===========  ===========================================
place      -8.9 ps   -34 ps    -6.6 ps    27,493  49.4%        global-route overflow 0, ideal clock
cts        +16.1 ps  0         +8.1 ps    32,499  52.1%        3,640 hold cells, 1,045 input buffers
route      +13.1 ps  0         +9.6 ps    34,327  52.9%        overflow 0, 0 router violations, 1,822
                                                               hold cells in the two repairs
=========  ========  ========  =========  ======  ===========  ===========================================

The clock tree has 360 LVT buffers under one root and reaches the 11,278 registers in 5 to 6 levels, nearly all of
them behind the 33 clock gates. On extracted wires the mean insertion delay is 223 ps at SS and 126 ps at FF. The
flow's own skew figure (67 ps at SS) includes the six memory clock pins, which are clocked ahead of the registers
on purpose: each memory has its own buffer fed from the clock input of the nearest clock gate, because its inputs
ask 50 ps of hold at every corner. The global routes fill 23% of the M2 to M6 capacity, and the tightest gcells
lie in the spine pin row on the south edge (115% of what detailed routing can fill, 0.8% of the die).

Sign-off runs
-------------

=====  ===========  =======================================  ========  ========  ========
Run    Flow commit  Checks failed                            Setup     Hold      IR drop
=====  ===========  =======================================  ========  ========  ========
1      1394103      rtl, structure, crossings, equiv,        +31 ps    +2.0 ps   not run
                    power, ir, parasitics, electrical,
                    bench, coverage, mutants, gatesim,
                    record
2      449940b      structure, record                        +20 ps    +5.2 ps   0.488%
3      246b386      structure, slack                         +24 ps    -1.0 ps   0.348%
4      51ea505      structure                                +24 ps    +8.0 ps   0.348%
5      51ea505      none (SIGNOFF PASS)                      +24 ps    +8.0 ps   0.348%
=====  ===========  =======================================  ========  ========  ========

Run 1. The clock tree step named the memories' clock buffers and the scan enable buffers after the nets that they
drive. The netlist that sign-off writes could then not be read, and every check that reads it stopped::

    ERROR rtl          0 of 1 items passed, 20 s
            error run: yosys exited with 1: .../layout/final.v:108220: ERROR: Cannot add cell `\memory_clock_0'
            because a signal with the same name was already created
    FAIL  parasitics   0 of 3 items passed, 269 s
            fail SS: 591 of 33165 loaded nets have no or partial parasitics (unrouted or open?): memory_clock_0, ...
    FAIL  electrical   12 of 13 items passed, 269 s
            fail port_buffers: 4 ports meet logic with no buffer or pad between: bst_grant, req_valid, ret_valid,
            rsp_ready

The buffers now have names of their own, and the clock tree stage puts a buffer behind every input that meets
anything but a buffer (1,045 inputs), kept through the repairs. The bench checks failed at start-up on the RTL in
that run ("ring node answered after 2 error answers"), while the bench was being revised; from run 2 on they
passed without a change to the layout flow.

Run 2. Every check but structure passed. The drop of 0.488% lay at the memories, which draw about 7.5 mW each in
the workload (45 mW of the slice's 50 mW)::

    PASS  ir           2 of 2 items passed, 1690 s
            note: static, with ideal supplies: VDD over its 17 pin shapes on M6; VSS over its 17 pin shapes on M6
    figures: ... ir_drop_pct 0.4883 ir_drop_mv 3.418

The slice is fed over its M6 straps, so the current of a memory crosses the M5 straps over it to reach its M4
supply bars. These straps were widened from 0.12 to 0.312 um, and the drop fell to 0.348% (2.43 mV), with the
worst point still at the memories. The M5 straps of the core had already gone from a 5.4 to a 2.7 um pitch before
run 2, on an estimate of the flow that put the strong clock buffers near 0.8%.

Run 3. Two input paths missed hold at FF by 1 ps where the flow's own extraction read +2 ps::

    FAIL  slack        34 of 36 items passed, 329 s
            fail hold/func/FF: -0.001024 ns (at least 0), ret_data[34] to u_read_reorder.returned_data[34]$_DFF_P_/D;
            2 of 23031 endpoints miss, by 0.001031 ns in all

Routing now ends with a repair on extracted wires, with 8 ps of hold margin in every repair. That added 803 hold
cells on the routed layout and left setup as it was.

Run 4 ends::

    SIGNOFF FAIL amc_slice (not signed off): 26 passed; failed: structure; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

with these figures:

==========================================  =================
Figure                                      Run 4
==========================================  =================
setup slack (func, SS)                      +24.2 ps
hold slack (func and shift, FF)             +8.0 ps
clock latency at SS, skew, port skew        221 ps, 31 ps, 13 ps
clock slew at TT (limit 60 ps)              46 ps
power in the workload                       50.1 mW (memories 45.1 mW)
static IR drop (limit 0.5%)                 0.348%, 2.43 mV
router violations, DRC violations           0, 0
placed cells, utilization                   34,327, 52.9%
wire length                                 295,189 um
==========================================  =================

The figures were written to ``runs/signoff.csv`` by the same command with ``--record``.

Run 5
-----

The sign-off configuration of commit bea0b59 lists the 16 address bits that the interface specification ignores
(bits 1 and 0 of each lane address) as unread inputs, with that reason. Run 5, on the same layout as run 4 and
with ``--record``, passed every check::

    PASS  structure    7 of 7 items passed, 110 s
    PASS  slack        36 of 36 items passed, 449 s
    PASS  ir           2 of 2 items passed, 1777 s
    PASS  mutants      2 of 2 items passed, 1798 s
    SIGNOFF PASS amc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures equal those of run 4 in ``runs/signoff.csv``.

Runs 6 and 7
------------

Run 6 repeated the whole run on the frozen RTL of commit 50fd5dd, whose slice files differ from run 5's only in
comments, and passed with run 5's figures. Streaming the top again rewrote the slice's GDS with a new time stamp,
so the sign-off command no longer took run 6 as the run of the top's slice GDS. The stream now writes no time
stamps (commit a5994ea), and run 7 ran on that GDS with ``-j 10``::

    PASS  lvs          7 of 7 items passed, 466 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS amc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Its figures again equal run 4's: setup +24.2 ps, hold +8.0 ps, static IR drop 0.348%, 49.86 mW.

Run 8
-----

The top's sign-off run 2 found M4.W.3 (an M4 shape whose height is an even multiple of the 24 nm minimum width)
on the M4 pads of the slice's memory-grid vias: pdngen sizes each M4-M5 via pad to the memory's 96 nm supply
bar, and the GDS holds the pad alone, since the memories have no layout. None of the slice's own sampled windows
had held one. From commit 62c5e03 the floorplan swaps each such via for a copy whose M4 pad is 72 nm high
(``flow/power_vias.tcl``, 1,110 vias of two kinds), inside the bar. The slice was rebuilt with
``make final-slice`` (34,593 cells) and run 8 is the whole run with ``--record``::

    PASS  drc          3 of 3 items passed, 1010 s
    PASS  ir           2 of 2 items passed, 1061 s
    PASS  sdc          20 of 20 items passed, 1618 s
    SIGNOFF PASS amc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +27.5 ps, hold +7.7 ps, static IR drop 0.348% (2.43 mV), 49.85 mW, wire length 295,616 um, written to
``runs/signoff.csv``. A second draw of DRC windows (``--only drc --seed 1``, its own output folder) passed as
well (``PASS  drc  3 of 3 items passed``).

What was not checked
--------------------

The memories have a typical timing view only, so every path through them and their power are estimates. Flat
timing of the slice inside the top is recorded with the top's sign-off run. The DRC deck ran on 36 of the die's
170 windows in each run, as the sign-off command samples a die of this size; run 8 and its second draw together
covered at most 72 of them. The slice's bench is the top's, so runs 1 to 5
used the RTL of commit bea0b59, before the arbiter's rule of DR-23, which changes only the top's RTL, and runs 6
and 7 the frozen RTL.
