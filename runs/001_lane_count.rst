Lane count from the first synthesis
===================================

The whole design was synthesized once for each legal lane count with ``make lanes``
(build/sizing, commit 998ccb3), against the slow library and the functional constraints.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - standard-cell and macro area (um2)
     - tile interval
   * - 2
     - 87,140
     - 2,750,938
     - 110 (lane limited, 220 cycles a tile over 2 lanes)
   * - 3
     - 99,342
     - 2,931,689
     - 80 measured by the workload run (solver limited, 73 a tile)
   * - 4
     - 112,281
     - 3,117,912
     - solver limited, as for 3

Two lanes come nearest the planned 31,000 cells but cannot hold one tile per 96 cycles, so
LANES stays at 3, as the specification's sizing rule asks, and the planned size is corrected in
the specification to the measured one.

Where the cells go
------------------

Unit figures are from synthesis of each unit alone (slow corner, 7.518 ns):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
   * - lane (each of 3)
     - 11,293
     - 1,441
   * - solver and rsqrt
     - 21,426
     - 2,656
   * - estimator
     - 14,429
     - 1,648
   * - covariance store with 8 wrappers
     - 7,343
     - 1,996
   * - registers and the 420-entry table
     - 5,841 (8,134 after mapping for timing)
     - 2,314
   * - feedback
     - 4,582
     - 727

The library has no full or half adder, so an 18 x 18 multiplier maps to about 1,200 cells, and
the design needs about 18 of them across lanes, solver, estimator and feedback. The first
feedback unit, which cancelled on the whitened data and ran the matched filter again, was 15,855
cells; cancelling after the matched filter through the Gram matrix (the same arithmetic,
w_u'(y - w_o d_o) = z_u - g_uo d_o) brought it to 4,582.

Open
----

At 99,342 cells the netlist is above the 93,000 that the size check allows (1.5 times the
limits' 62,000). The estimator (8 squarers) and the table's second 420:1 read multiplexer are
being reduced, without any change of function, to bring it under.
