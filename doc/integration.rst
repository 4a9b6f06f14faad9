BRAGA-IRC integration notes
===========================

BRAGA-IRC (module ``braga_irc``) is the interference-rejection combiner of the
802.16e uplink, hardened as one block in IHP SG13G2 at 133 MHz. It sits in the
receive chain between the FFT to the north and the channel decoder to the
south. These notes give what the chip needs to place, connect, time, supply and
test it. What is seen at the ports and registers is specified in the BRAGA-IRC
interface, and the block's own floorplan, grid and clock tree in the
BRAGA-IRC specification.

Every figure here comes from the layout of commit 35e19af, which sign-off
passed in full (run 14 in the run table). The views and the figures drawn from
them were made by ``make handoff`` and the targets named beside each figure,
with the scripts of commit 6a8dc49. Sign-off's power, drop and bench figures
come from its checks run on the working tree after commit d116dba.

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
every corner. Sign-off extracts afresh with its own extractor, which gives the
worst paths about 3% more delay than the flow's, so timing on these files reads
slightly better than sign-off's.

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
     - symbol port, x = 2009.8 to 2137.4 um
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
     - 0.160 west, 0.070 east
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
     - 610.26
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``cfg_addr[15:0]``
     - input
     - west
     - Metal3
     - 429.66 to 476.70
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``cfg_rdata[31:0]``
     - output
     - west
     - Metal3
     - 534.66 to 602.70
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``cfg_req``
     - input
     - west
     - Metal3
     - 609.42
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
     - 503.58 to 575.82
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``cfg_we``
     - input
     - west
     - Metal3
     - 496.02
     - clk_cfg
     - 12.5 / 0
     - 12.5 / 0
   * - ``clk_cfg``
     - input
     - west
     - Metal3
     - 608.58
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
     - 614.46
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
     - 436.38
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
     - 533.82
     - clk_cfg
     - 10 / 0
     - 16 / 0
   * - ``scan_out[6,4,1:0]``
     - output
     - west
     - Metal3
     - 640.50 to 653.94
     - clk_core
     - 3.0072 / 0
     - 16 / 0
   * - ``scan_out[5,3:2]``
     - output
     - west
     - Metal3
     - 540.54 to 550.62
     - clk_core
     - 3.0072 / 0
     - 16 / 0
   * - ``smp_data[95:0]``
     - input
     - north
     - Metal4
     - 2029.92 to 2156.64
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
     - 2085.60 to 2114.40
     - clk_core
     - 3 / 0
     - 3 / 0
   * - ``smp_valid``
     - input
     - north
     - Metal4
     - 2119.20
     - clk_core
     - 3 / 0
     - 3 / 0
   * - ``sym_data[63:0]``
     - output
     - south
     - Metal4
     - 2031.84 to 2137.44
     - clk_core
     - 3.4 / 0
     - 3.4 / 0
   * - ``sym_ready``
     - input
     - south
     - Metal4
     - 2020.32
     - clk_core
     - 3.4 / 0
     - 3.4 / 0
   * - ``sym_tag[11:0]``
     - output
     - south
     - Metal4
     - 2009.76 to 2030.88
     - clk_core
     - 3.4 / 0
     - 3.4 / 0
   * - ``sym_valid``
     - output
     - south
     - Metal4
     - 2029.92
     - clk_core
     - 3.4 / 0
     - 3.4 / 0
   * - ``test_mode``
     - input
     - west
     - Metal3
     - 620.34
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
check-clock-tree``, flow extraction at every corner). The model's clock tree
arcs give the arrival at zero input slew without a driver, from the corner's
parasitics. Budgets count from the mean arrival, which the lines of ``make
handoff`` give at each corner.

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
     - 2.148
     - 0.142
     - 2.039
     - 1.875 to 2.038
   * -
     -
     -
     - typ
     - 1.436
     - 0.103
     - 1.325
     - 1.216 to 1.314
   * -
     -
     -
     - fast
     - 1.037
     - 0.093
     - 0.916
     - 0.836 to 0.920
   * - ``clk_cfg``
     - west, y = 608.58
     - 25 (func, bist), 40 (shift)
     - slow
     - 0.999
     - 0.013
     - 0.961
     - 0.787 to 0.802
   * -
     -
     -
     - typ
     - 0.649
     - 0.013
     - 0.611
     - 0.507 to 0.519
   * -
     -
     -
     - fast
     - 0.442
     - 0.012
     - 0.407
     - 0.348 to 0.358

The chip's registers that drive and take the block's ports should see their
clock edge at the block's mean arrival, so that the budgets hold as stated.
Only the register port crosses between the clocks, inside the block, through
two-flop synchronizers. Its paths are bounded to one ``clk_core`` period
(7.518 ns, 40 ns in shift) with the clock latencies left out. The slew in the
clock trees is at most 0.213 ns at slow.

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
one ``clk_core`` period with clock latencies left out, and uses 4.09 ns of it at
slow (the reset rows of the model comparison below). In shift and capture
``test_mode`` takes the pins straight to every register's reset, so a release
must meet the recovery that the shift model gives against the clock at the
block's pin, 8.01 ns before the edge at slow, well inside the 40 ns shift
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
slow, the wrapper gave 2.96 ns without derates and 3.11 ns with them, against
3.106 ns for the block.) Path exceptions inside the block are not carried into
the model.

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
     - 1.712 / 1.712
     - 1.066 / 1.064
     - 0.735 / 0.734
   * - ``smp_*``
     - hold
     - 1.437 / 1.440
     - 0.992 / 0.995
     - 0.728 / 0.730
   * - ``sym_ready``
     - setup
     - 1.209 / 1.207
     - 0.787 / 0.786
     - 0.537 / 0.535
   * - ``sym_ready``
     - hold
     - 1.391 / 1.394
     - 0.932 / 0.934
     - 0.676 / 0.678
   * - ``cfg_*``
     - setup
     - 1.185 / 1.182
     - 0.760 / 0.757
     - 0.529 / 0.525
   * - ``cfg_*``
     - hold
     - 0.730 / 0.735
     - 0.484 / 0.488
     - 0.341 / 0.345
   * - ``scan_in*``
     - setup
     - 1.056 / 1.054
     - 0.588 / 0.587
     - 0.338 / 0.337
   * - ``scan_in*``
     - hold
     - 1.234 / 1.237
     - 0.899 / 0.902
     - 0.692 / 0.694
   * - resets
     - setup
     - 4.092 / 2.223
     - 2.490 / 1.273
     - 1.597 / 0.743
   * - ``sym_*``
     - output max
     - 3.454 / 3.457
     - 2.162 / 2.165
     - 1.432 / 1.434
   * - ``sym_*``
     - output min
     - 2.621 / 2.624
     - 1.665 / 1.667
     - 1.130 / 1.131
   * - ``smp_ready``
     - output max
     - 5.054 / 5.060
     - 3.106 / 3.111
     - 2.026 / 2.029
   * - ``smp_ready``
     - output min
     - 4.472 / 4.475
     - 2.767 / 2.768
     - 1.824 / 1.825
   * - ``cfg_*``
     - output max
     - 1.927 / 1.933
     - 1.189 / 1.194
     - 0.776 / 0.781
   * - ``cfg_*``
     - output min
     - 1.387 / 1.392
     - 0.876 / 0.880
     - 0.582 / 0.586
   * - ``scan_out*``
     - output max
     - 5.345 / 5.355
     - 3.311 / 3.315
     - 2.159 / 2.162
   * - ``scan_out*``
     - output min
     - 1.578 / 1.582
     - 0.985 / 0.988
     - 0.649 / 0.653

Largest difference in func mode: -1.869 ns for a bound in place of a check (resets setup at slow),
and +0.010 ns for a clocked check (``scan_out*`` output max at slow).

.. list-table:: bist mode, block / model in ns
   :header-rows: 1

   * - group
     - quantity
     - slow
     - typ
     - fast
   * - ``smp_*``
     - setup
     - 1.712 / 1.712
     - 1.066 / 1.064
     - 0.735 / 0.734
   * - ``smp_*``
     - hold
     - 1.437 / 1.440
     - 0.992 / 0.995
     - 0.728 / 0.730
   * - ``sym_ready``
     - setup
     - 1.209 / 1.207
     - 0.787 / 0.786
     - 0.537 / 0.535
   * - ``sym_ready``
     - hold
     - 1.391 / 1.394
     - 0.932 / 0.934
     - 0.676 / 0.678
   * - ``cfg_*``
     - setup
     - 1.185 / 1.182
     - 0.760 / 0.757
     - 0.529 / 0.525
   * - ``cfg_*``
     - hold
     - 0.730 / 0.735
     - 0.484 / 0.488
     - 0.341 / 0.345
   * - ``scan_in*``
     - setup
     - 1.056 / 1.054
     - 0.588 / 0.587
     - 0.338 / 0.337
   * - ``scan_in*``
     - hold
     - 1.234 / 1.237
     - 0.899 / 0.902
     - 0.692 / 0.694
   * - resets
     - setup
     - 4.092 / 2.223
     - 2.490 / 1.273
     - 1.597 / 0.743
   * - ``sym_*``
     - output max
     - 3.454 / 3.457
     - 2.162 / 2.165
     - 1.432 / 1.434
   * - ``sym_*``
     - output min
     - 2.621 / 2.624
     - 1.665 / 1.667
     - 1.130 / 1.131
   * - ``smp_ready``
     - output max
     - 5.054 / 5.060
     - 3.106 / 3.111
     - 2.026 / 2.029
   * - ``smp_ready``
     - output min
     - 4.472 / 4.475
     - 2.767 / 2.768
     - 1.824 / 1.825
   * - ``cfg_*``
     - output max
     - 1.927 / 1.933
     - 1.189 / 1.194
     - 0.776 / 0.781
   * - ``cfg_*``
     - output min
     - 1.387 / 1.392
     - 0.876 / 0.880
     - 0.582 / 0.586
   * - ``scan_out*``
     - output max
     - 5.345 / 5.355
     - 3.311 / 3.315
     - 2.159 / 2.162
   * - ``scan_out*``
     - output min
     - 1.578 / 1.582
     - 0.985 / 0.988
     - 0.649 / 0.653

Largest difference in bist mode: -1.869 ns for a bound in place of a check (resets setup at slow),
and +0.010 ns for a clocked check (``scan_out*`` output max at slow).

.. list-table:: shift mode, block / model in ns
   :header-rows: 1

   * - group
     - quantity
     - slow
     - typ
     - fast
   * - ``smp_*``
     - setup
     - 1.712 / 1.712
     - 1.066 / 1.064
     - 0.735 / 0.734
   * - ``smp_*``
     - hold
     - 1.437 / 1.440
     - 0.992 / 0.995
     - 0.728 / 0.730
   * - ``sym_ready``
     - setup
     - 1.209 / 1.207
     - 0.787 / 0.786
     - 0.537 / 0.535
   * - ``sym_ready``
     - hold
     - 1.391 / 1.394
     - 0.932 / 0.934
     - 0.676 / 0.678
   * - ``cfg_*``
     - setup
     - 1.185 / 1.182
     - 0.760 / 0.757
     - 0.529 / 0.525
   * - ``cfg_*``
     - hold
     - 0.730 / 0.735
     - 0.484 / 0.488
     - 0.341 / 0.345
   * - ``scan_in*``
     - setup
     - 1.056 / 1.054
     - 0.588 / 0.587
     - 0.338 / 0.337
   * - ``scan_in*``
     - hold
     - 1.234 / 1.237
     - 0.899 / 0.902
     - 0.692 / 0.694
   * - resets
     - setup
     - 9.570 / 8.006
     - 5.895 / 4.735
     - 3.861 / 3.034
   * - ``sym_*``
     - output max
     - 3.454 / 3.457
     - 2.162 / 2.165
     - 1.432 / 1.434
   * - ``sym_*``
     - output min
     - 2.621 / 2.624
     - 1.665 / 1.667
     - 1.130 / 1.131
   * - ``smp_ready``
     - output max
     - 5.054 / 5.060
     - 3.106 / 3.111
     - 2.026 / 2.029
   * - ``smp_ready``
     - output min
     - 4.472 / 4.475
     - 2.767 / 2.768
     - 1.824 / 1.825
   * - ``cfg_*``
     - output max
     - 1.927 / 1.933
     - 1.189 / 1.194
     - 0.776 / 0.781
   * - ``cfg_*``
     - output min
     - 1.387 / 1.392
     - 0.876 / 0.880
     - 0.582 / 0.586
   * - ``scan_out*``
     - output max
     - 5.345 / 5.355
     - 3.311 / 3.315
     - 2.159 / 2.161
   * - ``scan_out*``
     - output min
     - 1.578 / 1.582
     - 0.985 / 0.988
     - 0.649 / 0.653

Largest difference in shift mode: -1.565 ns for a bound in place of a check (resets setup at slow),
and +0.010 ns for a clocked check (``scan_out*`` output max at slow).

.. end of generated timing-model

Every clocked check agrees within 10 ps. The reset rows differ by the clock
latency: the block's bound leaves the clock latency out, while the model's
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
with extracted parasitics at the typical corner only: 60.96 mW in func mode
(``signoff run --only power,ir`` on the layout of 35e19af). Its drop analysis
ran at that corner (``typ_1p20V_25C``) and power, fed at the ten taps. Tap
currents and the worst drop below come from that analysis (``make
drop-map``). Both scale with the power, so the 1.25 times figures are the
analysed ones multiplied by 1.25.

.. generated power, by make drop-map from sign-off's drop analysis

.. list-table:: tap currents
   :header-rows: 1

   * - rail
     - tap, um
     - mA at 60.96 mW
     - mA at 1.25 times
   * - VDD
     - TopMetal2 (483.215, 575.000)
     - 7.92
     - 9.90
   * - VDD
     - TopMetal2 (1449.650, 575.000)
     - 8.33
     - 10.41
   * - VDD
     - TopMetal2 (2416.080, 575.000)
     - 9.78
     - 12.23
   * - VDD
     - TopMetal2 (3382.510, 575.000)
     - 11.55
     - 14.44
   * - VDD
     - TopMetal2 (4348.945, 575.000)
     - 13.22
     - 16.52
   * - VSS
     - TopMetal2 (483.215, 625.000)
     - 7.73
     - 9.66
   * - VSS
     - TopMetal2 (1449.650, 625.000)
     - 8.57
     - 10.72
   * - VSS
     - TopMetal2 (2416.080, 625.000)
     - 10.00
     - 12.50
   * - VSS
     - TopMetal2 (3382.510, 625.000)
     - 10.93
     - 13.66
   * - VSS
     - TopMetal2 (4348.945, 625.000)
     - 13.57
     - 16.96

.. list-table:: worst static drop
   :header-rows: 1

   * - rail
     - at 60.96 mW
     - at 1.25 times
     - pin
     - place, um
   * - VDD
     - 4.14 mV, 0.345%
     - 5.18 mV, 0.431%
     - ``_112776_``
     - (4240.06, 1076.96)
   * - VSS
     - 4.05 mV, 0.337%
     - 5.06 mV, 0.422%
     - ``clkbuf_0__001437_``
     - (3844.08, 906.81)

.. end of generated power

.. figure:: drop_VDD.png
   :alt: static drop of VDD over the block, darkest at the east end

   VDD static drop at 60.96 mW, white for none to dark red for 4.14 mV, grey
   where no cell pin lies (the SRAMs), taps in black; the bar below runs over
   the same scale. ``make drop-map`` from sign-off's drop analysis of the
   layout of 35e19af.

.. figure:: drop_VSS.png
   :alt: static drop of VSS over the block, darkest at the east end

   VSS static drop at 60.96 mW, white for none to dark red for 4.05 mV, drawn
   as for VDD from the same run.

The specification's limit is 2% at 1.25 times the workload's power, counted
from the chip's supply to the cells, and the drops of the chip's grid and the
block's add. The block takes 0.43% of it, so the chip's grid may drop at most
1.57% (18.8 mV) at the taps at 1.25 times the power, 76.2 mW. The east taps
carry the most current, and the worst drop of both rails lies in the east part
of the strip.

The current density of every strap and via at 1.25 times the power, against
the technology's DC limit, is as follows (``make check-current-density`` on
the same analysis). The limit is 70%.

.. list-table::
   :header-rows: 1

   * - layer
     - worst
     - share of the DC limit
     - place, um
   * - Metal1
     - 0.169 mA/um
     - 16.9%
     - 0.44 um rail at (3737.63, 506.52)
   * - Via1 to Via4
     - 0.00783 mA a cut
     - 2.0%
     - 10 cuts at (3725, 975.24)
   * - Metal5
     - 0.0793 mA/um
     - 4.0%
     - 2 um strap at (2422.57, 673.07)
   * - TopVia1
     - 0.0713 mA a cut
     - 5.1%
     - 4 cuts at (2425, 673.07)
   * - TopMetal1
     - 0.568 mA/um
     - 3.8%
     - 4 um strap at (4325, 619.92)
   * - TopVia2
     - 0.728 mA a cut
     - 7.3%
     - 6 cuts at (4325, 625)
   * - TopMetal2
     - 1.63 mA/um
     - 10.2%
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
and chain 7 the ``clk_cfg`` registers, so a load takes 2,230 shift cycles,
89.2 us at 25 MHz. For capture ``scan_en`` goes to 0 with ``test_mode`` still
1; every clock gate then follows its functional enable.

.. list-table:: chain lengths (``flow/checks/scan_chains.py`` on the final netlist)
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 0 to 5
     - ``clk_core``
     - 2,229 each
   * - 6
     - ``clk_core``
     - 2,230
   * - 7
     - ``clk_cfg``
     - 81

Shift is timed in the shift mode at every corner. Capture is not timed as a
mode of its own. Its paths are those of func at a longer period, apart from the
reset pins, which the shift mode times. The project's scan-shift simulation
shifts every chain of the final netlist (run record Clock tree skew and
insertion delay, Sign-off).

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
   testbench's bist run on the RTL (sign-off's bench check, on the working
   tree after commit d116dba).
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
through a core reset, and expects 0x00000003 each time. No run yet forces a
failing macro.

**Gate-level BIST runs with faults (to be added).** Runs of BIST on the final
netlist with a fault planted in each macro are being added. Their results,
and the BIST_STATUS that each fault gives, will be recorded here. Until then
the failing-macro values above follow from the BRAGA-IRC interface, BIST, and
have not been shown by simulation.

Runs at each corner
-------------------

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typ
     - fast
   * - sign-off setup and hold, every mode (run 14)
     - run
     - run
     - run
   * - timing models, func and shift
     - made
     - made
     - made
   * - model against the block, func, bist and shift
     - run
     - run
     - run
   * - clock tree skew, insertion and slew, every mode
     - run, flow extraction
     - run, flow extraction
     - run, flow extraction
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
