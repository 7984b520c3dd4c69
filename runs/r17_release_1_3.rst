R17: release 1.3 rebuilt from a clean checkout
==============================================

Made from commit 1a21d89 in a fresh clone with an empty build folder, one target after the other:

* ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, 20 minutes 38 seconds: synthesis, every layout stage with the spare groups, GDS, views, the sign-off command on ``signoff/lichinga_sjm.toml`` and every own check;
* ``make metal-trial-signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, 16 minutes 2 seconds: the metal-only trial on that final database, the sign-off command on ``signoff/lichinga_sjm_metal.toml``, and the own checks of the metal-only stage and of the spares on the trial's layout.

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   record: 39 of 39 figures within 2% of R15's
   mutants: 27 of 30 caught (the extra bench left out at a release), 20 of 20 in control
   SIGNOFF PASS lichinga_sjm_metal: 30 passed; not applicable: lock, rebuilt, levels, faults
   record: 40 of 40 figures within 2% of R15's
   frozen: ports, base_layers, pins, pin_order, outline 0 changes; cells added, moved, removed, resized 0; nets rerouted 6

Both final DEFs are byte for byte those of R15 (SHA-256 c8906ba5... for release 1.3, 78663853... for the trial). The GDS differs from R15's only in the dates of its library and cell records, and its other records are equal, so the kit's extra DRC rules of R15, which found no marker, stand for this GDS too; they were not run again. The lock check is not applicable in a clone that has no locked copy beside it.

Every own check passed, and each failure case failed as it must (18 of them), ``check-floorplan-clocked-spare-bad`` among them, which stopped in R16. The comparison with release 1.2 found 11 of 11 runs equal and proved 3 of 3 units. After the trial's sign-off the metal-only stage passed the unchanged start on, stopped on a raised hold margin and on an added buffer, and the spare check named the two spares that the trial uses (``spare_c08_r16_buf_0``, ``spare_c11_r05_dly_0``).
