Run 14: release 1.1
===================

``make release`` on a clean checkout of commit 3246a85, in the project's own
folder so that the lock check applies, rebuilt both revisions with the spare
array, ran each one's eco, signed both off to the release bars and wrote both
hand-offs, with timing models for both revisions of the cells' Liberty. The
release bars leave nothing open and compare the main figures with
``runs/signoff.csv``, which runs 12 and 13 wrote::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxbb-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxbb-narrow: 31 passed; not applicable: rebuilt, levels, faults

Every figure of both sign-off runs equals that of runs 12 and 13 (93 and 98
figures compared). Every own check passed on both revisions, the timing with
the kit's Liberty among them (``make kit-timing``: +0.1385 and +0.1298 ns of
setup at the slow corner, +0.0955 and +0.0954 ns of hold at the fast corner),
and the stand-alone hand-off constraints timed each layout as the project's
did (560 figures for each mode and corner, largest difference 0.0000 ns). Each
hand-off holds ``rxbb_slow_rev013.lib``, ``rxbb_fast_rev013.lib``,
``rxbb_slow_rev014.lib`` and ``rxbb_fast_rev014.lib``. The run took 64
minutes.

The kit's deck with its extra rules found no marker on the base's final GDS of
run 12 (862 rules, 2,863 s on 6 threads); the release's GDS is the same
layout.

CI (``.ci/run`` on a clean checkout of the same commit, with an empty HOME)
passed in 1,279 s, with the function checks beside the layout and the narrow
revision's flow and eco beside the base's; it passed in 1,320 s on commit
1adee99, which holds the same scripts::

   SIGNOFF PARTIAL rxbb-narrow (not signed off): 7 passed; ...
   ci 1278.51 s
   EXIT 0

Its log also shows the two first timing runs before the ECO failing on setup,
as ``make final-eco`` expects (run 12's record).
