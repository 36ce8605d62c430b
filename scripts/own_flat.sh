#!/bin/bash
set -u
out=$1
mkdir -p "$out"

# PARASITICS
for level in TOP PSF; do
    spef_var=OWN_${level}_SPEF
    if [ ! -s "${!spef_var}" ]; then
        echo "own-flat: FAIL, no parasitics for the ${level,,} level (${!spef_var})"
        exit 1
    fi
done
if [ "$OWN_ESTIMATED" = 0 ]; then
    source_note="routed parasitics, propagated clocks"
else
    source_note="placement estimate for $OWN_ESTIMATED, which has no routed parasitics yet, and ideal clocks"
fi

# ONE SESSION A CORNER
run_corner() {
    local corner=$1 libs=$2
    env LIBS="$libs" TOP_CELL="${OWN_TOP_CELL:-ucid_top}" TOP_NETLIST="$OWN_TOP_NETLIST" \
        PSF_NETLIST="$OWN_PSF_NETLIST" PSF_PATH="$OWN_PSF_PATH" SDC="$OWN_SDC" TOP_SPEF="$OWN_TOP_SPEF" \
        PSF_SPEF="$OWN_PSF_SPEF" CORNER="$corner" ESTIMATED="$OWN_ESTIMATED" \
        timeout "${OWN_TIMEOUT:-900}" $OWN_STA "$(dirname "$0")/own_flat.tcl" > "$out/$corner.log" 2>&1
    echo $? > "$out/$corner.status"
}
run_corner ss "$OWN_LIBS_SS" &
run_corner ff "$OWN_LIBS_FF" &
wait

status=0
worst_setup=""
worst_hold=""
for corner in ss ff; do
    log=$out/$corner.log
    grep '^own-flat:' "$log"
    figure=$(grep "^FIGURE $corner " "$log")
    mismatched=$(grep -cE '(Warning|WARNING).*(1647|1648|1651|1652|1653)' "$log")
    if [ "$(cat "$out/$corner.status")" != 0 ] || [ -z "$figure" ]; then
        echo "own-flat: FAIL, the $corner session ended with status $(cat "$out/$corner.status") and no figure (log $log)"
        status=1
        continue
    fi
    read -r _ _ _ setup _ hold _ unannotated <<< "$figure"
    echo "$corner: worst setup slack $setup ps, worst hold slack $hold ps"
    if [ "$unannotated" != 0 ] || [ "$mismatched" != 0 ]; then
        echo "own-flat: FAIL, at $corner $unannotated loaded nets lack parasitics and $mismatched" \
             "parasitics name no object of the netlists (log $log)"
        status=1
    fi
    worst_setup=$(printf '%s\n' $worst_setup "$setup" | sort -g | head -1)
    worst_hold=$(printf '%s\n' $worst_hold "$hold" | sort -g | head -1)
done

if [ -z "$worst_setup" ] || [ -z "$worst_hold" ]; then
    exit 1
fi
verdict=PASS
if [ "$status" != 0 ] || awk -v s="$worst_setup" -v h="$worst_hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
    verdict=FAIL
fi
echo "own-flat: $verdict, worst setup $worst_setup ps, worst hold $worst_hold ps over ss and ff ($source_note)"
[ "$verdict" = PASS ]
