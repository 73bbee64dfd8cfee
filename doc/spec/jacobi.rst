.. ===========================================================================
.. jacobi.rst
.. Jacobi solver algorithm, formats, cycle chart and accuracy
.. ===========================================================================

Jacobi Solver
-------------

The Jacobi solver (``jacobi_solver`` with ``LANES`` instances of
``jacobi_lane``) finds the eigenvector of the largest eigenvalue of the 4x4
covariance with a cyclic complex Jacobi method. Every angle is found by CORDIC
vectoring and applied by CORDIC rotators driven by the same direction bits,
so the solver has no general multiplier. Python model: ``model/jacobi.py``.
Unit testbench: ``tests/unit/jacobi/``.

1 Ports
~~~~~~~

The ports are listed below. Every signal is sampled on the rising edge of
``clk``.

.. table::

   =================  =====  =====  ====================================================
   Port               Dir    Width  Function
   =================  =====  =====  ====================================================
   ``reset``          in     1      synchronous reset, active high
   ``scan_en``        in     1      test enable of the clock gates
   ``start``          in     1      one-cycle pulse, accepted only while idle
   ``matrix``         in     288    16 words of 18 bits, word i in bits [18i+17:18i]
   ``done``           out    1      one-cycle pulse, ``signal_vector`` valid
   ``signal_vector``  out    128    element k real part in bits [32k+15:32k], imaginary
                                    part in bits [32k+31:32k+16], Q1.14
   =================  =====  =====  ====================================================

``matrix`` must hold from ``start`` until ``done``. Words 0 to 3 are a00 to a33,
followed by the real and imaginary parts of a01, a02, a03, a12, a13 and a23.
``signal_vector`` and ``done`` are 0 after reset, and ``signal_vector`` holds
from ``done`` until the next ``start``.

2 Algorithm
~~~~~~~~~~~

A step rotates one pair (p, q) per lane. Its off-diagonal element is written
a_pq = abs(a_pq) e^(j phi), and the rotation angle theta follows from
tan 2 theta = 2 abs(a_pq) / (a_qq - a_pp) with 2 theta in [0, pi]. With
c = cos theta and s = sin theta the step applies

   U = diag(1, e^(-j phi)) [[c, s], [-s, c]],   A' = U^H A U,   V' = V U

on rows and columns p and q, where V starts as the identity. An element a_qk
of the pair's rows is first turned by +phi and then mixed with a_pk by theta.
An element of the pair's columns, and every row of V, is turned by -phi. The
new diagonal is (a_pp + a_qq - R) / 2 and (a_pp + a_qq + R) / 2, with R the
magnitude found by the angle vectoring, so the smaller value always moves to
index p.

The pair's own element is written with what the finite CORDIC angles leave of
it rather than with 0. Its real part is the residual of the angle vectoring
and its imaginary part the residual of the phase vectoring, both scaled back by
the gains of section 3. The matrix then stays the exact transform of the
input by the rotations applied to V, and the residuals are removed in later
sweeps.

Two lanes rotate disjoint pairs in one step. The four cross elements A(i, j),
with i in the first pair and j in the second, are turned on both sides, first
by the first lane's phase and theta on rows and then by the second lane's on
columns. Because the two sides commute, the column phase of the second lane
is applied before the first side's theta. With one lane the elements of the
two other indices k and l are turned on the row side only. The pair order is
given below, and ``SWEEPS`` = 6 sweeps are run in every solve.

.. table::

   ========  ==========================  ==========================
   Step      Two lanes                   One lane
   ========  ==========================  ==========================
   1         (0, 1) and (2, 3)           (0, 1)
   2         (0, 2) and (1, 3)           (2, 3)
   3         (0, 3) and (1, 2)           (0, 2)
   4                                     (1, 3)
   5                                     (0, 3)
   6                                     (1, 2)
   ========  ==========================  ==========================

Only the upper triangle is stored. An element A(i, j) with i > j is read as
the conjugate of the stored a_ji and written back conjugated.

The output is the column of V whose diagonal element is largest, the lowest
index winning a tie of the computed values. The column is unit length within
the rounding of section 7. Where eigenvalues are equal, as in the zero matrix,
the result is a valid unit vector of their eigenspace, chosen by the fixed
arithmetic.

3 Number Formats
~~~~~~~~~~~~~~~~

At ``start`` every input word is taken as an 18-bit signed value and shifted
left by one guard bit. While every word lies in [-2^17, 2^17) and one word is
nonzero, all words are then doubled once a cycle, so that the largest word
ends in [2^17, 2^18]. This takes n cycles, at most 16. The eigenvectors do not
depend on the scale. For a positive semidefinite input every eigenvalue then
stays below the trace, 2^20, and so does every element. The widths are
listed below.

.. table::

   =========================  ======  ===========================================
   Value                      Bits    Format
   =========================  ======  ===========================================
   Matrix registers           22      input word x 2^(1+n), two's complement
   Phase vectoring            25      matrix value x 2^3, in the 26-bit pipeline
   Angle vectoring            26      matrix value x 2^3
   Rotators                   25      matrix or eigenvector value x 2^3
   Eigenvector registers      19      1.0 = 2^17
   ``signal_vector`` element  16      1.0 = 2^14, rounded half up, saturated
   =========================  ======  ===========================================

Every shift inside a CORDIC step rounds towards minus infinity. The gains are
compensated by sums of signed powers of two. Each term is shifted and rounded
on its own, and the sum is rounded half up. The constants are listed below,
with K the gain of 14 micro-rotations and K2 that of the double
micro-rotations 1 to 13.

.. table::

   ==========  ==========  ==================================================  ==============
   Constant    Value       Terms                                               Relative error
   ==========  ==========  ==================================================  ==============
   1/K         0.6072529   2^-1 +2^-3 -2^-6 -2^-9 -2^-12 +2^-14 +2^-16 -2^-20  2.3e-7
   K           1.6467603   2^1 -2^-1 +2^-3 +2^-5 -2^-7 -2^-9 +2^-12 +2^-15     -1.6e-7
                           +2^-20
   1/(K K2)    0.4478565   2^-1 -2^-4 +2^-7 +2^-9 +2^-11 +2^-13 -2^-16 -2^-18  -1.3e-7
                           -2^-21
   ==========  ==========  ==================================================  ==============

A rotator output with a sign flip, for a negated phase or a conjugated store,
takes the bitwise complement of the value before compensation. This adds a
bias of 1/8 of the output's least significant bit, which the model includes.

4 CORDIC Units
~~~~~~~~~~~~~~

Every CORDIC unit is unrolled with fixed shifts, and each pipeline stage holds
two dependent micro-rotations. A micro-rotation is an add of up to 26 bits
whose direction comes from the sign of the previous one, so two of them fill
a cycle at the slow corner with room for clock-to-output, setup and
uncertainty. The table below lists the units of one lane.

.. table::

   ======================  ==============  ======  ==========================================
   Unit                    Steps           Cycles  Result
   ======================  ==============  ======  ==========================================
   ``cordic_vectoring``    14 single, or   7       phase: K abs(a_pq), residual, phase
                           13 double               directions; angle: radius, residual,
                                                   theta directions
   ``cordic_rotate``       14 single       9       two vectors turned and compensated
   ======================  ==============  ======  ==========================================

The phase and the angle share one vectoring pipeline of seven groups, 26
bits wide, since the cycle chart of section 5 never has both in flight at
once. Group g holds the phase's micro-rotations 2g and 2g+1, or the angle's
double micro-rotations 2g+1 and 2g+2. Both shift the cross term by the same
amount, so the angle differs only by its scaling terms (x 2^-2(i+1)), which
are gated off for the phase. A mode bit travels with the data through the
groups. The angle's last slot is idle, because it has 13 double steps. The
phase is specified 25 bits wide and never leaves that range, so the wider
datapath gives the same values, and an assertion on every group checks the
range of each phase micro-rotation in simulation. The pipeline's input
registers have no reset, so the assertion judges only data loaded after the
core reset. A valid bit beside the mode bit is cleared by the registered core
reset and set by each load. Nothing else reads it, so synthesis removes it.

The phase of a_pq is found by 14 micro-rotations on (abs(Re a_pq),
Im a_pq). Direction i is positive when the vector's imaginary part is not
negative, and the unit returns K abs(a_pq) and the residual. When
Re a_pq < 0 the phase is pi minus the angle found. A turn by that phase is
then made with every direction inverted, followed by a negation.

The angle vectoring starts from (2 K abs(a_pq), K (a_pp - a_qq)), which is
the vector (a_qq - a_pp, 2 abs(a_pq)) turned by the fixed first double step
of 90 degrees. Double micro-rotation i turns by twice atan(2^-i) and scales
by 1 + 2^-2i, so its direction bit is also direction i of a single
micro-rotation by theta, and direction 0 is always positive. The difference
a_pp - a_qq is registered in cycle 1 and scaled by K in cycle 2, while the
phase vectoring runs. In cycle 8, when the phase leaves the pipeline, the
angle's two inputs are loaded into the pipeline's input register through
the pair register's clock gate, and the angle computes in cycles 9 to 15.

Each lane has one rotator that turns two vectors by one direction sequence.
A pass first takes its operands into an operand register, so that the
issue decode and the operand multiplexers stay out of the micro-rotation
stages. The seven stages follow, and the last cycle compensates 1/K, rounds
and writes the result back. A pass issued in cycle c is therefore written
at the end of cycle c + 8. A phase pass turns two complex values, each as
one vector. A theta pass turns the real parts and the imaginary parts of a
complex pair as two vectors. The direction bits are picked in every stage,
so a pass may start before the vectoring that supplies its later bits has
finished. A new pass can be issued in every cycle.

The new diagonal and pair element take three more cycles after the angle
vectoring. The gains are compensated in the first, the sums are formed in
the second, and the values are written in the third.

5 Cycle Chart
~~~~~~~~~~~~~

One lane is the configuration that is built. Its step takes 20 cycles, as
given below, with the lane on pair (p, q) and the two other indices k and l.

.. table::

   ========  ==================================================================
   Cycle     Step
   ========  ==================================================================
   0         pair elements into the lane, A(p, k), A(p, l), A(q, k), A(q, l)
             into the work registers
   1 to 7    phase vectoring, K (a_pp - a_qq) ready after cycle 2
   1 to 9    A(q, k) and A(q, l) turned by +phi, written to the work registers
   8         angle inputs into the vectoring pipeline
   9 to 15   angle vectoring
   10 to 18  column k turned by theta, written to the matrix
   11 to 19  column l turned by theta, written to the matrix
   16 to 18  new diagonal and pair element, written in cycle 18
   ========  ==================================================================

The loop is the gather, the phase pass, the theta pass on column k and the
one cycle by which column l follows it, or 1 + 9 + 9 + 1 = 20 cycles. The
theta passes start in cycle 10, because the angle's group g delivers its
direction bits from cycle 10 + g, one cycle before the rotator's group g
reads them. ``STEP_CYCLES`` = 21 therefore leaves one cycle.

The pipeline's outputs are overwritten by the next value that passes, so
every value is read within the window given below. The windows are taken
from the RTL's reads, with the cycles counted from the gather (cycle 20 is
cycle 0 of the next step).

.. table::

   ============================  =================  ==============  ==============================  ============
   Value                         Register           Valid (cycles)  Read by                         Read in
   ============================  =================  ==============  ==============================  ============
   Phase directions 2g, 2g+1     group g signs      2+g to 9+g      rotator group g, phase passes   2+g to 6+g
                                                                    issued in cycles 1 to 5
   Theta directions 2g+1, 2g+2   group g signs      10+g to 21+g    rotator groups g and g+1,       11+g to 17+g
                                                                    theta passes issued 10 to 15    (up to 22)
   K abs(a_pq)                   group 6 x          8 to 15         angle load into the input       8
                                                                    register
   K (a_pp - a_qq)               gain register      3 to 21         angle load                      8
   Phase residual                group 6 y, then    8 to 15, held   pair element register           17
                                 its gain register  to 28
   Radius, angle residual        group 6 x and y    16 to 27        gain registers                  16
   ============================  =================  ==============  ==============================  ============

The row-3 eigenvector theta pass, issued in cycle 15, reads theta bits 12
and 13 in cycle 22 (cycle 2 of the next step). They stay valid until
cycles 26 and 27, when the next step's phase reaches groups 5 and 6. The
phase residual leaves the pipeline in cycle 16, when the angle reaches
group 6, so its gain register loads only while group 6 holds the phase.
With two lanes the second lane's column pass reads the phase directions
until cycle 18 + g, so that build holds them in registers of their own
(``HOLD_PHASE``).

The eigenvector rows use the rotator cycles left free. Row i takes a phase
pass on V(i, q) issued in cycle 2 + i and a theta pass on (V(i, p), V(i, q))
issued in cycle 12 + i, each read from the eigenvector registers one cycle
ahead. The theta passes are written in cycles 0 to 3 of the next step, and
each row is written one cycle before the next step reads it. After the
last step a drain of four cycles lets them finish.

With two lanes a step takes 37 cycles, as given below, with lane 1 on pair
(p, q) and lane 2 on pair (r, s). A(q, s) needs four passes in a row (the
phase of each lane and the theta of each lane), so the two-lane step does
not fit ``STEP_CYCLES`` at two micro-rotations a cycle.

.. table::

   ========  ==================================================================
   Cycle     Step
   ========  ==================================================================
   0         pair elements into both lanes, cross elements into the work
             registers
   1 to 9    lane 1 turns A(q, r) and A(q, s) by +phi1, lane 2 turns A(p, s)
             by -phi2
   10 to 18  lane 1 turns column r by theta1, lane 2 turns A(q, s) by -phi2
   18        new diagonals and pair elements written
   19 to 27  lane 2 turns column s by theta1
   28 to 36  lanes 1 and 2 turn rows p and q by theta2, written to the matrix
   ========  ==================================================================

The eigenvector passes of each lane are issued in the same cycles as with
one lane and finish within the step. An assertion in ``jacobi_solver``
holds every step, from one gather of the pair elements to the next, within
``STEP_CYCLES`` = 21 cycles with one lane and within 37 cycles with two.

6 Latency
~~~~~~~~~

With ``start`` high in cycle 0, ``done`` is high in cycle
n + 2 + steps x step length + drain + 1. The normalising shift count n lies
between 0 and 16. The figures are listed below.

.. table::

   ==========  =====  ===========  =====  ==============
   Lanes       Steps  Step length  Drain  Latency
   ==========  =====  ===========  =====  ==============
   1           36     20           4      727 + n
   2           18     37           1      670 + n
   ==========  =====  ===========  =====  ==============

7 Accuracy
~~~~~~~~~~

The angle error of the signal eigenvector was measured against
``numpy.linalg.eigh`` on the same quantised input, as the arc cosine of the
magnitude of the inner product. The 500 matrices are covariances of one
plane wave at a random angle plus white noise at 0 to 30 dB SNR, over 16
snapshots, scaled so that the largest diagonal word is 5% to 100% of full
scale. The command ``python3 model/jacobi.py`` gave the figures below for
14 iterations. The arithmetic does not depend on the pipeline, so they hold
for both cycle charts.

.. table::

   ==========  =============  ===========
   Lanes       Worst (rad)    RMS (rad)
   ==========  =============  ===========
   2           1.65e-4        9.60e-5
   1           1.70e-4        9.69e-5
   ==========  =============  ===========

Rounding the exact eigenvector to Q1.14 alone gives 4.0e-5 rad RMS on the same
matrices, so the solver's own arithmetic adds a little more than the output
format does. The worst error is about 1/300 of a 2.8125 degree MUSIC bin.

8 Clock Gates
~~~~~~~~~~~~~

Every word of the matrix, work and eigenvector registers has a clock gate of
its own, opened in exactly the cycles that write the word, so no word needs
a hold path. None of these registers has a reset value. ``signal_vector``
is cleared by the reset, so its gate also opens during reset. The gates of
the built configuration (one lane) are listed below.

.. table::

   =============================================  =====  ===  ==================================================
   Gate                                           Bits   Of   Opens on
   =============================================  =====  ===  ==================================================
   ``g_diag[k].u_diag_gate``                      22     4    ``start``, a normalising shift, or the pair write
                                                              of a step whose pair holds k
   ``g_off[k].u_off_gate``                        44     6    ``start``, a normalising shift, the pair write of
                                                              its element, or a write-back to it outside
                                                              NORMALISE
   ``g_work[e].u_work_gate``                      44     4    the gather, or a write-back to entry e
   ``g_eigen_row[r].g_eigen_column[c]``           38     16   ``start``, or a write-back to element (r, c)
   ``.u_eigen_gate``
   ``g_operand[l].u_operand_gate``                98     1    an eigenvector row read of lane l
   ``u_lane.u_pair_gate``                         98     1    the gather, or the angle load in cycle 8
   ``u_output_gate``                              128    1    reset, or FINISH
   =============================================  =====  ===  ==================================================

The operand gate holds both operands of the pass, its row, indices and
direction, while the valid bit of the operand tag stays on the free clock
because it is cleared by the reset.
