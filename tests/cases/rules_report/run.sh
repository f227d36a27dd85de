#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
good=${1:-$root/build/vpu_lane/results/asap7/vpu_lane/base/3_place.odb}
lane_lef=${2:-$root/build/vpu_lane/views/vpu_lane.lef}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
work=$root/build/rules/selftest
mkdir -p "$work"
cd "$root"
failures=0

python3 flow/scripts/rules_build.py --out build/rules > /dev/null || exit 2

if flow/scripts/rules_report.sh --placed --level vpu_lane "$good" > "$work/good.log"; then
  echo "rules_report passes the placed lane"
else
  echo "FAIL: rules_report rejects the placed lane"; cat "$work/good.log"; failures=$((failures + 1))
fi

GOOD_DB=$good BAD_DB=$work/bad.odb RULES_DIR=build/rules \
  openroad -no_init -no_splash -exit tests/cases/rules_report/make_bad.tcl > "$work/make_bad.log" 2>&1 || {
  echo "FAIL: cannot build the bad database"; tail "$work/make_bad.log"; exit 2; }
flow/scripts/rules_report.sh --placed --level vpu_lane "$work/bad.odb" > "$work/bad.log"
status=$?
if [ $status -eq 1 ] && grep -Eq "unpadded listed cells +[1-9]" "$work/bad.log" \
    && grep -Eq "signal wire on reserved tracks +[1-9]" "$work/bad.log"; then
  echo "rules_report fails the bad lane (exit $status)"
else
  echo "FAIL: rules_report missed the bad lane (exit $status)"; cat "$work/bad.log"; failures=$((failures + 1))
fi

flow/scripts/rules_report.sh --level vpu_lane "$work/bad.odb" > "$work/bad_routed.log"
status=$?
if [ $status -eq 1 ] && grep -Eq "trunk wire below M5 +2 " "$work/bad_routed.log"; then
  echo "rules_report fails a trunk on M2, and one in two pieces, but not an SRAM's clock net (exit $status)"
else
  echo "FAIL: rules_report missed a trunk on M2 or took an SRAM's clock net for one (exit $status, 2 segments wanted)"
  cat "$work/bad_routed.log"; failures=$((failures + 1))
fi

# the top: a lane's clk pin is a trunk load
TECH_LEF=$kit/asap7_tech_1x_201209.lef CELL_LEF=$kit/asap7sc7p5t_28_L_1x_220121a.lef LANE_LEF=$lane_lef \
  RULES_DIR=build/rules BAD_DB=$work/bad_top.odb \
  openroad -no_init -no_splash -exit tests/cases/rules_report/make_bad_top.tcl > "$work/make_bad_top.log" 2>&1 || {
  echo "FAIL: cannot build the bad top database"; tail "$work/make_bad_top.log"; exit 2; }
flow/scripts/rules_report.sh --level vpu_top "$work/bad_top.odb" > "$work/bad_top.log"
status=$?
if [ $status -eq 1 ] && grep -Eq "trunk wire below M6 +1 .*, 2 trunk nets\)" "$work/bad_top.log" \
    && grep -Eq "^ +bad_lane_trunk M5 " "$work/bad_top.log"; then
  echo "rules_report fails a lane's clock net on M5 and passes one on M7 (exit $status)"
else
  echo "FAIL: rules_report missed a lane's clock net on M5 (exit $status, 1 segment of 2 trunk nets wanted)"
  cat "$work/bad_top.log"; failures=$((failures + 1))
fi

flow/scripts/rules_report.sh --placed --level vpu_lane "$work/missing.odb" > "$work/missing.log"
status=$?
if [ $status -eq 2 ]; then
  echo "rules_report fails a missing database (exit $status)"
else
  echo "FAIL: rules_report gave exit $status for a missing database"; failures=$((failures + 1))
fi

# paths named from the build folder, whether given through its link or not
shown=$(flow/scripts/rules_report.sh --print-command --level vpu_top --lane "$root/build/lane/6_final.odb" \
  "$(realpath -m "$root/build")/top/6_final.odb")
wanted="flow/scripts/rules_report.sh --level vpu_top --lane build/lane/6_final.odb build/top/6_final.odb"
outside=$(flow/scripts/rules_report.sh --print-command --level vpu_lane /elsewhere/6_final.odb)
if [ "$shown" = "$wanted" ] && [ "$outside" = "flow/scripts/rules_report.sh --level vpu_lane /elsewhere/6_final.odb" ]; then
  echo "rules_report names its databases from the build folder"
else
  echo "FAIL: rules_report printed '$shown' and '$outside'"; failures=$((failures + 1))
fi

echo "$((6 - failures)) passed, $failures failed"
[ $failures -eq 0 ]
