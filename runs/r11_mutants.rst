.. ===========================================================================
.. r11_mutants.rst
.. Mutant survivors of both draws, worked through
.. ===========================================================================

===========================
Run r11: Mutant Survivors
===========================

Sign-off's mutant check was run on the frozen RTL with the default draw and
with ``--seed 2``, and every survivor was read against its RTL line and the
specification. Three survivors of the second draw change what leaves the
ports, and new frames now catch them. The other eleven change nothing at the
ports, for the reasons in the tables below.

The new frames are these, all written by ``tests/gen_cases.py``:

- ``all_zero`` has every tap zero, so the Jacobi solver receives the zero
  matrix, which it must not normalise (run ``detector_edges``).
- ``edge_full_scale`` has a lone tap at full scale on every component (+32767
  or -32768), one power unit above a programmed threshold. Every partial
  product of the detector's squares is set at that tap, so losing any one of
  them loses the path (run ``detector_edges``).
- ``clip_antenna0``, ``clip_antenna2`` and ``clip_antenna3`` repeat
  ``clip_recover`` with the saturating sum on another antenna. The
  ``clipping`` run sends each antenna's frame into both banks, then two clean
  frames that show every flag cleared.

1 Counts
========

The counts below are from ``signoff run --only mutants``, before and after
the new frames. The bars are 26 of 30 over all modules and 14 of 20 in
control logic.

.. table::

   ============  ==================  ==================
   Draw          Before              After
   ============  ==================  ==================
   default       28 of 30, 15 of 20  28 of 30, 15 of 20
   ``--seed 2``  26 of 30, 17 of 20  28 of 30, 18 of 20
   ============  ==================  ==================

2 Default Draw
==============

No new test catches a survivor of the default draw. The table gives the
reasons, which run r05 first gave.

.. table::

   ========  ==============================================  ===============================================
   Survivor  Mutant                                          Why no port-level test sees it
   ========  ==============================================  ===============================================
   5, 110    second entry of the frame descriptor queue      A push never meets a valid head. A head waits
                                                             only while the solver holds the other bank, so
                                                             no frame can be written, and the solver takes
                                                             the head two cycles after it releases its bank.
   24        port 0 of one SRAM enabled in every cycle       A write still wins the port, and the extra reads
                                                             reach the bus only in cycles that no requester
                                                             takes.
   93        the last-bank register stuck at 1               It only chooses between two free banks. Sums,
                                                             clip flags and peak slots restart with each
                                                             frame that opens in a bank.
   96        SHORT_NOISE loaded in every cycle               Its inputs change only when the next solve
                                                             starts, after the word has entered the queue.
   97        covariance pair 7 written in every cycle        Its source holds until the next covariance,
                                                             which starts after the solver copied the matrix.
   103       the detector's read counter reset to 256        The stray reads return to an idle detector and
                                                             end about 260 cycles after the reset, long
                                                             before a frame can complete.
   ========  ==============================================  ===============================================

3 Second Draw
=============

The table gives each survivor of the second draw, with the run that now
catches it or the reason that none can.

.. table::

   ========  ==============================================  ===============================================
   Survivor  Mutant                                          Test that catches it, or why none can
   ========  ==============================================  ===============================================
   7         bit 2 of antenna 2 I lost from the partial      ``detector_edges``, frame ``edge_full_scale``:
             products of its low square                      the edge falls below the threshold.
   9         port 1 of antenna 0, bank 0 also read in        The add stage takes zero in place of the read
             segment 0                                       data in segment 0, so the read is never used.
   13        the second queue entry's clip bit inverted      The second entry is never loaded, as for 5 and
                                                             110 of the default draw.
   25        a bit of the solver's all-zero test stuck       ``detector_edges``, frame ``all_zero``: the
                                                             solver doubles the zero matrix without end.
   92        MUSIC issue phase toggling while not issuing    Every start reloads it, and outside an issue it
                                                             reaches only stages whose valid flags are low.
   96        antenna 1, bank 0 clip flag never updated       ``clipping``: ``clip_recover`` in bank 0 gives
                                                             CLIPPED 0.
   103       MUSIC square valid stuck at 1                   The magnitude also loads in idle cycles, but the
                                                             first square of each bin adds to zero and the
                                                             spectrum valid flag is unchanged.
   ========  ==============================================  ===============================================

4 Checks of the New Tests
=========================

Each caught mutant was repeated with its ``mutants/runs/NUMBER.log.cmd`` from
the second draw after the change, and then with ``+signoff_mutant`` removed.
With the mutant the run ends BENCH FAIL, and without it BENCH PASS::

   7   ERROR core 38975: frame 8 (edge_full_scale) PATH is 780, expected 77f
       ERROR core 38975: frame 8 (edge_full_scale) NO_PATH is 1, expected 0
   25  ERROR core 43620: detector_edges: 4 result words missing after 6000 cycles, first frame 5
   96  ERROR core 36143: frame 7 (clip_recover) CLIPPED is 0, expected 1

The survivors of both draws were also run through all eleven runs on the
mutated build with the new bench. Only 7, 25 and 96 failed a run. The
reasons in sections 2 and 3 rest on reading the RTL and are not proofs.

The final ``signoff run --only design,bench,coverage,mutants`` passed, with
the default draw as counted above. Its bench runs took 7.6 s of simulation
together, and coverage reached 98.97% of lines and 98.11% of branches,
against 98.97% and 97.95% at run r07b. The bench was not run on the
synthesized or routed netlist.
