R09: whole sign-off of release 1.1, recorded
=============================================

Made from commit d7e5aa8 with ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` in a build folder whose stages the content stamps rebuilt from synthesis on. The sign-off command gave SIGNOFF PASS with 30 checks passed (frozen, levels, faults and record not applicable) and wrote its 37 figures to ``runs/signoff.csv``. From its log:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 178 s
   PASS  power        4 of 4 items passed, 544 s
   PASS  mutants      2 of 2 items passed, 721 s
   N/A   record       37 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: frozen, levels, faults, record

Against release 1.0
-------------------

==================================  ==================  ==================
Figure                              R06 (1.0)           R09 (1.1)
==================================  ==================  ==================
setup slack, slow, func             +0.869 ns           +0.849 ns
setup slack, slow, shift            +3.364 ns           +3.067 ns
hold slack, fast                    +0.125 ns           +0.075 ns
clock latency                       2.07 ns             1.68 ns
clock skew                          0.163 ns            0.217 ns
port skew (sign-off)                0.074 ns            0.082 ns
port-register skew, own check       0.006 / 0.008 ns    0.005 / 0.012 ns
clock slew, typical                 69.6 ps             52.3 ps
power (workload, typical)           81.1 mW             71.6 mW
clock power (sign-off group)        16.0 mW             13.5 mW
IR drop, worst rail                 0.075% (0.90 mV)    0.075% (0.90 mV)
synthesized cells                   49,867              48,980
flip-flops                          9,866               9,874
cell area                           1,119,187 um2       1,102,460 um2
utilization                         49.9%               49.3%
wire length                         3,409 mm            3,390 mm
lines and branches covered          99.6% and 98.5%     99.6% and 97.0%
mutants caught                      28 of 30, 20 of 20  27 of 30, 20 of 20
==================================  ==================  ==================

Setup in the functional mode lost 0.020 ns. The worst path moved from an SRAM read into a lane's mean register, and both libraries and trees differ between the runs, so no single cause stands out. Setup in shift mode lost 0.297 ns on the path from the request FIFO's words (``cfg_clk``) to control's address register, which the 7.0 ns bound of the clock crossing times. The words now hang behind eight clock gates, whose branches reach them later than the free branch did in release 1.0. The path still has 3.07 ns to spare.

Hold at the fast corner lost 0.050 ns, because the ECO stage no longer pads every endpoint to 0.08 ns. It added 100 hold buffers to the routed database where release 1.0's stage added 1,132, and the hold margin is derived in the plan's section "Hold margin". The worst hold endpoint is the write data of a spectrum bank, as before.

The clock skew of sign-off rose by 0.054 ns, since each of the 188 gates on ``clk`` starts a branch that the tree builder balances against the free ones only coarsely. The port-register skew of ``sample_out`` rose from 0.008 to 0.012 ns, against the project's limit of 0.143 ns.

Branch coverage fell by 1.5 points, to 352 of 363 branches. Seven branches are new and never taken: the last ``else`` of a gated block, in which the registers would hold (``sjm_capture.sv`` line 80, ``sjm_control.sv`` lines 188, 192 and 295, ``sjm_fit_lane.sv`` line 200, ``sjm_spectrum.sv`` lines 254 and 376). Each gate opens only when one of its block's conditions holds, or in reset, so the hold arm is no longer reached in operation. They are left counted, not excluded. One mutant fewer is caught over all modules. The draw changed with the new RTL, and the new survivor (22) keeps the capture schedule's clock gate open, which changes no output (``tb/pending``).

Power by unit
-------------

``make power-by-unit`` on run R06 and on this run:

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

The clock buffers that serve several units rose because the gates now split more of the tree's leaves between units. The power target of 70 mW is missed by 1.6 mW. *Lichinga-SJM releases*, section "What limited the power in release 1.1", lists what limits the rest.

Own checks
----------

Every own check ran after sign-off on the same layout (``make -k`` of the list in the Makefile), each with its failure case:

* floorplan, pin order and scan targets: pass (45.9% used at the floorplan, 47.9% placed, 514 pins where release 1.0 has them); the south-pin and east-order cases fail as they must.
* port-register clock skew: pass, ``sample_in`` 0.005 ns, ``sample_out`` 0.012 ns, skew port 0.006 ns, at mean insertion delays of 1.65, 1.62 and 1.75 ns; a 1 ps limit fails.
* scan shift through 16 chains and 9,874 flip-flops on the placed and the final netlist: pass; a broken chain 7 fails.
* four-state reset check on the RTL, the synthesized and the final netlist: pass; a broken ``skew_valid`` fails.
* views timed in an empty top: pass at both corners; a view without one setup arc fails.
* lane figures (latency 4 on every lane, no dropped residual, RTL and final netlist) and power by unit (sums within 0.01 mW of sign-off's): pass.
* clock tree report and cells by stage: written (*Lichinga-SJM releases*, sections "The clock tree of release 1.1" and "Hold margin in release 1.1").
* comparison with release 1.0, side by side: pass, every output equal in every cycle of all nine bench runs (404,675 ``clk`` cycles in the workload run, 0 mismatches); a copy with ``scan_out[0]`` tied high fails.
* proof of the whole design against release 1.0 from reset, with the SRAM read gates open: **failed**, undecided after 905 s of its 1,200 s budget ("no relation between the registers was found"), with and without registers that have no reset chosen after it. Its failure case (the same copy with ``scan_out[0]`` tied high) was found not equal, as it must.

The whole-design proof was then replaced by proofs unit by unit (``make release-compare-units``, commit 3aff64f), run on the same RTL: all seven changed units are proved equal to their release 1.0 versions from reset with the SRAM read gates open, in 1 to 13 s each, and a broken fit lane is found not equal. With the gates as written, ``sjm_sram_256x32`` and ``sjm_capture`` are not equal to the checker, which takes the SRAM as a black box whose output may change in a cycle without a read, and ``sjm_spectrum`` stays undecided. The gated read-data registers are therefore shown by the bench runs side by side alone. The top module itself, whose only change passes ``scan_en`` into the bridge, is covered by neither proof.

Not run here: the kit's extra DRC rules, which run R10 ran on this layout.
