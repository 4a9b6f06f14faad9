First slot reliabilities as a functional ECO
============================================

Release 1.1 reported the first slot after a clean history 4.3 dB (feedback off) and 4.7 dB (on)
above the SINR measured against the sent symbols at LOAD 39 (DR-26). Release 1.2 corrects the
codes of tiles without history by a signed drop from a new register, FIRST, and is made as an
ECO on release 1.1's routed database (run 20). This record covers the model study that set the
drop, the patch, and the ECO's layout runs. Run 25 is release 1.2.

Model study
-----------

The bit-exact model was changed first (``eco/model.patch``). With FIRST at 0 it regenerates every
case of release 1.1 byte for byte (``make eco-model-check``, 198,617 checks). One first slot of
420 tiles was measured for each of 64 seeds of the workload's channel, every tile paired or every
tile unpaired (``make eco-model-study``, ``eco/ser_study.txt``, 2 min 17 s on 4 processes):

.. code-block:: text

   LOAD  tiles      drop feedback     REs  before   after measured    diff     sd  verdict
   39    paired       18 off       430080   13.72    9.22     9.45   -0.23   0.40  pass
   39    paired       18 on        430080   14.38    9.88     9.68   +0.20   0.42  pass
   39    unpaired      4 off       215040   15.66   14.66    14.70   -0.04   0.44  pass
   78    paired        8 off       430080   11.48    9.48     9.57   -0.08   0.39  pass
   78    paired        8 on        430080   11.74    9.74     9.74   +0.00   0.40  pass
   78    unpaired     -6 off       215040   13.33   14.83    14.82   +0.01   0.44  pass

One drop for paired and unpaired tiles together could not hold 1 dB (best 11 codes at LOAD 39
left +1.5 to +2.0 dB paired and -1.8 dB unpaired), and unpaired tiles at twice the noise read
1.5 dB low, which only a raise corrects; so FIRST has two signed fields. The study also found
limits that the ECO does not change: with no interferer the settings leave the codes 2.9 to
4.8 dB low, and tiles with history read low for unpaired tiles (2.2 dB at LOAD 39, 4.0 dB at 78)
and for paired tiles at LOAD 78 (1.2 to 1.4 dB).

Patch and bench
---------------

The RTL patch (``eco/rtl.patch``) adds 22 flip-flops: FIRST (12, plain enable), the history flag
on the link's 49th bit at both ends, ``cs_fresh`` in band B, ``in_fresh`` and ``tile_drop`` in
the solver. 60 existing registers change their input: the feedback unit's three copies of the
codes (48) and 12 bits of the register port's read data. Synthesis of the patched copy gives
91,678 cells and 15,783 flip-flops (release 1.1: 91,810 and 15,761).

The patched bench (``eco/tb.patch``) adds the run ``firstslot`` and FIRST checks in ``regs``,
``resets``, ``bist`` and ``cases``. On the patched RTL sign-off's lock, design and bench checks
pass, 12 runs, with ``bench_first_slot_error_db`` 0.222 (reported 10.18 dB against 9.96 dB
measured, feedback on), tile interval 80 and latency 360 as before; the runs take 43 s against
the 40 s aim. Each new check was seen failing on a bad RTL: release 1.1's RTL (FIRST map,
firstslot at 4.72 dB, the drop after BIST, clearfresh), the drop taken before the cancel
decision (freshmix tile 10 only) or before the decision-error lookup, a wrapping subtraction,
no clamp at 255, code 0 raised, and FIRST sampled at beat 0. Sign-off's mutant draw caught 28 of
30 (18 of 20 in control); none of its draws fell on the new logic, so 11 mutants of it were
made by hand and all were caught.

ECO layout
----------

The stages (``mk/eco.mk``) find the differing registers with the equivalence checker (release
1.1's final netlist against the patched synthesis, registers paired by name, the new registers
as stubs), copy their cones from the patched synthesis into the routed database, make the new
flip-flops scan flip-flops in the chain of their nearest neighbour, hang them on a clock leaf
of the same gate with fewer than 8 sinks, place the new cells beside their targets (free sites
first, decap removed where there are none), route the touched nets incrementally, and repair
timing in two rounds, each on sign-off's parasitics of the round before.

Attempt 1 copied each cone back to registers. The register port's read data dragged the whole
420-entry table multiplexer with it: 2,493 cells, 2,091 decap cells (51.9 pF) removed, 6,678
nets rerouted. After two repair rounds sign-off read setup +0.056 ns (release 1.1: +0.149) on
release 1.1's path ``u_input.beat_tag[3]`` to ``u_regs.lookup_entry_q[1]``, whose flip-flop now
drove 132 fF; hold +0.048 ns, unchanged. Sign-off's ``equiv`` left 195 accumulator registers of
lane 2 undecided: the full resynthesis of the patched RTL had restructured lane 2's
multiply-accumulate, while the ECO keeps release 1.1's.

Attempt 2 cuts a cone where a copied net gives the same values as a net of release 1.1 in 4,096
frames of bit-parallel simulation (names of inner nets do not survive synthesis: the two
netlists share 8). The patch fell to 457 cells (22 scan flip-flops, 10 tie cells, 425 gates)
and 84 removed gates. The ECO's synthesis netlist is now release 1.1's synthesis with the same
cones, so that it keeps the release's structure, and it is to be proved against the patched RTL
by the layout netlist rule with both synthesis runs' stages as hints. With each cell placed at
the plain centre of its neighbours, the copied subtract-and-clamp chain spread along the 2 mm
from the solver to the feedback unit's copies, a long wire at each of its stages, and after two
repair rounds sign-off read setup -1.34 ns on ``u_solver.usable1`` to
``u_feedback.g_copy[2].reliability[10]`` (24 endpoints), hold +0.048 ns.

Run 22 placed the new cells by their drivers (weight 1 against 0.05 for their loads), so that the
chain gathers beside the solver and only its last nets run to the feedback unit. Before repair
setup read -1.94 ns, after the first round +0.186 ns, and the second round found nothing to
repair. The whole sign-off of run 22 with ``--record`` (scripts of a57fee4, layout built in a
clone and copied into the build folder):

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  frozen       7 of 7 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   figures: bench_first_slot_error_db=0.222 power_mw=72.869 setup_slack_ns=0.1865 hold_slack_ns=0.048251
   SIGNOFF PASS braga_irc_eco: 32 passed; not applicable: levels, record

.. list-table:: release 1.2's ECO (runs 22, 24 and 25) against release 1.1 (run 20)
   :header-rows: 1

   * - figure
     - release 1.1, run 20
     - ECO, run 22
     - ECO, run 24
     - ECO, run 25 (release 1.2)
   * - cells added, removed, moved, resized
     -
     - 777 (457 patch, 320 repair), 84 gates, 0, 0
     - 802 (457 patch, 345 repair), 84 gates, 0; 10 of the patch's own cells resized
     - 790 (457 patch, 333 repair), 84 gates, 0; 12 of the patch's own cells resized
   * - decap removed
     -
     - 470 cells, 11.8 pF (84 new cells on free sites)
     - 476 cells, 11.99 pF (424 new cells on free sites)
     - 476 cells, 11.99 pF (412 new cells on free sites)
   * - nets rerouted (sign-off's goal)
     -
     - 1,458
     - 1,543
     - 1,525
   * - setup, slow (sign-off)
     - +0.149 ns
     - +0.186 ns
     - +0.185 ns
     - +0.187 ns
   * - hold, fast (sign-off)
     - +0.048 ns
     - +0.048 ns, the same path
     - +0.048 ns, the same path
     - +0.048 ns, the same path
   * - clk_core skew, slow with maximum RC (clock tree script)
     - 0.1424 ns
     - 0.1551 ns, over 0.150
     - 0.1472 ns
     - 0.1446 ns
   * - the same script on sign-off's slow extraction
     - 0.1440 ns
     - not run
     - 0.1507 ns
     - 0.1479 ns
   * - clk_core insertion, slow (clock tree script)
     - 2.229 ns
     - 2.242 ns
     - 2.234 ns
     - 2.231 ns
   * - power, fast corner (sign-off)
     - 72.67 mW
     - 72.87 mW
     - 72.86 mW
     - 72.86 mW
   * - IR drop, fast corner (sign-off, worst rail)
     - 0.335% (VSS)
     - 0.335%
     - 0.335% (VSS), 0.313% (VDD)
     - 0.335% (VSS), 0.313% (VDD)
   * - current density at 1.25 times the fast corner's power (script)
     - 18.4% (Metal1), 11.1% (TopMetal2)
     - not run
     - 18.4% (Metal1), 11.1% (TopMetal2)
     - 18.4% (Metal1), 11.1% (TopMetal2)

On run 22 the four-state run, the decap capacitance check and the probe bench's BIST runs on the
final netlist pass; the clock tree script fails skew (0.1551 ns): six FIRST bits shared one
clock leaf, which became the tree's latest. The current density and scan shift scripts were not
run on it. Run 23 (scripts of 3cdb496) hangs one new register on a leaf; its repair rounds read
setup +0.185 ns and hold +0.048 ns, and the clock tree script reads 0.1501 ns, whose latest sink
is release 1.1's ``u_feedback.word1_high[17]``, 7.6 ps later than release 1.1's latest. That is
not yet traced; clock wires moved by the incremental router beside the rerouted nets are the
likely cause. The skew stays in ``signoff/pending``.

Tracing the late sink
---------------------

Run 23's clock wires on the latest sink's path are the same as release 1.1's, shape for shape;
what changed is their capacitance. The flow's extraction of run 23 gives the clock nets of
clk_core 0.275 pF more than release 1.1's, and 0.288 pF of coupling to 364 nets that release
1.1 does not have: the patch's nets and the repair's buffers, routed on the tracks beside the
leaves and branches. Along the path to ``u_feedback.word1_high[17]`` the branch nets
``clknet_3_8__f`` and ``clknet_leaf_27`` of tap B1 gained 1.9 and 4.6 fF (up to 0.92 fF from a single
new net) and the path 17.6 ps, while the trunks above tap B1 kept their delay. Run 23
also shows what the router does to its neighbours: 24 clock nets had their wires changed
beside the routed ones, none of them trunks.

Run 24 (scripts of c5d96f0) blocks, while the touched nets are routed, every free stretch of a
track beside a clock wire on Metal2 to Metal5, and removes the blockages before fill (BRAGA-IRC
specification, Release 1.2 ECO). The first try of it read the wires of the path iterator only
and missed the router's patch rectangles, so that 539 shorts against blockages stayed; the
second read the patches and left none, but put blockages one track from the trunks, whose
non-default rule keeps 0.44 to 0.56 um: the router then rerouted all 34 trunks, which took the
macro branch of tap B2 146 ps later and fast hold to -0.041 ns (20 endpoints) before repair,
and that run was stopped. The third keeps the trunks' spacing: 73,326 blockages over 603 mm
beside 61,272 clock segments in the patch step, no violation left after routing, and no trunk
changed (16 leaf and branch nets changed in the patch step, 8 in the first repair round, 0 in
the second). The coupling to new nets fell from 0.288 to 0.211 pF; what is left lies mostly
two tracks from the clock wires (``clknet_3_8__f``: two repair nets two tracks off on Metal5
over about 70 um, 1.0 and 1.2 fF). The clock tree script reads 0.1472 ns at slow with maximum RC,
the latest sink still ``u_feedback.word1_high[17]``, 4.8 ps later than release 1.1's latest.
On sign-off's own slow extraction the same script reads 0.1507 ns (release 1.1: 0.1440 ns).

Before repair setup read -1.975 ns and hold +0.048 ns; the first round added 343 cells and
resized 10 of the patch's own, the second added 2. The whole sign-off of run 24 with
``--record`` (``signoff run signoff/braga_irc_eco.toml --record -j 8`` at a4157b6):

.. code-block:: text

   PASS  frozen       7 of 7 items passed   (placement 0 changes, clock_tree 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs         11 of 11 items passed
   PASS  goals        7 of 7 items passed   (cells_moved 0, cells_added 802, nets_rerouted 1543,
                                             bench_first_slot_error_db 0.222)
   figures: power_mw=72.864 setup_slack_ns=0.18508 hold_slack_ns=0.048251
   SIGNOFF PASS braga_irc_eco: 32 passed; not applicable: levels, record

The project's checks on run 24's layout, with ``AS_BUILT=1`` so that the inner make runs no
stage rule in the ECO's folder, all passed: clock tree, current density (18.4% of the limit on
Metal1), scan shift, four-state, decap capacitance and the probe bench's BIST runs on the final
netlist. ``make eco-handoff`` wrote its views (the manifest names commit 140372c) and the timing
model check passed. A clean clone with an empty ``build`` folder ran ``make final`` at de91ef1
(4 threads, 36 minutes of stages), which gave run 20's final DEF byte for byte, then, updated to
a4157b6 (the release's scripts unchanged), ``make eco-final`` (4 threads), which gave run 24's
final DEF byte for byte (built at 8 threads). Its ``--release`` run was stopped when run 25 came
out better.

Two tracks
----------

On run 24 the skew left 2.8 ps of the target by the clock tree script, and on sign-off's own
slow extraction the same script read 0.1507 ns, over it. The coupling that was left lay mostly
two tracks from the clock wires (``clknet_3_8__f``: two repair nets two tracks off on Metal5
over about 70 um, 1.0 and 1.2 fF). Run 25 (scripts of a7a7aab) keeps two tracks free on each side on
Metal3 to Metal5 and one on Metal2, where the pins of the routed cells need the room: 96,664
blockages over 824 mm in the patch step (603 mm on run 24), no violation left after routing in
either step, no trunk changed (17 leaf and branch nets in the patch step, 9 in the repair
round). The coupling to new nets fell to 0.143 pF (run 24 0.211, run 23 0.288). Before repair
setup read -1.913 ns and hold +0.048 ns; the first round added 333 cells and resized 12 of the
patch's own, and the second found nothing to repair. The clock tree script reads 0.1446 ns at
slow with maximum RC and 0.1479 ns on sign-off's own slow extraction, the latest sink still
``u_feedback.word1_high[17]``, now 2.2 ps later than release 1.1's latest.

The whole sign-off of run 25 with ``--record`` (``signoff run signoff/braga_irc_eco.toml
--record -j 9`` at a7a7aab):

.. code-block:: text

   PASS  frozen       7 of 7 items passed   (placement 0 changes, clock_tree 0 changes)
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack       60 of 60 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs         11 of 11 items passed
   PASS  goals        7 of 7 items passed   (cells_moved 0, cells_added 790, nets_rerouted 1525,
                                             bench_first_slot_error_db 0.222)
   figures: power_mw=72.859 setup_slack_ns=0.18679 hold_slack_ns=0.048251
   SIGNOFF PASS braga_irc_eco: 32 passed; not applicable: levels, record

The ``--release`` run in its own folder (``--out build/signoff/braga_irc_eco_release``, at
7b6b34f, where ``runs/signoff.csv`` holds run 25's figures):

.. code-block:: text

   PASS  record      18 of 18 items passed
   SIGNOFF PASS braga_irc_eco: 33 passed; not applicable: levels

The project's checks on run 25's layout with ``AS_BUILT=1``: the clock tree script passes every
mode and corner (clk_core skew 0.1446 ns and insertion 2.231 ns at slow, clk_cfg 0.0057 ns and
0.877 ns), the current density script passes (18.4% of the limit on Metal1, 11.1% on
TopMetal2), scan shift passes through all eight chains (2,240 to 2,251 flip-flops on clk_core,
81 on clk_cfg), the four-state run passes (463 samples), the decap capacitance check passes, and
the probe bench's BIST runs with planted macro faults on the final netlist pass (bist, bistfault
with its four faults each flagged in its own macro, bistdrain).

The clean clone of the run-24 rebuild, updated to a7a7aab, ran ``make eco-final`` (4 threads),
which gave run 25's final DEF byte for byte (built at 6 threads), then ``make eco-handoff``
(3 threads): the views' manifest names commit a7a7aab, and the timing model check passed at
every mode, corner and port group, the largest difference +0.025 ns (``scan_in*`` setup, func,
slow). Against release 1.1's views the port figures moved by at most 0.025 ns (``cfg_*`` clock
to output at slow).

Release 1.1's own configuration, run in full on run 20's layout in its own folder (``signoff run
signoff/braga_irc.toml --out build/signoff/braga_irc_recheck``, no record), run beside the
release run above:

.. code-block:: text

   PASS  record      17 of 17 items passed   (run 20's figures in runs/signoff.csv)
   figures: power_mw=72.666 setup_slack_ns=0.14871
   SIGNOFF PASS braga_irc: 31 passed; not applicable: frozen, rebuilt, levels
