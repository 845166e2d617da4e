#!/usr/bin/env bash
# ============================================================================
# check.sh
# Equivalence of one netlist against its RTL
# ============================================================================

set -euo pipefail

name=$EQ_NAME
top=$EQ_TOP

# The checker refuses paths through a link and inputs in its working folder,
# so it runs in the real build folder with the inputs one folder below.
root=$(mkdir -p build/eq && cd build/eq && pwd -P)
work=$root/$name
rm -rf "$work/ref"
mkdir -p "$work/ref"
rm -f "$work"/job.yaml "$work"/report.json "$work"/points.txt "$work"/eqcheck.log "$work"/eq.log

# ----------------------------------------------------------------------------
# Reference
# ----------------------------------------------------------------------------

ref_options=()
for lib in $EQ_LIBS; do
  ref_options+=(--lib "$lib")
done
for box in ${EQ_BLACKBOX:-}; do
  ref_options+=(--blackbox "$box")
done
for port in ${EQ_REMOVE_PORTS:-}; do
  ref_options+=(--remove-port "$port")
done

taskset -c "$EQ_CPUS" $SYNTH ref --top "$top" "${ref_options[@]}" --threads "$EQ_THREADS" \
  -o "$work/ref/$top.ref.v" --findings "$work/ref/findings.txt" $EQ_RTL > "$work/ref/ref.log" 2>&1 || {
  tail -20 "$work/ref/ref.log"
  echo "FAIL eq-$name: the reference could not be written"
  exit 1
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

netlist=$work/$top.v
if [ "$(realpath "$EQ_NETLIST")" != "$netlist" ]; then
  cp "$EQ_NETLIST" "$netlist"
fi

# ----------------------------------------------------------------------------
# Job
# ----------------------------------------------------------------------------

quote_list() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

clocks=($EQ_CLOCKS)
{
  echo "input_paths:"
  echo "  - ['$name/ref/$top.ref.v', '$name/ref/$top.ref.v.boxes']"
  echo "  - ['$name/$top.v', '$name/ref/$top.ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quote_list $EQ_LIBS)"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $(quote_list "${clocks[@]}")"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  if [ -n "${EQ_CONSTANTS:-}" ]; then
    echo "constants: {$EQ_CONSTANTS}"
  fi
  if [ -n "${EQ_HINTS:-}" ] && [ -f "$EQ_HINTS/hints.lec" ]; then
    hints=$(realpath "$EQ_HINTS")
    echo "hints: ['${hints#$root/}']"
  fi
  echo "threads: $EQ_THREADS"
  echo "budget_wall_s: $EQ_BUDGET"
  echo "report_json: $name/report.json"
  echo "log_file: $name/eq.log"
} > "$work/job.yaml"

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

start=$(date +%s)
status=0
(cd "$root" && timeout $((EQ_BUDGET + 300)) taskset -c "$EQ_CPUS" $EQCHECK --config "$name/job.yaml") \
  > "$work/eqcheck.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

verdict=$(grep -o "Verdict: .*" "$work/eqcheck.log" | tail -1 | cut -c1-160)
if [ $status -eq 0 ]; then
  echo "PASS eq-$name in ${seconds} s: ${verdict}"
  exit 0
fi

python3 "$(dirname "$0")/points.py" "$work/report.json" > "$work/points.txt" 2>&1 || true
echo "FAIL eq-$name in ${seconds} s, exit ${status}: ${verdict:-no verdict}"
head -20 "$work/points.txt"
echo "points: $work/points.txt"
exit 1
