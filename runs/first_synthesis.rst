First synthesis of both levels
==============================

Both levels were synthesized from the RTL of commit d3c164e at the slow corner, with the flow of commit
9737d68 (``make synth-slice synth-top``). ``WORDS_PER_PASS`` was then set to 8 in a copy of ``rtl/`` outside
the repository and both levels were synthesized again. The top holds the four slices and the macro as black
boxes, which the table counts under blocks. All cells includes the memories, the clock gates and the blocks.

===============  ================  =========  ======  ======  ========  ===========  ======  ==========
Level            WORDS_PER_PASS    All cells  Logic   Flops   Memories  Clock gates  Blocks  Area (um2)
===============  ================  =========  ======  ======  ========  ===========  ======  ==========
``amc_slice``    16                27,016     15,959  11,020  6         31           0       6,303
``amc_slice``    8                 25,375     14,058  11,278  6         33           0       6,097
``emory_amc``    16                28,845     16,883  11,898  8         51           5       12,804
``emory_amc``    8                 28,933     16,971  11,898  8         51           5       12,806
===============  ================  =========  ======  ======  ========  ===========  ======  ==========

The area includes the memories, and at the top the macro's 5,850 um2. SLVT cells are 553 of the slice's cells
at 16 words per pass (2%) and 62 of the top's.

The slice is 3,016 cells over the planned 24,000 at 16 words per pass and 1,375 over at 8, so 8 is the nearer.
The top is about twice the planned 15,000 cells. Its flops, by the register record of the synthesis:

=========================================================  =====
Unit                                                       Flops
=========================================================  =====
command port (eight-entry skid FIFO, command registers)    5,443
ring node                                                  1,933
return order                                               1,524
pair stages (two)                                          1,208
hub capture and return bus registers                       1,025
return bus spine register                                  516
arbiter                                                    241
resets                                                     8
=========================================================  =====

All of these are in the plan, so the top's outline has to be derived again from these counts.
