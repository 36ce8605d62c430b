#!/bin/bash
# Runs each named make target in turn and prints one line per target and a
# closing count. Every target runs even after a failure, so the count shows
# the whole state.
set -u

passed=0
failed=0
failures=()

for target in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
    echo "CHECK $target: pass ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$target")
    echo "CHECK $target: FAIL ($(( $(date +%s) - start )) s)"
  fi
done

for target in "${failures[@]}"; do
  echo "failed: $target"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
