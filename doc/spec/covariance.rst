.. ===========================================================================
.. covariance.rst
.. Covariance engine arithmetic, normalisation, phases and schedule
.. ===========================================================================

Covariance Engine
-----------------

The covariance engine (``covariance``) reads 16 snapshots around the first
path, forms the 4x4 Hermitian covariance at full precision, scales it to the
18-bit words of the Jacobi solver and measures the three phase differences
between neighbouring antennas with an iterative CORDIC (``phase_cordic``).
Python model: ``model/covariance.py``. Unit testbench: ``tests/unit/detect/``.

1 Ports
~~~~~~~

The ports are listed below. Every signal is sampled on the rising edge of
``clk``.

.. table::

   ============  =====  =====  ===================================================
   Port          Dir    Width  Function
   ============  =====  =====  ===================================================
   ``scan_en``   in     1      test enable of the clock gates
   ``start``     in     1      one-cycle pulse, accepted only while idle
   ``center``    in     9      snapshot centre c, sampled with ``start``
   ``rd_en``     out    1      read request, from a register
   ``rd_addr``   out    9      tap to read, from a register
   ``bus_q``     in     128    read bus, antenna k in bits [32k+31:32k]
   ``done``      out    1      one-cycle pulse, ``matrix`` and ``phases`` valid
   ``matrix``    out    288    16 words of 18 bits, word i in bits [18i+17:18i]
   ``phases``    out    24     phase k in bits [8k-1:8k-8], k = 1, 2, 3
   ============  =====  =====  ===================================================

``matrix`` and ``phases`` are written during the solve and hold from
``done`` until the next ``start``.

2 Arithmetic
~~~~~~~~~~~~

The snapshots are taps s0 to s0 + 15, with s0 = min(max(c - 8, 0), 496), so
they never leave taps 0 to 511. With x_p = I_p + j Q_p for antenna p, each
term is summed exactly over the 16 snapshots:

   a_pq = sum of x_p conj(x_q) = sum of (I_p I_q + Q_p Q_q) + j (Q_p I_q - I_p Q_q)

The diagonal terms are at most 2^35 and need 36 unsigned bits. The real part
of an off-diagonal term reaches +2^35 when every component is -32768, so the
sums are kept in 37 signed bits.

The normalising shift s is the smallest s >= 0 for which every diagonal term
shifted right by s is below 2^17, that is s = max(0, L - 17) with L the bit
length of the largest diagonal term (0 to 19). Every real and imaginary part
is then shifted right arithmetically by s and keeps its low 18 bits, which
rounds toward minus infinity. Since the magnitude of a_pq never exceeds the largest
diagonal term, every word lies in [-2^17, 2^17 - 1]. The words are listed
below.

.. table::

   ======  ============  ======  ============  ======  ============
   Word    Term          Word    Term          Word    Term
   ======  ============  ======  ============  ======  ============
   0       a00           6       re a02        12      re a13
   1       a11           7       im a02        13      im a13
   2       a22           8       re a03        14      re a23
   3       a33           9       im a03        15      im a23
   4       re a01        10      re a12
   5       im a01        11      im a12
   ======  ============  ======  ============  ======  ============

3 Phases
~~~~~~~~

Phase k is the angle of antenna k against antenna k - 1, the argument of
R[k][k-1] = conj(a_{k-1,k}), in units of 2 pi / 256 as a two's complement
byte. It is computed from the normalised words (x, y) = (re, -im) of
a_{k-1,k} as follows.

1. If x and y are both 0, the phase is 0.
2. If x < 0, (x, y) becomes (-x, -y) and the angle z starts at 32768,
   otherwise at 0. z is a 16-bit angle in units of 2 pi / 65536 that wraps.
3. x and y are scaled by 8 and held in 24 signed bits.
4. For i = 0 to 13, with shifts that round toward minus infinity: if y >= 0,
   x += y >> i, y -= x >> i and z += A[i]; otherwise x -= y >> i,
   y += x >> i and z -= A[i]. Both updates use x and y from before the step.
5. The phase is bits [15:8] of z plus bit 7 of z, modulo 256.

The table A[i] holds atan(2^-i) x 65536 / (2 pi), rounded: 8192, 4836, 2555,
1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1. The result is within 0.51 units
of the true argument of the normalised term when the larger of abs(x) and
abs(y) is at least 2^12. Below that the error grows, to 1 unit at 2^4 and
7 units at 1, because small words lose their low bits in the shifts. It
differs from the correctly rounded value for about 0.4% of random terms, all
within 0.01 units of a rounding boundary. Note that the truncation of the words can move the phase
of a weak off-diagonal term by more than one unit, because that term then
has few significant bits.

4 Schedule
~~~~~~~~~~

One complex product is formed each cycle with four real 16 x 16
multipliers, each split at the multiplier's byte boundary over two pipeline
stages. The 128 reads form eight passes of 16 snapshots, issued back to back.
The passes are listed below.

.. table::

   ======  ============================  ==================
   Pass    Terms                         Words written
   ======  ============================  ==================
   0       a00 and a11                   0, 1
   1       a22 and a33                   2, 3
   2 to 7  a01, a02, a03, a12, a13, a23  4 to 15, in pairs
   ======  ============================  ==================

In the diagonal passes the four multipliers form I_p^2, Q_p^2, I_q^2 and
Q_q^2. The sums of pass 0 are held until pass 1 fixes s. The CORDIC starts
as soon as the words of passes 2, 5 and 7 are written, and takes 16 cycles.
The pipeline from ``bus_q`` is listed below.

.. table::

   ======  ===============================================================
   Cycle   Step
   ======  ===============================================================
   r + 4   read data on ``bus_q`` for a read issued in cycle r
   r + 5   operands selected for the pass
   r + 6   partial products, multiplicand times the upper and lower byte
   r + 7   real and imaginary products, 33 bits
   r + 8   accumulator, 37 bits, on a gated clock
   ======  ===============================================================

``done`` follows ``start`` by 156 cycles, whatever the centre. The
accumulator, each pair of matrix words, the hold and result sums (74 bits
each) and the phase CORDIC's x, y and angle registers (64 bits) are
clock-gated banks. The sums open on a completed pass, the hold sums only on
pass 0, and the CORDIC registers from its start to its last micro-rotation.
None has a reset value, and ``matrix`` is unknown until the first solve ends.
