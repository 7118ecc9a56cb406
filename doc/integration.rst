rxbb integration notes
======================

rxbb is delivered as one hard block in IHP SG13G2, placed and routed flat, in
two revisions of the same netlist: the base, and a narrow revision that cedes
the east tenth of the base's die at full height. Both use Metal1 to Metal5
for signals and TopMetal1 for their supply straps, which are also their supply
pins. TopMetal2 is left to the chip, which routes its power grid and any
signals over the block on that layer alone. Every figure below that is marked
as measured comes from release 2.1, the layouts that ``make release`` built
from a clean checkout of commit 61e7e1b, and from their whole sign-off runs
(run 21). The other figures follow from the flow's settings and hold for every
layout of the frozen outlines. These notes describe the hand-off of release
2.1, which keeps release 2.0's pins, outlines, macro places, grid and spare
array, and mends the APB handshake across a main-domain reset and brings
``clk`` to the root clock gates on a trunk (section Changes from release 2.0).
The layouts that main builds after release 2.1 keep its netlist, pins,
outlines, macro places, grid and spares, but their clock latencies, timing
models and stand-alone constraints differ, and they have not been handed over
(run 22).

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
holds 110,442 placed cells (83,854 synthesized, 2,400 spare cells) in 1.992
mm2, about 18 um2 a cell (run 21). The narrow revision keeps the base's west
edge, height and margins and is the widest die on the 0.48 um site grid under
0.9 of the base's width.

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
VDD      0.13% (1.56 mV)                  0.15% (1.74 mV)                       3%
VSS      0.12% (1.49 mV)                  0.11% (1.31 mV)                       3%
=======  ===============================  ===============================  ======

The drops were computed at the power of the sustained workload
(``test=workload``) at the typical corner, 116.4 mW in the base and 119.8 mW in
the narrow revision. The memory test's groups draw less and drop less (section
Memory test). A grid fed at every point of every strap would read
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
east    Metal3   ``nb_data``, ``nb_ready``, ``nb_valid``       y = 1,080.66 to 1,135.26 um,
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
that the floorplan gives each group, so they move with the placement. Between
releases 1.0 and 1.1 the base's east group moved 5.88 um north (release 1.0:
y = 1,074.78 to 1,129.38 um), because the spare cells changed the placement;
the other groups kept release 1.0's coordinates. From release 1.1 on the pins
are a fixed contract: release 1.1's pin list of each revision is committed
(``eco/rxbb_base_1.1_pins.csv``, ``eco/rxbb_narrow_1.1_pins.csv``), and the
floorplan check fails any later layout of that revision whose pins differ in
edge, layer or centre (``make check``). Releases 1.2, 2.0 and 2.1 keep every
pin of release 1.1, and from release 2.0 on the flow places the pins from
these lists before placement.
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
                          divided by three. A trunk of three buffers
                          carries it from the pin to the root clock gates
                          near the die centre. In the base one delay cell
                          stands between the pin and the trunk.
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
measured was 0.213 ns in the base and 0.290 ns in the narrow revision.

==============  =======================  =======================  =======================  =======================
Corner          Base ``clk``             Narrow ``clk``           Base ``apb_clk``         Narrow ``apb_clk``
==============  =======================  =======================  =======================  =======================
slow            2.549 ns                 2.576 ns                 0.645 ns                 0.651 ns
typical         1.641 ns                 1.640 ns                 0.409 ns                 0.410 ns
fast            1.127 ns                 1.110 ns                 0.267 ns                 0.266 ns
==============  =======================  =======================  =======================  =======================

The arrivals were measured in the functional mode with extracted parasitics by
the whole sign-off runs of release 2.1 (run 21), after the ECOs. The narrow
revision's ``clk`` arrives 0.027 ns after the base's at the slow corner and
its ``apb_clk`` 0.006 ns after, within the 0.10 ns to which the specification
holds it. The base's tree is padded at its root to the narrow revision's mean
arrival by one delay cell (specification, section Timing budgets), and the
project's clock check, on sign-off's parasitics with the late derate, reads
the narrow mean 0.029 ns after the base's (run 21). A chip can therefore keep
one clock latency for each neighbour with either revision. Each revision's
stand-alone constraints count from its own tree. The arrivals move with every
new clock tree and must be taken again from the sign-off run of the layout
that is handed over.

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
``rxbb_slow_rev014.lib``    timing model at the slow corner (1.08 V, 125 C) with
                            the kit's cell Liberty, revision 0.1.4, and
                            ``rxbb_fast_rev014.lib`` at the fast corner (1.32 V,
                            -40 C)
``rxbb_slow_rev013.lib``    the same with the flow platform's cell Liberty,
                            revision 0.1.3, which the sign-off command reads,
                            and ``rxbb_fast_rev013.lib``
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
the inputs, which the chip's own timing supplies. Each model is named by the
revision of the cells' Liberty it was written with (section Cell library
revisions). The stand-alone constraints below hold for either revision.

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
within 0.001 ns; ``make release`` runs the comparison, and on both revisions
of release 2.1 every file agreed to 0.0000 ns (run 21).

Cell library revisions
----------------------

The kit's cell Liberty is at revision 0.1.4 and the flow platform's copy at
revision 0.1.3. The sign-off command times each revision of the block with
0.1.3, and the project's script (``make kit-timing``) times the same final
layouts with 0.1.4 on sign-off's parasitics, in both modes at the slow and fast
corners, and fails on negative setup or hold. The flow's repairs and the ECO
time both. The chip, which is timed with the kit as installed, should read the
``rev014`` models or the flat netlist with the kit's Liberty; the ``rev013``
models are those that match the sign-off runs. The figures with each revision
are in the table at the end of these notes.

Spare cells
-----------

Both revisions hold the same 160 groups of spare cells (2,400 instances,
specification, section Spare cells), named ``spare_<group>_<cell>``, with
every input tied to a tie cell of the group and every output open. The flops
are clocked from the clock net of the registers around them and stay off the
scan chains, with SCE tied low. The groups are FIRM in the database, and in
the DEF they are FIXED. A metal-only fix connects a spare's inputs away from
its tie cell and its output to the logic, so that only the metal and via
layers change. The spares are not part of the synthesized netlist, so an
equivalence check of a fixed netlist against new RTL treats the used spares
as logic and the unused ones as dead.

Release 1.2
-----------

Release 1.2 changes ``FE_GAIN`` in metal alone, on each revision's release
1.1 layout: a write is held as a requested gain while ``fe_rx_en`` is high,
and a read returns the gain on the port (interface document, section
Windows). The ports, pins, outline, supply straps and every cell keep their
release 1.1 places. Each revision's change uses 31 of its spare cells: six
flops, six each of the ``mux2``, ``and2`` and ``inv_0`` gates, and seven
buffers, and adds six flops to one scan chain. The hand-off of release 1.2 is
written from the changed layouts by ``make CHANGE=1 handoff`` on commit
4c4fd1a, with the same files as below. Its timing models and stand-alone constraints replace release
1.1's, because the change moves clock sinks and adds paths.

The masks of release 1.1 stay valid for every layer below Metal1. Each
revision's release 1.2 GDS differs from its release 1.1 GDS on the layers
below, which are the masks to be remade, and on no other
(``make CHANGE=1 masks-after`` on commit 4c4fd1a, against the digests of
release 1.1 committed there):

==========  =========================================================
Revision    Masks to be remade
==========  =========================================================
base        Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4,
            Metal5
narrow      Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4,
            Metal5
==========  =========================================================

Metal1 is among them because the router reaches the new connections' cell
pins on Metal1 and the incremental route moves some neighbouring Metal1
segments. The spare cells that the change did not use stay as they were, and
the next change in metal can use them; the groups that this one used are
listed in run 15's record.

Changes from release 2.0
------------------------

Release 2.1 is a new layout of both revisions from new RTL, so every mask
layer is new. For the chip it changes the following, and nothing else:

* The APB handshake across a main-domain reset is mended. In release 2.0 a
  write that ended with ``apb_slverr`` after a short main-domain reset could
  still be performed, and a read answered just before such a reset could end
  normally with data 0. In release 2.1 an access that a main-domain reset
  ends with ``apb_slverr`` has no effect and reads 0, and one that the main
  domain answered before its reset took effect ends normally, a read with the
  stored value (interface document, sections APB access and Resources that
  meet). A write that ends normally may have taken effect before the reset,
  which then clears it.
* A trunk of three buffers carries ``clk`` from its pin to the root clock
  gates (specification, sections Clocks, resets and modes, and Timing
  budgets), which lowers the insertion delay. The longest ``clk`` insertion
  at the slow corner with the 5% late derate on sign-off's parasitics is
  2.899 ns in the base and 3.010 ns in the narrow revision (release 2.0:
  3.202 and 3.309 ns). The narrow revision's stays a miss against the
  requirements' 3.0 ns. The delay cell at the ``clk`` root is now in the base
  and no longer in the narrow revision.
* Each revision's clock latency is new (section Port reference clock), 0.304
  ns earlier than release 2.0's at the slow corner in the base and 0.259 ns
  in the narrow revision. The timing models and stand-alone constraints of
  release 2.0 do not apply to release 2.1.
* The pins, outlines, supply straps, macro places and spare array are release
  2.0's. The spare array has 160 groups (2,400 cells), six of them beside the
  port registers of the west, east and north edges, and none is used.
  Release 1.2's rule for ``FE_GAIN``, a write held while ``fe_rx_en`` is
  high, has been in the RTL since release 2.0, so both revisions behave as
  release 1.2 did.

Fill and density
----------------

The block holds filler cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``, no
decoupling cells) in every free site of its rows, and no metal, active or
polysilicon fill and no ``nofill`` marker. The SRAM macros' layouts hold no
fill and no ``nofill`` marker either. Metal density was not checked at block
level, as the sign-off DRC run notes for both revisions, and must be checked
on the chip with the chip's fill in. The block asks for no keep-out of its
own: the chip's fill may cover the block on every layer up to TopMetal2 at the
kit's spacing from the block's shapes. Note that the sign-off parasitics and
the timing models hold no fill, so the chip's timing of the block should be
taken from an extraction with the fill in.

Memory test
-----------

From release 2.0 the block tests its 19 SRAM macros itself. A controller
(``rxbb_mbist``) and a collar beside each macro (``rxbb_mbist_collar``) write
and read every word of every macro through its BIST port with March C- in two
data backgrounds, and report one fail bit for each macro. The test is started
and read over APB and needs no pin of its own. The interface document gives
its registers and what the function sees, and the specification its
algorithm, groups and timing, both in their sections Memory self-test.

A chip test program runs it in the functional mode, with ``test_mode`` and
``scan_en`` low and both clocks running:

1. Bring the function to rest: a main-domain reset with no NB estimate sent
   after it, or a wait until ``PENDING_LO`` and ``PENDING_HI`` read 0 and
   ``CIR_STATUS`` bit 3 is low.
2. Write 1 to ``MBIST_CTRL`` (``0x0130``) with ``apb_strb[0]`` high.
3. Read ``MBIST_STATUS`` (``0x0134``) until bit 0 (busy) is low, which takes
   123.3 us after a start.
4. If bit 3 (refused) is set, the function was not at rest, and nothing else
   has changed: go back to step 1. Otherwise bit 1 (done) is set, bit 2
   (fail) is set if any macro failed, and ``MBIST_FAIL`` (``0x0138``) holds
   one bit for each macro (interface document, section Memory self-test).

==================================  =========================================
Item                                Value
==================================  =========================================
edges from the start to ``done``    20,507 ``clk`` edges after the edge that
                                    takes the memories
``nb_ready`` low                    20,512 edges, 123.3 us at 166.4 MHz; at
                                    most 16 edges for a refused start
test groups                         four, one after the other (below)
memory contents                     every word overwritten
==================================  =========================================

The NB baseband sees ``nb_ready`` low for the whole test and must hold its
estimates. An APB access to a memory window (``RESULTS``, ``CIR``,
``CONTEXT``) during the test ends with ``apb_slverr``. A main-domain reset
ends the test and clears its status, and an APB-domain reset leaves it
running.

After the test. The test destroys the contents of every memory. At its end the
result ring is emptied (``RES_WRITE`` and ``RES_READ`` cleared, ``irq`` low),
``CIR_STATUS`` is cleared, and no anchor is pending, since a test starts only
when none is. ``FE_GAIN``, ``TH_FACTOR``, ``NB_DROPS``, ``RES_LOST``,
``IRQ_ENABLE`` and the time base keep their values. The function then works as
after a main-domain reset with no estimate received: the next estimate opens a
window and gives a correct result, which the testbench checks after a test.

Power and IR drop. The macros are tested in four groups so that no region
draws more macro power than the fold column does in the function: group 0 is
fold set 0, group 1 fold set 1, group 2 CIR slots 0 and 2 with both context
macros, and group 3 CIR slots 1 and 3 with the results. Each group's power and
static IR drop were computed on the final layouts of release 2.1 (``make
ir-groups``, run 21) at the typical corner, with the group's macros at one
access a cycle and the rest of the block at its idle activity:

=====  ===========================================  =========  ==========  =========  ==========
Group  Macros                                       Base       Base drop   Narrow     Narrow
                                                    power      VDD, VSS    power      drop
=====  ===========================================  =========  ==========  =========  ==========
0      fold set 0, lanes 0 to 5                     57.8 mW    0.110%,     58.9 mW    0.120%,
                                                               0.093%                 0.104%
1      fold set 1, lanes 0 to 5                     57.8 mW    0.112%,     58.9 mW    0.120%,
                                                               0.092%                 0.104%
2      CIR slots 0 and 2, context words A and B     47.5 mW    0.110%,     48.6 mW    0.120%,
                                                               0.092%                 0.104%
3      CIR slots 1 and 3, results                   53.8 mW    0.110%,     54.9 mW    0.120%,
                                                               0.092%                 0.105%
=====  ===========================================  =========  ==========  =========  ==========

The sustained workload draws 116.4 mW (base) and 119.8 mW (narrow) on the same
layouts.

Every group draws about half of the sustained workload's power or less, so the
test needs no supply provision beyond the function's.

Fault models. The test detects stuck-at faults of cells, data lines and
address lines, address decoder faults (an address that reaches no cell,
another cell or several cells), transition faults, and inversion, idempotent
and state coupling faults between two cells of one macro in either address
order, and between neighbouring bits of a word. It does not detect data
retention faults, which need a pause, faults in the read path that depend on a
preceding read on the other port, linked coupling among three or more cells,
faults of the bit masks, which the test holds active as the function does, or
faults in the macros' functional inputs, which the test bypasses through the
BIST multiplexer inside the macro. The logic around the macros, the collars
and the controller among it, is covered by scan: its 775 flops are on the 16
chains, and in ``test_mode`` every collar holds ``BIST_EN`` low, so that scan
shift never switches a macro into its test mode.

Figures of the two revisions
----------------------------

All figures are measured, from the whole sign-off runs of release 2.1 (run
21) and the project's own checks on the same layouts. Setup is at the slow
corner, hold at the fast and slow corners, both in the functional mode with
5% OCV. The first two timing rows use the cells' Liberty that sign-off reads
(revision 0.1.3), and the next two the kit's (revision 0.1.4), from ``make
kit-timing``. The ``clk`` insertion row and the SRAM clock lead are the
project's clock check at the slow corner with the late derate, on sign-off's
parasitics. The narrow revision's insertion is over the requirements' 3.0 ns
and stays open as a miss. Release 2.0's figures are in run 19's record.

==============================  ===============================  ===============================
Figure                          Base (run 21)                    Narrow (run 21)
==============================  ===============================  ===============================
die                             3,194.88 x 2,007.18 um           2,875.20 x 2,007.18 um
core                            3,164.16 x 1,976.94 um           2,844.48 x 1,976.94 um
utilization, macros included    57.9%                            65.1%
placed standard cells           110,442 (1.992 mm2)              113,754 (2.030 mm2)
spare cells                     2,400 in 160 groups, none used   the base's 2,400, by name
setup slack, slow, 0.1.3        +0.457 ns                        +0.291 ns
hold slack, fast and slow,      +0.100 ns, +0.205 ns             +0.101 ns, +0.272 ns
0.1.3
setup slack, slow, 0.1.4        +0.350 ns                        +0.160 ns
hold slack, fast and slow,      +0.089 ns, +0.189 ns             +0.091 ns, +0.257 ns
0.1.4
``clk`` mean arrival, slow      2.549 ns                         2.576 ns
``clk`` insertion, late derate  2.899 ns max, skew 0.435 ns      3.010 ns max, skew 0.487 ns
SRAM clock lead, slow           0.639 to 0.857 ns                0.744 to 0.940 ns
power at the workload           116.4 mW                         119.8 mW
idle ratio                      5.07% (3.62 of 71.35 mW)         6.72% (5.02 of 74.63 mW)
static IR drop, VDD and VSS     0.13%, 0.12%                     0.15%, 0.11%
memory test, largest group      57.8 mW, 0.112%                  58.9 mW, 0.120%
signal pins                     277, release 1.1's               277, release 1.1's, east edge
                                                                 moved from the base
==============================  ===============================  ===============================
