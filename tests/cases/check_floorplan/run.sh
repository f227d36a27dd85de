#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
results=$root/build/vpu_lane/results/asap7/vpu_lane/base
good=${1:-$results/3_place.odb}
floorplan=$(dirname "$good")/2_1_floorplan.odb
work=$root/build/floorplan_dev/selftest
mkdir -p "$work"
cd "$root"
failures=0

if scripts/check_floorplan.sh vpu_lane "$good" "$floorplan" > "$work/good.log"; then
  echo "check_floorplan passes the placed lane"
else
  echo "FAIL: check_floorplan rejects the placed lane"; cat "$work/good.log"; failures=$((failures + 1))
fi

GOOD_DB=$good BAD_DB=$work/bad.odb \
  openroad -no_init -no_splash -exit tests/cases/check_floorplan/make_bad.tcl > "$work/make_bad.log" 2>&1 || {
  echo "FAIL: cannot build the bad database"; tail "$work/make_bad.log"; exit 2; }
scripts/check_floorplan.sh vpu_lane "$work/bad.odb" "$floorplan" > "$work/bad.log"
status=$?
expected=0
for pattern in "is R0, not MY" "has no halo" "pin uop_valid is south, not north" "chain 3 stops"; do
  grep -q "$pattern" "$work/bad.log" && expected=$((expected + 1))
done
if [ $status -eq 1 ] && [ $expected -eq 4 ]; then
  echo "check_floorplan fails the bad lane (exit $status, 4 of 4 faults named)"
else
  echo "FAIL: check_floorplan missed the bad lane (exit $status, $expected of 4 faults named)"
  cat "$work/bad.log"; failures=$((failures + 1))
fi

scripts/check_floorplan.sh vpu_lane "$work/missing.odb" "$floorplan" > "$work/missing.log"
status=$?
if [ $status -eq 2 ]; then
  echo "check_floorplan fails a missing database (exit $status)"
else
  echo "FAIL: check_floorplan gave exit $status for a missing database"; failures=$((failures + 1))
fi

echo "$((3 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
