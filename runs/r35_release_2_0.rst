R35: release 2.0
================

Made from commit ae31a85 in a fresh clone with an empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. It synthesized release 2.0 from the RTL at the 160 MHz grade, laid it out with scan, the spare groups, the read-register regions, the clock trees with the SRAM clock advance, routing and the ECO stage, wrote the GDS and views, ran the sign-off command at the release bars on ``signoff/lichinga_sjm.toml`` and on ``signoff/lichinga_sjm_160.toml``, each with its record check against R34's figures in ``runs/signoff.csv``, and then every own check (``OWN_CHECKS``, ``RELEASE_CHECKS`` and the metal-only stage's cases), the unit benches and the proofs from reset of the mutant survivors among them. It started at 03:31:35 UTC and its own checks ended at 04:42:06 UTC on 2026-12-24: 71 minutes in all, before the landing. The own checks' failure cases, 76 of them, failed as they must.

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  record       39 of 39 items passed
   SIGNOFF PASS lichinga_sjm_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       39 of 39 items passed
   PASS  mutants (140 MHz)  27 of 30 caught at the release bar (at least 85%), 20 of 20 in control
   PASS  mutants (160 MHz)  27 of 30 caught at the release bar, 19 of 20 in control
           note: survivor 104 (control): rtl/sjm_spectrum.sv:515: '~engine_bank_busy[read_offset[1:0]]' stuck at 1

The lock check is not applicable in a clone, which has no locked copy beside it; ``signoff lock`` in the working tree gives LOCK PASS. The final DEF equals R34's byte for byte (SHA-256 22458d18...). The GDS differs from R34's only in the creation dates of its library and of its cells (the BGNLIB and BGNSTR records, 1,284 bytes; every other record is equal), so the kit's extra DRC rules, which found no marker on R34's GDS, were not run again. The survivors at the release bar are the two lost resets that ``make mutant-reset-proofs`` proves equal from reset, the schedule gate's enable of ``tb/pending``, which only the clock-gate activity bench sees, and at 160 MHz control mutant 104, which ``make unit-benches`` catches with the bench of the spectrum engine's reads.
