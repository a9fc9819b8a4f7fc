#!/bin/bash
# Detailed route of the mask ECO with the released wires held, in rounds
#
# Every released net whose wire the ECO keeps is held as a special net, so that the router cannot move it, and
# the new and changed nets are routed around it. Where the route cannot be finished beside a held wire, the
# router's violations name that net: it is freed, the router may then move it, and the route runs again from
# the input. The released wires of the held nets then go back into the routed DEF as ordinary wires.
set -euo pipefail

work=$HELD_WORK
rounds=${HELD_ROUNDS:-6}
# Passes of the router in each round. A route that can finish beside the held wires does so within about ten
# passes here; one that cannot stays at the same few violations, and the next round frees the nets in them.
export HELD_ITERATIONS=${HELD_ITERATIONS:-10}
openroad="openroad -no_init -exit -threads ${NUM_CORES:-8}"
rm -rf "$work"
mkdir -p "$work"

echo "== export the input's wires and guides"
HELD_STEP=export $openroad flow/txpwm_mask/held_route.tcl
python3 flow/txpwm_mask/wire_patches.py --def "$work/start.def" --output "$work/patches.txt"

: > "$work/free.txt"
clean=0
for round in $(seq 1 "$rounds"); do
    echo "== round $round: $(wc -l < "$work/free.txt") released nets free"
    HELD_STEP=route $openroad flow/txpwm_mask/held_route.tcl
    read -r violations listed antenna_nets <<< "$(tr '\n' ' ' < "$work/figures.txt")"
    if ! [[ ${violations:-} =~ ^[0-9]+$ && ${listed:-} =~ ^[0-9]+$ && ${antenna_nets:-} =~ ^[0-9]+$ ]]; then
        echo "held_route: unreadable figures in $work/figures.txt" >&2
        exit 1
    fi
    cp "$work/route_drc.rpt" "$work/round${round}_drc.rpt" 2>/dev/null || true
    cp "$work/free.txt" "$work/round${round}_free.txt"
    if [[ $violations -eq 0 && $listed -eq 0 && $antenna_nets -eq 0 ]]; then
        clean=1
        break
    fi
    if [[ $violations -eq 0 && $listed -eq 0 ]]; then
        echo "held_route: $antenna_nets antenna nets remain after the repair" >&2
        exit 1
    fi
    if [[ ! -s $work/conflicts.txt ]]; then
        echo "held_route: $violations violations that touch no held net; see $work/route_drc.rpt" >&2
        exit 1
    fi
    sort -u "$work/free.txt" "$work/conflicts.txt" > "$work/free_next.txt"
    mv "$work/free_next.txt" "$work/free.txt"
done
if [[ $clean -ne 1 ]]; then
    echo "held_route: violations remain after $rounds rounds; see $work/route_drc.rpt" >&2
    exit 1
fi
echo "FIGURE held route rounds: $round, $(wc -l < "$work/free.txt") released nets freed"

echo "== give the held nets their released wires as ordinary wires, and check"
python3 flow/txpwm_mask/restore_def.py --start "$work/start.def" --routed "$work/routed.def" \
    --nets "$work/held.txt" --drop-special --output "$work/final.def"
HELD_STEP=import $openroad flow/txpwm_mask/held_route.tcl
