R04: whole sign-off run, SIGNOFF PASS
=====================================

Made from commit 4de0f13 with ``make gds views`` (8 threads) and ``signoff run signoff/lichinga_sjm.toml -j 10 --record``, which wrote ``runs/signoff.csv``. The RTL is that of the freeze (commit 9f4384c) and the outline is fixed. It differs from R03 in the registered response port that now holds its word at 0 while ``cfg_out_valid`` is low, the fixed die, the ninth bench run (band) and the spectrum write enables listed as rebuilt by synthesis.

The verdict was SIGNOFF PASS, with 29 checks passed and five not applicable:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 23 s
   PASS  structure    6 of 6 items passed, 70 s
   PASS  placement    3 of 3 items passed, 83 s
   PASS  antenna      1 of 1 items passed, 165 s
   PASS  equiv        6 of 6 items passed, 178 s
   PASS  bench        13 of 13 items passed, 194 s
   PASS  crossings    8 of 8 items passed, 207 s
   PASS  grid         7 of 7 items passed, 257 s
   PASS  electrical   19 of 19 items passed, 358 s
   PASS  parasitics   3 of 3 items passed, 358 s
   PASS  macros       7 of 7 items passed, 358 s
   PASS  slack        36 of 36 items passed, 404 s
   PASS  corners      12 of 12 items passed, 404 s
   PASS  coverage     3 of 3 items passed, 571 s
   PASS  exceptions   3 of 3 items passed, 878 s
   PASS  constrained  19 of 19 items passed, 879 s
   PASS  clocks       16 of 16 items passed, 879 s
   PASS  sdc          23 of 23 items passed, 880 s
   PASS  gatesim      18 of 18 items passed, 931 s
   PASS  routing      6 of 6 items passed, 1072 s
   PASS  power        4 of 4 items passed, 1163 s
   PASS  lvs          10 of 10 items passed, 1433 s
   PASS  mutants      2 of 2 items passed, 1459 s
   PASS  drc          3 of 3 items passed, 1515 s
   PASS  rtl          7 of 7 items passed, 1524 s
   PASS  ir           2 of 2 items passed, 1532 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lichinga_sjm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

============================  ==================  ==================
Figure                        R03                 R04
============================  ==================  ==================
setup slack, slow corner      +0.768 ns           +0.800 ns
hold slack, fast corner       +0.067 ns           +0.072 ns
setup slack, shift            not recorded        +2.596 ns
clock latency                 2.13 ns             1.86 ns
clock skew                    not recorded        0.176 ns
port skew                     0.096 ns            0.097 ns
clock slew, typical           58.4 ps             58.8 ps
power (workload, typical)     81.0 mW             81.8 mW
IR drop, worst rail           0.047%              0.097% (1.16 mV)
cell area                     1,111,833 um2       1,113,347 um2
utilization                   49.6%               49.7%
router violations             0                   0
lines and branches covered                        99.6% and 98.5%
mutants caught                25 of 30            28 of 30, and 19 of 20 in control
============================  ==================  ==================

The project's own checks then passed on the same layout (``make check-floorplan check-port-clocks check-port-clocks-bad scan-shift xcheck xcheck-netlist``): utilization 46.1% at the floorplan and 48.2% placed, the macro orientations, keep-outs, pin sides and layers, 16 chains of 9,866 flip-flops shifted without a wrong bit, no control output unknown after reset on the RTL and the synthesized netlist, and port-register skew of 0.137 ns (sample_in), 0.113 ns (sample_out), 0.014 ns (skew) against the project's limit of 0.143 ns, 2% of the period, with a mean insertion delay of 1.34 to 1.46 ns. The port-register limit is met with 6 ps to spare on sample_in, the tightest margin of the run.

Two mutants survived and stay as the bars allow: the imaginary product register of the MAC lane without its reset, which is written before any use, and the spectrum read request without its reset, which no test that keeps a reset low for its specified width can see. A window read issued while the previous one is outstanding (control draw) also survived every read pattern tried.

No ECO was needed, because nothing failed on the routed database.
