#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
good=${1:-$root/build/vpu_lane/results/asap7/vpu_lane/base/3_place.odb}
sdc=$root/flow/sdc/vpu_lane.func.sdc
work=$root/build/ci_dev/gate_selftest
mkdir -p "$work"
cd "$root"
failures=0
total=0

gate() {
  make --no-print-directory ci-gate GATE_DB="$1" GATE_SDC="$2" GATE_LOG="$3" LOG_DIR="$work" > "$work/$3.out" 2>&1
}

# expect NAME DB SDC LINE: the gate fails and counts at least one on LINE
expect() {
  total=$((total + 1))
  gate "$2" "$3" "$1"
  status=$?
  if [ $status -ne 0 ] && grep -Eq "^gate: $4 +[1-9]" "$work/$1.out" && grep -q "^gate: 3 passed, 1 failed" "$work/$1.out"; then
    echo "gate fails $1: $(grep "^gate: $4" "$work/$1.out" | sed 's/^gate: //; s/  */ /g')"
  else
    echo "FAIL: gate missed $1 (exit $status)"
    grep "^gate:" "$work/$1.out"
    failures=$((failures + 1))
  fi
}

total=$((total + 1))
if gate "$good" "$sdc" good; then
  echo "gate passes the placed lane"
else
  echo "FAIL: gate rejects the placed lane"
  grep -A3 "^gate:\|^  " "$work/good.out" | head -20
  failures=$((failures + 1))
fi

# bad constraints on the good database
sed '/^set_output_delay .*\$links_out$/d' "$sdc" > "$work/no_output_delay.sdc"
if cmp -s "$sdc" "$work/no_output_delay.sdc"; then
  echo "FAIL: no set_output_delay on \$links_out to drop"; exit 2
fi
{ cat "$sdc"; echo 'set_load 10 [get_ports flag_spare]'; } > "$work/missing_port.sdc"
expect no_output_delay "$good" "$work/no_output_delay.sdc" "unconstrained endpoints"
expect missing_port "$good" "$work/missing_port.sdc" "unmatched constraints"

# bad databases
for fault in off_grid overlap open_supply; do
  GOOD_DB=$good BAD_DB=$work/$fault.odb FAULT=$fault \
    openroad -no_init -no_splash -exit tests/cases/gate/make_bad.tcl > "$work/make_$fault.log" 2>&1 || {
    echo "FAIL: cannot build the $fault database"; tail "$work/make_$fault.log"; exit 2; }
done
expect off_grid "$work/off_grid.odb" "$sdc" "illegal macros"
expect overlap "$work/overlap.odb" "$sdc" "illegal macros"
expect open_supply "$work/open_supply.odb" "$sdc" "unconnected supplies"

total=$((total + 1))
gate "$work/missing.odb" "$sdc" missing_db
status=$?
if [ $status -ne 0 ] && grep -q "^gate: cannot read" "$work/missing_db.out"; then
  echo "gate fails a missing database (exit $status)"
else
  echo "FAIL: gate gave exit $status for a missing database"; failures=$((failures + 1))
fi

echo "$((total - failures)) passed, $failures failed"
[ $failures -eq 0 ]
