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
