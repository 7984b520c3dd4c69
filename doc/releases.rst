Lichinga-SJM releases
=====================

Lichinga-SJM was first released as release 1.0, whose RTL was frozen at commit 9f4384c, release 2.1 delivered the macro on two outlines, release 3.0 added a memory self-test, release 3.1 balances the compact outline's spectrum engine clock branch, and release 3.2 keeps STATUS bit 0 set until a capture's transform starts. Releases 1.1, 1.3, 1.5, 2.0, 2.1, 3.0 and 3.2 were laid out again from the RTL, and release 3.1 lays out the compact outline again. Releases 1.2 and 1.4 were changes on a frozen layout, the first a functional ECO and the second a metal-only change. The block as it stands is described in *Lichinga-SJM plan*. Every figure below names the run that made it, and the record of each run gives the commit it was made from.

Release 3.2: STATUS bit 0 until the transform starts
----------------------------------------------------

Release 3.2 changes one term of the RTL. STATUS bit 0 (CAPTURE_BUSY) read the capture unit's busy flag alone, which falls in the cycle in which control counts the capture, the cycle before TRANSFORM_START, while TRANSFORM_BUSY rises only in TRANSFORM_START. A STATUS read in that cycle returned bits 0 to 4 all 0 in an idle block, and when the transform waited for a clear pass, STATUS showed CLEAR_BUSY alone until the pass ended and 0 in the cycle after it, so a host that polls STATUS for idle could take the block as idle just before a transform. Bit 0 now also reads the cycle in which the capture is counted and control's wait for its transform while no transform runs, so it stays 1 until TRANSFORM_START (*Lichinga-SJM interface*, section "Address map", the STATUS table and the paragraph below it). Every other STATUS edge and every other output is unchanged; the sentences that promise the behaviour of releases 1.1, 1.3 and 2.1 name this one difference.

The testbench gains the busy_edges run, which reads STATUS in every cycle across a capture's end in an idle block and across the end of a clear pass that a written capture's transform waits for (``tests/bench/README.rst``). It failed on release 3.1's RTL (commit 6b469c9) at every period and passes on release 3.2's (commit 2e06cb7 and later), and ``make bench-busy-edges-bad`` keeps the failure as a standing case. ``make release-compare`` proves control and the top equal to release 2.1 with this one term of release 2.1's STATUS line replaced by release 3.2's, and allows bit 0 to differ in the bench runs side by side only where release 3.2 reads 1 and release 2.1 reads 0 outside a transform (``tests/release_compare/README.rst``).

Both outlines were laid out again from the RTL with the flow of release 3.1; the only change to the layout settings is the comment and the floorplan check's planned start of the compact die, 57.0% (release 3.1's netlist, as release 3.2's). No ECO or metal patch was needed: the ECO stage found nothing to fix on either layout. The layouts and their record are run R46, and the release run from a clean clone is R47.

=============================  ====================  ====================  ====================  ====================
Release 3.2 (R46), 3.1         Standard, 140 MHz     Standard, 160 MHz     Compact, 140 MHz      Compact, 160 MHz
=============================  ====================  ====================  ====================  ====================
setup, func                    +1.239 (+1.114)       +0.347 (+0.223)       +1.185 (+1.136)       +0.293 (+0.244)
hold, fast corner              +0.057 (+0.028)       the same              +0.028 (+0.033)       the same
power, workload (mW)           70.59 (70.08)         80.62 (80.00)         70.64 (71.26)         80.67 (81.38)
tree of ``clk``                2,185 buffers, 9      the same              2,016 buffers, 9      the same
                               levels, 1.581 ns                            levels, 1.560 ns
engine's gated branch          0.030 ns              the same              0.029 ns              the same
=============================  ====================  ====================  ====================  ====================

Release 3.1's figures (R41 for the standard outline, R44 for the compact one) stand in parentheses. The new layouts differ from release 3.1's throughout, as any layout from a new netlist does: the standard outline's tree came out with 9 levels where release 3.1's had 10, and the compact outline's worst hold is a single write-data path into spectrum bank 3 (run record R46).

Release 3.2 is rebuilt from commit 2ee1c9f with ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone (run R47, 107 minutes): SIGNOFF PASS for all four configurations, each record check 39 of 39 against R46's record, both final DEFs those of R46, and every own check passed, ``make release-compare`` and ``make bench-busy-edges-bad`` among them. The kit's extra DRC rules found 0 markers on both GDS.

Release 3.1: the compact outline's engine branch and the top's proof
--------------------------------------------------------------------

Release 3.1 keeps release 3.0's RTL, netlist, pins, views of the standard outline and the standard outline's layout, byte for byte, and lays the compact outline out again. Release 3.0 left two of the project's own checks failing, the compact outline's spread of the spectrum engine's gated clock branch and the proof of the top against release 2.1, and release 3.1 meets both.

The engine's branch spread 0.0689 ns without derate on release 3.0's compact layout, against the project's bound of 0.05 ns. The spread was already there at the tree stage (0.0709 ns). There the builder's own tree spread 0.0496 ns, and the step that gave each level of the branch one cell, the largest that the builder chose there, widened it by upsizing the buffers of the lightest sub-branches (run R43). The tree stage now builds the branch again on the gate's output net alone, within 0.02 ns, where the whole tree leaves it over 0.03 ns (``cts_rebuilt_gates``), and drops the one-cell step. The compact outline's branch is built again and spreads 0.0203 ns after routing; the standard outline's spreads 0.017 ns at the tree stage and keeps its tree, so its final DEF stays that of R41.

=============================  ==================  ==================
Compact outline                Release 3.0 (R41)   Release 3.1 (R44)
=============================  ==================  ==================
engine's gated branch          0.0689 ns           0.0203 ns
setup, func, 140 / 160 MHz     +1.149 / +0.257 ns  +1.136 / +0.244 ns
hold, fast corner              +0.062 ns           +0.033 ns
power, 140 / 160 MHz           71.04 / 81.10 mW    71.26 / 81.38 mW
tree of ``clk``                2,314 buffers,      2,308 buffers,
                               9 levels, 1.535 ns  9 levels, 1.528 ns
=============================  ==================  ==================

The top's proof against release 2.1 in ``make release-compare`` now decides, in two parts (``tests/release_compare/README.rst``, section "Proof of the top"). The open synthesis tool proves on release 3.0's RTL that from reset, with bit 3 of every request word at 0 and each reset held as the interface requires, the self-test's start and REFUSED stay 0 and the sequencer drives 0 on every output. The equivalence tool then proves a copy with exactly those values held equal to release 2.1. ``make release-compare-top-bad`` shows the first part failing on two broken copies, and replaces the three trials of release 3.0. The first part also shows that a configuration reset too short for the core domain to see can let the core read request words that were never written, which the interface's rule of 80 ns excludes.

Release 3.1 is rebuilt from commit 8534c8c with ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone (run R45, 102 minutes): SIGNOFF PASS for all four configurations, each record check 39 of 39 against R41's record for the standard outline and R44's for the compact one, and every own check passed, ``make release-compare`` and ``make gated-clock-skew`` among them.

Release 3.0: the memory self-test
---------------------------------

Release 3.0 adds a memory self-test of the eight SRAM macros through their own test ports (*Lichinga-SJM interface* and *Lichinga-SJM plan*, sections "Memory self-test"), and lays both outlines of release 2.1 out again from the RTL, with the pins, pin order, layers, grades and limits of release 2.1. Its specification was read against the requirements before any RTL, and the twelve faults found are rows 71 to 82 of the design review. The RTL adds the unit ``sjm_self_test`` and a compare and fail flip-flop at each macro, 57 flip-flops and 804 cells, and changes the SRAM wrapper, the capture switch, the spectrum engine and control only by the test's ports, its hold of the banks and its registers. With the test never started, every output equals release 2.1's in every cycle of release 2.1's bench at three periods (``make release-compare``).

The flow gains two steps: the tree stage puts each macro's ``A_BIST_CLK`` on the leaf net of its ``A_CLK``, so that the SRAM clock advance moves both, and the scan stitch ends every chain on a flip-flop with a reset, so that ``scan_out`` is known after reset. The layouts and their record are run R41, and the release run from a clean clone is R42. The testbench, no longer locked, gains the self-test's runs and closes the four weaknesses found in the review of release 2.1: the checks of an average during a transform take the one value that the group write schedule gives, the hold run bounds each transform's start by STATUS reads, control mutant 104 is caught by the bench at both grades, and the reset check judges ``scan_out``. CI proves the compact outline's placed netlist equal to the RTL as well (run R40, which also traces the compact outline's extra 0.5 mW of release 2.1 to coupling in its denser lane band). The plan was rewritten for the block as it stands, and the accounts of releases 1.0 to 2.1 moved here.

Release 3.0 is rebuilt from commit bb39b0b with ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone (run R42, 105 minutes): SIGNOFF PASS for all four configurations, with two own checks open, the top's undecided proof in ``make release-compare`` and the compact outline's gated engine branch (0.0689 ns against the own bound of 0.05 ns). Release 2.1 is rebuilt the same way from commit d5ba2d2 (run R39).

Release 2.1: the compact outline
--------------------------------

Release 2.1 delivers the macro of release 2.0 on two outlines. The standard outline is release 2.0's die of 1,565.76 x 2,037.42 um with its layout unchanged, byte for byte. The compact outline is a die of 1,420.32 x 1,848.42 um, 82.3% of the area, for the next die of the product family, which holds its two instances in less area. Both keep release 2.0's RTL, netlist, pins and pin order, layers, speed grades and limits, and the compact outline is described in *Lichinga-SJM plan*, section "Compact outline".

The compact outline was laid out twice (run R36) and recorded in run R37 (commit 388897f, ``make signoff OUTLINE=compact SIGNOFF_FLAGS=--record``), which gave SIGNOFF PASS for ``signoff/lichinga_sjm_compact.toml`` (30 checks) and ``signoff/lichinga_sjm_compact_160.toml`` (29). Setup at 6.25 ns is +0.348 ns, 0.042 ns below the standard outline, on an SRAM read of spectrum bank 3, whose clock advance stopped at one level. Hold at the fast corner is +0.055 ns (standard: +0.038 ns). The workload draws 70.7 mW at 140 MHz and 80.7 mW at 160 MHz, 0.5 and 0.6 mW more than on the standard outline, and every read register stands within 17.4 um of its pin. R37's record gives the figures of both outlines side by side, by path class and by unit.

The release run R39 rebuilt both outlines from a clean checkout of commit a8f5491 with an empty build folder (``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``), in 109 minutes. It gave SIGNOFF PASS at the release bars for all four configurations, each record check 39 of 39, with both final DEFs byte for byte those of R34 and R37, and every own check of both outlines passed, with the kit's extra DRC rules on both GDS (0 markers). Two failure cases of the compact outline that it left out ran after it in the same clone and failed as they must. Commit d5ba2d2, which has each outline's make list its own checks and changes nothing else, is the one to rebuild release 2.1 from. The first release run, R38, stopped during its layouts after five minutes, because two checks of the compact outline ran for the standard outline alone (fixed in a8f5491).

The compact outline as planned
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The compact outline was planned before its first layout, and a reading of that plan against the requirements gave rows 59 to 70 of the design review. Its plan read as follows, with the results of R36 and R37 added at the end. *Lichinga-SJM plan*, section "Compact outline", describes the outline as it stands.

Release 2.1 adds a derivative of the block for the next die of the product family, which holds its two instances in less area. It keeps the RTL, the netlist, the pins and their order, the layers, both speed grades and the limits of release 2.0, and changes only the die: 1,420.32 x 1,848.42 um, 2,959 sites by 489 rows, 1.301 times as tall as wide, 2,625,348 um2 or 82.3% of the standard outline's 3,190,111 um2. The make variable ``OUTLINE`` picks the outline (``standard``, release 2.0's and the default, or ``compact``). The layout settings hold the two dies and one switch, the channel mouths' keep-out rule below, which the compact outline changes and the standard outline keeps so that it rebuilds release 2.0's layout byte for byte. Every region, pin, strap, SRAM place, read-register region, spare point and keep-out is derived from the die by the floorplan and placement scripts, as for release 2.0. Each outline has its own build folder, database, GDS, views, pin order file (``doc/pin_order_compact.csv``) and supply feed points, and sign-off configurations of their own (``signoff/lichinga_sjm_compact.toml`` and ``signoff/lichinga_sjm_compact_160.toml``).

Area and utilization
^^^^^^^^^^^^^^^^^^^^

With the margins of release 2.0, 42 sites (20.16 um) west and east and 6 rows (22.68 um) south and north, the core is 1,380.00 x 1,803.06 um, 2,488,223 um2. Release 2.0's netlist holds 1,011,711 um2 of cells with every flip-flop counted as its scan twin, and the eight macros 395,908 um2, so the floorplan starts at (1,011,711 + 395,908) / 2,488,223 = 56.6% (release 2.0: 46.3%). The spare groups, 257.6 um2 each, add about 2% (the figure with the placed count is in the run record), which gives the about 60% that the outline was chosen for.

Note that this departs from the requirements' starting utilization of 46% (section "Targets"), which the standard outline meets and no smaller die can: at 46% the core needs 3,060,041 um2. The compact outline's die is set by its own locked limits, which carry its die area, and the README lists the departure as open.

Regions
^^^^^^^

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
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Cells stay out of the 20 um gaps beside the macro columns, over the full height of each channel, as in release 2.0. The keep-out of the last 40 um of each channel where it opens onto the center column leaves the three rows along each bank free: in release 2.0 it spans the channel and covers the three ``A_DOUT`` pins of each bank that lie within 40 um of the mouth (bits 29 to 31 of the west banks, 0 to 2 of the east), 24 pins in all, and 16 of their read registers stand 23 to 34 um from their pins. In the compact outline the floorplan finds the free row levels of each channel at the mouth from the rows left after the macros' halos are cut, and blocks only the rows between the third level above the lower bank and the third below the upper one (channel A: 158.8 to 204.1 um, channel B: 499.0 to 544.3 um), 12 of the 18 free row levels of each channel. Each bank's read-register region then spans all 32 pins, and every read register must stand within 20 um of its pin, measured in a straight line from the pin's center to the center of the register's ``D`` pin. The floorplan check holds the compact outline to that with no allowance for a covered pin, and fails a keep-out that covers an ``A_DOUT`` pin. The spare groups treat the read-register regions as blockages (section "Release 1.3: the next base spin"), so no group takes the freed rows.

Pins
^^^^

The pins keep their edges, layers, groups and order. The 192 sample pins of each side edge spread over the lane band at 4.98 um (standard: 5.96 um), from 728.3 to 1,679.6 um; ``clk`` and ``rst_n`` keep their places in the order, after ``sample_in[48]`` and ``sample_in[49]``, which puts them 45 um above the middle of the shorter west edge (969.8 and 974.8 um); the skew port starts half its 4.2 um pitch above the lane band at the north end of the east edge; the scan ports start at the west end of the north edge at 4.8 um from the core's corner, and the packet streams are centered on the north edge with ``alarm`` beside them (``cfg_clk`` at 537.6 um, ``alarm`` at 901.9 um). ``make pin-order OUTLINE=compact`` compares the final layout with ``doc/pin_order_compact.csv``.

Power grid
^^^^^^^^^^

The grid keeps its rule: Metal1 rails, TopMetal1 straps 4 um wide at a 75.6 um pitch from 10 um inside the core, and Metal5 straps at 15 um over the macros. Over the narrower core the TopMetal1 straps are 18 for VDD (67.96 to 1,353.16 um) and 19 for VSS (30.16 to 1,390.96 um), against 20 and 21, and they are the supply pins. The power is about that of release 2.0, since the netlist is, and the wires are shorter. With the same strap pitch and the chip's TopMetal2 grid assumed at 100 um, the current per strap rises by a fifth to a third, and the static drop is expected at about 0.1% at 160 MHz (release 2.0: 0.076%). The 3% limit is shared with the chip's grid, whose drop adds to the block's, so the block's figure is given against it and the rest is left to the chip.

Spare groups
^^^^^^^^^^^^

The spare grid keeps its pitch of 209 sites by 26 rows (100.32 x 98.28 um) and is centred on the core, with as many points a row and a column as pitches span the core, to the nearest whole: 15 by 20 on the standard core (15.2 and 20.3 pitches, as in release 2.0) and 14 by 18 on the compact one (13.8 and 18.3). The outer points then stand 60 um (standard) and 38 um (compact) inside the west and east core edges; with the whole pitches that fit, 13 columns, they would stand 88 um in, and a cell in a core corner would lie about 154 um from its nearest group along x and y, against 123 um in release 2.0. Points on the macros move into the channels or above the macro field, or are dropped, by the rule of section "Release 1.3: the next base spin". Of the 252 points, 24 are dropped on the macros and 228 groups are placed (4,104 cells, 58,743 um2), which brings the starting utilization with spares to (1,011,711 + 58,743 + 395,908) / 2,488,223 = 58.9%.

Timing and the clock tree
^^^^^^^^^^^^^^^^^^^^^^^^^

Distances above the macro field shrink by up to 22%, while the macro field and its SRAM paths keep theirs: the die is 145 um narrower, so the sample bus runs 145 um less from pin to pin, and the lane band is 189 um lower, so its words run south about 95 um less on average to the capture switch. The clock tree's latency is not predicted from the area, since release 1.5's placement alone moved it from 1.45 to 1.82 ns on one outline; it is judged at the tree stage. Setup is judged at 6.25 ns at global route with the class report (``make grade-stage-classes OUTLINE=compact``). Hold at the fast corner is the thinner side: the SRAM write hold is +0.038 ns in release 2.0, and shorter data wires lower it. The ECO stage repairs hold on the routed database with the same margins in both outlines. The SRAMs' clocks keep their advance of up to two tree levels, one where the net two levels up already drives the fanout limit, and the layout's record gives the levels reached. The read registers beside the mouths stand at their pins; in release 2.0 the worst read path already showed no measurable wire, so no slack is expected from that.

Result
^^^^^^

The compact outline was laid out twice (run R36) and recorded in run R37: SIGNOFF PASS at both grades. Setup at 6.25 ns is +0.348 ns, 0.042 ns below the standard outline, on an SRAM read of spectrum bank 3, whose clock advance stopped at one level; hold at the fast corner is +0.055 ns (standard +0.038 ns). The standard cells fill 55.4% of the core outside the SRAMs, the lane band 60.8% and the center column 58.9%; the global routes use 24 to 34% of each layer and detailed routing ends clean. The tree of ``clk`` has 2,025 buffers in 8 levels and 1.559 ns of latency, and the engine's gated branch spreads 0.041 ns. The workload draws 70.7 mW at 140 MHz and 80.7 mW at 160 MHz, 0.5 and 0.6 mW more than on the standard outline, and the static drop is 0.103% at 160 MHz. Every read register stands within 17.4 um of its pin. The figures of both outlines, side by side by class and by unit, are in R37's record.


Open items at release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

At release 2.1 these points stayed open, and the README listed each in a line. Nothing failed against the locked limits at either grade on either outline.

Compact outline's starting utilization
  The compact outline starts at 56.6% at the floorplan and 58.9% with its spares, against the requirements' 46%, which no die smaller than the standard one can meet (*Lichinga-SJM plan*, section "Compact outline"). Its locked limits set its die.

Clock latency
  The standard outline's tree of ``clk`` has a latency of 1.576 ns at sign-off, down from 1.820 ns in release 1.5 but above release 1.4's 1.451 ns. The one leaf cell, kept so that no gated branch mixes leaf cells, costs about 0.05 to 0.1 ns of it on the same placement, and the SRAM clock advance loads nets near the root (section "The clock tree of release 2.0"). The compact outline's figure is in its run record.

Power
  The workload draws 70.2 mW at 140 MHz on the standard outline, 0.2 mW over the 70 mW aimed at since release 1.1, and 80.1 mW at 160 MHz, where the requirements set no figure. The compact outline's figures are in its run record and the integration notes.

Hold at the fast corner
  The standard outline keeps +0.038 ns on the SRAM write side, which sign-off passes and the ECO stage's margin of 0.02 ns leaves alone (*Lichinga-SJM plan*, section "Hold margin").

Read registers behind the keep-outs
  In the standard outline 16 SRAM read registers, whose ``A_DOUT`` pins a channel mouth's keep-out covers, stand 23 to 34 um from their pins, beyond the plan's 20 um, and the floorplan check holds them to the nearest free place. The compact outline's keep-outs leave those rows free, and all 256 stand within 20 um (*Lichinga-SJM plan*, section "Compact outline").

Spare cells
  The spare groups serve no function until a patch uses them, while the requirements ask that every cell serve the function. They are kept for changes after tape-out and counted apart by every check that counts cells or flip-flops. The grid supplies 2 to 5 groups near any point, so a change of the size of release 1.2's patch cannot be made in metal (*Lichinga-SJM plan*, section "What the grid can supply"). No patch has used a spare clock gate, whose procedure is checked only by the floorplan check's cases, and no failure case makes an antenna that the metal-only route's jumpers would mend (section "Release 1.3: the next base spin").

Mutant survivors
  The default draw catches 28 of 30 in every configuration (27 of 30 at the release bar, which leaves out the clock-gate activity bench). In control it catches 20 of 20 at 140 MHz and 19 of 20 at 160 MHz: with the bench at 6.25 ns no run catches control mutant 104, a spectrum-bank read granted while the engine uses the bank, which the core_reset run catches at 7.142 ns and the unit bench of the spectrum engine's reads catches at any period. The compact configurations' draws leave the same survivors as the standard ones. The two survivors of the default draw, the lost resets of the MAC lane's ``imag_product`` and of control's ``ctl_spec_rd_req``, reach no port and are proved equal to the RTL from reset (``make mutant-reset-proofs``). The capture grant and MAC saturation mutants of other draws are caught only by unit benches that drive the units beyond what the block does, and are not proved unreachable. The schedule gate's enable held open (row ``survivor:mutant-22`` of ``tb/pending``) is caught only by the clock-gate activity bench, which the release bar leaves out (``tests/mutants/README.rst``, ``tests/units/README.rst``).

Bench checks
  The hold run predicts the held transform's start from the first transform's capture-to-transform latency, which the interface does not state; a wrong prediction fails the run. Three other checks of the bench (the averages during the first transform, after the held restart, and during each transform of the workload) still accept the average before or after its update.

MASKED_OVER timing
  STATUS bit 6 is read directly, so after a set it can read 1 one cycle before bit 5, a registered copy, would for an unmasked phase (*Lichinga-SJM interface*, section "Address map").

Cell library revision
  The cells are timed with the flow platform's copy of the library (revision 0.1.3), which sign-off reads. The kit's revision 0.1.4 reads about 0.2 ns less setup slack on the same layout (*Lichinga-SJM plan*, section "Cell library and correlation").

``scan_out`` after reset
  In functional mode ``scan_out`` of the chains that end on flip-flops without a reset stays unknown after reset in simulation.

Release 2.0: the 160 MHz grade
------------------------------

Release 2.0 signs off release 1.5's RTL at 140 and 160 MHz on one layout of the standard outline. Its figures come from run R34 (commit c14ff35), and the release run R35 rebuilt them from commit ae31a85. Release 2.1 keeps this layout as it is, byte for byte, as its standard outline.

Release 2.0 closes the block at 160 MHz, the core clock of a 2.56 GS/s converter: ``clk`` at 6.25 ns in the functional mode, every crossing and asynchronous input bounded at 6.0 ns, on the same outline and pins, with every other figure of the 160 MHz grade's limits as at 140 MHz. One netlist, one layout and one GDS are signed off by ``signoff/lichinga_sjm_160.toml`` and by ``signoff/lichinga_sjm.toml`` (``clk`` at 7.142 ns). Release 1.5 had measured the grade on its own layout (run R22) and planned the fixes below. This section records what release 2.0 did with each of them, with the layout runs R27 to R33 and the sign-off runs R34 and R35.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Version 2.0 at 140 MHz
     - Version 2.0 at 160 MHz
     - Checked by
   * - Setup at 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty; ``clk`` 7.142 or 6.25 ns
     - slack >= 0
     - +1.282 ns (func), +3.098 ns (shift)
     - +0.390 ns (func), +2.098 ns (shift)
     - sign-off slack
   * - Hold, slow, typical and fast corners, 50 ps uncertainty
     - slack >= 0
     - +0.038 ns at the fast corner
     - the same
     - sign-off slack
   * - Port budgets: samples 2.9 / 3.2 ns, skew port 3.2 ns, alarm 3.6 ns, packets 10 ns
     - met
     - met, port skew 0.072 ns
     - met
     - sign-off sdc, slack, clocks
   * - Port-register skew per port group
     - <= 2% of the period: 0.143 / 0.125 ns
     - 0.013 ns at most (skew port), held at 0.125 ns
     - the same
     - own port clock check (at 0.125 ns)
   * - Pass-through latency, every phase
     - <= 4 cycles, one value
     - 4 on all 16 lanes, RTL and final netlist
     - the same, bench at 6.25 ns
     - bench and gatesim workload
   * - Dropped residuals, three back-to-back captures
     - 0
     - 0, RTL and final netlist
     - 0
     - bench and gatesim workload, sign-off goals
   * - Capture window
     - <= 256 cycles
     - 256
     - 256
     - bench workload, sign-off goals
   * - Transform time x MAC lanes
     - <= 131,600 cycles
     - 131,083 (one lane)
     - 131,083 (0.82 ms)
     - bench workload, sign-off goals
   * - Die area, fixed at RTL freeze
     - 3,190,000 to 3,190,200 um2
     - 3,190,111 um2
     - the same
     - sign-off goals
   * - Static IR drop per rail
     - <= 3%
     - 0.066% (0.80 mV)
     - 0.076% (0.91 mV)
     - sign-off ir
   * - Power at the typical corner, workload
     - 70 mW aimed at from version 1.1
     - 70.2 mW, missed by 0.2 mW
     - 80.1 mW
     - sign-off power, ``make power-by-unit``
   * - Cells (synthesized)
     - estimate 31,000, ceiling 62,000
     - 50,122, synthesized at 6.25 ns
     - the same netlist
     - sign-off size
   * - Spare cells
     - groups on about 100 x 100 um
     - 276 groups, 4,968 cells, placed again on the same grid, none used
     - the same
     - ``make check-spares``
   * - Pins and outline
     - those of version 1.5
     - all 514 pins in place, pin order unchanged
     - the same
     - ``make pin-order``, sign-off rebuilt
   * - Clock tree of ``clk``
     - none
     - 1,987 buffers in 8 levels, latency 1.576 ns, skew 0.158 ns; the engine's gated branch 0.050 ns
     - the same
     - sign-off clocks, ``make clock-tree-report``, ``make gated-clock-skew``
   * - SRAM reads
     - registers within 20 um of ``A_DOUT``
     - 240 of 256 within 20 um, 16 behind a keep-out within 34 um; SRAM clocks 0.2 to 0.5 ns early
     - read setup +0.403 ns
     - floorplan check, ``make sram-paths``
   * - Coverage, lines and branches
     - >= 90%
     - 99.65% and 97.29%
     - the same at 6.25 ns
     - sign-off coverage
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 28 of 30 (27 at the release bar), 20 of 20
     - 28 of 30 (27), 19 of 20
     - sign-off mutants, ``make unit-benches``
   * - DRC, LVS, antennas, router
     - no violation
     - none; the kit's extra rules (862) found none on R34's GDS
     - the same GDS
     - sign-off drc, lvs, antenna, routing, ``make extra-drc``
   * - Hand-off views
     - LEF, functional Liberty and SDC equal to a rebuild
     - equal, with the chain list and both grades' SDCs
     - the 160 MHz SDC among them
     - sign-off rebuilt, ``make top-timing``
   * - Scan
     - 16 chains, 15 on clk, 1 on cfg_clk
     - 16 chains, 9,907 flip-flops, the flag on chain 10
     - the same
     - own scan shift simulation, floorplan check
   * - Outputs equal to the version before
     - every output, every cycle
     - RTL equal to 1.5's; 36 of 36 bench runs at three periods side by side with no difference
     - the same
     - ``make release-compare``
   * - Bench at other clock ratios
     - every run passes
     - every run at 7.142, 6.25 and 5.714 ns
     -  
     - ``make bench-periods``, ``make bench-hold-bad``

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

The worst path of each class is in R34's class report of the 160 MHz grade, which ``scripts/path_classes.py`` generates. The worst functional path is in the MAC lane's first multiply stage (``u_spectrum.sample[8]`` to ``real_high[22]``, +0.390 ns); hold is worst on the SRAM write side (+0.038 ns at the fast corner, above release 1.5's +0.024 ns). The shift mode keeps +2.098 ns at its 6.0 ns crossing bound. At 140 MHz the same layout gives setup +1.282 ns and hold +0.038 ns (release 1.5: +0.624 ns and +0.024 ns).

SRAM read at the grade
~~~~~~~~~~~~~~~~~~~~~~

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

The clock tree of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5's tree of ``clk`` came out 2,153 buffers deep in up to 12 levels with 1.82 ns latency. Run R32 rebuilt it and ran the tree stage again with one setting changed at a time (record of runs R27 to R33). The 12 levels came from the one leaf cell on release 1.5's placement with the timing-driven builder: the free-running sinks of the fit lanes and the ingress sat at levels 10 to 12 behind chains of fanout-2 buffers, about 50 ps at the latest sink; leaves sized by load gave 9 to 10 levels. The extra latency did not come from the leaf cell: every tree on that placement lands at 1.72 to 1.92 ns whatever the leaf setting, with the upper tree reaching the clock gates about one to two levels later than on release 1.3's placement, which gives 1.43 to 1.67 ns with either leaf setting. The placement of the netlist synthesized at 6.25 ns gives the short tree with either grade's constraints, so release 2.0 keeps the one leaf cell and the skew bound of 0.15 ns. Its tree (``make clock-tree-report``, slow corner, extracted wires):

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

The lane band at the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The scan chains of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 adds no register, so the chains hold 9,907 flip-flops as in release 1.5; they are stitched anew from the new placement: chains 0, 3, 6, 9 and 12 on ``clk`` hold 637 flip-flops, the other ten 638, and chain 15 on ``cfg_clk`` 342, with the MASKED_OVER flag on chain 10. ``make scan-shift`` and ``make scan-shift-final`` shift every chain of the placed and the final netlist (R34), and the interface's section "Test" and the views' chain list give the new chains.

What the locked testbench sees unchanged
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of release 2.0 equals release 1.5's file by file, and ``make release-compare`` runs every run of the locked bench at 7.142, 6.25 and 5.714 ns on both side by side, 36 runs with no output differing in any cycle; no unit differs, so no proof was needed. The pass-through latency stays 4 cycles on every lane, the capture 256 cycles and a transform 131,083 cycles, in the bench and on the final netlist of each grade.


Release 1.5: the next base spin
-------------------------------

Release 1.5 is laid out and signed off again from the RTL at 140 MHz, on the locked outline with the pin order unchanged. It takes release 1.4's change into the RTL, makes the testbench hold at any ratio of the two clocks that the interface allows, and balances the spectrum engine's gated clock branch. It changes no RTL for speed; the 160 MHz grade is measured on its layout and planned (section "Release 2.0: the 160 MHz grade").

The RTL of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

``rtl/`` takes release 1.4's RTL patch, and ``tb/`` and ``model/`` take its patched copies, so the model equals the locked one. ``make release-compare`` finds every RTL file of release 1.5 equal, byte for byte, to release 1.4's patched copy rebuilt from commit 62eaf46, so no unit changed and no proof was needed, and every run of the bench, 12 at its commit, gives equal outputs in every cycle on both (*Comparison with release 1.4*).

STATUS bit 6, MASKED_OVER, is now an ordinary register of ``sjm_spectrum``, ``masked_over``, set by ``group_finished & (out_group == LAST_GROUP) & (band_sum > threshold_used) & alarm_mask_used[out_phase]`` and cleared by ``alarm_clear``, with the set winning, and reset by the core reset. Its clock is ``clk``, free-running:

* The alarm's gated clock opens only on an alarm set, an alarm clear and the reset, so it would miss the masked compares. Taking the flag behind it would add the masked set to the alarm gate's enable, clock the alarm register at every masked set too, and change the alarm's unit against release 1.4.
* A clock gate of its own, with the enable ``masked_set | alarm_clear | ~core_rst_n``, is itself clocked on every edge. Its clock pin costs about what the one flip-flop's clock pin costs, about 3 uW at 140 MHz (21.6 fJ an edge), so it saves nothing and adds a cell and a gated branch to balance.
* Free-running, the flag costs its clock pin, about 3 uW, as in release 1.4, where the spare flip-flop was clocked from a leaf of the same tree.

In the layout the flag is one of 9,907 registers, placed by the flow beside the engine's compare, on scan chain 6, and in the four-state reset check (``make xcheck-flag-bad`` shows that check failing on the final netlist with the flag's reset taken off).

Release 1.4's ``eco/`` folder leaves main, as release 1.2's did in release 1.3: its patches are now the RTL, and its patch script, its configuration, the GDS layer comparison and its own checks belong to the metal-only change on release 1.3's database, which commit 62eaf46 rebuilds (README, section "Rebuilding a release"). The metal-only setting of the ECO stage, ``flow/incremental.tcl`` and the stage's failure cases stay, since a later change after tape-out of this release takes them again. The masked_over run's failure cases now break copies of ``rtl/``.

The testbench at any clock ratio
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold run failed at 6.25 ns and 5.714 ns. Its check of the averages after the clear pass read the spectrum window some packet round trips after the clear pass, while the interface lets the held capture's transform start as the clear pass ends. At 6.25 ns the transform wrote phase 0's bins 0 and 1 (one group every 128 cycles, the first 138 cycles after its start) before the read reached them, and the check expected 0. At 7.142 ns it passed by 59 cycles of chance. The check now predicts the held transform's start from the first transform, reads the words ahead of the engine's front group, and compares every word exactly: with 0 where the word was read before its group was written, and with the model's new average where it was read after; a word in between fails as a fault of the test's timing. The interface states what such a read sees (interface, section "Requests that meet"). ``make bench-periods`` runs every bench run at 7.142, 6.25 and 5.714 ns, and ``make bench-hold-bad`` shows the check failing on two broken copies of the RTL at each period; both run in CI, and the sign-off configuration of the 160 MHz grade runs the bench at 6.25 ns on every landing.

The spectrum engine's gated clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In run R15 (release 1.3) the worst functional path ran from the engine's ``sample[2]`` into the MAC lane's ``real_low[24]``, and its launching leaf arrived 0.134 ns after its capturing one in the timer's report. That figure is the two arrivals at different derates: the launch with the 5% late derate (1.488 ns), the capture with the 5% early derate (1.354 ns). Without derate the launching leaf arrived 0.008 ns before the capturing one. The clock reconvergence pessimism took back 0.096 ns, the derate on the part of the tree that both share (up to the branch's first buffer after the engine's gate), so the path paid 0.038 ns for its clock: the derate on the three levels that it does not share. The branch itself, 735 registers under 95 leaves, spread over 0.054 ns without derate (``make gated-clock-skew``, ``scripts/gated_clock_skew.tcl``, run on R18's layout, which is R15's).

The cause of that spread was the leaf cells. The tree builder sized each leaf by its load, and the branch mixed sg13g2_buf_4 and sg13g2_buf_8 leaves of eight sinks each, whose own delays differ by about 0.066 ns (0.187 against 0.121 ns at the slow corner); the earliest sinks of the branch sat under sg13g2_buf_8 leaves, the latest under sg13g2_buf_4. The tree builder now takes sg13g2_buf_4 for every leaf (``cts_leaf_buffer`` in the layout settings). A tighter skew bound for the builder, 0.05 ns against 0.15 ns, was tried on the same placement: it balanced the tree of ``clk`` better (0.108 against 0.156 ns) but left the builder no skew to spend on the fit lanes' paths, and the worst setup slack fell from +0.62 to +0.45 ns, so the bound stays at 0.15 ns.

===========================================================  ======================  ======================
Figure, slow corner, extracted wires                         R18 (release 1.4)       R21 (release 1.5)
===========================================================  ======================  ======================
engine's branch: spread of arrivals, no derate               0.054 ns                0.031 ns
engine's branch: the same with the late derate               0.056 ns                0.033 ns
engine's branch: leaves                                      95                      115
tree of ``clk`` outside the gates: spread, no derate         0.212 ns                0.156 ns
clock skew (sign-off)                                        0.222 ns                0.184 ns
worst path of the spectrum MAC lane class                    +0.637 ns               +0.782 ns
===========================================================  ======================  ======================

The worst MAC lane path of R21 runs from ``minus_sine[2]`` to ``imag_low[23]``; the engine's ``sample`` registers now reach the MAC lane with at least +0.790 ns (R18: +0.637 ns). The worst path of each class at 140 MHz:

=====================================  =====================  =====================  ==============================================================================
Class                                  R18 (release 1.4)      R21 (release 1.5)      Worst path of R21
=====================================  =====================  =====================  ==============================================================================
SRAM read                              +0.790 ns              +0.646 ns              ``u_capture.gen_bank[0].u_capture_bank.u_macro/A_DOUT[3]`` to ``read_data[3]``
SRAM write                             +1.746 ns              +1.885 ns              ``u_spectrum.eng_cap_rd_en`` to ``u_capture.gen_bank[2]``'s ``A_MEN``
clock-gate enables                     +1.176 ns              +1.139 ns              ``u_spectrum.threshold_used[0]`` to the alarm's clock gate
spectrum MAC lane                      +0.637 ns              +0.782 ns              ``minus_sine[2]`` to ``imag_low[23]``
spectrum engine and banks              +0.704 ns              +0.837 ns              ``u_spectrum.out_group[0]`` to ``band_sum[34]``
CORDIC                                 +0.707 ns              +0.841 ns              ``u_phase.cordic_cycle[1]`` to ``u_cordic.x[20]``
phase and skew                         +0.713 ns              +0.817 ns              ``u_phase.centered[2]`` to ``product_high[25]``
fit lanes                              +0.640 ns              +0.624 ns              ``gen_lane[1]``'s ``quadrant[0]`` to ``difference[36]``
capture switch                         +1.761 ns              +1.681 ns              ``u_capture.capture_step[1]`` to ``select_word[117]``
ingress and port registers             +0.825 ns              +0.891 ns              ``u_ingress.sample_count[0]`` to ``sample_count[31]``
control and bridge                     +0.840 ns              +1.069 ns              ``u_control.sample_count_q[1]`` to ``capture_start[31]``
crossings and asynchronous inputs      +2.952 ns              +2.380 ns              request word ``storage[263]`` to ``u_control.threshold[29]``, bound 7.0 ns
resets (recovery and removal)          +2.190 ns              +2.629 ns              the core reset to ``u_control.address[4]``
=====================================  =====================  =====================  ==============================================================================

Setup at the slow corner in the functional mode, from the sign-off timing check's endpoint slacks sorted by ``scripts/path_classes.py``.

Cost against release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~

Run R21 (commit 698b437, ``make signoff SIGNOFF_FLAGS=--record``) laid release 1.5 out from the RTL and gave SIGNOFF PASS for ``signoff/lichinga_sjm.toml``.

==========================================  ===================  ===================  ===============================================
Figure                                      R18, release 1.4     R21, release 1.5     Cause
==========================================  ===================  ===================  ===============================================
setup, functional, slow corner              +0.637 ns            +0.624 ns            the fit lanes' update, placed again
setup, shift, slow corner                   +2.952 ns            +2.380 ns            a request word's crossing, placed farther
hold, fast corner                           +0.079 ns            +0.024 ns            a spectrum bank's ``A_DIN[11]`` from ``write_data[11]``
clock skew, sign-off                        0.222 ns             0.184 ns             one leaf cell
port skew, sign-off                         0.065 ns             0.099 ns
port-register skew, worst group             0.012 ns             0.015 ns (skew)      limit 0.143 ns
clock latency, slow corner                  1.451 ns             1.820 ns             a deeper tree, below
power, typical corner, workload             70.636 mW            71.155 mW            clock +0.48 mW
IR drop                                     0.091%               0.057%
placed cells                                65,151               64,353               fewer repair buffers
synthesized cells                           49,101               49,101
utilization, routed, with spares            44.64%               44.44%
utilization, routed, without spares         41.95%               41.75%
wire length                                 3,466.7 mm           3,379.6 mm
vias                                        481,036              480,766
registers                                   9,907                9,907
coverage, lines and branches                99.65%, 97.02%       99.65%, 97.02%
mutants, all and control                    28 of 30, 20 of 20   28 of 30, 20 of 20
==========================================  ===================  ===================  ===============================================

R21's coverage and mutants are those of the bench at its commit; release 1.4's mutant figure counts the clock-gate activity bench, and at the release bar, which counts the design's own bench alone, both give 27 of 30. The bench's tests for the survivors of the mutant draws, added after R21, give 99.65% and 97.29%, and 28 of 30 and 20 of 20 at the release bar, in the release run R26, and run R25 records the proofs from reset of the survivors that no port shows.

At the tree stage the tree of ``clk`` has 2,153 buffers in up to 12 levels, against 1,791 in 9 in release 1.3, and its latency at sign-off is 0.37 ns longer. A layout of the same netlist with leaves sized by load (before the one leaf cell) gave 2,017 buffers in 10 levels and 1.72 to 1.87 ns of latency at the tree stage, so the deeper tree comes with placing release 1.5 again; the leaf cell adds 136 buffers. The clock's power rose by 0.48 mW with it, and the block draws 71.2 mW, 1.2 mW over the 70 mW aimed at. Leaves of sg13g2_buf_8 alone were tried on the same placement: +0.672 ns of setup, but 74.95 mW, and were not taken. Hold at the fast corner fell to +0.024 ns, on the write data of the spectrum banks' SRAMs, which the tree stage repaired to its margin of 0.1 ns on estimated wires; on extracted wires it keeps +0.024 ns, above the ECO stage's margin of 0.02 ns, so the ECO stage left it.

Release 1.4: the masked-over status bit in metal
------------------------------------------------

The files that this section names (``eco/``, ``scripts/gds_layers.py`` and their make targets) are those of commit 62eaf46, which rebuilds release 1.4; release 1.5 took the change into the RTL (section "Release 1.5: the next base spin"). Release 1.4 adds STATUS bit 6, MASKED_OVER (interface, sections "Address map" and "Requests that meet"), as a change after tape-out: it is made on the frozen database of release 1.3 from spare cells, in the metal layers alone. No cell is added, moved, resized or removed, fill included, and the base layers do not change.

The change as logic
~~~~~~~~~~~~~~~~~~~

``rtl/``, the testbench, the reference model, the constraints and the limits stay as release 1.3 signed them off, so that ``make`` rebuilds the release 1.3 database from them. The change is ``eco/rtl.patch``, which ``make eco-src`` applies to copies under ``build/eco/src/`` beside the patches of the model (which gives bit 6) and the testbench (which checks bit 6 in every STATUS read and adds the run ``masked_over``):

* ``sjm_spectrum`` gains the flag. Its set term is the alarm's set term with the mask bit taken straight instead of inverted, ``masked_set = group_finished & (out_group == LAST_GROUP) & (band_sum > threshold_used) & alarm_mask_used[out_phase]``, and its next state is ``masked_set | (masked_over & ~alarm_clear)``. It is clocked by ``clk`` and reset by the core reset, as ``alarm`` is, so ``rst_n`` clears it and ``cfg_rst_n`` does not.
* ``sjm_control`` reads it as bit 6 of STATUS, beside ``alarm_out``. It is read directly, not through a copy register as bit 5 is: that would cost a second spare flip-flop, and the interface states the cycle in which the read sees the flag.
* The top connects the flag from the engine to control. No port is added.

Mapping onto the layout
~~~~~~~~~~~~~~~~~~~~~~~

The release 1.3 netlist has no net for the compare without the mask. Synthesis folded the mask multiplexer into the alarm's set gate: ``alarm_set = nor2(nand4(m_low, m_high, finished_last, compare_high), compare_low_n)``, where ``m_low`` and ``m_high`` together are ``~alarm_mask_used[out_phase]``, ``finished_last`` is the last group of a phase, and ``compare_high`` and ``compare_low_n`` split ``band_sum > threshold_used`` at its top bit. So the patch forms ``over = finished_last & compare_high & ~compare_low_n``, the alarm's set term without the mask, and ``masked_set = over & ~alarm_set``, which equals ``over & alarm_mask_used[out_phase]``. That takes three gates instead of a second 16-to-1 multiplexer of the mask, which the groups could not supply within reach.

The response word's bit 6, which every word of the response FIFO takes, is one net in the layout, the output of a ``nand4`` that sums the address decode's terms for bit 6 of every register, the header's address bit and the window data. STATUS had no bit 6, so the patch ORs in ``masked_over`` where the decode of address 0x0003 (the net that STATUS bit 5's gate takes beside ``alarm_out``) and the response word's register select (the inverse of the net that bit 5's last gate takes) are both high. Where either is low the word is as in release 1.3.

``eco/masked_over.tcl`` finds every object by name (registers, whose names the release 1.3 netlist keeps) or by query from them, and checks each against the structure above before it changes anything: the ``a21o`` of the alarm's next state and its inputs, the ``nor2`` and ``nand4`` of its set term and which of their inputs come from ``group_finished``, ``band_sum[37]`` and ``threshold_used[37]``, and the mask copy, the bit 6 gate that all eight response words' bit 6 take, the ``a22oi`` that pairs ``alarm_out`` with the decode of 0x0003, and the ``o21ai`` of bit 5. For each part of the patch it takes the nearest group in which the named cells (for the read logic ``nand2_0``, ``mux2_0`` and ``mux2_1``) are unused and that no other part took, within 150 um of the part's anchors:

=====================================================  ======  =========================  ====================  ===============
Gate of the patch                                      Kind    Spare cell                 Place (um)            Farthest load
=====================================================  ======  =========================  ====================  ===============
``over_part_n = ~(finished_last & compare_high)``      nand2   ``spare_c10_r05_nand2_0``  (1095.8, 572.7)       32.6 um
``over = ~(over_part_n | compare_low_n)``              nor2    ``spare_c10_r05_nor2_0``   (1067.0, 576.5)       9.6 um
``masked_set = alarm_set ? 0 : over``                  mux2    ``spare_c10_r05_mux2_0``   (1076.6, 576.5)       396.7 um
``next_n = ~(masked_over & clear_n | masked_set)``     aoi21   ``spare_c10_r09_aoi21_0``  (1073.0, 969.6)       8.9 um
``next = ~next_n``                                     inv     ``spare_c10_r09_inv_0``    (1081.9, 969.6)       9.3 um
the flag register ``masked_over``                      flop    ``spare_c10_r09_flop_0``   (1076.4, 965.8)       12.2 um
``masked_over_far``, the driver of the long wire       buf     ``spare_c10_r09_buf_0``    (1084.8, 969.6)       892.7 um
``status_n = ~(address_is_status & register_select)``  nand2   ``spare_c10_r18_nand2_0``  (1095.8, 1850.3)      23.0 um
``status_bit = status_n ? 0 : masked_over_far``        mux2    ``spare_c10_r18_mux2_0``   (1076.6, 1854.1)      12.5 um
``read_bit6' = status_bit ? 1 : read_bit6``            mux2    ``spare_c10_r18_mux2_1``   (1089.1, 1854.1)      83.0 um
=====================================================  ======  =========================  ====================  ===============

The set logic stands beside the compare (group c10_r05), the flag and its next-state gates beside the alarm register and the inverted alarm clear that it already has (group c10_r09), and the read logic beside the response word's bit 6 gate (group c10_r18). Two nets cross the engine: ``masked_set`` runs 397 um from the compare to the flag, and ``masked_over_far`` 893 um from the flag to the read logic. The flag's own output drives only its next-state gate, the scan chain's next flip-flop and the spare ``buf_4``, which drives the long wire, so that the flag's loop and its scan hop do not see the wire. Every load of the old bit 6 net (a buffer of six response words and two more words) moves to the new ``mux2``. A ``mux2`` input that takes a constant stays on its group's tie net, low for ``status_bit`` and moved to the group's ``tiehi`` for ``read_bit6'``. Every other input of a used spare is needed by its gate. The nets of the release 1.3 logic that the patch reads take one load each, and each stays within the kit's fanout of 8.

The flag register:

* Clock: the leaf ``clknet_leaf_334_clk`` of the ``clk`` tree, which also clocks ``alarm`` and drove 4 sinks, 59 um from the flag. The script takes the nearest leaf that no clock gate feeds and that drives fewer than 8 sinks. The alarm's own gated clock opens only on an alarm set or clear, so it would miss the masked compares, and a spare clock gate would need its enable (``masked_set | alarm_clear`` and the reset) from three more gates and would save only the flag's own clock pin, about 3 uW at 140 MHz (21.6 fJ an edge). The leaf's fifth sink adds its pin and a short wire to the leaf's load. Run R18 shows what it does to the skew (section "Cost against release 1.3"): nothing at the reported precision, and 0.04 ps on the mean latency.
* Reset: ``RESET_B`` moves from its group's ``tiehi`` to ``net6531``, a net of the core reset tree (after the test-mode multiplexer that follows the core reset synchronizer), 84 um away, with room for a load. The ``tiehi`` then has no load. Its net stays, with the tie cell's output alone, so that the cell keeps a connection: a tie cell whose output is left open drops out of the written netlist, and sign-off's frozen check counted it as a removed cell in the first sign-off of the patch. The spare check accepts a tie net without loads, and no unused spare's input moves to it, since the settings tie every input but ``RESET_B`` low.
* Scan: the flag joins chain 5, one of the shortest chains of ``clk`` (637 flip-flops), between ``gen_lane[4].u_fit_lane.residual_late[5]`` and ``gen_lane[4].u_fit_lane.residual_early[5]``, the link that it lengthens least (the flag lies inside their box, so no detour). ``SCD`` takes the previous flip-flop's shift net, the next flip-flop's ``SCD`` takes the flag's output, and ``SCE`` a net of the scan-enable tree 89 um away. No synchronizer stage shifts into it or out of it. Chain 5 grows to 638, as long as the longest chains, and the script writes the new chain list beside the database. Full scan still covers every functional flip-flop, the flag included.

The script then reroutes the 34 changed nets in metal (the tie net that lost its load among them) and times the patch's endpoints on extracted wires in both modes, setup at the slow corner and hold at the fast one, where each binds (the flag's ``D`` and ``SCD``, the next flip-flop's ``SCD``, and the eight response words' bit 6; sign-off times every pairing of mode and corner). An endpoint whose hold slack lies below the patch's hold margin (0 ns, ``ECO_PATCH_HOLD_MARGIN``) gets the nearest unused spare ``dly`` within 60 um in front of its pin, in one round, and the changed nets are routed and extracted again. The script stops, and writes no database, if a cell was added, moved, resized or removed, if the router left a violation or an antenna, if an endpoint misses setup or hold after that round, or if a slew, capacitance or fanout limit is broken anywhere. It mends no setup or limit miss itself: the long wire already has its spare ``buf_4``, and a further buffer would be placed by hand in the script. ``make eco-patch-hold`` raises the margin to 0.2 ns, so that the scan hop after the flag (0.131 ns) must take a spare delay cell, and the patch must pass; ``make eco-patch-hold-bad`` raises it to 2 ns, where no spare within reach can mend the misses, and the patch must stop. The ECO stage in its metal-only setting then judges the database against the final DEF of release 1.3, routes the 34 nets again and times the whole block (plan, section "The metal-only setting of the ECO stage").

Cost against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~

Run R18 (commit ec07d7a, ``make signoff SIGNOFF_FLAGS=--record``) rebuilt release 1.3, whose final DEF is byte for byte R15's, and made the patch on it. Both configurations gave SIGNOFF PASS. The ECO's frozen check found no change of ports, base layers, pins, pin order or outline against the final DEF of release 1.3, and its goals no cell added, moved, removed or resized, fill included, with 34 nets rerouted against a limit of 150.

==========================================  ===================  ===================  ===============================================
Figure                                      R18, release 1.3     R18, release 1.4     Cause
==========================================  ===================  ===================  ===============================================
setup, functional, slow corner              +0.637 ns            +0.637 ns            the worst path does not meet the patch
setup, shift, slow corner                   +2.952 ns            +2.952 ns
hold, fast corner                           +0.079 ns            +0.079 ns
clock skew, sign-off                        0.222 ns             0.222 ns
clock latency, slow corner                  1.45078 ns           1.45082 ns           the leaf's fifth sink
port skew, sign-off                         0.06466 ns           0.06468 ns
power, typical corner, workload             70.629 mW            70.636 mW            clock +0.002, sequential +0.006 mW
wire length                                 3,464.7 mm           3,466.7 mm           2.0 mm on the 34 nets, most of it on Metal4
vias                                        480,981              481,036
registers                                   9,906                9,907                the flag
synthesized cells (sign-off netlist)        49,150               49,101               the patched RTL synthesized again, not placed
==========================================  ===================  ===================  ===============================================

The patch's own endpoints keep at least +0.881 ns of setup slack (the flag's ``D``, after the 397 um ``masked_set``) and +0.131 ns of hold slack (the scan hop after the flag) in both modes. The patch costs 7 uW, 2 mm of wire and 55 vias. It leaves the block's worst slack and skew where they were. The 49 fewer cells of the patched synthesis are the equivalence proof's reference alone; the layout keeps every cell of release 1.3.

The masks that the change costs follow from a layer-by-layer comparison of the two GDS files (``make gds-layers``, ``scripts/gds_layers.py``). Metal2 to Metal5 and Via1 to Via4 differ, eight masks. Metal1 holds 9 more shapes, the landing pads of new vias, all inside existing Metal1, so its mask does not change. Every base layer, TopVia1 and TopMetal1 is equal. ``make gds-layers-bad`` shows the comparison failing on one added gate-poly shape.

Comparison with release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 keeps ``rtl/`` as release 1.3 and patches a copy. ``make release-compare`` runs the 11 locked bench runs of that copy beside release 1.3, with bit 6 of STATUS data words after a masked set as the one difference named (9 words in the mask run, 1 in mask_reset, none in the others, run R18). It proves the top, ``sjm_spectrum`` and ``sjm_control`` equal to release 1.3 from reset with the flag cut, together with a trace showing that the flag reaches no output but the response's bit 6 (*Comparison with release 1.3*).

Release 1.3: the next base spin
-------------------------------

Release 1.3 has the function of release 1.2 and is laid out again from the RTL, with spare-cell groups for changes after tape-out and a metal-only setting of the ECO stage, tried once on its final database.

The RTL of release 1.3
~~~~~~~~~~~~~~~~~~~~~~

``rtl/`` holds ALARM_MASK in the words of release 1.2's patch, unchanged: the mask in control's register file on ``register_clk``, the per-transform copy ``alarm_mask_used`` behind its own clock gate ``u_mask_clock_gate`` in the spectrum engine, and the masked phase kept from setting the alarm (section "Release 1.2: the per-phase alarm mask"). No ECO constrains it now, and a cleaner form was weighed and not taken:

* The copy already has its own clock gate, which release 1.2 gave it.
* A clock gate of its own for the mask register in control would save the multiplexer that holds its 16 flip-flops, which load only on a write of 0x000F, for about 16 gates. Release 1.2 tried it, and the unit proof of control against its earlier version did not decide with the extra latch. The register file's clock opens only on register writes, so the saving in power is nil.

Kept as it is, the RTL is the text that release 1.2 signed off. At release 1.3, ``make release-compare`` ran all 11 runs of the locked testbench on release 1.3 beside release 1.2 (commit 21a7cb9 with its patch applied), with no difference in any output in any cycle. It also proved the top, ``sjm_spectrum`` and ``sjm_control`` equal to their release 1.2 versions from reset, and all three proofs decided (*Comparison with release 1.2*, rebuilt from commit 1a21d89).

Spare-cell groups of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Against the 13-cell group that the plan gave before release 1.3, the second ``mux2`` and the ``aoi21`` stand for the patch's multiplexers and and-or terms, the clock gate for its copy register, and the tie cells grew to four so that no tie cell drives more than the kit's fanout limit of 8. One of the two inverters went.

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

In the final layout of run R15 (section "Cost against release 1.2"), the 276 groups hold 4,968 cells and 71,110 um2, 2.3% of the core. The farthest standard cell from a spare of each kind lies 100 um (``tielo``) to 126 um (``tiehi``) away, and 104 to 124 um for the logic kinds. The farthest cells stand along the west, east and north edges of the core, outside the outer grid points.

What the grid could supply in release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Within a reach of about 125 um, a point of the logic has 2 to 5 groups, so a patch there can use 2 to 5 flip-flops and clock gates, 4 to 10 each of ``nand2``, ``nor2`` and ``mux2``, and 2 to 5 of every other kind. That serves a fix of a few gates, a missed hold or slew, or a register or two. It does not serve a change of the size of release 1.2. Built from spares, that patch would take about 337 cells, 143 of them ``mux2`` (the 4-to-1 multiplexers from three each), so at least 72 groups for the multiplexers and 32 for the flip-flops. Near its anchors (the request FIFO, control's register file, the alarm logic) only 2 to 5 groups lie within the reach, and the 32nd nearest group lies about 0.5 mm from the request FIFO. A change of that size therefore needs new base masks, as release 1.2 did, and a functional ECO with the normal setting of the ECO stage.

The metal-only setting of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ECO_METAL_ONLY=1`` sets the ECO stage (``flow/eco.tcl``) to judge the layout against the taped-out start, ``ECO_FROZEN_START`` (the final DEF of release 1.3), and to keep every cell where it is, fill included:

* It compares every cell's master, place and orientation with the start (``scripts/compare_layouts.py``), and stops if one was added, moved, resized or removed. The comparison runs again before the database is written.
* It takes no fill out and places none.
* It routes again every net whose connections differ from the start's, whether or not the patch script routed it, with the detailed router held to metal bridges for antennas, since its own cure may add diode and decap cells. An antenna left after that route, or on the input, is mended with layer jumpers alone (``repair_antennas -jumper_only``), with no ratio margin so that only the violating nets take jumpers, and routed again. Every net whose wire the jumpers and that route changed counts as rerouted. Release 1.3 used a margin of 30%, which on the final layout of release 1.3 put jumpers on 118 nets that met the rule, one clock net among them, and did not count them; release 1.4 changed that. A router violation or an antenna that jumpers do not mend stops the stage.
* It repairs nothing. It stops, without writing a database, on a negative slack or a broken slew, capacitance or fanout limit, where sign-off would fail too, and lists the 20 worst endpoints of each such check. Slack that meets sign-off's bar but lies below the normal margins is noted in the report. Margins given in the environment (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN``) become the bar instead.

It extracts and times both modes at both corners as in its normal setting, and writes the same report. The normal setting is unchanged and gives the same layout as before. ``make metal-eco`` shows the metal-only setting passing an unchanged start on byte for byte. ``make metal-eco-bad`` shows it stopping, with no database written, on a hold margin raised to 1 ns, and ``make metal-eco-added-bad`` on a buffer put in the place of a fill cell.

A miss that no spare within reach can mend, such as a hold miss with no delay cell near its endpoint, a patch larger than the groups around it, or an antenna that jumpers do not cure (the groups hold no diode), cannot be fixed in metal. It takes a functional ECO with the normal setting, which adds cells, and so new base masks.


The trial
~~~~~~~~~

The trial belonged to release 1.3 and left the repository with release 1.4, whose change (section "Release 1.4: the masked-over status bit in metal") runs the same stage on a real patch and is signed off in its own configuration. It is rebuilt from commit 1a21d89 with ``make metal-trial-signoff``. The stage's own failure cases (``make metal-eco``, ``metal-eco-bad``, ``metal-eco-added-bad``) stay, in ``tests/metal_stage/``. In release 1.3, ``make metal-trial`` made a change that keeps the function, of the kind made after silicon, on the final database of release 1.3 (``flow/metal_trial.tcl``), in ``build/metal/pnr/``:

* A long net gets a spare buffer on its far half. The script takes the signal net with the longest wire whose far loads have a spare ``buf`` near their centre, clock and scan-enable nets aside: ``net8598``, 1,353 um with 6 loads in control. ``spare_c08_r16_buf_0``, 45.1 um from the centre of the three far loads, now drives them.
* A short hold path gets a spare delay cell. The script takes the endpoint of least hold slack at the fast corner, with ample setup slack, that has a spare ``dly`` within 40 um: the write data bit from ``u_capture.write_data[104]`` into ``A_DIN[8]`` of capture bank 3, whose hold slack was 0.097 ns. ``spare_c11_r05_dly_0``, 32.1 um away, now stands in front of the pin, and the slack is 0.356 ns.

Each spare input that the change uses comes off its tie net, and the tie cell stays with its other loads. The script reroutes the six changed nets, the two tie nets among them, and hands the database to the ECO stage in its metal-only setting. The stage finds the same six nets changed against the start, routes them again, and finds nothing to fix. No cell was added, moved, removed or resized, and the router left no violation and no antenna. ``make metal-check-spares`` runs the spare check on the trial's layout, which names the two spares that the change uses.

The trial had its own sign-off configuration, ``signoff/lichinga_sjm_metal.toml``, with the locked limits. Its ``[frozen]`` table starts from the final DEF of release 1.3 and keeps ports, base layers, pins, pin order and outline, and its targets are no cell added, moved, removed or resized, with the nets rerouted recorded as a figure. Its synthesized netlist is that of release 1.3, because the change keeps the function, and the equivalence check proves the trial's netlist equal to it.

Run R15 signed the trial off with ``make metal-trial-signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS, 30 checks passed. The frozen check found no change of ports, base layers, pins, pin order or outline against the final DEF of release 1.3, and the goals no cell added, moved, removed or resized, fill included, with 6 nets rerouted. The trial's worst slack equals that of release 1.3 within 1 ps (setup +0.637 ns, hold +0.079 ns), and its wire grew by 0.14 mm. Every check of the command served this change, so no row of ``signoff/pending`` stands for it.

Cost against release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~

Run R15 signed off the layout of release 1.3, and run R13 that of release 1.2, the ECO on release 1.1's layout. Both carry the same function and the same synthesized netlist (49,150 cells), so the differences come from the spares and from laying the netlist out again.

==========================================  =============  =============  ===================================================
Figure                                      R13 (1.2)      R15 (1.3)      Cause
==========================================  =============  =============  ===================================================
cells, fill aside                           58,730         65,151         4,968 spares, and 1,453 more repair and logic cells
cells without the spares                    58,730         60,183         a new placement: 918 more repair buffers, 182 fewer hold buffers, 204 fewer clock buffers
routed utilization                          41.90%         44.64%         spares 2.69%, the rest 41.95%
power, typical corner, workload             71.66 mW       70.63 mW       clock -0.22, sequential -0.14, combinational -0.66 mW
leakage                                     0.015 mW       0.016 mW       the spares
setup, functional, slow corner              +0.849 ns      +0.637 ns      see below
setup, shift, slow corner                   +3.048 ns      +2.952 ns      another placement of the worst shift path
hold, fast corner                           +0.075 ns      +0.079 ns      now the input cfg_in_data into the request FIFO
clock skew, sign-off                        0.217 ns       0.222 ns       the tree built again
port-register skew, sample_in / sample_out  0.005 / 0.012  0.008 / 0.012  the columns' own branches, as before
port skew, sign-off                         0.085 ns       0.065 ns
wire length                                 3,455 mm       3,465 mm       28 mm of it on the tie nets
==========================================  =============  =============  ===================================================

The spares cost area and leakage alone. Their clock pins are tied, so the tree of ``clk`` keeps its 9,572 sinks. The power fell by 1.0 mW against release 1.2, which carried the 181 cells of its patch on long nets and the 100 buffers that the ECO stage of release 1.1 had added. Release 1.3 needed fewer hold and clock buffers. The routed utilization is the area of the standard cells without fill over the core outside the SRAMs (``make utilization``).

The functional setup slack fell by 0.21 ns. In R13 the worst path ran through a fit lane, and the spectrum engine's paths stood above the 20 worst at 0.88 ns or more. In R15 the worst path runs from the engine's ``sample[2]`` into the real accumulator of its MAC lane (``real_low[24]``). Both registers sit behind the engine's clock gate, on two leaves of its branch, and the launching leaf arrives 0.134 ns after the capturing one. The rest is the path's longer wire in the new placement. The spares' fixed blocks, 276 of them, change where the placer puts the cells around them, and the tree builder balances a gated branch only coarsely. A first layout of the same netlist without spares gave +0.688 ns, and one with a grid that started half a pitch from the south-west corner +0.651 ns, so the loss follows from placing the netlist again rather than from any one spare. The slack stays above the 0.05 ns margin of the flow, and no repair was needed after routing.

Release 1.2: the per-phase alarm mask
-------------------------------------

Release 1.2 (commit 21a7cb9) adds ALARM_MASK at address 0x000F (interface, sections "Spectrum engine" and "Address map") as a functional ECO on the frozen layout of release 1.1. This section describes the files of that commit. Release 1.3 moved the change into the RTL and took them out of the repository (section "Release 1.3: the next base spin"). The RTL of ``rtl/``, the constraints, the testbench, the reference model, the layout scripts of ``flow/``, the synthesis script and ``design.json`` stay as released, so that ``make`` rebuilds the release 1.1 database from them and sign-off shows it equal to that of run R09.

The change, as the patched RTL states it:

* ``sjm_control`` holds the 16-bit ALARM_MASK in its register file, reset by ``rst_n`` to 0, written and read at 0x000F. Its flip-flops join the register file's gated clock ``register_clk``, which opens on every register write, and keep their value through a multiplexer unless the write is to 0x000F.
* ``sjm_spectrum`` takes the mask into ``alarm_mask_used`` in the cycle in which it takes the band and the threshold (``transform_started``). These 16 flip-flops load once a transform, so they have a clock gate of their own with the test enable (``u_mask_clock_gate``), in place of the engine clock that runs in 79% of the cycles.
* The alarm's set term gains ``~alarm_mask_used[out_phase]``, so a masked phase sets neither ``alarm`` nor its ALARM_PHASES bit. The band sum, the averages and the clear are untouched.
* The top connects the mask from control to the spectrum engine. No port is added.

The files of the change are patches in ``eco/`` (RTL, reference model and testbench), which ``make eco-src`` applies to copies under ``build/eco/src/``. Everything else is derived from those copies and the frozen database:

1. Synthesis of the patched copy with the same script (``make eco-synth``), so that every register keeps its name.
2. The equivalence checker compares the frozen netlist of release 1.1 with the new one (``make eco-diff``). It names the 16 bits of ALARM_PHASES as points that differ and ``cfg_out_data`` as an output that differs, and the registers without a partner are the 32 new flip-flops and the new clock gate. It stops at the first output that differs, so ``alarm`` and the response words, which the RTL change reaches as well, are found by reading the change rather than from its list.
3. The patch rectifies the layout at those points instead of copying the new netlist's cones. Synthesis rebuilds a cone whole when one of its inputs changes, so little of the new netlist's structure matches the layout's. A copy of the new cones, cut wherever random simulation finds a net of the layout with the same values, would add 336 gates besides the 33 new registers and clock gate (``make eco-cones``, which only counts them), 369 cells before any clock, hold or fanout buffer, against the 300-cell target. Each changed point is instead written as its old logic, which the layout already has at the register's pin, combined with the new terms:

   * response bit b (0 to 15): the old bit, or ``alarm_mask[b]`` in a read of 0x000F in state READ, where the old bit is 0;
   * ``alarm``: ``(old & ~m) | (alarm & ~clear)``, where m is the taken mask bit of the phase in its compare;
   * ALARM_PHASES bit p: ``old & (hold_p | ~alarm_mask_used[p])``, where ``hold_p = bit_p & ~clear``. The old enable of the alarm's clock gate is kept, since it opens in every cycle in which the new one does, and the patched next state holds the bit in the others.

   The request word that the mask loads is rebuilt from the request FIFO's words at its read pointer (two 4-to-1 and one 2-to-1 multiplexer a bit), since the layout has no single net for it. The equivalence check of the final netlist with the new synthesis proves every rectified point.
4. The ECO script (``eco/alarm_mask.tcl``) runs on the final database of release 1.1. It finds every object by query and name, takes out the fill, adds the cells at the mean place of what they connect to, and legalizes them in free sites with every cell of release 1.1 locked. It hangs the new clock gate of ``alarm_mask_used`` on the ``clk`` net that clocks the alarm's own gate, whose branch the tree builder balanced, and each group of eight new flip-flops on a new leaf buffer, because the kit allows a fanout of 8 on clock nets too. The mask's two leaf buffers stand on a net of the register file's tree that drives its other leaf buffers, so that they are as deep in the tree as the leaves beside them. Run R12 showed why: hung on the gate's output, they clocked the mask 0.5 ns early, and the ECO stage padded the paths from it with 16 hold cells. Resets and scan enables come from nearby flip-flops' nets of the same root that have room for a load. Each group of 16 flip-flops is spliced into the ``clk`` chain that passes nearest, between two neighbours of the chain list, and the script writes the changed chain list. It then fills the rows again, reroutes the changed nets incrementally, checks the router and antenna reports, and writes ``4_route.odb`` of ``build/eco/pnr/``.
5. The ECO stage of the flow (``flow/eco.tcl``) then runs on that database as on every layout, and repairs what misses its margins on extracted wires, before the final database and the GDS are written.
6. The gates of the old cones that no longer drive a register stay in place and unconnected at their outputs, since removing them would change the base layers for no gain.

In run R13 the patch added 181 cells (89 in control, 76 in the spectrum engine, 16 in the bridge) and the ECO stage 20 buffers for slew, fanout and one setup miss on the long new nets, 201 in all, with 526 nets rerouted. No cell of release 1.1 moved, was removed or was resized. Setup, hold and clock skew equal R09's but for the worst shift path, which lost 19 ps to the coupling of new wires beside it, and the power rose by 0.04 mW.

The layout has no spare cells, so every new cell changes the base layers under it. On release 1.1 silicon this change needs new base masks as well as new metal masks; it is a functional ECO on a frozen layout, not a metal-only change.

The ECO has its own sign-off configuration, ``signoff/lichinga_sjm_eco.toml``, with the same locked limits. Its ``[frozen]`` table starts from the final DEF of release 1.1 and keeps its ports, placement, pins, pin order and outline. Its own targets are at most 300 cells added (fill excluded), no cell of release 1.1 moved or removed (fill aside, which is taken out and placed again), and at most 1,000 nets rerouted. Its equivalence check compares the ECO's netlist with the synthesized patched RTL, and its RTL check uses the patched RTL.

Release 1.2 was the first change of the RTL after the freeze that changes outputs. ``rtl/`` stayed equal to release 1.1, and the patched copy of ``eco/`` was compared with it in every bench run and unit by unit, with the reads of 0x000F named as its one difference.

Release 1.1: lower power
------------------------

Release 1.1 changed the RTL for power alone, at commit 00d0d13 (design review, rows 19 to 21), before any tape-out, so the block was laid out again rather than patched. Its outputs equal those of commit 9f4384c in every cycle of every bench run, and each changed module was proved equal to its release 1.0 version from reset with the SRAM read gates open (``make release-compare`` at that release). Its figures come from run R09 (commit d7e5aa8), after the power trials of run R08, and the release run R11 rebuilt them from a clean tree. Run R10 ran the kit's extra DRC rules on its GDS.

Power of release 1.1
~~~~~~~~~~~~~~~~~~~~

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

How release 1.1 lowers the power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each step was judged on a routed layout with the sign-off power check (run R08) before it was kept:

=====================================================================  ========  ========
Step                                                                   Power     Change
=====================================================================  ========  ========
release 1.0 (R06)                                                      81.1 mW
cells timed with the library that sign-off reads                       82.4 mW   +1.2
shallower clock tree (section "The clock tree of release 1.1")         80.2 mW   -2.2
48 clock gates on load-enable registers, gated SRAM read data          73.4 mW   -6.8
vias priced as the LEF gives them, ECO stage on sign-off's extraction  73.7 mW   +0.3
residual logic quiet outside captures, ``alarm_phases`` gated          71.2 mW   -2.5
north strip at release 1.0's height (R09)                              71.6 mW   +0.4
=====================================================================  ========  ========

The gates are grouped by enable. A gate draws about 11 fJ on each clock edge (its clock pin, its latch and its share of the tree above it), against 21.6 fJ for each flip-flop that it stops, so a group of N flip-flops that is closed in a share s of the cycles pays when N s exceeds 0.5. Every group was chosen with N s of 2 or more, so that a gate costs at most a quarter of what it saves. The smallest groups are the three flag bits of each lane, closed in all but three cycles of the run. The bridge's port word stays ungated, because its enable is on in every ``cfg_clk`` cycle, and so do registers that load in most cycles, such as the spectrum engine's step and read address (98% while transforms follow each other). The changes to the RTL and their reasons are rows 19 to 21 of the design review.

Cell library and correlation in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 timed the cells with the kit's own Liberty, and its ECO stage then read setup 0.236 ns below sign-off on the same database. Release 1.1 times them, in synthesis, every layout stage, the ECO stage and the views, with the flow platform's copy, which the sign-off command reads (*Lichinga-SJM plan*, section "Cell library and correlation").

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

Hold margin in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The clock tree of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each clock gate is moved to the middle of its registers before the tree is built, because the placer leaves a gate by its enable logic, up to a few hundred microns from the registers that it drives. The tree builder then clusters the sinks under each gate by eight, the fanout limit of the kit's Liberty, over a span of up to 120 um. It builds with sg13g2_buf_4 to sg13g2_buf_16 and a repeater every 800 um on the trunk, and each port column keeps its own branch. From release 1.5 every leaf is an sg13g2_buf_4, so that the leaves of a branch do not differ by their cell (section "Release 1.5: the next base spin"). In release 1.0 the clusters spanned at most 60 um, sg13g2_buf_2 was allowed, and the trunk had a repeater every 400 um. The leaves then drove 4.1 sinks on average, and the worst setup path of that release (an SRAM's ``A_DOUT`` into its read register) showed the result: an sg13g2_buf_2 with 0.18 ns of slew right after the root, and 13 buffers and 2.19 ns between the pin and the SRAM's clock pin.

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

What limited the power in release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The target of 70 mW is missed by 1.6 mW. What is left is mostly work that the block does on every sample:

* The fit lanes draw 41.2 mW. Their means (2,304 flip-flops) are clocked only in their write-back quadrant and draw 10.0 mW, mostly from the data that they load. The difference and update registers (1,168 flip-flops) load on every cycle and draw 12.2 mW, and the subtract, shift and add between them most of the lanes' 11.2 mW of logic. Their widths follow from the 24 fraction bits of the means (*Lichinga-SJM plan*, section "Arithmetic formats"), which the reference model fixes bit for bit.
* The pass-through draws 10.8 mW. Its 768 stage flip-flops load on every cycle, and gating cannot reach them.
* The spectrum engine draws 9.8 mW, because transforms follow each other in continuous mode, and its gated flip-flops are clocked in 79% of the cycles.
* The tree of ``clk`` still drives 9,540 sinks, and about 2,540 flip-flops run on a free clock.

The largest measured candidate that remains is ``difference_shift``, 64 flip-flops that copy the static ``fit_shift`` on every cycle and draw 0.44 mW. Gating them by a change of ``fit_shift`` would save about 0.4 mW, which still leaves the block above 70 mW. A looser skew limit for the tree saved 0.2 mW in a trial and was not taken, since it spreads the arrivals that hold pays for.

Release 1.0: the first sign-off
-------------------------------

Release 1.0 is the first sign-off of the block, from the RTL frozen at commit 9f4384c. From that commit on, the outline is fixed in the layout settings, and coverage and mutants run in CI. Its figures come from run R06 (commit fedc634), after the ECO proof of run R05, and the release run R07 rebuilt them from a clean tree. It timed its cells with the kit's Liberty and extracted with the layout tool's own extractor (section "Cell library and correlation in release 1.1").

Size of the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

The design is about 19,000 cells (61%) over the estimate even with one lane, and no function was cut to close the gap. Three things account for it. Each fit lane counts 1,852 cells and 374 flip-flops, where the plan allowed 810 to 1,280 cells: the 36-bit means (24 fraction bits, *Lichinga-SJM plan*, section "Arithmetic formats") double the width of the update's subtract, shift and add, the shift by FIT_SHIFT is a 12-way barrel shifter on 37 bits, and each lane holds 64 capture flip-flops behind their own clock gates. The spectrum engine carries the 40-bit accumulators, the squaring and the averaging read-modify-write, which the plan's 2,300 cells a lane did not include. The bridge holds two 8-word FIFOs of 33 bits and their synchronizers, 2,642 cells against the plan's share of 3,000 for control and bridge together. The specification's ceiling of 62,000 cells is kept.

Port-register clock branches
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers of ``sample_in`` and ``sample_out`` stand in one column along each edge, and each column has a clock branch of its own. When those registers shared leaves with the logic inside, the west column hung on branches of 13 and 14 levels and its registers were clocked up to 0.059 ns apart (R04's layout, with extracted wires), against the project's limit of 0.143 ns (2% of the period). With a branch per column they are clocked within 0.006 ns on the west edge and 0.008 ns on the east edge in release 1.0 (R06), and within 0.005 and 0.012 ns in release 1.1 (R09).

Placement density
~~~~~~~~~~~~~~~~~

The cells gather in the west and middle of the lane band, and a strip of about 300 um along the east edge stays almost empty (*Lichinga-SJM plan*, section "Placement shape"). Stage 1 feeds all sixteen lanes from the west pins and the capture switch draws their words south, while only the 192 stage-4 registers, the skew port and the phase unit pull east. The placer packs cells up to its target density while the core is used to 48%, so about a third of the lane band is left over, and it ends up where the pull is weakest.

The sample bus does not pay for that shape. Its wire between registers adds up to 306 mm against 300.5 mm for straight runs from pin to pin, 2% more, and its port registers have a clock branch of their own (*Lichinga-SJM plan*, section "Clocks, resets and test"). Spreading the cells over the strip did not help either. Lower placement densities lengthened every net and the clock tree, and a higher one shortened them. The figures below come from trial layouts of the same netlist at the routed stage, before the ECO stage, which the record of run R06 lists.

=======================  ==============  ==============  ==============
Placement density        0.52            0.60            0.68
=======================  ==============  ==============  ==============
routed wire              3,608 mm        3,554 mm        3,401 mm
sample bus               309.4 mm        306.8 mm        306.1 mm
clock buffers of clk     3,462           3,225           2,829
clock tree wire          277.9 mm        276.4 mm        254.6 mm
setup slack, routed      +0.69 ns        +0.74 ns        +0.79 ns
=======================  ==============  ==============  ==============

The flow places at a density of 0.68. At 0.60 and 0.68 the sign-off timer read setup slacks of +0.746 and +0.828 ns and fast-corner hold slacks of +0.037 and +0.053 ns, before the ECO stage lifted the hold (*Lichinga-SJM plan*, section "Engineering changes"). Fences for the lane slices were not tried again, because the seed regions already put each slice in its place and the fences failed legalization in the first layouts.

Targets of releases 1.0 to 1.5
------------------------------

The targets of releases 1.0 to 1.5, with a column for each release. The figures of
version 1.5 come from run R21 (commit 698b437), those of version 1.4 from run R18 (commit ec07d7a),
those of version 1.3 from run R15 (commit ef404d6), which R18 repeats, those of version 1.2 from run
R13 (commit 0b98359), those of version 1.1 from run R09 (commit d7e5aa8) and those of version 1.0
from run R06 (commit fedc634). Each release is rebuilt from its commit as the README's section
"Rebuilding a release" says, and its run records are in ``runs/``. An empty cell means that the
release did not report the figure.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Version 1.5
     - Version 1.4
     - Version 1.3
     - Version 1.2
     - Version 1.1
     - Version 1.0
     - Checked by
   * - Setup, core clock 7.142 ns at 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty
     - slack >= 0
     - +0.624 ns (func), +2.380 ns (shift)
     - +0.637 ns, +2.952 ns; the patch's own paths +0.881 ns
     - +0.637 ns (func), +2.952 ns (shift)
     - +0.849 ns, +3.048 ns
     - +0.849 ns, +3.067 ns
     - +0.869 ns, +3.364 ns
     - sign-off slack
   * - Hold, slow, typical and fast corners, 50 ps uncertainty
     - slack >= 0
     - +0.024 ns at the fast corner
     - +0.079 ns; the patch's own paths +0.131 ns
     - +0.079 ns at the fast corner
     - +0.075 ns
     - +0.075 ns
     - +0.125 ns
     - sign-off slack
   * - Port budgets: samples 2.9 / 3.2 ns, skew port 3.2 ns, alarm 3.6 ns, packets 10 ns
     - met
     - met, port skew 0.099 ns
     - met, 0.065 ns
     - met, port skew 0.065 ns
     - met, 0.085 ns
     - met, 0.082 ns
     - met, 0.074 ns
     - sign-off sdc, slack, clocks
   * - Pass-through latency, every phase
     - <= 4 cycles, one value
     - 4 on all 16 lanes, RTL and final netlist
     - the same
     - 4 on all 16 lanes, RTL and final netlist
     - the same
     - the same
     - the same
     - bench and gatesim workload, ``make lane-figures``
   * - Dropped residuals, three back-to-back captures
     - 0
     - 0, RTL and final netlist
     - 0
     - 0, RTL and final netlist
     - 0
     - 0
     - 0
     - bench and gatesim workload, sign-off goals
   * - Capture window
     - <= 256 cycles
     - 256
     - 256
     - 256
     - 256
     - 256
     - 256
     - bench workload, sign-off goals
   * - Transform time x MAC lanes
     - <= 131,600 cycles
     - 131,083 (one lane)
     - the same
     - 131,083 (one lane, 0.94 ms)
     - the same
     - the same
     - the same
     - bench workload, sign-off goals
   * - Die area, fixed at RTL freeze
     - 3,190,000 to 3,190,200 um2
     - the same
     - the same
     - 3,190,111 um2 (1,565.76 x 2,037.42 um)
     - the same
     - the same
     - the same
     - sign-off goals
   * - Static IR drop per rail
     - <= 3%
     - 0.057% (0.69 mV)
     - 0.091%
     - 0.091% (1.09 mV), fed from an assumed 100 um chip TopMetal2 grid
     - 0.075%
     - 0.075%
     - 0.075%
     - sign-off ir
   * - Power at the typical corner, workload
     - 70 mW from version 1.1
     - 71.2 mW (+0.52 mW), missed by 1.2 mW
     - 70.6 mW (+0.007 mW)
     - 70.6 mW, missed by 0.6 mW
     - 71.7 mW
     - 71.6 mW
     - 81.1 mW
     - sign-off power, ``make power-by-unit``
   * - Cells (synthesized)
     - estimate 31,000, ceiling 62,000
     - 49,101 with one MAC lane
     - 49,101 for the proof; the layout keeps every cell of 1.3
     - 49,150 with one MAC lane
     - 49,150
     - 48,980
     - 49,867
     - sign-off size
   * - Spare cells
     - groups on about 100 x 100 um
     - 276 groups, 4,968 cells, placed again on the same grid, none used
     - 10 used in 3 groups, 4,958 unused
     - 276 groups, 4,968 cells, 71,110 um2 (2.3% of the core); every cell within 126 um of a spare of each kind
     - none
     - none
     - none
     - ``make check-spares``
   * - Metal-only change: cells added, moved, removed, resized, fill included
     - 0; at most 150 nets rerouted
     - none: a base spin
     - 0, 0, 0, 0; 34 nets rerouted
     - trial: 0, 0, 0, 0; 6 nets
     -
     -
     -
     - sign-off frozen and goals of ``signoff/lichinga_sjm_eco.toml`` (version 1.3: of the trial's configuration)
   * - Masks that the change costs
     - metal and via layers only
     - a full mask set
     - Metal2 to Metal5 and Via1 to Via4; base layers, Metal1 and TopMetal1 equal
     -
     -
     -
     -
     - ``make gds-layers``
   * - Pins and outline
     - those of version 1.2
     - those of 1.4, pin order unchanged
     - those of 1.3, pin order unchanged
     - all 514 signal pins in place, pin order file unchanged
     -
     -
     -
     - ``make pin-order``, sign-off rebuilt
   * - Port-register skew per port group
     - <= 0.143 ns (2% of the period)
     - 0.015 ns at most (skew port)
     - 0.012 ns
     - 0.012 ns at most (sample_out)
     - 0.012 ns
     - 0.012 ns
     - 0.008 ns
     - own port clock check
   * - Clock skew, sign-off
     - none
     - 0.184 ns
     - 0.222 ns
     - 0.222 ns
     - 0.217 ns
     - 0.217 ns
     - 0.163 ns
     - sign-off clocks
   * - Coverage, lines and branches
     - >= 90%
     - 99.65% and 97.29% (R26)
     - 99.7% and 97.0% with the patched bench
     - 99.6% and 97.0%
     - 99.6% and 97.0%
     - 99.6% and 97.0%
     - 99.6% and 98.5%
     - sign-off coverage
   * - Mutants caught
     - 26 of 30, 14 of 20 in control
     - 28 of 30, 20 of 20 at the release bar (R26); draws 6, 18 and 25: 27 of 30 each (R25); the 2 survivors of the default draw proved equal from reset
     - 28 of 30, 20 of 20; 27 of 30 at a release; the 2 drawn on the patch's lines caught
     - 28 of 30, 20 of 20 with the clock-gate activity bench; 27 of 30 at a release
     - 27 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
     - sign-off mutants
   * - DRC, LVS, antennas, router
     - no violation
     - none; the kit's extra rules also found none (R21, and R24 on the release GDS)
     - none; the kit's extra rules also found none (R18)
     - none; the kit's extra rules also found none
     - none
     - none
     - none
     - sign-off drc, lvs, antenna, routing, ``make extra-drc``
   * - Hand-off views
     - LEF and functional Liberty equal to a rebuild
     - equal, the chain list among them
     - equal, the chain list among them
     - equal
     - equal
     - equal
     - equal
     - sign-off rebuilt, ``make top-timing``
   * - Scan
     - 16 chains, 15 on clk, 1 on cfg_clk
     - 16 chains, 9,907 flip-flops, the flag on chain 6
     - 16 chains, 9,907 flip-flops, the flag on chain 5
     - 16 chains, 9,906 flip-flops shifted without error; 276 idle spare flip-flops off the chains
     - 9,906
     - 9,874
     - 9,866
     - own scan shift simulation, floorplan check
   * - Outputs equal to the version before
     - every output, every cycle, or the change named
     - equal to 1.4 in all 12 bench runs; every RTL file equal to 1.4's, so no proof needed
     - every locked bench run beside 1.3: only STATUS bit 6 after a masked set differs (10 words); 3 of 3 unit proofs with the flag cut
     - equal to 1.2: every run, 3 of 3 proofs (R15)
     -
     -
     -
     - ``make release-compare``
   * - Bench at other clock ratios
     - every run passes
     - every run at 7.142, 6.25 and 5.714 ns
     - the hold run failed at 6.25 and 5.714 ns
     -
     -
     -
     -
     - ``make bench-periods``, ``make bench-hold-bad``
   * - 160 MHz grade, measured (``clk`` 6.25 ns, crossings 6.0 ns)
     - slack >= 0 (not signed off)
     - WNS -0.268 ns, TNS -13.36 ns, 208 of 20,321 endpoints, run R22; hold +0.024 ns; ports met
     -
     -
     -
     -
     -
     - ``make grade-timing``, section "Release 2.0: the 160 MHz grade"

Rebuilding a release
--------------------

Each release is rebuilt from its commit in a fresh clone with an empty ``build/`` folder, with ``make signoff SIGNOFF_FLAGS=--release`` (README, section "Rebuilding a release"). For version 3.2 the README gives the commit. For version 3.1 use commit 8534c8c (rebuilt as run R45), for version 3.0 commit bb39b0b (run R42) and for version 2.1 commit d5ba2d2 (section "Release 2.1: the compact outline"). For version 2.0 use commit ae31a85; ``make signoff`` signs off both grades on one layout, and ``make extra-drc`` adds the kit's extra DRC rules. For version 1.5 use commit 17a2c59, and run ``make extra-drc`` and ``make grade-timing`` after it for the kit's extra DRC rules and the 160 MHz grade's measurement. For version 1.4 use commit 62eaf46; ``make signoff`` there rebuilds version 1.3 from its locked files, checks its final DEF against R15's, makes version 1.4's patch on it and signs off both, and ``make eco-extra-drc`` adds the kit's extra DRC rules on version 1.4's GDS. Use commit 1a21d89 for version 1.3 alone, and also run ``make metal-trial-signoff SIGNOFF_FLAGS=--release`` and ``make extra-drc`` there; 21a7cb9 for version 1.2, 17348c1 for version 1.1 and d8d30ec for version 1.0. At version 1.2's commit, ``make signoff`` rebuilds version 1.1 from its frozen files, checks it against R09's layout, applies the ECO and signs off both. The release flag has the sign-off command compare the rebuilt figures with the ``runs/signoff.csv`` of that commit, so each release is judged against its own record (R34 for version 2.0, both grades; R21 for version 1.5, R18 for version 1.4, R15 for version 1.3, R13 for version 1.2, R09 for version 1.1, R06 for version 1.0). Versions 1.5 and 2.0 need the clone's history for ``make release-compare``, which takes the version before from git. Version 1.0 times its cells with the kit's Liberty and extracts with the layout tool's own extractor, as it did when it was released. All need the same installed tools, whose versions ``tools/README.rst`` lists. At 4 layout threads and 8 sign-off jobs, the release run of version 2.0 with its own checks took 71 minutes (run R35) and ``make extra-drc`` 38 more (R34, beside other runs), the release run of version 1.5 41 minutes (run R26), the recorded run of version 1.4 47 minutes (run R18), a rebuild of version 1.3 alone 21 minutes and its trial 16 more (run R17), and one of version 1.2 46 minutes (run R14).
