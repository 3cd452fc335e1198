#!/bin/sh
# Routing use picture of a level without its wiring

python=${PYTHON:-python3}
if [ $# -lt 2 ]; then
    echo "routing-use-test: FAIL, give a routed DEF and its LEF files"
    exit 1
fi
def=$1
shift
lefs=""
for lef in "$@"; do
    lefs="$lefs --lef $lef"
done
out=$(mktemp -d)
trap 'rm -rf "$out"' EXIT

# Check that the routed level is read
echo "routing-use-test: case routed"
if ! $python scripts/routing_use_image.py --def "$def" $lefs --out "$out/routed.png" > "$out/routed.log" 2>&1; then
    grep FAIL "$out/routed.log" || tail -3 "$out/routed.log"
    echo "routing-use-test: FAIL, the routed level fails, so the case cannot be judged"
    exit 1
fi

# Strip the wiring of every signal net, keeping each net's closing semicolon
echo "routing-use-test: case unrouted"
sed -E '/^NETS /,/^END NETS/{/^ *NEW /d;s/^( *)\+ ROUTED .*/\1;/}' "$def" > "$out/unrouted.def"
if sed -n '/^NETS /,/^END NETS/p' "$out/unrouted.def" | grep -q '^ *NEW \|+ ROUTED'; then
    echo "routing-use-test: FAIL, wiring is left in the stripped DEF"
    exit 1
fi
$python scripts/routing_use_image.py --def "$out/unrouted.def" $lefs --out "$out/unrouted.png" > "$out/unrouted.log" 2>&1
status=$?
cat "$out/unrouted.log"
if [ $status -eq 0 ]; then
    echo "routing-use-test: FAIL, the unrouted level gave a picture"
    exit 1
fi
if ! grep -q '^routing_use_image: FAIL no routed nets' "$out/unrouted.log"; then
    echo "routing-use-test: FAIL, the unrouted level failed for another reason"
    exit 1
fi
if [ -f "$out/unrouted.png" ]; then
    echo "routing-use-test: FAIL, a picture was written before the refusal"
    exit 1
fi
echo "routing-use-test: pass, the unrouted level was refused"
