.. ===========================================================================
.. r24_feed_points.rst
.. IR feed points written from the floorplan by make
.. ===========================================================================

==========================================
Run r24: IR Feed Points from the Floorplan
==========================================

Sign-off feeds each supply net of the block at the points of
``[power.sources]``, and the specification's IR limit counts from the ends
of the met5 straps where the chip feeds the block. The points were written
once from a placed DEF of the 3,601.28 x 1,800.64 um die and committed as
``signoff/power_sources.toml``. A smaller die moves every east end and
drops the top straps, and the committed points would then lie off the
grid. This run makes the points a build product of the floorplan.

1 Change
========

``scripts/power_sources.py`` writes one point half a strap width inside
each end of every met5 strap of VDD and VSS from the floorplan DEF, reads
the file back and checks it against the same DEF, and only then moves it
into place. A point passes when it lies on a strap of its own net within
one strap width of that strap's end, and every strap end must have a
point. With ``--check`` the same check runs on any file. ``make
power-sources`` writes ``build/jialing_aoa/power_sources.toml`` from
``2_floorplan.def``, and both sign-off configurations include that file in
place of the committed one, which is removed. The ECO revision keeps the
base die and includes the same file.

Sign-off stops on a missing include. A copy of the base configuration
whose include names an absent file (``build/missing_include.toml``) failed
both the check of the configuration and a run of a single group::

   $ signoff validate build/missing_include.toml
   SIGNOFF ERROR: build/power/absent.toml: [Errno 2] No such file or directory: 'build/power/absent.toml'
   $ signoff run build/missing_include.toml --only lock --out build/signoff/missing_include
   SIGNOFF ERROR: build/power/absent.toml: [Errno 2] No such file or directory: 'build/power/absent.toml'   (exit 2)

Every target that runs sign-off (``check-function``, ``check-early``,
``signoff`` and ``eco-signoff``) therefore depends on the file, which
depends on the floorplan. ``make ci`` now places the design ahead of
``check-function``, since the grid exists from the floorplan on.

2 Results
=========

On the release 1.0 floorplan the step wrote the 260 points of the
committed file, point for point::

   VDD: 65 straps, 130 feed points
   VSS: 65 straps, 130 feed points
   POWER-SOURCES PASS: .../build/jialing_aoa/power_sources.toml holds one point at each met5 strap end of .../2_floorplan.def

A floorplan at ``CORE_UTILIZATION=52`` in a build folder of its own
(``make floorplan`` and then ``make power-sources``, each with
``BUILD=build/die52 CORE_UTILIZATION=52``, 18 s from synthesis to the
floorplan) gave a die of 3,383.68 x 1,691.84 um with 61 straps of each
net, and the step wrote 122 points on each. The table below gives the
check of the two files against both floorplans.

.. table::

   ============================  ================  ================
   File                          Die at 46%        Die at 52%
   ============================  ================  ================
   Committed file (260 points)   pass              260 faults
   Written at 52% (244 points)   260 faults        pass
   ============================  ================  ================

The old file failed against the smaller die on 130 east points beyond the
die, 8 west points above its top strap and 122 east strap ends without a
point::

   POWER-SOURCES FAIL: VDD (3600.48, 38.08): not on a met5 strap end of VDD
   POWER-SOURCES FAIL: signoff/power_sources.toml: 260 faults against build/die52/jialing_aoa/results/2_floorplan.def

``signoff run --only power,ir -j 4`` of the base revision with the
generated file (5 min 18 s) fed each net at its 130 points and gave the
figures of release 1.0::

   PASS  ir           2 of 2 items passed, 316 s
           note: static, with ideal supplies: VDD at the 130 points of power.sources; VSS at the 130 points of power.sources
   drop/VDD  0.41937 % (at most 3), 6.71 mV
   drop/VSS  0.43313 % (at most 3), 6.93 mV

After the committed file was removed and the generated one deleted, ``make
check-function`` wrote the file from the floorplan first and passed lock,
design, bench, coverage and mutants in 3 min 9 s. ``make check-early``
passed on the placed DEF in 1 min 54 s. ``signoff validate``
passed on both configurations, and ``signoff run --only slack -j 4`` of
the ECO revision ran with the generated file in its include list.

3 Not Done
==========

- No whole sign-off, ``make signoff``, ``make eco-signoff`` or ``make ci``
  was run with the generated file, and CI did not run in a clean clone.
- The IR check of the smaller die was not run, because only its floorplan
  was built.
- ``make check-function`` runs sign-off at its default job count, which
  used about six threads on average for 3 minutes.
