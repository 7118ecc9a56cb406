Run 11: release 1.0
===================

``make release`` on a clean checkout of commit fa91a76, in the project's own
folder so that the lock check applies, rebuilt both revisions, ran each one's
eco, signed both off to the release bars and wrote both hand-offs. The
release bars leave nothing open and compare the main figures with
``runs/signoff.csv``, which runs 09 and 10 wrote::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxbb-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxbb-narrow: 31 passed; not applicable: rebuilt, levels, faults

Every figure of both runs equals that of runs 09 and 10: the flows repeat
exactly at 8 threads. Every own check passed on both revisions, and the
stand-alone hand-off constraints timed each layout as the project's did.

CI (``.ci/run`` on a clean checkout of the same commit, with an empty HOME)
passed in 2,482 s, including the narrow revision through routing, its pin and
macro check and its layout checks::

   SIGNOFF PARTIAL rxbb-narrow (not signed off): 7 passed; ...
   exit 0 after 2482 s
