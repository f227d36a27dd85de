#!/bin/bash
# usage: crop_route.sh TOP_HOME DB "X0 Y0 X1 Y1" NET TRIAL OUT [X]
# TRIAL: placed, moved (loads to x = X um), wide, blocked, stacked or spread
set -euo pipefail

home=$(realpath "$1")
db=$(realpath "$2")
window=$3
net=$4
trial=$5
out=$(realpath -m "$6")
x=${7:-0}
root=$(cd "$(dirname "$0")/.." && pwd)

[ -d "$home/inputs" ] || { echo "crop_route: no inputs in $home"; exit 1; }
[ -f "$db" ] || { echo "crop_route: no database $db"; exit 1; }
rm -rf "$out"
mkdir -p "$out/results/asap7/vpu_top/crop"
cp -r "$home/inputs" "$out/inputs"

make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" \
  DESIGN_CONFIG="$root/flow/vpu_top/config.mk" WORK_HOME="$out" NUM_CORES="${NUM_CORES:-4}" \
  MAKE_TRACKS="$out/inputs/make_tracks.tcl" CORNERS='WC BC' \
  WC_LIB_FILES='$(WC_NLDM_LIB_FILES) $(VPU_INPUTS)/vpu_lane_WC.lib' \
  BC_LIB_FILES='$(BC_NLDM_LIB_FILES) $(VPU_INPUTS)/vpu_lane_BC.lib' \
  FLOW_VARIANT=crop CROP_INPUT="$db" CROP_WINDOW="$window" CROP_NET="$net" CROP_TRIAL="$trial" CROP_X="$x" \
  RUN_LOG_NAME_STEM=crop RUN_SCRIPT="$root/scripts/crop_route.tcl" run > "$out/crop.log" 2>&1 || {
  tail -n 20 "$out/crop.log"
  exit 1
}
[ -s "$out/results/asap7/vpu_top/crop/crop.def" ] || { echo "crop_route: no routed DEF"; exit 1; }

# the net's wire by layer, from the DEF
awk -v net="$net" '
  $1 == "-" && $2 == net { inside = 1 }
  inside {
    line = $0
    while (match(line, /(ROUTED|NEW) M[0-9] (TAPER )?\( [0-9]+ [0-9]+( [0-9]+)? \) \( [0-9*]+ [0-9*]+( [0-9]+)? \)/)) {
      count = split(substr(line, RSTART, RLENGTH), field, " ")
      line = substr(line, RSTART + RLENGTH)
      layer = field[2]
      i = field[3] == "TAPER" ? 4 : 3
      x1 = field[i + 1]; y1 = field[i + 2]
      j = field[i + 3] == ")" ? i + 4 : i + 5
      x2 = field[j + 1]; y2 = field[j + 2]
      if (x2 == "*") x2 = x1
      if (y2 == "*") y2 = y1
      length_ = (x2 > x1 ? x2 - x1 : x1 - x2) + (y2 > y1 ? y2 - y1 : y1 - y2)
      total[layer] += length_
      if (length_ > longest[layer]) longest[layer] = length_
    }
    if ($0 ~ /;$/) exit
  }
  END {
    for (layer in total) printf "crop_route: %s %s %.2f um, longest piece %.2f um\n", net, layer, total[layer] / 1000, longest[layer] / 1000
  }' "$out/results/asap7/vpu_top/crop/crop.def" | sort
grep -E "Number of violations" "$out/crop.log" | tail -n 1
