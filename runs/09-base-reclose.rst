Run 09: chains by location, known scan outputs and the west strip's margin
=========================================================================

Run 08 signed off the base revision with +0.044 ns of setup slack, on a path
inside the west strip, and with ``scan_out`` unknown after reset in mission
mode. This run traced both to their causes, fixed them in the scan stitch and
the repair settings with no RTL change, and signed the base off again from a
clean checkout.

Chains in netlist order
-----------------------

The stitch hook runs after the flow's first global placement, but the flow
skips that placement when the pins are already placed, and the hook's own test
for a placement counted the 768 capture registers that the anchor script had
placed. Every other cell was still unplaced at the origin::

   All pins are placed. Skipping global placement without IOs
   3_1_place_gp_skip_io g_lane\[0\].u_derot.derotated\[0\]$_DFF_P_ 0 0 NONE

so each chain took its flops in netlist order, and the placer then pulled
together flops that the chains joined across the die. The hook now places
first whenever more than 100 cells are unplaced.

Scan outputs after reset
------------------------

Most chains ended on data registers without reset, so ``scan_out`` stayed
unknown after reset in mission mode. Each chain now ends on the flop nearest
its ``scan_out`` pin among those whose next state the synchronous reset sets.
The hook finds them by a three-valued evaluation of each flop's data input
with the reset nets at their reset values, using the cells' Liberty functions
(2,061 flops of the 16,057). The clk chains end 512 to 739 um from their pins,
on drain and status registers of the correlator and the CIR store, and the
``apb_clk`` chain ends on ``u_apb.apb_rdata[10]``, 2,812 um from its pin,
because the APB slave sits at the north edge.

The four-state reset check of the final netlist now covers every output. On
the netlist of run 08's stitch it fails::

   reset-check probe_old: ERROR 373000 cycle 19 (clk): unknown output ... scan_out=XXXX
   reset-check probe_old: RESET CHECK FAIL: 718 errors, an output unknown at cycle 618

and on the new stitch it passes, with every output known 36 cycles before the
reset ends. Its bad case, ``scan_out[0]`` taken from a lag register without
reset (``tests/cases/scan_out_data.sed``), fails. The scan shift still passes
through all 16 chains: 15 on ``clk`` of 1,055 to 1,067 flops and one on
``apb_clk`` of 79.

The west strip's path
---------------------

Run 08's worst path ran from ``u_window.position_lane[1]`` to
``u_align.lane_row[37]``. Its launch register sits behind the position gate
and its clock arrives 0.27 ns after the capture register's, and the decode of
the lane number drives three long nets from small cells::

   rebuffer24039/Y (sg13g2_inv_2)   0.19 pF  slew 0.49 ns  0.39 ns
   _072032_/Y (sg13g2_nand2_2)      0.20 pF  slew 0.64 ns  0.51 ns
   _090646_/Y (sg13g2_nor2_2)       0.17 pF  slew 1.09 ns  0.85 ns

The flow's final report read +0.35 ns on this path and sign-off +0.044 ns.
The flow's repair stops once its own view meets zero slack, so it left the
path alone. Repair now goes on to 0.3 ns (``SETUP_SLACK_MARGIN``), the gap
measured on this path.

==========================================  ========  =======  ========  =========  ==============
Layout (sign-off ``slack`` check)           Setup ns  Hold ns  Flow ns   West ns    Overflow
==========================================  ========  =======  ========  =========  ==============
run 08, chains in netlist order             +0.044    +0.056   +0.35     +0.044     9,438 (0)
chains by location                          +0.153    +0.057   +0.42     +0.72      9,088 (0)
chains by location, margin 0.3 ns           +0.269    +0.036   +0.39     +0.310     8,882 (0)
==========================================  ========  =======  ========  =========  ==============

West is the worst path from the window controller into the aligner, timed in
the router on sign-off's parasitics. With both fixes the worst setup path is
``u_cir.captured[49]`` to ``u_fpd.absolute_i[22]``, and the west strip's worst
is ``u_window.position_row[3]`` to ``u_align.select_control[10]``. The two
experiments ran on 6 threads and the base on 8, which gave the same figures.

Whole sign-off
--------------

``make signoff SIGNOFF_RECORD=--record`` on a clean checkout of commit
cd3eac8, in the project's own folder so that the lock check applies, built
the base and gave SIGNOFF PASS with 29 checks passed (frozen, rebuilt, levels,
faults and record do not apply), the outline goals among them::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        30 of 30 items passed, 1256 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS rxbb-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The eco found hold at the fast corner (+0.043 ns) under its margin and added
523 hold buffers, rerouting 1,125 nets. Every own check passed: the
floorplan check, the clock script (2.382 ns of insertion at most and 0.296 ns
of skew at the slow corner, SRAM clocks 0.584 to 0.763 ns ahead), the
four-state reset check on the RTL, the synthesized netlist and the final
netlist with ``scan_out``, the scan shift through 16 chains, the idle ratio
(6.51%, 4.565 of 70.123 mW) and equivalence with the RTL. ``make handoff``
and ``make handoff-sdc-check`` then wrote the views, and the stand-alone
constraints timed the layout as the project's did (``func``: +0.2683 and
+0.1332 ns at the slow corner, +2.0829 and +0.0847 ns at the fast corner).

=====================================  ===================  ===================
Figure                                 Run 08               Run 09
=====================================  ===================  ===================
setup slack, slow                      +0.044 ns            +0.269 ns
hold slack, fast and slow              +0.056, +0.115 ns    +0.085, +0.133 ns
worst path in the west strip           +0.044 ns            +0.310 ns, before eco
sign-off skew                          0.232 ns             0.291 ns
mean ``clk`` arrival, slow             2.195 ns             2.372 ns
placed cells, cell area                98,533, 1.799 mm2    101,080, 1.827 mm2
utilization                            54.9%                55.3%
wire length                            7.538 m              7.178 m
global route overflow                  9,438 (0)            8,882 (0)
workload power                         114.7 mW             114.6 mW
idle ratio                             5.91%                6.51%
static IR drop, VDD and VSS            0.156%, 0.127%       0.18%, 0.12%
router and deck violations             0, 0                 0, 0
``scan_out`` known after reset         not checked          every output known
=====================================  ===================  ===================

The shorter chains took 0.36 m of wire. The deck with the kit's extra rules
(``make drc-extra``, 862 rules against 590, one run of 69 minutes) found no
marker on the final GDS::

   PASS  drc          3 of 3 items passed, 4115 s

Timed with the kit's own cells' Liberty, a later revision than the flow's
platform copy that the flow and sign-off read, the final layout has +0.048 ns
of setup at the slow corner.

The congestion map of OpenROAD's global route on the layout after the tree,
with the flow's layer adjustments, is ``09-congestion.png``: the lane
channels and the west strip's mouth are the busiest places, and 6 gcells
overflow. The router's own global route of the same layout reported
8,882 tracks of overflow and no edge short of tracks.
