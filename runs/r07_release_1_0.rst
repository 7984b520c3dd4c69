R07: release 1.0, rebuilt from a clean checkout
===============================================

Made from commit d0d144e in a new clone of the repository, with ``build/`` a link to an empty folder, by ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``. The run synthesized the RTL, built the layout through the ECO stage to GDS, wrote the views, ran ``signoff run signoff/lichinga_sjm.toml -j 10 --release`` without ``--record``, so that its record check compared the rebuilt figures with the committed ``runs/signoff.csv`` of R06, and then ran the project's own checks. Nothing stands in ``tb/pending``.

The final DEF was byte for byte that of R06, and 151 of the 152 figures of the sign-off report were equal, the run time of the RTL simulation aside. The ECO stage did the same work as in R06 (1,132 cells added, 2,142 nets rerouted, no router violation).

The verdict was SIGNOFF PASS at the release bars, with 31 checks passed and three not applicable:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 9 s
   PASS  structure    6 of 6 items passed, 26 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  antenna      1 of 1 items passed, 57 s
   PASS  grid         7 of 7 items passed, 78 s
   PASS  bench        13 of 13 items passed, 85 s
   PASS  equiv        6 of 6 items passed, 88 s
   PASS  macros       7 of 7 items passed, 99 s
   PASS  crossings    8 of 8 items passed, 106 s
   PASS  parasitics   3 of 3 items passed, 144 s
   PASS  electrical   19 of 19 items passed, 145 s
   PASS  corners      12 of 12 items passed, 145 s
   PASS  coverage     3 of 3 items passed, 145 s
   PASS  slack        36 of 36 items passed, 146 s
   PASS  constrained  19 of 19 items passed, 320 s
   PASS  clocks       16 of 16 items passed, 320 s
   PASS  exceptions   3 of 3 items passed, 320 s
   PASS  sdc          23 of 23 items passed, 320 s
   PASS  gatesim      18 of 18 items passed, 381 s
   PASS  power        4 of 4 items passed, 397 s
   PASS  routing      6 of 6 items passed, 422 s
   PASS  lvs          10 of 10 items passed, 437 s
   PASS  drc          3 of 3 items passed, 479 s
   PASS  rtl          7 of 7 items passed, 502 s
   PASS  mutants      2 of 2 items passed, 520 s
   PASS  ir           2 of 2 items passed, 570 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       39 of 39 items passed, 0 s
   SIGNOFF PASS lichinga_sjm: 31 passed; not applicable: frozen, levels, faults

==========================  ===========  ==========  ==========  ===========  ========  =====  ================
Stage reached               Setup WNS    Setup TNS   Hold WNS    Overflow     Router    DRC    Area (um2)
==========================  ===========  ==========  ==========  ===========  ========  =====  ================
GDS, SIGNOFF PASS release   +0.869 ns    0           +0.125 ns   0            0         0      1,515,095
==========================  ===========  ==========  ==========  ===========  ========  =====  ================

The slack is the sign-off command's, with the shift mode at +3.364 ns. Global routing left no overflow, with three gcell edges over their adjusted capacity and free tracks left, and the area is the cells' 1,119,187 um2 with the SRAMs'.

Own checks
----------

Every own check passed on the same layout, and each failure case failed as it must:

.. code-block:: text

   PASS pin order: phase 0 at the south end of both edges, 192 bits in order, each sample_out level with its sample_in
   PASS scan chains: 16 chains (clk 15 cfg_clk 1), 9866 flops, each once
   PASS sample_in  192 registers, insertion delay 2.051 ns mean, 2.048 to 2.054 ns, skew 0.006 ns (limit 0.143)
   PASS sample_out 192 registers, insertion delay 2.064 ns mean, 2.061 to 2.069 ns, skew 0.008 ns (limit 0.143)
   SCAN PASS: 16 chains, 9866 flops                     (placed netlist, and again on the final netlist)
   XCHECK PASS: 7 control outputs known over 1199 core and 428 configuration cycles   (RTL, synthesized netlist)
   xcheck: scan_out not judged on stitched chains, unknown in 5 of 16 chains (mask d104)
   XCHECK PASS: 6 control outputs known over 1199 core and 428 configuration cycles   (final netlist)
   TOP TIMING PASS: both functional models and the abstract read, every path met at slow and fast
   lane_figures_check: passed
   power_by_unit: PASS, the table adds up to the sign-off figures within 0.01 mW

The floorplan check also passed its utilization (46.1% at the floorplan, 48.1% placed), macro, keep-out, pin side and layer items, and ``make pin-order`` found ``doc/pin_order.csv`` equal to the layout. All 16 lanes have a latency of 4 cycles on the RTL and on the final netlist, and no residual was dropped on either.

Views in an empty top
---------------------

``make top-timing`` read the LEF and both functional Liberty views once, placed the block in an empty top, and timed one register into ``sample_in[0]`` and one out of ``sample_out[0]``:

.. code-block:: text

   LEF: macro lichinga_sjm, 1565.76 x 2037.42 um, class BLOCK
   LEF: 514 signal pins (107 on Metal4, 407 on Metal3)
   LEF: supply pins VDD on TopMetal1; VSS on TopMetal1
   LEF: obstructions Metal1 11, Metal2 4978, Metal3 4443, Metal4 6385, Metal5 3061, TopMetal1 30
   LEF: not read by the timer: obstructions and antenna data, which only the router uses
   Liberty slow: arcs of clk by pins: clock-to-output 229, width 1, period 1, min clock tree path 1, max clock tree path 1, setup 193, hold 207
   Liberty slow: arcs of cfg_clk by pins: width 1, period 1, min clock tree path 1, max clock tree path 1, hold 36, setup 37, clock-to-output 36
   Liberty slow: pins with no arc, not timed at the top: scan_en, test_mode

The fast view gave the same pins and arcs. Setup slack into and out of the block was +5.622 and +6.203 ns at the slow corner, and hold slack +0.395 and +0.269 ns at the fast corner. The shift views, the SPEF and the netlist were built but not loaded in a top.

Not checked
-----------

The release left out what the sign-off command leaves out at this size, and said so: the kit's extra DRC rules and the density rules were not run, the SRAMs are black boxes to DRC and LVS, 142 of 31,049 compare points of the rtl check rest on 20,000 random cycles, and the power counts no glitches. The two surviving mutants are argued in R06's record, not proved.
