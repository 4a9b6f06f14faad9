Power recovery for release 1.3
==============================

Release 1.3 takes back power from release 1.2 at the same function, throughput, outline, pins
and taps. This record covers the measurement of release 1.2's power in the workload's steady
state, where it goes, and the runs of the changes planned in the specification's Release 1.3
power section.

Baseline
--------

Sign-off's power was run on run 25's final layout (release 1.2, ``build/eco/flow`` of commit
a7a7aab's scripts) with the configuration of the HEAD, whose ``[power]`` table now counts the
activity from 350,000 to 800,000 ns of the workload run (``signoff run signoff/braga_irc.toml -D
build=build/eco/flow --only power``, 939 s)::

   PASS  power  total: 77.35 mW on the run test=workload, mode func, corner fast_1p32V_m40C
         note: activity is counted from 350000 to 800000 ns of the run's 830126

.. list-table:: release 1.2 (run 25) at the fast corner, whole run and steady-state window
   :header-rows: 1

   * - figure (mW)
     - whole run (release 1.2's record)
     - window 350 to 800 us
   * - power
     - 72.86
     - 77.35
   * - clock network (buffers and gates)
     - 21.01
     - 21.42
   * - sequential
     - 25.43
     - 26.99
   * - combinational
     - 24.01
     - 26.27
   * - macros
     - 2.41
     - 2.67
   * - leakage
     - 0.35
     - 0.35

The window reads 6.2% more than the whole run, because the whole run's first 70 us of register
writes leave the datapath idle. Release 1.3's power goal is 85% of the window's figure, 65.74 mW.
The run itself lasts 830,126 ns, against which release 1.3's run is compared.

Where the power goes
--------------------

``flow/power_breakdown.py`` splits the run by unit and by group (``make power-breakdown``; its
output on this run is ``016_baseline_breakdown.rst``, generated). Its totals equal the report's
groups to the microwatt. The flip-flops' clock pin share is a least-squares fit of each
flip-flop's internal power against its clock, output and input toggle rates (sg13g2_sdfrbpq_1:
22.0 fJ a clock edge, 14.2 fJ an output edge, R2 0.986); it stops on a missing file or a line it
cannot read (seen on an activity file cut mid-line: ``activity.tcl:222947: unparsed line``).

.. list-table:: release 1.2 in the window by group
   :header-rows: 1

   * - group
     - mW
   * - clock trunk (13 buf_16 on the wide-spacing rule)
     - 0.62
   * - free-running branch and leaf buffers
     - 3.14, 10.19
   * - gated branch and leaf buffers
     - 1.95, 2.35
   * - clock gate cells (662 in the RTL, 485 copies)
     - 3.16
   * - flip-flop clock pins and data
     - 14.96, 12.04
   * - logic
     - 25.98
   * - macros
     - 2.67
   * - decap and fill
     - 0.29

By unit the solver takes 13.56 mW (6.24 of it logic), each lane 9.4 to 9.7, the free-running
tree 13.96, the feedback 4.51, the symbol buffer 3.83 (3.20 of it clock pins), the estimator
3.59, the covariance store 3.41 (1.44 of it macros), the input 2.31, the tile buffer 2.03 and the
register port 1.24 (0.98 of it clock gate cells).

The free-running tree reaches 2,569 sinks: 1,145 clock gate pins, 1,384 flip-flops and 40 macro
clock pins, through 623 leaf buffers of 4.1 sinks on average (69 buf_16, 160 buf_8, 84 buf_4,
305 buf_2; 116 drive a single sink). The leaves that drive gate pins alone take 7.21 mW. Flip-flops
sit 11 to 13 cells below the pin; the insertion delay is 2.05 ns at slow against the
specification's 2.5 ns.

.. code-block:: text

   Clock gates by RTL declaration, largest cost first (016_baseline_breakdown.rst)
   gate in the RTL                                      instances  cells  flops  enabled  cost mW
   u_regs.sector_block[*].entry_block[*].stored.u_gate  420        420    2100   0.000    2.675
   u_input.g_pilot[*].u_gate0                           4          50     384    0.006    0.465
   u_input.g_pilot[*].u_gate1                           4          51     384    0.006    0.432
   u_feedback.g_copy[*].u_gate                          3          34     366    0.004    0.290
   g_lane[0].u_lane.u_coef_gate                         1          25     676    0.004    0.222

   Registers clocked in every cycle with quiet data, largest saving first
   register                        bits  most Q/cycle  flop mW  pins mW  leaf mW  saving mW
   u_symbol_buffer.queue[*]        308   0.0250        1.670    1.802    0.527    2.213
   u_symbol_buffer.written[*]      128   0.0032        0.863    0.749    0.229    0.972
   u_tile_buffer.free_mask         16    0.0033        0.106    0.094    0.026    0.119

1,396 of the 15,783 flip-flops are clocked in every cycle; 966 of them change in fewer than 5% of
cycles. 505 of the 662 RTL gates are enabled in fewer than 1% of cycles; the eight enabled in more
than 70% save 1.52 mW for 0.54 mW of cost. The lanes' multiply-accumulates are valid in 80% of
cycles and their operand registers follow the lanes' busy flags; the banks' enables are high in
1.2% of cycles and the buffers' read enables in 10%, so little logic works on idle data. These
rows are the reasons for the changes PW-1 to PW-5 of the specification.

Runs
----

Every run below starts from the HEAD's sources of its commit, with release 1.2's function, and
goes through the whole flow at 4 threads; power is sign-off's in the window at the fast corner.

.. list-table:: runs of release 1.3, power in the window at the fast corner
   :header-rows: 1

   * - run
     - change against the run before
     - power (mW)
     - clock network (mW)
     - setup, hold (ns, sign-off)
     - clk_core skew, insertion (clock tree script, slow)
   * - 25
     - release 1.2 (the functional ECO on run 20's layout), the baseline
     - 77.35
     - 21.42
     - +0.187, +0.048
     - 0.1446, 2.231
   * - 27
     - release 1.2's sources rebuilt by release 1.2's flow (05f9294)
     - 80.74
     - 25.14
     - -0.420, +0.070
     - not run
   * - 26
     - PW-2 (copies at 600 um and 256 registers) and PW-5 (leaves from 120 um), e6a0069
     - 74.86
     - 18.85
     - -0.279, +0.076
     - not run
   * - 28
     - PW-1, PW-3 and PW-4 in the RTL, hold repaired on sign-off's fast capacitance, b749bfc
     - 65.70
     - 14.22
     - +0.139, +0.076
     - 0.4569, 2.655 (fail)

Run 27 is the layout's own difference: rebuilt from release 1.2's sources by the same flow, the
block draws 3.4 mW more than run 25, mostly in the clock tree (25.14 against 21.42 mW: free
leaves 11.44 against 10.19, gated trees 5.98 against 4.30, gates 3.38 against 3.16), since run
20's tree went through release 1.1's balancing and the ECO kept it. Against run 27, PW-2 and PW-5
save 5.88 mW (run 26), against run 25 only 2.49. PW-1, PW-3 and PW-4 then save 9.16 mW more (run
28): the flip-flops' clock pins fall from 14.94 to 11.45 mW, the free-running leaves from 8.65 to
5.82 and the gate cells from 2.08 to 1.15 mW.

Run 28 gave every sign-off check a pass but the record, with 65.70 mW against the goal of 65.74,
setup +0.139 ns and hold +0.076 ns. The clock tree script failed it: clk_core's skew read 0.457
ns at the slow corner and the latest sink 2.655 ns, both over the specification's limits. The
latest sinks sat below a copy of an input pilot gate (``u_input.g_pilot[1]``), whose 600 um
region took registers of both bands, so that its centre fell in the bank row and the copy was
legalized in band B under its band A registers::

   u_input.g_pilot[1].value0[32]$_DFF_P_ (856.8, 1024.4)
   clock_gate_copy_78  sg13g2_slgcp_1  (986.9, 638.8)   band B, across the bank row
   clk_core_tap_a0     sg13g2_buf_16   (1358.9, 994.1)

The copy rule now splits a region at the bank rows between their ends (run 29: 153 copies, skew
0.230 ns, insertion 2.558 ns), and in the open ends not at all, where the split only made copies
of the register block's small entry gates (runs 30 and 32).

Setup in band A
---------------

Runs 26, 27 and 30 missed setup on band A's smoothing paths, from the record's beat counter to
the smoothed values and the link to band B (run 27 -0.42 ns, run 30 -0.31 ns on the flow's
extraction). The smoothing logic lies between the banks of band A and the estimator, which the
placer puts in band B, so the paths cross a bank gap twice, and the gaps hold release 1.2's
49-bit link. Where a gap is crowded the router leads a repaired net round it: on run 30 a
sg13g2_buf_2 that repair put in band A drives 413 fF to a nand3 in band B, 1.94 ns of the path::

   rebuffer80688/X (sg13g2_buf_2)    0.413 pF  slew 1.301  delay 0.868   band A (1520, 987)
   remap52924/Y (sg13g2_nand3_1)               slew 0.461  delay 1.072   band B (1482, 639)

The crowding follows the placement and the tree, which change with each netlist and setting: the
global route marked 438 congested cells (255 of them in the bank gaps) in run 28 and 725 (472) in
run 30. Release 1.2's own ECO routed the 49th bit beside release 1.1's wires, which is why run 25
does not show it.

The routed ECO stage's repair cannot mend such a net by much: the layout tool's routed rounds are
undone (``DPL-0002 Could not fill gap of 5 sites ... between hold82602 and hold84445``), and its
own repair stops where a step gains less than the area it costs. Letting the routed repair spend
area (``set_opt_config -area_per_period 20``, run 33) took run 30 from -0.306 to -0.036 ns on the
flow's extraction; a wider share of free sites left by the decap stage (25% in place of 15%, run
34) gave -0.022 ns; the same area rule from the clock tree on (run 35) gave +0.066 ns after the ECO
stage but -0.036 ns at the end. None is closed on sign-off's extraction, which reads such paths
0.07 ns worse than the flow (run 28: +0.212 against +0.139 ns).

Leaves, copies and skew
-----------------------

The runs from 29 on share one placement (PW-6's netlist) and differ in the tree's settings, so the
three targets that bind can be compared on them: the goal of 65.74 mW, clk_core's skew of 150 ps
at the slow corner with sign-off's capacitance (the trim stage's figure, which the clock tree
script repeats within 1 ps) and setup.

.. list-table:: tree settings on one placement
   :header-rows: 1

   * - run
     - leaves from, copy regions
     - copies
     - skew, insertion (ns)
     - setup, flow's extraction (ns)
     - power (mW)
   * - 29
     - 120 um, 600 um and 256, split everywhere
     - 153
     - 0.230, 2.558 (fail)
     - +0.032
     - not run
   * - 30, 33
     - 60 um, 600 um and 256
     - 179
     - 0.127 (run 30), 0.147 (run 33)
     - -0.306, -0.036
     - not run
   * - 34
     - as run 33, decap leaving 25% of free sites
     - 179
     - 0.147, 2.441
     - -0.022
     - 66.39 (goal missed)
   * - 32
     - 120 um, 600 um and 256
     - 179
     - 0.159, 2.434 (fail)
     - -0.144
     - not run
   * - 36
     - 90 um, 600 um and 256
     - 179
     - 0.157, 2.425 (fail)
     - +0.354
     - 66.49 (goal missed)
   * - 38
     - 90 um, 600 um and 256, balancing window 0.08 ns
     - 179
     - 0.158, 2.422 (fail)
     - +0.318
     - not run
   * - 39
     - 120 um, 600 um and 256, balancing window 0.08 ns
     - 179
     - 0.136, 2.396
     - -0.122
     - 68.06 (goal missed)
   * - 36c
     - 90 um, 600 um and 256, last balancing pass at 1.12
     - 179
     - 0.147, 2.416
     - +0.337
     - 66.49 (goal missed)
   * - 40
     - as run 36c with the trim limit of 64, the HEAD (f958687)
     - 179
     - 0.134, 2.403
     - +0.354
     - 66.56 (goal missed)
   * - 31, 37
     - 60 um, 400 um and 128
     - 311
     - insertion 3.01 (fail)
     - +0.303
     - not run

The skew follows the leaves and the last balancing pass: with leaves from 90 or 120 um and a
balancing that times the nominal extraction the spread ends 7 to 9 ps over the limit at the slow
corner's capacitance, because long leaf wires slow down more there than short ones and the trim,
which resizes one cell with at most 64 sinks below it (256 changed nothing on run 36), finds no
single change that narrows it further. Timing the last balancing pass at that capacitance (run
36c) brought the spread to 0.1463 ns, and the clock tree script read 0.1469 ns. Smaller copy
regions (400 um and 128) put 311 copies on the free-running tree and took the insertion delay to
3.0 ns.

The power does not follow the leaves as planned: run 34 (60 um) drew 66.39 mW, run 36 (90 um)
66.49 mW and run 39 (120 um) 68.06 mW. Against run 28 (65.70 mW), run 36's clock network is 0.14 mW lower and its sequential
power 0.13 mW higher, so PW-6 and the split copies cancel, and its logic draws 0.80 mW more, from
the repair and hold cells of a different tree and placement; run 27 showed that a new layout of
the same sources alone can differ by 3.4 mW.

Open items
----------

No layout of this record meets all of the release's targets at once, so release 1.3 is not
declared and release 1.2 stays the last signed-off release. The best three are:

.. list-table:: the best runs against release 1.3's targets (sign-off, fast corner power)
   :header-rows: 1

   * - run
     - power (mW)
     - setup, hold (ns)
     - clk_core skew, insertion (ns)
     - what is missed
   * - 28 (b749bfc)
     - 65.70 (goal 65.74)
     - +0.139, +0.076
     - 0.457, 2.655
     - skew and insertion (a copy across the bank row), setup below release 1.2's +0.187
   * - 36c (f958687, trim limit 256)
     - 66.49
     - +0.104, +0.065
     - 0.1469, 2.416
     - the power goal by 0.75 mW (14.0% saved against 15%), setup below release 1.2's
   * - 40 (f958687, the HEAD)
     - 66.56
     - +0.188, +0.059
     - 0.1340, 2.403
     - the power goal by 0.82 mW (13.9% saved against 15%)

Run 40, the HEAD's own layout, passes sign-off's slack, clocks and power checks (setup +0.188 ns
against release 1.2's +0.187 ns, hold +0.059 ns) and the clock tree script (0.134 ns, 2.403 ns),
and of the figures measured misses only the power goal: it saves 10.79 mW (13.9%) against release
1.2 in the same window, run 36c 10.86 mW (14.0%). The rest of its sign-off, the project's other
scripts and the hand-off were not run on it.

The work left is to find the last 0.8 mW and to take band A's smoothing paths out of the crowded
bank gaps, whose setup varies from layout to layout (-0.42 to +0.35 ns on the flow's extraction
over runs 26 to 40). Against run 28 (25.40 mW of logic), the logic of runs 36c, 40 and 39 draws
0.80, 0.80 and 1.25 mW more. The routed repair's area rule does not explain it: on run 40 the
ECO stage resized 22 cells with the rule, and 35 without it in a rerun from the same database,
both ending at +0.354 ns; the difference lies in the tree and placement that PW-6's netlist and
the split copies gave, which no run has yet separated.

Checks of this record
---------------------

On the RTL of the HEAD (PW-1, PW-3, PW-4 and PW-6): the locked bench passes all 12 runs (16 items,
interval 80, latency 360, first-slot error 0.222 dB), the lockstep comparison with release 1.2's
RTL passes 24 runs with no difference at any output port in 8,832,504 clk_core and 2,656,098
clk_cfg cycles, and fails on its planted fault; the probe bench passes 13 runs; the mutant check
passes (28 of 30 and 18 of 20 caught, 3 proved equivalent and 1 set aside, against bars of 85%
and 70%, the survivors those of release 1.2); coverage is 99.2% of lines and 98.7% of branches. Run 28's whole sign-off (b749bfc, without
PW-6) passed 30 checks, equiv, rtl, LVS and DRC on the kit's main rules among them, and failed
the record alone, whose figures are release 1.1's; its utilization script read 52.18% and its
floorplan and scan check passed with chains of 2,243 to 2,244 and 81 flip-flops.

Release 1.2 rebuilds from its commit: a worktree of 64d8611 with an empty ``build`` gave run 20's
final DEF (``make final``) and run 25's (``make eco-final``) byte for byte, and its ``make
eco-handoff`` wrote views on which the timing model check passed (largest difference +0.025 ns).
CI on a clean clone of 05f9294 (release 1.2's function merged) passed 8 of 8 steps (1,303 s of
steps), on one of f958687 (the HEAD's code) 10 of 10 (1,505 s) and on one of 43d7494 10 of 10.

Not run: the abstract comparison, the hand-off and the power at the typical and slow corners of
a release 1.3 layout, since none is declared; release 1.2's power in the window at those corners
is 63.23 mW (typical) and 52.65 mW (slow) on run 25.

