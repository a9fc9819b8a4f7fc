#!/usr/bin/env bash
# Locked bench runs at the timed clock ratio within their watchdog

set -u
cd "$(dirname "$0")/.."

# Read the runs of scripts/bench_ratio.sh, which must have run first with the same BENCH_RATIO_OUT and period
period=${BENCH_RATIO_PERIOD:-6.666}
out=${BENCH_RATIO_OUT:-build/bench_ratio}

fail() {
    echo "FAIL: $*"
    echo "BENCH WATCHDOG FAIL: not judged"
    exit 1
}

[[ -s $out/runs.txt ]] || fail "no run list $out/runs.txt; scripts/bench_ratio.sh writes it"
mapfile -t runs < "$out/runs.txt"

# Tell each run's end: the cycle count that the bench prints when it finishes, or the watchdog's error line
header="^run [^:]*: clk $(printf %.3f "$period") ns, "
watchdog='^ERROR [0-9.]+ ns: watchdog: run still going after [0-9]+ clk cycles$'
stops=0
index=0
for run in "${runs[@]}"; do
    log=$out/run$index.log
    [[ -s $log ]] || fail "no log $log of $run"
    grep -qE "$header" "$log" || fail "$log has no line 'run NAME: clk $(printf %.3f "$period") ns'"
    verdicts=$(grep -c '^BENCH ' "$log")
    [[ $verdicts -eq 1 ]] || fail "$log has $verdicts BENCH lines, not one"
    verdict=$(grep -m1 '^BENCH ' "$log")
    [[ $verdict =~ ^BENCH\ (PASS|FAIL\ \([0-9]+\ errors\))$ ]] || fail "$log ends with '$verdict', which is no verdict of the bench"
    counts=$(grep -cE '^run [^:]*: [0-9]+ clk cycles$' "$log")
    [[ $counts -le 1 ]] || fail "$log has $counts cycle counts, where a run prints at most one"
    cycles=$(sed -n 's/^run [^:]*: \([0-9][0-9]*\) clk cycles$/\1/p' "$log")
    stop=$(grep -E "$watchdog" "$log")
    if [[ -n $cycles && -z $stop ]]; then
        echo "PASS $run at $period ns: finished in $cycles clk cycles"
    elif [[ -z $cycles && -n $stop && $verdict == "BENCH FAIL"* ]]; then
        echo "FAIL $run at $period ns: ${stop#*: }"
        stops=$((stops + 1))
    else
        fail "$log ends as neither a finished run nor a watchdog stop (cycle count '$cycles', watchdog line '$stop', '$verdict')"
    fi
    index=$((index + 1))
done

# Exit 3 when the runs were read and some stopped at the watchdog, which signoff/pending may leave open
if [[ $stops -ne 0 ]]; then
    echo "BENCH WATCHDOG FAIL: $stops of ${#runs[@]} runs at $period ns stopped at their watchdog"
    exit 3
fi
echo "BENCH WATCHDOG PASS: ${#runs[@]} runs at $period ns finished within their watchdog"
