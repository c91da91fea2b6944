#!/bin/bash
# the floorplan check must fail on a placed slice whose first way macro is turned from MY to R0
set -u
placed="${1:-build/flow/bisf_slice/3_place.def}"
out=build/flow/cases
mkdir -p "$out"
if [ ! -s "$placed" ]; then
    echo "FAIL floorplan_turned_way: no placed slice at $placed"
    exit 1
fi

# the first way macro in the file goes from FN (MY) to N (R0)
awk '!done && / fakeram_256x64 \+ (FIXED|FIRM|PLACED) / && / FN ;/ { sub(/ FN ;/, " N ;"); done = 1 } { print }' \
    "$placed" > "$out/turned_way.def"
if cmp -s "$placed" "$out/turned_way.def"; then
    echo "FAIL floorplan_turned_way: no way macro in MY to turn"
    exit 1
fi

DEF="$out/turned_way.def" openroad -no_init -no_splash -exit scripts/check_floorplan.tcl > "$out/turned_way.log" 2>&1
status=$?
grep -E "^(PASS|FAIL|OPEN) floorplan_way_row" "$out/turned_way.log"
if [ $status -ne 0 ] && grep -q "^FAIL floorplan_way_row: .* is R0, planned MY" "$out/turned_way.log"; then
    echo "PASS floorplan_turned_way: the check refused the turned macro"
    exit 0
fi
echo "FAIL floorplan_turned_way: the check passed a turned way macro"
exit 1
