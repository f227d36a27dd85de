#!/bin/bash
# held_def.py, the second post-route repair's DEF tool, on inputs written
# for it: the shapes it holds, a routing word it does not know, and each
# outcome of its release step.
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

# 3. release: a marker of a routed and a held net adds the held one (3);
# one between routed nets alone fails (1); none leaves it done (0)
printf 'b\nc\n' > "$work/routed.txt"
release() {
  printf "$1" > "$work/check.rpt"
  : > "$work/release.txt"
  $tool release "$work/routed.txt" "$work/check.rpt" "$work/release.txt" > "$work/release.out" 2>&1
  echo $?
}
held=$(release 'violation type: Corner Spacing\n\tsrcs: net:b net:a\n')
added=$(cat "$work/release.txt")
between=$(release 'violation type: Short\n\tsrcs: net:b net:c\n')
clean=$(release '')
if [ "$held" = 3 ] && [ "$added" = a ] && [ "$between" = 1 ] && [ "$clean" = 0 ]; then
  echo "held_def release adds a held partner, fails between routed nets, and ends when clean"
else
  echo "FAIL: held_def release gave $held ($added), $between and $clean"
  failures=$((failures + 1))
fi

[ $failures -eq 0 ] && echo "held_def: PASS" || { echo "held_def: FAIL"; exit 1; }
