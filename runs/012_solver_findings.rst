Solver findings, BIST faults and the new layout
================================================

A second reading of the design review's changes DR-17 to DR-22 found seven faults in the solver's
reliabilities (review rows DR-23 to DR-29). The reference model was changed first, then the
RTL, and the layout was built again at the frozen outline. These runs took the block from the
layout of run 14 to the layout that signed off again.

Arithmetic and RTL
------------------

The model and the RTL now mark a tile unusable when its covariance record was limited, a pivot
before the floor is 0 or less, or the whitened channels or the Gram matrix were limited, and a
user unusable when its determinant is 0 or less, its g is 0 or its row shift negative. LOAD 0
acts as 1, and a limited record is used once and not kept. The reliabilities became 8-bit
logarithmic codes with the other user's decision error in the feedback-on code, and a user is
cancelled only where that code beats its feedback-off code. The new unit ``irc_reliability``
works inside the solver's 71 steps, so the solver's interval stays 73 cycles and the latency
360.

The error-rate study then found the codes 1.5 dB high in both settings and at every correlation
(83 of 85 groups outside 1 dB), which is the loss of combining with channel estimates made from
two pilot pairs. The codes were lowered by 6 (1.5 dB), after which 81 of 84 groups lie within
1 dB. Three groups at 18 to 22 dB read 1.05 to 1.32 dB high and stay listed as misses in
``model/ser_study.txt``.

.. list-table:: synthesis, 4 threads
   :header-rows: 1

   * - RTL
     - cells
     - area with macros (um2)
     - utilization by the specification's definition
   * - before, commit d116dba
     - 90,517
     - 2,822,789
     - 52.20%
   * - after, commit 568a67b
     - 91,683 (sign-off's count)
     - 2,836,248
     - 52.45%

Bench
-----

The bench has two new runs, ``bistdrain`` (a BIST start with the output ring full and every lane
busy) and ``cases`` (the directed, loadzero and qam64 cases with both feedback settings). Every
one of its 11 runs passes on the RTL (sign-off bench run on commit a220211, 42 s in all). The
sign-off bench may only use the ports, so a probe bench (``make probe-bench``) binds
``tb/braga_irc_probes.sv`` into the design. It holds the invariants of the surviving mutants 8,
28/105 and 96 in every run, measures each lane's hold, and plants macro faults in its run
``bistfault``. All 12 probe runs pass on the RTL (commit 174b8b8):

.. code-block:: text

   figure lane0_hold_cycles min 238 mean 239.0 max 239, 420 tiles
   figure lane1_hold_cycles min 235 mean 236.0 max 236, 420 tiles
   figure lane2_hold_cycles min 233 mean 234.0 max 234, 420 tiles
   note bistfault: BIST with tbuf2 read data bit 5 stuck at 1: BIST_STATUS 00000011
   note bistfault: BIST with cov5 read data bit 40 stuck at 0: BIST_STATUS 00000801
   note bistfault: BIST with sbuf1 read data bit 17 stuck at 1: BIST_STATUS 00008001
   note bistfault: BIST with cov2 address bit 3 stuck at 0: BIST_STATUS 00000101
   PROBE BENCH PASS: 12 runs

Each new assertion was seen failing once on a bad input (a plusarg that lowers the slot bound to
7, a 50 ns core reset, and scratch copies of the RTL that break the BIST sequencer's pattern,
order or select, and the estimator's flags). With mutants 28 and 96 applied, the probe runs
``bistfault``, ``resets``, ``regs`` and ``bist`` still pass, so they stay survivors: their
changes are held harmless by the asserted invariants, not caught. The sign-off fault
``bist_compare_off`` (collars that never flag a macro) is caught by ``bistfault``: "BIST_STATUS
00000003, expected 00000011".

Layouts
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - clk_core skew (ns, slow)
     - hold at fast (ns)
     - outcome
   * - 15
     - new RTL (commit e209103); hold repaired with 0.05 ns in hand and a 40-step second
       balancing pass after the ECO
     - 0.127
     - +0.073 at sign-off
     - sign-off's crossings check failed: the clk_cfg chain ended on the configuration reset's
       first stage, which the stitch script did not see behind 17 repair buffers on its
       constant input
   * - 16
     - codes 1.5 dB lower, the stitch script follows any depth of buffers (commit 568a67b)
     - 0.153; 0.158 with a 200-step second pass
     - +0.057 in the flow
     - clock tree script failed; the first pass's rerouting moved the sinks by up to 0.06 ns
       from the timer's figure
   * - 17
     - a third balancing pass from the second one's extracted wires (commit 81001a1)
     - 0.136
     - +0.057 in the flow
     - see Sign-off

On run 16 the first balancing pass reached 0.107 ns in the timer and 0.167 ns once its 200
resized buffers were legalized and routed again. The second pass stopped at 0.135 ns in the
timer (no resize gained) and routed at 0.158 ns. The extremes were a few gate copies within one
trunk tap: lane 1's coefficient registers at 2.008 ns and a group of solver registers at 2.166
ns, with most sinks between 2.04 and 2.14 ns. The third pass resized 6 buffers and routed at
0.136 ns. Each pass starts from a saved database, because extraction drops the router's patches.

Sign-off
--------

Run 17 is ``signoff run signoff/braga_irc.toml --record -j 8`` on the layout that the scripts
of commit 81001a1 build, then ``--release`` on the same layout with the record of commit 86f2b8d. A clean
clone of commit 800decf ran ``make signoff`` from an empty build folder, gave a final DEF with
the same checksum (bcd1dce0...) and SIGNOFF PASS, and every project script passed, the clock
tree script then still on the nominal extraction.

.. code-block:: text

   PASS  crossings    11 of 11 items passed
   PASS  slack        60 of 60 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  faults       1 of 1 items passed
   SIGNOFF PASS braga_irc: 30 passed; not applicable: frozen, rebuilt, levels, record
   --release:
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS braga_irc: 31 passed; not applicable: frozen, rebuilt, levels

Setup slack is +0.126 ns at slow (func) and hold +0.054 ns at fast, power 59.19 mW, and the
static drop 0.33%. The mutant draw moved with the RTL. Its survivors are 9 (the tile buffer's
lowest free slot, the old 8), 30 and 105 (the BIST sequencer's ``write_q``, the old 28 and 105),
96, and a new one, 15, the covariance bank 6 collar's ``check_q`` without a reset, which no run
answers yet. The probe bench's BIST runs on run 17's final netlist (``make check-bist-netlist``)
gave the same four BIST_STATUS values as on the RTL and passed.

Sign-off's own clock figure reads 0.156 ns of clk_core skew on its extraction. The clock tree
script had read the flow's nominal extraction at every corner (0.136 ns at slow), while
sign-off's slow corner takes every capacitance 1.12 times. With that factor the script reads
0.159 ns at slow, over the specification's 0.150 ns, and now uses it. A balancing pass on the
maximum-RC extraction (run 18, scripts of this record's experiment, not committed) routed at
0.158 ns, so the item stays open in ``signoff/pending`` after three attempts.
