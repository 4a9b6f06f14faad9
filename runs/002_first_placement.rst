First placement of the full design
==================================

``make detail report image check`` on commit 998ccb3, 8 threads: synthesis 20 s, floorplan
1.3 s, scan replacement 0.4 s, power grid 0.6 s, global placement 14.8 s, stitching 2.1 s,
detailed placement 5.9 s.

Figures
-------

.. list-table::
   :header-rows: 1

   * - item
     - figure
   * - cells after synthesis
     - 92,130, of them 15,492 registers
   * - outline
     - 4937.8 x 1236.1 um core, held from an earlier trial
   * - utilization (specification's definition)
     - 50.1%, so the floorplan check fails against 52%: the outline follows the RTL at freeze
   * - scan chains
     - 2,201 or 2,202 flops on each of 7 clk_core chains, 81 on the clk_cfg chain
   * - func and bist, slow setup
     - WNS -0.187 ns, TNS -2.219 ns
   * - fast hold, ideal clocks
     - -0.276 ns

The worst ten setup paths all run inside lane 0, from an operand register of the shared
multiplier to the accumulators (``g_lane[0].u_lane.operand_b3[13]`` to
``acc_w_im[41]``, -0.19 ns), through a chain of placement buffers on an operand with a fanout
of 18. The target for this stage (-0.376 ns or better) is met in func and bist. Hold is
left to repair after the clock tree.
