Floorplan and scan check
========================

``make ci-floorplan-check`` holds the placed slice and the flow's settings to the floorplan and scan targets. It
runs ``tests/checks/floorplan_check.tcl`` in OpenROAD on ``build/flow/amc_slice/4_place.def`` with the LEF and
slow-corner timing views that the flow reads, and with the flow's constraints. The targets that the flow sets
(utilization, memory keep-out, memory orientation, routing layers) are read from ``flow/slice/``, the others are
the plan's. Each item prints one PASS or FAIL line with its figure, an item that cannot run fails, and the check
exits non-zero when any item fails.

Slice
-----

The slice of RTL commit 5baa33a was placed with the flow of commit 1394103 (``make place-slice``) and checked with
``make ci-floorplan-check`` in 43 s on one thread. Every item passed.

===================  =================================================  ==============================================
Item                 Target                                             Measured
===================  =================================================  ==============================================
keep-out             no standard cell within ``memory_halo`` (2.0 um)   nearest cell 2.008 um from one of the
                     of a memory                                        6 memories
utilization          ``target_utilization`` (48%) within 3 points,      49.45% (cells 5,767.6 um2, memories
                     cells and memories over the core                   1,404.5 um2, core 158.004 x 91.800 um)
pin sides            ``req_*`` and ``rsp_*`` on the north edge within   842 link pins north from x = 48.528 um
                     its east 70%, every other signal pin south         (band from 48.049 um), 1,134 pins south
memory orientation   as ``floorplan.tcl`` places them (MY)              6 of 6 MY
scan chains          four, ``scan_in[k]`` to ``scan_out[k]`` through    4 of 4, of 2,820, 2,820, 2,820 and 2,818 flops
                     SI and QN
scan coverage        every flop a scan flop on one chain, no latch      11,278 of 11,278 flops, no latch
chain balance        lengths within 1% of the longest chain             spread 2 flops (28 allowed)
chain ends           none on the first stage of a synchronizer          none
scan enable          ``scan_en`` reaches every SE through buffers       11,278 of 11,278
routing layers       signal and clock layers within M2 to M6, no        signal M2-M6, clock M4-M6, highest layer
                     layer setting above M6                             named M6, 4 ``set_routing_layers`` calls
===================  =================================================  ==============================================

The core is sized from the synthesized area at the flow's target, and placement then adds taps, tie cells and the
repair and scan buffers, so the check allows 3 points either way of the target.

A chain end counts as the first stage of a synchronizer when its D pin is driven, through buffers and inverters
only, by a register of another clock or by a port that a ``set_max_delay`` of the constraints starts from. The
slice has one clock and no such port, so on the real slice this item can only pass; it is seen to fail on a
planted fault below.

Faults
------

``make floorplan-check-faults`` makes 14 broken copies of the placed slice or of its flow settings with
``tests/checks/floorplan_faults.tcl`` under ``build/checks/faults/``, runs the check on each, and passes only when
each copy fails on the item that it aims at. All 14 failed on their item.

==========================  ======================================================  ==================================
Fault                       Change                                                  Failing line (shortened)
==========================  ======================================================  ==================================
link_pin_south              ``req_addr[0]`` moved to the south edge                 pin sides: 1 misplaced
                                                                                    (``req_addr[0]`` at (48.528, 0.000))
link_pin_west               ``rsp_valid`` moved to the west end of the north edge   pin sides: 1 misplaced
spine_pin_north             ``bst_valid`` moved to the north edge                   pin sides: 1 misplaced
memory_rotated              one memory turned to R0                                 memory orientation: 5 of 6 MY
cell_in_keepout             a flop placed 1 um east of a memory                     keep-out: nearest cell 1.000 um,
                                                                                    1 cell inside
chain_cut                   one flop's SI disconnected                              scan chains: 3 of 4 traced,
                                                                                    chain 2 reaches 0 scan inputs
chains_unbalanced           60 flops moved from chain 0 into chain 1                chain balance: spread 120 of at
                                                                                    most 28 flops
chain_outputs_swapped       ``scan_out[0]`` and ``scan_out[1]`` swapped             scan chains: chain 0 ends at
                                                                                    ``scan_out[1]``
non_scan_flop               one scan flop replaced by a DFFHQNx1                    scan coverage: 11,277 scan flops
                                                                                    of 11,278
scan_enable_open            one flop's SE disconnected                              scan enable: 11,277 of 11,278
chain_end_synchronizer      chain 0's last flop takes D from ``rst_n``, with a      chain ends: 1 on a first
                            ``set_max_delay`` from that port                        synchronizer stage
utilization_setting         ``target_utilization`` 0.40 in a copy of the flow       utilization: target 40.0%
routing_layer_setting       ``signal_layers`` M2-M7 in a copy of the flow           routing layers: outside the range
routing_layer_script        ``place.tcl`` routes signals on M2-M9                   routing layers: ``place.tcl``
==========================  ======================================================  ==================================

Top
---

The top of RTL commit 5baa33a, placed with the top's flow of commit 69f42f9 (``make place-top``), was checked in
29 s on one thread by the script that ``make floorplan-check-top`` runs. It read copies of the placed DEF and of
the slice abstract that the top was placed with, so that a new placement could not change them during the runs.
Every item passed. The top is placed outside continuous integration, so this target is
not a CI step.

===================  =================================================  ==============================================
Item                 Target                                             Measured
===================  =================================================  ==============================================
keep-out             4.0 um around ``hbm_mc_phy``, 2.0 um around the    nearest cells 4.032 um and 2.008 um
                     memories (``macro_halo``, ``memory_halo``)
outline              an L in a 2:1 box, north-east 40% x 50% notched    576.720 x 288.360 um, notch 230.688 x
                                                                        144.180 um (40.0% x 50.0%)
notch free           no instance in the notch                           none
slice orientation    ``u_slice0`` MY, ``u_slice1`` R0, ``u_slice2``     as required
                     MY, ``u_slice3`` R0
slice channels       at most 12 um between columns and between rows     11.880 and 11.664 um between the columns,
                                                                        11.880 um between the rows
macro place          ``hbm_mc_phy`` on the south edge under the         ``u_phy`` 1.152 um from the south edge, x
                     notch, its signal pins on its north edge           396.288 to 526.288 um, 1,119 pins within
                                                                        0.384 um of its north edge
link pins            north edge in slice order, ``rsp3_*`` on the       slices 0 to 3 from x = 3.216 to 343.944 um in
                     notch's west edge                                  order, 277 ``rsp3_*`` pins on the notch
ring pins            ``ring_in_*`` and the clocks west, ``ring_out_*``  51 west, 49 east
                     east
routing layers       signal and clock layers within M2 to M7, other     signal M2-M7, clock M4-M7, highest layer
                     layer settings up to M9                            named M7
===================  =================================================  ==============================================

The top of the frozen RTL (commit 50fd5dd), placed with the flow of commit 9e32adb, passed every item again in
25 s, with the same outline, channels, macro place and pin sides; only the routing layers now read clock M6-M7.

Placed with the flow of commit a07745f, whose strip is sized at 22 usable tracks per um, the top passed every item
again. The outline reads ``599.400 x 299.700 um box (2.000:1), notch 239.760 x 149.850 um (40.0% x 50.0%) from
(359.640, 149.850)``, the channels are unchanged (11.880, 11.664 and 11.880 um), ``u_phy`` spans x = 414.528 to
544.528 um, the link pins run in slice order from x = 3.216 to 357.576 um, and the 277 ``rsp3_*`` pins lie on
the notch's west edge from y = 207.840 to 297.504 um. The fault runs were not repeated on this placement.

``make floorplan-check-top-faults`` made 10 broken copies of that placement or of the top's settings (the die
made a rectangle, a flop in the notch, ``u_slice2`` turned to R0, ``u_slice3`` moved 5 um east, the macro lifted
by 20 um, ``req2_valid`` moved to the west end of the north edge, ``rsp3_valid`` moved to the north edge,
``ring_in_valid`` moved to the east edge, a flop placed 1 um from a memory, and ``signal_layers`` M2-M8). All 10
failed on their item, for example ``FAIL slice channels: u_slice0-u_slice3 16.880 um`` and ``FAIL outline:
corners (0.000,0.000) (0.000,288.360) (576.720,0.000) (576.720,288.360), no L notched in the north-east``.

Not checked
-----------

- The top's own four scan chains, which the check does not trace.
- Routing layers are read from the flow's settings and stage scripts, since the placed DEF holds no routing-layer
  setting. The layers that the routed wires use are judged by the sign-off command.
- The keep-out item looks at standard cells only. Overlaps between macros and legality are the sign-off's
  placement checks.
