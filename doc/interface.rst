.. ===========================================================================
.. interface.rst
.. Ports, registers, result word and transfer rules
.. ===========================================================================

=================================
Jialing-AOA Interface
=================================

Jialing-AOA receives the channel impulse response (CIR) of each ranging
frame from the STS correlator, accumulates its eight segments into SRAM,
and returns one 64-bit result word for each solved frame. A 192-bit ADC
sample bus passes through the block unchanged, two clk_core cycles late.
This document gives everything that is seen at the ports and registers.

1 Ports
=======

The block has the ports below. Every input is sampled, and every output
changes, on the rising edge of the clock in the fourth column. A cycle means
a cycle of that clock.

.. table::

   =====================  =====  =====  =========  ==========================================
   Port                   Dir    Width  Clock      Function
   =====================  =====  =====  =========  ==========================================
   ``clk_core``           in     1      --         83.2 MHz core clock (12.0192 ns)
   ``clk_axi``            in     1      --         41.6 MHz register clock (24.0384 ns)
   ``rst_core_n``         in     1      clk_core   synchronous reset of the core, active low
   ``rst_axi_n``          in     1      clk_axi    synchronous reset of the registers, active low
   ``cir_valid``          in     1      clk_core   a tap is present
   ``cir_first``          in     1      clk_core   the tap is tap 0 of a segment
   ``cir_segment``        in     3      clk_core   segment index of the tap, 0 to 7
   ``cir_data``           in     128    clk_core   one complex tap for each of four antennas
   ``adc_in``             in     192    clk_core   ADC samples from the RF interface
   ``adc_out``            out    192    clk_core   ``adc_in`` two cycles late
   ``res_valid``          out    1      clk_core   a result word is offered
   ``res_ready``          in     1      clk_core   the timestamp block takes the word
   ``res_data``           out    64     clk_core   result word (section 5)
   ``axi_awvalid``        in     1      clk_axi    AXI4-Lite write address valid
   ``axi_awready``        out    1      clk_axi    write address ready
   ``axi_awaddr``         in     8      clk_axi    write byte address
   ``axi_wvalid``         in     1      clk_axi    write data valid
   ``axi_wready``         out    1      clk_axi    write data ready
   ``axi_wdata``          in     32     clk_axi    write data
   ``axi_wstrb``          in     4      clk_axi    write byte strobes
   ``axi_bvalid``         out    1      clk_axi    write response valid
   ``axi_bready``         in     1      clk_axi    write response ready
   ``axi_bresp``          out    2      clk_axi    write response, OKAY (0) or SLVERR (2)
   ``axi_arvalid``        in     1      clk_axi    read address valid
   ``axi_arready``        out    1      clk_axi    read address ready
   ``axi_araddr``         in     8      clk_axi    read byte address
   ``axi_rvalid``         out    1      clk_axi    read data valid
   ``axi_rready``         in     1      clk_axi    read data ready
   ``axi_rdata``          out    32     clk_axi    read data
   ``axi_rresp``          out    2      clk_axi    read response, OKAY (0) or SLVERR (2)
   ``irq``                out    1      clk_axi    interrupt, active high, level
   ``scan_en``            in     1      --         scan shift enable, 0 in functional mode
   ``scan_in``            in     10     --         scan chain inputs
   ``scan_out``           out    10     --         scan chain outputs
   =====================  =====  =====  =========  ==========================================

``cir_data`` carries antenna k in bits [32k+31:32k], with I in the upper
16 bits and Q in the lower 16 bits, both in two's complement. ``adc_in``
is not interpreted.

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

``clk_axi`` is ``clk_core`` divided by two. Every second rising edge of
``clk_core`` coincides with a rising edge of ``clk_axi`` at the pins. There is
no asynchronous input, and every path between the two clocks is timed as a
synchronous path.

2.2 Resets
----------

Both resets are synchronous and active low. A reset takes effect at the first
rising edge of its clock that samples it low. A result word or AXI4-Lite
handshake that completes at that edge completes normally, because its valid
and ready were offered before the reset was seen. A tap sampled at that edge
is ignored. No port accepts or offers a transfer at any later edge until the
reset is sampled high again. The table below gives the effect
of each reset asserted alone, and its minimum length.

.. table::

   ==============  ===================  =====================================================
   Reset           Minimum length       Effect when asserted alone
   ==============  ===================  =====================================================
   ``rst_core_n``  4 clk_core cycles    Every clk_core register with a reset value returns to
                                        it. A frame in progress is abandoned without an abort
                                        event, both banks are released, the result queue is
                                        emptied, the solver stops, the frame number returns to
                                        0 and ``res_valid`` is low. Taps sampled while it is
                                        low are ignored. The pass-through keeps running. The
                                        registers, counters and ``irq`` keep their values, and
                                        no event is counted for the reset.
   ``rst_axi_n``   2 clk_axi cycles     Every register of section 4 returns to its reset value,
                                        the AXI4-Lite outputs are idle and ``irq`` is low. The
                                        core keeps running. A solve in progress keeps the
                                        settings that it copied at its start, and the next
                                        solve copies the reset values. Events raised while
                                        ``rst_axi_n`` is low are not counted.
   ==============  ===================  =====================================================

With both resets asserted, both effects apply. The minimum lengths cover the
reset register of each domain, the latch cycle of the clock gates, and one
``clk_axi`` edge that must see a ``rst_core_n`` pulse.

An event of the core (section 3) reaches the registers one or two ``clk_axi``
cycles after it is raised. An event raised within four ``clk_core`` cycles
before either reset takes effect can be lost, and so can an event raised from
the first ``clk_axi`` edge that samples ``rst_axi_n`` low to the first that
samples it high again. No event is ever counted twice, and a reset never
counts one.

An abort or overrun is raised at the third ``clk_core`` edge after the edge
that samples its tap, and the first word that enters the queue at that edge
or later carries its flag. A clip event is raised at the eighth edge after the
edge that samples tap 511 of segment 7, and a result event at the edge at
which its word enters the queue.

An access in the first cycle after a reset ends is accepted. A tap sampled at
the first rising edge of ``clk_core`` with ``rst_core_n`` high is taken as
usual, and an AXI4-Lite request at the first rising edge of ``clk_axi`` with
``rst_axi_n`` high is accepted as usual.

2.3 Modes
---------

In functional mode ``scan_en`` is 0. In scan shift mode both clock ports
carry the 25 MHz scan clock and ``scan_en`` is 1. The ten scan chains are
inserted in the layout, each within one clock domain. ``scan_out`` is 0 in
the RTL.

3 CIR Input
===========

3.1 Frames and segments
-----------------------

A frame is eight segments, 0 to 7, of exactly 512 taps each. A tap is present
when ``cir_valid`` is 1, and gaps of any length are allowed between taps. The
first tap of a segment has ``cir_first`` = 1, and every tap carries the
segment's index on ``cir_segment``.

A frame opens on a tap with ``cir_first`` = 1 and ``cir_segment`` = 0. Within an
open frame, tap t of segment s is in sequence when ``cir_segment`` = s and
``cir_first`` = 1 exactly when t = 0. The frame is complete after tap 511 of
segment 7. Outside an open frame, taps that do not open a frame are ignored
and counted nowhere.

3.2 Abort
---------

Any tap of an open frame that is out of sequence aborts the frame. This covers
a short segment (``cir_first`` before tap 512), a long segment (no
``cir_first`` at tap 512), a missing, repeated or out-of-order segment, and a
new segment 0. Writing stops at once, an abort event is raised (STATUS bit 0
and the ABORTS counter), and the next result word to leave the solver carries
the aborted flag (section 5.1).
No result word is sent for the aborted frame, but its frame number is used.

A tap that aborts a frame and itself has ``cir_first`` = 1 and ``cir_segment``
= 0 also opens a new frame in the same cycle, subject to the bank rule below.
Any other aborting tap is dropped, and the block waits for the next tap 0 of
segment 0.

3.3 Banks and overrun
---------------------

Each antenna has two frame buffers, bank 0 and bank 1. All four antennas use
the same bank. A frame is written to a bank that is not held. A bank is held
from the completion of its frame until that frame's result word enters the
result queue. A frame that opens while both banks are held is dropped: nothing
of it is written, an overrun event is raised (STATUS bit 1 and the OVERRUNS
counter), and the next result word to leave the solver carries the overrun
flag. Its frame number is used. The taps of a dropped frame are still checked, and a break in their
sequence counts as an abort.

Segment 0 is written without reading the bank, so an aborted or dropped frame
leaves nothing that a later frame in the same bank can see.

A completed frame in which any sum saturated raises a clip event (STATUS bit 2
and the CLIPS counter) and sets CLIPPED in its own result word.

3.4 Frame number
----------------

Each frame that opens takes the next frame number, starting at 0 after
``rst_core_n`` and wrapping after 255. Aborted and dropped frames use their
numbers, so a result word's number always identifies its ranging frame.

4 Registers
===========

4.1 Access
----------

The registers are 32-bit AXI4-Lite registers at word addresses, in the
``clk_axi`` domain. The ready outputs are registered. ``axi_awready`` and
``axi_wready`` rise together for one cycle, in the cycle after an edge that
samples both ``axi_awvalid`` and ``axi_wvalid`` high with no write response
waiting. The write takes effect at the edge that completes the handshake, and
``axi_bvalid`` rises in the next cycle. ``axi_arready`` rises for one cycle, in
the cycle after an edge that samples ``axi_arvalid`` high with no read data
waiting. The read data is taken at the edge that completes the handshake and
``axi_rvalid`` rises in the next cycle. A response taken at an edge still
counts as waiting at that edge. A master that keeps its valids high completes
one write and one read every three cycles. Writes honour ``axi_wstrb``.
Address bits [1:0] are ignored.

An access to an address outside the map, and a write to a read-only register,
are answered with SLVERR and change nothing; such a read returns 0.

4.2 Map
-------

The registers are listed below. Reset values apply after ``rst_axi_n``.

.. table::

   =======  ==========  ======  ===========  ===============================================
   Offset   Name        Access  Reset        Fields
   =======  ==========  ======  ===========  ===============================================
   0x00     ID          RO      0x4A414F41   block identifier
   0x04     STATUS      W1C     0x00000000   [0] ABORT, [1] OVERRUN, [2] CLIP, [3] RESULT
   0x08     IRQ_EN      RW      0x00000000   [3:0] enables, one for each STATUS bit
   0x0C     DETECT      RW      0x10404080   [7:0] THRESHOLD, [15:8] NOISE_TAPS,
                                             [23:16] WINDOW_TAPS, [31:24] MIN_NOISE
   0x10     FLOOR       RW      0x00010000   [31:0] programmed noise floor, power units
   0x14     MUSIC       RW      0x00000400   [15:0] FLAT_LIMIT
   0x18     RESULTS     RO      0x00000000   [15:0] result words queued, wrapping
   0x1C     ABORTS      RO      0x00000000   [15:0] aborted frames, wrapping
   0x20     OVERRUNS    RO      0x00000000   [15:0] dropped frames, wrapping
   0x24     CLIPS       RO      0x00000000   [15:0] completed frames with a clipped sum
   =======  ==========  ======  ===========  ===============================================

Unused bits read 0. THRESHOLD is an unsigned factor with four fraction bits
(the reset value 0x80 is 8.0). NOISE_TAPS and WINDOW_TAPS are lengths in taps, and a value of
0 is taken as 1. MIN_NOISE is the fewest noise taps for which the measured
floor is used. FLOOR and FLAT_LIMIT are defined in section 5.

STATUS bits are set by the events named in section 3 and by a result word
entering the queue (RESULT). ``irq`` is 1 while any STATUS bit and its IRQ_EN
bit are both 1, one cycle after the bits change.

4.3 Settings
------------

DETECT, FLOOR and MUSIC are copied into the core at one point for each frame:
the cycle in which the solver starts that frame. The solve uses only this
copy, so a write during a solve applies from the next frame, and
``rst_axi_n`` changes only later copies.

4.4 Fix Revision
----------------

The fix revision of release 1.2 adds one event to the map of section 4.2.
The base and the ECO revision keep the map as given there. The table below
gives the fields that the fix revision changes.

.. table::

   =======  ==========  ======  ===========  ===============================================
   Offset   Name        Access  Reset        Fields
   =======  ==========  ======  ===========  ===============================================
   0x04     STATUS      W1C     0x00000000   [0] ABORT, [1] OVERRUN, [2] CLIP, [3] RESULT,
                                             [4] NO_PATH
   0x08     IRQ_EN      RW      0x00000000   [4:0] enables, one for each STATUS bit
   =======  ==========  ======  ===========  ===============================================

NO_PATH is set when a result word whose NO_PATH field is 1 enters the
queue, in the cycle in which that word sets RESULT. It is written and
cleared like bits 0 to 3, and a set in the same cycle as a clear wins.
``irq`` is 1 while any STATUS bit 0 to 4 and its IRQ_EN bit are both 1, one
cycle after the bits change. Ports, the result word and every other
register are unchanged.

5 Result Word
=============

5.1 Fields
----------

One word leaves for each completed frame, in the order of completion. The
fields are listed below.

.. table::

   ========  ============  ==============================================================
   Bits      Field         Meaning
   ========  ============  ==============================================================
   [63:56]   FRAME         frame number (section 3.4)
   [55:41]   PATH          first-path position in taps, unsigned, 6 fraction bits
   [40:30]   AZIMUTH       azimuth position in bins, unsigned, 5 fraction bits
   [29:22]   PHASE1        phase of antenna 1 against antenna 0, units of 2 pi / 256
   [21:14]   PHASE2        phase of antenna 2 against antenna 1
   [13:6]    PHASE3        phase of antenna 3 against antenna 2
   [5]       NO_PATH       no tap of the search window exceeds the threshold
   [4]       SHORT_NOISE   fewer than MIN_NOISE noise taps, so FLOOR was used
   [3]       CLIPPED       a sum of this frame saturated
   [2]       OVERRUN       a frame was dropped since the previous word
   [1]       ABORTED       a frame was aborted since the previous word
   [0]       FLAT          the MUSIC spectrum is flat, AZIMUTH is 32.0
   ========  ============  ==============================================================

Phases are two's complement. Bin b of the azimuth is the angle
(b - 32) x 2.8125 degrees from broadside, so a position p corresponds to
(p - 32) x 2.8125 degrees. OVERRUN and ABORTED count the events since the
previous word left the solver, or since ``rst_core_n``.

5.2 Detector
------------

The combined power of tap t is the sum over the four antennas of I squared
plus Q squared, from the accumulated sums. The peak is the first tap of
greatest power. The search window is the WINDOW_TAPS taps that end at the
peak, and the noise region the NOISE_TAPS taps before the window, both clamped
at tap 0. With at least MIN_NOISE noise taps, the floor is the sum of their
powers divided by their count (rounded down). With fewer, the floor is FLOOR
and SHORT_NOISE is set. The threshold is the floor times THRESHOLD. The first
path is the first tap of the window whose power exceeds the threshold. PATH
interpolates linearly between that tap and the one before it, at the
threshold. When the first path is tap 0, PATH is 0. When no tap of the
window exceeds the threshold, NO_PATH is set,
PATH is the peak, and the covariance is taken around the peak. The
specification gives the exact arithmetic.

5.3 Azimuth
-----------

The azimuth comes from a 64-bin MUSIC scan of the signal eigenvector of the
4x4 covariance of 16 snapshots around the first path. The peak bin is
refined by parabolic interpolation, except in bins 0 and 63, which are given
without a fraction. A spectrum whose greatest and least values differ by less
than FLAT_LIMIT is flat: AZIMUTH is 32.0 and FLAT is set.

6 Result Port
=============

A word is transferred at each rising edge of ``clk_core`` that samples both
``res_valid`` and ``res_ready`` high. Once raised, ``res_valid`` stays high and
``res_data`` stable until the word is taken, unless ``rst_core_n`` intervenes. The queue holds four words. When it is
full, the solver holds its finished word until there is room, and no word is
ever dropped. Meanwhile the solver keeps its bank held, so frames that open
while both banks are held are dropped (section 3.3).

With ``res_ready`` held high, the word of a frame leaves at most 2,000 cycles
after the rising edge that samples the frame's last tap.

7 Requests that Meet
====================

The table below gives the outcome wherever two requests can meet on one
address or resource.

.. table::

   =========================================  =============================================
   Requests                                   Outcome
   =========================================  =============================================
   SRAM read and write in one cycle           Never on one port or one address. The
                                              accumulating bank reads on port 1 and writes
                                              on port 0 three cycles later; the solved bank
                                              is read on port 0 and is never written while
                                              held.
   AXI write and hardware set of one STATUS   The bit is set. The write clears only bits
   bit in one cycle                           that no event sets in that cycle.
   AXI read and write of one register in one  Both are accepted. The read returns the value
   cycle                                      before the write.
   AXI write and read requests together       Independent; each follows section 4.1.
   Result against a full queue                The solver waits; no word is dropped.
   New frame against two held banks           The frame is dropped and counted (3.3).
   New segment 0 inside an open frame         The frame aborts and the tap opens a new
                                              frame (3.2).
   Result leaving and a new result entering   Both happen; the queue keeps its order.
   the queue in one cycle
   =========================================  =============================================

The order of any other pair of requests is free, because they share no
resource.
