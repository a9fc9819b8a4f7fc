#!/usr/bin/env bash
# Latency check against spoiled netlists

set -u
cd "$(dirname "$0")/.."

# Take the final netlists of both levels and the tile's abstract; each spoiled copy must fail its own way
top_netlist=${1:-build/txpwm/6_final.v}
tile_netlist=${2:-build/txpwm_tile/6_final.v}
tile_lef=${3:-build/txpwm_tile/abstract/txpwm_tile.lef}
work=build/own_checks/latency_test
mkdir -p "$work"
export NUM_CORES=${NUM_CORES:-3}
failures=0

for file in "$top_netlist" "$tile_netlist" "$tile_lef"; do
    if [[ ! -f $file ]]; then
        echo "FAIL: no file $file"
        exit 1
    fi
done

# Work on copies, since the flow may rewrite its netlists meanwhile
cp "$top_netlist" "$work/top.v"
cp "$tile_netlist" "$work/tile.v"
cp "$tile_lef" "$work/tile.lef"

# Run the check on a pair of netlists; keep its output and exit code
run_check() {
    local name=$1 top=$2 tile=$3
    LATENCY_TOP_NETLIST=$top LATENCY_TILE_NETLIST=$tile openroad -exit -no_init scripts/latency.tcl > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}

# Expect a non-zero exit and a FAIL line that matches a pattern
expect_fail() {
    local name=$1 pattern=$2
    local rc
    rc=$(cat "$work/$name.rc")
    if [[ $rc -ne 0 ]] && grep -qE "^FAIL $pattern" "$work/$name.log"; then
        grep -E "^FAIL " "$work/$name.log" | cut -c1-170 | sed "s/^/ok     $name: /"
    else
        echo "MISSED $name: exit $rc, no line 'FAIL $pattern' (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# Make a spoiled copy of one netlist
spoil() {
    local name=$1 kind=$2 level=$3 input=$4 target=$5
    echo "Spoiling: $kind at $target in the $level netlist"
    if ! SPOIL_KIND=$kind SPOIL_LEVEL=$level SPOIL_INPUT=$input SPOIL_OUTPUT=$work/$name.v SPOIL_TARGET=$target \
        SPOIL_TILE_LEF=$work/tile.lef openroad -exit -no_init scripts/test_spoil.tcl > "$work/$name.spoil.log" 2>&1 \
        || [[ ! -s $work/$name.v ]]; then
        echo "MISSED $name: could not make the spoiled copy (see $work/$name.spoil.log)"
        failures=$((failures + 1))
        return 1
    fi
}

# Check the unspoiled netlists first, so that each caught failure is the spoiling's own
echo "Checking $top_netlist with $tile_netlist"
run_check good "$work/top.v" "$work/tile.v"
grep -E "^(PASS|FAIL) |^Latency check" "$work/good.log"
if [[ $(cat "$work/good.rc") -ne 0 ]]; then
    echo "MISSED good: the unspoiled netlists fail, so the spoiled copies prove nothing"
    failures=$((failures + 1))
fi

# Add a stage in front of one tile output register: channels 1, 9, 17 and 25 grow by one edge in bit 4
if spoil tile_added add-register txpwm_tile "$work/tile.v" 'g_lane[0].u_lane.u_select.g_channel[1].channel_code[4]'; then
    run_check tile_added "$work/top.v" "$work/tile_added.v"
    expect_fail tile_added "channels: .*channel 1 bit 4 loads 11 edges"
fi

# Take out one point register of lane 1: bits of channels 4 to 7 in each tile load one edge early
if spoil tile_removed bypass-register txpwm_tile "$work/tile.v" 'g_lane[1].u_lane.u_scale.point[7]'; then
    run_check tile_removed "$work/top.v" "$work/tile_removed.v"
    expect_fail tile_removed "channels: .*channel [4-7] bit [0-9]+ loads (9 edges|by paths of 9 and 10 edges)"
fi

# Add a stage in front of one block output register of channel 5 alone
if spoil top_added add-register txpwm "$work/top.v" 'u_output_bank.g_channel[5].code_q[2]'; then
    run_check top_added "$work/top_added.v" "$work/tile.v"
    expect_fail top_added "channels: .*channel 5 bit 2 loads 11 edges"
fi

# Take out the output bank's slot select register of slot 1: its gates open one edge early
if spoil top_select bypass-register txpwm "$work/top.v" 'u_output_bank.select_q[1]'; then
    run_check top_select "$work/top_select.v" "$work/tile.v"
    expect_fail top_select "gates: .*enable 8, registers 10"
fi

# Leave out the tile netlist
echo "Checking without the tile netlist"
run_check missing "$work/top.v" "$work/no_such_tile.v"
expect_fail missing "netlists:"

if [[ $failures -ne 0 ]]; then
    echo "Latency test: $failures spoiled inputs not caught"
    exit 1
fi
echo "Latency test: every spoiled input caught"
