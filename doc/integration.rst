rxbb integration notes
======================

rxbb is delivered as one hard block in IHP SG13G2, placed and routed flat, in
two revisions of the same netlist: the base, and a narrow revision that cedes
the east tenth of the base's die at full height. Both use Metal1 to Metal5
for signals and TopMetal1 for their supply straps, which are also their supply
pins. TopMetal2 is left to the chip, which routes its power grid and any
signals over the block on that layer alone. Every figure below that is marked
as measured comes from the layouts that ``make signoff`` built from a clean
checkout of commit cd3eac8 and from their whole sign-off runs (runs 09 and
10). The other figures follow from the flow's settings and hold for every
layout of the frozen outlines.

Outline
-------

==========================  ===============================  ===============================
Item                        Base                             Narrow
==========================  ===============================  ===============================
die                         3,194.88 x 2,007.18 um           2,875.20 x 2,007.18 um
core                        (15.36, 15.12) to                (15.36, 15.12) to
                            (3,179.52, 1,992.06) um          (2,859.84, 1,992.06) um
origin                      south-west corner                south-west corner, the base's
signal layers               Metal1 to Metal5                 Metal1 to Metal5
supply layer                TopMetal1                        TopMetal1
chip layer over the block   TopMetal2                        TopMetal2
==========================  ===============================  ===============================

The base's outline was frozen with the RTL from the area placed in the first
full pass (specification, section Outline for freeze). It is smaller than the
plan's estimate of about 9.1 mm2 of core because the placed area per cell is
smaller than the plan assumed, not because there are fewer cells. The plan
counted about 34 um2 a cell (3.4 mm2 for 100,000 cells), and the base's layout
holds 101,080 placed cells (81,103 synthesized) in 1.827 mm2, about 18 um2 a
cell (run 09). The narrow revision keeps the base's west edge, height and
margins and is the widest die on the 0.48 um site grid under 0.9 of the base's
width.

Supply pins
-----------

VDD and VSS are block pins on vertical TopMetal1 straps that run over the whole
core height. Each VSS strap has its VDD strap 5.0 um to the east, so the straps
come in pairs. The narrow revision keeps the base's straps at their x up to
its east edge.

==========================  ===============================  ===============================
Item                        Base                             Narrow
==========================  ===============================  ===============================
strap width                 2.2 um                           2.2 um
gap within a pair           2.8 um                           2.8 um
pitch of each net           75.6 um                          75.6 um
VSS strap centres           x = 28.96 + 75.6 n um,           x = 28.96 + 75.6 n um,
                            n = 0 to 41                      n = 0 to 37
VDD strap centres           x = 33.96 + 75.6 n um,           x = 33.96 + 75.6 n um,
                            n = 0 to 41                      n = 0 to 37
straps per net              42                               38
==========================  ===============================  ===============================

Below TopMetal1 the block holds its own grid: Metal1 followpins in the cell
rows and Metal5 straps over the SRAMs, which join the macros' Metal4 supply
pins to TopMetal1. The SRAM array supply (``VDDARRAY!``) is tied to VDD inside
the block, so the block has one supply pair.

Chip grid and feed points
-------------------------

The IR analysis of the block assumes a chip grid of horizontal TopMetal2 straps
that carry VDD and VSS alternately every 75 um, so that each net has a strap
every 150 um. Each net is fed where its TopMetal2 straps cross its TopMetal1
straps, through a TopVia2 array that covers the crossing. In block coordinates
the feed points are:

======  ==========================  ===========================  ======  ======
Net     x                           y                            Base    Narrow
======  ==========================  ===========================  ======  ======
VDD     33.96 + 75.6 n              60 + 150 k, k = 0..12        546     494
VSS     28.96 + 75.6 n              135 + 150 k, k = 0..12       546     494
======  ==========================  ===========================  ======  ======

with n up to 41 in the base and 37 in the narrow revision.
``scripts/feed_points.py`` writes these points into each sign-off
configuration. The chip may shift its straps along y, but the pitch of each
net must not exceed 150 um, and every crossing with a block strap of the same
net must be joined. The whole IR budget of 3% per rail is spent inside the
block, so the drop of the chip grid and the package adds to it and must be
budgeted at chip level.

=======  ===============================  ===============================  ======
Net      Base, static drop (measured)     Narrow, static drop (measured)   Limit
=======  ===============================  ===============================  ======
VDD      0.18% (2.19 mV)                  0.17% (2.06 mV)                       3%
VSS      0.12% (1.40 mV)                  0.14% (1.71 mV)                       3%
=======  ===============================  ===============================  ======

The drops were computed at the power of the sustained workload
(``test=workload``) at the typical corner, 114.6 mW in the base and 115.9 mW in
the narrow revision. A grid fed at every point of every strap would read
lower, so the figures depend on the pitch stated above.

Signal pins
-----------

Signal pins are 0.2 um wide, on Metal3 on the west and east edges and on Metal2
on the north and south edges. Within each group the pins follow the order of
their names, with bus bits in ascending order, from south to north on the
vertical edges and from west to east on the horizontal ones. The narrow
revision keeps every north, west and south pin at the base's coordinates, and
its east pins at the base's y on its own east edge (x = 2,875.20 um), which
``make VARIANT=narrow narrow-check`` checks.

======  =======  ============================================  ==============================
Edge    Layer    Ports in order                                Span (measured)
======  =======  ============================================  ==============================
west    Metal3   ``adc_i``, ``adc_q``, ``adc_valid``,          y = 1,037.82 to 1,104.18 um,
                 ``fe_gain``, ``fe_rx_en``                     0.84 um pitch
east    Metal3   ``nb_data``, ``nb_ready``, ``nb_valid``       y = 1,074.78 to 1,129.38 um,
                                                               0.84 um pitch
north   Metal2   ``apb_addr``, ``apb_clk``, ``apb_enable``,    x = 2,529.12 to 2,619.36 um,
                 ``apb_prot``, ``apb_rdata``, ``apb_ready``,   0.96 um pitch
                 ``apb_rst_n``, ``apb_sel``, ``apb_slverr``,
                 ``apb_strb``, ``apb_wdata``, ``apb_write``,
                 ``irq``
south   Metal2   ``rst_n``, ``test_mode``, ``scan_en``,        x = 1,515.36 to 1,532.64 um
                 ``scan_in``
south   Metal2   ``clk``                                       x = 1,598.88 um
south   Metal2   ``scan_out``                                  x = 2,029.92 to 2,044.32 um
======  =======  ============================================  ==============================

The pin placer sets the spans after the first placement, inside the regions
that the floorplan gives each group, so they moved with run 09's placement.
The north group lies between 0.55 and 0.85 of the base's die width and the
south groups between 0.3 and 0.7, as the specification requires, and no
north or south pin lies in the east tenth, so the narrow revision keeps them
all. Every input is sampled by a register and every output is driven by a
register at the block's edge, apart from the APB inputs (interface document,
section Ports). ``rxbb_pins.csv`` of each hand-off lists every pin.

Clocks and resets
-----------------

=============  =========  ==================================================
Port           Edge       Use at chip level
=============  =========  ==================================================
``clk``        south      166.4 MHz (6.0096 ns), the 499.2 MHz chip rate
                          divided by three. The tree starts at the pin, and
                          its root is near the die centre.
``apb_clk``    north      32 MHz (31.25 ns), asynchronous to ``clk``.
``rst_n``      south      Active low and asynchronous, followed by a
                          two-flop synchronizer. It must stay low for at
                          least four ``clk`` edges.
``apb_rst_n``  north      Active low and synchronous to ``apb_clk``, with the
                          14 ns budget of the other APB inputs.
``test_mode``  south      Held at 0 in functional use. A 1 opens every clock
                          gate.
``scan_en``    south      Held at 0 in functional use. A 1 shifts the 16
                          chains.
=============  =========  ==================================================

In scan shift both clocks are driven from the tester at 40 ns with
``test_mode`` and ``scan_en`` high. Chain 15 (``scan_in[15]`` to
``scan_out[15]``) holds the ``apb_clk`` flops, and the other fifteen chains
hold the ``clk`` flops. Both revisions have the same chains in the same
order, so they take the same scan patterns. In functional use each
``scan_out`` is driven by a register that the synchronous reset sets, so it is
known from reset on.

Port reference clock
--------------------

Every port budget counts from the mean clock arrival at the block's registers,
not from the clock pin. The chip must therefore deliver the clock of each
neighbour (the ADC interface and the NB baseband on ``clk``, the APB master on
``apb_clk``) with a latency equal to the block's mean insertion delay at the
same corner. Sign-off holds every register on a port path to within the
larger of 3% of the period and 0.5 ns of that mean, and the largest distance
measured was 0.184 ns in the base and 0.188 ns in the narrow revision
(``clk``, slow corner).

==============  =======================  =======================  =======================  =======================
Corner          Base ``clk``             Narrow ``clk``           Base ``apb_clk``         Narrow ``apb_clk``
==============  =======================  =======================  =======================  =======================
slow            2.372 ns                 2.458 ns             1.182 ns                 1.138 ns
typical         1.547 ns                 1.618 ns              0.761 ns                 0.723 ns
fast            1.082 ns                 1.139 ns             0.519 ns                 0.486 ns
==============  =======================  =======================  =======================  =======================

The arrivals were measured in the functional mode with extracted parasitics by
the whole sign-off runs of runs 09 and 10, after their ECOs. The narrow revision's arrivals lie within 0.09 ns of the
base's at every corner (0.086 ns for ``clk`` at the slow corner), inside the
0.10 ns to which the narrow revision is held, so a chip that takes either
revision can keep one clock latency per neighbour; each revision's
stand-alone constraints still count from its own tree.
They move with every new clock tree and must be taken again from the sign-off
run of the layout that is handed over.

Hand-off views
--------------

``make handoff`` writes the views of the base's final layout into
``build/base/handoff`` after ``make signoff``, and ``make VARIANT=narrow
handoff`` those of the narrow revision into ``build/narrow/handoff``.

==========================  ==================================================
File                        Content
==========================  ==================================================
``rxbb.gds``                final layout, signal pins on Metal2 and Metal3
``rxbb.lef``                abstract, each used layer blocked over the core
``rxbb_slow.lib``           timing model at the slow corner (1.08 V, 125 C)
``rxbb_fast.lib``           timing model at the fast corner (1.32 V, -40 C)
``rxbb.v``                  final netlist, ``rxbb_pg.v`` with supply pins
``rxbb_slow.spef``          sign-off parasitics at the slow corner, and
                            ``rxbb_fast.spef`` at the fast one
``rxbb_func_slow.sdc``      stand-alone constraints of the functional mode at
                            the slow corner, and ``rxbb_func_fast.sdc``,
                            ``rxbb_shift_slow.sdc`` and ``rxbb_shift_fast.sdc``
``rxbb_func.sdc``           the project's constraints, with ``rxbb_shift.sdc``
                            and ``rxbb_common.sdc``
``rxbb_pins.csv``           every signal pin with its edge, layer and centre
==========================  ==================================================

Each timing model is written in a session that holds only its own corner's
libraries and parasitics, so that no arc takes the other corner's delay. The
models time every port from the clock pin with the propagated tree, so their
arcs include the insertion delay. They are written without a driving cell on
the inputs, which the chip's own timing supplies. The views use the cells'
Liberty that the flow and sign-off read.

A chip-level run of the flat netlist reads the stand-alone constraints, not
the project's: the project's files source the sign-off command's SDC
procedures, which the chip does not have. A run of the functional mode at the
slow corner reads ``rxbb_func_slow.sdc`` with ``rxbb.v``, ``rxbb_slow.spef``
and the slow Liberty of the cells and SRAMs, and the other mode and corner are
read alike. Each file holds the project's constraints as they stand once the
clock tree is built, with both clocks propagated and every port budget counted
from the clock pin of one register (``-reference_pin``), the one whose clock
arrives nearest the mean arrival of its clock at that corner in this layout.
The pick can differ between corners, so a file must not be used at the other
corner. The files name pins inside the block, so they apply to the flat
netlist and not to the timing models. Times are in ns and loads in pF. Because
the registers are picked from this clock tree, the files hold only for the
layout they were written from and must be taken again from ``make handoff``
after any change to the layout. ``make handoff-sdc-check`` times the final
layout at both corners with each file and with the project's constraints and
fails unless the worst setup and hold slack and the slack at every port agree
within 0.001 ns; on both revisions they agreed (runs 09 and 10).

Figures of the two revisions
----------------------------

All figures are measured, from the whole sign-off runs of runs 09 and 10 and
the project's own checks on the same layouts. Setup is at the slow corner,
hold at the fast and slow corners, both in the functional mode with 5% OCV.

==============================  ===============================  ===============================
Figure                          Base (run 09)                    Narrow (run 10)
==============================  ===============================  ===============================
die                             3,194.88 x 2,007.18 um           2,875.20 x 2,007.18 um
core                            3,164.16 x 1,976.94 um           2,844.48 x 1,976.94 um
utilization, macros included    55.3%                            61.8%
placed standard cells           101,080 (1.827 mm2)              102,361 (1.840 mm2)
setup slack, slow               +0.269 ns                        +0.180 ns
hold slack, fast and slow       +0.085 ns, +0.133 ns             +0.085 ns, +0.170 ns
``clk`` insertion, own script   2.382 ns max, skew 0.296 ns      2.457 ns max, skew 0.325 ns
SRAM clock lead, slow           0.584 to 0.763 ns                0.593 to 0.770 ns
power at the workload           114.6 mW                         115.9 mW
idle ratio                      6.51% (4.57 of 70.12 mW)         6.92% (4.95 of 71.50 mW)
static IR drop, VDD and VSS     0.18%, 0.12%                     0.17%, 0.14%
signal pins                     277                              277, east edge moved
==============================  ===============================  ===============================
