R41: congestion at the SRAM pin edges at global route
=====================================================

Release 3.0 drives 44 of the 77 ``A_BIST`` pins of every SRAM from the self-test's bus. This run judges what that costs at the macros' pin edges and in their channels on the globally routed databases of both outlines, before detailed routing, and compares them with release 2.1's. It was made with ``make macro-edge-congestion`` from commit 7c1099c at 4 threads. Each run takes under 3 seconds.

How the figures are made
------------------------

The globally routed database keeps, for every gcell edge and layer, the tracks of the layer and a usage that also counts the tracks that blockages, supply straps and the layer adjustments take. The target therefore also reads the clock-tree database that the route stage started from, routes alone one net whose pins share a gcell, and takes that grid as the blocked tracks. Usage is then the routed usage less the blocked tracks, and the free tracks are the layer's tracks less the blocked ones. On all four layouts the sums over the die equal the router's own final report layer for layer (standard outline, release 3.0: 229,725 free Metal2 tracks and 67,612 used).

The zones are taken from the placed macros and keep-outs. A pin edge's zone is the read-register depth beyond the edge (three rows, 11.34 um), the channel runs between the two macros whose pins face it, and the mouth spans the keep-outs at the channel's end onto the center column (60 um wide on both outlines). Note that an edge with few free tracks fills with one or two wires, so the maximum is 100% in almost every zone, and the count of full edges (usage equal to or over the free tracks) says more. The report (``report.txt`` in the target's folder) gives every zone's mean and maximum by layer.

To repeat a run on another layout, give both of its databases:

.. code-block:: text

   make macro-edge-congestion OUTLINE=compact CONGESTION_DB=DIR/4_groute.odb CONGESTION_FREE_DB=DIR/3_cts.odb \
     CONGESTION_DIR=build/r41/compact_2_1 CONGESTION_TITLE='compact outline, release 2.1'

Inputs
------

========  =======  ==================================================  ==========================  =======================
Outline   Release  Layout                                              ``4_groute.odb`` (SHA-256)  ``3_cts.odb`` (SHA-256)
========  =======  ==================================================  ==========================  =======================
standard  3.0      working build folder at commit 7c536f6              9d256d56e0f42bb9...         e9f6155e...
compact   3.0      working build folder at commit 7c536f6              27de411eaffbc369...         1c71fc33...
standard  2.1      release 2.1 rebuilt, final DEF byte for byte R34's  a42c39ac63963a97...         d738f48d...
compact   2.1      release 2.1 rebuilt, final DEF byte for byte R37's  53379bfea1c71954...         717b4b5e...
========  =======  ==================================================  ==========================  =======================

Results
-------

No gcell edge at a pin edge or in a channel is over its free tracks in either release 3.0 layout. The only edge over capacity in the zones is one Metal2 edge at the mouth of the compact outline's channel B east (6 wires on 5 free tracks at 964.8, 561.6 um). Release 2.1 had four there, two of which also fall in the pin-edge zone of ``u_capture_bank[3]``. Detailed routing then ended with 0 violations on both release 3.0 layouts, as the route stage's log gives.

On the standard outline release 3.0 adds 2 to 7 points of usage over all layers to the channels and 5 to 11 to their mouths, mostly on Metal3, which carries the bus along the channels. The largest rise is at the mouth of channel B east (41 to 52% over all layers, Metal3 59 to 77%, full edges 22 to 49), next to the sequencer. On the compact outline the channels rise by 0 to 3 points and the mouths by up to 6, and the mouth of channel B east, the most used of all zones in both releases, falls from 62 to 59%. Metal2, which holds the pins, falls at every pin edge, by 5 to 9 points at the north edges. In release 2.1 each of the 77 ``A_BIST`` pins of a macro had a tie cell and net of its own (616 nets, 20.7 mm of global route). Release 3.0 ties only ``A_BIST_BM`` (256 nets, 9.2 mm) and drives the other pins from about 20 bus nets a macro, and ``A_BIST_CLK`` is on ``A_CLK``'s net.

Each cell gives release 2.1, then release 3.0. The percentages are usage over free tracks, and "Over" counts edges over them.

Standard outline:

=======  ====================================  ==============  ==========  ==========  ==========  =====
Channel  Zone                                  All layers (%)  Metal2 (%)  Metal3 (%)  Full edges  Over
=======  ====================================  ==============  ==========  ==========  ==========  =====
Die                                            22 / 23         28 / 29     25 / 26                 0 / 2
A west   pin edge, u_spectrum_bank[0] (north)  25 / 27         51 / 45     29 / 31     36 / 20     0 / 0
A west   pin edge, u_spectrum_bank[2] (south)  39 / 39         40 / 33     50 / 53     13 / 19     0 / 0
A west   channel                               25 / 27         34 / 33     32 / 36     81 / 76     0 / 0
A west   mouth                                 36 / 41         22 / 23     55 / 65     21 / 20     0 / 0
A east   pin edge, u_spectrum_bank[1] (north)  23 / 27         55 / 47     24 / 26     32 / 21     0 / 0
A east   pin edge, u_spectrum_bank[3] (south)  37 / 42         41 / 35     39 / 56     2 / 17      0 / 0
A east   channel                               24 / 29         35 / 35     30 / 38     61 / 77     0 / 0
A east   mouth                                 37 / 46         23 / 33     54 / 66     15 / 44     0 / 0
B west   pin edge, u_capture_bank[0] (north)   24 / 27         49 / 43     26 / 38     29 / 19     0 / 0
B west   pin edge, u_capture_bank[2] (south)   33 / 38         48 / 43     41 / 54     22 / 34     0 / 0
B west   channel                               26 / 31         35 / 35     35 / 46     83 / 106    0 / 0
B west   mouth                                 40 / 46         28 / 35     57 / 68     12 / 29     0 / 0
B east   pin edge, u_capture_bank[1] (north)   22 / 27         51 / 42     22 / 34     28 / 18     0 / 0
B east   pin edge, u_capture_bank[3] (south)   31 / 40         47 / 45     39 / 53     19 / 33     0 / 0
B east   channel                               25 / 32         35 / 34     33 / 45     74 / 105    0 / 0
B east   mouth                                 41 / 52         33 / 37     59 / 77     22 / 49     0 / 0
=======  ====================================  ==============  ==========  ==========  ==========  =====

Compact outline:

=======  ====================================  ==============  ==========  ==========  ==========  =====
Channel  Zone                                  All layers (%)  Metal2 (%)  Metal3 (%)  Full edges  Over
=======  ====================================  ==============  ==========  ==========  ==========  =====
Die                                            28 / 28         34 / 34     32 / 33                 5 / 4
A west   pin edge, u_spectrum_bank[0] (north)  25 / 27         53 / 48     26 / 30     33 / 31     0 / 0
A west   pin edge, u_spectrum_bank[2] (south)  31 / 38         41 / 35     34 / 51     5 / 8       0 / 0
A west   channel                               23 / 26         33 / 34     27 / 35     51 / 61     0 / 0
A west   mouth                                 35 / 39         24 / 25     48 / 56     9 / 10      0 / 0
A east   pin edge, u_spectrum_bank[1] (north)  24 / 29         53 / 47     25 / 36     32 / 27     0 / 0
A east   pin edge, u_spectrum_bank[3] (south)  36 / 39         42 / 36     33 / 47     8 / 9       0 / 0
A east   channel                               27 / 30         38 / 37     31 / 40     71 / 88     0 / 0
A east   mouth                                 48 / 51         39 / 38     67 / 72     38 / 40     0 / 0
B west   pin edge, u_capture_bank[0] (north)   25 / 27         51 / 44     30 / 36     35 / 19     0 / 0
B west   pin edge, u_capture_bank[2] (south)   33 / 32         48 / 42     47 / 40     21 / 17     0 / 0
B west   channel                               28 / 31         36 / 35     40 / 43     87 / 78     0 / 0
B west   mouth                                 39 / 45         27 / 28     60 / 70     14 / 11     0 / 0
B east   pin edge, u_capture_bank[1] (north)   27 / 28         51 / 44     32 / 35     34 / 18     0 / 0
B east   pin edge, u_capture_bank[3] (south)   39 / 37         49 / 44     48 / 45     49 / 33     2 / 0
B east   channel                               32 / 32         40 / 36     41 / 41     152 / 96    2 / 0
B east   mouth                                 62 / 59         53 / 49     82 / 76     100 / 84    4 / 1
=======  ====================================  ==============  ==========  ==========  ==========  =====

The die's edges over capacity lie away from the pin edges. On the standard outline they are two Metal2 edges with 2 wires on 1 free track, in the center column at (972.0, 180.0) um and in the lane band at (972.0, 1353.6) um. On the compact outline they are the mouth's Metal2 edge above and three more in the center column just west of it, at x = 936.0 to 950.4 um and y = 561.6 to 669.6 um (one Metal2 and two Metal4 edges, each with 6 wires on 5 tracks).

The self-test bus and sequencer
-------------------------------

=============================================  ===================  ===================
Figure                                         Standard, 3.0        Compact, 3.0
=============================================  ===================  ===================
``A_BIST`` pins on the bus, tied, on A_CLK     352, 256, 8          352, 256, 8
Bus nets and their repeaters                   179, 165             186, 172
Bus global route, longest net (um)             59,580, 1,807        55,814, 1,634
Tie nets on ``A_BIST`` pins (um)               256 (9,230)          256 (9,108)
Sequencer cells, flip-flops                    205, 47              204, 47
Sequencer cells in channel B east              175                  177
Sequencer's median position (um)               (1,291.4, 527.3)     (1,143.7, 527.3)
Farthest pin edge from it, x plus y (um)       1,449                1,301
=============================================  ===================  ===================

Release 2.1 has no bus and no sequencer, and all 616 ``A_BIST`` pins of each outline are tied (20,743 and 21,557 um of global route).

The sequencer is not placed between the macro columns, where the plan expects it (*Lichinga-SJM plan*, section "Memory self-test"). Both layouts put it in channel B of the east column, between ``u_capture_bank[1]`` and ``u_capture_bank[3]``, where it shares the channel with their read registers and the bus then runs west across the center column to the west banks. The farthest pin edge, that of ``u_spectrum_bank[0]``, lies 1,449 um (x plus y) from the sequencer's median position on the standard outline and 1,301 um on the compact one, against the plan's reach of about 770 and 700 um for the bus's one-cycle path. The floorplan seeds no region for the unit (``region_patterns`` in ``flow/settings.tcl`` names none), so its place is the placer's. That channel's mouth stays at or below 59% over all layers, so this run finds no routing reason to move it. Whether the self-test path class meets at 6.25 ns on the longer bus is a question for the timing report, and it was not judged here. The ``A_BIST_MEN`` pins of all eight macros are driven by one shared gate (``sg13g2_nand2b_2`` on the standard outline, ``sg13g2_or2_1`` on the compact one), not by one gate in each wrapper.

Congestion maps
---------------

Each gcell is coloured by the larger of its horizontal and vertical layers' usage over their free tracks, summed over Metal2 to Metal5. The SRAMs are framed in white, the keep-outs in grey, and the sequencer's cells are cyan. The maps were written by this run from the release 3.0 databases above (``map.png`` in the target's folder), at 3 pixels a gcell. Release 2.1's maps come from the same command and are not kept.

.. figure:: ../doc/images/macro_edge_congestion.png

   Standard outline, release 3.0, global route (``4_groute.odb``, SHA-256 9d256d56...).

.. figure:: ../doc/images/macro_edge_congestion_compact.png

   Compact outline, release 3.0, global route (``4_groute.odb``, SHA-256 27de411e...).

Failure cases
-------------

The target stopped with an error on every bad input it was given, at commit 7c1099c:

=========================================================  ============================================================================
Input                                                      Where it stopped
=========================================================  ============================================================================
``CONGESTION_DB`` is the standard outline's ``3_cts.odb``  ``3_cts.odb holds no global route``
``CONGESTION_DB`` names no file                            ``no_such.odb is missing or cannot be read``
the first 2,000,000 bytes of ``4_groute.odb``              ``read_db`` refused the damaged file
``CONGESTION_FREE_DB`` is ``4_groute.odb``                 ``4_groute.odb holds a global route already, so its grid cannot give the free capacity``
``CONGESTION_FREE_DB`` is the compact outline's database   ``the two databases have different gcell grids (grid_x)``
=========================================================  ============================================================================

What was not checked
--------------------

* The detailed routes were not measured at the pin edges. Pin access after detailed routing rests on the route stage's violation count alone.
* The map sums the layers of each direction. Per-layer figures are in the report only.
* The timing of the self-test's paths on the bus as placed was not judged.
* The release 3.0 databases are those of the working build folder, and their SHA-256 above identifies them. They were not rebuilt for this run.
