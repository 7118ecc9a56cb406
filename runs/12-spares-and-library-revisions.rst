Runs 12 and 13: spare cells and both cell library revisions
============================================================

Runs 12 (base) and 13 (narrow revision) are ``make signoff
SIGNOFF_RECORD=--record`` on a clean checkout of commit e09e044. They add the
spare array to both revisions, repair on both revisions of the cells' Liberty,
and time the final layouts with the kit's revision. The RTL and the
synthesized netlist (81,103 cells) are those of runs 09 and 10. Both revisions
passed sign-off (SIGNOFF PASS, 29 checks for the base, 30 for the narrow
revision with ``frozen``), and every own check passed on both, the new ones
included. The trials on the way ran on a working tree of the same scripts and
are not repeatable from a commit.

Spare array
-----------

The first array had four groups on each lane channel's centre line and a
180 um grid elsewhere, 142 groups. The floorplan check failed on the CIR
store's capture registers, which sit in the CIR channel between two macro
bands that no grid point reaches::

   MISS: farthest cell from a spare group 307.1 um (u_cir.g_slot\[2\].u_ram.u_macro_2526), limit 200 um

Rows of three groups in each CIR channel and four in the context channel took
it to 198 um (152 groups). The narrow revision, whose corridor between the CIR
store and the fold column fills with correlator cells, then failed::

   MISS: farthest cell from a spare group 203.8 um (_080825_), limit 200 um

at (1,705, 401) um, 203 um from the nearest group. Both grid points beside
the corridor fall on halos, so three groups went onto its centre line. With
155 groups the farthest cell is 180.0 um from a group in both revisions.

The narrow stage met four faults before it kept the base's spares. The rows
that held fixed spares were not cut at the macros (``ODB-0386 ... contains 88
placed instances and will not be cut``), so the spares stand aside while the
rows are cut. A FIRM instance cannot be moved (``ODB-0359``), so a moved group
is unfixed for the move. Group 043, east of the CIR store, found no room within
200 um (``FLW-0979``), since the store's halo reaches the narrow core's edge,
so the search widens to 400 um. A moved group then landed in the CIR channel
and took the place of a capture register (``FLW-0941 no room for
u_cir.captured[141] beside u_cir.g_slot[2]``), so moved groups keep out of the
macro channels. In run 13, 22 groups moved into the core.

The scan check failed on the spare flops (``scan_chains: FAIL: 304 of 16361
scan flops lie on no chain``). It now leaves a spare flop off the chains when
its SCE is driven by a tie-low cell, and fails otherwise (bad case
``tests/cases/scan_spare_enable.sed``).

Sign-off's checks took the spares without an entry: ``constrained``,
``clocks``, ``equiv``, ``electrical`` and ``lvs`` passed with every spare
connected as built.

Both Liberty revisions
----------------------

The new script timed release 1.0's layouts with the kit's revision and found
hold misses at the fast corner, which sign-off with the platform's revision
does not see::

   kit-timing: FAIL: worst hold slack -0.053212 ns at u_adc_in.sample_i[28]$_SDFF_PP0_/D   (base)
   kit-timing: FAIL: worst hold slack -0.002037 ns at u_corr.g_lag[36].u_lag.sum_q[0]$_DFF_P_/SCE   (narrow)

The base's miss is a port path. The port budgets count from the mean clock
arrival, whose reference register is picked for each library: with 0.1.4 it
arrives at 0.964 ns against 1.027 ns with 0.1.3, while the capture clock
arrives at 1.231 ns against 1.155 ns. With the flow's repairs and the eco on
four corners, hold with the kit's revision is +0.096 ns (base) and +0.095 ns
(narrow) at the fast corner.

The four-corner repair after the tree remapped 1,764 gates of the base
(``remap*`` instances), which the narrow revision, started before that repair,
does not have, and a trial sign-off of the narrow revision failed::

   fail logic: 2522 changes: spare_113_flop_0 (its logic differs from u_window.g_record[0].u_gate_record.u_icg.GCLK on), ...

The router's setting that holds repair to sizing and buffering
(``tools/keep_logic.tcl``) is now stored in the base's database after the
floorplan as well, and ``frozen`` passed.

With the eco's old setup margin of 0.02 ns a trial base read +0.0215 ns with
the kit's revision at the slow corner (``u_reset.reset_region[3]`` to
``u_cir.cir_mbus_rdata[15]``), under the aim of +0.10 ns. The eco now repairs
setup to 0.12 ns, and runs 12 and 13 read +0.139 and +0.130 ns.

Before the eco
--------------

The routed layouts miss setup before the eco, by more than in runs 09 and 10::

   fail setup/func/slow_1p08V_125C: -0.91841 ns (at least 0), g_lane[0].u_fold_lane.read_set_capture$_DFF_P_/Q to u_corr.g_cluster[5].replica[1]$_DFF_P_/D; 8 of 49168 endpoints miss   (base)
   fail setup/func/slow_1p08V_125C: -0.40327 ns (at least 0), g_lane[1].u_fold_lane.read_set_capture$_DFF_P_/Q to u_corr.g_cluster[6].replica[49]$_DFF_P_/D; 3 of 49168 endpoints miss   (narrow)

On the base's path an ``sg13g2_o21ai_1`` drives 248 fF at a slew of 3.67 ns
over the last hop to the replica register, which the flow's estimate at global
route did not show (the flow's own final report reads -0.59 ns). The eco
repaired both (``setup -1.032 ns`` to ``0.124 ns`` in its four-corner view for
the base, ``-0.529`` to ``0.130 ns`` for the narrow revision), with 852 and
751 hold buffers. CI, which had checked the routed layout before the eco, now
runs the eco too (``make final-eco``).

Congestion
----------

The narrow revision's map comes from the router's own report of its first
global route (``make congestion-report``, ``runs/13-narrow-congestion.png``),
13,176 tracks over the adjusted capacity, 97% of them in ten regions. The 517 edges
short of tracks recorded for run 10 were the line of the twelfth extra
iteration of its global route; the route's final state had none (``GRT-9010
... all have free tracks``), and neither has any revision since. The overflow
left is over the adjusted capacity, almost all on Metal2 and Metal3, whose
adjustments are 0.65 and 0.5:

==  =====================================  ========  ===============================================
#   Region                                 Overflow  Cause
==  =====================================  ========  ===============================================
1   gap between the fold columns           5,682     the one north-south passage through the fold
                                                     block; 9,233 in the base
2   west of the context pair               2,042     the scheduler's capture nets leave the context
                                                     channel by its west mouth through correlator
                                                     cells; 0 in the base
3   between the two CIR pairs              1,583     the CIR channel's east mouth ends 17 um from the
                                                     narrow core's edge, so its traffic turns north
4   between the CIR store and the fold     972       correlator cells packed into a corridor that the
    column                                           base left at 14% density; 0 in the base
==  =====================================  ========  ===============================================

A trial on the 152-group layout put partial blockages over regions 2 and 4
(30% and 15%) and a soft one over region 3. Detailed placement rejects fixed
cells under a partial blockage (``DPL-0033``), so they were removed ahead of
it. The final overflow fell from 14,341 to 12,584 tracks, but the flow's worst
slack fell from +0.28 to +0.19 ns, and with no edge short of tracks the
blockages were not kept.

Before and after
----------------

Setup and hold are sign-off's with the platform's revision (0.1.3) and the
project's script with the kit's (0.1.4), in ``func``. Overflow is the final
state of global route, with the first route's in brackets.

===============================  =================  =================  =================  =================
Figure                           Base, run 09       Base, run 12       Narrow, run 10     Narrow, run 13
===============================  =================  =================  =================  =================
placed standard cells            101,080            106,138            102,361            106,377
spare cells                      0                  2,325              0                  2,325
cell area                        1.827 mm2          1.900 mm2          1.840 mm2          1.900 mm2
utilization, macros in           55.3%              56.5%              61.8%              62.8%
setup, slow, 0.1.3               +0.269 ns          +0.241 ns          +0.180 ns          +0.230 ns
setup, slow, 0.1.4               +0.048 ns          +0.139 ns          +0.017 ns          +0.130 ns
hold, fast, 0.1.3                +0.085 ns          +0.103 ns          +0.085 ns          +0.107 ns
hold, fast, 0.1.4                -0.053 ns          +0.096 ns          -0.002 ns          +0.095 ns
hold, slow, 0.1.3                +0.133 ns          +0.233 ns          +0.170 ns          +0.242 ns
hold, slow, 0.1.4                +0.091 ns          +0.216 ns          +0.082 ns          +0.217 ns
clock skew, sign-off             0.291 ns           0.411 ns           0.343 ns           0.289 ns
mean ``clk`` arrival, slow       2.372 ns           2.346 ns           2.458 ns           2.533 ns
power at the workload            114.6 mW           116.9 mW           115.9 mW           117.4 mW
idle ratio                       6.51%              6.38%              6.92%              6.43%
static IR drop, VDD and VSS      0.18%, 0.12%       0.20%, 0.13%       0.17%, 0.14%       0.26%, 0.15%
global route overflow, tracks    8,657 (8,882)      9,676 (13,669)     13,165 (13,207)    12,113 (13,176)
edges short of tracks, final     0                  0                  0                  0
wire length                      7.18 m             7.74 m             7.75 m             7.66 m
eco hold buffers                 523                852                551                751
===============================  =================  =================  =================  =================

The 0.1.4 figures of runs 09 and 10 are the new script's on release 1.0's
layouts (run 11, identical to runs 09 and 10).

Open and unchecked
------------------

* The narrow revision's mean ``clk`` arrival is 0.187 ns later than the
  base's at the slow corner (2.533 against 2.346 ns), outside the 0.10 ns to
  which the specification holds it; in runs 09 and 10 it was 0.086 ns. No
  check enforces the figure, and the flow was not changed for it.
* The kit's deck with its extra rules found no marker on run 12's GDS (862
  rules, 2,863 s on 6 threads); it was not run on run 13's.
* Metal density was not checked (sign-off notes it for both revisions).
* The clock skew of the base rose from 0.291 to 0.411 ns, within the 0.6 ns
  limit.
