R23: release 1.5, first release run, stopped in an own check
=============================================================

Made from commit 876058e in a fresh clone with an empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, started at 20:50 UTC and ended at 21:16 UTC on 2026-12-23 (26 minutes).

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  record       39 of 39 items passed
   make[1]: *** [Makefile:460: gated-clock-skew] Error 141

The layout came out as R21's (every recorded figure equal; final DEF SHA-256 8d9153a0...), and the sign-off command passed it at the release bars. The lock check is not applicable in a clone that has no locked copy beside it. Every own check passed but one: ``make gated-clock-skew`` measured the branches as before, and then its printing step, ``sort | head -5``, ended in exit 141. ``head`` closed the pipe after five lines while ``sort`` was still writing, ``sort`` died of the broken pipe, and the shell's ``pipefail`` turned that into a failure of the target. The step had passed in R21 by the luck of timing. The own checks' failure cases, 61 of them, failed as they must.

Commit 2f31a10 prints the five widest branches with ``sed -n 1,5p``, which reads its whole input, and run R24 repeated the release run.
