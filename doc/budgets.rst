Partition budgets and flat timing
=================================

The slice ``amc_slice`` is hardened once and placed four times around the notch. Its copies differ in orientation,
in their neighbours and in the top's wires that run over them and to their pins, so each copy sees its own arrival
and required times at the same pins. The top's layout places them as follows.

==========  ===========  ===================  =================================================
Instance    Orientation  Origin (um)          Context
==========  ===========  ===================  =================================================
u_slice0    FN (MY)      (1.188, 185.490)     north-west, links straight up to the north edge
u_slice1    N (R0)       (1.296, 79.650)      south-west, links on M7 over ``u_slice0``
u_slice2    FN (MY)      (173.124, 79.650)    south-east, links on M7 over ``u_slice3``
u_slice3    N (R0)       (173.232, 185.490)   north-east, links from the notch's west edge
==========  ===========  ===================  =================================================

Two hand-off reports come from the sign-off outputs of both levels (``FLAT_TOP`` and ``FLAT_SLICE``, by default
``build/signoff/emory_amc`` and ``build/signoff/amc_slice``): the budget of every slice port group in each
context, and the worst flat paths of each mode and corner by group. Both time the flat design as the own flat
timing check loads it (the top's and the slice's final netlists, the top's SPEF and the slice's SPEF read once
under each ``u_sliceN``, the mode's SDC with propagated clocks). Each session times one mode at one corner on one
thread. Setup is read at SS and hold at FF.

===================  ===================================================================================
Target               Output in ``$(HANDOFF_OUT)`` (``build/handoff`` by default)
===================  ===================================================================================
``handoff-budgets``  ``budgets/budgets.rpt`` (one table a slice and mode), ``budgets_MODE_CORNER.groups``
                     (worst figure of each group) and ``.pins.csv`` (every pin and edge)
``handoff-timing``   ``timing/flat_paths_MODE_CORNER.rpt``: the worst paths of each group in a summary
                     table, then their full path reports
===================  ===================================================================================

Both targets run their four sessions at most two at a time (``HANDOFF_JOBS``) under ``nice -n 15``. A session
stops with FAIL on a missing input, a timer error or a report line that it cannot parse. Reports are written even
where figures fail, and the target then exits non-zero.

Port groups and budgets
-----------------------

The slice's ports are read from its netlist and grouped by name prefix, direction and the delays that the slice's
own constraints give them. The budgets below are the input and output delays of those constraints, counted from
the mean clock arrival of the slice's registers. Every minimum delay is 0.

=================  ====================================================  ===  ==========  ==========
Group              Ports                                                 Dir  ``func``    ``shift``
                                                                              max (ps)    max (ps)
=================  ====================================================  ===  ==========  ==========
request            ``req_valid``, ``req_write``, ``req_mask``,           in   650         4200
                   ``req_tag``, ``req_addr``, ``req_wdata``, ``req_be``
request ready      ``req_ready``                                         out  650         4200
return             ``rsp_valid``, ``rsp_tag``, ``rsp_mask``,             out  650         4200
                   ``rsp_last``, ``rsp_data``
return ready       ``rsp_ready``                                         in   650         4200
arbiter request    ``bst_want``, ``bst_want_write``                      out  350         350
grant              ``bst_grant``                                         in   350         350
burst              ``bst_valid``, ``bst_write``, ``bst_addr``,           out  200         200
                   ``bst_data``, ``bst_mask``
return bus         ``ret_valid``, ``ret_data``                           in   300         300
return credit      ``ret_credit``                                        out  350         350
events             ``evt_request``, ``evt_beat``                         out  350         350
reset              ``rst_n``                                             in   250         250
scan enable        ``scan_en``                                           in   held at 0   held at 1
scan in            ``scan_in``                                           in   750         4250
scan out           ``scan_out``                                          out  800         4300
=================  ====================================================  ===  ==========  ==========

The slice has no ring port. ``scan_en`` is held by case analysis in both modes and is not timed. The 16 bits
``req_addr[1:0]`` of each lane are unread, so 1,958 of the 1,975 pins of each copy are timed.

Measurement
-----------

A hierarchical pin is no timing node, so each slice pin is measured on the leaf pins of its net:

- The arrival at a slice pin is the arrival (latest at SS, earliest at FF, worst of rise and fall) at the leaf
  output that drives its net. For an input this driver lies in the top, for an output inside the slice. This is
  the time that the timer prints for the hierarchical pin in a path report.
- The slack through a slice pin is the worst slack of its net's loads on the far side of the boundary (inside
  the slice for an input, in the top or at a top port for an output). Only paths through the pin reach those
  loads.
- The required time at a slice pin is its arrival plus that slack for setup, and less it for hold.

The reference is the mean clock arrival of the copy's standard-cell registers in this context (11,278 in each),
each taken midway between its early and late arrival. That is the point that the slice's constraints count
their port delays from. The figure that the context gives each pin, in the form of the slice's own delays, is:

=========  ======  =======================================================  ====================
Direction  Check   Delay given by the context                               Margin
=========  ======  =======================================================  ====================
input      setup   arrival - reference                                      budget - delay
input      hold    arrival - reference                                      delay - budget
output     setup   period + reference - 30 ps - required                    budget - delay
output     hold    reference + 8 ps - required                              delay - budget
=========  ======  =======================================================  ====================

A negative margin is a context that the slice was not signed off for. The slack columns are the flat slack
through the group, which is what decides whether the copy closes in that context. The whole wire of a boundary
net, top and slice parts, lies after the measuring point, so it falls on the slice's side for an input and on the
top's side for an output. The slice's own timing puts a BUFx2 driving cell after each input delay and 4 fF on
each output, and neither is part of these figures.

The mean clock arrival of the copies was 393.0, 410.0, 413.0 and 392.1 ps at SS and 228.9, 241.5, 248.5 and
236.4 ps at FF (``u_slice0`` to ``u_slice3``).

Budget results
--------------

The figures are from ``make handoff-budgets HANDOFF_OUT=build/handoff_trial`` on the outputs of the top's
sign-off run 4 (routed top of flow 5aa0433) and the slice's rebuilt outputs in ``build/signoff/amc_slice``
(routed netlist and parasitics of flow 62c5e03, slice run 8). Each table gives the worst pin of each group, in ps.
"SS delay" is the delay that the context gives at SS, to set against the ``func`` budget above, and the hold
margin at FF equals the delay that the context gives, since every minimum budget is 0.

``u_slice0`` (FN, north-west):

================  =========  =========  =========  =========  =========
Group             SS delay   Setup      Hold       Slack SS   Slack FF
                             margin     margin
================  =========  =========  =========  =========  =========
request           687.2      -37.2      -3.5       +101.5     +39.2
request ready     540.9      +109.1     +45.5      +242.7     +93.5
return            538.1      +111.9     +37.8      +293.5     +49.9
return ready      592.0      +58.0      +28.1      +112.5     +53.6
arbiter request   536.2      -186.2     +146.1     +305.3     +162.4
grant             503.2      -153.2     +211.8     +263.4     +260.4
burst             667.6      -467.6     +8.8       +144.5     +32.1
return bus        632.2      -332.2     +119.5     +171.8     +148.1
return credit     486.6      -136.6     +166.1     +328.5     +193.4
events            258.0      +92.0      +96.2      +415.4     +137.2
reset             614.0      -364.0     +297.6     +218.4     +320.0
scan in           669.0      +81.0      +26.2      +107.8     +62.5
scan out          548.3      +251.7     +52.8      +268.0     +77.4
================  =========  =========  =========  =========  =========

``u_slice1`` (N, south-west):

================  =========  =========  =========  =========  =========
Group             SS delay   Setup      Hold       Slack SS   Slack FF
                             margin     margin
================  =========  =========  =========  =========  =========
request           727.0      -77.0      -6.1       +35.4      +9.3
request ready     680.4      -30.4      +118.5     +99.9      +168.6
return            722.9      -72.9      +103.4     +117.4     +121.0
return ready      594.1      +55.9      +35.6      +113.6     +59.2
arbiter request   529.4      -179.4     +119.7     +310.7     +134.3
grant             330.2      +19.8      +117.9     +430.5     +162.8
burst             466.2      -266.2     -28.7      +341.6     +1.7
return bus        549.1      -249.1     +53.1      +233.6     +84.3
return credit     522.9      -172.9     +174.2     +292.8     +200.3
events            240.7      +109.3     +7.9       +538.0     +91.1
reset             422.0      -172.0     +197.8     +408.5     +220.4
scan in           663.8      +86.2      +18.9      +132.9     +39.3
scan out          597.8      +202.2     +77.1      +220.5     +97.5
================  =========  =========  =========  =========  =========

``u_slice2`` (FN, south-east):

================  =========  =========  =========  =========  =========
Group             SS delay   Setup      Hold       Slack SS   Slack FF
                             margin     margin
================  =========  =========  =========  =========  =========
request           720.1      -70.1      -4.2       +56.0      +13.9
request ready     714.1      -64.1      +137.0     +66.1      +186.8
return            691.2      -41.2      +113.7     +135.1     +126.3
return ready      595.3      +54.7      +31.8      +112.3     +55.0
arbiter request   548.2      -198.2     +122.6     +290.7     +137.4
grant             265.2      +84.8      +86.2      +490.7     +136.4
burst             617.7      -417.7     -2.6       +185.9     +18.0
return bus        545.2      -245.2     +37.3      +232.3     +71.5
return credit     481.0      -131.0     +121.3     +332.2     +146.2
events            370.9      -20.9      +84.4      +309.2     +121.7
reset             310.8      -60.8      +123.3     +533.6     +152.1
scan in           718.4      +31.6      +57.9      +70.6      +80.1
scan out          769.2      +30.8      +173.6     +43.4      +201.1
================  =========  =========  =========  =========  =========

``u_slice3`` (N, north-east):

================  =========  =========  =========  =========  =========
Group             SS delay   Setup      Hold       Slack SS   Slack FF
                             margin     margin
================  =========  =========  =========  =========  =========
request           699.3      -49.3      -5.6       +93.4      +33.5
request ready     545.9      +104.1     +55.7      +238.9     +103.1
return            609.6      +40.4      +66.9      +213.0     +79.8
return ready      535.3      +114.7     +2.7       +172.3     +27.0
arbiter request   589.9      -239.9     +159.6     +248.6     +175.4
grant             419.9      -69.9      +153.8     +352.6     +199.9
burst             587.5      -387.6     +31.1      +228.7     +54.0
return bus        688.0      -388.0     +90.9      +123.4     +125.4
return credit     384.1      -34.1      +84.3      +431.0     +111.1
events            380.2      -30.2      +136.4     +287.8     +176.4
reset             438.6      -188.6     +179.6     +385.4     +202.2
scan in           731.9      +18.1      +47.7      +55.3      +71.5
scan out          737.2      +62.8      +156.1     +87.6      +184.5
================  =========  =========  =========  =========  =========

In ``shift`` only the scan ports are reported, against the ``shift`` budgets.

==========  ==========  =========  =========  =========  =========  =========
Slice       Group       SS delay   Setup      Hold       Slack SS   Slack FF
                                   margin     margin
==========  ==========  =========  =========  =========  =========  =========
u_slice0    scan in     4169.0     +81.0      +26.2      +5607.8    +62.5
u_slice0    scan out    4048.3     +251.7     +52.8      +5768.0    +77.4
u_slice1    scan in     4163.8     +86.2      +18.9      +5632.9    +39.3
u_slice1    scan out    4097.8     +202.2     +77.1      +5720.5    +97.5
u_slice2    scan in     4218.4     +31.6      +57.9      +5570.6    +80.1
u_slice2    scan out    4269.2     +30.8      +173.6     +5543.4    +201.1
u_slice3    scan in     4231.9     +18.1      +47.7      +5555.3    +71.5
u_slice3    scan out    4237.2     +62.8      +156.1     +5587.6    +184.5
==========  ==========  =========  =========  =========  =========  =========

Every group of every copy has positive flat slack at both corners, so the one slice abstract closes in all four
contexts. The budgets themselves do not hold. At SS the top uses far more than the slice's constraints leave it on
the spine: the burst outputs take 466 to 668 ps against 200 ps, the return bus 545 to 688 ps against 300 ps,
``rst_n`` 311 to 614 ps against 250 ps, and the request links overrun 650 ps by 37 to 77 ps. The copies still
close because every spine pin is registered at the pin inside the slice, so the slice uses little of the cycle
that its budget reserved for it. At FF the request inputs of every copy arrive 3.5 to 6.1 ps before the reference,
and the burst outputs of ``u_slice1`` and ``u_slice2`` must hold 28.7 and 2.6 ps longer than the budget allows.
The thinnest flat hold is +1.7 ps through the burst outputs of ``u_slice1``.

Each session ended with FAIL on these negative margins (for example ``FAIL func SS u_slice0 budgets: worst margin
-467.63 ps at bst_addr,bst_data,bst_mask,bst_valid,bst_write (bst_valid), FN at (1188, 185490)``), so
``make handoff-budgets`` exits non-zero until the slice's budgets or the top's wiring change. Neither was changed
here.

Flat paths by group
-------------------

The flat path report takes the worst paths of each group (five, one for each endpoint) through the whole design,
with each copy of the slice timed by its own netlist and parasitics. A path's group follows from where its start
and end lie and which clocks time it:

==================  ===========================================================================================
Group               Paths
==================  ===========================================================================================
inside a slice      start and end in the same ``u_sliceN``
slice to top        from a slice register through a slice output to a top register or port
top to slice        from a top register or port through a slice input to a slice register
top to macro        into the inputs of ``u_phy``
macro to top        from the outputs of ``u_phy``
ring                launched or captured by ``ring_clk``, the clock crossings included
==================  ===========================================================================================

Paths that start and end in the top outside the ring are not a group here. For each path the report gives the sum
of its cell delays (the start's own clock-to-output delay included, an input port's driving cell left out), the
sum of its wire delays, and the clock skew (capture latency plus the removed pessimism, less launch latency; none
for the crossings, which are bounded without clock latency). The note names the largest of the three.

Flat path results
-----------------

The figures are from ``make handoff-timing HANDOFF_OUT=build/handoff_trial`` on the same outputs as the budgets.
The worst path of each group:

=====  ======  ===============  =========  =====  ========================================================================
Mode   Corner  Group            Slack      Note   Start and end
=====  ======  ===============  =========  =====  ========================================================================
func   SS      inside a slice   +81.99     cell   ``u_slice0/u_coalescer.u_ingress.held_addr[155]$_DFF_P_/QN``
                                                  ``u_slice0/u_coalescer.u_sort.stage1[128]$_DFF_P_/D``
func   SS      slice to top     +43.39     cell   ``u_slice2/u_read_reorder.returned_data[199]$_DFF_P_/QN``
                                                  ``scan_out[10]``
func   SS      top to slice     +35.44     cell   ``req1_wdata[70]``
                                                  ``u_slice1/u_coalescer.u_ingress.held_wdata[70]$_DFF_P_/D``
func   SS      top to macro     +142.61    cell   ``u_hub.u_command_port.wr_data[479]$_DFF_P_/QN``
                                                  ``u_phy/wr_data[479]``
func   SS      macro to top     +202.88    cell   ``u_phy/rd_valid``
                                                  ``u_hub.u_capture_gate.u_icg/ENA``
func   SS      ring             +551.15    cell   ``u_ring.u_link.config_index[1]$_DFFE_PP_/QN``
                                                  ``u_ring.u_config.g_share[2].value[2]$_SDFFE_PP0P_/D``
func   FF      inside a slice   +9.06      cell   ``u_slice0/u_coalescer.u_reorder.g_slice[0].data[197]$_DFF_P_/QN``
                                                  ``u_slice0/u_coalescer.u_reorder.g_slice[1].data[143]$_DFF_P_/SI``
func   FF      slice to top     +1.72      cell   ``u_slice1/u_burst_queue.bst_addr[2]$_DFF_P_/QN``
                                                  ``u_pair_west.burst_addr[2]$_DFF_P_/D``
func   FF      top to slice     +9.32      cell   ``req1_addr[105]``
                                                  ``u_slice1/u_coalescer.u_ingress.held_addr[97]$_DFF_P_/D``
func   FF      top to macro     +51.21     cell   ``u_hub.u_command_port.wr_data[80]$_DFF_P_/QN``
                                                  ``u_phy/wr_data[80]``
func   FF      macro to top     +156.10    cell   ``u_phy/rd_data[91]``
                                                  ``u_hub.capture_data[91]$_DFF_P_/D``
func   FF      ring             +21.08     cell   ``u_ring.u_copy.g_count[16].copy[14]$_DFF_P_/QN``
                                                  ``u_ring.u_copy.g_count[16].copy[9]$_DFF_P_/SI``
shift  SS      inside a slice   +9081.99   cell   ``u_slice0/u_coalescer.u_ingress.held_addr[155]$_DFF_P_/QN``
                                                  ``u_slice0/u_coalescer.u_sort.stage1[128]$_DFF_P_/D``
shift  SS      slice to top     +5543.39   cell   ``u_slice2/u_read_reorder.returned_data[199]$_DFF_P_/QN``
                                                  ``scan_out[10]``
shift  SS      top to slice     +5535.44   cell   ``req1_wdata[70]``
                                                  ``u_slice1/u_coalescer.u_ingress.held_wdata[70]$_DFF_P_/D``
shift  SS      top to macro     +9142.61   cell   ``u_hub.u_command_port.wr_data[479]$_DFF_P_/QN``
                                                  ``u_phy/wr_data[479]``
shift  SS      macro to top     +9202.88   cell   ``u_phy/rd_valid``
                                                  ``u_hub.u_capture_gate.u_icg/ENA``
shift  SS      ring             +4671.09   cell   ``ring_in_data[33]``
                                                  ``u_ring.u_access.ring_out_data[31]$_SDFF_PP0_/D``
shift  FF      inside a slice   +9.06      cell   ``u_slice0/u_coalescer.u_reorder.g_slice[0].data[197]$_DFF_P_/QN``
                                                  ``u_slice0/u_coalescer.u_reorder.g_slice[1].data[143]$_DFF_P_/SI``
shift  FF      slice to top     +1.72      cell   ``u_slice1/u_burst_queue.bst_addr[2]$_DFF_P_/QN``
                                                  ``u_pair_west.burst_addr[2]$_DFF_P_/D``
shift  FF      top to slice     +9.32      cell   ``req1_addr[105]``
                                                  ``u_slice1/u_coalescer.u_ingress.held_addr[97]$_DFF_P_/D``
shift  FF      top to macro     +51.21     cell   ``u_hub.u_command_port.wr_data[80]$_DFF_P_/QN``
                                                  ``u_phy/wr_data[80]``
shift  FF      macro to top     +156.10    cell   ``u_phy/rd_data[91]``
                                                  ``u_hub.capture_data[91]$_DFF_P_/D``
shift  FF      ring             +21.08     cell   ``u_ring.u_copy.g_count[16].copy[14]$_DFF_P_/QN``
                                                  ``u_ring.u_copy.g_count[16].copy[9]$_DFF_P_/SI``
=====  ======  ===============  =========  =====  ========================================================================

By the note's rule every reported path is dominated by its cell delays. On the hold paths across the boundary the
clock skew comes close: the worst slice-to-top hold path (``u_slice1`` burst address into ``u_pair_west``, +1.72 ps)
has 70.8 ps of cells against 58.3 ps of skew, and the worst top-to-slice hold path has 79.5 ps against 57.9 ps.
The inside-slice paths have the same slack in all four copies to within 0.01 ps, since their clocks share the top's
part of the tree and its pessimism is removed. The worst flat setup path of the design, +28.74 ps inside the hub,
lies in the top and is reported by the own flat timing check.

Failing inputs and what was not run
-----------------------------------

Both sessions were run once with ``FLAT_TOP`` naming a folder without outputs, and each stopped with ``FAIL func
SS inputs: could not run: missing input .../layout/final.v``. ``budgets_table.tcl`` was run once on a copy of the
group files with one budget field replaced by ``garbled`` and failed with ``FAIL budgets: unparsed line in
.../budgets_func_FF.groups``. The sessions read the top's sign-off outputs of run 4 and the slice's rebuilt
outputs. They were not run on the outputs of a later whole sign-off run. The typical corner and the shift budgets
of the link and spine ports were not reported. The budget figures leave out the slice's driving cell and output
load models, as stated above.
