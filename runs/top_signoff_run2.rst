Top sign-off run 2
==================

The second whole sign-off run of ``emory_amc`` ran on the top of the frozen RTL (commit 50fd5dd) routed with the
flow of commit a07745f (``make final-top``), with the slice's views and GDS of slice run 7, as
``signoff run signoff/emory_amc.toml -j 14 --record`` at commit af37005 of the configuration, whose pending list
held no row of the top. Lines of its log, with most notes left out::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 119 s
    PASS  structure    6 of 6 items passed, 130 s
    PASS  design       14 of 14 items passed, 140 s
    PASS  bench        15 of 15 items passed, 193 s
    PASS  equiv        6 of 6 items passed, 194 s
    PASS  coverage     3 of 3 items passed, 194 s
    N/A   antenna      the kit has no antenna rules
    PASS  rtl          6 of 6 items passed, 452 s
    PASS  gatesim      22 of 22 items passed, 470 s
    PASS  placement    4 of 4 items passed, 472 s
    PASS  mutants      2 of 2 items passed, 585 s
    PASS  crossings    8 of 8 items passed, 1062 s
    PASS  power        4 of 4 items passed, 2720 s
    PASS  grid         7 of 7 items passed, 2957 s
    FAIL  drc          3 of 4 items passed, 3724 s
            fail rule/M4.W.3: 428 of 'M4 vertical width may not be an even integer multiple of its minimum
                 width' at (331.07, 115.07) in emory_amc, (331.38, 115.07) in emory_amc, (331.07, 116.61) in
                 emory_amc and 425 more; stock blocks have none
            note: the deck ran on 360 of the die's 1800 windows; --seed draws others
    PASS  lvs          7 of 7 items passed, 4250 s
    PASS  parasitics   3 of 3 items passed, 4610 s
    PASS  electrical   13 of 13 items passed, 4611 s
    PASS  slack        42 of 42 items passed, 4613 s
    PASS  corners      11 of 11 items passed, 4613 s
    PASS  macros       15 of 15 items passed, 7629 s
    PASS  ir           2 of 2 items passed, 8079 s
            note: static, with ideal supplies: VDD at the 666 points of power.sources; VSS at the 873 points
                  of power.sources

The routing check had written three of its strips when this record was written, about 135 minutes into the run,
and clocks, sdc, constrained, exceptions, levels, goals, faults and record had not reported; they waited on the
constraints audit of ``func`` at SS, which ran alone on one core from minute 78. A run of ``--only routing`` with
its own output folder, started alongside at minute 99, passed in 27 minutes::

    PASS  routing      6 of 6 items passed, 1603 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    figures: wire_length_um=1.8317e+06

Timing
------

The worst slack of each session, from the run's ``timing/MODE/CORNER`` reports:

======  ======  ===========  ==========
Mode    Corner  Setup        Hold
======  ======  ===========  ==========
func    SS      +7.1 ps      +42.5 ps
func    TT      +133.7 ps    +27.4 ps
func    FF      +210.2 ps    +14.8 ps
shift   SS      +4,644.8 ps  +42.5 ps
shift   TT      +5,087.8 ps  +27.4 ps
shift   FF      +5,334.6 ps  +14.8 ps
======  ======  ===========  ==========

Setup at the ports, which missed at ``req1_ready`` in run 1, and hold from slice 3's request ports, which missed
by 19.1 ps at FF, now meet: the flow reads its constraints again once the wires have parasitics, so its repairs
count the port budgets from the register at the mean clock arrival, as sign-off does.

Findings
--------

LVS traced every net with no short or open, and the parasitics check found every loaded net extracted. The DRC
sample found one judged rule, M4.W.3, on 428 shapes, all of them the M4 pad of the via cell
``VIA_VIA45_1_5_58_58`` inside the slices (1,002 in the slice's layout). The pad is 0.312 x 0.096 um, and 0.096 um is
four times M4's least width. The slice's own memory grid puts these vias between the memories' M4 supply bars
and its M5 straps, and the slice's GDS draws them alike, so they are a fault of the slice's layout. The slice's
own run 7 sampled 170 windows of its die and drew none of them; run 1 of the top had counted 7,742 of them and
taken them for the clash of via cells that commit 303463a removed. The memory grid of the top draws its own vias
(``emory_amc_VIA_*``), and the sample found none at the top's memories.

The routing check ran the router's rule check over the die in strips at two gcell sizes and traced every net; it
found no open, short or marker on any judged rule, none at the notch either, where the flow's router counts 554
against the notch's edge.

The IR solves give 14.22 mV (2.03%) on ``VDD`` and 16.11 mV (2.30%) on ``VSS`` against 17.5 mV, where run 1 had
given 237.74 mV on ``VDD`` at the macro. The worst points are now two of the hub's memories (columns 5 and 1); the
macro's pins read 1.61 mV and 10.48 mV (``macro-ir``), and the slices' middles 4.3 to 6.7 mV on ``VDD`` and 4.7 to
6.6 mV on ``VSS``.

Not run or not judged
---------------------

- clocks, sdc, constrained, exceptions, levels, goals, faults and record had not reported when this record was
  written, so the run gives no verdict; they are the next work, and the configuration has not changed since.
- The DRC sample covers 360 of 1,800 windows, and antenna rules do not exist in the kit.
- Paths through the memories and the macro rest on their typical-only views.
