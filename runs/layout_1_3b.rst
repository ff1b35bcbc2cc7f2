Layout 1.3b
===========

Layout 1.3b lays out the RTL of commit 0bb9f6e, which mends a defect of
layout 1.3a found under legal input. Layout 1.3a's exchange dropped, for
``RELEASE_DELAY`` ticks after a rate change (1,023 after ``rst_tod_n``),
every sister word that arrived and every own position that reached clk_tod,
those of the new rate as well as those of the old, so a first new position
whose words came within that time was lost and the unit aligned one overhead
period late. Now each local position crosses to clk_tod with the rate at
which clk_core closed it, a local position of another rate than clk_tod sees
is dropped, and inside the guard only sister words without a timestamp or
with a timestamp earlier than the time of day at the change are dropped
(specification, Exchange). The flow is unchanged from release 1.2 (1e263e1).

RTL tests
---------

``make mode-switch`` at 0bb9f6e: all 26 cases pass (``pll_a_stop_high_no_reset``
failing with clk_core stuck, as it must). The eight new cases:

.. list-table::
   :header-rows: 1

   * - Case
     - Realigned (us)
     - On the RTL of eeaf51b (layout 1.3a)
   * - ``early_new_position_a_to_b``
     - 0.27, at the first new position, at its epoch
     - 13.36, at the second position
   * - ``early_new_position_b_to_a``
     - 0.24
     - 13.34, at the second position
   * - ``tod_reset_new_position_a_to_b``
     - 1.87
     - 14.97, at the second position
   * - ``tod_reset_new_position_b_to_a``
     - 1.86
     - 14.96, at the second position
   * - ``old_own_word_at_switch_a_to_b``, ``_b_to_a``
     - 1.17, 1.17
     - pass (the old guard drops the old word)
   * - ``sister_old_block_after_switch_a_to_b``, ``_b_to_a``
     - 0.38, 0.37
     - pass (the old guard drops the old word)

The eighteen earlier cases give the figures of layout 1.3a's RTL. With the
rate of the local positions ignored, both ``old_own_word_at_switch`` cases
fail (14.27 and 14.26 us, at the second position); with the sister timestamp
test removed, the ``early_new_position`` and ``sister_old_block_after_switch``
cases fail with the first new position released ahead of its window (0.09
to 0.28 ns after the edge that samples ``E + RELEASE_DELAY - 2`` in mode A,
6.7 ns in mode B, where 11.2 to 14.4 and 20.8 to 25.6 ns are due). Those two
changed copies were built from commit ceb01e0, which differs from 0bb9f6e
only in the reset term of the rate change.

``tests/mode_switch/sweeps.sh`` at dfbe889 (RTL of ceb01e0; the later reset
change does not touch these paths) printed:

.. code-block:: text

   first_new_a_to_b 6 ns: PASS, realigned 0.18 us, own -1 and sister +1 ticks from the switch
   first_new_a_to_b 10 ns: PASS, realigned 0.18 us, own +2 and sister +3 ticks from the switch
   first_new_b_to_a 6 ns: PASS, realigned 0.17 us, own +0 and sister +2 ticks from the switch
   first_new_b_to_a 10 ns: PASS, realigned 0.17 us, own +2 and sister +3 ticks from the switch
   (every point to 40 ns passes)
   sister_lag_a_to_b 4 ns: PASS, realigned 0.38 us
   sister_lag_a_to_b 6 ns: FAIL, realigned 0.36 us; mode B position 0 left 6.700 ns after
     tod_count = E + RELEASE_DELAY - 2, 20.8 to 25.6 ns expected
   sister_lag_b_to_a 2 ns: PASS, realigned 0.37 us
   sister_lag_b_to_a 4 ns: FAIL, realigned 0.36 us; mode A position 0 left 0.088 ns after
     tod_count = E + RELEASE_DELAY - 2, 11.2 to 14.4 ns expected
   (every later point fails the same way; own_word passes at every point from 2 to 18 ns)

``make held-reset`` (21 cases) and ``tests/two_unit/run.sh`` on the RTL
passed; the two-unit spreads are those of layout 1.3a (at most 1.16 ns in
the passing cases).

First attempt, stopped at global routing
----------------------------------------

The first layout of the mend (RTL ceb01e0) was stopped during global
routing. With the test pins free, the timing repair on the global routes
began at -93.4 ps and ended at -76.2 ps, on
``u_align_ctrl.u_exchange.errors[1]/D`` (111 endpoints failing)::

       0* | ... |  -93.360 |   -68581.0 |    -5352.0 |    207 | u_align_ctrl.u_exchange.errors\[1\]/D
    final | ... |  -76.161 |   -68009.0 |    -3845.9 |    111 | u_align_ctrl.u_exchange.errors\[1\]/D

Layout 1.3a ended the same repair at -27.6 ps (``errors[0]``) and signed off
shift at +6.7 ps on the same kind of path: ``rst_tod_n`` through the reset
synchronizer's test bypass and the exchange's rate-change term into the
pairing logic, under the 888.8 ps bound of the asynchronous inputs. Another
48 ps on that path would have failed shift at sign-off. The rate-change term
was gated with the clk_tod reset; commit 0bb9f6e takes the gate out (every
register that the term clears takes the reset first), so the reset port no
longer reaches the pairing logic, and the layout was started again from
synthesis.

Synthesis to global routing
---------------------------

The second start, from an empty build folder at ``THREADS=8``, ran from
synthesis at 04:07 to GDS at about 05:22 and to the hand-off views at 05:52
(1 h 45 min).

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1.3a
     - Layout 1.3b
   * - Cells after synthesis (``reports/synth_stat.txt``)
     - 69,326
     - 69,572
   * - Core at 53% and 1.4:1 (``floorplan.log``)
     - 250.506 x 178.740 um
     - 250.398 x 179.010 um
   * - Clock gates in place of leaf buffers (``cts.log``)
     - 710
     - 705
   * - After the tree repair, setup / hold WNS (``cts_repair.log``)
     - +0.0 / +8.5 ps
     - +3.5 / +8.0 ps
   * - Hold buffers after the tree
     - 5,875
     - 5,568
   * - Global routes, setup WNS / TNS before repair
     - -44.7 / -1,310.6 ps
     - -42.6 / -782.2 ps
   * - Repair with the test pins free, start and end (worst endpoint)
     - -50.4 to -27.6 ps (``u_align_ctrl.u_exchange.errors``)
     - -42.6 ps (``u_align_ctrl.standin_target[47]``) to the mode_a figure below
   * - After repair, setup / hold WNS, mode_a
     - -1.5 / +8.4 ps
     - -2.1 / +10.1 ps
   * - Shift setup on the global routes
     - -29.6 ps
     - +2.8 ps
   * - Hold buffers on the global routes, mode A and shift
     - 1,294 and 176
     - 1,291 and 175
   * - Global route overflow, usage
     - 0, 20.58%
     - 0, 20.72%

The new logic is the 12-bit time of day at the change with its subtractor,
the rate bit of the local held word and its compare. Synthesis gave 246
cells more than for layout 1.3a. With the reset term gone from the rate
change, the exchange's error count left the worst paths of the repair with
the test pins free, and shift gained 32 ps on the global routes.

Routed
------

Detailed routing ended with no violation, and the ECO stage found nothing
to swap (``eco_swaps.txt`` is empty). The final reports of the flow, on its
own extraction:

.. code-block:: text

   final mode_a setup wns 15.8 ps
   final mode_a hold wns 3.5 ps
   final mode_b setup wns 354.2 ps
   final shift setup wns 47.0 ps
   final shift hold wns 3.5 ps

The routed picture is ``runs/img/layout_1_3b.png``.

Recorded run
------------

With the hand-off views committed (4918c14), ``signoff run --record -j 9``
passed 29 checks in 59 minutes and wrote ``runs/signoff.csv``::

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  crossings    29 of 29 items passed, 143 s
   PASS  lvs          7 of 7 items passed, 812 s
   PASS  power        8 of 8 items passed, 2158 s
   PASS  bench        20 of 20 items passed, 2163 s
   PASS  slack        75 of 75 items passed, 2471 s
   PASS  ir           2 of 2 items passed, 2527 s
   PASS  drc          3 of 3 items passed, 3021 s
   PASS  gatesim      24 of 24 items passed, 3477 s
   PASS  mutants      2 of 2 items passed, 3541 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_egress_gbps=412.43 synth_cells=69564 die_area_um2=46697 core_area_um2=44824
     cell_area_um2=12553 wire_length_um=6.3538e+05 power_mw=101.86 period_ns=0.8888
     setup_slack_ns=0.015766 hold_slack_ns=0.003704 timed_endpoints=1.2402e+05 exceptions=32
     excepted_endpoints=45710 max_delays_ns=1.3888
   SIGNOFF PASS flexe_deskew: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst paths by mode, from the slack check:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Slack
     - Path
   * - setup, mode_a, SS
     - +15.8 ps
     - ``u_align_ctrl.least[12]`` to ``u_align_ctrl.sum_plus_one[8]``
   * - setup, mode_b, SS
     - +354.2 ps
     - ``u_tod_sync.gray[43]`` to its synchronizer (bounded crossing)
   * - setup, shift, SS
     - +47.0 ps
     - ``rst_prx_n`` through the test bypass to ``u_peer_link.u_fifo.read_pointer[2]``
   * - hold, every mode, FF
     - +3.7 ps
     - ``u_tod_sync.u_reload.held[29]`` to ``u_tod_sync.settled/SI`` (a scan path)

Layout 1.3a's worst shift path, from ``rst_tod_n`` into the exchange at
+6.7 ps, is gone: shift is now set by another reset port, 40 ps better.
The worst mode_a path moved from PHY 2's write gearbox (+18.2 ps) to the
release arithmetic of the alignment controller (+15.8 ps), one of the three
register groups that keep their multiplexer (README, open items).

Power on the workload is 101.86 mW (layout 1.3a: 101.71 mW): clock network
16.24, registers 21.12, logic 12.75 and SRAMs 51.74 mW. The IR drop is
0.97% (6.78 mV) on VDD and 0.94% (6.61 mV) on VSS, both at PHY 1's ingress
port registers at the west edge (``u_lane1.u_ingress.s2_block[33]`` and
``[35]``, 6.5 to 6.7 um in). Layout 1.3a's 1.49% on VSS at a clock leaf
buffer in a short row segment is gone; this layout has 23 VSS straps where
1.3a had 24. Clock port-register skew is 23.7 ps at worst against 44.4 ps
(layout 1.3a: 16.4 ps), and the worst slew 0.3036 ns against 0.32 ns
(0.2701 ns).

The mutants check drew 30 mutants and caught 29 (96.7%, and 19 of 20 in
control logic). The survivors are PHY 1's anchored flag (``phy_buffer.sv``
line 216) and PHY 2's SEC-DED range check (``secded_decode.sv`` line 112),
both in ``signoff/pending`` since layout 1.2a's draw. The guard's load value
mutant, which survived the draw on ceb01e0, was caught (``runs/mutants.rst``).

Sign-off and project checks
---------------------------

``make signoff SIGNOFF_JOBS=9`` at d37809c, in the main checkout with
``build`` linked to layout 1.3b's build folder (every stage's inputs
unchanged, so only the final reports were written again), started at 06:53
and ended at 08:37 with every project check passing. ``signoff run -j 9``
took 67 minutes beside the netlist runs of the two results:

.. code-block:: text

   PASS  slack        75 of 75 items passed, 1976 s
   PASS  power        8 of 8 items passed, 3324 s
   PASS  sdc          37 of 37 items passed, 3988 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS flexe_deskew: 30 passed; not applicable: frozen, antenna, levels, faults

The project's checks (``make checks``)::

    CHECK clock_skew 70.7 80.0 PASS
    CHECK clock_insertion 331.2 350.0 PASS
    CHECK gray_skew 145.6 888.8 PASS
    CHECK slvt_share 7.8 32.0 PASS
    CHECK clock_mux_mismatch 0.38 2.0 PASS
    CHECK clock_mux_pulse 444.02 440.0 PASS
    CHECK ingress_latency_rtl 3 equal PASS
    CHECK ingress_stages 3 equal PASS
    CHECK reset_unknowns 0 0 PASS
    CHECK scan_shift 19 19 PASS

Insertion came down by 13 ps in both modes (layout 1.3a: 340.6 and 344.1
ps): the muxes take 58.5 ps in mode_a and 62.6 ps in mode_b (70.0 and
73.4), the trunk 140.2 ps and the region trees 99.0 ps. Skew rose from 66.3
to 70.7 ps, with the SRAM clock pins 38.0 ps ahead of the flip-flop mean.

Results beyond sign-off
-----------------------

The mode-switch test on layout 1.3b's netlist passed its eleven default
cases at SS and at FF, and ``early_new_position_*`` and
``tod_reset_new_position_*`` at both corners (``tests/mode_switch/README.rst``,
Results on layout 1.3b): no mux pulse under 0.44 ns (0.4442 ns at both),
realignment 3.62 us, 13.61 us with a late first mode B overhead block, 0.95
to 0.96 us in the restart cases, and 0.24 to 1.87 us in the four rate-change
cases, as on the RTL. The two-unit test with unit 0 as layout 1.3b's routed
netlist at SS passed both default cases: spread 0.27 and 0.80 ns, least
epoch slack 29.33 and 27.20 ns, largest fill 1,011 and 975 blocks.
``make clock-insertion LAYOUT="layout 1.3b of runs/layout_1_3b.rst, flow
0bb9f6e"`` rewrote the tables of the integration notes; peer link output
setup 890.2 ps (SS), output hold 89.5 ps (FF), input setup 1,620.9 ps (SS),
input hold 19.6 ps (FF).

Not run
-------

- No fresh clone rebuilt layout 1.3b, no ``signoff run --release`` was made
  of it, and ``.ci/run`` was not run locally on the final commit.
- ``old_own_word_at_switch_*`` and ``sister_old_block_after_switch_*`` ran
  on the RTL only; the ``open_position`` and ``unpaired`` cases were not
  run on layout 1.3b's netlist.
- ``make mode-switch-no-delays``, ``make held-reset-netlist``, the two-unit
  netlist run with unit 1 routed or at FF, and the power estimate were not
  run on layout 1.3b. ``make held-reset`` on the RTL of 0bb9f6e passed 21
  of 21.
