# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm. It is hardened as one flat macro on IHP SG13G2 at 140 MHz, with eight 256x32 SRAMs, and configured over two 32-bit packet streams on a 50 MHz clock.

**Version 1.1**, released at the commit that adds the record of its release run R11, which was made from commit 17348c1. It lowers the workload power from 81.1 to 71.6 mW with the function, formats, ports, pin positions and outline of version 1.0. Version 1.0 was released at commit d8d30ec, with its release run R07 made from commit d0d144e. The repository holds no release tags, so a release is named by its commit (section "Rebuilding a release").

<img src="doc/images/layout.png" width="320" alt="Routed layout: the lane band above, the SRAM rows below with the spectrum engine between them">

The picture shows the routed block of run R09 without its signal wires and fill (`make readme-picture`): the capture banks and spectrum banks in two columns at the south, the spectrum engine and capture switch between them, the lane band of sixteen phases above, and the port register columns along the west and east edges.

**Status: signed off.** The sign-off command gave SIGNOFF PASS on version 1.1 in run R09 (commit d7e5aa8: 30 checks passed; frozen, levels, faults and record not applicable), which recorded the figures below in `runs/signoff.csv`. It gave SIGNOFF PASS again at the release bars in run R11 (commit 17348c1), rebuilt from a clean checkout with an empty build folder: 30 checks passed, the record check among them, and the final DEF was byte for byte that of R09. The project's own checks passed on both layouts. The outline is 1,565.76 x 2,037.42 um, which the locked limits hold as a goal. `tb/pending` lists one new mutant survivor and one missing test, neither of which fails a check (section "What is open"). This block is one flat level, so flat timing across a hierarchy has nothing to join and no script is written for it.

## Targets and results

All figures of version 1.1 come from run R09 (commit d7e5aa8) unless named otherwise, and those of version 1.0 from run R06 (commit fedc634). The run records are in `runs/`.

| Target | Specification | Version 1.1 | Version 1.0 | Checked by |
|---|---|---|---|---|
| Setup, core clock 7.142 ns at 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.849 ns (func), +3.067 ns (shift) | +0.869 ns, +3.364 ns | sign-off slack |
| Hold, slow, typical and fast corners, 50 ps uncertainty | slack >= 0 | +0.075 ns at the fast corner | +0.125 ns | sign-off slack |
| Port budgets: samples 2.9 / 3.2 ns, skew port 3.2 ns, alarm 3.6 ns, packets 10 ns | met | met, port skew 0.082 ns | met, 0.074 ns | sign-off sdc, slack, clocks |
| Pass-through latency, every phase | <= 4 cycles, one value | 4 on all 16 lanes, RTL and final netlist | the same | bench and gatesim workload, `make lane-figures` |
| Dropped residuals, three back-to-back captures | 0 | 0, RTL and final netlist | 0 | bench and gatesim workload, sign-off goals |
| Capture window | <= 256 cycles | 256 | 256 | bench workload, sign-off goals |
| Transform time x MAC lanes | <= 131,600 cycles | 131,083 (one lane, 0.94 ms) | the same | bench workload, sign-off goals |
| Die area, fixed at RTL freeze | 3,190,000 to 3,190,200 um2 | 3,190,111 um2 (1,565.76 x 2,037.42 um) | the same | sign-off goals |
| Static IR drop per rail | <= 3% | 0.075% (0.90 mV), fed from an assumed 100 um chip TopMetal2 grid | 0.075% | sign-off ir |
| Power at the typical corner, workload | 70 mW for version 1.1 | 71.6 mW, missed by 1.6 mW | 81.1 mW | sign-off power, `make power-by-unit` |
| Cells (synthesized) | estimate 31,000, ceiling 62,000 | 48,980 with one MAC lane | 49,867 | sign-off size |
| Utilization | 46% at the start | 45.9% at the floorplan, 49.3% routed | 46.1%, 49.9% | own floorplan check, sign-off placement |
| Port-register skew per port group | <= 0.143 ns (2% of the period) | 0.012 ns at most (sample_out) | 0.008 ns | own port clock check |
| Coverage, lines and branches | >= 90% | 99.6% and 97.0% | 99.6% and 98.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS, antennas, router | no violation | none; the kit's extra rules also found none (R10) | none | sign-off drc, lvs, antenna, routing |
| Hand-off views | LEF and functional Liberty equal to a rebuild | equal; all 514 signal pins where version 1.0 has them | equal | sign-off rebuilt, `make top-timing` |
| Scan | 16 chains, 15 on clk, 1 on cfg_clk | 16 chains, 9,874 flip-flops shifted without error | 9,866 | own scan shift simulation |
| Outputs equal to version 1.0 | every output, every cycle | every bench run side by side; 7 of 7 changed units proved with the SRAM read gates open | | `make release-compare`, `make release-compare-units` |

The power target of version 1.1 is missed by 1.6 mW. The plan's Power section gives the steps that lowered the power, each measured on a routed layout, and what limits the rest: the fit lanes' datapath and the pass-through work on every sample, and the spectrum engine runs transforms back to back. The cell count is over the requirements' estimate, with no function cut or padded (plan, section "Size"). The IR drop rests on the assumed chip grid given in the integration notes.

Version 1.1 gives up margin in three places, each explained at its cause in run R09's record. Hold at the fast corner is 0.050 ns lower because the ECO stage no longer pads every endpoint to 0.08 ns (plan, section "Hold margin"). Shift-mode setup is 0.30 ns lower on the request FIFO's words, which now hang behind clock gates. Branch coverage is 1.5 points lower on the new gating branches, and one mutant fewer is caught.

## What is open

Nothing fails against the specification. These points are written down for the reader:

- The workload power is 71.6 mW against the 70 mW aimed at for version 1.1.
- Three mutants survive. Survivor 22 is new: it keeps the capture schedule's clock gate open while no capture runs, which changes power only, and no bench run can see it (`tb/pending`, with the gate-activity test that it would need). The lost resets of the MAC lane's `imag_product` and of control's `ctl_spec_rd_req` survive from version 1.0, argued cycle by cycle in run R06's record without a formal proof.
- Equality with version 1.0: the proof of the whole design from reset did not decide within 20 minutes. The proof unit by unit decides every changed unit with the SRAM read gates held open, and the gated read-data registers are shown by the nine bench runs side by side only, since the SRAMs are black boxes to the proof.
- The cells are timed with the flow platform's copy of the library (revision 0.1.3), which sign-off reads. The kit's newer revision 0.1.4 reads about 0.2 ns less setup slack on the same layout (plan, section "Cell library and correlation").
- The ECO stage reads one check, the setup of the `alarm` output at the fast corner, 0.053 ns below sign-off, because with both corners in one session the constraints refer the output budget to a register chosen by the slow corner's clock arrivals. Every other check agrees within 1 ps.
- The ECO stage has no metal-only mode and the layout holds no spare cells (plan, section "Engineering changes").
- After reset in functional mode, `scan_out` of five chains stays unknown, since they end on flip-flops without a reset.

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, checks that elaboration refuses three MAC lanes, runs the sign-off command's lock, design, bench, coverage and mutants checks, synthesizes, floorplans and places the design with its scan chains, proves the placed netlist equal to the RTL, runs the sign-off command's early constraint checks on the placed DEF, and runs the project's own checks: floorplan, pin order and scan targets, the scan shift simulation and the four-state reset check, each also seen to fail on a bad input.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | the synthesized netlist and a cell report by unit (`build/synth/`) |
| `make floorplan place cts route eco final gds` | the layout stages, each a database in `build/pnr/`; `eco` repairs the routed database on extracted wires |
| `make signoff` | every stage from a clean checkout to GDS, the views, the sign-off command and every own check; `SIGNOFF_FLAGS=--release` or `--record` is passed on |
| `make views` | the hand-off views: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by mode |
| `make top-timing` | the LEF and functional Liberty timed in an empty top at both corners |
| `make pin-order` | the pin order file `doc/pin_order.csv`, checked against the final DEF |
| `make bench` | every bench run in the simulator |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make release-compare` | the current RTL against release 1.0, unit by unit by proof and by every bench run side by side (`tests/release_compare/README.rst`); needs the repository's history back to commit 9f4384c |
| `make release-compare-units` | each changed unit proved equal to its release 1.0 version from reset |
| `make clock-tree-report`, `make stage-cells` | the clock trees of the final layout, and the cells that each layout stage added |
| `make lane-figures`, `make power-by-unit` | the latency of every lane and the power by unit, from the last sign-off run |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes. The layout runs with 4 threads, and results repeat exactly at that count.

## Rebuilding a release

Each release is rebuilt from its commit in a fresh clone with an empty `build/` folder:

    git clone REPOSITORY lichinga_sjm && cd lichinga_sjm
    git checkout COMMIT
    make signoff SIGNOFF_FLAGS=--release

Use commit 17348c1 for version 1.1 (the commits after it add only the record of R11 and corrections of the documents) and d8d30ec for version 1.0. The release flag has the sign-off command compare the rebuilt figures with the `runs/signoff.csv` of that commit, so each release is judged against its own record (R09 for version 1.1, R06 for version 1.0). Version 1.0 times its cells with the kit's Liberty and extracts with the layout tool's own extractor, as it did when it was released. Both need the same installed tools, whose versions `tools/README.rst` lists. A whole rebuild of version 1.1 took 17 minutes at 4 layout threads and 8 sign-off jobs (run R11).

## What it needs

- The sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. All commands and options of those tools are kept in `tools/`.
- OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator and Python 3.
- The IHP SG13G2 PDK at `PDK_ROOT` and the OpenROAD flow's IHP platform at `FLOW_HOME` (its technology LEF, which the sign-off command reads too).

## Documents

- `doc/interface.rst`: ports, registers, packets, resets and the outcome of requests that meet.
- `doc/plan.rst`: the plan, with the derived floorplan, pins, clocking, budgets, size, power by unit and the ECO procedure.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: the integration guide: views, pins, power, clocks, port budgets, scan and the sustained-run figures.
- `runs/README.rst`: the run table and records.
