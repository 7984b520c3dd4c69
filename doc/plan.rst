Lichinga-SJM plan
=================

Lichinga-SJM watches the sampling clocks of one converter core of the 16-way interleaved ADC. Every cycle of the 140 MHz core clock it takes sixteen 12-bit samples, one per phase, on its west edge and passes them on unchanged four cycles later on its east edge, where the skew corrector takes them. A pilot tone at (n + 1/4) times the 140 MS/s sub-converter rate is injected ahead of the track-and-holds, so each phase sees the pilot advance by a quarter period from one sample to the next. Each phase fits that pilot. The fit gives the phase's static skew, which leaves on the skew port, and a timing residual at the pilot's zero crossings, from which the block keeps averaged jitter spectra and raises an alarm.

The block is hardened as one flat macro on IHP SG13G2 with eight 256x32 single-port SRAMs. This plan gives its structure, schedules, floorplan and clocking. What you see at the ports and registers, bit for bit, is specified in *Lichinga-SJM interface*, and the rules given there are not repeated here.

Data flow and units
-------------------

Stage 1 of the pass-through feeds all sixteen fit lanes. Each lane keeps four quadrant means, from which it forms I and Q for the phase unit and residuals for the capture switch. The switch writes the residual words into the four capture banks. After each capture the spectrum engine transforms the stored residuals, averages their power spectra in the four spectrum banks and compares the band power with the threshold. Control packets cross from ``cfg_clk`` to ``clk`` in the bridge, and the decoder, register file and memory read port all run on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 54

   * - Unit
     - Modules
     - Count
     - Function
   * - Pass-through
     - ``sjm_ingress``
     - 1
     - four 192-bit register stages from ``sample_in`` to ``sample_out``, and the 32-bit sample counter
   * - Fit lane
     - ``sjm_fit_lane``
     - 16
     - quadrant means, I and Q, residuals at the zero-crossing quadrants, packing of two residuals a word
   * - Capture switch
     - ``sjm_capture``
     - 1
     - fixed-schedule lane-to-bank switch, write addressing, access to the capture banks
   * - Phase unit
     - ``sjm_phase``, ``sjm_cordic``
     - 1
     - snapshot of I and Q, vectoring CORDIC, removal of the nominal phase and the all-phase mean, scaling, skew port
   * - Spectrum engine
     - ``sjm_spectrum``, ``sjm_mac_lane``
     - 1
     - ``MAC_LANES`` direct-DFT lanes, power, averaging, clear pass, band power, alarm
   * - Control
     - ``sjm_control``
     - 1
     - packet decoder, register file, memory read port, response framer
   * - Bridge
     - ``sjm_cfg_bridge``, ``sjm_async_fifo``
     - 1
     - request and response FIFOs between ``cfg_clk`` and ``clk``, reset hand-over
   * - Wrappers
     - ``sjm_sram_256x32``, ``sjm_clock_gate``, ``sjm_sync``, ``sjm_reset_sync``
     -
     - SRAM macro, clock gate cell, bit synchronizer, reset synchronizer

``MAC_LANES`` is a parameter of the top, ``lichinga_sjm``. It may be 1, 2 or 4, and 2 is planned. It must divide 64 so that every group of bins ends on the last bin of a phase, and elaboration refuses any other value with that reason.

Arithmetic formats
------------------

All values are two's complement unless marked unsigned. Shifts truncate, saturation happens only where the table says so, and the twiddles are rounded to nearest. The reference model does the same, so RTL and model agree bit for bit.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 48

   * - Quantity
     - Bits
     - Fraction
     - Notes
   * - sample x
     - 12
     - 0
     -
   * - quadrant mean m0 to m3
     - 36
     - 24
     - 12 integer bits
   * - difference d
     - 37
     - 24
     - ``(x << 24) - m_q``
   * - I and Q
     - 19
     - 6
     - upper bits of ``m0 - m2`` and ``m3 - m1``
   * - residual
     - 16
     - 4
     - upper bits of d, negated at a falling crossing, then saturated
   * - CORDIC x and y
     - 21
     - 6
     -
   * - CORDIC angle z, phase
     - 16
     -
     - one turn is 65,536
   * - skew
     - 16
     -
     - saturated
   * - twiddle
     - 16
     - 14
     - quarter-wave table
   * - product, accumulator
     - 32, 40
     -
     -
   * - power P, average A
     - 32
     -
     - unsigned
   * - band power
     - 38
     -
     - unsigned, cannot wrap

The means carry 24 fraction bits because the update step ``d >>> FIT_SHIFT`` must resolve much less than one sample LSB at every FIT_SHIFT. The step truncates, so a mean with 12 fraction bits resolves the input only to ``2^(FIT_SHIFT-12)`` sample LSB. At FIT_SHIFT = 12 a quadrant whose samples average 100.9 would keep a mean of 100.0, and the phase would be off by about 4 mrad (0.6 ps at a 1.015 GHz pilot). With 24 fraction bits the resolution is ``2^(FIT_SHIFT-24)`` sample LSB, at most 1/4,096. The wider means, differences and shift stage cost about 1,150 flip-flops across the sixteen lanes. I, Q and the residual are taken from the upper bits, so nothing downstream grows.

The CORDIC needs 21 bits because its gain of 1.647 acts on the length of the vector, which can be 1.414 times either input. I and Q reach 2^18, so x can grow to 2^18 x 1.414 x 1.647 = 610,000, which overflows the 524,287 of a 20-bit value. Note that I = Q = 262,080 wraps a 20-bit datapath at iteration 2.

Two limits of the specification can never be reached, so they need no logic. A DFT sum has 128 products of at most 2^29 and stays within 2^36, well inside the 40-bit accumulator. ``re'^2 + im'^2`` is at most 2^31 and fits the unsigned 32 bits of P. The RTL may leave out both saturations, and the testbench cannot exercise them.

Schedules
---------

Time is counted in samples as *Lichinga-SJM interface*, section "Time base", defines it. Sample n is in stage 1 in cycle n and lies in quadrant n mod 4, and four samples from a multiple of 4 form a frame.

Fit update
~~~~~~~~~~

Each lane updates the mean of the current quadrant over three register stages. Sample n of quadrant q moves as follows.

=========  ==========  ===========================================================
Cycle      Stage       Work
=========  ==========  ===========================================================
n          difference  ``d = (x << 24) - m_q``, registered with the current FIT_SHIFT
n+1        shift       ``d >>> FIT_SHIFT``, registered
n+2        sum         ``m_q + step`` written into m_q at the end of the cycle
n+4        difference  the next sample of quadrant q reads the updated m_q
=========  ==========  ===========================================================

A mean is written at the end of cycle n+2 and read next in cycle n+4, so the pipeline has no hazard and needs no bypass. FIT_SHIFT travels with d because the specification applies a register write from the same sample on in every lane.

Each mean has its own clock gate. The gate of m_q opens in the write-back cycle, which is quadrant (q + 2) mod 4, and never in quadrant q itself. The depth of three stages is fixed, because any other depth moves the cycle in which every gate must open.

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

No residual is lost. Every lane finishes exactly one word a frame, and the four banks offer exactly sixteen write slots a frame, one for each lane. Each register on the way is loaded once a frame and holds its word for the whole frame in which the next stage takes it, so a word is never overwritten before it is written, whatever its slot. The banks write in 256 consecutive cycles. Nothing else can use them at that time, because a capture never overlaps a transform and a control read of the capture window waits for the capture to end. The two-frame offset is the same for every lane, and it leaves room for the register stage that the long path from the lane band needs.

The quadrant pair and the four crossing signs are taken from I and Q of sample S-8 and held for the window, so control arms the capture 16 cycles ahead of S.

Transform
~~~~~~~~~

A transform starts after the last write of a capture. For each phase, the MAC lanes work through the 64 bins in groups of ``MAC_LANES``, lane l taking bin ``group * MAC_LANES + l``. All lanes share one residual a cycle. One capture-bank word holds two residuals, so the engine reads a word every other cycle and leaves the other cycle to control reads. Each lane multiplies in two stages and accumulates in one.

==================================  ======================================
Step                                Cycles
==================================  ======================================
one group of bins                   128
one phase                           64 / MAC_LANES groups
sixteen phases                      16 x 64 / MAC_LANES x 128 = 131,072 / MAC_LANES
fill and drain                      at most 64
==================================  ======================================

The next group starts in the cycle after the last MAC of the previous one, so each lane hands its finished sums to the power and averaging stage while it starts the next group. With two lanes a transform takes 65,536 cycles plus fill and drain, 0.47 ms at 140 MHz.

The average of bin k of phase p is kept in spectrum bank k mod 4 at address ``p * 16 + k / 4``. The lanes of one group therefore always write different banks, and each bank sees at most one read and one write of an average every 128 cycles. The remaining cycles serve control reads. The band power of a phase is summed as its bins are averaged and compared with BAND_THRESHOLD when the phase ends.

After ``rst_n`` is released, and on an averaging restart, a clear pass writes zero to all 1,024 averages in 256 cycles, four banks in parallel. A restart that arrives during a transform is held until the transform ends. Its clear pass then runs before the next transform.

Phase unit
~~~~~~~~~~

Every ``max(SKEW_INTERVAL, 512)`` samples all sixteen lanes copy I and Q in the same cycle. The CORDIC then takes one lane after another, with a load cycle that rotates the vector into the first quadrant and presets the angle, followed by 16 iterations, one a cycle. A round of the CORDIC takes 16 x 17 = 272 cycles.

As each lane's angle comes out, the unit subtracts the nominal phase, forms the difference to lane 0 and adds it to the running sum. The mean, the scaling by SKEW_SCALE and the port register follow the last lane. The specification fixes the delay from the copy after sample n to the result of phase 0 at 300 cycles, so phase p leaves in cycle n + 300 + p. That delay covers the 272 CORDIC cycles and the few cycles of mean and scaling, and it keeps the port timing independent of the internal pipeline. A round ends at n + 315, well before the next copy, which comes 512 samples later at the earliest, so rounds never overlap.

The differences are taken to lane 0 before the mean because the pilot's phase against the quadrant counter is arbitrary. A raw error can sit near half a turn and wrap, while the differences between lanes stay small.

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

Every macro is an RM_IHPSG13_1P_256x32_c2_bm_bist behind ``sjm_sram_256x32``. The wrapper ties the BIST inputs off, ties A_DLY high as the macro's datasheet asks, ties the bit mask A_BM high, and joins VDDARRAY! to VDD. It registers A_DOUT in flip-flops that are placed at the macro's pins.

The read side is bound by the access time. At the slow corner the macro needs 5.1 to 5.4 ns of the 7.142 ns period, so no logic may sit between A_DOUT and its register. The write side is bound by hold instead. A_DIN and A_ADDR need 0.89 ns of hold at the slow corner and 0.33 to 0.37 ns at the fast one, against a flip-flop clock-to-output of about 0.3 and 0.14 ns. Each of the about 320 write-side pins therefore gets one or two delay cells, and the channels keep room for about 600 of them. The flow repairs hold with a margin of 0.1 ns to avoid a miss after extraction.

The macros have no reset, so their contents are unknown at power-up. The spectrum banks get the clear pass. The capture banks are not cleared, and their words are defined once the first capture has written them.

Clocks, resets and test
-----------------------

=============  ==========  ========  =================  =================  ============
Clock          Functional  Shift     Setup uncertainty  Hold uncertainty   Pin
=============  ==========  ========  =================  =================  ============
``clk``        7.142 ns    40 ns     0.21 ns            50 ps              west, middle
``cfg_clk``    20 ns       40 ns     0.6 ns             50 ps              north
=============  ==========  ========  =================  =================  ============

Setup is closed at the slow corner (1.08 V, 125 C) and hold at the slow and fast (1.32 V, -40 C) corners, with 5% OCV on cells and wires. The SRAM's fast view is characterized at -55 C. Power, IR drop and clock slew are judged at the typical corner.

The two clocks are asynchronous. Only the bridge crosses between them. The Gray-coded pointers of its two FIFOs pass through three-stage synchronizers, and each reset passes into the other domain through a two-stage synchronizer. Every crossing is bounded by ``set_max_delay`` of 7.0 ns with the clock latencies ignored, so a Gray pointer never skews by more than a ``clk`` period.

Each reset asserts asynchronously in its own domain and is released through ``sjm_reset_sync``. In the other domain its assertion and its release are both seen through the synchronizer, and they act there as a synchronous clear. An asynchronous clear would strike registers that feed live logic of the running domain, such as the decoder strobes into the register file. Because the pointers cross through three stages and the clear through two, a clear always reaches a FIFO half before the other half's cleared pointer does, and no stale word is read. The pass-through registers have no reset, so samples keep flowing while the monitor is in reset. The outcome of each reset is given in *Lichinga-SJM interface*, section "Resets".

Every flip-flop is a scan flip-flop. Sixteen chains are stitched by location after the first global placement, chains 0 to 14 on ``clk`` and chain 15 on ``cfg_clk``. No chain mixes clocks, so no lock-up latch is needed, and no chain ends on the first stage of a synchronizer. With ``test_mode`` high the reset synchronizers pass the reset pins, and ``scan_en`` drives the test enable of every clock gate. In shift both clocks run at 25 MHz.

The registers of ``sample_in`` and ``sample_out`` stand in one column along each edge, 2 mm long. Each column has a clock branch of its own. A buffer at the middle of the column, 20 um inside it, takes ``clk`` from the port and drives only the column's registers, and the tree builder balances the branch behind it against the rest of the tree. When those registers shared leaves with the logic inside, the west column hung on branches of 13 and 14 levels and its registers were clocked up to 0.059 ns apart (R04's layout, with extracted wires), against the project's limit of 0.143 ns (2% of the period). With a branch per column they are clocked within 0.005 ns on the west edge and 0.012 ns on the east edge (R09).

Clock gates are sg13g2_slgcp_1 cells behind ``sjm_clock_gate``, 196 in all, 188 on ``clk`` and 8 on ``cfg_clk``. They are instantiated for the four means of every lane (64 gates, each open in its write-back cycle), the phase unit and the spectrum engine (closed while they are idle), the capture word registers and the register file, and since release 1.1 for the load-enable registers of the bridge, control, the spectrum engine, the capture switch and the lanes, and for the SRAM read-data registers (section "Power"). Each gate takes ``scan_en`` as its test enable and opens while ``rst_n`` is low. Synthesis infers none.

Floorplan
---------

The outline was derived from the synthesized area and fixed at RTL freeze. The netlist of that freeze holds 1,004,740 um2 of cells, with every flip-flop counted as its scan twin, and the eight macros of 416.64 x 118.78 um add 395,908 um2. At the starting utilization of 46% the core needs (1,004,740 + 395,908) / 0.46 = 3,044,888 um2. With a die 1.3 times as tall as it is wide and 20 um between core and die on every side, ``(W - 40) (1.3 W - 40) = 3,044,888 um2`` gives a width of about 1,566 um. Snapped to whole sites (0.48 um) and rows (3.78 um), the die is 1,565.76 x 2,037.42 um and the core 1,525.44 x 1,992.06 um, of which 46.1% is used at the floorplan.

Across the core, two columns of macros take 416.64 um each. With 20 um gaps on the inner side of both columns the center column is 652.2 um wide. From the south, four rows of two macros take 4 x 118.78 um, two channels of 81.6 um and one gap of 21.1 um, 659.3 um in all, where the channels and gap are rounded up to whole rows. A 40 um gap above the top row separates the macros from the lane band. The north strip was planned at 100 um, but the floorplan grows it until the control logic fills no more than 45% of it, which gives 143.6 um. The lane band takes the remaining 1,145.3 um, or 71.6 um a phase.

Coordinates are in um from the lower-left corner of the die.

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

The regions above the macros guide the first global placement only and are removed before the timing-driven placement. Kept as fences, they pushed the repair buffers of nets that leave a region into the macro channels, and legalization failed in a region that timing-driven placement had grown. Placed from that seed, the lane band keeps phase 0 at the south, the phase unit in the east column, control in the north strip and the spectrum engine between the macro columns. The registers of the sample, skew and alarm ports are placed in their pins' rows, 6 um inside the core.

The macros keep R0 or MX orientation. Their signal pins all lie on one long edge, which faces the channel, and their upright Metal4 supply pins stay crossed by the Metal5 straps. Cells are kept out of the 20 um gaps beside the macros and out of the last 40 um of each channel where it opens onto the center column, so that the wires into the channel are not crowded by cells.

Each lane slice carries its own 12 sample bits from west to east through the four stages, so the 192-bit bus never crosses itself. Stage 1 sits at the west pins and stage 4 at the east pins. Stages 2 and 3 are tied only to each other and to the fixed ends, so every place on the straight line between the pins costs the placer the same wire, and it leaves them side by side about 1,200 um from the west edge. The hop from stage 1 is therefore about 1.2 mm, which still meets setup like every other path. The fit lane sits in its slice. Its I and Q run east in the slice to the phase unit, and its words run to the middle of the band, where each group of four lanes joins and runs south on Metal2 and Metal4 to the capture switch.

Placement shape
~~~~~~~~~~~~~~~

The cells gather in the west and middle of the lane band, and a strip of about 300 um along the east edge stays almost empty (see the layout picture in the repository's README). Stage 1 feeds all sixteen lanes from the west pins and the capture switch draws their words south, while only the 192 stage-4 registers, the skew port and the phase unit pull east. The placer packs cells up to its target density while the core is used to 48%, so about a third of the lane band is left over, and it ends up where the pull is weakest.

The sample bus does not pay for that shape. Its wire between registers adds up to 306 mm against 300.5 mm for straight runs from pin to pin, 2% more, and its port registers have a clock branch of their own (section "Clocks, resets and test"). Spreading the cells over the strip did not help either. Lower placement densities lengthened every net and the clock tree, and a higher one shortened them. The figures below come from trial layouts of the same netlist at the routed stage, before the ECO stage, which the record of run R06 lists.

=======================  ==============  ==============  ==============
Placement density        0.52            0.60            0.68
=======================  ==============  ==============  ==============
routed wire              3,608 mm        3,554 mm        3,401 mm
sample bus               309.4 mm        306.8 mm        306.1 mm
clock buffers of clk     3,462           3,225           2,829
clock tree wire          277.9 mm        276.4 mm        254.6 mm
setup slack, routed      +0.69 ns        +0.74 ns        +0.79 ns
=======================  ==============  ==============  ==============

The flow places at a density of 0.68. At 0.60 and 0.68 the sign-off timer read setup slacks of +0.746 and +0.828 ns and fast-corner hold slacks of +0.037 and +0.053 ns, before the ECO stage lifted the hold (section "Engineering changes"). Fences for the lane slices were not tried again, because the seed regions already put each slice in its place and the fences failed legalization in the first layouts.

Pins
~~~~

Pins on the west and east edges are on Metal3 and those on the north edge on Metal4. The south edge has no signal pins. The supply pins are the TopMetal1 straps given under "Layers and power grid", and they are not listed here.

The table is generated from the final DEF by ``scripts/pin_order.py``. ``make pin-order`` runs it and fails when ``doc/pin_order.csv``, which lists the edge, layer, position and order of every signal pin, differs from the layout. Positions are pin centers in um from the south end of the west and east edges and from the west end of the north edge. The order counts from 1 at the south or west end, and bits are placed in ascending order along each group.

.. list-table::
   :header-rows: 1
   :widths: 10 10 44 10 26

   * - Edge
     - Order
     - Pins
     - Layer
     - Position (um)
   * - West
     - 1 to 49
     - ``sample_in[0]`` to ``sample_in[48]``
     - Metal3
     - 728.70 to 1,015.14
   * - West
     - 50
     - ``clk``
     - Metal3
     - 1,018.08
   * - West
     - 51
     - ``sample_in[49]``
     - Metal3
     - 1,021.02
   * - West
     - 52
     - ``rst_n``
     - Metal3
     - 1,023.96
   * - West
     - 53 to 194
     - ``sample_in[50]`` to ``sample_in[191]``
     - Metal3
     - 1,026.90 to 1,868.16
   * - East
     - 1 to 192
     - ``sample_out[0]`` to ``sample_out[191]``
     - Metal3
     - 728.70 to 1,868.16
   * - East
     - 193 to 208
     - ``skew_value[0]`` to ``skew_value[15]``
     - Metal3
     - 1,873.20 to 1,936.20
   * - East
     - 209 to 212
     - ``skew_phase[0]`` to ``skew_phase[3]``
     - Metal3
     - 1,940.40 to 1,953.00
   * - East
     - 213
     - ``skew_valid``
     - Metal3
     - 1,957.20
   * - North
     - 1
     - ``test_mode``
     - Metal4
     - 24.96
   * - North
     - 2
     - ``scan_en``
     - Metal4
     - 29.76
   * - North
     - 3 to 34
     - ``scan_in[0]`` to ``scan_in[15]`` and ``scan_out[0]`` to ``scan_out[15]``, in pairs
     - Metal4
     - 34.56 to 183.36
   * - North
     - 35
     - ``cfg_clk``
     - Metal4
     - 610.08
   * - North
     - 36
     - ``cfg_rst_n``
     - Metal4
     - 614.88
   * - North
     - 37
     - ``cfg_in_first``
     - Metal4
     - 619.68
   * - North
     - 38
     - ``cfg_in_valid``
     - Metal4
     - 624.48
   * - North
     - 39
     - ``cfg_in_ready``
     - Metal4
     - 629.28
   * - North
     - 40 to 71
     - ``cfg_in_data[0]`` to ``cfg_in_data[31]``
     - Metal4
     - 634.08 to 782.88
   * - North
     - 72 to 103
     - ``cfg_out_data[0]`` to ``cfg_out_data[31]``
     - Metal4
     - 787.68 to 936.48
   * - North
     - 104
     - ``cfg_out_first``
     - Metal4
     - 941.28
   * - North
     - 105
     - ``cfg_out_valid``
     - Metal4
     - 946.08
   * - North
     - 106
     - ``cfg_out_ready``
     - Metal4
     - 950.88
   * - North
     - 107
     - ``alarm``
     - Metal4
     - 974.88
   * - South
     -
     - none
     -
     -

The 192 sample pins are spread over the lane band on the Metal3 tracks, 5.88 or 6.30 um apart, so the 12 pins of each phase face that phase's slice. Phase 0 (``sample_in[0]`` to ``sample_in[11]``) takes 728.70 to 794.22 um, and phase 15 takes 1,802.64 to 1,868.16 um. ``clk`` and ``rst_n`` stand at half the die height with ``sample_in[49]`` between them. The east edge has no pin at those two heights, so every ``sample_out`` bit is level with the ``sample_in`` bit of the same number. The skew port follows the samples at the north end of the east edge, 4.2 um apart. On the north edge the pins stand 4.8 um apart. The scan group is at the west end, and the packet group is centered on the edge above the control and bridge, with ``alarm`` 24 um east of it. The scan pins need no particular place, because the chains are stitched after placement and shift at 25 MHz.

The floorplan check (``make check-floorplan``) fails when phase 0 of either sample bus is not at the south end of its edge, when a bit is out of order or missing, and when the west and east edges differ in order or height.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals are routed on Metal1 to Metal5. The macros block Metal1 to Metal4, so wires cross them only on Metal5. The power grid uses Metal1 rails along the rows, upright TopMetal1 straps, which are the block's supply pins, and Metal5 straps over the macros. Over each macro the Metal5 straps stand 15 um apart, so that at least two VDD straps cross the 38.8 um band of VDD! pins at the pin edge in both R0 and MX, and others cross the VDDARRAY! pins above it. The rails reach TopMetal1 through via stacks. Metal5 straps over the standard cells were planned but left out, because Metal5 runs parallel to the rails and its straps blocked those via stacks (the grid generator stopped with PDN-0179 at every offset tried). TopMetal2 stays empty for the chip.

The power was estimated at about 40 mW at the typical corner and is about twice that, as section "Power" explains by unit. The static drop is limited to 3% of the supply per rail, 36 mV at the typical 1.2 V. The analysis feeds the grid only where an assumed chip TopMetal2 grid crosses the TopMetal1 straps. The assumed pitch is given in *Lichinga-SJM integration notes*, section "Power".

Timing budgets
--------------

Port budgets count from the mean clock arrival at the registers. The figures are for the slow corner with 5% OCV.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Path
     - Budget
     - Plan
   * - ``sample_in`` to stage 1
     - 2.9 ns outside, 4.0 ns left before setup
     - stage 1 within 40 um of the pins
   * - stage 4 to ``sample_out``, skew registers to pins
     - 3.2 ns outside, 3.7 ns left for clock-to-output and wire
     - registers at the pins
   * - ``alarm`` register to pin
     - 3.6 ns outside, 3.3 ns left, 50 fF load
     - a second register at the pin
   * - packet ports
     - 10 ns outside on the 20 ns ``cfg_clk``, 9.4 ns left
     - FIFO ends behind the pins in the north strip
   * - SRAM clock to A_DOUT to read register
     - 5.1 to 5.4 ns access, about 1.2 ns left for wire and setup
     - register at the pins, no logic
   * - register to A_DIN and A_ADDR
     - hold of 0.89 ns slow and 0.37 ns fast
     - one or two delay cells a pin, 0.1 ns hold margin
   * - fit update
     - one operation a stage
     - 37-bit subtract, shift, 36-bit add
   * - MAC
     - three stages
     - 16 x 16 multiply in two, 40-bit add in one
   * - CORDIC iteration
     - one cycle
     - one 21-bit add with a variable shift
   * - long wires
     - a register stage every 500 um
     - one stage in the band on the way to the capture switch, stages between the north strip and the center column, the alarm register at its pin. The sample stages are not bound by this rule, and the hop of about 1.2 mm from stage 1 to stage 2 meets setup like every other path (section "Placement shape")
   * - clock crossings
     - ``set_max_delay`` 7.0 ns (6.0 ns in the 160 MHz grade)
     - bridge pointers and reset hand-over only

The minimum input delay is 0, so hold into stage 1 rests on the input buffer and the wire. The port registers must stay close to the mean clock arrival to keep that hold and the output budgets.

Cell library and correlation
----------------------------

Synthesis, every layout stage, the ECO stage and the views time the cells with the flow platform's copy of the slow and fast Liberty, the files that the sign-off command times. The SRAM is timed with the kit's Liberty everywhere. Release 1.0 timed the cells with the kit's own Liberty, and its ECO stage then read setup 0.236 ns below sign-off on the same database.

The two files are two revisions of one characterization:

================================  ==============================  ==============================
Property                          Kit                             Flow platform's copy
================================  ==============================  ==============================
revision                          0.1.4 (November 2025)           0.1.3 (June 2025)
cells, pins, functions, areas     84 cells                        the same
delay and slew tables             within 0.3% and 0.7%            reference
setup and hold tables             within 2.8 ps                   reference
input capacitance range           6 to 25% around the nominal     equal to the nominal
internal power                    up to 30% apart                 reference
================================  ==============================  ==============================

The timer takes the top of a pin's capacitance range on late paths and the bottom on early ones, so the kit's revision loads each gate of a late path with 0.3 to 1.9 fF more. On release 1.0's worst ECO path, 33 cells of a fit lane, that came to 0.230 ns. With the range lines taken out, the kit's files time the release 1.0 layout exactly as sign-off does.

Note that the platform's copy is the older revision. The kit's release notes for 0.1.4 say that the cells were characterized again to fix typos in SDF conditions, and that timing and power values can differ because of newer characterization tools. The platform's files show the state before that change (single ``&`` in ``sdf_cond``, no ``sdf_edges``, the old footprints), and the flow platform's own configuration takes them. Nothing found here shows that their timing is wrong. It is, however, more optimistic than the newer revision by about 0.2 ns on the worst setup path, so a move to revision 0.1.4 would cost about that much setup slack, which the layout of release 1.1 has (+0.849 ns). The block is signed off with the library that the sign-off command reads.

The ECO stage and the views extract the routed wires with OpenROAD's extractor (``flow/extract.tcl``), with the kit's rules and the LEF's via resistances, as sign-off does. The layout tool's own extractor read the slow-corner setup of one layout 0.09 ns worse than sign-off. The estimates of placement and global routing price vias at the LEF's 20 ohm a cut (4 ohm on TopVia1), where the platform's setting took a tenth of that.

The ECO stage and sign-off read the same database as follows. The setup rows hold the worst of setup, recovery and output checks, and the hold rows the worst of hold, removal and output hold, since the stage reports one worst slack for each side. Release 1.0's fast-corner setup (t) was not in its ECO report and was timed afterwards with the stage's library and parasitics.

=====  ======  =====  =============  =============  ========  =============  =============  ========
Mode   Corner  Check  1.0 ECO (ns)   1.0 sign-off   ECO -     1.1 ECO (ns)   1.1 sign-off   ECO -
                                     (ns)           sign-off                 (ns)           sign-off
=====  ======  =====  =============  =============  ========  =============  =============  ========
func   slow    setup  0.633          0.869          -0.236    0.848          0.849          -0.001
func   slow    hold   0.369          0.391          -0.022    0.284          0.285          -0.001
func   fast    setup  2.965 (t)      2.969          -0.004    2.802          2.855          -0.053
func   fast    hold   0.114          0.125          -0.011    0.075          0.075          +0.000
shift  slow    setup  3.242          3.364          -0.122    3.067          3.067          +0.000
shift  slow    hold   0.370          0.391          -0.021    0.284          0.285          -0.001
shift  fast    setup  5.543 (t)      5.602          -0.059    5.479          5.479          +0.000
shift  fast    hold   0.114          0.125          -0.011    0.075          0.075          +0.000
=====  ======  =====  =============  =============  ========  =============  =============  ========

Release 1.0's figures are those of run R06, and release 1.1's those of run R09. Every check of release 1.1 agrees within 1 ps but one: the setup of the ``alarm`` output at the fast corner, which the stage reads 0.053 ns below sign-off. The data path is timed alike to the picosecond, but the output budget counts from the register that the constraints pick at the mean clock arrival when they are read. The stage loads both corners in one session and picks that register by the slow corner's arrivals, and at the fast corner it is clocked 0.063 ns earlier than the one that sign-off picks in its session of the fast corner alone. The figure is pessimistic and lies 2.8 ns above the margin.

Hold margin
~~~~~~~~~~~

The hold uncertainty of 50 ps in the constraints stands at sign-off for jitter and clock skew that the tree's timing does not show, and the flow leaves it alone. The flow's own margin only has to cover what changes between the wires that a repair sees and the extracted wires that sign-off reads. Hold is repaired after the clock tree on placement estimates, and again on the global routes, with 0.1 ns. There each failing endpoint costs a delay cell or a buffer placed next to it. On the layout of run R09 the worst fast-corner hold fell from that 0.1 ns to +0.020 ns on the extracted wires, at the write-side pins of the spectrum banks (``A_DIN``), so the estimates overstate hold there by up to 0.08 ns. Since the ECO stage now reads what sign-off reads (table above), its own margin only has to cover the change that its own reroute makes, and 0.02 ns is used. It repairs the endpoints below that and nothing else. Release 1.0's stage used 0.08 ns, because its extraction and library differed from sign-off's, and it then padded the whole design:

==========================  ===============  ===============  ===============  ===============
Cells added                 Placement        Clock tree       Global routing   ECO stage
==========================  ===============  ===============  ===============  ===============
clock buffers               0 / 0            2,900 / 2,076    0 / 0            0 / 0
hold buffers                0 / 0            521 / 411        165 / 184        1,132 / 100
repair buffers              8,719 / 8,684    -1,607 / -787    319 / 255        0 / 0
antenna diodes              0 / 0            0 / 0            6 / 6            2 / 0
all cells but fill          58,279 / 57,314  1,581 / 678      490 / 445        1,134 / 100
==========================  ===============  ===============  ===============  ===============

The figures are ``make stage-cells`` of the final layouts of runs R07 and R09, as "release 1.0 / release 1.1". Repair buffers fall at the clock tree stage because its setup repair removes buffers that synthesis and placement inserted.

Size
----

The first synthesis (slow corner, 7.142 ns, registers kept as written) counted the cells below, before scan, clock tree and repair. Buffers are included. ``MAC_LANES`` only changes the spectrum engine.

==============================  ======================  ================  ================  ================
Unit                            Plan estimate (cells)   1 MAC lane        2 MAC lanes       4 MAC lanes
==============================  ======================  ================  ================  ================
pass-through                    900                     864               864               864
fit lanes (16)                  13,000 to 20,500        29,632            29,632            29,632
capture switch                  1,000                   1,076             1,077             1,086
phase unit                      3,000                   4,034             4,057             4,056
spectrum engine                 6,000 (2 lanes)         9,601             13,543            21,610
control and bridge              3,000                   4,315             4,322             4,311
top and reset synchronizers                             345               335               348
total                           27,500 to 35,000        49,867            53,830            61,907
flip-flops                      about 7,000             9,866             10,224            10,949
==============================  ======================  ================  ================  ================

``MAC_LANES`` is 1, because one lane comes nearest the 31,000-cell estimate. A transform then takes 131,083 cycles, 0.94 ms, against the specification's bound of 131,600 cycles for one lane.

The design is about 19,000 cells (61%) over the estimate even with one lane, and no function was cut to close the gap. Three things account for it. Each fit lane counts 1,852 cells and 374 flip-flops, where the plan allowed 810 to 1,280 cells: the 36-bit means (24 fraction bits, see Arithmetic formats) double the width of the update's subtract, shift and add, the shift by FIT_SHIFT is a 12-way barrel shifter on 37 bits, and each lane holds 64 capture flip-flops behind their own clock gates. The spectrum engine carries the 40-bit accumulators, the squaring and the averaging read-modify-write, which the plan's 2,300 cells a lane did not include. The bridge holds two 8-word FIFOs of 33 bits and their synchronizers, 2,642 cells against the plan's share of 3,000 for control and bridge together. The specification's ceiling of 62,000 cells is kept.

Power
-----

At the typical corner (1.20 V, 25 C) the block draws 71.6 mW on the testbench's workload run, against 81.1 mW in release 1.0 and the plan's early estimate of 40 mW for about 7,000 flip-flops and 31,000 cells. The figure comes from the sign-off command's power check in run R09 (commit d7e5aa8), with parasitics extracted from the final layout and the activity of the workload run on the final netlist. That run lasts 404,515 cycles of ``clk`` (2.89 ms) and makes three captures and three transforms back to back, and it is the same run that measured release 1.0, since the testbench is unchanged. Glitches are not counted, because the activity comes from a simulation without cell delays, and the SRAM power rests on the macro's typical Liberty view.

``make power-by-unit`` splits the figure by top-level unit after a sign-off run (``scripts/power_by_unit.py``). It reads the check's table of instance power with the final DEF, and it traces the clock pin of every flip-flop back through the clock buffers to its clock port, noting any clock gate on the way. Each clock buffer is counted with the unit whose flip-flops it drives, and each repair buffer with the unit whose logic it drives. Buffers that serve several units are listed on their own lines. The script fails if its sums differ from the sign-off figures by more than 0.01 mW.

===============================  ===========  ===========  ==========  ==========  ========
Unit                             Gated, 1.0   Gated, 1.1   1.0 (mW)    1.1 (mW)    Change
===============================  ===========  ===========  ==========  ==========  ========
fit lanes (16)                   75.9%        76.7%        44.48       41.24       -3.24
spectrum engine                  68.6%        87.3%        11.29       9.76        -1.53
pass-through                     0%           0%           10.89       10.81       -0.08
phase unit                       96.9%        96.9%        3.50        3.20        -0.30
bridge                           0%           81.7%        3.24        0.64        -2.60
control                          23.6%        87.9%        2.36        0.49        -1.87
capture switch                   62.0%        96.6%        1.45        0.70        -0.75
top and reset synchronizers      0%           0%           0.22        0.27        +0.05
SRAM macros (8)                                            0.30        0.30        +0.00
clock buffers of several units                             2.78        3.57        +0.79
repair buffers of several units                            0.61        0.63        +0.02
total                            62.3%        74.3%        81.12       71.62       -9.50
===============================  ===========  ===========  ==========  ==========  ========

Release 1.0's column is run R06 and release 1.1's run R09. "Gated" is the share of a unit's flip-flops behind a clock gate. In R09 the sign-off groups read 13.5 mW of clock (the tree with its 196 clock gates and the wires and clock pins that they drive; 16.0 mW in R06), 41.9 mW of sequential, 15.9 mW of combinational and 0.3 mW of macro power. The sequential group includes the internal power of the flip-flops at their clock pins, 24.2 mW, which ``make power-by-unit`` estimates from the flip-flops whose output never toggled in the run: they draw 21.6 fJ for each clock edge, and every flip-flop is charged that energy for each edge that reaches it.

How release 1.1 lowers it
~~~~~~~~~~~~~~~~~~~~~~~~~

Each step was judged on a routed layout with the sign-off power check (run R08) before it was kept:

==============================================================  ==========  ========
Step                                                            Power       Change
==============================================================  ==========  ========
release 1.0 (R06)                                               81.1 mW
cells timed with the library that sign-off reads                82.4 mW     +1.2
shallower clock tree (section "Clock tree")                     80.2 mW     -2.2
48 clock gates on load-enable registers, gated SRAM read data   73.4 mW     -6.8
vias priced as the LEF gives them, ECO stage on sign-off's      73.7 mW     +0.3
extraction
residual logic quiet outside captures, ``alarm_phases`` gated   71.2 mW     -2.5
north strip at release 1.0's height (R09)                       71.6 mW     +0.4
==============================================================  ==========  ========

The gates are grouped by enable. A gate draws about 11 fJ on each clock edge (its clock pin, its latch and its share of the tree above it), against 21.6 fJ for each flip-flop that it stops, so a group of N flip-flops that is closed in a share s of the cycles pays when N s exceeds 0.5. Every group was chosen with N s of 2 or more, so that a gate costs at most a quarter of what it saves. The smallest groups are the three flag bits of each lane, closed in all but three cycles of the run. The bridge's port word stays ungated, because its enable is on in every ``cfg_clk`` cycle, and so do registers that load in most cycles, such as the spectrum engine's step and read address (98% while transforms follow each other). The changes to the RTL and their reasons are rows 19 to 21 of the design review.

Clock tree
~~~~~~~~~~

Each clock gate is moved to the middle of its registers before the tree is built, because the placer leaves a gate by its enable logic, up to a few hundred microns from the registers that it drives. The tree builder then clusters the sinks under each gate by eight, the fanout limit of the kit's Liberty, over a span of up to 120 um. It builds with sg13g2_buf_4 to sg13g2_buf_16 and a repeater every 800 um on the trunk, and each port column keeps its own branch. From release 1.5 every leaf is an sg13g2_buf_4, so that the leaves of a branch do not differ by their cell (*Lichinga-SJM releases*, section "Release 1.5: the next base spin"). In release 1.0 the clusters spanned at most 60 um, sg13g2_buf_2 was allowed, and the trunk had a repeater every 400 um. The leaves then drove 4.1 sinks on average, and the worst setup path of that release (an SRAM's ``A_DOUT`` into its read register) showed the result: an sg13g2_buf_2 with 0.18 ns of slew right after the root, and 13 buffers and 2.19 ns between the pin and the SRAM's clock pin.

=======================================  =====================  =====================
Tree of ``clk``                          Release 1.0 (R06)      Release 1.1 (R09)
=======================================  =====================  =====================
buffers                                  2,831                  1,997
clock gates                              148                    188
cells from the pin to a sink             11 to 13               8 to 9
insertion delay                          2.006 to 2.184 ns      1.527 to 1.796 ns
spread of the arrivals                   0.178 ns               0.269 ns
clock skew (sign-off)                    0.163 ns               0.217 ns
clock slew, typical (sign-off)           69.6 ps                52.3 ps
port-register skew, sample_in            0.006 ns               0.005 ns
port-register skew, sample_out           0.008 ns               0.012 ns
clock power (sign-off)                   16.0 mW                13.5 mW
=======================================  =====================  =====================

Buffers, gates and levels come from ``make clock-tree-report`` on the final DEF, which counts the cells between the pin and each sink, clock gates included. Insertion delay and its spread are that report's, at the slow corner on nominal extracted wires, over every register and SRAM clock pin. Skew is the sign-off command's clock check, and the port-register skew the project's own check (``make check-port-clocks``). Clock power is the clock group of the sign-off power check: the tree, the clock gates and the clock wires and pins that they drive.

The tree is now three or four levels shallower and about 0.4 ns shorter. Its arrivals spread further, because each of the 188 gates on ``clk`` starts a branch of its own that the tree builder balances against the free ones only coarsely, and the sign-off skew rose by 0.054 ns. Hold pays for that spread, and the hold margin below covers it.

What limits it
~~~~~~~~~~~~~~

The target of 70 mW is missed by 1.6 mW. What is left is mostly work that the block does on every sample:

* The fit lanes draw 41.2 mW. Their means (2,304 flip-flops) are clocked only in their write-back quadrant and draw 10.0 mW, mostly from the data that they load. The difference and update registers (1,168 flip-flops) load on every cycle and draw 12.2 mW, and the subtract, shift and add between them most of the lanes' 11.2 mW of logic. Their widths follow from the 24 fraction bits of the means (section "Arithmetic formats"), which the reference model fixes bit for bit.
* The pass-through draws 10.8 mW. Its 768 stage flip-flops load on every cycle, and gating cannot reach them.
* The spectrum engine draws 9.8 mW, because transforms follow each other in continuous mode, and its gated flip-flops are clocked in 79% of the cycles.
* The tree of ``clk`` still drives 9,540 sinks, and about 2,540 flip-flops run on a free clock.

The largest measured candidate that remains is ``difference_shift``, 64 flip-flops that copy the static ``fit_shift`` on every cycle and draw 0.44 mW. Gating them by a change of ``fit_shift`` would save about 0.4 mW, which still leaves the block above 70 mW. A looser skew limit for the tree saved 0.2 mW in a trial and was not taken, since it spreads the arrivals that hold pays for.

Engineering changes
-------------------

Every build runs an ECO stage between routing and the final database (``make eco``, which ``make final`` and ``make gds`` include). The stage extracts the routed wires and times both modes, ``func`` and ``shift``, with setup and hold at the slow and fast corners. It extracts with the same open extractor and rules as sign-off and spreads the capacitance by 12% to the maximum RC corner for the slow corner and to the minimum RC corner for the fast one, as sign-off does. A check misses when its worst slack lies below the ECO margins of the layout settings (0.05 ns for setup and 0.02 ns for hold, section "Hold margin"), and a slew, capacitance or fanout limit misses when any pin breaks it. When nothing misses, the routed database passes on unchanged and the report says "nothing to fix". Otherwise the stage repairs limits, then setup, then hold, legalizes only the new and resized cells while every other cell is locked, refills the rows, reroutes the nets whose pins changed or moved, extracts again and reports slack before and after. It stops with an error on any router or antenna violation left after its route, and on any negative slack or broken limit after the change. Its report is ``5_eco.rpt`` beside the database.

The margins can be raised for a trial from the environment (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``). They enter the stage's stamp, so you must give the same values to every later ``make`` call on that build folder, or the stage is redone with the defaults.

Metal-only changes after tape-out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO stage above adds, resizes and moves cells, so every change it makes needs new base layers. A change after the base layers have been taped out must be made in metal alone, with cells that are already on the die.

Release 1.3 places spare-cell groups on a grid over the standard-cell area for such changes (section "Spare-cell groups"). Nothing else on the die can become logic in metal:

* The rows are filled with fill cells (``sg13g2_fill_1`` to ``sg13g2_fill_8``, 1.38 mm2 in release 1.3). They carry the rails, well and substrate ties, and dummy active and poly for density, but no poly crosses active, so no transistor can be wired from them. The kit has no gate-array or metal-programmable cells either.
* The flow leaves decap cells out of the fill, because they break rule M1.b beside routed wires. A decap cell is a MOS capacitor whose gates are formed in poly, so it cannot become logic in metal.
* The tie cells of the logic and the antenna diodes are all wired.

A metal-only change therefore has only the spare groups. It can reach a point of the logic within the reach of each kind of spare (section "Spare-cell groups"), and it can make as many gates of a kind as the groups within that reach hold. Spares reach only a few paths: the ECO proof of run R05 raised the fast-corner hold slack from 0.054 to 0.150 ns with 2,718 new buffers, which no spare grid can supply, so a metal-only change cannot restore a margin across the design.

Layers
~~~~~~

The base layers are those up to and including the contacts (Activ, GatPoly, the implants, NWell and Cont). A metal-only change may redraw Metal1 to Metal5 and Via1 to Via4, where the signal wires and the pin access of the cells lie. The cells' own Metal1 and the rails stay as they are. TopMetal1, which carries the supply straps and the block's supply pins, and the chip's TopMetal2 do not change.

A change that keeps some of these layers as well, for example to redraw only Metal4, Metal5 and their vias, is not supported by the stage today. The router moves neighbouring wires and clock trunks to make room. In the ECO proof it rewired 571 nets on which no cell had changed, 51 of them clock nets, on every layer from Metal2 to Metal5 and mostly on Metal2. To hold layers, the nets that must not move would have to be frozen as special wires before the route, and the sign-off frozen check would have to list those layers.


Spare-cell groups
~~~~~~~~~~~~~~~~~

Each group holds 18 cells. Its kinds follow those of the release 1.2 patch, whose 181 cells were 32 scan flip-flops, one clock gate with a test enable, 69 multiplexers (37 of 4 to 1 and 32 of 2 to 1, 48 of them to rebuild the request word), 36 and-or terms of the rectified points (``a21o``, ``and2`` to ``and4``), 38 inverting gates (``nand2b``, ``nor2b``, ``nor2``, ``nor4``), an inverter and 4 buffers.

===========  ==========================  =====  ==========  =================================================
Kind         Cell                        Count  Area (um2)  For
===========  ==========================  =====  ==========  =================================================
``flop``     ``sg13g2_sdfrbpq_1``        1      63.5        a register, as the patch's, and the scan twin, so that a chain can take it in metal
``cgate``    ``sg13g2_slgcp_1``          1      30.8        a clock gate with test enable, as the patch's copy needed
``nand2``    ``sg13g2_nand2_1``          2      14.5        any logic, with the inverter and ``nor2``
``nor2``     ``sg13g2_nor2_1``           2      14.5        any logic
``aoi21``    ``sg13g2_a21oi_1``          1      9.1         a rectified point, ``old & a | b``, in one cell
``mux2``     ``sg13g2_mux2_1``           2      36.3        a select, or half of a 4-to-1 with a neighbour's
``inv``      ``sg13g2_inv_2``            1      7.3         polarity
``buf``      ``sg13g2_buf_4``            1      14.5        slew, fanout, a long net split in two
``dly``      ``sg13g2_dlygate4sd3_1``    1      16.3        a short hold path
``xor2``     ``sg13g2_xor2_1``           1      14.5        a compare or parity bit, four NAND gates otherwise
``tielo``    ``sg13g2_tielo``            4      29.0        the group's 29 inputs held low, at most 8 each
``tiehi``    ``sg13g2_tiehi``            1      7.3         the flip-flop's ``RESET_B``
total                                    18     257.6
===========  ==========================  =====  ==========  =================================================

Against the 13-cell group that this plan gave before release 1.3, the second ``mux2`` and the ``aoi21`` stand for the patch's multiplexers and and-or terms, the clock gate for its copy register, and the tie cells grew to four so that no tie cell drives more than the kit's fanout limit of 8. One of the two inverters went.

The groups stand on a grid of 209 sites by 26 rows (100.32 x 98.28 um), 15 columns by 20 rows, centred on the core. Each group is a block of two rows, 35.52 um wide, centred on its point. A point whose block would stand on an SRAM or its halo, on a placement blockage (the channel mouths and the gap behind SRAM rows 2 and 3), or off the rows moves to the nearest clear place within half a pitch, in steps of 8 sites and whole rows. One that then meets a fixed cell, such as a port register, moves along its rows by up to 40 um. Of the 300 points, 250 keep their place. Of the other 50, 16 move into the gaps between the SRAM rows, 8 to just above the top SRAM row, 2 off a halo by 4 um, and 24 inside the SRAMs are dropped. The grid thus covers the port-register columns, the control corner and the gaps between the SRAM rows, and no group stands in a keep-out.

The layout places them in ``flow/spare_cells.tcl``, run from the placement stage after the first global placement and the scan stitch, before the design repair and legalization. Each cell is named ``spare_cCC_rRR_KIND_N`` by its grid column and row, and each tie net ``spare_cCC_rRR_lo_N`` or ``spare_cCC_rRR_hi_0``. Every input of a spare is tied through a tie cell of its own group, every output but a tie cell's is left open, the cells are FIRM so that no legalization moves them, and cells and tie nets are ``dont_touch``, so that no repair resizes, removes or buffers them. The tree builder does not stop on the ``dont_touch`` flip-flops, because their clock pins hang on a tie net and never on a clock net. The stage writes the list of groups to ``spares.txt`` beside the database.

The spare flip-flops:

* Clock: ``CLK`` is tied low. They are no sinks of the tree, so they add no clock power and no skew, and the tree of ``clk`` keeps its sinks.
* Reset: ``RESET_B`` is tied high, ``D``, ``SCD`` and ``SCE`` low. With no clock edge their state is never known, and nothing reads ``Q``.
* Scan: they are placed after the chains are stitched and stay off them. Full scan covers every functional flip-flop. The floorplan check counts the 9,906 flip-flops on the 16 chains and the 276 idle spare flip-flops apart, and fails if an idle spare stands on a chain (``make check-floorplan-spare-bad``). A spare counts as idle while its clock pin hangs on its group's tie net. One that a patch clocks is a functional flip-flop, and the check fails unless it stands on exactly one chain (``make check-floorplan-clocked-spare-bad``).

The requirements hold that every cell serves the function. Spare cells do not, until a patch uses them: they are a deliberate exception of release 1.3, kept for changes after tape-out, and the README lists it among what is open. Each check of the block sees them so:

* The equivalence checks compare outputs and the registers that drive them. A spare drives nothing, so it has no compare point.
* LVS extracts them from the GDS and finds them in the DEF's netlist with their open outputs and tie nets. The electrical checks see tie nets of at most 8 loads within a group 36 um wide.
* Power: their inputs never move and their clocks are tied, so they draw leakage alone.
* Fill and density: the spares take 71,110 um2 of the rows that fill cells held before, 2.7% of the core outside the SRAMs.
* The scan shift simulation reads the chain list, and the four-state reset check reads the ports, so neither meets a spare.

``make check-spares`` checks the final DEF. It recomputes the grid and each point's place from the settings and the DEF's rows, SRAMs, halos and blockages. It fails where a group is missing, incomplete or further than 41 um from its place, where a tie net drives more than 8 inputs, and, for a spare that no patch uses, where an input is open or on a net that is not a tie net of its own group or where an output is connected. A spare that a patch uses has a pin on a net that is no tie net of its group. The check names it and leaves it out of the ties, the outputs and the reach. The reach of each kind is the largest distance from any standard cell, fill and spares aside, to the nearest unused spare of that kind, measured between cell centres along x and y. ``make check-spares-bad`` shows the check failing on a copy of the DEF with one cell of a group deleted and one input taken off its tie.

In the final layout of run R15 (*Lichinga-SJM releases*, section "Cost against release 1.2"), the 276 groups hold 4,968 cells and 71,110 um2, 2.3% of the core. The farthest standard cell from a spare of each kind lies 100 um (``tielo``) to 126 um (``tiehi``) away, and 104 to 124 um for the logic kinds. The farthest cells stand along the west, east and north edges of the core, outside the outer grid points.

What the grid can supply
~~~~~~~~~~~~~~~~~~~~~~~~

Within a reach of about 125 um, a point of the logic has 2 to 5 groups, so a patch there can use 2 to 5 flip-flops and clock gates, 4 to 10 each of ``nand2``, ``nor2`` and ``mux2``, and 2 to 5 of every other kind. That serves a fix of a few gates, a missed hold or slew, or a register or two. It does not serve a change of the size of release 1.2. Built from spares, that patch would take about 337 cells, 143 of them ``mux2`` (the 4-to-1 multiplexers from three each), so at least 72 groups for the multiplexers and 32 for the flip-flops. Near its anchors (the request FIFO, control's register file, the alarm logic) only 2 to 5 groups lie within the reach, and the 32nd nearest group lies about 0.5 mm from the request FIFO. A change of that size therefore needs new base masks, as release 1.2 did, and a functional ECO with the normal setting of the ECO stage.

The metal-only setting of the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ECO_METAL_ONLY=1`` sets the ECO stage (``flow/eco.tcl``) to judge the layout against the taped-out start, ``ECO_FROZEN_START`` (the final DEF of release 1.3), and to keep every cell where it is, fill included:

* It compares every cell's master, place and orientation with the start (``scripts/compare_layouts.py``), and stops if one was added, moved, resized or removed. The comparison runs again before the database is written.
* It takes no fill out and places none.
* It routes again every net whose connections differ from the start's, whether or not the patch script routed it, with the detailed router held to metal bridges for antennas, since its own cure may add diode and decap cells. An antenna left after that route, or on the input, is mended with layer jumpers alone (``repair_antennas -jumper_only``), with no ratio margin so that only the violating nets take jumpers, and routed again. Every net whose wire the jumpers and that route changed counts as rerouted. Release 1.3 used a margin of 30%, which on the final layout of release 1.3 put jumpers on 118 nets that met the rule, one clock net among them, and did not count them; release 1.4 changed that. A router violation or an antenna that jumpers do not mend stops the stage.
* It repairs nothing. It stops, without writing a database, on a negative slack or a broken slew, capacitance or fanout limit, where sign-off would fail too, and lists the 20 worst endpoints of each such check. Slack that meets sign-off's bar but lies below the normal margins is noted in the report. Margins given in the environment (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``) become the bar instead.

It extracts and times both modes at both corners as in its normal setting, and writes the same report. The normal setting is unchanged and gives the same layout as before. ``make metal-eco`` shows the metal-only setting passing an unchanged start on byte for byte. ``make metal-eco-bad`` shows it stopping, with no database written, on a hold margin raised to 1 ns, and ``make metal-eco-added-bad`` on a buffer put in the place of a fill cell.

A miss that no spare within reach can mend, such as a hold miss with no delay cell near its endpoint, a patch larger than the groups around it, or an antenna that jumpers do not cure (the groups hold no diode), cannot be fixed in metal. It takes a functional ECO with the normal setting, which adds cells, and so new base masks.

Functional patch
~~~~~~~~~~~~~~~~

No tool computes a functional patch. You make it by hand as follows.

1. Write the RTL change as a patch in ``eco/``. The frozen RTL and scripts stay as they are, so that ``make`` rebuilds the taped-out database from them, and ``make`` applies the patch to a copy.
2. Synthesize the patched copy with the same synthesis script, so that the registers keep their names.
3. Compare the frozen netlist with the new one in the equivalence checker. The compare points that fail name the registers and outputs whose logic changed.
4. For each of them, copy the fan-in cone of the new netlist into the database, back to registers and ports that exist in both. Register names match, but gate and net names do not. Where the copied cones grow too large, because synthesis rebuilt them whole, rectify each changed point instead: keep the old logic at the register's pin and combine it with the new terms in a few gates, as release 1.2 does. In a metal-only change, map every new gate onto a spare of the same kind near its load, or build it from spares: an AND or OR from a NAND or NOR and the inverter, a 4-to-1 multiplexer from three 2-to-1, a wide AND from NAND and NOR in two levels. Take the spare's input off its tie net and onto the new net, and connect its output. The tie cell keeps its other loads.
   A spare flip-flop takes its clock from a leaf net of the tree near it that drives fewer than eight sinks, and its ``D``. Its ``RESET_B`` comes from a reset net of the same clock where the register has a reset, and stays on the group's ``tiehi`` where it has none, as the pass-through registers do. Its ``SCD`` and ``SCE`` join a chain between two neighbours, and the chain list is written again. A spare clock gate takes its ``CLK`` from the net that feeds a leaf buffer near it, its ``SCE`` from ``scan_en`` and its ``GATE`` from the enable, and its ``GCLK`` drives the flip-flops that it gates. A patch that needs more flip-flops, clock gates or gates of a kind than the groups within reach hold cannot be made in metal.
5. Sweep the gates of the old cone that now drive nothing. In a metal-only change they stay in place with their inputs tied, because removing them would change the base layers.
6. Prove the patched netlist equal to the new synthesis, which becomes the sign-off netlist of the ECO, and run the bench on it. If a patch uses a spare flip-flop, run the scan shift simulation again with the new chain list, and time its clock pin: a new sink moves the leaf's arrival.

Reuse of the ECO stage
~~~~~~~~~~~~~~~~~~~~~~

The patch script runs on the taped-out database, and the ECO stage does the rest. It finds the nets whose pins changed by their signature, drops their wires, reroutes them incrementally, checks the router and antenna reports, extracts, and reports both modes at both corners before and after. In its normal setting three of its steps add or move cells: the fill is taken out and placed again, misses are repaired by repair_design and repair_timing, and antennas get diodes. Its metal-only setting (section "The metal-only setting of the ECO stage") turns all three off.

The ECO has its own sign-off configuration with the block's limits and its own targets. For a metal-only change its ``[frozen]`` table names the taped-out database as the start and keeps the base layers, pins and outline, so that sign-off proves that no cell was added, moved, removed or resized, fill included.

Speed grade: 160 MHz
--------------------

Release 2.0 closes the block at 160 MHz, the core clock of a 2.56 GS/s converter: ``clk`` at 6.25 ns in the functional mode, every crossing and asynchronous input bounded at 6.0 ns, on the same outline and pins, with every other figure of the 160 MHz grade's limits as at 140 MHz. One netlist, one layout and one GDS are signed off by ``signoff/lichinga_sjm_160.toml`` and by ``signoff/lichinga_sjm.toml`` (``clk`` at 7.142 ns). Release 1.5 had measured the grade on its own layout (run R22) and planned the fixes below; this section records what release 2.0 did with each of them, with the runs (``runs/r27_grade_160_layouts.rst`` and the sign-off runs of release 2.0).

How the grade is measured
~~~~~~~~~~~~~~~~~~~~~~~~~

The constraints take the grade as ``SJM_GRADE`` (140 or 160), which sets the functional core period and the crossing bound and nothing else. The flow synthesizes and lays the block out at ``SJM_GRADE=160`` (the Makefile's default; every stage's content stamp names the grade). ``signoff/lichinga_sjm_160.toml`` sets the grade to 160 in both modes, names the grade's limits and ``design_160.json`` (``clk`` at 6.25 ns), and reads the same netlists, layout and GDS as ``signoff/lichinga_sjm.toml``, which sets it to 140; ``make grade-config-check`` holds the two configurations and design files equal but for the grade, and ``make signoff`` runs both. ``make grade-timing`` runs the grade's timing checks on the final layout with ``--only timing`` and an output folder of its own, sorts every endpoint into a path class (``scripts/path_classes.py``), and runs the port-register clock check at 2% of 6.25 ns, 0.125 ns, which the own checks of ``make signoff`` also hold. ``make grade-stage-classes`` writes the same class report from the placed, clock-tree or globally routed database on the layout tool's estimated wires, so that a change is judged before detailed routing. CI runs the grade's lock, design and bench checks, so the testbench runs at 6.25 ns on every landing, and ``make bench-periods`` runs every bench run at 7.142, 6.25 and 5.714 ns.

Synthesis and layout at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The plan put synthesis at the grade first and an RTL change only for the classes that still missed after it. Synthesis at 6.25 ns gave 50,130 cells against 49,101 at 7.142 ns (+2.1%), as the trial of release 1.5 had. The layout stages, which repair timing at the period of the constraints, then met every class at placement, at global route and at sign-off in the first layout (run R27): setup +0.171 ns and hold +0.025 ns at 6.25 ns, where release 1.5's layout, repaired at 7.142 ns, had missed by 0.268 ns. Release 2.0 therefore changes no RTL, and none of the planned RTL fixes was made:

* The fit lanes' early mean select (576 flip-flops, about 7.1 mW at 160 MHz, design review row 52) was not needed: the difference stage passes with +0.458 ns in release 2.0.
* The MAC lane's multiply stages, the band sum, the skew product, the CORDIC iteration and the ingress counter pass by +0.39 to +1.23 ns.
* No class missed after the first layout, so no further attempt was needed, and the 160 MHz grade is signed off rather than left open with its best figures.

Why the same RTL closes: run R32 timed R22's failing paths again on release 1.5's layout and on R27's. The paths are cell delay: 5.66 to 5.80 ns in R21 against 5.09 to 5.26 ns in R27 on the same start and end points, with wire delay under 0.6% of each path in both; the repair at 6.25 ns sized and restructured them, and R21's tree added 0.05 to 0.15 ns of clock. A tree stage at 160 MHz on release 1.5's own netlist and placement already gives +0.046 ns by the ECO stage's extraction (R32).

The layout of release 2.0 adds three changes to the flow of release 1.5, each judged by the grade's class report (R28 to R31 and R33): the SRAM read registers in regions at their pins, the SRAM clocks advanced, and one cell a level in the spectrum engine's gated branch. Its figures by class, at 6.25 ns, against R22 (functional mode; setup at the slow corner, hold at the slow and the fast corner; run R34):

=====================================  ===================  ==========  ===============
Class                                  R22 setup (missing)  R34 setup   R34 hold slow / fast
=====================================  ===================  ==========  ===============
SRAM read                              -0.246 (13)          +0.403      +4.397 / +1.555
SRAM write                             +0.993               +1.487      +0.136 / +0.038
clock-gate enables                     +0.247               +1.009      +0.745 / +0.267
MAC lane, partial products             -0.110 (9)           +0.390      +0.470 / +0.158
MAC lane, product join                 -0.032 (2)           +0.643      +0.458 / +0.153
MAC lane, accumulate                   +0.074               +0.783      +0.432 / +0.128
MAC lane, other                        +0.317               +0.660      +0.498 / +0.173
spectrum engine and banks              -0.055 (12)          +0.414      +0.392 / +0.112
CORDIC                                 -0.051 (2)           +0.504      +0.399 / +0.114
phase and skew                         -0.075 (4)           +0.436      +0.327 / +0.091
fit lanes, difference                  -0.268 (34)          +0.458      +0.379 / +0.125
fit lanes, mean update                 -0.120 (65)          +0.483      +0.361 / +0.108
fit lanes, I/Q                         -0.153 (66)          +0.486      +0.371 / +0.118
fit lanes, other                       +0.304               +1.022      +0.358 / +0.110
capture switch                         +0.789               +1.400      +0.374 / +0.126
ingress and port registers             -0.001 (1)           +1.232      +0.296 / +0.078
control and bridge                     +0.177               +0.745      +0.374 / +0.111
crossings and asynchronous inputs      +1.380               +2.098      +0.444 / +0.154
resets (recovery and removal)          +1.737               +2.296      +0.873 / +0.321
=====================================  ===================  ==========  ===============

The worst path of each class is in the run's class report (``runs/R34_path_classes_160.rst``, generated by ``scripts/path_classes.py``). The worst functional path is in the MAC lane's first multiply stage (``u_spectrum.sample[8]`` to ``real_high[22]``, +0.390 ns); hold is worst on the SRAM write side (+0.038 ns at the fast corner, above release 1.5's +0.024 ns). The shift mode keeps +2.098 ns at its 6.0 ns crossing bound. At 140 MHz the same layout gives setup +1.282 ns and hold +0.038 ns (release 1.5: +0.624 ns and +0.024 ns).

SRAM read
~~~~~~~~~

Each bank's 32 read registers are put in a region along the SRAM's pin edge, three free rows deep, whose edge ``flow/sram_reads.tcl`` takes from the placed pin shapes and checks against the macro's orientation (the top edge of the mirrored banks of rows 1 and 3, the bottom edge of the others); rows under a placement blockage are skipped and a channel mouth's keep-out is cut out. After the timing-driven placement each register goes to the nearest free place to its pin. 240 of the 256 registers stand within 20 um of their ``A_DOUT`` pin; the 16 of the outer bits whose pins a channel mouth's keep-out covers stand at the nearest legal place, 23 to 34 um away. The floorplan check (``make check-floorplan``, on the placed and the final DEF) fails a register on the wrong edge of its bank or beyond 20 um (beyond the way out of the keep-out for a covered pin), and ``make check-floorplan-read-edge-bad`` shows it failing on a mirrored bank's register moved below the bank. On R27's flow the read registers already stood within 38 um of their pins with no inverter on the net, so the regions moved little slack (R33: read class +0.310 to +0.341 ns); they hold the registers there by construction.

After the tree is built, the leaf buffer of each SRAM's clock pin is fed from the net two levels nearer the root (``sram_clock_advance_levels``), stopping below a clock gate, the root or a net that drives the fanout limit of 8 already; the SRAM keeps its own leaf, so the slew at its clock pin stays that of a leaf. The read registers keep their own leaves. The worst read path's terms at 6.25 ns, slow corner (R27 without the advance, R34 with it; ``make sram-paths``):

============================================  =====================  =====================
Term                                          R27, no advance        R34, advanced
============================================  =====================  =====================
worst read path                               capture bank 2,        spectrum bank 2,
                                              ``A_DOUT[30]``         ``A_DOUT[31]``
SRAM clock pin arrival                        1.441 ns               1.366 ns
access with the 5% late derate                5.430 ns               5.432 ns
wire from ``A_DOUT`` to the register          0.000 ns               0.000 ns
register clock arrival (less 6.25 ns)         1.420 ns               1.437 ns
reconvergence credit                          0.048 ns               0.063 ns
setup time, uncertainty                       0.323 ns, 0.210 ns     0.323 ns, 0.210 ns
slack (own extraction; sign-off)              +0.314 ns; +0.310 ns   +0.419 ns; +0.403 ns
SRAMs' clock before their read registers      0.127 to 0.189 ns      0.217 to 0.498 ns
============================================  =====================  =====================

Spectrum banks 1 to 3 moved one level rather than two, since the net two levels up drove the fanout limit already; their clocks lead by 0.22 to 0.27 ns, the others' by 0.46 to 0.50 ns.

The write side after the advance, at both corners in both modes (R34, ``make sram-paths``):

=====================  ================  ================  ================  ================
Side, check            func, slow        func, fast        shift, slow       shift, fast
=====================  ================  ================  ================  ================
read setup             +0.419 ns         +3.932 ns         +34.169 ns        +37.682 ns
read hold              +4.407 ns         +1.561 ns         +4.407 ns         +1.561 ns
write setup            +1.797 ns         +4.321 ns         +35.547 ns        +38.071 ns
write hold             +0.114 ns         +0.034 ns         +0.114 ns         +0.034 ns
=====================  ================  ================  ================  ================

The write side's worst hold is ``u_capture.write_data[116]`` into capture bank 3's ``A_DIN[20]``, +0.034 ns at the fast corner by this report's extraction and +0.038 ns by sign-off's (release 1.5: +0.024 ns, before the advance); its worst setup, +1.797 ns, is capture bank 3's ``A_MEN``. Without the advance (R27) the write side kept +1.601 ns of setup and +0.032 ns of hold at the fast corner.

Clock tree
~~~~~~~~~~

Release 1.5's tree of ``clk`` came out 2,153 buffers deep in up to 12 levels with 1.82 ns latency. Run R32 rebuilt it and ran the tree stage again with one setting changed at a time (``runs/r27_grade_160_layouts.rst``). The 12 levels came from the one leaf cell on release 1.5's placement with the timing-driven builder: the free-running sinks of the fit lanes and the ingress sat at levels 10 to 12 behind chains of fanout-2 buffers, about 50 ps at the latest sink; leaves sized by load gave 9 to 10 levels. The extra latency did not come from the leaf cell: every tree on that placement lands at 1.72 to 1.92 ns whatever the leaf setting, with the upper tree reaching the clock gates about one to two levels later than on release 1.3's placement, which gives 1.43 to 1.67 ns with either leaf setting. The placement of the netlist synthesized at 6.25 ns gives the short tree with either grade's constraints, so release 2.0 keeps the one leaf cell and the skew bound of 0.15 ns. Its tree (``make clock-tree-report``, slow corner, extracted wires):

==============================================  ==========================  ==========================
Figure                                          Release 1.5 (R21)           Release 2.0 (R34)
==============================================  ==========================  ==========================
buffers of ``clk``                              2,153                       1,987
levels                                          9 to 12                     7 to 8
insertion delay at the registers                1.655 to 1.937 ns           1.518 to 1.685 ns
insertion delay at the SRAMs                    with the registers          1.076 to 1.366 ns
clock latency (sign-off)                        1.820 ns                    1.576 ns
clock skew (sign-off)                           0.184 ns                    0.158 ns
spectrum engine's gated branch, no derate       0.031 ns                    0.050 ns
==============================================  ==========================  ==========================

The latency, 1.576 ns by sign-off's mean arrival, is 0.25 ns shorter than release 1.5's but 0.125 ns longer than release 1.4's 1.451 ns. Three things hold it there, each with its figure from R32 and R28: the one leaf cell is slower than leaves sized by load (on release 1.3's placement the tree stage gives 1.426 to 1.572 ns with sized leaves and 1.459 to 1.672 ns with one leaf cell); the SRAM clock advance hangs eight leaves on nets near the root, which moved the latest register from 1.653 to 1.716 ns in R28 and the read registers of four banks about 0.1 ns later; and leaves sized by load on release 2.0's placement do not give the short tree back (1.718 to 1.871 ns, R32). Sized leaves would also mix leaf cells in the gated branches again, which spread the engine's branch over 0.054 ns in release 1.3. With the shorter tree the power at 140 MHz fell by 0.96 mW against release 1.5 (clock network 12.98 mW), and setup keeps +0.390 ns at 6.25 ns, so the latency was left at 1.576 ns.

The engine's branch first spread 0.057 ns on the new placement, though every leaf is one cell: 21 of its 104 leaves lay behind an ``sg13g2_buf_8`` at the branch's second level where the others had an ``sg13g2_buf_16``. Allowing only ``sg13g2_buf_8`` between root and leaves balanced it (0.028 ns) but cost 182 buffers and 0.120 ns of setup (R30); giving each level of the engine's branch one cell, the largest that the builder chose there (``cts_uniform_gates``), swaps one to three buffers and keeps the branch within 0.05 ns (R31, R34).

Lane band
~~~~~~~~~

R22's failing fit-lane and phase-unit paths were read for their wire and their surroundings (R32): wire delay is 0.02 to 0.03 ns of each path, and R27 meets with the same or a higher local density around the same cells (0.66 to 0.76 of the area in a 50 um window). The north-east quarter of the lane band is 0.497 full against 0.476 for the rest in release 1.5, and 0.506 against 0.474 in R27. Neither wire nor density was part of the miss, so the band was not spread. The pictures of release 1.5 (``doc/images/layout_1_5.png``) and release 2.0 (``doc/images/layout.png``) show the same band, release 2.0's mass about 50 to 100 um further east.

Power at 160 MHz
~~~~~~~~~~~~~~~~

The grade's power check runs the workload on the final netlist at 6.25 ns: 80.1 mW at the typical corner (clock network 14.8 mW, sequential 47.5 mW, combinational 17.5 mW, SRAMs 0.33 mW, leakage 0.016 mW). The 140 MHz configuration runs the same workload at 7.142 ns on the same layout: 70.2 mW (clock network 13.0 mW), against 71.155 mW in release 1.5. The run's energy is the same at both grades (203 uJ), so the power follows the clock, and release 2.0 adds no logic for the grade beyond the 1,021 cells of synthesis at 6.25 ns; the plan had estimated 81.7 mW for synthesis at the grade and 88.8 mW with the early mean select, which was not needed. By unit (``make power-by-unit``, run R34, mW):

===============================  ==========  ==========
Unit                             140 MHz     160 MHz
===============================  ==========  ==========
fit lanes                        40.17       45.90
ingress and port registers       11.13       12.72
spectrum engine and MAC lane     10.02       11.41
phase unit                       3.14        3.58
capture switch                   0.62        0.71
configuration bridge             0.65        0.69
control                          0.44        0.51
top and reset synchronizers      0.20        0.24
SRAMs                            0.29        0.33
total                            70.20       80.13
===============================  ==========  ==========

The requirements set no power figure; against the 70 mW that the project has aimed at since release 1.1, the 140 MHz grade is 0.2 mW over and the 160 MHz grade 10.1 mW over. The static drop at 160 MHz is 0.91 mV (0.076%), far within the 3% limit (36 mV), which the grade's limits keep; at 140 MHz it is 0.80 mV (0.066%).

The scan chains
~~~~~~~~~~~~~~~

Release 2.0 adds no register, so the chains hold 9,907 flip-flops as in release 1.5; they are stitched anew from the new placement: chains 0, 3, 6, 9 and 12 on ``clk`` hold 637 flip-flops, the other ten 638, and chain 15 on ``cfg_clk`` 342, with the MASKED_OVER flag on chain 10. ``make scan-shift`` and ``make scan-shift-final`` shift every chain of the placed and the final netlist (R34), and the interface's section "Test" and the views' chain list give the new chains.

What the locked testbench sees unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.0 equals release 1.5's file by file, and ``make release-compare`` runs every run of the locked bench at 7.142, 6.25 and 5.714 ns on both side by side, 36 runs with no output differing in any cycle; no unit differs, so no proof was needed. The pass-through latency stays 4 cycles on every lane, the capture 256 cycles and a transform 131,083 cycles, in the bench and on the final netlist of each grade.

Compact outline
---------------

Release 2.1 adds a derivative of the block for the next die of the product family, which holds its two instances in less area. It keeps the RTL, the netlist, the pins and their order, the layers, both speed grades and the limits of release 2.0, and changes only the die: 1,420.32 x 1,848.42 um, 2,959 sites by 489 rows, 1.301 times as tall as wide, 2,625,348 um2 or 82.3% of the standard outline's 3,190,111 um2. The make variable ``OUTLINE`` picks the outline (``standard``, release 2.0's and the default, or ``compact``). The layout settings hold the two dies and one switch, the channel mouths' keep-out rule below, which the compact outline changes and the standard outline keeps so that it rebuilds release 2.0's layout byte for byte. Every region, pin, strap, SRAM place, read-register region, spare point and keep-out is derived from the die by the floorplan and placement scripts, as for release 2.0. Each outline has its own build folder, database, GDS, views, pin order file (``doc/pin_order_compact.csv``) and supply feed points, and sign-off configurations of their own (``signoff/lichinga_sjm_compact.toml`` and ``signoff/lichinga_sjm_compact_160.toml``).

Area and utilization
~~~~~~~~~~~~~~~~~~~~

With the margins of release 2.0, 42 sites (20.16 um) west and east and 6 rows (22.68 um) south and north, the core is 1,380.00 x 1,803.06 um, 2,488,223 um2. Release 2.0's netlist holds 1,011,711 um2 of cells with every flip-flop counted as its scan twin, and the eight macros 395,908 um2, so the floorplan starts at (1,011,711 + 395,908) / 2,488,223 = 56.6% (release 2.0: 46.3%). The spare groups, 257.6 um2 each, add about 2% (the figure with the placed count is in the run record), which gives the about 60% that the outline was chosen for.

Note that this departs from the requirements' starting utilization of 46% (section "Targets"), which the standard outline meets and no smaller die can: at 46% the core needs 3,060,041 um2. The compact outline's die is set by its own locked limits, which carry its die area, and the README lists the departure as open.

Regions
~~~~~~~

The macro field keeps its height, since it is four macro rows, two channels and a gap stacked from the south, and narrows only in its center column. The north strip keeps its 143.64 um, which the settings have held since release 1.1, and the lane band takes what is left. The control logic fills 45.1% of the narrower strip; release 1.0's rule of at most 45%, which first sized the strip, is not applied again, and the strip stays within the flow's region fill limit of 70%.

======================  ===================  ===================  ==============================================
Region                  x                    y                    Contents
======================  ===================  ===================  ==============================================
West macro column       20.2 to 436.8        22.7 to 682.0        rows 1 to 4, west macros
East macro column       983.5 to 1,400.2     22.7 to 682.0        rows 1 to 4, east macros
Channel A                                    141.5 to 223.0       read registers of rows 1 and 2
Channel B                                    481.7 to 563.2       read registers of rows 3 and 4
Center column           456.8 to 963.5       22.7 to 725.8        spectrum engine (to 627.5), capture switch
Lane band               20.2 to 1,220.2      725.8 to 1,682.1     16 slices of 56.7 to 60.5 um, phase 0 south
Phase unit              1,220.2 to 1,400.2   725.8 to 1,682.1     east column of the lane band
North strip             20.2 to 1,400.2      1,682.1 to 1,825.7   control, bridge, alarm and scan registers
======================  ===================  ===================  ==============================================

The center column is 506.7 um wide between the gaps beside the macro columns (standard: 652.2 um), and the lane band 956.3 um tall, 59.8 um a phase on average (standard: 1,145.3 um, 71.6 um); slices snap to whole rows, so 13 slices take 16 rows and three 15. Each region's cells fill it at the floorplan as follows; the regions seed the first global placement only, as in release 2.0, and the placer then spreads the cells at its target density of 0.68, which the flow keeps.

=======================  ==================  ==================
Region                   Standard            Compact
=======================  ==================  ==================
lane slice               42.9 to 45.3%       57.2 to 61.0%
phase unit               32.3%               38.7%
center column, engine    37.1%               47.8%
center column, switch    37.0%               47.6%
north strip              40.8%               45.1%
=======================  ==================  ==================

The lane band holds 16 x 1,941 cells of the fit lanes and the ingress stages, and every flip-flop, repair buffer and clock buffer that the layout adds there comes on top of those figures; at 61% the band is the densest part of the block, and its global-route usage is judged before detailed routing.

Keep-outs and read registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cells stay out of the 20 um gaps beside the macro columns, over the full height of each channel, as in release 2.0. The keep-out of the last 40 um of each channel where it opens onto the center column leaves the three rows along each bank free: in release 2.0 it spans the channel and covers the three ``A_DOUT`` pins of each bank that lie within 40 um of the mouth (bits 29 to 31 of the west banks, 0 to 2 of the east), 24 pins in all, and 16 of their read registers stand 23 to 34 um from their pins. In the compact outline the floorplan finds the free row levels of each channel at the mouth from the rows left after the macros' halos are cut, and blocks only the rows between the third level above the lower bank and the third below the upper one (channel A: 158.8 to 204.1 um, channel B: 499.0 to 544.3 um), 12 of the 18 free row levels of each channel. Each bank's read-register region then spans all 32 pins, and every read register must stand within 20 um of its pin, measured in a straight line from the pin's center to the center of the register's ``D`` pin. The floorplan check holds the compact outline to that with no allowance for a covered pin, and fails a keep-out that covers an ``A_DOUT`` pin. The spare groups treat the read-register regions as blockages (section "Spare-cell groups"), so no group takes the freed rows.

Pins
~~~~

The pins keep their edges, layers, groups and order. The 192 sample pins of each side edge spread over the lane band at 4.98 um (standard: 5.96 um), from 728.3 to 1,679.6 um; ``clk`` and ``rst_n`` keep their places in the order, after ``sample_in[48]`` and ``sample_in[49]``, which puts them 45 um above the middle of the shorter west edge (969.8 and 974.8 um); the skew port starts half its 4.2 um pitch above the lane band at the north end of the east edge; the scan ports start at the west end of the north edge at 4.8 um from the core's corner, and the packet streams are centered on the north edge with ``alarm`` beside them (``cfg_clk`` at 537.6 um, ``alarm`` at 901.9 um). ``make pin-order OUTLINE=compact`` compares the final layout with ``doc/pin_order_compact.csv``.

Power grid
~~~~~~~~~~

The grid keeps its rule: Metal1 rails, TopMetal1 straps 4 um wide at a 75.6 um pitch from 10 um inside the core, and Metal5 straps at 15 um over the macros. Over the narrower core the TopMetal1 straps are 18 for VDD (67.96 to 1,353.16 um) and 19 for VSS (30.16 to 1,390.96 um), against 20 and 21, and they are the supply pins. The power is about that of release 2.0, since the netlist is, and the wires are shorter. With the same strap pitch and the chip's TopMetal2 grid assumed at 100 um, the current per strap rises by a fifth to a third, and the static drop is expected at about 0.1% at 160 MHz (release 2.0: 0.076%). The 3% limit is shared with the chip's grid, whose drop adds to the block's, so the block's figure is given against it and the rest is left to the chip.

Spare groups
~~~~~~~~~~~~

The spare grid keeps its pitch of 209 sites by 26 rows (100.32 x 98.28 um) and is centred on the core, with as many points a row and a column as pitches span the core, to the nearest whole: 15 by 20 on the standard core (15.2 and 20.3 pitches, as in release 2.0) and 14 by 18 on the compact one (13.8 and 18.3). The outer points then stand 60 um (standard) and 38 um (compact) inside the west and east core edges; with the whole pitches that fit, 13 columns, they would stand 88 um in, and a cell in a core corner would lie about 154 um from its nearest group along x and y, against 123 um in release 2.0. Points on the macros move into the channels or above the macro field, or are dropped, by the rule of section "Spare-cell groups". Of the 252 points, 24 are dropped on the macros and 228 groups are placed (4,104 cells, 58,743 um2), which brings the starting utilization with spares to (1,011,711 + 58,743 + 395,908) / 2,488,223 = 58.9%.

Timing and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~

Distances above the macro field shrink by up to 22%, while the macro field and its SRAM paths keep theirs: the die is 145 um narrower, so the sample bus runs 145 um less from pin to pin, and the lane band is 189 um lower, so its words run south about 95 um less on average to the capture switch. The clock tree's latency is not predicted from the area, since release 1.5's placement alone moved it from 1.45 to 1.82 ns on one outline; it is judged at the tree stage. Setup is judged at 6.25 ns at global route with the class report (``make grade-stage-classes OUTLINE=compact``). Hold at the fast corner is the thinner side: the SRAM write hold is +0.038 ns in release 2.0, and shorter data wires lower it. The ECO stage repairs hold on the routed database with the same margins in both outlines. The SRAMs' clocks keep their advance of up to two tree levels, one where the net two levels up already drives the fanout limit, and the layout's record gives the levels reached. The read registers beside the mouths stand at their pins; in release 2.0 the worst read path already showed no measurable wire, so no slack is expected from that.

Result
~~~~~~

The compact outline was laid out twice (run R36) and recorded in run R37: SIGNOFF PASS at both grades. Setup at 6.25 ns is +0.348 ns, 0.042 ns below the standard outline, on an SRAM read of spectrum bank 3, whose clock advance stopped at one level; hold at the fast corner is +0.055 ns (standard +0.038 ns). The standard cells fill 55.4% of the core outside the SRAMs, the lane band 60.8% and the center column 58.9%; the global routes use 24 to 34% of each layer and detailed routing ends clean. The tree of ``clk`` has 2,025 buffers in 8 levels and 1.559 ns of latency, and the engine's gated branch spreads 0.041 ns. The workload draws 70.7 mW at 140 MHz and 80.7 mW at 160 MHz, 0.5 and 0.6 mW more than on the standard outline, and the static drop is 0.103% at 160 MHz. Every read register stands within 17.4 um of its pin. The figures of both outlines, side by side by class and by unit, are in R37's record.

Open items
----------

Nothing fails against the locked limits at either grade on either outline. These points stay open, and the README lists each in a line with this section.

Compact outline's starting utilization
  The compact outline starts at 56.6% at the floorplan and 58.9% with its spares, against the requirements' 46%, which no die smaller than the standard one can meet (section "Compact outline"). Its locked limits set its die.

Clock latency
  The standard outline's tree of ``clk`` has a latency of 1.576 ns at sign-off, down from 1.820 ns in release 1.5 but above release 1.4's 1.451 ns. The one leaf cell, kept so that no gated branch mixes leaf cells, costs about 0.05 to 0.1 ns of it on the same placement, and the SRAM clock advance loads nets near the root (section "Speed grade: 160 MHz", "Clock tree"). The compact outline's figure is in its run record.

Power
  The workload draws 70.2 mW at 140 MHz on the standard outline, 0.2 mW over the 70 mW aimed at since release 1.1, and 80.1 mW at 160 MHz, where the requirements set no figure. The compact outline's figures are in its run record and the integration notes.

Hold at the fast corner
  The standard outline keeps +0.038 ns on the SRAM write side, which sign-off passes and the ECO stage's margin of 0.02 ns leaves alone (section "Hold margin").

Read registers behind the keep-outs
  In the standard outline 16 SRAM read registers, whose ``A_DOUT`` pins a channel mouth's keep-out covers, stand 23 to 34 um from their pins, beyond the plan's 20 um, and the floorplan check holds them to the nearest free place. The compact outline's keep-outs leave those rows free, and all 256 stand within 20 um (section "Compact outline").

Spare cells
  The spare groups serve no function until a patch uses them, while the requirements ask that every cell serve the function. They are kept for changes after tape-out and counted apart by every check that counts cells or flip-flops. The grid supplies 2 to 5 groups near any point, so a change of the size of release 1.2's patch cannot be made in metal (section "What the grid can supply"). No patch has used a spare clock gate, whose procedure is checked only by the floorplan check's cases, and no failure case makes an antenna that the metal-only route's jumpers would mend (section "The metal-only setting of the ECO stage").

Mutant survivors
  The default draw catches 28 of 30 in every configuration (27 of 30 at the release bar, which leaves out the clock-gate activity bench). In control it catches 20 of 20 at 140 MHz and 19 of 20 at 160 MHz: with the bench at 6.25 ns no run catches control mutant 104, a spectrum-bank read granted while the engine uses the bank, which the core_reset run catches at 7.142 ns and the unit bench of the spectrum engine's reads catches at any period. The compact configurations' draws leave the same survivors as the standard ones. The two survivors of the default draw, the lost resets of the MAC lane's ``imag_product`` and of control's ``ctl_spec_rd_req``, reach no port and are proved equal to the RTL from reset (``make mutant-reset-proofs``). The capture grant and MAC saturation mutants of other draws are caught only by unit benches that drive the units beyond what the block does, and are not proved unreachable. The schedule gate's enable held open (row ``survivor:mutant-22`` of ``tb/pending``) is caught only by the clock-gate activity bench, which the release bar leaves out (``tests/mutants/README.rst``, ``tests/units/README.rst``).

Bench checks
  The hold run predicts the held transform's start from the first transform's capture-to-transform latency, which the interface does not state; a wrong prediction fails the run. Three other checks of the bench (the averages during the first transform, after the held restart, and during each transform of the workload) still accept the average before or after its update.

MASKED_OVER timing
  STATUS bit 6 is read directly, so after a set it can read 1 one cycle before bit 5, a registered copy, would for an unmasked phase (*Lichinga-SJM interface*, section "Address map").

Cell library revision
  The cells are timed with the flow platform's copy of the library (revision 0.1.3), which sign-off reads. The kit's revision 0.1.4 reads about 0.2 ns less setup slack on the same layout (section "Cell library and correlation").

``scan_out`` after reset
  In functional mode ``scan_out`` of the chains that end on flip-flops without a reset stays unknown after reset in simulation.

RTL freeze
----------

The RTL of release 1.0 was frozen at commit 9f4384c. From that commit on, the outline above is fixed in the layout settings, and coverage and mutants run in CI. Release 1.1 changed the RTL for power alone, at commit 00d0d13 (design review, rows 19 to 21), before any tape-out, so the block was laid out again rather than patched. Its outputs equal those of commit 9f4384c in every cycle of every bench run, and each changed module was proved equal to its release 1.0 version from reset with the SRAM read gates open (``make release-compare`` at that release). A later change of the RTL must meet the same comparison, or state which outputs it changes. Release 1.2 was such a change: ``rtl/`` stayed equal to release 1.1, and the patched copy of ``eco/`` was compared with it in every bench run and unit by unit, with the reads of 0x000F named as its one difference (*Lichinga-SJM releases*, section "Release 1.2: the per-phase alarm mask"). Release 1.3 took that patched RTL into ``rtl/`` and was compared with release 1.2 (*Lichinga-SJM releases*, section "Release 1.3: the next base spin"). Release 1.4 keeps ``rtl/`` as release 1.3 and patches a copy, and ``make release-compare`` now runs the 11 locked bench runs of that copy beside release 1.3, with bit 6 of STATUS data words after a masked set as the one difference named (9 words in the mask run, 1 in mask_reset, none in the others, run R18), and proves the top, ``sjm_spectrum`` and ``sjm_control`` equal to release 1.3 from reset with the flag cut, together with a trace showing that the flag reaches no output but the response's bit 6 (*Comparison with release 1.3*). Release 1.5 takes release 1.4's patched RTL into ``rtl/`` and is compared with release 1.4's patched copy from commit 62eaf46: every RTL file is equal byte for byte, so no proof was needed, and every run of the bench, 12 at its commit, gives equal outputs in every cycle (*Lichinga-SJM releases*, section "Release 1.5: the next base spin"). Release 2.0 keeps release 1.5's RTL file for file, and ``make release-compare`` runs every run of the locked bench at 7.142, 6.25 and 5.714 ns on both side by side, 36 runs with equal outputs in every cycle (section "Speed grade: 160 MHz").
