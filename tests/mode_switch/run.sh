#!/usr/bin/env bash
# Mode switch test
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/results/mode_switch}
NETLIST=${NETLIST:-}
SDF=${SDF:-}
mkdir -p "$BUILD"

# Build on the RTL with Verilator, or on a netlist with Icarus and SDF delays
if [ -z "$NETLIST" ]; then
  echo "mode_switch: building the RTL with Verilator in $BUILD"
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module mode_switch_tb -Mdir "$BUILD/obj" -o mode_switch_sim \
      tests/two_unit/kit_cells.sv tests/two_unit/sram_models.sv tests/two_unit/peer_link_delay.sv \
      $(grep -v '^#' flow/rtl_files.f) tests/mode_switch/mode_switch_tb.sv > "$BUILD/build.log" 2>&1; then
    tail -20 "$BUILD/build.log"
    echo "mode_switch: FAIL, the bench did not build"
    exit 1
  fi
  SIM=("$BUILD/obj/mode_switch_sim")
  NETLIST_ARGS=()
else
  PROBE=${PROBE:-u_dut.u_clock_reset__u_scan_mux__u_join.Y}
  for file in "$NETLIST" "$SDF"; do
    if [ ! -f "$file" ]; then
      echo "mode_switch: FAIL, $file is missing (set NETLIST and SDF)"
      exit 1
    fi
  done
  python3 tests/mode_switch/cell_models.py "$BUILD/cells.v" || exit 1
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

  # Gate-level runs are slow, so they switch early and measure the pulses only
  NETLIST_ARGS=(+pulse_only=1 +switch_ns=800 +limit_ns=2500)
  SIM=(vvp -n "$BUILD/netlist.vvp")
fi

# Run one case and keep its log
run_case() {
  local name=$1
  shift
  echo "mode_switch: running $name $*"
  timeout ${TIMEOUT:-3600} "${SIM[@]}" +case=$name "$@" "${NETLIST_ARGS[@]}" > "$BUILD/$name.log" 2>&1
  local status=$?
  grep -E '^RESULT|: (PASS|FAIL)|ERROR|clk_core (made|rises)' "$BUILD/$name.log" | head -8
  # A delay file that does not annotate leaves a zero-delay run, which
  # measures nothing about the netlist
  if grep -q "SDF ERROR" "$BUILD/$name.log"; then
    echo "mode_switch: $name: FAIL, the SDF delays were not annotated"
    return 1
  fi
  [ $status -eq 0 ] && grep -q "^mode_switch $name: PASS" "$BUILD/$name.log"
}

failed=0
if [ -z "$NETLIST" ]; then
  CASES=${CASES:-"clean clean_late pll_a_stop_high pll_a_stop_low pll_a_stop_high_no_reset"}
else
  CASES=${CASES:-"clean pll_a_stop_high pll_a_stop_low"}
fi
for name in $CASES; do
  case $name in
    clean | pll_a_stop_high | pll_a_stop_low)
      run_case $name +first_b_overhead_ns=3000 || failed=1
      ;;

    # The first mode B overhead block comes 13 us after the switch, the
    # latest phase at which the far end can start its overhead period
    clean_late)
      run_case $name +first_b_overhead_ns=13000 +limit_ns=80000 || failed=1
      ;;

    # Leave out the reset after PLL A stops high, which must leave clk_core stuck
    pll_a_stop_high_no_reset)
      if run_case $name +first_b_overhead_ns=3000 +limit_ns=25000; then
        echo "mode_switch: FAIL, $name passed although nothing freed the mux"
        failed=1
      elif grep -q 'clk_core gave only 0 rising edges' "$BUILD/$name.log"; then
        echo "mode_switch: $name failed with clk_core stuck, as it must"
      else
        echo "mode_switch: FAIL, $name failed for another reason than a stuck clk_core"
        failed=1
      fi
      ;;
    *) echo "mode_switch: unknown case $name"; failed=1 ;;
  esac
done

if [ $failed -ne 0 ]; then
  echo "mode_switch: FAIL"
  exit 1
fi
echo "mode_switch: PASS"
