#!/usr/bin/env bash
# Power estimate on bad activity files
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/checks/expect_failure.sh

POWER_BUILD=${POWER_BUILD:-build/flexe_deskew}
export POWER_STAGE=${POWER_STAGE:-synth} POWER_THREADS=${POWER_THREADS:-4}
activity=$POWER_BUILD/power_estimate/workload/activity.txt
summary=$POWER_BUILD/power_estimate/power_$POWER_STAGE.txt
work=$POWER_BUILD/power_estimate/bad_activity
mkdir -p "$work"
if [ ! -f "$activity" ] || [ ! -f "$summary" ]; then
  echo "bad_activity: FAIL, $activity or $summary is missing, run make power-estimate first"
  exit 1
fi

# Need clock gates for the enable case
gates=$(awk '$1 == "clock_gates" { print $2 }' "$summary")
if [ -z "$gates" ] || [ "$gates" -eq 0 ]; then
  echo "bad_activity: FAIL, $summary holds no clock gates, so the enable case cannot run"
  exit 1
fi

# Keep one net in ten
awk 'NR == 1 || NR % 10 == 0' "$activity" > "$work/one_in_ten.txt"

# Halve every rate, as if the window were read twice as long
awk '$1 == "net" { $3 = $3 / 2 } $1 == "pin" { $4 = $4 / 2 } { print }' "$activity" > "$work/half_rate.txt"

# Lose every duty, so no gate's output follows its enable
awk '$1 == "net" { $4 = "0.5000" } $1 == "pin" { $5 = "0.5000" } { print }' "$activity" > "$work/no_duty.txt"

failed=0
run_estimate() {
  local case=$work/$(basename "$1" .txt)
  env POWER_ACTIVITY="$1" POWER_BUILD="$POWER_BUILD" POWER_OUT="$case" python3 scripts/power_estimate.py
}
expect_failure "$work/missing.log" "activity file .* is missing" run_estimate "$work/missing.txt" || failed=1
expect_failure "$work/one_in_ten.log" "CHECK power_activity [1-9][0-9]" run_estimate "$work/one_in_ten.txt" || failed=1
expect_failure "$work/half_rate.log" "CHECK power_clock_activity [1-9]" run_estimate "$work/half_rate.txt" || failed=1
expect_failure "$work/no_duty.log" "CHECK power_gate_activity [1-9]" run_estimate "$work/no_duty.txt" || failed=1
if [ $failed -ne 0 ]; then
  echo "bad_activity: FAIL"
  exit 1
fi
echo "bad_activity: PASS"
