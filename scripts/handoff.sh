#!/usr/bin/env bash
# Hand-off views of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

build=${HANDOFF_BUILD:-build}
signoff=${HANDOFF_SIGNOFF:-$build/signoff}
out=${HANDOFF_OUT:-$build/handoff}
work=${HANDOFF_WORK:-$build/handoff_work}
threads=${HANDOFF_THREADS:-${NUM_CORES:-3}}
levels=(txpwm_tile txpwm)
modes=(func shift)
corners=(slow typ fast)
declare -A corner_name=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A corner_scale=([slow]=1.12 [typ]=1 [fast]=0.88)
own_checks=(stage_balance_txpwm_tile stage_balance_txpwm latency routed_fanout output_skew outline flat_timing
    scan_flush reset_xcheck)
declare -A own_checks_of=(
    [txpwm_tile]="stage_balance_txpwm_tile routed_fanout outline scan_flush"
    [txpwm]="${own_checks[*]}")
failures=()

give_up() {
    echo "HANDOFF FAIL: $*"
    exit 1
}

fail() {
    echo "FAIL $1: ${*:2}"
    failures+=("$1")
}

echo "Hand-off of $build (sign-off in $signoff) to $out"

# Check the tools
for tool in openroad sta sha256sum python3; do
    command -v "$tool" > /dev/null || give_up "no $tool on PATH"
done

# Check that every input is there before anything is written
missing=()
need() {
    local file
    for file in "$@"; do
        [[ -s $file ]] || missing+=("$file")
    done
}
for level in "${levels[@]}"; do
    need "$build/$level/6_final.gds" "$build/$level/6_final.v" "$build/$level/6_final.odb" \
        "$build/$level/abstract/$level.lef" "$signoff/$level/report.json" "$signoff/signoff_$level.log"
    for corner in "${corners[@]}"; do
        need "$build/$level/abstract/${level}_$corner.lib" "$build/$level/6_final_$corner.spef"
    done
    for mode in "${modes[@]}"; do
        need "constraints/${level}_$mode.sdc"
        for corner in "${corners[@]}"; do
            need "$signoff/$level/timing/$mode/${corner_name[$corner]}/effective.sdc"
        done
        need "$signoff/$level/timing/$mode/${corner_name[slow]}/setup.rpt" \
            "$signoff/$level/timing/$mode/${corner_name[fast]}/hold.rpt"
    done
done
need "$signoff/summary.txt"
for check in "${own_checks[@]}"; do
    need "$signoff/$check.log"
done
[[ -d $signoff/flat_timing ]] || missing+=("$signoff/flat_timing/")
if [[ ${#missing[@]} -ne 0 ]]; then
    echo "Missing or empty inputs; run 'make signoff' first, which builds both levels and signs them off:"
    printf '  %s\n' "${missing[@]}"
    give_up "${#missing[@]} inputs missing"
fi

# Check that sign-off passed both levels on these very files
echo "Checking the sign-off run of each level"
for level in "${levels[@]}"; do
    python3 - "$signoff/$level/report.json" "$build" <<'EOF' || fail "signoff-$level" "see the line above"
import hashlib, json, pathlib, sys
report_file, build = sys.argv[1], pathlib.Path(sys.argv[2])
report = json.load(open(report_file))
problems = []
if report.get("verdict") != "PASS":
    problems.append(f"verdict {report.get('verdict')}")
if report.get("not_run"):
    problems.append(f"checks not run: {report['not_run']}")
failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]
if failed:
    problems.append(f"checks not passed: {failed}")
compared = 0
for name, digest in report["inputs"].items():
    path = build / name.removeprefix("build/") if name.startswith("build/") else pathlib.Path(name)
    if not path.is_file():
        problems.append(f"{path} is gone")
        continue
    if hashlib.sha256(path.read_bytes()).hexdigest() != digest:
        problems.append(f"{path} is not the file that sign-off read")
    compared += 1
if problems:
    print(f"FAIL {report['name']}: " + "; ".join(problems))
    sys.exit(1)
print(f"PASS {report['name']}: verdict PASS, all {compared} inputs as sign-off read them")
EOF
    grep -q "^SIGNOFF PASS $level:" "$signoff/signoff_$level.log" || fail "signoff-log-$level" "$signoff/signoff_$level.log has no SIGNOFF PASS line"
    grep -q "^PASS signoff_$level " "$signoff/summary.txt" || fail "summary-$level" "$signoff/summary.txt does not pass signoff_$level"
done
for check in "${own_checks[@]}"; do
    grep -q "^PASS $check " "$signoff/summary.txt" || fail "own-$check" "$signoff/summary.txt does not pass $check"
done
grep -qx 'SIGN-OFF PASS' "$signoff/summary.txt" || fail "summary" "$signoff/summary.txt does not end the run with SIGN-OFF PASS"
if grep -q '^FAIL' "$signoff/summary.txt"; then
    fail "summary" "$signoff/summary.txt lists a failed check"
fi

# Check the parasitics: each corner scaled as sign-off extracts it, and of its own level
echo "Checking the parasitics of each corner"
for level in "${levels[@]}"; do
    for corner in "${corners[@]}"; do
        spef=$build/$level/6_final_$corner.spef
        design=$(head -20 "$spef" | awk '$1 == "*DESIGN" { gsub(/"/, "", $2); print $2 }')
        scale=$(head -20 "$spef" | awk '$1 == "*C_UNIT" && $3 == "PF" { print $2 }')
        if [[ $design != "$level" ]]; then
            fail "spef-$level-$corner" "$spef is of design '$design'"
        elif [[ -z $scale ]] || ! awk -v a="$scale" -v b="${corner_scale[$corner]}" 'BEGIN { exit !(a + 0 == b + 0) }'; then
            fail "spef-$level-$corner" "$spef has *C_UNIT '$scale PF', not ${corner_scale[$corner]} PF as sign-off's $corner corner"
        else
            echo "PASS spef-$level-$corner: *C_UNIT $scale PF"
        fi
    done
done
if [[ ${#failures[@]} -ne 0 ]]; then
    give_up "inputs not fit for hand-off: ${failures[*]}"
fi

# Copy the views and record where each came from. The output folders are emptied first, so their names must
# start with handoff.
declare -A source_of command_of
for folder in "$out" "$work"; do
    [[ $(basename "$folder") == handoff* ]] || give_up "$folder is no handoff folder, so it is not emptied"
done
rm -rf "$out" "$work"
mkdir -p "$work"
take() {
    local level=$1 name=$2 source=$3 command=$4
    mkdir -p "$(dirname "$out/$level/$name")"
    cp "$source" "$out/$level/$name" || give_up "cannot copy $source"
    source_of[$level/$name]=$source
    command_of[$level/$name]=$command
}
echo "Copying the views"
for level in "${levels[@]}"; do
    take "$level" "$level.gds" "$build/$level/6_final.gds" "make build/$level/6_final.gds"
    take "$level" "$level.v" "$build/$level/6_final.v" "make build/$level/6_final.odb"
    take "$level" "$level.lef" "$build/$level/abstract/$level.lef" "make build/$level/abstract/${level}_slow.lib"
    for corner in "${corners[@]}"; do
        take "$level" "${level}_$corner.lib" "$build/$level/abstract/${level}_$corner.lib" \
            "make build/$level/abstract/${level}_$corner.lib"
        take "$level" "${level}_$corner.spef" "$build/$level/6_final_$corner.spef" "make build/$level/6_final.odb"
    done
done

# Export each mode's constraints at each corner, three sessions at a time
exports=()
for level in "${levels[@]}"; do
    for mode in "${modes[@]}"; do
        for corner in "${corners[@]}"; do
            exports+=("$level $mode $corner")
        done
    done
done
run_sessions() {
    local step=$1 entry level mode corner name sdc running=0
    for entry in "${exports[@]}"; do
        read -r level mode corner <<< "$entry"
        name=${level}_${mode}_$corner
        sdc=constraints/${level}_$mode.sdc
        [[ $step == verify ]] && sdc=$out/$level/$name.sdc
        EXPORT_LEVEL=$level EXPORT_CORNER=$corner EXPORT_STEP=$step EXPORT_SDC=$sdc \
            EXPORT_DB=$build/$level/6_final.odb EXPORT_SPEF=$out/$level/${level}_$corner.spef \
            EXPORT_TILE_LIB=$out/txpwm_tile/txpwm_tile_$corner.lib \
            EXPORT_OUT=$out/$level/$name.sdc EXPORT_WRITTEN=$work/$name.$step.sdc \
            openroad -no_init -no_splash -exit -threads 1 scripts/handoff_sdc.tcl > "$work/$name.$step.log" 2>&1 &
        running=$((running + 1))
        if [[ $running -ge $threads ]]; then
            wait -n
            running=$((running - 1))
        fi
    done
    wait
}
echo "Exporting the constraints (logs in $work)"
run_sessions export
for entry in "${exports[@]}"; do
    read -r level mode corner <<< "$entry"
    name=${level}_${mode}_$corner
    if grep -q "^HANDOFF SDC export" "$work/$name.export.log" && [[ -s $out/$level/$name.sdc ]]; then
        grep -A2 "^HANDOFF SDC export" "$work/$name.export.log"
        source_of[$level/$name.sdc]=constraints/${level}_$mode.sdc
        command_of[$level/$name.sdc]="bash scripts/handoff.sh: openroad scripts/handoff_sdc.tcl on $build/$level/6_final.odb with ${level}_$corner.spef"
    else
        fail "export-$name" "$(grep -h 'HANDOFF SDC FAIL\|Error' "$work/$name.export.log" | head -3)"
    fi
done
[[ ${#failures[@]} -eq 0 ]] || give_up "export failed: ${failures[*]}"

# Read each export alone in a new session; it must set what the committed SDC set, and what sign-off timed
echo "Reading the exported constraints alone"
run_sessions verify
for entry in "${exports[@]}"; do
    read -r level mode corner <<< "$entry"
    name=${level}_${mode}_$corner
    effective=$signoff/$level/timing/$mode/${corner_name[$corner]}/effective.sdc
    if ! grep -q "^HANDOFF SDC verify" "$work/$name.verify.log"; then
        fail "read-$name" "$(grep -h 'HANDOFF SDC FAIL\|Error' "$work/$name.verify.log" | head -3)"
    elif ! cmp -s "$work/$name.export.sdc" "$work/$name.verify.sdc"; then
        fail "read-$name" "$out/$level/$name.sdc sets other constraints than constraints/${level}_$mode.sdc:" \
            "diff $work/$name.export.sdc $work/$name.verify.sdc"
    elif ! cmp -s "$effective" "$work/$name.verify.sdc"; then
        fail "read-$name" "$out/$level/$name.sdc sets other constraints than sign-off timed: diff $effective $work/$name.verify.sdc"
    else
        echo "PASS read-$name: $(grep -c . "$work/$name.verify.sdc") lines as written, the same as the committed SDC's and sign-off's"
    fi
done
[[ ${#failures[@]} -eq 0 ]] || give_up "exported constraints differ: ${failures[*]}"

# Copy sign-off's reports of each level, leaving out its scripts, layouts, netlists, parasitics and tables. The
# mutants' single proofs are left out too; mutants.csv and report.json hold their results.
echo "Copying the sign-off reports"
for level in "${levels[@]}"; do
    take "$level" "reports/signoff_$level.log" "$signoff/signoff_$level.log" "bash scripts/signoff.sh"
    take "$level" "reports/summary.txt" "$signoff/summary.txt" "bash scripts/signoff.sh"
    while IFS= read -r -d '' report; do
        relative=${report#"$signoff/$level/"}
        take "$level" "reports/$level/$relative" "$report" "signoff run signoff/$level.toml (bash scripts/signoff.sh)"
    done < <(find "$signoff/$level" -type f \
        \( -name '*.rpt' -o -name '*.log' -o -name '*.lyrdb' -o -name '*.txt' -o -name '*.toml' \
           -o -name report.json -o -path '*/crossings/crossings.tsv' -o -path '*/mutants/mutants.csv' \) \
        -not -path '*/obj/*' -not -path '*/mutants/proofs/*' -print0 | sort -z)
    for check in ${own_checks_of[$level]}; do
        take "$level" "reports/$check.log" "$signoff/$check.log" "bash scripts/signoff.sh (own check $check)"
    done
    if [[ $level == txpwm ]]; then
        while IFS= read -r -d '' report; do
            relative=${report#"$signoff/"}
            take "$level" "reports/$relative" "$report" "bash scripts/signoff.sh (own check flat_timing)"
        done < <(find "$signoff/flat_timing" -type f \( -name '*.rpt' -o -name '*.txt' -o -name '*.log' \) -print0 | sort -z)
    fi
done

# Time the hand-off views in plain sta, as an integrator would, and keep that check's reports
echo "Timing the hand-off views against sign-off"
HANDOFF_OUT=$out HANDOFF_SIGNOFF=$signoff HANDOFF_TIMING_WORK=$work/handoff_timing HANDOFF_THREADS=$threads \
    bash scripts/handoff_timing.sh 2>&1 | tee "$work/handoff_timing.log"
grep -q '^HANDOFF TIMING PASS' "$work/handoff_timing.log" || give_up "the hand-off views do not time as sign-off did"
for level in "${levels[@]}"; do
    take "$level" reports/handoff_timing.log "$work/handoff_timing.log" "bash scripts/handoff_timing.sh"
    while IFS= read -r -d '' report; do
        relative=${report#"$work/handoff_timing/$level/"}
        take "$level" "reports/handoff_timing/$relative" "$report" "bash scripts/handoff_timing.sh"
    done < <(find "$work/handoff_timing/$level" -type f -print0 | sort -z)
done

# List every file with its size, checksum, source and the command that made it
commit=$(git rev-parse --short HEAD 2> /dev/null || echo unknown)
git diff --quiet HEAD 2> /dev/null || commit="$commit with local changes"
for level in "${levels[@]}"; do
    manifest=$out/$level/manifest.txt
    {
        printf '# Hand-off of %s by scripts/handoff.sh in checkout %s, from %s; tab-separated\n' "$level" "$commit" "$build"
        printf 'file\tbytes\tsha256\tsource\tmade by\n'
        (cd "$out/$level" && find . -type f ! -name manifest.txt | sed 's|^\./||' | LC_ALL=C sort) | while IFS= read -r name; do
            key=$level/$name
            [[ -n ${source_of[$key]:-} ]] || give_up "no source recorded for $out/$key"
            printf '%s\t%s\t%s\t%s\t%s\n' "$name" "$(stat -c %s "$out/$key")" \
                "$(sha256sum "$out/$key" | cut -d' ' -f1)" "${source_of[$key]}" "${command_of[$key]}"
        done
    } > "$manifest" || give_up "cannot write $manifest"
    count=$(($(wc -l < "$manifest") - 2))
    echo "Hand-off of $level: $count files in $out/$level, listed in $manifest"
    ls -l "$out/$level" | grep -v '^total\|^d'
done

echo "HANDOFF PASS"
