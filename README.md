# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm that a per-phase mask can hold off. It is hardened as one flat macro on IHP SG13G2 at 140 MHz, with eight 256x32 SRAMs, and configured over two 32-bit packet streams on a 50 MHz clock.

**Version 1.3**, released at the commit that adds the record of its release run R17, which was made from commit 1a21d89, is the next base spin after version 1.2. It has the function of version 1.2, with ALARM_MASK (address 0x000F) now in the RTL, and is laid out again from the RTL with 276 groups of spare cells on a 100 um grid, so that a later change can be made in the metal layers alone. Its ECO stage has a metal-only setting, tried once on its final database with a change that keeps the function. The outline and all 514 signal pins are those of version 1.2, and the pin order file is unchanged. Version 1.2 was released at commit f524978, which adds the record of its release run R14, made from commit 21a7cb9, version 1.1 at commit 4b656b0 (R11 from 17348c1) and version 1.0 at commit d8d30ec (R07 from d0d144e). The repository holds no release tags, so a release is named by its commit (section "Rebuilding a release").

<img src="doc/images/layout.png" width="320" alt="Routed layout of version 1.3: the lane band above, the SRAM rows below with the spectrum engine between them, and the spare groups as short white bars"> <img src="doc/images/spares.png" width="246" alt="The spare groups of version 1.3 in orange, with the two spares that the metal-only trial connects in red">

The left picture shows the routed block of run R15 (`make readme-picture`): the capture banks and spectrum banks in two columns at the south, the spectrum engine and capture switch between them, the lane band of sixteen phases above, the port register columns along the west and east edges, and the spare groups as short bars on their grid. The right one marks every spare cell in orange and the two that the metal-only trial connects in red (`make spare-picture`); `doc/images/spares_crop.png` shows 400 um around the first of them.

**Status: signed off.** Run R15 (commit ef404d6, `make signoff SIGNOFF_FLAGS=--record`) gave SIGNOFF PASS for `signoff/lichinga_sjm.toml` on the layout of version 1.3 (30 checks passed) and wrote its figures to `runs/signoff.csv`, and every own check passed on the same layout. Run R15's second part (`make metal-trial-signoff SIGNOFF_FLAGS=--record`) gave SIGNOFF PASS for the metal-only trial's configuration `signoff/lichinga_sjm_metal.toml`, whose frozen check found no cell added, moved, removed or resized, fill included. The kit's extra DRC rules found nothing on the layout of version 1.3 (run R15, `make extra-drc`). Run R17 (commit 1a21d89) rebuilt both from a clean checkout with an empty build folder and gave SIGNOFF PASS for both configurations at the release bars, each with its record check (39 of 39 and 40 of 40 figures within 2% of R15's), every own check passing, and both final DEFs byte for byte those of R15. The first release run, R16, stopped in one failure case of an own check that named a clock net of an earlier layout, fixed in commit 1a21d89. `tb/pending` lists one mutant survivor, which does not fail a check (section "What is open"). This block is one flat level, so flat timing across a hierarchy has nothing to join and no script is written for it.

## Targets and results

The figures of version 1.3 come from run R15 (commit ef404d6), those of version 1.2 from run R13 (commit 0b98359), those of version 1.1 from run R09 (commit d7e5aa8) and those of version 1.0 from run R06 (commit fedc634). The run records are in `runs/`.

| Target | Specification | Version 1.3 | Version 1.2 | Version 1.1 | Version 1.0 | Checked by |
|---|---|---|---|---|---|---|
| Setup, core clock 7.142 ns at 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.637 ns (func), +2.952 ns (shift) | +0.849 ns, +3.048 ns | +0.849 ns, +3.067 ns | +0.869 ns, +3.364 ns | sign-off slack |
| Hold, slow, typical and fast corners, 50 ps uncertainty | slack >= 0 | +0.079 ns at the fast corner | +0.075 ns | +0.075 ns | +0.125 ns | sign-off slack |
| Port budgets: samples 2.9 / 3.2 ns, skew port 3.2 ns, alarm 3.6 ns, packets 10 ns | met | met, port skew 0.065 ns | met, 0.085 ns | met, 0.082 ns | met, 0.074 ns | sign-off sdc, slack, clocks |
| Pass-through latency, every phase | <= 4 cycles, one value | 4 on all 16 lanes, RTL and final netlist | the same | the same | the same | bench and gatesim workload, `make lane-figures` |
| Dropped residuals, three back-to-back captures | 0 | 0, RTL and final netlist | 0 | 0 | 0 | bench and gatesim workload, sign-off goals |
| Capture window | <= 256 cycles | 256 | 256 | 256 | 256 | bench workload, sign-off goals |
| Transform time x MAC lanes | <= 131,600 cycles | 131,083 (one lane, 0.94 ms) | the same | the same | the same | bench workload, sign-off goals |
| Die area, fixed at RTL freeze | 3,190,000 to 3,190,200 um2 | 3,190,111 um2 (1,565.76 x 2,037.42 um) | the same | the same | the same | sign-off goals |
| Static IR drop per rail | <= 3% | 0.091% (1.09 mV), fed from an assumed 100 um chip TopMetal2 grid | 0.075% | 0.075% | 0.075% | sign-off ir |
| Power at the typical corner, workload | 70 mW from version 1.1 | 70.6 mW, missed by 0.6 mW | 71.7 mW | 71.6 mW | 81.1 mW | sign-off power, `make power-by-unit` |
| Cells (synthesized) | estimate 31,000, ceiling 62,000 | 49,150 with one MAC lane | 49,150 | 48,980 | 49,867 | sign-off size |
| Spare cells | groups on about 100 x 100 um | 276 groups, 4,968 cells, 71,110 um2 (2.3% of the core); every cell within 126 um of a spare of each kind | none | none | none | `make check-spares` |
| Metal-only trial: cells added, moved, removed, resized, fill included | 0 | 0, 0, 0, 0; 6 nets rerouted | | | | sign-off frozen and goals of `signoff/lichinga_sjm_metal.toml` |
| Pins and outline | those of version 1.2 | all 514 signal pins in place, pin order file unchanged | | | | `make pin-order`, sign-off rebuilt |
| Port-register skew per port group | <= 0.143 ns (2% of the period) | 0.012 ns at most (sample_out) | 0.012 ns | 0.012 ns | 0.008 ns | own port clock check |
| Clock skew, sign-off | none | 0.222 ns | 0.217 ns | 0.217 ns | 0.163 ns | sign-off clocks |
| Coverage, lines and branches | >= 90% | 99.6% and 97.0% | 99.6% and 97.0% | 99.6% and 97.0% | 99.6% and 98.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 with the clock-gate activity bench; 27 of 30 at a release | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS, antennas, router | no violation | none; the kit's extra rules also found none | none | none | none | sign-off drc, lvs, antenna, routing, `make extra-drc` |
| Hand-off views | LEF and functional Liberty equal to a rebuild | equal | equal | equal | equal | sign-off rebuilt, `make top-timing` |
| Scan | 16 chains, 15 on clk, 1 on cfg_clk | 16 chains, 9,906 flip-flops shifted without error; 276 idle spare flip-flops off the chains | 9,906 | 9,874 | 9,866 | own scan shift simulation, floorplan check |
| Outputs equal to version 1.2 | every output, every cycle | every locked bench run side by side; 3 of 3 unit proofs, the top among them | | | | `make release-compare` |

The power target is missed by 0.6 mW. The plan's Power section gives the steps that lowered the power of version 1.1, each measured on a routed layout, and what limits the rest. The spares draw leakage only. The cell count is over the requirements' estimate, with no function cut or padded (plan, section "Size"). The IR drop rests on the assumed chip grid given in the integration notes.

Against version 1.2, the worst functional setup path lost 0.21 ns. It is now in the spectrum engine, from the engine's sample register into the MAC lane's real accumulator, where the launching leaf of the engine's gated clock arrives 0.134 ns after the capturing one. Both layouts place the same netlist, and the spares' fixed blocks shift the placement around them. The plan's section "Cost against release 1.2" compares the two figure by figure.

## What is open

Nothing fails against the specification. These points are written down for the reader:

- The spare cells serve no function until a patch uses them, while the requirements ask that every cell serve the function. They are kept on purpose, for changes after tape-out, and are counted apart by every check that counts cells or flip-flops.
- The workload power is 70.6 mW against the 70 mW aimed at from version 1.1.
- Mutant 22 keeps the capture schedule's clock gate open while no capture runs, which changes power only. The clock-gate activity bench (`tests/gate_activity/`, an extra bench of the sign-off configuration) catches it, but the sign-off command leaves extra benches out at a release, so there it survives (`tb/pending`). The lost resets of the MAC lane's `imag_product` and of control's `ctl_spec_rd_req` survive from version 1.0, argued cycle by cycle in run R06's record without a formal proof.
- The grid supplies 2 to 5 groups near any point of the logic. A change of the size of version 1.2's patch (about 337 spare cells) cannot be made from it in metal and needs new base masks (plan, section "What the grid can supply").
- The metal-only trial used a spare buffer and a spare delay cell. No patch has yet used a spare flip-flop or clock gate, so the procedure for them (plan, section "Functional patch") has been checked by the floorplan check's cases, not by a patch.
- The cells are timed with the flow platform's copy of the library (revision 0.1.3), which sign-off reads. The kit's newer revision 0.1.4 reads about 0.2 ns less setup slack on the same layout (plan, section "Cell library and correlation").
- After reset in functional mode, `scan_out` of some chains stays unknown, since they end on flip-flops without a reset.

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, checks that elaboration refuses three MAC lanes, runs the sign-off command's lock, design, bench, coverage and mutants checks, synthesizes, floorplans and places the design with its scan chains and spare groups, proves the placed netlist equal to the RTL, runs the sign-off command's early constraint checks on the placed DEF, and runs the project's own checks: floorplan, pin order, scan targets and spares, the scan shift simulation, the four-state reset check and the clock-gate activity bench, each also seen to fail on a bad input.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | the synthesized netlist and a cell report by unit (`build/synth/`) |
| `make floorplan place cts route eco final gds` | the layout stages, each a database in `build/pnr/`; `place` adds the spare groups, and `eco` repairs the routed database on extracted wires |
| `make signoff` | the layout from a clean checkout to GDS and its views, the sign-off command and every own check; `SIGNOFF_FLAGS=--release` or `--record` is passed on |
| `make metal-trial`, `make metal-trial-signoff` | the metal-only trial on the final database (`build/metal/pnr/`), and its sign-off with the own checks of the metal-only stage |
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
| `make readme-picture`, `make spare-picture` | the two pictures above |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes. The layout runs with 4 threads, and results repeat exactly at that count.

## Rebuilding a release

Each release is rebuilt from its commit in a fresh clone with an empty `build/` folder:

    git clone REPOSITORY lichinga_sjm && cd lichinga_sjm
    git checkout COMMIT
    make signoff SIGNOFF_FLAGS=--release

For version 1.3 also run `make metal-trial-signoff SIGNOFF_FLAGS=--release` and `make extra-drc`. Use commit 1a21d89 for version 1.3 (the commit after it adds the record of R17), 21a7cb9 for version 1.2, 17348c1 for version 1.1 and d8d30ec for version 1.0. At version 1.2's commit, `make signoff` rebuilds version 1.1 from its frozen files, checks it against R09's layout, applies the ECO and signs off both. The release flag has the sign-off command compare the rebuilt figures with the `runs/signoff.csv` of that commit, so each release is judged against its own record (R15 for version 1.3, R13 for version 1.2, R09 for version 1.1, R06 for version 1.0). Version 1.0 times its cells with the kit's Liberty and extracts with the layout tool's own extractor, as it did when it was released. All need the same installed tools, whose versions `tools/README.rst` lists. At 4 layout threads and 8 sign-off jobs, a whole rebuild of version 1.3 with its own checks took 21 minutes and its metal-only trial 16 more (run R17), and one of version 1.2 46 minutes (run R14).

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
