#!/usr/bin/env bash
# Flat timing of the top with its tiles

set -u
cd "$(dirname "$0")/.."

# Take the final netlists and parasitics of both levels. @CORNER@ in a SPEF path stands for the Liberty corner
# (slow_1p08V_125C, fast_1p32V_m40C), so that sign-off's parasitics of each corner can be read instead, and
# @MODE@ in the SDC path for the mode.
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/signoff/txpwm/layout/final.v}
export FLAT_TILE_NETLIST=${FLAT_TILE_NETLIST:-build/signoff/txpwm_tile/layout/final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/signoff/txpwm/parasitics/@CORNER@.spef}
export FLAT_TILE_SPEF=${FLAT_TILE_SPEF:-build/signoff/txpwm_tile/parasitics/@CORNER@.spef}
export FLAT_THREADS=${FLAT_THREADS:-3}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
sdc=${FLAT_SDC:-constraints/txpwm_@MODE@.sdc}
output=${FLAT_OUTPUT:-build/flat_timing}
corners=${FLAT_CORNERS:-slow fast}
modes=${FLAT_MODES:-func shift}
time_limit=${FLAT_TIME_LIMIT:-1800}

if [[ ${FLAT_UNANNOTATED_TOP:-0} == 1 ]]; then
    echo "DEVELOPMENT RUN: FLAT_UNANNOTATED_TOP=1 lets the top's nets go unannotated; no sign-off figures"
fi
if ! command -v sta > /dev/null; then
    echo "FAIL: no sta on PATH"
    echo "FLAT TIMING FAIL"
    exit 1
fi

# Run one session a mode and corner, so that no corner's latency leaks into another
failed=0
for mode in $modes; do
    for corner in $corners; do
        folder=$output/${mode}_$corner
        mkdir -p "$folder"
        echo "Running flat timing of $mode at the $corner corner (log in $folder/session.log)"
        started=$SECONDS
        FLAT_CORNER=$corner FLAT_MODE=$mode FLAT_REPORTS=$folder \
            FLAT_SDC=${sdc//@MODE@/$mode} \
            timeout "$time_limit" sta -no_splash -exit scripts/flat_timing.tcl > "$folder/session.log" 2>&1
        status=$?
        grep -E "^(PASS|FAIL|INFO|DEVELOPMENT|  )" "$folder/session.log"
        verdict=$(grep -E "^FLAT TIMING $corner $mode (PASS|FAIL)" "$folder/session.log")
        if [[ -z $verdict ]]; then
            echo "FAIL $corner $mode session: exit $status without a verdict, see $folder/session.log"
            tail -2 "$folder/session.log"
            failed=$((failed + 1))
        elif [[ $status -ne 0 || $verdict != *" PASS "* ]]; then
            echo "$verdict, exit $status"
            failed=$((failed + 1))
        else
            echo "$verdict"
        fi
        echo "Session took $((SECONDS - started)) s"
    done
done

if [[ ${FLAT_UNANNOTATED_TOP:-0} == 1 ]]; then
    echo "DEVELOPMENT RUN: the top's nets may be unannotated"
fi
if [[ $failed -ne 0 ]]; then
    echo "FLAT TIMING FAIL ($failed sessions failed)"
    exit 1
fi
echo "FLAT TIMING PASS"
