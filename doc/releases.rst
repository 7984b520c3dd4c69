Lichinga-SJM releases 1.0 to 2.0
================================

Release 2.0
-----------

Release 2.0 signs off release 1.5's RTL at 140 and 160 MHz on one layout of the standard outline. Its figures come from run R34 (commit c14ff35), and the release run R35 rebuilt them from commit ae31a85. Release 2.1 keeps this layout as it is, byte for byte, as its standard outline.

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

Releases 1.0 to 1.5
-------------------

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
     - ``make grade-timing``, plan section "Speed grade: 160 MHz"

Rebuilding a release
--------------------

Each release is rebuilt from its commit in a fresh clone with an empty ``build/`` folder, with ``make signoff SIGNOFF_FLAGS=--release`` (README, section "Rebuilding a release"). For version 2.1 the README gives the commit. For version 2.0 use commit ae31a85; ``make signoff`` signs off both grades on one layout, and ``make extra-drc`` adds the kit's extra DRC rules. For version 1.5 use commit 17a2c59, and run ``make extra-drc`` and ``make grade-timing`` after it for the kit's extra DRC rules and the 160 MHz grade's measurement. For version 1.4 use commit 62eaf46; ``make signoff`` there rebuilds version 1.3 from its locked files, checks its final DEF against R15's, makes version 1.4's patch on it and signs off both, and ``make eco-extra-drc`` adds the kit's extra DRC rules on version 1.4's GDS. Use commit 1a21d89 for version 1.3 alone, and also run ``make metal-trial-signoff SIGNOFF_FLAGS=--release`` and ``make extra-drc`` there; 21a7cb9 for version 1.2, 17348c1 for version 1.1 and d8d30ec for version 1.0. At version 1.2's commit, ``make signoff`` rebuilds version 1.1 from its frozen files, checks it against R09's layout, applies the ECO and signs off both. The release flag has the sign-off command compare the rebuilt figures with the ``runs/signoff.csv`` of that commit, so each release is judged against its own record (R34 for version 2.0, both grades; R21 for version 1.5, R18 for version 1.4, R15 for version 1.3, R13 for version 1.2, R09 for version 1.1, R06 for version 1.0). Versions 1.5 and 2.0 need the clone's history for ``make release-compare``, which takes the version before from git. Version 1.0 times its cells with the kit's Liberty and extracts with the layout tool's own extractor, as it did when it was released. All need the same installed tools, whose versions ``tools/README.rst`` lists. At 4 layout threads and 8 sign-off jobs, the release run of version 2.0 with its own checks took 71 minutes (run R35) and ``make extra-drc`` 38 more (R34, beside other runs), the release run of version 1.5 41 minutes (run R26), the recorded run of version 1.4 47 minutes (run R18), a rebuild of version 1.3 alone 21 minutes and its trial 16 more (run R17), and one of version 1.2 46 minutes (run R14).
