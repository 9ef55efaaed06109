Slice floorplan and placement
=============================

The slice of RTL commit d3c164e was synthesized, floorplanned, given its scan chains and placed with the flow of
commit 4c759c7 and the constraints of commit cffb742 (``make place-slice``). Timing is at the slow corner with
the 5% derate and 30 ps of setup uncertainty of the constraints, on ideal clocks and wires estimated from the
placement.

Result
------

================================  ===============================
Figure                            Value
================================  ===============================
core                              160.110 x 92.880 um
utilization after synthesis       43.1% (48.4% with scan twins)
utilization placed                50.1%
cells placed (without taps)       30,832, of them 11,020 flops
scan chains                       4 of 2,755 flops
setup WNS, TNS                    +5.0 ps, 0 ps
hold WNS, TNS (before repair)     -8.8 ps, -1.58 ns
slew, load and fanout violations  0
global-route overflow             0
================================  ===============================

The five worst endpoints all lie in the sort network, on paths of two compare-exchange levels between its
register stages (about 27 cells, some 930 ps with the setup time):

=======  ==========================================  ==========================================
Slack    Start point                                 End point
=======  ==========================================  ==========================================
+5.0 ps  ``u_coalescer.u_sort.stage2[94]``           ``u_coalescer.u_sort.stage3[173]``
+5.1 ps  ``u_coalescer.u_sort.stage2[94]``           ``u_coalescer.u_sort.stage3[204]``
+7.7 ps  ``u_coalescer.u_sort.stage2[94]``           ``u_coalescer.u_sort.stage3[203]``
+8.3 ps  ``u_coalescer.u_sort.stage2[94]``           ``u_coalescer.u_sort.stage3[200]``
+8.6 ps  ``u_coalescer.u_sort.stage2[94]``           ``u_coalescer.u_sort.stage3[174]``
=======  ==========================================  ==========================================

Each stage took under half a minute: synthesis 26 s, floorplan 4 s, scan 2 s, placement 21 s.

How it got there
----------------

The first layouts ran on a draft of the slice RTL and on provisional constraints, before either was committed,
so their figures served the decisions below and nothing else.

====================================================  ========  =========
Layout                                                WNS       TNS
====================================================  ========  =========
first placement                                       -93.8 ps  -11.4 ns
synthesis prices paths 5% above the constraints       -67.6 ps  -18.6 ns
scan enable tree with stronger upper levels           -36.0 ps  -2.05 ns
committed RTL and constraints                         +0.3 ps   0 ns
one root buffer for scan_en                           +5.0 ps   0 ns
====================================================  ========  =========

In the first placement every failing endpoint was in the sort network, and its worst path arrived at 1,028 ps
where synthesis had estimated it met with no margin. Synthesis was therefore asked to keep 5% over the
constraints' derate on paths between registers, which cost 0.2% of area and took the sort paths to -68 ps.

The total then rose because scan_en paths failed by up to 20 ps. The tree had BUFx4 cells at every level, and
the upper ones drove 16 buffers across the slice with 200 ps slews, which repair could not mend on cells held
fixed. The upper levels now have 8 loads each on BUFx12f, the leaves 24 on BUFx4, and repair may size them
while the tree's nets keep their shape. The committed constraints leave scan_en untimed for setup in the flow,
and the committed sort network reaches its register stages in time. The port itself still drove the eight
upper buffers, with up to 412 ps of slew against the limit of 320 ps, so the tree now ends in one root buffer.

Not yet checked
---------------

Hold, clock tree, routing and static IR drop come with the later stages. The slack of +5 ps leaves little room
for the clock tree's skew on the sort paths.
