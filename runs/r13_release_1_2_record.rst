R13: release 1.2 recorded
=========================

Made from commit 0b98359 in the working build folder by ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, 38 minutes in all. The build folder held release 1.1's stages from earlier runs, and their content stamps were unchanged, so the layout of release 1.1 was not rebuilt here (run R14 rebuilds everything from an empty folder). The target compared the frozen netlist with the synthesized patched RTL, applied the ECO to the final database of release 1.1, ran the ECO stage, wrote both sets of views, signed off both configurations with ``--record``, and ran every own check on the ECO layout.

.. code-block:: text

   eco-diff: 17 points differ, 33 registers have no partner
   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: frozen, levels, faults, record
   SIGNOFF PASS lichinga_sjm_eco: 31 passed; not applicable: levels, faults, record
   PASS  frozen       5 of 5 items passed, 225 s
   PASS  goals        11 of 11 items passed, 0 s
   check-frozen-start: build/pnr/6_final.def is the final DEF of run R09

The record check is not applicable in a recording run. ``runs/signoff.csv`` now holds the rows of both configurations: those of ``lichinga_sjm`` are R09's figures again, and those of ``lichinga_sjm_eco`` are new.

The change
----------

The frozen check compared the ECO's final DEF with release 1.1's and found no change of ports, placement, pins, pin order or outline. Its figures, and the ECO's own targets, which the configuration holds as goals:

=========================  ========  ======
Figure                     Target    R13
=========================  ========  ======
cells added, fill aside    300       201
cells of 1.1 moved         0         0
cells of 1.1 removed       0         0
cells of 1.1 resized       none set  0
nets rerouted              1,000     526
=========================  ========  ======

The patch script added 181 cells (89 in control, 76 in the spectrum engine, 16 in the bridge), and the ECO stage 20 more. The patch's cells by kind, from ``4_patch.rpt``:

==================  =====  ======================================================
Cell                Count  Use
==================  =====  ======================================================
sg13g2_sdfrbpq_1    32     ALARM_MASK and its per-transform copy, as scan flip-flops
sg13g2_slgcp_1      1      clock gate of the copy, test enable on ``scan_en``
sg13g2_buf_4        4      two new clock leaves for each group of 16
sg13g2_mux4_1       37     request word at the FIFO's read pointer (32), phase mask (5)
sg13g2_mux2_1       32     request word (16), hold of the mask register (16)
sg13g2_a21o_1       17     response bits 15:0 (16), ``alarm`` (1)
sg13g2_and2_1       16     ALARM_PHASES next state
sg13g2_nand2b_1     17     ALARM_PHASES keep term (16), enable of the copy's gate (1)
sg13g2_nor2b_1      17     hold terms of ``alarm`` and ALARM_PHASES
others              8      address and state decode (and4 2, nor4 3, and3, nor2), inverter
==================  =====  ======================================================

The ECO stage found one setup miss (-0.330 ns on the slow corner, on the long new nets before any buffer), 40 slew, 1 capacitance and 14 fanout misses, and mended them with 18 ``sg13g2_buf_1``, 2 ``sg13g2_buf_2`` and one upsized new gate. It needed no hold cell. The router reported no violation after either route. ``doc/images/eco_cells.png`` and its crop mark every new cell (red for the patch, blue for the ECO stage). The mask's flip-flops stand beside the register file in control, their copies beside the alarm logic of the spectrum engine, and the request-word multiplexers beside the request FIFO in the bridge's corner.

This layout has no spare cells, so the 201 cells change the base layers where they stand. On silicon of release 1.1, release 1.2 needs new base masks as well as new metal masks.

Timing, skew and power against R09
----------------------------------

=====================================  ==============  ==============  =========
Figure (sign-off)                      R09 (1.1)       R13 (1.2)       Change
=====================================  ==============  ==============  =========
setup, func, slow corner               +0.849 ns       +0.849 ns       0.000
setup, shift, slow corner              +3.067 ns       +3.048 ns       -0.019
hold, func, fast corner                +0.075 ns       +0.075 ns       0.000
hold, shift, fast corner               +0.075 ns       +0.075 ns       0.000
clock skew                             0.217 ns        0.217 ns        0.000
clock slew, typical                    52 ps           62 ps           +10
port-register skew, sample_in          0.005 ns        0.005 ns        0.000
port-register skew, sample_out         0.012 ns        0.012 ns        0.000
power, workload run                    71.62 mW        71.66 mW        +0.04
clock power                            13.50 mW        13.52 mW        +0.01
wire length                            3,390 mm        3,455 mm        +65
=====================================  ==============  ==============  =========

The worst shift path is the same in both layouts, from the request FIFO's word 0 to ``skew_scale[9]`` under the 7 ns bound of the crossing. Every net along it carries 0.05 to 0.7 fF more in R13, the coupling of the new wires routed beside it in control, and the path is 18.7 ps slower. The worst clock slew is now at a clock pin of the mask register (``u_control.alarm_mask[6]``), on one of the new leaf buffers, and stays far under the 150 ps limit. The wire length grew by 65 mm (1.9%), over the new nets and the 526 rerouted ones, and was not split further by net. The power rose by 0.04 mW, since the mask registers load only on register writes and their copies once a transform.

Checks
------

The ECO configuration's other checks all passed: bench (11 runs of the patched testbench), coverage 99.65% of lines and 97.0% of branches, mutants 27 of 30 and 20 of 20 (survivors 22, 24 and 26, as in release 1.1), gatesim on the synthesized and final netlists, equivalence of the final netlist with the synthesized patched RTL, the RTL check (146 points on random cycles), DRC, LVS, antennas, routing, IR drop (0.075%), parasitics, clocks, electrical, constraints and rebuilt views. Every own check passed on the ECO layout, each with its failure case:

* floorplan, pin order and chains on the final DEF: 16 chains, 9,906 flip-flops, each once;
* port-register skew: 0.005 ns (sample_in), 0.012 ns (sample_out), 0.006 ns (skew), fails on a 1 ps limit;
* scan shift of 16 chains and 9,906 flip-flops on the final netlist (chains 6 and 12 of 652), fails on chain 7 alone when it is broken;
* the four-state reset check on the patched RTL, the synthesized netlist and the final netlist;
* the views in an empty top: every path met at slow and fast (setup +5.751 / +6.247 ns slow, hold +0.405 / +0.257 ns fast);
* lane figures (4 cycles on every lane, RTL and final netlist), power by unit, clock tree report (1.528 to 1.797 ns), pin order file, supply feed points;
* mutants on the patch's lines over the default draw and draws 2 and 3: 3 on added lines, 3 caught, none survives, and the check fails on a table with a survivor;
* the rebuilt release 1.1 DEF equal to R09's, and the check fails on a cell moved by one site;
* comparison with release 1.1: every run of the locked testbench side by side, 9 of 9 equal but for the one expected difference (the registers run's read of 0x000F after its write, 3 samples); unit proofs 3 of 3 (``sjm_spectrum`` with the mask held at 0 in 226 s, ``sjm_control`` for every output that the mask does not reach, and for reads with no write packet); each fails on broken copies.

Not run or not decided here: the kit's extra DRC rules (run R10 ran them on release 1.1's layout only), a proof of the whole design against release 1.1, and proofs of ``sjm_control``'s response words after a write packet, which rest on the bench runs side by side. The top module's change, one new wire between control and the spectrum engine, is in no unit proof.
