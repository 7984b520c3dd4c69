R15: release 1.3 recorded
=========================

Made from commit ef404d6 in the working build folder, in three parts, one sign-off at a time:

* ``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``, 23 minutes: the layout from the synthesized netlist, already built from the same content, to GDS and views, the sign-off command on ``signoff/lichinga_sjm.toml``, and every own check;
* ``make metal-trial-signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``: the metal-only trial on the final database, the sign-off command on ``signoff/lichinga_sjm_metal.toml``, and the own checks of the metal-only stage and of the spares on the trial's layout;
* ``make extra-drc THREADS=4 SIGNOFF_JOBS=4``: the kit's extra DRC rules on the final GDS, run beside the second part.

The layout stages had been run on the same inputs just before, so the first part found their stamps unchanged and started from the final database. Runs R16 and R17 rebuild everything from an empty folder.

.. code-block:: text

   SIGNOFF PASS lichinga_sjm: 30 passed; not applicable: frozen, levels, faults, record
   PASS  rebuilt      3 of 3 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 398 s
   PASS  mutants      2 of 2 items passed, 875 s
   PASS  goals        7 of 7 items passed, 0 s

The record check is not applicable in a recording run. ``runs/signoff.csv`` now holds the rows of ``lichinga_sjm`` from R15 and those of ``lichinga_sjm_metal``. The rows of release 1.2's ECO configuration left with its configuration; they stay in the history at commit f524978.

Figures
-------

==========================================  ===================  ===================
Figure                                      R13 (release 1.2)    R15 (release 1.3)
==========================================  ===================  ===================
setup, functional, slow corner              +0.849 ns            +0.637 ns
setup, shift, slow corner                   +3.048 ns            +2.952 ns
hold, fast corner                           +0.075 ns            +0.079 ns
clock skew, sign-off                        0.217 ns             0.222 ns
port skew, sign-off                         0.085 ns             0.065 ns
port-register skew, sample_in               0.005 ns             0.008 ns
port-register skew, sample_out              0.012 ns             0.012 ns
port-register skew, skew port               0.006 ns             0.005 ns
power, typical corner, workload             71.66 mW             70.63 mW
  clock / sequential / combinational        13.52 / 41.94 /      13.30 / 41.80 /
                                            15.90 mW             15.24 mW
  leakage                                   0.015 mW             0.016 mW
IR drop, worst rail                         0.075%               0.091%
cells, fill aside                           58,730               65,151
cells without the spares                    58,730               60,183
cell area with the SRAMs                    1,107,477 um2        1,179,795 um2
routed utilization                          41.90%               44.64%
wire length                                 3,455 mm             3,465 mm
synthesized cells                           49,150               49,150
coverage, lines and branches                99.65%, 97.0%        99.65%, 97.0%
mutants, all and control                    27 of 30, 20 of 20   28 of 30, 20 of 20
==========================================  ===================  ===================

The routed utilization is the area of the standard cells without fill over the core outside the SRAMs (``make utilization``), with R13's taken from its final DEF by the same script. The mutants check counts the clock-gate activity bench, an extra bench of the configuration, which catches mutant 22. At a release the command leaves it out, and the locked testbench alone catches 27 of 30 (the run's note: "all: 90.0% by the design's own bench alone, which is what binds at a release"). *Lichinga-SJM releases*, section "Cost against release 1.2", explains each difference at its cause. In short, the spares cost area and 0.001 mW of leakage, and the rest follows from laying the same netlist out again. The worst functional setup path moved from a fit lane to the spectrum engine's MAC lane (``u_spectrum.sample[2]`` to ``real_low[24]``), on two leaves of the engine's gated branch that arrive 0.134 ns apart.

Spare groups
------------

``flow/spare_cells.tcl`` placed 276 groups of 18 cells on the grid of 15 x 20 points, 4,968 cells and 71,110 um2 (2.3% of the core, 2.7% of the core outside the SRAMs), with 1,380 tie nets. 250 groups stand at their points, 26 moved off an SRAM's halo (16 into the gaps between SRAM rows, 8 to just above the top row, 2 by 4 um), and 24 points inside the SRAMs were dropped. None met a fixed cell. ``make check-spares`` on the final DEF:

.. code-block:: text

   grid of 15 x 20 points: 276 expected groups, 26 of them moved off a blocked point, 24 points dropped (24 on an SRAM or its halo)
   PASS identity: 4968 spares on the masters of their kinds, all fixed
   PASS groups: 276 complete groups, each within 41.0 um of its place on the grid
   PASS ties: every input of an unused spare on a tie net of its own group, 1380 tie nets
   PASS outputs: every output of an unused spare open, every tie cell on its tie net
     flop   sg13g2_sdfrbpq_1          276       116.1  hold13348 at (1544.6, 1408.0)
     cgate  sg13g2_slgcp_1            276       115.6  input54 at (21.1, 1408.0)
     nand2  sg13g2_nand2_1            552       120.7  input54 at (21.1, 1408.0)
     nor2   sg13g2_nor2_1             552       123.5  hold13378 at (1544.6, 1117.0)
     aoi21  sg13g2_a21oi_1            276       119.5  hold13378 at (1544.6, 1117.0)
     mux2   sg13g2_mux2_1             552       104.2  hold13419 at (631.7, 2012.8)
     inv    sg13g2_inv_2              276       110.6  hold13378 at (1544.6, 1117.0)
     buf    sg13g2_buf_4              276       110.4  input1 at (633.6, 2012.8)
     dly    sg13g2_dlygate4sd3_1      276       118.7  input191 at (22.8, 1117.0)
     xor2   sg13g2_xor2_1             276       122.8  input191 at (22.8, 1117.0)
     tielo  sg13g2_tielo             1104       100.0  hold13378 at (1544.6, 1117.0)
     tiehi  sg13g2_tiehi              276       125.5  hold13348 at (1544.6, 1408.0)
   SPARES PASS

The columns are kind, cell, count, reach in um (the largest distance along x and y from any standard cell, fill and spares aside, to the nearest spare of the kind) and the cell that lies farthest. The stage cell report counts the spares apart: 4,968 at placement, unchanged through the tree, routing and the ECO stage, which found nothing to fix. The power by unit gives the spares 0.00 mW. The floorplan check counted 9,906 flip-flops on the 16 chains and the 276 idle spare flip-flops apart.

Own checks
----------

Every own check passed on the final layout, and each failure case failed as it must: floorplan, pin order and keep-outs on the placed and the final DEF (with the south pin, the east pin order, the inverted scan enable and the spare on a chain), port-register skew (0.008, 0.012, 0.005 and 0 ns, fails on a 1 ps limit), scan shift of all 16 chains on the placed and final netlists (and a broken chain), the four-state reset check on RTL, synthesized and final netlists (and a missing reset), the views in an empty top (and a missing arc), pin order, feed points of the IR analysis, lane figures (4 cycles on all 16 lanes, RTL and final netlist), power by unit, clock tree report, stage cells, the comparison with release 1.2 (11 of 11 runs equal, 3 of 3 unit proofs, 36 s, and its two failure cases), the spare check (and a missing cell with an open tie), and the clock-gate activity bench (and the schedule gate held open). The failure case of a clocked spare off the chains (``make check-floorplan-clocked-spare-bad``) joined the list after this run. Its first version named a clock leaf of the layout with the earlier grid, which this layout does not have, and stopped before the check ran (run R16). The version of commit 1a21d89 takes the clock net from the chain list, and on this layout the floorplan check failed on it as it must.

The metal-only trial
--------------------

``make metal-trial-signoff SIGNOFF_FLAGS=--record`` took 17 minutes. The trial script took ``spare_c08_r16_buf_0`` to drive the three far loads of ``net8598`` (1,353 um, 6 loads in control), 45.1 um from their centre, and put ``spare_c11_r05_dly_0`` in front of ``A_DIN[8]`` of capture bank 3, on the write data from ``u_capture.write_data[104]`` (hold 0.097 to 0.356 ns at the fast corner). It rerouted the six changed nets, and the ECO stage in its metal-only setting found the same six nets changed against the start, routed them again, and found nothing to fix.

.. code-block:: text

   SIGNOFF PASS lichinga_sjm_metal: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  frozen       5 of 5 items passed, 241 s
   PASS  goals        11 of 11 items passed, 0 s
   frozen: ports 0 changes, base_layers 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes
   goals: cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0 (at most 0 each)
   figures: nets_rerouted 6, setup_slack_ns 0.636586, hold_slack_ns 0.078602, power_mw 70.629

The own checks that the target runs after the sign-off passed: the metal-only stage passed the unchanged start on byte for byte (``metal-eco``), stopped on a hold margin raised to 1 ns (``metal-eco-bad``) and on a buffer put in the place of a fill cell (``metal-eco-added-bad``), and the spare check on the trial's layout named the two used spares and passed (``metal-check-spares``). Every check of the command served the change, so no 'tool:' row was needed.

The kit's extra DRC rules
-------------------------

``make extra-drc`` ran the sign-off command's DRC check alone on a copy of the configuration with ``[decks] extra_rules = true``, on the final GDS of release 1.3, in 1,632 s:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1632 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist (the kit's)
           note: density was not checked

It ran 862 rules of the KLayout deck and found no marker. A run on the layout with the earlier grid, which started half a pitch from the south-west corner, also passed (1,688 s).

Not run
-------

The density rules of the DRC deck, which the configuration does not ask for. No patch with a spare flip-flop or clock gate was made.
