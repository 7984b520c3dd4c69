Lichinga-SJM integration notes
==============================

Lichinga-SJM is delivered as a hard macro for the dual-channel digitizer. Your die carries two instances, one for each converter core. Each instance sits between the sub-converter registers of its core on the west and the skew corrector on the east, takes that core's 192-bit sample bus and returns it four cycles later, and is configured over its own packet streams. Its ports and registers are specified in *Lichinga-SJM interface*, and its floorplan and budgets in *Lichinga-SJM plan*.

These notes describe release 3.2. Release 3.0 added a memory self-test of the eight SRAM macros (section "Memory self-test") to the macro of release 2.1 and laid it out again on both of its outlines, release 3.1 laid out the compact outline once more with its spectrum engine's clock branch balanced, and release 3.2 keeps STATUS bit 0 at 1 from a capture's count until its transform starts (*Lichinga-SJM interface*, section "Address map") and lays out both outlines again from that RTL. The standard outline is a die of 1,565.76 x 2,037.42 um and the compact outline a die of 1,420.32 x 1,848.42 um, 82.3% of the area, for a die that holds the two instances in less room. Both carry the same RTL, and the pins and pin order, layers and port budgets of release 2.1, and both are signed off at two speed grades: ``clk`` at 140 MHz (7.142 ns), the specification's clock, and at 160 MHz (6.25 ns), the core clock of a 2.56 GS/s converter, where every crossing and asynchronous input is bounded at 6.0 ns instead of 7.0 ns. Each outline needs a full mask set. The figures come from run R46, which laid out both outlines of release 3.2 and signed them off (*Lichinga-SJM plan*, sections "Speed grade: 160 MHz", "Compact outline" and "Memory self-test"), and a figure of an earlier run names that run.

Outlines
--------

Choose the outline that your floorplan has room for. The two differ in their abstract, timing views, pin positions, supply straps and scan chains, so take every view from the folder of the outline that you place.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Item
     - Standard outline
     - Compact outline
   * - die, class BLOCK
     - 1,565.76 x 2,037.42 um (3,190,111 um2)
     - 1,420.32 x 1,848.42 um (2,625,348 um2)
   * - committed views (LEF, functional Liberty at the slow and fast corners, SDC of each grade, chain list)
     - ``views/``
     - ``views/compact/``
   * - all views, built by ``make views``
     - ``build/views/``
     - ``build/compact/views/`` (``make views OUTLINE=compact``)
   * - pin order
     - ``doc/pin_order.csv``
     - ``doc/pin_order_compact.csv``, the same order at other positions
   * - sample pins, west and east edges
     - 728.7 to 1,868.2 um, about 5.96 um apart
     - 728.3 to 1,679.6 um, about 4.98 um apart
   * - ``clk`` and ``rst_n``, west edge
     - 1,018.1 and 1,024.0 um
     - 969.8 and 974.8 um
   * - supply straps, TopMetal1, 4 um wide, 75.6 um apart
     - 20 VDD (67.96 to 1,504.36 um), 21 VSS (30.16 to 1,542.16 um)
     - 18 VDD (67.96 to 1,353.16 um), 19 VSS (30.16 to 1,390.96 um)
   * - power at 140 / 160 MHz, one instance
     - 70.59 / 80.62 mW
     - 70.64 / 80.67 mW
   * - static drop at 160 MHz, worst rail
     - 0.066%
     - 0.107%
   * - worst setup, func, at 140 / 160 MHz
     - +1.239 / +0.347 ns
     - +1.185 / +0.293 ns
   * - worst hold, fast corner
     - +0.057 ns
     - +0.028 ns
   * - scan chains on ``clk`` / ``cfg_clk``
     - 641 or 642 / 342, MASKED_OVER on chain 10
     - 641 or 642 / 342, MASKED_OVER on chain 9
   * - spare groups
     - 276 (4,968 cells)
     - 228 (4,104 cells)

Each outline's functional SDC serves one grade: ``lichinga_sjm_func.sdc`` the 140 MHz grade and ``lichinga_sjm_func_160.sdc`` the 160 MHz grade, in the outline's own views folder. The Liberty views and the shift SDC serve both grades, since the views' arcs do not depend on the period. The rest of these notes holds for both outlines; where a figure is given for one, the table above gives the other.

Views
-----

``make views`` writes every view of the layout into ``build/views/``, and ``make views OUTLINE=compact`` those of the compact outline into ``build/compact/views/``. The timing views are written one mode and one corner at a time, each in a session that has loaded only that corner's libraries, so that the fast view carries no slow delay. All views start from the final DEF, and the Liberty views are timed on the parasitics of their own corner.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - File
     - Build command
     - Contents and use
   * - ``lichinga_sjm.gds``
     - ``make views``
     - layout with the eight SRAM macros merged in, for the chip's GDS merge, DRC and LVS
   * - ``lichinga_sjm.lef``
     - ``make views``
     - abstract for placement and routing: signal pins on Metal3 (west and east) and Metal4 (north), the VDD and VSS straps on TopMetal1 as supply pins, obstructions on Metal1 to Metal5 and TopMetal1, and the antenna areas of the signal pins
   * - ``lichinga_sjm_func_slow.lib``
     - ``make views``
     - functional mode (``scan_en`` and ``test_mode`` at 0) at 1.08 V, 125 C with maximum RC, for setup
   * - ``lichinga_sjm_func_fast.lib``
     - ``make views``
     - functional mode at 1.32 V, -40 C with minimum RC, for hold
   * - ``lichinga_sjm_shift_slow.lib``, ``lichinga_sjm_shift_fast.lib``
     - ``make views``
     - scan shift at 25 MHz on both clocks (``scan_en`` and ``test_mode`` at 1, both resets held inactive), at the same two corners
   * - ``lichinga_sjm_func.sdc``, ``lichinga_sjm_shift.sdc``
     - ``make views``
     - the block's constraints of each mode at the 140 MHz grade as it was closed, without the driving cell of the inputs, for flat timing of the block
   * - ``lichinga_sjm_func_160.sdc``
     - ``make views``
     - the functional constraints at the 160 MHz grade: ``clk`` at 6.25 ns and the crossings at 6.0 ns, otherwise those of ``lichinga_sjm_func.sdc``; the shift constraints and the timing views serve both grades, since the views' arcs do not depend on the period
   * - ``lichinga_sjm.v``
     - ``make views``
     - final netlist with the sixteen scan chains stitched, without fill cells, for gate-level simulation and flat timing
   * - ``lichinga_sjm_slow.spef``, ``lichinga_sjm_typ.spef``, ``lichinga_sjm_fast.spef``
     - ``make views``
     - parasitics of the final layout at maximum, nominal and minimum RC, the three extraction corners of sign-off, for flat timing and power

Each file can also be built alone, for example ``make build/views/lichinga_sjm_func_fast.lib``. The whole set took about 50 seconds on four threads once the layout was built, in run R46, with both outlines' views built side by side.

The LEF, the two functional Liberty views, the functional constraints of both grades and the chain list are also kept in ``views/`` and ``views/compact/``, generated by ``make views`` from each outline's released layout. Each outline's 140 MHz sign-off configuration rebuilds them and compares each with its committed copy. The netlist and the SPEF (13 MB, and 67 to 69 MB a corner, in run R46) are built, not committed. The LEF and the constraints must be equal, and a Liberty figure may differ by 1% or 0.5 ps.

Liberty views
~~~~~~~~~~~~~

Each Liberty view describes the block as one cell, ``lichinga_sjm``, in a library named after its mode and corner (``lichinga_sjm_func_slow``). Its arcs count from the block's ``clk`` and ``cfg_clk`` pins and include the clock insertion delay inside the block. The insertion delay is also given on each clock pin as a minimum and maximum clock tree path, which your clock tree builder reads to balance the abutting registers.

In the functional views ``scan_en`` and ``test_mode`` have no arc, because the views were written with both held at 0. Tie them to 0 in functional operation. ``scan_in[0]`` to ``scan_in[14]`` keep only a hold check there, since the block's constraints skip their setup outside shift. ``scan_out[0]`` to ``scan_out[14]`` keep their clock-to-output arcs, because the model cannot leave out an exception that names an output, so a setup check on them at 140 MHz is pessimistic and can be ignored in functional mode. ``rst_n`` and ``cfg_rst_n`` have a setup arc only, which holds the 7.0 ns bound on their assertion.

The views' parasitics come from the same open extractor and nominal rules as sign-off's, scaled to the maximum and minimum RC corners by 1.12 and 0.88, as sign-off scales its own, and the views time the cells with the Liberty that sign-off reads (the flow platform's copy, revision 0.1.3). The views therefore describe the timing that was signed off. The kit's newer revision 0.1.4 of the cell library read about 0.2 ns less setup slack on the block's worst paths of release 1.1, and you should allow for that if your chip is timed with it.

=================================  ===============  ===============  ===============  ===============
Worst slack of the block (ns)       Standard, view   Standard,        Compact, view    Compact,
                                    session (R46)    sign-off (R46)   session (R46)    sign-off (R46)
=================================  ===============  ===============  ===============  ===============
setup, functional, slow corner      +1.24            +1.239           +1.19            +1.185
hold, functional, fast corner       +0.06            +0.057           +0.03            +0.028
setup, shift, slow corner           +3.24            +3.235           +2.89            +2.887
=================================  ===============  ===============  ===============  ===============

The view sessions read the 140 MHz grade's constraints. With the 160 MHz grade's, sign-off gives +0.347 ns of functional setup and +2.235 ns in shift on the standard layout, and +0.293 and +1.887 ns on the compact one (run R46), with the same hold; use ``lichinga_sjm_func_160.sdc`` with the same Liberty views for a chip at 160 MHz.

Timing in an empty top
~~~~~~~~~~~~~~~~~~~~~~

``make top-timing`` places the block in an empty top (``tests/top/sjm_empty_top.v``) and times it as a chip would. It loads the LEF and both functional Liberty views once, with a slow and a fast corner, places the block 100 um inside the top's die, and puts one register 20 um west of ``sample_in[0]`` and one 20 um east of ``sample_out[0]``. The top's ``clk`` is ideal at 7.142 ns with 0.21 ns of setup and 0.05 ns of hold uncertainty, so the timer takes the block's clock tree delay off its arcs, as if your tree reached the two registers at the block's insertion delay. The top's own cells and wires get 5% derates. ``make top-timing-bad`` runs the same script on a slow view without the setup arc of ``sample_in[0]`` and must fail.

The script read the following from each outline's views in run R46:

* the macro of 1,565.76 x 2,037.42 um (compact: 1,420.32 x 1,848.42 um), class BLOCK, with 514 signal pins (407 on Metal3, 107 on Metal4), and VDD and VSS on TopMetal1 only,
* obstructions on Metal1 to Metal5 and TopMetal1, and none on TopMetal2,
* the same 514 pins, with the same directions, in both Liberty views,
* arcs of ``clk``: setup checks on 193 pins, hold checks on 207 and clock-to-output arcs on 229,
* arcs of ``cfg_clk``: setup checks on 37 pins, hold checks on 36 and clock-to-output arcs on 36,
* a minimum and maximum clock tree path, a minimum period and a pulse width on each clock, with the clock tree delay of ``clk`` at 1.055 to 1.537 ns at the slow corner and 0.479 to 0.681 ns at the fast one (compact: 0.928 to 1.539 and 0.425 to 0.673 ns).

It did not time ``scan_en`` and ``test_mode``, which have no arc, nor anything of the shift views, the netlist or the SPEF. The obstructions and the antenna data were read but are used only by a router.

==========  ======================  ==========  ==========  ==========  ==========
Corner      Path                    Standard,   Standard,   Compact,    Compact,
                                    setup (ns)  hold (ns)   setup (ns)  hold (ns)
==========  ======================  ==========  ==========  ==========  ==========
slow        register to sample_in   +5.992      +1.031      +6.040      +1.120
slow        sample_out to register  +6.317      +0.904      +6.365      +0.977
fast        register to sample_in   +6.542      +0.408      +6.573      +0.426
fast        sample_out to register  +6.695      +0.338      +6.708      +0.366
==========  ======================  ==========  ==========  ==========  ==========

Note that OpenROAD's timer (26Q2) takes the slow view's clock tree delay off the fast view's arcs when both corners are loaded in one session. In that case the hold slack from ``sample_out`` read -0.672 ns at the fast corner, against +0.254 ns with the fast corner loaded alone (layout of run R04). If you time the block in that tool, time each corner in a session of its own.

Placement and pins
------------------

The standard macro is 1,565.76 x 2,037.42 um, fixed at RTL freeze, and the compact one 1,420.32 x 1,848.42 um. The signal pins of both are placed as follows.

* West edge, Metal3: ``sample_in`` with phase 0 at the south end, and ``clk`` and ``rst_n`` after ``sample_in[48]``, with ``sample_in[49]`` between them (at half the height of the standard macro).
* East edge, Metal3: ``sample_out``, each bit at the height of the same ``sample_in`` bit, and the skew port at the north end.
* North edge, Metal4: the scan pins at the west end, and the packet streams, ``cfg_clk``, ``cfg_rst_n`` and ``alarm`` in the middle.
* South edge: no signal pins.

``doc/pin_order.csv`` (``doc/pin_order_compact.csv`` for the compact outline) gives the edge, layer, position and order of every signal pin, and *Lichinga-SJM plan*, section "Pins", gives the same order as a table. The file is generated from the final DEF by ``scripts/pin_order.py``, and ``make pin-order`` fails when it differs from the layout. Its first line is a comment that says so, so skip lines that begin with ``#`` when you read it.

Place the macro so that its west pins face the sub-converter registers and its east pins the corrector, which the port budgets assume. Any orientation that keeps the TopMetal1 straps upright (R0, MX, MY or R180) is allowed, and the edges then move with it. A rotation by 90 degrees is not, because it would lay the straps parallel to your TopMetal2.

Antennas
~~~~~~~~

The LEF gives the gate and diffusion areas of the signal pins, and the block's own nets pass the antenna rules up to its pins. A wire of yours that ends on the block's pin still charges the gates inside it, and your router counts that charge only as far as the LEF lets it. Put an antenna diode (sg13g2_antennanp) beside each pin that your logic drives into the block, and check antennas again on the merged GDS, because a check on the abstract alone can miss a long wire that is joined only on a higher metal.

Power
-----

The block's supply pins are its upright TopMetal1 straps, VDD and VSS alternating across the whole width, 4 um wide and 75.6 um apart. Metal1 to Metal5 and TopMetal1 are used inside the block, and TopMetal2 is left free for you.

The block's IR-drop analysis assumes a chip grid of horizontal TopMetal2 straps, VDD and VSS each every 100 um, that crosses the block's TopMetal1 straps and joins them with vias at every crossing of the same net. Those crossings are the feed points of the analysis, at the block's nominal supply. Your grid must feed the block at least as densely. The drop from your pads to those crossings adds to the block's own, and the two together must stay within the 3% of the specification.

=============================================  ============  ============  ============  ============  ============
Figure                                         Limit         Standard,     Standard,     Compact,      Compact,
                                                             140 MHz       160 MHz       140 MHz       160 MHz
=============================================  ============  ============  ============  ============  ============
power of one instance, typical corner,         none          70.59 mW      80.62 mW      70.64 mW      80.67 mW
workload run at the grade's clock
power of the two instances of a converter      none          141.18 mW     161.24 mW     141.28 mW     161.34 mW
static drop, worst rail                        3% (36 mV)    0.057%        0.066%        0.093%        0.107%
=============================================  ============  ============  ============  ============  ============

The figures come from run R46.

Both figures come from the same workload run at each grade's period. The run takes the same energy at both grades, so the power scales with the clock. The fit lanes draw 57 to 58% of it, the ingress and port registers 15 to 16%, and the spectrum engine 14 to 15% (run R46, ``make power-by-unit``; *Lichinga-SJM plan*, section "Power"). The spare cells draw leakage alone, since their inputs are tied and their clocks never run. The figure rises and falls with the activity: each instance draws it while both clocks run and transforms follow each other in continuous mode, as in the workload run, and less while the monitor idles, since the clock gates then stop the spectrum engine and the control and bridge registers.

The block therefore uses at most 0.11% of the 3% drop, and leaves the rest to your grid and pads. Current density in the block's grid was not judged.

Clocks and resets
-----------------

Provide these to each instance.

* ``clk``, the clock of the converter core, 140 MHz or, in the 160 MHz grade, 160 MHz, the same clock that launches ``sample_in`` at the sub-converter registers and captures ``sample_out`` at the corrector. The port registers of ``sample_in`` and ``sample_out`` stand in one column along each edge, and each column has a clock branch of its own, so all 192 registers of a column are clocked together, at the insertion delay that the table below gives for your outline. The port budgets count from the mean clock arrival at those registers, so your tree must reach them and the abutting registers at the same time within your own skew budget.
* ``cfg_clk``, 50 MHz, with no relation to ``clk``. The two instances may share it.
* ``rst_n`` and ``cfg_rst_n``, low active and asserted asynchronously. Either may be asserted alone. Hold each low for at least four ``cfg_clk`` cycles (80 ns) while both clocks run, so that the other domain sees it. After ``rst_n`` rises, spectrum reads wait for the clear pass of 256 cycles.
* ``scan_en`` and ``test_mode`` at 0 in functional operation.

The pass-through has no reset and runs whenever ``clk`` runs, so the converter's data path never waits for the monitor or for its resets.

The clock arrival at the port columns, by the sign-off timing check in run R46, is given as the mean over the 192 registers of a column and, in parentheses, the spread between its earliest and latest register:

======================  ================  ================  ================  ================
Port column (ns)        Standard, slow    Standard, fast    Compact, slow     Compact, fast
======================  ================  ================  ================  ================
``sample_in``           1.537 (0.005)     0.660 (0.005)     1.478 (0.008)     0.642 (0.003)
``sample_out``          1.527 (0.008)     0.654 (0.005)     1.504 (0.007)     0.649 (0.005)
======================  ================  ================  ================  ================

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the block's registers of that clock, which the Liberty views fold into their arcs. The budget outside is the time that your logic and wires may take. The block meets every budget in the table at the slow corner, and holds with a minimum delay of 0 outside at every corner.

=====================================================  ==========  ========================  ===============
Ports                                                  Mode        Budget outside            Clock
=====================================================  ==========  ========================  ===============
``sample_in``                                          func        2.9 ns input delay        ``clk``
``sample_out``, ``skew_*``                             func        3.2 ns output delay       ``clk``
``alarm``                                              func        3.6 ns output delay,      ``clk``
                                                                   50 fF load
``cfg_in_*``, ``cfg_out_*``                            func        10 ns, 50 fF load on      ``cfg_clk``
                                                                   outputs
``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``  func        10 ns, hold only on       ``clk``, chain 15
                                                                   the scan data             on ``cfg_clk``
``rst_n``, ``cfg_rst_n``                               func        assertion within 7.0 ns   asynchronous
                                                                   (6.0 ns at 160 MHz)
every port                                             shift       10 ns in and out          both at 25 MHz
=====================================================  ==========  ========================  ===============

Scan
~~~~

Every flip-flop is a scan flip-flop on one of sixteen chains, stitched by location. Shift with ``scan_en`` and ``test_mode`` at 1 and both clocks at 25 MHz. ``test_mode`` bypasses the reset synchronizers and opens every clock gate under ``scan_en``, and no chain mixes clocks, so no chain needs a lock-up latch.

=========  ============  ==============  ====================================
Chains     Clock         Flip-flops      Ports
=========  ============  ==============  ====================================
0 to 14    ``clk``       641 or 642      ``scan_in[n]``, ``scan_out[n]``
15         ``cfg_clk``   342             ``scan_in[15]``, ``scan_out[15]``
=========  ============  ==============  ====================================

The chains hold 9,964 flip-flops in all, the memory self-test's 57 among them, stitched anew from the layout of each outline, so a flip-flop's chain and place differ from those of earlier releases: chains 0, 1, 3, 5, 7, 9, 11 and 13 hold 641 flip-flops and the other seven on ``clk`` 642. Every chain ends on a flip-flop with a reset, so ``scan_out`` is known once the reset is asserted. ``views/lichinga_sjm_scan_chains.txt`` lists the flip-flops of each chain in shift order, and ``make scan-shift-final`` shifts a pattern through all sixteen chains of the final netlist. The spare flip-flops, 276 on the standard outline and 228 on the compact one, stand on no chain (section "Spare cells").

Spare cells
~~~~~~~~~~~

The standard layout holds 276 groups of spare cells, 4,968 cells and 71,110 um2 in all, and the compact layout 228 groups, 4,104 cells and 58,743 um2, on a grid of about 100 x 100 um over the standard-cell area. Each group holds a scan flip-flop, a clock gate with test enable, two each of NAND2, NOR2 and MUX2, an AND-OR-invert, an inverter, a buffer, a delay cell, an XOR2 and its own five tie cells. They serve no function: their inputs are tied, their outputs are open, and their clock pins are tied low, so they are no sinks of the clock tree and draw leakage alone. They are named ``spare_cCC_rRR_KIND_N``. They appear in the netlist of the views and in the GDS, and LVS of your chip will find them. The Liberty views contain no arc of theirs. All of them are unused, and the groups can take a change of a few gates (*Lichinga-SJM plan*, section "What the grid can supply").

Configuration packets
---------------------

Each instance has a request stream ``cfg_in`` and a response stream ``cfg_out``, each 32 bits wide with valid and ready on ``cfg_clk``. Every packet begins with a header word, which is marked by the stream's ``first`` bit. A write packet carries its data words after the header and gets no response. A read packet is a header alone, and its response repeats the header and then carries the data words. Responses come back in the order of the requests.

Release 1.2 added one register, ALARM_MASK at 0x000F, which release 1.1 read as 0 and whose writes it ignored. While it stays 0, the block answers and raises the alarm exactly as release 1.1 does. Release 1.3 answers exactly as release 1.2 does. Release 1.4 adds STATUS bit 6, which earlier releases read as 0, and release 1.5 answers exactly as release 1.4 does. While every transform takes a mask of 0, it stays 0 and the block answers exactly as release 1.3 does; a firmware that masks a phase can read bit 6 to learn that the phase crossed the threshold anyway, and clears it with the alarm clear command. These statements hold for release 3.0 and later while no COMMAND word with bit 3 set is sent (section "Memory self-test"), and for release 3.2 but for STATUS bit 0, which stays 1 from a capture's count until its transform starts (*Lichinga-SJM interface*, section "Address map").

After a reset of either domain the block drops request words until the next marked header, so a request that the reset cut short is never decoded. A response cut short by a reset is never completed. You recognize it by a marked header that arrives before its last data word, and you drop it. The header format, the address map and the outcome of each reset are given in *Lichinga-SJM interface*, sections "Packets", "Address map" and "Resets".

Memory self-test
----------------

From release 3.0 the block tests its eight SRAM macros on command (*Lichinga-SJM interface*, section "Memory self-test"). The test uses the macros' own test ports at the core clock and needs no test port of the chip, so the same packets serve the chip's firmware and a production tester that reaches the configuration streams.

Run it with the block idle: after the clear pass that follows a core reset, with CONTROL.CONTINUOUS at 0 and no capture or transform pending (STATUS bits 0 to 4 at 0, and no capture command sent since the last transform ended). Send these packets on ``cfg_in``:

=====  ==========================  ==============================================================
Step   Words (first word marked)   Effect
=====  ==========================  ==============================================================
1      0x20000003                  read STATUS; repeat until bits 0 to 4 and 7 are 0
2      0x10000002, 0x00000008      write COMMAND bit 3: start the self-test
3      0x20000016                  read SELF_TEST; repeat until bit 1 (DONE) or bit 2 (REFUSED) is 1
=====  ==========================  ==============================================================

The response to each read is its header followed by one data word. If the first SELF_TEST read after the start returns REFUSED (bit 2), the block was not idle and nothing was tested: DONE and the fail bits then belong to an earlier test. Otherwise the test takes 5,127 cycles of ``clk`` from the write: 36.62 us at 140 MHz and 32.04 us at 160 MHz, plus the packet latency of the bridge. The result is in the same word:

=========  =====================================================================
Bits       Result
=========  =====================================================================
3 (PASS)   1: every macro passed
15:8       bit 8+m is 1 when macro m failed: capture banks 0 to 3 for m = 0 to 3, spectrum banks 0 to 3 for m = 4 to 7
=========  =====================================================================

A production test screens the block with PASS. For a failure analysis, the fail bits name the bank, and the bank's instance is ``u_capture.gen_bank[m].u_capture_bank.u_macro`` or ``u_spectrum.gen_bank[m-4].u_spectrum_bank.u_macro`` in the views.

After a passing test every word of every bank is 0: the capture window reads 0 until the next capture, and every average of the spectrum window is 0, as after a clear pass. Start captures as usual afterwards. After a failed test the banks that failed hold unknown words; send an averaging restart (COMMAND bit 1) before you rely on a transform, and treat the block as defective. During the test the pass-through, the skew port and ``alarm`` work as usual, capture and restart commands are ignored, and window reads wait until the end. A core reset during the test stops it and leaves the capture window undefined until the next capture.

The test detects stuck-at, transition and address-decoder faults and coupling between words, and the plan lists what it does not detect (*Lichinga-SJM plan*, section "Memory self-test"). While it runs, the block draws 99.81 and 113.81 mW at 140 and 160 MHz on the standard outline and 100.01 and 114.03 mW on the compact one, with a static VDD drop of 0.447% and 0.510% (standard) and 0.443% and 0.507% (compact) (``make self-test-power`` on R46's layouts).

Sustained-run figures
---------------------

The workload run of the testbench runs three captures and three transforms back to back in continuous mode, with two capture commands arriving during each of the first two transforms, over 404,486 cycles of ``clk`` (404,490 at 160 MHz, run R46). It compares every one of the 6,144 residuals with the reference model. The run gives these figures for the delivered ``MAC_LANES`` of 1, on the RTL (sign-off bench check) and on the final netlist without delays (sign-off gatesim check, first random start), both from run R46, with the same figures on both outlines and at both grades. ``make lane-figures`` prints the table from the logs of a sign-off run.

====  =======================  =====================================
Lane  Latency on RTL (cycles)  Latency on the final netlist (cycles)
====  =======================  =====================================
0     4                        4
1     4                        4
2     4                        4
3     4                        4
4     4                        4
5     4                        4
6     4                        4
7     4                        4
8     4                        4
9     4                        4
10    4                        4
11    4                        4
12    4                        4
13    4                        4
14    4                        4
15    4                        4
====  =======================  =====================================

========================================================  ==========================================  ===================  ===================
Figure                                                    Limit                                       RTL                  Final netlist
========================================================  ==========================================  ===================  ===================
pass-through latency, every phase                         4 cycles, the same on all 16                4                    4
dropped residuals over three back-to-back captures        0                                           0                    0
capture window                                            256 cycles                                  256                  256
transform with MAC_LANES = 1, first read to last average  0.47 ms with two lanes (cycles times        131,083 cycles,      131,083 cycles,
                                                          MAC_LANES at most 131,600)                  0.94 ms at 140 MHz,  0.94 ms at 140 MHz,
                                                                                                      0.82 ms at 160 MHz   0.82 ms at 160 MHz
========================================================  ==========================================  ===================  ===================

The requirements plan two lanes, and the block is delivered with one, so its spectra and alarm are updated at half the planned rate. *Lichinga-SJM interface*, section "Spectrum engine", gives the block's bound on a transform.

A capture command that arrives during a continuous-mode transform is served by the next continuous capture and does not start a capture of its own, as *Lichinga-SJM interface*, section "Capture", states. The workload run checks that case.

What was not checked
--------------------

* The SRAM timing rests on the macro's Liberty views, whose fast corner is characterized at -55 C, and its power on the typical view. Neither was checked against a simulation of the macro.
* The IR drop rests on the assumed chip grid above. Current density and electromigration were not judged.
* The views' timing in the empty top covers one path in and one path out. The shift views, the SPEF and the netlist were built but not loaded in a top.
* Power was measured on the workload run without cell delays, so glitches are not counted.
* The scan chains were shifted in simulation. No ATPG patterns were generated and no fault coverage is claimed.
* In functional mode ``scan_out`` carries the last flip-flop of each chain. From release 3.0 every chain ends on a flip-flop with a reset, so ``scan_out`` is known after reset, which the reset check of the final netlists judges. It still changes with that flip-flop, so use ``scan_out`` only in test.
* The memory self-test was run on the behavioural model of the macro, with faults put into that model. The macro's own test port was not checked against a simulation of the macro's transistors, and the test's power rests on the macro's typical power view (``make self-test-power``).
* Sign-off, the flow and the views time the cells with the flow platform's copy of the cell library (revision 0.1.3). The kit's revision 0.1.4 read about 0.2 ns less setup slack on the worst paths of release 1.1 and was not tried on later layouts (section "Liberty views").
* A chip that carries release 1.1 or 1.2 has no spare cells. Release 1.3 is a new base spin, and a chip takes it with a full mask set. Release 1.4 keeps every base layer of release 1.3 and changes Metal2 to Metal5 and Via1 to Via4 (run R18's layer comparison). Release 1.5 is a new base spin again, with a full mask set.
* The spare groups allow a small change in metal alone (section "Spare cells"). Release 1.4 was such a change, signed off on the database; none has been made on silicon.
* The compact outline starts at 59.4% utilization with its spares (run R46), against the requirements' 46%, which only the standard outline meets (*Lichinga-SJM plan*, section "Compact outline").
