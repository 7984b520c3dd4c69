R14: release 1.2 rebuilt from a clean checkout
===============================================

Made from commit 21a7cb9 in a fresh clone of the repository with an empty build folder, by ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. Every stage was rebuilt from the committed files: release 1.1 from synthesis to its views, then the patched copies, their synthesis, the netlist comparison, the ECO, the ECO stage and the views of release 1.2. Both configurations gave SIGNOFF PASS at the release bars, and each record check found all 39 figures within 2% of the rows that run R13 wrote to ``runs/signoff.csv``:

.. code-block:: text

   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS lichinga_sjm_eco: 31 passed; not applicable: lock, levels, faults

The rebuilt final DEF of release 1.1 is byte for byte R09's (``check-frozen-start``), and the final DEF of release 1.2 is byte for byte R13's (SHA-256 a922a3f6...). Every figure therefore equals R13's: 201 cells added, none of release 1.1 moved, removed or resized, 526 nets rerouted, setup +0.849 ns (func) and +3.048 ns (shift) at the slow corner, hold +0.075 ns at the fast corner, 71.66 mW on the workload run. The lock check was not applicable, because the clone stood in a folder without the locked files beside it; it passed in R13 on the same files. The views rebuilt from both layouts equal their committed copies (check rebuilt).

Every own check then passed on the ECO layout, each with its failure case (11 checks seen to fail on their bad inputs):

.. code-block:: text

   eco-diff: 17 points differ, 33 registers have no partner
   patch-mutants: PASS, 3 mutants on added lines, 3 caught, none survives
   PASS scan chains: 16 chains (clk 15 cfg_clk 1), 9906 flops, each once
   SCAN PASS: 16 chains, 9906 flops
   TOP TIMING PASS: both functional models and the abstract read, every path met at slow and fast
   check-frozen-start: build/pnr/6_final.def is the final DEF of run R09
   ECO UNITS PROVED: 3 of 3 proofs against release 1.1
   ECO COMPARE PASS: 9 of 9 runs equal to release 1.1 but for the expected differences

Port-register skew read 0.005 ns on ``sample_in`` and 0.012 ns on ``sample_out``, and the four-state reset check passed on the patched RTL, the synthesized and the final netlist.

The rebuild took 46 minutes: 2 minutes to release 1.1's GDS and views, 2 more for the ECO and its views, 12 minutes of sign-off of release 1.1, 14 of release 1.2, and 16 of own checks, most of them in the two extra mutant draws and the comparison with release 1.1. Not run here: the kit's extra DRC rules, and a proof of the whole design against release 1.1.
