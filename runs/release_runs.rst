Release runs
============

A release run (``signoff run signoff/LEVEL.toml --release``) applies the release bars: nothing may stand on the
pending list, the figures must equal ``runs/signoff.csv`` (it cannot record), the faults marked ``release = true``
are planted too, and the mutants count with the design's own bench alone.

amc_slice
---------

Run in the clean clone of commit 2868cba that made ``make signoff`` run 3, on that run's built slice (the same GDS
as runs 1 to 3), as ``nice -n 19 signoff run signoff/amc_slice.toml --release -j 3 --out build/release/amc_slice``,
beside the top's whole run of run 3, from 00:22 to 02:28 (2 hours 6 minutes)::

    PASS  faults       19 of 19 items passed, 375 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS amc_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 19 faults are the 14 of every run and the five release ones, each of which redoes the slice's synthesis and
placement or its equivalence proof with one fault planted: an unconstrained burst output, a constraint that
matches nothing, an illegal memory place, an unconnected memory supply and a changed gate of the placed netlist.
Its figures equal those of the slice's row in ``runs/signoff.csv`` (setup +27.5 ps at SS, hold +7.7 ps at FF,
49.85 mW).

emory_amc
---------

Run in the clean clone of commit da7b49b on the outputs of ``make signoff`` run 3 (the same built layouts, views and
slice sign-off run; between 2868cba and da7b49b only documents, the run records, ``runs/signoff.csv`` with run 3's
figures and two report scripts under ``tests/checks`` changed, none of which a layout or a check reads), as
``signoff run signoff/emory_amc.toml --release -j 10 --out build/release/emory_amc``, from 05:47 to 09:10 (3 hours
23 minutes), beside the hand-off, two DRC draws and a trial build under ``nice``::

    PASS  drc          3 of 3 items passed, 3698 s
    PASS  slack        42 of 42 items passed, 4299 s
    PASS  ir           2 of 2 items passed, 11450 s
    PASS  routing      6 of 6 items passed, 12118 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  faults       13 of 13 items passed, 84 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS emory_amc: 32 passed; not applicable: frozen, antenna

Its figures equal the top's row in ``runs/signoff.csv`` (setup +13.2 ps at SS, hold +19.8 ps at FF, 11,086 um2 of
cells, 347.9 mW). ``levels`` read the slice's ``make signoff`` run 3 (SIGNOFF PASS on the same GDS and RTL). The top
has no release-only fault, so its 13 faults are those of every run.
