# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm. It is hardened as one flat macro on IHP SG13G2 at 140 MHz, with eight 256x32 SRAMs, and configured over two 32-bit packet streams on a 50 MHz clock.

<img src="doc/images/layout.png" width="320" alt="Routed layout: the lane band above, the SRAM rows below with the spectrum engine between them">

The picture shows the routed block without its signal wires and fill (`make readme-picture`): the capture banks and spectrum banks in two columns at the south, the spectrum engine and capture switch between them, and the lane band of sixteen phases above.

**Status: not signed off.** The RTL, bench, constraints and the flow to GDS exist at full size. The last whole run of the sign-off command is listed under Results with every check that failed, and each open item stands in `signoff/pending` or `tb/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, 5% OCV, 0.21 ns uncertainty | 7.142 ns, setup slack >= 0 | see Results | |
| Hold, all corners | >= 0 | see Results | |
| Pass-through latency, every phase | <= 4 cycles, one value | see Results | |
| Dropped residuals at full rate | 0 | see Results | |
| Capture window | <= 256 cycles | see Results | |
| Transform time x MAC lanes | <= 131,600 cycles | see Results | |
| Static IR drop per rail | <= 3% | see Results | |
| Cells (synthesized) | planned 31,000, ceiling 62,000 | 49,867 with one MAC lane | R01, commit 33870de |
| Utilization at the start | 46% | 46.1% | R02 |
| DRC, LVS | no violation | see Results | |

## Results

See `runs/README.rst` for every run, its figures and the commit it was made from.

## Using the repository

The test command, which CI runs, is

    make ci

It lints the RTL, runs the sign-off command's lock, design and bench checks, synthesizes, floorplans and places the design with its scan chains, proves the placed netlist equal to the RTL, runs the sign-off command's early constraint checks on the placed DEF, and runs the project's own checks: floorplan and scan targets, the scan shift simulation and the four-state reset check, each also seen to fail on a bad input.

Other targets:

| Target | What it builds or checks |
|---|---|
| `make synth` | the synthesized netlist and a cell report by unit (`build/synth/`) |
| `make floorplan place cts route final gds` | the layout stages, each a database in `build/pnr/` |
| `make signoff` | every level from a clean checkout to GDS, the sign-off command and the project's checks |
| `make views` | the hand-off views: GDS, LEF, slow and fast Liberty, netlist, SPEF, SDC |
| `make bench` | every bench run in the simulator |
| `make eqcheck`, `make eqcheck-place` | equivalence of the synthesized and placed netlists with the RTL |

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
