.. ===========================================================================
.. control.rst
.. Sequencer, result queue, registers and event crossing
.. ===========================================================================

8.1 Solver Sequencer
--------------------

The solver sequencer (``solver_sequencer``) runs one frame at a time through
the detector, the covariance engine, the Jacobi solver and the MUSIC scan,
and then hands the frame's result word to the result queue. It also owns the
solver's read port to the antenna buffers and the clk_core copy of the
settings.

8.1.1 Steps
~~~~~~~~~~~

The sequencer holds one step at a time. The table below gives each step, the
pulse it drives while it holds, and the condition that ends it. Every pulse
lasts exactly one cycle.

.. table::

   ====================  =========================================  ====================
   Step                  Outputs while in the step                  Next step
   ====================  =========================================  ====================
   ``IDLE``              none                                       ``TAKE`` when
                                                                    ``solve_valid``
   ``TAKE``              ``solve_take``, settings and frame copied  ``DETECT_START``
   ``DETECT_START``      ``det_start``, ``det_bank``                ``DETECT_WAIT``
   ``DETECT_WAIT``       none                                       on ``det_done``
   ``COVARIANCE_START``  ``cov_start``                              ``COVARIANCE_WAIT``
   ``COVARIANCE_WAIT``   none                                       on ``cov_done``
   ``JACOBI_START``      ``jac_start``                              ``JACOBI_WAIT``
   ``JACOBI_WAIT``       none                                       on ``jac_done``
   ``MUSIC_START``       ``mus_start``                              ``MUSIC_WAIT``
   ``MUSIC_WAIT``        none                                       on ``mus_done``
   ``ROOM_WAIT``         none                                       ``PUSH`` when
                                                                    ``res_full`` is low
   ``PUSH``              ``res_push``, ``flags_clear``,             ``IDLE``
                         ``bank_release``, ``event_result``
   ====================  =========================================  ====================

Only the sequencer pushes into the queue, so room seen in ``ROOM_WAIT`` is
still there in ``PUSH``. A core reset returns the sequencer to ``IDLE`` from
any step, without a push and without an event.

Each unit is started by a one-cycle ``start`` pulse. It answers with a
one-cycle ``done`` pulse at least one cycle later, when its outputs are valid,
and it holds those outputs until its next ``start``. A ``done`` outside the
step that waits for it is an assertion failure.

8.1.2 Cycle count
~~~~~~~~~~~~~~~~~

Let L be the number of rising edges from the edge that samples a unit's
``start`` to the edge that samples its ``done``. The table below counts the
edges of one solve with ``res_full`` low.

.. table::

   ===========================================================  ===============
   Interval                                                     Edges
   ===========================================================  ===============
   ``solve_valid`` seen in ``IDLE`` to ``solve_take`` sampled   1
   ``solve_take`` to ``det_start``                              1
   each unit, ``start`` to ``done``                             L
   each ``done`` to the next ``start`` (three times)            1
   ``mus_done`` to ``res_push``                                 2
   ``res_push`` to the first edge that can take the word        1
   ===========================================================  ===============

From ``solve_take`` to ``res_push`` the solve therefore takes the sum of the
four L plus 6 edges, and one more edge for every cycle that ``ROOM_WAIT``
sees ``res_full`` high. The word reaches ``res_valid`` at the edge that
samples ``res_push`` when the queue is empty, so it can leave three edges
after ``mus_done``. This is within the 4 cycles that the latency budget
(section 9) gives to the result word and queue.

8.1.3 Result word
~~~~~~~~~~~~~~~~~

The word is formed in the ``PUSH`` cycle from the sources below. The layout
is given in the Jialing-AOA Interface, section 5.1.

.. table::

   ===============  ==================================================
   Field            Source
   ===============  ==================================================
   FRAME            ``solve_frame``, copied at ``solve_take``
   PATH             ``det_position``
   AZIMUTH          ``mus_position``
   PHASE1           ``cov_phases[7:0]``
   PHASE2           ``cov_phases[15:8]``
   PHASE3           ``cov_phases[23:16]``
   NO_PATH          ``det_no_path``
   SHORT_NOISE      ``det_short_noise``
   CLIPPED          ``solve_clipped``, copied at ``solve_take``
   OVERRUN          ``flag_overrun`` in the ``PUSH`` cycle
   ABORTED          ``flag_aborted`` in the ``PUSH`` cycle
   FLAT             ``mus_flat``
   ===============  ==================================================

The flags are sampled in the ``PUSH`` cycle and cleared by ``flags_clear`` at
the end of it. An abort or overrun raised in that same cycle sets its flag
again, so it is carried by the next word. The Python model of the word and of
this flag rule is ``model/result.py``.

8.1.4 Read port and bus receiver
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detector and the covariance engine share one read port. ``rd_en`` is the
OR of ``det_rd_en`` and ``cov_rd_en``, ``rd_addr`` is the detector's address
while ``det_rd_en`` is high and the covariance engine's otherwise, and
``rd_bank`` is the bank copied at ``solve_take``. The two requests are never
high together, which an assertion checks.

``bus_q``, ``sum_bank`` and ``sum_addr`` register ``bus_data`` and the
antenna 0 sum tags at every edge, and ``sum_valid`` registers
``bus_sum_valid`` with a reset. This register is the last of the
``READ_LATENCY`` = 4 stages, so a requester that raises its registered
``rd_en`` in cycle n finds the data on ``bus_q`` in cycle n + 4.

8.1.5 Settings copy
~~~~~~~~~~~~~~~~~~~

DETECT, FLOOR and MUSIC reach the core as ``settings_axi``, straight from the
clk_axi registers. The sequencer copies them into its own register
``settings`` at the edge that ends the ``TAKE`` cycle, and the detector and
the MUSIC scan use only that copy. A register write therefore applies from
the next frame, and ``rst_axi_n`` during a solve leaves the solve's settings
unchanged. When a register write and the copy fall on one edge, the copy
takes the value before the write, because both registers change at that
edge. The path from the clk_axi registers to the copy is timed as a
synchronous path of one clk_core period.

8.2 Result Queue
----------------

The result queue (``result_queue``) holds four words. The oldest word sits in
the port register that drives ``res_data``, and up to three more wait in a
ring of three entries behind it. ``res_valid`` and ``res_data`` come straight
from registers. ``full`` is high while four words are held.

A word is taken at each edge that samples ``res_valid`` and ``res_ready``
high. The table below gives the moves at one edge.

.. table::

   ========================  ==============  =======================================
   Words held before         Push and take   Result after the edge
   ========================  ==============  =======================================
   0                         push            word in the port register
   1 to 4                    take            next entry moves to the port register,
                                             or ``res_valid`` falls when none
   1                         push and take   pushed word goes straight to the port
   2 to 3                    push and take   next entry to the port, pushed word
                                             to the ring
   1 to 3                    push            pushed word to the ring
   ========================  ==============  =======================================

``res_data`` holds while ``res_valid`` is high and the word has not been
taken. A push while ``full`` is high is an assertion failure, and the
sequencer never makes one. Each entry of the ring has its own clock gate,
opened only by a write to that entry, and the port register's gate opens
only when a word is loaded. Neither has a reset value.

``res_valid`` is cleared through ``rst_core_n`` directly, so no word is
offered from the first edge that samples the pin low. The registered reset
empties the queue one edge later and keeps ``res_valid`` low at the edge
that first samples the pin high again. ``res_data`` is undefined until the
first word after power-up.

8.3 Registers
-------------

The register slave (``axi_regs``) runs on clk_axi and implements the map and
access rules of the Jialing-AOA Interface, section 4. This section gives the
cycle timing that those rules leave to the design.

8.3.1 Transfers
~~~~~~~~~~~~~~~

The ready signals are registered, so each transfer takes one cycle to be
noticed. The table below gives a write with ``axi_bready`` high, counted in
clk_axi edges from the first edge that samples both valids high with no
response waiting. A read runs the same way on ``axi_arready`` and
``axi_rvalid``.

.. table::

   ======  ======================================================================
   Edge    Event
   ======  ======================================================================
   0       ``axi_awready`` and ``axi_wready`` rise
   1       address and data are taken, the register is written,
           ``axi_awready`` and ``axi_wready`` fall, ``axi_bvalid`` rises
   2       ``axi_bready`` is sampled high and ``axi_bvalid`` falls
   3       the next write can raise ``axi_awready``
   ======  ======================================================================

A master that holds its requests back to back gets one write and one read
every three clk_axi cycles. Writes and reads are independent and can be
taken at the same edge.

8.3.2 Requests that meet
~~~~~~~~~~~~~~~~~~~~~~~~

The table below gives the outcome of requests that meet at one clk_axi edge.

.. table::

   =============================================  ===========================================
   Requests at one edge                           Outcome
   =============================================  ===========================================
   Read and write of one register                 The read returns the value before the write.
   Read of a counter or STATUS and its event      The read returns the value before the event.
   W1C write to STATUS and an event on that bit   The bit is set. Other written ones clear.
   Two events on one counter (count of 2)         The counter advances by 2.
   Settings write and the copy of a solve         The copy takes the value before the write
                                                  (section 8.1.5).
   =============================================  ===========================================

8.3.3 Interrupt and reset
~~~~~~~~~~~~~~~~~~~~~~~~~

``irq`` is a register that takes the OR of STATUS and IRQ_EN, so it follows
a change of either one edge later.

The ready and valid registers and ``irq`` are cleared through ``rst_axi_n``
directly, so they are low from the first edge that samples the pin low, and
a transfer whose handshake completes at that edge completes normally. The
other registers return to their reset values through the registered reset
one edge later. At the first edge that samples the pin high, valids already
present raise their ready as usual, and the transfer is taken at the next
edge.

Four kinds of bank are clock-gated, and each gate enable includes the
registered reset so that the reset reaches the bank. The table below lists
them.

.. table::

   ========================================  ===========================================
   Bank                                      Gate opens on
   ========================================  ===========================================
   IRQ_EN, DETECT, FLOOR, MUSIC              an accepted write to any of them, or reset
   each of RESULTS, ABORTS, OVERRUNS, CLIPS  a non-zero event count, or reset
   read data and read response               a read handshake, or reset
   ========================================  ===========================================

8.4 Event Crossing
------------------

Each of the four events (abort, overrun, clip, result) crosses from clk_core
to clk_axi in its own ``event_crossing``. The core side has a 2-bit counter
``sent`` that advances on each event, at most one a clk_core cycle. The
clk_axi side has ``seen``, a copy of ``sent`` taken at every clk_axi edge.
The count passed to the registers is ``sent`` - ``seen`` modulo 4. Two
clk_core edges fall in each clk_axi cycle, so the count is 0, 1 or 2, and a
count of 3 is an assertion failure.

8.4.1 Resets
~~~~~~~~~~~~

``sent`` and ``seen`` are both cleared while either registered reset is
high, and the count is forced to 0 meanwhile. The core side reads
``axi_reset`` and the clk_axi side reads ``core_reset``, each of which is a
register of the other domain. A reset of one domain alone therefore clears
both ends together, and no event is counted for it.

The counting rule that follows is exact. An event sampled at clk_core edge t
is counted at the first clk_axi edge after t, unless either registered reset
is high at any clk_core edge from t to that clk_axi edge. Events raised in
the last one or two clk_core cycles before a reset takes effect can therefore
be lost, but an event is never counted twice or without a cause.

8.4.2 Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clk_axi side must see ``core_reset`` high at one of its edges, or
``sent`` is cleared while ``seen`` keeps its old value and the next count is
a false one. A pin held low for n clk_core cycles holds ``core_reset`` high
at n consecutive clk_core edges, and every second clk_core edge is a clk_axi
edge, so n = 2 is the least that always works. A one-cycle pulse between two
clk_axi edges gives a false count, which the unit testbench shows.
``axi_reset`` high for one clk_axi cycle spans two clk_core edges, so
``rst_axi_n`` needs one clk_axi cycle for the crossing.

The clock-gated banks need the registered reset in the cycle before their
reset edge, which one cycle of the pin already gives. The table below sets
these needs against the minimum lengths of the Jialing-AOA Interface,
section 2.2, which cover them.

.. table::

   ==============  ========================  ===================
   Reset           Needed by these units     Interface minimum
   ==============  ========================  ===================
   ``rst_core_n``  2 clk_core cycles         4 clk_core cycles
   ``rst_axi_n``   1 clk_axi cycle           2 clk_axi cycles
   ==============  ========================  ===================

8.5 Unit Testbenches
--------------------

The control units have their own Verilator testbenches in
``tests/unit/control``, run by its ``run.sh``. The table below lists what
each one checks.

.. table::

   =======================  =================================================================
   Testbench                Checks
   =======================  =================================================================
   ``tb_axi_regs``          the registers and the four crossings against a cycle model at
                            every clk_axi edge, with random requests, strobes, unmapped and
                            read-only addresses, back-pressure, and events on every crossing;
                            each reset alone and both together at the minimum lengths, from
                            a random start state, at every clk_core phase of a crossing
   ``tb_result_queue``      order, capacity, ``full``, words held until taken, push and
                            take at one edge, resets at the minimum length and of one cycle
   ``tb_solver_sequencer``  step order and pulses, the result word against the stand-in
                            units' outputs, the settings copy held through each solve,
                            waiting on ``res_full``, the read port, the bus receiver, the
                            cycle count of section 8.1.2, and core resets during solves
   =======================  =================================================================

Each run ends with ``BENCH PASS`` only when no check failed, and prints the
number of times it reached each listed case, which must not be zero. The
result words printed by the sequencer testbench are also checked against
the Python model.
