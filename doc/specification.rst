Specification
=============

Elephantseal-DSK (``flexe_deskew``) is the FlexE group deskew unit of the
router line-card chip. A FlexE group (OIF FlexE Implementation Agreement 2.x)
of up to eight PHYs is split between this chip and its sister chip, and each
unit owns four of them. The unit finds and timestamps the overhead blocks of
its PHYs, buffers each PHY, agrees on a group epoch with the sister chip over
a 32-bit peer link, and releases all eight PHYs aligned to the FlexE demux.
Ports, registers and the behaviour seen at them are in :doc:`interface`.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Traffic
     - clk_core
     - Blocks per PHY
     - Blocks per core cycle
     - Overhead spacing
     - PHY skew tolerated
   * - ``mode_a``
     - 4x100GBASE-R
     - 1.125 GHz (PLL A)
     - 1.5625 G/s
     - 1.389 (25 in 18 cycles)
     - 20,461 blocks
     - 500 ns
   * - ``mode_b``
     - 4x50GBASE-R
     - 625 MHz (PLL B)
     - 0.78125 G/s
     - 1.25 (5 in 4 cycles)
     - 10,231 blocks
     - 1.1 us
   * - ``shift``
     - scan shift and capture
     - 100 MHz (clk_scan)
     -
     -
     -
     -

The overhead period is 13.1 us in both modes. The egress capacity is two
blocks per PHY per core cycle, so the 412.5 Gb/s of four 100GBASE-R PHYs
(4 x 1.5625 G/s x 66 bits) leaves with 44% headroom.

Data path
---------

Each PHY has its own lane, and the four lanes are identical:

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``ingress_port``
     - port registers, overhead locator and lock, CRC-16 check, timestamp
   * - ``write_gearbox``
     - packs 0 to 2 blocks a cycle into 4-block words, SEC-DED encoder, write staging
   * - ``phy_buffer``
     - ``sram_256x256`` and ``sram_256x32``, write pointer, read address, fill level
   * - ``read_correct``
     - SRAM output register, syndrome, correction, read staging
   * - ``egress_gearbox``
     - selects the released blocks from the staged words, egress port registers

Stored word
~~~~~~~~~~~

A word holds four consecutive blocks of one PHY, block 0 the earliest. Its
288 bits are split between the payload SRAM (bits 255:0) and the control SRAM
(bits 287:256).

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 64j+63 : 64j
     - payload of block j (block bits 65:2), j = 0 to 3
   * - 257+2j : 256+2j
     - sync header of block j
   * - 264+j
     - overhead marker of block j: 1 for the block buffered as an overhead position
   * - 277:268
     - spare, written as 0 and covered by the code
   * - 286:278
     - Hamming check bits c[8:0]
   * - 287
     - overall parity c[9]

The code is an extended Hamming code over the 278 bits d[277:0] = word[277:0].
Data bit i takes the i-th integer from 1 upwards that is not a power of two as
its position p(i), so p(0) = 3, p(1) = 5, p(2) = 6, p(3) = 7, p(4) = 9, and
p(277) = 287. Check bit c[j], j = 0 to 8, is the XOR of every d[i] whose p(i)
has bit j set. c[9] is the XOR of all 278 data bits and c[8:0].

On a read the syndrome s[8:0] is the XOR of the stored check bits with the
check bits recomputed from the stored data, and q is the XOR of all 288 stored
bits.

.. list-table::
   :header-rows: 1

   * - s
     - q
     - Outcome
   * - 0
     - 0
     - no error
   * - any, not above 287
     - 1
     - single-bit error at position s, corrected (s = 0: c[9]; a power of two 2^j: c[j];
       otherwise the data bit with p(i) = s); counted in ``CORRECTED``
   * - above 287
     - 1
     - uncorrectable, counted in ``UNCORRECTABLE``, word passed on uncorrected
   * - not 0
     - 0
     - double-bit error, uncorrectable, counted, word passed on uncorrected

Ingress
~~~~~~~

Every ingress PHY runs the same fixed pipeline, so the latency from the port
to the timestamp is equal on all four PHYs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I0
     - port registers capture ``ingN_block`` and ``ingN_valid``
   * - I1
     - overhead pattern match on both blocks, first half of both CRC-16 trees
   * - I2
     - CRC compare, lock and expected position, timestamp register loaded from the core
       copy of the time of day for an overhead block with a passing CRC
   * - I3
     - blocks, markers and timestamp handed to the write gearbox and the alignment
       controller

A valid pattern of 2'b10 (block 1 without block 0) is not legal. Block 1 is
then dropped and block 0 is ignored, and nothing else changes.

The locator counts the blocks of each PHY since its last overhead block and
applies the lock rules of :doc:`interface`. In lock, the block at the
expected overhead position is buffered with its overhead marker set, whether
its CRC passes or not, and becomes the PHY's anchor for that position: the
word address and block offset where the position starts. Only a passing CRC
gives a timestamp.

Write side
~~~~~~~~~~

The gearbox shifts 0, 1 or 2 blocks a cycle into a 4-block word. A full word
is encoded and pushed into the write staging FIFO. The SRAM input registers
are loaded at every core edge, alternately with a write (even edges) and a
read (odd edges). Edge parity comes from one free-running phase bit that the
alignment controller distributes, so the four lanes agree.

A word is full at most every second cycle, because at most two blocks arrive
a cycle, and it is written at the next even edge. The staging FIFO therefore
never holds more than one word, whatever ``STAGING_DEPTH``. The write pointer
advances by one word per write and wraps at 256 words.

An error injection armed from ``ERR_INJECT`` flips its bits in the next word
pushed into staging, after encoding.

Release
-------

The alignment controller makes one release decision per core cycle for the
four lanes together: how many blocks (0, 1 or 2) leave the egress port
registers eight core edges later, and whether the first of them is the
overhead block of a new position. Blocks of one position are indexed from 0
at its overhead block, and the index ``r`` of the next block to leave is the
same on all four PHYs.

Every lane reports ``A[N]``, the number of blocks of the current position that
it has written into its buffer (a count of whole words, times four, less the
anchor offset). The controller takes ``A``, the least of the four, and ``N``,
the overhead spacing of the mode. In a cycle that is not held:

- ``c = min(2, A - F - r, N - r)``, and 0 if that is negative,
- the three cycles after an overhead release are held, so ``c = 0`` (five at the
  first alignment), which is the time that the lanes' written counts take to
  come back through the two-stage minimum,
- at ``r = N`` the egress waits for the next overhead release.

``F`` is set to ``A - LEAD`` (0 if negative) at the end of the held cycles
after each overhead release that used an epoch, when ``A`` counts the new
position. A release on a stand-in keeps the previous ``F``. The overhead block
of the next position is released:

- with an epoch, at the decision in which the core copy of the time of day is
  first at least ``E + RELEASE_DELAY - 2``,
- on a stand-in, when the clk_tod side has reported that the position has no
  epoch, at the decision in which the core copy is first at least
  ``Ep + 4092 + RELEASE_DELAY - 2``, where ``Ep`` is the epoch used at the
  previous position (its own, or its stand-in),
- on a stand-in, when nothing at all has arrived for the position, at the
  decision in which the core copy is first at least
  ``Ep + 4100 + RELEASE_DELAY - 2``.

The clk_tod side reports a position without an epoch as soon as it knows: when
the local set had no timestamp, when the sister sent ``2'b11``, or ``2'b01``
with ``2'b00`` or four idle cycles after it, when a peer-link reset dropped
the pair, or when the pair failed the 2,048-tick test. A lone ``2'b10`` or
``2'b00`` word is only counted, and a position that gets no other word takes
the 4,100-tick stand-in. An epoch that comes after its position was released
is dropped by its tag.

The stand-in is the same in both units when both lack the epoch, because both
released the previous position at the same epoch. One overhead period is
4,092.2 ticks in mode A and 4,092.4 in mode B, so the reported stand-in leaves
at most half a tick plus the far end's drift (0.4 tick at 100 ppm) ahead of
the position's true schedule, and the egress has reached the overhead block
by then thanks to the lead. When only one unit lacks the epoch, the two units
differ by the epoch's own move over one period: under a tick, or up to 4
ticks (8 in mode B) when a marker gap stretched the period on the globally
latest PHY. The silent case adds 8 ticks so that it cannot fire ahead of an
epoch still in flight. In mode B that holds only because the least
``RELEASE_DELAY`` takes one tick more for a stretched period. The silent case
is meant for a sister that has stopped answering, and the earliest PHY may
overflow while the egress waits for it at full skew.

If ``r`` has not reached ``N`` when the overhead release is due, the
alignment is dropped instead. The first alignment after reset or after a
drop is the overhead release of a position, with every lane holding an
anchor for it. A lane whose writes pass its anchor before the release's read
loses the anchor and sets ``OVERFLOW``, and the unit stays unaligned until a
position for which every lane keeps its anchor.

Read schedule
~~~~~~~~~~~~~

Each lane turns the decisions into reads of its own. The latency from the SRAM
address register to the egress port register is six core edges through a
fixed path:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register loaded
   * - T-6 (or T-7)
     - SRAM input register with the read address
   * - T-5
     - SRAM output (218 ps after the macro's clock, 240 ps derated)
   * - T-4
     - SRAM output register
   * - T-3
     - syndrome register, with the word
   * - T-2
     - corrected word, into the read staging FIFO
   * - T-1 to T
     - block select, then egress port register

A lane needs a new word when a decision releases the first block that it
takes from that word. The read then loads at edge T-7 if that is a read edge,
else at T-6, and the word waits at most one cycle in staging. Reads of one
lane never collide. Two blocks a cycle span at most four consecutive indices
over any two cycles, so new words are at least two cycles apart, and the read
windows [T-7, T-6] of two such words do not overlap. The overhead block of a
position is always the first block of a new read, even when its word was read
before for the blocks ahead of it, and the held cycle after it keeps the next
word two cycles away.

The read latency is counted for every read, from the address register to the
egress port register of the first block that the read delivers, and is 6 or 7
cycles. Blocks after the first in a word leave as the decisions release them.
When the release stops in the middle of a word (the egress waits for ``A``),
the rest of the word waits in staging, and those blocks leave more than 7
cycles after their read. The overhead block is never among them.

Staging entries
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Depth
     - Write staging
     - Read staging
   * - 1
     - the encoded word until its even edge
     - the word being released; a straddling release takes its second block from the
       corrected word register, and a word read at T-7 waits there one cycle
   * - 2
     - as depth 1; the second entry is never occupied
     - entry 0 the word being released, entry 1 the next word
   * - 3
     - as depth 1; entries 1 and 2 are never occupied
     - as depth 2; entry 2 is never occupied

Throughput is the same at every depth. Depth 1 holds every word that the
schedule needs, so extra entries add only registers.

Fill levels
~~~~~~~~~~~

Between overhead positions block ``k`` leaves a fixed number of written blocks
(``F``) after the latest PHY wrote block ``k``, so the egress pace is the
latest PHY's own pace. A far end 100 ppm off the local PLL, or a 20-block gap
where the PCS removed an alignment marker, changes when blocks arrive but not
how many the latest PHY holds: it holds ``F`` plus at most the 2 blocks of one
decision plus the 8-cycle decision pipeline (at most 16 blocks). Any other PHY
holds that plus its skew to the latest one, which is at most 500 ns (782
blocks) in mode A and 1.1 us (860 blocks) in mode B. ``F`` is set at each
overhead release from the exchanged schedule. Between positions that schedule
moves against the latest local PHY by the drift between two far ends that are
each within 100 ppm (200 ppm of one overhead period, 2.6 ns, 4 blocks in mode
A) plus one timestamp tick (3.2 ns, 5 blocks in mode A, 3 in mode B). A gap
on the latest local PHY between its overhead block and the release lowers
``F`` by up to 20 blocks, and a gap there before the next overhead block
delays the local egress by 20 blocks while the epoch, set by the sister's
PHYs, may not move.

In mode A the lead must cover one gap (20 blocks), one tick (5), the drift
(4), the word granularity of ``A`` (up to 3 blocks) and the growth of ``A``
before ``F`` is set. After a release that continues the alignment ``F`` is set
after three held cycles, in which ``A`` grows by about 4 blocks (3 x 1.389),
so the budget is 36 blocks. At the first position after a first alignment
(after reset, ``CONTROL.REALIGN``, a mode switch or any drop) ``F`` is set two
cycles later, and ``A`` grows by about 7 blocks (5 x 1.389), which makes 39
blocks. In mode B the same terms come to 32 blocks (20, 3, 2, 4 and 3), and to
35 blocks at the first position (6.25 blocks of growth). ``LEAD`` is 40 by
default, one block above the largest of these budgets, so the egress reaches
the next overhead block before its release even when every term is at its
full size at once. In the bench run ``test=apb,lead_gap``, with the epoch set
by the sister and a 20-block gap on the latest PHY at several distances ahead
of its overhead block, the egress reached the overhead block at least 2.8
blocks early (far ends at -100 and +100 ppm, first period after
``CONTROL.REALIGN``) and 5.6 blocks early in steady state. An egress that is
early pauses at the overhead block, and the levels restart from the same
bound at every position. The lead does not raise the largest level, which is
set at the overhead release.

The largest level is that of the earliest PHY at an overhead release. It
holds its overhead block for the skew, for a marker gap just ahead of the
globally latest PHY's overhead block (which delays the epoch by 20 blocks),
and for the time from the latest timestamp to the decision. That time is at
most ``RELEASE_DELAY - 2`` ticks plus the two ingress cycles up to the
timestamp stage. With ``RELEASE_DELAY`` at its least value for the 80 ns link
(see Release delay):

.. list-table::
   :header-rows: 1

   * - Mode
     - Skew
     - Gap
     - Hold to the decision
     - Bound
     - Model
     - Two-unit testbench
     - Buffer
   * - mode_a
     - 500 ns, 782 blocks
     - 12.8 ns, 20 blocks
     - 42 ticks, 129.8 ns, 203 blocks
     - 1,004 blocks
     - 998 blocks
     - 1,001 blocks
     - 1,024 blocks (256 words)
   * - mode_b
     - 1.1 us, 860 blocks
     - 25.6 ns, 20 blocks
     - 45 ticks, 140.8 ns, 110 blocks
     - 990 blocks
     - 984 blocks
     - 987 blocks
     - 1,024 blocks

Every tick of ``RELEASE_DELAY`` above the least value holds 5 more blocks in
mode A (2.5 in mode B) and takes 3.2 ns from the skew tolerance. At the reset
value of 48 ticks the same case reaches 1,030 blocks in mode A, 258 words, and
overflows, so you must set ``RELEASE_DELAY`` for the link as described under
Release delay.

Time of day and alignment
-------------------------

Time of day
~~~~~~~~~~~

``tod_sync`` captures ``tod_count`` in a port register and keeps its own count,
which follows the board count. A free-running 48-bit count ``G`` in clk_tod,
cleared by ``rst_tod_n``, steps by one every tick and crosses to clk_core as a
Gray code, one two-flop synchronizer per bit. Because ``G`` never jumps, the
Gray bus never changes more than one bit per tick. The time of day is ``G``
plus an offset. The offset crosses to clk_core as held data with request and
acknowledge whenever it changes: when the board count steps by other than +1,
and for the first value after ``rst_tod_n``. Until the acknowledge returns,
the time of day is invalid in both domains.

In clk_core the synchronized Gray code is decoded and the offset added, in two
pipeline stages, giving the one core copy of the time of day that every
ingress timestamp uses. The valid flag crosses on its own synchronizer and
reaches clk_core two cycles ahead of any value that a reset of ``G`` changes.
When the valid flag falls, the core drops all pending timestamps and its
alignment.

The board count wraps from 2^48 - 1 to 0, which is a step of +1. The release
compare, the 2,048-tick pair test and the choice of the later timestamp take
the difference of two times modulo 2^48 as a signed number, so they hold
through the wrap.

Exchange
~~~~~~~~

1. Each lane timestamps its overhead block at stage I2.
2. The controller opens a position at the first anchor and closes it when all
   four lanes have one, or 4,096 core cycles after it opened (3.6 us in mode A,
   6.6 us in mode B, longer than the largest skew), with the missing lanes
   counted as giving no timestamp. The latest of the four
   timestamps is the position's local latest. If any lane gave no timestamp,
   the position has none. Each position gets a 2-bit tag. Overhead blocks
   seen while the time of day is invalid open no position, and lanes whose
   overhead block comes after the reload form a position that closes 4,096
   core cycles after it opened, without a timestamp.
3. The local latest (or its absence) and the tag cross to clk_tod and leave on
   ``ptx_data`` within 8 clk_tod cycles of the last timestamp.
4. The receive FIFO delivers the sister's words in clk_tod. A sister timestamp
   is paired with the local latest of the position when the two are less than
   2,048 ticks apart. A local latest that finds no sister timestamp within
   1,024 ticks, or a sister word of 2'b11, gives no epoch. A position sent
   without a timestamp still takes one sister word, the first one stored or
   arriving within 1,024 ticks, so that the sister's answer is never paired
   with a later position.
5. The later of the two timestamps is the epoch ``E``. It crosses back to
   clk_core with its tag.

A peer-link reset (``rst_prx_n`` or ``rst_tod_n``) drops the position being
exchanged, so it is released without an epoch.

A rate change ends every position of the old rate in both units. The mux
passes two or three edges of the outgoing PLL after ``rate_sel`` changes, and
the blocks that they take are of the old rate, so every clk_core edge is
marked with the PLL that gave it. A flip-flop on clk_core samples the B
side's enable, which is 0 at every PLL A edge that the mux passes and 1 at
every PLL B edge, because each enable changes only on its own PLL's falling
edge and only after the other side's enable has fallen. Two more flip-flops
carry the mark beside the blocks to the lane walk at I1 and to the timestamps
at I2. A lane walks the blocks of the outgoing PLL with its old lock and
spacing, and walks the first blocks of the new PLL from a cleared lock, as
after a reset, with the spacing of the new rate.

The controller forgets an open position when the mark at I2 changes and when
its own synchronized ``rate_sel`` (``mode_b``) changes, and the lanes that had
not given its overhead block open a new position with their first overhead
block of the new rate. A position closes and crosses to clk_tod only when its
blocks came from the PLL that ``mode_b`` selects, so overhead blocks that the
outgoing PLL takes after the change open or complete no position of the new
rate, give no peer word and anchor no release. Each position crosses to
clk_tod with its rate, and every peer word carries the rate in bit 29.

In clk_tod, where ``rate_sel`` passes a two-flop synchronizer of its own, the
unit drops its local latest and any stored sister word that are not yet
paired. From then on it drops a position of its own and a sister word whose
rate is not the one that clk_tod sees. The synchronizer in clk_tod sees the
change before any position of the new rate can reach it, since that takes the
clock mux's handover, the ingress stages and the crossing. Every word of the
new rate is exchanged as any other, however soon after the change its
overhead blocks came, so the unit aligns at the first position of the new
rate. Both units apply the same rule, so no word of the old rate is paired
with one of the new rate. A sister word of the new rate that reaches clk_tod
before the unit's own synchronizer sees the change is dropped too, which
cannot happen when both units take ``rate_sel`` from one source (integration
notes, Mode switch), because that word passes the sister's handover, ingress
stages, crossing and transmit register and the link first.

Release delay
~~~~~~~~~~~~~

``RELEASE_DELAY`` must cover the whole exchange, because the release decision
fires when the core copy of the time of day reaches ``E + RELEASE_DELAY - 2``
and the epoch must be armed in clk_core one cycle before that. The overhead
read starts at that decision and cannot start earlier on a guess. The exchange
is counted from the start of the tick that the latest timestamp names, through
the RTL's own stages, each at its worst phase:

.. list-table::
   :header-rows: 1

   * - Stage
     - mode_a
     - mode_b
   * - the timestamp names the start of its tick
     - 3.2 ns
     - 3.2 ns
   * - close one cycle after the timestamp, crossing request one cycle later
     - 1.78 ns
     - 3.2 ns
   * - first clk_tod edge, synchronizer, high and low peer words
     - 12.8 ns
     - 12.8 ns
   * - link
     - L
     - L
   * - capture at the next ``clk_prx`` edge, FIFO write
     - 6.4 ns
     - 6.4 ns
   * - first clk_tod edge, pointer synchronizer, word register
     - 9.6 ns
     - 9.6 ns
   * - pairing, epoch crossing request
     - 3.2 ns
     - 3.2 ns
   * - first core edge, synchronizer, pulse, armed
     - 3.56 ns
     - 6.4 ns
   * - armed one cycle ahead of the compare
     - 0.89 ns
     - 1.6 ns
   * - core copies of the two units up to one cycle apart
     - 0.89 ns
     - 1.6 ns
   * - three crossings at their 0.9 ns bound, clk_tod skew between the chips
       and clock insertion (1 ns)
     - 3.7 ns
     - 3.7 ns
   * - **exchange**
     - **L + 46.0 ns**
     - **L + 51.7 ns**

``RELEASE_DELAY - 2`` ticks must cover the exchange. In mode B a marker gap
can also stretch the step of the epoch from one position to the next to 4,101
ticks (4,092.4 ticks at -100 ppm plus 8 ticks of gap), one more than the
silent stand-in allows, so mode B takes one tick more. The least delay is the
exchange plus 6.4 ns in mode A and plus 9.6 ns in mode B, rounded up to whole
ticks. It rests on the RTL's stages, not on the requirement's bound of 8 ticks
from the last timestamp to the peer word, and any change to these stages
changes it.

Set ``RELEASE_DELAY`` to the least value for your link, the same in both
units. A smaller one arms the epoch after its decision, so the unit releases
late by the shortfall and the two units leave apart. A larger one holds more
of the buffer. The earliest PHY must still hold its anchor at the release, so
its skew, gap and hold to the decision, counted as in the Fill levels table,
must fit in 1,024 blocks. The largest useful value is therefore about 206
ticks in mode A ((1,024 - 3) / 5 + 2) and 410 in mode B
((1,024 - 2.5) / 2.5 + 2) at zero skew, less one tick for every 5 blocks
(mode A) or 2.5 blocks (mode B) of skew and gap. Above it the earliest PHY's
anchor is overwritten before its release, so no position can be released and
the unit does not align. The reset value of 48 ticks covers a link of up to
101 ns in mode A and 92 ns in mode B. In mode A the full skew of 500 ns with a
marker gap holds up to 46 ticks, that is a link of up to 94 ns. The skew
tolerated with a gap just ahead of the latest PHY's overhead block, at both
+100 and -100 ppm, comes from the reference model
(``model/skew_tolerance.py``, 0.5 ns steps):

.. list-table::
   :header-rows: 1

   * - Link
     - mode_a least delay
     - mode_a skew tolerated
     - mode_b least delay
     - mode_b skew tolerated
   * - 20 ns
     - 23 ticks
     - 576.0 ns
     - 26 ticks
     - 1,209.5 ns
   * - 40 ns
     - 29 ticks
     - 557.5 ns
     - 32 ticks
     - 1,190.5 ns
   * - 60 ns
     - 36 ticks
     - 535.0 ns
     - 38 ticks
     - 1,171.0 ns
   * - 80 ns
     - 42 ticks
     - 515.5 ns
     - 45 ticks
     - 1,148.5 ns
   * - 100 ns
     - 48 ticks
     - 496.0 ns
     - 51 ticks
     - 1,129.5 ns

With the 80 ns link of the two-unit testbench and the least values, the epoch
is armed at least 9.8 ns (mode A) and 17.6 ns (mode B) ahead of its target in
simulation, against the 0.9 ns and 1.6 ns that the compare needs. The
simulation has no crossing delays and its clock phases are not the worst, so
the stage sum above, not that slack, sets the least value.

Peer link
~~~~~~~~~

The transmit side drives ``ptx_data`` and ``ptx_valid`` from clk_tod registers
and forwards clk_tod on ``clk_ptx`` through a clock buffer, with the same
polarity. The data therefore changes 0 to 1.28 ns after the ``clk_ptx`` edge at
the pins, which is the window that the receiver assumes for ``prx_data``.

``prx_data`` and ``prx_valid`` are captured on clk_prx and written into an
8-entry asynchronous FIFO with Gray pointers, read in clk_tod. The sister sends
at most one word per clk_tod cycle and clk_prx is mesochronous to clk_tod, so
the FIFO never fills. Each side's reset also resets the other side through a
reset synchronizer, and the write side stays in reset until the read side has
come out of reset, so both pointers always restart together.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The pclk side sends all configuration registers to clk_core as one held word
with request and acknowledge, over and over, so that a reset of either side is
followed by a fresh copy within one transfer (under 2 us). ``CONTROL.REALIGN``
and ``ERR_INJECT.ARM`` travel as toggles, so that each write acts once. The
snapshot carries the arm toggle back once every lane of the mask has applied
the arm, which clears ARM. Counters, status and event flags come back to pclk
the same way, as one snapshot from clk_core. Peer-word errors, which are found
in clk_tod, reach clk_core with the epoch of the position being exchanged.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - clk_core
     - ``clk_pll_a``, ``clk_pll_b`` or ``clk_scan`` through two muxes
     - 0.8888, 1.6 or 10 ns
     - lanes, core side of the controller, core side of every crossing
   * - clk_tod
     - ``clk_tod``
     - 3.2 ns
     - time of day, controller tod side, peer transmit, FIFO read
   * - clk_ptx
     - ``clk_ptx`` output, generated from clk_tod
     - 3.2 ns
     - the sister chip's receiver
   * - clk_prx
     - ``clk_prx``
     - 3.2 ns
     - peer receive capture, FIFO write
   * - pclk
     - ``pclk``
     - 10 ns
     - APB registers

Clock mux
~~~~~~~~~

``clock_reset`` holds a glitch-free mux of PLL A and PLL B. Each side has an
enable flip-flop clocked on the falling edge of its PLL, with an asynchronous
clear, and an AND gate of the PLL clock with that enable. An OR gate joins
the two sides. A side's enable rises only after the other side's enable, seen
through a two-flop synchronizer clocked by this side's PLL, has fallen, and
only while ``rate_sel`` selects it (through its own two-flop synchronizer).
The enable falls on a falling edge, when the PLL is low, so no pulse is cut.

``rst_core_n`` clears the enable of the side that ``rate_sel`` does not
select, asynchronously, and sets that side's two synchronizers, of
``rate_sel`` and of the other side's enable, to read "disabled". A PLL that
restarts after the clear therefore finds its side off until ``rate_sel``
selects it. The selected side keeps running, so the core logic is clocked
during its reset and resets synchronously. If the outgoing PLL stopped before
its enable fell, high or low, the clear still forces that side's AND gate to
0, and the selected side starts through its synchronizer. An ICG cell is not
used here, because its latch keeps the old enable while a stopped clock stays
high.

A scan flip-flop on clk_core samples the B side's enable to mark each core
edge with its PLL (see Exchange). In mode B its path starts on a falling edge
of PLL B and ends half a period later at the tree's insertion delay. In mode A
the enable is 0, and in scan test the path is not timed.

A second mux selects ``clk_scan`` when ``test_mode`` is 1. The mux flip-flops
use asynchronous-clear cells and are kept off the scan chains. In mode A each
phase of PLL A lasts 444.4 ps and no pulse at the mux output may be shorter
than 0.44 ns, so the rise and fall delays from the PLL port to the mux output
must match within 2 ps at every corner. Each edge passes each NAND of the
scan mux once, one rising and the other falling, so the two NANDs' loads and
input slopes decide the balance. The last NAND's rise slows with its load
more than the first one's, so the root buffer beside it is a BUFx8, whose
input is the smallest of the strong buffers, and nothing else loads either
NAND.

The timer does not check that floor. ``constraints/clock_mux.sdc`` sets a
minimum pulse width of 0.44 ns on both mux outputs
(``u_clock_reset.u_pll_join/Y`` and ``u_clock_reset.u_scan_mux.u_join/Y``),
but OpenSTA checks pulse width only at register and macro clock pins, so
neither output is ever checked. The pulse-width slack that sign-off reports
in mode_a is that of a register clock pin against the flip-flop's own minimum
width. Two project checks hold the floor instead. The mode-switch test on the
routed netlist with SS and FF delays measures every pulse at the mux output
across a switch, and ``scripts/clock_mux_duty.tcl`` measures the rise and
fall delays from each PLL port to both mux outputs at SS, TT and FF against
the 2 ps limit and the 0.44 ns floor (``runs/pulse_floor.rst``).

Clock gates
~~~~~~~~~~~

Each register group of 16 or more flip-flops that shares one load enable is
clocked through its own gate, a ``clock_gate`` wrapper around an ICGx1 cell,
named after the group (``u_<group>_gate``). The gates are there for power.
Release 1.0 held every load-enabled register through a multiplexer on D and
drew 114.24 mW at TT on the sustained workload. A gate stops the clock of
its group in every cycle in which the group holds, which saves the clock
power of its flip-flops and the multiplexer that would otherwise hold them.
Narrower groups hold through a multiplexer on D, and synthesis infers no
other gate.

A gate drives either synchronously reset registers or data-only registers,
never both. The enable of a gate over reset registers is its load enable or
the reset, so that the registers clear in reset. A gate over data-only
registers keeps its functional enable and stays closed through a reset. The
enable of each held word of a crossing includes its domain's reset, so a
reset of one domain never changes a word that another domain is taking (see
`Crossings`_).

The clock pin of a gate is one tree stage ahead of its flip-flops, so its
enable must meet setup earlier than their data. Most enables come from
registers through a few levels of logic. Four are deeper, because computing
them a cycle earlier would move an event at the ports: in clk_core the
accepted local timestamp (the close of a position) and the previous epoch
(the overhead release decision), and in clk_tod the accepted offset reload
(a 48-bit comparison) and the accepted epoch result (the 49-bit pair test).
The timer checks every enable as a clock-gating setup check.

The clock mux, the reset synchronizers, the synchronizer flip-flops, the SRAM
clock pins and the port registers on the four edges are not gated.

.. list-table:: Clock gates outside the PHY lanes
   :header-rows: 1
   :widths: 40 10 8 30 12

   * - Gate
     - Clock
     - Bits
     - Opens when
     - Registers
   * - ``u_tod_sync.u_reload.gen_held_gate.u_held_gate``
     - clk_tod
     - 48
     - a reload is accepted
     - data
   * - ``u_tod_sync.u_reload.gen_dst_data_gate.u_dst_data_gate``
     - clk_core
     - 48
     - a reload is delivered
     - reset
   * - ``u_tod_sync.u_core_offset_gate``
     - clk_core
     - 49
     - a reload is delivered
     - reset
   * - ``u_align_ctrl.u_position_gate``
     - clk_core
     - 66
     - a position is open or a lane sees its overhead block
     - reset
   * - ``u_align_ctrl.u_local.gen_held_gate.u_held_gate``
     - clk_core
     - 62
     - a position is sent
     - data
   * - ``u_align_ctrl.u_local.gen_dst_data_gate.u_dst_data_gate``
     - clk_tod
     - 62
     - a position is delivered
     - reset
   * - ``u_align_ctrl.u_exchange.u_local_gate``
     - clk_tod
     - 110
     - a position is delivered
     - reset
   * - ``u_align_ctrl.u_exchange.u_sister_gate``
     - clk_tod
     - 49
     - a sister word arrives
     - reset
   * - ``u_align_ctrl.u_result.gen_held_gate.u_held_gate``
     - clk_tod
     - 104
     - an epoch, a report or an error count is sent
     - data
   * - ``u_align_ctrl.u_result.gen_dst_data_gate.u_dst_data_gate``
     - clk_core
     - 104
     - a result is delivered
     - reset
   * - ``u_align_ctrl.u_epoch_gate``
     - clk_core
     - 48
     - a result carries an epoch
     - reset
   * - ``u_align_ctrl.u_target_gate``
     - clk_core
     - 96
     - the expected position's epoch arrives
     - reset
   * - ``u_align_ctrl.u_previous_epoch_gate``
     - clk_core
     - 48
     - an overhead block is released
     - reset
   * - ``u_align_ctrl.u_start_gate``
     - clk_core
     - 36
     - the start of a position is taken
     - data
   * - ``u_peer_link.u_second_half_gate``
     - clk_tod
     - 24
     - a timestamp is framed
     - reset
   * - ``u_peer_link.u_rx_timestamp_gate``
     - clk_tod
     - 72
     - a word leaves the receive FIFO
     - reset
   * - ``u_peer_link.u_fifo.gen_entry[0..7].gen_gate.u_entry_gate``
     - clk_prx
     - 8 x 27
     - a word is written into the entry
     - data
   * - ``u_apb_regs.u_irq_enable_gate``
     - pclk
     - 24
     - ``IRQ_ENABLE`` is written
     - reset
   * - ``u_apb_regs.gen_counter[0..14].u_counter_gate``
     - clk_core
     - 15 x 16
     - the counter's event occurs
     - reset
   * - ``u_apb_regs.u_config.gen_held_gate.u_held_gate``
     - pclk
     - 34
     - a configuration word is accepted
     - data
   * - ``u_apb_regs.u_config.gen_dst_data_gate.u_dst_data_gate``
     - clk_core
     - 34
     - a configuration word is delivered
     - reset
   * - ``u_apb_regs.u_snapshot.gen_held_gate.u_held_gate``
     - clk_core
     - 408
     - a snapshot is accepted
     - data
   * - ``u_apb_regs.u_snapshot.gen_dst_data_gate.u_dst_data_gate``
     - pclk
     - 408
     - a snapshot is delivered
     - reset

Each PHY lane clocks its wide load-enabled registers through gates of its
own, and every lane gate drives data-only registers. Each gate's enable is the
group's load enable and comes from a register or a few gates after one. For
the overhead timestamp the CRC compare is registered at I1, so its enable at
I2 is the lock walk alone. Every lane enable depends on registers that the
lane's copy of ``rst_core_n`` clears, so it is low during a core reset and the
held words keep their values. The read and write pointers and the counters
``written`` and ``anchor_written``, whose two low bits load apart from the
rest, keep a multiplexer on D.

.. list-table:: Clock gates of each PHY lane
   :header-rows: 1
   :widths: 40 10 38 12

   * - Gate
     - Bits
     - Opens when
     - Registers
   * - ``u_write.g_slot[0..2].u_slot_gate``
     - 67 each
     - a block is written into the gearbox slot
     - data
   * - ``u_write.u_word_gate``
     - 268
     - a gearbox word is complete
     - data
   * - ``u_write.u_staging.g_entry[i].u_entry_gate``
     - 292
     - the write staging entry is filled or shifted
     - data
   * - ``u_read.g_queue.u_queue.g_entry[i].u_entry_gate``
     - 268
     - the read staging entry is filled or shifted (``STAGING_DEPTH`` above 1)
     - data
   * - ``u_write.u_injection_gate``
     - 17
     - an error injection is armed
     - data
   * - ``u_ingress.u_oh_timestamp_gate``
     - 48
     - an overhead block is seen
     - data
   * - ``u_read.u_current_word_gate``
     - 268
     - the read side advances
     - data
   * - ``u_read.u_decode.u_corrected_data_gate``
     - 268
     - a corrected word is valid
     - data

The release sums ``sum`` and ``sum_plus_one`` (17 bits each) and the count
``remaining`` (16 bits) keep their multiplexer. They hold only when a
decision releases no block, which two 17-bit comparisons decide, and that
count cannot be known a cycle earlier without a second set of comparators.
They load in most aligned cycles, so a gate would save little. Their load
enable is also the release decision, the slowest path of release 1.0
(+20.3 ps at SS in mode A), which a gate would have to meet one stage
earlier.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a three-flop
synchronizer in its own domain, built from asynchronous-clear cells, which
``test_mode`` bypasses. Functional flip-flops reset synchronously from the
synchronizer's output, which is registered once more beside each lane unit
and each unit-level block so that no reset net crosses the die in one cycle.
The effect of each reset alone and the minimum length of 160 ns are in
:doc:`interface`. The longest chain that a reset must clear is the local
reset register, the 8-cycle decision pipeline and the 6-cycle read path, 15
core cycles (24 ns in mode B), and a configuration or snapshot handshake, 6 cycles of
the slower clock (60 ns for pclk), so 160 ns covers each with margin.

Note that a register copy of a reset holds its power-up value until the first
edge of its clock, although the synchronizer output is already low. The RTL
checks of the decision protocol, the read latency, the read slots, the
corrected word and the staging FIFOs therefore start only after their own
reset copy has been seen low, so that a bench run from a random start does not
judge state that no reset has reached yet.

A reset of one side of a held-data crossing never changes the word held for
the other side, because that word has no reset and loads only outside its
own domain's reset (see `Crossings`_). Each transfer is therefore received
with the value held, or dropped. A dropped configuration or snapshot is
repeated by the next one, since both are sent over and over, and an offset
is reloaded after the time-of-day reset. The local timestamp and the epoch
belong to a position that the same reset drops.

.. list-table:: Held-data transfers under a reset of one side
   :header-rows: 1
   :widths: 16 42 42

   * - Transfer
     - Source reset alone
     - Destination reset alone
   * - Time-of-day offset
     - ``rst_tod_n``: a transfer being taken delivers the held offset or is
       dropped, and the request that the reset itself toggles is dropped. The
       time of day stays invalid until the first value after the reset is
       reloaded.
     - ``rst_core_n``: the held offset is delivered again after the reset and
       raises no time-of-day jump.
   * - Local latest timestamp
     - ``rst_core_n``: a transfer being taken delivers the held timestamp, and
       with it the first peer word, or is dropped. The alignment is dropped.
     - ``rst_tod_n``: transfers during the reset are acknowledged and dropped.
   * - Epoch
     - ``rst_tod_n``: a transfer being taken delivers the held epoch or is
       dropped. The core drops its alignment when the time of day turns
       invalid.
     - ``rst_core_n``: transfers during the reset are acknowledged and
       dropped.
   * - Configuration
     - ``presetn``: a transfer being taken delivers the held word or is
       dropped. clk_core keeps the previous configuration until the first word
       after the reset, with the reset values, arrives.
     - ``rst_core_n``: the held word is delivered again after the reset.
   * - Snapshot
     - ``rst_core_n``: a transfer being taken delivers the held snapshot or is
       dropped. The APB registers keep the previous snapshot until the first
       one after the reset arrives.
     - ``presetn``: the held snapshot is delivered again after the reset, and
       its events are not set again.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Content
     - Scheme
   * - clk_tod
     - clk_core
     - ``G``, 48-bit Gray count
     - two-flop synchronizer per bit, bit skew below one core period
   * - clk_tod
     - clk_core
     - time-of-day offset and valid flag
     - held data with request and acknowledge; valid flag synchronized
   * - clk_core
     - clk_tod
     - local latest timestamp, tag, ``RELEASE_DELAY`` and rate
     - held data with request and acknowledge
   * - clk_prx
     - clk_tod
     - peer words
     - 8-entry asynchronous FIFO, Gray pointers, coupled resets
   * - clk_tod
     - clk_core
     - epoch and tag
     - held data with request and acknowledge
   * - pclk
     - clk_core
     - configuration
     - held data with request and acknowledge, repeated
   * - clk_core
     - pclk
     - counters, status, event flags
     - snapshot with request and acknowledge, repeated
   * - ``rate_sel``
     - clk_pll_a, clk_pll_b, clk_core
     - clock select and rate
     - two-flop synchronizers
   * - reset ports
     - own domain
     - reset
     - asynchronous assertion, three-flop synchronous release

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at
most 0.8888 ns with ``set_false_path -hold``. The exceptions of the
configuration and the snapshot pair pclk with clk_core only. The 48 Gray bits
are bounded at 0.5 ns, 56% of a mode A core period, and their skew with clock
arrivals included is measured on the layout. No flow step groups or places
their launch and first-stage flip-flops, so the bit skew rests on that bound
and that measurement.

A held-data crossing works as follows. The source loads its word into the
held register only outside its own reset and only once the previous word is
acknowledged, toggles the request and sets a valid flag. The held register
has no reset and its clock gate opens only on such a load. The source reset
clears the request and the valid flag but leaves the word. The destination
takes a request at each change of its synchronized copy and returns it as
the acknowledge. It delivers the word, as a one-cycle pulse beside the
captured value, only when the valid flag is set, and reads the flag, like the
word, only in that cycle. The destination therefore never receives a word
that was never loaded (a power-up value), and after a reset of the source
alone it receives the held word intact or nothing. Where a transfer is
repeated after a reset (offset, configuration and snapshot), the acknowledge
is held opposite the request during the destination's reset, so the held
word is taken again when that reset ends. The source of such a transfer also
sees the destination's reset through a synchronizer and stays busy while it
sees it, so no word loads during that reset except in the two source cycles
before it is seen. The first request taken after a destination reset is
therefore that of the held word. It is treated as a repeat whether its word
is delivered or not, so it raises no time-of-day jump and sets no interrupt
event. The first offset after ``rst_tod_n`` sets ``TOD_JUMP``, except when it
is the first transfer that clk_core takes after its own reset.

Scan
----

Every functional flip-flop is an SDFH scan flip-flop. Chains are stitched by
location within one clock domain: 16 chains in clk_core, shifted on
``clk_scan`` through the scan mux, and one each in clk_tod, clk_prx and pclk,
shifted on their own ports. No chain ends on the first stage of a
synchronizer. The asynchronous-clear flip-flops of the clock mux and of the
reset synchronizers are off the chains. Each scan output is the AND of its chain's last
flip-flop and ``test_mode``, so it reads 0 outside scan test, as the RTL ties
it.

In shift, ``scan_enable`` is bounded like an asynchronous input: at most
888.8 ps from the port to every scan-enable pin, with no hold check. The
tester must change it only while every shift clock is quiet, at least one
shift period ahead of the next edge of ``clk_scan``, ``clk_tod``, ``clk_prx``
or ``pclk``.

The test enable of every clock gate is driven from ``scan_enable``, so every
gate passes the clock in shift, and its functional enable decides in
capture. The gates' test-enable pins are among the scan-enable pins that the
888.8 ps bound covers. In mode A and mode B ``scan_enable`` is held at 0.

Floorplan
---------

Data flows from west to east. The eight SRAMs form one row across the middle
of the core, as four PHY slices from west (PHY 0) to east. In each slice the
control SRAM (8.36 x 42 um) faces its payload SRAM (33.25 x 84 um) across a
shared pin channel of about 14 um, where the 288-bit word is assembled and
checked. Every payload SRAM faces west with its pins on its west edge and is
flipped so that its clock pin is at the bottom. A slice is about 56 um wide
and the row about 225 um.

Ingress port registers and overhead locators line the west edge, egress
port registers the east edge. The strips of about 48 um north and south of
the row carry the east-west buses. The clk_tod, clk_prx and peer-link logic
sits in the north strip near its pins, the APB logic, reset synchronizers
and clock muxes in the south strip, with the muxes and the three core clock
pins at the middle of the south edge.

.. list-table:: Edges and pins
   :header-rows: 1

   * - Edge
     - Ports
   * - west
     - ``ing0`` to ``ing3``, north to south, 536 signals
   * - east
     - ``egr0`` to ``egr3``, north to south, 536 signals
   * - north
     - ``tod_count``, ``clk_tod``, ``prx_data``, ``prx_valid``, ``clk_prx``, ``ptx_data``,
       ``ptx_valid``, ``clk_ptx``
   * - south
     - APB, resets, ``rate_sel``, test and scan, with ``clk_pll_a``, ``clk_pll_b`` and
       ``clk_scan`` at the middle

The core is about 1.4:1, long side east-west, at 53% utilization at the
floorplan, counting standard cells and SRAMs. The SRAMs take 12,580 um2. The
power grid uses M1 and M2 rails, M5 and M6 straps and M7 straps as the supply
pins, with a grid over each SRAM that joins its M4 pins. Signal routing stays
on M1 to M7.

Clock tree
~~~~~~~~~~

The clk_core tree is rooted at the muxes in the middle of the south edge and
is built by hand down to one tap per clock region. The SRAM row splits the
core into a north strip, a south strip and the four pin channels. Each strip
is cut into four parts, one above or below each PHY slice, and the port
registers of the west and east edges form two regions of their own, wherever
they are placed. That gives 14 regions (``flow/clock_regions.tcl``).

.. list-table::
   :header-rows: 1

   * - Level
     - Cell
     - Place
   * - Root
     - BUFx8 SLVT
     - beside the mux output
   * - Branch, west and east
     - BUFx16f SLVT
     - 8 um west and east of the root, two rows above it
   * - Column, one per PHY slice
     - BUFx16f SLVT
     - middle of the pin channel
   * - Tap, one per region
     - BUFx12f SLVT
     - centre of the region's registers

Each column buffer drives the north, channel and south taps of its slice,
and the outer columns also drive the west and east port-register taps. No
trunk buffer stands on an SRAM, and the trunk crosses the SRAM row on M6 and
M7 only, with double spacing at the minimum width. The kit allows only odd
multiples of the minimum width on M6 and M7 (rules M6.W.3 and M7.W.3), so a
double-width rule is illegal there. The tree builder builds each region's
tree below its tap, with sinks clustered by place under their leaf buffers,
and its root buffer of each region takes the place of the tap. The regions'
mean arrivals are then matched to the latest one by delay buffers ahead of
the early taps, so the port registers on both edges sit at the mean of the
whole tree. Clock cells are LVT or SLVT, except the ungated leaf buffers,
whose threshold voltage is chosen to match the gates (below).

The budget at the slow corner is 90 ps for the two muxes, 110 ps for the
trunk and 130 ps for the region trees and leaves, against the targets of 350
ps insertion and 80 ps skew over all sinks below the mux output. Each SRAM
clock pin has its own buffer, fed from the tree node that puts it about 40
ps ahead of the flip-flop mean, because the SRAMs need 50 ps of hold on
every input and the read path gains the same time.

A clock gate takes the place of a leaf buffer. After global placement each
gate of the RTL is cloned once for every cluster of its flip-flops inside one
clock region, at most 16 flip-flops within 20 um, as the tree builder groups
the sinks below a leaf buffer, and each clone sits at the centre of its
cluster (``flow/gate_clusters.tcl``). The tree builder would put the gates on
a tree of their own, as it does macros, so the region trees are built over
all flip-flops with the gates taken off. Each gate then joins the input net
of the leaf buffer that drives most of its flip-flops and takes its
flip-flops back, and a leaf buffer left without loads is removed. A parent
buffer that then carries more than 14 leaf buffers and gates is cloned, and
the two share its loads by place. Gated and
ungated flip-flops so sit below the same number of stages from their tap,
and no gate is a branch point above the leaf level. A gate's clock-to-output
delay is longer than a leaf BUFx12f's, so the tree stage tries each pair of a
gate size and a threshold voltage for the ungated leaf buffers, and keeps the
pair with the shortest late tail, the most that a region's latest flip-flop
comes after the region's mean. The regions are matched by their means and
the SRAMs are set from the mean, so that tail sets skew and insertion.
Skew and insertion are measured at the flip-flop and SRAM clock pins, with
the gates counted as tree stages.

Release 1.0 had no clock gates. A trial before it with 41 gates inferred by
synthesis gave 197 to 267 ps of skew, since the tree builder clocked the
gates on a tree of their own and padded both trees with delay chains
(``runs/routed_trial.rst``).
