make signoff, run 1
===================

The first run of ``make signoff`` from end to end. A clean clone of commit 2ffdcbf, with ``build/`` linked to an
emptied folder under ``/var/cache``, ran ``make signoff`` (slice sign-off on 6 cores beside the top's build, the top's
on 12, signoff 1.6d) from 16:35 to 21:38 on this machine, beside trial layouts and test work on up to 8 further
threads. Both levels were rebuilt from the committed files: the slice gives the layout of slice run 8 (34,593
cells), and the top gives the routed DEF of top run 4 byte for byte (flow 5aa0433, 83,016 cells), so this is the
layout of both earlier records.

Verdicts
--------

::

    SIGNOFF PASS amc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL emory_amc (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    PASS scan-slice: exit 0
    PASS scan-top: exit 0
    PASS fourstate: exit 0
    PASS ci-floorplan-check: exit 0
    PASS floorplan-check-top: exit 0
    PASS vt mix: 0 failed
    PASS macro ir of u_phy: 0 failed
    PASS clock window func SS: 0 failed
    PASS clock window func FF: 0 failed
    PASS flat timing func SS: 0 failed
    PASS flat timing func FF: 0 failed
    PASS flat timing shift SS: 0 failed
    PASS flat timing shift FF: 0 failed

The slice is signed off. The top passed every check but ``record``, ``levels`` among them, which failed in run 4
for want of a slice run on this machine::

    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       19 of 20 items passed, 0 s
            fail power_mw: 348.03, recorded as 148.65 (within 2.97)

The own checks' figures equal those of run 4 on the same layout: the macro's clock leads the facing registers by
48.2 ps at SS and 44.1 ps at FF, the farthest facing register is 67.2 and 58.0 ps after it, the latest register
is 475.1 and 297.5 ps from the clock port, flat setup +28.74 ps at SS and hold +1.19 ps at FF, SLVT 1.9% and 6.3%,
and the IR drop at the macro's pins 0.230% and 1.498%.

The figure in ``runs/signoff.csv`` was wrong, not the layout. Run 4 recorded the top's power with no whole slice
run beside it, so each slice counted only with its Liberty's power; this run counts each slice with the 49.85 mW
of its own run, and 148.65 + 4 x 49.85 = 348.03 mW. The sign-off command's power check was run again on the same
layout with ``--record`` (``signoff run signoff/emory_amc.toml --only power --record``, 348.03 mW, 15 minutes) to
write the true figure into ``runs/signoff.csv``,
and the top's row stays in ``signoff/pending`` until a whole run passes ``record``. The top is therefore not signed
off by this run.

Timing
------

Worst slack in ps from the sign-off timer on its own extraction, slices by their views at the top.

==========  =====  =====  ======  ======  ======
Level       Mode   Check  SS      TT      FF
==========  =====  =====  ======  ======  ======
amc_slice   func   setup  +27.5   +79.6   +104.4
amc_slice   func   hold   +20.1   +14.4   +7.7
amc_slice   shift  setup  +5493   +5577   +5604
amc_slice   shift  hold   +20.1   +14.4   +7.7
emory_amc   func   setup  +7.1    +144.2  +207.4
emory_amc   func   hold   +43.7   +30.4   +19.8
emory_amc   shift  setup  +4671   +5104   +5342
emory_amc   shift  hold   +43.7   +30.4   +19.8
==========  =====  =====  ======  ======  ======

The worst five paths of each mode and corner are listed at the end. At the top, every thin setup path at SS is a
port path of a slice's request link (``req1_wdata[*]`` and ``req2_wdata[*]`` to ``u_slice1`` and ``u_slice2``): 140
to 200 ps of buffers after the port's 500 ps budget, against a slice clock pin that the tree clocks 240 ps early by
design (the slice's own insertion delay). Its fix is in the ECO stage (a 25 ps setup aim, commit beadedf), which
gave +13.2 ps on sign-off's extraction for the next layout (``top_route_closure.rst``). The thin hold paths at FF
are scan neighbours in the return order, 38 ps of cells against 38 ps of skew. At the slice the worst setup is a
scan input to its first register and the worst hold, +7.7 ps at FF, a request-link input.

IR drop and other figures
-------------------------

===========================  ==========================  =======================================
Figure                       amc_slice                   emory_amc
===========================  ==========================  =======================================
IR drop VDD / VSS            0.348% / 0.263% (0.5%)      2.031% / 2.304% (2.5%), both at return
                                                         buffer memories
power, workload at TT        49.85 mW                    348.0 mW with the four slices
DRC                          36 of 170 windows clean     360 of 1,800 windows clean
routing, LVS                 0 opens, shorts or markers  0 opens, shorts or markers
===========================  ==========================  =======================================

Not run or not judged: the DRC deck's sample only (``drc_coverage.rst`` has further draws), the kit's antenna
rules (none), ``[[rebuilt]]`` and ``[[fault]]`` entries (none in this commit's configurations; both are listed from
commit 54ac2c2 on), and the 12 and 15 DRC rules that stock blocks break too, which the command does not judge.

Time
----

The slice's whole run took 43 minutes beside the top's build, the top's 4 hours 0 minutes (the constraints audits of
both modes, on one core each, took 1 hour 40 minutes, and the routing check waited for them), the checks of the
built layouts ran beside it, and the own checks on the sign-off outputs took 16 minutes. The whole make call took 5 hours 2 minutes.

Worst paths
-----------

Generated by ``python3 tests/checks/worst_paths.py RUN_FOLDER 5`` from each level's ``timing/`` reports, which hold
the worst path of each group and end point class; start, end, slack, the sums of cell and wire delays of the data
path, and the capture clock's arrival less the launch clock's (for a port, less the mean arrival that its budget
counts from).

emory_amc
~~~~~~~~~

func FF setup
^^^^^^^^^^^^^

===================  ============  ==========  ==========  ==========  =========  ==========
Start                End           Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
===================  ============  ==========  ==========  ==========  =========  ==========
``req1_wdata[171]``  ``u_slice1``  +207.4      134         3           -153       clock skew
``scan_in[10]``      ``u_slice2``  +209.9      108         30          -146       clock skew
``req1_valid``       ``u_slice1``  +213.8      79          2           -153       clock skew
``req2_valid``       ``u_slice2``  +215.3      84          2           -146       clock skew
``scan_in[11]``      ``u_slice2``  +216.5      116         17          -146       clock skew
===================  ============  ==========  ==========  ==========  =========  ==========

func FF hold
^^^^^^^^^^^^

======================================================  ======================================================  ==========  ==========  ==========  =========  ==========
Start                                                   End                                                     Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
======================================================  ======================================================  ==========  ==========  ==========  =========  ==========
``u_hub.u_return_order.next_entry[57][3]$_DFFE_PP_``    ``u_hub.u_return_order.next_entry[57][2]$_DFFE_PP_``    +19.8       38          0           +38        clock skew
``u_hub.bus_data[459]$_DFF_P_``                         ``u_hub.bus_data[436]$_DFF_P_``                         +20.0       38          0           +38        cells
``u_hub.u_return_order.next_entry[62][1]$_DFFE_PP_``    ``u_hub.u_return_order.next_entry[62][5]$_DFFE_PP_``    +20.0       38          0           +38        cells
``u_hub.u_return_order.free_list[23][1]$_SDFFE_PP1P_``  ``u_hub.u_return_order.free_list[7][3]$_SDFFE_PP0P_``   +20.1       40          0           +33        cells
``u_hub.u_return_order.free_list[51][5]$_SDFFE_PP1P_``  ``u_hub.u_return_order.free_list[14][1]$_SDFFE_PP1P_``  +20.3       40          0           +32        cells
======================================================  ======================================================  ==========  ==========  ==========  =========  ==========

func SS setup
^^^^^^^^^^^^^

==================  ===============================================  ==========  ==========  ==========  =========  ==========
Start               End                                              Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
==================  ===============================================  ==========  ==========  ==========  =========  ==========
``req1_wdata[70]``  ``u_slice1``                                     +7.1        188         3           -242       clock skew
``u_slice3``        ``u_ring.u_counters.event_seen[15]$_SDFF_PP0_``  +16.9       1083        1           +151       cells
``req1_wdata[40]``  ``u_slice1``                                     +20.9       140         5           -242       clock skew
``req1_wdata[58]``  ``u_slice1``                                     +23.1       184         4           -242       clock skew
``req2_wdata[18]``  ``u_slice2``                                     +25.9       197         6           -240       clock skew
==================  ===============================================  ==========  ==========  ==========  =========  ==========

func SS hold
^^^^^^^^^^^^

======================================================  =======================================================  ==========  ==========  ==========  =========  ========
Start                                                   End                                                      Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
======================================================  =======================================================  ==========  ==========  ==========  =========  ========
``u_pair_east.burst_valid$_SDFF_PP0_``                  ``u_hub.u_return_order.bus_valid[1]$_SDFF_PP0_``         +43.7       61          1           +51        cells
``reset_ring$_DFF_P_``                                  ``u_hub.u_arbiter.evt_read_grant[3]$_SDFF_PP0_``         +46.5       76          0           +51        cells
``u_hub.u_command_port.entries[0].entry[540]$_DFF_P_``  ``u_hub.u_command_port.entries[1].entry[540]$_DFF_P_``   +49.9       86          0           +46        cells
``u_hub.u_return_order.drain_pending$_SDFF_PP0_``       ``u_hub.u_return_order.slices[3].tail[2]$_SDFFE_PP0P_``  +51.3       70          0           +57        cells
``u_hub.u_command_port.entries[0].entry[431]$_DFF_P_``  ``u_hub.u_command_port.entries[1].entry[366]$_DFF_P_``   +51.9       88          0           +48        cells
======================================================  =======================================================  ==========  ==========  ==========  =========  ========

func TT setup
^^^^^^^^^^^^^

===================  ============  ==========  ==========  ==========  =========  ==========
Start                End           Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
===================  ============  ==========  ==========  ==========  =========  ==========
``scan_in[10]``      ``u_slice2``  +144.2      133         32          -180       clock skew
``req1_wdata[171]``  ``u_slice1``  +147.9      162         3           -185       clock skew
``scan_in[11]``      ``u_slice2``  +148.1      144         20          -180       clock skew
``req1_wdata[70]``   ``u_slice1``  +152.1      133         2           -185       clock skew
``req1_wdata[150]``  ``u_slice1``  +152.1      131         16          -185       clock skew
===================  ============  ==========  ==========  ==========  =========  ==========

func TT hold
^^^^^^^^^^^^

======================================================  =========================================================  ==========  ==========  ==========  =========  ========
Start                                                   End                                                        Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
======================================================  =========================================================  ==========  ==========  ==========  =========  ========
``u_pair_east.burst_valid$_SDFF_PP0_``                  ``u_hub.u_return_order.bus_valid[1]$_SDFF_PP0_``           +30.4       44          1           +38        cells
``reset_ring$_DFF_P_``                                  ``u_hub.u_arbiter.evt_read_grant[3]$_SDFF_PP0_``           +32.1       54          0           +38        cells
``u_hub.u_return_order.next_entry[34][4]$_DFFE_PP_``    ``u_hub.u_return_order.slices[0].second[4]$_SDFFE_PP0P_``  +35.2       55          0           +43        cells
``u_hub.u_return_order.drain_pending$_SDFF_PP0_``       ``u_hub.u_return_order.slices[3].tail[2]$_SDFFE_PP0P_``    +35.3       49          0           +44        cells
``u_hub.u_return_order.free_list[23][1]$_SDFFE_PP1P_``  ``u_hub.u_return_order.free_list[7][3]$_SDFFE_PP0P_``      +35.3       57          0           +40        cells
======================================================  =========================================================  ==========  ==========  ==========  =========  ========

shift FF setup
^^^^^^^^^^^^^^

====================  ================================================  ==========  ==========  ==========  =========  ========
Start                 End                                               Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
====================  ================================================  ==========  ==========  ==========  =========  ========
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[11]$_SDFF_PP0_``  +5342.3     591         2           -17        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[12]$_SDFF_PP0_``  +5344.2     587         3           -18        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[31]$_SDFF_PP0_``  +5345.3     586         3           -18        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[7]$_SDFF_PP0_``   +5347.9     586         2           -17        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[10]$_SDFF_PP0_``  +5348.0     584         3           -17        cells
====================  ================================================  ==========  ==========  ==========  =========  ========

shift FF hold
^^^^^^^^^^^^^

======================================================  ======================================================  ==========  ==========  ==========  =========  ==========
Start                                                   End                                                     Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
======================================================  ======================================================  ==========  ==========  ==========  =========  ==========
``u_hub.u_return_order.next_entry[57][3]$_DFFE_PP_``    ``u_hub.u_return_order.next_entry[57][2]$_DFFE_PP_``    +19.8       38          0           +38        clock skew
``u_hub.bus_data[459]$_DFF_P_``                         ``u_hub.bus_data[436]$_DFF_P_``                         +20.0       38          0           +38        cells
``u_hub.u_return_order.next_entry[62][1]$_DFFE_PP_``    ``u_hub.u_return_order.next_entry[62][5]$_DFFE_PP_``    +20.0       38          0           +38        cells
``u_hub.u_return_order.free_list[23][1]$_SDFFE_PP1P_``  ``u_hub.u_return_order.free_list[7][3]$_SDFFE_PP0P_``   +20.1       40          0           +33        cells
``u_hub.u_return_order.free_list[51][5]$_SDFFE_PP1P_``  ``u_hub.u_return_order.free_list[14][1]$_SDFFE_PP1P_``  +20.3       40          0           +32        cells
======================================================  ======================================================  ==========  ==========  ==========  =========  ==========

shift SS setup
^^^^^^^^^^^^^^

====================  ================================================  ==========  ==========  ==========  =========  ========
Start                 End                                               Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
====================  ================================================  ==========  ==========  ==========  =========  ========
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[31]$_SDFF_PP0_``  +4671.1     1225        4           -34        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[12]$_SDFF_PP0_``  +4671.4     1225        5           -33        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[10]$_SDFF_PP0_``  +4673.0     1224        4           -33        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[21]$_SDFF_PP0_``  +4677.8     1222        4           -33        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[11]$_SDFF_PP0_``  +4679.7     1220        4           -31        cells
====================  ================================================  ==========  ==========  ==========  =========  ========

shift SS hold
^^^^^^^^^^^^^

======================================================  =======================================================  ==========  ==========  ==========  =========  ========
Start                                                   End                                                      Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
======================================================  =======================================================  ==========  ==========  ==========  =========  ========
``u_pair_east.burst_valid$_SDFF_PP0_``                  ``u_hub.u_return_order.bus_valid[1]$_SDFF_PP0_``         +43.7       61          1           +51        cells
``reset_ring$_DFF_P_``                                  ``u_hub.u_arbiter.evt_read_grant[3]$_SDFF_PP0_``         +46.5       76          0           +51        cells
``u_hub.u_command_port.entries[0].entry[540]$_DFF_P_``  ``u_hub.u_command_port.entries[1].entry[540]$_DFF_P_``   +49.9       86          0           +46        cells
``u_hub.u_return_order.drain_pending$_SDFF_PP0_``       ``u_hub.u_return_order.slices[3].tail[2]$_SDFFE_PP0P_``  +51.3       70          0           +57        cells
``u_hub.u_command_port.entries[0].entry[431]$_DFF_P_``  ``u_hub.u_command_port.entries[1].entry[366]$_DFF_P_``   +51.9       88          0           +48        cells
======================================================  =======================================================  ==========  ==========  ==========  =========  ========

shift TT setup
^^^^^^^^^^^^^^

====================  ================================================  ==========  ==========  ==========  =========  ========
Start                 End                                               Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
====================  ================================================  ==========  ==========  ==========  =========  ========
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[12]$_SDFF_PP0_``  +5104.1     817         4           -23        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[31]$_SDFF_PP0_``  +5105.9     816         3           -23        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[11]$_SDFF_PP0_``  +5107.1     817         3           -21        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[10]$_SDFF_PP0_``  +5107.7     815         3           -22        cells
``ring_in_data[33]``  ``u_ring.u_access.ring_out_data[21]$_SDFF_PP0_``  +5109.4     816         3           -22        cells
====================  ================================================  ==========  ==========  ==========  =========  ========

shift TT hold
^^^^^^^^^^^^^

======================================================  =========================================================  ==========  ==========  ==========  =========  ========
Start                                                   End                                                        Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
======================================================  =========================================================  ==========  ==========  ==========  =========  ========
``u_pair_east.burst_valid$_SDFF_PP0_``                  ``u_hub.u_return_order.bus_valid[1]$_SDFF_PP0_``           +30.4       44          1           +38        cells
``reset_ring$_DFF_P_``                                  ``u_hub.u_arbiter.evt_read_grant[3]$_SDFF_PP0_``           +32.1       54          0           +38        cells
``u_hub.u_return_order.next_entry[34][4]$_DFFE_PP_``    ``u_hub.u_return_order.slices[0].second[4]$_SDFFE_PP0P_``  +35.2       55          0           +43        cells
``u_hub.u_return_order.drain_pending$_SDFF_PP0_``       ``u_hub.u_return_order.slices[3].tail[2]$_SDFFE_PP0P_``    +35.3       49          0           +44        cells
``u_hub.u_return_order.free_list[23][1]$_SDFFE_PP1P_``  ``u_hub.u_return_order.free_list[7][3]$_SDFFE_PP0P_``      +35.3       57          0           +40        cells
======================================================  =========================================================  ==========  ==========  ==========  =========  ========

amc_slice
~~~~~~~~~

func FF setup
^^^^^^^^^^^^^

===============================================  =======================================  ==========  ==========  ==========  =========  ========
Start                                            End                                      Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
===============================================  =======================================  ==========  ==========  ==========  =========  ========
``u_read_reorder.returned_data[407]$_DFF_P_``    ``scan_out[3]``                          +104.4      60          0           -5         cells
``u_read_reorder.returned_data[62]$_DFF_P_``     ``scan_out[1]``                          +104.5      60          1           -5         cells
``u_read_reorder.returned_data[199]$_DFF_P_``    ``scan_out[2]``                          +104.6      60          0           -5         cells
``u_burst_queue.entries[3].entry[150]$_DFF_P_``  ``scan_out[0]``                          +112.7      60          0           +3         cells
``scan_in[1]``                                   ``u_burst_queue.bst_data[200]$_DFF_P_``  +123.1      62          2           -26        cells
===============================================  =======================================  ==========  ==========  ==========  =========  ========

func FF hold
^^^^^^^^^^^^

======================================================  ======================================================  ==========  ==========  ==========  =========  ========
Start                                                   End                                                     Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
======================================================  ======================================================  ==========  ==========  ==========  =========  ========
``req_addr[24]``                                        ``u_coalescer.u_ingress.held_addr[22]$_DFF_P_``         +7.7        47          1           +26        cells
``ret_data[231]``                                       ``u_read_reorder.returned_data[231]$_DFF_P_``           +8.6        38          4           +24        cells
``req_addr[17]``                                        ``u_coalescer.u_ingress.held_addr[15]$_DFF_P_``         +8.7        47          1           +25        cells
``u_coalescer.u_reorder.g_slice[0].data[197]$_DFF_P_``  ``u_coalescer.u_reorder.g_slice[1].data[143]$_DFF_P_``  +9.0        39          0           +18        cells
``u_coalescer.u_reorder.g_slice[0].data[202]$_DFF_P_``  ``u_coalescer.u_reorder.g_slice[1].data[24]$_DFF_P_``   +9.2        39          0           +18        cells
======================================================  ======================================================  ==========  ==========  ==========  =========  ========

func SS setup
^^^^^^^^^^^^^

=============================================  =============================================  ==========  ==========  ==========  =========  ========
Start                                          End                                            Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
=============================================  =============================================  ==========  ==========  ==========  =========  ========
``scan_in[3]``                                 ``u_read_reorder.returned_data[190]$_DFF_P_``  +27.5       147         2           -31        cells
``scan_in[1]``                                 ``u_burst_queue.bst_data[200]$_DFF_P_``        +31.8       129         3           -45        cells
``u_read_reorder.returned_data[407]$_DFF_P_``  ``scan_out[3]``                                +35.1       126         0           -8         cells
``u_read_reorder.returned_data[62]$_DFF_P_``   ``scan_out[1]``                                +35.4       126         1           -8         cells
``u_read_reorder.returned_data[199]$_DFF_P_``  ``scan_out[2]``                                +35.5       126         0           -8         cells
=============================================  =============================================  ==========  ==========  ==========  =========  ========

func SS hold
^^^^^^^^^^^^

=================  =============================================  ==========  ==========  ==========  =========  ========
Start              End                                            Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
=================  =============================================  ==========  ==========  ==========  =========  ========
``ret_data[90]``   ``u_read_reorder.returned_data[90]$_DFF_P_``   +20.1       52          21          +43        cells
``ret_data[247]``  ``u_read_reorder.returned_data[247]$_DFF_P_``  +20.3       64          8           +43        cells
``ret_data[196]``  ``u_read_reorder.returned_data[196]$_DFF_P_``  +22.5       66          7           +42        cells
``ret_data[52]``   ``u_read_reorder.returned_data[52]$_DFF_P_``   +22.5       65          16          +45        cells
``ret_data[138]``  ``u_read_reorder.returned_data[138]$_DFF_P_``  +23.3       53          24          +44        cells
=================  =============================================  ==========  ==========  ==========  =========  ========

func TT setup
^^^^^^^^^^^^^

===============================================  =======================================  ==========  ==========  ==========  =========  ========
Start                                            End                                      Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
===============================================  =======================================  ==========  ==========  ==========  =========  ========
``u_read_reorder.returned_data[407]$_DFF_P_``    ``scan_out[3]``                          +79.6       84          0           -6         cells
``u_read_reorder.returned_data[62]$_DFF_P_``     ``scan_out[1]``                          +79.8       84          1           -6         cells
``u_read_reorder.returned_data[199]$_DFF_P_``    ``scan_out[2]``                          +79.9       84          0           -6         cells
``scan_in[1]``                                   ``u_burst_queue.bst_data[200]$_DFF_P_``  +90.6       85          2           -33        cells
``u_burst_queue.entries[3].entry[150]$_DFF_P_``  ``scan_out[0]``                          +90.7       84          0           +5         cells
===============================================  =======================================  ==========  ==========  ==========  =========  ========

func TT hold
^^^^^^^^^^^^

=========================================  ===============================================  ==========  ==========  ==========  =========  ========
Start                                      End                                              Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
=========================================  ===============================================  ==========  ==========  ==========  =========  ========
``ret_data[90]``                           ``u_read_reorder.returned_data[90]$_DFF_P_``     +14.4       31          20          +30        cells
``u_coalescer.u_sort.stage2[98]$_DFF_P_``  ``u_coalescer.u_sort.stage2[154]$_DFF_P_``       +15.6       33          0           +27        cells
``ret_data[52]``                           ``u_read_reorder.returned_data[52]$_DFF_P_``     +15.7       42          15          +33        cells
``ret_data[247]``                          ``u_read_reorder.returned_data[247]$_DFF_P_``    +16.6       46          8           +30        cells
``req_addr[24]``                           ``u_coalescer.u_ingress.held_addr[22]$_DFF_P_``  +17.0       66          1           +35        cells
=========================================  ===============================================  ==========  ==========  ==========  =========  ========

shift FF setup
^^^^^^^^^^^^^^

===============================================  ======================================  ==========  ==========  ==========  =========  ========
Start                                            End                                     Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
===============================================  ======================================  ==========  ==========  ==========  =========  ========
``u_read_reorder.returned_data[407]$_DFF_P_``    ``scan_out[3]``                         +5604.4     60          0           -5         cells
``u_read_reorder.returned_data[62]$_DFF_P_``     ``scan_out[1]``                         +5604.5     60          1           -5         cells
``u_read_reorder.returned_data[199]$_DFF_P_``    ``scan_out[2]``                         +5604.6     60          0           -5         cells
``u_burst_queue.entries[3].entry[150]$_DFF_P_``  ``scan_out[0]``                         +5612.7     60          0           +3         cells
``rsp_ready``                                    ``u_return_fifo.rsp_valid$_SDFF_PP0_``  +5618.2     122         3           -18        cells
===============================================  ======================================  ==========  ==========  ==========  =========  ========

shift FF hold
^^^^^^^^^^^^^

======================================================  ======================================================  ==========  ==========  ==========  =========  ========
Start                                                   End                                                     Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
======================================================  ======================================================  ==========  ==========  ==========  =========  ========
``req_addr[24]``                                        ``u_coalescer.u_ingress.held_addr[22]$_DFF_P_``         +7.7        47          1           +26        cells
``ret_data[231]``                                       ``u_read_reorder.returned_data[231]$_DFF_P_``           +8.6        38          4           +24        cells
``req_addr[17]``                                        ``u_coalescer.u_ingress.held_addr[15]$_DFF_P_``         +8.7        47          1           +25        cells
``u_coalescer.u_reorder.g_slice[0].data[197]$_DFF_P_``  ``u_coalescer.u_reorder.g_slice[1].data[143]$_DFF_P_``  +9.0        39          0           +18        cells
``u_coalescer.u_reorder.g_slice[0].data[202]$_DFF_P_``  ``u_coalescer.u_reorder.g_slice[1].data[24]$_DFF_P_``   +9.2        39          0           +18        cells
======================================================  ======================================================  ==========  ==========  ==========  =========  ========

shift SS setup
^^^^^^^^^^^^^^

=================  ================================================  ==========  ==========  ==========  =========  ==========
Start              End                                               Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
=================  ================================================  ==========  ==========  ==========  =========  ==========
``req_wdata[40]``  ``u_coalescer.u_ingress.held_wdata[40]$_DFF_P_``  +5493.3     217         2           -26        cells
``rsp_ready``      ``u_return_fifo.entries[6].u_gate.u_icg``         +5494.8     63          8           -141       clock skew
``rsp_ready``      ``u_return_fifo.entries[1].u_gate.u_icg``         +5495.0     63          7           -142       clock skew
``rsp_ready``      ``u_return_fifo.entries[3].u_gate.u_icg``         +5495.4     63          7           -142       clock skew
``rsp_ready``      ``u_return_fifo.entries[2].u_gate.u_icg``         +5495.7     62          7           -142       clock skew
=================  ================================================  ==========  ==========  ==========  =========  ==========

shift SS hold
^^^^^^^^^^^^^

=================  =============================================  ==========  ==========  ==========  =========  ========
Start              End                                            Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
=================  =============================================  ==========  ==========  ==========  =========  ========
``ret_data[90]``   ``u_read_reorder.returned_data[90]$_DFF_P_``   +20.1       52          21          +43        cells
``ret_data[247]``  ``u_read_reorder.returned_data[247]$_DFF_P_``  +20.3       64          8           +43        cells
``ret_data[196]``  ``u_read_reorder.returned_data[196]$_DFF_P_``  +22.5       66          7           +42        cells
``ret_data[52]``   ``u_read_reorder.returned_data[52]$_DFF_P_``   +22.5       65          16          +45        cells
``ret_data[138]``  ``u_read_reorder.returned_data[138]$_DFF_P_``  +23.3       53          24          +44        cells
=================  =============================================  ==========  ==========  ==========  =========  ========

shift TT setup
^^^^^^^^^^^^^^

=============  =========================================  ==========  ==========  ==========  =========  ==========
Start          End                                        Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
=============  =========================================  ==========  ==========  ==========  =========  ==========
``rsp_ready``  ``u_return_fifo.entries[6].u_gate.u_icg``  +5576.8     47          6           -101       clock skew
``rsp_ready``  ``u_return_fifo.rsp_valid$_SDFF_PP0_``     +5576.9     152         3           -26        cells
``rsp_ready``  ``u_return_fifo.entries[1].u_gate.u_icg``  +5577.2     47          6           -101       clock skew
``rsp_ready``  ``u_return_fifo.entries[5].u_gate.u_icg``  +5577.4     46          6           -101       clock skew
``rsp_ready``  ``u_return_fifo.entries[3].u_gate.u_icg``  +5577.5     47          6           -101       clock skew
=============  =========================================  ==========  ==========  ==========  =========  ==========

shift TT hold
^^^^^^^^^^^^^

=========================================  ===============================================  ==========  ==========  ==========  =========  ========
Start                                      End                                              Slack (ps)  Cells (ps)  Wires (ps)  Skew (ps)  Dominant
=========================================  ===============================================  ==========  ==========  ==========  =========  ========
``ret_data[90]``                           ``u_read_reorder.returned_data[90]$_DFF_P_``     +14.4       31          20          +30        cells
``u_coalescer.u_sort.stage2[98]$_DFF_P_``  ``u_coalescer.u_sort.stage2[154]$_DFF_P_``       +15.6       33          0           +27        cells
``ret_data[52]``                           ``u_read_reorder.returned_data[52]$_DFF_P_``     +15.7       42          15          +33        cells
``ret_data[247]``                          ``u_read_reorder.returned_data[247]$_DFF_P_``    +16.6       46          8           +30        cells
``req_addr[24]``                           ``u_coalescer.u_ingress.held_addr[22]$_DFF_P_``  +17.0       66          1           +35        cells
=========================================  ===============================================  ==========  ==========  ==========  =========  ========

