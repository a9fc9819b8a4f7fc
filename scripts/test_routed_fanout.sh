#!/usr/bin/env bash
# Routed fanout check against spoiled databases

set -u
cd "$(dirname "$0")/.."

# Take the routed tile; each spoiled copy must fail
good_db=${1:-build/txpwm_tile/6_final.odb}
work=build/own_checks/fanout_test
mkdir -p "$work"
export NUM_CORES=${NUM_CORES:-3}
failures=0

if [[ ! -f $good_db ]]; then
    echo "FAIL: no database $good_db"
    exit 1
fi

# Run the check on a database; keep its output and exit code
run_check() {
    local name=$1 database=$2
    FANOUT_DB=$database openroad -exit -no_init scripts/routed_fanout.tcl > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}

# Expect a non-zero exit and a FAIL line that matches a pattern
expect_fail() {
    local name=$1 pattern=$2
    local rc
    rc=$(cat "$work/$name.rc")
    if [[ $rc -ne 0 ]] && grep -qE "^FAIL $pattern" "$work/$name.log"; then
        echo "ok     $name: $(grep -E "^FAIL $pattern" "$work/$name.log" | head -1 | cut -c1-170)"
    else
        echo "MISSED $name: exit $rc, no line 'FAIL $pattern' (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# Check a copy of the routed tile, since the flow may rewrite it meanwhile
echo "Checking $good_db"
cp "$good_db" "$work/good.odb"
run_check good "$work/good.odb"
grep -E "^(PASS|FAIL) |^Routed fanout" "$work/good.log"
if [[ $(cat "$work/good.rc") -ne 0 ]]; then
    echo "MISSED good: the unspoiled database fails, so the spoiled copy proves nothing"
    failures=$((failures + 1))
fi

# Hang 40 more loads behind a buffer on one register's output net
echo "Spoiling: 40 more gate inputs behind a buffer on one register's output net"
if SPOIL_KIND=extra-loads SPOIL_INPUT=$work/good.odb SPOIL_OUTPUT=$work/loaded.odb \
    openroad -exit -no_init scripts/test_spoil.tcl > "$work/loaded.spoil.log" 2>&1 && [[ -s $work/loaded.odb ]]; then
    run_check loaded "$work/loaded.odb"
    expect_fail loaded "fanout: .*over: 1 registers"
else
    echo "MISSED loaded: could not make the spoiled copy (see $work/loaded.spoil.log)"
    failures=$((failures + 1))
fi

# Check a database that does not exist
echo "Checking a missing database"
run_check missing "$work/no_such.odb"
expect_fail missing "database:"

if [[ $failures -ne 0 ]]; then
    echo "Routed fanout test: $failures spoiled inputs not caught"
    exit 1
fi
echo "Routed fanout test: every spoiled input caught"
