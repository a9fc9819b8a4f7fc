#!/usr/bin/env bash
# Hand-off views of every level

set -uo pipefail
cd "$(dirname "$0")/.."

build=${HANDOFF_BUILD:-build}
signoff=${HANDOFF_SIGNOFF:-$build/signoff}
out=${HANDOFF_OUT:-$build/handoff}
work=${HANDOFF_WORK:-$build/handoff_work}
threads=${HANDOFF_THREADS:-${NUM_CORES:-3}}
read -r -a levels <<< "${HANDOFF_LEVELS:-txpwm_tile txpwm}"
modes=(func shift)
corners=(slow typ fast)
declare -A corner_name=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A corner_scale=([slow]=1.12 [typ]=1 [fast]=0.88)
release_checks="stage_balance_txpwm_tile stage_balance_txpwm latency routed_fanout output_skew tile_utilization outline
    flat_timing insertion_delay scan_flush reset_xcheck bench_ratio bench_watchdog"
declare -A own_checks_of=(
    [txpwm_tile]="stage_balance_txpwm_tile routed_fanout tile_utilization scan_flush"
    [txpwm]=$release_checks)
declare -A flat_timing_of=([txpwm]=flat_timing)
failures=()

# Name each level's design, which is the level's own name unless HANDOFF_DESIGNS gives LEVEL=DESIGN
declare -A design_of
for pair in ${HANDOFF_DESIGNS:-}; do
    design_of[${pair%%=*}]=${pair#*=}
done
for level in "${levels[@]}"; do
    [[ -n ${design_of[$level]:-} ]] || design_of[$level]=$level
    [[ -n ${own_checks_of[$level]:-} ]] || { echo "HANDOFF FAIL: no own checks known for level $level"; exit 1; }
done
if [[ " ${levels[*]} " != *" txpwm_tile "* && ${#levels[@]} -gt 0 ]]; then
    echo "HANDOFF FAIL: the tops are timed with the tile's hand-off views, so txpwm_tile must be handed off too"
    exit 1
fi
own_checks=()
for level in "${levels[@]}"; do
    for check in ${own_checks_of[$level]}; do
        [[ " ${own_checks[*]} " == *" $check "* ]] || own_checks+=("$check")
    done
done

give_up() {
    echo "HANDOFF FAIL: $*"
    exit 1
}

fail() {
    echo "FAIL $1: ${*:2}"
    failures+=("$1")
}

echo "Hand-off of ${levels[*]} in $build (sign-off in $signoff) to $out"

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
    design=${design_of[$level]}
    need "$build/$level/6_final.gds" "$build/$level/6_final.v" "$build/$level/6_final.odb" \
        "$build/$level/abstract/$design.lef" "$signoff/$level/report.json" "$signoff/signoff_$level.log"
    for corner in "${corners[@]}"; do
        need "$build/$level/abstract/${design}_$corner.lib" "$build/$level/6_final_$corner.spef"
    done
    for mode in "${modes[@]}"; do
        need "constraints/${design}_$mode.sdc"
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
for level in "${levels[@]}"; do
    folder=${flat_timing_of[$level]:-}
    [[ -z $folder || -d $signoff/$folder ]] || missing+=("$signoff/$folder/")
done
if [[ ${#missing[@]} -ne 0 ]]; then
    echo "Missing or empty inputs; run 'make signoff' first, which builds every level and signs it off:"
    printf '  %s\n' "${missing[@]}"
    give_up "${#missing[@]} inputs missing"
fi

# Check that sign-off passed every level on these very files, or left open only what signoff/pending lists
echo "Checking the sign-off run of each level"
open_dir=$(mktemp -d)
trap 'rm -rf "$open_dir"' EXIT
for level in "${levels[@]}"; do
    python3 - "$signoff/$level/report.json" "$build" "$level" "$open_dir/open_$level.txt" <<'EOF' || fail "signoff-$level" "see the line above"
import hashlib, json, pathlib, sys
report_file, build, level, open_file = sys.argv[1], pathlib.Path(sys.argv[2]), sys.argv[3], pathlib.Path(sys.argv[4])
report = json.load(open(report_file))
problems = []
if report.get("name") != level:
    problems.append(f"run of {report.get('name')}, not of {level}")
# A run that passed on another level's layout must not stand in, so each run must have read its own
for name in (f"build/{level}/6_final.gds", f"build/{level}/6_final.odb"):
    if name not in report["inputs"]:
        problems.append(f"sign-off did not read {name}")
if report.get("verdict") not in ("PASS", "OPEN"):
    problems.append(f"verdict {report.get('verdict')}")
if report.get("not_run"):
    problems.append(f"checks not run: {report['not_run']}")
# An open level may fail only on items that signoff/pending lists, and each is written out with its reason
failed, open_items = [], []
for name, check in report["checks"].items():
    if check["status"] in ("pass", "n/a"):
        continue
    items = [item for item in check.get("items", []) if item.get("status") not in ("pass", "n/a")]
    if check["status"] != "open" or not items or any(not item.get("pending") for item in items):
        failed.append(name)
    open_items += [f"{level}:{name}:{item['name']}  {item['text']}: {item.get('pending')}" for item in items]
if failed:
    problems.append(f"checks not passed: {failed}")
if report.get("verdict") == "OPEN" and not open_items:
    problems.append("verdict OPEN with no open item")
open_file.parent.mkdir(parents=True, exist_ok=True)
open_file.write_text("".join(line + "\n" for line in open_items))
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
    print(f"FAIL {level}: " + "; ".join(problems))
    sys.exit(1)
print(f"PASS {level}: verdict {report['verdict']}, all {compared} inputs as sign-off read them"
      + (f", {len(open_items)} items open in signoff/pending" if open_items else ""))
EOF
    grep -qE "^SIGNOFF (PASS $level:|OPEN $level )" "$signoff/signoff_$level.log" ||
        fail "signoff-log-$level" "$signoff/signoff_$level.log has no SIGNOFF PASS or OPEN line"
    grep -q "^PASS signoff_$level " "$signoff/summary.txt" || fail "summary-$level" "$signoff/summary.txt does not pass signoff_$level"
done
# An own check may be open only where signoff/pending lists it, and its row goes out with the open items. Each
# check must have exactly one verdict line, so that a failed run of a listed check cannot stand beside an open one.
for check in "${own_checks[@]}"; do
    verdicts=$(grep -cE "^(PASS|OPEN|FAIL) $check " "$signoff/summary.txt")
    verdict=$(grep -m1 -oE "^(PASS|OPEN|FAIL) $check " "$signoff/summary.txt")
    if [[ $verdicts -ne 1 ]]; then
        fail "own-$check" "$signoff/summary.txt has $verdicts verdict lines of $check, not one"
    elif [[ $verdict == "OPEN $check " ]]; then
        row=$(grep -m1 "^$check[[:space:]]" signoff/pending) || {
            fail "own-$check" "$signoff/summary.txt leaves $check open, which signoff/pending does not list"
            continue
        }
        for level in "${levels[@]}"; do
            if [[ " ${own_checks_of[$level]} " == *" $check "* ]]; then
                echo "own:$row" >> "$open_dir/open_$level.txt"
            fi
        done
        echo "OPEN own check $check, listed in signoff/pending"
    elif [[ $verdict != "PASS $check " ]]; then
        fail "own-$check" "$signoff/summary.txt does not pass $check"
    fi
done
tail -1 "$signoff/summary.txt" |
    grep -qE '^SIGN-OFF (PASS|OPEN: [0-9]+ levels( or own checks)? with open items in signoff/pending)$' ||
    fail "summary" "$signoff/summary.txt does not end the run with SIGN-OFF PASS or OPEN"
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
        if [[ $design != "${design_of[$level]}" ]]; then
            fail "spef-$level-$corner" "$spef is of design '$design', not ${design_of[$level]}"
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
    design=${design_of[$level]}
    take "$level" "$design.gds" "$build/$level/6_final.gds" "make build/$level/6_final.gds"
    take "$level" "$design.v" "$build/$level/6_final.v" "make build/$level/6_final.odb"
    take "$level" "$design.lef" "$build/$level/abstract/$design.lef" "make build/$level/abstract/${design}_slow.lib"
    for corner in "${corners[@]}"; do
        take "$level" "${design}_$corner.lib" "$build/$level/abstract/${design}_$corner.lib" \
            "make build/$level/abstract/${design}_$corner.lib"
        take "$level" "${design}_$corner.spef" "$build/$level/6_final_$corner.spef" "make build/$level/6_final.odb"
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
    local step=$1 entry level mode corner name design view sdc running=0
    for entry in "${exports[@]}"; do
        read -r level mode corner <<< "$entry"
        name=${level}_${mode}_$corner
        design=${design_of[$level]}
        view=${design}_${mode}_$corner.sdc
        sdc=constraints/${design}_$mode.sdc
        [[ $step == verify ]] && sdc=$out/$level/$view
        EXPORT_LEVEL=$design EXPORT_CORNER=$corner EXPORT_STEP=$step EXPORT_SDC=$sdc \
            EXPORT_DB=$build/$level/6_final.odb EXPORT_SPEF=$out/$level/${design}_$corner.spef \
            EXPORT_TILE_LIB=$out/txpwm_tile/txpwm_tile_$corner.lib \
            EXPORT_OUT=$out/$level/$view EXPORT_WRITTEN=$work/$name.$step.sdc \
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
    design=${design_of[$level]}
    view=${design}_${mode}_$corner.sdc
    if grep -q "^HANDOFF SDC export" "$work/$name.export.log" && [[ -s $out/$level/$view ]]; then
        grep -A2 "^HANDOFF SDC export" "$work/$name.export.log"
        source_of[$level/$view]=constraints/${design}_$mode.sdc
        command_of[$level/$view]="bash scripts/handoff.sh: openroad scripts/handoff_sdc.tcl on $build/$level/6_final.odb with ${design}_$corner.spef"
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
    design=${design_of[$level]}
    view=$out/$level/${design}_${mode}_$corner.sdc
    effective=$signoff/$level/timing/$mode/${corner_name[$corner]}/effective.sdc
    if ! grep -q "^HANDOFF SDC verify" "$work/$name.verify.log"; then
        fail "read-$name" "$(grep -h 'HANDOFF SDC FAIL\|Error' "$work/$name.verify.log" | head -3)"
    elif ! cmp -s "$work/$name.export.sdc" "$work/$name.verify.sdc"; then
        fail "read-$name" "$view sets other constraints than constraints/${design}_$mode.sdc:" \
            "diff $work/$name.export.sdc $work/$name.verify.sdc"
    elif ! cmp -s "$effective" "$work/$name.verify.sdc"; then
        fail "read-$name" "$view sets other constraints than sign-off timed: diff $effective $work/$name.verify.sdc"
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
    if [[ -s $open_dir/open_$level.txt ]]; then
        take "$level" open_items.txt "$open_dir/open_$level.txt" "bash scripts/handoff.sh (open items of signoff/pending)"
        # Name what the list was read from, not the temporary copy
        source_of[$level/open_items.txt]="$signoff/$level/report.json and signoff/pending"
    fi
    folder=${flat_timing_of[$level]:-}
    if [[ -n $folder ]]; then
        while IFS= read -r -d '' report; do
            relative=${report#"$signoff/"}
            take "$level" "reports/$relative" "$report" "bash scripts/signoff.sh (own check $folder)"
        done < <(find "$signoff/$folder" -type f \( -name '*.rpt' -o -name '*.txt' -o -name '*.log' \) -print0 | sort -z)
    fi
done

# Time the hand-off views in plain sta, as an integrator would, and keep that check's reports
echo "Timing the hand-off views against sign-off"
HANDOFF_OUT=$out HANDOFF_SIGNOFF=$signoff HANDOFF_TIMING_WORK=$work/handoff_timing HANDOFF_THREADS=$threads \
    HANDOFF_TIMING_LEVELS="${levels[*]}" HANDOFF_DESIGNS="${HANDOFF_DESIGNS:-}" bash scripts/handoff_timing.sh 2>&1 | tee "$work/handoff_timing.log"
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
