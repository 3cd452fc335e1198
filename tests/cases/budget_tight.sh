#!/bin/sh
# Port budget check with a tightened budget

python=${PYTHON:-python3}
out=${TEST_OUT:-build/budgets/test}
config=$1
shift
rm -rf "$out"
mkdir -p "$out"

# Run the unchanged budgets
echo "check-budgets-test: case unchanged"
$python scripts/check_budgets.py "$config" "$@" > "$out/unchanged.log" 2>&1
grep '^check_budgets: func .* pix_\* *output ' "$out/unchanged.log" > "$out/unchanged.pixel"
if [ ! -s "$out/unchanged.pixel" ] || grep -q ': FAIL$' "$out/unchanged.pixel"; then
    cat "$out/unchanged.pixel"
    echo "check-budgets-test: FAIL, the functional pixel outputs do not pass unchanged, so the case proves nothing"
    exit 1
fi

# Tighten the functional pixel output budget from 3.6 to 2.0 ns
# The pixel output (pix_ready) is tightened, because its four pins all fail at 2.0 ns in every corner.
tight="$out/$(basename "$config" .toml)_tight.toml"
sed '/^name = \["pix_\*"\]/,/^output_/ s/^output_ns = \[-0\.1, 3\.6\]$/output_ns = [-0.1, 2.0]/' "$config" > "$tight"
if [ "$(diff "$config" "$tight" | grep -c '^>')" -ne 1 ] || ! grep -q '^output_ns = \[-0\.1, 2\.0\]$' "$tight"; then
    echo "check-budgets-test: FAIL, $config has no functional 'output_ns = [-0.1, 3.6]' for pix_* to tighten"
    exit 1
fi
echo "check-budgets-test: case tight, $(diff "$config" "$tight" | grep '^[<>]' | tr '\n' ' ')"
$python scripts/check_budgets.py "$tight" "$@" > "$out/tight.log" 2>&1
status=$?
grep '^check_budgets: func .* pix_\* *output ' "$out/tight.log" > "$out/tight.pixel"
# Compare the other lines, without the two runs' verdicts
grep '^check_budgets: ' "$out/unchanged.log" | grep -v ' pix_\* *output \|FAIL [0-9]* port groups\|: pass, every port group' > "$out/unchanged.others"
grep '^check_budgets: ' "$out/tight.log" | grep -v ' pix_\* *output \|FAIL [0-9]* port groups\|: pass, every port group' | sed "s|$tight|$config|" > "$out/tight.others"
cat "$out/tight.pixel"
if [ $status -eq 0 ]; then
    echo "check-budgets-test: FAIL, the tightened budget passed"
    exit 1
fi
if [ "$(grep -c ': FAIL$' "$out/tight.pixel")" -ne "$(grep -c . "$out/unchanged.pixel")" ]; then
    echo "check-budgets-test: FAIL, not every functional pixel output line failed"
    exit 1
fi
if ! cmp -s "$out/unchanged.others" "$out/tight.others"; then
    diff "$out/unchanged.others" "$out/tight.others"
    echo "check-budgets-test: FAIL, lines other than the pixel outputs changed"
    exit 1
fi
echo "check-budgets-test: pass, the tightened budget was refused and nothing else changed"
