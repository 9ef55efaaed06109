Top sign-off run 4
==================

The fourth whole sign-off run of ``emory_amc`` ran on the top of the frozen RTL (commit 50fd5dd) routed with the
flow of commit 5aa0433 (``make final-top``), with the slice's views and GDS of slice run 8 (flow 62c5e03), as
``signoff run signoff/emory_amc.toml --record -j 12`` at commit 5aa0433 of the configuration, whose pending list
held no row of the top but the project's own ``clock_window`` and ``locked_cells``. The command was signoff 1.6d.
Lines of its log, with some notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 89 s
    PASS  structure    6 of 6 items passed, 97 s
    PASS  design       14 of 14 items passed, 127 s
    PASS  equiv        6 of 6 items passed, 157 s
    PASS  bench        15 of 15 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 162 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 411 s
    PASS  gatesim      22 of 22 items passed, 470 s
    PASS  mutants      2 of 2 items passed, 708 s
    PASS  crossings    8 of 8 items passed, 897 s
    PASS  placement    4 of 4 items passed, 915 s
    PASS  grid         7 of 7 items passed, 2643 s
    PASS  lvs          7 of 7 items passed, 2987 s
    PASS  drc          3 of 3 items passed, 3441 s
            note: the deck ran on 360 of the die's 1800 windows; --seed draws others
            note: 475763 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  power        4 of 4 items passed, 3717 s
    PASS  macros       15 of 15 items passed, 4524 s
    PASS  parasitics   3 of 3 items passed, 4912 s
    PASS  electrical   13 of 13 items passed, 4912 s
    PASS  slack        42 of 42 items passed, 4915 s
    PASS  corners      11 of 11 items passed, 4915 s
    PASS  exceptions   3 of 3 items passed, 10806 s
    PASS  clocks       16 of 16 items passed, 10807 s
    PASS  constrained  19 of 19 items passed, 10808 s
    PASS  sdc          21 of 21 items passed, 10814 s
    PASS  ir           2 of 2 items passed, 11434 s
            note: static, with ideal supplies: VDD at the 666 points of power.sources; VSS at the 873 points
                  of power.sources
    PASS  routing      6 of 6 items passed, 12240 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    FAIL  levels       0 of 1 items passed, 0 s
            fail amc_slice: no run of its own has judged this GDS; see 'signoff help levels'
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL emory_amc (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt,
    faults, record

The run took 208 minutes. It held its routing tiles and its ``VSS`` solve back while the constraints audit ran, one
mode at a time on one core (``func`` from minute 89 to 135, ``shift`` from 135 to 182). A run of ``--only
routing`` with its own output folder (``--out build/signoff/top_routing``), started alongside at minute 147, had
passed in 29 minutes with the same figures.

The one failure is ``levels``: it wants the slice's own whole run, saying PASS on the same GDS, under
``build/signoff/amc_slice``. The slice's run 8 (PASS, flow 62c5e03) was made on an earlier machine, and this
machine's ``build/signoff/amc_slice`` held only a ``--only parasitics`` run of the slice, made for the flat
timing check. The slice's layout here was rebuilt from the same commit (34,593 cells, as in run 8), but no whole
run of the slice has judged it on this machine, so the top is not signed off. The next step is the slice's whole
run, then the top's (``make signoff`` runs them in that order).

Timing
------

The worst slack of each session, from the ``worst`` lines of the run's ``timing/MODE/CORNER/sta.tsv``:

======  ======  ===========  ==========
Mode    Corner  Setup        Hold
======  ======  ===========  ==========
func    SS      +7.1 ps      +43.7 ps
func    TT      +144.2 ps    +30.4 ps
func    FF      +207.4 ps    +19.8 ps
shift   SS      +4,671.1 ps  +43.7 ps
shift   TT      +5,104.1 ps  +30.4 ps
shift   FF      +5,342.3 ps  +19.8 ps
======  ======  ===========  ==========

The slices are timed by their views here; flat across both levels, setup is +28.74 ps at SS and hold +1.19 ps at
FF (``own_checks.rst``).

The IR solves give 14.2 mV (2.03%) on ``VDD`` and 16.1 mV (2.30%) on ``VSS`` against 17.5 mV (2.5%), the same
as run 2; the macro's pins read 1.61 mV (0.230%) and 10.48 mV (1.498%) (``macro-ir``).

Findings
--------

Every check but ``levels`` passed. LVS traced every net with no short or open, the parasitics check found every
loaded net extracted, and the DRC sample of 360 windows found no marker in a judged rule; the M4.W.3 markers of
run 2 at the slice's memory-grid vias are gone (slice flow 62c5e03, top flow 5f496c2). The routing check ran the
router's rule check over the die in strips and traced every net: no open, short or marker on a judged rule, and
none at the notch, where the flow's router counts 554 against the notch's edge.

The constraints audit of both modes (clocks, sdc, constrained, exceptions) passed, which no earlier run of the top
had reached. The macro's clock window, which sign-off does not measure, passes on this run's extraction: the
lead is 48.2 ps at SS and 44.1 ps at FF, the farthest facing register 67.2 ps and 58.0 ps after the macro
(``own_checks.rst``).

Not run or not judged
---------------------

- ``levels`` failed for want of the slice's own whole run on this machine (above).
- The DRC sample covers 360 of 1,800 windows, and the kit has no antenna rules. The deck's 15 rules that stock
  blocks also break (475,763 markers) are not judged.
- LVS traces the GDS's metal and vias to the cells' pins (the kit has no LVS deck), and takes the memories, the
  macro and the slices as their LEF pins.
- Paths through the memories and the macro rest on their typical-only views, and power and IR drop take the
  memories', the macro's and the slices' power from their views, so they are estimates.
