BRAGA-IRC interface
===================

BRAGA-IRC (module ``braga_irc``) is the interference-rejection combiner of the
802.16e uplink. It takes post-FFT tiles of four receive antennas on the sample
port, returns soft symbols for the two users of each tile on the symbol port,
and is configured through a request/acknowledge register port on its own clock.
This document gives everything that can be seen at the ports and in the
registers. The arithmetic that turns samples into soft symbols is given in the
BRAGA-IRC specification, Arithmetic, and its reference model is the
definition of every output value.

Ports
-----

Every output comes straight from a flip-flop. Input and output delays are the
budgets that the block is timed to, against the named clock, in the func and
bist modes.

.. list-table::
   :header-rows: 1
   :widths: 14 6 5 10 10 55

   * - port
     - width
     - dir
     - clock
     - edge, delay
     - meaning
   * - ``clk_core``
     - 1
     - in
     -
     - north
     - 133 MHz (7.518 ns), datapath, registers, macros and BIST
   * - ``rst_core_n``
     - 1
     - in
     -
     - north
     - reset of the clk_core domain, active low, asserted asynchronously
   * - ``clk_cfg``
     - 1
     - in
     -
     - west
     - 40 MHz (25 ns), asynchronous to clk_core, register port front end
   * - ``rst_cfg_n``
     - 1
     - in
     -
     - west
     - reset of the clk_cfg domain, active low, asserted asynchronously
   * - ``smp_valid``
     - 1
     - in
     - clk_core
     - north, 3.0 ns
     - a sample beat is offered
   * - ``smp_ready``
     - 1
     - out
     - clk_core
     - north, 3.0 ns
     - the block takes a beat in this cycle if one is offered
   * - ``smp_data``
     - 96
     - in
     - clk_core
     - north, 3.0 ns
     - antenna a at [24a+23:24a], I in [24a+11:24a], Q in [24a+23:24a+12],
       two's complement
   * - ``smp_tag``
     - 12
     - in
     - clk_core
     - north, 3.0 ns
     - [7:0] tile index, [8] sector, [11:9] pass, carried to ``sym_tag``
   * - ``sym_valid``
     - 1
     - out
     - clk_core
     - south, 3.4 ns
     - a soft symbol beat is offered
   * - ``sym_ready``
     - 1
     - in
     - clk_core
     - south, 3.4 ns
     - the consumer takes the beat in this cycle
   * - ``sym_data``
     - 64
     - out
     - clk_core
     - south, 3.4 ns
     - user u at [32u+31:32u] as reliability [31:24], Q [23:12], I [11:0]
   * - ``sym_tag``
     - 12
     - out
     - clk_core
     - south, 3.4 ns
     - the tile's ``smp_tag``
   * - ``cfg_req``
     - 1
     - in
     - clk_cfg
     - west, 12.5 ns
     - request
   * - ``cfg_we``
     - 1
     - in
     - clk_cfg
     - west, 12.5 ns
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - 16
     - in
     - clk_cfg
     - west, 12.5 ns
     - byte address
   * - ``cfg_wdata``
     - 32
     - in
     - clk_cfg
     - west, 12.5 ns
     - write data
   * - ``cfg_ack``
     - 1
     - out
     - clk_cfg
     - west, 12.5 ns
     - acknowledge, high for one cycle
   * - ``cfg_rdata``
     - 32
     - out
     - clk_cfg
     - west, 12.5 ns
     - read data, valid while ``cfg_ack`` is high
   * - ``scan_en``
     - 1
     - in
     -
     - west
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - 1
     - in
     -
     - west
     - bypasses both reset synchronizers, so the reset pins act directly
   * - ``scan_in``
     - 8
     - in
     -
     - west
     - chains 0 to 6 on clk_core, chain 7 on clk_cfg
   * - ``scan_out``
     - 8
     - out
     -
     - west
     - as ``scan_in``

In functional and BIST operation ``scan_en`` and ``test_mode`` are 0. The
scan chains are stitched in the layout flow, so in the RTL ``scan_out`` is 0
and ``scan_in`` is not read.

Sample port
-----------

Handshake
~~~~~~~~~

A beat is transferred at a rising edge of ``clk_core`` at which ``smp_valid``
and ``smp_ready`` are both high. The block samples ``smp_data`` and
``smp_tag`` only at such an edge, so the source may hold, change or withdraw
a beat that has not been taken. Whether ``smp_ready`` is high in a cycle does
not depend on ``smp_valid`` in that cycle.

Once a tile is open, ``smp_ready`` stays high until the tile completes or is
dropped, so an open tile is never stalled. Apart from a core reset,
``smp_ready`` falls only at a tile boundary (a cycle in which no tile is open,
see Framing), and it is held low there only in these cases:

* while ``rst_core_n`` is low (it falls at once, with the reset) and until
  ``CTRL.enable`` has been written 1 after the reset,
* while ``CTRL.enable`` is 0,
* from a BIST start until BIST has finished,
* while the block has no room for another tile (all 16 tile buffer slots in
  use, 32 tiles between completion at the sample port and their last output
  beat, or a later unit not yet ready for the tile). A tile holds a slot
  from its beat 0 until its lane's last read. With three lanes at most 9
  tiles could hold one (two at the input, one each in the estimator and the
  covariance store, two in the solver and three in the lanes), and no
  testbench run has more than 8, which the testbench asserts in every run
  through its probes. The slot limit is therefore not reached.

The block never discards a complete tile because of back-pressure. With
``sym_ready`` held low from an empty block, the block takes exactly 32 tiles,
discarded ones not counted, before ``smp_ready`` falls.
``STATUS.input_blocked`` shows ``smp_ready`` low for any reason other than the
reset itself.

Tile format
~~~~~~~~~~~

A tile is 4 subcarriers by 3 symbols, sent as 12 beats with one tag. Beat n
carries subcarrier n mod 4 of symbol n div 4 for all four antennas. The four
corners are pilots and the other 8 beats are data resource elements (REs),
numbered data RE 0 to 7 in beat order.

.. list-table:: beat, and what it carries, by position in the tile
   :header-rows: 1
   :stub-columns: 1

   * -
     - subcarrier 0
     - subcarrier 1
     - subcarrier 2
     - subcarrier 3
   * - symbol 0
     - beat 0, pilot A
     - beat 1, data RE 0
     - beat 2, data RE 1
     - beat 3, pilot B
   * - symbol 1
     - beat 4, data RE 2
     - beat 5, data RE 3
     - beat 6, data RE 4
     - beat 7, data RE 5
   * - symbol 2
     - beat 8, pilot B
     - beat 9, data RE 6
     - beat 10, data RE 7
     - beat 11, pilot A

In a paired tile user 0 sends pattern A pilots (beats 0 and 11) and is silent
on beats 3 and 8, and user 1 sends pattern B pilots (beats 3 and 8) and is
silent on beats 0 and 11. Both users are superposed on the data REs. In an
unpaired tile user 0 alone is present, with pilots on all four corners. Pilot
polarity is removed upstream, so every pilot is +1 at its nominal amplitude.
Whether a tile is paired, and each user's constellation, come from the tile
configuration table, not from the samples.

Framing
~~~~~~~

A tile is opened by the first beat accepted after a reset, after a completed
tile or after a drop. That beat is beat 0 of the tile, and its tag becomes the
tile's tag. With that beat the block samples the tile's configuration: the
table entry for (sector, index) of the tag, ``CTRL.k``, ``CTRL.fb_en`` and
``LOAD``. It takes the values that these hold in the ``clk_core`` cycle after
beat 0 is accepted, so a write that clk_core performs at the edge that accepts
beat 0 is seen by that tile. Each later beat with the same tag (all 12 bits
compared) is the tile's next beat, and the 12th completes the tile.

.. list-table:: drops and counters
   :header-rows: 1
   :widths: 40 45 15

   * - event
     - outcome
     - counter
   * - a beat whose tag differs from the open tile's tag
     - the partial tile is discarded, and the beat opens a new tile as its
       beat 0 with a new configuration sample
     - ``ERRORS.tag_drops``
   * - a tile index of 210 or more
     - the tile is framed by tag and count like any other, then discarded,
       and produces no output
     - ``ERRORS.index_drops``, at its beat 0
   * - a 13th beat with the tile's tag
     - the tile completed at its 12th beat, so this beat opens a new tile, which
       the next beat with another tag drops unless 11 more beats with this tag
       follow
     - ``ERRORS.tag_drops``, at that drop
   * - a tile open, a BIST start pending, and no beat accepted for 256
       consecutive cycles
     - the partial tile is discarded and BIST goes ahead
     - ``ERRORS.timeout_drops``

The counters are 8-bit and saturate at 255. Each event adds one to its own
counter, so a partial tile with an index of 210 or more that is cut short by
a tag change counts once in each of ``index_drops`` and ``tag_drops``. A
discarded tile never reaches the covariance store, so it leaves the history
of its (sector, index) unchanged.

Symbol port
-----------

Handshake and order
~~~~~~~~~~~~~~~~~~~

A beat is transferred at a rising edge of ``clk_core`` at which ``sym_valid``
and ``sym_ready`` are both high. Once ``sym_valid`` is high, it stays high and
``sym_data`` and ``sym_tag`` stay unchanged until the beat is transferred.
``sym_valid``, ``sym_data`` and ``sym_tag`` come straight from flip-flops.
The consumer may hold ``sym_ready`` low for any time. Nothing is lost, and the
sample port is back-pressured once the block is full.

Each tile that is not discarded gives exactly 8 beats, data RE 0 to 7 in that
order, each with the tile's 12-bit tag on ``sym_tag``. Tiles leave in the
order in which they completed at the sample port, so beats of two tiles never
interleave.

A BIST start does not stop the symbol port. Every tile accepted before it
leaves as above, however long ``sym_ready`` is held, and BIST runs only after
the last of them has been transferred (see BIST).

Format
~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
   * - [11:0], [43:32]
     - I of user 0, user 1
     - 12-bit two's complement soft symbol
   * - [23:12], [55:44]
     - Q of user 0, user 1
     - 12-bit two's complement soft symbol
   * - [31:24], [63:56]
     - reliability of user 0, user 1
     - 8-bit unsigned code c of the SINR of the soft symbol, (c - 80) / 4 dB

.. list-table:: reliability codes
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - SINR of -20 dB or less, or no estimate. With I and Q both 0, the user
       has no estimate in this tile
   * - 1 to 254
     - SINR of (c - 80) / 4 dB, 0.25 dB a step, so 80 is 0 dB and 120 is
       10 dB
   * - 255
     - SINR of 43.75 dB or more

A tile is without history when its covariance record is the tile's own
estimate alone: the first tile of each sector and index after a core reset, a
BIST run or a history clear, the next tile of a sector and index after one
whose covariance record was limited by the estimator, and every tile whose
sampled ``k`` is 0. From release 1.2 each code c of such a tile other than 0 is
replaced by c - d, held to 0 to 255, with d the FIRST field for a paired or
an unpaired tile. A code of 0 stays 0. The soft symbols, and the choice with
feedback on between the cancelled output and the unbiased estimate, are the
same as without the drop. The fields are set with LOAD, as the BRAGA-IRC
specification, Scales, gives them for a LOAD of once and twice the noise
variance, so that the first slot's codes state its measured SINR within 1 dB
on average. With FIRST at 0 the codes are release 1.1's. Release 1.1 reads
FIRST as 0 and ignores writes to it. A core reset clears FIRST with every
other register, so it is written with LOAD before ``CTRL.enable``.

The combining is unbiased for the estimated channel with feedback on or off,
so a constellation point lands at its nominal level apart from estimation
error, and the code is the SINR of the symbol that the word holds. The code
is taken 1.5 dB below the SINR that the combining coefficients give, to allow
for the error of channel estimates made from two pilot pairs. With
feedback on, a user is sent with the other user's decision cancelled where
that gives a code at least as high as its unbiased estimate's, and is
otherwise sent as that estimate, so both settings give the same word for a
user that is not cancelled. A user without an
estimate (a tile whose covariance record or solver values left their range,
or a user whose channel cannot be separated) gets a word of 0. Levels,
scaling, the reliability and its accuracy are defined in the BRAGA-IRC
specification, Arithmetic. In an unpaired tile ``sym_data[63:32]`` is 0, which
is user 1 with zero I and Q and reliability 0, and user 0's word does not
depend on ``CTRL.fb_en``.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With 3 combining lanes (``LANES`` = 3) the block sustains one tile per 96
``clk_core`` cycles when the symbol port is never held. The latency from a
tile's 12th accepted beat to the transfer of its 8th output beat is at most
400 cycles when no earlier tile is still in the block and ``sym_ready`` is
high. The measured figures are given in the BRAGA-IRC specification,
Latency.

Register port
-------------

Handshake
~~~~~~~~~

The register port works on ``clk_cfg``. The master raises ``cfg_req`` with
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and holds all four unchanged until
it has sampled ``cfg_ack`` high. The block answers each request with
``cfg_ack`` high for exactly one ``clk_cfg`` cycle, and ``cfg_rdata`` holds
the read data in that cycle (0 for a write). The transfer completes in that
cycle. In the cycle after the acknowledge the master either lowers
``cfg_req`` or keeps it high and changes the other three fields to start the
next transfer.

The block starts a request at a rising edge of ``clk_cfg`` at which
``cfg_req`` is high, no transfer is in progress, the acknowledge level
returned from ``clk_core`` has been seen low (so the previous transfer has
fully ended in both domains), the clk_cfg domain is out of reset and the
clk_core domain is not seen in reset. At that edge the block copies
``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` into holding registers, which have
no reset, and passes the request to clk_core as a level through a two-flop
synchronizer. clk_core performs the access and returns an acknowledge level
through a two-flop synchronizer on clk_cfg, and the block then raises
``cfg_ack``.

When both clocks run and neither domain is in reset, ``cfg_ack`` rises no
later than the eighth ``clk_cfg`` rising edge after the start edge (typically
the fourth), and the next request can start no earlier than the third cycle
after the acknowledge. ``cfg_rdata`` changes only in an acknowledge cycle and is 0 after
``rst_cfg_n``. The master must read it only while ``cfg_ack`` is high.

The master's rules are these:

* ``cfg_req`` is never lowered before the acknowledge.
* ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` do not change from the cycle in
  which ``cfg_req`` rises, or in which a kept ``cfg_req`` follows an
  acknowledge, until the next acknowledge.
* The master takes ``cfg_rdata`` in the acknowledge cycle.
* After a core reset the master writes the configuration again, because every
  register is reset.

Register map
------------

Registers are 32 bits at byte addresses and live in the clk_core domain,
reset by ``rst_core_n``. A read returns 0 in every bit that the table does
not name. Writes to read-only registers and fields are ignored. Addresses
that are not listed, including addresses that are not a multiple of 4 and the
table addresses of tiles 210 to 255, read 0 and ignore writes. No register
changes on a read.

.. list-table::
   :header-rows: 1
   :widths: 20 14 10 14 42

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x49524301
     - block identifier
   * - 0x0004
     - CTRL
     - RW
     - 0x00000022
     - enable, feedback enable, smoothing shift, history clear
   * - 0x0008
     - STATUS
     - RO
     - 0x00040000
     - output tile count, busy, BIST active, input blocked
   * - 0x000C
     - ERRORS
     - RW1C
     - 0x00000000
     - drop counters
   * - 0x0010
     - BIST_CTRL
     - WO
     - 0x00000000
     - BIST start
   * - 0x0014
     - BIST_STATUS
     - RO
     - 0x00000000
     - BIST result
   * - 0x0018
     - LOAD
     - RW
     - 0x00000008
     - noise variance, the diagonal load
   * - 0x001C
     - FIRST
     - RW
     - 0x00000000
     - reliability drop of tiles without history, from release 1.2
   * - 0x1000 + 4 (256 s + t)
     - TABLE
     - RW
     - 0x00000000
     - configuration of tile t (0 to 209) of sector s (0 or 1)

The STATUS reset value is the value read after a reset, in which
``input_blocked`` is 1 because ``CTRL.enable`` is 0.

.. list-table:: fields
   :header-rows: 1
   :widths: 16 10 10 64

   * - register
     - bits
     - reset
     - field
   * - CTRL
     - [0]
     - 0
     - ``enable``. While 0, ``smp_ready`` is held low from the next tile
       boundary. A tile that is open when it is cleared is accepted in full.
   * -
     - [1]
     - 1
     - ``fb_en``, feedback on. Each user's estimate is sliced, and the
       decision is regenerated and cancelled from the other user's. Sampled
       at a tile's beat 0.
   * -
     - [6:4]
     - 2
     - ``k``, smoothing shift 0 to 7. The smoothed covariance is
       R_old + (R_new - R_old) / 2^k, so 0 takes R_new alone. Sampled at a
       tile's beat 0.
   * -
     - [8]
     - 0
     - ``hist_clear``. Writing 1 requests a history clear (all 420 valid bits
       of the covariance store). Reads 0.
   * - STATUS
     - [15:0]
     - 0
     - ``tiles_out``, tiles whose 8th beat has left the symbol port, wraps at
       65536
   * -
     - [16]
     - 0
     - ``busy``, a tile is open at the sample port or a tile that is not
       discarded has completed there and not yet left the symbol port
   * -
     - [17]
     - 0
     - ``bist_active``, a BIST start is pending or BIST is running
   * -
     - [18]
     - 1
     - ``input_blocked``, ``smp_ready`` is low and ``rst_core_n`` is not the
       reason
   * - ERRORS
     - [7:0]
     - 0
     - ``tag_drops``, saturating
   * -
     - [15:8]
     - 0
     - ``index_drops``, saturating
   * -
     - [23:16]
     - 0
     - ``timeout_drops``, saturating
   * - BIST_CTRL
     - [0]
     - 0
     - ``start``. Writing 1 starts BIST unless ``bist_active`` is 1, in which
       case the write is ignored. Reads 0.
   * - BIST_STATUS
     - [0]
     - 0
     - ``done``, BIST has finished
   * -
     - [1]
     - 0
     - ``pass``, done with no fail bit set
   * -
     - [15:2]
     - 0
     - ``fail``, one bit a macro, bit 2 + i for macro i: 0 to 3 are the tile
       buffer macros tbuf0 to tbuf3, 4 to 11 the covariance banks cov0 to cov7,
       12 and 13 the symbol buffer macros sbuf0 and sbuf1
   * - LOAD
     - [15:0]
     - 8
     - noise variance of one antenna in covariance codes, sigma^2 / 64 with
       sigma^2 the complex noise variance of a sample in codes squared (39 for
       50 LSB RMS). Added to the covariance diagonal on its way into the solver
       (the stored history is unchanged). 0 acts as 1. The reliabilities hold
       for values from the noise variance to twice it, and a lower value makes
       them overstate the SINR, most in the first slot after a clean history
       and at ``k`` = 0. Sampled at a tile's beat 0.
   * - FIRST
     - [5:0]
     - 0
     - ``drop_paired``, two's complement, in reliability codes (0.25 dB
       each). Taken off each reliability code of a paired tile without
       history (see Reliability codes), so a negative value raises the codes.
       Read when the solver starts the tile (see Concurrent requests).
   * -
     - [13:8]
     - 0
     - ``drop_unpaired``, the same for an unpaired tile
   * - TABLE
     - [0]
     - 0
     - ``paired``, two users share the tile
   * -
     - [2:1]
     - 0
     - ``con0``, constellation of user 0
   * -
     - [4:3]
     - 0
     - ``con1``, constellation of user 1, not used in an unpaired tile

Constellation codes are 0 for QPSK, 1 for 16-QAM and 2 for 64-QAM. Code 3 is
sliced as 64-QAM. In ERRORS, writing 1 to any bit of a field clears the whole
field. Writing CTRL writes all its fields, so a history clear is requested
with the current ``enable``, ``fb_en`` and ``k`` in the same word.

BIST
----

A write of 1 to ``BIST_CTRL.start`` sets ``bist_active`` and clears ``done``,
``pass`` and every fail bit. The sample port accepts the rest of the open
tile and holds ``smp_ready`` low from the next tile boundary. When every
accepted tile has left the symbol port, BIST runs March C- on each of the 14
macros in turn through its BIST port at 133 MHz. It then sets ``done``, sets
``pass`` if no fail bit is set, clears ``bist_active`` and clears all
covariance valid bits, so that the first tile of each (sector, index) after
BIST takes R_new alone and is without history, so it takes the FIRST drop.
``smp_ready`` then returns if ``CTRL.enable`` is 1.
Register accesses are served normally during BIST. A core reset during BIST
ends it with BIST_STATUS at 0.

A macro's fail bit is set as soon as its own test ends, so fail bits may be
read while ``done`` is still 0. A macro fails when any read of its march
returns a value other than the one written, whether from a stuck data bit or
a stuck address bit.

A failing BIST ends exactly as a passing one, with ``pass`` at 0. The block
does not stop and does not take a flagged macro out of use, so the tiles that
follow are accepted and processed through the macros as they are, and their
outputs are correct only if the fault is gone. ``done``, ``pass`` and the fail
bits hold through that traffic until the next start or a core reset.

A start while ``sym_ready`` is held waits with ``bist_active`` at 1, and
BIST_STATUS at 0, until the consumer has taken every accepted tile. There is
no time-out on this wait. No soft symbol is lost, repeated or reordered, and
the time from the transfer of the last beat to the return of ``smp_ready`` is
that of BIST alone, 35,971 cycles.

The testbench plants a stuck bit in one macro at a time in simulation, on the
RTL and on the final netlist, and removes it once ``done`` is read. The
outcomes are these.

.. list-table:: BIST outcomes, bench runs bistfault, bist and bistdrain on the working tree after commit d116dba
   :header-rows: 1
   :widths: 50 18 32

   * - fault
     - BIST_STATUS
     - tiles after BIST
   * - none
     - 0x00000003
     - as the reference model from a cleared history
   * - tbuf2 read data bit 5 stuck at 1
     - 0x00000011
     - as the reference model from a cleared history
   * - cov5 read data bit 40 stuck at 0
     - 0x00000801
     - as the reference model from a cleared history
   * - sbuf1 read data bit 17 stuck at 1
     - 0x00008001
     - as the reference model from a cleared history
   * - cov2 address bit 3 stuck at 0
     - 0x00000101
     - as the reference model from a cleared history

Resets
------

Each domain has its own reset pin. Its assertion acts at once (asynchronously)
on every flip-flop of the domain, and its release reaches the domain through a
two-flop reset synchronizer on the domain's clock, so the domain leaves reset
at the second rising edge of its clock after the pin rises. With ``test_mode``
at 1 the synchronizers are bypassed. Both clocks must run during a reset.

Each reset must be held low for at least 4 ``clk_cfg`` cycles (100 ns), alone
or together with the other. That is long enough for the assertion of
``rst_core_n`` to pass the two-flop synchronizer that shows it to the clk_cfg
domain, which then clears its acknowledge synchronizer, and long enough for
clk_core to see the request level fall after ``rst_cfg_n`` and drop its
acknowledge level (at most 5 ``clk_core`` cycles) before the clk_cfg side can start
again. 100 ns is also 13 ``clk_core`` cycles, well beyond the two that the
core's own reset synchronizer needs.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - reset
     - what it does alone
   * - ``rst_core_n``
     - Empties the pipeline, so every open or completed tile that has not left
       is lost. Clears all covariance valid bits, the error counters, every
       register including the tile configuration table, and the BIST state.
       Holds ``smp_ready`` and ``sym_valid`` low from the moment it falls.
       Macro contents are not cleared, and no stale content is ever read.
       On the register port, the clk_cfg side sees the reset through its own
       two-flop synchronizer. From then until the reset has ended it keeps
       ``cfg_ack`` low and starts no request. A request that was started and
       not yet acknowledged keeps its level and fields and is carried out
       after the reset. An acknowledge already on its way may still complete
       in the two ``clk_cfg`` cycles that follow the first ``clk_cfg`` rising
       edge at which ``rst_core_n`` is low, with the data read before the
       reset. No transfer completes later in the reset.
   * - ``rst_cfg_n``
     - Holds ``cfg_ack`` low, sets ``cfg_rdata`` to 0, lowers the request
       level and returns the clk_cfg side to idle. clk_core, its registers and
       the sample and symbol ports go on unaffected. A request that clk_core
       has already seen is carried out once with its own held fields, and is
       not acknowledged. A request held on ``cfg_req`` when the reset ends is
       started at the earliest at the second ``clk_cfg`` edge after
       ``rst_cfg_n`` rises.

When both resets are asserted together, both domains are reset as above and
either may be released first. The register port starts no request until both
have ended.

After ``rst_core_n`` ends, ``smp_ready`` stays low until ``CTRL.enable`` is
written 1, so a beat offered in the first cycle after the reset is not taken.
``sym_valid`` stays low until a tile completes. A register request held from
the first ``clk_cfg`` cycle after either reset is started once that domain
and the clk_core domain are both seen out of reset, and is then served
normally.

Concurrent requests
-------------------

The table gives the outcome wherever two requests meet on one address or
resource, or says that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - two tiles with the same sector and index
     - The covariance store handles tiles one at a time in input order and
       writes a tile's smoothed covariance before it reads the next tile's
       history. The later tile therefore smooths against the earlier one's
       result, whether or not both are in flight at once. Both give output in
       input order, each with its own configuration sample.
   * - a table entry, ``CTRL.k``, ``CTRL.fb_en`` or ``LOAD`` written while a
       tile that uses it is in flight
     - The tile keeps the values sampled at its beat 0. Every tile whose beat
       0 is accepted before ``cfg_req`` rises uses the old value, and every
       tile whose beat 0 is accepted after ``cfg_ack`` rises uses the new one.
       For a tile in between either is possible, but in input order, once one
       tile has the new value every later tile has it.
   * - FIRST written while tiles are in flight
     - FIRST is read when the solver starts a tile, not at beat 0. Every
       tile whose beat 0 is accepted after ``cfg_ack`` rises uses the new
       value, and every tile whose first output beat has left before
       ``cfg_req`` rises uses the old one. For a tile in between either is possible, but
       in input order, once one tile has the new value every later tile has
       it. Up to five tiles may therefore take an old LOAD with a new
       FIRST, or the reverse, when both are changed under traffic. To change
       both for a known tile, write ``CTRL.enable`` 0, wait for
       ``STATUS.busy`` 0, write LOAD and FIRST, and write ``CTRL.enable`` 1.
       A partial tile keeps ``STATUS.busy`` at 1 until it completes or is
       discarded, so the source must finish it first.
   * - a CTRL write in the middle of a tile
     - The open tile completes with the ``k`` and ``fb_en`` sampled at its
       beat 0, and an ``enable`` of 0 takes effect at the boundary after it.
       A tag change while ``enable`` is 0 or a BIST start is pending still
       opens a new tile, which must complete (or time out, under BIST) before
       ``smp_ready`` falls.
   * - a history clear against the covariance store's read-modify-write
     - The clear is applied between one tile's write and the next tile's read,
       never inside a tile's read-modify-write. In input order the tiles
       therefore split at one point, chosen among the tiles in flight when the
       write is performed. Tiles before it use the history as it was, and
       tiles after it see the history cleared at that point (the first tile of
       each (sector, index) takes R_new alone, and later ones smooth against
       it). Every tile whose beat 0 is accepted after ``cfg_ack`` rises lies
       after the point. Every tile whose first output beat has left before
       ``cfg_req`` rises lies before it. Clears requested before one is
       applied merge into one.
       The same point decides which tiles are without history and take the
       FIRST drop.
   * - a BIST start under traffic
     - The open tile is accepted in full and processed normally, then
       ``smp_ready`` falls. BIST starts after the last accepted tile has left
       the symbol port.
   * - a BIST start with a partial tile left and the input idle
     - After 256 consecutive ``clk_core`` cycles in which a tile is open, the
       start is pending and no beat is accepted, the partial tile is
       discarded, ``ERRORS.timeout_drops`` is incremented and BIST goes ahead.
       Idle cycles before the start is written do not count. ``smp_ready`` is
       low from the cycle after the drop.
   * - a BIST start under back-pressure on the symbol port
     - BIST waits, with ``bist_active`` at 1, until every accepted tile has
       left. There is no time-out on this wait and nothing is discarded.
   * - a BIST start while ``bist_active`` is 1
     - ignored
   * - ERRORS cleared in the cycle in which the same field counts an event
     - The field becomes 1, so the event is not lost.
   * - a table read performed in the ``clk_core`` cycle after a beat 0 is
       accepted, when the block reads that tile's entry
     - The register read is served first, and the tile's entry is read a
       cycle later. The acknowledge keeps its bound, and the tile takes the
       same entry, because no write can be performed between the two reads.
   * - a read of STATUS or ERRORS while a field changes
     - The read returns the value either before or after the change. The
       order is free.
   * - a register access during a core reset
     - A transfer the core had acknowledged before the reset may complete in
       the two ``clk_cfg`` cycles that follow the first ``clk_cfg`` rising edge
       at which ``rst_core_n`` is low. A read then returns the value read
       before the reset, and a write
       was performed before the reset and is then cleared by it. Any other
       request waits without an acknowledge and is carried out after the
       reset, so its read returns the post-reset value and its write holds.
   * - a write repeated after a core reset
     - A write that the core performed but could not acknowledge before the
       reset is performed again after it. It has the same effect as a single
       write made after the reset, because every register was reset in
       between and no register clears on a read.
   * - ``rst_cfg_n`` before a request starts
     - Nothing happens. A ``cfg_req`` still high after the reset starts the
       request then.
   * - ``rst_cfg_n`` after the start and before clk_core sees the request
     - clk_core may or may not catch the short request level. If it does, it
       performs the access once with the held fields. No acknowledge is given.
   * - ``rst_cfg_n`` while clk_core performs the access or returns the
       acknowledge level
     - The access is performed once and no acknowledge is given.
   * - ``rst_cfg_n`` in the acknowledge cycle
     - ``cfg_ack`` falls at once, so the master may or may not see it. The
       access has been performed.
   * - ``rst_cfg_n`` after the acknowledge, while the acknowledge level falls
     - The transfer is complete and nothing is lost.

In every case of a clk_cfg reset during a transfer, at most one access is
made, only at the request's own address and with its own data. A master that
did not see the acknowledge can repeat the transfer after the reset. A repeated
read or table, CTRL, LOAD, FIRST or BIST_CTRL write has the same effect as one, while
a repeated ERRORS clear or history clear also clears what was counted or
stored in between.
