#!/bin/bash
set -u
out=$1
shift
mkdir -p "$out"
log=$out/sim.log

defines=()
for name in ${OWN_DEFINES:-}; do
    defines+=(${OWN_SIM_DEFINE//\{name\}/$name})
done

timeout "${OWN_TIMEOUT:-300}" $OWN_SIM "${defines[@]}" "$@" "$(dirname "$0")/own_reset_tb.sv" \
    ${OWN_SIM_TOP//\{name\}/own_reset_tb} > "$log" 2>&1
status=$?
grep '^unknown:' "$log"
result=$(grep '^RESET ' "$log")
if [ "$status" -eq 124 ]; then
    echo "own-reset: FAIL, the simulation ran past ${OWN_TIMEOUT:-300} s (log $log)"
    exit 1
fi
if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    echo "own-reset: FAIL, simulator exit $status without a result (log $log)"
    exit 1
fi
read -r _ verdict _ samples _ unknown _ at_start <<< "$result"
echo "own-reset: $verdict, $unknown unknown control outputs in $samples samples after and between resets" \
     "($at_start unknown before the first reset)"
[ "$verdict" = PASS ]
