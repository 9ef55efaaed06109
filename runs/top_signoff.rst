Top back end
============

The top was taken from synthesis to GDS with the flow of ``flow/top`` (``make final-top``) on the slice's routed
views (LEF and Liberty at SS, TT and FF from ``make views-slice``). Timing is at the slow corner for setup and at
both corners for hold, with the 5% derates and the uncertainties of the constraints. Figures that rest on the
memories' typical-only model are estimates. The first pass (RTL 5baa33a, flows up to e2bc615) did not reach a
routed top; the second pass (RTL 50fd5dd, flow 9e32adb and its ECO stage of d08ed23) did, and its sign-off run is
recorded in ``top_signoff_run1.rst``. The third pass (flow a07745f) routed the top with no router violation, and
its whole sign-off run is recorded in ``top_signoff_run2.rst``. The fourth pass (flow 51bf0c5) redrew the memory
grids' vias at both levels and rebuilt the clock branch of the macro; its whole sign-off run was stopped when the
macro's clock lead came out short (``top_signoff_run3.rst``). The fifth pass (flow 5aa0433) changed only the ECO
stage's trim of that branch; its whole sign-off run is recorded in ``top_signoff_run4.rst``.

.. image:: emory_amc.png
   :width: 100%

The picture is the routed top of flow 5aa0433: the four slices in the west leg with the M7 wires that cross them,
the macro under the notch with the eight return-buffer memories above it, and the top's cells in the strip and the
hub.

Fifth pass
----------

The stages ran with ``make final-top`` on the slice of run 8, the RTL of commit 50fd5dd and the flow of commit
5aa0433. Every stage up to routing gave the same files as the fourth pass (same DEF of the routed top), so only the
ECO stage differs.

In the fourth pass the ECO stage had set the macro's clock lead by giving the branch's two buffers new sizes, on
the route stage's wires. A new size has other pins, so the stage then took the branch's wires off and the router
drew them again, longer and with more vias, and sign-off's extraction put the lead at 18.2 ps (SS) and 24.3 ps
(FF) where 42.9 ps and 44.8 ps had been chosen (``top_signoff_run3.rst``). The stage now trims the branch by
threshold only (R, L or SL of the same cell, which have the same outline and pins), and a cell that keeps its
footprint and its place keeps its wires through the stage's routing. Of the nine mixes, the tree step's own
``BUFx4_ASAP7_75t_R`` for both buffers had the widest margin, so the branch is as the tree step left it. The stage
also reports the lead again on its own extraction of the final wires.

==========================  ==========  ==========  =========  ===========  =======
Stage (flow 5aa0433)        WNS         TNS         Hold       Violations   Buffers
==========================  ==========  ==========  =========  ===========  =======
routed, extracted           +10.8 ps    0           +7.6 ps    0 + 554      35,342
ECO round                   +10.1 ps    0           +20.0 ps   0 + 554      35,784
==========================  ==========  ==========  =========  ===========  =======

=========================================  ===================  ===================
Macro clock (flow 5aa0433)                 SS                   FF
=========================================  ===================  ===================
lead, ECO stage on the route's wires       50.6 ps              44.8 ps
lead, ECO stage on the final wires         50.6 ps              44.8 ps
farthest facing register, final wires      69.7 ps              58.9 ps
lead, sign-off's extraction                48.2 ps              44.1 ps
farthest facing register, sign-off's       67.2 ps              58.0 ps
=========================================  ===================  ===================

The last two rows are the project's ``clock-window`` check on the parasitics of a
``signoff run --only parasitics`` of this layout (``own_checks.rst``); the window is 30 to 60 ps for the lead and
80 ps for the farthest register.

Fourth pass
-----------

The stages ran with ``make final-top`` on the slice of run 8 (``slice_signoff.rst``), the RTL of commit 50fd5dd
and the flow of commit 51bf0c5.

==========================  ==========  ==========  =========  ========  ===========  =======
Stage                       WNS         TNS         Hold       Overflow  Violations   Buffers
==========================  ==========  ==========  =========  ========  ===========  =======
placed                      -56.4 ps    -0.61 ns    +6.4 ps                           32,094
clock tree                  -136.6 ps   -7.01 ns    +6.4 ps                           32,124
routed, extracted           +10.8 ps    0           +7.6 ps    37        0 + 554      35,342
ECO round                   +10.2 ps    0           +20.0 ps             0 + 554      35,784
==========================  ==========  ==========  =========  ========  ===========  =======

The clock tree's figures are those of the port paths on estimated wires, whose budgets follow the tree and which
the route stage repairs. The ECO round left no slew, load or fanout violation (one pin had been 0.25 ps over the
320 ps slew limit once extracted, so the ECO now holds the limit 20 ps lower while it sizes drivers).

The memory grids' M4-M5 vias at both levels now have a 72 nm M4 pad inside the memories' 96 nm supply bars
(``flow/power_vias.tcl``); the 96 nm pads were an even multiple of M4's minimum width (M4.W.3, run 2).

The macro's clock window was missed in run 2 because the facing registers spread over 57 ps at SS. Grouped by
clock gate on the routed top of a07745f, the 603 registers that drive the macro's inputs came at 437 to 448 ps
and the 512 that take its outputs at 480 to 493 ps: each gate's group was tight, and the tree builder had set the
two gates 44 ps apart. The tree step now delays the earlier groups to the latest one's mean after the slices'
branches are built, with delay buffers in front of the gate's clock pin (two for the command port's gate, one
each for the five registers with no gate).

The lead itself scaled 0.51 times from SS to FF when the branch was fed at the busiest gate's clock input, since
the branch's buffers of threshold R then outweighed the gate and leaf buffers against which they were set. The
branch is now fed from the tree nets above that gate and measured over each feed and chain of delay buffers, with
the chain's buffers standing beside the feed's driver: a chain at the macro had hung its wire on the feed net and
delayed the gate below it by 70 ps. The chain is chosen on the estimate by its margin against the lead window and
the 80 ps bound at both corners; aimed by the shift that the global routes show, it had come 19 ps off the routed
lead, and on the estimate 5 ps. The ECO stage then chooses the masters of the branch buffer and the chain from 72
mixes on the extracted wires.

=====================================  ===================  ===================
Figure (flow 51bf0c5)                  SS                   FF
=====================================  ===================  ===================
facing registers, tree step            434.5-465.8 ps       259.5-286.1 ps
macro clock lead, tree step            43.6 ps              38.0 ps
macro clock lead, ECO stage            42.9 ps              44.8 ps
farthest facing register, ECO stage    62.1 ps              58.9 ps
latest register, slices included       477.8 ps             302.2 ps
=====================================  ===================  ===================

The ECO stage's figures are on the flow's own extraction; ``own_checks.rst`` gives them on sign-off's.

Third pass
----------

Each row is one run of the stages named on the frozen RTL (commit 50fd5dd). Runs marked scratch ran the scripts
named in a copy of the repository outside ``make``; their changes are described below the table.

==============================  ==========================  ==========  ========  ========  ===========  =======
Flow                            Stage                       WNS         Hold      Overflow  Violations   Buffers
==============================  ==========================  ==========  ========  ========  ===========  =======
strip at 22, scratch            global route, repaired      +8.7 ps     +6.8 ps   20
strip at 22, scratch            routed                      +2.7 ps     +8.1 ps             46 + 554
strip at 22, scratch            ECO round                   +8.2 ps     +20.6 ps            48 + 554
02797ed, scratch                routed                      +4.4 ps     +6.9 ps             0 + 554
02797ed, scratch                ECO round                   +8.5 ps     -5.9 ps             0 + 554     35,368
e80936e                         detailed route, 3 passes                          106       15,274
M7 as before, scratch           ECO round                   +9.7 ps     +19.3 ps            0 + 554     35,323
centre pairs to the die edge    routed                                                      44 + 554
a07745f                         global route, repaired      -5.5 ps     +13.2 ps  26
a07745f                         routed, extracted           -8.8 ps     +7.2 ps             0 + 554
a07745f                         ECO round                   +1.7 ps     +15.6 ps            0 + 554     34,885
==============================  ==========================  ==========  ========  ========  ===========  =======

Violations are the router's own, given as those it can mend plus the 554 that it counts between the 277
``rsp3_*`` ports and the notch. It takes the notch as an obstruction and ends each call after a few rounds with
the message that the layout does not close. Sign-off's routing check runs the same rule check on its own export of
the layout, and reports none at the notch (``top_signoff_run2.rst``).

The second pass left 1,639 violations after routing, most of them in the strip under the east column. Global
routes of that layout with 30% of the tracks on M2 to M5 held back overflowed there by about 66 tracks across the
strip, which also carries the column registers' own wires between the slice pins and the registers, so the
outline was derived again at 22 usable tracks per um instead of 27 (a strip of 79.65 um and a die of 599.400 x
299.700 um; ``doc/plan.rst``). With that and 10 to 15% of each layer held back in the global routes, the detailed
router closed the strip in four passes, and the route stage took 209 s instead of 1,220 s.

The port budgets of the constraints count from the register at the mean clock arrival, which the constraints
choose when they are read. Read before the wires had parasitics, they had chosen a register 33 to 40 ps later
than the mean at both corners, so the flow's repairs passed port paths that sign-off failed (the hold misses at
slice 3's request pins and the output miss at ``req1_ready`` in run 1). The route and ECO stages now read the
constraints again once the parasitics are there.

The remaining violations of the first scratch run were M7 shorts at the macro's north edge, where the core's M7
straps ended on its M7 pins; the straps and their vias now stop 2 um short of the edge. The ECO stage now keeps
10 ps of setup and 15 ps of hold in hand for the sign-off extraction, puts a buffer at each input port that still
meets logic (440 in the last run), chooses the masters of the macro clock branch's delay buffers from 64 mixes
on the extracted wires, and sizes up the drivers of wires over the slew limit or splits the wire where the driver
has no larger size. In the second scratch run the clock branch was chosen after the hold repair and left the
macro's inputs 5.9 ps short of hold, so it now comes first.

The grid was then rebuilt for the IR solve (see below). M7 straps in close VDD and VSS pairs at the array's pitch
over the whole die stalled the router at 15,274 violations after three passes, 14,846 of them M7 shorts over the
slices, so the array keeps its old pitch and one pair runs on each slice column's centre line. Run through the
strip, those two pairs left 44 shorts along their centre lines, where their via stacks down to every rail closed
the horizontal layers; they now stop at the lower slices' edge. The global routes of a07745f began with an
overflow of 26 tracks over the adjusted capacity, none over the whole.

Sign-off's IR solve takes each slice and the macro as one load at the middle of each of their supply pins. On the
routed top of the second pass it gave 238 mV at the macro's pins and 31 to 36 mV at the slices' middles against
17.5 mV. An estimate of the same solve on the floorplan database (an own script, not part of the flow) traced the
macro's drop to the bump rule, which kept no site on the straps over the macro and fed it through 30 um of M9, and
the slices' to the M6 run from the nearest M7 strap to the middle, the M7 run to the M8 crossings 20 um apart and
the distance to the nearest M9 column. The grid now has a VDD M9 column on the macro's and on each slice column's
centre line with VSS pairs beside them, bump rows that keep a site wherever its whole pad lies on a strap, the M7
pairs above, and M8 at a 3.2 um pitch. On the floorplan of a07745f the estimate gives at most 16.1 mV on VDD (the
hub's north-east corner) and 10.5 mV on VSS. Sign-off's solves of the routed top (run 2) give 14.22 mV on VDD and
16.11 mV on VSS, both at hub memories, 1.61 mV and 10.48 mV at the macro's pins, against 17.5 mV.

Second pass
-----------

Each row is one run of the stages named on the RTL of commit 50fd5dd (29,966 cells synthesized). Runs marked
scratch ran the committed scripts of the commit named, with the change named, outside ``make``.

=========================  ==========================  ================  ========  ========  ===========  =======
Flow                       Stage                       WNS               Hold      Overflow  Violations   Buffers
=========================  ==========================  ================  ========  ========  ===========  =======
5d341d3                    placed                      -72.1 ps          +42.8 ps                         31,345
5d341d3                    clock tree                  -86.1 ps          +6.5 ps
5d341d3                    global route, repaired      -177.0 ps         +10.7 ps  2
5f538ff, scratch           placed                      +111.1 ps         +35.4 ps                         32,346
5f538ff, scratch           global route, repaired      -42.4 ps          +6.1 ps   0
5f538ff, scratch           detailed route, 5 passes                                          12,953
margin blocked, scratch    placed                      -228.4 ps         +46.9 ps                         35,000
ring in strip, scratch     global route, repaired      -125.1 ps         +10.2 ps  118
M7 cut over slices         global route, repaired      -30.1 ps          +8.8 ps   881
60c1f62                    global route, repaired      -159.1 ps         +0.8 ps   0
9e32adb                    placed                      +120.9 ps         +50.9 ps                         31,858
9e32adb                    global route, repaired      -15.6 ps          +9.0 ps   0
9e32adb                    routed, extracted           -16.8 ps          +8.9 ps             1,639        32,448
d08ed23                    ECO round, extracted        -3.3 ps           +12.0 ps            1,475        32,431
=========================  ==========================  ================  ========  ========  ===========  =======

The first run split the return bus register into one under each column (commit 50fd5dd), moved the upper
slices' scan inputs beside the row channel, and kept the delay cells for hold repair alone. The global routes of
the first pass had shown the one shared spine register reaching slices 0 and 1 up to 360 ps late, and setup repair
had strung delay cells as repeaters along the corridor at 40 to 70 ps a cell. That run still missed by 177 ps,
from three causes found in its paths and its picture. The placer had drawn both column registers 100 to 150 um
towards the hub, since their hub side has a whole cycle and their slice side 200 to 300 ps; they now stand in
regions under their columns. The upper slices' scan inputs still had fixed buffers in the strip, so their wires
went down over the lower slice and up again. And with the row channel's middle rows cut and its pin rows blocked,
the repeaters of wires across it were legalized into the strip or the north margin, 100 to 300 um round.

With rows in the whole channel under soft blockages, placement met timing by 111 ps and the global routes missed
by 42 ps, but the router stalled at about 13,000 violations after five passes, most of them shorts of long M7
wires over the lower slices, and the ring node's 735 registers had gone to the north margin, where the clock
tree reached them over the slices. Blocking the margin and corridor for the placer left the link repeaters
without a place (-228 ps). Holding back a quarter of M7 over the slices in the global routes gave overflow at
the slice edges and no gain. The ring node now stands in a region in the strip under the west column, and only
the ten rows beside each slice edge in the row channel take repeaters; the rows between them are blocked. With
that the global routes missed by 15.6 ps with no overflow, and the router went from 38,615 violations to 922
after nine passes and ended at 1,639 when the count stopped falling.

The ECO stage repairs timing alone. Its first version also ran repair_design, which buffered 8,995 nets on the
routed top, mostly long wires over the slices where no buffer can stand, and the router then began again from
164,697 violations; it was stopped. Of the 1,475 violations left after the ECO round, the router counts 554
between the slice 3 return-link ports and the notch, which it takes as an obstruction, and the rest are shorts,
end-of-line and spacing faults in the strip and the row channel.

The macro's clock branch is now fed beside the macro from the facing registers' clock gate input through a
chain of delay buffers chosen at both corners (commit c3b6025). On one tree the leads of eleven chains lay on a
line with the fast lead about 0.55 times the slow one, so both corners are in the 30 to 60 ps window only for a
slow lead of about 53 to 60 ps; the best chain gave 55.1 and 32.9 ps, where a far feed had given 54.0 and 11.5 ps.

First pass
----------


Each row is one run of the stages named, with the flow of the commit given. Buffers count every ``BUF`` cell,
the clock tree's included. A slew repair after setup repair at the end of placement (ed9817f) had inserted 181
buffers and left three burst paths of slice 3 at -198 ps; it was taken out in e2bc615.

=======  ==========================  =========  ========  ========  ========  =======  ==========
Commit   Stage                       WNS        TNS       Hold      Overflow  Buffers  Area (um2)
=======  ==========================  =========  ========  ========  ========  =======  ==========
3a3b6e5  placed, placed-slice view   -208.0 ps  -0.91 ns  +13.3 ps  0         22,462   8,618
3a3b6e5  global route                -348.4 ps  -4.75 ns            0
df60071  placed, routed-slice views  +28.7 ps   0         +47.1 ps            21,653
df60071  global route                -211.5 ps  -7.10 ns            2
c46f8af  clock tree                  -90.1 ps   -3.39 ns  +6.4 ps             16,126
c46f8af  global route, repaired      -321.4 ps            -51.9 ps  0
ac87594  global route, repaired      -135.6 ps            +9.3 ps   1
ed9817f  placed                      -198.5 ps  -0.58 ns  +45.7 ps            21,615
ed9817f  clock tree                  -81.9 ps   -1.58 ns  +6.5 ps             15,373
ed9817f  global route, repaired      -186.9 ps            +2.7 ps   1
e2bc615  placed                      +13.1 ps   0         +45.9 ps            21,124   8,752
e2bc615  global route, unrepaired    -163.0 ps  -4.16 ns            0
e2bc615  clock tree                  -51.8 ps   -0.39 ns  +7.1 ps             15,511   8,623
e2bc615  global route, repaired      -147.6 ps            +9.3 ps   2
=======  ==========================  =========  ========  ========  ========  =======  ==========

No run reached detailed routing in the flow, so no DRC count exists. The area is the standard cells' with taps.

Placement
~~~~~~~~~

Two faults of the earlier placement were causes, not noise. The scan outputs of slice 0's chains crossed the die to
the east edge, about 600 um, and missed their half-period budget by 208 ps; they now leave on the west edge,
slice 1's beside the strip and slice 0's beside the row channel, where their wires run straight west. The scan mode
input was timed for setup, which no mode does; the flow constraints now hold it false for setup. With both, and the
routed slice's views in place of the placed slice's abstract, placement met timing (``+28.7 ps``, no failing end).

The 21,000 to 22,000 buffers of the placed top are of four kinds: 2,820 fixed buffers at the slice pins (a spine
or link wire that crosses the other slice of its column is buffered at the slice, so the slice's pin sees a known
load), about 3,400 from the repair of slew, load, length and fanout on the 500 um buses of the strip, about
14,600 from setup repair, which aims 100 ps past zero, and the scan enable tree (584). The tree step's repair removed 3,100 to 3,400
of them again, which left 15,400 to 16,100 buffers after the tree. The fixed buffers at the pins were x4 and
drove about 100 um of M7 over the other slice and the strip wiring behind it, which cost up to 200 ps on the
events of slice 0 and the request link of slice 1; they are now x8, after which placement met timing (+29.8 ps)
with no slew or load violation in its first run.

Clock tree
~~~~~~~~~~

The tree builder's own tree for the whole clock, slices included, started from the middle of the die and reached
the slices' clock pins about 600 ps after the port at the slow corner, and the registers of the top 603 to 886 ps,
because it delays the top's registers by the slices' own insertion (149 to 250 ps in their view). That broke the
600 ps insertion limit by far. The tree is now built for the registers alone, and the slices' and the macro's
clock pins get branches of their own, each fed from the tree net that clocks the pin at its aim and trimmed with
buffers: a slice's pin is clocked its own insertion ahead of the mean of the top's registers, and the macro's pin
52 ps ahead of the 1,120 hub registers that face it. The memories hang beside their nearest clock gate.

==============================  ==============  ==============
Figure (commit e2bc615)         SS              FF
==============================  ==============  ==============
top registers of clk, mean      398.3 ps        247.6 ps
top registers, spread           382.9-435.3 ps  235.4-276.6 ps
slices' clock pins              229.4-250.9 ps  142.4-175.4 ps
latest register of a slice      490.4 ps        319.5 ps
macro clock lead                54.4 ps         28.0 ps
==============================  ==============  ==============

These are the tree step's figures on estimated wires. The insertion delay stays under 600 ps at every register,
the slices' included. The macro's lead is held at the slow corner and misses the window by 2 ps at the fast one.
The lead scales between the corners unlike the registers' own tree (0.5 times, where the registers' latency
scales 0.6 times), because the branch is fed from 100 to 200 um away; a feed within 80 um of the pin came too late
(7.3 ps). The branches are also chosen before the tree step's timing repair, which moved the facing registers by
up to 50 ps in one run (a lead of 162.5 ps on commit ed9817f). The window at both corners is therefore open.

Global route
~~~~~~~~~~~~

Three findings changed the routing stage. repair_design on the global routes buffered 31,352 nets (37,335
buffers) and left setup at -1.08 ns, so only timing is repaired there. A full route after that repair moved the
clock wires and gave back about 100 ps (-215 ps after repair, -321 ps routed again), so the repaired nets are
routed incrementally. The clock wires come out 50 to 100 ps longer on the global routes than the estimate takes
them, and the register tree's more than the branches', so the branches are aimed with the shift that a global
route in the tree step measures. Clock nets moved to M6 and M7 took about 50 ps off the insertion on the routes.

The paths that stay 100 to 190 ps short after repair, in every run, are of three kinds: the return bus from the
spine register under the east column to slices 0 and 1, the request link of slice 1, whose wires run on M7 over
slice 0 with no place for a repeater, and the event and scan wires between slice 0 or 3 and the far side of the
die. The overflow left is one or two gcell edges, one wire over each, at the top of the strip beside the east column
(near 299, 59 and 332, 62 um on commit e2bc615), where 5 to 7% of the die asks for more tracks than routing can
fill (up to 141% near 404, 70 um).

Detailed routing was tried by hand once, on the clock tree of commit ed9817f with the two conditions of the
routing stage turned off, to see whether the router closes the strip. Its violations fell from 41,697 after the
first pass to 34,417, 11,467, 10,012, 7,977 and 4,189 over the next five iterations, and the sixth stood at 3,669
after 37 minutes in all, when it was stopped. That trial is not a result of the flow and gave no sign-off input.

