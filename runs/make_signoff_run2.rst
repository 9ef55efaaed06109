Make signoff, run 2 (stopped)
=============================

A clean clone of commit 00e109c, with ``build/`` linked to an emptied folder under ``/var/cache``, ran ``make
signoff SIGNOFF_ARGS=--record`` from 22:23 (signoff 1.6d, slice on 6 cores beside the top's build, top on 12). Both
levels were rebuilt from the committed files in 24 minutes. The slice's GDS equals that of ``make signoff`` run 1
byte for byte (MD5 67ca09d5c2665b6669a5d283d3197449), since the slice's flow is unchanged.

Verdict
-------

::

    SIGNOFF FAIL amc_slice (not signed off): 28 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels, record

    ERROR faults       13 of 14 items passed, 191 s
            error floorplan_routing_layer_script: the fault's build failed, which is no catch (where the build itself
            must refuse the fault, give it as command, with says): Error: floorplan_faults.tcl, 285 no
            '^set_routing_layers -signal \S+' in build/checks/planted/flow/place.tcl

This was the first whole run with the ``[[fault]]`` entries in the configurations. The fault that plants a wrong
routing-layer range in a stage script of the slice edited ``place.tcl``, which lost its ``set_routing_layers`` line
when the stages' shared opening (``flow/read_design.tcl``) took it over; the fault had been seen to fail the
floorplan check by hand before that change. The planting now edits ``floorplan.tcl``, which keeps the line, and
``signoff run --only faults`` on this run's outputs caught 14 of 14 slice faults and 13 of 13 top faults (commit
2868cba). The floorplan check reads the level's own stage scripts only, not the shared opening, so a wrong range
written there would pass it; the shared opening takes its range from the level's settings, which the check reads.

The top cannot pass ``levels`` without a slice run that says PASS, so its sign-off run was stopped two minutes
after it began, and ``make signoff`` was started again from a clean clone of 2868cba (run 3). The slice's figures
equal those of run 1 and of ``runs/signoff.csv``:

==========  =====  =====  ======  ======  ======
Level       Mode   Check  SS      TT      FF
==========  =====  =====  ======  ======  ======
amc_slice   func   setup  +27.5   +79.6   +104.4
amc_slice   func   hold   +20.1   +14.4   +7.7
amc_slice   shift  setup  +5493   +5577   +5604
amc_slice   shift  hold   +20.1   +14.4   +7.7
==========  =====  =====  ======  ======  ======

The top's GDS of this run was used for two further DRC draws (``drc_coverage.rst``).

Time: the builds took 24 minutes, the slice's run 45 minutes beside the top's build and two DRC draws.
