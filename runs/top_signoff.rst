Top back end
============

The top was taken from placement through the clock tree to global and detailed routing with the flow of
``flow/top`` (``make place-top``, ``cts-top``, ``route-top``) on the slice's routed views (LEF and Liberty at SS and
FF from ``make views-slice``). Timing is at the slow corner for setup and at both corners for hold, with the 5%
derates and the uncertainties of the constraints. Figures that rest on the memories' typical-only model are
estimates. The flow did not reach a routed top within its own rule that detailed routing starts only within
150 ps of setup on the global routes and without overflow, so no sign-off run of the top was made.

.. image:: emory_amc.png
   :width: 100%

The picture is the placed top of commit e2bc615: the four slices in the west leg, the macro under the notch with
the eight return-buffer memories above it, and the top's cells in the strip, the hub and the corridor.

Runs
----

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
---------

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
----------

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
------------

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

What remains
------------

- Timing on the global routes within 50 ps: the three path kinds above need the spine register and ring node
  nearer the west column or a register in the link over slice 0, which are architecture and RTL changes, or a
  placement that keeps their repeaters in the strip.
- The macro's clock window at both corners, with the branches chosen after the tree step's repair.
- Detailed routing, the ECO stage (``flow/top/eco.tcl``), the GDS (``flow/top/finish.py``, tried on the clocked
  top: the slice's cells fill its abstract and the kit's cells keep one copy of each shape) and the whole
  sign-off run. The crossings check passed 8 of 8 on the clocked top with the entries of
  ``signoff/emory_amc.toml``.
