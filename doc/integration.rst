Emory-AMC integration guide
===========================

Emory-AMC is placed once for each of the 32 HBM3 channels, between the channel's network router and its controller
and PHY. Every copy uses the same GDS, because the ring node needs no identity strap. The block is an L of
599.400 x 299.700 um whose north-east 239.760 x 149.850 um is left to the neighbouring channel's router. It holds
four hardened ``amc_slice`` partitions, the hub and spine logic of the top, and the controller and PHY macro
``hbm_mc_phy`` (``u_phy``) on its south edge. Its south edge must lie on the die edge, because the macro's PHY side
faces south. This guide states what the block assumes of its neighbours and of the chip, and what the chip team
receives. The ports' behaviour is specified in the interface specification.

Pins
----

All signal pins lie on the die boundary, on the kit's routing tracks. The link pins of a slice keep the order of
that slice's own pins, so the wires of one link never cross on their way in. Along the north edge the slices
follow one another from west to east, and slice 3's return link continues down the notch's west edge. The
figures below are the pin places of the routed top of flow 5aa0433.

.. list-table::
   :header-rows: 1
   :widths: 44 20 8 28

   * - Pins, from west to east or from the bottom
     - Edge
     - Layer
     - Place (um)
   * - ``req0_*``, ``rsp0_*``
     - north
     - M5
     - x = 3.2 to 87.5
   * - ``req1_*``, ``rsp1_*``
     - north
     - M7
     - x = 87.6 to 159.3
   * - ``req2_*``, ``rsp2_*``
     - north
     - M7
     - x = 175.2 to 247.1
   * - ``req3_*``
     - north
     - M5
     - x = 247.2 to 357.6
   * - ``rsp3_*``
     - notch's west edge
     - M4
     - x = 359.6, y = 297.5 down to 207.9
   * - ``ring_in_data``, ``ring_in_valid``, ``ring_rst_n``, ``ring_clk``, ``clk``, ``rst_n``, ``scan_mode``,
       ``scan_en``, ``scan_in[4]`` to ``scan_in[11]``, ``scan_in[16]`` to ``scan_in[19]``, ``scan_out[4]`` to
       ``scan_out[7]``
     - west, beside the spine strip
     - M4
     - y = 3.6 to 77.1
   * - ``scan_in[0]`` to ``scan_in[3]``, ``scan_in[12]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[3]``
     - west, beside the row channel
     - M4
     - y = 174.1 to 185.0
   * - ``scan_out[8]`` to ``scan_out[19]``, ``ring_out_valid``, ``ring_out_data``
     - east
     - M4
     - y = 50.9 to 147.0

``req1_*``, ``rsp1_*``, ``req2_*`` and ``rsp2_*`` are on M7 because their wires run over the slice above them, and
M7 is the only layer of the top over a partition. The chip's wires to them must arrive on M7 or change layer outside
the block. The top routes its signals on M2 to M7 and its grid takes M8 and M9, so the chip routes no wires over the
block.

Clocks
------

==============  ================  ===========  ============  =====================  ==============================
Clock           Port              ``func``     ``shift``     Uncertainty            Insertion delay, mean at the
                                                                                    registers (SS, TT, FF)
==============  ================  ===========  ============  =====================  ==============================
``clk``         ``clk`` (west)    1.000 ns     10 ns         30 ps setup, 8 ps      419, 318, 260 ps
                                                             hold
``ring_clk``    ``ring_clk``      5.000 ns     10 ns         30 ps setup, 8 ps      229, 170, 136 ps
                (west)                                       hold
==============  ================  ===========  ============  =====================  ==============================

The two clocks are asynchronous to each other. Each port is driven as if by a ``BUFx4_ASAP7_75t_R``. The insertion
delays are those of the top's sign-off run 4 (flow 5aa0433), and the latest ``clk`` register, inside a slice
included, is 475.1 ps after the port at SS and 297.5 ps at FF, within the 600 ps limit.

Every port budget counts from the mean arrival of the port's clock at the block's registers. The chip must therefore
clock the registers that face the block at that mean arrival, within its own skew budget, or take the difference
out of the budgets below.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - request links (``reqN_*`` in, ``reqN_ready`` out)
     - ``clk``
     - 500 ps
     - 4.0 ns
   * - return links (``rspN_*`` out, ``rspN_ready`` in)
     - ``clk``
     - 450 ps
     - 4.0 ns
   * - ring (``ring_in_*``, ``ring_out_*``)
     - ``ring_clk``
     - 2.0 ns
     - 4.0 ns
   * - ``scan_mode``, ``scan_en`` and the scan ports of chains 0 to 18
     - ``clk``
     - 500 ps
     - 4.0 ns
   * - the scan ports of chain 19
     - ``ring_clk``
     - 2.5 ns
     - 4.0 ns
   * - ``rst_n``, ``ring_rst_n``
     - own clock
     - half a period
     - 4.0 ns

Each figure is the share of the period that the outside takes, as input or output delay. Every input is driven as
if by a ``BUFx2_ASAP7_75t_R`` and every output drives 4 fF.

The macro's clock pin is fed from the top's tree 30 to 60 ps ahead of the mean of the hub registers that face it,
and within 80 ps of each of them, which gives hold at its inputs. The chip does not clock the macro.

Resets
------

Each clock domain has its own active-low reset port. Assertion and release both pass a two-flop synchronizer, so
the chip may change a reset port at any time. The port is timed only to the synchronizer's first stage, within one
period of its clock.

==============  ================  ==========================================================================
Port            Domain            Effect
==============  ================  ==========================================================================
``rst_n``       ``clk``           Acts on the fourth ``clk`` edge. Clears the slices, the arbiter, the return
                                  buffer state, the counters and the configuration, and holds the macro's
                                  ``rst_n`` low, so that the macro drops its outstanding commands. Every
                                  ``reqN_ready`` rises at most 8 cycles after release.
``ring_rst_n``  ``ring_clk``      Acts on the third ``ring_clk`` edge. Clears the ring node. Flits for any
                                  node are dropped while it is held and on the first two edges after release.
==============  ================  ==========================================================================

A reset of one domain leaves the other running. While the main domain is in reset, an access to this node over the
ring completes with an error status.

Register ring
-------------

The ring enters on the west edge and leaves on the east edge, one ``ring_clk`` cycle later. It has no
backpressure, so the ring master must repeat an access that has not returned after its time-out. An access
answered with an error status (op 3) may be repeated at once. The node's registers are listed in the interface
specification.

Network
-------

The network must accept return beats without waiting for progress on any request link. A port may hold
``rspN_ready`` low for any time, and the block then holds that port's read buffer entries (at most its share) and
eventually its ``reqN_ready``, but no other port is held.

Scan
----

In ``shift`` both ``scan_mode`` and ``scan_en`` are 1, and ``clk`` and ``ring_clk`` toggle in phase at 100 MHz from
their own ports. While ``scan_mode`` is 1 the macro's ``rst_n`` and ``cmd_valid`` are held low, so shifted data
never reach the channel. Each chain holds registers of one clock only, so no lockup latch is needed. The chains
are stitched by location after the first global placement, and their lengths are those of the routed slice and
top of flows 62c5e03 and 5aa0433.

==============  ================  ===============  =============  ========================================
Chains          Registers of      Clock            Length         Scan output
==============  ================  ===============  =============  ========================================
4N to 4N + 3    ``u_sliceN``      ``clk``          2820, 2820,    as shifted in
                                                   2820, 2818
16, 17, 18      the top           ``clk``          3912, 3912,    chain 18 inverted
                                                   3911
19              the ring node     ``ring_clk``     679            inverted
==============  ================  ===============  =============  ========================================

Every stage gives out the flop's inverted output, so a chain of odd length returns its stream inverted. Chain
lengths change whenever the layout is rebuilt, and each level's flow lists its chains, in shift order, in
``reports/scan_chains.rpt``.

Controller and PHY macro
------------------------

The macro is owned by the memory IP team and is a black box here. Its LEF, Liberty and testbench model are written
by this project from the figures that team gave, and these points are assumptions of the design until that team
confirms them:

- The macro is 130 um wide along the die's south edge and 45 um high, with its PHY side facing the die edge and all
  signal pins on its north edge. M1 to M7 are blocked over the whole macro and a 4 um halo is kept free of cells.
- ``rst_n`` is an active-low reset with recovery and removal arcs against ``clk``. While it is low the macro drops
  its outstanding commands and returns nothing for them.
- Commands execute, and read data return, in command order. Write data travel with the command.
- Input pins need 180 ps of setup and 30 ps of hold, and outputs are valid 260 ps after its clock pin, at every
  corner. The views carry these figures unchanged at SS, TT and FF, and the constraints give the macro the 10%
  derate of a typical-only view.
- The macro draws 90 mA from VDD through its M8 pins (63 mW at 0.7 V). A 10 um M9 strip along its south edge
  carries no metal of this block, for the bumps of its own supplies.

Power
-----

The top's M8 and M9 mesh is fed from bump sites on M9. This block assumes an array with a pitch of 40 um for each
rail, the VDD and VSS columns 20 um apart and the rows at y = 22 + 40k um, with a VDD column on the macro's centre
line. A site stands wherever its 16 um pad lies wholly on an M9 strap of its net, so none lies in the 10 um strip
along the macro's south edge. Each slice column has a VDD column on its centre line with sites in the same rows,
and beside it a VSS pair whose sites lie half a pitch off those rows. The array's own columns within 20 um of a
slice column's centre line carry no sites. Over the macro a short VSS pair beside its VDD column has one site at
y = 38.15 um, 16 um from the VDD site below it. The floorplan step lists the sites in ``reports/bumps.rpt``
(74 VDD and 97 VSS in flow 5aa0433), and ``make bumps-top`` gives them to sign-off as its supply sources, each fed
over 16 um of its strap. They are an assumption until the package team fixes the bump map, and every IR-drop
figure rests on them.

The macro's 90 mA is drawn from the same mesh through its M8 pins and is part of every solve. The 10 um M9 strip
along the macro's south edge is left to the bumps of the macro's own supplies. The package's bump map must give
VDD and VSS a bump at every listed site, or the drop must be solved again on the real map.

The static IR-drop limit of 3% per rail is shared as 2.5% for the top and 0.5% inside each slice, because the
drops of the two levels add. Sign-off's IR solve takes a slice or the macro as one load at the middle of each of
its supply pins, so the top feeds those middles directly: the centre columns above, a close VDD and VSS pair of M7
straps on each slice column's centre line, and M8 straps at a 3.2 um pitch.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/handoff`` from the signed-off databases. It rebuilds none of
them, and fails when any input is missing. Each item is rebuilt by the step named below, and the manifest names
the commit and run of every file.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Item
     - Made by
   * - GDS of the top, merged with the slices'
     - ``make gds-top``, which streams the top's final DEF with the slice's GDS and leaves the memories and the macro as
       empty cells
   * - flat netlist
     - the top's final netlist with the slice's, one module each, from ``make final-top`` and ``make final-slice``
   * - SPEF of each level at SS and FF
     - each level's whole sign-off run (``make signoff``)
   * - ``hbm_mc_phy`` LEF and Liberty (SS, TT, FF)
     - ``tclsh views/make_phy_views.tcl``, committed in ``views/``
   * - LEF and Liberty (SS, TT, FF) of ``amc_slice`` and ``emory_amc``
     - ``make views-slice``, and ``make handoff`` for the top, one corner to a session, from an SDC without
       driving cells
   * - SDC of ``func`` and ``shift`` at both levels
     - ``constraints/``
   * - partition budgets
     - ``make handoff-budgets``: the arrival and required time at every slice port group in each of the four
       contexts
   * - flat timing by group
     - ``make handoff-timing``, from the flat design of both levels
   * - manifest
     - ``make handoff``: size, checksum, commit and source of each file

Results
-------

The figures below are written by ``make integration-report`` from the own checks' logs and the sign-off reports
of both levels, and name the run that made them.

.. include:: integration_results.rst
