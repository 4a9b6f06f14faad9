Clock skew and power of the mended layout
=========================================

Run 43, the first layout of release 1.3 with release 1.2's pins, carries the register port's
mend (record 017) but missed clk_core's skew (0.1839 ns at the slow corner against 0.150) and drew
69.12 mW at the workload, against 66.56 mW on run 40, the RTL before the mend. This record covers
the causes, the flow changes that remove them and the runs that measured each one. The RTL is
unchanged: every run here synthesizes the HEAD's sources of record 017.

Why not an ECO on run 40
------------------------

Run 40's database would keep its tree and power, but not release 1.2's pins: its floorplan placed
the pins with the pin placer. Run 40's commit (f958687), synthesized and floorplanned again at 4
threads, puts 223 of the 293 signal pins elsewhere than release 1.2's final DEF
(``flow/pin_positions.py`` on its floorplan DEF against ``flow/pins.tsv``). A new layout with the
pin table was made instead.

Causes
------

Power. Sign-off's per-instance power of runs 42 and 43, the same RTL, differs mostly in the logic
that the repairs shaped: run 43's synthesized and rebuilt cells draw 21.80 mW against 20.81, its
repair buffers 5.17 against 4.38. The setup repair before detailed routing sizes all cells
together: on run 43 it resized 12,428 cells, 9,322 of them up, for 106 failing endpoints, and
rebuilt 24,954 cones of logic. The tree builder, which looks at the data paths unless told not to,
built 4,948 clock buffers (13.24 mW).

Skew. The tree builder balances on estimated wires, and routing moves whole trees below the
trunk's taps against each other. On run 43 the trunk buffers' outputs, timed at the slow corner
with sign-off's capacitance, read::

   clk_core_gap1    out 1.0247 ns   2,700 sinks, mean 2.4152 ns, 2.3194 to 2.4666 ns
   clk_core_gap0    out 0.9427 ns   3,827 sinks, mean 2.3452 ns, 2.2831 to 2.4089 ns
   clk_core_gap2    out 0.6653 ns   6,581 sinks, mean 2.3525 ns, 2.2825 to 2.4085 ns
   clk_core_west    out 1.0296 ns   2,635 sinks, mean 2.3462 ns, 2.3043 to 2.4193 ns

Each tree below a tap spread 0.10 to 0.13 ns, but the middle gap's branch arrived 0.07 ns after the
rest. Its trunk buffer is fed from a buffer 600 um west of it, and the routed wires there and on to
its tap in band B run straight on Metal4 and Metal5, yet they took 0.09 and 0.14 ns more than the
builder's estimate at the nominal capacitance (input 0.802 against 0.715 ns, output 1.025 against
0.889 ns), where the westmost bank gap's took 0.03 and 0.06 ns more. No resize near the sinks mends
that. The balancing pass narrowed the spread only from 0.266 to 0.203 ns before routing: its
candidates were the cells on the paths of the twelve sinks furthest outside a fixed window, which
on that branch are buf_16 already, and its first step resized the tree's root buffer, which moves
every sink alike.

Runs
----

Every run is at 4 threads from run 43's synthesized netlist and placement (the stages up to
detailed placement are unchanged); power is sign-off's (``--only power``) in the workload's window
at the fast corner, skew the trim stage's figure at the slow corner with sign-off's capacitance,
which the clock tree script repeats within 1 ps.

.. list-table:: runs of this record
   :header-rows: 1

   * - run
     - change
     - power (mW)
     - skew, latest sink (ns)
     - setup (ns)
   * - 43
     - release 1.3 of record 017
     - 69.12
     - 0.1841, 2.4666
     - +0.108 sign-off
   * - 44
     - run 43's tree; setup repairs before detailed routing change the cells of failing paths only
     - 68.75
     - 0.2065, 2.4760
     - +0.112 flow
   * - 45
     - 44, with the tree built without looking at the data paths
     - 66.80
     - 0.1521, 2.3078
     - +0.191 flow
   * - 46
     - run 43's flow with slack beyond the target given for area and power at every step
     - not run
     - not run
     - -2.025 at global route, -0.085 at the end, flow
   * - 47
     - 46 and 44's repair
     - 68.36
     - 0.1135, 2.4028
     - 0.000 flow
   * - 48
     - run 43's routed database, balancing with coarse steps and a window that ends by 2.45 ns
     - not run
     - 0.1359, 2.4805
     - not read
   * - 49
     - 45 with 48's balancing
     - 66.72
     - 0.1378, 2.2930
     - -0.071 sign-off (12 endpoints)
   * - 50
     - 44 with 48's balancing
     - not run
     - 0.1608, 2.5073
     - not read
   * - 51
     - 49 with the cells of paths with over 0.5 ns of slack sized down after the setup repair
     - 66.54
     - 0.1204, 2.2841
     - +0.215 flow
   * - 52
     - 49 with a setup floor in the clock passes and the ECO's repair at sign-off's capacitance, to 0.05 ns
     - 66.81
     - 0.1319, 2.2896
     - +0.042 sign-off
   * - 53
     - 52 with 51's power recovery and the ECO's margin at 0.10 ns: release 1.3
     - 66.55
     - 0.1308, 2.2801 (clock tree script)
     - +0.113 sign-off
   * - 54
     - 53 with the placement's buffers taken out before the repair
     - not run
     - not run
     - -2.05 after the repair, stopped
   * - 55
     - 53 with the tree builder's skew bound at 0.15 ns
     - the same tree as 53, stopped
     -
     -
   * - 56
     - 53 with power recovery after the repair on global routes too
     - 66.60
     - 0.1333, 2.2920
     - +0.118 sign-off

What each change did:

- The setup repair of failing paths alone (run 44) took 1.12 mW off the synthesized logic, but
  the full repair had also taken 1,548 of the placement's buffers out again, so the total fell by
  0.37 mW only. It keeps setup: run 44 ended at +0.112 ns in the flow.
- The tree built without the data paths (run 45) has 4,620 clock buffers against 4,948 and draws
  11.58 mW against 13.43 on the same placement; run 45 drew 66.80 mW. Its routed skew was still
  0.152 ns.
- Slack given for area and power at every step (runs 46 and 47) left setup at or below 0 in the
  flow and saved less than the repair of failing paths alone (68.36 mW). It was dropped.
- Coarse balancing steps (run 48 on run 43's routed database, 49 on run 45's) take the trees
  below the taps into line, and the window's end at 2.45 ns holds the insertion delay: without it
  the first version resized the root buffer down three sizes and ended at 0.137 ns of skew with
  the latest sink at 2.565 ns (over 2.5). On run 44's tree (run 50) the latest sinks, behind
  clock gates, could not be pulled in and the skew stayed at 0.161 ns; that tree was not kept.
- Run 49 missed setup at sign-off by 0.071 ns on band A's smoothing paths. Its clock passes had
  taken the flow's slack from +0.164 to +0.079 ns, and the ECO judged the slow corner on the
  nominal extraction, where the flow read those paths 0.15 ns better than sign-off; at 1.12 times
  the capacitance it read them 0.077 ns worse (-0.148 against -0.071 ns). Run 52 refuses any clock
  step that takes setup below the pass's starting slack or the margin, and its ECO repairs at
  sign-off's capacitance: sign-off then read +0.042 ns, and the repair cost 0.10 mW.
- Power recovery after the setup repair (run 51) sized 3,397 cells down and 1,319 up where paths
  keep over 0.5 ns of slack, for 0.18 mW, most of it in the placement's buffers.
- Run 53 joins them, with the ECO keeping 0.10 ns at sign-off's capacitance: 66.55 mW, skew
  0.1308 ns and setup +0.113 ns at sign-off.
- Taking the placement's 17,838 buffers out before the repair (run 54) left setup at -2.05 ns
  after it, since the repair of failing paths alone could not buffer the long nets again. A
  looser skew bound for the tree builder (run 55) changed nothing in the tree. Power recovery
  after the repair on global routes as well (run 56) resized 773 cells, 744 of them up, and drew
  0.05 mW more than run 53.

Release 1.3
-----------

Run 53 is built by ``make final`` at commit 9da47bc (4 threads, about 12 minutes of stages); a
clean clone of that commit rebuilt its final DEF byte for byte. Sign-off with ``--record`` gave
SIGNOFF OPEN: 29 checks passed (lock, equiv, rtl, gatesim, LVS and DRC on the kit's main rules
among them), and the goals are open on power alone::

   OPEN  goals        5 of 6 items passed, 0 s
         fail power_mw: 66.547 (at most 65.74)
   SIGNOFF OPEN braga_irc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

(The pending note printed beside the figure is the list's text from before this record, which
named run 43.) Setup is +0.113 ns and hold +0.070 ns; the bench's runs took 43 s.

The project's scripts on run 53: the floorplan and scan check (chains of 2,243 to 2,244 and 81
flip-flops), utilization (52.30%), current density (21.2% on the worst Metal1 rail), scan
shift, the four-state run, decap capacitance, BIST with planted faults on the final netlist
(4 of 4), the timing model check (largest difference +0.012 ns), the abstract comparison with
release 1.2's (outline, 295 pins in the same order, 303 pin shapes equal), every check's failing
case, and the clock tree script::

   skew       clk_core  0.1308  0.15  pass  15743 sinks, u_regs.tag_drops_q[0]$_DFFE_PP0P_/CLK to g_lane[1].u_lane.recip_y[18]$_DFF_P_/CLK
   insertion  clk_core  2.2801  2.5   pass  at g_lane[1].u_lane.recip_y[18]$_DFF_P_/CLK

``make power-corners`` gave 54.47 mW at the typical corner and 45.78 mW at the slow one; the
worst static drop at the fast corner is 0.341% (VSS). CI on a clean clone of 3200e92 passed 10 of
10 steps in 1,857 s of steps.

.. list-table:: run 43 against run 53, the same RTL and pins (sign-off, fast corner power)
   :header-rows: 1

   * - figure
     - run 43
     - run 53 (release 1.3)
   * - power in the window 350 to 800 us (mW)
     - 69.12
     - 66.55
   * - clock network, sequential, combinational, macros (mW)
     - 15.01, 23.51, 27.93, 2.67
     - 13.30, 23.23, 27.34, 2.67
   * - clock buffers (sign-off's per-instance power, mW)
     - 4,948 (13.24)
     - 4,619 (11.49)
   * - setup, hold (ns)
     - +0.108, +0.072
     - +0.113, +0.070
   * - clk_core skew, insertion at the slow corner (ns)
     - 0.1839, 2.4665
     - 0.1308, 2.2801
   * - cell area (um2), wire length (um)
     - 1,998,191, 7,851,280
     - 1,977,860, 8,071,280

Open items
----------

- The power goal, 66.55 mW against 65.74, in ``tb/pending``. Run 53 is 0.013 mW under run 40's
  figure before the mend; the mend's own cells are part of it. The figure moves by more than that
  from layout to layout of the same sources (66.54 to 68.75 mW over this record's runs).
- The balancing passes are greedy. On run 44's tree (run 50) the latest sinks lay behind clock
  gates that no resize reached, and the skew stayed at 0.161 ns; the tree built without the data
  paths did not show it in runs 49, 52 and 53.
- The ECO repairs at sign-off's capacitance to 0.10 ns, and sign-off read +0.113 ns. The
  relation between the flow's extraction and sign-off's on the band A paths is measured on runs
  49, 52 and 53 only.
