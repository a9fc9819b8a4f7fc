#!/bin/bash
# Whole sign-off of both levels
set -uo pipefail

cores="${NUM_CORES:-8}"
out=build/signoff
summary="$out/summary.txt"
failures=0
open_items=0

# Run one check, keep its log and record its verdict
# An own check exits 0 when it passes. A check of a single item exits 3 when it ran and only that item missed its
# limit, and that exit alone leaves the sign-off open, where signoff/pending has a row under the check's name; any
# other exit fails. Exit 2 is avoided, because bash and the signoff command give it for errors of their own.
run_check() {
  local name=$1
  shift
  echo "== $name"
  local start=$(date +%s)
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -5 "$out/$name.log"
  local verdict=PASS
  if [[ $status -eq 3 ]] && grep -q "^$name[[:space:]]" signoff/pending; then
    verdict=OPEN
    open_items=$((open_items + 1))
  elif [[ $status -ne 0 ]]; then
    verdict=FAIL
    failures=$((failures + 1))
  fi
  echo "$verdict $name ($(( $(date +%s) - start )) s, log $out/$name.log)" | tee -a "$summary"
}

# Stop here when sourced, so that a test can call run_check alone
[[ ${BASH_SOURCE[0]} == "$0" ]] || return 0
mkdir -p "$out"
: > "$summary"

# Run the signoff command at each level, the tile first, since the top's levels check reads the tile's run.
# SIGNOFF_RECORD=1 renews runs/signoff.csv after a change that moves the main figures, and SIGNOFF_RELEASE=1
# applies the release bars.
options=()
if [[ ${SIGNOFF_RECORD:-0} == 1 ]]; then
  options+=(--record)
fi
if [[ ${SIGNOFF_RELEASE:-0} == 1 ]]; then
  options+=(--release)
fi
run_signoff() {
  local level=$1
  run_check "signoff_$level" signoff run signoff/$level.toml --out "$out/$level" -j "$cores" "${options[@]}"
  local verdict=$(grep -h '^SIGNOFF' "$out/signoff_$level.log" | tail -1)
  echo "signoff_$level: ${verdict:-no SIGNOFF line}" | tee -a "$summary"
  # An open level has failed only on items that signoff/pending lists; it is not signed off
  if [[ $verdict == "SIGNOFF OPEN"* ]]; then
    echo "OPEN signoff_$level: the items of signoff/pending are open" | tee -a "$summary"
    open_items=$((open_items + 1))
  elif [[ $verdict != "SIGNOFF PASS"* ]] && ! grep -q "^FAIL signoff_$level" "$summary"; then
    echo "FAIL signoff_$level: no SIGNOFF PASS line" | tee -a "$summary"
    failures=$((failures + 1))
  fi
}
for level in txpwm_tile txpwm; do
  run_signoff $level
done

# Run the own checks of targets that the command does not measure
for level in txpwm_tile txpwm; do
  run_check "stage_balance_$level" env STAGE_DB=build/$level/6_final.odb STAGE_SPEF=build/$level/6_final_slow.spef \
    NUM_CORES="$cores" openroad -exit -no_init scripts/stage_balance.tcl
done

run_check latency env NUM_CORES="$cores" openroad -exit -no_init scripts/latency.tcl
run_check routed_fanout env NUM_CORES="$cores" openroad -exit -no_init scripts/routed_fanout.tcl
run_check output_skew env NUM_CORES="$cores" bash scripts/output_skew.sh
run_check tile_utilization env NUM_CORES="$cores" openroad -exit -no_init scripts/tile_utilization.tcl
run_check outline env NUM_CORES="$cores" openroad -exit -no_init scripts/outline.tcl
# Time the levels flat on sign-off's own netlists and parasitics of each corner
run_check flat_timing env FLAT_TOP_NETLIST=$out/txpwm/layout/final.v FLAT_TILE_NETLIST=$out/txpwm_tile/layout/final.v \
  FLAT_TOP_SPEF=$out/txpwm/parasitics/@CORNER@.spef FLAT_TILE_SPEF=$out/txpwm_tile/parasitics/@CORNER@.spef \
  FLAT_OUTPUT=$out/flat_timing bash scripts/flat_timing.sh
# Renew the worst path excerpts of both levels in runs/paths, named after the run that SIGNOFF_RUN gives
run_check worst_paths env PATHS_RUN="${SIGNOFF_RUN:-unnamed}" bash scripts/worst_paths.sh
# Hold the top's clk insertion to its limits at the slow corner: the mean over the top's registers and the
# spread of the tile clk pins
run_check insertion_delay env INSERTION_CORNER=slow INSERTION_TILE=view INSERTION_MEAN_MAX=2.20 \
  INSERTION_TILE_PIN_SPREAD=0.05 NUM_CORES="$cores" sta -no_splash -exit scripts/insertion_delay.tcl
run_check scan_flush bash scripts/scan_flush.sh
# Run the locked bench's collide run and reset sweep at the timed clk period, then judge from their logs whether
# they finished within the watchdog
run_check bench_ratio bash scripts/bench_ratio.sh
run_check bench_watchdog bash scripts/bench_watchdog.sh
run_check reset_xcheck bash scripts/reset_xcheck.sh

# Write the verdict last into the summary too
echo "== summary"
if [[ $failures -ne 0 ]]; then
  echo "SIGN-OFF FAIL: $failures checks failed" >> "$summary"
elif [[ $open_items -ne 0 ]]; then
  echo "SIGN-OFF OPEN: $open_items levels or own checks with open items in signoff/pending" >> "$summary"
else
  echo "SIGN-OFF PASS" >> "$summary"
fi
cat "$summary"
[[ $failures -eq 0 ]]
