#!/usr/bin/env bash
# Two-unit deskew test
set -uo pipefail
cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-}
SDF=${SDF:-}
CORNER=${CORNER:-}
ROUTED_UNIT=${ROUTED_UNIT:-0}
SIMULATOR=${SIMULATOR:-verilator}
[ -n "$NETLIST" ] && SIMULATOR=icarus
if [ -n "$NETLIST" ]; then
  BUILD=${BUILD:-build/results/two_unit_netlist${CORNER:+_$CORNER}_unit$ROUTED_UNIT}
elif [ "$SIMULATOR" = icarus ]; then
  BUILD=${BUILD:-build/results/two_unit_icarus}
else
  BUILD=${BUILD:-build/results/two_unit}
fi
mkdir -p "$BUILD"
JOBS=${JOBS:-1}
SUMMARY=$BUILD/summary.txt

# Build the bench once for every case, on the RTL with Verilator, or with
# Icarus, where one unit can be a routed netlist
if [ "$SIMULATOR" = verilator ]; then
  echo "two_unit: building with Verilator in $BUILD"
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
      --top-module two_unit_tb -Mdir "$BUILD/obj" -o two_unit_sim \
      tests/two_unit/kit_cells.sv tests/two_unit/sram_models.sv tests/two_unit/peer_link_delay.sv \
      $(grep -v '^#' flow/rtl_files.f) tests/two_unit/two_unit_tb.sv > "$BUILD/build.log" 2>&1; then
    tail -20 "$BUILD/build.log"
    echo "two_unit: FAIL, the bench did not build"
    exit 1
  fi
  SIM=("$BUILD/obj/two_unit_sim")
  TIMEOUT=${TIMEOUT:-600}
  echo "two_unit on the RTL" > "$SUMMARY"
elif [ "$SIMULATOR" = icarus ]; then
  ROUTED_FILES=()
  if [ -n "$NETLIST" ]; then
    for file in "$NETLIST" "$SDF"; do
      if [ ! -f "$file" ]; then
        echo "two_unit: FAIL, ${file:-the SDF file} is missing (set NETLIST and SDF)"
        exit 1
      fi
    done
    if [ "$ROUTED_UNIT" != 0 ] && [ "$ROUTED_UNIT" != 1 ]; then
      echo "two_unit: FAIL, ROUTED_UNIT is $ROUTED_UNIT, not 0 or 1"
      exit 1
    fi
    {
      echo "two_unit with unit $ROUTED_UNIT as a netlist${CORNER:+, $CORNER corner}"
      sha256sum "$NETLIST" "$SDF"
    } > "$SUMMARY"

    # Rename the netlist's top and keep only the flip-flop delays
    python3 tests/two_unit/routed_copy.py "$NETLIST" "$SDF" "$BUILD/netlist.v" "$BUILD/netlist.sdf" || exit 1
    ROUTED_FILES=("-DROUTED_UNIT=$ROUTED_UNIT" "-DSDF_FILE=\"$BUILD/netlist.sdf\"" "$BUILD/netlist.v")

    # Point the epoch probe at the routed unit's flat registers
    {
      echo "assign probe_clk = u_dut.u_clock_reset__u_scan_mux__u_join.Y;"
      echo "assign probe_armed = ~u_dut.u_align_ctrl__armed.QN;"
      for bit in $(seq 0 47); do
        echo "assign probe_target[$bit] = ~u_dut.u_align_ctrl__target_${bit}_.QN;"
        echo "assign probe_tod[$bit] = ~u_dut.u_tod_sync__tod_${bit}_.QN;"
      done
    } > "$BUILD/routed_probes.svh"
  else
    echo "two_unit on the RTL with Icarus" > "$SUMMARY"
  fi

  # Write the RTL unit as plain Verilog, since Icarus does not parse the
  # RTL. The kit cells and SRAMs stay as instances of their models.
  echo "two_unit: writing the RTL unit for Icarus with Yosys"
  lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
  if ! yosys -q -l "$BUILD/yosys.log" -p "
      read_liberty -lib $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
      read_liberty -lib $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
      read_liberty -lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
      read_liberty -lib $lib_dir/fakeram7_256x256.lib
      read_liberty -lib $lib_dir/fakeram7_256x32.lib
      read_slang --keep-hierarchy --top flexe_deskew $(grep -v '^#' flow/rtl_files.f | tr '\n' ' ')
      hierarchy -check -top flexe_deskew
      chformal -remove
      proc
      write_verilog -noattr $BUILD/rtl_body.v" > /dev/null; then
    tail -20 "$BUILD/yosys.log"
    echo "two_unit: FAIL, Yosys could not write the RTL unit"
    exit 1
  fi
  { echo '`timescale 1ns/1ps'; cat "$BUILD/rtl_body.v"; } > "$BUILD/rtl.v"
  # Start the routed unit's flip-flops and latches at 1, as in the mode
  # switch test, since an unknown start outlives the resets there
  start=x
  [ -n "$NETLIST" ] && start=1
  python3 tests/mode_switch/cell_models.py --start $start "$BUILD/cells.v" || exit 1

  echo "two_unit: building with Icarus in $BUILD${NETLIST:+, unit $ROUTED_UNIT from $NETLIST with delays from $SDF}"
  if ! iverilog -g2012 -gspecify -ginterconnect -o "$BUILD/two_unit.vvp" -s two_unit_tb -I "$BUILD" \
      "$BUILD/cells.v" tests/two_unit/sram_models.sv tests/two_unit/peer_link_delay.sv "$BUILD/rtl.v" \
      "${ROUTED_FILES[@]}" tests/two_unit/two_unit_tb.sv > "$BUILD/build.log" 2>&1; then
    grep -v -i 'warning\|sorry: ifnone' "$BUILD/build.log" | tail -20
    echo "two_unit: FAIL, the bench did not build"
    exit 1
  fi
  SIM=(stdbuf -oL vvp -n "$BUILD/two_unit.vvp")
  TIMEOUT=${TIMEOUT:-14400}
else
  echo "two_unit: FAIL, SIMULATOR is $SIMULATOR, not verilator or icarus"
  exit 1
fi

# Run one case and keep its log
run_case() {
  local name=$1
  shift
  local log=$BUILD/$name.log
  local start=$SECONDS
  echo "two_unit: running $name $*"
  timeout "$TIMEOUT" "${SIM[@]}" +case=$name "$@" > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  grep -E '^RESULT|: (PASS|FAIL)|ERROR' "$log" | head -8

  # A delay file that does not annotate leaves a zero-delay netlist
  if [ -n "$NETLIST" ] && grep -q "SDF \(ERROR\|WARNING\)" "$log"; then
    echo "two_unit: $name: FAIL, the SDF delays were not annotated"
    status=1
  fi
  local verdict=PASS
  [ $status -ne 0 ] && verdict=FAIL
  [ $status -eq 124 ] && verdict="FAIL, timed out"
  {
    echo "case $name: $verdict after $seconds s"
    grep '^RESULT' "$log"
  } > "$BUILD/$name.summary"
  return $status
}

# Expect one case to fail, and for the given reason only
must_fail() {
  local name=$1
  local reason=$2
  local pattern=$3
  shift 3
  if run_case $name "$@"; then
    echo "two_unit: FAIL, $name passed although $reason"
    return 1
  elif grep -q "$pattern" "$BUILD/$name.log"; then
    echo "two_unit: $name failed on $reason, as it must"
    echo "case $name: failed on $reason, as it must" >> "$BUILD/$name.summary"
  else
    echo "two_unit: FAIL, $name failed for another reason than $reason"
    return 1
  fi
}

# Run a case with its own options. POSITIONS sets how many positions every
# case waits for.
run_named_case() {
  local name=$1
  local failed=0
  case $name in
    mode_a_p100) run_case $name +mode=a +ppm=100 +seed=1 +positions=${POSITIONS:-12} || failed=1 ;;
    mode_a_m100) run_case $name +mode=a +ppm=-100 +seed=2 +positions=${POSITIONS:-12} || failed=1 ;;
    mode_b_p100) run_case $name +mode=b +ppm=100 +seed=3 +positions=${POSITIONS:-12} || failed=1 ;;
    mode_b_m100) run_case $name +mode=b +ppm=-100 +seed=4 +positions=${POSITIONS:-12} || failed=1 ;;

    # Step the core clock phase of unit 1 against unit 0 across a period
    mode_a_phases)
      for phase in 0.00 0.22 0.44 0.66; do
        run_case ${name}_$phase +mode=a +ppm=100 +seed=5 +positions=${POSITIONS:-4} +phase_ns=$phase || failed=1
      done
      ;;
    mode_b_phases)
      for phase in 0.00 0.40 0.80 1.20; do
        run_case ${name}_$phase +mode=b +ppm=-100 +seed=6 +positions=${POSITIONS:-4} +phase_ns=$phase || failed=1
      done
      ;;

    # Add 5 ns of clk_tod skew to unit 1, which must break the one-tick spread
    tod_skew_5ns)
      must_fail $name "its spread" "spread .* exceeds one" +mode=a +ppm=100 +seed=1 +tod_skew_ns=5.3 \
        +positions=${POSITIONS:-3} || failed=1
      ;;

    # Full skew with the latest PHY's gap just ahead of its overhead block, at the least RELEASE_DELAY for 80 ns
    mode_a_gap_ahead)
      run_case $name +mode=a +ppm=100 +seed=7 +positions=${POSITIONS:-6} +gap_ahead +release_delay=42 || failed=1
      ;;
    mode_a_gap_ahead_m100)
      run_case $name +mode=a +ppm=-100 +seed=8 +positions=${POSITIONS:-6} +gap_ahead +release_delay=42 || failed=1
      ;;
    mode_b_gap_ahead)
      run_case $name +mode=b +ppm=100 +seed=9 +positions=${POSITIONS:-6} +gap_ahead +release_delay=45 || failed=1
      ;;

    # The reset value of RELEASE_DELAY overflows the earliest PHY in the same case
    mode_a_gap_ahead_reset_delay)
      must_fail $name "its buffer overflow" "buffer OVERFLOW" +mode=a +ppm=100 +seed=7 +positions=${POSITIONS:-3} \
        +gap_ahead || failed=1
      ;;

    # A RELEASE_DELAY too short for the link arms the epoch after its target
    mode_a_late_epoch)
      must_fail $name "a late epoch" "less than one core cycle" +mode=a +ppm=100 +seed=7 +positions=${POSITIONS:-3} \
        +release_delay=38 || failed=1
      ;;
    *) echo "two_unit: unknown case $name"; failed=1 ;;
  esac
  return $failed
}

# An Icarus run covers two overhead periods after the first position
if [ "$SIMULATOR" = verilator ]; then
  CASES=${CASES:-"mode_a_p100 mode_a_m100 mode_b_p100 mode_b_m100 mode_a_phases mode_b_phases tod_skew_5ns
    mode_a_gap_ahead mode_a_gap_ahead_m100 mode_b_gap_ahead mode_a_gap_ahead_reset_delay mode_a_late_epoch"}
else
  CASES=${CASES:-"mode_a_p100 mode_b_p100"}
  POSITIONS=${POSITIONS:-3}
fi

# Run up to JOBS cases at once
failed=0
running=0
rm -f "$BUILD"/*.summary
for name in $CASES; do
  if [ $running -ge "$JOBS" ]; then
    wait -n || failed=1
    running=$((running - 1))
  fi
  run_named_case $name &
  running=$((running + 1))
done
while [ $running -gt 0 ]; do
  wait -n || failed=1
  running=$((running - 1))
done

cat "$BUILD"/*.summary >> "$SUMMARY" 2>/dev/null
echo "two_unit: results in $SUMMARY"
if [ $failed -ne 0 ]; then
  echo "two_unit: FAIL"
  exit 1
fi
echo "two_unit: PASS"
