#!/bin/bash
# Key of one hand-off view: a hash of its input files and settings
#
# Usage: handoff_key.sh KEY SETTINGS INPUT...
# The key file changes only when an input's content or the settings change, so
# a view is written again for that alone. The inputs are no make
# prerequisites: make would otherwise follow them into the stage rules that
# made them and rebuild the chip. An input that is missing or empty stops the
# hand-off here, with its name.
set -eo pipefail

key=$1
settings=$2
shift 2
view=$(basename "$key" .key)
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

mkdir -p "$(dirname "$key")"
{ printf '%s\n' "$settings"; sha256sum "$@"; } > "$key.new"
if cmp -s "$key.new" "$key"; then
    rm -f "$key.new"
else
    mv -f "$key.new" "$key"
    echo "handoff $view: inputs changed"
fi
