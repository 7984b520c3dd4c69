# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm that a per-phase mask can hold off. It is hardened as one flat macro on IHP SG13G2 at 140 MHz, with eight 256x32 SRAMs, and configured over two 32-bit packet streams on a 50 MHz clock.

**Version 1.5**, released at the commit that adds the record of its release run R26, which was made from commit 17a2c59, is a base spin: it takes version 1.4's change, STATUS bit 6 (MASKED_OVER), into the RTL as an ordinary register, lays the block out again from the RTL at 140 MHz on the same outline and pins with the spare groups placed again, makes the testbench hold at any ratio of the two clocks that the interface allows, and balances the spectrum engine's gated clock branch. It also measures the 160 MHz grade (`clk` at 6.25 ns, the core clock of a 2.56 GS/s converter) on its own layout and plans it; that grade is not signed off (section "What is open"). Version 1.4, the metal-only change on version 1.3, was released at commit 176e7cd (release run R20 from 62eaf46), version 1.3 at commit e61927b (R17 from 1a21d89), version 1.2 at commit f524978 (R14 from 21a7cb9), version 1.1 at commit 4b656b0 (R11 from 17348c1) and version 1.0 at commit d8d30ec (R07 from d0d144e). The repository holds no release tags, so a release is named by its commit (section "Rebuilding a release").

<img src="doc/images/layout.png" width="320" alt="Routed layout of version 1.5: the lane band above, the SRAM rows below with the spectrum engine between them, and the spare groups as short white bars">

The picture shows the routed block of run R21 (`make readme-picture`): the capture banks and spectrum banks in two columns at the south, the spectrum engine and capture switch between them, the lane band of sixteen phases above, the port register columns along the west and east edges, and the spare groups as short bars on their grid. `doc/images/spares.png` (`make spare-picture`) shows the grid alone.

**Status: signed off.** Run R21 (commit 698b437, `make signoff SIGNOFF_FLAGS=--record`) laid version 1.5 out from the RTL and gave SIGNOFF PASS for `signoff/lichinga_sjm.toml` (30 checks passed), with every own check, and wrote its figures to `runs/signoff.csv`; the kit's extra DRC rules found no marker on its GDS. The release run R26 rebuilt it from a clean checkout of commit 17a2c59 with an empty build folder (`make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`) and gave SIGNOFF PASS at the release bars, with its record check (39 of 39 figures within 2% of R21's) and the final DEF byte for byte that of R23 and R24; every own check passed, and they ended at 00:14:18 UTC on 2026-12-24, before this commit (`runs/r26_release_1_5.rst`). The first release run, R23, stopped on a broken pipe in the printing of one own check; R24 (commit eaeb49c) passed everything, and `make extra-drc` on its GDS, which R26 repeats record for record but for the dates in its headers, found no marker; R26 repeats R24 with the proofs of the mutant survivors that came after it. The 160 MHz grade is measured and planned, not signed off (section "What is open"). `tb/pending` lists one mutant, which does not fail a check. This block is one flat level, so flat timing across a hierarchy has nothing to join and no script is written for it.

## Targets and results

The figures of version 1.5 come from run R21 (commit 698b437), those of version 1.4 from run R18 (commit ec07d7a), those of version 1.3 from run R15 (commit ef404d6), which R18 repeats, those of version 1.2 from run R13 (commit 0b98359), those of version 1.1 from run R09 (commit d7e5aa8) and those of version 1.0 from run R06 (commit fedc634). The run records are in `runs/`.

| Target | Specification | Version 1.5 | Version 1.4 | Version 1.3 | Version 1.2 | Version 1.1 | Version 1.0 | Checked by |
|---|---|---|---|---|---|---|---|---|
| Setup, core clock 7.142 ns at 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.624 ns (func), +2.380 ns (shift) | +0.637 ns, +2.952 ns; the patch's own paths +0.881 ns | +0.637 ns (func), +2.952 ns (shift) | +0.849 ns, +3.048 ns | +0.849 ns, +3.067 ns | +0.869 ns, +3.364 ns | sign-off slack |
| Hold, slow, typical and fast corners, 50 ps uncertainty | slack >= 0 | +0.024 ns at the fast corner | +0.079 ns; the patch's own paths +0.131 ns | +0.079 ns at the fast corner | +0.075 ns | +0.075 ns | +0.125 ns | sign-off slack |
| Port budgets: samples 2.9 / 3.2 ns, skew port 3.2 ns, alarm 3.6 ns, packets 10 ns | met | met, port skew 0.099 ns | met, 0.065 ns | met, port skew 0.065 ns | met, 0.085 ns | met, 0.082 ns | met, 0.074 ns | sign-off sdc, slack, clocks |
| Pass-through latency, every phase | <= 4 cycles, one value | 4 on all 16 lanes, RTL and final netlist | the same | 4 on all 16 lanes, RTL and final netlist | the same | the same | the same | bench and gatesim workload, `make lane-figures` |
| Dropped residuals, three back-to-back captures | 0 | 0, RTL and final netlist | 0 | 0, RTL and final netlist | 0 | 0 | 0 | bench and gatesim workload, sign-off goals |
| Capture window | <= 256 cycles | 256 | 256 | 256 | 256 | 256 | 256 | bench workload, sign-off goals |
| Transform time x MAC lanes | <= 131,600 cycles | 131,083 (one lane) | the same | 131,083 (one lane, 0.94 ms) | the same | the same | the same | bench workload, sign-off goals |
| Die area, fixed at RTL freeze | 3,190,000 to 3,190,200 um2 | the same | the same | 3,190,111 um2 (1,565.76 x 2,037.42 um) | the same | the same | the same | sign-off goals |
| Static IR drop per rail | <= 3% | 0.057% (0.69 mV) | 0.091% | 0.091% (1.09 mV), fed from an assumed 100 um chip TopMetal2 grid | 0.075% | 0.075% | 0.075% | sign-off ir |
| Power at the typical corner, workload | 70 mW from version 1.1 | 71.2 mW (+0.52 mW), missed by 1.2 mW | 70.6 mW (+0.007 mW) | 70.6 mW, missed by 0.6 mW | 71.7 mW | 71.6 mW | 81.1 mW | sign-off power, `make power-by-unit` |
| Cells (synthesized) | estimate 31,000, ceiling 62,000 | 49,101 with one MAC lane | 49,101 for the proof; the layout keeps every cell of 1.3 | 49,150 with one MAC lane | 49,150 | 48,980 | 49,867 | sign-off size |
| Spare cells | groups on about 100 x 100 um | 276 groups, 4,968 cells, placed again on the same grid, none used | 10 used in 3 groups, 4,958 unused | 276 groups, 4,968 cells, 71,110 um2 (2.3% of the core); every cell within 126 um of a spare of each kind | none | none | none | `make check-spares` |
| Metal-only change: cells added, moved, removed, resized, fill included | 0; at most 150 nets rerouted | none: a base spin | 0, 0, 0, 0; 34 nets rerouted | trial: 0, 0, 0, 0; 6 nets | | | | sign-off frozen and goals of `signoff/lichinga_sjm_eco.toml` (version 1.3: of the trial's configuration) |
| Masks that the change costs | metal and via layers only | a full mask set | Metal2 to Metal5 and Via1 to Via4; base layers, Metal1 and TopMetal1 equal | | | | | `make gds-layers` |
| Pins and outline | those of version 1.2 | those of 1.4, pin order unchanged | those of 1.3, pin order unchanged | all 514 signal pins in place, pin order file unchanged | | | | `make pin-order`, sign-off rebuilt |
| Port-register skew per port group | <= 0.143 ns (2% of the period) | 0.015 ns at most (skew port) | 0.012 ns | 0.012 ns at most (sample_out) | 0.012 ns | 0.012 ns | 0.008 ns | own port clock check |
| Clock skew, sign-off | none | 0.184 ns | 0.222 ns | 0.222 ns | 0.217 ns | 0.217 ns | 0.163 ns | sign-off clocks |
| Coverage, lines and branches | >= 90% | 99.65% and 97.29% (R26) | 99.7% and 97.0% with the patched bench | 99.6% and 97.0% | 99.6% and 97.0% | 99.6% and 97.0% | 99.6% and 98.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 at the release bar (R26); draws 6, 18 and 25: 27 of 30 each (R25); the 2 survivors of the default draw proved equal from reset | 28 of 30, 20 of 20; 27 of 30 at a release; the 2 drawn on the patch's lines caught | 28 of 30, 20 of 20 with the clock-gate activity bench; 27 of 30 at a release | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS, antennas, router | no violation | none; the kit's extra rules also found none (R21, and R24 on the release GDS) | none; the kit's extra rules also found none (R18) | none; the kit's extra rules also found none | none | none | none | sign-off drc, lvs, antenna, routing, `make extra-drc` |
| Hand-off views | LEF and functional Liberty equal to a rebuild | equal, the chain list among them | equal, the chain list among them | equal | equal | equal | equal | sign-off rebuilt, `make top-timing` |
| Scan | 16 chains, 15 on clk, 1 on cfg_clk | 16 chains, 9,907 flip-flops, the flag on chain 6 | 16 chains, 9,907 flip-flops, the flag on chain 5 | 16 chains, 9,906 flip-flops shifted without error; 276 idle spare flip-flops off the chains | 9,906 | 9,874 | 9,866 | own scan shift simulation, floorplan check |
| Outputs equal to the version before | every output, every cycle, or the change named | equal to 1.4 in all 12 bench runs; every RTL file equal to 1.4's, so no proof needed | every locked bench run beside 1.3: only STATUS bit 6 after a masked set differs (10 words); 3 of 3 unit proofs with the flag cut | equal to 1.2: every run, 3 of 3 proofs (R15) | | | | `make release-compare` |
| Bench at other clock ratios | every run passes | every run at 7.142, 6.25 and 5.714 ns | the hold run failed at 6.25 and 5.714 ns | | | | | `make bench-periods`, `make bench-hold-bad` |
| 160 MHz grade, measured (`clk` 6.25 ns, crossings 6.0 ns) | slack >= 0 (not signed off) | WNS -0.268 ns, TNS -13.36 ns, 208 of 20,321 endpoints, run R22; hold +0.024 ns; ports met | | | | | | `make grade-timing`, plan section "Speed grade: 160 MHz" |

The power target is missed by 1.2 mW. Version 1.5's tree of `clk` came out deeper when the block was placed again (2,153 buffers in up to 12 levels against 1,791 in 9, latency 1.82 against 1.45 ns), and its clock power rose by 0.48 mW; the plan's section "Release 1.5: the next base spin" gives the cause and the cost figure by figure, and its section Power the steps that lowered the power of version 1.1 and what limits the rest. The spares draw leakage only. The cell count is over the requirements' estimate, with no function cut or padded (plan, section "Size"). The IR drop rests on the assumed chip grid given in the integration notes.

The spectrum engine's gated clock branch now spreads 0.031 ns without derate, against 0.054 ns in version 1.3 and 1.4: the tree builder had mixed two leaf cells in it, and every leaf is now one cell. The 0.134 ns that run R15 showed between the launching and capturing leaves of the worst path was mostly the timer's derate on the two arrivals, of which 0.096 ns came back as reconvergence pessimism (plan, section "Release 1.5: the next base spin", with the worst path of each class before and after). The worst functional path of version 1.5 is in the fit lanes (+0.624 ns); the MAC lane's worst path rose from +0.637 to +0.782 ns. Hold at the fast corner is +0.024 ns, on the spectrum banks' SRAM write data.

## What is open

Nothing fails against the specification at 140 MHz. These points are written down for the reader:

- The 160 MHz grade is open: run R22 (the grade's timing checks on version 1.5's final layout, `make grade-timing`) gives WNS -0.268 ns, TNS -13.36 ns and 208 failing endpoints at the slow corner, in the fit lanes, the SRAM reads, the MAC lane, the spectrum engine, the phase unit, the CORDIC and the ingress counter; hold and the port budgets hold. The plan's section "Speed grade: 160 MHz" gives the budgets and a fix for each class, with its cost; it was read against the requirements by a reader who found 12 faults, all fixed (design review, rows 47 to 58). At 160 MHz the block would draw about 81 to 89 mW, over the 70 mW aim.
- The workload power is 71.2 mW against the 70 mW aimed at from version 1.1, 0.52 mW more than version 1.4, mostly in the deeper clock tree of the new placement.
- Hold at the fast corner is +0.024 ns, on the spectrum banks' SRAM write data (version 1.4: +0.079 ns); sign-off passes it, and the ECO stage's hold margin of 0.02 ns left it alone.
- The spare cells serve no function until a patch uses them, while the requirements ask that every cell serve the function. They are kept on purpose, for changes after tape-out, and are counted apart by every check that counts cells or flip-flops. No patch has yet used a spare clock gate, whose procedure (plan, section "Functional patch") is checked only by the floorplan check's cases.
- The grid supplies 2 to 5 groups near any point of the logic. A change of the size of version 1.2's patch (about 337 spare cells) cannot be made from it in metal and needs new base masks (plan, section "What the grid can supply").
- The antenna jumpers of the metal-only route are exercised only where an antenna occurs; no failure case makes one.
- Mutants. The default draw, which sign-off uses, catches 28 of 30 and 20 of 20 at the release bar (R26). Its two survivors, the lost resets of the MAC lane's `imag_product` and of control's `ctl_spec_rd_req`, reach no port, and `make mutant-reset-proofs` proves each copy equal to the RTL from reset with the open synthesis tool, as it proves the lost resets of `update_valid` (draw 6) and of the MAC lane's accumulators (draw 18); the equivalence tool had left all five undecided within its budget (run R25). The proofs hold `test_mode` and `scan_en` at 0, take registers without a reset in both designs as powering up alike, and for the accumulators take the SRAMs of both designs as starting with the same contents (`tests/mutants/README.rst`). Draws 6, 18 and 25 catch 27 of 30 each, and 18 of 20 in control by the design's own bench (R25). Their five survivors that no run of the block's bench catches are handled by the unit benches and proofs of `tests/units/` (`make unit-benches`): `capture_time[24]` stuck at 0 (draw 18), which a port shows only after 2^24 cycles of `clk`, fails a bench of control and its neighbours that runs past sample 2^24 in 2 s; the capture grant and the MAC lane's saturation value (draw 25) fail benches of the capture switch and the MAC lane that drive them beyond what the block does; and the phase unit's result lane and CORDIC lane mutants (draw 25) are proved equal to the RTL from reset with the open synthesis tool. The sign-off command still counts all five as survivors of those draws, and the grant and saturation mutants are not proved unreachable from the ports (`tests/mutants/README.rst`). The row `survivor:mutant-22` of `tb/pending` stays as it is: that mutant, the schedule gate's enable held open, is caught only by the clock-gate activity bench, and in R24's draw the sign-off command set it aside by its own rule and drew another.
- The hold run's check predicts the held transform's start from the first transform's capture-to-transform latency, which the interface does not state; a wrong prediction fails the run, it cannot pass a wrong value. Three other checks of the bench (the averages during the first transform, after the held restart, and during each transform of the workload) still accept the average before or after its update.
- MASKED_OVER is read directly, so after a set it can read 1 one cycle before bit 5 (ALARM), a registered copy, would for an unmasked phase (interface, section "Address map").
- The cells are timed with the flow platform's copy of the library (revision 0.1.3), which sign-off reads. The kit's newer revision 0.1.4 reads about 0.2 ns less setup slack on the same layout (plan, section "Cell library and correlation").
- After reset in functional mode, `scan_out` of some chains stays unknown, since they end on flip-flops without a reset.

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, checks that elaboration refuses three MAC lanes, runs the sign-off command's lock, design, bench, coverage and mutants checks, synthesizes, floorplans and places the design with its scan chains and spare groups, proves the placed netlist equal to the RTL, runs the sign-off command's early constraint checks on the placed DEF, and runs the project's own checks: floorplan, pin order, scan targets and spares, the scan shift simulation, the four-state reset check and the clock-gate activity bench, each also seen to fail on a bad input. It also runs the masked_over run with its six failure cases, every bench run at 7.142, 6.25 and 5.714 ns and the hold run's failure cases, the broken copies of the mutant survivors that a bench run must catch, the proofs from reset of the survivors that no port shows with their failure cases (`tests/mutants/README.rst`), the unit benches and the phase unit's proofs with their failure cases (`tests/units/README.rst`), checks that the 160 MHz grade's design file and configuration repeat the 140 MHz ones but for the grade, and runs the sign-off command's lock, design and bench checks on `signoff/lichinga_sjm_160.toml`, so the bench runs at 6.25 ns on every landing.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | the synthesized netlist and a cell report by unit (`build/synth/`) |
| `make floorplan place cts route eco final gds` | the layout stages, each a database in `build/pnr/`; `place` adds the spare groups, and `eco` repairs the routed database on extracted wires |
| `make signoff` | the layout from a clean checkout to GDS and views, the sign-off command on `signoff/lichinga_sjm.toml` and every own check; `SIGNOFF_FLAGS=--release` or `--record` is passed on |
| `make grade-timing` | the 160 MHz grade's timing checks on the final layout (`build/signoff/lichinga_sjm_160_timing/`), its report by path class and the port-register check at 0.125 ns |
| `make grade-config-check` | the 160 MHz grade's design file and configuration against the 140 MHz ones |
| `make bench-periods`, `make bench-hold-bad` | every bench run at 7.142, 6.25 and 5.714 ns, and the hold run on two broken copies at each |
| `make masked-over`, `make masked-over-bad` | the masked_over bench run and its six failure cases |
| `make metal-eco`, `make metal-eco-bad`, `make metal-eco-added-bad` | the ECO stage's metal-only setting on the unchanged start, and stopping on a hold miss and on an added cell |
| `make check-spares`, `make utilization` | the spare groups of the final DEF and their reach, and the routed utilization with and without them |
| `make extra-drc` | the kit's extra DRC rules on the final GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by mode |
| `make top-timing` | the LEF and functional Liberty timed in an empty top at both corners |
| `make pin-order` | the pin order file `doc/pin_order.csv`, checked against the final DEF |
| `make bench`, `make gate-activity` | every run of the testbench on the RTL, and the clock-gate activity bench |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make release-compare` | version 1.5 against version 1.4, rebuilt from commit 62eaf46 by git (`tests/release_compare/README.rst`) |
| `make clock-tree-report`, `make gated-clock-skew`, `make stage-cells` | the clock trees of the final layout, the spread of each gated branch, and the cells that each layout stage added |
| `make lane-figures`, `make power-by-unit` | the latency of every lane and the power by unit, from the last sign-off run |
| `make readme-picture`, `make spare-picture` | the pictures above |
| `make mutant-resets`, `make mutant-proofs`, `make mutant-reset-proofs` | the broken copies of the mutant draws' survivors: each one that a port shows must fail its bench run; the equivalence tool's proofs from reset of those that no port shows; and the open synthesis tool's proofs from reset of the two that the equivalence tool left undecided, with their failure cases (`make mutant-reset-proofs-bad`); `tests/mutants/README.rst` |
| `make unit-benches` | the MAC lane, capture switch and timestamp benches on the RTL and on their broken copies, and the phase unit's proofs from reset with their failure cases (`tests/units/README.rst`) |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes. The layout runs with 4 threads, and results repeat exactly at that count.

## Rebuilding a release

Each release is rebuilt from its commit in a fresh clone with an empty `build/` folder:

    git clone REPOSITORY lichinga_sjm && cd lichinga_sjm
    git checkout COMMIT
    make signoff SIGNOFF_FLAGS=--release

For version 1.5 use commit 17a2c59, and run `make extra-drc` and `make grade-timing` after it for the kit's extra DRC rules and the 160 MHz grade's measurement. For version 1.4 use commit 62eaf46; `make signoff` there rebuilds version 1.3 from its locked files, checks its final DEF against R15's, makes version 1.4's patch on it and signs off both, and `make eco-extra-drc` adds the kit's extra DRC rules on version 1.4's GDS. Use commit 1a21d89 for version 1.3 alone, and also run `make metal-trial-signoff SIGNOFF_FLAGS=--release` and `make extra-drc` there; 21a7cb9 for version 1.2, 17348c1 for version 1.1 and d8d30ec for version 1.0. At version 1.2's commit, `make signoff` rebuilds version 1.1 from its frozen files, checks it against R09's layout, applies the ECO and signs off both. The release flag has the sign-off command compare the rebuilt figures with the `runs/signoff.csv` of that commit, so each release is judged against its own record (R21 for version 1.5, R18 for version 1.4, R15 for version 1.3, R13 for version 1.2, R09 for version 1.1, R06 for version 1.0). Version 1.5's `make release-compare` needs the clone's history, since it takes version 1.4 from commit 62eaf46. Version 1.0 times its cells with the kit's Liberty and extracts with the layout tool's own extractor, as it did when it was released. All need the same installed tools, whose versions `tools/README.rst` lists. At 4 layout threads and 8 sign-off jobs, the release run of version 1.5 with its own checks took 41 minutes (run R26) and `make extra-drc` 26 more (R24), the recorded run of version 1.4 47 minutes (run R18), a rebuild of version 1.3 alone 21 minutes and its trial 16 more (run R17), and one of version 1.2 46 minutes (run R14).

## What it needs

- The sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. All commands and options of those tools are kept in `tools/`.
- OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator, Yosys (for the mutant proofs of `tests/mutants/`) and Python 3.
- The IHP SG13G2 PDK at `PDK_ROOT` and the OpenROAD flow's IHP platform at `FLOW_HOME` (its technology LEF, which the sign-off command reads too).

## Documents

- `doc/interface.rst`: ports, registers, packets, resets, test and spare cells, and the outcome of requests that meet.
- `doc/plan.rst`: the plan, with the derived floorplan, pins, clocking, budgets, size, power by unit, the ECO procedure, the metal-only setting, the spare groups, the releases and the 160 MHz grade.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: the integration guide: views, pins, power, clocks, port budgets, scan and the sustained-run figures.
- `runs/README.rst`: the run table and records.
- `tests/release_compare/README.rst`: the comparison of release 1.5 with release 1.4; `tests/gate_activity/README.rst`: the clock-gate activity bench; `tests/units/README.rst`: the unit benches and the phase unit's proofs.
