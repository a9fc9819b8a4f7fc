#!/usr/bin/env bash
# Locked bench runs at the timed clock ratio

set -u
cd "$(dirname "$0")/.."

# The design's bench runs the collide run and the reset sweep at 7.407 ns, since at 6.666 ns pclk is almost exactly
# three clk periods and the bench's write alignment waits thousands of cycles for the pclk phase. This check runs
# them at BENCH_RATIO_PERIOD (6.666 ns unless set) and fails on any error of either but a stop at the watchdog,
# which scripts/bench_watchdog.sh judges from the same logs.
period=${BENCH_RATIO_PERIOD:-6.666}
out=${BENCH_RATIO_OUT:-build/bench_ratio}
runs=("+test=collide +seed=8" "+test=resets +part=sweep +seed=10")
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_files=("$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v")

fail() {
    echo "FAIL: $*"
    echo "BENCH RATIO FAIL"
    exit 1
}

# Build the locked bench on the design's RTL
for file in "${sram_files[@]}"; do
    [[ -f $file ]] || fail "no SRAM model $file"
done
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') || \
    fail "cannot read the RTL files of design.json"
rm -rf "$out"
mkdir -p "$out"
echo "Building the locked bench in $out"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module txpwm_tb -Mdir "$out/obj" -o bench -Irtl -Itb "${sram_files[@]}" tb/models/sg13g2_slgcp_1.sv "${rtl[@]}" tb/txpwm_tb.sv \
    > "$out/build.log" 2>&1 || fail "the bench does not build (see $out/build.log)"

# Run each at the period, side by side, and list the runs for the watchdog check
printf '%s\n' "${runs[@]}" > "$out/runs.txt"
pids=()
index=0
for run in "${runs[@]}"; do
    # shellcheck disable=SC2086
    "$out/obj/bench" +verilator+seed+1 $run +period_ns=$period > "$out/run$index.log" 2>&1 &
    pids+=($!)
    index=$((index + 1))
done
statuses=()
for pid in "${pids[@]}"; do
    wait "$pid"
    statuses+=($?)
done

# Judge each run by the bench's own lines
# A watchdog stop counts one error and prints no cycle count, so a run with any other error fails here even when
# the watchdog stopped it too.
header="^run [^:]*: clk $(printf %.3f "$period") ns, "
watchdog='^ERROR [0-9.]+ ns: watchdog: run still going after [0-9]+ clk cycles$'
failures=0
stops=0
index=0
for run in "${runs[@]}"; do
    log=$out/run$index.log
    verdicts=$(grep -c '^BENCH ' "$log")
    verdict=$(grep -m1 '^BENCH ' "$log")
    errors=$(grep -c '^ERROR ' "$log")
    first_error=$(grep -m1 '^ERROR ' "$log")
    cycles=$(sed -n 's/^run [^:]*: \([0-9][0-9]*\) clk cycles$/\1/p' "$log" | tail -1)
    if [[ ${statuses[index]} -ne 0 ]]; then
        echo "FAIL $run at $period ns: the bench exited with ${statuses[index]}${first_error:+, first $first_error} (see $log)"
        failures=$((failures + 1))
    elif ! grep -qE "$header" "$log"; then
        echo "FAIL $run at $period ns: no line 'run NAME: clk $(printf %.3f "$period") ns' (see $log)"
        failures=$((failures + 1))
    elif [[ $verdicts -ne 1 ]]; then
        echo "FAIL $run at $period ns: $verdicts BENCH lines, not one${first_error:+, first $first_error} (see $log)"
        failures=$((failures + 1))
    elif [[ $verdict == "BENCH PASS" && $errors -eq 0 && -n $cycles ]]; then
        echo "PASS $run at $period ns: $cycles clk cycles"
    elif [[ $verdict == "BENCH FAIL (1 errors)" && $errors -eq 1 && -z $cycles ]] && grep -qE "$watchdog" "$log"; then
        echo "PASS $run at $period ns: no error before the watchdog stop, which scripts/bench_watchdog.sh judges"
        stops=$((stops + 1))
    else
        echo "FAIL $run at $period ns: $verdict with $errors ERROR lines${cycles:+ after $cycles clk cycles}${first_error:+, first $first_error} (see $log)"
        failures=$((failures + 1))
    fi
    index=$((index + 1))
done
if [[ $failures -ne 0 ]]; then
    echo "BENCH RATIO FAIL: $failures of ${#runs[@]} runs at $period ns"
    exit 1
fi
echo "BENCH RATIO PASS: ${#runs[@]} runs at $period ns without an error, $stops of them stopped at their watchdog"
