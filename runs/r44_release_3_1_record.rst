R44: record of the compact outline of release 3.1
=================================================

The compact outline was laid out again at commit a56d611, whose tree stage builds the spectrum engine's gated branch a second time, alone within 0.02 ns, where the whole tree leaves it over 0.03 ns (run record R43). Its two configurations were recorded in the working tree with ``make signoff OUTLINE=compact THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``, started at 04:16 UTC and ended at 05:33 UTC. The standard outline keeps R41's layout byte for byte (final DEF f750ff63...), and its rows of ``runs/signoff.csv`` stay R41's.

.. code-block:: text

   Branch of u_spectrum.u_engine_clock_gate.u_cell spreads 0.0496 ns, built again within 0.020 ns
   Branch of u_spectrum.u_engine_clock_gate.u_cell now spreads 0.0110 ns
   wrote build/compact/pnr/6_final.def sha256=8cfc4def9ee03775d98d22a4debc707598a8e2e3eba4200c58dad297a75a59b6
   SIGNOFF FAIL lichinga_sjm_compact (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, levels, faults, record
   SIGNOFF PASS lichinga_sjm_compact_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   gated-clock-skew: the spectrum engine's branch spreads 0.0203 ns without derate, within 0.05 ns
   gated-clock-skew-bad: the bound failed the branch at 1 ps, as it must
   extra-drc: status pass, 0 markers, 1626 s

The 140 MHz configuration failed its ``rebuilt`` check alone: the committed views in ``views/compact/`` were still those of R41's layout, and five of the six differed from the views that the run built. They were copied from ``build/compact/views/`` and committed (5caea6c), and ``signoff run signoff/lichinga_sjm_compact.toml --only rebuilt --out /var/cache/lichinga_sjm/so_rebuilt`` then passed 6 of 6. The record holds the run's figures, which the views do not change. Every own check of the compact outline passed, and each failure case failed as it must, ``gated-clock-skew-bad`` among them, which R42 had not reached on this outline.

Figures
-------

Slack is in ns. R41's figures of the compact outline are in parentheses. Setup and hold are the sign-off command's, power and IR drop its workload figures at the typical corner with the self-test idle, and the classes come from ``scripts/path_classes.py`` on the run's two sign-off folders.

=============================  ==================  ==================
Figure                         140 MHz             160 MHz
=============================  ==================  ==================
setup, func                    +1.136 (+1.149)     +0.244 (+0.257)
setup, shift                   +3.296 (+2.922)     +2.296 (+1.922)
hold, fast corner              +0.033 (+0.062)     +0.033 (+0.062)
self-test class, setup         +2.204 (+2.373)     +1.312 (+1.481)
self-test class, hold fast     +0.129 (+0.119)     +0.129 (+0.119)
power, workload (mW)           71.26 (71.04)       81.38 (81.10)
clock network power (mW)       13.65               15.58
IR drop, workload              0.087% (0.065%)     0.099% (0.075%)
engine's gated branch          0.0203 (0.0689)     the same
=============================  ==================  ==================

The tree of ``clk`` has 2,308 buffers in 9 levels (R41: 2,314), a latency of 1.528 ns and a skew of 0.171 ns at sign-off (1.535 and 0.181 ns). The placed cells number 64,270 (64,222), the utilization is 63.1%, and the global route leaves 5 gcell edges over their adjusted capacity with free tracks, which detailed routing cleared with 0 violations.

The worst setup path at 6.25 ns is a fit lane's I/Q path, 0.013 ns below R41's worst. Hold at the fast corner fell to +0.033 ns, from the spectrum engine's write data registers into spectrum banks 0 and 2, the two banks whose clock the SRAM clock advance moved up one level alone, as in R41. It stays above the ECO stage's hold margin of 0.02 ns, so that stage left it alone. Why these paths lost 0.029 ns was not traced. The workload draws 0.22 mW more at 140 MHz than on R41's layout; the tree builder gives the rebuilt branch 14.5 mm of clock wire, and how much of the increase that branch makes was not measured. The static drop stays under 0.1% of the 3% allowed.

After the record, ``make self-test-power OUTLINE=compact THREADS=2`` and ``make grade-timing OUTLINE=compact THREADS=2 SIGNOFF_JOBS=4`` ran at commit 8534c8c on the same layout, which that build folder laid out again byte for byte (final DEF 8cfc4def...). While the self-test runs, the block draws 100.51 mW at 140 MHz and 114.60 mW at 160 MHz (R41: 100.43 and 114.51 mW), and VDD drops 0.445% and 0.509%. All eight timing checks of the 160 MHz configuration passed, and the port registers' skew is at most 0.014 ns against 0.125 ns:

.. code-block:: text

   self-test-power: lichinga_sjm_compact at 7.142 ns: 100.51 mW (35.68 mW in the macros), workload 71.26 mW
   self-test-power: lichinga_sjm_compact_160 at 6.25 ns: 114.60 mW (40.77 mW in the macros), workload 81.38 mW
   PASS sample_in  192 registers, insertion delay 1.480 ns mean, 1.476 to 1.482 ns, skew 0.006 ns (limit 0.125)
   PASS sample_out 192 registers, insertion delay 1.468 ns mean, 1.466 to 1.470 ns, skew 0.003 ns (limit 0.125)
   PASS skew        21 registers, insertion delay 1.549 ns mean, 1.538 to 1.552 ns, skew 0.014 ns (limit 0.125)
   PORT CLOCKS PASS
