#!/usr/bin/env bash
# Tile utilization check against spoiled databases

set -u
cd "$(dirname "$0")/.."

# Take the routed tile; each spoiled copy must end with its own exit code
tile_db=${1:-build/txpwm_tile/6_final.odb}
work=${UTILIZATION_TEST_WORK:-build/own_checks/tile_utilization_test}
mkdir -p "$work"
export NUM_CORES=${NUM_CORES:-3}
failures=0

if [[ ! -f $tile_db ]]; then
    echo "FAIL: no database $tile_db"
    exit 1
fi

# Work on a copy, since the flow may rewrite the database meanwhile
cp "$tile_db" "$work/tile.odb"

# Run the check on a database; keep its output and exit code
run_check() {
    local name=$1 database=$2
    echo "Running case $name"
    UTILIZATION_DB=$database openroad -exit -no_init scripts/tile_utilization.tcl > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}

# Expect an exit code and a verdict line of the utilization item
expect() {
    local name=$1 rc_wanted=$2 pattern=$3
    local rc
    rc=$(cat "$work/$name.rc")
    if [[ $rc -eq $rc_wanted ]] && grep -qE "^$pattern" "$work/$name.log"; then
        echo "ok     $name: exit $rc, $(grep -E "^$pattern" "$work/$name.log" | head -1 | cut -c1-150)"
    else
        echo "MISSED $name: exit $rc, not $rc_wanted with a line '$pattern' (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# Make a spoiled copy of the tile
spoil() {
    local name=$1 kind=$2
    shift 2
    echo "Spoiling: $kind $*"
    if ! env SPOIL_KIND="$kind" SPOIL_INPUT="$work/tile.odb" SPOIL_OUTPUT="$work/$name.odb" "$@" \
        openroad -exit -no_init scripts/test_spoil.tcl > "$work/$name.spoil.log" 2>&1 || [[ ! -s $work/$name.odb ]]; then
        echo "MISSED $name: could not make the spoiled copy (see $work/$name.spoil.log)"
        failures=$((failures + 1))
        return 1
    fi
}

# Measure the routed tile as it stands, which may pass or miss but must be measured
echo "Checking $tile_db"
run_check routed "$work/tile.odb"
grep -E "^(PASS|FAIL) utilization:" "$work/routed.log" | cut -c1-150
rc=$(cat "$work/routed.rc")
if [[ $rc -eq 0 ]]; then
    expect routed 0 "PASS utilization: [0-9.]+%"
else
    expect routed 3 "FAIL utilization: [0-9.]+%"
fi

# Size the core to 58%, 61% and 55% of the cells: the first must pass and the others miss with exit 3
if spoil core58 core-at SPOIL_PERCENT=58; then
    run_check core58 "$work/core58.odb"
    expect core58 0 "PASS utilization: 58\.0%"
fi
if spoil core61 core-at SPOIL_PERCENT=61; then
    run_check core61 "$work/core61.odb"
    expect core61 3 "FAIL utilization: 61\.0%"
fi
if spoil core55 core-at SPOIL_PERCENT=55; then
    run_check core55 "$work/core55.odb"
    expect core55 3 "FAIL utilization: 55\.0%"
fi

# Leave out the database, and give a file that is none; neither may read as a measured miss
run_check missing "$work/no_such.odb"
expect missing 1 "FAIL utilization: cannot be measured: no database"
echo "not a database" > "$work/text.odb"
run_check text "$work/text.odb"
expect text 1 "FAIL utilization: cannot be measured"

if [[ $failures -ne 0 ]]; then
    echo "Tile utilization test: $failures spoiled inputs not caught"
    exit 1
fi
echo "Tile utilization test: every spoiled input caught"
