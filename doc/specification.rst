rxbb specification
==================

rxbb is the UWB receive baseband of the asset-tag SoC for downlink TDoA. It
sits between the ADC of the UWB front end on its west edge and the baseband of
the narrowband (NB) radio on its east edge, in IHP SG13G2. For each anchor the
NB radio sends a 64-bit estimate with the coarse arrival time, the carrier
offset and the preamble code of the anchor's next preamble. The block opens a
window of 16 preamble symbols at that time, derotates the samples by the
anchor's carrier offset, folds them symbol by symbol into one of two sets of
fold buffers and then correlates the folded symbol with the anchor's code while
the other set takes the next window. The 192-lag channel impulse response (CIR)
goes to a ring of the last four CIRs, the first-path detector finds the leading
edge with sub-sample interpolation, and the result is written to a ring that
the MCU reads over APB after an interrupt.

The design is one level, top module ``rxbb``, placed and routed flat. What is
seen at the ports and registers is defined in the interface document (rxbb
interface). This document gives the arithmetic, the scheduling rules, the
units and their pipelines, the clocking, the timing budgets and the floorplan.

Main figures
------------

=====================================  =========================================
Quantity                               Value
=====================================  =========================================
main clock ``clk``                     166.4 MHz, 6.0096 ns (499.2 MHz chip
                                       rate divided by three)
APB clock ``apb_clk``                  32 MHz, 31.25 ns, asynchronous
samples                                6 per cycle, 998.4 MS/s, two per chip
preamble symbol                        127 chips, spreading factor 4, 2
                                       samples per chip: 1,016 samples,
                                       169 1/3 cycles
window                                 16 symbols: 16,256 samples, 2,709 1/3
                                       cycles, spanning 2,710 or 2,711 edges
fold buffer                            169 rows of 6 positions (1,014) and a
                                       tail of 2 positions, per set
CIR                                    192 lags at one-sample spacing, 24-bit
                                       I and Q
parallel lags ``CORR_LAGS``            64 (section Sizing)
latency from ``adc_*`` to fold write   7 edges, fixed
=====================================  =========================================

Data path
---------

The arithmetic below is exact. The reference model and the RTL must agree
with it bit for bit. Stream indices, window samples and the time base T are
defined in the interface document (sections Time base and NB estimate link).

Carrier derotation
~~~~~~~~~~~~~~~~~~

The NCO phase of window sample n is the 16-bit value

    theta(n) = (PHASE * 32 + n * FREQ) mod 2^16

with FREQ taken as a signed 16-bit number. Its top eight bits x = theta[15:8]
select a phasor from a quarter-wave sine table of 64 entries,
S[i] = round(127 sin(2 pi (i + 0.5) / 256)):

    2 5 8 11 14 17 20 23 26 29 32 35 38 41 44 47 50 53 56 58 61 64 67 69 72
    74 77 79 82 84 86 89 91 93 95 97 99 101 103 105 106 108 110 111 113 114
    115 117 118 119 120 121 122 123 124 124 125 125 126 126 127 127 127 127

With q = x[7:6] and i = x[5:0], sin8(x) is S[i], S[63 - i], -S[i] and
-S[63 - i] for q = 0, 1, 2 and 3, and cos8(x) = sin8((x + 64) mod 256). A
sample (I, Q) with c = cos8(x) and s = sin8(x) becomes

    y_I = (I c + Q s + 2) >>> 2
    y_Q = (Q c - I s + 2) >>> 2

where >>> is an arithmetic shift right. The products are at most 32 x 127, so
y_I and y_Q fit 12 bits (at most 2,032 in magnitude).

Fold
~~~~

Position p = n mod 1016 and symbol n / 1016 of window sample n define the fold

    F[p] = sum over j = 0..15 of y[1016 j + p]

separately for I and Q. The first symbol writes y without adding. F fits 16 bits
(at most 32,512 in magnitude), so the sum never overflows. Positions 0 to 1,013
are stored in row p / 6 of lane p mod 6. Positions 1,014 and 1,015 are the
tail and are held in two accumulators for each set. A fold word holds I in bits
[15:0] and Q in bits [31:16].

Code template
~~~~~~~~~~~~~

The block supports the sixteen length-127 ternary preamble codes of IEEE Std
802.15.4 (HRP UWB PHY, table of length-127 ternary codes), code indices 9 to
24, selected by CODE = index - 9. With chip values c[i] in {-1, 0, +1}, the
template over one symbol is

    t[p] = c[p >> 3]  if (p & 7) < 2, else 0,     p = 0..1015

so the code is non-zero at 2 of every 8 positions and the two samples of a chip
share its value. Each code has a perfect periodic autocorrelation, which the
reference model checks.

Correlation
~~~~~~~~~~~

For lags l = 0 to 191,

    C[l] = sum over p = 0..1015 of t[(p - l + 64) mod 1016] F[p]

separately for I and Q. Lag 64 therefore corresponds to a symbol that starts at
the window's first sample, and lags 0 to 63 to earlier arrivals. A code has at
most 127 non-zero chips, so at most 254 taps, and C fits 24 bits (at most
8,258,048 in magnitude).

First-path detection
~~~~~~~~~~~~~~~~~~~~

The detector works on the magnitude m[l] = abs(C_I[l]) + abs(C_Q[l]), which fits 25
bits unsigned.

1. The peak P is the smallest lag with the largest m.
2. The noise level is N = (m[0] + ... + m[31]) >> 5.
3. The threshold is thr = (N * TH_FACTOR) >> 2, from the register
   ``TH_FACTOR``.
4. The crossing x is the smallest lag with m[x] > thr. If there is none, the
   status is 1 (no path) and the first path is the peak.
5. The first path f is the smallest lag l >= x with l = 191 or
   m[l] >= m[l + 1]. It is never later than P.
6. If f is 0 or 191, frac = 0. Otherwise, with a = m[f - 1], b = m[f],
   c = m[f + 1], den = 2b - a - c and num = c - a, frac is 0 if den <= 0, and
   otherwise sign(num) floor(8 abs(num) / den). frac lies between -8 and 8 and is
   in units of 1/16 sample.

The result word (interface document, section Results) carries f through
TIME = 16 (M0 + f - 64) + frac, P, and bits [24:10] of m[P].

Scheduling
----------

The NB receiver stamps each word with T(E0) of its offer edge. The scheduler
writes word A (the estimate as received) and word B (T_start = T(E0) + D and
the sample phase) of the anchor's context, and sets the anchor's pending bit,
which is a flip-flop cleared by reset. No decision reads a context whose
pending bit was not set since reset.

The scheduler scans the pending anchors one context read per cycle, in passes
over all 64 anchors. An anchor whose start is less than 64 cycles ahead, or
whose window overlaps the last dispatched one, is reported (status 2 or 3) and
its pending bit is cleared. Of the rest, the pass keeps the earliest start,
and the lower anchor index on equal starts. At the end of a pass, that
candidate is dispatched if its start is at most 256 cycles ahead: its word A is
read, its pending bit is cleared and a window command goes west. An NB write to
the candidate's anchor withdraws the candidate. A pass takes at most 80
cycles, so an estimate accepted 400 cycles ahead is seen by at least two passes
before it is due.

The command crosses the die through a register about every 1.5 mm and reaches
the window controller at least 48 cycles before its start. The window
controller keeps its own copy of the time base, reset at the same edge as the
scheduler's, and holds one command. Because windows never overlap and a
command is sent at most 256 cycles ahead, the previous window has always
started when the next command arrives.

Units and pipeline
------------------

==============================  =============================================
Unit                            Function and stages
==============================  =============================================
``rxbb_adc_in``                 registers ``adc_*`` at the west edge, forcing
                                invalid samples to zero (1 stage)
``rxbb_nco``                    phase register
                                ``phase <= load ? start_phase : phase + 6 FREQ``
                                in one cycle, lane phases ``phase + k FREQ``,
                                quarter-wave sine table (2 stages after the
                                phase register)
``rxbb_derot`` (6)              complex multiply by the lane's phasor and
                                rounding (2 stages)
``rxbb_align``                  rotates the lanes so that position p goes to
                                lane p mod 6, row p / 6, and sends positions
                                1,014 and 1,015 to the tail accumulators of
                                the set being folded (1 stage)
``rxbb_fold_lane`` (6)          read-modify-write of its lane in its two
                                macros; the read is issued ahead, and the add
                                and the write take one stage each (transport
                                1, add 1, write 1)
``rxbb_window``                 west copy of the time base, holds the next
                                command, starts the fold, loads the NCO,
                                drives ``fe_rx_en`` and ``fe_gain``
``rxbb_corr``, ``rxbb_lag``,    reads the set that is not being folded row by
``rxbb_code_gen``               row, 169 rows and the tail per group of
                                ``CORR_LAGS`` lags; each lag cell adds at most
                                two taps a cycle; results drain along a shift
                                chain into the CIR store while the next group
                                accumulates
``rxbb_cir``                    ring of the last four CIRs, filled in the
                                slot order 0, 1, 2, 3 from reset
``rxbb_fpd``                    first-path detector with a sequential divider
``rxbb_sched``                  time base, anchor contexts, choice of the next
                                window, command pipeline west
``rxbb_nb_rx``                  NB port registers, registered ``nb_ready``,
                                two-word buffer, offer time stamps
``rxbb_apb``                    APB4 slave in ``apb_clk``, handshake to the
                                main domain, interrupt
``rxbb_results``                256-entry ring of results
``rxbb_mbist``                  memory self-test controller: register-bus
                                target, start decision, March C- sequence,
                                command tree to the collars (3 stages) and
                                return of the fail flags (2 stages)
``rxbb_mbist_collar`` (19)      drives one macro's BIST pins from registers
                                and compares its capture register with the
                                expected word
``rxbb_reset``                  reset synchronizer and one reset register per
                                region
``rxbb_clock_gate``,            clock gate with its enable register, two-flop
``rxbb_sync``, ``rxbb_ram_*``   synchronizer and SRAM wrappers
==============================  =============================================

A sample sampled at edge E is written to its fold buffer at edge E + 6: input
register (E), derotation (E + 1, E + 2), alignment (E + 3), transport to the
lane (E + 4), add (E + 5) and the macro's write (E + 6). The lane phases are
computed in step with the samples, so the NCO phase register runs two cycles
ahead of the input register. The tail accumulators use the same latency.

Correlation reads one row of all six lanes per cycle. Within a row, a lag sees
at most two non-zero taps, which are the two samples of one chip or one sample
at either end of the row, so a lag cell adds one of seven operands (a single
position or the sum of two neighbours) with the chip's sign. The operands are
formed once per cluster of 8 lags. The code taps move along a chain through
the lag cells, so that no lag cell needs the code table. A group takes about
170 cycles of reads plus the loading of the code chain, and each group's
results drain at one lag per cycle while the next group accumulates.
At 64 lags, correlation takes about 600 cycles and detection about 400, well
within the 2,709 cycles of the next fold.

Unit interfaces
---------------

The units meet on the following signals. All are in the ``clk`` domain and
driven from registers unless stated.

Window commands, from ``rxbb_sched`` through its command pipeline to
``rxbb_window``: ``cmd_valid`` (one-cycle pulse), ``cmd_anchor[5:0]``,
``cmd_code[3:0]``, ``cmd_freq[15:0]``, ``cmd_phase[10:0]``,
``cmd_sample[2:0]`` and ``cmd_start[31:0]``. There is no back pressure.

End of a fold, from the west units to ``rxbb_corr``: ``fold_done`` (one-cycle
pulse after the window's last write, tail included, has reached the macros),
``fold_done_set``, ``fold_done_anchor[5:0]``, ``fold_done_code[3:0]``,
``fold_done_start[31:0]``, ``fold_done_sample[2:0]`` and ``fold_done_gap``.

Fold reads, from ``rxbb_corr`` to the fold lanes: ``fold_read_enable``,
``fold_read_set`` and ``fold_read_row[7:0]``. A request registered at edge e
returns ``fold_read_data[191:0]`` (lane k in bits [32k+31:32k]) after edge
e + 3, from the capture registers at the macro pins through a set multiplexer.
``fold_tail_data[63:0]`` holds positions 1,014 (bits [31:0]) and 1,015 of the
set ``fold_read_set``, and is constant while that set is not folded.

Front clock: ``west_front_enable`` from ``rxbb_window`` and
``corr_front_enable`` from ``rxbb_corr`` open the front gate, whose clock
``clk_front`` serves the input registers, NCO, derotators, aligner and fold
lanes with their macros. The gate registers its enable, so a request high in
the cycle before edge e gives the front units edge e + 1.

Results, to ``rxbb_results``: ``result_valid``, ``result_word[63:0]`` and
``result_ready`` from ``rxbb_fpd``, and ``miss_valid``, ``miss_word[63:0]`` and
``miss_ready`` from ``rxbb_sched``. ``rxbb_results`` drives
``results_pending`` (at least one unread result) to ``rxbb_apb``.

Main-domain register bus, from the main side of ``rxbb_apb``:
``mbus_request`` (one-cycle pulse), ``mbus_target[5:0]`` (one-hot: scheduler,
window controller, CIR store, detector, results, self-test controller),
``mbus_write``,
``mbus_addr[15:0]``, ``mbus_wdata[31:0]`` and ``mbus_strb[3:0]``. Each target
answers every request to it, within 64 cycles, with a one-cycle
``*_mbus_done`` and ``*_mbus_rdata[31:0]``, which is zero while done is low.
``rxbb_apb`` decodes the map, so a target only sees reads of its registers and
memories and writes of its writable registers. While the self-test runs, the
main side of ``rxbb_apb`` sends a memory-window access to no target and
answers it itself with an error bit, which returns beside the read data.

Memory self-test, from ``rxbb_mbist``: a 16-bit command to the collars of each
unit (below), ``mbist_busy`` to the main side of ``rxbb_apb``, a hold of
``nb_ready`` to ``rxbb_nb_rx``, copies of ``busy`` that hold the macro gates
open, and one-cycle clears of the result counters and of the CIR ring status.
To ``rxbb_mbist``: ``window_idle``, ``sched_idle``, ``nb_idle`` and
``store_idle``, which are combinational, and one fail flag from each collar.

=======  ===========  ====================================================
Bits     Field        Meaning
=======  ===========  ====================================================
[15]     hold         hold the functional ``MEN`` low
[14]     enable       level of ``BIST_EN``
[13]     read         read of the addressed word, compared later
[12]     write        write of the addressed word
[11:10]  group        group that performs the read or write
[9]      checker      checkerboard background
[8]      value        0 for w0 and r0, 1 for w1 and r1
[7:0]    address      word address
=======  ===========  ====================================================

Resets: ``reset_region[5:0]`` from ``rxbb_reset``, active high and
synchronous, one register each for the west units (0), the fold lanes (1), the
correlator (2), the CIR store and detector (3), the scheduler and NB receiver
(4) and the results and the main side of the APB slave (5). All six leave
reset at the same edge.

Memories
--------

===============  ================================  =====  =====================
Memory           Macro                             Count  Use
===============  ================================  =====  =====================
fold buffers     RM_IHPSG13_2P_256x32_c2_bm_bist   12     lanes 0 to 5, sets 0
                                                          and 1; port A reads,
                                                          port B writes; 169 of
                                                          256 rows
CIR store        RM_IHPSG13_1P_256x48_c2_bm_bist   4      one CIR of 192 words
                                                          each
anchor contexts  RM_IHPSG13_1P_64x64_c2_bm_bist    2      word A and word B
results          RM_IHPSG13_1P_256x64_c2_bm_bist   1      result ring
===============  ================================  =====  =====================

The macros take 1.632 mm2. Every macro sits behind an SRAM wrapper
(``rxbb_ram_*``) that ties the unused bit masks active and A_DLY and B_DLY
high, and brings the BIST port of each macro port out to its collar (section
Memory self-test). Reset does not clear a macro, so the anchors' pending bits,
the ring pointers and counts are flip-flops.

Memory self-test
----------------

From release 2.0 every macro can be tested in production through its BIST
port. Software starts the test over APB and reads one fail bit per macro
(interface, section Memory self-test). The test is a controller,
``rxbb_mbist``, which sends one command a cycle, and a collar,
``rxbb_mbist_collar``, beside each macro's pin edge, which drives the macro's
BIST pins and compares what it reads.

Algorithm. Each macro is tested with March C-, 10 operations per word:

==========  ====================  ==========
Element     Address order         Operations
==========  ====================  ==========
M0          ascending             w0
M1          ascending             r0, w1
M2          ascending             r1, w0
M3          descending            r0, w1
M4          descending            r1, w0
M5          ascending             r0
==========  ====================  ==========

The sequence runs twice, once for each data background. In the solid
background w0 writes all zeros. In the checkerboard background w0 writes a word
whose bit i is (i + a) mod 2 at address a, so that neighbouring bits and
neighbouring words differ. w1 writes the inverse, and r0 and r1 expect what w0
and w1 wrote. A two-port fold buffer is written through port B and read
through port A, as in the function. Each operation takes one cycle, so a pass
over 256 addresses takes 2 x 10 x 256 = 5,120 cycles. A 64-word context macro
takes addresses 0 to 63 of each element and is idle for the others, so it
stays in step with the 256-word macros of its group.

Groups. The macros are tested in four groups, one after the other, so that no
region draws more macro power than the fold column does in the function:

=====  ===========================================  =====================
Group  Macros                                       ``MBIST_FAIL`` bits
=====  ===========================================  =====================
0      fold set 0, lanes 0 to 5                     [5:0]
1      fold set 1, lanes 0 to 5                     [11:6]
2      CIR slots 0 and 2, context words A and B     12, 14, 16, 17
3      CIR slots 1 and 3, results                   13, 15, 18
=====  ===========================================  =====================

CIR slots 0 and 1 face each other, and so do 2 and 3, so each of the last two
groups takes one macro of each facing pair. Four CIR macros at one access a
cycle would draw about 24 mW over 0.283 mm2, some 85 mW/mm2, against the fold
column's 62 mW/mm2 in the function.

Fault models. March C- with these backgrounds detects every stuck-at fault of
a cell, a data line or an address line, address decoder faults that map an
address to no cell, to another cell or to several cells, transition faults,
and inversion, idempotent and state coupling faults between two cells of one
macro in either address order. The checkerboard background adds coupling
between neighbouring bits of one word. It does not detect faults that need a
pause (data retention), faults in the read path that depend on the preceding
read on the other port, linked coupling faults among three or more cells,
faults of the bit masks (``BIST_BM`` is held high, as the function holds its
masks), or faults in the functional inputs of the macros, which the test
bypasses through the BIST multiplexer inside the macro. Faults in the logic
outside the macros are left to scan test.

Start. Let R be the edge that takes a start request. It sets ``busy`` and a
hold flag, whose copy beside the NB receiver is set at R + 1, so ``nb_ready``
falls at R + 2 and the last word that can be transferred is sampled at that
edge. Each unit reports whether it is idle, and each report reaches the
controller through three registers, so that the controller sees every unit in
the same cycle. At R + 6 the controller looks at the cycle after R + 2:

========================  ==================================================
Unit                      Idle when
========================  ==================================================
NB receiver               the buffer is empty and no word is being pushed
scheduler                 no anchor is pending, no word is being written, no
                          late or overlap report is queued and the command
                          pipeline is empty
window controller         no command is held and no window is open or
                          finishing its fold
CIR store and detector    ``CIR_STATUS`` bit 3 is low and no CIR has just
                          been completed
========================  ==================================================

If every unit is idle, the test takes the memories at that edge, S = R + 6.
Otherwise ``refused`` is set, ``busy`` and the hold flag fall at R + 6 and
``nb_ready`` rises at R + 8, so a refused start holds ``nb_ready`` low for 6
edges. A word still in the receive buffer in that cycle refuses the start at once,
since it will make its anchor pending once the scheduler takes it.

Because the pending bits are the anchors' valid bits and all of them are clear
when the test takes the memories, no estimate received before the test is
served after it. The scheduler needs no hold of its own during the test. The
buffer stays empty while ``nb_ready`` is low, a pass that finds no pending
anchor reads no context and dispatches nothing, and the APB slave answers
context accesses itself.

Guard cycles. The macros' datasheet forbids an access in the cycle before and
the cycle after ``BIST_EN`` changes. The controller leaves two idle cycles
with ``MEN`` and ``BIST_MEN`` low on each side of the rise and the fall of
``BIST_EN``, and the collar holds the macro's functional ``MEN`` low from the
first guard cycle before ``BIST_EN`` rises to the last one after it falls.
``BIST_EN`` rises for every macro together before group 0 and falls for every
macro together after group 3, so it changes twice in a test.

Collars. A collar registers the command it receives and drives ``BIST_EN``,
``BIST_MEN``, ``BIST_WEN``, ``BIST_REN``, ``BIST_ADDR`` and ``BIST_DIN`` of
its macro from registers, with the word expanded from the background and the
data value locally, and ties ``BIST_BM`` high. ``BIST_EN`` is the collar's
register ANDed with the inverse of ``test_mode``, so that the random data that
scan shift loads into that register never switches the macro's inputs beside
an access. Nothing is added between ``DOUT`` and the macro's capture register,
because that path binds (clock to ``DOUT`` is about 5.25 ns at the slow
corner). The collar compares the capture register's output with the expected
word one cycle after it is captured, and sets a sticky fail flop on a
mismatch, so the read data never leaves the collar. Each fail flop returns to
the controller on a wire of its own.

Command pipeline. Commands reach every collar through the same number of
register stages, so that every macro of a group performs the same operation at
the same edge, and no net spans more than about 1.5 mm in a cycle. The
controller's command register feeds a west and an east stage. The west stage
feeds one stage per fold lane, and the east stage one stage each for the CIR
store, the contexts and the results. The collar's pin registers are the third
stage. Each fail flag returns through a local and a regional stage, and the
controller loads ``MBIST_FAIL`` from the regional stage.

Sequence. The operations follow each other without a gap across backgrounds
and groups. A read sampled by its macro at edge X is captured at X + 1 and
compared at X + 2. The edges of a test, counted from the edge S that takes the
memories, are:

====================  =======================================================
Edge                  Event
====================  =======================================================
S                     the controller issues the hold
S + 3                 the collars hold the functional ``MEN`` low
S + 5                 ``BIST_EN`` rises at every macro
S + 7 to S + 20,486   the collars drive the 20,480 operations, one a cycle
S + 20,489            ``BIST_EN`` falls at every macro, and the last read is
                      compared
S + 20,491            the collars release the functional ``MEN``, and the
                      last fail flag reaches the regional stage
S + 20,507            ``busy`` falls, ``done``, ``fail`` and ``MBIST_FAIL``
                      are set, the ring and the CIR status are cleared
S + 20,508            ``nb_ready`` rises
====================  =======================================================

The test therefore sets ``done`` exactly 20,507 edges after the edge that
takes the memories. The controller could load ``MBIST_FAIL`` at S + 20,492, and
the 15 edges of padding after it make the count from R, where ``nb_ready``
falls at R + 2 and rises at R + 20,514, the interface's 20,512 edges.

==============================  ============================================
Path                            Latency
==============================  ============================================
command, controller to pins     3 edges
read to capture to compare      1 edge to the capture register, 1 to the
                                fail flop
fail flop to ``MBIST_FAIL``     2 stages, then the load at the end
guard cycles                    2 idle cycles on each side of each change
                                of ``BIST_EN``
last compare to ``done``        18 edges, of which 15 are padding
idle report to the decision     3 registers
hold flag to ``nb_ready``       1 stage, then the ``nb_ready`` register
``busy`` to the macro gates     1 stage, then each gate's enable register
==============================  ============================================

Reset. A main-domain reset ends the test. Each collar lowers ``BIST_MEN`` at
the first edge at which it sees its region's reset, and ``BIST_EN`` two edges
later, which the four-edge minimum reset allows, so that ``BIST_EN`` never
changes beside an access. The collar releases the functional ``MEN`` with
``BIST_EN``, and the units' own reset keeps their enables low for the guard
cycles after it. The controller takes the reset of the results region.

Clocking. Each port's ``BIST_CLK`` is connected to the net of that port's
functional clock pin, because the macros' Liberty times ``DOUT`` from the
functional clock pin only and the macro switches its clock with ``BIST_EN``.
The controller, the pipeline stages and the collars sit behind a clock gate of
their own, ``u_gate_mbist``, which is open while a test is requested or
running, during the main-domain reset and in ``test_mode``. It takes its
enable directly (``REGISTERED = 0``) from the register-bus request to the
controller, the controller's bus and answer registers, ``busy`` and a copy of
``busy`` one edge later, so that every register behind it is at rest when it
closes. While the test runs, copies of ``busy`` hold open the gates that feed
the macros and their capture registers: the front gate, the CIR store's gate,
the scheduler's two capture gates and the results gate. ``BIST_EN`` has no timing arc in the Liberty and is held
static while a macro is active. Every test register is a scan flop in the
chains, and every test path is timed at ``clk`` in ``func``, with no multicycle
or false path.

Clocks, resets and modes
------------------------

``clk`` runs at 6.0096 ns and ``apb_clk`` at 31.25 ns, asynchronous to it. The
modes are ``func`` and ``shift``. In ``shift`` both clocks come from the tester
at 40 ns with ``test_mode`` and ``scan_en`` high, and the constraints use the
clock names ``clk`` and ``apb_clk`` in both modes.

Most flip-flops sit behind root-level clock gates (``sg13g2_slgcp_1`` in
``rxbb_clock_gate``) placed in a block at the die centre: one per
correlator cluster of 8 lags, one for the front (input registers, NCO,
derotators, aligner and fold lanes), one for the CIR store and detector, one
for the result path and one for the memory self-test. Each SRAM is gated together with its capture
registers. Each root gate's enable register sits beside the gate but is
clocked from a balanced leaf like any other flop, and the enable is decided
one cycle ahead. In the control units, the registers that are loaded only on
an event (the NB receive buffer and port data, the scheduler's context words,
candidate, report queue and command pipeline, the window controller's command
and window records, the correlator's descriptor and sequencer, and the
register-bus request and answer registers of every unit) sit behind local
gates placed beside their banks. A local gate takes its enable directly from
nearby flops (``REGISTERED = 0``), because the load is known only in the cycle
before the edge that performs it.

A trunk of three ``sg13g2_buf_16`` stages, evenly spaced from the ``clk`` pin
to the gate block about 1 mm north of it, carries the clock to the root gates.
Its last stage drives the front gate, an ``sg13g2_buf_8`` for the CIR, result
and self-test gates, two ``sg13g2_buf_8`` in series for the eight correlator
clusters, and an ``sg13g2_buf_16`` beside the block that is the root of the
rest of the tree. The front's branch spans the whole die and the clusters'
branches are the shallowest, so the front gate comes off the trunk one buffer
earlier than the other gates and the clusters one buffer later. The trunk is
``dont_touch``. The tree builder makes the branches below the gates and the
tree below the root buffer. Insertion delay and skew are measured over the
flops' clock pins at the slow corner with the late derate, on sign-off's
parasitics of the final layout (``make clock-check``).

Every gate is forced open while its domain's reset is asserted, so that the
synchronous reset reaches the flops behind it, except the gates of the APB
handshake's held access and response, whose flops have no reset. In ``shift``,
``test_mode`` opens every gate. About 200 flip-flops stay on the ungated
clocks: the time bases, the scheduler's and window controller's sequencing
state, the NB port's valid register, the reset logic, both ends of the APB
handshake, the synchronizers and the interrupt. In the APB domain the register
file, the read data and the held access are gated.

Full scan has 16 chains: 15 on ``clk`` and one on ``apb_clk`` (``scan_in[15]``
to ``scan_out[15]``). They are stitched by location after a first global
placement, each over a vertical stripe of the core. Each chain ends on the
flop nearest its ``scan_out`` pin among those whose next state the synchronous
reset sets, so that ``scan_out`` is known after reset in mission mode, and no
chain ends on a synchronizer's first stage. The narrow revision keeps the
base's chains, so both revisions take the same scan patterns.

``rst_n`` is asynchronous at the port. A two-flop synchronizer in
``rxbb_reset`` follows it, and the synchronized reset is used as a synchronous
reset, replicated through one register stage per region so that no reset net
spans the die. ``apb_rst_n`` is synchronous to ``apb_clk``, as APB specifies,
and is timed at 14 ns.

The APB handshake is a four-phase request and acknowledge. The access is
loaded in the APB domain only at a setup phase, and the response in the main
domain only when the target answers. Neither is reloaded by its domain's
reset, so each stays stable for as long as the other side can load it. A
main-domain reset sets a flag that stays set until the APB side has seen it
and answered, and until the request of the access it refused has dropped, so a
reset shorter than an ``apb_clk`` cycle is never missed and a refused access
is never started. While the APB side sees the flag, a waiting access ends with
``apb_slverr`` and no new request starts. After an APB
reset, no request starts until both ends of the handshake are idle.

Timing budgets
--------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% OCV on cells and
nets and 180 ps of setup uncertainty. Hold is checked at the fast and slow
corners with 50 ps.

Ports. Port budgets count from the mean clock arrival at the block's
registers, so the port reference clock is the block's own clock at its port
registers, and the chip must deliver the neighbours' clock with the same
latency. The mean arrival of each corner is handed to integration with each
revision (integration notes), and the narrow revision must be within 0.10 ns
of the base's figure at the slow corner. The two trees come out apart, because
the tree builder raises a whole tree towards the latency asked for at the
capture registers (section SRAM read path below), and the narrow revision's
more so. The ECO therefore measures the mean arrival on sign-off's parasitics
and puts delay cells between the ``clk`` port and the trunk of the earlier
revision while its mean is more than 0.05 ns earlier than the other's figure,
which the flow holds as a setting (``ECO_CLOCK_MEAN``). Each cell is the one of
``sg13g2_buf_1``, ``sg13g2_buf_2`` and ``sg13g2_dlygate4sd1_1`` to
``sg13g2_dlygate4sd3_1`` that lands nearest that figure. A cell at the root
delays every sink alike, so skew, port budgets and the SRAM clock lead are
unchanged. The clock check of the narrow revision compares its final layout
with the base's and fails beyond 0.10 ns. Inside the block, the ADC inputs have 6.01 - 2.4 - 0.18 = 3.43 ns,
the NB inputs 3.13 ns, the front-end outputs 2.83 ns and ``nb_ready`` 3.13 ns,
which a register at the edge meets (section Floorplan, Pins and port
registers). The APB ports have 14 ns each way of a 31.25 ns cycle. The APB
read data is registered at the setup edge, because the path from an input to
an output would otherwise have only 3 ns.

SRAM read path. Clock to A_DOUT is about 5.31 ns at the slow corner for a
realistic clock slew and load, or 5.58 ns with the late derate. With 0.32 ns of
setup at the scan capture flop and 0.18 ns of uncertainty, the path has
-0.07 ns with no clock offset. Each macro's clock is therefore taken from the
tree at least 0.45 ns ahead of its capture registers' clock, on a branch that
the two share until about 0.5 ns above the leaves, which gives about +0.3 ns
and room for 30 um from the pin to the capture flop. Before the tree is built,
an ``sg13g2_buf_4`` is placed at each macro's clock pin, driving the macro and,
through an ``sg13g2_dlygate4sd2_1``, its capture registers. The capture
registers' clock pins are given a latency of -0.40 ns, so that the builder
takes the delay cell back out of their branch. Read data is captured at
the pin with no logic between, and everything after it is a new cycle,
including the self-test's compare.

SRAM inputs. The macros' setup times are negative, so their inputs keep more
than 4 ns of slack, but their hold times are large (about 1.0 ns on data and
0.9 ns on address at the slow corner, up to 0.38 ns at the fast corner). Hold
is repaired at both corners, and each lane channel keeps room for about 100
delay cells. The collars drive the BIST inputs from registers beside the pin
edge. Each background's data word needs two registers only, for its even and
its odd bits.

Long wires. Each lane's capture register drives one replica register per
correlator cluster over up to about 4 mm, with about 5 ns available, and each
replica drives only its cluster. The ADC bus fans out from the west edge to six
derotators, and one transport register per lane sits at the lane channel.
Window commands cross the die through registers about every 1.5 mm. A copy of a
control register near its loads is used wherever a net would otherwise span the
die.

Weak drivers of long nets. Global route estimates a net of a drive 1 or 2
gate across a few hundred microns inside the slew limit, so repair leaves it,
but the reroute after hold repair can lead it round the crowded lane channels
and double its wire. Release 1.2's fold read nets were of this kind: an
``sg13g2_o21ai_1`` into a replica register carried 116 fF at the first global
route and 254 fF after the reroute, and the routed layout missed setup by
0.918 ns before the ECO. After global placement, and again before global
routing, every signal net whose driver is a logic gate, inverter or register
of drive 1 or 2, with a load more than 250 um (Manhattan) from the driver and
a slew over 0.5 ns in the placement estimate, gets an ``sg13g2_buf_4`` beside
the driver, which repair sizes later. The routed layout must meet setup
within 0.10 ns before the ECO, and ``make signoff`` fails where it does not
and ``signoff/pending`` does not list the miss (``make setup-before-eco``, on
sign-off's first timing run).

Wire values at global routing. The flow platform's wire values are fitted to
other designs, and give Metal5 0.086 fF/um where sign-off's extraction of this
block's routed layouts gives 0.156 fF/um. A weak driver's net that global
routing leads round a macro on Metal5 therefore reads light to the repairs
after global routing. Global routing and its repairs take capacitance per
layer fitted by least squares to sign-off's extraction of 40,000 routed nets
(``flow/rc.tcl``): 0.169, 0.182, 0.179 and 0.156 fF/um on Metal2 to Metal5,
scaled as sign-off scales each corner (1.12 at the slow corner, 0.88 at the
fast one). The platform's resistance, about six times the extraction's, is
kept. With the extraction's resistance, global routing led a 1,800 um clock net of the base's front-end branch 1,000 um
further round on Metal5, and skew passed 0.6 ns. The weak drivers above are
still chosen on the platform's values, against which their slew limit was
set.

Placed timing at the slow corner, with scan flops, clock gates, OCV and
uncertainty in, must be within 5% of the period (WNS of -0.30 ns or better)
before routing is attempted. Long paths are fixed in the RTL.

Cell library revisions. The kit's cell Liberty is at revision 0.1.4, which
synthesis and the idle power script read. The flow platform's copy, which the
sign-off command reads, is at revision 0.1.3, and its cells are faster, by
about 0.1 to 0.2 ns on the slowest paths at the slow corner. Chip integration
times the chip with the kit as installed, so the block must hold its targets
with both. The flow's repairs after placement and after the tree, and the ECO,
time four corners, the slow and fast corners of each revision, and repair to
the worse of the two. The ECO repairs setup to 0.15 ns, because the aim at the
slow corner with the kit's revision is +0.10 ns, and the final extraction of
the narrow trial layout read 0.03 ns less than the ECO's own timing. After
its reroute the ECO estimates every net again from its global route with the
fitted capacitance (above), and where a driver then misses a slew,
capacitance or fanout limit it repairs the drivers and the timing and routes
once more, because the reroute round its own congestion can lead a net far
round a macro. ``make
kit-timing`` times each final layout with either revision on sign-off's
parasitics, in ``func`` and ``shift`` at the slow and fast corners, one corner
to a session, and fails on negative setup or hold with the kit's revision.
With the revision that sign-off reads, its slack on the 100 worst endpoints
of setup at the slow corner and of hold at the fast corner must lie within
0.02 ns of sign-off's (``make timing-agree``).

Floorplan
---------

The die is a rectangle of 1.6:1 with a core of (cell area + macro area) / 0.55.
The plan's estimate of 100,000 cells gave a core of about 9.1 mm2 (3,820 x
2,390 um). The measured 1.45 mm2 of standard cells with scan flops and 1.633
mm2 of macros give about 6.0 mm2, a core of about 3,100 x 1,940 um, which is
under 2,300 um tall, so the fold column is folded into two columns of three
pairs. The outline is fixed at RTL freeze from the first full pass (below).

=============  ==============================================================
Region         Contents
=============  ==============================================================
west strip     about 300 um wide: ADC input registers, NCO, derotators,
               aligner, tail accumulators and window controller; ADC and
               front-end pins at mid-height
fold column    six lane pairs stacked south to north; in each pair the set-0
               macro is in MX (pins up), a lane channel of 100 um holds the
               lane's logic and hold cells, and the set-1 macro is in R0 (pins
               down); pin-side halos of at most 15 um lie inside the channel;
               pairs stand back to back two rows (7.56 um) apart, because
               abutting macros break the Metal2 and well spacing rules at the
               seam, so the column is 6 x (137 + 100 + 137) + 5 x 7.56 =
               2,282 um plus margins, folded into two columns of three pairs
               if the core is under about 2,300 um tall
correlator     the centre, in clusters of 8 lag cells, with the code and drain
               chains running toward the CIR store
east macros    CIR macros in two facing pairs in the south-east with the
               detector beside them, the results macro in the north-east below
               the APB pins, and the context pair at the east limit below it;
               the plan had the pair at mid-height near the NB pins, where it
               splits the correlator's east half and lag cells that straddle
               it miss the placed timing target
east strip     the east tenth of the width: no macro and no north or south pin,
               only standard cells (NB receiver and buffer), so that the narrow
               revision is a re-placement
north          APB pins, ``apb_clk``, ``apb_rst_n`` and ``irq`` between 0.55
               and 0.85 of the width, the APB slave below them
south          ``clk`` at the centre; ``rst_n``, ``test_mode``, ``scan_en``,
               ``scan_in`` and ``scan_out`` between 0.3 and 0.7 of the width
=============  ==============================================================

Macros keep a halo of 20 to 40 um. The clock root is near the die centre, fed
by a trunk from the south pin.

Pins and port registers
~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's pin lists of the two revisions are contracts. Every signal pin
is placed at its listed edge, layer and centre before placement, with a shape
0.72 um deep and 0.20 um wide, and fixed. The floorplan check holds every pin
to the list of its revision.

The registers that the port budgets time are fixed beside their pins before
global placement, so that the budgets of section Timing budgets hold
whatever the placer does with the logic behind them. A port register is the
first register after a budgeted input or the last before an output, found
through buffers, inverters and delay cells and through the one gate that
synthesis puts in front of a register's D for its synchronous reset or load
enable. Each takes the free site nearest the mean of its pins, in the order of
the pins along the edge, outside the macros' halos.

=====  ==================================================
Group  Ports
=====  ==================================================
adc    ``adc_i``, ``adc_q``, ``adc_valid``
fe     ``fe_rx_en``, ``fe_gain``
nb     ``nb_valid``, ``nb_data``, ``nb_ready``
apb    ``apb_*`` except ``apb_clk``
irq    ``irq``
=====  ==================================================

Every port register must lie within 200 um (Manhattan, pin centre to cell
centre) of each pin that reaches it, and within 120 um of the centre of a
spare group, in both revisions. On the current netlist that is 220 registers.
``apb_sel`` and ``apb_enable`` reach their registers only through more logic
and are left to placement, and the 30 APB input bits that the design does not
read (``apb_addr[1:0]``, ``apb_prot``, ``apb_strb[3:2]``, ``apb_wdata[31:9]``)
have none.

Outline for freeze
~~~~~~~~~~~~~~~~~~

The outline proposed for RTL freeze is derived from the area placed after
repair and the clock tree, not from synthesis, because scan flops, repair
buffers, the tree and hold cells add about a quarter to the synthesized area.
The routed layout of run 06 holds 98,422 standard cells of 1.808 mm2 and the
macros' 1.633 mm2, 3.441 mm2 in all.

==========================  ===================================================
Quantity                    Value
==========================  ===================================================
core area at 55%            3.441 / 0.55 = 6.256 mm2
core width at 1.6:1         sqrt(1.6 x 6.256 mm2) = 3.164 mm, 6,592 sites of
                            0.48 um: 3,164.16 um
core height                 3,164.16 / 1.6 = 1,977.6 um, 523 rows of 3.78 um:
                            1,976.94 um
core margins                15.36 um (32 sites) west and east, 15.12 um (4
                            rows) south and north
die                         3,194.88 x 2,007.18 um
utilization                 3.441 / (3.16416 x 1.97694) = 55.0%
==========================  ===================================================

The outline is frozen at these figures with the RTL. The flow takes it by
default, and ``FROZEN_OUTLINE=0`` sizes the core from synthesis as it did
before the freeze. On the frozen outline the layout of run 09 holds 101,080
standard cells of 1.827 mm2, 55.3% of the core with the macros, and passes
sign-off; with the spares and the repair on both Liberty revisions, run 12
holds 106,138 cells of 1.900 mm2, 56.5%.

Release 2.0 keeps this outline, the macro places and the power grid. Its RTL,
with the memory self-test, is frozen at commit 55a4a43, after trial layouts of
both revisions met setup at global route and before the ECO (run 18): the
base holds 112,257 standard cells of 2.012 mm2 after routing, 58% of the core
with the macros, and the narrow revision 113,290 cells, 65%.

Narrow revision
~~~~~~~~~~~~~~~

The narrow revision cedes the east tenth of the die width at full height, for
the chip's growing NB baseband. It keeps the netlist, the west edge, the
height, the margins, the macros, the north, west and south pins and the chains
of the base, and redoes the placement, the clock tree and the repairs.

==========================  ===================================================
Quantity                    Value
==========================  ===================================================
die width, at most          0.9 x 3,194.88 = 2,875.392 um
core width                  2,875.392 - 2 x 15.36 = 2,844.672 um, down to 5,926
                            sites of 0.48 um: 2,844.48 um
die                         2,875.20 x 2,007.18 um
core                        2,844.48 x 1,976.94 um = 5.623 mm2, 1.44:1
utilization                 about 3.44 / 5.623 = 61%
TopMetal1 straps            38 a net, at the base's x
==========================  ===================================================

Since the east strip of the base holds no macro and no north or south pin,
only the 66 east pins move, by 319.68 um, at their y, as the narrow revision's
pin list has them. The revision is an eco stage (``flow/narrow.tcl``): it
starts from the base's database after scan stitching, before any repair,
because the base's repair buffers were fitted to the base's placement, and it
stores a setting of the router that holds every later repair to sizes and
buffers, so that the logic stays the base's. Its repairs use wider margins
than the base's (0.5 ns of setup, 20% of slew and capacitance), because its
denser routing departs further from the flow's estimate (run 10). The placer
weighs congestion against every track of a layer, while global routing keeps
39 of the 64 tracks of a gcell on Metal2 to Metal5 after its layer
adjustments, so the narrow revision's placement makes room for wires up to
0.61 of the placer's capacity. The sign-off
configuration ``signoff/rxbb_narrow.toml`` keeps the base's limits and freezes
the logic, the ports and the pin order against the base's final layout.

Spare cells
~~~~~~~~~~~

Both revisions carry the same array of spare-cell groups, so that a late logic
fix can be made in metal alone. A group holds what a small fix needs, in two
rows of 3.78 um:

==========  ======================================================  =========
Row         Cells, west to east                                     Width
==========  ======================================================  =========
lower       ``tielo_0``, ``flop_0``, ``flop_1``, ``tiehi_0``        37.44 um
upper       ``tielo_1``, ``inv_0``, ``inv_1``, ``nand2``,            25.92 um
            ``nor2``, ``and2``, ``or2``, ``mux2``, ``xor2``,
            ``buf``, ``tiehi_1``
==========  ======================================================  =========

The gates are the smallest drive of their kind (``sg13g2_inv_1`` to
``sg13g2_xor2_1``, ``sg13g2_buf_1``), the flops are the design's own scan flop
``sg13g2_sdfrbpq_1``, and the ties are ``sg13g2_tielo`` and ``sg13g2_tiehi``.
Each instance is named ``spare_<group>_<cell>`` with a three-digit serial
number, so that a change names the same cells in both revisions. Every input
is tied: the flops' D, SCD and SCE low and RESET_B high, the gates' inputs low
or high. A group has four tie cells rather than two, because the Liberty's
fanout limit of 8 binds tie cells too, and each drives six inputs. Outputs are
open. The flops stay off the scan chains.

The groups are placed after the macros, the capture registers and the port
registers are fixed, and before global placement, at FIRM status, so that
placement works round them and repair neither moves nor removes them. The
gates and ties are also ``dont_touch``; the flops are not, because the tree
builder stops on a ``dont_touch`` register. The standard-cell area, the core
less the macros and their halos, is about 4.1 mm2, so a grid of 180 um gives
4.1 / 0.0324 = about 127 points. Of the 198 grid points in the core, those on
a macro, a halo, a blockage or a channel are dropped, and 117 groups stand on
the grid. A spare outside a channel between two macros reaches the channel's
middle only through a mouth, so each channel gets a row of groups on its
centre line, between its two bands of capture registers: four in each of the
six lane channels, three in each of the two CIR channels, four in the context
channel (whose soft blockage keeps other logic out but not fixed spares) and
three in the corridor between the CIR store and the fold column's south-east
macro, where both neighbouring grid points fall on halos. That is 37 channel
groups and 154 with the grid. Six more groups stand along the core side of the
port registers' blocks (section Pins and port registers), two at each of the
west, east and north edges, one for each 80 um of a block's length along its
edge. In the narrow revision the east pair moves with the other groups of the
ceded strip. That is 160 groups in all, 2,400 cells of about 0.038 mm2, about
2% of the placed cells and 0.6 point of utilization. No standard cell lies
more than 200 um from the centre of a group, against the 127 um of an open
grid, because the grid points on macros are missing.

After global placement and before the clock tree, each spare flop is connected
to the clock net that most of its eight nearest registers share: its unit's
gated clock, or ``clk`` or ``apb_clk`` where the unit is ungated. This adds no
idle power behind a gate, and a register added by a fix gets its unit's clock
without a new wire. The narrow revision keeps the base's spares with their
names and clock connections. Its stage leaves them placed, moves each group
that lies in the ceded strip whole to the nearest free point of the narrow
core, outside the channels, and keeps them FIRM. A spare whose output drives
logic outside its group is logic, and the narrow stage places it as logic.
The synthesized netlist does not change, and the spares are added by the
flow.

Release 1.2 change in metal
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 holds a write to ``FE_GAIN`` as a requested gain while the front
end is enabled (interface, section Windows). It is built from commit 4c4fd1a,
where the patches, scripts, digests and targets named in this section run at
their own paths. Later commits keep the patches, scripts, digests and sign-off
configuration in ``eco/release-1.2/`` and their bad inputs in
``tests/cases/``, outside make and CI, because the patches do not apply to the
RTL of release 2.0. The RTL is frozen at release 1.1, so the change lived in
``eco/``: a patch of the window unit that adds the 6-bit register
``gain_request`` and loads ``fe_gain`` from it at each edge before which
``fe_rx_en`` was low, and a patch of the testbench. Make applies them to a
copy in ``build/change/src`` and synthesizes the copy as the reference for
equivalence. The layout of each revision is changed on its release 1.1 final
database by ``flow/change.tcl`` (``make CHANGE=1 change``), with spare cells
alone:

* Each bit's existing next-state logic, which loads a write and otherwise
  holds, now drives a spare flop, the bit's requested gain. Its hold input
  is moved from ``fe_gain`` to the spare flop's output, through the group's
  spare inverter where the logic holds through an inverter that the read
  path shares.
* ``fe_gain``'s D comes from the group's ``mux2``, selecting the requested
  gain while ``fe_rx_en`` is low and ``fe_gain`` while it is high, and the
  group's ``and2`` with the active-low synchronous reset.
* ``fe_rx_en`` reaches the six muxes through a chain of spare buffers, the
  first beside its register so that the output port's path keeps its load,
  hops of at most 300 um, then one buffer for each half of the muxes. Each
  half's ``and2`` gates take the reset through a spare buffer from the
  nearest strong net of the same reset tree.
* A spare flop already on ``clk`` is used first; any other moves its clock
  pin to a ``clk`` leaf within 70 um that has fewer than 8 sinks, clocks
  registers only, clocks no port register and arrives within 0.25 ns of the
  ``fe_gain`` registers. The script stops if any touched net would exceed 8
  loads or have other than one driver.
* The six flops are stitched into the chain link between two ``clk``
  registers nearest them, away from synchronizers and the reset registers,
  with their scan enable through a spare buffer on the nearest scan-enable
  net with room.

Cells are found by query: the ``fe_gain``, ``fe_rx_en`` and reset registers by
name, the logic by tracing from them, spares by distance. No cell is added,
removed, moved or resized. The touched nets lose their wires and are routed
again incrementally, and the router may move neighbouring wires, so the change
touches Metal1 to Metal5 and Via1 to Via4 and nothing else. The sign-off
configuration ``signoff/rxbb_eco.toml`` (``rxbb-eco-base``,
``rxbb-eco-narrow``) holds the cells, pins, outline, ports, TopVia1 and
TopMetal1 against release 1.1's final layout and has goals of no added,
removed, moved or resized cell.

Each revision's release 1.1 GDS is recorded as a per-layer digest
(``scripts/gds_layers.py``, ``eco/rxbb_<revision>_1.1.layers``, written from
make release on a clean checkout of commit 3246a85). The change starts only
when the rebuilt release 1.1 GDS has the same digest on every layer
(``make masks-before``). After it, the layers whose digests differ are the
masks to be remade, and a differing layer outside Metal1 to Metal5 and Via1
to Via4 fails the change (``make masks-after``). The block's pins are held
the same way to release 1.1's pin list of each revision
(``eco/rxbb_<revision>_1.1_pins.csv``) by the floorplan check.

Power
-----

The grid uses Metal1 followpins, Metal5 straps over the SRAMs across their
Metal4 supply pins, and vertical TopMetal1 straps, which are the block's supply
pins. TopMetal2 belongs to the chip. Signals use Metal1 to Metal5. The IR
analysis feeds each rail where the chip's TopMetal2 straps cross the block's
TopMetal1 straps, at the pitch stated in the integration notes, and the whole
3% per rail belongs to this one level.

Idle standard-cell power (no window open, APB quiet) must be at most 15% of the
sustained load. With every gate closed, idle power is the clock tree up to the
gates, the ungated flip-flops and leakage.

Sizing
------

The number of parallel lags moves the size most. Only 16, 24, 32, 48 and 64
divide the 192 lags into whole groups; from 65 to 95 the correlation still takes
three groups, so lags above 64 would do no work. ``CORR_LAGS`` is the one of
these values whose first synthesis is nearest 100,000 cells, and if 64 is
still short of it, the planned size is corrected to the measured count. The
first synthesis at 64 lags gave 84,209 cells (15,967 registers, 1.439 mm2 of
standard cells), so ``CORR_LAGS`` is 64 and the planned size is 84,000 cells.
The sizing record with the runs gives the breakdown.

Verification
------------

The reference model (``model/``) implements the data path arithmetic above and
the result word. It checks that each typed-in code has a perfect periodic
autocorrelation, so that a mistyped chip fails. It also holds what software
sees of the memory self-test: the registers that a request, a test and a
main-domain reset clear or keep, the ``MBIST_FAIL`` bit of each macro, the
test's length in edges and the fault plan of the macro models below. A window
after a test is modelled as after a reset, because the data path keeps no
state from one window to the next.

The self-checking testbench (``tb/``) drives the ports only. It runs in the
sign-off simulator and in the project's four-state simulator, with at most 12
runs under 40 s together, a watchdog, and ``BENCH PASS`` as its last line. Its
runs cover:

* a sustained workload of back-to-back windows of several anchors, checked bit
  for bit against the model through the result words and the CIR read over APB,
  which prints ``FIGURE correlation_cycles N``, the largest number of ``clk``
  cycles from the edge that samples a window's last sample to the first rise
  of ``irq`` with that window's result (an upper bound of the correlation time,
  since it includes detection and the interrupt's synchronizer);
* an idle run, with no window open and APB quiet, for the idle power ratio;
* each reset alone in mid-traffic, with an access in the first cycle after the
  reset ends, an interrupt raised with the bus quiet, and a main-domain reset
  during a quiet bus followed by an APB read of a main-domain register;
* a four-edge main-domain reset against single writes of ``TH_FACTOR`` and
  ``MBIST_CTRL`` whose setup phase is placed at each ``clk`` edge from three
  edges before the reset to the second ``apb_clk`` cycle after it, over several
  phases of ``apb_clk``, where a write that ends with ``apb_slverr`` must have
  no effect and one whose setup phase came before the reset ended must leave
  the reset value (run ``reset_write``);
* reads of a ``RESULTS`` word and of ``TH_FACTOR`` with a main-domain reset of
  4 to 12 edges whose first edge is swept from 0 to 30 edges after the setup
  phase, each of which must end with ``apb_slverr`` and data 0 or normally with
  the stored value (run ``reset_read``);
* NB updates that collide with the scheduler and with an open window, windows
  that overlap and windows that abut;
* APB reads that collide with the CIR and result writes;
* carrier offsets at both ends of their range, and gaps in ``adc_valid``;
* late estimates, and words offered during reset;
* the latency from ``adc_*`` to the fold write, seen as the position of an
  impulse in the CIR and in the result's TIME;
* ``FE_GAIN`` writes before, during and between windows, completing two, one
  and no edges before the edge that raises ``fe_rx_en``, two writes held
  through three abutting windows, and reads while a write is held (run
  ``gain``), and a main-domain and an APB-domain reset while a write is held,
  with an access in the first cycle after each (run ``gain_reset``);
* the memory self-test (runs ``mbist``, ``mbist_faults`` and
  ``mbist_reset``), listed below.

At every ``clk`` edge the bench checks that ``fe_gain`` holds while
``fe_rx_en`` was high and otherwise equals a value that the requested gain may
hold, and that a read of ``FE_GAIN`` returns the port's gain. It counts the
edges of every run of ``nb_ready`` low, so that a started test must hold it
low for exactly 20,512 edges and a refused request for 1 to 16.

The bench has its own behavioural models of the four macros (``tb/``), which
sign-off uses in place of the kit's. They have the kit's pins and BIST
multiplexer, write through the bit mask, register the read data at the clock
edge, return the written word on a write with ``REN`` high, and hold a word
undefined until it is written. Each port checks the pin rules of section
Memory self-test: no access (``MEN`` or ``BIST_MEN`` high through the
multiplexer) at the two edges before and the two edges after a change of
``BIST_EN``, and the functional ``MEN`` low while ``BIST_EN`` is high. Because
the macro's clock is gated, the edges are counted in periods of the ungated
clock, taken as the shortest time seen between two edges of the port. A
violation is an error of the run. This is how the bench checks the order of
``BIST_MEN`` and ``BIST_EN`` at a main-domain reset without reaching inside
the block. Every pin is random until the reset has reached the collar, and a
random start can show a quiet port and then a change of ``BIST_EN`` before
that. The bench holds ``rst_n`` low for at least its first 16 ``clk`` edges,
and the reset lowers every collar's ``BIST_EN`` by the sixth, so the rules
start at the first edge at which the port is quiet from the twelfth edge of
its clock on. The model reads no reset pin, because the macro has none. Once
started they stay on through later resets.

With the plusarg ``+mbist_faults`` each model counts the rises of its
``BIST_EN`` from the same edge, one per test, and applies one fault in each
test to the macro of the plan, which it recognises by its instance path:

=====  =============================  =================
Tests  Macro                          ``MBIST_FAIL`` bit
=====  =============================  =================
1-5    fold buffer set 1, lane 2      8
6-10   CIR slot 1                     13
11-15  anchor contexts, word B        17
16-20  results                        18
=====  =============================  =================

The five faults of each macro, in test order, are data bit 5 stuck at 0, data
bit 11 stuck at 1, address bit 3 stuck at 0, a rising write of bit 7 at
address 9 that sets bit 7 at address 3, and the same from address 3 to
address 9. After each test the bench expects ``MBIST_FAIL`` to hold that
macro's bit alone. In test 21 every macro stores a word of all ones at address
9 with bit 0 clear, which only the solid background finds, and all 19 bits
must be set. With the kit's models nothing is injected, so that run
fails.

The same run gives the plusarg ``+bist_en_early``, with which the model of
fold buffer set 1, lane 2 sees its port A ``BIST_EN`` high from the eighth to
the ninth edge of its clock, inside the power-on reset and before the count
starts. The pulse must count no test. A model that counted from the first
quiet edge would apply that macro's plan one test early, and the run would
fail at test 5.

The self-test runs cover:

* a test with the function idle: all 19 macros pass, ``done`` alone is set,
  and ``nb_ready`` is low for exactly 20,512 edges;
* requests refused for a pending estimate, a dispatched window, an open
  window and a running correlation, each with ``refused`` alone set, nothing
  else changed and the estimate served afterwards, and a request while
  ``busy`` that is ignored;
* a word taken at the edge at which ``nb_ready`` falls for a request: the offer
  is moved by one edge between attempts until it meets the fall and then one
  edge either side, the run fails if it never meets it, a word taken at or
  before the fall must make the request refused and its estimate be served, a
  word offered after it waits through the test, and no word may be lost in any
  attempt;
* accesses during the test: every memory window ends with ``apb_slverr`` and
  data 0, registers are served, ``FE_GAIN`` and ``TH_FACTOR`` are written and
  read back, and ``TIME`` runs;
* what the test clears (``RES_WRITE``, ``RES_READ``, a full ring and its
  ``irq``, ``CIR_STATUS``, pending anchors) and keeps (``FE_GAIN``,
  ``TH_FACTOR``, ``NB_DROPS``, ``RES_LOST``, ``IRQ_ENABLE``, the time base),
  compared with the reference model, and a window after it checked bit for bit
  with its CIR and context;
* the 21 tests of the fault plan;
* a main-domain reset of four edges in mid-test, with an access in its first
  cycle, the status cleared and a window served after it, and an APB-domain
  reset in mid-test, with an access in its first cycle, after which the test
  ends as usual with ``done`` set.

Short scripts of the project check what sign-off does not: a scan shift
simulation through every chain of the final netlist, a four-state simulation
in which no output is unknown after reset (on the RTL, the synthesized netlist
and the final netlist, ``scan_out`` included), the clock tree's insertion delay, skew and SRAM offsets, the
utilization, and the idle power ratio.
