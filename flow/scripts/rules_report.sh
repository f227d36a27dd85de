#!/bin/bash
set -u

usage() {
  echo "usage: $0 [--rules DIR] [--level vpu_lane|vpu_top] [--lane LANE.odb] [--placed] DESIGN.odb" >&2
  exit 2
}

export RULES_DIR=build/rules
export RULES_DB=
while [ $# -gt 0 ]; do
  case "$1" in
    --rules) [ $# -ge 2 ] || usage; RULES_DIR=$2; shift 2 ;;
    --level) [ $# -ge 2 ] || usage; export RULES_LEVEL=$2; shift 2 ;;
    --lane) [ $# -ge 2 ] || usage; export RULES_LANE_DB=$2; shift 2 ;;
    --placed) export RULES_PLACED_ONLY=1; shift ;;
    -*) usage ;;
    *) [ -z "$RULES_DB" ] || usage; RULES_DB=$1; shift ;;
  esac
done
[ -n "$RULES_DB" ] || usage

exec openroad -no_init -no_splash -threads 4 -exit "$(dirname "$0")/rules_report.tcl"
