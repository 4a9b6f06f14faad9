Decap inside the outline and power at every corner
==================================================

Release 1.0 (run 19) held no decoupling capacitance inside the block, because decap cells added
after routing break the kit's Metal1 rule M1.b, and its power and drop were measured at the
typical corner only. This record adds a decap stage before detailed routing, moves the signed
power and drop analysis to the corner of highest power, and gives the runs of the new layout
(run 20, scripts of commit f2a2536 and later, RTL, outline, pins and taps unchanged).

Decap stage
-----------

``flow/decap.tcl`` runs on the global-routed database. It ranks bins of 40 by 40 um by the
timer's power within one bin of them, fills each free run of sites with the mix of
``sg13g2_decap_8`` and ``sg13g2_decap_4`` that gives the most capacitance in 85% of the run,
and keeps out of the floorplan's blockages and 2 um round each clock tree cell. The cells'
capacitance comes from the circuit simulator with the kit's MOS models
(``make check-decap-capacitance``):

.. code-block:: text

   corner  cell            supply_V  capacitance_fF  leakage_nW  liberty_leakage_nW
   slow    sg13g2_decap_8  1.08      33.77           0.200       0.197
   typ     sg13g2_decap_8  1.20      35.47           0.803       0.791
   fast    sg13g2_decap_8  1.32      36.87           2.987       2.937
   slow    sg13g2_decap_4  1.08      17.07           0.099       0.099
   typ     sg13g2_decap_4  1.20      17.92           0.396       0.396
   fast    sg13g2_decap_4  1.32      18.62           1.469       1.469

The target, one cycle's charge at the workload (370 pC at typ) within 5% of the supply by decap
alone, is 6.2 nF. The rows hold less:

.. code-block:: text

   decap: clearance round 7598 clock tree cells
   decap: 1972757 um2 of free sites outside the kept places
   decap: 128124 cells, 3491 pF in 2365 of 3484 bins
   decap: the rows' room holds 3491 pF, short of the target of 6200 pF
   decap: pF by fifth, west to east: 624 545 592 621 1109

The reserve was first 25% of each run with 5 um round the clock tree cells (2,829 pF), then 25%
with none (3,200 pF); the later stages add few cells (10 diodes, under 500 hold and repair cells
in the ECO, a few clock buffers), so 15% and 2 um were taken.

On the first pass the balancing stage resized 199 clock buffers, and with every other cell
locked and the decap fixed, legalization moved one leaf buffer 80.3 um (DPL-9537) for lack of
room beside it. The balancing and trim stages now remove the decap cells within twice a changed
cell's width in its row and the rows beside before legalizing it: 416, 262, 18 and 10 cells in
the four stages, 706 in all, with the largest move 24 um. The final layout holds 127,418 decap
cells.

Run 20
------

The flow on commit a86187a, 4 threads (stage reports):

.. list-table::
   :header-rows: 1

   * - stage
     - run 19 (release 1.0)
     - run 20
   * - detailed route violations
     - 0
     - 0 (the router took 27 s)
   * - setup WNS at slow, after the ECO
     - +0.265 ns
     - +0.330 ns
   * - hold WNS at fast, after the ECO
     - +0.057 ns
     - +0.056 ns
   * - trim, clk_core at slow, capacitance x1.12, routed
     - 0.1367 ns
     - 0.1425 ns

Clock tree script
-----------------

``make check-clock-tree`` on run 20, func mode; bist and shift read the same:

.. list-table::
   :header-rows: 1

   * - corner
     - clk_core skew, ns
     - clk_core insertion, ns
     - clk_cfg skew, ns
     - clk_cfg insertion, ns
   * - slow (capacitance x1.12)
     - 0.1424 (limit 0.150; run 19: 0.1365)
     - 2.2288 (limit 2.5; run 19: 2.2230)
     - 0.0051
     - 0.8771
   * - typ
     - 0.1238 (0.1212)
     - 1.4649 (1.4643)
     - 0.0109
     - 0.5607
   * - fast (capacitance x0.88)
     - 0.1248 (0.1238)
     - 1.0329 (1.0326)
     - 0.0110
     - 0.3754

The skew lost 6 ps at slow. The trim stage stopped at 0.1377 ns when no change within its reach
narrowed the spread further (the aim is 0.135 ns), and routing its four changes moved the spread
to 0.1425 ns. The extremes are both lane 1 coefficient registers, ``factor[166]`` earliest and
``factor[15]`` latest at 2.2288 ns; the latest sink is 6 ps later than run 19's, since the
balancing passes, which ran on the routes of the new layout, resized 199, 112 and 7 buffers where
run 19's resized others.

Sign-off
--------

``signoff run signoff/braga_irc.toml --record -j 8`` on run 20, with ``power_corner`` at the fast
corner (its last lines):

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1563 s
   PASS  drc          3 of 3 items passed, 1710 s
   PASS  power        4 of 4 items passed, 1875 s
   PASS  ir           2 of 2 items passed, 2529 s
   figures: ... cell_area_um2=1.9797e+06 wire_length_um=7.6231e+06 power_mw=72.666 period_ns=7.518 setup_slack_ns=0.14871 hold_slack_ns=0.048251 ...
   SIGNOFF PASS braga_irc: 30 passed; not applicable: frozen, rebuilt, levels, record

DRC ran the kit's 590 main rules with no marker, M1.b included, and LVS held every one of the
127,418 decap cells to the database.

.. list-table::
   :header-rows: 1

   * - figure
     - run 19 (release 1.0)
     - run 20
   * - setup, slow, func
     - +0.126 ns
     - +0.149 ns
   * - setup, slow, bist
     - +0.243 ns
     - +0.149 ns
   * - hold, fast, every mode
     - +0.054 ns
     - +0.048 ns
   * - power at the workload
     - 59.21 mW (typ)
     - 72.67 mW (fast); 59.38 mW at typ
   * - static drop, worst rail
     - 0.329% (typ)
     - 0.335% (fast); 0.330% at typ, 0.342% at slow
   * - current density at 1.25 times
     - 17.1% Metal1, 10.0% TopMetal2 (typ)
     - 18.4% Metal1, 11.1% TopMetal2 (fast)
   * - mutants, coverage
     - 27 of 30, 18 of 20; 99.2%, 98.6%
     - the same

The worst setup path in func and bist is now a band A register into the smoothing
(``u_band_a.beat[1]`` to ``smoothed_value[15].value[14]``, +0.149 ns). In run 19 func was bound
by the core reset into ``clock_gate_copy_152`` (+0.126 ns) and bist by ``u_cov7``'s read data into
its register (+0.243 ns); both paths are off the worst list now. The run 19 figures come from
sign-off's ``--only parasitics,slack`` on the rebuilt release 1.0 layout (below), which gave
+0.12633 and +0.054064 ns as in record 013.

Hold lost 6 ps at the fast corner. A timing session of the project's own (not committed) on
sign-off's fast parasitics of both layouts, with 5% derates, gave:

.. list-table::
   :header-rows: 1

   * - path at fast, hold
     - run 19
     - run 20
   * - ``u_band_a.ram_we[3]`` through one inverter to ``u_cov3`` ``A_REN``
     - +0.0829 ns, with a hold buffer (buf_1) after the inverter
     - +0.0483 ns, no hold buffer
   * - ``u_cov3.u_collar.re_q`` to ``u_cov3`` ``A_BIST_REN``
     - +0.0541 ns (run 19's worst)
     - +0.0643 ns

The clocks of both ends arrive as before (launch 0.8403 against 0.8399 ns, capture 0.9240 against
0.9236 ns). The difference is the hold buffer: in run 20 the repair before routing did not place
one on the ``A_REN`` path, and the later stages repair to a margin of 0.05 ns on the flow's
nominal extraction, where the path reads +0.0630 ns. With the fast corner's capacitance factor
(0.88) applied to the flow's extraction it reads +0.0507 ns, and sign-off reads +0.0483 ns. The
flow's hold margin does not cover the fast corner's lighter wires; the figure meets the target
and stays listed as a thin margin in the README.

Power at each corner
--------------------

``make power-corners`` ran sign-off's power and ir checks at the slow and typical corners, each
with its own ``--out`` (``build/signoff/power_slow``, ``build/signoff/power_typ``); both passed.
``make decoupling-table`` gathered them with the record run:

.. code-block:: text

   decap: 127418 cells, 3475 pF at typ
   slow: 49.41 mW, leakage 0.154 mW, of which decap 19.3 uW (build/signoff/power_slow)
   typ: 59.38 mW, leakage 0.106 mW, of which decap 77.3 uW (build/signoff/power_typ)
   fast: 72.67 mW, leakage 0.351 mW, of which decap 286.8 uW (build/signoff/braga_irc)
   droop at fast: 414 pC a cycle against 3611 pF of decap and 1641 pF of the cells' own: 79 mV (6.0%), 252 mV without decap

The fast corner draws the most power and current, so the signed configuration takes it. The
drop as a share of the supply is 0.007 points higher at slow, where the supply falls by more than
the current. ``make check-current-density`` at 1.25 times the fast corner's power passed (18.4%
on the worst Metal1 rail, 11.1% on TopMetal2). The droop figure is an estimate; no dynamic
analysis was run.

Other checks
------------

On run 20 every project script passed: floorplan and scan, utilization (52.45%), current density,
the clock tree script, scan shift through all eight chains, the four-state run, the decap
capacitance check, and the probe bench's ``bist``, ``bistfault`` and ``bistdrain`` on the final
netlist (the same four BIST_STATUS values as on the RTL). Each ``-fails`` target failed on its
bad input.

Release
-------

After the record run's ``runs/signoff.csv`` was committed, ``signoff run signoff/braga_irc.toml
--release -j 8`` with its output in a folder of its own:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1182 s
   PASS  drc          3 of 3 items passed, 2013 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 2537 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS braga_irc: 31 passed; not applicable: frozen, rebuilt, levels

Clean clone and release 1.0
---------------------------

A clean clone of commit a86187a, with ``../shared`` beside it and an empty build folder, ran
``make final`` (4 threads) alongside the record run above and rebuilt the same ``droute``,
``trim`` and final DEF as the working folder (final e9a2788a). In that clone, brought to commit
eaed61f (scripts for the pictures only), ``make handoff check-timing-model`` built every view, the
manifest naming eaed61f, and the timing model check passed (largest clocked difference +0.025 ns
at ``scan_in*`` setup). ``make signoff`` was then run in the clone on its built layout and ended
without an error: sign-off with --record gave SIGNOFF PASS (30 passed, lock included) and a
``runs/signoff.csv`` identical to the one committed from the working folder, every project
script and each ``-fails`` target behaved as above, and ``make power-corners`` gave 49.405 mW at
slow and 59.385 mW at typical, as in the working folder.

A worktree of commit 35b0aff (release 1.0) with an empty build folder ran ``make final`` on this
machine and rebuilt run 19's final DEF (checksum e405fc20), with the trim stage's log as in record
013 (clk_core 0.1367 ns at slow with capacitance x1.12).
