R41: release 3.0 laid out and recorded on both outlines
=======================================================

Release 3.0 adds the memory self-test (*Lichinga-SJM plan*, section "Memory self-test"). Both outlines were laid out again from the RTL of commit 84e7554 with the flow of commit 372057d (the tree stage puts ``A_BIST_CLK`` on ``A_CLK``'s leaf net, and the scan stitch ends every chain on a flip-flop with a reset), at 4 threads, and the views were rebuilt at commit 7c536f6. The layouts were judged at global route before detailed routing: no gcell edge of either outline is over its free tracks at a macro pin edge or in a channel (``runs/r41_macro_edges.rst``), and detailed routing ended with 0 violations on both.

The figures were recorded with ``SIGNOFF_FLAGS=--record``. The standard outline's two configurations ran whole at commit 6f6600b (``make signoff``, 8 jobs, started 15:55 UTC). Coverage and mutants failed there, since the clock-gate activity bench had no rule for the test's nine gates yet; the bench gained them in commit 8e181c5, and at commit a386b47 the two checks passed (lines 99.5%, branches 97.1% and mutants 93.3% of all and 100% of control by the block's own bench). The run was then stopped during the compact outline's first configuration, to leave the machine to the release run, and the compact outline's two configurations were recorded with their figure checks alone (``--only bench,size,placement,routing,power,ir,slack,exceptions,constrained,goals,clocks,parasitics,corners``), every one of which passed. The release run R42 runs every check of all four configurations from a clean clone.

Figures against release 2.1
---------------------------

Release 2.1's figures are those of R34 (standard) and R37 (compact). Setup and hold are the sign-off command's at the slow and the fast corner, power and IR drop its workload figures at the typical corner with the self-test idle.

=============================  =================  =================  =================  =================
Figure                         Standard, 140      Standard, 160      Compact, 140       Compact, 160
=============================  =================  =================  =================  =================
setup, func (R34/R37)          +1.114 (+1.282)    +0.223 (+0.390)    +1.149 (+1.240)    +0.257 (+0.348)
setup, shift                   +3.151 (+3.098)    +2.151 (+2.098)    +2.922 (+3.138)    +1.922 (+2.138)
hold, fast corner              +0.028 (+0.038)    +0.028 (+0.038)    +0.062 (+0.055)    +0.062 (+0.055)
self-test class, setup         +1.896             +1.004             +2.373             +1.481
self-test class, hold fast     +0.113             +0.113             +0.119             +0.119
power, workload (mW)           70.08 (70.20)      80.00 (80.10)      71.04 (70.73)      81.10 (80.75)
IR drop, workload              0.056% (0.066%)    0.064% (0.076%)    0.065% (0.091%)    0.075% (0.103%)
power, self-test running (mW)  99.53              113.49             100.43             114.51
IR drop, self-test, VDD        0.446%             0.509%             0.447%             0.510%
=============================  =================  =================  =================  =================

Slack is in ns. The self-test figures of power and drop come from ``make self-test-power`` on the same layouts (``tests/self_test_power/README.rst``). With the self-test idle, the workload draws 0.12 mW less than release 2.1 on the standard outline and 0.31 mW more on the compact one at 140 MHz, within the 0.7 mW that release 3.0 allows.

===============================  ==================================  ==================================
Figure                           Standard (R34)                      Compact (R37)
===============================  ==================================  ==================================
cells, synthesized               50,926 (50,122)                     50,926 (50,122)
cells, placed                    65,483 (64,340)                     64,222 (63,432)
cell area incl. SRAMs (um2)      1,185,088 (1,174,828)               1,174,697 (1,160,069)
utilization, sign-off            52.0% (51.7%)                       63.1% (62.5%)
wire length                      3.42 m (3.31 m)                     3.34 m (3.27 m)
clock tree of ``clk``, buffers   1,996 (1,987)                       2,314 (2,025)              
clock tree levels                10 (8)                              9 (8)
insertion delay, slow corner     1.377 to 1.975 ns (1.076 to 1.685)  1.159 to 1.658 ns (1.084 to 1.693)
latency, skew (sign-off)         1.789, 0.279 ns (1.576, 0.158)      1.535, 0.181 ns (1.559, 0.192)
port skew (sign-off)             0.150 ns (0.072)                    0.081 ns (0.068)
port-register skew, 0.125 limit  0.015 ns max (0.013)                0.014 ns max (0.010)
spare groups                     276 (276)                           228 (228)
scan chains                      9,964 flip-flops (9,907)            9,964 flip-flops (9,907)
===============================  ==================================  ==================================

The test adds 47 flip-flops in the sequencer, 2 in control and one at each macro, 57 in all, and 804 synthesized cells. The chains hold 641 or 642 flip-flops on ``clk`` and 342 on ``cfg_clk`` on both outlines.

The test takes 5,127 cycles from the write that starts it to the first cycle in which DONE reads 1, 36.62 us at 140 MHz and 32.04 us at 160 MHz. The bench's meet run checks that count to the cycle: a start written in the test's last cycle is refused and one in the next cycle is taken (``tests/self_test/README.rst``).

Timing
------

The self-test's paths hold their own class in the class report (``scripts/path_classes.py``). Its worst setup path at 6.25 ns runs from the sequencer's busy flag to control's capture-start register on the standard outline (+1.004 ns), and from the expected-value register across the die to a spectrum bank's fail flip-flop on the compact one (+1.481 ns). The test bus reaches pin edges up to 1,449 um from the sequencer on the standard outline, with 165 repeaters (``runs/r41_macro_edges.rst``). No hold repair was needed at the ``A_BIST_*`` pins beyond the flow's usual margin; the class's fast-corner hold is +0.113 ns.

At 6.25 ns the standard outline's worst class is now the fit lanes' I/Q paths (+0.223 ns), where release 2.1's was the MAC lane's partial products (+0.390 ns). Every class but three lost slack, up to 0.333 ns:

===================================  ==========  ==========  ==========
Class, standard outline, 6.25 ns     R34         R41         change
===================================  ==========  ==========  ==========
SRAM read                            +0.403      +0.300      -0.103
SRAM write                           +1.487      +1.277      -0.210
clock-gate enables                   +1.009      +0.740      -0.269
MAC lane: partial products           +0.390      +0.283      -0.107
MAC lane: accumulate                 +0.783      +0.583      -0.200
spectrum engine and banks            +0.414      +0.335      -0.079
CORDIC                               +0.504      +0.347      -0.157
fit lanes: difference                +0.458      +0.292      -0.166
fit lanes: I/Q                       +0.486      +0.223      -0.263
fit lanes: other                     +1.022      +0.689      -0.333
capture switch                       +1.400      +1.145      -0.255
ingress and port registers           +1.232      +0.927      -0.305
control and bridge                   +0.745      +0.833      +0.088
===================================  ==========  ==========  ==========

The layout's clock tree is the change that matches: the tree builder made 10 levels on the standard outline where release 2.1 had 8, for 65 more sinks (9,638 against 9,573: the test's flip-flops, gates and the macros' test clock pins), and the latest arrival grew from 1.685 to 1.975 ns. The compact outline went from 8 to 9 levels, but with a level of only 8 buffers at its leaves, its latest arrival fell from 1.693 to 1.658 ns, and it lost less (its worst class at 6.25 ns is +0.257 ns against +0.348 ns). Why the builder chose two more levels was not traced, and no setting of the tree stage was changed to force fewer.

``make grade-timing`` ran on both outlines' final layouts (timing checks of the 160 MHz configuration with their own folder, the class report at 6.25 ns and the port-register clocks at 2% of 6.25 ns): all eight timing checks passed on each, with the setup and class figures above, and the port registers' skew is at most 0.015 ns on the standard outline and 0.014 ns on the compact one, against 0.125 ns.

What was not done
-----------------

* The compact outline's record holds the figure checks alone; its whole sign-off and own checks run in R42.
* The own checks were not run in R41; they run in R42.
* The cause of the standard outline's deeper clock tree was not traced.
