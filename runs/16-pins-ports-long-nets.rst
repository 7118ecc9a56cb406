Run 16: pins from the contract, port registers at their pins, weak drivers of long nets
=======================================================================================

Release 2.0 lays both revisions out again from a new netlist. This run
prepares the flow on the current netlist (81,103 cells, the RTL of release
1.1) in three trials of ``make place``, ``make route`` and ``make final`` for
each revision, on 6 threads, with sign-off's ``slack`` check alone on each
routed layout before the ECO. No ECO was run. The reference is release 1.2's
build of release 1.1's layouts (run 14), read with the same scripts.

Trial 1 places the pins from release 1.1's pin lists and fixes the port
registers at them. Trial 2 adds the buffering of weak drivers before global
routing. Trial 3 buffers them after global placement too, registers included
(commit c9e3bc6). Trials 1 and 2 ran on working trees of commits 3271e7c and
9ab095b, and trial 1 on the base alone.

Pins and port registers
-----------------------

``flow/pins.tcl`` now reads the revision's pin list and places each pin with
``place_pin`` at its centre and layer. All 277 signal pins of both revisions
match their lists in ``make check``, and ``make check-pins-bad`` still fails
its three bad inputs. The narrow stage places every pin from the narrow list.

The new section of ``scripts/check_floorplan.tcl`` finds the port registers on
the placed DEF. On release 1.2's placements it fails four of five groups::

   MISS: adc port registers within 200.0 um of their pins, farthest 1503.6 um (u_adc_in.sample_valid$_SDFF_PP0_ at adc_valid, 145 registers)
   MISS: fe port registers within 200.0 um of their pins, farthest 2816.7 um (u_window.fe_gain\[4\]$_DFFE_PP_ at fe_gain[4], 7 registers)
   MISS: nb port registers within 200.0 um of their pins, farthest 645.1 um (u_nb_rx.nb_ready$_DFF_P_ at nb_ready, 66 registers)
   MISS: apb port registers within 200.0 um of their pins, farthest 542.0 um (u_apb.access_target\[1\]$_DFF_P_ at apb_addr[2], 76 registers)

Tracing through buffers and inverters alone reaches no ADC register, because
synthesis puts an ``sg13g2_and2_1`` for the synchronous reset in front of
each sample register's D, so the trace also passes the one gate in front of a
D. ``flow/anchors.tcl`` fixes the 220 registers so found in the nearest free
rows to their pins. Its first version kept the last free site it tried rather
than the nearest, and put ``fe_gain[4]`` 2,415 um from its pin. ``make
check-ports-bad`` fails the check on ``fe_gain[0]``'s register moved to the
middle of the die (1,704 um).

The spare grid lost one point to the port registers, and the ports' registers
lay 126 to 214 um from the nearest group in release 1.2. Two groups now stand
along the core side of each edge's block of port registers, 160 groups in
all, and every port register lies within 111 um of a group in both
revisions.

Weak drivers of long nets
-------------------------

On release 1.2's base the worst path at global route, timed with the slow
Liberty, runs from ``g_lane[0].u_fold_lane.read_set_capture`` to
``u_corr.g_cluster[5].replica[1]``::

   1    0.254    3.781    3.079    8.120 ^ _106209_/Y (sg13g2_o21ai_1)
                                    -0.961   slack (VIOLATED)

The gate and the register stand 403 um apart (Manhattan), and neither moved
after placement. Routed globally again from the tree's database, the
same net carries 116 fF, 1.75 ns of slew (under the Liberty's 2.51 ns) and
+0.572 ns of slack, so the repair after global routing had nothing to do, and
its setup repair began at +0.201 ns. Hold repair then added 1,169 buffers,
many at the fold macros' data inputs in the lane channels, and after the
incremental reroute that follows it the net carried 254 fF. No repair runs
after that reroute. ``flow/long_nets.tcl`` buffers
every net of a drive 1 or 2 driver with a load beyond 250 um and a slew over
0.5 ns in the placement estimate. Trial 1's base still missed by a fold read
path before the ECO, through an inverter chain (``sg13g2_inv_2`` into 342 fF)
and an ``sg13g2_o21ai_1``::

   fail setup/func/slow_1p08V_125C: -0.017284 ns (at least 0), g_lane[0].u_fold_lane.read_set_capture$_DFF_P_/Q to u_corr.g_cluster[4].replica[26]$_DFF_P_/D; 1 of 49168 endpoints miss

Before global routing (trial 2) the step buffered 1,073 nets of the base and
942 of the narrow revision. The narrow revision then read -0.369 ns at global
route, behind ``u_corr.g_cluster[6].replica[36]`` driving 506 fF itself, and
the base's placement missed the specification's -0.30 ns by 12 ps on
``u_sched.sched_mbus_rdata[0]``, behind an ``sg13g2_a22oi_1`` into 138 fF. In
trial 3 the step takes registers too and runs before the placement repair as
well: 1,955 and 528 nets on the base, 1,775 and 606 on the narrow revision.

Before and after
----------------

Slack is at the slow corner with the flow's Liberty (0.1.3): placement and
global route from the flow's databases with the placement and global-route
estimates, routed from the final database with the flow's SPEF, and
sign-off's ``slack`` check on the final GDS before the ECO. Overflow is that
of the first global route; every edge had free tracks and detailed routing
ended with no violation in every trial.

=================================  ==========  ==========  ==========  ==========
Base                               Rel. 1.2    Trial 1     Trial 2     Trial 3
=================================  ==========  ==========  ==========  ==========
placed WNS, TNS ns                 -0.041,     -0.312,     as 1        -0.241,
                                   -21.13      -21.58                  -21.43
global route WNS, TNS ns           -1.455,     +0.088, 0   +0.434, 0   +0.020, 0
                                   -47.60
global route overflow, tracks      13,669      8,429       8,393       8,156
routed WNS, flow's SPEF ns         -0.488      +0.298      +0.280      +0.438
sign-off setup before ECO ns       -0.918      -0.017      +0.160      +0.327
sign-off hold before ECO ns        +0.077      +0.044      +0.058      +0.039
farthest port register um          2,817 (fe)  173 (apb)   as 1        173 (apb)
=================================  ==========  ==========  ==========  ==========

=================================  ==========  ==========  ==========
Narrow revision                    Rel. 1.2    Trial 2     Trial 3
=================================  ==========  ==========  ==========
placed WNS, TNS ns                 -3.607,     -1.147,     -1.120,
                                   -666.61     -99.89      -101.51
global route WNS, TNS ns           -2.055,     -0.369,     +0.189, 0
                                   -3.22       -1.14
global route overflow, tracks      13,176      16,830      19,117
routed WNS, flow's SPEF ns         -0.035      +0.502      +0.489
sign-off setup before ECO ns       -0.403      +0.319      +0.234
sign-off hold before ECO ns        +0.068      +0.048      +0.069
farthest port register um          2,541 (fe)  173 (apb)   173 (apb)
=================================  ==========  ==========  ==========

The farthest port registers by group (Manhattan, pin centre to cell centre):

=====  ==============  ==============  ==================  ==============
Group  Base, rel. 1.2  Base, trial 3   Narrow, rel. 1.2    Narrow, trial 3
=====  ==============  ==============  ==================  ==============
adc    1,504 um        83 um           1,410 um            83 um
fe     2,817 um        84 um           2,541 um            84 um
nb     645 um          74 um           315 um              74 um
apb    542 um          173 um          713 um              173 um
irq    152 um          135 um          99 um               135 um
=====  ==============  ==============  ==================  ==============

The standard-cell area after routing is 1.924 mm2 in the base (57%
utilization) and 1.966 mm2 in the narrow revision (64%), against 1.900 mm2 in
release 1.2.

Open and unchecked
------------------

* The narrow revision's placed slack, -1.120 ns, misses the specification's
  -0.30 ns, on ``scan_en`` into the SCE pins of ``u_nb_rx.port_data`` at the
  east edge through a chain of about 40 repair buffers. The repair after the
  tree closes it, as in every narrow run before (run 10 read -0.63 ns).
* The narrow revision's overflow at the first global route rose from 13,176
  to 19,117 tracks, 11,239 of them in the gap between the fold columns against
  6,361 in release 1.2, and 2,894 against 971 in the corridor north of the CIR
  store. No edge lacked tracks and detailed routing was clean. A trial of
  commit c9e3bc6 with both buffering hooks emptied, stopped at global route,
  read 17,465 tracks and +0.183 ns, so most of the rise comes with the new
  placement around the fixed port registers and about 1,650 tracks with the
  buffers after placement. Why the new placement crowds the gap was not
  traced; the base's overflow fell from 13,669 to 8,156.
* Trial 3's narrow revision reads 0.085 ns less setup before the ECO than
  trial 2, and its global route reads more overflow; the buffering after
  placement was kept for the base's placement target.
* ``make clock-check`` passed on both final layouts of trial 3, but the mean
  ``clk`` arrival at the slow corner is 2.078 ns in the base and 2.697 ns in
  the narrow revision, 0.619 ns apart against the specification's 0.10 ns
  (0.187 ns in release 1.2). The narrow tree has 3,600 buffers and 2.75 to
  2.93 ns of latency, against 3,231 and 2.18 to 2.38 ns in the base. The cause
  was not traced.
* No ECO, whole sign-off run or other own check was run on these layouts, so
  hold after the ECO and the narrow revision's frozen checks are unchecked.
  Of the own checks, ``make check``, ``check-pins-bad``, ``check-ports-bad``
  and ``check-spares-bad`` (base) and ``narrow-check`` passed.
* The memory self-test of release 2.0 is not in this netlist, so its 3,000 to
  5,000 cells may move every figure above.
