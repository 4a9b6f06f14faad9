Sign-off's layout and timing checks on the current layout
=========================================================

``signoff run signoff/braga_irc.toml --only timing,placement,macros,grid,routing,antenna,structure,crossings,size``
on the layout of run 7 (commit 06eb03c), with its own output folder. Excerpt:

.. code-block:: text

   PASS  size         2 of 2 items passed, 14 s
   OPEN  electrical   24 of 28 items passed, 435 s
           fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer25638/X 305 fF (at most 300)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_cfg_n
   OPEN  slack        58 of 60 items passed, 437 s
           fail setup/func/slow_1p08V_125C: -0.018365 ns (at least 0), u_cov_store.u_cov7.u_ram/A_DOUT[62]
                to u_cov_store.u_cov7.rdata_q[62]$_DFF_P_/D; 1 of 33809 endpoints miss
   OPEN  routing      5 of 6 items passed, 509 s
           fail shorts: 12 shorts: VSS to smp_data[0] on Metal4 at 2026.080 1209.527 um, ...

Placement, structure, grid, antenna, crossings, macros, parasitics and corners passed, so their
pending rows were removed. Hold passed at every corner and mode.

Diagnosis and next fixes:

- The one setup miss is the covariance bank's read data into its pin register at the slow
  corner: the macro gives the data 5.15 to 5.40 ns after the clock, so the register must sit at
  the pins with no buffer in front, and 18 ps are missing. The placement of the wrapper's
  read registers against cov7's pins is the first place to look.
- The shorts are the north and south pins placed on the x positions of the TopMetal1 straps,
  whose via stacks reach Metal4 at the edge rows; the pin placement must leave those positions
  out.
- rst_cfg_n needs an input buffer like the other ports, and the one overloaded repair buffer an
  ECO resize.

The check results of clocks, sdc, constrained and exceptions were not in when this record was
written.
