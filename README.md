# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm that a per-phase mask can hold off. It is one flat macro on IHP SG13G2 with eight 256x32 SRAMs, configured over two 32-bit packet streams on a 50 MHz clock, and signed off at 140 MHz, the specification's core clock, and at 160 MHz.

**Version 3.0** adds a memory self-test of the eight SRAMs through their own test ports, started and read over the packet streams (COMMAND bit 3, SELF_TEST at 0x0016), and lays the macro out again on both outlines of version 2.1: the standard die of 1,565.76 x 2,037.42 um and the compact die of 1,420.32 x 1,848.42 um (82.3% of the area). Pins, pin order, layers, grades and limits are those of version 2.1. The test takes 5,127 cycles, 36.6 us at 140 MHz and 32.0 us at 160 MHz, and names each failing bank (`doc/integration.rst`, section "Memory self-test").

<img src="doc/images/layout.png" width="480" alt="Routed layouts of both outlines at one scale: standard (left) and compact (right), the SRAM columns at the south, the lane band above">

Both routed layouts of version 3.0 at one scale (`make readme-picture`, run R41): standard left, compact right.

**Status: signed off on both outlines at both grades, with two own checks failing.** The release run R42 rebuilt version 3.0 from a clean clone of commit bb39b0b with an empty build folder (`make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`, 105 minutes, ended 19:20:35 UTC on 2026-12-24): SIGNOFF PASS at the release bars for all four configurations of `signoff/`, each record check 39 of 39 against run R41's record, both final DEFs byte for byte those of R41, and the kit's extra DRC rules on both GDS with 0 markers. Two of the project's own checks failed and stay open: `make release-compare`, whose proof of the top against version 2.1 does not decide, and `make gated-clock-skew` on the compact outline (0.0689 ns against the own bound of 0.05 ns). Every other own check passed (`runs/r42_release_3_0.rst`). `tb/pending` lists one mutant, which fails no check.

## Targets and results

Figures come from run R41 (layouts of commit 7c536f6, recorded at 6f6600b), with version 2.1's in parentheses where they changed (R34 standard, R37 compact). Earlier versions are in `doc/releases.rst` and the run records in `runs/`.

| Target | Specification | Standard, 140 MHz | Standard, 160 MHz | Compact, 140 MHz | Compact, 160 MHz |
|---|---|---|---|---|---|
| Setup, slow corner, func / shift | >= 0 | +1.114 / +3.151 ns | +0.223 / +2.151 ns | +1.149 / +2.922 ns | +0.257 / +1.922 ns |
| Setup of the self-test's paths | >= 0 | +1.896 ns | +1.004 ns | +2.373 ns | +1.481 ns |
| Hold, fast corner | >= 0 | +0.028 ns (+0.038) | the same | +0.062 ns (+0.055) | the same |
| Port-register skew | <= 2% of the period | 0.015 ns | the same | 0.014 ns | the same |
| Engine's gated branch | none (own bound 0.05 ns) | 0.030 ns | the same | 0.069 ns, over | the same |
| Latency, dropped residuals, capture | 4 cycles, 0, 256 | 4, 0, 256 | the same | the same | the same |
| Transform, `MAC_LANES` = 1 | 0.47 ms with two lanes (cycles x `MAC_LANES` <= 131,600) | 131,083 cycles, 0.94 ms | 131,083 cycles, 0.82 ms | 131,083 cycles, 0.94 ms | 131,083 cycles, 0.82 ms |
| Die area | locked per outline | 3,190,111 um2 | the same | 2,625,348 um2 | the same |
| Utilization at sign-off | 46% at the start | 52.0% | the same | 63.1% | the same |
| Power, workload, test idle | 70 mW aimed at | 70.08 mW (70.20) | 80.00 mW (80.10) | 71.04 mW (70.73) | 81.10 mW (80.75) |
| Power, self-test running | none | 99.5 mW | 113.5 mW | 100.4 mW | 114.5 mW |
| Static IR drop, workload / self-test | <= 3% | 0.056% / 0.45% | 0.064% / 0.51% | 0.065% / 0.45% | 0.075% / 0.51% |
| Cells synthesized / placed | estimate 31,000 | 50,926 / 65,483 | the same | 50,926 / 64,222 | the same |
| Clock tree of `clk` | none | 1,996 buffers, 10 levels, 1.789 ns | the same | 2,314 buffers, 9 levels, 1.535 ns | the same |
| Coverage, lines / branches, own bench | >= 90% | 99.5 / 97.1% | the same | the same | the same |
| Mutants, all / control | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | the same | the same | the same |
| Memory self-test | every bank, both grades | 5,127 cycles; 16 fault runs each fail their bank alone | the same | the same | the same |
| DRC, LVS, antennas, router, extra DRC | none | none | the same GDS | none | the same GDS |
| Spares; scan chains | plan: groups on 100 um; 16 chains | 276; 9,964 flops | the same | 228; 9,964 flops | the same |

## What is open

Nothing fails against the locked limits. Each point below is detailed in the plan (`doc/plan.rst`), section "Open items", unless another section is named.

- The compact outline starts at 58.9% utilization with its spares, against the requirements' 46% ("Compact outline").
- The clock latency is 1.789 ns on the standard outline, where the tree builder made 10 levels (8 in version 2.1), and 1.535 ns on the compact one.
- Power with the self-test idle is 70.08 and 71.04 mW at 140 MHz, over the 70 mW aimed at; the requirements set none at 160 MHz.
- Hold at the fast corner is thin on the standard outline, +0.028 ns on the SRAM write side.
- On the standard outline 24 SRAM read registers stand behind a keep-out, up to 33.8 um from their pins.
- On the compact outline the spectrum engine's gated branch spreads 0.0689 ns, over the own bound of 0.05 ns (`make gated-clock-skew`); sign-off's clock checks pass.
- The spare cells serve no function until a patch uses them, and a large patch cannot be made in metal.
- The self-test misses coupling between equal-parity bits of a word and does not reach the macros' functional port; its fault runs run in CI, not in sign-off's bench ("Memory self-test").
- `make release-compare` fails: the top's proof against version 2.1 does not decide, and 36 bench runs side by side with no difference stand for it (`tests/release_compare/README.rst`).
- MASKED_OVER can read 1 a cycle before the alarm bit would.
- The cells are timed with library revision 0.1.3; revision 0.1.4 reads about 0.2 ns less setup slack.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, places both outlines, proves both placed netlists equal to the RTL, and runs the early checks, the self-test's fault runs, the project's own checks with their failure cases and the proofs, side by side (`build/ci_times.txt` gives each step's time). `make signoff` lays out both outlines to GDS and runs the four configurations of `signoff/` one at a time, with every own check and the kit's extra DRC rules; `make signoff OUTLINE=compact` runs the compact outline alone. Every target is listed in `doc/make_targets.rst`.

## Rebuilding a release

Rebuild a release from its commit in a fresh clone with an empty `build/` folder:

    git clone REPOSITORY lichinga_sjm && cd lichinga_sjm && git checkout COMMIT
    make signoff SIGNOFF_FLAGS=--release

For version 3.0 use commit bb39b0b (R42); the release flag compares each configuration with `runs/signoff.csv` (R41), and the run took 105 minutes at 4 layout threads and 10 sign-off jobs. Versions 1.0 to 2.1, their commits and what else each needs are listed in `doc/releases.rst`.

## What it needs

- The sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools of `tools/README.rst`, which holds their commands and options.
- OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator, Yosys and Python 3, the IHP SG13G2 PDK at `PDK_ROOT` and the OpenROAD flow's IHP platform at `FLOW_HOME`.

## Documents

`doc/interface.rst` (ports, registers, packets, the memory self-test, resets, test), `doc/plan.rst` (floorplans of both outlines, clocking, budgets, power, the ECO stage and spares, the memory self-test and the open items), `doc/design_review.rst`, `doc/integration.rst` (views, pins, power, scan and the self-test's procedure), `doc/make_targets.rst`, `doc/releases.rst` (what each release changed) and `runs/README.rst` (the run table and CI's times).
