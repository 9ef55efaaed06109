Runs
====

One row for each run that decided something. WNS and TNS are setup at the slow corner, hold is the worst hold
slack over both corners, and the area is that of the standard cells. Figures before routing are on estimated wires
and ideal or estimated clocks. The record of each run is named in the last column; ``signoff.csv`` holds the
figures of the last whole sign-off run that was recorded.

.. list-table::
   :header-rows: 1
   :widths: 10 8 9 14 9 9 9 8 7 10 14

   * - Level
     - RTL
     - Flow
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - amc_slice (16 words)
     - d3c164e
     - 4c759c7
     - placed
     - +5.0 ps
     - 0
     - -8.8 ps (no repair yet)
     - 0
     - not run
     - 30,832 cells
     - ``slice_placement.rst``
   * - amc_slice
     - 5baa33a
     - 51ea505
     - routed, GDS, views
     - +13.1 ps
     - 0
     - +9.6 ps
     - 0
     - 0 router markers
     - 6,270
     - ``slice_signoff.rst``
   * - amc_slice, sign-off run 1
     - 5baa33a
     - 1394103
     - sign-off
     - +31 ps
     - 0
     - +2.0 ps
     - 0
     - pass
     - 6,045
     - ``slice_signoff.rst``
   * - amc_slice, sign-off run 2
     - 5baa33a
     - 449940b
     - sign-off
     - +20 ps
     - 0
     - +5.2 ps
     - 0
     - pass
     - 6,190
     - ``slice_signoff.rst``
   * - amc_slice, sign-off run 3
     - 5baa33a
     - 246b386
     - sign-off
     - +24 ps
     - 0
     - -1.0 ps
     - 0
     - pass
     - 6,155
     - ``slice_signoff.rst``
   * - amc_slice, sign-off run 4
     - 5baa33a
     - 51ea505
     - sign-off
     - +24.2 ps
     - 0
     - +8.0 ps
     - 0
     - pass
     - 6,211
     - ``slice_signoff.rst``
   * - amc_slice, sign-off run 5
     - 5baa33a
     - 51ea505
     - SIGNOFF PASS
     - +24.2 ps
     - 0
     - +8.0 ps
     - 0
     - pass
     - 6,211
     - ``slice_signoff.rst``
   * - amc_slice, sign-off run 6
     - 50fd5dd
     - 51ea505
     - SIGNOFF PASS
     - +24.2 ps
     - 0
     - +8.0 ps
     - 0
     - pass
     - 6,211
     - ``slice_signoff.rst``
   * - amc_slice, sign-off run 8
     - 50fd5dd
     - 62c5e03
     - SIGNOFF PASS
     - +27.5 ps
     - 0
     - +7.7 ps
     - 0
     - pass, two draws of windows
     - 6,219
     - ``slice_signoff.rst``
   * - emory_amc
     - d3c164e
     - 3a3b6e5
     - placed, global route
     - -208.0 ps placed, -348.4 ps routed globally
     - -0.91 ns
     - +13.3 ps
     - 0
     - not run
     - 8,618
     - ``top_signoff.rst``
   * - emory_amc
     - 5baa33a
     - df60071
     - placed on the routed slice's views
     - +28.7 ps
     - 0
     - +47.1 ps
     - 2 (global route)
     - not run
     - not recorded
     - ``top_signoff.rst``
   * - emory_amc
     - 5baa33a
     - e2bc615
     - clock tree, global route
     - +13.1 ps placed, -51.8 ps clocked, -147.6 ps routed globally
     - -0.39 ns clocked
     - +9.3 ps
     - 2
     - not run
     - 8,623
     - ``top_signoff.rst``
   * - emory_amc
     - 50fd5dd
     - 5d341d3
     - clock tree, global route
     - -72.1 ps placed, -177.0 ps routed globally
     - -0.39 ns placed
     - +10.7 ps
     - 2
     - not run
     - 10,045
     - ``top_signoff.rst``
   * - emory_amc
     - 50fd5dd
     - 5f538ff (scratch)
     - detailed route, stopped
     - +111.1 ps placed, -42.4 ps routed globally
     - 
     - +6.1 ps
     - 0
     - 12,953 router markers after 5 passes
     - 10,017
     - ``top_signoff.rst``
   * - emory_amc
     - 50fd5dd
     - 9e32adb, ECO d08ed23
     - routed, ECO, GDS
     - -16.8 ps routed, -3.3 ps after the ECO round
     - -3.3 ps
     - +12.0 ps
     - 0
     - 1,475 router markers
     - 10,947
     - ``top_signoff.rst``
   * - emory_amc, sign-off run 1
     - 50fd5dd
     - 9e32adb, ECO d08ed23
     - sign-off, routing check not ended
     - -14.9 ps at the ``req1_ready`` output, met inside
     - -0.044 ns
     - -19.1 ps (FF, slice view), +2.2 ps flat
     - 0
     - fail, 8 rules
     - 10,947
     - ``top_signoff_run1.rst``
   * - emory_amc
     - 50fd5dd
     - e80936e
     - detailed route, stopped
     - -130.3 ps routed globally before repair
     - 
     - 
     - 106
     - 15,274 router markers after 3 passes
     - 
     - ``top_signoff.rst``
   * - emory_amc
     - 50fd5dd
     - a07745f
     - routed, ECO, GDS
     - -8.8 ps routed, +1.7 ps after the ECO round
     - 0
     - +15.6 ps
     - 26
     - none but the 554 at the notch
     - 11,167
     - ``top_signoff.rst``
   * - emory_amc, sign-off run 2
     - 50fd5dd
     - a07745f
     - sign-off, clock and constraint checks not ended
     - +7.1 ps
     - 0
     - +14.8 ps
     - 26
     - fail, M4.W.3 at the slice's memory-grid vias
     - 11,167
     - ``top_signoff_run2.rst``
   * - emory_amc
     - 50fd5dd
     - 51bf0c5
     - routed, ECO, GDS
     - +10.8 ps routed, +10.2 ps after the ECO round
     - 0
     - +20.0 ps
     - 37
     - none but the 554 at the notch
     - 11,328
     - ``top_signoff.rst``
   * - emory_amc, sign-off run 3
     - 50fd5dd
     - 51bf0c5
     - sign-off, stopped after 115 minutes
     - +5.1 ps
     - 0
     - +19.8 ps
     - 37
     - not reached
     - 11,328
     - ``top_signoff_run3.rst``
   * - emory_amc
     - 50fd5dd
     - 5aa0433
     - routed, ECO, GDS
     - +10.8 ps routed, +10.1 ps after the ECO round
     - 0
     - +20.0 ps
     - 37
     - none but the 554 at the notch
     - 11,328
     - ``top_signoff.rst``
   * - emory_amc, sign-off run 4
     - 50fd5dd
     - 5aa0433
     - sign-off, FAIL on levels alone (no slice run here)
     - +7.1 ps
     - 0
     - +19.8 ps
     - 37
     - pass
     - 11,328
     - ``top_signoff_run4.rst``
   * - amc_slice, ``make signoff`` run 1
     - 50fd5dd
     - 2ffdcbf
     - sign-off, SIGNOFF PASS
     - +27.5 ps
     - 0
     - +7.7 ps
     - 0
     - pass
     - 6,219
     - ``make_signoff_run1.rst``
   * - emory_amc, ``make signoff`` run 1
     - 50fd5dd
     - 2ffdcbf
     - sign-off, FAIL on record alone (a power figure recorded without the slices)
     - +7.1 ps
     - 0
     - +19.8 ps
     - 37
     - pass
     - 11,328
     - ``make_signoff_run1.rst``
   * - emory_amc, trial
     - 50fd5dd
     - notch pins 0.048 um in, band 13.5 um
     - routed
     - -40.4 ps routed
     - not read
     - +8.9 ps
     - 28
     - 277 at the notch
     - 11,399
     - ``top_route_closure.rst``
   * - emory_amc, trial
     - 50fd5dd
     - 1272661
     - routed, ECO, GDS
     - +10.7 ps routed, +10.9 ps after the ECO round
     - 0
     - +20.4 ps
     - 24
     - none
     - 11,369
     - ``top_route_closure.rst``
   * - emory_amc
     - 50fd5dd
     - beadedf
     - routed, ECO, GDS; sign-off timing alone
     - +22.9 ps after the ECO round, +13.2 ps on sign-off's extraction
     - 0
     - +20.4 ps, +19.8 ps on sign-off's extraction
     - 24
     - none
     - 11,369
     - ``top_route_closure.rst``
   * - emory_amc, trial
     - 50fd5dd
     - via stacks thinned under the east column
     - routed
     - +0.8 ps routed
     - 0
     - +8.1 ps
     - 47
     - none
     - not read
     - ``top_route_closure.rst``
   * - amc_slice, ``make signoff`` run 2
     - 50fd5dd
     - 00e109c
     - sign-off, FAIL on faults alone (one fault's planting script stale), the top's run stopped
     - +27.5 ps
     - 0
     - +7.7 ps
     - 0
     - pass
     - 6,219
     - ``make_signoff_run2.rst``
   * - amc_slice, ``make signoff`` run 3
     - 50fd5dd
     - 2868cba
     - sign-off, SIGNOFF PASS; release run SIGNOFF PASS
     - +27.5 ps
     - 0
     - +7.7 ps
     - 0
     - pass
     - 6,219
     - ``make_signoff_run3.rst``, ``release_runs.rst``
   * - emory_amc, ``make signoff`` run 3
     - 50fd5dd
     - 2868cba
     - sign-off, SIGNOFF PASS
     - +13.2 ps
     - 0
     - +19.8 ps
     - 24
     - pass
     - 11,086
     - ``make_signoff_run3.rst``
   * - amc_slice, trial
     - 50fd5dd
     - 2868cba with every port budget raised to the top's context (``doc/budgets.rst``)
     - routed (flow's route stage)
     - -67.4 ps
     - -883.8 ps
     - +8.0 ps
     - 0
     - not run
     - 6,417
     - ``../doc/budgets.rst``
   * - amc_slice, trial 2
     - 50fd5dd
     - as trial 1, with ``req_valid`` at 700 ps and ``rsp_ready`` at 660 ps
     - routed; sign-off timing alone
     - -1.8 ps routed, -4.5 ps on sign-off's extraction
     - -2.6 ps routed
     - +8.1 ps, +7.2 ps on sign-off's extraction
     - 0
     - not run
     - 6,284
     - ``../doc/budgets.rst``
   * - emory_amc, trial on slice trial 2
     - 50fd5dd
     - 2868cba
     - routed, ECO; sign-off timing alone
     - +12.2 ps after the ECO round, +13.6 ps on sign-off's extraction
     - 0
     - +19.9 ps, +19.6 ps on sign-off's extraction
     - 19
     - not run
     - not read
     - ``../doc/budgets.rst``
   * - amc_slice, trial 3
     - 50fd5dd
     - 1ea3386 with ``budget_trial3.patch``
     - routed
     - +2.6 ps routed
     - 0
     - +8.1 ps routed
     - 0
     - not run
     - 6,318
     - ``../doc/budgets.rst``
   * - emory_amc, trial on slice trial 3
     - 50fd5dd
     - 1ea3386 with ``budget_trial3.patch``
     - routed, ECO
     - +12.6 ps after the ECO round
     - 0
     - +7.7 ps after the ECO round
     - 29
     - not run
     - not read
     - ``../doc/budgets.rst``
   * - both levels, rebuilt on a replaced machine
     - 50fd5dd
     - 1ea3386
     - GDS (``make final-slice final-top``)
     - top +22.9 ps after the ECO round (+10.7 ps routed)
     - 0
     - top +20.4 ps after the ECO round (+8.0 ps routed)
     - 24
     - not run
     - not read
     - ``rebuild_replaced_machine.rst``
   * - emory_amc, release run
     - 50fd5dd
     - da7b49b (layout of run 3)
     - release sign-off, SIGNOFF PASS
     - +13.2 ps
     - 0
     - +19.8 ps
     - 24
     - pass
     - 11,086
     - ``release_runs.rst``
   * - emory_amc, main-reset mend, flow unchanged
     - 81a5c22
     - 97714cb
     - routed, ECO, GDS
     - +1.0 ps after the ECO round (-12.7 ps routed)
     - 0
     - +20.1 ps
     - 31
     - not run
     - 11,473
     - ``main_reset_mend.rst``
   * - emory_amc, main-reset mend, event registers placed
     - 81a5c22
     - 0a1b787
     - routed, ECO, GDS; sign-off parasitics and slack
     - +13.4 ps after the ECO round, +5.0 ps in sign-off
     - 0
     - +19.2 ps, +18.9 ps in sign-off
     - 14
     - not run
     - 11,268
     - ``main_reset_mend.rst``
   * - amc_slice, ``make signoff`` run 4
     - 81a5c22
     - cb88db1
     - sign-off, SIGNOFF PASS
     - +27.5 ps
     - 0
     - +7.7 ps
     - 0
     - pass
     - 6,219
     - ``make_signoff_run4.rst``
   * - emory_amc, ``make signoff`` run 4
     - 81a5c22
     - cb88db1
     - sign-off, SIGNOFF PASS; flat timing FAIL (-3.73 ps at SS)
     - +5.0 ps
     - 0
     - +18.9 ps
     - 14
     - pass
     - 10,984
     - ``make_signoff_run4.rst``
   * - emory_amc, ECO in two rounds
     - 81a5c22
     - 016bad6
     - routed, ECO, GDS; flat timing on the flow's final DEF
     - +14.7 ps after the second round (+4.4 ps at its start, on sign-off's extraction); flat +7.94 ps
     - 0
     - +20.3 ps
     - 14
     - not run
     - 11,353
     - ``main_reset_mend.rst``
   * - amc_slice, ``make signoff`` run 5
     - 81a5c22
     - 016bad6
     - sign-off, SIGNOFF PASS
     - +27.5 ps
     - 0
     - +7.7 ps
     - 0
     - pass
     - 6,219
     - ``make_signoff_run5.rst``
   * - emory_amc, ``make signoff`` run 5
     - 81a5c22
     - 016bad6
     - sign-off, SIGNOFF PASS; every own check passes (flat +7.94 ps at SS)
     - +18.4 ps
     - 0
     - +20.0 ps
     - 14
     - pass
     - 11,069
     - ``make_signoff_run5.rst``
