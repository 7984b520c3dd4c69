R43: the spectrum engine's gated branch on the compact outline
==============================================================

Release 3.0's compact layout spread the registers of the spectrum engine's gated branch over 0.0689 ns without derate, over the project's bound of 0.05 ns (``make gated-clock-skew``, R41 and R42). This run traced the spread to the tree stage and judged four ways of narrowing it on R41's compact placement. It began as a rebuild of release 3.0 from commit 6a707ff (``make signoff THREADS=4 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``) in an empty build folder. Both layouts came out as R41's byte for byte (SHA-256 f750ff63... standard, 06897585... compact), and the run was then stopped during the standard outline's sign-off, so that the sign-off command was free for the new compact layout. It gave no sign-off figure.

Cause
-----

``scripts/gated_clock_skew.tcl`` on the final DEF names the earliest and latest leaf of the branch. Each register's clock path from the gate down, with the arrival at each cell and its fanout (read with a script outside the repository), shows the gate driving one ``sg13g2_buf_16`` over a net of 654 um half-perimeter, then 5 second-level and 21 third-level buffers, and 119 leaves. The spread builds up level by level: the second-level outputs lie 0.019 ns apart, and the third-level outputs 0.057 ns apart, where a buffer drives 3 to 7 leaves over 60 to 223 um.

The spread is already there at the tree stage. Timed with placement parasitics on ``3_cts.odb``, the branch spreads 0.0709 ns on the compact outline and 0.0163 ns on the standard one (0.0689 and 0.0297 ns after routing). Built on R41's compact placement without the step that gave each level of the branch one cell, the builder's own tree spreads 0.0496 ns. That step swapped 3 of the 5 second-level buffers to ``sg13g2_buf_16`` and 4 of the 21 third-level buffers to ``sg13g2_buf_8``. The builder had sized these by load, and the larger cells brought the lightest sub-branches early:

.. code-block:: text

   Branch of u_spectrum.u_engine_clock_gate.u_cell, level 2: 5 buffers, all sg13g2_buf_16 (3 swapped)
   Branch of u_spectrum.u_engine_clock_gate.u_cell, level 3: 21 buffers, all sg13g2_buf_8 (4 swapped)

On the standard placement the builder gave each level one cell of its own accord (0 swapped), so the step changed nothing there.

Trials
------

Each trial ran the tree stage on R41's placement (``2_place.odb``) and timed the branch with placement parasitics, 20 to 35 seconds each.

=============================================================  ==============  ================================
Tree stage on the compact placement                             Branch spread   Rest of the tree of ``clk``
=============================================================  ==============  ================================
R41: whole tree, then one cell a level                          0.0709 ns       skew 147.9 ps, latency to 1,660 ps
whole tree alone                                                0.0496 ns       the same
whole tree, then the best single change of one inner buffer    0.0496 ns       the same
or leaf, repeated                                               (no change)
the branch built first, alone within 0.02 ns, then the          0.0385 ns       skew 222.5 ps, latency to 1,750 ps
whole tree
whole tree, then the branch built again alone within 0.02 ns   0.0110 ns       the same as the whole tree alone
=============================================================  ==============  ================================

No single change of cell narrowed the branch by 1 ps. The cells come in steps of 0.03 to 0.1 ns of delay, and several sub-branches share the latest arrival. A search on the summed excess over a 0.03 ns window made three changes and ended at 0.0540 ns. Building the branch first let the whole build take it apart again and spread the rest of the tree. Building it again after the whole tree, on the gate's output net alone (``clock_tree_synthesis -clk_nets``), leaves every other net of the tree as it stands and puts the branch's registers between 1.705 and 1.716 ns, against 1.661 to 1.711 ns before.

Both outlines were then laid out to the final DEF with the branch built again unconditionally (``make final THREADS=4``, with an uncommitted form of commit a56d611 that had no condition). The branch spread 0.0203 ns on the compact outline and 0.0202 ns on the standard one after routing. The standard outline's placement and routes moved with it, and the ECO stage's worst setup at 6.25 ns fell from +0.222 to +0.145 ns there, so the flow builds a branch again only where the whole tree leaves it over 0.03 ns at the tree stage (``cts_branch_rebuild_spread``). Routing added up to 0.013 ns to the branch's spread at the tree stage in these layouts.

==================================  =======================  =======================
After routing, slow corner          Standard                 Compact
==================================  =======================  =======================
branch at the tree stage            0.0168 ns, kept          0.0496 ns, built again
branch, no derate, R41              0.0297 ns                0.0689 ns
branch, no derate, commit a56d611   0.0297 ns (R41's DEF)    0.0203 ns
ECO stage setup / hold at 6.25 ns   +0.222 / +0.029 ns       +0.244 / +0.033 ns
the same, R41                       +0.222 / +0.029 ns       +0.257 / +0.063 ns
final DEF, SHA-256                  f750ff63... (R41's)      8cfc4def...
==================================  =======================  =======================

The compact outline's figures after the change come from the layout stages alone. Its sign-off at both grades is run R44.
