Layout 1.3d
===========

Layout 1.3d lays out the same RTL as layout 1.3c (commit 7a3bd84) with two
changes to the flow's inputs, both found after layout 1.3c was routed:

- The shift constraints bound the B enable's path into the PLL mark of each
  core edge (``u_clock_reset.u_enable_b`` to ``u_clock_reset.edge_from_b``)
  by ``set_max_delay 888.8 -ignore_clock_latency`` with no hold relation, as
  the enable handshake between the two PLL halves is bounded (a586a27).
  Layout 1.3c left it as a false path in shift, and the ``constrained`` item
  of ``signoff run --early`` failed on it in the project's CI ("clk_pll_b to
  clk_core: no bound on the paths to u_clock_reset.edge_from_b/D").
- The ECO stage also mends max-slew misses, by making the driver of each net
  with a pin over its limit one threshold-voltage step faster, with the same
  footprint and no routing, where it has 20 ps of hold slack, and it times
  the design fully before its last figures (1ccaf82). On layout 1.3c a
  ``signoff run`` of the layout checks at a586a27 failed ``electrical``
  alone: 7 pins of ``net6817`` (a ``BUFx2`` fan-out buffer with 46 loads)
  had 320.61 to 321.01 ps of slew at SS against Liberty's 320 ps.

The RTL, its tests and every other flow file are those of layout 1.3c, whose
run record holds the RTL test results.

What the run found
------------------

The flow reran from global placement in a build folder that held layout
1.3c's synthesis, floorplan and power grid (their inputs had not changed),
at ``THREADS=8``, from 14:58. The constraint change reaches only shift
timing, and every stage up to detailed routing gave layout 1.3c's result:
the global-route database is byte for byte layout 1.3c's, and the global
route and detailed route logs give the same figures (mode_a setup -38.1 ps
before repair and -5.4 ps after, shift +2.7 ps, overflow 0, 20.67%, no
router violation).

The ECO stage's mode_a session made the same 11 setup swaps as layout
1.3c's and one slew swap (``fanout6836`` to ``BUFx2_ASAP7_75t_SL``), which
left no pin over its slew limit in any mode, and the mux choice kept the
same five clock mux cells (worst mismatch 0.55 ps before the choice, as in
layout 1.3c), so ``eco_swaps.txt`` is layout 1.3c's with one line more.

Before the full update was added, a trial of the slew mend on layout 1.3c's
routed database in shift read -497.6 ps of setup slack after the swap from
the timer's incremental worst slack, while ``report_checks`` in the same
session and a fresh session with the same swap gave +58.7 ps;
``sta::find_timing -full_update`` gave +58.7 ps in that session too.

The final reports of the flow, on its own extraction, equal layout 1.3c's:

.. code-block:: text

   final mode_a setup wns 7.0 ps
   final mode_a hold wns 1.9 ps
   final mode_b setup wns 319.2 ps
   final mode_b hold wns 1.9 ps
   final shift setup wns 58.7 ps
   final shift hold wns 1.9 ps

The clock gate enables keep +25.42 ps of setup in mode_a at SS and +51.29
ps of hold at FF (``reports/final_gate_enable_*.rpt``). The routed picture,
``runs/img/layout_1_3d.png``, is the same image as layout 1.3c's. The run
reached the hand-off views at 18:36. Against layout 1.3c's, the shift SDC
and the shift Liberty views carry the bounded path, and the abstract LEF
differs in one swapped cell's shapes.

Project checks
--------------

``make checks`` on layout 1.3d's final database, beside the views::

    CHECK clock_skew 72.2 80.0 PASS
    CHECK clock_insertion 343.3 350.0 PASS
    CHECK gray_skew 187.2 888.8 PASS
    CHECK slvt_share 8.7 32.0 PASS
    CHECK clock_mux_mismatch 1.33 2.0 PASS
    CHECK clock_mux_pulse 443.07 440.0 PASS
    CHECK ingress_latency_rtl 3 equal PASS
    CHECK ingress_stages 3 equal PASS
    CHECK scan_shift 19 19 PASS
    CHECK reset_unknowns 0 0 PASS

Each figure equals layout 1.3c's; the clock tree check's log differs from
layout 1.3c's only in the path of its extraction.

Sign-off
--------

``signoff run signoff/flexe_deskew.toml --record -j 12`` at 0e011f1 (the
committed views of this layout), from 18:51 to 20:31, beside ``make
clock-insertion``, ended ``SIGNOFF PASS flexe_deskew: 29 passed; not
applicable: frozen, antenna, levels, faults, record`` and wrote
``runs/signoff.csv``. Its figures::

   setup_slack_mode_a_SS_ns 0.007017   setup_slack_mode_b_SS_ns 0.319183
   setup_slack_shift_SS_ns 0.058687    hold_slack_ns 0.001925
   power_mw 101.23   clock 15.57   registers 21.12   logic 12.77   SRAMs 51.78
   ir VDD 1.3689 % (9.58 mV), VSS 1.2209 % (8.55 mV)
   bench_egress_gbps 412.43   die_area_um2 46648.4   cell_area_um2 12529.3
   mutants 96.7 % (29 of 30), control 90 % (18 of 20)

``electrical`` passed 19 of 19 items, where layout 1.3c failed 3. The
survivors of the mutants draw are those in ``signoff/pending``: PHY 1's
anchored flag, PHY 2's SEC-DED range check and the position gate's reset
term. ``make clock-insertion LAYOUT="layout 1.3d of runs/layout_1_3d.rst,
flow 1ccaf82"`` rewrote the integration notes' tables with layout 1.3c's
figures; five endpoints at FF are under 6 ps of hold in every mode.

Not run
-------

- ``make signoff`` (the record comparison), a fresh-clone or empty-folder
  rebuild, ``signoff run --release`` and ``.ci/run`` on the final commit.
- Every mode-switch, two-unit and held-reset netlist run on layout 1.3d.
