R27 to R33: layouts at the 160 MHz grade, and what release 1.5's tree and paths show
====================================================================================

These runs lay release 1.5's RTL out at the 160 MHz grade (``clk`` at 6.25 ns, crossings at
6.0 ns) and judge each change of the flow by the grade's class report. Each layout ran in the
working build folder (``make grade-timing``: synthesis at ``SJM_GRADE=160``, every layout stage,
the sign-off command's timing checks of ``signoff/lichinga_sjm_160.toml`` with ``--only timing``,
the class report of ``scripts/path_classes.py`` and the port-register check at 0.125 ns). Slack
is the sign-off command's, functional mode, slow corner for setup and fast corner for hold; the
verdict of these runs is SIGNOFF PARTIAL, since only the timing checks ran. R27 and R28 ran the
layout with 8 threads and repeat byte for byte with 4 (R28's final DEF was rebuilt at 4 threads
with the same SHA-256, 0b18f12b...).

=====  =============================  ========================================  =========  =========  ==============  ===============
Run    Commit                         Change                                    Setup      Hold fast  Engine branch   Tree of ``clk``
=====  =============================  ========================================  =========  =========  ==============  ===============
R27    f42a795                        synthesis and layout at the grade         +0.171 ns  +0.025 ns  0.057 ns        2,046 buffers, 9 levels, 1.372 to 1.653 ns
R28    0b8ab77                        SRAM clocks two levels up                 +0.402 ns  +0.064 ns  0.057 ns        2,046, 9 levels, 1.110 to 1.716 ns
R29    0b8ab77, one level (trial)     SRAM clocks one level up                  +0.249 ns  +0.021 ns  not read        ECO stage stopped on 2 clock nets over fanout 8
R30    9736788, trial                 middle levels all ``sg13g2_buf_8``        +0.282 ns  +0.064 ns  0.028 ns        2,228, 8 levels, 1.201 to 1.711 ns
R31    9736788, trial                 one cell a level in the engine's branch   +0.382 ns  +0.049 ns  0.033 ns        2,046, 9 levels, 1.112 to 1.702 ns
=====  =============================  ========================================  =========  =========  ==============  ===============

The engine branch is the spread of the clock arrivals behind ``u_spectrum.u_engine_clock_gate``
without derate (``make gated-clock-skew``), the tree figures are ``make clock-tree-report``'s
(buffers, deepest level, insertion delay at the slow corner on extracted wires). R29's slacks
are the ECO stage's own, on the same extraction, before the stage stopped.

R27: synthesis and layout at the grade
--------------------------------------

Synthesis at 6.25 ns gave 50,130 cells (9,907 registers, 1,263,559 um2) against 49,101 at
7.142 ns; its own estimate, with ideal clocks and fanout wires, was -1.365 ns. The layout stages
then repaired at 6.25 ns: the clock-tree stage ended at +0.27 ns and the global routes at +0.31 ns
by the layout tool's estimate, and the ECO stage found nothing to fix (setup +0.171 ns, hold
+0.025 ns on extracted wires). The sign-off command's timing checks passed, 8 of 8:

.. code-block:: text

   figures: period_ns=6.25 setup_slack_ns=0.17113 hold_slack_ns=0.024845 timed_endpoints=45594
            exceptions=15 excepted_endpoints=850 max_delays_ns=6
   PORT CLOCKS PASS (skew 0.010 ns at most, limit 0.125)

Every class met setup, where R22 (release 1.5's layout at 6.25 ns) had missed by up to 0.268 ns:

====================================  ====================  ====================  =======================
Class                                 R22 setup (missing)   R27 setup             R27 hold slow / fast
====================================  ====================  ====================  =======================
SRAM read                             -0.246 (13)           +0.310                +4.738 / +1.692
SRAM write                            +0.993                +1.342                +0.191 / +0.025
clock-gate enables                    +0.247                +0.484                +0.662 / +0.186
MAC lane, partial products            -0.110 (9)            +0.403                +0.462 / +0.161
MAC lane, product join                -0.032 (2)            +0.616                +0.490 / +0.168
MAC lane, accumulate                  +0.074                +0.845                +0.477 / +0.158
spectrum engine and banks             -0.055 (12)           +0.374                +0.386 / +0.117
CORDIC                                -0.051 (2)            +0.457                +0.435 / +0.139
phase and skew                        -0.075 (4)            +0.453                +0.362 / +0.116
fit lanes, difference                 -0.268 (34)           +0.214                +0.411 / +0.120
fit lanes, mean update                -0.120 (65)           +0.372                +0.340 / +0.093
fit lanes, I/Q                        -0.153 (66)           +0.171                +0.398 / +0.115
fit lanes, other                      +0.304                +0.819                +0.327 / +0.111
capture switch                        +0.789                +1.021                +0.334 / +0.105
ingress and port registers            -0.001 (1)            +1.016                +0.299 / +0.075
control and bridge                    +0.177                +1.059                +0.355 / +0.111
crossings and asynchronous inputs     +1.380                +2.277                +0.382 / +0.104
resets (recovery and removal)         +1.737                +1.746                +0.822 / +0.297
====================================  ====================  ====================  =======================

Since no class missed at placement, global route or sign-off, no RTL was changed for the grade.

R28: SRAM clocks advanced
-------------------------

After the tree is built, the leaf buffer of each SRAM's clock pin is fed from the net two levels
nearer the root (``flow/cts.tcl``, ``sram_clock_advance_levels``). ``make sram-paths`` on R27 and
R28 (functional mode, grade 160, extracted wires):

======================================  ======================  ======================
Figure                                  R27                     R28
======================================  ======================  ======================
SRAM clock before its read registers    0.127 to 0.189 ns       0.282 to 0.550 ns
read registers' clock arrival           1.549 to 1.593 ns       1.547 to 1.683 ns
read setup, slow                        +0.314 ns               +0.467 ns
read hold, fast                         +1.693 ns               +1.563 ns
write setup, slow                       +1.601 ns               +1.682 ns
write hold, slow / fast                 +0.144 / +0.032 ns      +0.207 / +0.062 ns
======================================  ======================  ======================

The read registers of capture bank 1 and 3 and spectrum bank 1 and 3 came about 0.1 ns later,
since the four SRAMs' leaves joined one net of the fourth level. The write side's setup rose,
since the hold repair put fewer cells on it. Setup of the whole design +0.402 ns, hold +0.064 ns.

R29: one level
--------------

One level moved the SRAMs' leaves onto nets that drove eight loads already, and the ECO stage
stopped on two clock pins over the fanout limit (setup +0.249 ns, hold +0.021 ns before it
stopped). The advance now stops below a net at the limit, and two levels are kept.

R30 and R31: the spectrum engine's gated branch
-----------------------------------------------

On R27's and R28's placement the engine's branch spread 0.057 ns, against 0.031 ns in release 1.5,
though every leaf is one cell. Its 104 leaves all stand four levels below the gate, but 21 of
them lie behind an ``sg13g2_buf_8`` at the second level where the other 83 have an
``sg13g2_buf_16``, and those 21 arrive latest. R30 allowed only ``sg13g2_buf_8`` between the root
and the leaves: the branch spread 0.028 ns, but the tree grew by 182 buffers and setup fell by
0.120 ns, so it was not kept. R31 gives each level of the engine's branch one cell, the largest
that the builder chose there (``cts_uniform_gates``): one buffer was swapped, the branch spreads
0.033 ns, and setup stays at +0.382 ns. R31 is kept.

R32: release 1.5's tree and R22's paths
---------------------------------------

Release 1.5 was rebuilt from commit 453923a in a build folder of its own with 4 threads; its
final DEF equals R21's (SHA-256 8d9153a0...) and its grade timing equals R22's line for line.
The tree stage was then run again on R21's placement, and on R27's and release 1.3's (R15,
rebuilt from 1a21d89, final DEF equal to R15's), with one setting changed at a time. The tree
stage's own figures:

==========================================  =======  =====  ==============  =======
Placement, setting                          Buffers  Depth  Latency (ps)    Skew
==========================================  =======  =====  ==============  =======
R21 as built (one leaf cell, 140 MHz)       2,153    9-12   1,725 to 1,922  197 ps
R21, leaves sized by load (release 1.4)     2,017    9-10   1,722 to 1,872  151 ps
R21, one leaf cell, tree without timing     2,104    8-9    1,761 to 1,854  94 ps
R21, one leaf cell, constraints at 160      2,111    8-10   1,536 to 1,705  169 ps
R27 as built (one leaf cell, 160 MHz)       2,044    7-9    1,456 to 1,664  208 ps
R27, constraints at 140                     2,078    8-10   1,409 to 1,624  215 ps
R27, leaves sized by load                   1,990    9-10   1,718 to 1,871  153 ps
R15 (release 1.3), leaves sized by load     1,791    8-9    1,426 to 1,572  146 ps
R15, one leaf cell                          1,995    7-9    1,459 to 1,672  213 ps
==========================================  =======  =====  ==============  =======

The twelve levels of release 1.5 came from the one leaf cell on R21's placement with the
timing-driven tree: its free-running sinks (mostly the fit lanes' difference and update
registers and the ingress stages) sat at levels 10 to 12 behind chains of fanout-2 buffers,
which cost about 50 ps at the latest sink. Its 0.3 ns of extra latency did not come from the
leaf cell: every trial on R21's placement lands at 1.72 to 1.92 ns, whatever the leaf setting,
with the upper tree reaching the clock gates at a mean level of 7.0 to 8.3 against 6.3. R27's
placement of the netlist synthesized at 6.25 ns gives the short tree with either grade's
constraints, as release 1.3's placement did; sized leaves or a tree without timing give it the
long one. The tree of release 2.0 is short because of its placement, with the one leaf cell kept.

R22's failing paths, timed again on R21's layout and on R27's (same start and end):

========================================================  ======  =======  ==========  ==========  =====  ========  =============
Path                                                      Layout  Slack    Cell delay  Wire delay  Clock  Routed    Density
========================================================  ======  =======  ==========  ==========  =====  ========  =============
``gen_lane[1]`` ``quadrant[0]`` to ``difference[36]``     R21     -0.268   5.795 (30)  0.022       0.154  685 um    0.68 (0.73)
                                                          R27     +0.278   5.263 (26)  0.029       0.129  921 um    0.70 (0.80)
``gen_lane[13]`` ``update_quadrant[0]`` to mean value     R21     -0.121   5.658 (32)  0.031       0.094  1027 um   0.75 (0.82)
                                                          R27     +0.429   5.198 (31)  0.022       0.019  613 um    0.76 (0.89)
``gen_lane[13]`` mean value to ``snapshot_out[36]``       R21     -0.153   5.708 (46)  0.025       0.116  710 um    0.73 (0.85)
                                                          R27     +0.506   5.090 (35)  0.025       0.076  654 um    0.68 (0.78)
``u_phase`` ``centered[2]`` to ``product_high[25]``       R21     -0.075   5.693 (31)  0.026       0.050  757 um    0.64 (0.76)
                                                          R27     +0.504   5.139 (30)  0.027       0.019  759 um    0.66 (0.79)
========================================================  ======  =======  ==========  ==========  =====  ========  =============

Delays in ns (stages in brackets); "Clock" is the launch arrival less the capture arrival less
the reconvergence credit; "Density" is the mean (and maximum) cell area over a 50 x 50 um window
around each cell of the path, fill left out. Wire delay is under 0.6% of each path in both
layouts, and R27 meets with equal or higher local density, so neither wire nor density was part
of R22's miss: it was cell delay (0.46 to 0.62 ns a path) and, on R21's tree, 0.05 to 0.15 ns of
clock. The lane band's north-east quarter is 0.497 full against 0.476 for the rest of the band in
R21's final layout, and 0.506 against 0.474 in R27's: the band is spread alike in both, R27's mass
about 50 to 100 um further east. The band was not spread further.

R33: the read registers' regions, trial
---------------------------------------

Regions along each SRAM's pin edge (``flow/sram_reads.tcl``, three free rows beside the pins),
then each read register at the nearest free place to its pin, on the flow of commit f42a795,
against the same flow without them (placement figures by the layout tool's estimate with ideal
clocks, routed figures by the grade's sign-off timing):

========================================  ================  ================
Figure                                    Without regions   With regions
========================================  ================  ================
worst SRAM read, placed                   +0.293 ns         +0.296 ns
read registers beyond 20 um of their pin  42                16 (all behind a channel mouth's keep-out)
farthest, mean distance                   37.6 um, 15.5 um  33.8 um, 12.8 um
worst setup, routed                       +0.171 ns         +0.229 ns
SRAM read class, routed                   +0.310 ns         +0.341 ns
hold, fast corner, routed                 +0.025 ns         +0.061 ns
========================================  ================  ================

The routed worst read path's terms, without and with the regions: SRAM clock 1.495 and 1.491 ns,
access with derate 5.433 and 5.428 ns, wire 0.000 ns (no inverter on the net), register clock
1.470 and 1.497 ns, reconvergence credit 0.051 and 0.047 ns, setup 0.322 and 0.323 ns. On this
layout the read registers already stood beside their pins, so the regions move little slack; they
hold the registers there by construction, and the floorplan check now fails a register away from
its pin or on the wrong edge. The first bits of each bank beside a channel mouth cannot come
within 20 um: the keep-out covers their pins, and their nearest legal place is 23 to 34 um away.
