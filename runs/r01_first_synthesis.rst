R01: first synthesis and the number of MAC lanes
================================================

Made from commit 33870de (RTL of commit c05224b with ``MAC_LANES`` set on the command line), with ``make synth`` at the slow corner, 7.142 ns, registers kept as written.

The full design was synthesized with one, two and four MAC lanes. The sixteen fit lanes alone came to 29,632 cells, so no choice reaches the 31,000-cell estimate.

============  =======  =======  ==========  ===============  ====================================
MAC lanes     Cells    Buffers  Flip-flops  Area (um2)       Estimated worst slack of synthesis
============  =======  =======  ==========  ===============  ====================================
1             49,867   1,783    9,866       1,256,591        -0.10 ns
2             53,830   1,872    10,224      1,308,510        -0.66 ns
4             61,907   2,116    10,949      1,412,464        -0.22 ns
============  =======  =======  ==========  ===============  ====================================

One lane comes nearest the estimate and was chosen. The count by unit and the reasons for the excess are in *Lichinga-SJM releases*, section "Size of the first synthesis". The worst estimated path ran from a lane's ``update_quadrant`` register through the mean select into the 36-bit sum of ``gen_mean[0].value``:

.. code-block:: text

   the latest path runs from gen_lane[2].u_fit_lane/update_quadrant[0] to
   gen_lane[2].u_fit_lane/gen_mean[0].value[35]

It was left to placement, because the estimate's 0.10 ns miss lies within the 3% by which layouts part from it. R02 met it after placement.

The equivalence of the synthesized netlist with the RTL was proved (exit 0).
