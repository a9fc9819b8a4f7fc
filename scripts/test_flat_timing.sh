#!/usr/bin/env bash
# Flat timing check against spoiled inputs

set -u
cd "$(dirname "$0")/.."

# Good inputs as the check takes them; each spoiled copy below must fail its own way
top_netlist=${FLAT_TOP_NETLIST:-build/signoff/txpwm/layout/final.v}
tile_netlist=${FLAT_TILE_NETLIST:-build/signoff/txpwm_tile/layout/final.v}
top_spef=${FLAT_TOP_SPEF:-build/signoff/txpwm/parasitics/@CORNER@.spef}
tile_spef=${FLAT_TILE_SPEF:-build/signoff/txpwm_tile/parasitics/@CORNER@.spef}
# The cases run at the slow corner only
slow_tile_spef=${tile_spef//@CORNER@/slow_1p08V_125C}
work=build/flat_timing/test
rm -rf "$work"
mkdir -p "$work"
failures=0

for file in "$top_netlist" "$tile_netlist" "$slow_tile_spef"; do
    if [[ ! -s $file ]]; then
        echo "FAIL: no input $file"
        exit 1
    fi
done

# Run the check in func at the slow corner; keep its output and exit code
run_check() {
    local name=$1
    shift
    echo "Running case $name"
    env FLAT_TOP_NETLIST="$top_netlist" FLAT_TILE_NETLIST="$tile_netlist" FLAT_TOP_SPEF="$top_spef" \
        FLAT_TILE_SPEF="$tile_spef" FLAT_MODES=func FLAT_CORNERS=slow FLAT_OUTPUT="$work/$name" "$@" \
        scripts/flat_timing.sh > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}

# Expect a non-zero exit, the final FAIL line and a line that matches a pattern
expect_fail() {
    local name=$1 pattern=$2
    local rc
    rc=$(cat "$work/$name.rc")
    if [[ $rc -ne 0 ]] && grep -q "^FLAT TIMING FAIL" "$work/$name.log" && grep -qE "$pattern" "$work/$name.log"; then
        echo "ok     $name: $(grep -E "$pattern" "$work/$name.log" | head -1 | cut -c1-150)"
    else
        echo "MISSED $name: exit $rc, no line '$pattern' (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# Expect a line that matches a pattern, whatever the verdict
expect_line() {
    local name=$1 pattern=$2
    if grep -qE "$pattern" "$work/$name.log"; then
        echo "ok     $name: $(grep -E "$pattern" "$work/$name.log" | head -1 | cut -c1-150)"
    else
        echo "MISSED $name: no line '$pattern' (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# Check the good inputs: the structure must pass, though timing on unfinished layouts may fail
run_check good
for check in inputs link tiles "parasitics read tiles" "parasitics report" clocking "clock arrival"; do
    expect_line good "^PASS slow func $check:"
done
expect_line good '^PASS slow func parasitics g_tile\[3\]\.u_tile:'
for group in "setup into tiles" "hold into tiles" "setup out of tiles" "hold out of tiles"; do
    expect_line good "^(PASS|FAIL) slow func $group: [0-9]+ timed endpoints of [0-9]+ reached, 0 untimed"
done
expect_line good '^PASS slow func port reference clk: .*/CLK, [0-9.]+ ns from the mean'
expect_line good '^PASS slow func port reference pclk: .*/CLK, [0-9.]+ ns from the mean'
for group in "setup port fire" "hold port fire" "setup port tx_code" "hold port apb_prdata"; do
    expect_line good "^(PASS|FAIL) slow func $group: ([0-9]+) of \\2 timed, WNS"
done

# Rename one cell type in a copy of the tile netlist, so that the copy no longer links
sed '0,/ sg13g2_nand2_1 /s// sg13g2_nand2_9 /' "$tile_netlist" > "$work/broken_link.v"
run_check broken_link FLAT_TILE_NETLIST="$work/broken_link.v"
expect_fail broken_link "^FAIL slow func link:"

# Rename the last tile instance in a copy of the top netlist
sed 's/\\g_tile\[3\]\.u_tile /\\g_tile[3].u_spare /' "$top_netlist" > "$work/missing_tile.v"
run_check missing_tile FLAT_TOP_NETLIST="$work/missing_tile.v"
expect_fail missing_tile '^FAIL slow func tiles: g_tile\[3\]\.u_tile missing'

# Keep only the header and name map of the tile SPEF, so that no tile net is annotated
sed '/^\*D_NET/,$d' "$slow_tile_spef" > "$work/empty_annotation.spef"
run_check empty_annotation FLAT_TILE_SPEF="$work/empty_annotation.spef"
expect_fail empty_annotation '^FAIL slow func parasitics g_tile\[0\]\.u_tile: [1-9][0-9]* unannotated'

# Point at a tile SPEF that does not exist
run_check missing_file FLAT_TILE_SPEF="$work/no_such.spef"
expect_fail missing_file "^FAIL slow func inputs: missing or empty: .*no_such.spef"

# Leave the top unannotated without the development flag
run_check unannotated_top FLAT_TOP_SPEF="$work/no_top.spef" FLAT_UNANNOTATED_TOP=0
expect_fail unannotated_top "^FAIL slow func inputs: missing or empty: .*no_top.spef"

# Cut every crossing into one tile's sample inputs by a false path in a copy of the SDC
cp constraints/txpwm_func.sdc "$work/false_path.sdc"
echo 'set_false_path -through [get_pins {g_tile\[1\].u_tile/in_sample*}]' >> "$work/false_path.sdc"
run_check false_path FLAT_SDC="$work/false_path.sdc"
expect_fail false_path "^FAIL slow func setup into tiles: [0-9]+ timed endpoints of [0-9]+ reached, [1-9][0-9]* untimed"

# Give fire a hold budget and tx_code a setup budget that no layout meets, in a copy of the SDC
sed -e 's/-min 0.0 \[get_ports fire\]/-min -1.0 [get_ports fire]/' \
    -e 's/-max 2.6 \[get_ports tx_code\*\]/-max 7.0 [get_ports tx_code*]/' constraints/txpwm_func.sdc > "$work/port_budget.sdc"
run_check port_budget FLAT_SDC="$work/port_budget.sdc"
expect_fail port_budget "^FAIL slow func hold port fire: 1 of 1 timed, WNS -[0-9.]+ ns"
expect_fail port_budget "^FAIL slow func setup port tx_code: 608 of 608 timed, WNS -[0-9.]+ ns"

# Count the core clock's port budgets from its ideal edge instead of the registers' mean arrival
sed 's/^set outside \[at_mean_arrival clk\]/set outside [list -clock clk]/' constraints/txpwm_func.sdc > "$work/port_reference.sdc"
run_check port_reference FLAT_SDC="$work/port_reference.sdc"
expect_fail port_reference "^FAIL slow func port reference clk: 0 reference pins"
expect_fail port_reference "^FAIL slow func hold port fire: 1 of 1 timed, WNS -[0-9.]+ ns"

# Run without sta on the path
run_check no_sta PATH=/usr/bin/nonexistent:/bin
expect_fail no_sta "^FAIL: no sta on PATH"

if [[ $failures -ne 0 ]]; then
    echo "Flat timing test: $failures expectations missed"
    exit 1
fi
echo "Flat timing test: every spoiled input caught"
