Top sign-off run 1
==================

The first whole sign-off run of ``emory_amc`` ran on the routed and repaired top of the frozen RTL (commit 50fd5dd,
flow 9e32adb, ECO stage d08ed23) with the slice's views and GDS of slice run 7, as
``signoff run signoff/emory_amc.toml -j 14 --out build/signoff/emory_amc`` at commit c5a880c of the
configuration. The GDS that it read was streamed before commit 303463a, so the slices in it were drawn with the
top's copy of one via cell. Lines of its log, with the notes left out::

    PASS  size         2 of 2 items passed, 100 s
    PASS  structure    6 of 6 items passed, 104 s
    PASS  design       14 of 14 items passed, 119 s
    PASS  bench        15 of 15 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 168 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  gatesim      22 of 22 items passed, 460 s
    PASS  crossings    8 of 8 items passed, 483 s
    PASS  rtl          6 of 6 items passed, 541 s
    PASS  mutants      2 of 2 items passed, 562 s
    FAIL  lvs          1 of 3 items passed, 1031 s
            fail gds/cells: 1 cells differ between the GDS and the database: amc_slice is not drawn as in its library
    PASS  grid         7 of 7 items passed, 1110 s
    OPEN  drc          2 of 15 items passed, 3249 s
            fail rule/M4.W.3: 7742 of 'M4 vertical width may not be an even integer multiple of its minimum width'
            fail rule/M5.S.2: 36, rule/M6.S.2: 10, rule/M7.AUX.3: 16, rule/M7.S.2: 2, rule/V4.S.1-2-3: 2,
                 rule/V5.S.1-2-3: 11 (and the items named in the run's report)
    FAIL  parasitics   0 of 3 items passed, 4006 s
            fail SS: 1 of 83375 loaded nets have no or partial parasitics (unrouted or open?): clknet_leaf_8__15891_
    OPEN  electrical   6 of 13 items passed, 4006 s
            fail slew/func/SS: 184 pins over; worst u_return_west.ret_data[342]$_DFF_P_/D 0.7318 ns (at most 0.32)
            fail port_buffers: 32 ports meet logic with no buffer or pad between: req0_addr[0] and 31 more
    OPEN  slack        37 of 42 items passed, 4010 s
            fail output_setup/func/SS: -0.014935 ns, u_slice1/req_ready to req1_ready; 6 of 1177 endpoints miss
            fail hold/func/FF: -0.019052 ns, req3_wdata[55] to u_slice3/req_wdata[55]; 562 of 29798 endpoints miss
    PASS  corners      11 of 11 items passed, 4010 s

The run's routing check works through the die in strips with the router's own rule check, and had not reached the
end of the congested strip under the east column when this record was written, 90 minutes into the run, so
routing, power, ir, clocks, sdc, constrained, exceptions, macros, placement, levels, goals, faults and record had
not reported.Power passed later (``PASS  power 4 of 4 items passed, 6748 s``,
with each slice at the 49.86 mW of its own run). The ``VDD`` solve of the IR check had written its results
(``Worstcase IR drop: 2.38e-01 V``, ``Percentage drop: 33.96 %``, average 2.49 mV, 0.348 W) and ``VSS`` had not
started. A run of ``--only placement,macros,power,ir,clocks,sdc,constrained,exceptions,levels,goals,faults``
with its own output folder, started alongside, had reported ``PASS placement 4 of 4 items passed``.

Findings
--------

LVS stopped before tracing because the slices in the GDS were not drawn as their own GDS. Both the top's DEF and
the slice's DEF generate a via cell named ``VIA_VIA45_1_2_58_58`` with other shapes, and the merge kept the first
one read, the top's. The stream now renames the top's via cells ahead of the merge (commit 303463a). On that GDS a
run of ``--only lvs`` with a scratch copy of the configuration pointed at it held the slices to their library and
traced the top: ``gds/wires``, ``gds/cells``, ``wells``, ``devices`` and ``ports`` passed, and it found 177 shorts
(``VSS to _13597_ to _13599_ to _13601_``, ``_09724_ to net14985`` and others) and 1 open
(``clknet_leaf_8__15891_`` at 267.948, 65.660 um). These are the faults that the router left, 1,475 markers after
the ECO round, in the strip under the east column between 240 and 330 um. The 7,742 M4.W.3 markers lie inside
slice 2 about 1 um from its south edge, where the wrong via cell stood, and are expected to go with it; the other
rule markers lie in the same part of the strip as the router's.

Setup holds at the slow corner inside the design; only slice 1's ``req_ready`` output misses its budget, by 14.9 ps
on 6 ends. Hold misses at the fast corner from the request ports of slice 3 to its pins, by up to 19.1 ps on 562
ends: the flow's hold repair read +12.0 ps on its own extraction. The slew misses are on the west return register's
inputs from the hub and on the scan enable tree's second level. The open clock net leaves one net without
parasitics.

The worst ``VDD`` node is the macro's supply pin (0.462 V), and the eight memories sit 45 to 55 mV low. The macro
draws its 90 mA through its M8 pins from the M9 straps, which stay off the 10 um strip along its south edge, and
the nearest bump sites lie beyond the memories; both are a fault of the top's grid and bump plan.

Own checks on the run's outputs
-------------------------------

============================  ==========================================================  ================
Check                         Result                                                      Verdict
============================  ==========================================================  ================
SLVT share                    slice 1.4% of 34,327 cells, top 8.5% of 76,458 (at most     pass
                              35%)
clock window, SS              macro clock 344.1 ps, facing registers 404.1 to 449.9 ps:   fail
                              lead 79.9 ps (30 to 60), 105.8 ps apart at most (80)
clock window, FF              lead 42.5 ps, 69.9 ps apart at most                         pass
insertion delay               587.9 ps at SS and 380.6 ps at FF to the latest register,   pass
                              a slice's (600)
flat timing, ``func``, SS     setup WNS -14.01 ps (TNS -35.70 ps) at the top's ports;     fail
                              hold +13.37 ps
flat timing, ``func``, FF     setup +217.09 ps, hold +2.16 ps                             pass
macro interface, SS and FF    inputs: setup +161.18 / +469.96 ps, hold +153.16 /          pass
                              +52.32 ps; outputs: setup +404.44 / +553.84 ps, hold
                              +81.54 / +144.24 ps
flat timing, ``shift``        setup +4,557.60 ps at SS, hold +2.16 ps at FF               pass
============================  ==========================================================  ================

The macro's lead came out 79.9 ps at the slow corner, where the tree step aimed at 55 to 60 ps on estimated wires
corrected by the global routes' shift; the routed wires moved the macro's branch less than that shift foretold.
