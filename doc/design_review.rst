BRAGA-IRC design review
=======================

Before design work started, the plan was read against the BRAGA-IRC
requirements by readers who had no part in writing it, with the aim of
breaking it. Only faults that could be shown with a concrete failing case were
kept, and the plan was changed to fix each one. A second reading of the
revised plan gave DR-17 to DR-21. DR-22 records a change of the architecture
made after the first synthesis, with the argument that it keeps the function
and the runs that cover it. A third reading, of the arithmetic of the solver
and the reliabilities, gave DR-23 to DR-29, and the arithmetic was changed for
them. A fourth reading, of the plan of release 1.2 (the FIRST register, the
history flag and the ECO on release 1.1's routed database), gave DR-30 to
DR-42 before the patch was written. Two readings of release 1.3's power plan (clock
gating of quiet registers and a sparser free-running clock tree) gave PR-1 to
PR-6 and PR-7 to PR-14 before the RTL was changed. RP-1 records the register
port's change of release 1.3, found at the ports after release 1.2, and RP-2 a
reading of that change against the interface.

Severity S marks a fault that breaks function or a sign-off target, and minor
marks one that costs margin or leaves a gap in a budget. Testbench runs are
named as selected with ``+test``. All eleven runs pass on commit a220211 in
the sign-off's bench check, the ``cases`` run and its gain figure named for
DR-23 to DR-29 included. The model's check and study named there were run on
commit 2ecc55e.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - id
     - failing case
     - sev
     - fix, or reason for none
     - covered by
   * - DR-1
     - The residual covariance of a single tile has rank 2 (rank 3 when
       unpaired), because the two pilot residuals of a user are opposite.
       The first slot after a reset, a history clear or BIST, every tile at
       k = 0 and any noise-free tile give a zero or negative pivot, which the
       reciprocal square root cannot take.
     - S
     - A diagonal load (register LOAD) is added on the way into the solver
       and leaves the stored history alone. Every reciprocal square root
       operand is clamped at the smallest positive code.
     - Run ``noisefree`` (tiles with no noise or interference, each index
       twice), bit exact against the model. The model check fails on any pivot
       below the floor in any case but directed and loadzero, whose unusable
       tiles DR-23 covers.
   * - DR-2
     - The solver's 90 cycles counted only its arithmetic. Loading about 460
       bits of covariance and channel estimates and then unloading a 608-bit
       coefficient set in series takes 5 + 88 + 10 = 103 cycles, more than
       the 96 available.
     - S
     - The solver has an input register set, filled while the previous tile
       computes, and an output register set that a lane copies from. Channel
       estimates travel with the covariance. Both transfers fit inside the
       90-cycle interval.
     - Run ``workload``: tile interval of 96 or less (80 on commit 8111fd6),
       and no 30 tiles in steady state taking more than 30 x 90 + 45 cycles.
   * - DR-3
     - With the symbol ring full and the output held, the feedback unit
       stalls on lane 0's last RE. On release, lane 0 loads its next
       coefficient set and overwrites the feedback unit's copy of the lane's
       coefficients before that RE is cancelled.
     - S
     - A lane takes its next tile only after the feedback unit has retired
       the lane's last RE.
     - Run ``backpressure``, holding ``sym_ready`` low until the ring fills
       with every lane busy, then releasing it, matched to the model.
   * - DR-4
     - A BIST start written in the middle of a tile lowers ``smp_ready``
       at once. The tile never completes, the pipeline never drains, and the
       sample port stays blocked until a core reset.
     - S
     - The open tile is accepted in full, and ``smp_ready`` falls at the next
       tile boundary.
     - Run ``bist``, with the start written at every beat position of a tile
       under traffic. The tile's output matches, BIST passes and traffic
       resumes.
   * - DR-5
     - With framing by count alone, one lost beat (or one extra beat) shifts
       every later tile by one beat, and every tile is lost until a core
       reset.
     - S
     - A beat whose tag differs from the open tile's drops the partial tile,
       is counted, and opens a new tile with its own configuration sample.
     - Run ``errors``, checking ``ERRORS`` and every later tile.
   * - DR-6
     - A read that the core acknowledges just before ``rst_core_n`` falls is
       still completed on clk_cfg well into the reset, with reset-value
       data. A write completes the same way and is then cleared by the reset.
     - S
     - The first fix, an asynchronous clear of the clk_cfg acknowledge path
       by ``rst_core_n``, was replaced by the synchronized scheme of DR-17.
     - Run ``resets``, asserting ``rst_core_n`` in each cycle of a register
       read and of a write, checked against the rules of DR-17.
   * - DR-7
     - ``rst_cfg_n`` falls just before the clk_core edge that captures a
       table write. Address and data registers with a reset change inside
       the capture window, so the core can write another register such as
       CTRL. A zero-delay simulation shows only a harmless read of 0x0000.
     - S
     - Write enable, address and write data are held in registers with no
       reset that load only when a request starts. The clk_cfg reset lowers
       only the request level.
     - Clock-domain crossing check of the fields as a qualified crossing, and
       run ``resets`` asserting ``rst_cfg_n`` in each cycle of a write, after
       which only the written register may differ, holding its old or new
       value.
   * - DR-8
     - Hold into the covariance banks at the slow corner: a scan flop (0.34
       ns) and one delay cell (0.61 ns, less the derate) give 0.91 ns against
       the 1.05 ns required. The 900 repaired inputs left out about 1,100
       timed BIST inputs.
     - S
     - Two delay cells on each data and address input and one on each control
       input, in func and bist at both corners. Each collar builds BIST write
       data from two pattern bits and ties the BIST masks high, so one repair
       serves a whole net. About 2,200 delay cells are counted in the area.
     - Hold slack at slow and fast in func and bist in the first full
       sign-off run, with the delay cell count in its run record. Sign-off
       on the layout of commit b0d620e: hold +0.157 ns at slow and +0.047 ns
       at fast in func and bist, with 2,724 delay cells.
   * - DR-9
     - The 24-cycle 2x2 stage left out both users' inverse norms, and an
       iterative reciprocal square root needs 24 cycles for the three
       reciprocals alone. An unpaired tile's inverse norm has a zero operand.
     - minor
     - A pipelined reciprocal square root taking one operand a cycle. 1/det
       and both inverse norms are issued together, and the operand floor
       applies to them.
     - Solver unit vectors from the model and the tile interval of run
       ``workload``.
   * - DR-10
     - The latency sum of 362 cycles left out the two bank-gap stages and the
       coefficient load, about 14 cycles.
     - minor
     - The sum is itemized as 376 cycles in the specification.
     - Run ``latency``, compared with the itemized sum (359 on commit
       8111fd6, against 376 planned).
   * - DR-11
     - The 2x2 MMSE estimate is biased, about 0.8 of the symbol at a whitened
       gain of 4. An outer 16-QAM point then lands at 2.4 against a threshold
       of 2, and wrong decisions are cancelled.
     - minor
     - Each user's MMSE bias was to be carried in the coefficient set to
       scale the slicer thresholds. DR-20 replaces this with unit-gain
       combining.
     - The model's symbol error rate study at the workload's SNR, with
       feedback off and on (specification, Verification). The threshold
       scheme was not run, since DR-20 replaced it.
   * - DR-12
     - The clk_cfg domain holds about 90 flops, a quarter of a clk_core
       chain, so eight chains balanced within 10% are impossible.
     - minor
     - Seven clk_core chains balanced within 10%, and one clk_cfg chain
       holding that domain's flops.
     - Floorplan and scan check in CI.
   * - DR-13
     - BIST enables held at 0 in func and at 1 in bist leave the enable
       registers' own paths to the collars and clock gates untimed, although
       they switch at 133 MHz.
     - minor
     - func leaves the BIST enables free, and only bist holds them.
     - Sign-off timing in func reports those paths.
   * - DR-14
     - A history clear that lands between a tile's covariance read and write
       lets the write set the valid bit again with pre-clear history. A CTRL
       write in the middle of a tile changes k or the feedback enable
       partway through it.
     - minor
     - The clear is applied between one tile's write and the next tile's
       read. k, the feedback enable and the load are sampled with the tile's
       configuration at its first beat.
     - Run ``regs``, with CTRL writes and history clears under traffic,
       matched to the model.
   * - DR-15
     - A 40 um bank gap has about 99 usable north-south tracks, too few for a
       96-bit bus with its controls and a clock branch.
     - minor
     - Each gap crossing is at most 48 bits, registered at both ends, and a
       data RE crosses in two beats.
     - Global route of the first placement with no overflow in the gaps.
       On the layout of commit b0d620e the router marks 256 gcells in the
       gaps over its adjusted capacity (475 in all), and detailed routing
       leaves no violation.
   * - DR-16
     - The centre of the north edge lies over tbuf1, which blocks Metal1 to
       Metal4, so clk_core and rst_core_n cannot enter there.
     - minor
     - clk_core and rst_core_n sit in the middle of the sample pin gap, where
       the clock trunk starts.
     - Pin side check in CI.
   * - DR-17
     - Clearing the clk_cfg acknowledge path asynchronously from
       ``rst_core_n`` can drop ``cfg_ack`` inside the master's setup window,
       or leave it high with zero data.
     - S
     - Fixed. ``rst_core_n`` is synchronized into clk_cfg and the handshake
       is cleared synchronously. An acknowledge already on its way may
       complete in the first two clk_cfg cycles with data read before the
       reset. The core's read-data holding register has no reset.
     - Run ``resets``, asserting ``rst_core_n`` in each clk_cfg cycle of a
       LOAD read and of a LOAD write, at 100 ns (the minimum) and 260 ns. An
       acknowledge may open no later than the second clk_cfg edge of the
       reset, a read returns the value from before the reset unless it
       completes after it, and a write holds only if it completes after the
       reset.
   * - DR-18
     - The order of the 12 beats of a tile was not defined, so the pilots
       and data REs could not be located.
     - S
     - Fixed. Beat n carries subcarrier n mod 4 of symbol n div 4, and the
       data REs leave the symbol port in the same order.
     - Every run that sends tiles (``workload``, ``mixed``, ``errors`` and
       the others), each output beat matched bit exactly to the model's
       framing of the same beats.
   * - DR-19
     - A BIST start with a partial tile left and the input idle never starts
       BIST, because the tile never completes.
     - S
     - Fixed. While a BIST start is pending, a partial tile with no beat for
       256 cycles is dropped and counted in ``ERRORS.timeout_drops``.
     - Run ``bist``, which leaves a tile after 5 beats and then starts BIST.
       ``smp_ready`` must fall between 256 cycles after the request and 260
       after the acknowledge, BIST must pass and ``timeout_drops`` must read
       1. The same partial tile left idle for 1,000 cycles without a start
       stays open and completes.
   * - DR-20
     - With feedback off the soft symbols had an unknown gain, since only the
       slicer thresholds carried the MMSE bias.
     - S
     - Fixed. Both feedback settings give unit gain. The solver folds the MMSE
       bias correction into the combining coefficients, so the slicer uses
       nominal thresholds and the lane output is already unbiased.
     - Runs ``regs`` (fbwindow case, feedback switched under traffic, both
       settings) and ``mixed`` (feedback off), bit exact against the model.
       The gain is measured by the model's error rate study and, from the
       sent symbols, by runs ``workload`` and ``cases`` (see DR-28).
   * - DR-21
     - The diagonal load of DR-1 had no register, so its value could be
       neither set nor verified.
     - minor
     - Fixed. LOAD at 0x0018, 16 bits in covariance code units, reset 8,
       sampled with k at a tile's first beat.
     - Run ``regs`` reads LOAD's reset value, writes all ones and the upper
       half alone, and reads it again after a core reset. Runs ``noisefree``
       (load 8) and ``workload`` (load 39) apply it, bit exact against the
       model. Run ``regs`` also writes LOAD under traffic (loadwindow
       case), once with the input held inside a tile and once with it
       running. Each tile must match the model's output for the LOAD
       sampled at its first beat, the old value if that beat came before
       the request and the new one if it came after the acknowledge, and
       no tile may have the old value after one with the new.
   * - DR-22
     - After the first synthesis the feedback unit took 15,855 cells, more
       than a lane. As planned it kept each lane's whitened channels w0 and
       w1 (288 bits a lane), took the whitened data of every RE from the
       lane, cancelled the other user's decision from it and applied the
       matched filter again.
     - minor
     - Fixed. The feedback unit cancels after the matched filter, through
       the Gram matrix, as ``z_u - g_uo d_o``. This is the same arithmetic
       as cancelling on the whitened data, because
       ``w_u^H (Y - w_o d_o) = z_u - g_uo d_o``, and in fixed point the two
       differ only in rounding. Lanes pass z0 and z1 (complex, 24 bits) with
       s0 and s1, the solver adds g01 to the coefficient set, and the
       feedback unit keeps for each lane only g01, the inverse norms,
       reliabilities, constellations, paired, fb_en and the sequence
       number. It now takes 4,582 cells.
     - Runs ``workload`` (every tile paired, 16-QAM, feedback on), ``mixed``
       (unpaired tiles, mixed constellations, feedback off) and ``regs`` on
       the fbwindow case (both settings), bit exact against the model on
       commit 8111fd6. The model's check
       compares the soft symbols with a floating-point computation of the
       same cancellation (worst error 1.2% against a limit of 2%) and checks
       the 35-bit width of the regeneration product. The error rate study
       moved by at most 0.0002 with feedback on.
   * - DR-23
     - A paired tile at LOAD 8 with a QPSK interferer of about 1,100 LSB
       whose symbol changes between beats 0 and 11 and between 3 and 8, on
       antennas 10 degrees apart. Covariance entries near 37,800 saturate one
       by one, the record turns indefinite, the clamped pivots give
       reciprocals near 1, and both users read the highest reliability on
       meaningless symbols. The record is stored and stays indefinite for
       about 15 slots at k = 2. LOAD 0 at k = 0 gives the same outcome.
     - S
     - Fixed. A limited record is flagged and not kept. A tile whose record
       was limited, whose pivot before the floor is 0 or less, or whose
       whitened channels or Gram values were limited is unusable, with
       rows, inverse norms and reliabilities 0 for both users and either
       setting. LOAD 0 acts as 1. One common shift of the record was not
       adopted, because the flag makes the outcome defined at less cost.
     - Run ``cases``: directed case (the limited tile and 16 slots of its
       index at k = 2) and loadzero case (LOAD 0, k 0, a tile with a
       negative pivot and one unusable by its Gram matrix alone), both
       settings. The model's check asserts reliability 0 and output 0
       wherever an operand fell below the floor or a tile or user is
       unusable.
   * - DR-24
     - With feedback on, the reliability g_uu / 16 ignored the other user's
       wrong decisions. At g00 = g11 = 1,152 and a correlation of 0.9 it read
       18.6 dB, while the cancelled output's SINR was near 9 dB, no better
       than feedback off. The overstatement grows with the correlation.
     - S
     - Fixed. The feedback-on reliability is
       1 / (16 / g_uu + ``|g01|^2`` MSE(d_o) / g_uu^2), less 1.5 dB like
       every code (see DR-26), with MSE(d_o) the decision error of the other
       user from a table of its feedback-off code and constellation, and a
       user is cancelled only where that beats its feedback-off code. The
       study meets its 1 dB bound in 81 of 84 groups, with both settings at
       every correlation. The 3 misses, at 18 to 22 dB by 1.05 to 1.32 dB,
       are listed and left open.
     - Model study, groups by code and correlation with feedback on and
       off (3 of 84 groups miss, listed). Model check, every feedback-on
       code at most 1 code above the one from the exact decision error
       (worst 0.73 above, up to 7.0 below). Run ``cases``: directed case,
       16-QAM pairs at correlations 0.90 (g near 1,152) and 0.95 (g near
       640), both settings. Their feedback-on codes (103 and 90) fall below
       the feedback-off ones (110 to 111 and 92 to 93), so none is
       cancelled. The users that are cancelled there have correlations of
       0.19 to 0.50.
   * - DR-25
     - The lane hold figures disagree: the latency table gives 218 cycles to
       the 8th RE plus 13 in the feedback unit, while Lanes and feedback
       counts about 220 until the last RE retires, so the lane limits would
       be about 77 and 116 cycles, not 74 and 110.
     - minor
     - No target is broken. The probe bench measures the hold from a lane's
       coefficient load to its release at 233 to 239 cycles in the workload
       run, longer than both counts, because the three lanes' REs queue for
       the shared feedback unit. The interval table now takes 236 cycles,
       giving lane limits of 118, 79 and 59 cycles for 2, 3 and 4 lanes.
     - Probe bench, run ``workload`` (``make probe-bench``, commit 174b8b8),
       which prints each lane's hold.
   * - DR-26
     - The reliabilities are right only when LOAD matches the noise. A
       record without history has rank 2, so at k = 0 or in the first slot
       after a clean history two directions are whitened by LOAD alone. LOAD
       8 against noise of 50 LSB overstated the SINR by up to 6.9 dB.
     - minor
     - LOAD is defined as the noise variance in covariance codes (39 for 50
       LSB), with a usable range of that value to twice it. No change of the
       arithmetic for LOAD. The study on commit f7e2405 found the
       reliabilities after the first slot 1.5 dB (feedback off) and 1.7 dB
       (on) high on average, mostly from the pilots' estimation noise, so
       every code now has 1.5 dB (6 codes) taken off as the estimation loss,
       and they come within 0.2 dB of the measured SINR on average. The first
       slot's reliabilities remain high, by 4.3 dB (feedback off) and 4.7 dB
       (on) at LOAD 39 and by 10.4 and 12.6 dB at LOAD 8. That overstatement
       stood as a stated limit in release 1.1. Release 1.2 corrects it: the
       codes of a tile without history take a signed drop from the FIRST
       register, one field for paired and one for unpaired tiles, after the
       cancel decision, so symbols are unchanged. At the specification's
       settings the first slot's reported SINR lies within 0.23 dB of the
       measured one at LOAD 39 and 78, paired and unpaired, with either
       feedback setting, over 64 first slots (DR-30 to DR-35 give its
       limits).
     - Model study, first slot by LOAD (1, 8, 39, 78) and groups after the
       first slot. Release 1.2: the patched model's study of the first slot
       after the drop; runs ``firstslot`` (the first slot's error, printed
       as a figure that the ECO's sign-off bounds at 1 dB) and ``cases``
       (freshmix, clearfresh, firstwindow, freshafter) on the patched
       copy.
   * - DR-27
     - The linear reliability code lost the low-SINR range. On an unpaired
       tile at g00 = 13 (-0.9 dB) feedback on read 0 and off read 1, and
       every user below 0 dB with feedback on read 0, although coded QPSK
       works there.
     - S
     - Fixed. A logarithmic code of 0.25 dB a step from -20 dB (code 0) to
       43.75 dB (code 255), from the logarithms of g and den through small
       tables. An unpaired user is never cancelled, so both settings give the
       same code.
     - Run ``cases``: directed case, unpaired tiles at g00 = 8, 13, 24 and
       4,077 (codes 62, 70, 81, 170), both settings. The model's check
       compares every code with the floating-point SINR less 1.5 dB (worst
       0.77 code).
   * - DR-28
     - The combining gain was not measured. The model's 0.945 to 0.969 comes
       from the channel estimates, and at 0.945 the 64-QAM decision margin
       falls from 40 codes to 25.
     - minor
     - The specification states a gain limit, 0.95 after the first slot and
       0.93 in it, caused by the pilots' estimation noise (about
       g / (g + 32)). Removing that share from g00 and g11 was not adopted.
       The reliabilities take the same loss off as 1.5 dB (see DR-26), and
       only the first slot's overstatement remains. Cases workload, fbwindow
       and qam64 carry the sent symbols (sent.hex).
     - Model study, gain of each user and setting at 16-QAM and 64-QAM
       (0.962 to 0.966 after the first slot, 0.945 to 0.951 in it). Runs
       ``workload`` and ``cases`` (qam64) print the mean gain from sent.hex,
       0.9598 to 0.9621 for both users and settings in ``cases``.
   * - DR-29
     - A negative den_u or g_uu = 0 reached the reciprocal square root with
       no defined result. A true G00 of 1.49 rounds to g00 = 1 beside
       g11 = 16,000 on parallel channels, so den0 is negative, and a small
       positive den0 gave a negative row shift that was limited to 0.
     - minor
     - Fixed. User u is unusable when den_u is 0 or less, g_uu is 0 or its
       row shift is negative. Its row, inverse norm and reliabilities are 0,
       and nobody is cancelled against it.
     - Run ``cases``: directed case, tiles with den0 = -5,007, with
       den0 = 124 (shift negative) and with g11 = 0, both settings.
   * - DR-30
     - The FIRST settings were given for a LOAD of 39 and 78 alone. The
       overstatement follows LOAD over the noise variance, so with noise of
       35 LSB RMS (variance 19) a LOAD of 39 is twice the noise, and the
       paired drop of 18 codes leaves the codes about 2.6 dB low. The drop
       also depends on the interference that two residuals miss.
     - S
     - The specification's table gives FIRST against LOAD over the noise
       variance, states that the noise must be known within about 24%, and
       states the interference of the study as the limit of validity. The
       claim that a decoder can weight every tile by its code alone was
       removed. With no interferer the paired first slot reads 4.4 to
       4.8 dB low after the drop, and with one 6 dB weaker 1.0 to 1.4 dB
       low; both are listed as limits.
     - Model study on the patched model: first slot after the drop at LOAD
       39 and 78, and the two validity points.
   * - DR-31
     - The ECO hangs each new flip-flop on the leaf of the nearest
       flip-flop. The 12 FIRST flip-flops share one nearest neighbour, so
       that leaf would reach 13 sinks against the library's fanout limit of
       8, and its other sinks would arrive later.
     - S
     - A leaf takes a new flip-flop only while it has fewer than 8 sinks,
       the nearest such leaf of the same gate (or of the free clk_core tree)
       being chosen.
     - Sign-off of the ECO's layout (fanout, clock slew, frozen clock tree),
       and the clock tree script on it.
   * - DR-32
     - The verification plan named no run for the new behaviour. With FIRST
       at 0 every run is blind to the order of the drop and the cancel
       decision, to a clear or BIST meeting a tile, to k = 0, to the clamp at
       255 and to the rule that code 0 stays 0.
     - S
     - Runs added: ``firstslot`` (the workload with FIRST at the LOAD 39
       setting), and cases freshmix, clearfresh, firstwindow and freshafter
       in ``cases``; FIRST in ``regs`` and after BIST in ``bist``.
     - Runs ``firstslot``, ``cases``, ``regs`` and ``bist`` on the patched
       copy; each new check seen failing on a patched RTL with the fault.
   * - DR-33
     - The drop of -6 for unpaired tiles at twice the noise was chosen by
       arithmetic and never run. Without the rule that code 0 stays 0, a
       raise would give an unusable user 1 a code of 6.
     - S
     - The patched model takes signed drops, keeps code 0 and clamps at
       255. Its study gives +0.01 dB for that row over 64 first slots.
     - Model study and model check (a fault without the code 0 rule fails
       it); case freshmix (user 1 under a negative drop).
   * - DR-34
     - One first slot scatters by about 0.4 dB, so a single slot misses
       1 dB in a few percent of cases, and the mean of the codes in dB lies
       above 1 / mean(1 / SINR) when the codes spread.
     - minor
     - The specification states the metric, 1 / mean(1 / SINR) of the codes
       against the measured SINR, judged over 64 first slots, and gives the
       single slot's spread. The study prints the plain mean code beside it.
     - Model study; the bench's first-slot figure on the workload's slot.
   * - DR-35
     - The study shows tiles with history reading low: unpaired tiles by
       2.2 dB at LOAD 39 and 4.0 dB at 78, paired tiles by 1.2 to 1.4 dB at
       78. The first slot corrected to its measured SINR then reads above
       the later slots.
     - minor
     - Listed as a limit, which release 1.1 already had and the ECO does not
       change. The claims that the first slot then reads as later slots do
       were removed.
     - Model study, later slots of paired and unpaired tiles.
   * - DR-36
     - The frozen table listed removed decap, removed gates and new
       flip-flops, while the ECO also adds gates, repair buffers, diodes and
       fill, and a repair that resizes a start cell would move it.
     - minor
     - The specification names every class. Added cells move no start cell,
       and the timing repair resizes no start cell.
     - Sign-off of the ECO (frozen, cells_moved goal).
   * - DR-37
     - The rule for FIRST written under traffic was stated by when the
       solver starts a tile, which the ports cannot see, and writing LOAD and
       FIRST while busy is 0 races with a tile's beat 0.
     - minor
     - Stated at the ports: a tile whose beat 0 follows the acknowledge
       takes the new value, one whose first output beat left before the
       request the old, either in between, in input order. Pairing LOAD and
       FIRST exactly needs ``enable`` at 0 and busy at 0.
     - Case firstwindow in ``cases``.
   * - DR-38
     - FIRST's 12 flip-flops load on a plain enable against the rule that
       groups of 8 or more are clock gated.
     - minor
     - Kept, and stated as an exception, so that the ECO adds no clock gate.
     - Sign-off of the ECO (frozen clock tree).
   * - DR-39
     - The 49th link bit exceeds the 48 bits of a bank gap crossing.
     - minor
     - The gap has about 99 tracks and the two links now take 97. Stated in
       Gaps and pins.
     - Sign-off routing check of the ECO's layout.
   * - DR-40
     - The ECO removes decap for every new cell, while the decap stage kept
       15% of each free run for ECO cells.
     - minor
     - A new cell takes a free site beside its target where there is one,
       and decap is removed only where there is none.
     - ECO run record (cells placed on free sites, decap removed).
   * - DR-41
     - Wording: a limited record was defined as a tile whose words are 0,
       which other unusable tiles also give; k was not said to be the
       tile's sampled k; FIRST returns to 0 after a core reset, which the
       start-up order did not say.
     - minor
     - Fixed in the interface.
     - Run ``regs`` (FIRST after a core reset).
   * - DR-42
     - If band A derived the flag live on beats 6 to 10, a history clear or
       the tile's own write-back could change it within the tile.
     - minor
     - No change needed: band A writes back only after the last beat, a
       clear acts at the next tile's start, and the flag reads the valid
       bit as the start sampled it. Stated in Covariance store.
     - Case clearfresh in ``cases`` (a clear requested mid-tile).
   * - PR-1
     - Sign-off's power needs routed and extracted nets, so it cannot judge
       a change at placement or global route, and the layout tool's power
       there has no clock tree, which holds 21 of the 77 mW. Clock gating
       would be judged without what it saves.
     - S
     - Each change is judged on a routed layout by sign-off's power check;
       the layout tool's power at global route only ranks candidates.
     - Sign-off power run of each kept change, in record 016's
       before-and-after table.
   * - PR-2
     - The whole run includes about 70 us of register writes with an idle
       datapath, so gating idle units lowers the figure without lowering the
       peak, and drop and current density would be judged below the peak.
       The interval prints 80 against a lane limit near 78.8, and the bench
       clock may run 1% slow.
     - S
     - The power is counted from 350 to 800 us of the workload (its steady
       state), release 1.2 is measured again in the same window as the
       baseline (77.35 mW), and the goals bound the interval (80) and the
       window; clk_core stays at 7.518 ns.
     - Baseline run on run 25's layout (record 016); goals in the
       configuration.
   * - PR-3
     - With the bench locked and its 12 runs fixed, a new enable that
       survives as a mutant has no better bench test, and the bars leave 2
       and 4 mutants to spare.
     - S
     - The mutant check runs on each kept change; a survivor gets a probe
       bench assertion; a missed bar stays open with its cause and the
       bench run that would catch it.
     - Mutant check of each change (record 016).
   * - PR-4
     - Sign-off reads one list of open items, so with both lists present
       every run stops, and a pending row could hide a failing bench run.
     - S
     - Open items stand in the bench's list alone, and a failing bench run
       is never listed, since a changed output is a fault.
     - Lock check in CI.
   * - PR-5
     - A power goal missed after three attempts would leave release 1.3
       unsigned while the views and notes at the HEAD describe it as the
       drop-in replacement.
     - S
     - On a miss the hand-off goes on from the best routed database, and
       the README and the integration notes say that release 1.3 is not
       signed off and that release 1.2 is the last signed-off release.
     - README and integration notes at the release.
   * - PR-6
     - Release 1.2's skew on sign-off's own slow extraction leaves 2.1 ps
       (0.1479 ns), not 3.3 ps; the floorplan check in CI fails outside the
       51 to 53% utilization band, so a listed utilization miss could not
       land; glitch power is not counted by sign-off.
     - minor
     - Figures corrected; utilization is held inside the band; a change
       aimed at glitches alone is outside what sign-off judges.
     - Floorplan check in CI; clock tree script on sign-off's extraction.
   * - PR-7
     - A gate shared by registers with different load conditions clocks all
       of them when one loads: with ring slots 0 to 7 of the symbol buffer
       on one gate, a write to slot 2 would change slot 5's count unless
       slot 5 keeps its own condition, and its tile would be read early or
       never. The solver's tile drop must load at step 0 and not with the
       input set, which can load from step 61 of the tile before.
     - S
     - A shared gate's enable is the OR of its registers' load conditions,
       and each register keeps its own load condition as a plain enable;
       the drop keeps its own condition. Stated in Release 1.3 power and
       in Scan and clock gating.
     - Runs backpressure, bistdrain, firstslot and cases; the lockstep
       comparison with release 1.2's RTL.
   * - PR-8
     - A register cleared synchronously, or one with no load condition
       (a counter that counts or clears every cycle), gated on its
       functional load alone keeps a stale value after a core reset or a
       clear: free slots lost after a reset mid-tile, or an idle count
       that drops a partial tile early.
     - S
     - A gate's enable is true in every cycle in which the next value can
       differ from the present one, synchronous clears and resets
       included; the table's gates open during the core reset as before.
     - Runs resets and bist; the lockstep comparison with random resets.
   * - PR-9
     - The plan did not say how release 1.3 is built: edited into release
       1.1's sources, release 1.2's ECO would no longer rebuild run 25;
       made as an ECO under release 1.2's frozen table, the clock tree
       changes would be barred.
     - S
     - The main sources carry release 1.2's function; release 1.3 is built
       from them by the flow at its commit, and release 1.2 rebuilds from
       its own commit. The outline, pins, taps, macro placement and grid
       come from scripts the changes leave alone, and the abstract is
       compared with release 1.2's shape for shape.
     - Release 1.2's rebuild from a clean worktree and the abstract
       comparison (record 016).
   * - PR-10
     - The planned savings sum to 11.2 to 14.2 mW against 11.6 needed, with
       PW-4 counted on a base that PW-1 already takes, PW-5 counted on
       leaves that PW-1 to PW-4 remove, and no new gate's cost; changes
       measured alone against release 1.2 double count, and the change a
       new layout alone makes is unknown.
     - minor
     - The changes are measured one after another, each on the layout of
       the one before, and an unchanged rebuild of release 1.2's sources
       measures the layout's own difference; a reserve is named.
     - Sign-off power after each step (record 016).
   * - PR-11
     - The copy rule read two ways, and larger regions take in the lanes'
       coefficient gates, whose gated trees set the insertion delay.
     - minor
     - One rule for every gate (600 um, 256 registers); the coefficient
       gates keep copies, as their registers span 2.3 mm. At the tree stage
       on release 1.2's sources the latency read 1.96 to 2.08 ns with it
       and 1.98 to 2.09 ns without. Run 28 then showed a copy whose region
       took registers of both bands placed across the bank row (skew 0.457
       ns), so regions are split at the bank rows.
     - Clock tree script at slow on each layout (run 36c: 0.1469 ns,
       2.416 ns); sign-off's clock gating checks.
   * - PR-12
     - Limiting leaf buffers to buf_2 and buf_4 leaves the balancing stages
       free to grow them again, and a weak leaf on a long wire slows most
       at the slow corner's capacitance, with 8 ps of skew margin left.
     - minor
     - The size limit was dropped: at the tree stage it raised the latency
       by 0.15 ns and the free-running buffers from 897 to 1,037. PW-5
       gathers leaves from 90 um instead, the last balancing pass times the
       tree at the slow corner's capacitance, and the macros' clock pins
       stay on the registers' tree.
     - Clock tree script at slow on each layout.
   * - PR-13
     - The locked bench compares transferred beats and register reads, so
       it would not see the output data change while ``sym_valid`` is low,
       and it accepts an interval up to 96 where release 1.3 must keep 80.
     - minor
     - A lockstep simulation of release 1.2's RTL and release 1.3's on every
       case, with random resets and back-pressure, compares every output
       port in every cycle; the interval goal is 80.
     - The lockstep script (record 016); the interval goal.
   * - PR-14
     - The clk_cfg chain of about 90 flip-flops was called a quarter of a
       clk_core chain; a clk_core chain holds about 2,240.
     - minor
     - Figure corrected in Scan and clock gating.
     - CI's floorplan and scan check.
   * - RP-1
     - A table read waited while the input's lookup held the table's one read
       port. A source that changes the tag on every beat raises a lookup in
       every cycle, so the read was acknowledged only when the stream ended
       (clk_cfg edge 597 against 8), and after ``rst_cfg_n`` the waiting read
       completed as the next transfer, whose own write was lost.
     - S
     - Every access is performed in the cycle after its capture, and the read
       port serves a table read first while the lookup is repeated a cycle
       later (specification, Registers and configuration table).
     - ``tableread`` and ``readabandon``, within ``regs`` and ``resets``;
       ``make lockstep``; the probe bench.
   * - RP-2
     - The interface gave 3 ``clk_core`` cycles for the acknowledge level to
       fall after ``rst_cfg_n``. With ``rst_cfg_n`` 1 ns after a read's start
       edge, once a core edge has caught the request, the access is performed
       and the level falls at the fourth edge, the fifth with a synchronizer
       that settles late.
     - minor
     - Figure corrected to at most 5 cycles, which 100 ns still covers.
     - ``resets`` and ``readabandon``.
