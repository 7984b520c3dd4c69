R18: release 1.4 recorded
=========================

Made from commit ec07d7a in the working build folder, one sign-off at a time:

* ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, 47 minutes: release 1.3's layout, whose stages found their stamps unchanged but for the ECO stage (whose metal-only route changed in ``flow/incremental.tcl``; it passed the routed database on unchanged), its GDS and views; release 1.4's patch (``eco/masked_over.tcl``), the ECO stage in its metal-only setting, the final database, GDS and views; the sign-off command on ``signoff/lichinga_sjm.toml`` and on ``signoff/lichinga_sjm_eco.toml``; and every own check of both layouts and of the metal-only stage;
* then, on the same build folder, ``make masked-over masked-over-bad eco-mutants-patch eco-mutants-patch-bad``, whose targets commit ced8a60 added to ``make signoff`` after the first part had started: the masked_over run of the patched bench, its six failure cases, and draws 27 and 31 of the ECO configuration's mutants check;
* ``make eco-extra-drc``, the kit's extra DRC rules on release 1.4's GDS, added by commit 85acd63.

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS lichinga_sjm_eco: 31 passed; not applicable: levels, faults, record
   PASS  frozen       5 of 5 items passed
   PASS  goals        12 of 12 items passed
   check-frozen-start: build/pnr/6_final.def is the final DEF of run R15
   RELEASE COMPARE PASS: 11 of 11 runs of release 1.4 equal to release 1.3 but for the differences named
   RELEASE UNITS PROVED: 3 of 3 units of release 1.4 equal to release 1.3 with the flag cut, and the flag reaches no output but the response's bit 6
   GDS LAYERS PASS: 8 layers differ, all allowed: Metal2.drawing (10/0), Via1.drawing (19/0), Via2.drawing (29/0), Metal3.drawing (30/0), Via3.drawing (49/0), Metal4.drawing (50/0), Via4.drawing (66/0), Metal5.drawing (67/0)

The record check is not applicable in a recording run. ``runs/signoff.csv`` now holds the rows of ``lichinga_sjm`` and ``lichinga_sjm_eco`` from R18; the rows of the release 1.3 trial left with its configuration and stay in the history at commit e61927b.

Spares used
-----------

From ``build/eco/pnr/4_patch.rpt``. The distance is from the spare to its farthest load, along x and y.

=========================  ======  ======================================================  ===============
Spare                      Kind    Gate of the patch                                       Farthest load
=========================  ======  ======================================================  ===============
``spare_c10_r05_nand2_0``  nand2   ``over_part_n = ~(finished_last & compare_high)``       32.6 um
``spare_c10_r05_nor2_0``   nor2    ``over = ~(over_part_n | compare_low_n)``               9.6 um
``spare_c10_r05_mux2_0``   mux2    ``masked_set = alarm_set ? 0 : over``                   396.7 um
``spare_c10_r09_flop_0``   flop    the flag register ``masked_over``                       12.2 um
``spare_c10_r09_aoi21_0``  aoi21   ``next_n = ~(masked_over & clear_n | masked_set)``      8.9 um
``spare_c10_r09_inv_0``    inv     ``next = ~next_n``                                      9.3 um
``spare_c10_r09_buf_0``    buf     ``masked_over_far``, driver of the wire to the reads    892.7 um
``spare_c10_r18_nand2_0``  nand2   ``status_n = ~(address_is_status & register_select)``   23.0 um
``spare_c10_r18_mux2_0``   mux2    ``status_bit = status_n ? 0 : masked_over_far``         12.5 um
``spare_c10_r18_mux2_1``   mux2    ``read_bit6' = status_bit ? 1 : read_bit6``             83.0 um
=========================  ======  ======================================================  ===============

The flag takes its clock from ``clknet_leaf_334_clk`` (4 sinks before, 5 after), its reset from ``net6531`` of the core reset tree, and joins chain 5 between ``gen_lane[4].u_fit_lane.residual_late[5]`` and ``gen_lane[4].u_fit_lane.residual_early[5]``, which grows to 638 flip-flops. ``spare_c10_r09_hi_0`` lost its only load and stays on its tie cell. No hold repair was needed.

The 34 nets rerouted are the 10 new nets, the nets of release 1.3 that the patch reads (``u_spectrum._00575_``, ``_00582_``, ``_00609_``, ``net8739``, ``net1790``, ``u_cfg_bridge.u_response_fifo._0067_``, ``net3827``), the old bit 6 net ``u_cfg_bridge.u_response_fifo._0183_``, the clock leaf, the reset and scan-enable nets, the chain's shift net, and 10 tie nets of the three groups whose inputs moved. No net was given layer jumpers, and the router left no violation or antenna.

Masks
-----

``make gds-layers`` (``build/gds_layers.rst``) compared the GDS of release 1.3 and 1.4 layer by layer, flat, in 200 um tiles:

======  ===============  ==============  ============  =================
Layer   Name             XOR area (um2)  XOR polygons  Result
======  ===============  ==============  ============  =================
10/0    Metal2.drawing   97.157          117           differs
19/0    Via1.drawing     0.909           37            differs
29/0    Via2.drawing     4.991           146           differs
30/0    Metal3.drawing   132.043         76            differs
49/0    Via3.drawing     1.227           34            differs
50/0    Metal4.drawing   495.210         26            differs
66/0    Via4.drawing     0.650           18            differs
67/0    Metal5.drawing   59.896          8             differs
======  ===============  ==============  ============  =================

Every other layer is equal: Activ, GatPoly, Cont, the implants, NWell, Metal1 (9 more shapes, all inside existing Metal1, so no change of geometry), TopVia1, TopMetal1 and the text and pin layers. The change costs eight masks, Metal2 to Metal5 and Via1 to Via4.

Figures
-------

The figures of release 1.3 in this run equal R15's.

==========================================  ===================  ===================
Figure                                      R18, release 1.3     R18, release 1.4
==========================================  ===================  ===================
setup, functional, slow corner              +0.637 ns            +0.637 ns
setup, shift, slow corner                   +2.952 ns            +2.952 ns
hold, fast corner                           +0.079 ns            +0.079 ns
clock skew, sign-off                        0.222 ns             0.222 ns
clock latency, slow corner                  1.45078 ns           1.45082 ns
port skew, sign-off                         0.06466 ns           0.06468 ns
port-register skew, sample_out              0.012 ns             0.012 ns
power, typical corner, workload             70.629 mW            70.636 mW
clock power                                 13.296 mW            13.298 mW
wire length                                 3,464.7 mm           3,466.7 mm
vias                                        480,981              481,036
registers                                   9,906                9,907
clock sinks of clk                          9,572                9,573
coverage, lines and branches                99.65% and 97.00%    99.65% and 97.02%
mutants, all and control                    28 of 30, 20 of 20   28 of 30, 20 of 20
synthesized cells                           49,150               49,101
IR drop                                     0.091%               0.091%
==========================================  ===================  ===================

The patch's own endpoints, from the patch script on extracted wires (setup at the slow corner, hold at the fast one, worst of both modes): the flag's ``D`` +0.881 / +0.274 ns, its ``SCD`` +6.046 / +0.209 ns, the next flip-flop's ``SCD`` +6.060 / +0.131 ns, the response words' bit 6 +1.653 / +0.385 ns or more. The ECO stage found every check within the normal margins.

Own checks
----------

Every own check passed on both layouts, each with its failure case: floorplan and chains (``16 chains, 9907 flops, each once (1 of them spares that a patch clocks), and 275 idle spare flops off the chains``), port clocks (sample_out 0.012 ns, sample_in 0.008 ns), scan shift of the 16 chains of the final netlist with the new chain list (``SCAN PASS: 16 chains, 9907 flops``), the four-state reset check on the patched RTL, its synthesis and the final netlist, now reading all 22 registers after reset, and failing with the flag's reset taken off (``eco-xcheck-flag-bad``), the views timed in an empty top, pin order and feed points unchanged, lane figures, power by unit, the clock-tree report, the spare check (``10 spares used by a patch``), utilization, the start's DEF hash, the picture's refusal of an unchanged layout, the layer comparison and its gate-poly case, the comparison with release 1.3 and its broken copies, the patch's hold repair at a 0.2 ns margin (``spare_c10_r09_dly_0`` before the scan hop) and its stop at 2 ns, and the metal-only stage's own cases.

The second part: the masked_over run passed on the patched RTL and failed on each of its six broken copies, as it must (a flag that never sets, a clear ignored, a clear winning over a set, unmasked phases setting it, the live mask read instead of the transform's copy, ``cfg_rst_n`` clearing it). The patch's 21 added lines drew one mutant in draw 27 (``band_sum > threshold_used`` stuck at 1 in ``masked_set``) and one in draw 31 (``masked_over`` stuck at 0), both caught (``patch-mutants: PASS, 2 mutants on added lines, 2 caught, none survives``); the default draw put mutant 6 (``masked_set`` inverted) on them, caught by the registers run. ``eco-mutants-patch-bad`` failed on a table in which the patch's mutants survive.

What was run and what was not
-----------------------------

* The kit's extra DRC rules on release 1.4's GDS (``make eco-extra-drc``, third part): ``PASS  drc  3 of 3 items passed, 1565 s``, no marker.
* The first sign-off of the patch, before this run, failed its goals with one cell removed: the flag group's tie cell, whose output the patch had left open. The patch now keeps the tie net (design review, row 40).
* No simulation of the SRAMs or of the final netlist with delays was run, as in earlier releases.
