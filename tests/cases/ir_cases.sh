#!/bin/sh
# Summed IR drop on bad inputs

python=${PYTHON:-python3}
out=${TEST_OUT:-build/ir_sum/test}
settings="$*"
while [ $# -gt 0 ]; do
    case $1 in
        --lane-ir) lane_ir=$(realpath "$2"); shift 2 ;;
        --top-ir) top_ir=$(realpath "$2"); shift 2 ;;
        --top-def) top_def=$2; shift 2 ;;
        *) shift ;;
    esac
done
if [ -z "$lane_ir" ] || [ -z "$top_ir" ] || [ -z "$top_def" ]; then
    echo "ir-sum-test: FAIL, give --lane-ir, --top-ir and --top-def"
    exit 1
fi
rm -rf "$out"
mkdir -p "$out"
failures=0

# Check the unchanged results
echo "ir-sum-test: case unchanged"
if ! $python scripts/ir_sum.py $settings > "$out/unchanged.log" 2>&1; then
    grep FAIL "$out/unchanged.log"
    echo "ir-sum-test: FAIL, the unchanged results fail, so no case can be judged"
    exit 1
fi

# copy NAME FOLDER: links to each voltage file of an IR folder
copy() {
    mkdir -p "$out/$1"
    for file in "$2"/*.voltage.csv; do
        ln -s "$file" "$out/$1/"
    done
}

# run_case NAME MESSAGE LANE_FOLDER TOP_FOLDER
run_case() {
    echo "ir-sum-test: case $1"
    $python scripts/ir_sum.py --lane-ir "$3" --top-ir "$4" --top-def "$top_def" > "$out/$1.log" 2>&1
    status=$?
    if [ $status -eq 0 ]; then
        echo "ir-sum-test: FAIL, case $1 passed"
        failures=$((failures + 1))
    elif ! grep -q "^ir_sum: .*$2" "$out/$1.log"; then
        echo "ir-sum-test: FAIL, case $1 failed without '$2'"
        tail -2 "$out/$1.log"
        failures=$((failures + 1))
    else
        echo "ir-sum-test: case $1 refused: $(grep "^ir_sum: .*$2" "$out/$1.log" | head -1)"
    fi
}

# Lane without its VSS result
copy missing_file "$lane_ir"
rm "$out/missing_file/VSS.voltage.csv"
run_case missing_file "FAIL no .*VSS.voltage.csv" "$out/missing_file" "$top_ir"

# Top VDD result with a line cut short
copy cut_line "$top_ir"
rm "$out/cut_line/VDD.voltage.csv"
awk 'NR == 3 { sub(/,[^,]*$/, "") } { print }' "$top_ir/VDD.voltage.csv" > "$out/cut_line/VDD.voltage.csv"
run_case cut_line "cannot read" "$lane_ir" "$out/cut_line"

# Lane VDD result with one pin 40 mV low, so the sum passes 3% of 1.2 V
copy lane_drop "$lane_ir"
rm "$out/lane_drop/VDD.voltage.csv"
awk -F, 'BEGIN { OFS = "," } NR == 2 { $6 = "1.160000" } { print }' "$lane_ir/VDD.voltage.csv" > "$out/lane_drop/VDD.voltage.csv"
run_case lane_drop "VDD: lane 40.000 mV.*: FAIL" "$out/lane_drop" "$top_ir"

if [ "$failures" -gt 0 ]; then
    echo "ir-sum-test: FAIL, $failures cases"
    exit 1
fi
echo "ir-sum-test: pass, every bad input was refused"
