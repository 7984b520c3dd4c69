R42: release run of 3.0
=======================

R42 rebuilt release 3.0 from a fresh clone of commit bb39b0b with an empty build folder: ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``. It synthesized once, laid both outlines out side by side, ran the sign-off command on the four configurations one at a time at the release bars, and ran each outline's own checks and the checks of the RTL beside the next part. It started at 17:35:22 UTC on 2026-12-24 and ended at 19:20:35, after 105 minutes. CI's ``.ci/run`` ran on another fresh clone of the same commit during its first 15 minutes.

=======================  ==========  ==========  ======
Part                     Started     Ended       Result
=======================  ==========  ==========  ======
layout, standard         17:35:34    17:39:41    passed
layout, compact          17:35:34    17:39:36    passed
sign-off, standard       17:39:41    18:18:54    passed
sign-off, compact        18:18:54    18:53:20    passed
own checks, standard     18:18:54    18:50:27    passed
checks of the RTL        18:53:20    19:11:44    failed
own checks, compact      18:53:20    19:20:35    failed
=======================  ==========  ==========  ======

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lichinga_sjm_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS lichinga_sjm_compact: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lichinga_sjm_compact_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  record       39 of 39 items passed            (each of the four)
   PASS  coverage     lines 99.483 %, branches 97.136 % (own bench, each of the four)
   PASS  mutants      all 28 of 30, control 20 of 20   (each of the four)
   extra-drc: status pass, 0 markers, 1476 s           (standard GDS)
   extra-drc: status pass, 0 markers, 1201 s           (compact GDS)
   gated-clock-skew: the spectrum engine's branch spreads 0.0297 ns without derate, within 0.05 ns   (standard)
   gated-clock-skew: the spectrum engine's branch spreads 0.0689 ns without derate, FAIL over 0.05 ns (compact)
   RELEASE COMPARE PASS: 36 of 36 runs of release 3.0 (12 runs at 7.142, 6.25 and 5.714 ns) equal to release 2.1
   RELEASE UNITS FAIL: undecided lichinga_sjm, 4 of 5 proved equal to release 2.1

The lock check does not apply in a clone, which has no locked copy beside it; ``signoff lock`` in the working tree gives LOCK PASS. Each record check compared the rebuilt figures with ``runs/signoff.csv``, recorded in R41. Both final DEFs equal the R41 layouts byte for byte (SHA-256 f750ff63... standard, 06897585... compact). The workload's power differs from R41's record by up to 0.03 mW, since the bench's reads during a transform changed after the record (commit cfdd646); every figure is within the record's 2%.

One check of the RTL failed: ``make release-compare``. Its 36 runs side by side pass with no difference at any output in any cycle, and SELF_TEST and STATUS bit 7 read 0 in both releases (9 and 352 words). Four changed units are proved equal to release 2.1 from reset with the test's inputs held at 0: the SRAM wrapper, the capture switch, the spectrum engine and control, the last with bit 3 of every request word held at 0, since the checker takes no assumption on a sequence. The proof of the top, which holds the new sequencer, ended undecided after 276 s, so the target fails, and only the runs side by side stand for the top (``tests/release_compare/README.rst`` gives the trials that locate the cause). Every other own check of the standard outline and of the RTL passed, with their failure cases failing as they must.

One own check of the compact outline failed: ``make gated-clock-skew``. The spectrum engine's gated branch spreads 0.0689 ns without derate on the compact layout, over the project's own bound of 0.05 ns (0.041 ns in release 2.1's R37, 0.0297 ns on release 3.0's standard outline). The bound is the plan's, not a locked limit: sign-off's clocks and slack checks pass on the same layout at both grades. Its failure case, ``gated-clock-skew-bad``, was not run on the compact outline, since make does not remake a target whose prerequisite failed. The cause was not traced in this release; the tree stage swaps the branch's buffers to one size level by level, and on this layout that left the spread at 0.0689 ns. Every other own check of the compact outline passed, with its failure cases failing as they must, among them the reset check of the final netlist, in which ``scan_out`` is known after reset (``xcheck-final``), and the kit's extra DRC rules on the compact GDS.

Also read from this run: the standard outline's SRAM read registers stand within 20 um of their ``A_DOUT`` pins, or of the nearest free place for the 24 whose pin a keep-out covers, 33.8 um at most (16 in release 2.1); the compact outline's within 17.4 um, none behind a keep-out.

