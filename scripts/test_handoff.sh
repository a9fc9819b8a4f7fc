#!/usr/bin/env bash
# Hand-off scripts against spoiled inputs

set -u
cd "$(dirname "$0")/.."

# Good inputs as the scripts take them; each spoiled copy below must fail its own way
build=${HANDOFF_BUILD:-build}
signoff=${HANDOFF_SIGNOFF:-$build/signoff}
views=${HANDOFF_OUT:-$build/handoff}
work=${HANDOFF_TEST_WORK:-build/handoff_test}
rm -rf "$work"
mkdir -p "$work"
failures=0

for file in "$build/txpwm/6_final.gds" "$signoff/txpwm/report.json" "$views/txpwm_tile/manifest.txt" \
    "$views/txpwm/manifest.txt"; do
    if [[ ! -s $file ]]; then
        echo "FAIL: no input $file; run scripts/handoff.sh first"
        exit 1
    fi
done

# Run a script with settings; keep its output and exit code
run_case() {
    local name=$1 script=$2
    shift 2
    echo "Running case $name"
    env "$@" bash "$script" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}

# Expect a non-zero exit, the script's final FAIL line and a line that matches a pattern
expect_fail() {
    local name=$1 verdict=$2 pattern=$3
    local rc
    rc=$(cat "$work/$name.rc")
    if [[ $rc -ne 0 ]] && grep -q "^$verdict FAIL" "$work/$name.log" && grep -qE "$pattern" "$work/$name.log"; then
        echo "ok     $name: $(grep -E "$pattern" "$work/$name.log" | head -1 | cut -c1-150)"
    else
        echo "MISSED $name: exit $rc, no line '$pattern' (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# Link a copy of a folder file by file, so that one file can be swapped without touching the original
link_copy() {
    mkdir -p "$(dirname "$2")"
    cp -rs "$(realpath "$1")" "$2"
}

# Hand off the good build. It must pass, or every spoiled build below would be refused for that alone.
run_case good_build scripts/handoff.sh HANDOFF_BUILD="$build" HANDOFF_SIGNOFF="$signoff" \
    HANDOFF_OUT="$work/good_build/handoff" HANDOFF_WORK="$work/good_build/handoff_work"
if [[ $(cat "$work/good_build.rc") -eq 0 ]] && grep -q "^HANDOFF PASS" "$work/good_build.log"; then
    echo "ok     good_build: $(grep -c '^PASS' "$work/good_build.log") items passed"
else
    echo "FAIL: scripts/handoff.sh refuses the good build, so no spoiled build can be judged (see $work/good_build.log):"
    grep -E "^(FAIL|HANDOFF FAIL)" "$work/good_build.log" | cut -c1-300
    exit 1
fi

# Hand off an empty build
mkdir -p "$work/empty"
run_case empty_build scripts/handoff.sh HANDOFF_BUILD="$work/empty" HANDOFF_OUT="$work/empty/handoff" \
    HANDOFF_WORK="$work/empty/handoff_work"
expect_fail empty_build HANDOFF "^  $work/empty/txpwm_tile/6_final_slow.spef$"

# Link a copy of the build with one file swapped for another, and hand it off
spoiled_build() {
    local name=$1 file=$2 replacement=$3 level
    for level in txpwm_tile txpwm; do
        link_copy "$build/$level" "$work/$name/$level"
    done
    ln -sf "$(realpath "$build/$replacement")" "$work/$name/$file"
    run_case "$name" scripts/handoff.sh HANDOFF_BUILD="$work/$name" HANDOFF_SIGNOFF="$signoff" \
        HANDOFF_OUT="$work/$name/handoff" HANDOFF_WORK="$work/$name/handoff_work"
}

# Give the tile's typical parasitics as its slow ones
spoiled_build typ_as_slow txpwm_tile/6_final_slow.spef txpwm_tile/6_final_typ.spef
expect_fail typ_as_slow HANDOFF "^FAIL spef-txpwm_tile-slow: .* has \*C_UNIT '1(\.0)? PF', not 1.12 PF"

# Hand off a top layout that sign-off never saw
spoiled_build other_gds txpwm/6_final.gds txpwm_tile/6_final.gds
expect_fail other_gds HANDOFF "^FAIL txpwm: .*other_gds/txpwm/6_final.gds is not the file that sign-off read"

# Give the tile's slow parasitics as the top's
spoiled_build top_tile_spef txpwm/6_final_slow.spef txpwm_tile/6_final_slow.spef
expect_fail top_tile_spef HANDOFF "^FAIL spef-txpwm-slow: .* is of design 'txpwm_tile', not txpwm"

# Hand off the top with the tile's sign-off run in place of its own
link_copy "$signoff" "$work/tile_run/signoff"
rm -r "$work/tile_run/signoff/txpwm"
link_copy "$signoff/txpwm_tile" "$work/tile_run/signoff/txpwm"
run_case tile_run scripts/handoff.sh HANDOFF_BUILD="$build" HANDOFF_SIGNOFF="$work/tile_run/signoff" \
    HANDOFF_OUT="$work/tile_run/handoff" HANDOFF_WORK="$work/tile_run/handoff_work"
expect_fail tile_run HANDOFF "^FAIL txpwm: run of txpwm_tile, not of txpwm; sign-off did not read build/txpwm/6_final.gds"

# Let an own check of the top alone fail in the sign-off summary
link_copy "$signoff" "$work/top_check/signoff"
rm "$work/top_check/signoff/summary.txt"
sed 's/^PASS latency /FAIL latency /; s/^SIGN-OFF PASS$/SIGN-OFF FAIL: 1 checks failed/' "$signoff/summary.txt" \
    > "$work/top_check/signoff/summary.txt"
run_case top_check scripts/handoff.sh HANDOFF_BUILD="$build" HANDOFF_SIGNOFF="$work/top_check/signoff" \
    HANDOFF_OUT="$work/top_check/handoff" HANDOFF_WORK="$work/top_check/handoff_work"
expect_fail top_check HANDOFF "^FAIL own-latency: "

# Leave an own check of the top open that signoff/pending does not list
link_copy "$signoff" "$work/unlisted_own/signoff"
rm "$work/unlisted_own/signoff/summary.txt"
sed 's/^PASS latency /OPEN latency /' "$signoff/summary.txt" > "$work/unlisted_own/signoff/summary.txt"
run_case unlisted_own scripts/handoff.sh HANDOFF_BUILD="$build" HANDOFF_SIGNOFF="$work/unlisted_own/signoff" \
    HANDOFF_OUT="$work/unlisted_own/handoff" HANDOFF_WORK="$work/unlisted_own/handoff_work"
expect_fail unlisted_own HANDOFF "^FAIL own-latency: .* leaves latency open, which signoff/pending does not list"

# Let a check that signoff/pending lists fail; its row must not go out as an open item
link_copy "$signoff" "$work/listed_fail/signoff"
rm "$work/listed_fail/signoff/summary.txt"
sed -E 's/^(PASS|OPEN) tile_utilization /FAIL tile_utilization /' "$signoff/summary.txt" \
    > "$work/listed_fail/signoff/summary.txt"
run_case listed_fail scripts/handoff.sh HANDOFF_BUILD="$build" HANDOFF_SIGNOFF="$work/listed_fail/signoff" \
    HANDOFF_OUT="$work/listed_fail/handoff" HANDOFF_WORK="$work/listed_fail/handoff_work"
expect_fail listed_fail HANDOFF "^FAIL own-tile_utilization: .* does not pass tile_utilization"
if [[ -n $(find "$work/listed_fail/handoff" -name open_items.txt 2> /dev/null) ]]; then
    echo "MISSED listed_fail: an open_items.txt was written (see $work/listed_fail/handoff)"
    failures=$((failures + 1))
fi

# Give the same listed check a failed verdict beside its open or passed one
link_copy "$signoff" "$work/listed_twice/signoff"
rm "$work/listed_twice/signoff/summary.txt"
sed -E '/^(PASS|OPEN) tile_utilization /{p;s/^(PASS|OPEN) /FAIL /}' "$signoff/summary.txt" \
    > "$work/listed_twice/signoff/summary.txt"
run_case listed_twice scripts/handoff.sh HANDOFF_BUILD="$build" HANDOFF_SIGNOFF="$work/listed_twice/signoff" \
    HANDOFF_OUT="$work/listed_twice/handoff" HANDOFF_WORK="$work/listed_twice/handoff_work"
expect_fail listed_twice HANDOFF "^FAIL own-tile_utilization: .* has 2 verdict lines of tile_utilization, not one"

# Leave the top open on a goal that the pending list does not name
link_copy "$signoff" "$work/unlisted_open/signoff"
rm "$work/unlisted_open/signoff/txpwm/report.json"
python3 - "$signoff/txpwm/report.json" "$work/unlisted_open/signoff/txpwm/report.json" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
goals = report["checks"]["goals"]
goals["status"] = "open"
goals["items"][0]["status"] = "fail"
for item in goals["items"]:
    item.pop("pending", None)
report["verdict"] = "OPEN"
json.dump(report, open(sys.argv[2], "w"))
EOF
run_case unlisted_open scripts/handoff.sh HANDOFF_BUILD="$build" HANDOFF_SIGNOFF="$work/unlisted_open/signoff" \
    HANDOFF_OUT="$work/unlisted_open/handoff" HANDOFF_WORK="$work/unlisted_open/handoff_work"
expect_fail unlisted_open HANDOFF "^FAIL txpwm: .*checks not passed: \\['goals'\\]"

# Let sign-off have timed the tile's slow corner with the typical corner's reference register
link_copy "$signoff" "$work/other_reference/signoff"
timing=$work/other_reference/signoff/txpwm_tile/timing/func
ln -sf "$(realpath "$timing/typ_1p20V_25C/effective.sdc")" "$timing/slow_1p08V_125C/effective.sdc"
run_case other_reference scripts/handoff.sh HANDOFF_BUILD="$build" HANDOFF_SIGNOFF="$work/other_reference/signoff" \
    HANDOFF_OUT="$work/other_reference/handoff" HANDOFF_WORK="$work/other_reference/handoff_work"
expect_fail other_reference HANDOFF "^FAIL read-txpwm_tile_func_slow: .* sets other constraints than sign-off timed"

# Time the good tile views; they must pass
run_case good_tile scripts/handoff_timing.sh HANDOFF_OUT="$views" HANDOFF_SIGNOFF="$signoff" \
    HANDOFF_TIMING_WORK="$work/good_tile/handoff_timing" HANDOFF_TIMING_LEVELS=txpwm_tile
if [[ $(cat "$work/good_tile.rc") -eq 0 ]] && grep -q "^HANDOFF TIMING PASS" "$work/good_tile.log"; then
    echo "ok     good_tile: $(grep -c '^PASS' "$work/good_tile.log") items passed"
else
    echo "MISSED good_tile: the good tile views failed (see $work/good_tile.log)"
    failures=$((failures + 1))
fi

# Time the good views of the top; they must pass
run_case good_top scripts/handoff_timing.sh HANDOFF_OUT="$views" HANDOFF_SIGNOFF="$signoff" \
    HANDOFF_TIMING_WORK="$work/good_top/handoff_timing" HANDOFF_TIMING_LEVELS=txpwm
if [[ $(cat "$work/good_top.rc") -eq 0 ]] && grep -q "^HANDOFF TIMING PASS" "$work/good_top.log"; then
    echo "ok     good_top: $(grep -c '^PASS' "$work/good_top.log") items passed"
else
    echo "MISSED good_top: the good views of the top failed (see $work/good_top.log)"
    failures=$((failures + 1))
fi

# Hand the top's timing over with the tile's sign-off reports as reference
link_copy "$signoff" "$work/top_reference/signoff"
rm -r "$work/top_reference/signoff/txpwm/timing"
link_copy "$signoff/txpwm_tile/timing" "$work/top_reference/signoff/txpwm/timing"
run_case top_reference scripts/handoff_timing.sh HANDOFF_OUT="$views" HANDOFF_SIGNOFF="$work/top_reference/signoff" \
    HANDOFF_TIMING_WORK="$work/top_reference/handoff_timing" HANDOFF_TIMING_LEVELS=txpwm
expect_fail top_reference "HANDOFF TIMING" "^FAIL txpwm func slow_1p08V_125C setup"

# Hand the committed SDC over in place of the export
link_copy "$views/txpwm_tile" "$work/committed_sdc/txpwm_tile"
ln -sf "$(realpath constraints/txpwm_tile_func.sdc)" "$work/committed_sdc/txpwm_tile/txpwm_tile_func_slow.sdc"
run_case committed_sdc scripts/handoff_timing.sh HANDOFF_OUT="$work/committed_sdc" HANDOFF_SIGNOFF="$signoff" \
    HANDOFF_TIMING_WORK="$work/committed_sdc/handoff_timing" HANDOFF_TIMING_LEVELS=txpwm_tile
expect_fail committed_sdc "HANDOFF TIMING" "^FAIL sdc-txpwm_tile_func_slow: .* still needs this machine's files"

# Drop the reference pins, so the port budgets count from the clock port instead of the registers
link_copy "$views/txpwm_tile" "$work/no_reference/txpwm_tile"
rm "$work/no_reference/txpwm_tile/txpwm_tile_func_fast.sdc"
sed 's/ -reference_pin \[get_pins {[^}]*}\]//' "$views/txpwm_tile/txpwm_tile_func_fast.sdc" \
    > "$work/no_reference/txpwm_tile/txpwm_tile_func_fast.sdc"
run_case no_reference scripts/handoff_timing.sh HANDOFF_OUT="$work/no_reference" HANDOFF_SIGNOFF="$signoff" \
    HANDOFF_TIMING_WORK="$work/no_reference/handoff_timing" HANDOFF_TIMING_LEVELS=txpwm_tile
expect_fail no_reference "HANDOFF TIMING" "^FAIL txpwm_tile func fast_1p32V_m40C hold"

# Give the tile's typical parasitics as its slow ones
link_copy "$views/txpwm_tile" "$work/typ_spef/txpwm_tile"
ln -sf "$(realpath "$views/txpwm_tile/txpwm_tile_typ.spef")" "$work/typ_spef/txpwm_tile/txpwm_tile_slow.spef"
run_case typ_spef scripts/handoff_timing.sh HANDOFF_OUT="$work/typ_spef" HANDOFF_SIGNOFF="$signoff" \
    HANDOFF_TIMING_WORK="$work/typ_spef/handoff_timing" HANDOFF_TIMING_LEVELS=txpwm_tile
expect_fail typ_spef "HANDOFF TIMING" "^FAIL txpwm_tile (func|shift) slow_1p08V_125C setup"

if [[ $failures -ne 0 ]]; then
    echo "Hand-off test: $failures expectations missed"
    exit 1
fi
echo "Hand-off test: every spoiled input caught"
