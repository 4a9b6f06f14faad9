Runs
====

One row for each run that decided something. Setup figures are at the slow corner
(1.08 V, 125 C) with 5% derates and 225 ps uncertainty, hold at the fast corner with 50 ps;
before the clock tree they use ideal clocks and placement-estimated wires. Area is the
standard-cell area of the netlist named in the stage column, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - record
   * - 1
     - 998ccb3
     - synthesis, LANES 2, 3 and 4
     -
     -
     -
     -
     -
     - 87,140 / 99,342 / 112,281
     - 001_lane_count.rst
   * - 2
     - 998ccb3
     - detailed placement, LANES 3
     - -0.187 (func, bist)
     - -2.219
     - -0.276
     - not run
     - not run
     - 92,130 synthesized
     - 002_first_placement.rst
   * - 3
     - 8111fd6
     - bench and mutants
     -
     -
     -
     -
     -
     -
     - 003_bench_and_mutants.rst
   * - 4
     - RTL of about 23:40
     - GDS, sign-off slack
     - +0.064 (slow), sign-off
     - 0
     - +0.029 (fast), sign-off
     - 69 gcells over adjusted capacity, none over real
     - 34 markers, extra rules unfinished
     - 125,045 after repair
     - 004_first_routed_pass.rst
   * - 5
     - 0b85bcb
     - detailed placement
     - -1.610
     - -50.681
     - -0.282
     - not run
     - not run
     - 90,073 synthesized
     - 005_estimator_placement.rst
   * - 6
     - 06eb03c
     - detailed placement
     - -0.184
     - -7.816
     - -0.282
     - not run
     - not run
     - 90,334 synthesized
     - 005_estimator_placement.rst
   * - 7
     - 06eb03c
     - GDS
     - +0.199 (slow, flow)
     - 0
     - +0.037 (fast, flow)
     - 409 congested gcells, 249 in bank gaps
     - 12 router violations
     - 117,711 after ECO
     - 007_routed_current.rst
   * - 8
     - 06eb03c
     - sign-off layout and timing checks
     - -0.018 (sign-off, slow)
     - -0.018
     - met
     -
     - 12 shorts
     -
     - 008_layout_checks.rst
   * - 9
     - scripts before a757518 (run A)
     - sign-off timing, load and routing checks
     - -0.032 (sign-off, slow)
     - -0.049
     - met
     -
     - 0 shorts
     -
     - 009_layout_closure.rst
   * - 10
     - scripts before a757518 (run F1)
     - sign-off timing, load and routing checks
     - -0.221 (sign-off, slow)
     - -1.019
     - met
     -
     - 0 shorts
     -
     - 009_layout_closure.rst
   * - 11
     - a757518 (run G)
     - sign-off timing, load and routing checks
     - +0.043 (sign-off, slow)
     - 0
     - +0.047 (sign-off, fast)
     - 475 congested gcells, 256 in bank gaps
     - 0
     - 116,950 after ECO
     - 009_layout_closure.rst
   * - 12
     - a757518 layout, 5730122 configuration
     - whole sign-off
     - +0.043 (sign-off, slow)
     - 0
     - +0.047 (sign-off, fast)
     -
     - 0
     - 116,936 placed
     - 010_whole_signoff.rst
   * - 13
     - b0d620e layout, a6b3fc1 configuration
     - whole sign-off, SIGNOFF PASS
     - +0.043 (sign-off, slow)
     - 0
     - +0.047 (sign-off, fast)
     - 475 congested gcells at global route, none after detailed route
     - 0 (KLayout main rules)
     - 116,936 placed
     - 010_whole_signoff.rst
   * - 14
     - 35e19af layout, 71057d6 configuration
     - whole sign-off, SIGNOFF PASS; clock tree script passes
     - +0.178 (sign-off, slow)
     - 0
     - +0.028 (sign-off, fast)
     - none after detailed route
     - 0 (KLayout main rules)
     - 112,862 placed
     - 011_clock_balance.rst
   * - 15
     - e209103
     - whole sign-off, crossings failed (chain end); clk_core skew 0.127 (nominal RC)
     - +0.158 (sign-off, slow)
     - 0
     - +0.073 (sign-off, fast)
     - none after detailed route
     - 0 (KLayout main rules)
     - 91,683 synthesized
     - 012_solver_findings.rst
   * - 16
     - 568a67b
     - final; clock tree script failed, skew 0.153 and 0.158 (nominal RC)
     - +0.265 (flow, slow)
     - 0
     - +0.057 (flow, fast)
     - none after detailed route
     - not run
     - 91,796 synthesized
     - 012_solver_findings.rst
   * - 17
     - 81001a1
     - whole sign-off and release, SIGNOFF PASS; skew 0.136 (nominal), 0.159 (max RC, open)
     - +0.126 (sign-off, slow)
     - 0
     - +0.054 (sign-off, fast)
     - none after detailed route
     - 0 (KLayout main rules)
     - 114,505 placed
     - 012_solver_findings.rst
   * - 18
     - experiment on 81001a1
     - final; balancing on maximum-RC wires, skew 0.158 (max RC)
     - +0.265 (flow, slow)
     - 0
     - +0.057 (flow, fast)
     - none after detailed route
     - not run
     - 114,505 placed
     - 012_solver_findings.rst
   * - 19
     - 61bf77a
     - whole sign-off and release, SIGNOFF PASS; trim stage, skew 0.137 (max RC), 0.122 (nominal); clean clone same final DEF
     - +0.126 (sign-off, slow)
     - 0
     - +0.054 (sign-off, fast)
     - none after detailed route
     - 0 (KLayout main rules)
     - 114,522 placed
     - 013_clock_trim_and_release.rst
   * - 20
     - a86187a
     - whole sign-off and release, SIGNOFF PASS; decap stage (127,418 cells, 3.48 nF), power and drop at fast, skew 0.142 (max RC); clean clone same final DEF
     - +0.149 (sign-off, slow)
     - 0
     - +0.048 (sign-off, fast)
     - none after detailed route
     - 0 (KLayout main rules)
     - 114,455 placed, 127,418 decap
     - 014_decap_and_power_corners.rst
   * - 21
     - (clone, before a57fee4)
     - release 1.2 ECO, attempt 1: cones copied back to registers (2,493 cells), two repair rounds; sign-off's equiv undecided on 195 lane 2 registers
     - +0.056 (sign-off, slow)
     -
     - +0.048 (sign-off, fast)
     - none
     - 0 (router)
     - 3,121 added, 85 removed
     - 015_first_slot_eco.rst
   * - 22
     - a57fee4
     - release 1.2 ECO: cones cut by simulation (457 cells), cells placed by their drivers; whole sign-off SIGNOFF PASS (--record); clock tree script skew 0.155 (fail)
     - +0.186 (sign-off, slow)
     - 0
     - +0.048 (sign-off, fast)
     - none
     - 0 (KLayout main rules)
     - 777 added, 84 removed, 470 decap removed
     - 015_first_slot_eco.rst
   * - 23
     - 3cdb496
     - release 1.2 ECO: one new register a clock leaf; repair rounds only; clock tree script skew 0.1501 (fail)
     - +0.185 (sign-off slack run, slow)
     -
     - +0.048 (sign-off slack run, fast)
     - none
     -
     -
     - 015_first_slot_eco.rst
   * - 24
     - c5d96f0
     - release 1.2 ECO: new wires kept off the track beside each clock wire; whole sign-off SIGNOFF PASS (--record); clock tree script skew 0.1472 (pass, 0.1507 on sign-off's extraction); every project script passes; rebuilt byte for byte by a clean clone; --release stopped for run 25
     - +0.185 (sign-off, slow)
     - 0
     - +0.048 (sign-off, fast)
     - none
     - 0 (KLayout main rules)
     - 802 added, 84 removed, 476 decap removed
     - 015_first_slot_eco.rst
   * - 25
     - a7a7aab
     - release 1.2: two free tracks beside each clock wire above Metal2; whole sign-off SIGNOFF PASS (--record and --release); clock tree script skew 0.1446 (0.1479 on sign-off's extraction); every project script passes
     - +0.187 (sign-off, slow)
     - 0
     - +0.048 (sign-off, fast)
     - none
     - 0 (KLayout main rules)
     - 790 added, 84 removed, 476 decap removed
     - 015_first_slot_eco.rst
   * - 26
     - e6a0069
     - release 1.2's sources with PW-2 and PW-5: power 74.86 mW in the window (sign-off, power, ir, slack and clocks only)
     - -0.279 (sign-off, slow)
     -
     - +0.076 (sign-off, fast)
     - 540 congested cells (280 in gaps)
     - 0
     - 91,678 synthesized
     - 016_power_recovery.rst
   * - 27
     - 05f9294
     - release 1.2's sources rebuilt by release 1.2's flow, the layout's own difference: 80.74 mW
     - -0.420 (sign-off, slow)
     -
     - +0.070 (sign-off, fast)
     - 751 (378 in gaps)
     - 0
     - 91,678 synthesized
     - 016_power_recovery.rst
   * - 28
     - b749bfc
     - PW-1, PW-3, PW-4 and hold on sign-off's fast capacitance: whole sign-off 30 passed, record failed (release 1.1's figures); 65.70 mW; clock tree script skew 0.457 ns and insertion 2.655 ns (fail)
     - +0.139 (sign-off, slow)
     - 0
     - +0.076 (sign-off, fast)
     - 438 (255 in gaps)
     - 0
     - 90,082 synthesized
     - 016_power_recovery.rst
   * - 29
     - de0961c's tree rule split everywhere, PW-6
     - copy regions split at the bank rows everywhere: skew 0.230 ns, insertion 2.558 ns (fail)
     - +0.032 (flow, slow)
     - 0
     - +0.072 (flow, fast)
     - not read
     - 0
     -
     - 016_power_recovery.rst
   * - 30
     - 1729919 with leaves from 60 um
     - leaves from 60 um; a second routed repair after the ECO's routing was undone (DPL-0002)
     - -0.306 (flow, slow)
     - -2.343
     - +0.088 (flow, fast)
     - 725 (472 in gaps)
     - 0
     -
     - 016_power_recovery.rst
   * - 31
     - 1729919 with leaves from 60 um, regions 400 um and 128
     - interrupted by a full disk and resumed; insertion 3.03 ns
     - +0.227 (flow, slow)
     - 0
     - +0.092 (flow, fast)
     - 677 (472 in gaps)
     - 0
     -
     - 016_power_recovery.rst
   * - 32
     - 1729919 without the routed area rule
     - leaves from 120 um: skew 0.159 ns (fail)
     - -0.144 (flow, slow)
     - -0.829
     - not read
     - 528 (328 in gaps)
     - 0
     -
     - 016_power_recovery.rst
   * - 33
     - 250fb1a with leaves from 60 um
     - run 30 with the routed repair's area rule
     - -0.036 (flow, slow)
     - -0.059
     - +0.088 (flow, fast)
     - 725 (472 in gaps)
     - 0
     -
     - 016_power_recovery.rst
   * - 34
     - run 33 with decap leaving 25% of free sites
     - 66.39 mW (goal missed); skew 0.147 ns
     - -0.022 (flow, slow)
     - -0.022
     - +0.084 (flow, fast)
     - 725 (472 in gaps)
     - 0
     -
     - 016_power_recovery.rst
   * - 35
     - run 33 with the area rule from the clock tree on
     - +0.066 ns after the ECO stage
     - -0.036 (flow, slow)
     - -0.059
     - +0.088 (flow, fast)
     - 726 (456 in gaps)
     - 0
     -
     - 016_power_recovery.rst
   * - 36
     - 250fb1a with leaves from 90 um
     - skew 0.157 ns (fail), insertion 2.425 ns; sign-off slack passes
     - +0.354 (flow, slow)
     - 0
     - +0.076 (flow, fast)
     - 723 (471 in gaps)
     - 0
     -
     - 016_power_recovery.rst
   * - 37
     - 250fb1a with leaves from 60 um, regions 400 um and 128
     - 311 copies, insertion 3.01 ns (fail)
     - +0.303 (flow, slow, ECO stage)
     - 0
     - not read
     - 677 (472 in gaps)
     - 0
     -
     - 016_power_recovery.rst
   * - 38
     - 250fb1a with leaves from 90 um and a balancing window of 0.08 ns
     - skew 0.158 ns (fail)
     - +0.318 (flow, slow)
     - 0
     - not read
     - not read
     - 0
     -
     - 016_power_recovery.rst
   * - 39
     - 250fb1a with leaves from 120 um and a balancing window of 0.08 ns
     - skew 0.136 ns at the trim stage
     - -0.122 (flow, slow)
     - -0.574
     - not read
     - not read
     - 0
     -
     - 016_power_recovery.rst
   * - 36c
     - f958687 (trim limit of 256 sinks)
     - run 36 with the last balancing pass at the slow corner's capacitance: clock tree script skew 0.1469 ns, insertion 2.416 ns (pass)
     - +0.337 (flow, slow)
     - 0
     - +0.076 (flow, fast)
     - 723 (471 in gaps)
     - 0
     -
     - 016_power_recovery.rst
   * - 40
     - f958687
     - the HEAD's settings as committed: power 66.56 mW (goal missed); clock tree script skew 0.1340 ns, insertion 2.403 ns (pass); sign-off slack, clocks and power pass
     - +0.188 (sign-off, slow)
     - 0
     - +0.059 (sign-off, fast)
     - not read
     - 0
     -
     - 016_power_recovery.rst
   * - 41
     - f958687 without the routed repair's area rule, from run 40's balanced database
     - the ECO stage resized 35 cells (22 with the rule); power not run
     - +0.354 (flow, slow)
     - 0
     - +0.069 (flow, fast)
     - not read
     - 0
     -
     - 016_power_recovery.rst
   * - 42
     - 5d1dd2a (the register port's mend, the flow of fe57dc6)
     - GDS, sign-off with --record: SIGNOFF OPEN on the power goal (68.02 mW); 253 pins moved by the pin placer; clock tree script skew 0.1518 ns, insertion 2.5124 ns (fail)
     - +0.120 (sign-off, slow)
     - 0
     - +0.076 (sign-off, fast)
     - not read
     - 0
     - 90,581 synthesized
     - 017_register_port.rst
   * - 43
     - 722b521 (pins from release 1.2's table)
     - GDS, sign-off with --record: SIGNOFF OPEN on the power goal (69.12 mW); abstract equal to release 1.2's; clock tree script skew 0.1839 ns (fail), insertion 2.4665 ns; release 1.3
     - +0.108 (sign-off, slow)
     - 0
     - +0.072 (sign-off, fast)
     - not read
     - 0
     - 90,581 synthesized
     - 017_register_port.rst
   * - 44
     - 7f0bf13 with the setup repairs of failing paths only, from run 43's tree
     - power 68.75 mW; skew 0.2065 ns (trim stage), latest sink 2.476 ns
     - +0.112 (flow, slow)
     - 0
     - +0.084 (flow, fast)
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 45
     - 44 with the tree built without the data paths, from run 43's placement
     - power 66.80 mW; 4,620 clock buffers against 4,948; skew 0.1521 ns (trim stage)
     - +0.191 (flow, slow)
     - 0
     - +0.076 (flow, fast)
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 46
     - 7f0bf13 with slack given for area and power at every step
     - final layout; power not run
     - -0.085 (flow, slow)
     - -0.875
     - not read
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 47
     - 46 with the setup repairs of 44
     - power 68.36 mW; skew 0.1135 ns (trim stage)
     - 0.000 (flow, slow)
     - 0
     - +0.078 (flow, fast)
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 48
     - run 43's routed database, balancing with coarse steps and a window ending by 2.45 ns
     - skew 0.1359 ns, latest sink 2.4805 ns (trim stage); without the window's end 0.1373 and 2.5646 ns
     - not read
     - not read
     - not read
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 49
     - 45 with 48's balancing
     - power 66.72 mW; clock tree script skew 0.1378 ns, insertion 2.293 ns (pass); sign-off setup fails on 12 endpoints
     - -0.071 (sign-off, slow)
     - -0.374
     - not read
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 50
     - 44 with 48's balancing
     - skew 0.1608 ns, latest sink 2.5073 ns (trim stage, fail)
     - not read
     - not read
     - not read
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 51
     - 49 with power recovery after the setup repair
     - power 66.54 mW; skew 0.1204 ns (trim stage)
     - +0.215 (flow, slow)
     - 0
     - not read
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 52
     - 49 with the clock passes' setup floor and the ECO's repair at sign-off's capacitance to 0.05 ns
     - power 66.81 mW; skew 0.1319 ns (trim stage)
     - +0.042 (sign-off, slow)
     - 0
     - +0.066 (sign-off, fast)
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 53
     - 9da47bc (52 with 51's power recovery and the ECO's margin at 0.10 ns)
     - GDS, sign-off with --record: SIGNOFF OPEN on the power goal (66.55 mW); clock tree script skew 0.1308 ns, insertion 2.280 ns (pass); abstract equal to release 1.2's; release 1.3
     - +0.113 (sign-off, slow)
     - 0
     - +0.070 (sign-off, fast)
     - not read
     - 0
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 54
     - 53 with the placement's 17,838 buffers taken out before the repair
     - stopped after the repair stage
     - -2.050 (flow, slow)
     - -420.6
     - +0.034 (flow, fast)
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 55
     - 53 with the tree builder's skew bound at 0.15 ns
     - the same tree as 53; stopped
     - not read
     - not read
     - not read
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
   * - 56
     - 53 with power recovery after the repair on global routes too
     - power 66.60 mW; skew 0.1333 ns (trim stage); not kept
     - +0.118 (sign-off, slow)
     - 0
     - +0.069 (sign-off, fast)
     - not read
     - not read
     - 90,581 synthesized
     - 018_layout_recovery.rst
