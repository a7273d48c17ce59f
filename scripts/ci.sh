#!/usr/bin/env bash
# function checks, the flow through global placement, its floorplan and scan check, and the early sign-off run,
# and for the late change its bench and the early sign-off run on its synthesized netlist
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
make macro-lib > build/ci/macro_lib.log 2>&1 || { cat build/ci/macro_lib.log; exit 1; }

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

# the power check of the macro copy's generator, on the kit's own view, which carries power
if python3 scripts/macro_lib_without_power.py --check "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" \
    > build/ci/macro_lib_fault.log 2>&1; then
  record "macro view check fails on the kit's view" 1
else
  record "macro view check fails on the kit's view" 0
fi
cat build/ci/macro_lib_fault.log

# bench, coverage and mutants run beside the flow
signoff run signoff/dsb.toml --only lock,design,bench,coverage,mutants --out build/signoff-function \
  > build/ci/function.log 2>&1 &
function_pid=$!

# late change: the patched copies under build/eco, then its bench and its synthesis beside the flow
make eco-rtl > build/ci/eco_rtl.log 2>&1
record "late change patches apply to the frozen files" $?
tail -n 3 build/ci/eco_rtl.log

signoff run signoff/dsb_eco.toml --only lock,design,bench --out build/signoff-eco-function \
  > build/ci/eco_function.log 2>&1 &
eco_function_pid=$!

{ make eco-synth && signoff run signoff/dsb_eco.toml --early build/eco/synth.v --out build/signoff-eco-early; } \
  > build/ci/eco_early.log 2>&1 &
eco_early_pid=$!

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

wait $eco_function_pid
record "late change: signoff lock, design, bench" $?
grep -E "^(PASS|FAIL|SIGNOFF|figures)|^ +fail" build/ci/eco_function.log

wait $eco_early_pid
record "late change: synthesis and early sign-off on its netlist" $?
grep -E "^(PASS|FAIL|SIGNOFF)|^ +fail" build/ci/eco_early.log

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
