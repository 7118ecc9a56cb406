rxbb interface
==============

This document defines everything that can be seen at the ports of rxbb: the
signals on each edge of the block, the time base that relates them, the NB
estimate word, the result word, the register map and the outcome wherever two
requests meet on one address or resource. A testbench can be written from it
alone, together with the data path arithmetic in the specification (section
Data path).

Ports
-----

Every input is sampled by a register at the block's edge and every output is
driven by a register, except the APB inputs, which the APB slave decodes into
its read data, ready and request registers at the setup edge.

West edge, clock ``clk``:

================  =====  =========  ============================================
Port              Width  Direction  Function
================  =====  =========  ============================================
``adc_i``         36     in         in-phase samples, lane k in bits [6k+5:6k],
                                    two's complement
``adc_q``         36     in         quadrature samples, same lane order
``adc_valid``     1      in         the six samples of this edge are valid
``fe_rx_en``      1      out        front-end receiver enable
``fe_gain``       6      out        front-end gain, from register ``FE_GAIN``
================  =====  =========  ============================================

East edge, clock ``clk``:

================  =====  =========  ============================================
Port              Width  Direction  Function
================  =====  =========  ============================================
``nb_valid``      1      in         an NB estimate word is offered
``nb_data``       64     in         the NB estimate word
``nb_ready``      1      out        the block accepts a word at this edge
================  =====  =========  ============================================

North edge, clock ``apb_clk``:

================  =====  =========  ============================================
Port              Width  Direction  Function
================  =====  =========  ============================================
``apb_clk``       1      in         APB clock, 32 MHz, asynchronous to ``clk``
``apb_rst_n``     1      in         APB reset, active low, synchronous to
                                    ``apb_clk``
``apb_sel``       1      in         PSEL
``apb_enable``    1      in         PENABLE
``apb_write``     1      in         PWRITE
``apb_addr``      16     in         PADDR, byte address
``apb_wdata``     32     in         PWDATA
``apb_strb``      4      in         PSTRB
``apb_prot``      3      in         PPROT, accepted and ignored
``apb_rdata``     32     out        PRDATA
``apb_ready``     1      out        PREADY
``apb_slverr``    1      out        PSLVERR
``irq``           1      out        interrupt, active high, level
================  =====  =========  ============================================

South edge:

================  =====  =========  ============================================
Port              Width  Direction  Function
================  =====  =========  ============================================
``clk``           1      in         main clock, 166.4 MHz
``rst_n``         1      in         main reset, active low, asynchronous
``test_mode``     1      in         opens every clock gate; 0 in functional use
``scan_en``       1      in         scan shift enable; 0 in functional use
``scan_in``       16     in         scan chain inputs
``scan_out``      16     out        scan chain outputs
================  =====  =========  ============================================

``scan_out`` is driven low in the RTL until the chains are stitched in the
layout. In the layout each ``scan_out`` comes from a register that the
synchronous reset sets, so in functional use it is known from reset on but
carries no meaning.

Time base
---------

The main domain counts ``clk`` edges. Let k be the first rising edge of
``clk`` at which ``rst_n`` is sampled high after a reset. The edge k + 3 has
time T = 0, and T increases by one at every later edge. T is 32 bits wide and
wraps. T(E) denotes the time of edge E. Every time comparison in the block
takes the difference of two times as a signed 32-bit number, so times are
compared correctly while they lie less than 2^31 cycles (12.9 s) apart.

The ADC delivers six samples at every edge. The sample of lane j sampled at
edge E has the stream index m = 6 T(E) + j. The sample is x[m] = (I, Q) with
I and Q the signed 6-bit fields of lane j, or (0, 0) when ``adc_valid`` is
sampled low at E.

NB estimate link
----------------

``nb_valid``, ``nb_data`` and ``nb_ready`` follow the usual valid/ready rules:
a word is transferred at an edge where ``nb_valid`` and ``nb_ready`` are both
high, and once ``nb_valid`` is high, it and ``nb_data`` must stay unchanged
until the transfer.

The offer edge E0 of a word is the first edge at which ``nb_valid`` is sampled
high for that word: the edge after the previous transfer if ``nb_valid`` stays
high, or otherwise the edge at which ``nb_valid`` is first sampled high. The
word's start time counts from its offer edge and not from its transfer, so that
time spent waiting for ``nb_ready`` does not move the window. This is the one
time origin that the NB radio and the block share.

A word whose ``nb_valid`` is already high at the edge with T = 0 was offered
while the block was in reset, so its offer edge is unknown. Such a word is
accepted, discarded and counted in ``NB_DROPS``. A word with a sample phase of
6 or 7 is accepted, discarded and counted in the same way.

``nb_ready`` is low while the main domain is in reset and rises after the edge
with T = 0. It is registered and counts a word that may be transferred at the
edge that sets it: after an edge at which it was high it stays high only if the
two-word receive buffer is then empty, and after an edge at which it was low it
rises if the buffer then holds at most one word. The scheduler empties the
buffer at no fixed rate, so ``nb_ready`` can fall for an edge or more between
words sent back to back. It is also low while a memory self-test is requested
or running (section Memory self-test).

NB estimate word:

=========  ======  =========================================================
Bits       Name    Meaning
=========  ======  =========================================================
[63:58]    ANCHOR  anchor index, 0 to 63
[57:54]    CODE    preamble code, IEEE code index 9 + CODE
[53:38]    FREQ    carrier offset as NCO phase step per sample, signed, in
                   units of 2^-16 cycle
[37:27]    PHASE   initial carrier phase, in units of 2^-11 cycle
[26:24]    SAMPLE  sample phase s of the window start, 0 to 5
[23:0]     DELAY   cycles D from the offer edge to the window start
=========  ======  =========================================================

The window of the word starts at time T_start = T(E0) + D, with its first
sample at stream index M0 = 6 T_start + s. Window sample n (n = 0 to 16,255)
is stream sample M0 + n. The window's last sample is sampled at the edge with
time T_last = T_start + floor((s + 16255) / 6).

Windows
-------

Each accepted estimate makes its anchor pending, replacing any earlier estimate
of that anchor that has not been dispatched by the time the scheduler writes the
new one into the context memory. The scheduler opens windows in
order of their start times. A pending estimate ends in exactly one of four
ways: its window is opened and its result is written, it is reported late, it
is reported as overlapping, or it is replaced without a result by a newer
estimate of its anchor written before the scheduler has examined it.

* Late: an estimate whose start is less than 64 cycles ahead when the scheduler
  examines it is reported late (result status 2). An estimate with D < 64 is
  late unless it is replaced first.
* Overlap: a window occupies the edges from T_start to T_last. Two windows
  overlap unless the later one's T_start is greater than the earlier one's
  T_last, so windows may abut at a cycle boundary but never share a cycle. An
  estimate whose window overlaps one already dispatched is reported as
  overlapping (result status 3). An estimate that is both late and
  overlapping is reported late.
* Served: an estimate is always served when it is accepted at least 400 cycles
  before its start and its window overlaps neither a window already
  dispatched nor a pending window with an earlier start, whether that one is
  then served or reported late. Of two pending estimates that overlap and were
  both accepted at least 400 cycles before the earlier start, the one with the
  earlier start is served, and the lower anchor index on equal starts.
* Between these bounds (an estimate accepted between 64 and 400 cycles before
  its start), it is served, reported late, or reported as overlapping a
  window already dispatched.

A window is dispatched, and can then no longer be replaced or withdrawn, at
most 256 cycles before its start. A new estimate for an anchor whose window is
dispatched or open does not affect that window. It makes the anchor pending
again, and if its window overlaps the open one it is reported as overlapping.

While a window is open the front end is enabled. ``fe_rx_en`` is high after
every edge from T_start - 32 to T_last of every window that opens, and low
after every other edge, so it stays high across abutting windows and across
gaps of 32 edges or fewer.

A write to ``FE_GAIN`` loads a requested gain, at a ``clk`` edge after the
write's setup phase and before the write completes. ``fe_gain`` takes the
requested gain at every ``clk`` edge before which ``fe_rx_en`` was low, and
holds while it was high. The gain of a window is therefore the one that
``fe_gain`` takes at the edge that raises ``fe_rx_en`` (T = T_start - 32 of the
first window of a run that keeps ``fe_rx_en`` high), and it holds to the run's
last T_last. A write that completes at least one ``clk`` edge before that edge
applies to the window. A write whose setup phase is sampled after that edge
waits until ``fe_rx_en`` has fallen, and ``fe_gain`` takes it at the edge with
T = T_last + 2 of the run's last window, the first after the one that clears
``fe_rx_en``. For a write between the two,
whether it applies to the window or waits is free. Of several writes
while the gain is held, the last one wins. A read of ``FE_GAIN`` returns the
gain on the port, so a read that differs from the last value written shows
that the write is still held.

In releases 1.0 and 1.1, ``fe_gain`` takes a write at once, also while
``fe_rx_en`` is high, so a write during a window changes the gain in the middle
of its fold. Release 1.2 holds the write as above by a change in metal, and
release 2.0 does so in the RTL. The register map, reset values and read path
of ``FE_GAIN`` are the same in every release.

``adc_valid`` low at an edge from T_start to T_last counts as six samples of
zero and sets the result's GAP bit, even where the edge carries only part of the
window's samples.
Time, carrier phase and fold position advance as usual, and a zero is written
where the first symbol writes.

Results
-------

Every served, late or overlapping estimate gives one 64-bit result word in the
result ring. Results of served windows are written in window order. A late or
overlap result is written when the scheduler detects it. The time of that
write is free, and so is its order relative to every other result, those of
its own anchor included.

=========  ========  =======================================================
Bits       Name      Meaning
=========  ========  =======================================================
[63:58]    ANCHOR    anchor index
[57:56]    STATUS    0 path found, 1 no path above the threshold, 2 late,
                     3 overlap
[55]       GAP       ``adc_valid`` was low at an edge of the window
[54:47]    PEAK      lag P of the CIR peak, 0 to 191
[46:32]    MAG       bits [24:10] of the peak magnitude m[P]
[31:0]     TIME      first-path time, in units of 1/16 sample, modulo 2^32
=========  ========  =======================================================

For status 0, TIME = 16 (M0 + f - 64) + frac, with the first-path lag f and
the interpolation frac of the specification (section First-path detection). For
status 1, TIME = 16 (M0 + P - 64). For status 2 and 3, TIME = 16 M0, and GAP,
PEAK and MAG are zero. All are taken modulo 2^32.

The ring holds 256 words. A result that finds the ring full is dropped and
counted in ``RES_LOST``. The write counter ``RES_WRITE`` and the read counter
``RES_READ`` are 9 bits wide. Entry ``RES_READ mod 256`` is the oldest unread
result, and ``RES_COUNT = (RES_WRITE - RES_READ) mod 512`` results are unread.
Writing n to ``RES_POP`` advances ``RES_READ`` by n, or by ``RES_COUNT`` if
that is less. A byte of n written without its strobe counts as zero.

Interrupt
---------

``irq`` is high while ``IRQ_ENABLE`` is set and at least one result is unread.
It follows a new result or a pop within four ``apb_clk`` cycles of the main
domain's change, and it is driven from a register on a clock that is never
gated, so it rises with the APB bus idle.

APB access
----------

The slave follows APB4. Registers in the APB domain are read and written with
no wait state. An access to a main-domain register or memory waits until the
main domain has answered, which takes at most 24 ``apb_clk`` cycles from the
setup phase. Addresses are byte addresses, and bits [1:0] are ignored. Byte
strobes apply to every writable register. ``apb_prot`` is ignored.

Register bits that the map does not name read as zero and are ignored on
writes. An access ends with ``apb_slverr`` set, no effect and read data 0 when:

* the address is not in the map below;
* it writes a read-only register or a memory window;
* it reads lags 192 to 255 of a CIR slot;
* it goes to the main domain while the main domain is in reset, or until the
  APB side has seen the main domain leave reset (``STATUS.MAIN_RESET`` is then
  low again).

Register map
------------

==========  ============  ====  ==============================================
Address     Name          Type  Contents
==========  ============  ====  ==============================================
``0x0000``  ID            RO    ``0x52584242``
``0x0004``  IRQ_ENABLE    RW    bit 0: enable ``irq``; reset 0
``0x0008``  STATUS        RO    bit 0: a result is unread; bit 1: MAIN_RESET,
                                the main domain is in reset or has not yet
                                been seen to leave it
``0x0100``  TIME          RO    T at an edge during the access
``0x0104``  PENDING_LO    RO    pending anchors 31 to 0, one bit each
``0x0108``  PENDING_HI    RO    pending anchors 63 to 32
``0x010C``  NB_DROPS      RO    [7:0] words discarded by the NB receiver,
                                saturating at 255
``0x0110``  FE_GAIN       RW    [5:0] front-end gain: a write loads the
                                requested gain, a read returns ``fe_gain``
                                (section Windows); reset 0
``0x0114``  TH_FACTOR     RW    [7:0] threshold factor; reset 16
``0x0118``  CIR_STATUS    RO    [1:0] slot of the newest complete CIR; bit 2:
                                a CIR is complete; bit 3: a correlation or
                                detection is running
``0x011C``  RES_WRITE     RO    [8:0] result write counter
``0x0120``  RES_READ      RO    [8:0] result read counter
``0x0124``  RES_COUNT     RO    [8:0] unread results, 0 to 256
``0x0128``  RES_POP       WO    [8:0] results to free; reads as 0
``0x012C``  RES_LOST      RO    [7:0] results dropped by a full ring,
                                saturating at 255
``0x0130``  MBIST_CTRL    WO    bit 0: a write of 1 starts the memory
                                self-test; reads as 0
``0x0134``  MBIST_STATUS  RO    bit 0: busy; bit 1: done; bit 2: fail; bit 3:
                                refused; reset 0
``0x0138``  MBIST_FAIL    RO    [18:0] one bit per macro that failed the last
                                test (section Memory self-test); reset 0
``0x1000``  RESULTS       RO    entry e: bits [31:0] at ``0x1000 + 8e``,
                                bits [63:32] at ``0x1004 + 8e``
``0x2000``  CIR           RO    slot k, lag l: C_I sign-extended at
                                ``0x2000 + 0x800 k + 8 l``, C_Q at ``+4``
``0x4000``  CONTEXT       RO    anchor a at ``0x4000 + 16 a``: word A bits
                                [31:0] and [63:32], then word B bits [31:0]
                                and [63:32]
==========  ============  ====  ==============================================

``ID``, ``IRQ_ENABLE`` and ``STATUS`` are in the APB domain. Every other
register and every memory window is in the main domain.

``STATUS.MAIN_RESET`` is set within five ``apb_clk`` cycles of the first
``clk`` edge at which ``rst_n`` is sampled low. A reading of 0 after that shows
that the APB side has seen the main domain leave reset.

Bit 3 of ``CIR_STATUS`` reads low in the one cycle between a CIR's completion
and the start of its detection. After a main-domain reset or a memory
self-test, the first CIR is placed in slot 0 and each later one in the next
slot, modulo 4.

Context word A is the anchor's last NB estimate word as received. Context word
B holds T_start in bits [31:0] and s in bits [34:32], with the other bits zero.
A context that has not been written since reset reads as undefined data.

Memory self-test
----------------

A test of all 19 macros runs on request from APB. It writes and reads every
word of every macro with a March C- sequence and reports a fail bit for each
macro. The test destroys the contents of every memory. The algorithm, its
groups and its fault coverage are given in the specification (section Memory
self-test).

A write to ``MBIST_CTRL`` with bit 0 set and ``apb_strb[0]`` high requests a
test. The write completes as a main-domain access, without waiting for the
test, and software then polls ``MBIST_STATUS``. The request is taken at a
``clk`` edge before the write completes, and it clears ``done``, ``fail``,
``refused`` and ``MBIST_FAIL`` and sets ``busy``. A request while ``busy`` is
set is ignored and changes nothing.

A request is decided in two steps, so that no estimate can be accepted behind
the decision:

1. ``nb_ready`` falls at the second edge after the request is taken and stays
   low while the request is decided. The NB receive buffer passes its words to
   the scheduler, and the window commands already sent west reach the window
   controller.
2. Once both are empty, the test is started only if the function is idle: no
   estimate pending (``PENDING_LO`` and ``PENDING_HI`` zero), no window
   dispatched or open, and the correlator and detector idle (``CIR_STATUS``
   bit 3 low, except in the cycle between a CIR's completion and its
   detection). Otherwise the request is refused: ``busy`` falls, ``refused``
   is set, ``nb_ready`` rises again and nothing else changes. A refused
   request holds ``nb_ready`` low for at most 16 edges.

A word transferred at the edge at which ``nb_ready`` falls, or earlier while it
is still in the receive buffer, is kept. It reaches the scheduler during the
first step and makes the request refused, and its estimate stays pending and is
served as usual. No word is lost.

A test starts only while no anchor is valid (pending) and no word waits in the
receive buffer, so no estimate received before the test is served after it.
While it runs:

* ``nb_ready`` is low, no window is dispatched and no context is read or
  written, so ``fe_rx_en`` stays low;
* an access to a memory window (``RESULTS``, ``CIR``, ``CONTEXT``) ends with
  ``apb_slverr`` and read data 0;
* every register access is served as usual, and the time base runs;
* ``FE_GAIN`` and ``TH_FACTOR`` may be written, and ``fe_gain`` takes the
  requested gain as usual, since ``fe_rx_en`` is low.

At the end of the test ``busy`` falls and ``done`` is set at the same edge,
with ``MBIST_FAIL`` and ``fail`` (set when any bit of ``MBIST_FAIL`` is set).
At that edge ``RES_WRITE`` and ``RES_READ`` are cleared, so that the ring is
empty and ``irq`` falls, and ``CIR_STATUS`` is cleared, because the memories
now hold the test's patterns. ``nb_ready`` rises at the next edge. ``FE_GAIN``,
``TH_FACTOR``, ``NB_DROPS``, ``RES_LOST``, ``IRQ_ENABLE`` and the time base keep
their values. After the test the block works as after a main-domain reset
with no estimate received: a new estimate opens a window and gives a correct
result.

With the NB receive buffer and the window command pipeline empty and the
function idle, a started test holds ``nb_ready`` low for exactly 20,512
consecutive edges, which is 123.3 us at 166.4 MHz. The start and end of the
test are not otherwise visible at the ports, and the exact cycle count within
the block is given in the specification.

``MBIST_FAIL`` bits:

=======  ==============================================
Bits     Macro
=======  ==============================================
[5:0]    fold buffer set 0, lanes 0 to 5
[11:6]   fold buffer set 1, lanes 0 to 5
[15:12]  CIR slots 0 to 3
[16]     anchor contexts, word A
[17]     anchor contexts, word B
[18]     results
=======  ==============================================

A main-domain reset ends a running test and clears ``MBIST_STATUS`` and
``MBIST_FAIL``. A reset of the APB domain alone leaves the test running, and
its status is read as usual once the reset has ended.

Resources that meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - NB estimate for an anchor while the scheduler is examining or choosing it
     - the scheduler's choice is withdrawn and made again with the new estimate
   * - NB estimate for the anchor whose window is open or dispatched
     - the open window goes on with its own copy of the estimate; the new one is
       pending on its own
   * - NB estimate replacing a pending one
     - the older estimate is dropped without a result
   * - Two estimates whose windows overlap
     - when both were accepted at least 400 cycles before the earlier start, the
       earlier start is served and the other is reported as overlapping (section
       Windows)
   * - Windows that abut (later T_start equals earlier T_last + 1)
     - both are served
   * - A window whose correlation is not finished when the next fold ends
     - cannot occur: correlation and detection end within 2,709 cycles, and a
       fold lasts at least 2,710
   * - APB read of the CIR slot being written
     - returns the old or the new word of that lag; the order is free
   * - APB read of a CIR slot being read by the detector
     - returns the stored word; the detector waits a cycle
   * - APB read of a result entry at or beyond ``RES_WRITE``
     - returns what the entry holds; the order is free
   * - APB read of the context being written by an NB estimate
     - returns the old or the new word; the order is free
   * - APB pop while a result is being written
     - both take effect; the pop frees at most the results already counted
   * - APB access to the main domain during its reset
     - ends with ``apb_slverr``
   * - Main-domain reset during a waiting APB access
     - the access ends with ``apb_slverr``, or normally if the main domain
       answered before its reset took effect; a write may have taken effect
       before the reset, which then clears it
   * - APB reset during a waiting APB access
     - the access is abandoned, and an abandoned write may or may not take
       effect; the next main-domain access waits until both ends of the
       handshake are idle
   * - Test request with an NB word transferred at the edge at which
       ``nb_ready`` falls, or earlier while it is still in the receive buffer or
       its estimate is pending
     - the word is kept and its estimate is pending; the request is refused
   * - Test request while an estimate is pending, a window is dispatched or
       open, or a correlation or detection runs
     - refused; nothing else changes
   * - Test request while ``busy`` is set
     - ignored
   * - APB access to a memory window while ``busy`` is set
     - ends with ``apb_slverr`` and read data 0
   * - APB access to a register while ``busy`` is set
     - served as usual

Resets
------

A reset of the main domain alone (``rst_n`` low for at least four ``clk``
edges) clears the timebase, every pending estimate and its anchor's valid bit,
the open window (which gives no result), the correlator and detector, the CIR
ring status, the result ring (both counters to zero), ``NB_DROPS``,
``RES_LOST``, ``FE_GAIN`` with its requested gain, ``TH_FACTOR``, and
``MBIST_STATUS`` and ``MBIST_FAIL``. A running memory self-test ends, and the
memories hold undefined data. ``nb_ready``, ``fe_rx_en`` and ``fe_gain`` are
low after the edge E + 3, where E is the first edge at which ``rst_n`` is
sampled low, and ``nb_ready`` stays low until the edge with T = 0. A word
transferred after ``rst_n`` falls and before ``nb_ready`` falls is lost and is
not counted in ``NB_DROPS``. Memory contents are not cleared, but no decision
reads a context that was not written since reset. After the reset, no window
opens until a new estimate has been accepted. The APB domain keeps
``IRQ_ENABLE``. ``irq`` falls because the ring is empty, and accesses to the
main domain end with ``apb_slverr`` until ``STATUS.MAIN_RESET`` is low again.

A reset of the APB domain alone (``apb_rst_n`` sampled low) clears
``IRQ_ENABLE``, ``irq``, ``apb_ready`` and ``apb_slverr`` and abandons a
waiting access. The main domain is not affected: windows, results and the ring
go on, and so does a running memory self-test. An access whose setup phase is
sampled at the first edge with ``apb_rst_n`` high is served normally.
