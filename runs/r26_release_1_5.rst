R26: release 1.5
================

Made from commit 17a2c59 in a fresh clone with an empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. It synthesized release 1.5 from the RTL, laid it out with scan, the spare groups, the clock trees, routing and the ECO stage, wrote the GDS and views, ran the sign-off command on ``signoff/lichinga_sjm.toml`` at the release bars, and then every own check (``OWN_CHECKS``, ``RELEASE_CHECKS`` and the metal-only stage's cases), the proofs from reset of the mutant survivors among them. It started at 23:32:56 UTC on 2026-12-23 and its own checks ended at 00:14:18 UTC on 2026-12-24: 41 minutes in all. The own checks' failure cases, 69 of them, failed as they must. CI's ``.ci/run`` passed on a fresh clone of the same commit beside it, with an empty ``HOME``, in 21 minutes.

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
           note: all: set aside by rule, without proof, and redrawn: 23. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 25 (all): rtl/sjm_mac_lane.sv:134: u_spectrum.gen_lane[0].u_mac_lane.imag_product is never reset
           note: survivor 27 (all): rtl/sjm_control.sv:219: u_control.ctl_spec_rd_req is never reset
   PASS  record       39 of 39 items passed
   RELEASE COMPARE PASS: 12 of 12 runs of release 1.5 equal to release 1.4 at every output in every cycle
   RELEASE UNITS PASS: no unit differs; no proof was needed
   SCAN PASS: 16 chains, 9907 flops
   XCHECK PASS: 7 control outputs known over 1199 core and 428 configuration cycles, and 22 registers read known   (RTL, synthesized netlist)
   XCHECK PASS: 6 control outputs known over 1199 core and 428 configuration cycles, and 22 registers read known   (final netlist, scan_out not judged)
   PORT CLOCKS PASS
   TOP TIMING PASS: both functional models and the abstract read, every path met at slow and fast
   bench-periods: every one of the 12 runs PASS at 7.142, 6.25 and 5.714 ns
   mutant-resets: every copy that the ports show failed its run
   mutant-reset-proofs: 5 of 5 proved equal to the RTL from reset
   mutant-reset-proofs-bad: both parts failed on each of the 4 broken copies, as they must
   mutant-invariant-proof-bad: the assertions failed on end_before_start, as they must

The final DEF is byte for byte that of R23 and R24 (SHA-256 8d9153a0f869ac84465c7cadef3c6a34b64bf3300bd3a5e8f1f9fdd52de29368). The final GDS equals R24's record for record but for the dates in its library and structure headers, so the kit's extra DRC rules that R24 ran on its GDS (862 rules, 0 markers) hold for it. Every figure that the record check compares is within 2% of R21's row in ``runs/signoff.csv``, and the timing, power and size figures equal R21's to the last digit printed (setup +0.62363 ns, hold +0.024467 ns, power 71.155 mW, 49,101 synthesized cells). Coverage is 99.65% of lines and 97.29% of branches; the mutants check caught 28 of 30 and 20 of 20 in control at the release bar (93.3% and 100%), and its two survivors are proved equal to the RTL from reset by ``make mutant-reset-proofs``, which this run ran. The lock check is not applicable in a clone that has no locked copy beside it; it passes in the working tree.
