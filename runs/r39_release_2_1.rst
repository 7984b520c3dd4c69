R38 and R39: release runs of 2.1
================================

R39 rebuilt release 2.1 from a fresh clone of commit a8f5491 with an empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. It synthesized once, laid both outlines out side by side, ran the sign-off command on the four configurations one at a time at the release bars, and ran each outline's own checks and the checks of the RTL beside the next part. It started at 07:07:55 UTC and ended at 08:56:38 UTC on 2026-12-24, 109 minutes.

=======================  ==========  ==========  ======
Part                     Started     Ended       Result
=======================  ==========  ==========  ======
layout, standard         07:08:02    07:10:12    passed
layout, compact          07:08:02    07:10:25    passed
sign-off, standard       07:10:25    07:44:05    passed
sign-off, compact        07:44:05    08:16:02    passed
own checks, standard     07:44:05    08:21:14    passed
checks of the RTL        08:21:14    08:39:25    passed
own checks, compact      08:21:14    08:56:38    passed
=======================  ==========  ==========  ======

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lichinga_sjm_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS lichinga_sjm_compact: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lichinga_sjm_compact_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       39 of 39 items passed            (each of the four)
   extra-drc: status pass, 0 markers, 1716 s           (standard GDS, 862 rules)
   extra-drc: status pass, 0 markers, 1767 s           (compact GDS, 862 rules)
   gated-clock-skew: the spectrum engine's branch spreads 0.0499 ns without derate, within 0.05 ns   (standard)
   gated-clock-skew: the spectrum engine's branch spreads 0.0406 ns without derate, within 0.05 ns   (compact)

The lock check does not apply in a clone, which has no locked copy beside it; ``signoff lock`` in the working tree gives LOCK PASS. Each record check compared the rebuilt figures with ``runs/signoff.csv``, R34's for the standard outline and R37's for the compact one. The standard outline's final DEF equals R34's byte for byte (SHA-256 22458d18...), and the compact outline's equals R37's (9b7c5b0f...). Each GDS differs from its record's only in the creation dates of its library and cells (the BGNLIB and BGNSTR records, 214 and 213 of them; every other record is equal). The mutants check of each configuration leaves the survivors of its record: the lost resets of ``imag_product`` and ``ctl_spec_rd_req``, and at 160 MHz control mutant 104.

Every own check of both outlines and every check of the RTL passed, with 16 failure cases of each outline and 15 of the RTL failing as they must. Two failure cases of the compact outline did not run in R39: ``make signoff`` expanded the list of own checks in the standard outline's make, which leaves out the checks of the compact outline alone. They ran in the same clone after it, at 09:11 UTC, and failed as they must (``check-floorplan-keepout-pins-bad``, ``pin-order-bad``). Commit d5ba2d2 has each outline's make list its own checks (``make own-checks``); it changes nothing else.

R38, the first release run, was made from commit 645cadd at 07:03:01 UTC and stopped during its layouts, after five minutes, when the compact outline's gated-branch report and final-netlist reset check turned out to run for the standard outline alone (fixed in a8f5491).
