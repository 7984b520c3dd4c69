R11: release 1.1 rebuilt from a clean checkout
===============================================

Made from commit 17348c1 in a fresh clone of the repository with an empty build folder, by ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. Every stage was rebuilt from the committed files, from synthesis to the views. The sign-off command gave SIGNOFF PASS at the release bars, and its record check found all 39 figures within 2% of ``runs/signoff.csv``, which run R09 wrote:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  power        4 of 4 items passed, 472 s
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults

The final DEF is byte for byte R09's, so every figure equals R09's: setup +0.849 ns (func) and +3.067 ns (shift) at the slow corner, hold +0.075 ns at the fast corner, 71.6 mW on the workload run, 48,980 synthesized cells. The lock check was not applicable here, because the clone stood in a folder without the locked files beside it; it passed in R09 on the same files. The views rebuilt from the layout equal the committed ones (check rebuilt).

Every own check then passed, each with its failure case: floorplan, pin order and scan targets, port-register skew (0.005 and 0.012 ns), scan shift of 16 chains and 9,874 flip-flops on the placed and the final netlist, the four-state reset check on the RTL, the synthesized and the final netlist, the views timed in an empty top, lane figures, power by unit, the clock tree report and cells by stage, the unit proofs against release 1.0 (7 of 7 changed modules proved with the SRAM read gates open, the read gate left to the bench runs) and the nine bench runs side by side with release 1.0 (0 mismatches).

Power by unit, release 1.0 (R06) beside this run:

===============================  ===========  ===========  ==========  ==========  ========
Unit                             Gated, 1.0   Gated, 1.1   1.0 (mW)    1.1 (mW)    Change
===============================  ===========  ===========  ==========  ==========  ========
fit lanes (16)                   75.9%        76.7%        44.48       41.24       -3.24
spectrum engine                  68.6%        87.3%        11.29       9.76        -1.53
pass-through                     0%           0%           10.89       10.81       -0.08
phase unit                       96.9%        96.9%        3.50        3.20        -0.30
bridge                           0%           81.7%        3.24        0.64        -2.60
control                          23.6%        87.9%        2.36        0.49        -1.87
capture switch                   62.0%        96.6%        1.45        0.70        -0.75
top and reset synchronizers      0%           0%           0.22        0.27        +0.05
SRAM macros (8)                                            0.30        0.30        +0.00
clock buffers of several units                             2.78        3.57        +0.79
repair buffers of several units                            0.61        0.63        +0.02
total                            62.3%        74.3%        81.12       71.62       -9.50
===============================  ===========  ===========  ==========  ==========  ========

The rebuild took 3 minutes to the final GDS and views, 12 minutes of sign-off and 3 minutes of own checks, 17 minutes in all. Not run here: the kit's extra DRC rules (run R10 on the same layout) and the proof of the whole design against release 1.0, which is no longer an own check (run R09).
