#!/bin/bash
set -u

usage() {
  echo "usage: $0 vpu_lane|vpu_top [PLACED.odb [FLOORPLAN.odb]]" >&2
  exit 2
}

[ $# -ge 1 ] && [ $# -le 3 ] || usage
level=$1
case "$level" in
  vpu_lane|vpu_top) ;;
  *) usage ;;
esac
root=$(cd "$(dirname "$0")/.." && pwd)
results=$root/build/$level/results/asap7/$level/base

export CHECK_LEVEL=$level
export CHECK_PLACED_DB=${2:-$results/3_place.odb}
export CHECK_FLOORPLAN_DB=${3:-$(dirname "$CHECK_PLACED_DB")/2_1_floorplan.odb}
export CHECK_CONFIG=${CHECK_CONFIG:-$root/flow/$level/config.mk}

exec openroad -no_init -no_splash -threads 4 -exit "$root/scripts/check_floorplan.tcl"
