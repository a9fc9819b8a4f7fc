#!/usr/bin/env bash
# Verdicts of own checks against signoff/pending

set -u
cd "$(dirname "$0")/.."

work=${PENDING_TEST_WORK:-build/own_checks/pending_test}
rm -rf "$work"
mkdir -p "$work"
missed=0

# Take run_check from the sign-off script, with its logs and summary in the work folder
source scripts/signoff.sh
out=$work
summary=$work/summary.txt
: > "$summary"

# Run one check through run_check and expect its verdict in the summary
expect() {
    local wanted=$1 name=$2
    shift 2
    echo "Running case $name: $*"
    run_check "$name" "$@" > "$work/$name.run" 2>&1
    local line
    line=$(tail -1 "$summary")
    if [[ $line == "$wanted $name ("* ]]; then
        echo "ok     $line"
    else
        echo "MISSED $name: '$line', not $wanted (see $work/$name.run)"
        missed=$((missed + 1))
    fi
}

# Stand in for a check that ends with a status
end_with() {
    echo "check output"
    return "$1"
}

# Let checks with rows open only on exit 3
expect OPEN tile_utilization end_with 3
expect FAIL tile_utilization end_with 1
expect FAIL tile_utilization end_with 2
expect PASS tile_utilization end_with 0
expect OPEN bench_watchdog end_with 3
expect FAIL bench_watchdog end_with 139

# Fail checks without a row on any exit
expect FAIL outline end_with 3
expect FAIL bench_ratio end_with 3
expect FAIL latency end_with 3

# Fail the listed checks themselves when they cannot run
expect FAIL tile_utilization env UTILIZATION_DB="$work/no_such.odb" NUM_CORES=1 \
    openroad -exit -no_init scripts/tile_utilization.tcl
mkdir -p "$work/no_runs"
expect FAIL bench_watchdog env BENCH_RATIO_OUT="$(realpath "$work/no_runs")" bash scripts/bench_watchdog.sh

# Count the verdicts as the sign-off script does
if [[ $open_items -eq 2 && $failures -eq 8 ]]; then
    echo "ok     counted $open_items open and $failures failed"
else
    echo "MISSED counts: $open_items open and $failures failed, not 2 and 8"
    missed=$((missed + 1))
fi

if [[ $missed -ne 0 ]]; then
    echo "Pending test: $missed verdicts wrong"
    exit 1
fi
echo "Pending test: every verdict as expected"
