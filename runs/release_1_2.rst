Layout 1.2a
===========

Layout 1.2a lays out the RTL of commit cfc32dd, which mends eight defects of
release 1.1, the repeated held-data crossings and the crossing exceptions
(the commit message lists each mend). The flow is unchanged from release
1.1 (ef93a04) apart from ``constraints/crossings.sdc``, whose configuration
and snapshot pairs now name clk_core only. The whole layout was built once,
in one build folder at ``THREADS=8``, from synthesis to the hand-off views
(about 2 h 30 min), and judged by ``signoff`` and the project's checks.

Synthesis to global routing
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1.1c
     - Layout 1.2a
   * - Cells after synthesis (``signoff`` size)
     - 69,667
     - 69,622
   * - Core at 53% and 1.4:1 (``floorplan.log``)
     - 250.290 x 179.010 um
     - 250.452 x 179.010 um
   * - Clock gates after cloning (``global_place.log``)
     - 712
     - 715
   * - After the tree repair, setup / hold WNS (``cts_repair.log``)
     - +2.2 / +6.9 ps
     - +3.4 / +6.7 ps
   * - Hold buffers after the tree
     - 6,000
     - 6,246
   * - Global routes, setup WNS / TNS before repair
     - -29.9 / -638.8 ps
     - -31.7 / -693.2 ps
   * - After repair, setup / hold WNS
     - +0.4 / +6.5 ps
     - -5.6 / +6.0 ps
   * - Hold buffers on the global routes, mode A and shift
     - 1,297 and 176
     - 1,301 and 177
   * - Global route overflow, usage
     - 0, 20.63%
     - 0, 20.73%

The mends add about 20 flip-flops, 16,505 against 16,485 in the synthesis
report (the anchored flags, the arm tracking, the destination-reset
synchronizers, the lanes' rate copies and the CRC pairs), and the outline, which follows the synthesized area, grew by 0.16 um in
width. The one miss left on the global routes was a clock gate's enable in
PHY 3's ingress port (``s1_valid[0]`` to the timestamp gate, -5.6 ps), which
routing took to +35.18 ps. The global-route log of mode A was overwritten by
a second start of the stage that was stopped within seconds, so its figures
come from ``reports/global_route*_mode_a.rpt`` and the hold buffer count from
the stage databases.

Routed
------

Detailed routing took 27 minutes and ended with no violation, and the ECO
stage found nothing to swap::

    eco: 0 threshold voltage swaps for hold
    eco: 0 threshold voltage swaps for setup
    eco: setup 3.2 ps, hold 2.8 ps after the swaps

.. image:: img/release_1_2a.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure (``reports/final_*.rpt``)
     - Layout 1.1c
     - Layout 1.2a
   * - Setup WNS at SS, mode_a / mode_b / shift
     - +15.3 / +353.0 / +79.6 ps
     - +3.2 / +306.8 / +69.1 ps
   * - Hold WNS at FF
     - +2.2 ps
     - +2.8 ps
   * - Worst clock gate enable, setup at SS / hold at FF
     - +31.99 / +56.61 ps
     - +35.18 / +55.68 ps

The worst setup path is a write-gearbox slot of PHY 1 (``u_lane1.u_write.fill[0]``
to ``g_slot[1].held[23]``), whose gated capture clock arrives 75 ps before
the launch clock. It is the same logic as in release 1.1, placed
differently. The paths that the mends changed keep their margin. A timing
session on the final database, mode_a at SS, gave::

    u_align_ctrl.high_ahead     setup slack 300.8 ps from u_tod_sync.tod[33]
    u_align_ctrl.low_reached    setup slack 258.5 ps from u_tod_sync.tod[2]
    u_align_ctrl.aligned        setup slack 279.5 ps from u_align_ctrl.step[0]
    u_align_ctrl.remaining      setup slack 27.3 ps from u_align_ctrl.sum[6]

so the compare modulo 2^48 and the anchor gate of the first alignment are
far from the release decision's own path (``sum`` to ``remaining``), which
is unchanged.

Recorded run
------------

With the hand-off views committed, ``signoff run --record`` (``-j 10``, 61
minutes) passed 28 checks and wrote ``runs/signoff.csv``. It failed
``crossings`` on the new synchronizers, which had no entry yet::

    FAIL  crossings    22 of 26 items passed, 226 s
      fail unlisted/mode_a: 11 crossings with no [[crossing]] entry: apb_core_rst_n (clk_core) to
        u_apb_regs.u_config.gen_reset_wait.u_destination_reset_sync.meta (pclk), rate_sel
        (asynchronous) to u_clock_reset.u_rate_a_sync (clk_core), ...
      fail reset/rst_core_n: in mode mode_b, rst_core_n to u_clock_reset.u_rate_a_meta: logic
        between stage 2 (u_clock_reset.u_rate_a_sync) and u_clock_reset.u_enable_a takes
        u_clock_reset.u_other_a_sync ...
    figures: synth_cells=69622 die_area_um2=46707 cell_area_um2=12598 wire_length_um=6.3568e+05
      power_mw=101.12 setup_slack_ns=0.003203 hold_slack_ns=0.002772 ...

The three destination-reset synchronizers are now listed as synchronizers,
which the check verifies. The clear of the deselected clock-mux side reaches
both stages of its two synchronizers from ``rst_core_n`` and ``rate_sel``.
These crossings are listed as other, taken on their reason: the cleared
values equal the stages' D inputs at the release while ``rate_sel`` is
stable, and the mode switch test's restart cases exercise them. With the
entries, ``signoff run --only crossings`` passed 29 of 29.

Power on the workload is 101.12 mW (clock network 15.43, registers 21.14,
logic 12.77, SRAMs 51.78 mW) against layout 1.1c's 101.93 mW. The IR drop is
0.92% on VDD and 0.95% on VSS.

Mutants
~~~~~~~

The mutants check drew 30 mutants on the new design and caught 27 (90%, and
18 of 20 in control logic), above its bars of 85% and 70%. Release 1.1's
draw gave 96.7%. The survivors, listed in ``signoff/pending`` with what would
catch each:

- the injection gate's enable of PHY 3 stuck at 1, as in release 1.1;
- the range check of PHY 2's SEC-DED decoder stuck at 0, as in release 1.1;
- the constant that clears ``leaving`` on a drop, with bit 1 inverted, which
  shows only when the alignment drops within five core cycles of an overhead
  release;
- ``anchor_valid`` stuck at 1 in PHY 1's anchored flag, which differs only
  while a lane holds no anchor at all;
- the configuration source's reset synchronizer input stuck at no reset,
  which the held-reset test's configuration case looks for but no bench run
  reaches.

Sign-off and project checks
---------------------------

``make signoff`` at c51e9c7, in the main checkout with ``build`` linked to
layout 1.2a's build folder (``THREADS=8``; every stage's inputs unchanged,
so only the final reports were written again), started at 15:07 and exited 0
at 17:24. ``signoff run -j 4`` took 1 h 42 min beside other runs:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 3 s
   PASS  crossings    29 of 29 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 632 s
   PASS  lvs          7 of 7 items passed, 910 s
   PASS  slack        75 of 75 items passed, 3389 s
   PASS  bench        20 of 20 items passed, 4146 s
   PASS  power        8 of 8 items passed, 4765 s
   PASS  ir           2 of 2 items passed, 5247 s
   PASS  gatesim      24 of 24 items passed, 5562 s
   PASS  drc          3 of 3 items passed, 5891 s
   PASS  mutants      2 of 2 items passed, 6109 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS flexe_deskew: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals the recording run's (``record`` 16 of 16): setup
+3.2 ps, hold +2.8 ps, 101.12 mW, IR 0.92% and 0.95%, mutants 90%, lines
100% and branches 97.98%. The earlier ``make signoff`` at df63053 ended with
the session after 21 checks, none failed.

Layout 1.2a was then rebuilt from a fresh clone and released as release
1.2 at commit 1e263e1 (``runs/clean_signoff.rst``).

The project's checks on the final database, run by the ``make signoff`` at c51e9c7
(``make checks``, 15 minutes), all passed, as they had on their own before::

    CHECK clock_skew 68.0 80.0 PASS
    CHECK clock_insertion 348.0 350.0 PASS
    CHECK gray_skew 171.5 888.8 PASS
    CHECK slvt_share 8.6 32.0 PASS
    CHECK clock_mux_mismatch 0.47 2.0 PASS
    CHECK clock_mux_pulse 443.94 440.0 PASS
    CHECK ingress_latency_rtl 3 equal PASS
    CHECK ingress_stages 3 equal PASS
    CHECK reset_unknowns 0 0 PASS
    CHECK scan_shift 19 19 PASS

Insertion rose from 332.6 ps to 348.0 ps in mode_b, 2 ps under the 350 ps
target. The trunk and region trees are within 3 ps of layout 1.1c's, and
the muxes take 74.5 ps against 61.8 ps: the ECO stage's mux choice ranks
the rise and fall mismatch first (0.39 ps in its own sessions) and the delay second, and
on this placement it chose RVT cells for the scan mux's first NAND and its
join. The mode switch test reads the longer mux path as 67.3 ps from PLL A
at SS, against 54.9 ps on layout 1.1c.

Results beyond sign-off
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make mode-switch-netlist CORNER=slow`` and ``fast`` (2 jobs each)
     - all five cases pass at SS and FF: shortest pulse 0.4441 ns at SS and
       0.4443 ns at FF, realigned 3.62 us and 13.61 us
   * - the same with ``CASES`` set to the four restart and two
       ``old_expected`` cases (bench of 43d8d6a, 3 jobs each)
     - all six pass at SS and FF: clk_core and every egress change held to
       the new PLL while the old one runs again (egress 91 or 87 ps after its
       edge at SS, 55 or 56 ps at FF), realigned 0.95 to 0.96 us, 13.26 us and
       6.35 us as on the RTL
   * - ``make mode-switch-no-delays``
     - the run fails without delays, as it must
   * - ``make two-unit-netlist CORNER=slow ROUTED_UNIT=0`` (2 jobs, 1 h 49 min)
     - both cases pass: spread 0.27 ns in mode A and 0.80 ns in mode B
   * - held-reset test on ``final.v`` (``NETLIST=``, 3 jobs)
     - every case passes with the synthesized netlist's counts
   * - ``make mode-switch``, ``make two-unit``, ``make held-reset`` on the RTL
     - pass; the new mode-switch cases realign 0.95 to 0.96 us after a reset
       with the old PLL restarting, and 13.26 us and 6.35 us with the old
       expected positions around the switch
