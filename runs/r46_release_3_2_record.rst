R46: record of release 3.2
==========================

Release 3.2 changes one term of control's STATUS read: bit 0 stays 1 from a capture's count until its transform starts (commit 2e06cb7; *Lichinga-SJM interface*, section "Address map"). The testbench gained the busy_edges run (1cbe552), the comparison with release 2.1 its one allowed difference (617e101), and the layout settings the compact die's planned start of 57.0% (8e740e1). Both outlines were synthesized and laid out again in the working tree at 4 threads (``make final``, about 2 minutes each); the ECO stage found nothing to fix on either, and sign-off's timing check (``--only timing``, own output folders) passed on all four configurations before the record. The views of these layouts were committed in a696f65 and the README picture in da9996f.

The record was made in a fresh clone of da9996f with an empty build folder. Its ``runs/signoff.csv`` was committed as 2ee1c9f, from which the release run R47 starts. Figures are R46's; release 3.1's (R41 for the standard outline, R44 for the compact one) stand in parentheses.

=============================  ========================  ========================  ========================  ========================
Figure                         Standard, 140 MHz         Standard, 160 MHz         Compact, 140 MHz          Compact, 160 MHz
=============================  ========================  ========================  ========================  ========================
setup, func                    +1.239 (+1.114)           +0.347 (+0.223)           +1.185 (+1.136)           +0.293 (+0.244)
setup, shift                   +3.235 (+3.151)           +2.235 (+2.151)           +2.887 (+3.296)           +1.887 (+2.296)
hold, fast corner              +0.057 (+0.028)           +0.057 (+0.028)           +0.028 (+0.033)           +0.028 (+0.033)
self-test class, setup         +2.136 (+1.896)           +1.244 (+1.004)           +2.077 (+2.204)           +1.185 (+1.312)
power, workload (mW)           70.59 (70.08)             80.62 (80.00)             70.64 (71.26)             80.67 (81.38)
power, self-test (mW)          99.81 (99.53)             113.81 (113.49)           100.01 (100.51)           114.03 (114.60)
IR drop, workload              0.057% (0.056%)           0.066% (0.064%)           0.093% (0.087%)           0.107% (0.099%)
utilization, placed cells      52.2%, 65,604             the same                  62.9%, 63,870             the same
=============================  ========================  ========================  ========================  ========================

The worst hold path of the compact outline is a single one, the engine's write data into spectrum bank 3 (``A_DIN[24]``, +0.028 ns); the next has +0.066 ns. On the standard outline the worst is the engine's bank address into spectrum bank 3 (``A_ADDR[4]``, +0.057 ns). The worst setup at 6.25 ns is a fit lane's difference path on the standard outline and a fit lane's I/Q path on the compact one. The tree of ``clk`` has 2,185 buffers in 9 levels on the standard outline (1,996 in 10) and 2,016 in 9 on the compact one (2,308 in 9), with sign-off latencies of 1.581 and 1.560 ns (1.789 and 1.528 ns).

Coverage by the design's own bench is 99.5% of lines and 97.1% of branches; the mutants are detailed below.

Figures read from the run for the documents
-------------------------------------------

Release 3.2 was laid out and recorded from a clean clone of commit da9996f with ``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``, from 10:56 to 12:53:33 UTC on 2026-12-25 (117.5 minutes), and every part passed:

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS lichinga_sjm_160: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS lichinga_sjm_compact: 29 passed; not applicable: lock, frozen, levels, faults, record
   SIGNOFF PASS lichinga_sjm_compact_160: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   gated-clock-skew: the spectrum engine's branch spreads 0.0296 ns without derate, within 0.05 ns     (standard)
   gated-clock-skew: the spectrum engine's branch spreads 0.0290 ns without derate, within 0.05 ns     (compact)
   extra-drc: status pass, 0 markers, 1731 s           (standard GDS)
   extra-drc: status pass, 0 markers, 1359 s           (compact GDS)

Both final DEFs equal, byte for byte, those that the working tree laid out from the same commit at 4 threads (SHA-256 b6879576... standard, 203ebfbe... compact), so the DEF readings below were first taken there and then repeated on the run's own DEFs with the same results.

After the run, the plan and the integration notes took the figures below from this run's build folder, in the clone of commit da9996f. Most come from the reports of the own checks and of the sign-off command, as named. The others were read with further commands in the same folder on 2026-12-25, which changed no layout:

* ``make macro-edge-congestion THREADS=4`` and ``make macro-edge-congestion OUTLINE=compact THREADS=4``, one after the other, for the self-test bus on both layouts;
* ``python3 scripts/path_classes.py build/signoff/CONFIG --period 6.25`` on the two 160 MHz sign-off folders, for the path classes;
* a copy of ``scripts/check_floorplan.tcl``, kept outside the project, that prints the distance of each read register and whether a keep-out covers its pin, run on both final DEFs with their floorplan DEFs and chain lists;
* a short script over the ``sink`` rows of ``clk`` in sign-off's timing table (``timing/func/CORNER/sta.tsv`` of the 140 MHz configurations), for the port columns' clock arrival;
* a short script over the ``slack`` rows of the same tables at the fast corner, for the worst hold paths and for the worst functional setup path that the ECO stage's report is held against;
* short scripts over the final and floorplan DEFs with the cell LEF's sizes, for the pass-through stages' places, the lane band's fill by column and the floorplan's cell area; over sign-off's ``power/instances.tsv`` for one register group; and over the views' file sizes and times.

Slack and class figures are in ns. Release 3.1's figures (R45, on the layouts of R41 and R44) stand in parentheses where the documents changed.

Floorplan and placement
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   PASS starting utilization: 46.7% at the floorplan (planned 46.0%), 97.3% placed          (standard)
   PASS starting utilization: 57.0% at the floorplan (planned 57.0%), 96.8% placed          (compact)
   PASS SRAM read registers: 256 read registers beyond the pin edge of their SRAM, each within 20 um of its A_DOUT pin, or of the nearest free place for the 24 whose pin a keep-out covers, 33.8 um at most   (standard)
   PASS SRAM read registers: ... or of the nearest free place for the 0 whose pin a keep-out covers, 17.4 um at most   (compact)
   Standard cells without fill:   63,870 cells    1,168,581 um2  55.85%                       (compact, outside the SRAMs)
   Fill: 117,723 cells 1,371,249 um2   (standard)        Fill: 80,958 cells 844,835 um2   (compact)
   Spares: 276 groups, 4968 cells, 71,110.0 um2 (2.34% of the core)                          (standard)
   Spares: 228 groups, 4104 cells, 58,743.0 um2 (2.36% of the core)                          (compact)

The cells of the floorplan DEF, counted as the floorplan check counts them, take 1,418,431 um2 with the eight SRAMs (395,908 um2), so the netlist's cells take 1,022,523 um2 (1,022,149). With the compact outline's spare groups that is (1,418,431 + 58,743) / 2,488,223 = 59.4% of its core. On the standard layout the keep-outs cover bits 29 to 31 of the four west banks and bits 0 to 2 of the four east banks, as before. Of those 24 registers, 8 stand 18.4 to 20.0 um from their pin and 16 stand 23.7 to 33.8 um away, and every other read register stands within 18.7 um of its pin. The ranges are those of release 3.1, though 17 registers of the standard outline moved by up to 3.3 um. The compact outline's distances are unchanged within 0.01 um. The compact outline's global route uses 24.3% (Metal4) to 33.8% (Metal2) of each layer after its repair, by the route stage's log (``build/compact/pnr/4_route.log``). The spares' reach, the largest distance from a standard cell to the nearest unused spare of a kind, is at most 125.5 um (``tiehi``, 124.5) on the standard outline and 117.7 um (``tiehi``, 118.2) on the compact one (``make check-spares``).

Self-test bus (``make macro-edge-congestion``):

.. code-block:: text

   Test bus: 183 nets with 169 repeaters, 58219.2 um of global route, longest 1620.0 um (net2432)     (standard)
   Sequencer cells by channel: 0 in channel A west, 0 in channel A east, 166 in channel B west, 14 in channel B east
   Median sequencer position to the middle of each pin edge, x plus y (um): u_spectrum_bank[0] 459, u_spectrum_bank[2] 378, u_spectrum_bank[1] 1406, u_spectrum_bank[3] 1324, ...
   Test bus: 179 nets with 165 repeaters, 56289.6 um of global route, longest 1778.4 um (net2452)     (compact)
   Sequencer cells by channel: 0 in channel A west, 0 in channel A east, 169 in channel B west, 0 in channel B east
   Median sequencer position to the middle of each pin edge, x plus y (um): u_spectrum_bank[0] 408, u_spectrum_bank[2] 327, u_spectrum_bank[1] 1372, u_spectrum_bank[3] 1290, ...

The placer put the sequencer beside the west macro column on both outlines, where release 3.1 had it beside the east one, so the farthest pin edge is now spectrum bank 1's. The bus reaches 1,406 um (1,449) and 1,372 um (1,302), and its longest net is 1.62 mm (1.81) and 1.78 mm (1.65).

The pass-through's stages 2 and 3 stand at these x positions, the placed origins of their 192 flip-flops each in the final DEFs. The first quartile is the 49th smallest, so 48 flip-flops of a stage stand west of it, the median is the mean of the 96th and 97th, and the third quartile is the 145th:

======================  ===========  ===========  ===========  ===========
x (um)                  Standard,    Standard,    Compact,     Compact,
                        stage 2      stage 3      stage 2      stage 3
======================  ===========  ===========  ===========  ===========
first quartile          487 (619)    504 (651)    549 (1,059)  569 (1,110)
median                  1,145        1,303        1,138        1,175
                        (1,206)      (1,317)      (1,193)      (1,225)
third quartile          1,308        1,354        1,217        1,264
                        (1,333)      (1,360)      (1,215)      (1,254)
======================  ===========  ===========  ===========  ===========

On the standard layout the lane band (y = 725.8 to 1,871.1 um) holds the synthesized netlist's cells over this share of each 100 um column, by cell origin: 11% at x = 0 to 100 um, 0.2% at 100 to 200, 27%, 62%, 61%, 60%, 57%, 58%, 62% and 53% from 200 to 1,000, 48% at 1,000 to 1,100, 36% at 1,100 to 1,200, 16% at 1,200 to 1,300, then 24%, 26% and 14% from 1,300 um to the east edge, where the phase unit's column begins at 1,365.6 um. The count takes the cells named by synthesis, with a hierarchical name or a top-level ``_N_`` name, and leaves out the cells that the layout stages added (buffers, the clock tree, hold and antenna cells), fill and spares, over 100 um by 1,145.3 um a column. The same count on R41's layout gives R45's sixteen figures to the percent.

.. code-block:: text

   PASS scan chains: 16 chains (clk 15 cfg_clk 1), 9964 flops, each once (0 of them spares that a patch clocks), and 276 idle spare flops off the chains   (standard)
   PASS scan chains: ... and 228 idle spare flops off the chains   (compact)
   all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); control: 100 % (at least 70), 20 of 20 caught   (each of the four)

The chain lists of the views hold 641 flip-flops on chains 0, 1, 3, 5, 7, 9, 11 and 13, 642 on the other seven on ``clk`` and 342 on chain 15, and MASKED_OVER on chain 10 (standard, 9 in release 3.1) and chain 9 (compact, 8). A record run adds the clock-gate activity bench, which catches mutant 26 (``u_capture.capture_step[3]`` stuck at 1, the row of ``tb/pending``), so 29 of 30 are caught. The sign-off note gives 93.3% by the block's own bench alone, which binds at a release, as R45 read. Mutant 29 (the MAC lane's ``imag_product`` never reset) survives, and mutant 21 is the one proved equivalent (``build/signoff/CONFIG/mutants/mutants.csv``).

Clocks and SRAM paths
~~~~~~~~~~~~~~~~~~~~~

The port columns' clock arrival, by sign-off's timing check of the 140 MHz configurations:

.. code-block:: text

   standard slow: sample_in 192 registers, mean 1.537 ns, 1.534 to 1.539 ns, spread 0.005 ns
   standard slow: sample_out 192 registers, mean 1.527 ns, 1.523 to 1.532 ns, spread 0.008 ns
   standard fast: sample_in 192 registers, mean 0.660 ns, 0.658 to 0.663 ns, spread 0.005 ns
   standard fast: sample_out 192 registers, mean 0.654 ns, 0.651 to 0.656 ns, spread 0.005 ns
   compact slow:  sample_in 192 registers, mean 1.478 ns, 1.474 to 1.482 ns, spread 0.008 ns
   compact slow:  sample_out 192 registers, mean 1.504 ns, 1.500 to 1.507 ns, spread 0.007 ns
   compact fast:  sample_in 192 registers, mean 0.642 ns, 0.640 to 0.643 ns, spread 0.003 ns
   compact fast:  sample_out 192 registers, mean 0.649 ns, 0.646 to 0.651 ns, spread 0.005 ns

The registers are ``u_ingress.stage1`` and ``u_ingress.sample_out``. The port clock check (``make check-port-clocks``, at 0.125 ns) reads the same columns 0.018 to 0.024 ns later at the slow corner, with the same spreads within 1 ps, and its largest skew of a port group, the figure of the plan, is 0.008 ns on the standard outline (0.015) and 0.010 ns on the compact one (0.014):

.. code-block:: text

   PASS sample_in  192 registers, insertion delay 1.561 ns mean, 1.558 to 1.563 ns, skew 0.005 ns (limit 0.125)   (standard)
   PASS sample_out 192 registers, insertion delay 1.551 ns mean, 1.548 to 1.556 ns, skew 0.008 ns (limit 0.125)
   PASS sample_in  192 registers, insertion delay 1.497 ns mean, 1.494 to 1.501 ns, skew 0.008 ns (limit 0.125)   (compact)
   PASS sample_out 192 registers, insertion delay 1.522 ns mean, 1.518 to 1.525 ns, skew 0.007 ns (limit 0.125)
   PASS skew        21 registers, insertion delay 1.550 ns mean, 1.547 to 1.557 ns, skew 0.010 ns (limit 0.125)

The clock trees (``make clock-tree-report``; latency and skew from the sign-off clock check):

.. code-block:: text

   Clock clk: 9638 sinks, 2185 buffers, 198 clock gates        9 levels, latency 1.581 ns, skew 0.264 ns   (standard)
   Clock cfg_clk: 342 sinks, 83 buffers, 8 clock gates
   Clock clk: 9638 sinks, 2016 buffers, 198 clock gates        9 levels, latency 1.560 ns, skew 0.219 ns   (compact)
   Clock cfg_clk: 342 sinks, 92 buffers, 8 clock gates

Release 3.1 had 1,996 buffers in 10 levels, 1.789 ns and 0.279 ns (standard) and 2,308 buffers in 9 levels, 1.528 ns and 0.171 ns (compact). The tree stage's logs show the engine's gated branch built again on both outlines, which release 3.1 did on the compact outline alone:

.. code-block:: text

   Branch of u_spectrum.u_engine_clock_gate.u_cell spreads 0.0503 ns, built again within 0.020 ns     (standard)
   Branch of u_spectrum.u_engine_clock_gate.u_cell now spreads 0.0104 ns
   Branch of u_spectrum.u_engine_clock_gate.u_cell spreads 0.0497 ns, built again within 0.020 ns     (compact)
   Branch of u_spectrum.u_engine_clock_gate.u_cell now spreads 0.0279 ns

``make sram-paths`` (functional mode, 6.25 ns, slow corner) gives each SRAM clock's lead on its read registers, the registers' earliest arrival less the SRAM's:

============================  ==============  ==============
SRAM                          Standard        Compact
============================  ==============  ==============
``u_capture_bank[0]``         0.391 (0.392)   0.443 (0.400)
``u_capture_bank[1]``         0.391 (0.414)   0.327 (0.388)
``u_capture_bank[2]``         0.338 (0.397)   0.262 (0.168)
``u_capture_bank[3]``         0.392 (0.536)   0.473 (0.397)
``u_spectrum_bank[0]``        0.380 (0.388)   0.177 (0.195)
``u_spectrum_bank[1]``        0.378 (0.402)   0.411 (0.392)
``u_spectrum_bank[2]``        0.387 (0.155)   0.193 (0.201)
``u_spectrum_bank[3]``        0.389 (0.409)   0.223 (0.392)
============================  ==============  ==============

The tree stage's log names the SRAMs whose clock it moved up one level only: none on the standard outline (release 3.1: spectrum bank 2), and capture bank 2 and spectrum banks 0, 2 and 3 on the compact one (release 3.1: capture bank 2 and spectrum banks 0 and 2), where the net two levels up already drove 8 loads. The path classes at 6.25 ns, from sign-off's timing rows:

====================================  ==========  ==========  ==========  ==========
Class, 6.25 ns, slow corner setup     Standard    Standard,   Compact     Compact,
                                                  R45                     R45
====================================  ==========  ==========  ==========  ==========
SRAM read                             +0.551      +0.300      +0.402      +0.396
SRAM write                            +1.492      +1.277      +1.428      +1.435
SRAM write, hold at the fast corner   +0.057      +0.028      +0.028      +0.033
memory self-test                      +1.244      +1.004      +1.185      +1.312
fit lanes: difference                 +0.347      +0.292      +0.341      +0.327
fit lanes: I/Q                        +0.391      +0.223      +0.293      +0.244
====================================  ==========  ==========  ==========  ==========

.. code-block:: text

   Functional mode. ... WNS +0.347 ns, TNS +0.00 ns, 0 endpoints miss setup.     (standard)
   - fit lanes: difference: +0.347 ns (setup), ``gen_lane[10].u_fit_lane.quadrant[0]$_DFFE_PN0P_/Q`` to ``gen_lane[10].u_fit_lane.difference[35]$_DFF_P_/D``
   - memory self-test: +1.244 ns (setup), ``u_self_test.bist_expect[0]$_DFF_PP0_/Q`` to ``u_spectrum.gen_bank[0].u_spectrum_bank.bist_fail$_DFFE_PP0P_/D``
   Functional mode. ... WNS +0.293 ns, TNS +0.00 ns, 0 endpoints miss setup.     (compact)
   - fit lanes: I/Q: +0.293 ns (setup), ``gen_lane[1].u_fit_lane.gen_mean[1].value[2]$_DFF_PN0_/Q`` to ``gen_lane[1].u_fit_lane.snapshot_out[17]$_DFF_P_/D``
   - memory self-test: +1.185 ns (setup), ``u_self_test.busy$_DFFE_PP0P_/Q`` to ``u_control.u_record_clock_gate.u_cell/GATE``

The standard outline's worst class at 6.25 ns is now the fit lanes' difference paths, where release 3.1's was their I/Q paths. The worst hold paths at the fast corner, from the functional slack rows of the 140 MHz configurations:

.. code-block:: text

   slack  min  hold  0  0.057347  u_spectrum.gen_bank[3].u_spectrum_bank.u_macro/A_ADDR[4]  u_spectrum.bank_address[3][4]$_DFFE_PP0P_/Q   (standard)
   slack  min  hold  0  0.028227  u_spectrum.gen_bank[3].u_spectrum_bank.u_macro/A_DIN[24]  u_spectrum.write_data[24]$_DFF_PP0_/Q        (compact)

On the compact outline the next hold path has +0.066 ns. Release 3.1's worst were the engine's write data into spectrum bank 2 (standard, +0.028) and into spectrum banks 0 and 2 (compact, +0.033).

The ECO stage's report against sign-off at 6.25 ns: the stage reads the functional setup at the fast corner 0.051 ns (standard, 1.964 against 2.015 ns) and 0.050 ns (compact, 1.955 against 2.005 ns) below sign-off, whose worst path at that corner is the ``alarm`` output on both layouts. Every other row of the report agrees with sign-off within 1 ps. The stage found nothing to fix on either outline.

Views and the empty top
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   views/func_slow.log: worst slack max 1.24      compact/views/func_slow.log: worst slack max 1.19
   views/func_fast.log: worst slack min 0.06      compact/views/func_fast.log: worst slack min 0.03
   views/shift_slow.log: worst slack max 3.24     compact/views/shift_slow.log: worst slack max 2.89

The views of each outline took 48 s (standard) and 46 s (compact) from the final GDS to the chain list, both outlines side by side (file times of ``pnr/6_final.gds`` and ``views/lichinga_sjm_scan_chains.txt``). The netlist is 13.2 MB (standard) and 13.1 MB (compact), and each SPEF 69.1 MB and 67.3 MB.

``make top-timing`` on each outline's views (``top_timing/top_timing.log``):

.. code-block:: text

   LEF: macro lichinga_sjm, 1565.76 x 2037.42 um, class BLOCK            (compact: 1420.32 x 1848.42 um)
   LEF: 514 signal pins (107 on Metal4, 407 on Metal3)
   Liberty slow: arcs of clk by pins: clock-to-output 229, width 1, period 1, min clock tree path 1, max clock tree path 1, setup 193, hold 207
   Liberty slow: arcs of cfg_clk by pins: width 1, period 1, min clock tree path 1, max clock tree path 1, hold 36, setup 37, clock-to-output 36
   Top slow: clock tree delay of the block 1.055 to 1.537 ns             (compact: 0.928 to 1.539 ns)
   Top fast: clock tree delay of the block 0.479 to 0.681 ns             (compact: 0.425 to 0.673 ns)

============  ===============  ===========  ==========  ===========  ==========
Corner        Path             Standard,    Standard,   Compact,     Compact,
                               setup        hold        setup        hold
============  ===============  ===========  ==========  ===========  ==========
slow          into the block   +5.992       +1.031      +6.040       +1.120
slow          out of it        +6.317       +0.904      +6.365       +0.977
fast          into the block   +6.542       +0.408      +6.573       +0.426
fast          out of it        +6.695       +0.338      +6.708       +0.366
============  ===============  ===========  ==========  ===========  ==========

Power
~~~~~

``make power-by-unit`` at both grades on both layouts, each adding up to sign-off's groups within 0.01 mW. The plan's row "top and reset synchronizers" is the sum of the rows ``top``, ``u_core_reset`` and ``u_cfg_reset`` as printed.

================================  ==========  ==========  ==========  ==========
mW                                Standard,   Standard,   Compact,    Compact,
                                  140 MHz     160 MHz     140 MHz     160 MHz
================================  ==========  ==========  ==========  ==========
lane (16 fit lanes)               40.25       45.99       40.78       46.60
u_ingress                         10.99       12.55       10.74       12.28
u_spectrum                        10.40       11.88       10.25       11.70
u_phase                           3.20        3.66        3.15        3.60
u_capture                         0.68        0.78        0.64        0.73
u_cfg_bridge                      0.57        0.62        0.58        0.63
u_control                         0.46        0.52        0.43        0.50
u_self_test                       0.01        0.01        0.01        0.01
top, u_core_reset, u_cfg_reset    0.19        0.22        0.12        0.14
SRAM macros                       0.29        0.33        0.29        0.33
clock tree                        3.21        3.66        3.17        3.61
repair buffers                    0.35        0.40        0.48        0.55
total                             70.59       80.62       70.64       80.67
sign-off clock group              13.402      15.296      13.319      15.199
sign-off sequential group         41.694      47.625      41.722      47.655
sign-off combinational group      15.202      17.369      15.304      17.485
sign-off macro group              0.292       0.334       0.292       0.334
sign-off leakage, in the above    0.0158      0.0158      0.0155      0.0155
================================  ==========  ==========  ==========  ==========

The lane band's share of the total is 57.0% on the standard layout and 57.7% on the compact one, the ingress's 15.6% and 15.2%, and the spectrum engine's 14.7% and 14.5%. The table prices a flip-flop's clock edge at 21.6 fJ. The 64 ``difference_shift`` flip-flops of the fit lanes draw 0.422 mW on the standard layout and 0.437 mW on the compact one at 140 MHz, their ``total_w`` summed from sign-off's ``power/instances.tsv``. The workload takes 203.93 uJ (standard) and 204.06 uJ (compact) at 140 MHz by sign-off's ``workload_energy_nj``, and 203.82 and 203.95 uJ at 160 MHz. The static drop is 0.690 and 0.789 mV on the standard layout (0.0575% and 0.0658% of 1.2 V) and 1.122 and 1.282 mV on the compact one (0.0935% and 0.1068%), by sign-off's ``ir_drop_mv``, and sign-off's ``ir_drop_pct`` reads 0.0574999, 0.0657499, 0.0934999 and 0.1068333, which the documents give as 0.057%, 0.066%, 0.093% and 0.107%, as the run's own outputs round them.

The compact outline now draws 0.05 mW more than the standard one at 140 MHz, where release 3.1's drew 1.2 mW more (71.26 against 70.06 mW), and the standard outline draws 0.53 mW more than in release 3.1.

Workload figures
~~~~~~~~~~~~~~~~

The workload run lasts 404,486 cycles of ``clk`` at 7.142 ns and 404,490 at 6.25 ns on both outlines (``SIGNOFF clock clk 7.142000 404486`` in each bench log of the workload). ``make lane-figures`` gives the same table on both outlines: a latency of 4 cycles on every lane on the RTL and on the final netlist, and 0 dropped residuals. The bench and gate-level logs of all four configurations read a capture of 256 cycles and every transform at 131,083 cycles:

.. code-block:: text

   [949853.317 ns] cycle 132975: transform 1: transform from cycle 1526 to 132608, 131083 cycles     (bench, standard)
   [831493.317 ns] cycle 133017: transform 1: transform from cycle 1534 to 132616, 131083 cycles     (final netlist, compact 160)
   FIGURE capture_cycles 256

Size
~~~~

Sign-off's size check counts 50,973 synthesized cells (50,926) and 9,964 flip-flops, and the synthesis log keeps 206 clock gates, which the clock tree report finds as 198 on ``clk`` and 8 on ``cfg_clk``. Sign-off places 65,604 cells on the standard outline (65,483) and 63,870 on the compact one (64,270), at 52.2% and 62.9% of the core with the SRAMs.

Power while the memory self-test runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the run, ``make self-test-power THREADS=2 SIGNOFF_JOBS=4`` ran in the same clone on these layouts (4 min 43 s):

.. code-block:: text

   self-test-power: lichinga_sjm at 7.142 ns: 99.81 mW (35.68 mW in the macros), workload 70.59 mW from sign-off report build/signoff/lichinga_sjm/report.json
   self-test-power: lichinga_sjm VDD drops 5.36 mV (0.447%), within 3.0%
   self-test-power: lichinga_sjm_160 at 6.25 ns: 113.81 mW (40.77 mW in the macros), workload 80.62 mW from sign-off report build/signoff/lichinga_sjm_160/report.json
   self-test-power: lichinga_sjm_160 VDD drops 6.12 mV (0.510%), within 3.0%
   self-test-power: lichinga_sjm_compact at 7.142 ns: 100.01 mW (35.68 mW in the macros), workload 70.64 mW from sign-off report build/signoff/lichinga_sjm_compact/report.json
   self-test-power: lichinga_sjm_compact VDD drops 5.32 mV (0.443%), within 3.0%
   self-test-power: lichinga_sjm_compact_160 at 6.25 ns: 114.03 mW (40.77 mW in the macros), workload 80.67 mW from sign-off report build/signoff/lichinga_sjm_compact_160/report.json
   self-test-power: lichinga_sjm_compact_160 VDD drops 6.08 mV (0.507%), within 3.0%

Activity covered 98.4% (standard) and 98.6% (compact) of the pins, against the check's floor of 95%; the VSS drops were 0.417 / 0.476% and 0.415 / 0.474%.

What was not read
~~~~~~~~~~~~~~~~~

* The self-test's 804 synthesized cells were counted in release 3.0 as the growth over release 2.1's netlist. Release 3.2's growth (50,973 against 50,122) also holds the change of STATUS bit 0, so it was not taken as the test's cost, and the plan keeps release 3.0's count under that name.
* The sample bus's wire length (R06) was not measured again.
