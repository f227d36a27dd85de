#!/bin/bash
# usage: bench_lanes.sh N [N ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BENCH_LANES_WORK:-$root/build/bench_lanes}
design=$root/designs/vpu_top.json
minutes=${BENCH_LANES_MINUTES:-5}

fail() {
  echo "bench_lanes: FAIL $*"
  exit 1
}

[ $# -gt 0 ] || fail "no lane count given"
for tool in verilator python3 make timeout; do
  command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -f "$design" ] || fail "missing $design"

# bench files, runs and clock period from the design file
read_design() {
  python3 - "$design" "$1" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
if sys.argv[2] == "files":
    print("\n".join(design["bench"]["files"]))
elif sys.argv[2] == "runs":
    print("\n".join(design["bench"]["plusargs"]))
else:
    print(design["clocks"][0]["period_ns"])
EOF
}

mapfile -t bench_files < <(read_design files)
mapfile -t runs < <(read_design runs)
period=$(read_design period)
[ ${#bench_files[@]} -gt 0 ] && [ ${#runs[@]} -gt 0 ] && [ -n "$period" ] \
  || fail "cannot read the bench from $design"

# cases that only this script runs, since signoff takes twelve runs at most
runs+=("+test=block_scales" "+test=scale_write" "+test=last_lane")

sources=("$root"/rtl/*.sv "$root"/rtl/sram/*.sv)
for file in "${bench_files[@]}"; do
  sources+=("$root/$file")
done

passed=0
failed=0
for lanes in "$@"; do
  case $lanes in
    6|7|8) ;;
    *) fail "lane count $lanes is not 6, 7 or 8" ;;
  esac
  folder=$work/n$lanes
  rm -rf "$folder"
  mkdir -p "$folder" || fail "cannot create $folder"

  # One simulation thread and two compile jobs keep the runs repeatable and
  # light. N reaches the design only with VPU_TOP_LANES defined.
  if ! (cd "$root" && verilator --binary --timing --threads 1 --timescale 1ns/1ps \
          -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
          --x-initial unique --x-assign unique -DVPU_TOP_LANES -GLANES="$lanes" \
          --top-module vpu_top_tb --Mdir "$folder/obj" -o bench -j 2 \
          "${sources[@]}") > "$folder/build.log" 2>&1; then
    grep -m1 '^%Error' "$folder/build.log"
    fail "the bench does not build at N = $lanes; see $folder/build.log"
  fi

  for index in "${!runs[@]}"; do
    log=$folder/run$index.log
    start=$(date +%s)
    # word splitting of the run's plusargs is wanted here
    (cd "$root" && timeout $((minutes * 60)) "$folder/obj/bench" +verilator+seed+1 \
       ${runs[$index]} +period_ns="$period") > "$log" 2>&1
    status=$?
    seconds=$(($(date +%s) - start))
    verdict=$(grep -v '^- \|^\s*$\|^FIGURE ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$verdict" = "BENCH PASS" ] \
        && ! grep -q 'BENCH FAIL\|%Error\|%Fatal' "$log"; then
      echo "PASS N=$lanes ${runs[$index]} ($seconds s)"
      passed=$((passed + 1))
    else
      [ $status -eq 124 ] && verdict="no verdict after $minutes minutes"
      echo "FAIL N=$lanes ${runs[$index]} ($seconds s): $(grep -m1 '^ERROR' "$log" || echo "$verdict")"
      failed=$((failed + 1))
    fi
  done
done

echo "bench_lanes: $passed passed, $failed failed"
[ $failed -eq 0 ]
