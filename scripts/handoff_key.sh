#!/bin/bash
# Hand-off view key
set -eo pipefail

key=$1
settings=$2
shift 2
view=$(basename "$key" .key)

# Check the inputs
missing=0
for input in "$@"; do
    if [ ! -e "$input" ]; then
        echo "handoff: $view needs $input, which is missing (make signoff leaves it)" >&2
        missing=1
    elif [ ! -s "$input" ]; then
        echo "handoff: $view needs $input, which is empty" >&2
        missing=1
    fi
done
[ "$missing" -eq 0 ] || exit 1

# Hash the settings and inputs
mkdir -p "$(dirname "$key")"
{ printf '%s\n' "$settings"; sha256sum "$@"; } > "$key.new"

# Replace a changed key
# An unchanged key keeps its date, so the view is not written again.
if cmp -s "$key.new" "$key"; then
    rm -f "$key.new"
else
    mv -f "$key.new" "$key"
    echo "handoff $view: inputs changed"
fi
