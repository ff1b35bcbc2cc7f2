Release 1.1 layout
==================

Release 1.1 clocks every register group of 16 or more flip-flops with one
load enable through a clock gate (specification, Clock gates). This record
follows its layout from synthesis, in one build folder at ``THREADS=8``,
beside release 1.0's clean-clone build of the same stages.

Synthesis and floorplan
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure (``reports/synth_stat.txt``, ``floorplan.log``)
     - Release 1.0
     - Release 1.1
   * - Cells after synthesis
     - 83,156
     - 69,675
   * - Flip-flops
     - 16,730
     - 16,485
   * - Clock gates
     - 0
     - 80
   * - Cell area with the SRAMs
     - 23,530.7 um2
     - 22,355.6 um2
   * - Core at 53% and 1.4:1
     - 256.6 x 183.3 um
     - 250.290 x 179.010 um
   * - Die
     - 48,983.4 um2
     - 46,677.7 um2

The outline follows the synthesized area, so the core shrank by 1,175 um2 of
cells over 53%, with the same slices, SRAM row and pin order on each edge
(DR-31). The gates removed 13,481 cells, most of them the multiplexers that
held the gated groups, and 245 flip-flops went, mostly the partial CRC sums
that each ingress port now compares at I1 and keeps as one match bit per
block.

Placement
---------

After global placement each gate is cloned once for every cluster of its
flip-flops inside one clock region::

    gate_clusters: 80 gates cloned into 712 over 7812 flip-flops
    scan_enable_tree: 10 buffer levels, 1370 buffers, 17169 loads
    scan_enable_tree: worst arrival 542.02 ps, slack 273.24 ps against the 888.8 ps bound

The 712 test-enable pins joined the scan_enable tree, which still meets its
bound in shift with 273 ps to spare.

Clock tree, three attempts
--------------------------

The first attempt handed the gates' clock pins to the tree builder as sinks
of their region trees. It put them on a macro tree of its own, with a root
of its own below each tap, and the stage stopped::

    [INFO CTS-0011]  Clock net "clock_tap_south2_net" for macros has 31 sinks.
    [INFO CTS-0011]  Clock net "clock_tap_south2_net_regs" for registers has 940 sinks.
    Error: cts.tcl, 268 cts: the tap of south2 drives 2 pins, not one tree root

(That attempt ran on a copy of release 1.0's scan database with 14 gates
put in by hand, to try the stage before the gated RTL was ready.)

The second attempt stood a placeholder flip-flop in for each gate while the
trees were built, and then moved each gate up beside the leaf buffer of its
placeholder. The tree builder clustered up to 16 placeholders under one
leaf, so one parent net took up to 16 gates, and the regions rich in gates
came out late. South1, which holds the status snapshot, read 345.1 ps
against 272.8 to 323.6 ps for the others, and matching every region to it
put the flip-flop mean at 350.5 ps, over the 350 ps insertion target::

    cts: region south1 mean clock arrival 345.1 ps before matching
    cts: flip-flop mean clock arrival 350.5 ps, SRAM target 310.5 ps

The third attempt, now in ``flow/cts.tcl``, builds the region trees over all
flip-flops with the gates taken off, and then gives each gate the input net
of the leaf buffer that drives most of its flip-flops. The gates and the
leaf buffers were clustered alike, so the parent nets keep about their
fanout::

    cts: 712 of 712 clock gates put in place of leaf buffers, 166 leaf buffers removed

A gate's clock-to-output delay (32.5 ps on average at SS) is longer than a
leaf BUFx12f's in SLVT, so the stage tries each pair of a gate master and a
threshold voltage for the ungated leaf buffers:

.. list-table::
   :header-rows: 1

   * - Ungated leaves
     - Gates
     - Ungated mean (ps)
     - Gated against ungated (ps)
   * - BUFx12f SLVT
     - ICGx3 / x4 / x5 SLVT
     - 284.1
     - +12.4 / +12.2 / +13.3
   * - BUFx12f LVT
     - ICGx3 / x4 / x5 SLVT
     - 289.6
     - +6.6 / +6.3 / +7.4
   * - BUFx12f RVT
     - ICGx3 / x4 / x5 SLVT
     - 299.4
     - -3.5 / -3.7 / -2.7

The RVT leaves with ICGx5 were kept (-2.7 ps). The region means then came to
282.8 to 315.5 ps before matching and 311.6 to 318.7 ps after one round of
12 delay buffers, and the flip-flop mean to 315.5 ps, against 311.9 ps for
release 1.0 at the same stage. Each SRAM clock pin is 36.7 to 44.9 ps ahead
of that mean.

``runs/img/release_1_1_clock_tree.png`` draws the tree, with the gates as
black triangles, as it came out on layout 1.1c below.

.. image:: img/release_1_1_clock_tree.png
   :width: 600

Repair and global routing
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage (``reports/*_mode_a.rpt``, ``logs``)
     - Release 1.0
     - Release 1.1
   * - Tree stage, setup WNS / TNS at SS
     - -184.7 / -22,445.6 ps
     - -145.7 / -4,081.7 ps
   * - Tree stage, hold WNS
     - -84.8 ps
     - -91.5 ps
   * - Hold buffers after the tree
     - 3,943
     - 5,771
   * - After repair, setup / hold WNS
     - +1.6 / +8.9 ps
     - +2.2 / +6.9 ps
   * - Global routes, setup WNS / TNS before repair
     - -43.8 / -2,739.2 ps
     - -29.9 / -638.8 ps
   * - Hold buffers on the global routes, mode A and shift
     - 679
     - 431 and 174
   * - After repair, setup / hold WNS
     - -0.9 / +7.8 ps
     - +0.4 / +6.5 ps
   * - Global route overflow, usage
     - 0, 21.03%
     - 0, 20.63%

The tree stage needed 1,828 more hold buffers than release 1.0's.

Layout 1.1a, routed
-------------------

Detailed routing ended with no violation and 630,139 um of wire (release
1.0: 682,572 um), and the ECO stage made 8 threshold-voltage swaps. The
design area was 25,230 um2 with the SRAMs, 12,654 um2 of cells against
13,328 um2.

.. list-table::
   :header-rows: 1

   * - Figure (``reports/final_mode_a.rpt``, ``scripts/clock_tree.tcl``)
     - Layout 1.1a
     - Target
   * - Setup WNS, mode_a at SS
     - +14.0 ps
     - 0
   * - Hold WNS at FF
     - -5.9 ps, 5 endpoints
     - 0 (6 ps for flat timing)
   * - clk_core skew, flip-flop and SRAM pins
     - 87.5 ps (266.5 to 354.0 ps)
     - 80 ps
   * - Insertion, latest flip-flop, mode_b
     - 357.9 ps
     - 350 ps

The clock check of this layout still took the gates' clock pins for sinks
and read 94.2 ps of skew from the earliest gate. A gate is a stage of the
tree, so ``scripts/clock_tree.tcl`` now takes skew and insertion at the
flip-flop and SRAM clock pins alone, as the specification defines them.

The latest flip-flops were the payload SRAM's input registers of PHY 3 in
channel 3, up to 354.0 ps, below RVT leaf buffers of 10 and 11 loads::

    354.0 u_lane3.u_buffer.u_payload.data_q\[126\] <- clkbuf_leaf_60_clock_tap_channel3_net BUFx12f_ASAP7_75t_R fanout 11
    353.9 u_lane3.u_buffer.u_payload.data_q\[219\] <- clkbuf_leaf_60_clock_tap_channel3_net BUFx12f_ASAP7_75t_R fanout 11
    293.6 u_tod_sync.core_offset\[40\] <- u_tod_sync.u_core_offset_gate.u_icg ICGx5_ASAP7_75t_SL fanout 13

The RVT leaves matched the means of gated and ungated flip-flops, but an
RVT buffer's delay grows with its load and input slope much more than an
SLVT one's, so the loaded leaves of the dense channel came 35 ps after their
region's mean. The worst hold path was a scan path into one of these late
registers from an early gated flip-flop of the read stage (-5.9 ps at FF,
68 ps apart before the common path).

Two changes follow, both from the tree stage on:

- The tree stage now keeps the pair of gate size and leaf threshold voltage
  with the shortest late tail, the most that any region's latest flip-flop
  comes after its region's mean, instead of the pair with the nearest means.
  Regions are matched by their means and the SRAMs set from the mean, so
  that tail sets skew and insertion.
- The repair on the global routes takes hold to a margin above 10 ps, in
  mode A and in shift, so that extraction leaves the 6 ps that flat timing at
  the top may take (release 1.0 lost 5.6 ps there on its worst path).

With LVT leaves and ICGx3 gates the tree stage read a late tail of 27.5 ps
(29.3 ps for the RVT pair of layout 1.1a, 31.1 ps for SLVT leaves), and the
flip-flop mean came to 309.0 ps. The repair after the tree added 5,191 hold
buffers. At a margin of 16 ps, 6,247 endpoints needed hold repair on the
global routes, and the cap of 0.5% of the cells stopped the repair at 429
buffers with -2.9 ps left, on scan paths between flip-flops whose clocks
were 47 to 56 ps apart at FF::

    [INFO RSZ-0046] Found 6247 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [ERROR RSZ-0060] Max buffer count reached.

That run was stopped before detailed routing, and the margin is now 12 ps
(5.6 ps lost in extraction and the 6 ps for flat timing) with a cap of 1.5%.

Power before layout
-------------------

``make power-estimate`` gives the power at synthesis and at placement on the
workload's activity, beside release 1.0's at the same stages. It runs the
workload bench in mode_a on the synthesized netlist under Verilator with the
kit's cell models, and OpenROAD reads the activity at TT into the
synthesized netlist (``POWER_STAGES=synth``) and into the placed database
(``place``), with mode_a's constraints and ideal clocks. ``POWER_BUILD``
names the build folder. The figures below come from flow commit 2e8204b
(``scripts/power_estimate.py`` and ``scripts/power_estimate.tcl``), on
release 1.0's clean-clone build (b0245ab, with the same bench) and on
release 1.1's build of layout 1.1c. The routed columns are the sign-off
power check's. The Verilator build takes 15 to 17 minutes and the workload
12 to 13 minutes on one thread, once for both stages, and each stage's
estimate about a minute.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 synthesis
     - 1.0 placement
     - 1.0 routed
     - 1.1 synthesis
     - 1.1 placement
     - 1.1c routed
   * - Cells
     - 83,148
     - 85,059
     - 91,102 placed
     - 69,667
     - 72,992
     - 81,813 placed
   * - Clock gates
     - 0
     - 0
     - 0
     - 80
     - 712
     - 712
   * - Total
     - 101.16 mW
     - 109.80 mW
     - 114.24 mW
     - 91.21 mW
     - 100.22 mW
     - 101.93 mW
   * - Clock network
     - 4.22
     - 4.22
     - 19.05
     - 2.95
     - 4.23
     - 16.30
   * - Registers
     - 26.20
     - 28.75
     - 28.27
     - 18.77
     - 21.09
     - 21.15
   * - Logic
     - 19.37
     - 25.46
     - 15.21
     - 18.13
     - 23.53
     - 12.71
   * - SRAMs
     - 51.37
     - 51.37
     - 51.71
     - 51.37
     - 51.37
     - 51.77

The cell counts leave out the SRAMs and, at placement, the physical cells.
The routed counts are sign-off's placed cells. The SRAM power is their
Liberty views' (25.37 mW) with the specification's 5 mW and 1.5 mW a macro
added, as in sign-off.

Release 1.1 draws 9.95 mW (9.8%) less than release 1.0 at synthesis and
9.58 mW (8.7%) less at placement, against 12.31 mW (10.8%) on the routed
layouts. Most of the saving is in the registers, whose clock pins below a
gate toggle only in enabled cycles: 7.43 mW at synthesis, 7.66 mW at
placement and 7.12 mW routed. At placement the registers agree with
sign-off's within 0.5 mW in both releases (28.75 against 28.27 mW, 21.09
against 21.15 mW). The clock network and the logic do not, for the reasons
given below, so the totals are not a prediction of the routed power.

Every clock pin carries its net's simulated rate, and the estimate checks
it. The earlier attempt at this script read 3.6e7 toggles per second at the
clock mux output, whose net the simulation gives 2.25e9 (``(clk_core (T0
14986545) (T1 15011555) ... (TC 67498))`` over 29,998,100 ps). The
activity file was right. The timer caps each pin's toggle rate at one
transition per slew time, and before the tree clk_core is one net from the
mux to every register and SRAM clock pin, with a computed slew of 28 to
40 ns. The script now gives every pin of a clock net the specification's
clock-pin slew at TT (60 ps) and the net's simulated rate, carries the
simulated activity across the buffers that placement adds (so the 712 gate
clones get their enable's simulated duty), and judges three checks on
release 1.1's placed database::

    power_estimate: clk_core at the mux output (clk_core): clock 2.25e+09, simulated 2.25e+09, timer 2.25e+09 per second
    power_estimate: SRAM clock pin u_lane0.u_buffer.u_control.u_macro/clk: timer 2.25e+09 per second
    power_estimate: 15290 pins on 509 clock nets, worst 0.011% off the simulated rate (u_apb_regs.u_snapshot.gen_dst_data_gate.u_dst_data_gate.u_icg_31/CLK at 2e+08 against 2e+08 simulated)
    power_estimate: gated clocks at 0.0000 to 0.3445 of their clock's rate (median 0.3396), worst 0.055% of the clock's rate off the enable's duty (u_apb_regs.u_snapshot.gen_held_gate.u_held_gate.u_icg_41: enable duty 0.0300, output 0.0295 of its clock)
    CHECK power_activity 0.000 1.0 PASS
    CHECK power_clock_activity 0.011 1.0 PASS
    CHECK power_gate_activity 0.055 2.0 PASS

``power_activity`` is the share of flip-flop outputs without simulated
activity, ``power_clock_activity`` the worst clock pin against its net's
simulated rate (and the mux output against clk_core's period), and
``power_gate_activity`` the worst gate output against its clock's rate times
its enable's duty. A gate's output follows its enable from the simulation
itself: PHY 3's write word gate has an enable duty of 0.3445, and its output
makes 7.75e8 transitions per second, 0.3445 of clk_core's rate.
``tests/power_estimate/bad_activity.sh`` (``make power-estimate-selftest``)
shows each check failing on release 1.1's netlist: a missing activity file,
one net in ten (89.9% of the flip-flop outputs unsimulated), every rate
halved (clock pins 100% off) and every duty set to 0.5 (gates 50% of their
clock off their enable).

The estimate leaves out the following, so it reads low on the clock network
and high on the logic:

- No clock tree. The clock network is the mux and, in release 1.1, the
  gates, each driving its clock pins directly at an ideal 60 ps, without the
  tree's buffers and wires. The clock nets carry pin loads only at both
  stages (release 1.0's clock network is 4.22 mW at both), and sign-off's
  routed clock network is about four times larger.
- Every clock pin sees the specification's 60 ps slew limit rather than the
  tree's own slew. With no slew given, release 1.0's registers come to
  25.04 mW at synthesis instead of 26.20 mW.
- No hold buffers, which the flow adds after the tree. Signal wires are the
  placement's estimate at placement and absent at synthesis.
- The synthesis tool's unnamed nets are not simulated. Verilator does not
  trace names that begin with an underscore, and three ways of tracing them
  failed (renamed nets: an internal error in Verilator on the bench's fork
  blocks, and a crash with its localize step off; tracing off for the
  bench's files or scope: the same error, or no netlist traced). Every
  flip-flop output, named net and cell pin that Verilator keeps is
  simulated, and the timer propagates the rest through the logic, treating
  each gate's inputs as independent. At synthesis on release 1.1 the logic
  cells whose outputs are propagated (35,588 of 53,095) take 15.97 of the
  18.13 mW of logic, 3.6 times the power per cell of those with simulated
  outputs, so the logic figure is most likely too high. About half of the
  cell pins are propagated (57% and 52% at synthesis, 49% and 43% at
  placement, for releases 1.0 and 1.1).

Sign-off's power figure of release 1.0, 114.24 mW, holds 51.71 mW of SRAM
power: the macros' Liberty views give 25.71 mW for the eight SRAMs, and the
specification's figures (5 mW and 1.5 mW a macro) add 26 mW. The standard
cells take 62.53 mW (clock network 19.05 mW, registers 28.27 mW, logic
15.21 mW). An aim of 105.4 mW in all is therefore 8.8 mW, or 14%, off the
standard cells, since the gates do not change the SRAMs' power.

Layout 1.1b
-----------

Layout 1.1b (flow eab19ff, the hold margin of 12 ps)
routed with no violation and 630,242 um of wire. The repairs added 5,191
hold buffers after the tree, 1,284 on the global routes in mode A, where the
cap of 1.5% stopped the repair at +8.4 ps, and 174 in shift. The ECO stage
made 6 threshold-voltage swaps.

.. image:: img/release_1_1b.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout 1.1b
     - Release 1.0
     - Target
   * - Setup WNS, mode_a at SS (``reports/final_mode_a.rpt``)
     - +13.0 ps
     - +20.3 ps
     - 0
   * - Hold WNS at FF
     - -5.7 ps, 5 endpoints in mode A
     - +4.39 ps
     - 0 (6 ps for flat timing)
   * - clk_core skew (``scripts/clock_tree.tcl``)
     - 85.8 ps
     - 61.0 ps
     - 80 ps
   * - Insertion, mode_b
     - 331.9 ps
     - 320.4 ps
     - 350 ps
   * - SRAM clock pins from the flip-flop mean
     - -46.4 ps
     - -41.1 ps
     - about -40 ps
   * - Gray bus skew, SLVT share
     - 168.0 ps, 7.7%
     - 154.1 ps, 8.4%
     - 888.8 ps, 32%

The five hold misses are scan paths between the gearbox slots of PHY 0's
write side, from one clone of a slot gate to another on the same parent
buffer::

     18.93  132.21 ^ clkbuf_3_1_0_clock_tap_north0_net/Y (BUFx12f_ASAP7_75t_SL)
     29.93  162.14 ^ u_lane0.u_write.g_slot[2].u_slot_gate.u_icg_3/GCLK (ICGx3_ASAP7_75t_SL)
     ...
     22.76  158.18 ^ clkbuf_3_1_0_clock_tap_north0_net/Y (BUFx12f_ASAP7_75t_SL)
     64.82  223.00 ^ u_lane0.u_write.g_slot[2].u_slot_gate.u_icg_2/GCLK (ICGx3_ASAP7_75t_SL)
               -5.67   slack (VIOLATED)

The parent buffer drove 27 leaf buffers and gates, and its slope at the
gates was 126 ps at FF. The two gates of one slot on that net read 29.9 ps
in the launch path and 64.8 ps in the capture path, and no threshold-voltage
swap mends a scan path with no logic on it. The tree
builder had sized each parent for its leaf buffers alone. Most leaf buffers
keep some ungated flip-flops once the gates take theirs back (only 166 of
them were left empty and removed), so the 712 gates came on top. The tree
stage now clones a parent buffer with more than 14 loads below a gate's
parent net and shares its loads by place, which keeps every stage count.

Sign-off of layout 1.1b
~~~~~~~~~~~~~~~~~~~~~~~

A full ``signoff run`` on layout 1.1b (``-j 10``, 35 minutes) passed 27
checks. It failed ``slack`` on hold alone and ``record``, whose figures are
still release 1.0's, and left ``rebuilt`` open, since the hand-off views in
``handoff/`` are release 1.0's::

    FAIL  slack        72 of 75 items passed, 1100 s
    hold/mode_a/FF: -0.005675 ns (at least 0), u_lane0.u_write.g_slot[2].held[10]/QN to
      u_lane0.u_write.g_slot[2].held[8]/SI; 14 of 34808 endpoints miss, by 0.0335 ns in all
    SIGNOFF FAIL flexe_deskew (not signed off): 27 passed; failed: slack, record; open: rebuilt

Every other check passed: lock, design, bench, coverage (100% of lines,
97.7% of branches), mutants (96.7%, 90% in control logic), gatesim 24 of 24
on both netlists, size, equiv, rtl, structure, crossings 26 of 26, placement,
macros, grid, routing, lvs, drc, power, ir, parasitics, corners, clocks 42 of
42, electrical 19 of 19, sdc, constrained, exceptions and both goals.

Power
~~~~~

The sign-off power check reads the workload's activity at TT, as for
release 1.0. Its split comes from the same report (``figures`` of
``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (layout 2c)
     - Layout 1.1b
     - Change
   * - Power on the workload
     - 114.24 mW
     - 101.72 mW
     - -12.52 mW (-11.0%)
   * - Clock network
     - 19.05 mW
     - 16.18 mW
     - -15.1%
   * - Registers
     - 28.27 mW
     - 21.16 mW
     - -25.1%
   * - Logic
     - 15.21 mW
     - 12.61 mW
     - -17.1%
   * - SRAMs (Liberty views and the specification's figures)
     - 51.71 mW
     - 51.77 mW
     -
   * - Standard cells
     - 62.53 mW
     - 49.95 mW
     - -20.1%
   * - Cells after synthesis (``size``)
     - 83,148
     - 69,667
     - -16.2%
   * - Placed cells, cell area
     - 91,102, 13,327.8 um2
     - 80,921, 12,475.3 um2
     - -6.4% of area
   * - Die area
     - 48,983.4 um2
     - 46,677.7 um2
     - -4.7%
   * - Hold buffers after the tree, on the global routes
     - 3,943, 679
     - 5,191, 1,284 and 174 in shift
     -
   * - Static IR drop, worst rail
     - 0.87%
     - 1.21%
     -

The power is within the 105.4 mW aim, and the standard cells' share fell by
a fifth. The registers gain most, since a gated flip-flop's clock pin is
quiet while its group holds. The clock network fell less, because every gate
draws power on each clock edge in place of a leaf buffer. The IR drop rose with the
smaller die and stays within the 2% limit.

Layout 1.1c
-----------

Layout 1.1c (flow ef93a04) clones the overloaded parents: 65 parent buffers
were cloned at the tree stage, and the late tail there came to 22.1 ps
(27.5 ps without the clones), with LVT leaves and ICGx4 gates. The repairs
added 6,000 hold buffers after the tree, 1,297 on the global routes (hold
+10.9 ps there, with the cap of 1.5% reached) and 176 in shift. Detailed
routing ended with no violation and 631,866 um of wire, and the ECO stage
found nothing to swap::

    eco: setup 15.3 ps, hold 2.2 ps after the swaps
    clock_tree: mode_b skew 68.7 ps, insertion 332.6 ps, SRAM clock pins -34.9 ps from the flip-flop mean (303.3 ps), clock gates -29.3 ps
    clock_tree: mode_b insertion split: muxes 61.8, trunk 141.0, region tree 99.6, leaf wires 1.0 ps (14 taps)
    CHECK clock_skew 68.7 80.0 PASS
    CHECK clock_insertion 332.6 350.0 PASS

.. image:: img/release_1_1c.png
   :width: 600

Setup is +15.3 ps in mode_a at SS and hold +2.2 ps at FF in the flow's
final report, with skew and insertion within their targets in both modes.
The hold margin is under the 6 ps that the integration notes reserve for
flat timing, as it was in release 1.0 (4.39 ps). The hold buffers grew to
7,473 against release 1.0's 4,622. The tree picture at the top of this
record is drawn from this layout.

The timer holds every gate's enable as a setup and hold check at the gate's
latch. The final reports name the worst enable path of each mode
(``reports/final_gate_enable_*.rpt``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst enable setup (SS)
     - Worst enable hold (FF)
   * - mode_a
     - +31.99 ps, ``u_lane2.u_write.fill[0]`` to a gearbox slot gate of PHY 2
     - +56.61 ps, ``u_lane1.u_read.u_decode.corrected`` to counter 8's gate
   * - mode_b
     - +498.39 ps, ``u_align_ctrl.u_local.held_valid`` to the peer link's
       second-half gate
     - +56.61 ps, the same path as in mode_a
   * - shift
     - +169.40 ps, ``rst_tod_n`` to the peer link's second-half gate
     - +56.61 ps, the same path as in mode_a

A full ``signoff run`` on layout 1.1c (``-j 12``, 30 minutes) passed 27
checks, hold at every corner of every mode included (setup +15.3 ps, hold
+2.2 ps at FF). ``slack`` failed only because the pending hold row of layout
1.1b had nothing left under it, and the row is removed; ``rebuilt`` and
``record`` stay open, since the hand-off views and ``runs/signoff.csv`` are
still release 1.0's::

    fail pending/hold/*/FF: nothing fails under the pending row flexe_deskew:slack:hold/*/FF: remove the row
    SIGNOFF FAIL flexe_deskew (not signed off): 27 passed; failed: slack; open: rebuilt, record

Its power on the workload is 101.93 mW (clock network 16.30, registers
21.15, logic 12.71, SRAMs 51.77 mW), 10.8% under release 1.0's 114.24 mW,
with 12,563.5 um2 of cells, 81,813 placed cells and an IR drop of 1.05%.

Hand-off and recorded run of layout 1.1c
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the same build folder (29 minutes) wrote the final
reports, the GDS, the routed picture and the views without rebuilding a
stage, and ``make handoff-views`` copied the 13 text views into
``handoff/``. The Liberty views now give ``clk_ptx`` one combinational arc
from clk_tod, 116.8 ps rising at SS and 71.5 ps at FF with the 4 fF of the
constraints, the same in every mode. ``make clock-insertion`` read the views
and the database and rewrote the integration notes' tables: flip-flop mean
289.5 ps in mode_a at SS, and 18 hold endpoints under the 6 ps flat-timing
margin at FF, 11 of them scan paths (worst 2.25 ps), three from PHY 1's
ingress port register to its first stage and four into payload SRAM pins.

With the views committed, a full ``signoff run --record`` (``-j 12``, 43
minutes) gave SIGNOFF PASS and wrote ``runs/signoff.csv``::

    PASS  rebuilt      13 of 13 items passed, 3 s
    PASS  slack        75 of 75 items passed, 1496 s
    PASS  clocks       42 of 42 items passed, 2368 s
    PASS  ir           2 of 2 items passed, 1710 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_egress_gbps=412.43 synth_cells=69667 die_area_um2=46678 core_area_um2=44804
      cell_area_um2=12563 wire_length_um=6.3187e+05 power_mw=101.93 period_ns=0.8888
      setup_slack_ns=0.015256 hold_slack_ns=0.002246 ...
    SIGNOFF PASS flexe_deskew: 29 passed; not applicable: frozen, antenna, levels, faults, record

The project's checks on the same database (``make checks``, 29 minutes) all
passed::

    CHECK clock_skew 68.7 80.0 PASS
    CHECK clock_insertion 332.6 350.0 PASS
    CHECK gray_skew 130.9 888.8 PASS
    CHECK slvt_share 7.7 32.0 PASS
    CHECK clock_mux_mismatch 0.39 2.0 PASS
    CHECK clock_mux_pulse 444.08 440.0 PASS
    CHECK ingress_latency_rtl 3 equal PASS
    CHECK ingress_stages 3 equal PASS
    CHECK reset_unknowns 0 0 PASS
    CHECK scan_shift 19 19 PASS

The insertion is 328.6 ps in mode_a and 332.6 ps in mode_b. The Gray bus
skew fell from 168.0 ps on layout 1.1b to 130.9 ps.

Release
~~~~~~~

A literal ``make signoff`` from a fresh clone of 209a7b3 into an empty
folder rebuilt layout 1.1c byte for byte (the GDS up to its date fields)
and gave SIGNOFF PASS with 30
checks and every project check passing, and ``signoff run --release`` there
passed 30 checks (``runs/clean_signoff.rst``). Release 1.1 is commit
209a7b3.
