#!/bin/bash
# Usage: own_sram.sh OUT_DIR CELLS FILES...
set -u
out=$1
cells=$2
shift 2
mkdir -p "$out"
root=$(dirname "$0")/..
design=${OWN_DESIGN:-$root/design.json}

# RUNS
# Every run of the bench, with the clock period that sign-off adds last.
# The defines given must be the ones the design file names for the RTL and
# the bench, or the runs would judge another block than sign-off's.
mapfile -t runs < <(python3 -c '
import json, sys
design = json.load(open(sys.argv[1]))
named = set(design.get("defines", []) + design["bench"].get("defines", []))
if named != set(sys.argv[2].split()):
    sys.exit(f"{sys.argv[1]} names the defines {sorted(named)}, the check was given {sys.argv[2].split()}")
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
print("+period_ns=%g" % design["clocks"][0]["period_ns"], file=sys.stderr)
' "$design" "${OWN_DEFINES:-}" 2> "$out/period.txt")
period=$(cat "$out/period.txt")
if [ "${#runs[@]}" -eq 0 ] || [ -z "$period" ]; then
    echo "own-sram: FAIL, cannot take the bench runs from $design: $period"
    exit 1
fi

defines=()
for name in UCID_SRAM_RULE ${OWN_DEFINES:-}; do
    defines+=(${OWN_SIM_DEFINE//\{name\}/$name})
done

failed=0
for plusargs in "${runs[@]}"; do
    name=$(echo "$plusargs" | tr -c 'a-zA-Z0-9=\n' '_')
    log=$out/$name.log
    timeout "${OWN_TIMEOUT:-300}" $OWN_SIM "$@" "${OWN_BENCH:-$root/tb/ucid_tb.sv}" "$root/tb/ucid_sram_probe.sv" \
        "${defines[@]}" ${OWN_SIM_LIBRARY//\{file\}/$cells} \
        ${OWN_SIM_TOP//\{name\}/ucid_tb} $plusargs "$period" > "$log" 2>&1
    status=$?
    grep -m 3 'SRAM rule: ' "$log"
    judged=$(grep -c '^SRAM rule judged: .* 0 outside the rule' "$log")
    if [ "$status" -eq 0 ] && [ "$judged" -eq 1 ] && tail -1 "$log" | grep -q '^BENCH PASS'; then
        echo "own-sram: $plusargs passes ($(grep '^SRAM rule judged' "$log" | cut -d: -f2))"
    else
        echo "own-sram: $plusargs FAILS, simulator exit $status (log $log)"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "own-sram: FAIL, $failed of ${#runs[@]} runs break the SRAM enable rule or fail"
    exit 1
fi
echo "own-sram: PASS, ${#runs[@]} runs keep the SRAM enable rule"
