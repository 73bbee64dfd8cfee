.. ===========================================================================
.. r05_mutants.rst
.. Mutant survivors and the tests that answer them
.. ===========================================================================

===========================
Run r05: Mutant Survivors
===========================

Sign-off's mutant check passed its bars on the first draw (seed 1), with
27 of 30 mutants caught over all modules and 14 of 20 in control logic,
and left nine survivors. Each was read against the RTL.

Two change what leaves the ports, and a new ``detector_edges`` frame now
catches them. The frame puts a first path 1,500 power units above a
programmed floor, with bits in one antenna's Q that a lost partial product
of the squarer drops (survivor 28), and a covariance small enough that the
Jacobi solver must normalise it (survivor 105).

The table below gives the seven that change nothing at the ports, with the
reason.

.. table::

   ========  ================================================  ==============================================
   Survivor  Mutant                                            Why no port-level test sees it
   ========  ================================================  ==============================================
   5, 110    second entry of the frame descriptor queue        A push never meets a valid head. Frames
                                                               complete at least 4,096 cycles apart, and a
                                                               head waits only while the other bank is held,
                                                               when no frame can be written.
   24        an SRAM's port 0 enabled for extra reads          A write still wins the port, and no output
                                                               uses bus data outside a requested read.
   93        the last-bank register stuck at 1                 It only chooses between two free banks.
                                                               Segment 0 writes without reading, and clip
                                                               flags and peak slots are kept per bank.
   96        SHORT_NOISE updated in every cycle                Its inputs change only when the next solve
                                                               starts, after the word has left.
   97        one covariance word written in every cycle        The value no longer changes after its write,
                                                               and the solver copies the matrix after it.
   103       the detector's read counter reset to 256          The stray reads end long before any frame can
                                                               complete after a reset.
   ========  ================================================  ==============================================

Each of the seven was also switched on in sign-off's mutated netlist and run
through all eleven bench runs at two seeds. Every run passed and a hash of
all outputs in every cycle equalled the clean design's. This supports the
reasons above but is not a proof.

A second draw (seed 2) caught 26 of 30 and 17 of 20, exactly on the first
bar. Its survivors (a squarer partial product in the detector, the segment
test of the port-1 read enable, the queue's unread clip bit, a bit of the
solver's all-zero test, two MUSIC issue controls and an antenna's clip-flag
enable) are worked through in run r11, where new frames catch three of them.
