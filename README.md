# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm that a per-phase mask can hold off. It is hardened as one flat macro on IHP SG13G2, with eight 256x32 SRAMs, configured over two 32-bit packet streams on a 50 MHz clock, and signed off at two speed grades on one layout: 140 MHz, the specification's core clock, and 160 MHz, the core clock of a 2.56 GS/s converter.

**Version 2.0**, released at the commit that adds the record of its release run R35, which was made from commit ae31a85, closes the 160 MHz grade: one netlist, one layout and one GDS that `signoff/lichinga_sjm_160.toml` (`clk` at 6.25 ns, crossings at 6.0 ns) and `signoff/lichinga_sjm.toml` (`clk` at 7.142 ns) both sign off, on the locked outline with the same pins and pin order. Its RTL is version 1.5's: synthesis and layout at 6.25 ns met every path class, so no RTL fix was needed. The layout adds the SRAM read registers in regions at their pins, the SRAM clocks advanced as useful skew, and one cell a level in the spectrum engine's gated clock branch. Earlier versions and their commits are listed in `doc/releases.rst` and below (section "Rebuilding a release").

<img src="doc/images/layout.png" width="320" alt="Routed layout of version 2.0: the lane band above, the SRAM rows below with the spectrum engine between them, and the spare groups as short white bars">

The picture shows the routed block of run R34 (`make readme-picture`): the capture banks and spectrum banks in two columns at the south with their read registers along the pin edges, the spectrum engine and capture switch between them, the lane band of sixteen phases above, the port register columns along the west and east edges, and the spare groups as short bars on their grid. Version 1.5's layout is `doc/images/layout_1_5.png`.

**Status: signed off at both grades.** Run R34 (commit c14ff35, `make signoff SIGNOFF_FLAGS=--record`) laid version 2.0 out from the RTL and gave SIGNOFF PASS for `signoff/lichinga_sjm.toml` (30 checks passed) and for `signoff/lichinga_sjm_160.toml` (29 passed) on the same netlists, layout and GDS, with every own check, and wrote the figures of both to `runs/signoff.csv`; the kit's extra DRC rules found no marker on its GDS (862 rules, `make extra-drc`). The release run R35 rebuilt it from a clean checkout of commit ae31a85 with an empty build folder (`make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`) and gave SIGNOFF PASS at the release bars for both configurations, each with its record check (39 of 39 figures within 2% of R34's), and the final DEF byte for byte that of R34; every own check passed, and they ended at 04:42:06 UTC on 2026-12-24, before this commit (`runs/r35_release_2_0.rst`). `tb/pending` lists one mutant, which does not fail a check. This block is one flat level, so flat timing across a hierarchy has nothing to join and no script is written for it.

## Targets and results

Figures of version 2.0 come from run R34 (commit c14ff35), those of version 1.5 from run R21 (commit 698b437) and, for the 160 MHz grade, R22. The columns of versions 1.0 to 1.5 are in `doc/releases.rst`, and the run records in `runs/`.

| Target | Specification | Version 2.0 at 140 MHz | Version 2.0 at 160 MHz | Version 1.5 | Checked by |
|---|---|---|---|---|---|
| Setup at 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty; `clk` 7.142 or 6.25 ns | slack >= 0 | +1.282 ns (func), +3.098 ns (shift) | +0.390 ns (func), +2.098 ns (shift) | +0.624 ns, +2.380 ns at 140 MHz; -0.268 ns at 160 MHz (R22) | sign-off slack |
| Hold, slow, typical and fast corners, 50 ps uncertainty | slack >= 0 | +0.038 ns at the fast corner | the same | +0.024 ns | sign-off slack |
| Port budgets: samples 2.9 / 3.2 ns, skew port 3.2 ns, alarm 3.6 ns, packets 10 ns | met | met, port skew 0.072 ns | met | met, 0.099 ns | sign-off sdc, slack, clocks |
| Port-register skew per port group | <= 2% of the period: 0.143 / 0.125 ns | 0.013 ns at most (skew port), held at 0.125 ns | the same | 0.015 ns | own port clock check (at 0.125 ns) |
| Pass-through latency, every phase | <= 4 cycles, one value | 4 on all 16 lanes, RTL and final netlist | the same, bench at 6.25 ns | 4 | bench and gatesim workload |
| Dropped residuals, three back-to-back captures | 0 | 0, RTL and final netlist | 0 | 0 | bench and gatesim workload, sign-off goals |
| Capture window | <= 256 cycles | 256 | 256 | 256 | bench workload, sign-off goals |
| Transform time x MAC lanes | <= 131,600 cycles | 131,083 (one lane) | 131,083 (0.82 ms) | 131,083 | bench workload, sign-off goals |
| Die area, fixed at RTL freeze | 3,190,000 to 3,190,200 um2 | 3,190,111 um2 | the same | the same | sign-off goals |
| Static IR drop per rail | <= 3% | 0.066% (0.80 mV) | 0.076% (0.91 mV) | 0.057% | sign-off ir |
| Power at the typical corner, workload | 70 mW aimed at from version 1.1 | 70.2 mW, missed by 0.2 mW | 80.1 mW | 71.2 mW | sign-off power, `make power-by-unit` |
| Cells (synthesized) | estimate 31,000, ceiling 62,000 | 50,122, synthesized at 6.25 ns | the same netlist | 49,101 | sign-off size |
| Spare cells | groups on about 100 x 100 um | 276 groups, 4,968 cells, placed again on the same grid, none used | the same | the same | `make check-spares` |
| Pins and outline | those of version 1.5 | all 514 pins in place, pin order unchanged | the same | those of 1.4 | `make pin-order`, sign-off rebuilt |
| Clock tree of `clk` | none | 1,987 buffers in 8 levels, latency 1.576 ns, skew 0.158 ns; the engine's gated branch 0.050 ns | the same | 2,153 in 12 levels, 1.820 ns, 0.184 ns; 0.031 ns | sign-off clocks, `make clock-tree-report`, `make gated-clock-skew` |
| SRAM reads | registers within 20 um of `A_DOUT` | 240 of 256 within 20 um, 16 behind a keep-out within 34 um; SRAM clocks 0.2 to 0.5 ns early | read setup +0.403 ns | not placed on purpose | floorplan check, `make sram-paths` |
| Coverage, lines and branches | >= 90% | 99.65% and 97.29% | the same at 6.25 ns | 99.65% and 97.29% (R26) | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30 (27 at the release bar), 20 of 20 | 28 of 30 (27), 19 of 20 | 28 of 30, 20 of 20 (R26) | sign-off mutants, `make unit-benches` |
| DRC, LVS, antennas, router | no violation | none; the kit's extra rules (862) found none on R34's GDS | the same GDS | none | sign-off drc, lvs, antenna, routing, `make extra-drc` |
| Hand-off views | LEF, functional Liberty and SDC equal to a rebuild | equal, with the chain list and both grades' SDCs | the 160 MHz SDC among them | equal | sign-off rebuilt, `make top-timing` |
| Scan | 16 chains, 15 on clk, 1 on cfg_clk | 16 chains, 9,907 flip-flops, the flag on chain 10 | the same | 9,907, the flag on chain 6 | own scan shift simulation, floorplan check |
| Outputs equal to the version before | every output, every cycle | RTL equal to 1.5's; 36 of 36 bench runs at three periods side by side with no difference | the same | equal to 1.4 | `make release-compare` |
| Bench at other clock ratios | every run passes | every run at 7.142, 6.25 and 5.714 ns | | the same | `make bench-periods`, `make bench-hold-bad` |

The power aim of 70 mW is missed by 0.2 mW at 140 MHz; at 160 MHz the block draws 80.1 mW, and the requirements set no power figure for that grade (plan, section "Speed grade: 160 MHz", with the power by unit). The spares draw leakage only. The cell count is over the requirements' estimate, with no function cut or padded (plan, section "Size"). The IR drop rests on the assumed chip grid given in the integration notes.

## What is open

Nothing fails against the specification at either grade. These points are written down for the reader:

- The clock tree's latency is 1.576 ns (sign-off's mean arrival at the slow corner), down from 1.820 ns in version 1.5 but above the 1.451 ns of version 1.4. The one leaf cell, kept so that no gated branch mixes leaf cells, costs about 0.05 to 0.1 ns of it on the same placement (release 1.3's placement: 1.43 to 1.57 ns with leaves sized by load, 1.46 to 1.67 ns with one leaf cell), and the SRAM clock advance loads nets near the root (plan, section "Speed grade: 160 MHz").
- The workload power is 70.2 mW at 140 MHz, 0.2 mW over the 70 mW aimed at from version 1.1, and 80.1 mW at 160 MHz.
- Hold at the fast corner is +0.038 ns, on the SRAM write side; sign-off passes it, and the ECO stage's hold margin of 0.02 ns left it alone.
- Sixteen SRAM read registers, whose `A_DOUT` pins a channel mouth's keep-out covers, stand 23 to 34 um from their pins, beyond the plan's 20 um; the floorplan check holds them to the nearest free place and the rest to 20 um.
- The spare cells serve no function until a patch uses them, while the requirements ask that every cell serve the function. They are kept on purpose, for changes after tape-out, and are counted apart by every check that counts cells or flip-flops. No patch has yet used a spare clock gate, whose procedure (plan, section "Functional patch") is checked only by the floorplan check's cases.
- The grid supplies 2 to 5 groups near any point of the logic. A change of the size of version 1.2's patch (about 337 spare cells) cannot be made from it in metal and needs new base masks (plan, section "What the grid can supply").
- The antenna jumpers of the metal-only route are exercised only where an antenna occurs; no failure case makes one.
- Mutants. The default draw, which sign-off uses, catches 28 of 30 in both configurations (27 of 30 at the release bar, which leaves out the clock-gate activity bench), and 20 of 20 in control at 140 MHz but 19 of 20 at 160 MHz (R34): with the bench at 6.25 ns no run catches control mutant 104, a spectrum-bank read granted while the engine uses the bank, which the core_reset run catches at 7.142 ns; the unit bench of the spectrum engine's reads in `tests/units/` is written for it (`tests/mutants/README.rst`). The two survivors of the default draw, the lost resets of the MAC lane's `imag_product` and of control's `ctl_spec_rd_req`, reach no port, and `make mutant-reset-proofs` proves each copy equal to the RTL from reset with the open synthesis tool, as it proves the lost resets of `update_valid` (draw 6) and of the MAC lane's accumulators (draw 18). The proofs hold `test_mode` and `scan_en` at 0, take registers without a reset in both designs as powering up alike, and for the accumulators take the SRAMs of both designs as starting with the same contents. The five survivors of draws 18 and 25 that no run of the block's bench catches are handled by `make unit-benches` (`tests/units/README.rst`): `capture_time[24]` stuck at 0 fails a bench of control and its neighbours that runs past sample 2^24; the capture grant and the MAC lane's saturation value fail benches of the capture switch and the MAC lane that drive them beyond what the block does; and the phase unit's result-lane and CORDIC-lane mutants are proved equal to the RTL from reset. The sign-off command still counts those five as survivors of their draws, and the grant and saturation mutants are not proved unreachable from the ports. The row `survivor:mutant-22` of `tb/pending` stays: that mutant (23 in this draw), the schedule gate's enable held open, is caught only by the clock-gate activity bench, which the release bar leaves out.
- The hold run's check predicts the held transform's start from the first transform's capture-to-transform latency, which the interface does not state; a wrong prediction fails the run, it cannot pass a wrong value. Three other checks of the bench (the averages during the first transform, after the held restart, and during each transform of the workload) still accept the average before or after its update.
- MASKED_OVER is read directly, so after a set it can read 1 one cycle before bit 5 (ALARM), a registered copy, would for an unmasked phase (interface, section "Address map").
- The cells are timed with the flow platform's copy of the library (revision 0.1.3), which sign-off reads. The kit's newer revision 0.1.4 reads about 0.2 ns less setup slack on the same layout (plan, section "Cell library and correlation").
- After reset in functional mode, `scan_out` of some chains stays unknown, since they end on flip-flops without a reset.

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, checks that elaboration refuses three MAC lanes, runs the sign-off command's lock, design, bench, coverage and mutants checks, synthesizes, floorplans and places the design with its scan chains and spare groups, proves the placed netlist equal to the RTL, runs the sign-off command's early constraint checks on the placed DEF, and runs the project's own checks: floorplan (the SRAM read registers among them), pin order, scan targets and spares, the scan shift simulation, the four-state reset check and the clock-gate activity bench, each also seen to fail on a bad input. It also runs the masked_over run with its six failure cases, every bench run at 7.142, 6.25 and 5.714 ns and the hold run's failure cases, the broken copies of the mutant survivors that a bench run must catch, the proofs from reset of the survivors that no port shows with their failure cases (`tests/mutants/README.rst`), the unit benches and the phase unit's proofs with their failure cases (`tests/units/README.rst`), checks that the 160 MHz grade's design file and configuration repeat the 140 MHz ones but for the grade, and runs the sign-off command's lock, design and bench checks on `signoff/lichinga_sjm_160.toml`, so the bench runs at 6.25 ns on every landing.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | the synthesized netlist and a cell report by unit (`build/synth/`) |
| `make floorplan place cts route eco final gds` | the layout stages, each a database in `build/pnr/`; `place` adds the spare groups, and `eco` repairs the routed database on extracted wires |
| `make signoff` | the layout at the 160 MHz grade from a clean checkout to GDS and views, the sign-off command on `signoff/lichinga_sjm.toml` and on `signoff/lichinga_sjm_160.toml`, and every own check; `SIGNOFF_FLAGS=--release` or `--record` is passed on |
| `make grade-timing` | the 160 MHz grade's timing checks on the final layout (`build/signoff/lichinga_sjm_160_timing/`), its report by path class and the port-register check at 0.125 ns |
| `make grade-stage-classes` | the same report by path class from the placed, clock-tree or globally routed database (`GRADE_STAGE=place`, `cts` or `groute`), to judge a change before detailed routing |
| `make sram-paths`, `make sram-read-paths` | the SRAMs' clock arrivals and worst read and write paths of the final layout in both modes at 6.25 ns, and the read registers' distances and slack at placement |
| `make grade-config-check` | the 160 MHz grade's design file and configuration against the 140 MHz ones |
| `make bench-periods`, `make bench-hold-bad` | every bench run at 7.142, 6.25 and 5.714 ns, and the hold run on two broken copies at each |
| `make masked-over`, `make masked-over-bad` | the masked_over bench run and its six failure cases |
| `make metal-eco`, `make metal-eco-bad`, `make metal-eco-added-bad` | the ECO stage's metal-only setting on the unchanged start, and stopping on a hold miss and on an added cell |
| `make check-spares`, `make utilization` | the spare groups of the final DEF and their reach, and the routed utilization with and without them |
| `make extra-drc` | the kit's extra DRC rules on the final GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by mode and the 160 MHz grade's functional SDC |
| `make top-timing` | the LEF and functional Liberty timed in an empty top at both corners |
| `make pin-order` | the pin order file `doc/pin_order.csv`, checked against the final DEF |
| `make bench`, `make gate-activity` | every run of the testbench on the RTL, and the clock-gate activity bench |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make release-compare` | version 2.0 against version 1.5, taken from commit 453923a by git, every bench run at three periods side by side (`tests/release_compare/README.rst`) |
| `make clock-tree-report`, `make gated-clock-skew`, `make stage-cells` | the clock trees of the final layout, the spread of each gated branch, and the cells that each layout stage added |
| `make lane-figures`, `make power-by-unit` | the latency of every lane and the power by unit, from the last sign-off run |
| `make readme-picture`, `make spare-picture` | the pictures above |
| `make mutant-resets`, `make mutant-proofs`, `make mutant-reset-proofs` | the broken copies of the mutant draws' survivors: each one that a port shows must fail its bench run; the equivalence tool's proofs from reset of those that no port shows; and the open synthesis tool's proofs from reset of the two that the equivalence tool left undecided, with their failure cases (`make mutant-reset-proofs-bad`); `tests/mutants/README.rst` |
| `make unit-benches` | the MAC lane, capture switch, timestamp and spectrum read benches on the RTL and on their broken copies, and the phase unit's proofs from reset with their failure cases (`tests/units/README.rst`) |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes. The layout runs at the 160 MHz grade (`SJM_GRADE=160`) with 4 threads, and results repeat exactly at that count (R28's layout also repeated at 8).

## Rebuilding a release

Each release is rebuilt from its commit in a fresh clone with an empty `build/` folder:

    git clone REPOSITORY lichinga_sjm && cd lichinga_sjm
    git checkout COMMIT
    make signoff SIGNOFF_FLAGS=--release

For version 2.0 use commit ae31a85; `make signoff` signs off both grades on one layout, and `make extra-drc` adds the kit's extra DRC rules. For version 1.5 use commit 17a2c59, and run `make extra-drc` and `make grade-timing` after it for the kit's extra DRC rules and the 160 MHz grade's measurement. For version 1.4 use commit 62eaf46; `make signoff` there rebuilds version 1.3 from its locked files, checks its final DEF against R15's, makes version 1.4's patch on it and signs off both, and `make eco-extra-drc` adds the kit's extra DRC rules on version 1.4's GDS. Use commit 1a21d89 for version 1.3 alone, and also run `make metal-trial-signoff SIGNOFF_FLAGS=--release` and `make extra-drc` there; 21a7cb9 for version 1.2, 17348c1 for version 1.1 and d8d30ec for version 1.0. At version 1.2's commit, `make signoff` rebuilds version 1.1 from its frozen files, checks it against R09's layout, applies the ECO and signs off both. The release flag has the sign-off command compare the rebuilt figures with the `runs/signoff.csv` of that commit, so each release is judged against its own record (R34 for version 2.0, both grades; R21 for version 1.5, R18 for version 1.4, R15 for version 1.3, R13 for version 1.2, R09 for version 1.1, R06 for version 1.0). Versions 1.5 and 2.0 need the clone's history for `make release-compare`, which takes the version before from git. Version 1.0 times its cells with the kit's Liberty and extracts with the layout tool's own extractor, as it did when it was released. All need the same installed tools, whose versions `tools/README.rst` lists. At 4 layout threads and 8 sign-off jobs, the release run of version 2.0 with its own checks took 71 minutes (run R35) and `make extra-drc` 38 more (R34, beside other runs), the release run of version 1.5 41 minutes (run R26), the recorded run of version 1.4 47 minutes (run R18), a rebuild of version 1.3 alone 21 minutes and its trial 16 more (run R17), and one of version 1.2 46 minutes (run R14).

## What it needs

- The sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. All commands and options of those tools are kept in `tools/`.
- OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator, Yosys (for the proofs of `tests/mutants/` and `tests/units/`) and Python 3.
- The IHP SG13G2 PDK at `PDK_ROOT` and the OpenROAD flow's IHP platform at `FLOW_HOME` (its technology LEF, which the sign-off command reads too).

## Documents

- `doc/interface.rst`: ports, registers, packets, resets, test and spare cells, and the outcome of requests that meet.
- `doc/plan.rst`: the plan, with the derived floorplan, pins, clocking, budgets, size, power by unit, the ECO procedure, the metal-only setting, the spare groups, the releases and the 160 MHz grade.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: the integration guide: views, pins, power at each grade, clocks, port budgets, scan and the sustained-run figures.
- `doc/releases.rst`: the targets table of versions 1.0 to 1.5.
- `runs/README.rst`: the run table, the records and CI's time at each landing.
- `tests/release_compare/README.rst`: the comparison of release 2.0 with release 1.5; `tests/gate_activity/README.rst`: the clock-gate activity bench; `tests/units/README.rst`: the unit benches and the phase unit's proofs; `tests/mutants/README.rst`: the mutant survivors and how each is handled.
