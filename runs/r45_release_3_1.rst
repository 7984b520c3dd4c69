R45: release run of release 3.1
===============================

Release 3.1 was rebuilt from a clean clone of commit 8534c8c with an empty build folder, with ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``, started at 05:22:22 UTC on 2026-12-25. CI (``.ci/run``) ran beside it for its first 13 minutes in a clone of its own.

=====================  ==========  ==========  =======
Part                   Started     Ended       Result
=====================  ==========  ==========  =======
layout, standard       05:22:22    05:26:30    passed
layout, compact        05:22:22    05:26:29    passed
sign-off, standard     05:26:30    06:02:47    passed
own checks, standard   06:02:47    06:36:11    passed
sign-off, compact      06:02:47    06:36:16    passed
checks of RTL, bench   06:36:16    06:56:15    passed
own checks, compact    06:36:16    07:04:09    passed
=====================  ==========  ==========  =======

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lichinga_sjm_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS lichinga_sjm_compact: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS lichinga_sjm_compact_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   gated-clock-skew: the spectrum engine's branch spreads 0.0297 ns without derate, within 0.05 ns     (standard)
   gated-clock-skew: the spectrum engine's branch spreads 0.0203 ns without derate, within 0.05 ns     (compact)
   RELEASE UNITS PASS: 5 of 5 units of release 3.0 that differ in text proved equal to release 2.1 from reset
   release-compare: 289 s, passed
   extra-drc: status pass, 0 markers, 1521 s           (standard GDS)
   extra-drc: status pass, 0 markers, 1228 s           (compact GDS)

Each configuration's record check passed 39 of 39, against R41's record for the standard outline and R44's for the compact one. The lock check does not apply in a clone, which has no locked copy beside it; ``signoff lock`` in the working tree gives LOCK PASS. Both final DEFs equal their recorded layouts byte for byte (SHA-256 f750ff63... standard, R41's, and 8cfc4def... compact, R44's).

Every own check of both outlines passed, and each failure case failed as it must, ``gated-clock-skew-bad`` on both outlines among them. In ``make release-compare`` the top's proof decided in two parts: its self-test stayed idle from reset (161 s) and the copy with the self-test held idle was proved equal to release 2.1 (101 s); the four other changed units were proved as in release 3.0, and the 36 bench runs side by side found no mismatch. ``make release-compare-top-bad`` saw the idle proof fail on both of its broken copies:

.. code-block:: text

   release-compare-top-bad: the self-test leaves its idle values in the broken copy start_on_clear, as it must: the assertion at sjm_self_test_idle_check.sv:88.7-88.21 step 52
   release-compare-top-bad: the self-test leaves its idle values in the broken copy fifo_ahead, as it must: the assertion at sjm_self_test_idle_check.sv:88.7-88.21 step 35

The run took 102 minutes. Only documents changed after commit 8534c8c.

Figures read from the run for the documents
-------------------------------------------

After the run, the plan and the integration notes took the figures below from this run's build folder, in the clone of commit 8534c8c, where both final DEFs are R41's and R44's. Most come from the reports of the own checks and of the sign-off command, as named. The others were read with further commands in the same folder on 2026-12-25, which changed no layout:

* ``make macro-edge-congestion`` and ``make macro-edge-congestion OUTLINE=compact``, at 4 threads, for the self-test bus on both layouts;
* ``python3 scripts/path_classes.py build/signoff/CONFIG --period 6.25`` on the two 160 MHz sign-off folders, for the SRAM path classes;
* a copy of ``scripts/check_floorplan.tcl`` that prints the distance of each read register whose pin a keep-out covers, on ``build/pnr/6_final.def`` (the copy was not kept);
* a short script over the ``sink`` rows of sign-off's timing table (``timing/func/CORNER/sta.tsv``), for the port columns' clock arrival, described below;
* short scripts over the final and floorplan DEFs with the cell LEF's sizes, for the pass-through stages' places, the lane band's fill by column and the floorplan's cell area, over sign-off's ``power/instances.tsv`` for one register group, and over the views' file sizes and times.

Slack and class figures are in ns. "Standard" is the layout of R41 and "compact" that of R44.

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS starting utilization: 46.7% at the floorplan (planned 46.0%), 97.3% placed          (standard)
   PASS starting utilization: 57.0% at the floorplan (planned 56.6%), 96.8% placed          (compact)
   PASS SRAM read registers: 256 read registers beyond the pin edge of their SRAM, each within 20 um of its A_DOUT pin, or of the nearest free place for the 24 whose pin a keep-out covers, 33.8 um at most   (standard)
   PASS SRAM read registers: ... or of the nearest free place for the 0 whose pin a keep-out covers, 17.4 um at most   (compact)
   Standard cells without fill:   64,270 cells    1,175,354 um2  56.17%                       (compact, outside the SRAMs)
   Fill: 118,765 cells 1,375,215 um2   (standard)        Fill: 80,637 cells 838,062 um2   (compact)
   Spares: 276 groups, 4968 cells, 71,110.0 um2 (2.34% of the core)                          (standard)
   Spares: 228 groups, 4104 cells, 58,743.0 um2 (2.36% of the core)                          (compact)

The cells of the floorplan DEF, counted as the floorplan check counts them, take 1,418,057 um2 with the eight SRAMs (395,908 um2), so the netlist's cells take 1,022,149 um2. With the compact outline's spare groups that is (1,418,057 + 58,743) / 2,488,223 = 59.4% of its core. On the standard layout the keep-outs cover bits 29 to 31 of the four west banks and bits 0 to 2 of the four east banks. Of those 24 registers, 8 stand 18.4 to 20.0 um from their pin and 16 stand 23.7 to 33.8 um away. Every other read register stands within 20 um of its pin. The compact outline's global route uses 24.4% (Metal4) to 34.1% (Metal2) of each layer after its repair, by the route stage's log. The spares' reach, the largest distance from a standard cell to the nearest unused spare of a kind, is at most 124.5 um (``tiehi``) on the standard outline and 118.2 um (clock gate) on the compact one (``make check-spares``).

Self-test bus (``make macro-edge-congestion``):

.. code-block:: text

   Test bus: 179 nets with 165 repeaters, 59580.0 um of global route, longest 1807.2 um (net2385)     (standard)
   Sequencer cells by channel: 0 in channel A west, 0 in channel A east, 0 in channel B west, 175 in channel B east
   Median sequencer position to the middle of each pin edge, x plus y (um): u_spectrum_bank[0] 1449, ...
   Test bus: 187 nets with 173 repeaters, 55908.0 um of global route, longest 1648.8 um (net2343)     (compact)
   Sequencer cells by channel: 0 in channel A west, 0 in channel A east, 0 in channel B west, 177 in channel B east
   Median sequencer position to the middle of each pin edge, x plus y (um): u_spectrum_bank[0] 1302, ...

The pass-through's stages 2 and 3 stand at these x positions, the placed origins of their 192 flip-flops each in the final DEFs, where 48 flip-flops of a stage stand west of its first quartile:

======================  ===========  ===========  ===========  ===========
x (um)                  Standard,    Standard,    Compact,     Compact,
                        stage 2      stage 3      stage 2      stage 3
======================  ===========  ===========  ===========  ===========
first quartile          619          651          1,059        1,110
median                  1,206        1,317        1,193        1,225
third quartile          1,333        1,360        1,215        1,254
======================  ===========  ===========  ===========  ===========

On the standard layout the lane band (y = 725.8 to 1,871.1 um) holds standard cells, fill and spares aside, over this share of each 100 um column, by cell origin: 11% at x = 0 to 100 um, 1% at 100 to 200, 35%, 60%, 61%, 56%, 60%, 59%, 54% and 57% from 200 to 1,000, 45% at 1,000 to 1,100, 34% at 1,100 to 1,200, 14% at 1,200 to 1,300, then 22%, 29% and 15% from 1,300 um to the east edge, where the phase unit's column begins at 1,365.6 um.

.. code-block:: text

   PASS scan chains: 16 chains (clk 15 cfg_clk 1), 9964 flops, each once (0 of them spares that a patch clocks), and 276 idle spare flops off the chains   (standard)
   PASS scan chains: ... and 228 idle spare flops off the chains   (compact)
   mutants: all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent); control 100 % (at least 70), 20 of 20 caught   (each of the four)

The default draw's two survivors, the same in all four configurations, are mutant 26 (``u_capture.capture_step[3]`` stuck at 1 in the schedule gate's enable, the row of ``tb/pending``) and mutant 29 (the MAC lane's ``imag_product`` never reset), and mutant 21 is the one proved equivalent (``build/signoff/CONFIG/mutants/mutants.csv``).

Clocks and SRAM paths
~~~~~~~~~~~~~~~~~~~~~

The port columns' clock arrival, by sign-off's timing check of the 140 MHz configurations:

.. code-block:: text

   standard slow: sample_in 192 registers, mean 1.737 ns, 1.734 to 1.739 ns, spread 0.005 ns
   standard slow: sample_out 192 registers, mean 1.708 ns, 1.705 to 1.713 ns, spread 0.008 ns
   standard fast: sample_in 192 registers, mean 0.747 ns, 0.745 to 0.749 ns, spread 0.004 ns
   standard fast: sample_out 192 registers, mean 0.727 ns, 0.725 to 0.729 ns, spread 0.004 ns
   compact slow:  sample_in 192 registers, mean 1.458 ns, 1.454 to 1.460 ns, spread 0.007 ns
   compact slow:  sample_out 192 registers, mean 1.448 ns, 1.447 to 1.450 ns, spread 0.004 ns
   compact fast:  sample_in 192 registers, mean 0.637 ns, 0.634 to 0.638 ns, spread 0.004 ns
   compact fast:  sample_out 192 registers, mean 0.625 ns, 0.622 to 0.627 ns, spread 0.004 ns

The registers are ``u_ingress.stage1`` and ``u_ingress.sample_out``, and the script reads each ``sink`` row of ``clk`` whose pin begins with those names and prints the mean, the earliest and the latest arrival. The port clock check (``make check-port-clocks``) reads the same columns 0.020 to 0.026 ns later at the slow corner (1.759 and 1.734 ns standard, 1.480 and 1.468 ns compact), with the same spreads within 1 ps. It extracts and times the layout in a session of its own, and the cause of the difference was not traced. The integration notes give sign-off's figures.

``make sram-paths`` (functional mode, 6.25 ns, slow corner) gives each SRAM clock's lead on its read registers, the registers' earliest arrival less the SRAM's:

============================  ==========  ==========
SRAM                          Standard    Compact
============================  ==========  ==========
``u_capture_bank[0]``         0.392       0.400
``u_capture_bank[1]``         0.414       0.388
``u_capture_bank[2]``         0.397       0.168
``u_capture_bank[3]``         0.536       0.397
``u_spectrum_bank[0]``        0.388       0.195
``u_spectrum_bank[1]``        0.402       0.392
``u_spectrum_bank[2]``        0.155       0.201
``u_spectrum_bank[3]``        0.409       0.392
============================  ==========  ==========

The tree stage's log names the SRAMs whose clock it moved up one level only: spectrum bank 2 on the standard outline, and capture bank 2 and spectrum banks 0 and 2 on the compact one, where the net two levels up already drove 8 loads. The path classes at 6.25 ns, from sign-off's timing rows:

====================================  ==================  ==================
Class, 6.25 ns, slow corner setup     Standard            Compact
====================================  ==================  ==================
SRAM read                             +0.300              +0.396
SRAM write (hold at the fast corner)  +1.277 (+0.028)     +1.435 (+0.033)
memory self-test                      +1.004              +1.312
fit lanes: I/Q                        +0.223              +0.244
====================================  ==================  ==================

The ECO stage's report against sign-off at 6.25 ns: the stage reads the functional setup at the fast corner 0.055 ns (standard, 1.980 against 2.035 ns) and 0.048 ns (compact, 1.935 against 1.983 ns) below sign-off, whose worst path at that corner is the ``alarm`` output on both layouts. Every other row of the report agrees with sign-off within 1 ps.

Views and the empty top
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   views/func_slow.log: worst slack max 1.11      compact/views/func_slow.log: worst slack max 1.14
   views/func_fast.log: worst slack min 0.03      compact/views/func_fast.log: worst slack min 0.03
   views/shift_slow.log: worst slack max 3.15     compact/views/shift_slow.log: worst slack max 3.30

The views of each outline took about 70 seconds from the final GDS to the chain list, both outlines side by side (file times of ``pnr/6_final.gds`` and ``views/lichinga_sjm_scan_chains.txt``). The netlist is 13.2 MB (standard) and 13.1 MB (compact), and each SPEF 68.9 MB and 67.8 MB.

``make top-timing`` on each outline's views (``top_timing/top_timing.log``):

.. code-block:: text

   LEF: macro lichinga_sjm, 1565.76 x 2037.42 um, class BLOCK            (compact: 1420.32 x 1848.42 um)
   LEF: 514 signal pins (107 on Metal4, 407 on Metal3)
   Liberty slow: arcs of clk by pins: clock-to-output 229, width 1, period 1, min clock tree path 1, max clock tree path 1, setup 193, hold 207
   Liberty slow: arcs of cfg_clk by pins: width 1, period 1, min clock tree path 1, max clock tree path 1, hold 36, setup 37, clock-to-output 36
   Top slow: clock tree delay of the block 1.211 to 1.791 ns             (compact: 0.991 to 1.478 ns)
   Top fast: clock tree delay of the block 0.547 to 0.767 ns             (compact: 0.451 to 0.649 ns)

============  ===============  ===========  ==========  ===========  ==========
Corner        Path             Standard,    Standard,   Compact,     Compact,
                               setup        hold        setup        hold
============  ===============  ===========  ==========  ===========  ==========
slow          into the block   +5.996       +1.108      +5.970       +1.066
slow          out of it        +6.414       +0.904      +6.342       +0.875
fast          into the block   +6.548       +0.412      +6.544       +0.405
fast          out of it        +6.715       +0.335      +6.704       +0.320
============  ===============  ===========  ==========  ===========  ==========

Power
~~~~~

``make power-by-unit`` at both grades on both layouts, each adding up to sign-off's groups within 0.01 mW. The standard layout's workload reads 70.06 and 80.02 mW here against R41's record of 70.08 and 80.00 mW, within the record's bar, because the testbench's reads during a transform changed after that record (R42).

================================  ==========  ==========  ==========  ==========
mW                                Standard,   Standard,   Compact,    Compact,
                                  140 MHz     160 MHz     140 MHz     160 MHz
================================  ==========  ==========  ==========  ==========
lane (16 fit lanes)               40.23       45.97       41.47       47.39
u_ingress                         10.81       12.36       10.53       12.04
u_spectrum                        9.98        11.39       10.31       11.77
u_phase                           3.17        3.63        3.15        3.60
u_capture                         0.64        0.74        0.66        0.76
u_cfg_bridge                      0.57        0.62        0.59        0.64
u_control                         0.51        0.58        0.47        0.54
u_self_test                       0.01        0.01        0.01        0.01
top, u_core_reset, u_cfg_reset    0.17        0.20        0.19        0.22
SRAM macros                       0.29        0.33        0.29        0.33
clock tree                        3.17        3.62        2.77        3.16
repair buffers                    0.50        0.57        0.82        0.93
total                             70.06       80.02       71.26       81.38
sign-off clock group              13.160      15.019      13.654      15.583
sign-off sequential group         41.597      47.513      41.698      47.629
sign-off combinational group      15.014      17.156      15.611      17.837
sign-off macro group              0.292       0.334       0.292       0.334
sign-off leakage, in the above    0.016       0.016       0.016       0.016
================================  ==========  ==========  ==========  ==========

The lane band's share of the total is 57.4% on the standard layout and 58.2% on the compact one, the ingress's 15.4% and 14.8%, and the spectrum engine's 14.2% and 14.5%. The table prices a flip-flop's clock edge at 21.6 fJ. The 64 ``difference_shift`` flip-flops of the fit lanes draw 0.422 mW on the standard layout and 0.410 mW on the compact one at 140 MHz, their ``total_w`` summed from sign-off's ``power/instances.tsv``. The workload takes 202.40 uJ (standard) and 205.85 uJ (compact) at 140 MHz by sign-off's ``workload_energy_nj``, and the same within 0.2 uJ at 160 MHz.

Workload figures
~~~~~~~~~~~~~~~~

The workload run lasts 404,486 cycles of ``clk`` at 7.142 ns and 404,490 at 6.25 ns on both outlines (``SIGNOFF clock clk 7.142000 404486`` in each bench log of the workload). ``make lane-figures`` gives the same table on both outlines: a latency of 4 cycles on every lane on the RTL and on the final netlist, and 0 dropped residuals. The bench and gate-level logs of all four configurations read a capture of 256 cycles and every transform at 131,083 cycles:

.. code-block:: text

   [1309197.010 ns] cycle 148767: transform 1: transform from cycle 17094 to 148176, 131083 cycles     (bench, standard)
   [948793.317 ns] cycle 132827: first transform: transform from cycle 1590 to 132672, 131083 cycles    (final netlist, compact)
   FIGURE capture_cycles 256
