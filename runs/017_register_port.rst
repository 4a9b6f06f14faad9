Register port mend and the layouts of release 1.3
=================================================

A table read on the register port could wait without bound, and after ``rst_cfg_n`` the waiting
read completed as the next transfer. This record covers the cause, the mend, the runs that show
it, and the two layouts of the mended RTL, runs 42 and 43. Run 43 is release 1.3.

Cause
-----

The configuration table had one read multiplexer, which the input's lookup (the cycle after
each accepted beat 0) took first. A table read from the register port stayed in
``access_active`` while ``lookup_request`` was high. A source that changes the tag on every beat
makes every beat a beat 0, so ``lookup_request`` was high in every cycle of such a stream and the
read was acknowledged only when the stream ended. Nothing ended a waiting access when its
request level fell after ``rst_cfg_n``: the old read then completed when the lookups stopped,
raised the acknowledge level and loaded the read data for whatever request the clk_cfg side held
by then, and that request was never captured. On the RTL of fe57dc6 the bench's new runs read::

   BENCH FAIL tableread ... table read under tag changes: cfg_ack at clk_cfg edge 597 after the start, later than 8
   BENCH FAIL readabandon ... table read given up at clk_cfg edge 10: no cfg_ack by then
   BENCH FAIL readabandon ... the LOAD write that follows is acknowledged at clk_cfg edge 884 after the release, later than 13
   BENCH FAIL readabandon ... the LOAD write that follows returned cfg_rdata 0000001a
   BENCH FAIL readabandon ... read 0018 = 00000027, expected 00001234 (mask ffffffff)

Mend
----

Every register access is now performed in the clk_core cycle after its capture (commit
5d1dd2a). The table's read port serves a table read from the register port first, and a lookup
that meets it is repeated in the next cycle, so its entry joins the tile's descriptor a cycle
later, long before the tile is handed on. No access waits, so none can outlive its request level.
A second read multiplexer for the register port mended the same faults, but synthesized to 93,825
cells against the 93,000 that sign-off's size check allows (1.5 times the specification's
62,000); the held lookup gives 90,595 (sign-off's count 90,581).

With the mend both runs pass: the read under the stream is acknowledged at clk_cfg edge 3 (edge 4
for tile 230), and each LOAD write after a read given up at edges 0 to 8 is acknowledged 8 to 9
edges after the release with ``cfg_rdata`` 0 and reads back its value. The design check allows 12
bench runs, so ``tableread`` and ``readabandon`` also run as the last steps of ``regs`` and
``resets``, which puts them in sign-off's bench, mutants and coverage. The probe bench asserts
that an access lasts the one cycle after its capture, that a held lookup is repeated and its
entry reaches the descriptor, and that every lookup takes the entry at its address; it fails on
a copy whose held lookup is not repeated.

The lockstep comparison with release 1.2 now drives each design from its own register master and
starts every transfer for both in the same cycle. It accepts an earlier ``cfg_ack`` only on a
table read that waited for a lookup in release 1.2 and compares everything else as before::

   LOCKSTEP PASS: 24 runs (16 cases, 8 stress), 8845283 clk_core and 2659941 clk_cfg cycles compared,
   1175 transfers with the allowed earlier acknowledge (1 across a core reset) of 1411 table reads that
   waited in release 1.2, 527 tag-change streams, no other difference at any output port, seed 1

It fails on a STATUS read acknowledged a cycle late (6 mismatches), on a table read that returns
the lookup's entry (266) and on its planted symbol buffer fault.

A reading of the change against the interface by a reviewer who had no part in it found no
fault. Its own simulation of the register port and the input (three seeds, about 18,400 tiles,
45,000 reads and 8,700 held lookups each, 1,600 of them followed by a restart) found no
descriptor or read mismatch and no acknowledge later than the fifth edge, and it found 650
descriptor mismatches with the repeat removed. It also found the interface's figure of 3
``clk_core`` cycles for the acknowledge level to fall after ``rst_cfg_n`` too low: with the reset
1 ns after a read's start edge the level falls at the fourth edge, the fifth with a late
synchronizer. The figure now reads at most 5 (design review RP-2). Dropping ``~lookup_held`` from
``entry_pending`` changes nothing at the ports, because the stale entry is overwritten a cycle
later, so a mutant drawn there would survive as an equivalent one.

Run 42
------

Run 42 is the flow of fe57dc6 on the mended RTL (commit 5d1dd2a, 4 threads, about 30 minutes of
stages). Sign-off with ``--record`` gave SIGNOFF OPEN, 28 checks passed and the goals open on
power alone (68.02 mW against 65.74), setup +0.120 ns and hold +0.076 ns. Two of the project's
scripts failed:

- The abstract comparison with release 1.2's found 253 of the 293 signal pins moved (every cfg,
  smp and sym pin; outline and pin order kept). The pin placer had placed them from the new
  netlist, so the chip would have had to wire the block again.
- The clock tree script read clk_core at 0.1518 ns of skew and 2.5124 ns of insertion at the
  slow corner (limits 0.150 and 2.5). The latest sinks sat behind two gates at once
  (``clock_gate_copy_41`` in the estimator and a symbol buffer queue gate), where no single
  change narrows the spread, so the trim stage stopped after one step.

A pass that upsized buffers on the paths of sinks above 2.49 ns, scored by the delay removed above
that aim, took 27 steps on run 42's database without moving the latest arrival. The late gate's
feeding buffer (``clkbuf_leaf_0_clk_core_tap_wb_net``, buf_4 with 221 sinks) was the one change
that reached it, and one size up moved all 221 sinks 0.12 ns earlier, past the earliest sink.
The pass was not kept.

Run 43
------

The floorplan now places every pin at release 1.2's position from a table written from release
1.2's final DEF (``flow/pins.tsv``, ``flow/pin_positions.py``, commit 722b521). Run 43's
floorplan DEF holds the 293 signal pins exactly there, and its abstract passes the comparison with
release 1.2's.

Sign-off with ``--record`` at 722b521 gave SIGNOFF OPEN: 29 checks passed (lock, equiv, rtl,
gatesim, LVS and DRC on the kit's main rules among them), and the goals are open on power alone::

   OPEN  goals        5 of 6 items passed, 0 s
         fail power_mw: 69.121 (at most 65.74)
   SIGNOFF OPEN braga_irc (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, record

The project's scripts on run 43: the floorplan and scan check (chains of 2,243 to 2,244 and 81
flip-flops), utilization (52.30%), current density (18.3% on the worst Metal1 rail), scan shift,
the four-state run, decap capacitance, BIST with planted faults on the final netlist (4 of 4), the
timing model check (largest difference +0.016 ns), the abstract comparison with release 1.2's
(outline, 295 pins in the same order, 303 pin shapes equal) and every check's failing case pass.
The clock tree script fails on clk_core's skew at the slow corner::

   skew       clk_core  0.1839  0.15  fail  15743 sinks, u_solver.part0_high[23]$_DFF_P_/CLK to u_solver.sum_re_reg[37]$_DFF_P_/CLK
   insertion  clk_core  2.4665  2.5   pass  at u_solver.sum_re_reg[37]$_DFF_P_/CLK

``make power-corners`` gave 56.42 mW at the typical corner and 47.37 mW at the slow one, with
static drops of 0.348% and 0.359%. A clean clone of 182c3da rebuilt run 43's final DEF byte for
byte with ``make final`` (4 threads, about 12 minutes of stages).

Run 43 draws 1.1 mW more than run 42 from the same RTL: its combinational logic takes 27.93 mW
against 26.24, while its clock network (15.01 against 15.52 mW) and flip-flops (23.51 against
23.58) take less.

Before and after
----------------

.. list-table:: release 1.2 against the two layouts of the mended RTL (sign-off, fast corner power)
   :header-rows: 1

   * - figure
     - release 1.2 (run 25)
     - run 42
     - run 43 (release 1.3)
   * - power in the window 350 to 800 us (mW)
     - 77.35
     - 68.02
     - 69.12
   * - clock network, sequential, combinational, macros (mW)
     - 21.42, 26.99, 26.27, 2.67
     - 15.52, 23.58, 26.24, 2.67
     - 15.01, 23.51, 27.93, 2.67
   * - setup, hold (ns)
     - +0.187, +0.048
     - +0.120, +0.076
     - +0.108, +0.072
   * - static drop at the fast corner
     - 0.335%
     - 0.353%
     - 0.351%
   * - synthesized cells, cell area (um2)
     - 92,169, 1,987,860
     - 90,581, 1,973,439
     - 90,581, 1,998,191
   * - clk_core skew, insertion at the slow corner (ns)
     - 0.145, 2.231
     - 0.1518, 2.5124
     - 0.1839, 2.4665
   * - signal pins at release 1.2's position
     - 293
     - 40
     - 293

CI on a clean clone of b39c6d7 passed 10 of 10 steps in 1,841 s of steps, the function step
(lock, design, bench, mutants and coverage) taking 935 s and the probe bench 630 s.

Open items
----------

- The power goal, as in record 016, with run 43's figure in ``tb/pending``.
- The clock tree script's skew on run 43 (``tb/pending``): 0.1839 ns at the slow corner
  against 0.150, with insertion 2.4665 ns. The balancing passes left 636 sinks below 2.3166 ns
  (the latest less 0.150) on many branches, most behind the smallest leaf buffers, and the trim
  stage ends where no single change moves the earliest arrival. A pass that delayed every branch
  below that floor by itself (a buffer after its driver, or a smaller driver, whichever came
  nearest the floor without passing the latest sink) changed 716 branches on run 43's balanced
  database and narrowed the spread only to 0.1503 ns before routing, so it was not kept: 716 more
  clock buffers cost power that the open goal cannot spare, and the target was still missed.
- The interface gives the earliest start of a request held across ``rst_cfg_n`` but not the
  latest. The block starts it at the fifth ``clk_cfg`` edge after the release, and the bench
  allows the acknowledge by the thirteenth.
- After acknowledges that came apart, or a clk_cfg reset during a table read, the lockstep
  comparison waits until both designs are idle before the next transfer, so those transfers are
  not compared back to back. The lockstep bench reads release 1.2's internal register port
  signals by name.
- ``--release`` was not run: the open power goal bars it.
