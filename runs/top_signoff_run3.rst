Top sign-off run 3 (stopped)
============================

The third whole sign-off run of ``emory_amc`` ran on the top of the frozen RTL (commit 50fd5dd) routed with the
flow of commit 51bf0c5 (``make final-top``), with the slice's views and GDS of slice run 8, as ``signoff run
signoff/emory_amc.toml --record -j 10`` at commit b48b2fd, whose pending list held no row of the top but the
project's own ``clock_window`` and ``locked_cells``. It was stopped after about 115 minutes, with the constraints
audit, DRC, LVS, routing, crossings, macros, grid and IR checks still running, because the project's clock-window
check on its extraction found the macro's clock lead short at both corners (below). The layout was then changed
(flow 5aa0433), and run 4 (``top_signoff_run4.rst``) replaces this one. Lines of its log up to the stop, with the
notes left out::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 126 s
    PASS  structure    6 of 6 items passed, 140 s
    PASS  design       14 of 14 items passed, 146 s
    PASS  bench        15 of 15 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  coverage     3 of 3 items passed, 217 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 532 s
    PASS  gatesim      22 of 22 items passed, 554 s
    PASS  mutants      2 of 2 items passed, 714 s
    PASS  placement    4 of 4 items passed, 784 s
    PASS  power        4 of 4 items passed, 2654 s
    PASS  parasitics   3 of 3 items passed, 3994 s
    PASS  electrical   13 of 13 items passed, 3995 s
    PASS  slack        42 of 42 items passed, 3999 s
    PASS  corners      11 of 11 items passed, 4000 s

The worst slack of each session, from the ``worst`` lines of the run's ``timing/MODE/CORNER/sta.tsv``:

======  ======  ===========  ==========
Mode    Corner  Setup        Hold
======  ======  ===========  ==========
func    SS      +5.1 ps      +43.8 ps
func    TT      +141.0 ps    +30.4 ps
func    FF      +206.1 ps    +19.8 ps
shift   SS      +4,673.1 ps  +43.8 ps
shift   TT      +5,103.5 ps  +30.4 ps
shift   FF      +5,342.2 ps  +19.8 ps
======  ======  ===========  ==========

Own checks on its outputs
-------------------------

``make vt-mix clock-window flat-timing`` ran on the run's layout and parasitics with the slice's (``FLAT_SLICE``
from ``signoff run signoff/amc_slice.toml --only parasitics`` on the slice of run 8). Flat timing passed every item
(``func`` SS setup +31.89 ps, FF hold +1.47 ps, macro inputs and outputs met at both corners), the insertion delay
was 478.4 ps at SS and 300.3 ps at FF (600), and SLVT was 1.9% of the slice's cells and 6.3% of the top's. The
macro's clock window failed:

=====================  ====================================  ====================================
Item                   SS                                    FF
=====================  ====================================  ====================================
macro clock lead       18.2 ps, FAIL (30 to 60)              24.3 ps, FAIL (30 to 60)
farthest facing        37.2 ps after the macro (80)          38.4 ps (80)
register
=====================  ====================================  ====================================

The ECO stage had set the lead at 42.9 ps (SS) and 44.8 ps (FF) on the route stage's wires by giving the branch's
buffers new sizes (``BUFx4_ASAP7_75t_L`` and ``BUFx2_ASAP7_75t_R`` for two ``BUFx4_ASAP7_75t_R``). A new size has
other pins, so the stage then removed the branch's wires and the router drew them again: the 108 um net from the
delay buffer to the branch buffer went from 1.8 kOhm to 4.2 kOhm (46 to 90 resistor segments in the route stage's
and sign-off's extraction), with many M5 jogs between its M6 and M7 runs, and the weaker delay buffer took 96 ps
into it at SS. On the flow's own extraction of the final wires the lead was 14.3 ps at SS and 21.7 ps at FF. Sizes
are no longer traded there; see the fifth pass in ``top_signoff.rst``.

Not run or not judged
---------------------

- lvs, drc, routing, crossings, macros, grid, ir, clocks, sdc, constrained, exceptions, levels, goals, faults and
  record did not report, since the run was stopped; ``macro-ir`` could not run, since only the ``VDD`` solve had
  been written.
- Paths through the memories and the macro rest on their typical-only views.
