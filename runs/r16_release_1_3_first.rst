R16: first release run of release 1.3, stopped
==============================================

Made from commit eb26712 in a fresh clone with an empty build folder:

* ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``, 23 minutes, then
* ``make metal-trial-signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`` and ``make extra-drc`` side by side in the same clone.

The first part rebuilt the layout from the RTL and signed it off at the release bars:

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   record: 39 of 39 figures within 2% of R15's
   mutants: 27 of 30 caught (the extra bench left out at a release), 20 of 20 in control

Its final DEF was byte for byte that of R15 (SHA-256 c8906ba5...). The lock check is not applicable in a clone that has no locked copy beside it. Every own check passed but one failure case: ``check-floorplan-clocked-spare-bad`` named a clock leaf, ``clknet_leaf_388_clk``, of the layout with the earlier grid, which the layout of release 1.3 does not have, so the case stopped before the check ran (``clock_spare: FAIL: took spare_c07_r10_flop_0/CLK off 1 nets and joined clknet_leaf_388_clk 0 times``). It had been tried only on the earlier layout. Commit 1a21d89 takes the clock net from the layout's own chain list.

The second part started both targets at once in one build folder. Both evaluated the synthesis stamp, and the second ``mv`` of its new content found the file gone, so ``make extra-drc`` stopped before its DRC ran and deleted the stamp. The trial's sign-off was then stopped by hand, since later calls in that folder would rebuild from the deleted stamp. Neither is a result. Run R17 repeats the release run from commit 1a21d89, one target after the other.
