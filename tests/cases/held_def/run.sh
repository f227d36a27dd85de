#!/bin/bash
# held_def.py, the second post-route repair's DEF tool, on inputs written
# for it: the shapes it holds, a routing word it does not know, and the
# guides it gives from wiring.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
tool="${PYTHON:-python3} $root/flow/scripts/held_def.py"
work=$root/build/ci_dev/held_def
mkdir -p "$work"
failures=0

# 1. net a is held as exact shapes: the M2 path from 100 to 900 at y 500,
# width 18, extended by 9 at each end; the M1 path from the via up, with
# no extension at its start and 9 at its end; the patch; the via. Net c
# lies over u2 (1000 to 1216 by 0 to 270) on M2 and is routed again.
if $tool hold --lef "$here/tech.lef" "$here/edit.def" "$here/nets.txt" "$here/cells.txt" \
    "$work/held.def" "$work/route.txt" > "$work/hold.out" 2>&1 &&
   grep -q "+ RECT M2 ( 91 491 ) ( 909 509 )" "$work/held.def" &&
   grep -q "+ RECT M1 ( 891 500 ) ( 909 709 )" "$work/held.def" &&
   grep -q "+ RECT M2 ( 80 491 ) ( 100 509 )" "$work/held.def" &&
   grep -q "+ ROUTED M2 0 ( 900 500 ) VIA12" "$work/held.def" &&
   [ "$(cat "$work/route.txt")" = "$(printf 'b\nc')" ]; then
  echo "held_def holds net a as its shapes and routes b and c"
else
  echo "FAIL: held_def hold"; cat "$work/hold.out"; grep -A6 -- "- a " "$work/held.def"
  failures=$((failures + 1))
fi

# 2. a routing word that it does not know stops it
sed 's/VIA12$/VIA99/' "$here/edit.def" > "$work/bad.def"
if $tool hold --lef "$here/tech.lef" "$work/bad.def" "$here/nets.txt" "$here/cells.txt" \
    "$work/bad_held.def" "$work/bad_route.txt" > "$work/bad.out" 2>&1; then
  echo "FAIL: held_def read an unknown via"
  failures=$((failures + 1))
else
  echo "held_def fails on an unknown via: $(tail -n 1 "$work/bad.out")"
fi

# 3. guides: each wire's and via's box widened to the 400 nm gcells, the
# last gcell ending at the die's edge (net c); the wiring taken out; a DEF
# without a gcell grid stops it
expected=$(printf 'a\n(\n800 400 1200 800 M1\n0 400 400 800 M2\n0 400 1200 800 M2\n800 400 1200 800 M2\n)\nc\n(\n800 0 2000 400 M2\n)')
if $tool guides --lef "$here/tech.lef" "$here/edit.def" "$work/unrouted.def" "$work/guides.txt" \
    > "$work/guides.out" 2>&1 &&
   [ "$(cat "$work/guides.txt")" = "$expected" ] &&
   ! grep -q ROUTED "$work/unrouted.def" &&
   grep -q -- "- a ( u1 Y ) ( u2 A ) + USE SIGNAL ;" "$work/unrouted.def"; then
  echo "held_def guides gives the gcells of each wire and takes the wiring out"
else
  echo "FAIL: held_def guides"; cat "$work/guides.out" "$work/guides.txt"
  failures=$((failures + 1))
fi
grep -v GCELLGRID "$here/edit.def" > "$work/nogrid.def"
if $tool guides --lef "$here/tech.lef" "$work/nogrid.def" "$work/nogrid_unrouted.def" "$work/nogrid.txt" \
    > "$work/nogrid.out" 2>&1; then
  echo "FAIL: held_def guides read a DEF without a gcell grid"
  failures=$((failures + 1))
else
  echo "held_def guides fails without a gcell grid: $(tail -n 1 "$work/nogrid.out")"
fi

[ $failures -eq 0 ] && echo "held_def: PASS" || { echo "held_def: FAIL"; exit 1; }
