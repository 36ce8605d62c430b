#!/bin/bash
# Runs each named make target in turn and prints one line per target and a
# closing count. Every target runs even after a failure, so the count shows
# the whole state. Lanes separated by -- run side by side, each with its
# own log, printed when all have ended.
set -u

run_lane() {
  local passed=0 failed=0 target start
  for target in "$@"; do
    start=$(date +%s)
    if make --no-print-directory "$target"; then
      passed=$((passed + 1))
      echo "CHECK $target: pass ($(( $(date +%s) - start )) s)"
    else
      failed=$((failed + 1))
      echo "CHECK $target: FAIL ($(( $(date +%s) - start )) s)"
      echo "failed: $target"
    fi
  done
  echo "lane: $passed passed, $failed failed"
}

logs=$(mktemp -d)
lanes=0
targets=()
for word in "$@" --; do
  if [ "$word" = "--" ]; then
    if [ "${#targets[@]}" -gt 0 ]; then
      run_lane "${targets[@]}" > "$logs/lane$lanes.log" 2>&1 &
      lanes=$((lanes + 1))
      targets=()
    fi
  else
    targets+=("$word")
  fi
done
wait

passed=0
failed=0
for ((lane = 0; lane < lanes; lane++)); do
  cat "$logs/lane$lane.log"
  counts=$(grep '^lane: ' "$logs/lane$lane.log" | tail -1)
  if [ -z "$counts" ]; then
    echo "lane $lane: no closing count"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + $(echo "$counts" | awk '{print $2}')))
  failed=$((failed + $(echo "$counts" | awk '{print $4}')))
done
grep -h '^failed: ' "$logs"/lane*.log
rm -rf "$logs"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
