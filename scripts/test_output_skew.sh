#!/usr/bin/env bash
# Output skew check against spoiled inputs

set -u
cd "$(dirname "$0")/.."

# Take the routed top and its parasitics; a second argument of none takes placement estimates
good_db=${1:-build/txpwm/6_final.odb}
good_spef=${2:-build/txpwm/6_final_@CORNER@.spef}
work=build/own_checks/skew_test
mkdir -p "$work"
export NUM_CORES=${NUM_CORES:-3}
failures=0

# Take the parasitics of each corner, @CORNER@ standing for its name
spef_files=()
if [[ $good_spef != none ]]; then
    for corner in slow typ fast; do
        spef_files+=("${good_spef//@CORNER@/$corner}")
    done
fi
for file in "$good_db" "${spef_files[@]}"; do
    if [[ ! -f $file ]]; then
        echo "FAIL: no file $file"
        exit 1
    fi
done

# Work on copies, since the flow may rewrite them meanwhile
cp "$good_db" "$work/good.odb"
spef=none
if [[ $good_spef != none ]]; then
    for corner in slow typ fast; do
        cp "${good_spef//@CORNER@/$corner}" "$work/good_$corner.spef"
    done
    spef=$work/good_@CORNER@.spef
fi

# Run the three corners; keep the output and exit code
run_check() {
    local name=$1
    shift
    env SKEW_DB="$work/good.odb" SKEW_SPEF="$spef" "$@" scripts/output_skew.sh > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}

# Expect a non-zero exit and a FAIL line that matches a pattern at every corner
expect_fail() {
    local name=$1 pattern=$2
    local rc corner missed=0
    rc=$(cat "$work/$name.rc")
    for corner in slow typ fast; do
        if ! grep -qE "^FAIL $pattern" <(sed -n "/^Checking output skew at the $corner corner/,/^Output skew check at $corner/p" "$work/$name.log"); then
            missed=1
        fi
    done
    if [[ $rc -ne 0 && $missed -eq 0 ]]; then
        grep -E "^FAIL $pattern" "$work/$name.log" | cut -c1-170 | sed "s/^/ok     $name: /"
    else
        echo "MISSED $name: exit $rc, no line 'FAIL $pattern' at every corner (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

echo "Checking $good_db with parasitics $good_spef"
run_check good
grep -E "^(PASS|FAIL) |^Output skew" "$work/good.log"
if [[ $(cat "$work/good.rc") -ne 0 ]]; then
    echo "MISSED good: the unspoiled input fails, so the spoiled copies prove nothing"
    failures=$((failures + 1))
fi

# Delay the clock of channel 9's output registers by 1 ns: by its gate's clock arc where the clock is
# propagated, and by a latency on one register's clock pin where it is ideal
echo "Spoiling: 1 ns more clock latency in channel 9"
cp constraints/txpwm_func.sdc "$work/late_channel.sdc"
cat >> "$work/late_channel.sdc" <<'SDC'
set_assigned_delay -cell -from [get_pins {u_output_bank.g_channel[9].u_gate.u_cell/CLK}] -to [get_pins {u_output_bank.g_channel[9].u_gate.u_cell/GCLK}] 1.0
set_clock_latency 1.0 [get_pins -of_objects [get_cells {u_output_bank.g_channel[9].code_q[0]*}] -filter "name == CLK"]
SDC
run_check late_channel SKEW_SDC="$work/late_channel.sdc"
expect_fail late_channel "skew-late: .*channel 9 bit"

# Leave out the parasitics
echo "Checking without the parasitics file"
run_check no_spef SKEW_SPEF="$work/no_such.spef"
expect_fail no_spef "database: .*no parasitics"

if [[ $failures -ne 0 ]]; then
    echo "Output skew test: $failures spoiled inputs not caught"
    exit 1
fi
echo "Output skew test: every spoiled input caught"
