Clock tree skew and insertion delay
===================================

The layout of run 13 signed off in every check of the sign-off command, but its clk_core tree
missed the specification's targets in the project's clock tree script: 0.331 ns of skew at the
slow corner (limit 0.150 ns) and 2.765 ns of insertion delay (limit 2.5 ns). These runs start
from the same placement (commit 712e9a0), each in a build folder of its own at 4 threads, and
are judged by the clock tree script on the flow's final extraction.

Diagnosis
---------

A script of the session (not kept) read the arrival at every sink and at every pin of the tree,
on the tree builder's estimates and on the routed extraction, and traced each sink to its trunk
tap and clock gate.

- The tree was 18 levels deep (6,330 buffers for 15,644 sinks). Each lane's coefficient gate
  drives 676 registers spread over 2.3 mm, and the solver's input gate 511; the builder reached
  these gates at 1.42 ns and built another 1.2 ns of tree below each, then padded every other
  branch to match.
- The builder balanced to 0.106 ns on its estimates, which came from the wire values alone.
  Routed, single stages moved by up to 0.05 ns either way, most where a weak buffer drives a
  long wire, and the spread grew to 0.33 ns over 15 stages.
- The latest sinks sat behind a gate that the builder had moved beside its registers after the
  trunk had joined it to a tap 1,400 um away.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - builder's estimate
     - routed skew / insertion (ns)
   * - 13
     - layout of commit b0d620e
     - 2.50 to 2.60 ns, 18 levels
     - 0.331 / 2.765
   * - X1
     - the builder's own gate copies (``-clone_clock_gates``)
     - the same tree
     - not routed
   * - X2
     - no hand-placed trunk
     - 2.96 to 3.07 ns, 20 levels
     - not routed
   * - X3
     - gates copied per region of 250 um and 64 registers (553 copies of 138 gates)
     - 2.29 to 2.39 ns, 16 levels
     - 0.316 / 2.547
   * - X4
     - X3 with the tool's routed clock tree repair
     - as X3
     - 0.220 / 2.535
   * - X5
     - X3 with every gate placed among its registers
     - 2.30 to 2.40 ns
     - 0.242 / 2.531
   * - X6
     - X5 with estimates from the extraction rules
     - 1.95 to 2.07 ns, 13 levels
     - 0.213 / 2.179
   * - X7
     - X6 with the tool's routed clock tree repair
     - as X6
     - its one round was undone (0.215 ns against 0.200 ns)
   * - X8
     - X6 without timing in the builder, or without skew on purpose
     - 0.152 ns skew, or the same tree
     - not routed
   * - X9
     - X6 with the balancing stage, window 0.11 ns, 20 paths a step
     - as X6
     - 0.136 after balancing, 0.152 / 2.174 final
   * - BB
     - X6 with the balancing stage, window 0.10 ns, 12 paths a step
     - as X6
     - 0.134 after balancing, **0.142 / 2.148** final

On X6, sign-off's slack, electrical, routing and clocks checks all passed (setup +0.086 ns,
hold +0.028 ns), so the copies and the new estimates cost no timing.

Fixes
-----

- The clock tree stage copies each gate whose registers spread wider than 250 um or number over
  64, one copy a region by recursive halving, and places every gate at the centre of its
  registers before the trunk's taps are assigned. The copies share the gate's enable and test
  enable.
- From the clock tree on, the layout tool reads the platform's extraction rules, so that its
  estimates foretell the extraction. The builder then made a tree of 13 levels with 1.95 to
  2.07 ns of insertion, and a single stage moved by 5 to 15 ps once routed.
- A new stage after antenna repair balances the routed tree on extracted wires. Each step times
  every size of each clock buffer on the paths to the 12 sinks furthest outside a 0.10 ns
  window, keeps the one change that brings the sinks in most without a sink slew over 0.15 ns,
  and goes on until no change gains. On BB it resized 86 buffers in 86 steps, which took
  clk_core from 0.213 to 0.119 ns in the timer, and 0.134 ns after the resized cells' nets were
  routed again.

The ECO stage's timing rounds then move the arrivals by a further 0.01 to 0.06 ns (on X9, the
root branch's 1.7 mm wire from a buf_8 gained 22 ps), which the window's margin absorbs: BB ends
at 0.142 ns. The tool's own tree repair did not help on either tree, and a window of 0.09 ns was
not finished in the time at hand.

Results on BB, clock tree script, every mode at each corner:

.. code-block:: text

   pass skew clk_core 0.1417 ns limit 0.15   slow, 15644 sinks
   pass insertion clk_core 2.1476 ns limit 2.5   slow
   pass skew clk_cfg 0.0131 ns limit 0.15   slow, 81 sinks
   pass insertion clk_cfg 0.9994 ns limit 2.5   slow

Only 8 ps of the skew target is left, so a layout change that moves the tree can miss it again.

Sign-off
--------

The scripts of commit 35e19af, run from an empty build folder with ``make final gds`` at 4
threads, gave the same final DEF and netlist as BB (equal checksums), so BB is the layout that the
committed scripts build. Run 14 is ``signoff run signoff/braga_irc.toml --record -j 8`` on it, from
a clean worktree of commit 71057d6, 34 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 233 s
   PASS  slack        60 of 60 items passed, 604 s
   PASS  clocks       24 of 24 items passed, 1141 s
   PASS  drc          3 of 3 items passed, 1647 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of
                over 10,000 cells
           note: density was not checked
   PASS  rtl          7 of 7 items passed, 1752 s
           note: not a full proof: 1301 of 51270 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1808 s
   PASS  gatesim      18 of 18 items passed, 1911 s
   PASS  lvs          11 of 11 items passed, 1973 s
   PASS  mutants      2 of 2 items passed, 2046 s
   SIGNOFF PASS braga_irc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack is +0.178 ns at slow and hold +0.028 ns at fast. Power at the workload is 60.96 mW
(typical), and the static drop 0.35% on VDD and 0.34% on VSS. The gate copies passed equivalence
and the gate-level bench. ``--record`` wrote the figures to ``runs/signoff.csv``.

The project's scripts on the same layout (``make check check-fails`` and each backend check with
its bad-input target):

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - floorplan and scan
     - pass: chains 2,229 (six), 2,230 and 81, spread 0.0%
   * - utilization
     - pass: 52.20% at the specification's definition
   * - current density at 1.25 times the workload's power
     - pass: worst Metal1 rail at 16.9% of its DC limit, TopVia2 at 7.3%, TopMetal2 at 10.2%
   * - scan shift, every chain, final netlist
     - pass
   * - four-state, final netlist
     - pass: 463 samples of ``smp_ready``, ``sym_valid`` and ``cfg_ack`` known after reset
   * - clock tree, every mode at each corner
     - pass: clk_core 0.142 ns skew and 2.148 ns insertion at slow; clk_cfg 0.013 ns and 1.00 ns
   * - each check on its bad input
     - every one fails as it should
