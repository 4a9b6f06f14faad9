Layout closure against sign-off's timing, load and routing checks
=================================================================

Runs on the RTL of commit 06eb03c, from one synthesized netlist (90,334 cells), each to GDS in its
own build folder at 4 threads, then judged with
``signoff run signoff/braga_irc.toml -D build=FOLDER --only slack,electrical,routing`` (and
``clocks`` for A). Runs A to F2 used working scripts on the way to commit a757518, whose scripts
give run G. The layout tool's timing is its own extraction's, sign-off's its own.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup, slow (ns)
     - sign-off setup, slow (ns)
     - other sign-off results
   * - A
     - pins clear of the straps, a buffer at every port, 10% slew and 15% load margins
     - +0.034
     - -0.032 (3 ends)
     - electrical and routing pass; clk_core skew 0.276 ns, insertion 2.528 ns
   * - B
     - A with the layout tool's sign-off aim
     - -4.48 after the tree
     - not run
     - 4,076 congested gcells; stopped at global route
   * - C
     - A with the tool's clock tree repair before and after routing
     - -0.666
     - not run
     - skew 0.381 ns; the routed round (0.362 to 0.200 ns) was undone, as it broke hold
   * - D
     - A with clock nets on Metal4 and Metal5 only, with and without wide rules
     - -1.236
     - not run
     - skew 0.269 ns, insertion 2.298 ns
   * - E
     - A with the tool's routed repair in rounds
     - +0.030
     - not run
     - the rounds stopped on a test_mode to reset path that no mode has
   * - F1
     - E with test_mode no start point in the layout constraints
     - +0.228
     - -0.221 (15 ends)
     - electrical and routing pass
   * - F2
     - F1 at high effort
     - +0.307
     - not run
     - 793 congested gcells
   * - G
     - F2 with the technology LEF's via resistances and a 0.25 ns routed margin
     - +0.302
     - +0.043; hold +0.047 (fast)
     - electrical and routing pass, no router marker

Causes and fixes
----------------

The 12 shorts of run 8 were north and south Metal4 pins on the via stacks that join the cell rails
to each TopMetal1 strap. The pin placer now leaves out every strap position with 2 um on each side,
and routing passes with no short.

``rst_cfg_n`` lost its input buffer to the timing repair. The port buffers are now kept through the
repairs, and a check after each repair inserts one where a port still meets logic directly. The one
overloaded repair buffer (305 fF against 300 fF) is gone with the 15% load margin.

The layout constraints leave ``test_mode`` free so that shift and bypass paths are repaired with the
functional ones. Its 3 ns input budget made a path from ``test_mode`` through the reset bypass the
worst in every repair (0.03 ns), though sign-off holds ``test_mode`` constant in each mode. It is no
start point now; the paths through its multiplexers stay timed.

On F1 the flow read +0.228 ns and sign-off -0.221 ns. The platform's RC script sets the
database's via resistances far below the technology LEF's values (a session that read the LEF
at 20 ohm a cut on Via1 read 0.002 ohm after the script), and sign-off takes the LEF's. With the LEF's values the layout tool read -0.005 ns on F1, and with
sign-off's SPEF read in, -0.223 ns. The rest of the gap is the extraction: sign-off's gives the
worst paths about 3% more delay (0.22 ns on 6.8 ns of data path, spread over every stage).
The flow now puts the LEF's via resistances back after the RC script and keeps 0.25 ns in hand
on routed wires.

.. code-block:: text

   F1, cov3 read register to band A smoothing, data path    sign-off SPEF 6.768 ns   flow SPEF 6.573 ns
   rebuffer24373/X (sg13g2_buf_1), 194 fF                   0.951 ns                 0.876 ns
   rebuffer11481/Y (sg13g2_inv_4), 276 fF                   0.680 ns                 0.636 ns

Run G, by stage (the layout tool's figures):

.. list-table::
   :header-rows: 1

   * - stage
     - instances
     - delay cells
     - setup slow / fast (ns)
     - hold slow / fast (ns)
   * - clock tree
     - 113,022
     - 0
     - -1.965 / +1.054
     - -2.502 / -1.320
   * - repair
     - 113,237
     - 1,683
     - +0.269 / +2.361
     - +0.081 / +0.039
   * - global route
     - 116,539
     - 2,724
     - -0.702 / +2.376
     - +0.098 / +0.034
   * - detailed route
     - 116,553
     - 2,724
     - +0.042 / +2.593
     - +0.126 / +0.039
   * - ECO
     - 116,950
     - 2,724
     - +0.302 / +2.593
     - +0.159 / +0.050

Global route on G: 475 congested gcells by the router's adjusted capacity, 256 of them in the
bank gaps (DR-15); detailed routing left none. Hold into the macros (DR-8): 2,724 delay cells, and
sign-off's hold passes at every corner and mode with +0.047 ns at fast. Antenna: no net over the
rules after detailed routing.

The flow's own 0.1 ns of extra hold margin into the SRAMs matched no pin (the query asked for
register clock pins, which the macros' clock pins are not) and so never acted; it was removed,
since sign-off's hold passes without it.

Not met
-------

The clock tree's skew stays over the specification's 150 ps at the slow corner in three
different attempts: the builder bounded at 50 ps (0.276 ns on A), the tool's tree repair before
and after routing (C), and clock nets on the two upper layers with wide rules (D). The builder
reaches 0.10 to 0.12 ns on its estimates; routing of the 570 mm of clock wire over the 4.8 mm
strip adds the rest, and the routed repair that brought it to 0.20 ns broke hold. Insertion is
2.53 ns on A against 2.5 ns. Both stay open.
