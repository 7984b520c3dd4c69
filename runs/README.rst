Runs
====

Every run that decided something is listed here, failed ones too, with the commit it was made from. Slack figures of the layout stages are the layout tool's own, at the slow corner with estimated parasitics. Sign-off figures come from the sign-off command, with extracted parasitics at every corner, and ``runs/signoff.csv`` holds those of the last whole run.

=====  ========  ====================  ==========  ==========  ==========  ===================  =========  ============  ====================================
Run    Commit    Stage reached         Setup WNS   Setup TNS   Hold WNS    Overflow             DRC        Area (um2)    Record
=====  ========  ====================  ==========  ==========  ==========  ===================  =========  ============  ====================================
R01    33870de   synthesis             -0.10 ns    n/a         n/a         n/a                  n/a        1,256,591     ``r01_first_synthesis.rst``
R02    f582e62   GDS, sign-off         +0.27 ns    0           -0.065 ns   0 (3 edges tight)    0          1,551,146     ``r02_first_layout.rst``
R03    a3911c9   GDS, whole sign-off   +0.768 ns   0           +0.067 ns   0 (3 edges tight)    0          1,503,753     ``r03_first_whole_signoff.rst``
R04    4de0f13   GDS, SIGNOFF PASS     +0.800 ns   0           +0.072 ns   0 (3 edges tight)    0          1,506,941     ``r04_signoff_pass.rst``
R05    29a83a0   ECO proof, sign-off   +0.808 ns   0           +0.150 ns   0 (3 edges tight)    0          1,532,194     ``r05_eco_proof.rst``
R06    fedc634   GDS, SIGNOFF PASS     +0.869 ns   0           +0.125 ns   0 (3 edges tight)    0          1,515,095     ``r06_closure_record.rst``
R07    d0d144e   release, clean tree   +0.869 ns   0           +0.125 ns   0 (3 edges tight)    0          1,515,095     ``r07_release_1_0.rst``
R08    00d0d13   power trials          +0.657 ns   0           +0.029 ns   not read             0          n/a           ``r08_power_trials.rst``
R09    d7e5aa8   GDS, SIGNOFF PASS     +0.849 ns   0           +0.075 ns   0 (2 edges tight)    0          1,498,368     ``r09_release_1_1_record.rst``
R10    d7e5aa8   extra DRC rules       n/a         n/a         n/a         n/a                  0          n/a           ``r10_extra_drc.rst``
R11    17348c1   release, clean tree   +0.849 ns   0           +0.075 ns   0 (2 edges tight)    0          1,498,368     ``r11_release_1_1.rst``
R12    b991c87   ECO, SIGNOFF PASS     +0.849 ns   0           +0.075 ns   n/a (ECO)            0          1,503,824     ``r12_release_1_2_first_record.rst``
R13    0b98359   ECO, SIGNOFF PASS     +0.849 ns   0           +0.075 ns   n/a (ECO)            0          1,503,385     ``r13_release_1_2_record.rst``
R14    21a7cb9   release, clean tree   +0.849 ns   0           +0.075 ns   n/a (ECO)            0          1,503,385     ``r14_release_1_2.rst``
R15    ef404d6   GDS, SIGNOFF PASS     +0.637 ns   0           +0.079 ns   0 (1 edge tight)     0          1,575,703     ``r15_release_1_3_record.rst``
R16    eb26712   release, stopped      +0.637 ns   0           +0.079 ns   0 (1 edge tight)     0          1,575,703     ``r16_release_1_3_first.rst``
R17    1a21d89   release, clean tree   +0.637 ns   0           +0.079 ns   0 (1 edge tight)     0          1,575,703     ``r17_release_1_3.rst``
R18    ec07d7a   GDS, SIGNOFF PASS     +0.637 ns   0           +0.079 ns   0 (1 edge tight)     0          1,575,703     ``r18_release_1_4_record.rst``
R19    85acd63   release, stopped      +0.637 ns   0           +0.079 ns   0 (1 edge tight)     0          1,575,703     ``r19_release_1_4_first.rst``
R20    62eaf46   release, clean tree   +0.637 ns   0           +0.079 ns   0 (1 edge tight)     0          1,575,703     ``r20_release_1_4.rst``
R21    698b437   GDS, SIGNOFF PASS     +0.624 ns   0           +0.024 ns   0 (3 edges tight)    0          1,570,516     ``r21_release_1_5_record.rst``
R22    698b437   160 MHz timing        -0.268 ns   -13.36 ns   +0.024 ns   n/a (R21's layout)   n/a        1,570,516     ``r22_grade_160.rst``
R23    876058e   release, stopped      +0.624 ns   0           +0.024 ns   0 (3 edges tight)    0          1,570,516     ``r23_release_1_5_first.rst``
R24    eaeb49c   release, clean tree   +0.624 ns   0           +0.024 ns   0 (3 edges tight)    0          1,570,516     ``r24_release_1_5.rst``
R25    17a2c59   mutants, proofs       n/a         n/a         n/a         n/a                  n/a        n/a           ``r25_mutant_draws_and_proofs.rst``
R26    17a2c59   release, clean tree   +0.624 ns   0           +0.024 ns   0 (3 edges tight)    0          1,570,516     ``r26_release_1_5.rst``
R27    f42a795   160 MHz layout        +0.171 ns   0           +0.025 ns   0 (4 edges tight)    n/a        n/a           ``r27_grade_160_layouts.rst``
R28    0b8ab77   160 MHz layout        +0.402 ns   0           +0.064 ns   0 (3 edges tight)    n/a        n/a           ``r27_grade_160_layouts.rst``
R29    0b8ab77   ECO stage, stopped    +0.249 ns   0           +0.021 ns   n/a                  n/a        n/a           ``r27_grade_160_layouts.rst``
R30    9736788   160 MHz layout        +0.282 ns   0           +0.064 ns   n/a                  n/a        n/a           ``r27_grade_160_layouts.rst``
R31    9736788   160 MHz layout        +0.382 ns   0           +0.049 ns   n/a                  n/a        n/a           ``r27_grade_160_layouts.rst``
R32    453923a   1.5's tree and paths  -0.268 ns   -13.36 ns   +0.024 ns   n/a                  n/a        1,570,516     ``r27_grade_160_layouts.rst``
R33    f42a795   160 MHz layout        +0.229 ns   0           +0.061 ns   n/a                  n/a        n/a           ``r27_grade_160_layouts.rst``
R34    c14ff35   GDS, SIGNOFF PASS     +0.390 ns   0           +0.038 ns   0 (3 edges tight)    0          1,570,736     ``r34_release_2_0_record.rst``
R35    ae31a85   release, clean tree   +0.390 ns   0           +0.038 ns   0 (3 edges tight)    0          1,570,736     ``r35_release_2_0.rst``
R36    8224a3d   compact layouts       +0.348 ns   0           +0.055 ns   0 (5 edges tight)    0          n/a           ``r36_compact_first_layouts.rst``
R37    388897f   GDS, SIGNOFF PASS     +0.348 ns   0           +0.055 ns   0 (5 edges tight)    0          1,555,977     ``r37_release_2_1_record.rst``
R38    645cadd   release, stopped      n/a         n/a         n/a         n/a                  n/a        n/a           ``r39_release_2_1.rst``
R39    a8f5491   release, clean tree   +0.348 ns   0           +0.055 ns   0 (5 edges tight)    0          1,555,977     ``r39_release_2_1.rst``
R40    1aafa05   grade timing, power   +0.348 ns   0           +0.055 ns   n/a (R39's layouts)  n/a        1,555,977     ``r40_compact_review.rst``
R41    6f6600b   GDS, record           +0.223 ns   0           +0.028 ns   0 (2 edges tight)    0          1,580,996     ``r41_release_3_0_record.rst``
R42    bb39b0b   release, clean tree   +0.223 ns   0           +0.028 ns   0 (2 edges tight)    0          1,580,996     ``r42_release_3_0.rst``
R43    6a707ff   tree-stage trials     n/a         n/a         n/a         n/a                  n/a        n/a           ``r43_engine_branch_trials.rst``
R44    a56d611   GDS, record           +0.244 ns   0           +0.033 ns   0 (5 edges tight)    0          1,571,262     ``r44_release_3_1_record.rst``
R45    8534c8c   release, clean tree   +0.223 ns   0           +0.028 ns   0 (2 edges tight)    0          1,580,996     ``r45_release_3_1.rst``
R46    da9996f   GDS, record           +0.347 ns   0           +0.057 ns   0 (1 edge tight)     0          1,584,962     ``r46_release_3_2_record.rst``
R47    2ee1c9f   release, clean tree   +0.347 ns   0           +0.057 ns   0 (1 edge tight)     0          1,584,962     ``r47_release_3_2.rst``
=====  ========  ====================  ==========  ==========  ==========  ===================  =========  ============  ====================================

  R01's slack is the synthesis tool's estimate of the layout. R02's setup figure is the layout tool's and its hold figure the sign-off command's, at a scan port that had no buffer. The slack of R03 to R20 is the sign-off command's (R08: its last trial), with extracted parasitics at every corner. Area is the layout tool's design area after the clock tree, for R05 after the ECO, and from R06 on the sign-off command's cell area with the SRAMs. The DRC column of R10 counts the markers of the kit's extra rules. R12 to R14 are runs of the ECO configuration on the patched release 1.1 layout, whose global route is incremental, so no overflow figure applies; R12's layout was superseded for its clock skew. R15 is release 1.3, laid out again with spare cells, and its record also holds the metal-only trial and the kit's extra DRC rules on its layout. R16, the first release run of 1.3, stopped in one failure case of an own check and in a race of two targets in one build folder, and R17 repeated it. R18 is release 1.4, the metal-only ECO on the rebuilt release 1.3 layout, recorded with release 1.3 beside it; its row gives release 1.4, whose area and overflow are release 1.3's, since no cell moved and the route is incremental. R19, the first release run of 1.4, stopped at the ECO's sign-off, whose patched sources a clean build folder lacked; its row gives release 1.3. R20 repeated it from commit 62eaf46. R21 is release 1.5, laid out again from the RTL with MASKED_OVER in it; its DRC column is also the kit's extra rules (0 markers). R22 times R21's layout at the 160 MHz grade (``clk`` 6.25 ns, crossings 6.0 ns) with the sign-off command's timing checks alone; its slack is that grade's, which is not signed off. R23, the first release run of 1.5, stopped in the printing step of one own check (a broken pipe under ``pipefail``), with the layout and sign-off of R21; R24 repeated it from commit eaeb49c, and its DRC column is also the kit's extra rules on its GDS (0 markers). R25 is no layout: it holds draws 6, 18 and 25 of the mutants check and the proofs from reset of the survivors that no port shows. R26 repeated the release run from commit 17a2c59, with those proofs among its own checks. R27 to R33 lay release 1.5's RTL out at the 160 MHz grade and judge each change of the flow; their slack is the 160 MHz grade's (``clk`` 6.25 ns), from the sign-off command's timing checks alone, except R29, whose figures are the ECO stage's own before it stopped, and R32, which rebuilt release 1.5 and gives R22's figures again. R30 and R31 are trials of the tree stage on R28's flow, R33 a trial of the read-register regions on R27's. R34 is release 2.0, signed off at both grades on one layout; its row gives the 160 MHz grade's setup (+1.282 ns at 140 MHz), and its DRC column is also the kit's extra rules on its GDS. R35 rebuilt it from a clean checkout of commit ae31a85 at the release bars of both grades. R36 holds the compact outline's first two layouts; its row gives the second, from the ECO stage's own timing at 6.25 ns. R37 is the compact outline of release 2.1, signed off at both grades; its row gives the 160 MHz grade (+1.240 ns at 140 MHz). R38, the first release run of 2.1, was stopped during its layouts, after five minutes, since its own checks left the compact outline's gated-branch report and flag reset check out; R39 repeated it from commit a8f5491 and rebuilt both outlines and all four configurations, its row giving the compact outline (the standard outline's figures are R34's). R40 times R39's two layouts at 160 MHz with the grade's timing target, adds the compact outline's placed netlist to CI's proofs, and traces the compact outline's extra power to more coupling and more clock buffers in its denser lane band; its row gives the compact outline. "Tight" edges are gcell edges over their adjusted capacity with free tracks left, which detailed routing cleared. The DRC column counts the router's violations, and the sign-off command's KLayout deck agreed where it ran. R41 is release 3.0, laid out again on both outlines with the memory self-test and recorded; its row gives the standard outline at the 160 MHz grade (+1.114 ns at 140 MHz), and its record gives the compact outline (+0.257 ns at 160 MHz, 4 edges tight) and the congestion at the SRAM pin edges (``r41_macro_edges.rst``). R42 rebuilt release 3.0 from a clean clone of commit bb39b0b: SIGNOFF PASS for all four configurations at the release bars with both final DEFs those of R41, and two own checks failed (the proof of the top against release 2.1, undecided, and the compact outline's gated engine branch, 0.0689 ns against the own bound of 0.05 ns). R43 began as a rebuild of release 3.0 from commit 6a707ff, whose layouts equalled R41's, and was stopped before any sign-off figure; it then traced the compact outline's engine branch to the tree stage and judged four ways of narrowing it on R41's compact placement, with the tree stage's own timing. R44 is release 3.1's compact outline, laid out again with that branch built a second time and recorded at both grades; its row gives the 160 MHz grade (+1.136 ns at 140 MHz), and its DRC column is also the kit's extra rules on its GDS (0 markers). R45 rebuilt release 3.1 from a clean clone of commit 8534c8c: SIGNOFF PASS for all four configurations at the release bars, with the final DEFs of R41 (standard) and R44 (compact), and every own check passed; its row gives the standard outline at the 160 MHz grade, and the compact outline's figures are R44's. R46 is release 3.2, laid out again on both outlines from the RTL with the change of STATUS bit 0 and recorded at both grades from a clean clone; its row gives the standard outline at the 160 MHz grade (+1.239 ns at 140 MHz), its record gives the compact outline (+0.293 ns at 160 MHz, hold +0.028 ns, 2 edges tight after the congestion repair), and its DRC column is also the kit's extra rules on both GDS (0 markers). R47 rebuilt release 3.2 from a clean clone of commit 2ee1c9f: SIGNOFF PASS for all four configurations at the release bars, with the final DEFs of R46, and every own check passed; its row gives the standard outline at the 160 MHz grade, and the compact outline's figures are R46's.

CI at each landing
------------------

The time of CI's ``.ci/run`` on a fresh clone of the landed work, as the landing's CI reported it, and the project's own runs of it on the way to a landing:

==========================================  ==========================================================================
Run of CI                                   Time
==========================================  ==========================================================================
landing of release 1.2                      389 s
landing of release 1.3                      284 s
landing of release 1.4                      442 s
landing of release 1.5                      1,186 s (20 minutes; the proofs from reset of the mutant survivors about 11)
own run on c14ff35 (release 2.0)            27 minutes 44 seconds, beside the record run R34 on the same cores
own run on 31e7425 (release 2.0)            25 minutes 58 seconds alone on the machine: about 6 minutes over release 1.5's
                                            landing, of which the unit benches take about 2; the rest was not broken down
landing of release 2.0 (801d9d3)            1,516 s (25 minutes 16 seconds)
own run on 99acbbe (release 2.1)            581 s (9 minutes 41 seconds), steps side by side in five lanes, beside the record
                                            run R37 on the same cores
own run on 630cfd5 (release 2.1)            416 s (6 minutes 56 seconds), beside the last part of the release run R39
own run on 22d502b (release 2.1)            8 minutes 12 seconds for ``.ci/run`` (491 s in ``make ci``), alone on the machine
own run on 65934cc (R40)                    7 minutes 49 seconds for ``.ci/run`` (468 s in ``make ci``), with the compact
                                            outline's proof, beside two layout runs on the same cores
own run on bb39b0b (release 3.0)            15 minutes 12 seconds for ``.ci/run`` (912 s in ``make ci``), with the self-test's
                                            steps, beside the first 15 minutes of the release run R42 on the same cores
landing of release 3.0 (6a707ff)            451 s
own run on 8534c8c (release 3.1)            768 s in ``make ci``, beside the first 13 minutes of the release run R45 on
                                            the same cores
own run on 1b01a73 (release 3.1)            8 minutes 3 seconds for ``.ci/run`` (482 s in ``make ci``), alone on the machine
landing of 3.1's documents (6b469c9)        688 s
own run on 617e101 (release 3.2)            658 s in ``make ci``, with the busy_edges failure case, alone on the machine
own run on e0041a3 (release 3.2)            698 s in ``make ci``, beside the standard outline's sign-off in the release run
                                            R47 on the same cores
own run on 455d143 (release 3.2)            528 s in ``make ci``, alone on the machine
==========================================  ==========================================================================

CI runs its steps in five lanes at pinned thread counts (``tests/ci/ci.mk``) and leaves the time of each step in ``build/ci_times.txt``. Those of the own run on 8534c8c, release 3.1, on a fresh clone with an empty home folder (``env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run``), while the release run R45 laid out both outlines and began the standard outline's sign-off on the same cores. The sign-off command's CI checks (signoff, 688 s) set the time, as in the run on bb39b0b for release 3.0 (882 s, 912 s in all):

.. code-block:: text

   step                 start     end       seconds  result
   signoff              05:22:22  05:33:50      688  passed
   signoff-160          05:22:22  05:30:05      463  passed
   reset-proofs         05:22:22  05:30:50      508  passed
   reset-proofs-bad     05:22:22  05:34:25      723  passed
   synthesis            05:22:22  05:22:33       11  passed
   self-test-netlist    05:22:33  05:22:38        5  passed
   place                05:22:38  05:23:32       54  passed
   place-compact        05:23:32  05:24:22       50  passed
   equivalence          05:24:22  05:25:50       88  passed
   equivalence-compact  05:25:50  05:27:21       91  passed
   floorplan            05:27:21  05:30:17      176  passed
   unit-benches         05:30:05  05:33:43      218  passed
   floorplan-compact    05:30:17  05:33:16      179  passed
   spares               05:33:16  05:33:35       19  passed
   spares-compact       05:33:35  05:33:51       16  passed
   bench-periods        05:33:43  05:34:31       48  passed
   scan-xcheck          05:33:51  05:33:55        4  passed
   masked-over          05:34:31  05:34:37        6  passed
   self-test            05:34:37  05:34:51       14  passed
   mutant-resets        05:34:51  05:35:01       10  passed
   gate-activity        05:35:01  05:35:06        5  passed
   grade-config         05:35:06  05:35:08        2  passed
   lint                 05:35:08  05:35:10        2  passed
   total                05:22:22  05:35:10      768  passed

The steps ``equivalence`` and ``equivalence-compact`` each prove one outline's placed netlist and run its failure case, a copy with two registers' inputs swapped. The self-test's own steps are ``self-test`` (its fault runs and failure cases, 14 s) and ``self-test-netlist`` (the fault run on the synthesized netlist, 5 s). The step times of the own run on 65934cc (R40) are in its record.
