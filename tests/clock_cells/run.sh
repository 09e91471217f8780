#!/usr/bin/env bash
# The clock-cell comparison passes on equal lists and fails on each bad input.
set -u
cd "$(dirname "$0")/../.."
cases=tests/cases/clock_cells
failed=0
expect() {
    local want=$1 later=$2
    python3 scripts/compare_clock_cells.py "$cases/tree.txt" "$cases/$later" > /tmp/clock_cells_test.log 2>&1
    local got=$?
    if { [ "$want" = pass ] && [ $got -eq 0 ]; } || { [ "$want" = fail ] && [ $got -eq 1 ]; }; then
        echo "ok   $want $later: $(tail -1 /tmp/clock_cells_test.log)"
    else
        echo "MISS $want $later (exit $got): $(tail -1 /tmp/clock_cells_test.log)"
        failed=$((failed + 1))
    fi
}
expect pass same.txt
for bad in swapped.txt moved.txt added.txt short.txt unparsed.txt missing.txt; do
    expect fail "$bad"
done
echo "clock cells: $failed missed"
[ $failed -eq 0 ]
