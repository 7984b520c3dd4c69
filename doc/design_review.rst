Lichinga-SJM design review
==========================

Before design work the plan was tested against concrete cases: area and pins against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the hazards of the design itself. Each row below is a fault that a failing case showed, with the fix that went into the plan and the test or run that covers it. Rows 1 to 13 come from the first review. Rows 14 to 18 come from a second reading of the fixed plan, and each of them changed the specification. Rows 19 to 21 are the RTL changes of release 1.1, each made for a cause that the sign-off power check of release 1.0 showed. Rows 22 to 30 come from a reading of the release 1.2 specification and ECO plan (ALARM_MASK), made before the patch by a reader who had no part in them, with the cases named in *Lichinga-SJM releases*, section "Release 1.2: the per-phase alarm mask". Rows 31 to 39 come from a reading of the release 1.3 plan (spare-cell groups and the metal-only setting of the ECO stage) against the requirements, made after the first layout with spares and the first metal-only trial, by a reader who had no part in them. Rows 40 to 46 come from a reading of the release 1.4 change (MASKED_OVER in metal) and its patch script by a reader who had no part in them. Rows 47 to 58 come from a reading of the plan's section "Speed grade: 160 MHz" against the requirements, with the 160 MHz timing run R22 and the sign-off run R21 at hand, by a reader who had no part in them; the section was fixed before it was committed, and each row names the test or run of the 160 MHz job that covers it, followed by its result in release 2.0 (runs R27 to R34). Rows 59 to 70 come from a reading of the plan's section "Compact outline" against the requirements, before the compact outline's first layout, by a reader who had no part in it and had the requirements and the plan alone; the section was fixed before the first layout, and each row names the test or run of release 2.1 that covers it. Rows 71 to 82 come from a reading of the interface's section "Memory self-test", its rows of "Requests that meet" and the plan's section "Memory self-test" against the requirements, before any RTL of release 3.0, by a reader who had no part in them; both were fixed before the RTL, and each row names the test or run of release 3.0 that covers it.

The bench runs named below are those of the top-level testbench (workload, registers, packets, core_reset, cfg_reset, hold, skew and extremes), and from release 1.2 on the mask and mask_reset runs. Sign-off checks are named as the sign-off command names them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A reset of one domain left the bridge inconsistent. With both pointers of a FIFO at 6, ``rst_n`` alone zeroed only the core half, so the core replayed six stale words and the cfg side saw a fill above the depth. ``cfg_rst_n`` between a header and its data left the decoder waiting, the next header was taken as data, and the framing stayed shifted.
     - high
     - Each reset is also seen in the other domain. Either reset clears both halves of both FIFOs, the decoder and the response framer, and a waiting read gets no response. Ready and valid stay low until both domains are out of reset.
     - core_reset and cfg_reset runs, each reset alone in mid-traffic with pointers away from zero, between header and data, and during a waiting read, then an access in the first cycle after release
   * - 2
     - The averages started from unknown SRAM contents. From all-ones banks the first transform left every average near 4.29e9, the band sum passed any threshold, and the alarm set with no jitter present.
     - high
     - A clear pass writes zero to all 1,024 averages after ``rst_n`` and on an averaging restart, before any transform or spectrum read.
     - hold run (quiet input keeps the alarm clear after the clear pass), and sign-off's gatesim check from random and all-ones starts
   * - 3
     - A capture command during a transform collided on the single-port banks. At cycle 10,000 of a two-lane transform a capture wrote all four banks for 256 cycles, so either 128 engine reads or the residual writes were lost, and its end started a second transform.
     - high
     - A capture command during a transform is held (STATUS.CAPTURE_HELD) until the transform ends. A transform starts only after the last capture write and never while another runs. Control reads use only the cycles the engine leaves free.
     - hold run, with a capture command and window reads in mid-transform, and the workload figures transform_cycles and dropped_residuals unchanged
   * - 4
     - The vectoring CORDIC covers only about 100 degrees. A lane at I = -1000, Q = 10 stopped near 99.9 degrees, 14,500 LSB off, and the error entered the all-phase mean, so every skew value was wrong.
     - high
     - A load cycle rotates the vector into the first quadrant by the signs of I and Q and presets the angle. A lane takes 17 cycles, and a copy never falls within a round (interval at least 512).
     - skew run, with lane phases in all four quadrants and every PILOT_INDEX, against the model
   * - 5
     - The clock gates of the means opened in the wrong cycle. With a three-stage update, the new m0 arrived while its gate was closed, the next quadrant-0 edge loaded the m2 update, and I tended to zero.
     - high
     - The gate of m_q opens in the write-back cycle, two cycles after quadrant q. The update depth is fixed at three stages.
     - skew and workload runs against the model, on the RTL and on the netlist with the real gate cells
   * - 6
     - Negating after saturation wraps. At a falling crossing x = -2048 with m_q = 0 gave -32768, whose negation is -32768 again, so the largest late error read as the largest early one.
     - medium
     - The difference is negated first and then saturated to 16 bits, so the case gives +32767.
     - extremes run, with full-scale samples at both crossings
   * - 7
     - SRAM input hold was not budgeted. A_DIN and A_ADDR need 0.89 ns of hold at the slow corner and 0.33 to 0.37 ns at the fast one, against about 0.3 and 0.14 ns of clock-to-output, on about 320 pins.
     - medium
     - The budgets carry a write-side hold row, the channels keep room for about 600 delay cells, and hold is repaired with a 0.1 ns margin. A_BM is tied high.
     - hold slack at both corners in the placed and routed runs, and sign-off's slack check
   * - 8
     - ``MAC_LANES`` = 3 breaks the schedule. Bins 64 and 65 overwrote bins 0 and 1 of the next phase, and 22 groups take 45,056 cycles against 131,072 / 3.
     - medium
     - ``MAC_LANES`` is 1, 2 or 4, the values that divide 64, and elaboration refuses 3 with that reason.
     - ``make mac-lanes-refused`` in CI, which expects elaboration to fail on 3
   * - 9
     - The bench figures as first defined could not meet their bounds. A span of residual cycles is 255, not 256, and the time from start to last bin includes about 11 cycles of fill and drain.
     - medium
     - capture_cycles is the capture window of 64 frames (256 cycles). transform_cycles keeps fill and drain, which the 0.47 ms bound covers.
     - workload run, whose figures sign-off's goals judge
   * - 10
     - The outline gave 46.9% utilization, not 46%. The stated regions made a core of 2.42 mm2 for 1.136 mm2 of cells and macros.
     - medium
     - The die is derived from the core area at 46%, and derived again and fixed at RTL freeze.
     - floorplan check script in CI
   * - 11
     - The IR-drop budget left nothing to the chip, and a feed along whole TopMetal1 straps showed under 1%, which no chip would deliver.
     - medium
     - The 3% per rail stays, because this flat block is the only level that the specification gives the limit to. The analysis feeds the grid only where an assumed chip TopMetal2 grid crosses the TopMetal1 straps, and the integration notes state that pitch and the block's power.
     - sign-off's ir check with those feed points
   * - 12
     - Smaller gaps in the schedules. The plan gave no register stage on the long path from the lane band to the switch, let a copy of I and Q fall within a round, and gave no outcome for an alarm set and clear in one cycle or for a band sum that overflows.
     - low
     - Words are written two frames after their frame, which leaves room for one register stage. Copies never fall within a round. A set and a clear in one cycle leave the alarm set. The band sum is 38 bits and cannot wrap.
     - workload, skew, registers and extremes runs
   * - 13
     - Smaller gaps in the physical plan. The SRAM's fast view is characterized at -55 C, not -40 C. VDDARRAY! was left unconnected. Metal5 straps could miss the 38.8 um band of VDD! pins. The fit lanes may reach 18,000 to 20,000 cells rather than 11,500, so the cell estimate may be low.
     - low
     - The -55 C view is used, because the kit has no other. VDDARRAY! joins VDD. VDD straps on Metal5 are placed over the band. The first synthesis count sets ``MAC_LANES`` and the outline.
     - sign-off's corners, grid and lvs checks, and the first synthesis count
   * - 14
     - Quadrant means with 12 fraction bits stall. At FIT_SHIFT = 12 the update step is under one LSB whenever the input is within one sample LSB of the mean, so a mean of 100.9 sticks at 100.0 and the phase is off by about 4 mrad (0.6 ps at a 1.015 GHz pilot). The resolution is 2^(FIT_SHIFT-12) sample LSB.
     - medium
     - The means are 36 bits with 24 fraction bits and are updated from ``x << 24``. I, Q and the residual are taken from the upper bits. This costs about 1,150 flip-flops.
     - extremes run with FIT_SHIFT = 12 and a mean of 100.9
   * - 15
     - A reset of one domain asynchronously cleared logic that drives live registers of the other. Decoder strobes into the register file fell with ``cfg_rst_n``, and ``rst_n`` dropped ``cfg_in_ready`` asynchronously to ``cfg_clk``.
     - high
     - In the other domain the assertion is synchronized too and acts as a synchronous clear. The pointer synchronizers have three stages, one more than the clear's two, so no stale word is read.
     - core_reset and cfg_reset runs, and sign-off's crossings check
   * - 16
     - After a core reset in mid-packet the rest of the packet was decoded as a new header, and the stream could never realign, because the ports carried no packet boundary.
     - high
     - ``cfg_in_first`` and ``cfg_out_first`` mark headers, which adds two north-edge pins. After a reset the decoder drops words until a marked one, and you drop a response that a new header cuts short.
     - core_reset, cfg_reset and packets runs
   * - 17
     - The 20-bit CORDIC overflowed. Its gain of 1.647 acts on the vector length, up to 1.414 times either 19-bit input, so 2^18 x 1.414 x 1.647 = 610,000 exceeds 524,287, and I = Q = 262,080 wrapped at iteration 2.
     - high
     - x and y are 21 bits.
     - skew run with a full-scale pilot
   * - 18
     - An averaging restart during a transform had no defined outcome.
     - medium
     - The restart is held until the transform ends (STATUS.RESTART_HELD), and its clear pass runs before the next transform. Spectrum reads return the old averages until the clear pass starts, and wait while it runs.
     - hold run
   * - 19
     - Release 1.0 drew 81.1 mW on the workload run (R06), twice the plan's estimate. The power check, split by unit, charged 5.2 mW to the clock pins of 1,145 flip-flops outside any clock gate that keep their value through a multiplexer: 594 in the bridge (the words of both FIFOs), 269 in control (capture and transform records, read addresses, packet registers), 135 in the spectrum engine, 19 in the capture switch and 80 in the lanes. Their enables are on in 0.003% to 3% of the cycles.
     - medium
     - Release 1.1 puts 1,183 of them behind 47 new gates in the RTL (``sjm_clock_gate``, test enable ``scan_en``), one gate for each enable: eight FIFO words of 33 bits on each side, three control groups of 192, 52 and 28 bits, four in the spectrum engine, one in the capture switch and one for the three flag bits of each lane. A gate draws about 11 fJ on each clock edge against 21.6 fJ for each flip-flop that it stops, so a group pays when its size times the share of cycles it is closed exceeds 0.5, and every group was chosen with a product of 2 or more. The bridge's port word (enable always on) and registers that load in most cycles stay as they were. The FIFO storage became a packed array, because synthesis cannot build an unpacked array written from eight gated clocks.
     - release comparison of every output with release 1.0 in every bench run; proofs of each changed module against its release 1.0 version from reset, with the SRAM read gates open; scan shift through the 16 chains; the sign-off power check
   * - 20
     - The 256 SRAM read-data registers loaded ``A_DOUT`` on every cycle, although a word arrives only in the cycle after a read. The capture banks are read in 12% of the cycles and the spectrum banks in under 1%.
     - low
     - Each SRAM wrapper registers its read strobe (``enable & ~write``) and gates the 32 read-data registers with it. ``A_DOUT`` holds its word through writes and idle cycles, so the registers keep every value that they had in release 1.0. Before the first read after reset they now hold 0 instead of the macro's unknown output, which no output reads.
     - release comparison in every bench run alone; the equivalence proof cannot follow this change, because the SRAMs are black boxes to it
   * - 21
     - The residual registers of the lanes (512 flip-flops) are clocked only in a capture, but the power check charged them 1.45 mW, and their negate and saturate logic another 0.75 mW, because their data pins toggled on every cycle.
     - low
     - The residual operand and the quadrant sign that selects the negation are ANDed with ``residual_window``, so that the logic is quiet outside a capture window (0.19% of the workload's cycles). No flip-flop is added. Spectrum's ``alarm_phases`` (16 bits, enable ``alarm_set | alarm_clear``) gets a gate as well.
     - as row 19
   * - 22
     - The plan's first rule for the patch, copying each changed register's cone from the new netlist until it met a gate of the same function on the same inputs, gave 571 gates besides the 33 new registers. Synthesis rebuilds a cone whole when one input changes, so little of the new structure matches the old, and the 300-cell target could not be met.
     - high
     - The patch rectifies each changed point over the logic that the layout already has at the register's pin: each response bit ORs in the mask bit in a read of 0x000F, and the next states of ``alarm`` and of each ALARM_PHASES bit drop the set term of a masked phase. The ECO adds 168 cells, and the ECO stage 23 more.
     - sign-off frozen and goals checks of the ECO configuration (cells added), and its equiv check against the synthesized patched RTL
   * - 23
     - The 16 mask flip-flops could not join the leaves of ``register_clk`` (13 leaves held 100 sinks, four places free), and a new clock gate driving 16 flip-flops breaks the kit's fanout limit of 8, which holds on clock nets as well.
     - high
     - Each new clock gate stands on the nearest leaf of the ``clk`` tree with room for a sink and drives two new leaf buffers of eight flip-flops each. The mask register gets a gate of its own, enabled by a write to 0x000F.
     - sign-off electrical and clocks checks of the ECO configuration
   * - 24
     - The flow's ECO stage routes only what it changes itself. Handed an unrouted patch with nothing to repair, it copies the database unchanged, and when it repairs it takes out and replaces the fill.
     - high
     - The ECO script opens an incremental global route before its first edit, legalizes the new cells with every old cell locked, fills the rows again and routes the changed nets in detail before the ECO stage runs. Fill is not a cell of the start in the frozen placement check.
     - the ECO script's report (no router or antenna violation), sign-off routing, parasitics and frozen checks
   * - 25
     - The plan did not update the scan chain list or say on which clock a new flip-flop may join a chain. The chain nearest the alarm output register is chain 15 on ``cfg_clk``, and a list left at release 1.1 fails the scan shift on the longer chains.
     - high
     - Each group of 16 is spliced between two neighbours of the nearest ``clk`` chain (chains 12 and 6, now 652 flip-flops), and the script writes the changed chain list, which the floorplan check and the scan shift read.
     - scan shift simulation of the ECO's final netlist (16 chains, 9,906 flip-flops) and the floorplan check's chain trace
   * - 26
     - The claim that the block behaves as release 1.1 with ALARM_MASK at 0 failed in two cases: a mask written to 1 and back to 0 during a transform still masks that transform, and in scan shift two chains are 16 flip-flops longer.
     - medium
     - The interface now says it of every output but ``scan_out`` while every transform since ``rst_n`` was released has taken a mask of 0, and of ``scan_out`` outside scan shift.
     - comparison with release 1.1 in every run of the locked testbench, with the one expected difference named
   * - 27
     - "While bit p is set, phase p never sets the alarm" contradicted the per-transform mask: a bit written during a transform does not act in it.
     - medium
     - The interface names the mask that the running transform took.
     - mask run (a write during a transform applies from the next)
   * - 28
     - "A write in the cycle a transform starts" could mean the cycle before or the first cycle of the transform, and the interface gives no latency from a word on ``cfg_in`` to the register write.
     - medium
     - The interface ties the transform's first cycle to TRANSFORM_START and the first cycle of TRANSFORM_BUSY, states the outcome by the clock edge that changes the register, and says that a test at the ports near that edge must accept either outcome.
     - mask run, which finds the write latency by calibration and writes at the edge that ends the first cycle and at the edge before it
   * - 29
     - An alarm clear in the cycle of an unmasked phase's set: the new row for a masked compare read as if the clear did not act in a set cycle, so ALARM_PHASES could be read as keeping the earlier bits.
     - low
     - A row states that ``alarm`` stays set, ALARM_PHASES holds only the setting phase's bit, and the earlier bits are cleared.
     - mask run (a clear in phase 8's set cycle, with phase 6's bit set before it)
   * - 30
     - "A read of ALARM_MASK returns the mask as last written" is false after ``rst_n``, which resets it to 0.
     - low
     - The row says the value last written since ``rst_n`` was released, else 0.
     - mask_reset run (the first access after each reset alone)
   * - 31
     - The metal-only ECO stage judged a patch only against its own input. A patch that changed connections and left the routing to the stage, as the plan's section "Functional patch" describes, passed with ``net9814_far`` unrouted and the old wire on ``net9814``, and a fill cell replaced by a buffer passed as "no cell added".
     - high
     - The stage compares the layout with the taped-out start (``ECO_FROZEN_START``), stops on any cell added, moved, resized or removed, fill included, before and after its route, and routes again every net whose connections differ from the start.
     - ``make metal-eco-added-bad`` (a buffer in place of a fill cell stops the stage), the trial (six changed nets found and rerouted by the stage), sign-off frozen of the trial
   * - 32
     - A spare flip-flop that a patch clocks and stitches, as the plan's functional patch procedure says, failed the floorplan check ("spare is on a chain"), while one clocked and left off every chain passed.
     - high
     - A spare counts as idle only while its clock pin hangs on its group's tie net. A clocked spare is a functional flip-flop and must stand on exactly one chain.
     - ``make check-floorplan-clocked-spare-bad`` and ``make check-floorplan-spare-bad``
   * - 33
     - The spare check failed on the trial's correct metal-only layout (the used buffer's input on a signal net, its output connected), and counted used spares in the reach.
     - medium
     - A spare with a pin on a net that is no tie net of its group is named as used and left out of the tie, output and reach checks.
     - ``make metal-check-spares`` on the trial's layout, ``make check-spares-bad``
   * - 34
     - The plan said the group's mix follows the release 1.2 patch, yet that patch (181 cells, 69 multiplexers, 32 flip-flops) would take about 337 spare cells and at least 72 groups, while 2 to 5 groups lie within the reach of its anchors. The plan also miscounted its multiplexers as 24.
     - high
     - The plan counts the patch's cells by kind and states what the grid can supply near a point, and that a change of release 1.2's size needs new base masks and the normal setting of the ECO stage.
     - the plan's section "What the grid can supply", the reach figures of ``make check-spares``
   * - 35
     - The procedure took a spare flip-flop's ``RESET_B`` from a reset net in every case, which would clear a pass-through register, which has no reset by the specification, while ``rst_n`` is low.
     - medium
     - ``RESET_B`` comes from a reset net only where the register has a reset, and stays on the group's ``tiehi`` otherwise.
     - review of the procedure; no patch with a spare flip-flop has been made
   * - 36
     - The metal-only stage stopped, with no database, on slack between 0 and its margins (0.02 ns hold), which sign-off passes, so a change that signs off could not reach sign-off.
     - medium
     - In the metal-only setting the stage stops only on negative slack or a broken limit, unless margins are given, and notes the slack below the normal margins. The plan says what to do where no spare can mend a miss.
     - ``make metal-eco-bad`` (a margin given), the trial's report
   * - 37
     - The requirements hold that every cell serves the function, and the plan of release 1.3 added 4,968 cells that serve none without saying so.
     - medium
     - The plan states the departure and why, and the README lists it among what is open.
     - the plan's section "Spare-cell groups", the README
   * - 38
     - The grid started half a pitch from the west and south edges, so its last column lay 71 um from the east edge and its last row 76 um from the north edge, and the farthest cells from the flip-flop and tie spares stood in the lane band at the east edge. Eight groups said to move into the channels stood above the top SRAM row.
     - low
     - The grid is centred on the core, and the plan gives where the moved groups stand.
     - ``make check-spares`` (the reach fell from 136 to 126 um)
   * - 39
     - The new plan text cited a document by its file name and joined facts with semicolons.
     - low
     - The text cites the comparison's notes by title and gives one fact a sentence.
     - reading of the plan

   * - 40
     - Release 1.4: the patch left the flag group's ``tiehi`` with no load and opened its output. The written netlist dropped the cell, sign-off's frozen check counted it as removed (``cells_removed`` 1 against a goal of 0, verdict FAIL in the first sign-off of the patch), and the spare check failed on the open tie output. Moving the tie net onto an unused spare's input instead broke the rule that every spare input but ``RESET_B`` is tied low.
     - high
     - A tie net that loses its last load stays on its tie cell with no load, so the cell keeps its connection; the report lists it.
     - sign-off frozen and goals of ``signoff/lichinga_sjm_eco.toml`` (run R18), ``make eco-check-spares``
   * - 41
     - The metal-only route mended antennas with layer jumpers at a ratio margin of 30%. On the release 1.4 layout, which has no antenna violation, that repair put jumpers on 118 nets that met the rule, one clock net among them, and none of them counted as rerouted, so one antenna on a long new net would have rewired about 118 unrelated nets past the ECO's limit of 150 without showing it.
     - medium
     - Jumpers go on the violating nets alone (margin 0, which changed no net in the same trial), and every net whose wire the repair and its route change counts as rerouted.
     - a router run of the repair on the release 1.4 layout (0 nets changed at margin 0); no failure case makes an antenna that needs jumpers, so the branch itself runs only where one occurs
   * - 42
     - The interface said that with ALARM_MASK at 0 the flag stays 0 and every output equals release 1.3's. A transform that took mask 0x0008 before a mid-transform write of 0 still sets the flag; a flag set under a mask reads 1 after the mask is written back to 0; and in scan shift chain 5 is one flip-flop longer, so ``scan_out[5]`` differs whatever the mask.
     - medium
     - The statement is bound to transforms that took a mask of 0 since ``rst_n``, names ``scan_out`` in scan shift, and states that a flag set under a mask stays set until an alarm clear.
     - ``make release-compare`` (bit 6 allowed only after a masked set), the masked_over bench run
   * - 43
     - The interface's STATUS text said a read in the cycle of the setting compare returns bit 6 as 0, which fails when an earlier compare set the flag; the row for an alarm clear in a masked phase's compare said the clear acts as in a cycle with no compare, which would clear the flag; and one case stood in two rows with different outcomes.
     - low
     - The read returns the flag as it stood before the compare; the clear row says that the flag is set and stays set; the two rows are one.
     - the masked_over bench run (set and clear in one cycle, reads around the set)
   * - 44
     - The bench of release 1.4 never tested bit 6: the locked bench checks it only in STATUS's reset value, so an RTL whose flag never sets, or whose clear wins over a set, passed bench, gatesim and mutants.
     - high
     - ``eco/model.patch`` gives bit 6 in the model, so every STATUS check covers it, and ``eco/tb.patch`` adds the masked_over run, each of its checks seen failing on a broken copy of the patched RTL.
     - the masked_over bench run, its failure cases in ``tests/masked_over/``
   * - 45
     - The four-state reset check watched seven outputs and sent no packet, so it passed on the patched netlist with the flag's ``RESET_B`` tied high, where the flag reads unknown.
     - medium
     - The check reads all 22 registers after reset and fails on a data word with an unknown bit.
     - ``make eco-xcheck``, ``make eco-xcheck-flag-bad`` (STATUS reads unknown with the flag's reset taken off)
   * - 46
     - The plan cited a run and a section that did not exist yet, said the patch script times both corners in both modes (it times setup at the slow corner and hold at the fast one), said a hold or slew miss would be mended with a spare, which the script did not do, and said it takes the nearest group with the needed kinds free, where it needs named cells free.
     - low
     - The script mends hold misses with the nearest unused spare delay cell within 60 um and stops on what it cannot mend; the plan states what it times, what it mends and how it picks groups, and the run and section exist.
     - ``make eco-patch-hold``, ``make eco-patch-hold-bad``, *Lichinga-SJM releases*, section "Release 1.4: the masked-over status bit in metal"
   * - 47
     - The 160 MHz plan's fallback for the fit lanes, selecting the mean one cycle early, reaches only the difference stage: of the 165 failing fit-lane endpoints of R22, 34 are ``difference`` bits (-0.268 ns), 65 are mean registers of the sum stage (-0.120 ns, ``update_quadrant[0]`` to ``gen_mean[3].value[35]``) and 66 are the I/Q subtract (-0.153 ns, ``snapshot_out[36]``). The plan also put the shift in the failing stage, which is the next one.
     - high
     - The class report splits the fit lanes into difference, mean update and I/Q; the plan gives each its own budget, names the early select for the difference stage alone, and leaves the other two to synthesis at the grade and placement, with any RTL change to be derived and measured in the job.
     - ``make grade-timing`` (fit-lane sub-classes at or above 0) on the 160 MHz layout; ``make bench-periods``, ``make xcheck-final`` on its RTL. Result, release 2.0: synthesis and layout at the grade met every fit-lane sub-class in the first layout (R27: difference +0.214, mean update +0.372, I/Q +0.171 ns), so the early mean select was not made; in R34 difference +0.458, mean update +0.483, I/Q +0.486 ns; ``make bench-periods`` passed every run at the three periods and ``make xcheck-final`` passed on the final netlist (R34).
   * - 48
     - The MAC lane's failing endpoints at 6.25 ns are the first multiply stage (9, ``minus_sine[2]`` to ``imag_low[23]``) and the product join (2); the accumulate passes (+0.074 ns, +0.131 and +0.288 ns on the accumulators), so the planned split of the accumulate's carry fixed none of them.
     - high
     - The MAC lane is split into partial products, product join and accumulate; the plan's fallback now targets the multiply's stages, and the carry split is gone.
     - ``make grade-timing`` (MAC sub-classes) on the 160 MHz layout. Result, release 2.0 (R34, ``make grade-timing``): partial products +0.390, product join +0.643, accumulate +0.783, other +0.660 ns; no RTL change of the MAC lane.
   * - 49
     - The read registers' region "along the SRAM's bottom edge" is on the side without pins for the four mirrored banks: under capture bank 0, which holds 10 of the 13 failing read bits, it lies in the placement blockage at y 341.8 to 362.88 um, and under spectrum banks 0 and 1 outside the core.
     - high
     - The region follows the pin edge in placed coordinates (the top edge of the mirrored banks of rows 1 and 3) and takes the nearest free rows where a blockage or a channel mouth's keep-out meets it.
     - a floorplan check that each ``read_data`` register stands within 20 um of its ``A_DOUT`` pin, with a failure case on a mirrored bank; ``make grade-timing`` (SRAM read at or above +0.05 ns). Result, release 2.0: the floorplan check's part "SRAM read registers" passes on the placed and the final DEF of R34 (240 of 256 within 20 um, the 16 behind a channel mouth's keep-out within 34 um of their pin at the nearest free place), ``make check-floorplan-read-edge-bad`` fails on a mirrored bank's register moved below the bank, as it must; SRAM read +0.403 ns in R34.
   * - 50
     - The plan said an earlier SRAM clock would make the write side's hold at the fast corner negative. It makes it larger: at ``A_DIN[11]`` of spectrum bank 0 the required time falls with the clock (slack +0.0245 ns plus the advance); an earlier clock costs the write side's setup (+0.993 ns) and the hold from ``A_DOUT`` into the read registers (+1.686 ns).
     - medium
     - The plan now takes the SRAM clocks up to 0.3 ns early as the useful skew, with its costs stated, and keeps the read registers' clocks where they are.
     - a trial on the 160 MHz layout with the SRAM clock pins advanced, timed at both corners in both modes (SRAM write setup and hold, SRAM read). Result, release 2.0: the SRAM clocks advanced two levels (one where a net is at the fanout limit), timed at both corners in both modes by ``make sram-paths`` in R28 and R34: the SRAMs' clocks lead their read registers by 0.22 to 0.50 ns (0.13 to 0.19 ns without the advance, R27); the write side keeps +1.797 ns of setup and +0.114 / +0.034 ns of hold at the slow and fast corner in the functional mode, the same hold and +35.5 ns of setup in shift; the read side +0.419 ns of setup and +1.561 ns of hold at the fast corner (own extraction of ``make sram-paths``; sign-off: read +0.403 ns, hold +0.038 ns). The write hold rose from +0.032 ns (R27) with the advance.
   * - 51
     - The plan let the read registers clock up to 0.15 ns later because their paths out keep +1.733 ns; that holds for the capture banks only. Spectrum bank 0 and 2's read registers feed ``u_spectrum.difference[31]`` with +0.17 and +0.148 ns, spectrum bank 2's read already stands at +0.049 ns, and 0.15 ns of skew takes its path out to -0.002 ns.
     - high
     - The read registers' clocks do not move; the SRAM clocks move earlier instead (row above).
     - ``make grade-timing`` after the change, with the paths out of each bank's read registers at or above 0. Result, release 2.0 (R34): every endpoint meets setup at 6.25 ns (+0.390 ns worst), so every path out of the read registers does too; where a read register is the start of an endpoint's worst path the slack is +1.575 ns or more, and the spectrum engine and banks class keeps +0.414 ns. The read registers keep their own leaves.
   * - 52
     - The early mean select was costed at 2.8 mW from the lanes' average of 4.1 uW a flip-flop, but the new register loads on every cycle, like the lanes' difference register, which draws 10.75 uW a flip-flop in R21: about 7.1 mW at 160 MHz, and about 88.8 mW for the block.
     - medium
     - The plan gives 7.1 mW and 88.8 mW with the early select, and names synthesis at the grade first.
     - the grade's sign-off power check on the 160 MHz layout with the workload at 6.25 ns, ``make power-by-unit``. Result, release 2.0 (R34): no register was added; the grade's power check gives 80.1 mW at 160 MHz with the workload at 6.25 ns and 70.2 mW at 140 MHz (``make power-by-unit`` gives both by unit).
   * - 53
     - The 160 MHz section compared power only with the IR-drop limit, while it claimed every other figure held; against the project's 70 mW aim the grade is 11.3 mW over before any fix.
     - medium
     - The plan states the grade's power against the 70 mW aim (81.3 to 88.8 mW) and that the requirements set no power figure; the IR drop stays far within 3%.
     - the grade's sign-off power and ir checks in the 160 MHz job. Result, release 2.0 (R34): 80.1 mW at 160 MHz, 10.1 mW over the 70 mW aim, which the requirements do not set for that grade; static drop 0.076% (0.91 mV) at 160 MHz, 0.066% at 140 MHz.
   * - 54
     - The section quoted the shift mode's setup at 6.25 ns as +2.380 ns, the 140 MHz figure; R22 gives +1.380 ns, since the grade also sets the crossing bound in shift.
     - low
     - Corrected from the run's figures.
     - ``make grade-timing``. Result, release 2.0 (R34): shift-mode setup +2.098 ns at the grade, on the 6.0 ns crossing bound; +3.098 ns at 140 MHz.
   * - 55
     - The packet streams' setup at 6.25 ns was quoted as +4.655 ns, which is ``cfg_rst_n``'s recovery: the class report matched ``cfg_`` before the resets. The streams keep +5.575 ns.
     - low
     - The report matches the resets first; the plan quotes both figures.
     - ``make grade-timing``, ``make grade-classes-bad``. Result, release 2.0 (R34): packet streams +5.495 ns, ``cfg_rst_n``'s recovery within the resets' +3.475 ns at 6.25 ns; ``make grade-classes-bad`` stops on an unreadable slack, as it must.
   * - 56
     - The budget table gave the ports +1.76 ns at 7.142 ns and called them unchanged at 6.25 ns; at 7.142 ns the worst port keeps +2.652 ns, and each port path loses the whole 0.892 ns.
     - low
     - Corrected: fixed budgets, +2.652 ns at 7.142 ns and +1.760 ns at 6.25 ns.
     - ``make grade-timing`` beside the 140 MHz sign-off. Result, release 2.0 (R34): worst port setup at 6.25 ns +1.688 ns (``alarm``), +2.580 ns at 7.142 ns; ``sample_in`` +1.950 ns, ``sample_out`` +1.738 ns, skew port +2.039 ns.
   * - 57
     - The SRAM read's worked case said the register spends 0.97 ns (it is 0.867 ns), aimed at 0.30 ns of setup, which the flip-flop cannot reach at this clock slew (0.309 ns at the smallest data slew, about 0.33 ns in practice), and gave the macro's access as 5.13 to 5.30 ns (its slow tables span 5.126 to 5.435 ns rising).
     - low
     - Corrected; the expected gain of the placement fix is taken with 0.33 ns of setup.
     - ``make grade-timing`` (the worst SRAM read path's setup term). Result, release 2.0 (R34): the worst read path's setup term is 0.323 ns at its register (spectrum bank 2's ``read_data[31]``, at a data slew of 0.054 ns); the path keeps +0.403 ns.
   * - 58
     - A retimed register changes the scan chains that the interface states: the early select's 576 flip-flops make 10,483 and about 676 or 677 a chain of ``clk``, so ``scan_out`` in shift comes about 38 shifts later, which the claim "every port's cycle behaviour" did not except.
     - medium
     - The plan limits the claim to functional operation and states the chains' growth, the interface's Test section and the chain list that change with it.
     - ``make scan-shift`` and ``make scan-shift-final`` on the 160 MHz netlist; the views' chain list against the interface. Result, release 2.0: no register was added, so the chains keep 9,907 flip-flops (637 or 638 on each chain of ``clk``, 342 on chain 15), stitched anew; ``make scan-shift`` and ``make scan-shift-final`` shifted every chain of the new netlist (R34), and the interface's section "Test" and the views' chain list give the new chains.
   * - 59
     - The compact die cannot meet the requirements' starting utilization of 46%: the netlist's cells and macros, 1,407,619 um2, need a core of 3,060,041 um2 at 46%, more than the compact core of 2,488,223 um2 (56.6%) and more than the standard core (46.3%).
     - high
     - None in the layout: the compact outline is set by its own locked limits, which carry its die area. The plan states the departure from the requirements' target, and the README lists it as open.
     - the compact configurations' die-area goal in sign-off; the README's open list. Result, release 2.1 (R37): both compact configurations pass their die-area goal (2,625,348 um2); the departure stays open in the README.
   * - 60
     - The section said the pins keep their order, but its rule put ``clk`` and ``rst_n`` at the middle of the west edge: at 924.8 um they would follow ``sample_in[39]`` and ``sample_in[40]``, where release 2.0 has them after ``sample_in[48]`` and ``sample_in[49]``.
     - high
     - The pin script places ``clk`` and ``rst_n`` after ``sample_in[48]`` and ``sample_in[49]`` in every outline (969.8 and 974.8 um in the compact one); the standard outline's pins are unchanged.
     - ``make pin-order OUTLINE=compact`` against ``doc/pin_order_compact.csv``, compared with ``doc/pin_order.csv`` in order; the standard outline's final DEF equal to R34's. Result, release 2.1: ``make pin-order OUTLINE=compact`` keeps every pin, edge, layer and order of the standard outline (``clk`` at 969.78 um, order 50); ``make pin-order-bad`` fails on the clock pins moved; the standard DEF stays R34's.
   * - 61
     - The spares' reach was given as half the grid's straight diagonal, 70 um; along x and y a point inside the grid lies up to 99 um from a group, and with 13 columns the outer points stand 88 um from the west and east core edges, so a core corner lies about 154 um from its nearest group (standard: 123 um).
     - medium
     - The grid takes as many points a row as pitches span the core, to the nearest whole: 14 columns on the compact core (15 on the standard one, as before), so the outer points stand 38 um inside the edges. The placed reach is recorded.
     - ``make check-spares OUTLINE=compact`` (reach of each kind) in the compact outline's record. Result, release 2.1 (R36, R37): 14 columns, 228 groups, reach 103.1 to 118.0 um (13 columns gave 127.9 to 153.3 um).
   * - 62
     - With the keep-out narrowed, a spare point in the mouth column (x about 409 um) could move into the freed rows along a capture bank, leaving one row for three read registers whose pins lie within 30 um of the mouth.
     - medium
     - None needed in the flow: the spare placement already counts the read-register regions as blockages. The plan says so and gives the distance measure, a straight line from pin to the register's ``D`` pin.
     - ``make check-floorplan OUTLINE=compact`` (every read register within 20 um) and ``make check-spares OUTLINE=compact`` on the placed and final layouts. Result, release 2.1 (R37): 256 read registers within 17.4 um of their pins; no spare group in a read-register region.
   * - 63
     - The north strip keeps 143.64 um, where the control logic fills 45.1%, against the plan's rule of at most 45% that sized it in release 1.0.
     - low
     - The strip's height is held in both outlines, as it has been since release 1.1; the plan no longer applies release 1.0's rule and gives the fill against the flow's region limit of 70%.
     - the compact floorplan's region report (control 45.1%). Result, release 2.1 (R36): control fills 45.1% of the compact strip at the floorplan.
   * - 64
     - The section said the settings hold the dies and nothing else, but the channel mouths' keep-out rule and the floorplan check differ between the outlines.
     - low
     - The plan names the one switch and why the standard outline keeps its rule (its layout must stay release 2.0's byte for byte).
     - the standard outline's final DEF against R34's in the record and release runs. Result, release 2.1: the standard outline's final DEF equals R34's after every flow change (R36, R37) and in the release run.
   * - 65
     - The section counted 16 covered pins; the keep-out covers 24 (three a bank), of which 16 registers stood beyond 20 um. It also promised read slack from moving them, but release 2.0's worst read path already shows no measurable wire.
     - low
     - Corrected; no read slack is claimed.
     - ``make check-floorplan OUTLINE=compact``; the read class in the compact outline's class report. Result, release 2.1 (R37): read class +0.348 ns at 6.25 ns, the worst class of the compact outline (standard +0.403 ns).
   * - 66
     - The section said the SRAM clocks keep two levels of advance; spectrum banks 1 to 3 have one, since the net two levels up already drives the fanout limit.
     - low
     - Stated as up to two levels; the record gives the levels reached.
     - ``make sram-paths OUTLINE=compact`` and the tree stage's log of the compact layout. Result, release 2.1 (R37): two levels for six SRAMs, one for spectrum banks 2 and 3, which lead their read registers by 0.17 to 0.21 ns.
   * - 67
     - The section expected the clock latency at or below 1.576 ns from the smaller area, which release 1.5's tree (1.45 to 1.82 ns on one outline, by placement alone) does not support.
     - low
     - No prediction; the latency is judged at the tree stage and recorded.
     - ``make clock-tree-report OUTLINE=compact`` in the compact outline's record. Result, release 2.1 (R37): 1.559 ns (standard 1.576 ns), 2,025 buffers in 8 levels.
   * - 68
     - The section said every distance shrinks by 9 to 22%; the macro field and its SRAM paths keep their lengths.
     - low
     - Corrected to up to 22% above the macro field, none in it.
     - the compact outline's class report at 6.25 ns (SRAM read and write classes). Result, release 2.1 (R37): SRAM write +1.413 ns and read +0.348 ns at 6.25 ns, against +1.487 and +0.403 ns on the standard outline.
   * - 69
     - Two areas were wrong: the standard die is 3,190,111 um2 and the compact core 2,488,223 um2.
     - low
     - Corrected; the ratios stand.
     - the compact configurations' die-area goal in sign-off. Result, release 2.1 (R37): die 2,625,348 um2, core 2,488,223 um2 in the sign-off report.
   * - 70
     - The IR drop was judged against the whole 3%, which the requirements share between the block and the chip's grid.
     - low
     - The plan gives the block's figure against the shared limit and leaves the rest to the chip.
     - the compact configurations' ir check at 160 MHz. Result, release 2.1 (R37): 0.103% (1.24 mV) at 160 MHz, 0.091% at 140 MHz.

   * - 71
     - The first draft let a start through while the block was not idle. A capture command is armed two cycles before STATUS bit 0 rises, and a written capture waits for its transform with the engine's start pending, so a start in those cycles met a capture write or a transform's first reads.
     - high
     - Control decides idle on its own state: no capture command waiting, no capture armed, running or waiting for its transform, no transform or clear pass, no restart written in the previous cycle or held, CONTINUOUS 0. The interface lists the conditions. A transform starts only from a written capture, which the rule excludes.
     - self_test_meet run: a start in each cycle from a capture command's write to its transform's end is refused, and the bench asserts that no bank access, transform or clear pass starts while the test runs. Result, release 3.0: the meet run's starts from a capture command to its transform's end are refused, and a start 6 (7.142 ns) or 7 (6.25 ns) cycles after a capture command is refused; ``make bench-self-test-bad`` sees the run fail on copies that take a start while a capture is armed or during a transform.
   * - 72
     - A register stage of about 21 flip-flops at each macro (the first draft's port stage) does not fit the read-register regions: at 47.9% and 43.5% filled they would reach 94% and 85% against the fill limit of 0.70.
     - high
     - No register stage at the macros: the sequencer's registered bus drives the ``A_BIST_*`` pins, and only one fail flip-flop, its gate and the compare stand at each macro, placed outside the regions.
     - the floorplan stage's region report of both outlines, which fails over the fill limit. Result, release 3.0 (R41): the read-register regions hold only the read registers, as in release 2.1, and the floorplan stage passed on both outlines.
   * - 73
     - Hold into the ``A_BIST_*`` pins at the fast corner was taken as safe from the advance, but the write data pins needed a delay cell for +0.034 ns in release 2.1.
     - medium
     - The plan budgets up to two delay cells a driven pin, about 120 in all, at the 0.1 ns hold margin.
     - hold at the fast corner in sign-off's timing check of all four configurations, and the cell count of the layouts. Result, release 3.0 (R41): hold at the fast corner +0.028 ns (standard) and +0.062 ns (compact); the self-test class +0.113 and +0.119 ns, with no delay cell beyond the flow's margin.
   * - 74
     - The plan held captures and restarts during the test while the interface ignored them, and a restart held until the end would run a clear pass over a bank the test had just failed.
     - medium
     - Both documents ignore capture and restart commands during the test. After a failed spectrum bank the interface tells the user to send a restart.
     - self_test_meet run: a capture and a restart command during the test change nothing, and a capture after it runs as usual. Result, release 3.0: the meet run passes, and ``make bench-self-test-bad`` sees it fail on a copy that holds a capture command during the test (CAPTURE_COUNT 1).
   * - 75
     - With CONTINUOUS set during the test, a capture window read that waited for the end still waited for the capture that then starts, and returned new capture data, not the test's 0.
     - low
     - A row of "Requests that meet" gives that outcome.
     - self_test_meet run, a capture window read with CONTINUOUS set during the test. Result, release 3.0: the meet run passes.
   * - 76
     - The guard cycles around a change of ``A_BIST_EN`` had no check: the macro model switches its inputs at once, so a schedule with no guard passes every bench run.
     - medium
     - An assertion at every macro fails on any operation at the edge before or after a change of ``A_BIST_EN``; ``A_BIST_EN`` is also timed by the macro's setup and hold checks.
     - self_test run with the assertion on, and ``make bench-self-test-guard-bad``, which must see it fail on a copy of the RTL with the lead cycles removed. Result, release 3.0: the guard holds at every macro in every run of ``make bench`` and ``make bench-periods``, and fails at macro 0 on the copy without lead cycles.
   * - 77
     - "A block whose test is never started behaves as release 2.1" was false: a COMMAND word of 0x9 with CONTINUOUS set sets REFUSED, and the chains are longer in scan shift.
     - low
     - Restated for a block that is sent no COMMAND word with bit 3 set, with ``scan_out`` outside scan shift; the chain lengths follow the layout.
     - ``make release-compare``. Result, release 3.0: 36 runs side by side with no difference, and the top and the four other changed units proved equal to release 2.1 from reset with bit 3 of every request word at 0, the top after a proof that its self-test stays idle (``tests/release_compare/README.rst``).
   * - 78
     - The test's clock gates were opened by the start and the run alone, so in simulation the reset values of the gated registers did not load when the reset had no falling edge.
     - low
     - Every gate of the test also opens in reset, as the others do.
     - the four-state check of the bench and sign-off's gatesim check. Result, release 3.0: sign-off's gatesim check passed on all four configurations, and the reset check of the final netlists passed on both outlines.
   * - 79
     - The power of the test was taken from the datasheet's typical 37.7 uW/MHz; the March mix of writes and reads averages 29.7 pJ an operation, and the sign-off IR check sees the workload alone.
     - low
     - The plan gives 33.3 and 38.1 mW for the macros and about 96 and 109 mW for the block, and ``make self-test-power`` gives the power and static drop of the layouts with the test's activity.
     - ``make self-test-power`` on both outlines, in the release's run record. Result, release 3.0 (R41): 99.5 to 114.5 mW and a VDD drop of 0.45 to 0.51% while the test runs (``tests/self_test_power/README.rst``).
   * - 80
     - The test bus crosses about 770 um in one cycle, against the register stage every 500 um of section "Timing budgets".
     - low
     - The exception is stated with its reason and its estimated margin.
     - the self-test path class in the timing report of each layout. Result, release 3.0 (R41): the bus reaches pin edges up to 1,449 um away; the self-test class meets setup at 6.25 ns by +1.004 ns (standard) and +1.481 ns (compact).
   * - 81
     - The fault coverage rested on neighbouring cells and pins: the datasheet's mirrored bit order puts bits 11 and 12 or 15 and 16 of a word side by side, and ``A_BIST_DIN[i]`` and ``A_BIST_DIN[i+1]`` are 11.2 um apart.
     - low
     - The claims are restated without a premise on neighbours, and coupling between two bits of equal parity in one word is listed as not detected.
     - the self_test_faults runs, one per claimed class. Result, release 3.0: sixteen faults, each failing its own macro alone, in ``make bench-self-test``.
   * - 82
     - After a refused start, a read of DONE returned the stale pass of an earlier test.
     - medium
     - A refused start keeps DONE and the fail bits, and the interface tells the reader to read REFUSED before trusting DONE; a read in a later packet than the start sees RUNNING or REFUSED.
     - self_test_meet run, a start refused after a passing test. Result, release 3.0: the meet run passes.

Timing and layout findings are also covered by every placed and routed run and by sign-off's timing, ir and crossings checks. Work that changes the architecture later is reviewed in the same way and adds its rows here.
