R21: release 1.5 recorded
=========================

Made from commit 698b437 in the working build folder, one sign-off at a time:

* ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``: release 1.5's layout from the RTL (its stages had been built from the same files before, in the runs that chose the clock tree's leaf cell, so they found their stamps unchanged), its GDS and views; the sign-off command on ``signoff/lichinga_sjm.toml``; every own check of the layout, the bench and the comparison with release 1.4 (``RELEASE_CHECKS`` and the metal-only stage's cases);
* beside it, ``make extra-drc``, the kit's extra DRC rules on the same GDS (the target reads the GDS only and writes its own folder).

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: frozen, levels, faults, record
   PASS  rebuilt      4 of 4 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 25 (all): rtl/sjm_mac_lane.sv:134: u_spectrum.gen_lane[0].u_mac_lane.imag_product is never reset
           note: survivor 27 (all): rtl/sjm_control.sv:219: u_control.ctl_spec_rd_req is never reset
   PASS  drc          3 of 3 items passed   (extra_drc: ran 862 KLayout rules, 0 markers)
   RELEASE COMPARE PASS: 12 of 12 runs of release 1.5 equal to release 1.4 at every output in every cycle
   RELEASE UNITS PASS: no unit differs; no proof was needed
   SCAN PASS: 16 chains, 9907 flops
   XCHECK PASS: 6 control outputs known over 1199 core and 428 configuration cycles, and 22 registers read known
   PORT CLOCKS PASS   (sample_in 0.007, sample_out 0.005, skew 0.015, alarm 0 ns; limit 0.143 ns)
   TOP TIMING PASS: both functional models and the abstract read, every path met at slow and fast
   bench-periods: every run PASS at 7.142, 6.25 and 5.714 ns

The record check is not applicable in a recording run. ``runs/signoff.csv`` now holds the row of ``lichinga_sjm`` from R21; the rows of release 1.4's ECO configuration left with it and stay in the history at commit 62eaf46. The own checks' failure cases (51 of them) failed as they must. The mutants figure is that of the bench of commit 698b437; the tests added after it for the survivors are recorded in run R23.

Figures
-------

==========================================  ===================  ===================
Figure                                      R18, release 1.4     R21, release 1.5
==========================================  ===================  ===================
setup, functional, slow corner              +0.637 ns            +0.624 ns
setup, shift, slow corner                   +2.952 ns            +2.380 ns
hold, fast corner                           +0.079 ns            +0.024 ns
clock skew, sign-off                        0.222 ns             0.184 ns
port skew, sign-off                         0.065 ns             0.099 ns
clock latency, slow corner                  1.451 ns             1.820 ns
power, typical corner, workload             70.636 mW            71.155 mW
clock power                                 13.298 mW            13.780 mW
IR drop                                     0.091% (1.09 mV)     0.057% (0.69 mV)
placed cells (without fill)                 65,151               64,353
synthesized cells                           49,101               49,101
routed utilization, with / without spares   44.64% / 41.95%      44.44% / 41.75%
wire length                                 3,466.7 mm           3,379.6 mm
vias                                        481,036              480,766
registers                                   9,907                9,907
coverage, lines / branches                  99.65% / 97.02%      99.65% / 97.02%
mutants, all / control                      28 of 30 / 20 of 20  28 of 30 / 20 of 20
==========================================  ===================  ===================

Release 1.4's figures are those of R18's ECO configuration. The tree of ``clk`` has 2,155 buffers and 189 clock gates in the final layout (``make clock-tree-report``), insertion delay 1.655 to 1.937 ns at the slow corner on nominal extracted wires; ``make gated-clock-skew`` gives the spectrum engine's branch 735 registers under 115 leaves, spread 0.0313 ns without derate (R18's layout: 0.0537 ns under 95 leaves), and the registers of ``clk`` outside every gate 0.1557 ns (R18: 0.2124 ns). Congestion after global route: 0 overflow, 3 gcell edges one track over their adjusted capacity.

How the leaf cell was chosen
----------------------------

Four layouts of the release 1.5 netlist from one placement, before this run (the figures are the ECO stage's on extracted wires and the sign-off command's timing check; the last also its power check):

===================================  ==============  ==============  ==============  ==============
Clock tree setting                   Setup (func)    Hold (fast)     Engine branch   Tree of clk
===================================  ==============  ==============  ==============  ==============
leaves by load, skew bound 0.15 ns   +0.562 ns       +0.084 ns       0.033 ns        0.160 ns
leaves by load, bound 0.05 ns        +0.583 ns       +0.062 ns       0.089 ns        0.148 ns
sg13g2_buf_4 leaves, bound 0.05 ns   +0.452 ns       +0.088 ns       0.041 ns        0.108 ns
sg13g2_buf_4 leaves, bound 0.15 ns   +0.624 ns       +0.024 ns       0.031 ns        0.156 ns
sg13g2_buf_8 leaves, bound 0.15 ns   +0.672 ns       +0.046 ns       not measured    not measured
===================================  ==============  ==============  ==============  ==============

The last drew 74.95 mW in the sign-off power check (+3.8 mW against the chosen tree) and was not taken. The chosen setting is the fourth, which this run recorded; the spread of the engine's branch moved from run to run with leaves sized by load, since the builder's choice of cell followed each cluster's load.
