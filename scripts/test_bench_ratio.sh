#!/usr/bin/env bash
# Bench ratio and watchdog checks against crafted bench logs

set -u
cd "$(dirname "$0")/.."

work=$(realpath -m "${BENCH_TEST_WORK:-build/own_checks/bench_test}")
rm -rf "$work"
mkdir -p "$work/tools"
missed=0

# Stand in a verilator whose bench prints the crafted log of its +test from BENCH_TEST_CASE. A case folder with
# build_fails makes the build fail, and one with status makes the bench exit with that status.
cat > "$work/tools/verilator" <<'EOF'
#!/usr/bin/env bash
while [[ $# -gt 0 ]]; do
    case $1 in
        -Mdir) folder=$2; shift ;;
        -o) name=$2; shift ;;
    esac
    shift
done
if [[ -e $BENCH_TEST_CASE/build_fails ]]; then
    echo "%Error: crafted build failure"
    exit 1
fi
mkdir -p "$folder"
cat > "$folder/$name" <<'BENCH'
#!/usr/bin/env bash
for argument in "$@"; do
    [[ $argument == +test=* ]] && test=${argument#+test=}
done
[[ -e $BENCH_TEST_CASE/$test.log ]] && cat "$BENCH_TEST_CASE/$test.log"
exit "$(cat "$BENCH_TEST_CASE/status" 2> /dev/null || echo 0)"
BENCH
chmod +x "$folder/$name"
EOF
chmod +x "$work/tools/verilator"

# Write the lines that the locked bench prints
header() {
    echo "run $1: clk ${3:-6.666} ns, pclk 20.0 ns from 4.12 ns, seed $2"
    echo "firing $1 0: 2048 channel cycles compared with the bench model, 0 mismatches"
}
finished() {
    header "$1" "$2"
    echo "run $1: 95758 clk cycles"
    echo "BENCH PASS"
    echo "- tb/txpwm_tb.sv:257: Verilog \$finish"
}
watchdog_stop() {
    header "$1" "$2"
    echo "ERROR 1000356.634 ns: watchdog: run still going after 150001 clk cycles"
    echo "BENCH FAIL (1 errors)"
    echo "- tb/txpwm_tb.sv:2932: Verilog \$finish"
}
mismatch() {
    header "$1" "$2"
    echo "ERROR 51234.500 ns: collide MASK: channel 3 cycle F+120 (interval 27): expected 0x1a2b3, got 0x1a2b4 (bench model)"
    echo "run $1: 95758 clk cycles"
    echo "BENCH FAIL (1 errors)"
    echo "- tb/txpwm_tb.sv:257: Verilog \$finish"
}
mismatch_stop() {
    header "$1" "$2"
    echo "ERROR 51234.500 ns: collide MASK: channel 3 cycle F+120 (interval 27): expected 0x1a2b3, got 0x1a2b4 (bench model)"
    echo "ERROR 1000356.634 ns: watchdog: run still going after 150001 clk cycles"
    echo "BENCH FAIL (2 errors)"
}
hidden_stop() {
    header "$1" "$2"
    for index in $(seq 60); do
        echo "ERROR $index.000 ns: collide MASK: channel $index cycle F+120 (interval 27): expected 0x1a2b3, got 0x00000 (bench model)"
    done
    echo "BENCH FAIL (61 errors)"
}
unknown_verdict() {
    header "$1" "$2"
    echo "run $1: 95758 clk cycles"
    echo "BENCH DONE"
}
cut_short() {
    header "$1" "$2"
}
other_period() {
    header "$1" "$2" 7.407
    echo "run $1: 95758 clk cycles"
    echo "BENCH PASS"
}

# Craft a case from the endings of the collide run and the reset sweep
craft() {
    local name=$1 collide=$2 resets=$3
    mkdir -p "$work/$name/logs"
    [[ $collide == none ]] || $collide collide 8 > "$work/$name/logs/collide.log"
    [[ $resets == none ]] || $resets resets 10 > "$work/$name/logs/resets.log"
}

# Run both checks on a case and expect the exit code of each
expect() {
    local name=$1 ratio_wanted=$2 watchdog_wanted=$3
    local ratio watchdog
    echo "Running case $name"
    PATH=$work/tools:$PATH BENCH_TEST_CASE=$work/$name/logs BENCH_RATIO_OUT=$work/$name/out \
        bash scripts/bench_ratio.sh > "$work/$name/ratio.log" 2>&1
    ratio=$?
    [[ -n ${remove_log:-} ]] && rm -f "$work/$name/out/$remove_log"
    BENCH_RATIO_OUT=$work/$name/out bash scripts/bench_watchdog.sh > "$work/$name/watchdog.log" 2>&1
    watchdog=$?
    if [[ $ratio -eq $ratio_wanted && $watchdog -eq $watchdog_wanted ]]; then
        echo "ok     $name: bench_ratio exit $ratio, bench_watchdog exit $watchdog"
    else
        echo "MISSED $name: bench_ratio exit $ratio and bench_watchdog exit $watchdog, not $ratio_wanted and $watchdog_wanted (see $work/$name)"
        missed=$((missed + 1))
    fi
    grep -hE '^FAIL' "$work/$name/ratio.log" "$work/$name/watchdog.log" | sed 's/^/         /' | cut -c1-170
}

# Pass both, and let the watchdog check alone miss on a stop without another error
craft finished finished finished
expect finished 0 0
craft one_stop watchdog_stop finished
expect one_stop 0 3
craft two_stops watchdog_stop watchdog_stop
expect two_stops 0 3

# Fail the ratio check on a compare error, with or without a stop
craft mismatch mismatch finished
expect mismatch 1 0
craft mismatch_stop mismatch_stop finished
expect mismatch_stop 1 3

# Fail both on what neither can read
craft hidden_stop hidden_stop finished
expect hidden_stop 1 1
craft unknown_verdict unknown_verdict finished
expect unknown_verdict 1 1
craft cut_short finished cut_short
expect cut_short 1 1
craft no_output finished none
expect no_output 1 1
craft other_period other_period finished
expect other_period 1 1

# Fail the ratio check on a bench that exits with an error
craft crash finished finished
echo 134 > "$work/crash/logs/status"
expect crash 1 0

# Fail both when the bench does not build, and the watchdog check when a log is gone
craft no_build finished finished
touch "$work/no_build/logs/build_fails"
expect no_build 1 1
craft no_log watchdog_stop watchdog_stop
remove_log=run1.log expect no_log 0 1

if [[ $missed -ne 0 ]]; then
    echo "Bench ratio test: $missed cases missed"
    exit 1
fi
echo "Bench ratio test: every case caught"
