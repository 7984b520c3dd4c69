R20: release 1.4 rebuilt from a clean checkout
==============================================

Made from commit 62eaf46 in a fresh clone with an empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``. It synthesized and laid out release 1.3 from its locked files, made release 1.4's patch on that database, and ran the sign-off command on both configurations at the release bars, then every own check.

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lichinga_sjm_eco: 31 passed; not applicable: lock, levels, faults
   PASS  record       39 of 39 items passed, 0 s
   PASS  record       39 of 39 items passed, 0 s

Both final DEFs are byte for byte those of R18: release 1.3's (SHA-256 c8906ba5..., R15's) and release 1.4's. Each record check found every figure within 2% of R18's row in ``runs/signoff.csv``. The lock check is not applicable in a clone that has no locked copy beside it.

The own checks were still running when this record was written: 43 failure cases had failed as they must, and the draws of the mutants on the patch's lines were in progress. Their end is not recorded here. The kit's extra DRC rules were not run again; R18 ran them on the same GDS content.
