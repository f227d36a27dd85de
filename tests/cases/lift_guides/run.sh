#!/bin/bash
# lift_guides.py, which moves a clock trunk net's guides onto the trunk
# layers away from its pins, on inputs written for it: a net t on M2 from
# one pin to the other 1000 nm away, on 100 nm gcells, with M3 and M4 as
# the trunk layers; net s is not a trunk net.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
tool="${PYTHON:-python3} $root/flow/scripts/lift_guides.py --lef $here/tech.lef --layers M3 M4"
work=$root/build/ci_dev/lift_guides
mkdir -p "$work"
failures=0

# 1. within one gcell of a pin, t keeps its layers and gains those up to
# M4; between, its M2 gcells go to M4 (the trunk layer of its direction)
expected=$(printf 's\n(\n0 0 100 100 M1\n)\nt\n(\n0 200 100 300 M1\n900 200 1000 300 M1\n0 200 200 300 M2\n800 200 1000 300 M2\n0 200 200 300 M3\n800 200 1000 300 M3\n0 200 1000 300 M4\n)')
if $tool --zone 1 --room 0 "$here/guides.txt" "$here/trunk.txt" "$work/lifted.txt" > "$work/lift.out" 2>&1 &&
   [ "$(cat "$work/lifted.txt")" = "$expected" ] &&
   grep -q "1 trunk nets, 1 with gcells below M3 away from their pins, 6 such gcells lifted" "$work/lift.out"; then
  echo "lift_guides moves the trunk net's wire onto M4 away from its pins and copies the other net"
else
  echo "FAIL: lift_guides"; cat "$work/lift.out" "$work/lifted.txt"
  failures=$((failures + 1))
fi

# 2. room: a gcell around each lifted one opens on M4 too
if $tool --zone 1 --room 1 "$here/guides.txt" "$here/trunk.txt" "$work/room.txt" > "$work/room.out" 2>&1 &&
   grep -qx "100 100 900 200 M4" "$work/room.txt" && grep -qx "100 300 900 400 M4" "$work/room.txt"; then
  echo "lift_guides opens the trunk layers around the lifted gcells"
else
  echo "FAIL: lift_guides room"; cat "$work/room.out" "$work/room.txt"
  failures=$((failures + 1))
fi

# 3. a trunk net without guides, and a line it does not know, stop it
sed 's/^net t$/net u/' "$here/trunk.txt" > "$work/missing.txt"
if $tool "$here/guides.txt" "$work/missing.txt" "$work/missing_out.txt" > "$work/missing.out" 2>&1; then
  echo "FAIL: lift_guides took a trunk net that has no guides"
  failures=$((failures + 1))
else
  echo "lift_guides fails on a trunk net without guides: $(tail -n 1 "$work/missing.out")"
fi
sed 's/^pin 50 250 60 260$/pin 50 250 60/' "$here/trunk.txt" > "$work/bad.txt"
if $tool "$here/guides.txt" "$work/bad.txt" "$work/bad_out.txt" > "$work/bad.out" 2>&1; then
  echo "FAIL: lift_guides read a pin of three numbers"
  failures=$((failures + 1))
else
  echo "lift_guides fails on a line it does not know: $(tail -n 1 "$work/bad.out")"
fi

[ $failures -eq 0 ] && echo "lift_guides: PASS" || { echo "lift_guides: FAIL"; exit 1; }
