Four-state start-up and scan shift simulations
==============================================

Both checks run in the simulator from a start in which every register and memory bit is unknown. The RTL is that
of commit 5baa33a (``WORDS_PER_PASS`` 8) except where a row names another. The four-state run passed again on the
frozen RTL of commit 50fd5dd with the same lines.

Four-state start-up
-------------------

``make fourstate`` runs ``tests/fourstate/tb_fourstate.sv``, which holds ``rst_n`` low for 24 ``clk`` edges and
``ring_rst_n`` for 6 ``ring_clk`` edges from time zero, releases both as the interface specification states, and
then sends a write and a read of one burst three times on every port. From the fourth ``clk`` edge on (the third
``ring_clk`` edge for the ring) it checks at every falling edge that none of these is unknown: ``reqN_ready``,
``rspN_valid``, ``rspN_last``, ``ring_out_valid``, and the macro's ``rst_n`` and ``cmd_valid`` as the macro model
sees them. The run fails if no output was unknown before the reset acted, which would mean that it did not start
from X.

=====================================  ==============================  ===========================================
Run                                    Result                          Lines
=====================================  ==============================  ===========================================
RTL as committed                       pass, exit 0, about 0.4 s       12 unknown before the reset acted, 426
                                                                       checks after it, 0 unknown; 6 requests and
                                                                       3 beats on every port
copy of the RTL with ``rsp_valid``     fail, exit 2 from make          ``rsp0_valid is x at 4.0 ns, clk edge 4``
left out of the return FIFO's reset                                    and the same for every port, 120 unknown
(``FS_RTL_DIR=...``)
=====================================  ==============================  ===========================================

The passing run also shows that the outputs are known from the fourth edge, as the specification's reset timing
states.

Scan shift
----------

``make scan-slice`` takes the slice's latest netlist (the routed one when it is newer than the chain report,
else the placed one) and the chain lengths from ``reports/scan_chains.rpt``, and shifts with ``scan_en`` high at
100 MHz. Each chain gets its own 16-bit LFSR stream, and from the chain's length on its scan output must repeat
the stream for 600 bits. Every stage of an SDFH chain gives out QN, so an odd length returns the stream inverted.
The kit's behavioural models of the RVT cells serve for the LVT and SLVT cells too, renamed in a copy under the
build folder. ``make scan-top`` does the same for the top's 20 chains with both clocks toggling in phase, and
checks at every clock edge that the macro sees ``rst_n`` and ``cmd_valid`` low. Chains 0 to 15 take their lengths
from the slice's report where the top's report does not list them.

=====================================  ==============================  ===========================================
Run                                    Result                          Lines
=====================================  ==============================  ===========================================
slice, placed and routed netlists      pass, exit 0, about 4 s each    chains of 2820, 2820, 2820 and 2818 flops,
of one flow run                                                        none inverted; each output unknown for its
                                                                       length less one shift, then 600 of 600
                                                                       bits matched
slice, routed netlist with one SI      fail, exit 2 from make          chain 2 unknown for 2818 shifts, then 301
rewired past its stage                                                 of 600 bits matched; SCAN FAIL: 1 chains
(``SCAN_SLICE_NETLIST=...``)                                           wrong
top, placed netlist with the routed    pass, exit 0, about 9 s         chains 0 to 15 as in the slices; chains 16
slice (copies taken together, run                                      to 19 of 3740, 3740, 3739 and 679 flops,
with ``FLOW_OUT=...``)                                                 18 and 19 inverted; 600 of 600 bits on
                                                                       every chain; macro pins right in all 8,681
                                                                       checks
top, the same with one SI of chain     fail, exit 2 from make          chain 19 unknown for 677 shifts, then 317
19 rewired past its stage                                              of 600 bits matched
(``SCAN_TOP_NETLIST=...``)
top, routed and repaired netlist       pass, exit 0, about 7 s         chains 0 to 15 as in the slices; chains 16
(``final.v`` of flow 9e32adb, RTL                                      to 19 of 3912, 3912, 3911 and 679 flops,
50fd5dd) with the routed slice                                         18 and 19 inverted; 600 of 600 bits on
                                                                       every chain; macro pins right in all 9,025
                                                                       checks
slice, routed netlist of flow 62c5e03  pass, exit 0                    chains of 2820, 2820, 2820 and 2818 flops
top, routed and repaired netlist       pass, exit 0                    chains as in the row above; 600 of 600 bits
(``final.v`` of flow 51bf0c5) with                                     on every chain; macro pins right in all 9,025
the slice of flow 62c5e03                                              checks
top, routed and repaired netlist       pass, exit 0                    chains as in the row above; 600 of 600 bits
(``final.v`` of flow 5aa0433) with                                     on every chain; macro pins right in all 9,025
the slice of flow 62c5e03                                              checks
top, before its placement existed      fail, not run                   ``build/flow/emory_amc/4_place.v does not
                                                                       exist: the emory_amc flow has not reached
                                                                       placement``
=====================================  ==============================  ===========================================

The broken slice copy moved the SI of ``u_coalescer.u_ingress.held_mask[0]`` from the QN of the flop before it to
that flop's own SI, so one stage was skipped. The broken top copy did the same to
``u_ring.u_copy.g_share[1].share[1]``. The top's flow was being run again while these runs were made, so its
placed netlist and chain report were copied together, with the slice's, to a folder of their own first.

The macro check was seen to fail on the top's synthesized netlist, which has no stitched chains, run with a
made-up report for chains 16 to 19. With the macro's ``cmd_valid`` connected to a command register in a copy of
that netlist, both the testbench and the macro model reported ``cmd_valid`` unknown from the first shift cycle.
With the netlist as synthesized the macro's pins were right in all 6,841 checks, and chains 0 to 15 matched.
