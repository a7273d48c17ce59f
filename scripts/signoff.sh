#!/usr/bin/env bash
# every stage to GDS for the frozen design and the late change, the sign-off command on both, the hand-off
# views and the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff-logs
make macro-lib > build/signoff-logs/macro_lib.log 2>&1 || { cat build/signoff-logs/macro_lib.log; exit 1; }

passed=0
failed=0
record() {
  if [ "$2" -eq 0 ]; then
    echo "PASS $1"
    passed=$((passed + 1))
  else
    echo "FAIL $1 (exit $2)"
    failed=$((failed + 1))
  fi
}

make gds ${NUM_CORES:+NUM_CORES=$NUM_CORES} > build/signoff-logs/flow.log 2>&1
status=$?
record "flow to GDS" $status
tail -n 5 build/signoff-logs/flow.log
if [ $status -ne 0 ]; then
  echo "signoff: $passed passed, $failed failed"
  exit 1
fi

# only SIGNOFF PASS counts; an open item on the pending list fails here too
signoff run signoff/dsb.toml --out build/signoff ${SIGNOFF_ARGS:-} > build/signoff-logs/signoff.log 2>&1
grep -q "^SIGNOFF PASS" build/signoff-logs/signoff.log
record "signoff run" $?
grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures)|^ +fail" build/signoff-logs/signoff.log

# the late change on the frozen database, to its GDS, and its sign-off at the same limits
make eco ${NUM_CORES:+NUM_CORES=$NUM_CORES} > build/signoff-logs/eco.log 2>&1
status=$?
record "late change to GDS" $status
tail -n 5 build/signoff-logs/eco.log
if [ $status -eq 0 ]; then
  signoff run signoff/dsb_eco.toml --out build/signoff-eco ${SIGNOFF_ARGS:-} > build/signoff-logs/signoff_eco.log 2>&1
  grep -q "^SIGNOFF PASS" build/signoff-logs/signoff_eco.log
  record "signoff run, late change" $?
  grep -E "^(PASS|FAIL|OPEN|SIGNOFF|figures)|^ +fail" build/signoff-logs/signoff_eco.log
fi

# hand-off views of both designs
make views eco-views ${NUM_CORES:+NUM_CORES=$NUM_CORES} > build/signoff-logs/views.log 2>&1
record "views of both designs" $?

for check in check-floorplan check-floorplan-fault check-scan check-scan-fault check-reset check-reset-fault \
  check-implementation check-implementation-fault; do
  make $check > build/signoff-logs/$check.log 2>&1
  record $check $?
  grep -E "^(PASS|FAIL)|caught|check_" build/signoff-logs/$check.log | tail -n 8
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
