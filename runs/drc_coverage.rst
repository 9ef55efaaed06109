DRC coverage by draws
=====================

The sign-off command's DRC check judges a sample of each die's windows a run (36 of the slice's 170, 360 of the
top's 1,800) and draws other windows with ``--seed``. Further draws were made on the GDS of ``make signoff`` run 1
(commit 2ffdcbf; the slice's GDS is also the current flow's), each as ``signoff run signoff/LEVEL.toml --only drc
--seed N -j 2`` (slice) or ``-j 4`` (top) with an output folder of its own, beside the other work of that session.
``tests/checks/drc_coverage.py`` places each judged window on the die's grid of windows (17 x 10 for the slice,
60 x 30 for the top) by the shapes clipped into it, and counts the windows that the draws together have judged.

=============  ======  =======  ===========  ========  ==========
Level          Seed    Windows  New windows  Verdict   Time
=============  ======  =======  ===========  ========  ==========
amc_slice      1 (*)   36       36           clean     in run 1
amc_slice      2       36       30           clean     60 min
amc_slice      3       36       16           clean     26 min
amc_slice      4       36       13           clean     25 min
amc_slice      5       36       11           clean     25 min
amc_slice      6       36       6            clean     26 min
amc_slice      7       36       4            clean     26 min
emory_amc      1 (*)   360      see below    clean     in run 1
emory_amc      2       360      see below    clean     2 h 4 min
=============  ======  =======  ===========  ========  ==========

(*) the draw of the whole run.

The seven draws of the slice judged 116 of its 170 windows (68.2%), each with no marker in a judged rule. The draws
keep returning to the same windows, so each adds less than the one before. At the top, two draws judged 720
windows at most (40% of the die), both clean, but the script could not place every window of the top on the grid:
360 windows of the whole run's draw fell on 355 places, where a window near a memory or a slice edge holds only a
few shapes to one side. It stops there rather than count, so the top's exact coverage is not known. Markers in the
12 (slice) and 15 (top) rules that stock blocks break too are counted by the command and not judged.

Open: most of each die has not been judged yet. The slice needs further draws, the top's window placement needs the
command's own window list or a better reading of the clipped shapes, and the current flow's top will need draws of
its own after its whole run.
