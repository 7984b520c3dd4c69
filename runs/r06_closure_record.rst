R06: closure run with the ECO stage, recorded
=============================================

Made from commit fedc634 with ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``, in a build folder emptied of every synthesis and layout result first. The run rebuilt synthesis, the layout through the new ECO stage to GDS and the views, ran ``signoff run signoff/lichinga_sjm.toml -j 10 --record``, which wrote ``runs/signoff.csv``, and then the project's own checks. It differs from R04 in the locked die-area goal, a clock branch for each column of port registers, a placement density of 0.68, the ECO stage, the committed views that the rebuilt check compares, and the longer workload run of the bench.

The verdict was SIGNOFF PASS, with 30 checks passed and four not applicable:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  bench        13 of 13 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  slack        36 of 36 items passed, 183 s
   PASS  clocks       16 of 16 items passed, 443 s
   PASS  gatesim      18 of 18 items passed, 525 s
   PASS  lvs          10 of 10 items passed, 611 s
   PASS  power        4 of 4 items passed, 624 s
   PASS  mutants      2 of 2 items passed, 669 s
   PASS  drc          3 of 3 items passed, 758 s
   PASS  ir           2 of 2 items passed, 785 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       37 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: frozen, levels, faults, record

The goals now include the locked die area, 3,190,111 um2 against bounds of 3,190,000 and 3,190,200 um2. The project's own checks then passed on the same layout: floorplan, pin order and scan targets (utilization 46.1% at the floorplan and 48.1% placed), port-register clock skew, the scan shift of 16 chains and 9,866 flip-flops on the placed netlist, the four-state reset check on the RTL and the synthesized netlist, timing of the views in an empty top, the lane figures and the power by unit, and the failure case of each check.

ECO stage
---------

The stage found the fast-corner hold of both modes at +0.061 ns, below its margin of 0.08 ns, on the SRAM write-side pins. It added 1,131 buffers and one delay cell, resized 52 cells, moved none and rerouted 2,142 nets, and the router ended with no violation and no antenna violation:

.. code-block:: text

   Mode   Corner Check   Before (ns)   After (ns)   TNS before    TNS after
   func   slow   setup         0.634        0.633        0.000        0.000
   func   fast   hold          0.061        0.114        0.000        0.000
   shift  slow   setup         3.242        3.242        0.000        0.000
   shift  fast   hold          0.061        0.114        0.000        0.000
   ECO PASS

Sign-off then read the fast-corner hold at +0.125 ns, against +0.072 ns in R04 and +0.053 ns on the same layout before the ECO (a ``--only slack`` run of the routed database).

Port-register clock skew
------------------------

The port clock check had never read its extracted wires back into the timer, so R04's figures held cell delays alone. With the wires read back, R04's layout had 0.059 ns of skew on ``sample_in``, not 0.137 ns. Both are given below, with the layout of this run, where a buffer at the middle of each column drives that column alone.

=============  =======  ==============================  ===========================  ============
Port group     Flops    R04 layout, cells only (R04)    R04 layout, with wires       R06
=============  =======  ==============================  ===========================  ============
sample_in      192      0.137 ns                        0.059 ns                     0.006 ns
sample_out     192      0.113 ns                        0.064 ns                     0.008 ns
skew           21       0.014 ns                        0.015 ns                     0.002 ns
alarm          1        0                               0                            0
=============  =======  ==============================  ===========================  ============

The project's limit stays at 0.143 ns. The mean insertion delay at the port registers rose from 1.89 to 2.05 ns, with the whole tree.

Placement density trials
------------------------

Before this run, three layouts of the synthesized netlist of R04 were taken to the routed stage, each with the port columns' clock branches and placed at another density, and the routed database was read before any ECO. The flow had placed at 0.60. Only the density changed between them.

=======================  ==============  ==============  ==============
Placement density        0.52            0.60            0.68
=======================  ==============  ==============  ==============
routed wire              3,608 mm        3,554 mm        3,401 mm
sample bus               309.4 mm        306.8 mm        306.1 mm
clock buffers of clk     3,462           3,225           2,829
clock tree wire          277.9 mm        276.4 mm        254.6 mm
setup slack, routed      +0.69 ns        +0.74 ns        +0.79 ns
setup slack, sign-off    not run         +0.746 ns       +0.828 ns
hold slack, sign-off     not run         +0.037 ns       +0.053 ns
=======================  ==============  ==============  ==============

The sample bus is the Manhattan length between its registers and pins, of which 300.5 mm is the straight run from pin to pin. The routed setup slack is the layout tool's, and the sign-off figures come from ``signoff run --only slack,clocks`` on copies of the configuration that name each layout. A density of 0.68 shortened every wire, so the flow took it.

Figures
-------

==============================  ==================  ==================
Figure                          R04                 R06
==============================  ==================  ==================
setup slack, slow, func         +0.800 ns           +0.869 ns
setup slack, slow, shift        +2.596 ns           +3.364 ns
hold slack, fast                +0.072 ns           +0.125 ns
clock latency                   1.86 ns             2.07 ns
clock skew                      0.176 ns            0.163 ns
port skew (sign-off)            0.097 ns            0.074 ns
clock slew, typical             58.8 ps             69.6 ps
power (workload, typical)       81.8 mW             81.1 mW
IR drop, worst rail             0.097%              0.075% (0.90 mV)
cell area                       1,113,347 um2       1,119,187 um2
utilization                     49.7%               49.9%
wire length                     3,554 mm            3,409 mm
router violations               0                   0
lines and branches covered      99.6% and 98.5%     99.6% and 98.5%
mutants caught                  28 of 30, 19 of 20  28 of 30, 20 of 20
==============================  ==================  ==================

The power is measured on a longer workload run than in R04: three captures and transforms in 404,515 cycles instead of two in 273,280. *Lichinga-SJM releases*, section "Power of release 1.1", splits it by unit.

Mutants
-------

The control draw now catches all 20 mutants. The read of a capture window issued while a spectrum read is still outstanding after ``cfg_rst_n`` (mutant 100) is caught by a sequence at the end of the hold run, which repeats that case at six distances, two of which catch the mutant. Because it rests on when the lost read's word arrives in the decoder's read loop, a change of the decoder's timing could move both catches.

Two mutants of the all-modules draw survive, and neither can change an output after a reset of any length. ``core_rst_n`` stays low until the second rising edge of ``clk`` after ``rst_n`` rises, so every reset includes at least one edge with ``core_rst_n`` low.

* Mutant 23, ``imag_product`` of the MAC lane without its reset. The register loads ``(imag_high <<< 8) + imag_low`` on every edge of the engine clock, whose gate is open while ``core_rst_n`` is low. Both operands keep their reset, so the mutant loads 0, the reset value, at that edge. Before that edge, its only loads, ``imag_accumulator`` and ``imag_sum``, are held in reset, and a transform reloads the accumulator at its step 5 before any sum is copied.
* Mutant 25, ``ctl_spec_rd_req`` without its reset. The register loads ``window_issue & spectrum_window & ~core_bridge_clear``. While ``core_rst_n`` is low the decoder is held in its header state, so ``window_issue`` is 0, and the mutant loads 0 at the first edge in reset. Its loads (``read_pending`` and ``read_offset`` of the spectrum engine and ``read_outstanding`` of control) are held in reset until then.

The core_reset run asserts ``rst_n`` mid-transform with nonzero products and during spectrum responses, and both mutants pass it, as the argument predicts. No formal proof was run on these two, and the sign-off command's own proof did not decide them within its time limit.

Not checked or weak
-------------------

* The ECO stage times the kit's cell Liberty, which is slower than the flow platform's copy that sign-off reads. It read setup 0.24 ns below sign-off and the fast hold 11 ps below it in this run.
* The scan shift ran on the placed netlist and the reset check on the synthesized one. Both were also run on the final netlist after this run (see R07).
* The workload power counts no glitches, and the flip-flop clock-pin column of the power split is an estimate from flip-flops whose outputs never toggled.
