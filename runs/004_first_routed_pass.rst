First pass to GDS
=================

The back-end stages (clock tree, repair, global and detailed route, antenna, ECO, fill, final
views and GDS) were run on the RTL as it stood at about 23:40, before the estimator and table
reductions and with the four ``irc_cov_*`` files that design.json then lacked added by hand, in a
build folder of its own. The figures show where the layout stands, not this commit's RTL.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - instances
     - delay cells
     - setup slow / fast (ns)
     - hold slow / fast (ns)
   * - clock tree
     - 10 s
     - 122,259
     - 0
     -
     -
   * - repair
     - 31 s
     - 123,503
     - 1,557
     - -0.160 / +2.394
     - +0.168 / +0.035
   * - global route
     - 30 s
     - 125,016
     - 1,648
     - +0.161 / +2.586
     - +0.191 / +0.038
   * - detailed route
     - 20 s
     - 125,018
     - 1,648
     - +0.132 / +2.614
     - +0.152 / +0.041
   * - sign-off slack, func and bist
     -
     -
     -
     - +0.064 / +2.609
     - +0.181 / +0.029

Sign-off's slack (60 of 60), clocks (24 of 24) and electrical (28 of 28) checks passed, and
placement, grid, antenna and macros too. Shift mode passed.

- Hold into the macros (DR-8): 1,648 delay cells at the end, against the planned 2,200.
- Global route (DR-15): 69 gcells over the adjusted capacity, 48 of them in the bank gaps, all
  with free tracks left, so nothing overflows the real capacity.
- Clock skew 0.302 ns at slow by the project's check (0.284 ns by sign-off's figure) against the
  150 ps target: the late sinks sit behind clock gates that each drive hundreds of flops. Open.
  Insertion delay 2.497 ns against 2.5 ns.
- Six shorts where north and south Metal4 pins sit on the grid's via stacks below the TopMetal1
  straps, two of them seen by LVS and as M4.a markers; 32 TopMetal2 off-grid markers at the
  supply taps (since put on the grid). DRC had 34 markers when the run stopped with the kit's
  extra rules still running. Open.
- Utilization 51.9% by the specification's definition; scan shift through all 8 chains and the
  four-state run after reset passed on the final netlist. Current density has no input until
  sign-off's ir check runs.
