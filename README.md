# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm that a per-phase mask can hold off. It is one flat macro on IHP SG13G2 with eight 256x32 SRAMs, configured over two 32-bit packet streams on a 50 MHz clock, and signed off at 140 MHz, the specification's core clock, and at 160 MHz.

**Version 2.1** keeps version 2.0's RTL, pins, layers, grades and limits and delivers the macro on two outlines: the standard die of 1,565.76 x 2,037.42 um, whose layout is version 2.0's byte for byte, and a compact die of 1,420.32 x 1,848.42 um (82.3% of the area) for the next die of the product family.

<img src="doc/images/layout.png" width="480" alt="Routed layouts of both outlines at one scale: standard (left) and compact (right), the SRAM columns at the south, the lane band above">

Both routed layouts at one scale (`make readme-picture`): standard (R34) left, compact (R37) right.

**Status: signed off on both outlines at both grades.** Release 2.0's record run R34 signs off the standard outline, and run R37 (commit 388897f, `make signoff OUTLINE=compact SIGNOFF_FLAGS=--record`) gave SIGNOFF PASS for `signoff/lichinga_sjm_compact.toml` (30 checks) and `signoff/lichinga_sjm_compact_160.toml` (29). The release run R39 rebuilt both outlines from a clean checkout of commit a8f5491 with an empty build folder (`make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release`): SIGNOFF PASS at the release bars for all four configurations, each record check 39 of 39, both final DEFs byte for byte those of R34 and R37, and every own check of both outlines with the kit's extra DRC rules on both GDS (0 markers). It ended at 08:56:38 UTC on 2026-12-24, before this commit; two failure cases of the compact outline that it left out ran after it in the same clone (`runs/r39_release_2_1.rst`). `tb/pending` lists one mutant, which fails no check.

## Targets and results

Standard-outline figures come from run R34 (commit c14ff35), compact-outline figures from run R37 (commit 388897f). Earlier versions are in `doc/releases.rst` and the run records in `runs/`.

| Target | Specification | Standard, 140 MHz | Standard, 160 MHz | Compact, 140 MHz | Compact, 160 MHz |
|---|---|---|---|---|---|
| Setup, slow corner, func / shift | >= 0 | +1.282 / +3.098 ns | +0.390 / +2.098 ns | +1.240 / +3.138 ns | +0.348 / +2.138 ns |
| Hold, fast corner | >= 0 | +0.038 ns | +0.038 ns | +0.055 ns | +0.055 ns |
| Port budgets; port skew | met | met; 0.072 ns | met | met; 0.068 ns | met |
| Port-register skew | <= 2% of the period | 0.013 ns | 0.013 ns | 0.010 ns | 0.010 ns |
| Latency, dropped residuals, capture, transform | 4 cycles, 0, 256, 131,600 | 4, 0, 256, 131,083 | the same | the same | the same |
| Die area | locked per outline | 3,190,111 um2 | the same | 2,625,348 um2 | the same |
| Starting utilization | 46% | 46.3% | the same | 56.6%, 58.9% with spares | the same |
| Static IR drop | <= 3% | 0.066% | 0.076% | 0.091% | 0.103% |
| Power, typical corner, workload | 70 mW aimed at | 70.2 mW | 80.1 mW | 70.7 mW | 80.7 mW |
| Cells synthesized / placed | estimate 31,000 | 50,122 / 64,340 | the same | 50,122 / 63,432 | the same |
| Clock tree of `clk` | none | 1,987 buffers, 1.576 ns, skew 0.158 ns | the same | 2,025 buffers, 1.559 ns, skew 0.192 ns | the same |
| Engine's gated branch | none (own bound 0.05 ns) | 0.050 ns | the same | 0.041 ns | the same |
| SRAM read registers | plan: within 20 um of `A_DOUT` | 240 of 256 (16 within 34 um) | the same | 256 of 256 (17.4 um) | the same |
| Coverage, lines / branches | >= 90% | 99.65 / 97.29% | the same | the same | the same |
| Mutants, all / control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | 28, 19 | 28, 20 | 28, 19 |
| DRC, LVS, antennas, router, extra DRC | none | none | the same GDS | none | the same GDS |
| Spares; reach | plan: groups on 100 um | 276; 127 um | the same | 228; 118 um | the same |
| Views, scan chains, pin order | rebuilt equal; 16 chains; fixed | equal; 9,907 flops; `doc/pin_order.csv` | the same | equal; 9,907 flops; same order | the same |

## What is open

Nothing fails against the locked limits. Each point below is detailed in the plan (`doc/plan.rst`), section "Open items", unless another section is named.

- The compact outline starts at 58.9% utilization with its spares, against the requirements' 46% ("Compact outline").
- The clock latency is 1.576 ns on the standard outline and 1.559 ns on the compact one, above release 1.4's 1.451 ns.
- Power is 70.2 and 70.7 mW at 140 MHz, over the 70 mW aimed at; the requirements set none at 160 MHz.
- Hold at the fast corner is thin on the standard outline, +0.038 ns on the SRAM write side.
- On the standard outline 16 SRAM read registers stand 23 to 34 um from their pins, behind a keep-out.
- The spare cells serve no function until a patch uses them, and a large patch cannot be made in metal.
- Two mutants that only unit benches catch are not proved unreachable from the ports.
- MASKED_OVER can read 1 a cycle before the alarm bit would.
- The cells are timed with library revision 0.1.3; revision 0.1.4 reads about 0.2 ns less setup slack.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, places both outlines, and runs the early checks, the project's own checks with their failure cases and the proofs, side by side (`build/ci_times.txt` gives each step's time). `make signoff` lays out both outlines to GDS and runs the four configurations of `signoff/` one at a time, with every own check and the kit's extra DRC rules; `make signoff OUTLINE=compact` runs the compact outline alone. Every target is listed in `doc/make_targets.rst`.

## Rebuilding a release

Rebuild a release from its commit in a fresh clone with an empty `build/` folder:

    git clone REPOSITORY lichinga_sjm && cd lichinga_sjm && git checkout COMMIT
    make signoff SIGNOFF_FLAGS=--release

For version 2.1 use commit d5ba2d2, which differs from R39's commit only in running those two failure cases; the release flag compares each configuration with `runs/signoff.csv` (R34, R37), and the run took 109 minutes at 4 layout threads and 8 sign-off jobs (R39). Versions 1.0 to 2.0, their commits and what else each needs are listed in `doc/releases.rst`.

## What it needs

- The sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools of `tools/README.rst`, which holds their commands and options.
- OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator, Yosys and Python 3, the IHP SG13G2 PDK at `PDK_ROOT` and the OpenROAD flow's IHP platform at `FLOW_HOME`.

## Documents

`doc/interface.rst` (ports, registers, packets, resets, test), `doc/plan.rst` (floorplans of both outlines, clocking, budgets, power, the ECO stage and spares, and the open items), `doc/design_review.rst`, `doc/integration.rst` (views, pins, power and scan of each outline), `doc/make_targets.rst`, `doc/releases.rst` (what each release changed) and `runs/README.rst` (the run table and CI's times).
