Run 18: trial layouts of release 2.0 with the memory self-test
===============================================================

The RTL of release 2.0 adds the memory self-test (a controller and 19 collars)
and holds ``FE_GAIN`` writes while ``fe_rx_en`` is high. Both revisions were
laid out from its netlist with the flow of run 16 (pins from release 1.1's
lists, port registers fixed at their pins, weak drivers of long nets
buffered), on working trees of the integration branch, 6 threads, through
detailed routing, GDS and the timing ECO, with sign-off's ``slack`` check on
each routed layout before the ECO. The figures are at the slow corner with the
flow's Liberty, except where named.

Synthesis
---------

======================  ===================  ===================
Quantity                Release 1.2 RTL      Release 2.0 RTL
======================  ===================  ===================
cells                   81,122               84,028
flops                   16,057               16,883
standard-cell area      n/r                  1,476,442 um2
flops of the self-test  none                 775
======================  ===================  ===================

The release 1.2 column is the same synthesis of commit df37623. The test logic
and the RTL changes with it add 2,906 cells (3.6%) and 826 flops; 775 flops
carry the controller's or a collar's name (the controller 335, the collars
440). Synthesis keeps no names on gates, so the test logic's gates are
counted in the difference only. The other 51 flops include the six
requested-gain flops and the fold lanes' 42 further copies of their transport
selects (below).

Global route and the fold lanes
-------------------------------

The first global route of the base, with the test logic in and the flow of
run 16 before its final commit, read -0.43 ns on a fold lane's add::

   g_lane[3].u_fold_lane.transport_set$_DFF_P_/Q (sg13g2_sdfrbpq_1)  0.19 pF  slew 1.23  1.15  4.02
   _073562_/X (sg13g2_or2_2)                                                  slew 0.18  0.62  4.84
   ...                                                                                       8.58 ^ write_data[15]/D
   slack (VIOLATED)                                                                          -0.43

One register drove the set select of all 32 multiplexers in front of the
adder, and those lie along the 700 um pin edges of both macros of the lane.
The RTL now keeps one copy of the first-symbol and set selects for each byte
(``transport_first_byte``, ``transport_set_byte``), so each copy drives eight
multiplexers. The next global route read +0.42 ns with the same flow. This is
the one RTL change made for timing before the freeze.

The collars put 15 connected BIST pins on each fold buffer's port A and 45 on
its port B, on the pin edge inside the 100 um lane channel. The lane channels
did not overflow: every region of the router's congestion report lies in the
gap between the two fold columns, at the context macros' east end and between
the CIR pairs, as in release 1.1.

.. image:: 18-base-congestion.png
   :width: 600

Results
-------

=============================================  ==================  ==================
Figure                                         Base                Narrow
=============================================  ==================  ==================
placed WNS, the flow's report                  -0.04 ns            -2.39 ns
global-route WNS, the flow's report            +0.10 ns            +0.20 ns
global-route overflow, adjusted (real)         10,809 (0)          13,268 (0)
routed setup before the ECO, sign-off          +0.500 ns           +0.184 ns
routed hold before the ECO, sign-off           +0.070 ns           +0.071 ns
router DRC, antenna                            0, 0                0, 0
standard cells after routing                   112,257             113,290
standard-cell area, utilization                2,012,034 um2, 58%  2,026,492 um2, 65%
farthest port register from its pin            172 um (apb)        172 um (apb)
idle over sustained power                      5.99%               7.07%
=============================================  ==================  ==================

The placed figures are the flow's report over its four corners with ideal
clocks. The narrow revision's -2.39 ns is ``scan_en``, from its pin in the
south, into the ADC port registers fixed at the west edge; the repair after
the clock tree closes it, as it closed the same input's paths into the NB port
registers in run 16. Both revisions meet the specification's
-0.30 ns at global route, and the routed layouts meet setup before the ECO by
a margin (release 1.1: -0.918 and -0.403 ns), so the ECO has no setup to
repair.

Overflow is counted as in the table of runs: the router's use over the
capacity that the layer adjustments leave, and in brackets the edges short of
real tracks in the route's final state. Both revisions end with no edge short
of tracks and route with no violation. The adjusted overflow is not zero: 99%
of the base's lies in the 80 um gap between the fold columns, blocked for
cells, where the vertical wires from the aligner in the west strip to the east
column's lanes and those between the correlator's north and south parts pass
on Metal2 and Metal4. Two trials at global route did not remove it: a region
adjustment of 0.15 for Metal2 over the gap (12,422 tracks) and a Metal2
adjustment of 0.40 everywhere (5,534 tracks, still with 3,416 on Metal2).
Neither was kept.

Static IR drop at each test group's activity
--------------------------------------------

``make ir-groups`` (run 17's method) on each revision's final layout, with
sign-off's power of the sustained workload on the same layout (``signoff run
--only power``: 117.96 mW base, 118.53 mW narrow). The base's lines::

   ir_groups: group 0 power 58.518 mW, macros 31.510 mW, the group's macros 31.508 mW, standard cells 27.009 mW
   ir_groups: group 0 VDD worst drop 1.139 mV, 0.095% of 1.2 V, limit 3%, at the group's macros 0.317 mV
   ir_groups: group 3 VDD worst drop 1.126 mV, 0.094% of 1.2 V, limit 3%, at the group's macros 0.859 mV
   ir_groups: PASS

=====  =======  =======  =======  =======  =======  =======
Group  Base                       Narrow
-----  -------------------------  -------------------------
\      Power    VDD      VSS      Power    VDD      VSS
=====  =======  =======  =======  =======  =======  =======
0      58.5 mW  0.095%   0.092%   59.7 mW  0.104%   0.099%
1      58.5 mW  0.094%   0.092%   59.7 mW  0.104%   0.099%
2      48.2 mW  0.094%   0.092%   49.4 mW  0.104%   0.101%
3      54.5 mW  0.094%   0.092%   55.8 mW  0.104%   0.099%
=====  =======  =======  =======  =======  =======  =======

Every group draws about half the sustained workload's power or less, and
drops under a twenty-fifth of the 3% limit. The activity is run 17's: the group's
macros at one access a cycle, their gates open, and the idle activity
elsewhere, so the controller, pipeline and collars keep their idle (gated)
activity and are not counted. The macros' accesses are set on their
functional pins, since the Liberty gives the BIST clock the same access
energies.

Clock tree and the project's checks
-----------------------------------

``make clock-check`` on both final layouts, after the ECO, at the slow
corner::

   base     slow   clk       17123     2.817     2.641     2.518   0.299
   narrow   slow   clk       17123     2.695     2.421     2.332   0.362

Both meet the specification's skew and insertion limits and the SRAM clock
lead (``clock_check: all limits met``). The narrow revision's mean arrival is
0.220 ns earlier than the base's, outside the 0.10 ns that the specification
allows; on release 1.x's netlist with run 16's flow it was 0.619 ns later, so
the difference follows the placement and is not yet held by the flow.

One trial padded the narrow revision's clock root with delay cells after the
tree, to the base's mean arrival as the flow's estimate measures it (3.070 ns
with the late derate). One ``sg13g2_dlygate4sd2_1`` moved the narrow mean at
the final layout to 2.756 ns, 0.115 ns after the base's, but its longest
insertion to 3.242 ns, over the specification's 3.0 ns, its skew to 0.580 ns
and its setup before the ECO to -0.092 ns; why the longest insertion grew by
more than the mean was not traced. It was not kept.

On the base, ``make reset-check reset-check-final scan-check`` passed: every
output known from cycle -37 on the RTL and the synthesized netlist and from
cycle -36 on the final netlist, and the shift through 16 chains of 16,883
flops of the placed netlist (1,378 shift edges), the test registers among
them. ``make equiv`` proved the base's final netlist equal to the RTL. On the
narrow revision, ``make reset-check-final scan-check`` passed on its final
netlist after the ECO (outputs known from cycle -36, 16 chains, 1,378 shift
edges).

Whole sign-off runs
-------------------

``signoff run signoff/rxbb.toml -D variant=base`` on the base's trial layout
after the ECO, from the integration branch's working tree, passed 30 checks,
the function (bench, gate-level runs on both netlists with the bench's own
macro models, mutants, coverage and the faults check), equivalence,
crossings, timing at every corner, the grid, IR drop, DRC and LVS among them,
and failed only ``record``, whose figures are release 1.x's::

   figures: synth_cells=84009 cell_area_um2=2.012e+06 wire_length_um=8.0383e+06 power_mw=117.81 setup_slack_ns=0.48722 hold_slack_ns=0.097326
   FAIL  record       12 of 18 items passed, 0 s
           fail setup_slack_ns: 0.48722, recorded as 0.24104 (within 0.12)
           fail synth_cells: 84009, recorded as 81103 (within 1.62e+03)
   SIGNOFF FAIL rxbb-base (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

The same run of ``signoff/rxbb_narrow.toml`` on the narrow revision's trial
layout passed 31 checks, its ``frozen`` check against the base's final
layout among them, and failed only ``record``::

   figures: synth_cells=84009 cell_area_um2=2.0265e+06 wire_length_um=7.8501e+06 power_mw=118.53 setup_slack_ns=0.27119 hold_slack_ns=0.10194
   SIGNOFF FAIL rxbb-narrow (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

The record is renewed by the sign-off run of release 2.0 on a clean checkout,
not by this trial.

Kit Liberty and the project's timing script
-------------------------------------------

``make kit-timing`` on each final layout with sign-off's parasitics, in
``func``::

   revision  corner   base setup  base hold   narrow setup  narrow hold
   0.1.4     slow      0.3269      0.1444      0.0930        0.1465
   0.1.4     fast      2.1153      0.0520      2.1806        0.0921
   0.1.3     slow      0.4871      0.1598      0.2709        0.1599
   0.1.3     fast      2.1476      0.0973      2.2164        0.1022

With the kit's Liberty the base keeps +0.327 ns of setup at the slow corner,
above the aim of +0.10 ns, and the narrow revision +0.093 ns, just under it,
on the CIR store's newest-slot register into the detector's magnitude
(``u_cir.newest_slot[1]`` to ``u_fpd.absolute_q[22]``). With the flow's
Liberty the script's worst setup and hold equal sign-off's on the worst path,
an internal one in both revisions (base +0.4871 against +0.48722 ns, narrow
+0.2709 against +0.27119 ns).

Release 1.2's 0.18 ns disagreement on the ``fe_gain[0]`` output was traced on
run 15's base change layout and parasitics, with the script's inputs: the
script reads +0.1300 ns and sign-off +0.311 ns, on the same data path (arrival
4.9824 and 4.9823 ns). The difference is the reference of the output budget.
The constraints take the register nearest the mean ``clk`` arrival as the
reference pin. Each session picked its own register (``u_corr.drain_base[6]``
in the script's, ``u_corr.g_lag[20].u_lag.sum_i[9]`` in sign-off's), both at
the mean arrival of 2.346 ns. The script times that pin as a capture clock,
with the early derate and the common path's credit (2.2283 + 0.0545 ns, 2.2283
being 0.95 x 2.3456), and sign-off with the late derate and no credit (2.4638
ns, 1.05 x 2.3465), which makes 0.181 ns. Every port budget is affected in the
same way, by about a tenth of the insertion delay less the credit, so the
script reads the port paths that much worse than sign-off; internal paths
agree. Holding the script to sign-off within 0.02 ns on the worst 100
endpoints needs the same reference in both, which is not done yet.

Not run or open
---------------

* The adjusted global-route overflow above is not zero.
* The narrow revision's clock arrives 0.220 ns earlier than the base's at the
  slow corner, against the specification's 0.10 ns.
* No hand-off, no sign-off run on a clean checkout, and the record of sign-off
  figures is still release 1.x's.
* The narrow revision's setup with the kit's Liberty (+0.093 ns) is under the
  aim of +0.10 ns.
