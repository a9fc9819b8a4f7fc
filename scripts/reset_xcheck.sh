#!/usr/bin/env bash
# Four-state reset check of the final netlists

set -u
cd "$(dirname "$0")/.."

tile_netlist=${1:-build/txpwm_tile/6_final.v}
top_netlist=${2:-build/txpwm/6_final.v}
work=${RESET_XCHECK_WORK:-build/reset_xcheck/run}
bench=${RESET_XCHECK_BENCH:-tb/reset/reset_xcheck_tb.sv}
cell_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
start=$SECONDS

give_up() {
    echo "FAIL $*"
    echo "RESET XCHECK FAIL"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3; do
    command -v "$tool" > /dev/null || give_up "tool: $tool not found"
done
for file in "$tile_netlist" "$top_netlist" "$bench" "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v" \
    "$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v" "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
    [[ -s $file ]] || give_up "input: $file missing or empty"
done

# Copy the netlists, since the flow may rewrite them meanwhile
rm -rf "$work"
mkdir -p "$work"
cp "$tile_netlist" "$work/txpwm_tile_final.v"
cp "$top_netlist" "$work/txpwm_final.v"
echo "Netlists: $tile_netlist, $top_netlist"

# Give every flop output of the kit's models 0.1 ns, because a zero-delay Q races the clock tree's delta
# cycles and a flop behind more buffers would take the new value
flop_outputs=$(grep -cE '^\s*buf \((Q|Q_N), ' "$cell_models/sg13g2_stdcell.v")
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cell_models/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
patched=$(grep -cE '^\s*buf #\(0\.1\) \((Q|Q_N), ' "$work/sg13g2_stdcell.v")
if [[ $flop_outputs -eq 0 || $patched -ne $flop_outputs ]]; then
    give_up "cell models: $patched of $flop_outputs flop outputs given a delay"
fi
echo "Cell models: $patched flop and latch outputs delayed by 0.1 ns"

# Read the netlists and write copies that the simulator accepts
python3 tb/scan/scan_chains.py --cells "$cell_models/sg13g2_stdcell.v" \
    --sram "$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v" --tile "$work/txpwm_tile_final.v" \
    --top "$work/txpwm_final.v" --out "$work" --copies-only > "$work/netlists.log" 2>&1
read_status=$?
cat "$work/netlists.log"
[[ -s $work/txpwm.v && -s $work/txpwm_tile.v ]] || give_up "netlists: no simulation copies written"

# Compile with the kit's functional SRAM model, whose contents start unknown
echo "Compiling"
iverilog -g2012 -DFUNCTIONAL -o "$work/xcheck.vvp" -s reset_xcheck_tb "$bench" \
    "$work/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v" "$sram_models/RM_IHPSG13_1P_256x16_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$work/txpwm_tile.v" "$work/txpwm.v" \
    > "$work/compile.log" 2>&1
compile_status=$?
# The kit's models draw one known complaint about their specify blocks; anything else is a fault
other=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/compile.log" | head -5)
if [[ $compile_status -ne 0 || -n $other ]]; then
    head -20 "$work/compile.log"
    give_up "compile: see $work/compile.log"
fi

# Simulate from power-up
echo "Simulating"
vvp -n "$work/xcheck.vvp" > "$work/simulation.log" 2>&1
simulation_status=$?
grep -vE '^(VCD|.*\$finish called)' "$work/simulation.log"

failures=0
[[ $read_status -eq 0 ]] || failures=$((failures + 1))
if [[ $simulation_status -ne 0 ]] || ! grep -q '^END ' "$work/simulation.log"; then
    echo "FAIL simulation: did not finish (see $work/simulation.log)"
    failures=$((failures + 1))
fi
# Judge the control outputs in both windows; scan_out is only noted, since in func mode it shows the last
# flop of each chain, which may be a data register without reset
for output_group in 'tx_code\[607:0\]' apb_pready apb_pslverr 'apb_prdata\[31:0\]'; do
    for window in during after; do
        grep -qE "^PASS $output_group $window the resets: " "$work/simulation.log" || failures=$((failures + 1))
    done
done
grep -q '^FAIL ' "$work/simulation.log" && failures=$((failures + 1))
echo "Judged: tx_code, apb_pready, apb_pslverr, apb_prdata; noted only: scan_out"

echo "Run time: $((SECONDS - start)) s"
if [[ $failures -ne 0 ]]; then
    echo "RESET XCHECK FAIL"
    exit 1
fi
echo "RESET XCHECK PASS"
