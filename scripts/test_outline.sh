#!/usr/bin/env bash
# Outline check against spoiled databases

set -u
cd "$(dirname "$0")/.."

# Take the routed tile and top; each spoiled copy must fail its own item
tile_db=${1:-build/txpwm_tile/6_final.odb}
top_db=${2:-build/txpwm/6_final.odb}
work=build/own_checks/outline_test
mkdir -p "$work"
export NUM_CORES=${NUM_CORES:-3}
failures=0

for database in "$tile_db" "$top_db"; do
    if [[ ! -f $database ]]; then
        echo "FAIL: no database $database"
        exit 1
    fi
done

# Work on copies, since the flow may rewrite them meanwhile
cp "$tile_db" "$work/tile.odb"
cp "$top_db" "$work/top.odb"

# Run the check on a pair of databases; keep its output and exit code
run_check() {
    local name=$1 tile=$2 top=$3
    OUTLINE_TILE_DB=$tile OUTLINE_TOP_DB=$top openroad -exit -no_init scripts/outline.tcl > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}

# Expect an item to fail and the check to exit non-zero
expect_fail() {
    local name=$1 item=$2
    local rc
    rc=$(cat "$work/$name.rc")
    if [[ $rc -ne 0 ]] && grep -q "^FAIL $item:" "$work/$name.log"; then
        echo "ok     $name: $(grep "^FAIL $item:" "$work/$name.log" | head -1 | cut -c1-170)"
    else
        echo "MISSED $name: exit $rc, no 'FAIL $item' line (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# Require an item to pass on an input that should meet it
expect_pass() {
    local name=$1 item=$2
    if grep -q "^PASS $item:" "$work/$name.log"; then
        echo "ok     $name: $(grep "^PASS $item:" "$work/$name.log" | head -1 | cut -c1-170)"
    else
        echo "MISSED $name: $item does not pass, so its spoiled copy proves nothing (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# Make a spoiled copy of a database
spoil() {
    local name=$1 kind=$2 input=$3
    shift 3
    echo "Spoiling: $kind"
    if ! env SPOIL_KIND="$kind" SPOIL_INPUT="$input" SPOIL_OUTPUT="$work/$name.odb" "$@" \
        openroad -exit -no_init scripts/test_spoil.tcl > "$work/$name.spoil.log" 2>&1 || [[ ! -s $work/$name.odb ]]; then
        echo "MISSED $name: could not make the spoiled copy (see $work/$name.spoil.log)"
        failures=$((failures + 1))
        return 1
    fi
}

echo "Checking $tile_db and $top_db"
run_check good "$work/tile.odb" "$work/top.odb"
grep -E "^(PASS|FAIL) |^Outline check" "$work/good.log"
expect_pass good channels
expect_pass good aspect

# Size the tile's core to 58% and to 61% of its cells: the first must pass and the second fail
if spoil core58 core-at "$work/tile.odb" SPOIL_PERCENT=58; then
    run_check core58 "$work/core58.odb" "$work/top.odb"
    expect_pass core58 utilization
fi
if spoil core61 core-at "$work/tile.odb" SPOIL_PERCENT=61; then
    run_check core61 "$work/core61.odb" "$work/top.odb"
    expect_fail core61 utilization
fi

# Move the third tile 20 um east
if spoil moved move-tile "$work/top.odb"; then
    run_check moved "$work/tile.odb" "$work/moved.odb"
    expect_fail moved channels
fi

# Narrow the die to 2.2:1
if spoil narrow narrow-die "$work/top.odb"; then
    run_check narrow "$work/tile.odb" "$work/narrow.odb"
    expect_fail narrow aspect
fi

# Leave out the top
echo "Checking without the top database"
run_check missing "$work/tile.odb" "$work/no_such.odb"
expect_fail missing channels

if [[ $failures -ne 0 ]]; then
    echo "Outline test: $failures spoiled inputs not caught"
    exit 1
fi
echo "Outline test: every spoiled input caught"
