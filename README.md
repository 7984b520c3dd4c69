# Lichinga-SJM

Lichinga-SJM is the sampling-clock skew and jitter monitor of a 16-way time-interleaved ADC. It passes sixteen 12-bit samples a cycle from its west edge to its east edge, four cycles later and unchanged, fits the injected pilot tone in each phase, reports each phase's static skew on the skew port, and keeps averaged jitter spectra of the timing residuals with a band-power alarm that a per-phase mask can hold off. It is one flat macro on IHP SG13G2 with eight 256x32 SRAMs, configured over two 32-bit packet streams on a 50 MHz clock, and signed off at 140 MHz, the specification's core clock, and at 160 MHz.

**Version 3.2** changes one term of the RTL: STATUS bit 0 (CAPTURE_BUSY) now stays 1 from a capture's last write until its transform starts, also while the transform waits for a clear pass, so that from cycle S - 14 of a capture to the end of its transform STATUS bits 0 to 4 are never all 0 (`doc/interface.rst`, section "Address map"). In version 3.1 bit 0 fell a cycle before TRANSFORM_BUSY rose, and a host polling STATUS for idle could take the block as idle just before a transform. This is the one change at the ports; everything else is version 3.1's, which added a memory self-test of the eight SRAMs through their own test ports (COMMAND bit 3, SELF_TEST at 0x0016) in version 3.0. Both outlines were laid out again from the RTL with version 3.1's flow. The standard die is 1,565.76 x 2,037.42 um and the compact die 1,420.32 x 1,848.42 um (82.3% of the area). Pins, pin order, layers, grades and limits are those of version 2.1. The self-test takes 5,127 cycles, 36.6 us at 140 MHz and 32.0 us at 160 MHz, and names each failing bank (`doc/integration.rst`, section "Memory self-test").

<img src="doc/images/layout.png" width="480" alt="Routed layouts of both outlines at one scale: standard (left) and compact (right), the SRAM columns at the south, the lane band above">

Both routed layouts of version 3.2 at one scale (`make readme-picture`, the layouts of run R46): standard left, compact right.

**Status: signed off on both outlines at both grades.** Run R46 laid out both outlines from a clean clone of commit da9996f with an empty build folder and recorded them (`make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record`, 117 minutes, ended 12:53:33 UTC on 2026-12-25): SIGNOFF PASS for all four configurations of `signoff/`, and every own check passed with its failure cases failing as they must, among them `make release-compare`, whose proofs of every changed unit and the top against version 2.1 decide with the one allowed difference of STATUS bit 0, `make bench-busy-edges-bad`, and `make gated-clock-skew` on both outlines (0.030 and 0.029 ns against the own bound of 0.05 ns). The kit's extra DRC rules found 0 markers on both GDS (`runs/r46_release_3_2_record.rst`). The release run R47 then rebuilt version 3.2 from a clean clone of commit 2ee1c9f with an empty build folder (`make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release`, 107 minutes, ended 14:45:34 UTC): SIGNOFF PASS at the release bars for all four configurations, each record check 39 of 39 against R46's record, both final DEFs byte for byte R46's, and every own check passed (`runs/r47_release_3_2.rst`). `tb/pending` lists one mutant, which fails no check.

## Targets and results

Every figure below comes from run R46 (commit da9996f, recorded at 2ee1c9f), from its sign-off reports and own checks, the self-test's power from `make self-test-power` on R46's layouts, and the memory self-test's cycles and fault runs from CI's run on commit 617e101, which holds the same RTL (`make bench-self-test`; sign-off's bench does not run them). Version 3.1's figures are in `runs/r41_release_3_0_record.rst` and `runs/r44_release_3_1_record.rst`; earlier versions are in `doc/releases.rst` and the run records in `runs/`.

| Target | Specification | Standard, 140 MHz | Standard, 160 MHz | Compact, 140 MHz | Compact, 160 MHz |
|---|---|---|---|---|---|
| Setup, slow corner, func / shift | >= 0 | +1.239 / +3.235 ns | +0.347 / +2.235 ns | +1.185 / +2.887 ns | +0.293 / +1.887 ns |
| Setup of the self-test's paths | >= 0 | +2.136 ns | +1.244 ns | +2.077 ns | +1.185 ns |
| Hold, fast corner | >= 0 | +0.057 ns | the same | +0.028 ns | the same |
| Port-register skew | <= 2% of the period | 0.008 ns | the same | 0.010 ns | the same |
| Engine's gated branch | none (own bound 0.05 ns) | 0.030 ns | the same | 0.029 ns | the same |
| Latency, dropped residuals, capture | 4 cycles, 0, 256 | 4, 0, 256 | the same | the same | the same |
| Transform, `MAC_LANES` = 1 | 0.47 ms with two lanes (cycles x `MAC_LANES` <= 131,600) | 131,083 cycles, 0.94 ms | 131,083 cycles, 0.82 ms | 131,083 cycles, 0.94 ms | 131,083 cycles, 0.82 ms |
| Die area | locked per outline | 3,190,111 um2 | the same | 2,625,348 um2 | the same |
| Utilization at sign-off | 46% at the start | 52.2% | the same | 62.9% | the same |
| Power, workload, test idle | 70 mW aimed at | 70.59 mW | 80.62 mW | 70.64 mW | 80.67 mW |
| Power, self-test running | none | 99.8 mW | 113.8 mW | 100.0 mW | 114.0 mW |
| Static IR drop, workload / self-test | <= 3% | 0.057% / 0.45% | 0.066% / 0.51% | 0.093% / 0.44% | 0.107% / 0.51% |
| Cells synthesized / placed | estimate 31,000 | 50,973 / 65,604 | the same | 50,973 / 63,870 | the same |
| Clock tree of `clk` | none | 2,185 buffers, 9 levels, 1.581 ns | the same | 2,016 buffers, 9 levels, 1.560 ns | the same |
| Coverage, lines / branches, own bench | >= 90% | 99.5 / 97.1% | the same | the same | the same |
| Mutants, all / control | 85% of 30, 70% of 20 | 28 of 30, 20 of 20 | the same | the same | the same |
| Memory self-test | every bank, both grades | 5,127 cycles; 16 fault runs each fail their bank alone | the same | the same | the same |
| DRC, LVS, antennas, router, extra DRC | none | none | the same GDS | none | the same GDS |
| Spares; scan chains | plan: groups on 100 um; 16 chains | 276; 9,964 flops | the same | 228; 9,964 flops | the same |

The clock tree's latency is sign-off's mean insertion delay of `clk`; the port-register skew is the largest spread of one group of port registers (either sample column or the skew port) in `make check-port-clocks`; mutants count the design's own bench, which is what binds at a release (with the extra clock-gate activity bench 29 of 30 are caught). Sign-off notes for every configuration that density was not checked and that the SRAMs are black boxes to DRC and LVS, as are they to the extra DRC rules. Its lock check does not apply in a clone without the specification's lock beside it; `signoff lock` in the working tree on commit 0ff9dab passed (LOCK PASS, 0 of 6 locked files missing or changed).

## What is open

Nothing fails against the locked limits or the project's own checks. Each point below is detailed in the plan (`doc/plan.rst`), section "Open items", unless another section is named.

- The compact outline starts at 59.4% utilization with its spares (R46), against the requirements' 46% ("Compact outline").
- The clock latency of `clk` is 1.581 ns on the standard outline and 1.560 ns on the compact one, with 9 levels on both (R46).
- Power with the self-test idle is 70.59 and 70.64 mW at 140 MHz (R46), over the 70 mW aimed at; the requirements set none at 160 MHz.
- Hold at the fast corner is thin on the compact outline, +0.028 ns on its SRAM write side (R46); the standard outline has +0.057 ns.
- On the standard outline the keep-outs cover 24 SRAM read pins, and 16 read registers stand 23.7 to 33.8 um from their pins (R46, read with a copy of the floorplan check that prints each distance).
- The default mutant draw catches 28 of 30 by the design's own bench, which binds at a release; mutant 26 (the capture schedule gate's enable, `tb/pending`) needs the clock-gate activity bench, and mutant 29 (a MAC lane product never reset) survives (R46).
- The spare cells serve no function until a patch uses them, and a large patch cannot be made in metal.
- The self-test misses coupling between equal-parity bits of a word and does not reach the macros' functional port; its fault runs run in CI, not in sign-off's bench ("Memory self-test").
- The top's proof against version 2.1 holds in functional mode with bit 3 of every request word at 0 and each reset held as the interface requires, and reads version 2.1 with its STATUS bit 0 given version 3.2's term. A configuration reset too short for the core domain to see can let the core read request words never written since power-up, which the interface's 80 ns rule excludes. In the bench runs side by side STATUS bit 0 may read 1 wherever version 2.1 shows neither bit 0 nor a transform, and no run of version 2.1's bench reads STATUS in the one cycle before a transform starts; there only the proofs hold bit 0 to its exact term (`tests/release_compare/README.rst`).
- The busy_edges run reads STATUS in every cycle only through a probe that `make bench` compiles in; sign-off's bench may not reach inside the design, so there, and in its mutant and gate-level runs, the run judges its STATUS reads at the ports alone, which catch a one-cycle fault only when a read falls in that cycle. In the clear-pass case the 3 or 4 cycles in which the decoder takes the restart write are not seen by the probe (`tests/bench/README.rst`).
- MASKED_OVER can read 1 a cycle before the alarm bit would.
- The cells are timed with library revision 0.1.3; revision 0.1.4 read 0.230 ns less setup slack on release 1.0's worst ECO path and was not tried since (`doc/releases.rst`, section "Cell library and correlation in release 1.1").

## Using the repository

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutants checks, places both outlines, proves both placed netlists equal to the RTL, and runs the early checks, the self-test's fault runs, the project's own checks with their failure cases and the proofs, side by side (`build/ci_times.txt` gives each step's time). `make signoff` lays out both outlines to GDS and runs the four configurations of `signoff/` one at a time, with every own check and the kit's extra DRC rules; `make signoff OUTLINE=compact` runs the compact outline alone. Every target is listed in `doc/make_targets.rst`.

## Rebuilding a release

Rebuild a release from its commit in a fresh clone with an empty `build/` folder:

    git clone REPOSITORY lichinga_sjm && cd lichinga_sjm && git checkout COMMIT
    make signoff SIGNOFF_FLAGS=--release

For version 3.2 use commit 2ee1c9f (R47); the release flag compares each configuration with `runs/signoff.csv` (R46), and the run took 107 minutes at 4 layout threads and 10 sign-off jobs. Versions 1.0 to 3.1, their commits and what else each needs are listed in `doc/releases.rst`.

## What it needs

- The sign-off command `signoff`, which is the project's sign-off: only SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence tools of `tools/README.rst`, which holds their commands and options.
- OpenROAD, KLayout with its Python module (`PYTHON_EXE`), Verilator, Yosys with SymbiYosys and ABC, and Python 3, the IHP SG13G2 PDK at `PDK_ROOT` and the OpenROAD flow's IHP platform at `FLOW_HOME`.

## Documents

`doc/interface.rst` (ports, registers, packets, the memory self-test, resets, test), `doc/plan.rst` (floorplans of both outlines, clocking, budgets, power, the ECO stage and spares, the memory self-test and the open items), `doc/design_review.rst`, `doc/integration.rst` (views, pins, power, scan and the self-test's procedure), `doc/make_targets.rst`, `doc/releases.rst` (what each release changed) and `runs/README.rst` (the run table and CI's times).
