#!/bin/bash
# Usage: tests/reset_bypass/run.sh [TEST_MODE]
# Proves with Yosys's SAT solver that, with test_mode at 1, the core reset of
# fec_reset_sync is the inverse of rst_n whatever its three flops hold (their states
# start free in a one-step proof; async2sync first gives the three
# asynchronously cleared or set stages a model). This is the proof behind the shift-mode
# exception in constraints/shift.sdc, which drops the removal check from rst_n to the
# synchronizer's stages. Given TEST_MODE 0, the proof must fail: the check's bad input.
set -u
cd "$(dirname "$0")/../.."
build=build/reset_bypass
mkdir -p "$build"
mode=${1:-1}
passed=0
failed=0
for level in 0 1; do
  expected=$((1 - level))
  log=$build/rst_n_$level.log
  yosys -q -l "$log" -p "read_slang rtl/fec_reset_sync.sv --top fec_reset_sync; prep -top fec_reset_sync; async2sync; \
    sat -seq 1 -set test_mode $mode -set rst_n $level -prove reset $expected -show-inputs -show-outputs" >/dev/null 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "SUCCESS!" "$log"; then
    echo "PASS rst_n=$level gives reset=$expected with test_mode=$mode for every flop state"
    passed=$((passed + 1))
  else
    echo "FAIL rst_n=$level: reset=$expected not proven with test_mode=$mode (exit $status, $log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
