Emory-AMC integration notes
===========================

Emory-AMC is placed once for each of the 32 HBM3 channels, between the channel's network router and its controller
and PHY. Every copy uses the same GDS, because the ring node needs no identity strap. These notes state what the
block assumes of its neighbours and what the chip team receives.

Network
-------

The network must accept return beats without waiting for progress on any request link. A port may hold
``rspN_ready`` low for any time, and the block then holds that port's read buffer entries (at most its share) and
eventually its ``reqN_ready``, but no other port is held.

The ring master must repeat an access that has not returned after its time-out. Flits are lost while the ring domain
of any node is in reset and on the first two ``ring_clk`` edges after release. An access answered with an error
status (op 3) may be repeated at once.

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
  corner.
- The macro draws 90 mA from VDD through its M8 pins (63 mW at 0.7 V). A 10 um M9 strip along its south edge
  carries no metal of this block, for the bumps of its own supplies.

Supply
------

The top's M8 and M9 mesh is fed from bump sites on M9. This block assumes an array with a pitch of 40 um for each
rail, the VDD and VSS columns 20 um apart and the rows at y = 22 + 40k um, with a VDD column on the macro's centre
line. A site stands wherever its 16 um pad lies wholly on an M9 strap of its net, so none lies in the 10 um strip
along the macro's south edge. Each slice column has a VDD column on its centre line with sites in the same rows,
and beside it a VSS pair whose sites lie half a pitch off those rows. The array's own columns within 20 um of a
slice column's centre line carry no sites. Over the macro a short VSS pair beside its VDD column has one site at
y = 38.15 um, 16 um from the VDD site below it. The places are listed by the floorplan step in
``reports/bumps.rpt`` and given to sign-off as its supply sources, each fed over 16 um of its strap. They are an
assumption until the package team fixes the bump map, and the IR-drop figures rest on them. The drop limit of 3%
per rail is shared as 2.5% for the top and 0.5% inside each slice.

Sign-off's IR solve takes a slice or the macro as one load at the middle of each of its supply pins, so the top
feeds those middles directly: the centre columns above, a close VDD and VSS pair of M7 straps on each slice
column's centre line, and M8 straps at a 3.2 um pitch.

Hand-off views
--------------

The hand-off holds the GDS of the top merged with the slices', the flat netlist, the extracted parasitics of each
level, the team-written macro views (``views/``), the slice's LEF and its Liberty at SS, TT and FF
(``make views-slice``), the SDC of each mode (``constraints/``) and the budgets of the slice partition (the slice's
SDC and ``signoff/amc_slice.toml``). The slice's views, GDS and netlist are built today; the top's GDS, netlist and
parasitics, and a make target that collects the whole hand-off, follow the top's routing.
