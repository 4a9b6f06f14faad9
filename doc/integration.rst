BRAGA-IRC integration notes
===========================

BRAGA-IRC (module ``braga_irc``) is the interference-rejection combiner of the
802.16e uplink, hardened as one block in IHP SG13G2 at 133 MHz. It sits in the
receive chain between the FFT to the north and the channel decoder to the
south. These notes give what the chip needs to place, connect, time, supply and
test it. What is seen at the ports and registers is specified in the BRAGA-IRC
interface, and the block's own floorplan, grid and clock tree in the
BRAGA-IRC specification.

Every figure here comes from the layout of run 19 in the run table, built
with the scripts of commit 61bf77a, which is release 1.0. Sign-off passed it in
full, with --record and with --release (SIGNOFF PASS). The views and the
figures drawn from them were made by ``make handoff`` and the targets named
beside each figure on that layout, with the scripts of commit 4fc5712, which the
manifest names, marked dirty since the working tree then held documentation not
yet committed. Sign-off's timing,
power, drop and bench figures come from run 19's sign-off with --record.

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
measured again on runs 17 and 19), so timing on these files reads slightly better than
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
check-clock-tree`` on the layout of run 19, which times each corner on the
final extraction with sign-off's capacitance factor of that corner: 1.12 at
slow, 0.88 at fast). The model's clock tree arcs give the arrival at zero input
slew without a driver, rising edge, from the corner's scaled parasitics.
Budgets count from the mean arrival, which the lines of ``make handoff`` give
at each corner from the same scaled parasitics. The skew meets the
specification's 0.150 ns at slow with 0.0135 ns in hand; before the trim stage
(run 17) it read 0.159 ns there.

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
     - 2.223
     - 0.137
     - 2.0535
     - 1.904 to 2.034
   * -
     -
     -
     - typ
     - 1.464
     - 0.121
     - 1.3378
     - 1.227 to 1.343
   * -
     -
     -
     - fast
     - 1.033
     - 0.124
     - 0.9281
     - 0.834 to 0.952
   * - ``clk_cfg``
     - west, y = 463.26
     - 25 (func, bist), 40 (shift)
     - slow
     - 0.877
     - 0.005
     - 0.8332
     - 0.698 to 0.703
   * -
     -
     -
     - typ
     - 0.561
     - 0.011
     - 0.5305
     - 0.445 to 0.455
   * -
     -
     -
     - fast
     - 0.375
     - 0.011
     - 0.3536
     - 0.302 to 0.313

The chip's registers that drive and take the block's ports should see their
clock edge at the block's mean arrival, so that the budgets hold as stated.
Only the register port crosses between the clocks, inside the block, through
two-flop synchronizers. Its paths are bounded to one ``clk_core`` period
(7.518 ns, 40 ns in shift) with the clock latencies left out. The slew in the
clock trees is at most 0.250 ns at slow with the scaled parasitics, at the input
of one buffer near the root (clock tree script, run 19).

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
slow on the layout of run 17, one run before the release layout, the wrapper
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
     - 1.891 / 1.888
     - 1.153 / 1.152
     - 0.724 / 0.723
   * - ``smp_*``
     - hold
     - 1.359 / 1.362
     - 0.943 / 0.945
     - 0.699 / 0.701
   * - ``sym_ready``
     - setup
     - 0.993 / 0.990
     - 0.581 / 0.578
     - 0.348 / 0.346
   * - ``sym_ready``
     - hold
     - 1.283 / 1.286
     - 0.917 / 0.920
     - 0.694 / 0.696
   * - ``cfg_*``
     - setup
     - 0.844 / 0.840
     - 0.569 / 0.566
     - 0.427 / 0.425
   * - ``cfg_*``
     - hold
     - 0.575 / 0.579
     - 0.386 / 0.390
     - 0.278 / 0.281
   * - ``scan_in*``
     - setup
     - 1.319 / 1.343
     - 0.758 / 0.779
     - 0.445 / 0.462
   * - ``scan_in*``
     - hold
     - 1.238 / 1.229
     - 0.904 / 0.904
     - 0.700 / 0.702
   * - resets
     - setup
     - 4.363 / 2.489
     - 2.650 / 1.435
     - 1.719 / 0.868
   * - ``sym_*``
     - output max
     - 3.597 / 3.601
     - 2.263 / 2.266
     - 1.509 / 1.511
   * - ``sym_*``
     - output min
     - 2.587 / 2.590
     - 1.676 / 1.678
     - 1.159 / 1.160
   * - ``smp_ready``
     - output max
     - 4.566 / 4.569
     - 2.810 / 2.812
     - 1.831 / 1.832
   * - ``smp_ready``
     - output min
     - 4.074 / 4.076
     - 2.499 / 2.501
     - 1.634 / 1.635
   * - ``cfg_*``
     - output max
     - 1.728 / 1.732
     - 1.075 / 1.079
     - 0.699 / 0.703
   * - ``cfg_*``
     - output min
     - 1.315 / 1.319
     - 0.827 / 0.830
     - 0.548 / 0.551
   * - ``scan_out*``
     - output max
     - 4.903 / 4.906
     - 3.065 / 3.068
     - 2.035 / 2.037
   * - ``scan_out*``
     - output min
     - 1.390 / 1.393
     - 0.866 / 0.868
     - 0.568 / 0.571

Largest difference in func mode: -1.873 ns for a bound in place of a check (resets setup at slow),
and +0.025 ns for a clocked check (``scan_in*`` setup at slow).

.. list-table:: bist mode, block / model in ns
   :header-rows: 1

   * - group
     - quantity
     - slow
     - typ
     - fast
   * - ``smp_*``
     - setup
     - 1.891 / 1.888
     - 1.153 / 1.152
     - 0.724 / 0.723
   * - ``smp_*``
     - hold
     - 1.359 / 1.362
     - 0.943 / 0.945
     - 0.699 / 0.701
   * - ``sym_ready``
     - setup
     - 0.993 / 0.990
     - 0.581 / 0.578
     - 0.348 / 0.346
   * - ``sym_ready``
     - hold
     - 1.283 / 1.286
     - 0.917 / 0.920
     - 0.694 / 0.696
   * - ``cfg_*``
     - setup
     - 0.844 / 0.840
     - 0.569 / 0.566
     - 0.427 / 0.425
   * - ``cfg_*``
     - hold
     - 0.575 / 0.579
     - 0.386 / 0.390
     - 0.278 / 0.281
   * - ``scan_in*``
     - setup
     - 1.319 / 1.343
     - 0.758 / 0.779
     - 0.445 / 0.462
   * - ``scan_in*``
     - hold
     - 1.238 / 1.229
     - 0.904 / 0.904
     - 0.700 / 0.702
   * - resets
     - setup
     - 4.363 / 2.489
     - 2.650 / 1.435
     - 1.719 / 0.868
   * - ``sym_*``
     - output max
     - 3.597 / 3.601
     - 2.263 / 2.266
     - 1.509 / 1.511
   * - ``sym_*``
     - output min
     - 2.587 / 2.590
     - 1.676 / 1.678
     - 1.159 / 1.160
   * - ``smp_ready``
     - output max
     - 4.566 / 4.569
     - 2.810 / 2.812
     - 1.831 / 1.832
   * - ``smp_ready``
     - output min
     - 4.074 / 4.076
     - 2.499 / 2.501
     - 1.634 / 1.635
   * - ``cfg_*``
     - output max
     - 1.728 / 1.732
     - 1.075 / 1.079
     - 0.699 / 0.703
   * - ``cfg_*``
     - output min
     - 1.315 / 1.319
     - 0.827 / 0.830
     - 0.548 / 0.551
   * - ``scan_out*``
     - output max
     - 4.903 / 4.906
     - 3.065 / 3.068
     - 2.035 / 2.037
   * - ``scan_out*``
     - output min
     - 1.390 / 1.393
     - 0.866 / 0.868
     - 0.568 / 0.571

Largest difference in bist mode: -1.873 ns for a bound in place of a check (resets setup at slow),
and +0.025 ns for a clocked check (``scan_in*`` setup at slow).

.. list-table:: shift mode, block / model in ns
   :header-rows: 1

   * - group
     - quantity
     - slow
     - typ
     - fast
   * - ``smp_*``
     - setup
     - 1.891 / 1.888
     - 1.153 / 1.152
     - 0.724 / 0.723
   * - ``smp_*``
     - hold
     - 1.359 / 1.362
     - 0.943 / 0.945
     - 0.699 / 0.701
   * - ``sym_ready``
     - setup
     - 0.993 / 0.990
     - 0.581 / 0.578
     - 0.348 / 0.346
   * - ``sym_ready``
     - hold
     - 1.283 / 1.286
     - 0.917 / 0.920
     - 0.694 / 0.696
   * - ``cfg_*``
     - setup
     - 0.844 / 0.840
     - 0.569 / 0.566
     - 0.427 / 0.425
   * - ``cfg_*``
     - hold
     - 0.575 / 0.579
     - 0.386 / 0.390
     - 0.278 / 0.281
   * - ``scan_in*``
     - setup
     - 1.319 / 1.343
     - 0.758 / 0.779
     - 0.445 / 0.462
   * - ``scan_in*``
     - hold
     - 1.238 / 1.229
     - 0.904 / 0.904
     - 0.700 / 0.702
   * - resets
     - setup
     - 10.842 / 8.950
     - 6.670 / 5.444
     - 4.399 / 3.543
   * - ``sym_*``
     - output max
     - 3.597 / 3.601
     - 2.263 / 2.266
     - 1.509 / 1.511
   * - ``sym_*``
     - output min
     - 2.587 / 2.590
     - 1.676 / 1.678
     - 1.159 / 1.160
   * - ``smp_ready``
     - output max
     - 4.566 / 4.569
     - 2.810 / 2.812
     - 1.831 / 1.832
   * - ``smp_ready``
     - output min
     - 4.074 / 4.077
     - 2.499 / 2.501
     - 1.634 / 1.635
   * - ``cfg_*``
     - output max
     - 1.727 / 1.732
     - 1.075 / 1.079
     - 0.699 / 0.703
   * - ``cfg_*``
     - output min
     - 1.315 / 1.319
     - 0.827 / 0.830
     - 0.548 / 0.551
   * - ``scan_out*``
     - output max
     - 4.903 / 4.906
     - 3.065 / 3.068
     - 2.035 / 2.037
   * - ``scan_out*``
     - output min
     - 1.390 / 1.393
     - 0.866 / 0.868
     - 0.568 / 0.571

Largest difference in shift mode: -1.891 ns for a bound in place of a check (resets setup at slow),
and +0.025 ns for a clocked check (``scan_in*`` setup at slow).

.. end of generated timing-model

Every clocked check agrees within 25 ps (``make check-timing-model`` on the
layout of run 19). The largest differences are at ``scan_in*``, whose setup
the model puts 17 to 25 ps above the block's at every corner, and whose hold
it puts 9 ps below the block's at slow. That hold is the only clocked check
that differs by more than 5 ps with the model the less strict. The reset rows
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
with extracted parasitics at the typical corner only: 59.21 mW in func mode
(run 19's sign-off with --record). Its drop analysis
ran at that corner (``typ_1p20V_25C``) and power, fed at the ten taps. Tap
currents and the worst drop below come from that analysis (``make
drop-map``). Both scale with the power, so the 1.25 times figures are the
analysed ones multiplied by 1.25.

.. generated power, by make drop-map from sign-off's drop analysis

.. list-table:: tap currents
   :header-rows: 1

   * - rail
     - tap, um
     - mA at 59.21 mW
     - mA at 1.25 times
   * - VDD
     - TopMetal2 (483.215, 575.000)
     - 7.72
     - 9.65
   * - VDD
     - TopMetal2 (1449.650, 575.000)
     - 8.07
     - 10.08
   * - VDD
     - TopMetal2 (2416.080, 575.000)
     - 9.39
     - 11.74
   * - VDD
     - TopMetal2 (3382.510, 575.000)
     - 11.14
     - 13.92
   * - VDD
     - TopMetal2 (4348.945, 575.000)
     - 13.03
     - 16.28
   * - VSS
     - TopMetal2 (483.215, 625.000)
     - 7.51
     - 9.39
   * - VSS
     - TopMetal2 (1449.650, 625.000)
     - 8.27
     - 10.34
   * - VSS
     - TopMetal2 (2416.080, 625.000)
     - 9.60
     - 12.00
   * - VSS
     - TopMetal2 (3382.510, 625.000)
     - 10.55
     - 13.19
   * - VSS
     - TopMetal2 (4348.945, 625.000)
     - 13.41
     - 16.76

.. list-table:: worst static drop
   :header-rows: 1

   * - rail
     - at 59.21 mW
     - at 1.25 times
     - pin
     - place, um
   * - VDD
     - 3.66 mV, 0.305%
     - 4.57 mV, 0.381%
     - ``rebuffer331``
     - (4417.41, 87.11)
   * - VSS
     - 3.95 mV, 0.329%
     - 4.94 mV, 0.412%
     - ``clkbuf_leaf_5_clock_gate_copy_27_net``
     - (3864.18, 1179.05)

.. end of generated power

.. figure:: drop_VDD.png
   :alt: static drop of VDD over the block, darkest at the east end

   VDD static drop at 59.21 mW, white for none to dark red for 3.66 mV, grey
   where no cell pin lies (the SRAMs), taps in black; the bar below runs over
   the same scale. ``make drop-map`` from the drop analysis of run 19's
   sign-off with --record.

.. figure:: drop_VSS.png
   :alt: static drop of VSS over the block, darkest at the east end

   VSS static drop at 59.21 mW, white for none to dark red for 3.95 mV, drawn
   as for VDD from the same run.

The specification's limit is 2% at 1.25 times the workload's power, counted
from the chip's supply to the cells, and the drops of the chip's grid and the
block's add. The block takes 0.41% of it (VSS), so the chip's grid may drop at
most 1.59% (19.1 mV) at the taps at 1.25 times the power, 74.0 mW. The east taps
carry the most current, and the worst drop of both rails lies in the east part
of the strip.

The current density of every strap and via at 1.25 times the power, against
the technology's DC limit, is as follows (``make check-current-density`` on
the currents of the same analysis, PASS). The limit is 70%.

.. list-table::
   :header-rows: 1

   * - layer
     - worst
     - share of the DC limit
     - place, um
   * - Metal1
     - 0.171 mA/um
     - 17.1%
     - 0.44 um rail at (3673.3, 948.78)
   * - Via1 to Via4
     - 0.00633 mA a cut
     - 1.6%
     - 10 cuts at (1675, 268.38)
   * - Metal5
     - 0.0761 mA/um
     - 3.8%
     - 2 um strap at (2422.57, 673.07)
   * - TopVia1
     - 0.0683 mA a cut
     - 4.9%
     - 4 cuts at (2425, 673.07)
   * - TopMetal1
     - 0.545 mA/um
     - 3.6%
     - 4 um strap at (4325, 619.92)
   * - TopVia2
     - 0.719 mA a cut
     - 7.2%
     - 6 cuts at (4325, 625)
   * - TopMetal2
     - 1.6 mA/um
     - 10.0%
     - 6 um strap at (4325, 625), beside the east VSS tap

The block holds no decoupling cells, because the kit's decap cells break its
Metal1 rule M1.b, so the chip provides the decoupling. The analysis is static:
dynamic drop and the slow and fast corners' power were not measured.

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

The block carries fill cells in its rows but no metal or active fill. Fill
is left to the chip, and sign-off's DRC of the block ran the kit's main rules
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

.. list-table:: chain lengths (the stitch stage of run 19, and ``flow/checks/scan_chains.py`` on its final netlist)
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
(``make check-scan-shift``) shifted every chain of the final netlist of run 19
and compared 256 bits of each clk_core chain and 2,415 of the clk_cfg chain
(runs, record 013).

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
   testbench's bist run, on the RTL in the bench check of run 19's sign-off
   with --record and on the final netlist of run 19 (``make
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
``done`` is read. Its BIST runs on the final netlist of run 19 (``make
check-bist-netlist`` with the scripts of commit 32ccb28, runs bist, bistfault and bistdrain,
each BENCH PASS) gave the values below. Each has ``done`` set, ``pass`` clear
and the faulty macro's fail bit alone, as the table above gives them. The runs
bist and bistdrain read 0x00000003 after 35,971 cycles. The fail values of the
other ten macros follow from the BRAGA-IRC interface, BIST, and have not been
shown by simulation.

.. list-table:: bistfault on the final netlist of run 19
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
   * - sign-off worst setup slack, every mode (run 19's sign-off with --record)
     - +0.126 ns
     - +1.972 ns
     - +2.809 ns
   * - sign-off worst hold slack, every mode (the same run)
     - +0.213 ns
     - +0.118 ns
     - +0.054 ns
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
     - not run
     - run
     - not run
   * - static drop and current density
     - not run
     - run, and scaled to 1.25 times
     - not run
   * - dynamic drop
     - not run
     - not run
     - not run
