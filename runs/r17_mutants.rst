.. ===========================================================================
.. r17_mutants.rst
.. Proofs for the mutant survivors of both draws
.. ===========================================================================

===========================
Run r17: Mutant Proofs
===========================

Eleven survivors of sign-off's mutant check were argued in run r11 to change
nothing at the ports, by reading the RTL alone. This run tried to prove them
with sequential miters in SymbiYosys (``make formal``, script
``tests/formal/run.sh``). Three are now proved and eight stay open. No new
bench run or frame was added, because none of the eleven was found to reach a
port in functional mode, so the bench and the counts of sign-off's check are
unchanged.

1 Method
========

Each proof builds the mutated module as sign-off's check changes it. The
script copies the RTL file into the build folder, replaces the one line
named in its table, renames the module and checks that exactly those two
lines differ. Reference and mutant then sit side by side in a miter, and
every output of the mutated module is asserted equal in every cycle, valid
or not. The lines were taken from each mutant's place in
``mutants/mutants.csv`` and its select term in sign-off's ``mutated.v``. For
number 110 this is the second ``~pop`` of the ``tail_valid`` line, which the
first does not share.

Frame control's miter (``queue_miter``) contains the CIR input stage, the
reference and mutant frame control and the solver sequencer, wired as in
the top level. The sequencer answers the reference. While both copies give
equal outputs, the mutant sees exactly the inputs that it would see in its
own loop. The proof is a k-induction of depth 12 with yices, and 17
assertions. Fifteen are invariants of the reference that make the induction
close (for example, a word waits in the queue only while the sequencer is
idle, or while both banks are held and no frame is written). One states that
every register of the mutant except the second entry's data equals the
reference's, and one is the output equality. All are proved, none is
assumed.

What the proofs take as given is listed below.

- Every register starts at zero, as in sign-off's own equivalence proofs.
  Every input, the core reset and ``rst_core_n`` included, is free in every
  cycle after that.
- ``scan_en`` is 0, as the Jialing-AOA Interface, section 2, gives for
  functional mode. The testbench holds it at 0.
- The sequencer's clock gate is taken as always open. Only the frame copy
  (settings, bank, frame number and clipped flag) sits behind it, and none
  of it reaches frame control.
- The antenna buffers' clipped flags, the solver units' done flags and the
  full flag of the result queue are free inputs, so any timing of the solve
  is covered.

A change that does reach the outputs (the first entry's clipped bit
inverted, ``visible:clip`` in the script) is run with the proofs and must
not pass. Its induction fails on the output assertion, so a proof that
passed for every mutant would be seen.

2 Results
=========

The table below gives every survivor, the outcome and the evidence.

.. table::

   =====  ======  ==============================================  =========  =============================================
   Draw   Number  Mutant                                          Outcome    Proof, test or reason
   =====  ======  ==============================================  =========  =============================================
   1      5       second queue entry never loaded                 proved     ``queue_miter``, 1 to 2 s
   1      110     second ``~pop`` of ``tail_valid`` inverted      proved     ``queue_miter``, 1 to 2 s
   2      13      second queue entry's clipped bit inverted       proved     ``queue_miter``, 1 to 2 s
   1      24      port 0 of one SRAM enabled in every cycle       open       not attempted, see section 3
   1      93      last-bank register stuck at 1                   open       not attempted, see section 3
   1      96      SHORT_NOISE loaded in every cycle               open       ``detector_miter`` undecided, see section 3
   1      97      covariance pair 7 written in every cycle        open       not attempted, see section 3
   1      103     detector read counter reset to 256              open       not attempted, see section 3
   2      9       port 1 of antenna 0, bank 0 read in segment 0   open       not attempted, see section 3
   2      92      MUSIC issue phase toggling while not issuing    open       not attempted, see section 3
   2      103     MUSIC square valid stuck at 1                   open       not attempted, see section 3
   =====  ======  ==============================================  =========  =============================================

The proved cases and the check of the miter printed these lines::

   PROVED seed1:5 queue_miter 1 s
   PROVED seed1:110 queue_miter 2 s
   PROVED seed2:13 queue_miter 1 s
   NOT PROVED visible:clip queue_miter: UNKNOWN, as expected, 2 s

and SymbiYosys gave, for each proved case::

   summary: engine_0 (smtbmc yices) returned pass for basecase
   summary: engine_0 (smtbmc yices) returned pass for induction
   DONE (PASS, rc=0)

and for the visible change::

   summary: engine_0 (smtbmc yices) returned FAIL for induction
   summary:   failed assertion queue_miter.a_same_outputs
   DONE (UNKNOWN, rc=4)

The proofs show more than the three mutants need. In the reference, a push
never meets a valid head and ``tail_valid`` is never set, so the solve
queue's second entry is never used in any input sequence from a zero start.

3 Open Survivors
================

The eight open survivors are listed below with the reason that each still
changes nothing at the ports, and why no proof was finished here.

- 96 (SHORT_NOISE). ``detector_miter`` holds two copies of the sequencer,
  the detector and the result queue, with the clock gates' latches modelled
  on both clock edges, and invariants that tie the detector's state to the
  sequencer's step. With k-induction the base case passed to depth 12, but
  the induction had reached only step 3 after 900 s and was stopped. With
  ``abc pdr`` it settled 7 of its 11 assertions and was stopped after
  600 s, with the output equality still open. Neither is a proof. The
  reading stands: the flag's inputs change only in the next detection,
  after the word has entered the queue.
- 24 and 9 (SRAM port enables). The extra reads reach only capture
  registers that no requester takes in that cycle. A proof needs the
  antenna buffers with their memories and both readers of the bus.
- 93 (last bank). Both banks behave alike, and every per-bank state
  restarts with each frame. A proof needs the two banks' memories and the
  whole solve.
- 97 (covariance pair 7). The source holds until the next covariance, which
  starts after the Jacobi solver copied the matrix. A proof needs the
  covariance engine and the solver's copy.
- 103 of the first draw (detector read counter). The stray reads after a
  reset return to an idle detector about 260 cycles later, before any frame
  can complete. A proof needs the read path through the antenna buffers.
- 92 and 103 of the second draw (MUSIC issue). Every start reloads the
  phase, and the extra square valid adds only to a zero base. A proof needs
  the scan's gated datapath and its multipliers in two copies.

For all eight the reasons rest on reading the RTL and on the runs of r05 and
r11, where each was switched on and all eleven bench runs passed. They are
not proofs.

4 Counts and Bench
==================

The counts below are from ``signoff run --only mutants``, with the default
draw and with ``--seed 2``. The bars are 26 of 30 over all modules and 14 of
20 in control logic. Sign-off draws and judges its own mutants, so the proofs
recorded here do not change its counts.

.. table::

   ============  ==================  ==================
   Draw          Before              After
   ============  ==================  ==================
   default       28 of 30, 15 of 20  28 of 30, 15 of 20
   ``--seed 2``  28 of 30, 18 of 20  28 of 30, 18 of 20
   ============  ==================  ==================

``signoff run signoff/jialing_aoa.toml --only
lock,design,bench,coverage,mutants -j 4`` passed with the proofs in place
(SIGNOFF PARTIAL, 5 checks passed). The bench's eleven runs took 10.3 s of
simulation together (figure ``rtl_simulation_s``), and the bench check took
79 s with the Verilator build. Coverage reached 98.97% of lines and 98.11% of
branches. The mutant check took 548 s. ``make formal`` runs the three proofs
and the check of the miter in under 10 s, and the open attempt on 96 runs
only when named (``tests/formal/run.sh seed1:96``).
