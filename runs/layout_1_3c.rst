Layout 1.3c
===========

Layout 1.3c lays out the RTL of commit 7a3bd84, which mends two rate-change
defects of layout 1.3b found under legal input. Overhead blocks that the
outgoing PLL took on its last edges after ``rate_sel`` changed were walked
and collected as blocks of the new mode, so an old overhead block could open
a position that the first new blocks completed (a PHY then left its old
overhead block where its first new one was due), and a word for old blocks
could pair with the sister's first new word. The sister's old words were
also told from new ones by timestamp, which dropped a first new position
whose blocks came on the first edges of the new clock. Now every clk_core
edge is marked with its PLL, the lanes and the position collector follow the
mark, and every peer word carries the mode of its position in bit 29
(specification, Exchange; interface, Peer words). The flow is unchanged from
release 1.2 (1e263e1).

RTL tests
---------

``make mode-switch`` at a805d39: every default case passes
(``pll_a_stop_high_no_reset`` failing with clk_core stuck, as it must), and
the earlier cases give the figures of layout 1.3b's RTL. The six new cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Realigned (us)
     - On the RTL of 0bb9f6e (layout 1.3b)
   * - ``old_block_after_switch_a_to_b``
     - 1.36, at the first new position, at its epoch
     - PHY 3 released its mode A overhead block where its first mode B
       overhead block was due (1.29)
   * - ``old_block_after_switch_b_to_a``
     - 1.41
     - 14.51, at the second position
   * - ``own_word_of_old_blocks_a_to_b``, ``_b_to_a``
     - 0.80, 0.79
     - 13.90, 13.89, at the second position
   * - ``first_edge_position_a_to_b`` (eight switch phases)
     - 0.14 to 0.15
     - 13.24 in all eight, at the second position
   * - ``first_edge_position_b_to_a`` (eight switch phases)
     - 0.14
     - 13.23 in six of eight, at the second position

Four changed copies of the new RTL show that each part of the mend is
needed (``tests/mode_switch/run.sh`` on each):

.. list-table::
   :header-rows: 1

   * - Part removed
     - Cases that fail
   * - the mode test of the position send (``align_ctrl.sv``)
     - ``own_word_of_old_blocks_*``
   * - the forget of the open position on a change of mark
     - ``old_block_after_switch_*``
   * - the lane's clear on a change of mark (``ingress_port.sv``)
     - ``old_expected_*``, ``open_position_*``, ``unpaired_sister_word_*``
   * - the mode test of sister words (``epoch_exchange.sv``)
     - ``early_new_position_*``, ``sister_old_block_after_switch_*``

``tests/mode_switch/sweeps.sh`` passes all 50 runs on the new RTL. The
bench's twelve groups pass on Verilator, with ``peer_mode`` in place of
``rate_guard``; ``peer_mode`` fails with the sister's mode test removed, with
bits 28:24 ignored on receive and with the 2'b10 word sent without the mode.
``make held-reset`` (21 cases), ``tests/two_unit/run.sh`` and the model's
tests (131) pass.

Synthesis to global routing
---------------------------

The run started from an empty build folder at ``THREADS=8`` at 04:30 and
reached the hand-off views at 08:25, beside the RTL and bench work.

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1.3b
     - Layout 1.3c
   * - Cells after synthesis (``reports/synth_stat.txt``)
     - 69,572
     - 69,307
   * - Core at 53% and 1.4:1 (``floorplan.log``)
     - 250.398 x 179.010 um
     - 250.506 x 178.740 um
   * - Clock gates in place of leaf buffers (``cts.log``)
     - 705
     - 708
   * - After the tree repair, setup / hold WNS (``cts_repair.log``)
     - +3.5 / +8.0 ps
     - +2.3 / +8.4 ps
   * - Hold buffers after the tree
     - 5,568
     - 5,464
   * - Global routes, setup WNS / TNS before repair
     - -42.6 / -782.2 ps
     - -38.1 / -891.2 ps
   * - After repair, setup / hold WNS, mode_a
     - -2.1 / +10.1 ps
     - -5.4 / +9.2 ps (``u_lane3.u_ingress.u_oh_timestamp_gate`` enable)
   * - Shift setup on the global routes
     - +2.8 ps
     - +2.7 ps
   * - Hold buffers on the global routes, mode A and shift
     - 1,291 and 175
     - 1,286 and 175
   * - Global route overflow, usage
     - 0, 20.72%
     - 0, 20.67%

The time-of-day guard with its subtractor and kept time of day is gone, and
the new logic is the PLL mark with its two stages in every lane and in the
controller, the forget and send terms of the collector and the mode bit of
the peer link, 265 cells fewer in all.

Routed
------

Detailed routing ended with no violation. The ECO stage's mode_a session
found two endpoints under 0 and swapped 11 cells to a faster flavor
(``eco_swaps.txt``, with the five clock mux cells that the flow chooses by
mismatch). The final reports of the flow, on its own extraction:

.. code-block:: text

   final mode_a setup wns 7.0 ps
   final mode_a hold wns 1.9 ps
   final mode_b setup wns 319.2 ps
   final mode_b hold wns 1.9 ps
   final shift setup wns 58.7 ps

The routed picture is ``runs/img/layout_1_3c.png``.

Project checks
--------------

``make checks CHECKS_DB=build/flexe_deskew/final.odb``, beside the views
and the sign-off run::

    CHECK clock_skew 72.2 80.0 PASS
    CHECK clock_insertion 343.3 350.0 PASS
    CHECK gray_skew 187.2 888.8 PASS
    CHECK slvt_share 8.7 32.0 PASS
    CHECK clock_mux_mismatch 1.33 2.0 PASS
    CHECK clock_mux_pulse 443.07 440.0 PASS
    CHECK ingress_latency_rtl 3 equal PASS
    CHECK ingress_stages 3 equal PASS
    CHECK reset_unknowns 0 0 PASS
    CHECK scan_shift 19 19 PASS

Insertion rose by 12 ps against layout 1.3b (331.2 ps), most of it in the
muxes (69.8 ps in mode_a against 58.5 ps), whose cells the ECO stage chose
again by mismatch, which rose from 0.38 to 1.33 ps. The gate enable setup
margin is +25.42 ps, from the new PLL mark at I2 (``u_align_ctrl.stamped_from_b``)
to the local timestamp's held-word gate.

Sign-off
--------

``signoff run --record -j 10`` at 10983ff started at 08:26. At the commit
that adds this record it had passed lock, rebuilt, size, structure, design,
crossings (30 of 30, the shift-only crossing of the B enable into the PLL
mark taken as other on its reason), grid, lvs, equiv and placement; slack, power, ir,
drc, bench, coverage, gatesim, mutants and the other checks had not
finished, so the layout has no verdict and ``runs/signoff.csv`` was not
rewritten.

``make clock-insertion LAYOUT="layout 1.3c of runs/layout_1_3c.rst, flow
7a3bd84"`` rewrote the tables of the integration notes: peer link output
setup 882.1 ps (SS), output hold 92.0 ps (FF), input setup 1,635.0 ps (SS),
input hold 17.1 ps (FF).

Layout checks at a586a27
------------------------

The recorded run above was stopped unfinished. In the next session the
project's CI on be97506 failed the ``constrained`` item of ``signoff run
--early``: the shift constraints made the B enable's path into the PLL mark
a false path, which leaves the clk_pll_b to clk_core crossing with no
bound. With that path bounded by ``set_max_delay`` (a586a27), ``signoff run
--only lock,macros,routing,antenna,power,ir,drc,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions -j 6``
on layout 1.3c's build passed every one of those checks but ``electrical``::

   FAIL  electrical   16 of 19 items passed, 2130 s
           fail slew/mode_a/SS: 7 pins over; worst _072789_/A 0.321 ns (at most 0.32), _072782_/A 0.321 ns (at most 0.32)
   PASS  slack        75 of 75 items passed, 2134 s
   PASS  power        8 of 8 items passed, 2163 s
   PASS  ir           2 of 2 items passed, 2760 s
   PASS  drc          3 of 3 items passed, 3428 s
   figures: power_mw=101.23 setup_slack_ns=0.007017 hold_slack_ns=0.001925

The 7 pins are the loads of ``net6817``, a ``BUFx2`` fan-out buffer with 46
loads, which the ECO stage's own report had listed at 320.61 to 321.01 ps
and left. Layout 1.3c is therefore not signed off; layout 1.3d
(``runs/layout_1_3d.rst``) is the same layout with the constraint bounded
and the slew mended by the ECO stage.

Netlist runs
------------

The mode-switch test on layout 1.3c's netlist at SS passed ``clean``,
``pll_a_stop_high`` and ``pll_b_stop_high_restart`` (shortest pulse 0.4438
ns, realigned 3.62, 3.62 and 0.95 us). ``clean_late``,
``old_block_after_switch_a_to_b`` and ``own_word_of_old_blocks_a_to_b`` were
started and stopped unfinished, since they would not have ended before the
commit; the new cases switch near 27 us of simulated time.

Not run
-------

- The rest of the sign-off run, ``make signoff``, a fresh-clone rebuild,
  ``signoff run --release`` and ``.ci/run`` on the final commit.
- The mode-switch netlist runs at FF and the other default netlist cases,
  the two-unit netlist run, ``make held-reset-netlist``,
  ``make mode-switch-no-delays`` and the power estimate.
