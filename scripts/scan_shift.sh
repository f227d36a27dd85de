#!/bin/bash
set -u

usage() {
  cat >&2 <<'EOF'
usage: scan_shift.sh vpu_lane [LANE.v|LANE.odb]
       scan_shift.sh vpu_top [TOP.v|TOP.odb [LANE.v|LANE.odb]]

Simulates the gate netlist in Icarus with resets inactive and scan_en high,
shifts a random burst and then zeros into every scan chain, and reports each
chain's length and polarity. Exit 0 only when every chain passes.
Netlists default to 6_final.v of the routed builds. A database is written
out as Verilog first. SCAN_SHIFT_WORK sets the work folder (default
build/scan_shift/LEVEL), SCAN_SHIFT_TIMEOUT the limit of each tool run in
seconds (default 1800).
Measured run times, one thread: the routed lane 11 s, the placed top with
the routed lanes 2 min.
EOF
  exit 2
}

[ $# -ge 1 ] && [ $# -le 3 ] || usage
level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
lane_results=$root/build/vpu_lane_route/results/asap7/vpu_lane/base
top_results=$root/build/vpu_top_route/results/asap7/vpu_top/base
case "$level" in
  vpu_lane)
    [ $# -le 2 ] || usage
    netlists=("${2:-$lane_results/6_final.v}") ;;
  vpu_top)
    netlists=("${2:-$top_results/6_final.v}" "${3:-$lane_results/6_final.v}") ;;
  *) usage ;;
esac
work=${SCAN_SHIFT_WORK:-$root/build/scan_shift/$level}

fail() {
  echo "scan_shift $level: FAIL  $1"
  exit 1
}

for tool in yosys iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
mkdir -p "$work" || fail "cannot create $work"
rm -f "$work"/netlist_*.v "$work"/trace.txt "$work"/setup.json "$work"/sim.vvp

# databases to Verilog
sources=()
for index in "${!netlists[@]}"; do
  file=${netlists[$index]}
  [ -f "$file" ] || fail "missing netlist $file"
  file=$(cd "$(dirname "$file")" && pwd)/$(basename "$file")
  if [[ $file == *.odb ]]; then
    command -v openroad > /dev/null || fail "missing tool openroad"
    out=$work/from_odb_$index.v
    printf 'read_db {%s}\nwrite_verilog {%s}\n' "$file" "$out" > "$work/write_verilog_$index.tcl"
    openroad -no_init -no_splash -threads 2 -exit "$work/write_verilog_$index.tcl" \
      > "$work/write_verilog_$index.log" 2>&1 && [ -s "$out" ] \
      || fail "cannot write a netlist from $file (see $work/write_verilog_$index.log)"
    file=$out
  fi
  sources+=("$file")
  echo "netlist: ${netlists[$index]}"
done

# cell behaviour from the Liberty functions, kept while the Liberty files stay
cells=${SCAN_SHIFT_CELLS:-$root/build/scan_shift/cells}
libraries=()
for vt in LVT RVT SLVT; do
  libraries+=(/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_*_${vt}_TT_*.lib*)
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "missing Liberty file $library"
done
mkdir -p "$cells" || fail "cannot create $cells"
key=$(stat -c '%n %s %Y' "${libraries[@]}" "$root/scripts/scan_shift.py" | md5sum | cut -c1-32)
if [ "$(cat "$cells/key" 2>/dev/null)" != "$key" ] || [ ! -s "$cells/cells.v" ] || [ ! -s "$cells/clock_gates.v" ]; then
  rm -f "$cells/key"
  script=""
  for library in "${libraries[@]}"; do
    script+="read_liberty -ignore_miss_func $library; "
  done
  yosys -q -p "${script}write_verilog -noattr $cells/cells.v.$$" > "$cells/cells.log" 2>&1 \
    || fail "yosys cannot build the cell models (see $cells/cells.log)"
  mv "$cells/cells.v.$$" "$cells/cells.v"
  python3 "$root/scripts/scan_shift.py" models --cells "$cells" "${libraries[@]}" \
    || fail "cannot build the clock gate models"
  echo "$key" > "$cells/key"
fi

settings=$(python3 "$root/scripts/scan_shift.py" prepare --level "$level" --work "$work" --cells "$cells" "${sources[@]}")
[ $? -eq 0 ] || { echo "$settings"; fail "cannot set up the testbench"; }
eval "$settings"

# compile and shift
models=("$cells/cells.v" "$cells/clock_gates.v" "$work/stubs.v" "$root/rtl/sram/fakeregfile_64x64.sv")
for name in $EXTRA; do
  models+=("$root/flow/cells/$name.v")
done
limit=${SCAN_SHIFT_TIMEOUT:-1800}
start=$(date +%s)
timeout "$limit" iverilog -g2012 -o "$work/sim.vvp" -s scan_shift_tb -I "$work" \
  -P scan_shift_tb.WIDTH=$WIDTH -P scan_shift_tb.CYCLES=$CYCLES \
  "$root/scripts/scan_shift_tb.sv" "${models[@]}" "$work"/netlist_*.v > "$work/compile.log" 2>&1
status=$?
[ $status -ne 124 ] || fail "iverilog ran out of time after $limit s"
[ $status -eq 0 ] || { tail -20 "$work/compile.log"; fail "iverilog cannot compile the netlist (see $work/compile.log)"; }
warnings=$(grep -ci warning "$work/compile.log")
[ "$warnings" -eq 0 ] || echo "iverilog: $warnings warnings (see $work/compile.log)"
compiled=$(date +%s)
(cd "$work" && timeout "$limit" vvp -n sim.vvp > simulate.log 2>&1)
status=$?
[ $status -ne 124 ] || fail "the simulation ran out of time after $limit s"
[ $status -eq 0 ] || { tail -20 "$work/simulate.log"; fail "the simulation stopped (see $work/simulate.log)"; }
echo "compiled in $((compiled - start)) s, shifted $CYCLES cycles in $(( $(date +%s) - compiled )) s"

report=$(python3 "$root/scripts/scan_shift.py" check --level "$level" --work "$work" 2>&1)
status=$?
echo "$report"
verdict=$(echo "$report" | sed -n "s/^scan_shift $level: \(PASS\|FAIL\) .*/\1/p" | tail -1)
[ $status -eq 0 ] && [ "$verdict" = PASS ] && exit 0
[ "$verdict" = FAIL ] || fail "no verdict from the chain check"
exit 1
