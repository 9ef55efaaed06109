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
``handoff/manifest.py`` on its own. ``make handoff-faults`` caught all 8 bad inputs of the table above. Nothing in
the folder was read back by the chip's own tools, and the top's views were not compared with flat timing.

Hand-off of make signoff run 3
------------------------------

``make handoff`` ran in the clean clone of commit 2868cba on the outputs of ``make signoff`` run 3, which signed off
both levels (``runs/make_signoff_run3.rst``), from 04:51. The inputs check passed (both runs' verdict PASS, every
layout file and view unchanged since the runs read them), and the folder holds the merged GDS of the top (347 MB),
the joined netlist, the SPEF of each level at SS and FF, the views of ``amc_slice``, ``emory_amc`` (LEF with the
outline of 6 corners and 143,712 um2, Liberty at SS, TT and FF, each written in a session of its own) and
``hbm_mc_phy``, and the SDC of both levels.

The budgets of ``func`` failed as on run 4's layout (``budgets/budgets_func_SS.log`` and ``_FF.log``): at SS every
copy's burst outputs take far more than the 200 ps of external delay that the slice was signed off with (worst
margins -473.9, -292.4, -404.0 and -395.8 ps for ``u_slice0`` to ``u_slice3``), and at FF the burst outputs of
``u_slice1`` and ``u_slice2`` miss their hold budget by 25.7 and 5.8 ps, while ``u_slice0`` and ``u_slice3`` keep
15.8 and 23.6 ps. Flat timing across both levels meets at every corner (own checks of run 3: setup +4.40 ps at SS,
hold +9.06 ps at FF), so each path closes as a whole, but the slice's burst output budget does not describe its
context: the slice's outputs arrive early enough that the top's long burst wires still fit. The next attempt is a
burst output budget of each copy's context in the slice's constraints, which moves the slice's layout and needs a
whole run.

The ``shift`` budgets give the same margins (the burst group is timed alike in both modes), and the target then
stopped at the budgets' failure, so the flat timing report by group and the manifest were not written in this
run; they were started on their own (``make -k handoff-timing handoff-manifest``). Its ``func`` sessions had
ended when this record was committed (the ``shift`` sessions and the manifest had not, and are not recorded here).
The worst setup path of each group at SS, from ``timing/flat_paths_func_SS.rpt``:

==============  ==========  ==========================================================================================
Group           Slack (ps)  Path
==============  ==========  ==========================================================================================
inside a slice  +81.99      ``u_coalescer.u_ingress.held_addr[155]`` to ``u_coalescer.u_sort.stage1[128]``, alike in
                            all four copies
slice to top    +86.43      ``u_slice2/u_read_reorder.returned_data[62]`` to ``scan_out[9]``
top to slice    +4.40       ``scan_in[15]`` to the scan input of ``u_slice3/u_read_reorder.returned_data[190]``; next
                            ``req1_wdata[53]`` to ``u_slice1`` (+6.29)
top to macro    +133.50     ``u_hub.u_command_port.ready_sampled`` to ``u_phy/cmd_valid``
macro to top    +334.47     ``u_phy/rd_valid`` to the capture gate's enable
ring            +538.20     ``u_ring.u_link.config_index[1]`` to ``u_ring.u_config.g_share[3].value[3]``
==============  ==========  ==========================================================================================

The thin flat paths are the top's input ports into the slices' first registers: 320 to 345 ps of cells after the
port's budget against a slice clock that arrives 58 to 95 ps earlier than the mean that the budget counts from.
