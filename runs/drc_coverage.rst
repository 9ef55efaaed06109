DRC coverage by draws
=====================

The sign-off command's DRC check judges a sample of each die's windows a run (36 of the slice's 170, 360 of the
top's 1,800) and draws other windows with ``--seed``. Further draws were made on the final GDS of each level, each
as ``signoff run signoff/LEVEL.toml --only drc --seed N -j 2`` (slice) or ``-j 3`` and ``-j 4`` (top) with an
output folder of its own, beside the other work of the session. The slice's GDS is the same, byte for byte, in
``make signoff`` runs 1, 2 and 3 (MD5 67ca09d5c2665b6669a5d283d3197449), so its draws on run 1's GDS count for run 3.
The top's draws were made on the GDS of ``make signoff`` run 2, which equals run 3's byte for byte (MD5
5e82e1a3e20b396140919fedc9bc0898); the draws on run 1's top, an earlier layout, no longer count.

``tests/checks/drc_coverage.py`` (``$PYTHON_EXE tests/checks/drc_coverage.py 10 RUN_FOLDER ...``) places each
judged window on the die's grid (as many columns and rows as 10 um windows need, each an equal share of the die:
17 x 10 for the slice, 60 x 30 for the top) at the grid place that the window's clipped shapes overlap most, since
the clip keeps shapes that cross the window's edge about 1 um round. A window whose clipped shapes span less than
half a window both ways (one over a black box, which holds only its pins) cannot be placed and is not counted. The
script stops when two placed windows of one draw share a place, or a draw lacks its report.

Slice
-----

=============  ======  =======  ===========  ========  ==========
Level          Seed    Windows  New windows  Verdict   Time
=============  ======  =======  ===========  ========  ==========
amc_slice      0 (*)   36       36           clean     in run 1
amc_slice      2       36       30           clean     60 min
amc_slice      3       36       16           clean     26 min
amc_slice      4       36       13           clean     25 min
amc_slice      5       36       11           clean     25 min
amc_slice      6       36       6            clean     26 min
amc_slice      7       36       4            clean     26 min
amc_slice      8       36       4            clean     18 min
amc_slice      9       36       4            clean     30 min
amc_slice      10      36       4            clean     30 min
=============  ======  =======  ===========  ========  ==========

(*) the draw of the whole run, the same in runs 1, 2 and 3.

The ten draws of the slice judged 128 of its 170 windows (75.3%), each with no marker in a judged rule. The draws
return to windows judged before more often than an even draw would (ten even draws of 36 would reach about 154), so
each adds less than the one before. The other 42 windows have had no DRC run. Markers in the
11 rules that stock blocks break too are counted by the command and not judged.

Top, run 3's layout
-------------------

These draws judged the GDS of release 1.0. Run 4's top is a new layout, and its draws follow in the next section.

=============  ======  =======  ======  ===========  ========  ===========
Level          Seed    Windows  Placed  New windows  Verdict   Time
=============  ======  =======  ======  ===========  ========  ===========
emory_amc      0 (*)   360      352     352          clean     in run 3
emory_amc      2       360      351     124          clean     2 h 34 min
emory_amc      3       360      343     63           clean     3 h 8 min
emory_amc      4       360      343     65           clean     2 h 6 min
emory_amc      5       360      351     47           clean     1 h 38 min
emory_amc      6       360      352     41           clean     3 h 29 min
emory_amc      7       360      351     34           clean     3 h 26 min
=============  ======  =======  ======  ===========  ========  ===========

(*) the draw of ``make signoff`` run 3. Seeds 2 to 5 ran at ``-j 3`` to ``-j 5`` under ``nice -n 19`` beside the
top's whole run; seeds 6 and 7 at ``-j 2`` under ``nice -n 19`` beside the top's release run, on run 3's GDS (MD5
5e82e1a3e20b396140919fedc9bc0898).

The seven draws judged 726 of the top's 1,800 windows by place (40.3%), each with no marker in a judged rule, and
77 further windows that hold only the pins of a black box (a memory or the macro) and cannot be placed. About 360
of the 1,800 windows lie in the notch, outside the die's L, so the draws have judged about half of the windows that
hold layout (726 of about 1,440). As at the slice, the draws return to windows judged before far more often than
even draws would: the last two added 41 and 34 windows each. Markers in the 16 rules that stock blocks break too
are counted by the command and not judged.

Top, run 4's layout
-------------------

The top of ``make signoff`` run 4 (main-reset mend, MD5 119aaf1938c00f4fbe60f193b689e68f) is a new layout, so the
draws above do not count for it. Further draws were made on it as ``signoff run signoff/emory_amc.toml --only drc
--seed N`` under ``nice -n 19`` beside the other work of the session:

=============  ======  =======  ======  ===========  ========  ===========
Level          Seed    Windows  Placed  New windows  Verdict   Time
=============  ======  =======  ======  ===========  ========  ===========
emory_amc      0 (*)   360      352     352          clean     in run 4
emory_amc      2       360      346     130          clean     51 min
emory_amc      3       360      342     69           clean     38 min
emory_amc      4       360      342     68           clean     38 min
emory_amc      5       360      350     50           clean     39 min
emory_amc      6       360      350     45           clean     38 min
=============  ======  =======  ======  ===========  ========  ===========

(*) the draw of ``make signoff`` run 4. Seed 2 ran at ``-j 4`` beside the run, seeds 3 and 4 at ``-j 6`` and seeds
5 and 6 at ``-j 7`` side by side after it.

The draws judged 714 of the top's 1,800 windows by place (39.7%), about half of the roughly 1,440 that hold layout
in the L, each with no marker in a judged rule; 78 windows over a black box could not be placed.

Top, run 5's layout
-------------------

The top of ``make signoff`` run 5 (ECO in two rounds, MD5 c6b0b2a0a4e3aa9ef1cc4bcdafbbccaf) differs from run 4's in
the second ECO round's cells and 2,864 rerouted nets, so the draws on run 4's top do not count for it. Two draws
were made on it in the clean clone of run 5, as ``signoff run signoff/emory_amc.toml --only drc --seed N -j 5``,
side by side after the run and beside its hand-off, from 08:04 to 08:42:

=============  ======  =======  ======  ===========  ========  ===========
Level          Seed    Windows  Placed  New windows  Verdict   Time
=============  ======  =======  ======  ===========  ========  ===========
emory_amc      0 (*)   360      352     352          clean     in run 5
emory_amc      2       360      346     130          clean     38 min
emory_amc      3       360      342     68           clean     37 min
=============  ======  =======  ======  ===========  ========  ===========

(*) the draw of ``make signoff`` run 5.

Generated by ``$PYTHON_EXE tests/checks/drc_coverage.py 10 build/signoff/emory_amc build/check/top_drc_seed2
build/check/top_drc_seed3``: the draws judged 550 of the top's 1,800 windows by place (30.6%), each with no marker
in a judged rule; 40 windows over a black box could not be placed.

Open: neither die has been judged whole. The slice's 42 windows and about 890 of run 5's top windows in the L have
had no draw; the seeds of run 4's draws 4 to 6 were not drawn again on run 5's top.
