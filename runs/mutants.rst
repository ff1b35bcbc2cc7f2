Surviving mutants
=================

Run: ``signoff run signoff/flexe_deskew.toml --only mutants -j 3`` on commit
6b2805e, which repeated the result of the first full pass, then
``--only lock,design,bench,mutants -j 3`` on commit 962815a, which adds the
three tests below. The RTL is the same in both runs.

The first run caught 29 of 30 mutants over all modules and 18 of 20 in
control logic, with two more in control logic proved equivalent and
replaced. Its three survivors were:

.. code-block:: text

   note: survivor 25 (all): rtl/gray_decode.sv:18: u_tod_sync.u_decode.prefix[260] stuck at 0 (Yosys's $xor, pin Y, bit 20 of 48)
   note: survivor 98 (control): rtl/write_gearbox.sv:126: 'inject && !armed' stuck at 1 as the condition of 'if (inject && !armed) begin', in the logic of u_lane0.u_write.middle_group
   note: survivor 104 (control): rtl/held_data_sync.sv:61: u_apb_regs.u_snapshot.dst_pulse inverted

None of them is equivalent, so each got a test. The design was not changed.

Bit 20 of the time-of-day count
-------------------------------

The node is bit 20 of the decoded Gray count in clk_core, that is bit 20 of
``G``, the unit's own count of the time of day, which ``rst_tod_n`` clears.
Stuck at 0 it makes every timestamp 2^20 ticks (3.36 ms) too low once ``G``
has passed 2^20. The longest run lasted about 120 us, so the bit never rose.

The ``reset_core`` run now releases ``rst_tod_n`` alone and lets the time of
day run for 2^20 ticks before the PLLs start, as at power-up while the PLLs
lock. ``clk_pll_a``, ``clk_pll_b``, ``pclk``, ``clk_prx`` and ``clk_scan``
pause in their low phase for whole periods of their own, so they keep their
phase to the others and the 3.4 ms cost about 2 s of RTL simulation. The
sister chip model already checks every ptx timestamp against the time of day
at which the overhead blocks arrived, and with the mutant on it fails at the
first exchange:

.. code-block:: text

   BENCH ERROR at 3356915.500 ns: timestamp 270090534259276 on ptx is not near the ToD 270090535307854 of the last local overhead block

Error injection rewritten before the word
-----------------------------------------

The mutant lets PHY 0's write gearbox take the middle three bits of the bit
position from the current ``ERR_INJECT`` value instead of the armed one.
``ARM`` clears once clk_core holds the injection, and with traffic flowing
the next word follows within a few core cycles, so no later write could
reach the lane first.

The ``secded`` run now stops PHY 0 for 290 blocks, arms a double flip at
bits 83 and 84 for PHY 0, reads ``ERR_INJECT`` back to back until ``ARM``
reads 0 (five reads, 100 ns) and writes position 115. The interface puts the
flip at the position armed, and the egress check sees where it lands:

.. code-block:: text

   BENCH ERROR at 23392.000 ns: PHY 0 block 100017690 differs by 00060000000000000, SEC-DED case expects 00000000000600000

The outage is on PHY 0 alone, which has 200 blocks of skew against 500 on
PHY 2, so PHY 2 stays the latest and neither the egress nor the epoch moves.
An outage of every PHY was tried first and is outside the design's envelope,
which allows gaps of 20 blocks. At 30 blocks in mode B the run passed. At 40
the next overhead block left ahead of ``E + RELEASE_DELAY - 2``, and from 50
to 600 the unit dropped its alignment and every buffer overflowed. The whole
stream then comes later than the silent stand-in at ``Ep + 4100`` allows for.

Snapshot pulse inverted
-----------------------

Inverted, the pulse applies the last snapshot's event bits to
``IRQ_STATUS`` in every pclk cycle except the one after a capture. With
clk_core running, the next snapshot follows within three pclk cycles, and an
APB transfer takes two, so no clearing write and read can fall in between.

The ``apb`` run now stops ``clk_scan`` in test mode while a failing overhead
CRC arrives on PHY 0 in every cycle, waits 2.2 us, then clears
``IRQ_STATUS``. With clk_core stopped no event can reach ``IRQ_STATUS``
after the 2 us of the interface, so the clear must hold:

.. code-block:: text

   BENCH ERROR at 36928.100 ns: IRQ_STATUS after a clear with clk_core stopped reads 00000100, 00000000 expected (mask ffffffff)

Once ``clk_scan`` runs again the run also checks that ``CRC_ERRORS[0]``
counts the 16 failing blocks.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants caught, all modules
     - 29 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 18 of 20 (2 proved equivalent and replaced)
     - 20 of 20
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - bench wall time, all runs (s)
     - 9.5
     - 9.7
   * - ``reset_core`` run on RTL (s)
     - 0.3
     - 2.4
   * - ``reset_core`` run on the synthesized netlist (s)
     - 2.8 to 4.3
     - 26 to 28
   * - ``reset_core`` run on the final netlist (s)
     - 6.0 to 6.6
     - 92 to 96
   * - gatesim items passing (12 runs on 2 netlists)
     - 22 of 24
     - 22 of 24
   * - gatesim, wall time of all runs (s)
     - 956
     - 1,345

The gatesim figures before are those of the first full pass, and after come
from ``--only gatesim -j 3`` on the same netlists. The two failing items are
the ``secded`` run on each netlist, which was already open with the same 14
errors from every start. The run with the new outage adds none. The 3.4 ms
of the time of day alone cost far more on the netlists than on RTL, about
90 s of the final netlist's 96 s.

Not checked
-----------

The lock check had nothing to compare in this checkout.

The bench does not judge when ``ARM`` clears. In the ``secded`` run it read
0 while PHY 0 was still in its outage and had not written the word with the
flip. The interface says that ``ARM`` reads 1 until the injection is done,
and does not say whether done means held by every lane or written.

Survivors of layout 1.2a
------------------------

The sign-off of layout 1.2a caught 27 of 30 mutants over all modules and 18
of 20 in control logic. Its notes named five survivors:

.. code-block:: text

   note: survivor 10 (all): rtl/clock_gate.sv:10: u_lane3.u_write.u_injection_gate.enable stuck at 1 at pin ENA of u_lane3.u_write.u_injection_gate.u_icg
   note: survivor 103 (control): rtl/secded_decode.sv:112: '!in_range' stuck at 0, in the logic of u_lane2.u_read.u_decode.uncorrectable
   note: survivor 2 (all): rtl/align_ctrl.sv:486: bit 1 of a constant inverted in 'if (stop || (reached && (remaining != '0))) begin', in the logic of u_align_ctrl.leaving
   note: survivor 111 (control): rtl/held_data_sync.sv:89: u_apb_regs.u_config.dst_rst_n stuck at 1 in '!dst_rst_n', in the logic of u_apb_regs.u_config.gen_reset_wait.u_destination_reset_sync.d
   note: survivor 4 (all): rtl/phy_buffer.sv:216: u_lane1.u_buffer.anchor_valid stuck at 1 in 'anchor_valid && (flush || !release_oh)'

Two of them got tests. Each test was run on the present RTL, where it
passes, and on a scratch copy of the RTL with that one mutation made by
hand, where it fails. The other three stay in ``signoff/pending`` with the
reason. Two of them show at no port for any legal input. The third needs a
run that no bench test makes yet. The design was not changed.

Injection of PHY 3 over an APB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the gate's enable stuck at 1, PHY 3's write gearbox loads the low and
middle groups of the bit position and the DOUBLE flag in every cycle from
the configuration, not at the arm. The configuration cannot change while an
injection is pending, because ``ERR_INJECT`` ignores writes while ``ARM``
reads 1, and ``ARM`` stays 1 until the word is written. The tests that armed
PHY 3 did so with traffic flowing, and the first word followed within a few
core cycles.

``presetn`` is the one input that changes it, since ``ERR_INJECT`` returns to
0 and that value reaches clk_core while the lane still holds the injection.
The ``inject_arm`` test now ends by stopping every PHY for 938 blocks
(0.6 us), arming a double flip at bit 83 for PHY 3, and pulsing ``presetn``
for 160 ns 100 ns later. The interface puts the flip at the position armed,
in the next word written, so PHY 3's first word after the pause must carry
bits 83 and 84 flipped and count in ``UNCORRECTABLE[3]``. The reset ends 320
ns after the armed write, with 296 blocks of the pause still to come. The
mutant flips bit 64 alone, which is corrected:

.. code-block:: text

   BENCH ERROR at 60978.202 ns: the double flip armed before presetn has not reached PHY 3's egress 3 us after traffic resumed
   BENCH ERROR at 63208.100 ns: UNCORRECTABLE[3] goes from 0 to 0 for one double flip armed before presetn, one more expected

The final register checks of the run then add ``CORRECTED[3]``,
``UNCORRECTABLE[3]`` and ``IRQ_STATUS`` (5 errors in all).

Drop just after an overhead release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The controller counts an overhead release in ``POSITIONS`` five core cycles
after its decision, once no flush can stop the block. A drop in those cycles
clears the pending count. With bit 1 of that constant inverted, the drop
sets the count as if the release had used an epoch, so ``POSITIONS`` counts
a position whose overhead block never left. No run dropped the alignment in
that window of 4.4 ns in mode A or 8 ns in mode B.

The new ``release_drop`` test, on the ``reset_all`` run, aligns in mode B
and then jumps the time of day forward at one position after another, at
the tick that would carry ``E + RELEASE_DELAY - 2 + k`` for k from 2 to 8.
The release decision and the drop both follow clk_tod by a fixed number of
core cycles, so each step of k moves the drop two core cycles later against
the decision. At k = 2 and 3 the overhead block does not leave, and from
k = 4 on it leaves before the drop. Since one step cannot move the drop from
ahead of the decision to past the five counting cycles, the drop at k = 3
falls inside them. The unit aligns again at the next position each time, and
the final register checks hold ``POSITIONS`` to the overhead blocks that
left with an epoch. The mutant counts the positions of k = 2 and k = 3, so
both drops fell inside the window:

.. code-block:: text

   BENCH ERROR at 146388.100 ns: POSITIONS reads 00000009, 00000007 expected (mask ffffffff)

Syndromes outside the code
~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant drops the uncorrectable flag of PHY 2 for a word with odd parity
and a syndrome above 287. A single flipped bit gives its own position as the
syndrome, which is at most 287, so such a word needs three or more flipped
bits. ``ERR_INJECT`` flips one or two bits of one word, an injection is
never merged into one still pending, and every word that is read was
written since ``rst_core_n``. No legal input therefore makes that word, and
no test was added.

Configuration source during a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the input stuck, the configuration source in pclk no longer waits while
clk_core is in reset. The configuration is sent over and over, so a request
is nearly always in flight when ``rst_core_n`` falls. The acknowledge held
opposite the request then reads as taken, and the source keeps loading
during the reset. The first word that clk_core takes after the reset is the
latest one, and it is treated as a repeat, which sets the toggles of
``REALIGN`` and ``ARM`` without a pulse. An ``ARM`` written during the reset
therefore gives no injection, although ``ARM`` still reads 0 afterwards.

A lost ``REALIGN`` changes nothing, since the reset has cleared the
alignment. A lost injection shows only in a word that is released, while
every word written after ``rst_core_n`` up to the first alignment is
discarded. A test would keep every PHY silent from the reset until its first
overhead block, so that the first word written holds that block, arm an
injection during the reset, and look for the flip at the first release. It
was not written in this round, and the row stays. The held-reset test's
``configuration_destination`` case looks for the load inside the unit.

Anchored flag without an anchor
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

No legal input was found. The flag differs only while PHY 1 holds no anchor
and has written fewer than 256 words past the old one, and a first
alignment needs an anchor on every lane.

Results on layout 1.2a's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated before (us)
     - Wall before (s)
     - Simulated after (us)
     - Wall after (s)
   * - ``secded,inject_arm``
     - 58
     - 0.82
     - 63
     - 0.92
   * - ``reset_all`` (after: ``reset_all,release_drop``)
     - 37
     - 0.49
     - 147
     - 1.95

The figures before come from ``signoff run --only lock,design,bench -j 4`` at
ded0b40 and the figures after from the bench built alone with the same
Verilator command. Every run stays far inside its 40 s.

Sign-off of the new tests
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/flexe_deskew.toml --only
lock,design,bench,coverage,mutants -j 3`` on the bench of commit 41a5d17
took 36 minutes beside other runs. Its draw held both killed mutants again,
and the bench caught each in the run named above:

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 9 s
   PASS  coverage     3 of 3 items passed, 1817 s
   PASS  bench        20 of 20 items passed, 1818 s
   PASS  mutants      2 of 2 items passed, 2176 s
           note: survivor 4 (all): rtl/phy_buffer.sv:216: u_lane1.u_buffer.anchor_valid stuck at 1 in 'anchor_valid && (flush || !release_oh)', in the logic of u_lane1.u_buffer.anchored
           note: survivor 103 (control): rtl/secded_decode.sv:112: '!in_range' stuck at 0, in the logic of u_lane2.u_read.u_decode.uncorrectable
           note: survivor 111 (control): rtl/held_data_sync.sv:89: u_apb_regs.u_config.dst_rst_n stuck at 1 in '!dst_rst_n', in the logic of u_apb_regs.u_config.gen_reset_wait.u_destination_reset_sync.d
   SIGNOFF PARTIAL flexe_deskew (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1.2a
     - With the new tests
   * - mutants caught, all modules
     - 27 of 30
     - 29 of 30 (1 proved equivalent and replaced)
   * - mutants caught, control logic
     - 18 of 20
     - 18 of 20 (2 proved equivalent and replaced)
   * - coverage, lines and branches
     - 100% and 98.0%
     - 100% and 98.0%
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - RTL simulation of all runs (s)
     -
     - 18.0

The three survivors are the rows left in ``signoff/pending``. ``signoff run
--only gatesim -j 4`` on the bench of cfe0553, with layout 1.2a's
synthesized and routed netlists, then ran every bench run with the two new
steps on both netlists:

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1764 s

Not checked
~~~~~~~~~~~

The survivor on the configuration source was not run on the held-reset
test, and the lost injection described above was reasoned from the RTL and
not simulated. The ``secded`` run's rewrite of ``ERR_INJECT`` during PHY 0's outage
now reads ``ARM`` at 1 after 20 reads, so its second write is ignored and no
longer moves the position in clk_core.

Survivor of layout 1.3a
-----------------------

The mutant check on layout 1.3a's RTL left one survivor in the guard that
follows a rate change:

.. code-block:: text

   survivor 102 (control): rtl/epoch_exchange.sv:89: bit 4 of '(local_delay == '0) ? 10'h3FF : local_delay' stuck at 1, in the logic of u_align_ctrl.u_exchange.rate_guard

With bit 4 of ``RELEASE_DELAY`` at 0 the mutant makes the guard 16 ticks
longer. Every bench run and every mode-switch case kept the reset value of
48, whose bit 4 is already 1, so no run could see it.

The new bench test ``rate_guard`` sets ``RELEASE_DELAY`` to 45, the least
value of mode B on the 80 ns link, which also serves mode A. It aligns in
mode B, changes to mode A between two positions and then back to mode B. In
both changes the latest PHY's first new overhead block comes 49 ticks after
the change, so the unit's own word leaves on ``ptx_data`` 52 to 54 ticks
after it and reaches the exchange just after the guard ends. In the first
change the sister's pair is complete on ``prx_data`` 49 ticks after the
change, as from a sister whose own change came earlier, so it also reaches
the exchange within the 16 ticks that the mutant adds. In the second change
a pair of the old rate arrives 25 ticks after the change, inside the guard,
and the sister answers the new position 6 ticks after the unit's own
timestamp. Paired with the old word, the position would be released 6 ticks
early. The test fails when a word leaves its window, so a change of the
crossing stages cannot leave it testing nothing. It runs after
``tod_jump,release_max`` in the same run.

The bench was built against a copy of the RTL with the guard's load value
ORed with ``10'h010``. Both changes fail, because the unit drops its own word
and the sister's and aligns one position late:

.. code-block:: text

   BENCH ERROR at 18311.500 ns: no overhead release within 13.1 us: first position after the rate change
   BENCH ERROR at 18485.263 ns: first alignment first mode A position with the sister's word just after the guard at position 2, position 1 expected: a PHY locks at its first overhead block with a passing CRC (Overhead lock)
   BENCH ERROR at 33818.700 ns: no overhead release within 13.1 us: first position after the rate change
   BENCH ERROR at 34003.200 ns: first alignment first mode B position after an old sister word inside the guard at position 4, position 3 expected: a PHY locks at its first overhead block with a passing CRC (Overhead lock)
   BENCH FAIL (4 errors)

A second copy with the guard removed (load 0) passes the first change, which
has no old word, and fails the second with an early release at the unit's own
timestamp:

.. code-block:: text

   BENCH ERROR at 7990.400 ns: overhead released 3.700 ns after tod_count reached E + RELEASE_DELAY - 2, 20.8 to 25.6 ns expected (E 102964766839710, D 45)
   BENCH ERROR at 10878.100 ns: EPOCH_LO reads 5a5a1398, 5a5a139e expected (mask ffffffff)
   BENCH FAIL (2 errors)

On the RTL, in ``signoff run signoff/flexe_deskew.toml --only
lock,design,bench -j 2``, the run passes:

.. code-block:: text

   [78991.212 ns] first alignment first mode A position with the sister's word just after the guard at position 1, the first whose blocks all arrived after 78680.5 ns
   [78991.212 ns] overhead released 12.867 ns after tod_count = E + D - 2 (102964766838889, D 45)
   [79030.700 ns] own word on ptx 53 ticks after the change (RELEASE_DELAY 45)
   [79030.700 ns] sister's pair complete on prx 49 ticks after the change (RELEASE_DELAY 45)
   [81628.800 ns] first alignment first mode B position after an old sister word inside the guard at position 2, the first whose blocks all arrived after 81288.8 ns
   [81628.800 ns] overhead released 22.900 ns after tod_count = E + D - 2 (102964766839710, D 45)
   [81638.700 ns] old sister pair complete on prx 25 ticks after the change (RELEASE_DELAY 45)
   [81638.700 ns] own word on ptx 54 ticks after the change (RELEASE_DELAY 45)
   PASS  bench        20 of 20 items passed, 908 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - run ``tod_jump,release_max`` (after: ``tod_jump,release_max,rate_guard``), simulated (us)
     - 72
     - 85
   * - the same run, wall (s)
     - 0.94
     - 1.17
   * - RTL simulation of all runs (s)
     - 25.2
     - 25.9
   * - bench runs passing
     - 12 of 12
     - 12 of 12

With the new test, ``signoff run --only
lock,design,bench,coverage,mutants,gatesim -j 10`` at def4efc on layout
1.3a's build passed every check: bench 20 of 20, coverage 100% of lines and
97.8% of branches, mutants 29 of 30 (96.7%) and 19 of 20 in control logic
(95%), gatesim 24 of 24 on both netlists. The draw is the same, mutant 102
is now caught, and the anchored flag and the SEC-DED range check stay the
two survivors. The copy with the mutant ran the new test alone and in the whole
run ``tod_jump,release_max,rate_guard``, which fails with the same four
errors. The copy without the guard ran the new test alone.

Survivor on the RTL of layout 1.3b
----------------------------------

``signoff run --only lock,design,bench,coverage,mutants -j 4`` on the RTL of
ceb01e0 (the mend of the rate-change rule before its reset term was taken
out in 0bb9f6e) caught 29 of 30 mutants again (coverage 100% of lines), and
the same guard mutant survived, with the other two survivors of layout
1.3a's draw::

   survivor 102 (control): rtl/epoch_exchange.sv:103: bit 4 of '(local_delay == '0) ? 10'h3FF : local_delay' stuck at 1, in the logic of u_align_ctrl.u_exchange.rate_guard (Yosys's $mux, pin Y, bit 4 of 10)

The guard now drops only sister words without a timestamp or with a
timestamp earlier than the time of day at the change, and the unit's own
positions no longer depend on it. In the first change of the ``rate_guard``
test the sister's pair carried a timestamp after the change, which is taken
inside the guard as well, so a guard 16 ticks longer changed nothing. The
test now gives that pair a timestamp 4 ticks before the unit's change, as
from a sister whose own change came earlier. It still reaches the exchange
just after the guard, where it is taken, and a guard 16 ticks longer drops
it. The bench built against a copy of the RTL of 0bb9f6e with the guard's
load value ORed with ``10'h010`` fails the first change, and the present RTL
passes (``+test=rate_guard``)::

   BENCH ERROR at 18311.500 ns: no overhead release within 13.1 us: first position after the rate change
   BENCH ERROR at 18485.263 ns: first alignment first mode A position with the sister's word just after the guard at position 2, position 1 expected: a PHY locks at its first overhead block with a passing CRC (Overhead lock)
   BENCH FAIL (2 errors)

The second change, with an old sister word inside the guard, now passes on
that copy: the longer guard drops nothing that the unit's first new position
needs.
