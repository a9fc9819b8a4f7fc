#!/usr/bin/env bash
# Scan flush check against spoiled netlists

set -u
cd "$(dirname "$0")/.."

# Spoil copies of the final netlists; each spoiled copy must fail its own way
tile_netlist=${1:-build/txpwm_tile/6_final.v}
top_netlist=${2:-build/txpwm/6_final.v}
work=build/scan_flush/test
rm -rf "$work"
mkdir -p "$work"
failures=0

for netlist in "$tile_netlist" "$top_netlist"; do
    if [[ ! -s $netlist ]]; then
        echo "FAIL: no netlist $netlist"
        exit 1
    fi
done
cp "$tile_netlist" "$work/tile.v"
cp "$top_netlist" "$work/top.v"

# Run the check on the tile alone, or on both levels when given a top netlist
run_check() {
    local name=$1 tile=$2 top=${3:-}
    if [[ -n $top ]]; then
        SCAN_FLUSH_WORK=$work/$name bash scripts/scan_flush.sh "$tile" "$top" > "$work/$name.log" 2>&1
    else
        SCAN_FLUSH_LEVELS=txpwm_tile SCAN_FLUSH_WORK=$work/$name bash scripts/scan_flush.sh "$tile" \
            > "$work/$name.log" 2>&1
    fi
    echo $? > "$work/$name.rc"
}

# Expect a non-zero exit, a FAIL line that matches a pattern and the closing FAIL line
expect_fail() {
    local name=$1 pattern=$2
    local rc
    rc=$(cat "$work/$name.rc")
    if [[ $rc -ne 0 ]] && grep -qE "^FAIL $pattern" "$work/$name.log" && [[ $(tail -1 "$work/$name.log") == "SCAN FLUSH FAIL" ]]; then
        echo "ok     $name: $(grep -E "^FAIL $pattern" "$work/$name.log" | head -1 | cut -c1-150)"
    else
        echo "MISSED $name: exit $rc, no line 'FAIL $pattern' (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# Rewrite one pin of one cell in a netlist copy; the spoil names the cell and the pin
spoil() {
    local kind=$1 source=$2 target=$3
    python3 - "$kind" "$source" "$target" <<'EOF'
import re
import sys

kind, source, target = sys.argv[1:]
text = open(source).read()
statement = re.compile(r"^ (sg13g2_\w+) (\S+)\s+\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = {}
for match in statement.finditer(text):
    cells[match.group(2)] = (match.group(1), dict(pin.findall(match.group(3))), match)
flops = {name: cell for name, cell in cells.items() if "SCD" in cell[1]}
by_q = {cell[1]["Q"].strip(): name for name, cell in flops.items()}


def rewrite(name, pin_name, net):
    global text
    match = cells[name][2]
    # An escaped name ends at white space
    if net.startswith("\\"):
        net += " "
    body = re.sub(rf"\.{pin_name}\([^()]*\)", lambda _: f".{pin_name}({net})", match.group(0), count=1)
    text = text[:match.start()] + body + text[match.end():]
    print(f"Spoiled {name}: {pin_name} now on {net}")


chosen = None
if kind == "skip_flop":
    # Take a flop two flops down a chain and feed it from the one before its predecessor
    for name in sorted(flops):
        middle = by_q.get(flops[name][1]["SCD"].strip())
        before = by_q.get(flops[middle][1]["SCD"].strip()) if middle else None
        if before:
            chosen = (name, "SCD", flops[before][1]["Q"].strip())
            break
elif kind == "scan_enable_low":
    # Hold the scan enable of a flop in the middle of a chain low
    names = [name for name in sorted(flops) if flops[name][1]["SCD"].strip() in by_q]
    if names:
        chosen = (names[len(names) // 2], "SCE", "1'b0")
elif kind == "no_bypass":
    # Select the reset pipeline in scan mode too, as the tile did before design review R6
    pipeline = [name for name in flops if re.match(r"^\\?u_reset_sync\.q\$", name)]
    if len(pipeline) == 1:
        q = flops[pipeline[0]][1]["Q"].strip()
        for name, (cell, pins, _) in cells.items():
            if cell.startswith("sg13g2_mux2_") and q in (pins["A0"].strip(), pins["A1"].strip()):
                chosen = (name, "S", "1'b0" if pins["A0"].strip() == q else "1'b1")
elif kind == "extra_flop":
    # Put a new scan flop in front of a flop a third of the way down the sorted list, on that flop's clock,
    # reset and scan enable, as an ECO adds its flops to a chain
    names = [name for name in sorted(flops) if flops[name][1]["SCD"].strip() in by_q]
    if names:
        name = names[len(names) // 3]
        pins = flops[name][1]
        start = cells[name][2].start()
        added = (f"wire extra_scan_q;\n sg13g2_sdfrbpq_1 extra_scan_flop (.Q(extra_scan_q),\n"
                 f"    .CLK({pins['CLK']}),\n    .RESET_B({pins['RESET_B']}),\n    .SCD({pins['SCD']}),\n"
                 f"    .D({pins['D']}),\n    .SCE({pins['SCE']}));\n")
        rewrite(name, "SCD", "extra_scan_q")
        text = text[:start] + added + text[start:]
        print(f"Added extra_scan_flop in front of {name}")
        open(target, "w").write(text)
        sys.exit(0)
if chosen is None:
    print(f"Nothing found to spoil for {kind}")
    sys.exit(1)
rewrite(*chosen)
open(target, "w").write(text)
EOF
}

# Swap two scan inputs of the first tile instance in the top netlist
swap_tile_inputs() {
    local source=$1 target=$2
    python3 - "$source" "$target" <<'EOF'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
match = re.search(r"(\.scan_in\(\{)([^,{}]+),\s*([^,{}]+),", text)
if not match:
    print("No tile scan_in connection found")
    sys.exit(1)
text = text[:match.start()] + f"{match.group(1)}{match.group(3).strip()},\n    {match.group(2).strip()}," + text[match.end():]
print(f"Swapped {match.group(2).strip()} and {match.group(3).strip()} on a tile's scan_in")
open(target, "w").write(text)
EOF
}

# Check the unspoiled tile, which must pass
echo "Checking $tile_netlist alone"
run_check good "$work/tile.v"
grep -E "^(PASS|FAIL) |^SCAN FLUSH" "$work/good.log"
if [[ $(cat "$work/good.rc") -ne 0 || $(tail -1 "$work/good.log") != "SCAN FLUSH PASS" ]]; then
    echo "MISSED good: the unspoiled tile did not pass (see $work/good.log)"
    failures=$((failures + 1))
fi

# Add a flop to one chain; the check must pass and give exactly that chain one flop more
echo "Lengthening one chain by a flop"
chain_lengths() {
    sed -nE 's/^PASS txpwm_tile chain ([0-9]+): ([0-9]+) flops, .*/\1 \2/p' "$work/$1.log"
}
if spoil extra_flop "$work/tile.v" "$work/extra_flop.v"; then
    run_check extra_flop "$work/extra_flop.v"
    grep -E "^(PASS|FAIL) txpwm_tile chain |^SCAN FLUSH" "$work/extra_flop.log"
    changed=$(join <(chain_lengths good) <(chain_lengths extra_flop) | awk '$3 != $2 { print "chain " $1 ": " $2 " to " $3 " flops" }')
    lengthened=$(join <(chain_lengths good) <(chain_lengths extra_flop) | awk '$3 == $2 + 1' | wc -l)
    if [[ $(cat "$work/extra_flop.rc") -eq 0 && $(tail -1 "$work/extra_flop.log") == "SCAN FLUSH PASS" \
        && $(chain_lengths extra_flop | wc -l) -eq $(chain_lengths good | wc -l) && $lengthened -eq 1 \
        && $(wc -l <<< "$changed") -eq 1 ]]; then
        echo "ok     extra_flop: passed with $changed"
    else
        echo "MISSED extra_flop: exit $(cat "$work/extra_flop.rc"), lengths changed: ${changed:-none} (see $work/extra_flop.log)"
        failures=$((failures + 1))
    fi
else
    failures=$((failures + 1))
fi

# Reconnect one SCD past its predecessor, which leaves that flop off every chain
echo "Spoiling: one flop skipped"
if spoil skip_flop "$work/tile.v" "$work/skip_flop.v"; then
    run_check skip_flop "$work/skip_flop.v"
    expect_fail skip_flop "txpwm_tile: 1 scan flops on no chain"
else
    failures=$((failures + 1))
fi

# Hold one scan enable low; the chain still traces but no longer shifts
echo "Spoiling: one scan enable held low"
if spoil scan_enable_low "$work/tile.v" "$work/scan_enable_low.v"; then
    run_check scan_enable_low "$work/scan_enable_low.v"
    expect_fail scan_enable_low "txpwm_tile chain [0-9]+: [0-2] of 3 groups passed"
else
    failures=$((failures + 1))
fi

# Take the reset bypass out, so that the walking 0 resets the tile
echo "Spoiling: reset pipeline not bypassed in scan mode"
if spoil no_bypass "$work/tile.v" "$work/no_bypass.v"; then
    run_check no_bypass "$work/no_bypass.v"
    expect_fail no_bypass "txpwm_tile group 0 resets"
else
    failures=$((failures + 1))
fi

# Cross two chains at a tile's inputs in the top netlist
echo "Spoiling: two tile scan inputs swapped"
if swap_tile_inputs "$work/top.v" "$work/swapped.v"; then
    run_check swapped "$work/tile.v" "$work/swapped.v"
    expect_fail swapped "netlist: chain [0-9]+ starts at port scan_in"
else
    failures=$((failures + 1))
fi

# Check a netlist that does not exist
echo "Checking a missing netlist"
run_check missing "$work/no_such.v"
expect_fail missing "input: "

if [[ $failures -ne 0 ]]; then
    echo "Scan flush test: $failures spoiled inputs not caught"
    exit 1
fi
echo "Scan flush test: every spoiled input caught"
