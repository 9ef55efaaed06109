Emory-AMC hand-off
==================

Chip integration receives Emory-AMC as one folder, written by ``make handoff`` from the final outputs of the flow
(``FLOW_OUT``, by default ``build/flow``) and from each level's sign-off run (``SIGNOFF_OUT``, by default
``build/signoff``). The folder holds the top level ``emory_amc`` as a hardened block for the chip, with the four
``amc_slice`` partitions inside it. Nothing of the flow or of the sign-off runs is changed or rebuilt by the target.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``gds/emory_amc.gds``
     - The top's layout as its sign-off run read it, with the slice's GDS merged under its four instances. The 32
       memories (``fakeregfile_64x64``) and the controller and PHY macro (``hbm_mc_phy``) are empty cells of their
       own names, to be filled by their owners' GDS at chip assembly. Sign-off took them as their LEF pins.
   * - ``netlist/emory_amc.v``
     - One Verilog file holding the module ``amc_slice`` (the slice's final netlist) ahead of the module
       ``emory_amc`` (the top's netlist after its ECO stage), which instantiates it four times. Leaf cells are the
       kit's standard cells, the memory and the macro. Physical-only cells (fill, taps) are not in it.
   * - ``parasitics/LEVEL_CORNER.spef``
     - Extracted parasitics of ``amc_slice`` and ``emory_amc`` at SS and FF, from each level's sign-off run. The
       slice's file is read once for each slice instance (``read_spef -path u_sliceN``).
   * - ``views/hbm_mc_phy*``
     - The team-written LEF and SS, TT and FF Liberty of the macro, as committed in ``views/``.
   * - ``views/amc_slice*``
     - The slice's abstract LEF and its Liberty at SS, TT and FF, as the slice's views stage wrote them.
   * - ``views/emory_amc*``
     - The top's abstract LEF and its Liberty at SS, TT and FF, for the chip's top level.
   * - ``constraints/``
     - The SDC of the functional and shift modes of both levels, with the files that they source.
   * - ``budgets/``, ``timing/``
     - The partition budgets and the flat timing across both levels (``make handoff-budgets`` and
       ``make handoff-timing``).
   * - ``reports/``
     - The log of each step, the top's worst paths at each corner, and the constraints that its views were
       timed with.
   * - ``MANIFEST.rst``
     - Every file with its size, SHA-256 and the run or flow stage that made it, the commit and whether the tree
       was clean, and the verdict of each level's sign-off run.

Building it
-----------

::

    make handoff HANDOFF_OUT=build/handoff

The target runs on two threads under ``nice -n 15`` (``HANDOFF_THREADS``, ``HANDOFF_NICE``), since it is meant to
run beside other work. It first checks its inputs and fails when one is missing. The flow's layout files, the
slice's views and the committed views and constraints must also be the ones that each level's sign-off run read
(``report.json`` records a checksum for every input), or the parasitics would belong to another layout. The slice's
views must still match the stamp of the inputs that they were written from. The target then fails when
``handoff/timing.mk``, which gives the budgets and the flat timing, is absent.

Every file is written and listed before the target gives its verdict. The budgets and the flat timing
(``handoff-budgets-reports`` and ``handoff-timing-reports``) write their tables whatever margins they find, and fail
only where a session ended without its result line or a table could not be read or written. The manifest then
repeats their result lines, and the last step (``handoff-results``) fails the target on any of them that is not
PASS. ``make handoff-budgets`` and ``make handoff-timing`` on their own fail on a FAIL result as well.

A folder is rewritten whole by its step, so no file of an earlier hand-off stays behind. Other folders under
``HANDOFF_OUT`` are left alone and are not listed in the manifest.

Top-level views
---------------

The top's views are written as the slice's are, each in a session of its own with one corner loaded. The
functional constraints are read with the built clock tree, from a copy that leaves out ``set_driving_cell``,
because ``write_timing_model`` counts a port's driving cell into every arc. The slices are timed by their own
Liberty of the same corner. Unlike the slice's views, which extract in the session, the top's are timed on the
parasitics of its sign-off run at that corner, which the hand-off also carries. A view fails when a driver with a
load has no parasitics. Six drivers have none, and none of them has a load (four tie cells and two unused adder
outputs).

The abstract closes every layer that the top's layout holds, M1 to M9 among them, over the outline. A LEF macro is a
rectangle, so ``SIZE`` is the 599.4 x 299.7 um bounding box, but the obstructions are cut back to the L, and the
notch for the neighbouring router is free on every layer. Every pin lies within the L. The chip's floorplan must
still allow the router's cells inside the macro's box.

``write_timing_model`` leaves out path exceptions that use ``-through`` or ``-to``, so the clock crossings' bounds
are not in the model and its arcs between the two clocks are tighter than the constraints ask.

Caveats
-------

- ASAP7 has one set of extraction rules, so a level's SS and FF parasitics are the same file. Both names are
  delivered so that timing reads one file at each corner.
- The memories have a typical timing view only, which serves every corner, so every figure that rests on them is
  an estimate.
- The SDC measures the port budgets from the registers' mean clock arrival with ``at_mean_arrival``, which the
  sign-off command installs in ``/opt/signoff/sdc.tcl``. The constraints cannot be read without it.
- The top's views come from the ECO stage's database (``6_eco.odb``), whose checksum no sign-off run records.
  It is written in the same step as ``final.def``, which the top's run records.

Checks
------

Each check of the hand-off was run once on a bad input (``make handoff-faults``, after ``make handoff``), and counts
only when it fails on the item that it aims at.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Check
     - Bad input
     - Result
   * - inputs present
     - a flow folder with no files
     - FAIL inputs
   * - inputs as signed off
     - the top's run records another checksum for ``final.def``
     - FAIL sign-off run emory_amc
   * - GDS top cell
     - the slice's GDS given as the top's
     - FAIL top cell
   * - GDS against the netlist
     - one hub memory renamed in the netlist
     - FAIL instances emory_amc/fakeregfile_64x64
   * - netlist modules
     - the top's netlist without the slice's
     - FAIL netlist modules
   * - abstract outline
     - the clock pin moved into the notch
     - FAIL outline
   * - parasitics of the level
     - the slice's SPEF in place of the top's
     - FAIL parasitics
   * - view parasitics
     - the top's SS view timed on the slice's SPEF
     - FAIL parasitics SS
   * - budgets read whole
     - the budgets folder without the ``func`` SS session's log
     - FAIL budgets: func_SS has no log
   * - results of the hand-off
     - a flat-path result that says FAIL among passing ones
     - FAIL results: FAIL flat paths func FF

Trial run
---------

``make handoff HANDOFF_OUT=build/handoff_trial`` ran at commit b3f4d8e on the outputs that the top's sign-off run 4
read (routed top of flow 5aa0433, slice of flow 62c5e03, ``runs/top_signoff_run4.rst``), and on the slice's
parasitics from ``signoff run signoff/amc_slice.toml --only parasitics``. The top's run ended SIGNOFF FAIL on
``levels`` alone and the slice's run is partial (SIGNOFF PARTIAL, parasitics only), so the hand-off is not of a
signed-off design. Every step but the budgets and the flat timing passed, in 3 minutes:

==========================  ==============================================================================
Step                        Result
==========================  ==============================================================================
inputs                      30 of 30 present, unchanged since the runs that read them
netlist                     ``amc_slice`` and ``emory_amc``, 221,421 leaf instances of 215 masters, 34,599 cells
                            in each slice, 32 memories, 1 macro
GDS                         one top cell, 276 cells, 599.400 x 299.700 um; the merged slice has the outline,
                            683,957 child instances and 400,954 shapes of its own GDS
top's views                 6 drivers without parasitics at each corner, none loaded; obstructions of 20 layers
                            cut back to the L of 143,712 um2
==========================  ==============================================================================

The target then stopped at ``handoff-budgets``, because ``handoff/timing.mk`` was not yet in the tree, so
``budgets/`` and ``timing/`` were not written. The manifest of the other 45 files (1.05 GB) was written by running
``handoff/manifest.py`` on its own. ``make handoff-faults`` caught all 8 bad inputs that it then held. Nothing in
the folder was read back by the chip's own tools, and the top's views were not compared with flat timing.

Hand-off of make signoff run 3
------------------------------

``make handoff`` first ran in the clean clone of commit 2868cba on the outputs of ``make signoff`` run 3, which
signed off both levels (``runs/make_signoff_run3.rst``). It wrote the GDS, netlist, SPEF, views and SDC, and then
stopped at the budgets' failure, so the flat timing report and the manifest were not written by it. The target was
changed so that every file is written and listed before the verdict (``Building it`` above), and its input list,
which the budgets' own list of sign-off files had replaced since they were added (7 files were checked instead of
30, and the wrong-level SPEF fault went uncaught), was given back its name.

It then ran whole at commit 655c82a, in a clean clone whose ``build/flow``, ``build/signoff`` and ``build/views``
are run 3's outputs, as ``make handoff HANDOFF_OUT=build/handoff``, from 06:29 to 07:03 (34 minutes, two threads
under ``nice -n 15``, beside the top's release run and two DRC draws):

==========================  ==============================================================================
Step                        Result
==========================  ==============================================================================
inputs                      30 of 30 present; both runs' verdict PASS, every layout file and view unchanged
                            since the runs read them; 12 committed inputs unchanged
netlist                     ``amc_slice`` and ``emory_amc``, 4 instances of ``amc_slice`` with 34,599 cells
                            each, 222,302 leaf instances of 211 masters, 32 memories, 1 macro
GDS                         one top cell ``emory_amc``, 275 cells, 599.400 x 299.700 um on 47 layers; the
                            merged slice has the outline, 683,957 instances and 400,954 shapes of its own GDS;
                            memories and macro empty cells of their own names
top's views                 SS, TT and FF each in a session of its own, 6 drivers without parasitics and none
                            of them loaded; LEF with 20 obstructions cut back to an L of 6 corners, 143,712 um2
budgets                     every session read; FAIL on the margins (below)
flat timing                 ``func`` and ``shift`` at SS and FF: PASS, 0 failed in each
manifest                    70 files, 1.06 GB, commit 655c82a, tree clean
verdict                     FAIL results: FAIL budgets: 4 failed (0 unread)
==========================  ==============================================================================

The budgets fail as on run 4's layout: at SS every copy's burst outputs take far more than the 200 ps of external
delay that the slice was signed off with (worst margins -473.9, -292.4, -404.0 and -395.8 ps for ``u_slice0`` to
``u_slice3``), and at FF the burst outputs of ``u_slice1`` and ``u_slice2`` miss their hold budget by 25.7 and 5.8
ps, while ``u_slice0`` and ``u_slice3`` keep 15.8 and 24.0 ps. ``shift`` gives the same margins. Every flat path
meets, at every corner and in both modes (worst setup +4.40 ps at SS, ``scan_in[15]`` into ``u_slice3``; worst hold
+9.06 ps at FF inside the slices, +9.09 ps from ``u_slice1``'s burst outputs into ``u_pair_west``), so each copy
closes as a whole in its context, but the slice's budgets do not describe that context. ``doc/budgets.rst`` gives
the tables, the causes and the one attempt at a new split, which the slice's clock-gate enables defeated.

``make handoff-faults`` then caught 10 of its 10 bad inputs, the two new ones included (``budgets_unread``: ``FAIL
budgets: func_SS has no log or group file``; ``results_failed``: ``FAIL results: FAIL flat paths func FF: 1
failed``; ``spef_level``, which had gone uncaught under the replaced input list, now ``FAIL parasitics: ... is not
of emory_amc``).

Nothing in the folder was read back by the chip's own tools, and the top's views were not compared with flat
timing.

Hand-off of make signoff run 5
------------------------------

``make handoff HANDOFF_OUT=build/handoff`` ran in the clean clone of commit 016bad6 right after ``make signoff`` run
5 there, which signed off both levels on the main-reset mend (``runs/make_signoff_run5.rst``), from 08:04 to 08:20
(16 minutes, two threads under ``nice -n 15``, beside two DRC draws). The clone's tree had two tracked files
changed by that run, ``runs/signoff.csv`` (``--record``) and ``doc/integration_results.rst`` (``make
integration-report``), and the manifest says so.

==========================  ==============================================================================
Step                        Result
==========================  ==============================================================================
inputs                      30 of 30 present; both runs' verdict PASS, every layout file and view unchanged
                            since the runs read them; 12 committed inputs unchanged
netlist                     ``amc_slice`` and ``emory_amc``, 4 instances of ``amc_slice`` with 34,599 cells
                            each, 221,634 leaf instances of 209 masters, 32 memories, 1 macro
GDS                         one top cell ``emory_amc``, 273 cells, 599.400 x 299.700 um on 47 layers; the
                            merged slice has the outline, 683,957 instances and 400,954 shapes of its own GDS;
                            memories and macro empty cells of their own names
top's views                 SS, TT and FF each in a session of its own, 7 drivers without parasitics and none
                            of them loaded; LEF with 20 obstructions cut back to an L of 6 corners, 143,712 um2
budgets                     every session read; FAIL on the margins (below)
flat timing                 ``func`` and ``shift`` at SS and FF: PASS, 0 failed in each
manifest                    70 files, 1.06 GB, commit 016bad6, 2 tracked files changed
verdict                     FAIL results: FAIL budgets: 4 failed (0 unread)
==========================  ==============================================================================

The budgets fail as on run 3's layouts. At SS the burst outputs of every copy take far more than the 200 ps of
external delay that the slice was signed off with (worst margins -494.9, -258.2, -497.3 and -491.0 ps for
``u_slice0`` to ``u_slice3``); at FF the burst outputs of ``u_slice1`` and ``u_slice2`` miss their hold budget by
14.3 and 4.0 ps, while ``u_slice0`` and ``u_slice3`` keep 18.6 and 34.5 ps. Every flat path meets at every corner
and in both modes (worst setup +7.94 ps at SS, ``req2_wdata[100]`` into ``u_slice2``; worst hold +9.06 ps at FF
inside the slices, +10.10 ps from ``u_slice1``'s burst outputs into ``u_pair_west``). The tables of
``doc/budgets.rst`` are still those of run 3's layouts. ``make handoff-faults`` was not run again on this hand-off.

