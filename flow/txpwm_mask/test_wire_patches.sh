#!/usr/bin/env bash
# Wire patch list test
set -u

here=$(cd "$(dirname "$0")" && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

fail() {
  echo "FAIL $1"
  failures=$((failures + 1))
}

# A DEF of three nets: a with one patch, b with a tapered patch, c unrouted
cat > "$work/good.def" <<'DEF'
VERSION 5.8 ;
DESIGN small ;
NETS 3 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 100 200 ) ( * 900 )
      NEW Metal2 ( 100 200 ) RECT ( -100 -570 100 0 )  ;
    - b ( u2 Y ) ( u3 A ) + USE CLOCK + NONDEFAULTRULE NDR
      + ROUTED Metal3 TAPER ( 300 200 ) ( 900 * )
      NEW Metal3 TAPER ( 900 200 ) RECT ( -570 -100 0 100 ) ;
    - c ( u3 Y ) ( u4 A ) ;
END NETS
END DESIGN
DEF

echo "== patches of a small DEF"
if python3 "$here/wire_patches.py" --def "$work/good.def" --output "$work/good.txt" > "$work/good.log" 2>&1 \
    && [ "$(cat "$work/good.txt")" = "$(printf 'a Metal2 0 -370 200 200\nb Metal3 330 100 900 300')" ]; then
  echo "pass: both patches with their boxes"
else
  cat "$work/good.log" "$work/good.txt"
  fail "patch boxes"
fi

echo "== unreadable patch"
sed 's/RECT ( -100 -570 100 0 )/RECT ( -100 -570 100 )/' "$work/good.def" > "$work/bad.def"
if python3 "$here/wire_patches.py" --def "$work/bad.def" --output "$work/bad.txt" > "$work/bad.log" 2>&1; then
  fail "an unreadable patch was accepted"
elif grep -q "net a has 1 RECT entries, 0 of them readable" "$work/bad.log"; then
  echo "pass: refused"
  cat "$work/bad.log"
else
  cat "$work/bad.log"
  fail "refused for another reason"
fi

echo "== wrong net count"
sed 's/^NETS 3 ;/NETS 2 ;/' "$work/good.def" > "$work/count.def"
if python3 "$here/wire_patches.py" --def "$work/count.def" --output "$work/count.txt" > "$work/count.log" 2>&1; then
  fail "a wrong net count was accepted"
elif grep -q "lists 2 nets but holds 3" "$work/count.log"; then
  echo "pass: refused"
  cat "$work/count.log"
else
  cat "$work/count.log"
  fail "refused for another reason"
fi

if [ "$failures" -ne 0 ]; then
  echo "FAIL $failures checks"
  exit 1
fi
echo "PASS all checks"
