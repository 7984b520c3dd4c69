R24: release 1.5
================

Made from commit eaeb49c in a fresh clone with an empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``. It synthesized release 1.5 from the RTL, laid it out with scan, the spare groups, the clock trees, routing and the ECO stage, wrote the GDS and views, ran the sign-off command on ``signoff/lichinga_sjm.toml`` at the release bars, and then every own check (``OWN_CHECKS``, ``RELEASE_CHECKS`` and the metal-only stage's cases). It started at 21:38:01 UTC and its own checks ended at 22:02:40 UTC on 2026-12-23: 25 minutes in all. ``make extra-drc`` then ran the kit's extra DRC rules on the same GDS in the same clone, from 22:09 to 22:36 UTC, and found no marker.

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
   make extra-drc:  PASS  drc  3 of 3 items passed, 1584 s   (deck: ran 862 KLayout rules, 0 markers)

The final DEF is byte for byte that of R23 (SHA-256 8d9153a0f869ac84465c7cadef3c6a34b64bf3300bd3a5e8f1f9fdd52de29368; the final GDS has SHA-256 14a07bd119eb9c8f5b05c8cd7dafc10ce75857f1ad29ff8c8b2d423447a3011e), and every figure that the record check compares is within 2% of R21's row in ``runs/signoff.csv``; the timing, power and size figures equal R21's to the last digit printed (setup +0.62363 ns, hold +0.024467 ns, power 71.155 mW, 49,101 synthesized cells, wire 3,379.6 mm). The lock check is not applicable in a clone that has no locked copy beside it; it passes in the working tree and in CI. The own checks' failure cases, 61 of them, failed as they must.

The figures of the bench that this run adds to R21's, since commit f5c4409 added tests for the survivors of the mutant draws:

==========================================  ===================  ===================
Figure                                      R21 (698b437)        R24 (eaeb49c)
==========================================  ===================  ===================
coverage, lines / branches                  99.65% / 97.02%      99.65% / 97.29%
mutants, all / control, release bar         27 of 30 / 20 of 20  28 of 30 / 20 of 20
==========================================  ===================  ===================

At R21 the design's own bench caught 27 of 30 at the release bar (the survivors 25 and 27 and the schedule gate's enable, which only the clock-gate activity bench catches). In R24's draw that mutant, ``capture_step[3]`` stuck at 1 in the enable of ``u_capture.u_schedule_gate`` (number 23 of the draw), was set aside by the sign-off command's own rule and redrawn; the row ``survivor:mutant-22`` of ``tb/pending`` keeps it listed. The two survivors, the lost resets of ``imag_product`` and ``ctl_spec_rd_req``, are not seen at any port; run R25 gives their proofs. The gated branch of the spectrum engine spreads 0.0313 ns without derate under 115 leaves, and the registers of ``clk`` outside every gate 0.1557 ns, as in R21 (``make gated-clock-skew``). The tree of ``clk`` has 2,155 buffers and 189 clock gates, insertion delay 1.655 to 1.937 ns at the slow corner (``make clock-tree-report``).
