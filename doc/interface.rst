Interface
=========

This page gives everything that is seen at the ports and registers of
``flexe_deskew``. A testbench can be written from it alone. Behaviour inside
the unit is described in :doc:`specification`.

Ports
-----

All ports are single-bit or packed vectors. Block and peer ports are sampled
and launched on the rising edge of their clock. Port registers sit directly
behind every input and in front of every output, with no logic in between,
except where the table says otherwise.

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk_pll_a``
     - in
     - 1
     - PLL A, 1.125 GHz (period 0.8888 ns), selected when ``rate_sel`` is 0 (mode A)
   * - ``clk_pll_b``
     - in
     - 1
     - PLL B, 625 MHz (period 1.6 ns), selected when ``rate_sel`` is 1 (mode B)
   * - ``clk_scan``
     - in
     - 1
     - scan clock, 100 MHz; drives every clk_core register when ``test_mode`` is 1
   * - ``clk_tod``
     - in
     - 1
     - 312.5 MHz board time reference, shared with the sister chip
   * - ``clk_prx``
     - in
     - 1
     - 312.5 MHz clock forwarded by the sister chip with ``prx_data``
   * - ``pclk``
     - in
     - 1
     - APB clock, 100 MHz
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous assertion
   * - ``rst_tod_n``
     - in
     - 1
     - time-of-day and peer transmit reset, active low
   * - ``rst_prx_n``
     - in
     - 1
     - peer receive reset, active low
   * - ``presetn``
     - in
     - 1
     - APB reset, active low
   * - ``rate_sel``
     - in
     - 1
     - 0 selects PLL A (mode A, 4x100GBASE-R), 1 selects PLL B (mode B, 4x50GBASE-R)
   * - ``test_mode``
     - in
     - 1
     - 1 selects ``clk_scan`` for clk_core and bypasses the reset synchronizers; 0 in
       functional operation
   * - ``scan_enable``
     - in
     - 1
     - 1 shifts the scan chains, 0 captures; change it only while every shift clock
       is quiet, at least one shift period before the next clock edge
   * - ``scan_in``
     - in
     - 19
     - chain inputs: bits 15:0 clk_core chains, bit 16 clk_tod, bit 17 clk_prx, bit 18 pclk
   * - ``scan_out``
     - out
     - 19
     - chain outputs, same order; 0 whenever ``test_mode`` is 0, the last flip-flop of
       each chain when it is 1

.. list-table:: Data ports (``N`` is the PHY index 0 to 3)
   :header-rows: 1
   :widths: 18 6 10 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``ingN_block``
     - in
     - 132
     - clk_core
     - two 66-bit blocks from the PCS of PHY N. Block 0 in bits 65:0 is the earlier
   * - ``ingN_valid``
     - in
     - 2
     - clk_core
     - bit 0 qualifies block 0, bit 1 block 1. Legal values are 00, 01 and 11
   * - ``egrN_block``
     - out
     - 132
     - clk_core
     - two deskewed 66-bit blocks of PHY N for the FlexE demux, block 0 earlier
   * - ``egrN_valid``
     - out
     - 2
     - clk_core
     - bit 0 qualifies block 0, bit 1 block 1. Only 00, 01 and 11 are driven, and the
       bits of a block whose valid bit is 0 are 0
   * - ``tod_count``
     - in
     - 48
     - clk_tod
     - board time-of-day count, one step per clk_tod cycle
   * - ``prx_data``
     - in
     - 32
     - clk_prx
     - peer word from the sister chip
   * - ``prx_valid``
     - in
     - 1
     - clk_prx
     - qualifies ``prx_data``
   * - ``ptx_data``
     - out
     - 32
     - clk_ptx
     - peer word to the sister chip
   * - ``ptx_valid``
     - out
     - 1
     - clk_ptx
     - qualifies ``ptx_data``
   * - ``clk_ptx``
     - out
     - 1
     - 
     - forwarded copy of ``clk_tod``, same polarity; ``ptx_data`` changes 0 to 1.28 ns
       after its rising edge at the pins

.. list-table:: APB4 slave
   :header-rows: 1
   :widths: 18 6 10 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``paddr``
     - in
     - 12
     - byte address; bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - APB4 control
   * - ``pwdata``
     - in
     - 32
     - write data
   * - ``pstrb``
     - in
     - 4
     - byte strobes, honoured on every read-write register
   * - ``pprot``
     - in
     - 3
     - accepted and ignored
   * - ``prdata``
     - out
     - 32
     - read data, 0 when not reading
   * - ``pready``
     - out
     - 1
     - 1 in the access phase of every transfer (no wait states), 0 while ``presetn``
       is low or its synchronizer has not released
   * - ``pslverr``
     - out
     - 1
     - 1 in the access phase of a transfer to an unmapped address, or of a write to
       a read-only register; such a write changes nothing
   * - ``irq``
     - out
     - 1
     - level interrupt: OR of ``IRQ_STATUS & IRQ_ENABLE``, registered in pclk

Every input is driven by a BUFx4_ASAP7_75t_R cell and every output drives
4 fF.

Block format
------------

A 66-bit block carries its sync header in bits 1:0 and its payload in bits
65:2. A header of 2'b01 is a data block and 2'b10 a control block. The unit
stores and forwards every block unchanged, whatever its header.

An overhead block is a control block with block type 8'h4B in bits 9:2 and the
O code 4'h5 in bits 13:10. Bits 49:14 carry the FlexE overhead fields, which
the unit does not interpret. Bits 65:50 hold a CRC-16 over bits 49:2, with the
generator x^16 + x^12 + x^5 + 1, an initial value of 0, no final inversion,
and bit 2 shifted in first. Bit 15 of the CRC register goes to block bit 65
and bit 0 to block bit 50. The overhead CRC check passes when the received
bits 65:50 equal the CRC of the received bits 49:2.

Only an overhead block whose CRC passes marks an overhead position. Overhead
blocks of one PHY follow each other every 20,461 blocks in mode A and every
10,231 blocks in mode B (the PHY's overhead spacing, one overhead period of
13.1 us). The spacing is the count from one overhead block to the next,
inclusive of one of them.

Overhead lock
~~~~~~~~~~~~~

A PHY is in lock from its first overhead block with a passing CRC, which is
also the first position that it timestamps. It leaves lock when the block at
the expected overhead position is not an overhead block with a passing CRC
twice in a row. An overhead block with a passing CRC anywhere else restarts
the lock at that block. Like a loss of lock, such a restart drops the
alignment, and the unit aligns again at the next position. A single block is
enough because the CRC-16 and the fixed block type and O code make a false
match rarer than one in 10^9 blocks, and it lets the unit align at the first
overhead position after a mode switch, which a two-block rule would push past
two overhead periods when the first block comes late in its period. A PHY in
lock whose expected overhead block fails its CRC once keeps lock, counts a CRC
error and gives no timestamp for that position, and the block at the expected
position is still buffered as that position's overhead block.

A change of rate clears every PHY's lock and expected position. The first
overhead block of the new rate locks the PHY again, as after a reset.

Peer words
----------

The peer link carries one word per clk_tod cycle at most. ``ptx_valid`` is 0
between words. Each word is self-identifying:

.. list-table::
   :header-rows: 1
   :widths: 13 12 12 63

   * - Bits 31:30
     - Bit 29
     - Bits 28:24
     - Bits 23:0
   * - 2'b01
     - mode
     - 0
     - bits 47:24 of the latest local timestamp of an overhead position
   * - 2'b10
     - mode
     - 0
     - bits 23:0 of the same timestamp; always sent in the clk_tod cycle after
       the 2'b01 word
   * - 2'b11
     - mode
     - 0
     - no timestamp: the sender had no complete set of four timestamps for the
       position
   * - 2'b00
     - 0
     - 0
     - not sent

Bit 29 gives the mode of the overhead position: 0 for mode A, 1 for mode B.

A receiver takes a timestamp only from a 2'b01 word followed, as the next word
in the receive order, by a 2'b10 word. The 2'b10 word pairs with the 2'b01
word before it when at most three idle clk_tod cycles lie between them.
Anything else is dropped and counted in ``PEER_ERRORS``. A 2'b01 word followed
by a new 2'b01 word is dropped and counted, and the new word starts the pair.
A pair whose timestamp is 2,048 ticks or more from the unit's own latest fails
the 2,048-tick test and gives no epoch, and it is not counted in
``PEER_ERRORS``. A pair takes the mode of its 2'b01 word. A pair or a 2'b11
word whose mode is not the one that ``rate_sel`` selects is dropped without
being counted.

Release and alignment at the egress
-----------------------------------

Before alignment, and while ``CONTROL.ENABLE`` is 0, every ``egrN_valid`` is
00. Alignment needs overhead lock on all four PHYs and a valid time of day.

For each overhead position the unit timestamps the overhead block of each PHY
in clk_tod ticks, sends the latest of the four to the sister chip, and takes
the later of its own and the sister's latest as the position's epoch ``E``.
The overhead block of that position then leaves all four PHYs in the same core cycle, as block 0 of that cycle with
``egrN_valid`` = 01. The three cycles after it carry no block
(``egrN_valid`` = 00) on any PHY, and five at the first alignment after a
reset or a drop. That first alignment always needs an epoch, so a unit whose
sister never answers stays unaligned, and it needs the position's overhead
block still held in every PHY's buffer. The release cycle is a fixed number of
core cycles after the unit's core copy of the time of day first reaches
``E + RELEASE_DELAY - 2``. Seen from the ports, the overhead block leaves 3.5
to 4.5 clk_tod ticks after the clk_tod edge at which ``tod_count`` equals
``E + RELEASE_DELAY - 2`` in mode A, and 6.5 to 8 ticks after it in mode B.
The exact figure depends on the phase of clk_core and is the same in both
units of a group. An overhead block whose release cycle comes before the
egress has released all blocks ahead of it is not released, and the alignment
is dropped.
Times are compared modulo 2^48, so alignment goes on through the wrap of
``tod_count`` from 2^48 - 1 to 0.

Between overhead positions the PHYs leave in lockstep: in every core cycle all
four ``egrN_valid`` are equal, and the blocks in one cycle have the same index
(count of blocks since the PHY's overhead block) on every PHY. Each PHY's
blocks leave in the order in which they arrived, none lost and none repeated,
from its first released overhead block onwards. Blocks that arrived before it
are discarded. A PHY that loses blocks (``ingN_valid`` 00 while its far end
sends) leaves its later blocks beside the other PHYs' earlier ones until its
next overhead block arrives early in its count. That block restarts its lock
and drops the alignment, and the unit aligns again at the following position.

The pace follows the latest local PHY. After the overhead block of a position
has left, block ``k`` of that position leaves once the latest of the four PHYs
has received block ``k + F``, at most two blocks per cycle and in the first
cycle allowed by the read schedule. ``F`` is set at each release of an
overhead block to the number of blocks that the latest PHY had received after
its overhead block at that moment, less ``LEAD``. At the next position the
egress therefore stops ahead of the overhead block and waits for its release.
A position without an epoch (a ``2'b11`` word, a ``2'b01`` word without its
``2'b10`` because a ``2'b00`` word or four idle cycles follow it, a pair that
fails the 2,048-tick test, a missing local timestamp, or a peer-link reset
during the exchange) is reported at once and released as if its epoch were the
previous position's epoch plus 4,092 ticks (one overhead period). A lone
``2'b10`` or ``2'b00`` word is only counted, and a position that gets no other
word (a silent sister) takes the previous epoch plus 4,100 ticks, so that an
epoch still on its way is never overtaken. Either way the release sets
``IRQ_STATUS.NO_EPOCH``, counts in ``MISSED_EPOCHS`` and keeps the previous
``F``. Both units of a group apply the same rule, so a position that neither
unit can exchange still leaves aligned. An epoch that arrives after its
position was released is dropped.

A time-of-day jump, a loss of lock on any PHY, ``CONTROL.REALIGN``, an
overflow, an underrun, or an overhead block released without its stored
overhead marker drops the alignment: every ``egrN_valid`` returns to
00 within 8 core cycles, and the unit aligns again at the next position.

Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read 0 and are
ignored on writes. Counters are 16 bits, saturate at 16'hFFFF, and are cleared
only by ``rst_core_n`` (they live in the clk_core domain). Counter and status
values are snapshots, renewed continuously from the clk_core domain. A snapshot is at most 2 us old in mode B and always consistent across
all counters, so the difference between two reads is exact.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x44534B01
     - identification
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x00000001
     - bit 0 ENABLE; bit 1 REALIGN, write 1 to drop the alignment, reads 0
   * - 0x008
     - ``RELEASE_DELAY``
     - RW
     - 0x00000030
     - bits 9:0 D in clk_tod ticks (48 = 153.6 ns); set it to the least value for the
       peer link, 42 at 80 ns in mode A (specification, Release delay)
   * - 0x00C
     - ``LEAD``
     - RW
     - 0x00000028
     - bits 5:0 lead in blocks (40 = 25.6 ns in mode A)
   * - 0x010
     - ``ERR_INJECT``
     - RW
     - 0x00000000
     - bits 3:0 PHY mask; bit 4 DOUBLE (0 flips one bit, 1 flips two); bits 16:8 bit
       position P (0 to 287) of the stored word; bit 31 ARM, write 1 to inject, reads 1
       until every PHY of the mask has flipped the bits in a written word (an empty
       mask completes at once)
   * - 0x014
     - ``IRQ_STATUS``
     - W1C
     - 0
     - see below
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same layout as ``IRQ_STATUS``
   * - 0x01C
     - ``STATUS``
     - RO
     - 0
     - bit 0 ALIGNED; bit 1 TOD_VALID; bit 2 RATE (``rate_sel`` as seen by clk_core);
       bits 7:4 LOCK per PHY
   * - 0x020
     - ``EPOCH_LO``
     - RO
     - 0
     - bits 31:0 of the last epoch
   * - 0x024
     - ``EPOCH_HI``
     - RO
     - 0
     - bits 15:0 hold bits 47:32 of the last epoch
   * - 0x028
     - ``POSITIONS``
     - RO
     - 0
     - overhead positions released with an epoch
   * - 0x02C
     - ``MISSED_EPOCHS``
     - RO
     - 0
     - positions released without an epoch
   * - 0x030
     - ``PEER_ERRORS``
     - RO
     - 0
     - peer words dropped by the receiver
   * - 0x040 + 4N
     - ``CRC_ERRORS[N]``
     - RO
     - 0
     - blocks of PHY N with the overhead pattern and a failing CRC, in lock or not,
       one count per block
   * - 0x050 + 4N
     - ``CORRECTED[N]``
     - RO
     - 0
     - single-bit errors corrected on PHY N
   * - 0x060 + 4N
     - ``UNCORRECTABLE[N]``
     - RO
     - 0
     - double-bit errors found on PHY N
   * - 0x070 + 4N
     - ``FILL_LEVEL[N]``
     - RO
     - 0
     - bits 10:0 blocks held in PHY N's buffer; bits 26:16 the largest level since
       ``rst_core_n``, never below bits 10:0. After an overflow both fields can read
       above 1,024, up to 2,047

.. list-table:: IRQ_STATUS and IRQ_ENABLE bits
   :header-rows: 1
   :widths: 12 20 68

   * - Bits
     - Name
     - Set when
   * - 3:0
     - CORRECTED
     - a single-bit error was corrected on PHY N (bit N)
   * - 7:4
     - UNCORRECTABLE
     - a double-bit error was found on PHY N
   * - 11:8
     - CRC
     - an overhead CRC failed on PHY N
   * - 15:12
     - OVERFLOW
     - PHY N's buffer overflowed or, while unaligned, the writes passed the anchor
       of a position not yet released
   * - 19:16
     - UNDERRUN
     - PHY N had not received a block that was due to leave
   * - 20
     - TOD_JUMP
     - the time of day stepped by other than +1, or was reloaded after ``rst_tod_n``
   * - 21
     - NO_EPOCH
     - a position was released without an epoch
   * - 22
     - ALIGNED
     - the unit became aligned
   * - 23
     - UNALIGNED
     - the unit dropped its alignment

A bit is set by its event and cleared by writing 1 to it. When an event and a
clearing write meet in the same pclk cycle, the event wins and the bit stays
set. Event bits reach ``IRQ_STATUS`` at most 2 us after the event.

Error injection
~~~~~~~~~~~~~~~

Writing ``ERR_INJECT`` with ARM at 1 flips bit P (and bit P+1 modulo 288 when
DOUBLE is 1) of the next word written into the buffer of every PHY in the mask,
after the check bits are computed. The stored word numbers its bits as in the
specification's word layout. The corrupted word is found and counted when it
is read, so the counters change only for words that are released. A write to
``ERR_INJECT`` while ARM reads 1 is ignored.

Concurrent requests
~~~~~~~~~~~~~~~~~~~

- A clearing write to ``IRQ_STATUS`` and an event on the same bit: the event
  wins.
- A write to a configuration register while an earlier value is still on its
  way to the clk_core domain: the last value written is delivered;
  intermediate values may never take effect.
- ``CONTROL.REALIGN`` and an overhead release in the same core cycle: the
  alignment is dropped and the release does not happen.
- A counter increment and a snapshot in the same core cycle: the increment
  appears in the next snapshot.
- Writes and reads of the buffer never meet: writes use even core cycles and
  reads odd ones.

Resets
------

Each reset can be asserted alone or with others, at any time. Assertion is
asynchronous. The minimum low time is 160 ns for each reset, which covers 16
pclk cycles, 50 clk_tod or clk_prx cycles and 100 core cycles in mode B.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect alone
   * - ``rst_core_n``
     - clk_core keeps running from the PLL that ``rate_sel`` selects (which must
       stay stable during the reset). Every ``egrN_valid`` is 00 from the third core
       edge after assertion until alignment; ingress ports ignore their inputs until
       4 core cycles after deassertion and take their first block at the fifth
       edge. Buffers, counters and alignment are cleared. Configuration returns from
       the APB registers within 2 us. With ``test_mode`` at 1 the ingress port
       registers follow the reset port at the first scan-clock edge and every other
       clk_core flip-flop within two. The reset sets no ``IRQ_STATUS`` bit, so an
       alignment that it clears does not set UNALIGNED.
   * - ``rst_tod_n``
     - the time of day becomes invalid and the unit drops its alignment. The peer
       transmit side stops (``ptx_valid`` 0) and the peer receive FIFO is emptied.
       After release the first time-of-day value is reloaded and the unit aligns
       again at the next position. The first offset after ``rst_tod_n`` sets
       ``IRQ_STATUS.TOD_JUMP``, except when it is the first transfer that clk_core
       takes after its own reset.
   * - ``rst_prx_n``
     - the peer receive FIFO is emptied and received words are ignored. The position
       being exchanged, one whose local or sister timestamp has reached the clk_tod
       side and is not yet paired (at most 1,024 ticks), gets no epoch. A reset at
       any other time costs no epoch unless a sister word arrives during it.
       Alignment is kept.
   * - ``presetn``
     - APB registers return to their reset values, which then reach the clk_core
       domain within 2 us. Counters are not cleared. In the first pclk
       cycle after the synchronizer releases, the counter, ``STATUS``, ``EPOCH_LO``,
       ``EPOCH_HI`` and ``FILL_LEVEL`` registers read 0, and from the next cycle
       they read the held snapshot. ``pready`` is 0 during the reset.

Clock switching
---------------

``rate_sel`` may change at any time. The outgoing PLL must keep running for at
least 4 of its cycles after the change. The mux then stops the outgoing clock
on its low phase and starts the new one on its low phase, so no pulse at the
mux output is shorter than the high or low phase of either PLL. The unit drops
its alignment on a change and aligns again at the first overhead position of
the new mode, however soon its overhead blocks come. A position that some
PHYs had opened before the change is forgotten, blocks that the outgoing PLL
passes after the change count as blocks of the old mode, and peer words of
the old mode are never paired with words of the new mode (specification,
Exchange). Both units of a group must take ``rate_sel`` from one source. If the outgoing PLL stops early, low or high, a pulse of
``rst_core_n`` frees the mux and clk_core resumes from the selected PLL. A PLL
that stopped this way must not restart before that pulse, because its side of
the mux still holds the old enable and would pass the restarted clock. The
pulse also clears that side's synchronizers, so a PLL that restarts after it
stays off until ``rate_sel`` selects it.
