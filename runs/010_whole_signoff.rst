Whole sign-off runs and RTL freeze
==================================

Two whole runs of ``signoff run signoff/braga_irc.toml --record -j 8``, each with its own output
folder, from a clean worktree of the commit named, on the layout that the flow builds at that
commit (``-D build=FOLDER``). Both judge func, bist and shift at the slow, typical and fast
corners.

Run 12, layout of run G (scripts of commit a757518), configuration of commit 5730122:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 502 s
           fail slow_1p08V_125C: 4 of 117792 loaded nets have no or partial parasitics (unrouted
                or open?): scan_in[3], scan_in[4], input_scan_in_3_86072, input_scan_in_4_86073
   OPEN  power        0 of 1 items passed, 1763 s
           error run: the parasitics do not fit the layout (net input_scan_in\[3\]105615 not found)
   OPEN  ir           0 of 1 items passed, 1763 s
   SIGNOFF FAIL braga_irc (not signed off): 20 passed; failed: gatesim, equiv, rtl, drc, lvs,
           parasitics, clocks, record; open: power, ir

Every other check passed; gatesim, equiv, rtl, drc, lvs, clocks and record failed only because
their pending rows were still in place. The ECO's input buffers on ``scan_in[3]`` and
``scan_in[4]`` had brackets in their instance names, which the parasitics read back as bus bits.
Commit b0d620e gives the flow's new buffers plain names; the layout is otherwise the same, and
rebuilding at that commit gives the same DEF and netlist apart from those names.

Run 13, layout of commit b0d620e (``make final gds`` at 4 threads), configuration of commit
a6b3fc1, 28 minutes:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 180 s
           note: the runs took 47 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 391 s
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  parasitics   3 of 3 items passed, 689 s
   PASS  slack        60 of 60 items passed, 691 s
   PASS  lvs          11 of 11 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 1261 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of
                over 10,000 cells
           note: density was not checked
   PASS  gatesim      18 of 18 items passed, 1442 s
   PASS  power        4 of 4 items passed, 1449 s
   PASS  rtl          7 of 7 items passed, 1472 s
           note: not a full proof: 1305 of 51270 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed, 1560 s
   PASS  ir           2 of 2 items passed, 1692 s
   SIGNOFF PASS braga_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: run 13 figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, slow, func and bist
     - +0.043 ns
   * - hold slack, fast / slow
     - +0.047 / +0.157 ns
   * - power, workload at typical
     - 59.46 mW (clock 16.9 mW, macros 1.76 mW)
   * - static IR drop, VDD / VSS
     - 0.303% / 0.322% (3.86 mV), limit 1.6%
   * - coverage, lines / branches
     - 98.6% / 97.6%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
   * - cells after synthesis, placed
     - 90,503 / 116,936 (314,829 with fill)
   * - wire length, vias
     - 7,705,572 um, 900,391
   * - die area
     - 5,844,981 um2

``--record`` wrote the main figures to ``runs/signoff.csv``.

The project's scripts on the same layout (``make check check-backend check-backend-fails``, with
the current files of run 13):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan and scan
     - pass: chains 2,229 (six), 2,230 and 81, spread 0.0%
   * - utilization
     - pass: 52.20% at the specification's definition; 56.81% of the core after the tree and
       repair, without fill
   * - current density at 1.25 times the workload's power
     - pass: worst Metal1 rail at 19.4% of its DC limit, TopMetal2 at 9.9%, TopVia2 at 7.1%
   * - scan shift, every chain, final netlist
     - pass
   * - four-state, final netlist
     - pass: 463 samples of ``smp_ready``, ``sym_valid`` and ``cfg_ack`` known after reset
   * - clock tree
     - fail: clk_core skew 0.331 ns at slow (limit 0.150), insertion 2.765 ns (limit 2.5);
       clk_cfg 0.027 ns and 0.894 ns
   * - each check on its bad input
     - every one fails as it should

BIST passes in the bench's ``bist`` run on the final netlist (gatesim, above). There is one level,
so flat timing across a hierarchy has nothing to join.

RTL freeze
----------

The RTL is frozen at its content of commit 06eb03c, which no later commit has changed (``git diff
06eb03c -- rtl`` is empty at the commit of this record). At freeze the utilization script measures
52.20% in the outline of 4832.16 by 1209.60 um (die_area_um2 = 5,844,981), so that outline
stands. A later RTL change needs a reason from a report, a review or a failing test.

The block is not signed off: the command gives SIGNOFF PASS, but the clock tree misses the
specification's skew and insertion targets, which stand in ``signoff/pending``.
