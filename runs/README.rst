Runs
====

Each run that decided something has a record in this folder. Timing is at the
slow corner in ``func`` (hold at the fast corner), from the flow's report at
placement and after the clock tree, and from sign-off's ``slack`` check where
the stage is sign-off. Placement timing has ideal clocks, so it has no hold
figure. Overflow is the global router's use over the capacity that the layer
adjustments leave, with the edges short of real tracks in brackets. Cell area
is the standard-cell area without the macros (1,632,758 um2), and utilization
is the flow's, macros included. n/r marks a figure that was not recorded.

=====  ==========================  ===========  =======  ========  =======  ==============  ===  =========  ====
Run    Commit or state             Stage        WNS ns   TNS ns    Hold ns  Overflow        DRC  Cell um2   Util
=====  ==========================  ===========  =======  ========  =======  ==============  ===  =========  ====
01     2574a0d                     placement    -1.48    -412.7    n/a      n/r             n/r  n/r        n/r
01     5a8b3c2                     placement    -1.18    -66.6     n/a      n/r             n/r  n/r        n/r
01     5e2e941, first pass         sign-off     -0.548   -22.6     +0.021   2,784 (0)       0    1,869,024  58%
02     3ff1133                     placement    -0.60    -32.57    n/a      n/r             n/r  n/r        n/r
02     3ff1133, channel, anchors   placement    -0.05    -20.81    n/a      n/r             n/r  1,775,584  57%
03     3ff1133, macros hung high   tree         +0.072   0         +0.100   n/r             n/r  n/r        n/r
03     3ff1133, delay split        tree         +0.417   0         +0.100   n/r             n/r  n/r        n/r
03     3ff1133, split and request  tree         +0.473   0         +0.100   n/r             n/r  1,824,746  58%
04     3ff1133, run 03 kept        sign-off     +0.121   0         +0.029   5,458 (0)       0    1,821,491  58%
04     3ff1133, after ECO          sign-off     +0.122   0         +0.085   5,458 (0)       0    1,821,970  58%
04     8db96bc                     placement    -0.24    -22.59    n/a      n/r             n/r  1,743,871  57%
04     8db96bc                     sign-off     +0.165   0         +0.025   8,153 (95)      0    1,794,521  57%
04     8db96bc, after ECO          sign-off     +0.165   0         +0.087   8,153 (95)      0    1,796,283  57%
06     8db96bc, macro seams        placement    -0.46    -23.88    n/a      n/r             n/r  n/r        n/r
06     8db96bc, macro seams        sign-off     +0.267   0         +0.044   0 short         0    n/r        n/r
06     8db96bc, seams, after ECO   eco report   +0.268   0         +0.086   0 short         0    n/r        n/r
07     c7a1fd2, run 06 after ECO   whole run    +0.267   0         +0.085   0 short         0    1,808,414  57.7%
07     proposal, contexts planned  placement    -0.79    -23.18    n/a      n/r             n/r  n/r        n/r
07     proposal, contexts NE       placement    -0.24    -22.08    n/a      n/r             n/r  n/r        54%
07     proposal, contexts NE       routing      n/r      n/r       n/r      n/r             0    n/r        n/r
08     be0e1b4, frozen outline     placement    -0.24    -22.08    n/a      n/r             n/r  1,742,480  54%
08     be0e1b4, frozen outline     tree         +0.435   0         +0.100   n/r             n/r  1,790,240  55%
08     be0e1b4, frozen outline     whole run    +0.044   0         +0.056   9,438 (0)       0    1,799,457  54.9%
08     12f6151, repeat             whole run    +0.044   0         +0.056   9,438 (0)       0    1,799,457  54.9%
09     chains by location          slack        +0.153   0         +0.057   9,088 (0)       0    n/r        n/r
09     chains, margin 0.3 ns       slack        +0.269   0         +0.036   8,882 (0)       0    n/r        n/r
09     cd3eac8                     placement    -0.04    -21.13    n/a      n/r             n/r  n/r        n/r
09     cd3eac8                     whole run    +0.269   0         +0.085   8,882 (0)       0    1,826,738  55.3%
10     narrow N1                   routing      +0.41    0         n/r      17,309 (1,033)  0    n/r        n/r
10     narrow N2                   slack        -0.242   -0.242    +0.056   12,882 (738)    0    n/r        n/r
10     narrow N2, after ECO        slack        +0.137   0         +0.066   n/r             0    n/r        n/r
10     narrow N3                   slack        -0.079   -0.079    +0.025   13,871 (557)    0    n/r        n/r
10     narrow N4                   slack        +0.237   0         +0.077   10,024 (705)    0    n/r        n/r
10     narrow N5                   slack        +0.176   0         +0.045   12,890 (517)    0    n/r        n/r
10     cd3eac8, narrow             placement    -0.63    -22.96    n/a      n/r             n/r  n/r        n/r
10     cd3eac8, narrow             whole run    +0.180   0         +0.085   12,890 (517)    0    1,840,045  61.8%
11     fa91a76, base, release      whole run    +0.269   0         +0.085   8,882 (0)       0    1,826,738  55.3%
11     fa91a76, narrow, release    whole run    +0.180   0         +0.085   12,890 (517)    0    1,840,045  61.8%
12     e09e044, base, spares       slack        -0.918   -3.115    +0.077   13,669 (0)      0    n/r        n/r
12     e09e044, base, spares       whole run    +0.241   0         +0.103   13,669 (0)      0    1,899,974  56.5%
13     e09e044, narrow, spares     slack        -0.403   -0.730    +0.068   13,176 (0)      0    n/r        n/r
13     e09e044, narrow, spares     whole run    +0.230   0         +0.107   13,176 (0)      0    1,900,435  62.8%
14     3246a85, base, release      whole run    +0.241   0         +0.103   13,669 (0)      0    1,899,974  56.5%
14     3246a85, narrow, release    whole run    +0.230   0         +0.107   13,176 (0)      0    1,900,435  62.8%
15     dev, base, change           whole run    +0.306   0         +0.103   n/a             0    1,899,974  56.5%
15     dev, narrow, change         whole run    +0.231   0         +0.113   n/a             0    1,900,435  62.8%
15     4c4fd1a, base, 1.1          whole run    +0.241   0         +0.103   13,669 (0)      0    1,899,974  56.5%
15     4c4fd1a, narrow, 1.1        whole run    +0.230   0         +0.107   13,176 (0)      0    1,900,435  62.8%
15     4c4fd1a, base, change       whole run    +0.306   0         +0.103   n/a             0    1,899,974  56.5%
15     4c4fd1a, narrow, change     whole run    +0.231   0         +0.113   n/a             0    1,900,435  62.8%
16     3271e7c, base, trial 1      placement    -0.312   -21.58    n/a      n/r             n/r  n/r        n/r
16     3271e7c, base, trial 1      slack        -0.017   -0.017    +0.044   8,429 (0)       0    n/r        n/r
16     9ab095b, base, trial 2      slack        +0.160   0         +0.058   8,393 (0)       0    n/r        n/r
16     9ab095b, narrow, trial 2    slack        +0.319   0         +0.048   16,830 (0)      0    n/r        n/r
16     c9e3bc6, base               placement    -0.241   -21.43    n/a      n/r             n/r  n/r        n/r
16     c9e3bc6, base               slack        +0.327   0         +0.039   8,156 (0)       0    1,923,632  57%
16     c9e3bc6, narrow             placement    -1.120   -101.51   n/a      n/r             n/r  n/r        n/r
16     c9e3bc6, narrow             slack        +0.234   0         +0.069   19,117 (0)      0    1,966,060  64%
18     55a4a43, base               global rt.   +0.10    0         n/r      10,809 (0)      n/r  n/r        n/r
18     55a4a43, base               slack        +0.500   0         +0.070   10,809 (0)      0    2,012,034  58%
18     55a4a43, narrow             global rt.   +0.20    0         n/r      13,268 (0)      n/r  n/r        n/r
18     55a4a43, narrow             slack        +0.184   0         +0.071   13,268 (0)      0    2,026,492  65%
19     22b0f3e, base               slack        +0.500   0         +0.070   10,809 (0)      0    n/r        n/r
19     22b0f3e, base               whole run    +0.487   0         +0.097   10,809 (0)      0    2,012,034  58.3%
19     22b0f3e, narrow             slack        +0.184   0         +0.071   13,268 (0)      0    n/r        n/r
19     22b0f3e, narrow             whole run    +0.408   0         +0.102   13,268 (0)      0    2,029,740  65.1%
19     0d90f27, base, release      whole run    +0.487   0         +0.097   10,809 (0)      0    2,012,034  58.3%
19     0d90f27, narrow, release    whole run    +0.408   0         +0.102   13,268 (0)      0    2,029,740  65.1%
20     3d4b43e, base               slack        +0.323   0         +0.058   9,511 (0)       0    n/r        n/r
20     3d4b43e, base               whole run    +0.457   0         +0.099   9,511 (0)       0    1,991,941  57.9%
20     3d4b43e, narrow             slack        -0.191   -0.370    +0.061   18,741 (1,101)  0    n/r        n/r
20     3d4b43e, narrow             whole run    +0.291   0         +0.101   18,741 (1,101)  0    2,029,998  65.1%
20     e6350d5, base               slack        +0.323   0         +0.058   9,511 (0)       0    n/r        n/r
20     e6350d5, base               whole run    +0.457   0         +0.100   9,511 (0)       0    1,991,984  57.9%
20     e6350d5, narrow             slack        -0.191   -0.370    +0.061   18,741 (1,101)  0    n/r        n/r
20     e6350d5, narrow             whole run    +0.291   0         +0.101   18,741 (1,101)  0    2,029,998  65.1%
21     61e7e1b, base, release      slack        +0.323   0         +0.058   9,511 (0)       0    n/r        n/r
21     61e7e1b, base, release      whole run    +0.457   0         +0.100   9,511 (0)       0    1,991,984  57.9%
21     61e7e1b, narrow, release    slack        -0.191   -0.370    +0.061   18,741 (1,101)  0    n/r        n/r
21     61e7e1b, narrow, release    whole run    +0.291   0         +0.101   18,741 (1,101)  0    2,029,998  65.1%
22     trees of 61e7e1b, C, R, nr  slack        +0.401   0         +0.085   18,647 (935)    0    n/r        n/r
22     placement 2, C, R, narrow   slack        -0.005   -0.005    +0.037   15,900 (110)    0    n/r        n/r
22     placement 3, C, R, narrow   global rt.   n/r      n/r       n/r      20,419 (623)    n/r  n/r        n/r
22     trees of 61e7e1b, C, R, bs  slack        +0.516   0         +0.034   9,097 (0)       0    n/r        n/r
22     R after weak drivers, base  slack        +0.514   0         +0.048   9,509 (9)       0    n/r        n/r
22     R after weak drivers, nar.  slack        +0.110   0         +0.066   15,304 (129)    0    n/r        n/r
22     C only, base                slack        +0.513   0         +0.044   9,637 (17)      0    n/r        n/r
22     C only, narrow              slack        +0.096   0         +0.053   15,405 (81)     0    n/r        n/r
22     2e83bc8, base               whole run    +0.513   0         +0.094   9,637 (17)      0    2,032,324  58.6%
22     2e83bc8, narrow             whole run    +0.310   0         +0.097   15,405 (81)     0    2,061,804  65.7%
22     4540dc3, base               slack        +0.513   0         +0.044   9,637 (17)      0    n/r        n/r
22     4540dc3, base               whole run    +0.514   0         +0.099   9,637 (17)      0    2,040,525  58.7%
22     4540dc3, narrow             slack        +0.096   0         +0.053   15,405 (81)     0    n/r        n/r
22     4540dc3, narrow             whole run    +0.291   0         +0.097   15,405 (81)     0    2,059,799  65.7%
=====  ==========================  ===========  =======  ========  =======  ==============  ===  =========  ====

The rows of runs 02 to 04 ran on the working tree of this folder's flow
changes, on the RTL of the commit named. Run 08 is ``make signoff`` on a clean
checkout, and its ECO found nothing to repair. Its tree row is read from the
last line of the flow's repair after the tree. The slack rows of runs 09 and
10 are sign-off's ``slack`` check alone on the routed layout before the ECO,
on the working tree; their whole runs are one ``make signoff`` on a clean
checkout, after the ECO. The narrow runs N1 to N5 are described in run 10's
record, and N1 was only routed. From run 12 on, overflow is the first global
route's, as in the base's rows before, and the edges short of tracks are those
of the route's final state. The bracketed figures of run 10 are the line of
its twelfth extra iteration; its final state had no edge short of tracks (run
12's record). Runs 12 and 13 are one ``make signoff`` on a clean checkout,
whose slack rows are the first timing run before the ECO. Run 15's dev rows
are the whole runs that wrote the changes' records, on the changed copies of
run 14's databases; its other rows are ``make release`` on a clean checkout.
A change in metal has no global route of its own, so its overflow is not
given.

Run 16's placement rows are the slow corner with the flow's Liberty, timed on
the placed database in a session of their own; the flow's own report, over
its four corners, reads -0.31 ns (base) and -1.20 ns (narrow) for commit
c9e3bc6. Its slack rows are sign-off's ``slack`` check alone on the routed
layout before any ECO, on working trees of the commits named for trials 1 and
2. No ECO or whole sign-off run was made in run 16.

Run 18's global-route rows are the flow's own report after the route's repair,
over its four corners, and its slack rows sign-off's ``slack`` check alone on
the routed layout before the ECO, on working trees of the integration branch
whose RTL is commit 55a4a43.

Run 19's slack rows are sign-off's ``slack`` check on the routed layout before
the ECO, and its whole-run rows the sign-off runs after it, all from clean
checkouts; the flow before routing is run 18's, so the overflow is too.

Run 20's slack rows are sign-off's ``slack`` check on the routed layout before
the ECO, and its whole-run rows the sign-off runs after it, all from clean
checkouts of the commits named. Its overflow is the final congestion report of
the first global route, with the edges short of tracks of its final state.

Run 21 is ``make release`` on a clean checkout of the commit named. Its
final DEF and GDS equal run 20's, so its overflow is run 20's too.

Run 22's first six rows ran on working trees from the trees of release 2.1 or,
for the narrow placements, from the base's database before placement; C and R
mark the fitted capacitance and resistance of global routing, and the base
rows with R set them before or after the weak drivers were chosen (run 22's
record). Placement 3's global route failed with congestion. The rows marked
C only are the layouts of commit 2e83bc8, equal to its clean-checkout sign-off
run's before the ECO. The whole runs are the sign-off runs of ``make signoff``
on clean checkouts of the commits named; the narrow revision's of commit
2e83bc8 failed sign-off's electrical check (run 22's record).
