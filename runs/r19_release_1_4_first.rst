R19: first release run of release 1.4, stopped
==============================================

Made from commit 85acd63 in a fresh clone with an empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``.

Release 1.3 was rebuilt from the locked files and the sign-off command gave it SIGNOFF PASS at the release bars:

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults

The sign-off of release 1.4 then failed, because ``make signoff`` did not build the patched copy and its synthesis, which ``signoff/lichinga_sjm_eco.toml`` names, and a clean build folder has neither:

.. code-block:: text

   FAIL  design       2 of 4 items passed, 0 s
           fail files: 16 named files do not exist: build/eco/src/rtl/sjm_sync.sv, ...
   ERROR bench        0 of 1 items passed, 0 s

The patched layout itself was built (the patch, the metal-only ECO stage, GDS and views), since its script reads only the release 1.3 database. R18 had not shown the gap, because its build folder held the patched copy and its synthesis from earlier work. The run was stopped before the own checks. Commit 62eaf46 makes ``make signoff`` synthesize the patched copy first, and run R20 repeats the release run from it. The lock check is not applicable in a clone that has no locked copy beside it.
