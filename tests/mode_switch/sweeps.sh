#!/usr/bin/env bash
# Mode switch sweeps of the rate-change limits
#
# Runs the mode-switch bench, built on the RTL of this checkout (or of the
# commit RTL_REVISION), over three sweeps and prints one line per run:
#   first_new   the first new overhead blocks 6 to 40 ns after the switch, no
#               skew, sister's words with the unit's timing; prints the unit's
#               own first new timestamp and the sister's, counted from the
#               time of day at the switch
#   sister_lag  the sister's last old overhead block 0 to 20 ns after the
#               unit's switch (its own switch 1 ns after that block); a run
#               that releases early paired the sister's old word
#   own_word    the switch 2 to 18 ns after the unit's last old overhead
#               block, the sister leading by 100 ns in the new mode
# Each run is one case of the bench with the options shown, so a line that
# reads FAIL names the run to repeat with tests/mode_switch/mode_switch_tb.sv.
# PEER_MODE_BIT=0 sends the sister's words without the mode bit, for RTL
# that predates it.
set -uo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/results/mode_switch_sweeps}
JOBS=${JOBS:-8}
PEER_MODE_BIT=${PEER_MODE_BIT:-1}
mkdir -p "$BUILD"
BUILD=$(realpath -s "$BUILD")

# Build the bench as the test does, on the RTL of RTL_REVISION when set
BUILD_ONLY=1 BUILD=$BUILD tests/mode_switch/run.sh || { echo "sweeps: FAIL, the bench did not build"; exit 1; }

# Run one point and print its line
point() {
  local sweep=$1 value=$2
  shift 2
  local log=$BUILD/${sweep}_$value.log
  "$BUILD/obj/mode_switch_sim" +case=${sweep}_$value +peer_mode_bit=$PEER_MODE_BIT +first_position=1 +positions=1 \
    +check_epoch=1 "$@" > "$log" 2>&1
  python3 - "$log" "$sweep" "$value" <<'EOF'
import math, re, sys
log, sweep, value = sys.argv[1:]
text = open(log).read()
verdict = 'PASS' if re.search(r': PASS$', text, re.M) else 'FAIL'
switch = re.search(r'^\[([0-9.]+) ns\] rate_sel set to', text, re.M)
words = re.search(r'own word (\d+), sister word (\d+)', text)
realign = re.search(r'realign_us (\S+)', text)
line = f'{sweep} {value} ns: {verdict}, realigned {realign.group(1) if realign else "?"} us'
if switch and words:
    # The bench's board count starts at 0x89AB0000 and steps 1.2 ns into each 3.2 ns tick
    tod = 0x89AB0000 + math.floor((float(switch.group(1)) - 1.2) / 3.2)
    line += f', own {int(words.group(1)) - tod:+d} and sister {int(words.group(2)) - tod:+d} ticks from the switch'
error = re.search(r'ERROR (.*)', text)
if error:
    line += f'; {error.group(1)[:90]}'
print(line)
EOF
}

# Write each point's line to its own file, so that parallel runs never mix
point_to_file() {
  point "$@" > "$BUILD/$1_$2.line"
}

run_sweep() {
  local running=0
  for args in "$@"; do
    if [ $running -ge "$JOBS" ]; then
      wait -n
      running=$((running - 1))
    fi
    # shellcheck disable=SC2086
    point_to_file $args &
    running=$((running + 1))
  done
  wait
  for args in "$@"; do
    # shellcheck disable=SC2086
    set -- $args
    cat "$BUILD/$1_$2.line"
  done
}

for from_b in 0 1; do
  direction=$([ $from_b = 0 ] && echo a_to_b || echo b_to_a)
  echo "sweeps: $direction"
  points=()
  for f in 6 10 14 18 22 26 30 40; do
    points+=("first_new_$direction $f +from_b=$from_b +skews_ns=0,0,0,0 +switch_in_position_ns=30
      +first_overhead_ns=$f +sister_lead_ns=0 +sister_new_lead_ns=0 +sister_link_ns=34")
  done
  run_sweep "${points[@]}"
  points=()
  for e in 0 2 4 6 8 10 14 20; do
    points+=("sister_lag_$direction $e +from_b=$from_b +skews_ns=0,0,0,0 +switch_in_position_ns=20
      +first_overhead_ns=200 +sister_lead_ns=-$((20 + e)) +sister_switch_lag_ns=$((e + 1))
      +sister_new_lead_ns=-10 +sister_link_ns=34")
  done
  run_sweep "${points[@]}"
  points=()
  for d in 2 4 6 8 10 12 14 16 18; do
    points+=("own_word_$direction $d +from_b=$from_b +skews_ns=0,6,9,0 +switch_in_position_ns=$((9 + d))
      +first_overhead_ns=1000 +sister_lead_ns=0 +sister_new_lead_ns=100 +sister_link_ns=34")
  done
  run_sweep "${points[@]}"
done
