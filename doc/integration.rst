BRAGA-IRC integration notes
===========================

BRAGA-IRC (module ``braga_irc``) is the interference-rejection combiner of the
802.16e uplink, hardened as one block in IHP SG13G2 at 133 MHz. It sits in the
receive chain between the FFT to the north and the channel decoder to the
south. These notes give what the chip needs to place, connect, time, supply and
test it. What is seen at the ports and registers is specified in the BRAGA-IRC
interface, and the block's own floorplan, grid and clock tree in the
BRAGA-IRC specification.

The generated tables here (pins, timing model, power at each corner, drop and decap) come from
the layout of run 53 in the run table, which is release 1.3, from its sign-off with --record,
which runs the power and drop analysis at the fast corner, and from ``make power-corners`` at the
slow and typical corners. The running text of the later sections gives release 1.1's figures (run
20, commit a86187a, signed off in full with --record and --release) where it names no other run.

Release 1.3
-----------

Release 1.3 is the layout of run 53 in the run table, which ``make final`` builds at the commit
that the README names, and its views come from ``make handoff`` there. It replaces release 1.2 in
place: the outline, the position, layer and order of every pin, the taps and the grid are
release 1.2's (``make compare-abstract`` against release 1.2's abstract passes). Two things
change at the ports. A register access is no longer held up by the sample port, so ``cfg_ack``
keeps its bound in every case, and a read given up under ``rst_cfg_n`` never completes as a later
transfer (BRAGA-IRC interface, Concurrent requests). The workload's power at the fast corner falls
from 77.35 mW to 66.55 mW in its steady state (350 to 800 us).

Release 1.3 is not signed off. Sign-off gives SIGNOFF OPEN on the power goal (65.74 mW, 85% of
release 1.2's); every other check and target is met: setup at +0.113 ns and hold at +0.070 ns,
clk_core's skew at 0.131 ns at the slow corner against the specification's 0.150 ns, and its
insertion delay at 2.280 ns against 2.5 ns. The chip should take release 1.3's views, because
release 1.2's register port can leave a table read unanswered for as long as a tile opens in
every cycle. Its views replace those of run 43, an earlier layout of the same RTL.

Release 1.2 at the soft output
------------------------------

Release 1.2 changes one thing at the ports: the reliability byte of a tile
whose covariance record has no history (the first tile of each sector and
index after a core reset, a BIST run or a history clear, the tile after a
limited record, and every tile at k = 0). Each such code c other than 0 becomes
c - d, held to 0 to 255, with d from the new register FIRST (0x001C), one
signed field for paired and one for unpaired tiles. Soft symbols, cancel
decisions and every other tile's codes are those of release 1.1, and with
FIRST at 0, its reset value, the block behaves exactly as release 1.1. Software
writes FIRST with LOAD before ``CTRL.enable``: 0x00000412 with LOAD at the
noise variance, 0x00003A08 with LOAD at twice it (BRAGA-IRC specification,
Scales). The channel decoder then reads the first slot's codes as the SINR of
its symbols within 1 dB on average, at the workload's interference, and needs
no weighting of its own. Release 1.1 reads FIRST as 0 and ignores the write.

Release 1.2 is made as an ECO on release 1.1's routed database (BRAGA-IRC
specification, Release 1.2 ECO), the layout of run 25, signed off in full in
its own configuration with --record and with --release (SIGNOFF PASS). Its
layout keeps the outline, pins, pin order, grid, taps and the place of every
cell of release 1.1, and adds 790 cells on sites of 476 removed decap cells
(11.99 pF, 0.3% of the decap) and free sites. ``make eco-handoff`` builds its
views, the same files as below, in ``build/eco/flow/handoff``; the manifest of
run 25's views names commit a7a7aab. The figures in these notes are release
1.1's. Release 1.2's differ by these amounts (runs, record 015): the timing
models' port figures by at most 0.025 ns (``cfg_*`` clock to output at slow),
the block's setup slack +0.187 ns against +0.149 ns, hold +0.048 ns unchanged,
clk_core insertion 2.231 ns against 2.229 ns and skew 0.145 ns against 0.142
ns at slow, power at the fast corner 72.86 mW against 72.67 mW, and drop
0.335% unchanged.

Views
-----

``make handoff`` builds the views from the final database into
``build/flow/handoff``, with a manifest that gives each file's view, corner,
mode, size and checksum, and the commit that built it (``git describe``, marked
``-dirty`` for a working tree with changes). Each timing model is written in a
session of its own, one mode at one corner.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - corners and modes
   * - layout, merged with the cells and SRAMs, as sign-off checked it
     - ``braga_irc.gds``
     - every
   * - abstract
     - ``braga_irc.lef``
     - every
   * - timing models
     - ``braga_irc_MODE_CORNER.lib``
     - func and shift at slow, typ and fast
   * - netlist of the final layout, without and with supply pins
     - ``braga_irc.v``, ``braga_irc_pg.v``
     - every
   * - parasitics of the routed layout
     - ``braga_irc_CORNER.spef``
     - slow (capacitance times 1.12), typ, fast (times 0.88)
   * - constraints, standalone
     - ``braga_irc_MODE.sdc``
     - func, bist and shift, every corner
   * - shapes beyond the die, by layer and edge
     - ``boundary.txt``
     - every

The corners are the kit's slow (1.08 V, 125 C), typical (1.20 V, 25 C) and
fast (1.32 V, -40 C) libraries. The parasitics are the flow's extraction of the
routed layout with the platform's rules. These rules are nominal only, so the
slow and fast files carry every capacitance multiplied by 1.12 and 0.88, the
factors that sign-off applies to the same rules, and the same resistance at
every corner. Sign-off extracts afresh with its own extractor, which gave the
worst paths about 3% more delay than the flow's on the layout of run 14 (not
measured again on runs 17, 19 and 20), so timing on these files reads slightly better than
sign-off's.

The abstract is the router's abstract with its pins checked against the routed
layout and the supply taps, and with new obstructions. The router's abstract
closed every layer over the whole block, supply pins and signal pins included.
In the hand-off abstract Metal1 to Metal5 are closed over the outline, with an
opening of the layer's widest spacing around each signal pin in which the
metal of other nets stays closed, and TopMetal1 and TopMetal2 are closed only
over the grid's straps and vias, with the ten supply pins open.

The standalone constraints are the committed constraints as sign-off reads
them, evaluated after the clock tree with all three corners loaded and written
out with numbers in place of sign-off's procedures. Each port budget counts
from a register whose clock arrival lies within 1 ps of its clock's mean
arrival at every corner (the lines of ``make handoff``). Each file is then read
back alone and must come out the same, and holds no path outside the
checkout. The driving cell is named without its library, so that each corner's
library serves.

Outline and orientation
-----------------------

The block is 4832.16 by 1209.60 um, with its origin at the lower left corner.
The core fills the die, and the block is placed unturned (R0), its north edge
towards the FFT.

.. list-table::
   :header-rows: 1

   * - edge
     - neighbour
     - pins
   * - north
     - FFT
     - sample port, ``clk_core`` and ``rst_core_n``, x = 2029.9 to 2198.4 um
   * - south
     - channel decoder
     - symbol port, x = 2009.8 to 2101.0 um
   * - west
     - the chip's register bus and test control
     - register port, ``clk_cfg``, ``rst_cfg_n``, ``scan_en``, ``test_mode``
       and the scan chains, y = 2.1 to 1207.5 um
   * - east
     -
     - none

The cell rows run to the north and south edges, and their rails, with the via
stacks that join them to the TopMetal1 straps, straddle those edges. The
shapes below reach beyond the die (``boundary.txt``, in um). A neighbour that
abuts the block must leave at least this distance plus the layer's spacing.

.. list-table::
   :header-rows: 1

   * - layers
     - north and south
     - east and west
   * - TopMetal1
     - 0.630
     -
   * - Metal5
     - 0.310
     -
   * - Metal1
     - 0.220
     -
   * - TopVia1
     - 0.210
     -
   * - Metal2, Metal4
     - 0.145
     -
   * - Metal3
     - 0.100
     -
   * - Via1 to Via4
     - 0.095
     -
   * - Activ, Cont
     - 0.150, 0.080
     -
   * - pSD
     - 0.180
     - 0.070
   * - NWell
     -
     - 0.240

Pins
----

Signal pins are 0.72 um deep, on Metal4 on the north and south edges and on
Metal3 on the west edge. Budgets are those of the constraints: an input
arrives at most the first figure and at least the second after the clock edge,
and an output must be stable the first figure before the next edge and may
change no earlier than the second after it. Both count from the clock's mean
arrival at the block's registers (see Clocks), not from the clock port. Every
input is timed with a ``sg13g2_buf_2`` driver and every output with a 20 fF
load.

.. generated pins, by make pin-table from the final layout and the standalone constraints

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - layer
     - place along the edge, um
     - clock
     - func: max / min, ns
     - shift: max / min, ns
   * - ``cfg_ack``
     - output
     - west
     - Metal3
     - 461.58
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``cfg_addr[15:0]``
     - input
     - west
     - Metal3
     - 412.02 to 434.70
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``cfg_rdata[31:0]``
     - output
     - west
     - Metal3
     - 453.18 to 501.90
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``cfg_req``
     - input
     - west
     - Metal3
     - 462.42
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``cfg_wdata[31:24]``
     - input
     - west
     - Metal3
     - 1201.62 to 1207.50
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``cfg_wdata[23:0]``
     - input
     - west
     - Metal3
     - 422.10 to 459.06
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``cfg_we``
     - input
     - west
     - Metal3
     - 429.66
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``clk_cfg``
     - input
     - west
     - Metal3
     - 463.26
     - 
     - clock, 25 ns
     - clock, 40 ns
   * - ``clk_core``
     - input
     - north
     - Metal4
     - 2193.60
     - 
     - clock, 7.518 ns
     - clock, 40 ns
   * - ``rst_cfg_n``
     - input
     - west
     - Metal3
     - 469.98
     - 
     - bound 7.518 ns
     - bound 40 ns
   * - ``rst_core_n``
     - input
     - north
     - Metal4
     - 2198.40
     - 
     - bound 7.518 ns
     - bound 40 ns
   * - ``scan_en``
     - input
     - west
     - Metal3
     - 409.50
     - 
     - held at 0
     - held at 1
   * - ``scan_in[7]``
     - input
     - west
     - Metal3
     - 2.10
     - clk_cfg
     - 10 / 0
     - 16 / 0
   * - ``scan_in[6:4]``
     - input
     - west
     - Metal3
     - 2.94 to 4.62
     - clk_core
     - 3.0072 / 0
     - 16 / 0
   * - ``scan_in[3:0]``
     - input
     - west
     - Metal3
     - 1188.18 to 1190.70
     - clk_core
     - 3.0072 / 0
     - 16 / 0
   * - ``scan_out[7]``
     - output
     - west
     - Metal3
     - 588.42
     - clk_cfg
     - 10 / 0
     - 16 / 0
   * - ``scan_out[6,4,2:1]``
     - output
     - west
     - Metal3
     - 640.50 to 645.54
     - clk_core
     - 3.0072 / 0
     - 16 / 0
   * - ``scan_out[5,3,0]``
     - output
     - west
     - Metal3
     - 578.34 to 596.82
     - clk_core
     - 3.0072 / 0
     - 16 / 0
   * - ``smp_data[95:0]``
     - input
     - north
     - Metal4
     - 2029.92 to 2189.28
     - clk_core
     - 3 / 0
     - 3 / 0
   * - ``smp_ready``
     - output
     - north
     - Metal4
     - 2084.64
     - clk_core
     - 3 / 0
     - 3 / 0
   * - ``smp_tag[11:0]``
     - input
     - north
     - Metal4
     - 2085.60 to 2098.08
     - clk_core
     - 3 / 0
     - 3 / 0
   * - ``smp_valid``
     - input
     - north
     - Metal4
     - 2099.04
     - clk_core
     - 3 / 0
     - 3 / 0
   * - ``sym_data[63:0]``
     - output
     - south
     - Metal4
     - 2009.76 to 2087.52
     - clk_core
     - 3.4 / 0
     - 3.4 / 0
   * - ``sym_ready``
     - input
     - south
     - Metal4
     - 2088.48
     - clk_core
     - 3.4 / 0
     - 3.4 / 0
   * - ``sym_tag[11:0]``
     - output
     - south
     - Metal4
     - 2089.44 to 2100.00
     - clk_core
     - 3.4 / 0
     - 3.4 / 0
   * - ``sym_valid``
     - output
     - south
     - Metal4
     - 2100.96
     - clk_core
     - 3.4 / 0
     - 3.4 / 0
   * - ``test_mode``
     - input
     - west
     - Metal3
     - 506.94
     - 
     - held at 0
     - held at 1

.. end of generated pins

The bist mode has the budgets of func. ``cfg_wdata[31:24]`` is not read by the
block (no register has a field above bit 23).

Clocks
------

Both clocks have a 50% duty cycle and are asynchronous to each other. The
insertion delay is the latest register's clock arrival from the clock port,
with the board driver of the constraints, in every mode (``make
check-clock-tree`` on the layout of run 20, which times each corner on the
final extraction with sign-off's capacitance factor of that corner: 1.12 at
slow, 0.88 at fast). The model's clock tree arcs give the arrival at zero input
slew without a driver, rising edge, from the corner's scaled parasitics.
Budgets count from the mean arrival, which the lines of ``make handoff`` give
at each corner from the same scaled parasitics. The skew meets the
specification's 0.150 ns at slow with 0.0076 ns in hand (release 1.0: 0.137 ns).

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, ns
     - corner
     - insertion, ns
     - skew, ns
     - mean arrival, ns
     - model clock tree, ns
   * - ``clk_core``
     - north, x = 2193.60
     - 7.518 (func, bist), 40 (shift)
     - slow
     - 2.229
     - 0.142
     - 2.0558
     - 1.904 to 2.040
   * -
     -
     -
     - typ
     - 1.465
     - 0.124
     - 1.3394
     - 1.226 to 1.344
   * -
     -
     -
     - fast
     - 1.033
     - 0.125
     - 0.9292
     - 0.834 to 0.953
   * - ``clk_cfg``
     - west, y = 463.26
     - 25 (func, bist), 40 (shift)
     - slow
     - 0.877
     - 0.005
     - 0.8333
     - 0.698 to 0.703
   * -
     -
     -
     - typ
     - 0.561
     - 0.011
     - 0.5306
     - 0.445 to 0.455
   * -
     -
     -
     - fast
     - 0.375
     - 0.011
     - 0.3537
     - 0.302 to 0.313

The chip's registers that drive and take the block's ports should see their
clock edge at the block's mean arrival, so that the budgets hold as stated.
Only the register port crosses between the clocks, inside the block, through
two-flop synchronizers. Its paths are bounded to one ``clk_core`` period
(7.518 ns, 40 ns in shift) with the clock latencies left out. The slew in the
clock trees is at most 0.250 ns at slow with the scaled parasitics, at the input
of one buffer near the root (clock tree script, run 20).

Resets
------

``rst_core_n`` resets the ``clk_core`` domain and ``rst_cfg_n`` the
``clk_cfg`` domain, both active low. Each asserts at once and is released
through a two-flop synchronizer on its domain's clock, so the domain leaves
reset at the second rising edge after the pin rises. Both clocks must run
during a reset, and each reset must be held low for at least 4 ``clk_cfg``
cycles (100 ns), alone or with the other (see the BRAGA-IRC interface,
Resets). ``rst_core_n`` is also seen by the ``clk_cfg`` side through its own
synchronizer.

In func and bist the reset pins need no timing against the clocks, because each
release passes a synchronizer. The block bounds its own paths from each pin to
one ``clk_core`` period with clock latencies left out, and uses 4.36 ns of it at
slow (the reset rows of the model comparison below). In shift and capture
``test_mode`` takes the pins straight to every register's reset, so a release
must meet the recovery that the shift model gives against the clock at the
block's pin, 8.95 ns before the edge at slow, well inside the 40 ns shift
period.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - ``scan_en``
     - ``test_mode``
     - other case values
   * - func
     - ``clk_core`` 7.518 ns, ``clk_cfg`` 25 ns
     - 0
     - 0
     - none; the BIST enables stay free, so BIST paths are timed too
   * - bist
     - as func
     - 0
     - 0
     - the 14 SRAM collars' ``selected`` registers at 1
   * - shift
     - both 40 ns (25 MHz)
     - 1
     - 1
     - none

Timing model
------------

The models are written with the board driver left out, so that the chip's own
driver is counted once. Their clock-to-output arcs are written without the
block's 5% on-chip variation, while their setup and hold arcs already contain
it. The chip applies its derates to the block's instance as to any cell, and
then reads the block's own figures. (Checked once by hand on ``sym_valid`` at
slow on the layout of run 17, two runs before release 1.0, the wrapper
gave 3.09 ns without derates and 3.24 ns with them, against 3.241 ns for the
block.) Path exceptions inside
the block are not carried into the model.

The bist mode has the ports and budgets of func, and its case values act only
on paths inside the block. The functional model serves it: timed under the
bist constraints it matches the block in bist mode as closely as in func, at
every corner and port group.

The table compares the model with the block at each port group. Setup and
hold are the latest and earliest arrival at the port, counted back from the
capturing edge and forward from the launching edge at the block's clock port,
and the clock-to-output is the latest and earliest output change after the
edge. The block's figures come from the routed netlist with the corner's
parasitics, the model's from the model as the one cell of a wrapper, each
under the mode's constraints in the open timer (``make check-timing-model``,
which fails where a group is missing from either side, and ``make
check-timing-model-fails``, which shows it failing on a model without
``sym_ready``). A group's figure is that of its binding port.

.. generated timing-model, by make timing-model-table from make check-timing-model

.. list-table:: func mode, block / model in ns
   :header-rows: 1

   * - group
     - quantity
     - slow
     - typ
     - fast
   * - ``smp_*``
     - setup
     - 1.950 / 1.949
     - 1.206 / 1.203
     - 0.788 / 0.787
   * - ``smp_*``
     - hold
     - 1.492 / 1.496
     - 1.006 / 1.009
     - 0.728 / 0.731
   * - ``sym_ready``
     - setup
     - 0.740 / 0.737
     - 0.432 / 0.430
     - 0.281 / 0.278
   * - ``sym_ready``
     - hold
     - 1.382 / 1.385
     - 0.926 / 0.928
     - 0.664 / 0.666
   * - ``cfg_*``
     - setup
     - 1.566 / 1.561
     - 0.979 / 0.974
     - 0.648 / 0.643
   * - ``cfg_*``
     - hold
     - 0.649 / 0.656
     - 0.437 / 0.443
     - 0.309 / 0.315
   * - ``scan_in*``
     - setup
     - 0.886 / 0.890
     - 0.502 / 0.502
     - 0.293 / 0.290
   * - ``scan_in*``
     - hold
     - 1.340 / 1.343
     - 0.945 / 0.948
     - 0.707 / 0.709
   * - resets
     - setup
     - 4.427 / 2.477
     - 2.666 / 1.421
     - 1.700 / 0.855
   * - ``sym_*``
     - output max
     - 3.691 / 3.695
     - 2.281 / 2.284
     - 1.487 / 1.490
   * - ``sym_*``
     - output min
     - 2.698 / 2.701
     - 1.726 / 1.729
     - 1.172 / 1.174
   * - ``smp_ready``
     - output max
     - 4.142 / 4.146
     - 2.561 / 2.565
     - 1.667 / 1.670
   * - ``smp_ready``
     - output min
     - 3.603 / 3.604
     - 2.216 / 2.219
     - 1.463 / 1.464
   * - ``cfg_*``
     - output max
     - 2.279 / 2.287
     - 1.391 / 1.398
     - 0.886 / 0.892
   * - ``cfg_*``
     - output min
     - 1.461 / 1.467
     - 0.918 / 0.924
     - 0.609 / 0.614
   * - ``scan_out*``
     - output max
     - 5.824 / 5.836
     - 3.611 / 3.615
     - 2.351 / 2.354
   * - ``scan_out*``
     - output min
     - 1.507 / 1.513
     - 0.935 / 0.940
     - 0.613 / 0.618

Largest difference in func mode: -1.950 ns for a bound in place of a check (resets setup at slow),
and +0.012 ns for a clocked check (``scan_out*`` output max at slow).

.. list-table:: bist mode, block / model in ns
   :header-rows: 1

   * - group
     - quantity
     - slow
     - typ
     - fast
   * - ``smp_*``
     - setup
     - 1.950 / 1.949
     - 1.206 / 1.203
     - 0.788 / 0.787
   * - ``smp_*``
     - hold
     - 1.492 / 1.496
     - 1.006 / 1.009
     - 0.728 / 0.731
   * - ``sym_ready``
     - setup
     - 0.740 / 0.737
     - 0.432 / 0.430
     - 0.281 / 0.278
   * - ``sym_ready``
     - hold
     - 1.382 / 1.385
     - 0.926 / 0.928
     - 0.664 / 0.666
   * - ``cfg_*``
     - setup
     - 1.566 / 1.561
     - 0.979 / 0.974
     - 0.648 / 0.643
   * - ``cfg_*``
     - hold
     - 0.649 / 0.656
     - 0.437 / 0.443
     - 0.309 / 0.315
   * - ``scan_in*``
     - setup
     - 0.886 / 0.890
     - 0.502 / 0.502
     - 0.293 / 0.290
   * - ``scan_in*``
     - hold
     - 1.340 / 1.343
     - 0.945 / 0.948
     - 0.707 / 0.709
   * - resets
     - setup
     - 4.427 / 2.477
     - 2.666 / 1.421
     - 1.700 / 0.855
   * - ``sym_*``
     - output max
     - 3.691 / 3.695
     - 2.281 / 2.284
     - 1.487 / 1.490
   * - ``sym_*``
     - output min
     - 2.698 / 2.701
     - 1.726 / 1.729
     - 1.172 / 1.174
   * - ``smp_ready``
     - output max
     - 4.142 / 4.146
     - 2.561 / 2.565
     - 1.667 / 1.670
   * - ``smp_ready``
     - output min
     - 3.603 / 3.604
     - 2.216 / 2.219
     - 1.463 / 1.464
   * - ``cfg_*``
     - output max
     - 2.279 / 2.287
     - 1.391 / 1.398
     - 0.886 / 0.892
   * - ``cfg_*``
     - output min
     - 1.461 / 1.467
     - 0.918 / 0.924
     - 0.609 / 0.614
   * - ``scan_out*``
     - output max
     - 5.824 / 5.836
     - 3.611 / 3.615
     - 2.351 / 2.354
   * - ``scan_out*``
     - output min
     - 1.507 / 1.513
     - 0.935 / 0.940
     - 0.613 / 0.618

Largest difference in bist mode: -1.950 ns for a bound in place of a check (resets setup at slow),
and +0.012 ns for a clocked check (``scan_out*`` output max at slow).

.. list-table:: shift mode, block / model in ns
   :header-rows: 1

   * - group
     - quantity
     - slow
     - typ
     - fast
   * - ``smp_*``
     - setup
     - 1.950 / 1.949
     - 1.206 / 1.203
     - 0.788 / 0.787
   * - ``smp_*``
     - hold
     - 1.492 / 1.496
     - 1.006 / 1.009
     - 0.728 / 0.731
   * - ``sym_ready``
     - setup
     - 0.740 / 0.737
     - 0.432 / 0.430
     - 0.281 / 0.278
   * - ``sym_ready``
     - hold
     - 1.382 / 1.385
     - 0.926 / 0.928
     - 0.664 / 0.666
   * - ``cfg_*``
     - setup
     - 1.566 / 1.561
     - 0.979 / 0.974
     - 0.648 / 0.643
   * - ``cfg_*``
     - hold
     - 0.649 / 0.656
     - 0.437 / 0.443
     - 0.309 / 0.315
   * - ``scan_in*``
     - setup
     - 0.886 / 0.890
     - 0.502 / 0.502
     - 0.293 / 0.290
   * - ``scan_in*``
     - hold
     - 1.340 / 1.343
     - 0.945 / 0.948
     - 0.707 / 0.709
   * - resets
     - setup
     - 10.079 / 8.139
     - 6.190 / 4.948
     - 4.005 / 3.163
   * - ``sym_*``
     - output max
     - 3.691 / 3.695
     - 2.281 / 2.284
     - 1.487 / 1.490
   * - ``sym_*``
     - output min
     - 2.698 / 2.701
     - 1.726 / 1.729
     - 1.172 / 1.174
   * - ``smp_ready``
     - output max
     - 4.142 / 4.146
     - 2.561 / 2.565
     - 1.667 / 1.670
   * - ``smp_ready``
     - output min
     - 3.603 / 3.604
     - 2.216 / 2.219
     - 1.463 / 1.465
   * - ``cfg_*``
     - output max
     - 2.279 / 2.287
     - 1.391 / 1.398
     - 0.886 / 0.892
   * - ``cfg_*``
     - output min
     - 1.461 / 1.467
     - 0.918 / 0.923
     - 0.609 / 0.614
   * - ``scan_out*``
     - output max
     - 5.824 / 5.836
     - 3.611 / 3.614
     - 2.351 / 2.354
   * - ``scan_out*``
     - output min
     - 1.507 / 1.513
     - 0.935 / 0.940
     - 0.613 / 0.618

Largest difference in shift mode: -1.940 ns for a bound in place of a check (resets setup at slow),
and +0.012 ns for a clocked check (``scan_out*`` output max at slow).

.. end of generated timing-model

Every clocked check agrees within 25 ps (``make check-timing-model`` on the
layout of run 20). The largest differences are at ``scan_in*``, whose setup
the model puts 17 to 25 ps above the block's at every corner, the model the
stricter. Every other clocked check differs by 5 ps or less. The reset rows
differ by the clock latency: the block's bound leaves the clock latency out, while the model's
recovery arcs count it, so the model allows the reset release about one
insertion delay later than the block's bound does.

Power
-----

The rails are VDD and VSS at 1.20 V typical, and each SRAM's array supply is on
VDD. Supply enters only at five taps a rail, 6 by 6 um pins on the TopMetal2
straps nearest the centre line (y = 575 um for VDD, 625 um for VSS), at
x = (i + 0.5) W / 5 for i = 0 to 4, where W is the block's width. The chip's
grid must feed each tap as a source on TopMetal2.

Sign-off measured the power of the testbench's sustained workload (both
sectors loaded, every tile paired, 16-QAM, feedback on) on the final netlist
with extracted parasitics at each corner (``make power-corners`` for the slow
and typical corners). The power is highest at the fast corner, 72.67 mW, from
the supply of 1.32 V, so the signed configuration runs its drop analysis there,
fed at the ten taps. Tap currents and the worst drop below come from that
analysis (``make drop-map``). Both scale with the power, so the 1.25 times
figures are the analysed ones multiplied by 1.25.

.. generated power-corners, by make decoupling-table from sign-off's power checks

.. list-table:: power of the workload at each corner, mW
   :header-rows: 1

   * - corner
     - total
     - internal
     - switching
     - leakage
     - decap leakage
     - clock
     - macros
     - sign-off run
   * - slow_1p08V_125C
     - 45.78
     - 27.10
     - 18.52
     - 0.155
     - 0.0200
     - 8.81
     - 1.79
     - ``build/signoff/power_slow``
   * - typ_1p20V_25C
     - 54.47
     - 32.16
     - 22.20
     - 0.109
     - 0.0802
     - 10.91
     - 1.96
     - ``build/signoff/power_typ``
   * - fast_1p32V_m40C
     - 66.55
     - 39.97
     - 26.21
     - 0.361
     - 0.2976
     - 13.30
     - 2.67
     - signed configuration

.. end of generated power-corners

.. generated power, by make drop-map from sign-off's drop analysis

.. list-table:: tap currents
   :header-rows: 1

   * - rail
     - tap, um
     - mA at 66.55 mW
     - mA at 1.25 times
   * - VDD
     - TopMetal2 (483.215, 575.000)
     - 6.24
     - 7.80
   * - VDD
     - TopMetal2 (1449.650, 575.000)
     - 7.14
     - 8.93
   * - VDD
     - TopMetal2 (2416.080, 575.000)
     - 9.61
     - 12.02
   * - VDD
     - TopMetal2 (3382.510, 575.000)
     - 12.24
     - 15.30
   * - VDD
     - TopMetal2 (4348.945, 575.000)
     - 14.95
     - 18.69
   * - VSS
     - TopMetal2 (483.215, 625.000)
     - 6.14
     - 7.67
   * - VSS
     - TopMetal2 (1449.650, 625.000)
     - 7.44
     - 9.30
   * - VSS
     - TopMetal2 (2416.080, 625.000)
     - 9.80
     - 12.25
   * - VSS
     - TopMetal2 (3382.510, 625.000)
     - 11.56
     - 14.45
   * - VSS
     - TopMetal2 (4348.945, 625.000)
     - 15.25
     - 19.06

.. list-table:: worst static drop
   :header-rows: 1

   * - rail
     - at 66.55 mW
     - at 1.25 times
     - pin
     - place, um
   * - VDD
     - 4.34 mV, 0.329%
     - 5.43 mV, 0.411%
     - ``_080892_``
     - (4330.67, 109.95)
   * - VSS
     - 4.50 mV, 0.341%
     - 5.63 mV, 0.426%
     - ``clkbuf_leaf_26_clk_core_tap_a2_net``
     - (3839.22, 937.13)

.. end of generated power

.. figure:: drop_VDD.png
   :alt: static drop of VDD over the block, darkest at the east end

   VDD static drop at 66.55 mW (fast corner), white for none to dark red for
   4.34 mV, grey where no cell pin lies (the SRAMs), taps in black; the bar
   below runs over the same scale. ``make drop-map`` from the drop analysis of
   run 53's sign-off with --record.

.. figure:: drop_VSS.png
   :alt: static drop of VSS over the block, darkest at the east end

   VSS static drop at 66.55 mW, white for none to dark red for 4.50 mV, drawn
   as for VDD from the same run.

The other corners' runs (``make power-corners``) gave the following worst
drops, each at the pins named above.

.. list-table:: worst static drop at each corner, at the workload's power
   :header-rows: 1

   * - corner
     - power
     - VDD
     - VSS
   * - slow_1p08V_125C
     - 49.41 mW
     - 3.47 mV, 0.321%
     - 3.69 mV, 0.342%
   * - typ_1p20V_25C
     - 59.38 mW
     - 3.71 mV, 0.310%
     - 3.96 mV, 0.330%
   * - fast_1p32V_m40C
     - 72.67 mW
     - 4.13 mV, 0.313%
     - 4.42 mV, 0.335%

The fast corner draws the most current (55 mA a rail), so it bounds the grid's
drop in millivolts and its current density. As a share of the supply the slow
corner reads 0.007 points more, because its supply is 18% lower while its
current is 17% lower.

The specification's limit is 2% at 1.25 times the workload's power, counted
from the chip's supply to the cells, and the drops of the chip's grid and the
block's add. The block takes 0.43% of it at the slow corner and 0.42% at the
fast corner (VSS), so the chip's grid may drop at most 1.57% at the taps at
1.25 times the power, 20.7 mV at the fast corner's 1.32 V and 90.8 mW. The east
taps carry the most current, and the worst drop of both rails lies in the east
part of the strip.

The current density of every strap and via at 1.25 times the fast corner's
power, against the technology's DC limit, is as follows (``make
check-current-density`` on the currents of the same analysis, PASS). The limit
is 70%.

.. list-table::
   :header-rows: 1

   * - layer
     - worst
     - share of the DC limit
     - place, um
   * - Metal1
     - 0.184 mA/um
     - 18.4%
     - 0.44 um rail at (3674.47, 948.78)
   * - Via1 to Via4
     - 0.00702 mA a cut
     - 1.8%
     - 10 cuts at (3925, 937.44)
   * - Metal5
     - 0.0845 mA/um
     - 4.2%
     - 2 um strap at (2422.57, 673.07)
   * - TopVia1
     - 0.0759 mA a cut
     - 5.4%
     - 4 cuts at (2425, 673.07)
   * - TopMetal1
     - 0.607 mA/um
     - 4.0%
     - 4 um strap at (4325, 619.92)
   * - TopVia2
     - 0.799 mA a cut
     - 8.0%
     - 6 cuts at (4325, 625)
   * - TopMetal2
     - 1.78 mA/um
     - 11.1%
     - 6 um strap at (4325, 625), beside the east VSS tap

Decoupling
~~~~~~~~~~

The block holds 127,418 decap cells of the kit (sg13g2_decap_8 and
sg13g2_decap_4), placed before detailed routing in the rows' free sites, from
the bins of highest current down, with a share of each free run left for the
later stages' buffers (BRAGA-IRC specification, Power grid). The capacitance of
each cell was measured with the circuit simulator and the kit's MOS models on
the kit's transistor netlist of the cell (35.5 fF for sg13g2_decap_8 and
17.9 fF for sg13g2_decap_4 at the typical corner, ``make
check-decap-capacitance``). The east fifth holds the most, since the banks end
before it and its rows have the most free sites, and its taps carry the most
current.

.. figure:: decap.png
   :alt: decap capacitance over the block, densest at the east end, none in the SRAMs

   Decap capacitance at the typical corner in squares of 40 um, white for none
   to dark green for the most, the SRAMs in grey and the five tap columns
   marked below (``make decoupling-table``, run 20).

.. generated decoupling, by make decoupling-table from the final layout and sign-off's power checks

.. list-table:: decap cells by fifth of the strip
   :header-rows: 1

   * - fifth, x in um
     - taps at x, um
     - sg13g2_decap_8
     - sg13g2_decap_4
     - pF at typ
     - pF at fast
   * - 0 to 966
     - 483.2
     - 11684
     - 12668
     - 641
     - 667
   * - 966 to 1933
     - 1449.6
     - 10220
     - 10232
     - 546
     - 567
   * - 1933 to 2899
     - 2416.1
     - 10777
     - 12121
     - 599
     - 623
   * - 2899 to 3866
     - 3382.5
     - 12584
     - 12344
     - 668
     - 694
   * - 3866 to 4832
     - 4348.9
     - 22207
     - 20302
     - 1151
     - 1197
   * - block
     - all ten
     - 67472
     - 67667
     - 3606
     - 3748

.. list-table:: supply droop estimate
   :header-rows: 1

   * - quantity
     - value
   * - charge a clk_core cycle at fast_1p32V_m40C
     - 379 pC (66.55 mW, 1.32 V, 7.518 ns)
   * - decap
     - 3748 pF
   * - signal nets, wires and pins
     - 2032 pF
   * - less the charge over the supply
     - 287 pF
   * - cells' own, estimated
     - 1745 pF
   * - droop with the decap
     - 69 mV (5.2%)
   * - droop without it
     - 217 mV (16.5%)

.. end of generated decoupling

The decap adds 287 uW of leakage at the fast corner, 77 uW at the typical and
19 uW at the slow corner (sign-off's power of each instance). The kit's decap
leakage is highest at the fast corner's 1.32 V and lowest at the slow corner's
1.08 V, as its Liberty gives it.

The droop figure is an estimate, since no dynamic analysis was run. It takes
the whole charge of one clk_core cycle at the fast corner's workload as drawn
before the chip's grid supplies any, against the decap and the cells' own
capacitance. The cells' own is the capacitance of the signal nets (wires and
pins, from the final extraction at the fast corner, ``flow/checks/node_capacitance.tcl``)
less the charge's share that switches in the cycle (charge over supply), since
a net that holds its level couples its load to a rail through its driver. The
clock nets switch in every cycle and are left out, and so are the wells' and
the SRAM arrays' own capacitance, which would lower the estimate. On these
terms the decap takes the droop from about 19% of the supply to about 6%.

Routing over the block
----------------------

The block routes signals on Metal1 to Metal5 over its whole outline, so the
chip routes nothing there. Its grid uses TopMetal1 (4 um straps north to
south, one every 50 um, VDD and VSS alternating) and TopMetal2 (6 um straps
east to west, one every 50 um). The chip may cross the block on TopMetal1 and
TopMetal2 in the gaps between these straps, as the abstract's obstructions
allow. The block's parasitics were extracted without such wires, so long runs
over it are better kept on TopMetal2, which lies furthest from the block's
Metal5 wiring. A chip strap may meet the block's straps only at the taps.

Fill and density
----------------

The block carries decap and fill cells in its rows but no metal or active
fill. Fill is left to the chip, and sign-off's DRC of the block ran the kit's main rules
without the density rules or the extra rules. The chip's fill must keep out of
the block's pins and their openings in the abstract.

Test
----

Scan
~~~~

The block is fully scanned in eight chains. During shift ``test_mode`` and
``scan_en`` are 1, both resets are held high (with ``test_mode`` at 1 the
reset pins act on the registers directly), and ``clk_core`` and ``clk_cfg``
run at 25 MHz or slower. Each chain runs from ``scan_in[i]`` to
``scan_out[i]`` without inversion. Chains 0 to 6 hold ``clk_core`` registers
and chain 7 the ``clk_cfg`` registers, so a load takes 2,240 shift cycles,
89.6 us at 25 MHz. For capture ``scan_en`` goes to 0 with ``test_mode`` still
1; every clock gate then follows its functional enable.

.. list-table:: chain lengths (the stitch stage of run 20, and ``flow/checks/scan_chains.py`` on its final netlist)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 0 to 6
     - ``clk_core``
     - 2,240 each
   * - 7
     - ``clk_cfg``
     - 81

Shift is timed in the shift mode at every corner. Capture is not timed as a
mode of its own. Its paths are those of func at a longer period, apart from the
reset pins, which the shift mode times. The project's scan-shift simulation
(``make check-scan-shift``) shifted every chain of the final netlist of run 20
and compared 256 bits of each clk_core chain and 2,415 of the clk_cfg chain
(runs, record 014).

BIST
~~~~

BIST runs in the functional set-up (``scan_en`` and ``test_mode`` at 0, both
clocks at their functional rates, both resets high) and is started from the
register port.

1. Write 0x00000001 to BIST_CTRL (0x0010). STATUS.bist_active (0x0008, bit 17)
   goes to 1, and BIST_STATUS (0x0014) reads 0.
2. The block accepts the rest of an open tile, lowers ``smp_ready`` at the next
   tile boundary and waits until every accepted tile has left the symbol port.
3. It runs March C- on the 14 SRAMs in turn, tbuf0 to tbuf3, cov0 to cov7,
   sbuf0 and sbuf1, at 133 MHz. From the last output beat to the return of
   ``smp_ready`` this took 35,971 ``clk_core`` cycles (270 us) in the
   testbench's bist run, on the RTL in the bench check of run 20's sign-off
   with --record and on the final netlist of run 20 (``make
   check-bist-netlist``).
4. Poll BIST_STATUS until ``done`` (bit 0) is 1. A good block reads
   0x00000003 (``done`` and ``pass``), and STATUS.bist_active is back at 0.

A failing macro sets its fail bit, bit 2 + i, and leaves ``pass`` at 0.

.. list-table::
   :header-rows: 1

   * - macros
     - i
     - BIST_STATUS with that macro alone failing
   * - tbuf0 to tbuf3
     - 0 to 3
     - 0x00000005, 0x00000009, 0x00000011, 0x00000021
   * - cov0 to cov7
     - 4 to 11
     - 0x00000041 to 0x00002001, one bit higher for each
   * - sbuf0, sbuf1
     - 12, 13
     - 0x00004001, 0x00008001

A core reset during BIST ends it with BIST_STATUS at 0, and BIST must then be
started again. The testbench starts BIST from every beat position of a tile and
through a core reset, and expects 0x00000003 each time.

The probe bench plants a stuck bit in one macro at a time and removes it once
``done`` is read. Its BIST runs on the final netlist of run 20 (``make
check-bist-netlist`` with the scripts of commit a86187a, runs bist, bistfault and bistdrain,
each passing) gave the values below. Each has ``done`` set, ``pass`` clear
and the faulty macro's fail bit alone, as the table above gives them. The runs
bist and bistdrain read 0x00000003 after 35,971 cycles. The fail values of the
other ten macros follow from the BRAGA-IRC interface, BIST, and have not been
shown by simulation.

.. list-table:: bistfault on the final netlist of run 20
   :header-rows: 1

   * - fault
     - fail bit
     - BIST_STATUS
   * - tbuf2 read data bit 5 stuck at 1
     - 4
     - 0x00000011
   * - cov5 read data bit 40 stuck at 0
     - 11
     - 0x00000801
   * - sbuf1 read data bit 17 stuck at 1
     - 15
     - 0x00008001
   * - cov2 address bit 3 stuck at 0
     - 8
     - 0x00000101

Runs at each corner
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typ
     - fast
   * - sign-off worst setup slack, every mode (run 20's sign-off with --record)
     - +0.149 ns
     - +1.970 ns
     - +2.809 ns
   * - sign-off worst hold slack, every mode (the same run)
     - +0.213 ns
     - +0.113 ns
     - +0.048 ns
   * - timing models, func and shift
     - made
     - made
     - made
   * - model against the block, func, bist and shift
     - run
     - run
     - run
   * - clock tree skew, insertion and slew, every mode
     - run, flow extraction, capacitance x1.12
     - run, flow extraction
     - run, flow extraction, capacitance x0.88
   * - power at the workload
     - run (``make power-corners``)
     - run (``make power-corners``)
     - run (signed configuration)
   * - static drop
     - run (``make power-corners``)
     - run (``make power-corners``)
     - run, and scaled to 1.25 times
   * - current density
     - not run
     - not run
     - run at 1.25 times, the corner of highest power
   * - dynamic drop
     - not run (estimate only, see Power)
     - not run
     - not run
