Rebuild on a replaced machine
=============================

The machine that ran ``make signoff`` run 3 and the release runs was replaced, and nothing of its ``build/``
folder was kept. A clean clone of commit 1ea3386 with ``build/`` linked to an empty folder under ``/var/cache`` ran
``make final-slice final-top`` (both levels from synthesis to GDS, under ``nice -n 10`` beside a trial build) on
the new machine. Both layouts equal those of run 3 byte for byte:

==========  ====================================  ==================================================
Level       MD5 of the flow's ``final.gds``       Stage times (s)
==========  ====================================  ==================================================
amc_slice   67ca09d5c2665b6669a5d283d3197449      synth 9, floorplan 2, place 6, cts 10, route 16
emory_amc   5e82e1a3e20b396140919fedc9bc0898      synth 13, floorplan 3, place 50, cts 86, route 84,
                                                  eco 48, gds 43
==========  ====================================  ==================================================

The flow's figures of the top were +10.7 ps of setup and +8.0 ps of hold on the routed wires before its ECO
round and +22.9 ps and +20.4 ps after it, with 24 tracks of overflow at the start of detailed routing. The sign-off command was not run on this rebuild;
run 3's verdicts stand for these layouts since their GDS are the same files.
