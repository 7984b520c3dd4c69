Lichinga-SJM integration notes
==============================

Lichinga-SJM is delivered as a hard macro for the dual-channel digitizer. The die carries two instances, one for each converter core. Each instance sits between the sub-converter registers of its core on the west and the skew corrector on the east, takes that core's 192-bit sample bus and returns it four cycles later, and is configured over its own packet streams. Its ports and registers are specified in *Lichinga-SJM interface*, and its floorplan and budgets in *Lichinga-SJM plan*.

Views
-----

``make views`` builds every view from a clean checkout into ``build/views/``.

=================================  ===============================================================
View                               Contents
=================================  ===============================================================
``lichinga_sjm.gds``               layout, with the eight SRAM macros merged in
``lichinga_sjm.lef``               abstract with pins, supply straps and obstructions
``lichinga_sjm_slow.lib``          timing model at 1.08 V, 125 C, for setup
``lichinga_sjm_fast.lib``          timing model at 1.32 V, -40 C, for hold
``lichinga_sjm.v``                 final netlist, with scan stitched
``lichinga_sjm.spef``              parasitics of the final layout
``lichinga_sjm.sdc``               functional constraints the block was closed against
=================================  ===============================================================

The Liberty views time every port against ``clk`` or ``cfg_clk`` at the block's pins, with the clock insertion delay inside the block included.

Placement and pins
------------------

The macro is 1,565.76 x 2,037.42 um, fixed at RTL freeze. Pins are placed as follows.

* West edge, Metal3: ``sample_in`` with phase 0 at the south end, and ``clk`` and ``rst_n`` at half the height.
* East edge, Metal3: ``sample_out`` at the same heights as ``sample_in``, and the skew port at the north end.
* North edge, Metal4: the scan pins at the west end, and the packet streams, ``cfg_clk``, ``cfg_rst_n`` and ``alarm`` in the middle.
* South edge: no signal pins.

The full order is in *Lichinga-SJM plan*, section "Pins". Place the macro so that its west pins abut the sub-converter registers and its east pins the corrector, which the port budgets assume. Any orientation that keeps the TopMetal1 straps upright (R0, MX, MY or R180) is allowed, and the edges then move with it. A rotation by 90 degrees is not, because it would lay the straps parallel to the chip's TopMetal2.

The LEF carries no antenna values. Place an antenna diode beside the block's pin on every net that the chip drives into it, or check antennas on the merged GDS, because the router cannot see a long chip wire ending on the block's gates.

Power
-----

The block's supply pins are its upright TopMetal1 straps, VDD and VSS alternating across the whole width. Metal1 to Metal5 and TopMetal1 are used inside the block, and TopMetal2 is left free for the chip.

The block's IR-drop analysis assumes a chip grid of horizontal TopMetal2 straps, VDD and VSS each every 100 um, that crosses the block's TopMetal1 straps and joins them with vias at every crossing of the same net. Those crossings are the feed points of the analysis, at the block's nominal supply. Your grid must feed the block at least as densely. The drop from the chip's pads to those crossings adds to the block's own and must fit the chip's budget.

=========================================  ===================  ==================
Figure                                     Limit                Measured
=========================================  ===================  ==================
power at the typical corner, workload run  none                 81.0 mW (R03)
static drop, worst rail                    3% (36 mV)           0.047%, 0.57 mV (R03)
=========================================  ===================  ==================

Clocks and resets
-----------------

Provide these to each instance.

* ``clk``, the 140 MHz clock of the converter core, the same clock that launches ``sample_in`` at the sub-converter registers and captures ``sample_out`` at the corrector. The port budgets count from the mean clock arrival at the block's port registers, so your tree must reach those registers and the abutting ones at the same time within your own skew budget.
* ``cfg_clk``, 50 MHz, with no relation to ``clk``. The two instances may share it.
* ``rst_n`` and ``cfg_rst_n``, low active and asserted asynchronously. Either may be asserted alone. Hold each low for at least four ``cfg_clk`` cycles (80 ns) while both clocks run, so that the other domain sees it. After ``rst_n`` rises, spectrum reads wait for the clear pass of 256 cycles.
* ``scan_en`` and ``test_mode`` at 0 in functional operation. In scan shift both clocks run at 25 MHz. Chain 15 is on ``cfg_clk`` and the other fifteen on ``clk``.

The pass-through has no reset and runs whenever ``clk`` runs, so the converter's data path never waits for the monitor or for its resets.

Configuration packets
---------------------

Each instance has a request stream ``cfg_in`` and a response stream ``cfg_out``, each 32 bits wide with valid and ready on ``cfg_clk``. Every packet begins with a header word, which is marked by the stream's ``first`` bit. A write packet carries its data words after the header and gets no response. A read packet is a header alone, and its response repeats the header and then carries the data words. Responses come back in the order of the requests.

After a reset of either domain the block drops request words until the next marked header, so a request that the reset cut short is never decoded. A response cut short by a reset is never completed. You recognize it by a marked header that arrives before its last data word, and you drop it. The header format, the address map and the outcome of each reset are given in *Lichinga-SJM interface*, sections "Packets", "Address map" and "Resets".

Sustained-run figures
---------------------

The workload run of the testbench gives these figures for the delivered ``MAC_LANES``. The run names refer to the run table of the repository. With one MAC lane a transform takes 0.94 ms at 140 MHz.

==================================================  =======================================  ==================
Figure                                              Limit                                    Measured
==================================================  =======================================  ==================
pass-through latency, every phase                   4 cycles, the same on all 16             4 on every phase (R03)
dropped residuals in a full-rate capture            0                                        0 (R03)
capture window                                      256 cycles                               256 (R03)
transform, from first read to last average          131,600 / MAC_LANES cycles               131,083 (R03)
``MAC_LANES``                                       1, 2 or 4                                1
==================================================  =======================================  ==================
