Lichinga-SJM make targets
=========================

The test command that CI runs is ``make ci`` (README, section "Using the repository"). The targets below build or check one part. Each layout target takes ``OUTLINE=standard`` (the default, release 2.0's die) or ``OUTLINE=compact`` (the derivative die of release 2.1); each outline has its own build folder (``build/`` and ``build/compact/``), stage stamps, databases, views, pin order file and sign-off configurations, and synthesis is shared. ``build/`` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes. The layout runs at the 160 MHz grade (``SJM_GRADE=160``) with 4 threads, and results repeat exactly at that count.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Target
     - What it builds or checks
   * - ``make synth``
     - the synthesized netlist and a cell report by unit (``build/synth/``), shared by both outlines
   * - ``make floorplan place cts route eco final gds``
     - the layout stages, each a database in the outline's ``pnr/`` folder; ``place`` adds the spare groups, and ``eco`` repairs the routed database on extracted wires
   * - ``make signoff``
     - both outlines laid out side by side from a clean checkout to GDS and views, the sign-off command on the four configurations one run at a time (``signoff/lichinga_sjm.toml``, ``signoff/lichinga_sjm_160.toml``, ``signoff/lichinga_sjm_compact.toml``, ``signoff/lichinga_sjm_compact_160.toml``), every own check of each outline, the kit's extra DRC rules on each GDS and the checks of the RTL and bench; ``make signoff OUTLINE=compact`` (or ``standard``) runs one outline's two configurations and own checks alone; ``SIGNOFF_FLAGS=--release`` or ``--record`` is passed on, and each part's log and end time go to ``build/signoff_parts/``
   * - ``make signoff-runs``
     - the outline's two sign-off configurations alone, on its built layout and views
   * - ``make grade-timing``
     - the 160 MHz grade's timing checks on the outline's final layout, its report by path class and the port-register check at 0.125 ns
   * - ``make grade-stage-classes``
     - the same report by path class from the placed, clock-tree or globally routed database (``GRADE_STAGE=place``, ``cts`` or ``groute``), to judge a change before detailed routing
   * - ``make sram-paths``, ``make sram-read-paths``
     - the SRAMs' clock arrivals and worst read and write paths of the final layout in both modes at 6.25 ns, and the read registers' distances and slack at placement
   * - ``make macro-edge-congestion``
     - the global router's usage over the free tracks by layer along each SRAM pin edge, in each channel and at its mouth, and over the die, with the ``A_BIST`` pins, the test bus's global-route length, the sequencer's place and a congestion map (``build/macro_edge_congestion/``), from ``pnr/4_groute.odb`` and the free tracks of ``pnr/3_cts.odb``; ``CONGESTION_DB`` and ``CONGESTION_FREE_DB`` take another layout's databases, and a database that is missing, damaged or without a global route stops it
   * - ``make grade-config-check``
     - the four configurations against each other: equal but for grade and outline
   * - ``make check-floorplan``, ``make check-floorplan-final``
     - the floorplan and scan targets of the placed and final layouts (utilization, keep-outs, SRAM read registers, pin sides and order, chains, layers), with failure cases ``check-floorplan-bad``, ``-order-bad``, ``-read-edge-bad``, ``-inverted-bad``, ``-spare-bad``, ``-clocked-spare-bad`` and, for the compact outline, ``-keepout-pins-bad``
   * - ``make bench-periods``, ``make bench-hold-bad``, ``make bench-busy-edges-bad``
     - every bench run at 7.142, 6.25 and 5.714 ns, the hold run on three broken copies at each, and the busy_edges run at each on a copy whose STATUS bit 0 falls in the cycle in which a capture is counted (``tests/bench/README.rst``)
   * - ``make masked-over``, ``make masked-over-bad``
     - the masked_over bench run and its six failure cases
   * - ``make metal-eco``, ``make metal-eco-bad``, ``make metal-eco-added-bad``
     - the ECO stage's metal-only setting on the outline's unchanged final layout, and stopping on a hold miss and on an added cell
   * - ``make check-spares``, ``make utilization``
     - the spare groups of the final DEF and their reach, and the routed utilization with and without them, with the density of the lane band, the center column and each unit region
   * - ``make extra-drc``
     - the kit's extra DRC rules on the outline's final GDS; its stamp holds the GDS's hash and the verdict, so it runs again only when the GDS changes
   * - ``make views``
     - the outline's hand-off views: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by mode and the 160 MHz grade's functional SDC
   * - ``make top-timing``
     - the LEF and functional Liberty timed in an empty top at both corners
   * - ``make pin-order``, ``make pin-order-bad``
     - the pin order file (``doc/pin_order.csv``, ``doc/pin_order_compact.csv``) checked against the final DEF, and for the compact outline its order against the standard outline's but for positions, with its failure case
   * - ``make power-sources``
     - the supply feed points of the IR-drop analysis (``signoff/power_sources.toml``, ``signoff/power_sources_compact.toml``) checked against the final DEF's straps
   * - ``make bench``, ``make gate-activity``, ``make gate-activity-bad``
     - every run of the testbench on the RTL, with the STATUS probe that the busy_edges run reads in every cycle (``tests/bench/README.rst``), and the clock-gate activity bench with its two failure cases (the schedule gate held open, the self-test's gate open after the test)
   * - ``make bench-self-test``, ``make bench-self-test-bad``, ``make bench-self-test-guard-bad``, ``make bench-self-test-netlist``
     - the memory self-test's runs with the macro probes (the guard assertion and the sixteen fault runs) at 7.142 and 6.25 ns, their eight failure cases, and the fault run on the synthesized netlist (``tests/self_test/README.rst``)
   * - ``make xcheck-final``, ``make xcheck-scan-bad``
     - the reset check of the final netlist, with ``scan_out`` judged after reset, and its failure case with ``scan_out[0]`` taken from a flip-flop without a reset
   * - ``make equivalence``, ``make equivalence-place``, ``make equivalence-place-bad``
     - equivalence of the synthesized and placed netlists with the RTL, for the outline given; the bad case must find a difference in a copy of the placed netlist whose ``sample_out[4]`` and ``[5]`` registers take each other's data
   * - ``make release-compare``
     - the RTL against release 2.1's, taken from commit 19fe4c5 by git: every run of release 2.1's testbench at three periods side by side, and the proofs of the changed units with the self-test held idle, the top's with a proof that the self-test stays idle, each against release 2.1 with STATUS bit 0 given release 3.2's term, the one difference allowed (``tests/release_compare/README.rst``); ``make release-compare-top-bad`` must see that proof fail on two broken copies that let the self-test start without bit 3
   * - ``make clock-tree-report``, ``make gated-clock-skew``, ``make stage-cells``
     - the clock trees of the final layout, the spread of each gated branch, and the cells that each layout stage added
   * - ``make lane-figures``, ``make power-by-unit``, ``make power-compare``
     - the latency of every lane and the power by unit, from the outline's last sign-off runs; the compact outline's power against the standard one's by unit and kind, from both outlines' last sign-off runs
   * - ``make self-test-power``
     - the power and static drop of both outlines' final layouts at 7.142 and 6.25 ns while the memory self-test runs, beside the workload's sign-off figures, with failure cases ``self-test-power-bad`` and ``-report-bad`` and the drop method against a sign-off run, ``self-test-power-correlation`` (``tests/self_test_power/README.rst``)
   * - ``make readme-picture``, ``make spare-picture``
     - the README's picture of both outlines side by side at one scale, and the spare groups
   * - ``make mutant-resets``, ``make mutant-proofs``, ``make mutant-reset-proofs``
     - the broken copies of the mutant draws' survivors: each one that a port shows must fail its bench run, mutant 104's at 7.142 and 6.25 ns (``make mutant-read_grant_busy``); the equivalence tool's proofs from reset of those that no port shows; and the open synthesis tool's proofs from reset of the two that the equivalence tool left undecided, with their failure cases (``make mutant-reset-proofs-bad``); ``tests/mutants/README.rst``
   * - ``make unit-benches``
     - the MAC lane, capture switch, timestamp and spectrum read benches on the RTL and on their broken copies, and the phase unit's proofs from reset with their failure cases (``tests/units/README.rst``)
