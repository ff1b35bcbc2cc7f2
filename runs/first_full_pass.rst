First full pass to GDS and sign-off
===================================

Run: ``make handoff`` at eight threads in ``build/flexe_deskew``, from
synthesis to GDS on RTL 41fb73e with the flow of commit d0e9ab6, then
``signoff run signoff/flexe_deskew.toml --record`` with every check and
``make checks`` on the final database. This is the first layout of the
current RTL that has been judged whole.

Changes since the routed trial
------------------------------

The trial's clock tree missed its skew target mostly through the 41 clock
gates that synthesis had inferred, so this pass infers none. Every register
with a load enable holds its value through a multiplexer on D (83,018 cells
after synthesis against 70,543, and 1,066 um2 more). The other changes:

- The clock mux's NAND2 cells are swapped to SLVT after placement, which
  takes the PLL port to mux output from 97 ps to 44 ps at SS.
- The tree is built without sink clustering and with long clock wires
  repaired. Each SRAM clock is fed from the tree node that puts it about 40
  ps ahead of the flip-flop mean, measured on the tree as built.
- Placement buffers every data port (678 inputs, 618 outputs).
- Each ``scan_out`` is the AND of its chain's last flip-flop and
  ``test_mode``, which ends the unknown scan outputs after reset.
- In shift, ``scan_enable`` is bounded like an asynchronous input (888.8 ps,
  no hold check), which ends the constraint fault of the trial. The repair
  sessions free ``scan_enable`` and ``test_mode`` with the same bounds, so
  the enable's buffer tree and the reset bypass are repaired too.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS mode_a (ps)
     - Hold WNS / TNS (ps, SS and FF)
     - Other
   * - placement, ideal clocks
     - -156.8 / -17,328
     - +18.7
     - 84,448 cells, 53.4% utilization, SLVT 7.1%
   * - clock tree
     - -199.2 / -28,966
     - -96.1 / -41,399
     - clk_core latency 231 to 375 ps on placement parasitics
   * - repair after the tree
     - -27.6 / -68
     - +6.6 / 0
     - 9,047 hold buffers, 57% utilization
   * - global route
     - -59.5 / -3,076
     - -20.7 / -289
     - no overflow after 50 extra iterations, 22% of the resources used
   * - repair on global routes
     - -9.5 / -179
     - -17.7 / -206
     - 209 hold buffers, at the cap (RSZ-0060)
   * - detailed route
     - 
     - 
     - 25,997 markers in the first pass, 0 after the 7th; 724,730 um of wire,
       967,597 vias; no antenna violation
   * - final, extracted
     - -1.8 / -1.8
     - -17.6 / -540
     - mode_b setup +347.7 ps, shift setup +11.2 ps

Setup at placement reads worse than in the trial because the multiplexers
on D give every load enable a load on each bit of its register. Placement
repair buffers such a net as a chain of BUFx2 fanout buffers, about 600 ps
long on ``u_lane1.u_write.word``,
and the repair after the tree rebuilt the critical ones by timing. The worst
path after it is the 48-bit adder from ``u_align_ctrl.offset_plus_one`` to
``start_plus_one``, 57 ps of whose slack goes to clock skew:

::

   287.3  287.3   clock network delay (propagated)
   ...
  1131.3   data arrival time
   230.1 1118.9   clock network delay (propagated)
   -37.4   slack (VIOLATED)


Clock tree
----------

At SS on the extracted layout the clk_core sinks see 259 to 368 ps of
insertion, 109 ps of skew, against 350 ps and 80 ps (``scripts/clock_tree.tcl``).
The mux now takes 44 to 59 ps from the PLL port on estimated parasitics,
against 97 ps in the trial, and the root buffer and the wire to the tree's
centre take about 40 ps more. The tree itself has seven buffer levels of
BUFx12f.

::

   clock_tree: mode_a skew 109.0 ps, insertion 368.4 ps, SRAM clock pins -8.7 ps from the flip-flop mean (288.5 ps)
   CHECK clock_skew 109.0 80.0 FAIL
   CHECK clock_insertion 368.4 350.0 FAIL

The latest sinks are the egress port registers on the east edge and the
ingress port registers on the west edge. The tree builder draws its H-tree
over the whole core and moves every branch point that falls on an SRAM to
the nearest free row, which is often in a pin channel. The leaf buffer of
``u_lane0.u_egress.egr_block[117]`` sat at (211.7, 75.3) um, in PHY 3's
channel, while its 15 flip-flops are at x = 244 um, y = 164 to 179 um. Its
leaf wire alone took 65 ps. 363 of 2,216 leaf nets spanned more than 40 um.
Moving each leaf buffer to the middle of its flip-flops (tried on this tree,
not kept) cut those wires but left the latest sink unchanged, because the
long wire moved to the level above. The ingress port registers sit at the
late end too, and their input paths, timed from the mean clock arrival,
took 528 of the 1,755 hold endpoints at SS after the tree, at up to -90 ps. That
and the scan paths between early and late regions cost the 9,047 hold
buffers.

The SRAM clocks were fed from the tree node that put them 40 ps ahead of
the flip-flop mean on placement parasitics. On the extracted layout they
are 8.7 ps ahead.

The next tree is to be built by hand above the leaves: a trunk from the
mux to one tap per region (the north strip, the south strip and each pin
channel), each region's tree built by the tree builder under its tap, and
the taps' delays matched, so that no branch point falls on an SRAM.


Global routing and hold repair
------------------------------

The first global route of this database reported overflow and cleared it
in 50 extra iterations, taking the trunk's double width and spacing off
``clknet_1_1_0_clk_core_root`` (GRT-0273). The incremental routes after
each repair cannot do that and stopped with GRT-0232 at the one tile where
that net climbs to M6 beside its quadrant tap (capacity 21, usage 201).
They now finish with the overflow allowed, and detailed routing cleared
every marker.

The hold repair on global routes cleared all but one scan input within
about 70 buffers and then added a buffer every eight seconds with no gain:

::

   110 |  0 | 152 | 0 | +0.0% | -3.767 | -3.767 | u_lane2.u_read.current_word[117]/SI
   120 |  0 | 162 | 0 | +0.0% | -3.767 | -3.767 | u_lane2.u_read.current_word[117]/SI

A cap of 80 iterations did not stop it, so the cap is now 0.2% of the cells
(209 buffers), and what is left is for an ECO round on the routed database.


Sign-off
--------

``signoff run signoff/flexe_deskew.toml -j 4 --record`` on this layout, the
tool's own lines (the notes left out):

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    7 of 7 items passed, 30 s
   PASS  design       14 of 14 items passed, 81 s
   PASS  equiv        6 of 6 items passed, 82 s
   PASS  coverage     3 of 3 items passed, 170 s
   PASS  bench        20 of 20 items passed, 181 s
   FAIL  crossings    25 of 26 items passed, 214 s
           fail synchroniser/u_peer_link.u_fifo.write_gray: u_peer_link.u_fifo.write_pointer[3], u_peer_link.u_fifo.read_pointer[3]: matches no crossing that an earlier entry has not taken
   PASS  lvs          7 of 7 items passed, 293 s
   PASS  grid         7 of 7 items passed, 315 s
   PASS  placement    4 of 4 items passed, 775 s
   PASS  macros       11 of 11 items passed, 930 s
   PASS  power        8 of 8 items passed, 998 s
   PASS  parasitics   3 of 3 items passed, 1291 s
   FAIL  electrical   10 of 19 items passed, 1292 s
           fail slew/mode_a/SS: 217 pins over; worst fanout8532/A 0.4488 ns (at most 0.32), fanout8446/A 0.4485 ns (at most 0.32)
   FAIL  slack        68 of 75 items passed, 1293 s
           fail setup/mode_a/SS: -0.001752 ns (at least 0), u_align_ctrl.release_oh/QN to u_lane0.u_buffer.u_control.address_q[7]/D; 1 of 34663 endpoints miss
           fail hold/mode_a/TT: -0.006473 ns (at least 0), u_lane2.u_read.decision[3]/QN to u_lane2.u_read.u_decode.data_q[209]/SI; 3 of 34586 endpoints miss
           fail hold/mode_a/FF: -0.017555 ns (at least 0), u_lane1.u_read.u_decode.corrected_data[137]/QN to u_lane1.u_read.current_word[137]/D; 160 of 34586 endpoints miss, by 0.524 ns in all
   PASS  corners      14 of 14 items passed, 1294 s
   FAIL  ir           0 of 2 items passed, 1343 s
           fail drop/VDD: 2.7509 % (at most 2), 19.3 mV at clkbuf_11_1634__f_clk_core_root (143.748, 72.09)
           fail drop/VSS: 2.5434 % (at most 2), 17.8 mV at clkbuf_11_1417__f_clk_core_root (152.226, 54)
   PASS  rtl          6 of 6 items passed, 1779 s
   FAIL  gatesim      22 of 24 items passed, 1899 s
           fail synth/test=secded: fails from seed1, seed2, seed3, ones: BENCH FAIL (14 errors), after: BENCH ERROR at 7273.600 ns: PHY 3 block 400004998 differs by 00000000000000004, SEC-DED case expects 23642a681ed3029ae
   PASS  routing      6 of 6 items passed, 2724 s
   FAIL  drc          3 of 5 items passed, 2810 s
           fail rule/M6.W.3: 12 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (152.68, 66.13) in flexe_deskew, ...; stock blocks have none
           fail rule/M7.W.3: 2 of 'M7 horizontal width may not be an even integer multiple of its minimum width' at (152.85, 66.54) in flexe_deskew, (152.85, 66.93) in flexe_deskew; stock blocks have none
   PASS  mutants      2 of 2 items passed, 3067 s
   FAIL  clocks       36 of 42 items passed, 3336 s
           fail port_skew/mode_a/SS/clk_core: 0.074312 ns (at most 0.04444), u_lane0.u_egress.egr_block[117]/CLK at 0.3372, mean 0.2629; 331 of 1083 port registers over
           fail slew/mode_a/TT: 191.39 ps (at most 60), u_lane0.u_egress.egr_block[117]/CLK; 352 of 16730 pins over
   PASS  constrained  26 of 26 items passed, 3337 s
   PASS  exceptions   3 of 3 items passed, 3337 s
   PASS  sdc          37 of 37 items passed, 3338 s
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL flexe_deskew (not signed off): 21 passed; failed: gatesim, crossings, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The same failures repeat at the other corners and modes where the lines
above show one. mode_b and shift meet setup (+347.7 ps and +11.2 ps at SS),
every pulse-width check passes (0.241 ns of slack in mode_a at SS), and the
port-register skew passes in mode_b and shift, whose limits are wider.

The crossings failure was a stale entry in the configuration. Without clock
gates synthesis keeps bit 3 of each FIFO pointer under its Gray name, so the
binary names matched nothing. After the entry was corrected, ``signoff run
--only crossings`` gave 26 of 26. Every other failure is a row of
``signoff/pending`` with its figure and next step. The secded failure is
the same on the synthesized netlist, so it does not come from the layout;
``equiv`` and ``rtl`` pass, and the bench passes on the RTL, so its cause is
still to be found.

The main figures: 98,102 cells placed, 14,022 um2 of cells, 56.9%
utilization of a 256.6 x 183.3 um core, 724,731 um of wire, 133.9 mW on the
workload (SRAM power from the specification's figures, so an estimate).

Project checks and results
--------------------------

``make checks`` on the final database:

::

   CHECK clock_slew n/a none PASS
   CHECK clock_skew 109.0 80.0 FAIL
   CHECK clock_insertion 368.4 350.0 FAIL
   CHECK gray_skew 132.6 888.8 PASS
   CHECK ingress_latency_rtl 3 equal PASS
   CHECK ingress_stages 3 equal PASS
   CHECK reset_unknowns 0 0 PASS
   CHECK scan_shift 19 19 PASS
   CHECK slvt_share 9.8 32.0 PASS

The scan outputs gated with ``test_mode`` end the 11 unknown ``scan_out``
bits of the trial. The floorplan check at first failed every chain on them,
since its trace stopped at the gate; taught to pass the gate, it gives
``check: all passed`` on the scan database. The SDC sets no clock-path slew limit, so ``clock_slew``
has nothing to hold the tree to; the sign-off tool's own clock-pin slew
check (60 ps at TT) fails, as listed above.

The mode-switch test ran on the routed netlist with the SS and then the FF
delay file of ``make views``:

::

   RESULT mode_switch clean min_pulse_ns 0.442 realign_us not_measured
   RESULT mode_switch pll_a_stop_high min_pulse_ns 0.442 realign_us not_measured
   RESULT mode_switch pll_a_stop_low min_pulse_ns 0.442 realign_us not_measured

The same three figures came with FF delays. The shortest pulse at the mux
output is 0.442 ns against the 0.44 ns floor. The first attempt read no
delays at all (Icarus rejected the delay file) and still passed, so a case
now fails on any SDF error; that failure was seen once before the delay
file was mended. The realignment figures (3.6 us, and 13.6 us in the late
case) and the two-unit spread (at most 1.16 ns) come from the earlier RTL
runs that the README lists, and were not repeated here.

Not run or not checked
----------------------

- No ECO round has been run on the routed database, so the hold, setup and
  slew misses stand as routed.
- The mode-switch test on the netlist measures pulses only. The realignment
  and the two-unit test were not run on the netlist.
- The clock-tree figures of the project's check at the stages before
  detailed routing use a global route with the clock on every layer, unlike
  the flow's, and read worse than the flow's own reports (440 ps against
  374 ps of insertion on the global-route database). The figures above are
  from the extracted layout.
- The SRAM figures rest on the kit's typical-only SRAM view and on the
  specification's SRAM power figures, so timing at the SRAM pins, the power
  and the IR drop are estimates.
