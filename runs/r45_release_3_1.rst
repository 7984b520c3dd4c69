R45: release run of release 3.1
===============================

Release 3.1 was rebuilt from a clean clone of commit 8534c8c with an empty build folder, with ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``, started at 05:22:22 UTC on 2026-12-25. CI (``.ci/run``) ran beside it for its first 13 minutes in a clone of its own.

=====================  ==========  ==========  =======
Part                   Started     Ended       Result
=====================  ==========  ==========  =======
layout, standard       05:22:22    05:26:30    passed
layout, compact        05:22:22    05:26:29    passed
sign-off, standard     05:26:30    06:02:47    passed
own checks, standard   06:02:47    06:36:11    passed
sign-off, compact      06:02:47    06:36:16    passed
checks of RTL, bench   06:36:16    06:56:15    passed
own checks, compact    06:36:16    07:04:09    passed
=====================  ==========  ==========  =======

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lichinga_sjm_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS lichinga_sjm_compact: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lichinga_sjm_compact_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   gated-clock-skew: the spectrum engine's branch spreads 0.0297 ns without derate, within 0.05 ns     (standard)
   gated-clock-skew: the spectrum engine's branch spreads 0.0203 ns without derate, within 0.05 ns     (compact)
   RELEASE UNITS PASS: 5 of 5 units of release 3.0 that differ in text proved equal to release 2.1 from reset
   release-compare: 289 s, passed
   extra-drc: status pass, 0 markers, 1521 s           (standard GDS)
   extra-drc: status pass, 0 markers, 1228 s           (compact GDS)

Each configuration's record check passed 39 of 39, against R41's record for the standard outline and R44's for the compact one. The lock check does not apply in a clone, which has no locked copy beside it; ``signoff lock`` in the working tree gives LOCK PASS. Both final DEFs equal their recorded layouts byte for byte (SHA-256 f750ff63... standard, R41's, and 8cfc4def... compact, R44's).

Every own check of both outlines passed, and each failure case failed as it must, ``gated-clock-skew-bad`` on both outlines among them. In ``make release-compare`` the top's proof decided in two parts: its self-test stayed idle from reset (161 s) and the copy with the self-test held idle was proved equal to release 2.1 (101 s); the four other changed units were proved as in release 3.0, and the 36 bench runs side by side found no mismatch. ``make release-compare-top-bad`` saw the idle proof fail on both of its broken copies:

.. code-block:: text

   release-compare-top-bad: the self-test leaves its idle values in the broken copy start_on_clear, as it must: the assertion at sjm_self_test_idle_check.sv:88.7-88.21 step 52
   release-compare-top-bad: the self-test leaves its idle values in the broken copy fifo_ahead, as it must: the assertion at sjm_self_test_idle_check.sv:88.7-88.21 step 35

The run took 102 minutes. Only documents changed after commit 8534c8c.
