R05: ECO stage proved on a raised hold margin
=============================================

Made from the working tree on top of commit 29a83a0, which adds the ECO stage between routing and the final database. The stage was run by ``make gds`` (4 threads) on two copies of the routed database built from commit 840d0ce. Sign-off reads that layout with exactly the setup and hold slack of R04 (+0.79991 and +0.072415 ns). One copy kept the default ECO margins (setup 0.05 ns, hold 0.02 ns), and the other was built with ``ECO_HOLD_MARGIN=0.15``, which makes about 2,080 hold endpoints at the fast corner miss. The layout of the second copy was then judged with ``signoff run --only`` on a copy of the sign-off configuration whose ``[files]`` name it.

With the default margins the stage found nothing to fix and passed the routed database on unchanged, so the final DEF was byte for byte the one built without the stage:

.. code-block:: text

   Nothing to fix: every check meets its margin and no limit is broken.

   Mode   Corner Check    Slack (ns)     TNS (ns)
   func   slow   setup         0.645        0.000
   func   fast   hold          0.054        0.000
   shift  slow   setup         2.634        0.000
   shift  fast   hold          0.054        0.000
   Limit violations: slew 0, capacitance 0, fanout 0

With the hold margin at 0.15 ns, both modes missed at the fast corner. The hold repair, run in both modes at once, added 2,718 buffers and delay cells and resized 286 cells. Legalization moved one cell besides the new ones, and 5,948 nets were rerouted. The router's first pass left 817 violations and its next pass none, and the router cured seven antenna violations on the new wires with layer jumpers. From the stage's report:

.. code-block:: text

   Cells added: 2718
   Cells resized: 286
   Cells moved: 1
   Nets rerouted: 5948
   Router violations: 0
   Antenna violations: 0 nets

   Mode   Corner Check   Before (ns)   After (ns)   TNS before    TNS after
   func   slow   setup         0.645        0.646        0.000        0.000
   func   fast   hold          0.054        0.150        0.000        0.000
   shift  slow   setup         2.634        2.643        0.000        0.000
   shift  fast   hold          0.054        0.150        0.000        0.000
   Below the ECO margin, with no violation: func fast hold 0.1495 ns, shift fast hold 0.1496 ns
   ECO PASS

Sign-off passed placement, antenna, equiv, electrical, parasitics, slack, routing, grid, clocks, structure, crossings, DRC and LVS on the changed layout. Its fast-corner hold matched the stage's figure to a picosecond. The sign-off figures before the ECO are those of R04, whose layout is the same.

====================================  ==================  ==================
Figure                                Before the ECO      After the ECO
====================================  ==================  ==================
setup, func, slow (stage)             +0.645 ns           +0.646 ns
hold, func and shift, fast (stage)    +0.054 ns           +0.150 ns
setup, func, slow (sign-off)          +0.800 ns           +0.808 ns
setup, shift, slow (sign-off)         +2.596 ns           +2.605 ns
hold, fast (sign-off)                 +0.072 ns           +0.150 ns
hold, slow (sign-off)                 +0.265 ns           +0.435 ns
slew, capacitance, fanout misses      0                   0
clock skew, port skew (sign-off)      0.176, 0.097 ns     0.179, 0.097 ns
cell area                             1,113,347 um2       1,138,600 um2
wire length                           3,554,420 um        3,580,200 um
router violations                     0                   0
DRC violations (kit deck)             0                   0
====================================  ==================  ==================

The stage must fail on a route that it cannot finish. In a scratch copy of the layout scripts with the router held to its first pass, the same change left 1,033 router violations, and the stage wrote its report, ended with ``ECO FAIL: 1033 router violations ...`` and exited with an error before writing the database.

The router also moves wires that the change did not touch. A comparison of the routed nets of the DEF before and after found 571 nets with new wiring but no changed cell on them, 51 of them clock nets, mostly on Metal2. Their delays are in the second extraction, so the slack after the change counts them.

The stage took 7 s when it had nothing to fix and 16 s for the change above, at 4 threads. A whole rebuild of the same working tree from the floorplan to GDS took 1 min 34 s at 4 threads, and its ECO stage found nothing to fix (setup +0.748 ns, fast hold +0.079 ns).

Not checked on the changed layout: the bench on its netlist, power, IR drop, the scan shift simulation and the RTL comparison. The project's port clock check gave the same figures before and after, because it times the clock tree without the wires that it extracts, so the sign-off clocks check is the one that counts here. The stage times the nominal extraction rules, while sign-off takes the slow corner at maximum RC and the fast one at minimum RC, and the ECO margins rest on this one layout's comparison of the two. The raised hold margin served only this proof, and the delivered layout keeps the default margins.

Two changes followed this run. The stage now spreads the extracted capacitance to the maximum and minimum RC corners, as sign-off does, instead of timing both corners on the nominal rules, and its default hold margin is 0.08 ns instead of 0.02 ns, so that it lifts the SRAM write-side hold of every build clear of the difference between the stage and sign-off. The port clock check now reads the extracted wires back into the timer.
