BRAGA-IRC specification
=======================

BRAGA-IRC is the interference-rejection combiner of the base-station uplink.
It serves two 10 MHz 802.16e sectors with four receive antennas each, in which
collaborative spatial multiplexing lets two single-antenna users share every
PUSC subchannel. For each tile the block estimates both users' channels from
their pilots and the residual interference covariance from the pilot
residuals, smooths the covariance with the same tile's value from the previous
slot, whitens with the covariance's Cholesky factor, applies unbiased 2x2 MMSE
combining and one pass of successive cancellation, and returns soft symbols
with reliabilities for both users.

The block is one hardened partition, ``braga_irc``, in IHP SG13G2 at 133 MHz,
with 14 SRAM macros and about 90,000 standard cells. The 31,000 cells of the
plan were corrected to that figure after the first synthesis (see Size). What
is seen at its ports and registers is specified in the BRAGA-IRC interface.
Cell counts, cycle counts and the placed utilization given here were measured,
and each names the run or commit that made it. Power, the power grid and
timing after the clock tree are planning estimates until a run record replaces
them.

Workload
--------

A sector has 210 tiles in each slot of three OFDMA symbols (102.86 us each, so
308.6 us a slot). Both sectors together give 420 tiles in 308.6 us, which is
one tile every 97.7 ``clk_core`` cycles at 133 MHz. The block is therefore
built to sustain one tile every 96 cycles. The peak workload has both sectors
loaded, every tile paired, 16-QAM for both users and feedback on. It is the
testbench's sustained run, and its activity sets the power for the grid.

Tile format and pilots
----------------------

A tile is 4 subcarriers by 3 symbols for each of the four antennas. The order
of its 12 beats, the data RE numbering and the framing by tag are given in the
BRAGA-IRC interface, Sample port. The corners carry the pilots, and pilot
polarity is removed upstream, so a pilot is +1 at its nominal amplitude.

.. list-table::
   :header-rows: 1

   * - tile
     - user 0 pilots
     - user 1 pilots
     - silent
   * - paired
     - pattern A, beats 0 and 11
     - pattern B, beats 3 and 8
     - each user on the other's pilots
   * - unpaired
     - beats 0, 3, 8 and 11
     - none
     -

The channel of a user does not change across a tile, so the difference of its
two pilots holds noise and interference alone. These differences are the
residuals from which the covariance is formed (see Arithmetic). The 8 data
REs carry both users superposed.

Units and pipeline
------------------

Every unit runs on ``clk_core``. Tile-level transfers between units use
valid and ready, with the payload held while valid is high and ready is low.

.. list-table::
   :header-rows: 1
   :widths: 14 16 34 16 20

   * - unit
     - module
     - job
     - planned, clk_core cycles
     - measured, clk_core cycles
   * - input
     - ``irc_input``
     - skid buffer, framing by tag and count, configuration sample, tile buffer
       writes, slot allocation, sequence numbers, pilot capture, in-flight
       count, BIST drain and the partial-tile time-out
     - 12 beats a tile
     - 12 beats a tile
   * - tile buffer
     - ``irc_tile_buffer``
     - four two-port macros, 16 slots with a free list, round-robin read
       arbitration among the lanes, one read a cycle
     - one 48-bit half RE a cycle
     - one 48-bit half RE a cycle
   * - estimator
     - ``irc_estimator``
     - channel estimates of both users and the residual covariance of the tile
     - 16 after the tile's last beat
     - 20 paired and 28 unpaired from ``pil_valid`` to ``est_valid``, and a
       tile every 20 or 28 cycles
   * - covariance store
     - ``irc_cov_store``
     - eight single-port banks, 420 valid bits, read, smooth and write back one
       tile at a time, history clear between tiles
     - 12 a tile, and 2 for each bank-gap crossing
     - 13 from ``est_valid`` to ``cs_valid``, crossing included
   * - solver
     - ``irc_solver``, ``irc_rsqrt``, ``irc_reliability``
     - diagonal load, Cholesky factor, whitened channels, Gram matrix, unbiased
       combining rows, inverse norms, unusable tiles and users, reliability codes
       and cancel flags
     - 90 latency, 90 interval
     - 72 latency (83 back to back), 73 interval
   * - lanes
     - ``irc_lane``, ``LANES`` copies
     - whitening of each data RE, matched filter and unbiased 2x2 MMSE
       combining
     - 10 to load a coefficient set, 224 a tile
     - 1 to load, 26 an RE, 220 a tile
   * - feedback
     - ``irc_feedback``
     - slicing, regeneration and cancellation after the matched filter,
       rescaling, reliability, symbol buffer writes
     - 10 an RE, 12 latency
     - 8 an RE, 13 latency
   * - symbol buffer
     - ``irc_symbol_buffer``
     - two two-port macros holding a ring of 32 tiles, tag store, in-order
       output through a skid buffer
     - 8 beats a tile
     - 8 beats a tile
   * - registers
     - ``irc_regs``
     - register port and handshake, registers, configuration table with one
       read port, error counters
     -
     -
   * - memory BIST
     - ``irc_mbist``, ``irc_mbist_collar``
     - March C- sequencer, and the collar in each macro wrapper
     -
     -

The measured figures come from the units' own tests on the model's vectors
at the commits that built them (estimator 0731467, covariance store 1022a12,
solver c772a0a and a576220, lane aa25dae, feedback c54847a), and agree with
the handshakes seen in the latency run (see Latency). A lane's 220 cycles run
from its coefficient load until the feedback unit has retired its last RE
(218 to 222), so they include the feedback unit's latency for that RE.

Tile descriptor
~~~~~~~~~~~~~~~

A descriptor of 46 bits travels with each tile from the input to the symbol
buffer. Fields are packed from the least significant bit in the order of the
table.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - slot
     - [3:0]
     - tile buffer slot
   * - index
     - [11:4]
     - tile index
   * - sector
     - [12]
     - sector
   * - pass
     - [15:13]
     - ``smp_tag[11:9]``
   * - paired
     - [16]
     - from the configuration table
   * - con0, con1
     - [18:17], [20:19]
     - constellations
   * - fb_en
     - [21]
     - ``CTRL.fb_en`` at beat 0
   * - k
     - [24:22]
     - ``CTRL.k`` at beat 0
   * - load
     - [40:25]
     - ``LOAD`` at beat 0
   * - seq
     - [45:41]
     - sequence number mod 32, given at completion in input order

Input and tile buffer
~~~~~~~~~~~~~~~~~~~~~

The input writes beat n of the tile in slot s to word 16s + n of each
antenna's tile buffer macro, and copies the four pilot beats (4 x 96 bits)
into registers, which it hands to the estimator with the descriptor. A slot is
taken from the free list at a tile's beat 0 and returned by the lane after its
last read, or at once if the tile is dropped. At most 32 tiles may be between
completion at the input and their last output beat, which is the size of the
output ring. A lane asks the tile buffer for (slot, beat) and gets the 96-bit
data RE back as two 48-bit beats, antennas 0 and 1 first, with a fixed
latency and tagged with the lane number.

Covariance store
~~~~~~~~~~~~~~~~

The store handles one tile at a time. It reads the tile's four words from the
sector's banks, smooths them against the new covariance when the valid bit is
set (or takes the new covariance when it is not), writes the result back, sets
the valid bit and forwards the smoothed record and the channel estimates to the
solver. When the estimator limited any value of the new record, the record is
forwarded as usual but written back with R00 = -32768, a value that no record
can hold since the diagonal is never negative. The next tile of that sector
and index reads the mark and takes its own new record alone, as if the valid
bit were clear, so a limited record never enters the smoothing. The mark costs
one multiplexer on a bank word, where clearing one of the 420 valid bits would
need one on every bit. The next tile's read starts only after this write, so
two tiles with the same sector and index see each other's update. A pending history clear is
applied in the gap between one tile's write and the next tile's read.

The store also tells the solver whether the tile's record has history. A tile
is without history when its record is R_new alone: its valid bit was clear,
its stored record carried the mark, or its k is 0. That covers the first slot
after a core reset, a BIST run or a history clear, the tile after a limited
one of the same sector and index, and every tile at k = 0. The band that
smooths the tile decides the flag from the same signals that switch its
smoothing off.

The store is split by sector. The half for sector 0 sits in band A beside
banks 0 to 3 and the half for sector 1 in band B beside banks 4 to 7. The
link from band A to band B is 49 bits a beat, registered at both ends, and
crosses a bank gap. Every tile crosses it once, as 11 beats that carry the
descriptor and clear flag, the channel estimates and the covariance record in
bits 0 to 47. Bit 48 carries a sector 0 tile's history flag on beats 6 to 10,
once the banks' read data is in the wrappers' registers, and band B takes it
with the last beat. Band A writes the record back only after the last beat,
and a pending history clear acts at the next tile's start, so the flag reads
the valid bit as the tile's start sampled it and the mark that the tile
itself read. The extra bit takes one more of the bank gap's north to south
tracks (see Gaps and pins). Band B decides a sector 1 tile's flag itself, and holds
either with the record until the solver takes it. A
sector 0 tile is smoothed in band A before it crosses and a sector 1 tile in
band B as its beats arrive, so the record is valid for the solver, in band B,
13 cycles after the estimator's output for either sector. Data REs reach the lanes over a second 48-bit
link in two beats each. The lanes read 8 REs a tile, about 0.1 a cycle, so
the links are far from full.

Solver
~~~~~~

The solver is one serial loop, and it sets the block's interval. Column j of
the factor needs the reciprocal square root of its updated diagonal before
its other entries can be scaled. Row j of both whitened channels needs only
that value and the rows above, so the two forward substitutions run inside
the column loop, and the Gram matrix accumulates as the rows appear. The
reciprocal square root unit has four pipeline stages and takes one operand a
cycle, so the four operands of the 2x2 stage (den0, den1, g00 and g11) are
issued together. The reliability unit works inside the same steps with one
logarithm unit and one constant multiplier, and takes |g01|^2 from the
multiplier array at steps 51 and 52, which were free. Its codes and cancel
flags are final at the end of step 70, with the last row entry.

A tile takes 71 steps on one array of four multipliers, which does the
complex multiply-accumulates, the scaling, the wide 2x2 products and the
squares. The plan allowed 64 for the columns and 24 for the 2x2 stage.

The solver has an input register set that the store fills while the previous
tile computes, and an output register set from which a lane copies its
coefficient set in one cycle, so neither transfer adds to the interval. The
output set is also the working storage of the factor and both whitened
channels, so a tile starts only once a lane has taken the previous set. A
tile's set is valid 72 cycles after its transfer, and the interval is 73
cycles. The input set is read for the last time at step 32, but the next tile
is taken only from step 61, so a tile that arrives back to back waits in the
input set for at most 11 cycles and has a valid set 83 cycles after its
transfer, within the 90 of the plan.

Lanes and feedback
~~~~~~~~~~~~~~~~~~

Lanes take tiles in round-robin order. A lane copies the coefficient set
from the solver's output set in one cycle and reads the tile's 8 data REs.
For each RE it computes the whitened data, the matched-filter outputs z0 and
z1 and both users' unbiased estimates s0 and s1, in 26 cycles on one complex
multiply-accumulate unit of four 18 x 18 multipliers. It passes z0 and z1
(complex, 24 bits) and s0 and s1 (complex, 16 bits) to the feedback unit with
its lane number and data RE index.

The feedback unit is shared. It cancels each user's regenerated decision from
the other user's matched-filter output through the Gram matrix (see
Arithmetic, Feedback), so it needs neither the whitened data nor the whitened
channels. Its copy of each lane's set, loaded with the lane's coefficient
set, holds g01, the inverse norms and their shifts, the reliabilities, the
constellations, paired, each user's cancel flag (fb_en and the solver's cancel
flag) with the reliability already chosen for the setting, and the sequence
number. It takes an RE every 8 cycles and writes it to the symbol buffer 13
cycles later. A lane is free for its next tile only when the feedback unit has
retired the lane's last RE. The plan counted 8 x 26 + 13 = 220 cycles a
tile for that hold, but the probe bench measures 233 to 239 from a lane's
coefficient load to its release in the workload run (means 239, 236 and 234
for lanes 0 to 2, on commit a220211), since the REs of the three lanes queue
for the shared feedback unit. The table below uses the measured 236. No unit
but the store reads the covariance banks.

.. list-table:: tile interval by lane count
   :header-rows: 1

   * - ``LANES``
     - lane limit (236 / LANES)
     - solver limit
     - interval
     - requirement
   * - 2
     - 118
     - 73
     - 118
     - 144, one sector
   * - 3
     - 79
     - 73
     - 79, and 80 measured by the workload run
     - 96, both sectors
   * - 4
     - 59
     - 73
     - 73
     - the solver is the limit

The plan had a lane limit of 82 and a solver limit of 90 at three lanes. Both
came out shorter and now nearly meet. The workload run measures 80 cycles
(sign-off bench run on commit a220211, as on commits 8111fd6 and aa01f04),
which leaves 16 of the 96 in hand.

Size
~~~~

``LANES`` is 3. The plan sized the block at about 31,000 cells, and its rule
was to set ``LANES`` within 2 to 4 after the first synthesis to come nearest
that figure while the workload still holds 96 cycles a tile, or else to keep
3 lanes and correct the planned size. Synthesis of the whole design for each
lane count (``make lanes``, commit 998ccb3, slow library, functional
constraints) gave the following.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - tile interval
   * - 2
     - 87,140
     - 110, the lane limit, over 96
   * - 3
     - 99,342
     - 80, measured by the workload run
   * - 4
     - 112,281
     - 73, the solver limit

Two lanes come nearest 31,000 cells but cannot hold 96 cycles a tile, so
``LANES`` stays at 3 and the planned size is corrected to the measured one.
The estimator was then halved (two units of two squarers, commit 0731467) and
the configuration table's two 420-entry read multiplexers were shared (commit
703d067), neither with any change of function. Synthesis at three lanes after
these changes (``make lanes BUILD=build/sizing2 LANE_COUNTS=3``, commit
419d7e1) gives 90,073 cells, the 14 macros and 2,519 buffers and ties among
them. That is the size of the block.

.. list-table:: cells by unit, each synthesized alone at 7.518 ns
   :header-rows: 1

   * - unit
     - cells
     - source
   * - lane, each of 3
     - 11,293
     - commit 998ccb3
   * - solver and reciprocal square root
     - 21,426
     - commit 998ccb3
   * - estimator
     - about 7,000 (6,971), 14,429 before
     - commit 0731467
   * - covariance store with its 8 wrappers
     - 7,343
     - commit 998ccb3
   * - registers and configuration table
     - about 6,000 (5,944), 8,031 before
     - commit 703d067
   * - feedback
     - 4,582, and 15,855 when it cancelled on the whitened data
     - commit c54847a
   * - input, tile buffer, symbol buffer, BIST and top level
     - about 9,900
     - the difference from 90,073

The library has no full or half adder cells, so every adder is built from
simple gates and an 18 x 18 multiplier maps to about 1,200 cells. A lane's
four multipliers are thus about 4,800 of its 11,293 cells.

Latency
~~~~~~~

The latency from a tile's last accepted beat to its last output beat,
without contention, is the sum of the stage latencies. The plan budgeted 376
cycles against the 400 allowed. The measured column was read from the units'
handshakes in the latency run on commit 8111fd6, in which every tile enters
an empty block.

.. list-table::
   :header-rows: 1
   :widths: 52 16 32

   * - stage
     - planned
     - measured
   * - input and estimator, to the estimator's last step
     - 16
     - 19 paired, 27 unpaired
   * - covariance store with both bank-gap crossings, to the solver's
       transfer
     - 2 + 12 + 2 = 16
     - 16
   * - solver, to the coefficient load
     - 90
     - 73
   * - coefficient load and lane, to the 8th RE handed to the feedback unit
     - 10 + 224 = 234
     - 218
   * - feedback, last RE
     - 12
     - 13
   * - output, to the last beat leaving the symbol port
     - 8
     - 12
   * - total, against 400
     - 376
     - 351 paired, 359 unpaired

The latency run prints the worst tile, 360 cycles over 36 tiles that range
from 352 to 360 (sign-off bench run on commit a220211, with the reliability
unit; 359 on commit 8111fd6, one cycle apart from the itemized sum). Before
the estimator was halved it measured 348 (sign-off bench run on commit
aa01f04). The halved estimator takes 8 cycles more on a paired tile and 12
more on an unpaired one, and the latency stays 40 cycles inside the limit.

Arithmetic
----------

The bit-exact arithmetic is defined by the reference model
(``model/irc_arith.py``). This section states the same formats and steps.
Every value is an integer code, complex values are pairs of codes, and the
RTL must give the same integers. Formulas are written as in the model, with
``>>`` an arithmetic shift right, ``conj`` the complex conjugate and ``|z|^2``
the exact squared magnitude.

Conventions
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - operation
     - definition
   * - ``rnd(x, n)``
     - ``(x + 2^(n-1)) >> n`` for n of 1 or more, so halves round toward plus
       infinity, and ``x << -n`` for n of 0 or less
   * - ``sat(x, w)``
     - x limited to the signed w-bit range
   * - ``usat(x, w)``
     - x limited to 0 to 2^w - 1
   * - complex ``rnd`` and ``sat``
     - applied to each part

Apart from these, some steps truncate on purpose, by a shift right without
rounding: the smoothing step, the normalized mantissa and table index of the
reciprocal square root, the 7-bit mantissa of the logarithm, and the table
indexes of the logarithmic sum and of the decision error. Every other sum and
product is exact, so the RTL may add in any order.

Scales
~~~~~~

Let P be the pilot's nominal amplitude in sample codes and x a symbol relative
to it, so that a point of a unit-power constellation has x of magnitude near 1.

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - quantity
     - bits
     - code
   * - sample I, Q
     - 12
     - two's complement input
   * - channel estimate h0, h1
     - 14, complex
     - 4 P times the channel
   * - covariance entry
     - 16
     - R / 64, with R the residual covariance in sample codes squared
   * - diagonal load (LOAD)
     - 16
     - the noise variance of one antenna as a covariance code, sigma^2 / 64
       with sigma^2 the complex noise variance of a sample in codes squared.
       0 acts as 1
   * - factor L, below the diagonal
     - 16, complex
     - Q.6 in covariance codes
   * - reciprocal of a pivot
     - 16 + 5
     - mantissa y and exponent k, value ``y 2^(k-38)``
   * - whitened channel w0, w1
     - 18, complex
     - ``2 L^-1 h``, which is 64 P times the channel whitened in sample units
   * - whitened data Y
     - 18, complex
     - ``8 L^-1 y``, on the same scale, so ``Y = w0 x0 + w1 x1 + noise``
   * - Gram g00, g11
     - 24, unsigned
     - sum of ``|w|^2`` over 2^8
   * - Gram g01
     - 25, complex
     - sum of ``conj(w0) w1`` over 2^8
   * - combining mantissas
     - 16, complex
     - with a right shift t of 0 to 63 for each user
   * - matched output z
     - 24, complex
     - sum of ``conj(w) Y`` over 2^8
   * - estimate s0, s1
     - 16, complex
     - Q.8, 256 x
   * - inverse norm
     - 16 + 6
     - mantissa and right shift, 256 / g
   * - cancelled matched output
     - 24, complex
     - as z
   * - soft symbol I, Q
     - 12
     - Q.8, 256 x, so -8 to +8
   * - reliability
     - 8, unsigned
     - SINR of the symbol sent, 0.25 dB a step with code 80 at 0 dB, so code c
       stands for (c - 80) / 4 dB. It is the SINR that the coefficients give
       less 1.5 dB, the loss from estimating each channel from two pilot
       pairs. 0 stands for -20 dB or less and for a user without an estimate,
       255 for 43.75 dB or more

The whitened noise in Y has a complex variance of 4096 on each antenna, so the
noise in z has covariance 16 G, with G the Gram matrix. With symbols of unit
power, 16 is therefore the constant of the MMSE and reliability steps below.
That holds when the factor whitens with the true covariance of noise and
interference, so LOAD must stand for the noise.

LOAD is set to the noise variance of one antenna in covariance codes. Noise of
50 LSB RMS, as in the workload, is 2,500 codes squared and a LOAD of 39. The
reset value 8 stands for 23 LSB RMS. Once a record has history it holds the
noise as well, and the load adds to it. The reliabilities are then within
0.2 dB of the SINR measured against the sent symbols on average (see Gain and
accuracy). A record without history has rank 2 when paired (rank 3 when
unpaired), so in the first slot after a reset, BIST or a history clear, and in
every slot at k = 0, the other directions are whitened by LOAD alone. A LOAD
below the noise then makes the reliabilities of those tiles overstate the SINR
further. The usable range is the noise variance to twice it, 39 to 78 in the
workload. The register takes 0 to 65535, and 0 acts as 1.

.. list-table:: first slot after a clean history, 16-QAM, noise variance 39 (see Model figures)
   :header-rows: 1

   * - LOAD
     - reported, feedback off
     - measured, feedback off
     - reported, feedback on
     - measured, feedback on
   * - 1 (and 0)
     - 26.1 dB
     - 6.1 dB
     - 31.2 dB
     - 6.5 dB
   * - 8
     - 19.1 dB
     - 8.7 dB
     - 21.4 dB
     - 8.9 dB
   * - 39
     - 14.0 dB
     - 9.7 dB
     - 14.7 dB
     - 10.0 dB
   * - 78
     - 11.7 dB
     - 9.8 dB
     - 12.0 dB
     - 10.0 dB

Even at the noise variance the first slot's reliabilities are 4.3 dB (feedback
off) and 4.7 dB (on) high, because two residuals give a poor estimate of the
interference (with a QPSK interferer, neither residual holds it in one tile of
16). An unpaired tile's record has three residuals, and its first slot reads
about 1.0 dB high at a LOAD of 39 and 1.5 dB low at 78. From release 1.2 the
FIRST register corrects the codes of tiles without history (see First slot).
The overstatement follows the ratio of LOAD to the noise variance, so FIRST
is set with LOAD as follows.

.. list-table:: FIRST against LOAD over the noise variance
   :header-rows: 1

   * - LOAD
     - ``drop_paired``
     - ``drop_unpaired``
     - FIRST
   * - the noise variance (39 in the workload)
     - 18 (4.5 dB)
     - 4 (1.0 dB)
     - 0x00000412
   * - twice the noise variance (78)
     - 8 (2.0 dB)
     - -6 (-1.5 dB)
     - 0x00003A08

With these settings the first slot's reported SINR, 1 / mean(1 / SINR) of
its codes, lies within 1 dB of the SINR measured against the sent symbols
for paired and unpaired tiles and either feedback setting, on average over
64 first slots of the workload's channel (see Model figures). A single first
slot of 420 tiles scatters about that mean by 0.4 dB (one standard
deviation). Each field falls by about 10 codes when LOAD doubles against the
noise, so holding 1 dB needs the noise variance known within about 24%. The
settings were measured with the workload's interference (a QPSK interferer
14 dB above the noise), and the drop needed depends on how much of the
interference two residuals miss.

Reciprocal square root
~~~~~~~~~~~~~~~~~~~~~~

The operand x is first limited to 1 to 2^48 - 1, which is the floor of every
pivot and 2x2 operand. With k half the count of leading zeros of x in 48 bits,
rounded down (0 to 23), the normalized value ``x << 2k`` has its top bit at
bit 47 or 46. Its bits 47 to 32 form u, which stands for m = u / 2^16 in 0.25
to 1. A table of 48 entries indexed by ``i = u >> 10`` (16 to 63) gives the
seed ``y0 = round(2^14 sqrt(128 / (2i + 1)))``, which is 2^14 / sqrt(m) at the
middle of the entry's interval (16448 to 32268). One Newton step follows.

.. list-table::
   :header-rows: 1

   * - step
     - formula
   * - square of the seed
     - ``p = rnd(y0 y0, 14)``
   * - times the mantissa
     - ``q = rnd(p u, 16)``
   * - correction
     - ``w = 3 2^14 - q``
   * - result
     - ``y = usat(rnd(y0 w, 15), 16)``

The result is ``1 / sqrt(x) = y 2^(k-38)``. The seed's relative error is at
most about 1.5% (at m = 0.25), so after the Newton step the error is about
1.5 x 0.015^2, or 4 x 10^-4, plus rounding. The unit has four pipeline stages
for the normalization, the table and the three products, and takes one
operand a cycle.

Estimator
~~~~~~~~~

With y_b the four antennas' samples of pilot beat b, the estimator forms on
each antenna the pilot sums ``a = y0 + y11`` and ``b = y3 + y8``, the
residuals ``r0 = y0 - y11`` and ``r1 = y3 - y8``, and ``d = a - b``.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * -
     - paired
     - unpaired
   * - h0
     - ``2 a``
     - ``a + b``
   * - h1
     - ``2 b``
     - 0
   * - entry (i, j), i >= j
     - ``sat(rnd(S, 10), 16)``, with ``S = 4 (r0_i conj(r0_j) + r1_i conj(r1_j))``
     - ``sat(rnd(43691 S, 25), 16)``, with ``S = 2 (r0_i conj(r0_j) + r1_i conj(r1_j)) + d_i conj(d_j)``

The residuals of a paired tile keep two degrees of freedom and those of an
unpaired tile three, so both sums S are 16 R (the unpaired one after the factor
4/3, which is 43691 / 2^15), and the shift of 10 gives the code R / 64. The
ten entries with i >= j are computed. The imaginary part of a diagonal entry
is exactly 0 and is not stored. The record is flagged as limited when ``sat``
changes any part of any entry. In a paired tile, a single-antenna interferer
of about 1,100 LSB whose symbol changes between beats 0 and 11 and between
beats 3 and 8 gives diagonal entries near 37,800, for example, and a limited
record is no longer positive semidefinite.

Covariance record and smoothing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A record is 16 values of 16 bits in four 64-bit words, one word in each bank
of the sector, with value e of a word at bits [16e+15:16e].

.. list-table::
   :header-rows: 1

   * - bank of sector s
     - value 0
     - value 1
     - value 2
     - value 3
   * - 4s
     - R00
     - R11
     - R22
     - R33
   * - 4s + 1
     - Re R10
     - Im R10
     - Re R20
     - Im R20
   * - 4s + 2
     - Re R30
     - Im R30
     - Re R21
     - Im R21
   * - 4s + 3
     - Re R31
     - Im R31
     - Re R32
     - Im R32

When the tile's valid bit is set, each value is smoothed as
``R = R_old + ((R_new - R_old) >> k)``, with k the tile's sampled ``CTRL.k``.
The result lies between R_old and R_new, so it needs no saturation. When the
valid bit is clear the record is R_new.

A limited R_new is not kept. The store hands the smoothed record to the
solver with the flag, which makes the tile unusable, and writes it back with
R00 marked as -32768, so the next tile of that sector and index takes its own
R_new alone, as with a clear valid bit (see Covariance store).

Cholesky factor
~~~~~~~~~~~~~~~

The multiply by a reciprocal is one shared operation,
``scale(a, y, k, w) = sat(rnd(sat(rnd(a, 6), 24) y, 32 - k), w)``, which
multiplies a by ``1 / sqrt(D)`` through a 24-bit operand. For column
j = 0 to 3, with load the tile's sampled ``LOAD``, or 1 where ``LOAD`` is 0:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - value
     - formula
   * - pivot
     - ``D_j = (R_jj + load) 2^12 - sum over m < j of |L_jm|^2``
   * - reciprocal
     - ``(y_j, k_j) = rsqrt(max(D_j, 1))``
   * - entry i > j
     - ``L_ij = scale(R_ij 2^12 - sum over m < j of L_im conj(L_jm), y_j, k_j, 16)``, on each part

The diagonal of the factor itself is never formed. For a positive
semidefinite record the load keeps every pivot near ``load 2^12`` or more. A
pivot of 0 or less before the floor makes the tile unusable, and the floor only
keeps the reciprocal defined. An entry of L that reaches its limit always makes
a later pivot negative, since its square, about 1.07 x 10^9 or more, exceeds
the largest ``(R_ii + load) 2^12`` of about 4.03 x 10^8, so the factor needs no
flag of its own.

Whitening
~~~~~~~~~

Forward substitution with an input shift s gives, for j = 0 to 3,
``w_j = scale((v_j << s) - sum over m < j of L_jm w_m, y_j, k_j, 18)`` on each
part. The solver whitens h0 and h1 with s = 7, and a lane whitens a data RE
with s = 9, which puts both on the same scale.

Gram matrix and unbiased combining
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - value
     - formula
   * - g00, g11
     - ``usat(rnd(sum |w0|^2, 8), 24)``, ``usat(rnd(sum |w1|^2, 8), 24)``
   * - g01
     - ``sat(rnd(sum conj(w0) w1, 8), 25)`` on each part
   * - den0, den1
     - ``g00 (g11 + 16) - |g01|^2``, ``g11 (g00 + 16) - |g01|^2``, exact

The MMSE estimate ``(G + 16 I)^-1 z`` of user 0 has the gain den0 / det, with
det the determinant of G + 16 I. Dividing by that gain gives the unbiased
estimate ``s0 = ((g11 + 16) z0 - g01 z1) / den0``, and likewise
``s1 = ((g00 + 16) z1 - conj(g01) z0) / den1``. The bias correction is thus
folded into the combining coefficients, the lane output has unit gain, and
the slicer uses the nominal levels.

Four operands go to the reciprocal square root together: den0, den1, g00 and
g11, each limited to 1 to 2^48 - 1. For user 0 the row values
g11 + 16, -Re g01 and -Im g01 are multiplied by ``q0 = y^2`` of den0. With n
the bit length of the largest magnitude of the three products less 15 (at
least 0), each
mantissa is ``sat(rnd(product, n), 16)`` and the shift is
``t0 = 68 - 2k - n``, limited to 0 to 63, with k the exponent of den0. User 1
uses den1 with g00 + 16, -Re g01 and +Im g01, giving t1. A row scaled this way
is 2^8 / den, so the estimates come out in Q.8.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - value, user 0
     - formula (user 1 swaps the indexes)
   * - inverse norm
     - mantissa ``rnd(y^2, 15)`` of g00 and shift ``53 - 2k``, which is 256 / g00

Usable tiles and users
~~~~~~~~~~~~~~~~~~~~~~

A tile is unusable when its R_new was limited, when a pivot ``D_j`` is 0 or
less before the floor, when ``scale`` limited its 24-bit operand or its 18-bit
result for any part of w0 or w1, or when ``usat`` or ``sat`` changed g00, g11
or a part of g01. User u is unusable when the tile is, when ``den_u`` is 0 or
less, when ``g_uu`` is 0, or when its row shift ``68 - 2k - n`` is negative
before the limit to 0 to 63 (den0 positive but below about (g11 + 16) / 128,
for example). User 1 of an unpaired tile has g11 = 0 and is therefore
unusable.

An unusable user has a row of three zero mantissas, an inverse norm mantissa
of 0, both reliabilities 0 and cancel flag 0, and the other user's cancel flag
is 0 too, so nobody is cancelled against it. Its estimate is 0 and its output
word is 0 with either setting. The shifts keep their formulas. Parallel
channels with a weak user 0 give such a case, for example a true G00 of 1.38
that rounds to g00 = 1 with g11 = 16,003 and g01 = 145 - j, so that
den0 = 16,019 - 21,026 is negative.

Reliability
~~~~~~~~~~~

Reliabilities are computed in the logarithm domain, in steps of 1/64 of an
octave, with three tables that are generated from their formulas (the model's
``LOG_TABLE``, ``LOGSUM_TABLE`` and ``MSE_TABLE``). ``round`` is to the nearest
integer, halves up.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - value
     - formula
   * - ``log(x)``, x >= 1
     - ``64 n + LOG_TABLE[m]``, with n the bit length of x less 1 and m the 7
       bits below the top bit (``x << (7 - n)`` when n < 7). ``LOG_TABLE[m] =
       round(64 log2(1 + (2m + 1) / 256))`` for m = 0 to 127
   * - ``logsum(a, b)``
     - ``max(a, b) + LOGSUM_TABLE[|a - b| >> 2]`` for ``|a - b| < 512``, else
       ``max(a, b)``. ``LOGSUM_TABLE[i] = round(64 log2(1 + 2^(-(4i + 1.5) / 64)))``
       for i = 0 to 127
   * - ``code(L)``
     - ``usat(74 + rnd(3083 L, 14), 8)``, since 3083 / 2^14 is 4 x 10 log10(2)
       / 64 codes a step. 74 is the 0 dB code 80 less 6 codes (1.5 dB) for the
       channel estimation loss (see Gain and accuracy)
   * - ``MSE_TABLE[c][i]``
     - ``max(-2048, round(64 log2 E))``, with E the mean ``|x - d|^2`` of the
       slicer's decision d on x + n, for the points x of constellation c (0
       QPSK, 1 16-QAM, 2 64-QAM) with unit mean power, equally likely, and
       circular complex Gaussian noise n of variance 1 / S (1 / 2S on each
       axis), where
       ``S = 10^((i - 20.125) / 10)`` for i = 0 to 63. The levels are the exact
       ones, with thresholds midway, and E sums over both axes

With o the other user, the reliabilities of a usable user u are

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - value
     - formula
   * - feedback off
     - ``rel_off_u = code(log(den_u) - log(g_oo + 16) - 256)``
   * - feedback on
     - ``rel_on_u = code(-logsum(256 - log(g_uu), log(|g01|^2) - 2 log(g_uu) +
       MSE_TABLE[c_o][rel_off_o >> 2]))``, or ``code(log(g_uu) - 256)`` when
       g01 is 0, with ``c_o`` the other user's constellation (code 3 as 2)
   * - cancel flag
     - ``cancel_u = 1`` when user o is usable and ``rel_on_u >= rel_off_u``

The feedback-off code is den_u / (16 (g_oo + 16)), the SINR of the unbiased
estimate s_u, less 1.5 dB. The feedback-on code is
``1 / (16 / g_uu + |g01|^2 MSE(d_o) / g_uu^2)``, the SINR of the cancelled
output, less 1.5 dB, in which the other user's wrong decisions leave an error
of ``g_uo (x_o - d_o) / g_uu``. The decision error is looked up from the other
user's feedback-off code, which already has the loss taken off, at the low
end of its 1 dB bin, so it errs toward the larger error. A user is cancelled
only where that beats its own feedback-off code, and is otherwise sent as s_u
with ``rel_off_u``. An unpaired tile's user 0 therefore reads the same code
with either setting. Each step of the logarithms is within 0.05 dB. The
model's check finds every code within 1 code of the floating-point SINR of the
same formula less 1.5 dB (worst 0.77 code). Against the exact decision error
at the other user's SINR less 1.5 dB, every feedback-on code is at most 1 code
higher (worst 0.73) and up to 7.0 codes lower, because of the table's bins
(model's check on commit 2ecc55e).

A coefficient set holds the factor, the reciprocals, w0 and w1, g01, the
combining mantissas and shifts, the inverse norms, both pairs of reliabilities
and both cancel flags.

First slot
~~~~~~~~~~

A tile without history (see Covariance store) whitens with a record of two
residuals (three when unpaired) and LOAD, so its codes overstate the SINR
(see Scales). From release 1.2 the solver corrects them by a drop d, in
codes, which the FIRST register gives for paired and unpaired tiles
(``drop_paired`` and ``drop_unpaired``, two's complement, -32 to 31). At step 0
of a tile it loads ``tile_drop`` with the field that matches the tile's
paired bit when the tile is without history, and with 0 otherwise. Each of
the four codes c then enters the coefficient set as 0 when c is 0, and as
``min(max(c - tile_drop, 0), 255)`` otherwise. A positive drop lowers the
codes, and a negative one raises them, which unpaired tiles need at a LOAD of
twice the noise (see Scales).

The cancel flags and the decision-error lookup read the codes before the
drop. The cancel decision and every soft symbol are therefore exactly those
of release 1.1, and only the reliability byte of a tile without history
changes. With the drop taken first, two codes at or below it would both read
0 and cancel a user whose cancelled output is the worse one. The
decision-error lookup takes the other user's code of the same tile, which is
overstated by about as much as the user's own, and the drop is set on the
final code that the lookup helps to form.

A code of 0 stays 0, so it keeps its meaning (-20 dB or less, or no
estimate), and a lowered code that would pass below 0 is held at 0. An
unusable user keeps its word of 0. Tiles with history get the codes of
release 1.1 exactly, and so does every tile while FIRST is 0, its reset
value. FIRST is read when the solver starts the tile, not at beat 0 (see the
BRAGA-IRC interface, Concurrent requests).

Gain and accuracy
~~~~~~~~~~~~~~~~~

The combining is unbiased for the estimated channels, not for the true ones.
A user's channel estimate is the sum of its two pilots, whose noise has half
the variance of a data RE's, so the whitened estimate carries noise of about
4 x 2048 / 256 = 32 in units of g. g_uu thus exceeds the true value by about
32, and the mean gain of the output against the sent symbol is about
g_uu / (g_uu + 32), or 1 - 2 / SINR. The gain limit is 0.95 for each user and
either setting once the record has history, and 0.93 in the first slot after
a clean history, at the workload's SNR. The model study measures 0.962 to
0.966 after the first slot and 0.945 to 0.951 in it, for 16-QAM and 64-QAM.
At a gain of 0.96 the outer 64-QAM level of 277 arrives at 266 against the
threshold of 237, a margin of 29 codes instead of 40.

The same noise makes the SINR that the coefficients give too high. The error
of an estimate holds a term of x times the channel estimate's error, which
raises its power by up to half for a unit-power symbol (1.8 dB). Every code
therefore has 1.5 dB (6 codes) taken off for this estimation loss. Once a
record has history the study then measures the reliabilities within 0.2 dB of
the SINR measured against the sent symbols on average, with either setting
and constellation. In its groups up to 18 dB they lie between 0.65 dB below
and 0.48 dB above the measured SINR. From 18 to 22 dB every group reads 0.18
to 1.32 dB high, where the covariance's own estimation error adds, and three
of them miss the 1 dB that the study requires (see Model figures). The offset
is much the same with either setting and at every correlation of the two
users, so the feedback-on code does follow the other user's wrong decisions.
In the first slot the reliabilities are about 4.5 dB high before the drop of
release 1.2 (see Scales and First slot).

Lane
~~~~

For each data RE a lane whitens the four antennas' samples (s = 9) into Y and
forms

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - value
     - formula
   * - z0, z1
     - ``sat(rnd(sum conj(w0) Y, 8), 24)``, ``sat(rnd(sum conj(w1) Y, 8), 24)``
   * - s0
     - ``sat(rnd(m00 z0 + m01 z1, t0), 16)``
   * - s1
     - ``sat(rnd(m10 z0 + m11 z1, t1), 16)``

with m00 and m11 the real mantissas and m01 and m10 the complex ones of user
0's and user 1's row. The lane hands the matched pair z0, z1 and the
estimates s0, s1 to the feedback unit.

Feedback
~~~~~~~~

With feedback on, the choice is made for each user by its cancel flag (see
Reliability). A user whose flag is set has the other user's decision cancelled
and is sent with ``rel_on``. Any other user is sent as its estimate s_u with
``rel_off``, as with feedback off. Each user's estimate is sliced on each axis
to the level of the band that it falls in, and a value exactly on a threshold
goes to the upper band. Constellation code 3 is sliced as 64-QAM.

.. list-table::
   :header-rows: 1

   * - constellation
     - thresholds (Q.8)
     - levels (Q.8)
   * - QPSK
     - 0
     - -181, 181
   * - 16-QAM
     - -162, 0, 162
     - -243, -81, 81, 243
   * - 64-QAM
     - -237, -158, -79, 0, 79, 158, 237
     - -277, -198, -119, -40, 40, 119, 198, 277

The levels are 256 times 1/sqrt(2), {1, 3}/sqrt(10) and {1, 3, 5, 7}/sqrt(42),
rounded, with the thresholds midway. The other user is cancelled after the
matched filter, through the Gram matrix. With d0 and d1 the decisions:

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - value
     - formula
   * - cancelled, user 0
     - ``c0 = sat(z0 - rnd(g01 d1, 8), 24)``, each part rounded
   * - cancelled, user 1
     - ``c1 = sat(z1 - rnd(conj(g01) d0, 8), 24)``, each part rounded
   * - output
     - ``out_u = sat(rnd(c_u n_u, v_u), 16)``, with (n_u, v_u) the inverse norm

In exact arithmetic this equals cancelling on the whitened data and applying
the matched filter again, because ``w_u^H (Y - w_o d_o) = z_u - g_uo d_o``
with ``g_uo = w_u^H w_o`` for the other user o, and in fixed point the two
differ only in rounding. The scales agree, since z and g01 are both sums over
2^8 and d is Q.8. Both cancellations use the decisions
made from s0 and s1, so they are independent. With feedback off, out_u is
s_u for both users. The output word of a user is {reliability,
``sat(Q, 12)``, ``sat(I, 12)``} with the reliability of the output that it
holds. An unpaired tile has w1 = 0, so user 1 is unusable, user 0's cancel
flag is 0 and user 0 reads the same word with either setting, and user 1's
word is 0.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 26 8 52

   * - instance
     - macro
     - count
     - use and address
   * - tbuf0 to tbuf3
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 4
     - antenna a in tbuf a. Port A written by the input, port B read by the
       lanes. Word 16 slot + beat holds {8'b0, Q, I}. Words 12 to 15 of a slot
       are not used.
   * - cov0 to cov7
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 8
     - bank 4 sector + b holds word b of the covariance record at address
       equal to the tile index (0 to 209)
   * - sbuf0, sbuf1
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - user u in sbuf u. Port A written by the feedback unit, port B read by
       the output. Word 8 seq + data RE holds the output word.

Every macro sits behind a wrapper (``irc_sram_2p``, ``irc_sram_1p``) that ties
A_DLY and B_DLY to 1 and the byte masks high, carries the macro's BIST collar,
and registers the read data in flip-flops placed at the macro's pins. Read
data is valid in the second cycle after the read is sampled. At the slow
corner the macros give read data 5.15 to 5.40 ns after the clock, so the read
data goes straight into that register without logic in front.

The macros ask for up to 1.00 ns of hold on write data and 0.85 ns on address
at the slow corner (1.05 and 0.90 ns with the hold uncertainty) and 0.34 to
0.40 ns at the fast corner. A scan flop (0.34 ns clock to output) with one
sg13g2_dlygate4sd3_1 (0.61 ns, less 5% derate) falls short, so two delay cells
are planned on each data and address input and one on each control input, in
func and bist and at both corners, placed in the band in front of the pins.
With the BIST inputs this is about 2,200 delay cells (36,000 um2), included in
the area below.

No macro is cleared by a reset. A tile buffer slot is read only after it is
written, a covariance word only when its valid bit is set, and a symbol buffer
word only after the feedback unit has written it.

Registers and configuration table
---------------------------------

The registers, the table of 420 entries of 5 bits (flip-flops) and the error
counters are in the clk_core domain. Every register access is performed in the
clk_core cycle after its request is captured. The table has one read port,
which a table read from the register port takes in that cycle. The input's
lookup, in the cycle after a tile's beat 0, uses it otherwise. A lookup that
meets a table read is repeated in the next cycle, so its entry joins the tile's
descriptor a cycle later, long before the tile is handed on. Only the register
port's front end, about 90 flip-flops, is in the clk_cfg domain. The map, the handshake and the
outcome of colliding requests are given in the BRAGA-IRC interface.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - drives
   * - ``clk_core``
     - 7.518 ns (133 MHz)
     - datapath, macros, registers, configuration table, BIST
   * - ``clk_cfg``
     - 25 ns (40 MHz)
     - register port front end
   * - both, in shift
     - 40 ns (25 MHz)
     - scan shift

The two functional clocks are asynchronous. Setup uncertainty is 225 ps and
hold uncertainty 50 ps in every mode. Only the register port crosses between
them, through ``irc_sync`` (two flip-flops):

* the request level into clk_core,
* the acknowledge level into clk_cfg,
* ``rst_core_n`` into clk_cfg, assertion and release both synchronized.

The held write enable, address and write data, and the core's read-data
holding register, are qualified crossings. Each is loaded before the level
that announces it changes and holds until that level has returned, so it is
stable whenever the other side samples it.

Resets
------

What each reset does alone, as seen at the ports, and the minimum length of
4 ``clk_cfg`` cycles are given in the BRAGA-IRC interface, Resets. Each
domain's reset passes through ``irc_reset_sync``, which asserts at once and
releases after two edges of the domain's clock, and which ``test_mode``
bypasses so that scan controls the reset pins directly. Flip-flops that hold
control state are reset. Three groups take no reset by design: the register
port's holding registers (so a clk_cfg reset cannot change a request that
clk_core is carrying out), the core's read-data holding register (so an
acknowledge completing just after a core reset returns the pre-reset data),
and data registers that a reset valid flag qualifies.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - clocks
     - held
   * - func
     - clk_core 7.518 ns, clk_cfg 25 ns
     - ``scan_en`` 0, ``test_mode`` 0. The BIST enables are left free, so the
       paths from the BIST registers to the collars and clock gates are timed
       at 133 MHz too.
   * - bist
     - as func
     - ``scan_en`` 0, ``test_mode`` 0, BIST enables 1
   * - shift
     - both 40 ns
     - ``scan_en`` 1, ``test_mode`` 1

Test
----

Memory BIST
~~~~~~~~~~~

BIST is started from the register port (see the BRAGA-IRC interface, BIST).
Once the pipeline has drained, ``irc_mbist`` runs March C- on one macro at a
time, in the order tbuf0 to tbuf3, cov0 to cov7, sbuf0, sbuf1, so that BIST
power stays below the peak workload's.

.. list-table:: March C-, N = 256 words
   :header-rows: 1

   * - element
     - order
     - operations
   * - 1
     - up
     - w0
   * - 2
     - up
     - r0, w1
   * - 3
     - up
     - r1, w0
   * - 4
     - down
     - r0, w1
   * - 5
     - down
     - r1, w0
   * - 6
     - up
     - r0

That is 10N = 2,560 operations a macro. On a two-port macro port A writes and
port B reads, so a read and write pair takes two cycles. Each collar builds
the 32-bit or 64-bit background from two pattern bits (even and odd columns),
ties the BIST masks high and compares the read data with the expected pattern
bits two cycles after the read. A macro's fail flag is sticky until the next
start. The 14 macros take about 36,000 cycles (270 us), followed by the
clearing of the covariance valid bits.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

The design is fully scanned. The flow replaces every flip-flop with a scan
flip-flop after the floorplan and stitches the chains by location after a
first global placement. There are 7 chains on clk_core, balanced within 10%
of each other, and 1 chain on clk_cfg holding that domain's flip-flops
(about 90, under 5% of a clk_core chain of about 2,240, which is why it is
kept apart). No
chain ends on the first stage of a synchronizer. Shift runs at 25 MHz with
``scan_en`` and ``test_mode`` at 1, and ``scan_en`` gets its own buffer tree.

Every register group of 8 or more flip-flops that loads on an enable is
clocked through ``irc_clock_gate`` (sg13g2_slgcp_1), whose test enable is
``scan_en``. Smaller groups use a plain enable, or share a gate with other
registers of their unit that load on the same events, each keeping its own
load condition.

Floorplan
---------

The outline is a 4:1 strip, east to west, between the FFT to the north and the
channel decoder to the south. Sample pins are on the north edge, symbol pins
on the south edge, and the register port and test pins on the west edge.

Area
~~~~

Utilization here is the cell area of the scan netlist before clock tree and
repair, plus the macro area, over the core area. The plan put the cells after
scan at 0.66 mm2, which gave a core of 3,904 by 976 um. The synthesis of
commit 419d7e1 (see Size) has 1.486 mm2 of standard cells, of which 15,492
are flip-flops. The flow replaces each with its scan twin, which adds 14.5 um2
a flip-flop (sg13g2_sdfrbpq_1 is 63.50 um2 against 48.99 um2 for
sg13g2_dfrbpq_1), so the scan netlist has about 1.712 mm2. The macros are
6 x 702.83 x 136.97 um (96,267 um2 each) and 8 x 784.48 x 118.78 um
(93,181 um2 each), 1.323 mm2 together. At 52% the core is
(1.712 + 1.323) / 0.52 = 5.84 mm2, and at 4:1 that is about 4,830 by 1,210 um.

The placed trial of commit 998ccb3 agrees (see the run record of the first
placement). In the outline of 4937.8 by 1236.1 um (6.10 mm2) held from an
earlier trial it measured 50.1%, which is 3.06 mm2 of cells and macros, and
asks for 5.88 mm2, about 4,850 by 1,210 um, at 52%. That netlist still had
the larger estimator and the second table multiplexer. The hold delay cells
(about 2,200, 36,000 um2), the clock tree and repair are added after this
figure. The floorplan script computes the outline from the scan netlist's
cell area. The flow now holds it at 4832.16 by 1209.60 um (commit 0b85bcb),
because the current netlist gave only 49.8% in the trial's outline. At RTL
freeze the utilization check measures 52.20% in this outline (1.728 mm2 of
scan-netlist cells and 1.323 mm2 of macros), so the outline is frozen at
4832.16 by 1209.60 um, a die area of 5,844,981 um2. The clock tree, repair and
hold cells then add 15.6% of cell area, 56.8% of the core without fill.

Rows
~~~~

Macro pins are all on one long edge, on Metal2, with the data bits spread
over the whole width and address and control at the centre. The macros block
Metal1 to Metal4, so only Metal5 crosses them, and every macro faces its pins
to a logic band.

.. list-table:: rows, north to south
   :header-rows: 1
   :widths: 24 46 14 16

   * - row
     - contents
     - orientation
     - height, um
   * - north macro row
     - tbuf0, tbuf1, a gap of about 380 um for the sample pins, clk_core,
       rst_core_n and the input stage, tbuf2, tbuf3
     - R0, pins south
     - 136.97
   * - band A
     - input, tile buffer control, estimator, sector 0 half of the store
     -
     - 150, halos included
   * - upper bank row
     - cov0 to cov3
     - MX, pins north
     - 118.78
   * - hard blockage
     - back to back gap
     -
     - 20
   * - lower bank row
     - cov4 to cov7
     - R0, pins south
     - 118.78
   * - band B
     - sector 1 half of the store, solver, lanes, feedback, output stage
     -
     - the rest, about 528, halos included
   * - south macro row
     - sbuf0, a gap of about 400 um for the symbol pins and output stage,
       sbuf1
     - MX, pins north
     - 136.97

The macro rows and the blockage take 2 x 136.97 + 2 x 118.78 + 20 = 531.5 um
of the 1,210 um. Band A is held at 150 um between the north row and the upper
bank row, 110 um of it placeable inside the 20 um halos, and band B takes the
rest, about 528 um, or 488 um placeable. Band B is the larger because it
holds the solver, the lanes and the feedback unit. The rows are 3.78 um high,
so the core has 320 rows.

The west 560 um is open from edge to edge and holds the register port, the
configuration table and the reset logic, beside the west pins. East of it the
north row needs 4 x 702.83 + 380 + 2 x 40 = 3,271 um, the bank rows
4 x 784.48 + 3 x 40 = 3,258 um and the south row 2 x 702.83 + 400 = 1,806 um,
centred under the banks. The macro rows therefore end about 3,830 um from the
west edge. The east part of the strip beyond them, about 1,000 um, is open
from edge to edge and holds logic that does not fit in the bands.

Placement by unit
~~~~~~~~~~~~~~~~~

.. figure:: layout_units.png
   :width: 100%
   :alt: placed standard cells coloured by unit, with the register block in
         the west end and the three lanes east of the macro rows

   Placed standard cells by unit (``make picture-units`` on the placed layout
   of run 17, built by commit 81001a1). Each square of about 8 um shows the
   unit with the most cell area in it, and the scale is in um. A cell whose
   instance name carries a unit's name belongs to that unit. The 71,081 cells
   that synthesis numbered (of 107,799) take the unit of the registers that
   they feed, nearest first, or else of the logic that feeds them. Grey marks
   the 18,043 buffers and inverters that placement and repair added and the
   two reset synchronizers.

The register block takes the west 560 um. The floorplan places no macro there
and puts the register port, ``clk_cfg``, ``rst_cfg_n`` and the scan and test
pins on the west edge, so the register port and the configuration table (420
entries in 2,100 flip-flops) were placed beside those pins. The register block
has 99.9% of its cell area there, and it makes up 82% of the cell area west of
the macro rows (0.187 of 0.228 mm2). The rest is repair buffers and the west
end of the input, tile buffer, estimator and BIST logic, and both reset
synchronizers lie there too. Most of the BIST controller, which drives the
collars in all 14 macro wrappers, lies among the macro rows, not in the west
end.

The outline is set by the cell and macro area at 52% and by the 4:1 aspect,
and the west end and the macro rows take only 3,831 um of its 4,832 um, so the
east 1,000 um holds no macro. The placer filled it with the three lanes, 77%
to 81% of each lane's cell area, beside 43% of the feedback unit and the east
end of the solver (3% of its area). The cells there cover 43% of the area,
against 34% in the west end. The lanes connect to no macro pin. They take
their samples from the tile buffer's read port and their coefficients from the
solver, so they could leave the bands, while the input and tile buffer, the
covariance store and the symbol buffer, which connect to macro pins, have
almost no cells east of the macro rows (0.4 of 93 thousand um2 of the input
and tile buffer). Note that the estimator was placed mostly in
band B, below the banks, not in band A as the table of rows plans.

Gaps and pins
~~~~~~~~~~~~~

Bank gaps are 40 um, with 20 um halos and soft blockages at the channel
mouths. A gap has about 99 usable north to south tracks on Metal2 and Metal4
together, so each crossing is at most 48 bits
with a register stage at each end, and a 96-bit data RE crosses in two beats.
From release 1.2 the covariance link has a 49th bit (see Covariance store),
which leaves 2 of the 99 tracks.
clk_core and rst_core_n enter in the middle of the sample pin gap, not at the
centre of the north edge, which lies over tbuf1. The north gap holds 112
pins (with clk_core and rst_core_n), the south gap 78 and the west edge 103.
Every pin stands where release 1.2's abstract has it, read from a table of
that release's pins (``flow/pins.tsv``), because the pin placer moves pins
with each new netlist and the chip's wiring must stay. The first and second
runs judge the plan at global placement and global route, and the floorplan
is redrawn if a channel overflows. Signals use Metal1 to Metal5.

Power grid
----------

The rails are VDD and VSS, and each macro's VDDARRAY is on VDD. Metal1
follow-pins feed the cells. TopMetal1 straps run north to south and TopMetal2
straps east to west over the whole strip, macros included. Metal5 straps cross
each macro's Metal4 supply pins and stop there, leaving the rest of Metal5 to
signals. Supply enters only at five taps per rail on TopMetal2, at
x = (i + 0.5) W / 5 for i = 0 to 4 on the rail's strap nearest the centre
line, and these points are the sources for the IR analysis.

Budget
~~~~~~

The static drop must stay within 2% of the supply at 1.25 times the peak
workload's power. Drop scales with current, so at the workload's own power,
at which the analysis runs, the limit is 2% / 1.25 = 1.6%, or 19 mV at
1.2 V. It is split as follows.

.. list-table::
   :header-rows: 1

   * - part of the grid
     - drop, mV
   * - TopMetal2, from the taps along the strip
     - 6
   * - TopMetal1, north and south to the rows
     - 6
   * - Metal5 and the vias down to the Metal1 rails and macro pins
     - 7
   * - total, at the workload's power
     - 19

The planned peak power is 120 mW at the typical corner, which is 100 mA a
rail, or 20 mA a tap. It was planned for 31,000 cells and is to be measured
on the routed design at the workload's activity. The chip grid's drop above the taps is the
top level's share and adds to this one.

First-order sizing
~~~~~~~~~~~~~~~~~~

Each tap feeds a section of W / 5 = 966 um by 1,210 um. If the tapped
TopMetal2 strap alone spreads the current east and west, each side carries
10 mA over 483 um with a uniform draw, so its drop is
10 mA x 0.0145 ohm/sq x 483 um / (2 w). 6 mV needs a tapped width w of about
5.8 um, made up of one or more straps along the centre line. A TopMetal1 strap
at pitch p carries 20 mA x p / 1,932 um to each side over 605 um, and
0.021 ohm/sq then gives 6 mV for p / w up to about 90. The Metal1 rails carry
only the current between two via stacks, of the order of 10 uA, so most of the
last 7 mV is left for the via stacks and the macros' Metal5 straps. These are planning figures,
and the grid is judged by the IR analysis on the routed design.

Current density
~~~~~~~~~~~~~~~

At 1.25 times the workload's power (125 mA a rail, 25 mA a tap) the current
density must stay within 70% of the technology LEF's DCCURRENTDENSITY on every
strap and via.

.. list-table::
   :header-rows: 1

   * - layer
     - DCCURRENTDENSITY
     - 70% limit
     - consequence
   * - TopMetal2
     - 16 mA/um
     - 11.2 mA/um
     - tapped strap at least 1.12 um for 12.5 mA each side
   * - TopMetal1
     - 15 mA/um
     - 10.5 mA/um
     -
   * - Metal1 to Metal5
     - 1 to 2 mA/um
     - 0.7 to 1.4 mA/um
     -
   * - TopVia2
     - 10 mA a cut
     - 7 mA a cut
     - at least 4 cuts under each tap
   * - TopVia1
     - 1.4 mA a cut
     - 0.98 mA a cut
     -
   * - Via1 to Via4
     - 0.4 mA a cut
     - 0.28 mA a cut
     -

A project script reads the analysis' current files and checks every strap and
via against these limits. The workload's power is highest at the fast corner
(1.32 V), so the drop analysis and this check run there.

Decoupling
~~~~~~~~~~

At the workload the block draws about 370 pC from the supply in each clk_core
cycle at the typical corner, most of it soon after the clock edge. Holding one
cycle's charge within 5% of the supply (60 mV) by decap alone takes 6.2 nF.
The rows' free sites hold about 3.5 nF once room is kept for the later stages,
so the decap stage fills every part of the strip that has room. The chip's own
decoupling lies beyond the taps, and the cells' own capacitance adds to the
decap (BRAGA-IRC integration notes, Power).

The decap stage runs after global routing and before detailed routing, so
that the router keeps its Metal1 clear of the cells' supply shapes. Decap cells
dropped into a routed block break the kit's Metal1 spacing rule M1.b. The kit
has sg13g2_decap_8 (7 sites) and sg13g2_decap_4 (4 sites). The strip is divided
into bins of 40 by 40 um, ranked by the timer's power of the cells within one
bin of them, and filled from the highest current down until the target or the
last bin is reached. With the present room every bin is filled, so the order
decides nothing yet. A bank's power is spread over the bins round it, so its current
also draws decap to the rows beside it. In each run of free sites the stage
places the mix of the two cells that gives the most capacitance in 85% of the
run, and leaves the rest free, split between the run's two ends.

No decap is placed in the following places:

- 15% of each free run, split between its ends, so that the antenna diodes, hold and repair
  buffers, the balancing and trim stages' resized and added buffers and any
  ECO cell find room beside the cells they serve
- within 2 um of a clock tree buffer or clock gate, in its row and the rows
  above and below, because the balancing and trim stages resize these cells
  and add buffers after them
- the blockages of the floorplan (the back-to-back gap between the bank rows,
  and the bank gaps' mouths, where the long routes take their repair buffers)

The decap cells are placed as fixed cells, so that later legalization moves
only the cells that it adds or resizes. Where the balancing and trim stages
resize or add a clock buffer, the decap cells within twice its width, in its
row and the rows beside, are removed before it is legalized, because the
buffer could otherwise be moved far from its net. A removed decap cell leaves
no wire to mend. Plain fill takes what is left after the last routing stage.

Each cell's capacitance was measured with the circuit simulator and the kit's
MOS models, from the kit's transistor netlist of the cell, biased at the
corner's supply: 35.5 fF for sg13g2_decap_8 and 17.9 fF for sg13g2_decap_4 at
the typical corner, 33.8 and 17.1 fF at the slow corner, and 36.9 and 18.6 fF
at the fast corner. The same run gives the leakage, which agrees with the
Liberty's within 2%.

Clock tree
----------

clk_core enters in the sample pin gap on the north edge and feeds a trunk
along band B and band A, with one branch through each bank gap. Leaves hold at
most 8 sinks, the library's fanout limit. The macros' clock pins are balanced
with the registers. clk_cfg enters on the west edge and has a small tree of
its own in the west region. The targets are 150 ps of skew in each domain at
the slow corner and 2.5 ns of insertion delay, measured by a project script on
the routed design.

A clock gate whose registers spread wider than 600 um, or that drives more
than 256 of them, gets a copy for each region of that size, placed at the
centre of its registers, and every gate stands among its own registers. The
three lanes' coefficient gates otherwise reach 676 registers each over 2.3 mm,
and their gated trees set the insertion delay. The copies share the gate's
enable and test enable, so they change no function. Each copy is a sink of
the free-running tree, and most gates are open in fewer than 2% of cycles, so
the regions are large (release 1.2 copied at 250 um and 64 registers, 485
copies). Between the ends of the bank rows a region never spans both bands:
a gate whose registers lie in band A and band B gets a copy in each, so that
no gated tree crosses a bank gap. Without that rule a copy of an input pilot
gate was legalized in band B under its band A registers, and its tree made
the latest sinks 0.3 ns late (run 28).

From the clock tree on, the layout tool's wire estimates follow the extraction
rules, so that the tree builder balances on the delays that the routed tree
will have. The builder builds the tree without looking at the data paths: on
run 43's placement the tree that it shaped for timing had 328 more clock
buffers and drew 1.85 mW more at the workload (runs 44 and 45). It still leaves
about 0.12 ns, and routing moves whole trees below the trunk's taps against
each other. On run 43 the 2,700 sinks behind the middle bank gap's branch
arrived 0.07 ns after the rest, because the routed trunk wires into that
branch took 0.09 to 0.14 ns more than the builder's estimate, against 0.03 to
0.06 ns into the others.

Three balancing passes on the routed and extracted design follow, the first
before the ECO stage and two after it, since the ECO's routing moves the
arrivals by a further 0.01 to 0.06 ns. Each times the tree at the slow corner
with every capacitance 1.12 times, as sign-off extracts that corner and as the
target is measured, and each works against a window 0.10 ns wide that ends no
later than 2.45 ns, so that the latest sinks are pulled in under the insertion
target. A pass first takes coarse steps: each resizes by one size the buffer
with at least 500 sinks below it, but not all of them, that leaves the least
squared distance of the sinks outside the window, with the window placed anew
for each trial, so that whole trees move against each other. A coarse step
must take off at least 2% of that distance and must not make the latest sink
later. Fine steps then resize, one at a time, the clock buffers on the paths
to the sinks furthest outside the window, each to the size that brings them
in most. A cell above every sink is never resized, since it moves all sinks
alike. No step may take the setup slack at that corner below the slack at the
start of the pass or the ECO stage's margin of 0.10 ns, whichever is lower,
since a change that delays a tree's launching registers or hastens its
capturing ones can cost a path more than it gains. After each pass the resized cells' nets are routed again.

The ECO stage repairs setup with the slow corner at sign-off's capacitance
too, to 0.10 ns: at the nominal extraction the flow read the band A smoothing
paths 0.15 ns better than sign-off, and at 1.12 times 0.08 ns worse (run 49).

A last trim stage times the tree the same way and narrows the spread itself,
the earliest sink against the latest: it resizes a cell with at most 64 sinks
below it, or adds a buffer after one on the paths to the earliest sinks, where
every size of the cells there would make them earlier still (a few small
clock gate copies, each driving three to five registers through a large
buffer, end up earliest). It keeps the same setup floor. Only short nets are
routed again, so the trunks keep their wires.

Release 1.2 ECO
---------------

Release 1.2 corrects the reliabilities of tiles whose covariance record has
no history (see First slot). It is made as a functional ECO on the
routed database of release 1.1, so that the frozen layout keeps its timing,
clock tree and sign-off, and only the cones of the changed registers are
touched. The RTL and the scripts of release 1.1 stay as they are, and
``make`` still rebuilds its final database exactly.

RTL patch
~~~~~~~~~

The RTL, testbench and model changes are patches in ``eco/``, which the build
applies to a copy of the sources in ``build/eco/src``. The copy's synthesis,
with release 1.1's script and settings, gives the netlist against which the
ECO's netlist is proved equivalent.

.. list-table:: flip-flops added by the patch
   :header-rows: 1
   :widths: 22 10 34 34

   * - unit and register
     - bits
     - contents
     - clock branch
   * - ``irc_regs``, FIRST
     - 12
     - ``drop_paired`` and ``drop_unpaired``, reset 0
     - ``clk_core`` with a plain enable, an exception to the rule of Scan
       and clock gating, so that the ECO adds no clock gate
   * - ``irc_cov_band_a``, link bit 48
     - 1
     - the sector 0 tile's flag, beats 6 to 10
     - band A's link gate (``u_link_gate``)
   * - ``irc_cov_band_b``, link bit 48
     - 1
     - the flag as band B receives it
     - band B's link gate (``u_link_gate``)
   * - ``irc_cov_band_b``, ``cs_fresh``
     - 1
     - the tile's flag, held with the record until the solver takes it
     - the gate of record beat 10
   * - ``irc_solver``, ``in_fresh``
     - 1
     - the flag in the solver's input register set
     - the input set's gate
   * - ``irc_solver``, ``tile_drop``
     - 6
     - the tile's drop, the FIRST field of its kind when the tile is without
       history and 0 otherwise, loaded at step 0
     - ``clk_core`` with a plain enable, as ``tile_fault``

The drop itself is combinational between the reliability unit's code
registers and the coefficient set's outputs, on each of the four codes, after
the cancel flags have been formed. The
feedback unit's copies of the codes for each lane (48 flip-flops) therefore
receive a new fan-in cone, and so do the 12 bits of the register port's read
data register that FIRST adds to the read multiplexer. No other register
changes.

Netlist patch
~~~~~~~~~~~~~

No tool computes a functional patch, so the ECO script builds it from the two
netlists. The equivalence checker compares release 1.1's final netlist with
the patched synthesis, registers paired by name, and lists the registers
whose inputs differ. For each of these, and for each new register, the
fan-in cone of the patched synthesis is copied into the routed database. A
cone ends at registers, ports and macro pins, which keep their names in both
netlists, and at any net of release 1.1 that gives the same values as the
copied net in 4,096 frames of bit-parallel simulation, because the names of
inner nets do not survive synthesis. Copied back to registers, the register
port's read data would bring the whole table multiplexer with it. The old
cone's gates that then drive nothing are removed.

A full synthesis of the patched copy restructures logic that the patch does
not touch (lane 2's multiply-accumulate among it), and no checker relates
those registers to the routed netlist. The ECO's synthesis netlist is
therefore release 1.1's synthesized netlist with the same cones and new
registers, as an incremental synthesis gives it. Sign-off proves the routed
netlist against it (equiv) and pairs the routed netlist's registers with the
patched RTL (rtl). The equivalence checker's own proof of that netlist
against the patched RTL (``make eco-synth-equivalence``) left 697 points of
the lanes' arithmetic undecided within its hour. New flip-flops become scan flip-flops, are stitched into
the chain of the nearest flip-flop of their clock domain, and take their clock
from the leaf net of the nearest flip-flop that the same clock gate drives, so
the tree gains sinks and no buffer. A leaf takes a new flip-flop only while
it has fewer than 8 sinks, the library's fanout limit (see Clock tree). The
chains stay within the 10% balance (see Scan and clock gating).

Placement and routing
~~~~~~~~~~~~~~~~~~~~~

Each new cell is placed at the weighted centre of the pins that it connects,
its drivers weighing 1 and its loads 0.05, so that a copied chain gathers
beside its source and only its last nets run to distant loads. Where
no free site lies beside that point, the decap cells nearest to it are
removed to make room, and every start cell is held in place while the new
cells are legalized. The decap removed (count and capacitance) is given in
the run record. The touched nets lose their wires and are routed again by incremental
global and detailed routing, then antenna repair and fill follow, as in the
flow's last stages.

While the touched nets are routed, every free stretch of the two tracks on
each side of a clock wire on Metal3 to Metal5, and of the one track on each
side on Metal2, is blocked, so that no new wire runs that near a clock wire;
the blockages are removed before fill. New wires beside the clock wires added
0.29 pF of coupling to the clock nets of release 1.1 and made the tree's
latest sink 7.6 ps later with no clock wire moved, which took the skew at the
slow corner from 0.142 to 0.150 ns; with one track kept free 0.21 pF was left,
most of it from two tracks off. The trunks, whose
non-default rule keeps double spacing, get no blockage and none nearer than
that spacing; Metal2 over the cells being routed stays open for their pins.
Each routing step counts the clock nets whose wires the router changed.

Timing repair after the patch reads sign-off's extracted parasitics of each
corner, from a sign-off timing run on the patched layout, so that the margin
that it leaves is the one that sign-off reads. Release 1.1's fast-corner hold
of +0.048 ns came from a repair to 0.05 ns on the nominal extraction. Setup
and hold after the ECO are at least release 1.1's, or the loss is explained
from the paths in the run record.

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

The ECO has its own sign-off configuration with the same limits as release
1.1 and a frozen table that starts from release 1.1's final database: ports,
pins, pin order, outline, the clock tree and the placement of every start
cell are kept. The removed decap cells, the removed gates and the new
flip-flops are listed as exceptions with their reason. The added gates,
repair buffers, antenna diodes and fill are new cells and move no start
cell, and timing repair resizes no start cell. Its own goals are the cells added, no start
cell moved, the nets rerouted, and the first slot's mean reliability error in
dB, which the testbench prints from the firstslot run.

Release 1.3 power
-----------------

Release 1.3 keeps release 1.2's function, bit for bit at the ports, its tile
interval and its outline, pins, taps, macros and power grid, and takes back at
least 15% of the peak workload's power at the fast corner, where the power is
highest. The power is sign-off's over the workload's steady state, from 350 us
to 800 us of the workload run (about 750 tiles after the first slot's 420 and
before the drain), so that the register writes at the start, with an idle
datapath, do not dilute it. The goal is 85% of release 1.2's power in the same
window, measured on release 1.2's final layout (run 25).

Power at the start
~~~~~~~~~~~~~~~~~~

Release 1.2 draws 77.35 mW in the window (72.86 mW over the whole run). The
breakdown below is ``flow/power_breakdown.py`` on that sign-off run (record
016). The flip-flops' clock pin share is a fit of each flip-flop's internal
power against its clock and data toggle rates (22.0 fJ a clock edge).

.. list-table:: release 1.2's power in the window by group, fast corner
   :header-rows: 1

   * - group
     - mW
   * - free-running clock tree: trunk, branches, leaves
     - 0.62, 3.14, 10.19
   * - clock buffers behind gates: branches, leaves
     - 1.95, 2.35
   * - clock gate cells (1,147, of which 485 copies)
     - 3.16
   * - flip-flop clock pins, data
     - 14.96, 12.04
   * - logic
     - 25.98
   * - macros
     - 2.67
   * - decap and fill leakage
     - 0.29

Clocking takes 36.4 mW, almost half. The free-running tree feeds 2,569 sinks:
1,145 clock gate pins, 1,384 flip-flops and 40 macro clock pins, through 623
leaf buffers that average 4.1 sinks (229 of them buf_8 or buf_16). The gate
pins alone take 7.21 mW of its leaf power, about 9 uW for each gate cell with
its own 2.8 uW. Of the 1,384 flip-flops, 966 change in fewer than 5% of cycles.
The gates' enabled fractions are low almost everywhere: 505 of the 662 RTL
gates are enabled in fewer than 1% of cycles, and the eight that are enabled
in more than 70% (the lanes' operand, the feedback's product and scale and the
solver's product gates) save more than they cost. The datapath holds between
tiles, since the lanes' and solver's operand registers sit behind gates that
follow their busy flags, and the banks' and buffers' read enables are low
(0.012 and 0.10 of cycles), so little logic toggles on idle data.

Changes
~~~~~~~

The changes, ranked by the saving that the breakdown predicts, are below.
Each is judged by sign-off's power on a routed layout and is kept only with its
measured saving (record 016).

.. list-table:: planned changes, largest expected saving first
   :header-rows: 1
   :widths: 6 44 30 20

   * - id
     - change
     - breakdown rows that justify it
     - expected saving
   * - PW-1
     - The symbol buffer's four-entry output queue (77 bits an entry), its
       written-beat counters and the output register's data and tag are
       clocked through gates: one gate an entry on its push, one a group of
       eight ring slots on a write or the head's release, and one on the
       output register's load. ``sym_valid`` stays on the free clock.
     - 512 flip-flops clocked in every cycle, Q changing in 0.3 to 2.5% of
       cycles, 3.8 mW at their clock pins and leaves
     - 3.6 mW
   * - PW-2
     - A clock gate is copied only where its registers spread wider than
       600 um or number more than 256, in place of 250 um and 64, so that a
       rarely enabled gate keeps one cell or a few and a gated tree of its
       own. The rule is the same for every gate; the lanes' coefficient
       gates keep copies because their registers span 2.3 mm.
     - 485 copies cost 5.11 mW (cells 1.46, free leaves 3.65); 371 of them
       belong to gates enabled in fewer than 2% of cycles (3.49 mW)
     - 2.5 to 3.5 mW
   * - PW-3
     - The 420 entry gates of the configuration table take their clock from
       one gate that opens on a table write or during the core reset, as the
       entry gates do now, so that their clock pins leave the free-running
       tree.
     - 420 entry gates, enabled 0.000 of cycles in the window, cost 2.68 mW
     - 2.6 mW
   * - PW-4
     - The other registers clocked in every cycle that change in fewer than
       5% of cycles load through gates shared by a unit's registers that
       load on the same event: the input's tag and sequence registers and
       idle counter, the tile buffer's free mask, the estimator's sample
       registers, and the solver's small per-tile registers.
     - 164 such registers, 826 flip-flops, estimated 6.16 mW, of which
       PW-1 takes 3.3
     - 1.5 to 2.5 mW
   * - PW-5
     - With PW-1 to PW-4 about 1,300 sinks leave the free-running tree and
       its sinks are sparse; the tree builder gathers leaf sinks from
       90 um in place of 60 um, so that fewer leaves serve them. The
       macros' clock pins stay on the same tree as the registers.
     - free leaves of 4.1 sinks on average, 116 of 623 with a single sink
     - 1 to 2 mW
   * - PW-6
     - The estimator's sample registers (16 of 12 bits) load through one
       gate open while pilots stand at its port or a tile runs, and the
       symbol buffer's 32 tag entry gates take their clock from one gate
       open on a tag write. These were added after run 28, whose breakdown
       left them as the largest registers and gates on the free-running
       tree.
     - estimator clock pins 1.66 mW on 192 flip-flops clocked in every
       cycle; 32 tag gate pins
     - 1.0 to 1.4 mW

Left out: gates enabled in more than 70% of cycles (removing them saves
0.04 mW), isolation of the lanes' idle operands (at most 0.3 mW, their
registers already hold), and SRAM read enables, which are already low. The
sign-off power counts no glitches, so a change aimed at them alone could not
be judged.

The gates use ``irc_clock_gate``, whose test enable is ``scan_en``, so in scan
shift every gated register shifts as before and the chains keep their
flip-flops. In BIST the gates follow the same enables as in functional mode.
A gate's enable is true in every cycle in which the next value of one of its
registers can differ from the present one, synchronous clears and resets
included, which is the OR of its registers' load conditions. Every register
behind a shared gate keeps its own load condition as a plain enable, so a
register whose neighbour loads is clocked and holds. A register that is read in
the cycle its gate closes therefore holds the value that it loaded, as its
plain enable did. Registers with an asynchronous reset keep it, so a core reset
clears them whether or not their gate is open; the configuration table's entry
gates and their parent open during the core reset, as the entry gates did.
A table write opens the parent gate and the entry's gate in the same cycle.

Three settings of the layout flow bear on the power as well. The clock tree
is built without looking at the data paths (see Clock tree). The setup repairs
before detailed routing change the cells of failing paths alone, where the
repair otherwise sized all cells together (12,428 of them on run 43, for 106
failing endpoints). After the setup repair, the cells of paths with more than
0.5 ns of slack are sized down for power (0.18 mW). Release 1.3 draws
66.55 mW with them and the balancing of the Clock tree section (run 53).

Release 1.3 is built by the flow from the main sources, which carry release
1.2's function, so ``make`` at its commit rebuilds it alone; release 1.2
rebuilds from its own commit, and the outline, the pins, the taps, the
macros' placement and the grid are kept by the floorplan script, its pin
table and the grid script. The abstract of release 1.3 is
compared with release 1.2's, shape for shape. The changes are measured one
after another, each on the routed layout of the one before (PW-2 and PW-5
first, on release 1.2's sources, then PW-3, PW-1 and PW-4), and an unchanged
rebuild of release 1.2's sources measures the difference that a new layout
alone makes. A lockstep simulation of release 1.2's RTL and release 1.3's, on
every case and with random resets and back-pressure, compares every output
port in every cycle. Should the goal be missed, the reserve is the remaining
registers that change in fewer than 5% of cycles and a parent gate for each
unit's rarely enabled gates, about 0.8 mW.

Verification
------------

The specification and the reference model (``model/``) come before the RTL.
The self-checking testbench is written from this specification and the
BRAGA-IRC interface by someone other than the RTL's author. It compares every
output beat with the model's expected output for the test case that it sends
(tests/cases), and each run is chosen with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - run
     - cases
     - checks
   * - ``workload``
     - workload
     - sustained peak workload, bit exact. Prints ``FIGURE
       tile_interval_cycles`` (at most 96), checks that no 30 tiles in steady
       state take more than 30 x 90 + 45 cycles, and gives the activity for
       power. From sent.hex, prints the mean gain of each user.
   * - ``latency``
     - short, workload
     - tiles spaced so that none waits. Prints ``FIGURE latency_cycles`` (at
       most 400), which is compared with the itemized sum (see Latency).
   * - ``mixed``
     - mixed
     - unpaired tiles, mixed constellations, feedback off, with random gaps
       at the input and stalls at the output
   * - ``backpressure``
     - workload
     - ``sym_ready`` held until the output ring is full with every lane busy,
       then released
   * - ``errors``
     - errors
     - a lost beat, a 13th beat and indexes of 210 or more, with the error
       counters
   * - ``noisefree``
     - noisefree
     - tiles without noise or interference, so the factor rests on the load
       alone, each (sector, index) twice
   * - ``regs``
     - short, fbwindow, loadwindow, workload
     - register map and reset values, error counters, ``CTRL.enable``, CTRL
       and ``LOAD`` writes under traffic (either setting per tile, never a
       return to the old one) and history clears
   * - ``resets``
     - short
     - each reset alone and both together, in mid-traffic, at the minimum
       length, from a random start state, in each cycle of a register read and
       write, and an access in the first cycle after each reset
   * - ``bist``
     - short, noisefree
     - a start at every beat position of a tile under traffic, a second start
       while active, a partial tile left idle with and without a start, the
       noise-free case after BIST, and a core reset during BIST
   * - ``cases``
     - every case folder
     - each case bit exact in turn, and again after a core reset with
       ``CTRL.fb_en`` inverted where its meta.txt holds ``alt_rerun 1``.
       Covers the limited record and the 16 slots after it, unusable tiles
       and users, low-SINR unpaired tiles, strongly correlated pairs, LOAD 0
       at k 0 and 64-QAM (directed, loadzero, qam64). With sent.hex, prints
       the mean gain of each user and setting

   * - ``bistdrain``
     - workload
     - a BIST start with ``sym_ready`` held, the output ring full and every
       lane busy. BIST waits for the drain, passes, and every tile leaves in
       order, bit exact
   * - ``firstslot`` (release 1.2)
     - firstslot, workload
     - the workload's first two slots with FIRST at the LOAD 39 setting, bit
       exact against the patched model, and against release 1.1's workload
       output: equal after the first slot, equal but for the dropped codes in
       it. Prints ``FIGURE first_slot_error_db``, the first slot's reported
       less measured SINR with feedback on, at most 1 dB

From release 1.2 the runs ``regs``, ``resets``, ``bist`` and ``cases`` also
cover FIRST: its map and reset value, a write in flight (by the port-level
rule of the BRAGA-IRC interface, Concurrent requests), a history clear while a
tile is open (clearfresh), the drop after BIST and after a core reset, and the
cases freshmix (k = 0, the tile after a limited record, the floor at 0, the
clamp at 255, code 0 kept under a raise, and the tile whose cancel decision
shows the order of the drop) and firstwindow. These run on the patched copy
(``make eco-bench``), whose bench reads its cases from ``build/eco/src``.

The sign-off bench sees only the ports. A probe bench (``make probe-bench``,
``tb/probe_bench.tcl``) compiles the same testbench with
``tb/braga_irc_probes.sv`` bound into the design, on the RTL or on the final
netlist (``make check-bist-netlist``). Its probes assert the invariants that
three surviving mutants rest on (at most 8 tile buffer slots in use, the BIST
sequencer's extra writes only outside its march, the estimator's last scaling
flag clear through a reset), measure each lane's hold, and plant macro faults
in its own run ``bistfault``: a stuck read data bit in a tile buffer, a
covariance bank and a symbol buffer macro, and a stuck address bit in a
covariance bank. Each ends with BIST done and exactly that macro flagged (see
the BRAGA-IRC interface, Memory BIST).

Model figures
~~~~~~~~~~~~~

The model's study (``make model-study``, which runs ``model/ser_study.py``
with its defaults of 32 slots of 16-QAM and 16 of 64-QAM) uses the workload
case's channel and seed with both sectors, every tile paired, k of 2 and a
LOAD of 39. Each user arrives at 300 LSB RMS per antenna, a QPSK interferer at
250 and noise at 50. Feedback off and on are the two output words of the same
tiles. The reported SINR of a set of REs is 1 / mean(1 / SINR) of their codes,
the measured SINR is sum ``|x|^2`` / sum ``|out - x|^2`` against the sent
point x, and the gain is sum ``Re(out conj(x))`` / sum ``|x|^2``. The figures
below are from the run on commit 2ecc55e.

.. list-table:: 16-QAM
   :header-rows: 1

   * - slots
     - error rate, off
     - error rate, on
     - reported / measured SINR, off
     - reported / measured SINR, on
   * - first (no history)
     - 0.1690
     - 0.1555
     - 14.0 / 9.7 dB
     - 14.7 / 10.0 dB
   * - second
     - 0.1195
     - 0.1009
     - 12.9 / 11.6 dB
     - 13.4 / 12.0 dB
   * - third
     - 0.1183
     - 0.1004
     - 12.7 / 11.8 dB
     - 13.0 / 12.2 dB
   * - 8 to 31, settled
     - 0.0931
     - 0.0792
     - 12.3 / 12.5 dB
     - 12.6 / 12.9 dB

From release 1.2 the first slot's codes take the FIRST drop. The patched
model's study (``make eco-model-study``, output in ``eco/ser_study.txt``)
pools one first slot from each of 64 seeds of the workload's channel, with
every tile paired or every tile unpaired. Reported is 1 / mean(1 / SINR) of
the codes as above, and the table gives it after the drop against the
measured SINR. Its rows after the first slot are those of the table above.

.. list-table:: first slot with the FIRST settings, 16-QAM, 64 first slots
   :header-rows: 1

   * - LOAD
     - tiles
     - drop
     - reported before / after, off
     - measured, off
     - reported before / after, on
     - measured, on
   * - 39
     - paired
     - 18
     - 13.72 / 9.22 dB
     - 9.45 dB
     - 14.38 / 9.88 dB
     - 9.68 dB
   * - 39
     - unpaired
     - 4
     - 15.66 / 14.66 dB
     - 14.70 dB
     - as off
     - as off
   * - 78
     - paired
     - 8
     - 11.48 / 9.48 dB
     - 9.57 dB
     - 11.74 / 9.74 dB
     - 9.74 dB
   * - 78
     - unpaired
     - -6
     - 13.33 / 14.83 dB
     - 14.82 dB
     - as off
     - as off

Every row lies within 0.23 dB of the measured SINR, and a single slot
scatters by 0.39 to 0.44 dB about it. With no interferer the same settings
leave the codes 2.9 to 4.8 dB low, and with the interferer 6 dB weaker 0.9 to
1.4 dB low, which bounds the settings' validity (see Scales). The study also
shows that tiles with history read low where the estimation loss of 1.5 dB,
set on paired tiles at the noise variance, does not fit: unpaired tiles by
2.2 dB at LOAD 39 and 4.0 dB at LOAD 78, and paired tiles by 1.2 to 1.4 dB at
LOAD 78. Release 1.1 has the same figures, and the study lists them as
weaknesses.

With 64-QAM the error rate after the first slot is 0.432 with feedback off and
0.431 with it on, and the reported and measured SINR are 12.3 and 12.2 dB with
either setting. Feedback gains little at that SINR, and the cancel rule sends
many users without cancellation. Smoothing lowers the error rate after the
first slot, and with 16-QAM feedback lowers it from 0.093 to 0.079 once
settled.

.. list-table:: gain, each user and setting
   :header-rows: 1

   * - run
     - first slot
     - after the first
     - limit, first and after
   * - 16-QAM
     - 0.946 to 0.951
     - 0.964 to 0.966
     - 0.93, 0.95
   * - 64-QAM
     - 0.945 to 0.947
     - 0.962 to 0.964
     - 0.93, 0.95

On the RTL, the ``cases`` run measures the mean gain of the qam64 case (3
slots of the workload's channel at 64-QAM, the first included) as 0.9617 to
0.9621 for user 0 and 0.9598 to 0.9599 for user 1, with feedback off and on
(sign-off bench run on commit a220211).

The study also groups the REs after the first slot by setting, by the
correlation ``|g01|^2 / (g00 g11)`` (below 0.5, 0.5 to 0.7, 0.7 to 0.9, and
0.9 or more) and by code in 2 dB bins, and requires the measured SINR within
1 dB of the reported one in every group of 400 REs or more. It fails. Of the
84 groups of that size, 81 pass and 3 miss, all with the reliability too high
(see Gain and accuracy). The misses are left open.

.. list-table:: groups that miss the 1 dB bound
   :header-rows: 1

   * - constellation
     - feedback
     - correlation
     - code
     - REs
     - reported / measured SINR
   * - 16-QAM
     - on
     - 0.5 to 0.7
     - 18 to 20 dB
     - 488
     - 18.64 / 17.58 dB
   * - 64-QAM
     - off
     - below 0.5
     - 20 to 22 dB
     - 1,240
     - 20.45 / 19.13 dB
   * - 64-QAM
     - on
     - below 0.5
     - 20 to 22 dB
     - 1,240
     - 20.45 / 19.14 dB

The gain limits hold. The first slot's groups are reported without a verdict,
and those of 400 REs or more read 3.7 to 9.6 dB high. The study's output lists
every miss.

The following cannot be shown by the testbench and are covered elsewhere:

* Metastability. A zero-delay simulation resolves each synchronizer in a fixed
  number of cycles, so the one-cycle uncertainty of a crossing and the capture
  window of a request are not exercised. The sign-off's clock-domain crossing
  check covers the synchronizers and the qualified crossings, and the
  testbench varies the phase between the clocks.
* Timing, hold into the macros, IR drop, current density, DRC and LVS, which
  the sign-off judges on the layout.
* Scan, which the RTL does not contain. A project script simulates shift
  through every chain on the final netlist.
* Lane counts other than the one built.
* The symbol error rate, the accuracy of the reliabilities and the gain at the
  workload's SNR over many slots, which are figures of the model (see Model
  figures) and not of the testbench. The testbench checks the reliability
  codes bit for bit and prints the mean gain of the few slots that its cases
  carry with their sent symbols.
