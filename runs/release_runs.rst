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

Not run. The top's release run needs ``runs/signoff.csv`` to hold the figures of the layout that ``make signoff``
run 3 recorded, so it can start only from the commit that holds them, and a whole top run takes about four hours.
