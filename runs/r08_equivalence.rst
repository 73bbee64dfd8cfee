.. ===========================================================================
.. r08_equivalence.rst
.. Register-by-register proof of the placed netlist
.. ===========================================================================

==============================================
Run r08: Equivalence of the Placed Netlist
==============================================

The continuous integration proves the placed netlist equal to the RTL with
the equivalence checker. At the first freeze (commit 01067b7) every job
ended without an answer, so the last step of CI failed. Run r08 found the two
causes, mended both in the RTL (commit 74bae9a) and changed the job to a
register-by-register proof (commit 4fc46e1).

1 Causes
========

Jobs with free registers (a replacement check after a four-cycle reset, with
and without free power-up values, and a settled check) spent their 1,800 s
budget and found no relation between the registers. A paired job, in which
every register of the netlist must match one of the RTL by name, was then
run on the synthesized netlist. It stopped after 29 s and named two groups.

- The 64 data inputs of ``res_data`` differed. The result queue read its
  three entries as ``entry[head]`` with a two-bit pointer, and the reference
  netlist reads an out-of-range element as x. The failing case had
  ``head = 3``, which never occurs after reset, but a paired proof does not
  assume reachability, and under the rule that the netlist must agree with
  every value of an x no netlist can pass.
- Five registers had no partner: bits 0 to 2 of the lane's
  ``residual_scaled`` and bits 0 and 1 of ``imaginary_scaled``. The rounding
  adds half a unit and shifts them out, so synthesis removed them, but the
  reference's adder still read them.

2 Fixes
=======

The result queue now selects the head entry by a case statement whose
default is entry 0. The lane registers only the bits of its pair element
that the rounding keeps, and adds one unit to them in place of half a unit
to the full word. Both are exact in every reachable state, and the unit
benches and the eleven top-level bench runs pass unchanged (latency
1,507 cycles).

With the two changes the paired job proves the synthesized netlist equal in
2 min 34 s, and ``make equiv-place`` proves the placed netlist, scan flops
and repair buffers included, in 332 s on 8 threads. Twenty RTL registers
that nothing reads stay unmatched as dead, which the proof allows.

.. table::

   =================================  ===================  ===================
   Job                                RTL 01067b7          RTL 74bae9a
   =================================  ===================  ===================
   Paired, synthesized netlist        no answer, 29 s      equivalent, 154 s
   Paired, placed netlist             no answer            equivalent, 332 s
   Replace, placed netlist            no answer, 1,800 s   not run
   =================================  ===================  ===================

3 Not Checked
=============

The paired proof holds ``scan_en`` at 0 and does not look for glitches on
clocks and resets. Shift mode is covered by the scan shift simulation, not
by this proof.
