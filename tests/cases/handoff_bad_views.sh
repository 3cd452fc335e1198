#!/bin/sh
# Hand-off read-back on bad views

: "${ROUTER:?ROUTER must give the command that runs the script}"
: "${READBACK_DIR:?READBACK_DIR must name a hand-off folder}"
out=${TEST_OUT:-build/handoff_work/test}
good=$(realpath "$READBACK_DIR")
rm -rf "$out"
mkdir -p "$out"
failures=0

# run_view NAME FOLDER VIEW
run_view() {
    echo "handoff-readback-test: case $1, $3"
    READBACK_VIEW=$3 READBACK_DIR=$2 READBACK_OUT="$out/$1" $ROUTER scripts/handoff_readback.tcl > "$out/$1.log" 2>&1
    status=$?
    grep "^readback: $3: " "$out/$1.log"
    return $status
}

# expect_refusal NAME FOLDER VIEW MESSAGE
expect_refusal() {
    if run_view "$1" "$2" "$3"; then
        echo "handoff-readback-test: FAIL, case $1 passed"
        failures=$((failures + 1))
    elif ! grep -q "^readback: $3: FAIL .*$4" "$out/$1.log"; then
        echo "handoff-readback-test: FAIL, case $1 failed without '$4'"
        failures=$((failures + 1))
    else
        echo "handoff-readback-test: case $1 refused"
    fi
}

# Check the unspoiled views
for view in parasitics:oac_lane:slow constraints:oac_lane:func; do
    if ! run_view "good_$(echo $view | tr : _)" "$good" "$view"; then
        echo "handoff-readback-test: FAIL, the unspoiled view $view was refused, so no case can be judged"
        exit 1
    fi
done

# spoil NAME: a copy of the hand-off folder with links to every lane file
spoil() {
    mkdir -p "$out/$1/oac_lane"
    for file in "$good"/oac_lane/*; do
        ln -s "$file" "$out/$1/oac_lane/"
    done
}

# SPEF with the first net that has a load left out
spoil spef_net_removed
spef=$out/spef_net_removed/oac_lane/oac_lane_slow.spef
rm "$spef"
awk '/^\*D_NET/ && !done { skip = 1 } !skip { print } skip && /^\*END/ { skip = 0; done = 1 }' "$good/oac_lane/oac_lane_slow.spef" > "$spef"
removed=$(grep -c '^\*D_NET' "$good/oac_lane/oac_lane_slow.spef")
left=$(grep -c '^\*D_NET' "$spef")
if [ $((removed - left)) -ne 1 ]; then
    echo "handoff-readback-test: FAIL, the SPEF case did not lose exactly one net ($removed, then $left)"
    failures=$((failures + 1))
else
    expect_refusal spef_net_removed "$out/spef_net_removed" parasitics:oac_lane:slow "but no parasitics"
fi

# SDC with a line that names a pin of no cell
spoil sdc_unknown_pin
sdc=$out/sdc_unknown_pin/oac_lane/oac_lane_func.sdc
rm "$sdc"
{ cat "$good/oac_lane/oac_lane_func.sdc"; echo 'set_false_path -to [get_pins {u_no_such_cell/D}]'; } > "$sdc"
expect_refusal sdc_unknown_pin "$out/sdc_unknown_pin" constraints:oac_lane:func "while reading oac_lane_func.sdc"

if [ "$failures" -gt 0 ]; then
    echo "handoff-readback-test: FAIL, $failures cases"
    exit 1
fi
echo "handoff-readback-test: pass, every spoiled view was refused"
