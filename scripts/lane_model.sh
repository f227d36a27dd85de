#!/bin/bash
set -u

usage() {
  cat >&2 <<EOF
usage: $0 [--models "DIR ..."] [--modes "func shift"] [--corners "SS FF"] [--sdc DIR]
       [--top-netlist FILE] [--top-spef FILE] [--lane-netlist FILE] [--lane-spef FILE]
       [--lanes N] [--jobs N] [--timeout SECONDS] [--out DIR]
EOF
  exit 2
}

root=$(cd "$(dirname "$0")/.." && pwd)
lane_results=$root/build/vpu_lane_route/results/asap7/vpu_lane/base
top_results=$root/build/vpu_top_route/results/asap7/vpu_top/eco_hold

models=$root/build/vpu_lane_route/views_timed
modes="func shift"
corners="SS FF"
sdc_dir=$root/flow/sdc
lane_netlist=$lane_results/6_final.v
lane_spef=$lane_results/6_final.spef
top_netlist=$top_results/6_final.v
top_spef=$top_results/6_final.spef
lanes=8
jobs=4
limit_time=3600
out=$root/build/lane_model
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --models) models=$2 ;;
    --modes) modes=$2 ;;
    --corners) corners=$2 ;;
    --sdc) sdc_dir=$2 ;;
    --top-netlist) top_netlist=$2 ;;
    --top-spef) top_spef=$2 ;;
    --lane-netlist) lane_netlist=$2 ;;
    --lane-spef) lane_spef=$2 ;;
    --lanes) lanes=$2 ;;
    --jobs) jobs=$2 ;;
    --timeout) limit_time=$2 ;;
    --out) out=$2 ;;
    *) usage ;;
  esac
  shift 2
done
[ -n "$models" ] && [ -n "$modes" ] && [ -n "$corners" ] || usage
[[ "$jobs" =~ ^[1-4]$ ]] || { echo "lane_model: --jobs takes 1 to 4" >&2; exit 2; }
for mode in $modes; do
  case "$mode" in
    func|shift) ;;
    *) usage ;;
  esac
done

# the lane's model of each kit corner
declare -A view_corner=([SS]=WC [TT]=TC [FF]=BC)
for corner in $corners; do
  [ -n "${view_corner[$corner]+set}" ] || usage
done
declare -A model_dir
labels=()
for dir in $models; do
  label=$(basename "$dir")
  [ -z "${model_dir[$label]+set}" ] || { echo "lane_model: two model folders named $label" >&2; exit 2; }
  model_dir[$label]=$dir
  labels+=("$label")
done

command -v sta > /dev/null || { echo "lane_model: FAIL sta not found"; exit 1; }
command -v awk > /dev/null || { echo "lane_model: FAIL awk not found"; exit 1; }

export LANE_MODEL_PLATFORM=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
export LANE_MODEL_TOP_NETLIST=$top_netlist LANE_MODEL_TOP_SPEF=$top_spef
export LANE_MODEL_LANE_NETLIST=$lane_netlist LANE_MODEL_LANE_SPEF=$lane_spef
export LANE_MODEL_LANES=$lanes
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/*.pins

# flat sessions first, as they take longest
sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("flat.$mode.$corner")
  done
done
for label in "${labels[@]}"; do
  for mode in $modes; do
    for corner in $corners; do
      sessions+=("model.$label.$mode.$corner")
    done
  done
done

run_session() {
  local session=$1 kind mode corner label view="" start=$SECONDS status
  IFS=. read -r -a parts <<< "$session"
  kind=${parts[0]}
  mode=${parts[-2]}
  corner=${parts[-1]}
  if [ "$kind" = model ]; then
    label=${session#model.}
    label=${label%.$mode.$corner}
    view=${model_dir[$label]}/vpu_lane_${view_corner[$corner]}.lib
  fi
  LANE_MODEL_SESSION=$kind LANE_MODEL_MODE=$mode LANE_MODEL_CORNER=$corner LANE_MODEL_VIEW=$view \
    LANE_MODEL_SDC=$sdc_dir/vpu_top.$mode.sdc \
    timeout "$limit_time" sta -no_splash -threads 1 -exit "$root/scripts/lane_model.tcl" \
    > "$out/$session.log" 2>&1
  status=$?
  echo "$status $((SECONDS - start))" > "$out/$session.status"
}

running=0
for session in "${sessions[@]}"; do
  run_session "$session" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# each session's log
failures=()
for session in "${sessions[@]}"; do
  log=$out/$session.log
  read -r status seconds < "$out/$session.status" 2> /dev/null || { status=none; seconds=0; }
  if [ "$status" = 124 ]; then
    failures+=("$session:timeout")
  elif [ "$status" != 0 ]; then
    failures+=("$session:exit-$status")
  fi
  grep -q '^lane_model: session done$' "$log" || failures+=("$session:incomplete")
  if grep -q '^lane_model: error' "$log"; then
    failures+=("$session:error")
    grep '^lane_model: error' "$log" | sed "s/^lane_model: error/$session:/"
  fi
  if grep -Eq '^(Error|\[ERROR)' "$log"; then
    failures+=("$session:tool-error")
    grep -E '^(Error|\[ERROR)' "$log" | head -5 | sed "s/^/$session: /"
  fi
  unread=$(grep '^lane_model: ' "$log" | grep -Evc \
    -e '^lane_model: (view|lanes|reference) ' \
    -e '^lane_model: pin \S+ (input|output) (-?[0-9]+\.[0-9]+|inf) (-?[0-9]+\.[0-9]+|inf)$' \
    -e '^lane_model: pins [0-9]+ ' \
    -e '^lane_model: (session done|error .*)$')
  [ "$unread" = 0 ] || failures+=("$session:unread-$unread")
  echo "$session: sta exit $status in $seconds s, log $log"
done

# model minus flat at each pin
compare() {
  awk -v flat="$1" -v model="$2" -v table="$3" '
    function read(file, tag,   line, field, count, name) {
      while ((getline line < file) > 0) {
        count = split(line, field, " ")
        if (field[1] != "lane_model:" || field[2] != "pin" || count != 6)
          continue
        name = field[3]
        if (!(name in order)) {
          order[name] = ++names
          list[names] = name
        }
        present[tag, name] = 1
        direction[tag, name] = field[4]
        slack[tag, name, "setup"] = field[5]
        slack[tag, name, "hold"] = field[6]
      }
      close(file)
    }
    function join_names(array, count,   text, i) {
      text = ""
      for (i = 1; i <= count && i <= 5; i++)
        text = text (i > 1 ? "," : "") array[i]
      if (count > 5)
        text = text ",..."
      return (count + 0) " " (count ? text : "-")
    }
    BEGIN {
      read(flat, "flat")
      read(model, "model")
      printf "%-40s %-6s %10s %10s %9s %10s %10s %9s\n", "pin", "dir", "flat_setup", "model_setup", "diff", "flat_hold", "model_hold", "diff" > table
      for (i = 1; i <= names; i++) {
        name = list[i]
        if (!present["flat", name] || !present["model", name]) {
          missing[++missing_count] = name (present["flat", name] ? ":model" : ":flat")
          continue
        }
        if (direction["flat", name] != direction["model", name]) {
          redirected[++redirected_count] = name
          continue
        }
        row = 0
        lopsided = 0
        line = sprintf("%-40s %-6s", name, direction["flat", name])
        for (side = 1; side <= 2; side++) {
          kind = side == 1 ? "setup" : "hold"
          a = slack["flat", name, kind]
          b = slack["model", name, kind]
          if (a == "inf" && b == "inf") {
            line = line sprintf(" %10s %10s %9s", a, b, "-")
            continue
          }
          if (a == "inf" || b == "inf") {
            onesided[++onesided_count] = name ":" kind
            lopsided = 1
            line = line sprintf(" %10s %10s %9s", a, b, "-")
            continue
          }
          difference = b - a
          line = line sprintf(" %10.3f %10.3f %9.3f", a, b, difference)
          row = 1
          count[kind]++
          total[kind] += difference
          if (count[kind] == 1 || difference > high[kind]) {
            high[kind] = difference
            high_pin[kind] = name
          }
          if (count[kind] == 1 || difference < low[kind]) {
            low[kind] = difference
            low_pin[kind] = name
          }
          if (kind == "hold" && direction["flat", name] == "input" && (worst_pin == "" || a + 0 < worst_flat + 0)) {
            worst_pin = name
            worst_flat = a
            worst_model = b
          }
        }
        if (row)
          compared++
        else if (!lopsided)
          idle[++idle_count] = name
        print line > table
      }
      close(table)
      printf "pins %d\n", compared
      printf "setup_pins %d\n", count["setup"]
      printf "hold_pins %d\n", count["hold"]
      for (side = 1; side <= 2; side++) {
        kind = side == 1 ? "setup" : "hold"
        if (count[kind]) {
          printf "%s_max %.1f %s\n", kind, high[kind], high_pin[kind]
          printf "%s_min %.1f %s\n", kind, low[kind], low_pin[kind]
          printf "%s_mean %.1f\n", kind, total[kind] / count[kind]
        }
      }
      if (worst_pin != "")
        printf "worst_hold_in %s %.1f %.1f\n", worst_pin, worst_flat, worst_model
      printf "missing %s\n", join_names(missing, missing_count)
      printf "direction_differs %s\n", join_names(redirected, redirected_count)
      printf "one_sided %s\n", join_names(onesided, onesided_count)
      printf "unconstrained %s\n", join_names(idle, idle_count)
    }'
}

declare -A result
rows=()
for label in "${labels[@]}"; do
  for mode in $modes; do
    for corner in $corners; do
      row=$label.$mode.$corner
      flat_log=$out/flat.$mode.$corner.log
      model_log=$out/model.$row.log
      if ! grep -q '^lane_model: session done$' "$flat_log" 2> /dev/null ||
        ! grep -q '^lane_model: session done$' "$model_log" 2> /dev/null; then
        failures+=("$row:no-comparison")
        continue
      fi
      rows+=("$row")
      while read -r key rest; do
        result[$key@$row]=$rest
      done < <(compare "$flat_log" "$model_log" "$out/$row.pins")
      for key in missing direction_differs one_sided; do
        read -r number names <<< "${result[$key@$row]:-none}"
        if [ "$number" != 0 ]; then
          failures+=("$row:$key")
          echo "$row $key: $names"
        fi
      done
      pins=${result[pins@$row]:-0}
      [[ "$pins" =~ ^[0-9]+$ ]] && [ "$pins" -gt 0 ] || failures+=("$row:no-pins")
      for key in setup_max setup_mean hold_max hold_mean worst_hold_in; do
        [ -n "${result[$key@$row]+set}" ] || failures+=("$row:$key-missing")
      done
      flat_references=$(grep '^lane_model: reference ' "$flat_log" | sort)
      model_references=$(grep '^lane_model: reference ' "$model_log" | sort)
      [ "$flat_references" = "$model_references" ] || echo "$row: reference registers differ between flat and model"
    done
  done
done

field() {
  local words
  read -r -a words <<< "${result[$1@$2]:-}"
  echo "${words[$3]:--}"
}

echo
echo "lane_model: model minus flat slack through the lane pins (ps)"
printf '%-6s %-6s %-14s %5s %10s %10s %10s %10s %12s %12s\n' mode corner models pins \
  hold_max hold_mean setup_max setup_mean flat_hold_in model
for row in "${rows[@]}"; do
  IFS=. read -r -a parts <<< "$row"
  printf '%-6s %-6s %-14s %5s %10s %10s %10s %10s %12s %12s\n' "${parts[-2]}" "${parts[-1]}" \
    "${row%.${parts[-2]}.${parts[-1]}}" "${result[pins@$row]:--}" \
    "$(field hold_max "$row" 0)" "$(field hold_mean "$row" 0)" \
    "$(field setup_max "$row" 0)" "$(field setup_mean "$row" 0)" \
    "$(field worst_hold_in "$row" 1)" "$(field worst_hold_in "$row" 2)"
done
echo
for row in "${rows[@]}"; do
  echo "$row hold: max at $(field hold_max "$row" 1), min $(field hold_min "$row" 0) at $(field hold_min "$row" 1), $(field hold_pins "$row" 0) pins"
  echo "$row setup: max at $(field setup_max "$row" 1), min $(field setup_min "$row" 0) at $(field setup_min "$row" 1), $(field setup_pins "$row" 0) pins"
  echo "$row worst flat hold into a lane: $(field worst_hold_in "$row" 0), flat $(field worst_hold_in "$row" 1), model $(field worst_hold_in "$row" 2)"
  echo "$row unconstrained in both: ${result[unconstrained@$row]:--}"
done
echo "A difference is the model's slack less the flat slack through the same pin; above zero, the model is the more optimistic."
echo "Per-pin figures: $out/MODELS.MODE.CORNER.pins"

if [ ${#failures[@]} -eq 0 ]; then
  echo "lane_model: PASS"
  exit 0
fi
echo "lane_model: FAIL ${failures[*]}"
exit 1
