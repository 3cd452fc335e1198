#!/bin/sh
# Flat timing on bad inputs

: "${ROUTER:?ROUTER must give the command that runs the script}"
out=${TEST_OUT:-build/flat/test}
rm -rf "$out"
mkdir -p "$out"
failures=0

# Run the baseline
echo "flat-timing-test: case baseline"
env FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT="$out/baseline" $ROUTER scripts/flat_timing.tcl > "$out/baseline.log" 2>&1
grep '^MISS' "$out/baseline.log" | cut -d' ' -f2 | sort -u > "$out/baseline.misses"
if ! grep -q '^FLAT func slow setup_wns ' "$out/baseline.log" || grep -q '_input$\|_read$\|_spef_design$\|_link$' "$out/baseline.misses"; then
    echo "flat-timing-test: FAIL, the baseline was not timed, so no case can be judged"
    grep '^MISS' "$out/baseline.log"
    exit 1
fi
echo "flat-timing-test: baseline $(grep '^FLAT func slow setup_wns ' "$out/baseline.log"), misses: $(tr '\n' ' ' < "$out/baseline.misses")"

# run_case NAME EXPECTED ALSO [SETTING=VALUE ...], where ALSO matches other misses that the fault may bring
run_case() {
    name=$1
    expected=$2
    also=${3:-^$}
    shift 3
    echo "flat-timing-test: case $name"
    env FLAT_MODE=func FLAT_CORNER=slow FLAT_OUT="$out/$name" "$@" $ROUTER scripts/flat_timing.tcl \
        > "$out/$name.log" 2>&1
    status=$?
    grep '^MISS' "$out/$name.log" | grep -v "^MISS flat_func_slow_$expected" | cut -d' ' -f2 | grep -v "$also" | sort -u \
        > "$out/$name.others"
    if [ "$status" -eq 0 ]; then
        echo "flat-timing-test: FAIL, case $name passed"
        failures=$((failures + 1))
    elif ! grep -q "^MISS flat_func_slow_$expected" "$out/$name.log"; then
        echo "flat-timing-test: FAIL, case $name did not report $expected"
        grep '^MISS' "$out/$name.log"
        failures=$((failures + 1))
    elif [ -n "$(comm -23 "$out/$name.others" "$out/baseline.misses")" ]; then
        echo "flat-timing-test: FAIL, case $name failed for another reason too"
        comm -23 "$out/$name.others" "$out/baseline.misses"
        failures=$((failures + 1))
    else
        echo "flat-timing-test: case $name refused: $(grep "^MISS flat_func_slow_$expected" "$out/$name.log" | head -1)"
    fi
}

# Lane SPEF missing for one copy
run_case missing_spef "input $out/missing/oac_lane.spef" "" FLAT_U_LANE2_SPEF="$out/missing/oac_lane.spef"

# SPEF of the top given as a lane's
other_spef="$out/other_level.spef"
printf '*SPEF "ieee 1481-1999"\n*DESIGN "banjo_oac"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n' > "$other_spef"
run_case other_level_spef "spef_design $other_spef:banjo_oac" "" FLAT_U_LANE1_SPEF="$other_spef"

# Lane SPEF with every second net left out
lane_spef=${FLAT_LANE_SPEF:-}
if [ -z "$lane_spef" ]; then
    folder=${FLAT_SIGNOFF_OUT:-build/signoff}/oac_lane/parasitics
    lane_spef=$folder/slow.spef
    [ -f "$lane_spef" ] || lane_spef=$(ls "$folder"/slow_*.spef 2>/dev/null | head -1)
fi
half_spef="$out/half_nets.spef"
if [ -f "$lane_spef" ] && awk '/^\*D_NET/ { count++; skip = (count % 2 == 0) } !skip { print } /^\*END/ { skip = 0 }' \
    "$lane_spef" > "$half_spef"; then
    # Wires without parasitics are fast, so hold may fail there too
    run_case half_nets_spef "unannotated_drivers" "hold_wns" FLAT_U_LANE3_SPEF="$half_spef"
else
    echo "flat-timing-test: FAIL, no lane SPEF at $lane_spef to cut down"
    failures=$((failures + 1))
fi

# Clock period shrunk from 7.299 to 6.0 ns
# The baseline must meet setup, so that only the shorter period can fail it.
short_sdc="$out/banjo_oac_func_short.sdc"
sed 's/^set core_period 7\.299$/set core_period 6.0/' constraints/banjo_oac_func.sdc > "$short_sdc"
if ! grep -q '^set core_period 6\.0$' "$short_sdc"; then
    echo "flat-timing-test: FAIL, the functional SDC has no 'set core_period 7.299' line to shrink"
    failures=$((failures + 1))
elif grep -q '_setup_wns$' "$out/baseline.misses"; then
    echo "flat-timing-test: FAIL, the baseline misses setup already, so the short period proves nothing"
    failures=$((failures + 1))
else
    run_case short_period "setup_wns" "_setup_wns$" FLAT_SDC="$short_sdc"
fi

# Constraint on a register inside a lane
# A lane's own pins may be named, a pin behind them may not.
inner_sdc="$out/banjo_oac_func_inner.sdc"
{ cat constraints/banjo_oac_func.sdc; echo 'set_max_delay 7.0 -to [get_pins {u_lane0/u_reset_sync.first_stage*/D}]'; } > "$inner_sdc"
run_case inner_pin "sdc_lane_pins" "" FLAT_SDC="$inner_sdc"

if [ "$failures" -gt 0 ]; then
    echo "flat-timing-test: FAIL, $failures cases"
    exit 1
fi
echo "flat-timing-test: pass, every bad input was refused"
