#!/usr/bin/env bash
# Content stamp of a stage's inputs
set -euo pipefail

# Arguments: STAMP SETTINGS FILE..

stamp=$1
settings=$2
shift 2

mkdir -p "$(dirname "$stamp")"
new=$(mktemp)
trap 'rm -f "$new"' EXIT

# Hash settings and inputs
echo "settings $settings" > "$new"
for file in "$@"; do
  if [ ! -f "$file" ]; then
    echo "stamp: input $file is missing" >&2
    exit 1
  fi
  sha256sum "$file" >> "$new"
done

# Replace only on change
# make compares times, so the stamp keeps its time while the content of the inputs stays.
if [ -f "$stamp" ] && cmp -s "$new" "$stamp"; then
  exit 0
fi
echo "stamp: inputs of $(basename "$stamp" .stamp) changed"
cp "$new" "$stamp"
