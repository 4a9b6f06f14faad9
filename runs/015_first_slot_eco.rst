First slot reliabilities as a functional ECO
============================================

Release 1.1 reported the first slot after a clean history 4.3 dB (feedback off) and 4.7 dB (on)
above the SINR measured against the sent symbols at LOAD 39 (DR-26). Release 1.2 corrects the
codes of tiles without history by a signed drop from a new register, FIRST, and is made as an
ECO on release 1.1's routed database (run 20). This record covers the model study that set the
drop, the patch, and the ECO's layout runs. The ECO is not signed off yet; what is open is listed
at the end.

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

.. list-table:: release 1.2's ECO (run 22) against release 1.1 (run 20)
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO, run 22
   * - cells added, removed, moved, resized
     -
     - 777 (457 patch, 320 repair), 84 gates, 0, 0
   * - decap removed
     -
     - 470 cells, 11.8 pF (84 new cells on free sites)
   * - nets rerouted
     -
     - 1,458
   * - setup, slow (sign-off)
     - +0.149 ns
     - +0.186 ns
   * - hold, fast (sign-off)
     - +0.048 ns
     - +0.048 ns, the same path
   * - clk_core skew, slow with maximum RC (clock tree script)
     - 0.142 ns
     - 0.155 ns, over 0.150
   * - clk_core insertion, slow
     - 2.229 ns
     - 2.242 ns
   * - sign-off's clock skew
     - 0.137 ns
     - 0.147 ns
   * - power, fast corner
     - 72.67 mW
     - 72.87 mW
   * - IR drop, fast corner
     - 0.335%
     - 0.335%

On run 22 the four-state run, the decap capacitance check and the probe bench's BIST runs on the
final netlist pass; the clock tree script fails skew (0.1551 ns): six FIRST bits shared one
clock leaf, which became the tree's latest. The current density and scan shift scripts were not
run on it. Run 23 (scripts of 3cdb496) hangs one new register on a leaf; its repair rounds read
setup +0.185 ns and hold +0.048 ns, and the clock tree script reads 0.1501 ns, whose latest sink
is release 1.1's ``u_feedback.word1_high[17]``, 7.6 ps later than release 1.1's latest. That is
not yet traced; clock wires moved by the incremental router beside the rerouted nets are the
likely cause. The skew stays in ``signoff/pending``.

Not run for the ECO: the ``--release`` sign-off, ``make handoff`` and the timing model check,
the current density and scan shift scripts, and ``make signoff`` from a clean clone.
