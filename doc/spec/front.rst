.. ===========================================================================
.. front.rst
.. Pass-through, CIR input, frame control and antenna buffers
.. ===========================================================================

Pass-through
------------

The ADC sample bus crosses the block in two ``adc_stage`` registers of 192
bits, the west stage at ``adc_in`` and the east stage at ``adc_out``. There is
no logic between the pins and the stages, and neither stage has a reset, so
``adc_out`` follows ``adc_in`` by exactly two ``clk_core`` cycles in every
state of ``rst_core_n``.

CIR Input
---------

``cir_input`` registers ``cir_valid``, ``cir_first``, ``cir_segment`` and
``cir_data`` at the pins with no logic ahead of them. The one exception is the
valid register, which takes the AND of ``cir_valid`` and ``rst_core_n``, so a
tap sampled while the reset pin is low never reaches the sequence check. The
registered reset acts on the sequence state at the next edge, and the check
never sees a tap while it is in reset.

The sequence check keeps three registers: whether a frame is open, the
segment expected next and the tap expected next. The table below gives the
outcome for a valid tap.

.. table::

   ==========================  ========================  ==========================================
   State                       Tap                       Outcome
   ==========================  ========================  ==========================================
   no frame open               tap 0 of segment 0        frame opens, ``tap_open``, address 0
   no frame open               any other                 ignored
   frame open                  in sequence               passed on with its address
   frame open                  in sequence, tap 511 of   passed on with ``tap_last``, frame closes
                               segment 7
   frame open                  out of sequence, tap 0    ``seq_abort``, and a new frame opens with
                               of segment 0              ``tap_open`` in the same cycle
   frame open                  any other out of          ``seq_abort``, tap dropped, frame closes
                               sequence
   ==========================  ========================  ==========================================

A tap is in sequence when its segment is the expected one and ``cir_first``
is 1 exactly when the expected tap is 0. The expected tap counts from 0 to
511 and then moves to the next segment. The outputs are registered and
follow the pins by two edges, the pin register and the output register. The
table below lists them.

.. table::

   ===============  =====  ===================================================
   Output           Width  Meaning
   ===============  =====  ===================================================
   ``tap_valid``    1      the tap belongs to an open frame
   ``tap_addr``     9      tap index within its segment, valid with the tap
   ``tap_segment``  3      segment of the tap
   ``tap_data``     128    ``cir_data`` of the tap
   ``tap_open``     1      the tap opens a frame, always with ``tap_valid``
   ``tap_last``     1      tap 511 of segment 7, always with ``tap_valid``
   ``seq_abort``    1      the tap broke the open frame
   ===============  =====  ===================================================

The reset closes any open frame without ``seq_abort``.

Frame Control
-------------

``frame_control`` owns the two banks, numbers the frames and passes the taps
of a written frame to the antenna buffers one cycle later as the accumulate
stream (``acc_valid``, ``acc_bank``, ``acc_addr``, ``acc_segment``,
``acc_data``). The table below gives its state.

.. table::

   ====================  =====  =====  =============================================
   Register              Width  Reset  Meaning
   ====================  =====  =====  =============================================
   ``held``              2      0      bank completed and not yet released
   ``last_bank``         1      1      bank of the last completed frame
   ``writing``           1      0      the open frame is being written
   ``write_bank``        1      none   bank of the open frame
   ``write_frame``       8      none   number of the open frame
   ``next_frame``        8      0      number of the next frame to open
   ``draining``          1      0      a completed frame waits for its clipped flags
   ``solving_bank``      1      none   bank of the most recently taken descriptor
   ``flag_aborted``      1      0      an abort since the last ``flags_clear``
   ``flag_overrun``      1      0      a drop since the last ``flags_clear``
   ====================  =====  =====  =============================================

When a frame opens it takes ``next_frame``, which then counts up and wraps
after 255. It is written to the bank after ``last_bank`` if that bank is free,
else to the other bank if that one is free. A bank is free when it is not
held or when ``bank_release`` frees it in the same cycle. When both banks are
held the frame is dropped. It keeps its number and is still checked, but
``acc_valid`` stays low for all its taps, and ``event_overrun`` pulses and
``flag_overrun`` is set. Because ``last_bank`` resets to 1, the first frame
after reset goes to bank 0.

A ``seq_abort`` pulses ``event_abort`` and sets ``flag_aborted`` at the next
edge, whether the broken frame was written or dropped. ``flags_clear`` clears both flags, except
that an event in the same cycle leaves its flag set.

Tap 511 of segment 7 of a written frame completes it. The bank becomes held
in the next cycle, and ``last_bank`` takes it. The descriptor waits five
cycles for the clipped flags of the last tap, which the antenna buffers
register four cycles after it leaves frame control. It then enters a queue of
two entries with the bank, the frame number and the OR of the four antennas'
clipped flags for that bank. ``event_clip`` pulses at the same edge when the
flag is 1. The head of the queue drives ``solve_valid``, ``solve_bank``,
``solve_frame`` and ``solve_clipped`` and is popped by ``solve_take``. A
``bank_release`` frees ``solving_bank``. The table below gives the cycles
from the last tap, with cycle 0 the one in which ``tap_last`` reaches frame
control.

.. table::

   =====  =====================================================
   Cycle  Event
   =====  =====================================================
   0      ``tap_last`` at the input
   1      bank held, last tap on the accumulate stream
   5      clipped flags final, descriptor pushed
   6      ``solve_valid`` high, ``event_clip`` if clipped
   =====  =====================================================

The queue never overflows. Every entry and the solve in progress stand for a
held bank, and there are two banks.

Antenna Buffers
---------------

Each of the four ``antenna_buffer`` instances holds bank 0 and bank 1 of one
antenna, each one ``sram_512x32`` with I in bits [31:16] and Q in bits [15:0].
The accumulate stream is registered again at each buffer so that the memory
pins are driven from nearby registers.

The two clock pins of each macro are gated in ``sram_512x32`` by two
``clock_gate`` instances with one enable, which is high when port 0 or port 1
is used in the cycle. Both pins must stop together, because the macro
registers its port 0 controls on ``clk0`` and compares a port 1 read with
them at the falling edge, so a port 1 read alone still needs a ``clk0`` edge.
The read data of a port is held until the macro's next clocked edge, which
comes no earlier than the edge at which its capture register takes the data.
The macros have no reset value, so their enable does not include the reset.

Accumulator pipeline
~~~~~~~~~~~~~~~~~~~~

Segment 0 is written without a read. Segments 1 to 7 read the stored sum on
port 1 and write the new sum on port 0 exactly three cycles after the read
was presented. Segment 0 writes keep the same schedule. The table below gives
the stages, with cycle 0 the one in which the tap is on the accumulate
stream.

.. table::

   =====  ========  =================================================================
   Cycle  Stage     Action
   =====  ========  =================================================================
   1      request   port 1 read presented for segments 1 to 7
   2      fetch     read data valid after the falling edge, captured at the next edge
   3      add       I and Q added to the tap and saturated, clipped flag updated
   4      write     port 0 write presented, sum on ``bus_data`` for segment 7
   =====  ========  =================================================================

Each addition saturates to the 16-bit range, -32768 to 32767, separately for
I and Q. A saturation sets the clipped flag of that antenna's bank, which
stays set until tap 0 of segment 0 reaches the add stage for the same bank.
The clipped flags leave on ``clipped[1:0]``, bit b for bank b.

During segment 7 each new sum is also driven on ``bus_data`` in the cycle of
its write, with ``sum_valid``, ``sum_addr`` and ``sum_bank``. In any other
cycle ``bus_data`` carries the solver's read data.

Memory ports
~~~~~~~~~~~~

The wrapper drives both ports of the macro from ``clk_core`` with active-high
enables and whole-word writes. The table below gives the use of the ports.

.. table::

   ======  =====================  ===================================================
   Port    Bank                   Use
   ======  =====================  ===================================================
   0       bank being written     accumulator write, cycle 4 of the pipeline
   0       held bank              solver read
   1       bank being written     accumulator read, cycle 1 of the pipeline
   ======  =====================  ===================================================

Read data of either port is valid only between the falling edge and the next
rising edge, so both ports are captured at that edge in registers with no
logic ahead of them. Two hazards of the macro are excluded by the bank rules
and checked by assertions:

- a read and a write on port 0 of one macro in one cycle, which cannot occur
  because the solver reads only a held bank and the accumulator never writes
  one (the accumulator write takes the port if it did),
- a port 1 read of the address that port 0 writes in the same cycle, which
  cannot occur because one address recurs only every 512 taps and a new frame
  starts with segment 0, which does not read.

Solver read path
~~~~~~~~~~~~~~~~

``rd_en``, ``rd_bank`` and ``rd_addr`` are common to the four buffers and are
registered at each of them. The table below gives the cycles of a read, with
cycle n the one in which the request is at the inputs.

.. table::

   ======  =================================================================
   Cycle   Action
   ======  =================================================================
   n       ``rd_en``, ``rd_bank`` and ``rd_addr`` at the inputs
   n + 1   request registered, port 0 read presented to the selected bank
   n + 2   read data valid after the falling edge, captured at the next edge
   n + 3   captured data on ``bus_data``
   n + 4   data in the requester's register (``READ_LATENCY`` of 4)
   ======  =================================================================

A read whose data would meet a sum on ``bus_data`` loses to the sum. The
solver reads only after the frame has completed, and the next frame reaches
segment 7 no sooner than 3,584 cycles later.

Reset
-----

The registered core reset clears the sequence check, the frame state, the
queue, the flags and the valid bits of every pipeline stage, so a frame cut by
the reset is abandoned without an abort event and with both banks free. Data
registers have no reset. Memory contents are kept, and they are never seen
again because every frame starts with a segment 0 that overwrites its bank.
