Layout to GDS of the current RTL
================================

``make final gds`` on commit 06eb03c, 8 threads, after ``make detail`` (run 6). Stage times:
clock tree 8 s, repair 23 s, global route 30 s, detailed route 23 s, antenna 5 s, ECO 11 s, fill
2.5 s, final views 6 s. Slacks are the flow's own, from its extraction at each stage.

.. list-table::
   :header-rows: 1

   * - stage
     - instances
     - delay cells
     - setup slow / fast (ns)
     - hold slow / fast (ns)
   * - clock tree
     - 113,167
     - 0
     - -1.101 / +1.298
     - -2.052 / -1.068
   * - repair
     - 113,204
     - 1,420
     - -1.134 / +1.897
     - +0.100 / +0.032
   * - global route
     - 117,695
     - 1,775
     - +0.221 / +2.408
     - +0.110 / +0.039
   * - detailed route
     - 117,697
     - 1,775
     - +0.181 / +2.471
     - +0.076 / +0.037
   * - ECO
     - 117,711
     - 1,775
     - +0.199 / +2.471
     - +0.132 / +0.037

The repair after the tree leaves -1.13 ns by placement estimates, and global route recovers it:
the repair works on wires taken worse than the router makes them.

- Hold into the macros (DR-8): 1,775 delay cells, against the planned 2,200.
- Global route (DR-15): 409 congested gcells, 249 of them in the bank gaps; the router reports
  them against the adjusted capacity.
- The clock tree builder gives 4.9 ps of skew among its own leaves, but by the timer the clk_core
  registers lie 331.6 ps apart behind the clock gates (clk_cfg 102.4 ps): the 150 ps target is
  missed, as in run 4.
- Detailed routing left 12 violations after the ECO's two rounds ("this layout does not close");
  from run 4 these are the pins on the grid's via stacks. Open.
- Antenna: 0 net and 0 pin violations.

Not run on this layout: the whole sign-off, DRC, LVS, power, IR and current density. Sign-off's
size, placement, structure and grid checks were run on it and passed.
