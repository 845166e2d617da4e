#!/usr/bin/env bash
# ============================================================================
# run_checks.sh
# Runs the CI checks in order and counts the results
# ============================================================================

set -u

log_dir=build/ci
mkdir -p "$log_dir"

passed=0
failed=0
failed_names=()

# Each step is a make target; a step that cannot run counts as failed.
for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" >"$log_dir/$step.log" 2>&1; then
    result=PASS
    passed=$((passed + 1))
  else
    result=FAIL
    failed=$((failed + 1))
    failed_names+=("$step")
  fi
  end=$(date +%s)
  printf '%-28s %s  %4d s\n' "$step" "$result" $((end - start))
  if [ "$result" = FAIL ]; then
    tail -n 40 "$log_dir/$step.log" | sed 's/^/    /'
  fi
done

if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_names[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
