#!/usr/bin/env bash
# Power estimate on a missing and on a mostly unannotated activity file
set -uo pipefail
cd "$(dirname "$0")/../.."
source tests/checks/expect_failure.sh

POWER_BUILD=${POWER_BUILD:-build/flexe_deskew}
export POWER_STAGE=${POWER_STAGE:-synth} POWER_THREADS=4
activity=$POWER_BUILD/power_estimate/workload/activity.txt
work=$POWER_BUILD/power_estimate/bad_activity
mkdir -p "$work"
if [ ! -f "$activity" ]; then
  echo "bad_activity: FAIL, $activity is missing, run make power-estimate first"
  exit 1
fi

# Keep one net in ten of the workload's activity
awk 'NR == 1 || NR % 10 == 0' "$activity" > "$work/one_in_ten.txt"

failed=0
expect_failure "$work/missing.log" "activity file .* is missing" \
  env POWER_ACTIVITY="$work/missing.txt" POWER_BUILD="$POWER_BUILD" python3 scripts/power_estimate.py || failed=1
expect_failure "$work/one_in_ten.log" "CHECK power_activity [1-9][0-9]" \
  env POWER_ACTIVITY="$work/one_in_ten.txt" POWER_BUILD="$POWER_BUILD" python3 scripts/power_estimate.py || failed=1
if [ $failed -ne 0 ]; then
  echo "bad_activity: FAIL"
  exit 1
fi
echo "bad_activity: PASS"
