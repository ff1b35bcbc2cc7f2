Closure, second round
=====================

This round took the misses left by the first round (:doc:`closure_round1`)
to their causes and rebuilt the layout from the clock tree on, three times,
each from the placement of the first round (RTL 41fb73e with the checks'
reset guards, 83,156 cells), at 8 threads. Every layout was judged on its
extraction by the flow's final reports and by ``signoff``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 42 30

   * - Layout
     - Flow
     - Built with
     - Sign-off
   * - 2a
     - 0fe6b4e (eco f42c379)
     - clock mux cells chosen per instance, branch buffers beside the root,
       clock wires estimated on M7, SRAM feeds from the column buffers, hold
       repair in shift on the global routes, ECO in every mode
     - SIGNOFF FAIL: hold at one scan input, slew at one tie net
   * - 2b
     - 9eb0df8
     - 2a, with 15 ps more hold for the input ports in the repair
     - slack and electrical only (below)
   * - 2c
     - 19587b3
     - 2b, with one tie cell for each constant input, and the clock mux
       balanced by threshold voltage on the extraction
     - the layout of this record (below)

By class
--------

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 14 14

   * - Class
     - Cause found
     - Fix
     - Before
     - After
   * - clock mux balance
     - the clock tree stage swapped all six mux NANDs to SLVT, whose pairs are not
       balanced
     - cells chosen per instance (:doc:`clock_mux`); then, on each routed layout,
       the threshold voltage of the active NANDs chosen on the extraction
     - 5.61 ps, high pulse 438.79 ps
     - 2.21 ps on 2b from the first step alone
   * - insertion
     - estimates on M5 put the regions 30 ps late and made the long trunk wires look
       slow; the root drove 121 um to the west branch
     - clock wires estimated on M7, within 7.5 ps of extraction per region; branch
       buffers beside the root; delays fill a region from below
       (:doc:`clock_tree`)
     - 328.8 ps
     - 311.0 ps on 2b
   * - SRAM clock schedule
     - the SRAMs hung on the taps, the earliest nodes inside the regions
     - a feed from each column buffer with matched delay buffers
     - 23.0 ps ahead
     - 40.7 ps ahead on 2b
   * - hold, shift
     - the repair on the global routes timed mode_a only, and the scan clock moves
       the mean that the port budgets follow
     - a shift session of hold repair on the global routes
     - -0.45 ps at 4 ingress port registers
     - passes on 2a
   * - hold, input ports
     - a scan input whose first flip-flop sits in a late region kept only the
       repair's 10 ps margin on the global routes, and lost it on extraction
     - 15 ps more hold for the input ports in the repair sessions
     - -6.4 ps at scan_in[9] on 2a, every mode
     - passes on 2b
   * - electrical, test pins
     - the slew repair ran with test_mode held at 0
     - a repair with the test pins free on the global routes
     - 47 pins, up to 0.858 ns
     - none on 2a
   * - electrical, tie net
     - one tie-low at the south edge drove six inputs at the north edge, 180 um
       away, and the slew repair leaves tie nets alone
     - one tie cell for each constant input before global routing
     - 4 pins, 0.3209 ns at FF on 2a
     - see the layout below

The hold repair on the global routes
------------------------------------

The shift session (``flow/global_route_shift.tcl``) loads the shift
constraints and repairs hold alone, with the test pins as the shift mode has
them. On 2a it added 101 buffers, all on scan inputs (``SI``), and the
ingress port registers that missed in shift on the first round passed at
sign-off. The same layout missed hold at one scan input in every mode::

   fail hold/mode_b/FF: -0.006425 ns (at least 0), scan_in[9] to u_apb_regs.u_snapshot.held[218]/SI; 1 of 34586 endpoints miss

The input buffer is already RVT, so no threshold-voltage swap could slow
it. The repair sessions now take 15 ps more hold on the input ports of
clk_core and clk_tod and restore the constrained budgets before reporting.
On 2b this took 483 buffers in mode_a and 195 in shift, both at their caps
(0.5% and 0.2% of the cells), most of them on ingress port registers.

The ECO stage
-------------

The stage now runs a session per mode. Each starts from the swaps of the
modes before it, and a hold swap is made only where the setup slack, less
the difference to the mode A period, is 50 ps or more. On 2b it made 11
setup swaps in mode_a and none in the other modes. Note that the mode_a
session's own timer read -498.3 ps of setup after its swaps, while a fresh
session with the same swaps read +6.2 ps, as did the final report. The
swaps are written before that figure is read, so it decides nothing, but
the ECO log's last setup figure is not to be trusted.

On 2c a last step chooses the clock mux's threshold voltages on the
extraction (``flow/mux_balance.tcl``, ``flow/mux_choice.py``). It times
the 81 footprint-keeping choices of the active PLL's gate, the PLL join and
the two scan-mux NANDs in a session per mode and corner, without derates,
and takes the one with the least worst mismatch. On 2b's extraction it
found 0.27 ps for 2.5 ps more delay, against the 2.21 ps that the project's
check read.

Layout 2c
---------

Layout 2c is in ``build/flexe_deskew``. Its stages ran at 8 threads: the
clock tree and its repair at 0fe6b4e (the scripts of those stages are the
same at 19587b3), global and detailed routing at 7a56d1b, and the ECO,
finishing, streaming, reports and views at 19587b3, with the text views
copied into ``handoff/`` afterwards. Synthesis through placement are those
of the first round.

.. image:: img/closure_round2.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS mode_a (ps)
     - Hold WNS (ps)
     - Notes
   * - repair after the tree
     - +1.6
     - +8.9
     - 3,943 hold buffers
   * - global route, after repair
     - -0.9
     - +7.8
     - 46 tie cells; 484 hold buffers in mode_a and 195 in shift, both at their caps;
       no overflow
   * - detailed route
     -
     -
     - 25,721 markers in the first iteration, 0 at the end
   * - ECO on the extraction
     - +20.3
     - +4.4
     - no swap for timing; the mux balance chose 0.24 ps
   * - final, extracted
     - +20.3
     - +4.4
     - mode_b +359.9 / +4.4, shift +41.8 / +4.4

Global routing on the repaired layout::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              712443        267090           37.49%             0 /  0 /  0
   M3             1243074        388696           31.27%             0 /  0 /  0
   M4              956908        258975           27.06%             0 /  0 /  0
   M5             1047291        121229           11.58%             0 /  0 /  0
   M6              796246        118132           14.84%             0 /  0 /  0
   M7              806360         15564            1.93%             0 /  0 /  0
   Total          5562322       1169686           21.03%             0 /  0 /  0

The clock mux balance on the extraction chose an LVT NAND2x2 gate on PLL A,
an RVT gate on PLL B, and RVT for both scan-mux NANDs (0.24 ps at worst,
69.19 ps of rise at SS). The project's check then read 0.00 ps at the scan
mux output in mode_a at SS and 0.71 ps at worst, at the PLL join in mode_a
at TT.

Sign-off
~~~~~~~~

The full run (``signoff run signoff/flexe_deskew.toml -j 8 --record``)
ended::

   PASS  electrical   19 of 19 items passed, 1060 s
   PASS  slack        75 of 75 items passed, 1062 s
   PASS  ir           2 of 2 items passed, 1124 s
   PASS  clocks       42 of 42 items passed, 1908 s
   PASS  routing      6 of 6 items passed, 2078 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_egress_gbps=412.43 synth_cells=83148 die_area_um2=48983 core_area_um2=47064 cell_area_um2=13328 wire_length_um=6.8257e+05 power_mw=114.24 period_ns=0.8888 setup_slack_ns=0.020295 hold_slack_ns=0.00439 timed_endpoints=1.2256e+05 exceptions=32 excepted_endpoints=44138 max_delays_ns=1.3888
   SIGNOFF PASS flexe_deskew: 29 passed; not applicable: frozen, antenna, levels, faults, record

The worst path of each mode and corner:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup (ns)
     - Hold (ns)
   * - mode_a SS
     - 0.020295, u_align_ctrl.least[8] to u_align_ctrl.sum[10]
     - 0.025938, u_lane1.u_read.u_decode.data_q[67] to data_q[24]/SI
   * - mode_a TT
     - 0.18054, scan_in[4] to u_lane0.u_read.output_word[88]/SI
     - 0.014325, u_lane0.u_read.current_word[75] to current_word[203]/SI
   * - mode_a FF
     - 0.22201, scan_in[6] to u_lane0.u_read.current_word[22]/SI
     - 0.00439, u_lane0.u_read.output_word[91] to output_word[115]/SI
   * - mode_b SS
     - 0.35986, u_tod_sync.gray[47] to u_tod_sync.u_gray_sync.meta[47]
     - 0.025938, as in mode_a
   * - mode_b TT
     - 0.40491, as at SS
     - 0.014325, as in mode_a
   * - mode_b FF
     - 0.42852, as at SS
     - 0.00439, as in mode_a
   * - shift SS
     - 0.041813, rst_tod_n to u_align_ctrl.u_exchange.local_age[8]
     - 0.025938, as in mode_a
   * - shift TT
     - 0.28986, as at SS
     - 0.014325, as in mode_a
   * - shift FF
     - 0.41619, rst_tod_n to u_tod_sync.gray[33]
     - 0.00439, as in mode_a

.. list-table::
   :header-rows: 1

   * - Figure (``runs/signoff.csv``)
     - First round
     - Layout 2c
   * - setup slack, worst mode and corner
     - +2.0 ps
     - +20.3 ps
   * - hold slack, worst mode and corner
     - -0.45 ps
     - +4.39 ps
   * - cell area
     - 13,394.5 um2
     - 13,327.8 um2
   * - wire length
     - 680,531 um
     - 682,572 um
   * - power on the workload
     - 114.1 mW
     - 114.24 mW
   * - clk_core skew / insertion
     - 48.1 / 328.8 ps
     - 61.0 / 320.4 ps
   * - clock mux mismatch
     - 5.61 ps
     - 0.71 ps

Not run in this round: a literal ``make signoff`` from a clean clone, and a
run of one unit as the routed netlist over two overhead periods. Both were
run afterwards on this layout: :doc:`clean_signoff` rebuilt it byte for byte
from an empty folder, and ``tests/two_unit/README.rst`` records the two-unit
test with either unit as its routed netlist.
