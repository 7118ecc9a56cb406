Run 15: release 1.2, a change of FE_GAIN in metal
==================================================

Release 1.2 makes the first late change to the function in metal alone, on
both revisions' release 1.1 layouts, with the spare array: a write to
``FE_GAIN`` is held as a requested gain while ``fe_rx_en`` is high
(specification, section Release 1.2 change in metal). The change was worked
out on copies of release 1.1's databases from run 14 (the dev runs below),
and then built from a clean checkout as the release.

The change
----------

``make CHANGE=1 change`` first compares the rebuilt release 1.1 GDS with the
committed digests (all 34 layers equal, both revisions), then runs
``flow/change.tcl`` on the final database. The ``fe_gain`` registers lie in
the window unit's bus stages, 2,415 um from the west edge in the base and
2,170 um in the narrow revision, not at the west edge, and ``fe_rx_en`` some
700 um west of them, so the change takes the spare groups around the
``fe_gain`` registers and a chain of spare buffers from ``fe_rx_en``:

=========  ===============================================  ===============================================
Bit        Base: flop, group                                Narrow: flop, group
=========  ===============================================  ===============================================
0          ``spare_125_flop_1`` (2,634.0, 1,544.1), 031     ``spare_121_flop_0`` (1,897.2, 1,544.1), 112
1          ``spare_125_flop_0`` (2,617.2, 1,544.1), 125     ``spare_114_flop_0`` (2,437.2, 1,362.7), 113
2          ``spare_126_flop_1`` (2,814.0, 1,544.1), 113     ``spare_123_flop_1`` (2,274.0, 1,544.1), 030
3          ``spare_124_flop_1`` (2,454.0, 1,544.1), 114     ``spare_121_flop_1`` (1,914.0, 1,544.1), 122
4          ``spare_124_flop_0`` (2,437.2, 1,544.1), 124     ``spare_124_flop_0`` (2,437.2, 1,544.1), 102
5          ``spare_126_flop_0`` (2,797.2, 1,544.1), 123     ``spare_123_flop_0`` (2,257.2, 1,544.1), 123
fe_rx_en   ``spare_023``, ``121``, ``122`` buffers, then    ``spare_022``, ``023``, ``111`` buffers, then
           ``123`` and ``124`` for the two halves           ``112`` and ``123`` for the two halves
reset      ``spare_031_buf`` and ``spare_114_buf`` from     ``spare_102_buf`` and ``spare_030_buf`` from
           ``net33686``                                     ``net36970``
=========  ===============================================  ===============================================

Places are in um. Each group gives its ``mux2``, ``and2`` and ``inv_0`` to
its bit: every bit's hold input is an inverter that the read path of
``FE_GAIN`` shares, so the request reaches it through the group's own
inverter. Each change uses 31 spares and touches 87 nets. The instances that
both revisions use under the same name are ``spare_124_flop_0`` and groups
113 and 123; the ``fe_gain`` registers lie 245 um apart in the two
revisions, so most of the nearest spares differ.

Clock sinks moved (arrivals from ``make CHANGE=1 clock-check`` on the
release's final layouts, slow and fast corners):

============================  ======================================  =====  =======  =======
Flop                          Clock net after (before)                Sinks  Slow ns  Fast ns
============================  ======================================  =====  =======  =======
base ``spare_126_flop_0``     ``clknet_leaf_45_clk`` (already clk)    5      2.159    0.956
base ``spare_126_flop_1``     ``clknet_leaf_69_clk`` (already clk)    5      2.242    0.978
base ``spare_124_flop_0``     ``clknet_leaf_52_clk`` (a gated leaf)   3      2.217    0.975
base ``spare_124_flop_1``     ``clknet_leaf_52_clk`` (a gated leaf)   3      2.217    0.975
base ``spare_125_flop_0``     ``clknet_leaf_38_clk`` (a gated leaf)   6      2.166    0.958
base ``spare_125_flop_1``     ``clknet_leaf_38_clk`` (a gated leaf)   6      2.166    0.958
narrow ``spare_121_flop_0``   ``clknet_leaf_89_clk`` (already clk)    1      2.363    1.010
narrow ``spare_121_flop_1``   ``clknet_leaf_90_clk`` (already clk)    1      2.364    1.011
narrow ``spare_123_flop_0``   ``clknet_leaf_93_clk`` (a gated leaf)   6      2.433    1.041
narrow ``spare_123_flop_1``   ``clknet_leaf_93_clk`` (a gated leaf)   6      2.433    1.041
narrow ``spare_114_flop_0``   ``clknet_leaf_88_clk`` (a gated leaf)   4      2.405    1.025
narrow ``spare_124_flop_0``   ``clknet_leaf_81_clk`` (a gated leaf)   5      2.411    1.027
============================  ======================================  =====  =======  =======

Every leaf that took a moved sink clocks registers only, none of them a port
register, and had fewer than 8 sinks; the largest leaf after the change holds
6. The mean ``clk`` arrival at the slow corner is 2.346 ns in the base and
2.534 ns in the narrow revision, so the moved sinks arrive within 0.19 ns of
it.

Scan: the six flops join the chain link between ``u_sched.mbus_anchor[2]``
and ``u_sched.mbus_anchor[4]`` in the base (609.6 um of added wire) and
between ``u_window.fe_gain[1]`` and ``u_window.fe_gain[4]`` in the narrow
revision (1,298.4 um), each flop's scan enable on the nearest scan-enable net
with room. The longer chain holds 1,073 flops in both
revisions (chain 11 of the base, chain 10 of the narrow revision), against
1,067 before, and ``make CHANGE=1 scan-check`` shifts every chain end to end
(1,329 shift edges, against 1,323).

Masks: ``make CHANGE=1 masks-after`` finds 9 of 34 layers changed in each
revision, Metal1 to Metal5 and Via1 to Via4, and every other layer equal to
release 1.1's digest. ``make CHANGE=1 masks-bad`` fails the comparison on a
moved Activ shape, a moved cell, a missing top cell and a garbled digest, with
and without the metal masks allowed, and passes a moved Metal2 shape only with
them, listing Metal2 alone; ``make check-pins-bad`` fails the pin contract on
a north pin moved by one track, a garbled line and a missing list.

What failed on the way
----------------------

The dev runs were sign-off runs of ``rxbb-eco-base`` and ``rxbb-eco-narrow``
with chosen checks, on the changed copies.

* The first ``[frozen]`` table listed Metal1 to Metal5 and their vias under
  ``layers``, as the plan puts it. Sign-off holds the layers listed there
  unchanged, so every changed metal failed::

     fail layer/Metal1: 56 changes: _001206_ (Via1_YY new at 2416.32 1480.92), ...

  The table now holds TopVia1 and TopMetal1, the grid, and the mask digests
  hold every other layer.
* Two spare flops moved to a leaf 190 um away broke the clock slew limit, and
  a leaf that clocked gates arrived 1.1 ns early, which left -0.36 ns of shift
  hold into the next spare::

     fail slew/func/typ_1p20V_25C: 200.59 ps (at most 150), spare_123_flop_0/CLK; 5 of 16367 pins over

  Leaves now clock registers only, arrive within 0.25 ns of ``fe_gain``'s
  and lie within 70 um, and spares already on ``clk`` come first (clock slew
  89.5 ps after).
* One spare buffer driving the six ``mux2`` selects across 360 um, and a
  chain of seven buffers that zigzagged north, left -1.35 ns at placement;
  one buffer driving all six ``and2`` reset inputs from a weak leaf of the
  reset tree left -0.71 ns. The buffer chain is now the cheapest path through
  free spares (hops of at most 300 um), each half of the muxes has its own
  select and reset buffer, and the reset comes from a strong net.
* A buffer claimed for a select was taken again for a reset, which left two
  selects undriven (``structure``: ``spare_031_mux2.S, spare_114_mux2.S``)
  and failed ``equiv`` on ``u_window.fe_gain``. Claimed spares are now
  skipped, and the script stops on any touched net with other than one
  driver.
* The script's fanout guard stopped a run as it should: ``net net27591 would
  have 9 loads, over the limit of 8``.
* In the narrow revision bit 5 holds through a delay cell, which the script
  did not count as a repeater, so it moved the delay cell's input and with it
  the read path: ``equiv`` failed on ``u_window.answer_data[5]``. Delay cells
  now count as repeaters.
* The narrow change raised ``u_sched.pending[44]`` from 294.1 fF (release 1.1)
  to 307.6 fF, over the 300 fF limit, through coupling to
  ``change_gain_request_0``: the victim's release 1.1 route ran 1,992 um for
  loads 250 um apart. After better scan and enable choices it was still at
  301.2 fF. ``scripts/change_victims.py`` now lists nets that the change
  raised by 1 fF or more to 80% of their driver's limit (five in the narrow
  revision, none in the base), and ``flow/change_reroute.tcl`` routes them
  again: ``pending[44]`` 520.9 um, and the four others 5 to 65% shorter.
* One shared spare buffer for the six scan enables left +0.124 ns on
  ``scan_en`` at the functional mode's slow corner; each flop now takes the
  nearest scan-enable net with room.
* ``make CHANGE=1 clock-check`` once rebuilt the whole flow from the patched
  netlist into the change's folder, because the final DEF had the flow's rule
  behind it. A change's layouts now come from ``make CHANGE=1 change`` only.
* Combining ``--release`` and ``--record`` in one run is refused by sign-off
  (``CI and releases compare figures with the record; write it in a run of
  your own``), so the change's records were written by whole runs of the dev
  layouts (commit ab5fd20), and the release compares with them.
* CI on ab5fd20 failed in the base's change: the change and its floorplan
  check, given to one make call under the jobserver of ``make -j3``, ran
  together, and the check found no layout yet (``MISS: cannot read
  build/base/change/final/rxbb.def``). Every earlier step had passed, the
  rebuilt release 1.1 GDS of both revisions matched the digests, and the
  narrow change had found and rerouted the same five nets as the dev run. The
  release run started on ab5fd20 was stopped, the ci target was given two
  calls (commit 11a89bf), and the release and CI were run again on 11a89bf.
* CI on 11a89bf failed in the change's partial sign-off run: the locked
  goals cannot be judged by a run of chosen checks. The ci target's list left
  them out (commit 6b1f81c, which changes that list alone). The release on
  11a89bf had then signed off release 1.1 of both revisions and the base's
  change (SIGNOFF PASS 30, 31 and 31, every figure equal to the records), in
  two make calls side by side, when the machine was shut down during the
  narrow change. Its results were lost with the machine, so neither counts
  here.
* A release and CI on 6b1f81c were started side by side on a new machine,
  and that machine too was shut down before either ended; nothing of them was
  kept. They were run again on 6b1f81c on the next machine. CI passed there
  in 41 minutes (2,458 s, beside the release). The release signed off all
  four configurations (SIGNOFF PASS 30, 31, 31 and 31 checks) and every own
  check passed but one: the proof of the narrow change's final netlist
  against the base change's was undecided: the prover found no relation
  between the registers and named 21 differing points, the clock and data of
  ``spare_114_flop_0`` and the data of ``spare_121_flop_0`` and
  ``spare_121_flop_1`` among them (excerpt in ``tools/README.rst``).

  The two changes took different spare flops for the requested gain
  (``spare_121_flop_0`` holds bit 0 in the narrow revision and is an unused
  spare in the base), so the prover paired each used flop with an unused one
  of the same name. ``scripts/change_names.py`` now gives the six flops the
  same names in copies of both netlists, from each change's report, and the
  proof of the copies is EQUIVALENT on that run's databases in 1.7 s;
  ``make CHANGE=1 change-names-bad`` sees the renaming fail on a report
  without bit 3 and on a file that declares no flop (commit 909b15a). CI
  had not run this proof; it now does (commit 4c4fd1a). The release was built again from 4c4fd1a, below.

Release run
-----------

``make release`` on a clean checkout of commit 4c4fd1a, in the project's own
folder, rebuilt release 1.1 of both revisions and signed both off to the
release bars, made both changes and signed them off to the release bars, ran
every own check and wrote both revisions' 1.2 hand-offs::

   SIGNOFF PASS rxbb-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS rxbb-narrow: 31 passed; not applicable: rebuilt, levels, faults
   gds_layers: all 34 layers equal eco/rxbb_base_1.1.layers
   gds_layers: 9 of 34 layers differ, all on allowed layers
   SIGNOFF PASS rxbb-eco-base: 31 passed; not applicable: rebuilt, levels, faults
   scan-check base_eco_6_final: SCAN CHECK PASS: 16 chains, 1329 shift edges
   idle-ratio: idle_ratio: ratio 6.42% (idle 4.629 mW over workload 72.054 mW), limit 15%
   worst setup slack 0.0448 ns, tns 0.0000 ns, from u_window.fe_gain[0]$_DFFE_PP_/Q to fe_gain[0]
   gds_layers: all 34 layers equal eco/rxbb_narrow_1.1.layers
   masks to be remade: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   gds_layers: 9 of 34 layers differ, all on allowed layers
   SIGNOFF PASS rxbb-eco-narrow: 31 passed; not applicable: rebuilt, levels, faults
   scan-check narrow_eco_6_final: SCAN CHECK PASS: 16 chains, 1329 shift edges
   idle-ratio: idle_ratio: ratio 6.48% (idle 4.701 mW over workload 72.549 mW), limit 15%
   narrow-check: 66 of 66 east pins on the east edge, 66 at the base's y
   narrow-check: PASS
   change-names-bad: both bad inputs failed
   560 figures compared, largest difference 0.0000 ns
   EXIT 0

The rebuilt release 1.1 GDS of each revision matched the committed digests
on all 34 layers (``gds_layers: all 34 layers equal``). Sign-off's record
check found every figure of the four runs equal to the records, those of the
changes written on the dev layouts. Each changed GDS equals, on all 34
layers, that of the release run on 6b1f81c before it (``gds_layers: all 34
layers equal``, from digests written of the 6b1f81c files); the files differ
byte for byte, which was not looked into. The lines above are excerpts of the
run's log in its order: the worst setup line is the base change's kit-timing
with the kit's Liberty at the slow corner, and the last figure line one of
the eight stand-alone SDC comparisons (all eight read 0.0000 ns). The proof
of the narrow change against the base change, after ``change-names-bad``,
ended equivalent; its lines stand in ``tools/README.rst``. The run began at
15:44 and ended at 18:49 (3 h 5 min), beside CI for its first 49 minutes
and beside the extra-rule deck below.

The kit's deck with its extra rules (``make CHANGE=1 drc-extra``) found no
marker on either changed GDS. It needs some 25 GB at six threads, and beside
the release's sign-off runs it was stopped three times for memory: at six
threads with 5 GB left, at seven threads by a guard at 4 GB left, and at four
threads in a 16 GB memory group, where two of its deck processes were
killed. It then ran in memory groups of its own: on the base, at two threads
in 18 GB, on the GDS of the release run on 6b1f81c, which equals this run's
on all 34 layers, with the database of this run (the DEF is the same file);
on the narrow revision, at four threads in 20 GB, on this run's GDS. The
base's verdict line, then the narrow revision's::

   PASS  drc          3 of 3 items passed, 8466 s
   PASS  drc          3 of 3 items passed, 3016 s

Each report reads ``ran 862 KLayout rules`` with ``drc_violations`` 0. The
narrow revision's GDS had not been checked with the extra rules since
release 1.0.

Before and after
----------------

Figures of release 1.1 are those of runs 12 and 13, those of release 1.2 this
run's; 0.1.3 is the cells' Liberty that sign-off reads, 0.1.4 the kit's, timed
by ``make kit-timing`` on sign-off's parasitics. Setup and hold are in the
functional mode.

===============================  ===================  ===================  ===================  ===================
Figure                           Base 1.1             Base 1.2             Narrow 1.1           Narrow 1.2
===============================  ===================  ===================  ===================  ===================
setup, slow, 0.1.3               +0.241 ns            +0.306 ns            +0.230 ns            +0.231 ns
hold, slow, 0.1.3                +0.233 ns            +0.233 ns            +0.242 ns            +0.242 ns
setup, fast, 0.1.3               +2.184 ns            +1.956 ns            +2.103 ns            +2.029 ns
hold, fast, 0.1.3                +0.103 ns            +0.103 ns            +0.107 ns            +0.113 ns
setup, slow, 0.1.4               +0.139 ns            +0.045 ns            +0.130 ns            +0.130 ns
hold, slow, 0.1.4                +0.216 ns            +0.216 ns            +0.217 ns            +0.217 ns
setup, fast, 0.1.4               +2.043 ns            +1.822 ns            +1.969 ns            +1.896 ns
hold, fast, 0.1.4                +0.096 ns            +0.096 ns            +0.095 ns            +0.096 ns
``fe_gain`` output setup, slow   +1.154 ns            +0.311 ns            +0.812 ns            +0.569 ns
clock skew                       0.411 ns             0.411 ns             0.289 ns             0.323 ns
power at the workload            116.9 mW             116.9 mW             117.4 mW             117.4 mW
idle ratio                       6.38%                6.42%                6.43%                6.48%
static IR drop, VDD              0.20%                0.20%                0.26%                0.26%
placed cells                     106,138              106,138              106,377              106,377
wire length                      7,744,472 um         7,758,792 um         7,656,052 um         7,665,898 um
vias                             773,006              773,335              777,726              778,244
nets rerouted by the change      n/a                  94                   n/a                  182
===============================  ===================  ===================  ===================  ===================

The change costs the ``fe_gain`` outputs 0.84 ns (base) and 0.24 ns (narrow)
of their budget at sign-off, because each bit's mux takes the held gain from
the port register's own output, a branch of up to 220 um on the net that
drives the port. With the kit's Liberty the base's worst setup is now that
output, at +0.045 ns against the aim of +0.10 ns (+0.139 ns in release 1.1).
The project's script reads that path 0.18 ns worse than sign-off does
(+0.130 ns with 0.1.3 against sign-off's +0.311 ns), which was not
investigated. The mux could take the held gain from the inverter that the
read path shares, which is already the complement, with a ``nor2`` against
the active-high reset, and so leave the port's net as it was; that was
found after the records were written and is left for the next change in
metal. The base's worst internal path, ``u_sched.mbus_index[1]`` to
``u_sched.sched_mbus_rdata[12]``, reads +0.306 ns after the change against
+0.241 ns before; the incremental route rerouted 94 nets, and which of them
changed this path was not traced.

Checks not run
--------------

* Metal density, as in every earlier run; the block holds no fill.
* The project's script and sign-off disagree by 0.18 ns on the base's
  ``fe_gain[0]`` output path with the same Liberty; the cause was not looked
  for.
