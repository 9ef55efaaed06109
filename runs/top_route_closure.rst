Router markers at the notch and global-route overflow of the top
================================================================

Every top layout up to flow 5aa0433 ended its routing stage with 554 markers of the flow's own router, and started
detailed routing with 37 tracks of overflow on 34 gcell edges. Sign-off's routing check found neither. This record
covers the trial layouts that took both on, each built from floorplan to ECO in a folder of its own with four
threads (the router eight) beside the whole sign-off run of the earlier layout.

Markers at the notch
--------------------

The route log of flow 5aa0433 gave the class and the place::

  [WARNING] 554 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: rsp3_data[0]).
  Violations left: 277 Lef58SpacingEndOfLine on M4, 277 Short on M4.

Each of the 277 ``rsp3_*`` pins is an M4 rectangle 0.084 x 0.024 um whose east end lay exactly on the notch's west
edge at x = 359.640 um. The router models the area outside the L as an obstruction on every layer, so each pin end
touched it (one short) and faced it at zero distance (one end-of-line fault, M4 end-of-line spacing 0.024 um). No
wire can mend either.

The pins now stop short of the edge (``notch_pin_setback`` in the top's settings). A first trial at one M4 pitch,
0.048 um, turned the 554 markers into 277 of another class::

  Violations left: 277 Metal Spacing on M4.
  bbox = (359.5920, 207.8400) - (359.6400, 207.8640) on Layer M4

The obstruction counts as wide metal, and M4's spacing table asks 0.072 um between a wire and metal wider than
0.025 um. At a setback of 0.072 um the route and ECO stages end with no marker. The floorplan check now wants each
``rsp3_*`` pin to end exactly that far inside the edge, still in slice order down the notch's west edge, and a new
planted fault (``notch_pin_on_edge``, one pin moved back onto the edge) is caught.

Overflow before detailed routing
--------------------------------

The last global route of flow 5aa0433 left 34 edges over the adjusted capacity, in two places:

- 14 edges at x = 423.5 to 424.6 um, y = 46.7 to 62.2 um, in the band between the macro and the row of return
  buffer memories, where the band meets the first memory column. The nets there are the write data on its way east
  to the macro's pins, and the captured read data on its way west from the capture registers in the band to the
  return registers. Counted on the routed DEF, 711 nets cross x = 424.08 um inside the band (M2 277, M4 270 of
  about 292 M4 tracks after the 15% adjustment, M6 165), and a further 242 cross on M6 over the memories.
- 20 edges in the spine strip, at x = 224 to 300 um, beside the M7 straps.

The band above the macro was made 2.7 um taller (``register_band`` 10.8 to 13.5 um, ten rows); the memories moved up
by as much. The first cluster was gone in the next layout, and the strip's count fell to 28 edges with 28 tracks.

The strip's edges all lie at the gcell columns that hold an M7 strap. The straps stand every 5.4 um and reach the M2
rails through via stacks in every row, which take part of the M4 and M6 tracks of their column and the M3 and M5
tracks inside it. Under the east column about 1,200 horizontal wires cross each x between y = 48 and 79 um (M4 about
470 of 646 tracks, M6 about 330 of 484, counted on the routed DEF), so the columns with straps run one track short
after the adjustment. Global placement now makes room for routes (``-routability_driven`` on the last, timing-driven
placement), which brought the count to 24 edges with 24 tracks, all one track over, at x = 256 and 310 um, each next
to the strap beside the east column's centre pair. Every one of them has free tracks, and the detailed router
closed them with no marker.

The strip's height is set by its wires (79.45 um needed for 1,748 wires at 22 usable tracks a micron, 79.65 um
given) inside the outline of the RTL freeze, so the strip cannot simply grow. The remaining overflow is open: it
needs fewer via stacks from the M7 straps in the strip, or a strip budget that counts them, and either changes the
power grid or the floorplan heights, whose IR drop and timing would have to be measured again.

The third attempt took the via stacks at their cause: under the east column (x = 173.1 to 333.4 um, below the
slices), each rail kept the M2 to M7 stacks of every second strap of its net, alternating from rail to rail, so that
10,870 of the 21,750 vias there went (each rail then fed every 21.6 um in place of 10.8 um). It was built from the
floorplan to the end of routing from the same synthesis and slice views as the current flow (four threads, the
router eight, 12 minutes), on a branch that was not merged:

==================================  ==================  ==================
Figure                              current flow        stacks thinned
==================================  ==================  ==================
overflow on the first global route  18                  35
overflow before detailed routing    24 edges, 24 tracks 47 edges, 47 tracks
of which at x = 300 to 320 um       8                   18
setup after routing                 +10.7 ps            +0.8 ps
router markers after routing        0                   0
==================================  ==================  ==================

The overflow did not fall: the placement moved with the grid, the strip's edges at x = 300 to 320 um, beside the
corridor, took more than before, and new ones came under the west column and in the row channel. Counted on the
current flow's placement, the strip holds 600 to 1,100 cells in each 20 um square from x = 60 to 380 um, no more at
x = 300 to 320 um than elsewhere, so what fills those edges is the traffic between the hub east of the corridor and
the slices' links, not the cells or the grid below them. The change was not taken into the flow, since it lost
10 ps of setup and gained nothing. After three attempts the overflow stands at 24 edges of one track each, which the
detailed router closes with no marker; starting detailed routing with none would need the strip's traffic split, for
example a second path for the return bus over the corridor, which changes the floorplan and its timing.

Results
-------

The layouts are flow 5aa0433 (the one signed off, see ``make_signoff_run1.rst``), two trials on the way, flow
1272661 and the current flow, which adds a 25 ps aim to the ECO stage's setup repair (``eco_setup_margin``). The
last two were built from scratch with the stage scripts' shared opening (``flow/read_design.tcl``) and give the
same routed DEF, byte for byte, so that change moves nothing.

=====================================  ==========  ==========  ==========  ==========
Figure                                 5aa0433     pins 0.048  1272661     beadedf
                                                   band 13.5
=====================================  ==========  ==========  ==========  ==========
router markers after routing           554         277         0           0
overflow before detailed routing       34 / 37     28 / 28     24 / 24     24 / 24
(edges / tracks)
setup on global routes                 -3.7 ps     +0.9 ps     -22.9 ps    -22.9 ps
setup after routing                    +10.8 ps    -40.4 ps    +10.7 ps    +10.7 ps
setup after ECO                        +10.1 ps    not run     +10.9 ps    +22.9 ps
hold after ECO                         +20.0 ps    not run     +20.4 ps    +20.4 ps
router markers after ECO               554         not run     0           0
macro clock lead, SS / FF              50.6 /      not run     55.0 /      55.2 /
                                       44.8 ps                 40.7 ps     40.8 ps
cells after ECO                        83,016      not run     83,897      83,897
=====================================  ==========  ==========  ==========  ==========

The second layout's -40.4 ps after routing was a high-fanout path from ``u_slice0/bst_valid`` into the west pair
stage through seven hold cells; its ECO stage was not run, since the next layout replaced it. Figures are the
flow's own, on its extraction.

Only flow 5aa0433 has had a whole sign-off run. The layout of beadedf was timed by sign-off's own extraction and
timer alone (``signoff run`` with ``--only parasitics,slack,electrical,corners``, 49 minutes beside the whole run of
the earlier layout), where all four checks pass:

=====================  ====================================================  ===========================
Figure                 beadedf, sign-off extraction                          5aa0433, top sign-off run 4
=====================  ====================================================  ===========================
setup, func SS         +13.2 ps (``req1_wdata[53]`` to ``u_slice1``)         +7.1 ps
hold, func FF          +19.8 ps (scan neighbours in the return order)        +19.8 ps
setup, func FF         +202.1 ps                                             +207.4 ps
hold, func SS          +47.5 ps                                              +43.7 ps
=====================  ====================================================  ===========================

The sign-off extraction still reads about 10 ps worse than the flow's on the port paths of ``u_slice1``'s request
link, so the 25 ps aim gave 13.2 ps. The whole run of this layout, with DRC, LVS, routing and IR, has not been
made.
