R36: first layouts of the compact outline
=========================================

Two layouts of the compact outline (``make gds OUTLINE=compact THREADS=4``) on the shared netlist, judged at global route with the class report at 6.25 ns (``make grade-stage-classes OUTLINE=compact GRADE_STAGE=groute``), the congestion report and the layout picture, and a trial of the 140 MHz configuration on the first. The standard outline was rebuilt after every change of the flow and gave R34's final DEF byte for byte each time (SHA-256 22458d18...).

First layout, 13 spare columns
------------------------------

Made from commit 8bbe392. The floorplan starts at 56.6%; every region holds its cells (lane slices 57.2 to 61.0%, center column 47.6 to 47.8%), and the keep-outs at the channel mouths leave three read-register rows along each bank. The placement put 212 spare groups.

.. code-block:: text

   [INFO GRT-9010] 8 gcell edges exceed the adjusted capacity by 8 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   Timing by path class at a core period of 6.25 ns ... WNS +0.420 ns, TNS +0.00 ns, 0 endpoints miss setup.
   func   slow   setup         0.349        0.000      (ECO stage, extracted wires: nothing to fix)
   func   fast   hold          0.061        0.000

The floorplan check failed twice on it, and both times the check was at fault, not the layout. It held the starting utilization to the requirements' 46%, and it counted any blockage within 20 um in front of a pin as covering the pin, so the keep-out that starts 17.3 um above each bank's edge read as covering 24 pins. The check now holds each outline to its plan's figure (56.6% for the compact one) and, where the keep-outs clear the read-register rows, looks only at those rows (commit 5850a36). It then passed with every read register within 17.4 um of its pin. The case that flips the sense of a scan-enable buffer found an inverter driving the chosen flop's enable in this layout, and now flips either cell (commit 4e23b32).

A trial of ``signoff/lichinga_sjm_compact.toml`` on this layout (commit 4e23b32, final DEF 31caa965...) passed 30 checks and failed only the record check, which had no row yet: setup +1.242 ns, hold +0.061 ns, 70.85 mW. The 160 MHz configuration's trial was stopped for the second layout.

The spare check gave a reach of 127.9 to 153.3 um, against 100.0 to 127.4 um on the standard outline. With 13 columns, the whole pitches that fit the core, the outer points stood 88 um inside the west and east edges, and the farthest cells were port registers and repair buffers there.

Second layout, 14 spare columns
-------------------------------

Made from commit 8224a3d, which takes as many grid points a row as pitches span the core, to the nearest whole (14 on the compact core, 15 on the standard one as before). It placed 228 groups, 24 points fell on the macros, and the reach fell to 103.1 to 118.0 um.

.. code-block:: text

   Placed 228 spare groups, 4104 cells and 1140 tie nets, 38 groups moved off blocked points, 21 off fixed cells
   [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.
   func   slow   setup         0.348        0.000      (ECO stage: nothing to fix)
   func   fast   hold          0.055        0.000

=========================================  ===================  ===================
Figure                                     First layout         Second layout
=========================================  ===================  ===================
spare groups                               212                  228
spare reach                                127.9 to 153.3 um    103.1 to 118.0 um
setup at 6.25 ns, ECO stage                +0.349 ns            +0.348 ns
hold, fast corner, ECO stage               +0.061 ns            +0.055 ns
gcell edges over the adjusted capacity     8, free tracks left  5, free tracks left
engine's gated branch, without derate      0.068 ns             0.041 ns
router violations                          0                    0
=========================================  ===================  ===================

The second layout is the one recorded as R37. The global route's tightest area lies at (907, 907) um in the lane band at 96% of what detailed routing can fill, and after the repairs on the global routes three gcells stay over their adjusted capacity by one or two tracks (``congestion_repair.rpt``): two at the east mouth of channel B (972 to 986 um, 554 to 562 um), where the capture switch's write data enter the channel, and one in the capture switch's region (950 um, 641 um). Each has free tracks, and detailed routing cleared them.
