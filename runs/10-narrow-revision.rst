Run 10: the narrow revision
===========================

The narrow revision cedes the east tenth of the base's die at full height. It
is an eco stage on the base's database (``flow/narrow.tcl``, then the flow's
placement, tree, routing and fill with the base's hooks) and has its own
sign-off configuration with a ``[frozen]`` table against the base's final
layout. These are its runs, in order, on the base of run 09.

Outline
-------

The die is 2,875.20 x 2,007.18 um: the widest on the 0.48 um site grid under
0.9 x 3,194.88 = 2,875.392 um, with the base's margins of 15.36 and 15.12 um.
The core is 2,844.48 x 1,976.94 um (5,926 sites by 523 rows), 5.623 mm2
against the base's 6.255 mm2, and holds the same 19 macros where the base has
them. Each supply net keeps 38 of its 42 TopMetal1 straps at their x, with
494 feed points (``scripts/feed_points.py --core-right 2859.84``). The 66 east
pins move 319.68 um west and keep their y; every other pin keeps its place.

Runs
----

====  ==============================================  ========  =======  =====  ===============  =========================
Run   Start and settings                              Setup ns  Hold ns  Flow   Overflow         Other findings
====  ==============================================  ========  =======  =====  ===============  =========================
N1    base's placed database, every cell unplaced     n/r       n/r      +0.41  17,309 (1,033)   root gates 168 to 367 um
                                                                                                  from the clock root
N2    root gates kept where the floorplan put them    -0.242    +0.056   +0.36  12,882 (738)     5 slew, 2 capacitance
                                                                                                  misses; frozen passes
N2e   N2 after the eco                                +0.137    +0.066   n/a    n/a              electrical and routing
                                                                                                  pass
N3    margins 0.5 ns, 20% slew and capacitance        -0.079    +0.025   +0.46  13,871 (557)     same slew misses
N4    from the base's chains before any repair        +0.237    +0.077   +0.50  10,024 (705)     frozen logic fails on
                                                                                                  2,086 registers
N5    N4 with the logic kept                          +0.176    +0.045   +0.46  12,890 (517)     one output 307 fF of 300
====  ==============================================  ========  =======  =====  ===============  =========================

Setup is sign-off's at the slow corner in ``func`` and hold at the fast one,
from partial runs (``slack``, ``electrical``, ``frozen``) before the eco. Flow
is the flow's final report. Overflow is the router's global route, with the
edges short of tracks in brackets. Every run routed with 0 violations.

N1 unplaced the root clock gates too, which the base's floorplan fixes at the
clock root, and the floorplan check found them up to 367 um away. The stage
now keeps them.

N2 missed setup by 0.242 ns from ``g_lane[1].u_fold_lane.capture_set1[20]``
to ``u_corr.g_cluster[0].replica[52]``, a fold read that fans out to the
correlator. The flow read +0.36 ns on the same path. Its nets carry 0.22, 0.15
and 0.43 pF on small cells, with slews of 1.25 to 1.56 ns, where a few percent
more capacitance in sign-off's extraction moves the delay most. The narrow
core routes denser (738 edges short of tracks, against none in the base), so
wires run longer than the flow estimates. N3 widened the flow's repair
margins for the narrow revision to match (0.5 ns of setup, 20% of slew and
capacitance), which took the miss to -0.079 ns; N4, with trees built for the
narrow placement, met setup by +0.237 ns.

The slew misses of N2 and N3 were the test enable of five clock gates, 2.75
ns against 2.507 ns. One buffer that the base's placement repair had made for
the scan enable drove gates 2,700 um apart (``u_window`` in the west,
``u_sched`` and ``u_apb`` in the north-east), because the base had fitted its
trees to the base's placement. From N4 on, the stage starts from the base's
database after scan stitching and pin placement, before any repair, so that
every tree is built for the narrow placement.

N4 then failed the frozen logic check::

   fail logic: 2086 changes: u_align.tail_valid_control[0] (its logic differs from remap42519.Y on), ...

because the router's repair rebuilds cones of logic by default. The stage now
stores a router setting in the design that holds every later repair,
the eco's included, to sizes and buffers (``tools/keep_logic.tcl``), and N5
keeps the base's logic, ports and pin order. Its one capacitance miss (307 fF
on a repair buffer, 2% over) is left to the eco, which repairs on sign-off's
parasitics; on N2 the eco cleared five slew misses, two capacitance misses and
the setup miss in one round.

On N5 the pin and macro check passes (19 macros in place, 211 pins of the
kept edges at the base's coordinates, 66 east pins in the base's order at the
base's y), every target of the floorplan check is met on the base's frame,
the scan shift passes through the base's 16 chains, and the narrow final
netlist is equivalent to the base's.

Whole sign-off
--------------

The same ``make signoff`` that signed off the base (clean checkout of commit
cd3eac8) then built N5 again and gave SIGNOFF PASS for the narrow revision
with 30 checks passed, the frozen table and the narrow outline goals among
them::

   PASS  frozen       3 of 3 items passed, 648 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS rxbb-narrow: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counted 10,888 cells added, 9,612 removed, 8,076 resized and
90,072 moved against the base's final layout, with no change of logic, ports
or pin order. The eco found hold at the fast corner (+0.040 ns) under its
margin and the one capacitance miss, added 551 hold buffers and rerouted 1,115
nets::

   [INFO FLW-0962] setup 0.177 ns, hold 0.040 ns, 1 slew, capacitance or fanout misses
   [INFO FLW-0962] setup 0.177 ns, hold 0.087 ns, 0 slew, capacitance or fanout misses

Every own check passed on the narrow revision: the floorplan check on the
base's frame, the clock script (2.457 ns of insertion at most and 0.325 ns of
skew at the slow corner, SRAM clocks 0.593 to 0.770 ns ahead), the four-state
reset check with ``scan_out``, the scan shift through the base's 16 chains,
the idle ratio (6.92%, 4.947 of 71.501 mW), equivalence with the RTL and with
the base's final netlist, and the pin and macro check::

   narrow-check: 19 of 19 macros at the base's places and orientations
   narrow-check: 211 of 211 north, west and south pins at the base's places
   narrow-check: 66 of 66 east pins on the east edge, 66 at the base's y
   narrow-check: PASS

=====================================  ===================  ===================
Figure                                 Base (run 09)        Narrow
=====================================  ===================  ===================
die                                    3,194.88 x 2,007.18  2,875.20 x 2,007.18
setup slack, slow                      +0.269 ns            +0.180 ns
hold slack, fast and slow              +0.085, +0.133 ns    +0.085, +0.170 ns
sign-off skew                          0.291 ns             0.343 ns
mean ``clk`` arrival, slow, typical,   2.372, 1.547,        2.458, 1.618,
fast                                   1.082 ns             1.139 ns
mean ``apb_clk`` arrival               1.182, 0.761,        1.138, 0.723,
                                       0.519 ns             0.486 ns
placed cells, cell area                101,080, 1.827 mm2   102,361, 1.840 mm2
utilization                            55.3%                61.8%
wire length                            7.178 m              7.748 m
global route overflow                  8,882 (0)            12,890 (517)
workload power                         114.6 mW             115.9 mW
idle ratio                             6.51%                6.92%
static IR drop, VDD and VSS            0.18%, 0.12%         0.17%, 0.14%
router and deck violations             0, 0                 0, 0
=====================================  ===================  ===================

The narrow revision's mean arrivals lie within 0.09 ns of the base's at every
corner, inside the 0.10 ns to which it is held. Its worst setup path runs from
``g_lane[1].u_fold_lane.read_set_capture`` to
``u_corr.g_cluster[6].replica[33]``, the fold read that fans out to the
correlator. ``make handoff`` and ``make handoff-sdc-check`` wrote its views,
and the stand-alone constraints timed it as the project's did (``func``:
+0.1807 and +0.1698 ns at the slow corner, +2.0477 and +0.0852 ns at the fast
corner). Timed with the kit's own cells' Liberty, the final layout has
+0.017 ns of setup at the slow corner.

``10-narrow-layout.png`` shows the final layout with each unit's cells in its
colour. The deck with the kit's extra rules (``make drc-extra``) found no
marker on the final GDS. A first run on 2 threads was stopped after two and a
half hours, and the run on 6 threads took 3853 s::

   PASS  drc          3 of 3 items passed, 3853 s
