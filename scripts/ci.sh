#!/usr/bin/env bash
# function checks, the flow through global placement, its floorplan and scan check, and the early sign-off run
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci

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

# bench, coverage and mutants run beside the flow
signoff run signoff/dsb.toml --only lock,design,bench,coverage,mutants --out build/signoff-function \
  > build/ci/function.log 2>&1 &
function_pid=$!

make place NUM_CORES=8 > build/ci/place.log 2>&1
record "flow through global placement" $?
tail -n 5 build/ci/place.log

make check-floorplan > build/ci/check_floorplan.log 2>&1
record "floorplan and scan check" $?
grep -E "^(PASS|FAIL)" build/ci/check_floorplan.log

make check-floorplan-fault > build/ci/check_floorplan_fault.log 2>&1
record "floorplan check fails on a planted fault" $?
tail -n 1 build/ci/check_floorplan_fault.log

make check-reset > build/ci/check_reset.log 2>&1
record "four-state reset simulation" $?
tail -n 1 build/ci/check_reset.log

make check-reset-fault > build/ci/check_reset_fault.log 2>&1
record "reset check fails without a core reset" $?
tail -n 1 build/ci/check_reset_fault.log

signoff run signoff/dsb.toml --early build/flow/place.odb --out build/signoff-early > build/ci/early.log 2>&1
record "early sign-off on the placed database" $?
grep -E "^(PASS|FAIL|SIGNOFF)|^ +fail" build/ci/early.log

wait $function_pid
record "signoff lock, design, bench, coverage, mutants" $?
grep -E "^(PASS|FAIL|SIGNOFF|figures)|^ +(fail|note: survivor)" build/ci/function.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
