#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases/view_arcs
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$root"
passed=0
failures=0

arcs() {
  local name=$1
  shift
  python3 flow/common/view_arcs.py "$@" > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

expect_pass() {
  local name=$1
  if [ "$(cat "$work/$name.status")" -eq 0 ] && [ "$(tail -n 1 "$work/$name.log")" = "view_arcs: PASS" ]; then
    echo "view_arcs passes $name"
    passed=$((passed + 1))
  else
    echo "FAIL: view_arcs rejects $name"
    cat "$work/$name.log"
    failures=$((failures + 1))
  fi
}

# exit status, and a line that the log must hold
expect_fail() {
  local name=$1 status=$2 pattern=$3
  if [ "$(cat "$work/$name.status")" -eq "$status" ] && grep -Eq -- "$pattern" "$work/$name.log"; then
    echo "view_arcs fails $name: $(grep -E -- "$pattern" "$work/$name.log" | head -n 1)"
    passed=$((passed + 1))
  else
    echo "FAIL: view_arcs missed $name (exit $(cat "$work/$name.status"), wanted $status and $pattern)"
    cat "$work/$name.log"
    failures=$((failures + 1))
  fi
}

small=$cases/small.lib
exempt=$cases/exempt.txt

# good inputs
arcs small --exempt "$exempt" "$small"
expect_pass small
arcs lane_views --exempt flow/common/view_arcs_exempt.txt views/vpu_lane/vpu_lane_{WC,TC,BC}.lib
expect_pass lane_views

# pins without arcs
sed '/pin("valid")/,/pin("bypass")/s/timing()/internal_power()/' "$small" > "$work/input.lib"
arcs input --exempt "$exempt" "$work/input.lib"
expect_fail input 1 '^view_arcs:   no arc on 1: valid$'

sed '/pin("data\[0\]")/,$s/timing()/internal_power()/' "$small" > "$work/bit.lib"
arcs bit --exempt "$exempt" "$work/bit.lib"
expect_fail bit 1 '^view_arcs:   no arc on 1: data\[0\]$'

# An input whose only arc is combinational keeps it in the output's group,
# so losing that group leaves both pins bare.
sed '/pin("mirror")/,/bus("data")/s/timing()/internal_power()/' "$small" > "$work/through.lib"
arcs through --exempt "$exempt" "$work/through.lib"
expect_fail through 1 '^view_arcs:   no arc on 2: bypass mirror$'

# the list itself
printf 'small  valid  held constant\n' > "$work/valid.txt"
arcs stale --exempt "$work/valid.txt" "$small"
expect_fail stale 1 '^view_arcs:   exempt but with arcs: valid$'

printf 'small  spare  connected to nothing\nsmall  extra[3:2]  removed\n' > "$work/extra.txt"
arcs absent --exempt "$work/extra.txt" "$small"
expect_fail absent 1 '^view_arcs:   exempt but not a pin: extra\[3:2\]$'

printf 'small  spare\n' > "$work/bare.txt"
arcs reason --exempt "$work/bare.txt" "$small"
expect_fail reason 2 '^view_arcs: ERROR .*no reason given$'

# views that cannot be read
head -n -3 "$small" > "$work/cut.lib"
arcs cut --exempt "$exempt" "$work/cut.lib"
expect_fail cut 2 '^view_arcs: ERROR group .* is not closed$'

arcs missing --exempt "$exempt" "$work/none.lib"
expect_fail missing 2 '^view_arcs: ERROR .*none\.lib'

echo "$passed passed, $failures failed"
[ $failures -eq 0 ]
