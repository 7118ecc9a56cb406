rxbb design review
==================

The plan was reviewed before design work by reviews that had only the
requirements and the plan, each of which worked concrete cases through it.
A later reading of the plan added the cases S1 to S5, and the review of the
plan for release 1.1 (spare cells) the cases R10 to R12, and that of the plan
for release 1.2 (a change of ``FE_GAIN`` in metal) the cases R13 to R16, and
that of the plan for release 2.0 (a memory self-test and a new layout) the
cases R17 to R21. Every case below held
for the plan, and the plan and the specification were changed for each. The
last column names the test or run that covers the case, and its state at the
commit that this file belongs to.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One pair of tail accumulators serves both fold sets, so the next
       window's positions 1,014 and 1,015 overwrite the tail while the
       previous window is still being correlated.
     - high
     - One pair of tail accumulators for each fold set, switched with the set
       and on the same latency as the lanes.
     - Testbench run ``workload`` (back-to-back windows checked bit for bit
       against the model) and run ``offsets`` (impulse on a tail position).
   * - R2
     - Gated flops never see the synchronous reset, because the gates' enables
       reset to closed.
     - high
     - Every gate is forced open while its domain's reset is asserted, except
       the gates of the APB handshake's held access and response, whose flops
       have no reset.
     - Four-state reset simulation (``make reset-check``) on the RTL and the
       synthesized netlist, and on the final netlist with its clock tree and
       gates (``make reset-check-final``, every output, runs 09 and 10);
       gate-level runs from random and all-ones starts (sign-off ``gatesim``,
       passed in runs 09 and 10).
   * - R3
     - Gating the APB domain with ``apb_sel`` stops the interrupt, the
       synchronizers and the reset flag while the bus is quiet.
     - high
     - Synchronizers, interrupt, ``irq`` and both handshake ends run on
       ungated clocks; only the APB register file and read data are gated.
     - Runs ``collide`` (interrupt with the bus quiet) and ``reset_main``
       (main reset during a quiet bus, then a main-domain read).
   * - R4
     - Reset does not clear the context SRAMs, so random contents look like
       valid anchors and open windows.
     - high
     - A pending bit per anchor in flip-flops, cleared by reset; no decision
       reads a context not written since reset.
     - Run ``reset_main`` (no window after a mid-traffic reset until a new
       estimate); gate-level runs from random starts (sign-off ``gatesim``,
       passed in sign-off run 1).
   * - R5
     - The SRAM read path has no margin unless the macro's clock is well ahead
       of its capture registers' on a shared branch.
     - high
     - Each macro clock at least 0.45 ns ahead of its capture registers on a
       branch shared to about 0.5 ns above the leaves; capture flop within
       30 um of the pin.
     - The clock script (``make clock-check``: 0.58 to 0.76 ns ahead at the
       slow corner in the base, 0.59 to 0.77 ns in the narrow revision) and
       sign-off setup on every A_DOUT path (runs 09 and 10).
   * - R6
     - Hold into the SRAMs is about 1 ns at the slow corner and needs delay
       cells on some 1,000 pins.
     - medium
     - Hold repaired at both corners; each lane channel keeps room for about
       100 delay cells.
     - Sign-off hold at the slow and fast corners (run 09: +0.133 ns slow,
       +0.085 ns fast; run 10: +0.170 ns slow, +0.085 ns fast).
   * - R7
     - The west strip and the lane channels are too small for their logic and
       halos.
     - high
     - West strip of about 300 um, 100 um lane channels with pin-side halos of
       at most 15 um inside, pairs abutted back to back, the column folded if
       the core is under about 2,300 um tall.
     - First floorplan and placement, density map and the floorplan check
       script.
   * - R8
     - More than 64 lags adds lag cells that do no work, since 65 to 95 lags
       still take three groups.
     - medium
     - ``CORR_LAGS`` is one of 16, 24, 32, 48 and 64, the one nearest 100,000
       cells at the first synthesis.
     - Sizing record of the first synthesis.
   * - R9
     - Enable registers clocked beside their gates on the root branch break
       the skew target.
     - medium
     - Each enable register sits beside its gate but is clocked from a
       balanced leaf.
     - The clock script (``make clock-check``: skew 0.30 ns, insertion
       2.38 ns at most, slow corner, run 09; 0.33 and 2.46 ns in run 10); the
       enable registers are placed one site from their gates on ordinary
       leaves (run 03).
   * - R10
     - A narrow revision that lays its own spare array fails its frozen logic
       check: its start is the base's final layout with the base's spares,
       and the narrow stage unplaces every standard cell but the root gates,
       so a fresh array adds registers the start lacks, or leaves the base's
       spares free for placement to delete, and after a metal-only fix a used
       spare would be taken for a spare again.
     - high
     - The narrow revision keeps the base's spare instances, names and clock
       connections, moves only the groups in the ceded strip, keeps them
       FIRM, and places a spare whose output drives logic outside its group
       as logic; groups are named by serial number.
     - Sign-off's ``frozen`` check and the equivalence with the base's final
       netlist on the narrow revision, and the floorplan check's count of
       spare cells by name against the base's list (``make check``, runs 12
       and 13).
   * - R11
     - A spare flop with a tied clock is an unclocked register at sign-off,
       and an ungated spare flop cannot replace a register behind a root gate
       without the gate's enable from the die centre.
     - medium
     - After global placement and before the tree, each spare flop takes the
       clock net that most of its eight nearest registers share.
     - Sign-off's ``constrained`` and ``clocks`` checks, the idle power ratio,
       and the floorplan check's count of spare flops on each register clock
       net (runs 12 and 13).
   * - R12
     - A regular 200 um array gives about 100 groups, misses most lane
       channels, whose 70 um free bands fall on such a grid only in an 18 um
       window of offsets, and leaves the channels' middles up to about 900 um
       from a spare.
     - medium
     - A 180 um grid over the standard-cell area plus a row of groups on the
       centre line of each lane channel (four each), of the CIR and context
       channels and of the corridor between the CIR store and the fold
       column; 155 groups.
     - The floorplan check's count of groups in each lane channel and its
       largest distance from a placed cell to a group (at most 200 um), with
       ``make check-spares-bad`` failing on a renamed cell and an unclocked
       flop (runs 12 and 13).
   * - R13
     - The change's frozen check compares it only with make's rebuild of
       release 1.1, so a rebuild that a new tool or kit revision moved by one
       cell passes against itself while its metal no longer fits the masks.
     - high
     - A committed per-layer digest of each revision's release 1.1 GDS, from
       a build of its commit; the change starts only when the rebuilt GDS
       matches it on every layer, and a differing layer outside Metal1 to
       Metal5 and Via1 to Via4 after the change stops the release.
     - ``make masks-before`` and ``make masks-after`` in ``make CHANGE=1
       change``, and ``make masks-bad`` (a moved Activ shape, a moved cell, a
       missing top cell and a garbled digest fail; a moved Metal2 shape
       passes only with the metal masks allowed).
   * - R14
     - Moving spare flop clocks onto ``clk`` leaves that already hold 8 sinks
       breaks the fanout limit, and moving them onto the leaves of the port
       registers delays ``fe_gain`` against its output budget; the narrow
       revision's leaves differ.
     - medium
     - Spare flops already on ``clk`` first, then moves only onto register
       leaves with fewer than 8 sinks that clock no port register, counted
       on each revision's own database; the change stops if a touched net
       would exceed 8 loads.
     - Sign-off's ``electrical``, ``clocks`` and ``slack`` checks of
       ``rxbb-eco-base`` and ``rxbb-eco-narrow``, and the change's report of
       the moved sinks and their leaves.
   * - R15
     - Requested-gain flops outside the scan chains hold values that test
       cannot control, so no stuck-at fault of the change can be tested.
     - medium
     - The six flops are stitched into the nearest chain link between two
       ``clk`` registers, with their scan enable through a spare buffer on a
       scan-enable net with room.
     - ``make CHANGE=1 scan-check`` on both changed layouts (the longer
       chain shifts end to end) and shift-mode hold in sign-off.
   * - R16
     - Reading back the requested gain cannot show which gain a window used:
       a held write reads as if it had taken effect.
     - medium
     - A read of ``FE_GAIN`` returns the gain on the port, and the interface
       states that a window's gain is the one set at the edge that raises
       ``fe_rx_en`` and that a write completed at least one edge earlier
       applies to it.
     - Testbench runs ``gain`` (writes one edge before and at that edge, a
       write inside abutting windows, a read while a write is held) and
       ``gain_reset`` (either domain's reset while a write is held), with a
       check in every run that ``fe_gain`` never moves while ``fe_rx_en``
       was high.
   * - R17
     - The test stops the ports but not the scheduler: a window dispatched
       during the test from an anchor that is still valid drives the fold's
       functional ``MEN`` while ``BIST_EN`` falls, and a result made from
       noise raises ``irq``.
     - high
     - The test takes the memories only while no anchor is valid and the
       receive buffer and command pipeline are empty, so the scheduler has
       nothing to dispatch and reads no context while the test runs, and each
       collar holds its macro's functional ``MEN`` low from the first guard
       cycle before ``BIST_EN`` rises to the last one after it falls.
     - Testbench run ``mbist`` (a window with a result checked against the
       model after a test) and the macro models' pin rules (functional
       ``MEN`` low while ``BIST_EN`` is high) in every run; both pass on the
       RTL of release 2.0.
   * - R18
     - ``nb_ready`` is registered, so a word can be accepted at the edge after
       the start decision, stored during the test, overwritten and dropped.
     - medium
     - The start lowers ``nb_ready`` first, waits until the receive buffer and
       the window command pipeline are empty, and only then checks that the
       function is idle; a refused start changes nothing else.
     - Testbench run ``mbist``: an estimate offered at a swept time around
       the start, with at least one word transferred at the edge at which
       ``nb_ready`` falls, which must end with the start refused and the
       estimate pending and served; passes, and the run fails if the race is
       never hit.
   * - R19
     - The planted bug "a descending element run ascending" cannot be caught
       by stuck-at faults alone, so its ``[[fault]]`` entry survives.
     - medium
     - The injected faults include a coupling fault in which a rising write to
       one address sets a bit at a lower address, and its mirror at a higher
       address.
     - Testbench run ``mbist_faults`` (every injected fault in one macro of
       each kind sets that macro's fail bit alone) and the ``[[fault]]``
       entries of both sign-off configurations; sign-off's faults check
       catches both planted bugs, the ascending one at the four coupling
       faults with a lower victim.
   * - R20
     - Testing all four CIR macros at once draws about 85 mW/mm2 in the
       south-east, above the fold column's 62 mW/mm2 that the unchanged grid
       was signed off with.
     - medium
     - Four groups, with one macro of each facing CIR pair in each of the
       last two, 20,480 cycles in all; the static IR drop at each group's
       activity is measured on release 1.1's layout before the freeze and on
       the final layouts.
     - The project's IR script at each group's activity (``make ir-groups``)
       against 3% per rail, and the test's power against the sustained
       workload's: at most 0.148% and 58.5 mW on release 1.1's layouts (run
       17), at most 0.095% (base) and 0.104% (narrow) and 59.7 mW on the
       final layouts of release 2.0, in its sign-off run (run 19).
   * - R21
     - ``BIST_EN`` changes beside memory accesses in scan shift, where the
       scanned register takes random data, and at a main-domain reset that
       clears it on the edge after an access.
     - low
     - ``BIST_EN`` is the collar's register ANDed with the inverse of
       ``test_mode``; on a main-domain reset ``BIST_MEN`` falls at the first
       reset edge and ``BIST_EN`` two edges later.
     - Testbench run ``mbist_reset`` (a main-domain reset in mid-test, with
       the macro models checking that no access lies within two edges of a
       change of ``BIST_EN``), which passes, and the scan shift simulation
       through all 16 chains on both final layouts of release 2.0 (run 19),
       which passes.
   * - S1
     - Port budgets leave out the clock insertion delay, and the reference
       clock of the budgets is not defined.
     - high
     - The port reference is the mean clock arrival at the block's port
       registers, at every corner; its value per corner is handed to
       integration and the narrow revision is held to the base's.
     - Sign-off ``clocks`` and ``sdc`` (budgets counted from the mean
       arrival, port registers within 0.19 ns of it in runs 09 and 10); the
       mean arrival per corner is in the integration notes. The narrow
       revision's lay within 0.09 ns of the base's at every corner in run 10
       and 0.187 ns later at the slow corner in run 13. From release 2.0 the
       ECO pads the narrow revision's root to the base's mean and the clock
       check holds the two within 0.10 ns: 0.019 ns apart by sign-off and
       0.033 ns by the clock check in run 19.
   * - S2
     - A window whose start has passed either blocks the receiver until the
       time base wraps or opens late at a wrong phase.
     - high
     - The scheduler reports an estimate late when its start is less than 64
       cycles ahead and reports overlaps; the window controller only ever
       receives starts at least 48 cycles ahead.
     - Run ``collide`` (late estimate, overlapping windows).
   * - S3
     - The NB radio and the block share no time origin for the coarse
       arrival time.
     - high
     - The start counts from the edge at which the word is first offered, so
       waiting for ``nb_ready`` does not move it; a word already offered at
       the first edge after reset is discarded and counted.
     - Run ``reset_main`` (word at the first edge after reset, word offered
       during reset) and the randomized back-pressure of every run.
   * - S4
     - A reset of one clock domain during an APB access can hang the bus or
       return old data.
     - high
     - The main-reset flag stays set until the APB side answers it, the
       access ends with ``apb_slverr``, and after an APB reset no request
       starts until both handshake ends are idle.
     - Runs ``reset_main`` and ``reset_apb`` (resets during a waiting
       access).
   * - S5
     - A gap in ``adc_valid`` inside a window corrupts the fold or shifts the
       arrival.
     - medium
     - A gap counts as six zero samples; time, phase and fold position
       advance, and the result's GAP bit is set.
     - Run ``offsets`` (gaps in the first and later symbols).
