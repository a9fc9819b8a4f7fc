#!/usr/bin/env bash
# Released wire splice test
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# Write a start and a routed DEF of three nets, in which the route moved net a
cat > "$work/start.def" <<'DEF'
VERSION 5.8 ;
DESIGN small ;
NETS 3 ;
- a ( u1 Y ) ( u2 A )
  + ROUTED Metal2 ( 100 200 ) ( 100 900 ) ;
- b ( u2 Y ) ( u3 A ) + USE SIGNAL
  + ROUTED Metal3 ( 300 200 ) ( 900 * ) ;
- c ( u3 Y ) ( u4 A ) ;
END NETS
END DESIGN
DEF
sed -e 's/( 100 200 ) ( 100 900 )/( 140 200 ) ( 140 900 )/' \
    -e 's/- c ( u3 Y ) ( u4 A ) ;/- c ( u3 Y ) ( u4 A )\n  + ROUTED Metal2 ( 500 200 ) ( 500 400 ) ;/' \
    "$work/start.def" > "$work/routed.def"

run() {
  python3 "$here/restore_def.py" --start "$work/start.def" --routed "$1" --nets "$work/nets.txt" \
    --output "$work/out.def"
}

# Give net a its start wire back and keep the others as routed
echo "== net a given back"
echo a > "$work/nets.txt"
if run "$work/routed.def" > "$work/run.log" 2>&1 && grep -q "( 100 200 ) ( 100 900 )" "$work/out.def" \
    && grep -q "( 500 200 ) ( 500 400 )" "$work/out.def" && ! grep -q "( 140 200 )" "$work/out.def"; then
  echo "pass: net a has its start wire, net c its routed one"
else
  cat "$work/run.log"
  fail "splice of net a"
fi

# Refuse a net whose pins differ between the two files
echo "== net with other pins"
sed 's/- a ( u1 Y ) ( u2 A )/- a ( u1 Y ) ( u5 A )/' "$work/routed.def" > "$work/rewired.def"
if run "$work/rewired.def" > "$work/rewired.log" 2>&1; then
  fail "a net with other pins was given its start wire"
elif grep -q "other pins" "$work/rewired.log"; then
  echo "pass: refused"
  cat "$work/rewired.log"
else
  cat "$work/rewired.log"
  fail "refused for another reason"
fi

# Refuse a NETS section whose count does not match its entries
echo "== wrong net count"
sed 's/^NETS 3 ;/NETS 4 ;/' "$work/routed.def" > "$work/count.def"
if run "$work/count.def" > "$work/count.log" 2>&1; then
  fail "a wrong net count was accepted"
elif grep -q "lists 4 nets but holds 3" "$work/count.log"; then
  echo "pass: refused"
  cat "$work/count.log"
else
  cat "$work/count.log"
  fail "refused for another reason"
fi

# With --drop-special, take a net that a held route made special out of SPECIALNETS and give it its start wire
echo "== held net a given back from the special nets"
awk '/^NETS 3 ;/ { print "SPECIALNETS 2 ;"; print "- VDD ( * VDD ) + USE POWER ;"; \
  print "- a ( u1 Y ) ( u2 A ) + USE SIGNAL"; print "  + FIXED Metal2 200 ( 100 200 ) ( 100 900 ) ;"; \
  print "END SPECIALNETS" } { print }' "$work/routed.def" > "$work/held.def"
run_held() {
  python3 "$here/restore_def.py" --start "$work/start.def" --routed "$1" --nets "$work/nets.txt" \
    --output "$work/out.def" --drop-special
}
if run_held "$work/held.def" > "$work/held.log" 2>&1 && grep -q "^SPECIALNETS 1 ;" "$work/out.def" \
    && ! grep -q "FIXED Metal2 200" "$work/out.def" && grep -q "ROUTED Metal2 ( 100 200 ) ( 100 900 )" "$work/out.def" \
    && grep -q "^- VDD" "$work/out.def"; then
  echo "pass: net a left the special nets with its start wire, VDD stayed"
else
  cat "$work/held.log"
  fail "held net a given back"
fi

# Refuse a listed net that is not a special net
echo "== listed net not special"
if run_held "$work/routed.def" > "$work/notheld.log" 2>&1; then
  fail "a net that is not special was taken out of the special nets"
elif grep -q "no SPECIALNETS section" "$work/notheld.log"; then
  echo "pass: refused"
  cat "$work/notheld.log"
else
  cat "$work/notheld.log"
  fail "refused for another reason"
fi
sed 's/^- a ( u1 Y ) ( u2 A ) + USE SIGNAL$/- b ( u2 Y ) ( u3 A ) + USE SIGNAL/' "$work/held.def" > "$work/other.def"
if run_held "$work/other.def" > "$work/other.log" 2>&1; then
  fail "net a was taken out of special nets that do not hold it"
elif grep -q "net a is not a special net" "$work/other.log"; then
  echo "pass: refused"
  cat "$work/other.log"
else
  cat "$work/other.log"
  fail "refused for another reason"
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures checks"
  exit 1
fi
echo "PASS all checks"
