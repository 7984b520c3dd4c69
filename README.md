# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm. It is hardened as one flat macro on IHP SG13G2 at 140 MHz, with eight 256x32 SRAMs, and configured over two 32-bit packet streams on a 50 MHz clock.

<img src="doc/images/layout.png" width="320" alt="Routed layout: the lane band above, the SRAM rows below with the spectrum engine between them">

The picture shows the routed block without its signal wires and fill (`make readme-picture`): the capture banks and spectrum banks in two columns at the south, the spectrum engine and capture switch between them, and the lane band of sixteen phases above.

**Status: signed off at commit 4de0f13.** The sign-off command gave SIGNOFF PASS on the full-size design (run R04: 29 checks passed, frozen, rebuilt, levels, faults and record not applicable), and the project's own checks passed on the same layout. The RTL is frozen at commit 9f4384c and the outline at 1,565.76 x 2,037.42 um. Nothing stands in `tb/pending`, the project's one list of open items. This block is one flat level, so flat timing across a hierarchy has nothing to join and no script is written for it.

## Targets and results

All figures come from run R04 (commit 4de0f13) unless named otherwise. The run records are in `runs/`.

| Target | Specification | Measured | Checked by |
|---|---|---|---|
| Setup, core clock 7.142 ns at 1.08 V, 125 C, 5% OCV, 0.21 ns uncertainty | slack >= 0 | +0.800 ns (func), +2.596 ns (shift) | sign-off slack |
| Hold, slow, typical and fast corners, 50 ps uncertainty | slack >= 0 | +0.072 ns at the fast corner | sign-off slack |
| Port budgets: samples 2.9 / 3.2 ns, skew port 3.2 ns, alarm 3.6 ns, packets 10 ns | met | met, port skew 0.097 ns | sign-off sdc, slack, clocks |
| Pass-through latency, every phase | <= 4 cycles, one value | 4 on all 16 phases | bench workload |
| Dropped residuals in a full-rate capture | 0 | 0 | bench workload |
| Capture window | <= 256 cycles | 256 | bench workload |
| Transform time x MAC lanes | <= 131,600 cycles | 131,083 (one lane, 0.94 ms) | bench workload, sign-off goals |
| Static IR drop per rail | <= 3% | 0.097% (1.16 mV), fed from an assumed 100 um chip TopMetal2 grid | sign-off ir |
| Power at the typical corner, workload | plan estimate 40 mW | 81.8 mW | sign-off power |
| Cells (synthesized) | estimate 31,000, ceiling 62,000 | 49,867 with one MAC lane | sign-off size, R01 |
| Utilization at the start | 46% | 46.1% at the floorplan, 49.7% routed | own floorplan check, sign-off placement |
| Port-register skew per port group | <= 0.143 ns (2% of the period) | 0.137 ns at most (sample_in) | own port clock check |
| Coverage, lines and branches | >= 90% | 99.6% and 98.5% | sign-off coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | sign-off mutants |
| DRC, LVS, antennas, router | no violation | none | sign-off drc, lvs, antenna, routing |
| Scan | 16 chains, 15 on clk, 1 on cfg_clk | 16 chains, 9,866 flip-flops shifted without error | own scan shift simulation |

The cell count is 61% over the requirements' estimate, with no function cut or padded. The plan's Size section gives the count by unit and the causes. With one MAC lane a transform takes 0.94 ms, twice the 0.47 ms of the planned two lanes, within the specification's bound of 131,600 cycles for one lane. The power is twice the plan's estimate, mostly in the 9,866 flip-flops and their clock trees. The IR drop rests on the assumed chip grid given in the integration notes.

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, checks that elaboration refuses three MAC lanes, runs the sign-off command's lock, design, bench, coverage and mutants checks, synthesizes, floorplans and places the design with its scan chains, proves the placed netlist equal to the RTL, runs the sign-off command's early constraint checks on the placed DEF, and runs the project's own checks: floorplan and scan targets, the scan shift simulation and the four-state reset check, each also seen to fail on a bad input.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | the synthesized netlist and a cell report by unit (`build/synth/`) |
| `make floorplan place cts route final gds` | the layout stages, each a database in `build/pnr/` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's checks |
| `make views` | the hand-off views: GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC |
| `make bench` | every bench run in the simulator |
| `make equivalence`, `make equivalence-place` | equivalence of the synthesized and placed netlists with the RTL |

`build/` may be a link to a folder elsewhere. Stages are redone when the content of their inputs changes.

## What it needs

- The sign-off command `signoff`, which is the project's sign-off: only its verdict SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, which also says which tool runs each step. All commands and options of those tools are kept in `tools/`.
- OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator and Python 3.
- The IHP SG13G2 PDK at `PDK_ROOT` and the OpenROAD flow's IHP platform at `FLOW_HOME` (its technology LEF, which the sign-off command reads too).

## Documents

- `doc/interface.rst`: ports, registers, packets, resets and the outcome of requests that meet.
- `doc/plan.rst`: the plan, with the derived floorplan, clocking, budgets and the size by unit.
- `doc/design_review.rst`: the review table.
- `doc/integration.rst`: integration notes.
- `runs/README.rst`: the run table and records.
