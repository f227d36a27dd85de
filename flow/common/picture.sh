#!/usr/bin/env bash
# picture.sh WORK LEVEL PNG [STAGE [VARIANT]] draws a level with klayout,
# placed from its DEF by default, or routed from its final GDS for 6_final
set -euo pipefail
work=$(realpath "$1")
level=$2
png=$3
stage=${4:-3_place}
variant=${5:-base}
results=$work/results/asap7/$level/$variant
here=$(dirname "$0")
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$(dirname "$png")"
rm -f "$png"

if [ "$stage" = 6_final ]; then
  # the top's GDS must hold the lane's layout, not an empty lane cell
  macro=""
  [ "$level" = vpu_top ] && macro=vpu_lane
  klayout -zz -r "$here/picture_final.py" -rd layout_file="$results/6_final.gds" -rd out="$png" \
    -rd long_side=1200 -rd macro="$macro" -rd macro_lef="$platform/lef/fakeregfile_64x64.lef"
else
  def=$work/picture/$level.def
  mkdir -p "$work/picture"
  openroad -no_init -exit <(printf 'read_db %s\nwrite_def %s\n' "$results/$stage.odb" "$def") > "$work/picture/write_def.log"

  # klayout reads the LEF files beside the DEF, in name order; given as a
  # list instead, it drops the lane macro at the top.
  ln -sf "$platform/lef/asap7_tech_1x_201209.lef" "$work/picture/0_tech.lef"
  ln -sf "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef" "$work/picture/1_cells.lef"
  if [ -f "$work/inputs/vpu_lane.lef" ]; then
    ln -sf "$work/inputs/vpu_lane.lef" "$work/picture/2_macros.lef"
  else
    ln -sf "$platform/lef/fakeregfile_64x64.lef" "$work/picture/2_macros.lef"
  fi

  read -r width height < <(awk '/^DIEAREA/ {w = $7 - $3; h = $8 - $4; s = 1200 / (w > h ? w : h); printf "%d %d\n", w * s, h * s}' "$def")
  klayout -zz -r "$here/picture.py" -rd layout_file="$def" -rd out="$png" \
    -rd width="$width" -rd height="$height"
fi

[ -s "$png" ] || { echo "picture: $png was not written" >&2; exit 1; }
size=$(stat -c %s "$png")
echo "picture: $png, $size bytes"
if [ "$size" -gt 1000000 ]; then
  echo "picture: $png is over 1 MB" >&2
  exit 1
fi
