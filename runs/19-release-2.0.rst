Run 19: release 2.0
===================

Run 18's trial layouts met every closure target of release 2.0 but three:
the narrow revision's mean ``clk`` arrival was 0.220 ns earlier than the
base's (the specification allows 0.10 ns), its setup with the kit's Liberty
was +0.093 ns (aim +0.10 ns), and the project's timing script read the port
paths about 0.18 ns worse than sign-off. Each was fixed in the flow, the
layouts were rebuilt from the clock tree on a working tree of the commit that
followed (6 threads), and ``make release SIGNOFF_RECORD=--record`` then built
both revisions from a clean checkout of commit 1191864, signed them off and
wrote their hand-offs. The RTL is run 18's, frozen at 55a4a43.

Narrow clock arrival
--------------------

The narrow revision's die is a tenth narrower, so its tree is shorter. In
run 18 one delay cell at its root, chosen by the flow's estimate after the
tree, overshot by 0.115 ns and pushed the longest insertion over 3.0 ns. The
delay is now added in the ECO, on the routed layout and sign-off's
parasitics, where the mean arrival is measured as the base's was: between the
``clk`` port and the root buffer, the cell of five candidates that lands
nearest the base's figure, which the flow holds as a setting (2.996 ns, the
base's ECO figure at the slow corner with the late derate)::

   base    [INFO FLW-0966] mean clk arrival 2.996 ns
   narrow  [INFO FLW-0966] mean clk arrival 2.715 ns
   narrow  [INFO FLW-0968] sg13g2_dlygate4sd1_1 at the clk root: mean arrival 2.991 ns against the base's 2.996 ns

A cell at the root delays every sink alike, so the skew, the port budgets and
the SRAM clock lead stay as they were. The clock check of the narrow revision
now compares its final layout with the base's report and fails beyond 0.10
ns, which it does on a base report moved by 0.5 ns and on one without its slow
line (``make VARIANT=narrow clock-check-base-bad``). Final layouts, the
project's clock check, without derates::

   base     slow   clk       17123     2.817     2.641     2.518   0.299
   narrow   slow   clk       17123     2.947     2.674     2.584   0.364
   narrow   clk mean arrival at slow 2.674 ns, the base's 2.641 ns, +0.033 ns apart

The longest insertion, 2.947 ns, is 0.053 ns under the specification's 3.0 ns.

Setup with the kit's Liberty
----------------------------

The ECO repaired setup to 0.12 ns over the four corners it times, and the
narrow trial layout then read +0.093 ns with the kit's Liberty, 0.03 ns under
the ECO's own last figure, because the routed extraction differs from the
parasitics the ECO starts from. The ECO's setup margin is now 0.15 ns. With
the padded tree it took the narrow revision from 0.070 to 0.206 ns in its own
timing (424 buffers, 1,604 hold buffers, 4,119 nets rerouted, no router
violation), and ``make kit-timing`` reads +0.199 ns with the kit's Liberty.

The project's timing script
---------------------------

Run 18 traced release 1.2's 0.18 ns disagreement on ``fe_gain[0]`` to the
reference register of the port budgets, which the router's timer, on which
the script ran, takes with the early derate and the common path's credit,
and sign-off's timer with the late derate and no credit. The script now runs
on the timer that sign-off runs and writes its 100 worst endpoints of each
side. ``make timing-agree`` compares them with sign-off's slack at the same
endpoints, setup at the slow corner and hold at the fast one, and fails beyond
0.02 ns; it fails on a list with one slack moved by 0.05 ns, on a line it
cannot read and on a missing table (``make timing-agree-bad``)::

   timing-agree: base setup: worst 0.4872 ns (sign-off 0.4872 ns), largest difference on the script's worst 100 endpoints 0.0000 ns
   timing-agree: base hold: worst 0.0973 ns (sign-off 0.0973 ns), largest difference on the script's worst 100 endpoints 0.0000 ns
   timing-agree: narrow setup: worst 0.4084 ns (sign-off 0.4084 ns), largest difference on the script's worst 100 endpoints 0.0000 ns
   timing-agree: narrow hold: worst 0.1020 ns (sign-off 0.1020 ns), largest difference on the script's worst 100 endpoints 0.0000 ns

Sign-off on a clean checkout
----------------------------

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
22b0f3e, outside the working copy and with an empty ``build/``, ran from 03:10
to 04:47 (97 minutes, 6 threads): synthesis, both flows with their ECOs, the
whole sign-off run of each revision and the project's own checks. Both
revisions were signed off, and every own check passed::

   SIGNOFF PASS rxbb-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS rxbb-narrow: 30 passed; not applicable: lock, rebuilt, levels, record
   N/A   record       16 figures were written to runs/signoff.csv, not compared

The record was committed as 0d90f27. ``lock`` compares ``signoff/`` with a
lock folder beside the checkout, which a checkout outside the working copy
does not have; run 18's whole runs in the working copy passed it, and
``signoff/`` has not changed since. The own checks, base first::

   check_floorplan: all targets met
   ok:   apb port registers within 200.0 um of their pins, farthest 171.9 um (u_apb.apb_rdata\[1\]$_SDFFE_PP0P_ at apb_rdata[1], 75 registers)
   clock_check: all limits met
   reset-check final: RESET CHECK PASS: every output known from cycle -36, checked to cycle 619
   scan-check base_eco_6_final: SCAN CHECK PASS: 16 chains, 1378 shift edges
   idle-ratio: idle_ratio: ratio 5.99% (idle 4.373 mW over workload 73.033 mW), limit 15%
   ir_groups: group 0 VDD worst drop 1.139 mV, 0.095% of 1.2 V, limit 3%, at the group's macros 0.317 mV
   ir_groups: PASS
   kit-timing: setup and hold met
   timing-agree: base: within 0.02 ns of sign-off

with the base's final netlist proved equal to the RTL, and the narrow revision's, with its pin and macro check; its final netlist
was proved equal to the RTL and to the base's final netlist::

   clk mean arrival at slow 2.674 ns, the base's 2.641 ns, +0.033 ns apart
   clock_check: all limits met
   idle-ratio: idle_ratio: ratio 7.07% (idle 5.209 mW over workload 73.631 mW), limit 15%
   ir_groups: group 0 VDD worst drop 1.247 mV, 0.104% of 1.2 V, limit 3%, at the group's macros 0.317 mV
   narrow-check: 211 of 211 north, west and south pins at the base's places
   narrow-check: 66 of 66 east pins on the east edge, 66 at the base's y
   narrow-check: PASS
   timing-agree: narrow: within 0.02 ns of sign-off

Every bad-input case of these checks failed as it should, the new ones among
them (``clock-check-base-bad``, ``timing-agree-bad``, ``ir-groups-bad``). The
final DEF of each revision equals the working tree's above, and so do the GDS
once the dates in their headers are set aside.

The mutant check caught 29 of 30 and 18 of 20. Its survivors are of the kinds
that run 05 found no port-level test can see, and no test was added::

   note: survivor 21 (all): rtl/rxbb_sync.sv:14: g_lane[0].u_fold_lane.u_collar_set0.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_apb.u_sync_main.stage_2
   note: survivor 104 (control): rtl/rxbb_window.sv:333: u_window.position_valid stuck at 1 in '(pending && until_start <= 12'd12) || position_valid', in the logic of u_window.west_front_enable
   note: survivor 106 (control): rtl/rxbb_window.sv:151: u_window.until_start[11] stuck at 0 (Yosys's $dff, pin Q, bit 11 of 12)

Extra rules
-----------

The kit's deck with its extra rules (``make drc-extra``) ran on the working
tree's final GDS of each revision, which equal the sign-off run's but for
their dates, each in a memory group of its own (20 GB, 4 threads), beside the
sign-off run::

   base     PASS  drc          3 of 3 items passed, 3439 s
   narrow   PASS  drc          3 of 3 items passed, 2903 s

Each report reads ``ran 862 KLayout rules`` with no marker.

Release
-------

``make release`` on a clean checkout of commit 0d90f27, which adds the record
to 22b0f3e, ran from 04:37 to 06:14 (97 minutes, 6 threads) and signed both
revisions off to the release bars, the record check among them, with every own
check passing, then wrote both hand-offs::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxbb-base: 30 passed; not applicable: lock, frozen, rebuilt, levels
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS rxbb-narrow: 31 passed; not applicable: lock, rebuilt, levels
   560 figures compared, largest difference 0.0000 ns
   sdc_compare: setup and hold slack agree within 0.001 ns

The last two lines stand for all eight comparisons of the stand-alone
constraints (two modes and two corners for each revision). Its final DEF and
its hand-off GDS equal the record run's, the GDS once their dates are set
aside, so every figure above holds for the release. The release bars leave the
extra rules out at this size (``note: the kit's extra rules were not run``),
which the run above covers.

CI (``.ci/run`` on a clean checkout of 0d90f27, empty HOME) passed in 1,658 s
beside the release run. Its partial sign-off runs on the layouts took the
longest, the ``routing`` check 429 s on the base and 644 s on the narrow
revision, and the mutants took 428 s beside the layout.

Before and after
----------------

Release 1.2's figures are run 15's, those of release 2.0 this run's; 0.1.3
is the cells' Liberty that sign-off reads, 0.1.4 the kit's, timed by ``make
kit-timing`` on sign-off's parasitics. Setup and hold are in the functional
mode; the clock skew is sign-off's, the insertion delay the project's clock
check.

===============================  ===================  ===================  ===================  ===================
Figure                           Base 1.2             Base 2.0             Narrow 1.2           Narrow 2.0
===============================  ===================  ===================  ===================  ===================
setup, slow, 0.1.3               +0.306 ns            +0.487 ns            +0.231 ns            +0.408 ns
hold, slow, 0.1.3                +0.233 ns            +0.159 ns            +0.242 ns            +0.160 ns
setup, fast, 0.1.3               +1.956 ns            +2.241 ns            +2.029 ns            +2.305 ns
hold, fast, 0.1.3                +0.103 ns            +0.097 ns            +0.113 ns            +0.102 ns
setup, slow, 0.1.4               +0.045 ns            +0.327 ns            +0.130 ns            +0.199 ns
hold, slow, 0.1.4                +0.216 ns            +0.144 ns            +0.217 ns            +0.147 ns
setup, fast, 0.1.4               +1.822 ns            +2.201 ns            +1.896 ns            +2.265 ns
hold, fast, 0.1.4                +0.096 ns            +0.053 ns            +0.096 ns            +0.092 ns
setup before the ECO             -0.918 ns (1.1)      +0.500 ns            -0.403 ns (1.1)      +0.184 ns
``fe_gain`` output setup, slow   +0.311 ns            +1.002 ns            +0.569 ns            +1.194 ns
clock skew                       0.411 ns             0.300 ns             0.323 ns             0.411 ns
``clk`` insertion, longest       2.419 ns             2.817 ns             2.573 ns             2.947 ns
``clk`` mean arrival, slow       2.346 ns             2.853 ns             2.533 ns             2.835 ns
power at the workload            116.9 mW             117.8 mW             117.4 mW             118.6 mW
idle ratio                       6.42%                5.99%                6.48%                7.07%
static IR drop, VDD              0.20%                0.16%                0.26%                0.18%
IR drop, largest test group      n/a                  0.095%               n/a                  0.104%
synthesized cells                81,103               84,009               81,103               84,009
placed cells                     106,138              112,257              106,377              113,616
utilization                      56.5%                58.3%                62.8%                65.1%
wire length                      7,758,792 um         8,038,250 um         7,665,898 um         7,859,304 um
vias                             773,335              816,351              778,244              829,885
===============================  ===================  ===================  ===================  ===================

Release 1.2 was a change in metal on release 1.1's layouts, so its setup
before the ECO is release 1.1's (runs 12 and 13). The ``fe_gain`` outputs
regain their budget because the gain rule is now in the RTL and the port
registers stand at their pins.

.. image:: 19-narrow-units.png
   :width: 600

The narrow revision's final layout (``make VARIANT=narrow unit-picture``);
the base's is ``doc/layout.png``, unchanged from run 18.

Not run or open
---------------

* The global router's overflow over the adjusted capacity is as in run 18
  (10,809 and 13,268 tracks, none short of real tracks); the flow before
  routing did not change.
* The narrow revision's longest insertion, 2.947 ns, is 0.053 ns under the
  specification's 3.0 ns.
* The three mutants above survive without a test.
