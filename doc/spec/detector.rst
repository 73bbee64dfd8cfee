.. ===========================================================================
.. detector.rst
.. First-path detector arithmetic, schedule and edge rules
.. ===========================================================================

First-Path Detector
-------------------

The detector (``first_path``) finds the strongest tap of a frame while its
last segment is written, then reads the noise region and the search window
from the held bank and returns the first-path position with six fraction
bits. Python model: ``model/detector.py``. Unit testbench:
``tests/unit/detect/``.

1 Ports
~~~~~~~

The ports are listed below. Every signal is sampled on the rising edge of
``clk``.

.. table::

   ===============  =====  =====  ================================================
   Port             Dir    Width  Function
   ===============  =====  =====  ================================================
   ``scan_en``      in     1      test enable of the clock gates
   ``sum_valid``    in     1      a final segment-7 sum is on ``bus_q``
   ``sum_bank``     in     1      bank of that sum
   ``sum_addr``     in     9      tap of that sum
   ``bus_q``        in     128    read bus, antenna k in bits [32k+31:32k]
   ``rd_en``        out    1      read request, from a register
   ``rd_addr``      out    9      tap to read, from a register
   ``start``        in     1      one-cycle pulse, accepted only while idle
   ``bank``         in     1      bank to solve, sampled with ``start``
   ``settings``     in     96     DETECT and FLOOR copy, stable during the solve
   ``done``         out    1      one-cycle pulse, results valid
   ``position``     out    15     first-path position, Q9.6 taps
   ``center``       out    9      snapshot centre for the covariance
   ``no_path``      out    1      no window tap exceeds the threshold
   ``short_noise``  out    1      FLOOR was used
   ===============  =====  =====  ================================================

The results are updated at the edge that raises ``done`` and hold until the next
solve ends.

2 Arithmetic
~~~~~~~~~~~~

The power of tap t is

   p[t] = sum over k = 0..3 of I_k[t]^2 + Q_k[t]^2

exactly, as a 34-bit unsigned value (the largest is 2^33, with every
component at -32768). The symbols below are used in the rest of this
section.

.. table::

   ===========  ================================================================
   Symbol       Definition
   ===========  ================================================================
   P            peak, the lowest tap of greatest power in the bank
   W            WINDOW_TAPS, with 0 taken as 1
   N            NOISE_TAPS, with 0 taken as 1
   ws           window start, max(0, P - W + 1)
   ns           noise start, max(0, ws - N)
   n            noise count, ws - ns (0 only when ws = 0)
   F            floor
   T            threshold, (F x THRESHOLD) >> 4
   t            first path, the lowest tap in [ws, P] with p[t] > T
   ===========  ================================================================

The noise region is taps ns to ws - 1 and the window is taps ws to P. When
n is 0 or n < MIN_NOISE, F is the FLOOR register and ``short_noise`` is 1.
Otherwise F = floor((p[ns] + ... + p[ws-1]) / n), an exact integer division.
T keeps its full 38 bits, so a large FLOOR with a large THRESHOLD never
wraps.

The position is given by the rules below, in order.

1. No tap of the window exceeds T: ``no_path`` = 1, ``position`` = 64 P and
   ``center`` = P.
2. t >= 1 and p[t-1] < T: ``position`` = 64 (t - 1) + floor(64 (T - p[t-1]) /
   (p[t] - p[t-1])), and ``center`` = t.
3. Otherwise ``position`` = 64 t and ``center`` = t.

In rule 2 the quotient is always 0 to 63. Note that p[t-1] for t = ws is the
last noise tap, so it is read even when FLOOR replaces the measured floor.
The ``peak`` field of the model is P and has no port.

3 Peak Search
~~~~~~~~~~~~~

Every sum on ``bus_q`` with ``sum_valid`` passes through the power pipeline
and updates the slot of its bank. Address 0 restarts the slot and clears its
valid bit. Any later address replaces the slot when its power is strictly
greater, so ties keep the lower tap. Address 511 sets the valid bit. Idle
cycles may fall anywhere in the stream, and addresses must arrive in order.
A solve of bank b waits in WAIT_PEAK until slot b is valid and then clears
it, so each completed stream is solved once. A stream that completes a slot
in the cycle the other slot is taken is kept.

4 Pipeline and Schedule
~~~~~~~~~~~~~~~~~~~~~~~

Sums and read data share one three-stage power pipeline, because the stream
of a bank always ends before that bank is solved. The stages are listed
below.

.. table::

   =====  =======================================================================
   Stage  Registers
   =====  =======================================================================
   1      for each of the eight components, h^2, h (l + s) and (l + s)^2, with
          h and l the upper 7 and lower 8 bits of the ones' complement
          magnitude and s the sign, so that the magnitude is 256 h + l + s
   2      I^2 + Q^2 of each antenna, 32 bits
   3      p[t], 34 bits
   =====  =======================================================================

A read issued in cycle n returns on ``bus_q`` in cycle n + 4 and leaves the
power pipeline in cycle n + 7. The solve runs through the states below. The
cycle counts assume the read data arrives as stated.

.. table::

   ==============  ==================================  ==========================
   State           Work                                Cycles
   ==============  ==================================  ==========================
   WAIT_PEAK       wait for the slot of the bank       1 once the slot is valid
   SETUP_WINDOW    ws and the window length            1
   SETUP_NOISE     n and the first noise address       1
   NOISE           n reads, sum and last noise tap     n + 8
   DIVIDE          restoring division, 1 bit a cycle   41, skipped when short
   SCALE           F x THRESHOLD by shift and add      8
   WINDOW          reads from ws, stop at first t      up to P - ws + 9
   EDGE            T - p[t-1] and p[t] - p[t-1]        1
   FRACTION        restoring division, 6 bits          6, only for rule 2
   FINISH          results                             1, then ``done``
   ==============  ==================================  ==========================

With the default settings (N = W = 64) and P >= 127 a solve ends at most 210
cycles after it finds its slot valid. With N = W = 255 it ends within 590.
The testbench measures the latency of each case.

The peak slots and the wide registers of the solve have clock gates of their
own, each opened only in the cycles that write it. None of them has a reset
value. They are listed below, and the narrower registers keep a load enable.

.. table::

   ======================  =====  =====================================================
   Gate                    Bits   Opens on
   ======================  =====  =====================================================
   ``g_slot[b]``           43     a streamed tap of bank b at address 0 or of greater
                                  power than the slot
   ``u_quotient_gate``     41     SETUP_NOISE, DIVIDE, or a noise read or the short
                                  floor in NOISE
   ``u_scaled_gate``       42     NOISE, DIVIDE, SCALE
   ``u_before_gate``       35     a noise tap, or a window tap not above the threshold
                                  before the edge is found, EDGE, FRACTION
   ``u_edge_gate``         34     the first window tap above the threshold, EDGE
   ======================  =====  =====================================================

5 Edge Cases
~~~~~~~~~~~~

The cases below follow from the rules of section 2 and are checked by the
unit testbench.

.. table::

   ==========================  =============================================================
   Case                        Result
   ==========================  =============================================================
   Peak at tap 0               ws = 0, n = 0, so FLOOR is used, ``short_noise`` = 1 and
                               only tap 0 is searched. A path gives ``position`` 0.
   Peak at tap 1               ws = 0 and n = 0 as above. A path at tap 1 with p[0] < T
                               is interpolated against tap 0.
   Peak at tap 511             the window is taps 448 to 511 and no read passes tap 511.
   First path near tap 505     handled as any other tap, since nothing wraps.
   Noise only                  usually no tap exceeds T: ``no_path`` = 1, ``position`` =
                               64 P, ``center`` = P.
   All taps zero               P = 0, T = (FLOOR x THRESHOLD) >> 4, ``no_path`` = 1.
   Short noise region          n < MIN_NOISE: FLOOR is used and ``short_noise`` = 1, while
                               p[ws-1] still serves rule 2.
   Power equal to T            does not exceed T. A tap before t at exactly T
                               gives rule 3.
   THRESHOLD = 0               T = 0, so the first tap of nonzero power is the path.
   ==========================  =============================================================
