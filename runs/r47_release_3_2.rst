R47: release run of release 3.2
===============================

Release 3.2 was rebuilt from a clean clone of commit 2ee1c9f with an empty build folder, with ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``, started at 12:58:34 UTC on 2026-12-25. CI (``.ci/run``) ran beside it for 12 minutes from 13:10, in a clone of commit e0041a3 of its own.

=====================  ==========  ==========  =======
Part                   Started     Ended       Result
=====================  ==========  ==========  =======
layout, standard       12:58:41    13:00:54    passed
layout, compact        12:58:41    13:00:54    passed
sign-off, standard     13:00:54    13:42:14    passed
own checks, standard   13:42:14    14:16:29    passed
sign-off, compact      13:42:14    14:16:25    passed
checks of RTL, bench   14:16:29    14:37:57    passed
own checks, compact    14:16:29    14:45:34    passed
=====================  ==========  ==========  =======

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lichinga_sjm_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS lichinga_sjm_compact: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lichinga_sjm_compact_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   gated-clock-skew: the spectrum engine's branch spreads 0.0296 ns without derate, within 0.05 ns     (standard)
   gated-clock-skew: the spectrum engine's branch spreads 0.0290 ns without derate, within 0.05 ns     (compact)
   bench-busy-edges-bad: the busy_edges run failed with status_bit0_count_cycle at 7.142 ns, as it must   (and at 6.25 and 5.714 ns)
   RELEASE COMPARE PASS: 36 of 36 runs of release 3.2 (12 runs at 7.142, 6.25 and 5.714 ns) equal to release 2.1 at every output in every cycle, ...
   RELEASE UNITS PASS: 5 of 5 units of release 3.2 that differ in text proved equal to release 2.1 from reset
   release-compare: 230 s, passed
   extra-drc: status pass, 0 markers, 1559 s           (standard GDS)
   extra-drc: status pass, 0 markers, 1289 s           (compact GDS)

Each configuration's record check passed 39 of 39 against R46's record. The lock check does not apply in a clone, which has no locked copy beside it; ``signoff lock`` in the working tree gives LOCK PASS. Both final DEFs equal R46's byte for byte (SHA-256 b6879576... standard, 203ebfbe... compact), and so every figure of R46's record stands for this run.

Every own check of both outlines passed, and each failure case failed as it must, ``bench-busy-edges-bad`` at all three periods and ``gated-clock-skew-bad`` on both outlines among them. In ``make release-compare`` the top's proof decided in two parts: its self-test stayed idle from reset (91 s) and the copy with the self-test held idle was proved equal to release 2.1 with its STATUS bit 0 given release 3.2's term (109 s); the four other changed units were proved as before, and the 36 runs side by side ended with no mismatch.

.. code-block:: text

   release-compare-top-bad: the self-test leaves its idle values in the broken copy start_on_clear, as it must: the assertion at sjm_self_test_idle_check.sv:88.7-88.21 step 38
   release-compare-top-bad: the self-test leaves its idle values in the broken copy fifo_ahead, as it must: the assertion at sjm_self_test_idle_check.sv:88.7-88.21 step 37

The run took 107 minutes. Only documents changed after commit 2ee1c9f.
