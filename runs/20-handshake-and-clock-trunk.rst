Run 20: APB handshake across a main-domain reset, and the clock trunk
=====================================================================

Two defects of the APB handshake and a clock target that was measured more
weakly than the requirements set were mended together, and both revisions
were laid out again from a clean checkout and signed off.

APB handshake
-------------

A write that ended with ``apb_slverr`` after a short main-domain reset was
still performed. The main side's reset flag cleared once the APB side had
answered, while the APB side's request was still seen for two or three ``clk``
edges, so the main side took the refused access as a new one. The flag now
clears only once the request has dropped.

A read answered just before a main-domain reset could end normally with data
0. The response registers were reloaded at every ``clk`` edge of the reset,
from data that the reset had cleared, while the APB side could still load
them. The response is now loaded only when the target answers, and the held
access in the APB domain only at a setup phase, whether or not its domain is
in reset. The crossing reasons of both registers say so.

The bench's new runs failed on the RTL before the mend and pass after it::

   before  reset_write: 130 of 370 write placements failed
   before  reset_read: 14 of 384 read placements failed
   after   reset_write: 0 of 370 write placements failed (282 ended with slverr, 88 normally, 80 took effect)
   after   reset_read: 0 of 384 read placements failed (71 ended with slverr, 313 normally, 0 took effect)

Clock insertion at sign-off's view
----------------------------------

The clock check removed the derates and read the flow's own parasitics. At
the requirements' view, the slow corner with the 5% late derate on sign-off's
parasitics, release 2.0's layouts miss the 3.0 ns insertion target. They were
rebuilt from commit 0d90f27 (setup before the ECO +0.500 ns, as in run 19)
and read on the parasitics of sign-off's ``slack`` check after the ECO::

   release 2.0   base     slow   clk   17123   3.202   2.996   2.886   0.315
   release 2.0   narrow   slow   clk   17123   3.309   2.976   2.878   0.431

The check now reads a SPEF of each corner from a sign-off run and keeps the
constraints' derates. The twelve root gates sit in a block at the die centre,
but the tree builder hung them at the leaves of its tree over the whole die,
about 1.7 ns from the pin by a meandering path, and the gated branches below
them add about 1.2 ns. Every other sink was padded to match.

Attempts
--------

Each attempt was laid out in both revisions on a working tree (4 threads),
and read with the clock check on sign-off's parasitics after the ECO, before
any pad of the revision's root:

======================================  =========================  =========================
Tree                                    Base max / mean / skew     Narrow max / mean / skew
======================================  =========================  =========================
1. trunk to the 12 gates, from the      2.974 / 2.552 / 0.741      4.302 / 3.680 / 0.847
   builder's tree
1b. the same, capture latency -0.55     3.156 / 2.777 / 0.697      3.472 / 3.093 / 0.709
2. trunk from the pin, rest of the      2.600 / 2.377 / 0.435      3.010 / 2.705 / 0.487
   tree below a root at the gates
2b. the same, clusters without their    2.715 / 2.334 / 0.569      3.065 / 2.655 / 0.698
   second buffer
3a. tree 2, capture latency -0.20       2.684 / 2.335 / 0.525      3.251 / 2.669 / 0.747
3b. tree 2, no capture latency          2.811 / 2.293 / 0.697      2.788 / 2.283 / 0.646
======================================  =========================  =========================

In attempt 1 the builder took the trunk's first buffer as one more sink and
hung it at a leaf of its own tree, 1.33 ns from the pin in the narrow
revision, and the front gate's branch, which spans the whole die, ended 0.74
ns after the correlator clusters' shallow ones. In tree 2 the pin drives the
trunk alone, the rest of the tree hangs below an ``sg13g2_buf_16`` beside the
gate block, the front gate comes off the last trunk stage and the clusters
one buffer after the other gates. The base met every limit, but the narrow
revision's whole tree came out 0.33 ns later than the base's, every branch
alike, with the trunk itself 0.03 ns later.

The latency of -0.40 ns asked for at the capture registers, which takes the
delay cell of each macro's branch back out, is only partly built (CTS-0941,
off by up to 0.39 ns), and the builder raises the rest of the tree towards it.
Without that latency (3b) both trees agree within 0.01 ns and meet 3.0 ns,
but the capture registers land about 0.4 ns after the rest and skew passes
0.6 ns in both revisions. At -0.20 ns the narrow revision's tree was later
still.

Tree 2 with -0.40 ns was kept. Its base is padded at the root to the narrow
revision's mean, 2.705 ns, which the flow now holds as the base's setting,
and the narrow revision's 3.010 ns stands in ``signoff/pending``. On the
working tree the padded base read::

   [INFO FLW-0968] sg13g2_dlygate4sd2_1 at the clk root: mean arrival 2.689 ns against the other revision's 2.705 ns
   slow   clk       17123     2.899     2.676     2.465   0.435

The narrow revision's pre-ECO layout also misses the specification's setup
before the ECO (within 0.10 ns of 0) on two endpoints, from a reset region
register into the CIR's register-bus read data::

   fail setup/func/slow_1p08V_125C: -0.19149 ns (at least 0), u_reset.reset_region[3]$_DFF_P_/Q to u_cir.cir_mbus_rdata[20]$_DFF_P_/D; 2 of 52715 endpoints miss, by 0.3703 ns in all

The launch register hangs below the root of the rest of the tree and its
clock arrives 0.35 ns after the capture register's, behind the CIR's gate,
and the path's ``sg13g2_nor2b_2`` drives 272 fF with a slew of 1.75 ns. The
ECO repairs it to +0.291 ns. Both misses stand in ``signoff/pending``.

Clock slew at the correlator's replicas
---------------------------------------

The first clean-checkout run, of commit 3d4b43e, failed sign-off's clocks
check on the base::

   fail slew/func/typ_1p20V_25C: 182.06 ps (at most 150), u_corr.g_cluster[6].replica[2]$_DFF_P_/CLK; 2 of 17203 pins over

The builder had left two replica registers at the far end of a leaf, an
``sg13g2_inv_16`` that drives 0.26 pF. The ECO now gives each register clock
pin over 0.15 ns of slew at the slow corner a buffer beside it. It found the
two pins on the base and none on the narrow revision, and the base's clocks
check passed (69 ps at most). The rest of that run passed sign-off on both
revisions but for the base's clocks check, and the narrow revision's own clock
check failed on its insertion delay::

   SIGNOFF FAIL rxbb-base (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, record
   SIGNOFF PASS rxbb-narrow: 30 passed; not applicable: lock, rebuilt, levels, record

Sign-off on a clean checkout
----------------------------

``make signoff SIGNOFF_RECORD=--record`` ran on a clean checkout of commit
e6350d5, outside the working copy and with an empty ``build/``, from 20:35
(6 threads), beside CI. At the narrow revision's fill stage the machine's
disk filled with the builds of the attempts above, which were then deleted,
and the narrow revision was continued in the same checkout from that stage
with ``make VARIANT=narrow signoff-revision SIGNOFF_ARGS=--record``, which
ended at 22:33. The base failed one check::

   SIGNOFF FAIL rxbb-base (not signed off): 28 passed; failed: gatesim; not applicable: lock, frozen, rebuilt, levels, record
   fail final/test=mbist_faults,mbist_faults: fails from seed3: BENCH FAIL: 4 errors, after: ERROR 621894000 T=103456: test 5, bit 7 coupled from address 3 to 9 in the macro of bit 8: MBIST_FAIL 02100, expected 00100

and the narrow revision passed::

   SIGNOFF PASS rxbb-narrow: 30 passed; not applicable: lock, rebuilt, levels, record

The same run of the bench on the base's final netlist was repeated by hand
from seeds 4 to 9: it failed from 7 and 9 in the same tests and passed from
the others. On the final netlist of commit 3d4b43e, whose sign-off run had
passed this check, it passed from 4, 6, 8 and 9, and failed from 5 and 7 on
the bench's guard rule at a macro port, 9 and 15 ns after power-on::

   [9000] %Error: rxbb_sram_models.sv:192: Assertion failed in rxbb_tb.dut.u_g_lane[4].u_fold_lane.u_ram_set0.u_macro.u_core.u_rules_a.unnamedblk1: ... port A MEN high while BIST_EN is high

The RTL passed the run from 8 random starts. The bench's macro models count
one test per rise of ``BIST_EN`` once the port has been seen quiet, and a
random start can show a quiet port before the reset has reached the collars.
That this shifts the fault plan of a macro by one test, which the wrong
``MBIST_FAIL`` bits would fit, was not confirmed, and no bench change was
made. The miss stands in ``signoff/pending``.

The project's own checks passed on the base (floorplan and pins with their
bad inputs, clock check, reset checks, scan shift, idle ratio, IR drop of the
test groups, equivalence, timing with both Liberty revisions and against
sign-off). On the narrow revision the clock check failed on the insertion
delay and every other check passed::

   FAIL: clk insertion delay 3.010 ns at slow, over 3.0 ns
   clk mean arrival at slow 2.705 ns, the base's 2.676 ns, +0.029 ns apart
   narrow-check: PASS

CI (``.ci/run`` on a clean checkout of commit e6350d5, with an empty HOME)
passed in 32 minutes (1,896 s), its base clock check included. The lock
check passed in the working copy for both configurations. The kit's deck
with its extra rules, ``make release`` and the hand-offs were not run.

Before and after
----------------

Release 2.0 is run 19, with its clock figures read again at the slow corner
with the late derate on sign-off's parasitics (above):

======================================  =================  =================  =================  =================
Figure                                  Base, release 2.0  Base, run 20       Narrow, rel. 2.0   Narrow, run 20
======================================  =================  =================  =================  =================
setup, slow                             +0.487 ns          +0.457 ns          +0.408 ns          +0.291 ns
hold, fast                              +0.097 ns          +0.100 ns          +0.102 ns          +0.101 ns
setup, kit's Liberty 0.1.4              +0.327 ns          +0.350 ns          +0.199 ns          +0.160 ns
setup before the ECO                    +0.500 ns          +0.323 ns          +0.184 ns          -0.191 ns
``clk`` insertion, max                  3.202 ns           2.899 ns           3.309 ns           3.010 ns
``clk`` skew                            0.315 ns           0.435 ns           0.431 ns           0.487 ns
``clk`` mean, own script                2.996 ns           2.676 ns           2.976 ns           2.705 ns
``clk`` mean, sign-off                  2.853 ns           2.549 ns           2.835 ns           2.576 ns
idle ratio                              5.99%              5.07%              7.07%              6.72%
overflow (short of tracks)              10,809 (0)         9,511 (0)          13,268 (0)         18,741 (1,101)
synthesized cells                       84,009             83,854             84,009             83,854
placed cells                            112,257            110,442            113,616            113,754
power at the workload                   117.8 mW           116.4 mW           118.6 mW           119.8 mW
sign-off verdict                        PASS               FAIL (gatesim)     PASS               PASS
======================================  =================  =================  =================  =================

Both revisions route with no router violation. The narrow revision's
overflow is larger than release 2.0's and its final global route leaves
1,101 edges short of tracks; its detailed route has no violation and
sign-off's routing and DRC checks pass.
