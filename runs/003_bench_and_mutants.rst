Bench and mutants on the full RTL
=================================

``signoff run signoff/braga_irc.toml --only lock,design,bench,mutants`` on commit 8111fd6.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 1860 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 2153 s
   figures: bench_tile_interval_cycles=80 bench_latency_cycles=359

All nine runs pass. The tile interval of 80 cycles and the latency of 359 cycles meet the goals
of 96 and 400.

Build time
----------

Most of the bench's 1,860 s is the compiler on one process of about 86,000 lines, into which
the simulator inlines every task of the bench. That puts CI at about 75 minutes, well over the
20 that CI aims at, though inside its limit. Splitting the bench's process, or moving its
register and drive tasks into processes of their own, is open.

Survivors
---------

26 of 30 mutants over all modules and 18 of 20 in control logic were caught. The survivors,
each still to be answered by a better test:

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - why no run sees it yet
   * - 8
     - ``irc_tile_buffer`` lowest free slot, bit 0
     - a different free slot gives the same outputs unless a slot is in use twice; no run fills all 16
   * - 14
     - ``irc_mbist_collar`` check flag of cov6 never reset
     - no run resets in the middle of a BIST run on cov6
   * - 19
     - ``irc_reset_sync`` stage 2 of clk_cfg never reset
     - no run checks cfg_ack within two cycles of a cfg reset's release
   * - 28
     - ``irc_mbist`` last operation constant
     - no run forces a macro fault, so a lost write is not seen as a fail
   * - 96
     - ``irc_estimator`` gain_last never reset
     - no run resets the core in the middle of an unpaired tile's scaling step
   * - 105
     - ``irc_mbist`` lead state's write
     - as 28

After the bench was split
-------------------------

The bench then gave each run its own process and ran its register master as one process, which
took the compile from about half an hour to about 100 s. ``make function`` on commit 1acdc7f:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 89 s
   PASS  mutants      2 of 2 items passed, 302 s
   figures: bench_tile_interval_cycles=80 bench_latency_cycles=360

Mutants 14 and 19 are now caught (the bench resets the core while BIST tests cov6, and checks
cfg_ack right after a cfg reset). Survivors 8, 28, 96 and 105 remain: 28 and 105 need a forced
macro fault, which the bench cannot reach without hierarchical access.
