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
                     (worst figure of each group), ``.pins.csv`` (every pin and edge) and ``result.log``
``handoff-timing``   ``timing/flat_paths_MODE_CORNER.rpt``: the worst paths of each group in a summary
                     table, then their full path reports; ``result.log``
===================  ===================================================================================

Both targets run their four sessions at most two at a time (``HANDOFF_JOBS``) under ``nice -n 15``. A session
stops with FAIL on a missing input, a timer error or a report line that it cannot parse. Reports are written even
where figures fail, and the target then exits non-zero. Within ``make handoff`` their ``-reports`` forms run
instead, which fail only on a session without its result or a table that cannot be read, so that the manifest
is written; the hand-off's last step then fails on any result that is not PASS.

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

The figures are from ``make handoff`` at commit 655c82a, in a clean clone, on the outputs of ``make signoff`` run 3
(the signed-off layouts of commit 2868cba, ``runs/make_signoff_run3.rst``). The hand-off's ``budgets/budgets.rpt``
holds one table for each copy and mode; the table below gives, for each group in ``func``, the worst of the four
copies (ps). "SS delay" is the delay that the context gives at SS, set against the ``func`` budget; "FF delay" is
the least delay that the context gives at FF, which is the hold margin, since every minimum budget is 0.

=================  ===  ======  ========  ========  ========  ========  ========
Group              Dir  Budget  SS delay  Setup     FF delay  Slack SS  Slack FF
                                          margin
=================  ===  ======  ========  ========  ========  ========  ========
request            in   650     767.5     -117.5    +29.1     +6.3      +44.4
request ready      out  650     684.0     -34.0     +21.7     +95.9     +69.0
return             out  650     697.1     -47.1     +18.4     +139.4    +31.7
return ready       in   650     684.8     -34.8     +53.8     +19.2     +78.5
arbiter request    out  350     581.1     -231.1    +117.8    +261.4    +132.2
grant              in   350     506.3     -156.3    +73.0     +246.2    +123.3
burst              out  200     673.9     -473.9    -25.7     +136.6    +9.1
return bus         in   300     680.2     -380.2    +36.8     +137.6    +71.8
return credit      out  350     589.0     -239.0    +106.6    +227.0    +133.1
events             out  350     427.6     -77.6     +31.9     +254.0    +73.5
reset              in   250     619.9     -369.9    +146.1    +208.1    +175.5
scan in            in   750     788.8     -38.8     +39.6     +4.4      +69.0
scan out           out  800     725.9     +74.1     +32.7     +86.4     +53.5
=================  ===  ======  ========  ========  ========  ========  ========

Every group of every copy has positive flat slack at both corners, in both modes, so the one slice abstract closes
in all four contexts. The budgets do not hold: only the scan outputs keep their setup budget in every copy, and at
FF the burst outputs of ``u_slice1`` and ``u_slice2`` must hold 25.7 and 5.8 ps longer than their budget of 0
allows (``u_slice0`` and ``u_slice3`` keep +15.8 and +24.0 ps). Every session ended with FAIL on these margins (for
example ``FAIL func SS u_slice0 budgets: worst margin -473.86 ps at bst_addr,bst_data,bst_mask,bst_valid,bst_write
(bst_valid)``), so ``make handoff`` writes every file and then fails on the budgets' result. The ``shift`` budgets,
which report the scan ports only, give the same figures for them. The copies' mean clock arrival was 422.6, 412.1,
416.0 and 396.3 ps at SS and 246.2, 244.4, 252.9 and 240.8 ps at FF (``u_slice0`` to ``u_slice3``).

Two kinds of overrun stand behind these figures:

- The spine groups (burst, arbiter request, grant, return bus, return credit, events, reset) take two to three
  times their budget, and keep 137 to 261 ps of flat slack at SS, because every spine pin is registered at the pin
  inside the slice: the slice uses little of the cycle that its budget reserved for it, and the top's wires to the
  pair stages and the hub use the rest. These budgets were set before the top was laid out and were never brought
  to the context.
- The link inputs (request, return ready) and the scan inputs are thin as a whole: 4.4 to 19.2 ps of flat slack.
  The worst request path (``req1_wdata[53]`` into ``u_slice1``, +6.29 ps) spends 206 ps in the top after the port's
  500 ps budget (four buffers and the M7 link over ``u_slice0`` from the north edge) and 157 ps inside the slice in
  two delay cells (the port buffer, an ``HB1xp67`` of 95 ps, and a hold buffer of 62 ps). The slice's hold repair
  put them there because its minimum input budget is 0 from the mean arrival, while the context gives these pins
  at least 29 ps at FF.

One attempt at a new split was made on a trial build (not committed, not taken): every group's maximum budget set
to the context's worst plus 12 to 50 ps (request 780, request ready 710, return 720, return ready 700, arbiter
request 630, grant 560, burst 720, return bus 730, return credit 640, events 480, reset 670, scan in 800) and the
minimum budgets of the link and scan inputs raised to 20 ps (30 ps for return ready in ``func``), with the burst
outputs' minimum budget at -40 ps. The slice's flow then ended its route stage at -67.4 ps of setup (TNS -883.8
ps, hold +8.0 ps), against +11.7 ps with the committed budgets. The misses are the clock-gate enables:
``req_valid`` into the request gate (-67.4 ps) and ``rsp_ready`` into the return FIFO's gates (-25.8 to -33.4 ps).
A gate's clock pin sits at the root of its branch, 140 ps ahead of the registers' mean arrival that the budgets
count from, and the gate wants 67 ps of setup, so these pins cannot take their group's budget: at 780 ps the
request gate's enable has 51 ps of logic and still misses. The context gives ``req_valid`` 643 to 691 ps and
``rsp_ready`` 615 to 685 ps, with at least 23.6 and 19.2 ps of flat slack. A split that holds needs budgets of their own for
these two pins, below their groups', and a faster top path for them and for the request data (the M7 links over
the neighbouring slice), or the enables' paths shortened inside the slice. Both change the layout of each level
and need a whole run.

A second trial followed that split, on the same trial build: ``req_valid`` at 700 ps and ``rsp_ready`` at 660 ps,
every other budget as in the first trial. The slice's flow ended its route stage at -1.8 ps (TNS -2.6 ps, hold +8.1
ps, 6,284 um2 of cells), and ``signoff run signoff/amc_slice.toml --only parasitics,slack,corners`` on it gave setup
-4.5 ps at SS (three endpoints: ``ret_data[217]``, ``ret_data[220]`` and ``ret_valid`` into the returned-data gate,
at the return bus's 730 ps) and hold +7.2 ps at FF. The top built on that slice (flow to its ECO stage, overflow 19
at the start of detailed routing against 24) gave +13.6 ps of setup at SS and +19.6 ps of hold at FF in
``signoff run signoff/emory_amc.toml --only parasitics,slack``, timed by the trial slice's views. The budgets in the
new context were not measured. On run 3's context a return-bus budget of 710 ps would still leave 30 ps, but
``rsp_ready`` at 660 ps is 25 ps short of the 685 ps that ``u_slice0``'s copy is given, so the top's return-ready
wiring must gain that too. Neither trial is committed; the next attempt starts from the second, in a whole run.

A third trial, on a clone of commit 1ea3386 rebuilt on a replaced machine, is kept as ``runs/budget_trial3.patch``
(``git apply runs/budget_trial3.patch``, then ``make final-slice final-top``); it is not the committed flow. It
takes the second trial's split with the return bus and the burst outputs at 700 ps, and the slice's setup margin at
8 ps in place of 0, since sign-off's extraction read the second trial 2.7 ps below the flow's. The slice's flow
then ended its route stage at +2.6 ps of setup (hold +8.1 ps, 34,958 cells, 6,318 um2): the repair reached the
8 ps margin everywhere but the enables of the return FIFO's gates behind ``rsp_ready`` at 660 ps (+2.6 to +4.7 ps)
and one burst output (+2.6 ps). The top built on it ended its ECO stage at +12.6 ps of setup and +7.7 ps of hold
on its routed wires, with 29 tracks of overflow at the start of detailed routing (24 on run 3's layout) and 21
limit violations after the ECO round (57 on run 3's). No sign-off timing, hand-off budgets or whole run was made
on this trial.

The cause of ``rsp_ready``'s late arrival in the context was read on the routed top of run 3's layout (rebuilt on
the replaced machine, the same GDS byte for byte) with the flow's extraction at SS: from ``rsp0_ready`` the path
runs through the port buffer (49 ps) and then two delay cells that the top's hold repair put there, an
``HB4xp67`` of 107 ps and an ``HB1xp67`` of 48 ps, before the pin of ``u_slice0``. They answer the hold time that
the slice's fast view gives ``rsp_ready`` (about 70 ps against its clock pin, from the return FIFO's gate enables,
whose gates are clocked at the root of their branch), so the 25 ps that the split lacks lie in the top's hold
padding, not in its wires. A split that holds therefore needs the hold requirement at ``rsp_ready`` met inside the
slice (a minimum budget that lets the slice's own repair pad the pin, so that its view asks less of the top), or
finer delay cells in the top's hold repair at that pin; neither has been tried.

The trial run of ``make handoff`` at commit b3f4d8e, on the top of sign-off run 4 (flow 5aa0433) and the slice
of flow 62c5e03, gave the same picture (burst -467.6 ps at SS, ``u_slice1`` burst hold -28.7 ps at FF).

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

The figures are from ``make handoff`` at commit 655c82a on the outputs of ``make signoff`` run 3, the same run as
the budgets. The worst path of each group, with its cell, wire and clock skew sums (ps):

=====  ======  ===============  =========  =====  =======  ======  =======  ==========================================================================
Mode   Corner  Group            Slack      Note   Cell     Wire    Skew     Start and end
=====  ======  ===============  =========  =====  =======  ======  =======  ==========================================================================
func   SS      inside a slice   +81.99     cell   818.24   6.14    -30.30   ``u_slice0/u_coalescer.u_ingress.held_addr[155]$_DFF_P_/QN``
                                                                            ``u_slice0/u_coalescer.u_sort.stage1[128]$_DFF_P_/D``
func   SS      slice to top     +86.43     cell   332.21   51.85   0.50     ``u_slice2/u_read_reorder.returned_data[62]$_DFF_P_/QN``
                                                                            ``scan_out[9]``
func   SS      top to slice     +4.40      cell   344.89   22.64   -80.96   ``scan_in[15]``
                                                                            ``u_slice3/u_read_reorder.returned_data[190]$_DFF_P_/SI``
func   SS      top to macro     +133.50    cell   565.28   20.35   -70.87   ``u_hub.u_command_port.ready_sampled$_DFF_P_/QN``
                                                                            ``u_phy/cmd_valid``
func   SS      macro to top     +334.47    cell   449.01   27.56   -90.64   ``u_phy/rd_valid``
                                                                            ``u_hub.u_capture_gate.u_icg/ENA``
func   SS      ring             +538.20    cell   412.40   7.18    -        ``u_ring.u_link.config_index[1]$_DFFE_PP_/QN``
                                                                            ``u_ring.u_config.g_share[3].value[3]$_SDFFE_PP0P_/D``
func   FF      inside a slice   +9.06      cell   38.74    0.08    13.60    ``u_slice0/u_coalescer.u_reorder.g_slice[0].data[197]$_DFF_P_/QN``
                                                                            ``u_slice0/u_coalescer.u_reorder.g_slice[1].data[143]$_DFF_P_/SI``
func   FF      slice to top     +9.09      cell   73.13    2.50    54.11    ``u_slice1/u_burst_queue.bst_addr[21]$_DFF_P_/QN``
                                                                            ``u_pair_west.burst_addr[21]$_DFF_P_/D``
func   FF      top to slice     +44.39     cell   90.12    2.67    36.45    ``req2_addr[140]``
                                                                            ``u_slice2/u_coalescer.u_ingress.held_addr[130]$_DFF_P_/D``
func   FF      top to macro     +46.71     cell   54.25    0.81    -29.66   ``u_hub.u_command_port.wr_data[80]$_DFF_P_/QN``
                                                                            ``u_phy/wr_data[80]``
func   FF      macro to top     +164.65    cell   233.51   0.25    56.14    ``u_phy/rd_data[51]``
                                                                            ``u_hub.capture_data[51]$_DFF_P_/D``
func   FF      ring             +20.33     cell   36.32    0.12    3.17     ``u_ring.u_copy.g_count[1].copy[18]$_DFF_P_/QN``
                                                                            ``u_ring.u_copy.g_count[1].copy[19]$_DFF_P_/SI``
shift  SS      inside a slice   +9081.99   cell   818.24   6.14    -30.30   ``u_slice0/u_coalescer.u_ingress.held_addr[155]$_DFF_P_/QN``
                                                                            ``u_slice0/u_coalescer.u_sort.stage1[128]$_DFF_P_/D``
shift  SS      slice to top     +5586.43   cell   332.21   51.85   0.50     ``u_slice2/u_read_reorder.returned_data[62]$_DFF_P_/QN``
                                                                            ``scan_out[9]``
shift  SS      top to slice     +5469.21   cell   258.68   9.87    -166.44  ``rsp0_ready``
                                                                            ``u_slice0/u_return_fifo.entries[6].u_gate.u_icg/ENA``
shift  SS      top to macro     +9139.24   cell   536.13   23.46   -91.19   ``u_hub.u_command_port.wr_data[107]$_DFF_P_/QN``
                                                                            ``u_phy/wr_data[107]``
shift  SS      macro to top     +9334.47   cell   449.01   27.56   -90.64   ``u_phy/rd_valid``
                                                                            ``u_hub.u_capture_gate.u_icg/ENA``
shift  SS      ring             +4614.76   cell   1236.72  40.56   -37.67   ``ring_in_data[32]``
                                                                            ``u_ring.u_access.ring_out_data[28]$_SDFF_PP0_/D``
shift  FF      inside a slice   +9.06      cell   38.74    0.08    13.60    ``u_slice0/u_coalescer.u_reorder.g_slice[0].data[197]$_DFF_P_/QN``
                                                                            ``u_slice0/u_coalescer.u_reorder.g_slice[1].data[143]$_DFF_P_/SI``
shift  FF      slice to top     +9.09      cell   73.13    2.50    54.11    ``u_slice1/u_burst_queue.bst_addr[21]$_DFF_P_/QN``
                                                                            ``u_pair_west.burst_addr[21]$_DFF_P_/D``
shift  FF      top to slice     +44.39     cell   90.12    2.67    36.45    ``req2_addr[140]``
                                                                            ``u_slice2/u_coalescer.u_ingress.held_addr[130]$_DFF_P_/D``
shift  FF      top to macro     +46.71     cell   54.25    0.81    -29.66   ``u_hub.u_command_port.wr_data[80]$_DFF_P_/QN``
                                                                            ``u_phy/wr_data[80]``
shift  FF      macro to top     +164.65    cell   233.51   0.25    56.14    ``u_phy/rd_data[51]``
                                                                            ``u_hub.capture_data[51]$_DFF_P_/D``
shift  FF      ring             +20.33     cell   36.32    0.12    3.17     ``u_ring.u_copy.g_count[1].copy[18]$_DFF_P_/QN``
                                                                            ``u_ring.u_copy.g_count[1].copy[19]$_DFF_P_/SI``
=====  ======  ===============  =========  =====  =======  ======  =======  ==========================================================================

By the note's rule every reported path is dominated by its cell delays. On the hold paths across the boundary the
clock skew comes close: the worst slice-to-top hold path (``u_slice1`` burst address into ``u_pair_west``, +9.09 ps)
has 73.1 ps of cells against 54.1 ps of skew, and the worst top-to-slice hold path (+44.39 ps) 90.1 ps against
36.5 ps. The thinnest setup paths are the top's input ports into the slices' first registers (``scan_in[15]`` into
``u_slice3``, +4.40 ps, then ``req1_wdata[53]`` into ``u_slice1``, +6.29 ps), whose capture clock arrives 58 to 95 ps
before the launch reference; the second is taken apart under "Budget results" above. They are the worst flat setup
paths of the design, as the own flat timing check of run 3 also found. The inside-slice paths have the same slack
in all four copies to within 0.01 ps, since their clocks share the top's part of the tree and its pessimism is
removed. The ``shift`` hold figures at FF equal those of ``func``.

Failing inputs and what was not run
-----------------------------------

Both sessions were run once with ``FLAT_TOP`` naming a folder without outputs, and each stopped with ``FAIL func
SS inputs: could not run: missing input .../layout/final.v``. ``budgets_table.tcl`` was run once on a copy of the
group files with one budget field replaced by ``garbled`` and failed with ``FAIL budgets: unparsed line in
.../budgets_func_FF.groups``; on a budgets folder without the ``func`` SS session's log it fails with ``FAIL
budgets: func_SS has no log or group file`` and exit 2 (could not read), and ``handoff-results`` fails on a
flat-path result line that says FAIL; both are hand-off faults of ``make handoff-faults`` (``doc/handoff.rst``).
The figures above are from the outputs of ``make signoff`` run 3; the trial at b3f4d8e read those of the top's
sign-off run 4. The typical corner and the ``shift`` budgets of the link and spine ports were not reported. The
budget figures leave out the slice's driving cell and output load models, as stated above.
