Clock trim at the slow corner and the release layout
====================================================

Run 17 signed off in the sign-off command, but the clock tree script, once it timed the slow
corner as sign-off extracts it (every capacitance 1.12 times), read clk_core skew 0.159 ns
against the specification's 0.150 ns. This record finds the cause, adds a stage that removes
it, and gives the sign-off, release and clean-clone runs of the new layout (run 19).

Cause
-----

The per-sink arrivals of run 17's final layout at slow, on the flow's extraction with every
capacitance 1.12 times (a scratch timing session, not committed), spread from 2.0667 to
2.2258 ns over 15,720 sinks. The narrowest window that holds all but a few sinks is telling:

.. list-table::
   :header-rows: 1

   * - window width
     - sinks outside it
   * - 0.150 ns
     - 3
   * - 0.140 ns
     - 4

The three are lane 1's ``factor[50]``, ``factor[51]`` and ``factor[90]``, the only registers
behind ``clock_gate_copy_49``. The gate copy drives a ``buf_16`` and two ``buf_4`` leaves, and
the large buffer loads the gate's output (slew 0.128 ns). Each other size of those three cells
made the three registers earlier still, not later:

.. list-table:: arrival of ``factor[50]`` at slow, capacitance x1.12, from 2.0667 ns
   :header-rows: 1

   * - cell
     - buf_1
     - buf_2
     - buf_4
     - buf_8
     - buf_16
   * - ``clkbuf_0`` after the gate (buf_16)
     - 2.0537
     - 2.0076
     - 2.0170
     - 2.0082
     - 2.0667
   * - its leaf (buf_4)
     - 2.0586
     - 2.0502
     - 2.0667
     - 2.0373
     - 2.0394

So no resizing could bring them in, and the balancing passes, which time the nominal extraction
on which these registers are not the earliest, never tried. A buffer added after the gate copy
delays them (what-if, without wires on the new net): buf_1 to 2.174 ns, buf_2 to 2.119 ns,
buf_4 to 2.131 ns.

The trim stage
--------------

``flow/trim.tcl`` (commit 61bf77a) follows the last balancing pass. It extracts the routed
design, scales every capacitance by sign-off's slow factor as the clock tree script does, and
then narrows the spread itself: each step takes the one change, among new sizes of cells with at
most 64 sinks below them on the paths to the earliest or latest sinks, and buffers added after
such cells on the paths to the earliest, that narrows the spread most, with the sinks' slew
within 0.15 ns. It stops at 0.135 ns. Only the changed cells are legalized and their nets routed
again, so the trunks keep their wires. The balancing procedures moved to ``flow/clock_tree.tcl``
unchanged: the clean clone below rebuilt the same ``rebalance2`` DEF as before the move.

On run 17's ``rebalance2`` database (4 threads, 61 s):

.. code-block:: text

   trim: clk_core at capacitance x1.12, 15720 sinks from 2.0667 to 2.2258 ns, spread 0.1591 ns
   trim: clk_core step 1, sg13g2_buf_1 clkbuf_trim_169330 after clock_gate_copy_49, 2.0850 to 2.2258 ns, spread 0.1407 ns
   trim: clk_core step 2, sg13g2_buf_1 clkbuf_trim_269349 after clock_gate_copy_407, 2.0862 to 2.2258 ns, spread 0.1396 ns
   trim: clk_core step 3, sg13g2_buf_1 clkbuf_trim_369368 after clock_gate_copy_471, 2.0881 to 2.2258 ns, spread 0.1377 ns
   trim: clk_core step 4, clkbuf_leaf_39_clk_core_tap_b2_net to sg13g2_buf_16, 2.0881 to 2.2251 ns, spread 0.1370 ns
   trim: clk_core step 5, clkbuf_3_9__f_clk_core_tap_b1_net to sg13g2_buf_4, 2.0881 to 2.2231 ns, spread 0.1350 ns
   trim: 0 violations left
   trim: clk_core routed at capacitance x1.12, 15720 sinks from 2.0864 to 2.2231 ns, spread 0.1367 ns
   trim: clk_core routed at nominal capacitance, 15720 sinks from 2.0217 to 2.1440 ns, spread 0.1222 ns
   trim slow: setup WNS 0.265 ns TNS 0.000 ns, hold WNS 0.214 ns TNS 0.000 ns
   trim fast: setup WNS 2.617 ns TNS 0.000 ns, hold WNS 0.057 ns TNS 0.000 ns

The flow's setup and hold figures are those of run 17. Routing the five changed cells moved the
spread by 1.7 ps.

Clock tree script
-----------------

``make check-clock-tree`` on run 19 (the final layout of commit 61bf77a), func mode; bist and
shift read the same:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core skew, ns
     - clk_core insertion, ns
     - clk_cfg skew, ns
     - clk_cfg insertion, ns
   * - slow (capacitance x1.12)
     - 0.1365 (limit 0.150; run 17: 0.1590)
     - 2.2230 (limit 2.5)
     - 0.0052
     - 0.8771
   * - typ
     - 0.1212
     - 1.4643
     - 0.0109
     - 0.5607
   * - fast (capacitance x0.88)
     - 0.1238
     - 1.0326
     - 0.0110
     - 0.3753

The script's other checks passed on the same layout: floorplan and scan, utilization (52.45%),
current density (17.1% on the worst Metal1 rail, 10.0% on TopMetal2), scan shift through all
eight chains, the four-state run, and the probe bench's ``bist``, ``bistfault`` and
``bistdrain`` on the final netlist (the same four BIST_STATUS values as on the RTL). Each
``-fails`` target failed on its bad input as it should.

Sign-off
--------

``signoff run signoff/braga_irc.toml --record -j 8`` on run 19 (its last lines):

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1887 s
   PASS  mutants      2 of 2 items passed, 1967 s
           note: survivor 9 (all): rtl/irc_tile_buffer.v:64: ... u_tile_buffer.lowest
           note: survivor 15 (all): rtl/irc_mbist_collar.v:54: u_cov_store.u_cov6.u_collar.check_q is never reset
           note: survivor 30 (all): rtl/irc_mbist.v:180: ... u_mbist.write_q
           note: survivor 96 (control): rtl/irc_estimator.v:323: u_estimator.gain_last is never reset
           note: survivor 105 (control): rtl/irc_mbist.v:171: ... u_mbist.write_q
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       1 of 1 items passed, 195 s
   figures: bench_tile_interval_cycles=80 bench_latency_cycles=360 synth_cells=91796 die_area_um2=5.845e+06 core_area_um2=5.845e+06 cell_area_um2=1.9808e+06 wire_length_um=7.6164e+06 power_mw=59.207 period_ns=7.518 setup_slack_ns=0.12633 hold_slack_ns=0.054064 timed_endpoints=1.1445e+05 exceptions=13 excepted_endpoints=8636 max_delays_ns=47.518
   SIGNOFF PASS braga_irc: 30 passed; not applicable: frozen, rebuilt, levels, record

From its report: setup +0.126 ns at slow in func (+0.243 ns in bist), hold +0.054 ns at fast in
every mode, static drop 0.305% on VDD and 0.329% on VSS at 59.21 mW (typical corner, workload
run), mutants 27 of 30 and 18 of 20, coverage 99.2% of lines and 98.6% of branches. The worst
setup and hold paths are those of run 17; the trim changed no path's slack that sign-off reports.

Survivor 15
-----------

Mutant 15 takes the reset off a BIST collar's ``check_q``, which only the collar's fail flag
update reads. The probe bench now holds the argument as an assertion on all 14 collars: outside a
reset, the collar's clock runs only from the first cycle of a BIST selection, which clears the
fail flag and loads ``check_q``, so ``check_q``'s reset value is never read (commit 32ccb28).
All 12 probe runs pass on the RTL with it. On a copy of the RTL whose collar clock gate is
always open (outside the repository), the ``resets`` run fails at once:

.. code-block:: text

   PROBE FAIL resets (0 s): [177000] %Error: braga_irc_probes.sv:221: Assertion failed in braga_irc_tb.dut.u_cov_store.u_cov0.u_collar.u_probe: collar: check_q read before a BIST selection loaded it

Sign-off's proof of equivalence for this mutant did not finish, so it stays a survivor, with the
reason now checked in every probe run.

Release
-------

After the record run's ``runs/signoff.csv`` was committed (ed386ef), ``signoff run
signoff/braga_irc.toml --release -j 8``, with its output in a folder of its own, on the same
layout:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1849 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  lvs          11 of 11 items passed, 1930 s
   PASS  ir           2 of 2 items passed, 2448 s
   PASS  faults       1 of 1 items passed, 173 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS braga_irc: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal the record run's.

Clean clone
-----------

A clean clone of commit 32ccb28 ran ``make signoff`` from an empty build folder. Its layout
reproduced run 19: the same checksums of the ``rebalance2``, ``trim`` and final DEF (final
e405fc20). Its first sign-off run was killed by the machine's memory limit while the release run
above shared the machine; ``make signoff`` was then run again in the clone alone and ended with
exit status 0:

.. code-block:: text

   SIGNOFF PASS braga_irc: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   floorplan and scan check passed
   PASS utilization
   PASS current density
   3 pass skew clk_core 0.1365 ns limit 0.15 15720 sinks, u_solver.part1_low[17]$_DFF_P_/CLK to u_solver.in_cov[213]$_DFF_P_/CLK
   SCAN SHIFT PASS
   FOUR STATE PASS: 463 samples of smp_ready, sym_valid and cfg_ack known
   PROBE BENCH PASS: 3 runs

Its ``runs/signoff.csv`` equals the one committed from run 19. The lock check is not applicable
there only because the clone's folder has no copy of the locked limits' source beside it; CI's
lock check passes on the same files. Each ``-fails`` target failed on its bad input in the clone
too.

``make handoff check-timing-model`` then ran in the same clone. Its abstract, timing models,
netlists and constraints are byte for byte those of the hand-off built in the working folder
(``cmp`` on the LEF, the func models at slow and fast, the func SDC and both netlists); its GDS
differs only in the date fields of the library and structure records (one BGNLIB and 385 BGNSTR
records, found by walking the stream's records). The timing model check passed with the same
largest differences, +0.025 ns for a clocked check (``scan_in*`` setup, func, slow) and -1.891 ns
for a bound in place of a check (reset setup, shift, slow). Its manifest is marked dirty because
the record run had rewritten the clone's ``runs/signoff.csv`` (to the contents committed from
run 19).
