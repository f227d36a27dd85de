#!/bin/bash
# make signoff, the design's sign-off, read as a dry run (make -n, with
# MAKE=: so that no stage is built) and run with stand-ins for the sign-off
# command and the checks. The dry run must build every result first, then
# run the sign-off of the lane and then of the top, then every own check on
# the top's final stage, each command that make checks runs; the run with
# stand-ins must run every step even after a failure and exit non-zero
# when a sign-off run or a check fails. Two bad Makefiles, written here
# from the project's, must each be caught: one whose signoff target leaves
# out the own checks, and one whose signoff target does not fail on them.
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=$root/build/ci_dev/signoff_target
rm -rf "$work"
mkdir -p "$work/stub" || exit 2
failures=0

# the steps that the requirements' sign-off needs, listed here rather than
# read from the Makefile
results_steps="lane-gds lane-route-views top-final top-post-route top-eco top-eco-hold views"
check_commands="flow/scripts/rules_report.sh --level vpu_lane|flow/scripts/rules_report.sh --level vpu_top|\
scripts/flat_timing.sh vpu_lane|scripts/flat_timing.sh vpu_top|scripts/vt_share.sh vpu_lane|scripts/vt_share.sh vpu_top|\
scripts/scan_shift.sh vpu_lane|scripts/scan_shift.sh vpu_top|scripts/xcheck.sh|scripts/read_schedule.sh|scripts/clk_slew.sh"

# dry MAKEFILE NAME: prints what the signoff target of MAKEFILE misses;
# fails if it misses anything
dry() {
  local mk=$1 out=$work/$2.dry missing=0 step cmd
  if ! make --no-print-directory -C "$root" -f "$mk" -n MAKE=: signoff > "$out" 2>&1; then
    echo "$2: make -n signoff failed: $(tail -n 1 "$out")"
    return 1
  fi
  for step in $results_steps; do
    grep -Eq "^: --no-print-directory $step( |$)" "$out" || { echo "$2: no results step $step"; missing=1; }
  done
  grep -q 'signoff run signoff/vpu_lane.toml' "$out" || { echo "$2: no sign-off run of vpu_lane"; missing=1; }
  grep -q 'signoff run signoff/vpu_top.toml' "$out" || { echo "$2: no sign-off run of vpu_top"; missing=1; }
  # the recipe may be one shell line, so the order is read along the text
  if ! tr '\n' ' ' < "$out" | grep -q 'signoff run signoff/vpu_lane.toml.*signoff run signoff/vpu_top.toml'; then
    echo "$2: the lane's sign-off run does not come before the top's"; missing=1
  fi
  while IFS= read -r cmd; do
    grep -qF "$cmd" "$out" || { echo "$2: no own check $cmd"; missing=1; }
  done < <(tr '|' '\n' <<< "$check_commands")
  grep -Eq 'scripts/flat_timing.sh vpu_top [^;]*vpu_top/eco_hold/6_final' "$out" || {
    echo "$2: the top's flat timing does not read the final stage (eco_hold)"; missing=1; }
  # every command that make checks runs
  make --no-print-directory -C "$root" -f "$mk" -n checks 2>/dev/null | tr ';' '\n' |
    grep -Eo '(if )?[a-z/_]+\.sh [^>]*>' | sed -E 's/^if //; s/ *>$//' | sort -u > "$work/$2.checks"
  [ -s "$work/$2.checks" ] || { echo "$2: make -n checks lists no check"; missing=1; }
  while IFS= read -r cmd; do
    grep -qF -- "$cmd" "$out" || { echo "$2: make checks runs $cmd, make signoff does not"; missing=1; }
  done < "$work/$2.checks"
  return $missing
}

# a stand-in for the sign-off command: logs its call and fails for the
# configuration named in STUB_FAIL
cat > "$work/stub/signoff" <<'STUB'
#!/bin/bash
echo "$*" >> "$STUB_LOG"
case "$*" in *"${STUB_FAIL:-none}"*) echo "SIGNOFF FAIL (stand-in)"; exit 1 ;; esac
echo "SIGNOFF PASS (stand-in)"
STUB
chmod +x "$work/stub/signoff"

# run MAKEFILE NAME FAIL CHECK_TWO: make signoff with the stand-in, MAKE=:
# and two checks, one (true) and two (CHECK_TWO); prints its exit status
run() {
  local log=$work/$2.log
  : > "$work/$2.calls"
  PATH=$work/stub:$PATH STUB_LOG=$work/$2.calls STUB_FAIL=$3 \
    make --no-print-directory -C "$root" -f "$1" MAKE=: OWN_CHECKS="one two" check_one=true check_two=$4 \
    CHECKS="$work/$2.checks_out" signoff > "$log" 2>&1
  echo $?
}

# functional MAKEFILE NAME: prints what the signoff target does wrong with
# stand-ins; fails if anything
functional() {
  local bad=0 status
  status=$(run "$1" "$2.pass" none true)
  [ "$status" = 0 ] || { echo "$2: fails with every step passing (exit $status)"; bad=1; }
  status=$(run "$1" "$2.check" none false)
  [ "$status" != 0 ] || { echo "$2: passes with an own check failing"; bad=1; }
  status=$(run "$1" "$2.lane" vpu_lane.toml true)
  [ "$status" != 0 ] || { echo "$2: passes with the lane's sign-off failing"; bad=1; }
  grep -q 'vpu_top.toml' "$work/$2.lane.calls" || { echo "$2: the top's sign-off run is skipped after the lane's fails"; bad=1; }
  grep -q 'checks: one PASS' "$work/$2.lane.log" || { echo "$2: the own checks are skipped after a sign-off run fails"; bad=1; }
  status=$(run "$1" "$2.top" vpu_top.toml true)
  [ "$status" != 0 ] || { echo "$2: passes with the top's sign-off failing"; bad=1; }
  return $bad
}

# the project's Makefile passes
if dry "$root/Makefile" project && functional "$root/Makefile" project; then
  echo "signoff_target: make signoff builds every result, runs both sign-off runs, lane first, and the $(wc -l < "$work/project.checks") own checks of make checks, and fails if any fails"
else
  echo "FAIL: signoff_target: the project's make signoff"
  failures=$((failures + 1))
fi

# bad MAKEFILE NAME AWK: a copy of the project's Makefile edited by AWK
# inside the signoff target's recipe, which must change it
bad() {
  awk "$2" "$root/Makefile" > "$work/$1.mk"
  if cmp -s "$root/Makefile" "$work/$1.mk"; then
    echo "FAIL: the edit for $1 no longer matches the Makefile"
    exit 2
  fi
}
# bad 1: the signoff target without the own checks
bad no_checks '/^signoff:/ { in_recipe = 1 } in_recipe && /^\t\$\(own_checks\) \\$/ { next } /^$/ { in_recipe = 0 } { print }'
# bad 2: the signoff target that lists failures but exits zero
bad no_exit '/^signoff:/ { in_recipe = 1 } in_recipe && /^\tif \[ -n "\$\$failed" \]/ { next } /^$/ { in_recipe = 0 } { print }'

if dry "$work/no_checks.mk" no_checks > "$work/no_checks.why"; then
  echo "FAIL: signoff_target passes a signoff target without the own checks"
  failures=$((failures + 1))
else
  echo "signoff_target fails a signoff target without the own checks: $(head -n 1 "$work/no_checks.why")"
fi
if functional "$work/no_exit.mk" no_exit > "$work/no_exit.why"; then
  echo "FAIL: signoff_target passes a signoff target that exits zero after a failure"
  failures=$((failures + 1))
else
  echo "signoff_target fails a signoff target that exits zero after a failure: $(head -n 1 "$work/no_exit.why")"
fi

exit $failures
