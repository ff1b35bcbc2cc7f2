Design review
=============

The plan was reviewed against the requirements before any design work, in
three independent passes (ordinary operation; limits, errors and mode changes;
budgets), and later in a second pass over the plan alone. Each finding below
was shown with a failing case, and the plan was fixed before the RTL was
written. The last column names the test or run that covers it, and says
"not yet run" until that test or run exists and has passed.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - high
     - At +100 ppm between the far end and PLL A a release at the local pace overflows
       the earliest PHY after about 0.17 ms; at -100 ppm or with 20-block marker gaps the
       latest PHY underruns.
     - Release in lockstep a fixed number of written blocks (``F``) after the latest local
       PHY, re-anchored to the exchanged epoch at every overhead position, with a lead
       so that the egress only pauses (specification, Release and Fill levels).
     - model release simulation over many positions at +-100 ppm with gaps; bench runs
       ``test=ppm_plus,tod_wrap`` and ``test=ppm_minus,anchor_lost``; passed
   * - DR-2
     - high
     - Lockstep reads with odd-only slots and staging used as prefetch push the read path
       to 9 to 13 cycles.
     - Reads per PHY just in time from the release decisions, six fixed stages and at most
       one cycle of slot wait; staging entries stated at depths 1 to 3.
     - latency assertion on every read in the RTL, active in every bench run, both modes;
       passed
   * - DR-3
     - medium
     - In mode B two units release a core cycle apart from the time-of-day synchronizer
       phase and one more from the read-slot parity.
     - The overhead block leaves a fixed number of cycles after the core copy of the time
       of day reaches ``E + RELEASE_DELAY - 2``, with no slot wait (the read window is
       chosen from the decision).
     - two-unit testbench with different core-clock phases and clk_tod skew, both modes;
       passed on RTL (spread at most 1.16 ns)
   * - DR-4
     - medium
     - ``set_max_delay -datapath_only`` is rejected by the installed timer, and a
       0.8888 ns bound per Gray bit still lets the bit spread reach 0.895 ns.
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``; Gray bits
       bounded at 0.5 ns and their spread measured with clock arrivals on the layout.
       No flow step groups or places their flip-flops.
     - ``signoff run --early`` on every mode's SDC in CI, passed; Gray bus skew script on
       the routed layout, passed (154.1 ps on release 1.0's layout 2c, 130.9 ps on
       release 1.1's layout 1.1c, 171.5 ps on layout 1.2a)
   * - DR-5
     - high
     - Two payload SRAMs stacked need 180 um of height, more than the core has.
     - One row of four PHY slices across the middle of the core.
     - floorplan run and the floorplan check in CI; committed layout picture; passed
   * - DR-6
     - high
     - A time-of-day jump changes many Gray bits at once and can arm one unit early or
       overflow the earliest PHY; ``rst_tod_n`` alone does the same.
     - A free-running count crosses as Gray code and never jumps; jumps and the first
       value after ``rst_tod_n`` move an offset sent by handshake, and the core drops its
       timestamps and alignment meanwhile.
     - bench run ``test=tod_jump,release_max,peer_mode`` (forward, backward, ``rst_tod_n`` alone);
       passed
   * - DR-7
     - high
     - ``rst_prx_n`` alone leaves stale words in the peer FIFO and a full flag at the writer.
     - Each FIFO side's reset resets the other through a reset synchronizer, the writer
       leaves reset after the reader, and the position being exchanged gets no epoch.
     - bench run ``test=reset_each`` with resets while the FIFO holds words; passed
   * - DR-8
     - medium
     - If PLL A stops right after ``rate_sel`` changes, no reset frees the mux.
     - ``rst_core_n`` clears the deselected side's enable asynchronously; the outgoing
       PLL must run 4 more cycles (integration notes).
     - bench run ``test=reset_core`` and the mode-switch test with the outgoing PLL stopped
       and ``rst_core_n`` pulsed; passed on RTL
   * - DR-9
     - medium
     - Rise and fall differences through the mux cells cut the mode A high phase to about
       435 ps, under the 0.44 ns floor.
     - Rise and fall from PLL port to mux output matched within 2 ps by cell and load
       choice; ``set_min_pulse_width`` of 0.44 ns on the mux output.
     - mode-switch test on the routed netlist with SS and FF delays, shortest pulse
       0.442 ns in every case on the first layout, 0.4388 ns on the second and
       0.4443 ns (SS) and 0.4440 ns (FF) on layout 2c; mux balance check at SS, TT
       and FF: 2.74 ps and 5.61 ps in mode_a at SS on the first two layouts, 0.71 ps
       at worst on layout 2c, whose mux cells are chosen by threshold voltage on the
       extraction (``runs/clock_mux.rst``, ``runs/closure_round2.rst``). Sign-off's
       pulse-width slack does not cover it, because the timer never checks the floor
       on the mux output
   * - DR-10
     - high
     - West-edge clock pins and RVT cells give 445 ps of insertion, and counting the mux
       flip-flops as sinks gives 250 ps of skew.
     - Core clock pins at the middle of the south edge, LVT or SLVT clock cells, trunk on
       M6 and M7, skew counted below the mux output.
     - skew and insertion script on the routed layout in mode_a and mode_b at SS; passed
       with the regional tree: 48.1 ps of skew and 328.8 ps of insertion
       (``runs/clock_tree.rst``), against 109 ps and 368 ps in the first full pass

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-11
     - high
     - PLL A stops with its output high. An ICG's latch keeps the old enable while its
       clock is high, so the gated clock stays high, the mux output is stuck high and no
       reset frees it.
     - Each side is an AND of the PLL clock with an enable flip-flop that has an
       asynchronous clear, so the clear forces the side low whatever the PLL does.
     - mode-switch test with PLL A stopped high, then ``rst_core_n``; passed on RTL
   * - DR-12
     - high
     - The transmitter's output budget counts from the mean clk_tod arrival, so data can
       change before the forwarded ``clk_ptx`` edge, outside the receiver's window.
     - ``ptx_data`` and ``ptx_valid`` are timed against the ``clk_ptx`` output as a
       generated clock, to change 0 to 1.28 ns after its edge at the pins.
     - ``signoff run --early`` (port budgets), passed; routed hold at the ``ptx_*``
       pins in ``signoff`` slack, passed on both releases and layout 1.2a (data changes
       87.9 ps after the ``clk_ptx`` edge at FF on layout 1.2a, integration notes)
   * - DR-13
     - high
     - A position that gets no epoch in one unit (peer-link reset, failed CRC) has no
       release rule, so that unit either waits and overflows or runs 12.8 ns early.
     - Such a position is released by the written-block rule with no lead (``F0``), flagged
       in ``NO_EPOCH`` and counted; a late epoch is dropped by its tag.
     - bench runs ``test=reset_each``, ``test=crc,crc_pairs`` and ``test=mode_b,peer_pair``;
       passed
   * - DR-14
     - medium
     - ``rst_core_n`` clearing both mux enables stops clk_core, so the egress registers keep
       their last valid blocks and the demux takes them again every cycle.
     - ``rst_core_n`` clears only the deselected side, so clk_core runs during the reset
       and the egress registers clear synchronously.
     - bench run ``test=reset_core`` (egress valid 00 during ``rst_core_n``); passed
   * - DR-15
     - high
     - An overhead block in the middle of a word waits up to 20 blocks behind the lead, so
       its read is about 20 cycles old when it leaves.
     - The overhead block always starts a new read timed from its release, and the cycle
       after it is held so that the next word's read does not collide.
     - latency assertion over every read including the overhead block's; passed
   * - DR-16
     - medium
     - The least ``RELEASE_DELAY`` left out the read start and timestamp rounding, so at an
       80 ns link some clock phases miss the release, and the claimed 95 ns link cannot
       work.
     - The least delay counts the read start and the rounding. Taken stage by stage from the
       RTL it is 52.4 ns plus the link in mode A and 61.3 ns in mode B (see DR-19), so 48
       ticks supports up to 101 ns and 92 ns.
     - two-unit testbench at 80 ns of link delay with the epoch slack measured in every run,
       and case ``mode_a_late_epoch``, which must fail; passed on RTL

Reference model
---------------

The decision-level reference model (``model/``) ran the plan's release rules
over many positions and showed four more faults, which changed the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-17
     - high
     - A 20-block marker gap on the latest local PHY ahead of its next overhead block
       makes the egress reach that block late when the epoch is set by the sister's PHYs,
       and a lead capped at 20 blocks cannot cover one gap plus a tick plus drift.
     - ``LEAD`` is 6 bits with no cap. Its reset value is 40 blocks (DR-32).
     - model release simulation with gaps; bench runs ``test=ppm_plus,tod_wrap``,
       ``test=ppm_minus,anchor_lost`` and ``test=apb,lead_gap``; passed
   * - DR-18
     - high
     - The stand-in release for a position without an epoch, by written blocks, could
       fire up to 20 blocks before an epoch still on its way, so the two units left 10 to
       28 ns apart, and in mode B the error carried into later positions.
     - The stand-in is the previous epoch plus 4,092 ticks, the same in both units, and
       an epoch arriving after it is dropped by its tag.
     - bench runs ``test=crc,crc_pairs``, ``test=mode_b,peer_pair`` and ``test=reset_each``;
       passed
   * - DR-19
     - medium
     - In mode A at 500 ns of skew and ``RELEASE_DELAY`` of 48, a marker gap just ahead of
       the globally latest PHY's overhead block brings the earliest PHY to 1,030 blocks
       (258 words) in the model and overflows it in the two-unit testbench.
     - ``RELEASE_DELAY`` is set to the least value for the link, derived from the RTL's
       exchange stages instead of the 8-tick bound on the peer word: 42 ticks at 80 ns in
       mode A, where the case peaks at 998 blocks and 515.5 ns of skew is tolerated with a
       gap. The reset value of 48 tolerates 496 ns, so the specification requires the
       setting.
     - model tests of the gap at the least and at the reset delay; two-unit cases
       ``mode_a_gap_ahead`` (1,001 blocks), ``mode_a_gap_ahead_m100``,
       ``mode_b_gap_ahead`` and ``mode_a_gap_ahead_reset_delay``, which must overflow;
       passed on RTL (``runs/skew_tolerance.rst``)
   * - DR-20
     - low
     - The 8-cycle decision pipeline takes 4 ticks in mode B, so the stated window of 1 to
       3 ticks between ``E + RELEASE_DELAY - 2`` and the release cannot hold there.
     - The window is stated per mode (3.5 to 4.5 ticks in mode A, 6.5 to 8 in mode B);
       both units keep the same figure, which is what alignment needs.
     - bench release-time check in both modes; passed

Mode-switch test
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-21
     - high
     - After a switch from mode A to mode B the first mode B overhead block can come
       up to one period after the switch. Lock after two blocks one spacing apart then
       aligns at the second block, 26.7 us after the switch in the test's late case,
       against the required two overhead periods (26.2 us).
     - Lock from the first overhead block with a passing CRC, which is also the first
       position timestamped.
     - mode-switch test, case ``clean_late`` (13.6 us); passed on RTL

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-22
     - medium
     - The trunk's non-default rule of double width on M6 and M7 gave 14 markers of
       M6.W.3 and M7.W.3 in the first full sign-off run, since the kit allows only odd
       multiples of the minimum width there.
     - Double spacing at the minimum width.
     - ``signoff`` drc on the routed layout; no M6.W.3 or M7.W.3 marker in the second
       layout
   * - DR-23
     - high
     - The tree builder's H-tree over the whole core moved branch points off the SRAM
       row into the pin channels, so the edge port registers came 74 ps from the mean
       arrival against 44.4 ps, with leaf wires up to 120 um and 191 ps of clock-pin
       slew against 60 ps at TT.
     - A hand-built trunk from the mux to one tap per region (four parts of each strip,
       each pin channel, the west and east port registers), each region's tree below its
       tap, and the regions' means matched by delay buffers.
     - ``signoff`` clocks and the project's clock check, mode_a and mode_b
       (``runs/clock_tree.rst``)
   * - DR-24
     - medium
     - The stages named a new clock or scan-enable net after the buffer that drives
       it. A SPEF reader takes the net's internal nodes for pins of that instance, so
       those nets had no parasitics.
     - Nets are named apart from their buffers, and the finishing stage renames any net
       that still shares an instance's name.
     - ``signoff`` parasitics on the routed layout
   * - DR-25
     - medium
     - Extraction in the ECO stage reordered the routed wires, and a DEF written from that
       database streamed a GDS that lost 16 M2 ends and showed over 32,000 V1
       enclosure markers.
     - The ECO stage keeps no database and hands its swaps to the finishing stage.
     - ``signoff`` lvs and drc on the routed layout
   * - DR-26
     - medium
     - Synthesis leaves one tie cell for each constant, and the placer put the tie-low
       at the south edge with loads at the north edge, 180 um away: its slew came
       0.9 ps over the 320 ps limit at FF, and the slew repair leaves tie nets alone.
     - One tie cell for each constant input, placed at its load before global routing.
     - ``signoff`` electrical on layout 2c (``runs/closure_round2.rst``)
   * - DR-27
     - medium
     - An input port's hold budget starts at the mean clock arrival with no delay, so
       a port whose first register sits in a late region kept only the repair's
       10 ps margin, which the extracted wires took away (scan_in[9], -6.4 ps at FF).
     - The repair on the global routes takes 15 ps more hold on the input ports.
     - ``signoff`` slack on layouts 2b and 2c
   * - DR-28
     - medium
     - The clock tree stage estimated clock wires on M5 while the trunk runs on M6 and
       M7, so region means read 30 ps late, the long trunk wires looked slow, and
       delay buffers ahead of the early taps overshot by up to 10 ps.
     - Clock wires estimated on M7, within 7.5 ps of extraction per region, and each
       matching round fills at most 70% of what a region lacks.
     - the project's clock check on layout 2c (``runs/clock_tree.rst``)
   * - DR-29
     - low
     - The Liberty views gave the forwarded clock's output ``clk_ptx`` arcs related to
       its own generated clock, whose fall values changed between sessions on the
       same layout (3.99 ps and 8.87 ps at SS), so a clean rebuild of the views
       differed from the committed ones and a chip timed with them would read a
       delay that no path has.
     - Release 1.0's views had the pin's arcs removed. From release 1.1,
       ``flow/views.tcl`` reads ``clk_ptx`` as a plain output of clk_tod while it
       writes the views, so the pin has one combinational arc from clk_tod, the same
       in every session.
     - ``signoff`` rebuilt in the clean-clone run of release 1.0
       (``runs/clean_signoff.rst``) and on the views of release 1.1 and layout 1.2a
       (13 of 13, arc included); ``make clock-insertion`` fails on a view without the arc

Clock gating (release 1.1)
--------------------------

Release 1.1 brings clock gates back under the regional tree to cut power.
The gating plan was reviewed in the same way before its RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-30
     - high
     - A draft forced every gate open during its domain's reset. In mode A the core
       holds the latest local timestamp for clk_tod, and ``rst_core_n`` is asserted
       alone 5 core cycles after the request. The forced gate lets the data-only
       held register load its D in every reset cycle, so clk_tod captures a different
       or torn value 6.4 to 9.6 ns after the request and sends it to a sister chip
       that is not in reset, whose earliest PHY then overflows. The same tears a
       snapshot read over APB and, with ``rst_tod_n`` alone, the epoch.
     - A gate drives either reset registers or data-only registers, never both. Only
       gates over reset registers are forced open in reset. Data-only gates keep
       their functional enable, which is low in reset. The held word of each crossing
       is data-only and a one-bit valid flag, cleared in the source's reset, decides
       whether the destination takes it.
     - ``make held-reset`` (RTL, modes A and B) and ``make held-reset-netlist``
       (synthesized and routed netlists, mode A): each reset alone for 160 ns in every cycle
       of the local timestamp, epoch, snapshot, configuration and time-of-day offset
       transfers, every word taken equal to the word held, and the configuration and
       offset taken as a repeat after a destination reset. ``make held-reset-release-1.0`` shows release 1.0
       failing every source case (``tests/held_reset/README.rst``). The valid flag
       is read unsynchronized in the capture cycle, which these zero-delay runs
       cannot judge (open item in the README).
   * - DR-31
     - low
     - The released core of 256.6 x 183.3 um holds release 1.0's 83,148 cells at 53%.
       Removing up to 11,000 multiplexer cells frees about 1,000 um2, so the same
       outline would start at about 51% utilization.
     - The outline is set again from release 1.1's own synthesis at 53% and 1.4:1,
       with the same pin order on each edge. The die-area goal still bounds it.
     - the project's floorplan check in CI (250.3 x 179.0 um core at 53%) and
       ``signoff`` goals on layouts 1.1b and 1.1c, 46,677.7 um2 of die against
       49,400 um2 (``runs/release_1_1.rst``), and on layout 1.2a, 46,707.4 um2

Lead and rate change (layout 1.3a)
----------------------------------

Two faults of release 1.2 were found under legal input after its sign-off.
Layout 1.3a carries the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-32
     - high
     - With ``LEAD`` at its old reset value of 32, one 20-block marker gap on the
       latest local PHY ahead of its overhead block, with the epoch set by the
       sister's PHYs, left the egress 7 to 9 blocks short of the overhead block at
       its release, and the alignment dropped for one overhead period on all PHYs.
       The budget of DR-17 came to 36 blocks in mode A, and the first position
       after a first alignment sets ``F`` two cycles later, which makes 39.
     - ``LEAD`` resets to 40 blocks, above the largest budget of both modes
       (specification, Fill levels).
     - bench run ``test=apb,lead_gap``: no drop, least margin 2.8 blocks at
       -100 and +100 ppm in the first period after ``CONTROL.REALIGN``; the same
       test on release 1.2's RTL drops the alignment three times
   * - DR-33
     - high
     - A rate change between the overhead blocks of one position left that
       position open. It closed on its timer without a timestamp and took the
       sister's word for the first position of the new mode, which then had no
       epoch, so the unit aligned one overhead period late. A peer word of the
       old mode held unpaired at the change paired with a word of the new mode in
       the same way, or gave a wrong epoch.
     - At a rate change the controller forgets the open position. In clk_tod the
       unit drops its unpaired positions and the sister's words of the old mode
       (DR-36; specification, Exchange).
     - mode-switch cases ``open_position_a_to_b``, ``open_position_b_to_a``,
       ``unpaired_sister_word_*`` and ``unpaired_own_word_*`` on the RTL, aligned at
       the first new position at its epoch; each fails on release 1.2's RTL.

Words of the new rate at a rate change (layout 1.3b)
----------------------------------------------------

The fix of DR-33 told the words of the old rate from those of the new rate
by their arrival time alone. Layout 1.3b carries the fix below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-34
     - medium
     - A position of the new rate whose words reached clk_tod within
       ``RELEASE_DELAY`` ticks of a rate change (1,023 ticks after
       ``rst_tod_n``) was dropped with the words of the old rate, and the unit
       aligned one overhead period late (13.3 us after the switch with the first
       new overhead blocks 62 to 71 ns after it).
     - Each local position crosses to clk_tod with its rate, and a position of
       another rate than clk_tod sees is dropped. The sister's words are told
       apart by the mode that they carry (DR-36).
     - mode-switch cases ``early_new_position_*`` and
       ``tod_reset_new_position_*`` on the RTL, aligned at the first new
       position at its epoch, each failing on the RTL of layout 1.3a; cases
       ``old_own_word_at_switch_*`` (fail with the rate of local positions
       ignored) and ``sister_old_block_after_switch_*``

The lanes and the controller of DR-34 learned of a rate change only from
``rate_sel`` synchronized into clk_core, and the sister's words were still
told apart by time. Layouts 1.3c and 1.3d carry the fixes below.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-35
     - high
     - Overhead blocks taken on the outgoing PLL's last edges after a rate
       change were walked and collected as blocks of the new mode. With PHY 3
       107 blocks behind and its old overhead block on slot 0 at the change,
       that block opened a position that the first new blocks of PHYs 0 to 2
       completed, and PHY 3 left its old overhead block where its first mode B
       overhead block was due. With all four old overhead blocks taken after
       the change, the unit's word for them paired with the sister's first new
       word and the unit aligned one overhead period late.
     - A flip-flop on clk_core marks each edge with its PLL, and two more carry
       the mark to the lane walk and the timestamps. A lane clears its lock when
       the mark changes, and the controller forgets its open position then and
       sends a position only when its blocks came from the PLL that ``mode_b``
       selects (specification, Exchange).
     - mode-switch cases ``old_block_after_switch_*`` and
       ``own_word_of_old_blocks_*`` on the RTL, each failing on the RTL of
       layout 1.3b; with the mode test of the send removed both
       ``own_word_of_old_blocks`` cases fail, with the forget on a change of
       mark removed both ``old_block_after_switch`` cases fail, and with the
       lane clear removed six earlier cases fail
   * - DR-36
     - medium
     - A first position of the new mode whose overhead blocks came on the first
       edges of the new PLL carried timestamps one or two ticks before the
       time of day that clk_tod kept at the change, and the sister's word for
       it was dropped as old (aligned 13.2 us after the switch).
     - Every peer word carries the mode of its position in bit 29, and clk_tod
       drops a sister word of another mode than it sees, whatever its
       timestamp (interface, Peer words).
     - mode-switch cases ``first_edge_position_*`` (eight switch phases each)
       on the RTL, failing on the RTL of layout 1.3b; with the sister's mode
       test removed the ``early_new_position`` and
       ``sister_old_block_after_switch`` cases fail; bench run
       ``test=tod_jump,release_max,peer_mode``
