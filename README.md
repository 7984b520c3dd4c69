# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm that a per-phase mask can hold off. It is hardened as one flat macro on IHP SG13G2 at 140 MHz, with eight 256x32 SRAMs, and configured over two 32-bit packet streams on a 50 MHz clock.

**Version 1.4**, released at the commit that adds the record of its release run R20, which was made from commit 62eaf46, is a change after tape-out of version 1.3: STATUS bit 6, MASKED_OVER, set when a phase that ALARM_MASK keeps from raising the alarm has its band power over the threshold. It is made on the frozen database of version 1.3 from ten of its spare cells, in the metal layers alone: no cell is added, moved, resized or removed, fill included, and every base layer is unchanged, so a chip of version 1.3 takes it with new masks for Metal2 to Metal5 and Via1 to Via4. The RTL, testbench and model of version 1.3 stay locked in `rtl/`, `tb/` and `model/`; version 1.4's changes are patches in `eco/` that make applies to copies. Version 1.3, the base spin with 276 groups of spare cells, was released at commit e61927b (release run R17 from 1a21d89), version 1.2 at commit f524978 (R14 from 21a7cb9), version 1.1 at commit 4b656b0 (R11 from 17348c1) and version 1.0 at commit d8d30ec (R07 from d0d144e). The repository holds no release tags, so a release is named by its commit (section "Rebuilding a release").

<img src="doc/images/layout.png" width="320" alt="Routed layout of version 1.3, which version 1.4 keeps cell for cell: the lane band above, the SRAM rows below with the spectrum engine between them, and the spare groups as short white bars"> <img src="doc/images/masked_over.png" width="246" alt="Version 1.4's change: the ten spare cells that it uses in red, in three groups of one column, and its rerouted nets by layer, with the spare groups in orange">

The left picture shows the routed block of run R15 (`make readme-picture`), which version 1.4 keeps cell for cell: the capture banks and spectrum banks in two columns at the south, the spectrum engine and capture switch between them, the lane band of sixteen phases above, the port register columns along the west and east edges, and the spare groups as short bars on their grid. The right one (`make eco-picture`, run R18) marks the spare groups in orange, the ten spares that version 1.4 connects in red, and the 34 nets that it reroutes by layer; `doc/images/masked_over_crop.png` frames its three groups (the set logic beside the compare, the flag beside the alarm register, the read logic beside the response FIFO), and `doc/images/spares.png` shows the grid of version 1.3 alone.

**Status: signed off.** Run R18 (commit ec07d7a, `make signoff SIGNOFF_FLAGS=--record`) rebuilt version 1.3, whose final DEF is byte for byte that of R15, and gave SIGNOFF PASS for `signoff/lichinga_sjm.toml` on it (30 checks passed); it then made version 1.4's patch on that database and gave SIGNOFF PASS for `signoff/lichinga_sjm_eco.toml` (31 checks passed), whose frozen check found no change of ports, base layers, pins, pin order or outline and whose goals no cell added, moved, removed or resized, with 34 nets rerouted (limit 150). Every own check passed on both layouts, and both runs wrote their figures to `runs/signoff.csv`. The first release run, R19 (commit 85acd63), signed off release 1.3 but stopped at release 1.4's sign-off, because `make signoff` did not synthesize the patched copy in a clean build folder; commit 62eaf46 fixed that. Run R20 rebuilt both from a clean checkout of 62eaf46 with an empty build folder and gave SIGNOFF PASS for both configurations at the release bars, each with its record check (39 of 39 figures within 2% of R18's), and both final DEFs byte for byte those of R18; its own checks were still running when this was written (`runs/r20_release_1_4.rst`). The kit's extra DRC rules found no marker on version 1.4's GDS (R18). `tb/pending` lists one mutant survivor, which does not fail a check (section "What is open"). This block is one flat level, so flat timing across a hierarchy has nothing to join and no script is written for it.

## Targets and results

The figures of version 1.4 come from run R18 (commit ec07d7a), those of version 1.3 from run R15 (commit ef404d6), which R18 repeats, those of version 1.2 from run R13 (commit 0b98359), those of version 1.1 from run R09 (commit d7e5aa8) and those of version 1.0 from run R06 (commit fedc634). The run records are in `runs/`.

| Target | Specification | Version 1.4 | Version 1.3 | Version 1.2 | Version 1.1 | Version 1.0 | Checked by |
|---|---|---|---|---|---|---|---|
| Setup, core clock 7.142 ns at 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.637 ns, +2.952 ns; the patch's own paths +0.881 ns | +0.637 ns (func), +2.952 ns (shift) | +0.849 ns, +3.048 ns | +0.849 ns, +3.067 ns | +0.869 ns, +3.364 ns | sign-off slack |
| Hold, slow, typical and fast corners, 50 ps uncertainty | slack >= 0 | +0.079 ns; the patch's own paths +0.131 ns | +0.079 ns at the fast corner | +0.075 ns | +0.075 ns | +0.125 ns | sign-off slack |
| Port budgets: samples 2.9 / 3.2 ns, skew port 3.2 ns, alarm 3.6 ns, packets 10 ns | met | met, 0.065 ns | met, port skew 0.065 ns | met, 0.085 ns | met, 0.082 ns | met, 0.074 ns | sign-off sdc, slack, clocks |
| Pass-through latency, every phase | <= 4 cycles, one value | the same | 4 on all 16 lanes, RTL and final netlist | the same | the same | the same | bench and gatesim workload, `make lane-figures` |
| Dropped residuals, three back-to-back captures | 0 | 0 | 0, RTL and final netlist | 0 | 0 | 0 | bench and gatesim workload, sign-off goals |
| Capture window | <= 256 cycles | 256 | 256 | 256 | 256 | 256 | bench workload, sign-off goals |
| Transform time x MAC lanes | <= 131,600 cycles | the same | 131,083 (one lane, 0.94 ms) | the same | the same | the same | bench workload, sign-off goals |
| Die area, fixed at RTL freeze | 3,190,000 to 3,190,200 um2 | the same | 3,190,111 um2 (1,565.76 x 2,037.42 um) | the same | the same | the same | sign-off goals |
| Static IR drop per rail | <= 3% | 0.091% | 0.091% (1.09 mV), fed from an assumed 100 um chip TopMetal2 grid | 0.075% | 0.075% | 0.075% | sign-off ir |
| Power at the typical corner, workload | 70 mW from version 1.1 | 70.6 mW (+0.007 mW) | 70.6 mW, missed by 0.6 mW | 71.7 mW | 71.6 mW | 81.1 mW | sign-off power, `make power-by-unit` |
| Cells (synthesized) | estimate 31,000, ceiling 62,000 | 49,101 for the proof; the layout keeps every cell of 1.3 | 49,150 with one MAC lane | 49,150 | 48,980 | 49,867 | sign-off size |
| Spare cells | groups on about 100 x 100 um | 10 used in 3 groups, 4,958 unused | 276 groups, 4,968 cells, 71,110 um2 (2.3% of the core); every cell within 126 um of a spare of each kind | none | none | none | `make check-spares` |
| Metal-only change: cells added, moved, removed, resized, fill included | 0; at most 150 nets rerouted | 0, 0, 0, 0; 34 nets rerouted | trial: 0, 0, 0, 0; 6 nets | | | | sign-off frozen and goals of `signoff/lichinga_sjm_eco.toml` (version 1.3: of the trial's configuration) |
| Masks that the change costs | metal and via layers only | Metal2 to Metal5 and Via1 to Via4; base layers, Metal1 and TopMetal1 equal | | | | | `make gds-layers` |
| Pins and outline | those of version 1.2 | those of 1.3, pin order unchanged | all 514 signal pins in place, pin order file unchanged | | | | `make pin-order`, sign-off rebuilt |
| Port-register skew per port group | <= 0.143 ns (2% of the period) | 0.012 ns | 0.012 ns at most (sample_out) | 0.012 ns | 0.012 ns | 0.008 ns | own port clock check |
| Clock skew, sign-off | none | 0.222 ns | 0.222 ns | 0.217 ns | 0.217 ns | 0.163 ns | sign-off clocks |
| Coverage, lines and branches | >= 90% | 99.7% and 97.0% with the patched bench | 99.6% and 97.0% | 99.6% and 97.0% | 99.6% and 97.0% | 99.6% and 98.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; 27 of 30 at a release; the 2 drawn on the patch's lines caught | 28 of 30, 20 of 20 with the clock-gate activity bench; 27 of 30 at a release | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS, antennas, router | no violation | none; the kit's extra rules also found none (R18) | none; the kit's extra rules also found none | none | none | none | sign-off drc, lvs, antenna, routing, `make extra-drc` |
| Hand-off views | LEF and functional Liberty equal to a rebuild | equal, the chain list among them | equal | equal | equal | equal | sign-off rebuilt, `make top-timing` |
| Scan | 16 chains, 15 on clk, 1 on cfg_clk | 16 chains, 9,907 flip-flops, the flag on chain 5 | 16 chains, 9,906 flip-flops shifted without error; 276 idle spare flip-flops off the chains | 9,906 | 9,874 | 9,866 | own scan shift simulation, floorplan check |
| Outputs equal to the version before | every output, every cycle, or the change named | every locked bench run beside 1.3: only STATUS bit 6 after a masked set differs (10 words); 3 of 3 unit proofs with the flag cut | equal to 1.2: every run, 3 of 3 proofs (R15) | | | | `make release-compare` |

The power target is missed by 0.6 mW. The plan's Power section gives the steps that lowered the power of version 1.1, each measured on a routed layout, and what limits the rest. The spares draw leakage only. The cell count is over the requirements' estimate, with no function cut or padded (plan, section "Size"). The IR drop rests on the assumed chip grid given in the integration notes.

Against version 1.2, the worst functional setup path lost 0.21 ns. It is now in the spectrum engine, from the engine's sample register into the MAC lane's real accumulator, where the launching leaf of the engine's gated clock arrives 0.134 ns after the capturing one. Both layouts place the same netlist, and the spares' fixed blocks shift the placement around them. The plan's section "Cost against release 1.2" compares the two figure by figure.

## What is open

Nothing fails against the specification. These points are written down for the reader:

- The spare cells serve no function until a patch uses them, while the requirements ask that every cell serve the function. They are kept on purpose, for changes after tape-out, and are counted apart by every check that counts cells or flip-flops.
- The workload power is 70.6 mW against the 70 mW aimed at from version 1.1; version 1.4 adds 7 uW.
- Mutant 22 keeps the capture schedule's clock gate open while no capture runs, which changes power only. The clock-gate activity bench (`tests/gate_activity/`, an extra bench of the sign-off configuration) catches it, but the sign-off command leaves extra benches out at a release, so there it survives (`tb/pending`). The lost resets of the MAC lane's `imag_product` and of control's `ctl_spec_rd_req` survive from version 1.0, argued cycle by cycle in run R06's record without a formal proof.
- The grid supplies 2 to 5 groups near any point of the logic. A change of the size of version 1.2's patch (about 337 spare cells) cannot be made from it in metal and needs new base masks (plan, section "What the grid can supply").
- Version 1.4 used a spare flip-flop, clocked at a leaf of the core tree; no patch has yet used a spare clock gate, whose procedure (plan, section "Functional patch") is checked only by the floorplan check's cases. The patch script mends hold misses with spare delay cells but no setup or slew miss, which would need a spare buffer placed by hand in the script (plan, section "Release 1.4: the masked-over status bit in metal").
- The flag's tie cell `spare_c10_r09_tiehi_0` drives a net with no load, since the flag's `RESET_B` left it; an open tie output drops the cell from the written netlist, which sign-off counts as a removed cell.
- The antenna jumpers of the metal-only route are exercised only where an antenna occurs; no failure case makes one.
- Of 31 other draws of the mutants check on version 1.4's patched copy, tried to find draws that land on the patch's lines, draws 6, 18 and 25 fall below the bar of 26 of 30 (25 of 30; draw 6 also 15 of 20 in control) on survivors in the RTL of version 1.3, such as the lost resets of `update_valid` and `difference_valid`; the default draw, which sign-off uses, passes with 28 of 30.
- MASKED_OVER is read directly, so after a set it can read 1 one cycle before bit 5 (ALARM), a registered copy, would for an unmasked phase (interface, section "Address map").
- The cells are timed with the flow platform's copy of the library (revision 0.1.3), which sign-off reads. The kit's newer revision 0.1.4 reads about 0.2 ns less setup slack on the same layout (plan, section "Cell library and correlation").
- After reset in functional mode, `scan_out` of some chains stays unknown, since they end on flip-flops without a reset.

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, checks that elaboration refuses three MAC lanes, runs the sign-off command's lock, design, bench, coverage and mutants checks, synthesizes, floorplans and places the design with its scan chains and spare groups, proves the placed netlist equal to the RTL, runs the sign-off command's early constraint checks on the placed DEF, and runs the project's own checks: floorplan, pin order, scan targets and spares, the scan shift simulation, the four-state reset check and the clock-gate activity bench, each also seen to fail on a bad input. It also lints version 1.4's patched copy, runs the same sign-off checks on `signoff/lichinga_sjm_eco.toml`, and runs the masked_over run of the patched bench with its six failure cases.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | the synthesized netlist and a cell report by unit (`build/synth/`) |
| `make floorplan place cts route eco final gds` | the layout stages, each a database in `build/pnr/`; `place` adds the spare groups, and `eco` repairs the routed database on extracted wires |
| `make signoff` | version 1.3's layout from a clean checkout to GDS and views, version 1.4's patch on it, the sign-off command on both configurations and every own check; `SIGNOFF_FLAGS=--release` or `--record` is passed on |
| `make eco-src`, `make eco-synth` | the patched copies of version 1.4's RTL, model and testbench (`build/eco/src/`), and their synthesis |
| `make eco-final`, `make eco-views` | version 1.4's patch on the final database of version 1.3 (`eco/masked_over.tcl`), the ECO stage in its metal-only setting, the final database, GDS and views (`build/eco/`) |
| `make eco-checks` | the own checks on version 1.4's layout, which `make signoff` runs, among them `make gds-layers` (the masks that the change costs) and `make release-compare` |
| `make masked-over`, `make eco-mutants-patch` | the masked_over run of the patched bench and its failure cases, and the mutants drawn on the patch's lines |
| `make eco-extra-drc` | the kit's extra DRC rules on version 1.4's GDS |
| `make metal-eco`, `make metal-eco-bad`, `make metal-eco-added-bad` | the ECO stage's metal-only setting on the unchanged start, and stopping on a hold miss and on an added cell |
| `make check-spares`, `make utilization` | the spare groups of the final DEF and their reach, and the routed utilization with and without them |
| `make extra-drc` | the kit's extra DRC rules on the final GDS |
| `make views` | the hand-off views: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by mode |
| `make top-timing` | the LEF and functional Liberty timed in an empty top at both corners |
| `make pin-order` | the pin order file `doc/pin_order.csv`, checked against the final DEF |
| `make bench`, `make gate-activity` | every run of the locked testbench on the RTL, and the clock-gate activity bench |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make release-compare` | release 1.4, the patched copy that `make eco-src` writes, against release 1.3 in `rtl/` (`tests/release_compare/README.rst`) |
| `make clock-tree-report`, `make stage-cells` | the clock trees of the final layout, and the cells that each layout stage added |
| `make lane-figures`, `make power-by-unit` | the latency of every lane and the power by unit, from the last sign-off run |
| `make readme-picture`, `make eco-picture`, `make spare-picture` | the pictures above, and the grid of version 1.3 alone |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes. The layout runs with 4 threads, and results repeat exactly at that count.

## Rebuilding a release

Each release is rebuilt from its commit in a fresh clone with an empty `build/` folder:

    git clone REPOSITORY lichinga_sjm && cd lichinga_sjm
    git checkout COMMIT
    make signoff SIGNOFF_FLAGS=--release

For version 1.4 use commit 62eaf46 (the commits after it add the records of R19 and R20 and documents); `make signoff` there rebuilds version 1.3 from its locked files, checks its final DEF against R15's, makes version 1.4's patch on it and signs off both, and `make eco-extra-drc` adds the kit's extra DRC rules on version 1.4's GDS. Use commit 1a21d89 for version 1.3 alone, and also run `make metal-trial-signoff SIGNOFF_FLAGS=--release` and `make extra-drc` there; 21a7cb9 for version 1.2, 17348c1 for version 1.1 and d8d30ec for version 1.0. At version 1.2's commit, `make signoff` rebuilds version 1.1 from its frozen files, checks it against R09's layout, applies the ECO and signs off both. The release flag has the sign-off command compare the rebuilt figures with the `runs/signoff.csv` of that commit, so each release is judged against its own record (R18 for version 1.4, R15 for version 1.3, R13 for version 1.2, R09 for version 1.1, R06 for version 1.0). Version 1.0 times its cells with the kit's Liberty and extracts with the layout tool's own extractor, as it did when it was released. All need the same installed tools, whose versions `tools/README.rst` lists. At 4 layout threads and 8 sign-off jobs, the recorded run of version 1.4 with its own checks took 47 minutes (run R18), a rebuild of version 1.3 alone 21 minutes and its trial 16 more (run R17), and one of version 1.2 46 minutes (run R14).

## What it needs

- The sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. All commands and options of those tools are kept in `tools/`.
- OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator and Python 3.
- The IHP SG13G2 PDK at `PDK_ROOT` and the OpenROAD flow's IHP platform at `FLOW_HOME` (its technology LEF, which the sign-off command reads too).

## Documents

- `doc/interface.rst`: ports, registers, packets, resets, test and spare cells, and the outcome of requests that meet.
- `doc/plan.rst`: the plan, with the derived floorplan, pins, clocking, budgets, size, power by unit, the ECO procedure, the metal-only setting, the spare groups and the releases.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: the integration guide: views, pins, power, clocks, port budgets, scan and the sustained-run figures.
- `runs/README.rst`: the run table and records.
- `tests/release_compare/README.rst`: the comparison of release 1.4 with release 1.3; `tests/gate_activity/README.rst`: the clock-gate activity bench.
