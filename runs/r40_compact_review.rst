R40: review of the compact outline of release 2.1
=================================================

Release 2.1 left three points open on the compact outline. Its placed netlist had no equivalence proof in CI, the 160 MHz grade's timing target had not been run on its routed layout, and its extra 0.5 mW had no measured cause. Both layouts are release 2.1's: the layout stages rebuilt them from commit 19fe4c5 (``make final THREADS=4``, each outline), and both final DEFs equal R39's byte for byte (SHA-256 22458d18... standard, 9b7c5b0f... compact). The power figures come from R39's sign-off runs (commit a8f5491), and those at 140 MHz were repeated on this build.

Equivalence of the placed netlist in CI
---------------------------------------

CI proved the standard outline's placed netlist equal to the RTL and placed the compact outline without a proof. From commit 02c77d6 the layout lane exports the compact outline's placed netlist in its placement step and proves it in a step of its own (``equivalence-compact``), right after the standard outline's proof. Each outline's proof now works in a folder of its own (``build/eq/place`` and ``build/eq/place_compact``), so neither can overwrite the other's inputs.

``make equivalence-place-bad`` swaps the data inputs of the output registers of ``sample_out[4]`` and ``sample_out[5]`` in a copy of the outline's placed netlist (``tests/ci/swap_register_inputs.py``) and passes only when the proof ends in a difference at those registers. It runs in both outlines' steps, since the standard outline's proof had no failure case either. Both proofs passed, and both failure cases failed as they must:

.. code-block:: text

   equivalence-place-bad: the proof of standard failed on the swapped inputs of sample_out[4] and [5], as it must
   equivalence-place-bad: the proof of compact failed on the swapped inputs of sample_out[4] and [5], as it must
   differs u_ingress.sample_out[4]$_DFF_P_:data
   differs u_ingress.sample_out[5]$_DFF_P_:data
   differs at an output sample_out[4]

The compact outline's proof takes 10 s and its failure case 41 s, most of it spent naming the registers without a partner (the spare flops among them). CI on a fresh clone of commit 65934cc with an empty home folder (``env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run``) took 7 minutes 49 seconds and passed, with two layout runs beside it on the same cores. The proof steps lengthen the layout lane from 404 s (22d502b, alone on the machine) to 450 s, which still ends before the longest lane, the proofs of the mutant survivors' failure cases (468 s). Each step's time, from ``build/ci_times.txt`` of that run, is given at the end of this record. From an empty environment ``.ci/run`` would not have found the kit, the flow platform and the Python of the machine, which the build reads from ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE``. From commit d56bc22 it takes the machine's places when none is set, and stops at once when one is missing (seen with ``PDK_ROOT=/nonexistent`` and with ``PYTHON_EXE=/no/python``).

160 MHz grade timing on both routed layouts
-------------------------------------------

``make grade-timing`` ran unchanged on both outlines (``make grade-timing OUTLINE=standard`` and ``OUTLINE=compact``, each with ``THREADS=4``, from commit 19fe4c5), in 4 minutes 24 seconds and 4 minutes 16 seconds. Nothing in the target had to change for the compact outline: its configuration, output folder (``build/signoff/lichinga_sjm_compact_160_timing``) and report folder (``build/compact/grade``) follow the outline. All eight timing checks of the sign-off command passed on each layout, and each class report equals the one written from that outline's sign-off run at 6.25 ns, line for line (``r34_path_classes_160.rst``, ``r37_path_classes_compact_160.rst``).

.. code-block:: text

   figures: period_ns=6.25 setup_slack_ns=0.38973 hold_slack_ns=0.03784 timed_endpoints=45594 ...   (standard)
   figures: period_ns=6.25 setup_slack_ns=0.34836 hold_slack_ns=0.055261 timed_endpoints=45594 ...  (compact)

====================================  ================================  ================================
Figure at 6.25 ns                     Standard                          Compact
====================================  ================================  ================================
setup WNS, slow corner                +0.390 ns (MAC partial products)  +0.348 ns (SRAM read)
setup TNS, endpoints that miss        0, 0                              0, 0
hold, fast corner                     +0.038 ns (SRAM write)            +0.055 ns (SRAM write)
ingress and port registers            +1.232 ns                         +0.740 ns
clock-gate enables                    +1.009 ns                         +0.532 ns
port-register skew, limit 0.125 ns    0.007 / 0.008 / 0.013 / 0 ns      0.003 / 0.004 / 0.010 / 0 ns
====================================  ================================  ================================

The skews are those of ``sample_in``, ``sample_out``, the skew port and ``alarm``, each ``PORT CLOCKS PASS``. The compact outline's lower margins on the port registers and clock-gate enables are the ones that the R37 record explains.

Power of the compact outline
----------------------------

The compact outline draws 70.729 mW at 140 MHz against 70.200 mW (+0.529 mW) and 80.746 mW at 160 MHz against 80.134 mW (+0.612 mW), on the same netlist and workload. ``make power-compare`` (``scripts/power_compare.py``, commit 1aafa05) splits each sign-off power run of R39 by unit and by kind of cell, with the wire capacitance of the nets that each cell drives, its coupling part, taken from the sign-off SPEF of the typical corner, and its routed length from the final DEF. Its rows add up to the sign-off power within 0.01 mW, and it stops when the DEF is not that of the power run (seen with the compact DEF given for the standard run). The sign-off command's power check was also run again at 140 MHz on this build's copies of both layouts (``signoff run signoff/lichinga_sjm.toml --only power -j 4 --out build/so_power_lichinga_sjm``, and the same for the compact configuration), in 5 minutes 50 seconds and 4 minutes 33 seconds. It gave 70.2 and 70.729 mW again, and the script's tables from those runs equal the ones from R39's line for line. Repair and clock buffers that serve several units are counted apart as shared. The figures below are at 140 MHz. At 160 MHz every change is 14 to 16% larger, as the clock is, and the capacitances are the same.

.. code-block:: text

   Figure                                  standard     compact      change
   power_mw                                  70.200      70.729      +0.529
   internal_power_mw                         49.821      49.850      +0.029
   switching_power_mw                        20.364      20.864      +0.501
   wire capacitance, typical, pF            467.638     476.060      +8.421
   coupling capacitance, typical, pF        126.324     134.686      +8.362
   routed length, um                        3307554     3273206      -34348

Nearly all of the difference is switching power, and it follows the wire capacitance, which rises by 8.4 pF (1.8%) although the wire is 34 mm (1%) shorter. The capacitance to ground is the same on both layouts (341.31 and 341.37 pF), so the whole rise is coupling between neighbouring wires: 126.3 pF against 134.7 pF (+6.6%). The registers are not the cause. Every flip-flop, clock gate and gated share is the same, and the internal power of the flip-flops' clock pins is 24.14 and 24.15 mW (``scripts/power_by_unit.py`` on both runs, 21.5 and 21.6 fJ a clock edge). The SRAMs draw 0.292 mW on both.

============================  ==========  ==========  ==========  ===========  ===========
Part                          Standard    Compact     Change      Wire         Coupling
============================  ==========  ==========  ==========  ===========  ===========
fit lanes                     40.175 mW   40.955 mW   +0.780 mW   +10.52 pF    +4.66 pF
ingress                       11.134 mW   10.783 mW   -0.352 mW   -3.77 pF     +0.09 pF
shared repair buffers         0.458 mW    0.546 mW    +0.089 mW   +1.88 pF     +1.71 pF
shared clock buffers          3.069 mW    3.135 mW    +0.066 mW   +0.06 pF     +0.02 pF
configuration bridge          0.647 mW    0.591 mW    -0.056 mW   -0.75 pF     -0.33 pF
spectrum engine               10.015 mW   9.966 mW    -0.049 mW   -0.21 pF     +0.55 pF
the rest                      4.703 mW    4.752 mW    +0.050 mW   +0.68 pF     +1.67 pF
============================  ==========  ==========  ==========  ===========  ===========

The cause lies in the lane band. The compact outline keeps the macro field's height and takes the area from the band, which shrinks from 1,345.4 x 1,145.3 um to 1,200.0 x 956.3 um (74.5% of its area) for the same 16 fit lanes, so its slices start at 57.2 to 61.0% instead of 42.9 to 45.3%. In the band the fit lanes gain 0.780 mW:

=========================  ====================  ====================  ==========
Fit lanes                  Standard              Compact               Change
=========================  ====================  ====================  ==========
clock buffers              1,208, 15.89 pF,      1,250, 17.25 pF,      +0.331 mW
                           133.2 mm, 4.700 mW    143.0 mm, 5.031 mW
flip-flop outputs          71.67 pF (19.90       73.54 pF (21.61       +0.167 mW
                           coupling), 489.5 mm   coupling), 491.5 mm
logic                      71.39 pF (21.67       74.79 pF (23.42       +0.147 mW
                           coupling), 460.4 mm   coupling), 478.7 mm
cells added by the layout  3,966, 40.40 pF,      4,048, 44.26 pF,      +0.136 mW
                           273.6 mm              299.1 mm
=========================  ====================  ====================  ==========

The lanes' signal nets carry 9.1 pF more and 0.45 mW more. Their flip-flops' output nets are 0.4% longer but carry 1.71 pF more coupling, and their logic and the cells that the layout added to them (mostly repair buffers, 82 more) carry 2.9 pF more coupling and 43.6 mm more wire. The compact layout's routes are denser: its global route uses 24 to 34% of each layer against 21 to 28% (R37). The lanes' clock buffers carry the other 0.33 mW. Counted by level from ``clk``, the band's leaf level is unchanged (1,119 and 1,118 buffers, 10.38 and 10.30 pF), while its levels 4 to 7 hold 404 buffers with 8.58 pF and 73.1 mm of wire against 371 with 7.20 pF and 62.8 mm (+0.198 mW). The three levels nearest the port, which the whole block shares, hold 9 buffers against 5 (+0.103 mW). The tree of ``clk`` has 2,025 buffers against 1,987, and the clock buffers of both trees drive 1.86 pF more in all, only 0.13 pF of it coupling, so the tree's share comes from more buffers and longer wires at its middle levels, not from coupling.

The ingress gains back 0.352 mW because the band is 145 um narrower, so the four stages of the 192-bit pass-through and their repair buffers span 51 mm and 3.7 pF less wire.

No change follows from this record. The coupling would fall with more room between the band's wires, which is the area that the compact outline exists to save, and power has no locked limit (the README lists the 70 mW aimed at as open).

What was not run
----------------

The 160 MHz power figures come from R39's runs alone. ``make power-compare`` reads only both outlines' last sign-off runs, so it has no failure case of its own in CI or in the own checks, and it was run by hand. The 160 MHz timing was run on release 2.1's layouts only.

CI's steps on 65934cc
---------------------

.. code-block:: text

   step                 start     end       seconds  result
   signoff              15:04:17  15:10:40      383  passed
   signoff-160          15:04:17  15:06:36      139  passed
   reset-proofs         15:04:17  15:10:02      345  passed
   reset-proofs-bad     15:04:17  15:12:05      468  passed
   synthesis            15:04:17  15:04:27       10  passed
   place                15:04:27  15:05:12       45  passed
   place-compact        15:05:12  15:05:45       33  passed
   equivalence          15:05:45  15:06:48       63  passed
   unit-benches         15:06:36  15:09:05      149  passed
   equivalence-compact  15:06:48  15:07:52       64  passed
   floorplan            15:07:52  15:09:38      106  passed
   bench-periods        15:09:05  15:09:35       30  passed
   masked-over          15:09:35  15:09:40        5  passed
   floorplan-compact    15:09:38  15:11:16       98  passed
   mutant-resets        15:09:40  15:09:46        6  passed
   gate-activity        15:09:46  15:09:50        4  passed
   grade-config         15:09:50  15:09:51        1  passed
   lint                 15:09:51  15:09:52        1  passed
   spares               15:11:16  15:11:30       14  passed
   spares-compact       15:11:30  15:11:42       12  passed
   scan-xcheck          15:11:42  15:11:47        5  passed
   total                15:04:17  15:12:05      468  passed
