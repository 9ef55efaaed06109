Own checks of the targets that sign-off does not measure
========================================================

Four short checks under ``tests/checks/`` measure the targets that the sign-off command leaves out: flat timing
across both levels with the macro's interface timing, the macro's clock window and the insertion delay to every
register, the SLVT share of each level, and the static IR drop at the macro's supply pins. They read the outputs
of each level's whole sign-off run (``build/signoff/LEVEL/``), so they run after it. ``make own-checks`` runs all
of them, up to four sessions side by side, and fails when any item fails or any check leaves no result.

Each check prints one PASS or FAIL line per item with the measured figure and a last line with the count of
failed items, and exits non-zero when one fails. A missing input, a line that cannot be parsed or an error in a
session fails the item.

Checks
------

================================  ====================================================  ==========================
Make target                       Items                                                 Tool and time
================================  ====================================================  ==========================
``flat-timing-MODE-CORNER``       WNS and TNS of setup and hold over both levels;       OpenSTA, one mode and one
(``func`` and ``shift``, ``SS``   setup and hold slack at the macro's inputs and on     corner a session, about
and ``FF``)                       the paths from its outputs into the capture           10 minutes at 198,000
                                  registers; drivers left without parasitics            cells
``clock-window-CORNER``           the macro's clock 30 to 60 ps before the mean of      OpenSTA, ``func``, about
(``SS`` and ``FF``)               the facing hub registers and within 80 ps of each;    10 minutes a corner
                                  insertion delay of ``clk`` and ``ring_clk`` to every
                                  register of both levels at most 600 ps
``vt-mix``                        SLVT cells at most 35% of the standard cells of       Python, seconds
                                  each level's final netlist
``macro-ir``                      static drop at ``u_phy``'s ``VDD`` and ``VSS`` pins   Python, seconds
                                  at most 2.5% of the supply
================================  ====================================================  ==========================

``flat_design.tcl`` loads the flat design for both timing checks. It reads the ASAP7 NLDM libraries of all three
Vt at the session's corner (the sequential ones from copies without the clock gate's condition, see the trial
below), the memory's typical view and the macro's view at that corner, then the slice's
``layout/final.v`` and the top's, and links ``emory_amc``, so each ``u_sliceN`` is the slice's own netlist and not
its timing view. The top's SPEF is read, then the slice's SPEF once for each copy with ``read_spef -path u_sliceN``.
The mode's SDC is read with ``clock_tree_built`` set, the clocks are propagated, and the top's SPEF is read again
so that the SDC's port loads reach the port nets. The 10% derates on the memory and the macro are the SDC's own.

The clock arrival at a pin is taken midway between its early and late arrival, as the flow's clock figures are.
The facing registers are those whose output reaches a pin of ``u_phy`` through buffers and inverters only, and
those whose data input a macro output reaches in the same way. Inverters count because the kit's flops have an
inverted output only. ``u_phy/cmd_valid`` and ``u_phy/rst_n`` pass through the gates that hold them in scan mode,
so their registers are left out and the check names the two pins. The insertion delay counts every standard-cell
register of the clock, the slices' included, and leaves the memories and the macro out.

``vt_mix.py`` counts instances by the master's suffix (``_R``, ``_L``, ``_SL``). The sign-off netlist holds no
fill or tap cells, and any that appeared would be left out. Memories, the macro and the slices are not standard
cells, so the top's share is of its own cells. An instance of an unknown master or a statement that is not a
declaration or an instance fails the check.

``macro_ir.py`` reads ``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of the top's sign-off run, takes the worst
drop at any pin row of ``u_phy`` (below the supply on ``VDD``, above zero on ``VSS``), and divides it by the supply
that the sign-off IR run solved ``VDD`` at, as its ``ir/VDD.log`` states. Sign-off takes power and IR drop at the
typical corner (``TT``, 0.70 V), because the configuration names no other.

Results
-------

The checks ran on the outputs of the top's sign-off run 4 (routed top of flow 5aa0433, ``runs/top_signoff_run4.rst``)
and on the slice's routed netlist and parasitics of flow 62c5e03 (the layout of slice run 8), taken from
``signoff run signoff/amc_slice.toml --only parasitics --out build/signoff/amc_slice``, each target as
``make TARGET`` while the run went on. The timing sessions read 221,421 leaf instances, 34,593 in each slice, and
found 114 drivers without parasitics.

=============================  ================================  ================================
Item                           SS                                FF
=============================  ================================  ================================
macro clock lead               48.2 ps                           44.1 ps
macro clock window             macro 407.9 ps, registers 444.5   macro 239.6 ps, registers 266.6
                               to 475.1 ps, 67.2 ps at most      to 297.5 ps, 58.0 ps at most
insertion ``clk``              475.1 ps, 56,847 registers        297.5 ps
insertion ``ring_clk``         232.4 ps, 679 registers           139.3 ps
``func`` setup                 WNS +28.74 ps                     WNS +210.41 ps
``func`` hold                  WNS +25.68 ps                     WNS +1.19 ps
``func`` macro inputs          setup +142.61 ps, hold            setup +443.42 ps, hold
(605 of 605 pins timed)        +118.81 ps                        +51.21 ps
``func`` macro outputs         setup +202.88 ps, hold            setup +447.17 ps, hold
(514 of 514 pins timed)        +137.63 ps                        +156.10 ps
``shift`` setup                WNS +4,671.09 ps                  WNS +5,342.25 ps
``shift`` hold                 WNS +25.68 ps                     WNS +1.19 ps
=============================  ================================  ================================

``vt-mix`` passed: SLVT is 1.9% of the slice's 34,593 cells and 6.3% of the top's 83,016 (5,240 SLVT, 5,781 LVT,
71,995 RVT). ``macro-ir`` passed on the run's solves (0.7 V): 1.61 mV (0.230%) at ``u_phy``'s
``VDD`` and 10.48 mV (1.498%) at its ``VSS``, at most 2.5%. The same clock-window figures came from a ``signoff run --only parasitics`` of this layout made
before run 4, whose extraction differs from run 4's only in its date line.

The worst flat hold, +1.19 ps at FF, is from the port ``scan_in[16]`` to the scan input of a ring counter
register, where the constraints give the port the clock tree's mean latency; every hold path inside the hub and
the slices has more. It meets, but it is thin.

Results of the fourth pass
--------------------------

The checks ran on the outputs of the top's stopped sign-off run 3 (routed top of flow 51bf0c5,
``runs/top_signoff_run3.rst``), with the slice's files as above. Flat timing passed every item (``func`` setup
+31.89 ps at SS, hold +1.47 ps at FF; the macro's inputs and outputs met at both corners), the insertion delay was
478.4 ps at SS and 300.3 ps at FF, and SLVT was 1.9% and 6.3%. The macro's clock lead failed at both corners,
18.2 ps at SS and 24.3 ps at FF (30 to 60), with the farthest facing register 37.2 ps and 38.4 ps after the macro:
the ECO stage had given the branch new sizes and its wires were drawn again (``top_signoff.rst``, fifth pass).
``macro-ir`` could not run, since the run was stopped before its ``VSS`` solve.

Results of the third pass
-------------------------

The checks ran on the outputs of the top's sign-off run 2 (routed top of flow a07745f, ``runs/top_signoff_run2.rst``)
and of the slice's run 7, each target as ``make TARGET``. The timing sessions read 219,223 leaf instances, 34,327
in each slice, and found 114 drivers without parasitics.

=============================  ================================  ================================
Item                           SS                                FF
=============================  ================================  ================================
macro clock lead               50.5 ps                           27.6 ps, FAIL (30 to 60)
macro clock window             macro 410.6 ps, registers 435.5   macro 265.0 ps, registers 271.9
                               to 492.8 ps, 82.2 ps at most,     to 319.1 ps, 54.1 ps at most
                               FAIL (80)
insertion ``clk``              502.1 ps, 56,847 registers        326.3 ps
insertion ``ring_clk``         209.1 ps, 679 registers           126.5 ps
``func`` setup                 WNS +23.71 ps                     WNS +199.16 ps
``func`` hold                  WNS +13.37 ps                     WNS +8.86 ps
``func`` macro inputs          setup +132.38 ps, hold            setup +473.39 ps, hold
(605 of 605 pins timed)        +119.98 ps                        +31.29 ps
``func`` macro outputs         setup +262.77 ps, hold            setup +472.78 ps, hold
(514 of 514 pins timed)        +105.26 ps                        +150.86 ps
``shift`` setup                WNS +4,644.79 ps                  WNS +5,334.58 ps
``shift`` hold                 WNS +13.37 ps                     WNS +8.86 ps
=============================  ================================  ================================

``vt-mix`` passed: SLVT is 1.4% of the slice's 34,327 cells and 12.7% of the top's 81,882 (10,428 SLVT, 3,714
LVT, 67,740 RVT). ``macro-ir`` passed: the run's solves (0.7 V) give 1.61 mV (0.230%) at ``u_phy``'s ``VDD`` and
10.48 mV (1.498%) at its ``VSS``, at most 2.5%.

The macro's clock lead and window miss by 2.4 ps at FF and 2.2 ps at SS. The ECO stage chose the branch's delay
buffers from 64 mixes on the flow's extraction, where the best mix left the window's farthest register 80.1 ps
after the macro at SS and the lead 30.3 ps at FF, a margin of -0.1 ps. The facing registers spread over 57.3 ps at
SS and 47.2 ps at FF, so a lead of at least 30 ps at FF leaves little of the 80 ps at SS for that spread; a
tighter tree on the facing registers is the cure, and masters alone do not reach it.

Results of the second pass
--------------------------

The checks ran on the outputs of the top's sign-off run 1 (routed top of flow 9e32adb with the ECO stage of
d08ed23, ``runs/top_signoff_run1.rst``) and of the slice's run 7, each target as ``make TARGET``. The timing
sessions read 213,799 leaf instances, 34,327 in each slice, and found 114 drivers without parasitics.

=============================  ================================  ================================
Item                           SS                                FF
=============================  ================================  ================================
macro clock lead               79.9 ps, FAIL (30 to 60)          42.5 ps
macro clock window             macro 344.1 ps, registers 404.1   macro 221.5 ps, registers 247.8
                               to 449.9 ps, 105.8 ps at most,    to 291.4 ps, 69.9 ps at most
                               FAIL (80)
insertion ``clk``              587.9 ps, 56,847 registers        380.6 ps
insertion ``ring_clk``         207.6 ps, 679 registers           127.2 ps
``func`` setup                 WNS -14.01 ps, TNS -35.70 ps,     WNS +217.09 ps
                               FAIL
``func`` hold                  WNS +13.37 ps                     WNS +2.16 ps
``func`` macro inputs          setup +161.18 ps, hold            setup +469.96 ps, hold
(605 of 605 pins timed)        +153.16 ps                        +52.32 ps
``func`` macro outputs         setup +404.44 ps, hold            setup +553.84 ps, hold
(514 of 514 pins timed)        +81.54 ps                         +144.24 ps
``shift`` setup                WNS +4,557.60 ps                  WNS +5,301.04 ps
``shift`` hold                 WNS +13.37 ps                     WNS +2.16 ps
=============================  ================================  ================================

``vt-mix`` passed: SLVT is 1.4% of the slice's 34,327 cells and 8.5% of the top's 76,458 (6,504 SLVT, 7,688
LVT, 62,266 RVT). ``macro-ir`` failed: the sign-off run's ``VDD`` solve (0.7 V) gives 237.74 mV, 33.96%, at
``u_phy``'s ``VDD`` (at most 2.5%), and its ``VSS`` item could not run, because the run had not yet solved
``VSS``.

Flat, the only setup miss at SS is at the top's ports: the sign-off run names ``req1_ready`` (-14.9 ps from
``u_slice1/req_ready``). Hold meets at FF flat (+2.16 ps) where the sign-off run, which times the slices by their
views, finds slice 3's request inputs 19.1 ps short, so the slice's fast view is pessimistic there by at least
21 ps. The macro's clock comes 79.9 ps ahead of the facing registers' mean at SS and 42.5 ps at FF; the tree step
aimed at 55 to 60 ps at SS on estimated wires, corrected by the shift that its global routes showed, and the
routed wires moved the branch less than that shift foretold. Removing one delay buffer from the branch, as an ECO
on the routed top, would take about 20 ps off at SS and 10 ps at FF.

Trial on a stand-in top
-----------------------

To see both timing checks run through, the top's clock-tree DEF that the flow had written at the time
(``build/flow/emory_amc/4_cts.def``, after the tree and its repair, before routing, from a tree run that has
since been replaced) was written out as a netlist by OpenROAD and given to the checks in place of the top's
sign-off netlist. Its SPEF was estimated from the placement by OpenROAD's ``estimate_parasitics -placement`` with
the kit's layer RC and the flow's clock layer (M5). The slice's netlist and SPEF were copies of its sign-off
outputs. The figures rest on estimated top wires and a superseded tree, so they show that the checks run and are
no result of the design.

=============================  ================================  ================================
Item                           SS                                FF
=============================  ================================  ================================
drivers without parasitics     116 (at most 1,981)               116
facing registers               1,117 (``rst_n`` and              1,117
                               ``cmd_valid`` through gates)
macro clock lead               0.4 ps, FAIL                      -3.5 ps, FAIL
macro clock window             macro 482.0 ps, registers 447.9   macro 326.9 ps, registers 292.3
                               to 516.7 ps, 34.7 ps at most      to 353.1 ps, 34.6 ps at most
insertion ``clk``              519.7 ps, 56,331 registers        355.8 ps
insertion ``ring_clk``         382.6 ps, 679 registers           266.3 ps
``func`` setup                 WNS -100.43 ps, TNS -2,202.61 ps  WNS +123.42 ps, TNS 0
``func`` hold                  WNS +13.37 ps, TNS 0              WNS -2.45 ps, TNS -4.30 ps, FAIL
``func`` macro inputs          setup +142.69 ps, hold            setup +486.94 ps, hold
                               +122.77 ps                        +29.14 ps
``func`` macro outputs         setup +280.53 ps, hold            setup +452.17 ps, hold
                               +170.69 ps                        +192.50 ps
``shift`` setup                WNS +4,383.85 ps, TNS 0           WNS +5,170.65 ps, TNS 0
``shift`` hold                 WNS +13.37 ps, TNS 0              WNS -2.45 ps, TNS -4.30 ps, FAIL
``shift`` macro inputs         setup +9,142.69 ps, hold          setup +9,486.94 ps, hold
(603 of 605 pins timed)        +122.77 ps                        +29.14 ps
``shift`` macro outputs        setup +9,280.53 ps, hold          setup +9,452.17 ps, hold
                               +170.69 ps                        +192.50 ps
=============================  ================================  ================================

On this stand-in the macro's clock pin arrives with the facing registers rather than 30 to 60 ps ahead of them.
The flow aims the macro's branch with its own wire estimate and corrects it by the shifts that the global routes
show, which this trial does not repeat, so the lead is taken again on the top's sign-off outputs before it is
called a miss. In this superseded tree the macro's clock pin was fed from the gated clock of the hub's capture
registers (``u_hub.u_capture_gate``); the tree that the flow wrote next feeds it from an ungated net of ``clk``.
The setup misses at SS start at ``scan_in[14]`` and ``scan_in[12]`` and end in ``u_slice3``, and the hold misses at
FF run from the return order's free list to the return bus register in the spine. In ``shift`` the macro's
``cmd_valid`` and ``rst_n`` are held by case analysis and are not timed.

The first ``shift`` sessions found none of the macro's pins timed. The kit's clock gate gives its clock arcs the
condition ``(ENA) + (!ENA * SE)``, and with ``scan_en`` held at 1 the timer passed no rising edge through the gate
in front of the macro's clock pin (``report_arrival u_phy/clk`` showed the falling edge only). The sign-off command
reads copies of the sequential libraries without that condition, and the flat sessions now do the same, in a
per-session copy that is deleted once read. With the copies the ``shift`` hold WNS fell from +40.77 to +13.37 ps at
SS and from +11.88 to -2.45 ps at FF, because the registers behind the gates are timed again. The ``func`` figures
kept their values except the macro's outputs, whose clock passed that gate.

The same stand-in with a SPEF that annotates only ``ring_clk`` left 51,611 drivers without parasitics, and the
parasitics item failed on it (see the faults below).

Faults
------

Each check was seen to fail on a bad input.

==================  ==========================================================  =================================================
Check               Bad input                                                   Failing line (shortened)
==================  ==========================================================  =================================================
flat-timing         the top's sign-off netlist missing                          ``FAIL func SS inputs: could not run: missing
                                                                                input .../emory_amc/layout/final.v``
flat-timing         the stand-in top with a SPEF that annotates one net         ``FAIL func SS parasitics: 51611 drivers without
                                                                                parasitics (at most 1981)``
clock-window        the top's sign-off netlist missing                          ``FAIL func FF inputs: could not run: missing
                                                                                input``
clock-window        the stand-in top with a SPEF that annotates one net         ``FAIL func SS parasitics: 51611 drivers without
                                                                                parasitics (at most 1981)``
vt-mix              a copy of the slice's netlist with every ``_R`` cell        ``FAIL vt mix amc_slice: SLVT 93.4% of 34327
                    renamed ``_SL``                                             cells``
vt-mix              a copy with the line ``garbled statement here;`` added      ``FAIL vt mix amc_slice: could not run: ... cannot
                                                                                parse 'garbled statement here'``
macro-ir            the top's IR output missing                                 ``FAIL macro ir supply: could not run: ... does
                                                                                not exist``
macro-ir            a voltage file with ``u_phy`` at 0.678 V on ``VDD`` (one    ``FAIL macro ir VDD: 3.143% of 0.7 V (22.00 mV)
                    at 0.693 V passes with 1.000%)                              at u_phy VDD on M8``
macro-ir            a voltage file with ``n/a`` as one of ``u_phy``'s voltages  ``FAIL macro ir VDD: could not run: ... cannot
                                                                                parse the row``
==================  ==========================================================  =================================================

The broken copies were made by hand under ``build/checks/own/faults/`` with ``sed`` and ``awk`` on the slice's
sign-off netlist, and the IR files were written for the purpose with the sign-off's column names. To see
``macro_ir.py`` read the sign-off's own files, it was also run on the slice's IR output with one memory
(``u_coalescer.u_queue.g_data[0].u_ram.u_ram``) in place of the macro: 0.348% (2.43 mV) on ``VDD`` and 0.252%
(1.76 mV) on ``VSS`` of 0.7 V, the ``VDD`` figure equal to the worst drop that the sign-off IR log states.

Not checked
-----------

Every figure of the top, and so every result of these checks except the slice's SLVT share, waits for the top's
sign-off run, on whose outputs ``make own-checks`` is run again. The trial above rests on estimated top wires and
a superseded clock tree. The IR check has read the sign-off's own files only at the slice, with a memory in place
of the macro.
