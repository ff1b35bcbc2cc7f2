Integration notes
=================

``flexe_deskew`` is one flat ASAP7 block with eight SRAM macros inside. Its
ingress ports face the PCS on the west edge and its egress ports face the
FlexE demux on the east edge. The time-of-day bus and the peer link to the
sister chip leave on the north edge, and APB, resets, test pins and the three
core clock ports are on the south edge. The chip carries four of these units,
and each one pairs with a unit on the sister chip to form one FlexE group.
This page tells you what the chip around the block must provide. Ports and
registers are specified in :doc:`interface`, and the design in
:doc:`specification`.

``make handoff`` writes the views that you receive into
``build/flexe_deskew``: the GDS, the routed database, the abstract LEF, the
netlist, the extracted SPEF, the scan definition (``scan.def``), and a
Liberty view, an SDF file and the SDC of every mode and corner under
``views``. The constraints by mode are ``constraints/mode_a.sdc``,
``mode_b.sdc`` and ``shift.sdc``.

.. note::

   Every figure on this page that comes from a layout names it. They are
   from layout 1.3b of the run record *Layout 1.3b* (RTL and flow 0bb9f6e),
   unless a figure names release 1.0's layout 2c of the run record *Closure,
   second round*. Take every
   timing figure from the views of the layout that you integrate.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
     - Used in
   * - ``clk_pll_a``
     - 1.125 GHz (0.8888 ns)
     - PLL A, shared with the PCS in mode A
     - clk_core in ``mode_a``
   * - ``clk_pll_b``
     - 625 MHz (1.6 ns)
     - PLL B, shared with the PCS in mode B
     - clk_core in ``mode_b``
   * - ``clk_scan``
     - 100 MHz (10 ns)
     - tester
     - clk_core in ``shift``, held low otherwise
   * - ``clk_tod``
     - 312.5 MHz (3.2 ns)
     - board time reference, shared with the sister chip
     - time of day, peer transmit, receive FIFO read
   * - ``clk_prx``
     - 312.5 MHz
     - the sister chip's ``clk_ptx``
     - peer receive capture
   * - ``clk_ptx`` (output)
     - 312.5 MHz
     - forwarded ``clk_tod``
     - the sister chip's ``clk_prx``
   * - ``pclk``
     - 100 MHz (10 ns)
     - APB
     - registers

.. list-table::
   :header-rows: 1

   * - Mode
     - ``rate_sel``
     - ``test_mode``
     - Traffic
     - Constraints
   * - ``mode_a``
     - 0
     - 0
     - 4x100GBASE-R
     - ``constraints/mode_a.sdc``
   * - ``mode_b``
     - 1
     - 0
     - 4x50GBASE-R
     - ``constraints/mode_b.sdc``
   * - ``shift``
     - any
     - 1
     - scan shift and capture
     - ``constraints/shift.sdc``

clk_tod, clk_prx and pclk are timed as asynchronous to clk_core and to each
other, and every crossing between them is inside the block. clk_prx is in
fact mesochronous to clk_tod. Hold ``clk_scan`` low outside scan test, since
the functional modes take it as 0.

The PLLs must deliver a 50% duty cycle at the block's pins. In mode A each
phase of PLL A is 444.4 ps and no pulse at the clock mux output may be
shorter than 0.44 ns. The mux is allowed 2 ps of difference between its rise
and fall delays, so any duty-cycle error at the pin must fit in the rest of
the 4.4 ps. On layout 1.3b the mux takes 0.38 ps at worst, and the shortest
steady phase is 444.02 ps with a perfect PLL, so a duty-cycle error of
up to about 4 ps at the pin still keeps every pulse above the floor.

Mode switch
-----------

Follow these steps to move between mode A and mode B:

1. Start the incoming PLL. Its side of the mux is enabled through
   synchronizers that it clocks itself, so clk_core resumes only once it runs.
2. Change ``rate_sel``. It may change at any time, because it passes a
   two-flop synchronizer in each PLL domain, in clk_core and in clk_tod.
   Drive the ``rate_sel`` of both units of a group from one source. Each
   peer word carries the mode of its position, and a unit drops the sister's
   words of the other mode, so a sister that changes long before the unit
   loses its first word of the new mode (specification, Exchange).
3. Keep the outgoing PLL running for at least 4 of its own cycles after the
   change. The mux stops the outgoing clock on its low phase and then starts
   the new one on its low phase.
4. The unit drops its alignment at the switch and aligns again at the first
   overhead position of the new mode. On RTL that took 3.6 us, and 13.6 us
   when the first mode B overhead block came 13 us after the switch, against
   the required two overhead periods (26.2 us). A switch that falls between
   the overhead blocks of one position still leaves the first new position
   aligned (7.17 us with the first mode B overhead blocks 6.8 us after the
   switch), and so does a first new position that comes soon after the
   switch (0.14 us with the first new overhead blocks on the first edge of
   the new PLL). Overhead blocks that the outgoing PLL takes after the change
   count as blocks of the old mode.

``RELEASE_DELAY`` depends on the mode (see `Release delay`_). Up to a link of
about 85 ns the mode B value also serves mode A, so one value can stay
through every switch. For a longer link, write ``CONTROL.ENABLE`` to 0
before the switch, write the new mode's value, and set ``ENABLE`` back to 1
after it.

``rate_sel`` must stay stable from before ``rst_core_n`` falls until after it
rises. The reset clears the enable of the mux side that ``rate_sel`` does not
select, at once, and the core logic resets synchronously on the selected
PLL, so that PLL must run through the whole reset. For the same reason, do
not assert ``rst_core_n`` within the 4 cycles of step 3 while the outgoing
PLL still runs, since the clear would end its current high phase early.

If the outgoing PLL stops before its 4 cycles, high or low, clk_core stops
with it. Assert ``rst_core_n`` for at least 160 ns with ``rate_sel`` already
at its new value. The reset clears the outgoing side, and clk_core resumes
from the selected PLL. The stopped PLL must not restart before that reset,
because its side of the mux still holds the old enable.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Clears
   * - ``rst_core_n``
     - clk_core
     - buffers, counters, alignment, deselected side of the clock mux
   * - ``rst_tod_n``
     - clk_tod
     - time of day, peer transmit, peer receive FIFO
   * - ``rst_prx_n``
     - clk_prx
     - peer receive FIFO
   * - ``presetn``
     - pclk
     - APB registers

Each reset is asserted asynchronously and released through a three-flop
synchronizer in its own domain. Hold each one low for at least 160 ns with
its clock running, because the functional flip-flops reset synchronously
behind the synchronizer. The block accepts any order of assertion and
release, alone or together. The effect of each reset alone is in
:doc:`interface`.

The core takes the reset values of the configuration registers until the
first copy from the APB registers arrives, up to 2 us after ``rst_core_n``
or ``presetn`` is released. The reset value of ``RELEASE_DELAY`` does not
suit every link (see `Release delay`_), so use this order at power-up:

1. Start every clock, with ``rate_sel`` at the mode's value, and hold all
   four resets low together for at least 160 ns.
2. Release ``presetn`` and write ``RELEASE_DELAY`` for your link, the same
   value in both units of the group.
3. Release ``rst_core_n`` and ``rst_prx_n``.
4. Release ``rst_tod_n`` at least 2 us after ``rst_core_n``. The unit cannot
   align before its time of day is valid, so the first alignment uses your
   value.

The unit aligns once the time of day is valid, all four PHYs are in overhead
lock, ``CONTROL.ENABLE`` is 1 (its reset value) and the sister chip answers
on the peer link. The interface does not specify what a change of
``RELEASE_DELAY`` does while the unit is aligned, so change it only with
``CONTROL.ENABLE`` at 0 or before alignment.

Port budgets
------------

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` cell and every
output as loading 4 fF. The block buffers every data port itself. An input
delay is the time after the clock edge by which your logic delivers the
signal at the pin, and an output delay is the time that your logic needs
after the pin. Except on the peer link, the clock edge is taken at the mean
clock arrival at the block's own port registers, which `Clock insertion
delay`_ gives for each mode and corner. Every minimum is 0, so no signal may
change at a pin before that edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - Budget
     - mode_a
     - mode_b
     - shift
   * - west
     - ``ing0`` to ``ing3``
     - clk_core
     - input, 50% of the period
     - 0.444 ns
     - 0.8 ns
     - 5 ns
   * - east
     - ``egr0`` to ``egr3``
     - clk_core
     - output, 45% of the period
     - 0.400 ns
     - 0.72 ns
     - 4.5 ns
   * - north
     - ``tod_count``
     - clk_tod
     - input
     - 1.28 ns
     - 1.28 ns
     - 1.28 ns
   * - north
     - ``prx_data``, ``prx_valid``
     - ``clk_prx``, at the pin
     - input, changes 0 to 1.28 ns after the edge
     - 1.28 ns
     - 1.28 ns
     - 1.28 ns
   * - north
     - ``ptx_data``, ``ptx_valid``
     - ``clk_ptx``, at the pin
     - output, changes 0 to 1.28 ns after the edge
     - 1.28 ns
     - 1.28 ns
     - 1.28 ns
   * - south
     - APB inputs and outputs
     - pclk
     - input and output, 55% of the period
     - 5.5 ns
     - 5.5 ns
     - 5.5 ns
   * - south
     - ``scan_in``, ``scan_out``
     - clock of the chain
     - input and output, 50% of the period
     - 
     - 
     - 5 ns (clk_core, pclk), 1.6 ns (clk_tod, clk_prx)

``rst_core_n``, ``rst_tod_n``, ``rst_prx_n``, ``presetn`` and ``rate_sel``
have no budget at the pin. Inside the block each one is bounded to 888.8 ps
from the pin to its synchronizers, with no hold check. ``test_mode`` is a
static pin, 1 only in scan test. In shift, ``scan_enable`` is bounded in the
same way as those inputs (see `Scan`_).

On layout 1.3b every port path met its budget in sign-off, and every
clk_core port register was within 23.7 ps of the mean arrival, against
the 44.4 ps (5% of the period) that sign-off allows in mode_a (layout 2c:
11.5 ps).

Peer link
---------

Route ``clk_ptx`` with ``ptx_data`` and ``ptx_valid`` to the sister chip's
``clk_prx``, ``prx_data`` and ``prx_valid``, and the other direction alike.
Each transmitter changes its data 0 to 1.28 ns after the forwarded clock edge
at its pins, and each receiver accepts exactly that window at its pins. The
skew between the forwarded clock and its data, from the pins of one unit to
the pins of the other (chip wiring, pads, package and board together), must
therefore fit in what the transmitter leaves of the window.

.. Begin of the peer link table that scripts/clock_insertion.tcl writes

.. list-table:: Peer link timing at the block's pins, layout 1.3d of runs/layout_1_3d.rst, flow 1ccaf82, worse of mode_a and mode_b
   :header-rows: 1

   * - Figure
     - Value (ps)
     - From
   * - earliest data change after the ``clk_ptx`` edge
     - 92.0
     - output hold slack at FF
   * - latest data change after the ``clk_ptx`` edge
     - 397.9
     - 1,280 ps less the output setup slack of 882.1 ps at SS
   * - data may lag the forwarded clock by up to
     - 882.1
     - the same setup slack
   * - data may lead the forwarded clock by up to
     - 92.0
     - the same hold slack
   * - receiver setup slack beyond the window
     - 1635.0
     - input setup slack at SS
   * - receiver hold slack beyond the window
     - 17.1
     - input hold slack at FF

.. End of the peer link table that scripts/clock_insertion.tcl writes

Match the routing of clock and data, and if they cannot match, let the data
be the longer. The transmitter's figures bound the skew that the chip, pads,
package and board may add in each direction. The receiver's slack beyond the
window belongs to this layout, and you should not count on it.

Release delay
~~~~~~~~~~~~~

The link delay ``L`` is the delay from one unit's ``ptx_data`` pins to the
other unit's ``prx_data`` pins, the longer direction if they differ. Set
``RELEASE_DELAY`` in clk_tod ticks to the least value that covers the
exchange, which the specification derives stage by stage (section Release
delay):

- mode A: (``L`` + 52.4 ns) / 3.2 ns, rounded up,
- mode B: (``L`` + 61.3 ns) / 3.2 ns, rounded up.

Both units of a group must hold the same value, because both release at the
shared epoch plus this delay. For the 80 ns link of the two-unit testbench
that is 42 ticks in mode A and 45 in mode B. A larger value holds more
of the buffer, and each extra tick takes about 3.2 ns from the PHY skew that
the unit tolerates with a 20-block alignment-marker gap at the worst phase.
At 80 ns the mode B value of 45 also serves mode A (506.0 ns of skew in the
reference model), and so it does for any link up to about 85 ns, where the
mode B value reaches 46 ticks. The reset value of 48 covers a link of up to
101 ns in mode A and 92 ns in mode B, but tolerates only 496 ns of skew in
mode A with such a gap, so you must set the register.

The longest link at which the specification's skew still holds with a gap is
about 94 ns in mode A (46 ticks, 503.0 ns of skew in the reference model) and
about 130 ns in mode B (60 ticks, 1,100.5 ns). Mode A sets the limit for a
group that uses both modes. These figures assume that the crossings inside
each chip, the clk_tod skew between the two chips and their clock insertion
together add at most 3.7 ns, as the specification's allowance does. They
were checked on the model and the RTL, not on a layout.

Time of day
-----------

``tod_count`` is the 48-bit board time-of-day count, sampled on the rising
edge of ``clk_tod`` and stepping by one each cycle. Both chips of a group
take the same count and the same clock. The unit takes any other step as a
jump. It reloads its time of day, sets ``IRQ_STATUS.TOD_JUMP``, drops its
alignment and aligns again at the next position. Deliver the count within
1.28 ns of the clk_tod edge at the block's registers (mean clk_tod arrival in
the second table of `Clock insertion delay`_).

The skew of ``clk_tod`` between the two chips adds directly to the spread of
the eight PHYs' overhead blocks, which must stay within one 3.2 ns tick, and
it counts against the 1 ns that the least release delay allows for it
together with the clock insertion. Keep the clk_tod arrival at the two units'
registers within 1 ns of each other. The two-unit testbench passes with one
unit's ``clk_tod`` 0.3 ns behind the other's (spread at most 1.16 ns on RTL)
and fails, as it must, with 5.3 ns.

Clock insertion delay
---------------------

You balance the chip's clocks against the block's trees. The clk_core tree
starts at ``clk_pll_a``, ``clk_pll_b`` or ``clk_scan`` and passes both muxes
and a hand-built trunk to 14 region taps. Its targets are at most 350 ps of
insertion and 80 ps of skew at SS in mode_a and mode_b. On layout 1.3b the
project's clock check read 327.0 ps of insertion in mode_a and 331.2 ps in
mode_b, and 70.7 ps of skew, which spans the SRAM clock pins that are
scheduled about 38 ps early. Some flip-flops sit below a
clock gate in place of a leaf buffer, at the same depth of the tree, so the
tables hold them like any other flip-flop.

``make clock-insertion LAYOUT="..."`` writes the tables below from the views
in ``build/flexe_deskew/views`` and from ``final.odb`` with ``final.spef``,
one mode and corner a session, and names the layout that you give it in
every caption. Run it again on the layout that you integrate. The columns
hold these figures:

Liberty view
   The rising ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the
   mode's clock port. They carry no derate, and the script fails when they
   differ by more than 0.5 ps from the earliest and latest arrivals at the
   registers timed without derates.
All sinks
   The earliest early and the latest late arrival over every flip-flop and
   SRAM clock pin below the mux, with the 5% derates of the constraints (10%
   on the SRAMs).
Flip-flop mean
   The mean late arrival over the flip-flops.
Budget reference
   The mean clock arrival from which the port budgets count, as the
   constraints and sign-off measure it (``mean_clock_arrival``).
SRAM clock pins
   The early to late arrival. The SRAMs are clocked ahead of the flip-flops
   on purpose, for their input hold, so they set the minimum.

.. Begin of the insertion tables that scripts/clock_insertion.tcl writes

.. list-table:: clk_core insertion delay, rising edge, layout 1.3d of runs/layout_1_3d.rst, flow 1ccaf82
   :header-rows: 1

   * - Mode (clock port)
     - Corner
     - Liberty view, min to max (ps)
     - All sinks with derates (ps)
     - Flip-flop mean (ps)
     - Budget reference (ps)
     - SRAM clock pins (ps)
   * - ``mode_a`` (``clk_pll_a``)
     - SS
     - 226.0 to 312.2
     - 214.7 to 327.8
     - 298.4
     - 271.4
     - 214.7 to 268.9
   * - ``mode_a`` (``clk_pll_a``)
     - FF
     - 144.7 to 203.2
     - 137.4 to 213.4
     - 193.4
     - 177.7
     - 137.4 to 172.4
   * - ``mode_b`` (``clk_pll_b``)
     - SS
     - 221.6 to 312.1
     - 210.5 to 327.7
     - 298.3
     - 269.2
     - 210.5 to 268.8
   * - ``mode_b`` (``clk_pll_b``)
     - FF
     - 142.5 to 203.0
     - 135.4 to 213.1
     - 193.2
     - 176.6
     - 135.4 to 172.2
   * - ``shift`` (``clk_scan``)
     - SS
     - 200.1 to 281.9
     - 190.1 to 296.0
     - 266.6
     - 243.3
     - 190.1 to 237.2
   * - ``shift`` (``clk_scan``)
     - FF
     - 130.2 to 187.2
     - 123.7 to 196.5
     - 176.6
     - 162.5
     - 123.7 to 155.5

.. list-table:: Insertion delay of the other clocks, rising edge, mode_a, layout 1.3d of runs/layout_1_3d.rst, flow 1ccaf82
   :header-rows: 1

   * - Clock port
     - Corner
     - Liberty view, min to max (ps)
     - Registers with derates (ps)
     - Budget reference (ps)
   * - ``clk_tod``
     - SS
     - 110.9 to 141.9
     - 105.4 to 149.0
     - 125.9
   * - ``clk_tod``
     - FF
     - 76.6 to 98.9
     - 72.7 to 103.8
     - 87.3
   * - ``clk_prx``
     - SS
     - 58.9 to 87.3
     - 56.0 to 91.6
     - 76.9
   * - ``clk_prx``
     - FF
     - 41.0 to 59.1
     - 38.9 to 62.0
     - 51.8
   * - ``pclk``
     - SS
     - 82.9 to 116.1
     - 78.7 to 122.0
     - 100.3
   * - ``pclk``
     - FF
     - 58.7 to 83.0
     - 55.8 to 87.2
     - 70.0
   * - ``clk_ptx`` (output, from ``clk_tod``)
     - SS
     - 115.5 rising, 128.2 falling, with 4 fF
     - 108.1 to 121.7 at the port driver
     -
   * - ``clk_ptx`` (output, from ``clk_tod``)
     - FF
     - 69.8 rising, 73.9 falling, with 4 fF
     - 65.0 to 73.3 at the port driver
     -

.. End of the insertion tables that scripts/clock_insertion.tcl writes

Balance your registers that talk to the clk_core ports against the budget
reference, not against the view's minimum. Use only the positive-unate rising
arcs of the views. The falling arcs also carry paths through the mux's enable
flip-flops, which the timer traces as clock paths but which are not a clock
edge in operation, and the negative-unate arcs belong to the mux's own
flip-flops on the inverted PLL clocks, at about 30 ps. The views are written
for SS and FF only, so there is no TT figure.

The views time ``ptx_data`` and ``ptx_valid`` from ``clk_tod``, and give
``clk_ptx`` one combinational, positive-unate arc from ``clk_tod``, as for a
clock buffer. A chip timed with the views therefore carries clk_tod through
the block to ``clk_ptx``. Define the forwarded clock on the chip's own
``clk_ptx`` pin as a generated clock of clk_tod with propagated latency, and
time the peer link's transmit side against it. The arc is the same in every
mode. Like the other output arcs, it holds the late delay without derates, as
a table over the load on the pin:

.. list-table:: ``clk_tod`` to ``clk_ptx`` in the views of layout 1.3b in ``handoff/``, with 4 fF on the pin
   :header-rows: 1

   * - Corner
     - Rising (ps)
     - Falling (ps)
   * - SS
     - 117.3
     - 130.1
   * - FF
     - 71.0
     - 75.3

``flow/views.tcl`` writes the views with ``clk_ptx`` read as a plain output
of clk_tod. With the generated clock of the constraints on that port, the
timer relates the pin's arcs to ``clk_ptx`` itself, and their values changed
from one session to the next. The views of release 1.0 were written before
this change, with those arcs removed, so they give ``clk_ptx`` no arc. The
views of release 1.1 and of layouts 1.2a, 1.3a and 1.3b carry the arc, and the insertion table
above reads it at the 4 fF of the constraints. `Peer link`_ gives the data
window that sign-off checks at the pins.

The views of release 1.0 also counted the 4 fF output load of the
constraints once in every output arc, 12.3 to 15.2 ps at SS and 6.0 to 6.9
ps at FF in mode_a, since the parasitics were read before the constraints.
``flow/views.tcl`` now reads them again after the constraints, so a view's
output tables start from the pin with no load of their own.

Hold in flat timing
-------------------

The block is timed for hold at SS and FF with 8 ps of uncertainty on every
clock. When you time the chip flat, read the block's netlist with its own
SPEF and keep the same 8 ps on every clock that enters it. Expect hold on
paths inside the block to read up to 6 ps worse in flat timing than in the
block timed alone. The block must therefore leave 6 ps of hold slack on every
path between its registers.

Layout 1.3b does not leave it on five scan paths between registers at FF.
Sign-off read 3.7 ps of hold slack at FF in every mode (release 1.0's layout
2c: 4.39 ps on four scan paths). The flow repairs hold to 10 ps after the tree and 12 ps on the
global routes, and 15 ps more on the input ports, and routing used up most
of that margin on these paths. ``make clock-insertion`` also counts the paths under
6 ps of hold slack in every mode and corner, timed on ``final.spef``, which
is not sign-off's own extraction:

.. Begin of the hold table that scripts/clock_insertion.tcl writes

.. list-table:: Hold endpoints under 6 ps of slack, layout 1.3d of runs/layout_1_3d.rst, flow 1ccaf82
   :header-rows: 1

   * - Mode and corner
     - Worst hold slack (ps)
     - Endpoints under the margin
     - Of them between registers
     - Worst between registers (ps)
   * - ``mode_a`` SS
     - 25.03
     - 0
     - 0
     - none
   * - ``mode_a`` FF
     - 1.92
     - 5
     - 5
     - 1.92
   * - ``mode_b`` SS
     - 23.67
     - 0
     - 0
     - none
   * - ``mode_b`` FF
     - 1.92
     - 5
     - 5
     - 1.92
   * - ``shift`` SS
     - 25.03
     - 0
     - 0
     - none
   * - ``shift`` FF
     - 1.92
     - 5
     - 5
     - 1.92

.. End of the hold table that scripts/clock_insertion.tcl writes

On layout 1.3b all five paths between registers under the margin are scan
paths into ``SI`` pins (3.70 to 5.79 ps: four from the time-of-day offset's
held word into ``u_tod_sync`` and one in PHY 1's write word), which matter
in scan shift only; no functional path between registers is under it. The
two other endpoints in mode_a and mode_b run from ``scan_in[9]`` and
``scan_in[18]`` to ``SI`` pins, 2.29 to 4.93 ps on ``final.spef``, also used
in scan shift only.

Until a layout leaves the margin, flat timing can show hold misses on these
paths. If you time the chip with the Liberty views instead, note that they
are written one corner a session, so the fast view holds fast delays only.
They are also written without the port drivers, so they do not count your
drivers a second time. With the drivers, the clock arcs of the mode_a view
at SS were about 10 ps longer from ``clk_pll_a`` and 36 to 38 ps longer from
``clk_tod``.

Supplies and IR drop
--------------------

The block has one supply, ``VDD``, and one ground, ``VSS``. Their pins are
north-south M7 straps across the whole core, 23 each on layout 1.3b (23 for
VDD and 24 for VSS on layout 1.3a, 24 each on release 1.0's wider layout 2c),
0.544 um wide and 10.8 um
apart, with the VSS straps 0.672 um west of the VDD straps. The grid below uses M1 and M2 rails and M5 and M6 straps,
with a grid over each SRAM that joins its M4 pins and extra M5 pairs in the
pin channels. Signal and supply routing stay on M1 to M7, so only M8 and M9
are free for the chip above the block.

The static IR drop inside the block is limited to 2% of the supply on each
rail. It is computed with every M7 strap held at the supply along its whole
length, at the power of the sustained workload at TT, counting 5 mW for each
payload SRAM and 1.5 mW for each control SRAM (the specification's figures,
so the result is an estimate). On layout 1.3b it was 0.97% (6.78 mV) on VDD
and 0.94% (6.61 mV) on VSS at 101.86 mW (layout 1.3a: 0.92% and 1.49%;
layout 2c: 0.85% and 0.87%). The worst nodes of both rails are in PHY 1's
ingress port registers at the west edge, 6.5 to 6.7 um inside the die. The run record *Static IR drop in the pin channels* shows how the pin
channels are fed.

The block is held to 2% alone, and the chip's own drop down to the M7 straps
adds to it, so the chip's limit must be shared between your grid and the
block. With a chip limit of 2% per rail, layout 1.3b's 0.97% on VDD leaves
1.03% for your grid. Land it on every M7 strap, along its length, so that the
straps stay close to the ideal supply that the block's figure assumes.

Scan
----

Every functional flip-flop is on one of 19 chains, each in one clock domain,
with no lockup latches. The clock mux flip-flops and the reset synchronizers
are off the chains. In scan test:

- Hold ``test_mode`` at 1. It selects ``clk_scan`` for clk_core and bypasses
  the reset synchronizers, so each reset port drives its logic directly.
- Change ``scan_enable`` only while every shift clock is quiet, at least one
  shift period before the next edge of ``clk_scan``, ``clk_tod``, ``clk_prx``
  or ``pclk``. It is bounded to 888.8 ps from the pin to every scan-enable
  pin, with no hold check.
- ``scan_enable`` also drives the test enable of every clock
  gate, so every gate passes its clock in shift, and the functional enable
  decides in capture. Those 708 pins are inside the same 888.8 ps bound.
- Shift the clk_core chains on ``clk_scan`` and the others on their own
  clock ports.

Outside scan test every ``scan_out`` reads 0. Every scan flip-flop passes its
scan input to ``QN`` inverted, so a chain of odd length inverts the pattern.
``scan.def`` gives the order of every chain.

.. list-table:: Scan chains, layout 1.3b
   :header-rows: 1

   * - Chains
     - Domain
     - Shift clock
     - Flip-flops
   * - 0 to 15
     - clk_core
     - ``clk_scan``
     - 932 each, except 931 in chain 0, 930 in chain 4 and 934 in chain 5
   * - 16
     - clk_tod
     - ``clk_tod``
     - 757
   * - 17
     - clk_prx
     - ``clk_prx``
     - 264
   * - 18
     - pclk
     - ``pclk``
     - 572

Edge pin order
--------------

``flow/pin_order.tcl`` lists the ports of each edge in order, and
``flow/pins.tcl`` spreads them evenly along the edge, 3 um in from each
corner. Place the neighbours' pins in the same order.

.. list-table:: Edge pins, layout 1.3b
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Pitch
     - Order
   * - west
     - M4
     - 536
     - 0.331 um
     - north to south: ``ing0_block[131:0]``, ``ing0_valid[1:0]``, then PHYs 1 to 3
   * - east
     - M4
     - 536
     - 0.331 um
     - north to south: ``egr0_block[131:0]``, ``egr0_valid[1:0]``, then PHYs 1 to 3
   * - north
     - M5
     - 117
     - 2.126 um
     - west to east: ``tod_count[47:0]``, ``clk_tod``, ``prx_data[31:0]``,
       ``prx_valid``, ``clk_prx``, ``ptx_data[31:0]``, ``ptx_valid``, ``clk_ptx``
   * - south
     - M5
     - 138
     - 1.802 um
     - west to east: ``pclk``, ``presetn``, ``paddr[11:0]``, ``psel``, ``penable``,
       ``pwrite``, ``pwdata[31:0]``, ``pstrb[3:0]``, ``pprot[2:0]``,
       ``prdata[31:21]``, then ``clk_pll_a``, ``clk_pll_b``, ``clk_scan``, then
       ``prdata[20:0]``, ``pready``, ``pslverr``, ``irq``, ``rst_core_n``,
       ``rst_tod_n``, ``rst_prx_n``, ``rate_sel``, ``test_mode``,
       ``scan_enable``, ``scan_in[18:0]``, ``scan_out[18:0]``

The outline follows the synthesized area, at 53% and 1.4:1 with the same pin
order on each edge. The die of layout 1.3b is 254.718 x 183.33 um (layout
1.3a: 254.826 x 183.06 um, layout 1.2a: 254.772 x 183.33 um, release 1.1:
254.61 x 183.33 um, release 1.0:
261.036 x 187.65 um), and every pin
moves with the edges.
``handoff/flexe_deskew_pins.txt`` gives each pin's place. The three core
clock pins sit at x = 124.7, 126.5 and 128.3 um on the south edge, beside
the clock muxes, which are the root of the clk_core tree, so route the PLL
clocks to that point.

Not yet measured
----------------

- No chip has been timed flat with the block, so the 6 ps hold margin is an
  expectation for this kit, not a figure of this block.
- The 3.7 ns that the least release delay allows for the crossings, the
  clk_tod skew between the chips and the clock insertion is taken from the
  crossing bounds, not measured on a layout.
- The views and the insertion tables have no TT corner.
- Hold inside the block is under the 6 ps flat-timing margin on 8 paths at
  FF (see `Hold in flat timing`_).
