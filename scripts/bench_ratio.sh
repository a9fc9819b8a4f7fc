#!/usr/bin/env bash
# Locked bench runs at the timed clock ratio

set -u
cd "$(dirname "$0")/.."

# The design's bench runs the collide run and the reset sweep at 7.407 ns, since at 6.666 ns pclk is almost exactly
# three clk periods and the bench's write alignment waits thousands of cycles for the pclk phase. This check runs
# them at BENCH_RATIO_PERIOD (6.666 ns unless set) and fails while either does not pass.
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

# Run each at the period, side by side
index=0
for run in "${runs[@]}"; do
    # shellcheck disable=SC2086
    "$out/obj/bench" +verilator+seed+1 $run +period_ns=$period > "$out/run$index.log" 2>&1 &
    index=$((index + 1))
done
wait

# Judge each run by the bench's own verdict line
failures=0
index=0
for run in "${runs[@]}"; do
    log=$out/run$index.log
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    first_error=$(grep -m1 '^ERROR' "$log")
    cycles=$(sed -n 's/^run .*: \([0-9]*\) clk cycles$/\1/p' "$log" | tail -1)
    if [[ $verdict == "BENCH PASS" ]]; then
        echo "PASS $run at $period ns: ${cycles:-?} clk cycles"
    else
        echo "FAIL $run at $period ns: ${verdict:-no verdict line}${first_error:+, first $first_error} (see $log)"
        failures=$((failures + 1))
    fi
    index=$((index + 1))
done
if [[ $failures -ne 0 ]]; then
    echo "BENCH RATIO FAIL: $failures of ${#runs[@]} runs at $period ns"
    exit 1
fi
echo "BENCH RATIO PASS: ${#runs[@]} runs at $period ns"
