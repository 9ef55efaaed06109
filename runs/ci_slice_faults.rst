Faults that stop the slice's continuous integration
===================================================

``make ci-slice`` synthesizes, floorplans and places the slice, and fails if any figure whose name ends in
``faults`` is not zero in ``reports/floorplan.figures`` or ``reports/place.figures``. Each of the four faults was
planted once in a copy of the constraints or of ``flow/``, outside the repository, and run with the slice of RTL
commit d3c164e and the flow of commit 9737d68 (``make ci-slice FLOW_OUT=... amc_slice_SDC=...`` or
``amc_slice_SCRIPTS=...``). Every run stopped with exit code 2 from make, and the clean run passed.

============================  ====================================================  ===================================
Fault                         Planted                                               Failing figures and report line
============================  ====================================================  ===================================
unconstrained endpoint        ``bst_valid`` left out of the spine's output delays   ``unconstrained_endpoints_faults 1``
                                                                                    at floorplan and placement;
                                                                                    ``setup.rpt`` names ``bst_valid``
constraint matching nothing   ``set_load 4 [get_ports {rsp_valid rsp_vaild}]``      ``constraint_misses_faults 1``;
                                                                                    ``constraints.rpt``: matches
                                                                                    nothing: ``get_ports rsp_vaild``
illegal macro                 memory gap of -4 um, placed with ``-allow_overlap``   ``macro_faults 4`` at floorplan,
                                                                                    5 and ``placement_faults 1`` at
                                                                                    placement; ``faults.rpt`` names
                                                                                    each overlapping pair
unconnected supply            the memory grid's M4 to M5 connection left out        ``supply_faults 2``;
                                                                                    ``faults.rpt``: grid VDD and grid
                                                                                    VSS fail the grid check
============================  ====================================================  ===================================

A constraint that matches nothing is found by the names that each query of the constraint files finds nothing
for, one name at a time, so a list in which only one name is wrong fails as well. The timer itself only warns
and drops that name.

The memories' overlap could not be planted by a gap alone: the macro placement command refuses an overlap or a
memory outside the core before any figure is written, which also fails the stage and so the target.

Equivalence
-----------

``make equiv-slice`` proves the synthesized and the placed netlist of the same run equal to the RTL, each in
about 12 s. One ``AND2x2`` of the placed netlist was changed to an ``OR2x2`` in a copy of the check's inputs, and
the same job ended NOT-EQUIVALENT with exit code 1, naming a register of ``u_read_tracker`` as the suspect.
