#!/bin/bash
# wire_edit.py, which replaces named paths of a routed net in a DEF, on a
# DEF written for it: net a gets its M4 path replaced by two short ones and
# its first path (after ROUTED) lengthened; net b, with the same M4 path,
# stays as it is. An edit that names a path or a net that the DEF lacks
# stops the script and writes nothing.
set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
tool="${PYTHON:-python3} $root/flow/scripts/wire_edit.py"
work=$root/build/ci_dev/wire_edit
mkdir -p "$work"
failures=0

# 1. the edits land on net a only, in place, with ROUTED kept first
expected=$(cat <<'DEF'
VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - a ( u1 A ) ( u2 A ) + USE CLOCK
      + ROUTED M6 ( 1000 2000 ) ( 9000 * )
      NEW M5 ( 5000 2000 ) ( * 1000 )
      NEW M4 ( 1000 1000 ) ( 1100 * )
      NEW M4 ( 8000 1000 ) ( 9000 * ) ;
    - b ( u3 A ) ( u4 A )
      + ROUTED M4 ( 1000 1000 ) ( 9000 * ) ;
END NETS
END DESIGN
DEF
)
rm -f "$work/good.def"
if $tool "$here/in.def" "$here/good.edits" "$work/good.def" > "$work/good.out" 2>&1 &&
   [ "$(cat "$work/good.def")" = "$expected" ] &&
   grep -q "2 paths replaced on 1 nets" "$work/good.out"; then
  echo "wire_edit replaces net a's paths and leaves net b as it is"
else
  echo "FAIL: wire_edit on good edits"; cat "$work/good.out" "$work/good.def"
  failures=$((failures + 1))
fi

# 2. and 3. a path or a net that is not there: an error, and no output
for bad in missing nonet; do
  rm -f "$work/$bad.def"
  if $tool "$here/in.def" "$here/$bad.edits" "$work/$bad.def" > "$work/$bad.out" 2>&1; then
    echo "FAIL: wire_edit accepted $bad.edits"
    failures=$((failures + 1))
  elif [ -e "$work/$bad.def" ] || ! grep -q "found 0 times" "$work/$bad.out"; then
    echo "FAIL: wire_edit on $bad.edits"; cat "$work/$bad.out"
    failures=$((failures + 1))
  else
    echo "wire_edit stops on $bad.edits: $(cat "$work/$bad.out")"
  fi
done

exit $failures
