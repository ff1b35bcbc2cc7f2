Layout 1.3a
===========

Layout 1.3a lays out the RTL of commit eeaf51b, which mends two defects of
release 1.2 found under legal input. ``LEAD`` now resets to 40 blocks, since
the lead's own budget came to 36 blocks in mode A and to 39 at the first
position after a first alignment, against the old reset value of 32. A rate
change now forgets an overhead position that is still open, and the clk_tod
side drops the peer words of the old rate, so the unit aligns at the first
position of the new mode. The flow is unchanged from release 1.2 (1e263e1).
The sign-off configuration lists the new ``rate_sel`` synchronizer in clk_tod
with the other ``rate_sel`` synchronizers. The whole layout was built once,
in an empty build folder at ``THREADS=8``, from synthesis at 20:51 to GDS at
21:59 and the hand-off views at 22:33 (1 h 42 min).

Synthesis to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1.2a
     - Layout 1.3a
   * - Cells after synthesis (``reports/synth_stat.txt``)
     - 69,622
     - 69,326
   * - Core at 53% and 1.4:1 (``floorplan.log``)
     - 250.452 x 179.010 um
     - 250.506 x 178.740 um
   * - Clock gates in place of leaf buffers (``cts.log``)
     - 715
     - 710
   * - After the tree repair, setup / hold WNS (``cts_repair.log``)
     - +3.4 / +6.7 ps
     - +0.0 / +8.5 ps
   * - Hold buffers after the tree
     - 6,246
     - 5,875
   * - Global routes, setup WNS / TNS before repair
     - -31.7 / -693.2 ps
     - -44.7 / -1,310.6 ps
   * - After repair, setup / hold WNS
     - -5.6 / +6.0 ps
     - -1.5 / +8.4 ps
   * - Hold buffers on the global routes, mode A and shift
     - 1,301 and 177
     - 1,294 and 176
   * - Global route overflow, usage
     - 0, 20.73%
     - 0, 20.58%

The new logic is small: the ``rate_sel`` synchronizer in clk_tod, its edge
register, a 10-bit count of the ticks left to drop old words, and the gating
of the two peer records. Synthesis nevertheless gave 296 cells fewer than
for layout 1.2a, a difference that was not traced cell by cell. The one miss left on the global routes (-1.5 ps) was gone after routing.

Routed
------

Detailed routing ended with no violation, and the ECO stage found nothing
to swap::

    eco: 0 threshold voltage swaps for hold
    eco: 0 threshold voltage swaps for setup
    eco: setup 18.2 ps, hold 1.9 ps after the swaps

.. image:: img/release_1_3a.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure (``reports/final_*.rpt``)
     - Layout 1.2a
     - Layout 1.3a
   * - Setup WNS at SS, mode_a / mode_b / shift
     - +3.2 / +306.8 / +69.1 ps
     - +18.2 / +347.4 / +6.7 ps
   * - Hold WNS at FF
     - +2.8 ps
     - +1.9 ps

The worst shift path is new. In shift ``test_mode`` opens the bypass of the
reset synchronizers, so ``rst_tod_n`` reaches the clk_tod logic straight
from its port, under the 888.8 ps bound of the asynchronous inputs. The
exchange's rate-change term is gated with that reset, and from it the path
runs through the pairing logic to ``u_align_ctrl.u_exchange.sister_valid``,
855.8 ps, +6.7 ps against the bound. In the functional modes the same reset
comes from the synchronizer's last stage in clk_tod.

Recorded run
------------

With the hand-off views committed (e4d8eda), ``signoff run --record -j 11``
passed 29 checks in 53 minutes and wrote ``runs/signoff.csv``::

    PASS  crossings    29 of 29 items passed, 131 s
    PASS  slack        75 of 75 items passed, 2242 s
    PASS  gatesim      24 of 24 items passed, 2629 s
    PASS  ir           2 of 2 items passed, 2665 s
    PASS  mutants      2 of 2 items passed, 2760 s
    figures: bench_egress_gbps=412.43 synth_cells=69318 die_area_um2=46648
      cell_area_um2=12561 wire_length_um=6.3153e+05 power_mw=101.71
      setup_slack_ns=0.006733 hold_slack_ns=0.001933 ...
    SIGNOFF PASS flexe_deskew: 29 passed; not applicable: frozen, antenna,
      levels, faults, record

The new ``rate_sel`` synchronizer in clk_tod is checked as a synchronizer
under the existing ``rate_sel`` entry. Power on the workload is 101.71 mW
(clock network 16.12, registers 21.14, logic 12.68, SRAMs 51.78 mW) against
layout 1.2a's 101.12 mW.

The IR drop is 0.92% on VDD and 1.49% on VSS (layout 1.2a: 0.92% and 0.95%).
The worst VSS node is the rail under ``clkbuf_leaf_23_clock_tap_west_net``
at (6.97, 73.44) um, in a short row segment at the west edge whose ends
(``PHY_EDGE_ROW_263_1_Right`` and ``_264_1_Right`` at x = 7.5 um) cut it off
from the rest of the row. Layout 1.2a's worst nodes were in the same west
strip (7.2 um) without a clock buffer on them. The check passes, and the
grid was not changed.

Mutants
~~~~~~~

The mutants check drew 30 mutants and caught 29 (96.7%, and 18 of 20 in
control logic). The survivors::

    survivor 4 (all): rtl/phy_buffer.sv:216: u_lane1.u_buffer.anchor_valid stuck at 1
    survivor 102 (control): rtl/epoch_exchange.sv:89: bit 4 of
      '(local_delay == '0) ? 10'h3FF : local_delay' stuck at 1, in the logic of
      u_align_ctrl.u_exchange.rate_guard
    survivor 104 (control): rtl/secded_decode.sv:112: '!in_range' stuck at 0

The first and the last survived layout 1.2a's draw too and stay in
``signoff/pending``. The second is in the new guard: with ``RELEASE_DELAY``
at its reset value of 48, bit 4 is already 1, and no bench run changed
``rate_sel`` with a sister word due at the end of the guard.

Sign-off and project checks
---------------------------

``make signoff SIGNOFF_JOBS=10`` at b3ca58f, in the main checkout with
``build`` linked to layout 1.3a's build folder (``THREADS=8``; every stage's
inputs unchanged, so only the final reports were written again), started at
23:37 and exited 0 at 01:04. ``signoff run -j 10`` took 54 minutes beside
the netlist runs of the two results:

.. code-block:: text

   PASS  crossings    29 of 29 items passed, 137 s
   PASS  lvs          7 of 7 items passed, 207 s
   PASS  equiv        6 of 6 items passed, 699 s
   PASS  slack        75 of 75 items passed, 1864 s
   PASS  bench        20 of 20 items passed, 2222 s
   PASS  power        8 of 8 items passed, 2320 s
   PASS  ir           2 of 2 items passed, 2720 s
   PASS  coverage     3 of 3 items passed, 2723 s
   PASS  drc          3 of 3 items passed, 3019 s
   PASS  gatesim      24 of 24 items passed, 3146 s
   PASS  mutants      2 of 2 items passed, 3222 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS flexe_deskew: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals the recording run's, the RTL simulation time aside.

The project's checks on the final database, run by the same ``make
signoff`` (``make checks``), all passed::

    CHECK clock_skew 66.3 80.0 PASS
    CHECK clock_insertion 344.1 350.0 PASS
    CHECK gray_skew 147.1 888.8 PASS
    CHECK slvt_share 8.6 32.0 PASS
    CHECK clock_mux_mismatch 0.41 2.0 PASS
    CHECK clock_mux_pulse 444.04 440.0 PASS
    CHECK ingress_latency_rtl 3 equal PASS
    CHECK ingress_stages 3 equal PASS
    CHECK reset_unknowns 0 0 PASS
    CHECK scan_shift 19 19 PASS

.. list-table::
   :header-rows: 1

   * - Check
     - Layout 1.2a
     - Layout 1.3a
   * - clk_core skew, SS
     - 68.0 ps
     - 66.3 ps
   * - clk_core insertion, mode_a / mode_b, SS
     - 344.2 / 348.0 ps
     - 340.6 / 344.1 ps
   * - ToD Gray bus bit skew
     - 171.5 ps
     - 147.1 ps
   * - SLVT share
     - 8.6%
     - 8.6%
   * - Clock mux rise and fall mismatch, shortest steady pulse
     - 0.47 ps, 443.94 ps
     - 0.41 ps, 444.04 ps

Insertion came down by 4 ps in both modes. The muxes take 70.0 ps in mode_a
and 73.4 ps in mode_b, the trunk 142.5 ps and the region trees 99.0 ps.

Results beyond sign-off
-----------------------

The mode switch test on layout 1.3a's netlist passed its eleven default
cases at SS and at FF (``tests/mode_switch/README.rst``, Results on layout
1.3a): no mux pulse under 0.44 ns (0.4443 ns at SS, 0.4440 ns at FF), and
realignment 3.62 us, 13.61 us with a late first mode B overhead block, and
0.95 to 0.96 us in the restart cases, as on layout 1.2a. The two-unit
test with unit 0 as layout 1.3a's routed netlist at SS passed both default
cases with layout 1.2a's figures:
spread 0.27 and 0.80 ns, least epoch slack 29.33 and 27.20 ns, largest fill
1,011 and 975 blocks in modes A and B (``tests/two_unit/README.rst``).

The RTL runs of the two tests, which hold the mends' own cases, passed:
``make two-unit`` (every spread within 1.16 ns, the cases that must fail
failing for their own reasons) and ``make mode-switch`` (18 cases, among them
the six for the rate change: aligned at the first new position 3.23 to 7.17
us after the switch).

Not run
-------

- No fresh clone rebuilt layout 1.3a, and no ``signoff run --release`` was
  made of it.
- ``make mode-switch-no-delays`` and the two-unit netlist run with unit 1 as
  the routed netlist or at FF were not run on layout 1.3a.
- The six mode-switch cases of the rate-change mend ran on the RTL only. Two
  of them were started on layout 1.3a's netlist at SS and stopped after 35
  minutes, 12 us into the simulation, to free the machine for other runs.
- ``make held-reset-netlist`` was not run on layout 1.3a's netlists. On the
  RTL of eeaf51b, ``make held-reset`` passed all 21 cases in both modes.
- The power estimate at synthesis and placement was not run.
