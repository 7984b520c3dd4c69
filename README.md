# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm that a per-phase mask can hold off. It is hardened as one flat macro on IHP SG13G2 at 140 MHz, with eight 256x32 SRAMs, and configured over two 32-bit packet streams on a 50 MHz clock.

**Version 1.2**, released at the commit that adds the record of its release run R14, which was made from commit 21a7cb9, adds ALARM_MASK at address 0x000F: while bit p is set, phase p never raises the alarm. It was made as a functional ECO on the frozen layout of version 1.1, so the RTL, constraints, testbench and layout scripts of version 1.1 stay as they were, and the change is a set of patches in `eco/` and the ECO script `eco/alarm_mask.tcl`. The ECO added 201 cells to the final database of version 1.1 and moved, removed or resized none of its cells, and the outline, ports and all 514 signal pins are those of version 1.1. The layout has no spare cells, so on silicon of version 1.1 this change needs new base masks as well as metal masks. Version 1.1 was released at commit 4b656b0, with its release run R11 made from commit 17348c1, and version 1.0 at commit d8d30ec, with R07 made from commit d0d144e. The repository holds no release tags, so a release is named by its commit (section "Rebuilding a release").

<img src="doc/images/layout.png" width="320" alt="Routed layout of version 1.1: the lane band above, the SRAM rows below with the spectrum engine between them"> <img src="doc/images/eco_cells.png" width="246" alt="The cells that the ECO of version 1.2 added, in red for the patch and blue for the ECO stage">

The left picture shows the routed block of run R09 (version 1.1) without its signal wires and fill (`make readme-picture`): the capture banks and spectrum banks in two columns at the south, the spectrum engine and capture switch between them, the lane band of sixteen phases above, and the port register columns along the west and east edges. The right one marks the cells that the ECO of version 1.2 added (`make eco-picture`, run R13): the mask register beside the register file in control, its per-transform copy beside the spectrum engine's alarm logic, and the request-word multiplexers beside the request FIFO. `doc/images/eco_cells_crop.png` shows them larger.

**Status: signed off.** Run R13 (commit 0b98359, `make signoff SIGNOFF_FLAGS=--record`) gave SIGNOFF PASS for both sign-off configurations: `signoff/lichinga_sjm.toml` on the rebuilt layout of version 1.1 (30 checks passed), and `signoff/lichinga_sjm_eco.toml` on the ECO layout of version 1.2 (31 checks passed, the frozen check among them). It wrote the figures below to `runs/signoff.csv`. Every own check passed on the ECO layout, and the rebuilt layout of version 1.1 was byte for byte that of R09. Run R14 (commit 21a7cb9) rebuilt both from a clean checkout with an empty build folder and gave SIGNOFF PASS for both configurations at the release bars, each with its record check (39 of 39 figures within 2% of R13's), and the final DEF of version 1.2 was byte for byte that of R13. The outline is 1,565.76 x 2,037.42 um, which the locked limits hold as a goal. `tb/pending` lists one mutant survivor and one missing test, neither of which fails a check (section "What is open"). This block is one flat level, so flat timing across a hierarchy has nothing to join and no script is written for it.

## Targets and results

The figures of version 1.2 come from run R13 (commit 0b98359), those of version 1.1 from run R09 (commit d7e5aa8) and those of version 1.0 from run R06 (commit fedc634). The run records are in `runs/`.

| Target | Specification | Version 1.2 | Version 1.1 | Version 1.0 | Checked by |
|---|---|---|---|---|---|
| Setup, core clock 7.142 ns at 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.849 ns (func), +3.048 ns (shift) | +0.849 ns, +3.067 ns | +0.869 ns, +3.364 ns | sign-off slack |
| Hold, slow, typical and fast corners, 50 ps uncertainty | slack >= 0 | +0.075 ns at the fast corner | +0.075 ns | +0.125 ns | sign-off slack |
| Port budgets: samples 2.9 / 3.2 ns, skew port 3.2 ns, alarm 3.6 ns, packets 10 ns | met | met, port skew 0.085 ns | met, 0.082 ns | met, 0.074 ns | sign-off sdc, slack, clocks |
| Pass-through latency, every phase | <= 4 cycles, one value | 4 on all 16 lanes, RTL and final netlist | the same | the same | bench and gatesim workload, `make eco-lane-figures` |
| Dropped residuals, three back-to-back captures | 0 | 0, RTL and final netlist | 0 | 0 | bench and gatesim workload, sign-off goals |
| Capture window | <= 256 cycles | 256 | 256 | 256 | bench workload, sign-off goals |
| Transform time x MAC lanes | <= 131,600 cycles | 131,083 (one lane, 0.94 ms) | the same | the same | bench workload, sign-off goals |
| Die area, fixed at RTL freeze | 3,190,000 to 3,190,200 um2 | 3,190,111 um2 (1,565.76 x 2,037.42 um) | the same | the same | sign-off goals |
| Static IR drop per rail | <= 3% | 0.075% (0.90 mV), fed from an assumed 100 um chip TopMetal2 grid | 0.075% | 0.075% | sign-off ir |
| Power at the typical corner, workload | 70 mW from version 1.1 | 71.7 mW, missed by 1.7 mW | 71.6 mW | 81.1 mW | sign-off power, `make eco-power-by-unit` |
| Cells (synthesized) | estimate 31,000, ceiling 62,000 | 49,150 with one MAC lane | 48,980 | 49,867 | sign-off size |
| ECO: cells added, fill aside | <= 300 | 201 (181 by the patch, 20 by the ECO stage) | | | sign-off frozen and goals |
| ECO: cells of version 1.1 moved or removed | 0 | 0 moved, 0 removed, 0 resized | | | sign-off frozen and goals |
| ECO: nets rerouted | <= 1,000 | 526 | | | sign-off frozen and goals |
| ECO: ports, placement, pins, pin order, outline of version 1.1 | unchanged | unchanged | | | sign-off frozen, `make eco-pin-order` |
| Port-register skew per port group | <= 0.143 ns (2% of the period) | 0.012 ns at most (sample_out) | 0.012 ns | 0.008 ns | own port clock check |
| Clock skew, sign-off | none | 0.217 ns | 0.217 ns | 0.163 ns | sign-off clocks |
| Coverage, lines and branches | >= 90% | 99.6% and 97.0% | 99.6% and 97.0% | 99.6% and 98.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 27 of 30, 20 of 20; all 3 mutants on the patch's lines in three draws caught | 27 of 30, 20 of 20 | 28 of 30, 20 of 20 | sign-off mutants, `make eco-mutants-patch` |
| DRC, LVS, antennas, router | no violation | none | none; the kit's extra rules also found none (R10) | none | sign-off drc, lvs, antenna, routing |
| Hand-off views | LEF and functional Liberty equal to a rebuild | equal; all 514 signal pins where version 1.1 has them | equal | equal | sign-off rebuilt, `make eco-top-timing` |
| Scan | 16 chains, 15 on clk, 1 on cfg_clk | 16 chains, 9,906 flip-flops shifted without error | 9,874 | 9,866 | own scan shift simulation |
| Outputs equal to version 1.1 while ALARM_MASK stays 0 | every output, every cycle | every locked bench run side by side, the one expected difference named; 3 of 3 unit proofs | equal to version 1.0 | | `make eco-compare` |

The power target is missed by 1.7 mW, 0.04 mW of it the mask's. The plan's Power section gives the steps that lowered the power of version 1.1, each measured on a routed layout, and what limits the rest: the fit lanes' datapath and the pass-through work on every sample, and the spectrum engine runs transforms back to back. The cell count is over the requirements' estimate, with no function cut or padded (plan, section "Size"). The IR drop rests on the assumed chip grid given in the integration notes.

Version 1.2 loses 19 ps of shift-mode setup against version 1.1, on the worst shift path, whose nets in control carry the coupling of new wires routed beside them (run R13's record). Every other timing figure equals that of version 1.1.

## What is open

Nothing fails against the specification. These points are written down for the reader:

- The workload power is 71.7 mW against the 70 mW aimed at from version 1.1.
- Three mutants survive, the same as in version 1.1. Survivor 22 keeps the capture schedule's clock gate open while no capture runs, which changes power only, and no bench run can see it without reaching inside the design (`tb/pending`, with the gate-activity test that it would need). The lost resets of the MAC lane's `imag_product` and of control's `ctl_spec_rd_req` survive from version 1.0, argued cycle by cycle in run R06's record without a formal proof.
- The default draw of mutants puts one mutant on the patch's lines, which a proof shows to change no output. Two more draws of the same check (`make eco-mutants-patch`) put three there, and all three are caught.
- Equality with version 1.1: `sjm_spectrum` is proved equal with the mask held at 0, and `sjm_control` for every output that the mask does not reach and for reads when no write packet arrives. Its response words after a write packet, and the top module's one new wire, rest on the bench runs side by side. No proof of the whole design was attempted, since that of version 1.1 against 1.0 did not decide.
- The ECO's layout has no spare cells, so on silicon of version 1.1 the change needs new base masks. The ECO stage has no metal-only mode (plan, section "Engineering changes").
- The netlist comparison that names the changed points stops at the first output that differs, so it names the 16 bits of ALARM_PHASES and `cfg_out_data`, and the other changed registers come from reading the change (plan, section "Release 1.2: the per-phase alarm mask").
- The cells are timed with the flow platform's copy of the library (revision 0.1.3), which sign-off reads. The kit's newer revision 0.1.4 reads about 0.2 ns less setup slack on the same layout (plan, section "Cell library and correlation").
- The ECO stage reads the setup of the `alarm` output at the fast corner 0.053 ns below sign-off in version 1.1, because with both corners in one session the constraints refer the output budget to a register chosen by the slow corner's clock arrivals.
- After reset in functional mode, `scan_out` of five chains stays unknown, since they end on flip-flops without a reset.
- The kit's extra DRC rules were run on the layout of version 1.1 only (R10), not on that of version 1.2.

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, checks that elaboration refuses three MAC lanes, runs the sign-off command's lock, design, bench, coverage and mutants checks, synthesizes, floorplans and places the design with its scan chains, proves the placed netlist equal to the RTL, runs the sign-off command's early constraint checks on the placed DEF, and runs the project's own checks: floorplan, pin order and scan targets, the scan shift simulation and the four-state reset check, each also seen to fail on a bad input. It then applies the patches of version 1.2 to copies under `build/eco/src/`, lints the patched RTL and runs the ECO configuration's lock, design, bench, coverage and mutants checks on them.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | the synthesized netlist and a cell report by unit (`build/synth/`) |
| `make floorplan place cts route eco final gds` | the layout stages of version 1.1, each a database in `build/pnr/`; `eco` repairs the routed database on extracted wires |
| `make signoff` | version 1.1 from a clean checkout to GDS and its views, the ECO of version 1.2 and its views, both sign-off configurations and every own check on the ECO layout; `SIGNOFF_FLAGS=--release` or `--record` is passed on |
| `make eco-src`, `make eco-synth` | the patched copies of the RTL, model and testbench, and their synthesis (`build/eco/`) |
| `make eco-diff` | the frozen netlist compared with the new one, naming the points that differ |
| `make eco-final`, `make eco-views` | the ECO on the final database of version 1.1, the ECO stage, GDS and views (`build/eco/pnr/`, `build/eco/views/`) |
| `make eco-checks` | every own check on the ECO layout, and the check that the rebuilt start is R09's layout |
| `make eco-compare` | version 1.2 against version 1.1 by every locked bench run side by side and unit by unit (`tests/eco_compare/README.rst`) |
| `make eco-mutants-patch`, `make eco-picture`, `make eco-cones` | mutants on the patch's lines, the picture of the new cells, and the size of a patch copied from the new netlist |
| `make views` | the hand-off views of version 1.1: GDS, LEF, Liberty by mode and corner, netlist, SPEF, SDC by mode |
| `make top-timing` | the LEF and functional Liberty timed in an empty top at both corners |
| `make pin-order` | the pin order file `doc/pin_order.csv`, checked against the final DEF |
| `make bench` | every bench run of the locked testbench on the RTL of version 1.1 |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized and placed netlists with the RTL |
| `make release-compare` | the RTL of version 1.1 against release 1.0 (`tests/release_compare/README.rst`); needs the repository's history back to commit 9f4384c |
| `make clock-tree-report`, `make stage-cells` | the clock trees of the final layout, and the cells that each layout stage added |
| `make lane-figures`, `make power-by-unit` | the latency of every lane and the power by unit, from the last sign-off run |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes. The layout runs with 4 threads, and results repeat exactly at that count.

## Rebuilding a release

Each release is rebuilt from its commit in a fresh clone with an empty `build/` folder:

    git clone REPOSITORY lichinga_sjm && cd lichinga_sjm
    git checkout COMMIT
    make signoff SIGNOFF_FLAGS=--release

Use commit 21a7cb9 for version 1.2 (the commits after it add the record of R14, corrections of the documents, and a failure case for the floorplan check's trace of the scan enable through inverters, run on R14's layout), 17348c1 for version 1.1 and d8d30ec for version 1.0. At version 1.2's commit, `make signoff` rebuilds version 1.1 from its frozen files, checks it against R09's layout, applies the ECO and signs off both. The release flag has the sign-off command compare the rebuilt figures with the `runs/signoff.csv` of that commit, so each release is judged against its own record (R13 for version 1.2, R09 for version 1.1, R06 for version 1.0). Version 1.0 times its cells with the kit's Liberty and extracts with the layout tool's own extractor, as it did when it was released. All need the same installed tools, whose versions `tools/README.rst` lists. At 4 layout threads and 8 sign-off jobs, a whole rebuild of version 1.2 took 46 minutes (run R14), and one of version 1.1 alone 17 minutes (run R11).

## What it needs

- The sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. All commands and options of those tools are kept in `tools/`.
- OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator and Python 3.
- The IHP SG13G2 PDK at `PDK_ROOT` and the OpenROAD flow's IHP platform at `FLOW_HOME` (its technology LEF, which the sign-off command reads too).

## Documents

- `doc/interface.rst`: ports, registers, packets, resets and the outcome of requests that meet.
- `doc/plan.rst`: the plan, with the derived floorplan, pins, clocking, budgets, size, power by unit, the ECO procedure and the ECO of version 1.2.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: the integration guide: views, pins, power, clocks, port budgets, scan and the sustained-run figures.
- `runs/README.rst`: the run table and records.
- `eco/`: the patches of version 1.2 and the ECO script; `tests/eco_compare/README.rst`: its comparison with version 1.1.
