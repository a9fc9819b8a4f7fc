#!/usr/bin/env bash
# Reset check against spoiled netlists

set -u
cd "$(dirname "$0")/.."

# Spoil copies of the final top netlist; each spoiled copy must fail its own way
tile_netlist=${1:-build/txpwm_tile/6_final.v}
top_netlist=${2:-build/txpwm/6_final.v}
work=build/reset_xcheck/test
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

# Run the check on a top netlist; keep its output and exit code
run_check() {
    local name=$1 top=$2
    RESET_XCHECK_WORK=$work/$name bash scripts/reset_xcheck.sh "$work/tile.v" "$top" > "$work/$name.log" 2>&1
    echo $? > "$work/$name.rc"
}

# Expect a non-zero exit, a FAIL line that matches a pattern and the closing FAIL line
expect_fail() {
    local name=$1 pattern=$2
    local rc
    rc=$(cat "$work/$name.rc")
    if [[ $rc -ne 0 ]] && grep -qE "^FAIL $pattern" "$work/$name.log" && [[ $(tail -1 "$work/$name.log") == "RESET XCHECK FAIL" ]]; then
        echo "ok     $name: $(grep -E "^FAIL $pattern" "$work/$name.log" | head -1 | cut -c1-150)"
    else
        echo "MISSED $name: exit $rc, no line 'FAIL $pattern' (see $work/$name.log)"
        failures=$((failures + 1))
    fi
}

# Spoil the driver of one output port bit: take the reset off the register behind it, or cut the port off
spoil() {
    local kind=$1 port=$2 source=$3 target=$4
    python3 - "$kind" "$port" "$source" "$target" <<'EOF'
import re
import sys

kind, port, source, target = sys.argv[1:]
text = open(source).read()
statement = re.compile(r"^ (sg13g2_\w+) (\S+)\s+\((.*?)\);", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*)\)")
cells = {}
driver = {}
for match in statement.finditer(text):
    pins = {name: net.strip() for name, net in pin.findall(match.group(3))}
    cells[match.group(2)] = (match.group(1), pins, match)
    for output in ("Q", "X", "Y"):
        if output in pins:
            driver[pins[output]] = match.group(2)


def rewrite(name, pin_name, net):
    global text
    match = cells[name][2]
    body = re.sub(rf"\.{pin_name}\([^()]*\)", lambda _: f".{pin_name}({net})", match.group(0), count=1)
    text = text[:match.start()] + body + text[match.end():]
    print(f"Spoiled {name}: {pin_name} now on {net}")


# Walk back from the port through buffers
port_driver = driver.get(port)
name = port_driver
while name and re.match(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$", cells[name][0]):
    name = driver.get(cells[name][1]["A"])
if port_driver is None or name is None:
    print(f"No driver found behind {port}")
    sys.exit(1)
if kind == "no_reset":
    if "RESET_B" not in cells[name][1]:
        print(f"{port} comes from {cells[name][0]} {name}, not a flop with reset")
        sys.exit(1)
    rewrite(name, "RESET_B", "1'b1")
elif kind == "undriven":
    output = [pin_name for pin_name, net in cells[port_driver][1].items() if net == port][0]
    rewrite(port_driver, output, "open_" + re.sub(r"\W", "_", port))
open(target, "w").write(text)
EOF
}

# Check the unspoiled netlists
echo "Checking $top_netlist"
run_check good "$work/top.v"
grep -E "^(PASS|FAIL|NOTE) |^RESET XCHECK" "$work/good.log"

# Take the reset off the register behind apb_prdata[0]; it holds its unknown start value until a read
echo "Spoiling: no reset on the apb_prdata[0] register"
if spoil no_reset "apb_prdata[0]" "$work/top.v" "$work/no_reset.v"; then
    run_check no_reset "$work/no_reset.v"
    expect_fail no_reset "apb_prdata\[31:0\] (during|after) the resets: unknown"
else
    failures=$((failures + 1))
fi

# Cut tx_code[0] off its output buffer, which leaves the port undriven
echo "Spoiling: tx_code[0] undriven"
if spoil undriven "tx_code[0]" "$work/top.v" "$work/undriven.v"; then
    run_check undriven "$work/undriven.v"
    expect_fail undriven "tx_code\[607:0\] after the resets: unknown"
else
    failures=$((failures + 1))
fi

# Check a netlist that does not exist
echo "Checking a missing netlist"
run_check missing "$work/no_such.v"
expect_fail missing "input: "

if [[ $failures -ne 0 ]]; then
    echo "Reset check test: $failures spoiled inputs not caught"
    exit 1
fi
echo "Reset check test: every spoiled input caught"
