#!/usr/bin/env bash
# Held-data crossings of release 1.0, which must fail
set -uo pipefail
cd "$(dirname "$0")/../.."

# Release 1.0 resets the held word with the source, so a source reset during
# a transfer hands the destination the reset value
REVISION=${REVISION:-b0245ab}
BUILD=${BUILD:-build/results/held_reset_release_1_0}
mkdir -p "$BUILD"
echo "release_1_0: running tests/held_reset/run.sh on the RTL of $REVISION, source resets in mode A"
RTL_REVISION=$REVISION BUILD=$BUILD/run MODES=a CASES="local_source result_source snapshot_source" \
  tests/held_reset/run.sh > "$BUILD/run.log" 2>&1
status=$?
tail -4 "$BUILD/run.log"
if [ $status -eq 0 ]; then
  echo "release_1_0: FAIL, the test passed on the RTL of $REVISION"
  exit 1
fi

# Each case must fail on its own crossing
failed=0
for transfer in local result snapshot; do
  log=$BUILD/run/${transfer}_source_mode_a_0.log
  line=$(grep -m1 "ERROR $transfer: the destination took" "$log")
  if [ -z "$line" ]; then
    echo "release_1_0: FAIL, ${transfer}_source failed for another reason than a word that was not held"
    failed=1
  else
    echo "release_1_0: ${transfer}_source: $line"
  fi
done
[ $failed -ne 0 ] && exit 1
echo "release_1_0: PASS, the test failed on the RTL of $REVISION as it must"
