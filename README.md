# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm that a per-phase mask can hold off. It is one flat macro on IHP SG13G2 with eight 256x32 SRAMs, configured over two 32-bit packet streams on a 50 MHz clock, and signed off at 140 MHz, the specification's core clock, and at 160 MHz.

**Version 3.1** keeps the RTL, pins and standard outline of version 3.0, which added a memory self-test of the eight SRAMs through their own test ports, started and read over the packet streams (COMMAND bit 3, SELF_TEST at 0x0016). It lays the compact outline out again with the spectrum engine's gated clock branch built within its bound, and proves the top equal to version 2.1 while the self-test is idle. The standard die is 1,565.76 x 2,037.42 um and the compact die 1,420.32 x 1,848.42 um (82.3% of the area). Pins, pin order, layers, grades and limits are those of version 2.1. The test takes 5,127 cycles, 36.6 us at 140 MHz and 32.0 us at 160 MHz, and names each failing bank (`doc/integration.rst`, section "Memory self-test").

<img src="doc/images/layout.png" width="480" alt="Routed layouts of both outlines at one scale: standard (left) and compact (right), the SRAM columns at the south, the lane band above">

Both routed layouts of version 3.1 at one scale (`make readme-picture`, the layouts of runs R41 and R44): standard left, compact right.

**Status: signed off on both outlines at both grades.** The release run R45 rebuilt version 3.1 from a clean clone of commit 8534c8c with an empty build folder (`make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`, 102 minutes, ended 07:04:09 UTC on 2026-12-25): SIGNOFF PASS at the release bars for all four configurations of `signoff/`, each record check 39 of 39 (R41's record for the standard outline, R44's for the compact one), both final DEFs byte for byte those of R41 and R44, and every own check passed with its failure cases failing as they must, among them `make release-compare`, whose proofs of every changed unit and the top against version 2.1 decide, and `make gated-clock-skew` on both outlines (0.030 and 0.020 ns against the own bound of 0.05 ns). The kit's extra DRC rules found 0 markers on both GDS (`runs/r45_release_3_1.rst`). `tb/pending` lists one mutant, which fails no check.

## Targets and results

The standard outline's figures come from run R41 (layout of commit 7c536f6, recorded at 6f6600b) and the compact outline's from run R44 (layout of commit a56d611), Version 3.0's compact figures (R41) stand beside them in `runs/r44_release_3_1_record.rst`, and in parentheses here for hold, the engine's branch and power. Earlier versions are in `doc/releases.rst` and the run records in `runs/`.

| Target | Specification | Standard, 140 MHz | Standard, 160 MHz | Compact, 140 MHz | Compact, 160 MHz |
|---|---|---|---|---|---|
| Setup, slow corner, func / shift | >= 0 | +1.114 / +3.151 ns | +0.223 / +2.151 ns | +1.136 / +3.296 ns | +0.244 / +2.296 ns |
| Setup of the self-test's paths | >= 0 | +1.896 ns | +1.004 ns | +2.204 ns | +1.312 ns |
| Hold, fast corner | >= 0 | +0.028 ns | the same | +0.033 ns (+0.062) | the same |
| Port-register skew | <= 2% of the period | 0.015 ns | the same | 0.014 ns | the same |
| Engine's gated branch | none (own bound 0.05 ns) | 0.030 ns | the same | 0.020 ns (0.069, over) | the same |
| Latency, dropped residuals, capture | 4 cycles, 0, 256 | 4, 0, 256 | the same | the same | the same |
| Transform, `MAC_LANES` = 1 | 0.47 ms with two lanes (cycles x `MAC_LANES` <= 131,600) | 131,083 cycles, 0.94 ms | 131,083 cycles, 0.82 ms | 131,083 cycles, 0.94 ms | 131,083 cycles, 0.82 ms |
| Die area | locked per outline | 3,190,111 um2 | the same | 2,625,348 um2 | the same |
| Utilization at sign-off | 46% at the start | 52.0% | the same | 63.1% | the same |
| Power, workload, test idle | 70 mW aimed at | 70.08 mW | 80.00 mW | 71.26 mW (71.04) | 81.38 mW (81.10) |
| Power, self-test running | none | 99.5 mW | 113.5 mW | 100.5 mW | 114.6 mW |
| Static IR drop, workload / self-test | <= 3% | 0.056% / 0.45% | 0.064% / 0.51% | 0.087% / 0.45% | 0.099% / 0.51% |
| Cells synthesized / placed | estimate 31,000 | 50,926 / 65,483 | the same | 50,926 / 64,270 | the same |
| Clock tree of `clk` | none | 1,996 buffers, 10 levels, 1.789 ns | the same | 2,308 buffers, 9 levels, 1.528 ns | the same |
| Coverage, lines / branches, own bench | >= 90% | 99.5 / 97.1% | the same | the same | the same |
| Mutants, all / control | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | the same | the same | the same |
| Memory self-test | every bank, both grades | 5,127 cycles; 16 fault runs each fail their bank alone | the same | the same | the same |
| DRC, LVS, antennas, router, extra DRC | none | none | the same GDS | none | the same GDS |
| Spares; scan chains | plan: groups on 100 um; 16 chains | 276; 9,964 flops | the same | 228; 9,964 flops | the same |

## What is open

Nothing fails against the locked limits or the project's own checks. Each point below is detailed in the plan (`doc/plan.rst`), section "Open items", unless another section is named.

- The compact outline starts at 59.4% utilization with its spares (R45), against the requirements' 46% ("Compact outline").
- The clock latency is 1.789 ns on the standard outline, where the tree builder made 10 levels (8 in version 2.1), and 1.528 ns on the compact one.
- Power with the self-test idle is 70.08 and 71.26 mW at 140 MHz, over the 70 mW aimed at; the requirements set none at 160 MHz.
- Hold at the fast corner is thin, +0.028 ns on the standard outline's SRAM write side and +0.033 ns on the compact outline's.
- On the standard outline the keep-outs cover 24 SRAM read pins, and 16 read registers stand 23.7 to 33.8 um from their pins (R45).
- The spare cells serve no function until a patch uses them, and a large patch cannot be made in metal.
- The self-test misses coupling between equal-parity bits of a word and does not reach the macros' functional port; its fault runs run in CI, not in sign-off's bench ("Memory self-test").
- The top's proof against version 2.1 holds in functional mode with bit 3 of every request word at 0 and each reset held as the interface requires. A configuration reset too short for the core domain to see can let the core read request words never written since power-up, which the interface's 80 ns rule excludes (`tests/release_compare/README.rst`).
- MASKED_OVER can read 1 a cycle before the alarm bit would.
- The cells are timed with library revision 0.1.3; revision 0.1.4 read about 0.2 ns less setup slack on version 1.1's layout and was not tried since.

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, places both outlines, proves both placed netlists equal to the RTL, and runs the early checks, the self-test's fault runs, the project's own checks with their failure cases and the proofs, side by side (`build/ci_times.txt` gives each step's time). `make signoff` lays out both outlines to GDS and runs the four configurations of `signoff/` one at a time, with every own check and the kit's extra DRC rules; `make signoff OUTLINE=compact` runs the compact outline alone. Every target is listed in `doc/make_targets.rst`.

## Rebuilding a release

Rebuild a release from its commit in a fresh clone with an empty `build/` folder:

    git clone REPOSITORY lichinga_sjm && cd lichinga_sjm && git checkout COMMIT
    make signoff SIGNOFF_FLAGS=--release

For version 3.1 use commit 8534c8c (R45); the release flag compares each configuration with `runs/signoff.csv` (R41 for the standard outline, R44 for the compact one), and the run took 102 minutes at 4 layout threads and 10 sign-off jobs. Versions 1.0 to 3.0, their commits and what else each needs are listed in `doc/releases.rst`.

## What it needs

- The sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools of `tools/README.rst`, which holds their commands and options.
- OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator, Yosys with SymbiYosys and ABC, and Python 3, the IHP SG13G2 PDK at `PDK_ROOT` and the OpenROAD flow's IHP platform at `FLOW_HOME`.

## Documents

`doc/interface.rst` (ports, registers, packets, the memory self-test, resets, test), `doc/plan.rst` (floorplans of both outlines, clocking, budgets, power, the ECO stage and spares, the memory self-test and the open items), `doc/design_review.rst`, `doc/integration.rst` (views, pins, power, scan and the self-test's procedure), `doc/make_targets.rst`, `doc/releases.rst` (what each release changed) and `runs/README.rst` (the run table and CI's times).
