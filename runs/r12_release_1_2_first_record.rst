R12: first whole run of release 1.2, superseded
================================================

Made from commit b991c87 in the working build folder by ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, 39 minutes in all. The make target rebuilt nothing of release 1.1, compared the frozen and the new netlist, applied the ECO, signed off both configurations and ran every own check on the ECO layout.

.. code-block:: text

   eco-diff: 17 points differ, 33 registers have no partner
   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS lichinga_sjm_eco: 31 passed; not applicable: levels, faults, record
   patch-mutants: PASS, 3 mutants on added lines, 3 caught, none survives
   ECO UNITS PROVED: 3 of 3 proofs against release 1.1
   ECO COMPARE PASS: 9 of 9 runs equal to release 1.1 but for the expected differences

Every own check passed as well (floorplan and chains, port-register skew, scan shift of 16 chains and 9,906 flip-flops, the reset check on RTL, synthesized and final netlist, the views in an empty top, lane figures, power by unit, pin order, supply feed points, and the rebuilt start equal to R09's final DEF).

Its layout was not kept, for a cause that the sign-off figures showed:

=================================  ==========  ==========================================
Figure                             R09         R12
=================================  ==========  ==========================================
cells added by the ECO             n/a         243 (181 by the patch, 62 by the ECO stage)
hold delay cells of the ECO stage  n/a         16
sign-off clock skew                0.217 ns    0.735 ns
clock tree insertion delay         1.53-1.80   1.53-2.31 ns
=================================  ==========  ==========================================

The two new leaf buffers of the mask hung on the output of the register file's clock gate, two buffer levels above the leaves beside them, so the 16 mask flip-flops were clocked about 0.5 ns early, and the ECO stage padded the paths from them with 16 hold delay cells. At the other end, the new gate of ``alarm_mask_used`` stood on the nearest leaf of ``clk`` with room, a level below the gates that the tree builder had balanced, which made its flip-flops the latest sinks of the tree.

The script now hangs the mask's leaf buffers on a net that drives leaf buffers of the same tree, and the new gate beside the alarm's own gate (commits b088f80 and 0b98359). Partial sign-off runs on the changed layout then read a clock skew of 0.498 ns after the first change and 0.217 ns after the second, and the ECO stage added no hold cell. The first change also keeps the new flip-flops and leaf buffers at their unit's place, so the mask joined chain 12 and its copy chain 6 instead of chains 11 and 9. Run R13 recorded the changed layout. The ``runs/signoff.csv`` rows that R12 wrote for the ECO configuration were replaced by R13's.
