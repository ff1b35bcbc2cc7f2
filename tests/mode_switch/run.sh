#!/usr/bin/env bash
# Mode switch test
set -uo pipefail
cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-}
SDF=${SDF:-}
CORNER=${CORNER:-}
RTL_REVISION=${RTL_REVISION:-}
PEER_MODE_BIT=${PEER_MODE_BIT:-1}
if [ -z "$NETLIST" ]; then
  BUILD=${BUILD:-build/results/mode_switch${RTL_REVISION:+_$RTL_REVISION}}
else
  BUILD=${BUILD:-build/results/mode_switch_netlist${CORNER:+_$CORNER}}
fi
mkdir -p "$BUILD"
BUILD=$(realpath -s "$BUILD")
JOBS=${JOBS:-1}
SUMMARY=$BUILD/summary.txt

# Take the RTL from another revision when asked, else from this checkout
RTL_ROOT=.
if [ -n "$RTL_REVISION" ]; then
  if [ -n "$NETLIST" ]; then
    echo "mode_switch: FAIL, RTL_REVISION and NETLIST cannot be set together"
    exit 1
  fi
  RTL_ROOT=$BUILD/rtl_tree
  rm -rf "$RTL_ROOT"
  mkdir -p "$RTL_ROOT"
  if ! git archive "$RTL_REVISION" rtl flow/rtl_files.f | tar -x -C "$RTL_ROOT"; then
    echo "mode_switch: FAIL, the RTL of $RTL_REVISION could not be read"
    exit 1
  fi
fi

# Build on the RTL with Verilator, or on a netlist with Icarus and SDF delays
if [ -z "$NETLIST" ]; then
  echo "mode_switch: building the RTL${RTL_REVISION:+ of $RTL_REVISION} with Verilator in $BUILD"
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module mode_switch_tb -Mdir "$BUILD/obj" -o mode_switch_sim \
      tests/two_unit/kit_cells.sv tests/two_unit/sram_models.sv tests/two_unit/peer_link_delay.sv \
      $(grep -v '^#' "$RTL_ROOT/flow/rtl_files.f" | sed "s|^|$RTL_ROOT/|") tests/mode_switch/mode_switch_tb.sv \
      > "$BUILD/build.log" 2>&1; then
    tail -20 "$BUILD/build.log"
    echo "mode_switch: FAIL, the bench did not build"
    exit 1
  fi
  SIM=("$BUILD/obj/mode_switch_sim")
  NETLIST_ARGS=()
  if [ "${BUILD_ONLY:-0}" = 1 ]; then
    echo "mode_switch: built $BUILD/obj/mode_switch_sim"
    exit 0
  fi
  echo "mode_switch on the RTL${RTL_REVISION:+ of $RTL_REVISION}" > "$SUMMARY"
else
  PROBE=${PROBE:-u_dut.u_clock_reset__u_scan_mux__u_join.Y}
  for file in "$NETLIST" "$SDF"; do
    if [ ! -f "$file" ]; then
      echo "mode_switch: FAIL, ${file:-the SDF file} is missing (set NETLIST and SDF)"
      exit 1
    fi
  done
  {
    echo "mode_switch on a netlist${CORNER:+, $CORNER corner}"
    sha256sum "$NETLIST" "$SDF"
  } > "$SUMMARY"
  # Clock gates pass their edge a few zero-delay steps after a leaf buffer
  # outside the annotated cone, so the scan flip-flops get 20 ps to Q there.
  # Every flip-flop and latch starts at 1, since with an unknown start the
  # released words stayed unknown.
  python3 tests/mode_switch/cell_models.py --flop-delay 0.02 --start 1 "$BUILD/cells.v" || exit 1

  # Annotate only the fan-in cone of the mux output unless FULL_SDF is 1.
  # Icarus takes far too long over the whole file, and the cone's delays
  # alone set every pulse at the mux output.
  ROOT=${PROBE%.*}
  ROOT=${ROOT#u_dut.}
  [ "${FULL_SDF:-0}" = 1 ] && ROOT=""
  python3 tests/mode_switch/plain_names.py "$NETLIST" "$SDF" "$BUILD/netlist.v" "$BUILD/netlist.sdf" $ROOT || exit 1
  echo "mode_switch: building $NETLIST with Icarus and $SDF"
  if ! iverilog -g2012 -gspecify -ginterconnect -o "$BUILD/netlist.vvp" -s mode_switch_tb \
      "-DCLOCK_PROBE=$PROBE" "-DSDF_FILE=\"$BUILD/netlist.sdf\"" \
      "$BUILD/cells.v" tests/two_unit/sram_models.sv tests/two_unit/peer_link_delay.sv \
      "$BUILD/netlist.v" tests/mode_switch/mode_switch_tb.sv > "$BUILD/build.log" 2>&1; then
    grep -v warning "$BUILD/build.log" | tail -20
    echo "mode_switch: FAIL, the bench did not build"
    exit 1
  fi
  SIM=(vvp -n "$BUILD/netlist.vvp")

  # Switch soon after the first mode A position and stop 1 us after the
  # first mode B position, because a gate-level run covers only about 10 ns
  # a second. PULSE_ONLY=1 leaves out the realignment for a quick check.
  SWITCH_NS=2000
  if [ "${PULSE_ONLY:-0}" = 1 ]; then
    NETLIST_ARGS=(+pulse_only=1 +switch_ns=800 +limit_ns=2500)
  else
    NETLIST_ARGS=(+switch_ns=$SWITCH_NS +b_positions=1 +limit_ns=$((SWITCH_NS + 27200)))
  fi
fi

# Run one case and keep its log
run_case() {
  local name=$1
  shift
  local log=$BUILD/$name.log
  local start=$SECONDS
  echo "mode_switch: running $name $* ${NETLIST_ARGS[*]}"
  timeout ${TIMEOUT:-7200} "${SIM[@]}" +case=$name +peer_mode_bit=$PEER_MODE_BIT "$@" "${NETLIST_ARGS[@]}" \
    > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  local verdict=PASS
  local simulated
  simulated=$(sed -n 's/^RESULT mode_switch .* sim_ns \([0-9]*\)$/\1/p' "$log")
  echo "mode_switch: $name finished after $seconds s"
  grep -E 'clk_core (made|rises)|realigned|takes the (old|first)' "$log"
  grep 'ERROR' "$log" | head -4
  grep -E '^RESULT|: (PASS|FAIL)' "$log"

  # A delay file that does not annotate leaves a zero-delay run, which
  # measures nothing about the netlist
  if grep -q "SDF \(ERROR\|WARNING\)" "$log"; then
    echo "mode_switch: $name: FAIL, the SDF delays were not annotated"
    verdict=FAIL
  elif [ $status -eq 124 ]; then
    echo "mode_switch: $name: FAIL, timed out after $seconds s"
    verdict=FAIL
  elif [ $status -ne 0 ] || ! grep -q "^mode_switch $name: PASS" "$log"; then
    verdict=FAIL
  fi
  {
    echo "case $name: $verdict, $seconds s for ${simulated:-?} ns simulated"
    grep '^RESULT' "$log"
  } > "$BUILD/$name.summary"
  [ $verdict = PASS ]
}

# The restart cases align on the new PLL before the old one runs again
RESTART_ARGS="+first_overhead_ns=600 +skew_step_ns=64 +restart_ns=1000 +read_fill_level=1 +follow_to_end=1"

# Run the case with its own options, and check the one that must fail
run_named_case() {
  local name=$1
  local from_b=0
  [[ $name == *b_to_a ]] && from_b=1
  case $name in
    clean | pll_a_stop_high | pll_a_stop_low | core_reset)
      run_case $name +first_b_overhead_ns=3000
      ;;

    # The first mode B overhead block comes 13 us after the switch, the
    # latest phase at which the far end can start its overhead period
    clean_late)
      if [ -z "$NETLIST" ]; then
        run_case $name +first_b_overhead_ns=13000 +limit_ns=80000
      else
        run_case $name +first_b_overhead_ns=13000
      fi
      ;;

    # Stop the old PLL at the switch with no edge after it, free the mux with
    # rst_core_n, and run the old PLL again 1 us after the reset ends
    pll_b_stop_high_restart)
      run_case $name +from_b=1 +stop_at_switch=high +reset_ns=160 $RESTART_ARGS
      ;;
    pll_b_stop_low_restart)
      run_case $name +from_b=1 +stop_at_switch=low +reset_ns=400 $RESTART_ARGS
      ;;
    pll_a_stop_high_restart)
      run_case $name +stop_at_switch=high +reset_ns=400 $RESTART_ARGS
      ;;
    pll_a_stop_low_restart)
      run_case $name +stop_at_switch=low +reset_ns=160 $RESTART_ARGS
      ;;

    # Switch where the lanes' expected overhead positions, counted on from
    # the old mode, fall 96 and 32 ns before the first new overhead blocks on
    # PHYs 0 and 1 and 32 and 96 ns after them on PHYs 2 and 3
    old_expected_a_to_b)
      run_case $name +continuous=1 +skew_step_ns=64 +first_overhead_ns=12900 +old_expected_ns=-96 \
        +first_position=1 +positions=1
      ;;

    # Mode B to A, with every old expected position ahead of the first mode A
    # overhead block and a sister whose words lead the unit's latest PHY
    old_expected_b_to_a)
      run_case $name +from_b=1 +continuous=1 +skew_step_ns=64 +first_overhead_ns=6000 +old_expected_ns=-200 \
        +sister_lead_ns=100 +first_position=1 +positions=1 +switch_ns=15000
      ;;

    # Switch 60 ns into an old overhead position, after PHYs 3, 0 and 1 and
    # before PHY 2, whose old stream then stops. The first new overhead
    # blocks come after the old position's 4,096-cycle timer, and the
    # sister's word for the first new position comes ahead of the unit's own.
    open_position_a_to_b)
      run_case $name +skews_ns=4,8,200,0 +switch_in_position_ns=60 +first_overhead_ns=6800 +sister_lead_ns=100 \
        +first_position=1 +positions=1 +check_epoch=1
      ;;
    open_position_b_to_a)
      run_case $name +from_b=1 +skews_ns=4,8,200,0 +switch_in_position_ns=60 +first_overhead_ns=6000 \
        +sister_lead_ns=100 +first_position=1 +positions=1 +check_epoch=1
      ;;

    # The sister's word for the old position that the switch cuts reaches the
    # unit before the switch, while PHY 2 has not given its block. The
    # sister lags in the new mode, so its word sets the epoch.
    unpaired_sister_word_a_to_b | unpaired_sister_word_b_to_a)
      run_case $name +from_b=$from_b +skews_ns=4,8,72,0 \
        +switch_in_position_ns=40 +first_overhead_ns=3000 +sister_lead_ns=52 +sister_new_lead_ns=-100 \
        +first_position=1 +positions=1 +check_epoch=1
      ;;

    # The unit's own word for the last old position leaves just before the
    # switch and the sister, which lags in the old mode, has none. The
    # sister leads in the new mode, so its first word comes while the old
    # own word would still wait.
    unpaired_own_word_a_to_b | unpaired_own_word_b_to_a)
      run_case $name +from_b=$from_b +skews_ns=4,8,72,0 \
        +switch_in_position_ns=140 +first_overhead_ns=3000 +sister_lead_ns=-100 +sister_new_lead_ns=100 \
        +first_position=1 +positions=1 +check_epoch=1
      ;;

    # The first new overhead blocks come 60 to 85 ns after the switch, so
    # the position's words reach clk_tod within RELEASE_DELAY ticks of it.
    # The switch comes 21 ns after the last old overhead block, and the
    # sister's words take 34 ns, so its word for that old position arrives
    # after the switch as well. The sister lags 10 ns in the new mode, so
    # its word sets the epoch, and its old word, paired instead, would give
    # the unit's own timestamp.
    early_new_position_b_to_a)
      run_case $name +from_b=1 +skews_ns=0,6,9,0 +switch_in_position_ns=30 +first_overhead_ns=62 \
        +sister_lead_ns=0 +sister_new_lead_ns=-10 +sister_link_ns=34 +first_position=1 +positions=1 +check_epoch=1
      ;;
    early_new_position_a_to_b)
      run_case $name +skews_ns=0,8,25,0 +switch_in_position_ns=30 +first_overhead_ns=60 \
        +sister_lead_ns=0 +sister_new_lead_ns=-10 +sister_link_ns=34 +first_position=1 +positions=1 +check_epoch=1
      ;;

    # rst_tod_n is released 1 us before the switch, with no position since,
    # so the unit does not know RELEASE_DELAY. The first new overhead blocks
    # come 1.5 us after the switch.
    tod_reset_new_position_a_to_b | tod_reset_new_position_b_to_a)
      run_case $name +from_b=$from_b +skew_step_ns=64 +switch_in_position_ns=2000 +tod_reset_ns=1000 \
        +first_overhead_ns=1500 +sister_lead_ns=0 +sister_new_lead_ns=-10 +sister_link_ns=34 +first_position=1 \
        +positions=1 +check_epoch=1
      ;;

    # The switch comes 5 ns (mode A) or 8 ns (mode B) after the unit's last
    # old overhead block, so the unit's word for that position reaches
    # clk_tod after clk_tod has seen the change. The sister leads by 100 ns
    # in the new mode, so its first new word comes while that old word would
    # still wait, and the unit's own timestamp sets the epoch.
    old_own_word_at_switch_a_to_b)
      run_case $name +skews_ns=0,6,9,0 +switch_in_position_ns=14 +first_overhead_ns=1000 +sister_lead_ns=0 \
        +sister_new_lead_ns=100 +sister_link_ns=34 +first_position=1 +positions=1 +check_epoch=1
      ;;
    old_own_word_at_switch_b_to_a)
      run_case $name +from_b=1 +skews_ns=0,6,9,0 +switch_in_position_ns=17 +first_overhead_ns=1000 \
        +sister_lead_ns=0 +sister_new_lead_ns=100 +sister_link_ns=34 +first_position=1 +positions=1 +check_epoch=1
      ;;

    # The sister's rate_sel changes 3 ns after the unit's, and its last old
    # overhead block comes 2 ns after the unit's switch, so its word for that
    # position carries a time of day after the switch. The unit's change
    # comes one to two ticks after its time of day at the switch, so the
    # word is still older than the change and dropped. The first new
    # position comes 200 ns later and the sister's word for it sets the
    # epoch, so the old word, paired instead, would give the unit's own.
    sister_old_block_after_switch_a_to_b | sister_old_block_after_switch_b_to_a)
      run_case $name +from_b=$from_b +skews_ns=0,0,0,0 +switch_in_position_ns=20 +first_overhead_ns=200 \
        +sister_lead_ns=-22 +sister_switch_lag_ns=3 +sister_new_lead_ns=-10 +sister_link_ns=34 +first_position=1 \
        +positions=1 +check_epoch=1
      ;;

    # PHYs 0 to 2 have given the overhead block of the next old position and
    # PHY 3's block of that position, 107 mode A or 100 mode B blocks behind,
    # is on its port for the old PLL's next edge after the switch. The new
    # streams start 60 ns after the switch with the same skew, and the
    # sister's latest PHY comes 9.5 ns before the unit's earliest.
    old_block_after_switch_a_to_b)
      run_case $name +release_delay=26 +skews_ns=0,0,0,68.5 +old_block_at_switch=1 +new_start_ns=60 \
        +first_overhead_ns=1200 +sister_lead_ns=78 +first_position=1 +positions=1 +check_epoch=1
      ;;
    old_block_after_switch_b_to_a)
      run_case $name +from_b=1 +release_delay=26 +skews_ns=0,0,0,128 +old_block_at_switch=1 +new_start_ns=60 \
        +first_overhead_ns=1200 +sister_lead_ns=137.5 +first_position=1 +positions=1 +check_epoch=1
      ;;

    # Every PHY's overhead block of the next old position is on its port
    # for the old PLL's next edge after the switch. The sister leads by
    # 150 ns, so its word for the first new position comes before the
    # unit's own.
    own_word_of_old_blocks_a_to_b | own_word_of_old_blocks_b_to_a)
      run_case $name +from_b=$from_b +release_delay=28 +skews_ns=0,0,0,0 +old_block_at_switch=1 \
        +first_overhead_ns=700 +sister_lead_ns=150 +first_position=1 +positions=1 +check_epoch=1
      ;;

    # The first new overhead blocks are on every port for the first edge of
    # the new PLL that the mux passes. The sister switches with the unit,
    # and its words carry the time of day one tick before the board count at
    # the unit's overhead blocks, as its own core copy would. The switch
    # comes at eight phases 0.4 ns apart across one clk_tod tick, and the
    # case fails if any of them fails.
    first_edge_position_a_to_b | first_edge_position_b_to_a)
      local phase verdict=PASS
      for phase in 0 1 2 3 4 5 6 7; do
        run_case ${name}_$phase +from_b=$from_b +release_delay=40 +skews_ns=0,0,0,0 \
          +switch_ns=$(echo "20000 + 0.4 * $phase" | bc) +new_block_at_first_edge=1 +sister_lead_ns=3.2 \
          +sister_link_ns=34 +first_position=1 +positions=1 +check_epoch=1 || verdict=FAIL
      done
      {
        echo "case $name: $verdict over eight switch phases"
        cat "$BUILD/${name}"_[0-7].summary
      } > "$BUILD/$name.summary"
      [ $verdict = PASS ]
      ;;

    # Leave out the reset after PLL A stops high, which must leave clk_core stuck
    pll_a_stop_high_no_reset)
      if run_case $name +first_b_overhead_ns=3000 +limit_ns=25000; then
        echo "mode_switch: FAIL, $name passed although nothing freed the mux"
        return 1
      elif grep -q 'clk_core gave only 0 rising edges' "$BUILD/$name.log"; then
        echo "mode_switch: $name failed with clk_core stuck, as it must"
        echo "case $name: failed with clk_core stuck, as it must" >> "$BUILD/$name.summary"
      else
        echo "mode_switch: FAIL, $name failed for another reason than a stuck clk_core"
        return 1
      fi
      ;;
    *) echo "mode_switch: unknown case $name"; return 1 ;;
  esac
}

if [ -z "$NETLIST" ]; then
  CASES=${CASES:-"clean clean_late pll_a_stop_high pll_a_stop_low core_reset pll_a_stop_high_no_reset
    pll_b_stop_high_restart pll_b_stop_low_restart pll_a_stop_high_restart pll_a_stop_low_restart
    old_expected_a_to_b old_expected_b_to_a open_position_a_to_b open_position_b_to_a
    unpaired_sister_word_a_to_b unpaired_sister_word_b_to_a unpaired_own_word_a_to_b unpaired_own_word_b_to_a
    early_new_position_a_to_b early_new_position_b_to_a tod_reset_new_position_a_to_b tod_reset_new_position_b_to_a
    old_own_word_at_switch_a_to_b old_own_word_at_switch_b_to_a sister_old_block_after_switch_a_to_b
    sister_old_block_after_switch_b_to_a old_block_after_switch_a_to_b old_block_after_switch_b_to_a
    own_word_of_old_blocks_a_to_b own_word_of_old_blocks_b_to_a first_edge_position_a_to_b
    first_edge_position_b_to_a"}
else
  CASES=${CASES:-"clean_late old_expected_a_to_b old_expected_b_to_a clean pll_a_stop_high pll_a_stop_low core_reset
    pll_b_stop_high_restart pll_b_stop_low_restart pll_a_stop_high_restart pll_a_stop_low_restart"}
fi

# Run up to JOBS cases at once
failed=0
running=0
for name in $CASES; do
  if [ $running -ge "$JOBS" ]; then
    wait -n || failed=1
    running=$((running - 1))
  fi
  rm -f "$BUILD/$name.summary"
  run_named_case $name &
  running=$((running + 1))
done
while [ $running -gt 0 ]; do
  wait -n || failed=1
  running=$((running - 1))
done

for name in $CASES; do
  cat "$BUILD/$name.summary" >> "$SUMMARY" 2>/dev/null || echo "case $name: FAIL, no result" >> "$SUMMARY"
done
echo "mode_switch: results in $SUMMARY"
if [ $failed -ne 0 ]; then
  echo "mode_switch: FAIL"
  exit 1
fi
echo "mode_switch: PASS"
