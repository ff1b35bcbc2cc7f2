#!/usr/bin/env bash
# Held-data crossings under a reset of one side
set -uo pipefail
cd "$(dirname "$0")/../.."

NETLIST=${NETLIST:-}
RTL_REVISION=${RTL_REVISION:-}
MODES=${MODES:-}
JOBS=${JOBS:-4}
if [ -n "$NETLIST" ]; then
  BUILD=${BUILD:-build/results/held_reset_netlist}
  MODES=${MODES:-a}
  CHUNKS=${CHUNKS:-4}
  TIMEOUT=${TIMEOUT:-1200}
else
  BUILD=${BUILD:-build/results/held_reset${RTL_REVISION:+_$RTL_REVISION}}
  MODES=${MODES:-a b}
  CHUNKS=${CHUNKS:-1}
  TIMEOUT=${TIMEOUT:-300}
fi
BLOCK_CASES="local_source local_destination result_source result_destination snapshot_source
  snapshot_destination configuration_source configuration_destination offset_source offset_destination"
if [ -n "$NETLIST" ]; then
  CASES=${CASES:-$BLOCK_CASES}
else
  CASES=${CASES:-"$BLOCK_CASES held_data_sync"}
fi
UNIT=0
if [[ " $(echo $CASES) " == *" held_data_sync "* ]]; then
  UNIT=1
  if [ -n "$NETLIST" ]; then
    echo "held_reset: FAIL, held_data_sync runs on the RTL only"
    exit 1
  fi
fi
mkdir -p "$BUILD"
SUMMARY=$BUILD/summary.txt

# Take the RTL from another revision when asked, else from this checkout
RTL_ROOT=.
if [ -n "$RTL_REVISION" ]; then
  RTL_ROOT=$BUILD/rtl_tree
  rm -rf "$RTL_ROOT"
  mkdir -p "$RTL_ROOT"
  if ! git archive "$RTL_REVISION" rtl flow/rtl_files.f | tar -x -C "$RTL_ROOT"; then
    echo "held_reset: FAIL, the RTL of $RTL_REVISION could not be read"
    exit 1
  fi
fi
RTL_FILES=$(grep -v '^#' "$RTL_ROOT/flow/rtl_files.f" | sed "s|^|$RTL_ROOT/|")

# Build on the RTL with Verilator, or on a netlist with Icarus and the kit's
# cell models
if [ -z "$NETLIST" ]; then
  echo "held_reset: building the RTL${RTL_REVISION:+ of $RTL_REVISION} with Verilator in $BUILD"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module held_reset_tb -Mdir "$BUILD/obj" -o held_reset_sim -Itests/held_reset \
      tests/two_unit/kit_cells.sv tests/two_unit/sram_models.sv $RTL_FILES \
      tests/held_reset/held_monitor.sv tests/held_reset/held_reset_tb.sv > "$BUILD/build.log" 2>&1; then
    grep -i error "$BUILD/build.log" | head -20
    echo "held_reset: FAIL, the bench did not build"
    exit 1
  fi
  SIM=("$BUILD/obj/held_reset_sim")
  echo "held_reset on the RTL${RTL_REVISION:+ of $RTL_REVISION}" > "$SUMMARY"
else
  if [ ! -f "$NETLIST" ]; then
    echo "held_reset: FAIL, the netlist $NETLIST is missing"
    exit 1
  fi
  {
    echo "held_reset on a netlist"
    sha256sum "$NETLIST"
  } > "$SUMMARY"
  python3 tests/held_reset/netlist_probes.py "$NETLIST" "$BUILD/netlist_probes.svh" || exit 1
  # Start every flip-flop at 1, so that no unknown start outlives a reset
  python3 scripts/kit_cell_models.py --start 1 "$BUILD/kit_cells.v" || exit 1
  echo "held_reset: building $NETLIST with Icarus in $BUILD"
  if ! iverilog -g2012 -DNETLIST -I "$BUILD" -o "$BUILD/held_reset.vvp" -s held_reset_tb \
      "$BUILD/kit_cells.v" tests/two_unit/sram_models.sv "$NETLIST" \
      tests/held_reset/held_monitor.sv tests/held_reset/held_reset_tb.sv > "$BUILD/build.log" 2>&1; then
    grep -v -i warning "$BUILD/build.log" | head -20
    echo "held_reset: FAIL, the bench did not build"
    exit 1
  fi
  SIM=(vvp -n "$BUILD/held_reset.vvp")
fi

# Run the crossing module alone under a destination reset swept over the
# source cycle, on the RTL only
failed=0
rm -f "$BUILD"/*.summary
if [ $UNIT -eq 1 ]; then
  echo "held_reset: building and running held_data_sync alone"
  start=$SECONDS
  verdict=PASS
  rm -f "$BUILD/held_data_sync.log"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module held_data_sync_tb \
      -Mdir "$BUILD/unit_obj" -o held_data_sync_sim tests/two_unit/kit_cells.sv "$RTL_ROOT/rtl/sync_cell.sv" \
      "$RTL_ROOT/rtl/clock_gate.sv" "$RTL_ROOT/rtl/held_data_sync.sv" tests/held_reset/held_data_sync_tb.sv \
      > "$BUILD/unit_build.log" 2>&1; then
    grep -i error "$BUILD/unit_build.log" | head -20
    verdict="FAIL, the bench did not build"
  else
    timeout "$TIMEOUT" "$BUILD/unit_obj/held_data_sync_sim" > "$BUILD/held_data_sync.log" 2>&1
    [ $? -eq 124 ] && verdict="FAIL, timed out"
    grep -q "^held_data_sync: PASS$" "$BUILD/held_data_sync.log" || verdict=${verdict/PASS/FAIL}
    grep -E "ERROR" "$BUILD/held_data_sync.log" | head -3
  fi
  echo "held_reset: held_data_sync: $verdict after $((SECONDS - start)) s"
  {
    echo "case held_data_sync: $verdict after $((SECONDS - start)) s"
    grep '^RESULT' "$BUILD/held_data_sync.log" 2>/dev/null
  } > "$BUILD/held_data_sync.summary"
  [ "$verdict" = PASS ] || failed=1
fi

# Run one part of a case and keep its log
run_part() {
  local name=$1
  local mode=$2
  local part=$3
  local log=$BUILD/${name}_mode_${mode}_$part.log
  local start=$SECONDS
  timeout "$TIMEOUT" "${SIM[@]}" +transfer=${name%_*} +side=${name#*_} +mode=$mode \
    +first=$part +stride=$CHUNKS > "$log" 2>&1
  local status=$?
  local verdict=PASS
  [ $status -eq 124 ] && verdict="FAIL, timed out"
  grep -q ": PASS$" "$log" || verdict=${verdict/PASS/FAIL}
  grep -E "ERROR" "$log" | head -3
  echo "held_reset: $name mode $mode part $part: $verdict after $((SECONDS - start)) s"
  {
    echo "case $name mode $mode part $part: $verdict after $((SECONDS - start)) s"
    grep '^RESULT' "$log"
  } > "$BUILD/${name}_mode_${mode}_$part.summary"
  [ "$verdict" = PASS ]
}

# Run up to JOBS parts at once
running=0
for mode in $MODES; do
  for name in $CASES; do
    [ "$name" = held_data_sync ] && continue
    for part in $(seq 0 $((CHUNKS - 1))); do
      if [ $running -ge "$JOBS" ]; then
        wait -n || failed=1
        running=$((running - 1))
      fi
      echo "held_reset: running $name in mode $mode, part $part of $CHUNKS"
      run_part $name $mode $part &
      running=$((running + 1))
    done
  done
done
while [ $running -gt 0 ]; do
  wait -n || failed=1
  running=$((running - 1))
done

cat "$BUILD"/*.summary >> "$SUMMARY" 2>/dev/null
echo "held_reset: results in $SUMMARY"
if [ $failed -ne 0 ]; then
  echo "held_reset: FAIL"
  exit 1
fi
echo "held_reset: PASS"
