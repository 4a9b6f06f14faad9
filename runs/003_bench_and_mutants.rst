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
cfg_ack right after a cfg reset). Survivors 8, 28, 96 and 105 remain.

The four survivors and LOAD under traffic
-----------------------------------------

Three checks were added on commit 05ddf8f, with the loadwindow case of commit bc39739.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - run
     - new check
   * - ``regs``
     - LOAD is written under traffic on the loadwindow case, whose 40 tiles the model expects with
       LOAD 39 (out.hex) and 312 (out_alt.hex). The first pass holds the input inside tile 13 during
       the write and the second lets it run. Each tile must match one file, the old value if its
       beat 0 came before ``cfg_req`` and the new one if it came after ``cfg_ack``, and no tile
       may go back to the old value. Both passes split 14 to 26.
   * - ``resets``
     - A core reset 0 and 9 cycles after the last beat of a paired and of an unpaired tile, then
       in each cycle from the estimator's last step (19 and 27 cycles, see the specification,
       Latency) to five after it. After each reset only the tile's table entry, LOAD and CTRL are
       written, and the tile sent again must give its clean-state output with nothing from the
       dropped one. It replaces a sweep every third cycle from 0 to 21 after an unpaired tile,
       which stopped short of the estimator's end.
   * - ``bist``
     - The time from the last output beat before BIST to the return of ``smp_ready`` must be at
       least 14 x 2,560 cycles (10N operations a macro, one a cycle) and at most 36,360 (the
       specification's about 36,000, plus 1%), at every start position. It reads 35,971. The
       old check bounded only the time to the first status poll that saw done.

Each check was seen to fail on a bad input. The RTL copies were made outside the repository.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - check
     - bad input
     - first failure
   * - LOAD window
     - out_alt.hex made for LOAD 313
     - ``loadwindow tile 14 beat 0: expected ... or ... got ...``
   * - LOAD window
     - out.hex and out_alt.hex swapped
     - ``loadwindow tile 0 has the new setting though its beat 0 came before the write``
   * - reset sweep
     - RTL copy whose estimator busy flag has no reset
     - ``after a core reset 9 cycles after a paired tile: no progress for 5000 cycles``
   * - BIST length
     - RTL copy whose march stops after element 5 (9N)
     - ``BIST start at beat 0: 32373 cycles from the last output beat to smp_ready, not 35840
       to 36360``

``signoff run signoff/braga_irc.toml --only lock,design,bench,mutants -j 6``, with its output
in a folder of its own, on the files of commit 05ddf8f:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        13 of 13 items passed, 129 s
   PASS  mutants      2 of 2 items passed, 471 s
   figures: bench_tile_interval_cycles=80 bench_latency_cycles=360

Its report gives 28 of 30 mutants caught over all modules (93.3%, with 4 more proved
equivalent) and 18 of 20 in control logic (90%), against bars of 85% and 70%. All nine runs
pass, in 38.9 s together (bist 24.3 s, workload 5.5 s, regs 3.2 s, resets 2.5 s, the rest
3.4 s). The simulated time of regs grew from 522 to 589 us and that of resets fell from
415 to 384 us, 36 us more in all, or 0.6%. The earlier bench's runs took 31 to 37 s on the same
machine, so most of the difference is the load of other work on it.

The mutation result is unchanged, because none of the four survivors changes anything that can
be seen at the ports. Each was rerun with the new checks (``mutants/runs/NUMBER.log.cmd`` with
``+test=`` set to the run named below) and passed.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - mutant
     - place
     - why no port shows it
   * - 8
     - ``irc_tile_buffer``, bit 0 of the lowest free slot among slots 9 to 15
     - The choice changes only when slots 0 to 8 are all in use. A tile holds its slot from beat
       0 until its lane's last read, at most 5 tiles fit in front of the lanes, and there are 3
       lanes. The symbol buffer never stalls a lane, since its ring holds the 32 tiles that may
       be in flight. So at most 8 slots are ever in use, and a temporary probe outside the bench
       saw at most 7 in use when a tile took one, in the workload, backpressure, mixed, regs,
       resets and errors runs. Reruns: workload, backpressure.
   * - 28, 105
     - ``irc_mbist``, the logic of ``write_q``
     - In the netlist both set ``write_q`` in every state but RUN (28 turns the default 0 to 1,
       105 makes the LEAD case match every state), so they are the same mutant. The collar of
       the macro under test then writes the pattern 0 to its current word, 255 (0 for the first
       macro after a reset), once before element 1 writes 0 to every word and in the tail after
       the last read, when the word already holds 0. A collar that is not selected passes nothing to its
       macro. The march, its length (35,971 cycles with either mutant, as without), the compares,
       the fail bits, the contents left behind and the tiles after BIST are unchanged. Because
       the extra writes come before the first element or after the last read, a faulty macro
       would give the same fail bits too. The specification gives BIST's length only as about
       36,000 cycles, and an exact check would not see these mutants either. Rerun: bist.
   * - 96
     - ``irc_estimator``, ``gain_last`` without its reset
     - The flip-flop is still clocked during a reset, and its input, the end of the last scaling
       step, is held at 0 by the reset of the stage before it, so it clears at the first
       ``clk_core`` edge of the reset. The interface requires ``clk_core`` to run through a reset
       of at least 100 ns (13 cycles), so no legal reset leaves a stale pulse. The new sweep
       lands a reset in the cycle in which ``gain_last`` is 1, for a paired and an unpaired tile
       (seen with a temporary probe), and the mutant passes. Reruns: resets, regs.

The interface's Sample port lists all 16 tile buffer slots in use as a reason for ``smp_ready``
to fall. With 3 lanes that cannot happen, which is why no run can reach mutant 8. A BIST start
under back-pressure on the symbol port and a BIST fail bit are still not covered by a run.
