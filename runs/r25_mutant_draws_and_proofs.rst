R25: mutant draws 6, 18 and 25, and the proofs of survivors
============================================================

Made in the working build folder on 2026-12-23, with the RTL and bench of commit eaeb49c (that of release run R24), from commit 876058e to commit 17a2c59. Nothing of the layout is read.

Draws
-----

``signoff run signoff/lichinga_sjm.toml --only mutants --seed N -j 4 --out build/signoff/drawN`` at commit 876058e, one draw after another (435 to 443 s each). The release bar counts the design's own bench alone; the sign-off configuration's extra bench, the clock-gate activity bench, adds to the control figure.

=====  ==================  ========================================  =========================================================
Draw   All, own bench      Control, own bench (with extra bench)     Survivors
=====  ==================  ========================================  =========================================================
6      27 of 30            18 of 20 (19 of 20)                       ``update_valid`` never reset (lanes 3 and 6), ``read_bank_delay2`` never reset; control: ``difference_valid`` never reset
18     27 of 30            18 of 20 (20 of 20)                       ``real_accumulator`` and ``imag_accumulator`` never reset, ``capture_time[24]`` stuck at 0
25     27 of 30            18 of 20 (19 of 20)                       ``round_step == LoadStep`` constant bit in ``result_lane``, ``!capture_busy`` stuck at 1 in ``ctl_cap_rd_gnt``, bit 1 of the saturation value in ``real_next``; control: ``cordic_run`` stuck at 1
=====  ==================  ========================================  =========================================================

Each draw passes the bar of 26 of 30 and 14 of 20 (release 1.4's bench gave 25 of 30 in these three draws). The default draw of release run R24 caught 28 of 30 and 20 of 20; its survivors are the lost resets of ``imag_product`` and ``ctl_spec_rd_req``.

Proofs by the equivalence tool
------------------------------

``make mutant-proofs THREADS=2`` at commit 5708be6, each copy in its unit from reset with a budget of 400 s (``tests/mutants/mutants.mk``):

=============================  ======================  =====================  ===========
Copy                           Unit                    Verdict                Time
=============================  ======================  =====================  ===========
real_accumulator_no_reset      engine                  undecided (exit 2)     366 s
imag_accumulator_no_reset      engine                  undecided (exit 2)     367 s
read_bank_no_reset             engine                  proved                 54 s
update_valid_no_reset          fit lane                undecided (exit 2)     356 s
difference_valid_no_reset      fit lane                proved                 58 s
grant_in_capture               engine                  undecided (exit 2)     362 s
saturation_value               engine                  undecided (exit 2)     366 s
result_lane_step               phase                   undecided (exit 2)     361 s
cordic_lane_idle               phase                   undecided (exit 2)     359 s
capture_count_no_reset         engine                  not equal, as it must  21 s
=============================  ======================  =====================  ===========

The target failed, as it must while a proof is undecided. Before that run, in the same session, the two survivors of the default draw were tried in smaller units: ``imag_product_no_reset`` in the MAC lane behind the synchronizer was undecided at 400 s (361 s) and again at 1,800 s (1,620 s); ``spec_read_no_reset`` in control behind the synchronizer was found not equal in 9 s while the unit gave the request out as it is (in the cycle in which the reset is asserted, the RTL's request is cleared at once and the copy's only at the next edge, which no reader in the design sees), and undecided at 400 s (318 s) once the unit gave it out masked by the core reset.

Proofs with the open synthesis tool
-----------------------------------

Two other open-tool attempts on the MAC lane did not decide: SymbiYosys with PDR on a miter of the lane unit and its copy gave no answer in 10 minutes, and k-induction with every register of the lane asserted equal gave none in 15 minutes, the solver working on the multipliers. The open synthesis tool's induction over signal pairs, which joins equal logic by structure first, proved it in seconds; ``tests/mutants/reset_proof.tcl`` is built on it (``tests/mutants/README.rst``). In control, with the clock gates modelled as logic of a global clock, the first attempt left the request port unproven while ``test_mode`` was free: in test mode ``rst_n`` passes the synchronizer straight, and a reset pulse that spans no clock edge leaves the copy's power-up value, a real difference that functional mode cannot reach. With ``test_mode`` held at 0, as every proof here holds it, the induction proved all pairs, and the start part passed with the clock low in the reset step. In the fit lane, ``update_valid`` was proved with each register behind a clock gate given the gate's enable; its first start part failed on registers that have no reset in the RTL itself (the residual and pair registers), whose power-up values the two designs took apart, so the start part now starts every register unknown and judges only the signals that the RTL knows.

The MAC lane's accumulators were first tried in the spectrum engine behind the synchronizer with a full 256x32 array model in each SRAM (70,598 cells and 1,028 registers a design): the induction at 4 steps was still in its first proof after 1,200 s and was stopped, undecided. The unpaired accumulator is free at the start of any induction window, and an idle engine can hold its step flags for any length of time, so no window length would do. The proof that decided adds an observer to the unit, which marks the first bin start after the core reset, gives each accumulator out only from then on, and asserts that the step pipeline holds no bin end before that start; the assertions were proved from reset in the RTL and in each copy alone (temporal induction, 1 step, about 2 s each) and then taken as assumptions of the induction. With the second assertion left out, the induction still fails at 6 steps, so the assumptions carry the proof. Each SRAM became a model that returns on a read any word of a unit input shared by both designs. A black box in place of the macro was tried first and refused: the equivalence flow fed both designs' box outputs from one undriven net, and a copy that masks a bit of the box's output was taken as equal.

``make mutant-reset-proofs``, ``make mutant-reset-proofs-bad`` and ``make mutant-invariant-proof-bad`` at commit 17a2c59, with four proofs side by side (11 minutes in all):

.. code-block:: text

   mutant-reset-proofs: imag_product_no_reset in sjm_mac_lane_reset_unit
   reset-proof: induction PASS, pairs stay equal once equal for 3 steps
   reset-proof: start PASS, every pair equal in the first 3 steps from reset
   mutant-reset-proofs: spec_read_no_reset in sjm_control_reset_unit
   reset-proof: induction PASS, pairs stay equal once equal for 6 steps
   reset-proof: start PASS, every pair equal in the first 6 steps from reset
   mutant-reset-proofs: update_valid_no_reset in sjm_lane_reset_unit
   reset-proof: induction PASS, pairs stay equal once equal for 3 steps
   reset-proof: start PASS, every pair equal in the first 3 steps from reset
   mutant-reset-proofs: real_accumulator_no_reset in sjm_spectrum_invariant_unit
   rtl: invariant-proof: PASS, every assertion of sjm_spectrum_invariant_unit holds from reset
   copy: invariant-proof: PASS, every assertion of sjm_spectrum_invariant_unit holds from reset
   reset-proof: induction PASS, pairs stay equal once equal for 6 steps
   reset-proof: start PASS, every pair equal in the first 6 steps from reset
   mutant-reset-proofs: imag_accumulator_no_reset in sjm_spectrum_invariant_unit
   (the same four lines)
   mutant-reset-proofs: 5 of 5 proved equal to the RTL from reset
   mutant-reset-proofs-bad: the induction part failed on real_accumulator_in_lane, as it must
   mutant-reset-proofs-bad: the start part failed on real_accumulator_in_lane, as it must
   mutant-reset-proofs-bad: the induction part failed on read_outstanding_no_reset, as it must
   mutant-reset-proofs-bad: the start part failed on read_outstanding_no_reset, as it must
   mutant-reset-proofs-bad: the induction part failed on quadrant_no_reset, as it must
   mutant-reset-proofs-bad: the start part failed on quadrant_no_reset, as it must
   mutant-reset-proofs-bad: the induction part failed on spec_rd_valid_no_reset, as it must
   mutant-reset-proofs-bad: the start part failed on spec_rd_valid_no_reset, as it must
   mutant-invariant-proof-bad: the assertions failed on end_before_start, as they must

What stays open
---------------

``capture_time[24]`` stuck at 0 (draw 18) shows at a port only after 2^24 cycles of ``clk`` (0.12 s), more than the bench's time budget allows. The four logic mutants of draw 25 are undecided, and no bench run catches them.
