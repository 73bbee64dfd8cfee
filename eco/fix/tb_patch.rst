.. ===========================================================================
.. tb_patch.rst
.. Testbench patch for STATUS and IRQ_EN bit 4
.. ===========================================================================

============================================
Testbench Patch for the NO_PATH Status Bit
============================================

The fix revision adds STATUS bit 4 (NO_PATH, W1C) and IRQ_EN bit 4, as the
revised Jialing-AOA Interface gives them in section 4.4. NO_PATH is set by
a result word whose NO_PATH field (bit 5) is 1, at the same edge as RESULT.
``eco/fix/tb.patch`` turns the locked testbench into the fix revision's
bench, and is applied to a copy. It adds the run ``+test=no_path`` and
widens every STATUS and IRQ_EN expectation of the existing runs from four
bits to five.

1 Hunks
=======

Each hunk of the patch is listed below with its reason. Line numbers are
those of the locked bench.

.. table::

   =====  ==========================  ===============================================================
   Hunk   Place (line)                Reason
   =====  ==========================  ===============================================================
   1      constants (30)              BIT_NO_PATH = 4 and EVENT_BITS = 0x1F name the new bit and the
                                      five event bits.
   2      ``reg_write`` (897)         The IRQ_EN shadow keeps bit 4, because it is now writable.
   3      ``crossing_trial`` (1160)   An abort crossing a reset must not set NO_PATH either.
   4      ``crossing_sweep`` (1179)   The sweep clears all five bits and enables all but ABORT
                                      (0x1E), so a false NO_PATH raises irq and fails the run.
   5      ``quiet_reset`` (1221)      All five enables are set, so a NO_PATH raised by a quiet reset
                                      fails the run.
   6      ``quiet_reset`` (1229)      The same enables are written again after ``rst_axi_n``.
   7      through-reset write (1266)  The shadow and the read-back of IRQ_EN use the five-bit mask.
   8      ``run_queue_full`` (1389)   STATUS is compared over five bits, with NO_PATH 0.
   9      ``run_clipping`` (1571)     STATUS is compared over five bits, with NO_PATH 0.
   10     ``run_axi`` (1802)          IRQ_EN written with all ones reads 0x1F.
   11     ``run_axi`` (1915)          The W1C that clears every event bit writes five bits.
   12     ``run_axi`` (1929)          The same, in the W1C sweep of ABORT.
   13     ``run_axi`` (1955)          The same, after that sweep.
   14     ``run_axi`` (1985)          The IRQ_EN shadow of the same-cycle read and write uses the
                                      five-bit mask.
   15     ``run_no_path`` (2114)      The new run (section 2).
   16     run selection (2154)        ``+test=no_path`` calls the new run.
   =====  ==========================  ===============================================================

The run is listed in neither ``design.json`` nor ``tests/run_bench.sh``,
which the patch does not touch. The fix revision must add
``+test=no_path`` to both, as the copies of section 3 did. That makes
twelve runs.

2 Run no_path
=============

The run uses two cases with the reset settings. ``multipath_a`` gives
NO_PATH 0 and ``noise_only`` gives NO_PATH 1, and the run fails if the case
files say otherwise. Taps are sent without gaps. Every check is made at
the ports. The steps are listed below in order.

.. table::

   ====  ====================================================================================
   Step  Check
   ====  ====================================================================================
   1     STATUS and IRQ_EN read 0 after reset. Eight IRQ_EN writes of bit 4 together with
         bits 0 to 3, with strobes 0xF, 0xE and 0x1, read back as the shadow predicts. Writes
         to STATUS and DETECT leave IRQ_EN unchanged.
   2     A word with a path, with only IRQ_EN bit 4 set, sets RESULT alone and ``irq`` stays
         low.
   3     A word without a path sets NO_PATH and RESULT. ``irq`` on RESULT alone gives the set
         edge, which calibrates the solve time of the case from its last tap.
   4     A W1C of every bit but bit 4 leaves NO_PATH. Setting and clearing IRQ_EN bit 4 moves
         ``irq`` one cycle later. With ABORT also set, a W1C of bit 4 without strobe 0 changes
         nothing, and a W1C of bit 4 clears it alone and drops ``irq`` one cycle later.
   5     A W1C of bit 4 at each axi edge from 4 cycles after to 4 cycles before the predicted
         set. ``irq`` on RESULT, which is not written, gives the actual set edge. NO_PATH must
         read 1 where the write is at or before the set, and RESULT must stay 1.
   6     A word without a path with only IRQ_EN bit 4 set raises ``irq`` one cycle after the
         set.
   7     ``rst_core_n`` alone for 4 cycles keeps STATUS, IRQ_EN and ``irq`` high throughout.
   8     ``rst_axi_n`` clears STATUS and IRQ_EN and ``irq`` falls.
   9     Back-to-back solves (section 4), with STATUS read after each push.
   ====  ====================================================================================

3 Runs
======

The runs were made on copies of commit cb3740f. Each copy had the RTL
patch of the fix revision applied (STATUS and IRQ_EN bit 4 in
``axi_regs.sv``, and ``det_no_path`` wired to the new ``result_no_path``
input in ``jialing_aoa.sv``), then ``eco/fix/tb.patch``, with
``+test=no_path`` added to ``design.json`` and ``tests/run_bench.sh``. Each
run was made with ``tests/run_bench.sh`` and ``JOBS=4``. The results on
the patched RTL are listed below.

.. table::

   ==============  =======  ===========  ===========  =======
   Run             Verdict  Words        Core cycles  CPU (s)
   ==============  =======  ===========  ===========  =======
   workload        PASS     5            22,415       0.69
   reset_core      PASS     3            27,093       0.62
   reset_axi       PASS     5            30,417       0.78
   reset_both      PASS     4            30,435       0.55
   queue_full      PASS     7            32,679       0.94
   cir_errors      PASS     3            25,695       0.66
   clipping        PASS     23           105,997      3.22
   detector_edges  PASS     9            39,045       1.20
   music_edges     PASS     4            18,357       0.55
   axi             PASS     0            1,617        0.02
   settings        PASS     4            18,343       0.60
   no_path         PASS     19           95,405       2.60
   ==============  =======  ===========  ===========  =======

The twelve runs took 12.4 s of CPU together, and the workload gave
``FIGURE latency_cycles 1507`` as before. In step 5 the W1C writes met the
set at offsets 4, 2, 0, -2 and -4 core cycles exactly as predicted, and
NO_PATH read 0, 0, 1, 1 and 1.

The same tree was also run in ``signoff run signoff/jialing_aoa.toml``
with ``--only design,bench`` (design 14 of 14 items, bench 16 of 16 items,
PASS) and with ``--only mutants`` (PASS, 26 of 30 drawn over all modules
and 15 of 20 in control logic caught). None of the drawn mutants was in the
bit 4 logic. The nine survivors are in ``clock_gate``, ``frame_control``,
``sram_512x32``, ``antenna_buffer``, ``first_path`` and ``covariance``.

Two more combinations were run to show which expectations the change
moves. The results are listed below.

.. table::

   =========================  ===================  =============================================
   RTL                        Bench                Result
   =========================  ===================  =============================================
   release 1.1 (no bit 4)     patched              ``axi`` FAIL (8 errors, ``unused IRQ_EN
                                                   bits: register 08 reads 0000000f, expected
                                                   0000001f``), ``no_path`` FAIL (35 errors,
                                                   first ``IRQ_EN write of 0000001f, strobes
                                                   1111: register 08 reads 0000000f``), the
                                                   other ten PASS
   fix revision               locked (unpatched)   ``axi`` FAIL (8 errors, ``unused IRQ_EN
                                                   bits: register 08 reads 0000001f, expected
                                                   0000000f``), the other ten PASS
   =========================  ===================  =============================================

On the release 1.1 RTL the back-to-back step also failed at pairs 1, 3 and
5 (``pair 1: STATUS 00000008 for a word with NO_PATH 1``).

4 Push and Next Detection
=========================

The RTL sets NO_PATH on ``clk_axi`` from the RESULT count of
``u_cross_result`` and ``det_no_path``, a ``clk_core`` register that the
next frame's detection overwrites. The flag must hold the pushed word's
value while that count is nonzero. In step 9 the queue is kept full with
``res_ready`` low. Each word then waits in the solver while the next frame
completes in the other bank, so the solver starts that frame just after
the push. One word is taken at a time, six times, with the cases
alternating so that NO_PATH changes at every push. STATUS is read 600
cycles after each push, after the next detection has ended, and must show
RESULT and the pushed word's NO_PATH. All six pairs passed.

A variant of the patch also checked the flag inside the design. At every
``clk_axi`` edge with ``u_cross_result.axi_count`` nonzero, it compared
``det_no_path`` with bit 5 of the last word pushed (``res_push``,
``res_word``). It also failed on any change of ``det_no_path`` outside the
end of a detection. On the fix revision it passed with the same twelve
verdicts. The flag was checked at 18 axi edges, one for each word pushed.
The spacing from each back-to-back push to the change of ``det_no_path``
was 203, 201, 203, 201, 203 and 201 core cycles, so the smallest was 201
core cycles. The count is nonzero for at most two core cycles after a
push.

That variant is not the patch, because sign-off's design check fails a
bench that reaches inside the design. Run in the same way, it gave
``fail bench/inside: 10 places where the bench reaches inside the
design``. Sign-off also runs every bench run on the synthesized and the
final netlists, where those names do not exist. The hold of
``det_no_path`` is therefore checked in the shipped bench only through
STATUS at the ports, as above, and the 201-cycle spacing is a figure of
the variant alone. A concurrent assertion in the RTL, for example in
``jialing_aoa.sv``, would keep the check in sign-off, since assertions are
allowed there.

5 Bad RTL Versions
==================

Each version below is the fix revision with one change, made in a copy
for these runs only. Every run of the bench was made on each. The
versions and the first message of ``no_path`` are listed below.

.. table::

   =======  ==========================================  ======================  ========================================
   Version  Change                                      Runs that fail          First message of no_path
   =======  ==========================================  ======================  ========================================
   m01      bit 4 set by RESULT without the flag        queue_full,             ``irq rose although no enabled event was
                                                        cir_errors, clipping,   raised``
                                                        no_path
   m02      bit 4 set by RESULT or the flag             queue_full,             ``irq rose although no enabled event was
                                                        cir_errors, clipping,   raised``
                                                        no_path
   m03      a clear wins over a set                     no_path                 ``W1C of NO_PATH at core edge 28495,
                                                                                STATUS set at 28495: STATUS reads
                                                                                00000008``
   m04      bit 4 cleared by a write to any register    no_path                 ``irq not high one cycle after IRQ_EN
                                                                                NO_PATH was set``
   m05      bit 4 cleared by ``axi_wdata[3]``           no_path                 ``W1C of every bit but NO_PATH: register
                                                                                04 reads 00000000, expected 00000010``
   m06      bit 4 kept through ``rst_axi_n``            no_path                 ``rst_axi_n: register 04 reads 00000010,
                                                                                expected 00000000``
   m07      IRQ_EN bit 4 kept through ``rst_axi_n``     no_path                 ``rst_axi_n: register 08 reads 00000010,
                                                                                expected 00000000``
   m08      IRQ_EN bit 4 written without strobe 0       axi, no_path            ``IRQ_EN write of ffffffff, strobes 1110:
                                                                                register 08 reads 0000001f, expected
                                                                                0000000f``
   m09      IRQ_EN bit 4 written on any strobe 0        axi, no_path            ``IRQ_EN write of 0000001f, strobes 1111:
            (``||`` for ``&&``)                                                 register 08 reads 0000000f, expected
                                                                                0000001f``
   m10      ``irq`` ignores IRQ_EN bit 4                no_path                 ``irq rose in the cycle after IRQ_EN
                                                                                NO_PATH was set``
   m11      ``irq`` term ORs bit 4 with its enable      reset_core, reset_axi,  ``irq rose although no enabled event was
                                                        reset_both,             raised``
                                                        queue_full, no_path
   m12      STATUS bit 4 read from IRQ_EN bit 4         reset_core, reset_axi,  ``word with a path: register 04 reads
                                                        reset_both,             00000018, expected 00000008``
                                                        queue_full, axi,
                                                        no_path
   m13      result word NO_PATH inverted                every run but axi       ``frame 0 (multipath_a) NO_PATH is 1,
                                                                                expected 0``
   m14      ``det_no_path`` cleared at each detection   none                    none
            start
   m15      bit 4 takes the previous word's flag        no_path                 ``word without a path: register 04 reads
                                                                                00000008, expected 00000018``
   =======  ==========================================  ======================  ========================================

Version m14 changes ``det_no_path`` three cycles after a push, after the
count has been seen, so no port shows it and the shipped bench cannot
fail on it. The variant of section 4 failed on it with ``det_no_path
changed to 0 outside the end of a detection``, in detector_edges,
music_edges and no_path. On m13 the variant's assertion also fired, with
``det_no_path is 0 while the RESULT count of a word with NO_PATH 1 is
pending``. These two are the bad inputs on which the variant's checks were
seen to fail.

6 Not Run
=========

Gate-level runs of the bench (sign-off's gatesim), coverage, the lock
check and a whole sign-off were not run, because no netlist of the fix
revision was built for these runs. Steps 5 and 6 rely on the solve time of
``noise_only`` being the same for every frame with the same settings. Step
5 fails if an actual set edge differs from the calibrated one, and none
did in any run on the fix revision. Step 6 does not check its own set
edge.
