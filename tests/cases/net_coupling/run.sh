#!/bin/bash
# net_coupling.py: shares on a small SPEF, and errors on bad inputs
set -u
here=$(cd "$(dirname "$0")" && pwd)
tool="python3 $here/../../../scripts/net_coupling.py"
failures=0
# small.spef.txt: the project's ignore list leaves out *.spef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cp "$here/small.spef.txt" "$work/small.spef"
sed 's/^3 \*1:1 \*3:1 0.003$/3 *1:1 0.003 extra/' "$work/small.spef" > "$work/bad_cap.spef"

out=$($tool "$work/small.spef" --nets clk_a --reference "$here/reference.txt")
wanted="clk_a: 10.00 fF, 3.00 fF coupled (30.0%)
reference: 2 nets, coupled share median 17.5%, largest 30.0%"
if [ "$out" = "$wanted" ]; then
  echo "net_coupling reads the shares"
else
  echo "FAIL: net_coupling printed: $out"; failures=$((failures + 1))
fi

if $tool "$work/small.spef" --nets clk_c > /dev/null 2>&1; then
  echo "FAIL: net_coupling passed a net that the SPEF does not hold"; failures=$((failures + 1))
else
  echo "net_coupling fails a missing net"
fi

message=$($tool "$work/bad_cap.spef" --nets clk_a 2>&1)
status=$?
if [ $status -eq 1 ] && echo "$message" | grep -q "bad_cap.spef:19: not a capacitance"; then
  echo "net_coupling fails an unreadable capacitance line"
else
  echo "FAIL: net_coupling gave exit $status for an unreadable capacitance line: $message"; failures=$((failures + 1))
fi

echo "$((3 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
