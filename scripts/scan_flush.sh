#!/usr/bin/env bash
# Scan shift flush of the final netlists

set -u
cd "$(dirname "$0")/.."

tile_netlist=${1:-build/txpwm_tile/6_final.v}
top_netlist=${2:-build/txpwm/6_final.v}
work=${SCAN_FLUSH_WORK:-build/scan_flush/run}
levels=${SCAN_FLUSH_LEVELS:-txpwm_tile txpwm}
cell_models=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram_model=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v
start=$SECONDS

give_up() {
    echo "FAIL $*"
    echo "SCAN FLUSH FAIL"
    exit 1
}

# Check the tools and inputs
case $levels in
    "txpwm_tile txpwm") ;;
    txpwm_tile) echo "Levels: txpwm_tile alone" ;;
    *) give_up "levels: '$levels' is neither 'txpwm_tile txpwm' nor 'txpwm_tile'" ;;
esac
for tool in iverilog vvp python3 stdbuf; do
    command -v "$tool" > /dev/null || give_up "tool: $tool not found"
done
inputs=("$tile_netlist" "$cell_models/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v" "$sram_model")
if [[ $levels == *" txpwm" ]]; then
    inputs+=("$top_netlist")
fi
for file in "${inputs[@]}"; do
    [[ -s $file ]] || give_up "input: $file missing or empty"
done

# Copy the netlists, since the flow may rewrite them meanwhile
rm -rf "$work"
mkdir -p "$work"
cp "$tile_netlist" "$work/txpwm_tile_final.v"
top_arguments=()
if [[ $levels == *" txpwm" ]]; then
    cp "$top_netlist" "$work/txpwm_final.v"
    top_arguments=(--top "$work/txpwm_final.v")
    echo "Netlists: $tile_netlist, $top_netlist"
else
    echo "Netlist: $tile_netlist"
fi

# Give every flop output of the kit's models 0.1 ns, because a zero-delay Q races the clock tree's delta
# cycles and a flop behind more buffers would take the new value
flop_outputs=$(grep -cE '^\s*buf \((Q|Q_N), ' "$cell_models/sg13g2_stdcell.v")
sed -E 's/^(\s*)buf \((Q|Q_N), /\1buf #(0.1) (\2, /' "$cell_models/sg13g2_stdcell.v" > "$work/sg13g2_stdcell.v"
patched=$(grep -cE '^\s*buf #\(0\.1\) \((Q|Q_N), ' "$work/sg13g2_stdcell.v")
if [[ $flop_outputs -eq 0 || $patched -ne $flop_outputs ]]; then
    give_up "cell models: $patched of $flop_outputs flop outputs given a delay"
fi
echo "Cell models: $patched flop and latch outputs delayed by 0.1 ns"

# Trace the chains and write their lengths for the testbench
echo "Tracing chains"
python3 tb/scan/scan_chains.py --cells "$cell_models/sg13g2_stdcell.v" --sram "$sram_model" \
    --tile "$work/txpwm_tile_final.v" "${top_arguments[@]}" --out "$work" --simulation-copies \
    > "$work/chains.log" 2>&1
trace_status=$?
cat "$work/chains.log"
for level in $levels; do
    [[ -s $work/$level/chains.svh ]] || give_up "chains: no chain list of $level"
done

# Compile each level; the SRAMs are black boxes, since no chain passes through them
compile() {
    local level=$1
    shift
    iverilog -g2012 -o "$work/$level/flush.vvp" -I "$work/$level" -s scan_flush_tb "$@" tb/scan/scan_flush_tb.sv \
        "$work/sg13g2_stdcell.v" "$cell_models/sg13g2_udp.v" "$work/txpwm_tile.v" > "$work/$level/compile.log" 2>&1
    local status=$?
    # The kit's models draw one known complaint about their specify blocks; anything else is a fault
    local other
    other=$(grep -v 'sorry: ifnone with an edge-sensitive path is not supported' "$work/$level/compile.log" | head -5)
    if [[ $status -ne 0 || -n $other ]]; then
        head -20 "$work/$level/compile.log"
        give_up "compile: $level (see $work/$level/compile.log)"
    fi
}
echo "Compiling"
compile txpwm_tile
if [[ $levels == *" txpwm" ]]; then
    compile txpwm -DTOP tb/scan/sram_black_box.sv "$work/txpwm.v"
fi

# Run the three pattern groups of each level, at most four simulations at a time
run_group() {
    local level=$1 group=$2
    stdbuf -oL vvp -n "$work/$level/flush.vvp" +group="$group" 2>&1 | tee "$work/$level/group$group.log" \
        | grep --line-buffered -E '^(Shifting|  group)' | sed -u "s/^ */$level: /"
    echo "${PIPESTATUS[0]}" > "$work/$level/group$group.rc"
}
echo "Shifting"
if [[ $levels == *" txpwm" ]]; then
    run_group txpwm 1 &
    run_group txpwm 2 &
    run_group txpwm 0 &
    (for group in 0 1 2; do run_group txpwm_tile "$group"; done) &
else
    for group in 0 1 2; do
        run_group txpwm_tile "$group" &
    done
fi
wait

# Report every chain over all groups
failures=0
[[ $trace_status -eq 0 ]] || failures=$((failures + 1))
for level in $levels; do
    for group in 0 1 2; do
        log=$work/$level/group$group.log
        if [[ $(cat "$work/$level/group$group.rc" 2> /dev/null) != 0 ]] || ! grep -q '^GROUP ' "$log"; then
            echo "FAIL $level group $group: simulation did not finish (see $log)"
            failures=$((failures + 1))
        fi
    done
    chain_count=$(sed -nE 's/^localparam int CHAINS = ([0-9]+);/\1/p' "$work/$level/chains.svh")
    [[ -n $chain_count ]] || give_up "chains: no chain count for $level"
    for ((chain = 0; chain < chain_count; chain++)); do
        lines=$(grep -hE "^CHAIN $chain " "$work"/$level/group{0,1,2}.log 2> /dev/null)
        length=$(echo "$lines" | awk 'NR == 1 {print $3}')
        passed=$(echo "$lines" | grep -c " PASS ")
        bits=$(echo "$lines" | awk '$4 == "PASS" {sum += $5} END {print sum + 0}')
        if [[ $passed -eq 3 ]]; then
            echo "PASS $level chain $chain: $length flops, $bits bits out after exactly $length edges"
        else
            echo "FAIL $level chain $chain: $passed of 3 groups passed"
            echo "$lines" | grep " FAIL " | sed 's/^/    /'
            failures=$((failures + 1))
        fi
    done

    # Report the walking 0 through each tile's reset pipeline and the reset pins
    pipeline_lines=$(grep -h '^PIPELINE ' "$work/$level/group0.log" 2> /dev/null)
    if [[ -n $pipeline_lines ]]; then
        echo "$pipeline_lines" | sed -E "s/^PIPELINE (PASS|FAIL) /\1 $level reset pipeline /"
    fi
    if [[ -z $pipeline_lines ]] || echo "$pipeline_lines" | grep -q '^PIPELINE FAIL'; then
        [[ -n $pipeline_lines ]] || echo "FAIL $level reset pipeline: no report"
        failures=$((failures + 1))
    fi
    for group in 0 1 2; do
        reset_line=$(grep -h '^RESETS ' "$work/$level/group$group.log" 2> /dev/null)
        if [[ $reset_line == "RESETS PASS"* ]]; then
            echo "PASS $level group $group resets: ${reset_line#RESETS PASS }"
        else
            echo "FAIL $level group $group resets: ${reset_line#RESETS FAIL }"
            failures=$((failures + 1))
        fi
    done
done

echo "Run time: $((SECONDS - start)) s"
if [[ $failures -ne 0 ]]; then
    echo "SCAN FLUSH FAIL"
    exit 1
fi
echo "SCAN FLUSH PASS"
