R03: first whole sign-off run
=============================

Made from commit a3911c9 with ``make gds views`` (8 threads) and ``signoff run signoff/lichinga_sjm.toml -j 8 --record``, which wrote ``runs/signoff.csv``. It is the first run with the bench passing, the scan ports buffered, both resets held in shift and the clock trunk buffers 400 um apart.

The verdict was SIGNOFF FAIL with 27 checks passed and two failed:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  electrical   19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      16 of 16 items passed
   FAIL  rtl          4 of 6 items passed
           fail registers: 4 of 9856 registers' next states differ from the RTL: u_spectrum.bank_write[0] ...
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

============================  ==================  ==================
Figure                        R02 (sign-off)      R03
============================  ==================  ==================
setup slack, slow corner      -9.19 ns (shift)    +0.768 ns
hold slack, fast corner       -0.065 ns           +0.067 ns
clock latency                 about 4 ns          2.13 ns
port skew                     not reached         0.096 ns
power (workload, typical)     not reached         81.0 mW
IR drop                       not reached         0.047% (0.57 mV)
cell area                     1,169,000 um2       1,111,833 um2
utilization                                       49.6%
============================  ==================  ==================

The rtl check compares each register's next state from matching start states, also from states that never follow reset. Synthesis had simplified the spectrum banks' write enables with the fact that the clear pass and the engine's writes exclude each other after reset, and the equivalence proof from reset holds the netlist equal to the RTL (exit 0), as do gate simulations from random and all-ones starts. The registers are now listed under ``[[retimed]]`` with that reason, so that what they feed rests on random runs.

Five mutants survived. One set a bit of the response word while ``cfg_out_valid`` was low, which the specification left free, so it now states that the word is 0 then and the RTL holds it so. Two others (a band-sum bit and a POWER_SHIFT bit) showed that the bench never ran a transform with other settings or at the threshold's boundary. The remaining two are lost resets of a product register and of the spectrum read request. Better tests were added for all that can be observed (R04).

Power is twice the plan's estimate of 40 mW, and the sequential part alone is 49 mW: the 9,866 flip-flops of one MAC lane's design and their clock tree (16 mW) dominate. The drop is small because the analysis feeds every TopMetal1 strap every 100 um, as the assumed chip grid does.
