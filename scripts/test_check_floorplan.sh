#!/usr/bin/env bash
# Floorplan check against spoiled inputs

set -u
cd "$(dirname "$0")/.."

# Take a placed database of either level; every spoiled copy of it must fail its own item
good_db=${1:-build/txpwm_tile/3_dpl.odb}
work=build/sdc/test_floorplan
mkdir -p "$work"
failures=0

# Run the check; keep its output and exit code
run_check() {
    local name=$1
    shift
    env "$@" openroad -exit -no_init scripts/check_floorplan.tcl > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}

# Expect an item to fail and the check to exit non-zero
expect_fail() {
    local name=$1 item=$2
    local rc
    rc=$(cat "$work/$name.rc")
    if [[ $rc -ne 0 ]] && grep -q "^FAIL $item:" "$work/$name.log"; then
        echo "ok     $name: $(grep "^FAIL $item:" "$work/$name.log" | head -1 | cut -c1-160)"
    else
        echo "MISSED $name: exit $rc, no 'FAIL $item' line (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# Check the unspoiled database first, so that each caught failure is the spoiling's own
echo "Checking $good_db"
if [[ ! -f $good_db ]]; then
    echo "FAIL: no database $good_db"
    exit 1
fi
# Work on a copy, since the flow may rewrite its database meanwhile
cp "$good_db" "$work/good.odb"
good_db=$work/good.odb
run_check good FLOORPLAN_DB="$good_db"
grep -E "^(PASS|FAIL) " "$work/good.log"
level=$(sed -n 's/^Checking \([a-z_]*\) in .*/\1/p' "$work/good.log")
if [[ -z $level ]]; then
    echo "FAIL: the check did not start on $good_db"
    exit 1
fi
config=flow/$level/config.mk

# Require the item to pass on the unspoiled database
baseline() {
    if ! grep -q "^PASS $1:" "$work/good.log"; then
        echo "MISSED $1: it does not pass on $good_db, so its spoiled copy proves nothing"
        failures=$((failures + 1))
        return 1
    fi
}

# Spoil a copy of the database and check it
spoil() {
    local mutation=$1 item=$2
    baseline "$item" || return
    echo "Spoiling: $mutation"
    if ! MUTATION=$mutation GOOD_DB=$good_db BAD_DB=$work/$mutation.odb \
        openroad -exit -no_init scripts/test_check_floorplan.tcl > "$work/$mutation.spoil.log" 2>&1; then
        echo "MISSED $mutation: could not make the spoiled copy (see $work/$mutation.spoil.log)"
        failures=$((failures + 1))
        return
    fi
    run_check "$mutation" FLOORPLAN_DB="$work/$mutation.odb"
    expect_fail "$mutation" "$item"
}

# Spoil a copy of the flow settings and check the good database against it
spoil_setting() {
    local name=$1 item=$2 variable=$3 value=$4
    baseline "$item" || return
    echo "Spoiling: $variable = $value"
    sed "s/^export $variable = .*/export $variable = $value/" "$config" > "$work/$name.mk"
    if ! grep -q "^export $variable = $value\$" "$work/$name.mk"; then
        echo "MISSED $name: $config has no line 'export $variable = ...'"
        failures=$((failures + 1))
        return
    fi
    run_check "$name" FLOORPLAN_DB="$good_db" FLOORPLAN_CONFIG="$work/$name.mk"
    expect_fail "$name" "$item"
}

spoil pin_order pins-order
spoil chain_break chains
spoil high_shape layers
spoil high_wire layers
spoil_setting routing_setting layers MAX_ROUTING_LAYER TopMetal1
if [[ $level == txpwm_tile ]]; then
    spoil extra_cells utilization
else
    spoil rotated_macro orientation
    spoil halo_intrusion keepouts
fi

# A database that cannot be read
echo "Checking a missing database"
run_check missing FLOORPLAN_DB="$work/no_such.odb"
expect_fail missing database

if [[ $failures -ne 0 ]]; then
    echo "Floorplan check test: $failures spoiled inputs not caught"
    exit 1
fi
echo "Floorplan check test: every spoiled input caught"
