#!/usr/bin/env bash
# Outline check against spoiled databases

set -u
cd "$(dirname "$0")/.."

# Take the routed top; each spoiled copy must fail its own item
top_db=${1:-build/txpwm/6_final.odb}
work=${OUTLINE_TEST_WORK:-build/own_checks/outline_test}
mkdir -p "$work"
export NUM_CORES=${NUM_CORES:-3}
failures=0

if [[ ! -f $top_db ]]; then
    echo "FAIL: no database $top_db"
    exit 1
fi

# Work on a copy, since the flow may rewrite the database meanwhile
cp "$top_db" "$work/top.odb"

# Run the check on a database; keep its output and exit code
run_check() {
    local name=$1 top=$2
    OUTLINE_TOP_DB=$top openroad -exit -no_init scripts/outline.tcl > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}

# Expect an item to fail and the check to exit 1, which no pending row can leave open
expect_fail() {
    local name=$1 item=$2
    local rc
    rc=$(cat "$work/$name.rc")
    if [[ $rc -eq 1 ]] && grep -q "^FAIL $item:" "$work/$name.log"; then
        echo "ok     $name: $(grep "^FAIL $item:" "$work/$name.log" | head -1 | cut -c1-170)"
    else
        echo "MISSED $name: exit $rc, not 1 with a 'FAIL $item' line (see $work/$name.log)"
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

echo "Checking $top_db"
run_check good "$work/top.odb"
grep -E "^(PASS|FAIL) |^Outline check" "$work/good.log"
expect_pass good channels
expect_pass good aspect

# Move the third tile 20 um east
if spoil moved move-tile "$work/top.odb"; then
    run_check moved "$work/moved.odb"
    expect_fail moved channels
fi

# Narrow the die to 2.2:1
if spoil narrow narrow-die "$work/top.odb"; then
    run_check narrow "$work/narrow.odb"
    expect_fail narrow aspect
fi

# Leave out the top
echo "Checking without the top database"
run_check missing "$work/no_such.odb"
expect_fail missing channels
expect_fail missing aspect

if [[ $failures -ne 0 ]]; then
    echo "Outline test: $failures spoiled inputs not caught"
    exit 1
fi
echo "Outline test: every spoiled input caught"
