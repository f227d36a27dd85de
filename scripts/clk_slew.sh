#!/bin/bash
set -u

usage() {
  cat >&2 <<EOF
usage: $0 [--netlist FILE] [--spef FILE] [--lane-views DIR] [--sdc FILE] [--budget FILE]
       [--corners "WC TC BC"] [--lanes N] [--timeout SECONDS] [--out DIR]
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
top_results=$root/build/vpu_top_route/results/asap7/vpu_top/eco_hold

netlist=$top_results/6_final.v
spef=$top_results/6_final.spef
lane_views=$root/build/vpu_lane_route/views_timed
sdc=$root/flow/sdc/vpu_top.func.sdc
budget=$root/flow/vpu_lane/clk_slew.tcl
corners="WC TC BC"
lanes=8
limit_time=1800
out=$root/build/clk_slew
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --netlist) netlist=$2 ;;
    --spef) spef=$2 ;;
    --lane-views) lane_views=$2 ;;
    --sdc) sdc=$2 ;;
    --budget) budget=$2 ;;
    --corners) corners=$2 ;;
    --lanes) lanes=$2 ;;
    --timeout) limit_time=$2 ;;
    --out) out=$2 ;;
    *) usage ;;
  esac
  shift 2
done
for corner in $corners; do
  case "$corner" in
    WC|TC|BC) ;;
    *) usage ;;
  esac
done
[ -n "$corners" ] || usage
command -v sta > /dev/null || { echo "clk_slew: FAIL sta not found"; exit 1; }

export CLK_SLEW_NETLIST=$netlist CLK_SLEW_SPEF=$spef CLK_SLEW_LANE_VIEWS=$lane_views
export CLK_SLEW_SDC=$sdc CLK_SLEW_BUDGET=$budget CLK_SLEW_LANES=$lanes
export CLK_SLEW_PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status

# one sta session a corner, all at once
for corner in $corners; do
  (
    start=$SECONDS
    CLK_SLEW_CORNER=$corner timeout "$limit_time" \
      sta -no_splash -threads 1 -exit "$root/scripts/clk_slew.tcl" > "$out/$corner.log" 2>&1
    echo "$? $((SECONDS - start))" > "$out/$corner.status"
  ) &
done
wait

# table of every lane
failures=()
declare -A slew
declare -A budget_of
declare -A limit_of
declare -A counts_of
declare -A worst_of
# lane input pins and output ports, checked alike
declare -A group_of=([worst]=input [unread]=input [inputs]=input
  [worst_port]=output [unread_port]=output [ports]=output)
declare -A objects_of=([input]=pins [output]=ports)
declare -A label_of=([input]="lane pin" [output]="output port")
names=()
for corner in $corners; do
  log=$out/$corner.log
  read -r status seconds < "$out/$corner.status" 2> /dev/null || { status=none; seconds=0; }
  if [ "$status" != 0 ]; then
    if [ "$status" = 124 ]; then
      failures+=("$corner:timeout")
    else
      failures+=("$corner:exit-$status")
    fi
  fi
  grep -q '^clk_slew: session done$' "$log" || failures+=("$corner:incomplete")
  if grep -q '^clk_slew: error' "$log"; then
    failures+=("$corner:error")
    grep '^clk_slew: error' "$log" | sed "s/^clk_slew: error/$corner:/"
  fi
  if grep -Eq '^(Error|\[ERROR)' "$log"; then
    failures+=("$corner:tool-error")
    grep -E '^(Error|\[ERROR)' "$log" | head -5 | sed "s/^/$corner: /"
  fi
  grep -q "^clk_slew: lanes $corner " "$log" || failures+=("$corner:no-lanes")
  grep -q "^clk_slew: limit $corner " "$log" || failures+=("$corner:no-limit")
  grep -q "^clk_slew: inputs $corner " "$log" || failures+=("$corner:no-inputs")
  grep -q "^clk_slew: ports $corner " "$log" || failures+=("$corner:no-ports")
  declare -A worst_failed=([input]=0 [output]=0)
  declare -A unread_shown=([input]=0 [output]=0)
  while read -r _ kind rest; do
    case "$kind" in
      budget)
        read -r _ rise fall tolerance <<< "$rest"
        budget_of[$corner]="$rise $fall"
        ;;
      pin)
        read -r _ name rise fall verdict <<< "$rest"
        [ -n "${slew[$name@WC]+set}${slew[$name@TC]+set}${slew[$name@BC]+set}" ] || names+=("$name")
        slew[$name@$corner]="$rise $fall"
        if [ "$verdict" = FAIL ]; then
          failures+=("$corner:$name")
        elif [ "$verdict" != ok ] || ! [[ "$rise $fall" =~ ^[0-9]+\.[0-9]\ [0-9]+\.[0-9]$ ]]; then
          failures+=("$corner:$name-unread")
        fi
        ;;
      lanes)
        read -r _ found expected verdict <<< "$rest"
        [ "$verdict" = ok ] || failures+=("$corner:lanes-$found-of-$expected")
        ;;
      limit)
        read -r _ smallest largest statements <<< "$rest"
        if [[ "$smallest $largest $statements" =~ ^[0-9]+\.[0-9]\ [0-9]+\.[0-9]\ [1-9][0-9]*$ ]]; then
          limit_of[$corner]=$smallest
        else
          failures+=("$corner:limit-unread")
        fi
        ;;
      worst|worst_port)
        group=${group_of[$kind]}
        read -r _ name value verdict extra <<< "$rest"
        if [[ "$value" =~ ^[0-9]+\.[0-9]$ ]] && [[ "$verdict" =~ ^(ok|FAIL)$ ]] && [ -n "$name" ] && [ -z "$extra" ]; then
          worst_of[$group@$corner]+="$name $value"$'\n'
          [ "$verdict" = ok ] || worst_failed[$group]=$((worst_failed[$group] + 1))
        else
          failures+=("$corner:$kind-unread")
        fi
        ;;
      unread|unread_port)
        group=${group_of[$kind]}
        read -r _ name <<< "$rest"
        [ ${unread_shown[$group]} -lt 5 ] && echo "$corner: ${label_of[$group]} $name has no driven net"
        unread_shown[$group]=$((unread_shown[$group] + 1))
        ;;
      inputs|ports)
        group=${group_of[$kind]}
        read -r _ measured over unread verdict <<< "$rest"
        if ! [[ "$measured $over $unread $verdict" =~ ^[0-9]+\ [0-9]+\ [0-9]+\ (ok|FAIL)$ ]]; then
          failures+=("$corner:$kind-unread")
          continue
        fi
        counts_of[$group@$corner]="$measured $over $unread"
        [ $((measured + unread)) -gt 0 ] || failures+=("$corner:no-$group-${objects_of[$group]}")
        [ "$over" -eq 0 ] || failures+=("$corner:$group-slew-$over-over")
        [ "$unread" -eq 0 ] || failures+=("$corner:$group-unread-$unread")
        if [ "$measured" -gt 0 ] && [ "$over" -eq 0 ] && [ "$unread" -eq 0 ]; then
          [ "$verdict" = ok ] || failures+=("$corner:$kind-verdict")
        else
          [ "$verdict" = FAIL ] || failures+=("$corner:$kind-verdict")
        fi
        if [ "${worst_failed[$group]}" -ne $((over < 5 ? over : 5)) ]; then
          worst=worst
          [ "$group" = input ] || worst=worst_port
          failures+=("$corner:$worst-${worst_failed[$group]}-of-$over")
        fi
        ;;
      error|session) ;;
      *) failures+=("$corner:unread-$kind") ;;
    esac
  done < <(grep '^clk_slew: ' "$log")
  echo "$corner: sta exit $status in $seconds s, log $log"
done

echo
echo "clk_slew: lane clk slew (ps), rise and fall, each within ${tolerance:-?} ps of its corner's budget"
printf '%-18s' lane
for corner in $corners; do
  printf '%9s%9s' "$corner rise" "$corner fall"
done
echo
sorted=()
while read -r name; do
  [ -n "$name" ] && sorted+=("$name")
done < <(printf '%s\n' "${names[@]}" | sort -V)
for name in "${sorted[@]}"; do
  printf '%-18s' "$name"
  for corner in $corners; do
    read -r rise fall <<< "${slew[$name@$corner]:-- -}"
    printf '%9s%9s' "$rise" "$fall"
  done
  echo
done
for row in mean budget; do
  printf '%-18s' "$row"
  for corner in $corners; do
    if [ "$row" = budget ]; then
      read -r rise fall <<< "${budget_of[$corner]:-- -}"
    else
      read -r rise fall < <(for name in "${sorted[@]}"; do echo "${slew[$name@$corner]:-}"; done |
        awk '$1 ~ /^[0-9.]+$/ && $2 ~ /^[0-9.]+$/ {rise += $1; fall += $2; count++}
             END {if (count) printf "%.1f %.1f\n", rise / count, fall / count; else print "- -"}')
    fi
    printf '%9s%9s' "$rise" "$fall"
  done
  echo
done

# tables of the input and output slews
slew_table() {
  local group=$1 objects=${objects_of[$1]}
  local measured over unread row name value
  printf '%-8s%8s%8s%8s%8s%9s  %s\n' corner "$objects" over unread limit slew "${objects%s}"
  for corner in $corners; do
    read -r measured over unread <<< "${counts_of[$group@$corner]:-- - -}"
    row=0
    while read -r name value; do
      [ -n "$name" ] || continue
      if [ $row -eq 0 ]; then
        printf '%-8s%8s%8s%8s%8s%9s  %s\n' "$corner" "$measured" "$over" "$unread" "${limit_of[$corner]:--}" "$value" "$name"
      else
        printf '%-8s%8s%8s%8s%8s%9s  %s\n' "" "" "" "" "" "$value" "$name"
      fi
      row=$((row + 1))
    done <<< "${worst_of[$group@$corner]:-}"
    [ $row -gt 0 ] || printf '%-8s%8s%8s%8s%8s%9s  %s\n' "$corner" "$measured" "$over" "$unread" "${limit_of[$corner]:--}" - -
  done
}
echo
echo "clk_slew: lane input slew (ps), the larger of rise and fall at every input pin (clk included), at most the limit"
slew_table input
echo
echo "clk_slew: output port slew (ps), the larger of rise and fall at every output port under the constraints' loads, at most the limit"
slew_table output

if [ ${#failures[@]} -eq 0 ]; then
  echo "clk_slew: PASS"
  exit 0
fi
echo "clk_slew: FAIL ${failures[*]}"
exit 1
