# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm. It is hardened as one flat macro on IHP SG13G2 at 140 MHz, with eight 256x32 SRAMs, and configured over two 32-bit packet streams on a 50 MHz clock.

**Version 1.0**, released at commit d8d30ec. The release run R07 was made from commit d0d144e, and the commits after it add only its record and corrections of the documents. The repository holds no release tag, so a release is named by its commit.

<img src="doc/images/layout.png" width="320" alt="Routed layout: the lane band above, the SRAM rows below with the spectrum engine between them">

The picture shows the routed block of run R06 without its signal wires and fill (`make readme-picture`): the capture banks and spectrum banks in two columns at the south, the spectrum engine and capture switch between them, the lane band of sixteen phases above, and the port register columns along the west and east edges.

**Status: signed off and released.** The sign-off command gave SIGNOFF PASS on the full-size design in run R06 (commit fedc634: 30 checks passed, frozen, levels, faults and record not applicable), which recorded the figures below, and again at the release bars in run R07 (commit d0d144e), rebuilt from a clean checkout with an empty build folder: 31 checks passed, the record check among them, and the final DEF was byte for byte that of R06. The project's own checks passed on both layouts. The RTL is frozen at commit 9f4384c and the outline at 1,565.76 x 2,037.42 um, which the locked limits now hold as a goal. Nothing stands in `tb/pending`, the project's one list of open items. This block is one flat level, so flat timing across a hierarchy has nothing to join and no script is written for it.

## Targets and results

All figures come from run R06 (commit fedc634), which R07 rebuilt with the same figures, unless named otherwise. The run records are in `runs/`.

| Target | Specification | Measured | Checked by |
|---|---|---|---|
| Setup, core clock 7.142 ns at 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.869 ns (func), +3.364 ns (shift) | sign-off slack |
| Hold, slow, typical and fast corners, 50 ps uncertainty | slack >= 0 | +0.125 ns at the fast corner | sign-off slack |
| Port budgets: samples 2.9 / 3.2 ns, skew port 3.2 ns, alarm 3.6 ns, packets 10 ns | met | met, port skew 0.074 ns | sign-off sdc, slack, clocks |
| Pass-through latency, every phase | <= 4 cycles, one value | 4 on all 16 lanes, RTL and final netlist | bench and gatesim workload, `make lane-figures` |
| Dropped residuals, three back-to-back captures | 0 | 0, RTL and final netlist | bench and gatesim workload, sign-off goals |
| Capture window | <= 256 cycles | 256 | bench workload, sign-off goals |
| Transform time x MAC lanes | <= 131,600 cycles | 131,083 (one lane, 0.94 ms) | bench workload, sign-off goals |
| Die area, fixed at RTL freeze | 3,190,000 to 3,190,200 um2 | 3,190,111 um2 (1,565.76 x 2,037.42 um) | sign-off goals |
| Static IR drop per rail | <= 3% | 0.075% (0.90 mV), fed from an assumed 100 um chip TopMetal2 grid | sign-off ir |
| Power at the typical corner, workload | plan estimate 40 mW | 81.1 mW | sign-off power, `make power-by-unit` |
| Cells (synthesized) | estimate 31,000, ceiling 62,000 | 49,867 with one MAC lane | sign-off size, R01 |
| Utilization at the start | 46% | 46.1% at the floorplan, 49.9% routed | own floorplan check, sign-off placement |
| Port-register skew per port group | <= 0.143 ns (2% of the period) | 0.008 ns at most (sample_out) | own port clock check |
| Coverage, lines and branches | >= 90% | 99.6% and 98.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | sign-off mutants |
| DRC, LVS, antennas, router | no violation | none | sign-off drc, lvs, antenna, routing |
| Hand-off views | LEF and functional Liberty equal to a rebuild | equal | sign-off rebuilt, `make top-timing` |
| Scan | 16 chains, 15 on clk, 1 on cfg_clk | 16 chains, 9,866 flip-flops shifted without error | own scan shift simulation |

The cell count is over the requirements' estimate, with no function cut or padded. The plan's Size section gives the count by unit and the causes. With one MAC lane a transform takes 0.94 ms, twice the 0.47 ms of the planned two lanes, within the specification's bound of 131,600 cycles for one lane. The power is twice the plan's estimate, and the plan's Power section explains it by unit: 57% of it is the clock of 9,866 flip-flops. The IR drop rests on the assumed chip grid given in the integration notes.

## What is open

Nothing is open against the specification. These points are written down for the reader:

- Two mutants survive, the lost resets of the MAC lane's `imag_product` and of control's `ctl_spec_rd_req`. Run R06's record argues cycle by cycle why no reset of any length can show them. No formal proof was run.
- The ECO stage has no metal-only mode and the layout holds no spare cells. The plan's section "Engineering changes" gives the procedure and what spares would cost.
- The views and the flow time the cells with the PDK's Liberty, and sign-off with the flow platform's copy, so the views are a little pessimistic (integration notes, section "Views").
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
| `make release-compare` | the current RTL against release 1.0, by proof and by every bench run side by side (`tests/release_compare/README.rst`) |
| `make lane-figures`, `make power-by-unit` | the latency of every lane and the power by unit, from the last sign-off run |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes. The layout runs with 4 threads, and results repeat exactly at that count.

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
