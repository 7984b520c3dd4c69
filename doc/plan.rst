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

Clock gates are sg13g2_slgcp_1 cells behind ``sjm_clock_gate``. They are instantiated for the four means of every lane (64 gates, each open in its write-back cycle), the phase unit and the spectrum engine (closed while they are idle), the capture word registers and the register file. Synthesis may infer more.

Floorplan
---------

The outline was derived from the synthesized area and fixed at RTL freeze. The netlist of that freeze holds 1,004,740 um2 of cells, with every flip-flop counted as its scan twin, and the eight macros of 416.64 x 118.78 um add 395,908 um2. At the starting utilization of 46% the core needs (1,004,740 + 395,908) / 0.46 = 3,044,888 um2. With a die 1.3 times as tall as it is wide and 20 um between core and die on every side, ``(W - 40) (1.3 W - 40) = 3,044,888 um2`` gives a width of about 1,566 um. Snapped to whole sites (0.48 um) and rows (3.78 um), the die is 1,565.76 x 2,037.42 um and the core 1,525.44 x 1,992.06 um, of which 46.1% is used at the floorplan.

Across the core, two columns of macros take 416.64 um each. With 20 um gaps on the inner side of both columns the center column is 652.2 um wide. From the south, four rows of two macros take 4 x 118.78 um, two channels of 81.6 um and one gap of 21.1 um, 659.3 um in all, where the channels and gap are rounded up to whole rows. A 40 um gap above the top row separates the macros from the lane band. The north strip takes 100 um, and the lane band takes the remaining 1,193 um, which gives 74.5 um a phase.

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
Center column           456.8 to 1,109.0     22.7 to 722          spectrum engine (south), capture switch (north)
Lane band               20.2 to 1,365.6      722 to 1,914.7       16 slices of 74.5 um, phase 0 south
Phase unit              1,365.6 to 1,545.6   722 to 1,914.7       east column of the lane band
North strip             20.2 to 1,545.6      1,914.7 to 2,014.7   control, bridge, alarm and scan registers
======================  ===================  ===================  ==============================================

The regions above the macros guide the first global placement only and are removed before the timing-driven placement. Kept as fences, they pushed the repair buffers of nets that leave a region into the macro channels, and legalization failed in a region that timing-driven placement had grown. Placed from that seed, the lane band keeps phase 0 at the south, the phase unit in the east column, control in the north strip and the spectrum engine between the macro columns. The registers of the sample, skew and alarm ports are placed in their pins' rows, 6 um inside the core.

The macros keep R0 or MX orientation. Their signal pins all lie on one long edge, which faces the channel, and their upright Metal4 supply pins stay crossed by the Metal5 straps. Cells are kept out of the 20 um gaps beside the macros and out of the last 40 um of each channel where it opens onto the center column, so that the wires into the channel are not crowded by cells.

Each lane slice carries its own 12 sample bits from west to east through the four stages, so the 192-bit bus never crosses itself. Stage 1 sits within 40 um of the west pins and stage 4 at the east pins, past the phase unit, and the stages between are about 460 um apart. The fit lane sits in its slice. Its I and Q run east in the slice to the phase unit, and its words run to the middle of the band, where each group of four lanes joins and runs south on Metal2 and Metal4 to the capture switch.

Pins
~~~~

Pins on the west and east edges are on Metal3 and those on the north edge on Metal4. The south edge has no signal pins. Bits are placed in ascending order along each group.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Order
     - Pins
   * - West
     - south to north
     - ``sample_in`` bits 0 to 191 over the lane band, with ``clk`` and ``rst_n`` between two sample pins at half the die height
   * - East
     - south to north
     - ``sample_out`` bits 0 to 191, each at the height of the same ``sample_in`` bit, then above the lane band ``skew_value``, ``skew_phase`` and ``skew_valid``
   * - North
     - west to east
     - ``test_mode`` and ``scan_en`` at the west end, followed by ``scan_in`` and ``scan_out`` of chains 0 to 15 in pairs. In the middle ``cfg_clk``, ``cfg_rst_n``, ``cfg_in_first``, ``cfg_in_valid``, ``cfg_in_ready``, ``cfg_in_data``, ``cfg_out_data``, ``cfg_out_first``, ``cfg_out_valid`` and ``cfg_out_ready``, with ``alarm`` just east of them.
   * - South
     -
     - none

The 192 sample pins are spread evenly over the lane band, so the 12 pins of a phase face that phase's slice. The packet group is centered on the north edge above the control and bridge, and the scan pins need no particular place because chains are stitched after placement and shift at 25 MHz.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

Signals are routed on Metal1 to Metal5. The macros block Metal1 to Metal4, so wires cross them only on Metal5. The power grid uses Metal1 rails along the rows, upright TopMetal1 straps, which are the block's supply pins, and Metal5 straps over the macros. Over each macro the Metal5 straps stand 15 um apart, so that at least two VDD straps cross the 38.8 um band of VDD! pins at the pin edge in both R0 and MX, and others cross the VDDARRAY! pins above it. The rails reach TopMetal1 through via stacks. Metal5 straps over the standard cells were planned but left out, because Metal5 runs parallel to the rails and its straps blocked those via stacks (the grid generator stopped with PDN-0179 at every offset tried). TopMetal2 stays empty for the chip.

The power was estimated at about 40 mW at the typical corner. Measured on the workload run it is 81.0 mW (R03), of which 49 mW is sequential and 16 mW the clock trees, because the design has 9,866 flip-flops instead of about 7,000. The static drop is limited to 3% of the supply per rail, 36 mV at the typical 1.2 V. The analysis feeds the grid only where an assumed chip TopMetal2 grid crosses the TopMetal1 straps. The assumed pitch is given in *Lichinga-SJM integration notes*, section "Power".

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
     - sample stages 460 um apart, one stage in the band on the way to the capture switch, stages between the north strip and the center column, the alarm register at its pin
   * - clock crossings
     - ``set_max_delay`` 7.0 ns
     - bridge pointers and reset hand-over only

The minimum input delay is 0, so hold into stage 1 rests on the input buffer and the wire. The port registers must stay close to the mean clock arrival to keep that hold and the output budgets.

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

RTL freeze
----------

The RTL is frozen at commit 9f4384c, the last commit that changed ``rtl/``. From that commit on, the outline above is fixed in the layout settings, coverage and mutants run in CI, and a change of the RTL needs an ECO.
