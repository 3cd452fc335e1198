#!/bin/sh
# ECO cell picture on bad inputs

python=${PYTHON:-python3}
if [ $# -lt 3 ]; then
    echo "eco-cells-test: FAIL, give the start DEF, the final DEF and their LEF files"
    exit 1
fi
start=$1
final=$2
shift 2
lefs=""
for lef in "$@"; do
    lefs="$lefs --lef $lef"
done
out=${TEST_OUT:-build/code_limit/eco_cells_test}
rm -rf "$out"
mkdir -p "$out"
failures=0

# Check that the real ECO is drawn
echo "eco-cells-test: case good"
if ! $python scripts/eco_cells_image.py --start "$start" --final "$final" $lefs --out "$out/good.png" \
    --zoom "$out/good_zoom.png" --counts "$out/good.txt" > "$out/good.log" 2>&1; then
    grep FAIL "$out/good.log" || tail -3 "$out/good.log"
    echo "eco-cells-test: FAIL, the real ECO fails, so no case can be judged"
    exit 1
fi
grep '^eco_cells_image: added ' "$out/good.log"
if [ ! -s "$out/good.png" ] || [ ! -s "$out/good_zoom.png" ] || ! grep -q '^added=[0-9]' "$out/good.txt"; then
    echo "eco-cells-test: FAIL, the real ECO gave no pictures or no counts"
    exit 1
fi

# run_case NAME EXPECTED START FINAL, where EXPECTED starts the refusal's message
run_case() {
    name=$1
    expected=$2
    echo "eco-cells-test: case $name"
    $python scripts/eco_cells_image.py --start "$3" --final "$4" $lefs --out "$out/$name.png" \
        --counts "$out/$name.txt" > "$out/$name.log" 2>&1
    status=$?
    if [ "$status" -eq 0 ]; then
        echo "eco-cells-test: FAIL, case $name gave a picture"
        failures=$((failures + 1))
    elif ! grep -q "^eco_cells_image: FAIL $expected" "$out/$name.log"; then
        echo "eco-cells-test: FAIL, case $name was refused for another reason"
        grep FAIL "$out/$name.log" || tail -3 "$out/$name.log"
        failures=$((failures + 1))
    elif [ -f "$out/$name.png" ] || [ -f "$out/$name.txt" ]; then
        echo "eco-cells-test: FAIL, case $name wrote its output before the refusal"
        failures=$((failures + 1))
    else
        echo "eco-cells-test: case $name refused: $(grep '^eco_cells_image: FAIL' "$out/$name.log")"
    fi
    rm -f "$out/$name.def"
}

# Final DEF missing
run_case missing "cannot read $out/missing.def" "$start" "$out/missing.def"

# Final DEF without its COMPONENTS section
sed '/^COMPONENTS [0-9]* ;/,/^END COMPONENTS/d' "$final" > "$out/no_components.def"
if grep -q '^COMPONENTS\|^END COMPONENTS' "$out/no_components.def"; then
    echo "eco-cells-test: FAIL, the COMPONENTS section was not stripped"
    failures=$((failures + 1))
else
    run_case no_components "$out/no_components.def has no COMPONENTS section" "$start" "$out/no_components.def"
fi

# Final DEF of another design
sed 's/^DESIGN [^ ]* ;/DESIGN eco_other_design ;/' "$final" > "$out/other_design.def"
if ! grep -q '^DESIGN eco_other_design ;' "$out/other_design.def"; then
    echo "eco-cells-test: FAIL, $final has no DESIGN line to rename"
    failures=$((failures + 1))
else
    run_case other_design "the designs differ" "$start" "$out/other_design.def"
fi

# Final DEF with its die one micron wider
awk '/^DIEAREA / && !done { $(NF - 3) += 1000; done = 1 } { print }' "$final" > "$out/other_die.def"
if [ "$(diff "$final" "$out/other_die.def" | grep -c '^> DIEAREA')" -ne 1 ]; then
    echo "eco-cells-test: FAIL, $final has no DIEAREA line to widen"
    failures=$((failures + 1))
else
    echo "eco-cells-test: die area $(grep '^DIEAREA' "$out/other_die.def")"
    run_case other_die "the die areas differ" "$start" "$out/other_die.def"
fi

# Final DEF equal to the start
cp "$start" "$out/unchanged.def"
run_case unchanged "no cell changed" "$start" "$out/unchanged.def"

if [ "$failures" -gt 0 ]; then
    echo "eco-cells-test: FAIL, $failures cases"
    exit 1
fi
echo "eco-cells-test: pass, every bad input was refused"
