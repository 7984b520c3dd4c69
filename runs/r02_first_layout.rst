R02: first layout to GDS and first sign-off of the layout
=========================================================

Made from commit f582e62 with ``make route gds`` (8 threads), and judged by ``signoff run --only logic,timing,layout,decks`` into ``build/signoff/phys1``. The bench was not part of this run.

The flow reached GDS in under four minutes. The router's own figures were clean:

==========================  ============  ============  ============
Stage                       Setup WNS     Hold WNS      Area (um2)
==========================  ============  ============  ============
placement                   +0.709 ns     -0.548 ns     1,465,236
clock tree and repair       +0.01 ns      +0.10 ns      1,551,146
routing                     +0.27 ns      +0.10 ns      1,551,146
==========================  ============  ============  ============

Global routing left three gcell edges over their adjusted capacity, all with free tracks, and detailed routing ended with no violation. Sign-off passed placement, structure, grid, antenna, macros, equiv, parasitics, corners, constrained, clocks, sdc, routing, DRC and LVS. It failed these:

.. code-block:: text

   fail hold/func/fast_1p32V_m40C: -0.06136 ns, scan_in[3] to u_ingress.stage1[1]$_DFF_P_/SCD
   fail setup/shift/slow_1p08V_125C: -9.1871 ns, rst_n to u_cfg_bridge.u_core_reset_sync.stage[0]$_DFF_PP0_/D
   fail removal/shift/fast_1p32V_m40C: -0.013315 ns, rst_n to u_core_reset.stage[0]$_DFF_PN0_/RESET_B
   fail capacitance/func/slow_1p08V_125C: worst max_cap10440/X 315.5 fF (at most 300)
   fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[15], scan_in[3], scan_out[15]
   fail reasons: set_max_delay at constraints/lichinga_sjm.sdc:122
   fail unlisted/func: 2518 crossings with no [[crossing]] entry
   fail registers: 4 of 9856 registers' next states differ from the RTL: u_spectrum.bank_write[0..3]
   error power, ir: the bench did not compile in time

Causes and fixes, all in the next run:

* The scan chains were stitched after the ports had been buffered, so three scan ports met flops directly. The stitch now puts a buffer at every scan port.
* In shift mode the reset pins were timed as tester data. A reset in shift would clear the chains, so case analysis now holds both resets high there.
* One repair buffer drove 315 fF at extraction against 300. Repair now keeps 10% of slew and capacitance in hand.
* The reset bound's comment was not taken as its reason. It now stands alone above the command.
* The crossings were listed with their schemes.
* The spectrum banks' write enables were selected from a function call's result. The RTL now names each bin first.
* The bench compiled to one function of a million lines in the simulator that the sign-off command uses. The reference model's functions are no longer inlined and each bench run has a process of its own, which took the build from over half an hour to 42 s.

The clock tree also had 24 levels and about 4 ns of insertion delay, because its trunk buffers stood 150 um apart. At 400 um the source latency fell to 1.95 ns, and the routed setup slack rose from +0.27 to +0.83 ns.
