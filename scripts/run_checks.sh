#!/usr/bin/env bash
# ============================================================================
# run_checks.sh
# Runs the CI steps in lanes and counts the results
# ============================================================================

set -u

log_dir=build/ci
mkdir -p "$log_dir"

usage_error() {
  echo "run_checks.sh: $*" >&2
  exit 2
}

# ----------------------------------------------------------------------------
# Lanes and steps
# ----------------------------------------------------------------------------

# Each lane is pinned to its CPU list and passes its variables to make.
# Without --lane every step runs in one unpinned lane.
lanes=()
steps=()
declare -A lane_cpus lane_vars lane_steps needs lane_of

add_lane() {
  [ -z "${lane_cpus[$1]+set}" ] || usage_error "lane $1 given twice"
  lanes+=("$1")
  lane_cpus[$1]=$2
  lane_vars[$1]=""
  lane_steps[$1]=""
  lane=$1
}

[ "${1:-}" = --lane ] || add_lane main ""
while [ $# -gt 0 ]; do
  case $1 in
    --lane)
      [ $# -ge 3 ] || usage_error "--lane needs a name and a CPU list"
      taskset -c "$3" true 2>/dev/null || usage_error "lane $2: CPU list $3 is not usable"
      add_lane "$2" "$3"
      shift 3
      ;;
    *=*)
      lane_vars[$lane]+=" $1"
      shift
      ;;
    *)
      step=${1%%:*}
      [ -z "${lane_of[$step]+set}" ] || usage_error "step $step given twice"
      lane_of[$step]=$lane
      needs[$step]=""
      if [ "$step" != "$1" ]; then needs[$step]=${1#*:}; needs[$step]=${needs[$step]//,/ }; fi
      steps+=("$step")
      lane_steps[$lane]+=" $step"
      shift
      ;;
  esac
done

# A needed step must be in the run, and the lanes must be able to finish:
# walk them as if every step took no time, and stop where none can go on.
declare -A finished position
for step in "${steps[@]}"; do
  for need in ${needs[$step]}; do
    [ -n "${lane_of[$need]+set}" ] || usage_error "step $step needs $need, which is not in the run"
  done
done
for name in "${lanes[@]}"; do position[$name]=0; done
left=${#steps[@]}
moved=1
while [ "$left" -gt 0 ] && [ "$moved" = 1 ]; do
  moved=0
  for name in "${lanes[@]}"; do
    read -ra list <<< "${lane_steps[$name]}"
    while [ "${position[$name]}" -lt "${#list[@]}" ]; do
      step=${list[${position[$name]}]}
      for need in ${needs[$step]}; do
        [ -n "${finished[$need]+set}" ] || continue 3
      done
      finished[$step]=1
      position[$name]=$(( position[$name] + 1 ))
      left=$(( left - 1 ))
      moved=1
    done
  done
done
[ "$left" -eq 0 ] || usage_error "the lanes wait on each other and can never finish"

# ----------------------------------------------------------------------------
# Running one lane
# ----------------------------------------------------------------------------

# The printed lines of the lanes go through one lock, so that a failed
# step's log stays in one piece.
report() {
  {
    flock 9
    printf '%-28s %s  %4d s  %s\n' "$1" "$2" "$3" "$4"
    if [ "$2" = FAIL ]; then
      tail -n 40 "$log_dir/$1.log" | sed 's/^/    /'
    fi
  } 9> "$log_dir/.print.lock"
}

# A step's result is written once it has ended, and the steps that need it
# poll for that file. A step whose needed step failed is not run, and fails.
run_lane() {
  local name=$1 step need result start seconds
  local -a vars pin=()
  read -ra vars <<< "${lane_vars[$name]}"
  if [ -n "${lane_cpus[$name]}" ]; then pin=(taskset -c "${lane_cpus[$name]}"); fi
  for step in ${lane_steps[$name]}; do
    result=""
    seconds=0
    for need in ${needs[$step]}; do
      while [ ! -s "$log_dir/$need.result" ]; do sleep 2; done
      if [ "$(cut -d' ' -f1 "$log_dir/$need.result")" != PASS ]; then
        echo "not run: it needs $need, which failed" > "$log_dir/$step.log"
        result=FAIL
        break
      fi
    done
    if [ -z "$result" ]; then
      start=$(date +%s)
      if "${pin[@]}" make --no-print-directory "${vars[@]}" "$step" > "$log_dir/$step.log" 2>&1; then
        result=PASS
      else
        result=FAIL
      fi
      seconds=$(( $(date +%s) - start ))
    fi
    echo "$result $seconds" > "$log_dir/$step.result.new"
    mv "$log_dir/$step.result.new" "$log_dir/$step.result"
    report "$step" "$result" "$seconds" "$name"
  done
}

# ----------------------------------------------------------------------------
# Run and count
# ----------------------------------------------------------------------------

for step in "${steps[@]}"; do
  rm -f "$log_dir/$step.result"
done

run_start=$(date +%s)
pids=()
for name in "${lanes[@]}"; do
  run_lane "$name" &
  pids+=($!)
done
wait "${pids[@]}"

# A step without a result, from a lane that ended early, counts as failed
passed=0
failed=0
failed_names=()
for step in "${steps[@]}"; do
  result=FAIL
  if [ -s "$log_dir/$step.result" ]; then read -r result _ < "$log_dir/$step.result"; fi
  if [ "$result" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names+=("$step")
    [ -s "$log_dir/$step.result" ] || echo "$step: no result from lane ${lane_of[$step]}"
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed, $(( $(date +%s) - run_start )) s"
[ "$failed" -eq 0 ]
