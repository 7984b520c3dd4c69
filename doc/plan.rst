Lichinga-SJM plan
=================

Lichinga-SJM watches the sampling clocks of one converter core of the 16-way interleaved ADC. Every cycle of the 140 MHz core clock it takes sixteen 12-bit samples, one per phase, on its west edge and passes them on unchanged four cycles later on its east edge, where the skew corrector takes them. A pilot tone at (n + 1/4) times the 140 MS/s sub-converter rate is injected ahead of the track-and-holds, so each phase sees the pilot advance by a quarter period from one sample to the next. Each phase fits that pilot. The fit gives the phase's static skew, which leaves on the skew port, and a timing residual at the pilot's zero crossings, from which the block keeps averaged jitter spectra and raises an alarm.

The block is one flat macro on IHP SG13G2 with eight 256x32 single-port SRAMs, laid out on two outlines and signed off at 140 and 160 MHz. *Lichinga-SJM interface* specifies its ports and registers, and *Lichinga-SJM releases* tells how each release came about. Figures come from run R46, which laid out both outlines of release 3.2 from the RTL and signed them off, and a figure of any other run names that run.

Data flow and units
-------------------

Stage 1 of the pass-through feeds all sixteen fit lanes. Each lane keeps four quadrant means, from which it forms I and Q for the phase unit and residuals for the capture switch, which writes them into the four capture banks. After each capture the spectrum engine transforms the stored residuals, averages their power spectra in the four spectrum banks and compares the band power with the threshold. Control packets cross from ``cfg_clk`` to ``clk`` in the bridge, and the decoder, register file and memory read port run on ``clk``.

===============  ======================================  =====  ========================================
Unit             Modules                                 Count  Function
===============  ======================================  =====  ========================================
Pass-through     ``sjm_ingress``                         1      four 192-bit register stages, the 32-bit sample counter
Fit lane         ``sjm_fit_lane``                        16     quadrant means, I and Q, residuals, two residuals a word
Capture switch   ``sjm_capture``                         1      fixed-schedule lane-to-bank switch, write addressing, bank access
Phase unit       ``sjm_phase``, ``sjm_cordic``           1      vectoring CORDIC, nominal phase and all-phase mean removed, scaling, skew port
Spectrum engine  ``sjm_spectrum``, ``sjm_mac_lane``      1      direct-DFT MAC lanes, power, averaging, clear pass, band power, alarm
Control          ``sjm_control``                         1      packet decoder, register file, memory read port, response framer
Bridge           ``sjm_cfg_bridge``, ``sjm_async_fifo``  1      request and response FIFOs between the clocks, reset hand-over
Wrappers         ``sjm_sram_256x32``,                           SRAM macro, clock gate cell, bit synchronizer, reset synchronizer
                 ``sjm_clock_gate``, ``sjm_sync``,
                 ``sjm_reset_sync``
===============  ======================================  =====  ========================================

``MAC_LANES``, a parameter of the top ``lichinga_sjm``, may be 1, 2 or 4. It must divide 64 so that every group of bins ends on the last bin of a phase, and elaboration refuses any other value with that reason. The block is built with one lane (section "Size").

Arithmetic formats
------------------

All values are two's complement unless marked unsigned. Shifts truncate, saturation happens only where the table says so, and the twiddles are rounded to nearest, as in the reference model, so RTL and model agree bit for bit.

==========================  ======  ========  ==============================================================
Quantity                    Bits    Fraction  Notes
==========================  ======  ========  ==============================================================
sample x                    12      0
quadrant mean m0 to m3      36      24        12 integer bits
difference d                37      24        ``(x << 24) - m_q``
I and Q                     19      6         upper bits of ``m0 - m2`` and ``m3 - m1``
residual                    16      4         upper bits of d, negated at a falling crossing, then saturated
CORDIC x and y              21      6
CORDIC angle z, phase       16                one turn is 65,536
skew                        16                saturated
twiddle                     16      14        quarter-wave table
product, accumulator        32, 40
power P, average A          32                unsigned
band power                  38                unsigned, cannot wrap
==========================  ======  ========  ==============================================================

The means carry 24 fraction bits because the truncating step ``d >>> FIT_SHIFT`` must resolve much less than one sample LSB at every FIT_SHIFT. With 12 fraction bits it resolves only ``2^(FIT_SHIFT-12)`` LSB, so at FIT_SHIFT = 12 a quadrant whose samples average 100.9 would keep a mean of 100.0 and the phase would be off by about 4 mrad (0.6 ps at a 1.015 GHz pilot). With 24 it is ``2^(FIT_SHIFT-24)``, at most 1/4,096 LSB, for about 1,150 more flip-flops across the lanes. I, Q and the residual are taken from the upper bits, so nothing downstream grows.

The CORDIC needs 21 bits because its gain of 1.647 acts on the length of the vector, up to 1.414 times either input. I and Q reach 2^18, so x can reach 610,000, beyond the 524,287 of 20 bits (I = Q = 262,080 wraps a 20-bit datapath at iteration 2).

Two limits of the specification can never be reached. A DFT sum of 128 products of at most 2^29 stays within 2^36, inside the 40-bit accumulator, and ``re'^2 + im'^2`` is at most 2^31 and fits the unsigned 32 bits of P. The RTL may leave out both saturations, and the testbench cannot exercise them.

Schedules
---------

Time is counted in samples as *Lichinga-SJM interface*, section "Time base", defines it. Sample n is in stage 1 in cycle n and lies in quadrant n mod 4, and four samples from a multiple of 4 form a frame.

Fit update
~~~~~~~~~~

Each lane updates the mean of the current quadrant over three register stages, as follows for sample n of quadrant q.

=========  ==========  ===========================================================
Cycle      Stage       Work
=========  ==========  ===========================================================
n          difference  ``d = (x << 24) - m_q``, registered with the current FIT_SHIFT
n+1        shift       ``d >>> FIT_SHIFT``, registered
n+2        sum         ``m_q + step`` written into m_q at the end of the cycle
n+4        difference  the next sample of quadrant q reads the updated m_q
=========  ==========  ===========================================================

A mean is written at the end of cycle n+2 and read next in cycle n+4, so the pipeline needs no bypass. FIT_SHIFT travels with d because the specification applies a register write from the same sample on in every lane. Each mean has its own clock gate, which opens in the write-back cycle, quadrant (q + 2) mod 4, and never in quadrant q itself. The depth of three stages is fixed, because any other depth moves the cycle in which every gate must open.

Capture switch
~~~~~~~~~~~~~~

A capture window holds frames 0 to 63 from sample S. Bank b holds phases 4b to 4b+3, and lane 4b+s writes in slot s of a frame, which is its cycle s.

==========  ====================================================================
Frame       Word of lane 4b+s from frame f
==========  ====================================================================
f           the word's two residuals are formed and packed, the earlier in bits 15:0
f+1         it waits in the lane's word register, then moves to the band-to-switch stage
f+2         the switch writes it in slot s into bank b at address ``s * 64 + f``
==========  ====================================================================

No residual is lost. Every lane finishes exactly one word a frame, and the four banks offer sixteen write slots a frame, one for each lane. Each register on the way is loaded once a frame and holds its word for the whole frame in which the next stage takes it, so a word is never overwritten before it is written, whatever its slot. The banks write in 256 consecutive cycles, while no transform runs and control reads of the window wait. The two-frame offset, the same for every lane, leaves room for the register stage that the long path from the lane band needs. The quadrant pair and the four crossing signs are taken from I and Q of sample S-8 and held for the window, so control arms the capture in cycle S - 17 and the switch starts its schedule 16 cycles ahead of S.

Transform
~~~~~~~~~

A transform starts after the last write of a capture. For each phase the MAC lanes work through the 64 bins in groups of ``MAC_LANES``, lane l taking bin ``group * MAC_LANES + l``. All lanes share one residual a cycle, and a capture-bank word holds two, so the engine reads a word every other cycle and leaves the other to control reads. Each lane multiplies in two stages and accumulates in one. A group takes 128 cycles, and the next group starts in the cycle after the last MAC of the previous one, so the sixteen phases take 131,072 / ``MAC_LANES`` cycles with at most 64 cycles of fill and drain (0.47 ms with two lanes at 140 MHz).

The average of bin k of phase p is kept in spectrum bank k mod 4 at address ``p * 16 + k / 4``, so the lanes of one group always write different banks, and each bank sees at most one read and one write of an average every 128 cycles, which leaves the rest to control reads. The band power of a phase is summed as its bins are averaged and compared with BAND_THRESHOLD when the phase ends. After ``rst_n`` is released, and on an averaging restart, a clear pass writes zero to all 1,024 averages in 256 cycles, four banks in parallel. A restart during a transform is held, and its clear pass runs before the next transform.

Phase unit
~~~~~~~~~~

Every ``max(SKEW_INTERVAL, 512)`` samples all sixteen lanes copy I and Q in the same cycle. The CORDIC then takes one lane after another. A load cycle rotates the vector into the first quadrant and presets the angle, and 16 iterations follow, one a cycle, so a round takes 16 x 17 = 272 cycles. As each lane's angle comes out, the unit subtracts the nominal phase, forms the difference to lane 0 and adds it to the running sum. The differences are taken to lane 0 because the pilot's phase against the quadrant counter is arbitrary, so a raw error can sit near half a turn and wrap, while the differences stay small. The mean, the scaling by SKEW_SCALE and the port register follow the last lane. The specification fixes the delay from the copy after sample n to the result of phase 0 at 300 cycles, so phase p leaves in cycle n + 300 + p whatever the pipeline, and a round ends at n + 315, well before the next copy.

Memories
--------

========================  ===================================  ========  ===========
Instance                  Contents                             Row       Orientation
========================  ===================================  ========  ===========
``u_spectrum_bank[0]``    averages of bins with k mod 4 = 0    1 west    MX
``u_spectrum_bank[1]``    averages of bins with k mod 4 = 1    1 east    MX
``u_spectrum_bank[2]``    averages of bins with k mod 4 = 2    2 west    R0
``u_spectrum_bank[3]``    averages of bins with k mod 4 = 3    2 east    R0
``u_capture_bank[0]``     residuals of phases 0 to 3           3 west    MX
``u_capture_bank[1]``     residuals of phases 4 to 7           3 east    MX
``u_capture_bank[2]``     residuals of phases 8 to 11          4 west    R0
``u_capture_bank[3]``     residuals of phases 12 to 15         4 east    R0
========================  ===================================  ========  ===========

Every macro is an RM_IHPSG13_1P_256x32_c2_bm_bist behind ``sjm_sram_256x32``. The wrapper ties the BIST inputs off, ties A_DLY high as the datasheet asks and the bit mask A_BM high, joins VDDARRAY! to VDD, and registers A_DOUT in flip-flops placed at the macro's pins. The read side is bound by the access time, 5.1 to 5.4 ns of the 7.142 ns period at the slow corner, so no logic may sit between A_DOUT and its register. The write side is bound by hold. A_DIN and A_ADDR need 0.89 ns at the slow corner and 0.33 to 0.37 ns at the fast one, against a clock-to-output of about 0.3 and 0.14 ns, so each of the about 320 write-side pins gets one or two delay cells, and the channels keep room for about 600. The macros have no reset. The spectrum banks get the clear pass, and a capture bank's words are defined once a capture has written them.

Clocks, resets and test
-----------------------

=============  ==========  ========  =================  =================  ============
Clock          Functional  Shift     Setup uncertainty  Hold uncertainty   Pin
=============  ==========  ========  =================  =================  ============
``clk``        7.142 ns    40 ns     0.21 ns            50 ps              west, middle
``cfg_clk``    20 ns       40 ns     0.6 ns             50 ps              north
=============  ==========  ========  =================  =================  ============

Setup is closed at the slow corner (1.08 V, 125 C) and hold at the slow and fast (1.32 V, -40 C) corners, with 5% OCV on cells and wires. The SRAM's fast view is characterized at -55 C. Power, IR drop and clock slew are judged at the typical corner. The two clocks are asynchronous, and only the bridge crosses between them. The Gray-coded pointers of its FIFOs pass through three-stage synchronizers, and each reset passes into the other domain through a two-stage synchronizer. Every crossing is bounded by ``set_max_delay`` of 7.0 ns (6.0 ns at 160 MHz) with the clock latencies ignored, so a Gray pointer never skews by more than a ``clk`` period.

Each reset asserts asynchronously in its own domain and is released through ``sjm_reset_sync``. In the other domain its assertion and release act as a synchronous clear, because an asynchronous clear would strike registers that feed live logic of the running domain, such as the decoder strobes into the register file. The pointers cross through three stages and the clear through two, so a clear reaches a FIFO half before the other half's cleared pointer does, and no stale word is read. The pass-through registers have no reset, so samples keep flowing while the monitor is in reset (*Lichinga-SJM interface*, section "Resets").

Every flip-flop is a scan flip-flop. Sixteen chains are stitched by location after the first global placement, chains 0 to 14 on ``clk`` and chain 15 on ``cfg_clk``, so no chain mixes clocks or needs a lock-up latch, and none ends on the first stage of a synchronizer or on a flip-flop without a reset. ``scan_out`` follows a chain's last flip-flop in functional mode, so it is known after reset, which ``make xcheck-final`` checks on the final netlist (failure case ``make xcheck-scan-bad``). With ``test_mode`` high the reset synchronizers pass the reset pins, and ``scan_en`` drives the test enable of every clock gate. In shift both clocks run at 25 MHz. The chains hold 9,964 flip-flops, 641 or 642 on each chain of ``clk`` and 342 on chain 15 on both outlines (run R46), and ``make scan-shift`` and ``make scan-shift-final`` shift every chain of the placed and the final netlist.

The registers of ``sample_in`` and ``sample_out`` stand in one column along each edge, 2 mm long. A buffer at the middle of each column, 20 um inside it, takes ``clk`` from the port and drives only the column's registers, and the tree builder balances that branch against the rest of the tree. ``make check-port-clocks`` holds the registers of each port group within 2% of the period (0.143 ns, or 0.125 ns at 160 MHz), and they are clocked within 0.008 ns on the standard outline and 0.010 ns on the compact one (run R46).

Clock gates are sg13g2_slgcp_1 cells behind ``sjm_clock_gate``, 206 in all (run R46), 198 on ``clk`` and 8 on ``cfg_clk``. They gate the four means of every lane (64 gates), the phase unit and the spectrum engine while idle, the capture words, the register file, the load-enable registers of the bridge, control, the engine, the switch and the lanes, the SRAM read data, the engine's copy of the alarm mask and the memory self-test. Each takes ``scan_en`` as its test enable and opens while ``rst_n`` is low, and synthesis infers none. The MASKED_OVER flag (STATUS bit 6) runs on the free clock, since the alarm's gated clock would miss the masked compares.

Floorplan
---------

The outline was derived from the synthesized area and fixed at RTL freeze. That netlist holds 1,004,740 um2 of cells, with every flip-flop counted as its scan twin, and the eight macros of 416.64 x 118.78 um add 395,908 um2. At the starting utilization of 46% the core needs (1,004,740 + 395,908) / 0.46 = 3,044,888 um2. With a die 1.3 times as tall as it is wide and 20 um between core and die, ``(W - 40) (1.3 W - 40) = 3,044,888 um2`` gives a width of about 1,566 um. Snapped to whole sites (0.48 um) and rows (3.78 um), the die is 1,565.76 x 2,037.42 um and the core 1,525.44 x 1,992.06 um, 46.1% used at the floorplan with that netlist. The netlist of release 3.2, synthesized at 6.25 ns, holds 1,022,523 um2 and fills 46.7% of the core at the floorplan (floorplan check, run R46).

Two columns of macros take 416.64 um each, and with 20 um gaps on their inner sides the center column is 652.2 um wide. From the south, four rows of macros take 4 x 118.78 um, two channels of 81.6 um and one gap of 21.1 um, rounded up to whole rows, 659.3 um in all, and a 40 um gap separates them from the lane band. The north strip was grown from a planned 100 um until the control logic filled no more than 45% of it, which gave 143.6 um, and the lane band takes the remaining 1,145.3 um, 71.6 um a phase. Coordinates are in um from the die's lower-left corner.

======================  ===================  ===================  ==============================================
Region                  x                    y                    Contents
======================  ===================  ===================  ==============================================
West macro column       20.2 to 436.8        22.7 to 682.0        rows 1 to 4, west macros
East macro column       1,129.0 to 1,545.6   22.7 to 682.0        rows 1 to 4, east macros
Row 1 (MX)                                   22.7 to 141.5        spectrum banks 0 and 1, pins facing north
Channel A                                    141.5 to 223.0       read registers and delay cells of rows 1 and 2
Row 2 (R0)                                   223.0 to 341.8       spectrum banks 2 and 3, pins facing south
Row 3 (MX)                                   362.9 to 481.7       capture banks 0 and 1, pins facing north
Channel B                                    481.7 to 563.2       read registers and delay cells of rows 3 and 4
Row 4 (R0)                                   563.2 to 682.0       capture banks 2 and 3, pins facing south
Center column           456.8 to 1,109.0     22.7 to 725.8        spectrum engine (south), capture switch (north)
Lane band               20.2 to 1,365.6      725.8 to 1,871.1     16 slices of 71.6 um, phase 0 south
Phase unit              1,365.6 to 1,545.6   725.8 to 1,871.1     east column of the lane band
North strip             20.2 to 1,545.6      1,871.1 to 2,014.7   control, bridge, alarm and scan registers
======================  ===================  ===================  ==============================================

The regions seed the first global placement only, because as fences they pushed repair buffers into the macro channels and failed legalization where timing-driven placement had grown a region. The port registers of the samples, the skew port and the alarm are placed in their pins' rows, 6 um inside the core. The macros keep R0 or MX orientation, so their signal pins all face the channel and their upright Metal4 supply pins stay crossed by the Metal5 straps. Cells are kept out of the 20 um gaps beside the macros and the last 40 um of each channel at its mouth onto the center column, so that they do not crowd the wires into the channel.

Each lane slice carries its own 12 sample bits from west to east through the four stages, so the 192-bit bus never crosses itself. Stages 1 and 4 sit at the pins. Stages 2 and 3 are tied only to each other and to the fixed ends, so any place on the line between the pins costs the same wire, and the placer spreads them along it. The median of each stage lies 1,130 to 1,310 um from the west edge on both outlines, and a quarter of each stage stands west of 570 um (run record R46). Placed from that seed, every unit stays in its region, and each fit lane in its slice. Its I and Q run east in the slice to the phase unit, and its words run to the middle of the band, where each group of four lanes joins and runs south on Metal2 and Metal4 to the capture switch.

Placement shape
~~~~~~~~~~~~~~~

On the standard outline the lane band's cells fill 27 to 62% of each 100 um column from x = 200 to 1,100 um, but 16% of the column from 1,200 to 1,300 um beside the phase unit, because only the stage-4 registers, the skew port and the phase unit pull east, and under 1% of the column from 100 to 200 um (run record R46). The placer packs cells up to its target density of 0.68, which gave shorter nets and a smaller clock tree than lower densities (*Lichinga-SJM releases*, section "Placement density"). The sample bus does not pay for the shape, since its wire added up to 306 mm against 300.5 mm for straight runs from pin to pin on the standard outline (run R06, release 1.0's layout, not measured since).

SRAM read registers
~~~~~~~~~~~~~~~~~~~

Each bank's 32 read registers are placed in a region along the SRAM's pin edge, three free rows deep, which ``flow/sram_reads.tcl`` takes from the placed pin shapes and checks against the macro's orientation (the top edge of the mirrored banks of rows 1 and 3, the bottom edge of the others). Blocked rows and a mouth's keep-out are cut out, and after the timing-driven placement each register goes to the nearest free place to its pin. In the standard outline the mouths' keep-outs cover 24 ``A_DOUT`` pins (bits 29 to 31 of the west banks, 0 to 2 of the east). 240 of the 256 registers stand within 20 um of their pin, and 16 registers of covered pins 23.7 to 33.8 um away (run record R46). The floorplan check fails a register on the wrong edge of its bank or beyond 20 um, or beyond the way out of the keep-out for a covered pin, and ``make check-floorplan-read-edge-bad`` shows it failing.

Pins
~~~~

Signal pins are on Metal3 on the west and east edges and on Metal4 on the north edge, and the south edge has none. ``make pin-order`` fails when ``doc/pin_order.csv`` (``scripts/pin_order.py``) differs from the final layout. Positions are the standard outline's pin centers from the south or west end, where the order starts at 1, and bits stand in ascending order. The compact outline keeps the order at the positions of ``doc/pin_order_compact.csv`` (section "Compact outline").

=====  ==========  ==============================================  ====================
Edge   Order       Pins                                            Position (um)
=====  ==========  ==============================================  ====================
West   1 to 49     ``sample_in[0]`` to ``sample_in[48]``           728.70 to 1,015.14
West   50 to 52    ``clk``, ``sample_in[49]``, ``rst_n``           1,018.08 to 1,023.96
West   53 to 194   ``sample_in[50]`` to ``sample_in[191]``         1,026.90 to 1,868.16
East   1 to 192    ``sample_out[0]`` to ``sample_out[191]``        728.70 to 1,868.16
East   193 to 208  ``skew_value[15:0]``                            1,873.20 to 1,936.20
East   209 to 212  ``skew_phase[3:0]``                             1,940.40 to 1,953.00
East   213         ``skew_valid``                                  1,957.20
North  1 to 2      ``test_mode``, ``scan_en``                      24.96 to 29.76
North  3 to 34     ``scan_in[15:0]`` and ``scan_out[15:0]`` pairs  34.56 to 183.36
North  35 to 39    ``cfg_clk``, ``cfg_rst_n``, ``cfg_in_first``,   610.08 to 629.28
                   ``cfg_in_valid``, ``cfg_in_ready``
North  40 to 71    ``cfg_in_data[31:0]``                           634.08 to 782.88
North  72 to 103   ``cfg_out_data[31:0]``                          787.68 to 936.48
North  104 to 106  ``cfg_out_first``, ``cfg_out_valid``,           941.28 to 950.88
                   ``cfg_out_ready``
North  107         ``alarm``                                       974.88
=====  ==========  ==============================================  ====================

On the standard outline the sample pins stand 5.88 or 6.30 um apart, so the 12 pins of each phase face its slice (phase 0 at 728.70 to 794.22 um, phase 15 at 1,802.64 to 1,868.16 um), and every ``sample_out`` bit is level with the ``sample_in`` bit of the same number. The skew pins stand 4.2 um apart and the north pins 4.8 um, with the packet group above the control and bridge. The floorplan check fails when phase 0 of a sample bus is not at the south end, when a bit is out of order or missing, and when the side edges differ in order or height.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals are routed on Metal1 to Metal5, and over the macros, which block Metal1 to Metal4, on Metal5 alone. The grid uses Metal1 rails, upright TopMetal1 straps 4 um wide at a 75.6 um pitch from 10 um inside the core (20 for VDD and 21 for VSS on the standard outline), which are the supply pins, and Metal5 straps 15 um apart over the macros, so that at least two VDD straps cross the 38.8 um band of VDD! pins in both R0 and MX and others the VDDARRAY! pins. The rails reach TopMetal1 through via stacks. Metal5 straps over the standard cells were left out, because they run parallel to the rails and blocked those stacks (the grid generator stopped with PDN-0179 at every offset tried). TopMetal2 stays empty for the chip.

The static drop is limited to 3% per rail, 36 mV at 1.2 V. The limit is shared with the chip's grid, whose drop adds to the block's, so the block's figure is given against it and the rest is left to the chip. The analysis feeds the grid only where an assumed chip TopMetal2 grid, 100 um apart, crosses the TopMetal1 straps (*Lichinga-SJM integration notes*, section "Power"). The drop is 0.057% at 140 MHz and 0.066% at 160 MHz on the standard outline, and 0.093% and 0.107% on the compact one (run R46).

Compact outline
---------------

The compact outline serves the next die of the product family, which holds its two instances in less area. It keeps the RTL, netlist, pins and their order, layers, grades and limits, and changes only the die to 1,420.32 x 1,848.42 um (2,959 sites by 489 rows), 2,625,348 um2 or 82.3% of the standard die. The make variable ``OUTLINE`` picks it (``standard`` is the default). Every region, pin, strap, SRAM place, spare point and keep-out is derived from the die, and the layout settings hold one switch, the channel mouths' keep-out rule: the standard outline keeps the keep-out that spans each channel and covers 24 read pins, and the compact outline clears the read-register rows. Each outline has its own build folder, views, pin order file (``doc/pin_order_compact.csv``), feed points and sign-off configurations (``signoff/lichinga_sjm_compact.toml``, ``signoff/lichinga_sjm_compact_160.toml``).

The core is 1,380.00 x 1,803.06 um, and release 3.2's netlist fills (1,022,523 + 395,908) / 2,488,223 = 57.0% of it at the floorplan (floorplan check, run R46), and 59.4% with the 228 spare groups. The floorplan check holds the start within one point of its planned 57.0%. Note that this departs from the requirements' 46%, which no smaller die can meet, so the compact die is set by its own locked limits. The west macro column, the macro rows, the channels and the north strip's height are kept. The east macro column moves to x = 983.5 to 1,400.2 um, the center column spans x = 456.8 to 963.5 um with the engine up to y = 627.5 um, and the lane band and phase unit end at x = 1,220.2 and 1,400.2 um and at y = 1,682.1 um, under a north strip up to 1,825.7 um.

The lane slices were filled to 57.2 to 61.0% at the floorplan of the first compact layouts (run R36), so the band's global-route usage is judged before detailed routing. The mouths' keep-out blocks only the rows between the third free row level above the lower bank and the third below the upper one (channel A: 158.8 to 204.1 um, channel B: 499.0 to 544.3 um). Each read-register region then spans all 32 pins, and the floorplan check holds every read register within 20 um of its pin, measured to the center of its ``D`` pin, and fails a keep-out that covers an ``A_DOUT`` pin. The sample pins stand 4.98 um apart, the grid has 18 TopMetal1 straps for VDD and 19 for VSS, and 228 spare groups are placed.

Setup is +0.293 ns at 6.25 ns, on a fit lane's I/Q path, and +1.185 ns at 7.142 ns, and the shift mode keeps +1.887 ns at its 6.0 ns crossing bound. Hold at the fast corner is +0.028 ns, from the spectrum engine's write data into spectrum bank 3. The standard cells, spares included, fill 55.9% of the core outside the SRAMs, the global routes use 24 to 34% of each layer, and every read register stands within 17.4 um of its pin. R46's record gives these figures and the path classes of both outlines at 6.25 ns.

Speed grade: 160 MHz
--------------------

The block is signed off at 140 MHz (``clk`` at 7.142 ns), the specification's clock, and at 160 MHz (6.25 ns), the core clock of a 2.56 GS/s converter, where every crossing and asynchronous input is bounded at 6.0 ns and every other limit is kept. One RTL, one netlist synthesized at 6.25 ns and one layout of each outline serve both grades, and the standard outline is signed off by ``signoff/lichinga_sjm.toml`` and ``signoff/lichinga_sjm_160.toml``.

The constraints take the grade as ``SJM_GRADE`` (140 or 160), which sets the functional core period and the crossing bound alone, and ``make grade-config-check`` holds the two configurations equal but for the grade. ``make grade-timing`` sorts every endpoint into a path class (``scripts/path_classes.py``). CI runs the testbench at 6.25 ns, and ``make bench-periods`` at 7.142, 6.25 and 5.714 ns.

The standard outline keeps +0.347 ns of setup at 6.25 ns, in the fit lanes' difference paths, and +1.239 ns at 7.142 ns, and the shift mode +2.235 ns at its 6.0 ns crossing bound. Its hold at the fast corner is +0.057 ns, on the SRAM write side (run R46). The compact outline's figures are in section "Compact outline", and *Lichinga-SJM integration notes*, section "Outlines", gives both side by side.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers, at the slow corner with 5% OCV and 140 MHz.

======================================  =============================================  ==============================================
Path                                    Budget                                         Plan
======================================  =============================================  ==============================================
``sample_in`` to stage 1                2.9 ns outside, 4.0 ns left before setup       stage 1 within 40 um of the pins
stage 4 to ``sample_out``, skew port    3.2 ns outside, 3.7 ns left                    registers at the pins
``alarm`` register to pin               3.6 ns outside, 3.3 ns left, 50 fF load        a second register at the pin
packet ports                            10 ns outside on ``cfg_clk``, 9.4 ns left      FIFO ends behind the pins in the north strip
SRAM clock to A_DOUT to read register   5.1 to 5.4 ns access, about 1.2 ns left        register at the pins, no logic
register to A_DIN and A_ADDR            hold of 0.89 ns slow and 0.37 ns fast          one or two delay cells a pin
fit update                              one operation a stage                          37-bit subtract, shift, 36-bit add
MAC                                     three stages                                   16 x 16 multiply in two, 40-bit add in one
CORDIC iteration                        one cycle                                      one 21-bit add with a variable shift
long wires                              a register stage every 500 um                  before the switch, between north strip and
                                                                                       center column, at ``alarm``
clock crossings                         ``set_max_delay`` 7.0 ns (6.0 ns at 160 MHz)   bridge pointers and reset hand-over only
======================================  =============================================  ==============================================

The sample stages are not bound by the 500 um rule, and their hop of about 1.2 mm meets setup like every other path. The minimum input delay is 0, so hold into stage 1 rests on the input buffer and the wire, and the port registers must stay close to the mean clock arrival to keep that hold and the output budgets.

Cell library and correlation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every stage times the cells with the flow platform's copy of the slow and fast Liberty, which the sign-off command reads, and the SRAM with the kit's Liberty. The platform's copy is revision 0.1.3 (June 2025) of what the kit carries as revision 0.1.4 (November 2025). Both have the same 84 cells, their delay and slew tables agree within 0.3% and 0.7% and their setup and hold tables within 2.8 ps, and their internal power differs by up to 30%. The kit's revision gives each input capacitance a range of 6 to 25%, whose top the timer takes on late paths, so it read 0.230 ns less setup slack on release 1.0's worst setup path (*Lichinga-SJM releases*, section "Cell library and correlation in release 1.1"), which was not measured again on later layouts.

The ECO stage and the views extract with OpenROAD's extractor (``flow/extract.tcl``), the kit's rules and the LEF's via resistances, as sign-off does, and the estimates price vias at the LEF's 20 ohm a cut (4 ohm on TopVia1). The layout tool's own extractor read one layout's setup 0.09 ns worse in release 1.1 (run R08). The ECO stage agrees with sign-off within 1 ps but for the setup of ``alarm`` at the fast corner, 0.051 ns low on the standard outline and 0.050 ns low on the compact one (run R46, at 6.25 ns), because it picks the output budget's reference register by the slow corner's arrivals.

Hold margin
~~~~~~~~~~~

The hold uncertainty of 50 ps covers jitter and clock skew at sign-off, and the flow leaves it alone. Its own margin covers the change from the wires that a repair sees to the extracted ones. Hold is repaired after the clock tree and on the global routes with 0.1 ns, and on extracted wires the worst fast-corner hold comes out lower, at +0.057 ns on the standard outline and +0.028 ns on the compact one, at SRAM write pins (run R46). The ECO stage reads what sign-off reads, so its margin of 0.02 ns covers only the change that its own reroute makes, and it repairs the endpoints below it and nothing else.

Clock tree
----------

Each clock gate is moved to the middle of its registers, and the tree builder clusters the sinks under each gate by eight, the kit's fanout limit, over up to 120 um, with sg13g2_buf_4 to sg13g2_buf_16 and a repeater every 800 um on the trunk. Every leaf is an sg13g2_buf_4 (``cts_leaf_buffer``), because leaves sized by load mixed cells whose delays differ by about 0.066 ns in release 1.5's tree. Where the whole tree leaves the spectrum engine's branch spreading more than 0.03 ns at the tree stage, the builder builds that branch again alone within 0.02 ns (``cts_rebuilt_gates``), which keeps it within the project's bound of 0.05 ns after routing (``make gated-clock-skew``). Both outlines' branches spread 0.050 ns at the tree stage and are built again, the standard outline's to 0.010 ns and the compact outline's to 0.028 ns, over the 0.02 ns asked. Both stay within the bound after routing (run R46). The builder's skew bound stays at 0.15 ns, since 0.05 ns left no skew for the fit lanes' paths and cost 0.17 ns of setup in release 1.5's trial (*Lichinga-SJM releases*, section "The spectrum engine's gated clock").

After the tree is built, the leaf buffer of each SRAM's clock pin is fed from the net two levels nearer the root (``sram_clock_advance_levels``), stopping below a clock gate, the root or a net that already drives 8 loads. The SRAM keeps its own leaf and the read registers theirs. This buys read setup with write setup and read hold. ``make sram-paths`` reports both sides at both corners in both modes, and the table gives its clock lead at the slow corner and sign-off's SRAM path classes at 6.25 ns (run R46).

=========================================  ================================  ================================
SRAM clocks, slow corner                   Standard                          Compact
=========================================  ================================  ================================
moved two levels, lead on read registers   all eight SRAMs, 0.338 to         four SRAMs, 0.327 to 0.473 ns
                                           0.392 ns
moved one level, lead on read registers    none                              capture bank 2, spectrum banks
                                                                             0, 2 and 3, 0.177 to 0.262 ns
SRAM read class, setup at 6.25 ns          +0.551 ns                         +0.402 ns
SRAM write class, setup at 6.25 ns         +1.492 ns                         +1.428 ns
SRAM write class, hold at the fast corner  +0.057 ns                         +0.028 ns
=========================================  ================================  ================================

=========================================  =====================  =====================
Tree of ``clk``, slow corner               Standard               Compact
=========================================  =====================  =====================
buffers, levels                            2,185, 9               2,016, 9
latency, skew (sign-off)                   1.581 ns, 0.264 ns     1.560 ns, 0.219 ns
engine's gated branch, no derate           0.030 ns               0.029 ns
=========================================  =====================  =====================

The figures come from run R46. The clock network's power is given in section "Power". Buffers and levels are ``make clock-tree-report``'s, and latency and skew the sign-off clock check's.

Size
----

The first synthesis, at 7.142 ns, counted 49,867 cells with one MAC lane, 53,830 with two and 61,907 with four. ``MAC_LANES`` is 1, the count nearest the 31,000-cell estimate, and a transform takes 131,083 cycles (0.94 ms at 140 MHz, 0.82 ms at 160 MHz, testbench and gate-level runs of R46), within the bound of *Lichinga-SJM interface*, section "Spectrum engine". The requirements' 0.47 ms is planned with two lanes, so with one the spectra and the alarm are updated at half the planned rate. The netlist is synthesized at 6.25 ns and holds 50,973 cells and 9,964 flip-flops (run R46), within the specification's ceiling of 62,000. No function was cut for the excess over the estimate, which comes mostly from the fit lanes' 36-bit means and barrel shifters (*Lichinga-SJM releases*, section "Size of the first synthesis").

Power
-----

At the typical corner (1.20 V, 25 C) the block draws 70.59 mW at 140 MHz and 80.62 mW at 160 MHz on the testbench's workload run on the standard outline, and 70.64 and 80.67 mW on the compact one (run R46), by the sign-off power check on the final layout and netlist. The run lasts 404,486 cycles of ``clk`` at 140 MHz and 404,490 at 160 MHz with three captures and transforms back to back, and takes 204 uJ on both outlines at both grades. Glitches are not counted, and the SRAM power rests on the macro's typical view. ``make power-by-unit`` splits it by unit, charging each clock buffer to the unit that it clocks, and fails if its sums differ from sign-off's by more than 0.01 mW.

The tables below come from run R46 (``make power-by-unit``). A clock buffer or repair cell that serves several units stays in a row of its own.

===============================  ==========  ==========  ==========  ==========
Unit (mW)                        Standard,   Standard,   Compact,    Compact,
                                 140 MHz     160 MHz     140 MHz     160 MHz
===============================  ==========  ==========  ==========  ==========
fit lanes                        40.25       45.99       40.78       46.60
ingress and port registers       10.99       12.55       10.74       12.28
spectrum engine and MAC lane     10.40       11.88       10.25       11.70
phase unit                       3.20        3.66        3.15        3.60
capture switch                   0.68        0.78        0.64        0.73
configuration bridge             0.57        0.62        0.58        0.63
control                          0.46        0.52        0.43        0.50
memory self-test, idle           0.01        0.01        0.01        0.01
top and reset synchronizers      0.19        0.22        0.12        0.14
SRAMs                            0.29        0.33        0.29        0.33
clock tree of several units      3.21        3.66        3.17        3.61
repair cells of several units    0.35        0.40        0.48        0.55
total                            70.59       80.62       70.64       80.67
===============================  ==========  ==========  ==========  ==========

===============================  ==========  ==========  ==========  ==========
Sign-off group (mW)              Standard,   Standard,   Compact,    Compact,
                                 140 MHz     160 MHz     140 MHz     160 MHz
===============================  ==========  ==========  ==========  ==========
clock network                    13.40       15.30       13.32       15.20
sequential                       41.69       47.63       41.72       47.66
combinational                    15.20       17.37       15.30       17.48
SRAMs                            0.29        0.33        0.29        0.33
leakage, in the groups above     0.016       0.016       0.015       0.015
===============================  ==========  ==========  ==========  ==========

The requirements set no power figure, and the project aims at 70 mW at 140 MHz.

A clock gate draws about 11 fJ on each clock edge (release 1.1's figure), against 21.6 fJ for each flip-flop that it stops (``make power-by-unit``, run R46), so a group of N flip-flops closed in a share s of the cycles pays when N s exceeds 0.5, and every group has N s of 2 or more. The rest is work done on every sample. The fit lanes' wide difference and update registers and the 768 pass-through flip-flops load on every cycle, and the engine runs in most cycles. The largest candidate left is ``difference_shift``, 64 flip-flops that copy the static ``fit_shift`` on every cycle (0.42 mW on the standard outline and 0.44 mW on the compact one at 140 MHz, run R46).

Engineering changes
-------------------

Every build runs an ECO stage between routing and the final database (``make eco``, within ``make final`` and ``make gds``). It extracts the routed wires as sign-off does, with the capacitance spread by 12% to the maximum RC corner for the slow corner and the minimum for the fast one, and times both modes with setup and hold at both corners. A check misses below the margins of the layout settings (0.05 ns for setup, 0.02 ns for hold), and a limit misses when any pin breaks it. When nothing misses, the database passes on unchanged and the report (``5_eco.rpt``) says "nothing to fix". Otherwise the stage repairs limits, then setup, then hold, legalizes only the new and resized cells with every other cell locked, refills the rows, reroutes the nets whose pins changed or moved, extracts again and reports slack before and after. It stops on a router or antenna violation after its route and on a negative slack or broken limit after the change. Margins raised for a trial (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``) enter the stage's stamp, so you must give them to every later ``make`` call on that build folder.

Metal-only changes after tape-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change after tape-out of the base layers, those up to the contacts (Activ, GatPoly, the implants, NWell and Cont), may redraw only Metal1 to Metal5 and Via1 to Via4, and only the spare-cell groups can become its logic. The fill cells (``sg13g2_fill_1`` to ``_8``, 1.37 mm2 on the standard outline and 0.84 mm2 on the compact one, run R46) carry rails, ties and dummy active and poly, but no poly crosses active. The kit has no gate-array cells, decap cells (poly-gate capacitors) are left out of the fill because they break rule M1.b beside routed wires, and the tie cells and antenna diodes are all wired. The cells' own Metal1, the rails, TopMetal1 and the chip's TopMetal2 stay. The stage cannot keep further layers, because the router moves neighbouring wires to make room (571 unchanged nets, 51 of them clock nets, on Metal2 to Metal5 in the ECO proof of run R05), unless those nets were frozen as special wires and the frozen check listed the layers. That proof also lifted fast-corner hold from 0.054 to 0.150 ns with 2,718 buffers, which no spare grid can supply.

Spare-cell groups
~~~~~~~~~~~~~~~~~

Each spare group holds 18 cells in 257.6 um2: a scan flip-flop (``sg13g2_sdfrbpq_1``), a clock gate with test enable, two each of ``nand2``, ``nor2`` and ``mux2``, an ``a21oi``, an ``inv_2``, a ``buf_4``, a delay cell, an ``xor2``, and four ``tielo`` and one ``tiehi`` cell, so that no tie cell drives more than 8 inputs. The groups, two rows high and 35.52 um wide, stand on a grid of 209 sites by 26 rows (100.32 x 98.28 um) centred on the core, with as many points as pitches span the core. A point that falls on an SRAM or its halo, a placement blockage (the channel mouths, the gap behind SRAM rows 2 and 3, the read-register regions) or off the rows moves to the nearest clear place within half a pitch, and by up to 40 um more off a fixed cell, and a point inside an SRAM is dropped. The standard outline holds 276 groups (4,968 cells, 71,110 um2, 2.3% of the core) and the compact one 228 (4,104 cells, 58,743 um2, 2.4%).

``flow/spare_cells.tcl`` places them after the first global placement and the scan stitch, as FIRM, ``dont_touch`` cells named ``spare_cCC_rRR_KIND_N`` by grid column and row, and lists them in ``spares.txt``. Every input is tied through a tie cell of its own group and every other output is left open. The flip-flop's ``CLK`` is tied low and ``RESET_B`` high, so it is no sink of the tree and stays off the chains. The spares serve no function until a patch uses them, a deliberate exception to the requirements. Equivalence finds no compare point in them, LVS finds them with their ties, power sees leakage alone, and the floorplan check counts idle spare flip-flops apart and fails one on a chain, or a clocked one on none or two (``make check-floorplan-spare-bad``, ``make check-floorplan-clocked-spare-bad``). ``make check-spares`` recomputes the grid from the final DEF and fails a missing, incomplete or displaced group (beyond 41 um), a tie net with more than 8 loads, or an unused spare with an open or foreign input or a connected output (``make check-spares-bad``). It gives the reach of each kind, from any standard cell to the nearest unused spare along x and y, at most 125.5 um on the standard outline and 117.7 um on the compact one (run R46).

What the grid can supply
~~~~~~~~~~~~~~~~~~~~~~~~

Within about 125 um a point of the logic has 2 to 5 groups, so a patch can use 2 to 5 flip-flops and clock gates, 4 to 10 each of ``nand2``, ``nor2`` and ``mux2``, and 2 to 5 of every other kind. That serves a fix of a few gates, a missed hold or slew, or a register or two, but not a change of the size of release 1.2, which would take about 337 spares in at least 72 groups. A change of that size needs new base masks and the normal setting of the ECO stage.

The metal-only setting of the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ECO_METAL_ONLY=1`` sets the ECO stage to judge the layout against the taped-out start (``ECO_FROZEN_START``) and keep every cell, fill included. It compares every cell's master, place and orientation with the start (``scripts/compare_layouts.py``) on entry and before it writes, takes no fill out, routes again every net whose connections differ from the start's with the router held to metal bridges for antennas, and mends a remaining antenna with layer jumpers alone (``repair_antennas -jumper_only``, no ratio margin), counting every net so changed as rerouted. It repairs nothing, and stops without a database on a changed cell, a router violation, an antenna left, a negative slack or a broken limit, listing the 20 worst endpoints. ``make metal-eco`` shows it passing an unchanged start, and ``metal-eco-bad`` and ``metal-eco-added-bad`` stopping on a raised hold margin and on a buffer in a fill cell's place. A miss that no spare within reach can mend (a hold miss with no delay cell near, a patch larger than the groups around it, an antenna that jumpers do not cure) needs a functional ECO with new base masks.

Functional patch
~~~~~~~~~~~~~~~~

No tool computes a functional patch. You make it by hand as follows.

1. Write the RTL change as a patch in ``eco/``, which ``make`` applies to a copy, so that the frozen RTL and scripts still rebuild the taped-out database.
2. Synthesize the copy with the same script, so that the registers keep their names.
3. Compare the frozen netlist with the new one in the equivalence checker. The failing compare points name the registers and outputs that changed.
4. Copy the fan-in cone of each from the new netlist into the database, back to registers and ports that exist in both (register names match, gate and net names do not), or, where synthesis rebuilt a cone whole, keep the old logic at the register's pin and combine it with the new terms in a few gates. In metal, map each gate onto a spare of its kind near its load or build it from spares (an AND from a NAND and the inverter, a 4-to-1 multiplexer from three 2-to-1, a wide AND from NAND and NOR in two levels), take the spare's input off its tie net and connect its output. A spare flip-flop takes a leaf net with fewer than eight sinks as clock, a reset net of its clock where the register has a reset (else ``RESET_B`` stays on the ``tiehi``), and a place in a chain between two neighbours, and the chain list is written again. A spare clock gate takes ``CLK`` from the net before a leaf buffer, ``SCE`` from ``scan_en`` and ``GATE`` from the enable, and its ``GCLK`` drives the gated flip-flops. A patch that needs more of a kind than the groups within reach hold cannot be made in metal.
5. Leave the gates that now drive nothing in place with their inputs tied, since removing them would change the base layers.
6. Prove the patched netlist equal to the new synthesis, its sign-off netlist, run the bench on it, and after a new flip-flop run the scan shift again and time the leaf's arrival.

The ECO stage then finds the changed nets by their signature, reroutes them incrementally and reports both modes at both corners before and after. Its normal setting takes out and replaces the fill, repairs with repair_design and repair_timing, and adds diodes. The ECO has its own sign-off configuration with the block's limits and its own targets, and for a metal-only change its ``[frozen]`` table names the taped-out database and keeps the base layers, pins and outline, so that sign-off proves that no cell was added, moved, removed or resized.

Memory self-test
----------------

Release 3.0 adds a self-test of the eight SRAM macros through their own test ports (``A_BIST_*``), started and read over the packet streams (interface, section "Memory self-test"). It is a base spin: both outlines are laid out again from the RTL.

Units and nets
~~~~~~~~~~~~~~

``sjm_self_test`` is one unit at the top. It holds the March sequencer (background, element, address and the operation within the element), the registered test bus, the RUNNING and DONE flags and a copy of the eight fail bits, 47 flip-flops behind one clock gate that opens from the start until the end and in reset. Control takes the start (COMMAND bit 3) when the block is idle, ignores capture and restart commands and holds window reads while the test runs, and reads SELF_TEST. Control decides idle on its own state and the engine's, not on STATUS: a capture command counts from the cycle after its write, an armed capture until its transform ends, and a restart from the cycle after its write. A transform starts only from a written capture, which the idle rule excludes, so no transform or clear pass can start during the test.

The sequencer drives one test bus of 17 registered nets to the eight SRAM wrappers: enable, write, read, 8 address bits, two data bits (the value of the even and of the odd data bits), the check strobe and the two expected bits of a read two cycles earlier, and a clear pulse. There is no register stage at the macros. In each wrapper:

* ``A_BIST_EN``, ``A_BIST_WEN``, ``A_BIST_REN`` and ``A_BIST_ADDR`` take the bus nets directly, ``A_BIST_MEN`` is the OR of write and read (synthesis shares one gate among the eight macros), and ``A_BIST_DIN[i]`` takes the even or the odd data bit, so the 32 data pins hang on two nets;
* ``A_BIST_BM`` is tied high, as ``A_BM`` is, so every test write writes all 32 bits;
* ``A_BIST_CLK`` is on the same net as ``A_CLK``: the tree stage moves it to the leaf net of ``A_CLK`` before it advances the SRAM clocks (section "Clock tree"), so the advance moves both pins and the macro's read data leave at the same time in both modes;
* the read registers at ``A_DOUT`` take the test's read words too: their gate enable gains the bus read net, the only change on a functional path;
* the compare sits at the macro: 32 XORs of the read registers against the expected bits and an OR tree set a sticky fail flip-flop, behind a clock gate of its own that opens on the check strobe, the clear pulse and in reset. Eight fail nets return to the sequencer, which copies them into SELF_TEST at the end.

The read registers keep their regions along the pin edges. The compare, the fail flip-flop and its gate are placed freely beside them. The sequencer has no region either, and on both outlines the placer puts it in channel B beside the west macro column (run record R46).

The bus reaches pin edges up to 1,406 um (standard outline) and 1,372 um (compact) of Manhattan distance from the sequencer in one cycle, and its longest net is 1.62 mm (standard) and 1.78 mm (compact) of global route with its repeaters (run record R46), far beyond the register stage every 500 um of section "Timing budgets". The exception is taken because the bus is registered at the sequencer and captured at the macro pins with no logic between, so the cycle holds only the wire, its repeaters and the macro's setup, which the self-test class of the timing report gives: at 6.25 ns +1.244 ns on the standard outline and +1.185 ns on the compact one (run R46). A second stage would add 17 flip-flops at each macro beside the read-register regions, for no timing need.

Algorithm and fault classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test runs March C- twice, first with the data background D = 0x55555555 and then with D = 0x00000000, where "0" is D and "1" its complement:

``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)``

That is 10 operations a word, 2,560 a background and 5,120 in all, one operation a cycle in every macro at once. The last element only reads, so a macro that passes holds 0 in every word at the end, the state that a clear pass leaves in the spectrum banks. The datasheet's write and read energies (33.4 and 26.0 pJ) average 29.7 pJ an operation.

March C- detects, in every cell and between every two words in both address orders, with no premise on which cells are neighbours:

* stuck-at-0 and stuck-at-1 faults, and stuck bits of the read path up to the read registers;
* up and down transition faults;
* address decoder faults: an address that reaches no word, a word that no address reaches, an address that reaches several words, and two addresses decoded to one word;
* inversion, idempotent and state coupling faults between cells of different words (unlinked).

The background 0x55555555 and its complement write opposite values to the even and odd bits of a word, so a bridge or state coupling between an even and an odd bit of one word is detected for both polarities. Two bits of one word of equal parity are never written opposite values by the test, so coupling between them is not detected. The macro's datasheet gives a column mux of 2 and a mirrored bit order, in which bits 11 and 12 or 15 and 16 of a word can be adjacent: such pairs have opposite parity and are covered, but the datasheet does not give the mapping completely enough to claim every physically adjacent pair of a word. The test does not detect data retention faults (it has no pause), read-disturb faults that need two reads in a row, pattern-sensitive faults of a neighbourhood, or linked coupling faults. It does not exercise the macro's functional port (``A_ADDR``, ``A_DIN``, ``A_BM``, ``A_MEN``, ``A_WEN``, ``A_REN``) or the macro's input multiplexer on that side: those pins are used by every capture, transform and clear pass.

Sequence and guard cycles
~~~~~~~~~~~~~~~~~~~~~~~~~

The datasheet allows no read or write in the cycle before and the cycle after ``A_BIST_EN`` changes. Cycle n below is the cycle after clock edge n, and an operation on the bus in cycle n is made by the macro at edge n+1.

* Cycle t: a COMMAND write with bit 3 takes the register while the block is idle. No bank access runs or is in flight.
* Edge t+1: control registers the start. From cycle t+1 window reads are held and capture and restart commands are ignored, so no functional access reaches a macro from edge t+1 on.
* Edge t+2: the sequencer raises ``A_BIST_EN``, clears the fail flip-flops and DONE. Edges t+2 and t+3 see the old and the new enable with no operation.
* Edge t+4: the first operation is on the bus, made at edge t+5. Edge t+4 carries none.
* Cycle L = t+5,123: the last operation (a read) is on the bus, made at edge L+1; the read register takes it at edge L+2 and the fail flip-flop at edge L+3.
* Edge L+3: ``A_BIST_EN`` falls. Edges L+2, L+3 and L+4 carry no operation.
* Edge L+4: the sequencer copies the fail bits, drops RUNNING and raises DONE. The earliest functional access is issued in cycle L+4 and made at edge L+5.

The test takes 5,127 cycles from the cycle in which the start is taken to the first with DONE at 1: 36.62 us at 140 MHz and 32.04 us at 160 MHz. The bench checks the guard at every macro: an assertion fails on any operation at the edge before or the edge after a change of ``A_BIST_EN``, and it is seen to fail on a copy of the RTL with the lead cycles removed. ``A_BIST_EN`` has setup and hold checks against ``A_BIST_CLK`` in the macro's timing models, so its path is timed like the other bus nets, with no exception.

``rst_n`` clears every register of the test asynchronously, so ``A_BIST_EN`` can fall in any cycle, next to an operation: the words being written in that cycle may keep any value. The interface states it: the capture window is undefined until the next capture after a core reset, and the clear pass after the release writes every average.

Clocking and timing
~~~~~~~~~~~~~~~~~~~

The sequencer and the fail flip-flops run on ``clk`` behind clock gates, as every other unit does; the gates open while a test runs and in reset, so an idle test costs leakage and the gates' clock pins alone. A test read has the same advanced launch as a functional read and the same one-cycle path from ``A_DOUT`` into the read registers, which closes by the SRAM clock advance (section "Clock tree"); a test read at 6.25 ns therefore has the slack of the SRAM read class. The test adds register-to-register paths: the bus into the ``A_BIST_*`` pins, captured by the advanced clock so that setup loses the advance and hold gains it; the check strobe and expected bits into the fail flip-flops; the compare from the read registers (32 XORs and an OR tree along the 416 um pin edge); and the fail nets into the sequencer. None of them has a multicycle or false-path exception.

Hold at the fast corner into the ``A_BIST_*`` pins is the sequencer's clock-to-output and wire against the advanced clock plus the pin's hold. Where a bus net takes a short branch to a macro whose clock is advanced least, hold repair may add delay cells: the budget is up to two a driven pin, about 15 a macro and 120 in all, at the flow's 0.1 ns hold margin, as on the write data pins (section "Timing budgets").

Scan and reset
~~~~~~~~~~~~~~

Every flip-flop of the test has an asynchronous reset from the core reset and is swapped for a scan flip-flop and stitched by location like every other one, so the chains grow by the test's flip-flops (interface, section "Test"). In scan shift the gates are open and the test's registers shift at random, so ``A_BIST_EN`` and the test's enables toggle and the macros may write at random, as their functional enables already do in shift; the macros' contents are not kept through scan, and the guard rule does not hold in shift. After ``rst_n`` every register of the test is 0, so ``A_BIST_EN`` is 0 and the four-state check sees every test output known.

Cost
~~~~

Estimate before synthesis: 57 flip-flops (47 in the sequencer, 2 in control, one fail flip-flop at each macro), nine clock gates and about 500 logic cells, under 1% of the standard cells' area. Synthesis gave the 57 flip-flops and 804 cells in all in release 3.0 (run R41), counted as the growth over release 2.1's netlist. That count was not repeated on release 3.2's netlist, whose growth also holds the change of STATUS bit 0. Idle, the test draws the leakage of its cells, the clock pins of its gates and the switching of the XOR trees on functional reads, under 0.1 mW. While it runs, all eight macros make one operation a cycle: 29.7 pJ an operation is 33.3 mW at 140 MHz and 38.1 mW at 160 MHz for the macros alone, and the block about 96 and 109 mW, since the lanes and the pass-through go on while the engine and captures stop. The measured figures of both layouts are in section "Open items", under "Power". The sign-off power and IR checks use the workload's activity, with the test idle; ``make self-test-power`` gives the power and the static drop of the routed layout with the test's activity, and the run record gives its figures.

Checks
~~~~~~

* The block's bench runs a test on fault-free macros at 7.142 and 6.25 ns, checks that every macro passes, the test time and the banks' contents after it, and then a capture, a transform and window reads against the model; and one fault run a fault class a macro (stuck-at-0 and stuck-at-1 bit, up and down transition, two addresses decoded to one word), each failing that macro alone. The faults are put into the macro's simulation model from the bench, by its hierarchical path.
* ``make release-compare`` runs release 2.1's bench on release 2.1 and on this RTL side by side with the test never started, and proves each changed unit equal to release 2.1 from reset with the test held idle, the top after a proof that its self-test stays idle from reset under the interface's reset rule. From release 3.2 the proofs read release 2.1 with its STATUS bit 0 given release 3.2's term, and the bench runs side by side allow bit 0 to read 1 where release 2.1 reads 0 outside a transform, the one difference of release 3.2 at the ports.
* Timing reports the test's paths as a class of their own; the layouts are judged at global route at the macro edges before detailed routing.

Open items
----------

Nothing fails against the locked limits or the project's own checks (run R46). These points stay open, and the README lists each in a line.

Compact outline's starting utilization
  57.0% at the floorplan and 59.4% with its spares (run R46), against the requirements' 46%, which no smaller die can meet (section "Compact outline").

Clock latency
  1.581 ns on the standard outline and 1.560 ns on the compact one, where the tree builder made 9 levels on both (run R46). The one leaf cell cost about 0.05 to 0.1 ns on release 2.0's placement (*Lichinga-SJM releases*, section "The clock tree of release 2.0"), and the SRAM clock advance loads nets near the root (section "Clock tree").

Power
  70.59 mW and 70.64 mW at 140 MHz on the two outlines with the self-test idle (run R46), over the 70 mW aimed at (section "Power"). While the self-test runs, the block draws 99.81 and 113.81 mW at 140 and 160 MHz on the standard outline and 100.01 and 114.03 mW on the compact one (``make self-test-power`` on R46's layouts), for 37 us or less (section "Memory self-test").

Hold at the fast corner
  +0.057 ns on the standard outline's SRAM write side, from the spectrum engine's bank address into spectrum bank 3, and +0.028 ns on the compact outline's, from the spectrum engine's write data into spectrum bank 3 (run R46), which sign-off passes and the ECO stage's margin leaves alone.

Read registers behind the keep-outs
  On the standard outline the keep-outs cover 24 ``A_DOUT`` pins, and 16 of their read registers stand 23.7 to 33.8 um from their pins (run record R46); the compact outline's keep-outs cover none (section "SRAM read registers").

Spare cells
  The spares serve no function until a patch uses them, and cannot take a change of release 1.2's size. No patch has used a spare clock gate, and no failure case makes an antenna that jumpers would mend.

Mutant survivors
  In all four configurations of run R46 the default draw catches 28 of 30 by the block's own bench, which binds at a release, and 29 of 30 with the clock-gate activity bench, which a record run adds. The control draw catches 20 of 20, and one mutant of the default draw is proved equivalent. The default draw's two survivors at the release bar are the MAC lane's ``imag_product`` never reset, which reaches no port and is proved equal from reset (``make mutant-reset-proofs``), and the schedule gate's enable held open (``capture_step[3]`` stuck at 1, the row of ``tb/pending``), which only the clock-gate activity bench catches, a bench that the release bar leaves out. Control's mutant 108, a spectrum-bank read granted while the engine uses the bank, is caught at both grades because the bench's spectrum reads during a transform start at every phase of the engine's bank schedule, and ``make mutant-read_grant_busy`` holds the workload run to that catch at 7.142 and 6.25 ns. Mutants of other draws in the capture grant and MAC saturation fall only to unit benches.

MASKED_OVER timing
  STATUS bit 6 can read 1 a cycle before bit 5 would for an unmasked phase (*Lichinga-SJM interface*, section "Address map").

Memory self-test
  The test does not detect coupling between two bits of equal parity in one word, retention, read-disturb or linked faults, and does not reach the macros' functional port (section "Memory self-test"). Its fault runs need probes in the macro model, so they run in CI (``make bench-self-test``) and not in sign-off's bench. The proof of the top against release 2.1 in ``make release-compare`` holds in functional mode, with bit 3 of every request word at 0 and each reset held as *Lichinga-SJM interface*, section "Resets", requires (``tests/release_compare/README.rst``).

Configuration reset shorter than the rule
  A ``cfg_rst_n`` pulse too short for the core domain to see puts the request FIFO's pointers out of step, and the core can then read request words that no write has reached since power-up. The proof of the top's idle self-test fails that way when the resets after the first are left free. The interface's rule of 80 ns, four cycles of ``cfg_clk`` with both clocks running, excludes it, and the block does not detect a shorter pulse.

STATUS bit 0 in the bench runs
  The busy_edges run reads STATUS in every cycle only through a probe that ``make bench`` compiles in. The sign-off command's bench may not reach inside the design, so there, and in its mutant and gate-level runs, the run judges its STATUS reads at the ports alone, which catch a fault of one cycle only when a read falls in that cycle. In the case of a clear pass the probe does not see the 3 or 4 cycles in which the decoder takes the restart write. In the bench runs side by side with release 2.1, bit 0 may read 1 wherever release 2.1 shows neither bit 0 nor a transform, and no run reads STATUS in the cycle before a transform starts; only the proofs hold bit 0 to its exact term.

Cell library revision
  The kit's revision 0.1.4 read 0.230 ns less setup slack than the revision 0.1.3 that sign-off reads, on release 1.0's worst ECO path (*Lichinga-SJM releases*, section "Cell library and correlation in release 1.1"), and was not tried on later layouts (section "Cell library and correlation").

RTL freeze
----------

The RTL was frozen at commit 9f4384c for release 1.0, and from then on the standard outline is fixed and coverage and mutants run in CI. A later change of the RTL must show with ``make release-compare`` that every bench output equals the release before in every cycle, or name the outputs that it changes. The RTL of release 2.1 equals release 1.5's file for file.
