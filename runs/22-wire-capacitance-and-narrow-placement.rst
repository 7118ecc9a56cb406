Run 22: wire capacitance at global routing, the narrow placement, the ECO's reroute
===================================================================================

Release 2.1's narrow layout missed the specification's setup before the ECO,
and its global route overflowed more than release 2.0's. Both causes were
traced on release 2.1's databases and mended in the flow, and both revisions
were laid out again and signed off from a clean checkout.

Setup before the ECO
--------------------

The failing path of release 2.1's narrow layout, timed on sign-off's slow
parasitics before the ECO::

   5    0.272    1.745    1.397    5.036 ^ _089862_/Y (sg13g2_nor2b_2)
   8    0.047    0.311    0.639    5.827 ^ rebuffer25208/X (sg13g2_buf_1)
   1    0.194    1.222    0.985    7.837 ^ rebuffer26756/X (sg13g2_buf_1)
   -0.192   slack (VIOLATED)

Its launch clock arrives 0.35 ns after the capture clock, but two stages of
weak drivers take 2.4 ns of it. The CIR's register-bus read mux sits in the
channel of the east CIR pair, and its select decode and the capture register
north of slot 3. Global routing took both nets round the east end of slot 3,
through the 17 um between the macro and the narrow core's edge: 1,350 um of
wire for a span of 290 um, and 1,198 um for 264 um, 612 and 931 um of them on
Metal5. The flow's repair after global routing had met the path with its
0.5 ns margin, because the platform's wire values give Metal5 0.086 fF/um.

A least-squares fit of each net's capacitance in sign-off's extraction of that
layout against its routed length on each layer, over 40,000 nets, gives
0.169, 0.182, 0.179 and 0.156 fF/um on Metal2 to Metal5 (median error 21% a
net), and sign-off scales capacitance by 1.12 at the slow corner and 0.88 at
the fast one (``*C_UNIT 1.12 PF`` in its slow SPEF). The platform's values of
Metal2 to Metal4 are within 7% of the fit, and Metal5's is about half.
Resistance fits 0.44 ohm/um on every layer with 20 ohm a via, against the
platform's 0.6 to 2.5 ohm/um and 2 ohm.

``flow/rc.tcl`` sets the fitted capacitance, with sign-off's scale at each of
the repairs' four corners, after the weak drivers are chosen and before
global routing. These trials ran on release 2.1's trees (from its databases
after the clock tree), with sign-off's ``slack`` check before the ECO:

======================================  ============  ============  ==================================
Wire values at global routing           Base          Narrow        Base ``clk`` after the ECO
======================================  ============  ============  ==================================
platform's (release 2.1)                +0.323 ns     -0.191 ns     skew 0.435 ns
fitted capacitance and resistance       +0.514 ns     +0.401 ns     skew 0.626 ns, 0.654 ns
fitted capacitance                      +0.513 ns     see below     skew 0.519 ns
======================================  ============  ============  ==================================

With the fitted resistance as well, global routing, which in this router
weighs each net by its slack and picks layers with their resistance in view,
took a net of the base's front-end clock branch from 1,815 um to 2,851 um,
1,000 um of it further on Metal5. The fold capture registers of lane 4 came
0.2 ns later than the rest, and the base's skew passed 0.6 ns in two trials,
the second with the fitted values set after the weak drivers were chosen.
The platform's resistance was therefore kept. In the first trial the narrow
revision's repair sized up the drivers of release 2.1's failing path, which
then read +1.387 ns.

Global-route overflow of the narrow revision
--------------------------------------------

Release 2.0's commit (0d90f27) was built again to the narrow revision's tree
and its placement compared with release 2.1's, both globally routed alone:

======================================  ====================  ====================
Figure                                  Release 2.0           Release 2.1
======================================  ====================  ====================
placement's wire length (HPWL)          6.09 m                6.46 m
overflow of the placement               12,267 tracks         16,476 tracks
overflow after the clock tree           12,860 tracks         17,872 tracks
======================================  ====================  ====================

Both fall back to routing the upper layers off their tracks (``GRT-9013``).
The flow before the clock tree is the same in both, so the 4,200 tracks come
from the placement of a netlist that changed only in the APB handshake. The
tree with the trunk added 1,396 tracks, release 2.0's tree 593. The report
of release 2.1 puts 6,790 tracks beside the fold columns' gap, 4,977 at the
west end of the context pair, where the base has none, and 1,600 in the east
CIR pair's channel, where the base has one. The context pair and the east CIR
pair reach the narrow core's east edge, so the wires that passed east of them
in the base turn round their west ends.

The placer weighed its room for wires against every track. Three placements
were tried on the narrow revision, each with the fitted wire values:

==================================================  ================  =================  ==============
Placement                                           Overflow, tracks  Short at the end   Setup before
                                                                      of the last round  the ECO
==================================================  ================  =================  ==============
release 2.1                                         18,741            1,101              -0.191 ns
1. the router's layer adjustments read before       the same          the same           not routed
   global placement                                 placement
2. room for wires at 0.61 of the placer's           15,900            110                -0.005 ns
   capacity, the share of tracks that the
   adjustments keep (39 of 64 a gcell)
3. as 2, with soft blockages at the west ends of    20,419            623                global route
   the context pair and the east CIR pair                                                failed
==================================================  ================  =================  ==============

The placer's routability estimate did not change when the adjustments were
set, so it judges congestion on the whole capacity. At 0.61 it spread the
narrow revision's cells over 4% more wire (6.75 m), and the overflow fell by
2,800 tracks. In the third trial global routing ended with congestion
(``GRT-0116``). The second was kept for the narrow revision alone. With the
fitted capacitance alone, its final global route reads::

   [INFO GRT-9038] Overflow: 14456 tracks on 5417 gcell edges, 81 edges short of tracks.
   [WARNING GRT-9016] 5527 gcell edges exceed the adjusted capacity by 15405 tracks, and 3 have more wires than free tracks; the tightest area is near (1108.8, 432.0) um. Detailed routing has to find their way, and may not end clean.

The three gcell edges lie over the top of the east column's lowest fold
macro, where no vertical track is free; detailed routing ended with no
violation. The overflow stays above release 2.0's 13,268 tracks, and is
listed in ``signoff/pending`` with that figure.

Clock
-----

The narrow revision's new placement gives a tree whose mean ``clk`` arrival
is 2.564 ns as the ECO measures it, 0.141 ns earlier than release 2.1's, and
whose longest insertion is 2.803 ns. The base's root pad follows it
(``ECO_CLOCK_MEAN``), with an ``sg13g2_dlygate4sd1_1`` in place of release
2.1's ``sg13g2_dlygate4sd2_1``.

Sign-off on a clean checkout
----------------------------

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
2e83bc8, beside the lock folder, ran from 06:23 to 08:03 (6 threads, beside
CI until 06:55). The base passed, with every own check::

   SIGNOFF PASS rxbb-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   setup-before-eco: PASS: worst setup 0.513 ns before the eco, limit -0.10 ns
   slow   clk       17123     2.901     2.588     2.382   0.519
   clock_check: all limits met

The narrow revision met setup before the ECO (+0.096 ns) and every own check,
its clock check among them (2.803 ns, skew 0.441 ns, mean 0.024 ns before the
base's), but failed sign-off's electrical check::

   SIGNOFF FAIL rxbb-narrow (not signed off): 30 passed; failed: electrical; not applicable: rebuilt, levels, record
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer21797/X 310.8 fF (at most 300)

That net, from an ``sg13g2_buf_1`` north of CIR slot 3 to a buffer in the east
CIR pair's channel, was 511 um long before the ECO and 2,268 um after it. The
ECO's incremental route had left an overflow of 115 tracks and rerouted the
nets round it, this one among them, and the ECO's last timing still read the
parasitics of the routes before it. From commit 7b84e5f the ECO estimates
every net again from its global route with the fitted capacitance after
detailed routing, and repairs and routes once more where a driver misses a
limit. On the same narrow layout it found 43 misses and rerouted 351 nets,
and sign-off's checks read::

   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        30 of 30 items passed, 157 s
   figures: period_ns=6.0096 setup_slack_ns=0.16971 hold_slack_ns=0.097004

That second round buffered without timing: setup after the ECO fell from
+0.310 to +0.170 ns, and with the kit's Liberty to -0.027 ns, which the kit
timing check fails. From commit 4540dc3 the second round repairs timing after
the drivers. On the same layouts of both revisions it found 43 misses on the
narrow revision and 8 on the base, and sign-off's checks and the kit timing
read:

======================================  ==================  ==================
After the ECO                           Base                Narrow
======================================  ==================  ==================
sign-off electrical                     19 of 19 pass       19 of 19 pass
setup, slow, 0.1.3                      +0.514 ns           +0.291 ns
hold, fast, 0.1.3                       +0.099 ns           +0.097 ns
setup, slow, kit's 0.1.4                +0.465 ns           +0.100 ns
======================================  ==================  ==================

CI (``.ci/run`` on a clean checkout of commit
2e83bc8, with an empty HOME) passed in 33 minutes (1,955 s).

Sign-off of commit 4540dc3
--------------------------

``make release`` on a clean checkout of commit 4540dc3, beside the lock
folder, built the base to its ECO, and its sign-off run stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It had been given the record option, which sign-off refuses in a release run
(commit ac6f473 takes it out again). In the same checkout the narrow revision
was built to its ECO with ``make VARIANT=narrow final-eco``, and the sign-off
runs of ``make signoff SIGNOFF_RECORD=--record`` and the own checks were then
run by hand, one revision after the other. A first try ran them beside the
kit's deck with its extra rules on both revisions, and the machine ran out of
memory and killed the sign-off runs; the deck was stopped and the sign-off
runs started again alone. Both final DEF equal those of the trials above that
had the same ECO.

The sign-off runs and every own check passed on both revisions::

   SIGNOFF PASS rxbb-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS rxbb-narrow: 31 passed; not applicable: rebuilt, levels, record
   setup-before-eco: PASS: worst setup 0.513 ns before the eco, limit -0.10 ns
   setup-before-eco: PASS: worst setup 0.096 ns before the eco, limit -0.10 ns
   slow   clk       17123     2.906     2.591     2.389   0.517
   slow   clk       17123     2.785     2.553     2.358   0.427
   clk mean arrival at slow 2.553 ns, the base's 2.591 ns, -0.038 ns apart
   narrow-check: PASS

The base's longest insertion, 2.906 ns, lies on one register of the aligner
behind a clock-pin buffer that the ECO put in for slew; the next is 2.865 ns.
No own check is listed in ``signoff/pending``; its one row, the narrow
revision's overflow, names no check, and the congestion report that measures
it printed::

   total                                           3731     15405           15104              269
   capacity / (1 - largest adjustment)                                   0         3
   capacity 0 entries over a macro                                                 3

Before and after
----------------

======================================  ==================  ==================  ==================  ==================
Figure                                  Base, release 2.1   Base, 4540dc3       Narrow, rel. 2.1    Narrow, 4540dc3
======================================  ==================  ==================  ==================  ==================
setup before the ECO                    +0.323 ns           +0.513 ns           -0.191 ns           +0.096 ns
setup, slow                             +0.457 ns           +0.514 ns           +0.291 ns           +0.291 ns
hold, fast                              +0.100 ns           +0.099 ns           +0.101 ns           +0.097 ns
setup, kit's Liberty 0.1.4              +0.350 ns           +0.465 ns           +0.160 ns           +0.100 ns
``clk`` insertion, max                  2.899 ns            2.906 ns            3.010 ns            2.785 ns
``clk`` skew                            0.435 ns            0.517 ns            0.487 ns            0.427 ns
``clk`` mean, own script                2.676 ns            2.591 ns            2.705 ns            2.553 ns
overflow (short at the last round)      9,511 (0)           9,637 (17)          18,741 (1,101)      15,405 (81)
placed cells                            110,442             113,489             113,754             116,971
power at the workload                   116.4 mW            117.5 mW            119.8 mW            121.3 mW
idle ratio                              5.07%               5.02%               6.72%               5.69%
sign-off verdict                        PASS, 31 checks     PASS, 30 checks     PASS, 32 checks     PASS, 31 checks
======================================  ==================  ==================  ==================  ==================

Release 2.1's verdicts were to the release bars with the record check; these
runs wrote the record, so that check did not apply. The base's insertion
delay is 0.007 ns later than release 2.1's and its skew 0.082 ns wider, both
within the specification; its last global-route round ends with 17 edges
short of tracks where release 2.1's ended with none. The repairs with the
fitted capacitance add about 3,000 cells to each revision.

.. image:: 22-narrow-units.png
   :width: 480

The narrow revision's final layout, the standard cells coloured by unit
(``make VARIANT=narrow unit-picture``).

.. image:: 22-narrow-congestion.png
   :width: 480

The narrow revision's final global route (``make VARIANT=narrow
congestion-report``).

Not run
-------

``make release`` of these layouts did not run to its end, so no hand-off was
written from them. The kit's deck with its extra rules passed on the base's
final GDS of commit 2e83bc8 (3,186 s, 862 rules, no marker), whose ECO had one
round, and was stopped on both final GDS of commit 4540dc3. CI (``.ci/run`` on clean
checkouts with an empty HOME) passed on commit 2e83bc8 in 1,955 s and on
commit ac6f473, whose flow is that of 4540dc3, in 2,000 s.
